#!/usr/bin/env bash
# The checks run at every landing, at full size; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: pass"
  else
    failed=$((failed + 1))
    echo "-- $name: FAIL"
  fi
}

# reference model and unit tests
step model python3 tests/model/test_model.py
step units bash tests/unit/run.sh
step em-check bash tests/em/run.sh

# RTL and testbench through sign-off, coverage included from RTL freeze on
step function signoff run signoff/pcl.toml --only lock,design,bench,coverage,mutants

# bench runs that sign-off leaves out: the 9-bit root cut and the timestamp wrap
step directed bash tb/run.sh root9 wrap

# full-size flow through placement, constraints and floorplan targets on the placed design
step place make place picture
step early make early
step floorplan make check-floorplan

# the flow through detailed routing and GDS, then routing, antennas, slack and electrical limits
step layout make ci-layout
step views make views VIEW_SET=layout

# the last netlist of the flow proved equal to the RTL, and no control output unknown after reset
step equiv make equiv
step xprop make check-xprop-rtl

# the YELLOW_COUNT ECO on its patched copy of the sources: bench, synthesis, and that synthesis equal to its RTL
step eco-bench make eco-bench
step eco-synth make eco-synth
step eco-equiv make eco-equiv-synth

# the ECO's layout on the routed release layout, and sign-off's routing, antenna, slack, electrical and frozen
# checks on it; the whole sign-off of the ECO runs in make signoff only
step eco-layout make eco1-layout
step eco-checks signoff run signoff/pcl-eco1.toml --only routing,antenna,slack,electrical,frozen \
    -D build=build/eco1/layout -D start=build/pcl -j 8 --out build/signoff/ci-eco1

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
