#!/usr/bin/env python3
"""Text labels of two layouts' top cells, compared one by one."""

import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(path):
    with open(path) as handle:
        pairs = re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)", handle.read())
    return {(int(layer), int(datatype)): name for name, layer, datatype in pairs}


def read_labels(path):
    """Database unit, top cell name and labels of the one top cell, each label as
    (layer, datatype, string, x, y, angle, mirrored, size, font, horizontal and vertical alignment)."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL: {path} has {len(tops)} top cells")
    labels = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in tops[0].shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels[(info.layer, info.datatype, text.string, text.trans.disp.x, text.trans.disp.y, text.trans.angle,
                    text.trans.is_mirror(), text.size, text.font, text.halign.to_i(), text.valign.to_i())] += 1
    return layout.dbu, tops[0].name, labels


def describe(label, dbu):
    _, _, _, x, y, angle, mirrored, size, font, horizontal, vertical = label
    return (f"({x * dbu:.3f}, {y * dbu:.3f}) um, R{angle * 90}" + (" mirrored" if mirrored else "")
            + f", size {size}, font {font}, align {horizontal}/{vertical}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layers", help="KLayout layer properties, for the layers' names")
    parser.add_argument("base", help="GDS of the earlier release")
    parser.add_argument("respin", help="GDS of the respin")
    args = parser.parse_args()

    names = layer_names(args.layers) if args.layers else {}
    base_unit, base_top, base = read_labels(args.base)
    respin_unit, respin_top, respin = read_labels(args.respin)
    failures = 0

    # labels per layer
    counts = {}
    for column, labels in enumerate((base, respin)):
        for label, number in labels.items():
            counts.setdefault(label[:2], [0, 0])[column] += number
    print(f"{'layer':<28} {'base':>6} {'respin':>6}")
    for layer, (before, after) in sorted(counts.items()):
        name = f"{names.get(layer, '')} {layer[0]}/{layer[1]}".strip()
        print(f"{'PASS' if before == after else 'FAIL'} {name:<23} {before:>6} {after:>6}")

    for path, top, labels in ((args.base, base_top, base), (args.respin, respin_top, respin)):
        if not labels:
            failures += 1
            print(f"FAIL {path}: no labels in top cell {top}")
    if base_top != respin_top:
        failures += 1
        print(f"FAIL top cells differ: {base_top} and {respin_top}")
    if abs(base_unit - respin_unit) > 1e-12:
        failures += 1
        print(f"FAIL database units differ: {base_unit} and {respin_unit} um")

    # every label that is not in both, with its counterpart of the same string and layer where there is one
    gone = base - respin
    added = respin - base
    changed = sorted({label[:3] for label in gone} | {label[:3] for label in added})
    for layer, datatype, string in changed:
        before = sorted(label for label in gone.elements() if label[:3] == (layer, datatype, string))
        after = sorted(label for label in added.elements() if label[:3] == (layer, datatype, string))
        name = f"{names.get((layer, datatype), '')} {layer}/{datatype}".strip()
        for old, new in zip(before, after):
            print(f"FAIL {string} on {name}: {describe(old, base_unit)} -> {describe(new, respin_unit)}")
        for old in before[len(after):]:
            print(f"FAIL {string} on {name}: only in the base, {describe(old, base_unit)}")
        for new in after[len(before):]:
            print(f"FAIL {string} on {name}: only in the respin, {describe(new, respin_unit)}")
        failures += max(len(before), len(after))

    total = sum(base.values())
    if failures:
        print(f"FAIL: {failures} labels or checks differ, {total} labels in the base")
    else:
        print(f"PASS: {total} labels alike on {len(counts)} layers")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
