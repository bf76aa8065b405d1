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

endmodule
