#!/usr/bin/env python3
"""Holds each clock's mean arrival at every corner to the reference release's, clock nets to the fanout limit, and the
SRAM clock pins to their planned lead over the registers."""

import argparse
import sys

CLOCKS = ("clk_dmd", "pclk")
CORNERS = ("slow", "typ", "fast")
COUNTS = ("registers", "sram_clock_pins", "other_loads", "buffers", "inverters", "clock_gates",
          "levels_min", "levels_max", "max_fanout")
TIMES = ("mean_arrival_ns", "insertion_min_ns", "insertion_max_ns", "skew_ns")
NAMES = ("max_fanout_net",)
FIGURES = COUNTS + TIMES + NAMES
SRAM_FIGURES = ("sram_offset_min_ns", "sram_offset_max_ns")

# The specification's bound on how far a clock's mean arrival may move from the reference release's, since the
# chip's tree and port budgets rest on it.
LATENCY_LIMIT_NS = 0.1
# IHP's Liberty sets a default fanout limit of 8, and sign-off holds clock nets to it too.
FANOUT_LIMIT = 8
# The specification's lead of every SRAM clock pin over the registers' mean clk_dmd arrival, by corner, in ns
# (Clocking, early SRAM clock).
SRAM_OFFSET_NS = {"slow": (0.35, 0.60), "typ": (0.20, 0.40), "fast": (0.12, 0.30)}


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, ok, item, text):
        print(f"{'PASS' if ok else 'FAIL':5s} {item:28s} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def parse_value(figure, text):
    if figure in COUNTS:
        return int(text)
    if figure in TIMES + SRAM_FIGURES:
        return float(text)
    return text


def read_figures(path, check, figures):
    """Adds the figures of one file to figures, keyed by (clock, corner, figure)."""
    try:
        with open(path) as reader:
            lines = reader.read().splitlines()
    except OSError as error:
        check.result(False, "input", f"{path}: {error.strerror}")
        return
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        try:
            clock, corner, figure, value = fields
            if clock not in CLOCKS or corner not in CORNERS or figure not in FIGURES + SRAM_FIGURES:
                raise ValueError
            value = parse_value(figure, value)
        except ValueError:
            check.result(False, "unparsed line", f"{path}:{number}: {text}")
            continue
        key = (clock, corner, figure)
        if key in figures:
            check.result(False, "repeated figure", f"{path}:{number}: {text}")
            continue
        figures[key] = value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--reference", help="figures of the reference release")
    source.add_argument("--own-latency", action="store_true",
                        help="a design whose mean arrival is its own, stated and held to no reference")
    parser.add_argument("reports", nargs="+", help="clock reports of the layout, one for each corner")
    args = parser.parse_args()

    check = Check()
    reference = {}
    current = {}
    if args.reference:
        read_figures(args.reference, check, reference)
    for path in args.reports:
        read_figures(path, check, current)

    # every figure of every clock and corner, on both sides
    sides = (("reference", reference), ("report", current)) if args.reference else (("report", current),)
    for label, figures in sides:
        for clock in CLOCKS:
            for corner in CORNERS:
                missing = [figure for figure in FIGURES if (clock, corner, figure) not in figures]
                if missing:
                    check.result(False, f"{clock} {corner} {label}", "missing " + ", ".join(missing))

    # mean arrival against the reference
    for clock in CLOCKS:
        for corner in CORNERS:
            key = (clock, corner, "mean_arrival_ns")
            if not args.reference:
                if key in current:
                    print(f"{'INFO':5s} {clock + ' ' + corner + ' mean arrival':28s} {current[key]:.3f} ns, the design's own")
                continue
            if key not in reference or key not in current:
                check.result(False, f"{clock} {corner} mean arrival", "no figure to compare")
                continue
            moved = current[key] - reference[key]
            check.result(round(abs(moved), 6) <= LATENCY_LIMIT_NS, f"{clock} {corner} mean arrival",
                         f"{current[key]:.3f} ns against {reference[key]:.3f} ns, moved {moved:+.3f} ns, "
                         f"at most {LATENCY_LIMIT_NS} ns")

    # fanout of the clock nets
    for clock in CLOCKS:
        for corner in CORNERS:
            key = (clock, corner, "max_fanout")
            if key not in current:
                check.result(False, f"{clock} {corner} fanout", "no figure")
                continue
            net = current.get((clock, corner, "max_fanout_net"), "unnamed net")
            check.result(current[key] <= FANOUT_LIMIT, f"{clock} {corner} fanout",
                         f"largest {current[key]} on {net}, at most {FANOUT_LIMIT}")

    # SRAM clock pins against the planned lead
    for corner in CORNERS:
        low, high = SRAM_OFFSET_NS[corner]
        keys = [("clk_dmd", corner, figure) for figure in SRAM_FIGURES]
        if any(key not in current for key in keys):
            check.result(False, f"clk_dmd {corner} SRAM lead", "no figure")
            continue
        least, most = (current[key] for key in keys)
        check.result(low <= least and most <= high, f"clk_dmd {corner} SRAM lead",
                     f"{least:.3f} to {most:.3f} ns over {current[('clk_dmd', corner, 'sram_clock_pins')]} pins, "
                     f"within {low:.2f} to {high:.2f} ns")

    # before and after, not judged
    print()
    for clock in CLOCKS:
        print(f"{clock:18s}" + "".join(f"{corner:>20s}" for corner in CORNERS))
        print(f"{'':18s}" + f"{'reference':>12s}{'report':>8s}" * len(CORNERS))
        for figure in COUNTS + TIMES:
            cells = []
            for corner in CORNERS:
                for figures, width in ((reference, 12), (current, 8)):
                    value = figures.get((clock, corner, figure))
                    if value is None:
                        text = "-"
                    elif figure in TIMES:
                        text = f"{value:.3f}"
                    else:
                        text = str(value)
                    cells.append(f"{text:>{width}s}")
            print(f"{figure:18s}" + "".join(cells))
        print()

    print(f"clock_latency: {check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
