# Decap, detailed route on Metal1 to Metal5, antenna and route repair

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)
source $::env(FLOW_DIR)/route_layers.tcl
read_guides $::env(PREVIOUS_GUIDES)

# Decap goes in before the wires: decap cells placed after routing break Metal1 spacing (M1.b)
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap $::env(DECAP_TARGET) -cells {sg13g2_decap_8 1.0 sg13g2_decap_4 0.5}
global_connect

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

source $::env(FLOW_DIR)/route_repair.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
untie_knots

cure_antennas

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

check_antennas -report_file $reports/route_antenna.rpt
