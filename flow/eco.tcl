# Routed ECO: repair on extracted wires, then only the touched nets are routed again

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*
    sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}
source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/route_repair.tcl
source $::env(FLOW_DIR)/extract_corners.tcl

# Extracted timing before the ECO. The port budgets count from the mean clock arrival when the constraints are
# read, so they are read again on the extracted wires.
extract_corners $reports/eco_before {mbist shift}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max > $reports/eco_before.txt
report_worst_slack -min >> $reports/eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_before.txt
puts "before the ECO:"
puts [exec cat $reports/eco_before.txt]

# Cells and their nets as routed
set before [dict create]
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair
# Extraction sees the detours round the row stacks, which the global routes don't, so the last slew,
# capacitance and setup misses show only here. The mode straps are freed for repair_design as at placement.
global_route -start_incremental
source $::env(FLOW_DIR)/macro_ties.tcl
set tie_left [tie_macro_inputs]
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
# Right after repair_design has buffered nets, the repair can stop after a few sizing steps with the margin
# missed (s1e: -0.025 ns against 0.15), and a second call then buffers (+0.154 ns)
if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    puts "eco: setup repair again, from [format %.3f [sta::worst_slack -max]] ns"
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
source $::env(FLOW_DIR)/repair_hold.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

# Touched cells move, the rest stay
set touched {}
set dirty {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    lappend touched $inst
}
dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} { lappend dirty {*}[lindex $record 2] }
}
lappend dirty {*}$tie_left
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $touched $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend dirty [$net getName] }
    }
}
set dirty [lsort -unique $dirty]
puts "eco: [llength $touched] cells added, resized or moved, [llength $dirty] nets to route again"
foreach name $dirty {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route again
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
untie_knots
cure_antennas

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# Extracted timing after the ECO
extract_corners $reports/eco_after {mbist shift}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max > $reports/eco_after.txt
report_worst_slack -min >> $reports/eco_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_after.txt
puts "after the ECO:"
puts [exec cat $reports/eco_after.txt]
