# Floorplan: outline from the synthesized area, SRAM columns, rows, tracks and pins

source $::env(FLOW_DIR)/read_libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM instances by name
proc plain_name {inst} { string map {\\ ""} [$inst getName] }
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [plain_name $inst] $inst
    }
}
proc macro {name} {
    global macros
    if {![dict exists $macros $name]} { error "no SRAM instance named $name" }
    dict get $macros $name
}

# Outline
# Macros with their halos, plus 1.2 times the synthesized cell area at 62%, in a 1.6:1 rectangle of at most 7 mm2.
set halo $::env(MACRO_PLACE_HALO)
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set die_area [expr {$macro_area + 1.2 * $cell_area / 0.62}]

# Margins on the row and track grid: 21 sites at the sides, 3 rows top and bottom
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

# Column widths from west to east: W1 chA W2 | W3 chB W4 | W5 chC0 P1 | P2 chC1 E5 | E4 chB' E3 | E2 chA' E1
set sp_width [expr {[[[macro u_policer.u_profile_table.u_macro] getMaster] getHeight] / double($dbu)}]
set sp_height [expr {[[[macro u_policer.u_profile_table.u_macro] getMaster] getWidth] / double($dbu)}]
set tp_width [expr {[[[macro u_policer.u_state_commit.u_macro] getMaster] getHeight] / double($dbu)}]
set tp_height [expr {[[[macro u_policer.u_state_commit.u_macro] getMaster] getWidth] / double($dbu)}]
set node_channel $::env(NODE_CHANNEL)
set least_lane_channel $::env(LANE_CHANNEL)
set fixed_width [expr {11 * $sp_width + $tp_width + 7 * $halo + 2 * $node_channel + 2 * $margin_x}]

# North and south bands; the gap between the macro rows takes the rest of the height
set north_band $::env(NORTH_BAND)
set south_band $::env(SOUTH_BAND)
set least_gap 46.0
if {[info exists ::env(DIE_AREA_UM2)] && $::env(DIE_AREA_UM2) ne ""} { set die_area $::env(DIE_AREA_UM2) }
if {$die_area > 5.6e6} { error "the outline of [format %.0f $die_area] um2 is over 5.6 mm2" }
set die_width [expr {ceil(sqrt(1.6 * $die_area) / $site_width - 1e-9) * $site_width}]
set die_height [expr {floor($die_width / 1.6 / 0.42) * 0.42}]
set lane_channel [expr {($die_width - $fixed_width) / 4.0}]
set row_gap [expr {$die_height - $north_band - $south_band - 2 * $sp_height}]
puts [format "floorplan: cells %.0f um2, macros with halos %.0f um2, die %.2f x %.2f um (%.3f mm2), lane channels %.1f um, row gap %.1f um" \
    $cell_area $macro_area $die_width $die_height [expr {$die_width * $die_height / 1e6}] $lane_channel $row_gap]
