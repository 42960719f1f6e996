#!/usr/bin/env python3
# Release sign-off of both levels

import argparse
import pathlib
import re
import subprocess
import sys
import time

MAKE = "make --no-print-directory"


def steps(power_target):
    return [
        ("route-tile", f"{MAKE} gds-tile abstract-tile"),
        ("route-top", f"{MAKE} gds-top"),
        ("signoff-tile", f"{MAKE} do-signoff-run-tile"),
        ("signoff-top", f"{MAKE} do-signoff-run-top"),
        ("ir-total", "python3 scripts/ir_total.py build/signoff/syrk_tile build/signoff/syrk_top"),
        ("scan-tile", f"{MAKE} scan-check-tile"),
        ("scan-top", f"{MAKE} scan-check-top"),
        ("xcheck", f"{MAKE} xcheck"),
        ("xcheck-gates", f"{MAKE} xcheck-gates"),
        ("flat-timing", f"{MAKE} flat-timing FLAT_RECORD=build/flat_timing/record.rst"),
        ("reset-paths-top", f"{MAKE} check-reset-paths RESET_NETLIST=build/syrk_top/final.v"),
        ("check-floorplan", f"{MAKE} check-floorplan"),
        ("shares-tile", "python3 scripts/cell_shares.py build/syrk_tile/final.v --key tile"),
        ("shares-top", "python3 scripts/cell_shares.py build/syrk_top/final.v --key top"),
        ("power-ratio", f"{MAKE} {power_target}"),
        ("bist-gates", f"{MAKE} bist-gates"),
        ("bist-faults-gates", f"{MAKE} bist-faults-gates"),
    ]


OPEN_LINE = re.compile(r"^(open  |SIGNOFF OPEN)", re.M)


def judge(returncode, text):
    """passed, open or failed, from a step's exit code and output."""
    if returncode != 0:
        return "failed"
    return "open" if OPEN_LINE.search(text) else "passed"


def main():
    parser = argparse.ArgumentParser(description="Build both levels, sign them off and run the project's own "
                                                 "checks, going on after a failed step.")
    parser.add_argument("steps", nargs="*", help="names of steps to run (default: all)")
    parser.add_argument("--stub", default="", help="steps not to run, for a dry run of the sequence; "
                                                   "a run with a stubbed step never passes")
    parser.add_argument("--power-target", default="power-ratio", help="make target of the power ratios")
    parser.add_argument("--logs", default="build/signoff_all", help="folder of the step logs")
    parser.add_argument("--list", action="store_true", help="print the steps and their commands, and run nothing")
    args = parser.parse_args()

    table = steps(args.power_target)
    names = [name for name, _ in table]
    stubbed = set(args.stub.replace(",", " ").split())
    unknown = (set(args.steps) | stubbed) - set(names)
    if unknown:
        print(f"unknown steps: {' '.join(sorted(unknown))}")
        return 2
    chosen = [step for step in table if not args.steps or step[0] in args.steps]
    if args.list:
        for name, command in chosen:
            print(f"{name:<18} {'(stubbed) ' if name in stubbed else ''}{command}")
        return 0

    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    counts = {"passed": 0, "open": 0, "failed": 0, "stubbed": 0}
    results = []
    for name, command in chosen:
        if name in stubbed:
            print(f"[{time.strftime('%H:%M:%S')}] {name}: STUBBED, not run: {command}", flush=True)
            counts["stubbed"] += 1
            results.append((name, "stubbed", 0))
            continue

        # Run one step into its own log
        log = logs / f"{name}.log"
        print(f"[{time.strftime('%H:%M:%S')}] {name}: {command}", flush=True)
        start = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        text = log.read_text(errors="replace")
        verdict = judge(result.returncode, text)
        counts[verdict] += 1
        results.append((name, verdict, seconds))

        # Show the end of the log, and every open item
        lines = text.splitlines()
        if verdict == "failed":
            print(f"    FAILED (exit {result.returncode}) in {seconds:.0f} s, log {log}", flush=True)
            shown = lines[-15:]
        else:
            print(f"    {verdict} in {seconds:.0f} s", flush=True)
            shown = [line for line in lines if OPEN_LINE.match(line)] + lines[-3:]
        for line in shown:
            print(f"    | {line}")

    # Summary table and the count
    print()
    for name, verdict, seconds in results:
        print(f"{name:<18} {verdict:<8} {seconds:6.0f} s")
    summary = ", ".join(f"{counts[key]} {key}" for key in ("passed", "open", "failed", "stubbed"))
    if counts["stubbed"]:
        summary += " (a dry run: the stubbed steps were not run, so this is not a sign-off)"
    print(f"signoff: {summary}")
    return 1 if counts["failed"] or counts["stubbed"] else 0


if __name__ == "__main__":
    sys.exit(main())
