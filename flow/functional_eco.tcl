# Functional ECO: a separately synthesized module put into a routed layout beside the frozen logic, its ports on
# nets of the layout, its registers on the scan chains and clock leaves. This session edits and places; the
# routing and the later sessions are in flow/functional_eco.mk.

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)
set work $::env(ECO_WORK)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_NAME)

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*
    sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}
source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/extract_corners.tcl
set scenes {slow fast mbist_slow mbist_fast shift_slow shift_fast}
source $::env(FLOW_DIR)/eco_common.tcl

# Extracted timing before the ECO
extract_corners $reports/${prefix}_before {mbist shift}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set slacks_before [report_timing_summary $reports/${prefix}_before.txt "before the functional ECO"]
set sinks [clock_sinks]
set clock_before [join [lmap scene {slow fast} { clock_spread $sinks $scene }] \n]
# Nets that the routing holds: clock nets and those on paths with little slack
set guarded [guarded_nets $::env(ECO_GUARD_SETUP) $::env(ECO_GUARD_HOLD)]
set guard_counts {clock 0 setup 0 hold 0}
dict for {name reason} $guarded { dict incr guard_counts $reason }
set file [open $work/guarded_nets.txt w]
dict for {name reason} $guarded { puts $file $name }
close $file
set guard_line [format "%d start nets held while the ECO routes: %d clock nets, %d with under %s ns of setup slack,\
    %d more with under %s ns of hold slack" [dict size $guarded] [dict get $guard_counts clock] \
    [dict get $guard_counts setup] $::env(ECO_GUARD_SETUP) [dict get $guard_counts hold] $::env(ECO_GUARD_HOLD)]
puts "functional eco: $guard_line"
set file [open $work/before.tcl w]
puts $file [list set slacks_before $slacks_before]
puts $file [list set clock_before $clock_before]
close $file

# Which registers change
# An endpoint whose cone has the same structure in both netlists keeps its function. The others are compared
# exactly where the node budget allows and by simulation where it does not.
read_netlist frozen $::env(ECO_FROZEN_NETLIST)
read_netlist patched $::env(ECO_NETLIST)
set frozen_ends [endpoints frozen]
set patched_ends [endpoints patched]
set new_registers {}
set changed {}
set by_simulation {}
set same 0
dict for {end net} $patched_ends {
    set inst [lindex [split $end /] 0]
    if {![dict exists $frozen_ends $end]} {
        if {[string match port:* $end] || [info exists cell_frozen($inst)]} {
            error "$end is new in the patched netlist"
        }
        if {$inst ni $new_registers} { lappend new_registers $inst }
        continue
    }
    set old [dict get $frozen_ends $end]
    if {[signature patched $net] == [signature frozen $old]} {
        incr same
        continue
    }
    set equal [prove_equal patched $net frozen $old 20000]
    if {$equal eq ""} {
        set equal [expr {[simulate patched $net] == [simulate frozen $old]}]
        if {$equal} { lappend by_simulation $end }
    }
    if {!$equal} { lappend changed $end }
}
dict for {end net} $frozen_ends {
    if {![dict exists $patched_ends $end]} { error "$end of the start netlist is not in the patched one" }
}
foreach end $changed {
    if {[string match port:* $end]} { error "the logic of output $end changes, which the ECO does not rewire" }
}
set new_registers [lsort $new_registers]
set changed [lsort $changed]
set file [open $reports/${prefix}_registers.txt w]
puts $file "[llength $new_registers] new registers, [llength $changed] changed endpoints, $same structurally equal,\
    [llength $by_simulation] equal in simulation only ($pattern_bits patterns, over the node budget)"
foreach inst $new_registers { puts $file "new $inst" }
foreach end $changed { puts $file "changed $end" }
foreach end [lsort $by_simulation] { puts $file "simulated $end" }
close $file
puts "functional eco: [llength $new_registers] new registers, [llength $changed] changed endpoints"


# Names as the database holds them: the brackets of escaped Verilog names escaped
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "no cell $name in the layout" }
    return $inst
}
proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    return $iterm
}

