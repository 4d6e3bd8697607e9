// HTDF window lane

module htdf_lane (
  input  logic        clk,
  input  logic [39:0] window,
  input  logic [2:0]  table_index,
  output logic [47:0] contribution
);

  // Gain tables of the Hadamard transform domain filter, typed in from
  // ISO/IEC 23094-1 as given in the EVC reference decoder (filter_block_luma)
  function automatic logic [7:0] gain(input logic [2:0] select, input logic [3:0] index);
    logic [7:0] value;
    case (select)
      3'd0: case (index)
        4'd0: value = 8'd0;    4'd1: value = 8'd0;    4'd2: value = 8'd2;    4'd3: value = 8'd6;
        4'd4: value = 8'd10;   4'd5: value = 8'd14;   4'd6: value = 8'd19;   4'd7: value = 8'd23;
        4'd8: value = 8'd28;   4'd9: value = 8'd32;   4'd10: value = 8'd36;  4'd11: value = 8'd41;
        4'd12: value = 8'd45;  4'd13: value = 8'd49;  4'd14: value = 8'd53;  default: value = 8'd57;
      endcase
      3'd1: case (index)
        4'd0: value = 8'd0;    4'd1: value = 8'd0;    4'd2: value = 8'd5;    4'd3: value = 8'd12;
        4'd4: value = 8'd20;   4'd5: value = 8'd29;   4'd6: value = 8'd38;   4'd7: value = 8'd47;
        4'd8: value = 8'd56;   4'd9: value = 8'd65;   4'd10: value = 8'd73;  4'd11: value = 8'd82;
        4'd12: value = 8'd90;  4'd13: value = 8'd98;  4'd14: value = 8'd107; default: value = 8'd115;
      endcase
      3'd2: case (index)
        4'd0: value = 8'd0;    4'd1: value = 8'd0;    4'd2: value = 8'd1;    4'd3: value = 8'd4;
        4'd4: value = 8'd9;    4'd5: value = 8'd16;   4'd6: value = 8'd24;   4'd7: value = 8'd32;
        4'd8: value = 8'd41;   4'd9: value = 8'd50;   4'd10: value = 8'd59;  4'd11: value = 8'd68;
        4'd12: value = 8'd77;  4'd13: value = 8'd86;  4'd14: value = 8'd94;  default: value = 8'd103;
      endcase
      3'd3: case (index)
        4'd0: value = 8'd0;    4'd1: value = 8'd0;    4'd2: value = 8'd3;    4'd3: value = 8'd9;
        4'd4: value = 8'd19;   4'd5: value = 8'd32;   4'd6: value = 8'd47;   4'd7: value = 8'd64;
        4'd8: value = 8'd81;   4'd9: value = 8'd99;   4'd10: value = 8'd117; 4'd11: value = 8'd135;
        4'd12: value = 8'd154; 4'd13: value = 8'd179; 4'd14: value = 8'd205; default: value = 8'd230;
      endcase
      default: case (index)
        4'd0: value = 8'd0;    4'd1: value = 8'd0;    4'd2: value = 8'd0;    4'd3: value = 8'd2;
        4'd4: value = 8'd6;    4'd5: value = 8'd11;   4'd6: value = 8'd18;   4'd7: value = 8'd27;
        4'd8: value = 8'd38;   4'd9: value = 8'd51;   4'd10: value = 8'd64;  4'd11: value = 8'd96;
        4'd12: value = 8'd128; 4'd13: value = 8'd160; 4'd14: value = 8'd192; default: value = 8'd224;
      endcase
    endcase
    return value;
  endfunction

  // Threshold 2^L - 2^(L-4) with L = 6, 7, 7, 8, 8 per table
  function automatic logic [7:0] threshold(input logic [2:0] select);
    case (select)
      3'd0: return 8'd60;
      3'd1, 3'd2: return 8'd120;
      default: return 8'd240;
    endcase
  endfunction

  logic [9:0] x0;
  logic [9:0] x1;
  logic [9:0] x2;
  logic [9:0] x3;

  assign x0 = window[9:0];
  assign x1 = window[19:10];
  assign x2 = window[29:20];
  assign x3 = window[39:30];

  // Forward Hadamard
  logic [10:0]        sum_left;
  logic [10:0]        sum_right;
  logic signed [11:0] diff_left;
  logic signed [11:0] diff_right;

  assign sum_left = {1'b0, x0} + {1'b0, x2};
  assign sum_right = {1'b0, x1} + {1'b0, x3};
  assign diff_left = $signed({2'b0, x0}) - $signed({2'b0, x2});
  assign diff_right = $signed({2'b0, x1}) - $signed({2'b0, x3});

  logic [11:0]        t0_q;
  logic signed [11:0] t_q [1:3];
  logic [2:0]         select_q;

  always_ff @(posedge clk) begin
    t0_q <= {1'b0, sum_left} + {1'b0, sum_right};
    t_q[1] <= $signed({1'b0, sum_left}) - $signed({1'b0, sum_right});
    t_q[2] <= diff_left + diff_right;
    t_q[3] <= diff_left - diff_right;
    select_q <= table_index;
  end

  // Table look-up on the three AC coefficients
  logic [11:0]        z0_q;
  logic               negate_q [1:3];
  logic signed [11:0] magnitude_q [1:3];

  for (genvar k = 1; k <= 3; k++) begin : g_coefficient
    logic        negative;
    logic [10:0] absolute;
    logic [11:0] rounded;
    logic [3:0]  index;
    logic        below_threshold;

    assign negative = t_q[k][11];
    assign absolute = negative ? 11'(-t_q[k]) : t_q[k][10:0];
    assign below_threshold = absolute < {3'b0, threshold(select_q)};

    // Round to the table step of 4, 8 or 16
    always_comb begin
      case (select_q)
        3'd0: begin
          rounded = {1'b0, absolute} + 12'd2;
          index = rounded[5:2];
        end
        3'd1, 3'd2: begin
          rounded = {1'b0, absolute} + 12'd4;
          index = rounded[6:3];
        end
        default: begin
          rounded = {1'b0, absolute} + 12'd8;
          index = rounded[7:4];
        end
      endcase
    end

    // Complement a negated table value here, so that the inverse transform
    // below has fixed signs and only the carry of each negation left
    always_ff @(posedge clk) begin
      negate_q[k] <= negative & below_threshold;
      magnitude_q[k] <= below_threshold ? {4'b0, gain(select_q, index)} ^ {12{negative}} : t_q[k];
    end
  end

  always_ff @(posedge clk) begin
    z0_q <= t0_q;
  end

  // Inverse Hadamard as a butterfly
  // Each output is shifted on its own, as the standard does. The carry that completes a complemented table value
  // enters one adder of each pair.
  logic [13:0] sum_first;
  logic [13:0] difference_first;
  logic [13:0] sum_second;
  logic [13:0] difference_second;
  logic [13:0] y [4];

  assign sum_first = {2'b0, z0_q} + 14'(magnitude_q[1]) + 14'(negate_q[1]);
  assign difference_first = {2'b0, z0_q} + ~14'(magnitude_q[1]) + 14'(!negate_q[1]);
  assign sum_second = 14'(magnitude_q[2]) + 14'(magnitude_q[3]) + 14'(negate_q[2]);
  assign difference_second = 14'(magnitude_q[2]) + ~14'(magnitude_q[3]) + 14'(negate_q[2]);

  assign y[0] = sum_first + sum_second + 14'(negate_q[3]);
  assign y[1] = difference_first + difference_second + 14'(!negate_q[3]);
  assign y[2] = sum_first + ~sum_second + 14'(!negate_q[3]);
  assign y[3] = difference_first + ~difference_second + 14'(negate_q[3]);

  for (genvar k = 0; k < 4; k++) begin : g_output
    always_ff @(posedge clk) begin
      contribution[12 * k +: 12] <= 12'($signed(y[k]) >>> 2);
    end
  end

endmodule
