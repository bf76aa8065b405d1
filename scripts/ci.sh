#!/usr/bin/env bash
# The checks run at every landing, at full size; the last line counts them. Groups that share no build files
# run side by side. pcl-eco1's patched copy of the sources comes first. Then the RTL group (model, units,
# sign-off's function checks, bench runs, pcl-eco1's bench, the derivative's function checks) on up to 6 threads
# runs beside pcl's layout flow on 8. Once that layout is done, pcl-eco1's flow on 8 and pcl's views and
# equivalence on 4 follow, and the derivative's flow on 8 starts when the RTL group ends. Each step's output goes
# to build/ci/NAME.log and is printed when it ends.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$logs/$name.result"
  else
    echo "FAIL $((SECONDS - start))" > "$logs/$name.result"
  fi
  { echo "== $name: $*"; cat "$logs/$name.log"; echo "-- $name: $(cut -d' ' -f1 "$logs/$name.result") in $((SECONDS - start)) s"; } \
    > "$logs/$name.out"
  cat "$logs/$name.out"
}

rtl_group() {
  # reference model and unit tests
  step model python3 tests/model/test_model.py
  step units bash tests/unit/run.sh
  step em-check bash tests/em/run.sh

  # RTL and testbench through sign-off, coverage included from RTL freeze on
  step function signoff run signoff/pcl.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function

  # bench runs that sign-off leaves out: the 9-bit root cut, the timestamp wrap and the counter carries
  step directed bash tb/run.sh root9 wrap carries

  # no control output unknown after reset
  step xprop make check-xprop-rtl NUM_THREADS=6

  # the one-slice derivative: its function checks, directed runs and reset check at one slice
  step function-s1 signoff run signoff/pcl-s1.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci-function-s1
  step directed-s1 env SLICES=1 BUILD=build/tb-s1 bash tb/run.sh root9 wrap carries
  step xprop-s1 make check-xprop-rtl BLOCK=pcl-s1 NUM_THREADS=6

  # pcl-eco1 (YELLOW_COUNT): the patched copy's bench
  step eco-bench make eco-bench NUM_THREADS=6

  # the mutant survivors that the equivalence checker proves equal to the RTL
  step mutant-equiv make mutant-equiv
}

# pcl-eco1's sources: pcl's with eco/yellow_count.patch applied
eco_source_group() {
  step eco-src make eco-src
}

layout_group() {
  # full-size flow through placement, constraints and floorplan targets on the placed design
  step place make place picture NUM_THREADS=8
  step early make early NUM_THREADS=8
  step floorplan make check-floorplan NUM_THREADS=8

  # the flow through detailed routing and GDS, then routing, antennas, slack and electrical limits
  step layout make ci-layout NUM_THREADS=8
}

# The derivative's flow through detailed routing and GDS, with its early sign-off, floorplan check and views
derivative_group() {
  step place-s1 make place picture BLOCK=pcl-s1 NUM_THREADS=8
  step early-s1 make early BLOCK=pcl-s1 NUM_THREADS=8
  step floorplan-s1 make check-floorplan BLOCK=pcl-s1 NUM_THREADS=8
  step layout-s1 make ci-layout BLOCK=pcl-s1 NUM_THREADS=8
  step views-s1 make views BLOCK=pcl-s1 VIEW_SET=layout NUM_THREADS=4
}

views_group() {
  step views make views VIEW_SET=layout NUM_THREADS=4

  # the last netlist of the flow proved equal to the RTL
  step equiv make equiv NUM_THREADS=4
}

# pcl-eco1's flow through detailed routing and GDS, then routing, antennas, slack and electrical limits
eco_group() {
  step layout-eco1 make ci-layout BLOCK=pcl-eco1 NUM_THREADS=8
}

eco_source_group
rtl_group > "$logs/rtl_group.txt" 2>&1 &
rtl=$!
layout_group
views_group > "$logs/views_group.txt" 2>&1 &
views=$!
eco_group > "$logs/eco_group.txt" 2>&1 &
eco=$!
wait $rtl
cat "$logs/rtl_group.txt"
derivative_group
wait $views
cat "$logs/views_group.txt"
wait $eco
cat "$logs/eco_group.txt"

passed=$(grep -l "^pass" "$logs"/*.result | wc -l)
failed=$(grep -l "^FAIL" "$logs"/*.result | wc -l)
grep -H . "$logs"/*.result | sed "s|$logs/||; s|.result:| |" | sort
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
