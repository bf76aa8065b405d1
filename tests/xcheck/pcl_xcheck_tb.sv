// Four-state check: no control output is unknown once both resets have acted.
`timescale 1ns/1ps

module pcl_xcheck_tb;

  localparam real PKT_PERIOD = 8.0;
  localparam real FAB_PERIOD = 12.5;

  // Minimum reset lengths, in cycles of each clock
  localparam int PKT_RESET_PKT_CYCLES = 8;
  localparam int PKT_RESET_FAB_CYCLES = 4;
  localparam int FAB_RESET_FAB_CYCLES = 4;
  localparam int FAB_RESET_PKT_CYCLES = 4;

  // The packet domain leaves reset up to three edges after the pin
  localparam int RELEASE_EDGES = 3;

  logic         pkt_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         pkt_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;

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

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         mbist_en = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  pcl_top dut (.*);

  always #(PKT_PERIOD / 2) pkt_clk = !pkt_clk;
  always #(FAB_PERIOD / 2) fab_clk = !fab_clk;

  int  cycles = 1000;
  int  unknown_count = 0;
  bit  pkt_checking = 1'b0;
  bit  fab_checking = 1'b0;

  task automatic unknown(string name, int cycle);
    unknown_count++;
    if (unknown_count <= 20) $display("XCHECK unknown %s at packet cycle %0d", name, cycle);
  endtask

  // The RTL's assertions read table words that nothing has written here, so they
  // are switched off; the functional testbench runs them with loaded tables.
  initial $assertoff(0, dut);

  // Resets at their minimum length, held together from time zero
  function automatic real longer(real first, real second);
    return first > second ? first : second;
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    fork
      begin
        #(longer(PKT_RESET_PKT_CYCLES * PKT_PERIOD, PKT_RESET_FAB_CYCLES * FAB_PERIOD));
        pkt_rst_n = 1'b1;
        repeat (RELEASE_EDGES + 1) @(posedge pkt_clk);
        pkt_checking = 1'b1;
      end
      begin
        #(longer(FAB_RESET_FAB_CYCLES * FAB_PERIOD, FAB_RESET_PKT_CYCLES * PKT_PERIOD));
        fab_rst_n = 1'b1;
        @(posedge fab_clk);
        fab_checking = 1'b1;
      end
    join
  end

  // Packet-domain outputs, sampled mid-cycle
  int pkt_cycle = 0;
  int ready_cycle = 0;
  always @(negedge pkt_clk) begin
    if (pkt_checking) begin
      pkt_cycle++;
      if ($isunknown(hdr_ready)) unknown("hdr_ready", pkt_cycle);
      if (hdr_ready === 1'b1 && ready_cycle == 0) ready_cycle = pkt_cycle;
      if ($isunknown(vd_valid)) unknown("vd_valid", pkt_cycle);
      if ($isunknown(mbist_done)) unknown("mbist_done", pkt_cycle);
      if ($isunknown(mbist_fail)) unknown("mbist_fail", pkt_cycle);
      if (vd_valid === 1'b0 && $isunknown({vd_hit, vd_rule, vd_tag, vd_action, vd_color}))
        unknown("vd_* while vd_valid is low", pkt_cycle);
    end
  end

  // Fabric-domain outputs
  always @(negedge fab_clk) begin
    if (fab_checking) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", pkt_cycle);
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", pkt_cycle);
    end
  end

  // Reset lengths as applied
  always @(posedge pkt_rst_n) $display("XCHECK pkt_rst_n released at %0.1f ns", $realtime);
  always @(posedge fab_rst_n) $display("XCHECK fab_rst_n released at %0.1f ns", $realtime);

  initial begin
    wait (pkt_checking && fab_checking);
    repeat (cycles) @(negedge pkt_clk);
    #1;
    $display("XCHECK %0d packet cycles sampled, %0d unknown control outputs, hdr_ready high from cycle %0d",
             pkt_cycle, unknown_count, ready_cycle);
    if (pkt_cycle < cycles || unknown_count > 0) $display("XCHECK FAIL");
    else $display("XCHECK PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(PKT_PERIOD * (cycles + 200));
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
