#!/usr/bin/env python3
"""Four-state check that no tdmd control output is unknown after reset, on the RTL or a netlist."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
# The design that make builds names its SRAM master and design file; the standard block by default.
SRAM = os.environ.get("SRAM_MASTER", "RM_IHPSG13_1P_512x32_c2_bm_bist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="*", help="netlist or sources in place of design.json's files")
    parser.add_argument("--simulator", default=str(ROOT / "tools/sim.sh"), help="hook that runs a file list")
    parser.add_argument("--work", default="build/checks/xcheck_sim", help="folder for the file list and the log")
    args = parser.parse_args()

    design = [Path(name) for name in args.design]
    if not design:
        design = [ROOT / name for name in json.loads((ROOT / os.environ.get("DESIGN_FILE", "design.json")).read_text())["files"]]
    missing = [str(path) for path in design if not path.is_file()]
    if missing:
        sys.exit(f"FAIL  missing: {' '.join(missing)}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = [
        KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        KIT / f"sg13g2_sram/verilog/{SRAM}.v",
        KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        *[path.resolve() for path in design],
        ROOT / "scripts/xcheck_tb.sv",
    ]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    command = [args.simulator, str(file_list), "xcheck_tb"]
    log = work / "xcheck.log"
    with log.open("w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode

    text = log.read_text()
    for line in text.splitlines():
        if " ns: " in line or line.startswith(("FAIL ", "XCHECK")) or "samples from" in line:
            print(line)
    if status != 0 or "XCHECK PASS" not in text:
        print(f"unknown-value check failed (exit {status}), see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
