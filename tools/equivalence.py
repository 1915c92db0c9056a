#!/usr/bin/env python3
# Netlist against RTL equivalence

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Findings of the reference that leave values open, so that an x of the RTL may take any value
OPEN_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def fail(message):
    print(f"EQUIVALENCE FAIL {message}")
    sys.exit(1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def drop_ports(text, top, ports):
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"the netlist has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def stage_hints(args, inputs_dir):
    """Synthesis stages as hints, with the black boxes' ports in each stage,
    since the checker reads no stage that instantiates an undefined module."""
    stages = args.hints.resolve()
    boxes = inputs_dir / "ref.v.boxes"
    if not args.blackbox or not boxes.exists():
        return stages
    copy = inputs_dir / "stages"
    copy.mkdir()
    box_text = boxes.read_text()
    for path in stages.iterdir():
        if path.suffix == ".v":
            (copy / path.name).write_text(path.read_text() + "\n" + box_text)
        elif path.is_file():
            shutil.copyfile(path, copy / path.name)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--hints", type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE held in both designs")
    parser.add_argument("--reset", help="NAME=VALUE of the reset, held for --reset-cycles")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs that only the netlist drives")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    # Check the inputs
    inputs = [*args.rtl, args.netlist, *args.libs] + ([args.hints] if args.hints else [])
    missing = [str(path) for path in inputs if not Path(path).exists()]
    if missing:
        fail(f"{args.top}: missing input {' '.join(missing)}")

    # Work in the real folder, with the inputs one folder below, since the
    # checker refuses paths through a link and inputs beside its job
    work = args.work.resolve()
    inputs_dir = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs_dir.mkdir(parents=True)

    # Write the reference from the RTL
    print(f"equivalence: reference of {args.top} from {len(args.rtl)} RTL files")
    reference = inputs_dir / "ref.v"
    findings = inputs_dir / "findings.txt"
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(reference), "--findings", str(findings)]
    for lib in args.libs:
        command += ["--lib", str(Path(lib).resolve())]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in args.remove_port:
        command += ["--remove-port", port]
    result = subprocess.run(command + args.rtl, capture_output=True, text=True)
    (work / "ref.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not reference.exists():
        print(result.stdout + result.stderr)
        fail(f"{args.top}: the reference could not be written (exit {result.returncode})")
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    open_kinds = sorted(kinds & OPEN_FINDINGS)
    if "stop" in kinds:
        fail(f"{args.top}: the reference was refused, see {findings}")

    # Copy the netlist without the ports that the reference leaves out
    print(f"equivalence: netlist {args.netlist}")
    netlist = inputs_dir / "net.v"
    text = args.netlist.read_text()
    if args.remove_port:
        text = drop_ports(text, args.top, args.remove_port)
    netlist.write_text(text)

    # Write the job
    constants = ", ".join(args.constant).replace("=", ": ")
    boxes = "in/ref.v.boxes"
    job = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in args.libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_kinds else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if constants:
        job.append(f"constants: {{{constants}}}")
    if args.reset:
        job.append(f"reset: {{{args.reset.replace('=', ': ')}}}")
        job.append(f"reset_cycles: {args.reset_cycles}")
    if args.hints:
        job.append(f"hints: ['{stage_hints(args, inputs_dir)}']")
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    if open_kinds:
        print(f"equivalence: the RTL leaves values open ({', '.join(open_kinds)}), so an x may take any value")

    # Prove
    print(f"equivalence: proving {args.top}, at most {args.wall} s on {args.threads} threads")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    report_file = work / "report.json"
    if not report_file.exists():
        print((result.stdout + result.stderr)[-3000:])
        fail(f"{args.top}: no report (exit {result.returncode})")
    report = json.loads(report_file.read_text())
    print(f"equivalence: {report.get('verdict')} (exit {result.returncode})")
    print(f"equivalence: {report.get('claim') or report.get('why')}")
    for difference in report.get("comparison", {}).get("differences", [])[:10]:
        print(f"equivalence: difference {json.dumps(difference)[:300]}")

    # Only a proof passes; a difference, no answer or a refused input fails
    if result.returncode != 0 or report.get("verdict") != "EQUIVALENT":
        fail(f"{args.top}: {report.get('verdict')}, exit {result.returncode}, see {work}/run.log")
    print(f"EQUIVALENCE PASS {args.top}")


if __name__ == "__main__":
    main()