# The new logic
# The module's registers are the patched netlist's new registers, under its names; every other cell takes the
# ECO's prefix. Its outputs drive exactly the endpoints that the patched netlist changes.
read_netlist module $::env(ECO_MODULE_NETLIST)
set module_text [read_file $::env(ECO_MODULE_NETLIST)]
set module_ports {}
foreach {-> direction range high low port} [regexp -all -inline \
        {\n\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $module_text] {
    if {$range eq ""} {
        dict set module_ports $port $direction
    } else {
        for {set bit $low} {$bit <= $high} {incr bit} { dict set module_ports "$port\[$bit\]" $direction }
    }
}
source $::env(ECO_TAPS)
dict for {port direction} $module_ports {
    if {![dict exists $taps $port]} { error "the module's port $port has no tap" }
}
dict for {port tap} $taps {
    if {![dict exists $module_ports $port]} { error "tap $port is not a port of the module" }
}

proc base_name {name} { regsub {\$_[A-Z0-9_]+$} $name {} base; return $base }
set register_names {}
foreach name $new_registers { dict set register_names [base_name $name] $name }
set module_registers {}
foreach inst [array names cell_module] {
    if {![string match sg13g2_df* $cell_module($inst)]} continue
    set base "$eco_scope.[base_name $inst]"
    if {![dict exists $register_names $base]} { error "the module's register $inst is not new in the patched netlist" }
    dict set module_registers $inst [dict get $register_names $base]
}
if {[dict size $module_registers] != [llength $new_registers]} {
    error "the module has [dict size $module_registers] registers, the patched netlist [llength $new_registers] new ones"
}
set driven {}
dict for {port tap} $taps {
    if {[lindex $tap 0] eq "drive"} { lappend driven "[db_name [lindex $tap 1]]/[lindex $tap 2]" }
}
if {[lsort $driven] ne [lsort $changed]} {
    error "the module drives [llength $driven] endpoints, the patched netlist changes [llength $changed]"
}

# Taps by function
# A port given as a function of frozen registers takes a net of the layout that has exactly that function: the
# candidates are the nets within eight gates of those registers whose cones end at them alone, compared by an
# exhaustive truth table. Of the matches, one with room under the fanout limit nearest the endpoints is taken.
read_layout layout
foreach inst [array names pins_layout] {
    foreach {pin net} $pins_layout($inst) {
        if {![is_output $cell_layout($inst) $pin]} { lappend loads_layout($net) $inst }
    }
}
proc table_of {net} {
    upvar #0 cell_layout cell pins_layout pins driver_layout driver
    global table_cache table_leaves table_mask
    if {[info exists table_cache($net)]} { return $table_cache($net) }
    set leaf [leaf_key layout $net]
    if {$leaf ne ""} {
        if {$leaf eq "C0"} { return [set table_cache($net) 0] }
        if {$leaf eq "C1"} { return [set table_cache($net) $table_mask] }
        if {![dict exists $table_leaves $leaf]} { error outside }
        return [set table_cache($net) [dict get $table_leaves $leaf]]
    }
    lassign $driver($net) inst pin
    set values {}
    foreach input [gate_inputs $cell($inst) $pin] { lappend values [table_of [dict get $pins($inst) $input]] }
    return [set table_cache($net) [expr {[apply [lindex [dict get $::functions $cell($inst) $pin] 2] {*}$values] & $table_mask}]]
}
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        incr count
    }
    return $count
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} { expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])} }
set fanout_limit 8
set sum_x 0
set sum_y 0
foreach end $driven {
    lassign [centre [$block findInst [lindex [split $end /] 0]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set endpoint_centre [list [expr {$sum_x / [llength $driven]}] [expr {$sum_y / [llength $driven]}]]
proc truth {expression assignment} {
    dict with assignment {}
    expr $expression
}
proc find_function {port expression variables} {
    global table_cache table_leaves table_mask block endpoint_centre fanout_limit dbu loads_layout cell_layout pins_layout
    set count [dict size $variables]
    set patterns [expr {1 << $count}]
    set table_mask [expr {(1 << $patterns) - 1}]
    set table_leaves {}
    set wanted 0
    set index 0
    set frontier {}
    dict for {variable where} $variables {
        lassign $where name pin
        set value 0
        for {set pattern 0} {$pattern < $patterns} {incr pattern} {
            if {($pattern >> $index) & 1} { set value [expr {$value | (1 << $pattern)}] }
        }
        dict set table_leaves "R:[db_name $name]:$pin" $value
        lappend frontier [[find_iterm $name $pin] getNet]
        incr index
    }
    for {set pattern 0} {$pattern < $patterns} {incr pattern} {
        set assignment {}
        set index 0
        foreach variable [dict keys $variables] {
            dict set assignment $variable [expr {($pattern >> $index) & 1}]
            incr index
        }
        if {[truth $expression $assignment]} { set wanted [expr {$wanted | (1 << $pattern)}] }
    }
    set seen {}
    set candidates {}
    set nets [lmap net $frontier { $net getName }]
    for {set depth 0} {$depth <= 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            lappend candidates $net
            if {![info exists loads_layout($net)]} continue
            foreach inst $loads_layout($net) {
                foreach {pin out} $pins_layout($inst) {
                    if {[is_output $cell_layout($inst) $pin] && [is_gate $cell_layout($inst) $pin]} { lappend next $out }
                }
            }
        }
        set nets $next
    }
    set matches {}
    foreach name $candidates {
        array unset table_cache
        if {[catch { set table [table_of $name] } message]} {
            if {$message ne "outside"} { error $message }
            continue
        }
        if {$table != $wanted} continue
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} continue
        lappend matches [list $net [load_count $net] [distance [centre $driver] $endpoint_centre]]
    }
    if {![llength $matches]} { error "no net of the layout has the function of $port" }
    set best ""
    foreach match [lsort -real -index 2 $matches] {
        if {[lindex $match 1] < $fanout_limit} { set best $match; break }
    }
    if {$best eq ""} { error "every net with the function of $port is at the fanout limit" }
    puts [format "functional eco: %s on %s (%d loads, %.1f um from the endpoints), of %d nets with its function" \
        $port [[lindex $best 0] getName] [lindex $best 1] [expr {[lindex $best 2] / $dbu}] [llength $matches]]
    return [lindex $best 0]
}

set tap_nets {}
set drive_pins {}
set tap_report {}
dict for {port tap} $taps {
    set kind [lindex $tap 0]
    switch $kind {
        clock - reset { continue }
        pin - load {
            set net [[find_iterm [lindex $tap 1] [lindex $tap 2]] getNet]
            if {$net eq "NULL"} { error "[lindex $tap 1]/[lindex $tap 2] has no net" }
        }
        function { set net [find_function $port [lindex $tap 1] [lindex $tap 2]] }
        drive {
            dict set drive_pins $port [find_iterm [lindex $tap 1] [lindex $tap 2]]
            continue
        }
        default { error "tap $port: unknown kind $kind" }
    }
    dict set tap_nets $port $net
    lappend tap_report [format "%-20s %-8s %s" $port $kind [$net getName]]
}

# The start, as routed
# Fill cells come out first, so that new cells find room; they go in again at the end. Decap cells stay.
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
lassign [snapshot] start_cells start_nets
# No new cell goes under the Metal1 wiring of a held net, whose pins there would have no way in. Blocking
# every net's Metal1 (attempt 2's run eco2i) left too few sites near the new logic, and so did blocking the held
# nets' Metal2 too (attempt 3's third run: the counter spread until its carry chain missed by 3.6 ns).
set guard_blockages [block_metal1_wiring $guarded]

# Cells of the module
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set added {}
set new_registers {}
set layout_inst {}
foreach inst [lsort [array names cell_module]] {
    set master $cell_module($inst)
    if {[dict exists $module_registers $inst]} {
        if {![dict exists $scan_twin $master]} { error "register $inst is a $master, which has no scan twin" }
        set name [dict get $module_registers $inst]
        set master [dict get $scan_twin $master]
        lappend new_registers $name
    } else {
        set name "${prefix}_$inst"
    }
    set created [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$created eq "NULL"} { error "cell $name could not be made" }
    dict set layout_inst $inst $created
    lappend added $created
}

# Nets of the module: its inputs are the tapped nets, a register's output keeps the patched netlist's name, and
# the rest take the prefix. Each output gets a net of its own, which the endpoint's pin then takes.
set module_nets {}
proc module_net {net} {
    global module_nets tap_nets module_registers pins_patched block prefix driver_module module_ports
    if {[dict exists $module_nets $net]} { return [dict get $module_nets $net] }
    if {[dict exists $tap_nets $net]} {
        dict set module_nets $net [dict get $tap_nets $net]
        return [dict get $tap_nets $net]
    }
    set name "${prefix}_$net"
    if {[dict exists $module_ports $net]} { set name "${prefix}_[db_name $net]" }
    if {[info exists driver_module($net)]} {
        lassign $driver_module($net) inst pin
        if {[dict exists $module_registers $inst]} { set name [dict get $pins_patched([dict get $module_registers $inst]) $pin] }
    }
    set created [odb::dbNet_create $block $name]
    if {$created eq "NULL"} { error "net $name could not be made" }
    dict set module_nets $net $created
    return $created
}
foreach inst [lsort [array names cell_module]] {
    set created [dict get $layout_inst $inst]
    foreach {pin net} $pins_module($inst) {
        if {[dict exists $module_registers $inst] && $pin in {CLK RESET_B}} continue
        [$created findITerm $pin] connect [module_net $net]
    }
}
set loose {}
dict for {port iterm} $drive_pins {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [module_net $port]
    if {$old ne "NULL"} { lappend loose [$old getName] }
}
set copied_count [llength $added]
puts "functional eco: [llength $added] cells of the module placed in the layout, [llength $new_registers] of them registers"
set file [open $reports/${prefix}_taps.txt w]
puts $file [join $tap_report \n]
close $file


# Sweep
# Gates, buffers and antenna diodes left driving nothing go, and then the gates before them.
set removed {}
proc sweep {names} {
    global block removed
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
        set driver ""
        set diodes {}
        set loads 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
                lappend diodes $inst
            } else {
                incr loads
            }
        }
        if {$loads} continue
        if {$driver ne ""} {
            set keep 0
            foreach iterm [$driver getITerms] {
                if {![$iterm isOutputSignal]} continue
                if {![is_gate [[$driver getMaster] getName] [[$iterm getMTerm] getName]]} { set keep 1 }
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $name} { set keep 1 }
            }
            if {$keep} continue
        }
        foreach diode $diodes {
            lappend removed [list [$diode getName] [[$diode getMaster] getName]]
            odb::dbInst_destroy $diode
        }
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
            }
            lappend removed [list [$driver getName] [[$driver getMaster] getName]]
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}
sweep $loose
set swept_count [llength $removed]
# Placement
# The cells that drive endpoints stand at them; the rest of the module is placed as one cluster in free sites
# near the cells it connects to, and the placer then legalizes each nearby.
set new_cells {}
foreach inst $added { dict set new_cells [$inst getName] $inst }
set neighbours {}
set anchors {}
foreach inst $added {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $new_cells [$peer getName]]} {
                dict lappend neighbours $name [$peer getName]
            } elseif {[$peer getPlacementStatus] ne "NONE"} {
                dict lappend anchors $name [centre $peer]
            }
        }
    }
}
# The new logic's own cluster goes where free sites are: the die is cut into 20 um bins, and the centre is the
# bin that needs the smallest ring of bins to gather four times the cluster's area in free sites, a ring step
# counting as much as 160 um of distance from the mean of the outside cells the module connects to. The
# counter's carry logic is what binds; its few nets to the outside have slack. Left at the anchors, the cells
# fell where there was little room, and legalization spread the counter over 270 to 480 um, which cost it 4.5 ns.
set sum_x 0
set sum_y 0
set count 0
dict for {name points} $anchors {
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
    }
}
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# A cell that drives an endpoint's pin stands at that endpoint, since the frozen logic before it had closed timing
# with the endpoint where it is
set pinned {}
dict for {port iterm} $drive_pins {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { dict set pinned [[$other getInst] getName] [centre [$iterm getInst]] }
    }
}
# The gates that see only the frozen decode's nets (the read of 0x4C) stand with the override gates they drive,
# at the mean of those gates' endpoints, so that only the counter's 32 outputs and its event run to the cluster.
# In attempt 3's first run they sat in the cluster, 585 um away, and yellow_read ran there and back.
set decode_ports {}
dict for {port tap} $taps {
    if {[lindex $tap 0] in {pin function} && ![string match vd_* $port]} { dict set decode_ports $port 1 }
}
set decode_side {}
set grew 1
while {$grew} {
    set grew 0
    foreach inst [array names cell_module] {
        if {[dict exists $decode_side $inst] || [dict exists $module_registers $inst]} continue
        set all 1
        set any 0
        foreach {pin net} $pins_module($inst) {
            if {[is_output $cell_module($inst) $pin]} continue
            if {[dict exists $decode_ports $net]} { set any 1; continue }
            if {[info exists driver_module($net)] && [dict exists $decode_side [lindex $driver_module($net) 0]]} {
                set any 1
                continue
            }
            set all 0
        }
        if {$all && $any} {
            dict set decode_side $inst 1
            set grew 1
        }
    }
}
set pinned_sum_x 0.0
set pinned_sum_y 0.0
dict for {name point} $pinned {
    set pinned_sum_x [expr {$pinned_sum_x + [lindex $point 0]}]
    set pinned_sum_y [expr {$pinned_sum_y + [lindex $point 1]}]
}
set pinned_middle [list [expr {$pinned_sum_x / [dict size $pinned]}] [expr {$pinned_sum_y / [dict size $pinned]}]]
dict for {inst ->} $decode_side { dict set pinned [[dict get $layout_inst $inst] getName] $pinned_middle }
puts "functional eco: [dict size $decode_side] gates of the decode side placed with the override gates"
# The cluster's anchors count the override gates too, as one anchor for each net that the cluster drives to them
foreach inst $added {
    set name [$inst getName]
    if {[dict exists $pinned $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set peer [[$other getInst] getName]
            if {$peer ne $name && [dict exists $pinned $peer]} { dict lappend anchors $name [dict get $pinned $peer] }
        }
    }
}
set sum_x 0
set sum_y 0
set count 0
dict for {name points} $anchors {
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
    }
}
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set cluster_area 0.0
foreach inst $added {
    if {[dict exists $pinned [$inst getName]]} continue
    set master [$inst getMaster]
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight]}]
}
set bin [expr {20 * $dbu}]
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin]) / $bin}]
set rows_count [expr {([$core yMax] - [$core yMin]) / $bin}]
set used {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [dict exists $new_cells [$inst getName]]} continue
    set box [$inst getBBox]
    for {set column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]} \
            {$column <= min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)} {incr column} {
        for {set row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]} \
                {$row <= min($rows_count - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)} {incr row} {
            set left [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
            set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
            set bottom [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
            set top [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
            dict incr used "$column,$row" [expr {wide($right - $left) * ($top - $bottom)}]
        }
    }
}
# A bin holds what its rows hold, less the placement blockages (the macros' halos) and the cells
set capacity {}
proc add_area {bins box sign} {
    upvar $bins found
    global bin core columns rows_count
    lassign $box x0 y0 x1 y1
    for {set column [expr {max(0, ($x0 - [$core xMin]) / $bin)}]} \
            {$column <= min($columns - 1, ($x1 - 1 - [$core xMin]) / $bin)} {incr column} {
        for {set row [expr {max(0, ($y0 - [$core yMin]) / $bin)}]} \
                {$row <= min($rows_count - 1, ($y1 - 1 - [$core yMin]) / $bin)} {incr row} {
            set left [expr {max($x0, [$core xMin] + $column * $bin)}]
            set right [expr {min($x1, [$core xMin] + ($column + 1) * $bin)}]
            set bottom [expr {max($y0, [$core yMin] + $row * $bin)}]
            set top [expr {min($y1, [$core yMin] + ($row + 1) * $bin)}]
            if {$right > $left && $top > $bottom} {
                dict incr found "$column,$row" [expr {$sign * wide($right - $left) * ($top - $bottom)}]
            }
        }
    }
}
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    add_area capacity [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    add_area capacity [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] -1
}
set free {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows_count} {incr row} {
        set room [expr {[dict exists $capacity "$column,$row"] ? [dict get $capacity "$column,$row"] : 0}]
        set taken [expr {[dict exists $used "$column,$row"] ? [dict get $used "$column,$row"] : 0}]
        dict set free "$column,$row" [expr {max(0, $room - $taken)}]
    }
}
# Wiring of the held nets in each bin: new wires beside them add coupling, which in attempt 3's first runs
# slowed a frozen path with +0.152 ns by 0.3 ns near the cluster, so each um of it counts as 0.1 um of distance
set hot {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
dict for {name ->} $guarded {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia]} continue
        set column [expr {(([$shape xMin] + [$shape xMax]) / 2 - [$core xMin]) / $bin}]
        set row [expr {(([$shape yMin] + [$shape yMax]) / 2 - [$core yMin]) / $bin}]
        dict incr hot "$column,$row" [expr {max([$shape getDX], [$shape getDY])}]
    }
}
lassign $middle middle_x middle_y
set middle_column [expr {int(($middle_x - [$core xMin]) / $bin)}]
set middle_row [expr {int(($middle_y - [$core yMin]) / $bin)}]
# Free sites for one and a half times the cluster's area: with four times (attempt 2, and attempt 3's first
# runs) the only such space lay 585 to 735 um from the answer registers, and the counter's 32 outputs ran there
set wanted [expr {$::env(ECO_CLUSTER_SHARE) * $cluster_area}]
set best ""
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows_count} {incr row} {
        set gathered 0.0
        set heat 0.0
        for {set reach 0} {$reach <= 6 && $gathered < $wanted} {incr reach} {
            for {set other_column [expr {$column - $reach}]} {$other_column <= $column + $reach} {incr other_column} {
                for {set other_row [expr {$row - $reach}]} {$other_row <= $row + $reach} {incr other_row} {
                    if {max(abs($other_column - $column), abs($other_row - $row)) != $reach} continue
                    if {[dict exists $free "$other_column,$other_row"]} {
                        set gathered [expr {$gathered + [dict get $free "$other_column,$other_row"]}]
                    }
                    if {[dict exists $hot "$other_column,$other_row"]} {
                        set heat [expr {$heat + [dict get $hot "$other_column,$other_row"]}]
                    }
                }
            }
        }
        if {$gathered < $wanted} continue
        set here [list [expr {[$core xMin] + ($column + 0.5) * $bin}] [expr {[$core yMin] + ($row + 0.5) * $bin}]]
        set cost [expr {[distance $here $middle] + 8.0 * $reach * $bin + 0.1 * $heat}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $here $reach $heat] }
    }
}
if {$best eq ""} { error "no free space near the new logic's anchors" }
lassign $best cost cluster_centre reach heat
puts [format "functional eco: the new logic's cluster at (%.1f, %.1f) um, %.1f um from its anchors' mean at (%.1f, %.1f),\
    within %d bins, beside %.0f um of held wiring" \
    [expr {[lindex $cluster_centre 0] / $dbu}] [expr {[lindex $cluster_centre 1] / $dbu}] \
    [expr {[distance $cluster_centre $middle] / $dbu}] [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}] $reach \
    [expr {$heat / $dbu}]]
