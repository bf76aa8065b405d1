// 32-bit event counter, split in two halves so that no carry runs the full width.
module pcl_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_event,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // low_full is kept one edge ahead, so the upper half steps at the same
  // edge at which the lower half wraps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low      <= '0;
      high     <= '0;
      low_full <= 1'b0;
    end else if (count_event) begin
      low      <= low + 16'd1;
      low_full <= (low == 16'hFFFE);
      if (low_full) begin
        high <= high + 16'd1;
      end
    end
  end

  assign count = {high, low};

endmodule
