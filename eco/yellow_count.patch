diff --git a/rtl/pcl_regs.sv b/rtl/pcl_regs.sv
index f2d9be3..e7788c4 100644
--- a/rtl/pcl_regs.sv
+++ b/rtl/pcl_regs.sv
@@ -51,7 +51,8 @@ module pcl_regs #(
   // counter events
   input  logic                        hdr_event,
   input  logic                        hit_event,
-  input  logic                        red_event
+  input  logic                        red_event,
+  input  logic                        yellow_event
 );
 
   import pcl_pkg::*;
@@ -75,6 +76,7 @@ module pcl_regs #(
   localparam logic [4:0] REG_HDR_COUNT   = 5'h10;
   localparam logic [4:0] REG_HIT_COUNT   = 5'h11;
   localparam logic [4:0] REG_RED_COUNT   = 5'h12;
+  localparam logic [4:0] REG_YELLOW_COUNT = 5'h13;
 
   localparam bit TWO_SLICES = (NUM_SLICES == 2);
 
@@ -101,6 +103,7 @@ module pcl_regs #(
   logic [31:0] hdr_count;
   logic [31:0] hit_count;
   logic [31:0] red_count;
+  logic [31:0] yellow_count;
 
   // crossings
   pcl_sync #(
@@ -248,6 +251,9 @@ module pcl_regs #(
       REG_RED_COUNT: begin
         reg_value = red_count;
       end
+      REG_YELLOW_COUNT: begin
+        reg_value = yellow_count;
+      end
       default: begin
         reg_defined = 1'b0;
       end
@@ -488,6 +494,13 @@ module pcl_regs #(
     .count       (red_count)
   );
 
