# Hand-off views of the final layout for the top level, each stamped with the run and commit

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(FINAL_ODB)
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)
set stamp $::env(VIEW_STAMP)

# The stamp goes on the first line, in the comment of each format
proc stamp_text {source target comment} {
    set in [open $source r]
    set out [open $target.new w]
    puts $out "$comment $::stamp"
    fcopy $in $out
    close $in
    close $out
    file rename -force $target.new $target
}

# Abstract with pins, supply pins and obstructions
# Every layer that the block uses is closed over the whole die, Metal5 too, and TopMetal2 is open only at the
# supply taps. Besides the 288 frame-data wires the router used Metal5 across the die for other nets, so no track
# over the block is free for the top.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# Supply pins at the taps
# The abstract writer makes the supply pins of the TopMetal2 strap ends on the west and east edges, where sign-off
# never fed the block. They are replaced by one port a tap, 10 um of the TopMetal2 strap under the tap and as wide
# as that strap, and TopMetal2 stays obstructed around the ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set port_length [expr {round(10.0 * $dbu)}]
set ports [dict create VDD {} VSS {}]
set file [open $::env(SUPPLY_TAPS) r]
set taps [split [string trim [read $file]] \n]
close $file
foreach tap $taps {
    if {[llength $tap] != 4 || ![dict exists $ports [lindex $tap 0]] || ![string is double -strict [lindex $tap 2]]
        || ![string is double -strict [lindex $tap 3]]} {
        error "$::env(SUPPLY_TAPS): unread line '$tap'"
    }
    lassign $tap net edge x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set x0 [expr {$x - $port_length / 2}]
    set x1 [expr {$x0 + $port_length}]
    set y0 {}
    set y1 {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box xMin] > $x0 || [$box xMax] < $x1 || [$box yMin] > $y || [$box yMax] < $y} continue
            set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
            set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
        }
    }
    if {$y0 eq ""} { error "no TopMetal2 strap of $net under the $edge tap at $tap" }
    if {$x0 < [$die xMin] || $x1 > [$die xMax] || $y0 < [$die yMin] || $y1 > [$die yMax]} {
        error "the port of the $edge tap at $tap leaves the die"
    }
    dict lappend ports $net [list $x0 $y0 $x1 $y1]
}
puts "supply pins: [llength $taps] taps, [llength [dict get $ports VDD]] VDD and [llength [dict get $ports VSS]] VSS ports"

proc microns {value} {
    return [string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .]
}

proc rect_line {rect} {
    lassign $rect x0 y0 x1 y1
    return "        RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# TopMetal2 obstruction: the die less the ports, band by band between the ports' edges
set pieces [concat {*}[dict values $ports]]
set edges [list [$die yMin] [$die yMax]]
foreach rect $pieces { lappend edges [lindex $rect 1] [lindex $rect 3] }
set edges [lsort -integer -unique $edges]
set obstruction {}
foreach lower [lrange $edges 0 end-1] upper [lrange $edges 1 end] {
    set x [$die xMin]
    foreach rect [lsort -integer -index 0 $pieces] {
        lassign $rect x0 y0 x1 y1
        if {$y0 >= $upper || $y1 <= $lower} continue
        if {$x0 > $x} { lappend obstruction [list $x $lower $x0 $upper] }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} { lappend obstruction [list $x $lower [$die xMax] $upper] }
}

# Rewrite the supply pins' ports and the TopMetal2 obstruction
set file [open $views/$top.lef r]
set lines [split [read $file] \n]
close $file
set out {}
set pin {}
set in_port 0
set in_obstruction 0
set replaced {}
foreach line $lines {
    if {[regexp {^\s*PIN (\S+)\s*$} $line -> name] && [dict exists $ports $name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
        set pin {}
    } elseif {$pin ne "" && [string trim $line] eq "PORT"} {
        if {$pin ni $replaced} {
            foreach rect [dict get $ports $pin] {
                lappend out "    PORT" "      LAYER TopMetal2 ;" [rect_line $rect] "    END"
            }
            lappend replaced $pin
        }
        set in_port 1
        continue
    } elseif {$in_port} {
        if {[string trim $line] eq "END"} { set in_port 0 }
        continue
    } elseif {[string trim $line] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        if {$layer eq "TopMetal2"} {
            lappend out $line
            foreach rect $obstruction { lappend out [string range [rect_line $rect] 3 end] }
            lappend replaced OBS
            set in_obstruction 2
            continue
        }
        set in_obstruction 1
    } elseif {$in_obstruction == 2 && [string match RECT* [string trim $line]]} {
        continue
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
        set in_obstruction 0
    }
    lappend out $line
}
if {[lsort $replaced] ne {OBS VDD VSS}} { error "abstract: replaced only [lsort $replaced] of VDD, VSS and OBS" }
set file [open $views/$top.lef w]
puts -nonewline $file [join $out \n]
close $file
puts "supply pins: TopMetal2 obstruction in [llength $obstruction] rectangles around the ports"
stamp_text $views/$top.lef $views/$top.lef #

# Netlist with scan and clock tree, without fill, decap and taps, which carry no signal
set spacers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend spacers [$master getName]
        }
    }
}
write_verilog -remove_cells $spacers $views/$top.v
stamp_text $views/$top.v $views/$top.v //

