module pcl_top #(
  parameter int NUM_SLICES = 2
) (
  // clocks and resets
  input  logic         pkt_clk,
  input  logic         pkt_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // header in
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [511:0] hdr_data,
  input  logic [4:0]   hdr_port,
  input  logic [13:0]  hdr_len,

  // verdict out
  output logic         vd_valid,
  output logic         vd_hit,
  output logic [11:0]  vd_rule,
  output logic [7:0]   vd_tag,
  output logic [1:0]   vd_action,
  output logic [1:0]   vd_color,

  // frame-data bus
  input  logic [287:0] fd_in,
  output logic [287:0] fd_out,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [16:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

endmodule
