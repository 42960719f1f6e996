#!/usr/bin/env python3
# Idle and quarter-load power from netlist activity
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import saif_window  # noqa: E402
import scan_shift  # noqa: E402
from pending import judge, read_pending  # noqa: E402

TESTS = ("workload", "quarter", "idle")
ACTIVE_TILES = {"workload": tuple(range(8)), "quarter": (0, 1), "idle": ()}
TILES = 8
LIMITS = {"idle": 0.15, "quarter": 0.40}
PENDING_KEYS = {"idle": "power_gates_idle_ratio", "quarter": "power_gates_quarter_ratio",
                "enables": "power_gates_quarter_enables"}
SRAM_ON_MW = {"fakeram_256x64": 3.0, "fakeregfile_128x64": 2.0, "fakeregfile_64x64": 2.0}
SRAM_OFF_MW = 0.2
SRAM_COUNT = {"fakeram_256x64": 24, "fakeregfile_128x64": 3, "fakeregfile_64x64": 2}
SCOPE = "syrk_tb/dut"
RANDOM_START = "syrk_top syrk_tile"
KNOWN_START = "sim/power/known_start.sv"
BENCH = ["tb/syrk_tb_ahb.sv", "tb/syrk_tb_tap.sv", "tb/syrk_tb_source.sv", "tb/syrk_tb_sink.sv", "tb/syrk_tb.sv",
         "tb/syrk_tb_enables.sv"]
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*$")
ENABLE = re.compile(r"^ENABLE (\w+) syrk_tb\.dut\.(\S+)\.u_enable_count high (\d+) unknown (\d+) cycles (\d+)$")
FIGURE = re.compile(r"^FIGURE (window_start_ns|window_end_ns) (\S+)$")
REQUEST = re.compile(r"^u_sched\.(lane_read|row_read)\[(\d)\]\$\w+$")
DEPOSITS = re.compile(r"^KNOWN START seed (\d+) flops (\d+) latches (\d+) clock_gates (\d+) memories (\d+)$")
SEQUENTIAL_MODELS = {"scan_model_flop": "flops", "scan_model_reset_flop": "flops", "scan_model_latch": "latches",
                     "scan_model_clock_gate": "clock_gates"}


RUNNING = set()


class PowerError(Exception):
    pass


def say(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


# Inputs

def strip_physical(source, target):
    """Copy a netlist without its fill, tap and decap cells, which have no pins."""
    dropped = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if PHYSICAL.match(line):
                dropped += 1
            else:
                out.write(line)
    return dropped


def prepare(args, out):
    top = out / "syrk_top.v"
    tile = out / "syrk_tile.v"
    for source, target in ((args.top_netlist, top), (args.tile_netlist, tile)):
        dropped = strip_physical(source, target)
        say(f"copied {source} without {dropped} physical cells")

    # Write cell models from Liberty with the sequential models of sim/scan
    used = set()
    for path in (top, tile):
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", path.read_text(), re.M))
    cells = out / "cells.v"
    try:
        scan_shift.write_cell_models(scan_shift.liberty_cells(args.libs.split()), used, cells)
    except scan_shift.CheckError as error:
        raise PowerError(f"cell models: {error}")
    say(f"wrote {len(used)} cell models to {cells}")
    deposits = state_elements(top, tile, cells)
    if args.known_start is not None:
        say("state elements of the flat design: " + ", ".join(f"{count} {kind}" for kind, count in deposits.items()))

    macros = sorted(str(path) for path in pathlib.Path("sim/macros").glob("*.v"))
    gates = out / "gates.f"
    start = [KNOWN_START] if args.known_start is not None else []
    gates.write_text("\n".join([str(top), str(tile)] + macros + ["sim/scan/scan_cells.v", str(cells)] + start + BENCH)
                     + "\n")

    packages = sorted(str(path) for path in pathlib.Path("rtl").glob("*_pkg.sv"))
    sources = sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv") if not path.name.endswith("_pkg.sv"))
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not kit.exists():
        raise PowerError(f"kit cell models not found at {kit}")
    rtl = out / "rtl.f"
    rtl.write_text("\n".join(packages + sources + macros + [str(kit)] + BENCH) + "\n")
    return rtl, gates, deposits


def state_elements(top, tile, cells):
    """Flops, latches, clock gates and SRAMs of the flat design, which the known start must each set."""
    kinds = {}
    for module, body in re.findall(r"^module (\w+) (.*?)^endmodule", cells.read_text(), re.M | re.S):
        for model, kind in SEQUENTIAL_MODELS.items():
            if re.search(rf"^\s*{model}\b", body, re.M):
                kinds[module] = kind
    counts = {"flops": 0, "latches": 0, "clock_gates": 0, "memories": 0}
    top_text = top.read_text()
    copies = len(re.findall(r"^\s*syrk_tile\s", top_text, re.M))
    if copies != TILES:
        raise PowerError(f"{top} holds {copies} tile copies, not {TILES}")
    for text, weight in ((top_text, 1), (tile.read_text(), copies)):
        for cell in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M):
            if cell in kinds:
                counts[kinds[cell]] += weight
    counts["memories"] = sum(len(re.findall(rf"^\s*{kind}\s", top_text, re.M)) for kind in SRAM_COUNT)
    if counts["memories"] != sum(SRAM_COUNT.values()):
        raise PowerError(f"{top} holds {counts['memories']} SRAMs, not {sum(SRAM_COUNT.values())}")
    return counts


