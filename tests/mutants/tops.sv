// Tops of the whole-design equivalence proofs of mutants. pcl_proof_top wraps the design as it is,
// and pcl_proof_strap keeps mbist_en to the rule of the interface specification.

module pcl_proof_top (
  input  logic         pkt_clk,
  input  logic         pkt_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [511:0] hdr_data,
  input  logic [4:0]   hdr_port,
  input  logic [13:0]  hdr_len,
  output logic         vd_valid,
  output logic         vd_hit,
  output logic [11:0]  vd_rule,
  output logic [7:0]   vd_tag,
  output logic [1:0]   vd_action,
  output logic [1:0]   vd_color,
  input  logic [287:0] fd_in,
  output logic [287:0] fd_out,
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
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);
  pcl_top u_top (.*);
endmodule

module pcl_proof_strap (
  input  logic         pkt_clk,
  input  logic         pkt_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [511:0] hdr_data,
  input  logic [4:0]   hdr_port,
  input  logic [13:0]  hdr_len,
  output logic         vd_valid,
  output logic         vd_hit,
  output logic [11:0]  vd_rule,
  output logic [7:0]   vd_tag,
  output logic [1:0]   vd_action,
  output logic [1:0]   vd_color,
  input  logic [287:0] fd_in,
  output logic [287:0] fd_out,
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
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);
  // mbist_en changes only while pkt_rst_n is low, 5 or more edges after the fall and 3 or more
  // before the rise
  logic       dut_rst_n;
  logic       dut_mbist_en;
  logic [2:0] since_fall;
  logic [1:0] since_change;

  assign dut_rst_n = pkt_rst_n && (since_change == 2'd3);

  always_ff @(posedge pkt_clk) begin
    if (dut_rst_n) begin
      since_fall <= 3'd0;
    end else if (since_fall != 3'd7) begin
      since_fall <= since_fall + 3'd1;
    end

    if (!dut_rst_n && (since_fall >= 3'd5) && (mbist_en != dut_mbist_en)) begin
      dut_mbist_en <= mbist_en;
      since_change <= 2'd0;
    end else if (since_change != 2'd3) begin
      since_change <= since_change + 2'd1;
    end
  end

  pcl_top u_top (.pkt_rst_n(dut_rst_n), .mbist_en(dut_mbist_en), .*);
endmodule
