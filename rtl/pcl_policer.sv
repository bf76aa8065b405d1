// The 512 two-rate three-color policers. Every operation reads its profile and both bucket words at
// edge 11, refills the stored buckets over stages 13 and 14 (elapsed ticks times the rate, left as a
// carry-save pair at edge 13, then shifted, summed and saturated), and meters in a one-cycle bucket loop
// at stage 15 whose result is written back on port A at edge 16. An operation up to five slots behind another on the same policer would read stale state,
// so it takes the newer buckets from the loop itself, the loop register or a two-entry history behind it.
module pcl_policer (
  input  logic                clk,
  input  logic                rst_n,

  // timebase: high in the cycle ending at the first edge with hdr_ready high after the sweep
  input  logic                time_start,

  // request, combinational in the cycle ending at edge 11
  input  pcl_pkg::pol_op_t    s11_op,
  input  logic [8:0]          s11_index,
  input  logic [13:0]         s11_len,

  // staged command, stable from slot entry until the slot leaves stage 16
  input  logic [63:0]         cmd_data,
  input  logic                cmd_bucket,

  // result for the verdict register, valid in the cycle ending at edge 16
  output logic [1:0]          s16_color,
  output logic [7:0]          s16_tag,
  output logic [1:0]          s16_action,

  // memory BIST
  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [8:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_check,
  input  logic                bist_expect,
  output logic [2:0]          bist_fail
);

  import pcl_pkg::*;

  localparam logic [23:0] BUCKET_FULL = 24'hff_ffff;

  // m x 2^e, the rate per tick and the burst in bytes
  function automatic logic [22:0] scaled(input logic [7:0] mantissa, input logic [3:0] exponent);
    scaled = {15'd0, mantissa} << exponent;
  endfunction

  function automatic logic [23:0] burst_units(input logic [7:0] mantissa, input logic [3:0] exponent);
    logic [22:0] bytes;
    bytes = scaled(mantissa, exponent);
    burst_units = (bytes[22:16] != 7'd0) ? BUCKET_FULL : {bytes[15:0], 8'd0};
  endfunction

  // timebase
  // The tick counter starts 13 edges after time_start, so in stage 13 it holds the operation's own
  // cycle count from the first header. Sweep slots, which come earlier, read tick 0.
  logic        start_pending;
  logic [3:0]  start_delay;
  logic        time_run;
  logic [21:0] time_count;
  logic [15:0] tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_delay   <= 4'd0;
      time_run      <= 1'b0;
    end else if (time_start && !start_pending && !time_run) begin
      start_pending <= 1'b1;
      start_delay   <= 4'd11;
    end else if (start_pending) begin
      start_pending <= (start_delay != 4'd0);
      start_delay   <= start_delay - 4'd1;
      time_run      <= (start_delay == 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
    end else if (time_run) begin
      time_count <= time_count + 22'd1;
    end
  end

  assign tick = time_count[21:6];

  // stage 11, decode and table access
  logic        op_meter;
  logic        op_idle;
  logic        op_profile;
  logic        op_state;
  logic        op_sweep;
  logic        op_refresh;
  logic        op_write;
  logic [8:0]  read_index;
  logic        state_read;

  // sweep and refresh pointer
  logic        restart;
  logic [8:0]  next_policer;
  logic        sweep_done;

  logic [63:0] profile_rdata;
  logic [31:0] commit_rdata;
  logic [31:0] peak_rdata;

  // stage 15 loop register, also the write-back to port A
  logic [8:0]  s15_policer;
  logic [15:0] s15_tick;
  logic        s15_write;
  logic [23:0] commit_written;
  logic [23:0] peak_written;

  assign op_meter   = (s11_op == POL_METER);
  assign op_idle    = (s11_op == POL_IDLE);
  assign op_profile = (s11_op == POL_PROFILE);
  assign op_state   = (s11_op == POL_STATE);
  assign op_sweep   = op_idle && !sweep_done;
  assign op_refresh = op_idle && sweep_done;
  assign op_write   = op_meter || op_idle || op_profile || op_state;
  assign read_index = op_idle ? next_policer : s11_index;

  // The read port stays off when port A writes the same policer at this edge. That operation is
  // exactly five ahead, and the history supplies its buckets.
  assign state_read = (op_meter || op_refresh || op_state)
                    && !(s15_write && (read_index == s15_policer));

  // The pointer reaches the macro pins, so it is cleared synchronously, by a flop that is high
  // through the reset and the first edge after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else begin
      restart <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      next_policer <= 9'd0;
      sweep_done   <= 1'b0;
    end else if (op_idle) begin
      next_policer <= next_policer + 9'd1;
      if (next_policer == 9'd511) begin
        sweep_done <= 1'b1;
      end
    end
  end

  pcl_sram_1p_512x64 u_profile_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (op_write),
    .wen         (op_profile),
    .ren         (op_meter || op_idle || op_state),
    .addr        (read_index),
    .din         (cmd_data),
    .rdata       (profile_rdata),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  pcl_sram_2p_512x32 u_state_commit (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_men       (s15_write),
    .a_wen       (s15_write),
    .a_addr      (s15_policer),
    .a_din       ({s15_tick[7:0], commit_written}),
    .b_men       (state_read),
    .b_ren       (state_read),
    .b_addr      (read_index),
    .b_rdata     (commit_rdata),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

  pcl_sram_2p_512x32 u_state_peak (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_men       (s15_write),
    .a_wen       (s15_write),
    .a_addr      (s15_policer),
    .a_din       ({s15_tick[15:8], peak_written}),
    .b_men       (state_read),
    .b_ren       (state_read),
    .b_addr      (read_index),
    .b_rdata     (peak_rdata),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[2])
  );

  property ports_apart;
    @(posedge clk) disable iff (restart !== 1'b0)
      !((state_read && s15_write && (read_index == s15_policer)) === 1'b1);
  endproperty

  assert property (ports_apart);

  // operation registers
  logic        s11_write;
  logic        s11_meter;
  logic        s11_fill;
  logic        s11_profile;
  logic        s11_state;
  logic [8:0]  s11_policer;
  logic [13:0] s11_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s11_write   <= 1'b0;
      s11_meter   <= 1'b0;
      s11_fill    <= 1'b0;
      s11_profile <= 1'b0;
      s11_state   <= 1'b0;
    end else begin
      s11_write   <= op_write;
      s11_meter   <= op_meter;
      s11_fill    <= op_sweep || op_profile;
      s11_profile <= op_profile;
      s11_state   <= op_state;
    end
  end

  always_ff @(posedge clk) begin
    s11_policer <= read_index;
    s11_length  <= s11_len;
  end

  // stage 12, newest update three to five ahead
  logic        s12_write;
  logic        s12_meter;
  logic        s12_fill;
  logic        s12_profile;
  logic        s12_state;
  logic [8:0]  s12_policer;
  logic [13:0] s12_length;
  logic [2:0]  s12_near;          // one-hot, three to five ahead

  logic [8:0]  s14_policer;
  logic        s14_write;
  logic [8:0]  s16_policer;
  logic        s16_write;
  logic [15:0] s16_tick;
  logic [15:0] s17_tick;

  logic        ahead_three;
  logic        ahead_four;
  logic        ahead_five;

  assign ahead_three = s14_write && (s11_policer == s14_policer);
  assign ahead_four  = s15_write && (s11_policer == s15_policer);
  assign ahead_five  = s16_write && (s11_policer == s16_policer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s12_write   <= 1'b0;
      s12_meter   <= 1'b0;
      s12_fill    <= 1'b0;
      s12_profile <= 1'b0;
      s12_state   <= 1'b0;
      s12_near    <= 3'd0;
    end else begin
      s12_write   <= s11_write;
      s12_meter   <= s11_meter;
      s12_fill    <= s11_fill;
      s12_profile <= s11_profile;
      s12_state   <= s11_state;
      s12_near[0] <= ahead_three;
      s12_near[1] <= ahead_four && !ahead_three;
      s12_near[2] <= ahead_five && !ahead_four && !ahead_three;
    end
  end

  always_ff @(posedge clk) begin
    s12_policer <= s11_policer;
    s12_length  <= s11_length;
  end

  // stage 13, elapsed ticks and near bypass
  logic [23:0] burst_fields;
  logic [15:0] elapsed;
  logic [15:0] near_tick;
  logic [1:0]  profile_unused;

  logic        s13_write;
  logic        s13_meter;
  logic        s13_fill;
  logic        s13_state;
  logic [8:0]  s13_policer;
  logic [13:0] s13_length;
  logic [15:0] s13_tick;
  logic        s13_near;
  logic        s13_near_step;
  logic        s13_behind_two;
  logic [7:0]  s13_tag;
  logic [5:0]  s13_actions;

  // A profile commit fills from the word it writes and uses no other field of it, so only the
  // bursts take cmd_data. The rates, tag and actions come straight from the table.
  assign burst_fields   = s12_profile ? cmd_data[47:24] : profile_rdata[47:24];
  assign profile_unused = profile_rdata[63:62];
  assign elapsed        = tick - {peak_rdata[31:24], commit_rdata[31:24]};

  always_comb begin
    if (s12_near[0]) begin
      near_tick = s15_tick;
    end else if (s12_near[1]) begin
      near_tick = s16_tick;
    end else begin
      near_tick = s17_tick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s13_write      <= 1'b0;
      s13_meter      <= 1'b0;
      s13_fill       <= 1'b0;
      s13_state      <= 1'b0;
      s13_near       <= 1'b0;
      s13_behind_two <= 1'b0;
    end else begin
      s13_write      <= s12_write;
      s13_meter      <= s12_meter;
      s13_fill       <= s12_fill;
      s13_state      <= s12_state;
      s13_near       <= (s12_near != 3'd0);
      s13_behind_two <= s14_write && (s12_policer == s14_policer);
    end
  end

  always_ff @(posedge clk) begin
    s13_policer   <= s12_policer;
    s13_length    <= s12_length;
    s13_tick      <= tick;
    s13_near_step <= (tick != near_tick);
    s13_tag       <= profile_rdata[55:48];
    s13_actions   <= profile_rdata[61:56];
  end

  // Sweep slots are all accepted before the first header.
  assert property (@(posedge clk) disable iff (restart !== 1'b0) ((s12_fill && !s12_profile) === 1'b1) |-> (tick == 16'd0));

  // Bypassed state is at most one tick old, so its refill is the rate or nothing.
  assert property (@(posedge clk) disable iff (restart !== 1'b0) ((s12_near != 3'd0) === 1'b1) |-> (((tick - near_tick) <= 16'd1) !== 1'b0));

  // stage 14, flags for the loop
  logic        behind_one;
  logic        step_one;
  logic        step_two;
  logic [21:0] length_units;

  logic [15:0] s14_tick;
  logic [7:0]  s14_tag;
  logic [5:0]  s14_actions;

  assign behind_one   = s14_write && (s13_policer == s14_policer) && !s13_fill;
  assign step_one     = (s13_tick != s14_tick);
  assign step_two     = (s13_tick != s15_tick);
  assign length_units = {s13_meter ? s13_length : 14'd0, 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s14_write <= 1'b0;
    end else begin
      s14_write <= s13_write;
    end
  end

  always_ff @(posedge clk) begin
    s14_policer <= s13_policer;
    s14_tick    <= s13_tick;
    s14_tag     <= s13_tag;
    s14_actions <= s13_actions;
  end

  assert property (@(posedge clk) disable iff (restart !== 1'b0) (s13_behind_two === 1'b1) |-> (((s13_tick - s15_tick) <= 16'd1) !== 1'b0));
  assert property (@(posedge clk) disable iff (restart !== 1'b0) (behind_one === 1'b1) |-> (((s13_tick - s14_tick) <= 16'd1) !== 1'b0));

  // buckets, 0 committed and 1 peak
  logic [1:0]  below;
  logic [1:0]  spend;

  for (genvar b = 0; b < 2; b++) begin : g_bucket
    logic [23:0] stored;
    logic [23:0] burst_now;
    logic [24:0] room;
    logic [23:0] near_level;

    logic [23:0] product_sum;
    logic [23:0] product_carry;

    logic [23:0] s13_product_sum;
    logic [23:0] s13_product_carry;
    logic [23:0] s13_stored;
    logic [23:0] s13_burst;
    logic        s13_room_over;
    logic [23:0] s13_room;
    logic [23:0] s13_near_level;
    logic [22:0] s13_rate;
    logic [3:0]  s13_rate_exponent;

    logic [38:0] sum_shifted;
    logic [38:0] carry_shifted;
    // Only the sign of excess is used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [39:0] excess;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [23:0] refill_sum;
    logic        refill_full;
    logic [23:0] refilled;
    logic        preset;
    logic        behind;
    logic [23:0] burst;
    logic [23:0] base;
    logic [22:0] raise;
    logic [22:0] loop_raise;
    logic [24:0] headroom;
    logic [24:0] take;
    logic [24:0] burst_spare;

    logic        s14_behind;
    logic [23:0] s14_base;
    logic [22:0] s14_raise;
    logic [23:0] s14_burst;
    logic        s14_raise_over;
    logic [23:0] s14_headroom;
    logic        s14_length_over;
    logic [23:0] s14_take;
    logic        s14_burst_below;
    logic [23:0] s14_burst_rest;

    logic [23:0] raised_base;
    logic [23:0] raised_loop;
    logic [24:0] taken_base;
    logic [24:0] taken_loop;
    logic        capped_base;
    logic        capped_loop;
    logic [23:0] raised;
    logic [24:0] taken;
    logic        capped;
    logic [23:0] level;
    logic [23:0] rest;

    logic [23:0] s15_level;
    logic [23:0] s16_level;
    logic [23:0] s17_level;

    // stage 13, first half of the refill and room under the burst
    assign stored    = b ? peak_rdata[23:0] : commit_rdata[23:0];
    assign burst_now = burst_units(burst_fields[12*b +: 8], burst_fields[12*b + 8 +: 4]);
    assign room      = {1'b0, burst_now} - {1'b0, stored};

    always_comb begin
      if (s12_near[0]) begin
        near_level = s15_level;
      end else if (s12_near[1]) begin
        near_level = s16_level;
      end else begin
        near_level = s17_level;
      end
    end

    // elapsed times the rate mantissa as a carry-save pair, eight rows in four 3:2 levels
    // The product is below 2^24, so every partial sum is too, and cutting the rows at 24 bits loses
    // nothing.
    always_comb begin
      logic [23:0] row [8];
      logic [23:0] level_sum [4];
      logic [23:0] level_carry [4];

      for (int i = 0; i < 8; i++) begin
        row[i] = 24'({8'd0, elapsed & {16{profile_rdata[12*b + i]}}} << i);
      end

      level_sum[0]   = row[0] ^ row[1] ^ row[2];
      level_carry[0] = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
      level_sum[1]   = row[3] ^ row[4] ^ row[5];
      level_carry[1] = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;

      level_sum[2]   = level_sum[0] ^ level_carry[0] ^ level_sum[1];
      level_carry[2] = ((level_sum[0] & level_carry[0]) | (level_sum[0] & level_sum[1])
                     | (level_carry[0] & level_sum[1])) << 1;
      level_sum[3]   = level_carry[1] ^ row[6] ^ row[7];
      level_carry[3] = ((level_carry[1] & row[6]) | (level_carry[1] & row[7]) | (row[6] & row[7])) << 1;

      level_sum[0]   = level_sum[2] ^ level_carry[2] ^ level_sum[3];
      level_carry[0] = ((level_sum[2] & level_carry[2]) | (level_sum[2] & level_sum[3])
                     | (level_carry[2] & level_sum[3])) << 1;

      product_sum   = level_sum[0] ^ level_carry[0] ^ level_carry[3];
      product_carry = ((level_sum[0] & level_carry[0]) | (level_sum[0] & level_carry[3])
                    | (level_carry[0] & level_carry[3])) << 1;
    end

    always_ff @(posedge clk) begin
      s13_product_sum   <= product_sum;
      s13_product_carry <= product_carry;
      s13_stored        <= stored;
      s13_burst         <= burst_now;
      s13_room_over     <= room[24];
      s13_room          <= room[23:0];
      s13_near_level    <= near_level;
      s13_rate          <= scaled(profile_rdata[12*b +: 8], profile_rdata[12*b + 8 +: 4]);
      s13_rate_exponent <= profile_rdata[12*b + 8 +: 4];
    end

    // stage 14, second half of the refill, clamp and bypass
    // The pair is shifted before it is summed, and each use adds it in with its third operand. The
    // refill is at most 39 bits, so the sign of excess in 40 bits also catches a refill past 2^24.
    assign sum_shifted   = {15'd0, s13_product_sum} << s13_rate_exponent;
    assign carry_shifted = {15'd0, s13_product_carry} << s13_rate_exponent;
    assign excess        = {1'b0, sum_shifted} + {1'b0, carry_shifted} - {16'd0, s13_room};
    assign refill_sum    = s13_stored + sum_shifted[23:0] + carry_shifted[23:0];
    assign refill_full   = s13_room_over || !excess[39];
    assign refilled      = refill_full ? s13_burst : refill_sum;

    // A state write sets its bucket to the count as written, so the burst is lifted out of the way.
    assign preset = s13_state && (cmd_bucket == (b == 1));
    assign burst  = preset ? BUCKET_FULL : s13_burst;
    assign behind = behind_one && !preset;

    always_comb begin
      if (s13_fill) begin
        base  = s13_burst;
        raise = 23'd0;
      end else if (preset) begin
        base  = cmd_data[23:0];
        raise = 23'd0;
      end else if (s13_behind_two) begin
        base  = s15_level;
        raise = step_two ? s13_rate : 23'd0;
      end else if (s13_near) begin
        base  = s13_near_level;
        raise = s13_near_step ? s13_rate : 23'd0;
      end else begin
        base  = refilled;
        raise = 23'd0;
      end
    end

    // The loop adds the raise to its base, so everything that depends only on the raise, the burst
    // and the length is worked out here.
    assign loop_raise  = behind ? (step_one ? s13_rate : 23'd0) : raise;
    assign headroom    = {1'b0, burst} - {2'd0, loop_raise};
    assign take        = {2'd0, loop_raise} - {3'd0, length_units};
    assign burst_spare = {1'b0, burst} - {3'd0, length_units};

    always_ff @(posedge clk) begin
      s14_behind      <= behind;
      s14_base        <= base;
      s14_raise       <= loop_raise;
      s14_burst       <= burst;
      s14_raise_over  <= headroom[24];
      s14_headroom    <= headroom[23:0];
      s14_length_over <= take[24];
      s14_take        <= take[23:0];
      s14_burst_below <= burst_spare[24];
      s14_burst_rest  <= burst_spare[23:0];
    end

    // stage 15, bucket loop
    // take is the raise less the length in 24 bits. Where the length is the larger, the sum with
    // take carries out exactly when the raised level covers the length. Both loop inputs are worked
    // through side by side and s14_behind picks the results, so the loop register meets no mux
    // ahead of its adders.
    assign raised_base = s14_base + {1'b0, s14_raise};
    assign raised_loop = s15_level + {1'b0, s14_raise};
    assign taken_base  = {1'b0, s14_base} + {1'b0, s14_take};
    assign taken_loop  = {1'b0, s15_level} + {1'b0, s14_take};
    assign capped_base = s14_raise_over || (s14_base >= s14_headroom);
    assign capped_loop = s14_raise_over || (s15_level >= s14_headroom);

    assign raised    = s14_behind ? raised_loop : raised_base;
    assign taken     = s14_behind ? taken_loop : taken_base;
    assign capped    = s14_behind ? capped_loop : capped_base;
    assign level     = capped ? s14_burst : raised;
    assign below[b]  = capped ? s14_burst_below : (s14_length_over && !taken[24]);
    assign rest      = capped ? s14_burst_rest : taken[23:0];

    always_ff @(posedge clk) begin
      s15_level <= spend[b] ? rest : level;
      s16_level <= s15_level;
      s17_level <= s16_level;
    end

    // A bucket never holds more than its burst after an update, the preset count aside.
    assert property (@(posedge clk) disable iff (restart !== 1'b0) (s14_write === 1'b1) |-> ((level <= s14_burst) !== 1'b0));
  end

  assign commit_written = g_bucket[0].s15_level;
  assign peak_written   = g_bucket[1].s15_level;

  // stage 15, color and verdict
  logic [1:0]  color;
  logic [1:0]  s15_color;
  logic [7:0]  s15_tag;
  logic [5:0]  s15_actions;

  assign spend[1] = !below[1];
  assign spend[0] = !below[1] && !below[0];
  assign color    = below[1] ? 2'd2 : (below[0] ? 2'd1 : 2'd0);

  // The write enable drives the macros and has no reset of its own. It clears one edge into the
  // reset, from s14_write.
  always_ff @(posedge clk) begin
    s15_write   <= s14_write;
    s15_policer <= s14_policer;
    s15_tick    <= s14_tick;
    s15_color   <= color;
    s15_tag     <= s14_tag;
    s15_actions <= s14_actions;
  end

  assign s16_color = s15_color;
  assign s16_tag   = s15_tag;

  always_comb begin
    case (s15_color)
      2'd0:    s16_action = s15_actions[1:0];
      2'd1:    s16_action = s15_actions[3:2];
      default: s16_action = s15_actions[5:4];
    endcase
  end

  // update history, four and five ahead of stage 13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s16_write <= 1'b0;
    end else begin
      s16_write <= s15_write;
    end
  end

  always_ff @(posedge clk) begin
    s16_policer <= s15_policer;
    s16_tick    <= s15_tick;
    s17_tick    <= s16_tick;
  end

endmodule
