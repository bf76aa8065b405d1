// Cut of a cut-tree node: a field of contiguous key bits, masked to the node's width.
module pcl_node_cut #(
  parameter int MAX_WIDTH = 8
) (
  input  logic [245:0] key,
  input  logic [7:0]   offset,
  input  logic [3:0]   width,
  output logic [8:0]   cut
);

  logic [8:0] field;
  logic [8:0] mask;

  // We shift by the high offset bits first, so that each step keeps only the
  // bits that the later steps can still bring down into the field. Key bits
  // from 246 up are zero, which also covers the bits above 255.
  always_comb begin
    logic [263:0] window;

    window = 264'(key);
    for (int step = 7; step >= 0; step--) begin
      if (offset[step]) begin
        window = window >> (1 << step);
      end
    end
    field = window[8:0];
  end

  // A wider width reads as the maximum.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      mask[i] = (i < MAX_WIDTH) && (width > 4'(i));
    end
  end

  assign cut = field & mask;

endmodule
