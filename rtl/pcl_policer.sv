// Stage k is the cycle that ends at edge k after the header was accepted.
module pcl_policer (
  input  logic                clk,
  input  logic                rst_n,

  // timebase: high in the cycle ending at the first edge with hdr_ready high after the sweep
  input  logic                time_start,

  // request, combinational in the cycle ending at edge 11
  input  pcl_pkg::pol_op_t    s11_op,
  input  logic [8:0]          s11_index,
  input  logic [13:0]         s11_len,

  // staged command, stable from slot entry until the slot leaves stage 16
  input  logic [63:0]         cmd_data,
  input  logic                cmd_bucket,

  // result for the verdict register, valid in the cycle ending at edge 16
  output logic [1:0]          s16_color,
  output logic [7:0]          s16_tag,
  output logic [1:0]          s16_action,

  // memory BIST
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

endmodule
