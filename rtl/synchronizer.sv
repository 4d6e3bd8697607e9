// Level synchronizer

module synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage_q;

  // Sample the asynchronous input
  // The first stage has no reset so that nothing but the flop sits on the crossing path.
  always_ff @(posedge clk) begin
    stage_q[0] <= d;
  end

  // Shift through the later stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q[STAGES-1:1] <= '0;
    end else begin
      stage_q[STAGES-1:1] <= stage_q[STAGES-2:0];
    end
  end

  assign q = stage_q[STAGES-1];

endmodule
