#!/usr/bin/env python3
# Idle and quarter-load power ratios
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from pending import judge, read_pending  # noqa: E402

TESTS = ("workload", "quarter", "idle")
LIMITS = {"idle": 0.15, "quarter": 0.40}
PENDING_KEYS = {"idle": "power_idle_ratio", "quarter": "power_quarter_ratio"}
SCOPE = "TOP/syrk_tb/dut"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class PowerError(Exception):
    pass


def say(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


# SAIF

SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
SAIF_HEADER = re.compile(r'^\((SAIFILE|SAIFVERSION "[^"]*"\)|DIRECTION "[^"]*"\)|PROGRAM_NAME "[^"]*"\)|DIVIDER \S+ \)|TIMESCALE 1ps\)|DURATION \d+\))$')


def parse_saif(path, scope=SCOPE):
    """Return {signal path below scope: (T1, TC)} of a SAIF file in ps; every line must be understood."""
    signals = {}
    stack = []
    prefix = scope.split("/")
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.strip()
            if not line or line.startswith("//") or SAIF_HEADER.match(line):
                continue
            if line.startswith("(INSTANCE "):
                stack.append(line.split(None, 1)[1].replace("\\", ""))
                continue
            if line == "(NET":
                stack.append(None)
                continue
            if line == ")":
                if stack:
                    stack.pop()
                continue
            net = SAIF_NET.match(line)
            if not net:
                raise PowerError(f"{path}:{number}: unparsed SAIF line: {line}")
            names = [name for name in stack if name is not None]
            if names[:len(prefix)] != prefix:
                continue
            key = "/".join(names[len(prefix):] + [net[1].replace("\\", "")])
            signals[key] = (int(net[3]), int(net[4]))
    if not signals:
        raise PowerError(f"{path}: nothing under the scope {scope}")
    return signals


# Netlists

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def parse_netlist(path):
    """Return {module: [(cell, instance, {pin: net})]} of a flat structural netlist."""
    modules = {}
    text = pathlib.Path(path).read_text()
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
        instances = []
        for instance in INSTANCE.finditer(match[2]):
            if instance[1] in KEYWORDS:
                continue
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(instance[3])}
            instances.append((instance[1], net_name(instance[2]), pins))
        modules[match[1]] = instances
    if not modules:
        raise PowerError(f"{path}: no module")
    return modules


DECLARATION_LSB = re.compile(r"\[[^\[\]:]+:\s*([1-9]\d*)\s*\]\s*([A-Za-z_]\w*)")
INDEXED = re.compile(r"^(.*/)?([A-Za-z_]\w*)((?:\[\d+\])*)\[(\d+)\]$")


def rtl_offsets(folder="rtl"):
    """Vectors of the RTL whose least index is not 0, by name, since the dump numbers bits from 0."""
    offsets = {}
    for path in sorted(pathlib.Path(folder).glob("*.sv")):
        for lsb, name in DECLARATION_LSB.findall(path.read_text()):
            offsets[name] = int(lsb)
    return offsets


def rtl_path(instance):
    return instance.replace(".", "/")


def register_keys(names, offsets, rtl_prefix=""):
    """Dump key of each register name. A vector is shifted by its declared least index only where its
    bits in the netlist leave out bit 0, since a name can stand in several modules with other ranges."""
    indices = {}
    for name in names:
        indexed = INDEXED.match(rtl_path(name))
        if indexed:
            base = f"{indexed[1] or ''}{indexed[2]}{indexed[3]}"
            indices.setdefault(base, set()).add(int(indexed[4]))
    keys = {}
    for name in names:
        key = rtl_prefix + rtl_path(name)
        indexed = INDEXED.match(rtl_path(name))
        if indexed and indexed[2] in offsets:
            base = f"{indexed[1] or ''}{indexed[2]}{indexed[3]}"
            if 0 not in indices[base]:
                key = f"{rtl_prefix}{base}[{int(indexed[4]) - offsets[indexed[2]]}]"
        keys[name] = key
    return keys


