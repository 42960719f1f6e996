#!/usr/bin/env python3
# SAIF reading and window arithmetic

import argparse
import pathlib
import re
import sys

NET = re.compile(r"^\((\S+)((?:\s+\(T[A-Z0-9]+ \d+\))+)\s*\)$")
FIELD = re.compile(r"\((T[A-Z0-9]+) (\d+)\)")
HEADER = re.compile(r'^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DATE|DIVIDER|TIMESCALE|DURATION)\b(.*)\)$')
UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class SaifError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def timescale_ps(text):
    found = re.fullmatch(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*", text)
    if not found:
        raise SaifError(f"unparsed TIMESCALE {text.strip()}")
    return int(found[1]) * UNITS[found[2]]


def classify(line):
    """Kind and content of one stripped SAIF line."""
    if not line or line.startswith("//"):
        return "skip", None
    if line == "(SAIFILE":
        return "open", None
    if line == ")":
        return "close", None
    if line == "(NET":
        return "net_block", None
    if line.startswith("(INSTANCE"):
        parts = line.split(None, 2)
        if len(parts) < 2:
            raise SaifError(f"unparsed INSTANCE line: {line}")
        return "instance", unescape(parts[-1])
    header = HEADER.match(line)
    if header:
        return "header", (header[1], header[2].strip())
    net = NET.match(line)
    if net:
        fields = {key: int(value) for key, value in FIELD.findall(net[2])}
        return "net", (unescape(net[1]), fields)
    raise SaifError(f"unparsed SAIF line: {line}")


def read_saif(path):
    """Header and {(instance path, net): fields} of a SAIF file; every line must be understood."""
    header = {}
    nets = {}
    stack = []
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            try:
                kind, value = classify(raw.strip())
            except SaifError as error:
                raise SaifError(f"{path}:{number}: {error}")
            if kind == "header":
                header[value[0]] = value[1]
            elif kind in ("instance", "net_block"):
                stack.append(value)
            elif kind == "close" and stack:
                stack.pop()
            elif kind == "net":
                scope = "/".join(name for name in stack if name is not None)
                nets[(scope, value[0])] = value[1]
    if "DURATION" not in header or not nets:
        raise SaifError(f"{path}: no DURATION or no nets")
    return header, nets


def subtract(early, late, output, window_ps):
    """Write the activity of early minus late, the runs that started their dump at the window start and
    end. Both must come from the same design and run, so every line pairs and no count falls."""
    lines = 0
    toggles = 0
    duration_ps = None
    scale = None
    with open(early) as first, open(late) as second, open(output, "w") as out:
        for number, (raw_first, raw_second) in enumerate(zip(first, second), start=1):
            where = f"{early}:{number}"
            kind, value = classify(raw_first.strip())
            other_kind, other = classify(raw_second.strip())
            if kind != other_kind:
                raise SaifError(f"{where}: the two dumps differ in structure")
            if kind == "net":
                if value[0] != other[0] or value[1].keys() != other[1].keys():
                    raise SaifError(f"{where}: net {value[0]} pairs with {other[0]}")
                fields = {}
                for key, count in value[1].items():
                    fields[key] = count - other[1][key]
                    if fields[key] < 0:
                        raise SaifError(f"{where}: {key} of {value[0]} falls from {count} to {other[1][key]}")
                span = sum(count for key, count in fields.items() if key in ("T0", "T1", "TX", "TZ"))
                if duration_ps is not None and span != duration_ps:
                    raise SaifError(f"{where}: {value[0]} spans {span} of a {duration_ps} window")
                toggles += fields.get("TC", 0)
                body = " ".join(f"({key} {count})" for key, count in fields.items())
                indent = raw_first[:len(raw_first) - len(raw_first.lstrip())]
                out.write(f"{indent}({raw_first.strip()[1:].split()[0]} {body})\n")
                lines += 1
                continue
            if kind == "header" and value[0] == "TIMESCALE":
                scale = timescale_ps(value[1])
            if kind == "header" and value[0] == "DURATION":
                if scale is None:
                    raise SaifError(f"{where}: DURATION before TIMESCALE")
                duration_ps = int(value[1]) - int(other[1])
                if abs(duration_ps * scale - window_ps) > scale:
                    raise SaifError(f"{where}: the dumps differ by {duration_ps * scale:.0f} ps, not the window's {window_ps:.0f} ps")
                out.write(f"(DURATION {duration_ps})\n")
                continue
            if raw_first.strip() != raw_second.strip():
                raise SaifError(f"{where}: the two dumps differ: {raw_first.strip()} against {raw_second.strip()}")
            out.write(raw_first)
        if first.readline() or second.readline():
            raise SaifError(f"{early} and {late} differ in length")
    if duration_ps is None or lines == 0:
        raise SaifError(f"{early}: no DURATION or no nets")
    return {"nets": lines, "toggles": toggles, "duration": duration_ps}


def main():
    parser = argparse.ArgumentParser(description="Write the activity between the starts of two dumps of one run.")
    parser.add_argument("early")
    parser.add_argument("late")
    parser.add_argument("output")
    parser.add_argument("--window-ps", type=float, required=True)
    args = parser.parse_args()
    try:
        stats = subtract(args.early, args.late, args.output, args.window_ps)
    except SaifError as error:
        print(f"saif window: {error}")
        return 1
    print(f"saif window: {stats['nets']} nets, {stats['toggles']} toggles over {stats['duration']} time units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
