# Power grid: Metal1 rails, Metal5, TopMetal1 and TopMetal2 straps, SRAM hookup, five taps a rail.
# Sourced by the pdn stage on the floorplan, and by scripts/grid_trial.tcl on a placed layout whose grid it has
# removed. It writes the taps to $::env(STAGE_TAPS).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
source $::env(FLOW_DIR)/row_stacks.tcl

# Supply nets
# The SRAMs' array supply VDDARRAY! joins VDD; there is one supply in this block.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 and Metal5 both run east-west, so the rails are fed by via stacks from TopMetal1 straps;
# Metal5 straps in the bands and channels add lateral paths; each lies on a Metal1 rail of its own net, so
# that it never blocks the other net's via stacks. TopMetal2 straps are 10 um wide and keep
# at least 5 um to each other everywhere (TM2.bR).
# Every TopMetal1 strap pair (40 um pitch) drops stacks to the rails. Each stack blocks about eight Metal2 and
# Metal4 tracks, a fifth of a lane channel's vertical tracks in all. With stacks at every other pair only,
# the busiest stacks carried 2.4 times half the Via1 limit at 1.25 times peak power.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set tm1_width $::env(PDN_TM1_WIDTH)
set tm1_spacing [expr {20.0 - $tm1_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $::env(PDN_RAIL_STACK_PITCH) -offset $::env(PDN_STRAP_OFFSET) -spacing $tm1_spacing

# TopMetal2 pairs from the bottom to the top edge of the core, so that the outer pairs carry the taps
set tm2_width $::env(PDN_TM2_WIDTH)
set tm2_spacing $::env(PDN_TM2_SPACING)
set tm2_pairs [expr {int(floor(($core_top - $core_bottom - 2 * $tm2_width - $tm2_spacing) / $::env(PDN_TM2_PAIR_PITCH)))}]
set tm2_pitch [expr {floor(($core_top - $core_bottom - 2 * $tm2_width - $tm2_spacing) / $tm2_pairs * 100) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset 0 -spacing $tm2_spacing \
    -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 10
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# Turned portrait, the macros' Metal4 supply rails run east-west like Metal5, so TopMetal1 straps cross them
# with via stacks; landscape, Metal5 straps cross them. Each macro's straps continue the core's 40 um pattern; a pattern of their own clashes
# with the core straps where two columns stand back to back.
set core_left [expr {[$core xMin] / double($dbu)}]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set offset [expr {round(fmod(fmod($::env(PDN_STRAP_OFFSET) + $core_left - $left, 40.0) + 40.0, 40.0) / 0.01) * 0.01}]
    set grid sram_[incr index]
    define_pdn_grid -name $grid -macro -instances [list "^[regsub -all {[][\\.]} [$inst getName] .]\$"] \
        -voltage_domains CORE -starts_with POWER -halo 4.0
    add_pdn_stripe -grid $grid -layer TopMetal1 -width $tm1_width -pitch 40.0 -offset $offset -spacing $tm1_spacing
    if {[$inst getOrient] in {R0 MX R180 MY}} {
        # Landscape, the rails run north-south under the TopMetal1 straps: Metal5 straps cross both
        add_pdn_stripe -grid $grid -layer Metal5 -width $::env(PDN_MACRO_M5_WIDTH) -pitch 30.0 -offset 5.0 -spacing 10.0
        add_pdn_connect -grid $grid -layers {Metal4 Metal5}
        add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    } else {
        add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
    }
    add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
}

pdngen

# Metal5 straps
# Built in a second pass: with Metal1 rails and Metal5 straps in one grid the generator takes every stretch of rail
# between two Metal5 straps for an unconnected channel, although the rails reach TopMetal1 through their own stacks.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lateral -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid lateral -layer Metal5 -width 1.6 -pitch 30.24 -offset 2.98 -spacing 9.74
add_pdn_stripe -grid lateral -layer TopMetal1 -width $tm1_width -pitch 40.0 -offset $::env(PDN_STRAP_OFFSET) -spacing $tm1_spacing
add_pdn_connect -grid lateral -layers {Metal5 TopMetal1}
add_pdn_connect -grid lateral -layers {TopMetal1 TopMetal2}
pdngen

# Lateral straps over macros
# The lateral pass also lays its Metal5 straps across the portrait lane macros on a few rows. There they join
# nothing below, take Metal5 tracks over the macros, and their TopVia1 arrays stand beside the macros' own via
# stacks, whose nodes the grid analysis then merges with theirs (run14: 169 TopVia1 arrays with no current of
# their own). The pieces over a macro go, with their TopVia1 arrays.
set lateral_width [expr {round(1.6 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set cut_pieces 0
set cut_vias 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set cuts {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5" || [$box getDY] != $lateral_width} continue
            set spans [list [list [$box xMin] [$box xMax]]]
            foreach mbox $macro_boxes {
                if {[$mbox yMax] < [$box yMin] || [$mbox yMin] > [$box yMax]} continue
                set next {}
                foreach span $spans {
                    lassign $span a b
                    if {[$mbox xMax] <= $a || [$mbox xMin] >= $b} { lappend next $span; continue }
                    if {[$mbox xMin] > $a} { lappend next [list $a [$mbox xMin]] }
                    if {[$mbox xMax] < $b} { lappend next [list [$mbox xMax] $b] }
                }
                set spans $next
            }
            if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} continue
            lappend cuts [list $box $spans]
        }
        if {![llength $cuts]} continue
        # TopVia1 arrays by the strap they stand on; a piece that keeps none joins nothing and goes too
        set vias {}
        foreach via [$swire getWires] {
            if {[$via isVia] && [via_cut_layer $via] eq "TopVia1"} { lappend vias $via }
        }
        set doomed {}
        foreach cut $cuts {
            lassign $cut box spans
            set layer [$box getTechLayer]
            set y0 [$box yMin]
            set y1 [$box yMax]
            set x0 [$box xMin]
            set x1 [$box xMax]
            set type [$box getWireShapeType]
            set on {}
            foreach via $vias {
                lassign [$via getViaXY] vx vy
                if {$vy >= $y0 && $vy <= $y1 && $vx >= $x0 && $vx <= $x1} { lappend on [list $via $vx] }
            }
            odb::dbSBox_destroy $box
            incr cut_pieces
            set kept {}
            foreach span $spans {
                lassign $span a b
                set held 0
                foreach entry $on {
                    if {[lindex $entry 1] >= $a && [lindex $entry 1] <= $b} { set held 1 }
                }
                if {$held} {
                    odb::dbSBox_create $swire $layer $a $y0 $b $y1 $type
                    lappend kept $span
                }
            }
            foreach entry $on {
                lassign $entry via vx
                set keep 0
                foreach span $kept {
                    if {$vx >= [lindex $span 0] && $vx <= [lindex $span 1]} { set keep 1 }
                }
                if {!$keep} { lappend doomed $via }
            }
        }
        foreach via [lsort -unique $doomed] {
            odb::dbSBox_destroy $via
            incr cut_vias
        }
    }
}
puts "lateral straps over macros: $cut_pieces cut, $cut_vias TopVia1 arrays removed"

# Strap ends
# Where a core strap meets an SRAM grid's strap of the same net, the two passes leave their ends 1 to 30 um apart
# across the macro's halo. Each such gap is closed with a piece of strap, so that every strap runs unbroken from
# the north band over the macros to the south band. With the gaps open (run09, run10) only the straps over the
# channels ran through, and the bands' rails carried the current from the straps over the macro columns into
# them: the stacks in the rows next to the macro rows reached 4 to 5 times half the Via1 limit in run10.
set closed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            dict lappend straps "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax] [$box getTechLayer]]
        }
    }
    dict for {span pieces} $straps {
        lassign $span x0 x1
        set pieces [lsort -integer -index 0 $pieces]
        foreach lower [lrange $pieces 0 end-1] upper [lrange $pieces 1 end] {
            set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
            if {$gap > 0 && $gap < 40 * $dbu} {
                odb::dbSBox_create $swire [lindex $lower 2] $x0 [lindex $lower 1] $x1 [lindex $upper 0] STRIPE
                incr closed
            }
        }
    }
}
puts "strap ends: $closed gaps closed"


