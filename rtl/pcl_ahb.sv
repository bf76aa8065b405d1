// AHB-Lite slave on the fabric clock. STATUS and size or alignment errors are
// answered here; every other transfer is passed to the packet domain over a
// four-phase req/ack handshake while the bus sees wait states. After a fabric
// reset, or after a packet reset has cut a request short, no new request is
// raised until the packet side reports that it is idle.
module pcl_ahb (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [16:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // request to the packet domain, four-phase; address and data held while req is high
  output logic        req,
  output logic        req_write,
  output logic [16:0] req_addr,
  output logic [31:0] req_wdata,

  // from the packet domain, synchronized here
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        pkt_busy,
  input  logic        pkt_in_reset
);

  localparam logic [16:0] STATUS_ADDR   = 17'h1F030;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  HTRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_REQUEST,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST
  } state_t;

  state_t      state;
  logic        ack_seen;
  logic        busy_seen;
  logic        reset_seen;
  logic        drain;
  logic        packet_was_reset;
  logic        was_reset_next;
  logic        status_write;
  logic        command_write;
  logic [16:0] command_addr;
  logic        address_phase;
  logic        launch;
  logic        size_ok;
  logic        is_status;
  logic [31:0] status_value;

  // Crossings from the packet domain. ack and pkt_busy reset to 1, so that
  // after a fabric reset no request is raised before an old one has finished.
  pcl_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  pcl_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pkt_busy),
    .q     (busy_seen)
  );

  // The packet reset state is not cleared by the fabric reset. fab_clk runs
  // through that reset, so the view is valid in the first cycle after release.
  pcl_sync #(.RESET_VALUE(1'b0)) u_in_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (pkt_in_reset),
    .q     (reset_seen)
  );

  // address phase decode
  assign address_phase = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ)
                         && (state == STATE_IDLE || state == STATE_ERROR_LAST);
  assign size_ok       = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign is_status     = (haddr == STATUS_ADDR);

  // STATUS as it stands after this edge, so that a read right behind a write
  // of 1 to bit 0 sees the bit cleared
  assign was_reset_next = reset_seen || (packet_was_reset && !(status_write && hwdata[0]));
  assign status_value   = {30'd0, reset_seen, was_reset_next};

  // a waiting transfer is sent once the packet side has dropped its last ack
  assign launch = (state == STATE_WAIT) && !reset_seen && !ack_seen && !drain;

  // transfer state and bus response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      hrdata       <= 32'd0;
      status_write <= 1'b0;
      req          <= 1'b0;
      drain        <= 1'b1;
    end else begin
      hrdata       <= 32'd0;
      status_write <= 1'b0;

      if (drain && !ack_seen && !busy_seen) begin
        drain <= 1'b0;
      end

      case (state)
        STATE_IDLE,
        STATE_ERROR_LAST: begin
          state <= STATE_IDLE;
          if (address_phase) begin
            if (!size_ok) begin
              state <= STATE_ERROR_FIRST;
            end else if (is_status) begin
              status_write <= hwrite;
              if (!hwrite) begin
                hrdata <= status_value;
              end
            end else if (reset_seen) begin
              state <= STATE_ERROR_FIRST;
            end else begin
              state <= STATE_WAIT;
            end
          end
        end

        STATE_WAIT: begin
          if (reset_seen) begin
            state <= STATE_ERROR_FIRST;
          end else if (launch) begin
            state <= STATE_REQUEST;
            req   <= 1'b1;
          end
        end

        STATE_REQUEST: begin
          // A packet reset seen before the acknowledge wins: the access may or
          // may not have been applied, and the packet side must go idle first.
          if (reset_seen) begin
            state <= STATE_ERROR_FIRST;
            req   <= 1'b0;
            drain <= 1'b1;
          end else if (ack_seen) begin
            req <= 1'b0;
            if (ack_error) begin
              state <= STATE_ERROR_FIRST;
            end else begin
              state <= STATE_IDLE;
              if (!command_write) begin
                hrdata <= ack_rdata;
              end
            end
          end
        end

        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_LAST;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign hreadyout = (state == STATE_IDLE) || (state == STATE_ERROR_LAST);
  assign hresp     = (state == STATE_ERROR_FIRST) || (state == STATE_ERROR_LAST);

  // transfer held for the packet domain
  always_ff @(posedge clk) begin
    if (address_phase) begin
      command_write <= hwrite;
      command_addr  <= haddr;
    end
  end

  // These flops have no reset, so that a request already taken by the packet
  // side still sees its own address and data if the fabric resets meanwhile.
  always_ff @(posedge clk) begin
    if (launch) begin
      req_write <= command_write;
      req_addr  <= command_addr;
      req_wdata <= hwdata;
    end
  end

  // STATUS, write 1 to clear bit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_was_reset <= 1'b0;
    end else begin
      packet_was_reset <= was_reset_next;
    end
  end

  // protocol checks
  property request_held;
    @(posedge clk) req && $past(req) |-> $stable(req_addr) && $stable(req_wdata) && $stable(req_write);
  endproperty

  property request_after_ack_low;
    @(posedge clk) $rose(req) |-> !$past(ack_seen);
  endproperty

  property wait_holds_bus;
    @(posedge clk) !hreadyout |-> !hready;
  endproperty

  property read_data_only_on_okay;
    @(posedge clk) (hrdata != 32'd0) |-> hreadyout && !hresp;
  endproperty

  assert property (request_held);
  assert property (request_after_ack_low);
  assert property (wait_holds_bus);
  assert property (read_data_only_on_okay);

endmodule
