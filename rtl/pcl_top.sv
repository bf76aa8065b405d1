// Cressida-PCL top level.
// Both resets also reach synchronous logic on purpose: fab_rst_n is
// synchronized into the packet domain to clear the staged pieces, and rst_n
// disables the assertions.
// The number of search slices, 1 or 2, comes from the define PCL_NUM_SLICES, which the design description
// of a derivative sets for the RTL and the bench alike (the bench overrides no parameter); 2 without it.
`ifndef PCL_NUM_SLICES
`define PCL_NUM_SLICES 2
`endif
// verilator lint_off SYNCASYNCNET
module pcl_top #(
  parameter int NUM_SLICES = `PCL_NUM_SLICES
) (
  // clocks and resets
  input  logic         pkt_clk,
  input  logic         pkt_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // header in
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [511:0] hdr_data,
  input  logic [4:0]   hdr_port,
  input  logic [13:0]  hdr_len,

  // verdict out
  output logic         vd_valid,
  output logic         vd_hit,
  output logic [11:0]  vd_rule,
  output logic [7:0]   vd_tag,
  output logic [1:0]   vd_action,
  output logic [1:0]   vd_color,

  // frame-data bus
  input  logic [287:0] fd_in,
  output logic [287:0] fd_out,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [16:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  import pcl_pkg::*;

  // packet-domain reset
  logic rst_n;

  pcl_reset_sync u_reset_sync (
    .clk       (pkt_clk),
    .rst_n_in  (pkt_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // frame-data bus
  pcl_fd_pipe u_fd_pipe (
    .clk    (pkt_clk),
    .fd_in  (fd_in),
    .fd_out (fd_out)
  );

  // header input and slot control
  slot_t        s0_slot;
  logic [511:0] s0_data;
  logic [4:0]   s0_port;
  logic [13:0]  s0_len;
  logic         time_start;
  logic         cmd_request;
  logic         cmd_taken;

  pcl_hdr_in u_hdr_in (
    .clk         (pkt_clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .hdr_port    (hdr_port),
    .hdr_len     (hdr_len),
    .cmd_request (cmd_request),
    .cmd_taken   (cmd_taken),
    .s0_slot     (s0_slot),
    .s0_data     (s0_data),
    .s0_port     (s0_port),
    .s0_len      (s0_len),
    .time_start  (time_start)
  );

  // key extraction
  logic [255:0] s2_key_d;

  pcl_extract u_extract (
    .clk      (pkt_clk),
    .s0_data  (s0_data),
    .s0_port  (s0_port),
    .s0_len   (s0_len),
    .s2_key_d (s2_key_d)
  );

  // control pipeline
  cmd_t                  cmd_kind;
  logic                  cmd_slice;
  logic [8:0]            cmd_addr;
  logic [1:0]            cmd_lane;
  logic                  cmd_bucket;
  logic [127:0]          cmd_data;
  logic                  cmd_done;
  logic                  s2_hdr_d;
  logic                  root_switch_d;
  logic [NUM_SLICES-1:0] wr_l1_d;
  logic [NUM_SLICES-1:0] wr_l2_d;
  logic [NUM_SLICES-1:0] wr_rule_d;
  logic                  s10_hdr;
  logic                  s10_switch;
  logic                  s15_hdr;
  logic                  s11_meter;
  logic [8:0]            s11_profile;
  pol_op_t               s11_op;
  logic [8:0]            s11_index;
  logic [13:0]           s11_len;

  pcl_slot_pipe #(
    .NUM_SLICES (NUM_SLICES)
  ) u_slot_pipe (
    .clk           (pkt_clk),
    .rst_n         (rst_n),
    .s0_slot       (s0_slot),
    .s0_len        (s0_len),
    .cmd_kind      (cmd_kind),
    .cmd_slice     (cmd_slice),
    .cmd_addr      (cmd_addr),
    .cmd_done      (cmd_done),
    .s2_hdr_d      (s2_hdr_d),
    .root_switch_d (root_switch_d),
    .wr_l1_d       (wr_l1_d),
    .wr_l2_d       (wr_l2_d),
    .wr_rule_d     (wr_rule_d),
    .s10_hdr       (s10_hdr),
    .s10_switch    (s10_switch),
    .s11_meter     (s11_meter),
    .s11_profile   (s11_profile),
    .s15_hdr       (s15_hdr),
    .s11_op        (s11_op),
    .s11_index     (s11_index),
    .s11_len       (s11_len)
  );

  // BIST bus
  logic                  bist_men;
  logic                  bist_wen;
  logic                  bist_ren;
  logic [8:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_check;
  logic                  bist_expect;
  logic [NUM_MACROS-1:0] bist_fail;
  logic [NUM_MACROS-1:0] bist_fail_map;

  // search slices
  logic [NUM_SLICES-1:0][22:0] root_staged;
  logic [NUM_SLICES-1:0][22:0] root_live;
  logic [NUM_SLICES-1:0]       s10_hit;
  logic [NUM_SLICES-1:0][10:0] s10_rule;
  logic [NUM_SLICES-1:0][8:0]  s10_profile;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    pcl_slice #(
      .SLICE (s)
    ) u_slice (
      .clk           (pkt_clk),
      .rst_n         (rst_n),
      .s2_key_d      (s2_key_d),
      .s2_hdr_d      (s2_hdr_d),
      .root_switch_d (root_switch_d),
      .wr_l1_d       (wr_l1_d[s]),
      .wr_l2_d       (wr_l2_d[s]),
      .wr_rule_d     (wr_rule_d[s]),
      .cmd_addr      (cmd_addr),
      .cmd_lane      (cmd_lane),
      .cmd_data      (cmd_data),
      .root_staged   (root_staged[s]),
      .root_live     (root_live[s]),
      .s10_hit       (s10_hit[s]),
      .s10_rule      (s10_rule[s]),
      .s10_profile   (s10_profile[s]),
      .bist_en       (mbist_en),
      .bist_men      (bist_men),
      .bist_wen      (bist_wen),
      .bist_ren      (bist_ren),
      .bist_addr     (bist_addr),
      .bist_data     (bist_data),
      .bist_check    (bist_check),
      .bist_expect   (bist_expect),
      .bist_fail     (bist_fail[10*s +: 10])
    );
  end

  if (NUM_SLICES == 1) begin : g_no_slice1
    assign bist_fail[19:10] = '0;
  end

  // slice select and verdict
  logic        enable;
  logic [7:0]  default_tag;
  logic [1:0]  default_action;
  logic [11:0] split_staged;
  logic [11:0] split_live;
  logic [1:0]  s16_color;
  logic [7:0]  s16_tag;
  logic [1:0]  s16_action;

  pcl_verdict #(
    .NUM_SLICES (NUM_SLICES)
  ) u_verdict (
    .clk            (pkt_clk),
    .rst_n          (rst_n),
    .s10_hit        (s10_hit),
    .s10_rule       (s10_rule),
    .s10_profile    (s10_profile),
    .s10_hdr        (s10_hdr),
    .s10_switch     (s10_switch),
    .s15_hdr        (s15_hdr),
    .enable         (enable),
    .default_tag    (default_tag),
    .default_action (default_action),
    .split_staged   (split_staged),
    .split_live     (split_live),
    .s11_meter      (s11_meter),
    .s11_profile    (s11_profile),
    .s16_color      (s16_color),
    .s16_tag        (s16_tag),
    .s16_action     (s16_action),
    .vd_valid       (vd_valid),
    .vd_hit         (vd_hit),
    .vd_rule        (vd_rule),
    .vd_tag         (vd_tag),
    .vd_action      (vd_action),
    .vd_color       (vd_color)
  );

  // policer
  pcl_policer u_policer (
    .clk         (pkt_clk),
    .rst_n       (rst_n),
    .time_start  (time_start),
    .s11_op      (s11_op),
    .s11_index   (s11_index),
    .s11_len     (s11_len),
    .cmd_data    (cmd_data[63:0]),
    .cmd_bucket  (cmd_bucket),
    .s16_color   (s16_color),
    .s16_tag     (s16_tag),
    .s16_action  (s16_action),
    .bist_en     (mbist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[22:20])
  );

  // memory BIST
  pcl_mbist u_mbist (
    .clk         (pkt_clk),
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
    .done        (mbist_done),
    .fail        (mbist_fail),
    .fail_map    (bist_fail_map)
  );

  // AHB slave on the fabric clock
  logic        req;
  logic        req_write;
  logic [16:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        pkt_busy;

  pcl_ahb u_ahb (
    .clk          (fab_clk),
    .rst_n        (fab_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hrdata       (ahb_hrdata),
    .hresp        (ahb_hresp),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_rdata    (ack_rdata),
    .pkt_busy     (pkt_busy),
    .pkt_in_reset (!rst_n)
  );

  // packet-domain registers
  pcl_regs #(
    .NUM_SLICES (NUM_SLICES)
  ) u_regs (
    .clk            (pkt_clk),
    .rst_n          (rst_n),
    .fab_rst_n      (fab_rst_n),
    .mbist_en       (mbist_en),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr[16:2]),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .pkt_busy       (pkt_busy),
    .cmd_request    (cmd_request),
    .cmd_taken      (cmd_taken),
    .cmd_done       (cmd_done),
    .cmd_kind       (cmd_kind),
    .cmd_slice      (cmd_slice),
    .cmd_addr       (cmd_addr),
    .cmd_lane       (cmd_lane),
    .cmd_bucket     (cmd_bucket),
    .cmd_data       (cmd_data),
    .root_staged    (root_staged),
    .root_live      (root_live),
    .split_staged   (split_staged),
    .split_live     (split_live),
    .enable         (enable),
    .default_tag    (default_tag),
    .default_action (default_action),
    .bist_done      (mbist_done),
    .bist_fail      (mbist_fail),
    .bist_fail_map  (bist_fail_map),
    .hdr_event      (s0_slot == SLOT_HDR),
    .hit_event      (vd_hit),
    .red_event      (vd_valid && (vd_color == 2'd2))
  );

  // Scan is stitched later in the flow, so the chains are open here, and the
  // request address is word aligned.
  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in, req_addr[1:0]};
  assign scan_out      = '0;

endmodule
