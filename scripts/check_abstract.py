#!/usr/bin/env python3
# Engine abstract against the routed top and its sign-off timing

import argparse
import csv
import os
import pathlib
import re
import shlex
import subprocess
import sys

SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
BLOCKED = [f"M{number}" for number in range(1, 9)]
CORNERS = {"slow": ("SS", "setup"), "fast": ("FF", "hold")}


class CheckError(Exception):
    pass


def def_pins(path):
    """Pin name: direction and the layer of each shape, from the PINS section of a DEF."""
    pins, name, inside = {}, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END PINS"):
                return pins
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                pins[name] = {"direction": "", "layers": []}
            if name is None:
                continue
            if "DIRECTION" in words:
                pins[name]["direction"] = words[words.index("DIRECTION") + 1]
            pins[name]["layers"] += re.findall(r"LAYER (\S+)", line)
    raise CheckError(f"{path} has no complete PINS section")


def lef_shapes(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path} lists no shape")
    return rows


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 1e-6 and height > 1e-6


def check_lef(shapes, pins, die):
    """Findings of the LEF read back against the DEF: a list of faults, empty when it matches."""
    faults = []
    lef = {}
    for row in shapes:
        if row["kind"] == "pin":
            item = lef.setdefault(row["name"], {"direction": row["direction"], "use": row["use"], "layers": []})
            item["layers"].append(row["layer"])
    signal = {name for name in pins if name not in SUPPLY}
    if set(lef) - set(SUPPLY) != signal:
        missing = sorted(signal - set(lef))[:5]
        extra = sorted(set(lef) - set(SUPPLY) - signal)[:5]
        faults.append(f"signal pins differ from the DEF: missing {missing}, extra {extra}")
    for name in sorted(signal & set(lef)):
        if sorted(set(lef[name]["layers"])) != sorted(set(pins[name]["layers"])):
            faults.append(f"pin {name} on {sorted(set(lef[name]['layers']))} in the LEF, "
                          f"{sorted(set(pins[name]['layers']))} in the DEF")
        if lef[name]["direction"] != pins[name]["direction"]:
            faults.append(f"pin {name} is {lef[name]['direction']} in the LEF, {pins[name]['direction']} in the DEF")
    for name, use in SUPPLY.items():
        if name not in lef:
            faults.append(f"supply pin {name} is missing")
            continue
        if lef[name]["use"] != use:
            faults.append(f"supply pin {name} is {lef[name]['use']}, not {use}")
        if len(lef[name]["layers"]) != len(pins.get(name, {}).get("layers", [])):
            faults.append(f"supply pin {name} has {len(lef[name]['layers'])} shapes in the LEF, "
                          f"{len(pins.get(name, {}).get('layers', []))} in the DEF")

    # Check the obstructions, every layer up to M8 over the whole die and M9 around the bump fingers
    obstructions = {}
    for row in shapes:
        if row["kind"] == "obs":
            obstructions.setdefault(row["layer"], []).append(tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
    for layer in BLOCKED:
        boxes = obstructions.get(layer, [])
        if not any(box[0] <= die[0] and box[1] <= die[1] and box[2] >= die[2] and box[3] >= die[3] for box in boxes):
            faults.append(f"{layer} is not obstructed over the whole die")
    fingers = [tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")) for row in shapes
               if row["kind"] == "pin" and row["name"] in SUPPLY and row["layer"] == "M9"]
    plates = obstructions.get("M9", [])
    if not plates:
        faults.append("M9 has no obstruction")
    covered = [finger for finger in fingers if any(overlap(finger, box) for box in plates)]
    if covered:
        faults.append(f"{len(covered)} supply pins on M9 lie under an M9 obstruction, the first at {covered[0]}")
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in plates + fingers)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if plates and abs(area - die_area) > 1e-3 * die_area:
        faults.append(f"M9 obstructions and supply pins cover {area:.1f} um2 of the die's {die_area:.1f} um2")
    summary = {
        "signal pins": len(set(lef) - set(SUPPLY)),
        "signal pins in the DEF": len(signal),
        "supply pin shapes": {name: len(lef.get(name, {}).get("layers", [])) for name in SUPPLY},
        "obstructed layers": sorted(obstructions, key=lambda layer: (len(layer), layer)),
        "M9 obstruction rectangles": len(plates),
    }
    return faults, summary