class ClockNetwork:
    """Loads of every net in one module, for walking clock trees below a gate or a port."""

    def __init__(self, instances):
        self.instances = instances
        self.outputs = {}
        self.loads = {}
        for cell, name, pins in instances:
            self.outputs[name] = [(pin, net) for pin, net in pins.items() if pin in OUTPUT_PINS]
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append((cell, name, pin))

    def walk(self, net):
        """Pins below a net through clock buffers and inverters, and the tile ports that it reaches."""
        tree = []
        crossings = []
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin in self.loads.get(net, []):
                if cell == "syrk_tile":
                    crossings.append((name, pin))
                    continue
                tree.append(f"{name}/{pin}")
                if CLOCK_BUFFER.match(cell):
                    for output, output_net in self.outputs[name]:
                        tree.append(f"{name}/{output}")
                        todo.append(output_net)
        return tree, crossings

    def gates(self):
        """{gate: (tree, crossings)} for every clock gate of the module."""
        found = {}
        for cell, name, pins in self.instances:
            if CLOCK_GATE.match(cell) and "GCLK" in pins:
                found[name] = self.walk(pins["GCLK"])
        return found


def activity_rows(top, tile, signals, window_ps, offsets=None):
    """Activity lines for the power session, and counts of what the RTL names reached."""
    rows = []
    counts = {"registers": 0, "registers_named": 0, "gates": 0, "gates_named": 0, "tree_pins": 0}
    tile_instances = sorted(name for cell, name, _ in top if cell == "syrk_tile")

    def registers_and_gates(instances, netlist_prefix, rtl_prefix):
        names = [REGISTER.match(name)[1] for _, name, _ in instances if REGISTER.match(name)]
        keys = register_keys(names, offsets or {}, rtl_prefix)
        for cell, name, pins in instances:
            register = REGISTER.match(name)
            if register and ("Q" in pins or "QN" in pins):
                counts["registers"] += 1
                pin = "QN" if "QN" in pins else "Q"
                key = keys[register[1]]
                if key in signals:
                    high, toggles = signals[key]
                    duty = min(1.0, high / window_ps)
                    if pin == "QN":
                        duty = 1.0 - duty
                    rows.append(f"reg\t{netlist_prefix}{name}/{pin}\t{toggles / window_ps:.6e}\t{duty:.4f}")
                    counts["registers_named"] += 1
            elif CLOCK_GATE.match(cell):
                counts["gates"] += 1
                key = rtl_prefix + rtl_path(name) + "/GCLK"
                if key in signals:
                    high, toggles = signals[key]
                    rows.append(f"gate\t{netlist_prefix}{name}/GCLK\t{toggles / window_ps:.6e}\t{min(1.0, high / window_ps):.4f}")
                    counts["gates_named"] += 1

    registers_and_gates(top, "", "")
    for instance in tile_instances:
        registers_and_gates(tile, f"{instance}/", f"{instance}/")

    # Gate trees, outer gates first so that inner gates see their clock
    tile_network = ClockNetwork(tile)
    tile_pins = {name: pins for cell, name, pins in top if cell == "syrk_tile"}
    ordered = []
    for gate, (tree, crossings) in ClockNetwork(top).gates().items():
        for instance, port in crossings:
            inside, _ = tile_network.walk(port)
            tree = tree + [f"{instance}/{pin}" for pin in inside]
        ordered.append((gate, tree))
    for instance in tile_instances:
        if "clk" not in tile_pins[instance]:
            raise PowerError(f"tile copy {instance} has no clk connection")
        for gate, (tree, _) in tile_network.gates().items():
            ordered.append((f"{instance}/{gate}", [f"{instance}/{pin}" for pin in tree]))

    # Order nested gates after the gate that clocks them
    owner = {pin: gate for gate, tree in ordered for pin in tree}

    def depth(gate):
        level = 0
        while f"{gate}/CLK" in owner and level < len(ordered):
            gate = owner[f"{gate}/CLK"]
            level += 1
        return level

    for level, gate, tree in sorted((depth(gate), gate, tree) for gate, tree in ordered):
        for pin in tree:
            rows.append(f"tree\t{level}\t{gate}\t{pin}")
        counts["tree_pins"] += len(tree)
    return rows, counts


