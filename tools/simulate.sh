#!/usr/bin/env bash
# Simulator call for the project's own checks: simulate.sh TOP FILE_LIST LOG [PLUSARG...]
# Four-state, gate models without timing, exit status non-zero on a failed run.
set -uo pipefail
top=$1 list=$2 log=$3
shift 3
poppy sim -D FUNCTIONAL -nospecify --threads "${SIM_THREADS:-1}" --seed 1 -f "$list" --top "$top" "$@" > "$log" 2>&1