set places {}
foreach inst $added {
    set name [$inst getName]
    dict set places $name [expr {[dict exists $pinned $name] ? [dict get $pinned $name] : $cluster_centre}]
}
foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}
place_new_cells $start_cells
# Then each cell of the cluster moves to the mean of the cells it connects to, new and old, and is legalized
# again, twice: placed at one point, the legalizer had filled the free sites around it in no order of the
# netlist, and the counter's carry nets ran up to 230 um (attempt 3's fifth run)
for {set round 0} {$round < $::env(ECO_REFINE_ROUNDS)} {incr round} {
    set targets {}
    foreach inst $added {
        set name [$inst getName]
        if {[dict exists $pinned $name]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
                lassign [centre $peer] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set targets $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
    dict for {name point} $targets {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        $inst setLocation [expr {round([lindex $point 0] - [$master getWidth] / 2.0)}] \
            [expr {round([lindex $point 1] - [$master getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
    }
    place_new_cells $start_cells
}
set spread 0.0
foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    lassign [centre $inst] placed_x placed_y
    set spread [expr {max($spread, hypot($placed_x - $x, $placed_y - $y) / $dbu)}]
}
puts [format "functional eco: %d new cells placed, at most %.1f um from their starting places" [llength $added] $spread]

# Clock, reset and scan enable
# A new register's pin joins the nearest net of the same tree that has room under Liberty's fanout limit of 8.
# Where none is near enough, a clock pin gets a branch of its own: a copy of a leaf driver, on that driver's input
# net, so that its delay matches its neighbours'. A reset or scan enable pin joins the nearest net of its tree
# regardless, and repair_design splits that net, which it does not do for clock nets.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc connected_inputs {inst} {
    lmap iterm [$inst getITerms] { if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }
}
set branches {}
set copied_on {}
proc hang {pins nets reach label branch} {
    global block db prefix fanout_limit dbu added branches
    set room {}
    foreach net $nets { dict set room $net [expr {$fanout_limit - [load_count $net]}] }
    set waiting {}
    foreach iterm $pins {
        set here [centre [$iterm getInst]]
        set best ""
        set best_distance 1e30
        foreach net $nets {
            if {[dict get $room $net] <= 0} continue
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set gap [distance $here [centre $driver]]
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        if {!$branch && ($best eq "" || $best_distance > $reach * $dbu)} {
            set best ""
            set best_distance 1e30
            foreach net $nets {
                set driver [driver_of $net]
                if {$driver eq ""} continue
                set gap [distance $here [centre $driver]]
                if {$gap < $best_distance} {
                    set best $net
                    set best_distance $gap
                }
            }
        }
        if {$best ne "" && (!$branch || $best_distance <= $reach * $dbu)} {
            $iterm connect $best
            dict incr room $best -1
            puts [format "functional eco: %s/%s on %s, %.1f um from its driver, %d loads" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / $dbu}] [load_count $best]]
        } else {
            lappend waiting $iterm
        }
    }
    while {[llength $waiting]} {
        # the first waiting pin and its nearest others, in groups as even as the limit allows
        set groups_left [expr {([llength $waiting] + $fanout_limit - 1) / $fanout_limit}]
        set size [expr {([llength $waiting] + $groups_left - 1) / $groups_left}]
        set here [centre [[lindex $waiting 0] getInst]]
        set ranked [lmap iterm $waiting { list [distance $here [centre [$iterm getInst]]] $iterm }]
        set group [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$size - 1}]] { lindex $item 1 }]
        set waiting [lmap iterm $waiting { if {$iterm in $group} continue; set iterm }]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set middle [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        # The copy hangs on the input net whose driver is nearest, one copy a net: each copy lengthens that net
        # and delays the leaves already on it (in attempt 3's fifth run three copies on one net took 0.05 ns of
        # hold from the flops under its other leaves)
        set best ""
        set best_distance 1e30
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set inputs [connected_inputs $driver]
            if {[llength $inputs] != 1 || [load_count [[lindex $inputs 0] getNet]] >= $fanout_limit} continue
            if {[dict exists $::copied_on [[[lindex $inputs 0] getNet] getName]]} continue
            set above [driver_of [[lindex $inputs 0] getNet]]
            if {$above eq ""} continue
            set gap [distance $middle [centre $above]]
            if {$gap < $best_distance} {
                set best $driver
                set best_distance $gap
            }
        }
        if {$best eq ""} { error "no driver of the $label tree has room on its input net" }
        set input [lindex [connected_inputs $best] 0]
        dict set ::copied_on [[$input getNet] getName] 1
        set output [lindex [lmap iterm [$best getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        set name "${prefix}_${label}_branch[llength $branches]"
        set copy [odb::dbInst_create $block [$best getMaster] $name]
        lappend added $copy
        lappend branches $name
        # The net takes a name of its own: a netlist reader refuses a cell and a net of one name
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType [[$output getNet] getSigType]
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        [$copy findITerm [[$output getMTerm] getName]] connect $net
        set master [$best getMaster]
        $copy setLocation [expr {round([lindex $middle 0] - [$master getWidth] / 2.0)}] \
            [expr {round([lindex $middle 1] - [$master getHeight] / 2.0)}]
        $copy setPlacementStatus PLACED
        foreach iterm $group { $iterm connect $net }
        puts [format "functional eco: %s copies %s (%s) on %s for %d pins, %.1f um from that net's driver" $name \
            [$best getName] [$master getName] [[$input getNet] getName] [llength $group] [expr {$best_distance / $dbu}]]
    }
}

# The tree of a new register's pin is that of the registers whose same pin the patched netlist drives alike
proc tree_nets {pin wanted} {
    global block cell_patched pins_patched new_registers
    set nets {}
    foreach name [array names cell_patched] {
        if {$name in $new_registers || ![dict exists $pins_patched($name) $pin]} continue
        if {[signature patched [dict get $pins_patched($name) $pin]] != $wanted} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $net 1 }
    }
    return [dict keys $nets]
}
foreach pin {CLK RESET_B} reach {50 100} label {clock reset} branch {1 0} {
    set groups {}
    foreach name $new_registers {
        set wanted [signature patched [dict get $pins_patched($name) $pin]]
        dict lappend groups $wanted [[$block findInst $name] findITerm $pin]
    }
    dict for {wanted iterms} $groups {
        set nets [tree_nets $pin $wanted]
        if {![llength $nets]} {
            error "no register of the layout has the $pin net of [[[lindex $iterms 0] getInst] getName]"
        }
        hang $iterms $nets $reach $label $branch
    }
}
set enable_nets {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [dict exists $new_cells [$inst getName]]} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} { dict set enable_nets $net 1 }
}
hang [lmap name $new_registers { [$block findInst $name] findITerm SCE }] [dict keys $enable_nets] 100 scan_enable 0