def check_deposits(log, seed, expected):
    """Hold a netlist run to the start it was asked for: no deposit report without a seed, and with one a
    report of that seed that set every state element of the design."""
    reports = [DEPOSITS.match(line) for line in log.read_text(errors="replace").splitlines()]
    reports = [report for report in reports if report]
    if seed is None:
        if reports:
            raise PowerError(f"{log} reports a known start, but none was asked for")
        return
    if len(reports) != 1:
        raise PowerError(f"{log} has {len(reports)} known start reports, not one")
    report = reports[0]
    found = {"flops": int(report[2]), "latches": int(report[3]), "clock_gates": int(report[4]),
             "memories": int(report[5])}
    if int(report[1]) != seed:
        raise PowerError(f"{log} started from seed {report[1]}, not {seed}")
    if found != expected:
        raise PowerError(f"{log} set {found} at time 0, the design has {expected}")


# Simulation

def simulate(args, files, log, saif=None, from_ps=None, plusargs=(), random_start=False, threads=1):
    environment = dict(os.environ, SIM_THREADS=str(threads), SIM_SEED="1", SIM_TIMEOUT=str(args.sim_timeout))
    if random_start:
        environment["SIM_RANDOM_START"] = RANDOM_START
    else:
        environment.pop("SIM_RANDOM_START", None)
    command = shlex.split(args.simulator) + [str(log), str(files), str(saif) if saif else "-",
                                             str(from_ps) if from_ps is not None else "-"] + list(plusargs)
    start = time.time()
    process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    RUNNING.add(process)
    output, _ = process.communicate()
    RUNNING.discard(process)
    return process.returncode, time.time() - start, output


def descendants(root):
    """Every process below root, found by parent id, since a simulator can start its own process group."""
    children = {}
    for stat in pathlib.Path("/proc").glob("[0-9]*/stat"):
        try:
            fields = stat.read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(stat.parent.name))
    found = []
    todo = [root]
    while todo:
        for child in children.get(todo.pop(), []):
            found.append(child)
            todo.append(child)
    return found


def stop_running():
    """End the simulations still running after another one failed, with every process they started."""
    for process in list(RUNNING):
        for pid in descendants(process.pid) + [process.pid]:
            try:
                os.kill(pid, signal.SIGTERM)
            except ProcessLookupError:
                pass


def bench_result(log, status):
    """Window and chip enable counts of a finished bench run that passed; anything else is an error."""
    if not log.exists():
        raise PowerError(f"no log {log}")
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if status != 0 or verdicts != ["BENCH PASS"] or any(line.startswith("ERROR") for line in lines):
        raise PowerError(f"bench run failed (exit {status}), see {log}")
    window = {}
    enables = {}
    for line in lines:
        figure = FIGURE.match(line)
        if figure:
            window[figure[1]] = float(figure[2])
        enable = ENABLE.match(line)
        if enable:
            enables[enable[2]] = {"kind": enable[1], "high": int(enable[3]), "unknown": int(enable[4]),
                                  "cycles": int(enable[5])}
    if set(window) != {"window_start_ns", "window_end_ns"}:
        raise PowerError(f"no power window in {log}")
    return (window["window_start_ns"], window["window_end_ns"]), enables


