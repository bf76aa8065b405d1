# Clock tree, early SRAM clocks, setup and hold repair on the propagated clocks

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)

# Delay cells are free from here on, for hold repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*
    sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}
source $::env(FLOW_DIR)/route_layers.tcl
estimate_parasitics -placement

# Tree
# IHP's Liberty limits fanout to 8, clock nets included, so leaf clusters hold at most 8 sinks. The tree's own
# options (CTS_EXTRA_ARGS) bound its skew, to leave room for the early SRAM clocks and for routing within the
# 0.6 ns of the specification.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(CTS_EXTRA_ARGS)

# Trunk rule
# Every clock net above the last buffer stage (one that drives no register or SRAM) is routed at double width
# and double spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set block [ord::get_db_block]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match {sg13g2_*d[fl]*} [$master getName]] ||
                [string match sg13g2_*lgcp* [$master getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf && $::env(CTS_TRUNK_NDR)} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "clock trunk: $trunk_nets nets on the double-width double-spacing rule"

# Propagated clocks, and the port budgets counted from the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/early_clocks.tcl
source $::env(FLOW_DIR)/modes.tcl

# Setup at the slow corner, hold at the fast one, in every mode
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
source $::env(FLOW_DIR)/repair_hold.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
detailed_placement
check_placement -verbose

# Wide row stacks beside the tree's drive-16 buffers, which switch the largest loads every cycle (run08: the root
# buffer drew 41 uA of the 70 uA through the stack next to it, 1.21 times the limit)
source $::env(FLOW_DIR)/row_stacks.tcl
if {$::env(ROW_STACK_WIDEN_RATIO) > 0} {
    widen_loaded_stacks [ord::get_db_block] $::row_stack_cuts $::env(FLOW_DIR)/cell_power.tsv $::env(ROW_STACK_WIDEN_RATIO)
} else {
    widen_clock_buffer_stacks [ord::get_db_block] $::row_stack_cuts
}

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# Reports
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_worst_slack -max > $reports/cts_wns.txt
report_tns -max >> $reports/cts_wns.txt
report_worst_slack -min >> $reports/cts_wns.txt
report_tns -min >> $reports/cts_wns.txt

# Insertion delay and skew over every sink, SRAM clock pins included
set file [open $reports/cts_clock.txt w]
foreach corner {slow fast} {
    set arrivals {}
    set seen {}
    foreach pin [concat [all_registers -clock pkt_clk -edge_triggered -clock_pins] [get_pins {*u_macro/*CLK}]] {
        if {[dict exists $seen [get_full_name $pin]]} continue
        dict set seen [get_full_name $pin] 1
        lappend arrivals [list [clock_arrival $pin $corner] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set total [tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]]
    puts $file [format "pkt_clk %s: %d sinks, insertion %.3f to %.3f ns, mean %.3f, skew %.3f (earliest %s, latest %s)" \
        $corner [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] [expr {$total / [llength $arrivals]}] \
        [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] [lindex $arrivals 0 1] [lindex $arrivals end 1]]
}
set mean [mean_clock_arrival pkt_clk slow]
foreach pin [get_pins {*u_macro/A_CLK}] {
    puts $file [format "  %-58s lead %.3f ns" [get_full_name $pin] [expr {$mean - [clock_arrival $pin slow]}]]
}
close $file
