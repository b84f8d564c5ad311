#!/usr/bin/env python3
"""Hand-off LEF of tdmd: the raw abstract with the L on OVERLAP and the obstructions cut back to the L."""

import argparse
import re
import sys

import klayout.db as kdb

DBU = 1000


def read_die(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    return kdb.Polygon(kdb.Box(x0, y0, x1, y1))
                return kdb.Polygon([kdb.Point(x, y) for x, y in points])
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"no DIEAREA in {def_path}")


def read_spacings(tech_lef):
    """Least spacing of each routing layer, from SPACING or the first SPACINGTABLE entry."""
    spacings = {}
    layer = None
    routing = False
    table = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer, routing, table = words[1], False, False
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer and routing and words[0] == "SPACINGTABLE":
                table = True
            elif layer and routing and table and words[0] == "WIDTH" and layer not in spacings:
                spacings[layer] = float(words[2])
            elif layer and routing and words[0] == "SPACING" and layer not in spacings:
                spacings[layer] = float(words[1])
    return spacings


def to_dbu(text):
    return int(round(float(text) * DBU))


def box_of(words):
    x0, y0, x1, y1 = (to_dbu(value) for value in words[1:5])
    return kdb.Box(x0, y0, x1, y1)


def split_macro(lines):
    """Pin shapes by layer, the raw OBS shapes by layer, and where the OBS block starts and ends."""
    pins = {}
    obstructions = {}
    obs_start = obs_end = None
    layer = None
    in_port = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            obs_start = number
            layer = None
        elif obs_start is not None and obs_end is None:
            if words[0] == "END":
                obs_end = number
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                obstructions.setdefault(layer, kdb.Region()).insert(box_of(words))
        elif words[0] == "PORT":
            in_port = True
        elif in_port and words[0] == "END":
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            pins.setdefault(layer, kdb.Region()).insert(box_of(words))
    if obs_start is None or obs_end is None:
        sys.exit("the raw abstract has no OBS block")
    return pins, obstructions, obs_start, obs_end


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw_lef")
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("output")
    parser.add_argument("--free-layer", action="append", default=["TopMetal2"],
                        help="layer left to the chip over the whole block")
    args = parser.parse_args()

    die = read_die(args.def_file)
    outline = kdb.Region(die)
    spacings = read_spacings(args.tech_lef)
    with open(args.raw_lef) as handle:
        lines = handle.read().splitlines()
    pins, obstructions, obs_start, obs_end = split_macro(lines)

    # A layer counts as used when the raw abstract has shapes of it inside the L.
    used = [layer for layer in spacings
            if layer in obstructions and layer not in args.free_layer and not (obstructions[layer] & outline).is_empty()]
    if not used:
        sys.exit("no routing layer of the raw abstract lies inside the L")

    body = ["  OBS", "    LAYER OVERLAP ;",
            "      POLYGON " + " ".join(f"{microns(point.x)} {microns(point.y)}" for point in die.each_point_hull()) + " ;"]
    for layer in used:
        # Each used layer is blocked over the L, less its pins and one spacing round them, so the chip reaches
        # every pin on its own layer without meeting the obstruction.
        keep_out = outline.dup()
        if layer in pins:
            keep_out -= pins[layer].sized(int(round(spacings[layer] * DBU)))
        body.append(f"    LAYER {layer} ;")
        for piece in keep_out.merged().decompose_trapezoids_to_region(kdb.Polygon.TD_simple).each():
            box = piece.bbox()
            body.append(f"      RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;")
    body.append("  END")

    header = f"# generated by flow/handoff_lef.py from {args.raw_lef.split('/')[-1]}"
    with open(args.output, "w") as handle:
        handle.write("\n".join([header] + lines[:obs_start] + body + lines[obs_end + 1:]) + "\n")


if __name__ == "__main__":
    main()
