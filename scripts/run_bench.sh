#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

TESTS=(workload quarter idle backpressure stalls small special backtoback resets ahb bist)
if [ $# -gt 0 ]; then
  TESTS=("$@")
fi

BUILD=build/bench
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

# The tile clock and bank enable checks bind into the design, which the
# sign-off bench must not do, so they run with these runs alone
BENCH_FILES="tb/syrk_tb_ahb.sv tb/syrk_tb_tap.sv tb/syrk_tb_source.sv tb/syrk_tb_sink.sv tb/syrk_tb.sv tb/syrk_tb_gating.sv"

echo "building the bench in $OBJ"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module syrk_tb -Mdir "$OBJ" $RTL_FILES $BENCH_FILES >"$BUILD/build.log" 2>&1; then
  tail -40 "$BUILD/build.log"
  echo "build failed, see $BUILD/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

failed=0
total_start=$(date +%s.%N)
printf '%-14s %-6s %8s  %s\n' run result seconds "first error"
for test in "${TESTS[@]}"; do
  log=$BUILD/$test.log
  run_start=$(date +%s.%N)
  # BENCH_ARGS adds plusargs such as +seed=N to every run
  timeout 600 "$OBJ/Vsyrk_tb" "+test=$test" ${BENCH_ARGS:-} +period_ns=0.714 >"$log" 2>&1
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
  printf '%-14s %-6s %8.1f  %s\n' "$test" "$result" "$seconds" "$first"
  grep '^FIGURE' "$log" | sed 's/^/               /'
done
echo "all runs took $(echo "$(date +%s.%N) - $total_start" | bc | xargs printf '%.1f') s, $failed failed"
[ $failed -eq 0 ]
