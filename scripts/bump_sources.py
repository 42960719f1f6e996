#!/usr/bin/env python3
# Bump feed points for the top's IR analysis

import argparse
import pathlib
import re
import sys


def setting(text, name):
    return float(re.search(rf"^set {name} (\S+)", text, re.M).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="a DEF of the top from the floorplan on")
    parser.add_argument("--vsrc", metavar="NET", help="write one net's points as x, y, size and volts for scripts/ir_trial.tcl")
    arguments = parser.parse_args()

    # Read the die and the bump settings of the flow
    text = pathlib.Path(arguments.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    setup = pathlib.Path("flow/syrk_top/setup.tcl").read_text()
    pitch = setting(setup, "bump_pitch")
    reach = setting(setup, "bump_reach")
    finger_width = setting(setup, "finger_width")
    finger_pitch = setting(setup, "finger_pitch")
    plate_gap = setting(setup, "plate_gap")
    plate_edge = setting(setup, "plate_edge")

    # Put points 3 um apart on each M9 finger of the bump's plate that lies
    # under the bump, as the plates of the power grid stage are laid out
    fingers = int((pitch - plate_gap - finger_width) / finger_pitch) + 1
    first = -(fingers - 1) * finger_pitch / 2
    steps = int(reach / 3.0)
    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    columns = round((die[2] - die[0]) / pitch)
    rows = round((die[3] - die[1]) / pitch)
    column = 0
    x = die[0] + (die[2] - die[0] - (columns - 1) * pitch) / 2
    while column < columns:
        row = 0
        y = die[1] + (die[3] - die[1] - (rows - 1) * pitch) / 2
        while row < rows:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps[net] += 1
            for finger in range(fingers):
                center = x + first + finger * finger_pitch
                left = center - finger_width / 2
                right = center + finger_width / 2
                if abs(center - x) > reach or left < die[0] + plate_edge or right > die[2] - plate_edge:
                    continue
                for step in range(-steps, steps + 1):
                    sources[net].append((round(center, 3), round(y + 3.0 * step, 3)))
            y += pitch
            row += 1
        x += pitch
        column += 1

    if arguments.vsrc:
        volts = 0.7 if arguments.vsrc == "VDD" else 0.0
        for x, y in sources[arguments.vsrc]:
            print(f"{x},{y},{finger_width},{volts}")
        return 0

    print(f"# Written by scripts/bump_sources.py from a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    for net, points in sources.items():
        items = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
        print(f"sources.{net} = [{items}]")
    print(f"bump_sources: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} points", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