# Scan chains
# The net after the buffers of an input port, where the port drives a single buffer
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [is_buffer [[$inst getMaster] getName] [[$iterm getMTerm] getName]]} {
                return [$iterm getNet]
            }
        }
    }
    return $net
}
# The sixteen chains are read from the layout. Each new register goes in next to the chain element nearest to
# it, as its own chain's part of one sequence that runs through the packet-clock part of every chain; then the
# chain ends move along that sequence until all chains are within one flop of each other. Only the links that
# change are wired again.
set chain_count 16
proc chain_next {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* $master])} {
                lappend found [list inst $inst]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [is_gate $master [[$output getMTerm] getName]] &&
                    [llength [gate_inputs $master [[$output getMTerm] getName]]] == 1 && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}
# The scan output is moved from one chain end to another by the input of the cell that drives its port, or by
# the port itself. A buffer nearer the flop may also drive other loads, which must stay where they are.
proc exit_pin {chain} {
    global block
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm SCD] ne "NULL" || [string match sg13g2_dl* [[$inst getMaster] getName]]} { return $bterm }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return $input }
        }
    }
    error "scan_out\[$chain\] has no driver"
}
# A chain's first element takes the net after the scan input's buffers, so those stay
set chains {}
set exits {}
set entries {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set members {}
    while {1} {
        set next [chain_next $net]
        if {[llength $next] != 1} { error "chain $chain forks or ends after [llength $members] elements" }
        lassign [lindex $next 0] kind what
        if {$kind eq "port"} {
            if {$what ne "scan_out\[$chain\]"} { error "chain $chain ends at $what" }
            break
        }
        lappend members $what
        set net [[$what findITerm Q] getNet]
    }
    lappend chains $members
    lappend exits [exit_pin $chain]
    lappend entries [[[lindex $members 0] findITerm SCD] getNet]
}
proc flop_count {members} {
    llength [lmap inst $members { if {[string match sg13g2_dl* [[$inst getMaster] getName]]} continue; set inst }]
}
set before_lengths [lmap members $chains { flop_count $members }]
puts "functional eco: chains of [join $before_lengths {, }] flops"

