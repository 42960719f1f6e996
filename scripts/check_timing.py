#!/usr/bin/env python3
# Stage timing check against the pending list

import argparse
import pathlib
import re
import sys

from pending import judge, read_pending

SHORT = {"syrk_tile": "tile", "syrk_top": "top"}


def main():
    parser = argparse.ArgumentParser(description="Hold a stage's setup and hold slack to zero, unless signoff/pending lists the miss.")
    parser.add_argument("level", choices=sorted(SHORT))
    parser.add_argument("--stage", default="place")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--log", type=pathlib.Path, help="log that prints the stage's timing line (default: build/LEVEL/STAGE.log)")
    args = parser.parse_args()

    # Read the figures the stage printed
    log = args.log or pathlib.Path("build") / args.level / f"{args.stage}.log"
    if not log.exists():
        print(f"FAIL  {log} is missing")
        return 1
    match = None
    for line in log.read_text(errors="replace").splitlines():
        found = re.match(rf"timing {args.stage}: wns_ps (\S+) tns_ps (\S+) hold_ps (\S+)", line)
        if found:
            match = found
    if not match:
        print(f"FAIL  no 'timing {args.stage}:' line in {log}")
        return 1
    wns, tns, hold = (float(value) for value in match.groups())
    print(f"{args.level} {args.stage}: WNS {wns} ps, TNS {tns} ps, worst hold {hold} ps")

    # Compare each figure with its pending row
    pending = read_pending(args.pending)
    failures = 0
    for kind, slack in (("setup", wns), ("hold", hold)):
        key = f"{args.stage}_{SHORT[args.level]}_{kind}"
        failures += judge(key, slack >= 0.0, f"{kind} slack {slack} ps", pending)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
