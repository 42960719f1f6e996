#!/usr/bin/env python3
# Flat timing table
import argparse
import pathlib
import re
import subprocess
import sys

VIEWS = ("flat", "abstract", "tile")
FIGURES = [(side, part) for side in ("setup", "hold") for part in ("all", "into", "out", "within")]
BEGIN = ".. begin: written by scripts/flat_timing.py"
END = ".. end: written by scripts/flat_timing.py"

HEADER = re.compile(r"^view (\w+) mode (\w+) corner (\w+) parasitic_drivers_missing (\d+) unloaded_inputs (\d+)$")
FIGURE = re.compile(r"^figure (setup|hold) (all|into|out|within) (-?\d+\.\d|none)$")
PATH = re.compile(r"^path (setup|hold) (-?\d+\.\d) (\S+) (\S+)$")
WORST = re.compile(r"^worst (setup|hold) (-?\d+\.\d) (\S+) (\S+)$")


class ReportError(Exception):
    pass


def read_report(path):
    """Parse one session's report; every line must be understood."""
    if not path.exists():
        raise ReportError(f"missing report {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"empty report {path}")
    header = HEADER.match(lines[0])
    if not header:
        raise ReportError(f"{path}:1: unparsed header: {lines[0]}")
    report = {"view": header[1], "mode": header[2], "corner": header[3],
              "missing": int(header[4]), "unloaded": int(header[5]), "figures": {}, "paths": [], "worst": {}}
    for number, line in enumerate(lines[1:], start=2):
        figure = FIGURE.match(line)
        path_line = PATH.match(line)
        worst = WORST.match(line)
        if worst:
            report["worst"][worst[1]] = (float(worst[2]), worst[3], worst[4])
        elif figure:
            value = None if figure[3] == "none" else float(figure[3])
            report["figures"][(figure[1], figure[2])] = value
        elif path_line:
            report["paths"].append((float(path_line[2]), path_line[1], path_line[3], path_line[4]))
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    absent = [f"{side} {part}" for side, part in FIGURES if (side, part) not in report["figures"]]
    if absent:
        raise ReportError(f"{path}: no figure for {', '.join(absent)}")
    if report["missing"]:
        raise ReportError(f"{path}: {report['missing']} drivers without parasitics")
    return report


def tile_mode(mode):
    return "shift" if mode == "shift" else "func"


def load(folder, modes, corners):
    reports = {}
    for corner in corners:
        for mode in modes:
            for view in VIEWS:
                name = f"{view}_{tile_mode(mode) if view == 'tile' else mode}_{corner}.rpt"
                reports[(view, mode, corner)] = read_report(folder / name)
    return reports


def cell(value):
    return "n/a" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted edits" if dirty else "")


def render(reports, modes, corners, label, command):
    lines = [BEGIN, ""]
    lines.append(f"Figures from ``{command}`` at commit {commit()}, on the {label}. "
                 "Slack is in ps. The flat view times the top with the tile's routed netlist and SPEF in every copy, "
                 "the abstract view times it with the tile's Liberty view of the same corner, "
                 "and the tile view times the tile alone with its own constraints (its func mode stands in for bist).")
    lines.append("")

    worst = []
    for mode in modes:
        for corner in corners:
            row = [mode, corner]
            for side in ("setup", "hold"):
                row += [cell(reports[(view, mode, corner)]["figures"][(side, "all")]) for view in VIEWS]
            worst.append(row)
    lines += ["Worst slack", "-----------", ""]
    lines += table(["Mode", "Corner", "Setup flat", "Setup abstract", "Setup tile",
                    "Hold flat", "Hold abstract", "Hold tile"], worst)
    lines.append("")

    for side in ("setup", "hold"):
        rows = []
        for mode in modes:
            for corner in corners:
                row = [mode, corner]
                for part in ("into", "out"):
                    row += [cell(reports[(view, mode, corner)]["figures"][(side, part)]) for view in VIEWS]
                rows.append(row)
        title = f"Boundary {side}"
        lines += [title, "-" * len(title), ""]
        lines += table(["Mode", "Corner", "Into flat", "Into abstract", "Into tile",
                        "Out flat", "Out abstract", "Out tile"], rows)
        lines.append("")

    rows = []
    for mode in modes:
        for corner in corners:
            row = [mode, corner]
            for side in ("setup", "hold"):
                row += [cell(reports[(view, mode, corner)]["figures"][(side, "within")]) for view in ("flat", "tile")]
            rows.append(row)
    lines += ["Within the tiles", "----------------", ""]
    lines.append("Paths from a tile register to a register of the same tile, which the abstract does not show.")
    lines.append("")
    lines += table(["Mode", "Corner", "Setup flat", "Setup tile", "Hold flat", "Hold tile"], rows)
    lines.append("")

    lines += ["Worst paths of the flat view", "----------------------------", "", "::", ""]
    for mode in modes:
        for corner in corners:
            for side in ("setup", "hold"):
                found = reports[("flat", mode, corner)]["worst"].get(side)
                if found:
                    slack, start, end = found
                    lines.append(f"   {mode:5} {corner:7} {side:5} {slack:8.1f}  {start} -> {end}")
    lines.append("")

    lines += ["Worst boundary paths", "--------------------", ""]
    lines.append("The ten worst paths into or out of a tile copy at each corner, in the flat view of the first mode.")
    lines.append("")
    for corner in corners:
        paths = sorted(reports[("flat", modes[0], corner)]["paths"])[:10]
        lines += [f"{modes[0]}, {corner}:", "", "::", ""]
        for slack, side, start, end in paths:
            lines.append(f"   {side:5} {slack:8.1f}  {start} -> {end}")
        lines.append("")
    lines.append(END)
    return lines


def write_record(record, lines):
    title = "Flat timing"
    text = record.read_text() if record.exists() else f"{title}\n{'=' * len(title)}\n\n{BEGIN}\n{END}\n"
    if BEGIN not in text or END not in text:
        raise ReportError(f"{record} has no generated section")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    record.write_text(head + "\n".join(lines) + tail)


def main():
    parser = argparse.ArgumentParser(description="Tabulate the flat timing sessions and write them into the run record.")
    parser.add_argument("folder", type=pathlib.Path, help="folder of the sessions' reports")
    parser.add_argument("--modes", default="func shift bist")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--label", default="routed top", help="what the top's netlist and SPEF are")
    parser.add_argument("--record", type=pathlib.Path, help="run record whose generated section is replaced")
    parser.add_argument("--command", default="make flat-timing")
    args = parser.parse_args()

    modes = args.modes.split()
    corners = args.corners.split()
    try:
        reports = load(args.folder, modes, corners)
        lines = render(reports, modes, corners, args.label, args.command)
        if args.record:
            write_record(args.record, lines)
    except ReportError as error:
        print(f"flat timing: {error}")
        return 1

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
