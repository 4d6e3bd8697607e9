// Chroma edge filter

module chroma_edge_filter #(
  parameter int LATENCY = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic [319:0] lines_in,
  input  logic [127:0] param_in,
  output logic         valid_out,
  output logic [319:0] lines_out
);

  localparam logic [2:0] BS_INTRA_STRONG = 3'd4;

  // Test |a - b| < limit from two signs, without forming the absolute value
  function automatic logic closer_than(input logic [9:0] a, input logic [9:0] b, input logic [9:0] limit);
    logic signed [11:0] up;
    logic signed [11:0] down;
    up = 12'(a) - 12'(b) - 12'(limit);
    down = 12'(b) - 12'(a) - 12'(limit);
    closer_than = up[11] && down[11];
  endfunction

  // Clip to the 10-bit sample range
  function automatic logic [9:0] clip_sample(input logic signed [11:0] value);
    if (value < 12'sd0) begin
      clip_sample = 10'd0;
    end else if (value > 12'sd1023) begin
      clip_sample = 10'd1023;
    end else begin
      clip_sample = value[9:0];
    end
  endfunction

  // Sum behind delta0, with a bias that folds in a clipping bound
  function automatic logic signed [15:0] delta0_sum(input logic [9:0] p1, input logic [9:0] p0,
                                                    input logic [9:0] q0, input logic [9:0] q1,
                                                    input logic signed [15:0] bias);
    delta0_sum = (16'(q0) << 2) - (16'(p0) << 2) + 16'(p1) - 16'(q1) + bias;
  endfunction

  // Transfers with no enabled segment leave both stage clocks off and raise no valid_out.
  // The caller keeps its own copy of the lines in that case.
  logic any_enabled;

  assign any_enabled = param_in[0] || param_in[32] || param_in[64] || param_in[96];

  // Decide stage: line tests, raw delta and the signs against its clipping bounds
  // The chroma tc is at most 52, so the clipped delta fits in 7 bits, and so does the raw delta wherever no bound
  // clips it. The apply stage selects between the raw delta and the bounds.
  logic [39:0]       decide_samples [8];
  logic              decide_filter [8];
  logic              decide_strong [8];
  logic signed [6:0] decide_delta0 [8];
  logic              decide_above [8];
  logic              decide_below [8];
  logic signed [6:0] decide_limit [4];

  for (genvar s = 0; s < 4; s++) begin : g_limit
    assign decide_limit[s] = 7'(param_in[32*s+4 +: 8]);
  end

  for (genvar l = 0; l < 8; l++) begin : g_decide
    logic [31:0]        param;
    logic [9:0]         p1, p0, q0, q1;
    logic [9:0]         alpha;
    logic [9:0]         beta;
    logic [2:0]         bs;
    logic [7:0]         tc;
    logic signed [15:0] above;
    logic signed [15:0] below;
    logic signed [15:0] sum0;

    assign param = param_in[32*(l/2) +: 32];
    assign bs = param[3:1];
    assign tc = param[11:4];
    assign beta = param[21:12];
    assign alpha = param[31:22];

    assign p1 = lines_in[10*(4*l)   +: 10];
    assign p0 = lines_in[10*(4*l+1) +: 10];
    assign q0 = lines_in[10*(4*l+2) +: 10];
    assign q1 = lines_in[10*(4*l+3) +: 10];

    // Test the line
    assign decide_filter[l] = param[0] && (bs != 3'd0) && closer_than(p0, q0, alpha)
                              && closer_than(p1, p0, beta) && closer_than(q1, q0, beta);
    assign decide_strong[l] = (bs == BS_INTRA_STRONG);
    assign decide_samples[l] = lines_in[40*l +: 40];

    // Form the delta and compare its sum with both clipping bounds in parallel
    // floor(sum / 8) > tc is tested as sum - 8 (tc + 1) >= 0, and floor(sum / 8) < -tc as sum + 8 tc < 0.
    assign sum0 = delta0_sum(p1, p0, q0, q1, 16'sd4);
    assign above = delta0_sum(p1, p0, q0, q1, 16'sd4 - (16'(tc) << 3) - 16'sd8);
    assign below = delta0_sum(p1, p0, q0, q1, 16'sd4 + (16'(tc) << 3));
    assign decide_delta0[l] = 7'(sum0 >>> 3);
    assign decide_above[l] = !above[15];
    assign decide_below[l] = below[15];
  end

  // Hold the decide stage
  // LATENCY may be 1 or 2. With 1 the decide logic feeds the output register directly.
  logic [39:0]       apply_samples [8];
  logic              apply_filter [8];
  logic              apply_strong [8];
  logic signed [6:0] apply_delta0 [8];
  logic              apply_above [8];
  logic              apply_below [8];
  logic signed [6:0] apply_limit [4];
  logic              apply_valid;

  if (LATENCY == 2) begin : g_decide_register
    logic decide_clk;

    clock_gate u_decide_gate (
      .clk         (clk),
      .enable      ((valid_in && any_enabled) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (decide_clk)
    );

    always_ff @(posedge decide_clk) begin
      for (int l = 0; l < 8; l++) begin
        apply_samples[l] <= decide_samples[l];
        apply_filter[l] <= decide_filter[l];
        apply_strong[l] <= decide_strong[l];
        apply_delta0[l] <= decide_delta0[l];
        apply_above[l] <= decide_above[l];
        apply_below[l] <= decide_below[l];
      end
      for (int s = 0; s < 4; s++) begin
        apply_limit[s] <= decide_limit[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        apply_valid <= 1'b0;
      end else begin
        apply_valid <= valid_in && any_enabled;
      end
    end
  end else begin : g_decide_direct
    for (genvar l = 0; l < 8; l++) begin : g_line
      assign apply_samples[l] = decide_samples[l];
      assign apply_filter[l] = decide_filter[l];
      assign apply_strong[l] = decide_strong[l];
      assign apply_delta0[l] = decide_delta0[l];
      assign apply_above[l] = decide_above[l];
      assign apply_below[l] = decide_below[l];
    end
    for (genvar s = 0; s < 4; s++) begin : g_segment
      assign apply_limit[s] = decide_limit[s];
    end
    assign apply_valid = valid_in && any_enabled;
  end

  // Apply stage: normal and strong filters
  logic [319:0] lines_next;

  for (genvar l = 0; l < 8; l++) begin : g_apply
    logic [9:0]        p1, p0, q0, q1;
    logic signed [6:0] delta0;
    logic [9:0]        normal_p0, normal_q0;
    logic [11:0]       strong_p0, strong_q0;

    assign p1 = apply_samples[l][0  +: 10];
    assign p0 = apply_samples[l][10 +: 10];
    assign q0 = apply_samples[l][20 +: 10];
    assign q1 = apply_samples[l][30 +: 10];

    // Clip the delta, then apply the normal filter
    assign delta0 = apply_above[l] ? apply_limit[l/2]
                  : apply_below[l] ? -apply_limit[l/2]
                  : apply_delta0[l];
    assign normal_p0 = clip_sample(signed'({2'b0, p0}) + 12'(delta0));
    assign normal_q0 = clip_sample(signed'({2'b0, q0}) - 12'(delta0));

    // Strong filter
    assign strong_p0 = ((12'(p1) << 1) + 12'(p0) + 12'(q1) + 12'd2) >> 2;
    assign strong_q0 = ((12'(q1) << 1) + 12'(q0) + 12'(p1) + 12'd2) >> 2;

    // Select the line result
    assign lines_next[40*l +: 40] = !apply_filter[l] ? apply_samples[l]
                                  : apply_strong[l]  ? {q1, strong_q0[9:0], strong_p0[9:0], p1}
                                  : {q1, normal_q0, normal_p0, p1};
  end

  // Register the output
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (apply_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    lines_out <= lines_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= apply_valid;
    end
  end

endmodule
