#!/usr/bin/env python3
# Release hand-off views

import argparse
import csv
import hashlib
import json
import os
import pathlib
import shlex
import shutil
import struct
import subprocess
import sys
import tomllib
import zlib

from ir_total import NETS, ReportError, need

LEVELS = ("syrk_tile", "syrk_top")
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


class HandoffError(Exception):
    pass


def modes_of(level):
    config = tomllib.loads(need(pathlib.Path(f"signoff/{level}.toml")).read_text())
    modes = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
    if not modes:
        raise HandoffError(f"signoff/{level}.toml lists no mode")
    return modes


def limits_of(level):
    return tomllib.loads(need(pathlib.Path(f"signoff/{level}.limits.toml")).read_text())


# Constraints of each mode, written by the timer

def write_sdc(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = 0
    for level in LEVELS:
        libraries = args.libs.split()
        if level == "syrk_top":
            libraries.append(args.tile_lib)
        for mode, files in modes_of(level):
            target = out / f"{level}.{mode}.sdc"
            log = out / f"{level}.{mode}.log"
            target.unlink(missing_ok=True)
            environment = dict(os.environ, HANDOFF_LEVEL=level, HANDOFF_OUT=str(target),
                               HANDOFF_LIBS=" ".join(libraries), HANDOFF_SDC=" ".join(files),
                               HANDOFF_NETLIST=f"build/{level}/final.v")
            print(f"sdc: {level} {mode} from {' '.join(files)}", flush=True)
            with open(log, "w") as handle:
                result = subprocess.run(shlex.split(args.tool) + ["scripts/handoff_sdc.tcl"], env=environment,
                                        stdout=handle, stderr=subprocess.STDOUT)
            if result.returncode != 0 or not target.is_file() or target.stat().st_size == 0:
                print(f"sdc: FAILED {level} {mode} (exit {result.returncode}), log {log}")
                failures += 1
    return 1 if failures else 0


# Parasitics of the engine abstract

def choose_parasitics(args):
    """Take the sign-off extraction where its run read the routed top of the build, else the flow's own."""
    level = args.level
    run = pathlib.Path(args.run)
    layout = f"build/{level}/final.def"
    reason = None
    if not (run / "report.json").is_file():
        reason = f"{run} holds no finished sign-off run"
    else:
        inputs = json.loads((run / "report.json").read_text()).get("inputs", {})
        if layout not in inputs:
            reason = f"{run}/report.json names no {layout}"
        elif inputs[layout] != digest(need(pathlib.Path(layout))):
            reason = f"the sign-off run in {run} read another {layout}"
        elif not all((run / "parasitics" / f"{corner}.spef").is_file() for corner in CORNERS):
            reason = f"{run}/parasitics lacks a corner's SPEF"
    lines = []
    for key, corner in CORNERS.items():
        if reason is None:
            lines.append((corner, f"{run}/parasitics/{key}.spef", f"sign-off extraction of {level} at {key}"))
        else:
            spef = f"build/{level}/final.spef"
            if not pathlib.Path(spef).is_file():
                raise HandoffError(f"{reason}, and {spef} is missing")
            lines.append((corner, spef, f"extraction of the ECO stage of {level}, one for every corner"))
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join("\t".join(line) + "\n" for line in lines))
    if reason:
        print(f"parasitics: {reason}, so the abstract takes build/{level}/final.spef")
    for corner, spef, source in lines:
        print(f"parasitics: {corner} {spef} ({source})")
    return 0


# Power by group and kind

