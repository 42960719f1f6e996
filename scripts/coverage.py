#!/usr/bin/env python3
# RTL line and branch coverage
import argparse
import collections
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
THRESHOLD = 90.0

TOP_RUNS = ["workload", "quarter", "idle", "backpressure", "stalls", "small",
            "special", "backtoback", "resets", "ahb", "bist"]
TOP_BENCH = ["tb/syrk_tb_ahb.sv", "tb/syrk_tb_tap.sv", "tb/syrk_tb_source.sv",
             "tb/syrk_tb_sink.sv", "tb/syrk_tb.sv"]

# Benches on a few units take a short file list. The TAP bench brings its own
# macro models, which would clash with sim/macros.
SHORT_FILES = {
    "regs": ["rtl/syrk_sync.sv", "rtl/syrk_reset_sync.sv", "rtl/syrk_clock_gate.sv", "rtl/syrk_clkrst.sv",
             "rtl/syrk_ahb.sv", "rtl/syrk_regs.sv"],
    "tap": ["rtl/syrk_sync.sv", "rtl/syrk_reset_sync.sv", "rtl/syrk_clock_gate.sv", "rtl/syrk_clkrst.sv",
            "rtl/syrk_tap.sv", "rtl/syrk_mbist.sv", "rtl/syrk_sram_sp256.sv", "rtl/syrk_rf_128.sv",
            "rtl/syrk_rf_64.sv", "sim/macros/fakeregfile_128x64.v"],
    "regs_wait": ["rtl/syrk_sync.sv", "rtl/syrk_reset_sync.sv", "rtl/syrk_clock_gate.sv", "rtl/syrk_clkrst.sv",
                  "rtl/syrk_ahb.sv", "rtl/syrk_regs.sv"],
    "rereset": ["rtl/syrk_sync.sv", "rtl/syrk_reset_sync.sv", "rtl/syrk_clock_gate.sv", "rtl/syrk_clkrst.sv",
                "rtl/syrk_ahb.sv", "rtl/syrk_regs.sv"],
    "tap_pause": ["rtl/syrk_sync.sv", "rtl/syrk_tap.sv"],
    "reset_sync": ["rtl/syrk_reset_sync.sv"],
}
UNIT_EXTRA = {"spine": ["tb/unit/syrk_tile_model.sv"]}
UNIT_BENCHES = ["tile", "slicer", "fpacc", "spine", "regs", "regs_wait", "rereset", "tap", "tap_pause", "reset_sync", "top_smoke"]


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def cell_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not path.is_file():
        raise SystemExit(f"coverage: kit cell models not found at {path} (set FLOW_HOME)")
    return str(path)


def rtl_files():
    packages = sorted(str(p.relative_to(ROOT)) for p in ROOT.glob("rtl/*_pkg.sv"))
    units = sorted(str(p.relative_to(ROOT)) for p in ROOT.glob("rtl/*.sv") if not p.name.endswith("_pkg.sv"))
    macros = sorted(str(p.relative_to(ROOT)) for p in ROOT.glob("sim/macros/*.v"))
    return packages + units + macros


def bench_sources(bench):
    if bench == "top":
        return rtl_files() + TOP_BENCH
    if bench == "top_smoke":
        return rtl_files() + ["tb/syrk_tb_ahb.sv", "tb/unit/syrk_top_smoke_tb.sv"]
    if bench in SHORT_FILES:
        return SHORT_FILES[bench] + [f"tb/unit/syrk_{bench}_tb.sv"]
    return rtl_files() + UNIT_EXTRA.get(bench, []) + [f"tb/unit/syrk_{bench}_tb.sv"]


