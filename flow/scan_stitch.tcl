# Scan chains stitched by placement
# Sixteen chains balanced by flop count: fifteen of packet-clock flops, and a sixteenth whose packet-clock part
# ends in a lockup latch ahead of all fabric-clock flops. Each chain follows a serpentine through the die.

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band_height 100.0

proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}
set packet [scan_flops pkt_clk]
set fabric [scan_flops fab_clk]
set domain {}
foreach inst $packet { dict set domain $inst packet }
foreach inst $fabric { dict set domain $inst fabric }

# A chain must not end on a synchronizer's first stage: one named so, or one whose data comes from the other clock
proc first_stage {inst} {
    global domain
    if {[regexp {(^|\.)first(\$|$)} [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]} { return 1 }
    }
    return 0
}

proc serpentine {insts} {
    global band_height dbu
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $dbu / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Chain lengths
set total [expr {[llength $packet] + [llength $fabric]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
}
if {[llength $fabric] > [lindex $lengths end]} { error "[llength $fabric] fabric flops do not fit one chain of [lindex $lengths end]" }

set ordered [serpentine $packet]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $lengths $chain]
    if {$chain == $chain_count - 1} { set length [expr {$length - [llength $fabric]}] }
    lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
}

proc move_first_stage_from_end {members} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $members $index]]} break
    }
    if {$index < 0} { error "a chain of synchronizer first stages only" }
    set last [lindex $members end]
    lset members end [lindex $members $index]
    lset members $index $last
    return $members
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

proc new_net {name} {
    global block
    odb::dbNet_create $block $name
}

proc place_beside {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The scan output: the port buffer's input, or the port itself, moves from its tie cell to the chain's last flop
proc remove_idle_tie {net} {
    set pins [$net getITerms]
    if {[llength $pins] != 1} return
    set tie [[lindex $pins 0] getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} return
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

proc drive_scan_out {name net} {
    global block
    set bterm [$block findBTerm $name]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        if {$driver ne ""} { remove_idle_tie $old }
        return
    }
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} { set input $pin }
    }
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {$old ne "NULL"} { remove_idle_tie $old }
}

set report [open $::env(STAGE_CHAINS) w]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [serpentine [lindex $chains $chain]]
    set previous [port_net "scan_in\[$chain\]"]
    set count 0
    if {$chain < $chain_count - 1} {
        set members [move_first_stage_from_end $members]
    }
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        incr count
    }

    if {$chain == $chain_count - 1} {
        # Lockup latch: open while pkt_clk is low, so the fabric flop takes the packet flop's value of the cycle before
        set last [lindex $members end]
        set latch [odb::dbInst_create $block $latch_master scan_lockup]
        set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
        set high [new_net scan_lockup_reset_n]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        set previous [new_net scan_lockup_q]
        [$latch findITerm Q] connect $previous
        place_beside $latch $last
        place_beside $tie $last

        set tail [move_first_stage_from_end [serpentine $fabric]]

        # A named last flop keeps the scan output's crossing on one register from run to run
        if {[info exists ::env(SCAN_LAST_FLOP)] && $::env(SCAN_LAST_FLOP) ne ""} {
            set named [lsearch -all -inline -glob [lmap inst $tail { $inst getName }] $::env(SCAN_LAST_FLOP)]
            if {[llength $named] != 1} { error "SCAN_LAST_FLOP $::env(SCAN_LAST_FLOP) names [llength $named] fabric flops, not 1" }
            set index [lsearch -exact [lmap inst $tail { $inst getName }] [lindex $named 0]]
            set last [lindex $tail $index]
            if {[first_stage $last]} { error "SCAN_LAST_FLOP [$last getName] is a synchronizer's first stage" }
            set tail [concat [lreplace $tail $index $index] [list $last]]
        }
        foreach inst $tail {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            incr count
        }
        set members [concat $members $tail]
    }

    drive_scan_out "scan_out\[$chain\]" $previous
    puts $report "chain $chain flops $count first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report
puts "scan stitch: [llength $packet] packet and [llength $fabric] fabric flops in $chain_count chains of [lindex $lengths 0] to [lindex $lengths end]"

global_connect
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
