#!/usr/bin/env bash
# Top bench on the top's netlist in poppy

set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/syrk_top/place.v}
test=${2:-bist}
# Further arguments are plusargs of the run, such as an SRAM model fault
shift $(( $# < 2 ? $# : 2 ))
start_state=${GATES_START:-random:1}
macros=${MACRO_DIR:-sim/macros}
work=build/bist_gates
models=$work/models
mkdir -p "$models"

if [ ! -f "$netlist" ]; then
  echo "bist_gates: $netlist is missing"
  exit 1
fi
if [ -z "${SLOW_LIBS:-}" ]; then
  echo "bist_gates: SLOW_LIBS must be set (run through make)"
  exit 1
fi

# Write functional models of the cells that the netlist and the tile's clock
# gates use, from their Liberty, with the sequential models of sim/scan. The
# kit's own models race without their delays.
cells=$models/cells.v
python3 scripts/gate_models.py "$netlist" "$cells" $SLOW_LIBS --also ICGx1_ASAP7_75t_R || exit 1

# The tile runs as its RTL and the SRAMs as their models, from MACRO_DIR if set
tile=$(python3 -c "import json; print(' '.join(json.load(open('designs/syrk_tile.json'))['files']))")
bench="tb/syrk_tb_ahb.sv tb/syrk_tb_tap.sv tb/syrk_tb_source.sv tb/syrk_tb_sink.sv tb/syrk_tb.sv"
log=$work/$test.log

# Start the netlist's flops at random two-state values, as silicon does,
# unless GATES_START=x asks for a four-state start
start_args="--two-state=$start_state --two-state-module syrk_top"
if [ "$start_state" = x ]; then
  start_args=""
fi

echo "bist_gates: +test=$test${*:+ $*} on $netlist, start ${start_state}, log $log"
start=$(date +%s)
timeout 3600 poppy sim --top syrk_tb --threads 4 -nospecify $start_args "$netlist" $tile $macros/*.v \
  sim/scan/scan_cells.v "$cells" $bench "+test=$test" "$@" +period_ns=0.714 > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(ERROR|BIST|FIGURE|test )' "$log" | head -20
last=$(grep -v '^\s*$' "$log" | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  echo "bist_gates: pass in $seconds s"
  exit 0
fi
tail -5 "$log"
echo "bist_gates: FAIL (exit $status) after $seconds s"
exit 1
