#!/usr/bin/env python3
# Run named commands side by side, each into a log of its own
#
# Usage: run_lanes.py --logs DIR NAME=COMMAND [NAME=COMMAND ...]
#
# Each lane's command runs in a shell of its own session. A line is printed
# when a lane starts and when it ends, with its time, and each lane's log is
# printed once it ends. The first lane that fails stops the others, since
# CI has failed by then, and the runner exits 1. It exits 0 only when every
# lane has exited 0.

import argparse
import os
import signal
import subprocess
import sys
import time
from pathlib import Path


def parse_lane(text):
    name, sep, command = text.partition("=")
    if not sep or not name.strip() or not command.strip():
        raise argparse.ArgumentTypeError(f"a lane is NAME=COMMAND, not {text!r}")
    if not name.replace("-", "").replace("_", "").isalnum():
        raise argparse.ArgumentTypeError(f"lane name {name!r} is not a plain word")
    return name.strip(), command.strip()


def stop(lane):
    try:
        os.killpg(lane["process"].pid, signal.SIGTERM)
    except ProcessLookupError:
        return
    try:
        lane["process"].wait(timeout=60)
    except subprocess.TimeoutExpired:
        os.killpg(lane["process"].pid, signal.SIGKILL)
        lane["process"].wait()


def show(lane):
    print(f"---- log of lane {lane['name']} ({lane['log']})", flush=True)
    sys.stdout.write(lane["log"].read_text(errors="replace"))
    print(f"---- end of lane {lane['name']}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", type=Path, required=True, help="folder for the lanes' logs")
    parser.add_argument("lanes", nargs="+", type=parse_lane, help="NAME=COMMAND")
    args = parser.parse_args()

    names = [name for name, _ in args.lanes]
    if len(set(names)) != len(names):
        raise SystemExit(f"run_lanes: lane names repeat: {' '.join(names)}")
    args.logs.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    running = []
    for name, command in args.lanes:
        log = args.logs / f"{name}.log"
        stream = open(log, "w")
        process = subprocess.Popen(["bash", "-c", command], stdout=stream, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        stream.close()
        running.append({"name": name, "process": process, "log": log, "began": time.monotonic()})
        print(f"lane {name} started: {command}", flush=True)

    failed = []
    try:
        while running:
            time.sleep(2)
            for lane in list(running):
                status = lane["process"].poll()
                if status is None:
                    continue
                running.remove(lane)
                took = time.monotonic() - lane["began"]
                verdict = "passed" if status == 0 else f"FAILED with exit {status}"
                print(f"lane {lane['name']} {verdict} after {took:.0f} s", flush=True)
                show(lane)
                if status != 0:
                    failed.append(lane["name"])
            if failed and running:
                for lane in running:
                    print(f"lane {lane['name']} stopped, since lane {failed[0]} failed", flush=True)
                    stop(lane)
                    show(lane)
                    failed.append(lane["name"])
                running = []
    except KeyboardInterrupt:
        for lane in running:
            stop(lane)
        raise

    took = time.monotonic() - start
    if failed:
        print(f"run_lanes: FAIL after {took:.0f} s, lanes failed or stopped: {' '.join(failed)}", flush=True)
        return 1
    print(f"run_lanes: {len(args.lanes)} lanes passed in {took:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
