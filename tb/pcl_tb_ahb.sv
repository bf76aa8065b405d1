// AHB-Lite master and bus checker of the Cressida-PCL testbench
`timescale 1ns/1ps

module pcl_tb_ahb
  import pcl_tb_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        hsel,
  output logic [16:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  typedef struct {
    int          id;
    logic        select;
    logic [16:0] address;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          expect_resp;
    logic        check_data;
    logic [31:0] rdata_expect;
    string       name;
  } request_t;

  localparam int MAX_WAIT = 400;
  localparam real FAB_HALF_PERIOD = 6.25;

  request_t queue [$];
  request_t bus_request;
  request_t data_request;
  logic     bus_active;
  logic     data_active;
  logic     data_started;
  logic     error_first;
  int       wait_count;
  int       next_id;
  int       errors;
  int       relax_below;

  // results by request id
  int       result_resp [int];
  logic [31:0] result_rdata [int];
  int       result_waits [int];
  realtime  result_address_time [int];
  realtime  result_end_time [int];

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    bus_active = 1'b0;
    data_active = 1'b0;
    data_started = 1'b0;
    error_first = 1'b0;
    wait_count = 0;
    next_id = 0;
    errors = 0;
    relax_below = 0;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR: %0.1f ns ahb: %s", $realtime, text);
  endfunction

  function automatic void finish_request(request_t request, int resp, logic [31:0] rdata, int waits);
    result_resp[request.id] = resp;
    result_rdata[request.id] = rdata;
    result_waits[request.id] = waits;
    result_end_time[request.id] = $realtime;
    if (resp == RESP_ABANDONED || request.trans == HTRANS_IDLE || request.trans == HTRANS_BUSY || !request.select)
      return;
    if (request.id < relax_below) return;
    if (request.expect_resp != RESP_ANY && resp != request.expect_resp)
      fail($sformatf("%s at 0x%05h answered %s, expected %s", request.name, request.address,
                     resp == RESP_OKAY ? "OKAY" : "ERROR",
                     request.expect_resp == RESP_OKAY ? "OKAY" : "ERROR"));
    if (resp == RESP_OKAY && !request.write && request.check_data && rdata !== request.rdata_expect)
      fail($sformatf("%s at 0x%05h read 0x%08h, expected 0x%08h", request.name, request.address,
                     rdata, request.rdata_expect));
  endfunction

  function automatic void drive_bus(request_t request);
    hsel = request.select;
    haddr = request.address;
    htrans = request.trans;
    hwrite = request.write;
    hsize = request.size;
  endfunction

  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
  endfunction

  // engine and checker: everything at the falling edge, so the bus settles half a cycle before the slave samples it
  always @(negedge fab_clk) begin
    logic ready, resp_now;
    logic [31:0] rdata_now;
    ready = hreadyout;
    resp_now = hresp;
    rdata_now = hrdata;

    if (fab_rst_n !== 1'b1) begin
      if (data_active) finish_request(data_request, RESP_ABANDONED, '0, wait_count);
      if (bus_active) finish_request(bus_request, RESP_ABANDONED, '0, 0);
      data_active = 1'b0;
      bus_active = 1'b0;
      data_started = 1'b0;
      error_first = 1'b0;
      drive_idle();
      if ((ready !== 1'b1 || resp_now !== 1'b0))
        fail($sformatf("slave not idle in reset (hreadyout %b hresp %b)", ready, resp_now));
      if (rdata_now !== '0)
        fail($sformatf("hrdata 0x%08h in reset", rdata_now));
    end else begin
      // new data phase and next address
      if (data_started) begin
        data_started = 1'b0;
        hwdata = data_active ? data_request.wdata : '0;
      end
      if (!bus_active && queue.size() > 0) begin
        bus_request = queue.pop_front();
        bus_active = 1'b1;
        drive_bus(bus_request);
      end else if (!bus_active) begin
        drive_idle();
      end

      // response checks
      if (ready !== 1'b0 && ready !== 1'b1) fail("hreadyout unknown");
      if (resp_now !== 1'b0 && resp_now !== 1'b1) fail("hresp unknown");
      if (!(data_active && data_request.select && !data_request.write && ready === 1'b1 && resp_now === 1'b0) &&
          rdata_now !== '0)
        fail($sformatf("hrdata 0x%08h outside the last cycle of an OKAY read", rdata_now));

      if (data_active && data_request.select &&
          (data_request.trans == HTRANS_NONSEQ || data_request.trans == HTRANS_SEQ)) begin
        if (error_first) begin
          if (!(resp_now === 1'b1 && ready === 1'b1))
            fail($sformatf("%s: second ERROR cycle has hresp %b hreadyout %b", data_request.name, resp_now, ready));
        end else if (resp_now === 1'b1 && ready === 1'b1) begin
          fail($sformatf("%s: one-cycle ERROR", data_request.name));
        end
      end else begin
        if (ready !== 1'b1 || resp_now !== 1'b0)
          fail($sformatf("no transfer in data phase, hreadyout %b hresp %b", ready, resp_now));
      end

      if (ready === 1'b1) begin
        if (data_active)
          finish_request(data_request, error_first || resp_now === 1'b1 ? RESP_ERROR : RESP_OKAY,
                         rdata_now, wait_count);
        error_first = 1'b0;
        wait_count = 0;
        data_active = bus_active;
        data_request = bus_request;
        if (bus_active) begin
          result_address_time[bus_request.id] = $realtime + FAB_HALF_PERIOD;
          data_started = 1'b1;
        end
        bus_active = 1'b0;
      end else begin
        if (data_active && resp_now === 1'b1) error_first = 1'b1;
        wait_count++;
        if (wait_count == MAX_WAIT)
          fail($sformatf("%s at 0x%05h still waiting after %0d cycles", data_request.name,
                         data_request.address, MAX_WAIT));
      end
    end
  end

  // requests
  function automatic int push(logic [16:0] address, logic write, logic [31:0] wdata, int expect_resp,
                              logic check_data, logic [31:0] rdata_expect, string name,
                              logic [1:0] trans = HTRANS_NONSEQ, logic [2:0] size = 3'd2,
                              logic select = 1'b1);
    request_t request;
    request.id = next_id++;
    request.select = select;
    request.address = address;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.wdata = wdata;
    request.expect_resp = expect_resp;
    request.check_data = check_data;
    request.rdata_expect = rdata_expect;
    request.name = name;
    queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_done(int id);
    while (!result_resp.exists(id)) @(negedge fab_clk);
  endtask

  task automatic wait_address(int id);
    while (!result_address_time.exists(id) && !result_resp.exists(id)) @(negedge fab_clk);
  endtask

  function automatic logic idle();
    return queue.size() == 0 && !bus_active && !data_active;
  endfunction

endmodule
