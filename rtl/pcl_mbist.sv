// March C- sequencer for all memories in parallel, started once when the
// packet domain leaves reset with mbist_en high. It issues one operation per
// cycle on the shared BIST bus, and two edges after each read it tells the
// collars to compare their registered read data with the expected background.
// When the last compare has landed it latches the collars' fail flags.
module pcl_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,

  // shared bus to the collars
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [22:0] bist_fail,

  // result
  output logic        done,
  output logic        fail,
  output logic [22:0] fail_map
);

  // March elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    STATE_HOLD,
    STATE_START,
    STATE_RUN,
    STATE_FLUSH,
    STATE_DONE,
    STATE_OFF
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       second;
  logic       single_op;
  logic       descending;
  logic       address_end;
  logic       last_op;
  logic       run_end;
  logic [2:0] next_element;
  logic       next_second;
  logic [8:0] next_addr;
  logic       next_active;
  logic       next_read;
  logic       next_write;
  logic       next_data;
  logic       read_pending;
  logic       expect_pending;

  // position in the march
  assign single_op   = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign address_end = descending ? (bist_addr == 9'd0) : (bist_addr == 9'd511);
  assign last_op     = single_op || second;
  assign run_end     = (state == STATE_RUN) && last_op && address_end && (element == LAST_ELEMENT);

  // next operation
  always_comb begin
    next_element = element;
    next_second  = 1'b0;
    next_addr    = bist_addr;
    next_active  = 1'b0;

    case (state)
      STATE_START: begin
        next_element = 3'd0;
        next_addr    = 9'd0;
        next_active  = 1'b1;
      end

      STATE_RUN: begin
        next_active = !run_end;
        if (!last_op) begin
          next_second = 1'b1;
        end else if (!address_end) begin
          next_addr = descending ? bist_addr - 9'd1 : bist_addr + 9'd1;
        end else begin
          next_element = element + 3'd1;
          next_addr    = (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
        end
      end

      default: begin
        next_addr = 9'd0;
      end
    endcase
  end

  // Operation type and background follow from the element: the read comes
  // first in elements 1 to 4, ones are read in 2 and 4 and written in 1 and 3.
  always_comb begin
    next_read  = (next_element != 3'd0) && !next_second;
    next_write = (next_element != LAST_ELEMENT) && ((next_element == 3'd0) || next_second);
    if (next_read) begin
      next_data = (next_element == 3'd2) || (next_element == 3'd4);
    end else begin
      next_data = (next_element == 3'd1) || (next_element == 3'd3);
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= STATE_HOLD;
      element <= 3'd0;
      second  <= 1'b0;
    end else begin
      element <= next_element;
      second  <= next_second;
      case (state)
        STATE_HOLD: begin
          state <= mbist_en ? STATE_START : STATE_OFF;
        end

        STATE_START: begin
          state <= STATE_RUN;
        end

        STATE_RUN: begin
          if (run_end) begin
            state <= STATE_FLUSH;
          end
        end

        STATE_FLUSH: begin
          if (!read_pending && !bist_check) begin
            state <= STATE_DONE;
          end
        end

        default: begin
          state <= state;
        end
      endcase
    end
  end

  // Bus to the macros, with no reset. The state sits in STATE_HOLD while
  // rst_n is low, so the enables clear at the first edge after it falls.
  always_ff @(posedge clk) begin
    bist_men  <= next_active;
    bist_wen  <= next_active && next_write;
    bist_ren  <= next_active && next_read;
    bist_addr <= next_addr;
    bist_data <= next_data;
  end

  // compare strobe, two edges behind the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      bist_check   <= 1'b0;
    end else begin
      read_pending <= bist_men && bist_ren;
      bist_check   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    expect_pending <= bist_data;
    bist_expect    <= expect_pending;
  end

  // result, latched once the last compare has landed in the collars
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done     <= 1'b0;
      fail     <= 1'b0;
      fail_map <= 23'd0;
    end else if (state == STATE_FLUSH && !read_pending && !bist_check) begin
      done     <= 1'b1;
      fail     <= |bist_fail;
      fail_map <= bist_fail;
    end
  end

  // no operation while the strap is low or after the run
  property bus_quiet;
    @(posedge clk) (state == STATE_OFF || state == STATE_DONE) |-> !bist_men;
  endproperty

  assert property (bus_quiet);

endmodule