def kind_of(instance, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return f"SRAM {cell}"
    if cell == "syrk_tile":
        return "tiles"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill, tap and decap cells"
    if cell.startswith("ICG") or instance.startswith("clkbuf_"):
        return "clock buffers and gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flops and latches"
    return "other standard cells"


def power_report(level, run, ir_level):
    report = json.loads(need(run / "report.json").read_text())
    figures = report.get("figures", {})
    config = tomllib.loads(need(pathlib.Path(f"signoff/{level}.toml")).read_text())
    workload = config.get("power", {}).get("workload", "the first bench run")
    corner = config.get("power", {}).get("corner", "the typical")
    missing = [key for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                               "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                               "macro_power_mw", "workload_ns") if key not in figures]
    if missing:
        raise HandoffError(f"{run}/report.json has no {', '.join(missing)}")

    # Sum the instance table by kind
    kinds = {}
    with open(need(run / "power" / "instances.tsv"), newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if not header or header[-1] != "total_w":
            raise HandoffError(f"{run}/power/instances.tsv: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                watts = float(row[-1])
            except (ValueError, IndexError):
                raise HandoffError(f"{run}/power/instances.tsv:{number}: unreadable row") from None
            kind = kinds.setdefault(kind_of(row[0], row[1]), [0, 0.0])
            kind[0] += 1
            kind[1] += watts

    # Add what the IR analysis counted beyond Liberty
    counted = {}
    for cell, item in ir_level["macros"].items():
        extra = sum(pair[0] for pair in item["counted_w"]) - sum(item["liberty_w"])
        counted["tiles" if cell == "syrk_tile" else f"SRAM {cell}"] = extra

    start, end = figures.get("bench_window_start_ns"), figures.get("bench_window_end_ns")
    lines = [f"Power of {level}, sign-off run {run}",
             f"Workload {workload}, window {start:.1f} to {end:.1f} ns ({figures['workload_ns']:.1f} ns), "
             f"{corner} corner, sign-off verdict {report.get('verdict')}", "",
             "By group (mW)"]
    for label, key in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                       ("leakage", "leakage_power_mw"), ("clock network", "clock_power_mw"),
                       ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
                       ("macros", "macro_power_mw"), ("total", "power_mw")):
        lines.append(f"  {label:<16} {figures[key]:10.3f}")
    lines += ["", "By kind of instance (mW): Liberty power, and the power that the IR analysis counted",
              f"  {'kind':<28} {'instances':>9} {'Liberty':>10} {'counted':>10}"]
    for kind, (count, watts) in sorted(kinds.items(), key=lambda item: -item[1][1] - counted.get(item[0], 0.0)):
        total = watts + counted.get(kind, 0.0)
        lines.append(f"  {kind:<28} {count:9d} {1e3 * watts:10.3f} {1e3 * total:10.3f}")
    return "\n".join(lines) + "\n"


# Drop per rail with the worst instances

def ir_report(level, ir_level, totals):
    limit = limits_of(level).get("limits", {}).get("ir_drop_pct")
    supply = ir_level["rails"]["VDD"]["log"]["supply_v"]
    start, end, length = ir_level["window"]
    lines = [f"Static IR drop of {level} at the workload's power, {1e3 * ir_level['power_w']:.1f} mW "
             f"over {start:.1f} to {end:.1f} ns", f"Supply {supply} V, limit of this level {limit}%", "",
             f"  {'net':<5} {'worst mV':>9} {'worst %':>8} {'average mV':>11}"]
    for net in NETS:
        rail = ir_level["rails"][net]
        lines.append(f"  {net:<5} {1e3 * rail['drop_v']:9.3f} {100 * rail['drop_v'] / supply:8.3f} "
                     f"{1e3 * rail['log']['average_drop_v']:11.3f}")
    for net in NETS:
        lines += ["", f"Worst instances on {net}", f"  {'drop mV':>8} {'x um':>8} {'y um':>8}  instance"]
        for name, x, y, drop in ir_level["rails"][net]["worst"]:
            lines.append(f"  {1e3 * drop:8.3f} {x:8.1f} {y:8.1f}  {name}")
    if level == "syrk_top":
        lines += ["", f"Tile and top together at {totals['scale']} times this power, against {totals['limit_pct']}%",
                  f"  {'net':<5} {'tile mV':>8} {'top mV':>8} {'sum x scale mV':>15} {'%':>7}"]
        for net in NETS:
            item = totals["totals"][net]
            lines.append(f"  {net:<5} {item['tile_mv']:8.3f} {item['top_mv']:8.3f} {item['total_mv']:15.3f} "
                         f"{item['total_pct']:7.3f}")
    return "\n".join(lines) + "\n"


# Drop map of the top

COLOURS = [(0.0, (40, 40, 160)), (0.25, (40, 150, 220)), (0.5, (60, 200, 90)), (0.75, (240, 210, 40)),
           (1.0, (220, 40, 30))]


def colour(fraction):
    for (low, start), (high, end) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + part * (b - a)) for a, b in zip(start, end))
    return COLOURS[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) +
                     chunk(b"IEND", b""))