# The sequence: every chain's elements, the last one's up to its lockup latch
set lockup_chain [expr {$chain_count - 1}]
set last_members [lindex $chains $lockup_chain]
set latch_at [lsearch -exact [lmap inst $last_members { string match sg13g2_dl* [[$inst getMaster] getName] }] 1]
if {$latch_at < 0} { error "no lockup latch on chain $lockup_chain" }
set sequence [concat {*}[lrange $chains 0 end-1] [lrange $last_members 0 [expr {$latch_at - 1}]]]
set tail [lrange $last_members $latch_at end]
set old_ends [lmap members [lrange $chains 0 end-1] { lindex $members end }]

# Synchronizer first stages must not end a chain
set domain {}
foreach cell [all_registers -clock pkt_clk -edge_triggered] { dict set domain [sta::sta_to_db_inst $cell] packet }
foreach cell [all_registers -clock fab_clk -edge_triggered] { dict set domain [sta::sta_to_db_inst $cell] fabric }
proc first_stage {inst} {
    global domain
    if {[regexp {(^|\.)first(\$|$)} [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || ![dict exists $domain $inst]} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]} { return 1 }
    }
    return 0
}

foreach name $new_registers {
    if {[dict get $domain [$block findInst $name]] ne "packet"} { error "$name is not clocked by pkt_clk" }
}
set places [lmap inst $sequence { centre $inst }]
set pending [lmap name $new_registers { $block findInst $name }]
while {[llength $pending]} {
    # the new register nearest to any element goes in first, on the side that adds the least wire
    set best ""
    foreach inst $pending {
        set here [centre $inst]
        set index 0
        foreach place $places {
            set gap [distance $here $place]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst $index] }
            incr index
        }
    }
    lassign $best gap inst index
    set here [centre $inst]
    set at [lindex $places $index]
    set last [expr {[llength $sequence] - 1}]
    set after 1e30
    set before 1e30
    if {$index < $last} {
        set next [lindex $places $index+1]
        set after [expr {[distance $here $next] - [distance $at $next]}]
    }
    if {$index > 0} {
        set previous [lindex $places $index-1]
        set before [expr {[distance $here $previous] - [distance $at $previous]}]
    }
    set position [expr {$after <= $before ? $index + 1 : $index}]
    set sequence [linsert $sequence $position $inst]
    set places [linsert $places $position $here]
    set pending [lmap other $pending { if {$other eq $inst} continue; set other }]
}

