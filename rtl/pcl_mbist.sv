module pcl_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,

  // shared bus to the collars
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [22:0] bist_fail,

  // result
  output logic        done,
  output logic        fail,
  output logic [22:0] fail_map
);

endmodule
