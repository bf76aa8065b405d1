// Scan shift through all sixteen chains of the stitched netlist.
`timescale 1ns/1ps

module pcl_scan_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 50.0;

  // Shift clock: both clocks in phase, as the tester drives them
  logic         shift_clock = 1'b0;
  logic         pkt_clk;
  logic         fab_clk;
  logic         pkt_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;

  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [511:0] hdr_data = '0;
  logic [4:0]   hdr_port = '0;
  logic [13:0]  hdr_len = '0;

  logic         vd_valid;
  logic         vd_hit;
  logic [11:0]  vd_rule;
  logic [7:0]   vd_tag;
  logic [1:0]   vd_action;
  logic [1:0]   vd_color;

  logic [287:0] fd_in = '0;
  logic [287:0] fd_out;

  logic         ahb_hsel = 1'b0;
  logic [16:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         mbist_en = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  assign pkt_clk = shift_clock;
  assign fab_clk = shift_clock;

  pcl_top dut (.*);

  // Chain lengths and the pattern
  int lengths[CHAINS];
  int pattern_bits = 256;
  int longest = 0;
  bit sent[CHAINS][$];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
  end

  // Each chain gets its own pseudo-random sequence, led by a few fixed bits
  function automatic bit next_bit(int chain, int cycle, ref logic [31:0] state);
    if (cycle < 8) return (cycle % 4) < 2;
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state[0];
  endfunction

  int errors = 0;
  int checked = 0;
  logic [31:0] lfsr[CHAINS];

  // Shift: scan_in changes and scan_out is sampled while the clock is low
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value;
        automatic int delay = cycle - lengths[chain];
        if (delay >= 0 && delay < pattern_bits) begin
          checked++;
          if (scan_out[chain] !== sent[chain][delay]) begin
            errors++;
            if (errors <= 20)
              $display("SCAN chain %0d shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][delay]);
          end
        end
        value = next_bit(chain, cycle, lfsr[chain]);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(SHIFT_PERIOD / 4) shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2) shift_clock = 1'b0;
    end
    #(SHIFT_PERIOD / 4);
    $display("SCAN %0d chains of %0d flops at most, %0d bits compared, %0d errors", CHAINS, longest, checked, errors);
    if (errors == 0 && checked == CHAINS * pattern_bits) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
