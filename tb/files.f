rtl/pcl_pkg.sv
rtl/pcl_sync.sv
rtl/pcl_reset_sync.sv
rtl/pcl_clock_gate.sv
rtl/pcl_sram_1p_512x64.sv
rtl/pcl_sram_2p_512x32.sv
rtl/pcl_counter.sv
rtl/pcl_fd_pipe.sv
rtl/pcl_hdr_in.sv
rtl/pcl_extract.sv
rtl/pcl_node_cut.sv
rtl/pcl_lane.sv
rtl/pcl_slice.sv
rtl/pcl_slot_pipe.sv
rtl/pcl_policer.sv
rtl/pcl_verdict.sv
rtl/pcl_regs.sv
rtl/pcl_ahb.sv
rtl/pcl_mbist.sv
rtl/pcl_top.sv
tb/pcl_tb_pkg.sv
tb/pcl_tb_ahb.sv
tb/pcl_tb_fd.sv
tb/pcl_tb.sv
