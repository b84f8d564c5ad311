#!/usr/bin/env python3
"""DC current density of every power grid segment and via against the technology LEF's limits."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
# A node lies on a shape within this distance, in DEF units.
SNAP = 5
# A via's row is matched to the nearest via of its two layers whose centre is within this distance of either
# node. The solvers put a via's resistors between nearby nodes, not always at its centre.
VIA_REACH = 2500
GRID = 5000

ORIENTATIONS = {"N", "S", "FN", "FS", "W", "E", "FW", "FE"}


class Unreadable(Exception):
    pass


# technology LEF

def read_technology(path):
    """Layer order, type and scalar DCCURRENTDENSITY AVERAGE of each layer."""
    if not os.path.isfile(path):
        raise Unreadable(f"no technology LEF at {path}")
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind:
            raise Unreadable(f"layer {name} of {path} has no TYPE")
        density = None
        statements = re.findall(r"\bDCCURRENTDENSITY\s+([^;]*);", body)
        for statement in statements:
            fields = statement.split()
            if len(fields) != 2 or fields[0] != "AVERAGE":
                raise Unreadable(f"unparsed DCCURRENTDENSITY {statement.strip()} of {name} in {path}")
            density = float(fields[1])
        layers.append((name, kind.group(1), density))
    if not layers:
        raise Unreadable(f"no layers in {path}")
    return layers


def cut_layers(layers):
    """The cut layer between each pair of neighbouring routing layers."""
    cuts = {}
    for below, cut, above in zip(layers, layers[1:], layers[2:]):
        if below[1] == "ROUTING" and cut[1] == "CUT" and above[1] == "ROUTING":
            cuts[(below[0], above[0])] = cut[0]
    return cuts


# cell and macro LEF

def read_macros(paths):
    """Size and supply pin rectangles of each macro, in um."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no LEF at {path}")
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size:
                raise Unreadable(f"macro {name} of {path} has no SIZE")
            origin = re.search(r"\bORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body)
            offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                if not re.search(r"\bUSE\s+(POWER|GROUND)\s*;", pin_body):
                    continue
                shapes = []
                layer = None
                for statement in re.findall(r"\b(LAYER\s+\S+|RECT[^;]*|POLYGON[^;]*|VIA[^;]*)\s*;", pin_body):
                    words = statement.split()
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and len(words) == 5:
                        x0, y0, x1, y1 = (float(value) for value in words[1:])
                        shapes.append((layer, min(x0, x1) + offset[0], min(y0, y1) + offset[1],
                                       max(x0, x1) + offset[0], max(y0, y1) + offset[1]))
                    else:
                        raise Unreadable(f"unparsed pin shape '{statement}' of {name}/{pin_name} in {path}")
                pins[pin_name] = shapes
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def place(point, size, orientation):
    """A macro's point in um after its DEF orientation, relative to the placed origin."""
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


# routed DEF

def def_sections(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF at {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"no UNITS in {path}")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise Unreadable(f"no {name} section in {path}")
        sections[name] = match.group(1)
    return int(units.group(1)), sections


def statements(section):
    return [statement.strip() for statement in re.split(r";\s*\n", section) if statement.strip()]


def read_vias(section):
    """Cut layer, cut count and cut size (DEF units) of every via the DEF or the technology LEF defines."""
    vias = {}
    for statement in statements(section):
        name = re.match(r"-\s+(\S+)", statement)
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        cut_size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement)
        if not (name and layers and cut_size):
            raise Unreadable(f"unparsed via definition: {statement[:80]}")
        rows_columns = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
        rows, columns = (int(rows_columns.group(1)), int(rows_columns.group(2))) if rows_columns else (1, 1)
        vias[name.group(1)] = (layers.group(1), layers.group(3), rows * columns,
                               (int(cut_size.group(1)), int(cut_size.group(2))))
    return vias


def technology_vias(path, cuts, units):
    """Metal layers, cut count and cut size of the technology LEF's fixed vias."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    cut_names = {cut: pair for pair, cut in cuts.items()}
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        count, size, pair = 0, None, None
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", body):
            if layer in cut_names:
                pair = cut_names[layer]
                for rect in re.findall(r"RECT([^;]*);", rects):
                    x0, y0, x1, y1 = (float(value) for value in rect.split())
                    count += 1
                    size = (round(abs(x1 - x0) * units), round(abs(y1 - y0) * units))
        if pair and count:
            vias[name] = (pair[0], pair[1], count, size)
    return vias


class Index:
    """Rectangles in a coarse grid, for finding the shapes at a point."""

    def __init__(self):
        self.cells = collections.defaultdict(list)

    def add(self, box):
        x0, y0, x1, y1 = box[:4]
        for column in range(x0 // GRID, x1 // GRID + 1):
            for row in range(y0 // GRID, y1 // GRID + 1):
                self.cells[column, row].append(box)

    def at(self, x, y, reach=SNAP):
        found = []
        for column in range((x - reach) // GRID, (x + reach) // GRID + 1):
            for row in range((y - reach) // GRID, (y + reach) // GRID + 1):
                for box in self.cells.get((column, row), ()):
                    if box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach:
                        found.append(box)
        return found


def read_grid(def_path, technology_path, cuts, cell_lefs, nets):
    """Shapes and vias of each supply net, from its special wires, the supply pins of every component and the
    block's own pins."""
    units, sections = def_sections(def_path)
    vias = read_vias(sections["VIAS"])
    for name, via in technology_vias(technology_path, cuts, units).items():
        vias.setdefault(name, via)
    macros = read_macros(cell_lefs)

    shapes = {net: collections.defaultdict(Index) for net in nets}
    straps = {net: [] for net in nets}
    via_list = {net: collections.defaultdict(list) for net in nets}
    component_pins = {net: set() for net in nets}
    pin_layers = {net: set() for net in nets}
    wire_count = collections.Counter()

    for statement in statements(sections["SPECIALNETS"]):
        header = re.match(r"-\s+(\S+)", statement)
        if not header or header.group(1) not in nets:
            continue
        net = header.group(1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if instance != "PIN":
                component_pins[net].add((instance, pin))
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD)\s+|\bNEW\s+", statement)[1:]:
            part = part.strip()
            rect = re.match(r"(\S+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\S+\s+)?(.*)$", part, re.S)
            if not rect:
                raise Unreadable(f"unparsed wire of {net}: {part[:80]}")
            layer, width, rest = rect.group(1), int(rect.group(2)), rect.group(3).strip()
            rest = re.sub(r"\+\s*MASK\s+\d+", "", rest).strip()
            points = []
            tail = rest
            while True:
                point = re.match(r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)\s*", tail)
                if not point:
                    break
                x = points[-1][0] if point.group(1) == "*" else int(point.group(1))
                y = points[-1][1] if point.group(2) == "*" else int(point.group(2))
                points.append((x, y))
                tail = tail[point.end():]
            tail = tail.strip()
            if tail:
                if len(points) != 1 or len(tail.split()) != 1:
                    raise Unreadable(f"unparsed wire of {net}: {part[:80]}")
                if tail not in vias:
                    raise Unreadable(f"via {tail} of {net} is not defined")
                below, above, count, size = vias[tail]
                via_list[net][below, above].append((points[0][0], points[0][1], count, size, tail))
                continue
            if len(points) < 2:
                raise Unreadable(f"unparsed wire of {net}: {part[:80]}")
            half = width // 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 != x1 and y0 != y1:
                    raise Unreadable(f"diagonal wire of {net}: {part[:80]}")
                # Special wires end flush with their points.
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half, "wire")
                else:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1), "wire")
                shapes[net][layer].add(box)
                straps[net].append((layer, box))
                wire_count[net] += 1

    # supply pins of the components
    pin_count = collections.Counter()
    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            if re.search(r"\+\s*(?:PLACED|FIXED|COVER)", statement):
                raise Unreadable(f"unparsed component: {statement[:80]}")
            continue
        instance, master, x, y, orientation = match.groups()
        if master not in macros:
            raise Unreadable(f"no LEF for the component master {master}")
        if orientation not in ORIENTATIONS:
            raise Unreadable(f"unknown orientation {orientation} of a {master}")
        width, height, pins = macros[master]
        for net in nets:
            for pin in pins:
                if ("*", pin) not in component_pins[net] and (instance, pin) not in component_pins[net]:
                    continue
                for layer, x0, y0, x1, y1 in pins[pin]:
                    corners = [place(point, (width, height), orientation) for point in ((x0, y0), (x1, y1))]
                    xs = sorted(int(x) + round(corner[0] * units) for corner in corners)
                    ys = sorted(int(y) + round(corner[1] * units) for corner in corners)
                    shapes[net][layer].add((xs[0], ys[0], xs[1], ys[1], "pin"))
                    pin_count[net] += 1

    # layers of the block's own supply pins, where the chip feeds the grid
    for statement in statements(sections["PINS"]):
        match = re.search(r"\+\s*NET\s+(\S+)", statement)
        if match and match.group(1) in nets:
            pin_layers[match.group(1)].update(re.findall(r"\+\s*LAYER\s+(\S+)", statement))

    for net in nets:
        if wire_count[net] == 0:
            raise Unreadable(f"{net} has no special wires in {def_path}")
        if pin_count[net] == 0:
            raise Unreadable(f"no component pin of {net} has a shape in the LEFs given")
    return units, shapes, straps, via_list, pin_layers


