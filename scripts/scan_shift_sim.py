#!/usr/bin/env python3
"""Scan shift simulation of a stitched tdmd netlist, against the chain lengths of the flow's report."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
# The design that make builds names its SRAM master and design file; the standard block by default.
SRAM = os.environ.get("SRAM_MASTER", "RM_IHPSG13_1P_512x32_c2_bm_bist")
CHAINS = 8


def read_chains(path):
    """Returns (length, inverted) for every chain of a report with the columns chain, clock, length, ..."""
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    header = lines[0]
    chains = {}
    for fields in lines[1:]:
        row = dict(zip(header, fields))
        inverted = row.get("polarity", "same") == "inverted"
        chains[int(row["chain"])] = (int(row["length"]), inverted)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"FAIL  {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/place/tdmd.v")
    parser.add_argument("--chains", default="build/place/scan_chains.txt", help="the flow's chain report")
    parser.add_argument("--simulator", default=str(ROOT / "tools/sim.sh"), help="hook that runs a file list")
    parser.add_argument("--work", default="build/checks/scan_sim", help="folder for the file list and the log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    chains_report = Path(args.chains)
    for path in (netlist, chains_report):
        if not path.is_file():
            sys.exit(f"FAIL  {path} is missing")
    chains = read_chains(chains_report)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = [
        KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        KIT / f"sg13g2_sram/verilog/{SRAM}.v",
        KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        netlist.resolve(),
        ROOT / "scripts/scan_shift_tb.sv",
    ]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    plusargs = [f"+seed={args.seed}"]
    for chain, (length, inverted) in sorted(chains.items()):
        plusargs += [f"+length{chain}={length}", f"+inverted{chain}={int(inverted)}"]
    command = [args.simulator, str(file_list), "scan_shift_tb"] + plusargs
    log = work / "scan_shift.log"
    with log.open("w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode

    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("PASS ", "FAIL ", "SCAN SHIFT")):
            print(line)
    passed = status == 0 and "SCAN SHIFT PASS" in text and "SCAN SHIFT FAIL" not in text
    if not passed:
        print(f"scan shift simulation failed (exit {status}), see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
