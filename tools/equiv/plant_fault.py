#!/usr/bin/env python3
"""Copy a netlist with one NAND2 turned into an AND2, for a test that equivalence fails."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"\bsg13g2_nand2_1\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text(encoding="utf-8")

    # Spare gates drive nothing, so a change there would not show
    gates = [match for match in INSTANCE.finditer(text)
             if not match.group(1).startswith("spare_") and re.search(r"\.Y\(\s*[^\s)]", match.group(2))]
    if not gates:
        sys.exit(f"plant_fault: {args.netlist} has no sg13g2_nand2_1 that drives a net")
    gate = gates[0]

    pins = re.sub(r"\.Y\(", ".X(", gate.group(2), count=1)
    planted = f"sg13g2_and2_1 {gate.group(1)}({pins});"
    Path(args.out).write_text(text[: gate.start()] + planted + text[gate.end():], encoding="utf-8")
    print(f"plant_fault: {gate.group(1).strip()} is now sg13g2_and2_1")


if __name__ == "__main__":
    main()
