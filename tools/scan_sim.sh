#!/usr/bin/env bash
# Netlist simulation for the scan shift check

set -u
top=$1
work=$2
shift 2

# Build and run in four states from the work folder
cd "$work" || exit 1
exec poppy sim --top "$top" --threads 4 -nospecify "$@"
