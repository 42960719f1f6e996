#!/usr/bin/env python3
# Regression runner
import argparse
import pathlib
import subprocess
import sys
import time

STEPS = [
    ("model", "python3 -m pytest -q model"),
    ("own-checks", "python3 -m pytest -q scripts"),
    ("unit-benches", "bash scripts/run_unit_benches.sh"),
    ("coverage", "python3 scripts/coverage.py"),
    ("xcheck", "make --no-print-directory xcheck"),
    ("bist-faults", "make --no-print-directory bist-faults"),
    ("lint", "make --no-print-directory lint"),
    ("signoff-tile-function", "signoff run signoff/syrk_tile.toml --only lock,design,bench --out build/signoff/ci-tile-function"),
    ("signoff-top-function", "signoff run signoff/syrk_top.toml --only lock,design,bench --out build/signoff/ci-top-function"),
    ("route-tile", "make --no-print-directory gds-tile abstract-tile"),
    ("timing-tile", "python3 scripts/check_timing.py syrk_tile --stage final --log build/syrk_tile/eco.log"),
    ("shares-tile", "python3 scripts/cell_shares.py build/syrk_tile/final.v --key tile"),
    ("scan-tile", "make --no-print-directory scan-check-tile"),
    ("equiv-tile", "make --no-print-directory equiv-tile"),
    ("early-tile", "make --no-print-directory early-tile"),
    ("route-top", "make --no-print-directory gds-top"),
    ("timing-top", "python3 scripts/check_timing.py syrk_top --stage final --log build/syrk_top/eco.log"),
    ("shares-top", "python3 scripts/cell_shares.py build/syrk_top/final.v --key top"),
    ("scan-top", "make --no-print-directory scan-check-top"),
    ("reset-paths-top", "make --no-print-directory check-reset-paths RESET_NETLIST=build/syrk_top/final.v"),
    ("equiv-top", "make --no-print-directory equiv-top"),
    ("early-top", "make --no-print-directory early-top"),
    ("check-floorplan", "make --no-print-directory check-floorplan"),
    ("xcheck-gates", "make --no-print-directory xcheck-gates"),
    ("bist-gates", "make --no-print-directory bist-gates"),
    ("mutants-tile", "signoff run signoff/syrk_tile.toml --only mutants -j 6 --out build/signoff/ci-tile-mutants"),
    ("mutants-top", "signoff run signoff/syrk_top.toml --only mutants -j 6 --out build/signoff/ci-top-mutants"),
    ("power-ratio", "make --no-print-directory power-ratio"),
    ("flat-timing", "make --no-print-directory flat-timing FLAT_RECORD=build/flat_timing/record.rst"),
]


def main():
    parser = argparse.ArgumentParser(description="Run the regression steps in order and count them.")
    parser.add_argument("steps", nargs="*", help="names of steps to run (default: all)")
    parser.add_argument("--keep-going", action="store_true", help="run later steps after a failure")
    args = parser.parse_args()

    logs = pathlib.Path("build/regress")
    logs.mkdir(parents=True, exist_ok=True)
    chosen = [step for step in STEPS if not args.steps or step[0] in args.steps]
    unknown = set(args.steps) - {name for name, _ in STEPS}
    if unknown:
        print(f"unknown steps: {' '.join(sorted(unknown))}")
        return 2

    passed = 0
    failed = 0
    for name, command in chosen:
        log = logs / f"{name}.log"
        print(f"[{time.strftime('%H:%M:%S')}] {name}: {command}", flush=True)
        start = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        tail = log.read_text(errors="replace").splitlines()[-15:]
        if result.returncode == 0:
            passed += 1
            print(f"    passed in {seconds:.0f} s", flush=True)
            for line in tail[-3:]:
                print(f"    | {line}")
        else:
            failed += 1
            print(f"    FAILED (exit {result.returncode}) in {seconds:.0f} s, log {log}", flush=True)
            for line in tail:
                print(f"    | {line}")
            if not args.keep_going:
                break

    skipped = len(chosen) - passed - failed
    if skipped:
        print(f"{skipped} steps not run after the failure")
    print(f"regression: {passed} passed, {failed} failed")
    return 1 if failed or skipped else 0


if __name__ == "__main__":
    sys.exit(main())