# currents

def read_currents(path, routing_layers, units, scale):
    if not os.path.isfile(path):
        raise Unreadable(f"no currents at {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 7 or fields[0] not in routing_layers or fields[3] not in routing_layers:
                raise Unreadable(f"{path} line {number}: unparsed {','.join(fields)}")
            try:
                x0, y0, x1, y1 = (round(float(fields[index]) * units) for index in (1, 2, 4, 5))
                amperes = float(fields[6])
            except ValueError:
                raise Unreadable(f"{path} line {number}: unparsed {','.join(fields)}")
            if not math.isfinite(amperes):
                raise Unreadable(f"{path} line {number}: current {fields[6]}")
            rows.append((number, fields[0], x0, y0, fields[3], x1, y1, abs(amperes) * 1e3 * scale))
    if not rows:
        raise Unreadable(f"{path} has no segments")
    return rows


def power_ratio(ir_report, signoff_report):
    """Power of a make ir report over the power of a sign-off report.json."""
    for path in (ir_report, signoff_report):
        if not os.path.isfile(path):
            raise Unreadable(f"no report at {path}")
    with open(ir_report) as handle:
        match = re.search(r"^power, [^:]*: ([\d.]+) mW$", handle.read(), re.M)
    if not match:
        raise Unreadable(f"no power line in {ir_report}")
    with open(signoff_report) as handle:
        try:
            workload = float(json.load(handle)["figures"]["power_mw"])
        except (ValueError, KeyError, TypeError):
            raise Unreadable(f"no figures.power_mw in {signoff_report}")
    target = float(match.group(1))
    if not workload > 0:
        raise Unreadable(f"power {workload} mW in {signoff_report}")
    return target / workload, (f"estimate: every current x {target / workload:.4f}, the {target:.2f} mW of {ir_report}"
                               f" over the {workload:.2f} mW of {signoff_report}")


def width_across(box, horizontal):
    return (box[3] - box[1]) if horizontal else (box[2] - box[0])


def segment_width(index, x0, y0, x1, y1):
    """Width of the metal that carries a segment, in DEF units, or None where an end lies on no shape."""
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    if x0 == x1 and y0 == y1:
        boxes = index.at(x0, y0)
        return max((min(box[2] - box[0], box[3] - box[1]) for box in boxes), default=None)
    first = index.at(x0, y0)
    second = index.at(x1, y1)
    if not first or not second:
        return None

    # Shapes that run along the segment carry it. A finger that a rail's segment merely crosses does not widen
    # the rail there.
    def carriers(boxes):
        along = [box for box in boxes if ((box[2] - box[0]) >= (box[3] - box[1])) == horizontal]
        return along or boxes

    # A shape that holds both ends carries the whole segment; otherwise the narrower end limits it.
    both = [box for box in first if box in second]
    if both:
        return max(width_across(box, horizontal) for box in carriers(both))
    return min(max(width_across(box, horizontal) for box in carriers(first)),
               max(width_across(box, horizontal) for box in carriers(second)))


def nearest_via(candidates, x0, y0, x1, y1):
    best = None
    for via in candidates:
        distance = min(math.hypot(via[0] - x0, via[1] - y0), math.hypot(via[0] - x1, via[1] - y1))
        if distance <= VIA_REACH and (best is None or distance < best[0]):
            best = (distance, via)
    return best[1] if best else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True, help="technology LEF whose limits are used")
    parser.add_argument("--kit-lef", help="second technology LEF whose limits must agree")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--cell-lef", action="append", required=True, help="LEF of cells and macros, repeatable")
    parser.add_argument("--scale-to", metavar="IR_REPORT",
                        help="scale every current by the power of this report of make ir over the power in report.json"
                             " beside the currents' folder, for an estimate")
    parser.add_argument("--label", default="", help="what the currents are, for the report")
    parser.add_argument("--report", help="report file, besides standard output")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("currents", help="folder with NET.current.csv of every net")
    args = parser.parse_args()

    lines = []

    def say(text):
        lines.append(text)
        print(text)

    def finish(failed):
        say(f"{'FAIL' if failed else 'PASS'}: {failed} layers or items over their limit or not judged")
        if args.report:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        sys.exit(1 if failed else 0)

    try:
        scale, scale_text = 1.0, ""
        if args.scale_to:
            report_json = os.path.join(os.path.dirname(os.path.abspath(args.currents)), "report.json")
            scale, scale_text = power_ratio(args.scale_to, report_json)
        layers = read_technology(args.tech_lef)
        limits = {name: density for name, kind, density in layers if kind in ("ROUTING", "CUT")}
        routing = [name for name, kind, _ in layers if kind == "ROUTING"]
        cuts = cut_layers(layers)
        say(f"current density of {' and '.join(args.nets)} from {args.currents}"
            + (f" ({args.label})" if args.label else ""))
        if scale_text:
            say(scale_text)
        say(f"limits: DCCURRENTDENSITY AVERAGE of {args.tech_lef}, mA per um of width on metal, mA per cut on vias")
        if args.kit_lef:
            other = {name: density for name, kind, density in read_technology(args.kit_lef)
                     if kind in ("ROUTING", "CUT")}
            differ = sorted(name for name in set(limits) | set(other) if limits.get(name) != other.get(name))
            if differ:
                say(f"FAIL  limits differ from {args.kit_lef}: " + ", ".join(
                    f"{name} {limits.get(name)} against {other.get(name)}" for name in differ))
                finish(1)
            say(f"limits agree with {args.kit_lef}")
        units, shapes, straps, via_list, pin_layers = read_grid(args.def_path, args.tech_lef, cuts, args.cell_lef,
                                                                args.nets)
        via_index = {net: {pair: Index() for pair in via_list[net]} for net in args.nets}
        for net in args.nets:
            for pair, entries in via_list[net].items():
                for via in entries:
                    x, y = via[:2]
                    via_index[net][pair].add((x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH, via))
        rows = {net: read_currents(os.path.join(args.currents, f"{net}.current.csv"), set(routing), units, scale)
                for net in args.nets}
    except Unreadable as error:
        say(f"FAIL  {error}")
        finish(1)

    # worst of each layer: share of the limit, current, limit, place, and a via's cut size
    worst = {}
    judged = collections.Counter()
    over = collections.Counter()
    unmatched = []
    via_current = collections.defaultdict(float)
    via_rows = collections.Counter()
    strap_current = collections.defaultdict(float)

    def judge(layer, current, limit, where, size=None):
        judged[layer] += 1
        use = current / limit if limit > 0 else math.inf
        if use > 1.0:
            over[layer] += 1
        if layer not in worst or use > worst[layer][0]:
            worst[layer] = (use, current, limit, where, size)

    for net in args.nets:
        for number, layer0, x0, y0, layer1, x1, y1, current in rows[net]:
            if layer0 == layer1:
                width = segment_width(shapes[net][layer0], x0, y0, x1, y1)
                if width is None:
                    unmatched.append(f"{net} line {number}: no {layer0} shape at an end")
                    continue
                density = limits.get(layer0)
                if density is None:
                    unmatched.append(f"{net} line {number}: {layer0} has no limit")
                    continue
                where = (f"{net} ({x0 / units:.3f}, {y0 / units:.3f}) to ({x1 / units:.3f}, {y1 / units:.3f}),"
                         f" {width / units:.2f} um wide")
                judge(layer0, current, density * width / units, where)
                continue
            pair = (layer0, layer1) if (layer0, layer1) in cuts else (layer1, layer0)
            if pair not in cuts:
                unmatched.append(f"{net} line {number}: {layer0} and {layer1} are not neighbours")
                continue
            index = via_index[net].get(pair)
            candidates = [box[4] for box in index.at(x0, y0, 0) + index.at(x1, y1, 0)] if index else []
            via = nearest_via(candidates, x0, y0, x1, y1)
            if via is None:
                unmatched.append(f"{net} line {number}: no {cuts[pair]} via near ({x0 / units:.3f}, {y0 / units:.3f})")
                continue
            via_current[net, pair, via] += current
            via_rows[net, pair, via] += 1
            upper = (x1, y1) if layer1 == pair[1] else (x0, y0)
            if pair[1] in pin_layers[net]:
                for layer, box in straps[net]:
                    if layer == pair[1] and box[0] - SNAP <= upper[0] <= box[2] + SNAP \
                            and box[1] - SNAP <= upper[1] <= box[3] + SNAP:
                        strap_current[net, layer, box[:4]] += current
                        break

    # Every via's rows together carry its current, which its cuts share.
    for (net, pair, via), current in via_current.items():
        x, y, count, size, name = via
        cut = cuts[pair]
        density = limits.get(cut)
        if density is None:
            unmatched.append(f"{net}: {cut} has no limit")
            continue
        where = (f"{net} {name} at ({x / units:.3f}, {y / units:.3f}), {count} cuts,"
                 f" {current:.4f} mA in {via_rows[net, pair, via]} lines")
        judge(cut, current / count, density, where, size)

    # A strap fed at one point alone carries at most what its vias draw from it.
    strap_worst = {}
    for (net, layer, box), current in strap_current.items():
        if limits.get(layer) is None:
            unmatched.append(f"{net}: {layer} has no limit")
            continue
        width = min(box[2] - box[0], box[3] - box[1])
        limit = limits[layer] * width / units
        use = current / limit
        if layer not in strap_worst or use > strap_worst[layer][0]:
            strap_worst[layer] = (use, current, limit, f"{net} strap at x {(box[0] + box[2]) / 2 / units:.3f},"
                                  f" y {box[1] / units:.3f} to {box[3] / units:.3f}, {width / units:.2f} um wide")

    say("")
    say(f"{'':4}  {'layer':<10} {'kind':<6} {'items':>7} {'worst_ma':>10} {'limit_ma':>9} {'use_pct':>8}  worst item")
    failed = 0
    order = [name for name, kind, _ in layers if name in judged]
    for layer in order:
        use, current, limit, where, _ = worst[layer]
        kind = "via" if any(layer == cut for cut in cuts.values()) else "wire"
        verdict = "FAIL" if over[layer] else "PASS"
        failed += bool(over[layer])
        say(f"{verdict}  {layer:<10} {kind:<6} {judged[layer]:>7} {current:>10.4f} {limit:>9.3f} {100 * use:>8.2f}"
            f"  {where}" + (f"; {over[layer]} over" if over[layer] else ""))
    for layer, (use, current, limit, where) in sorted(strap_worst.items()):
        verdict = "FAIL" if use > 1.0 else "PASS"
        failed += use > 1.0
        straps_judged = sum(1 for key in strap_current if key[1] == layer)
        say(f"{verdict}  {layer:<10} {'strap':<6} {straps_judged:>7} {current:>10.4f} {limit:>9.3f} {100 * use:>8.2f}"
            f"  {where}, the current of its vias")
    for line in unmatched[:20]:
        say(f"FAIL  not judged: {line}")
    if unmatched:
        failed += 1
        if len(unmatched) > 20:
            say(f"FAIL  not judged: {len(unmatched) - 20} more")

    # The LEF standard reads a cut layer's figure per um2 of cut area; the process document gives it per via.
    say("")
    for cut in (layer for layer in order if worst[layer][4]):
        use, current, limit, where, size = worst[cut]
        area = size[0] * size[1] / units ** 2
        say(f"note  {cut}: read as mA per um2 of its {size[0] / units:.2f} x {size[1] / units:.2f} um cut, the limit"
            f" would be {limit * area:.4f} mA a cut and the worst via at {100 * current / (limit * area):.1f}%")
    finish(failed)


if __name__ == "__main__":
    main()
