#!/usr/bin/env python3
"""Synthesized cell count"""

import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell usage report of the synthesis")
    options = parser.parse_args()

    path = pathlib.Path(options.cells)
    if not path.is_file():
        sys.exit(f"count_cells: {path} does not exist")
    cells = flops = macros = 0
    area = 0.0
    vt = {"L": 0, "R": 0, "SL": 0}
    for line in path.read_text().splitlines():
        match = CELL.match(line)
        if not match:
            continue
        count, cell_area, name = int(match[1]), float(match[2]), match[3]
        if name == "cells":
            continue
        cells += count
        area += cell_area
        if name.startswith(("DFF", "SDF")):
            flops += count
        if name.startswith("fakeram"):
            macros += count
        kind = VT.search(name)
        if kind:
            vt[kind[1]] += count
    if not cells:
        sys.exit(f"count_cells: no cells found in {path}")

    summary = [
        f"cells {cells}",
        f"flops {flops}",
        f"macros {macros}",
        f"area_um2 {area:.1f}",
        f"lvt_pct {100 * vt['L'] / cells:.1f}",
        f"rvt_pct {100 * vt['R'] / cells:.1f}",
        f"slvt_pct {100 * vt['SL'] / cells:.1f}",
    ]
    for line in summary:
        print(f"synthesis: {line}")
    path.with_name("synth_summary.txt").write_text("\n".join(summary) + "\n")


if __name__ == "__main__":
    main()
