// Packet-domain register file and table staging. We take one AHB request at a
// time from the fabric side, decode it and answer through the four-phase
// handshake. Register accesses finish at once, table pieces collect in a
// staging register, and a commit or a SWITCH write becomes a command that
// waits for its table-write slot to leave the pipeline before the answer.
module pcl_regs #(
  parameter int NUM_SLICES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        fab_rst_n,
  input  logic                        mbist_en,

  // request from the fabric side, held while req is high
  input  logic                        req,
  input  logic                        req_write,
  input  logic [16:2]                 req_addr,
  input  logic [31:0]                 req_wdata,
  output logic                        ack,
  output logic                        ack_error,
  output logic [31:0]                 ack_rdata,
  output logic                        pkt_busy,

  // command to the pipeline, stable until cmd_done
  output logic                        cmd_request,
  input  logic                        cmd_taken,
  input  logic                        cmd_done,
  output pcl_pkg::cmd_t               cmd_kind,
  output logic                        cmd_slice,
  output logic [8:0]                  cmd_addr,
  output logic [1:0]                  cmd_lane,
  output logic                        cmd_bucket,
  output logic [127:0]                cmd_data,

  // tree roots and split point
  output logic [NUM_SLICES-1:0][22:0] root_staged,
  input  logic [NUM_SLICES-1:0][22:0] root_live,
  output logic [11:0]                 split_staged,
  input  logic [11:0]                 split_live,

  // classifier control
  output logic                        enable,
  output logic [7:0]                  default_tag,
  output logic [1:0]                  default_action,

  // BIST result
  input  logic                        bist_done,
  input  logic                        bist_fail,
  input  logic [22:0]                 bist_fail_map,

  // counter events
  input  logic                        hdr_event,
  input  logic                        hit_event,
  input  logic                        red_event
);

  import pcl_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h5043_4C01;

  // register offsets, in words from 0x1F000
  localparam logic [4:0] REG_ID          = 5'h00;
  localparam logic [4:0] REG_CONFIG      = 5'h01;
  localparam logic [4:0] REG_CTRL        = 5'h02;
  localparam logic [4:0] REG_DEFAULT     = 5'h03;
  localparam logic [4:0] REG_ROOT0       = 5'h04;
  localparam logic [4:0] REG_ROOT1       = 5'h05;
  localparam logic [4:0] REG_SPLIT       = 5'h06;
  localparam logic [4:0] REG_SWITCH      = 5'h07;
  localparam logic [4:0] REG_ROOT0_LIVE  = 5'h08;
  localparam logic [4:0] REG_ROOT1_LIVE  = 5'h09;
  localparam logic [4:0] REG_SPLIT_LIVE  = 5'h0A;
  localparam logic [4:0] REG_BIST_STATUS = 5'h0D;
  localparam logic [4:0] REG_BIST_FAIL   = 5'h0E;
  localparam logic [4:0] REG_HDR_COUNT   = 5'h10;
  localparam logic [4:0] REG_HIT_COUNT   = 5'h11;
  localparam logic [4:0] REG_RED_COUNT   = 5'h12;

  localparam bit TWO_SLICES = (NUM_SLICES == 2);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WAIT_SLOT,
    ANSWER
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        fab_running;
  logic        hand_write;
  logic [16:2] hand_addr;
  logic [31:0] hand_wdata;

  logic [2:0]  staged;
  logic [14:0] staged_tag;
  logic [22:0] root0;
  logic [22:0] root1;
  logic [11:0] split;
  logic [31:0] hdr_count;
  logic [31:0] hit_count;
  logic [31:0] red_count;

  // crossings
  pcl_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  pcl_sync #(
    .RESET_VALUE (1'b1)
  ) u_fab_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fab_rst_n),
    .q     (fab_running)
  );

  // The fabric holds address and data while req is high, and we sample them
  // only after the synchronized req, so these flops need no reset.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      hand_write <= req_write;
      hand_addr  <= req_addr;
      hand_wdata <= req_wdata;
    end
  end

  // address decode
  logic       in_rules;
  logic       in_nodes;
  logic       in_profiles;
  logic       in_state;
  logic       in_registers;
  logic       table_slice;
  logic       in_table;
  logic [4:0] offset;

  assign in_rules     = (hand_addr[16] == 1'b0);
  assign in_nodes     = (hand_addr[16:14] == 3'b100);
  assign in_profiles  = (hand_addr[16:12] == 5'b10100);
  assign in_state     = (hand_addr[16:12] == 5'b10101);
  assign in_registers = (hand_addr[16:12] == 5'b11111) && (hand_addr[11:7] == 5'd0);
  assign offset       = hand_addr[6:2];

  // Slice 1 addresses exist only with two slices.
  assign table_slice = in_rules ? hand_addr[15] : hand_addr[13];
  assign in_table    = in_rules || in_nodes || in_profiles || in_state;

  // table pieces
  logic [14:0] word_tag;
  logic        same_word;
  logic [1:0]  piece;
  logic [2:0]  piece_bit;
  logic        commit;
  logic        word_complete;

  assign word_tag  = in_rules ? {hand_addr[16:4], 2'd0} : {hand_addr[16:3], 1'b0};
  assign same_word = (staged_tag == word_tag);

  always_comb begin
    if (in_rules) begin
      piece         = hand_addr[3:2];
      commit        = (hand_addr[3:2] == 2'd3);
      word_complete = (&staged) && same_word;
    end else if (in_state) begin
      piece         = 2'd0;
      commit        = 1'b1;
      word_complete = 1'b1;
    end else begin
      piece         = {1'b0, hand_addr[2]};
      commit        = hand_addr[2];
      word_complete = staged[0] && same_word;
    end
  end

  assign piece_bit = 3'(1 << piece);

  // registers
  logic        reg_defined;
  logic        reg_writable;
  logic [31:0] reg_value;

  always_comb begin
    reg_defined  = 1'b1;
    reg_writable = 1'b0;
    reg_value    = 32'd0;
    case (offset)
      REG_ID: begin
        reg_value = ID_VALUE;
      end
      REG_CONFIG: begin
        reg_value = 32'(NUM_SLICES);
      end
      REG_CTRL: begin
        reg_writable = 1'b1;
        reg_value    = {31'd0, enable};
      end
      REG_DEFAULT: begin
        reg_writable = 1'b1;
        reg_value    = {22'd0, default_action, default_tag};
      end
      REG_ROOT0: begin
        reg_writable = 1'b1;
        reg_value    = {9'd0, root0};
      end
      REG_ROOT1: begin
        reg_defined  = TWO_SLICES;
        reg_writable = 1'b1;
        reg_value    = {9'd0, root1};
      end
      REG_SPLIT: begin
        reg_defined  = TWO_SLICES;
        reg_writable = 1'b1;
        reg_value    = {20'd0, split};
      end
      REG_SWITCH: begin
        reg_writable = 1'b1;
      end
      REG_ROOT0_LIVE: begin
        reg_value = {9'd0, root_live[0]};
      end
      REG_ROOT1_LIVE: begin
        reg_defined = TWO_SLICES;
        reg_value   = {9'd0, root_live[NUM_SLICES-1]};
      end
      REG_SPLIT_LIVE: begin
        reg_defined = TWO_SLICES;
        reg_value   = {20'd0, split_live};
      end
      REG_BIST_STATUS: begin
        reg_value = {30'd0, bist_fail, bist_done};
      end
      REG_BIST_FAIL: begin
        reg_value = {9'd0, bist_fail_map};
      end
      REG_HDR_COUNT: begin
        reg_value = hdr_count;
      end
      REG_HIT_COUNT: begin
        reg_value = hit_count;
      end
      REG_RED_COUNT: begin
        reg_value = red_count;
      end
      default: begin
        reg_defined = 1'b0;
      end
    endcase
  end

  // outcome of the request in hand
  logic table_refused;
  logic missing_pieces;
  logic access_error;
  logic answer_error;

  assign table_refused  = !hand_write || mbist_en || (table_slice && !TWO_SLICES);
  assign missing_pieces = commit && !word_complete;

  always_comb begin
    access_error = 1'b0;
    if (in_table) begin
      access_error = table_refused || missing_pieces;
    end else if (in_registers) begin
      if (!reg_defined || (hand_write && !reg_writable)) begin
        access_error = 1'b1;
      end else if (hand_write && (offset == REG_SWITCH) && mbist_en) begin
        access_error = 1'b1;
      end
    end else begin
      access_error = 1'b1;
    end
  end

  // The outcome is registered before it acts, because the decode and the
  // staged-word compare leave too little of the cycle for the wide enables.
  logic table_piece;
  logic register_write;
  logic switch_write;
  logic new_command;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      table_piece    <= in_table && !table_refused;
      register_write <= in_registers && hand_write && !access_error;
      switch_write   <= in_registers && hand_write && !access_error && (offset == REG_SWITCH);
      new_command    <= !access_error && hand_write && (in_table ? commit : (in_registers && (offset == REG_SWITCH)));
      answer_error   <= access_error;
    end
  end

  // The answer's error flag has no reset. A packet reset that lands just
  // after ack rises must not turn an ERROR answer into OKAY while the fabric
  // side is still taking it.
  always_ff @(posedge clk) begin
    if ((state == EXECUTE) && !new_command) begin
      ack_error <= answer_error;
    end else if ((state == WAIT_SLOT) && cmd_done) begin
      ack_error <= 1'b0;
    end
  end

  // handshake and commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      ack         <= 1'b0;
      pkt_busy    <= 1'b0;
      cmd_request <= 1'b0;
    end else begin
      pkt_busy <= req_seen || (state != IDLE);

      if (cmd_taken) begin
        cmd_request <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (req_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (new_command) begin
            cmd_request <= 1'b1;
            state       <= WAIT_SLOT;
          end else begin
            ack       <= 1'b1;
            state     <= ANSWER;
          end
        end
        WAIT_SLOT: begin
          if (cmd_done) begin
            ack       <= 1'b1;
            state     <= ANSWER;
          end
        end
        ANSWER: begin
          if (!req_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data, held while ack is high
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      ack_rdata <= (in_registers && !hand_write) ? reg_value : 32'd0;
    end
  end

  // command fields
  always_ff @(posedge clk) begin
    if (state == EXECUTE && new_command) begin
      cmd_slice  <= table_slice;
      cmd_lane   <= hand_addr[5:4];
      cmd_bucket <= hand_addr[11];
      if (switch_write) begin
        cmd_kind <= CMD_SWITCH;
      end else if (in_rules) begin
        cmd_kind <= CMD_RULE;
        cmd_addr <= hand_addr[14:6];
      end else if (in_nodes) begin
        cmd_kind <= hand_addr[12] ? CMD_L2 : CMD_L1;
        cmd_addr <= hand_addr[11:3];
      end else if (in_profiles) begin
        cmd_kind <= CMD_PROFILE;
        cmd_addr <= hand_addr[11:3];
      end else begin
        cmd_kind <= CMD_STATE;
        cmd_addr <= hand_addr[10:2];
      end
    end
  end

  // staging data
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (state == EXECUTE && table_piece && !answer_error && (piece == 2'(i))) begin
        cmd_data[32*i +: 32] <= hand_wdata;
      end
    end
    if (state == EXECUTE && table_piece && !commit) begin
      staged_tag <= word_tag;
    end
  end

  // Staged pieces are lost to a reset of either domain, to any commit and to
  // a piece for another word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else if (!fab_running) begin
      staged <= '0;
    end else if (state == EXECUTE && table_piece) begin
      if (commit) begin
        staged <= '0;
      end else if (same_word) begin
        staged <= staged | piece_bit;
      end else begin
        staged <= piece_bit;
      end
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      default_tag    <= '0;
      default_action <= '0;
      root0          <= '0;
      root1          <= '0;
      split          <= '0;
    end else begin
      if (state == EXECUTE && register_write) begin
        case (offset)
          REG_CTRL: begin
            enable <= hand_wdata[0];
          end
          REG_DEFAULT: begin
            default_tag    <= hand_wdata[7:0];
            default_action <= hand_wdata[9:8];
          end
          REG_ROOT0: begin
            root0 <= hand_wdata[22:0];
          end
          REG_ROOT1: begin
            root1 <= hand_wdata[22:0];
          end
          REG_SPLIT: begin
            split <= hand_wdata[11:0];
          end
          default: begin
          end
        endcase
      end

      // BIST leaves the classifier disabled, whatever was written meanwhile.
      if (mbist_en) begin
        enable <= 1'b0;
      end
    end
  end

  if (TWO_SLICES) begin : g_two_roots
    assign root_staged = {root1, root0};
  end else begin : g_one_root
    assign root_staged = root0;
  end

  assign split_staged = split;

  // counters
  pcl_counter u_hdr_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_event (hdr_event),
    .count       (hdr_count)
  );

  pcl_counter u_hit_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_event (hit_event),
    .count       (hit_count)
  );

  pcl_counter u_red_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_event (red_event),
    .count       (red_count)
  );

  // The command fields must hold while a table slot is in the pipeline.
  property command_held;
    @(posedge clk) disable iff (rst_n !== 1'b1) (state == WAIT_SLOT) && !cmd_done |=> $stable(cmd_data) && $stable(cmd_kind) && $stable(cmd_addr);
  endproperty

  assert property (command_held);

endmodule
