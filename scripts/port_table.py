#!/usr/bin/env python3
"""Port path slacks of the flow's views against sign-off's, as an RST table."""
import argparse
import csv
import sys

SIDES = {"setup": ("max", "slow", "SS"), "hold": ("min", "fast", "FF")}


def signoff_slacks(tsv_path, ports):
    """Worst slack at sign-off of each (port, side), from one corner's sta.tsv."""
    found = {}
    with open(tsv_path, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row or row[0] != "slack" or len(row) < 7:
                continue
            side = "setup" if row[1] == "max" else "hold"
            slack_ps = float(row[4]) * 1000.0
            for port in (row[5], row[6]):
                if port in ports:
                    key = (port, side)
                    found[key] = min(found.get(key, slack_ps), slack_ps)
    return found


def flow_slacks(report_path):
    """Worst slack of each (port, side, corner) from a ports.txt of the flow."""
    found = {}
    with open(report_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 5 or words[0] != "port":
                continue
            if words[4] == "none":
                continue
            corner = {"default": None}.get(words[3], words[3])
            found[(words[1], words[2], corner)] = float(words[4])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-slow", required=True, help="sta.tsv of sign-off at SS")
    parser.add_argument("--signoff-fast", required=True, help="sta.tsv of sign-off at FF")
    parser.add_argument("--view", action="append", nargs=2, metavar=("LABEL", "PORTS_TXT"), required=True)
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()

    print("reading sign-off slacks", file=sys.stderr)
    signoff = {}
    signoff.update({k: v for k, v in signoff_slacks(arguments.signoff_slow, set(arguments.ports)).items() if k[1] == "setup"})
    signoff.update({k: v for k, v in signoff_slacks(arguments.signoff_fast, set(arguments.ports)).items() if k[1] == "hold"})
    views = [(label, flow_slacks(path)) for label, path in arguments.view]

    header = ["Port", "Check", "Sign-off"] + [label for label, _ in views] + [f"{label} - sign-off" for label, _ in views]
    rows = []
    missing = 0
    for port in arguments.ports:
        for side, (_, corner, tag) in SIDES.items():
            reference = signoff.get((port, side))
            cells = [port, f"{side} {tag}", "n/a" if reference is None else f"{reference:.2f}"]
            values = []
            for label, found in views:
                value = found.get((port, side, corner))
                if value is None:
                    value = found.get((port, side, None))
                values.append(value)
                cells.append("n/a" if value is None else f"{value:.2f}")
            for value in values:
                if value is None or reference is None:
                    cells.append("n/a")
                    missing += 1
                else:
                    cells.append(f"{value - reference:+.2f}")
            rows.append(cells)
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    if missing:
        print(f"port table: {missing} cells without a figure", file=sys.stderr)
        return 1
    print(f"port table: {len(rows)} rows", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