def drop_map(run, net, supply, out, annotate, step_um=1.0, scale=2):
    figures = json.loads(need(run / "report.json").read_text())["figures"]
    width_um, height_um = figures["die_width_um"], figures["die_height_um"]
    columns, rows = int(width_um / step_um) + 1, int(height_um / step_um) + 1
    grid = [[None] * columns for _ in range(rows)]
    with open(need(run / "ir" / f"{net}.voltage.csv"), newline="") as handle:
        table = csv.reader(handle)
        next(table, None)
        for number, row in enumerate(table, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                raise HandoffError(f"{run}/ir/{net}.voltage.csv:{number}: unreadable row") from None
            drop = volts if net == "VSS" else supply - volts
            column, line = int(x / step_um), rows - 1 - int(y / step_um)

            # Widen the single node of a macro or tile so that it shows
            reach = 2 if row[0].startswith("u_tile") or row[0].endswith(".u_macro") else 0
            for dy in range(-reach, reach + 1):
                for dx in range(-reach, reach + 1):
                    here, there = line + dy, column + dx
                    if 0 <= there < columns and 0 <= here < rows and \
                            (grid[here][there] is None or drop > grid[here][there]):
                        grid[here][there] = drop
    worst = max(value for line in grid for value in line if value is not None)

    # Draw the map with a colour bar at its right
    bar = 24
    pixels = []
    for line in grid:
        row = []
        for value in line:
            pixel = (235, 235, 235) if value is None else colour(value / worst if worst > 0 else 0.0)
            row.extend([pixel] * scale)
        row.extend([(255, 255, 255)] * 8)
        pixels.extend([row] * scale)
    for index, row in enumerate(pixels):
        fraction = 1.0 - index / (len(pixels) - 1)
        pixels[index] = row + [colour(fraction)] * bar
    raw = out.with_suffix(".raw.png")
    write_png(raw, pixels)

    # Label the scale with an image tool, since the map itself has no text
    labels = [f"{net} drop, mV", f"{1e3 * worst:.2f}", "0"]
    command = shlex.split(annotate) + [str(raw), "-background", "white", "-gravity", "West",
                                       "-extent", f"{len(pixels[0]) + 110}x{len(pixels)}",
                                       "-font", "DejaVu-Sans", "-pointsize", "14", "-fill", "black",
                                       "-gravity", "NorthEast", "-annotate", "+4+4", labels[1],
                                       "-gravity", "SouthEast", "-annotate", "+4+4", labels[2],
                                       "-gravity", "East", "-annotate", "+4+0", labels[0], str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    raw.unlink()
    if result.returncode != 0 or not out.is_file():
        raise HandoffError(f"labelling {out} failed: {result.stderr.strip()}")
    return worst


def write_reports(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    totals = json.loads(need(pathlib.Path(args.ir_json)).read_text())
    levels = {item["level"]: item for item in totals["levels"]}
    runs = {"syrk_tile": pathlib.Path(args.tile_run), "syrk_top": pathlib.Path(args.top_run)}
    for level in LEVELS:
        if level not in levels:
            raise HandoffError(f"{args.ir_json} has no figures of {level}")
        for kind, text in (("power", power_report(level, runs[level], levels[level])),
                           ("ir", ir_report(level, levels[level], totals))):
            path = out / f"{level}_{kind}.rpt"
            path.write_text(text)
            print(f"reports: wrote {path}", flush=True)
    for net in NETS:
        path = out / f"syrk_top_{net}_drop.png"
        worst = drop_map(runs["syrk_top"], net, totals["supply_v"], path, args.annotate)
        print(f"reports: wrote {path}, worst {1e3 * worst:.2f} mV", flush=True)
    return 0


# Copy the views and write the manifest

def engine_parasitics(path="build/syrk_top/abstract/parasitics.txt"):
    """The parasitics that the engine abstract read at each corner, as make abstract-top chose them."""
    if not pathlib.Path(path).is_file():
        raise HandoffError(f"missing: {path}")
    sources = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise HandoffError(f"{path}: unreadable line {line!r}")
        sources[fields[0]] = f"parasitics: {fields[2]} ({fields[1]})"
    missing = [corner for corner in CORNERS.values() if corner not in sources]
    if missing:
        raise HandoffError(f"{path} names no parasitics at {', '.join(missing)}")
    return sources


def views(work, power_dir, power_files, power_stage):
    """Each hand-off file: its place in the hand-off, its source and the stage that made it."""
    items = [
        ("gds/syrk_top.gds", "build/syrk_top/final.gds", "GDS merge of the top, tile layout included (make gds-top)"),
        ("netlist/syrk_top.v", "build/syrk_top/final.v", "ECO stage of the top (make eco-top)"),
        ("netlist/syrk_tile.v", "build/syrk_tile/final.v", "ECO stage of the tile (make eco-tile)"),
        ("abstract/syrk_tile.lef", "build/syrk_tile/abstract/syrk_tile.lef", "tile abstract (make abstract-tile)"),
    ]
    for corner in CORNERS.values():
        items.append((f"abstract/syrk_tile_{corner}.lib", f"build/syrk_tile/abstract/syrk_tile_{corner}.lib",
                      "tile abstract (make abstract-tile)"))
    items.append(("abstract/syrk_top.lef", "build/syrk_top/abstract/syrk_top.lef", "engine abstract (make abstract-top)"))
    sources = engine_parasitics()
    for corner in CORNERS.values():
        items.append((f"abstract/syrk_top_{corner}.lib", f"build/syrk_top/abstract/syrk_top_{corner}.lib",
                      f"engine abstract (make abstract-top), functional mode, {sources[corner]}"))
    items.append(("reports/syrk_top_abstract_check.txt", "build/abstract_check/report.txt",
                  "scripts/check_abstract.py, the engine abstract against the top's layout and sign-off timing "
                  "(make check-abstract-top)"))
    for level in LEVELS:
        for corner in CORNERS:
            items.append((f"spef/{level}_{corner}.spef", f"build/signoff/{level}/parasitics/{corner}.spef",
                          f"sign-off extraction of {level} (whole sign-off run)"))
    for level in LEVELS:
        for mode, _ in modes_of(level):
            items.append((f"sdc/{level}.{mode}.sdc", f"{work}/sdc/{level}.{mode}.sdc",
                          "timer, after reading the mode's constraints (scripts/handoff_sdc.tcl)"))
    for level in LEVELS:
        for kind in ("power", "ir"):
            items.append((f"reports/{level}_{kind}.rpt", f"{work}/reports/{level}_{kind}.rpt",
                          "scripts/handoff.py reports, from the whole sign-off runs"))
    items.append(("reports/ir_total.txt", f"{work}/reports/ir_total.txt",
                  "scripts/ir_total.py, from the whole sign-off runs"))
    for net in NETS:
        items.append((f"reports/syrk_top_{net}_drop.png", f"{work}/reports/syrk_top_{net}_drop.png",
                       "scripts/handoff.py reports, from the top's sign-off run"))
    if power_dir:
        # Take the reports alone, because the folder may also hold simulation builds
        folder = pathlib.Path(power_dir)
        found = sorted({path for pattern in power_files.split() for path in folder.glob(pattern) if path.is_file()}) \
            if folder.is_dir() else []
        if not found:
            raise HandoffError(f"the routed-netlist power folder {power_dir} is missing or holds no {power_files}")
        for path in found:
            items.append((f"power/{path.relative_to(folder)}", str(path), power_stage))
    return items


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            total.update(block)
    return total.hexdigest()


def commit_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise HandoffError("the commit can't be read: run from a git checkout") from None
    return commit + (" with uncommitted changes" if changes else "")


def collect(args):
    out = pathlib.Path(args.out)
    items = views(args.work, args.power_dir, args.power_files, args.power_stage)
    missing = [source for _, source, _ in items if not pathlib.Path(source).is_file()]
    if missing:
        raise HandoffError("missing: " + ", ".join(missing))

    # Copy every view into an empty folder and take its checksum
    if out.exists():
        shutil.rmtree(out)
    rows = []
    sums = {}
    for place, source, stage in items:
        target = out / place
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        sums[source] = digest(target)
        rows.append((place, sums[source], target.stat().st_size, stage))
        print(f"collect: {place}", flush=True)

    # Check that each sign-off run read the build handed off
    state = []
    for level in LEVELS:
        report = json.loads(need(pathlib.Path(f"build/signoff/{level}/report.json")).read_text())
        inputs = report.get("inputs", {})
        if not any(source.startswith("build/") for source in inputs):
            raise HandoffError(f"build/signoff/{level}/report.json names no build file among its inputs")
        for source, checksum in sorted(inputs.items()):
            if not source.startswith("build/"):
                continue
            now = sums.get(source) or (digest(source) if pathlib.Path(source).is_file() else "missing")
            if checksum != now:
                raise HandoffError(f"the sign-off run of {level} read another {source} than the one handed off: "
                                   f"run it again")
        state.append(f"sign-off {level}: {report.get('verdict')}, run folder build/signoff/{level}")
        if len({sums[f"build/signoff/{level}/parasitics/{corner}.spef"] for corner in CORNERS}) == 1:
            state.append(f"the SPEF of {level} is the same at every corner, because sign-off extracts "
                         f"with one set of RC rules")
    for corner, source in engine_parasitics().items():
        state.append(f"engine abstract at the {corner} corner: {source}")
    totals = json.loads(need(pathlib.Path(args.work) / "reports" / "ir_total.json").read_text())
    for net in NETS:
        item = totals["totals"][net]
        verdict = "met" if item["total_pct"] <= totals["limit_pct"] else "missed"
        state.append(f"IR drop {net} at {totals['scale']} times: {item['total_pct']:.3f}% against "
                     f"{totals['limit_pct']}%, {verdict}")
    if not args.power_dir:
        state.append("power by window on the routed netlists: not part of this hand-off "
                     "(HANDOFF_POWER_TARGET is empty); the power reports hold the sign-off workload window only")

    manifest = out / "MANIFEST"
    with open(manifest, "w") as handle:
        handle.write(f"# Surcova-SYRK hand-off\n# commit {commit_state()}\n")
        for line in state:
            handle.write(f"# {line}\n")
        handle.write("path\tsha256\tbytes\tstage\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    for line in state:
        print(f"state: {line}")
    print(f"collect: wrote {manifest} with {len(rows)} files")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Build the release hand-off views.")
    actions = parser.add_subparsers(dest="action", required=True)

    sdc = actions.add_parser("sdc", help="write each mode's constraints as one SDC")
    sdc.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    sdc.add_argument("--libs", required=True, help="slow Liberty files of the cells and SRAMs")
    sdc.add_argument("--tile-lib", default="build/syrk_tile/abstract/syrk_tile_slow.lib")
    sdc.add_argument("--out", default="build/handoff_work/sdc")

    reports = actions.add_parser("reports", help="write the power and IR reports and the top's drop maps")
    reports.add_argument("--ir-json", default="build/handoff_work/reports/ir_total.json")
    reports.add_argument("--tile-run", default="build/signoff/syrk_tile")
    reports.add_argument("--top-run", default="build/signoff/syrk_top")
    reports.add_argument("--annotate", default="convert", help="image command that labels the drop maps")
    reports.add_argument("--out", default="build/handoff_work/reports")

    manifest = actions.add_parser("collect", help="copy the views and write the manifest")
    manifest.add_argument("--out", default="build/handoff")
    manifest.add_argument("--work", default="build/handoff_work", help="folder of the SDC and reports")
    manifest.add_argument("--power-dir", default="", help="folder of the routed-netlist power reports")
    manifest.add_argument("--power-files", default="*.rpt *.txt *.json *.csv *.tsv *.png",
                          help="patterns of the files taken from that folder")
    manifest.add_argument("--power-stage", default="power by window on the routed netlists",
                          help="the stage that wrote that folder, for the manifest")

    parasitics = actions.add_parser("parasitics", help="choose the SPEF of each corner for the engine abstract")
    parasitics.add_argument("--level", default="syrk_top")
    parasitics.add_argument("--run", default="build/signoff/syrk_top", help="folder of the level's sign-off run")
    parasitics.add_argument("--out", default="build/syrk_top/abstract/parasitics.txt")

    args = parser.parse_args()
    try:
        return {"sdc": write_sdc, "reports": write_reports, "collect": collect,
                "parasitics": choose_parasitics}[args.action](args)
    except (HandoffError, ReportError, OSError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"handoff: FAILED: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
