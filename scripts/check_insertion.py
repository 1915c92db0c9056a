#!/usr/bin/env python3
# Clock insertion delay across both levels

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def measure(level, database, args, partition=None):
    """Run the timing script on one level's database and read its report."""
    if not Path(database).is_file():
        raise CheckError(f"{level}: no clock tree, {database} does not exist")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = work / f"{level}.rpt"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, LEVEL=level, INSERTION_DB=database, INSERTION_REPORT=str(report))
    if partition:
        environment["PARTITION_MASTER"] = partition
    print(f"insertion: timing {database}", flush=True)
    with open(work / f"{level}.log", "w") as log:
        status = subprocess.run(shlex.split(args.shell) + [args.script], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.is_file():
        print((work / f"{level}.log").read_text()[-2000:])
        raise CheckError(f"{level}: timing script failed with {status}, log in {work / f'{level}.log'}")

    tree = None
    sinks = {}
    partition_pins = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if words[0] == "tree":
            tree = line
        elif words[0] == "sink":
            sinks[words[1]] = float(words[2])
        elif words[0] == "partition":
            partition_pins[words[1]] = float(words[2])
    if tree is None:
        raise CheckError(f"{level}: no tree line in {report}")
    if not tree.startswith("tree yes"):
        raise CheckError(f"{level}: no clock tree in {database} ({tree.split(':', 1)[1].strip()})")
    if not sinks:
        raise CheckError(f"{level}: no clock sinks in {report}")
    return sinks, partition_pins


def summary(values):
    return max(values), min(values), sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description="Insertion delay from the top clock pin to every flop and SRAM.")
    parser.add_argument("--partition", required=True, metavar="NAME=DATABASE")
    parser.add_argument("--top", required=True, metavar="NAME=DATABASE")
    parser.add_argument("--limit", type=float, required=True, help="ps")
    parser.add_argument("--script", required=True)
    parser.add_argument("--shell", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if not Path(args.script).is_file():
        raise CheckError(f"missing script {args.script}")
    partition, partition_database = args.partition.split("=", 1)
    top, top_database = args.top.split("=", 1)

    # partition clock pin to its sinks
    inner, _ = measure(partition, partition_database, args)
    inner_max, inner_min, inner_mean = summary(list(inner.values()))
    worst = max(inner, key=inner.get)
    print(f"insertion: {partition} {len(inner)} sinks, max {inner_max:.1f} min {inner_min:.1f} "
          f"mean {inner_mean:.1f} ps (worst {worst})", flush=True)

    # top clock pin to its own sinks and the partition clock pins
    own, pins = measure(top, top_database, args, partition)
    if not pins:
        raise CheckError(f"{top}: no {partition} clock pins in the top's report")
    own_max, own_min, own_mean = summary(list(own.values()))
    print(f"insertion: {top} {len(own)} own sinks, max {own_max:.1f} min {own_min:.1f} mean {own_mean:.1f} ps",
          flush=True)
    for pin, delay in sorted(pins.items()):
        print(f"insertion: {top} to {pin} {delay:.1f} ps, to its sinks {delay + inner_min:.1f} "
              f"to {delay + inner_max:.1f} ps", flush=True)

    # both levels together
    totals = list(own.values())
    for delay in pins.values():
        totals.extend(delay + value for value in inner.values())
    total_max, total_min, total_mean = summary(totals)
    figure = f"max {total_max:.1f} min {total_min:.1f} mean {total_mean:.1f} ps over {len(totals)} sinks"
    if total_max > args.limit:
        print(f"INSERTION FAIL: {figure}, over {args.limit:.0f} ps")
        return 1
    print(f"INSERTION PASS: {figure}, limit {args.limit:.0f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"insertion: {error}")
        print("INSERTION FAIL")
        sys.exit(1)
