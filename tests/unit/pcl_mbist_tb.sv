// Unit test of pcl_mbist with one single-port and one two-port table on the
// kit's SRAM models, clean and with a stuck bit in each.
`timescale 1ns / 1ps

module pcl_mbist_tb;

  localparam int WORDS = 512;

  logic        clk = 1'b0;
  logic        pkt_rst_n = 1'b0;
  logic        rst_n;
  logic        mbist_en = 1'b0;

  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic [22:0] bist_fail;
  logic        done;
  logic        fail;
  logic [22:0] fail_map;

  logic        table_fail;
  logic        state_fail;
  logic [63:0] table_rdata;
  logic [31:0] state_rdata;

  int errors = 0;

  always #4.0 clk = !clk;

  pcl_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (pkt_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  pcl_mbist dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail),
    .done        (done),
    .fail        (fail),
    .fail_map    (fail_map)
  );

  pcl_sram_1p_512x64 u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (1'b0),
    .wen         (1'b0),
    .ren         (1'b0),
    .addr        (9'd0),
    .din         (64'd0),
    .rdata       (table_rdata),
    .bist_en     (mbist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (table_fail)
  );

  pcl_sram_2p_512x32 u_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_men       (1'b0),
    .a_wen       (1'b0),
    .a_addr      (9'd0),
    .a_din       (32'd0),
    .b_men       (1'b0),
    .b_ren       (1'b0),
    .b_addr      (9'd0),
    .b_rdata     (state_rdata),
    .bist_en     (mbist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (state_fail)
  );

  // the single-port table stands at bit 0, the two-port one at bit 21
  assign bist_fail = {1'b0, state_fail, 20'd0, table_fail};

  // ---------------------------------------------------------------------------
  // expected March C- sequence, one operation per cycle

  logic        expect_write [WORDS * 10];
  logic [8:0]  expect_addr  [WORDS * 10];
  logic        expect_value [WORDS * 10];
  int          expect_count = 0;

  function automatic void add_op(input logic write, input int addr, input logic value);
    expect_write[expect_count] = write;
    expect_addr[expect_count]  = 9'(addr);
    expect_value[expect_count] = value;
    expect_count++;
  endfunction

  function automatic void build_march();
    expect_count = 0;
    for (int a = 0; a < WORDS; a++) add_op(1'b1, a, 1'b0);
    for (int a = 0; a < WORDS; a++) begin add_op(1'b0, a, 1'b0); add_op(1'b1, a, 1'b1); end
    for (int a = 0; a < WORDS; a++) begin add_op(1'b0, a, 1'b1); add_op(1'b1, a, 1'b0); end
    for (int a = WORDS - 1; a >= 0; a--) begin add_op(1'b0, a, 1'b0); add_op(1'b1, a, 1'b1); end
    for (int a = WORDS - 1; a >= 0; a--) begin add_op(1'b0, a, 1'b1); add_op(1'b1, a, 1'b0); end
    for (int a = 0; a < WORDS; a++) add_op(1'b0, a, 1'b0);
  endfunction

  // Bus and compare strobe, seen at the falling edge. A read on the bus in one
  // cycle must be followed by bist_check two cycles later.
  int   op_index = 0;
  int   op_cycles = 0;
  logic read_history [3] = '{default: 1'b0};
  logic value_history [3] = '{default: 1'b0};

  always @(negedge clk) begin
    if (!rst_n) begin
      op_index = 0;
      read_history = '{default: 1'b0};
    end else begin
      if (bist_men) begin
        if (!mbist_en || op_index >= expect_count) begin
          $display("%t ERROR: BIST operation outside the run", $realtime);
          errors++;
        end else if (bist_wen != expect_write[op_index] || bist_ren != !expect_write[op_index]
                     || bist_addr != expect_addr[op_index]
                     || (bist_wen && bist_data != expect_value[op_index])) begin
          $display("%t ERROR: operation %0d is w%0d r%0d %0d at %0d, expected w%0d at %0d value %0d", $realtime,
                   op_index, bist_wen, bist_ren, bist_data, bist_addr, expect_write[op_index], expect_addr[op_index],
                   expect_value[op_index]);
          errors++;
        end
        op_index++;
      end else if (op_index != 0 && op_index != expect_count) begin
        $display("%t ERROR: gap in the march after operation %0d", $realtime, op_index);
        errors++;
      end

      if (bist_check != read_history[1]) begin
        $display("%t ERROR: bist_check %0d, expected %0d", $realtime, bist_check, read_history[1]);
        errors++;
      end
      if (bist_check && bist_expect != value_history[1]) begin
        $display("%t ERROR: bist_expect %0d, expected %0d", $realtime, bist_expect, value_history[1]);
        errors++;
      end

      read_history[1]  = read_history[0];
      value_history[1] = value_history[0];
      read_history[0]  = bist_men && bist_ren;
      value_history[0] = (op_index > 0) ? expect_value[op_index - 1] : 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // stuck bits, forced into the model arrays before every edge

  logic        table_stuck = 1'b0;
  logic        state_stuck = 1'b0;
  logic        late_stuck = 1'b0;
  localparam int TABLE_STUCK_WORD = 37;
  localparam int TABLE_STUCK_BIT  = 5;
  localparam int STATE_STUCK_WORD = 400;
  localparam int STATE_STUCK_BIT  = 31;

  always @(negedge clk) begin
    if (table_stuck) begin
      u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[TABLE_STUCK_WORD][TABLE_STUCK_BIT] = 1'b1;
    end
    if (state_stuck) begin
      u_state.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[STATE_STUCK_WORD][STATE_STUCK_BIT] = 1'b0;
    end
    // only the very last read sees this one
    if (late_stuck && op_index > expect_count - WORDS) begin
      u_state.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[WORDS - 1][0] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------

  task automatic reset_with_strap(input logic strap);
    pkt_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    mbist_en = strap;
    repeat (4) @(negedge clk);
    pkt_rst_n = 1'b1;
  endtask

  task automatic run_and_check(input string name, input logic [22:0] map_expected);
    int cycles;
    cycles = 0;
    while (!done && cycles < 6000) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      $display("ERROR: %s: no done after %0d cycles", name, cycles);
      errors++;
    end else if (fail != (map_expected != 0) || fail_map != map_expected) begin
      $display("ERROR: %s: fail %0d map %h, expected map %h", name, fail, fail_map, map_expected);
      errors++;
    end else begin
      $display("%s: done after %0d cycles, fail %0d map %h", name, cycles, fail, fail_map);
    end
    if (op_index != expect_count) begin
      $display("ERROR: %s: %0d operations, expected %0d", name, op_index, expect_count);
      errors++;
    end

    // done holds and the bus stays quiet
    repeat (50) begin
      @(negedge clk);
      if (!done || bist_men || bist_check) begin
        $display("ERROR: %s: done dropped or bus active after the run", name);
        errors++;
      end
    end
  endtask

  function automatic void check_tables_zero(input string name);
    for (int a = 0; a < WORDS; a++) begin
      if (u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 64'd0
          || u_state.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 32'd0) begin
        $display("ERROR: %s: word %0d not zero after the run", name, a);
        errors++;
        return;
      end
    end
  endfunction

  initial begin
    build_march();

    // strap low: nothing happens
    reset_with_strap(1'b0);
    repeat (6000) begin
      @(negedge clk);
      if (bist_men || bist_check || done || fail) begin
        $display("ERROR: BIST active with the strap low");
        errors++;
        break;
      end
    end

    // clean run
    reset_with_strap(1'b1);
    run_and_check("clean", 23'd0);
    check_tables_zero("clean");

    // reset in mid-run: the bus goes quiet, then a full run passes
    reset_with_strap(1'b1);
    repeat (1500) @(negedge clk);
    pkt_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_men || bist_check || done) begin
      $display("ERROR: bus still active in reset");
      errors++;
    end
    repeat (4) @(negedge clk);
    pkt_rst_n = 1'b1;
    run_and_check("after a reset in mid-run", 23'd0);

    // stuck bits
    table_stuck = 1'b1;
    reset_with_strap(1'b1);
    run_and_check("single-port stuck at 1", 23'h000001);
    table_stuck = 1'b0;

    state_stuck = 1'b1;
    reset_with_strap(1'b1);
    run_and_check("two-port stuck at 0", 23'h200000);
    state_stuck = 1'b0;

    late_stuck = 1'b1;
    reset_with_strap(1'b1);
    run_and_check("two-port fault at the last read", 23'h200000);
    late_stuck = 1'b0;

    // strap low again: the result is gone
    reset_with_strap(1'b0);
    repeat (20) @(negedge clk);
    if (done || fail || fail_map != 0) begin
      $display("ERROR: result not cleared with the strap low");
      errors++;
    end

    if (errors == 0) begin
      $display("pcl_mbist_tb: PASS");
      $finish;
    end else begin
      $display("pcl_mbist_tb: %0d errors: FAIL", errors);
      $fatal(1);
    end
  end

endmodule
