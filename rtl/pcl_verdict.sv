// Slice select and the verdict register. At stage 11 we take slice 0's match
// if it has one, else slice 1's, add the split point B to a slice 1 rule and
// hand the profile index to the policer, whose macros latch it at edge 11. The
// verdict register at edge 16 takes the policer's color, tag and action for a
// metered header, and the default verdict for a miss or while disabled.
module pcl_verdict #(
  parameter int NUM_SLICES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // slice results, registered at edge 10
  input  logic [NUM_SLICES-1:0]       s10_hit,
  input  logic [NUM_SLICES-1:0][10:0] s10_rule,
  input  logic [NUM_SLICES-1:0][8:0]  s10_profile,

  // slots at slice select and at the verdict register
  input  logic                        s10_hdr,
  input  logic                        s10_switch,
  input  logic                        s15_hdr,

  // registers
  input  logic                        enable,
  input  logic [7:0]                  default_tag,
  input  logic [1:0]                  default_action,
  input  logic [11:0]                 split_staged,
  output logic [11:0]                 split_live,

  // policer request and result
  output logic                        s11_meter,
  output logic [8:0]                  s11_profile,
  input  logic [1:0]                  s16_color,
  input  logic [7:0]                  s16_tag,
  input  logic [1:0]                  s16_action,

  // verdict
  output logic                        vd_valid,
  output logic                        vd_hit,
  output logic [11:0]                 vd_rule,
  output logic [7:0]                  vd_tag,
  output logic [1:0]                  vd_action,
  output logic [1:0]                  vd_color
);

  localparam int FIRST_STAGE = 11;
  localparam int LAST_STAGE = 15;

  logic        any_hit;
  logic [11:0] global_rule;
  logic        meter [FIRST_STAGE:LAST_STAGE];
  logic [11:0] rule [FIRST_STAGE:LAST_STAGE];

  // slice select
  if (NUM_SLICES == 1) begin : g_one_slice
    logic unused_split;

    assign any_hit      = s10_hit[0];
    assign s11_profile  = s10_profile[0];
    assign global_rule  = {1'b0, s10_rule[0]};
    assign split_live   = '0;
    assign unused_split = ^{s10_switch, split_staged};
  end else begin : g_two_slices
    assign any_hit     = s10_hit[0] || s10_hit[1];
    assign s11_profile = s10_hit[0] ? s10_profile[0] : s10_profile[1];
    assign global_rule = s10_hit[0] ? {1'b0, s10_rule[0]} : ({1'b0, s10_rule[1]} + split_live);

    // A switch slot loads B as it passes slice select, so the headers ahead
    // of it keep the old split point and those behind it get the new one.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        split_live <= '0;
      end else if (s10_switch) begin
        split_live <= split_staged;
      end
    end
  end

  assign s11_meter = s10_hdr && enable && any_hit;

  // metered flag and rule to the verdict register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = FIRST_STAGE; stage <= LAST_STAGE; stage++) begin
        meter[stage] <= 1'b0;
      end
    end else begin
      meter[FIRST_STAGE] <= s11_meter;
      for (int stage = FIRST_STAGE + 1; stage <= LAST_STAGE; stage++) begin
        meter[stage] <= meter[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    rule[FIRST_STAGE] <= global_rule;
    for (int stage = FIRST_STAGE + 1; stage <= LAST_STAGE; stage++) begin
      rule[stage] <= rule[stage-1];
    end
  end

  // Every vd_* output is reset and cleared without a header, because they
  // must read zero whenever vd_valid is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_valid  <= 1'b0;
      vd_hit    <= 1'b0;
      vd_rule   <= '0;
      vd_tag    <= '0;
      vd_action <= '0;
      vd_color  <= '0;
    end else begin
      vd_valid  <= s15_hdr;
      vd_hit    <= meter[LAST_STAGE];
      vd_rule   <= meter[LAST_STAGE] ? rule[LAST_STAGE] : 12'd0;
      if (meter[LAST_STAGE]) begin
        vd_tag    <= s16_tag;
        vd_action <= s16_action;
        vd_color  <= s16_color;
      end else if (s15_hdr) begin
        vd_tag    <= default_tag;
        vd_action <= default_action;
        vd_color  <= 2'd3;
      end else begin
        vd_tag    <= '0;
        vd_action <= '0;
        vd_color  <= '0;
      end
    end
  end

  // Only a header can be metered.
  property meter_only_headers;
    @(posedge clk) disable iff (rst_n !== 1'b1) meter[LAST_STAGE] |-> s15_hdr;
  endproperty

  assert property (meter_only_headers);

endmodule
