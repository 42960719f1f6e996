#!/usr/bin/env python3
# Bump feed points for the top's IR analysis

import argparse
import pathlib
import re
import sys

PAD_POINTS = (-6.0, -3.0, 0.0, 3.0, 6.0)


def setting(text, name):
    return float(re.search(rf"^set {name} (\S+)", text, re.M).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="a DEF of the top from the floorplan on")
    arguments = parser.parse_args()

    # Read the die and the bump settings of the flow
    text = pathlib.Path(arguments.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    setup = pathlib.Path("flow/syrk_top/setup.tcl").read_text()
    pitch = setting(setup, "bump_pitch")
    offset = setting(setup, "bump_offset")
    gap = setting(setup, "bump_strap_gap")
    width = setting(setup, "bump_strap_width")

    # Put five points on the M9 strap of the bump's own net, under its pad
    sources = {"VDD": [], "VSS": []}
    column = 0
    x = die[0] + offset
    while x < die[2]:
        row = 0
        y = die[1] + offset
        while y < die[3]:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            side = -1 if net == "VDD" else 1
            strap_x = x + side * (gap + width) / 2
            for step in PAD_POINTS:
                sources[net].append((round(strap_x, 3), round(y + step, 3)))
            y += pitch
            row += 1
        x += pitch
        column += 1

    print(f"# Written by scripts/bump_sources.py from a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    for net, points in sources.items():
        items = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
        print(f"sources.{net} = [{items}]")
    print(f"bump_sources: {len(sources['VDD']) // len(PAD_POINTS)} VDD and "
          f"{len(sources['VSS']) // len(PAD_POINTS)} VSS bumps", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
