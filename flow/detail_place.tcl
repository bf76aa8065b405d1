# Repair, detailed placement, and the placed design's timing and congestion

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}
source $::env(FLOW_DIR)/route_layers.tcl

# Slew, capacitance and fanout; scan_en and the tied resets get their buffer trees here
# Case analysis holds test_mode, scan_en and mbist_en constant in every mode, and repair passes over constant
# nets, which left the BIST enables on one weak driver. It is lifted while repair runs, and the constraints are
# read again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
repair_design
read_sdc $::env(FLOW_SDC)
detailed_placement

# Setup with ideal clocks, on legal places
# Legalizing moves some cells by 200 um out of full channels, so setup is repaired after it and not before.
if {$::env(REPAIR_TIMING_AT_PLACE)} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    source $::env(FLOW_DIR)/rebuffer_chains.tcl
    source $::env(FLOW_DIR)/port_buffers.tcl
    detailed_placement
}
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# Timing at the slow corner, ideal clocks, with the mode's uncertainty and derates
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 1 -format end > $reports/place_setup_groups.txt
report_wns > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Global-route congestion
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -verbose
