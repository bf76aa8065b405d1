# Synthesis of Cressida-PCL with gatesyn: flat, registers kept by name, slow corner
# Called from tools/tools.mk; paths come in through the environment.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(NUM_THREADS)

# Libraries: the cells first (they set the units), the SRAM macros last
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not the library's wire-load model
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/${macro}.lef
}

# Cells kept out of synthesis
# Scan flops come in after the floorplan, latches only as the lockup, delay cells only for hold repair, and clock
# gates only where the RTL instantiates them behind its wrapper.
set_dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_dfrbpq_2
}

# Registers as the RTL writes them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Defines of a derivative (RTL_DEFINES, NAME=VALUE words), none for the block itself
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) { lappend defines -define $define }
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.txt
write_netlist $out/$top.v
