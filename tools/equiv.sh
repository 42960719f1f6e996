#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL in eqcheck

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: tools/equiv.sh LEVEL NETLIST"
  exit 2
fi
level=$1
netlist=$2
design=${EQUIV_DESIGN:-designs/$level.json}
hints_dir=${EQUIV_HINTS:-build/$level/hints}
threads=${THREADS:-4}
wall=${EQUIV_WALL_S:-1800}
root=$PWD

if [ ! -f "$netlist" ]; then
  echo "equiv: $netlist is missing"
  exit 1
fi
if [ -z "${SLOW_LIBS:-}" ] || [ -z "${MACRO_LIBS:-}" ]; then
  echo "equiv: SLOW_LIBS and MACRO_LIBS must be set (run through make)"
  exit 1
fi

# Work in the real folder with the inputs one folder below, because the
# checker refuses paths through a symbolic link and inputs beside its job.
work=$(readlink -f build)/equiv/${EQUIV_NAME:-$level}
rm -rf "$work"
mkdir -p "$work/in"
netlist=$(readlink -f "$netlist")
echo "equiv: $level, netlist $netlist, work folder $work"

# Write the reference from the RTL. At the top the tile is a cell of its
# abstract's slow view, like the SRAMs, so that the hints of synthesis,
# which name it, read it too.
libs="$SLOW_LIBS $MACRO_LIBS"
files=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$design'))['files']))")
if [ "$level" = syrk_top ]; then
  tile_view=$root/build/syrk_tile/abstract/syrk_tile_slow.lib
  if [ ! -f "$tile_view" ]; then
    echo "equiv: $tile_view is missing"
    exit 1
  fi
  libs="$libs $(readlink -f "$tile_view")"
  files=$(python3 -c "
import json
tile = {f.split('/')[-1] for f in json.load(open('designs/syrk_tile.json'))['files']} - {'syrk_clock_gate.sv'}
print(' '.join('$root/' + f for f in json.load(open('$design'))['files'] if f.split('/')[-1] not in tile))")
fi
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
cd "$work" || exit 1
# A netlist can stand as the reference instead, such as the synthesis that
# an ECO's netlist must equal
if [ -n "${EQUIV_REFERENCE:-}" ]; then
  echo "equiv: reference netlist $EQUIV_REFERENCE"
  python3 "$root/tools/equiv_netlist.py" "$root/$EQUIV_REFERENCE" in/ref.v --top "$level" --drop scan_out || exit 1
  : > in/findings.txt
  hints="clock_gates: as_enables"
elif ! gatesyn ref --top "$level" $lib_args --remove-port scan_out \
    -o in/ref.v --findings in/findings.txt $files > ref.log 2>&1; then
  tail -20 ref.log
  echo "equiv: reference not written"
  exit 1
fi

# Let an unknown of the reference take any value where the RTL writes one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
  golden_x=dont_care
  echo "equiv: the reference holds unknowns:"
  grep -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt | sed 's/^/  /'
fi

# Copy the netlist without the scan outputs, optionally with one cell swapped
python3 "$root/tools/equiv_netlist.py" "$netlist" in/net.v --top "$level" --drop scan_out ${EQUIV_SWAP:+--swap $EQUIV_SWAP} \
  || exit 1

# Take the hints of the synthesis run that the netlist comes from, with the
# job keys that they ask for
hints=${hints:-}
if [ -d "$root/$hints_dir" ]; then
  cp -r "$root/$hints_dir" in/hints
  hints="hints: ['in/hints']"
  needs=$(sed -n 's/^# the job needs \(.*\)$/\1/p' in/hints/hints.lec)
  hints=$(printf '%s\n%s' "$hints" "$needs")
  echo "equiv: with the hints of $hints_dir${needs:+, and $needs}"
fi

# List the clocks and resets of the level
if [ "$level" = syrk_top ]; then
  clocks="['clk', 'hclk', 'tck']"
  resets="{rst_n: 0, hresetn: 0, trst_n: 0}"
  guards="control_rule: off"
else
  clocks="['clk']"
  resets="{rst_n: 0}"
  guards="control_rule: on"
fi
lib_list=$(echo $libs | sed "s/ /', '/g")
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['$lib_list']
mode: replace
reset: $resets
reset_cycles: 8
golden_x: $golden_x
coarse_cells: true
clock: $clocks
$guards
constants: {scan_en: 0}
$hints
budget_wall_s: $wall
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF

# Prove, with the wall budget and a little more for the time-out
start=$(date +%s)
timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 'Verdict:' run.log | sed 's/.*Verdict: //')
echo "equiv: exit $status after $seconds s"
echo "equiv: ${verdict:-no verdict line}" | cut -c1-400

# Only fill, tap and decap cells may be left out of the netlist
physical=$(grep -cE '^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9_]* ' in/net.v)
dropped=$(echo "$verdict" | sed -n 's/.*instances dropped: [0-9]* in the golden, \([0-9]*\) in the candidate.*/\1/p')
# A verdict that names no dropped instance dropped none
dropped=${dropped:-0}
if [ $status -eq 0 ]; then
  if [ "$dropped" != "$physical" ]; then
    echo "equiv: FAIL, $dropped netlist instances dropped against $physical fill, tap and decap cells"
    exit 1
  fi
  echo "equiv: $level equivalent ($physical fill, tap and decap cells left out)"
  exit 0
fi
grep -E 'diagnosis|difference' run.log | head -8 | cut -c1-300
echo "equiv: FAIL ($level not proved, exit $status)"
exit 1
