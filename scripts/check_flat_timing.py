#!/usr/bin/env python3
# Flat timing across both levels

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PATTERNS = {
    "setup": r"worst slack max\s+(-?[0-9.]+)",
    "hold": r"worst slack min\s+(-?[0-9.]+)",
}


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#") and ":" not in line.split()[0]:
                keys.add(line.split()[0])
    return keys


def time_corner(corner, args, top_spef):
    """Time the linked levels at one corner and read the worst slacks."""
    libs = os.environ.get(f"{corner.upper()}_LIBS", "").split()
    if not libs:
        raise SystemExit(f"FAIL no libraries for corner {corner} (set {corner.upper()}_LIBS)")
    work = args.work / corner
    work.mkdir(parents=True, exist_ok=True)
    report = work / "wns.rpt"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, FLAT_OUT=str(work), FLAT_LIBS=" ".join(libs),
                       FLAT_TOP=args.top, FLAT_PARTITION=args.partition,
                       FLAT_TOP_NETLIST=str(args.top_netlist), FLAT_TOP_SPEF=str(top_spef or ""),
                       FLAT_PARTITION_NETLIST=str(args.partition_netlist),
                       FLAT_PARTITION_SPEF=str(args.partition_spef), FLAT_SDC=str(args.sdc))
    print(f"flat: timing {corner} corner", flush=True)
    with open(work / "run.log", "w") as log:
        status = subprocess.run(shlex.split(args.shell) + [str(args.script)], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    log_text = (work / "run.log").read_text()
    for line in log_text.splitlines():
        if line.startswith("flat:"):
            print(line)
    if status != 0 or not report.exists():
        print(log_text[-2000:])
        raise SystemExit(f"FAIL {corner}: timing stopped with {status}, log in {work / 'run.log'}")
    text = report.read_text()
    slacks = {}
    for check, pattern in PATTERNS.items():
        match = re.search(pattern, text)
        if not match:
            raise SystemExit(f"FAIL {corner}: no {check} slack in {report}")
        slacks[check] = float(match.group(1))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="taurage_lds")
    parser.add_argument("--partition", default="lds_bank_group")
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--top-spef", required=True, type=Path)
    parser.add_argument("--partition-netlist", required=True, type=Path)
    parser.add_argument("--partition-spef", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    parser.add_argument("--script", default="scripts/flat_timing.tcl", type=Path)
    parser.add_argument("--shell", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    # Check the inputs. Without the top's parasitics the levels are still
    # timed, as a trial, so that the partition's side can be read.
    inputs = {"top netlist": args.top_netlist, "top parasitics": args.top_spef,
              "partition netlist": args.partition_netlist, "partition parasitics": args.partition_spef,
              "constraints": args.sdc, "script": args.script}
    missing = [name for name, path in inputs.items() if not path.is_file()]
    for name in missing:
        print(f"flat: missing {name} {inputs[name]}")
    if [name for name in missing if name != "top parasitics"]:
        print("flat timing: FAIL, missing inputs")
        return 1
    top_spef = args.top_spef if args.top_spef.is_file() else None
    if top_spef is None:
        print("flat: trial without the top's parasitics, so its wires count as zero")

    # Time each corner and hold every slack to zero unless its key is pending
    listed = pending_keys(args.pending)
    failures = len(missing)
    for corner in args.corners.split(","):
        slacks = time_corner(corner, args, top_spef)
        for check, slack in slacks.items():
            key = f"flat_timing_{check}_{corner}"
            if slack >= 0:
                state = "pass"
                if key in listed:
                    state = "pass, but listed in pending: remove the row"
                    failures += 1
            elif key in listed:
                state = "open, listed in pending"
            else:
                state = f"FAIL, not listed in pending as {key}"
                failures += 1
            print(f"flat {corner} {check} slack {slack:.2f} ps: {state}")

    if missing:
        print(f"flat timing: FAIL, missing {', '.join(missing)}")
    print(f"flat timing: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
