// YELLOW_COUNT (0x4C) as a late change beside the frozen register block: the counter, its event, and the
// override of the read data and error at the inputs of the answer registers. The function is that of the
// patch (eco/yellow_count.patch); the equivalence checks prove the ECO's netlist equal to the patched RTL.

// The counter of pcl_counter (rtl/pcl_counter.sv), bit for bit and under the same register names, written so
// that each bit's carry comes from the counter's own registers alone and the event only gates it at the end.
// Written as pcl_counter is, synthesis fed the event in at the head of the carry chain, so that in place the
// event from the verdict registers ran through all sixteen links (attempt 2 missed setup there by up to 0.2 ns
// after repair had strung inverter pairs along the chain).
module pcl_eco1_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_event,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // Carry into each bit, from the registers: all lower bits of the half at 1 (and, for the upper half,
  // low_full, which pcl_counter keeps one edge ahead of the wrap of the lower half). It is built in groups of
  // four, each group's carry-in from the groups below it, so that no carry runs more than three gates: a chain
  // link by link, spread over the free sites, missed setup by 0.24 ns in attempt 3's fourth run.
  (* keep *) logic [2:0]  low_group;       // the four bits of a group all at 1 (the top group's is not needed)
  (* keep *) logic [2:0]  high_group;
  (* keep *) logic [3:0]  low_group_in;    // carry into a group
  (* keep *) logic [3:0]  high_group_in;
  (* keep *) logic [15:0] low_carry;
  (* keep *) logic [15:0] high_carry;
  (* keep *) logic        low_wraps;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      low_group[g]  = &low[4*g +: 4];
      high_group[g] = &high[4*g +: 4];
    end
    low_group_in[0]  = 1'b1;
    low_group_in[1]  = low_group[0];
    low_group_in[2]  = low_group[0] & low_group[1];
    low_group_in[3]  = low_group[0] & low_group[1] & low_group[2];
    high_group_in[0] = low_full;
    high_group_in[1] = low_full & high_group[0];
    high_group_in[2] = low_full & high_group[0] & high_group[1];
    high_group_in[3] = low_full & high_group[0] & high_group[1] & high_group[2];
    for (int i = 0; i < 16; i++) begin
      low_carry[i]  = low_group_in[i / 4];
      high_carry[i] = high_group_in[i / 4];
      for (int j = 4 * (i / 4); j < i; j++) begin
        low_carry[i]  = low_carry[i] & low[j];
        high_carry[i] = high_carry[i] & high[j];
      end
    end
  end
  assign low_wraps = (low == 16'hFFFE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low      <= '0;
      high     <= '0;
      low_full <= 1'b0;
    end else begin
      low      <= low ^ ({16{count_event}} & low_carry);
      high     <= high ^ ({16{count_event}} & high_carry);
      low_full <= count_event ? low_wraps : low_full;
    end
  end

  assign count = {high, low};

endmodule

module pcl_eco1_yellow (
  input  logic        clk,
  input  logic        rst_n,

  // frozen nets that the change taps
  input  logic        vd_valid,
  input  logic [1:0]  vd_color,
  input  logic        decode,              // u_regs.state == DECODE
  input  logic        register_read_n,     // !(in_registers && !hand_write)
  input  logic [4:0]  offset,              // u_regs.hand_addr[6:2]
  input  logic [31:0] rdata_frozen,        // next ack_rdata as the frozen logic gives it
  input  logic        error_frozen,        // next answer_error as the frozen logic gives it

  // inputs of the answer registers
  output logic [31:0] rdata_next,
  output logic        error_next
);

  logic [31:0] yellow_count;
  logic        yellow_read;

  // the event as the patch builds it, as the red event is
  pcl_eco1_counter u_yellow_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_event (vd_valid && (vd_color == 2'd1)),
    .count       (yellow_count)
  );

  // The frozen decode answers an undefined offset with zero data and an access error, so a read of 0x4C
  // only has to OR the count in and clear the error. A write still gets the error.
  assign yellow_read = decode && !register_read_n && (offset == 5'h13);
  assign rdata_next  = rdata_frozen | ({32{yellow_read}} & yellow_count);
  assign error_next  = error_frozen && !yellow_read;

endmodule
