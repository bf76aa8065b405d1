# Functional ECO, after the first routing: timing on extracted wires, and repair of the new logic with new cells
# only. Start cells stay as they are, and so do the nets that the ECO left alone.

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

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*
    sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}
source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/extract_corners.tcl
set scenes {slow fast mbist_slow mbist_fast shift_slow shift_fast}
source $::env(FLOW_DIR)/eco_common.tcl

extract_corners $reports/${prefix}_$::env(ECO_REPAIR_TAG) {mbist shift}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set tag $::env(ECO_REPAIR_TAG)
report_timing_summary $reports/${prefix}_${tag}.txt "the new logic routed, before repair round $tag"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/${prefix}_${tag}_setup.txt
lassign [snapshot] routed_cells routed_nets

# Held: every start cell, and every net that the ECO left alone
set held {}
foreach name [split [string trim [read_file $work/start_cells.txt]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
foreach name [split [string trim [read_file $work/held_nets.txt]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 1
    lappend held $net
}
# Start nets on paths that miss the ECO's setup margin may take new buffers: the router moved some neighbours
# with room (attempt 3's run g4: a net on a path with 0.88 ns to spare came out at 0.131 pF, and its path at
# -0.001 ns), and only a new buffer can mend such a net with its cells held. Clock nets stay held.
set freed {}
if {$::env(ECO_FREE_NETS)} {
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set sta_net [get_nets -of_objects $pin]
        if {$sta_net eq ""} continue
        set name [get_full_name $sta_net]
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
        if {$net eq "NULL" || ![$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
        $net setDoNotTouch 0
        dict set freed [$net getName] 1
    }
}
}
set held [lmap object $held { if {[dict exists $freed [$object getName]]} continue; set object }]
puts "functional eco: [dict size $freed] start nets on paths under the setup margin may take new buffers"
# Every cell that stands now stays where it is: only the repair's own cells are placed
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair as on a routed layout; the mode straps are freed for repair_design, and the constraints read again
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
source $::env(FLOW_DIR)/repair_hold.tcl
set blockages [block_metal1_wiring]
detailed_placement
unblock $blockages
global_route -end_incremental
unlock $locked
foreach object $held { $object setDoNotTouch 0 }
eco_global_connections
global_connect

# Nets that the repair changed lose their wires and go to the second routing
set dirty [touched_nets $routed_cells $routed_nets]
foreach name $dirty {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "functional eco: the repair changed [llength $dirty] nets"
set next $::env(ECO_NEXT_ROUTE)
set file [open $work/$next.cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $routed_cells [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        puts $file [$inst getName]
    }
}
close $file
set file [open $work/$next.txt w]
puts $file [join [lsort $dirty] \n]
close $file
write_def $::env(ECO_REPAIRED_DEF)
