// Edge decision

module edge_decision (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [4:0] alpha_offset,
  input  logic signed [4:0] beta_offset,
  input  logic signed [4:0] cb_qp_offset,
  input  logic signed [4:0] cr_qp_offset,
  input  logic              valid_in,
  input  logic [23:0]       rec_tl,
  input  logic [23:0]       rec_tr,
  input  logic [23:0]       rec_bl,
  input  logic [23:0]       rec_br,
  input  logic              v_allowed,
  input  logic              h_allowed,
  input  logic              v_unit_edge,
  input  logic              h_unit_edge,
  output logic              valid_out,
  output logic [127:0]      luma_param,
  output logic [255:0]      chroma_param
);

  // Compact record fields
  localparam int PRED_MODE   = 0;
  localparam int CBF_LUMA    = 2;
  localparam int ATS         = 3;
  localparam int CU_QP       = 4;
  localparam int LEFT_FIRST  = 10;
  localparam int MV_LEFT     = 11;
  localparam int MV_TOP      = 12;
  localparam int MV_RIGHT    = 13;
  localparam int NOFILT_LEFT = 14;
  localparam int NOFILT_TOP  = 15;
  localparam int EDGE_LEFT   = 16;
  localparam int EDGE_TOP    = 17;
  localparam int CHROMA_LEFT = 18;
  localparam int CHROMA_TOP  = 19;

  // Boundary strength values
  localparam logic [2:0] BS_INTRA_STRONG = 3'd4;
  localparam logic [2:0] BS_INTRA        = 3'd3;
  localparam logic [2:0] BS_CODED        = 3'd2;
  localparam logic [2:0] BS_MOTION       = 3'd1;
  localparam logic [2:0] BS_NONE         = 3'd0;

  // Alpha table, ISO/IEC 23094-1 deblocking clause (ALPHA_TABLE of the reference decoder)
  function automatic logic [7:0] alpha_table(input logic [5:0] index);
    case (index)
      6'd16, 6'd17: alpha_table = 8'd4;
      6'd18: alpha_table = 8'd5;
      6'd19: alpha_table = 8'd6;
      6'd20: alpha_table = 8'd7;
      6'd21: alpha_table = 8'd8;
      6'd22: alpha_table = 8'd9;
      6'd23: alpha_table = 8'd10;
      6'd24: alpha_table = 8'd12;
      6'd25: alpha_table = 8'd13;
      6'd26: alpha_table = 8'd15;
      6'd27: alpha_table = 8'd17;
      6'd28: alpha_table = 8'd20;
      6'd29: alpha_table = 8'd22;
      6'd30: alpha_table = 8'd25;
      6'd31: alpha_table = 8'd28;
      6'd32: alpha_table = 8'd32;
      6'd33: alpha_table = 8'd36;
      6'd34: alpha_table = 8'd40;
      6'd35: alpha_table = 8'd45;
      6'd36: alpha_table = 8'd50;
      6'd37: alpha_table = 8'd56;
      6'd38: alpha_table = 8'd63;
      6'd39: alpha_table = 8'd71;
      6'd40: alpha_table = 8'd80;
      6'd41: alpha_table = 8'd90;
      6'd42: alpha_table = 8'd101;
      6'd43: alpha_table = 8'd113;
      6'd44: alpha_table = 8'd127;
      6'd45: alpha_table = 8'd144;
      6'd46: alpha_table = 8'd162;
      6'd47: alpha_table = 8'd182;
      6'd48: alpha_table = 8'd203;
      6'd49: alpha_table = 8'd226;
      6'd50, 6'd51: alpha_table = 8'd255;
      default: alpha_table = 8'd0;
    endcase
  endfunction

  // Beta table, ISO/IEC 23094-1 deblocking clause (BETA_TABLE of the reference decoder)
  function automatic logic [4:0] beta_table(input logic [5:0] index);
    case (index)
      6'd16, 6'd17, 6'd18: beta_table = 5'd2;
      6'd19, 6'd20, 6'd21, 6'd22: beta_table = 5'd3;
      6'd23, 6'd24, 6'd25: beta_table = 5'd4;
      6'd26, 6'd27: beta_table = 5'd6;
      6'd28, 6'd29: beta_table = 5'd7;
      6'd30, 6'd31: beta_table = 5'd8;
      6'd32, 6'd33: beta_table = 5'd9;
      6'd34, 6'd35: beta_table = 5'd10;
      6'd36, 6'd37: beta_table = 5'd11;
      6'd38, 6'd39: beta_table = 5'd12;
      6'd40, 6'd41: beta_table = 5'd13;
      6'd42, 6'd43: beta_table = 5'd14;
      6'd44, 6'd45: beta_table = 5'd15;
      6'd46, 6'd47: beta_table = 5'd16;
      6'd48, 6'd49: beta_table = 5'd17;
      6'd50, 6'd51: beta_table = 5'd18;
      default: beta_table = 5'd0;
    endcase
  endfunction

  // Clipping table, ISO/IEC 23094-1 deblocking clause (CLIP_TAB of the reference decoder)
  // Columns are bS 1, 2 and 3. Column 0 is zero, and bS 4 repeats column 3.
  function automatic logic [14:0] clip_row(input logic [5:0] index);
    case (index)
      6'd17, 6'd18, 6'd19, 6'd20: clip_row = {5'd1, 5'd0, 5'd0};
      6'd21, 6'd22: clip_row = {5'd1, 5'd1, 5'd0};
      6'd23, 6'd24, 6'd25, 6'd26: clip_row = {5'd1, 5'd1, 5'd1};
      6'd27, 6'd28, 6'd29, 6'd30: clip_row = {5'd2, 5'd1, 5'd1};
      6'd31, 6'd32: clip_row = {5'd3, 5'd2, 5'd1};
      6'd33: clip_row = {5'd3, 5'd2, 5'd2};
      6'd34: clip_row = {5'd4, 5'd2, 5'd2};
      6'd35, 6'd36: clip_row = {5'd4, 5'd3, 5'd2};
      6'd37: clip_row = {5'd5, 5'd3, 5'd3};
      6'd38, 6'd39: clip_row = {5'd6, 5'd4, 5'd3};
      6'd40: clip_row = {5'd7, 5'd5, 5'd4};
      6'd41: clip_row = {5'd8, 5'd5, 5'd4};
      6'd42: clip_row = {5'd9, 5'd6, 5'd4};
      6'd43: clip_row = {5'd10, 5'd7, 5'd5};
      6'd44: clip_row = {5'd11, 5'd8, 5'd6};
      6'd45: clip_row = {5'd13, 5'd8, 5'd6};
      6'd46: clip_row = {5'd14, 5'd10, 5'd7};
      6'd47: clip_row = {5'd16, 5'd11, 5'd8};
      6'd48: clip_row = {5'd18, 5'd12, 5'd9};
      6'd49: clip_row = {5'd20, 5'd13, 5'd10};
      6'd50: clip_row = {5'd23, 5'd15, 5'd11};
      6'd51: clip_row = {5'd25, 5'd17, 5'd13};
      default: clip_row = 15'd0;
    endcase
  endfunction

  function automatic logic [4:0] clip_table(input logic [5:0] index, input logic [2:0] bs);
    logic [14:0] row;
    row = clip_row(index);
    case (bs)
      BS_MOTION: clip_table = row[4:0];
      BS_CODED: clip_table = row[9:5];
      BS_INTRA, BS_INTRA_STRONG: clip_table = row[14:10];
      default: clip_table = 5'd0;
    endcase
  endfunction

  // Table index from twice the QP sum, clipped to 0..51
  function automatic logic [5:0] clip_index(input logic signed [8:0] doubled);
    logic signed [7:0] index;
    index = 8'(doubled >>> 1);
    if (index < 8'sd0) begin
      clip_index = 6'd0;
    end else if (index > 8'sd51) begin
      clip_index = 6'd51;
    end else begin
      clip_index = index[5:0];
    end
  endfunction

  // Boundary strength from the P and Q records
  function automatic logic [2:0] strength(input logic [23:0] rec_p, input logic [23:0] rec_q,
                                          input logic motion, input logic unit_edge);
    logic intra;
    logic ibc;
    logic coded;
    intra = (rec_p[PRED_MODE +: 2] == 2'd1) || (rec_q[PRED_MODE +: 2] == 2'd1);
    ibc = (rec_p[PRED_MODE +: 2] == 2'd2) || (rec_q[PRED_MODE +: 2] == 2'd2);
    coded = rec_p[CBF_LUMA] || rec_q[CBF_LUMA] || rec_p[ATS] || rec_q[ATS];
    if (intra && unit_edge) begin
      strength = BS_INTRA_STRONG;
    end else if (intra || ibc) begin
      strength = BS_INTRA;
    end else if (coded) begin
      strength = BS_CODED;
    end else if (motion) begin
      strength = BS_MOTION;
    end else begin
      strength = BS_NONE;
    end
  endfunction

  // Parameter word of one segment and one component
  // Alpha and beta are scaled by 4 for 10-bit samples. Luma tc is c1, chroma tc is c0.
  function automatic logic [31:0] param_word(input logic edge_on, input logic [2:0] bs,
                                             input logic [5:0] index_a, input logic [5:0] index_b,
                                             input logic chroma);
    logic [7:0] alpha;
    logic [4:0] beta;
    logic [4:0] clip;
    logic [7:0] tc;
    logic       enable;
    alpha = alpha_table(index_a);
    beta = beta_table(index_b);
    clip = clip_table(index_a, bs);
    tc = chroma ? {2'b0, clip + 5'd1, 1'b0} : {2'b0, clip, 1'b0};
    enable = edge_on && (bs != BS_NONE) && (index_a >= 6'd16) && (index_b >= 6'd16);
    param_word = {alpha, 2'b00, 3'b000, beta, 2'b00, tc, bs, enable};
  endfunction

  logic [23:0] rec_p [4];
  logic [23:0] rec_q [4];
  logic        edge_on [4];
  logic        chroma_on [4];
  logic        motion [4];
  logic        unit_edge [4];

  // Select P and Q of each segment
  assign rec_p[0] = rec_tl;
  assign rec_q[0] = rec_tr;
  assign rec_p[1] = rec_bl;
  assign rec_q[1] = rec_br;
  assign rec_p[2] = rec_tl;
  assign rec_q[2] = rec_bl;
  assign rec_p[3] = rec_tr;
  assign rec_q[3] = rec_br;

  // Qualify vertical segments
  for (genvar s = 0; s < 2; s++) begin : g_vertical
    assign edge_on[s] = v_allowed && (rec_q[s][EDGE_LEFT] || v_unit_edge) && !rec_q[s][NOFILT_LEFT];
    assign chroma_on[s] = v_allowed && (rec_q[s][CHROMA_LEFT] || v_unit_edge) && !rec_q[s][NOFILT_LEFT];
    assign motion[s] = (rec_q[s][LEFT_FIRST] || v_unit_edge) ? rec_q[s][MV_LEFT] : rec_p[s][MV_RIGHT];
    assign unit_edge[s] = v_unit_edge;
  end

  // Qualify horizontal segments
  for (genvar s = 2; s < 4; s++) begin : g_horizontal
    assign edge_on[s] = h_allowed && (rec_q[s][EDGE_TOP] || h_unit_edge) && !rec_q[s][NOFILT_TOP];
    assign chroma_on[s] = h_allowed && (rec_q[s][CHROMA_TOP] || h_unit_edge) && !rec_q[s][NOFILT_TOP];
    assign motion[s] = rec_q[s][MV_TOP];
    assign unit_edge[s] = h_unit_edge;
  end

  // Derive the offset terms shared by all segments
  // The default main-profile chroma QP table of the reference decoder (xevd_tbl_qp_chroma_adjust_main) is
  // x - d(x), where d steps from 0 to 3 at x = 30, 39 and 43, and its input saturates at 57 (output 54).
  // With the pair sum S = qp_p + qp_q, x >= t holds when S >= 2t - 1 - 2 * offset, which gives the
  // thresholds 59, 77, 85 and 115. One index candidate per step is formed in parallel with the
  // comparisons, so that no two additions are chained. The input saturation at -12 is left out, because
  // every index it could change stays below 16, where all three tables give the same words.
  logic signed [4:0] chroma_offset [2];
  logic signed [4:0] target_offset [2];
  logic signed [8:0] luma_base [2];
  logic signed [8:0] step_threshold [2][4];
  logic signed [8:0] chroma_base [2][2][4];
  logic [5:0]        saturated_index [2];

  assign chroma_offset[0] = cb_qp_offset;
  assign chroma_offset[1] = cr_qp_offset;
  assign target_offset[0] = alpha_offset;
  assign target_offset[1] = beta_offset;

  for (genvar t = 0; t < 2; t++) begin : g_target
    assign luma_base[t] = 9'sd1 + 9'(target_offset[t]) * 9'sd2;
    assign saturated_index[t] = clip_index(9'sd108 + 9'(target_offset[t]) * 9'sd2);
  end

  for (genvar c = 0; c < 2; c++) begin : g_component
    assign step_threshold[c][0] = 9'sd59 - 9'(chroma_offset[c]) * 9'sd2;
    assign step_threshold[c][1] = 9'sd77 - 9'(chroma_offset[c]) * 9'sd2;
    assign step_threshold[c][2] = 9'sd85 - 9'(chroma_offset[c]) * 9'sd2;
    assign step_threshold[c][3] = 9'sd115 - 9'(chroma_offset[c]) * 9'sd2;
    for (genvar t = 0; t < 2; t++) begin : g_target
      for (genvar k = 0; k < 4; k++) begin : g_step
        assign chroma_base[c][t][k] = 9'sd1 + (9'(chroma_offset[c]) + 9'(target_offset[t]) - 9'(k)) * 9'sd2;
      end
    end
  end

  // Index stage: strength, segment enables and table indices
  logic [2:0] index_bs [4];
  logic       index_edge_on [4];
  logic       index_chroma_on [4];
  logic [5:0] index_luma [4][2];
  logic [5:0] index_chroma [4][2][2];

  for (genvar s = 0; s < 4; s++) begin : g_segment
    logic [2:0]        bs;
    logic signed [8:0] qp_p;
    logic signed [8:0] qp_q;
    logic signed [8:0] qp_pair;
    logic [5:0]        luma_index [2];
    logic [5:0]        chroma_index [2][2];

    assign bs = strength(rec_p[s], rec_q[s], motion[s], unit_edge[s]);
    assign qp_p = 9'(rec_p[s][CU_QP +: 6]);
    assign qp_q = 9'(rec_q[s][CU_QP +: 6]);
    assign qp_pair = qp_p + qp_q;

    for (genvar t = 0; t < 2; t++) begin : g_luma
      assign luma_index[t] = clip_index(qp_p + qp_q + luma_base[t]);
    end

    // Form every chroma candidate while the step is being found
    for (genvar c = 0; c < 2; c++) begin : g_chroma
      logic [1:0] step;
      logic       saturated;

      assign step = (qp_pair >= step_threshold[c][2]) ? 2'd3
                  : (qp_pair >= step_threshold[c][1]) ? 2'd2
                  : (qp_pair >= step_threshold[c][0]) ? 2'd1
                  : 2'd0;
      assign saturated = (qp_pair >= step_threshold[c][3]);

      for (genvar t = 0; t < 2; t++) begin : g_target
        logic [5:0] candidate [4];

        for (genvar k = 0; k < 4; k++) begin : g_step
          assign candidate[k] = clip_index(qp_p + qp_q + chroma_base[c][t][k]);
        end

        assign chroma_index[c][t] = saturated ? saturated_index[t] : candidate[step];
      end
    end

    // Register the index stage of each window
    always_ff @(posedge clk) begin
      if (valid_in) begin
        index_bs[s] <= bs;
        index_edge_on[s] <= edge_on[s];
        index_chroma_on[s] <= chroma_on[s];
        index_luma[s] <= luma_index;
        index_chroma[s] <= chroma_index;
      end
    end

    // Look up the tables
    // The words are decoded from the index registers without a register of their own. They hold from valid_out
    // until the next valid_in, and the caller registers them before they reach a filter.
    assign luma_param[32*s +: 32] = param_word(index_edge_on[s], index_bs[s], index_luma[s][0],
                                               index_luma[s][1], 1'b0);
    assign chroma_param[32*(2*s) +: 32] = param_word(index_chroma_on[s], index_bs[s], index_chroma[s][0][0],
                                                     index_chroma[s][0][1], 1'b1);
    assign chroma_param[32*(2*s+1) +: 32] = param_word(index_chroma_on[s], index_bs[s], index_chroma[s][1][0],
                                                       index_chroma[s][1][1], 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule
