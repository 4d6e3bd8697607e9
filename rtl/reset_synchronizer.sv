// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage_q;

  // Sample the reset pin
  // Assertion and release both take two edges because the flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage_q[0] <= rst_n_in;
    stage_q[1] <= stage_q[0];
  end

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage_q[1];

endmodule
