// Scopes of the module-level equivalence proofs of mutants. Each wraps one module, so that both
// designs name its registers below an instance.

`ifndef PCL_NUM_SLICES
`define PCL_NUM_SLICES 2
`endif

// AHB-Lite: hready is the bus's, and low whenever this slave holds its own data phase with hreadyout low
module pcl_proof_ahb_lite (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [16:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready_bus,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        req,
  output logic        req_write,
  output logic [16:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        pkt_busy,
  input  logic        pkt_in_reset
);
  pcl_ahb u_dut (.hready (hready_bus && hreadyout), .*);
endmodule

// the same slave with hready free
module pcl_proof_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [16:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        req,
  output logic        req_write,
  output logic [16:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        pkt_busy,
  input  logic        pkt_in_reset
);
  pcl_ahb u_dut (.*);
endmodule

module pcl_proof_regs #(
  parameter int NUM_SLICES = `PCL_NUM_SLICES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        fab_rst_n,
  input  logic                        mbist_en,
  input  logic                        req,
  input  logic                        req_write,
  input  logic [14:0]                 req_word,
  input  logic [31:0]                 req_wdata,
  output logic                        ack,
  output logic                        ack_error,
  output logic [31:0]                 ack_rdata,
  output logic                        pkt_busy,
  output logic                        cmd_request,
  input  logic                        cmd_taken,
  input  logic                        cmd_done,
  output pcl_pkg::cmd_t               cmd_kind,
  output logic                        cmd_slice,
  output logic [8:0]                  cmd_addr,
  output logic [1:0]                  cmd_lane,
  output logic                        cmd_bucket,
  output logic [127:0]                cmd_data,
  output logic [NUM_SLICES-1:0][22:0] root_staged,
  input  logic [NUM_SLICES-1:0][22:0] root_live,
  output logic [11:0]                 split_staged,
  input  logic [11:0]                 split_live,
  output logic                        enable,
  output logic [7:0]                  default_tag,
  output logic [1:0]                  default_action,
  input  logic                        bist_done,
  input  logic                        bist_fail,
  input  logic [22:0]                 bist_fail_map,
  input  logic                        hdr_event,
  input  logic                        hit_event,
  input  logic                        red_event
);
  pcl_regs #(.NUM_SLICES (NUM_SLICES)) u_dut (.req_addr (req_word), .*);
endmodule

module pcl_proof_slice1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] s2_key_d,
  input  logic         s2_hdr_d,
  input  logic         root_switch_d,
  input  logic         wr_l1_d,
  input  logic         wr_l2_d,
  input  logic         wr_rule_d,
  input  logic [8:0]   cmd_addr,
  input  logic [1:0]   cmd_lane,
  input  logic [127:0] cmd_data,
  input  logic [22:0]  root_staged,
  output logic [22:0]  root_live,
  output logic         s10_hit,
  output logic [10:0]  s10_rule,
  output logic [8:0]   s10_profile,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [9:0]   bist_fail
);
  pcl_slice #(.SLICE (1)) u_dut (.*);
endmodule

module pcl_proof_hdr_in (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_en,
  input  logic                hdr_valid,
  output logic                hdr_ready,
  input  logic [511:0]        hdr_data,
  input  logic [4:0]          hdr_port,
  input  logic [13:0]         hdr_len,
  input  logic                cmd_request,
  output logic                cmd_taken,
  output pcl_pkg::slot_t      s0_slot,
  output logic [511:0]        s0_data,
  output logic [4:0]          s0_port,
  output logic [13:0]         s0_len,
  output logic                time_start
);
  pcl_hdr_in u_dut (.*);
endmodule

module pcl_proof_policer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                time_start,
  input  pcl_pkg::pol_op_t    s11_op,
  input  logic [8:0]          s11_index,
  input  logic [13:0]         s11_len,
  input  logic [63:0]         cmd_data,
  input  logic                cmd_bucket,
  output logic [1:0]          s16_color,
  output logic [7:0]          s16_tag,
  output logic [1:0]          s16_action,
  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [8:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_check,
  input  logic                bist_expect,
  output logic [2:0]          bist_fail
);
  pcl_policer u_dut (.*);
endmodule
