# BIST and scan shift modes, as scenes beside the functional ones, so that repairs see them
# The first mode named replaces the default one and drops its constraints, so the functional mode is named
# and read again first. Sourced after the tree is built, since every mode's port budgets count from it.

set mode_libraries {fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C
    RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C
    RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C}}
set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach mode {mbist shift} {
    read_sdc -mode $mode [file join [file dirname $::env(FLOW_SDC)] pcl_$mode.sdc]
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $mode_libraries $corner]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