def run_all(jobs, workers):
    """Run (name, function) pairs on a pool and return their results, failing on the first error."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {pool.submit(function): name for name, function in jobs}
        try:
            for future in concurrent.futures.as_completed(futures):
                results[futures[future]] = future.result()
        except Exception:
            stop_running()
            pool.shutdown(wait=True, cancel_futures=True)
            raise
    return results


def rtl_windows(args, rtl, out):
    """Windows and enable counts of the RTL, which the netlist runs must repeat."""
    def job(test):
        def run():
            log = out / f"rtl_{test}.log"
            status, seconds, _ = simulate(args, rtl, log, plusargs=[f"+test={test}", "+period_ns=0.714"])
            window, _ = bench_result(log, status)
            say(f"{test}: RTL window {window[0]:.1f} to {window[1]:.1f} ns ({seconds:.0f} s)")
            return window
        return run
    return run_all([(test, job(test)) for test in TESTS], args.jobs)


def gate_run(args, gates, deposits, out, test, edge, window):
    """One netlist run that dumps from the window start or end to the end of the bench."""
    start, end = window
    at_ns = start if edge == "start" else end
    log = out / f"{test}_{edge}.log"
    saif = out / f"{test}_{edge}.saif"
    plusargs = [f"+test={test}", "+period_ns=0.714", f"+enable_start_ns={start}", f"+enable_end_ns={end}"]
    if args.known_start is not None:
        plusargs.append(f"+known_start_seed={args.known_start}")
    if args.reuse and log.exists() and saif.exists():
        say(f"{test}: taking the netlist run from the window {edge} that {log} holds")
        status, seconds = 0, None
    else:
        say(f"{test}: netlist run dumping from the window {edge} ({at_ns:.1f} ns)")
        status, seconds, _ = simulate(args, gates, log, saif, round(at_ns * 1000), plusargs, args.random_start)
    printed, enables = bench_result(log, status)
    check_deposits(log, args.known_start, deposits)
    if printed != window:
        raise PowerError(f"{test}: the netlist printed the window {printed}, the RTL {window}")
    if not saif.exists():
        raise PowerError(f"{test}: no activity dump {saif}")
    say(f"{test}: netlist run from the window {edge} passed" + (f" in {seconds:.0f} s" if seconds else ""))
    return {"saif": saif, "enables": enables, "seconds": seconds}


def window_power(args, test, window, early, late):
    """Activity of one window as the difference of its two dumps, its checks and its power session."""
    start, end = window
    enables = enable_table(test, early["enables"], late["enables"])
    dump = args.out / f"{test}.saif"
    stats = saif_window.subtract(early["saif"], late["saif"], dump, (end - start) * 1000.0)
    say(f"{test}: window dump {dump}, {stats['nets']} nets, {stats['toggles']} toggles")
    _, nets = saif_window.read_saif(dump)
    unknown = unknown_summary(nets, macro_ports())
    largest = sorted(unknown["blocks"].items(), key=lambda item: -item[1])[:6]
    say(f"{test}: {unknown['nets']} nets unknown in some part of the window, {unknown['netlist_nets']} outside the "
        f"SRAM models' variables, {unknown['states']} flop and latch states; most in " +
        ", ".join(f"{name} {count}" for name, count in largest))
    clocks, requests = tile_activity(nets, test)
    del nets
    if not args.keep_dumps:
        early["saif"].unlink()
        late["saif"].unlink()
    watts, groups, counts = power_session(args, test, dump, args.out)
    return {"enables": enables, "clocks": clocks, "requests": requests, "unknown": unknown,
            "watts": watts, "groups": groups, "annotation": counts}


def measure(args, gates, deposits, windows):
    """Run the six netlist simulations, longest first, and each window's power as soon as its pair is done."""
    order = [(test, edge) for test in ("quarter", "workload", "idle") for edge in ("start", "end")]
    runs = {}
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as simulations, \
            concurrent.futures.ThreadPoolExecutor(max_workers=1) as sessions:
        futures = {simulations.submit(gate_run, args, gates, deposits, args.out, test, edge, windows[test]):
                   (test, edge) for test, edge in order}
        try:
            waiting = set(futures)
            while waiting:
                done, waiting = concurrent.futures.wait(waiting, return_when=concurrent.futures.FIRST_COMPLETED)
                for future in done:
                    test, edge = futures[future]
                    result = future.result()
                    if edge == "power":
                        continue
                    runs[(test, edge)] = result
                    if (test, "start") in runs and (test, "end") in runs:
                        later = sessions.submit(window_power, args, test, windows[test],
                                                runs[(test, "start")], runs[(test, "end")])
                        futures[later] = (test, "power")
                        waiting.add(later)
                        if test in results:
                            raise PowerError(f"{test}: measured twice")
                        results[test] = later
        except Exception:
            stop_running()
            simulations.shutdown(wait=True, cancel_futures=True)
            sessions.shutdown(wait=True, cancel_futures=True)
            raise
    return {test: future.result() for test, future in results.items()}, runs


