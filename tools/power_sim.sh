#!/usr/bin/env bash
# Top bench in poppy with an activity dump

# Arguments: LOG FILELIST SAIF FROM_PS [PLUSARGS...], with SAIF and FROM_PS
# given as - for a run without a dump. SIM_THREADS, SIM_SEED, SIM_TIMEOUT and
# SIM_RANDOM_START (modules that start from random two-state values) come
# from the caller.
set -u
log=$1
files=$2
saif=$3
from_ps=$4
shift 4

options=(--top syrk_tb --threads "${SIM_THREADS:-1}" --seed "${SIM_SEED:-1}" --timescale 1ns/1ps -nospecify)

# Dump every net below the bench's instance of the top from the window start
if [ "$saif" != - ]; then
  options+=(--activity "$saif" --activity-scope syrk_tb.dut --activity-from "$from_ps")
fi

# Start the netlist's flops from seeded random values, as silicon does
if [ -n "${SIM_RANDOM_START:-}" ]; then
  options+=("--two-state=random:${SIM_SEED:-1}")
  for module in $SIM_RANDOM_START; do
    options+=(--two-state-module "$module")
  done
fi

timeout "${SIM_TIMEOUT:-3600}" poppy sim "${options[@]}" -f "$files" "$@" > "$log" 2>&1
