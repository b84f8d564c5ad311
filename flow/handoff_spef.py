#!/usr/bin/env python3
"""Copy of an extracted SPEF with every capacitance scaled, for the max- and min-RC corners."""

import re
import shutil
import sys


def main():
    source, scale, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]

    # Scaling the unit scales ground and coupling capacitance together, as sign-off's corner copies do.
    with open(source) as reader, open(output, "w") as writer:
        for line in reader:
            match = re.match(r"\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)\s*$", line)
            if match:
                value = float(match.group(1)) * scale
                writer.write(f"*C_UNIT {value:g} {match.group(2)}\n")
                shutil.copyfileobj(reader, writer, 1 << 24)
                break
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                sys.exit(f"FAIL no *C_UNIT in the header of {source}")
            writer.write(line)
        else:
            sys.exit(f"FAIL no *C_UNIT in {source}")
    print(f"spef: {output}, capacitance {scale:g} of {source}")


if __name__ == "__main__":
    main()
