# Row via stacks: the Via1 to Via4 arrays that join each Metal1 rail to the TopMetal1 strap above it
#
# Under a 4 um strap a stack holds ten cuts on each level, and Via1 to Via4 share one limit: at 1.25 times
# peak power, half the Via1 limit lets a ten-cut stack carry about 58 uA. Two kinds of stack draw more than
# that. Next to the north taps the strap that is fed first sits lower than its neighbours, so the top rows'
# rails carry part of the east-west current into its stacks; and next to a clock buffer of drive 16 one stack
# takes most of the buffer's current. Those stacks are widened to twenty cuts a level, 8 um along the rail,
# under the same strap: the rail stays as it is, and the Metal2 to Metal5 pads block about nine more vertical
# tracks each, only where they stand.

set ::row_stack_cuts 20

# Via definitions of the wide stack, from the generated ten-cut arrays of the rails
proc row_stack_vias {block cuts} {
    set vias {}
    foreach via [$block getVias] {
        set rule [$via getViaGenerateRule]
        if {$rule eq "NULL" || ![regexp {^via[1-4]Array$} [$rule getName]] || ![$via hasParams]} continue
        set params [$via getViaParams]
        if {[$params getNumCutRows] != 1 || [$params getNumCutCols] != 10} continue
        set name [regsub {_1_10_} [$via getName] "_1_${cuts}_"]
        set wide [$block findVia $name]
        if {$wide eq "NULL"} {
            set wide [odb::dbVia_create $block $name]
            $wide setViaGenerateRule $rule
            $params setNumCutCols $cuts
            $wide setViaParams $params
        }
        dict set vias [$via getName] $wide
    }
    if {[dict size $vias] != 4} {
        error "row stacks: expected the ten-cut arrays of Via1 to Via4, found [dict keys $vias]"
    }
    return $vias
}

# Widen every row stack for which the command prefix `select`, given the stack's x and y in um, returns true.
# A stack is widened only where its rail runs under the whole wide array.
proc widen_row_stacks {block cuts select} {
    set dbu [$block getDbUnitsPerMicron]
    set vias [row_stack_vias $block $cuts]
    set half [expr {[[[lindex [dict values $vias] 0] getBBox] getDX] / 2}]
    set widened 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set rails {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
                dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
            }
        }
        # Abutting pieces of one rail count as one span
        dict for {y spans} $rails {
            set merged {}
            foreach span [lsort -integer -index 0 $spans] {
                if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
                    lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
                } else {
                    lappend merged $span
                }
            }
            dict set rails $y $merged
        }
        set stacks {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![dict exists $vias [$via getName]]} continue
                lassign [$box getViaXY] x y
                if {![{*}$select [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]} continue
                set covered 0
                if {[dict exists $rails $y]} {
                    foreach span [dict get $rails $y] {
                        if {[lindex $span 0] <= $x - $half && [lindex $span 1] >= $x + $half} { set covered 1 }
                    }
                }
                if {$covered} { lappend stacks [list $swire $box [dict get $vias [$via getName]] $x $y] }
            }
        }
        foreach stack $stacks {
            lassign $stack swire box wide x y
            set type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $wide $x $y $type
            incr widened
        }
    }
    return [expr {$widened / 4}]
}

# Stacks on the two rails of each clock buffer of drive 16, within one strap pitch's half of its centre
proc widen_clock_buffer_stacks {block cuts} {
    set dbu [$block getDbUnitsPerMicron]
    set places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {!$clock} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend places [list $x [expr {[$box yMin] / double($dbu)}]] [list $x [expr {[$box yMax] / double($dbu)}]]
    }
    set ::clock_buffer_rails $places
    set widened [widen_row_stacks $block $cuts near_clock_buffer]
    puts [format "row stacks: %d widened beside %d clock buffers of drive 16" $widened [expr {[llength $places] / 2}]]
}

proc near_clock_buffer {x y} {
    foreach place $::clock_buffer_rails {
        if {abs($y - [lindex $place 1]) < 0.01 && abs($x - [lindex $place 0]) <= 20.0} { return 1 }
    }
    return 0
}
