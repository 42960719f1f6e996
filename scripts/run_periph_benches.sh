#!/usr/bin/env bash
# Build and run the periphery unit testbenches in Verilator
#
# Usage: scripts/run_periph_benches.sh [BENCH ...] [-- PLUSARGS]
# BENCH is regs, rereset or tap. RTL_DIR may point at another copy of the RTL.

set -u
cd "$(dirname "$0")/.."

BENCHES=()
PLUSARGS=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    PLUSARGS=("$@")
    break
  fi
  BENCHES+=("$1")
  shift
done
if [ ${#BENCHES[@]} -eq 0 ]; then
  BENCHES=(regs rereset tap)
fi

RTL=${RTL_DIR:-rtl}
BUILD=${BUILD_DIR:-build/periph/bench}
CELLS=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The clock gate instantiates the kit latch cell, so its model is needed
if [ ! -f "$CELLS" ]; then
  echo "kit cell models not found at $CELLS (set FLOW_HOME)"
  exit 1
fi

failed=0
for bench in "${BENCHES[@]}"; do
  case $bench in
    regs)
      files="$RTL/syrk_sync.sv $RTL/syrk_reset_sync.sv $RTL/syrk_clock_gate.sv $RTL/syrk_clkrst.sv
             $RTL/syrk_ahb.sv $RTL/syrk_regs.sv tb/unit/syrk_regs_tb.sv"
      ;;
    rereset)
      files="$RTL/syrk_sync.sv $RTL/syrk_reset_sync.sv $RTL/syrk_clock_gate.sv $RTL/syrk_clkrst.sv
             $RTL/syrk_ahb.sv $RTL/syrk_regs.sv tb/unit/syrk_rereset_tb.sv"
      ;;
    tap)
      files="$RTL/syrk_sync.sv $RTL/syrk_reset_sync.sv $RTL/syrk_clock_gate.sv $RTL/syrk_clkrst.sv
             $RTL/syrk_tap.sv $RTL/syrk_mbist.sv $RTL/syrk_sram_sp256.sv $RTL/syrk_rf_128.sv $RTL/syrk_rf_64.sv
             sim/macros/fakeregfile_128x64.v tb/unit/syrk_tap_tb.sv"
      ;;
    *)
      echo "unknown bench $bench"
      exit 1
      ;;
  esac

  obj=$BUILD/$bench
  mkdir -p "$obj"
  echo "building syrk_${bench}_tb in $obj"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "syrk_${bench}_tb" -Mdir "$obj" $files "$CELLS" >"$obj/build.log" 2>&1; then
    tail -20 "$obj/build.log"
    echo "syrk_${bench}_tb: build failed"
    failed=1
    continue
  fi

  echo "running syrk_${bench}_tb ${PLUSARGS[*]:-}"
  "$obj/Vsyrk_${bench}_tb" "${PLUSARGS[@]}" >"$obj/run.log" 2>&1
  grep -v '^- ' "$obj/run.log" | grep -v '^$' | sed 's/^/  /'
  last=$(grep -v '^- ' "$obj/run.log" | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$obj/run.log"; then
    echo "syrk_${bench}_tb: pass"
  else
    echo "syrk_${bench}_tb: FAIL"
    failed=1
  fi
done
exit $failed
