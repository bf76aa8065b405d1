# Rebuffer chains after setup repair
# repair_timing can string dozens of buffers along a side path and then fail on it, so chains of more than
# four buffers come out again and the wires they drove are repaired once more. remove_buffers with no names
# strips every buffer, the clock tree too, so it is only called with a list.

set longest_chain 4
set block [ord::get_db_block]

proc chain_next {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    if {![string match rebuffer* [$load getName]] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
        return ""
    }
    return $load
}

set followers {}
set rebuffers {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    lappend rebuffers $inst
    set next [chain_next $inst]
    if {$next ne ""} { dict set followers $next 1 }
}

set removed {}
set chains 0
foreach inst $rebuffers {
    if {[dict exists $followers $inst]} continue
    set chain [list $inst]
    while {[set next [chain_next [lindex $chain end]]] ne ""} { lappend chain $next }
    if {[llength $chain] > $longest_chain} {
        incr chains
        foreach member $chain { lappend removed [$member getName] }
    }
}
puts "rebuffer chains: [llength $rebuffers] rebuffer cells, $chains chains of more than $longest_chain with [llength $removed] cells"
if {[llength $removed]} {
    remove_buffers {*}$removed
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