+  pcl_counter u_yellow_count (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .count_event (yellow_event),
+    .count       (yellow_count)
+  );
+
   // The command fields must hold while a table slot is in the pipeline.
   property command_held;
     @(posedge clk) disable iff (rst_n !== 1'b1) (state == WAIT_SLOT) && !cmd_done |=> $stable(cmd_data) && $stable(cmd_kind) && $stable(cmd_addr);
diff --git a/rtl/pcl_top.sv b/rtl/pcl_top.sv
index 004bc2a..853a292 100644
--- a/rtl/pcl_top.sv
+++ b/rtl/pcl_top.sv
@@ -369,7 +369,8 @@ module pcl_top #(
     .bist_fail_map  (bist_fail_map),
     .hdr_event      (s0_slot == SLOT_HDR),
     .hit_event      (vd_hit),
-    .red_event      (vd_valid && (vd_color == 2'd2))
+    .red_event      (vd_valid && (vd_color == 2'd2)),
+    .yellow_event   (vd_valid && (vd_color == 2'd1))
   );
 
   // Scan is stitched later in the flow, so the chains are open here, and the
diff --git a/tb/pcl_tb.sv b/tb/pcl_tb.sv
index 684e2a2..128138d 100644
--- a/tb/pcl_tb.sv
+++ b/tb/pcl_tb.sv
@@ -197,6 +197,7 @@ module pcl_tb;
   longint  accepted_since_reset;
   longint  hits_since_reset;
   longint  reds_since_reset;
+  longint  yellows_since_reset;
   longint  verdicts_total;
   int      latency_min;
   int      latency_max;
@@ -453,6 +454,7 @@ module pcl_tb;
     verdicts_total++;
     if (vd_hit) hits_since_reset++;
     if (vd_color == 2'd2) reds_since_reset++;
+    if (vd_color == 2'd1) yellows_since_reset++;
     if (entry.lenient) return;
     if (seen === entry.expected[24:0]) return;
     if (entry.has_alternative && seen === entry.alternative[24:0]) begin
@@ -599,6 +601,7 @@ module pcl_tb;
     accepted_since_reset = 0;
     hits_since_reset = 0;
     reds_since_reset = 0;
+    yellows_since_reset = 0;
     verdicts_total = 0;
     latency_min = 1000;
     latency_max = -1;
@@ -784,6 +787,7 @@ module pcl_tb;
         accepted_since_reset = 0;
         hits_since_reset = 0;
         reds_since_reset = 0;
+        yellows_since_reset = 0;
         nonrefresh = 0;
       end
     end
@@ -1127,7 +1131,7 @@ module pcl_tb;
                           edge_now < pkt_rise_edge + 4000);
       end
       REG_BIST_FAIL: data = '0;
-      REG_HDR_COUNT, REG_HIT_COUNT, REG_RED_COUNT: check = 1'b0;
+      REG_HDR_COUNT, REG_HIT_COUNT, REG_RED_COUNT, REG_YELLOW_COUNT: check = 1'b0;
       default: return domain == DOMAIN_UNSURE ? RESP_ANY : RESP_ERROR;
     endcase
     if (domain == DOMAIN_RESET && offset != REG_ID && offset != REG_CONFIG) return RESP_ERROR;
@@ -1367,6 +1371,7 @@ module pcl_tb;
     read_expect(register_address(REG_HDR_COUNT), 32'(accepted_since_reset), "HDR_COUNT");
     read_expect(register_address(REG_HIT_COUNT), 32'(hits_since_reset), "HIT_COUNT");
     read_expect(register_address(REG_RED_COUNT), 32'(reds_since_reset), "RED_COUNT");
+    read_expect(register_address(REG_YELLOW_COUNT), 32'(yellows_since_reset), "YELLOW_COUNT");
     traffic_hold = hold;
   endtask
 
@@ -2005,14 +2010,14 @@ module pcl_tb;
 
     // read-only registers refuse writes and keep their value
     offsets = '{REG_ID, REG_CONFIG, REG_ROOT0_LIVE, REG_ROOT1_LIVE, REG_SPLIT_LIVE, REG_BIST_STATUS,
-                REG_BIST_FAIL, REG_HDR_COUNT, REG_HIT_COUNT, REG_RED_COUNT};
+                REG_BIST_FAIL, REG_HDR_COUNT, REG_HIT_COUNT, REG_RED_COUNT, REG_YELLOW_COUNT};
     foreach (offsets[i]) begin
       write(register_address(offsets[i]), 32'hFFFF_FFFF, "read-only register");
       read(register_address(offsets[i]), "read-only register");
     end
 
     // undefined and unmapped addresses
-    offsets = '{'h1F02C, 'h1F03C, 'h1F04C, 'h1F050, 'h1F054, 'h1F100, 'h1FFFC, 'h16000, 'h18000, 'h1E000, 'h1EFFC};
+    offsets = '{'h1F02C, 'h1F03C, 'h1F050, 'h1F054, 'h1F100, 'h1FFFC, 'h16000, 'h18000, 'h1E000, 'h1EFFC};
     foreach (offsets[i]) begin
       write(17'(offsets[i]), 32'h1, "unmapped");
       read(17'(offsets[i]), "unmapped");
@@ -2324,6 +2329,105 @@ module pcl_tb;
 
     probe_base_rules();
     check_counters();
+    yellow_count_reset();
+  endtask
+
+  // ------------------------------------------------------------------
+  // YELLOW_COUNT against colors and the packet reset
+
+  // Policers 302 to 304 give one color each: green with every rate and burst at the maximum,
+  // yellow with no committed burst, red with no burst at all. Frames of color 3 miss every rule.
+  // The source MAC has its top bit set so that the half-MAC rule of slice 1 does not match.
+  localparam logic [47:0] MAC_COLOR = MAC_PROBE | 48'h400;
+
+  int color_sent [0:3];
+
+  function automatic logic [511:0] color_frame(int color);
+    return l2_frame(MAC_COLOR | 48'(color), 48'h8200_0000_0009, 16'h1234, -1);
+  endfunction
+
+  task automatic load_color_rules();
+    write_profile(302, profile_word(255, 15, 255, 15, 255, 15, 255, 15, 8'h4A, 2'd0, 2'd1, 2'd2));
+    write_profile(303, profile_word(0, 0, 255, 15, 0, 0, 255, 15, 8'h4B, 2'd0, 2'd1, 2'd2));
+    write_profile(304, profile_word(0, 0, 0, 0, 0, 0, 0, 0, 8'h4C, 2'd0, 2'd1, 2'd2));
+    write_rule(0, PROBE_ROW, PROBE_LANE, l2_rule(6, 302, MAC_COLOR, 1'b0, 48));
+    write_rule(1, 7, 2, l2_rule(2, 303, MAC_COLOR | 48'd1, 1'b0, 48));
+    write_rule(1, 7, 3, l2_rule(3, 304, MAC_COLOR | 48'd2, 1'b0, 48));
+  endtask
+
+  // Frames of at most 255 bytes keep the green and yellow policers' peak buckets from running
+  // dry, so each frame gets the color of its policer whatever the gaps.
+  task automatic send_colors(int headers, int max_gap);
+    longint yellows, reds;
+    int color;
+    yellows = yellows_since_reset;
+    reds = reds_since_reset;
+    color_sent = '{default: 0};
+    for (int i = 0; i < headers; i++) begin
+      color = test_range(0, 3);
+      color_sent[color]++;
+      queue_header(color_frame(color), 14'(test_range(40, 255)), test_range(0, max_gap));
+    end
+    drain();
+    if (yellows_since_reset - yellows != color_sent[1] || reds_since_reset - reds != color_sent[2])
+      fail($sformatf("bench: %0d yellow and %0d red frames sent, %0d and %0d verdicts seen", color_sent[1],
+                     color_sent[2], yellows_since_reset - yellows, reds_since_reset - reds));
+  endtask
+
+  task automatic yellow_count_reset();
+    int id, refused, served;
+    longint start;
+    realtime first_address;
+
+    load_color_rules();
+    send_colors(200, 0);
+    send_colors(200, 3);
+    check_counters();
+
+    // packet reset in mid-count, with yellow verdicts in flight and a read waiting on the packet side
+    start = accepted_since_reset;
+    for (int i = 0; i < 300; i++) send(color_frame(1), 5'd7, 14'd64, 0);
+    while (accepted_since_reset < start + 150) @(negedge pkt_clk);
+    note($sformatf("packet reset with %0d yellow verdicts counted", yellows_since_reset));
+    issue_read(id, register_address(REG_YELLOW_COUNT), "YELLOW_COUNT cut by the reset");
+    ahb.wait_address(id);
+    pkt_reset_assert();
+    ahb.wait_done(id);
+    wait_pkt(pkt_reset_cycles);
+    if (!ahb.idle()) fail("bench: bus still busy at the end of the packet reset");
+    pkt_reset_release();
+
+    // The pin rises at a falling edge of pkt_clk, and the master drives only at falling edges of
+    // fab_clk, so the earliest read has its address phase at the next one and is sampled at the
+    // rising edge after it. The release has not reached the bus side yet, so the read may get ERROR.
+    // Reads follow until the release has surely arrived, and every one served must read 0.
+    refused = 0;
+    served = 0;
+    first_address = 0;
+    do begin
+      id = issue('{1'b0, register_address(REG_YELLOW_COUNT), 32'd0, "YELLOW_COUNT right after the reset", RESP_ANY,
+                   3'd2, HTRANS_NONSEQ, 1'b0, 1'b1, 1'b1});
+      ahb.wait_done(id);
+      if (first_address == 0) first_address = ahb.result_address_time[id];
+      if (ahb.result_resp[id] == RESP_OKAY) served++;
+      else if (served > 0) fail("YELLOW_COUNT refused after a read had been served since the reset");
+      else refused++;
+    end while (packet_domain() != DOMAIN_NORMAL);
+    note($sformatf("YELLOW_COUNT after the reset: first read sampled %0.1f ns after the pin rose, %0d refused, %0d served",
+                   first_address - pkt_rise_time, refused, served));
+    if (first_address - pkt_rise_time > 1.5 * fab_period)
+      fail($sformatf("bench: the first read after the reset was sampled %0.1f ns after the pin rose",
+                     first_address - pkt_rise_time));
+    read_expect(register_address(REG_YELLOW_COUNT), 32'd0, "YELLOW_COUNT before the sweep ends");
+
+    // The frames held over the reset see CTRL cleared and get the default verdict, color 3.
+    wait_ready();
+    check_counters();
+    program_registers();
+    send_colors(300, 2);
+    check_counters();
+    if (yellows_since_reset != color_sent[1])
+      fail($sformatf("bench: %0d yellow verdicts since the reset, %0d sent", yellows_since_reset, color_sent[1]));
   endtask
 
   task automatic test_reset_fab();
@@ -2419,7 +2523,7 @@ module pcl_tb;
     background_start(1);
     repeat (test_range(100, 900)) begin
       @(negedge fab_clk);
-      if (ahb.idle() && test_random() % 3 == 0) issue_read(id, register_address(REG_HDR_COUNT + 4 * test_range(0, 2)));
+      if (ahb.idle() && test_random() % 3 == 0) issue_read(id, register_address(REG_HDR_COUNT + 4 * test_range(0, 3)));
     end
     both_reset_pulse();
     recover_after_reset();
@@ -2602,7 +2706,7 @@ module pcl_tb;
     logic [127:0] rule;
     logic [15:0] stamp;
     longint first;
-    int red_headers;
+    int red_headers, yellow_headers;
 
     load_base_tables();
     background_start(2);
@@ -2718,6 +2822,16 @@ module pcl_tb;
     drain();
     if (reds_since_reset != 524288)
       fail($sformatf("%0d red verdicts since the reset, expected 524,288", reds_since_reset));
+
+    // YELLOW_COUNT past 16 bits
+    // With a peak burst and rate but no committed burst, every header of policer 300 is yellow.
+    write_profile(300, profile_word(0, 0, 255, 15, 0, 0, 255, 15, 8'h3A, 2'd0, 2'd1, 2'd3));
+    yellow_headers = 65536 - int'(yellows_since_reset);
+    for (int i = 0; i < yellow_headers; i++)
+      queue_header(l2_frame(fill_mac, 48'h0200_0000_0009, 16'h1234, -1), 14'd64, 0);
+    drain();
+    if (yellows_since_reset != 65536)
+      fail($sformatf("%0d yellow verdicts since the reset, expected 65,536", yellows_since_reset));
     check_counters();
   endtask
 
diff --git a/tb/pcl_tb_counters.sv b/tb/pcl_tb_counters.sv
index 94024de..41aee8e 100644
--- a/tb/pcl_tb_counters.sv
+++ b/tb/pcl_tb_counters.sv
@@ -13,7 +13,8 @@ module pcl_tb_counters;
   localparam int HDR = 0;
   localparam int HIT = 1;
   localparam int RED = 2;
-  localparam int COUNTERS = 3;
+  localparam int YELLOW = 3;
+  localparam int COUNTERS = 4;
 
   localparam int ROW = 5;
   localparam int MISS = 3;
@@ -135,6 +136,7 @@ module pcl_tb_counters;
       HDR: return 1'b1;
       HIT: return color != MISS;
       RED: return color == 2;
+      YELLOW: return color == 1;
       default: return 1'b0;
     endcase
   endfunction
@@ -144,6 +146,7 @@ module pcl_tb_counters;
       HDR: return REG_HDR_COUNT;
       HIT: return REG_HIT_COUNT;
       RED: return REG_RED_COUNT;
+      YELLOW: return REG_YELLOW_COUNT;
       default: return -1;
     endcase
   endfunction
@@ -153,6 +156,7 @@ module pcl_tb_counters;
       HDR: return "HDR_COUNT";
       HIT: return "HIT_COUNT";
       RED: return "RED_COUNT";
+      YELLOW: return "YELLOW_COUNT";
       default: return "?";
     endcase
   endfunction
@@ -171,6 +175,7 @@ module pcl_tb_counters;
       HDR: `PCL_DEPOSIT(dut.u_regs.u_hdr_count)
       HIT: `PCL_DEPOSIT(dut.u_regs.u_hit_count)
       RED: `PCL_DEPOSIT(dut.u_regs.u_red_count)
+      YELLOW: `PCL_DEPOSIT(dut.u_regs.u_yellow_count)
       default: fail($sformatf("bench: no counter %0d", counter));
     endcase
     expected[counter] = value;
diff --git a/tb/pcl_tb_pkg.sv b/tb/pcl_tb_pkg.sv
index bb2d6f5..fb0cb9e 100644
--- a/tb/pcl_tb_pkg.sv
+++ b/tb/pcl_tb_pkg.sv
@@ -36,6 +36,7 @@ package pcl_tb_pkg;
   localparam int REG_HDR_COUNT   = 'h40;
   localparam int REG_HIT_COUNT   = 'h44;
   localparam int REG_RED_COUNT   = 'h48;
+  localparam int REG_YELLOW_COUNT = 'h4C;
 
   localparam logic [31:0] ID_VALUE = 32'h50434C01;
 
