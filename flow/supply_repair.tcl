# Supply via repair: a macro hookup (a Via4 array on one of a macro's supply pin bars) that the hot spot list puts
# at or over the threshold of the EM limit gets more Via4 arrays on the rest of that bar, joined to it by a Metal5
# strip as high as its own; other layers in the list, and row stacks, are left as they are. The analysis passes
# current through a macro's pins, so the hookup nearest a tap carries a share of the current of the cells along the
# macro, and the new cuts take part of it. Each new array copies the old one's cut, spacing and enclosures, keeps its Metal4
# inside the bar and stands 0.3 um off the old one. It takes only Metal5 that no
# other net's wire or via comes within 0.24 um of (Metal5's spacing for a strip 0.39 to 10 um wide beside a
# wire over 1 um or more), so that no routing moves: in eco4c, added before the routing,
# the strip turned three released nets aside and a held path near it lost 0.33 ns to coupling.
proc metal5_taken {box owner} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {$net eq $owner} continue
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} {
                        set via [$sbox getBlockVia]
                        if {$via eq "NULL"} { set via [$sbox getTechVia] }
                        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    } else {
                        set layers [list [[$sbox getTechLayer] getName]]
                    }
                    if {"Metal5" ni $layers} continue
                    if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} { return 1 }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set bounds [$wire getBBox]
        if {[$bounds xMin] >= $x1 || [$bounds xMax] <= $x0 || [$bounds yMin] >= $y1 || [$bounds yMax] <= $y0} continue
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {"Metal5" ni $layers} continue
            if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} { return 1 }
        }
    }
    return 0
}

proc supply_via_repair {hot_spots threshold} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set repaired {}
    set file [open $hot_spots]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line ratio layer net_name x y
        if {$ratio < $threshold || $layer ne "Via4"} continue
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set net [$block findNet $net_name]

        # The array at the spot and the macro pin bar under it
        set array ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
                if {[[[$box getBlockVia] getBottomLayer] getName] ne "Metal4"} continue
                if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} { set array $box }
            }
        }
        if {$array eq ""} { error "supply repair: no Via4 array of $net_name at the hot spot ($x, $y)" }
        set bar ""
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry shape_layer rect
                if {[$shape_layer getName] ne "Metal4"} continue
                if {[$rect xMin] <= $x && $x <= [$rect xMax] && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                    set bar [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        if {$bar eq ""} {
            lappend repaired [format "%s %s (%.2f, %.2f): a row stack, not a macro hookup, left as it is" $net_name $layer \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            continue
        }
        lassign $bar bar_x0 bar_y0 bar_x1 bar_y1
        if {$bar_x1 - $bar_x0 < $bar_y1 - $bar_y0} { error "supply repair: an upright pin bar at ($x, $y) has no rule" }

        # A long bar carries the arrays of other straps too: the new cuts stop short of the nearest on each side
        set gap [expr {round(0.3 * $dbu)}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {$box eq $array || ![$box isVia] || [$box getBlockVia] eq "NULL"} continue
                if {[[[$box getBlockVia] getBottomLayer] getName] ne "Metal4"} continue
                if {[$box yMax] < $bar_y0 || [$box yMin] > $bar_y1} continue
                if {[$box xMax] < [$array xMin] && [$box xMax] + $gap > $bar_x0} { set bar_x0 [expr {[$box xMax] + $gap}] }
                if {[$box xMin] > [$array xMax] && [$box xMin] - $gap < $bar_x1} { set bar_x1 [expr {[$box xMin] - $gap}] }
            }
        }

        set via [$array getBlockVia]
        set params [$via getViaParams]
        set cut [$params getXCutSize]
        set spacing [$params getXCutSpacing]
        set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
        lassign [$array getViaXY] via_x via_y
        set strip_y0 ""
        foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] ne "Metal5"} continue
            set strip_x0 [expr {[$shape xMin] + $via_x}]
            set strip_x1 [expr {[$shape xMax] + $via_x}]
            set strip_y0 [expr {[$shape yMin] + $via_y}]
            set strip_y1 [expr {[$shape yMax] + $via_y}]
        }
        if {$strip_y0 eq ""} { error "supply repair: the array at ($x, $y) has no Metal5" }
        set left $strip_x0
        set right $strip_x1
        set added 0
        set skipped 0
        set wire ""
        foreach {from to} [list $bar_x0 [expr {[$array xMin] - $gap}] [expr {[$array xMax] + $gap}] $bar_x1] {
            set columns [expr {int(floor(double($to - $from - 2 * $enclosure + $spacing) / ($cut + $spacing)))}]
            if {$columns < 2} continue
            # Centres on a 10 dbu grid put every cut edge on the 5 dbu manufacturing grid
            set half [expr {($columns * $cut + ($columns - 1) * $spacing) / 2 + [$params getXBottomEnclosure]}]
            set centre_x [expr {(($from + $to) / 2 / 10) * 10}]
            if {$centre_x - $half < $from} { incr centre_x 10 }
            if {$centre_x + $half > $to} { error "supply repair: no room for $columns columns from $from to $to" }
            set clearance [expr {round(0.24 * $dbu)}]
            set reach [list [expr {min($centre_x - $half, [$array xMax]) - $clearance}] [expr {$strip_y0 - $clearance}] \
                [expr {max($centre_x + $half, [$array xMin]) + $clearance}] [expr {$strip_y1 + $clearance}]]
            if {[metal5_taken $reach $net]} {
                incr skipped
                continue
            }
            set new_params [$via getViaParams]
            $new_params setNumCutCols $columns
            set name [format "eco_%s_%d_%d" [$via getName] $columns [incr ::supply_repair_count]]
            set new_via [odb::dbVia_create $block $name]
            $new_via setViaGenerateRule [$via getViaGenerateRule]
            $new_via setViaParams $new_params
            if {$wire eq ""} { set wire [odb::dbSWire_create $net ROUTED] }
            odb::dbSBox_create $wire $new_via $centre_x $via_y STRIPE
            set box [$new_via getBBox]
            set left [expr {min($left, $centre_x + [$box xMin])}]
            set right [expr {max($right, $centre_x + [$box xMax])}]
            incr added [expr {$columns * [$params getNumCutRows]}]
        }
        if {$wire eq ""} {
            lappend repaired [format "%s %s (%.2f, %.2f): no room on the pin bar, %d sides taken by other nets" $net_name \
                $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $skipped]
            continue
        }
        odb::dbSBox_create $wire [$tech findLayer Metal5] $left $strip_y0 $right $strip_y1 STRIPE
        lappend repaired [format "%s %s (%.2f, %.2f): %d Via4 cuts added on the pin bar %.2f to %.2f um, Metal5 %.2f to %.2f um,\
            %d sides taken by other nets" $net_name $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $added \
            [expr {$bar_x0 / double($dbu)}] [expr {$bar_x1 / double($dbu)}] [expr {$left / double($dbu)}] \
            [expr {$right / double($dbu)}] $skipped]
    }
    return $repaired
}
