#!/bin/bash
# Build the testbenches with Verilator and run the given tests. By default it runs the twelve that
# sign-off runs and then root9, wrap and carries, which sign-off leaves out as runs of their own (l4 loads the
# root9 case too; wrap alone takes about 30 s).
# carries runs on its own bench top, pcl_tb_counters, which deposits into the counters by hierarchical
# name and so runs on the RTL only. Run from the project root. The builds go to build/tb unless BUILD is
# set, and VERILATOR_FLAGS adds options to them. SLICES=1 builds design and benches with one search slice
# (PCL_NUM_SLICES=1), by default in build/tb-s1, and the bench then reads tests/cases/one_slice.
set -euo pipefail

slices=${SLICES:-2}
defines=()
case $slices in
  2) build=${BUILD:-build/tb} ;;
  1)
    build=${BUILD:-build/tb-s1}
    defines=(-DPCL_NUM_SLICES=1)
    ;;
  *)
    echo "SLICES must be 1 or 2, not $slices" >&2
    exit 1
    ;;
esac
kit=${PDK_ROOT:?PDK_ROOT must point at the process kits}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# top, object folder and log; further arguments are extra files
compile() {
  local top=$1 obj=$2 log=$3
  shift 3
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" ${VERILATOR_FLAGS:-} \
    "${defines[@]}" -j 3 --Mdir "$obj" -o "$top" "${models[@]}" -f tb/files.f "$@" > "$log" 2>&1 || {
    tail -40 "$log"
    exit 1
  }
}

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload random overlap policer tables ahb reset_pkt reset_fab reset_both bist l4 fill
    root9 wrap carries)
fi

mkdir -p "$build"
main=0
counters=0
for test in "${tests[@]}"; do
  if [ "$test" = carries ]; then counters=1; else main=1; fi
done
[ $main -eq 0 ] || compile pcl_tb "$build/obj" "$build/build.log"
[ $counters -eq 0 ] || compile pcl_tb_counters "$build/counters_obj" "$build/counters_build.log" tb/pcl_tb_counters.sv

status=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  binary="$build/obj/pcl_tb"
  [ "$test" != carries ] || binary="$build/counters_obj/pcl_tb_counters"
  start=$(date +%s.%N)
  "$binary" +test="$test" +period_ns=8 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -a "^BENCH" "$log" | tail -n 1)
  printf '%-12s %-11s %6.1f s\n' "$test" "$result" "$seconds"
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
