// Sample output link

module sample_link_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [81:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [81:0] out_data
);

  logic        valid_q;
  logic        ready_q;
  logic [81:0] head_q;
  logic [81:0] spare_q;
  logic        push;
  logic        pop;
  logic        full_next;

  // Drive the handshake
  // The synchronized reset gates valid directly so that no beat is offered in the cycle before the reset reaches the flops.
  assign in_ready = ready_q;
  assign out_valid = valid_q && rst_n;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  // Hold the two flags low while no beat is offered
  // The data registers have no reset, so without this the last flag would be unknown at the port after power-up.
  assign out_data = {head_q[81] && out_valid, head_q[80] && out_valid, head_q[79:0]};

  // Track the occupancy
  // The pair {valid_q, ready_q} is 01 when empty, 11 with one beat, 10 when full and 00 in reset.
  assign full_next = !pop && valid_q && (!ready_q || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= push || (valid_q && !(pop && ready_q));
      ready_q <= !full_next;
    end
  end

  // Move the data
  always_ff @(posedge clk) begin
    if (push && (!valid_q || pop)) begin
      head_q <= in_data;
    end else if (pop && !ready_q) begin
      head_q <= spare_q;
    end
  end

  always_ff @(posedge clk) begin
    if (push && valid_q && !pop) begin
      spare_q <= in_data;
    end
  end

endmodule
