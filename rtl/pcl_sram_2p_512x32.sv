// Two-port 512x32 table, written on port A and read on port B, with its read
// register and BIST collar.
module pcl_sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,

  // write port A
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,

  // read port B
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata,      // registered at the edge after a read

  // BIST collar
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic [31:0] b_dout;

  // BIST writes through port A and reads through port B. A_DLY and B_DLY
  // must be tied high, and the BIST clocks are the functional clock.
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men & bist_wen),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_men & bist_ren),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // read register at the macro
  // It loads at every edge, with no enable mux between DOUT and D. Every user
  // takes it only in the cycle after its read, and the macro holds DOUT
  // between reads.
  always_ff @(posedge clk) begin
    b_rdata <= b_dout;
  end

  // collar compare on the registered data
  // The data is reduced on its own and bist_expect only picks the result, so
  // the expect bit, which reaches all 23 collars, has one load here.
  logic all_ones;
  logic any_one;
  logic mismatch;

  assign all_ones = &b_rdata;
  assign any_one  = |b_rdata;
  assign mismatch = bist_expect ? !all_ones : any_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // The macro has no conflict handling, so the two ports never meet on one
  // address at an edge.
  property ports_apart;
    @(posedge clk) (a_men === 1'b1) && (b_men === 1'b1) && (bist_en === 1'b0) |-> (a_addr != b_addr);
  endproperty

  assert property (ports_apart);

endmodule
