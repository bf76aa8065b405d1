# Shared by the functional ECO's sessions: timing summaries, clock arrivals, netlists as the ECO reads them,
# cell functions, structural signatures, simulation and exact comparison of cones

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

# Snapshots of cells and nets, and locks that leave only new and changed cells free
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

proc touched_nets {cells nets} {
    global block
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
    return [dict keys $dirty]
}

# Placement blockages over the Metal1 wiring and Via1 cuts of every routed net: new cells go where no held wire
# runs over their pins. Fill cells had stood under that wiring.
# With a dict of net names, only those nets' wiring is blocked; layers names the metals blocked beside Via1.
proc block_metal1_wiring {{only {}} {layers {Metal1}}} {
    global block
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    set blockages {}
    set margin 200
    set y_margin 0
    foreach net [$block getNets] {
        if {[dict size $only] && ![dict exists $only [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {$via eq "NULL" || ![string match Via1* [$via getName]]} continue
            } elseif {[[$shape getTechLayer] getName] ni $layers} {
                continue
            }
            lappend blockages [odb::dbBlockage_create $block [expr {[$shape xMin] - $margin}] \
                [expr {[$shape yMin] - $y_margin}] [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $y_margin}]]
        }
    }
    puts "functional eco: [llength $blockages] placement blockages over [join $layers {, }] wiring and Via1"
    return $blockages
}
proc unblock {blockages} {
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
}

# Nets of the start that the ECO's routing must not move: every clock net, and every net whose driver lies on a
# path with less than setup_margin of setup slack or hold_margin of hold slack in any scene, on the timing as it
# stands (extracted wires). Returns a dict of name to reason.
proc guarded_nets {setup_margin hold_margin} {
    global block
    set guarded {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} {
            dict set guarded [$net getName] clock
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { set driver [get_ports [$bterm getName]] }
            }
            if {$driver eq ""} continue
            set pin $driver
        } else {
            set pin [get_pins "[string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup < $setup_margin} {
            dict set guarded [$net getName] setup
        } elseif {$hold < $hold_margin} {
            dict set guarded [$net getName] hold
        }
    }
    return $guarded
}

# The supply connections of flow/grid.tcl. A session that starts from a DEF has none, and cells placed in it
# (filler above all) are left off the supply nets: sign-off's grid check found 357,036 such pins on eco3g.
proc eco_global_connections {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
}

# Supply via repair at macro hookups (flow/supply_repair.tcl)
source $::env(FLOW_DIR)/supply_repair.tcl