# Supply taps
# Five a rail on TopMetal2 (flow/tap_places.tcl), VDD and VSS side by side on the outermost strap pair.
source $::env(FLOW_DIR)/tap_places.tcl
set pad 10.0
set taps {}
foreach {edge x} [tap_places $block $die_width] {
    foreach net {VDD VSS} {
        set best {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
                if {[$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu} continue
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {$best eq "" || ($edge eq "north" ? $y > $best : $y < $best)} { set best $y }
            }
        }
        if {$best eq ""} { error "no TopMetal2 strap of $net under the $edge tap at $x um" }
        lappend taps [list $net $edge [format %.2f $x] [format %.2f $best]]
    }
}
set file [open $::env(STAGE_TAPS) w]
foreach tap $taps { puts $file [join $tap " "] }
close $file
puts "supply taps:"
foreach tap $taps { puts "  $tap" }

# Wide row stacks next to the north taps
# In the rows within 160 um of the core's top edge and ROW_STACK_NORTH_REACH um east or west of a north tap, the straps nearest the
# tap sit lower than their neighbours and the rails carry part of the tap's east-west current into their stacks
# (run08: six VSS stacks there at 1.00 to 1.09 times the limit, every other stack of those rows under 0.9).
set ::north_tap_x {}
foreach tap $taps {
    if {[lindex $tap 1] eq "north"} { lappend ::north_tap_x [lindex $tap 2] }
}
set ::north_band_bottom [expr {$core_top - 160.0}]
proc near_north_tap {x y} {
    if {$y < $::north_band_bottom} { return 0 }
    foreach tap_x $::north_tap_x {
        if {abs($x - $tap_x) <= $::env(ROW_STACK_NORTH_REACH)} { return 1 }
    }
    return 0
}
puts "row stacks: [widen_row_stacks $block $::env(ROW_STACK_TAP_CUTS) near_north_tap] widened next to the north taps"

