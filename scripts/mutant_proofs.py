#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
RTL = REPOSITORY / "rtl"
CUTS = REPOSITORY / "scripts" / "mutant_proofs"

MIRROR_FILES = ["syrk_jobs_pkg.sv", "syrk_rf_64.sv", "syrk_result_skid.sv", "syrk_mirror.sv"]
FPACC_FILES = ["syrk_pkg.sv", "syrk_jobs_pkg.sv", "syrk_rf_128.sv", "syrk_exp_table.sv", "syrk_fp_convert.sv",
               "syrk_fp_scale.sv", "syrk_fp_add.sv", "syrk_fp_lane.sv", "syrk_fpacc.sv"]
SCHED_FILES = ["syrk_pkg.sv", "syrk_jobs_pkg.sv", "syrk_sched.sv"]
XBAR_FILES = ["syrk_pkg.sv", "syrk_jobs_pkg.sv", "syrk_clock_gate.sv", "syrk_booth_mult.sv", "syrk_mac.sv",
              "syrk_lane_buffer.sv", "syrk_tile_drain.sv", "syrk_tile.sv", "syrk_sched.sv", "syrk_xbar.sv"]

LANE_5_LAST = ("syrk_mirror.sv", "last_value <= 6'(7 * C + c);", "last_value <= 6'(7 * C + c) ^ 6'(c == 5);")
LANE_1_LAST = ("syrk_mirror.sv", "last_value <= 6'(7 * C + c);", "last_value <= 6'(7 * C + c) ^ 6'(c == 1);")
PIPE_RESET = ("syrk_xbar.sv", "      product_pipe <= '0;\n", "      product_pipe <= 32'h0000_0010;\n")
COPY_RESET = ("syrk_xbar.sv", "      copy_pipe <= '0;\n", "      copy_pipe <= 3'b001;\n")

# Each proof: the cut's top, its RTL, its own files, the mutation (a miter
# of the mutated RTL against the original) or none (the cut's output bad
# must stay low), the verdict that passes (proved, or a counterexample for
# a changed mutant), and the seconds given to PDR
PROOFS = {
    "m98-mirror": dict(top="mirror_cut", rtl=MIRROR_FILES, own=["guarantee_pkg.sv", "mirror_cut.sv"],
                       boxes=["fakeregfile_64x64"], mutation=[LANE_5_LAST], expect="proved", seconds=600),
    "m98-fpacc": dict(top="fpacc_guarantee", rtl=FPACC_FILES, own=["guarantee_pkg.sv", "fpacc_guarantee.sv"],
                      boxes=["fakeregfile_128x64"], mutation=None, expect="proved", seconds=600),
    "m98-sched": dict(top="sched_guarantee", rtl=SCHED_FILES, own=["guarantee_pkg.sv", "sched_guarantee.sv"],
                      boxes=[], mutation=None, expect="proved", seconds=1200),
    "m12": dict(top="xbar_tile_cut", rtl=XBAR_FILES, own=["xbar_tile_cut.sv"], boxes=[], clock_gates=True,
                mutation=[PIPE_RESET], expect="proved", seconds=1200),
    "m12-func": dict(top="xbar_tile_cut", rtl=XBAR_FILES, own=["xbar_tile_cut.sv"], boxes=[], clock_gates=True,
                     parameters=["SCAN=0"], mutation=[PIPE_RESET], expect="proved", seconds=1200),
    "check-m98-lane1": dict(top="mirror_cut", rtl=MIRROR_FILES, own=["guarantee_pkg.sv", "mirror_cut.sv"],
                            boxes=["fakeregfile_64x64"], mutation=[LANE_1_LAST], expect="counterexample", seconds=600),
    "check-m98-fpacc-open": dict(top="fpacc_guarantee", rtl=FPACC_FILES, own=["guarantee_pkg.sv", "fpacc_guarantee.sv"],
                                 boxes=["fakeregfile_128x64"], parameters=["GUARANTEE=0"], mutation=None,
                                 expect="counterexample", seconds=600),
    "check-m12-copy": dict(top="xbar_tile_cut", rtl=XBAR_FILES, own=["xbar_tile_cut.sv"], boxes=[], clock_gates=True,
                           parameters=["SCAN=0"], mutation=[PIPE_RESET, COPY_RESET], expect="counterexample",
                           seconds=600),
}


def mutate(work, mutation):
    # Write the mutated copies and return the files that replace the originals
    replaced = {}
    for name, old, new in mutation:
        source = replaced.get(name, RTL / name)
        text = source.read_text()
        if text.count(old) != 1:
            raise SystemExit(f"FAIL  the text to mutate occurs {text.count(old)} times in {name}")
        target = work / f"mutant_{name}"
        target.write_text(text.replace(old, new))
        replaced[name] = target
    return replaced


