// Transpose and staging

module transpose_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Draining unit
  input  logic              drain_start,
  input  logic              drain_bank,
  input  logic [6:0]        unit_x,
  input  logic [3:0]        width8,
  input  logic [3:0]        height8,
  input  logic              first_col,
  input  logic              first_row,
  input  logic              last_col,
  input  logic              last_row,
  input  logic              deblock,
  input  logic signed [4:0] alpha_offset,
  input  logic signed [4:0] beta_offset,
  input  logic signed [4:0] cb_qp_offset,
  input  logic signed [4:0] cr_qp_offset,
  output logic              drain_done,

  // Block reads
  output logic              read_valid,
  output logic [2:0]        read_source,
  output logic [7:0]        read_address,
  output logic [10:0]       read_column,
  output logic [3:0]        read_row,
  output logic              read_set,
  output logic [1:0]        read_slot,
  output logic              read_keep_corner,
  input  logic              return_valid,
  input  logic [1:0]        return_slot,
  input  logic [159:0]      return_luma,
  input  logic [79:0]       return_chroma,
  input  logic [23:0]       return_record,

  // Line-buffer writes
  output logic              write_valid,
  output logic              write_chroma,
  output logic              write_margin,
  output logic [10:0]       write_column,
  output logic [3:0]        write_row,
  output logic              write_set,
  output logic [319:0]      write_luma_data,
  output logic [319:0]      write_chroma_data,
  output logic [63:0]       write_edge_data,

  // Output beats, {last, data}
  output logic              out_valid,
  input  logic              out_ready,
  output logic [80:0]       out_data
);

  localparam logic [2:0] SOURCE_ZERO   = 3'd0;
  localparam logic [2:0] SOURCE_BANK   = 3'd1;
  localparam logic [2:0] SOURCE_LINE   = 3'd2;
  localparam logic [2:0] SOURCE_MARGIN = 3'd3;
  localparam logic [2:0] SOURCE_CORNER = 3'd4;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_ISSUE,
    SEQ_WAIT,
    SEQ_WRITE_FIRST,
    SEQ_WRITE_SECOND,
    SEQ_CORNER,
    SEQ_FINISH
  } sequence_state_t;

  typedef enum logic [1:0] {
    JOB_WINDOW,
    JOB_ROW,
    JOB_COLUMN
  } job_t;

  typedef enum logic [2:0] {
    STAGE_EMPTY,
    STAGE_DECIDE,
    STAGE_VERTICAL_LAUNCH,
    STAGE_VERTICAL,
    STAGE_HORIZONTAL_LAUNCH,
    STAGE_HORIZONTAL,
    STAGE_FULL
  } stage_state_t;

  sequence_state_t sequence_state;
  job_t            job;
  stage_state_t    stage_state;

  // Window and quad position
  logic [3:0] window_i;
  logic [3:0] window_j;
  logic [3:0] window_i_last;
  logic [3:0] window_j_last;
  logic [1:0] slot;
  logic [1:0] quad;
  logic [1:0] quad_last;
  logic       window_final;

  assign window_i_last = last_col ? width8 : 4'd7;
  assign window_j_last = last_row ? height8 : 4'd7;
  assign window_final = (window_i == window_i_last) && (window_j == window_j_last);

  // Locate the block of the current slot
  logic [4:0] block_x;
  logic [4:0] block_y;
  logic       left_margin;
  logic       top_margin;
  logic       inside_x;
  logic       inside_y;
  logic [2:0] window_source;

  assign left_margin = (window_i == 4'd0) && !slot[0];
  assign top_margin = (window_j == 4'd0) && !slot[1];
  assign block_x = {window_i, slot[0]} - 5'd1;
  assign block_y = {window_j, slot[1]} - 5'd1;
  assign inside_x = left_margin ? !first_col : (block_x < {width8, 1'b0});
  assign inside_y = top_margin ? !first_row : (block_y < {height8, 1'b0});

  always_comb begin
    if (!inside_x || !inside_y) begin
      window_source = SOURCE_ZERO;
    end else if (left_margin && top_margin) begin
      window_source = SOURCE_CORNER;
    end else if (top_margin) begin
      window_source = SOURCE_LINE;
    end else if (left_margin) begin
      window_source = SOURCE_MARGIN;
    end else begin
      window_source = SOURCE_BANK;
    end
  end

  // Gather registers
  logic         gather_busy;
  logic         gather_house;
  logic [2:0]   gather_count;
  logic         gather_complete;
  logic         gather_take;
  logic [159:0] slot_luma [4];
  logic [79:0]  slot_chroma [4];
  logic [23:0]  slot_record [4];
  logic         gather_v_allowed;
  logic         gather_h_allowed;
  logic         gather_v_unit_edge;
  logic         gather_h_unit_edge;
  logic         gather_final;
  logic         issue_first;

  assign gather_complete = gather_busy && (gather_count == 3'd4);
  assign issue_first = (sequence_state == SEQ_ISSUE) && (slot == 2'd0) && !gather_busy;

  // Sequence windows, then line-buffer and margin updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state <= SEQ_IDLE;
      job <= JOB_WINDOW;
      window_i <= '0;
      window_j <= '0;
      slot <= '0;
      quad <= '0;
      quad_last <= '0;
    end else begin
      case (sequence_state)
        SEQ_IDLE: begin
          if (drain_start) begin
            sequence_state <= SEQ_ISSUE;
            job <= JOB_WINDOW;
            window_i <= '0;
            window_j <= '0;
            slot <= '0;
          end
        end
        SEQ_ISSUE: begin
          if ((slot != 2'd0) || !gather_busy) begin
            slot <= slot + 2'd1;
            if (slot == 2'd3) begin
              if (job != JOB_WINDOW) begin
                sequence_state <= SEQ_WAIT;
              end else if (window_final) begin
                sequence_state <= SEQ_CORNER;
              end else if (window_i == window_i_last) begin
                window_i <= '0;
                window_j <= window_j + 4'd1;
              end else begin
                window_i <= window_i + 4'd1;
              end
            end
          end
        end
        SEQ_WAIT: begin
          if (gather_complete) begin
            sequence_state <= SEQ_WRITE_FIRST;
          end
        end
        SEQ_WRITE_FIRST: begin
          sequence_state <= SEQ_WRITE_SECOND;
        end
        SEQ_WRITE_SECOND: begin
          quad <= quad + 2'd1;
          if (quad != quad_last) begin
            sequence_state <= SEQ_ISSUE;
          end else if ((job == JOB_ROW) && !last_col) begin
            sequence_state <= SEQ_ISSUE;
            job <= JOB_COLUMN;
            quad <= '0;
            quad_last <= 2'((height8 - 4'd1) >> 1);
          end else begin
            sequence_state <= SEQ_FINISH;
          end
        end
        SEQ_CORNER: begin
          quad <= '0;
          if (!last_row) begin
            sequence_state <= SEQ_ISSUE;
            job <= JOB_ROW;
            quad_last <= 2'((width8 - 4'd1) >> 1);
          end else if (!last_col) begin
            sequence_state <= SEQ_ISSUE;
            job <= JOB_COLUMN;
            quad_last <= 2'((height8 - 4'd1) >> 1);
          end else begin
            sequence_state <= SEQ_FINISH;
          end
        end
        SEQ_FINISH: begin
          if (drain_done) begin
            sequence_state <= SEQ_IDLE;
          end
        end
        default: begin
          sequence_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // Issue block reads
  logic issue_slot;

  assign issue_slot = (sequence_state == SEQ_ISSUE) && ((slot != 2'd0) || !gather_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_slot || ((sequence_state == SEQ_CORNER) && !last_col);
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= slot;
    read_set <= ~drain_bank;
    read_keep_corner <= (sequence_state == SEQ_CORNER);
    read_row <= block_y[3:0];
    read_column <= {unit_x, 4'd0} + {6'd0, block_x};
    read_address <= {block_y[3:0], block_x[3:0]};
    if (sequence_state == SEQ_CORNER) begin
      read_source <= first_row ? SOURCE_ZERO : SOURCE_LINE;
      read_column <= {unit_x, 4'd15};
    end else if (job == JOB_ROW) begin
      read_source <= SOURCE_BANK;
      read_address <= {4'd15, quad, slot};
    end else if (job == JOB_COLUMN) begin
      read_source <= SOURCE_BANK;
      read_address <= {quad, slot, 4'd15};
    end else begin
      read_source <= window_source;
    end
  end

  // Track the gather registers
  assign gather_take = (stage_state == STAGE_EMPTY) && gather_complete && !gather_house;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_busy <= 1'b0;
      gather_house <= 1'b0;
      gather_count <= '0;
    end else begin
      if (issue_first) begin
        gather_busy <= 1'b1;
        gather_house <= (job != JOB_WINDOW);
        gather_count <= '0;
      end else if (gather_take || (sequence_state == SEQ_WRITE_SECOND)) begin
        gather_busy <= 1'b0;
      end else if (return_valid) begin
        gather_count <= gather_count + 3'd1;
      end
    end
  end

  // Note the window's edges
  always_ff @(posedge clk) begin
    if (issue_first) begin
      gather_v_allowed <= deblock && !(first_col && (window_i == 4'd0)) && (window_i < width8);
      gather_h_allowed <= deblock && !(first_row && (window_j == 4'd0)) && (window_j < height8);
      gather_v_unit_edge <= (window_i == 4'd0);
      gather_h_unit_edge <= (window_j == 4'd0);
      gather_final <= window_final;
    end
  end

  // Capture returned blocks
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic         slot_clk;
    logic         slot_enable;
    logic [159:0] luma_q;
    logic [79:0]  chroma_q;
    logic [23:0]  record_q;

    assign slot_enable = (return_valid && (return_slot == s)) || !rst_n;

    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      luma_q <= return_luma;
      chroma_q <= return_chroma;
      record_q <= return_record;
    end

    assign slot_luma[s] = luma_q;
    assign slot_chroma[s] = chroma_q;
    assign slot_record[s] = record_q;
  end

  // Arrange the four blocks as one window
  logic [639:0] gather_window_luma;
  logic [319:0] gather_window_chroma;

  for (genvar s = 0; s < 4; s++) begin : g_arrange
    for (genvar r = 0; r < 4; r++) begin : g_luma_row
      for (genvar c = 0; c < 4; c++) begin : g_luma_col
        assign gather_window_luma[10*(8*(4*(s/2)+r) + 4*(s%2) + c) +: 10] = slot_luma[s][10*(4*r+c) +: 10];
      end
    end
    for (genvar comp = 0; comp < 2; comp++) begin : g_chroma_comp
      for (genvar r = 0; r < 2; r++) begin : g_chroma_row
        for (genvar c = 0; c < 2; c++) begin : g_chroma_col
          assign gather_window_chroma[10*(4*(4*comp + 2*(s/2) + r) + 2*(s%2) + c) +: 10]
                 = slot_chroma[s][40*comp + 10*(2*r+c) +: 10];
        end
      end
    end
  end

  // Decide the edges of the window
  logic         decision_valid;
  logic [127:0] luma_param;
  logic [255:0] chroma_param;

  edge_decision u_edge_decision (
    .clk          (clk),
    .rst_n        (rst_n),
    .alpha_offset (alpha_offset),
    .beta_offset  (beta_offset),
    .cb_qp_offset (cb_qp_offset),
    .cr_qp_offset (cr_qp_offset),
    .valid_in     (gather_take),
    .rec_tl       (slot_record[0]),
    .rec_tr       (slot_record[1]),
    .rec_bl       (slot_record[2]),
    .rec_br       (slot_record[3]),
    .v_allowed    (gather_v_allowed),
    .h_allowed    (gather_h_allowed),
    .v_unit_edge  (gather_v_unit_edge),
    .h_unit_edge  (gather_h_unit_edge),
    .valid_out    (decision_valid),
    .luma_param   (luma_param),
    .chroma_param (chroma_param)
  );

  // Staging registers
  // The staging registers feed the filters directly in both passes. Each pass writes its result back
  // transposed, and a pass with no enabled segment transposes the registers in place, so that the next pass
  // again finds its lines in register order. After both passes the window is back in rows.
  logic [639:0] stage_luma;
  logic [319:0] stage_chroma;
  logic         stage_final;
  logic [639:0] stage_luma_columns;
  logic [319:0] stage_chroma_columns;
  logic [639:0] luma_lines_out;
  logic [319:0] chroma_lines_out;
  logic [639:0] luma_lines_columns;
  logic [319:0] chroma_lines_columns;

  for (genvar l = 0; l < 8; l++) begin : g_luma_transpose
    for (genvar k = 0; k < 8; k++) begin : g_luma_sample
      assign stage_luma_columns[10*(8*l+k) +: 10] = stage_luma[10*(8*k+l) +: 10];
      assign luma_lines_columns[10*(8*l+k) +: 10] = luma_lines_out[10*(8*k+l) +: 10];
    end
  end

  for (genvar comp = 0; comp < 2; comp++) begin : g_chroma_transpose
    for (genvar l = 0; l < 4; l++) begin : g_chroma_line
      for (genvar k = 0; k < 4; k++) begin : g_chroma_sample
        assign stage_chroma_columns[10*(4*(4*comp+l)+k) +: 10] = stage_chroma[10*(4*(4*comp+k)+l) +: 10];
        assign chroma_lines_columns[10*(4*(4*comp+l)+k) +: 10] = chroma_lines_out[10*(4*(4*comp+k)+l) +: 10];
      end
    end
  end

  // Pick the parameter words of each pass
  logic [63:0]  vertical_luma_param;
  logic [127:0] vertical_chroma_param;
  logic [63:0]  horizontal_luma_param;
  logic [127:0] horizontal_chroma_param;
  logic         vertical_luma_on;
  logic         vertical_chroma_on;
  logic         horizontal_luma_on;
  logic         horizontal_chroma_on;

  assign vertical_luma_param = luma_param[63:0];
  assign vertical_chroma_param = {chroma_param[127:96], chroma_param[63:32], chroma_param[95:64], chroma_param[31:0]};
  assign horizontal_luma_param = luma_param[127:64];
  assign horizontal_chroma_param = {chroma_param[255:224], chroma_param[191:160], chroma_param[223:192],
                                    chroma_param[159:128]};

  assign vertical_luma_on = vertical_luma_param[0] || vertical_luma_param[32];
  assign vertical_chroma_on = vertical_chroma_param[0] || vertical_chroma_param[32]
                              || vertical_chroma_param[64] || vertical_chroma_param[96];
  assign horizontal_luma_on = horizontal_luma_param[0] || horizontal_luma_param[32];
  assign horizontal_chroma_on = horizontal_chroma_param[0] || horizontal_chroma_param[32]
                                || horizontal_chroma_param[64] || horizontal_chroma_param[96];

  // Filter vertical edges, then horizontal edges
  logic         luma_launch;
  logic         chroma_launch;
  logic [63:0]  pass_luma_param;
  logic [127:0] pass_chroma_param;
  logic         pass_luma_on;
  logic         pass_chroma_on;
  logic         luma_valid_out;
  logic         chroma_valid_out;

  assign pass_luma_on = pass_luma_param[0] || pass_luma_param[32];
  assign pass_chroma_on = pass_chroma_param[0] || pass_chroma_param[32] || pass_chroma_param[64]
                          || pass_chroma_param[96];

  luma_edge_filter u_luma_edge_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (luma_launch),
    .lines_in  (stage_luma),
    .param_in  (pass_luma_param),
    .valid_out (luma_valid_out),
    .lines_out (luma_lines_out)
  );

  chroma_edge_filter u_chroma_edge_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (chroma_launch),
    .lines_in  (stage_chroma),
    .param_in  (pass_chroma_param),
    .valid_out (chroma_valid_out),
    .lines_out (chroma_lines_out)
  );

  // Step the staging registers
  // A filter raises valid_out only for a pass with an enabled segment, so a wait flag is set only for such a
  // pass. The flags are taken from the same words that the filter sees at its valid_in. A skipped pass
  // transposes at the decision or at the horizontal launch, where no valid_out can arrive in the same cycle.
  // A window with no vertical segment goes straight to the horizontal launch, and one with no horizontal
  // segment leaves from there, which saves the launch cycle of an empty pass.
  logic decision_take;
  logic vertical_any;
  logic pass_done;
  logic vertical_launch;
  logic vertical_done;
  logic horizontal_launch;
  logic horizontal_done;
  logic luma_wait;
  logic chroma_wait;
  logic luma_skip;
  logic chroma_skip;
  logic drain_load;

  assign decision_take = (stage_state == STAGE_DECIDE) && decision_valid;
  assign vertical_any = vertical_luma_on || vertical_chroma_on;
  assign vertical_launch = (stage_state == STAGE_VERTICAL_LAUNCH);
  assign pass_done = (!luma_wait || luma_valid_out) && (!chroma_wait || chroma_valid_out);
  assign vertical_done = (stage_state == STAGE_VERTICAL) && pass_done;
  assign horizontal_launch = (stage_state == STAGE_HORIZONTAL_LAUNCH);
  assign horizontal_done = (stage_state == STAGE_HORIZONTAL) && pass_done;
  assign luma_skip = (decision_take && !vertical_luma_on) || (horizontal_launch && !luma_launch);
  assign chroma_skip = (decision_take && !vertical_chroma_on) || (horizontal_launch && !chroma_launch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_state <= STAGE_EMPTY;
      luma_wait <= 1'b0;
      chroma_wait <= 1'b0;
      luma_launch <= 1'b0;
      chroma_launch <= 1'b0;
    end else begin
      luma_launch <= 1'b0;
      chroma_launch <= 1'b0;
      if (luma_valid_out) begin
        luma_wait <= 1'b0;
      end
      if (chroma_valid_out) begin
        chroma_wait <= 1'b0;
      end
      case (stage_state)
        STAGE_EMPTY: begin
          if (gather_take) begin
            stage_state <= STAGE_DECIDE;
          end
        end
        STAGE_DECIDE: begin
          if (decision_valid && vertical_any) begin
            stage_state <= STAGE_VERTICAL_LAUNCH;
            luma_launch <= vertical_luma_on;
            chroma_launch <= vertical_chroma_on;
            luma_wait <= vertical_luma_on;
            chroma_wait <= vertical_chroma_on;
          end else if (decision_valid) begin
            stage_state <= STAGE_HORIZONTAL_LAUNCH;
            luma_launch <= horizontal_luma_on;
            chroma_launch <= horizontal_chroma_on;
            luma_wait <= horizontal_luma_on;
            chroma_wait <= horizontal_chroma_on;
          end
        end
        STAGE_VERTICAL_LAUNCH: begin
          stage_state <= STAGE_VERTICAL;
        end
        STAGE_VERTICAL: begin
          if (vertical_done) begin
            stage_state <= STAGE_HORIZONTAL_LAUNCH;
            luma_launch <= pass_luma_on;
            chroma_launch <= pass_chroma_on;
            luma_wait <= pass_luma_on;
            chroma_wait <= pass_chroma_on;
          end
        end
        STAGE_HORIZONTAL_LAUNCH: begin
          if (luma_launch || chroma_launch) begin
            stage_state <= STAGE_HORIZONTAL;
          end else begin
            stage_state <= STAGE_FULL;
          end
        end
        STAGE_HORIZONTAL: begin
          if (horizontal_done) begin
            stage_state <= STAGE_FULL;
          end
        end
        STAGE_FULL: begin
          if (drain_load) begin
            stage_state <= STAGE_EMPTY;
          end
        end
        default: begin
          stage_state <= STAGE_EMPTY;
        end
      endcase
    end
  end

  // Load the pass parameters
  // The vertical words are taken with the decision and the horizontal words at the vertical launch, once the
  // filter has sampled the vertical ones. Without a vertical segment the horizontal words are taken with the
  // decision. The decision words hold until the next window is taken.
  logic param_clk;

  clock_gate u_gate_param (
    .clk         (clk),
    .enable      (decision_take || vertical_launch || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk) begin
    if (decision_take && vertical_any) begin
      pass_luma_param <= vertical_luma_param;
      pass_chroma_param <= vertical_chroma_param;
    end else begin
      pass_luma_param <= horizontal_luma_param;
      pass_chroma_param <= horizontal_chroma_param;
    end
  end

  // Load and filter the staging registers
  logic luma_stage_clk;
  logic chroma_stage_clk;

  clock_gate u_gate_stage_luma (
    .clk         (clk),
    .enable      (gather_take || luma_valid_out || luma_skip || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (luma_stage_clk)
  );

  clock_gate u_gate_stage_chroma (
    .clk         (clk),
    .enable      (gather_take || chroma_valid_out || chroma_skip || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chroma_stage_clk)
  );

  always_ff @(posedge luma_stage_clk) begin
    if (gather_take) begin
      stage_luma <= gather_window_luma;
      stage_final <= gather_final;
    end else if (luma_valid_out) begin
      stage_luma <= luma_lines_columns;
    end else begin
      stage_luma <= stage_luma_columns;
    end
  end

  always_ff @(posedge chroma_stage_clk) begin
    if (gather_take) begin
      stage_chroma <= gather_window_chroma;
    end else if (chroma_valid_out) begin
      stage_chroma <= chroma_lines_columns;
    end else begin
      stage_chroma <= stage_chroma_columns;
    end
  end

  // Drain twelve beats per window
  logic [959:0] drain_beats;
  logic         drain_full;
  logic [3:0]   drain_beat;
  logic         drain_final;
  logic         drain_clk;
  logic         beat_accept;

  assign beat_accept = out_valid && out_ready;
  assign drain_load = (stage_state == STAGE_FULL) && (!drain_full || (beat_accept && (drain_beat == 4'd11)));

  clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (drain_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_beats <= {stage_chroma, stage_luma};
    drain_final <= stage_final;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_full <= 1'b0;
      drain_beat <= '0;
    end else if (drain_load) begin
      drain_full <= 1'b1;
      drain_beat <= '0;
    end else if (beat_accept) begin
      drain_beat <= drain_beat + 4'd1;
      if (drain_beat == 4'd11) begin
        drain_full <= 1'b0;
      end
    end
  end

  assign out_valid = drain_full;
  assign out_data = {drain_final && (drain_beat == 4'd11), drain_beats[80*drain_beat +: 80]};

  // Finish the unit once every beat has left
  assign drain_done = (sequence_state == SEQ_FINISH) && !gather_busy && (stage_state == STAGE_EMPTY) && !drain_full;

  // Write line-buffer and margin words
  logic write_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_second <= 1'b0;
    end else begin
      write_valid <= ((sequence_state == SEQ_WAIT) && gather_complete) || (sequence_state == SEQ_WRITE_FIRST);
      write_second <= (sequence_state == SEQ_WRITE_FIRST);
    end
  end

  always_ff @(posedge clk) begin
    write_chroma <= (sequence_state == SEQ_WAIT);
    write_margin <= (job == JOB_COLUMN);
    write_set <= drain_bank;
    write_column <= {unit_x, quad, (sequence_state == SEQ_WRITE_FIRST), 1'b0};
    write_row <= {quad, (sequence_state == SEQ_WRITE_FIRST), 1'b0};
  end

  assign write_luma_data = write_second ? {slot_luma[3], slot_luma[2]} : {slot_luma[1], slot_luma[0]};
  assign write_chroma_data = {slot_chroma[3], slot_chroma[2], slot_chroma[1], slot_chroma[0]};

  // Pack the line records
  // A margin block comes back with a record of 16 bits only. Its edge flags are stored already qualified by the
  // slice and tile flags, and the motion test of its left edge is resolved here from the left neighbour in the row.
  logic [23:0] previous_record;
  logic [23:0] left_record [4];
  logic        unit_left;

  assign unit_left = (job == JOB_ROW) && (quad == 2'd0);
  assign left_record[0] = previous_record;
  assign left_record[1] = slot_record[0];
  assign left_record[2] = slot_record[1];
  assign left_record[3] = slot_record[2];

  always_ff @(posedge clk) begin
    if (sequence_state == SEQ_WRITE_SECOND) begin
      previous_record <= slot_record[3];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_edge_word
    logic left_resolved;

    assign left_resolved = slot_record[s][10] || ((s == 0) && unit_left);
    assign write_edge_data[16*s +: 10] = slot_record[s][9:0];
    assign write_edge_data[16*s + 10] = slot_record[s][16] && !slot_record[s][14];
    assign write_edge_data[16*s + 11] = left_resolved ? slot_record[s][11] : left_record[s][13];
    assign write_edge_data[16*s + 12] = slot_record[s][17] && !slot_record[s][15];
    assign write_edge_data[16*s + 13] = slot_record[s][12];
    assign write_edge_data[16*s + 14] = slot_record[s][18] && !slot_record[s][14];
    assign write_edge_data[16*s + 15] = slot_record[s][19] && !slot_record[s][15];
  end

endmodule
