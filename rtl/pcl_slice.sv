// Cut-tree search slice. A header's key walks the root register, the level-1
// table and the level-2 table, each cut giving the next entry, until a leaf
// names a rule row. The four lanes then compare the row's rules with the key
// and the lowest matching rule number wins. Each *_d input is combinational
// in the cycle ending one edge before the edge named beside it. The root cut
// is taken from the key in stage 2, and the level-1 and level-2 cuts register
// base and cut apart, so their adds move into the next, shorter stage.
module pcl_slice #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int SLICE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst_n,

  // key and header marker, registered here at edge 2
  input  logic [255:0] s2_key_d,
  input  logic         s2_hdr_d,

  // table-write slot strobes
  input  logic         root_switch_d,   // edge 3: root loads root_staged
  input  logic         wr_l1_d,         // edge 3: level-1 word written
  input  logic         wr_l2_d,         // edge 5: level-2 word written
  input  logic         wr_rule_d,       // edge 8: both banks of one lane written

  // staged command, stable from slot entry until the slot leaves stage 16
  input  logic [8:0]   cmd_addr,
  input  logic [1:0]   cmd_lane,
  input  logic [127:0] cmd_data,
  input  logic [22:0]  root_staged,
  output logic [22:0]  root_live,

  // slice result, registered at edge 10
  output logic         s10_hit,
  output logic [10:0]  s10_rule,
  output logic [8:0]   s10_profile,

  // memory BIST
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [9:0]   bist_fail
);

  localparam int KEY_BITS      = 246;
  localparam int LANE_KEY_BITS = 245;
  localparam int LANES         = 4;
  localparam int PAIRS         = 2;

  localparam logic [1:0] NODE_INNER = 2'd1;
  localparam logic [1:0] NODE_LEAF  = 2'd2;

  // The flops that drive macro pins take the reset as a synchronous clear.
  logic sync_clear;

  assign sync_clear = !rst_n;

  // Lanes 0 and 2 sit in the north macro row and take the north key and row
  // copies; lanes 1 and 3 sit in the south row.
  function automatic int pair_of(input int lane);
    return lane % 2;
  endfunction

  // key and slot markers at edge 2
  logic [KEY_BITS-1:0] s2_key;
  logic                s2_hdr;
  logic                s2_wr_l1;
  logic                s2_switch;

  always_ff @(posedge clk) begin
    s2_key <= s2_key_d[KEY_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (sync_clear) begin
      s2_hdr   <= 1'b0;
      s2_wr_l1 <= 1'b0;
    end else begin
      s2_hdr   <= s2_hdr_d;
      s2_wr_l1 <= wr_l1_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_switch <= 1'b0;
    end else begin
      s2_switch <= root_switch_d;
    end
  end

  // The root register feeds the level-1 address, so it is cleared
  // synchronously like the macro enables. root_ahead is the same register one
  // edge earlier, for the root cut in stage 2. root_staged holds from the
  // switch slot's entry, so both load the same value.
  logic [13:2] root_ahead;

  always_ff @(posedge clk) begin
    if (sync_clear) begin
      root_live <= '0;
    end else if (s2_switch) begin
      root_live <= root_staged;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_clear) begin
      root_ahead <= '0;
    end else if (root_switch_d) begin
      root_ahead <= root_staged[13:2];
    end
  end

  // root cut, stage 2
  // A level-1 write takes a zero cut, so its entry is its own address.
  logic [8:0] root_cut;
  logic [8:0] s2_root_cut;

  pcl_node_cut #(
    .MAX_WIDTH (9)
  ) u_root_cut (
    .key    (s2_key_d[KEY_BITS-1:0]),
    .offset (root_ahead[9:2]),
    .width  (root_ahead[13:10]),
    .cut    (root_cut)
  );

  always_ff @(posedge clk) begin
    s2_root_cut <= wr_l1_d ? 9'd0 : root_cut;
  end

  // The write slot reuses the cut: a zero-width node whose base is the write
  // entry puts that entry on the address without a mux after the adder.
  // Likewise a walk that has already found its leaf passes its row through
  // the later cuts.

  // root entry, stage 3
  logic [8:0] l1_entry;
  logic [8:0] root_base;
  logic       root_inner;
  logic       root_leaf;
  logic       l1_read;

  // Bits 63:23 of a node word are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] l1_word;
  logic [63:0] l2_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign root_inner = (root_live[1:0] == NODE_INNER);
  assign root_leaf  = (root_live[1:0] == NODE_LEAF);
  assign root_base  = s2_wr_l1 ? cmd_addr : root_live[22:14];
  assign l1_entry   = root_base + s2_root_cut;

  assign l1_read = s2_hdr && root_inner;

  pcl_sram_1p_512x64 u_l1_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (l1_read || s2_wr_l1),
    .wen         (s2_wr_l1),
    .ren         (l1_read),
    .addr        (l1_entry),
    .din         (cmd_data[63:0]),
    .rdata       (l1_word),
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

  // walk state, edges 3 and 4
  logic [KEY_BITS-1:0] s3_key;
  logic [KEY_BITS-1:0] s4_key;
  logic [8:0]          s3_row;
  logic [8:0]          s4_row;
  logic                s3_pending;
  logic                s3_found;
  logic                s4_pending;
  logic                s4_found;
  logic                s4_wr_l2;

  always_ff @(posedge clk) begin
    s3_key <= s2_key;
    s4_key <= s3_key;
    s3_row <= l1_entry;
    s4_row <= s3_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_pending <= 1'b0;
      s3_found   <= 1'b0;
      s4_found   <= 1'b0;
    end else begin
      s3_pending <= l1_read;
      s3_found   <= s2_hdr && root_leaf;
      s4_found   <= s3_found;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_clear) begin
      s4_pending <= 1'b0;
      s4_wr_l2   <= 1'b0;
    end else begin
      s4_pending <= s3_pending;
      s4_wr_l2   <= wr_l2_d;
    end
  end

  // level-1 cut, stage 5
  logic [8:0]  l2_entry;
  logic [8:0]  l1_base;
  logic [3:0]  l1_width;
  logic [8:0]  l1_cut;
  logic        l2_read;

  always_comb begin
    if (s4_wr_l2) begin
      l1_base = cmd_addr;
    end else if (s4_found) begin
      l1_base = s4_row;
    end else begin
      l1_base = l1_word[22:14];
    end
  end

  assign l1_width = (s4_wr_l2 || s4_found) ? 4'd0 : l1_word[13:10];

  pcl_node_cut #(
    .MAX_WIDTH (8)
  ) u_l1_cut (
    .key    (s4_key),
    .offset (l1_word[9:2]),
    .width  (l1_width),
    .cut    (l1_cut)
  );

  assign l2_entry = l1_base + l1_cut;

  assign l2_read = s4_pending && (l1_word[1:0] == NODE_INNER);

  pcl_sram_1p_512x64 u_l2_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (l2_read || s4_wr_l2),
    .wen         (s4_wr_l2),
    .ren         (l2_read),
    .addr        (l2_entry),
    .din         (cmd_data[63:0]),
    .rdata       (l2_word),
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

  // walk state, edges 5 and 6
  logic [KEY_BITS-1:0] s5_key;
  logic [KEY_BITS-1:0] s6_key;
  logic [8:0]          s5_base;
  logic [8:0]          s5_cut;
  logic [8:0]          s6_row;
  logic                s5_pending;
  logic                s5_found;
  logic                s6_pending;
  logic                s6_found;

  always_ff @(posedge clk) begin
    s5_key  <= s4_key;
    s6_key  <= s5_key;
    s5_base <= l1_base;
    s5_cut  <= l1_cut;
    s6_row  <= s5_base + s5_cut;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_pending <= 1'b0;
      s5_found   <= 1'b0;
      s6_pending <= 1'b0;
      s6_found   <= 1'b0;
    end else begin
      s5_pending <= l2_read;
      s5_found   <= s4_found || (s4_pending && (l1_word[1:0] == NODE_LEAF));
      s6_pending <= s5_pending;
      s6_found   <= s5_found;
    end
  end

  // level-2 cut, stage 7
  logic [8:0] l2_base;
  logic [3:0] l2_width;
  logic [8:0] l2_cut;
  logic       found;

  always_comb begin
    if (wr_rule_d) begin
      l2_base = cmd_addr;
    end else if (s6_found) begin
      l2_base = s6_row;
    end else begin
      l2_base = l2_word[22:14];
    end
  end

  assign l2_width = (wr_rule_d || s6_found) ? 4'd0 : l2_word[13:10];

  pcl_node_cut #(
    .MAX_WIDTH (8)
  ) u_l2_cut (
    .key    (s6_key),
    .offset (l2_word[9:2]),
    .width  (l2_width),
    .cut    (l2_cut)
  );

  // An inner node at level 2 reads as empty.
  assign found = s6_found || (s6_pending && (l2_word[1:0] == NODE_LEAF));

  // Base, cut, key and read enable are copied once for each pair of lanes at
  // edge 7, so that no lane channel carries the other pair's key. Each pair
  // adds its own row in stage 8, ahead of the rule banks' address pins.
  logic [8:0]               s7_base  [PAIRS];
  logic [8:0]               s7_cut   [PAIRS];
  logic [8:0]               s7_row   [PAIRS];
  logic                     s7_found [PAIRS];
  logic [LANE_KEY_BITS-1:0] s7_key   [PAIRS];
  logic [LANE_KEY_BITS-1:0] s8_key   [PAIRS];
  logic [LANE_KEY_BITS-1:0] s9_key   [PAIRS];
  logic [LANES-1:0]         s7_write;
  logic                     s8_found;
  logic                     s9_found;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge clk) begin
      s7_base[p] <= l2_base;
      s7_cut[p]  <= l2_cut;
      s7_key[p]  <= s6_key[LANE_KEY_BITS-1:0];
      s8_key[p]  <= s7_key[p];
      s9_key[p]  <= s8_key[p];
    end

    assign s7_row[p] = s7_base[p] + s7_cut[p];

    always_ff @(posedge clk) begin
      if (sync_clear) begin
        s7_found[p] <= 1'b0;
      end else begin
        s7_found[p] <= found;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (sync_clear) begin
        s7_write[l] <= 1'b0;
      end else begin
        s7_write[l] <= wr_rule_d && (cmd_lane == 2'(l));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_found <= 1'b0;
      s9_found <= 1'b0;
    end else begin
      s8_found <= s7_found[0];
      s9_found <= s8_found;
    end
  end

  // rule banks and lanes, stage 8 to stage 10
  logic [LANES-1:0] lane_match;
  logic [10:0]      lane_number  [LANES];
  logic [8:0]       lane_profile [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [63:0] rule_low;
    logic [63:0] rule_high;

    pcl_sram_1p_512x64 u_rule_lo (
      .clk         (clk),
      .rst_n       (rst_n),
      .men         (s7_found[pair_of(l)] || s7_write[l]),
      .wen         (s7_write[l]),
      .ren         (s7_found[pair_of(l)]),
      .addr        (s7_row[pair_of(l)]),
      .din         (cmd_data[63:0]),
      .rdata       (rule_low),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[2+2*l])
    );

    pcl_sram_1p_512x64 u_rule_hi (
      .clk         (clk),
      .rst_n       (rst_n),
      .men         (s7_found[pair_of(l)] || s7_write[l]),
      .wen         (s7_write[l]),
      .ren         (s7_found[pair_of(l)]),
      .addr        (s7_row[pair_of(l)]),
      .din         (cmd_data[127:64]),
      .rdata       (rule_high),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[3+2*l])
    );

    pcl_lane u_lane (
      .rule    ({rule_high, rule_low}),
      .key     (s9_key[pair_of(l)]),
      .match   (lane_match[l]),
      .number  (lane_number[l]),
      .profile (lane_profile[l])
    );
  end

  // Lowest rule number wins. The builder never puts one number in two lanes
  // of a row, but if it did, the lower lane would win.
  logic [LANES-1:0] winner;
  logic [10:0]      rule;
  logic [8:0]       profile;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      winner[l] = s9_found && lane_match[l];
      for (int m = 0; m < LANES; m++) begin
        if (m < l && lane_match[m] && (lane_number[m] <= lane_number[l])) begin
          winner[l] = 1'b0;
        end
        if (m > l && lane_match[m] && (lane_number[m] < lane_number[l])) begin
          winner[l] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    rule    = '0;
    profile = '0;
    for (int l = 0; l < LANES; l++) begin
      rule    = rule | ({11{winner[l]}} & lane_number[l]);
      profile = profile | ({9{winner[l]}} & lane_profile[l]);
    end
  end

  // slice result, edge 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_hit <= 1'b0;
    end else begin
      s10_hit <= |winner;
    end
  end

  always_ff @(posedge clk) begin
    s10_rule    <= rule;
    s10_profile <= profile;
  end

  // A write slot has a pipeline position of its own, so it never meets a
  // header in the same stage.
  assert property (@(posedge clk) disable iff (sync_clear !== 1'b0) !((s2_hdr && (s2_wr_l1 || s2_switch)) === 1'b1));

  // Key bits from 246 up are zero, and the cuts rely on it.
  assert property (@(posedge clk) disable iff (sync_clear !== 1'b0) (s2_hdr_d === 1'b1) |-> (s2_key_d[255:KEY_BITS] == '0));

endmodule