# Chain ends: each as close to its old place as the lengths allow, never on a first stage
set total [expr {[llength $sequence] + [llength $tail] - 1}]
set short [expr {$total / $chain_count}]
set long_chains [expr {$total - $short * $chain_count}]
set old_at [lmap inst $old_ends { lsearch -exact $sequence $inst }]
set tail_flops [expr {[llength $tail] - 1}]
# cost and choice by chain and number of long chains so far
set best_cost [dict create 0 [list 0 {}]]
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    set next_cost [dict create]
    dict for {longs record} $best_cost {
        lassign $record cost ends
        set start [expr {[llength $ends] ? [lindex $ends end] + 1 : 0}]
        foreach extra {0 1} {
            set count [expr {$longs + $extra}]
            if {$count > $long_chains || $count < $long_chains - ($chain_count - 1 - $chain)} continue
            set end [expr {$start + $short + $extra - 1}]
            if {[first_stage [lindex $sequence $end]]} continue
            set total_cost [expr {$cost + abs($end - [lindex $old_at $chain])}]
            if {![dict exists $next_cost $count] || $total_cost < [lindex [dict get $next_cost $count] 0]} {
                dict set next_cost $count [list $total_cost [concat $ends $end]]
            }
        }
    }
    set best_cost $next_cost
}
set ends ""
set lowest 1e30
dict for {longs record} $best_cost {
    lassign $record cost chosen
    set last_length [expr {[llength $sequence] - [lindex $chosen end] - 1 + $tail_flops}]
    set need [expr {$long_chains - $longs}]
    if {$need in {0 1} && $last_length == $short + $need && $cost < $lowest} {
        set ends $chosen
        set lowest $cost
    }
}
if {$ends eq ""} { error "no split of the chains within one flop of each other" }

