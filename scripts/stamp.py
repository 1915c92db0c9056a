#!/usr/bin/env python3
"""Stage input stamp"""

import argparse
import hashlib
import pathlib
import sys


def digest(files, values):
    total = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} does not exist")
        total.update(name.encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
        total.update(b"\0")
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("inputs", nargs="*", help="input files of the stage")
    parser.add_argument("--value", action="append", default=[],
                        help="a setting that the stage depends on, as NAME=VALUE")
    options = parser.parse_args()

    stamp = pathlib.Path(options.stamp)
    text = digest(options.inputs, options.value) + "\n"
    old = stamp.read_text() if stamp.is_file() else ""

    # Leave an unchanged stamp alone, so that its date keeps the stage up to date.
    if old == text:
        print(f"stamp: {stamp} unchanged")
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} {'written' if not old else 'changed'}")


if __name__ == "__main__":
    main()