def signoff_timing(path, ports):
    """Worst slack of each port in a sign-off timing table, and the clock arrival at each reference register."""
    slack, reference, sinks = {}, {}, {}
    with open(path, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row[0] == "slack" and len(row) >= 7:
                kind, value, end, start = row[2], float(row[4]), row[5], row[6]
                port = start if kind in ("setup", "hold") else end if kind.startswith("output") else None
                if port in ports:
                    check = kind.split()[-1]
                    slack[(port, check)] = min(slack.get((port, check), value), value)
            elif row[0] == "sdc" and row[1] == "set_input_delay" and "-reference_pin" in row:
                clock = row[row.index("-clock") + 1].removeprefix("clocks:")
                reference.setdefault(clock, row[row.index("-reference_pin") + 1].removeprefix("pins:"))
            elif row[0] == "sink" and len(row) == 4:
                sinks[row[2]] = float(row[3])
    arrival = {}
    for clock, pin in reference.items():
        if pin not in sinks:
            raise CheckError(f"{path}: no clock arrival at the reference register {pin} of {clock}")
        arrival[clock] = 1e3 * sinks[pin]
    return {key: 1e3 * value for key, value in slack.items()}, arrival


def main():
    parser = argparse.ArgumentParser(description="Check the engine abstract against the routed top.")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--views", default="build/syrk_top/abstract")
    parser.add_argument("--def", dest="def_file", default="build/syrk_top/final.def")
    parser.add_argument("--signoff", default="build/signoff/syrk_top", help="the top's sign-off run")
    parser.add_argument("--ports", required=True, help="ports whose timing is compared")
    parser.add_argument("--driver-libs", required=True, help="corner:file pairs of the port driver's library")
    parser.add_argument("--tolerance", type=float, default=30.0, help="largest slack difference in ps")
    parser.add_argument("--out", default="build/abstract_check")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = args.ports.split()
    drivers = dict(item.split(":", 1) for item in args.driver_libs.split())
    faults, lines = [], []
    try:
        pins = def_pins(args.def_file)
        numbers, unit = None, None
        with open(args.def_file) as handle:
            for line in handle:
                if line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if line.startswith("UNITS DISTANCE MICRONS"):
                    unit = float(line.split()[3])
                if line.startswith("COMPONENTS"):
                    break
        if not numbers or not unit:
            raise CheckError(f"{args.def_file} gives no DIEAREA or units before its COMPONENTS")
        die = [value / unit for value in numbers]
        print(f"check abstract: {len(pins)} pins in {args.def_file}", flush=True)

        # Run one router session for each corner: the LEF read back and the wrapper timed
        timing = {}
        for corner, (key, check) in CORNERS.items():
            slack, arrival = signoff_timing(pathlib.Path(args.signoff) / "timing" / "func" / key / "sta.tsv", ports)
            environment = dict(os.environ, CHECK_VIEWS=args.views, CHECK_CORNER=corner, CHECK_OUT=str(out),
                               CHECK_PORTS=" ".join(ports), CHECK_DRIVER_LIBS=drivers[corner],
                               CHECK_ARRIVAL=" ".join(f"{clock} {value:.2f}" for clock, value in arrival.items()))
            log = out / f"{corner}.log"
            print(f"check abstract: timing the wrapper at {key}, budgets from "
                  + ", ".join(f"{clock} {value:.1f} ps" for clock, value in arrival.items()), flush=True)
            with open(log, "w") as handle:
                result = subprocess.run(shlex.split(args.tool) + ["flow/lib/abstract_check.tcl"], env=environment,
                                        stdout=handle, stderr=subprocess.STDOUT)
            table = out / f"slack_{corner}.tsv"
            if result.returncode != 0 or not table.is_file():
                raise CheckError(f"the router session at {key} failed (exit {result.returncode}), log {log}")
            with open(table, newline="") as handle:
                rows = {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}
            for port in ports:
                if port not in rows or (port, check) not in slack:
                    raise CheckError(f"no {check} slack of {port} at {key} in the wrapper or in sign-off")
                timing[(port, key)] = (check, slack[(port, check)], float(rows[port][f"{check}_ps"]))

        # Compare the LEF with the DEF
        lef_faults, summary = check_lef(lef_shapes(out / "lef.tsv"), pins, die)
        faults += lef_faults
        lines.append("LEF read back against the DEF")
        for label, value in summary.items():
            lines.append(f"  {label}: {value}")

        # Compare the wrapper's port slacks with sign-off's
        lines += ["", "Port slack in ps: sign-off of the routed top against the wrapper with the engine's view",
                  f"  {'port':<16} {'corner':<6} {'check':<6} {'sign-off':>9} {'view':>9} {'view - sign-off':>16}"]
        for (port, key), (check, signoff, view) in timing.items():
            difference = view - signoff
            mark = "" if abs(difference) <= args.tolerance else "  over the tolerance"
            lines.append(f"  {port:<16} {key:<6} {check:<6} {signoff:9.1f} {view:9.1f} {difference:16.1f}{mark}")
            if mark:
                faults.append(f"{port} {check} at {key}: the view gives {view:.1f} ps, sign-off {signoff:.1f} ps")
    except (CheckError, OSError, KeyError, ValueError) as error:
        faults.append(str(error))

    lines += ["", f"Tolerance {args.tolerance} ps"] + [f"FAULT: {fault}" for fault in faults]
    lines.append("check abstract: " + ("FAILED" if faults else "passed"))
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
