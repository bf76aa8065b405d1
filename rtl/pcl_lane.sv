// Compares one rule of a row with the key. The IPv4 formats check both
// marker-coded prefixes, the protocol and one port range, and the L2 format
// checks a MAC prefix and six fields that each have an any bit. Everything
// here is combinational in stage 10, ahead of the four-lane select, so the
// rule bits that steer a choice (MAC select, format) pick between results
// worked out side by side instead of fanning out into the compares.
module pcl_lane (
  input  logic [127:0] rule,
  input  logic [244:0] key,
  output logic         match,
  output logic [10:0]  number,
  output logic [8:0]   profile
);

  localparam logic [1:0] FORMAT_EMPTY       = 2'd0;
  localparam logic [1:0] FORMAT_DESTINATION = 2'd1;
  localparam logic [1:0] FORMAT_SOURCE      = 2'd2;

  // An address matches a code in every bit above the code's lowest set bit.
  // We fold code and differences in a balanced tree instead of spreading the
  // code's low bits over the whole word: two ranges miss where either misses,
  // or where the upper one differs and the lower one holds a code bit.
  function automatic logic prefix_miss(input logic [32:0] code, input logic [31:0] address);
    logic [63:0] coded;
    logic [63:0] differ;
    logic [63:0] miss;

    coded  = 64'(code);
    differ = 64'({address, 1'b0} ^ code);
    miss   = '0;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i + span < 64; i = i + 2 * span) begin
        miss[i]   = miss[i] | miss[i + span] | (differ[i + span] & coded[i]);
        differ[i] = differ[i] | differ[i + span];
        coded[i]  = coded[i] | coded[i + span];
      end
    end
    return miss[0];
  endfunction

  // key fields
  logic [47:0] key_destination_mac;
  logic [47:0] key_source_mac;
  logic [11:0] key_vid;
  logic [2:0]  key_pcp;
  logic [15:0] key_ethertype;
  logic [31:0] key_source_address;
  logic [31:0] key_destination_address;
  logic [7:0]  key_protocol;
  logic [5:0]  key_dscp;
  logic [15:0] key_source_port;
  logic [15:0] key_destination_port;
  logic [4:0]  key_port;
  logic        key_vlan;
  logic        key_ipv4;
  logic        key_l4_valid;

  assign key_destination_mac     = key[47:0];
  assign key_source_mac          = key[95:48];
  assign key_vid                 = key[107:96];
  assign key_pcp                 = key[110:108];
  assign key_ethertype           = key[126:111];
  assign key_source_address      = key[158:127];
  assign key_destination_address = key[190:159];
  assign key_protocol            = key[198:191];
  assign key_dscp                = key[204:199];
  assign key_source_port         = key[220:205];
  assign key_destination_port    = key[236:221];
  assign key_port                = key[241:237];
  assign key_vlan                = key[242];
  assign key_ipv4                = key[243];
  assign key_l4_valid            = key[244];

  // common fields
  logic [1:0] format;

  assign format  = rule[1:0];
  assign number  = rule[12:2];
  assign profile = rule[21:13];

  // IPv4 formats
  // Both port ranges are checked and bit 1 of the format picks one, which
  // only has to be right for formats 1 and 2.
  logic [15:0] port_low;
  logic [15:0] port_high;
  logic        any_port;
  logic        source_range;
  logic        destination_range;
  logic        range_match;
  logic        protocol_match;
  logic        ipv4_match;

  assign port_low  = rule[111:96];
  assign port_high = rule[127:112];
  assign any_port  = (port_low == 16'h0000) && (port_high == 16'hFFFF);

  assign source_range      = (port_low <= key_source_port) && (key_source_port <= port_high);
  assign destination_range = (port_low <= key_destination_port) && (key_destination_port <= port_high);

  assign range_match    = any_port || (key_l4_valid && (rule[1] ? source_range : destination_range));
  assign protocol_match = (rule[95:88] == 8'd0) || (rule[95:88] == key_protocol);

  assign ipv4_match = key_ipv4
                   && !prefix_miss(rule[54:22], key_source_address)
                   && !prefix_miss(rule[87:55], key_destination_address)
                   && protocol_match
                   && range_match;

  // L2 format
  logic [47:0] mac_mask;
  logic        destination_miss;
  logic        source_miss;
  logic        mac_match;
  logic        l2_match;

  // top bits of the MAC; a length above 48 reads as 48
  always_comb begin
    for (int i = 0; i < 48; i++) begin
      mac_mask[i] = (rule[76:71] > 6'(47 - i));
    end
  end

  assign destination_miss = |((key_destination_mac ^ rule[69:22]) & mac_mask);
  assign source_miss      = |((key_source_mac ^ rule[69:22]) & mac_mask);
  assign mac_match        = rule[70] ? !source_miss : !destination_miss;

  assign l2_match = mac_match
                 && (rule[89]  || (rule[88:77]   == key_vid))
                 && (rule[93]  || (rule[92:90]   == key_pcp))
                 && (rule[110] || (rule[109:94]  == key_ethertype))
                 && (rule[117] || (rule[116:111] == key_dscp))
                 && (rule[123] || (rule[122:118] == key_port))
                 && (rule[125] || (rule[124]     == key_vlan));

  always_comb begin
    case (format)
      FORMAT_EMPTY:       match = 1'b0;
      FORMAT_DESTINATION: match = ipv4_match;
      FORMAT_SOURCE:      match = ipv4_match;
      default:            match = l2_match;
    endcase
  end

endmodule
