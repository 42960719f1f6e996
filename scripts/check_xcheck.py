#!/usr/bin/env python3
# Four-state reset check against the pending list

import argparse
import pathlib
import re
import sys

from pending import judge, read_pending

OUTPUTS = ["op_ready", "res_valid", "res_last", "scan_out", "ahb_hreadyout", "ahb_hresp", "irq", "tdo"]


def main():
    parser = argparse.ArgumentParser(description="Judge the four-state reset check's log, output by output.")
    parser.add_argument("log", nargs="?", default="build/xcheck/xcheck.log")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default="xcheck", help="start of the pending keys")
    args = parser.parse_args()

    log = pathlib.Path(args.log)
    if not log.exists():
        print(f"FAIL  {log} is missing")
        return 1
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines or lines[-1] not in ("BENCH PASS", "BENCH FAIL"):
        print(f"FAIL  {log} does not end in a verdict, so the simulation did not finish")
        return 1

    # Read the count of unknown edges of each output
    counts = {}
    for name, edges, first in re.findall(r"^XCHECK output (\S+) unknown_edges (\d+) first_ns (\S+)$", text, re.M):
        counts[name] = (int(edges), float(first))
    missing = [name for name in OUTPUTS if name not in counts]
    if missing:
        print(f"FAIL  no figure for {' '.join(missing)} in {log}")
        return 1
    panels = re.search(r"^XCHECK panels_missed (\d+)$", text, re.M)
    if not panels:
        print(f"FAIL  no panel count in {log}")
        return 1

    # Judge each output, the traffic and the design's own assertions
    pending = read_pending(args.pending)
    failures = 0
    for name in OUTPUTS:
        edges, first = counts[name]
        what = f"{name} unknown at {edges} edges" + (f", first at {first:.3f} ns" if edges else "")
        failures += judge(f"{args.key}_{name}", edges == 0, what, pending)
    failures += judge(f"{args.key}_panels", panels.group(1) == "0", f"{panels.group(1)} panels did not complete", pending)
    assertions = re.findall(r"^ERROR: (rtl/\S+)", text, re.M)
    failures += judge(f"{args.key}_assertions", not assertions,
                      f"{len(assertions)} assertion failures in the RTL" + (f", first {assertions[0]}" if assertions else ""),
                      pending)
    print(f"four-state check: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
