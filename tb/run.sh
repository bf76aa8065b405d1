#!/bin/bash
# Build the testbench with Verilator and run the given tests. By default it runs the twelve that
# sign-off runs and then root9 and wrap, which sign-off leaves out (wrap alone takes about 30 s).
# Run from the project root. The build goes to build/tb unless BUILD is set, and
# VERILATOR_FLAGS adds options to the build.
set -euo pipefail

build=${BUILD:-build/tb}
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

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pcl_tb ${VERILATOR_FLAGS:-} \
  -j 3 --Mdir "$build/obj" -o pcl_tb "${models[@]}" -f tb/files.f > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload random overlap policer tables ahb reset_pkt reset_fab reset_both bist l4 fill root9 wrap)
fi

status=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  "$build/obj/pcl_tb" +test="$test" +period_ns=8 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -a "^BENCH" "$log" | tail -n 1)
  printf '%-12s %-11s %6.1f s\n' "$test" "$result" "$seconds"
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
