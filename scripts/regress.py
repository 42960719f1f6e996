#!/usr/bin/env python3
# Regression runner
import argparse
import dataclasses
import os
import pathlib
import signal
import subprocess
import sys
import threading
import time


@dataclasses.dataclass
class Step:
    name: str
    command: str
    after: tuple = ()
    cores: int = 1
    memory_gb: float = 2.0
    seconds: int = 60
    writes: tuple = ()


# A step starts once every step in its after list has passed. Its cores are
# the cores that it keeps busy on average (CPU time over its time alone), and
# its seconds are its time alone; both only steer the schedule. Steps whose
# writes share a folder never run together. Every make call keeps the
# Makefile's THREADS, because the flow's stamps hold it and another count
# would rebuild the layout.
STEPS = [
    Step("model", "python3 -m pytest -q model", seconds=2),
    Step("own-checks", "python3 -m pytest -q scripts", cores=2, seconds=21),
    Step("unit-benches", "bash scripts/run_unit_benches.sh", cores=4, seconds=95,
         writes=("build/unit", "build/periph")),
    Step("coverage", "python3 scripts/coverage.py", cores=3, seconds=369, writes=("build/coverage",)),
    Step("top-bench", "bash scripts/run_bench.sh", cores=3, memory_gb=2, seconds=300, writes=("build/bench",)),
    Step("xcheck", "make --no-print-directory xcheck", seconds=1, writes=("build/xcheck",)),
    Step("bist-faults", "make --no-print-directory bist-faults", seconds=2, writes=("build/bist_faults/rtl",)),
    Step("lint", "make --no-print-directory lint", seconds=1),
    Step("signoff-tile-function",
         "signoff run signoff/syrk_tile.toml --only lock,design,bench --out build/signoff/ci-tile-function",
         cores=3, memory_gb=3, seconds=51, writes=("build/signoff/ci-tile-function",)),
    Step("signoff-top-function",
         "signoff run signoff/syrk_top.toml --only lock,design,bench --out build/signoff/ci-top-function",
         cores=3, memory_gb=3, seconds=51, writes=("build/signoff/ci-top-function",)),
    Step("mutants-tile", "signoff run signoff/syrk_tile.toml --only mutants -j 6 --out build/signoff/ci-tile-mutants",
         cores=4, memory_gb=3, seconds=95, writes=("build/signoff/ci-tile-mutants",)),
    Step("mutants-top", "signoff run signoff/syrk_top.toml --only mutants -j 6 --out build/signoff/ci-top-mutants",
         cores=5, memory_gb=12, seconds=698, writes=("build/signoff/ci-top-mutants",)),

    # Tile layout and its checks
    Step("route-tile", "make --no-print-directory gds-tile abstract-tile",
         cores=3, memory_gb=2, seconds=46, writes=("build/syrk_tile",)),
    Step("timing-tile", "python3 scripts/check_timing.py syrk_tile --stage final --log build/syrk_tile/eco.log",
         after=("route-tile",), seconds=1),
    Step("shares-tile", "python3 scripts/cell_shares.py build/syrk_tile/final.v --key tile",
         after=("route-tile",), seconds=1),
    Step("scan-tile", "make --no-print-directory scan-check-tile",
         after=("route-tile",), cores=2, seconds=6, writes=("build/scan/syrk_tile",)),
    Step("equiv-tile", "make --no-print-directory equiv-tile",
         after=("route-tile",), cores=3, seconds=8, writes=("build/equiv/syrk_tile",)),
    Step("early-tile", "make --no-print-directory early-tile",
         after=("route-tile",), cores=4, memory_gb=4, seconds=40, writes=("build/signoff/syrk_tile.early",)),

    # Top layout, placed first so that the checks of the placement start early
    Step("place-top", "make --no-print-directory place-top",
         after=("route-tile",), cores=2, memory_gb=5, seconds=95, writes=("build/syrk_top",)),
    Step("route-top", "make --no-print-directory gds-top",
         after=("place-top",), cores=4, memory_gb=5, seconds=127, writes=("build/syrk_top",)),
    Step("early-top", "make --no-print-directory early-top",
         after=("place-top",), cores=6, memory_gb=14, seconds=393, writes=("build/signoff/syrk_top.early",)),
    Step("check-floorplan", "make --no-print-directory check-floorplan", after=("place-top",), seconds=2),

    # Checks of the routed top
    Step("timing-top", "python3 scripts/check_timing.py syrk_top --stage final --log build/syrk_top/eco.log",
         after=("route-top",), seconds=1),
    Step("shares-top", "python3 scripts/cell_shares.py build/syrk_top/final.v --key top",
         after=("route-top",), seconds=4),
    Step("scan-top", "make --no-print-directory scan-check-top",
         after=("route-top",), cores=2, seconds=24, writes=("build/scan/syrk_top",)),
    Step("reset-paths-top", "make --no-print-directory check-reset-paths RESET_NETLIST=build/syrk_top/final.v",
         after=("route-top",), seconds=15),
    Step("equiv-top", "make --no-print-directory equiv-top",
         after=("route-top",), cores=3, memory_gb=5, seconds=34, writes=("build/equiv/syrk_top",)),
    Step("xcheck-gates", "make --no-print-directory xcheck-gates",
         after=("route-top",), cores=4, memory_gb=3, seconds=13, writes=("build/xcheck_gates",)),
    Step("bist-gates", "make --no-print-directory bist-gates",
         after=("route-top",), cores=3, memory_gb=5, seconds=42, writes=("build/bist_gates",)),
    Step("cases-gates", "make --no-print-directory cases-gates",
         after=("route-top",), cores=3, memory_gb=5, seconds=60, writes=("build/bist_gates",)),
    Step("power-ratio", "make --no-print-directory power-ratio",
         after=("route-top",), cores=2, memory_gb=4, seconds=230, writes=("build/power",)),
    Step("flat-timing", "make --no-print-directory flat-timing FLAT_RECORD=build/flat_timing/record.rst",
         after=("route-top",), cores=5, memory_gb=4, seconds=101, writes=("build/flat_timing",)),
]

