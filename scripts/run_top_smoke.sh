#!/usr/bin/env bash
# Build and run the top-level smoke testbench in Verilator

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD_DIR:-build/spine/smoke}
CELLS=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The clock gate instantiates the kit latch cell, so its model is needed
if [ ! -f "$CELLS" ]; then
  echo "kit cell models not found at $CELLS (set FLOW_HOME)"
  exit 1
fi

RTL_FILES="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$') $(ls sim/macros/*.v)"
mkdir -p "$BUILD"
echo "building syrk_top_smoke_tb in $BUILD"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module syrk_top_smoke_tb -Mdir "$BUILD" $RTL_FILES "$CELLS" \
    tb/syrk_tb_ahb.sv tb/unit/syrk_top_smoke_tb.sv >"$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "syrk_top_smoke_tb: build failed"
  exit 1
fi

echo "running syrk_top_smoke_tb"
"$BUILD/Vsyrk_top_smoke_tb" "$@" | tee "$BUILD/run.log"
if [ "$(grep -c '^BENCH PASS' "$BUILD/run.log")" -ne 1 ]; then
  echo "syrk_top_smoke_tb: failed"
  exit 1
fi
echo "syrk_top_smoke_tb: passed"
