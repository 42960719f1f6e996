#!/usr/bin/env bash
# Build and run the spine unit testbench in Verilator
#
# Usage: scripts/run_spine_bench.sh [PLUSARGS]
# Examples of plusargs: +seed=3 +ready_pct=25 +long_wait_pct=20 +panel=6 +inject_chip_enable
# LANES=3 or LANES=4 builds the bench for that C (default 6).

set -u
cd "$(dirname "$0")/.."

LANES=${LANES:-6}
BUILD=${BUILD_DIR:-build/spine/spine_tb_c$LANES}
CELLS=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The clock gate instantiates the kit latch cell, so its model is needed
if [ ! -f "$CELLS" ]; then
  echo "kit cell models not found at $CELLS (set FLOW_HOME)"
  exit 1
fi

mkdir -p "$BUILD"
echo "building syrk_spine_tb for C = $LANES in $BUILD"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module syrk_spine_tb -GC="$LANES" -Mdir "$BUILD" \
    rtl/syrk_pkg.sv rtl/syrk_jobs_pkg.sv rtl/syrk_sched.sv rtl/syrk_banks.sv rtl/syrk_xbar.sv \
    rtl/syrk_sram_sp256.sv rtl/syrk_clock_gate.sv sim/macros/fakeram_256x64.v \
    tb/unit/syrk_tile_model.sv tb/unit/syrk_spine_tb.sv "$CELLS" >"$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "syrk_spine_tb: build failed"
  exit 1
fi

echo "running syrk_spine_tb $*"
"$BUILD/Vsyrk_spine_tb" "$@" | tee "$BUILD/run.log"
if [ "$(grep -c '^BENCH PASS' "$BUILD/run.log")" -ne 1 ]; then
  echo "syrk_spine_tb: failed"
  exit 1
fi
echo "syrk_spine_tb: passed"
