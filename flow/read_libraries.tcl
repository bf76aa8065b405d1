# Technology, cells and SRAM views for every stage, at the slow corner for setup and the fast one for hold
# Technology and cells come from the flow platform, whose via rule names (viagen56, viagen67) the sign-off
# reader knows; the kit's own technology LEF names them otherwise, and a DEF made with it can't be read there.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
set sram_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell $sram_cells {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}

set_thread_count $::env(NUM_THREADS)
