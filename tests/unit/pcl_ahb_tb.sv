// Unit test of pcl_ahb against a packet-side stand-in with random delays.
`timescale 1ns / 1ps

module pcl_ahb_tb;

  localparam logic [16:0] STATUS_ADDR = 17'h1F030;
  localparam int          MAX_LIST    = 64;

  logic        fab_clk = 1'b0;
  logic        pkt_clk = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        pkt_rst_n = 1'b0;

  logic        hsel = 1'b0;
  logic [16:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        req;
  logic        req_write;
  logic [16:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        pkt_busy;
  logic        pkt_in_reset;

  int errors = 0;
  int checked = 0;

  always #6.25 fab_clk = !fab_clk;
  always #4.0  pkt_clk = !pkt_clk;

  pcl_ahb dut (
    .clk          (fab_clk),
    .rst_n        (fab_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_rdata    (ack_rdata),
    .pkt_busy     (pkt_busy),
    .pkt_in_reset (pkt_in_reset)
  );

  // ---------------------------------------------------------------------------
  // packet-side stand-in

  typedef enum logic [1:0] {SIDE_IDLE, SIDE_WORK, SIDE_ACK, SIDE_TAIL} side_t;

  logic        pkt_rst_sync;
  logic        req_first;
  logic        req_seen;
  side_t       side;
  int          side_delay;
  int          side_min_delay = 0;
  int          side_max_delay = 12;
  logic        taken_write;
  logic [16:0] taken_addr;
  logic [31:0] taken_wdata;
  logic [31:0] memory [64] = '{default: '0};

  pcl_reset_sync u_pkt_reset (
    .clk       (pkt_clk),
    .rst_n_in  (pkt_rst_n),
    .test_mode (1'b0),
    .rst_n_out (pkt_rst_sync)
  );

  assign pkt_in_reset = !pkt_rst_sync;

  always @(posedge pkt_clk or negedge pkt_rst_sync) begin
    if (!pkt_rst_sync) begin
      req_first <= 1'b0;
      req_seen  <= 1'b0;
    end else begin
      req_first <= req;
      req_seen  <= req_first;
    end
  end

  always @(posedge pkt_clk or negedge pkt_rst_sync) begin
    if (!pkt_rst_sync) begin
      side       <= SIDE_IDLE;
      side_delay <= 0;
      ack        <= 1'b0;
      ack_error  <= 1'b0;
      ack_rdata  <= '0;
      pkt_busy   <= 1'b0;
    end else begin
      case (side)
        SIDE_IDLE: begin
          if (req_seen) begin
            taken_write <= req_write;
            taken_addr  <= req_addr;
            taken_wdata <= req_wdata;
            side_delay  <= $urandom_range(side_max_delay, side_min_delay);
            pkt_busy    <= 1'b1;
            side        <= SIDE_WORK;
          end
        end

        SIDE_WORK: begin
          if (side_delay > 0) begin
            side_delay <= side_delay - 1;
          end else begin
            ack_error <= (taken_addr[11:8] == 4'hE) || (taken_addr == STATUS_ADDR);
            ack_rdata <= '0;
            if (taken_addr[11:8] != 4'hE) begin
              if (taken_write) begin
                memory[taken_addr[7:2]] <= taken_wdata;
              end else begin
                ack_rdata <= memory[taken_addr[7:2]];
              end
            end
            ack  <= 1'b1;
            side <= SIDE_ACK;
          end
        end

        SIDE_ACK: begin
          if (!req_seen) begin
            ack        <= 1'b0;
            side_delay <= $urandom_range(4, 0);
            side       <= SIDE_TAIL;
          end
        end

        default: begin
          if (side_delay > 0) begin
            side_delay <= side_delay - 1;
          end else begin
            pkt_busy <= 1'b0;
            side     <= SIDE_IDLE;
          end
        end
      endcase
    end
  end

  // The held request must not move while the stand-in works on it, and no new
  // request may arrive before the stand-in has gone idle.
  always @(negedge pkt_clk) begin
    if (pkt_rst_sync && (side == SIDE_WORK || side == SIDE_ACK)) begin
      if (req_addr !== taken_addr || req_write !== taken_write || (taken_write && req_wdata !== taken_wdata)) begin
        $display("%t ERROR: request changed while the packet side held it", $realtime);
        errors++;
      end
    end
    if (pkt_rst_sync && side == SIDE_TAIL && req_seen) begin
      $display("%t ERROR: new request met the end of the old one", $realtime);
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // bus monitor

  logic error_first_seen = 1'b0;

  always @(negedge fab_clk) begin
    if (fab_rst_n) begin
      if (error_first_seen && !(hresp && hreadyout)) begin
        $display("%t ERROR: ERROR response not completed in its second cycle", $realtime);
        errors++;
      end
      if (!error_first_seen && hresp && hreadyout) begin
        $display("%t ERROR: second ERROR cycle without a first", $realtime);
        errors++;
      end
      if ((!hreadyout || hresp) && hrdata != 0) begin
        $display("%t ERROR: hrdata not zero outside an OKAY cycle", $realtime);
        errors++;
      end
      error_first_seen = hresp && !hreadyout;
    end else begin
      error_first_seen = 1'b0;
      if (!hreadyout || hresp || hrdata != 0) begin
        $display("%t ERROR: slave not idle in fabric reset", $realtime);
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // transfer list and its expected results

  typedef enum int {EXPECT_MODEL, EXPECT_ERROR, EXPECT_ANY} expect_t;

  logic [1:0]  t_trans [MAX_LIST];
  logic        t_sel   [MAX_LIST];
  logic [16:0] t_addr  [MAX_LIST];
  logic        t_write [MAX_LIST];
  logic [2:0]  t_size  [MAX_LIST];
  logic [31:0] t_wdata [MAX_LIST];
  expect_t     t_expect[MAX_LIST];

  logic [31:0] shadow       [64] = '{default: '0};
  logic        shadow_maybe [64] = '{default: 1'b0};
  logic [31:0] shadow_new   [64];
  logic        status_known = 1'b0;
  logic [1:0]  status_expect;
  logic        packet_down = 1'b0;

  function automatic void fail(input string message);
    $display("%t ERROR: %s", $realtime, message);
    errors++;
  endfunction

  function automatic void complete(input int index, input logic resp, input logic [31:0] data, input int cycles);
    logic [5:0] word;
    logic       okay_expected;

    word = t_addr[index][7:2];
    checked++;

    if (!t_sel[index] || !t_trans[index][1]) begin
      if (resp || cycles != 1 || data != 0) begin
        fail($sformatf("transfer %0d: idle cycle not a zero-wait OKAY", index));
      end
      return;
    end

    if (t_size[index] != 3'd2 || t_addr[index][1:0] != 2'b00) begin
      if (!resp || cycles != 2) begin
        fail($sformatf("transfer %0d: size or alignment not answered with ERROR", index));
      end
      return;
    end

    if (t_addr[index] == STATUS_ADDR) begin
      if (resp || cycles != 1) begin
        fail($sformatf("transfer %0d: STATUS not a zero-wait OKAY", index));
      end else if (!t_write[index] && (data[31:2] != 0 || (status_known && data[1:0] != status_expect))) begin
        fail($sformatf("transfer %0d: STATUS read %h", index, data));
      end
      return;
    end

    if (t_expect[index] == EXPECT_ANY) begin
      if (t_write[index]) begin
        shadow_maybe[word] = 1'b1;
        shadow_new[word]   = t_wdata[index];
      end
      return;
    end

    okay_expected = (t_expect[index] == EXPECT_MODEL) && !packet_down && (t_addr[index][11:8] != 4'hE);
    if (resp == okay_expected) begin
      fail($sformatf("transfer %0d at %h: %s expected", index, t_addr[index], okay_expected ? "OKAY" : "ERROR"));
      return;
    end
    if (resp) begin
      if (t_write[index] && t_expect[index] == EXPECT_ERROR) begin
        shadow_maybe[word] = 1'b1;
        shadow_new[word]   = t_wdata[index];
      end
      return;
    end

    if (t_write[index]) begin
      shadow[word]       = t_wdata[index];
      shadow_maybe[word] = 1'b0;
    end else if (shadow_maybe[word] && (data == shadow[word] || data == shadow_new[word])) begin
      shadow[word]       = data;
      shadow_maybe[word] = 1'b0;
    end else if (data != shadow[word]) begin
      fail($sformatf("transfer %0d: read %h from %h, expected %h", index, data, t_addr[index], shadow[word]));
    end
  endfunction

  // Transfers are issued back to back: the next address phase is on the bus
  // during the current data phase and is taken when hreadyout is high.
  task automatic drive_address(input int index);
    hsel   = t_sel[index];
    haddr  = t_addr[index];
    htrans = t_trans[index];
    hwrite = t_write[index];
    hsize  = t_size[index];
  endtask

  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 17'($urandom);
    hwrite = 1'($urandom);
  endtask

  task automatic run_list(input int count);
    int   address_index = 0;
    int   data_index = -1;
    int   cycles = 0;
    logic ready;
    logic resp;
    logic [31:0] data;

    drive_address(0);
    while (address_index < count || data_index >= 0) begin
      ready = hreadyout;
      resp  = hresp;
      data  = hrdata;
      @(negedge fab_clk);
      cycles++;
      if (ready) begin
        if (data_index >= 0) begin
          complete(data_index, resp, data, cycles);
        end
        data_index = -1;
        if (address_index < count) begin
          data_index = address_index;
          cycles     = 0;
          hwdata     = t_write[address_index] ? t_wdata[address_index] : $urandom;
          address_index++;
        end
        if (address_index < count) begin
          drive_address(address_index);
        end else begin
          drive_idle();
        end
      end
    end
  endtask

  function automatic void set_transfer(input int index, input logic write, input logic [16:0] addr,
                                       input logic [31:0] wdata);
    t_sel[index]    = 1'b1;
    t_trans[index]  = 2'b10;
    t_addr[index]   = addr;
    t_write[index]  = write;
    t_size[index]   = 3'd2;
    t_wdata[index]  = wdata;
    t_expect[index] = EXPECT_MODEL;
  endfunction

  function automatic logic [16:0] packet_addr(input int word);
    logic [16:0] addr;
    addr = {5'($urandom_range(30, 0)), 12'h000} | 17'(word * 4);
    return addr;
  endfunction

  function automatic void random_transfer(input int index);
    int kind;
    kind = $urandom_range(99, 0);
    set_transfer(index, 1'($urandom), packet_addr($urandom_range(15, 0)), $urandom);
    if (kind < 8) begin
      t_trans[index] = 2'($urandom_range(1, 0));
    end else if (kind < 12) begin
      t_sel[index] = 1'b0;
    end else if (kind < 18) begin
      t_size[index] = ($urandom_range(1, 0) == 0) ? 3'd1 : 3'd3;
    end else if (kind < 24) begin
      t_addr[index][1:0] = 2'($urandom_range(3, 1));
    end else if (kind < 30) begin
      t_addr[index] = STATUS_ADDR;
      t_write[index] = 1'b0;
    end else if (kind < 36) begin
      t_addr[index][11:8] = 4'hE;
    end else if (kind < 40) begin
      t_trans[index] = 2'b11;
    end
  endfunction

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge fab_clk);
  endtask

  task automatic pkt_cycles(input int count);
    repeat (count) @(negedge pkt_clk);
  endtask

  // A write is started, the fabric is reset after `delay` cycles, and the
  // first transfer after release is a NONSEQ write in its first cycle.
  task automatic fabric_reset_during(input int delay, input int word);
    logic [16:0] addr;
    logic [31:0] wdata;
    logic        finished;

    addr  = packet_addr(word);
    wdata = $urandom;
    finished = 1'b0;

    @(negedge fab_clk);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(negedge fab_clk);
    drive_idle();
    hwdata = wdata;
    repeat (delay) begin
      @(negedge fab_clk);
      if (hreadyout && !finished) begin
        finished = 1'b1;
        shadow[word] = wdata;
        shadow_maybe[word] = 1'b0;
      end
    end
    if (!finished) begin
      shadow_maybe[word] = 1'b1;
      shadow_new[word]   = wdata;
    end

    #2;
    fab_rst_n = 1'b0;
    fabric_cycles(4);
    fab_rst_n = 1'b1;

    set_transfer(0, 1'b1, packet_addr((word + 1) % 16), $urandom);
    set_transfer(1, 1'b0, addr, '0);
    set_transfer(2, 1'b1, addr, $urandom);
    set_transfer(3, 1'b0, addr, '0);
    run_list(4);
  endtask

  // ---------------------------------------------------------------------------
  // test sequence

  initial begin
    // fabric released first: a packet access gets ERROR, STATUS shows the reset
    pkt_cycles(4);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    status_known  = 1'b1;
    status_expect = 2'b11;
    packet_down   = 1'b1;
    set_transfer(0, 1'b1, packet_addr(3), 32'h5A5A_0003);
    set_transfer(1, 1'b0, STATUS_ADDR, '0);
    run_list(2);
    packet_down = 1'b0;
    pkt_rst_n = 1'b1;
    pkt_cycles(6);

    // NONSEQ write in the first cycle after a fabric reset, then read back
    @(negedge fab_clk);
    #2;
    fab_rst_n = 1'b0;
    fabric_cycles(4);
    fab_rst_n = 1'b1;
    status_expect = 2'b00;
    set_transfer(0, 1'b1, packet_addr(3), 32'hA5A5_0003);
    set_transfer(1, 1'b0, packet_addr(3), '0);
    set_transfer(2, 1'b0, STATUS_ADDR, '0);
    run_list(3);

    // back-to-back random transfers
    for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < 40; i++) begin
        random_transfer(i);
      end
      run_list(40);
    end

    // size and alignment errors back to back
    for (int i = 0; i < 8; i++) begin
      set_transfer(i, i[0], packet_addr(i), $urandom);
      t_size[i] = 3'(i);
      if (i == 2) begin
        t_addr[i][1:0] = 2'b10;
      end
    end
    run_list(8);

    // fabric reset in each step of the handshake
    status_known = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int delay = 0; delay < 18; delay++) begin
        fabric_reset_during(delay, delay % 16);
      end
    end
    for (int i = 0; i < 16; i++) begin
      set_transfer(i, 1'b0, packet_addr(i), '0);
    end
    run_list(16);

    // packet reset while a transfer waits for its acknowledge
    side_min_delay = 60;
    side_max_delay = 60;
    set_transfer(0, 1'b1, packet_addr(5), 32'h1234_5678);
    t_expect[0] = EXPECT_ERROR;
    fork
      run_list(1);
      begin
        fabric_cycles(8);
        pkt_rst_n = 1'b0;
      end
    join
    side_min_delay = 0;
    side_max_delay = 12;

    // in reset: STATUS is served, every packet access gets ERROR
    fabric_cycles(6);
    status_known  = 1'b1;
    status_expect = 2'b11;
    packet_down   = 1'b1;
    set_transfer(0, 1'b0, STATUS_ADDR, '0);
    set_transfer(1, 1'b0, packet_addr(5), '0);
    set_transfer(2, 1'b1, packet_addr(6), $urandom);
    set_transfer(3, 1'b0, STATUS_ADDR, '0);
    set_transfer(4, 1'b1, 17'h1F000, $urandom);
    run_list(5);

    // after release, until the clear
    pkt_rst_n = 1'b1;
    pkt_cycles(3);
    fabric_cycles(4);
    packet_down   = 1'b0;
    status_expect = 2'b01;
    set_transfer(0, 1'b0, STATUS_ADDR, '0);
    set_transfer(1, 1'b0, packet_addr(5), '0);
    set_transfer(2, 1'b1, packet_addr(5), 32'h0BAD_F00D);
    set_transfer(3, 1'b1, STATUS_ADDR, 32'hFFFF_FFFE);
    set_transfer(4, 1'b0, packet_addr(5), '0);
    set_transfer(5, 1'b0, STATUS_ADDR, '0);
    set_transfer(6, 1'b1, STATUS_ADDR, 32'h0000_0003);
    run_list(7);
    status_expect = 2'b00;
    set_transfer(0, 1'b0, STATUS_ADDR, '0);
    run_list(1);

    // packet reset while a read waits, then a random burst straight after
    status_known = 1'b0;
    for (int round = 0; round < 10; round++) begin
      set_transfer(0, 1'b0, packet_addr(round), '0);
      t_expect[0] = EXPECT_ANY;
      fork
        run_list(1);
        begin
          pkt_cycles($urandom_range(12, 1));
          pkt_rst_n = 1'b0;
          pkt_cycles(8);
          pkt_rst_n = 1'b1;
        end
      join
      fabric_cycles(8);
      for (int i = 0; i < 20; i++) begin
        random_transfer(i);
      end
      run_list(20);
    end

    fabric_cycles(20);
    if (errors == 0 && checked > 1000) begin
      $display("pcl_ahb_tb: %0d transfers checked: PASS", checked);
      $finish;
    end else begin
      $display("pcl_ahb_tb: %0d transfers checked, %0d errors: FAIL", checked, errors);
      $fatal(1);
    end
  end

  initial begin
    #5ms;
    $display("pcl_ahb_tb: timeout: FAIL");
    $fatal(1);
  end

endmodule
