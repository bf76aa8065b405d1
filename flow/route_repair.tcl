# Route repair shared by detailed routing and the routed ECO

# Violations left
# The few that stay are pin-access knots at SRAM address pins, which come in pairs 0.51 um apart, off the
# 0.42 um grid of the horizontal tracks. The nets of each, and those of the SRAM pins within 3 um, are ripped up
# and routed again with another seed each time. Rip-up alone never untied the knot at the profile table, where a
# repair buffer stood right in front of the pins, so from the second round the cells in front of each marker are
# also moved 6 um further away and their nets routed again.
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
proc nudge_cells {violation} {
    global block dbu
    lassign $violation sources x0 y0 x1 y1
    set middle [expr {($x0 + $x1) / 2.0 * $dbu}]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        if {[$box xMax] < ($x0 - 12.0) * $dbu || [$box xMin] > ($x1 + 12.0) * $dbu} continue
        if {[$box yMax] < ($y0 - 3.0) * $dbu || [$box yMin] > ($y1 + 3.0) * $dbu} continue
        lassign [$inst getLocation] x y
        set away [expr {([$box xMin] + [$box xMax]) / 2.0 >= $middle ? 6.0 : -6.0}]
        $inst setLocation [expr {$x + round($away * $dbu)}] $y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
        }
    }
    return $names
}
proc untie_knots {} {
    global block reports
    for {set round 1} {$round <= 5} {incr round} {
        set found [violations $reports/route_drc.rpt]
        if {![llength $found]} break
        set names {}
        foreach violation $found {
            lappend names {*}[knot_nets $violation]
            if {$round > 1} { lappend names {*}[nudge_cells $violation] }
        }
        if {$round > 1} { detailed_placement }
        set names [lsort -unique $names]
        puts "route repair round $round: [llength $found] violations, [llength $names] nets"
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $round
    }
}

# Antennas the router left, with diodes and one more pass
# Rip-up rounds reroute nets without an antenna cure of their own, so antennas are checked after them, with
# a margin, and the knots are looked at once more.
proc cure_antennas {} {
    global reports
    if {![check_antennas]} return
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    untie_knots
}
