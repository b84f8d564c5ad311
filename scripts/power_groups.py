#!/usr/bin/env python3
"""Sign-off power of the block by kind, unit and register group, and either the saving expected from clock gating
or the change to a gated layout."""

import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_PORTS = ("clk_dmd", "pclk")
FLOP_CELL = re.compile(r"sg13g2_s?df")
GATE_CELL = re.compile(r"sg13g2_s?lgcp")
MACRO_CELL = re.compile(r"^RM_")
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
MAX_FLOPS_PER_GATE = 8
SUM_TOLERANCE_MW = 1e-3
WORKLOAD_TOLERANCE = 1e-3
KINDS = ["flip-flops", "clock tree buffers and inverters", "clock gates", "other logic", "SRAMs"]
GOAL_MW = 26.5

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def stop(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def table(header, rows):
    """An RST simple table."""
    cells = [[str(item) for item in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# Inputs

def existing(path):
    if not Path(path).is_file():
        stop(f"{path}: no such file")
    return path


def read_report(path):
    """Figures of a run's report, and the layout files that the run read."""
    try:
        report = json.loads(Path(existing(path)).read_text())
    except json.JSONDecodeError as error:
        stop(f"{path}: unparsed ({error})")
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    missing = [name for name in needed if name not in figures]
    if missing:
        stop(f"{path}: figures missing: {' '.join(missing)}")
    return figures, [name for name in report.get("inputs", {}) if re.search(r"\.(def|odb|v)$", name)]


def read_instances(path):
    power = {}
    with open(existing(path)) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            stop(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:6])
            except (ValueError, IndexError):
                stop(f"{path}:{number}: unparsed line {row}")
            if len(row) != 6 or abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                stop(f"{path}:{number}: columns do not add up: {row}")
            power[row[0]] = (row[1], internal, switching, leakage, total)
    if not power:
        stop(f"{path}: no instances")
    return power


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Transitions per second of each annotated pin, as the power run set them."""
    activity = {}
    with open(existing(path)) as handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line)
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
                activity[name] = float(match.group(2))
            elif line.startswith("set "):
                stop(f"{path}: unparsed line {line.strip()}")
    if not activity:
        stop(f"{path}: no pin activity")
    return activity


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]|\S")


def read_netlist(path):
    """Cells with their pins' nets, and the top's ports, of a flat structural netlist."""
    tokens = TOKEN.findall(Path(existing(path)).read_text())
    cells = {}
    ports = {}
    aliases = []
    position = 0

    def net_at(index):
        # one net: a name with an optional bit select, or a constant
        name = tokens[index].lstrip("\\")
        index += 1
        if index < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
            name += f"[{tokens[index + 1]}]"
            index += 3
        return name, index

    while position < len(tokens):
        word = tokens[position]
        if word in ("module", "wire"):
            position = tokens.index(";", position) + 1
        elif word in ("input", "output", "inout"):
            end = tokens.index(";", position)
            body = tokens[position + 1:end]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
            position = end + 1
        elif word == "assign":
            left, position = net_at(position + 1)
            right, position = net_at(position + 1)
            aliases.append((left, right))
            position += 1
        elif word == "endmodule":
            position += 1
        else:
            cell_type = word
            instance = tokens[position + 1].lstrip("\\")
            if tokens[position + 2] != "(":
                stop(f"{path}: unparsed statement at {cell_type} {instance}")
            position += 3
            pins = {}
            while tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                nets = []
                while tokens[position] != ")":
                    if tokens[position] in "{},":
                        position += 1
                        continue
                    net, position = net_at(position)
                    nets.append(net)
                pins[pin] = nets
                position += 1
                if tokens[position] == ",":
                    position += 1
            if tokens[position] != ")" or tokens[position + 1] != ";":
                stop(f"{path}: unparsed pin list of {instance}")
            position += 2
            cells[instance] = (cell_type, pins)
    if not cells:
        stop(f"{path}: no cells")
    return cells, ports, aliases


# Connectivity

class Circuit:
    def __init__(self, cells, aliases):
        self.cells = cells
        self.driver = {}
        self.sinks = defaultdict(list)
        merged = {left: right for left, right in aliases}
        for instance, (cell_type, pins) in cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = merged.get(net, net)
                    if "'" in net:
                        continue
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            stop(f"net {net} has two drivers, {self.driver[net][0]} and {instance}")
                        self.driver[net] = (instance, pin)
                    else:
                        self.sinks[net].append((instance, pin))

    def outputs(self, instance):
        return [net for pin, nets in self.cells[instance][1].items() if pin in OUTPUT_PINS for net in nets]

    def net_of(self, instance, pin):
        nets = self.cells[instance][1].get(pin, [])
        return nets[0] if nets else None


def unit_of(name):
    """Unit of a named instance: datapath submodule, datapath, or top-level submodule."""
    if name.startswith("spare_"):
        return "spare cells"
    parts = name.split(".")
    # a clock gate's cell belongs to the module that holds its wrapper
    if len(parts) > 2 and parts[-1] == "u_cell":
        parts = parts[:-2] + parts[-1:]
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0].startswith("u_datapath") and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    if parts[0].startswith("u_sram"):
        return "SRAMs"
    return parts[0]


def clock_network(circuit):
    """Tree cells and clock gates of each clock."""
    tree = {}
    gates = {}
    for clock in CLOCK_PORTS:
        pending = [clock]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in circuit.sinks.get(net, []):
                cell_type = circuit.cells[instance][0]
                if TREE_CELL.search(cell_type):
                    tree[instance] = clock
                    pending.extend(circuit.outputs(instance))
                elif GATE_CELL.search(cell_type) and pin == "CLK":
                    gates[instance] = clock
                    pending.append(circuit.net_of(instance, "GCLK"))
    return tree, gates


def attribute_units(circuit, anchors):
    """Share of each cell's power by unit: anchors are their own unit, other cells follow the registers, macros and
    clock gates that their outputs reach, evenly over sink pins, or else the cells that drive them."""
    forward = {}
    visiting = set()

    def reach(instance):
        stack = [(instance, False)]
        while stack:
            current, expanded = stack.pop()
            if current in forward or (current in visiting and not expanded):
                continue
            visiting.add(current)
            sinks = [sink for net in circuit.outputs(current) for sink, _ in circuit.sinks.get(net, [])]
            if not expanded:
                stack.append((current, True))
                for sink in sinks:
                    if sink not in anchors and sink not in forward:
                        stack.append((sink, False))
                continue
            share = defaultdict(float)
            count = 0
            for sink in sinks:
                vector = {anchors[sink]: 1.0} if sink in anchors else forward.get(sink, {})
                if vector:
                    count += 1
                    for unit, weight in vector.items():
                        share[unit] += weight
            forward[current] = {unit: weight / count for unit, weight in share.items()} if count else {}

    shares = {}
    for instance in circuit.cells:
        if instance in anchors:
            shares[instance] = {anchors[instance]: 1.0}
        else:
            reach(instance)
            shares[instance] = forward[instance]

    # cells that reach only ports take the units of their drivers, one level at a time
    for _ in range(8):
        open_cells = [instance for instance, share in shares.items() if not share]
        if not open_cells:
            break
        for instance in open_cells:
            share = defaultdict(float)
            count = 0
            for pin, nets in circuit.cells[instance][1].items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    driver = circuit.driver.get(net)
                    if driver and shares.get(driver[0]):
                        count += 1
                        for unit, weight in shares[driver[0]].items():
                            share[unit] += weight
            if count:
                shares[instance] = {unit: weight / count for unit, weight in share.items()}
    return shares


# Flip-flop clock pin power

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda index: abs(rows[index][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if abs(rows[column][column]) < 1e-30:
            stop("flip-flop power fit is singular")
        for index in range(size):
            if index != column:
                factor = rows[index][column] / rows[column][column]
                rows[index] = [a - factor * b for a, b in zip(rows[index], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


FIT_PINS = ("CLK", "D", "Q", "SCD", "RESET_B")


def fit_pins(power, activity, flops):
    """Least squares of the flip-flops' internal power over their pin transitions: the energies, R2 and each
    flip-flop's residual."""
    samples = []
    for flop in flops:
        rates = [activity.get(f"{flop}.{pin}") for pin in FIT_PINS]
        if None in rates:
            stop(f"activity missing on a pin of {flop}")
        samples.append((rates, power[flop][1]))
    if len(samples) < 10 * len(FIT_PINS):
        stop(f"too few flip-flops for the fit ({len(samples)})")
    normal = [[sum(rates[i] * rates[j] for rates, _ in samples) for j in range(len(FIT_PINS))] for i in range(len(FIT_PINS))]
    right = [sum(rates[i] * internal for rates, internal in samples) for i in range(len(FIT_PINS))]
    coefficients = solve(normal, right)
    residuals = [internal - sum(c * r for c, r in zip(coefficients, rates)) for rates, internal in samples]
    mean = sum(internal for _, internal in samples) / len(samples)
    spread = sum((internal - mean) ** 2 for _, internal in samples)
    fit = 1 - sum(value * value for value in residuals) / spread
    return coefficients, fit, dict(zip(flops, residuals))


def fit_flop_energy(power, activity, flops):
    """Energy per transition of each flip-flop pin, by least squares over every flip-flop of the block. The reset pin's
    term only takes up the offset of the flip-flops with a reset, whose clock energy differs a little."""
    coefficients, fit, residuals = fit_pins(power, activity, flops)
    if fit < 0.9 or min(coefficients) <= 0:
        fail(f"flip-flop power fit: R2 {fit:.3f}, energies {coefficients}")
    values = list(residuals.values())
    return dict(zip(FIT_PINS, coefficients)), fit, math.sqrt(sum(v * v for v in values) / len(values)), len(values)


def clock_pin_power(flop, power, activity, energies):
    """A flip-flop's measured internal power less the fitted share of its data, output and scan pins."""
    coefficients = energies[0]
    data = sum(coefficients[pin] * activity[f"{flop}.{pin}"] for pin in ("D", "Q", "SCD"))
    return max(power[flop][1] - data, 0.0)


# Register groups
#
# A set is the flip-flops behind one planned enable, and a group holds the sets of one kind. Each set names its
# flip-flops by a pattern, its rate by an instance and condition of the rate table, and the flip-flops whose outputs
# drive its data pins once the enable multiplexer is gone. None stands for data computed from the set's own outputs.

DATAPATHS = (0, 1)
ENTRIES = range(16)
NIBBLES = range(8)
ENSEMBLES = (0, 1)
WORDS = ("EARLY", "LOOP0", "LOOP1", "DEMAP", "OFFSET", "LOCK")
COPIES = ("early_b", "kp_shift0|ki_shift0", "kp_shift1|ki_shift1", "base_gain|overlay_gain", "offset_gain",
          "lock_on|lock_off")
REGISTERS = ("early", "kp_shift0|ki_shift0", "kp_shift1|ki_shift1", "base_gain|overlay_gain", "offset_gain",
             "lock_on|lock_off")
CONFIG = r"config_(early|kp_shift|ki_shift|base_gain|overlay_gain|offset_gain|lock_on|lock_off)_q\[\d+\]"


def flop_pattern(text):
    return re.compile(rf"^{text}\$_")


def planned_groups():
    groups = []

    def group(name, condition, status, sets, planned=True):
        # both datapaths' sets make one group
        for existing in groups:
            if existing["name"] == name:
                existing["sets"].extend(sets)
                return
        groups.append({"name": name, "condition": condition, "status": status, "sets": sets, "planned": planned})

    def sets_of(items):
        return [{"flops": flop_pattern(pattern), "rate": rate, "source": source} for pattern, rate, source in items]

    for d in DATAPATHS:
        dp = f"u_datapath{d}"
        demapper = rf"{dp}\.u_demapper\.(dm_base0|dm_base1|dm_slot|dm_frame)(\[\d+\])?"
        group("u_output entry fields", "reserve", "none",
              sets_of([(rf"{dp}\.u_output\.entry_q\[{n}\]\[\d+\]", (f"{dp}.u_output", f"reserve[{n}]"), demapper)
                       for n in ENTRIES]))
        group("u_output overlay and combined", "finish", "async",
              sets_of([(rf"{dp}\.u_output\.(overlay_q\[{n}\]\[\d+\]|combined_q\[{n}\])", (f"{dp}.u_output", f"finish[{n}]"),
                        rf"{dp}\.u_diversity\.(done_overlay\[\d+\]|done_combined)") for n in ENTRIES]))
        group("u_output complete", "reserve or finish", "none",
              sets_of([(rf"{dp}\.u_output\.complete_q\[{n}\]", (f"{dp}.u_output", f"reserve_or_finish[{n}]"), None)
                       for n in ENTRIES]))
        group("u_diversity packing", "early_go, nibble", "async",
              sets_of([(rf"{dp}\.u_diversity\.g_ensemble\[{e}\]\.packing_q\[({4 * n}|{4 * n + 1}|{4 * n + 2}|{4 * n + 3})\]",
                        (f"{dp}.u_diversity", f"packing_{e}[{n}]"), rf"{dp}\.u_demapper\.dm_overlay\[\d+\]")
                       for e in ENSEMBLES for n in NIBBLES]))
        group("u_diversity write index and age", "early_go", "async",
              sets_of([(rf"{dp}\.u_diversity\.g_ensemble\[{e}\]\.(write_index_q|record_age_q)\[\d+\]",
                        (f"{dp}.u_diversity", f"early_go[{e}]"), None) for e in ENSEMBLES]))
        group("u_diversity record index", "early_go and frame", "none",
              sets_of([(rf"{dp}\.u_diversity\.g_ensemble\[{e}\]\.record_index_q\[\d+\]",
                        (f"{dp}.u_diversity", f"early_go_and_frame[{e}]"),
                        rf"{dp}\.u_diversity\.g_ensemble\[{e}\]\.write_index_q\[\d+\]") for e in ENSEMBLES]))
        group("u_diversity read index", "realign or combined", "none",
              sets_of([(rf"{dp}\.u_diversity\.g_ensemble\[{e}\]\.read_index_q\[\d+\]",
                        (f"{dp}.u_diversity", f"realign_or_combined[{e}]"), None) for e in ENSEMBLES]))
        group("u_diversity waiting symbol", "wait_enter", "async",
              sets_of([(rf"{dp}\.u_diversity\.wait_(ensemble_q|frame_q|overlay_q\[\d+\]|index_q\[\d+\])",
                        (f"{dp}.u_diversity", "wait_enter"),
                        rf"{dp}\.(u_demapper\.(dm_slot\[1\]|dm_frame|dm_overlay\[\d+\])|u_output\.write_pointer_q\[\d+\])")]))
        group("u_datapath configuration stage", "take, registered", "none",
              sets_of([(rf"{dp}\.{CONFIG}", ("u_cdc", "take"), None)]))
    group("u_cdc transfer register", "transfer_start", "none",
          sets_of([(r"u_cdc\.transfer_\w+(\[\d+\])?", ("u_cdc", "transfer_start"), None)]))
    group("u_cdc configuration copies", "take and mask bit", "none",
          sets_of([(rf"u_cdc\.({names})\[\d+\]", ("u_cdc", f"take_mask[{index}]"), None)
                   for index, names in enumerate(COPIES)]))
    group("u_cdc snapshot select", "snapshot_take", "gated",
          sets_of([(r"u_cdc\.(snapshot_datapath|carrier_select\[\d+\]|snapshot_word\[\d+\])", ("u_cdc", "snapshot_take"), None)]))
    group("u_cdc holding register", "snapshot_capture", "gated",
          sets_of([(r"u_cdc\.(holding_value\[\d+\]|holding_lock)", ("u_cdc", "snapshot_capture"), None)]))
    group("u_cdc snapshot address (pclk)", "snapshot_start", "gated",
          sets_of([(r"u_cdc\.snapshot_address\[\d+\]", ("u_cdc", "snapshot_start"), None)]), planned=False)
    group("u_regs configuration (pclk)", "write of the word", "none",
          sets_of([(rf"u_regs\.({names})\[\d+\]", ("u_regs", f"word_write[{index}]"), None)
                   for index, names in enumerate(REGISTERS)]))

    # not in the plan, for their cost
    for d in DATAPATHS:
        dp = f"u_datapath{d}"
        group("u_output soft word", "soft_ready", "none",
              sets_of([(rf"{dp}\.u_output\.soft_word_q\[\d+\]", (f"{dp}.u_output", "soft_ready"), None)]), planned=False)
        group("u_diversity SRAM read data", "data_valid_q", "none",
              sets_of([(rf"{dp}\.u_diversity\.read_word_q\[\d+\]\[\d+\]", (f"{dp}.u_diversity", "data_valid"), None)]),
              planned=False)
    return groups


def gated_groups():
    """Flip-flops behind the RTL's own clock gates, with their enables."""
    groups = []
    for d in DATAPATHS:
        dp = f"u_datapath{d}"
        for c in range(4):
            groups.append((f"{dp}.u_nco.g_context[{c}]", flop_pattern(rf"{dp}\.u_nco\.g_context\[{c}\]\.\w+\[\d+\]"),
                           (f"{dp}.u_nco", f"write_enable[{c}]"), f"{dp}.u_nco.g_context[{c}].u_clock_gate.u_cell"))
            groups.append((f"{dp}.u_estimator.g_update[{c}]",
                           flop_pattern(rf"{dp}\.u_estimator\.g_update\[{c}\]\.\w+(\[\d+\])?"),
                           (f"{dp}.u_estimator", f"update_enable[{c}]"), f"{dp}.u_estimator.g_update[{c}].u_clock_gate.u_cell"))
            groups.append((f"{dp}.u_estimator.g_offset[{c}]",
                           flop_pattern(rf"{dp}\.u_estimator\.g_offset\[{c}\]\.\w+(\[\d+\])?"),
                           (f"{dp}.u_estimator", f"offset_enable[{c}]"), f"{dp}.u_estimator.g_offset[{c}].u_clock_gate.u_cell"))
        groups.append((f"{dp}.u_input port register", flop_pattern(rf"{dp}\.u_input\.port_(i|q|slot|frame)_q(\[\d+\])?"),
                       (f"{dp}.u_input", "transfer"), f"{dp}.u_input.u_clock_gate.u_cell"))
    return groups


def read_rates(path):
    rates = {}
    with open(existing(path)) as handle:
        first = handle.readline()
        if not first.startswith("# Generated by"):
            stop(f"{path}: first line does not name its generator")
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "condition", "clock", "true_cycles", "cycles", "rate"]:
            stop(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 3):
            try:
                true_cycles, cycles = int(row[3]), int(row[4])
                rate = float(row[5])
            except (ValueError, IndexError):
                stop(f"{path}:{number}: unparsed line {row}")
            if cycles <= 0 or abs(rate - true_cycles / cycles) > 1e-5:
                stop(f"{path}:{number}: rate does not match its counts")
            rates[(row[0], row[1])] = (rate, row[2], true_cycles, cycles)
    return rates


class Layout:
    """A power run of sign-off and the netlist that it read, with the cells sorted by kind."""

    def __init__(self, run, netlist):
        self.run = Path(run)
        self.netlist = netlist
        self.figures, self.files = read_report(self.run / "report.json")
        self.power = read_instances(self.run / "power/instances.tsv")
        self.activity = read_activity(self.run / "activity/activity.tcl")
        self.cells, ports, aliases = read_netlist(netlist)
        for clock in CLOCK_PORTS:
            if ports.get(clock) != "input":
                stop(f"{netlist}: no input port {clock}")
            if clock not in self.activity:
                stop(f"{self.run}: no activity on {clock}")
        self.circuit = Circuit(self.cells, aliases)

        self.tree, self.gates = clock_network(self.circuit)
        self.flops = [name for name, values in self.power.items() if FLOP_CELL.search(values[0])]
        self.kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        self.kind_of = {}
        for name, (cell_type, internal, switching, leakage, total) in self.power.items():
            if FLOP_CELL.search(cell_type):
                kind = "flip-flops"
            elif name in self.gates:
                kind = "clock gates"
            elif name in self.tree:
                kind = "clock tree buffers and inverters"
            elif MACRO_CELL.search(cell_type):
                kind = "SRAMs"
            else:
                kind = "other logic"
            self.kind_of[name] = kind
            entry = self.kinds[kind]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
        self.total = sum(entry[4] for entry in self.kinds.values())
        self.below = {}
        self.shares = None

    def check_instances(self, prefix=""):
        """The netlist and the power table name the same cells."""
        extra = [name for name in self.power if name not in self.cells]
        if extra:
            fail(f"{prefix}instances in the power table but not in the netlist: {len(extra)} (first {extra[0]})")
        for name in sorted(name for name in self.cells if name not in self.power):
            cell_type = self.cells[name][0]
            if not re.search(r"fill|decap|tap", cell_type):
                fail(f"{prefix}instance without power: {name} ({cell_type})")
                break

    def sum_checks(self, prefix=""):
        kinds = self.kinds
        checks = [
            ("sum of the instances against power_mw", None, self.total * 1e3, self.figures["power_mw"]),
            ("clock tree and gates against clock_power_mw", None,
             (kinds["clock tree buffers and inverters"][4] + kinds["clock gates"][4]) * 1e3,
             self.figures["clock_power_mw"]),
            ("flip-flops against sequential_power_mw", "flip-flops", kinds["flip-flops"][4] * 1e3,
             self.figures["sequential_power_mw"]),
            ("SRAMs against macro_power_mw", None, kinds["SRAMs"][4] * 1e3, self.figures["macro_power_mw"]),
            ("other logic against combinational_power_mw", None, kinds["other logic"][4] * 1e3,
             self.figures["combinational_power_mw"]),
        ]
        for label, kind, ours, theirs in checks:
            if abs(ours - theirs) > SUM_TOLERANCE_MW:
                culprit = self.furthest_flop() if kind == "flip-flops" else ""
                fail(f"{prefix}{label}: {ours:.4f} against {theirs:.4f} mW{culprit}")
            else:
                print(f"PASS  {prefix}{label}: {ours:.4f} against {theirs:.4f} mW")

    def furthest_flop(self):
        # A flip-flop whose figure is off shows up as the largest residual of the pin fit.
        _, _, residuals = fit_pins(self.power, self.activity, self.flops)
        flop = max(residuals, key=lambda name: abs(residuals[name]))
        return f", furthest from the pin fit {flop} at {residuals[flop] * 1e6:+.2f} uW"

    def unit_power(self):
        """Power of each unit by kind, and the power attributed to none."""
        anchors = {}
        for name, (cell_type, _) in self.cells.items():
            unit = unit_of(name)
            if unit and (FLOP_CELL.search(cell_type) or MACRO_CELL.search(cell_type) or GATE_CELL.search(cell_type)
                         or name.startswith("spare_")):
                anchors[name] = unit
        shares = attribute_units(self.circuit, anchors)
        units = defaultdict(lambda: defaultdict(float))
        unattributed = 0.0
        for name, values in self.power.items():
            share = shares.get(name) or {}
            if not share:
                unattributed += values[4]
                units["not attributed"][self.kind_of[name]] += values[4]
                continue
            for unit, weight in share.items():
                units[unit][self.kind_of[name]] += weight * values[4]
        return units, unattributed

    def sinks_below(self, instance):
        """Clock pins below a tree cell or gate, through the tree and the gates."""
        if instance in self.below:
            return self.below[instance]
        found = []
        stack = [instance]
        while stack:
            current = stack.pop()
            for net in self.circuit.outputs(current):
                for sink, pin in self.circuit.sinks.get(net, []):
                    if sink in self.tree or (sink in self.gates and pin == "CLK"):
                        stack.append(sink)
                    else:
                        found.append(sink)
        self.below[instance] = found
        return found

    def tree_shares(self):
        """Each tree cell's power spread evenly over the clock pins below it."""
        if self.shares is None:
            self.shares = defaultdict(float)
            for instance in self.tree:
                found = self.sinks_below(instance)
                for sink in found:
                    self.shares[sink] += self.power[instance][4] / len(found)
        return self.shares

    def clock_root(self, net):
        """The first cell above a clock net that is not a tree buffer: a clock gate, or else the port's net."""
        while net in self.circuit.driver and self.circuit.driver[net][0] in self.tree:
            net = self.circuit.net_of(self.circuit.driver[net][0], "A")
        return self.circuit.driver[net][0] if net in self.circuit.driver else net

    def root_of(self, flop):
        return self.clock_root(self.circuit.net_of(flop, "CLK"))

    def enable_share(self, gate):
        """Share of its clock's cycles in which a gate passes the clock."""
        pin = f"{gate}.GCLK"
        if pin not in self.activity:
            stop(f"{self.run}: no activity on {pin}")
        return self.activity[pin] / self.activity[self.gates[gate]]


def analyse(args, rates):
    """Release 1.0: power by kind, unit and register group, and the saving expected from gating each group."""
    print(f"Inputs: {args.run}, {args.netlist}, {args.rates}")
    layout = Layout(args.run, args.netlist)
    layout.check_instances()
    power, activity, circuit = layout.power, layout.activity, layout.circuit
    tree, gates, flops, figures = layout.tree, layout.gates, layout.flops, layout.figures
    kinds, kind_of, total = layout.kinds, layout.kind_of, layout.total

    # By kind
    rows = [[kind, kinds[kind][0], mw(kinds[kind][1]), mw(kinds[kind][2]), mw(kinds[kind][3]), mw(kinds[kind][4]),
             f"{100 * kinds[kind][4] / total:.1f}"] for kind in KINDS]
    rows.append(["total", sum(entry[0] for entry in kinds.values()), mw(sum(e[1] for e in kinds.values())),
                 mw(sum(e[2] for e in kinds.values())), mw(sum(e[3] for e in kinds.values())), mw(total), "100.0"])
    print("\nPower by kind (mW)\n")
    print(table(["kind", "cells", "internal", "switching", "leakage", "total", "share (%)"], rows))

    # sums against the report
    print()
    layout.sum_checks()

    # By unit
    units, unattributed = layout.unit_power()
    print("\nPower by unit (mW); cells without a hierarchical name are shared by the units whose registers they reach\n")
    rows = []
    for unit in sorted(units, key=lambda key: -sum(units[key].values())):
        split = units[unit]
        rows.append([unit] + [mw(split[kind]) for kind in KINDS] + [mw(sum(split.values())),
                                                                    f"{100 * sum(split.values()) / total:.1f}"])
    print(table(["unit", "flip-flops", "tree", "gates", "other", "SRAMs", "total", "share (%)"], rows))
    if unattributed > 0.001 * total:
        fail(f"{mw(unattributed)} mW not attributed to a unit")

    # Clock tree: each cell's power spread evenly over the clock pins below it
    sinks_below = layout.sinks_below
    tree_share = layout.tree_shares()
    leaf_share = {}
    for flop in flops:
        net = circuit.net_of(flop, "CLK")
        driver = circuit.driver.get(net)
        if not driver:
            stop(f"clock pin of {flop} has no driver")
        count = len(circuit.sinks[net])
        leaf_share[flop] = (driver[0], power[driver[0]][1] / count, power[driver[0]][2] / count)

    # Clock pin power of the flip-flops
    energies = fit_flop_energy(power, activity, flops)
    print("\nFlip-flop internal power fitted to pin transitions (fJ a transition)\n")
    coefficients, fit, spread, count = energies
    print(table(["flops", *FIT_PINS, "R2", "rms (uW)"],
                [[count, *(f"{coefficients[pin] * 1e15:.1f}" for pin in FIT_PINS), f"{fit:.3f}", uw(spread)]]))

    # Cost of one clock gate, from the existing ones
    gate_cost = {}
    for clock in CLOCK_PORTS:
        members = [name for name, gate_clock in gates.items() if gate_clock == clock]
        if not members:
            stop(f"no clock gate on {clock} to measure")
        costs = [power[name][1] + power[name][3] for name in members]
        gate_cost[clock] = (sum(costs) / len(costs), min(costs), max(costs), len(costs))
    print("\nClock gate cost, internal and leakage power of the existing gates (uW)\n")
    print(table(["clock", "gates", "mean", "least", "most"],
                [[clock, count, uw(mean), uw(least), uw(most)] for clock, (mean, least, most, count) in gate_cost.items()]))

    # Rates against the netlist run, where the RTL's gates open on the counted enables
    print()
    clock_rate = {clock: activity[clock] for clock in CLOCK_PORTS}
    worst = 0.0
    for label, pattern, key, gate in gated_groups():
        if key not in rates:
            stop(f"rate table has no {key}")
        if f"{gate}.GCLK" not in activity:
            stop(f"no activity on {gate}.GCLK")
        measured = activity[f"{gate}.GCLK"] / clock_rate["clk_dmd"]
        worst = max(worst, abs(measured - rates[key][0]))
    if worst > 0.002:
        fail(f"rates against the netlist run: an RTL clock gate opens {worst:.4f} of the cycles away from its counted enable")
    else:
        print(f"PASS  rates against the netlist run: every RTL clock gate opens within {worst:.5f} of its counted enable")

    # The model on the RTL's own gates: clock pin power over the gate's rate is what the flip-flops draw ungated
    root_of = layout.root_of

    open_flops = [flop for flop in flops if root_of(flop) == "clk_dmd"]
    reference = sum(clock_pin_power(flop, power, activity, energies) for flop in open_flops) / len(open_flops)
    print(f"\nClock pin power of the {len(open_flops)} clk_dmd flip-flops on the ungated tree: {uw(reference)} uW each")
    print("\nRTL clock gates, clock pin power of their flip-flops scaled to an open clock\n")
    kinds_gated = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for label, pattern, key, gate in gated_groups():
        members = [flop for flop in flops if pattern.match(flop)]
        if not members:
            stop(f"no flip-flop behind {gate}")
        kind = re.sub(r"u_datapath\d\.|\[\d\]", "", label)
        entry = kinds_gated[kind]
        entry[0] += len(members)
        entry[1] += sum(clock_pin_power(flop, power, activity, energies) for flop in members)
        entry[2] += rates[key][0] * len(members)
        entry[3] += sum(energies[0]["D"] * activity[f"{flop}.D"] for flop in members)
    rows = []
    for kind, (count, clock_pin, weighted, data) in kinds_gated.items():
        rate = weighted / count
        rows.append([kind, count, f"{rate:.4f}", uw(clock_pin / count), uw(clock_pin / count / rate), uw(data / count)])
    print(table(["flip-flops behind", "flops", "rate", "clock pin (uW)", "over the rate (uW)", "D pin (uW)"], rows))

    # Register groups
    assigned = {}
    results = []
    for group in planned_groups():
        totals = defaultdict(float)
        statuses = set()
        for item in group["sets"]:
            members = [flop for flop in flops if item["flops"].match(flop)]
            if not members:
                stop(f"{group['name']}: no flip-flop matches {item['flops'].pattern}")
            for flop in members:
                if flop in assigned:
                    stop(f"{flop} is in {assigned[flop]} and {group['name']}")
                assigned[flop] = group["name"]
            if item["rate"] not in rates:
                stop(f"rate table has no {item['rate']}")
            rate, clock, _, _ = rates[item["rate"]]

            # synthesis gates: a flip-flop whose clock net is driven through a clock gate that the RTL does not name
            statuses.update("gated" if root_of(flop) in gates else "open" for flop in members)

            clock_pin = sum(clock_pin_power(flop, power, activity, energies) for flop in members)
            gate_count = math.ceil(len(members) / MAX_FLOPS_PER_GATE)
            # Without its hold multiplexer a gated flip-flop's D pin follows the data bus on every cycle.
            data_penalty = 0.0
            if item["source"]:
                source = re.compile(rf"^{item['source']}\$_")
                sources = [flop for flop in flops if source.match(flop)]
                if not sources:
                    stop(f"{group['name']}: no source flip-flop matches {item['source']}")
                source_rate = sum(activity[f"{flop}.Q"] for flop in sources) / len(sources)
                for flop in members:
                    data_penalty += energies[0]["D"] * max(source_rate - activity[f"{flop}.D"], 0.0)
            totals["flops"] += len(members)
            totals["gates"] += gate_count
            totals["internal"] += sum(power[flop][1] for flop in members)
            totals["switching"] += sum(power[flop][2] for flop in members)
            totals["total"] += sum(power[flop][4] for flop in members)
            totals["clock_pin"] += clock_pin
            totals["rate_weighted"] += rate * len(members)
            totals["flop_saving"] += clock_pin * (1 - rate)
            totals["gate_cost"] += gate_count * gate_cost[clock][0]
            totals["data_penalty"] += data_penalty
            totals["tree_all"] += sum(tree_share[flop] for flop in members)
            totals["leaf_switching"] += sum(leaf_share[flop][2] for flop in members) * (1 - rate)
            totals["leaf_internal"] += sum(leaf_share[flop][1] for flop in members) * (1 - rate)
        synthesis = "gated" if statuses == {"gated"} else ("partly" if "gated" in statuses else "no")
        if group["status"] == "gated" and synthesis != "gated":
            fail(f"{group['name']}: expected behind a synthesis clock gate, found {synthesis}")
        if group["status"] != "gated" and synthesis != "no":
            fail(f"{group['name']}: found behind a synthesis clock gate")
        results.append((group, totals, synthesis))

    reasons = {"gated": "gated", "async": "refused", "none": "no enable"}
    print("\nRegister groups: power in the 1.0 layout\n")
    rows = []
    for group, totals, synthesis in results:
        flops_count = totals["flops"]
        rows.append([group["name"], int(flops_count), mw(totals["total"]), uw(totals["total"] / flops_count),
                     mw(totals["internal"]), mw(totals["switching"]), uw(totals["clock_pin"] / flops_count),
                     mw(totals["tree_all"]), group["condition"], f"{totals['rate_weighted'] / flops_count:.5f}",
                     reasons[group["status"]]])
    print(table(["group", "flops", "total", "each (uW)", "internal", "switching", "pin (uW)", "tree", "condition",
                 "rate", "synthesis"], rows))

    print("\nRegister groups: expected saving of gating each by its load condition, gates of at most "
          f"{MAX_FLOPS_PER_GATE} flip-flops (mW)\n")
    rows = []
    sums = defaultdict(float)
    for group, totals, synthesis in results:
        if synthesis == "gated":
            continue
        kept = totals["flop_saving"] - totals["gate_cost"] + totals["leaf_switching"]
        removed = kept - totals["data_penalty"]
        rows.append([group["name"] + ("" if group["planned"] else " (not planned)"), int(totals["gates"]),
                     mw(totals["flop_saving"]), mw(totals["gate_cost"]), mw(totals["leaf_switching"]), mw(kept),
                     mw(totals["data_penalty"]), mw(removed), mw(totals["leaf_internal"])])
        if group["planned"]:
            for key in ("flop_saving", "gate_cost", "data_penalty", "leaf_switching", "leaf_internal", "gates", "flops"):
                sums[key] += totals[key]
            sums["kept"] += kept
            sums["removed"] += removed
    rows.append(["planned groups", int(sums["gates"]), mw(sums["flop_saving"]), mw(sums["gate_cost"]),
                 mw(sums["leaf_switching"]), mw(sums["kept"]), mw(sums["data_penalty"]), mw(sums["removed"]),
                 mw(sums["leaf_internal"])])
    print(table(["group", "gates", "clock pins", "gate cost", "leaf nets", "saving", "data pins", "no hold",
                 "buffers"], rows))

    # Clock tree
    tree_total = sum(power[name][4] for name in tree)
    planned_names = {group["name"] for group, _, synthesis in results if group["planned"] and synthesis != "gated"}
    planned_flops = {flop for flop, name in assigned.items() if name in planned_names}
    driven = sum(tree_share[flop] for flop in planned_flops)
    only = [name for name in tree if sinks_below(name) and all(sink in planned_flops for sink in sinks_below(name))]
    print(f"\nClock tree: {len(tree)} buffers and inverters, {mw(tree_total)} mW")
    for clock in CLOCK_PORTS:
        members = [name for name, tree_clock in tree.items() if tree_clock == clock]
        print(f"  {clock}: {len(members)} cells, {mw(sum(power[name][4] for name in members))} mW")
    print(f"  spread evenly over the clock pins below each cell, {mw(driven)} mW falls on the {len(planned_flops)} "
          f"flip-flops of the planned groups")
    print(f"  {len(only)} cells drive nothing but those flip-flops, {mw(sum(power[name][4] for name in only))} mW")
    behind = [flop for flop in flops if root_of(flop) in gates]
    print(f"  {len(gates)} clock gates, with {len(behind)} of the {len(flops)} flip-flops behind them; the plan adds "
          f"{int(sums['gates'])} gates for {len(planned_flops)} more")

    # Against the goal
    needed = figures["power_mw"] - GOAL_MW
    print(f"\nGoal: {figures['power_mw']:.3f} mW now, at most {GOAL_MW} mW, so {needed:.3f} mW to save. The planned groups "
          f"are expected to save {mw(sums['kept'])} mW with their hold multiplexers, {mw(sums['removed'])} mW without, "
          f"and up to {mw(sums['leaf_internal'])} mW more if the tree loses leaf buffers in proportion")

    leftover = [flop for flop in flops if "$_DFFE" in flop and flop not in assigned]
    names = sorted({re.sub(r"(\[\d+\])+", "", flop.split("$")[0]) for flop in leftover})
    print(f"\nEnable flip-flops in no group: {len(leftover)} ({', '.join(names)})")


# Release 1.1 beside release 1.0
#
# Release 1.1 moved the lane entries into a generate block of their own, so its entry, overlay and combined flip-flops
# are renamed to release 1.0's names before the groups' patterns are matched.

RENAMED = [
    (re.compile(r"\.g_entry\[(\d+)\]\.(entry_q|overlay_q)\[(\d+)\]"), r".\2[\1][\3]"),
    (re.compile(r"\.g_entry\[(\d+)\]\.combined_q"), r".combined_q[\1]"),
]


def release10_name(name):
    for pattern, replacement in RENAMED:
        name = pattern.sub(replacement, name)
    return name


def compared_groups():
    """The plan's register groups, then the flip-flops behind release 1.0's RTL gates, each with the patterns and
    rate table keys of its sets."""
    groups = [(group["name"], [(item["flops"], item["rate"]) for item in group["sets"]]) for group in planned_groups()]
    gated = {}
    for label, pattern, key, _ in gated_groups():
        gated.setdefault(re.sub(r"u_datapath\d\.|\[\d\]", "", label), []).append((pattern, key))
    return groups + list(gated.items())


def group_figures(layout, rates, groups):
    """Flip-flops, clock gates and power of each group in one layout, then of the other and of all flip-flops."""
    names = {flop: release10_name(flop) for flop in layout.flops}
    tree_share = layout.tree_shares()
    root = {flop: layout.root_of(flop) for flop in layout.flops}
    below = Counter(root[flop] for flop in layout.flops if root[flop] in layout.gates)
    behind = defaultdict(float)
    for name in layout.tree:
        top = layout.clock_root(layout.circuit.net_of(name, "A"))
        if top in layout.gates:
            behind[top] += layout.power[name][4]

    def figures(members, rate):
        gated = [flop for flop in members if root[flop] in layout.gates]
        # a gate shared with another group is split by its flip-flops
        part = {gate: count / below[gate] for gate, count in Counter(root[flop] for flop in gated).items()}
        return {
            "flops": len(members),
            "gates": len(part),
            "power": sum(layout.power[flop][4] for flop in members),
            "tree": sum(tree_share[flop] for flop in members),
            "behind": sum(behind[gate] * share for gate, share in part.items()),
            "gate": sum(layout.power[gate][4] * share for gate, share in part.items()),
            "enable": sum(layout.enable_share(root[flop]) for flop in gated) / len(gated) if gated else None,
            "rate": rate,
        }

    assigned = set()
    results = []
    for name, sets in groups:
        members = []
        weighted = 0.0
        for pattern, key in sets:
            found = [flop for flop in layout.flops if pattern.match(names[flop])]
            if not found:
                stop(f"{name}: no flip-flop of {layout.netlist} matches {pattern.pattern}")
            if assigned.intersection(found):
                stop(f"{name}: {sorted(assigned.intersection(found))[0]} is in two groups")
            if key not in rates:
                stop(f"rate table has no {key}")
            assigned.update(found)
            weighted += rates[key][0] * len(found)
            members += found
        results.append((name, figures(members, weighted / len(members))))
    results.append(("other flip-flops", figures([flop for flop in layout.flops if flop not in assigned], None)))
    results.append(("all flip-flops", figures(layout.flops, None)))
    return results


def clock_parts(layout):
    """Cells and power of the tree from each clock port, of the tree behind gates, and of the gates."""
    parts = defaultdict(lambda: [0, 0.0])
    for name, clock in layout.tree.items():
        behind = layout.clock_root(layout.circuit.net_of(name, "A")) in layout.gates
        entry = parts[(clock, "tree behind gates" if behind else "tree from the port")]
        entry[0] += 1
        entry[1] += layout.power[name][4]
    for name, clock in layout.gates.items():
        entry = parts[(clock, "clock gates")]
        entry[0] += 1
        entry[1] += layout.power[name][4]
    return parts


def change(before, after, scale=1e3, digits=3):
    return f"{(after - before) * scale:+.{digits}f}"


def percent(before, after):
    return f"{100 * (after - before) / before:+.1f}" if before else "-"


def compare(args, rates):
    """A later release's power by kind, unit and register group beside an earlier one's."""
    old_label, new_label = args.labels
    print(f"Inputs: release {old_label} {args.run}, {args.netlist}; release {new_label} {args.compare[0]}, {args.compare[1]}; "
          f"{args.rates}")
    before = Layout(args.run, args.netlist)
    after = Layout(*args.compare)
    releases = ((old_label, before), (new_label, after))
    for label, layout in releases:
        print(f"Release {label}'s power run read {', '.join(layout.files) or 'no layout that it names'}")

    # Checks of both runs
    print()
    units = {}
    for label, layout in releases:
        layout.check_instances(f"{label} ")
        layout.sum_checks(f"{label} ")
        units[label], unattributed = layout.unit_power()
        if unattributed > 0.001 * layout.total:
            fail(f"{label} {mw(unattributed)} mW not attributed to a unit")
    workloads = [layout.figures["workload_ns"] for _, layout in releases]
    message = f"workload: {workloads[0]:.1f} ns in release {old_label}'s run, {workloads[1]:.1f} ns in release {new_label}'s"
    if abs(workloads[1] - workloads[0]) > WORKLOAD_TOLERANCE * workloads[0]:
        fail(message)
    else:
        print(f"PASS  {message}")

    # By kind
    rows = []
    for kind in KINDS:
        old, new = before.kinds[kind], after.kinds[kind]
        rows.append([kind, old[0], new[0], mw(old[4]), mw(new[4]), change(old[4], new[4]), percent(old[4], new[4])])
    counts = [sum(entry[0] for entry in layout.kinds.values()) for _, layout in releases]
    rows.append(["total", *counts, mw(before.total), mw(after.total), change(before.total, after.total),
                 percent(before.total, after.total)])
    print("\nPower by kind (mW)\n")
    print(table(["kind", f"cells {old_label}", f"cells {new_label}", old_label, new_label, "change", "change (%)"], rows))

    # Clock tree
    parts = [clock_parts(layout) for _, layout in releases]
    rows = []
    for clock in CLOCK_PORTS:
        for part in ("tree from the port", "tree behind gates", "clock gates"):
            old, new = parts[0][(clock, part)], parts[1][(clock, part)]
            rows.append([clock, part, old[0], new[0], mw(old[1]), mw(new[1]), change(old[1], new[1])])
    print("\nClock tree and gates by clock (mW)\n")
    print(table(["clock", "part", f"cells {old_label}", f"cells {new_label}", old_label, new_label, "change"], rows))
    for label, split in zip((old_label, new_label), parts):
        tree = [entry for (_, part), entry in split.items() if part != "clock gates"]
        behind = [entry for (_, part), entry in split.items() if part == "tree behind gates"]
        share = sum(entry[1] for entry in behind) / sum(entry[1] for entry in tree)
        print(f"  {label}: {sum(entry[0] for entry in behind)} of the {sum(entry[0] for entry in tree)} tree cells, "
              f"{mw(sum(entry[1] for entry in behind))} of {mw(sum(entry[1] for entry in tree))} mW "
              f"({100 * share:.1f}%), sit behind clock gates")

    # By unit
    rows = []
    order = sorted(set(units[old_label]) | set(units[new_label]),
                   key=lambda unit: (-sum(units[old_label].get(unit, {}).values()),
                                     -sum(units[new_label].get(unit, {}).values())))
    clock = ("clock tree buffers and inverters", "clock gates")
    for unit in order:
        old, new = units[old_label].get(unit, {}), units[new_label].get(unit, {})
        rows.append([unit, mw(old.get("flip-flops", 0.0)), mw(new.get("flip-flops", 0.0)),
                     mw(sum(old.get(kind, 0.0) for kind in clock)), mw(sum(new.get(kind, 0.0) for kind in clock)),
                     mw(sum(old.values())), mw(sum(new.values())), change(sum(old.values()), sum(new.values()))])
    print("\nPower by unit (mW); clock is the unit's share of the tree and its gates\n")
    print(table(["unit", f"flops {old_label}", f"flops {new_label}", f"clock {old_label}", f"clock {new_label}", f"total {old_label}", f"total {new_label}", "change"], rows))

    # Register groups
    groups = compared_groups()
    figures = [group_figures(layout, rates, groups) for _, layout in releases]
    rows = []
    for (name, old), (_, new) in zip(*figures):
        each = [entry["power"] / entry["flops"] for entry in (old, new)]
        rows.append([name, old["flops"], new["flops"], old["gates"], new["gates"], mw(old["power"]), mw(new["power"]),
                     change(old["power"], new["power"]), uw(each[0]), uw(each[1]), change(*each, 1e6, 2)])
    print("\nRegister groups: flip-flop power (mW) and power a flip-flop (uW)\n")
    print(table(["group", f"flops {old_label}", f"flops {new_label}", f"gates {old_label}", f"gates {new_label}", old_label, new_label, "change", f"each {old_label}",
                 f"each {new_label}", "change"], rows))

    rows = []
    for (name, old), (_, new) in zip(*figures):
        with_clock = [entry["power"] + entry["tree"] + entry["gate"] for entry in (old, new)]
        rows.append([name, mw(old["tree"]), mw(new["tree"]), mw(new["behind"]), mw(old["gate"]), mw(new["gate"]),
                     mw(with_clock[0]), mw(with_clock[1]), change(*with_clock)])
    print("\nRegister groups with their clock (mW). Tree is the group's share of the tree cells above its flip-flops, "
          "each cell's power spread evenly over the clock pins below it, and behind is the part of it below the "
          "group's own gates.\n")
    print(table(["group", f"tree {old_label}", f"tree {new_label}", f"behind {new_label}", f"gates {old_label}", f"gates {new_label}", f"total {old_label}", f"total {new_label}",
                 "change"], rows))

    rows = []
    for (name, old), (_, new) in zip(*figures):
        if new["enable"] is None or name == "all flip-flops":
            continue
        counted = old["rate"] is not None
        rows.append([name, new["gates"], f"{old['rate']:.5f}" if counted else "-", f"{new['enable']:.5f}",
                     f"{new['enable'] - old['rate']:+.5f}" if counted else "-"])
    print(f"\nEnable share of the gates in release {new_label}'s run, the share of clock cycles in which a group's gates pass "
          "the clock, beside the load condition's rate counted on release 1.0's RTL. A gate that also opens while "
          "the reset is held adds the reset's share of the cycles.\n")
    print(table(["group", "gates", "rate 1.0", f"share {new_label}", "difference"], rows))

    names = [{re.sub(r"\$.*", "", release10_name(flop)) for flop in layout.flops} for _, layout in releases]
    for label, own, other in ((old_label, names[0], names[1]), (new_label, names[1], names[0])):
        only = sorted(own - other)
        listed = ", ".join(only[:12]) + (f" and {len(only) - 12} more" if len(only) > 12 else "")
        print(f"\nFlip-flops in release {label} only: {len(only)}" + (f" ({listed})" if only else ""))

    # Against the goal
    print(f"\nGoal: release {new_label} draws {mw(after.total)} mW at the workload against {mw(before.total)} mW for release "
          f"{old_label}, {change(before.total, after.total)} mW. The specification's goal is at most {GOAL_MW} mW.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of the sign-off power run (report.json, power/, activity/)")
    parser.add_argument("netlist", help="routed netlist of the same layout")
    parser.add_argument("rates", help="rate table of the load conditions")
    parser.add_argument("--compare", nargs=2, metavar=("RUN", "NETLIST"),
                        help="power run of the gated layout and its netlist, printed beside the first")
    parser.add_argument("--labels", nargs=2, metavar=("FIRST", "SECOND"), default=("1.0", "1.1"),
                        help="the releases of the two runs of --compare")
    args = parser.parse_args()
    rates = read_rates(args.rates)
    if args.compare:
        compare(args, rates)
    else:
        analyse(args, rates)

    if failures:
        print(f"\n{len(failures)} check(s) failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
