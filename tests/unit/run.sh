#!/usr/bin/env bash
# Runs the unit tests in the simulator; each prints PASS or FAIL last.
set -uo pipefail
cd "$(dirname "$0")/../.."

sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
build=${BUILD:-build/unit}
mkdir -p "$build"

declare -A sources=(
  [pcl_policer_tb]="rtl/pcl_pkg.sv rtl/pcl_clock_gate.sv rtl/pcl_sram_1p_512x64.sv rtl/pcl_sram_2p_512x32.sv rtl/pcl_policer.sv"
  [pcl_slice_tb]="rtl/pcl_pkg.sv rtl/pcl_clock_gate.sv rtl/pcl_sram_1p_512x64.sv rtl/pcl_extract.sv rtl/pcl_node_cut.sv rtl/pcl_lane.sv rtl/pcl_slice.sv"
  [pcl_ahb_tb]="rtl/pcl_sync.sv rtl/pcl_reset_sync.sv rtl/pcl_ahb.sv"
  [pcl_mbist_tb]="rtl/pcl_reset_sync.sv rtl/pcl_clock_gate.sv rtl/pcl_sram_1p_512x64.sv rtl/pcl_sram_2p_512x32.sv rtl/pcl_mbist.sv"
)

passed=0
failed=0
for test in pcl_policer_tb pcl_slice_tb pcl_ahb_tb pcl_mbist_tb; do
  log="$build/$test.log"
  list="$build/$test.f"
  printf '%s\n' "${models[@]}" ${sources[$test]} \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "tests/unit/$test.sv" > "$list"
  tools/simulate.sh "$test" "$list" "$log"
  status=$?
  if [ $status -eq 0 ] && tail -1 "$log" | grep -q PASS; then
    passed=$((passed + 1))
    echo "$test: PASS"
  else
    failed=$((failed + 1))
    echo "$test: FAIL (log in $log)"
    tail -5 "$log"
  fi
done

echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
