// Single-port 512x64 table with its read register and BIST collar.
module pcl_sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,        // registered at the edge after a read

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

  logic [63:0] dout;

  // A_DLY must be tied high. The BIST clock is the functional clock, because
  // the Liberty times the read data from A_CLK only.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read register at the macro
  // It loads at every edge, with no enable mux between DOUT and D. Every user
  // takes it only in the cycle after its read, and the macro holds DOUT
  // between reads.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // collar compare on the registered data
  // The data is reduced on its own and bist_expect only picks the result, so
  // the expect bit, which reaches all 23 collars, has one load here.
  logic all_ones;
  logic any_one;
  logic mismatch;

  assign all_ones = &rdata;
  assign any_one  = |rdata;
  assign mismatch = bist_expect ? !all_ones : any_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
