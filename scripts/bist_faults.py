#!/usr/bin/env python3
# Memory BIST fault runs

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACROS = 29

# One fault a run. The coupling fault inside one word that forces the value
# just written is invisible to March C- with solid data, so its run must pass
# with the fault active.
RUNS = [
    ("clean", None, None, {}, True),
    ("ram-stuck", "u_banks.g_a[2].u_ram.u_macro", "stuck", {"word": 77, "bit": 13, "value": 1}, True),
    ("rf128-stuck", "u_fpacc.g_lane[0].u_partial.u_macro", "stuck", {"word": 100, "bit": 40, "value": 0}, True),
    ("rf64-stuck", "u_mirror.g_buffer[1].u_buffer.u_macro", "stuck", {"word": 63, "bit": 63, "value": 0}, True),
    ("ram-coupling", "u_banks.g_t[7].u_ram.u_macro", "coupling",
     {"aggressor": 200, "aggressor_bit": 5, "word": 12, "bit": 5, "value": 0}, True),
    ("rf128-coupling", "u_fpacc.g_lane[2].u_partial.u_macro", "coupling",
     {"aggressor": 3, "aggressor_bit": 60, "word": 90, "bit": 7, "value": 1}, True),
    ("rf64-coupling", "u_mirror.g_buffer[0].u_buffer.u_macro", "coupling",
     {"aggressor": 50, "aggressor_bit": 31, "word": 49, "bit": 31, "value": 0}, True),
    ("ram-address", "u_banks.g_a[11].u_ram.u_macro", "address", {"word": 129, "alias": 1}, True),
    ("rf128-address", "u_fpacc.g_lane[1].u_partial.u_macro", "address", {"word": 8, "alias": 72}, True),
    ("rf64-address", "u_mirror.g_buffer[1].u_buffer.u_macro", "address", {"word": 33, "alias": 32}, True),
    ("ram-coupling-in-word", "u_banks.g_t[0].u_ram.u_macro", "coupling",
     {"aggressor": 5, "aggressor_bit": 0, "word": 5, "bit": 1, "value": 1}, False),
    ("ram-coupling-in-word-opposite", "u_banks.g_t[9].u_ram.u_macro", "coupling",
     {"aggressor": 5, "aggressor_bit": 0, "word": 5, "bit": 1, "value": 0}, True),
]

# Fail bits of the macros, as the specification numbers them
FAIL_BITS = [
    (re.compile(r"u_banks\.g_a\[(\d+)\]\.u_ram\.u_macro$"), 0),
    (re.compile(r"u_banks\.g_t\[(\d+)\]\.u_ram\.u_macro$"), 12),
    (re.compile(r"u_fpacc\.g_lane\[(\d+)\]\.u_partial\.u_macro$"), 24),
    (re.compile(r"u_mirror\.g_buffer\[(\d+)\]\.u_buffer\.u_macro$"), 27),
]

ARMED = re.compile(r"^SRAM FAULT armed (\S+): (\w+) ")
EVENT = re.compile(r"^SRAM FAULT event (\S+): ")
TAP_STATUS = re.compile(r"BIST_STATUS 0x(\S{8}) after")
AHB_RESULT = re.compile(r"BIST_RESULT 0x(\S{8})$")
END_TIME = re.compile(r"^([\d.]+) ns: \d+ operand beats sent")


def fail_bit(instance):
    for pattern, base in FAIL_BITS:
        match = pattern.search(instance)
        if match:
            return base + int(match.group(1))
    raise ValueError(f"no fail bit for {instance}")


def expected_mask(instance, detected, wrong=False):
    if instance is None:
        return 0
    if wrong:
        return 1 << ((fail_bit(instance) + detected) % MACROS)
    return 1 << fail_bit(instance) if detected else 0


def plusargs(instance, kind, settings, mask):
    words = ["+test=bist_fault", f"+bist_expect={mask:x}"]
    if instance is not None:
        words += [f"+sram_fault={instance}", f"+sram_fault_kind={kind}"]
        words += [f"+sram_fault_{key}={value}" for key, value in settings.items()]
    return words


