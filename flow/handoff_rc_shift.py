#!/usr/bin/env python3
"""Shift of the early arcs between two timing views of one corner: clock to output and input hold.
With --late, the late arcs instead: clock to output and input setup."""

import re
import statistics
import sys


# The views give each output an early clock-to-output arc, marked by an sdf_cond, and a late one without.
LABELS = {
    "early": {"rising_edge": "clock to output", "hold_rising": "input hold"},
    "late": {"rising_edge": "clock to output", "setup_rising": "input setup"},
}


def view_arcs(path, kind="early"):
    """First table value of each clock-to-output arc and each input constraint of one kind, by pin, clock and edge."""
    arcs = {}
    pin = None
    group = None
    depth = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match and group is None:
                pin = match.group(1)
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line) and pin:
                group, depth = [], 0
            if group is not None:
                group.append(line)
                depth += line.count("{") - line.count("}")
                if depth == 0:
                    read_group(pin, "".join(group), arcs, kind)
                    group = None
    if not arcs:
        sys.exit(f"FAIL no {kind} arcs in {path}")
    return arcs


def read_group(pin, text, arcs, kind="early"):
    timing_type = re.search(r"timing_type\s*:\s*(\w+)", text)
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
    if not timing_type or not related:
        return
    label = LABELS[kind].get(timing_type.group(1))
    if label is None:
        return
    if timing_type.group(1) == "rising_edge" and ("sdf_cond" in text) != (kind == "early"):
        return
    for table, value in re.findall(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\(\s*"([-\d.eE]+)', text):
        key = (label, pin, related.group(1), table)
        while key in arcs:
            key = key + ("again",)
        arcs[key] = float(value)


def main():
    arguments = sys.argv[1:]
    kind = "early"
    if arguments[:1] == ["--late"]:
        kind = "late"
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit("usage: handoff_rc_shift.py [--late] NOMINAL.lib CORNER.lib")
    nominal_path, corner_path = arguments
    nominal = view_arcs(nominal_path, kind)
    corner = view_arcs(corner_path, kind)
    if set(nominal) != set(corner):
        sys.exit(f"FAIL the views differ in their arcs: {len(set(nominal) ^ set(corner))} unmatched")

    print(f"{kind} arcs of {corner_path} against {nominal_path}, first table entry, ps")
    print(f"{'arcs':<16} {'tables':>6} {'nominal':>16} {'corner':>16} {'shift min':>10} {'median':>8} {'max':>8}")
    for label in LABELS[kind].values():
        keys = [key for key in nominal if key[0] == label]
        if not keys:
            sys.exit(f"FAIL no {label} arcs")
        shifts = [1000 * (corner[key] - nominal[key]) for key in keys]
        before = [1000 * nominal[key] for key in keys]
        after = [1000 * corner[key] for key in keys]
        print(f"{label:<16} {len(keys):>6} {min(before):>7.1f} to {max(before):>6.1f} {min(after):>7.1f} to {max(after):>6.1f}"
              f" {min(shifts):>10.1f} {statistics.median(shifts):>8.1f} {max(shifts):>8.1f}")
        largest = max(keys, key=lambda key: abs(corner[key] - nominal[key]))
        print(f"  largest: {largest[2]} -> {largest[1]} {largest[3]}: {1000 * nominal[largest]:.1f} to {1000 * corner[largest]:.1f}")


if __name__ == "__main__":
    main()
