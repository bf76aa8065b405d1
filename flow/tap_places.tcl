# Supply tap places along the die edges
# Three taps on the north edge at W/6, W/2 and 5W/6 and two on the south edge at W/3 and 2W/3. With
# PDN_SOUTH_TAP_SEAMS set, each south tap moves to the nearest seam of the south row where two macros stand back
# to back, because beside a macro's pin edge the grid analysis draws the tap's current through the short supply
# pins along that edge (pcl-s1: a lane bank's hookup 22 um from a south tap at 1.2 times the EM limit).

proc macro_pin_side {inst} {
    set box [$inst getBBox]
    set pin [[$inst findITerm A_CLK] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list west [expr {abs($x - [$box xMin])}] east [expr {abs($x - [$box xMax])}] \
        south [expr {abs($y - [$box yMin])}] north [expr {abs($y - [$box yMax])}]]
    set best west
    foreach {side distance} $distances {
        if {$distance < [dict get $distances $best]} { set best $side }
    }
    return $best
}

proc south_row_seams {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core_bottom [[$block getCoreArea] yMin]
    set row {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] - $core_bottom > 100 * $dbu} continue
        lappend row [list [$box xMin] [$box xMax] [macro_pin_side $inst]]
    }
    set row [lsort -integer -index 0 $row]
    set seams {}
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        lassign $left -> left_x left_side
        lassign $right right_x -> right_side
        if {$right_x - $left_x > 20 * $dbu || $left_side eq "east" || $right_side eq "west"} continue
        lappend seams [expr {($left_x + $right_x) / 2.0 / $dbu}]
    }
    return $seams
}

proc tap_places {block die_width} {
    set places {}
    foreach {edge fractions} {north {1 3 5} south {2 4}} {
        foreach sixth $fractions {
            set x [expr {$die_width * $sixth / 6.0}]
            if {$edge eq "south" && $::env(PDN_SOUTH_TAP_SEAMS)} {
                set seams [south_row_seams $block]
                if {![llength $seams]} { error "no seam of back-to-back macros in the south row for a tap" }
                set nearest [lindex $seams 0]
                foreach seam $seams {
                    if {abs($seam - $x) < abs($nearest - $x)} { set nearest $seam }
                }
                set x [expr {round($nearest / 0.005) * 0.005}]
            }
            lappend places $edge $x
        }
    }
    return $places
}
