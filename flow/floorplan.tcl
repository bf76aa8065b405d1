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

# Macros by role, found by name: each slice's node tables and lane banks, and the policer's tables
proc matching {pattern} {
    global macros
    set names {}
    foreach name [dict keys $macros] {
        if {[regexp $pattern $name]} { lappend names $name }
    }
    lsort -dictionary $names
}
set slices [llength [matching {^g_slice\[\d+\]\.u_slice\.u_l1_table\.u_macro$}]]
if {$slices < 1 || $slices > 2} { error "$slices search slices found, not 1 or 2" }
set profile [matching {^u_policer\.u_profile_table\.u_macro$}]
set states [matching {^u_policer\.u_state_\w+\.u_macro$}]
if {[llength $profile] != 1 || [llength $states] != 2} { error "the policer's tables are not one profile and two state tables" }
proc slice_macro {slice kind} { return "g_slice\[$slice\].u_slice.$kind.u_macro" }
proc lane_macro {slice lane half} { return "g_slice\[$slice\].u_slice.g_lane\[$lane\].u_rule_$half.u_macro" }

# Sizes: a single-port macro is 784.48 x 191.34 um landscape, the two-port 685.49 x 219.77
set sp_long [expr {[[[macro $profile] getMaster] getWidth] / double($dbu)}]
set sp_short [expr {[[[macro $profile] getMaster] getHeight] / double($dbu)}]
set tp_long [expr {[[[macro [lindex $states 0]] getMaster] getWidth] / double($dbu)}]
set tp_short [expr {[[[macro [lindex $states 0]] getMaster] getHeight] / double($dbu)}]

if {[info exists ::env(DIE_AREA_UM2)] && $::env(DIE_AREA_UM2) ne ""} { set die_area $::env(DIE_AREA_UM2) }
if {$die_area > $::env(DIE_AREA_LIMIT_UM2)} {
    error "the outline of [format %.0f $die_area] um2 is over [format %.1f [expr {$::env(DIE_AREA_LIMIT_UM2) / 1e6}]] mm2"
}
set die_width [expr {ceil(sqrt(1.6 * $die_area) / $site_width - 1e-9) * $site_width}]
set die_height [expr {floor($die_width / 1.6 / 0.42) * 0.42}]
set core_left $margin_x
set core_right [expr {$die_width - $margin_x}]
set core_bottom $margin_y
set core_top [expr {$die_height - $margin_y}]

