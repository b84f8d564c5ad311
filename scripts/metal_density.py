"""Metal density of the block's GDS over its L-shaped outline, against the kit's density rules.

Run with a Python that has the klayout module:
    python scripts/metal_density.py --gds GDS --def DEF --rules RULES.json [--rules MORE.json] [--kit-log LOG]
        --report REPORT
"""

import argparse
import json
import os
import re
import sys

import klayout.db as db

# Each layer is taken as the kit's density deck takes it, drawing and filler less the slits.
DRAWING, FILLER, NOFILL, SLIT = 0, 22, 23, 24
NO_METAL_FILLER = (160, 0)
LAYERS = [
    # name, GDS layer, global rules (min, max), window rules, the chip's own
    ("Metal1", 8, ("M1.j", "M1_j", "M1.k", "M1_k"), True, False),
    ("Metal2", 10, ("M2.j", "Mn_j", "M2.k", "Mn_k"), True, False),
    ("Metal3", 30, ("M3.j", "Mn_j", "M3.k", "Mn_k"), True, False),
    ("Metal4", 50, ("M4.j", "Mn_j", "M4.k", "Mn_k"), True, False),
    ("Metal5", 67, ("M5.j", "Mn_j", "M5.k", "Mn_k"), True, False),
    ("TopMetal1", 126, ("TM1.c", "TM1_c", "TM1.d", "TM1_d"), False, False),
    ("TopMetal2", 134, ("TM2.c", "TM2_c", "TM2.d", "TM2_d"), False, True),
]


def read_rules(paths):
    """Rule values as the kit's deck takes them, each later file overriding the ones before."""
    rules = {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"FAIL no rule file at {path}")
        with open(path) as handle:
            rules.update(json.load(handle)["drc_rules"])
    needed = {key for _, _, keys, _, _ in LAYERS for key in keys[1::2]} | {"MFil_h", "MFil_k", "MFil_h_w"}
    missing = sorted(needed - set(rules))
    if missing:
        sys.exit("FAIL the rule files lack " + " ".join(missing))
    return rules