# Activity checks

def enable_table(test, early, late):
    if early != late:
        raise PowerError(f"{test}: the two netlist runs counted different chip enables")
    counts = {kind: 0 for kind in SRAM_COUNT}
    for name, row in early.items():
        counts[row["kind"]] += 1
        if row["unknown"]:
            raise PowerError(f"{test}: {name} has an unknown chip enable in {row['unknown']} cycles")
        if row["cycles"] == 0:
            raise PowerError(f"{test}: {name} saw no clock edge in the window")
    if counts != SRAM_COUNT:
        raise PowerError(f"{test}: chip enables counted for {counts}, expected {SRAM_COUNT}")
    return early


def sram_power_mw(enables):
    total = 0.0
    for row in enables.values():
        share = row["high"] / row["cycles"]
        total += SRAM_ON_MW[row["kind"]] * share + SRAM_OFF_MW * (1.0 - share)
    return total


def tile_activity(nets, test):
    """Clock toggles of every tile copy, and the scheduler's read requests of each tile, in the window."""
    clocks = {}
    requests = {}
    for (scope, name), fields in nets.items():
        parts = scope.split("/")
        if len(parts) == 3 and parts[2].startswith("u_tile") and name == "clk":
            clocks[int(parts[2][6:])] = fields.get("TC", 0)
        if len(parts) == 3 and name in ("Q", "QN"):
            request = REQUEST.match(parts[2])
            if request:
                high = fields["T1"] if name == "Q" else fields["T0"]
                key = (request[1], int(request[2]))
                requests[key] = requests.get(key, 0) + high + fields.get("TX", 0) + fields.get("TC", 0)
    if sorted(clocks) != list(range(TILES)):
        raise PowerError(f"{test}: clock ports of tiles {sorted(clocks)} found in the window activity")
    expected = {(kind, tile) for kind in ("lane_read", "row_read") for tile in range(TILES)}
    if set(requests) != expected:
        raise PowerError(f"{test}: found {len(requests)} of the scheduler's {len(expected)} read request flops")
    return clocks, requests


def macro_ports():
    ports = set()
    for path in pathlib.Path("sim/macros").glob("*.v"):
        text = path.read_text()
        ports.update(re.findall(r"^\s*(?:input|output)\s+(?:wire|reg)?\s*(?:\[[^]]*\])?\s*(\w+)", text, re.M))
    if not ports:
        raise PowerError("no ports found in the SRAM models of sim/macros")
    return ports


def unknown_summary(nets, ports):
    """Count the nets unknown in some part of the window: all of them, those outside the SRAM models' own
    variables (which have no pin in the netlist), the flop and latch states, and each tile copy's and top
    unit's share."""
    summary = {"nets": 0, "netlist_nets": 0, "states": 0, "blocks": {}}
    for (scope, name), fields in nets.items():
        if not fields.get("TX", 0):
            continue
        summary["nets"] += 1
        parts = scope.split("/")
        if parts[-1].endswith("u_macro") and name.split("[")[0] not in ports:
            continue
        summary["netlist_nets"] += 1
        if parts[-1] == "model" and name == "state":
            summary["states"] += 1
        block = (parts[2] if len(parts) > 2 else name).split(".")[0]
        if not block.startswith("u_"):
            block = "top, no unit"
        summary["blocks"][block] = summary["blocks"].get(block, 0) + 1
    return summary


def unknown_limit(unknown, limit):
    """Hold every window's count of unknown netlist nets to the given limit."""
    worst = max(unknown, key=unknown.get)
    ok = unknown[worst] <= limit
    print(f"{'pass' if ok else 'fail'}  unknown netlist nets: at most {unknown[worst]} in a window ({worst}) "
          f"against at most {limit}")
    return 0 if ok else 1


