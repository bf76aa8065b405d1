// Frame-data bus driver and checker of the Cressida-PCL testbench
`timescale 1ns/1ps

module pcl_tb_fd (
  input  logic         pkt_clk,
  input  logic         enable,
  input  logic [63:0]  seed,
  output logic [287:0] fd_in,
  input  logic [287:0] fd_out
);

  logic [287:0] history [0:1];
  logic [1:0]   history_valid;
  logic [63:0]  random_state;
  int           errors;
  longint       checked;

  initial begin
    fd_in = '0;
    history_valid = '0;
    errors = 0;
    checked = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
  end

  function automatic logic [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // fd_out at this edge must equal fd_in of two edges back
  always @(negedge pkt_clk) begin
    if (enable) begin
      if (history_valid == 2'b11) begin
        checked++;
        if (fd_out !== history[1]) begin
          errors++;
          if (errors <= 5)
            $display("ERROR: %0.1f ns fd_out 0x%072h, expected 0x%072h", $realtime, fd_out, history[1]);
        end
      end
      history[1] = history[0];
      history[0] = 288'({random64(), random64(), random64(), random64(), random64()});
      history_valid = {history_valid[0], 1'b1};
      fd_in = history[0];
    end else begin
      random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      history_valid = '0;
    end
  end

endmodule