if {$lane_channel < $least_lane_channel} { error "lane channels of $lane_channel um are below $least_lane_channel um" }
if {$row_gap < $least_gap} { error "a row gap of $row_gap um is below $least_gap um" }

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks on the cells' grid
# The kit's own tracks miss the cells' pin grid; 0.48 across and 0.42 along the rows on Metal1 to Metal5 match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM columns
# Every macro stands portrait with its pin edge towards its logic channel.
proc pin_side {inst} {
    set box [$inst getBBox]
    set pin [[$inst findITerm A_CLK] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? "west" : "east"}
}
proc place_column {name x y facing} {
    global dbu
    set inst [macro $name]
    # on the track grid, which also keeps the macro on the manufacturing grid
    set y [expr {round($y / 0.42) * 0.42}]
    foreach orient {R90 MXR90 R270 MYR90} {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        if {[pin_side $inst] eq $facing} break
    }
    if {[pin_side $inst] ne $facing} { error "$name cannot face $facing" }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

set south_y $south_band
set north_y [expr {$die_height - $north_band - $sp_height}]

# Column positions on the 0.48 um track grid, rounded up so that no gap shrinks; the lane channels give back
# what the rounding takes
proc column_positions {lane_channel} {
    global margin_x halo sp_width tp_width node_channel
    set x [expr {$margin_x + $halo}]
    set positions {}
    foreach {column width channel} [list \
            W1 $sp_width $lane_channel  W2 $sp_width $halo  W3 $sp_width $lane_channel  W4 $sp_width $halo \
            W5 $sp_width $node_channel  P1 $tp_width $halo  P2 $sp_width $node_channel  E5 $sp_width $halo \
            E4 $sp_width $lane_channel  E3 $sp_width $halo  E2 $sp_width $lane_channel  E1 $sp_width $halo] {
        set x [expr {ceil($x / 0.48 - 1e-9) * 0.48}]
        dict set positions $column $x
        set x [expr {$x + $width + $channel}]
    }
    dict set positions end $x
    return $positions
}
set positions [column_positions $lane_channel]
while {[set overshoot [expr {[dict get $positions end] - ($die_width - $margin_x)}]] > 1e-6} {
    set lane_channel [expr {$lane_channel - max($overshoot / 4.0, 0.12)}]
    set positions [column_positions $lane_channel]
}
if {$lane_channel < $least_lane_channel} { error "lane channels of $lane_channel um are below $least_lane_channel um" }
array set column_x $positions

foreach slice {0 1} {
    set unit "g_slice\[$slice\].u_slice"
    if {$slice == 0} {
        set lanes {W1 W2 chA 0 1 W3 W4 chB 2 3}
        set node_column W5
        set node_facing east
    } else {
        set lanes {E1 E2 chA' 0 1 E3 E4 chB' 2 3}
        set node_column E5
        set node_facing west
    }
    foreach {low high channel north south} $lanes {
        set low_facing [expr {$column_x($low) < $column_x($high) ? "east" : "west"}]
        set high_facing [expr {$low_facing eq "east" ? "west" : "east"}]
        place_column $unit.g_lane\[$north\].u_rule_lo.u_macro $column_x($low) $north_y $low_facing
        place_column $unit.g_lane\[$north\].u_rule_hi.u_macro $column_x($high) $north_y $high_facing
        place_column $unit.g_lane\[$south\].u_rule_lo.u_macro $column_x($low) $south_y $low_facing
        place_column $unit.g_lane\[$south\].u_rule_hi.u_macro $column_x($high) $south_y $high_facing
    }
    place_column $unit.u_l1_table.u_macro $column_x($node_column) $north_y $node_facing
    place_column $unit.u_l2_table.u_macro $column_x($node_column) $south_y $node_facing
}

# Policer: both state macros in P1 facing chC0, the profile table north in P2 facing chC1
place_column u_policer.u_state_commit.u_macro $column_x(P1) [expr {$north_y + $sp_height - $tp_height}] west
place_column u_policer.u_state_peak.u_macro $column_x(P1) $south_y west
place_column u_policer.u_profile_table.u_macro $column_x(P2) $north_y east

foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
}

# Halos: no rows within 8 um of a macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# Header north in byte order, verdict, AHB, test and clocks south with pkt_clk in the middle,
# frame data west in and east out within the height of the macro rows.
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}
proc spread {pins edge layer from to} {
    global die_width die_height
    set count [llength $pins]
    set step [expr {($to - $from) / double($count)}]
    set track [expr {$layer eq "Metal2" ? 0.48 : 0.42}]
    set offset [expr {$layer eq "Metal2" ? 0.24 : 0.21}]
    set position [expr {$from + $step / 2}]
    foreach pin $pins {
        set snapped [expr {round(($position - $offset) / $track) * $track + $offset}]
        switch $edge {
            north { set location [list $snapped $die_height] }
            south { set location [list $snapped 0] }
            west  { set location [list 0 $snapped] }
            east  { set location [list $die_width $snapped] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set header [concat hdr_valid hdr_ready [bits hdr_port 5] [bits hdr_len 14] [bits hdr_data 512]]
spread $header north Metal2 [expr {$margin_x + 20}] [expr {$die_width - $margin_x - 20}]

set rows_bottom [expr {$south_y + 20}]
set rows_top [expr {$north_y + $sp_height - 20}]
spread [bits fd_in 288] west Metal3 $rows_bottom $rows_top
spread [bits fd_out 288] east Metal3 $rows_bottom $rows_top

set verdict [concat vd_valid vd_hit [bits vd_rule 12] [bits vd_tag 8] [bits vd_action 2] [bits vd_color 2]]
set test [concat test_mode scan_en mbist_en mbist_done mbist_fail [bits scan_in 16] [bits scan_out 16]]
set ahb [concat ahb_hsel [bits ahb_haddr 17] [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] [bits ahb_hwdata 32] \
    ahb_hready ahb_hreadyout [bits ahb_hrdata 32] ahb_hresp]
set middle [expr {$die_width / 2}]
spread $verdict south Metal2 [expr {$middle - 700}] [expr {$middle - 400}]
spread $test south Metal2 [expr {$middle - 300}] [expr {$middle - 40}]
spread pkt_rst_n south Metal2 [expr {$middle - 30}] [expr {$middle - 10}]
spread pkt_clk south Metal2 [expr {$middle - 10}] [expr {$middle + 10}]
spread {fab_rst_n fab_clk} south Metal2 [expr {$middle + 380}] [expr {$middle + 420}]
spread $ahb south Metal2 [expr {$middle + 440}] [expr {$middle + 900}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