# Columns and stacks
set lane_channel $::env(LANE_CHANNEL)
set west_x [expr {ceil(($core_left + $halo) / 0.48 - 1e-9) * 0.48}]
set north_band $::env(NORTH_BAND)
set south_band $::env(SOUTH_BAND)
if {$slices == 2} {
    # Each slice's rule banks stand portrait in four columns at its edge of the die, in a north and a south row,
    # W1 chA W2 | W3 chB W4 for slice 0 and the mirror image for slice 1, each lane's banks facing its lane channel.
    # The node tables and the policer's macros lie landscape in one stack in the middle, in pairs facing each other
    # across pin channels that open onto the vertical channels V1 and V2 on both sides: level-1 tables of both
    # slices, level-2 tables, the two state macros, and the profile table facing the south band.
    set stack_x [expr {round(($die_width - $sp_long) / 2 / 0.48) * 0.48}]
    set vertical_channel [expr {$stack_x - ($west_x + 4 * $sp_short + 2 * $lane_channel + $halo)}]
    if {$vertical_channel < 2 * $halo + 60} { error "vertical channels of $vertical_channel um are too narrow" }

    set least_gap 46.0
    set row_gap [expr {$die_height - $north_band - $south_band - 2 * $sp_long}]
    set stack_bottom [expr {$core_bottom + $halo + $::env(STACK_SOUTH_ROWS)}]
    set stack_top [expr {$die_height - $north_band}]
    set pin_channel [expr {floor(($stack_top - $stack_bottom - 5 * $sp_short - 2 * $tp_short - 3 * $halo) / 3.0 / 0.42 - 2) * 0.42}]
    puts [format "floorplan: cells %.0f um2, macros with halos %.0f um2, die %.2f x %.2f um (%.3f mm2), lane channels %.1f um, vertical channels %.1f um, stack pin channels %.1f um, row gap %.1f um" \
        $cell_area $macro_area $die_width $die_height [expr {$die_width * $die_height / 1e6}] $lane_channel $vertical_channel \
        $pin_channel $row_gap]
    if {$row_gap < $least_gap} { error "a row gap of $row_gap um is below $least_gap um" }
    if {$pin_channel < 2 * $halo + 40} { error "stack pin channels of $pin_channel um are too narrow" }
} else {
    # One slice: its eight rule banks stand portrait in one row on the south band, W1 chA W2 | W3 chB W4 for
    # lanes 0 and 1 at the west edge and the mirror image for lanes 2 and 3 at the east edge, with the profile
    # table in the middle. Above them the two state tables lie landscape side by side, facing south across the
    # row channel, where the policer meets the lanes' results. The two node tables lie side by side above those,
    # back to back with them and facing north, so that the header, the key and both node levels share the
    # header band. The rows' ends are left open as channels from the header band down to the lane row.
    set row_channel $::env(ROW_CHANNEL)
    set east_x [expr {floor(($die_width - $west_x - $sp_short) / 0.48 + 1e-9) * 0.48}]
    set outer_channel $::env(OUTER_LANE_CHANNEL)
    set lanes_width [expr {4 * $sp_short + $outer_channel + $lane_channel + $halo}]
    set profile_x [expr {round(($die_width - $sp_short) / 2 / 0.48) * 0.48}]
    set vertical_channel [expr {$profile_x - ($west_x + $lanes_width)}]
    set state_x $west_x
    set node_x $west_x
    set state_y [expr {ceil(($south_band + $sp_long + $row_channel) / 0.42 - 1e-9) * 0.42}]
    set node_y [expr {ceil(($state_y + $tp_short + 2 * $halo) / 0.42 - 1e-9) * 0.42}]
    set header_band [expr {$die_height - $node_y - $sp_short}]
    puts [format "floorplan: cells %.0f um2, macros with halos %.0f um2, die %.2f x %.2f um (%.3f mm2), lane channels %.1f and %.1f um, vertical channels %.1f um, row channel %.1f um, header band %.1f um" \
        $cell_area $macro_area $die_width $die_height [expr {$die_width * $die_height / 1e6}] $outer_channel $lane_channel \
        $vertical_channel $row_channel $header_band]
    if {$vertical_channel < 2 * $halo + 40} { error "vertical channels of $vertical_channel um are too narrow" }
    if {$row_channel < 2 * $halo + 30} { error "a row channel of $row_channel um is too narrow" }
    if {$header_band < $north_band} { error "a header band of $header_band um is below $north_band um" }
}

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
    set y [expr {ceil($y / 0.42 - 1e-9) * 0.42}]
    set orients [expr {$facing in {north south} ? {R0 MX R180 MY} : {R90 MXR90 R270 MYR90}}]
    foreach orient $orients {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        if {[pin_side $inst] eq $facing} break
    }
    if {[pin_side $inst] ne $facing} { error "$name cannot face $facing" }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