# Links as wanted: each element's scan input from the one before it, or from the chain's scan input
set new_chains {}
set start 0
foreach end [concat $ends [expr {[llength $sequence] - 1}]] {
    lappend new_chains [lrange $sequence $start $end]
    set start [expr {$end + 1}]
}
lset new_chains end [concat [lindex $new_chains end] $tail]
set old_source {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [lindex $entries $chain]
    foreach inst [lindex $chains $chain] {
        dict set old_source $inst $source
        set source [[$inst findITerm Q] getNet]
    }
}
# A link that the new order drops may run through hold buffers. Where the new order takes its source again for
# another pin (a new register put in between, or a chain end that moves), that pin takes the buffered net, so the
# buffers stay in use rather than being swept.
set relinks {}
set offered {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [lindex $entries $chain]
    foreach inst [lindex $new_chains $chain] {
        set pin [expr {[string match sg13g2_dl* [[$inst getMaster] getName]] ? "D" : "SCD"}]
        if {![dict exists $old_source $inst] || [dict get $old_source $inst] ne $source} {
            set iterm [$inst findITerm $pin]
            set actual [$iterm getNet]
            if {[dict exists $old_source $inst] && $actual ne "NULL" && $actual ne [dict get $old_source $inst]} {
                dict lappend offered [[dict get $old_source $inst] getName] $actual
            }
            lappend relinks [list $iterm $source]
        }
        set source [[$inst findITerm Q] getNet]
    }
    if {[lindex $chains $chain end] ne [lindex $new_chains $chain end]} {
        set exit [lindex $exits $chain]
        set old_end [[[lindex $chains $chain end] findITerm Q] getNet]
        if {[$exit getNet] ne $old_end} { dict lappend offered [$old_end getName] [$exit getNet] }
        lappend relinks [list $exit $source]
    }
}
set relinked 0
set reused_links {}
set loose {}
foreach relink $relinks {
    lassign $relink iterm source
    set target $source
    if {[dict exists $offered [$source getName]] && [llength [dict get $offered [$source getName]]]} {
        set rest [lassign [dict get $offered [$source getName]] target]
        dict set offered [$source getName] $rest
        lappend reused_links [$target getName]
    }
    if {[$iterm getNet] ne "NULL"} { lappend loose [[$iterm getNet] getName] }
    $iterm disconnect
    $iterm connect $target
    incr relinked
}
sweep $loose
set file [open $::env(STAGE_CHAINS) w]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $new_chains $chain]
    lappend lengths [flop_count $members]
    set first [[lindex $members 0] getName]
    puts $file "chain $chain flops [lindex $lengths end] first $first last [[lindex $members end] getName]"
}
close $file
puts "functional eco: $relinked scan links wired again; chains of [join $lengths {, }] flops"

