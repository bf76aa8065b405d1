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
# Every layer that the block uses is closed over the whole die, Metal5 too. Besides the 288 frame-data wires
# the router used Metal5 across the die for other nets, so no track over the block is free for the top.
write_abstract_lef -bloat_occupied_layers $views/$top.lef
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
