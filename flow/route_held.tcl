# Routing of an ECO's nets with the held nets kept: the layout comes as a DEF in which the held nets (the clock
# nets and the nets on paths with little slack) are special wiring (flow/def_hold.py), so the router can neither
# move nor rip them up; it may move the other nets to make way

source $::env(FLOW_DIR)/read_libraries.tcl
read_def $::env(HOLD_DEF)
set reports $::env(REPORTS_DIR)
set name $::env(HOLD_NAME)
source $::env(FLOW_DIR)/route_layers.tcl

set cells_before [llength [[ord::get_db_block] getInsts]]

# Antennas are cured with metal alone, since a new cell here would be lost in the splice
global_route -congestion_report_file $reports/${name}_congestion.rpt -verbose
detailed_route -output_drc $reports/${name}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -bridge_antennas

# Violations left
# Only those with a routed net count: the held copies of the other nets carry small spacing faults of their own
# (a patch beside its wire), which the router can't mend and which the spliced layout does not have.
set block [ord::get_db_block]
proc routed_violations {report} {
    global block
    set file [open $report]
    set text [read $file]
    close $file
    set found {}
    foreach {-> sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        set nets {}
        foreach source $sources {
            if {![string match net:* $source]} continue
            set net [$block findNet [string range $source 4 end]]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} [string range $source 4 end]]] }
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
        }
        if {[llength $nets]} { lappend found $nets }
    }
    return $found
}
# Violations left: the held nets beside them are routed too, and named for the splice. Routing again with other
# seeds alone never cleared one.
set dbu [$block getDbUnitsPerMicron]
set released {}
for {set round 1} {$round <= 3 && [llength [routed_violations $reports/${name}_drc.rpt]]} {incr round} {
    set boxes {}
    set file [open $reports/${name}_drc.rpt]
    set text [read $file]
    close $file
    foreach {-> sources x0 y0 x1 y1} [regexp -all -inline \
            {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set routed 0
        foreach source $sources {
            if {![string match net:* $source]} continue
            set net [$block findNet [string range $source 4 end]]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} [string range $source 4 end]]] }
            if {$net ne "NULL" && ![$net isSpecial]} { set routed 1 }
        }
        if {$routed} { lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] }
    }
    set reach [expr {round(1.0 * $dbu)}]
    set freed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set near 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach violation $boxes {
                    lassign $violation x0 y0 x1 y1
                    if {[$box xMin] < $x1 + $reach && [$box xMax] > $x0 - $reach &&
                        [$box yMin] < $y1 + $reach && [$box yMax] > $y0 - $reach} { set near 1; break }
                }
                if {$near} break
            }
            if {$near} break
        }
        if {!$near} continue
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        lappend released [$net getName]
        incr freed
    }
    puts "held route release round $round: [llength $boxes] violations, $freed held nets beside them routed too"
    global_route -congestion_report_file $reports/${name}_congestion.rpt
    detailed_route -output_drc $reports/${name}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed [expr {10 + $round}] -bridge_antennas
}
set file [open $::env(RELEASED_NETS) w]
puts -nonewline $file [join [lmap net_name $released { string cat $net_name \n }] ""]
close $file
set violations [llength [routed_violations $reports/${name}_drc.rpt]]
check_antennas -report_file $reports/${name}_antenna.rpt
write_def $::env(ROUTED_DEF)
puts "held route: $violations violations on routed nets left"
