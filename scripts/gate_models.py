#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import re
import sys

import scan_shift


def main():
    parser = argparse.ArgumentParser(description="Write functional models, from Liberty, of the cells a netlist uses.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--also", action="append", default=[], help="a cell to model beside those of the netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
    used.update(args.also)
    scan_shift.write_cell_models(scan_shift.liberty_cells(args.libs), used, args.output)
    print(f"gate_models: {len(used)} cell models in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
