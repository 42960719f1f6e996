#!/usr/bin/env python3
# Static drop of tile and top together

import argparse
import csv
import json
import pathlib
import re
import sys

from pending import judge, read_pending

NETS = ("VDD", "VSS")
MACRO_CELL = re.compile(r"^(fakeram|fakeregfile)\w*$")
BLOCK_CELL = "syrk_tile"
LOG_FIELDS = {
    "power_w": r"Total power\s*:\s*(\S+)\s*W",
    "supply_v": r"Supply voltage\s*:\s*(\S+)\s*V",
    "worst_v": r"Worstcase voltage\s*:\s*(\S+)\s*V",
    "worst_drop_v": r"Worstcase IR drop\s*:\s*(\S+)\s*V",
    "average_drop_v": r"Average IR drop\s*:\s*(\S+)\s*V",
    "drop_pct": r"Percentage drop\s*:\s*(\S+)\s*%",
}


class ReportError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    return path


def read_log(path):
    text = need(path).read_text(errors="replace")
    if "SCRIPT FINISHED" not in text:
        raise ReportError(f"{path}: the analysis did not finish")
    figures = {}
    for key, pattern in LOG_FIELDS.items():
        match = re.search(pattern, text)
        if not match:
            raise ReportError(f"{path}: no line for {key}")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise ReportError(f"{path}: unreadable {key} '{match.group(1)}'") from None
    return figures


def read_voltages(path, ground, count):
    """Worst drop of every instance terminal in a voltage table, most first."""
    worst = {}
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[0] != "Instance" or header[-1] != "Voltage":
            raise ReportError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise ReportError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            try:
                volts = float(row[-1])
                x, y = float(row[3]), float(row[4])
            except ValueError:
                raise ReportError(f"{path}:{number}: unreadable row {row}") from None
            name = row[0].replace("\\", "")
            drop = volts if ground else -volts
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, x, y)
    if not worst:
        raise ReportError(f"{path}: no rows")
    return sorted(((drop, name, x, y) for name, (drop, x, y) in worst.items()), reverse=True)[:count], worst


def read_watts(path):
    """Instance powers in watts that the analysis was given."""
    for line in need(path).read_text(errors="replace").splitlines():
        if line.startswith("set ::so::watts [list "):
            words = re.findall(r'"((?:[^"\\]|\\.)*)"', line)
            if len(words) % 2:
                raise ReportError(f"{path}: odd power list")
            try:
                return {words[i].replace("\\", ""): float(words[i + 1]) for i in range(0, len(words), 2)}
            except ValueError:
                raise ReportError(f"{path}: unreadable power in the list") from None
    raise ReportError(f"{path}: no instance power list")


def read_liberty_powers(path):
    """Macro and hardened block instances with their Liberty power in watts."""
    powers = {}
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if not header or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ReportError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise ReportError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            if MACRO_CELL.match(row[1]) or row[1] == BLOCK_CELL:
                try:
                    powers[row[0]] = (row[1], float(row[-1]))
                except ValueError:
                    raise ReportError(f"{path}:{number}: unreadable power {row[-1]}") from None
    return powers


def read_level(run, level, count):
    run = pathlib.Path(run)
    report = json.loads(need(run / "report.json").read_text())
    if report.get("name") != level:
        raise ReportError(f"{run}/report.json is the run of {report.get('name')}, not of {level}")
    figures = report.get("figures", {})
    window = [figures.get(key) for key in ("bench_window_start_ns", "bench_window_end_ns", "workload_ns")]
    if None in window or not isinstance(figures.get("power_mw"), (int, float)):
        raise ReportError(f"{run}/report.json has no workload window or power")

    # Each rail's log, worst points and powers
    rails = {}
    for net in NETS:
        log = read_log(run / "ir" / f"{net}.log")
        worst, terminals = read_voltages(run / "ir" / f"{net}.voltage.csv", net == "VSS", count)

        # Take the drop from the table, to more places than the log prints
        drop_v = worst[0][0] if net == "VSS" else log["supply_v"] + worst[0][0]
        if abs(drop_v - log["worst_drop_v"]) > 0.006 * log["worst_drop_v"] + 1e-6:
            raise ReportError(f"{run}/ir/{net}: worst drop {drop_v:.6f} V in the table against "
                              f"{log['worst_drop_v']} V in the log")
        worst = [(name, x, y, item if net == "VSS" else log["supply_v"] + item) for item, name, x, y in worst]
        tiles = {name: (terminal[0] if net == "VSS" else log["supply_v"] + terminal[0])
                 for name, terminal in terminals.items() if name.startswith("u_tile")}
        rails[net] = {"log": log, "drop_v": drop_v, "worst": worst, "tiles": tiles,
                      "watts": read_watts(run / "ir" / f"{net}.tcl")}

    # Liberty and counted power of each macro instance
    liberty = read_liberty_powers(run / "power" / "instances.tsv")
    macros = {}
    for instance, (cell, liberty_w) in sorted(liberty.items()):
        counted = [rails[net]["watts"].get(instance) for net in NETS]
        if None in counted:
            raise ReportError(f"{run}/ir: no power for {instance}")
        item = macros.setdefault(cell, {"count": 0, "liberty_w": [], "counted_w": []})
        item["count"] += 1
        item["liberty_w"].append(liberty_w)
        item["counted_w"].append(counted)
    return {"level": level, "verdict": report.get("verdict"), "window": window, "rails": rails, "macros": macros,
            "power_w": figures["power_mw"] / 1e3}


