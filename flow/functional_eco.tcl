# Functional ECO: new and changed registers of a patched synthesis, copied by name into a routed layout

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_NAME)

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*
    sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}
source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/route_repair.tcl
source $::env(FLOW_DIR)/extract_corners.tcl

# Timing summary
set scenes {slow fast mbist_slow mbist_fast shift_slow shift_fast}
proc report_timing_summary {path title} {
    global scenes
    set file [open $path w]
    puts $file $title
    puts $file [format "%-12s %10s %10s %10s %10s" scene setup "setup tns" hold "hold tns"]
    set slacks {}
    foreach scene $scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        puts $file [format "%-12s %10.3f %10.3f %10.3f %10.3f" $scene $setup [total_negative_slack -max -scene $scene] \
            $hold [total_negative_slack -min -scene $scene]]
        dict set slacks $scene [list $setup $hold]
    }
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
    puts [read_file $path]
    return $slacks
}

# Insertion delay and skew over every packet-clock sink, SRAM clock pins included
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\(pkt_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "no pkt_clk arrival at $pin" }
    expr {($early + $late) / 2}
}
proc clock_sinks {} {
    set sinks {}
    foreach pin [concat [all_registers -clock pkt_clk -edge_triggered -clock_pins] [get_pins {*u_macro/*CLK}]] {
        dict set sinks [get_full_name $pin] $pin
    }
    return $sinks
}
proc clock_spread {sinks scene} {
    set arrivals {}
    dict for {name pin} $sinks { lappend arrivals [clock_arrival $pin $scene] }
    set arrivals [lsort -real $arrivals]
    format "pkt_clk %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f" $scene [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

# Extracted timing before the ECO
extract_corners $reports/${prefix}_before {mbist shift}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set slacks_before [report_timing_summary $reports/${prefix}_before.txt "before the functional ECO"]
set sinks [clock_sinks]
set clock_before [join [lmap scene {slow fast} { clock_spread $sinks $scene }] \n]

# Netlists
# Each netlist is held in three arrays: the master of each cell, each cell's pins and nets, and each net's driver.
# Names are kept as the database writes them, with the brackets of escaped Verilog names escaped.
proc is_output {master pin} {
    global db output_pin
    if {![info exists output_pin($master,$pin)]} {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} { error "no library cell $master" }
        set mterm [$cell findMTerm $pin]
        if {$mterm eq "NULL"} { error "$master has no pin $pin" }
        set output_pin($master,$pin) [expr {[$mterm getIoType] eq "OUTPUT"}]
    }
    return $output_pin($master,$pin)
}

proc verilog_name {text} {
    set text [string trim $text]
    if {[string index $text 0] ne "\\"} { return $text }
    return [string map {[ \\[ ] \\]} [string range $text 1 end]]
}

proc read_netlist {name path} {
    upvar #0 cell_$name cell pins_$name pins driver_$name driver outputs_$name outputs
    set text [read_file $path]
    if {[regexp {\n\s*assign\s} $text]} { error "$path has assign statements, which the ECO does not copy" }
    set outputs {}
    foreach {-> range high low port} [regexp -all -inline {\n\s*output\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
        if {$range eq ""} {
            dict set outputs $port $port
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} { dict set outputs "$port\[$bit\]" "$port\[$bit\]" }
        }
    }
    foreach statement [split [string map [list ";\n" \x01] $text] \x01] {
        if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master inst body]} continue
        if {$master in {module input output inout wire}} continue
        set inst [verilog_name $inst]
        set cell($inst) $master
        set connections {}
        foreach {-> pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
            set value [string trim $value]
            if {$value eq ""} continue
            if {[string index $value 0] eq "\{"} {
                set bits [split [string trim $value "{} "] ,]
                set width [llength $bits]
                for {set index 0} {$index < $width} {incr index} {
                    lappend connections "$pin\[[expr {$width - 1 - $index}]\]" [verilog_name [lindex $bits $index]]
                }
            } else {
                lappend connections $pin [verilog_name $value]
            }
        }
        set pins($inst) $connections
        foreach {pin net} $connections {
            if {[is_output $master $pin]} { set driver($net) [list $inst $pin] }
        }
    }
    puts "functional eco: $path holds [array size cell] cells"
}

# The layout's netlist in the same form; an undriven net on an input port is named after the port
proc read_layout {name} {
    upvar #0 cell_$name cell pins_$name pins driver_$name driver outputs_$name outputs port_$name port
    global block
    array unset cell
    array unset pins
    array unset driver
    array unset port
    foreach inst [$block getInsts] {
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm isSpecial]} continue
            lappend connections [[$iterm getMTerm] getName] [$net getName]
            if {[$iterm isOutputSignal]} {
                set driver([$net getName]) [list [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
        if {![llength $connections]} continue
        set cell([$inst getName]) [[$inst getMaster] getName]
        set pins([$inst getName]) $connections
    }
    set outputs {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set outputs [$bterm getName] [$net getName]
        } elseif {![info exists driver([$net getName])]} {
            set port([$net getName]) [$bterm getName]
        }
    }
}

# Cell functions
# Liberty's functions become trees of not, and, or and xor over the input pins. Cells without one (registers,
# latches, SRAMs) are where cones end.
proc parse_function {text} {
    set ::function_tokens [regexp -all -inline {[A-Za-z_]\w*|[01]|[!*+^()]} $text]
    set ::function_at 0
    return [parse_or]
}
proc next_token {} { lindex $::function_tokens $::function_at }
proc take_token {} {
    set token [lindex $::function_tokens $::function_at]
    incr ::function_at
    return $token
}
proc parse_or {} {
    set tree [parse_xor]
    while {[next_token] eq "+"} { take_token; set tree [list or $tree [parse_xor]] }
    return $tree
}
proc parse_xor {} {
    set tree [parse_and]
    while {[next_token] eq "^"} { take_token; set tree [list xor $tree [parse_and]] }
    return $tree
}
proc parse_and {} {
    set tree [parse_not]
    while {[next_token] eq "*"} { take_token; set tree [list and $tree [parse_not]] }
    return $tree
}
proc parse_not {} {
    set token [take_token]
    if {$token eq "!"} { return [list not [parse_not]] }
    if {$token eq "("} {
        set tree [parse_or]
        if {[take_token] ne ")"} { error "unbalanced function" }
        return $tree
    }
    if {$token in {0 1}} { return [list const $token] }
    return [list pin $token]
}
proc tree_pins {tree} {
    switch [lindex $tree 0] {
        pin { return [list [lindex $tree 1]] }
        const { return {} }
        not { return [tree_pins [lindex $tree 1]] }
        default { return [lsort -unique [concat [tree_pins [lindex $tree 1]] [tree_pins [lindex $tree 2]]]] }
    }
}
proc tree_expr {tree} {
    switch [lindex $tree 0] {
        pin { return "\$[lindex $tree 1]" }
        const { return [expr {[lindex $tree 1] ? "\$::mask" : "0"}] }
        not { return "(~[tree_expr [lindex $tree 1]])" }
        and { return "([tree_expr [lindex $tree 1]] & [tree_expr [lindex $tree 2]])" }
        or { return "([tree_expr [lindex $tree 1]] | [tree_expr [lindex $tree 2]])" }
        xor { return "([tree_expr [lindex $tree 1]] ^ [tree_expr [lindex $tree 2]])" }
    }
}

set functions {}
set file [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty_cell ""
set liberty_pin ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> liberty_cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> liberty_pin]} continue
    if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> text] && ![regexp {\mIQN?\M} $text]} {
        set tree [parse_function $text]
        set inputs [tree_pins $tree]
        set evaluate [list $inputs [list expr "([tree_expr $tree]) & \$::mask"]]
        dict set functions $liberty_cell $liberty_pin [list $tree $inputs $evaluate]
    }
}
close $file

proc is_gate {master pin} { dict exists $::functions $master $pin }
proc gate_tree {master pin} { lindex [dict get $::functions $master $pin] 0 }
proc gate_inputs {master pin} { lindex [dict get $::functions $master $pin] 1 }
proc is_buffer {master pin} { expr {[is_gate $master $pin] && [lindex [gate_tree $master $pin] 0] eq "pin"} }

# Where a cone ends: a port, a register, latch or SRAM output, or a constant
proc leaf_key {name net} {
    upvar #0 cell_$name cell driver_$name driver port_$name port
    if {![info exists driver($net)]} {
        if {[info exists port($net)]} { return "P:$port($net)" }
        return "P:$net"
    }
    lassign $driver($net) inst pin
    if {![is_gate $cell($inst) $pin]} { return "R:$inst:$pin" }
    set tree [gate_tree $cell($inst) $pin]
    if {[lindex $tree 0] eq "const"} { return "C[lindex $tree 1]" }
    return ""
}

# Structural signatures: one number for each distinct gate over distinct inputs, buffers passed through and
# drive strengths left out, shared by all netlists
proc intern {key} {
    global interned
    if {![info exists interned($key)]} { set interned($key) [array size interned] }
    return $interned($key)
}
proc signature {name net} {
    upvar #0 cell_$name cell pins_$name pins driver_$name driver signature_$name known
    if {[info exists known($net)]} { return $known($net) }
    set leaf [leaf_key $name $net]
    if {$leaf ne ""} { return [set known($net) [intern $leaf]] }
    lassign $driver($net) inst pin
    set master $cell($inst)
    if {[is_buffer $master $pin]} {
        return [set known($net) [signature $name [dict get $pins($inst) [gate_inputs $master $pin]]]]
    }
    regsub {_\d+$} $master {} kind
    set key "$kind.$pin"
    foreach input [gate_inputs $master $pin] { append key " $input=[signature $name [dict get $pins($inst) $input]]" }
    return [set known($net) [intern $key]]
}

# Random simulation, one bit of a wide integer for each pattern, the same patterns for every netlist
set pattern_bits 4096
set mask [expr {(1 << $pattern_bits) - 1}]
expr {srand(20140)}
proc leaf_value {key} {
    global leaf_values pattern_bits
    if {![info exists leaf_values($key)]} {
        set words [lmap _ [lrepeat [expr {$pattern_bits / 32}] 0] { expr {int(rand() * 4294967296.0)} }]
        binary scan [binary format I* $words] H* hex
        set leaf_values($key) [expr "0x$hex"]
    }
    return $leaf_values($key)
}
proc simulate {name net} {
    upvar #0 cell_$name cell pins_$name pins driver_$name driver value_$name known
    if {[info exists known($net)]} { return $known($net) }
    set leaf [leaf_key $name $net]
    if {$leaf ne "" && ![string match C* $leaf]} { return [set known($net) [leaf_value $leaf]] }
    lassign $driver($net) inst pin
    set master $cell($inst)
    set values {}
    foreach input [gate_inputs $master $pin] { lappend values [simulate $name [dict get $pins($inst) $input]] }
    return [set known($net) [apply [lindex [dict get $::functions $master $pin] 2] {*}$values]]
}

# Exact comparison with binary decision diagrams, within a node budget. The variables follow the cones depth
# first, deepest input first, and the two leaves of each xor stand together, as in a comparator.
proc bdd_reset {} {
    global bdd_var bdd_low bdd_high bdd_unique bdd_computed bdd_count bdd_order
    array unset bdd_var
    array unset bdd_low
    array unset bdd_high
    array unset bdd_unique
    array unset bdd_computed
    array unset bdd_order
    set bdd_var(0) 1000000
    set bdd_var(1) 1000000
    set bdd_count 2
}
proc bdd_node {var low high} {
    global bdd_var bdd_low bdd_high bdd_unique bdd_count bdd_budget
    if {$low == $high} { return $low }
    set key $var,$low,$high
    if {[info exists bdd_unique($key)]} { return $bdd_unique($key) }
    if {$bdd_count >= $bdd_budget} { error bdd_budget }
    set node $bdd_count
    incr bdd_count
    set bdd_var($node) $var
    set bdd_low($node) $low
    set bdd_high($node) $high
    return [set bdd_unique($key) $node]
}
proc bdd_ite {f g h} {
    global bdd_var bdd_low bdd_high bdd_computed
    if {$f == 1} { return $g }
    if {$f == 0} { return $h }
    if {$g == $h} { return $g }
    if {$g == 1 && $h == 0} { return $f }
    set key $f,$g,$h
    if {[info exists bdd_computed($key)]} { return $bdd_computed($key) }
    set var $bdd_var($f)
    if {$bdd_var($g) < $var} { set var $bdd_var($g) }
    if {$bdd_var($h) < $var} { set var $bdd_var($h) }
    foreach node [list $f $g $h] side {f g h} {
        if {$bdd_var($node) == $var} {
            set ${side}0 $bdd_low($node)
            set ${side}1 $bdd_high($node)
        } else {
            set ${side}0 $node
            set ${side}1 $node
        }
    }
    set result [bdd_node $var [bdd_ite $f0 $g0 $h0] [bdd_ite $f1 $g1 $h1]]
    return [set bdd_computed($key) $result]
}
proc bdd_apply {tree inputs} {
    switch [lindex $tree 0] {
        pin { return [dict get $inputs [lindex $tree 1]] }
        const { return [lindex $tree 1] }
        not { return [bdd_ite [bdd_apply [lindex $tree 1] $inputs] 0 1] }
        and { return [bdd_ite [bdd_apply [lindex $tree 1] $inputs] [bdd_apply [lindex $tree 2] $inputs] 0] }
        or { return [bdd_ite [bdd_apply [lindex $tree 1] $inputs] 1 [bdd_apply [lindex $tree 2] $inputs]] }
        xor {
            set right [bdd_apply [lindex $tree 2] $inputs]
            return [bdd_ite [bdd_apply [lindex $tree 1] $inputs] [bdd_ite $right 0 1] $right]
        }
    }
}
proc cone_depth {name net} {
    upvar #0 cell_$name cell pins_$name pins driver_$name driver depth_$name known
    if {[info exists known($net)]} { return $known($net) }
    if {[leaf_key $name $net] ne ""} { return [set known($net) 0] }
    lassign $driver($net) inst pin
    set depth 0
    foreach input [gate_inputs $cell($inst) $pin] {
        set below [cone_depth $name [dict get $pins($inst) $input]]
        if {$below > $depth} { set depth $below }
    }
    return [set known($net) [expr {$depth + 1}]]
}
# the leaf behind inverters and buffers, or nothing
proc single_leaf {name net} {
    upvar #0 cell_$name cell pins_$name pins driver_$name driver
    set leaf [leaf_key $name $net]
    if {$leaf ne ""} { return $leaf }
    lassign $driver($net) inst pin
    set inputs [gate_inputs $cell($inst) $pin]
    if {[llength $inputs] != 1} { return "" }
    return [single_leaf $name [dict get $pins($inst) $inputs]]
}
proc bdd_walk {name net} {
    upvar #0 cell_$name cell pins_$name pins driver_$name driver
    global bdd_seen bdd_leaves bdd_partner
    if {[info exists bdd_seen($name,$net)]} return
    set bdd_seen($name,$net) 1
    set leaf [leaf_key $name $net]
    if {$leaf ne ""} {
        if {![string match C* $leaf]} { lappend bdd_leaves $leaf }
        return
    }
    lassign $driver($net) inst pin
    set inputs [gate_inputs $cell($inst) $pin]
    if {[lindex [gate_tree $cell($inst) $pin] 0] eq "xor" || [lindex [gate_tree $cell($inst) $pin] 1 0] eq "xor"} {
        set pair [lmap input $inputs { single_leaf $name [dict get $pins($inst) $input] }]
        if {[llength $pair] == 2 && [lindex $pair 0] ne "" && [lindex $pair 1] ne ""} {
            lappend bdd_partner([lindex $pair 0]) [lindex $pair 1]
            lappend bdd_partner([lindex $pair 1]) [lindex $pair 0]
        }
    }
    set ranked {}
    foreach input $inputs {
        set below [dict get $pins($inst) $input]
        lappend ranked [list [cone_depth $name $below] $below]
    }
    foreach item [lsort -integer -decreasing -index 0 $ranked] { bdd_walk $name [lindex $item 1] }
}
proc bdd_build {name net} {
    upvar #0 cell_$name cell pins_$name pins driver_$name driver bdd_$name known
    global bdd_order
    if {[info exists known($net)]} { return $known($net) }
    set leaf [leaf_key $name $net]
    if {$leaf ne ""} {
        if {[string match C* $leaf]} { return [set known($net) [string index $leaf 1]] }
        return [set known($net) [bdd_node $bdd_order($leaf) 0 1]]
    }
    lassign $driver($net) inst pin
    set inputs {}
    foreach input [gate_inputs $cell($inst) $pin] {
        dict set inputs $input [bdd_build $name [dict get $pins($inst) $input]]
    }
    return [set known($net) [bdd_apply [gate_tree $cell($inst) $pin] $inputs]]
}
# 1 if the two nets are equal, 0 if not, empty if the budget ran out
proc prove_equal {name_a net_a name_b net_b budget} {
    global bdd_seen bdd_leaves bdd_partner bdd_order bdd_budget
    bdd_reset
    array unset bdd_seen
    array unset bdd_partner
    array unset ::bdd_$name_a
    array unset ::bdd_$name_b
    set bdd_leaves {}
    bdd_walk $name_a $net_a
    bdd_walk $name_b $net_b
    foreach leaf $bdd_leaves {
        if {![info exists bdd_order($leaf)]} { set bdd_order($leaf) [array size bdd_order] }
        if {![info exists bdd_partner($leaf)]} continue
        foreach partner $bdd_partner($leaf) {
            if {![info exists bdd_order($partner)]} { set bdd_order($partner) [array size bdd_order] }
        }
    }
    set bdd_budget $budget
    if {[catch { set a [bdd_build $name_a $net_a]; set b [bdd_build $name_b $net_b] } message]} {
        if {$message ne "bdd_budget"} { error $message }
        return ""
    }
    return [expr {$a == $b}]
}

# Endpoints: the inputs of registers, latches and SRAMs, and the output ports
proc endpoints {name} {
    upvar #0 cell_$name cell pins_$name pins outputs_$name outputs
    set found {}
    foreach inst [array names cell] {
        set master $cell($inst)
        set sequential 0
        foreach {pin net} $pins($inst) {
            if {[is_output $master $pin] && ![is_gate $master $pin]} { set sequential 1 }
        }
        if {!$sequential} continue
        foreach {pin net} $pins($inst) {
            if {![is_output $master $pin]} { dict set found "$inst/$pin" $net }
        }
    }
    dict for {output net} $outputs {
        if {![string match scan_out* $output]} { dict set found "port:$output" $net }
    }
    return $found
}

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

# The start, as routed
# Fillers come out first, so that new cells find room; they go in again at the end.
remove_fillers
proc wire_key {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set box [$wire getBBox]
    return "[$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
proc net_pins {net} {
    set found {}
    foreach iterm [$net getITerms] { lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend found "port:[$bterm getName]" }
    return [lsort $found]
}
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [list [net_pins $net] [wire_key $net]]
    }
    return [list $cells $nets]
}
lassign [snapshot] start_cells start_nets

# Cells that stand as they did in the reference are locked while the others are legalized. The repair before
# routing runs under the same lock, because it legalizes its own buffers by pushing placed neighbours aside, held
# cells too. The repair on extracted wires runs without it: locked, it put in 610 buffers to gain 0.14 ns that
# two resized cells gave it unlocked.
proc lock_unchanged {reference} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $reference [$inst getName]]} continue
        lassign [dict get $reference [$inst getName]] master location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}
proc unlock {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
proc place_new_cells {reference} {
    set locked [lock_unchanged $reference]
    detailed_placement
    unlock $locked
}

# Nets whose pins changed since the reference, and those of cells that moved or were resized, lose their wires
# and are routed again
set rerouted {}
proc route_touched {cells nets} {
    global block rerouted reports
    set dirty {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [lindex [dict get $nets $name] 0] ne [net_pins $net]} {
            dict set dirty $name 1
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $cells [$inst getName]]} continue
        lassign [dict get $cells [$inst getName]] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] 1 }
        }
    }
    foreach name [dict keys $dirty] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {$name ni $rerouted} { lappend rerouted $name }
    }
    puts "functional eco: [dict size $dirty] nets to route again"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    untie_knots
    cure_antennas
}

global_route -start_incremental

# New registers
# They are made as scan flops at once, under the patched netlist's names, and keep its names for their outputs.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set added {}
foreach name $new_registers {
    set master $cell_patched($name)
    if {![dict exists $scan_twin $master]} { error "new register $name is a $master, which has no scan twin" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    lappend added $inst
    foreach {pin net} $pins_patched($name) {
        if {![is_output $master $pin]} continue
        set output [odb::dbNet_create $block $net]
        if {$output eq "NULL"} { set output [odb::dbNet_create $block "${prefix}_$net"] }
        [$inst findITerm $pin] connect $output
    }
}

# Cones
# A gate of the patched netlist is copied unless the start netlist has a net of the same structure that the
# layout still drives from the same gate. Buffers are not copied, since repair buffers the layout's own way.
foreach net [array names driver_frozen] {
    lappend frozen_by_signature([signature frozen $net]) $net
}
proc kind {master} {
    regsub {_\d+$} $master {} kind
    return $kind
}
proc frozen_twin {net} {
    global block frozen_by_signature cell_frozen driver_frozen
    set wanted [signature patched $net]
    if {![info exists frozen_by_signature($wanted)]} { return "" }
    foreach candidate $frozen_by_signature($wanted) {
        set found [$block findNet $candidate]
        if {$found eq "NULL" || ![info exists driver_frozen($candidate)]} continue
        lassign $driver_frozen($candidate) inst pin
        set layout_inst [$block findInst $inst]
        if {$layout_inst eq "NULL" || [kind [[$layout_inst getMaster] getName]] ne [kind $cell_frozen($inst)]} continue
        set iterm [$layout_inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq $found} { return $found }
    }
    return ""
}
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
proc output_net {inst pin} {
    global block prefix
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${prefix}_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}
set reused {}
proc copy_net {net} {
    upvar #0 cell_patched cell pins_patched pins driver_patched driver
    global block db prefix copied added reused
    if {[info exists copied($net)]} { return $copied($net) }
    if {![info exists driver($net)]} { return [set copied($net) [port_net $net]] }
    lassign $driver($net) inst pin
    set master $cell($inst)
    if {![is_gate $master $pin]} {
        set layout_inst [$block findInst $inst]
        if {$layout_inst eq "NULL"} { error "$inst, which the new logic reads, is not in the layout" }
        return [set copied($net) [output_net $layout_inst $pin]]
    }
    if {[is_buffer $master $pin]} {
        return [set copied($net) [copy_net [dict get $pins($inst) [gate_inputs $master $pin]]]]
    }
    set twin [frozen_twin $net]
    if {$twin ne ""} {
        lappend reused [$twin getName]
        return [set copied($net) $twin]
    }
    set gate [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$inst"]
    lappend added $gate
    set output [odb::dbNet_create $block "${prefix}_$net"]
    [$gate findITerm $pin] connect $output
    set copied($net) $output
    foreach input [gate_inputs $master $pin] {
        [$gate findITerm $input] connect [copy_net [dict get $pins($inst) $input]]
    }
    return $output
}

# The new registers' data and the changed endpoints take the copied cones; the tree pins of the new registers
# are hung on the trees below
set loose {}
foreach name $new_registers {
    set inst [$block findInst $name]
    foreach {pin net} $pins_patched($name) {
        if {[is_output $cell_patched($name) $pin] || $pin in {CLK RESET_B}} continue
        [$inst findITerm $pin] connect [copy_net $net]
    }
}
foreach end $changed {
    lassign [split $end /] name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [copy_net [dict get $patched_ends $end]]
    if {$old ne "NULL"} { lappend loose [$old getName] }
}
set copied_count [llength $added]
puts "functional eco: $copied_count cells added, [llength [lsort -unique $reused]] nets of the start reused"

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
puts "functional eco: $swept_count cells swept"

# Placement
# Each new cell starts at the mean place of the cells it shares nets with, new ones included, and the placer
# then finds it free sites nearby.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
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
set places {}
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
foreach inst $added { dict set places [$inst getName] $middle }
for {set round 0} {$round < 50} {incr round} {
    foreach inst $added {
        set name [$inst getName]
        set points {}
        if {[dict exists $anchors $name]} { set points [dict get $anchors $name] }
        if {[dict exists $neighbours $name]} {
            foreach peer [dict get $neighbours $name] { lappend points [dict get $places $peer] }
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}
place_new_cells $start_cells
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
set fanout_limit 8
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        incr count
    }
    return $count
}
proc connected_inputs {inst} {
    lmap iterm [$inst getITerms] { if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }
}
proc distance {a b} { expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])} }
set branches {}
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
        # the copy hangs on the input net whose driver is nearest
        set best ""
        set best_distance 1e30
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set inputs [connected_inputs $driver]
            if {[llength $inputs] != 1 || [load_count [[lindex $inputs 0] getNet]] >= $fanout_limit} continue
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
# The sixteen chains are read from the layout. Each new register goes in next to the chain element nearest to
# it, as its own chain's part of one sequence that runs through the packet-clock part of every chain; then the
# chain ends move along that sequence until all chains are within one flop of each other. Only the links that
# change are wired again, and the buffers of the links they replace are swept.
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
set relinked 0
set loose {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [lindex $entries $chain]
    foreach inst [lindex $new_chains $chain] {
        set pin [expr {[string match sg13g2_dl* [[$inst getMaster] getName]] ? "D" : "SCD"}]
        if {![dict exists $old_source $inst] || [dict get $old_source $inst] ne $source} {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} { lappend loose [[$iterm getNet] getName] }
            $iterm disconnect
            $iterm connect $source
            incr relinked
        }
        set source [[$inst findITerm Q] getNet]
    }
    if {[lindex $chains $chain end] ne [lindex $new_chains $chain end]} {
        set exit [lindex $exits $chain]
        lappend loose [[$exit getNet] getName]
        $exit disconnect
        $exit connect $source
        incr relinked
    }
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

# Legal places for the repair's cells, then the first routing of the touched nets
place_new_cells $start_cells
global_connect
route_touched $start_cells $start_nets

# Repair on extracted wires, as the routed ECO does
# The mode straps are freed for repair_design as there, and the constraints read again after it.
extract_corners $reports/${prefix}_routed {mbist shift}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_timing_summary $reports/${prefix}_routed.txt "the new logic routed, before repair"
lassign [snapshot] routed_cells routed_nets
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
source $::env(FLOW_DIR)/repair_hold.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

# Start cells that the repair pushed aside without resizing them go back where their old place is still free
set pushed {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $start_cells [$inst getName]] master location orient
    if {$master eq [[$inst getMaster] getName] && $location ne [$inst getLocation]} { lappend pushed $inst }
}
set returned 0
if {[llength $pushed]} {
    set reach [expr {20 * $dbu}]
    set around {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        foreach other $pushed {
            lassign [dict get $start_cells [$other getName]] master location
            if {abs([$box xMin] - [lindex $location 0]) < $reach && abs([$box yMin] - [lindex $location 1]) < $reach} {
                lappend around [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                break
            }
        }
    }
    foreach inst $pushed {
        lassign [dict get $start_cells [$inst getName]] master location orient
        lassign $location x0 y0
        set x1 [expr {$x0 + [[$inst getMaster] getWidth]}]
        set y1 [expr {$y0 + [[$inst getMaster] getHeight]}]
        set free 1
        foreach item $around {
            lassign $item other left bottom right top
            if {$other eq $inst} continue
            if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} { set free 0; break }
        }
        if {!$free} continue
        $inst setLocation $x0 $y0
        $inst setOrient $orient
        lappend around [list "" $x0 $y0 $x1 $y1]
        incr returned
    }
}
puts "functional eco: [llength $pushed] start cells pushed aside by the repair, $returned of them put back"
place_new_cells $routed_cells
global_connect
route_touched $routed_cells $routed_nets

# Filler and the final database
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt

# Extracted timing after the ECO
extract_corners [file rootname $::env(STAGE_DEF)] {mbist shift}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set slacks_after [report_timing_summary $reports/${prefix}_after.txt "after the functional ECO"]
set file [open $reports/${prefix}_timing.txt w]
puts $file "worst slack on extracted wires, ns"
puts $file [format "%-12s %13s %13s %13s %13s" scene "setup before" "setup after" "hold before" "hold after"]
foreach scene $scenes {
    lassign [dict get $slacks_before $scene] setup_before hold_before
    lassign [dict get $slacks_after $scene] setup_after hold_after
    puts $file [format "%-12s %13.3f %13.3f %13.3f %13.3f" $scene $setup_before $setup_after $hold_before $hold_after]
}
close $file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/final_hold.txt

# Clock insertion after the ECO, and that of each new register
set file [open $reports/${prefix}_clock.txt w]
puts $file "before the functional ECO\n$clock_before\nafter the functional ECO"
set sinks [clock_sinks]
set clock_after {}
foreach scene {slow fast} {
    set line [clock_spread $sinks $scene]
    set arrivals {}
    foreach name $new_registers {
        set arrival [clock_arrival [dict get $sinks "[string map {\\ {}} $name]/CLK"] $scene]
        lappend arrivals $arrival
        lappend details [format "  %-50s %s %.3f ns" $name $scene $arrival]
    }
    set arrivals [lsort -real $arrivals]
    append line [format ", the %d new registers %.3f to %.3f ns" [llength $arrivals] [lindex $arrivals 0] \
        [lindex $arrivals end]]
    lappend clock_after $line
}
puts $file [join $clock_after \n]
puts $file [join $details \n]
close $file
puts [read_file $reports/${prefix}_clock.txt]

# Changes against the start; fillers are left out
lassign [snapshot] end_cells end_nets
set lists {added {} removed {} resized {} moved {} rerouted {}}
dict for {name record} $end_cells {
    lassign $record master location orient
    if {[string match sg13g2_fill_* $master]} continue
    if {![dict exists $start_cells $name]} {
        dict lappend lists added "$name $master"
        continue
    }
    lassign [dict get $start_cells $name] old_master old_location old_orient
    if {$master ne $old_master} { dict lappend lists resized "$name $old_master $master" }
    if {$location ne $old_location || $orient ne $old_orient} {
        lassign [lmap value [concat $old_location $location] { expr {$value / double($dbu)} }] x0 y0 x1 y1
        dict lappend lists moved [format "%s %.3f %.3f -> %.3f %.3f" $name $x0 $y0 $x1 $y1]
    }
}
dict for {name record} $start_cells {
    if {![dict exists $end_cells $name]} { dict lappend lists removed "$name [lindex $record 0]" }
}
dict for {name record} $end_nets {
    if {[lindex $record 1] eq ""} continue
    if {![dict exists $start_nets $name] || [lindex [dict get $start_nets $name] 1] ne [lindex $record 1]} {
        dict lappend lists rerouted $name
    }
}
set figures [format "cells_added %d\ncells_removed %d\ncells_resized %d\ncells_moved %d\nnets_rerouted %d" \
    [llength [dict get $lists added]] [llength [dict get $lists removed]] [llength [dict get $lists resized]] \
    [llength [dict get $lists moved]] [llength [dict get $lists rerouted]]]
append figures "\nnets whose wires were taken off and routed again: [llength $rerouted]"
append figures "\nscan chains: [join $before_lengths {, }] flops before, [join $lengths {, }] after"
set file [open $reports/${prefix}_changes.txt w]
puts $file $figures
dict for {kind items} $lists {
    puts $file "\n$kind"
    foreach item [lsort $items] { puts $file "  $item" }
}
close $file

# Netlist check
# The layout must match the patched netlist at every endpoint: by simulation everywhere, and exactly at the
# endpoints that the ECO touched.
read_layout layout
foreach array {signature_layout value_layout depth_layout} { array unset $array }
set layout_ends [endpoints layout]
set mismatches {}
dict for {end net} $patched_ends {
    if {![dict exists $layout_ends $end]} {
        lappend mismatches "$end missing"
        continue
    }
    if {[simulate patched $net] != [simulate layout [dict get $layout_ends $end]]} {
        lappend mismatches "$end differs in simulation"
    }
}
set proved 0
foreach end [concat $changed [lmap name $new_registers { string cat $name /D }]] {
    set equal [prove_equal patched [dict get $patched_ends $end] layout [dict get $layout_ends $end] 200000]
    if {$equal eq "1"} {
        incr proved
    } elseif {$equal eq "0"} {
        lappend mismatches "$end differs"
    } else {
        lappend mismatches "$end undecided"
    }
}
set file [open $reports/${prefix}_netlist_check.txt w]
puts $file "[dict size $patched_ends] endpoints of the patched netlist simulated against the layout\
    ($pattern_bits patterns), $proved ECO endpoints proved equal, [llength $mismatches] mismatches"
foreach item $mismatches { puts $file "  $item" }
close $file
puts [read_file $reports/${prefix}_netlist_check.txt]

set file [open $reports/${prefix}_summary.txt w]
puts $file "functional ECO $prefix on $::env(PREVIOUS_ODB), logic from $::env(ECO_NETLIST)"
puts $file "[llength $new_registers] new registers and [llength $changed] changed endpoints\
    ([file tail $reports/${prefix}_registers.txt])"
puts $file "[expr {$copied_count - [llength $new_registers]}] gates and [llength $new_registers] registers copied\
    from the patched netlist, [llength [lsort -unique $reused]] nets of the start reused, $swept_count start cells\
    swept, [llength $branches] new clock leaf drivers"
puts $file "$relinked scan links wired again ([file tail $::env(STAGE_CHAINS)])"
puts $file [read_file $reports/${prefix}_timing.txt]
puts $file "clock before the ECO\n$clock_before\nclock after the ECO\n[join $clock_after \n]\n"
puts $file [read_file $reports/${prefix}_netlist_check.txt]
puts $file "Changes against the start, fillers left out (lists in [file tail $reports/${prefix}_changes.txt])"
puts $file $figures
close $file
if {[llength $mismatches]} { error "the layout's netlist does not match the patched netlist" }
