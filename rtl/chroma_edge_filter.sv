// Chroma edge filter

module chroma_edge_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic [319:0] lines_in,
  input  logic [127:0] param_in,
  input  logic         row_in,
  input  logic [319:0] row_lines_in,
  input  logic [23:0]  row_limit_in,
  input  logic         row_take_left_in,
  input  logic         row_take_right_in,
  output logic         valid_out,
  output logic [319:0] lines_out
);

  localparam logic [2:0] BS_INTRA_STRONG = 3'd4;

  // Test |d| < 4 k on a signed difference
  // A negative difference is complemented, which is its magnitude less one, so its bound drops to k - 1 where
  // the two low bits are zero. Only the quarter of the magnitude is compared.
  function automatic logic inside_quarter(input logic signed [10:0] difference, input logic [7:0] quarter,
                                          input logic signed [8:0] quarter_less);
    logic [9:0]        magnitude;
    logic signed [8:0] bound;
    magnitude = difference[9:0] ^ {10{difference[10]}};
    bound = (difference[10] && (difference[1:0] == 2'd0)) ? quarter_less : 9'(quarter);
    inside_quarter = !bound[8] && (magnitude[9:2] < bound[7:0]);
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

  // Clip a rising sample to 1023
  function automatic logic [9:0] clip_above(input logic signed [11:0] value);
    clip_above = (value > 12'sd1023) ? 10'd1023 : value[9:0];
  endfunction

  // Clip a falling sample to 0
  function automatic logic [9:0] clip_below(input logic signed [11:0] value);
    clip_below = (value < 12'sd0) ? 10'd0 : value[9:0];
  endfunction

  // Add three vectors in carry-save form
  function automatic logic [27:0] carry_save(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [13:0] sum;
    logic [13:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    carry_save = {carry, sum};
  endfunction

  // Clip a delta to +-limit
  // The magnitude of a negative delta is compared as its complement, against the limit less one.
  function automatic logic signed [6:0] clip_delta(input logic signed [10:0] delta, input logic [6:0] limit,
                                                   input logic signed [7:0] limit_less);
    logic [9:0]        magnitude;
    logic signed [7:0] bound;
    magnitude = delta[9:0] ^ {10{delta[10]}};
    bound = delta[10] ? limit_less : 8'(limit);
    if (bound[7] || (magnitude > 10'(bound[6:0]))) begin
      clip_delta = delta[10] ? -7'(limit) : 7'(limit);
    end else begin
      clip_delta = 7'(delta);
    end
  endfunction

  // Transfers with no enabled segment leave both stage clocks off and raise no valid_out.
  // The caller keeps its own copy of the lines in that case.
  logic any_enabled;
  logic addb_take;

  assign any_enabled = param_in[0] || param_in[32] || param_in[64] || param_in[96];
  assign addb_take = valid_in && any_enabled;

  // Track the halves of an ADDB transfer
  // The ADDB logic serves two segments a cycle. Lines 0 to 3 are decided from lines_in as the transfer comes,
  // and lines 4 to 7 in the next cycle from the sample registers, while lines 0 to 3 are applied.
  logic first_half;
  logic second_half;
  logic apply_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_half <= 1'b0;
      second_half <= 1'b0;
      apply_row <= 1'b0;
    end else begin
      first_half <= addb_take;
      second_half <= first_half;
      apply_row <= row_in;
    end
  end

  // Decide stage: line tests and the edge sum of two segments
  // A segment with bS 4 takes the strong filter, so its sum is the strong p0 sum instead of the normal
  // filter's delta, on the same adders and scaled to the same register bits. The chroma tc is at most 52, so
  // the delta clipped in the apply stage fits in 7 bits.
  logic [39:0]        apply_samples [8];
  logic [63:0]        held_param;
  logic [31:0]        decide_param [2];
  logic [39:0]        decide_lines [4];
  logic               decide_filter [4];
  logic               decide_strong [4];
  logic signed [10:0] decide_delta0 [4];
  logic [7:0]         decide_alpha [2];
  logic [8:0]         decide_alpha_less [2];
  logic [7:0]         decide_beta [2];
  logic [8:0]         decide_beta_less [2];

  // Form the bounds of each segment
  // The edge decision scales alpha and beta by 4, so the word carries their quarters (alpha in bits 31 to
  // 24, beta in bits 18 to 14) and zeros in the rest of their fields.
  for (genvar g = 0; g < 2; g++) begin : g_bound
    assign decide_param[g] = first_half ? held_param[32*g +: 32] : param_in[32*g +: 32];
    assign decide_alpha[g] = decide_param[g][31:24];
    assign decide_alpha_less[g] = 9'(decide_alpha[g]) - 9'd1;
    assign decide_beta[g] = 8'(decide_param[g][18:14]);
    assign decide_beta_less[g] = 9'(decide_beta[g]) - 9'd1;
  end

  for (genvar s = 0; s < 4; s++) begin : g_decide
    logic [31:0] param;
    logic [9:0]  p1, p0, q0, q1;
    logic [7:0]  alpha;
    logic [8:0]  alpha_less;
    logic [7:0]  beta;
    logic [8:0]  beta_less;
    logic [2:0]  bs;
    logic        strong_segment;
    logic [13:0] edge_operand [5];
    logic [13:0] edge_term;

    assign decide_lines[s] = first_half ? apply_samples[4+s] : lines_in[40*s +: 40];
    assign param = decide_param[s/2];
    assign bs = param[3:1];
    assign alpha = decide_alpha[s/2];
    assign alpha_less = decide_alpha_less[s/2];
    assign beta = decide_beta[s/2];
    assign beta_less = decide_beta_less[s/2];
    assign strong_segment = (bs == BS_INTRA_STRONG);

    assign p1 = decide_lines[s][0  +: 10];
    assign p0 = decide_lines[s][10 +: 10];
    assign q0 = decide_lines[s][20 +: 10];
    assign q1 = decide_lines[s][30 +: 10];

    // Test the line
    assign decide_filter[s] = param[0] && (bs != 3'd0) && inside_quarter(11'(p0) - 11'(q0), alpha, alpha_less)
                              && inside_quarter(11'(p1) - 11'(p0), beta, beta_less)
                              && inside_quarter(11'(q1) - 11'(q0), beta, beta_less);
    assign decide_strong[s] = strong_segment;

    // Form the sum
    // The normal filter's term is 4 q0 - 4 p0 + p1 - q1 + 4, with each subtrahend complemented and its 1
    // added in the constant, and the strong one 2 (2 p1 + p0 + q1 + 2).
    assign edge_operand[0] = strong_segment ? 14'(p1) << 2 : 14'(q0) << 2;
    assign edge_operand[1] = strong_segment ? 14'(p0) << 1 : ~(14'(p0) << 2);
    assign edge_operand[2] = strong_segment ? 14'd0 : 14'(p1);
    assign edge_operand[3] = strong_segment ? 14'(q1) << 1 : ~14'(q1);
    assign edge_operand[4] = strong_segment ? 14'd4 : 14'd6;
    assign edge_term = edge_operand[0] + edge_operand[1] + edge_operand[2] + edge_operand[3] + edge_operand[4];
    assign decide_delta0[s] = edge_term[13:3];
  end

  // Hold the samples
  // A transfer loads all eight lines, and in non-ADDB mode the row pass loads its picked lines every cycle,
  // without the decide logic. The words of segments 2 and 3 are held for the second half.
  logic [5:0] apply_row_limit [4];
  logic       apply_take_left;
  logic       apply_take_right;
  logic       sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (addb_take || row_in || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int l = 0; l < 8; l++) begin
      apply_samples[l] <= row_in ? row_lines_in[40*l +: 40] : lines_in[40*l +: 40];
    end
    for (int g = 0; g < 4; g++) begin
      apply_row_limit[g] <= row_limit_in[6*g +: 6];
    end
    apply_take_left <= row_take_left_in;
    apply_take_right <= row_take_right_in;
    held_param <= param_in[127:64];
  end

  // Hold the decide stage
  logic               apply_filter [4];
  logic               apply_strong [4];
  logic signed [10:0] apply_delta0 [4];
  logic [6:0]         apply_limit [2];
  logic [7:0]         apply_limit_less [2];
  logic               decide_clk;

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (addb_take || first_half || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    for (int s = 0; s < 4; s++) begin
      apply_filter[s] <= decide_filter[s];
      apply_strong[s] <= decide_strong[s];
      apply_delta0[s] <= decide_delta0[s];
    end
    for (int g = 0; g < 2; g++) begin
      apply_limit[g] <= 7'(decide_param[g][11:4]);
      apply_limit_less[g] <= 8'(7'(decide_param[g][11:4])) - 8'd1;
    end
  end

  // Apply stage: clipped delta and strong results of two segments
  logic signed [6:0] addb_delta0 [4];
  logic [9:0]        strong_p0 [4];
  logic [9:0]        strong_q0 [4];

  for (genvar s = 0; s < 4; s++) begin : g_segment
    logic [39:0] samples;
    logic [11:0] strong_sum;

    assign samples = second_half ? apply_samples[4+s] : apply_samples[s];

    // Clip the ADDB delta
    assign addb_delta0[s] = clip_delta(apply_delta0[s], apply_limit[s/2], apply_limit_less[s/2]);

    // Strong filter
    // The decide stage formed the strong p0.
    assign strong_p0[s] = apply_delta0[s][9:0];
    assign strong_sum = (12'(samples[0 +: 10]) + 12'(samples[20 +: 10]) + (12'(samples[30 +: 10]) << 1) + 12'd2) >> 2;
    assign strong_q0[s] = strong_sum[9:0];
  end

  // Apply stage: steps of each line, and the non-ADDB filter
  // p0 and q0 take the non-ADDB step or the normal filter's delta on the same adders, one for each
  // direction, and select late by the sign. Lines 0 to 3 and 4 to 7 take the ADDB results in turn.
  logic [319:0] lines_next;

  for (genvar l = 0; l < 8; l++) begin : g_apply
    logic [9:0]         p1, p0, q0, q1;
    logic [39:0]        row_samples;
    logic signed [13:0] row_sum;
    logic signed [13:0] row_sum_negated;
    logic [13:0]        row_partial [3];
    logic [13:0]        row_carry [3];
    logic               row_negative;
    logic [9:0]         row_step;
    logic [5:0]         row_limit;
    logic [5:0]         limit;
    logic [5:0]         rise;
    logic [11:0]        fall_p0;
    logic [11:0]        rise_q0;
    logic               falling;
    logic [9:0]         p0_up;
    logic [9:0]         p0_down;
    logic [9:0]         q0_up;
    logic [9:0]         q0_down;
    logic [9:0]         p0_stepped;
    logic [9:0]         q0_stepped;
    logic               stepped;
    logic [9:0]         kept_p0, kept_q0;

    assign p1 = apply_samples[l][0  +: 10];
    assign p0 = apply_samples[l][10 +: 10];
    assign q0 = apply_samples[l][20 +: 10];
    assign q1 = apply_samples[l][30 +: 10];

    // Take a neighbour's result for the sample that both edges share
    // Lines 0 to 3 carry the vertical edges of the row pass. A chroma edge that waits for its neighbour
    // enters this stage as the neighbour's result reaches the output register, and takes the shared sample
    // from there.
    if (l < 4) begin : g_forward
      always_comb begin
        row_samples = apply_samples[l];
        if (apply_take_left) begin
          row_samples[0 +: 10] = lines_out[40*l + 20 +: 10];
        end
        if (apply_take_right) begin
          row_samples[30 +: 10] = lines_out[40*l + 10 +: 10];
        end
      end
    end else begin : g_direct
      assign row_samples = apply_samples[l];
    end

    // Bound the non-ADDB step
    // The divisions truncate toward zero, so the magnitude of the sum is shifted and its sign put back. The
    // sum is kept in carry-save form and added out with both signs, to take the magnitude without a negation.
    // The step is the magnitude up to the limit, then falls to zero at twice the limit, so it never exceeds
    // the 6-bit limit.
    assign row_limit = apply_row_limit[l/2];
    assign {row_carry[0], row_partial[0]} = carry_save(14'(row_samples[0 +: 10]), ~(14'(p0) << 2), 14'(q0) << 2);
    assign {row_carry[1], row_partial[1]} = carry_save(row_partial[0], row_carry[0], ~14'(row_samples[30 +: 10]));
    assign {row_carry[2], row_partial[2]} = carry_save(row_partial[1], row_carry[1], 14'd2);
    assign row_sum = row_partial[2] + row_carry[2];
    assign row_sum_negated = ~row_partial[2] + ~row_carry[2] + 14'd2;
    assign row_negative = row_sum[13];
    assign row_step = row_negative ? row_sum_negated[12:3] : row_sum[12:3];
    always_comb begin
      if (row_step <= {4'b0000, row_limit}) begin
        limit = row_step[5:0];
      end else if (row_step < {3'b000, row_limit, 1'b0}) begin
        limit = 6'({row_limit, 1'b0} - 7'(row_step));
      end else begin
        limit = 6'd0;
      end
    end

    // Step p0 and q0 by the inner step or the normal filter's delta
    // Both modes share one adder for each direction of each sample, so each adder takes either the inner step
    // or the delta and selects late by the sign. The mode is known from the start of the cycle.
    // Each adder's result is taken only when its sample moves in its own direction, so it is clipped on that
    // side alone.
    assign falling = apply_row ? row_negative : addb_delta0[l%4][6];
    assign rise = apply_row ? limit : 6'(addb_delta0[l%4]);
    assign fall_p0 = apply_row ? ~12'(limit) : 12'(addb_delta0[l%4]);
    assign rise_q0 = apply_row ? 12'(limit) : ~12'(addb_delta0[l%4]);
    assign p0_up = clip_above(signed'({2'b0, p0}) + 12'(rise));
    assign p0_down = clip_below(signed'({2'b0, p0}) + fall_p0 + 12'(apply_row));
    assign q0_up = clip_above(signed'({2'b0, q0}) + rise_q0 + 12'(!apply_row));
    assign q0_down = clip_below(signed'({2'b0, q0}) - 12'(rise));
    assign p0_stepped = falling ? p0_down : p0_up;
    assign q0_stepped = falling ? q0_up : q0_down;

    // Select the line result
    // The stepped p0 and q0 pass one select, whose select is known early. The row pass reads only p0 and q0
    // of a chroma result.
    assign stepped = apply_row || (apply_filter[l%4] && !apply_strong[l%4]);
    assign kept_p0 = apply_filter[l%4] ? strong_p0[l%4] : p0;
    assign kept_q0 = apply_filter[l%4] ? strong_q0[l%4] : q0;
    assign lines_next[40*l +: 40] = {q1, stepped ? q0_stepped : kept_q0, stepped ? p0_stepped : kept_p0, p1};
  end

  // Register the output, one half at a time in ADDB mode
  logic         output_first_clk;
  logic         output_second_clk;
  logic [159:0] lines_first;
  logic [159:0] lines_second;

  clock_gate u_output_first_gate (
    .clk         (clk),
    .enable      (first_half || apply_row || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_first_clk)
  );

  clock_gate u_output_second_gate (
    .clk         (clk),
    .enable      (second_half || apply_row || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_second_clk)
  );

  always_ff @(posedge output_first_clk) begin
    lines_first <= lines_next[159:0];
  end

  always_ff @(posedge output_second_clk) begin
    lines_second <= lines_next[319:160];
  end

  assign lines_out = {lines_second, lines_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= second_half;
    end
  end

endmodule