LOGS = pathlib.Path("build/regress")
REPORT_EVERY = 300


def stamp():
    return time.strftime("%H:%M:%S")


def overlaps(first, second):
    for one in first:
        for other in second:
            a, b = pathlib.PurePath(one).parts, pathlib.PurePath(other).parts
            if a[:len(b)] == b or b[:len(a)] == a:
                return True
    return False


def check_steps(steps):
    names = [step.name for step in steps]
    problems = [f"step {name} is listed twice" for name in set(names) if names.count(name) > 1]
    for step in steps:
        problems += [f"{step.name} waits for unknown step {other}" for other in step.after if other not in names]

    # Refuse a cycle, which would leave its steps waiting for ever
    state = {}

    def visit(name, path):
        if state.get(name) == "open":
            problems.append("cycle: " + " -> ".join(path + [name]))
            return
        if state.get(name) == "done":
            return
        state[name] = "open"
        for other in by_name[name].after:
            if other in by_name:
                visit(other, path + [name])
        state[name] = "done"

    by_name = {step.name: step for step in steps}
    for name in names:
        visit(name, [])
    return problems


def path_lengths(steps):
    # Seconds from a step's start to the end of the longest chain that needs it
    by_name = {step.name: step for step in steps}
    users = {step.name: [] for step in steps}
    for step in steps:
        for other in step.after:
            if other in users:
                users[other].append(step.name)
    lengths = {}

    def length(name):
        if name not in lengths:
            lengths[name] = by_name[name].seconds + max((length(user) for user in users[name]), default=0)
        return lengths[name]

    for step in steps:
        length(step.name)
    return lengths


def process_table():
    # Parent and resident memory of every process, from /proc
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except (OSError, IndexError):
            continue
        table[int(entry)] = (int(fields[1]), int(fields[21]) * os.sysconf("SC_PAGE_SIZE"))
    return table


def descendants(root, table):
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    found, stack = [], [root]
    while stack:
        pid = stack.pop()
        found.append(pid)
        stack.extend(children.get(pid, []))
    return found