# Wide row stacks next to the south taps
# Within ROW_STACK_SOUTH_REACH um of a south tap's row-free box, in the rows up to 100 um from the core's bottom
# edge, the stacks are the first that the tap's current reaches where the box ends (run14: 1.43 times the limit
# just west of the east box); 0 leaves them to the load-sized widening.
set ::south_tap_x {}
foreach tap $taps {
    if {[lindex $tap 1] eq "south"} { lappend ::south_tap_x [lindex $tap 2] }
}
set ::south_band_top [expr {$core_bottom + 100.0}]
set ::south_reach [expr {$::env(TAP_KEEPOUT_WIDTH) / 2.0 + $::env(ROW_STACK_SOUTH_REACH)}]
proc near_south_tap {x y} {
    if {$y > $::south_band_top || $::env(ROW_STACK_SOUTH_REACH) <= 0} { return 0 }
    foreach tap_x $::south_tap_x {
        if {abs($x - $tap_x) <= $::south_reach} { return 1 }
    }
    return 0
}
puts "row stacks: [widen_row_stacks $block $::env(ROW_STACK_TAP_CUTS) near_south_tap] widened next to the south taps"

# North tap straps
# The three north taps feed the outermost TopMetal2 pair, and at 10 um that pair's voltage falls so steeply
# away from each tap that the top rows' Metal1 rails carry part of the east-west current, through the via
# stacks next to the tap. Both straps are widened: VDD southward, VSS toward VDD and up to 5 um short of the
# die edge, each keeping 6 um to its neighbour (TM2.bR asks for 5 um). The lateral current in those rails falls
# as the strap's width grows: with 10 um gaps (run08) VSS had only 21.6 um, and the top VSS rail next to the
# middle tap reached 0.79 to 1.07 times the Metal1 limit.
set tap_strap_width $::env(PDN_TAP_STRAP_WIDTH)
set tap_strap_space 6.0
foreach net_name {VDD VSS} {
    set tap_edge($net_name) 0
    set tap_pieces($net_name) {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box yMax] > $tap_edge($net_name)} {
                set tap_edge($net_name) [$box yMax]
                set tap_pieces($net_name) {}
            }
            if {[$box yMax] == $tap_edge($net_name)} { lappend tap_pieces($net_name) [list $wire $box] }
        }
    }
}
set vdd_top $tap_edge(VDD)
set vss_bottom [[lindex $tap_pieces(VSS) 0 1] yMin]
if {$vss_bottom < $vdd_top} { error "north tap straps: expected VSS outermost" }
set vss_bottom [expr {$vdd_top + round($tap_strap_space * $dbu)}]
set vss_top [expr {min($vss_bottom + round($tap_strap_width * $dbu), [$die yMax] - round(5.0 * $dbu))}]
set vdd_bottom [expr {$vdd_top - round($tap_strap_width * $dbu)}]
foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box yMax] >= $vss_bottom} continue
        if {$vdd_bottom - [$box yMax] < round($tap_strap_space * $dbu)} {
            set vdd_bottom [expr {[$box yMax] + round($tap_strap_space * $dbu)}]
        }
    }
}
foreach piece $tap_pieces(VSS) {
    lassign $piece wire box
    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] $vss_bottom [$box xMax] $vss_top STRIPE
}
foreach piece $tap_pieces(VDD) {
    lassign $piece wire box
    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] $vdd_bottom [$box xMax] [$box yMax] STRIPE
}
puts [format "north tap straps: VDD %.2f to %.2f, VSS %.2f to %.2f, %d and %d pieces" \
    [expr {$vdd_bottom / double($dbu)}] [expr {$vdd_top / double($dbu)}] [expr {$vss_bottom / double($dbu)}] \
    [expr {$vss_top / double($dbu)}] [llength $tap_pieces(VDD)] [llength $tap_pieces(VSS)]]