def read_outline(path, units):
    """The DEF's DIEAREA as a polygon in GDS units."""
    if not os.path.isfile(path):
        sys.exit(f"FAIL no DEF at {path}")
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not unit or not area:
        sys.exit(f"FAIL no UNITS or DIEAREA in {path}")
    scale = units / int(unit.group(1))
    points = [db.Point(round(int(x) * scale), round(int(y) * scale))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        outline = db.Region(db.Box(points[0], points[1]))
    elif len(points) >= 4:
        outline = db.Region(db.Polygon(points))
    else:
        sys.exit(f"FAIL unreadable DIEAREA in {path}")
    if outline.area() <= 0:
        sys.exit(f"FAIL empty DIEAREA in {path}")
    return outline


def read_kit_log(path):
    """Area of the density basis and of each layer, in um2, as the kit's density check logs them."""
    if not os.path.isfile(path):
        sys.exit(f"FAIL no log at {path}")
    with open(path) as handle:
        text = handle.read()
    basis = re.search(r"Total Area\s*=\s*([\d.]+)", text)
    areas = {name: float(value) for name, value in re.findall(r"(\w+)\s+Area\s+=\s*([\d.]+)", text)}
    missing = [name for name, *_ in LAYERS if name not in areas]
    if not basis or missing:
        sys.exit(f"FAIL {path} gives no total area or none for " + " ".join(missing))
    return float(basis.group(1)), areas


def windows(box, size, step):
    """Window origins as the kit's deck lays them, a grid from the lower left with a last row and column flush
    with the top and right edges."""
    def origins(low, length):
        count = max(1 + int((length - size) // step), 1)
        starts = [low + index * step for index in range(count)]
        if length > size and starts[-1] + size < low + length:
            starts.append(low + length - size)
        return starts
    return [(x, y) for x in origins(box.left, box.width()) for y in origins(box.bottom, box.height())]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose DIEAREA is the outline")
    parser.add_argument("--rules", action="append", required=True, help="the kit deck's rule values (JSON)")
    parser.add_argument("--kit-log", help="log of the kit's own density check on the same GDS, to compare")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rules = read_rules(args.rules)
    kit = read_kit_log(args.kit_log) if args.kit_log else None
    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL no GDS at {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {args.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    outline = read_outline(args.def_path, round(1 / dbu))
    outline_area = outline.area() * dbu ** 2
    bbox = outline.bbox()
    bbox_area = bbox.area() * dbu ** 2

    # The L and each window within it as boxes, so that areas come from the merged layer box by box.
    outline_boxes = [polygon.bbox() for polygon in outline.decompose_trapezoids_to_region().each()]
    window_size = rules["MFil_h_w"]
    window_step = window_size / 2
    window_boxes = []
    for x, y in windows(bbox, round(window_size / dbu), round(window_step / dbu)):
        window = db.Box(x, y, x + round(window_size / dbu), y + round(window_size / dbu))
        parts = [box & window for box in outline_boxes if box.overlaps(window)]
        if parts:
            window_boxes.append(((x * dbu, y * dbu), parts, sum(part.area() for part in parts) * dbu ** 2))

    def metal(number):
        shapes = db.Region()
        for datatype in (DRAWING, FILLER):
            index = layout.find_layer(number, datatype)
            if index is not None:
                shapes += db.Region(top.begin_shapes_rec(index))
        index = layout.find_layer(number, SLIT)
        if index is not None and not top.bbox(index).empty():
            shapes -= db.Region(top.begin_shapes_rec(index))
        shapes.merge()
        return shapes

    def area(shapes, boxes):
        return sum(shapes.area(box) for box in boxes) * dbu ** 2

    lines = [
        f"metal density of {args.gds} over the DIEAREA of {args.def_path}",
        f"outline {outline_area:,.0f} um2 (its bounding box {bbox_area:,.0f} um2); every percentage is of the outline,"
        f" windows of {window_size:.0f} um at a step of {window_step:.0f} um, each taken within the outline",
        f"metal is drawing ({DRAWING}) and filler ({FILLER}) less slits ({SLIT}), every cell and macro included",
        "",
        f"{'':4}  {'layer':<10} {'density':>8} {'out_um2':>8} {'global rule':>22} {'windows':>16} {'window rule':>18}"
        "  fill at the chip",
    ]
    failed = 0
    totals = {}
    for name, number, (low_name, low_key, high_name, high_key), windowed, chip_layer in LAYERS:
        shapes = metal(number)
        if shapes.is_empty() and not chip_layer:
            lines.append(f"FAIL  {name:<10} no shapes on {number}/{DRAWING} or {number}/{FILLER}")
            failed += 1
            continue
        total = shapes.area() * dbu ** 2
        totals[name] = total
        inside = area(shapes, outline_boxes)
        outside = max(total - inside, 0.0)
        density = inside / outline_area
        low, high = rules[low_key], rules[high_key]
        if density < low:
            fill = [f"add {100 * (low - density):.1f} points ({(low - density) * outline_area / 1e6:.3f} mm2)"]
        elif density > high:
            fill = [f"remove {100 * (density - high):.1f} points"]
        else:
            fill = ["none needed"]
        window_text = rule_text = "-"
        if windowed:
            fractions = [(area(shapes, parts) / window_area, origin) for origin, parts, window_area in window_boxes]
            (sparsest, sparse_origin), (densest, dense_origin) = min(fractions), max(fractions)
            window_text = f"{100 * sparsest:.1f} to {100 * densest:.1f}%"
            rule_text = f"MFil.h/k {100 * rules['MFil_h']:.0f} to {100 * rules['MFil_k']:.0f}%"
            if sparsest < rules["MFil_h"]:
                fill.append(f"{100 * (rules['MFil_h'] - sparsest):.1f} points in the window at"
                            f" ({sparse_origin[0]:.0f}, {sparse_origin[1]:.0f})")
            if densest > rules["MFil_k"]:
                fill.append(f"none in the window at ({dense_origin[0]:.0f}, {dense_origin[1]:.0f})")
        fill.append(f"at most {100 * (high - density):.1f} points in all")
        if chip_layer:
            fill.insert(0, "the chip's layer")
        lines.append(f"{'INFO':<4}  {name:<10} {100 * density:>7.2f}% {outside:>8.1f} "
                     f"{low_name + '/' + high_name.split('.')[1] + ' ' + f'{100 * low:.0f} to {100 * high:.0f}%':>22}"
                     f" {window_text:>16} {rule_text:>18}  {', '.join(fill)}")

    # Shapes that keep the chip's fill out
    exclusions = []
    for name, number, *_ in LAYERS:
        index = layout.find_layer(number, NOFILL)
        if index is not None and not top.bbox(index).empty():
            exclusions.append(f"{name} nofill ({number}/{NOFILL})")
    index = layout.find_layer(*NO_METAL_FILLER)
    if index is not None and not top.bbox(index).empty():
        exclusions.append(f"NoMetFiller ({NO_METAL_FILLER[0]}/{NO_METAL_FILLER[1]})")
    lines.append("")
    lines.append("fill exclusion in the GDS: " + (", ".join(exclusions) if exclusions else "none"))

    # The kit's check takes its basis from a prBoundary shape, or else the layout's extent, which for the L is
    # the bounding box; its layer areas must be ours.
    if kit:
        basis, kit_areas = kit
        lines.append("")
        lines.append(f"the kit's check ({args.kit_log}) divides by {basis:,.0f} um2,"
                     f" {'the outline' if abs(basis - outline_area) < 1 else 'not the outline'}")
        for name in totals:
            agree = abs(kit_areas[name] - totals[name]) <= max(0.01, 1e-6 * totals[name])
            failed += not agree
            lines.append(f"{'PASS' if agree else 'FAIL'}  {name:<10} {kit_areas[name]:>12,.2f} um2 in the kit's check,"
                         f" {totals[name]:>12,.2f} here, {100 * kit_areas[name] / basis:6.2f}% of its basis")
    lines.append(f"FAIL: {failed} layers missing or unlike the kit's" if failed else "PASS: every layer read")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
