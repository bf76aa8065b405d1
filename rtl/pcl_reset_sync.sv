// Samples an asynchronous reset with two flops, so that the domain enters and
// leaves reset in step with its clock. Scan test takes the pin directly.
module pcl_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first  <= rst_n_in;
    second <= first;
  end

  assign rst_n_out = test_mode ? rst_n_in : second;

endmodule
