// Counter carry testbench of Cressida-PCL
//
// We set each 32-bit counter a few events short of a carry into bit 8, 16, 24 or 27, or of the wrap
// at 2^32, send headers whose verdicts step every counter across it, and read the counters over AHB.
// Software cannot preload a counter and no run of the main bench comes near 2^24 events, so the
// value is deposited by hierarchical name. The deposit is a backdoor that only this testbench uses,
// which is why it runs on the RTL alone and not on netlists.
`timescale 1ns/1ps

module pcl_tb_counters;
  import pcl_tb_pkg::*;

  localparam int HDR = 0;
  localparam int HIT = 1;
  localparam int RED = 2;
  localparam int COUNTERS = 3;

  localparam int ROW = 5;
  localparam int MISS = 3;
  localparam logic [47:0] MAC_COLOR = 48'h0266_0000_0000;

  string   test_name;
  longint  seed;
  real     pkt_period;
  real     fab_period;
  int      errors;

  logic pkt_clk;
  logic fab_clk;
  logic pkt_rst_n;
  logic fab_rst_n;

  // design ports
  logic         hdr_valid;
  logic         hdr_ready;
  logic [511:0] hdr_data;
  logic [4:0]   hdr_port;
  logic [13:0]  hdr_len;
  logic         vd_valid;
  logic         vd_hit;
  logic [11:0]  vd_rule;
  logic [7:0]   vd_tag;
  logic [1:0]   vd_action;
  logic [1:0]   vd_color;
  logic [287:0] fd_out;
  logic         ahb_hsel;
  logic [16:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  pcl_top dut (
    .pkt_clk       (pkt_clk),
    .pkt_rst_n     (pkt_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_port      (hdr_port),
    .hdr_len       (hdr_len),
    .vd_valid      (vd_valid),
    .vd_hit        (vd_hit),
    .vd_rule       (vd_rule),
    .vd_tag        (vd_tag),
    .vd_action     (vd_action),
    .vd_color      (vd_color),
    .fd_in         (288'd0),
    .fd_out        (fd_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  pcl_tb_ahb ahb (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR: %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  logic [63:0] random_state;

  function automatic logic [63:0] test_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // ------------------------------------------------------------------
  // counters as software should read them

  logic [31:0] expected [COUNTERS];

  function automatic logic counts(int counter, int color);
    case (counter)
      HDR: return 1'b1;
      HIT: return color != MISS;
      RED: return color == 2;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int counter_offset(int counter);
    case (counter)
      HDR: return REG_HDR_COUNT;
      HIT: return REG_HIT_COUNT;
      RED: return REG_RED_COUNT;
      default: return -1;
    endcase
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      HDR: return "HDR_COUNT";
      HIT: return "HIT_COUNT";
      RED: return "RED_COUNT";
      default: return "?";
    endcase
  endfunction

  // Both halves and low_full are written together, and only with no event due at the next edge.
  // low_full leads the lower half by one edge, so it must be set exactly when the lower half is
  // deposited as 0xFFFF, or the first event after the deposit would lose or invent a carry.
  `define PCL_DEPOSIT(counter) begin \
    counter.low = value[15:0]; \
    counter.high = value[31:16]; \
    counter.low_full = (value[15:0] == 16'hFFFF); \
  end

  task automatic deposit(int counter, logic [31:0] value);
    case (counter)
      HDR: `PCL_DEPOSIT(dut.u_regs.u_hdr_count)
      HIT: `PCL_DEPOSIT(dut.u_regs.u_hit_count)
      RED: `PCL_DEPOSIT(dut.u_regs.u_red_count)
      default: fail($sformatf("bench: no counter %0d", counter));
    endcase
    expected[counter] = value;
  endtask

  // ------------------------------------------------------------------
  // clocks, resets and watchdog

  initial begin
    pkt_clk = 1'b1;
    fab_clk = 1'b1;
    pkt_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "carries";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pkt_period)) pkt_period = 8.0;
    fab_period = 12.5;
    random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
    fork
      forever #(pkt_period / 2) pkt_clk = ~pkt_clk;
      begin
        #1.3;
        forever #(fab_period / 2) fab_clk = ~fab_clk;
      end
    join_none
  end

  initial begin
    #1_000_000;
    fail($sformatf("watchdog: test %s still running", test_name));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic reset_both();
    fork
      begin
        repeat (4) @(posedge fab_clk);
        #0.5;
        fab_rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge pkt_clk);
        pkt_rst_n = 1'b1;
      end
    join
    repeat (600) begin
      @(negedge pkt_clk);
      if (hdr_ready === 1'b1) return;
    end
    fail("hdr_ready did not rise after the reset");
  endtask

  // ------------------------------------------------------------------
  // headers and verdicts, at the falling edge of pkt_clk as in the main bench

  int frames [$];
  int in_flight [$];
  int verdicts;

  // Frames of colors 0 to 2 hit rules 0 to 2 of slice 0, frames of color 3 hit nothing.
  function automatic logic [511:0] color_frame(int color);
    return l2_frame(MAC_COLOR | 48'(color), 48'h0200_0000_0009, 16'h1234, -1);
  endfunction

  always @(negedge pkt_clk) begin
    int color;
    if (pkt_rst_n && vd_valid === 1'b1) begin
      verdicts++;
      if (in_flight.size() == 0) begin
        fail("verdict with no header outstanding");
      end else begin
        color = in_flight.pop_front();
        if (vd_hit !== (color != MISS) || vd_color !== 2'(color) || (color != MISS && vd_rule !== 12'(color)))
          fail($sformatf("frame of color %0d: verdict hit %b rule %0d color %0d", color, vd_hit, vd_rule, vd_color));
      end
    end else if (pkt_rst_n && vd_valid !== 1'b0) begin
      fail("vd_valid unknown");
    end

    if (pkt_rst_n && hdr_ready === 1'b1 && frames.size() > 0) begin
      color = frames.pop_front();
      hdr_valid = 1'b1;
      hdr_data = color_frame(color);
      hdr_port = 5'd7;
      hdr_len = 14'd64;
      in_flight.push_back(color);
      for (int counter = 0; counter < COUNTERS; counter++)
        if (counts(counter, color)) expected[counter]++;
    end else begin
      hdr_valid = 1'b0;
      hdr_data = '0;
      hdr_port = '0;
      hdr_len = '0;
    end
  end

  task automatic drain();
    int cycles;
    cycles = 0;
    while ((frames.size() > 0 || in_flight.size() > 0 || hdr_valid) && cycles < 5000) begin
      @(negedge pkt_clk);
      cycles++;
    end
    if (cycles >= 5000) fail($sformatf("traffic did not drain: %0d queued, %0d outstanding", frames.size(),
                                       in_flight.size()));
    repeat (4) @(negedge pkt_clk);
  endtask

  // the given number of frames of each color, in random order
  task automatic send_frames(int each);
    int colors [$];
    int pick;
    for (int color = 0; color < 4; color++) repeat (each) colors.push_back(color);
    while (colors.size() > 0) begin
      pick = int'(test_random() % 64'(colors.size()));
      frames.push_back(colors[pick]);
      colors.delete(pick);
    end
    drain();
  endtask

  // ------------------------------------------------------------------
  // AHB

  task automatic write(logic [16:0] address, logic [31:0] data, string name);
    int id;
    id = ahb.push(address, 1'b1, data, RESP_OKAY, 1'b0, '0, name);
    ahb.wait_done(id);
  endtask

  task automatic read_expect(logic [16:0] address, logic [31:0] value, string name);
    int id;
    id = ahb.push(address, 1'b0, '0, RESP_OKAY, 1'b1, value, name);
    ahb.wait_done(id);
  endtask

  task automatic write_rule(int lane, logic [127:0] rule);
    for (int piece = 0; piece < 4; piece++)
      write(17'(ROW << 6 | lane << 4 | piece << 2), rule[32*piece +: 32], "rule piece");
  endtask

  task automatic write_profile(int policer, logic [63:0] word);
    write(PROFILE_BASE + 17'(policer << 3), word[31:0], "profile piece");
    write(PROFILE_BASE + 17'(policer << 3 | 4), word[63:32], "profile piece");
  endtask

  // Policer 10 gives green with every rate and burst at the maximum, 11 yellow with no committed
  // burst, 12 red with no burst at all. Slice 0 is a single leaf on ROW, slice 1 stays empty. Lane 3
  // is written empty because a four-state simulator starts the rule macros unknown.
  task automatic load_tables();
    write_profile(10, profile_word(255, 15, 255, 15, 255, 15, 255, 15, 8'h60, 2'd0, 2'd1, 2'd2));
    write_profile(11, profile_word(0, 0, 255, 15, 0, 0, 255, 15, 8'h61, 2'd0, 2'd1, 2'd2));
    write_profile(12, profile_word(0, 0, 0, 0, 0, 0, 0, 0, 8'h62, 2'd0, 2'd1, 2'd2));
    for (int color = 0; color < 3; color++)
      write_rule(color, l2_rule(color, 10 + color, MAC_COLOR | 48'(color), 1'b0, 48));
    write_rule(3, '0);
    write(REG_BASE + 17'(REG_ROOT0), 32'(node_word(2, 0, 0, ROW)), "ROOT0");
    write(REG_BASE + 17'(REG_SWITCH), 32'd1, "SWITCH");
    write(REG_BASE + 17'(REG_CTRL), 32'd1, "CTRL");
    repeat (8) @(negedge pkt_clk);
  endtask

  task automatic check_counters(string when);
    string name;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      name = $sformatf("%s %s", counter_name(counter), when);
      read_expect(REG_BASE + 17'(counter_offset(counter)), expected[counter], name);
    end
  endtask

  // ------------------------------------------------------------------
  // carries

  // A value the given distance short of a carry, with random bits above the carry. The counters
  // get distances of 1 to 4 events in turn, so that 0xFFFF with low_full set is deposited too.
  function automatic logic [31:0] short_of(int carry, int distance);
    logic [63:0] above;
    above = carry < 32 ? (test_random() << (carry + 1)) & 64'hFFFF_FFFF : 64'd0;
    return 32'(above) | 32'((64'd1 << carry) - 64'(distance));
  endfunction

  task automatic test_carries();
    int carries [5] = '{8, 16, 24, 27, 32};
    logic [31:0] value;

    load_tables();
    for (int counter = 0; counter < COUNTERS; counter++) expected[counter] = '0;
    send_frames(4);
    check_counters("from the reset");

    foreach (carries[i]) begin
      @(negedge pkt_clk);
      for (int counter = 0; counter < COUNTERS; counter++) begin
        value = short_of(carries[i], 1 + (counter + i) % 4);
        deposit(counter, value);
        note($sformatf("%s deposited as 0x%08h", counter_name(counter), value));
      end
      check_counters("as deposited");
      send_frames(6);
      check_counters($sformatf("across the carry into bit %0d", carries[i]));
    end
  endtask

  initial begin
    hdr_valid = 1'b0;
    hdr_data = '0;
    hdr_port = '0;
    hdr_len = '0;
    verdicts = 0;
    #2;
    reset_both();
    case (test_name)
      "carries": test_carries();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (verdicts == 0) fail("no verdict was checked");
    $display("test %s seed %0d: %0d verdicts, %0d errors", test_name, seed, verdicts, errors + ahb.errors);
    if (errors + ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
