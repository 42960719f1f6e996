#!/usr/bin/env bash
# Top-level testbench in poppy, four-state

set -u
cd "$(dirname "$0")/.."

TESTS=(workload quarter idle backpressure stalls small special backtoback resets ahb bist)
if [ $# -gt 0 ]; then
  TESTS=("$@")
fi

BUILD=build/bench/poppy
mkdir -p "$BUILD"

# Packages first, unless RTL_FILES names other sources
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

BENCH_FILES="tb/syrk_tb_ahb.sv tb/syrk_tb_tap.sv tb/syrk_tb_source.sv tb/syrk_tb_sink.sv tb/syrk_tb.sv"

failed=0
printf '%-14s %-6s %8s  %s\n' run result seconds "first error"
for test in "${TESTS[@]}"; do
  log=$BUILD/$test.log
  start=$(date +%s.%N)
  timeout 1800 poppy sim --top syrk_tb --threads 4 $RTL_FILES $BENCH_FILES \
    "+test=$test" ${BENCH_ARGS:-} +period_ns=0.714 >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  last=$(grep -v '^\s*$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  first=$(grep -m1 -iE '^ERROR|error:|assert' "$log" | cut -c1-110)
  printf '%-14s %-6s %8.1f  %s\n' "$test" "$result" "$seconds" "$first"
done
echo "$failed failed"
[ $failed -eq 0 ]
