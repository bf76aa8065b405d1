// Unit test of the key extractor and one search slice against a linear search.
`timescale 1ns / 1ps

module pcl_slice_tb;

  typedef enum logic [2:0] {NONE, HEADER, WRITE_L1, WRITE_L2, WRITE_RULE, SWITCH} slot_kind_t;
  typedef enum int {INNER, LEAF, AUTO} node_mode_t;

  typedef struct packed {
    logic        hit;
    logic [10:0] rule;
    logic [8:0]  profile;
  } result_t;

  typedef struct {
    slot_kind_t   kind;
    logic [8:0]   addr;
    logic [1:0]   lane;
    logic [127:0] data;
  } write_t;

  typedef struct {
    logic [511:0] data;
    logic [4:0]   port;
    logic [13:0]  len;
    int           tags;
  } header_t;

  localparam int STAGES       = 11;
  localparam int TABLE_SPAN   = 17;
  localparam logic [63:0] DECOY = '1;

  // design under test
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] s0_data;
  logic [4:0]   s0_port;
  logic [13:0]  s0_len;
  logic [255:0] key;
  logic         s2_hdr_d;
  logic         root_switch_d;
  logic         wr_l1_d;
  logic         wr_l2_d;
  logic         wr_rule_d;
  logic [8:0]   cmd_addr;
  logic [1:0]   cmd_lane;
  logic [127:0] cmd_data;
  logic [22:0]  root_staged;
  logic [22:0]  root_live;
  result_t      result;
  logic [9:0]   bist_fail;

  always #4 clk = !clk;

  pcl_extract u_extract (
    .clk      (clk),
    .s0_data  (s0_data),
    .s0_port  (s0_port),
    .s0_len   (s0_len),
    .s2_key_d (key)
  );

  pcl_slice #(
    .SLICE (0)
  ) u_slice (
    .clk           (clk),
    .rst_n         (rst_n),
    .s2_key_d      (key),
    .s2_hdr_d      (s2_hdr_d),
    .root_switch_d (root_switch_d),
    .wr_l1_d       (wr_l1_d),
    .wr_l2_d       (wr_l2_d),
    .wr_rule_d     (wr_rule_d),
    .cmd_addr      (cmd_addr),
    .cmd_lane      (cmd_lane),
    .cmd_data      (cmd_data),
    .root_staged   (root_staged),
    .root_live     (root_live),
    .s10_hit       (result.hit),
    .s10_rule      (result.rule),
    .s10_profile   (result.profile),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (9'd0),
    .bist_data     (1'b0),
    .bist_check    (1'b0),
    .bist_expect   (1'b0),
    .bist_fail     (bist_fail)
  );

  // one more lane, checked alone on rules made to sit near the key
  logic [127:0] lane_rule;
  logic [255:0] lane_key;
  logic         lane_match;
  logic [10:0]  lane_number;
  logic [8:0]   lane_profile;

  pcl_lane u_lane (
    .rule    (lane_rule),
    .key     (lane_key[244:0]),
    .match   (lane_match),
    .number  (lane_number),
    .profile (lane_profile)
  );

  // slot pipeline: kind[k] holds the slot accepted k edges ago
  slot_kind_t   kind [STAGES];
  result_t      expected [STAGES];
  logic [255:0] expected_key [STAGES];

  assign s2_hdr_d      = (kind[1] == HEADER);
  assign wr_l1_d       = (kind[1] == WRITE_L1);
  assign root_switch_d = (kind[1] == SWITCH);
  assign wr_l2_d       = (kind[3] == WRITE_L2);
  assign wr_rule_d     = (kind[6] == WRITE_RULE);

  int errors;
  int headers;
  int hits;
  int coverage [string];
  string coverage_names [12] = '{"two tags", "three tags", "IHL above 5", "ports cut off", "ICMP", "later fragment",
                                 "overlapping", "any port, no L4", "port range", "L2", "lane match", "lane no match"};

  always @(negedge clk) begin
    if (rst_n && kind[1] == HEADER && key !== expected_key[1]) begin
      errors++;
      if (errors < 10) $display("key mismatch: got %h, expected %h", key, expected_key[1]);
    end
    if (rst_n && kind[10] == HEADER && result !== expected[10]) begin
      errors++;
      if (errors < 10) $display("result mismatch at %0t: got %p, expected %p", $time, result, expected[10]);
    end
  end

  // Reference key extraction
  function automatic logic [255:0] reference_key(header_t header);
    logic [7:0]  frame [64];
    logic [15:0] type_field;
    logic [12:0] fragment_offset;
    int          l3;
    int          l4;
    logic [255:0] result_key = '0;

    for (int i = 0; i < 64; i++) frame[i] = header.data[8*i +: 8];
    for (int i = 0; i < 6; i++) begin
      result_key[47-8*i -: 8] = frame[i];
      result_key[95-8*i -: 8] = frame[6+i];
    end
    l3 = 14;
    type_field = {frame[12], frame[13]};
    if (type_field == 16'h8100 || type_field == 16'h88A8) begin
      result_key[107:96]  = {frame[14][3:0], frame[15]};
      result_key[110:108] = frame[14][7:5];
      result_key[242]     = 1'b1;
      l3 = 18;
      type_field = {frame[16], frame[17]};
      if (type_field == 16'h8100 || type_field == 16'h88A8) begin
        l3 = 22;
        type_field = {frame[20], frame[21]};
      end
    end
    result_key[126:111] = type_field;
    result_key[241:237] = header.port;
    if (type_field == 16'h0800 && frame[l3][7:4] == 4 && frame[l3][3:0] >= 5) begin
      result_key[243]     = 1'b1;
      result_key[204:199] = frame[l3+1][7:2];
      fragment_offset     = {frame[l3+6][4:0], frame[l3+7]};
      result_key[245]     = frame[l3+6][5] || fragment_offset != 0;
      result_key[198:191] = frame[l3+9];
      result_key[158:127] = {frame[l3+12], frame[l3+13], frame[l3+14], frame[l3+15]};
      result_key[190:159] = {frame[l3+16], frame[l3+17], frame[l3+18], frame[l3+19]};
      l4 = l3 + 4 * frame[l3][3:0];
      if ((frame[l3+9] == 6 || frame[l3+9] == 17 || frame[l3+9] == 132) && fragment_offset == 0
          && l4 + 4 <= ((header.len < 64) ? int'(header.len) : 64)) begin
        result_key[244]     = 1'b1;
        result_key[220:205] = {frame[l4], frame[l4+1]};
        result_key[236:221] = {frame[l4+2], frame[l4+3]};
      end
    end
    return result_key;
  endfunction

  // Reference rule match
  function automatic logic prefix_matches(logic [32:0] code, logic [31:0] address);
    int marker = 0;
    if (code == 0) return 1'b1;
    while (!code[marker]) marker++;
    for (int i = marker + 1; i <= 32; i++) begin
      if (code[i] != address[i-1]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic rule_matches(logic [127:0] rule, logic [255:0] k);
    logic [15:0] port;
    int          length;
    case (rule[1:0])
      2'd0: return 1'b0;
      2'd1, 2'd2: begin
        if (!k[243] || !prefix_matches(rule[54:22], k[158:127]) || !prefix_matches(rule[87:55], k[190:159]))
          return 1'b0;
        if (rule[95:88] != 0 && rule[95:88] != k[198:191]) return 1'b0;
        if (rule[111:96] == 16'h0000 && rule[127:112] == 16'hFFFF) return 1'b1;
        port = (rule[1:0] == 2'd1) ? k[236:221] : k[220:205];
        return k[244] && rule[111:96] <= port && port <= rule[127:112];
      end
      default: begin
        length = (rule[76:71] > 48) ? 48 : int'(rule[76:71]);
        for (int i = 0; i < length; i++) begin
          if ((rule[70] ? k[95-i] : k[47-i]) != rule[69-i]) return 1'b0;
        end
        return (rule[89] || rule[88:77] == k[107:96]) && (rule[93] || rule[92:90] == k[110:108])
            && (rule[110] || rule[109:94] == k[126:111]) && (rule[117] || rule[116:111] == k[204:199])
            && (rule[123] || rule[122:118] == k[241:237]) && (rule[125] || rule[124] == k[242]);
      end
    endcase
  endfunction

  logic [127:0] live_rules [$];

  function automatic result_t linear_search(logic [255:0] k, output int matching);
    result_t found = '0;
    matching = 0;
    foreach (live_rules[i]) begin
      if (rule_matches(live_rules[i], k)) begin
        matching++;
        if (!found.hit) found = {1'b1, live_rules[i][12:2], live_rules[i][21:13]};
      end
    end
    return found;
  endfunction

  // Headers and rules from small pools, so that rules hit often
  // Neighbours in the pools differ in the last bit that a prefix or range
  // compares, so that an off-by-one shows.
  logic [47:0] mac_pool [6] = '{48'h001122334455, 48'h001122334454, 48'h001122334555, 48'h0011223344AA,
                                48'hFFFFFFFFFFFF, 48'h020000000001};
  logic [31:0] address_pool [10] = '{32'h0A010203, 32'h0A010202, 32'h0A010303, 32'h0A000203, 32'h0A810203,
                                     32'h8A010203, 32'hC0A80203, 32'h0A020001, 32'hC0A80101, 32'hAC100005};
  logic [15:0] l4_port_pool [8] = '{16'd80, 16'd443, 16'd999, 16'd1000, 16'd1999, 16'd2000, 16'd1023, 16'd5000};
  logic [4:0]  ingress_pool [3] = '{5'd3, 5'd7, 5'd19};

  function automatic logic chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic header_t make_header();
    header_t header;
    logic [7:0]  frame [64];
    logic [15:0] ethertype;
    logic [31:0] source;
    logic [31:0] destination;
    int position = 12;
    int ihl;
    int l4;

    for (int i = 0; i < 64; i++) frame[i] = 8'($urandom);
    {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]}   = chance(80) ? mac_pool[$urandom % 6] : 48'($urandom);
    {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} = chance(80) ? mac_pool[$urandom % 6] : 48'($urandom);
    header.tags = chance(45) ? 0 : chance(45) ? 1 : chance(70) ? 2 : 3;
    for (int tag = 0; tag < header.tags; tag++) begin
      {frame[position], frame[position+1]} = chance(50) ? 16'h8100 : 16'h88A8;
      {frame[position+2], frame[position+3]} = {3'($urandom), 1'b0, chance(60) ? 12'd10 : 12'($urandom)};
      position += 4;
    end
    ethertype = chance(80) ? 16'h0800 : chance(50) ? 16'h86DD : 16'($urandom);
    {frame[position], frame[position+1]} = ethertype;
    position += 2;
    if (position + 20 <= 64) begin
      ihl = chance(60) ? 5 : chance(90) ? 6 + $urandom % 10 : $urandom % 5;
      frame[position]   = {chance(92) ? 4'd4 : 4'd6, 4'(ihl)};
      frame[position+1] = chance(50) ? 8'd0 : 8'($urandom);
      frame[position+6] = {2'b00, 1'(chance(15)), chance(15) ? 5'($urandom) : 5'd0};
      frame[position+7] = chance(15) ? 8'($urandom) : 8'd0;
      frame[position+9] = chance(25) ? 8'd6 : chance(35) ? 8'd17 : chance(30) ? 8'd132 : chance(70) ? 8'd1 : 8'($urandom);
      source      = chance(85) ? address_pool[$urandom % 10] : $urandom;
      destination = chance(85) ? address_pool[$urandom % 10] : $urandom;
      {frame[position+12], frame[position+13], frame[position+14], frame[position+15]} = source;
      {frame[position+16], frame[position+17], frame[position+18], frame[position+19]} = destination;
      l4 = position + 4 * ihl;
      if (l4 + 4 <= 64) begin
        {frame[l4], frame[l4+1]}   = chance(85) ? l4_port_pool[$urandom % 8] : 16'($urandom);
        {frame[l4+2], frame[l4+3]} = chance(85) ? l4_port_pool[$urandom % 8] : 16'($urandom);
      end
    end
    header.len  = chance(70) ? 14'(64 + $urandom % 1455) : 14'(14 + $urandom % 60);
    header.port = chance(80) ? ingress_pool[$urandom % 3] : 5'($urandom);
    for (int i = 0; i < 64; i++) begin
      header.data[8*i +: 8] = (i >= header.len && chance(50)) ? 8'd0 : frame[i];
    end
    return header;
  endfunction

  function automatic logic [32:0] prefix_code(logic [31:0] address, int length);
    if (chance(10)) return '0;
    if (length == 0) return 33'h1_0000_0000;
    return ((33'(address) >> (32 - length)) * 2 + 1) << (32 - length);
  endfunction

  // Flavor 0 mixes all formats, 1 gives L2 rules on one ingress port and 2
  // such rules that also need a VLAN tag.
  function automatic logic [127:0] make_rule(int number, int flavor);
    logic [127:0] rule = {$urandom, $urandom, $urandom, $urandom};
    int lengths [7] = '{0, 8, 12, 16, 24, 28, 32};
    logic [15:0] low;

    rule[1:0]   = (flavor != 0) ? 2'd3 : 2'($urandom % 3 + 1);
    rule[12:2]  = 11'(number);
    if (rule[1:0] != 2'd3) begin
      rule[54:22]  = prefix_code(address_pool[$urandom % 10], lengths[$urandom % 7]);
      rule[87:55]  = prefix_code(address_pool[$urandom % 10], lengths[$urandom % 7]);
      rule[95:88]  = chance(40) ? 8'd0 : chance(40) ? 8'd6 : chance(50) ? 8'd17 : 8'd1;
      low          = l4_port_pool[$urandom % 8];
      case ($urandom % 7)
        0:       rule[127:96] = {16'hFFFF, 16'h0000};
        1, 2:    rule[127:96] = {low, low};
        3:       rule[127:96] = {16'd1999, 16'd1000};
        4:       rule[127:96] = {16'd1023, 16'd0};
        5:       rule[127:96] = {16'd5000, 16'd999};
        default: rule[127:96] = {16'd10, 16'd20};
      endcase
    end else begin
      rule[69:22]  = mac_pool[$urandom % 6];
      rule[76:71]  = chance(30) ? 6'd0 : chance(50) ? 6'd48 : chance(50) ? 6'd40 : 6'd55;
      rule[89]     = chance(70);
      rule[88:77]  = 12'd10;
      rule[93]     = chance(85);
      rule[110]    = chance(50);
      rule[109:94] = 16'h0800;
      rule[117]    = chance(85);
      rule[116:111] = 6'd0;
      rule[123]    = (flavor != 0) ? 1'b0 : chance(70);
      rule[122:118] = ingress_pool[$urandom % 3];
      rule[125]    = (flavor == 2) ? 1'b0 : chance(70);
      rule[124]    = (flavor == 2) ? 1'b1 : rule[124];
    end
    return rule;
  endfunction

  // A rule that matches the key, with one bit flipped half of the time
  function automatic logic [127:0] rule_near(logic [255:0] k);
    logic [127:0] rule = make_rule($urandom % 2048, 0);
    logic [15:0]  port;
    int           length = $urandom % 33;
    if (rule[1:0] != 2'd3) begin
      rule[54:22] = prefix_code(k[158:127], length);
      rule[87:55] = prefix_code(k[190:159], $urandom % 33);
      rule[95:88] = chance(50) ? k[198:191] : 8'd0;
      port        = (rule[1:0] == 2'd1) ? k[236:221] : k[220:205];
      if (chance(80)) rule[127:96] = {port + 16'($urandom % 3), port - 16'($urandom % 3)};
    end else begin
      rule[70]      = chance(50);
      rule[69:22]   = rule[70] ? k[95:48] : k[47:0];
      rule[76:71]   = 6'($urandom % 64);
      rule[88:77]   = k[107:96];
      rule[92:90]   = k[110:108];
      rule[109:94]  = k[126:111];
      rule[116:111] = k[204:199];
      rule[122:118] = k[241:237];
      rule[124]     = k[242];
    end
    if (chance(50)) rule[22 + $urandom % 106] ^= 1'b1;
    return rule;
  endfunction

  // Key bits that a rule fixes wherever it can match. Returns 0 for a rule
  // that never matches.
  function automatic void fix(inout logic [255:0] care, inout logic [255:0] value, input int position,
                              input int width, input logic [47:0] bits);
    for (int i = 0; i < width; i++) begin
      care[position+i]  = 1'b1;
      value[position+i] = bits[i];
    end
  endfunction

  function automatic void fix_prefix(inout logic [255:0] care, inout logic [255:0] value, input logic [32:0] code,
                                     input int position);
    int marker = 0;
    if (code == 0) return;
    while (!code[marker]) marker++;
    for (int i = marker + 1; i <= 32; i++) fix(care, value, position + i - 1, 1, 48'(code[i]));
  endfunction

  function automatic logic rule_needs(logic [127:0] rule, output logic [255:0] care, output logic [255:0] value);
    int length;
    care  = '0;
    value = '0;
    if (rule[1:0] == 2'd0) return 1'b0;
    if (rule[1:0] != 2'd3) begin
      if (rule[111:96] > rule[127:112]) return 1'b0;
      fix(care, value, 243, 1, 48'd1);
      if (rule[95:88] != 0) fix(care, value, 191, 8, 48'(rule[95:88]));
      fix_prefix(care, value, rule[54:22], 127);
      fix_prefix(care, value, rule[87:55], 159);
      if (!(rule[111:96] == 16'h0000 && rule[127:112] == 16'hFFFF)) fix(care, value, 244, 1, 48'd1);
      return 1'b1;
    end
    length = (rule[76:71] > 48) ? 48 : int'(rule[76:71]);
    for (int i = 48 - length; i < 48; i++) fix(care, value, (rule[70] ? 48 : 0) + i, 1, 48'(rule[22+i]));
    if (!rule[89])  fix(care, value, 96, 12, 48'(rule[88:77]));
    if (!rule[93])  fix(care, value, 108, 3, 48'(rule[92:90]));
    if (!rule[110]) fix(care, value, 111, 16, 48'(rule[109:94]));
    if (!rule[117]) fix(care, value, 199, 6, 48'(rule[116:111]));
    if (!rule[123]) fix(care, value, 237, 5, 48'(rule[122:118]));
    if (!rule[125]) fix(care, value, 242, 1, 48'(rule[124]));
    return 1'b1;
  endfunction

  // Tree builder: writes a build of build_rules through write slots
  logic [127:0] build_rules [$];
  write_t       writes [$];
  node_mode_t   mode [3];
  int           cut_offset [3];
  int           cut_width [3];
  int           next_row;
  int           next_entry [3];
  int           row_of_set [logic [63:0]];
  int           leaves_at [3];
  int           full_rows;
  logic         overflow;
  int           empty_nodes [3];
  int           empty_types [3] = '{0, 3, 1};

  function automatic logic [63:0] rules_in(logic [255:0] care, logic [255:0] value);
    logic [63:0]  set = '0;
    logic [255:0] rule_care;
    logic [255:0] rule_value;
    logic         can_match;
    foreach (build_rules[i]) begin
      can_match = rule_needs(build_rules[i], rule_care, rule_value);
      set[i] = can_match && ((rule_care & care & (rule_value ^ value)) == 0);
    end
    return set;
  endfunction

  // Child region of a cut; 0 when it needs a key bit from 246 up to be one.
  function automatic logic child_region(int level, int child, inout logic [255:0] care, inout logic [255:0] value);
    for (int i = 0; i < cut_width[level]; i++) begin
      if (child[i] && cut_offset[level] + i >= 246) return 1'b0;
      if (cut_offset[level] + i < 256) begin
        if (care[cut_offset[level]+i] && value[cut_offset[level]+i] != child[i]) return 1'b0;
        care[cut_offset[level]+i]  = 1'b1;
        value[cut_offset[level]+i] = child[i];
      end
    end
    return 1'b1;
  endfunction

  // A row that no key can reach holds a rule that matches every key.
  function automatic logic [127:0] catch_all();
    logic [127:0] rule = '0;
    rule[1:0]   = 2'd3;
    rule[12:2]  = 11'h7FF;
    rule[21:13] = 9'h1FF;
    {rule[125], rule[123], rule[117], rule[110], rule[93], rule[89]} = '1;
    return rule;
  endfunction

  function automatic void put_row(int row, logic [63:0] set);
    logic [127:0] lanes [4];
    int           used = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = {$urandom, $urandom, $urandom, $urandom};
      lanes[lane][1:0] = 2'd0;
    end
    if (set == DECOY) begin
      lanes[$urandom % 4] = catch_all();
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (set[i]) begin
          int lane = $urandom % 4;
          if (used == 4) overflow = 1'b1;
          else begin
            while (lanes[lane][1:0] != 2'd0) lane = (lane + 1) % 4;
            lanes[lane] = build_rules[i];
            used++;
          end
        end
      end
      if (used == 4) full_rows++;

      // Free lanes may hold rules that cannot match here, so that a walk
      // to the wrong row shows.
      for (int lane = 0; lane < 4; lane++) begin
        int other = $urandom % build_rules.size();
        if (lanes[lane][1:0] == 2'd0 && !set[other] && chance(50)) lanes[lane] = build_rules[other];
      end
    end
    for (int lane = 0; lane < 4; lane++) writes.push_back('{WRITE_RULE, 9'(row), 2'(lane), lanes[lane]});
  endfunction

  function automatic int row_for(logic [63:0] set);
    if (!row_of_set.exists(set)) begin
      row_of_set[set] = next_row;
      put_row(next_row % 512, set);
      next_row++;
    end
    return row_of_set[set];
  endfunction

  function automatic logic [22:0] descriptor(int level, int kind_code, int base, int width, int offset);
    logic [3:0] width_field = 4'(width);
    if (width == (level == 0 ? 9 : 8) && chance(50)) width_field = 4'd9 + 4'($urandom % 7);
    return {9'(base), width_field, 8'(offset), 2'(kind_code)};
  endfunction

  typedef struct {
    int           level;
    int           entry;
    logic [255:0] care;
    logic [255:0] value;
  } pending_t;

  // Builds one node. The children of an inner node wait in pending, so the
  // builder needs no recursion.
  function automatic logic [22:0] build_node(int level, logic [255:0] care, logic [255:0] value,
                                             inout pending_t pending [$]);
    logic [63:0]  set = rules_in(care, value);
    logic [255:0] child_care;
    logic [255:0] child_value;
    int           base;

    // An empty node is type 0 or 3, or type 1 at level 2, in turn.
    if (set == 0) begin
      empty_nodes[level]++;
      return descriptor(level, (level == 2) ? empty_types[empty_nodes[level] % 3] : empty_types[empty_nodes[level] % 2],
                        $urandom, $urandom % 16, $urandom);
    end

    if (mode[level] == AUTO && $countones(set) <= 4) begin
      leaves_at[level]++;
      return descriptor(level, 2, row_for(set), 0, $urandom);
    end

    if (mode[level] == LEAF || level == 2) begin
      leaves_at[level]++;
      base = next_row;
      next_row += 1 << cut_width[level];
      for (int child = 0; child < (1 << cut_width[level]); child++) begin
        child_care  = care;
        child_value = value;
        if (child_region(level, child, child_care, child_value)) put_row((base + child) % 512, rules_in(child_care, child_value));
        else put_row((base + child) % 512, DECOY);
      end
      return descriptor(level, 2, base, cut_width[level], cut_offset[level]);
    end

    base = next_entry[level+1];
    next_entry[level+1] += 1 << cut_width[level];
    for (int child = 0; child < (1 << cut_width[level]); child++) begin
      child_care  = care;
      child_value = value;
      if (child_region(level, child, child_care, child_value)) begin
        pending.push_back('{level + 1, base + child, child_care, child_value});
      end else begin
        write_node(level + 1, base + child, descriptor(level + 1, 2, row_for(DECOY), 0, 0));
      end
    end
    return descriptor(level, 1, base, cut_width[level], cut_offset[level]);
  endfunction

  function automatic void write_node(int level, int entry, logic [22:0] word);
    writes.push_back('{level == 1 ? WRITE_L1 : WRITE_L2, 9'(entry), 2'd0, {64'($urandom), 41'($urandom), word}});
  endfunction

  function automatic logic [22:0] build_tree();
    pending_t    pending [$];
    pending_t    next;
    logic [22:0] root = build_node(0, '0, '0, pending);
    while (pending.size() != 0) begin
      next = pending.pop_front();
      write_node(next.level, next.entry, build_node(next.level, next.care, next.value, pending));
    end
    return root;
  endfunction

  // Adds candidate rules one at a time and keeps those with which the build
  // still fits (four rules a row, rows and entries within the tables).
  function automatic logic [22:0] build(int candidates, int flavor, int first_l1, int first_l2);
    int          saved_row = next_row;
    logic [22:0] root;
    build_rules.delete();
    for (int i = 0; i < candidates; i++) begin
      build_rules.push_back(make_rule(build_rules.size(), flavor));
      writes.delete();
      row_of_set.delete();
      overflow      = 1'b0;
      next_row      = saved_row;
      next_entry[1] = first_l1;
      next_entry[2] = first_l2;
      void'(build_tree());
      if (overflow || next_row - saved_row > 100 || next_entry[1] - first_l1 > 512 || next_entry[2] - first_l2 > 200)
        void'(build_rules.pop_back());
    end
    writes.delete();
    row_of_set.delete();
    leaves_at     = '{0, 0, 0};
    empty_nodes   = '{0, 0, 0};
    full_rows     = 0;
    overflow      = 1'b0;
    next_row      = saved_row;
    next_entry[1] = first_l1;
    next_entry[2] = first_l2;
    root = build_tree();
    $display("build: %0d rules, %0d writes, leaves %0d/%0d/%0d, %0d full rows, rows %0d to %0d", build_rules.size(),
             writes.size(), leaves_at[0], leaves_at[1], leaves_at[2], full_rows, saved_row, next_row - 1);
    return root;
  endfunction

  // Enters a slot just after an edge, so that the next edge accepts it.
  // Driving inputs right at the edge races with the design in some
  // simulators.
  task automatic advance(slot_kind_t slot_kind, result_t slot_result, logic [255:0] slot_key);
    for (int k = STAGES - 1; k > 0; k--) begin
      kind[k]         = kind[k-1];
      expected[k]     = expected[k-1];
      expected_key[k] = expected_key[k-1];
    end
    kind[0]         = slot_kind;
    expected[0]     = slot_result;
    expected_key[0] = slot_key;
  endtask

  // Runs traffic while the writes go in, then switches to the new root and
  // runs traffic on it.
  task automatic run(int headers_after, logic [22:0] root);
    int   since_table = TABLE_SPAN;
    int   after = 0;
    logic switched = 1'b0;
    header_t header;
    result_t slot_result;
    logic [255:0] slot_key;
    slot_kind_t slot_kind;
    int matching;

    while (after < headers_after) begin
      slot_kind   = NONE;
      slot_result = '0;
      slot_key    = '0;
      @(posedge clk);
      #1;
      if (since_table >= TABLE_SPAN && writes.size() != 0) begin
        write_t write = writes.pop_front();
        slot_kind = write.kind;
        cmd_addr = write.addr;
        cmd_lane = write.lane;
        cmd_data = write.data;
        since_table = 0;
      end else if (since_table >= TABLE_SPAN && !switched) begin
        slot_kind   = SWITCH;
        root_staged = root;
        live_rules  = build_rules;
        switched    = 1'b1;
        since_table = 0;
      end else if (chance(80)) begin
        header      = make_header();
        slot_kind   = HEADER;
        slot_key    = reference_key(header);
        slot_result = linear_search(slot_key, matching);
        s0_data = header.data;
        s0_port = header.port;
        s0_len  = header.len;
        headers++;
        hits += slot_result.hit;
        after += switched;
        coverage["two tags"]       += (header.tags == 2);
        coverage["three tags"]     += (header.tags == 3);
        coverage["IHL above 5"]    += slot_key[244] && (header.data[8*(14+4*header.tags) +: 4] > 5);
        coverage["ports cut off"]  += slot_key[243] && !slot_key[244] && !slot_key[245] && slot_key[198:191] inside {6, 17, 132};
        coverage["ICMP"]           += slot_key[243] && slot_key[198:191] == 1;
        coverage["later fragment"] += slot_key[245] && !slot_key[244] && slot_key[198:191] inside {6, 17, 132};
        coverage["overlapping"]    += (matching >= 2);
        if (slot_result.hit) begin
          logic [127:0] rule = live_rules[slot_result.rule];
          coverage["any port, no L4"] += rule[1:0] != 3 && rule[127:96] == 32'hFFFF0000 && !slot_key[244];
          coverage["port range"]      += rule[1:0] != 3 && rule[127:96] != 32'hFFFF0000;
          coverage["L2"]              += rule[1:0] == 3;
        end
      end
      since_table++;
      advance(slot_kind, slot_result, slot_key);
    end
  endtask

  initial begin
    logic [22:0] root;

    foreach (kind[k]) kind[k] = NONE;
    foreach (coverage_names[i]) coverage[coverage_names[i]] = 0;
    {s0_data, s0_port, s0_len, cmd_addr, cmd_lane, cmd_data, root_staged} = '0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int i = 0; i < 50000; i++) begin
      lane_key  = reference_key(make_header());
      lane_rule = rule_near(lane_key);
      #1;
      coverage["lane match"]    += lane_match;
      coverage["lane no match"] += !lane_match;
      if (lane_match !== rule_matches(lane_rule, lane_key) || lane_number !== lane_rule[12:2]
          || lane_profile !== lane_rule[21:13]) begin
        errors++;
        if (errors < 10) $display("lane mismatch: rule %h, key %h, match %b", lane_rule, lane_key, lane_match);
      end
    end
    next_row = 0;

    // L2 rules on exact ingress ports under a 9-bit root cut
    mode       = '{INNER, AUTO, AUTO};
    cut_offset = '{234, 183, 157};
    cut_width  = '{9, 2, 2};
    root = build(12, 1, 300, 0);
    run(1500, root);

    // leaf at the root; its cut reads key bits above 255
    mode       = '{LEAF, AUTO, AUTO};
    cut_offset = '{254, 0, 0};
    cut_width  = '{3, 0, 0};
    root = build(8, 0, 0, 0);
    if (full_rows == 0) begin
      errors++;
      $display("no row with four rules");
    end
    run(1500, root);

    // three levels, leaves at levels 1 and 2
    mode       = '{INNER, AUTO, AUTO};
    cut_offset = '{241, 189, 157};
    cut_width  = '{4, 2, 2};
    root = build(40, 0, 508, 0);
    if (leaves_at[1] == 0 || leaves_at[2] == 0) begin
      errors++;
      $display("no leaf at level 1 or level 2");
    end
    run(5000, root);

    // empty nodes at level 2: every rule needs a VLAN tag
    mode       = '{INNER, INNER, AUTO};
    cut_offset = '{243, 240, 0};
    cut_width  = '{1, 3, 0};
    root = build(10, 2, 100, 300);
    if (empty_nodes[2] < 3) begin
      errors++;
      $display("too few empty nodes at level 2");
    end
    run(1500, root);

    repeat (STAGES) begin
      @(posedge clk);
      #1;
      advance(NONE, '0, '0);
    end
    foreach (coverage[name]) begin
      $display("%s: %0d", name, coverage[name]);
      if (coverage[name] == 0) errors++;
    end
    if (bist_fail != 0) errors++;
    $display("%0d headers, %0d hits, %0d errors", headers, hits, errors);
    if (errors != 0) $error("%0d errors", errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
