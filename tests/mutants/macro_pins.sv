// Stand-ins for the two SRAM macros in equivalence proofs of mutants. Each passes its pins to a
// black box only where the kit's behavioral model reads them: no functional pin while the BIST enable
// is high, the address only in an access, the data and byte mask only in a write, and likewise for
// the BIST pins. Two designs that differ only in pins that the memory ignores then show equal boxes.

(* blackbox *)
module pcl_proof_box_1p (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
endmodule

(* blackbox *)
module pcl_proof_box_2p (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);
endmodule

// one set of pins of one port, as the model reads it
module pcl_proof_pins #(
  parameter int WIDTH = 64
) (
  input  wire             selected,
  input  wire             men,
  input  wire             wen,
  input  wire             ren,
  input  wire [8:0]       addr,
  input  wire [WIDTH-1:0] din,
  input  wire [WIDTH-1:0] bm,
  output wire             seen_men,
  output wire             seen_wen,
  output wire             seen_ren,
  output wire [8:0]       seen_addr,
  output wire [WIDTH-1:0] seen_din,
  output wire [WIDTH-1:0] seen_bm
);
  assign seen_men  = selected && men && (wen || ren);
  assign seen_wen  = selected && men && wen;
  assign seen_ren  = selected && men && ren;
  assign seen_addr = seen_men ? addr : 9'd0;
  assign seen_din  = seen_wen ? (din & bm) : '0;
  assign seen_bm   = seen_wen ? bm : '0;
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  wire        men, wen, ren, bist_men, bist_wen, bist_ren;
  wire [8:0]  addr, bist_addr;
  wire [63:0] din, bm, bist_din, bist_bm;

  pcl_proof_pins #(.WIDTH(64)) u_functional (
    .selected (!A_BIST_EN), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .addr (A_ADDR), .din (A_DIN),
    .bm (A_BM), .seen_men (men), .seen_wen (wen), .seen_ren (ren), .seen_addr (addr), .seen_din (din),
    .seen_bm (bm)
  );

  pcl_proof_pins #(.WIDTH(64)) u_bist (
    .selected (A_BIST_EN), .men (A_BIST_MEN), .wen (A_BIST_WEN), .ren (A_BIST_REN), .addr (A_BIST_ADDR),
    .din (A_BIST_DIN), .bm (A_BIST_BM), .seen_men (bist_men), .seen_wen (bist_wen), .seen_ren (bist_ren),
    .seen_addr (bist_addr), .seen_din (bist_din), .seen_bm (bist_bm)
  );

  pcl_proof_box_1p u_box (
    .A_CLK (A_CLK), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (addr), .A_DIN (din), .A_DLY (A_DLY),
    .A_DOUT (A_DOUT), .A_BM (bm), .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN), .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr), .A_BIST_DIN (bist_din),
    .A_BIST_BM (bist_bm)
  );
endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);
  wire        a_men, a_wen, a_ren, a_bist_men, a_bist_wen, a_bist_ren;
  wire        b_men, b_wen, b_ren, b_bist_men, b_bist_wen, b_bist_ren;
  wire [8:0]  a_addr, a_bist_addr, b_addr, b_bist_addr;
  wire [31:0] a_din, a_bm, a_bist_din, a_bist_bm, b_din, b_bm, b_bist_din, b_bist_bm;

  pcl_proof_pins #(.WIDTH(32)) u_a_functional (
    .selected (!A_BIST_EN), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .addr (A_ADDR), .din (A_DIN),
    .bm (A_BM), .seen_men (a_men), .seen_wen (a_wen), .seen_ren (a_ren), .seen_addr (a_addr),
    .seen_din (a_din), .seen_bm (a_bm)
  );

  pcl_proof_pins #(.WIDTH(32)) u_a_bist (
    .selected (A_BIST_EN), .men (A_BIST_MEN), .wen (A_BIST_WEN), .ren (A_BIST_REN), .addr (A_BIST_ADDR),
    .din (A_BIST_DIN), .bm (A_BIST_BM), .seen_men (a_bist_men), .seen_wen (a_bist_wen),
    .seen_ren (a_bist_ren), .seen_addr (a_bist_addr), .seen_din (a_bist_din), .seen_bm (a_bist_bm)
  );

  pcl_proof_pins #(.WIDTH(32)) u_b_functional (
    .selected (!B_BIST_EN), .men (B_MEN), .wen (B_WEN), .ren (B_REN), .addr (B_ADDR), .din (B_DIN),
    .bm (B_BM), .seen_men (b_men), .seen_wen (b_wen), .seen_ren (b_ren), .seen_addr (b_addr),
    .seen_din (b_din), .seen_bm (b_bm)
  );

  pcl_proof_pins #(.WIDTH(32)) u_b_bist (
    .selected (B_BIST_EN), .men (B_BIST_MEN), .wen (B_BIST_WEN), .ren (B_BIST_REN), .addr (B_BIST_ADDR),
    .din (B_BIST_DIN), .bm (B_BIST_BM), .seen_men (b_bist_men), .seen_wen (b_bist_wen),
    .seen_ren (b_bist_ren), .seen_addr (b_bist_addr), .seen_din (b_bist_din), .seen_bm (b_bist_bm)
  );

  pcl_proof_box_2p u_box (
    .A_CLK (A_CLK), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (a_ren), .A_ADDR (a_addr), .A_DIN (a_din),
    .A_DLY (A_DLY), .A_DOUT (A_DOUT), .A_BM (a_bm), .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN),
    .A_BIST_MEN (a_bist_men), .A_BIST_WEN (a_bist_wen), .A_BIST_REN (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr), .A_BIST_DIN (a_bist_din), .A_BIST_BM (a_bist_bm),
    .B_CLK (B_CLK), .B_MEN (b_men), .B_WEN (b_wen), .B_REN (b_ren), .B_ADDR (b_addr), .B_DIN (b_din),
    .B_DLY (B_DLY), .B_DOUT (B_DOUT), .B_BM (b_bm), .B_BIST_CLK (B_BIST_CLK), .B_BIST_EN (B_BIST_EN),
    .B_BIST_MEN (b_bist_men), .B_BIST_WEN (b_bist_wen), .B_BIST_REN (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr), .B_BIST_DIN (b_bist_din), .B_BIST_BM (b_bist_bm)
  );
endmodule