def build(bench, out, threads):
    top = "syrk_tb" if bench == "top" else f"syrk_{bench}_tb"
    obj = out / "obj" / bench
    sources = bench_sources(bench) + [cell_models()]

    # Skip the build when no source has changed since the last one
    digest = hashlib.sha256()
    for name in sources:
        digest.update(name.encode())
        digest.update((ROOT / name).read_bytes())
    stamp = obj / "sources.sha256"
    binary = obj / f"V{top}"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        log(f"{bench}: build is current")
        return binary

    log(f"{bench}: building {top} with coverage")
    obj.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--coverage-line",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top, "-Mdir", str(obj)] + sources
    with open(obj / "build.log", "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"coverage: {bench} build failed, see {obj / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    return binary


def run(binary, name, plusargs, out):
    data = out / "data" / f"{name}.dat"
    data.parent.mkdir(parents=True, exist_ok=True)
    data.unlink(missing_ok=True)
    run_log = out / "logs" / f"{name}.log"
    run_log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(run_log, "w") as handle:
        result = subprocess.run([str(binary)] + plusargs + [f"+verilator+coverage+file+{data}"],
                                cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    text = run_log.read_text(errors="replace")
    passed = result.returncode == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    log(f"{name}: {'pass' if passed else 'FAIL'} in {time.time() - start:.1f} s")
    if not data.exists():
        raise SystemExit(f"coverage: {name} wrote no coverage data, see {run_log}")
    return passed


def collect(out, threads):
    failures = []
    binary = build("top", out, threads)
    for test in TOP_RUNS:
        if not run(binary, f"top_{test}", [f"+test={test}", "+period_ns=0.714"], out):
            failures.append(f"top +test={test}")
    for bench in UNIT_BENCHES:
        binary = build(bench, out, threads)
        if not run(binary, f"unit_{bench}", ["+seed=1"], out):
            failures.append(f"unit bench {bench}")
    return failures


def merge(out):
    data = sorted((out / "data").glob("*.dat"))
    if not data:
        raise SystemExit("coverage: no coverage data to merge")
    merged = out / "merged.dat"
    log(f"merging {len(data)} files into {merged}")
    subprocess.run(["verilator_coverage", "--write", str(merged)] + [str(p) for p in data],
                   cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    annotated = out / "annotated"
    subprocess.run(["verilator_coverage", "--annotate", str(annotated), "--annotate-all", str(merged)],
                   cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    return merged


Point = collections.namedtuple("Point", "file module kind comment line column lines")


def read_points(merged):
    """Return {Point: count} for points in rtl/, instances of one module summed."""
    points = collections.Counter()
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    with open(merged, errors="replace") as handle:
        for text in handle:
            text = text.rstrip("\n")
            if not text.startswith("C "):
                continue
            match = pattern.match(text)
            if not match:
                raise SystemExit(f"coverage: unparsed line in {merged}: {text[:80]!r}")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
            name = fields["f"]
            if not name.startswith("rtl/"):
                continue
            lines = expand(fields.get("S", fields["l"]))
            # Fold parameter variants (syrk_sync__S4) into their module
            module = re.sub(r"__\w+$", "", fields["page"].split("/", 1)[1])
            key = Point(name, module, fields["t"], fields["o"], int(fields["l"]), int(fields.get("n", 0)),
                        tuple(lines))
            points[key] += int(match.group(2))
    return points


def expand(ranges):
    lines = []
    for part in ranges.split(","):
        if "-" in part:
            first, last = part.split("-")
            lines.extend(range(int(first), int(last) + 1))
        elif part:
            lines.append(int(part))
    return lines


def is_branch(point):
    # Branch arms are the if/else and ?: points plus every case item
    return point.kind == "branch" or (point.kind == "line" and point.comment == "case")


def read_exclusions(path):
    """Return a list of (file, first, last, anchor, reason, line number); raise on a malformed line."""
    entries = []
    pattern = re.compile(r'^(\S+):(\d+)(?:-(\d+))?\s+(?:"([^"]+)"\s+)?(\S.*)$')
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        match = pattern.match(text)
        if not match:
            raise ValueError(f"{path}:{number}: expected 'FILE:LINE[-LINE] [\"text\"] reason', got {text!r}")
        first = int(match.group(2))
        last = int(match.group(3) or first)
        entries.append((match.group(1), first, last, match.group(4), match.group(5), number))
    return entries


def check_exclusions(entries, points, root, path):
    """Return the entries, moved to their anchor text, and the problems found."""
    checked = []
    problems = []
    for name, first, last, anchor, reason, number in entries:
        source = root / name
        if not source.is_file():
            problems.append(f"{path}:{number}: {name} does not exist")
            continue
        lines = source.read_text(errors="replace").splitlines()
        if first < 1 or last < first or last > len(lines):
            problems.append(f"{path}:{number}: lines {first}-{last} are outside {name} ({len(lines)} lines)")
            continue

        # Follow the anchor text when edits above have moved the lines
        if anchor and anchor not in lines[first - 1]:
            found = [index + 1 for index, text in enumerate(lines) if anchor in text]
            if len(found) != 1:
                problems.append(f"{path}:{number}: {name} has {len(found)} lines with {anchor!r}, expected one")
                continue
            print(f"coverage: exclusion {path.name}:{number} follows {anchor!r} from line {first} to {found[0]}")
            last += found[0] - first
            first = found[0]

        if not any(p.file == name and touches(p, first, last) for p in points):
            problems.append(f"{path}:{number}: {name}:{first}-{last} holds no coverage point")
            continue
        checked.append((name, first, last, reason))
    return checked, problems


def touches(point, first, last):
    return any(first <= line <= last for line in (point.line,) + point.lines)


def excluded_lines(entries):
    lines = set()
    for name, first, last, _ in entries:
        lines.update((name, line) for line in range(first, last + 1))
    return lines


def tally(points, entries):
    """Return per-module [lines hit, lines, arms hit, arms] and the uncovered items."""
    line_state = {}
    arms = collections.defaultdict(lambda: [0, 0])
    missed = []
    skipped = excluded_lines(entries)
    for point, count in points.items():
        if point.kind == "line":
            for line in point.lines:
                if (point.file, line) in skipped:
                    continue
                key = (point.module, point.file, line)
                line_state[key] = line_state.get(key, True) and count > 0
        if is_branch(point) and not any((point.file, line) in skipped for line in (point.line,) + point.lines):
            arms[point.module][1] += 1
            if count > 0:
                arms[point.module][0] += 1
            else:
                missed.append(f"{point.file}:{point.line} {point.comment} arm never taken ({point.module})")
    modules = collections.defaultdict(lambda: [0, 0, 0, 0])
    for (module, name, line), hit in line_state.items():
        modules[module][1] += 1
        if hit:
            modules[module][0] += 1
        else:
            missed.append(f"{name}:{line} line never run ({module})")
    for module, (hit, total) in arms.items():
        modules[module][2] += hit
        modules[module][3] += total
    return modules, sorted(set(missed))


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def report(merged, exclusions, out, root=ROOT, threshold=THRESHOLD):
    points = read_points(merged)
    if not points:
        print(f"coverage: {merged} holds no point in rtl/")
        return 1
    try:
        entries = read_exclusions(exclusions)
    except ValueError as error:
        print(f"coverage: {error}")
        return 1
    entries, problems = check_exclusions(entries, points, root, exclusions)

    modules, missed = tally(points, entries)
    rows = ["%-22s %7s %7s %7s %7s %7s %7s" % ("module", "lines", "hit", "line%", "arms", "hit", "arm%")]
    totals = [0, 0, 0, 0]
    for module in sorted(modules):
        line_hit, lines, arm_hit, arm_total = modules[module]
        totals = [a + b for a, b in zip(totals, modules[module])]
        rows.append("%-22s %7d %7d %6.1f%% %7d %7d %6.1f%%" % (
            module, lines, line_hit, percent(line_hit, lines), arm_total, arm_hit, percent(arm_hit, arm_total)))
    line_figure = percent(totals[0], totals[1])
    arm_figure = percent(totals[2], totals[3])
    rows.append("%-22s %7d %7d %6.1f%% %7d %7d %6.1f%%" % (
        "total", totals[1], totals[0], line_figure, totals[3], totals[2], arm_figure))

    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text("\n".join(rows) + "\n")
    (out / "uncovered.txt").write_text("\n".join(missed) + "\n")
    print("\n".join(rows))
    print(f"{len(entries)} exclusions applied, {len(missed)} uncovered items in {out / 'uncovered.txt'}")

    status = 0
    for problem in problems:
        print(f"coverage: bad exclusion: {problem}")
        status = 1
    if line_figure < threshold:
        print(f"coverage: lines at {line_figure:.1f}%, under {threshold:.0f}%")
        status = 1
    if arm_figure < threshold:
        print(f"coverage: branches at {arm_figure:.1f}%, under {threshold:.0f}%")
        status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description="Build the benches with coverage, run them, merge and report.")
    parser.add_argument("--out", default="build/coverage", help="output folder")
    parser.add_argument("--exclusions", default="tests/coverage_exclusions.txt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report-only", metavar="DAT", help="report on a merged coverage file without running")
    parser.add_argument("--root", default=str(ROOT), help="folder that the point file names count from")
    args = parser.parse_args()
    out = (ROOT / args.out) if not os.path.isabs(args.out) else pathlib.Path(args.out)
    exclusions = pathlib.Path(args.exclusions)
    if not exclusions.is_absolute():
        exclusions = ROOT / exclusions

    if args.report_only:
        return report(pathlib.Path(args.report_only), exclusions, out, pathlib.Path(args.root))

    failures = collect(out, args.threads)
    merged = merge(out)
    status = report(merged, exclusions, out)
    for failure in failures:
        print(f"coverage: {failure} failed, its coverage is still counted")
    return 1 if failures or status else 0


if __name__ == "__main__":
    sys.exit(main())
