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

# Sizes: a single-port macro is 784.48 x 191.34 um landscape, the two-port 685.49 x 219.77
set sp_long [expr {[[[macro u_policer.u_profile_table.u_macro] getMaster] getWidth] / double($dbu)}]
set sp_short [expr {[[[macro u_policer.u_profile_table.u_macro] getMaster] getHeight] / double($dbu)}]
set tp_long [expr {[[[macro u_policer.u_state_commit.u_macro] getMaster] getWidth] / double($dbu)}]
set tp_short [expr {[[[macro u_policer.u_state_commit.u_macro] getMaster] getHeight] / double($dbu)}]

if {[info exists ::env(DIE_AREA_UM2)] && $::env(DIE_AREA_UM2) ne ""} { set die_area $::env(DIE_AREA_UM2) }
if {$die_area > 5.6e6} { error "the outline of [format %.0f $die_area] um2 is over 5.6 mm2" }
set die_width [expr {ceil(sqrt(1.6 * $die_area) / $site_width - 1e-9) * $site_width}]
set die_height [expr {floor($die_width / 1.6 / 0.42) * 0.42}]
set core_left $margin_x
set core_right [expr {$die_width - $margin_x}]
set core_bottom $margin_y
set core_top [expr {$die_height - $margin_y}]

# Lane stacks
# Each slice's eight rule banks lie landscape at its edge of the die, west for slice 0 and east for slice 1, from
# the core's top to its bottom. A lane's low bank faces south and its high bank north onto the lane's pin channel,
# where its compare logic sits; the channel opens onto the vertical channel next to the stack.
set stack_height [expr {$core_top - $core_bottom - 2 * $halo}]
set pin_channel [expr {($stack_height - 8 * $sp_short - 3 * $halo) / 4.0}]
set least_pin_channel $::env(LANE_CHANNEL)
if {$pin_channel < $least_pin_channel} { error "lane pin channels of $pin_channel um are below $least_pin_channel um" }
set west_stack_x [expr {ceil(($core_left + $halo) / 0.48 - 1e-9) * 0.48}]
set east_stack_x [expr {floor(($core_right - $halo - $sp_long) / 0.48 + 1e-9) * 0.48}]

# Node and policer columns
# Between the stacks the level-1 (north) and level-2 (south) tables of each slice, both state macros and the
# profile table stand portrait in two rows as before: W5 chC0 P1 | P2 chC1 E5. The vertical channels V1 and V2
# between a stack and its node column take what the node channels leave.
set node_channel $::env(NODE_CHANNEL)
set inner_width [expr {$east_stack_x - $west_stack_x - $sp_long}]
set vertical_channel [expr {($inner_width - 3 * $sp_short - $tp_short - $halo - 2 * $node_channel) / 2.0}]
if {$vertical_channel < 2 * $halo + 40} { error "vertical channels of $vertical_channel um are too narrow" }

set north_band $::env(NORTH_BAND)
set south_band $::env(SOUTH_BAND)
set least_gap 46.0
set row_gap [expr {$die_height - $north_band - $south_band - 2 * $sp_long}]
puts [format "floorplan: cells %.0f um2, macros with halos %.0f um2, die %.2f x %.2f um (%.3f mm2), lane pin channels %.1f um, vertical channels %.1f um, node channels %.1f um, row gap %.1f um" \
    $cell_area $macro_area $die_width $die_height [expr {$die_width * $die_height / 1e6}] $pin_channel $vertical_channel \
    $node_channel $row_gap]
