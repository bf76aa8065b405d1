# Cressida-PCL constraints shared by the three modes; the mode file sets pcl_mode first

# Clocks
if {$pcl_mode eq "shift"} {
    set pkt_period 50.0
    set fab_period 50.0
} else {
    set pkt_period 8.0
    set fab_period 12.5
}
create_clock -name pkt_clk -period $pkt_period [get_ports pkt_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

set_clock_uncertainty -setup 0.25 [get_clocks pkt_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pkt_clk]
set_clock_uncertainty -setup 0.4 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# Mode straps
switch $pcl_mode {
    func {
        # functional mode: scan and memory BIST are off
        set_case_analysis 0 [get_ports test_mode]
        # functional mode: scan and memory BIST are off
        set_case_analysis 0 [get_ports scan_en]
        # functional mode: scan and memory BIST are off
        set_case_analysis 0 [get_ports mbist_en]
    }
    mbist {
        # memory BIST runs on the functional clocks with scan off
        set_case_analysis 0 [get_ports test_mode]
        # memory BIST runs on the functional clocks with scan off
        set_case_analysis 0 [get_ports scan_en]
        # memory BIST runs on the functional clocks with scan off
        set_case_analysis 1 [get_ports mbist_en]
    }
    shift {
        # scan shift: test mode bypasses the reset synchronizers and scan_en selects the chains
        set_case_analysis 1 [get_ports test_mode]
        # scan shift: test mode bypasses the reset synchronizers and scan_en selects the chains
        set_case_analysis 1 [get_ports scan_en]
        # the BIST strap stays low while the tester shifts
        set_case_analysis 0 [get_ports mbist_en]
    }
}

# Drivers, loads and derates
# The timing views are written without the driving cell, so that no model counts the buffer's delay on the clock
# ports into its arcs. Their constraints set pcl_input_drivers to 0.
if {![info exists pcl_input_drivers] || $pcl_input_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set packet [at_mean_arrival pkt_clk]
set fabric [at_mean_arrival fab_clk]

if {$pcl_mode eq "shift"} {
    # Every port during shift, against the tester's clocks
    set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fab_rst_n}]
    set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
    set packet_inputs [get_ports {pkt_rst_n hdr_valid hdr_data* hdr_port* hdr_len* fd_in* test_mode scan_en scan_in* mbist_en}]
    set packet_outputs [get_ports {hdr_ready vd_* fd_out* scan_out* mbist_done mbist_fail}]
    set_input_delay {*}$packet -max 10.0 $packet_inputs
    set_input_delay {*}$packet -min 0.0 $packet_inputs
    set_output_delay {*}$packet -max 10.0 $packet_outputs
    set_output_delay {*}$packet -min 0.0 $packet_outputs
    set_input_delay {*}$fabric -max 10.0 $ahb_inputs
    set_input_delay {*}$fabric -min 0.0 $ahb_inputs
    set_output_delay {*}$fabric -max 10.0 $ahb_outputs
    set_output_delay {*}$fabric -min 0.0 $ahb_outputs
    # The tester holds fab_rst_n high through shift, and the packet-side flop that synchronizes it takes scan_in
    # then, so the port has no hold relation to the packet clock. Checked, this hold bound fought the func bound
    # of one packet period on the same wire (run12: -0.019 ns hold here, -0.022 ns setup there).
    set_false_path -hold -from [get_ports fab_rst_n] -to [get_clocks pkt_clk]
} else {
    # Header from the parser
    set header_inputs [get_ports {hdr_valid hdr_data* hdr_port* hdr_len*}]
    set_input_delay {*}$packet -max 3.2 $header_inputs
    set_input_delay {*}$packet -min 0.0 $header_inputs
    set_output_delay {*}$packet -max 3.2 [get_ports hdr_ready]
    set_output_delay {*}$packet -min 0.0 [get_ports hdr_ready]

    # Verdict to the queue manager
    set_output_delay {*}$packet -max 4.0 [get_ports vd_*]
    set_output_delay {*}$packet -min 0.0 [get_ports vd_*]

    # Frame-data bus
    set_input_delay {*}$packet -max 3.6 [get_ports fd_in*]
    set_input_delay {*}$packet -min 0.0 [get_ports fd_in*]
    set_output_delay {*}$packet -max 3.6 [get_ports fd_out*]
    set_output_delay {*}$packet -min 0.0 [get_ports fd_out*]

    # Test and BIST ports, two fifths of the packet clock
    set test_inputs [get_ports {test_mode scan_en scan_in* mbist_en}]
    set_input_delay {*}$packet -max [expr {0.4 * $pkt_period}] $test_inputs
    set_input_delay {*}$packet -min 0.0 $test_inputs
    set test_outputs [get_ports {scan_out* mbist_done mbist_fail}]
    set_output_delay {*}$packet -max [expr {0.4 * $pkt_period}] $test_outputs
    set_output_delay {*}$packet -min 0.0 $test_outputs

    # AHB-Lite slave; fab_rst_n is its HRESETn, released in step with fab_clk
    set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fab_rst_n}]
    set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
    set_input_delay {*}$fabric -max 6.25 $ahb_inputs
    set_input_delay {*}$fabric -min 0.0 $ahb_inputs
    set_output_delay {*}$fabric -max 6.25 $ahb_outputs
    set_output_delay {*}$fabric -min 0.0 $ahb_outputs

    # Resets
    # pkt_rst_n is asynchronous and only reaches the two-flop pcl_reset_sync, so its wire is bounded to one packet period
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports pkt_rst_n]
    # pkt_rst_n is asynchronous; the synchronizer takes any arrival, so hold is not checked
    set_false_path -hold -from [get_ports pkt_rst_n]

    # Crossings between the packet and fabric clocks
    # fab_clk to pkt_clk: the request flag and fab_rst_n enter through pcl_sync and pcl_reset_sync, and the held
    # address and data are sampled only after the synchronized request, so each wire is bounded to one packet period
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pkt_clk]
    # fab_clk to pkt_clk: the two clocks are asynchronous, so no hold relation exists across the crossing
    set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pkt_clk]
    # pkt_clk to fab_clk: the acknowledge and the packet-domain reset status enter through pcl_sync, and the read data
    # is held until the synchronized acknowledge, so each wire is bounded to one packet period
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pkt_clk] -to [get_clocks fab_clk]
    # pkt_clk to fab_clk: the two clocks are asynchronous, so no hold relation exists across the crossing
    set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks fab_clk]
}
