# Row via stacks: the Via1 to Via4 arrays that join each Metal1 rail to the TopMetal1 strap above it
#
# A stack holds ten cuts on each level, and Via1 to Via4 share one limit: at 1.25 times peak power, half the
# Via1 limit lets a ten-cut stack carry about 58 uA. Stacks that draw more are widened along the rail under the
# same strap: next to the north taps, where the top rows' rails carry part of the tap's east-west current, and
# wherever the cells on a stack's rails draw more than about half of that (widen_loaded_stacks, after the tree).
# The rail stays as it is, and the Metal2 to Metal5 pads block more vertical tracks, only where they stand.

set ::row_stack_cuts 20

# The cut layer of a via shape of a special wire
proc via_cut_layer {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} { return [[$shape getTechLayer] getName] }
    }
    return ""
}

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
    if {[dict size $vias] == 0 || [dict size $vias] % 4} {
        error "row stacks: expected the ten-cut arrays of Via1 to Via4 for each strap width, found [dict keys $vias]"
    }
    return $vias
}

# Widen every row stack for which the command prefix `select`, given the stack's x and y in um, returns true.
# A stack is widened only where its rail runs under the whole wide array.
proc widen_row_stacks {block cuts select} {
    set dbu [$block getDbUnitsPerMicron]
    set vias [row_stack_vias $block $cuts]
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
                set half [expr {[[[dict get $vias [$via getName]] getBBox] getDX] / 2}]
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

# Stacks sized by their load
# Each cell's power from flow/cell_power.tsv (of its kind over the peak window of a sign-off run: the mean, or with
# ROW_STACK_POWER = p95 the power that 95% of the kind stay under, since repair buffers on busy nets draw ten
# times their kind's mean) is
# shared between the two stacks of each of its rails that stand on either side of it, in inverse proportion to
# distance. A ten-cut stack whose estimated current at 1.25 times that power passes ROW_STACK_WIDEN_RATIO of
# half its Via1 limit gets twenty cuts, and one that passes ROW_STACK_WIDEST_RATIO the cuts of ROW_STACK_TAP_CUTS. The estimate leaves out the rails' lateral currents, so the ratio is set
# low. Clock buffers of drive 16 are among the loads.
proc widen_loaded_stacks {block cuts table ratio} {
    set dbu [$block getDbUnitsPerMicron]
    set watts [dict create]
    set file [open $table]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} continue
        lassign [split $line \t] cell count mean p95
        dict set watts $cell [expr {$::env(ROW_STACK_POWER) eq "p95" ? $p95 : $mean}]
    }
    close $file
    set vias [row_stack_vias $block $cuts]
    # Ten-cut stacks by rail: y in dbu -> sorted x in dbu
    set rails [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![dict exists $vias [$via getName]]} continue
                if {[string first Via1 [via_cut_layer $box]] != 0} continue
                lassign [$box getViaXY] x y
                dict lappend rails $y $x
            }
        }
    }
    dict for {y xs} $rails { dict set rails $y [lsort -integer -unique $xs] }
    set load [dict create]
    set missing {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set cell [$master getName]
        if {![dict exists $watts $cell]} {
            # A kind that the table lacks takes the largest power of its family's other drives
            set family [regsub {_[0-9]+$} $cell ""]
            set best ""
            dict for {other power} $watts {
                if {[regsub {_[0-9]+$} $other ""] eq $family && ($best eq "" || $power > $best)} { set best $power }
            }
            if {$best ne ""} {
                dict set watts $cell $best
            } else {
                if {[$master getType] eq "CORE"} { dict set missing $cell 1 }
                continue
            }
        }
        set power [dict get $watts $cell]
        if {$power <= 0} continue
        set box [$inst getBBox]
        set xc [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach y [list [$box yMin] [$box yMax]] {
            if {![dict exists $rails $y]} continue
            set xs [dict get $rails $y]
            set i [lsearch -sorted -integer -bisect $xs $xc]
            if {$i < 0} {
                set key "[lindex $xs 0] $y"
                dict set load $key [expr {([dict exists $load $key] ? [dict get $load $key] : 0) + $power}]
            } elseif {$i >= [llength $xs] - 1} {
                set key "[lindex $xs end] $y"
                dict set load $key [expr {([dict exists $load $key] ? [dict get $load $key] : 0) + $power}]
            } else {
                set xl [lindex $xs $i]
                set xr [lindex $xs [expr {$i + 1}]]
                set share [expr {double($xr - $xc) / ($xr - $xl)}]
                foreach key [list "$xl $y" "$xr $y"] part [list $share [expr {1 - $share}]] {
                    dict set load $key [expr {([dict exists $load $key] ? [dict get $load $key] : 0) + $power * $part}]
                }
            }
        }
    }
    if {[dict size $missing]} { error "row stacks: no power in $table for [dict keys $missing]" }
    # Half the Via1 limit of a ten-cut stack: 10 cuts of 0.19 x 0.19 um at 0.2 mA/um2
    set limit [expr {10 * 0.19 * 0.19 * 0.2e-3}]
    set ::loaded_stacks [dict create]
    set heavy [dict create]
    dict for {key power} $load {
        set estimate [expr {$power * 1.25 / 1.2 / $limit}]
        if {$estimate > $::env(ROW_STACK_WIDEST_RATIO)} {
            dict set heavy $key 1
        } elseif {$estimate > $ratio} {
            dict set ::loaded_stacks $key 1
        }
    }
    # The heaviest first, with the cuts that a stack next to a north tap has
    set normal $::loaded_stacks
    set ::loaded_stacks $heavy
    set widest [widen_row_stacks $block $::env(ROW_STACK_TAP_CUTS) loaded_stack]
    set ::loaded_stacks $normal
    set widened [widen_row_stacks $block $cuts loaded_stack]
    puts [format "row stacks: %d of %d estimated over %.2f of the limit, %d widened to %d cuts and %d, over %.2f, to %d" \
        [expr {[dict size $normal] + [dict size $heavy]}] [dict size $load] $ratio $widened $cuts $widest \
        $::env(ROW_STACK_WIDEST_RATIO) $::env(ROW_STACK_TAP_CUTS)]
}

proc loaded_stack {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [dict exists $::loaded_stacks "[expr {round($x * $dbu)}] [expr {round($y * $dbu)}]"]
}
