// Luma edge filter

module luma_edge_filter #(
  parameter int LATENCY = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic [639:0] lines_in,
  input  logic [63:0]  param_in,
  output logic         valid_out,
  output logic [639:0] lines_out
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

  // Sums behind delta0 and delta1, with a bias that folds in a clipping bound
  function automatic logic signed [15:0] delta0_sum(input logic [9:0] p1, input logic [9:0] p0,
                                                    input logic [9:0] q0, input logic [9:0] q1,
                                                    input logic signed [15:0] bias);
    delta0_sum = (16'(q0) << 2) - (16'(p0) << 2) + 16'(p1) - 16'(q1) + bias;
  endfunction

  function automatic logic signed [15:0] delta1_sum(input logic [9:0] x2, input logic [9:0] x1,
                                                    input logic [9:0] x0, input logic [9:0] y0,
                                                    input logic [9:0] y1, input logic signed [15:0] bias);
    delta1_sum = (16'(x2) << 1) + 16'(x2) + (16'(x0) << 1) + 16'(x0) + (16'(y0) << 1) + 16'(y0)
                 - (16'(x1) << 3) - 16'(y1) + bias;
  endfunction

  // Clip a delta to +-limit, given the signs of the sum against both bounds
  function automatic logic signed [6:0] clip_delta(input logic signed [10:0] delta, input logic signed [6:0] limit,
                                                   input logic above, input logic below);
    if (above) begin
      clip_delta = limit;
    end else if (below) begin
      clip_delta = -limit;
    end else begin
      clip_delta = 7'(delta);
    end
  endfunction

  // Transfers with no enabled segment leave both stage clocks off and raise no valid_out.
  // The caller keeps its own copy of the lines in that case.
  logic any_enabled;

  assign any_enabled = param_in[0] || param_in[32];

  // Decide stage: line tests, raw deltas and the signs against their clipping bounds
  // A delta is clipped to +-c1 (delta1) or +-c0 (delta0), where c0 is c1, c1 + 2 or c1 + 4 by the number of
  // flat sides. The sign of the sum against each bound is found here, and the apply stage only selects.
  logic [79:0]        decide_samples [8];
  logic               decide_filter [8];
  logic               decide_strong [8];
  logic               decide_ap [8];
  logic               decide_aq [8];
  logic               decide_full_p [8];
  logic               decide_full_q [8];
  logic signed [10:0] decide_delta0 [8];
  logic signed [10:0] decide_delta1_p [8];
  logic signed [10:0] decide_delta1_q [8];
  logic [2:0]         decide_delta0_above [8];
  logic [2:0]         decide_delta0_below [8];
  logic [1:0]         decide_delta1_p_clip [8];
  logic [1:0]         decide_delta1_q_clip [8];
  logic signed [6:0]  decide_limit [2][3];

  // Form the clipping bounds of each segment
  // The tc limits are at most 54, so a bound fits in 7 bits.
  for (genvar s = 0; s < 2; s++) begin : g_limit
    for (genvar k = 0; k < 3; k++) begin : g_step
      assign decide_limit[s][k] = 7'(param_in[32*s+4 +: 8]) + 7'(2 * k);
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_decide
    logic [31:0]        param;
    logic [9:0]         p2, p1, p0, q0, q1, q2;
    logic [9:0]         alpha;
    logic [9:0]         beta;
    logic [2:0]         bs;
    logic [7:0]         c1;
    logic               near;
    logic signed [15:0] sum0;
    logic signed [15:0] sum1_p;
    logic signed [15:0] sum1_q;
    logic signed [15:0] above_p;
    logic signed [15:0] below_p;
    logic signed [15:0] above_q;
    logic signed [15:0] below_q;

    assign param = param_in[32*(l/4) +: 32];
    assign bs = param[3:1];
    assign c1 = param[11:4];
    assign beta = param[21:12];
    assign alpha = param[31:22];

    assign p2 = lines_in[10*(8*l+1) +: 10];
    assign p1 = lines_in[10*(8*l+2) +: 10];
    assign p0 = lines_in[10*(8*l+3) +: 10];
    assign q0 = lines_in[10*(8*l+4) +: 10];
    assign q1 = lines_in[10*(8*l+5) +: 10];
    assign q2 = lines_in[10*(8*l+6) +: 10];

    // Test the line
    assign decide_ap[l] = closer_than(p2, p0, beta);
    assign decide_aq[l] = closer_than(q2, q0, beta);
    assign near = closer_than(p0, q0, {2'b00, alpha[9:2]} + 10'd2);

    assign decide_filter[l] = param[0] && (bs != 3'd0) && closer_than(p0, q0, alpha)
                              && closer_than(p1, p0, beta) && closer_than(q1, q0, beta);
    assign decide_strong[l] = (bs == BS_INTRA_STRONG);
    assign decide_full_p[l] = decide_ap[l] && near;
    assign decide_full_q[l] = decide_aq[l] && near;
    assign decide_samples[l] = lines_in[80*l +: 80];

    // Form the raw deltas
    assign sum0 = delta0_sum(p1, p0, q0, q1, 16'sd4);
    assign sum1_p = delta1_sum(p2, p1, p0, q0, q1, 16'sd0);
    assign sum1_q = delta1_sum(q2, q1, q0, p0, p1, 16'sd0);
    assign decide_delta0[l] = 11'(sum0 >>> 3);
    assign decide_delta1_p[l] = 11'(sum1_p >>> 4);
    assign decide_delta1_q[l] = 11'(sum1_q >>> 4);

    // Compare each sum with its clipping bounds
    // floor(sum / 8) > c is tested as sum - 8 (c + 1) >= 0, and floor(sum / 8) < -c as sum + 8 c < 0.
    for (genvar k = 0; k < 3; k++) begin : g_step
      logic [7:0]         limit;
      logic signed [15:0] above;
      logic signed [15:0] below;

      assign limit = c1 + 8'(2 * k);
      assign above = delta0_sum(p1, p0, q0, q1, 16'sd4 - (16'(limit) << 3) - 16'sd8);
      assign below = delta0_sum(p1, p0, q0, q1, 16'sd4 + (16'(limit) << 3));
      assign decide_delta0_above[l][k] = !above[15];
      assign decide_delta0_below[l][k] = below[15];
    end

    assign above_p = delta1_sum(p2, p1, p0, q0, q1, -(16'(c1) << 4) - 16'sd16);
    assign below_p = delta1_sum(p2, p1, p0, q0, q1, 16'(c1) << 4);
    assign above_q = delta1_sum(q2, q1, q0, p0, p1, -(16'(c1) << 4) - 16'sd16);
    assign below_q = delta1_sum(q2, q1, q0, p0, p1, 16'(c1) << 4);
    assign decide_delta1_p_clip[l] = {!above_p[15], below_p[15]};
    assign decide_delta1_q_clip[l] = {!above_q[15], below_q[15]};
  end

  // Hold the decide stage
  // LATENCY may be 1 or 2. With 1 the decide logic feeds the output register directly.
  logic [79:0]        apply_samples [8];
  logic               apply_filter [8];
  logic               apply_strong [8];
  logic               apply_ap [8];
  logic               apply_aq [8];
  logic               apply_full_p [8];
  logic               apply_full_q [8];
  logic signed [10:0] apply_delta0 [8];
  logic signed [10:0] apply_delta1_p [8];
  logic signed [10:0] apply_delta1_q [8];
  logic [2:0]         apply_delta0_above [8];
  logic [2:0]         apply_delta0_below [8];
  logic [1:0]         apply_delta1_p_clip [8];
  logic [1:0]         apply_delta1_q_clip [8];
  logic signed [6:0]  apply_limit [2][3];
  logic               apply_valid;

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
        apply_ap[l] <= decide_ap[l];
        apply_aq[l] <= decide_aq[l];
        apply_full_p[l] <= decide_full_p[l];
        apply_full_q[l] <= decide_full_q[l];
        apply_delta0[l] <= decide_delta0[l];
        apply_delta1_p[l] <= decide_delta1_p[l];
        apply_delta1_q[l] <= decide_delta1_q[l];
        apply_delta0_above[l] <= decide_delta0_above[l];
        apply_delta0_below[l] <= decide_delta0_below[l];
        apply_delta1_p_clip[l] <= decide_delta1_p_clip[l];
        apply_delta1_q_clip[l] <= decide_delta1_q_clip[l];
      end
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 3; k++) begin
          apply_limit[s][k] <= decide_limit[s][k];
        end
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
      assign apply_ap[l] = decide_ap[l];
      assign apply_aq[l] = decide_aq[l];
      assign apply_full_p[l] = decide_full_p[l];
      assign apply_full_q[l] = decide_full_q[l];
      assign apply_delta0[l] = decide_delta0[l];
      assign apply_delta1_p[l] = decide_delta1_p[l];
      assign apply_delta1_q[l] = decide_delta1_q[l];
      assign apply_delta0_above[l] = decide_delta0_above[l];
      assign apply_delta0_below[l] = decide_delta0_below[l];
      assign apply_delta1_p_clip[l] = decide_delta1_p_clip[l];
      assign apply_delta1_q_clip[l] = decide_delta1_q_clip[l];
    end
    for (genvar s = 0; s < 2; s++) begin : g_segment
      for (genvar k = 0; k < 3; k++) begin : g_step
        assign apply_limit[s][k] = decide_limit[s][k];
      end
    end
    assign apply_valid = valid_in && any_enabled;
  end

  // Apply stage: normal and strong filters
  logic [639:0] lines_next;

  for (genvar l = 0; l < 8; l++) begin : g_apply
    logic [9:0]        p3, p2, p1, p0, q0, q1, q2, q3;
    logic [1:0]        flat_sides;
    logic signed [6:0] delta0;
    logic signed [6:0] delta1_p;
    logic signed [6:0] delta1_q;
    logic [12:0]       full_p0, full_p1, full_p2;
    logic [12:0]       full_q0, full_q1, full_q2;
    logic [11:0]       short_p0, short_q0;
    logic [79:0]       normal_line;
    logic [79:0]       strong_line;

    assign p3 = apply_samples[l][0  +: 10];
    assign p2 = apply_samples[l][10 +: 10];
    assign p1 = apply_samples[l][20 +: 10];
    assign p0 = apply_samples[l][30 +: 10];
    assign q0 = apply_samples[l][40 +: 10];
    assign q1 = apply_samples[l][50 +: 10];
    assign q2 = apply_samples[l][60 +: 10];
    assign q3 = apply_samples[l][70 +: 10];

    // Clip the deltas
    // A p1 or q1 delta is forced to zero where its side is not flat, which leaves the sample unchanged.
    assign flat_sides = 2'(apply_ap[l]) + 2'(apply_aq[l]);
    assign delta0 = clip_delta(apply_delta0[l], apply_limit[l/4][flat_sides],
                               apply_delta0_above[l][flat_sides], apply_delta0_below[l][flat_sides]);
    assign delta1_p = apply_ap[l] ? clip_delta(apply_delta1_p[l], apply_limit[l/4][0],
                                               apply_delta1_p_clip[l][1], apply_delta1_p_clip[l][0]) : 7'sd0;
    assign delta1_q = apply_aq[l] ? clip_delta(apply_delta1_q[l], apply_limit[l/4][0],
                                               apply_delta1_q_clip[l][1], apply_delta1_q_clip[l][0]) : 7'sd0;

    // Normal filter
    assign normal_line[0  +: 10] = p3;
    assign normal_line[10 +: 10] = p2;
    assign normal_line[20 +: 10] = clip_sample(signed'({2'b0, p1}) + 12'(delta1_p));
    assign normal_line[30 +: 10] = clip_sample(signed'({2'b0, p0}) + 12'(delta0));
    assign normal_line[40 +: 10] = clip_sample(signed'({2'b0, q0}) - 12'(delta0));
    assign normal_line[50 +: 10] = clip_sample(signed'({2'b0, q1}) + 12'(delta1_q));
    assign normal_line[60 +: 10] = q2;
    assign normal_line[70 +: 10] = q3;

    // Strong filter, with the short form where the side is not flat
    assign full_p0 = (13'(p2) + (13'(p1) << 1) + (13'(p0) << 1) + (13'(q0) << 1) + 13'(q1) + 13'd4) >> 3;
    assign full_p1 = (13'(p2) + 13'(p1) + 13'(p0) + 13'(q0) + 13'd2) >> 2;
    assign full_p2 = ((13'(p3) << 1) + (13'(p2) << 1) + 13'(p2) + 13'(p1) + 13'(p0) + 13'(q0) + 13'd4) >> 3;
    assign full_q0 = (13'(q2) + (13'(q1) << 1) + (13'(q0) << 1) + (13'(p0) << 1) + 13'(p1) + 13'd4) >> 3;
    assign full_q1 = (13'(q2) + 13'(q1) + 13'(q0) + 13'(p0) + 13'd2) >> 2;
    assign full_q2 = ((13'(q3) << 1) + (13'(q2) << 1) + 13'(q2) + 13'(q1) + 13'(q0) + 13'(p0) + 13'd4) >> 3;
    assign short_p0 = ((12'(p1) << 1) + 12'(p0) + 12'(q1) + 12'd2) >> 2;
    assign short_q0 = ((12'(q1) << 1) + 12'(q0) + 12'(p1) + 12'd2) >> 2;

    assign strong_line[0  +: 10] = p3;
    assign strong_line[10 +: 10] = apply_full_p[l] ? full_p2[9:0] : p2;
    assign strong_line[20 +: 10] = apply_full_p[l] ? full_p1[9:0] : p1;
    assign strong_line[30 +: 10] = apply_full_p[l] ? full_p0[9:0] : short_p0[9:0];
    assign strong_line[40 +: 10] = apply_full_q[l] ? full_q0[9:0] : short_q0[9:0];
    assign strong_line[50 +: 10] = apply_full_q[l] ? full_q1[9:0] : q1;
    assign strong_line[60 +: 10] = apply_full_q[l] ? full_q2[9:0] : q2;
    assign strong_line[70 +: 10] = q3;

    // Select the line result
    assign lines_next[80*l +: 80] = !apply_filter[l] ? apply_samples[l]
                                  : apply_strong[l]  ? strong_line
                                  : normal_line;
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
