module pcl_extract (
  input  logic         clk,

  // input register, loaded at edge 0
  input  logic [511:0] s0_data,
  input  logic [4:0]   s0_port,
  input  logic [13:0]  s0_len,

  // key, combinational in the cycle ending at edge 2
  output logic [255:0] s2_key_d
);

endmodule
