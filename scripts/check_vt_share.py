#!/usr/bin/env python3
# SLVT share of a level's cells

import argparse
import re
import sys
from pathlib import Path

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each threshold voltage in a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    args = parser.parse_args()

    path = Path(args.def_file)
    if not path.is_file():
        print(f"vt: missing DEF {path}")
        print("VT SHARE FAIL")
        return 1

    # read the component section
    print(f"vt: reading {path}", flush=True)
    declared = None
    components = 0
    counts = {"L": 0, "R": 0, "SL": 0}
    others = {}
    with open(path) as stream:
        for line in stream:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if not words or words[0] != "-":
                continue
            components += 1
            master = words[2]
            match = VT.search(master)
            if match and not PHYSICAL.match(master):
                counts[match.group(1)] += 1
            elif not match:
                others[master] = others.get(master, 0) + 1
    if declared is None:
        print(f"vt: no COMPONENTS section in {path}")
        print("VT SHARE FAIL")
        return 1
    if components != declared:
        print(f"vt: {components} components read, the DEF declares {declared}")
        print("VT SHARE FAIL")
        return 1

    # Taps, fillers and decaps are left out, as are macros and partitions,
    # which have no threshold voltage of their own.
    total = sum(counts.values())
    if total == 0:
        print("vt: no standard cells found")
        print("VT SHARE FAIL")
        return 1
    for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"vt: {name} {counts[vt]} cells, {100.0 * counts[vt] / total:.1f}%")
    for master, count in sorted(others.items()):
        print(f"vt: {count} x {master} left out")
    share = 100.0 * counts["SL"] / total
    figure = f"SLVT {counts['SL']} of {total} cells, {share:.1f}%"
    if share > args.limit:
        print(f"VT SHARE FAIL: {figure}, over {args.limit:g}%")
        return 1
    print(f"VT SHARE PASS: {figure}, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