def span(values):
    low, high = min(values), max(values)
    return f"{1e3 * low:.2f}" if abs(high - low) < 5e-6 else f"{1e3 * low:.2f} to {1e3 * high:.2f}"


def print_level(figures, tile_power_w=None):
    start, end, length = figures["window"]
    print(f"{figures['level']}: sign-off verdict {figures['verdict']}, {1e3 * figures['power_w']:.1f} mW "
          f"over the workload window {start:.1f} to {end:.1f} ns ({length:.1f} ns)")
    for net in NETS:
        rail = figures["rails"][net]
        supply = figures["rails"]["VDD"]["log"]["supply_v"]
        name, x, y, _ = rail["worst"][0]
        print(f"  {net}: worst drop {1e3 * rail['drop_v']:.3f} mV ({100 * rail['drop_v'] / supply:.3f}%), "
              f"average {1e3 * rail['log']['average_drop_v']:.3f} mV, at {name} ({x:.1f}, {y:.1f} um)")
        if rail["tiles"]:
            tile, drop = max(rail["tiles"].items(), key=lambda item: item[1])
            print(f"  {net}: worst drop at a tile's supply node {1e3 * drop:.3f} mV ({tile})")
    if not figures["macros"]:
        print("  macros: none")
    for cell, item in figures["macros"].items():
        vdd = [pair[0] for pair in item["counted_w"]]
        vss = [pair[1] for pair in item["counted_w"]]
        added = [counted - liberty for counted, liberty in zip(vdd, item["liberty_w"])]
        same = "" if vdd == vss else f", VSS {span(vss)} mW"
        if cell == BLOCK_CELL and tile_power_w is not None:
            print(f"  {cell} x{item['count']}: counted {span(vdd)} mW{same}, "
                  f"against {1e3 * tile_power_w:.2f} mW in the tile's own run")
            continue
        print(f"  {cell} x{item['count']}: Liberty {span(item['liberty_w'])} mW, counted {span(vdd)} mW "
              f"(added {span(added)} mW){same}")


def main():
    parser = argparse.ArgumentParser(description="Add the tile's and the top's static drop on each rail, "
                                                 "scale the sum to a higher power and hold it to a limit.")
    parser.add_argument("tile_run", help="sign-off run folder of syrk_tile")
    parser.add_argument("top_run", help="sign-off run folder of syrk_top")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the sign-off workload's")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit on the scaled sum, percent of the supply")
    parser.add_argument("--worst", type=int, default=10, help="worst instances kept for --json")
    parser.add_argument("--json", type=pathlib.Path, help="write the figures to this file")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read both runs
    levels = []
    try:
        for run, level in ((args.tile_run, "syrk_tile"), (args.top_run, "syrk_top")):
            print(f"reading {run}", flush=True)
            levels.append(read_level(run, level, args.worst))
    except (ReportError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL  {error}")
        return 2
    tile, top = levels
    supplies = {level["rails"]["VDD"]["log"]["supply_v"] for level in levels}
    if len(supplies) != 1:
        print(f"FAIL  the runs have different supplies: {sorted(supplies)} V")
        return 2
    supply = supplies.pop()
    print_level(tile)
    print_level(top, tile["power_w"])

    # Add, scale and judge each rail
    pending = read_pending(args.pending)
    failures = 0
    totals = {}
    for net in NETS:
        tile_v = tile["rails"][net]["drop_v"]
        top_v = top["rails"][net]["drop_v"]
        total_v = args.scale * (tile_v + top_v)
        total_pct = 100 * total_v / supply
        totals[net] = {"tile_mv": 1e3 * tile_v, "top_mv": 1e3 * top_v, "total_mv": 1e3 * total_v,
                       "total_pct": total_pct}
        failures += judge(f"ir_total_{net}", total_pct <= args.limit_pct,
                          f"{net} {args.scale} x ({1e3 * tile_v:.3f} + {1e3 * top_v:.3f}) mV = {1e3 * total_v:.3f} mV, "
                          f"{total_pct:.3f}% of {supply} V <= {args.limit_pct}%", pending)

    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps({
            "scale": args.scale, "limit_pct": args.limit_pct, "supply_v": supply, "totals": totals,
            "levels": [{key: level[key] for key in ("level", "verdict", "window", "power_w", "macros")} |
                       {"rails": {net: {key: rail[key] for key in ("log", "drop_v", "worst", "tiles")}
                                  for net, rail in level["rails"].items()}} for level in levels],
        }, indent=1) + "\n")
        print(f"wrote {args.json}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
