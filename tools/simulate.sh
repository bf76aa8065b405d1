#!/usr/bin/env bash
# Simulator call for the project's own checks: simulate.sh TOP FILE_LIST LOG [PLUSARG...]
# Four-state, gate models without timing, exit status non-zero on a failed run.
set -uo pipefail
top=$1 list=$2 log=$3
shift 3
# RTL_DEFINES (NAME=VALUE words) reach the RTL of a derivative; a netlist reads none
defines=()
for define in ${RTL_DEFINES:-}; do defines+=(-D "$define"); done
poppy sim -D FUNCTIONAL "${defines[@]}" -nospecify --threads "${SIM_THREADS:-1}" --seed 1 -f "$list" --top "$top" "$@" > "$log" 2>&1