def read_design(proof, files, name):
    lines = []
    if proof.get("clock_gates"):
        lines.append(f"read_verilog {CUTS / 'clock_gate.v'}")
    if proof["boxes"]:
        lines.append(f"read_verilog -sv -lib {CUTS / 'macros.v'}")
    sources = " ".join(str(f) for f in files + [CUTS / f for f in proof["own"]])
    parameters = "".join(f" -G {p}" for p in proof.get("parameters", []))
    lines += [
        f"read_slang --top {proof['top']}{parameters} -DSYNTHESIS --ignore-assertions --single-unit {sources}",
        f"hierarchy -top {proof['top']}",
        "proc",
        "flatten",
        "memory_map",
        # Zero every start value before any optimization can pick one
        "setundef -zero -init",
    ]
    for box in proof["boxes"]:
        lines.append(f"expose -evert t:{box}")
    if proof["mutation"] is None:
        lines.append("delete -output o:* o:bad %d")
    lines += ["opt_clean", f"rename {proof['top']} {name}"]
    return lines


def yosys_script(proof, work, aiger):
    original = [RTL / f for f in proof["rtl"]]
    lines = []
    if proof["mutation"] is None:
        lines += read_design(proof, original, "cut")
    else:
        replaced = mutate(work, proof["mutation"])
        mutated = [replaced.get(f.name, f) for f in original]
        lines += read_design(proof, original, "gold") + ["design -stash gold"]
        lines += read_design(proof, mutated, "gate") + ["design -stash gate"]
        lines += [
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "miter -equiv -flatten gold gate miter",
            "hierarchy -top miter",
        ]
    if proof.get("clock_gates"):
        lines.append("clk2fflogic")
    lines += ["techmap", "async2sync", "dffunmap", "aigmap", "setundef -zero", "opt_clean",
              f"write_aiger -zinit {aiger}"]
    return "\n".join(lines) + "\n"


def verdict(log_text):
    if re.search(r"^Property proved\.", log_text, re.M):
        return "proved", ""
    asserted = re.search(r"^Output 0 of miter \S+ was asserted in frame (\d+)", log_text, re.M)
    if asserted:
        return "counterexample", f"in frame {asserted.group(1)}"
    return "undecided", ""


def run(name, proof, out):
    work = out / name
    work.mkdir(parents=True, exist_ok=True)
    aiger = work / "cut.aig"
    if aiger.exists():
        aiger.unlink()
    script = work / "cut.ys"
    script.write_text(yosys_script(proof, work, aiger))
    start = time.time()

    # Build the cut as one AIGER with the miter or the check as its output
    print(f"{name}: building the cut ({proof['top']})", flush=True)
    with open(work / "yosys.log", "w") as log:
        built = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=log, stderr=subprocess.STDOUT,
                               env=dict(os.environ, TMPDIR="/tmp"))
    if built.returncode != 0 or not aiger.exists() or aiger.stat().st_size == 0:
        return "error", f"yosys failed, see {work / 'yosys.log'}", time.time() - start
    header = aiger.read_bytes().split(b"\n", 1)[0].decode()
    print(f"{name}: {header}", flush=True)

    # Merge what stays equal from the zero start, then run PDR
    command = (f"read_aiger {aiger}; strash; print_stats; &get; &scl; &scorr; &put; print_stats; "
               f"pdr -T {proof['seconds']}")
    print(f"{name}: proving, at most {proof['seconds']} s", flush=True)
    with open(work / "abc.log", "w") as log:
        log.write(f"yosys-abc -c '{command}'\n")
        log.flush()
        try:
            subprocess.run(["yosys-abc", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                           timeout=proof["seconds"] + 300)
        except subprocess.TimeoutExpired:
            pass
    result, detail = verdict((work / "abc.log").read_text(errors="replace"))
    return result, detail, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Prove top mutants equal to the RTL at their cuts, "
                                                 "and check that a changed mutant shows a difference.")
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "build" / "mutant_proofs")
    parser.add_argument("--only", nargs="*", choices=sorted(PROOFS), help="proofs to run (default: all)")
    args = parser.parse_args()

    names = args.only or list(PROOFS)
    passed = 0
    failed = 0
    for name in names:
        proof = PROOFS[name]
        result, detail, seconds = run(name, proof, args.out)
        state = "PASS" if result == proof["expect"] else "FAIL"
        if state == "PASS":
            passed += 1
        else:
            failed += 1
        print(f"{state}  {name}: {result.upper()}{' ' + detail if detail else ''} (expected {proof['expect']}), {seconds:.0f} s", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
