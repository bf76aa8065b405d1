// Each *_d input is combinational in the cycle ending one edge before the
// edge named beside it; the slice registers it.
module pcl_slice #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // key and header marker, registered here at edge 2
  input  logic [255:0] s2_key_d,
  input  logic         s2_hdr_d,

  // table-write slot strobes
  input  logic         root_switch_d,   // edge 3: root loads root_staged
  input  logic         wr_l1_d,         // edge 3: level-1 word written
  input  logic         wr_l2_d,         // edge 5: level-2 word written
  input  logic         wr_rule_d,       // edge 8: both banks of one lane written

  // staged command, stable from slot entry until the slot leaves stage 16
  input  logic [8:0]   cmd_addr,
  input  logic [1:0]   cmd_lane,
  input  logic [127:0] cmd_data,
  input  logic [22:0]  root_staged,
  output logic [22:0]  root_live,

  // slice result, registered at edge 10
  output logic         s10_hit,
  output logic [10:0]  s10_rule,
  output logic [8:0]   s10_profile,

  // memory BIST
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

endmodule