if {$slices == 2} {
    # Lane columns
    set south_y $south_band
    set north_y [expr {$die_height - $north_band - $sp_long}]
    set x $west_x
    foreach column {W1 W2 W3 W4} channel [list $lane_channel $halo $lane_channel 0] {
        set column_x($column) $x
        set x [expr {ceil(($x + $sp_short + $channel) / 0.48 - 1e-9) * 0.48}]
    }
    set x [expr {$die_width - $west_x - $sp_short}]
    foreach column {E1 E2 E3 E4} channel [list $lane_channel $halo $lane_channel 0] {
        set column_x($column) [expr {floor($x / 0.48 + 1e-9) * 0.48}]
        set x [expr {$column_x($column) - $channel - $sp_short}]
    }
    foreach slice {0 1} {
        set lanes [expr {$slice == 0 ? {W1 W2 0 1 W3 W4 2 3} : {E1 E2 0 1 E3 E4 2 3}}]
        foreach {low high north south} $lanes {
            set low_facing [expr {$column_x($low) < $column_x($high) ? "east" : "west"}]
            set high_facing [expr {$low_facing eq "east" ? "west" : "east"}]
            place_facing [lane_macro $slice $north lo] $column_x($low) $north_y $low_facing
            place_facing [lane_macro $slice $north hi] $column_x($high) $north_y $high_facing
            place_facing [lane_macro $slice $south lo] $column_x($low) $south_y $low_facing
            place_facing [lane_macro $slice $south hi] $column_x($high) $south_y $high_facing
        }
    }

    # Middle stack, from the south band up; each macro starts a halo or a pin channel above the top of the last
    set tp_x [expr {round(($die_width - $tp_long) / 2 / 0.48) * 0.48}]
    set y $stack_bottom
    foreach {name x facing space} [list \
            $profile $stack_x south $halo \
            [lindex $states 1] $tp_x north $pin_channel \
            [lindex $states 0] $tp_x south $halo \
            [slice_macro 1 u_l2_table] $stack_x north $pin_channel \
            [slice_macro 0 u_l2_table] $stack_x south $halo \
            [slice_macro 1 u_l1_table] $stack_x north $pin_channel \
            [slice_macro 0 u_l1_table] $stack_x south 0] {
        place_facing $name $x $y $facing
        set y [expr {[[[macro $name] getBBox] yMax] / double($dbu) + $space}]
    }
    if {$y > $stack_top + 0.01} { error "the middle stack ends at $y um, above $stack_top um" }
    set rows_bottom [expr {$south_y + 20}]
    set rows_top [expr {$north_y + $sp_long - 20}]
} else {
    # Lane row, each lane's banks facing its lane channel; the outer channels also hold the frame-data stages
    set south_y $south_band
    set x $west_x
    foreach column {W1 W2 W3 W4} channel [list $outer_channel $halo $lane_channel 0] {
        set column_x($column) $x
        set x [expr {ceil(($x + $sp_short + $channel) / 0.48 - 1e-9) * 0.48}]
    }
    set x $east_x
    foreach column {E1 E2 E3 E4} channel [list $outer_channel $halo $lane_channel 0] {
        set column_x($column) [expr {floor($x / 0.48 + 1e-9) * 0.48}]
        set x [expr {$column_x($column) - $channel - $sp_short}]
    }
    foreach {low high lane} {W1 W2 0 W3 W4 1 E1 E2 3 E3 E4 2} {
        set low_facing [expr {$column_x($low) < $column_x($high) ? "east" : "west"}]
        set high_facing [expr {$low_facing eq "east" ? "west" : "east"}]
        place_facing [lane_macro 0 $lane lo] $column_x($low) $south_y $low_facing
        place_facing [lane_macro 0 $lane hi] $column_x($high) $south_y $high_facing
    }
    place_facing $profile $profile_x $south_y west

    # State and node rows, each pair side by side a halo apart
    place_facing [lindex $states 0] $state_x $state_y south
    place_facing [lindex $states 1] [expr {$die_width - $state_x - $tp_long}] $state_y south
    place_facing [slice_macro 0 u_l1_table] $node_x $node_y north
    place_facing [slice_macro 0 u_l2_table] [expr {$die_width - $node_x - $sp_long}] $node_y north
    set rows_bottom [expr {$south_y + 20}]
    set rows_top [expr {$south_y + $sp_long - 20}]
}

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
