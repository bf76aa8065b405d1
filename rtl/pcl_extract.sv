// Key extractor. In the first stage we find up to two VLAN tags, which fixes
// the L3 offset at 14, 18 or 22 bytes, and pick the IPv4 header fields and the
// L4 port word out of the frame at that offset. They are registered together
// with the IPv4 and L4 valid flags, and the second stage only zeroes what the
// flags rule out, so the key leaves for the slices a gate after its registers.
module pcl_extract (
  input  logic         clk,

  // input register, loaded at edge 0
  input  logic [511:0] s0_data,
  input  logic [4:0]   s0_port,
  input  logic [13:0]  s0_len,

  // key, combinational in the cycle ending at edge 2
  output logic [255:0] s2_key_d
);

  localparam int PORT_SLOTS = 7;

  // byte at an offset from the L3 header
  function automatic logic [7:0] l3_byte(input logic [511:0] data, input logic [1:0] tags,
                                         input int position);
    case (tags)
      2'd0:    return data[8*(14+position) +: 8];
      2'd1:    return data[8*(18+position) +: 8];
      default: return data[8*(22+position) +: 8];
    endcase
  endfunction

  // byte pair in network order
  function automatic logic [15:0] word_at(input logic [511:0] data, input int position);
    return {data[8*position +: 8], data[8*(position+1) +: 8]};
  endfunction

  function automatic logic [47:0] mac_at(input logic [511:0] data, input int position);
    return {word_at(data, position), word_at(data, position + 2), word_at(data, position + 4)};
  endfunction

  function automatic logic is_tag(input logic [15:0] type_field);
    return (type_field == 16'h8100) || (type_field == 16'h88A8);
  endfunction

  // VLAN tags
  logic [15:0] outer_type;
  logic [15:0] inner_type;
  logic        outer_tag;
  logic        inner_tag;
  logic [1:0]  tag_count;
  logic [15:0] ethertype;

  assign outer_type = word_at(s0_data, 12);
  assign inner_type = word_at(s0_data, 16);
  assign outer_tag  = is_tag(outer_type);
  assign inner_tag  = outer_tag && is_tag(inner_type);
  assign tag_count  = {inner_tag, outer_tag && !inner_tag};

  always_comb begin
    case (tag_count)
      2'd0:    ethertype = outer_type;
      2'd1:    ethertype = inner_type;
      default: ethertype = word_at(s0_data, 20);
    endcase
  end

  // IPv4 header at L3
  logic [3:0]  version;
  logic [3:0]  ihl;
  logic [5:0]  dscp;
  logic        more_fragments;
  logic [12:0] fragment_offset;
  logic [7:0]  protocol;
  logic [31:0] source_address;
  logic [31:0] destination_address;
  logic        ipv4;
  logic        fragment;

  always_comb begin
    {version, ihl} = l3_byte(s0_data, tag_count, 0);
    dscp           = 6'(l3_byte(s0_data, tag_count, 1) >> 2);
    protocol       = l3_byte(s0_data, tag_count, 9);

    {more_fragments, fragment_offset} = 14'({l3_byte(s0_data, tag_count, 6),
                                             l3_byte(s0_data, tag_count, 7)});

    for (int i = 0; i < 4; i++) begin
      source_address[8*(3-i) +: 8]      = l3_byte(s0_data, tag_count, 12 + i);
      destination_address[8*(3-i) +: 8] = l3_byte(s0_data, tag_count, 16 + i);
    end
  end

  assign ipv4     = (ethertype == 16'h0800) && (version == 4'd4) && (ihl >= 4'd5);
  assign fragment = ipv4 && (more_fragments || (fragment_offset != 13'd0));

  // L4 ports. L4 = L3 + 4 x IHL always lands on byte 34 + 4 x slot, and only
  // slots 0 to 6 keep the four port bytes inside the first 64.
  logic [4:0]  port_slot;
  logic        slot_fits;
  logic        l4_protocol;
  logic        l4_valid;
  logic [31:0] port_word;

  assign port_slot   = 5'(tag_count) + 5'(ihl) - 5'd5;
  assign l4_protocol = (protocol == 8'd6) || (protocol == 8'd17) || (protocol == 8'd132);

  always_comb begin
    slot_fits = 1'b0;
    port_word = '0;
    for (int slot = 0; slot < PORT_SLOTS; slot++) begin
      if (port_slot == 5'(slot)) begin
        slot_fits = (s0_len >= 14'(38 + 4*slot));
        port_word = {word_at(s0_data, 34 + 4*slot), word_at(s0_data, 36 + 4*slot)};
      end
    end
  end

  assign l4_valid = ipv4 && l4_protocol && (fragment_offset == 13'd0) && slot_fits;

  // stage 1 registers
  logic [47:0] s1_destination_mac;
  logic [47:0] s1_source_mac;
  logic [11:0] s1_vid;
  logic [2:0]  s1_pcp;
  logic        s1_vlan;
  logic [15:0] s1_ethertype;
  logic [31:0] s1_source_address;
  logic [31:0] s1_destination_address;
  logic [7:0]  s1_protocol;
  logic [5:0]  s1_dscp;
  logic [31:0] s1_port_word;
  logic [4:0]  s1_port;
  logic        s1_ipv4;
  logic        s1_l4_valid;
  logic        s1_fragment;

  always_ff @(posedge clk) begin
    s1_destination_mac     <= mac_at(s0_data, 0);
    s1_source_mac          <= mac_at(s0_data, 6);
    s1_vid                 <= {s0_data[8*14 +: 4], s0_data[8*15 +: 8]};
    s1_pcp                 <= s0_data[8*14+5 +: 3];
    s1_vlan                <= outer_tag;
    s1_ethertype           <= ethertype;
    s1_source_address      <= source_address;
    s1_destination_address <= destination_address;
    s1_protocol            <= protocol;
    s1_dscp                <= dscp;
    s1_port_word           <= port_word;
    s1_port                <= s0_port;
    s1_ipv4                <= ipv4;
    s1_l4_valid            <= l4_valid;
    s1_fragment            <= fragment;
  end

  // key
  assign s2_key_d[47:0]    = s1_destination_mac;
  assign s2_key_d[95:48]   = s1_source_mac;
  assign s2_key_d[107:96]  = s1_vlan ? s1_vid : 12'd0;
  assign s2_key_d[110:108] = s1_vlan ? s1_pcp : 3'd0;
  assign s2_key_d[126:111] = s1_ethertype;
  assign s2_key_d[158:127] = s1_ipv4 ? s1_source_address : 32'd0;
  assign s2_key_d[190:159] = s1_ipv4 ? s1_destination_address : 32'd0;
  assign s2_key_d[198:191] = s1_ipv4 ? s1_protocol : 8'd0;
  assign s2_key_d[204:199] = s1_ipv4 ? s1_dscp : 6'd0;
  assign s2_key_d[220:205] = s1_l4_valid ? s1_port_word[31:16] : 16'd0;
  assign s2_key_d[236:221] = s1_l4_valid ? s1_port_word[15:0] : 16'd0;
  assign s2_key_d[241:237] = s1_port;
  assign s2_key_d[242]     = s1_vlan;
  assign s2_key_d[243]     = s1_ipv4;
  assign s2_key_d[244]     = s1_l4_valid;
  assign s2_key_d[245]     = s1_fragment;
  assign s2_key_d[255:246] = '0;

endmodule
