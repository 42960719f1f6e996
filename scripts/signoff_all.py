#!/usr/bin/env python3
# Release sign-off of both levels

import argparse
import pathlib
import re
import subprocess
import sys
import threading
import time

MAKE = "make --no-print-directory"
CHECKS_OOM_SCORE = 500


def steps(power_target):
    """(name, command, lane, the steps it waits for). Lanes run side by side."""
    build = ["route-tile", "route-top"]
    return [
        ("route-tile", f"{MAKE} gds-tile abstract-tile", "build", []),
        ("route-top", f"{MAKE} gds-top", "build", ["route-tile"]),
        ("signoff-tile", f"{MAKE} do-signoff-run-tile", "signoff", ["route-tile"]),
        ("signoff-top", f"{MAKE} do-signoff-run-top", "signoff", build + ["signoff-tile"]),
        ("ir-total", "python3 scripts/ir_total.py build/signoff/syrk_tile build/signoff/syrk_top", "signoff",
         ["signoff-tile", "signoff-top"]),
        ("scan-tile", f"{MAKE} scan-check-tile", "checks", build),
        ("scan-top", f"{MAKE} scan-check-top", "checks", build),
        ("xcheck", f"{MAKE} xcheck", "checks", build),
        ("xcheck-gates", f"{MAKE} xcheck-gates", "checks", build),
        ("flat-timing", f"{MAKE} flat-timing FLAT_RECORD=build/flat_timing/record.rst", "checks", build),
        ("reset-paths-top", f"{MAKE} check-reset-paths RESET_NETLIST=build/syrk_top/final.v", "checks", build),
        ("check-floorplan", f"{MAKE} check-floorplan", "checks", build),
        ("shares-tile", "python3 scripts/cell_shares.py build/syrk_tile/final.v --key tile", "checks", build),
        ("shares-top", "python3 scripts/cell_shares.py build/syrk_top/final.v --key top", "checks", build),
        ("power-ratio", f"{MAKE} {power_target}", "checks", build),
        ("bist-gates", f"{MAKE} bist-gates", "checks", build),
        ("cases-gates", f"{MAKE} cases-gates", "checks", build),
        ("bist-faults-gates", f"{MAKE} bist-faults-gates", "checks", build),
    ]


OPEN_LINE = re.compile(r"^(open  |SIGNOFF OPEN)", re.M)


def judge(returncode, text):
    """passed, open or failed, from a step's exit code and output."""
    if returncode != 0:
        return "failed"
    return "open" if OPEN_LINE.search(text) else "passed"


class Runner:
    """Runs the lanes side by side; a step starts once the steps it waits for have ended."""

    def __init__(self, table, stubbed, logs, serial):
        self.table = table
        self.stubbed = stubbed
        self.logs = logs
        self.serial = serial
        self.verdicts = {}
        self.results = {}
        self.lock = threading.Lock()
        self.ended = threading.Condition(self.lock)

    def say(self, lines):
        with self.lock:
            for line in lines:
                print(line, flush=True)

    def wait_for(self, needs):
        with self.ended:
            self.ended.wait_for(lambda: all(name in self.verdicts for name in needs))
            return [name for name in needs if self.verdicts[name] == "failed"]

    def end(self, name, verdict, seconds):
        with self.ended:
            self.verdicts[name] = verdict
            self.results[name] = (verdict, seconds)
            self.ended.notify_all()

    def run_step(self, name, command, lane, needs):
        # A step after a failed one still runs, since each check judges what is there
        failed = self.wait_for(needs)
        stamp = time.strftime('%H:%M:%S')
        if name in self.stubbed:
            self.say([f"[{stamp}] {name}: STUBBED, not run: {command}"])
            self.end(name, "stubbed", 0)
            return
        after = f" (after failed {' '.join(failed)})" if failed else ""
        self.say([f"[{stamp}] {name}: {command}{after}"])
        log = self.logs / f"{name}.log"
        start = time.time()
        with open(log, "w") as handle:
            # The own checks give way to the sign-off runs if memory runs out: the kernel then ends
            # a check's process first, and that step fails
            shell = f"echo {CHECKS_OOM_SCORE} > /proc/self/oom_score_adj; {command}" if lane == "checks" else command
            result = subprocess.run(shell, shell=True, stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        text = log.read_text(errors="replace")
        verdict = judge(result.returncode, text)

        # Show the end of the log, and every open item
        lines = text.splitlines()
        if verdict == "failed":
            head = f"[{time.strftime('%H:%M:%S')}] {name}: FAILED (exit {result.returncode}) in {seconds:.0f} s, log {log}"
            shown = lines[-15:]
        else:
            head = f"[{time.strftime('%H:%M:%S')}] {name}: {verdict} in {seconds:.0f} s"
            shown = [line for line in lines if OPEN_LINE.match(line)] + lines[-3:]
        self.say([head] + [f"    | {line}" for line in shown])
        self.end(name, verdict, seconds)

    def run_lane(self, lane, steps):
        for name, command, needs in steps:
            self.run_step(name, command, lane, needs)

    def run(self):
        lanes = {}
        chosen = {name for name, *_ in self.table}
        for name, command, lane, needs in self.table:
            lane = "serial" if self.serial else lane
            lanes.setdefault(lane, []).append((name, command, [n for n in needs if n in chosen]))
        threads = [threading.Thread(target=self.run_lane, args=item) for item in lanes.items()]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()


def main():
    parser = argparse.ArgumentParser(description="Build both levels, sign them off and run the project's own "
                                                 "checks, going on after a failed step.")
    parser.add_argument("steps", nargs="*", help="names of steps to run (default: all)")
    parser.add_argument("--stub", default="", help="steps not to run, for a dry run of the sequence; "
                                                   "a run with a stubbed step never passes")
    parser.add_argument("--power-target", default="power-ratio", help="make target of the power ratios")
    parser.add_argument("--logs", default="build/signoff_all", help="folder of the step logs")
    parser.add_argument("--serial", action="store_true", help="run one step at a time, in the table's order")
    parser.add_argument("--list", action="store_true", help="print the steps and their commands, and run nothing")
    args = parser.parse_args()

    table = steps(args.power_target)
    names = [name for name, *_ in table]
    stubbed = set(args.stub.replace(",", " ").split())
    unknown = (set(args.steps) | stubbed) - set(names)
    if unknown:
        print(f"unknown steps: {' '.join(sorted(unknown))}")
        return 2
    chosen = [step for step in table if not args.steps or step[0] in args.steps]
    if args.list:
        for name, command, lane, needs in chosen:
            wait = f" after {','.join(needs)}" if needs else ""
            print(f"{name:<18} {lane:<8}{'(stubbed) ' if name in stubbed else ''}{command}{wait}")
        return 0

    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    runner = Runner(chosen, stubbed, logs, args.serial)
    runner.run()

    # Summary table, in the table's order, and the count
    counts = {"passed": 0, "open": 0, "failed": 0, "stubbed": 0}
    print()
    for name, *_ in chosen:
        verdict, seconds = runner.results[name]
        counts[verdict] += 1
        print(f"{name:<18} {verdict:<8} {seconds:6.0f} s")
    summary = ", ".join(f"{counts[key]} {key}" for key in ("passed", "open", "failed", "stubbed"))
    if counts["stubbed"]:
        summary += " (a dry run: the stubbed steps were not run, so this is not a sign-off)"
    print(f"signoff: {summary}")
    return 1 if counts["failed"] or counts["stubbed"] else 0


if __name__ == "__main__":
    sys.exit(main())
