#!/usr/bin/env bash
# Four-state reset check in poppy

set -u
cd "$(dirname "$0")/.."

RTL=${RTL_DIR:-rtl}
BUILD=${XCHECK_DIR:-build/xcheck}
SEED=${SEED:-1}
mkdir -p "$BUILD"

# Packages first, then the units, the macro models and the kit's clock gate cell
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$CELLS" ]; then
  echo "xcheck: kit cell models not found at $CELLS (set FLOW_HOME)"
  exit 1
fi
FILES="$(ls "$RTL"/*_pkg.sv) $(ls "$RTL"/*.sv | grep -v '_pkg\.sv$') $(ls sim/macros/*.v) $CELLS"
source="$RTL"
options=""

# With XCHECK_NETLIST take the top's netlist, the tiles as RTL and cell
# models written from Liberty
if [ -n "${XCHECK_NETLIST:-}" ]; then
  if [ ! -f "$XCHECK_NETLIST" ] || [ -z "${SLOW_LIBS:-}" ]; then
    echo "xcheck: $XCHECK_NETLIST is missing or SLOW_LIBS is not set (run through make)"
    exit 2
  fi
  python3 scripts/gate_models.py "$XCHECK_NETLIST" "$BUILD/cells.v" $SLOW_LIBS --also ICGx1_ASAP7_75t_R || exit 2
  tile=$(python3 -c "import json; print(' '.join(json.load(open('designs/syrk_tile.json'))['files']))")
  FILES="$XCHECK_NETLIST $tile $(ls sim/macros/*.v) sim/scan/scan_cells.v $BUILD/cells.v"
  source="$XCHECK_NETLIST"
  options="-nospecify"
fi

echo "xcheck: syrk_top from $source, seed $SEED, log $BUILD/xcheck.log"
start=$(date +%s)
timeout 1200 poppy sim --top syrk_xcheck_tb --threads 4 --seed "$SEED" $options $FILES tb/unit/syrk_xcheck_tb.sv \
  "+seed=$SEED" >"$BUILD/xcheck.log" 2>&1
status=$?
echo "xcheck: simulator exit $status after $(( $(date +%s) - start )) s"

grep -E '^(ERROR|[0-9.]+ ns:|checked|XCHECK|four-state)' "$BUILD/xcheck.log" | head -40

# Exit 0 on a pass, 1 on a finished run that failed, 2 where the run did not finish
last=$(grep -v '^\s*$' "$BUILD/xcheck.log" | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
  echo "xcheck: pass"
  exit 0
fi
if [ "$last" = "BENCH FAIL" ]; then
  echo "xcheck: FAIL"
  exit 1
fi
tail -5 "$BUILD/xcheck.log"
echo "xcheck: no verdict"
exit 2
