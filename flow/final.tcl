# Filler, final database and DEF, timing on extracted wires at both corners

source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PREVIOUS_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# Filler only: decap went in before routing
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# Router checks and extracted timing
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt
source $::env(FLOW_DIR)/extract_corners.tcl
extract_corners [file rootname $::env(STAGE_SPEF)]

# The port budgets count from the mean clock arrival when the constraints are read, so they are read again on the
# extracted wires, as sign-off reads them
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Paths are sorted by slack, and the slack summary names the worst endpoint of each path group. Unsorted, the
# asynchronous group (recovery on the reset tree) comes first, so the worst slack is easily read as the reset tree's.
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/final_hold.txt
report_worst_slack -max > $reports/final_wns.txt
report_tns -max >> $reports/final_wns.txt
report_worst_slack -min >> $reports/final_wns.txt
report_tns -min >> $reports/final_wns.txt
report_checks -path_delay max -sort_by_slack -format end >> $reports/final_wns.txt
report_checks -path_delay min -sort_by_slack -format end >> $reports/final_wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew > $reports/final_skew.txt
report_design_area > $reports/final_area.txt
