# Timing model of the final layout at one corner, with only that corner's Liberty loaded

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set top $::env(DESIGN_TOP)

# Liberty of the corner; the SRAMs are characterized at -55 C where the cells have -40 C
set corner_names {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_library sram_corner
read_db $::env(FINAL_ODB)
read_liberty $::env(PLATFORM_DIR)/lib/$cell_library.lib
foreach sram $::env(MACROS) {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
set_thread_count $::env(NUM_THREADS)

# Constraints without input drivers, and the routed wires
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $views/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $work/${top}_$corner.lib
write_sdc -no_timestamp $work/${top}_$corner.sdc
report_worst_slack -max
report_worst_slack -min

# The same model on ideal clocks
# write_timing_model times each port path as a plain clocked check: it leaves out exceptions with -to, and its
# setup arcs credit the block's clock tree even where a max delay ignores clock latency. model_exceptions.py
# takes the arcs of such paths from this model, whose arcs count no clock latency, and drops false paths.
unset_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $work/${top}_$corner.ideal.lib
