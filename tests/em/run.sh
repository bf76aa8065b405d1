#!/usr/bin/env bash
# The supply EM check on a one-stack grid: per-level currents, a stack given as one segment, the same stack
# over the Via1 limit, and a file without its Via2 to Via4, TopMetal1 and TopVia2 rows. On the grid with one
# cell under the rail: a segment on the cell's supply pin finger that the analysis gives 0.2 mA, judged without
# the power table, with the cell idle (its current bounds the finger's) and with the cell drawing 1 mW.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/tests/em}
passed=0
failed=0

expect() {
  local name=$1 status=$2 pattern=$3 def=${4:-tests/em/grid.def} current=${5:-tests/em/$1/VDD.current.csv}
  shift $(( $# < 5 ? $# : 5 ))
  scripts/em_check --def "$def" --out "$out/$name" "$@" "$current" > "$out/$name.txt" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -q "$pattern" "$out/$name.txt"; then
    passed=$((passed + 1))
    echo "-- $name: pass"
  else
    failed=$((failed + 1))
    echo "-- $name: FAIL (exit $got, wanted $status and '$pattern')"
    cat "$out/$name.txt"
  fi
}

mkdir -p "$out"
expect levels 0 "^Metal3 *bound .* 0.250 "
expect stacked 0 "^TopMetal1 *bound .* 0.002 "
expect hot 1 "^Via1 *stack .* 1.039 .*FAIL"
expect missing 1 "Via2 has supply vias and neither a segment"
finger=tests/em/finger/VDD.current.csv
expect finger_unbounded 1 "^Metal1 *file .* 1.923 .*FAIL" tests/em/cell.def $finger
expect finger_idle 0 "finger segments judged at their cell's current: 1;" tests/em/cell.def $finger --power tests/em/finger/idle.tsv
expect finger_busy 1 "^Metal1 *file .* 1.923 .*FAIL" tests/em/cell.def $finger --power tests/em/finger/busy.tsv

echo "em: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