if {$row_gap < $least_gap} { error "a row gap of $row_gap um is below $least_gap um" }

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks on the cells' grid
# The kit's own tracks miss the cells' pin grid; 0.48 across and 0.42 along the rows on Metal1 to Metal5 match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro placement with the pin edge towards a side, on the track grid
proc pin_side {inst} {
    set box [$inst getBBox]
    set pin [[$inst findITerm A_CLK] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
        west [expr {abs($x - [$box xMin])}] east [expr {abs($x - [$box xMax])}] \
        south [expr {abs($y - [$box yMin])}] north [expr {abs($y - [$box yMax])}]]
    set best west
    foreach {side distance} $distances {
        if {$distance < [dict get $distances $best]} { set best $side }
    }
    return $best
}
proc place_facing {name x y facing} {
    global dbu
    set inst [macro $name]
    set x [expr {round($x / 0.48) * 0.48}]
    set y [expr {round($y / 0.42) * 0.42}]
    set orients [expr {$facing in {north south} ? {R0 MX R180 MY} : {R90 MXR90 R270 MYR90}}]
    foreach orient $orients {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        if {[pin_side $inst] eq $facing} break
    }
    if {[pin_side $inst] ne $facing} { error "$name cannot face $facing" }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Lane stacks, lane 0 at the top
foreach slice {0 1} stack_x [list $west_stack_x $east_stack_x] {
    set unit "g_slice\[$slice\].u_slice"
    set y [expr {$core_top - $halo}]
    foreach lane {0 1 2 3} {
        set y [expr {$y - $sp_short}]
        place_facing $unit.g_lane\[$lane\].u_rule_lo.u_macro $stack_x $y south
        set y [expr {$y - $pin_channel - $sp_short}]
        place_facing $unit.g_lane\[$lane\].u_rule_hi.u_macro $stack_x $y north
        set y [expr {$y - $halo}]
    }
}

# Node columns W5 and E5, the policer's P1 and P2
set south_y $south_band
set north_y [expr {$die_height - $north_band - $sp_long}]
set x [expr {ceil(($west_stack_x + $sp_long + $vertical_channel) / 0.48 - 1e-9) * 0.48}]
set column_x(W5) $x
set x [expr {ceil(($x + $sp_short + $node_channel) / 0.48 - 1e-9) * 0.48}]
set column_x(P1) $x
set x [expr {ceil(($x + $tp_short + $halo) / 0.48 - 1e-9) * 0.48}]
set column_x(P2) $x
set x [expr {ceil(($x + $sp_short + $node_channel) / 0.48 - 1e-9) * 0.48}]
set column_x(E5) $x
if {$x + $sp_short + 2 * $halo > $east_stack_x + 0.01} { error "the node columns overlap the east lane stack" }

place_facing g_slice\[0\].u_slice.u_l1_table.u_macro $column_x(W5) $north_y east
place_facing g_slice\[0\].u_slice.u_l2_table.u_macro $column_x(W5) $south_y east
place_facing g_slice\[1\].u_slice.u_l1_table.u_macro $column_x(E5) $north_y west
place_facing g_slice\[1\].u_slice.u_l2_table.u_macro $column_x(E5) $south_y west

# Policer: both state macros in P1 facing chC0, the profile table north in P2 facing chC1
place_facing u_policer.u_state_commit.u_macro $column_x(P1) [expr {$north_y + $sp_long - $tp_long}] west
place_facing u_policer.u_state_peak.u_macro $column_x(P1) $south_y west
place_facing u_policer.u_profile_table.u_macro $column_x(P2) $north_y east

foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
}

# Halos: no rows within 8 um of a macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# Header north in byte order and verdict, AHB, test and clocks south with pkt_clk in the middle, all between the
# lane stacks; frame data west in and east out, over the stacks on Metal5.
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
spread $header north Metal2 [expr {$west_stack_x + $sp_long + 20}] [expr {$east_stack_x - 20}]

set rows_bottom [expr {$core_bottom + 20}]
set rows_top [expr {$core_top - 20}]
spread [bits fd_in 288] west Metal3 $rows_bottom $rows_top
spread [bits fd_out 288] east Metal3 $rows_bottom $rows_top

set verdict [concat vd_valid vd_hit [bits vd_rule 12] [bits vd_tag 8] [bits vd_action 2] [bits vd_color 2]]
set test [concat test_mode scan_en mbist_en mbist_done mbist_fail [bits scan_in 16] [bits scan_out 16]]
set ahb [concat ahb_hsel [bits ahb_haddr 17] [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] [bits ahb_hwdata 32] \
    ahb_hready ahb_hreadyout [bits ahb_hrdata 32] ahb_hresp]
set middle [expr {$die_width / 2}]
spread $verdict south Metal2 [expr {$middle - 660}] [expr {$middle - 400}]
spread $test south Metal2 [expr {$middle - 300}] [expr {$middle - 40}]
spread pkt_rst_n south Metal2 [expr {$middle - 30}] [expr {$middle - 10}]
spread pkt_clk south Metal2 [expr {$middle - 10}] [expr {$middle + 10}]
spread {fab_rst_n fab_clk} south Metal2 [expr {$middle + 300}] [expr {$middle + 340}]
spread $ahb south Metal2 [expr {$middle + 360}] [expr {$middle + 660}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