def quarter_enables(enables, clocks, requests, pending):
    """Count the banks raised in the quarter window and hold the inactive tiles to no request and no clock."""
    raised = sorted(name for name, row in enables.items() if row["high"])
    banks = [name for name in raised if enables[name]["kind"] == "fakeram_256x64"]
    inactive = [tile for tile in range(TILES) if tile not in ACTIVE_TILES["quarter"]]
    requesting = sorted({tile for (kind, tile), count in requests.items() if tile in inactive and count})
    clocked = sorted(tile for tile in inactive if clocks[tile])
    ok = not requesting and not clocked
    what = (f"quarter enables: {len(banks)} of 24 banks and {len(raised) - len(banks)} of 5 register files raised, "
            f"read requests from inactive tiles {requesting or 'none'}, inactive tiles clocked {clocked or 'none'}")
    return len(banks), judge(PENDING_KEYS["enables"], ok, what, pending)


# Power

def standard_cell_power(report_text):
    try:
        groups = json.loads(report_text)
        total = float(groups["Total"]["total"])
        macro = float(groups["Macro"]["total"])
    except (ValueError, KeyError, TypeError) as error:
        raise PowerError(f"unparsed power report: {error}")
    return total - macro, groups


def annotation_counts(text):
    counts = {}
    for line in text.splitlines():
        found = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if found:
            counts[found[1]] = int(found[2])
        elif line.strip() and not line.startswith("Annotated "):
            raise PowerError(f"unparsed annotation line: {line}")
    if "unannotated" not in counts:
        raise PowerError("the annotation report has no unannotated count")
    return counts


