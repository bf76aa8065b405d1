# Paths to given endpoints, as the flow times them or as sign-off does, for timing_correlation.py
# The flow side runs in the layout tool, loads both corners and reads the flow's own extraction, as final.tcl does.
# The sign-off side runs in OpenROAD, as sign-off does, from the routed DEF, with one corner's libraries and
# sign-off's extraction, timed on chip variation.

set side $::env(CORR_SIDE)
set corner $::env(CORR_CORNER)
set mode $::env(CORR_MODE)
set out $::env(CORR_OUT)

# Libraries
if {$side eq "flow"} {
    source $::env(FLOW_DIR)/read_libraries.tcl
} else {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    set views [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
    lassign [dict get $views $corner] cells srams
    read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
    foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        read_lef $kit/sg13g2_sram/lef/$cell.lef
        read_liberty $kit/sg13g2_sram/lib/${cell}_$srams.lib
    }
    set_thread_count $::env(NUM_THREADS)
}

# The port budgets count from the mean clock arrival at the time the constraints are read. Sign-off reads its
# extraction first, and again after the constraints; the flow reads them before its extraction and, with
# CORR_REREAD, again after it, as final.tcl does.
if {$side eq "flow" && $::env(CORR_ODB) ne ""} {
    read_db $::env(CORR_ODB)
} else {
    read_def $::env(CORR_DEF)
}
set ::clock_tree_built 1

set sdc [file join [file dirname $::env(FLOW_SDC)] pcl_$mode.sdc]
if {$side eq "flow"} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(CORR_SPEF)
    if {$::env(CORR_REREAD)} {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }
    set scene [list -corner $corner]
} else {
    read_spef $::env(CORR_SPEF)
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_spef $::env(CORR_SPEF)
    set scene {}
}
write_sdc -no_timestamp $out/${side}_${mode}_${corner}.sdc

# Worst endpoints of each kind, one path each
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count $::env(CORR_COUNT) -endpoint_path_count 1 -sort_by_slack \
        -format end -digits 5 {*}$scene > $out/${side}_${mode}_${corner}_worst_$delay.txt
}

# Listed endpoints, one line each: max or min, then the pin
set listed [open $out/${side}_${mode}_${corner}_listed.txt w]
set file [open $::env(CORR_ENDPOINTS)]
foreach line [split [read $file] \n] {
    if {[llength $line] != 2} continue
    lassign $line delay name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "no pin or port $name" }
    report_checks -path_delay $delay -to $pin -format full_clock_expanded -fields {input_pin capacitance slew} \
        -sort_by_slack -digits 5 {*}$scene > $out/path.txt
    set path [open $out/path.txt]
    puts $listed "ENDPOINT $delay $name"
    puts $listed [read $path]
    close $path
}
close $file
close $listed
file delete $out/path.txt
puts "timing_correlation: $side $mode $corner done"
