#!/usr/bin/env bash
# BIST fault runs in poppy

set -u
cd "$(dirname "$0")/.."

work=$1
runs=$2
netlist=${3:-}
jobs=${BIST_FAULT_JOBS:-4}
row_seconds=${BIST_FAULT_TIMEOUT:-600}
bench="tb/syrk_tb_ahb.sv tb/syrk_tb_tap.sv tb/syrk_tb_source.sv tb/syrk_tb_sink.sv tb/syrk_tb.sv"
mkdir -p "$work"

# Take the RTL, or the top's netlist with the tiles as RTL. The netlist's
# flops start from random two-state values, as in the netlist BIST run.
if [ -z "$netlist" ]; then
  cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  if [ ! -f "$cells" ]; then
    echo "bist_faults: kit cell models not found at $cells (set FLOW_HOME)"
    exit 1
  fi
  design="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$') $cells"
  design_args=""
else
  if [ ! -f "$netlist" ]; then
    echo "bist_faults: $netlist is missing"
    exit 1
  fi
  if [ -z "${SLOW_LIBS:-}" ]; then
    echo "bist_faults: SLOW_LIBS must be set (run through make)"
    exit 1
  fi
  cells=$work/cells.v
  python3 scripts/gate_models.py "$netlist" "$cells" $SLOW_LIBS --also ICGx1_ASAP7_75t_R || exit 1
  tile=$(python3 -c "import json; print(' '.join(json.load(open('designs/syrk_tile.json'))['files']))")
  design="$netlist $tile sim/scan/scan_cells.v $cells"
  design_args="-nospecify --two-state=random:1 --two-state-module syrk_top"
fi

# Write one row of plusargs for each run
lanes=$work/lanes.txt
names=()
: > "$lanes"
while read -r name plusargs; do
  [ -z "$name" ] && continue
  names+=("$name")
  echo "$plusargs +period_ns=0.714" >> "$lanes"
done < "$runs"
echo "bist_faults: ${#names[@]} runs on ${netlist:-the RTL}, $jobs at a time"

# Build once and run every row
rm -rf "$work/batch"
start=$(date +%s)
poppy batch --plain --top syrk_tb --threads 1 -j "$jobs" --timeout "$row_seconds" --lanes "$lanes" \
  --out "$work/batch" $design_args $design sim/macros/*.v $bench > "$work/batch.log" 2>&1
echo "bist_faults: simulator done in $(( $(date +%s) - start )) s"
tail -5 "$work/batch.log"

# Give each run its log and its exit status, or the word timeout
for index in "${!names[@]}"; do
  name=${names[$index]}
  rm -f "$work/$name.log" "$work/$name.err" "$work/$name.exit"
  cp "$work/batch/rows/$index/stdout" "$work/$name.log" 2>/dev/null
  cp "$work/batch/rows/$index/stderr" "$work/$name.err" 2>/dev/null
  record=$(awk -v row="$index" '$1 == row' "$work/batch/records.txt" 2>/dev/null)
  case "$record" in
    *"EXIT status="*) echo "${record##*status=}" > "$work/$name.exit" ;;
    *timeout*) echo timeout > "$work/$name.exit" ;;
    *) echo "unknown: ${record:-no record}" > "$work/$name.exit" ;;
  esac
done
exit 0