proc single_cut_via {block via {cols 1}} {
    set name [$via getName]_single_$cols
    set single [$block findVia $name]
    if {$single ne "NULL"} { return $single }
    set params [$via getViaParams]
    if {$cols eq "row"} { set cols [$params getNumCutCols] }
    $params setNumCutRows 1
    $params setNumCutCols $cols
    set single [odb::dbVia_create $block $name]
    $single setViaGenerateRule [$via getViaGenerateRule]
    $single setViaParams $params
    return $single
}

# Macro hookups near the taps
# In a box of PDN_MACRO_TAP_ZONE um (east-west and north-south half-widths) around each tap, an SRAM's rails are
# not joined to the grid, where another array on the same rail lies outside every box; so the tap's current has
# spread before it reaches a macro. The grid analysis joins every shape of a macro's supply pin with no
# resistance, and a macro beside a tap drew current past itself from the straps nearest the tap.
proc tap_zone {x y} {
    foreach tap $::tap_points {
        lassign $tap tx ty
        if {abs($x - $tx) <= $::tap_zone_x && abs($y - $ty) <= $::tap_zone_y} { return 1 }
    }
    return 0
}
lassign $::env(PDN_MACRO_TAP_ZONE) ::tap_zone_x ::tap_zone_y
set ::tap_zone_x [expr {round($::tap_zone_x * $dbu)}]
set ::tap_zone_y [expr {round($::tap_zone_y * $dbu)}]
set ::tap_points {}
foreach tap $taps { lappend ::tap_points [list [expr {round([lindex $tap 2] * $dbu)}] [expr {round([lindex $tap 3] * $dbu)}]] }
set removed 0
set kept 0
if {$::tap_zone_x > 0 && $::tap_zone_y > 0} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach net_name {VDD VSS} {
        set rails [dict create]
        set upper [dict create]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set cut [via_cut_layer $box]
                if {$cut ni {Via4 TopVia1}} continue
                lassign [$box getViaXY] x y
                if {$cut eq "TopVia1"} { dict lappend upper "$x $y" $box; continue }
                foreach inst $macros {
                    set mbox [$inst getBBox]
                    if {$x < [$mbox xMin] || $x > [$mbox xMax] || $y < [$mbox yMin] || $y > [$mbox yMax]} continue
                    set portrait [expr {[$inst getOrient] ni {R0 MX R180 MY}}]
                    dict lappend rails [list [$inst getName] [expr {$portrait ? "y $y" : "x $x"}]] [list $box $x $y $portrait]
                    break
                }
            }
        }
        dict for {rail arrays} $rails {
            set inside {}
            set outside 0
            foreach array $arrays {
                lassign $array box x y portrait
                if {[tap_zone $x $y]} { lappend inside $array } else { incr outside }
            }
            if {!$outside} { incr kept [llength $inside]; continue }
            foreach array $inside {
                lassign $array box x y portrait
                # Portrait, the TopVia1 array above the Via4 array goes too; landscape, the Metal5 strap's stays
                if {$portrait && [dict exists $upper "$x $y"]} {
                    foreach top [dict get $upper "$x $y"] { odb::dbSBox_destroy $top }
                    dict unset upper "$x $y"
                }
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "macro hookups near the taps: $removed Via4 arrays removed, $kept kept as their rail's only ones"

# Landscape macro feeds
# Over a landscape SRAM the Metal5 straps that cross its rails take their current from the TopMetal1 straps only
# within PDN_LANDSCAPE_FEED um of the macro's middle (0: at every crossing). The macro is then fed where the grid
# over it is flattest, between the two south taps or under the middle north one, and the straps' own
# resistance stands between its ends and the grid.
set removed 0
set feed [expr {round($::env(PDN_LANDSCAPE_FEED) * $dbu)}]
if {$feed > 0} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R0 MX R180 MY}} continue
        lappend boxes [$inst getBBox]
    }
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [via_cut_layer $box] ne "TopVia1"} continue
                lassign [$box getViaXY] x y
                foreach mbox $boxes {
                    if {$x < [$mbox xMin] || $x > [$mbox xMax] || $y < [$mbox yMin] || $y > [$mbox yMax]} continue
                    if {abs($x - ([$mbox xMin] + [$mbox xMax]) / 2) > $feed} {
                        odb::dbSBox_destroy $box
                        incr removed
                    }
                    break
                }
            }
        }
    }
}
puts "landscape macro feeds: $removed TopVia1 arrays removed beyond $::env(PDN_LANDSCAPE_FEED) um of the macros' middles"

