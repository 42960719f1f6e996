#!/usr/bin/env python3
# Content stamps for flow stages

import argparse
import hashlib
import pathlib
import sys


def digest(inputs, settings):
    total = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        total.update(name.encode())
        if not path.is_file():
            total.update(b"<missing>")
            continue
        total.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        total.update(b"=" + setting.encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["fresh", "write"])
    parser.add_argument("output")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--set", dest="settings", action="append", default=[])
    arguments = parser.parse_args()

    output = pathlib.Path(arguments.output)
    stamp = output.with_name(output.name + ".sha256")
    value = digest(arguments.inputs, arguments.settings)

    # Report whether the output still belongs to these inputs
    if arguments.action == "fresh":
        fresh = output.is_file() and stamp.is_file() and stamp.read_text().strip() == value
        print(f"stamp: {output} {'up to date' if fresh else 'must be rebuilt'}")
        return 0 if fresh else 1

    # Stamp a new output
    if not output.is_file():
        print(f"stamp: {output} was not written", file=sys.stderr)
        return 2
    stamp.write_text(value + "\n")
    print(f"stamp: {output} stamped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
