#!/usr/bin/env bash
# Simulator call that writes the SAIF of a window:
#   simulate_activity.sh TOP FILE_LIST LOG SAIF SCOPE FROM_NS TO_NS [PLUSARG...]
# Four-state and without timing, as simulate.sh. SCOPE is a dotted path (pcl_tb.dut), and the window holds the
# changes after FROM_NS up to and including TO_NS.
set -uo pipefail
top=$1 list=$2 log=$3 saif=$4 scope=$5 from_ns=$6 to_ns=$7
shift 7

# poppy counts activity from a time in ticks of the design's precision (1 ps here) and has no end time, so the run
# is stopped at the window's end and ends with exit 1. Only a stop at exactly that tick with no error counted
# ("stopped 0") is a good run.
from=$(awk -v ns="$from_ns" 'BEGIN { printf "%.0f", ns * 1000 }')
to=$(awk -v ns="$to_ns" 'BEGIN { printf "%.0f", ns * 1000 }')
status=$log.status
rm -f "$saif" "$status"
threads=${SIM_THREADS:-1}
# RTL_DEFINES (NAME=VALUE words) reach the bench of a derivative, as in simulate.sh
defines=()
for define in ${RTL_DEFINES:-}; do defines+=(-D "$define"); done
poppy sim -D FUNCTIONAL "${defines[@]}" -nospecify --threads "$threads" --build-threads "$threads" --seed 1 -f "$list" --top "$top" \
    --activity "$saif" --activity-scope "$scope" --activity-from "$from" -timeout "$to" \
    --status "$status" --status-ended "$@" > "$log" 2>&1
code=$?
if [ "$(cat "$status" 2>/dev/null)" != "$(printf 'stopped 0\ntimeout %s' "$to")" ] || [ ! -s "$saif" ]; then
    echo "simulate_activity: the run did not stop at $to_ns ns without errors (exit $code," \
        "status: $(tr '\n' ' ' < "$status" 2>/dev/null))"
    exit 1
fi