# South tap straps
# The two south taps feed the outermost pair too, VDD outermost. Where PDN_SOUTH_TAP_STRAPS is 1, VDD is
# widened to 5 um short of the die edge and up to 6 um short of VSS, and VSS northward to the tap strap width,
# 6 um short of the next pair.
if {$::env(PDN_SOUTH_TAP_STRAPS)} {
    foreach net_name {VDD VSS} {
        set low_edge($net_name) ""
        set low_pieces($net_name) {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
                if {$low_edge($net_name) eq "" || [$box yMin] < $low_edge($net_name)} {
                    set low_edge($net_name) [$box yMin]
                    set low_pieces($net_name) {}
                }
                if {[$box yMin] == $low_edge($net_name)} { lappend low_pieces($net_name) [list $wire $box] }
            }
        }
    }
    set space [expr {round($tap_strap_space * $dbu)}]
    set vdd_piece [lindex $low_pieces(VDD) 0 1]
    set vss_piece [lindex $low_pieces(VSS) 0 1]
    if {[$vss_piece yMin] < [$vdd_piece yMax]} { error "south tap straps: expected VDD outermost" }
    # the next strap above the VSS tap strap, of either net
    set next ""
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box yMin] <= [$vss_piece yMax]} continue
                if {$next eq "" || [$box yMin] < $next} { set next [$box yMin] }
            }
        }
    }
    set vdd_low [expr {round(5.0 * $dbu)}]
    set vdd_high [expr {[$vss_piece yMin] - $space}]
    set vss_high [expr {min([$vss_piece yMin] + round($tap_strap_width * $dbu), $next - $space)}]
    foreach piece $low_pieces(VDD) {
        lassign $piece wire box
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] $vdd_low [$box xMax] $vdd_high STRIPE
    }
    foreach piece $low_pieces(VSS) {
        lassign $piece wire box
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $vss_high STRIPE
    }
    puts [format "south tap straps: VDD %.2f to %.2f, VSS %.2f to %.2f" [expr {$vdd_low / double($dbu)}] \
        [expr {$vdd_high / double($dbu)}] [expr {[$vss_piece yMin] / double($dbu)}] [expr {$vss_high / double($dbu)}]]
}