# Parasitics of each corner from the flow's own extraction: the platform's rules, scaled for slow and fast
source $::env(FLOW_DIR)/extract_corners.tcl
extract_corners $views/$top
file rename -force $views/$top.spef $views/${top}_typ.spef
foreach corner {slow fast} {
    file rename -force $views/$top.$corner.spef $views/${top}_$corner.spef
}
foreach corner {slow typ fast} {
    stamp_text $views/${top}_$corner.spef $views/${top}_$corner.spef //
}

# Constraints of each mode, written flat
# Read after the parasitics, so that each port budget's reference register is the one that sign-off picks.
set ::clock_tree_built 1
set constraints [file dirname $::env(FLOW_SDC)]
set_mode func
read_sdc $constraints/pcl_func.sdc
set_propagated_clock [all_clocks]
foreach mode {mbist shift} {
    read_sdc -mode $mode $constraints/pcl_$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
foreach mode {func mbist shift} {
    write_sdc -mode $mode -no_timestamp $views/${top}_$mode.sdc
    stamp_text $views/${top}_$mode.sdc $views/${top}_$mode.sdc #
}
set_mode func

# DEF of the final layout
stamp_text $::env(FINAL_DEF) $views/$top.def #

# GDS of the final layout, with the stamp as its library name
# The records after LIBNAME are copied byte for byte.
set in [open $::env(FINAL_GDS) rb]
set out [open $views/$top.gds.new wb]
foreach expected {0002 0102 0206} {
    binary scan [read $in 4] Sua2 length kind
    binary scan $kind H4 kind
    if {$kind ne $expected} { error "$::env(FINAL_GDS): record $kind where $expected was expected" }
    set data [read $in [expr {$length - 4}]]
    if {$kind eq "0206"} {
        set data $stamp
        if {[string length $data] % 2} { append data \0 }
    }
    puts -nonewline $out [binary format SH4 [expr {[string length $data] + 4}] $kind]
    puts -nonewline $out $data
}
fcopy $in $out
close $in
close $out
file rename -force $views/$top.gds.new $views/$top.gds

# Scan chains in shift order
# Traced on the final layout, since repair put buffers, inverter pairs and hold delay cells between the chains'
# flops after the stitch, and the stitch report names only the first and last flop of each chain. Each element
# is followed by the number of inverters on its way from the one before, which the tester must count.
proc scan_successors {start} {
    set found {}
    set nets [list $start 0]
    for {set depth 0} {[llength $nets] && $depth < 16} {incr depth} {
        set next {}
        foreach {net inverters} $nets {
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out*} [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $inverters]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                    lappend found [list flop $inst $inverters]
                } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                    lappend found [list lockup $inst $inverters]
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend next [[$inst findITerm X] getNet] $inverters
                } elseif {[regexp {^sg13g2_inv_} $master]} {
                    lappend next [[$inst findITerm Y] getNet] [expr {$inverters + 1}]
                }
            }
        }
        set nets $next
    }
    return $found
}

proc plain_name {name} { string map {\\ ""} $name }

# Fabric-clock registers, which end chain 15
set fabric {}
foreach register [all_registers -clock fab_clk] {
    dict set fabric [plain_name [get_full_name $register]] 1
}
set block [ord::get_db_block]
set file [open $views/${top}_scan.txt w]
puts $file "# $stamp"
puts $file "# chain, position from scan_in (none for the lockup latch), kind, clock, inverters from the element before,"
puts $file "# instance"
set flops 0
set inverted 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    while 1 {
        set next [scan_successors $net]
        if {[llength $next] != 1} { error "chain $chain after position $position: [llength $next] successors ($next)" }
        lassign [lindex $next 0] kind object inverters
        if {$inverters % 2} { incr inverted }
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { error "chain $chain ends at $object" }
            puts $file "$chain - port - $inverters $object"
            break
        }
        set name [plain_name [$object getName]]
        if {$kind eq "lockup"} {
            puts $file "$chain - lockup pkt_clk $inverters $name"
            set net [[$object findITerm Q] getNet]
            continue
        }
        incr position
        incr flops
        if {$flops > 100000} { error "chain $chain does not end" }
        set clock [expr {[dict exists $fabric $name] ? "fab_clk" : "pkt_clk"}]
        puts $file "$chain $position flop $clock $inverters $name"
        set net [[$object findITerm Q] getNet]
    }
    puts "scan chain $chain: $position flops"
}
close $file
puts "views: $flops scan flops in 16 chains, $inverted links with an odd number of inverters"