def power_session(args, test, saif, out):
    report = out / f"{test}.power.json"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, POWER_TOP_NETLIST=str(args.top_netlist), POWER_TOP_SPEF=str(args.top_spef),
                       POWER_TILE_NETLIST=str(args.tile_netlist), POWER_TILE_SPEF=str(args.tile_spef),
                       POWER_SAIF=str(saif), POWER_SCOPE=SCOPE, POWER_REPORT=str(report))
    log = out / f"{test}.session.log"
    say(f"{test}: power session, log {log}")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.tool) + ["scripts/power_gates.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode or not report.exists():
        raise PowerError(f"{test}: power session failed, see {log}")
    watts, groups = standard_cell_power(report.read_text())
    counts = annotation_counts(report.with_name(f"{test}.power.annotation.txt").read_text())
    if counts["unannotated"] > args.max_unannotated:
        raise PowerError(f"{test}: {counts['unannotated']} pins without activity from the dump")
    say(f"{test}: standard cells {watts * 1e3:.3f} mW, {counts.get('saif', 0)} pins from the dump")
    return watts, groups, counts


def evaluate(cells_mw, sram_mw, pending):
    """Judge idle/full on standard cells and quarter/full on the whole power; return ratios and failures."""
    if cells_mw["workload"] <= 0:
        raise PowerError("full-load standard-cell power is not positive")
    whole = {test: cells_mw[test] + sram_mw[test] for test in TESTS}
    ratios = {
        "idle": cells_mw["idle"] / cells_mw["workload"],
        "quarter": whole["quarter"] / whole["workload"],
        "quarter_cells": cells_mw["quarter"] / cells_mw["workload"],
        "idle_whole": whole["idle"] / whole["workload"],
    }
    failed = judge(PENDING_KEYS["idle"], ratios["idle"] <= LIMITS["idle"],
                   f"idle/full standard cells {100 * ratios['idle']:.1f}% against at most 15%", pending)
    failed += judge(PENDING_KEYS["quarter"], ratios["quarter"] <= LIMITS["quarter"],
                    f"quarter/full whole power {100 * ratios['quarter']:.1f}% against at most 40% "
                    f"(standard cells alone {100 * ratios['quarter_cells']:.1f}%)", pending)
    return ratios, failed


def main():
    parser = argparse.ArgumentParser(description="Idle and quarter-load power against full load from netlist simulation.")
    parser.add_argument("--simulator", required=True, help="command that runs the bench with an activity dump")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--libs", required=True, help="Liberty files of the cell models")
    parser.add_argument("--top-netlist", type=pathlib.Path, default=pathlib.Path("build/syrk_top/final.v"))
    parser.add_argument("--top-spef", type=pathlib.Path, default=pathlib.Path("build/syrk_top/final.spef"))
    parser.add_argument("--tile-netlist", type=pathlib.Path, default=pathlib.Path("build/syrk_tile/final.v"))
    parser.add_argument("--tile-spef", type=pathlib.Path, default=pathlib.Path("build/syrk_tile/final.spef"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/power_gates"))
    parser.add_argument("--jobs", type=int, default=3, help="netlist simulations that run at once")
    parser.add_argument("--sim-timeout", type=int, default=3000, help="seconds a simulation may take")
    parser.add_argument("--max-unannotated", type=int, default=0, help="pins left without activity from the dump")
    parser.add_argument("--random-start", action="store_true",
                        help="start the netlist's flops from seeded random values instead of unknown")
    parser.add_argument("--known-start", type=int, metavar="SEED",
                        help="deposit a value drawn from SEED in every flop, latch, clock gate and SRAM model at "
                             "time 0, in a four-state run")
    parser.add_argument("--max-unknown", type=int, metavar="NETS",
                        help="fail when more netlist nets than this are unknown in some part of a window")
    parser.add_argument("--reuse", action="store_true",
                        help="take a netlist run whose log and dump are in the output folder instead of running it")
    parser.add_argument("--keep-dumps", action="store_true", help="keep the dumps of the two runs of each test")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    if args.known_start is not None and args.random_start:
        parser.error("--known-start and --random-start exclude each other")

    started = time.time()
    for path in (args.top_netlist, args.top_spef, args.tile_netlist, args.tile_spef):
        if not path.exists():
            print(f"power gates: missing {path}")
            return 1
    args.out.mkdir(parents=True, exist_ok=True)
    pending = read_pending(args.pending)

    if args.known_start is not None:
        say(f"netlist state at time 0 drawn from seed {args.known_start} ({KNOWN_START})")
    try:
        rtl, gates, deposits = prepare(args, args.out)
        windows = rtl_windows(args, rtl, args.out)
        measured, runs = measure(args, gates, deposits, windows)
    except (PowerError, saif_window.SaifError, OSError) as error:
        print(f"power gates: {error}")
        return 1

    cells_mw = {test: measured[test]["watts"] * 1e3 for test in TESTS}
    sram_mw = {test: sram_power_mw(measured[test]["enables"]) for test in TESTS}
    print()
    print(f"{'test':9} {'window ns':>22} {'cells mW':>10} {'SRAMs mW':>9} {'whole mW':>9} {'banks on':>9} {'X nets':>8}")
    for test in TESTS:
        start, end = windows[test]
        enables = measured[test]["enables"]
        banks = sum(1 for row in enables.values() if row["kind"] == "fakeram_256x64" and row["high"])
        print(f"{test:9} {start:10.1f} to {end:8.1f} {cells_mw[test]:10.3f} {sram_mw[test]:9.3f} "
              f"{cells_mw[test] + sram_mw[test]:9.3f} {banks:9d} {measured[test]['unknown']['nets']:8d}")
    try:
        ratios, failed = evaluate(cells_mw, sram_mw, pending)
    except PowerError as error:
        print(f"power gates: {error}")
        return 1
    quarter = measured["quarter"]
    _, enable_failed = quarter_enables(quarter["enables"], quarter["clocks"], quarter["requests"], pending)
    failed += enable_failed
    checks = 3
    if args.max_unknown is not None:
        netlist_nets = {test: measured[test]["unknown"]["netlist_nets"] for test in TESTS}
        failed += unknown_limit(netlist_nets, args.max_unknown)
        checks += 1

    summary = {"ratios": ratios, "windows": windows, "cells_mw": cells_mw, "sram_mw": sram_mw,
               "enables": {test: measured[test]["enables"] for test in TESTS},
               "tile_clock_toggles": {test: measured[test]["clocks"] for test in TESTS},
               "unknown_nets": {test: measured[test]["unknown"]["nets"] for test in TESTS},
               "unknown": {test: measured[test]["unknown"] for test in TESTS},
               "start": (f"known, seed {args.known_start}" if args.known_start is not None
                         else "random two-state" if args.random_start else "unknown"),
               "groups": {test: measured[test]["groups"] for test in TESTS},
               "annotation": {test: measured[test]["annotation"] for test in TESTS},
               "simulation_seconds": {f"{test}_{edge}": run["seconds"] for (test, edge), run in runs.items()},
               "top_netlist": str(args.top_netlist), "top_spef": str(args.top_spef),
               "tile_netlist": str(args.tile_netlist), "tile_spef": str(args.tile_spef),
               "seconds": time.time() - started}
    (args.out / "power_gates.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"power gates: {checks - failed} passed, {failed} failed in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
