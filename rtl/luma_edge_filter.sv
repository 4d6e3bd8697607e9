// Luma edge filter

module luma_edge_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic [639:0] lines_in,
  input  logic [63:0]  param_in,
  input  logic         row_in,
  input  logic [319:0] row_lines_in,
  input  logic [11:0]  row_limit_in,
  output logic         valid_out,
  output logic [639:0] lines_out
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

  // Test |d| < limit on a signed difference
  // The bound of a negative difference is limit - 1, for the same reason.
  function automatic logic inside_limit(input logic signed [10:0] difference, input logic [8:0] limit,
                                        input logic [8:0] limit_less);
    logic [9:0] magnitude;
    magnitude = difference[9:0] ^ {10{difference[10]}};
    inside_limit = magnitude < 10'(difference[10] ? limit_less : limit);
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

  assign any_enabled = param_in[0] || param_in[32];
  assign addb_take = valid_in && any_enabled;

  // Track the halves of an ADDB transfer
  // The ADDB logic serves one segment a cycle. Lines 0 to 3 are decided from lines_in as the transfer comes,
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

  // Decide stage: line tests and sums of one segment
  // A segment with bS 4 takes the strong filter, so its three sums are the strong filter's common terms
  // instead of the normal filter's deltas, on the same adders. Each sum is scaled so that the register takes
  // the same bits in both cases: p1 + p0 + q0 + q1 + 2 in place of delta0, and p2 + p1 + p0 + q0 + 2 and
  // q2 + q1 + q0 + p0 + 2 in place of the delta1 sums. The apply stage clips the deltas.
  logic [79:0] apply_samples [8];
  logic [31:0] held_param;
  logic [31:0] decide_param;
  logic [79:0] decide_lines [4];
  logic        decide_filter [4];
  logic        decide_strong [4];
  logic        decide_ap [4];
  logic        decide_aq [4];
  logic        decide_full_p [4];
  logic        decide_full_q [4];
  logic [11:0] decide_edge [4];
  logic [11:0] decide_side_p [4];
  logic [11:0] decide_side_q [4];
  logic [6:0]  decide_limit [3];
  logic [7:0]  decide_limit_less [3];
  logic [7:0]  decide_alpha;
  logic [8:0]  decide_alpha_less;
  logic [7:0]  decide_beta;
  logic [8:0]  decide_beta_less;
  logic [8:0]  decide_near;
  logic [8:0]  decide_near_less;

  assign decide_param = first_half ? held_param : param_in[31:0];

  // Form the bounds of the segment
  // The edge decision scales alpha and beta by 4, so the word carries their quarters (alpha in bits 31 to
  // 24, beta in bits 18 to 14) and zeros in the rest of their fields. The tc limits are at most 54, so a
  // bound fits in 7 bits.
  assign decide_alpha = decide_param[31:24];
  assign decide_alpha_less = 9'(decide_alpha) - 9'd1;
  assign decide_beta = 8'(decide_param[18:14]);
  assign decide_beta_less = 9'(decide_beta) - 9'd1;
  assign decide_near = 9'(decide_alpha) + 9'd2;
  assign decide_near_less = 9'(decide_alpha) + 9'd1;

  for (genvar k = 0; k < 3; k++) begin : g_step
    assign decide_limit[k] = 7'(decide_param[11:4]) + 7'(2 * k);
    assign decide_limit_less[k] = 8'(decide_limit[k]) - 8'd1;
  end

  for (genvar s = 0; s < 4; s++) begin : g_decide
    logic [9:0]         p2, p1, p0, q0, q1, q2;
    logic [2:0]         bs;
    logic               strong_segment;
    logic               near;
    logic signed [10:0] edge_step;
    logic [10:0]        edge_sum;
    logic [11:0]        side_sum_p;
    logic [11:0]        side_sum_q;
    logic [15:0]        edge_operand [5];
    logic [15:0]        side_operand_p [5];
    logic [15:0]        side_operand_q [5];
    logic [15:0]        edge_term;
    logic [15:0]        side_term_p;
    logic [15:0]        side_term_q;

    assign decide_lines[s] = first_half ? apply_samples[4+s] : lines_in[80*s +: 80];
    assign bs = decide_param[3:1];
    assign strong_segment = (bs == BS_INTRA_STRONG);

    assign p2 = decide_lines[s][10 +: 10];
    assign p1 = decide_lines[s][20 +: 10];
    assign p0 = decide_lines[s][30 +: 10];
    assign q0 = decide_lines[s][40 +: 10];
    assign q1 = decide_lines[s][50 +: 10];
    assign q2 = decide_lines[s][60 +: 10];

    // Test the line
    assign edge_step = 11'(p0) - 11'(q0);
    assign decide_ap[s] = inside_quarter(11'(p2) - 11'(p0), decide_beta, decide_beta_less);
    assign decide_aq[s] = inside_quarter(11'(q2) - 11'(q0), decide_beta, decide_beta_less);
    assign near = inside_limit(edge_step, decide_near, decide_near_less);

    assign decide_filter[s] = decide_param[0] && (bs != 3'd0)
                              && inside_quarter(edge_step, decide_alpha, decide_alpha_less)
                              && inside_quarter(11'(p1) - 11'(p0), decide_beta, decide_beta_less)
                              && inside_quarter(11'(q1) - 11'(q0), decide_beta, decide_beta_less);
    assign decide_strong[s] = strong_segment;
    assign decide_full_p[s] = decide_ap[s] && near;
    assign decide_full_q[s] = decide_aq[s] && near;

    // Form the sums
    // The normal filter's terms are 4 q0 - 4 p0 + p1 - q1 + 4 and 3 (p2 + p0 + q0) - 8 p1 - q1, with each
    // subtrahend complemented and its 1 added in the constant.
    assign edge_sum = 11'(p0) + 11'(q0);
    assign side_sum_p = 12'(edge_sum) + 12'(p2);
    assign side_sum_q = 12'(edge_sum) + 12'(q2);
    assign edge_operand[0] = strong_segment ? 16'(q0) << 3 : 16'(q0) << 2;
    assign edge_operand[1] = strong_segment ? 16'(p0) << 3 : ~(16'(p0) << 2);
    assign edge_operand[2] = strong_segment ? 16'(p1) << 3 : 16'(p1);
    assign edge_operand[3] = strong_segment ? 16'(q1) << 3 : ~16'(q1);
    assign edge_operand[4] = strong_segment ? 16'd16 : 16'd6;
    assign side_operand_p[0] = strong_segment ? 16'(side_sum_p) << 4 : 16'(side_sum_p);
    assign side_operand_p[1] = strong_segment ? 16'd0 : 16'(side_sum_p) << 1;
    assign side_operand_p[2] = strong_segment ? 16'(p1) << 4 : ~(16'(p1) << 3);
    assign side_operand_p[3] = strong_segment ? 16'd0 : ~16'(q1);
    assign side_operand_p[4] = strong_segment ? 16'd32 : 16'd2;
    assign side_operand_q[0] = strong_segment ? 16'(side_sum_q) << 4 : 16'(side_sum_q);
    assign side_operand_q[1] = strong_segment ? 16'd0 : 16'(side_sum_q) << 1;
    assign side_operand_q[2] = strong_segment ? 16'(q1) << 4 : ~(16'(q1) << 3);
    assign side_operand_q[3] = strong_segment ? 16'd0 : ~16'(p1);
    assign side_operand_q[4] = strong_segment ? 16'd32 : 16'd2;
    assign edge_term = edge_operand[0] + edge_operand[1] + edge_operand[2] + edge_operand[3] + edge_operand[4];
    assign side_term_p = side_operand_p[0] + side_operand_p[1] + side_operand_p[2] + side_operand_p[3]
                       + side_operand_p[4];
    assign side_term_q = side_operand_q[0] + side_operand_q[1] + side_operand_q[2] + side_operand_q[3]
                       + side_operand_q[4];

    assign decide_edge[s] = edge_term[14:3];
    assign decide_side_p[s] = side_term_p[15:4];
    assign decide_side_q[s] = side_term_q[15:4];
  end

  // Hold the samples
  // A transfer loads all eight lines, and in non-ADDB mode the row pass loads its picked lines every cycle,
  // without the decide logic. The word of segment 1 is held for the second half.
  logic [5:0] apply_row_limit [2];
  logic       sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (addb_take || row_in || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int l = 0; l < 8; l++) begin
      apply_samples[l] <= lines_in[80*l +: 80];
      if (row_in) begin
        apply_samples[l][20 +: 40] <= row_lines_in[40*l +: 40];
      end
    end
    for (int s = 0; s < 2; s++) begin
      apply_row_limit[s] <= row_limit_in[6*s +: 6];
    end
    held_param <= param_in[63:32];
  end

  // Hold the decide stage
  logic       apply_filter [4];
  logic       apply_strong [4];
  logic       apply_ap [4];
  logic       apply_aq [4];
  logic       apply_full_p [4];
  logic       apply_full_q [4];
  logic [11:0] apply_edge [4];
  logic [11:0] apply_side_p [4];
  logic [11:0] apply_side_q [4];
  logic [6:0] apply_limit [3];
  logic [7:0] apply_limit_less [3];
  logic       decide_clk;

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
      apply_ap[s] <= decide_ap[s];
      apply_aq[s] <= decide_aq[s];
      apply_full_p[s] <= decide_full_p[s];
      apply_full_q[s] <= decide_full_q[s];
      apply_edge[s] <= decide_edge[s];
      apply_side_p[s] <= decide_side_p[s];
      apply_side_q[s] <= decide_side_q[s];
    end
    for (int k = 0; k < 3; k++) begin
      apply_limit[k] <= decide_limit[k];
      apply_limit_less[k] <= decide_limit_less[k];
    end
  end

  // Apply stage: clipped deltas and strong results of one segment
  logic signed [6:0] addb_delta0 [4];
  logic signed [6:0] addb_delta1_p [4];
  logic signed [6:0] addb_delta1_q [4];
  logic [9:0]        strong_p2 [4];
  logic [9:0]        strong_p1 [4];
  logic [9:0]        strong_p0 [4];
  logic [9:0]        strong_q0 [4];
  logic [9:0]        strong_q1 [4];
  logic [9:0]        strong_q2 [4];
  logic              addb_strong [4];
  logic              addb_full_p [4];
  logic              addb_full_q [4];
  logic              addb_stepped [4];

  for (genvar s = 0; s < 4; s++) begin : g_segment
    logic [79:0] samples;
    logic [9:0]  p3, p2, p1, p0, q0, q1, q2, q3;
    logic [1:0]  flat_sides;
    logic [12:0] full_p0, full_p1;
    logic [12:0] full_q0, full_q1;
    logic [12:0] strong_sum_p, strong_sum_q;

    assign samples = second_half ? apply_samples[4+s] : apply_samples[s];
    assign p3 = samples[0  +: 10];
    assign p2 = samples[10 +: 10];
    assign p1 = samples[20 +: 10];
    assign p0 = samples[30 +: 10];
    assign q0 = samples[40 +: 10];
    assign q1 = samples[50 +: 10];
    assign q2 = samples[60 +: 10];
    assign q3 = samples[70 +: 10];

    // Clip the ADDB deltas
    assign flat_sides = 2'(apply_ap[s]) + 2'(apply_aq[s]);
    assign addb_delta0[s] = clip_delta(apply_edge[s][10:0], apply_limit[flat_sides], apply_limit_less[flat_sides]);
    assign addb_delta1_p[s] = apply_ap[s] ? clip_delta(apply_side_p[s][10:0], apply_limit[0], apply_limit_less[0])
                                          : 7'sd0;
    assign addb_delta1_q[s] = apply_aq[s] ? clip_delta(apply_side_q[s][10:0], apply_limit[0], apply_limit_less[0])
                                          : 7'sd0;

    // Strong filter, with the short form where the side is not flat
    // The decide stage's three sums each carry a rounding 2. A side takes either the full form or the short
    // one, so one sum gives its full p2 (2 p3 + 2 p2 + the side sum + 2) or its short p0 (2 p1 + p0 + q1 + 2).
    assign full_p1 = 13'(apply_side_p[s]) >> 2;
    assign full_p0 = (13'(apply_side_p[s]) + 13'(apply_edge[s])) >> 3;
    assign full_q1 = 13'(apply_side_q[s]) >> 2;
    assign full_q0 = (13'(apply_side_q[s]) + 13'(apply_edge[s])) >> 3;
    assign strong_sum_p = (apply_full_p[s] ? 13'(p3) << 1 : 13'(p1) << 1)
                        + (apply_full_p[s] ? 13'(p2) << 1 : 13'(p0))
                        + (apply_full_p[s] ? 13'(apply_side_p[s]) : 13'(q1)) + 13'd2;
    assign strong_sum_q = (apply_full_q[s] ? 13'(q3) << 1 : 13'(q1) << 1)
                        + (apply_full_q[s] ? 13'(q2) << 1 : 13'(q0))
                        + (apply_full_q[s] ? 13'(apply_side_q[s]) : 13'(p1)) + 13'd2;

    assign strong_p2[s] = strong_sum_p[12:3];
    assign strong_p1[s] = full_p1[9:0];
    assign strong_p0[s] = apply_full_p[s] ? full_p0[9:0] : strong_sum_p[11:2];
    assign strong_q0[s] = apply_full_q[s] ? full_q0[9:0] : strong_sum_q[11:2];
    assign strong_q1[s] = full_q1[9:0];
    assign strong_q2[s] = strong_sum_q[12:3];

    assign addb_strong[s] = apply_filter[s] && apply_strong[s];
    assign addb_full_p[s] = addb_strong[s] && apply_full_p[s];
    assign addb_full_q[s] = addb_strong[s] && apply_full_q[s];
    assign addb_stepped[s] = apply_filter[s] && !apply_strong[s];
  end

  // Apply stage: steps of each line, and the non-ADDB filter
  // p0 and q0 take the non-ADDB inner step or the normal filter's delta0 on the same adders, one for each
  // direction, and select late by the sign. The outer step of p1 and q1 shares its adder with the normal
  // filter's delta1, and half the inner step takes one adder for both signs, whose sign is known early.
  // Lines 0 to 3 and 4 to 7 take the ADDB results in turn.
  logic [639:0] lines_next;

  for (genvar l = 0; l < 8; l++) begin : g_apply
    logic [9:0]         p3, p2, p1, p0, q0, q1, q2, q3;
    logic signed [13:0] row_sum;
    logic signed [13:0] row_sum_negated;
    logic [13:0]        row_partial [3];
    logic [13:0]        row_carry [3];
    logic               row_negative;
    logic [9:0]         row_step;
    logic [5:0]         row_limit;
    logic [5:0]         limit;
    logic [4:0]         limit_half;
    logic [11:0]        outer;
    logic [11:0]        outer_negated;
    logic               outer_negative;
    logic [8:0]         outer_half;
    logic               outer_smaller;
    logic [11:0]        step_p1;
    logic [11:0]        step_q1;
    logic [11:0]        half_step_p1;
    logic [11:0]        half_step_q1;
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
    logic [9:0]         p1_stepped;
    logic [9:0]         q1_stepped;
    logic [9:0]         p1_halved;
    logic [9:0]         q1_halved;
    logic               stepped;
    logic               halved_p1;
    logic               halved_q1;
    logic               strong_taken;
    logic               full_p_taken;
    logic               full_q_taken;
    logic [9:0]         kept_p2, kept_p1, kept_p0;
    logic [9:0]         kept_q0, kept_q1, kept_q2;

    assign p3 = apply_samples[l][0  +: 10];
    assign p2 = apply_samples[l][10 +: 10];
    assign p1 = apply_samples[l][20 +: 10];
    assign p0 = apply_samples[l][30 +: 10];
    assign q0 = apply_samples[l][40 +: 10];
    assign q1 = apply_samples[l][50 +: 10];
    assign q2 = apply_samples[l][60 +: 10];
    assign q3 = apply_samples[l][70 +: 10];

    // Bound the non-ADDB step
    // The divisions truncate toward zero, so the magnitude of the sum is shifted and its sign put back. The
    // sum is kept in carry-save form and added out with both signs, to take the magnitude without a negation.
    // The step is the magnitude up to the limit, then falls to zero at twice the limit, so it never exceeds
    // the 6-bit limit.
    assign row_limit = apply_row_limit[l/4];
    assign {row_carry[0], row_partial[0]} = carry_save(14'(p1), ~(14'(p0) << 2), 14'(q0) << 2);
    assign {row_carry[1], row_partial[1]} = carry_save(row_partial[0], row_carry[0], ~14'(q1));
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

    // Bound the non-ADDB outer step by half the inner step
    // The difference is formed with both signs to take its magnitude without a negation. The outer half is
    // taken only below the limit half, at most 31, so five bits of it suffice.
    assign limit_half = limit[5:1];
    assign outer = 12'(p1) - 12'(q1);
    assign outer_negated = 12'(q1) - 12'(p1);
    assign outer_negative = outer[11];
    assign outer_half = outer_negative ? outer_negated[10:2] : outer[10:2];
    assign outer_smaller = (outer_half < 9'(limit_half));

    // Step p1 and q1 by the outer step or the normal filter's delta1
    // The outer step moves p1 against the sign of p1 - q1, and q1 the other way, so one of the two takes the
    // complement and a carry.
    assign step_p1 = !apply_row ? 12'(addb_delta1_p[l%4])
                   : outer_negative ? 12'(outer_half[4:0]) : ~12'(outer_half[4:0]);
    assign step_q1 = !apply_row ? 12'(addb_delta1_q[l%4])
                   : outer_negative ? ~12'(outer_half[4:0]) : 12'(outer_half[4:0]);
    assign p1_stepped = clip_sample(signed'(12'(p1) + step_p1 + 12'(apply_row && !outer_negative)));
    assign q1_stepped = clip_sample(signed'(12'(q1) + step_q1 + 12'(apply_row && outer_negative)));

    // Step p1 and q1 by half the inner step, against the sign of p1 - q1
    assign half_step_p1 = outer_negative ? 12'(limit_half) : ~12'(limit_half);
    assign half_step_q1 = outer_negative ? ~12'(limit_half) : 12'(limit_half);
    assign p1_halved = clip_sample(signed'(12'(p1) + half_step_p1 + 12'(!outer_negative)));
    assign q1_halved = clip_sample(signed'(12'(q1) + half_step_q1 + 12'(outer_negative)));

    // Step p0 and q0 by the inner step or the normal filter's delta0
    // Both modes share one adder for each direction of each sample, so each adder takes either the inner step
    // or delta0 and selects late by the sign. The mode is known from the start of the cycle.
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
    // The normal filter and a row transfer take the stepped p1 to q1, a strong line the strong results of its
    // flat sides and its short p0 and q0, and the rest of the line stays. The late steps each pass one select,
    // whose select is known early, except for half the inner step of p1 and q1, which a row transfer takes
    // where the outer step is not the smaller. A row transfer leaves p3, p2, q2 and q3 as they came.
    assign stepped = apply_row || addb_stepped[l%4];
    assign strong_taken = addb_strong[l%4] && !apply_row;
    assign full_p_taken = addb_full_p[l%4] && !apply_row;
    assign full_q_taken = addb_full_q[l%4] && !apply_row;
    assign kept_p2 = full_p_taken ? strong_p2[l%4] : p2;
    assign kept_p1 = full_p_taken ? strong_p1[l%4] : p1;
    assign kept_p0 = strong_taken ? strong_p0[l%4] : p0;
    assign kept_q0 = strong_taken ? strong_q0[l%4] : q0;
    assign kept_q1 = full_q_taken ? strong_q1[l%4] : q1;
    assign kept_q2 = full_q_taken ? strong_q2[l%4] : q2;
    assign halved_p1 = apply_row && !outer_smaller;
    assign halved_q1 = apply_row && !outer_smaller;
    assign lines_next[80*l +: 80] = {q3,
                                     kept_q2,
                                     halved_q1 ? q1_halved : stepped ? q1_stepped : kept_q1,
                                     stepped ? q0_stepped : kept_q0,
                                     stepped ? p0_stepped : kept_p0,
                                     halved_p1 ? p1_halved : stepped ? p1_stepped : kept_p1,
                                     kept_p2,
                                     p3};
  end

  // Register the output, one half at a time in ADDB mode
  logic output_first_clk;
  logic output_second_clk;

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

  logic [319:0] lines_first;
  logic [319:0] lines_second;

  always_ff @(posedge output_first_clk) begin
    lines_first <= lines_next[319:0];
  end

  always_ff @(posedge output_second_clk) begin
    lines_second <= lines_next[639:320];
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
