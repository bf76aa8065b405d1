// Control pipeline. The kind of every slot travels from stage 0 to stage 16
// next to the data it controls, and a table slot turns into the write strobe
// of its table at that table's stage, the policer operation at slice select
// and, once it has left stage 16, the acknowledge of its command.
module pcl_slot_pipe #(
  parameter int NUM_SLICES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // stage 0
  input  pcl_pkg::slot_t        s0_slot,
  input  logic [13:0]           s0_len,

  // staged command
  input  pcl_pkg::cmd_t         cmd_kind,
  input  logic                  cmd_slice,
  input  logic [8:0]            cmd_addr,
  output logic                  cmd_done,

  // slice strobes
  output logic                  s2_hdr_d,
  output logic                  root_switch_d,
  output logic [NUM_SLICES-1:0] wr_l1_d,
  output logic [NUM_SLICES-1:0] wr_l2_d,
  output logic [NUM_SLICES-1:0] wr_rule_d,

  // slice select
  output logic                  s10_hdr,
  output logic                  s10_switch,
  input  logic                  s11_meter,
  input  logic [8:0]            s11_profile,
  output logic                  s15_hdr,

  // policer request
  output pcl_pkg::pol_op_t      s11_op,
  output logic [8:0]            s11_index,
  output logic [13:0]           s11_len
);

  import pcl_pkg::*;

  localparam int LAST_STAGE = 16;
  localparam int LEN_STAGE = 10;

  slot_t                 slot [1:LAST_STAGE];
  logic [13:0]           len [1:LEN_STAGE];
  logic                  s1_hdr;
  logic                  s1_switch;
  logic [NUM_SLICES-1:0] s1_wr_l1;
  logic [NUM_SLICES-1:0] s3_wr_l2;
  logic [NUM_SLICES-1:0] s6_wr_rule;
  logic                  s10_table;

  // slot kinds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        slot[stage] <= SLOT_NONE;
      end
    end else begin
      slot[1] <= s0_slot;
      for (int stage = 2; stage <= LAST_STAGE; stage++) begin
        slot[stage] <= slot[stage-1];
      end
    end
  end

  // header length to slice select
  always_ff @(posedge clk) begin
    len[1] <= s0_len;
    for (int stage = 2; stage <= LEN_STAGE; stage++) begin
      len[stage] <= len[stage-1];
    end
  end

  // Strobes to the slices come straight from flops, because slice 1 sits at
  // the far end of the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_hdr     <= 1'b0;
      s1_switch  <= 1'b0;
      s1_wr_l1   <= '0;
      s3_wr_l2   <= '0;
      s6_wr_rule <= '0;
    end else begin
      s1_hdr    <= (s0_slot == SLOT_HDR);
      s1_switch <= (s0_slot == SLOT_TABLE) && (cmd_kind == CMD_SWITCH);
      for (int s = 0; s < NUM_SLICES; s++) begin
        s1_wr_l1[s]   <= (s0_slot == SLOT_TABLE) && (cmd_kind == CMD_L1) && (cmd_slice == 1'(s));
        s3_wr_l2[s]   <= (slot[2] == SLOT_TABLE) && (cmd_kind == CMD_L2) && (cmd_slice == 1'(s));
        s6_wr_rule[s] <= (slot[5] == SLOT_TABLE) && (cmd_kind == CMD_RULE) && (cmd_slice == 1'(s));
      end
    end
  end

  assign s2_hdr_d      = s1_hdr;
  assign root_switch_d = s1_switch;
  assign wr_l1_d       = s1_wr_l1;
  assign wr_l2_d       = s3_wr_l2;
  assign wr_rule_d     = s6_wr_rule;

  // slice select
  assign s10_hdr    = (slot[10] == SLOT_HDR);
  assign s10_table  = (slot[10] == SLOT_TABLE);
  assign s10_switch = s10_table && (cmd_kind == CMD_SWITCH);
  assign s15_hdr    = (slot[15] == SLOT_HDR);

  // policer request
  always_comb begin
    s11_op = POL_NONE;
    if (s11_meter) begin
      s11_op = POL_METER;
    end else if (slot[10] == SLOT_IDLE) begin
      s11_op = POL_IDLE;
    end else if (s10_table && (cmd_kind == CMD_PROFILE)) begin
      s11_op = POL_PROFILE;
    end else if (s10_table && (cmd_kind == CMD_STATE)) begin
      s11_op = POL_STATE;
    end
  end

  assign s11_index = s10_table ? cmd_addr : s11_profile;
  assign s11_len   = len[LEN_STAGE];

  // The command is answered once its slot has passed every table's write edge.
  assign cmd_done = (slot[LAST_STAGE] == SLOT_TABLE);

  // One table slot at a time in the pipeline.
  property single_table_slot;
    @(posedge clk) disable iff (rst_n !== 1'b1) (slot[LAST_STAGE] == SLOT_TABLE) |-> (s0_slot != SLOT_TABLE);
  endproperty

  assert property (single_table_slot);

endmodule
