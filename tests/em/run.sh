#!/usr/bin/env bash
# The supply EM check on a one-stack grid: per-level currents, a stack given as one segment, the same stack
# over the Via1 limit, and a file without its Via2 to Via4, TopMetal1 and TopVia2 rows.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/tests/em}
passed=0
failed=0

expect() {
  local name=$1 status=$2 pattern=$3
  scripts/em_check --def tests/em/grid.def --out "$out/$name" "tests/em/$name/VDD.current.csv" > "$out/$name.txt" 2>&1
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

echo "em: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