# Repair of the new logic on estimated wires, before it is routed
# Repaired only once routed, the new counter's carry chain missed setup by 3.8 ns, and the repair on extracted
# wires gave it up, so the new logic is first repaired as at placement. Start cells and the nets that the ECO
# left alone are held meanwhile, so that only new and rewired nets change.
place_new_cells $start_cells
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net isDoNotTouch] || ![dict exists $start_nets $name]} continue
    if {[lindex [dict get $start_nets $name] 0] ne [net_pins $net]} continue
    $net setDoNotTouch 1
    lappend held $net
}
set locked [lock_unchanged $start_cells]
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
repair_design -slew_margin 20 -cap_margin 25
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unlock $locked
foreach object $held { $object setDoNotTouch 0 }


# Legal places for the repair's cells; the touched nets lose their wires
place_new_cells $start_cells
global_connect
set dirty [touched_nets $start_cells $start_nets]
foreach name $dirty {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "functional eco: [llength $dirty] nets to route"

# Hand-over to the routing session: the nets to route, the start's cells and the nets still as they were
set file [open $work/route1.txt w]
puts $file [join [lsort $dirty] \n]
close $file
set file [open $work/start_cells.txt w]
puts $file [join [lsort [dict keys $start_cells]] \n]
close $file
set held_nets {}
foreach name [dict keys $start_nets] {
    if {$name ni $dirty && [$block findNet $name] ne "NULL"} { lappend held_nets $name }
}
set file [open $work/held_nets.txt w]
puts $file [join [lsort $held_nets] \n]
close $file
# The new cells: held wires over them are routed again, since pins under a held wire may have no way in
set file [open $work/route1.cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        puts $file [$inst getName]
    }
}
close $file
set file [open $work/new_registers.txt w]
puts $file [join $new_registers \n]
close $file
set file [open $work/edit_summary.txt w]
puts $file "[llength $new_registers] new registers and [llength $changed] changed endpoints\
    ([file tail $reports/${prefix}_registers.txt])"
puts $file "[expr {$copied_count - [llength $new_registers]}] gates and [llength $new_registers] registers of the module\
    [file tail $::env(ECO_MODULE_NETLIST)], $swept_count start cells swept, [llength $branches] new clock leaf drivers"
puts $file "$relinked scan links wired again, [llength $reused_links] of them onto the buffers of the link they\
    replace ([file tail $::env(STAGE_CHAINS)])"
puts $file $guard_line
puts $file "taps ([file tail $reports/${prefix}_taps.txt]):\n[join $tap_report \n]"
close $file
unblock $guard_blockages

write_db $work/edit.odb
write_def $work/edit.def