# Power report

def standard_cell_power(report_text):
    """Standard-cell power in watts from report_power -format json: the total less the macros."""
    try:
        groups = json.loads(report_text)
        total = float(groups["Total"]["total"])
        macro = float(groups["Macro"]["total"])
    except (ValueError, KeyError, TypeError) as error:
        raise PowerError(f"unparsed power report: {error}")
    return total - macro, groups


def annotation_counts(text):
    """Pins by the source of their activity, from report_activity_annotation."""
    counts = {}
    for line in text.splitlines():
        found = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if found:
            counts[found[1]] = int(found[2])
        elif line.strip():
            raise PowerError(f"unparsed annotation line: {line}")
    if "unannotated" not in counts:
        raise PowerError("the annotation report has no unannotated count")
    return counts


def ratios(power):
    full = power["workload"]
    if full <= 0:
        raise PowerError("full-load power is not positive")
    return {test: power[test] / full for test in ("idle", "quarter")}


def evaluate(power, pending):
    """Judge idle/full and quarter/full against their limits; return the ratios and the number of failures."""
    values = ratios(power)
    failed = 0
    for test, limit in LIMITS.items():
        what = f"{test}/full {100 * values[test]:.1f}% against at most {100 * limit:.0f}%"
        failed += judge(PENDING_KEYS[test], values[test] <= limit, what, pending)
    return values, failed


# Bench

def rtl_files():
    packages = sorted(str(path) for path in pathlib.Path("rtl").glob("*_pkg.sv"))
    sources = sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv") if not path.name.endswith("_pkg.sv"))
    macros = sorted(str(path) for path in pathlib.Path("sim/macros").glob("*.v"))
    cells = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not cells.exists():
        raise PowerError(f"kit cell models not found at {cells}")
    bench = ["tb/syrk_tb_ahb.sv", "tb/syrk_tb_tap.sv", "tb/syrk_tb_source.sv", "tb/syrk_tb_sink.sv", "tb/syrk_tb.sv"]
    return packages + sources + macros + [str(cells)] + bench


def build_bench(simulator, out, jobs):
    obj = out / "obj"
    command = shlex.split(simulator) + ["--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "syrk_tb",
               "-Mdir", str(obj), "-o", "Vsyrk_tb"] + rtl_files() + [str(pathlib.Path("tb/syrk_tb_saif.cpp").resolve())]
    say(f"building the traced bench in {obj}")
    start = time.time()
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        raise PowerError(f"bench build failed, see {out / 'build.log'}")
    say(f"built in {time.time() - start:.0f} s")
    return obj / "Vsyrk_tb"


