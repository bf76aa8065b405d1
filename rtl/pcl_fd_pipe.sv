// Frame-data bus stages, one in the west and one in the east lane channel.
module pcl_fd_pipe (
  input  logic         clk,
  input  logic [287:0] fd_in,
  output logic [287:0] fd_out
);

  logic [287:0] west_stage;

  // No reset, so that a packet-domain reset never disturbs the switch's bus.
  always_ff @(posedge clk) begin
    west_stage <= fd_in;
    fd_out     <= west_stage;
  end

endmodule
