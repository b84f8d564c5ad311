#!/usr/bin/env python3
"""Compare two abstracts of the block in outline, signal pins and supply pins."""

import argparse
import sys


def fail(message):
    sys.exit(f"FAIL {message}")


def read_macro(path):
    """The macro of a LEF file: its header statements, pins and obstructions."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = [index for index, line in enumerate(lines) if line.split()[:1] == ["MACRO"]]
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    macro = {"name": lines[macros[0]].split()[1], "header": {}, "pins": {}, "obstructions": []}
    pin = None
    port = None
    layer = None
    in_obstructions = False
    for number, line in enumerate(lines[macros[0] + 1:], macros[0] + 2):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            break
        if in_obstructions:
            if keyword == "END":
                in_obstructions = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                macro["obstructions"].append((layer, keyword, tuple(float(value) for value in words[1:])))
            else:
                fail(f"{path}:{number}: unknown line in OBS: {line.strip()}")
            continue
        if pin is None:
            if keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "antenna": []}
            elif keyword == "OBS":
                in_obstructions = True
            elif keyword in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                macro["header"][keyword] = " ".join(words[1:])
            else:
                fail(f"{path}:{number}: unknown line in the macro: {line.strip()}")
            continue
        if port is not None:
            if keyword == "END":
                pin["shapes"].extend(port)
                port = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                port.append((layer, keyword, tuple(float(value) for value in words[1:])))
            else:
                fail(f"{path}:{number}: unknown line in a PORT: {line.strip()}")
        elif keyword == "PORT":
            port = []
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword.startswith("ANTENNA"):
            pin["antenna"].append(" ".join(words))
        elif keyword in ("SHAPE",):
            pin[keyword.lower()] = words[1]
        elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
            if pin["name"] in macro["pins"]:
                fail(f"{path}: pin {pin['name']} appears twice")
            macro["pins"][pin["name"]] = pin
            pin = None
        else:
            fail(f"{path}:{number}: unknown line in pin {pin['name']}: {line.strip()}")
    else:
        fail(f"{path}: macro {macro['name']} does not end")
    if not macro["pins"]:
        fail(f"{path}: macro {macro['name']} has no pins")
    return macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the abstract to match (A0's)")
    parser.add_argument("candidate", help="the abstract to check")
    args = parser.parse_args()

    reference = read_macro(args.reference)
    candidate = read_macro(args.candidate)
    failures = 0

    def result(passed, item, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {item:<16} {detail}")
        failures += 0 if passed else 1

    # outline
    result(reference["name"] == candidate["name"], "name", f"{candidate['name']} against {reference['name']}")
    for key in ("FOREIGN", "CLASS", "SIZE", "ORIGIN"):
        left = reference["header"].get(key)
        right = candidate["header"].get(key)
        result(left == right, key.lower(), f"{right} against {left}")
    overlap = lambda macro: sorted(shape for shape in macro["obstructions"] if shape[0] == "OVERLAP")
    result(overlap(reference) == overlap(candidate) and overlap(reference) != [], "outline",
           f"{len(overlap(candidate))} OVERLAP shapes against {len(overlap(reference))}")

    # pins, signal and supply apart
    for kind, uses in (("signal pins", {"SIGNAL", "CLOCK", None}), ("supply pins", {"POWER", "GROUND"})):
        names_left = {name for name, pin in reference["pins"].items() if pin["use"] in uses}
        names_right = {name for name, pin in candidate["pins"].items() if pin["use"] in uses}
        missing = sorted(names_left - names_right)
        extra = sorted(names_right - names_left)
        changed = []
        for name in sorted(names_left & names_right):
            left = reference["pins"][name]
            right = candidate["pins"][name]
            if (left["direction"], left["use"], sorted(left["shapes"])) != \
                    (right["direction"], right["use"], sorted(right["shapes"])):
                changed.append(name)
        detail = f"{len(names_right)} against {len(names_left)}"
        if missing:
            detail += f", missing {' '.join(missing[:5])}"
        if extra:
            detail += f", extra {' '.join(extra[:5])}"
        if changed:
            detail += f", {len(changed)} differ in direction, use or shapes: {' '.join(changed[:5])}"
        result(not (missing or extra or changed) and names_left != set(), kind, detail)

    # not compared: antenna figures and obstructions inside the outline follow the cells
    antenna = sum(1 for name, pin in candidate["pins"].items()
                  if name in reference["pins"] and pin["antenna"] != reference["pins"][name]["antenna"])
    inner = lambda macro: sorted(shape for shape in macro["obstructions"] if shape[0] != "OVERLAP")
    print(f"INFO antenna          {antenna} pins have other antenna figures (not compared)")
    print(f"INFO obstructions     {'same' if inner(reference) == inner(candidate) else 'differ'} (not compared)")

    print(f"ABSTRACT {'PASS' if failures == 0 else 'FAIL'} {args.candidate} against {args.reference}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
