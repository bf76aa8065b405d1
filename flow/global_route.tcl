# Global route, antenna diodes and timing on the routes

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*
    sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}
source $::env(FLOW_DIR)/route_layers.tcl

# Supply vias at the macro hookups that the EM check put near its limit, ahead of the routing, which takes the
# Metal5 over the pin bars otherwise (run24: no room at any of the three)
if {$::env(SUPPLY_HOT_SPOTS) ne ""} {
    source $::env(FLOW_DIR)/supply_repair.tcl
    set repairs [supply_via_repair $::env(SUPPLY_HOT_SPOTS) $::env(SUPPLY_REPAIR_RATIO)]
    set file [open $reports/route_supply.txt w]
    puts $file "supply via repair at hot spots of $::env(SUPPLY_REPAIR_RATIO) of the EM limit or more: [llength $repairs]"
    foreach line $repairs { puts $file "  $line" }
    close $file
    puts "supply via repair: [join $repairs "\nsupply via repair: "]"
}

global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose

# Repair on the global routes, then antenna diodes with margin for what detailed routing adds
# The mode straps are freed for repair_design as at placement. Detailed routes detour round the denser row
# stacks, and sign-off's extraction read an SRAM output 25% over its capacitance limit and a long nand4 net
# 0.3 ns later than the flow did, so slew and capacitance keep a margin here.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
repair_design -slew_margin 20 -cap_margin 25
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
source $::env(FLOW_DIR)/repair_hold.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose
puts "global route: last pass"
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
puts "global route: last pass done"

write_guides $::env(STAGE_GUIDES)
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# Timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/route_hold.txt
report_worst_slack -max > $reports/route_wns.txt
report_tns -max >> $reports/route_wns.txt
report_worst_slack -min >> $reports/route_wns.txt
report_tns -min >> $reports/route_wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
