#!/usr/bin/env python3
# Netlist copy for equivalence
import argparse
import re
import sys


def drop_ports(text, top, ports):
    """Turn the given outputs of module top into plain wires."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"equiv_netlist: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"equiv_netlist: {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"equiv_netlist: no output declaration of {port} in {top}")
    return text[:header.start()] + f"module {top} ({kept});" + body + text[body_end:]


def swap_cell(text, old, new):
    """Give the first instance of master old the master new, for a check that must fail."""
    match = re.search(r"^(\s*)" + re.escape(old) + r"(\s+)(\S+)", text, re.M)
    if not match:
        raise SystemExit(f"equiv_netlist: no instance of {old}")
    print(f"equiv_netlist: instance {match.group(3)} changed from {old} to {new}")
    return text[:match.start()] + match.group(1) + new + match.group(2) + match.group(3) + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some outputs of its top made into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop", action="append", default=[], help="output port to take off")
    parser.add_argument("--swap", nargs=2, metavar=("OLD", "NEW"), help="change the master of one cell")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    text = drop_ports(text, args.top, args.drop)
    if args.swap:
        text = swap_cell(text, *args.swap)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"equiv_netlist: {args.output} written without {' '.join(args.drop) or 'any port'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
