// Reference functions of the Cressida-PCL testbench: key, rule match and metering
`timescale 1ns/1ps

// The slice count reaches the design and the bench through the same define, because the bench
// overrides no parameter.
`ifndef PCL_NUM_SLICES
`define PCL_NUM_SLICES 2
`endif

package pcl_tb_pkg;

  localparam int NUM_SLICES = `PCL_NUM_SLICES;

  // address map
  localparam logic [16:0] RULE_BASE    = 17'h00000;
  localparam logic [16:0] NODE_BASE    = 17'h10000;
  localparam logic [16:0] PROFILE_BASE = 17'h14000;
  localparam logic [16:0] STATE_BASE   = 17'h15000;
  localparam logic [16:0] REG_BASE     = 17'h1F000;

  // register offsets
  localparam int REG_ID          = 'h00;
  localparam int REG_CONFIG      = 'h04;
  localparam int REG_CTRL        = 'h08;
  localparam int REG_DEFAULT     = 'h0C;
  localparam int REG_ROOT0       = 'h10;
  localparam int REG_ROOT1       = 'h14;
  localparam int REG_SPLIT       = 'h18;
  localparam int REG_SWITCH      = 'h1C;
  localparam int REG_ROOT0_LIVE  = 'h20;
  localparam int REG_ROOT1_LIVE  = 'h24;
  localparam int REG_SPLIT_LIVE  = 'h28;
  localparam int REG_STATUS      = 'h30;
  localparam int REG_BIST_STATUS = 'h34;
  localparam int REG_BIST_FAIL   = 'h38;
  localparam int REG_HDR_COUNT   = 'h40;
  localparam int REG_HIT_COUNT   = 'h44;
  localparam int REG_RED_COUNT   = 'h48;

  localparam logic [31:0] ID_VALUE = 32'h50434C01;

  // AHB codes
  localparam logic [1:0] HTRANS_IDLE   = 2'd0;
  localparam logic [1:0] HTRANS_BUSY   = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ    = 2'd3;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY   = 2;
  localparam int RESP_ABANDONED = -1;

  localparam int LATENCY = 17;
  localparam int TICK_CYCLES = 64;
  localparam logic [23:0] BUCKET_MAX = 24'hFFFFFF;

  // verdict word, packed as in the case files
  function automatic logic [31:0] pack_verdict(logic hit, logic [11:0] rule, logic [7:0] tag,
                                               logic [1:0] action, logic [1:0] color);
    pack_verdict = {7'd0, color, action, tag, hit, rule};
    pack_verdict[31] = 1'b1;
  endfunction

  function automatic string verdict_text(logic [31:0] verdict);
    /*verilator no_inline_task*/
    verdict_text = $sformatf("hit %0d rule %0d tag 0x%02h action %0d color %0d",
                             verdict[12], verdict[11:0], verdict[20:13], verdict[22:21], verdict[24:23]);
  endfunction

  function automatic logic [7:0] frame_byte(logic [511:0] data, int index);
    if (index < 0 || index > 63) return 8'h00;
    return data[8*index +: 8];
  endfunction

  function automatic logic is_tag_type(logic [15:0] type_field);
    return type_field == 16'h8100 || type_field == 16'h88A8;
  endfunction

  // key extraction
  function automatic logic [255:0] make_key(logic [511:0] data, logic [4:0] port, logic [13:0] length);
    /*verilator no_inline_task*/
    logic [255:0] key;
    logic [15:0] type_first, type_second, ether_type, tci;
    logic vlan, ipv4, l4_valid, more_fragments, fragment;
    logic [12:0] fragment_offset;
    logic [7:0] protocol, version_ihl;
    int l3, l4, limit;

    key = '0;
    key[47:0]  = {frame_byte(data, 0), frame_byte(data, 1), frame_byte(data, 2),
                  frame_byte(data, 3), frame_byte(data, 4), frame_byte(data, 5)};
    key[95:48] = {frame_byte(data, 6), frame_byte(data, 7), frame_byte(data, 8),
                  frame_byte(data, 9), frame_byte(data, 10), frame_byte(data, 11)};

    type_first = {frame_byte(data, 12), frame_byte(data, 13)};
    vlan = is_tag_type(type_first);
    tci = '0;
    if (vlan) begin
      tci = {frame_byte(data, 14), frame_byte(data, 15)};
      type_second = {frame_byte(data, 16), frame_byte(data, 17)};
      if (is_tag_type(type_second)) begin
        ether_type = {frame_byte(data, 20), frame_byte(data, 21)};
        l3 = 22;
      end else begin
        ether_type = type_second;
        l3 = 18;
      end
    end else begin
      ether_type = type_first;
      l3 = 14;
    end
    key[107:96]  = vlan ? tci[11:0] : 12'd0;
    key[110:108] = vlan ? tci[15:13] : 3'd0;
    key[126:111] = ether_type;

    version_ihl = frame_byte(data, l3);
    ipv4 = ether_type == 16'h0800 && version_ihl[7:4] == 4'd4 && version_ihl[3:0] >= 4'd5;
    more_fragments = frame_byte(data, l3 + 6) >> 5;
    fragment_offset = {frame_byte(data, l3 + 6), frame_byte(data, l3 + 7)};
    protocol = frame_byte(data, l3 + 9);
    fragment = ipv4 && (more_fragments || fragment_offset != 0);
    l4 = l3 + 4 * version_ihl[3:0];
    limit = length < 64 ? int'(length) : 64;
    l4_valid = ipv4 && (protocol == 8'd6 || protocol == 8'd17 || protocol == 8'd132) &&
               fragment_offset == 0 && l4 + 4 <= limit;

    if (ipv4) begin
      key[158:127] = {frame_byte(data, l3 + 12), frame_byte(data, l3 + 13),
                      frame_byte(data, l3 + 14), frame_byte(data, l3 + 15)};
      key[190:159] = {frame_byte(data, l3 + 16), frame_byte(data, l3 + 17),
                      frame_byte(data, l3 + 18), frame_byte(data, l3 + 19)};
      key[198:191] = protocol;
      key[204:199] = frame_byte(data, l3 + 1) >> 2;
    end
    if (l4_valid) begin
      key[220:205] = {frame_byte(data, l4), frame_byte(data, l4 + 1)};
      key[236:221] = {frame_byte(data, l4 + 2), frame_byte(data, l4 + 3)};
    end
    key[241:237] = port;
    key[242] = vlan;
    key[243] = ipv4;
    key[244] = l4_valid;
    key[245] = fragment;
    return key;
  endfunction

  // marker-coded prefix
  function automatic logic prefix_match(logic [32:0] code, logic [31:0] address);
    /*verilator no_inline_task*/
    logic [32:0] shifted;
    int low;
    if (code == 0) return 1'b1;
    low = 0;
    while (!code[low]) low++;
    shifted = {address, 1'b0};
    return (code >> (low + 1)) == (shifted >> (low + 1));
  endfunction

  function automatic logic [32:0] prefix_code(logic [31:0] address, int length);
    /*verilator no_inline_task*/
    logic [32:0] value;
    if (length == 0) return 33'h1_0000_0000;
    value = {1'b0, address} >> (32 - length);
    value = (value * 2 + 1) << (32 - length);
    return value;
  endfunction

  function automatic logic rule_match(logic [127:0] rule, logic [255:0] key);
    /*verilator no_inline_task*/
    logic [15:0] port_low, port_high, port_value;
    logic [47:0] key_mac, difference;
    int mac_length;
    case (rule[1:0])
      2'd1, 2'd2: begin
        if (!key[243]) return 1'b0;
        if (!prefix_match(rule[54:22], key[158:127])) return 1'b0;
        if (!prefix_match(rule[87:55], key[190:159])) return 1'b0;
        if (rule[95:88] != 0 && rule[95:88] != key[198:191]) return 1'b0;
        port_low = rule[111:96];
        port_high = rule[127:112];
        if (port_low == 16'h0000 && port_high == 16'hFFFF) return 1'b1;
        if (!key[244]) return 1'b0;
        port_value = rule[1:0] == 2'd1 ? key[236:221] : key[220:205];
        return port_low <= port_value && port_value <= port_high;
      end
      2'd3: begin
        key_mac = rule[70] ? key[95:48] : key[47:0];
        mac_length = rule[76:71] > 48 ? 48 : int'(rule[76:71]);
        difference = key_mac ^ rule[69:22];
        if (mac_length > 0 && (difference >> (48 - mac_length)) != 0) return 1'b0;
        if (!rule[89] && rule[88:77] != key[107:96]) return 1'b0;
        if (!rule[93] && rule[92:90] != key[110:108]) return 1'b0;
        if (!rule[110] && rule[109:94] != key[126:111]) return 1'b0;
        if (!rule[117] && rule[116:111] != key[204:199]) return 1'b0;
        if (!rule[123] && rule[122:118] != key[241:237]) return 1'b0;
        if (!rule[125] && rule[124] != key[242]) return 1'b0;
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  // rule builders
  function automatic logic [127:0] ipv4_rule(int format, int number, int profile,
                                             logic [31:0] source, int source_length,
                                             logic [31:0] destination, int destination_length,
                                             logic [7:0] protocol, logic [15:0] port_low,
                                             logic [15:0] port_high);
    /*verilator no_inline_task*/
    logic [127:0] rule;
    rule = '0;
    rule[1:0] = format[1:0];
    rule[12:2] = number[10:0];
    rule[21:13] = profile[8:0];
    rule[54:22] = prefix_code(source, source_length);
    rule[87:55] = prefix_code(destination, destination_length);
    rule[95:88] = protocol;
    rule[111:96] = port_low;
    rule[127:112] = port_high;
    return rule;
  endfunction

  // L2 rule with every field wildcarded but the MAC
  function automatic logic [127:0] l2_rule(int number, int profile, logic [47:0] mac,
                                           logic source_select, int mac_length);
    /*verilator no_inline_task*/
    logic [127:0] rule;
    rule = '0;
    rule[1:0] = 2'd3;
    rule[12:2] = number[10:0];
    rule[21:13] = profile[8:0];
    rule[69:22] = mac;
    rule[70] = source_select;
    rule[76:71] = mac_length[5:0];
    rule[89] = 1'b1;
    rule[93] = 1'b1;
    rule[110] = 1'b1;
    rule[117] = 1'b1;
    rule[123] = 1'b1;
    rule[125] = 1'b1;
    return rule;
  endfunction

  function automatic logic [63:0] node_word(int kind, int offset, int width, int base);
    logic [63:0] word;
    word = '0;
    word[1:0] = kind[1:0];
    word[9:2] = offset[7:0];
    word[13:10] = width[3:0];
    word[22:14] = base[8:0];
    return word;
  endfunction

  function automatic logic [63:0] profile_word(int cir_m, int cir_e, int pir_m, int pir_e,
                                               int cbs_m, int cbs_e, int pbs_m, int pbs_e,
                                               logic [7:0] tag, logic [1:0] green_action,
                                               logic [1:0] yellow_action, logic [1:0] red_action);
    /*verilator no_inline_task*/
    logic [63:0] word;
    word = '0;
    word[7:0] = cir_m[7:0];
    word[11:8] = cir_e[3:0];
    word[19:12] = pir_m[7:0];
    word[23:20] = pir_e[3:0];
    word[31:24] = cbs_m[7:0];
    word[35:32] = cbs_e[3:0];
    word[43:36] = pbs_m[7:0];
    word[47:44] = pbs_e[3:0];
    word[55:48] = tag;
    word[57:56] = green_action;
    word[59:58] = yellow_action;
    word[61:60] = red_action;
    return word;
  endfunction

  // rates and bursts in bucket units
  function automatic logic [23:0] rate_units(logic [7:0] mantissa, logic [3:0] exponent);
    return 24'(mantissa) << exponent;
  endfunction

  function automatic logic [23:0] burst_units(logic [7:0] mantissa, logic [3:0] exponent);
    logic [63:0] value;
    value = 64'(mantissa) << (exponent + 8);
    return value > 64'(BUCKET_MAX) ? BUCKET_MAX : value[23:0];
  endfunction

  function automatic logic [23:0] cbs_units(logic [63:0] profile);
    return burst_units(profile[31:24], profile[35:32]);
  endfunction

  function automatic logic [23:0] pbs_units(logic [63:0] profile);
    return burst_units(profile[43:36], profile[47:44]);
  endfunction

  function automatic logic [23:0] refill(logic [23:0] bucket, logic [15:0] elapsed,
                                         logic [23:0] rate, logic [23:0] burst);
    /*verilator no_inline_task*/
    logic [63:0] credit, total;
    credit = 64'(elapsed) * 64'(rate);
    if (credit > 64'(BUCKET_MAX)) credit = 64'(BUCKET_MAX);
    total = 64'(bucket) + credit;
    return total > 64'(burst) ? burst : total[23:0];
  endfunction

  typedef struct packed {
    logic [1:0]  color;
    logic [23:0] committed;
    logic [23:0] peak;
  } meter_t;

  // one trTCM update
  function automatic meter_t meter(logic [63:0] profile, logic [13:0] length, logic [15:0] elapsed,
                                   logic [23:0] committed, logic [23:0] peak);
    /*verilator no_inline_task*/
    meter_t result;
    logic [23:0] size;
    result.committed = refill(committed, elapsed, rate_units(profile[7:0], profile[11:8]), cbs_units(profile));
    result.peak = refill(peak, elapsed, rate_units(profile[19:12], profile[23:20]), pbs_units(profile));
    size = {length, 8'd0};
    if (result.peak < size) begin
      result.color = 2'd2;
    end else if (result.committed < size) begin
      result.color = 2'd1;
      result.peak = result.peak - size;
    end else begin
      result.color = 2'd0;
      result.committed = result.committed - size;
      result.peak = result.peak - size;
    end
    return result;
  endfunction

  function automatic logic [1:0] color_action(logic [63:0] profile, logic [1:0] color);
    case (color)
      2'd0: return profile[57:56];
      2'd1: return profile[59:58];
      default: return profile[61:60];
    endcase
  endfunction

  // frame builders
  function automatic logic [511:0] put_bytes(logic [511:0] data, int index, logic [63:0] value, int count);
    /*verilator no_inline_task*/
    for (int i = 0; i < count; i++)
      data[8*(index + i) +: 8] = value[8*(count - 1 - i) +: 8];
    return data;
  endfunction

  function automatic logic [511:0] l2_frame(logic [47:0] destination, logic [47:0] source,
                                            logic [15:0] ether_type, int vlan_id);
    /*verilator no_inline_task*/
    logic [511:0] data;
    data = '0;
    data = put_bytes(data, 0, 64'(destination), 6);
    data = put_bytes(data, 6, 64'(source), 6);
    if (vlan_id >= 0) begin
      data = put_bytes(data, 12, 64'h8100, 2);
      data = put_bytes(data, 14, 64'(vlan_id), 2);
      data = put_bytes(data, 16, 64'(ether_type), 2);
    end else begin
      data = put_bytes(data, 12, 64'(ether_type), 2);
    end
    return data;
  endfunction

  function automatic logic [511:0] ipv4_frame(logic [47:0] destination_mac, logic [31:0] source,
                                              logic [31:0] destination, logic [7:0] protocol,
                                              logic [15:0] source_port, logic [15:0] destination_port);
    /*verilator no_inline_task*/
    logic [511:0] data;
    data = l2_frame(destination_mac, 48'h02_00_00_00_00_01, 16'h0800, -1);
    data = put_bytes(data, 14, 64'h45, 1);
    data = put_bytes(data, 23, 64'(protocol), 1);
    data = put_bytes(data, 26, 64'(source), 4);
    data = put_bytes(data, 30, 64'(destination), 4);
    data = put_bytes(data, 34, 64'(source_port), 2);
    data = put_bytes(data, 36, 64'(destination_port), 2);
    return data;
  endfunction

endpackage