def available_gb():
    try:
        with open("/proc/meminfo") as handle:
            for line in handle:
                if line.startswith("MemAvailable:"):
                    return int(line.split()[1]) / 2**20
    except OSError:
        pass
    return None


class Run:
    def __init__(self, step, log):
        self.step = step
        self.log = log
        self.handle = open(log, "w")
        self.start = time.time()
        self.process = subprocess.Popen(step.command, shell=True, stdout=self.handle, stderr=subprocess.STDOUT,
                                        start_new_session=True)
        self.peak = 0
        self.cpu = 0.0
        self.status = None
        self.seconds = 0.0

    def sample(self, table):
        total = sum(table[pid][1] for pid in descendants(self.process.pid, table) if pid in table)
        self.peak = max(self.peak, total)

    def poll(self):
        # Reap the shell with its CPU time, which counts every finished descendant
        pid, status, usage = os.wait4(self.process.pid, os.WNOHANG)
        if pid == 0:
            return False
        self.process.returncode = os.waitstatus_to_exitcode(status)
        self.status = self.process.returncode
        self.cpu = usage.ru_utime + usage.ru_stime
        self.seconds = time.time() - self.start
        self.peak = max(self.peak, usage.ru_maxrss * 1024)
        self.handle.close()
        return True

    def stop(self, table):
        for pid in reversed(descendants(self.process.pid, table)):
            try:
                os.kill(pid, signal.SIGTERM)
            except ProcessLookupError:
                pass


