// Top-level testbench of Cressida-PCL
`timescale 1ns/1ps

module pcl_tb;
  import pcl_tb_pkg::*;

  // record types
  localparam int KIND_RULE = 0;
  localparam int KIND_NODE = 1;
  localparam int KIND_PROFILE = 2;
  localparam int KIND_STATE = 3;
  localparam int KIND_SWITCH = 4;

  typedef struct {
    int           id;
    int           kind;
    int           slice;
    int           level;
    int           index;
    int           lane;
    logic [127:0] data;
    logic         apply;
  } commit_t;

  typedef struct {
    int          id;
    int          offset;
    logic [31:0] data;
  } action_t;

  typedef struct {
    logic [511:0] data;
    logic [4:0]   port;
    logic [13:0]  length;
    int           gap;
    logic         from_case;
    logic [31:0]  expected;
    logic [31:0]  alternative;
    logic         variant;
    commit_t      variant_commit;
    int           index;
  } header_t;

  typedef struct {
    longint       accepted;
    longint       due;
    logic [31:0]  expected;
    logic [31:0]  alternative;
    logic         has_alternative;
    logic         lenient;
    logic         optional;
    int           index;
  } expect_t;

  // run settings
  string   test_name;
  longint  seed;
  real     pkt_period;
  real     fab_period;
  realtime watchdog_ns;
  int      pkt_reset_cycles;
  int      fab_reset_cycles;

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
  logic [287:0] fd_in;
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
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_en;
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
    .fd_in         (fd_in),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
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

  logic fd_enable;

  pcl_tb_fd frame_data (
    .pkt_clk (pkt_clk),
    .enable  (fd_enable),
    .seed    (64'(seed)),
    .fd_in   (fd_in),
    .fd_out  (fd_out)
  );

  longint  edge_now;
  header_t source [$];
  header_t current;
  logic    current_valid;
  longint  eligible_edge;
  longint  last_accept_edge;
  logic    traffic_hold;
  expect_t board [$];

  logic    pkt_reset_request;
  logic    mbist_request;
  logic    outputs_defined;
  longint  pkt_fall_edge;
  longint  pkt_rise_edge;
  longint  strap_edge;
  realtime pkt_fall_time;
  realtime pkt_rise_time;
  realtime fab_fall_time;
  logic    swept;
  longint  ready_edge;
  int      sweep_length;
  longint  nonrefresh;
  logic    bist_running;
  logic    bist_done_seen;
  longint  bist_done_edge;
  int      bist_cycles;

  // tables case: 0 old list, 1 either, 2 new list
  int      table_phase;
  logic    table_case;
  logic    table_replay;
  int      register_change;

  longint  accepted_total;
  longint  first_accept_edge;
  logic    alternative_seen;
  longint  accepted_since_reset;
  longint  hits_since_reset;
  longint  reds_since_reset;
  longint  verdicts_total;
  int      latency_min;
  int      latency_max;
  longint  steady_first_edge;
  longint  steady_last_edge;
  longint  steady_count;
  logic    steady_window;
  logic    case_metered;
  logic    peak_window;
  longint  peak_first_edge;
  longint  peak_last_edge;
  longint  peak_count;
  realtime peak_first_time;
  realtime peak_last_time;


  // ------------------------------------------------------------------
  // bookkeeping

  int errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR: %0.1f ns edge %0d: %s", $realtime, edge_now, text);
    if (errors == 40) $display("ERROR: further messages suppressed");
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  logic [63:0] test_random_state;
  logic [63:0] traffic_random_state;

  function automatic logic [63:0] xorshift(logic [63:0] state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state;
  endfunction

  function automatic logic [63:0] test_random();
    test_random_state = xorshift(test_random_state);
    return test_random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int test_range(int low, int high);
    return low + int'(test_random() % 64'(high - low + 1));
  endfunction

  function automatic logic [63:0] traffic_random();
    traffic_random_state = xorshift(traffic_random_state);
    return traffic_random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // ------------------------------------------------------------------
  // reference model of the tables, registers and policers

  logic [127:0] m_rule [0:1][0:511][0:3];
  logic [63:0]  m_node [0:1][0:1][0:511];
  logic [63:0]  m_profile [0:511];
  logic [23:0]  m_committed [0:511];
  logic [23:0]  m_peak [0:511];
  logic [15:0]  m_stamp [0:511];
  logic [22:0]  m_root_live [0:1];
  logic [11:0]  m_split_live;
  logic         m_enable;
  logic [9:0]   m_default;

  // register file as software reads it
  logic         reg_ctrl;
  logic [9:0]   reg_default;
  logic [22:0]  reg_root [0:1];
  logic [11:0]  reg_split;
  logic         status_sticky;
  logic         status_known;

  // staging of table pieces
  logic [16:0]  staged_word;
  logic [3:0]   staged_pieces;
  logic [127:0] staged_data;

  function automatic void model_clear_tables();
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 512; r++) begin
        for (int l = 0; l < 4; l++) m_rule[s][r][l] = '0;
        m_node[s][0][r] = '0;
        m_node[s][1][r] = '0;
      end
    end
    for (int p = 0; p < 512; p++) begin
      m_profile[p] = '0;
      m_committed[p] = '0;
      m_peak[p] = '0;
      m_stamp[p] = '0;
    end
  endfunction

  function automatic void model_reset_registers();
    m_root_live[0] = '0;
    m_root_live[1] = '0;
    m_split_live = '0;
    m_enable = 1'b0;
    m_default = '0;
    reg_ctrl = 1'b0;
    reg_default = '0;
    reg_root[0] = '0;
    reg_root[1] = '0;
    reg_split = '0;
    staged_pieces = '0;
  endfunction

  // sweep after a packet reset: every policer full, stamp 0
  function automatic void model_sweep();
    for (int p = 0; p < 512; p++) begin
      m_committed[p] = cbs_units(m_profile[p]);
      m_peak[p] = pbs_units(m_profile[p]);
      m_stamp[p] = '0;
    end
  endfunction

  function automatic logic slice_lookup(int slice, logic [255:0] key, output logic [10:0] number,
                                        output logic [8:0] profile);
    logic [22:0] descriptor;
    logic [255:0] shifted;
    int width, row;
    logic found;
    descriptor = m_root_live[slice];
    row = -1;
    number = '0;
    profile = '0;
    for (int level = 0; level < 3 && row < 0; level++) begin
      width = int'(descriptor[13:10]);
      if (level == 0 && width > 9) width = 9;
      if (level > 0 && width > 8) width = 8;
      shifted = key >> descriptor[9:2];
      case (descriptor[1:0])
        2'd2: row = (int'(descriptor[22:14]) + int'(shifted & ((256'd1 << width) - 1))) % 512;
        2'd1: begin
          if (level == 2) return 1'b0;
          descriptor = m_node[slice][level][(int'(descriptor[22:14]) + int'(shifted & ((256'd1 << width) - 1))) % 512][22:0];
        end
        default: return 1'b0;
      endcase
    end
    if (row < 0) return 1'b0;
    found = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (rule_match(m_rule[slice][row][lane], key) && (!found || m_rule[slice][row][lane][12:2] < number)) begin
        found = 1'b1;
        number = m_rule[slice][row][lane][12:2];
        profile = m_rule[slice][row][lane][21:13];
      end
    end
    return found;
  endfunction

  function automatic logic [31:0] model_verdict(logic [511:0] data, logic [4:0] port, logic [13:0] length,
                                                logic [15:0] tick, logic update);
    logic [255:0] key;
    logic [10:0] number [0:1];
    logic [8:0] profile_index [0:1];
    logic found [0:1];
    logic [11:0] rule;
    logic [8:0] policer;
    logic [63:0] profile;
    meter_t metered;
    key = make_key(data, port, length);
    found[0] = slice_lookup(0, key, number[0], profile_index[0]);
    found[1] = 1'b0;
    if (NUM_SLICES == 2) found[1] = slice_lookup(1, key, number[1], profile_index[1]);
    if (!m_enable || !(found[0] || found[1]))
      return pack_verdict(1'b0, 12'd0, m_default[7:0], m_default[9:8], 2'd3);
    rule = found[0] ? {1'b0, number[0]} : 12'({1'b0, number[1]} + m_split_live);
    policer = found[0] ? profile_index[0] : profile_index[1];
    profile = m_profile[policer];
    metered = meter(profile, length, tick - m_stamp[policer], m_committed[policer], m_peak[policer]);
    if (update) begin
      m_committed[policer] = metered.committed;
      m_peak[policer] = metered.peak;
      m_stamp[policer] = tick;
    end
    return pack_verdict(1'b1, rule, profile[55:48], color_action(profile, metered.color), metered.color);
  endfunction

  // ------------------------------------------------------------------
  // table commits waiting for their slot




  commit_t pending [$];
  action_t actions [$];
  commit_t written [$];
  int      slot_allowance;
  longint  slot_count;
  longint  last_slot_edge;

  function automatic void apply_commit(commit_t commit, logic [15:0] tick);
    logic [63:0] profile;
    case (commit.kind)
      KIND_RULE: m_rule[commit.slice][commit.index][commit.lane] = commit.data;
      KIND_NODE: m_node[commit.slice][commit.level][commit.index] = commit.data[63:0];
      KIND_PROFILE: begin
        m_profile[commit.index] = commit.data[63:0];
        m_committed[commit.index] = cbs_units(commit.data[63:0]);
        m_peak[commit.index] = pbs_units(commit.data[63:0]);
        m_stamp[commit.index] = tick;
      end
      KIND_STATE: begin
        profile = m_profile[commit.index];
        if (commit.level == 0) begin
          m_committed[commit.index] = commit.data[23:0];
          m_peak[commit.index] = refill(m_peak[commit.index], tick - m_stamp[commit.index],
                                        rate_units(profile[19:12], profile[23:20]), pbs_units(profile));
        end else begin
          m_peak[commit.index] = commit.data[23:0];
          m_committed[commit.index] = refill(m_committed[commit.index], tick - m_stamp[commit.index],
                                             rate_units(profile[7:0], profile[11:8]), cbs_units(profile));
        end
        m_stamp[commit.index] = tick;
      end
      default: begin
        m_root_live[0] = commit.data[22:0];
        m_root_live[1] = commit.data[45:23];
        m_split_live = commit.data[57:46];
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // packet-side process: outputs are sampled and inputs driven at the falling edge



  function automatic logic [15:0] tick_of(longint edge_index);
    return 16'((edge_index - ready_edge) / TICK_CYCLES);
  endfunction

  function automatic logic [24:0] verdict_seen();
    return {vd_color, vd_action, vd_tag, vd_hit, vd_rule};
  endfunction

  function automatic void check_verdict(expect_t entry);
    logic [24:0] seen;
    int latency;
    seen = verdict_seen();
    latency = int'(edge_now - entry.accepted);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("header %0d accepted at edge %0d has its verdict after %0d cycles", entry.index,
                     entry.accepted, latency));
    verdicts_total++;
    if (vd_hit) hits_since_reset++;
    if (vd_color == 2'd2) reds_since_reset++;
    if (entry.lenient) return;
    if (seen === entry.expected[24:0]) return;
    if (entry.has_alternative && seen === entry.alternative[24:0]) begin
      alternative_seen = 1'b1;
      return;
    end
    if (entry.has_alternative)
      fail($sformatf("header %0d: verdict %s, expected %s or %s", entry.index, verdict_text({7'd0, seen}),
                     verdict_text(entry.expected), verdict_text(entry.alternative)));
    else
      fail($sformatf("header %0d: verdict %s, expected %s", entry.index, verdict_text({7'd0, seen}),
                     verdict_text(entry.expected)));
  endfunction

  function automatic void take_slot();
    commit_t commit;
    slot_count++;
    last_slot_edge = edge_now;
    if (pending.size() > 0 && ahb.result_address_time.exists(pending[0].id)) begin
      commit = pending.pop_front();
      if (commit.apply) apply_commit(commit, tick_of(edge_now));
      written.push_back(commit);
    end else if (slot_allowance > 0) begin
      slot_allowance--;
    end else begin
      fail($sformatf("hdr_ready low with no table commit, switch or forced idle due (%0d cycles after the ready edge %0d)",
                     edge_now - ready_edge, ready_edge));
    end
  endfunction

  // responses of commits against their slots, and register writes as they complete
  function automatic void settle_commits();
    int resp;
    while (actions.size() > 0 && ahb.result_resp.exists(actions[0].id)) begin
      resp = ahb.result_resp[actions[0].id];
      case (actions[0].offset)
        REG_CTRL: if (resp == RESP_OKAY) m_enable = actions[0].data[0];
        REG_DEFAULT: if (resp == RESP_OKAY) m_default = actions[0].data[9:0];
        default: if (resp == RESP_OKAY) begin
          status_sticky = 1'b0;
          status_known = 1'b1;
        end
      endcase
      if (actions[0].offset != REG_STATUS) register_change--;
      void'(actions.pop_front());
    end
    while (pending.size() > 0 && ahb.result_resp.exists(pending[0].id)) begin
      resp = ahb.result_resp[pending[0].id];
      if (resp == RESP_OKAY && pending[0].id >= ahb.relax_below)
        fail($sformatf("commit %0d answered OKAY without a table-write slot", pending[0].id));
      if (resp == RESP_ABANDONED && pending[0].id >= ahb.relax_below) slot_allowance++;
      void'(pending.pop_front());
    end
    while (written.size() > 0 && ahb.result_resp.exists(written[0].id)) begin
      resp = ahb.result_resp[written[0].id];
      if (resp == RESP_ERROR && written[0].id >= ahb.relax_below)
        fail($sformatf("commit %0d had a table-write slot but answered ERROR", written[0].id));
      void'(written.pop_front());
    end
  endfunction

  function automatic expect_t make_expectation(header_t header);
    expect_t entry;
    commit_t saved;
    logic [31:0] metered;
    entry.accepted = edge_now;
    entry.due = edge_now + LATENCY;
    entry.index = header.index;
    entry.lenient = register_change > 0;
    entry.optional = 1'b0;
    entry.has_alternative = 1'b0;
    entry.alternative = '0;
    if (header.from_case) begin
      entry.expected = header.expected;
      if (table_case && table_phase == 1) begin
        entry.has_alternative = 1'b1;
        entry.alternative = header.alternative;
      end else if (table_case && table_phase == 2) begin
        entry.expected = header.alternative;
      end

      // The model meters case headers too when later traffic needs its bucket state.
      if (case_metered) begin
        metered = model_verdict(header.data, header.port, header.length, tick_of(edge_now), 1'b1);
        if (metered[24:0] !== entry.expected[24:0])
          fail($sformatf("header %0d: the model gives %s, the case %s", header.index, verdict_text(metered),
                         verdict_text(entry.expected)));
      end
    end else begin
      if (header.variant) begin
        saved = header.variant_commit;
        if (saved.kind == KIND_RULE) begin
          saved.data = m_rule[saved.slice][saved.index][saved.lane];
        end else begin
          saved.data = {64'd0, m_profile[saved.index]};
        end
        apply_variant(header.variant_commit);
        entry.alternative = model_verdict(header.data, header.port, header.length, tick_of(edge_now), 1'b0);
        apply_variant(saved);
        entry.has_alternative = 1'b1;
      end
      entry.expected = model_verdict(header.data, header.port, header.length, tick_of(edge_now), 1'b1);
    end
    return entry;
  endfunction

  function automatic void apply_variant(commit_t commit);
    if (commit.kind == KIND_RULE) m_rule[commit.slice][commit.index][commit.lane] = commit.data;
    else m_profile[commit.index] = commit.data[63:0];
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int i = 0; i < 8; i++) data[64*i +: 64] = traffic_random();
    return data;
  endfunction

  initial begin
    edge_now = 0;
    current_valid = 1'b0;
    traffic_hold = 1'b0;
    last_accept_edge = 0;
    pkt_reset_request = 1'b0;
    mbist_request = 1'b0;
    outputs_defined = 1'b0;
    pkt_fall_edge = 1;
    pkt_rise_edge = 0;
    strap_edge = 0;
    pkt_fall_time = 0;
    pkt_rise_time = 0;
    fab_fall_time = 0;
    swept = 1'b0;
    ready_edge = 0;
    sweep_length = -1;
    nonrefresh = 0;
    bist_running = 1'b0;
    bist_done_seen = 1'b0;
    bist_done_edge = 0;
    bist_cycles = -1;
    table_phase = 0;
    table_case = 1'b0;
    register_change = 0;
    accepted_total = 0;
    accepted_since_reset = 0;
    hits_since_reset = 0;
    reds_since_reset = 0;
    verdicts_total = 0;
    latency_min = 1000;
    latency_max = -1;
    steady_window = 1'b0;
    steady_count = 0;
    steady_first_edge = 0;
    steady_last_edge = 0;
    case_metered = 1'b0;
    peak_window = 1'b0;
    peak_count = 0;
    peak_first_edge = 0;
    peak_last_edge = 0;
    peak_first_time = 0;
    peak_last_time = 0;
    slot_allowance = 0;
    slot_count = 0;
    last_slot_edge = 0;
    errors = 0;
    pkt_rst_n = 1'b0;
    mbist_en = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    hdr_port = '0;
    hdr_len = '0;
  end

  // Edge k is the rising edge just after falling edge k, so a header accepted at edge k was offered
  // here at falling edge k, and a pin changed here is first sampled by rising edge k. The domain
  // enters or leaves reset at edge k + 1 or k + 2, and its registers show it from falling edge k + 3.
  always @(negedge pkt_clk) begin
    logic ready, accepted, pin_low;
    expect_t entry;
    edge_now++;
    ready = hdr_ready;
    pin_low = !pkt_rst_n;

    // outputs defined once the first reset has acted
    if (pin_low && edge_now >= pkt_fall_edge + 3) outputs_defined = 1'b1;

    // verdicts
    if (outputs_defined) begin
      if ($isunknown({vd_valid, vd_hit, vd_rule, vd_tag, vd_action, vd_color}))
        fail($sformatf("verdict outputs unknown (vd_valid %b)", vd_valid));
      if (vd_valid === 1'b1) begin
        while (board.size() > 0 && board[0].optional && board[0].due < edge_now) void'(board.pop_front());
        if (board.size() == 0) begin
          fail($sformatf("verdict %s with no header outstanding", verdict_text({7'd0, verdict_seen()})));
        end else begin
          entry = board.pop_front();
          check_verdict(entry);
        end
      end else begin
        if (verdict_seen() !== '0)
          fail($sformatf("vd_* not zero while vd_valid is low: %s", verdict_text({7'd0, verdict_seen()})));
        if (board.size() > 0 && board[0].optional && board[0].due <= edge_now) void'(board.pop_front());
        if (board.size() > 0 && edge_now > board[0].due + 2) begin
          fail($sformatf("no verdict for header %0d accepted at edge %0d", board[0].index, board[0].accepted));
          void'(board.pop_front());
        end
      end

      // memory BIST outputs
      if (!mbist_en && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
        fail($sformatf("mbist_done %b mbist_fail %b while mbist_en is low", mbist_done, mbist_fail));
      if (mbist_en && !pin_low) begin
        if (mbist_fail !== 1'b0) fail("mbist_fail raised");
        if (mbist_done === 1'b1 && !bist_done_seen) begin
          bist_done_seen = 1'b1;
          bist_done_edge = edge_now;
          bist_cycles = int'(edge_now - pkt_rise_edge);
          note($sformatf("mbist_done after %0d cycles", bist_cycles));
          model_clear_tables();
          m_enable = 1'b0;
          reg_ctrl = 1'b0;
        end else if (mbist_done !== 1'b1 && bist_done_seen) begin
          fail("mbist_done fell during BIST mode");
        end else if (mbist_done !== 1'b0 && mbist_done !== 1'b1) begin
          fail("mbist_done unknown");
        end
      end
    end

    // header link
    settle_commits();
    accepted = 1'b0;
    if (outputs_defined) begin
      if (ready !== 1'b0 && ready !== 1'b1) begin
        fail("hdr_ready unknown");
      end else if (pin_low) begin
        if (ready && edge_now >= pkt_fall_edge + 3) fail("hdr_ready high in packet-domain reset");
      end else if (mbist_en) begin
        if (ready) fail("hdr_ready high while mbist_en is high");
      end else if (!swept) begin
        if (ready) begin
          swept = 1'b1;
          ready_edge = edge_now;
          nonrefresh = 0;
          model_sweep();
          if (sweep_length < 0) sweep_length = int'(edge_now - pkt_rise_edge);
          if (edge_now - pkt_rise_edge != sweep_length || sweep_length < 512 || sweep_length > 540)
            fail($sformatf("hdr_ready rose %0d cycles after the reset pin (first reset: %0d)",
                           edge_now - pkt_rise_edge, sweep_length));
        end
      end else if (!ready) begin
        if (nonrefresh == 4095) nonrefresh = 0;
        else begin
          take_slot();
          nonrefresh++;
        end
      end else if (nonrefresh == 4095) begin
        fail("hdr_ready high after 4,095 cycles without a refresh slot");
        nonrefresh = 0;
      end
    end

    // offer a header
    if (!current_valid && source.size() > 0) begin
      current = source.pop_front();
      current_valid = 1'b1;
      eligible_edge = last_accept_edge + 1 + current.gap;
    end
    if (current_valid && edge_now >= eligible_edge) begin
      hdr_valid = 1'b1;
      hdr_data = current.data;
      hdr_port = current.port;
      hdr_len = current.length;
      accepted = ready === 1'b1;
    end else begin
      hdr_valid = 1'b0;
      hdr_data = random_data();
      hdr_port = 5'(traffic_random());
      hdr_len = 14'(traffic_random());
    end
    scan_in = 16'(traffic_random());

    if (accepted) begin
      current_valid = 1'b0;
      last_accept_edge = edge_now;
      accepted_total++;
      if (!pin_low && swept && !mbist_en) begin
        if (accepted_since_reset == 0) first_accept_edge = edge_now;
        accepted_since_reset++;
        nonrefresh++;
        board.push_back(make_expectation(current));
        if (steady_window) begin
          if (steady_count == 0) steady_first_edge = edge_now;
          steady_last_edge = edge_now;
          steady_count++;
        end
        if (peak_window) begin
          if (peak_count == 0) begin
            peak_first_edge = edge_now;
            peak_first_time = $realtime + pkt_period / 2;
          end
          peak_last_edge = edge_now;
          peak_last_time = $realtime + pkt_period / 2;
          peak_count++;
        end
      end
    end else if (outputs_defined && !pin_low && swept && !mbist_en && ready === 1'b1) begin
      nonrefresh = 0;
    end

    // reset and strap requests take effect here so that their edges are known
    if (pkt_reset_request != pkt_rst_n) begin
      pkt_rst_n = pkt_reset_request;
      if (!pkt_reset_request) begin
        pkt_fall_edge = edge_now;
        pkt_fall_time = $realtime;
        packet_reset_fall();
        note($sformatf("pkt_rst_n falls before edge %0d", pkt_fall_edge));
      end else begin
        if ($realtime - pkt_fall_time < pkt_reset_cycles * pkt_period)
          fail($sformatf("bench: packet reset held for %0.1f ns only", $realtime - pkt_fall_time));
        if (strap_edge > pkt_fall_edge && edge_now < strap_edge + 3)
          fail("bench: pkt_rst_n rises within 3 cycles of a strap change");
        pkt_rise_edge = edge_now;
        note($sformatf("pkt_rst_n rises before edge %0d", pkt_rise_edge));
        pkt_rise_time = $realtime;
        accepted_since_reset = 0;
        hits_since_reset = 0;
        reds_since_reset = 0;
        nonrefresh = 0;
      end
    end
    if (mbist_request != mbist_en) begin
      if (pkt_rst_n || edge_now < pkt_fall_edge + 5) fail("bench: strap change outside reset");
      mbist_en = mbist_request;
      strap_edge = edge_now;
      note($sformatf("mbist_en changes before edge %0d", strap_edge));
    end
  end

  // a packet reset drops verdicts still in flight, the registers and the staged pieces
  function automatic void packet_reset_fall();
    expect_t kept [$];
    foreach (board[i]) begin
      if (board[i].due < pkt_fall_edge + 2) kept.push_back(board[i]);
      else if (board[i].due < pkt_fall_edge + 4) begin
        board[i].optional = 1'b1;
        kept.push_back(board[i]);
      end
    end
    board = kept;
    swept = 1'b0;
    bist_done_seen = 1'b0;
    pending.delete();
    written.delete();
    slot_allowance = 0;
    ahb.relax_below = ahb.next_id;
    model_reset_registers();
    status_sticky = 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // clocks, watchdog and the end of a run

  // both clocks start high so that their first falling edge is a real one
  initial begin
    pkt_clk = 1'b1;
    fab_clk = 1'b1;
    fab_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pkt_period)) pkt_period = 8.0;
    fab_period = 12.5;
    test_random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
    traffic_random_state = 64'(seed) * 64'hC2B2_AE3D_27D4_EB4F + 64'h8765_4321;
    pkt_reset_cycles = 8;
    while (pkt_reset_cycles * pkt_period < 4 * fab_period) pkt_reset_cycles++;
    fab_reset_cycles = 4;
    while (fab_reset_cycles * fab_period < 4 * pkt_period) fab_reset_cycles++;
    fork
      forever #(pkt_period / 2) pkt_clk = ~pkt_clk;
      begin
        #1.3;
        forever #(fab_period / 2) fab_clk = ~fab_clk;
      end
    join_none
  end

  // watchdog, checked every 10 us so that a run may set its own limit
  initial begin
    watchdog_ns = 2_000_000;
    forever begin
      #10_000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  task automatic finish_run();
    int total;
    drain(20000);
    if (latency_max < 0) fail("no verdict was checked");
    else $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != latency_max) fail($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
    total = errors + ahb.errors + frame_data.errors;
    $display("test %s seed %0d: %0d headers, %0d verdicts, %0d table-write slots, %0d frame-data cycles, %0d errors",
             test_name, seed, accepted_total, verdicts_total, slot_count, frame_data.checked, total);
    if (frame_data.checked == 0) total++;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic wait_pkt(int cycles);
    repeat (cycles) @(negedge pkt_clk);
  endtask

  task automatic wait_ready();
    int limit;
    limit = 0;
    @(negedge pkt_clk);
    while (!swept || !pkt_rst_n) begin
      @(negedge pkt_clk);
      limit++;
      if (limit == 2000) fail("hdr_ready did not rise after the packet-domain reset");
    end
  endtask

  task automatic fab_reset_assert();
    fab_rst_n = 1'b0;
    fab_fall_time = $realtime;
    staged_pieces = '0;
    status_sticky = 1'b0;
    status_known = 1'b1;
  endtask

  // release in step with fab_clk, just after a rising edge
  task automatic fab_reset_release();
    @(posedge fab_clk);
    #0.5;
    if ($realtime - fab_fall_time < fab_reset_cycles * fab_period)
      fail($sformatf("bench: bus reset held for %0.1f ns only", $realtime - fab_fall_time));
    fab_rst_n = 1'b1;
  endtask

  // the shortest bus reset, asserted just after a rising edge
  task automatic fab_reset_pulse();
    @(posedge fab_clk);
    #0.5;
    fab_reset_assert();
    repeat (fab_reset_cycles - 1) @(posedge fab_clk);
    fab_reset_release();
  endtask

  // Requests are placed at a rising edge of pkt_clk, so the packet process applies them at the next
  // falling edge whichever of the two processes resumes first there.
  task automatic pkt_reset_assert();
    @(posedge pkt_clk);
    pkt_reset_request = 1'b0;
    wait (!pkt_rst_n);
  endtask

  task automatic pkt_reset_release();
    @(posedge pkt_clk);
    pkt_reset_request = 1'b1;
    wait (pkt_rst_n);
  endtask

  task automatic set_strap(logic value);
    @(posedge pkt_clk);
    mbist_request = value;
    wait (mbist_en == value);
  endtask

  task automatic pkt_reset_pulse(int cycles);
    pkt_reset_assert();
    wait_pkt(cycles - 1);
    pkt_reset_release();
  endtask

  // both resets at their minimum length from time zero
  task automatic initial_reset();
    status_known = 1'b0;
    status_sticky = 1'b1;
    model_clear_tables();
    model_reset_registers();
    fd_enable = 1'b1;
    fork
      begin
        repeat (fab_reset_cycles) @(posedge fab_clk);
        fab_reset_release();
      end
      begin
        wait_pkt(pkt_reset_cycles);
        pkt_reset_release();
      end
    join
    wait_ready();
  endtask

  // ------------------------------------------------------------------
  // AHB access with the expected response

  localparam int DOMAIN_NORMAL = 0;
  localparam int DOMAIN_RESET = 1;
  localparam int DOMAIN_UNSURE = 2;

  function automatic int packet_domain();
    realtime settle;
    settle = 3 * pkt_period + 4 * fab_period + 2;
    if (!pkt_rst_n) return $realtime - pkt_fall_time >= settle ? DOMAIN_RESET : DOMAIN_UNSURE;
    return $realtime - pkt_rise_time >= settle ? DOMAIN_NORMAL : DOMAIN_UNSURE;
  endfunction

  function automatic logic bist_mode();
    return mbist_en && pkt_rst_n;
  endfunction

  function automatic logic [16:0] register_address(int offset);
    return REG_BASE + 17'(offset);
  endfunction

  // With one slice, slice 1's table addresses and registers answer ERROR.
  function automatic logic slice1_table(logic [16:0] address);
    if (NUM_SLICES == 2) return 1'b0;
    if (address < NODE_BASE) return address[15];
    return address < PROFILE_BASE && address[13];
  endfunction

  function automatic logic slice1_register(int offset);
    return NUM_SLICES == 1 && (offset == REG_ROOT1 || offset == REG_SPLIT || offset == REG_ROOT1_LIVE ||
                               offset == REG_SPLIT_LIVE);
  endfunction

  // response and side effects of a write, as software sees them
  function automatic int predict_write(logic [16:0] address, logic [31:0] data, logic [2:0] size,
                                       output commit_t commit, output logic is_commit);
    int domain, offset, piece, last_piece;
    logic [16:0] word;
    is_commit = 1'b0;
    commit = '{default: 0};
    commit.apply = 1'b1;
    if (size != 3'd2 || address[1:0] != 2'd0) return RESP_ERROR;
    domain = packet_domain();
    if (address < 17'h16000) begin
      if (slice1_table(address)) return RESP_ERROR;
      if (domain == DOMAIN_RESET) return RESP_ERROR;
      if (bist_mode()) return RESP_ERROR;
      if (address < NODE_BASE) begin
        word = {address[16:4], 4'd0};
        piece = address[3:2];
        last_piece = 3;
        commit.kind = KIND_RULE;
        commit.slice = address[15];
        commit.index = address[14:6];
        commit.lane = address[5:4];
      end else if (address < PROFILE_BASE) begin
        word = {address[16:3], 3'd0};
        piece = address[2];
        last_piece = 1;
        commit.kind = KIND_NODE;
        commit.slice = address[13];
        commit.level = address[12];
        commit.index = address[11:3];
      end else if (address < STATE_BASE) begin
        word = {address[16:3], 3'd0};
        piece = address[2];
        last_piece = 1;
        commit.kind = KIND_PROFILE;
        commit.index = address[11:3];
      end else begin
        word = address;
        piece = 0;
        last_piece = 0;
        commit.kind = KIND_STATE;
        commit.level = address[11];
        commit.index = address[10:2];
      end
      if (word != staged_word) staged_pieces = '0;
      staged_word = word;
      staged_data[32*piece +: 32] = data;
      if (piece != last_piece) begin
        staged_pieces[piece] = 1'b1;
        return domain == DOMAIN_UNSURE ? RESP_ANY : RESP_OKAY;
      end
      if (staged_pieces != 4'((1 << last_piece) - 1)) begin
        staged_pieces = '0;
        return domain == DOMAIN_UNSURE ? RESP_ANY : RESP_ERROR;
      end
      staged_pieces = '0;
      commit.data = staged_data;
      is_commit = 1'b1;
      return domain == DOMAIN_UNSURE ? RESP_ANY : RESP_OKAY;
    end
    if (address < REG_BASE || address >= REG_BASE + 17'h50) return RESP_ERROR;
    offset = int'(address - REG_BASE);
    if (slice1_register(offset)) return domain == DOMAIN_UNSURE ? RESP_ANY : RESP_ERROR;
    case (offset)
      REG_CTRL, REG_DEFAULT, REG_ROOT0, REG_ROOT1, REG_SPLIT: begin
        if (domain == DOMAIN_RESET) return RESP_ERROR;
        case (offset)
          REG_CTRL: reg_ctrl = data[0];
          REG_DEFAULT: reg_default = data[9:0];
          REG_ROOT0: reg_root[0] = data[22:0];
          REG_ROOT1: reg_root[1] = data[22:0];
          default: reg_split = data[11:0];
        endcase
        return domain == DOMAIN_UNSURE ? RESP_ANY : RESP_OKAY;
      end
      REG_SWITCH: begin
        if (domain == DOMAIN_RESET) return RESP_ERROR;
        if (bist_mode()) return RESP_ERROR;
        commit.kind = KIND_SWITCH;
        commit.data = {70'd0, reg_split, reg_root[1], reg_root[0]};
        is_commit = 1'b1;
        return domain == DOMAIN_UNSURE ? RESP_ANY : RESP_OKAY;
      end
      REG_STATUS: return RESP_OKAY;
      REG_ID, REG_CONFIG: return domain == DOMAIN_NORMAL ? RESP_ERROR : RESP_ANY;
      default: return domain == DOMAIN_UNSURE ? RESP_ANY : RESP_ERROR;
    endcase
  endfunction

  function automatic int predict_read(logic [16:0] address, logic [2:0] size, output logic check,
                                      output logic [31:0] data);
    int domain, offset;
    check = 1'b0;
    data = '0;
    if (size != 3'd2 || address[1:0] != 2'd0) return RESP_ERROR;
    if (address < REG_BASE || address >= REG_BASE + 17'h50) return RESP_ERROR;
    domain = packet_domain();
    offset = int'(address - REG_BASE);
    check = domain == DOMAIN_NORMAL;
    if (slice1_register(offset)) return domain == DOMAIN_UNSURE ? RESP_ANY : RESP_ERROR;
    case (offset)
      REG_ID: data = ID_VALUE;
      REG_CONFIG: data = 32'(NUM_SLICES);
      REG_CTRL: data = {31'd0, reg_ctrl};
      REG_DEFAULT: data = {22'd0, reg_default};
      REG_ROOT0: data = {9'd0, reg_root[0]};
      REG_ROOT1: data = {9'd0, reg_root[1]};
      REG_SPLIT: data = {20'd0, reg_split};
      REG_SWITCH: data = '0;
      REG_ROOT0_LIVE: begin
        data = {9'd0, m_root_live[0]};
        check = check && pending.size() == 0;
      end
      REG_ROOT1_LIVE: begin
        data = {9'd0, m_root_live[1]};
        check = check && pending.size() == 0;
      end
      REG_SPLIT_LIVE: begin
        data = {20'd0, m_split_live};
        check = check && pending.size() == 0;
      end
      REG_STATUS: begin
        data = {30'd0, !pkt_rst_n, status_sticky};
        check = status_known && domain != DOMAIN_UNSURE;
        return RESP_OKAY;
      end
      REG_BIST_STATUS: begin
        data = {30'd0, 1'b0, bist_done_seen};
        check = check && (!bist_mode() || (bist_done_seen && edge_now > bist_done_edge + 4) ||
                          edge_now < pkt_rise_edge + 4000);
      end
      REG_BIST_FAIL: data = '0;
      REG_HDR_COUNT, REG_HIT_COUNT, REG_RED_COUNT: check = 1'b0;
      default: return domain == DOMAIN_UNSURE ? RESP_ANY : RESP_ERROR;
    endcase
    if (domain == DOMAIN_RESET && offset != REG_ID && offset != REG_CONFIG) return RESP_ERROR;
    if (domain != DOMAIN_NORMAL) return RESP_ANY;
    return RESP_OKAY;
  endfunction

  // Every transfer goes through one server process, so that Verilator, which inlines tasks at
  // each call, expands the prediction once and not at every call in the tests. The caller does
  // not wait for the server, because a long run of zero-time handshakes exceeds Verilator's
  // limit of iterations in one time step. Requests reach the master in order, so the ticket of
  // a request is also its transfer id.
  typedef struct {
    logic        write;
    logic [16:0] address;
    logic [31:0] data;
    string       name;
    int          force_resp;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        apply;
    logic        select;
    logic        force_check;
  } issue_t;

  issue_t issue_queue [$];
  int     issue_taken;
  int     issue_served;

  initial begin
    issue_taken = 0;
    issue_served = 0;
  end

  always begin
    issue_t request;
    int id;
    while (issue_queue.size() == 0) @(issue_taken);
    while (issue_queue.size() > 0) begin
      request = issue_queue.pop_front();
      if (!request.select || !request.trans[1])
        id = ahb.push(request.address, request.write, request.data, RESP_OKAY, 1'b0, '0, request.name,
                      request.trans, request.size, request.select);
      else if (request.write)
        id = serve_write(request);
      else
        id = serve_read(request);
      if (id != issue_served) fail("bench: transfer ids out of step with the requests");
      issue_served++;
    end
  end

  // queue a write and let the model follow it
  function automatic int serve_write(issue_t request);
    commit_t commit;
    logic is_commit;
    int resp, offset, id;
    resp = predict_write(request.address, request.data, request.size, commit, is_commit);
    if (request.force_resp >= 0) resp = request.force_resp;
    id = ahb.push(request.address, 1'b1, request.data, resp, 1'b0, '0, request.name, request.trans, request.size);
    if (is_commit && resp != RESP_ERROR) begin
      commit.id = id;
      commit.apply = request.apply;
      pending.push_back(commit);
    end
    offset = int'(request.address - REG_BASE);
    if (request.address >= REG_BASE && request.size == 3'd2 &&
        (offset == REG_CTRL || offset == REG_DEFAULT || (offset == REG_STATUS && request.data[0]))) begin
      if (offset != REG_STATUS) begin
        register_change++;
        foreach (board[i]) if (board[i].accepted >= edge_now - 12) board[i].lenient = 1'b1;
      end
      actions.push_back('{id, offset, request.data});
    end
    return id;
  endfunction

  function automatic int serve_read(issue_t request);
    logic check;
    logic [31:0] data;
    int resp;
    resp = predict_read(request.address, request.size, check, data);
    if (request.force_resp >= 0) resp = request.force_resp;
    if (request.force_check) begin
      check = 1'b1;
      data = request.data;
    end
    return ahb.push(request.address, 1'b0, '0, resp, check, data, request.name, request.trans, request.size);
  endfunction

  function automatic int issue(issue_t request);
    issue_queue.push_back(request);
    return issue_taken++;
  endfunction

  task automatic issue_write(output int id, input logic [16:0] address, input logic [31:0] data,
                             input string name = "write", input int force_resp = -1,
                             input logic [2:0] size = 3'd2, input logic [1:0] trans = HTRANS_NONSEQ,
                             input logic apply = 1'b1, input logic select = 1'b1);
    id = issue('{1'b1, address, data, name, force_resp, size, trans, apply, select, 1'b0});
  endtask

  task automatic issue_read(output int id, input logic [16:0] address, input string name = "read",
                            input int force_resp = -1, input logic [2:0] size = 3'd2,
                            input logic [1:0] trans = HTRANS_NONSEQ, input logic select = 1'b1);
    id = issue('{1'b0, address, 32'd0, name, force_resp, size, trans, 1'b0, select, 1'b0});
  endtask

  task automatic write(logic [16:0] address, logic [31:0] data, string name = "write");
    int id;
    issue_write(id, address, data, name);
    ahb.wait_done(id);
  endtask

  task automatic read(logic [16:0] address, string name = "read");
    int id;
    issue_read(id, address, name);
    ahb.wait_done(id);
  endtask

  // An ERROR that the fabric side gives by itself comes right after the address phase, so its first
  // cycle is the only one with hreadyout low.
  function automatic void check_prompt_error(int id, string name);
    if (ahb.result_resp[id] != RESP_ERROR || ahb.result_waits[id] != 1)
      fail($sformatf("%s: %s after %0d wait cycles, expected ERROR after 1", name,
                     ahb.result_resp[id] == RESP_OKAY ? "OKAY" : "ERROR", ahb.result_waits[id]));
  endfunction

  task automatic issue_read_expect(output int id, input logic [16:0] address, input logic [31:0] value,
                                   input string name);
    id = issue('{1'b0, address, value, name, RESP_OKAY, 3'd2, HTRANS_NONSEQ, 1'b0, 1'b1, 1'b1});
  endtask

  task automatic read_expect(logic [16:0] address, logic [31:0] value, string name);
    int id;
    issue_read_expect(id, address, value, name);
    ahb.wait_done(id);
  endtask

  task automatic write_reg(int offset, logic [31:0] data);
    write(register_address(offset), data, $sformatf("register 0x%02h", offset));
  endtask

  // ------------------------------------------------------------------
  // table writers

  function automatic logic [16:0] rule_address(int slice, int row, int lane, int piece);
    return 17'(slice << 15 | row << 6 | lane << 4 | piece << 2);
  endfunction

  function automatic logic [16:0] node_address(int slice, int level, int entry, int piece);
    return NODE_BASE + 17'(slice << 13 | level << 12 | entry << 3 | piece << 2);
  endfunction

  function automatic logic [16:0] profile_address(int policer, int piece);
    return PROFILE_BASE + 17'(policer << 3 | piece << 2);
  endfunction

  function automatic logic [16:0] state_address(int bucket, int policer);
    return STATE_BASE + 17'(bucket << 11 | policer << 2);
  endfunction

  task automatic issue_rule(output int id, input int slice, input int row, input int lane,
                            input logic [127:0] rule, input logic apply = 1'b1);
    for (int piece = 0; piece < 4; piece++)
      issue_write(id, rule_address(slice, row, lane, piece), rule[32*piece +: 32], "rule piece", -1, 3'd2,
                  HTRANS_NONSEQ, apply);
  endtask

  task automatic issue_node(output int id, input int slice, input int level, input int entry,
                            input logic [63:0] word);
    issue_write(id, node_address(slice, level, entry, 0), word[31:0], "node piece");
    issue_write(id, node_address(slice, level, entry, 1), word[63:32], "node piece");
  endtask

  task automatic issue_profile(output int id, input int policer, input logic [63:0] word,
                               input logic apply = 1'b1);
    issue_write(id, profile_address(policer, 0), word[31:0], "profile piece");
    issue_write(id, profile_address(policer, 1), word[63:32], "profile piece", -1, 3'd2, HTRANS_NONSEQ, apply);
  endtask

  task automatic write_rule(int slice, int row, int lane, logic [127:0] rule);
    int id;
    issue_rule(id, slice, row, lane, rule);
    ahb.wait_done(id);
  endtask

  task automatic write_profile(int policer, logic [63:0] word);
    int id;
    issue_profile(id, policer, word);
    ahb.wait_done(id);
  endtask

  task automatic switch_roots(logic [22:0] root0, logic [22:0] root1, logic [11:0] split);
    int id;
    issue_write(id, register_address(REG_ROOT0), {9'd0, root0}, "ROOT0");
    if (NUM_SLICES == 2) begin
      issue_write(id, register_address(REG_ROOT1), {9'd0, root1}, "ROOT1");
      issue_write(id, register_address(REG_SPLIT), {20'd0, split}, "SPLIT");
    end
    issue_write(id, register_address(REG_SWITCH), 32'd1, "SWITCH");
    ahb.wait_done(id);
  endtask

  // ------------------------------------------------------------------
  // traffic

  function automatic void send(logic [511:0] data, logic [4:0] port, logic [13:0] length, int gap,
                                logic variant = 1'b0, commit_t variant_commit = '{default: 0});
    header_t header;
    header.data = data;
    header.port = port;
    header.length = length;
    header.gap = gap;
    header.from_case = 1'b0;
    header.expected = '0;
    header.alternative = '0;
    header.variant = variant;
    header.variant_commit = variant_commit;
    header.index = int'(accepted_total) + source.size();
    source.push_back(header);
  endfunction

  task automatic drain(int limit = 5000);
    int cycles;
    cycles = 0;
    while ((source.size() > 0 || current_valid || board.size() > 0) && cycles < limit) begin
      @(negedge pkt_clk);
      cycles++;
    end
    if (cycles >= limit)
      fail($sformatf("traffic did not drain: %0d queued, %0d outstanding", source.size(), board.size()));
  endtask

  // counters against the verdicts seen, with nothing in flight
  task automatic check_counters();
    logic hold;
    hold = traffic_hold;
    traffic_hold = 1'b1;
    drain();
    wait_pkt(4);
    read_expect(register_address(REG_HDR_COUNT), 32'(accepted_since_reset), "HDR_COUNT");
    read_expect(register_address(REG_HIT_COUNT), 32'(hits_since_reset), "HIT_COUNT");
    read_expect(register_address(REG_RED_COUNT), 32'(reds_since_reset), "RED_COUNT");
    traffic_hold = hold;
  endtask

  // ------------------------------------------------------------------
  // base tables for the bench's own runs
  //
  // Slice 0 cuts the IPv4 flag at the root, then the VLAN flag (L2 frames) or the ingress port
  // (IPv4 frames) at level 1, with leaves at level 2. Slice 1 has a leaf root on row 7. The split
  // point is 64, so slice 1's rules are 64 and 65. With one slice the tables hold slice 0 alone,
  // and the frames aimed at slice 1 miss.

  localparam logic [47:0] MAC_BLOCK   = 48'h02AA_BBCC_DD00;
  localparam logic [47:0] MAC_SOURCE  = 48'h0612_3456_789A;
  localparam logic [47:0] MAC_PROBE   = 48'h0277_0000_0000;
  localparam int          BASE_SPLIT  = 64;
  localparam int          PROBE_ROW   = 20;
  localparam int          PROBE_LANE  = 3;

  logic [22:0] base_root [0:1];
  logic [9:0]  base_default;

  function automatic logic [127:0] l2_field_rule(int number, int profile, int vlan_id, int pcp,
                                                 int ether_type, int vlan_present);
    logic [127:0] rule;
    rule = l2_rule(number, profile, 48'd0, 1'b0, 0);
    if (vlan_id >= 0) begin
      rule[88:77] = 12'(vlan_id);
      rule[89] = 1'b0;
    end
    if (pcp >= 0) begin
      rule[92:90] = 3'(pcp);
      rule[93] = 1'b0;
    end
    if (ether_type >= 0) begin
      rule[109:94] = 16'(ether_type);
      rule[110] = 1'b0;
    end
    if (vlan_present >= 0) begin
      rule[124] = 1'(vlan_present);
      rule[125] = 1'b0;
    end
    return rule;
  endfunction

  function automatic logic [63:0] base_profile(int policer);
    case (policer % 8)
      0: return profile_word(255, 15, 255, 15, 255, 15, 255, 15, 8'h10, 2'd0, 2'd2, 2'd1);
      1: return profile_word(1, 8, 1, 9, 200, 0, 200, 1, 8'h21, 2'd1, 2'd2, 2'd3);
      2: return profile_word(16, 0, 32, 0, 128, 0, 128, 1, 8'h32, 2'd3, 2'd1, 2'd2);
      3: return profile_word(3, 6, 5, 7, 150, 1, 100, 3, 8'h43, 2'd2, 2'd3, 2'd0);
      4: return profile_word(200, 4, 100, 6, 90, 2, 60, 4, 8'h54, 2'd0, 2'd3, 2'd1);
      5: return profile_word(7, 3, 9, 5, 64, 3, 255, 2, 8'h65, 2'd1, 2'd0, 2'd3);
      6: return profile_word(1, 10, 1, 11, 32, 5, 48, 5, 8'h76, 2'd3, 2'd2, 2'd1);
      default: return profile_word(9, 2, 20, 4, 30, 4, 120, 3, 8'h87, 2'd2, 2'd1, 2'd0);
    endcase
  endfunction

  function automatic logic [127:0] probe_rule(int serial);
    return l2_rule(6, 0, MAC_PROBE | 48'(serial), 1'b0, 48);
  endfunction

  task automatic load_base_tables();
    int id;
    logic [127:0] rule;

    // profiles 0 to 7
    for (int p = 0; p < 8; p++) issue_profile(id, p, base_profile(p));

    // slice 0 nodes
    issue_node(id, 0, 0, 10, node_word(1, 242, 1, 100));
    issue_node(id, 0, 0, 11, node_word(1, 237, 2, 200));
    issue_node(id, 0, 1, 100, node_word(2, 0, 0, 20));
    issue_node(id, 0, 1, 101, node_word(2, 0, 0, 21));
    for (int i = 0; i < 4; i++) issue_node(id, 0, 1, 200 + i, node_word(2, 0, 0, 30 + i));

    // untagged L2 rows
    issue_rule(id, 0, 20, 0, l2_rule(0, 1, MAC_BLOCK, 1'b0, 44));
    issue_rule(id, 0, 20, 1, l2_field_rule(2, 2, -1, -1, 'h88F7, -1));
    issue_rule(id, 0, 20, 2, l2_rule(1, 3, MAC_SOURCE, 1'b1, 48));
    rule = '0;
    rule[12:2] = 11'd5;
    rule[127:64] = 64'hFFFF_0000_FFFF_0000;
    issue_rule(id, 0, 20, 3, rule);

    // tagged L2 rows
    issue_rule(id, 0, 21, 0, l2_field_rule(3, 4, 5, -1, -1, 1));
    issue_rule(id, 0, 21, 1, l2_field_rule(4, 5, -1, 3, -1, 1));
    issue_rule(id, 0, 21, 2, l2_rule(0, 1, MAC_BLOCK, 1'b0, 44));
    issue_rule(id, 0, 21, 3, '0);

    // IPv4 rows, one for each ingress port modulo 4
    for (int row = 30; row < 34; row++) begin
      issue_rule(id, 0, row, 0, ipv4_rule(1, row == 31 ? 14 : 10, 6, 32'h0, 0, 32'h0A01_0000, 16, 8'd17,
                                           16'd5000, 16'd5010));
      issue_rule(id, 0, row, 1, ipv4_rule(2, 11, 7, 32'hC0A8_0000, 16, 32'h0, 0, 8'd0, 16'd1000, 16'd1999));
      issue_rule(id, 0, row, 2, ipv4_rule(1, 12, 1, 32'h0, 0, 32'h0, 0, 8'd6, 16'd0, 16'hFFFF));
      issue_rule(id, 0, row, 3, ipv4_rule(1, 13, 2, 32'h0, 0, 32'h0A00_0000, 8, 8'd0, 16'd0, 16'hFFFF));
    end

    // slice 1: half the source MACs and UDP
    if (NUM_SLICES == 2) begin
      issue_rule(id, 1, 7, 0, l2_rule(1, 0, 48'h0000_0000_0000, 1'b1, 1));
      issue_rule(id, 1, 7, 1, ipv4_rule(1, 0, 3, 32'h0, 0, 32'h0, 0, 8'd17, 16'd0, 16'hFFFF));
      issue_rule(id, 1, 7, 2, '0);
      issue_rule(id, 1, 7, 3, '0);
    end
    ahb.wait_done(id);

    base_root[0] = node_word(1, 243, 1, 10);
    base_root[1] = node_word(2, 0, 0, 7);
    base_default = {2'd2, 8'h5A};
    program_registers();
  endtask

  // Registers that a packet reset clears. Traffic pauses around the CTRL write because the
  // header that first sees ENABLE is free, and a metered header changes the policer state.
  task automatic program_registers();
    logic hold;
    switch_roots(base_root[0], base_root[1], 12'(BASE_SPLIT));
    write_reg(REG_DEFAULT, {22'd0, base_default});
    hold = traffic_hold;
    traffic_hold = 1'b1;
    drain();
    write_reg(REG_CTRL, 32'd1);
    traffic_hold = hold;
  endtask

  // random frames aimed at the base rules
  function automatic void send_base_frame(int gap);
    logic [511:0] data;
    logic [47:0] source_mac;
    logic [63:0] choice;
    int kind, length;
    choice = traffic_random();
    kind = int'(choice[3:0]);
    length = choice[4] ? 64 : 64 + int'(choice[14:5]);
    source_mac = choice[15] ? 48'(choice[63:16]) : {1'b0, 47'(choice[63:16])};
    case (kind)
      0, 1: data = l2_frame(MAC_BLOCK | 48'(choice[19:16]), source_mac, 16'h0800 + 16'(choice[21:20]), -1);
      2: data = l2_frame(48'h0200_0000_0000 | 48'(choice[31:16]), source_mac, 16'h88F7, -1);
      3: data = l2_frame(48'h0200_0000_0000 | 48'(choice[31:16]), MAC_SOURCE, 16'h86DD, -1);
      4: data = l2_frame(48'h0200_0000_0001, source_mac, 16'h0806, int'(choice[22:20]) << 13 | 5);
      5: data = l2_frame(48'h0200_0000_0002, source_mac, 16'h0806, 3 << 13 | int'(choice[27:16]));
      6, 7: data = ipv4_frame(48'h0200_0000_0003, 32'hC0A8_0000 | 32'(choice[31:16]),
                              32'h0A01_0000 | 32'(choice[39:32]), 8'd17, 16'd1000 + 16'(choice[41:40]) * 600,
                              16'd4998 + 16'(choice[45:42]));
      8: data = ipv4_frame(48'h0200_0000_0003, 32'(choice[63:32]), 32'h0A00_0000 | 32'(choice[55:32]),
                           8'd6, 16'(choice[47:32]), 16'(choice[63:48]));
      9: data = ipv4_frame(48'h0200_0000_0003, 32'(choice[63:32]), 32'(choice[47:16]), 8'd1, 16'd0, 16'd0);
      10: data = ipv4_frame(48'h0200_0000_0003, 32'(choice[63:32]), 32'h0A00_0000 | 32'(choice[39:16]),
                            8'd17, 16'(choice[47:32]), 16'd5005);
      default: data = l2_frame(48'(choice[63:16]) & 48'hFEFF_FFFF_FFFF, source_mac, 16'(choice[31:16]), -1);
    endcase
    send(data, 5'(choice[60:56]), 14'(length), gap);
  endfunction

  // background traffic until stopped
  logic background_on;
  int   background_gap;

  task automatic background_start(int max_gap);
    background_gap = max_gap;
    background_on = 1'b1;
    fork
      while (background_on) begin
        if (source.size() < 4 && !traffic_hold)
          send_base_frame(background_gap == 0 ? 0 : int'(traffic_random() % 64'(background_gap + 1)));
        @(negedge pkt_clk);
      end
    join_none
  endtask

  task automatic background_stop();
    background_on = 1'b0;
    @(negedge pkt_clk);
    drain();
  endtask

  // one frame for every rule of the base tables
  task automatic probe_base_rules();
    send(l2_frame(MAC_BLOCK | 48'h7, 48'h0200_0000_0009, 16'h0800, -1), 5'd1, 14'd64, 0);
    send(l2_frame(48'h0200_0000_0004, 48'h0200_0000_0009, 16'h88F7, -1), 5'd2, 14'd100, 0);
    send(l2_frame(48'h0200_0000_0004, MAC_SOURCE, 16'h88F7, -1), 5'd2, 14'd100, 0);
    send(l2_frame(48'h0200_0000_0005, 48'h0200_0000_0009, 16'h86DD, 5), 5'd3, 14'd64, 0);
    send(l2_frame(48'h0200_0000_0005, 48'h0200_0000_0009, 16'h86DD, 3 << 13 | 7), 5'd3, 14'd64, 0);
    send(l2_frame(MAC_BLOCK, 48'h0200_0000_0009, 16'h86DD, 9), 5'd3, 14'd64, 0);
    for (int port = 0; port < 4; port++) begin
      send(ipv4_frame(48'h0200_0000_0003, 32'h0B00_0001, 32'h0A01_0203, 8'd17, 16'd77, 16'd5003),
           5'(port), 14'd80, 0);
      send(ipv4_frame(48'h0200_0000_0003, 32'hC0A8_0101, 32'h0B01_0203, 8'd6, 16'd1500, 16'd80),
           5'(port), 14'd80, 0);
      send(ipv4_frame(48'h0200_0000_0003, 32'h0B00_0001, 32'h0C01_0203, 8'd6, 16'd99, 16'd80),
           5'(port), 14'd80, 0);
      send(ipv4_frame(48'h0200_0000_0003, 32'h0B00_0001, 32'h0A09_0203, 8'd1, 16'd0, 16'd0),
           5'(port), 14'd80, 0);
    end
    send(ipv4_frame(48'h0200_0000_0003, 32'h0B00_0001, 32'h0C09_0203, 8'd17, 16'd1, 16'd2), 5'd9, 14'd70, 0);
    send(l2_frame(48'h0200_0000_0008, 48'h8200_0000_0009, 16'h1234, -1), 5'd9, 14'd64, 0);
    send(l2_frame(48'h0200_0000_0008, 48'h0200_0000_0009, 16'h1234, -1), 5'd9, 14'd64, 0);
    drain();
  endtask

  // ------------------------------------------------------------------
  // case files

  localparam int MAX_HEADERS = 16384;
  localparam int MAX_WRITES = 32768;
  localparam string CASES = NUM_SLICES == 2 ? "tests/cases/" : "tests/cases/one_slice/";

  logic [575:0] case_headers [0:MAX_HEADERS-1];
  logic [31:0]  case_expected [0:MAX_HEADERS-1];
  logic [31:0]  case_expected_second [0:MAX_HEADERS-1];
  logic [63:0]  case_writes [0:MAX_WRITES-1];
  int           case_header_count;

  function automatic logic file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case_writes(string path, output int count);
    count = 0;
    for (int i = 0; i < MAX_WRITES; i++) case_writes[i] = '0;
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    $readmemh(path, case_writes);
    while (count < MAX_WRITES && case_writes[count][63]) count++;
  endtask

  task automatic run_case_writes(string path);
    int count, id;
    load_case_writes(path, count);
    note($sformatf("%s: %0d writes", path, count));
    id = -1;
    for (int i = 0; i < count; i++) begin
      issue_write(id, case_writes[i][48:32], case_writes[i][31:0], "case write");
      // keep the queue short so that each prediction sees the state of its own moment
      if (i % 64 == 63) ahb.wait_done(id);
    end
    if (id >= 0) ahb.wait_done(id);
  endtask

  task automatic load_case(string name);
    string folder;
    folder = {CASES, name, "/"};
    for (int i = 0; i < MAX_HEADERS; i++) begin
      case_headers[i] = '0;
      case_expected[i] = '0;
      case_expected_second[i] = '0;
    end
    case_header_count = 0;
    if (!file_exists({folder, "hdr.hex"}) || !file_exists({folder, "exp.hex"})) begin
      fail($sformatf("case %s is missing hdr.hex or exp.hex", name));
      return;
    end
    $readmemh({folder, "hdr.hex"}, case_headers);
    $readmemh({folder, "exp.hex"}, case_expected);
    if (table_case) begin
      if (!file_exists({folder, "exp2.hex"})) fail("case tables is missing exp2.hex");
      else $readmemh({folder, "exp2.hex"}, case_expected_second);
    end
    while (case_header_count < MAX_HEADERS && case_headers[case_header_count][575]) case_header_count++;
    for (int i = 0; i < case_header_count; i++) begin
      if (!case_expected[i][31]) fail($sformatf("case %s: no expected verdict for header %0d", name, i));
      if (table_case && !case_expected_second[i][31])
        fail($sformatf("case %s: no second verdict for header %0d", name, i));
    end
    if (case_header_count == 0) fail($sformatf("case %s has no headers", name));
  endtask

  // start of traffic at a tick boundary, 64 or more edges after the last write
  task automatic wait_case_start();
    longint start;
    start = edge_now + 64;
    while ((start - ready_edge) % TICK_CYCLES != 0) start++;
    while (edge_now < start - 1) @(negedge pkt_clk);
    last_accept_edge = start - 1;
  endtask

  // a later pass of case tables replays the traffic under the second list
  function automatic void send_case_headers(logic second_list = 1'b0);
    header_t header;
    for (int i = 0; i < case_header_count; i++) begin
      header.data = case_headers[i][511:0];
      header.port = case_headers[i][516:512];
      header.length = case_headers[i][530:517];
      header.gap = int'(case_headers[i][546:531]);
      header.from_case = 1'b1;
      header.expected = second_list ? case_expected_second[i] : case_expected[i];
      header.alternative = case_expected_second[i];
      header.variant = 1'b0;
      header.variant_commit = '{default: 0};
      header.index = i;
      source.push_back(header);
    end
  endfunction

  task automatic run_case(string name);
    load_case(name);
    run_case_writes({CASES, name, "/ahb.hex"});
    if (case_header_count == 0) return;
    wait_case_start();
    steady_window = 1'b1;
    send_case_headers();
  endtask

  // ------------------------------------------------------------------
  // runs

  // Peak load for the power window. Minimum frames come back to back, and each walks both node
  // levels of every slice to a rule row and is metered, so all single-port tables read (21, or 11
  // with one slice) and the bucket loop runs in every cycle. Its headers are case headers that the
  // model's walk picks. The phase stays below 4,095 headers, so no forced refresh slot breaks it.
  localparam int PEAK_HEADERS = 4000;

  function automatic logic deep_walk(int slice, logic [255:0] key);
    logic [22:0] descriptor;
    int width, entry;
    descriptor = m_root_live[slice];
    for (int level = 0; level < 2; level++) begin
      if (descriptor[1:0] != 2'd1) return 1'b0;
      width = int'(descriptor[13:10]);
      if (width > (level == 0 ? 9 : 8)) width = level == 0 ? 9 : 8;
      entry = (int'(descriptor[22:14]) + int'((key >> descriptor[9:2]) & ((256'd1 << width) - 1))) % 512;
      descriptor = m_node[slice][level][entry][22:0];
    end
    return descriptor[1:0] == 2'd2;
  endfunction

  task automatic peak_traffic();
    int picked [$];
    int slot;
    int choice;
    logic [511:0] data;
    logic [4:0] port;
    logic [13:0] length;
    logic [31:0] verdict;
    longint hits;

    for (int i = 0; i < case_header_count; i++) begin
      data = case_headers[i][511:0];
      port = case_headers[i][516:512];
      length = case_headers[i][530:517];
      verdict = model_verdict(data, port, length, tick_of(edge_now), 1'b0);
      if (length == 14'd64 && verdict[12] && deep_walk(0, make_key(data, port, length))
          && (NUM_SLICES == 1 || deep_walk(1, make_key(data, port, length))))
        picked.push_back(i);
    end
    if (picked.size() < 64) begin
      fail($sformatf("only %0d case headers walk both node levels of every slice", picked.size()));
      return;
    end

    hits = hits_since_reset;
    peak_window = 1'b1;
    for (int i = 0; i < PEAK_HEADERS; i++) begin
      slot = int'(traffic_random() % 64'(picked.size()));
      choice = picked[slot];
      send(case_headers[choice][511:0], case_headers[choice][516:512], 14'd64, 0);
    end
    drain();
    peak_window = 1'b0;
    if (peak_count != PEAK_HEADERS || peak_last_edge - peak_first_edge + 1 != peak_count)
      fail($sformatf("peak traffic: %0d headers from edge %0d to %0d, not back to back", peak_count,
                     peak_first_edge, peak_last_edge));
    if (hits_since_reset - hits != PEAK_HEADERS)
      fail($sformatf("peak traffic: %0d of %0d headers hit", hits_since_reset - hits, PEAK_HEADERS));

    // Every stage holds a header in the cycles that end at edges first + 16 to last.
    $display("FIGURE peak_from_ns %0.1f", peak_first_time + 15 * pkt_period);
    $display("FIGURE peak_to_ns %0.1f", peak_last_time);
    note($sformatf("peak: %0d headers from %0d case headers at edges %0d to %0d, %0d hits, %0d cycles with every stage busy",
                   peak_count, picked.size(), peak_first_edge, peak_last_edge, hits_since_reset - hits,
                   peak_last_edge - peak_first_edge - 15));
  endtask

  task automatic test_workload();
    real mpps;
    case_metered = 1'b1;
    run_case("workload");
    drain(4 * MAX_HEADERS);
    steady_window = 1'b0;
    if (steady_count > 1) begin
      mpps = real'(steady_count - 1) * 1000.0 / (real'(steady_last_edge - steady_first_edge) * pkt_period);
      $display("FIGURE throughput_mpps %0.2f", mpps);
      note($sformatf("%0d headers over %0d cycles", steady_count, steady_last_edge - steady_first_edge + 1));
    end else begin
      fail("no steady traffic measured");
    end
    check_counters();
    peak_traffic();
    check_counters();
  endtask

  task automatic test_case_run(string name);
    run_case(name);
    drain(4 * MAX_HEADERS);
    check_counters();
  endtask

  // Case root9 needs no clean tables, since it writes every level-1 word and every row that its
  // cuts reach, so the l4 run takes its 9-bit root cuts too.
  task automatic test_l4();
    test_case_run("l4");
    test_case_run("root9");
  endtask

  // ------------------------------------------------------------------
  // root cuts and prefix lengths
  //
  // For the prefixes both roots become leaves on SWEEP_ROW, and each lane of that row holds one
  // rule at a time. The lanes are told apart by the protocol (IPv4) or the EtherType (L2) that
  // their rule asks for, so each frame can match in one lane only. The prefixes are all zeros, and
  // the frames differ from them either in one prefix bit (a miss) or in every bit below the prefix
  // (a hit), so that each bit of the prefix logic is tried on both sides of its boundary.

  localparam int          SWEEP_ROW      = 50;
  localparam int          SWEEP_POLICER  = 320;
  localparam int          SWEEP_PROTOCOL = 'h90;
  localparam int          SWEEP_TYPE     = 'h9100;
  localparam logic [47:0] SWEEP_MAC      = 48'h0000_0000_0000;

  function automatic int sweep_number(int slice, int lane);
    return 200 + 4 * slice + lane;
  endfunction

  function automatic logic [511:0] sweep_ipv4_frame(int slice, int lane, logic [31:0] source,
                                                    logic [31:0] destination);
    return ipv4_frame(48'h0200_0000_0003, source, destination, 8'(SWEEP_PROTOCOL + 4 * slice + lane), 16'd0,
                      16'd0);
  endfunction

  function automatic logic [511:0] sweep_l2_frame(int slice, int lane, logic [47:0] destination);
    return l2_frame(destination, 48'h0200_0000_0009, 16'(SWEEP_TYPE + 4 * slice + lane), -1);
  endfunction

  task automatic prefix_sweep();
    int id, bits;
    int lengths [$];
    int offsets [2] = '{0, 20};
    logic [8:0] cuts [2];
    logic [127:0] rule;
    logic [31:0] address_free;
    logic [47:0] mac_free;

    write_profile(SWEEP_POLICER, base_profile(0));

    // 9-bit root cuts of the destination MAC at offsets 0 and 20
    // Level-1 words 0x1AA and 0x055 lead to a rule that takes every L2 frame, and their neighbours
    // one bit away are empty, so a cut that is wrong in any bit turns a hit into a miss.
    write_rule(0, SWEEP_ROW, 0, l2_rule(sweep_number(0, 0), SWEEP_POLICER, 48'h0, 1'b0, 0));
    for (int lane = 1; lane < 4; lane++) write_rule(0, SWEEP_ROW, lane, '0);
    cuts = '{9'h1AA, 9'h055};
    foreach (cuts[i]) begin
      issue_node(id, 0, 0, int'(cuts[i]), node_word(2, 0, 0, SWEEP_ROW));
      for (int position = 0; position < 9; position++)
        issue_node(id, 0, 0, int'(cuts[i] ^ (9'd1 << position)), 64'd0);
    end
    ahb.wait_done(id);
    foreach (offsets[o]) begin
      switch_roots(node_word(1, offsets[o], 9, 0), 23'd0, 12'(BASE_SPLIT));
      foreach (cuts[i]) begin
        send(l2_frame(48'(cuts[i]) << offsets[o], 48'h0200_0000_0009, 16'h1234, -1), 5'd2, 14'd64, 0);
        for (int position = 0; position < 9; position++)
          send(l2_frame(48'(cuts[i] ^ (9'd1 << position)) << offsets[o], 48'h0200_0000_0009, 16'h1234, -1), 5'd2,
               14'd64, 0);
      end
      drain();
    end

    switch_roots(node_word(2, 0, 0, SWEEP_ROW), node_word(2, 0, 0, SWEEP_ROW), 12'(BASE_SPLIT));

    // IPv4 source and destination prefixes of 0 to 32 bits
    for (int length = 0; length <= 32; length++) begin
      for (int slice = 0; slice < NUM_SLICES; slice++)
        for (int lane = 0; lane < 4; lane++)
          issue_rule(id, slice, SWEEP_ROW, lane,
                     ipv4_rule(1, sweep_number(slice, lane), SWEEP_POLICER, 32'h0, length, 32'h0, length,
                               8'(SWEEP_PROTOCOL + 4 * slice + lane), 16'h0000, 16'hFFFF));
      ahb.wait_done(id);
      address_free = length == 32 ? 32'h0 : 32'hFFFF_FFFF >> length;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int lane = 0; lane < 4; lane++) begin
          send(sweep_ipv4_frame(slice, lane, 32'h0, 32'h0), 5'd2, 14'd64, 0);
          send(sweep_ipv4_frame(slice, lane, address_free, address_free), 5'd2, 14'd64, 0);
          for (int position = 32 - length; position < 32; position++) begin
            send(sweep_ipv4_frame(slice, lane, 32'd1 << position, 32'h0), 5'd2, 14'd64, 0);
            send(sweep_ipv4_frame(slice, lane, 32'h0, 32'd1 << position), 5'd2, 14'd64, 0);
          end
        end
      end
      drain();
    end

    // destination MAC prefixes of 0 to 48 bits, and two lengths that read as 48
    for (int length = 0; length <= 48; length++) lengths.push_back(length);
    lengths.push_back(49);
    lengths.push_back(63);
    foreach (lengths[i]) begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int lane = 0; lane < 4; lane++) begin
          rule = l2_rule(sweep_number(slice, lane), SWEEP_POLICER, SWEEP_MAC, 1'b0, lengths[i]);
          rule[109:94] = 16'(SWEEP_TYPE + 4 * slice + lane);
          rule[110] = 1'b0;
          issue_rule(id, slice, SWEEP_ROW, lane, rule);
        end
      end
      ahb.wait_done(id);
      bits = lengths[i] > 48 ? 48 : lengths[i];
      mac_free = bits == 48 ? 48'h0 : 48'hFFFF_FFFF_FFFF >> bits;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int lane = 0; lane < 4; lane++) begin
          send(sweep_l2_frame(slice, lane, SWEEP_MAC), 5'd2, 14'd64, 0);
          send(sweep_l2_frame(slice, lane, SWEEP_MAC ^ mac_free), 5'd2, 14'd64, 0);
          for (int position = 48 - bits; position < 48; position++)
            send(sweep_l2_frame(slice, lane, SWEEP_MAC ^ (48'd1 << position)), 5'd2, 14'd64, 0);
        end
      end
      drain();
    end
  endtask

  task automatic test_overlap();
    test_case_run("overlap");
    prefix_sweep();
    check_counters();
  endtask

  // Timestamp wrap. Case wrap counts its gaps from the ready edge (n = 0), so its ticks are the
  // block's own and its traffic meets the wrap of the 16-bit tick at n = 2^22. Nearly all of the
  // run is idle, and every idle cycle is a refresh slot.
  task automatic test_wrap();
    longint planned;
    load_case("wrap");
    run_case_writes({CASES, "wrap/ahb.hex"});
    if (case_header_count == 0) return;
    planned = ready_edge - 1;
    for (int i = 0; i < case_header_count; i++) planned += longint'(case_headers[i][546:531]) + 1;
    if (edge_now + 64 > ready_edge + longint'(case_headers[0][546:531]))
      fail($sformatf("the writes of case wrap end at n = %0d, too late for its first header at n = %0d",
                     edge_now - ready_edge, case_headers[0][546:531]));
    last_accept_edge = ready_edge - 1;
    send_case_headers();
    drain(int'(planned - edge_now) + 1000);
    if (last_accept_edge != planned)
      fail($sformatf("the last header of case wrap was accepted at n = %0d, planned at n = %0d",
                     last_accept_edge - ready_edge, planned - ready_edge));
    note($sformatf("case wrap: %0d headers, the last at n = %0d, tick %0d", case_header_count,
                   last_accept_edge - ready_edge, tick_of(last_accept_edge)));
    check_counters();
  endtask

  // Rule replacement and a tree switch under traffic. The tree build takes longer than one pass
  // of the case traffic, so the traffic is replayed under the second list until the switch is
  // done, and once more after it. This holds because every metered header of the case is green.
  task automatic test_tables();
    int start;
    table_case = 1'b1;
    run_case("tables");
    start = case_header_count / 8;
    while (accepted_since_reset < start && (source.size() > 0 || current_valid)) @(negedge pkt_clk);
    table_phase = 1;
    run_case_writes({CASES, "tables/ahb2.hex"});
    table_phase = 2;
    note($sformatf("rule replaced after %0d headers", accepted_since_reset));
    table_replay = 1'b1;
    fork
      while (table_replay) begin
        if (source.size() < 64) send_case_headers(1'b1);
        @(negedge pkt_clk);
      end
    join_none
    run_case_writes({CASES, "tables/ahb3.hex"});
    table_replay = 1'b0;
    note($sformatf("tree switched after %0d headers", accepted_since_reset));
    if (source.size() == 0) fail("the switch ended after the traffic of case tables");
    send_case_headers(1'b1);
    drain(8 * MAX_HEADERS);
    if (NUM_SLICES == 2) read_expect(register_address(REG_SPLIT_LIVE), {20'd0, m_split_live}, "SPLIT_LIVE");
    else read_expect(register_address(REG_ROOT0_LIVE), {9'd0, m_root_live[0]}, "ROOT0_LIVE");
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // AHB protocol and error cases

  function automatic logic [31:0] random_word();
    return 32'(test_random());
  endfunction

  task automatic test_ahb();
    int id;
    int offsets [$];
    logic [31:0] value;
    logic [127:0] rule;

    // reset values, then software clears the sticky status
    read(register_address(REG_ID), "ID");
    read(register_address(REG_CONFIG), "CONFIG");
    for (int offset = REG_CTRL; offset <= REG_SPLIT_LIVE; offset += 4) read(register_address(offset), "reset value");
    read(register_address(REG_BIST_STATUS), "BIST_STATUS");
    read(register_address(REG_BIST_FAIL), "BIST_FAIL");
    check_counters();
    write_reg(REG_STATUS, 32'h3);
    read(register_address(REG_STATUS), "STATUS");

    // back-to-back writes and reads
    issue_write(id, register_address(REG_DEFAULT), random_word(), "DEFAULT");
    issue_read(id, register_address(REG_DEFAULT), "DEFAULT");
    issue_write(id, register_address(REG_ROOT0), random_word(), "ROOT0");
    issue_write(id, register_address(REG_ROOT1), random_word(), "ROOT1");
    issue_write(id, register_address(REG_SPLIT), random_word(), "SPLIT");
    issue_read(id, register_address(REG_ROOT0), "ROOT0");
    issue_read(id, register_address(REG_ROOT1), "ROOT1");
    issue_read(id, register_address(REG_SPLIT), "SPLIT");
    issue_read(id, register_address(REG_ID), "ID");
    issue_write(id, register_address(REG_CTRL), 32'hFFFF_FFFE, "CTRL");
    issue_read(id, register_address(REG_CTRL), "CTRL");
    issue_read(id, register_address(REG_SWITCH), "SWITCH");
    issue_read(id, register_address(REG_ROOT0_LIVE), "ROOT0_LIVE");
    ahb.wait_done(id);

    // every bit of the read-write registers
    offsets = '{REG_DEFAULT, REG_ROOT0, REG_ROOT1, REG_SPLIT};
    foreach (offsets[i]) begin
      write_reg(offsets[i], 32'hFFFF_FFFF);
      read(register_address(offsets[i]), "all ones");
      write_reg(offsets[i], 32'h0);
      read(register_address(offsets[i]), "all zeros");
    end

    // read-only registers refuse writes and keep their value
    offsets = '{REG_ID, REG_CONFIG, REG_ROOT0_LIVE, REG_ROOT1_LIVE, REG_SPLIT_LIVE, REG_BIST_STATUS,
                REG_BIST_FAIL, REG_HDR_COUNT, REG_HIT_COUNT, REG_RED_COUNT};
    foreach (offsets[i]) begin
      write(register_address(offsets[i]), 32'hFFFF_FFFF, "read-only register");
      read(register_address(offsets[i]), "read-only register");
    end

    // undefined and unmapped addresses
    offsets = '{'h1F02C, 'h1F03C, 'h1F04C, 'h1F050, 'h1F054, 'h1F100, 'h1FFFC, 'h16000, 'h18000, 'h1E000, 'h1EFFC};
    foreach (offsets[i]) begin
      write(17'(offsets[i]), 32'h1, "unmapped");
      read(17'(offsets[i]), "unmapped");
    end

    // sizes and alignment
    write_reg(REG_DEFAULT, 32'h2A5);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      issue_write(id, register_address(REG_DEFAULT), 32'h1, "wrong size", -1, 3'(size));
      ahb.wait_done(id);
      check_prompt_error(id, "write of the wrong size");
      issue_read(id, register_address(REG_DEFAULT), "wrong size", -1, 3'(size));
      ahb.wait_done(id);
      check_prompt_error(id, "read of the wrong size");
    end
    for (int offset = 1; offset < 4; offset++) begin
      write(register_address(REG_DEFAULT) + 17'(offset), 32'h1, "misaligned");
      read(register_address(REG_DEFAULT) + 17'(offset), "misaligned");
      write(rule_address(0, 5, 0, 0) + 17'(offset), 32'h1, "misaligned table piece");
    end
    read(register_address(REG_DEFAULT), "DEFAULT after refused writes");

    // table reads
    offsets = '{'h00000, 'h0FFFC, 'h08010, 'h10000, 'h13FFC, 'h14008, 'h14FFC, 'h15000, 'h15FFC};
    foreach (offsets[i]) read(17'(offsets[i]), "table read");

    // IDLE, BUSY and a transfer for another slave
    issue_write(id, register_address(REG_DEFAULT), 32'h155, "DEFAULT");
    issue_write(id, register_address(REG_CTRL), 32'h1, "idle", -1, 3'd2, HTRANS_IDLE);
    issue_write(id, register_address(REG_ROOT0), 32'h1, "busy", -1, 3'd2, HTRANS_BUSY);
    issue_write(id, register_address(REG_ROOT0), 32'h7_1234, "ROOT0 sequential", -1, 3'd2, HTRANS_SEQ);
    issue_write(id, register_address(REG_CTRL), 32'h1, "other slave", -1, 3'd2, HTRANS_NONSEQ, 1'b1, 1'b0);
    issue_read(id, register_address(REG_SPLIT), "other slave", -1, 3'd2, HTRANS_NONSEQ, 1'b0);
    issue_read(id, register_address(REG_CTRL), "CTRL after idle transfers");
    issue_read(id, register_address(REG_ROOT0), "ROOT0 after busy");
    issue_read(id, register_address(REG_DEFAULT), "DEFAULT after idle");
    ahb.wait_done(id);

    // tables under traffic
    load_base_tables();
    probe_base_rules();
    background_start(2);
    wait_pkt(300);

    // commits that must fail, then one in any order
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 3), 32'h0, "commit alone");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 0), probe_rule(1)[31:0], "piece");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 1), probe_rule(1)[63:32], "piece");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 3), probe_rule(1)[127:96], "commit without piece 2");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 0), probe_rule(1)[31:0], "piece");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 2), probe_rule(1)[95:64], "piece");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 3), probe_rule(1)[127:96], "commit without piece 1");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 1), probe_rule(1)[63:32], "piece");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 2), probe_rule(1)[95:64], "piece");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 3), probe_rule(1)[127:96], "commit without piece 0");
    for (int piece = 0; piece < 3; piece++)
      write(rule_address(0, PROBE_ROW, PROBE_LANE, piece), probe_rule(2)[32*piece +: 32], "piece");
    write(rule_address(0, PROBE_ROW, 2, 0), 32'h0, "piece of another word");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 3), probe_rule(2)[127:96], "commit after another word");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 2), probe_rule(3)[95:64], "piece 2");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 0), probe_rule(3)[31:0], "piece 0");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 1), probe_rule(3)[63:32], "piece 1");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 3), probe_rule(3)[127:96], "commit in any order");
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 3), probe_rule(4)[127:96], "second commit");
    write(node_address(0, 0, 10, 1), 32'h0, "node commit alone");
    write(profile_address(0, 1), 32'h0, "profile commit alone");
    write(profile_address(1, 0), 32'h0, "profile piece");
    write(state_address(0, 5), 32'h100, "state write");
    write(profile_address(1, 1), 32'h0, "profile commit after a state write");
    for (int serial = 1; serial < 5; serial++)
      send(l2_frame(MAC_PROBE | 48'(serial), 48'h0200_0000_0009, 16'h1234, -1), 5'd4, 14'd64, 0);
    wait_pkt(200);

    // A register write between the pieces leaves them staged. ROOT0 gets the value it holds, and
    // its address and data would land in piece 0 if they were taken for a piece.
    rule = probe_rule(6);
    for (int piece = 0; piece < 3; piece++)
      write(rule_address(0, PROBE_ROW, PROBE_LANE, piece), rule[32*piece +: 32], "piece");
    write_reg(REG_ROOT0, {9'd0, reg_root[0]});
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 3), rule[127:96], "commit after a register write");
    send(l2_frame(MAC_PROBE | 48'd6, 48'h0200_0000_0009, 16'h1234, -1), 5'd4, 14'd64, 0);
    wait_pkt(200);

    // Without slice 1, its words are refused. Each one names a slice 0 entry in its other address
    // bits, so a write that landed there would show in the probe or the background traffic.
    if (NUM_SLICES == 1) begin
      rule = probe_rule(5);
      for (int piece = 0; piece < 4; piece++)
        write(rule_address(1, PROBE_ROW, PROBE_LANE, piece), rule[32*piece +: 32], "slice 1 rule piece");
      for (int piece = 0; piece < 2; piece++) begin
        write(node_address(1, 0, 10, piece), 32'h0, "slice 1 level-1 piece");
        write(node_address(1, 1, 100, piece), 32'h0, "slice 1 level-2 piece");
      end
      send(l2_frame(MAC_PROBE | 48'd5, 48'h0200_0000_0009, 16'h1234, -1), 5'd4, 14'd64, 0);
      wait_pkt(200);
    end

    // a tree switch under traffic, read back, and back again
    switch_roots(node_word(2, 0, 0, PROBE_ROW), node_word(2, 0, 0, 7), 12'd100);
    read(register_address(REG_ROOT0_LIVE), "ROOT0_LIVE");
    read(register_address(REG_ROOT1_LIVE), "ROOT1_LIVE");
    read(register_address(REG_SPLIT_LIVE), "SPLIT_LIVE");
    wait_pkt(300);
    switch_roots(base_root[0], base_root[1], 12'(BASE_SPLIT));
    wait_pkt(300);

    // A root on level-1 word 11 sends L2 frames down the IPv4 branch to leaves at level 2, and
    // IPv4 frames to the empty word 12, where their walk must end even though the level-2 read
    // register still holds the last frame's leaf.
    issue_node(id, 0, 0, 12, 64'd0);
    ahb.wait_done(id);
    switch_roots(node_word(1, 243, 1, 11), base_root[1], 12'(BASE_SPLIT));
    wait_pkt(300);
    switch_roots(base_root[0], base_root[1], 12'(BASE_SPLIT));
    wait_pkt(300);
    check_counters();

    // a write in the first cycle after the bus reset, then read back
    fab_reset_pulse();
    issue_write(id, register_address(REG_DEFAULT), 32'h3C3, "DEFAULT right after the bus reset");
    ahb.wait_done(id);
    read(register_address(REG_DEFAULT), "DEFAULT after the bus reset");
    read(register_address(REG_STATUS), "STATUS after the bus reset");
    background_stop();
    check_counters();
  endtask

  // STATUS[0] set by a packet reset
  task automatic status_set();
    pkt_reset_pulse(pkt_reset_cycles);
    recover_after_reset();
    while (packet_domain() != DOMAIN_NORMAL) @(negedge fab_clk);
    read_expect(register_address(REG_STATUS), 32'h1, "STATUS after a packet reset");
  endtask

  // A STATUS write, IDLE cycles, then a STATUS read. Transfers complete in order, so the read must
  // see the write even when its address phase shares a cycle with the write's data phase.
  task automatic status_write_read(logic [31:0] data, int idle_cycles, logic [31:0] expected);
    int write_id, id, distance;
    issue_write(write_id, register_address(REG_STATUS), data, $sformatf("STATUS write of 0x%08h", data));
    repeat (idle_cycles) issue_write(id, register_address(REG_STATUS), 32'h0, "idle", -1, 3'd2, HTRANS_IDLE);
    issue_read_expect(id, register_address(REG_STATUS), expected,
                      $sformatf("STATUS read after a write of 0x%08h and %0d IDLE cycles", data, idle_cycles));
    ahb.wait_done(id);
    distance = int'((ahb.result_address_time[id] - ahb.result_address_time[write_id]) / fab_period);
    if (distance != idle_cycles + 1)
      fail($sformatf("bench: STATUS read %0d cycles after the write, not %0d", distance, idle_cycles + 1));
    if (ahb.result_waits[write_id] != 0 || ahb.result_waits[id] != 0)
      fail($sformatf("STATUS write and read took %0d and %0d wait states", ahb.result_waits[write_id],
                     ahb.result_waits[id]));
  endtask

  task automatic test_ahb_status();
    load_base_tables();

    // a write of 0 leaves bit 0 set
    status_set();
    status_write_read(32'h0, 0, 32'h1);
    read_expect(register_address(REG_STATUS), 32'h1, "STATUS after a write of 0");

    // a write of 1 clears it, also for the read right behind it
    status_write_read(32'h1, 0, 32'h0);
    read_expect(register_address(REG_STATUS), 32'h0, "STATUS after a write of 1");

    // one IDLE cycle between
    status_set();
    status_write_read(32'h1, 1, 32'h0);
    read_expect(register_address(REG_STATUS), 32'h0, "STATUS after a write of 1");

    probe_base_rules();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // resets

  // length of an undisturbed commit, in packet cycles
  task automatic measure_commit(output int cycles);
    int id;
    for (int piece = 0; piece < 3; piece++)
      issue_write(id, rule_address(0, PROBE_ROW, PROBE_LANE, piece), probe_rule(999)[32*piece +: 32], "piece");
    ahb.wait_done(id);
    issue_write(id, rule_address(0, PROBE_ROW, PROBE_LANE, 3), probe_rule(999)[127:96], "commit");
    ahb.wait_done(id);
    cycles = int'((ahb.result_end_time[id] - ahb.result_address_time[id]) / pkt_period) + 1;
    note($sformatf("a rule commit takes %0d packet cycles", cycles));
  endtask

  // staged pieces of an uncertain commit; returns the id of the commit piece
  task automatic issue_uncertain(output int id, input commit_t target);
    if (target.kind == KIND_RULE) begin
      for (int piece = 0; piece < 3; piece++)
        issue_write(id, rule_address(target.slice, target.index, target.lane, piece), target.data[32*piece +: 32],
                    "piece");
      issue_write(id, rule_address(target.slice, target.index, target.lane, 3), target.data[127:96],
                  "commit cut by a reset", -1, 3'd2, HTRANS_NONSEQ, 1'b0);
    end else begin
      issue_write(id, profile_address(target.index, 0), target.data[31:0], "piece");
      issue_write(id, profile_address(target.index, 1), target.data[63:32], "commit cut by a reset", -1, 3'd2,
                  HTRANS_NONSEQ, 1'b0);
    end
  endtask

  function automatic commit_t probe_commit(int kind, int serial);
    commit_t commit;
    commit = '{default: 0};
    commit.kind = kind;
    commit.apply = 1'b1;
    if (kind == KIND_RULE) begin
      commit.slice = 0;
      commit.index = PROBE_ROW;
      commit.lane = PROBE_LANE;
      commit.data = probe_rule(serial);
    end else begin
      commit.index = 0;
      commit.data = {64'd0, profile_word(255, 15, 255, 15, 255, 15, 255, 15, 8'(serial), 2'(serial), 2'd2, 2'd1)};
    end
    return commit;
  endfunction

  task automatic write_known(commit_t commit);
    if (commit.kind == KIND_RULE) write_rule(commit.slice, commit.index, commit.lane, commit.data);
    else write_profile(commit.index, commit.data[63:0]);
  endtask

  // Probes for an entry that holds either the known or the uncertain word. The model takes the
  // uncertain word once a probe shows it, so that later traffic is checked exactly. A profile
  // probe must reach policer 0, which slice 1's rule 65 meters. With one slice only the probe rule
  // in PROBE_LANE does, so that probe carries the probe rule's MAC.
  task automatic send_variant_probes(commit_t known, commit_t uncertain, int resp);
    logic [127:0] rule_known, rule_new;
    logic [47:0] profile_mac;
    logic hold;
    alternative_seen = 1'b0;
    if (resp == RESP_OKAY) apply_commit(uncertain, tick_of(edge_now));
    if (known.kind == KIND_RULE) begin
      rule_known = known.data;
      rule_new = uncertain.data;
      send(l2_frame(rule_known[69:22], 48'h0200_0000_0009, 16'h1234, -1), 5'd6, 14'd64, 0, resp != RESP_OKAY,
           uncertain);
      send(l2_frame(rule_new[69:22], 48'h0200_0000_0009, 16'h1234, -1), 5'd6, 14'd64, 0, resp != RESP_OKAY,
           uncertain);
    end else begin
      profile_mac = NUM_SLICES == 2 ? 48'h0200_0000_0008 : m_rule[0][PROBE_ROW][PROBE_LANE][69:22];
      send(l2_frame(profile_mac, 48'h0200_0000_0009, 16'h1234, -1), 5'd6, 14'd64, 0, resp != RESP_OKAY, uncertain);
    end
    hold = traffic_hold;
    traffic_hold = 1'b1;
    drain();
    traffic_hold = hold;
    if (alternative_seen) begin
      if (uncertain.kind == KIND_PROFILE) m_profile[uncertain.index] = uncertain.data[63:0];
      else apply_commit(uncertain, tick_of(edge_now));
    end
  endtask

  // software after a packet reset: registers again, tables untouched
  task automatic recover_after_reset();
    wait_ready();
    program_registers();
  endtask

  localparam int REG_UNUSED = 'h2C;

  task automatic test_reset_pkt();
    int id, cycles, resp;
    commit_t known, uncertain;

    load_base_tables();
    background_start(1);
    wait_pkt(800);
    check_counters();

    // packet reset in mid-traffic with a read waiting on the packet side
    issue_read(id, register_address(REG_HDR_COUNT), "read cut by the reset");
    ahb.wait_address(id);
    pkt_reset_assert();
    status_known = 1'b1;
    wait_pkt(3);
    ahb.wait_done(id);
    read(register_address(REG_STATUS), "STATUS in reset");
    read(register_address(REG_CTRL), "CTRL in reset");
    write(rule_address(0, 5, 0, 0), 32'h0, "table piece in reset");
    read(register_address(REG_STATUS), "STATUS in reset");

    // once the reset has settled, the fabric side refuses by itself
    while (packet_domain() != DOMAIN_RESET) @(negedge fab_clk);
    issue_read(id, register_address(REG_CTRL), "CTRL in a settled reset");
    ahb.wait_done(id);
    check_prompt_error(id, "CTRL read in a settled reset");
    issue_write(id, rule_address(0, 5, 0, 0), 32'h0, "table piece in a settled reset");
    ahb.wait_done(id);
    check_prompt_error(id, "table piece in a settled reset");
    pkt_reset_release();

    // a header and a transfer in the first cycle after the reset
    @(negedge fab_clk);
    issue_read(id, register_address(REG_CTRL), "CTRL right after the reset");
    issue_read(id, register_address(REG_STATUS), "STATUS right after the reset");
    wait_ready();
    @(negedge pkt_clk);
    if (first_accept_edge != ready_edge)
      fail($sformatf("the header waiting through the reset was taken at edge %0d, not at the first ready edge %0d",
                     first_accept_edge, ready_edge));
    ahb.wait_done(id);

    // registers are back at their reset values, the tables are kept
    for (int offset = REG_CTRL; offset <= REG_SPLIT_LIVE; offset += 4) read(register_address(offset), "reset value");
    read(register_address(REG_BIST_STATUS), "BIST_STATUS");
    check_counters();
    read(register_address(REG_STATUS), "STATUS after the reset");
    write_reg(REG_STATUS, 32'h1);
    read(register_address(REG_STATUS), "STATUS cleared");
    program_registers();
    wait_pkt(1500);
    check_counters();
    background_stop();

    // a packet reset in each cycle of a commit
    measure_commit(cycles);
    for (int step = 0; step <= cycles + 3; step++) begin
      known = probe_commit(step % 2 ? KIND_PROFILE : KIND_RULE, 2 * step + 10);
      uncertain = probe_commit(known.kind, 2 * step + 11);
      write_known(known);
      issue_uncertain(id, uncertain);
      ahb.wait_address(id);
      wait_pkt(step);
      pkt_reset_pulse(pkt_reset_cycles);
      ahb.wait_done(id);
      resp = ahb.result_resp[id];
      recover_after_reset();
      send_variant_probes(known, uncertain, resp);
    end

    // a packet reset in each cycle of a refused read
    // The packet side answers a read of an unused register offset with ERROR. A reset that lands
    // just after its acknowledge rose must not turn the answer into OKAY while the fabric side
    // still takes it, so every step must end in ERROR.
    issue_read(id, register_address(REG_UNUSED), "unused register");
    ahb.wait_done(id);
    cycles = int'((ahb.result_end_time[id] - ahb.result_address_time[id]) / pkt_period) + 1;
    note($sformatf("a refused read takes %0d packet cycles", cycles));
    for (int step = 0; step <= cycles + 3; step++) begin
      issue_read(id, register_address(REG_UNUSED), "unused register cut by a reset");
      ahb.wait_address(id);
      wait_pkt(step);
      pkt_reset_pulse(pkt_reset_cycles);
      ahb.wait_done(id);
      if (ahb.result_resp[id] != RESP_ERROR)
        fail($sformatf("read of an unused register answered OKAY with a packet reset %0d cycles into it", step));
      wait_ready();
    end
    program_registers();

    probe_base_rules();
    check_counters();
  endtask

  task automatic test_reset_fab();
    int id, cycles, trial;
    commit_t known, uncertain;
    logic [127:0] rule;

    load_base_tables();
    background_start(1);
    wait_pkt(300);

    // sticky status from a packet reset, cleared by the bus reset
    pkt_reset_pulse(pkt_reset_cycles);
    status_known = 1'b1;
    recover_after_reset();
    read(register_address(REG_STATUS), "STATUS after a packet reset");
    fab_reset_pulse();
    read(register_address(REG_STATUS), "STATUS after the bus reset");
    read(register_address(REG_DEFAULT), "DEFAULT after the bus reset");
    wait_pkt(300);

    // staged pieces do not survive the bus reset
    rule = probe_rule(77);
    for (int piece = 0; piece < 3; piece++)
      write(rule_address(0, PROBE_ROW, PROBE_LANE, piece), rule[32*piece +: 32], "piece");
    fab_reset_pulse();
    write(rule_address(0, PROBE_ROW, PROBE_LANE, 3), rule[127:96], "commit after the bus reset");
    send(l2_frame(rule[69:22], 48'h0200_0000_0009, 16'h1234, -1), 5'd6, 14'd64, 0);

    // a bus reset in each cycle of a commit, with classification going on
    measure_commit(cycles);
    trial = 0;
    for (int step = 0; step <= (cycles * 8) / 12 + 3; step++) begin
      for (int phase = 0; phase < 3; phase++) begin
        known = probe_commit(KIND_RULE, 2 * trial + 100);
        uncertain = probe_commit(KIND_RULE, 2 * trial + 101);
        write_known(known);
        issue_uncertain(id, uncertain);
        ahb.wait_address(id);
        repeat (step) @(posedge fab_clk);
        #(1.0 + 2.0 * phase);
        fab_reset_assert();
        repeat (fab_reset_cycles) @(posedge fab_clk);
        fab_reset_release();

        // the first transfer after the release waits for the packet side
        if (trial % 2 == 0) begin
          issue_read(id, register_address(REG_DEFAULT), "first read after the bus reset");
          ahb.wait_done(id);
        end else begin
          rule = probe_rule(5000 + trial);
          rule[21:13] = 9'd0;
          issue_rule(id, 0, 21, 3, rule);
          ahb.wait_done(id);
          send(l2_frame(rule[69:22], 48'h0200_0000_0009, 16'h1234, 77), 5'd6, 14'd64, 0);
        end
        slot_allowance = 0;
        send_variant_probes(known, uncertain, RESP_ERROR);
        trial++;
      end
    end
    read(register_address(REG_STATUS), "STATUS");
    background_stop();
    probe_base_rules();
    check_counters();
  endtask

  // both resets at their minimum length
  task automatic both_reset_pulse();
    pkt_reset_assert();
    fab_reset_assert();
    status_sticky = 1'b1;
    fork
      begin
        repeat (fab_reset_cycles) @(posedge fab_clk);
        fab_reset_release();
      end
      begin
        wait_pkt(pkt_reset_cycles - 1);
        pkt_reset_release();
      end
    join
  endtask

  task automatic test_reset_both();
    int id, cycles, resp;
    commit_t known, uncertain;

    load_base_tables();
    probe_base_rules();

    // from a random state of traffic and bus activity
    background_start(1);
    repeat (test_range(100, 900)) begin
      @(negedge fab_clk);
      if (ahb.idle() && test_random() % 3 == 0) issue_read(id, register_address(REG_HDR_COUNT + 4 * test_range(0, 2)));
    end
    both_reset_pulse();
    recover_after_reset();
    background_stop();
    probe_base_rules();

    // in each cycle of a commit, through its table-write slot
    measure_commit(cycles);
    for (int step = 0; step <= cycles + 3; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        known = probe_commit(kind == 0 ? KIND_RULE : KIND_PROFILE, 2 * step + 20);
        uncertain = probe_commit(known.kind, 2 * step + 21);
        write_known(known);
        issue_uncertain(id, uncertain);
        ahb.wait_address(id);
        wait_pkt(step);
        both_reset_pulse();
        ahb.wait_done(id);
        resp = ahb.result_resp[id];
        recover_after_reset();
        send_variant_probes(known, uncertain, resp == RESP_OKAY ? RESP_OKAY : RESP_ERROR);
        probe_base_rules();
      end
    end
    background_start(0);
    wait_pkt(1000);
    background_stop();
    check_counters();
  endtask

  // a bus reset that ends while the packet domain is still in reset
  task automatic test_reset_nested();
    int status_id, id;
    int address_seen [4];
    logic [1:0] response_seen [4];
    logic [31:0] rdata_seen [4];
    int address_expected [4];
    logic [1:0] response_expected [4];
    logic [31:0] rdata_expected [4];

    // per cycle after the release: address phase taken, then {hreadyout, hresp} and hrdata
    address_expected = '{int'(REG_BASE) + REG_STATUS, int'(REG_BASE) + REG_CTRL, -1, -1};
    response_expected = '{2'b10, 2'b01, 2'b11, 2'b10};
    rdata_expected = '{32'h3, 32'h0, 32'h0, 32'h0};

    load_base_tables();
    probe_base_rules();

    // packet domain held in reset
    pkt_reset_assert();
    while (packet_domain() != DOMAIN_RESET) @(negedge fab_clk);
    read_expect(register_address(REG_STATUS), 32'h3, "STATUS in the packet reset");
    wait_pkt(20);

    // Both reads are queued during the bus reset, so the master puts STATUS on the bus in the first
    // cycle after the release and CTRL in the next. STATUS[0] is held while the packet domain is in reset.
    @(posedge fab_clk);
    #0.5;
    fab_reset_assert();
    status_sticky = 1'b1;
    issue_read_expect(status_id, register_address(REG_STATUS), 32'h3, "STATUS right after the bus reset");
    issue_read(id, register_address(REG_CTRL), "CTRL right after the bus reset", RESP_ERROR);
    repeat (4) @(posedge fab_clk);
    fab_reset_release();

    for (int cycle = 0; cycle < 4; cycle++) begin
      @(posedge fab_clk);
      address_seen[cycle] = ahb_hsel && ahb_htrans == HTRANS_NONSEQ && !ahb_hwrite ? int'(ahb_haddr) : -1;
      @(negedge fab_clk);
      response_seen[cycle] = {ahb_hreadyout, ahb_hresp};
      rdata_seen[cycle] = ahb_hrdata;
    end
    for (int cycle = 0; cycle < 4; cycle++) begin
      if (address_seen[cycle] != address_expected[cycle])
        fail($sformatf("bench: address phase 0x%05h in cycle %0d after the bus reset, expected 0x%05h",
                       address_seen[cycle], cycle + 1, address_expected[cycle]));
      if (response_seen[cycle] !== response_expected[cycle] || rdata_seen[cycle] !== rdata_expected[cycle])
        fail($sformatf("cycle %0d after the bus reset: hreadyout %b hresp %b hrdata 0x%08h, expected %b %b 0x%08h",
                       cycle + 1, response_seen[cycle][1], response_seen[cycle][0], rdata_seen[cycle],
                       response_expected[cycle][1], response_expected[cycle][0], rdata_expected[cycle]));
    end
    ahb.wait_done(id);
    check_prompt_error(id, "CTRL read right after the bus reset");

    // still refused until the packet domain leaves reset
    issue_write(id, register_address(REG_CTRL), 32'h1, "CTRL in the packet reset");
    ahb.wait_done(id);
    check_prompt_error(id, "CTRL write in the packet reset");
    read_expect(register_address(REG_STATUS), 32'h3, "STATUS in the packet reset");

    // normal service after the packet reset
    pkt_reset_release();
    wait_ready();
    while (packet_domain() != DOMAIN_NORMAL) @(negedge fab_clk);
    read_expect(register_address(REG_STATUS), 32'h1, "STATUS after the packet reset");
    write_reg(REG_STATUS, 32'h1);
    read_expect(register_address(REG_STATUS), 32'h0, "STATUS cleared");
    program_registers();
    read_expect(register_address(REG_CTRL), 32'h1, "CTRL after the resets");
    probe_base_rules();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // memory BIST

  task automatic test_bist();
    longint start;
    int id;

    load_base_tables();
    background_start(1);
    wait_pkt(500);

    // strap mbist_en under reset, 5 cycles after the fall and 3 before the rise
    pkt_reset_assert();
    wait_pkt(4);
    set_strap(1'b1);
    wait_pkt(2);
    pkt_reset_release();
    start = edge_now;

    // register accesses are served, table writes and SWITCH are refused
    wait_pkt(50);
    read(register_address(REG_BIST_STATUS), "BIST_STATUS while running");
    write(rule_address(0, 5, 0, 0), 32'h1, "table piece during BIST");
    write(rule_address(0, 5, 0, 3), 32'h1, "rule commit during BIST");
    write(profile_address(3, 1), 32'h1, "profile commit during BIST");
    write(state_address(1, 3), 32'h1, "state write during BIST");
    write_reg(REG_ROOT0, 32'h155);
    write_reg(REG_SWITCH, 32'h1);
    write_reg(REG_DEFAULT, 32'h2C3);
    read(register_address(REG_DEFAULT), "DEFAULT during BIST");
    read(register_address(REG_ROOT0_LIVE), "ROOT0_LIVE during BIST");
    read(register_address(REG_CTRL), "CTRL during BIST");

    while (!bist_done_seen && edge_now < start + 7000) @(negedge pkt_clk);
    if (!bist_done_seen) fail("mbist_done did not rise within 7,000 cycles");
    else if (bist_cycles < 5000 || bist_cycles > 6000)
      fail($sformatf("BIST took %0d cycles, expected about 5,200", bist_cycles));
    wait_pkt(10);
    read(register_address(REG_BIST_STATUS), "BIST_STATUS when done");
    if (NUM_SLICES == 2) begin
      read(register_address(REG_BIST_FAIL), "BIST_FAIL when done");
    end else begin
      // slice 1's memories, bits 10 to 19, do not exist
      issue_read(id, register_address(REG_BIST_FAIL), "BIST_FAIL when done");
      ahb.wait_done(id);
      note($sformatf("BIST_FAIL reads 0x%08h", ahb.result_rdata[id]));
      if (ahb.result_rdata[id] & 32'hFF8F_FC00)
        fail($sformatf("BIST_FAIL 0x%08h sets a bit outside the memories of one slice", ahb.result_rdata[id]));
    end
    read(register_address(REG_CTRL), "CTRL after BIST");
    wait_pkt(200);

    // leave BIST mode through another reset
    pkt_reset_assert();
    wait_pkt(4);
    set_strap(1'b0);
    wait_pkt(2);
    pkt_reset_release();
    wait_ready();
    read(register_address(REG_BIST_STATUS), "BIST_STATUS after the reset");
    wait_pkt(300);
    check_counters();

    // the tables hold zeros: enabled lookups still miss, and a reloaded rule meters with a zero profile
    program_registers();
    wait_pkt(300);
    switch_roots(node_word(2, 0, 0, PROBE_ROW), node_word(2, 0, 0, 7), 12'(BASE_SPLIT));
    wait_pkt(300);
    background_stop();
    write_rule(0, PROBE_ROW, 0, l2_rule(0, 1, MAC_BLOCK, 1'b0, 44));
    for (int i = 0; i < 8; i++) send(l2_frame(MAC_BLOCK | 48'(i), 48'h0200_0000_0009, 16'h1234, -1), 5'd1, 14'd64, 0);
    drain();
    load_base_tables();
    probe_base_rules();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // profile fill and state writes

  // The state-write probes use lane 2 of slice 1's row 7. With one slice they take the free lane 3
  // of row 21 instead, which only tagged frames reach, so their frames carry VLAN 0x077.
  localparam int STATE_SLICE = NUM_SLICES == 2 ? 1 : 0;
  localparam int STATE_ROW   = NUM_SLICES == 2 ? 7 : 21;
  localparam int STATE_LANE  = NUM_SLICES == 2 ? 2 : 3;
  localparam int STATE_VLAN  = NUM_SLICES == 2 ? -1 : 'h077;

  function automatic logic [511:0] state_frame(logic [47:0] mac);
    return l2_frame(mac, 48'h8200_0000_0009, 16'h1234, STATE_VLAN);
  endfunction

  task automatic wait_tick_offset(int offset);
    @(negedge pkt_clk);
    while ((edge_now - ready_edge) % TICK_CYCLES != offset) @(negedge pkt_clk);
  endtask

  // a red probe just above the bucket and a passing one at it, within one tick
  task automatic bucket_probes(int policer, logic [47:0] mac, logic peak_side);
    logic [15:0] tick;
    logic [63:0] profile;
    logic [23:0] level;
    int bytes;
    wait_tick_offset(TICK_CYCLES - 12);
    tick = tick_of(edge_now + 1);
    profile = m_profile[policer];
    if (peak_side)
      level = refill(m_peak[policer], tick - m_stamp[policer], rate_units(profile[19:12], profile[23:20]),
                     pbs_units(profile));
    else
      level = refill(m_committed[policer], tick - m_stamp[policer], rate_units(profile[7:0], profile[11:8]),
                     cbs_units(profile));
    bytes = int'(level >> 8);
    note($sformatf("policer %0d %s bucket expected at %0d bytes", policer, peak_side ? "peak" : "committed", bytes));
    send(state_frame(mac), 5'd7, 14'(bytes + 1), 0);
    send(state_frame(mac), 5'd7, 14'(bytes), 0);
    drain();
    if (m_stamp[policer] != tick)
      fail($sformatf("bench: bucket probes of policer %0d taken at tick %0d, not %0d", policer,
                     m_stamp[policer], tick));
  endtask

  // queue a header once fewer than eight are waiting
  task automatic queue_header(logic [511:0] data, logic [13:0] length, int gap);
    while (source.size() >= 8) @(negedge pkt_clk);
    send(data, 5'd7, length, gap);
  endtask

  // unmetered headers in groups, each group followed by idle cycles
  // Every idle cycle is a refresh slot, so the refresh pointer passes each policer once every
  // 512 x (headers + idle) / idle cycles, and no header or other slot touches the policers between.
  task automatic paced_headers(int headers, int idle, int groups);
    for (int group = 0; group < groups; group++)
      for (int i = 0; i < headers; i++)
        queue_header(l2_frame(48'h0200_0000_0008, 48'h8200_0000_0009, 16'h1234, -1), 14'd64, i == 0 ? idle : 0);
    drain();
  endtask

  // peak bucket of policer 301 emptied, refilled by refresh slots alone, then probed
  // Without a committed burst every header is yellow or red, so only the peak bucket decides.
  task automatic peak_refill(logic [47:0] mac, int mantissa, int headers, int idle, int groups);
    write_profile(301, profile_word(0, 0, mantissa, 0, 0, 0, 255, 0, 8'h3F, 2'd0, 2'd2, 2'd1));
    send(state_frame(mac), 5'd7, 14'd255, 0);
    drain();
    paced_headers(headers, idle, groups);
    bucket_probes(301, mac, 1'b1);
  endtask

  task automatic test_fill();
    logic [47:0] fill_mac, state_mac;
    logic [127:0] rule;
    logic [15:0] stamp;
    longint first;
    int red_headers;

    load_base_tables();
    background_start(2);
    wait_pkt(400);
    background_stop();

    // a profile committed at run time starts with both buckets full
    fill_mac = MAC_PROBE | 48'h100;
    write_rule(0, PROBE_ROW, PROBE_LANE, l2_rule(6, 300, fill_mac, 1'b0, 48));
    wait_pkt(640);
    write_profile(300, profile_word(16, 0, 16, 0, 157, 6, 157, 7, 8'h3C, 2'd0, 2'd2, 2'd1));
    wait_pkt(1280);
    send(l2_frame(fill_mac, 48'h0200_0000_0009, 16'h1234, -1), 5'd7, 14'd1500, 0);
    drain();
    for (int i = 0; i < 24; i++)
      send(l2_frame(fill_mac, 48'h0200_0000_0009, 16'h1234, -1), 5'd7, 14'd1500, test_range(0, 3));
    drain();

    // a state write of one bucket leaves the other bucket's refill correct
    state_mac = MAC_PROBE | 48'h200;
    rule = l2_rule(2, 301, state_mac, 1'b0, 48);
    write_rule(STATE_SLICE, STATE_ROW, STATE_LANE, rule);
    write_profile(301, profile_word(1, 8, 1, 9, 250, 3, 250, 4, 8'h3D, 2'd1, 2'd3, 2'd2));
    for (int i = 0; i < 3; i++) send(state_frame(state_mac), 5'd7, 14'd1000, 0);
    drain();
    wait_pkt(5 * TICK_CYCLES + 17);
    write(state_address(0, 301), 32'hFF01_2C00, "committed bucket of policer 301");
    wait_pkt(10 * TICK_CYCLES);
    bucket_probes(301, state_mac, 1'b1);
    bucket_probes(301, state_mac, 1'b0);

    // one-byte headers back to back over a tick boundary
    // With the committed bucket just emptied, only the first header of each tick is green, so the
    // colors show the exact edge at which the tick advances.
    for (int i = 0; i < 100; i++) send(state_frame(state_mac), 5'd7, 14'd1, 0);
    drain();

    wait_pkt(3 * TICK_CYCLES + 5);
    write(state_address(1, 301), 32'h000B_B800, "peak bucket of policer 301");
    wait_pkt(7 * TICK_CYCLES);
    bucket_probes(301, state_mac, 1'b0);
    bucket_probes(301, state_mac, 1'b1);

    // a two-byte policer refilled at 129 units a tick
    // The odd mantissa sets the low bits of every refill product, which the burst then depends on.
    write_profile(301, profile_word(129, 0, 129, 0, 2, 0, 2, 0, 8'h3E, 2'd0, 2'd2, 2'd1));
    wait_pkt(3 * TICK_CYCLES + 9);
    for (int i = 0; i < 400; i++) send(state_frame(state_mac), 5'd7, 14'd1, 0);
    drain();
    for (int i = 0; i < 40; i++)
      send(state_frame(state_mac), 5'd7, 14'd1, test_range(40, 200));
    drain(20000);

    // peak refill over 12 and over 24 ticks
    // A peak mantissa of 56 (bits 3 to 5) times 12 or 24 ticks has partial products that overlap,
    // which the other profiles of the bench never reach. One header and two idle cycles per group
    // give a refresh every 768 cycles (12 ticks), two headers and one idle cycle every 1,536.
    peak_refill(state_mac, 56, 1, 2, 1024);
    peak_refill(state_mac, 56, 2, 1, 1536);

    // Mantissa 192 (bits 6 and 7) over 48 ticks (bits 4 and 5), from five headers and one idle
    // cycle per group, adds rows 6 and 7 of the product in the same column.
    peak_refill(state_mac, 192, 5, 1, 1536);

    // A committed count with bit 2 set (below a byte), refilled at 252 units a tick for exactly
    // three ticks, is a whole number of bytes when the passing probe takes it.
    write_profile(301, profile_word(252, 0, 255, 4, 250, 3, 250, 8, 8'h3A, 2'd0, 2'd2, 2'd1));
    write(state_address(0, 301), 32'h0000_640C, "committed bucket of policer 301, 12 units over 100 bytes");
    stamp = m_stamp[301];
    while (tick_of(edge_now) < stamp + 16'd3) @(negedge pkt_clk);
    bucket_probes(301, state_mac, 1'b0);
    if (m_stamp[301] != stamp + 16'd3)
      fail($sformatf("bench: committed probes of policer 301 at tick %0d, not %0d", m_stamp[301],
                     stamp + 16'd3));

    background_start(1);
    wait_pkt(600);
    background_stop();
    check_counters();

    // Four headers of 16,383 bytes leave both buckets of a 65,535-byte policer nearly empty, and the
    // fifth, one tick later, follows the fourth at once. Its committed raise (255 x 2^15 units, over
    // 2^22) comes from the bucket loop and covers the header.
    write_profile(300, profile_word(255, 15, 255, 15, 255, 15, 255, 15, 8'h39, 2'd0, 2'd2, 2'd1));
    drain();
    first = edge_now + 20;
    while ((first - ready_edge) % TICK_CYCLES != TICK_CYCLES - 4) first++;
    for (int i = 0; i < 5; i++)
      send(l2_frame(fill_mac, 48'h0200_0000_0009, 16'h1234, -1), 5'd7, 14'd16383,
           i == 0 ? int'(first - last_accept_edge - 1) : 0);
    drain();
    if (last_accept_edge != first + 4)
      fail($sformatf("bench: the burst of 16,383-byte headers ended at edge %0d, not %0d", last_accept_edge,
                     first + 4));

    // RED_COUNT past 16 bits
    // Policer 300 gets neither rate nor burst, so each of its headers is red. The count since the
    // reset is brought to exactly 65,536 (0x10000), where a lost carry out of the low 16 bits
    // reads as zero.
    write_profile(300, profile_word(0, 0, 0, 0, 0, 0, 0, 0, 8'h3B, 2'd0, 2'd1, 2'd3));
    red_headers = 65536 - int'(reds_since_reset);
    for (int i = 0; i < red_headers; i++)
      queue_header(l2_frame(fill_mac, 48'h0200_0000_0009, 16'h1234, -1), 14'd64, 0);
    drain();
    if (reds_since_reset != 65536)
      fail($sformatf("%0d red verdicts since the reset, expected 65,536", reds_since_reset));
    check_counters();

    // every counter past 19 bits, RED_COUNT at exactly 2^19
    red_headers = 524288 - int'(reds_since_reset);
    for (int i = 0; i < red_headers; i++)
      queue_header(l2_frame(fill_mac, 48'h0200_0000_0009, 16'h1234, -1), 14'd64, 0);
    drain();
    if (reds_since_reset != 524288)
      fail($sformatf("%0d red verdicts since the reset, expected 524,288", reds_since_reset));
    check_counters();
  endtask

  initial begin
    #2;
    case (test_name)
      "workload", "random", "overlap", "policer", "tables", "l4", "root9": watchdog_ns = 4_000_000;
      "wrap": watchdog_ns = 40_000_000;
      "fill": watchdog_ns = 8_000_000;
      default: watchdog_ns = 2_000_000;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    if (NUM_SLICES == 1) note("one search slice");
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "random", "policer", "root9": test_case_run(test_name);
      "overlap": test_overlap();
      "l4": test_l4();
      "wrap": test_wrap();
      "tables": test_tables();
      "ahb": begin
        test_ahb();
        test_ahb_status();
      end
      "reset_pkt": test_reset_pkt();
      "reset_fab": begin
        test_reset_fab();
        test_reset_nested();
      end
      "reset_both": test_reset_both();
      "bist": test_bist();
      "fill": test_fill();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
