# Functional ECO, last session: filler, checks, timing and clock after the ECO, and the layout's netlist against
# the patched netlist

source $::env(FLOW_DIR)/read_libraries.tcl
read_def $::env(ECO_ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)
set work $::env(ECO_WORK)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_NAME)
source $::env(FLOW_DIR)/extract_corners.tcl
set scenes {slow fast mbist_slow mbist_fast shift_slow shift_fast}
source $::env(FLOW_DIR)/eco_common.tcl
source $work/before.tcl
set new_registers [split [string trim [read_file $work/new_registers.txt]] \n]

# Supply vias at the macro hookups near the EM limit, on Metal5 that the routing left free
set supply_repairs [supply_via_repair $::env(ECO_EM_HOT_SPOTS) $::env(ECO_SUPPLY_REPAIR_RATIO)]
set file [open $reports/${prefix}_supply.txt w]
puts $file "supply via repair at hot spots of $::env(ECO_SUPPLY_REPAIR_RATIO) of the EM limit or more: [llength $supply_repairs]"
foreach line $supply_repairs { puts $file "  $line" }
close $file
puts [read_file $reports/${prefix}_supply.txt]

# Filler and the final database
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
eco_global_connections
global_connect
check_placement -verbose
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt
set drc_count [regexp -all {violation type:} [read_file $reports/final_drc.rpt]]
if {$drc_count} { error "$drc_count routing violations after the ECO ($reports/final_drc.rpt)" }

# Extracted timing after the ECO
extract_corners [file rootname $::env(STAGE_DEF)] {mbist shift}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set slacks_after [report_timing_summary $reports/${prefix}_after.txt "after the functional ECO"]
set file [open $reports/${prefix}_timing.txt w]
puts $file "worst slack on extracted wires, ns"
puts $file [format "%-12s %13s %13s %13s %13s" scene "setup before" "setup after" "hold before" "hold after"]
foreach scene $scenes {
    lassign [dict get $slacks_before $scene] setup_before hold_before
    lassign [dict get $slacks_after $scene] setup_after hold_after
    puts $file [format "%-12s %13.3f %13.3f %13.3f %13.3f" $scene $setup_before $setup_after $hold_before $hold_after]
}
close $file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/final_hold.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end \
    > $reports/final_setup_ends.txt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end \
    > $reports/final_hold_ends.txt

# Clock insertion after the ECO, and that of each new register
set file [open $reports/${prefix}_clock.txt w]
puts $file "before the functional ECO\n$clock_before\nafter the functional ECO"
set sinks [clock_sinks]
set clock_after {}
foreach scene {slow fast} {
    set line [clock_spread $sinks $scene]
    set arrivals {}
    foreach name $new_registers {
        set arrival [clock_arrival [dict get $sinks "[string map {\\ {}} $name]/CLK"] $scene]
        lappend arrivals $arrival
        lappend details [format "  %-50s %s %.3f ns" $name $scene $arrival]
    }
    set arrivals [lsort -real $arrivals]
    append line [format ", the %d new registers %.3f to %.3f ns" [llength $arrivals] [lindex $arrivals 0] \
        [lindex $arrivals end]]
    lappend clock_after $line
}
puts $file [join $clock_after \n]
puts $file [join $details \n]
close $file
puts [read_file $reports/${prefix}_clock.txt]

read_netlist patched $::env(ECO_NETLIST)
set patched_ends [endpoints patched]
set changed [lmap line [split [read_file $reports/${prefix}_registers.txt] \n] {
    if {![string match "changed *" $line]} continue
    string range $line 8 end
}]
# Netlist check
# The layout must match the patched netlist at every endpoint: by simulation everywhere, and exactly at the
# endpoints that the ECO touched.
read_layout layout
foreach array {signature_layout value_layout depth_layout} { array unset $array }
set layout_ends [endpoints layout]
set mismatches {}
dict for {end net} $patched_ends {
    if {![dict exists $layout_ends $end]} {
        lappend mismatches "$end missing"
        continue
    }
    if {[simulate patched $net] != [simulate layout [dict get $layout_ends $end]]} {
        lappend mismatches "$end differs in simulation"
    }
}
set proved 0
foreach end [concat $changed [lmap name $new_registers { string cat $name /D }]] {
    set equal [prove_equal patched [dict get $patched_ends $end] layout [dict get $layout_ends $end] 200000]
    if {$equal eq "1"} {
        incr proved
    } elseif {$equal eq "0"} {
        lappend mismatches "$end differs"
    } else {
        lappend mismatches "$end undecided"
    }
}
set file [open $reports/${prefix}_netlist_check.txt w]
puts $file "[dict size $patched_ends] endpoints of the patched netlist simulated against the layout\
    ($pattern_bits patterns), $proved ECO endpoints proved equal, [llength $mismatches] mismatches"
foreach item $mismatches { puts $file "  $item" }
close $file
puts [read_file $reports/${prefix}_netlist_check.txt]

set file [open $reports/${prefix}_summary.txt w]
puts $file "functional ECO $prefix on $::env(PREVIOUS_ODB), logic from $::env(ECO_MODULE_NETLIST)"
puts $file [read_file $work/edit_summary.txt]
puts $file [read_file $reports/${prefix}_timing.txt]
puts $file [read_file $reports/${prefix}_supply.txt]
puts $file "clock before the ECO\n$clock_before\nclock after the ECO\n[join $clock_after \n]\n"
puts $file [read_file $reports/${prefix}_netlist_check.txt]
close $file
if {[llength $mismatches]} { error "the layout's netlist does not match the patched netlist" }