def pin_cores(count):
    allowed = sorted(os.sched_getaffinity(0))
    chosen = allowed[-count:] if count < len(allowed) else allowed
    os.sched_setaffinity(0, chosen)
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Run the regression steps side by side and count them.")
    parser.add_argument("steps", nargs="*", help="names of steps to run (default: all); the others count as done")
    parser.add_argument("--keep-going", action="store_true", help="start independent steps after a failure")
    parser.add_argument("--cores", type=int, default=8, help="cores that the whole run is pinned to and shares out")
    parser.add_argument("--memory-gb", type=float, default=32.0, help="memory that the running steps may hold")
    parser.add_argument("--list", action="store_true", help="print the steps in the order of the schedule and stop")
    args = parser.parse_args()

    unknown = set(args.steps) - {step.name for step in STEPS}
    if unknown:
        print(f"unknown steps: {' '.join(sorted(unknown))}")
        return 2
    problems = check_steps(STEPS)
    if problems:
        print("\n".join(problems))
        return 2
    chosen = [step for step in STEPS if not args.steps or step.name in args.steps]
    names = {step.name for step in chosen}
    lengths = path_lengths(STEPS)
    order = sorted(chosen, key=lambda step: -lengths[step.name])

    if args.list:
        for step in order:
            waits = ", ".join(other for other in step.after if other in names) or "-"
            print(f"{step.name:24} {step.cores} cores {step.memory_gb:4.0f} GB {lengths[step.name]:5d} s  after {waits}")
        return 0

    # Pin the run and every step it starts to a fixed set of cores
    cores = pin_cores(args.cores)
    budget = len(cores)
    LOGS.mkdir(parents=True, exist_ok=True)
    print(f"[{stamp()}] regression: {len(chosen)} steps on {budget} cores "
          f"(CPUs {cores[0]}-{cores[-1]}), {args.memory_gb:.0f} GB, logs in {LOGS}", flush=True)

    waiting = list(order)
    running = {}
    finished = {}
    dropped = set()
    held = set()
    stopping = False
    began = time.time()
    last_report = began
    lock = threading.Lock()

    # Sample the memory of each running step in the background
    def sampler():
        while True:
            time.sleep(2)
            table = process_table()
            with lock:
                for run in list(running.values()):
                    run.sample(table)

    threading.Thread(target=sampler, daemon=True).start()

    def interrupt(number, frame):
        raise KeyboardInterrupt

    signal.signal(signal.SIGTERM, interrupt)

    try:
        while waiting or running:
            # Collect the steps that have ended
            for name, run in list(running.items()):
                with lock:
                    ended = run.poll()
                if not ended:
                    continue
                del running[name]
                finished[name] = run
                tail = run.log.read_text(errors="replace").splitlines()[-15:]
                figures = f"{run.seconds:.0f} s, cpu {run.cpu:.0f} s, peak {run.peak / 2**30:.1f} GB"
                if run.status == 0:
                    print(f"[{stamp()}] {name} passed in {figures}", flush=True)
                    for line in tail[-3:]:
                        print(f"    | {line}")
                else:
                    print(f"[{stamp()}] {name} FAILED (exit {run.status}) in {figures}, log {run.log}", flush=True)
                    for line in tail:
                        print(f"    | {line}")
                    if not args.keep_going:
                        stopping = True

            # Drop the steps that wait for a failed or dropped step
            for step in list(waiting):
                blocked = any(other in dropped or (other in finished and finished[other].status != 0)
                              for other in step.after)
                if blocked or stopping:
                    waiting.remove(step)
                    dropped.add(step.name)

            # Start steps, longest chain first, while the cores in use are
            # fewer than the pinned ones. A wide step may overshoot for a
            # while, which costs less than leaving cores idle, and the pinning
            # still holds the run to its cores.
            for step in list(waiting):
                if any(other in names and (other not in finished or finished[other].status != 0)
                       for other in step.after):
                    continue
                if any(overlaps(step.writes, run.step.writes) for run in running.values()):
                    continue
                used_cores = sum(run.step.cores for run in running.values())
                used_memory = sum(run.step.memory_gb for run in running.values())
                free = available_gb()
                fits = (used_cores < budget and used_memory + step.memory_gb <= args.memory_gb
                        and (free is None or free >= step.memory_gb))
                if running and not fits:
                    if used_cores < budget and free is not None and free < step.memory_gb and step.name not in held:
                        held.add(step.name)
                        print(f"[{stamp()}] holding {step.name}: {free:.1f} GB available, "
                              f"{step.memory_gb:.0f} GB needed", flush=True)
                    continue
                waiting.remove(step)
                print(f"[{stamp()}] start {step.name} ({step.cores} cores): {step.command}", flush=True)
                with lock:
                    running[step.name] = Run(step, LOGS / f"{step.name}.log")

            # Say what is still running now and then
            if running and time.time() - last_report >= REPORT_EVERY:
                last_report = time.time()
                minutes = (last_report - began) / 60
                print(f"[{stamp()}] {minutes:.0f} min: running {', '.join(running)}; "
                      f"{len(waiting)} waiting, {len(finished)} done", flush=True)
            time.sleep(0.25)
    except KeyboardInterrupt:
        print(f"[{stamp()}] interrupted: stopping {', '.join(running) or 'nothing'}", flush=True)
        table = process_table()
        for run in running.values():
            run.stop(table)
        return 130

    # Table of the steps in the order they started
    total = time.time() - began
    rows = sorted(finished.values(), key=lambda run: run.start)
    with open(LOGS / "times.csv", "w") as handle:
        handle.write("step,start_s,seconds,cpu_s,peak_gb,status\n")
        for run in rows:
            handle.write(f"{run.step.name},{run.start - began:.0f},{run.seconds:.0f},{run.cpu:.0f},"
                         f"{run.peak / 2**30:.2f},{run.status}\n")
    print(f"\n{'step':24} {'start':>6} {'seconds':>8} {'cpu':>7} {'peak GB':>8}  result")
    for run in rows:
        result = "passed" if run.status == 0 else f"FAILED ({run.status})"
        print(f"{run.step.name:24} {run.start - began:6.0f} {run.seconds:8.0f} {run.cpu:7.0f} "
              f"{run.peak / 2**30:8.1f}  {result}")
    print(f"whole run {total:.0f} s ({total / 60:.1f} min)")

    passed = sum(1 for run in finished.values() if run.status == 0)
    failed = len(finished) - passed
    skipped = [step.name for step in chosen if step.name not in finished]
    if skipped:
        print(f"{len(skipped)} steps not run after a failure: {' '.join(skipped)}")
    print(f"regression: {passed} passed, {failed} failed")
    return 1 if failed or skipped else 0


if __name__ == "__main__":
    sys.exit(main())
