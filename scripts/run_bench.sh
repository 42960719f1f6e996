#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

# DESIGN names a design file, such as designs/syrk_top_eco.json, whose
# sources, bench files and runs are taken instead of those of rtl/ and tb/
DESIGN=${DESIGN:-}
RUNS=()
if [ -n "$DESIGN" ]; then
  if [ ! -f "$DESIGN" ]; then
    echo "design file $DESIGN not found"
    exit 1
  fi
  design_list() {
    python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(eval(sys.argv[2])))' "$DESIGN" "$1"
  }
  RTL_FILES="$(design_list 'design["files"]' | tr '\n' ' ') $(design_list '[name for name in design["bench"]["files"] if name.endswith(".v")]' | tr '\n' ' ')"
  BENCH_FILES="$(design_list '[name for name in design["bench"]["files"] if not name.endswith(".v")]' | tr '\n' ' ')"
  mapfile -t RUNS < <(design_list 'design["bench"]["plusargs"]')
  BUILD=${BENCH_DIR:-build/bench_$(basename "$DESIGN" .json)}
else
  for test in workload quarter idle backpressure stalls small special backtoback resets ahb bist; do
    RUNS+=("+test=$test")
  done
  # Meetings at the ports, which the sign-off bench does not run
  RUNS+=("+test=busy_handover")
  RUNS+=("+test=bist_capture_reset +sram_fault=u_fpacc.g_lane[2].u_partial.u_macro +sram_fault_kind=stuck +sram_fault_word=89 +sram_fault_bit=39 +sram_fault_value=0 +bist_expect=04000000")
  RUNS+=("+test=hresetn_wait")
  BUILD=${BENCH_DIR:-build/bench}
fi

# With --plusargs, print the named runs' plusargs and build nothing
print_only=""
if [ "${1:-}" = "--plusargs" ]; then
  print_only=1
  shift
fi

# Keep the runs named on the command line
if [ $# -gt 0 ]; then
  chosen=()
  for name in "$@"; do
    found=""
    for run in "${RUNS[@]}"; do
      if [ "${run%% *}" = "+test=$name" ]; then
        chosen+=("$run")
        found=1
      fi
    done
    # Without a design file any run name goes, as the bench knows more than the list
    if [ -z "$found" ] && [ -z "$DESIGN" ]; then
      chosen+=("+test=$name")
      found=1
    fi
    if [ -z "$found" ]; then
      echo "no run $name in $DESIGN"
      exit 1
    fi
  done
  RUNS=("${chosen[@]}")
fi
if [ -n "$print_only" ]; then
  printf '%s\n' "${RUNS[@]}"
  exit 0
fi

OBJ=$BUILD/obj
mkdir -p "$BUILD"

# Collect the sources, packages first, unless RTL_FILES names others
if [ -z "${RTL_FILES:-}" ]; then
  RTL_FILES="$(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$') $(ls sim/macros/*.v 2>/dev/null)"
fi
# The clock gate instantiates the kit's ICG cell, whose model comes from the platform
CELLS=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$CELLS" ]; then
  echo "kit cell models not found at $CELLS (set FLOW_HOME)"
  exit 1
fi
RTL_FILES="$RTL_FILES $CELLS"

BENCH_FILES=${BENCH_FILES:-tb/syrk_tb_ahb.sv tb/syrk_tb_tap.sv tb/syrk_tb_source.sv tb/syrk_tb_sink.sv tb/syrk_tb.sv}

# The tile clock and bank enable checks bind into the design, which the
# sign-off bench must not do, so they run with these runs alone
BENCH_DIR_SOURCES=$(dirname "$(echo $BENCH_FILES | tr ' ' '\n' | grep 'syrk_tb\.sv$')")
BENCH_FILES="$BENCH_FILES $BENCH_DIR_SOURCES/syrk_tb_gating.sv"

echo "building the bench in $OBJ"
start=$(date +%s)
if ! verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module syrk_tb -Mdir "$OBJ" $RTL_FILES $BENCH_FILES >"$BUILD/build.log" 2>&1; then
  tail -40 "$BUILD/build.log"
  echo "build failed, see $BUILD/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

failed=0
total_start=$(date +%s.%N)
printf '%-20s %-6s %8s  %s\n' run result seconds "first error"
for run in "${RUNS[@]}"; do
  test=${run%% *}
  test=${test#+test=}
  log=$BUILD/$test.log
  run_start=$(date +%s.%N)
  # BENCH_ARGS adds plusargs such as +seed=N to every run
  timeout 600 "$OBJ/Vsyrk_tb" $run ${BENCH_ARGS:-} +period_ns=0.714 >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  first=$(grep -m1 -E '^ERROR|%Error|Assertion' "$log" | cut -c1-110)
  printf '%-20s %-6s %8.1f  %s\n' "$test" "$result" "$seconds" "$first"
  grep '^FIGURE' "$log" | sed 's/^/                     /'
done
echo "all runs took $(echo "$(date +%s.%N) - $total_start" | bc | xargs printf '%.1f') s, $failed failed"
[ $failed -eq 0 ]
