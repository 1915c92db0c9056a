#!/usr/bin/env python3
# Netlist with one gate changed

import argparse
import re
import sys
from pathlib import Path

# Cells with the same pins and another function
SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--index", type=int, default=0, help="which of the gates that can be swapped")
    args = parser.parse_args()

    if not args.netlist.exists():
        print(f"FAIL missing netlist {args.netlist}")
        return 1
    text = args.netlist.read_text()
    pattern = re.compile(r"^(\s+)(" + "|".join(SWAPS) + r")(_ASAP7_75t_[A-Z]+)(\s+\S+\s*\()", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) <= args.index:
        print(f"FAIL only {len(matches)} gates in {args.netlist} can be swapped")
        return 1

    # Swap the function of the chosen gate and keep its pins
    match = matches[args.index]
    changed = SWAPS[match.group(2)]
    line = f"{match.group(1)}{changed}{match.group(3)}{match.group(4)}"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:match.start()] + line + text[match.end():])
    instance = match.group(4).strip(" (")
    print(f"changed {instance} from {match.group(2)}{match.group(3)} to {changed}{match.group(3)} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
