// Unit test of pcl_policer against a reference model of the metering rules.
`timescale 1ns / 1ps

module pcl_policer_tb;

  import pcl_pkg::*;

  localparam int          RANDOM_OPS = 30000;
  localparam int          HOLD       = 5;        // edges a command stays after its stage 11
  localparam logic [23:0] FULL       = 24'hff_ffff;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        time_start = 1'b0;
  pol_op_t     s11_op = POL_NONE;
  logic [8:0]  s11_index = '0;
  logic [13:0] s11_len = '0;
  logic [63:0] cmd_data = '0;
  logic        cmd_bucket = 1'b0;
  logic [1:0]  s16_color;
  logic [7:0]  s16_tag;
  logic [1:0]  s16_action;

  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_expect = 1'b0;
  logic [2:0]  bist_fail;

  always #4 clk = ~clk;

  pcl_policer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .time_start  (time_start),
    .s11_op      (s11_op),
    .s11_index   (s11_index),
    .s11_len     (s11_len),
    .cmd_data    (cmd_data),
    .cmd_bucket  (cmd_bucket),
    .s16_color   (s16_color),
    .s16_tag     (s16_tag),
    .s16_action  (s16_action),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail)
  );

  // reference model
  logic [63:0] profile [512];
  logic [23:0] commit_level [512];
  logic [23:0] peak_level [512];
  logic [15:0] stamp [512];
  int          sweep_left;
  int          pointer;
  int          start_edge;
  int          edge_count;

  function automatic logic [23:0] burst_of(logic [7:0] mantissa, logic [3:0] exponent);
    longint value;
    value = longint'(mantissa) << (exponent + 8);
    return (value > longint'(FULL)) ? FULL : value[23:0];
  endfunction

  function automatic logic [23:0] refill_of(logic [23:0] level, logic [15:0] elapsed, logic [7:0] mantissa,
                                            logic [3:0] exponent, logic [23:0] burst);
    longint added;
    longint total;
    added = (longint'(elapsed) * longint'(mantissa)) << exponent;
    if (added > longint'(FULL)) begin
      added = longint'(FULL);
    end
    total = longint'(level) + added;
    return (total > longint'(burst)) ? burst : total[23:0];
  endfunction

  // tick of the operation that reaches stage 11 at edge_at
  function automatic logic [15:0] tick_at(int edge_at);
    int cycles;
    cycles = edge_at - 11 - start_edge;
    if (start_edge < 0 || cycles < 0) begin
      return 16'd0;
    end
    return 16'((cycles / 64) % 65536);
  endfunction

  function automatic void refill_both(int index, logic [15:0] now);
    logic [63:0] word;
    logic [15:0] elapsed;
    word = profile[index];
    elapsed = now - stamp[index];
    commit_level[index] = refill_of(commit_level[index], elapsed, word[7:0], word[11:8], burst_of(word[31:24], word[35:32]));
    peak_level[index]   = refill_of(peak_level[index], elapsed, word[19:12], word[23:20], burst_of(word[43:36], word[47:44]));
  endfunction

  // expected verdicts, five edges behind stage 11
  typedef struct packed {
    logic       meter;
    logic [1:0] color;
    logic [7:0] tag;
    logic [1:0] action;
  } verdict_t;

  verdict_t expected [8];
  int       issued;
  int       checked;
  int       errors;
  int       hold_left;
  int       color_seen [3];
  int       distance_seen [8];
  int       last_touch [512];
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] draw_wide();
    logic [63:0] value;
    value[31:0]  = draw();
    value[63:32] = draw();
    return value;
  endfunction

  function automatic int below(int limit);
    return int'(draw() % 32'(limit));
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("pcl_policer_tb: edge %0d: %s", edge_count, what);
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // One operation at stage 11 in the cycle that ends at the next edge. Before it is driven, the
  // verdict of the operation five slots earlier is checked.
  task automatic issue(pol_op_t op, int index, int length, logic [63:0] command, logic bucket);
    int          edge_at;
    int          slot;
    logic [15:0] now;
    logic [63:0] word;
    logic [23:0] bytes;
    verdict_t    result;

    @(negedge clk);
    slot = issued % 8;
    if (issued >= 5 && expected[(issued - 5) % 8].meter) begin
      result = expected[(issued - 5) % 8];
      checked++;
      if (s16_color !== result.color || s16_tag !== result.tag || s16_action !== result.action) begin
        fail($sformatf("verdict color %0d tag %02x action %0d, expected %0d %02x %0d", s16_color, s16_tag,
                       s16_action, result.color, result.tag, result.action));
      end
    end

    if (op == POL_PROFILE || op == POL_STATE) begin
      if (hold_left > 0) begin
        fail("test error: command too soon after the last one");
      end
      cmd_data   = command;
      cmd_bucket = bucket;
      hold_left  = HOLD;
    end else if (hold_left > 0) begin
      hold_left--;
    end else begin
      cmd_data   = draw_wide();
      cmd_bucket = cmd_data[17];
    end

    edge_at = edge_count + 1;
    now = tick_at(edge_at);
    result = '0;
    if (op == POL_IDLE) begin
      index = pointer;
      pointer = (pointer + 1) % 512;
    end
    s11_op    = op;
    s11_index = 9'(index);
    s11_len   = 14'(length);

    if (op != POL_NONE) begin
      if (edge_at - last_touch[index] < 8) begin
        distance_seen[edge_at - last_touch[index]]++;
      end
      last_touch[index] = edge_at;
    end

    case (op)
      POL_METER: begin
        refill_both(index, now);
        word  = profile[index];
        bytes = {2'd0, s11_len, 8'd0};
        result.meter = 1'b1;
        if (peak_level[index] < bytes) begin
          result.color = 2'd2;
        end else if (commit_level[index] < bytes) begin
          result.color = 2'd1;
          peak_level[index] -= bytes;
        end else begin
          result.color = 2'd0;
          commit_level[index] -= bytes;
          peak_level[index] -= bytes;
        end
        result.tag    = word[55:48];
        result.action = word[56 + 2*result.color +: 2];
        color_seen[result.color]++;
        stamp[index] = now;
      end
      POL_IDLE: begin
        if (sweep_left > 0) begin
          word = profile[index];
          commit_level[index] = burst_of(word[31:24], word[35:32]);
          peak_level[index]   = burst_of(word[43:36], word[47:44]);
          sweep_left--;
        end else begin
          refill_both(index, now);
        end
        stamp[index] = now;
      end
      POL_PROFILE: begin
        profile[index]      = command;
        commit_level[index] = burst_of(command[31:24], command[35:32]);
        peak_level[index]   = burst_of(command[43:36], command[47:44]);
        stamp[index]        = now;
      end
      POL_STATE: begin
        refill_both(index, now);
        if (bucket) begin
          peak_level[index] = command[23:0];
        end else begin
          commit_level[index] = command[23:0];
        end
        stamp[index] = now;
      end
      default: begin
      end
    endcase

    expected[slot] = result;
    issued++;
  endtask

  task automatic meter(int index);
    int length;
    length = random_length();
    issue(POL_METER, index, length, '0, 1'b0);
  endtask

  task automatic idle_cycles(int count);
    for (int i = 0; i < count; i++) begin
      issue(POL_NONE, 0, 0, '0, 1'b0);
    end
  endtask

  task automatic reset_block();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    sweep_left = 512;
    pointer = 0;
    start_edge = -1;
    issued = 0;
    for (int i = 0; i < 8; i++) begin
      expected[i] = '0;
    end
  endtask

  // rates from slow to far above line rate, bursts up to a few kilobytes and sometimes full
  function automatic logic [63:0] random_profile();
    logic [63:0] word;
    word = draw_wide();
    word[11:8]  = 4'(6 + below(10));
    word[23:20] = 4'(7 + below(9));
    word[35:32] = (below(16) == 0) ? 4'd15 : 4'(below(5));
    word[47:44] = (below(16) == 0) ? 4'd15 : 4'(2 + below(5));
    word[63:62] = 2'(below(4));
    return word;
  endfunction

  // lengths around typical bucket levels, with the odd empty or huge frame
  function automatic int random_length();
    case (below(16))
      0:       return 0;
      1:       return 16383;
      default: return 64 + below(1500);
    endcase
  endfunction

  // state table contents against the model
  task automatic compare_tables();
    logic [31:0] commit_word;
    logic [31:0] peak_word;
    for (int index = 0; index < 512; index++) begin
      commit_word = dut.u_state_commit.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[index];
      peak_word   = dut.u_state_peak.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[index];
      if (commit_word !== {stamp[index][7:0], commit_level[index]}
          || peak_word !== {stamp[index][15:8], peak_level[index]}) begin
        fail($sformatf("policer %0d holds %08x %08x, expected %02x%06x %02x%06x", index, commit_word,
                       peak_word, stamp[index][7:0], commit_level[index], stamp[index][15:8],
                       peak_level[index]));
      end
    end
  endtask

  // test sequence
  int          index;
  int          other;
  logic [63:0] word;

  initial begin
    edge_count = 0;
    errors = 0;
    checked = 0;
    hold_left = 0;
    for (int i = 0; i < 512; i++) begin
      last_touch[i] = -100;
    end

    // BIST collars: write ones at one address, then read it expecting zeros
    @(negedge clk);
    bist_en = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    bist_men  = 1'b1;
    bist_wen  = 1'b1;
    bist_addr = 9'd7;
    bist_data = 1'b1;
    @(negedge clk);
    bist_wen  = 1'b0;
    bist_ren  = 1'b1;
    @(negedge clk);
    bist_men  = 1'b0;
    bist_ren  = 1'b0;
    @(negedge clk);
    bist_check  = 1'b1;
    bist_expect = 1'b0;
    @(negedge clk);
    bist_check = 1'b0;
    @(negedge clk);
    if (bist_fail !== 3'b111) begin
      fail($sformatf("BIST mismatch gave bist_fail %b", bist_fail));
    end
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    bist_en = 1'b0;

    // load every profile, which also fills the buckets
    reset_block();
    if (bist_fail !== 3'b000) begin
      fail($sformatf("bist_fail %b after reset", bist_fail));
    end
    for (int i = 0; i < 512; i++) begin
      issue(POL_PROFILE, i, 0, random_profile(), 1'b0);
      idle_cycles(HOLD);
    end

    // the sweep refills from the stored profiles, and the timebase starts with the first header
    reset_block();
    idle_cycles(3);
    for (int i = 0; i < 512; i++) begin
      if (i == 502) begin
        time_start = 1'b1;
        start_edge = edge_count + 1;
      end
      issue(POL_IDLE, 0, 0, '0, 1'b0);
      time_start = 1'b0;
    end

    // back-to-back headers on one policer at distances 1 to 7
    for (int round = 0; round < 40; round++) begin
      for (int distance = 1; distance <= 7; distance++) begin
        index = 8 + below(8);
        meter(index);
        for (int i = 1; i < distance; i++) begin
          if (below(2) == 0) begin
            meter(16 + below(8));
          end else begin
            issue(POL_NONE, 0, 0, '0, 1'b0);
          end
        end
        meter(index);
        meter(index);
      end
    end

    // profile commits and state writes followed at once by headers
    for (int round = 0; round < 60; round++) begin
      index = 24 + below(8);
      case (round % 3)
        0:       issue(POL_PROFILE, index, 0, random_profile(), 1'b0);
        1:       issue(POL_STATE, index, 0, {40'd0, 24'(draw() % 32'h40_0000)}, 1'b0);
        default: issue(POL_STATE, index, 0, {40'd0, 24'(draw() % 32'h40_0000)}, 1'b1);
      endcase
      for (int i = 0; i < round % 7; i++) begin
        issue(POL_NONE, 0, 0, '0, 1'b0);
      end
      for (int i = 0; i < 6; i++) begin
        meter(index);
      end
    end

    // refresh slots next to headers on the policer that they refresh
    for (int round = 0; round < 200; round++) begin
      index = pointer;
      other = below(4);
      for (int i = 0; i < other; i++) begin
        meter(index);
      end
      issue(POL_IDLE, 0, 0, '0, 1'b0);
      other = below(6);
      for (int i = 0; i < other; i++) begin
        meter((below(2) == 0) ? index : 32 + below(4));
      end
    end

    // a refill of 2^24 units or more from empty buckets, then four full-size frames
    word = {2'b0, 6'b10_01_00, 8'h5a, 12'hfff, 12'hfff, 12'hf80, 12'hf80};
    issue(POL_PROFILE, 40, 0, word, 1'b0);
    idle_cycles(HOLD);
    issue(POL_STATE, 40, 0, '0, 1'b0);
    idle_cycles(HOLD);
    issue(POL_STATE, 40, 0, '0, 1'b1);
    idle_cycles(64 * 4 + HOLD);
    for (int i = 0; i < 4; i++) begin
      issue(POL_METER, 40, 16383, '0, 1'b0);
    end

    // a bucket written to the top count, far above its burst, whose refill then carries past 2^24
    for (int bucket = 0; bucket < 2; bucket++) begin
      word = (bucket == 0) ? {2'b0, 6'b10_01_00, 8'h5b, 12'hfff, 12'h064, 12'hfff, 12'h001}
                           : {2'b0, 6'b10_01_00, 8'h5c, 12'h064, 12'hfff, 12'h001, 12'hfff};
      issue(POL_PROFILE, 41 + bucket, 0, word, 1'b0);
      idle_cycles(HOLD);
      issue(POL_STATE, 41 + bucket, 0, 64'hff_ffff, 1'(bucket));
      idle_cycles(64 + HOLD);
      issue(POL_METER, 41 + bucket, 50, '0, 1'b0);
      issue(POL_METER, 41 + bucket, 60, '0, 1'b0);
    end

    // long gaps, so the stored state goes through the multiplier
    for (int round = 0; round < 12; round++) begin
      idle_cycles(64 * (1 + below(200)));
      for (int i = 0; i < 4; i++) begin
        meter(8 + below(8));
      end
    end

    // past the wrap of the 16-bit tick, with a refresh of every policer each 2048 ticks
    for (int round = 0; round < 33; round++) begin
      idle_cycles(64 * 2048 - 600);
      for (int i = 0; i < 512; i++) begin
        issue(POL_IDLE, 0, 0, '0, 1'b0);
      end
      for (int i = 0; i < 8; i++) begin
        meter(8 + below(8));
      end
    end

    // random mix on a few policers
    for (int count = 0; count < RANDOM_OPS; count++) begin
      index = below(6);
      other = below(100);
      if (other < 55) begin
        meter(index);
      end else if (other < 75) begin
        issue(POL_NONE, 0, 0, '0, 1'b0);
      end else if (other < 90) begin
        issue(POL_IDLE, 0, 0, '0, 1'b0);
      end else if (hold_left > 0) begin
        meter(pointer);
      end else if (other < 94) begin
        issue(POL_PROFILE, index, 0, random_profile(), 1'b0);
      end else begin
        word = {40'd0, 24'(draw() % 32'h20_0000)};
        issue(POL_STATE, index, 0, word, word[20]);
      end
    end

    idle_cycles(8);
    compare_tables();

    for (int distance = 1; distance < 8; distance++) begin
      if (distance_seen[distance] == 0) begin
        fail($sformatf("no pair of operations at distance %0d", distance));
      end
    end
    for (int color = 0; color < 3; color++) begin
      if (color_seen[color] == 0) begin
        fail($sformatf("color %0d never seen", color));
      end
    end
    if (edge_count - 11 - start_edge < 64 * 65536) begin
      fail("the tick never wrapped");
    end
    if (checked < 1000) begin
      fail($sformatf("only %0d verdicts checked", checked));
    end

    if (errors == 0) begin
      $display("pcl_policer_tb: %0d verdicts and 512 policers checked (green %0d, yellow %0d, red %0d): PASS",
               checked, color_seen[0], color_seen[1], color_seen[2]);
      $finish;
    end else begin
      $display("pcl_policer_tb: %0d verdicts checked, %0d errors: FAIL", checked, errors);
      $fatal(1);
    end
  end

endmodule
