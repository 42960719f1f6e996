#!/usr/bin/env bash
# Build and run the unit testbenches in Verilator
#
# Usage: scripts/run_unit_benches.sh [BENCH ...]   (tile slicer fpacc spine regs rereset tap)

set -u
cd "$(dirname "$0")/.."

BENCHES=("$@")
if [ ${#BENCHES[@]} -eq 0 ]; then
  BENCHES=(tile slicer fpacc spine regs rereset tap)
fi

BUILD=${BUILD_DIR:-build/unit}
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$CELLS" ]; then
  echo "kit cell models not found at $CELLS (set FLOW_HOME)"
  exit 1
fi

# Give every bench the whole RTL: packages first, then the units and the macro models
RTL="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$') $(ls sim/macros/*.v)"

passed=0
failed=0
for bench in "${BENCHES[@]}"; do
  case $bench in
    regs|rereset|tap)
      if FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} bash scripts/run_periph_benches.sh "$bench"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
      continue
      ;;
    spine)
      extra="tb/unit/syrk_tile_model.sv"
      ;;
    *)
      extra=""
      ;;
  esac

  # Build the bench
  obj=$BUILD/$bench
  mkdir -p "$obj"
  echo "building syrk_${bench}_tb in $obj"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "syrk_${bench}_tb" -Mdir "$obj" $RTL "$CELLS" $extra "tb/unit/syrk_${bench}_tb.sv" \
      >"$obj/build.log" 2>&1; then
    tail -20 "$obj/build.log"
    echo "syrk_${bench}_tb: build failed"
    failed=$((failed + 1))
    continue
  fi

  # Run it and read its last line
  "$obj/Vsyrk_${bench}_tb" +seed=1 >"$obj/run.log" 2>&1
  status=$?
  last=$(grep -E 'BENCH (PASS|FAIL)' "$obj/run.log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "syrk_${bench}_tb: pass"
    passed=$((passed + 1))
  else
    tail -10 "$obj/run.log"
    echo "syrk_${bench}_tb: FAIL (exit $status)"
    failed=$((failed + 1))
  fi
done

echo "unit benches: $passed passed, $failed failed"
[ $failed -eq 0 ]
