#!/usr/bin/env python3
"""Spare use of a metal-only respin: its netlist against the one it was made from, and the ECO's list of spares.

    scripts/spare_use.py BASE.v RESPIN.v SPARES_USED.tsv

Every cell must keep its master, and the spares whose outputs drive a net in the respin but not in the base must be
exactly those that the list names, each of its kind. The report gives the spares used and left by kind, and its
last line is PASS or FAIL."""

import collections
import csv
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
OUTPUTS = {"X", "Y", "Q"}


def cells(path):
    """Instances of the netlist's module as name -> (master, {pin: net})."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    found = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        found[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return found


def in_use(master, pins):
    """A spare gate is in use once an output drives a net, a spare flop once its D leaves the tie."""
    if "D" in pins and "SCD" in pins:
        return not pins["D"].startswith("spare_tie_")
    return any(pins.get(pin) for pin in OUTPUTS)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base, respin = cells(sys.argv[1]), cells(sys.argv[2])
    with open(sys.argv[3]) as handle:
        listed = {row["instance"]: row["cell"] for row in csv.DictReader(handle, delimiter="\t")}
    failures = []
    if not base or not respin:
        failures.append("a netlist holds no cells")

    added = sorted(set(respin) - set(base))
    removed = sorted(set(base) - set(respin))
    changed = sorted(name for name in set(base) & set(respin) if base[name][0] != respin[name][0])
    for label, names in (("added", added), ("removed", removed), ("with another master", changed)):
        if names:
            failures.append(f"{len(names)} cells {label}, first {names[0]}")

    spares = {name: cell for name, cell in respin.items() if name.startswith(("spare_gate_", "spare_flop_"))}
    used_before = {name for name in spares if name in base and in_use(*base[name])}
    used_now = {name for name, (master, pins) in spares.items() if in_use(master, pins)}
    taken = used_now - used_before
    for name in sorted(taken - set(listed)):
        failures.append(f"spare {name} takes a function but is not listed")
    for name in sorted(set(listed) - taken):
        failures.append(f"listed spare {name} is not newly in use" + (" (it was in use before)" if name in used_before else ""))
    for name in sorted(set(listed) & taken):
        if listed[name] != spares[name][0]:
            failures.append(f"spare {name} is a {spares[name][0]}, listed as {listed[name]}")
    released = used_before - used_now
    if released:
        failures.append(f"{len(released)} spares in use before are free now, first {sorted(released)[0]}")

    kinds = sorted({master for master, _ in spares.values()})
    print(f"{'cell':<20} {'spares':>7} {'before':>7} {'taken':>7} {'left':>7}")
    for kind in kinds:
        names = {name for name, (master, _) in spares.items() if master == kind}
        print(f"{kind:<20} {len(names):>7} {len(names & used_before):>7} {len(names & taken):>7} {len(names - used_now):>7}")
    print(f"{'all':<20} {len(spares):>7} {len(used_before):>7} {len(taken):>7} {len(set(spares) - used_now):>7}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("FAIL" if failures else f"PASS  {len(taken)} spares taken, every one listed, no cell added, removed or changed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
