#!/usr/bin/env python3
# Flow slack gate

import argparse
import re
import sys
from pathlib import Path


def read_report(path):
    figures = {}
    patterns = {
        "setup": r"worst slack max\s+(-?[0-9.]+)",
        "hold": r"worst slack min\s+(-?[0-9.]+)",
        "tns": r"tns max\s+(-?[0-9.]+)",
    }
    text = path.read_text()
    for name, pattern in patterns.items():
        match = re.search(pattern, text)
        if not match:
            raise SystemExit(f"FAIL {path}: no line for {name} slack")
        figures[name] = float(match.group(1))
    return figures


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    parser.add_argument("--checks", default="setup,hold")
    args = parser.parse_args()

    if not args.report.exists():
        print(f"FAIL {args.report}: missing")
        return 1
    figures = read_report(args.report)
    listed = pending_keys(args.pending)
    failures = 0

    # hold each slack to zero unless its own key is pending
    for check in args.checks.split(","):
        key = f"flow_{args.stage}_{check}_{args.level}"
        slack = figures[check]
        if slack >= 0:
            state = "pass"
            if key in listed:
                state = "pass, but listed in pending: remove the row"
                failures += 1
        elif key in listed:
            state = "open, listed in pending"
        else:
            state = "FAIL"
            failures += 1
        print(f"{args.level} {args.stage} {check} slack {slack:.2f} ps: {state}")

    print(f"{args.level} {args.stage} slack gate: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