# Tap vias
# The first number of PDN_TAP_VIAS_NORTH and PDN_TAP_VIAS_SOUTH is the distance east or west of a tap, um, within
# which no TopVia2 joins the tap straps to the TopMetal1 straps, so that a tap's current spreads along the tap
# strap before it turns down; out to the second, each such array keeps a single cut, whose 2.2 ohm holds back
# what the TopMetal1 strap there takes; out to the third, if given, a single row of cuts.
set removed 0
set thinned 0
set single [dict create]
foreach tap $taps {
        lassign $tap net_name edge x y
        lassign $::env(PDN_TAP_VIAS_[string toupper $edge]) keepout_um thin_um taper_um
        if {$taper_um eq ""} { set taper_um 0 }
        set keepout [expr {round($keepout_um * $dbu)}]
        set thin_here [expr {round($thin_um * $dbu)}]
        set taper [expr {round($taper_um * $dbu)}]
        if {$keepout <= 0 && $thin_here <= 0} continue
        set tap_x [expr {round($x * $dbu)}]
        set tap_y [expr {round($y * $dbu)}]
        foreach swire [[$block findNet $net_name] getSWires] {
            set strap_boxes {}
            foreach other [$swire getWires] {
                if {[$other isVia] || [[$other getTechLayer] getName] ne "TopMetal2"} continue
                if {[$other xMin] <= $tap_x && [$other xMax] >= $tap_x && [$other yMin] <= $tap_y && [$other yMax] >= $tap_y} {
                    lappend strap_boxes $other
                }
            }
            foreach box [$swire getWires] {
                if {![$box isVia] || [via_cut_layer $box] ne "TopVia2"} continue
                lassign [$box getViaXY] vx vy
                set distance [expr {abs($vx - $tap_x)}]
                if {$distance > max($keepout, $thin_here, $taper)} continue
                # only on the tap strap: the TopMetal2 shape under the tap
                set strap_hit 0
                foreach other $strap_boxes {
                    if {[$other yMin] <= $vy && [$other yMax] >= $vy} { set strap_hit 1 }
                }
                if {!$strap_hit} continue
                if {$distance <= $keepout} {
                    odb::dbSBox_destroy $box
                    incr removed
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL" || [$via getViaGenerateRule] eq "NULL"} continue
                set type [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire [single_cut_via $block $via [expr {$distance <= $thin_here ? 1 : "row"}]] $vx $vy $type
                incr thinned
            }
        }
}
puts "tap vias: $removed TopVia2 arrays removed and $thinned reduced to one cut (north $::env(PDN_TAP_VIAS_NORTH), south $::env(PDN_TAP_VIAS_SOUTH) um)"
