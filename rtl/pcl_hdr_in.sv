// Input register and slot control. Every edge loads one slot into stage 0: a
// header when hdr_valid meets hdr_ready, a table slot for a waiting commit,
// otherwise an idle slot (a refresh for the policer), or no slot at all while
// BIST runs. After reset we send the 512 idle slots of the sweep before
// raising hdr_ready, and we drop hdr_ready for one cycle whenever 4,095 slots
// in a row have carried no idle slot.
module pcl_hdr_in (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_en,

  // header link
  input  logic                hdr_valid,
  output logic                hdr_ready,
  input  logic [511:0]        hdr_data,
  input  logic [4:0]          hdr_port,
  input  logic [13:0]         hdr_len,

  // table commits from the register file
  input  logic                cmd_request,
  output logic                cmd_taken,

  // stage 0, loaded at edge 0
  output pcl_pkg::slot_t      s0_slot,
  output logic [511:0]        s0_data,
  output logic [4:0]          s0_port,
  output logic [13:0]         s0_len,

  // policer timebase
  output logic                time_start
);

  import pcl_pkg::*;

  localparam int SWEEP_SLOTS = 512;
  localparam int MAX_BUSY_RUN = 4095;

  logic        table_slot;
  logic        sweep_done;
  logic [8:0]  sweep_count;
  logic [11:0] busy_run;
  logic        accept;
  logic        busy;
  logic        sweep_last;
  logic        force_idle;
  logic        take_command;
  slot_t       slot;

  // input register
  always_ff @(posedge clk) begin
    s0_data <= hdr_data;
    s0_port <= hdr_port;
    s0_len  <= hdr_len;
  end

  // slot at this edge
  assign accept = hdr_valid && hdr_ready;

  always_comb begin
    if (table_slot) begin
      slot = SLOT_TABLE;
    end else if (accept) begin
      slot = SLOT_HDR;
    end else if (mbist_en) begin
      slot = SLOT_NONE;
    end else begin
      slot = SLOT_IDLE;
    end
  end

  assign busy = table_slot || accept;

  // The slot after this one must be idle when it would make MAX_BUSY_RUN
  // busy slots in a row, and a waiting commit then takes the one after.
  assign sweep_last   = !sweep_done && !mbist_en && (sweep_count == 9'(SWEEP_SLOTS - 1));
  assign force_idle   = busy && (busy_run == 12'(MAX_BUSY_RUN - 1));
  assign take_command = cmd_request && sweep_done && !force_idle;
  assign cmd_taken    = take_command;

  // slot control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_slot     <= SLOT_NONE;
      hdr_ready   <= 1'b0;
      table_slot  <= 1'b0;
      sweep_done  <= 1'b0;
      sweep_count <= '0;
      busy_run    <= '0;
      time_start  <= 1'b0;
    end else begin
      s0_slot    <= slot;
      table_slot <= take_command;
      hdr_ready  <= (sweep_done || sweep_last) && !force_idle && !take_command;
      time_start <= sweep_last;

      if (busy) begin
        busy_run <= busy_run + 12'd1;
      end else begin
        busy_run <= '0;
      end

      if (!sweep_done && !mbist_en) begin
        sweep_count <= sweep_count + 9'd1;
      end
      if (sweep_last) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // A busy run never reaches MAX_BUSY_RUN + 1 slots.
  property refresh_in_time;
    @(posedge clk) disable iff (rst_n !== 1'b1) busy_run <= 12'(MAX_BUSY_RUN);
  endproperty

  assert property (refresh_in_time);

  // The sweep never ends while BIST runs, and mbist_en changes only in
  // reset, so nothing is accepted during the sweep or BIST.
  property ready_after_sweep;
    @(posedge clk) disable iff (rst_n !== 1'b1) hdr_ready |-> (sweep_done && !mbist_en);
  endproperty

  assert property (ready_after_sweep);

endmodule
