# Decap, detailed route on Metal1 to Metal5, antenna and route repair

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)
source $::env(FLOW_DIR)/route_layers.tcl
read_guides $::env(PREVIOUS_GUIDES)

# Decap goes in before the wires: decap cells placed after routing break Metal1 spacing (M1.b)
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap $::env(DECAP_TARGET) -cells {sg13g2_decap_8 1.0 sg13g2_decap_4 0.5}
global_connect

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# Antennas the router left, with diodes and one more pass
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp
    detailed_placement
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# Violations left
# The few that stay are pin-access knots at SRAM address pins, which come in pairs 0.51 um apart, off the
# 0.42 um grid of the horizontal tracks.
# The nets of each, and those of the SRAM pins within 3 um, are ripped up and routed again with another seed
# each time, up to five times.
proc violations {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set found {}
    foreach {-> sources x0 y0 x1 y1} [regexp -all -inline \
            {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend found [list $sources $x0 $y0 $x1 $y1]
    }
    return $found
}
proc knot_nets {violation} {
    global block dbu
    lassign $violation sources x0 y0 x1 y1
    set names {}
    foreach source $sources {
        if {[string match net:* $source]} { lappend names [string range $source 4 end] }
    }
    set reach [expr {3.0 * $dbu}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set box [$iterm getBBox]
            if {[$box xMax] < $x0 * $dbu - $reach || [$box xMin] > $x1 * $dbu + $reach} continue
            if {[$box yMax] < $y0 * $dbu - $reach || [$box yMin] > $y1 * $dbu + $reach} continue
            lappend names [$net getName]
        }
    }
    return $names
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 5} {incr round} {
    set names {}
    foreach violation [violations $reports/route_drc.rpt] { lappend names {*}[knot_nets $violation] }
    set names [lsort -unique $names]
    if {![llength $names]} break
    puts "route repair round $round: [llength $names] nets"
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $round
}

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

check_antennas -report_file $reports/route_antenna.rpt
