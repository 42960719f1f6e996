#!/usr/bin/env python3
# SLVT and clock-gated flop shares of a netlist

import argparse
import re
import sys

from pending import judge, read_pending

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)\w*")


def read_netlist(text):
    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append((master, name, pins))
    return cells


def gated_flops(cells):
    # Map each net to the cell output that drives it
    drivers = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q"):
                drivers[net] = (master, pins)

    # Follow a flop's clock through buffers and inverters to a clock gate
    def gated(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return False
            master, pins = driver
            if CLOCK_GATE.match(master):
                return True
            if not BUFFER.match(master):
                return False
            net = pins.get("A", "")
        return False

    return [(name, gated(pins.get("CLK", ""))) for master, name, pins in cells if FLOP.match(master)]


def shares(cells):
    standard = [master for master, _, _ in cells if STANDARD_CELL.search(master) and not PHYSICAL.match(master)]
    slvt = [master for master in standard if master.endswith("_SL")]
    flops = gated_flops(cells)
    return {
        "cells": len(standard),
        "slvt": len(slvt),
        "flops": len(flops),
        "gated": sum(1 for _, behind_gate in flops if behind_gate),
    }


def register_path(name):
    # Split a flat flop name into its instances and the register's own name
    parts = name.lstrip("\\").split(".")
    register = re.split(r"[\[$]", parts[-1])[0]
    return parts[:-1] + [register]


def ungated_by_prefix(cells, depth):
    counts = {}
    for name, behind_gate in gated_flops(cells):
        prefix = ".".join(register_path(name)[:depth])
        total, free = counts.get(prefix, (0, 0))
        counts[prefix] = (total + 1, free + (0 if behind_gate else 1))
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count SLVT cells and flops behind clock gates in a netlist and hold them to their limits.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--min-gated-pct", type=float, default=95.0)
    parser.add_argument("--key", help="name of the level in pending keys, e.g. top")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--list", type=int, metavar="DEPTH",
                        help="also list the flops outside a clock gate by the first DEPTH names of their path")
    args = parser.parse_args()

    print(f"reading {args.netlist}")
    with open(args.netlist) as handle:
        cells = read_netlist(handle.read())
    figures = shares(cells)

    # List the free flops by prefix, most first
    if args.list:
        counts = ungated_by_prefix(cells, args.list)
        print(f"{'ungated':>8} {'flops':>8}  prefix")
        for prefix, (total, free) in sorted(counts.items(), key=lambda item: (-item[1][1], item[0])):
            if free:
                print(f"{free:8d} {total:8d}  {prefix}")
    if figures["cells"] == 0 or figures["flops"] == 0:
        print(f"FAIL  no standard cells or no flops found in {args.netlist}")
        return 1

    slvt_pct = 100.0 * figures["slvt"] / figures["cells"]
    gated_pct = 100.0 * figures["gated"] / figures["flops"]
    pending = read_pending(args.pending) if args.key else {}
    prefix = f"cell_shares_{args.key}" if args.key else "cell_shares"
    failures = judge(f"{prefix}_slvt", slvt_pct <= args.max_slvt_pct,
                     f"SLVT {figures['slvt']} of {figures['cells']} cells, {slvt_pct:.1f}% <= {args.max_slvt_pct}%", pending)
    failures += judge(f"{prefix}_gated", gated_pct >= args.min_gated_pct,
                      f"{figures['gated']} of {figures['flops']} flops behind a clock gate, {gated_pct:.1f}% >= {args.min_gated_pct}%", pending)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