def hex_word(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


def judge(log_text, exit_text, instance, kind, mask):
    """Return the problems of one run and what it reported."""
    problems = []
    found = {"tap": None, "ahb": None, "events": 0, "end_ns": None}
    exit_text = exit_text.strip()
    if exit_text == "timeout":
        problems.append("simulation did not finish")
    elif exit_text != "0":
        problems.append(f"simulator exit {exit_text or 'missing'}")

    lines = [line.rstrip() for line in log_text.splitlines() if line.strip()]
    if not lines or lines[-1] != "BENCH PASS" or any(line == "BENCH FAIL" for line in lines):
        problems.append("bench verdict is not BENCH PASS")
    for line in lines:
        if line.startswith("ERROR"):
            problems.append(line[:120])
            break

    armed = [ARMED.match(line) for line in lines if line.startswith("SRAM FAULT armed")]
    if instance is None:
        if armed:
            problems.append(f"{len(armed)} faults armed in a clean run")
    elif len(armed) != 1 or armed[0] is None:
        problems.append(f"{len(armed)} instances armed, expected one")
    elif not armed[0].group(1).endswith("." + instance) or armed[0].group(2) != kind:
        problems.append(f"armed {armed[0].group(2)} in {armed[0].group(1)}")
    events = [EVENT.match(line) for line in lines if line.startswith("SRAM FAULT event")]
    found["events"] = len(events)
    if instance is not None and not events:
        problems.append("the fault never acted")

    status_words = [hex_word(match.group(1)) for match in map(TAP_STATUS.search, lines) if match]
    result_words = [hex_word(match.group(1)) for match in map(AHB_RESULT.search, lines) if match]
    if len(status_words) != 1 or status_words[0] is None:
        problems.append("no readable BIST_STATUS from the TAP")
    else:
        status = status_words[0]
        found["tap"] = status & ((1 << MACROS) - 1)
        if status >> MACROS != 0b001:
            problems.append(f"BIST_STATUS 0x{status:08x} is not done and idle")
        if found["tap"] != mask:
            problems.append(f"TAP fail bits 0x{found['tap']:08x}, expected 0x{mask:08x}")
    if len(result_words) != 1 or result_words[0] is None:
        problems.append("no readable BIST_RESULT from the AHB side")
    else:
        found["ahb"] = result_words[0]
        if found["ahb"] != mask:
            problems.append(f"BIST_RESULT 0x{found['ahb']:08x}, expected 0x{mask:08x}")
    for line in lines:
        match = END_TIME.match(line)
        if match:
            found["end_ns"] = float(match.group(1))
    return problems, found


def main():
    parser = argparse.ArgumentParser(description="Run March C- with one SRAM fault a run and judge the fail bits.")
    parser.add_argument("--simulator", required=True, help="command that runs the rows: WORK RUNS [NETLIST]")
    parser.add_argument("--netlist", default="", help="top netlist (default: the RTL)")
    parser.add_argument("--work", default="build/bist_faults/rtl", help="folder of logs")
    parser.add_argument("--only", nargs="*", default=[], help="names of runs")
    parser.add_argument("--wrong", action="store_true",
                        help="expect each detected fault in the next macro and the undetected one in its own, "
                             "which every fault run must fail")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    if not work.is_absolute():
        work = ROOT / work
    work.mkdir(parents=True, exist_ok=True)
    chosen = [run for run in RUNS if not args.only or run[0] in args.only]
    unknown = set(args.only) - {run[0] for run in RUNS}
    if unknown or not chosen:
        print(f"bist faults: unknown runs {' '.join(sorted(unknown))}")
        return 2

    # Write the runs and simulate them
    masks = {name: expected_mask(instance, detected, args.wrong) for name, instance, _, _, detected in chosen}
    table = work / "runs.txt"
    with open(table, "w") as handle:
        for name, instance, kind, settings, _ in chosen:
            handle.write(" ".join([name] + plusargs(instance, kind, settings, masks[name])) + "\n")
    command = shlex.split(args.simulator) + [str(work), str(table)]
    if args.netlist:
        command.append(args.netlist)
    print(f"bist faults: {len(chosen)} runs on {args.netlist or 'the RTL'}, logs in {work}", flush=True)
    start = time.time()
    result = subprocess.run(command, cwd=ROOT)
    seconds = time.time() - start
    print(f"bist faults: simulation took {seconds:.0f} s (exit {result.returncode})", flush=True)

    # Judge each run
    passed = 0
    failed = 0
    print(f"{'run':30s} {'fault':9s} {'expected':>10s} {'TAP':>10s} {'AHB':>10s} {'events':>6s} {'end ns':>9s}  verdict")
    for name, instance, kind, settings, detected in chosen:
        log = work / f"{name}.log"
        status = work / f"{name}.exit"
        log_text = log.read_text(errors="replace") if log.exists() else ""
        exit_text = status.read_text() if status.exists() else ""
        problems, found = judge(log_text, exit_text, instance, kind, masks[name])
        if result.returncode != 0:
            problems.append(f"simulator command exit {result.returncode}")
        shown = {key: "-" if found[key] is None else f"0x{found[key]:08x}" for key in ("tap", "ahb")}
        end = "-" if found["end_ns"] is None else f"{found['end_ns']:.0f}"
        verdict = "pass" if not problems else "FAIL: " + "; ".join(problems)
        print(f"{name:30s} {kind or 'none':9s} {masks[name]:#010x} {shown['tap']:>10s} {shown['ahb']:>10s} "
              f"{found['events']:6d} {end:>9s}  {verdict}", flush=True)
        if problems:
            failed += 1
        else:
            passed += 1
    print(f"bist faults: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