def run_test(binary, test, log, extra=()):
    command = [str(binary), f"+test={test}", "+period_ns=0.714"] + list(extra)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    if not passed:
        raise PowerError(f"{test} did not pass, see {log}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    if "window_start_ns" not in figures or "window_end_ns" not in figures:
        raise PowerError(f"{test} printed no power window, see {log}")
    return float(figures["window_start_ns"]), float(figures["window_end_ns"])


def dump_activity(binary, out, test):
    """Run a test once for its window and again with the SAIF dump over it."""
    start, end = run_test(binary, test, out / f"{test}.log")
    say(f"{test}: window {start:.1f} to {end:.1f} ns")
    saif = out / f"{test}.saif"
    again = run_test(binary, test, out / f"{test}_saif.log",
                     [f"+saif_file={saif}", f"+saif_start_ns={start}", f"+saif_end_ns={end}"])
    if again != (start, end):
        raise PowerError(f"{test}: the traced run moved the window to {again}")
    (out / f"{test}.window.json").write_text(json.dumps({"start_ns": start, "end_ns": end}) + "\n")
    say(f"{test}: wrote {saif} ({saif.stat().st_size / 1e6:.1f} MB)")
    return saif


# Session

def power_session(args, test, saif, out):
    window_file = saif.with_suffix(".window.json")
    if not window_file.exists():
        raise PowerError(f"no window file beside {saif}")
    window = json.loads(window_file.read_text())
    window_ps = (window["end_ns"] - window["start_ns"]) * 1000.0
    say(f"{test}: mapping RTL activity of {saif} ({window_ps / 1000:.1f} ns) onto the netlists")
    signals = parse_saif(saif)
    top = parse_netlist(args.top_netlist).get("syrk_top")
    tile = parse_netlist(args.tile_netlist).get("syrk_tile")
    if top is None or tile is None:
        raise PowerError("the netlists lack syrk_top or syrk_tile")
    rows, counts = activity_rows(top, tile, signals, window_ps, rtl_offsets())
    activity = out / f"{test}.activity.tsv"
    activity.write_text("\n".join(rows) + "\n")
    say(f"{test}: {counts['registers_named']} of {counts['registers']} registers and "
        f"{counts['gates_named']} of {counts['gates']} clock gates named in the RTL, {counts['tree_pins']} gated clock pins")

    report = out / f"{test}.power.json"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, POWER_TOP_NETLIST=str(args.top_netlist), POWER_TOP_SPEF=str(args.top_spef),
                       POWER_TILE_NETLIST=str(args.tile_netlist), POWER_TILE_SPEF=str(args.tile_spef),
                       POWER_SAIF=str(saif), POWER_SCOPE=SCOPE, POWER_ACTIVITY=str(activity), POWER_REPORT=str(report))
    log = out / f"{test}.session.log"
    say(f"{test}: power session, log {log}")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.tool) + ["scripts/power_ratio.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode or not report.exists():
        raise PowerError(f"{test}: power session failed, see {log}")
    watts, groups = standard_cell_power(report.read_text())
    counts["pins"] = annotation_counts(report.with_name(f"{test}.power.annotation.txt").read_text())
    say(f"{test}: standard cells {watts * 1e3:.3f} mW, SRAM macros {float(groups['Macro']['total']) * 1e3:.3f} mW (left out)")
    return watts, groups, counts


def main():
    parser = argparse.ArgumentParser(description="Power of the idle and quarter-load windows against full load, standard cells only.")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--simulator", required=True, help="command that builds a model from Verilator's options")
    parser.add_argument("--top-netlist", type=pathlib.Path, default=pathlib.Path("build/syrk_top/final.v"))
    parser.add_argument("--top-spef", type=pathlib.Path, default=pathlib.Path("build/syrk_top/final.spef"))
    parser.add_argument("--tile-netlist", type=pathlib.Path, default=pathlib.Path("build/syrk_tile/final.v"))
    parser.add_argument("--tile-spef", type=pathlib.Path, default=pathlib.Path("build/syrk_tile/final.spef"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/power"))
    parser.add_argument("--activity", action="append", default=[], metavar="TEST=SAIF",
                        help="take a test's activity from this SAIF (with its .window.json) instead of a bench run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    for path in (args.top_netlist, args.top_spef, args.tile_netlist, args.tile_spef):
        if not path.exists():
            print(f"power ratio: missing {path}")
            return 1
    args.out.mkdir(parents=True, exist_ok=True)
    given = {}
    for item in args.activity:
        test, _, path = item.partition("=")
        if test not in TESTS or not path:
            print(f"power ratio: bad --activity {item}")
            return 1
        given[test] = pathlib.Path(path)

    try:
        binary = None
        power = {}
        results = {}
        for test in TESTS:
            saif = given.get(test)
            if saif is None:
                binary = binary or build_bench(args.simulator, args.out, args.jobs)
                saif = dump_activity(binary, args.out, test)
            watts, groups, counts = power_session(args, test, saif, args.out)
            power[test] = watts
            results[test] = {"saif": str(saif), "standard_cell_w": watts, "groups": groups, "counts": counts}
        for test in TESTS:
            print(f"{test:9} standard cells {power[test] * 1e3:9.3f} mW")
        values, failed = evaluate(power, read_pending(args.pending))
    except (PowerError, subprocess.TimeoutExpired) as error:
        print(f"power ratio: {error}")
        return 1

    summary = {"ratios": values, "tests": results, "top_netlist": str(args.top_netlist), "top_spef": str(args.top_spef)}
    (args.out / "power_ratio.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"power ratio: {len(LIMITS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
