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
  input  logic              addb,
  input  logic signed [4:0] alpha_offset,
  input  logic signed [4:0] beta_offset,
  input  logic signed [4:0] cb_qp_offset,
  input  logic signed [4:0] cr_qp_offset,
  output logic              drain_done,

  // Unit of the non-ADDB row pass
  input  logic              rows_ahead_ready,
  output logic              rows_ahead,
  output logic              rows_ahead_next,
  input  logic              rows_bank,
  input  logic [6:0]        rows_unit_x,
  input  logic [3:0]        rows_width8,
  input  logic [3:0]        rows_height8,
  input  logic              rows_first_col,
  input  logic              rows_first_row,
  input  logic              rows_last_col,
  input  logic              rows_last_row,
  input  logic signed [4:0] rows_cb_qp_offset,
  input  logic signed [4:0] rows_cr_qp_offset,

  // Block reads
  output logic              read_valid,
  output logic [2:0]        read_source,
  output logic [7:0]        read_address,
  output logic              read_bank,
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
  input  logic [7:0]        return_index,
  input  logic [319:0]      return_luma_word,
  input  logic [319:0]      return_chroma_word,
  input  logic [63:0]       return_edge_word,

  // Phase B writes
  output logic              bank_write,
  output logic              bank_write_bank,
  output logic [7:0]        bank_write_address,
  output logic [255:0]      bank_write_data,
  output logic              corner_write,
  output logic [159:0]      corner_write_luma,
  output logic [79:0]       corner_write_chroma,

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

  // Non-ADDB row pass
  logic         rows_needed;
  logic         rows_active;
  logic         row_go;
  logic [4:0]   rows_written;
  logic         window_allowed;
  logic         window_partial;
  logic         issue_slot;
  logic         window_return;
  logic         window_deblock;
  logic         row_read;
  logic [2:0]   row_read_source;
  logic [7:0]   row_read_address;
  logic [10:0]  row_read_column;
  logic [3:0]   row_read_row;
  logic         row_line_write;
  logic         row_write_chroma;
  logic         row_write_margin;
  logic         row_write_set;
  logic [10:0]  row_write_column;
  logic [3:0]   row_write_row;
  logic         row_write_q;
  logic [319:0] row_write_luma_q;
  logic [319:0] row_write_chroma_q;
  logic [63:0]  row_write_edge_q;
  logic [319:0] row_luma_lines;
  logic [319:0] row_chroma_lines;
  logic [11:0]  row_luma_limits;
  logic [23:0]  row_chroma_limits;
  logic         row_take_left;
  logic         row_take_right;

  assign rows_needed = deblock && !addb;
  assign window_deblock = deblock && addb;

  // Window and quad position
  logic [3:0] window_i;
  logic [3:0] window_j;
  logic [3:0] window_i_last;
  logic [3:0] window_j_last;
  logic [1:0] slot;
  logic [1:0] quad;
  logic [1:0] quad_last;
  logic       window_final;
  logic       corner_due;
  logic       corner_read;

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
  assign issue_first = issue_slot && (slot == 2'd0);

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
          if (issue_slot) begin
            slot <= slot + 2'd1;
            if (slot == 2'd3) begin
              if (job != JOB_WINDOW) begin
                sequence_state <= SEQ_WAIT;
              end else if (window_final) begin
                sequence_state <= rows_needed ? SEQ_FINISH : SEQ_CORNER;
              end else if (window_i == window_i_last) begin
                window_i <= '0;
                window_j <= window_j + 4'd1;
              end else begin
                window_i <= window_i + 4'd1;
                if (rows_needed && corner_due) begin
                  sequence_state <= SEQ_CORNER;
                end
              end
            end
          end
        end
        SEQ_WAIT: begin
          if (gather_complete) begin
            sequence_state <= SEQ_WRITE_FIRST;
          end
        end
        // The second half is written in the next cycle, one cycle before any read of the next group
        SEQ_WRITE_FIRST: begin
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
          if (rows_needed) begin
            sequence_state <= SEQ_ISSUE;
          end else if (!last_row) begin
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

  // Keep the next unit's corner once the first window has read this unit's
  // In non-ADDB mode the row pass rewrites the line buffer's bottom row before the last window, so the corner
  // block is read right after the first window and not after the last.
  assign corner_due = (window_i == 4'd0) && (window_j == 4'd0) && !last_col;
  assign corner_read = (sequence_state == SEQ_CORNER) && !last_col;

  // Issue block reads
  // In non-ADDB mode a window reads only blocks that the row pass has written back. The window takes the ports
  // first and the pass waits a cycle, because the drain would otherwise starve while the pass loads and writes.
  logic [4:0] window_rows;

  assign window_rows = {window_j, 1'b0};
  assign window_allowed = !rows_active || rows_ahead || (rows_written > window_rows) || window_partial;
  assign issue_slot = (sequence_state == SEQ_ISSUE) && ((slot != 2'd0) || !gather_busy) && window_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_slot || corner_read || row_read;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= slot;
    read_set <= ~drain_bank;
    read_bank <= drain_bank;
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
    if (row_read) begin
      read_source <= row_read_source;
      read_address <= row_read_address;
      read_column <= row_read_column;
      read_row <= row_read_row;
      read_set <= ~rows_bank;
      read_bank <= rows_bank;
      read_keep_corner <= 1'b0;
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
      end else if (gather_take || (sequence_state == SEQ_WRITE_FIRST)) begin
        gather_busy <= 1'b0;
      end else if (window_return) begin
        gather_count <= gather_count + 3'd1;
      end
    end
  end

  // Tell window returns from row-pass returns
  logic window_read_q;
  logic window_return_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_read_q <= 1'b0;
      window_return_q <= 1'b0;
    end else begin
      window_read_q <= issue_slot;
      window_return_q <= window_read_q;
    end
  end

  assign window_return = return_valid && window_return_q;

  // Note the window's edges
  always_ff @(posedge clk) begin
    if (issue_first) begin
      gather_v_allowed <= window_deblock && !(first_col && (window_i == 4'd0)) && (window_i < width8);
      gather_h_allowed <= window_deblock && !(first_row && (window_j == 4'd0)) && (window_j < height8);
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

    assign slot_enable = (window_return && (return_slot == s)) || !rst_n;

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
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid_in     (luma_launch),
    .lines_in     (stage_luma),
    .param_in     (pass_luma_param),
    .row_in       (rows_active),
    .row_lines_in (row_luma_lines),
    .row_limit_in (row_luma_limits),
    .valid_out    (luma_valid_out),
    .lines_out    (luma_lines_out)
  );

  chroma_edge_filter u_chroma_edge_filter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .valid_in          (chroma_launch),
    .lines_in          (stage_chroma),
    .param_in          (pass_chroma_param),
    .row_in            (rows_active),
    .row_lines_in      (row_chroma_lines),
    .row_limit_in      (row_chroma_limits),
    .row_take_left_in  (row_take_left),
    .row_take_right_in (row_take_right),
    .valid_out         (chroma_valid_out),
    .lines_out         (chroma_lines_out)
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
  assign drain_done = (sequence_state == SEQ_FINISH) && !gather_busy && (stage_state == STAGE_EMPTY) && !drain_full
                      && (!rows_active || rows_ahead);

  // Write line-buffer and margin words
  logic write_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_second <= 1'b0;
      row_write_q <= 1'b0;
    end else begin
      write_valid <= ((sequence_state == SEQ_WAIT) && gather_complete) || (sequence_state == SEQ_WRITE_FIRST)
                     || row_line_write;
      write_second <= (sequence_state == SEQ_WRITE_FIRST);
      row_write_q <= row_line_write;
    end
  end

  always_ff @(posedge clk) begin
    write_chroma <= (sequence_state == SEQ_WAIT);
    write_margin <= (job == JOB_COLUMN);
    write_set <= drain_bank;
    write_column <= {unit_x, quad, (sequence_state == SEQ_WRITE_FIRST), 1'b0};
    write_row <= {quad, (sequence_state == SEQ_WRITE_FIRST), 1'b0};
    if (row_line_write) begin
      write_chroma <= row_write_chroma;
      write_margin <= row_write_margin;
      write_set <= row_write_set;
      write_column <= row_write_column;
      write_row <= row_write_row;
    end
  end

  assign write_luma_data = row_write_q ? row_write_luma_q
                         : write_second ? {slot_luma[3], slot_luma[2]} : {slot_luma[1], slot_luma[0]};
  assign write_chroma_data = row_write_q ? row_write_chroma_q
                           : {slot_chroma[3], slot_chroma[2], slot_chroma[1], slot_chroma[0]};

  // Pack the line records
  // A margin block comes back with a record of 16 bits only. Its edge flags are stored already qualified by the
  // slice and tile flags, and the motion test of its left edge is resolved here from the left neighbour in the row.
  logic [63:0] window_edge_data;
  logic [23:0] previous_record;
  logic [23:0] left_record [4];
  logic        unit_left;

  assign unit_left = (job == JOB_ROW) && (quad == 2'd0);
  assign left_record[0] = previous_record;
  assign left_record[1] = slot_record[0];
  assign left_record[2] = slot_record[1];
  assign left_record[3] = slot_record[2];

  always_ff @(posedge clk) begin
    if (sequence_state == SEQ_WRITE_FIRST) begin
      previous_record <= slot_record[3];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_edge_word
    logic left_resolved;

    assign left_resolved = slot_record[s][10] || ((s == 0) && unit_left);
    assign window_edge_data[16*s +: 10] = slot_record[s][9:0];
    assign window_edge_data[16*s + 10] = slot_record[s][16] && !slot_record[s][14];
    assign window_edge_data[16*s + 11] = left_resolved ? slot_record[s][11] : left_record[s][13];
    assign window_edge_data[16*s + 12] = slot_record[s][17] && !slot_record[s][15];
    assign window_edge_data[16*s + 13] = slot_record[s][12];
    assign window_edge_data[16*s + 14] = slot_record[s][18] && !slot_record[s][14];
    assign window_edge_data[16*s + 15] = slot_record[s][19] && !slot_record[s][15];
  end

  assign write_edge_data = row_write_q ? row_write_edge_q : window_edge_data;

  // Filter non-ADDB edges a block row at a time
  // Non-ADDB edges lie on the 4x4 grid and reach two samples past each side, across the window borders, so the
  // unit is deblocked here first. Each block row is read into the current row. Its vertical edges are filtered
  // as its blocks arrive, the horizontal edges between the previous row and this one follow column by column,
  // and each block of the previous row is written back as soon as it is final. The windows drain the written
  // rows with every edge off.
  typedef enum logic [2:0] {
    ROW_IDLE,
    ROW_STREAM,
    ROW_TAIL_READ,
    ROW_TAIL_WRITE,
    ROW_FINISH
  } row_state_t;

  localparam int PRED_MODE   = 0;
  localparam int CBF_LUMA    = 2;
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

  // Pick the strength row
  // Row 3 of the base table is all zero, so it marks an edge that is not filtered.
  function automatic logic [1:0] strength_row(input logic [23:0] rec_p, input logic [23:0] rec_q,
                                              input logic motion);
    if ((rec_p[PRED_MODE +: 2] == 2'd1) || (rec_q[PRED_MODE +: 2] == 2'd1)) begin
      strength_row = 2'd0;
    end else if (rec_p[CBF_LUMA] || rec_q[CBF_LUMA]) begin
      strength_row = 2'd1;
    end else if ((rec_p[PRED_MODE +: 2] == 2'd2) || (rec_q[PRED_MODE +: 2] == 2'd2) || motion) begin
      strength_row = 2'd2;
    end else begin
      strength_row = 2'd3;
    end
  endfunction

  // Row 0 of the base table, ISO/IEC 23094-1 deblocking clause (tbl_deblock of the reference decoder)
  function automatic logic [3:0] base_strength(input logic [5:0] qp);
    if (qp <= 6'd17) begin
      base_strength = 4'd0;
    end else if (qp <= 6'd26) begin
      base_strength = 4'd1;
    end else if (qp <= 6'd31) begin
      base_strength = 4'd2;
    end else if (qp <= 6'd34) begin
      base_strength = 4'd3;
    end else if (qp <= 6'd37) begin
      base_strength = 4'd4;
    end else if (qp <= 6'd39) begin
      base_strength = 4'd5;
    end else if (qp <= 6'd41) begin
      base_strength = 4'd6;
    end else if (qp <= 6'd46) begin
      base_strength = 4'(qp - 6'd35);
    end else begin
      base_strength = 4'd12;
    end
  endfunction

  // Scale the threshold to 10 bits
  // Rows 1 and 2 are row 0 less one and less two, floored at 0.
  function automatic logic [5:0] threshold_of(input logic [3:0] base, input logic [1:0] row);
    if ((row == 2'd3) || (base <= 4'(row))) begin
      threshold_of = 6'd0;
    end else begin
      threshold_of = {base - 4'(row), 2'b00};
    end
  endfunction

  function automatic logic [5:0] threshold(input logic [5:0] qp, input logic [1:0] row);
    threshold = threshold_of(base_strength(qp), row);
  endfunction

  // Map the chroma QP
  // The mapped value can fall outside 0 to 51, where the reference decoder reads past its table row, so it is
  // clipped to that range before the look-up.
  function automatic logic [5:0] chroma_index(input logic [5:0] qp, input logic signed [4:0] offset);
    logic signed [7:0] sum;
    logic [5:0]        mapped;
    sum = 8'(qp) + 8'(offset);
    if (sum < 8'sd0) begin
      chroma_index = 6'd0;
    end else begin
      if (sum > 8'sd57) begin
        sum = 8'sd57;
      end
      mapped = 6'(sum) - 6'(sum >= 8'sd30) - 6'(sum >= 8'sd39) - 6'(sum >= 8'sd43);
      chroma_index = (mapped > 6'd51) ? 6'd51 : mapped;
    end
  endfunction

  // Repack a line record
  function automatic logic [15:0] line_record(input logic [23:0] rec);
    line_record = {rec[CHROMA_TOP] && !rec[NOFILT_TOP], rec[CHROMA_LEFT] && !rec[NOFILT_LEFT], rec[MV_TOP],
                   rec[EDGE_TOP] && !rec[NOFILT_TOP], rec[MV_LEFT], rec[EDGE_LEFT] && !rec[NOFILT_LEFT], rec[9:0]};
  endfunction

  // Repack a line record with the motion bit of its left edge resolved
  // A block decoded before its left neighbour takes the neighbour's motion bit, as the window path does.
  function automatic logic [15:0] line_record_resolved(input logic [23:0] rec, input logic [23:0] left,
                                                       input logic leftmost);
    line_record_resolved = line_record(rec);
    if (!rec[LEFT_FIRST] && !leftmost) begin
      line_record_resolved[11] = left[MV_RIGHT];
    end
  endfunction

  // Settle a block of the previous row
  // A horizontal result that is still in the result stage replaces the rows that it writes.
  function automatic logic [159:0] settled_luma(input logic [159:0] block, input logic pending,
                                                input logic [79:0] rows);
    settled_luma = block;
    if (pending) begin
      settled_luma[159:80] = rows;
    end
  endfunction

  function automatic logic [79:0] settled_chroma(input logic [79:0] block, input logic pending,
                                                 input logic [39:0] rows);
    settled_chroma = block;
    if (pending) begin
      settled_chroma[79:60] = rows[39:20];
      settled_chroma[39:20] = rows[19:0];
    end
  endfunction

  row_state_t row_state;

  // Row registers
  // The current row's luma is a chain with the newest block at position 0, so that column b of a row that has
  // taken k blocks sits at position k - 1 - b.
  logic [159:0] chain_luma [17];
  logic [159:0] chain_merged [17];
  logic [79:0]  cur_chroma [17];
  logic [23:0]  cur_record [17];
  logic         cur_first [17];
  logic [1:0]   cur_strength [17];
  logic         cur_luma_edge [17];
  logic         cur_chroma_edge [17];
  logic [3:0]   cur_cb_base [17];
  logic [3:0]   cur_cr_base [17];
  logic [159:0] prev_luma [17];
  logic [79:0]  prev_chroma [17];
  logic [23:0]  prev_record [17];
  logic         cur_valid;
  logic         prev_valid;
  logic [4:0]   row_number;
  logic [4:0]   row_final;
  logic [4:0]   step;
  logic         column_present [17];
  logic [3:0]   block_row;
  logic [3:0]   prev_block_row;
  logic         row_clear;
  logic         row_clk;

  // Views of columns 0 to 15 and 1 to 16
  // A select by a five-bit index is built over 32 entries, so each pick selects among the columns that it can
  // reach, by an index of four or three bits, and takes column 16 apart where it can reach all 17.
  logic [3:0]   vertical_index;
  logic [3:0]   horizontal_index;
  logic [3:0]   write_index_new;
  logic [79:0]  cur_chroma_low [16];
  logic [23:0]  cur_record_low [16];
  logic [159:0] prev_luma_low [16];
  logic [79:0]  prev_chroma_low [16];
  logic         horizontal_luma_low [16];
  logic [1:0]   horizontal_strength_low [16];
  logic [1:0]   vertical_strength_right [16];
  logic         horizontal_chroma_low [16];
  logic [3:0]   cb_base_low [16];
  logic [3:0]   cr_base_low [16];
  logic         landing_low [16];
  logic         pending_low [16];
  logic [3:0]   cb_base_right [16];
  logic [3:0]   cr_base_right [16];
  logic         vertical_chroma_right [16];
  logic         landing_right [16];
  logic [159:0] prev_luma_right [16];
  logic [79:0]  prev_chroma_right [16];
  logic [23:0]  prev_record_right [16];
  logic         luma_pending_right [16];
  logic         chroma_pending_right [16];

  // Count rows from the top margin
  // Row 0 is the top margin and row k is block row k - 1. Column 0 is the left margin.
  assign row_final = {rows_height8, 1'b0};
  assign block_row = 4'(row_number - 5'd1);
  assign prev_block_row = 4'(row_number - 5'd2);

  // Register the columns of the unit
  // The pass's record settles by its first cycle and no step reads the columns before its second, so the
  // copy starts the write-back pick and the segment enables at a register of this stage.
  logic column_present_new [17];

  for (genvar b = 0; b < 17; b++) begin : g_column
    if (b == 0) begin : g_margin
      assign column_present_new[b] = !rows_first_col;
    end else begin : g_block
      assign column_present_new[b] = (5'(b - 1) < {rows_width8, 1'b0});
    end

    always_ff @(posedge clk) begin
      column_present[b] <= column_present_new[b];
    end
  end

  // Register the segment enables of each column
  // The row's presence bits reach every segment enable and through them the picks of the filter lines, so
  // each column takes them from registers loaded with the next values of the row counters.
  logic       cur_valid_new;
  logic       prev_valid_new;
  logic [4:0] row_number_new;
  logic [4:0] loaded_next;
  logic       vertical_present [17];
  logic       vertical_chroma_present [17];
  logic       horizontal_present [17];
  logic       loaded_above [17];


  // Issue block reads
  // The pass gives way to the windows, and its reads to nothing else.
  logic       load_q1;
  logic [4:0] load_q1_column;
  logic       load_q2;
  logic [4:0] load_q2_column;
  logic       load_q3;
  logic [4:0] load_q3_column;
  logic [5:0] load_qp;
  logic [3:0] load_cb_base;
  logic [3:0] load_cr_base;
  logic       load_idle;
  logic       stream_read;
  logic       tail_read;
  logic [3:0] read_block_column;
  logic [4:0] loaded;

  assign row_go = !issue_slot && !corner_read;
  assign stream_read = (row_state == ROW_STREAM) && (step <= 5'd16) && row_go;
  assign tail_read = (row_state == ROW_TAIL_READ) && (step < 5'd3) && row_go;
  assign row_read = stream_read || tail_read;
  assign load_idle = !load_q1 && !load_q2;
  assign read_block_column = 4'(step - 5'd1);

  always_comb begin
    row_read_address = {block_row, read_block_column};
    row_read_column = {rows_unit_x, read_block_column};
    row_read_row = block_row;
    if (tail_read) begin
      row_read_source = SOURCE_LINE;
      row_read_column = {rows_unit_x, 4'd0} - 11'd4 + {6'd0, step};
    end else if (step == 5'd0) begin
      row_read_source = rows_first_col ? SOURCE_ZERO : (row_number == 5'd0) ? SOURCE_CORNER : SOURCE_MARGIN;
    end else if (!column_present[step]) begin
      row_read_source = SOURCE_ZERO;
    end else begin
      row_read_source = (row_number == 5'd0) ? SOURCE_LINE : SOURCE_BANK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q1 <= 1'b0;
      load_q2 <= 1'b0;
    end else begin
      load_q1 <= row_read;
      load_q2 <= load_q1;
    end
  end

  always_ff @(posedge clk) begin
    load_q1_column <= step;
    load_q2_column <= load_q1_column;
  end

  // Map the chroma QP of each loaded block
  // The mapping and the row 0 strength are found a cycle after the load and kept with the row, so that the pick
  // of a segment is followed by the row's offset alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q3 <= 1'b0;
    end else begin
      load_q3 <= load_q2 && return_valid && (row_state == ROW_STREAM);
    end
  end

  always_ff @(posedge clk) begin
    load_q3_column <= load_q2_column;
    load_qp <= return_record[9:4];
  end

  assign load_cb_base = base_strength(chroma_index(load_qp, rows_cb_qp_offset));
  assign load_cr_base = base_strength(chroma_index(load_qp, rows_cr_qp_offset));

  // Enable vertical segments
  // Luma rows 62 and 63 are left to the unit below, because the line buffer must keep them as the HTDF left
  // them for the HTDF of the next unit row. The top margin brings them back for that reason alone.
  logic       row_vertical_luma [17];
  logic       row_vertical_chroma [17];
  logic       row_vertical_first [17];
  logic [3:0] row_vertical_lines;

  assign row_vertical_lines = (row_number == 5'd0) ? 4'b1100
                        : ((row_number == 5'd16) && !rows_last_row) ? 4'b0011
                        : 4'b1111;

  assign row_vertical_luma[0] = 1'b0;
  assign row_vertical_chroma[0] = 1'b0;

  for (genvar b = 1; b < 17; b++) begin : g_vertical_segment
    assign row_vertical_luma[b] = vertical_present[b] && cur_luma_edge[b];
    assign row_vertical_chroma[b] = vertical_chroma_present[b] && cur_chroma_edge[b];
  end

  // Test the edge on the left of each arriving block against the block before it
  // A chroma edge is ordered by the decoding index of the later CU, left first on a tie. The left margin belongs
  // to the unit before, so the edge at the unit's left side takes the index of Q. The order of two neighbouring
  // edges is found as the right one's block arrives and kept as one bit.
  logic [23:0] arrival_record_p;
  logic [7:0]  arrival_index_p;
  logic [7:0]  arrival_key;
  logic [7:0]  arrival_key_p;
  logic        arrival_first;
  logic        arrival_motion;
  logic [1:0]  arrival_row;
  logic        arrival_edge;

  assign arrival_motion = (return_record[LEFT_FIRST] || (load_q2_column == 5'd1)) ? return_record[MV_LEFT]
                        : arrival_record_p[MV_RIGHT];
  assign arrival_row = strength_row(arrival_record_p, return_record, arrival_motion);
  assign arrival_edge = !return_record[NOFILT_LEFT] && (arrival_row != 2'd3);

  assign arrival_key = ((load_q2_column == 5'd1) || (return_index > arrival_index_p)) ? return_index
                     : arrival_index_p;
  assign arrival_first = (arrival_key_p <= return_index) || (arrival_key_p <= arrival_index_p);

  for (genvar b = 0; b < 17; b++) begin : g_vertical_order
    if ((b >= 1) && (b <= 15)) begin : g_pair
      assign row_vertical_first[b] = cur_first[b];
    end else begin : g_end
      assign row_vertical_first[b] = 1'b1;
    end
  end

  // Filter vertical luma edges as the blocks arrive
  // Luma edges of one direction do not interact, so a vertical luma segment needs no order. It is filtered in
  // the cycle after its right block arrives, when that block and the one before it are at positions 0 and 1
  // of the chain, and only chroma goes through the pick.
  logic         luma_arrival;
  logic         luma_stream_valid;
  logic [4:0]   luma_stream_column;
  logic [1:0]   luma_stream_row;
  logic [5:0]   luma_vertical_limit;
  logic         luma_vertical_issue;
  logic         luma_vertical_valid;
  logic [4:0]   luma_vertical_column;
  logic [3:0]   luma_vertical_mask;
  logic         luma_vertical_result_valid;
  logic [4:0]   luma_vertical_result_column;
  logic [3:0]   luma_vertical_result_mask;
  logic         luma_vertical_done [17];

  assign luma_arrival = load_q2 && return_valid && (row_state == ROW_STREAM);

  // Take the tail blocks into the current row
  // The unit on the left stored its bottom row with column 15 unfinished, because only this unit can filter
  // that column. Its line words are read back at the end of the pass, when the current row is free, and
  // rewritten with this unit's final margin block.
  logic block_arrival;

  assign block_arrival = load_q2 && return_valid && ((row_state == ROW_STREAM) || (row_state == ROW_TAIL_READ));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_stream_valid <= 1'b0;
    end else begin
      luma_stream_valid <= luma_arrival;
    end
  end

  // Keep the column and strength row of the arriving block
  always_ff @(posedge row_clk) begin
    if (luma_arrival) begin
      luma_stream_column <= load_q2_column;
      luma_stream_row <= arrival_row;
    end
  end

  assign luma_vertical_limit = threshold(arrival_record_p[9:4], luma_stream_row);
  assign luma_vertical_issue = luma_stream_valid && row_vertical_luma[luma_stream_column];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_vertical_valid <= 1'b0;
      luma_vertical_result_valid <= 1'b0;
    end else begin
      luma_vertical_valid <= luma_vertical_issue;
      luma_vertical_result_valid <= luma_vertical_valid;
    end
  end

  always_ff @(posedge clk) begin
    luma_vertical_column <= luma_stream_column;
    luma_vertical_mask <= row_vertical_lines;
    luma_vertical_result_column <= luma_vertical_column;
    luma_vertical_result_mask <= luma_vertical_mask;
  end

  // A segment counts as done as it leaves the filter.
  always_ff @(posedge clk) begin
    if (!rst_n || row_clear) begin
      for (int b = 0; b < 17; b++) begin
        luma_vertical_done[b] <= 1'b0;
      end
    end else if (luma_vertical_valid) begin
      luma_vertical_done[luma_vertical_column] <= 1'b1;
    end
  end

  // Enable horizontal segments
  // Column 15 is left to the unit on the right, which still has to filter the vertical edge at its left side
  // first, except in the last unit column.
  logic       row_horizontal_luma [17];
  logic       row_horizontal_chroma [17];
  logic [1:0] row_horizontal_strength [17];

  for (genvar b = 0; b < 17; b++) begin : g_horizontal_segment
    logic [1:0] row;
    logic       present;

    assign present = horizontal_present[b];
    assign row = strength_row(prev_record[b], cur_record[b], cur_record[b][MV_TOP]);
    assign row_horizontal_strength[b] = row;
    assign row_horizontal_luma[b] = present && cur_record[b][EDGE_TOP] && !cur_record[b][NOFILT_TOP] && (row != 2'd3);
    assign row_horizontal_chroma[b] = present && cur_record[b][CHROMA_TOP] && !cur_record[b][NOFILT_TOP]
                                  && (row != 2'd3);
  end

  // Result stage
  // The output registers of the shared filters hold the results before they go into the row registers. Until
  // then every reader of a block that a result changes takes the result from there.
  logic        row_vertical_result_valid;
  logic [4:0]  row_vertical_result_column;
  logic        row_vertical_result_chroma_on;
  logic [39:0] row_vertical_luma_result [4];
  logic [39:0] row_vertical_chroma_result [4];
  logic        row_horizontal_result_valid;
  logic [4:0]  row_horizontal_result_column;
  logic        row_horizontal_result_chroma_on;
  logic [39:0] row_horizontal_luma_result [4];
  logic [39:0] row_horizontal_chroma_result [4];

  for (genvar l = 0; l < 4; l++) begin : g_result
    assign row_vertical_luma_result[l] = luma_lines_out[80*l + 20 +: 40];
    assign row_horizontal_luma_result[l] = luma_lines_out[80*(4+l) + 20 +: 40];
    assign row_vertical_chroma_result[l] = chroma_lines_out[40*l +: 40];
    assign row_horizontal_chroma_result[l] = chroma_lines_out[40*(4+l) +: 40];
  end

  // Filter horizontal luma edges in arrival order
  // The luma edge above block b needs only the vertical luma results of blocks b and b + 1, so it is filtered
  // in the slot of block b + 1, three cycles after that block arrives, as the result of its left edge leaves the
  // filter. Column 16 follows in the next cycle. Block b is then within the first four positions of the chain.
  logic         luma_slot_middle;
  logic [4:0]   luma_slot_middle_column;
  logic         luma_slot;
  logic [4:0]   luma_slot_column;
  logic         luma_slot_end;
  logic         luma_horizontal_issue;
  logic [4:0]   luma_horizontal_pick;
  logic [3:0]   luma_slot_index;
  logic         luma_horizontal_on;
  logic [79:0]  luma_horizontal_q;
  logic [79:0]  luma_horizontal_p;
  logic [23:0]  luma_horizontal_record_q;
  logic [1:0]   luma_horizontal_row;
  logic         luma_horizontal_valid;
  logic [4:0]   luma_horizontal_column;
  logic         luma_horizontal_result_valid;
  logic [4:0]   luma_horizontal_result_column;
  logic         luma_horizontal_done [17];

  always_ff @(posedge clk) begin
    if (!rst_n || row_clear) begin
      luma_slot_middle <= 1'b0;
      luma_slot <= 1'b0;
      luma_slot_end <= 1'b0;
    end else begin
      luma_slot_middle <= luma_stream_valid;
      luma_slot <= luma_slot_middle;
      luma_slot_end <= luma_slot && (luma_slot_column == 5'd16);
    end
  end

  always_ff @(posedge clk) begin
    luma_slot_middle_column <= luma_stream_column;
    luma_slot_column <= luma_slot_middle_column;
  end

  assign luma_slot_index = 4'(luma_slot_column - 5'd1);
  assign luma_horizontal_pick = luma_slot_end ? 5'd16 : {1'b0, luma_slot_index};
  assign luma_horizontal_on = luma_slot_end ? row_horizontal_luma[16] : horizontal_luma_low[luma_slot_index];
  assign luma_horizontal_issue = (luma_slot_end || (luma_slot && (luma_slot_column != 5'd0))) && luma_horizontal_on
                                 && (row_state == ROW_STREAM);

  // Registered chain position of the horizontal luma lane (below)
  logic       luma_horizontal_at [4];

  // Take rows 0 and 1 of the lower block from the chain and rows 2 and 3 of the upper one from the previous row
  always_comb begin
    luma_horizontal_q = chain_merged[0][79:0];
    for (int p = 1; p < 4; p++) begin
      if (luma_horizontal_at[p]) begin
        luma_horizontal_q = chain_merged[p][79:0];
      end
    end
  end

  assign luma_horizontal_p = luma_slot_end ? prev_luma[16][159:80] : prev_luma_low[luma_slot_index][159:80];
  assign luma_horizontal_record_q = luma_slot_end ? cur_record[16] : cur_record_low[luma_slot_index];
  assign luma_horizontal_row = luma_slot_end ? row_horizontal_strength[16] : horizontal_strength_low[luma_slot_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_horizontal_valid <= 1'b0;
      luma_horizontal_result_valid <= 1'b0;
    end else begin
      luma_horizontal_valid <= luma_horizontal_issue;
      luma_horizontal_result_valid <= luma_horizontal_valid;
    end
  end

  always_ff @(posedge clk) begin
    luma_horizontal_column <= luma_horizontal_pick;
    luma_horizontal_result_column <= luma_horizontal_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || row_clear) begin
      for (int b = 0; b < 17; b++) begin
        luma_horizontal_done[b] <= 1'b0;
      end
    end else if (luma_horizontal_valid) begin
      luma_horizontal_done[luma_horizontal_column] <= 1'b1;
    end
  end

  // Merge the results that land in the chain
  // A vertical result lands three cycles after its right block arrives and a horizontal one five cycles after,
  // so their blocks are within the first four and six positions.
  // Register the chain positions of the landing results
  // The positions follow the returned-block count, and the merge selects of the first six chain positions take
  // them decoded from registers. Entry k of vertical_at is position k - 1, which is where the right half of the
  // segment's left block lies.
  logic [4:0] vertical_position_new;
  logic [4:0] horizontal_position_new;
  logic [4:0] luma_horizontal_position_new;
  logic       luma_slot_end_new;
  logic [4:0] luma_horizontal_pick_new;
  logic       vertical_at [5];
  logic       horizontal_at [6];

  assign luma_slot_end_new = rst_n && !row_clear && luma_slot && (luma_slot_column == 5'd16);
  assign luma_horizontal_pick_new = luma_slot_end_new ? 5'd16 : {1'b0, 4'(luma_slot_middle_column - 5'd1)};
  assign vertical_position_new = loaded_next - 5'd1 - luma_vertical_column;
  assign horizontal_position_new = loaded_next - 5'd1 - luma_horizontal_column;
  assign luma_horizontal_position_new = loaded_next - 5'd1 - luma_horizontal_pick_new;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      vertical_at[k] <= (vertical_position_new == 5'(k - 1));
    end
    for (int k = 0; k < 6; k++) begin
      horizontal_at[k] <= (horizontal_position_new == 5'(k));
    end
    for (int k = 0; k < 4; k++) begin
      luma_horizontal_at[k] <= (luma_horizontal_position_new == 5'(k));
    end
  end

  for (genvar p = 0; p < 17; p++) begin : g_chain_merge
    if (p < 6) begin : g_front
      logic vertical_here;
      logic vertical_before;
      logic horizontal_here;

      if (p < 4) begin : g_vertical
        assign vertical_here = luma_vertical_result_valid && vertical_at[p+1];
        assign vertical_before = luma_vertical_result_valid && vertical_at[p];
      end else begin : g_no_vertical
        assign vertical_here = 1'b0;
        assign vertical_before = 1'b0;
      end
      assign horizontal_here = luma_horizontal_result_valid && horizontal_at[p];

      always_comb begin
        chain_merged[p] = chain_luma[p];
        for (int l = 0; l < 4; l++) begin
          if (luma_vertical_result_mask[l]) begin
            if (vertical_here) begin
              chain_merged[p][10*(4*l) +: 20] = row_vertical_luma_result[l][39:20];
            end
            if (vertical_before) begin
              chain_merged[p][10*(4*l+2) +: 20] = row_vertical_luma_result[l][19:0];
            end
          end
          if (horizontal_here) begin
            chain_merged[p][10*l +: 10] = row_horizontal_luma_result[l][29:20];
            chain_merged[p][10*(4+l) +: 10] = row_horizontal_luma_result[l][39:30];
          end
        end
      end
    end else begin : g_back
      assign chain_merged[p] = chain_luma[p];
    end
  end

  // Track the segments of the row
  // Blocks return in column order, so a count of returned blocks tells which records are known. A vertical
  // segment is known with the block on its right, because its chroma edge may have to wait for that neighbour.
  // A chroma edge that waits for a neighbour issues while the neighbour's result is on the filter output, and
  // takes the one shared sample from there.
  logic       row_vertical_valid;
  logic [4:0] row_vertical_column;
  logic       row_vertical_chroma_on;
  logic       row_vertical_landing [18];
  logic       row_vertical_pending [18];
  logic       row_vertical_issued [17];
  logic       row_vertical_done [17];
  logic       row_vertical_settled [18];
  logic       row_vertical_ready [17];
  logic       row_horizontal_issued [17];
  logic       row_horizontal_done [17];
  logic       row_horizontal_settled [17];
  logic       row_horizontal_ready [17];
  logic       row_vertical_open;
  logic       row_horizontal_open;

  assign row_vertical_settled[0] = 1'b1;
  assign row_vertical_settled[17] = 1'b1;
  assign row_vertical_ready[0] = 1'b0;

  for (genvar b = 0; b < 18; b++) begin : g_vertical_landing
    assign row_vertical_landing[b] = row_vertical_valid && row_vertical_chroma_on && (row_vertical_column == 5'(b));
    assign row_vertical_pending[b] = row_vertical_result_valid && row_vertical_result_chroma_on
                                     && (row_vertical_result_column == 5'(b));
  end

  for (genvar b = 1; b < 17; b++) begin : g_vertical_state
    logic known;
    logic wait_left;
    logic wait_right;

    assign known = loaded_above[(b == 16) ? 16 : b + 1];
    assign row_vertical_settled[b] = loaded_above[b] && (!row_vertical_luma[b] || luma_vertical_done[b])
                                     && (!row_vertical_chroma[b] || row_vertical_done[b]);

    if (b >= 2) begin : g_left
      assign wait_left = row_vertical_chroma[b] && row_vertical_chroma[b-1] && row_vertical_first[b-1]
                         && !row_vertical_done[b-1] && !row_vertical_landing[b-1];
    end else begin : g_no_left
      assign wait_left = 1'b0;
    end
    if (b <= 15) begin : g_right
      assign wait_right = row_vertical_chroma[b] && row_vertical_chroma[b+1] && !row_vertical_first[b]
                          && !row_vertical_done[b+1] && !row_vertical_landing[b+1];
    end else begin : g_no_right
      assign wait_right = 1'b0;
    end

    assign row_vertical_ready[b] = known && row_vertical_chroma[b] && !row_vertical_issued[b] && !wait_left
                                   && !wait_right;
  end

  for (genvar b = 0; b < 17; b++) begin : g_horizontal_state
    assign row_horizontal_settled[b] = loaded_above[b] && (!row_horizontal_luma[b] || luma_horizontal_done[b])
                                       && (!row_horizontal_chroma[b] || row_horizontal_done[b]);
    assign row_horizontal_ready[b] = loaded_above[b] && row_vertical_settled[b] && row_vertical_settled[b+1]
                                     && row_horizontal_chroma[b] && !row_horizontal_issued[b];
  end

  always_comb begin
    row_vertical_open = 1'b0;
    row_horizontal_open = 1'b0;
    for (int b = 0; b < 17; b++) begin
      if (!row_vertical_settled[b]) begin
        row_vertical_open = 1'b1;
      end
      if (!row_horizontal_settled[b]) begin
        row_horizontal_open = 1'b1;
      end
    end
  end

  // Pick the next segments
  logic       row_vertical_pick_valid;
  logic [4:0] row_vertical_pick;
  logic       row_horizontal_pick_valid;
  logic [4:0] row_horizontal_pick;

  always_comb begin
    row_vertical_pick_valid = 1'b0;
    row_vertical_pick = 5'd1;
    row_horizontal_pick_valid = 1'b0;
    row_horizontal_pick = '0;
    for (int b = 16; b >= 0; b--) begin
      if (row_vertical_ready[b]) begin
        row_vertical_pick_valid = 1'b1;
        row_vertical_pick = 5'(b);
      end
      if (row_horizontal_ready[b]) begin
        row_horizontal_pick_valid = 1'b1;
        row_horizontal_pick = 5'(b);
      end
    end
  end

  // Take the chroma strength of column 16 from the load stage
  // Segments of the other columns wait for the block on their right, which arrives at least a cycle after
  // theirs. Column 16 is the last block of a row, and its segments can be picked in the cycle after it arrives.
  logic [3:0] row_cb_base [17];
  logic [3:0] row_cr_base [17];

  for (genvar b = 0; b < 17; b++) begin : g_chroma_base
    if (b == 16) begin : g_last
      assign row_cb_base[b] = (load_q3 && (load_q3_column == 5'd16)) ? load_cb_base : cur_cb_base[b];
      assign row_cr_base[b] = (load_q3 && (load_q3_column == 5'd16)) ? load_cr_base : cur_cr_base[b];
    end else begin : g_held
      assign row_cb_base[b] = cur_cb_base[b];
      assign row_cr_base[b] = cur_cr_base[b];
    end
  end

  // Narrow the selects
  assign vertical_index = 4'(row_vertical_pick - 5'd1);
  assign horizontal_index = row_horizontal_pick[3:0];

  for (genvar b = 0; b < 16; b++) begin : g_view
    assign cur_chroma_low[b] = cur_chroma[b];
    assign cur_record_low[b] = cur_record[b];
    assign prev_luma_low[b] = prev_luma[b];
    assign prev_chroma_low[b] = prev_chroma[b];
    assign horizontal_luma_low[b] = row_horizontal_luma[b];
    assign horizontal_strength_low[b] = row_horizontal_strength[b];
    assign vertical_strength_right[b] = cur_strength[b+1];
    assign horizontal_chroma_low[b] = row_horizontal_chroma[b];
    assign cb_base_low[b] = row_cb_base[b];
    assign cr_base_low[b] = row_cr_base[b];
    assign landing_low[b] = row_vertical_landing[b];
    assign pending_low[b] = row_vertical_pending[b];
    assign cb_base_right[b] = row_cb_base[b+1];
    assign cr_base_right[b] = row_cr_base[b+1];
    assign vertical_chroma_right[b] = row_vertical_chroma[b+1];
    assign landing_right[b] = row_vertical_landing[b+2];
    assign prev_luma_right[b] = prev_luma[b+1];
    assign prev_chroma_right[b] = prev_chroma[b+1];
    assign prev_record_right[b] = prev_record[b+1];
  end

  // Gather the picked lines
  logic [79:0]  row_vertical_chroma_p;
  logic [79:0]  row_vertical_chroma_q;
  logic [1:0]   row_vertical_row;
  logic [79:0]  row_horizontal_chroma_p;
  logic [79:0]  row_horizontal_chroma_q;
  logic [1:0]   row_horizontal_row;
  logic [39:0]  row_vertical_chroma_line [4];
  logic [39:0]  row_vertical_chroma_bypass [4];
  logic [39:0]  row_horizontal_luma_line [4];
  logic [39:0]  row_horizontal_chroma_line [4];

  // Take both blocks of a vertical chroma segment from one select
  // Blocks i and i + 1 lie in the column pair that holds block i or in that pair and the column after it.
  logic [79:0] vertical_pair [8][3];
  logic [79:0] vertical_picked [3];

  for (genvar k = 0; k < 8; k++) begin : g_vertical_pair
    for (genvar h = 0; h < 3; h++) begin : g_block
      assign vertical_pair[k][h] = cur_chroma[2*k+h];
    end
  end

  for (genvar h = 0; h < 3; h++) begin : g_vertical_picked
    assign vertical_picked[h] = vertical_pair[vertical_index[3:1]][h];
  end

  assign row_vertical_chroma_p = vertical_index[0] ? vertical_picked[1] : vertical_picked[0];
  assign row_vertical_chroma_q = vertical_index[0] ? vertical_picked[2] : vertical_picked[1];
  assign row_vertical_row = vertical_strength_right[vertical_index];

  assign row_horizontal_chroma_p = row_horizontal_pick[4] ? prev_chroma[16] : prev_chroma_low[horizontal_index];

  // Forward a vertical result to the horizontal lane
  // A horizontal segment can start while the last vertical result of its block is still in the result stage,
  // one cycle before the row registers hold it.
  always_comb begin
    row_horizontal_chroma_q = row_horizontal_pick[4] ? cur_chroma[16] : cur_chroma_low[horizontal_index];
    for (int l = 0; l < 4; l++) begin
      if (row_vertical_result_valid && row_vertical_result_chroma_on) begin
        if (row_vertical_result_column == row_horizontal_pick) begin
          row_horizontal_chroma_q[40*(l/2) + 10*(2*(l%2)) +: 10] = row_vertical_chroma_result[l][29:20];
        end
        if (row_vertical_result_column == 5'(row_horizontal_pick + 5'd1)) begin
          row_horizontal_chroma_q[40*(l/2) + 10*(2*(l%2)+1) +: 10] = row_vertical_chroma_result[l][19:10];
        end
      end
    end
  end
  assign row_horizontal_row = row_horizontal_pick[4] ? row_horizontal_strength[16]
                                                     : horizontal_strength_low[horizontal_index];

  for (genvar l = 0; l < 4; l++) begin : g_pick_line
    localparam int K = l / 2;
    localparam int M = l % 2;

    assign row_vertical_chroma_line[l] = {row_vertical_chroma_q[40*K + 10*(2*M+1) +: 10],
                                      row_vertical_chroma_q[40*K + 10*(2*M) +: 10],
                                      row_vertical_chroma_p[40*K + 10*(2*M+1) +: 10],
                                      row_vertical_chroma_p[40*K + 10*(2*M) +: 10]};
    assign row_horizontal_luma_line[l] = {luma_horizontal_q[10*(4+l) +: 10], luma_horizontal_q[10*l +: 10],
                                          luma_horizontal_p[10*(4+l) +: 10], luma_horizontal_p[10*l +: 10]};
    assign row_horizontal_chroma_line[l] = {row_horizontal_chroma_q[40*K + 10*(2+M) +: 10],
                                        row_horizontal_chroma_q[40*K + 10*M +: 10],
                                        row_horizontal_chroma_p[40*K + 10*(2+M) +: 10],
                                        row_horizontal_chroma_p[40*K + 10*M +: 10]};
  end

  // Filter both directions
  // The pass filters on the window filters, which are idle in non-ADDB mode. Lines 0 to 3 of each filter
  // take the vertical segment and lines 4 to 7 the horizontal one. The filters load their sample registers
  // every cycle of the pass, so that the pick does not reach their load enables.
  logic        row_vertical_issue;
  logic        row_horizontal_issue;
  logic        row_horizontal_valid;
  logic [4:0]  row_horizontal_column;
  logic        row_horizontal_chroma_on;
  logic [5:0]  row_vertical_chroma_limit [2];
  logic [5:0]  row_horizontal_luma_limit;
  logic [5:0]  row_horizontal_chroma_limit [2];

  assign row_vertical_issue = row_vertical_pick_valid && (row_state == ROW_STREAM);
  assign row_horizontal_issue = row_horizontal_pick_valid && (row_state == ROW_STREAM);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_vertical_valid <= 1'b0;
      row_horizontal_valid <= 1'b0;
    end else begin
      row_vertical_valid <= row_vertical_issue;
      row_horizontal_valid <= row_horizontal_issue;
    end
  end

  always_ff @(posedge clk) begin
    row_vertical_column <= row_vertical_pick;
    row_vertical_chroma_on <= vertical_chroma_right[vertical_index];
    row_horizontal_column <= row_horizontal_pick;
    row_horizontal_chroma_on <= row_horizontal_pick[4] ? row_horizontal_chroma[16]
                                                       : horizontal_chroma_low[horizontal_index];
  end

  assign row_vertical_chroma_limit[0] = threshold_of(cb_base_right[vertical_index], row_vertical_row);
  assign row_vertical_chroma_limit[1] = threshold_of(cr_base_right[vertical_index], row_vertical_row);
  assign row_horizontal_luma_limit = threshold(luma_horizontal_record_q[9:4], luma_horizontal_row);
  assign row_horizontal_chroma_limit[0] = threshold_of(row_horizontal_pick[4] ? row_cb_base[16]
                                                      : cb_base_low[horizontal_index], row_horizontal_row);
  assign row_horizontal_chroma_limit[1] = threshold_of(row_horizontal_pick[4] ? row_cr_base[16]
                                                      : cr_base_low[horizontal_index], row_horizontal_row);
  assign row_luma_limits = {row_horizontal_luma_limit, luma_vertical_limit};
  assign row_chroma_limits = {row_horizontal_chroma_limit[1], row_horizontal_chroma_limit[0],
                              row_vertical_chroma_limit[1], row_vertical_chroma_limit[0]};
  assign row_take_left = landing_low[vertical_index];
  assign row_take_right = landing_right[vertical_index];

  for (genvar l = 0; l < 4; l++) begin : g_filter_line
    assign row_luma_lines[40*l +: 40] = {chain_luma[0][40*l +: 20], chain_luma[1][40*l + 20 +: 20]};
    assign row_luma_lines[40*(4+l) +: 40] = row_horizontal_luma_line[l];
    assign row_chroma_lines[40*l +: 40] = row_vertical_chroma_bypass[l];
    assign row_chroma_lines[40*(4+l) +: 40] = row_horizontal_chroma_line[l];
  end

  // Forward a neighbour's chroma result
  // The neighbour on the left writes p1 of the picked edge, and the neighbour on the right writes q1. A
  // neighbour still in the filter reaches the result stage as the picked edge enters the filter, so the filter
  // takes the common sample from there. A neighbour in the result stage is taken at the pick, and that is only
  // ever the left one. The pick takes the lowest ready segment, so an edge that waits for its right neighbour
  // issues while that neighbour is in the filter or, if it also waits for its left one, after the right
  // neighbour's result is in the row registers.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      row_vertical_chroma_bypass[l] = row_vertical_chroma_line[l];
      if (pending_low[vertical_index]) begin
        row_vertical_chroma_bypass[l][9:0] = row_vertical_chroma_result[l][29:20];
      end
    end
  end

  // Follow the segments into the result stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_vertical_result_valid <= 1'b0;
      row_horizontal_result_valid <= 1'b0;
    end else begin
      row_vertical_result_valid <= row_vertical_valid;
      row_horizontal_result_valid <= row_horizontal_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_vertical_result_column <= row_vertical_column;
    row_vertical_result_chroma_on <= row_vertical_chroma_on;
    row_horizontal_result_column <= row_horizontal_column;
    row_horizontal_result_chroma_on <= row_horizontal_chroma_on;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || row_clear) begin
      for (int b = 0; b < 17; b++) begin
        row_vertical_issued[b] <= 1'b0;
        row_vertical_done[b] <= 1'b0;
        row_horizontal_issued[b] <= 1'b0;
        row_horizontal_done[b] <= 1'b0;
      end
    end else begin
      if (row_vertical_issue) begin
        row_vertical_issued[row_vertical_pick] <= 1'b1;
      end
      if (row_vertical_valid) begin
        row_vertical_done[row_vertical_column] <= 1'b1;
      end
      if (row_horizontal_issue) begin
        row_horizontal_issued[row_horizontal_pick] <= 1'b1;
      end
      if (row_horizontal_valid) begin
        row_horizontal_done[row_horizontal_column] <= 1'b1;
      end
    end
  end

  // Forward horizontal results to the writes of the previous row
  // A block counts as final once its horizontal result leaves the filter, so its write can take the result from
  // the result stage.
  logic         row_horizontal_luma_pending [17];
  logic         row_horizontal_chroma_pending [17];
  logic [79:0]  row_horizontal_prev_luma;
  logic [39:0]  row_horizontal_prev_chroma;
  logic [159:0] row_left_luma;
  logic [79:0]  row_left_chroma;

  for (genvar b = 0; b < 17; b++) begin : g_horizontal_pending
    assign row_horizontal_luma_pending[b] = luma_horizontal_result_valid && (luma_horizontal_result_column == 5'(b));
    assign row_horizontal_chroma_pending[b] = row_horizontal_result_valid && row_horizontal_result_chroma_on
                                              && (row_horizontal_result_column == 5'(b));
  end

  for (genvar l = 0; l < 4; l++) begin : g_prev_rows
    assign row_horizontal_prev_luma[10*l +: 10] = row_horizontal_luma_result[l][9:0];
    assign row_horizontal_prev_luma[10*(4+l) +: 10] = row_horizontal_luma_result[l][19:10];
    assign row_horizontal_prev_chroma[20*(l/2) + 10*(l%2) +: 10] = row_horizontal_chroma_result[l][19:10];
  end

  for (genvar b = 0; b < 16; b++) begin : g_pending_view
    assign luma_pending_right[b] = row_horizontal_luma_pending[b+1];
    assign chroma_pending_right[b] = row_horizontal_chroma_pending[b+1];
  end

  assign row_left_luma = settled_luma(prev_luma[0], row_horizontal_luma_pending[0], row_horizontal_prev_luma);
  assign row_left_chroma = settled_chroma(prev_chroma[0], row_horizontal_chroma_pending[0],
                                          row_horizontal_prev_chroma);

  // Write back final blocks
  // Reads come first. Each block of the previous row goes back once its horizontal edge is done, the leftmost
  // such block first, so that the write-backs follow the edges in either direction.
  logic       row_written [17];
  logic       row_write_pick_valid;
  logic [4:0] row_write_pick;
  logic       row_written_all;
  logic       row_bank_write;
  logic       bank_rows;
  logic       row_bottom;
  logic       row_move;
  logic       row_stream_done;

  // Send the bottom row of a unit above another to the line buffer only
  // No window reads block row 15 of such a unit, so the pass writes it to the line buffer straight from the
  // row registers and not to the bank.
  assign row_bottom = !cur_valid && !rows_last_row;
  assign bank_rows = prev_valid && (row_number != 5'd1) && !row_bottom;

  always_comb begin
    row_written_all = 1'b1;
    for (int b = 1; b < 17; b++) begin
      if (bank_rows && column_present[b] && !row_written[b]) begin
        row_written_all = 1'b0;
      end
    end
  end

  // Pick the next write-back a cycle ahead
  // The pick is formed from the values that the pass registers take at this edge and is registered, so that
  // the write-back select reaches its 240 data bits from flip-flops alone. It names the same block in the same
  // cycle as a pick formed from the registers themselves. Within a row a column's horizontal tests change only
  // as its block arrives, and a row move clears every column except after the last row, which has no edges.
  // A block that arrives now lies to the right of every other block that can be ready, so its record, which
  // comes late from the macros, enters the pick last.
  logic       row_final_move;
  logic [4:0] loaded_new;
  logic       write_ready_held [17];
  logic       write_open_new [17];
  logic       write_pick_held_valid;
  logic [4:0] write_pick_held;
  logic       write_arrival_ready;
  logic       write_arrival_pick;
  logic       write_pick_valid_new;
  logic [4:0] write_pick_new;

  assign row_final_move = (row_state == ROW_STREAM) && row_stream_done && cur_valid && (row_number == row_final);
  assign loaded_new = loaded + 5'(luma_arrival);
  assign write_ready_held[0] = 1'b0;
  assign write_open_new[0] = 1'b0;

  for (genvar b = 1; b < 17; b++) begin : g_write_ready
    logic luma_done_new;
    logic chroma_done_new;
    logic settled_new;
    logic written_new;

    assign luma_done_new = luma_horizontal_done[b] || (luma_horizontal_valid && (luma_horizontal_column == 5'(b)));
    assign chroma_done_new = row_horizontal_done[b] || (row_horizontal_valid && (row_horizontal_column == 5'(b)));
    assign settled_new = (loaded_new > 5'(b)) && (!row_horizontal_luma[b] || luma_done_new)
                         && (!row_horizontal_chroma[b] || chroma_done_new);
    assign written_new = row_written[b] || (row_bank_write && (row_write_pick == 5'(b)));
    assign write_open_new[b] = bank_rows && column_present[b] && !written_new;
    assign write_ready_held[b] = row_clear ? (row_final_move && rows_last_row && column_present[b])
                                           : (!(luma_arrival && (load_q2_column == 5'(b))) && write_open_new[b]
                                              && settled_new);
  end

  // Test the edge above the arriving block
  // An edge is filtered unless both blocks are inter without a coded residual and the motion bit is clear,
  // which is strength row 3.
  logic above_open;
  logic above_present;
  logic above_prev_coded;
  logic above_coded;
  logic above_edge;

  always_comb begin
    above_open = 1'b0;
    above_present = 1'b0;
    above_prev_coded = 1'b0;
    for (int b = 1; b < 17; b++) begin
      if (load_q2_column == 5'(b)) begin
        above_open = write_open_new[b];
        above_present = horizontal_present[b];
        above_prev_coded = (prev_record[b][PRED_MODE +: 2] == 2'd1) || (prev_record[b][PRED_MODE +: 2] == 2'd2)
                           || prev_record[b][CBF_LUMA];
      end
    end
  end

  assign above_coded = (return_record[PRED_MODE +: 2] == 2'd1) || (return_record[PRED_MODE +: 2] == 2'd2)
                       || return_record[CBF_LUMA] || return_record[MV_TOP];
  assign above_edge = above_present && (return_record[EDGE_TOP] || return_record[CHROMA_TOP])
                      && !return_record[NOFILT_TOP] && (above_prev_coded || above_coded);

  always_comb begin
    write_pick_held_valid = 1'b0;
    write_pick_held = 5'd1;
    for (int b = 16; b >= 1; b--) begin
      if (write_ready_held[b]) begin
        write_pick_held_valid = 1'b1;
        write_pick_held = 5'(b);
      end
    end
  end

  // No block arrives in a cycle that clears the row.
  assign write_arrival_ready = luma_arrival && above_open && !above_edge;
  assign write_arrival_pick = !write_pick_held_valid && write_arrival_ready;
  assign write_pick_valid_new = write_pick_held_valid || write_arrival_ready;
  assign write_pick_new = write_arrival_pick ? load_q2_column : write_pick_held;

  // A horizontal result that lands in this cycle is still in the result stage when its block is written.
  // An arriving block has no result yet, so the flags follow the held blocks alone.
  logic write_luma_pending;
  logic write_chroma_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_pick_valid <= 1'b0;
      write_luma_pending <= 1'b0;
      write_chroma_pending <= 1'b0;
    end else begin
      row_write_pick_valid <= write_pick_valid_new;
      write_luma_pending <= luma_horizontal_valid && write_pick_held_valid
                            && (luma_horizontal_column == write_pick_held);
      write_chroma_pending <= row_horizontal_valid && row_horizontal_chroma_on && write_pick_held_valid
                              && (row_horizontal_column == write_pick_held);
    end
  end

  always_ff @(posedge clk) begin
    row_write_pick <= write_pick_new;
  end

  assign row_bank_write = (row_state == ROW_STREAM) && row_write_pick_valid && !stream_read && row_go;

  // Collect the left-margin words
  // A margin word holds two block rows of luma and four of chroma. Each final margin block is written at once,
  // so that a window can read it one row after it is final. The word is read in the second block row that it
  // holds, before the first of its margin writes, and each margin write puts its final block into that copy.
  // The rows above a margin block then come from the copy as written, and the rows below it as read.
  logic [319:0] margin_luma_word;
  logic [319:0] margin_chroma_word;
  logic [63:0]  margin_edge_word;

  // Collect the right-column words for the next unit
  // Column 15 goes to the margin store after its vertical edges, two block rows of luma and four of chroma
  // to a word, so the rows before the last of a word are held until the word is written.
  logic [159:0] right_luma;
  logic [79:0]  right_chroma [3];
  logic [15:0]  right_record [3];
  logic         right_due;
  logic         right_chroma_due;
  logic [15:0]  right_line_record;

  // Write line-buffer words
  logic [3:0]   write_step;
  logic [3:0]   write_step_next;
  logic [3:0]   write_step_new;
  logic         write_due;
  logic         write_ready;
  logic         write_free;
  logic         write_issue;
  logic         pass_line_read;
  logic         row_ahead_start;
  logic         rows_ahead_taken;
  logic         horizontal_prefix [17];
  logic         row_top;
  logic         row_line;
  logic [2:0]   line_word;
  logic         line_word_chroma;
  logic         line_word_present;
  logic [319:0] row_write_luma;
  logic [319:0] row_write_chroma_word;
  logic [63:0]  row_write_edge;
  logic         margin_write;
  logic         margin_copy;
  logic         row_start;
  logic         bottom_allowed;

  // Step through the writes of the previous row
  // Step 0 writes the right-column word, step 1 the corner or the left-margin word, and steps 2 to 9 the line
  // words of the top margin or of the bottom row. Each goes once its blocks are final, beside the bank
  // accesses of the stream, in a cycle in which neither a window nor the pass reads a line buffer.
  assign row_top = (row_number == 5'd1);
  assign row_line = prev_valid && (row_top || row_bottom);
  assign right_due = prev_valid && !row_top && !rows_last_col && prev_block_row[0];
  assign right_chroma_due = (prev_block_row[1:0] == 2'd3) || !cur_valid;
  assign right_line_record = line_record_resolved(prev_record[16], prev_record[15], 1'b0);

  // Hold the bottom row until the unit's first window row has read the top margin
  // The bottom row overwrites the top margin's line words. The drain can fall behind the pass while the
  // output link stalls, and a pass that started ahead belongs to a unit whose windows have not begun.
  assign bottom_allowed = !rows_ahead && (sequence_state != SEQ_IDLE)
                        && ((sequence_state == SEQ_FINISH) || (window_j != 4'd0));
  assign line_word = 3'(write_step - 4'd2);
  assign line_word_chroma = line_word[0] || ({1'b0, line_word} == 4'(rows_width8 - 4'd1));
  assign line_word_present = column_present[{1'b0, line_word, 1'b1}];

  assign horizontal_prefix[0] = row_horizontal_settled[0];

  for (genvar b = 1; b < 17; b++) begin : g_horizontal_prefix
    assign horizontal_prefix[b] = horizontal_prefix[b-1] && row_horizontal_settled[b];
  end

  always_comb begin
    write_due = 1'b0;
    write_ready = 1'b1;
    if (write_step == 4'd0) begin
      write_due = right_due;
    end else if (write_step == 4'd1) begin
      write_due = prev_valid && column_present[0];
      write_ready = row_horizontal_settled[0];
    end else if (write_step <= 4'd9) begin
      write_due = line_word_present;
      write_ready = horizontal_prefix[{1'b0, line_word, 1'b0} + 5'd2] && (row_top || bottom_allowed);
    end
  end

  assign pass_line_read = row_read && ((row_read_source == SOURCE_LINE) || (row_read_source == SOURCE_MARGIN));
  assign write_free = row_go && !pass_line_read;
  assign write_issue = (row_state == ROW_STREAM) && (write_step <= 4'd9) && write_due && write_ready && write_free;
  assign write_step_next = ((write_step == 4'd1) && !row_line) ? 4'd10 : write_step + 4'd1;
  assign margin_write = write_issue && (write_step == 4'd1) && !row_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      margin_copy <= 1'b0;
    end else begin
      margin_copy <= margin_write;
    end
  end
  assign row_start = (row_state == ROW_IDLE) && (sequence_state == SEQ_IDLE) && drain_start && rows_needed
                   && !rows_ahead_taken;
  assign row_clear = row_start || row_ahead_start || ((row_state == ROW_STREAM) && row_stream_done);

  // Start the next unit's pass during this unit's last window row
  // Only a unit of the last unit column qualifies. It writes no column-15 margin word, so the set that these
  // windows read stays as it is, and from the last window row on they read neither the corner register nor a
  // line-buffer word that the pass writes.
  logic window_last_row;

  assign window_last_row = (sequence_state == SEQ_FINISH)
                         || ((sequence_state == SEQ_ISSUE) && (job == JOB_WINDOW) && (window_j == window_j_last));
  assign row_ahead_start = (row_state == ROW_IDLE) && rows_needed && window_last_row && rows_ahead_ready
                         && !rows_ahead_taken && !drain_done;

  // The unit control registers the pass's bank from rows_ahead_next.
  assign rows_ahead_next = row_ahead_start || (rows_ahead && !drain_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_ahead <= 1'b0;
      rows_ahead_taken <= 1'b0;
    end else begin
      rows_ahead <= rows_ahead_next;
      if (row_ahead_start) begin
        rows_ahead_taken <= 1'b1;
      end else if (drain_start) begin
        rows_ahead_taken <= 1'b0;
      end
    end
  end

  always_comb begin
    write_step_new = write_step;
    if (!rst_n || row_clear) begin
      write_step_new = '0;
    end else if ((row_state == ROW_STREAM) && (write_step <= 4'd9) && (write_issue || !write_due)) begin
      write_step_new = write_step_next;
    end
  end

  always_ff @(posedge clk) begin
    write_step <= write_step_new;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || row_clear) begin
      for (int b = 0; b < 17; b++) begin
        row_written[b] <= 1'b0;
      end
    end else if (row_bank_write) begin
      row_written[row_write_pick] <= 1'b1;
    end
  end

  // Let a window read a row that is still being written back
  // Its two block columns must be back in the bank, and for the first window of a row the left-margin word.
  logic       column_final [18];
  logic [4:0] window_column;

  assign column_final[0] = !column_present[0] || (write_step > 4'd1);
  assign column_final[17] = 1'b1;

  for (genvar b = 1; b < 17; b++) begin : g_column_final
    assign column_final[b] = !column_present[b] || row_written[b];
  end

  assign window_column = {window_i, 1'b0};
  assign window_partial = (row_state == ROW_STREAM) && prev_valid && !row_top && ({1'b0, prev_block_row} == window_rows)
                          && column_final[window_column] && column_final[window_column + 5'd1];

  // Decide the row move a cycle ahead
  // The move enable reaches every register of the previous row, so the end of the row is found from the values
  // that the pass registers take at this edge and registered. A row never ends in the cycle after a move,
  // because the move restarts the write steps.
  logic vertical_settled_new [17];
  logic horizontal_settled_new [17];
  logic rows_settled_new;
  logic row_stream_done_new;

  assign vertical_settled_new[0] = 1'b1;

  for (genvar b = 1; b < 17; b++) begin : g_vertical_settled
    logic luma_done_new;
    logic chroma_done_new;

    assign luma_done_new = luma_vertical_done[b] || (luma_vertical_valid && (luma_vertical_column == 5'(b)));
    assign chroma_done_new = row_vertical_done[b] || (row_vertical_valid && (row_vertical_column == 5'(b)));
    assign vertical_settled_new[b] = (luma_arrival && (load_q2_column == 5'(b)))
                                     || ((!row_vertical_luma[b] || luma_done_new)
                                         && (!row_vertical_chroma[b] || chroma_done_new));
  end

  for (genvar b = 0; b < 17; b++) begin : g_horizontal_settled
    logic luma_done_new;
    logic chroma_done_new;

    assign luma_done_new = luma_horizontal_done[b] || (luma_horizontal_valid && (luma_horizontal_column == 5'(b)));
    assign chroma_done_new = row_horizontal_done[b] || (row_horizontal_valid && (row_horizontal_column == 5'(b)));
    assign horizontal_settled_new[b] = (luma_arrival && (load_q2_column == 5'(b)))
                                       || ((!row_horizontal_luma[b] || luma_done_new)
                                           && (!row_horizontal_chroma[b] || chroma_done_new));
  end

  // Test the edges of the last block as it arrives
  // A row can end in the cycle after column 16 arrives, and its record comes late from the macros, so its
  // tests enter the decision last. A block that arrives has no segment issued yet, and an earlier column
  // that arrives leaves the row incomplete.
  logic last_arrival_open;

  assign last_arrival_open = luma_arrival && (load_q2_column == 5'd16)
                             && ((vertical_present[16] && arrival_edge
                                  && (return_record[EDGE_LEFT] || ((row_number != 5'd0) && return_record[CHROMA_LEFT])))
                                 || above_edge);

  always_comb begin
    rows_settled_new = 1'b1;
    for (int b = 0; b < 17; b++) begin
      if (!vertical_settled_new[b] || !horizontal_settled_new[b] || write_open_new[b]) begin
        rows_settled_new = 1'b0;
      end
    end
  end

  // No read issues once the step has passed column 16, so only the read in flight can still arrive.
  assign row_stream_done_new = (row_state == ROW_STREAM) && (write_step_new == 4'd10) && (step > 5'd16) && !load_q1
                               && (loaded_new > 5'd16) && rows_settled_new
                               && !row_vertical_issue && !luma_vertical_issue && !row_horizontal_issue
                               && !luma_horizontal_issue && !row_horizontal_valid && !luma_horizontal_valid
                               && !last_arrival_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_stream_done <= 1'b0;
    end else begin
      row_stream_done <= row_stream_done_new;
    end
  end

  always_comb begin
    row_line_write = 1'b0;
    row_write_chroma = 1'b0;
    row_write_margin = 1'b0;
    row_write_set = ~rows_bank;
    row_write_column = {rows_unit_x, line_word, 1'b0};
    row_write_row = prev_block_row;
    if (write_issue && (write_step >= 4'd2)) begin
      row_line_write = 1'b1;
      row_write_chroma = line_word_chroma;
    end else if (write_issue && (write_step == 4'd0)) begin
      row_line_write = 1'b1;
      row_write_chroma = right_chroma_due;
      row_write_margin = 1'b1;
      row_write_set = rows_bank;
    end else if (margin_write) begin
      row_line_write = 1'b1;
      row_write_chroma = 1'b1;
      row_write_margin = 1'b1;
    end else if ((row_state == ROW_TAIL_WRITE) && row_go) begin
      row_line_write = 1'b1;
      row_write_chroma = 1'b1;
      row_write_column = {rows_unit_x, 4'd0} - 11'd2;
    end
  end

  // Let the line words share the write-back select
  // The pass writes a row either to the bank or to the line buffer, so in a line row the write-back select
  // takes column 2w + 1 of line word w. The index is registered with the pick, from the row and write step
  // that this edge gives, so that the select is driven by flip-flops.
  logic row_line_new;

  assign row_line_new = row_clear ? (row_move && cur_valid && ((row_number == 5'd0)
                                                              || ((row_number == row_final) && !rows_last_row)))
                                  : row_line;

  always_comb begin
    if (write_arrival_pick) begin
      write_index_new = 4'(load_q2_column - 5'd1);
    end else if (row_line_new) begin
      write_index_new = {3'(write_step_new - 4'd2), 1'b0};
    end else begin
      write_index_new = 4'(write_pick_held - 5'd1);
    end
  end

  // Keep a copy of the index for each group of data bits
  // One register per index bit would drive thousands of select inputs. Each luma row of the pair, each chroma
  // block of the quad and the chroma block of the write-back get their own copy, which synthesis must not
  // merge with the others.
  logic [3:0] write_luma_index [4];
  logic [3:2] write_quad_index [4];
  logic [1:0] write_chroma_index;

  for (genvar r = 0; r < 4; r++) begin : g_luma_index
    (* keep *)
    always_ff @(posedge clk) begin
      write_luma_index[r] <= write_index_new;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_quad_index
    (* keep *)
    always_ff @(posedge clk) begin
      write_quad_index[i] <= write_index_new[3:2];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    write_chroma_index <= write_index_new[1:0];
  end

  // Select the write data
  // The data follows the pass state and the write step alone and is taken every cycle, because only the cycle
  // after a line write reads it. The issue condition then drives the write valid bit and not this wide word.
  // Word w of a line holds luma columns 2w + 1 and 2w + 2, and chroma columns 4(w >> 1) + 1 to 4(w >> 1) + 4.
  // One select of column pairs for luma and of column quads for chroma serves both the line words and the
  // write-back, which then takes its block from the selected pair or quad.
  logic [159:0] pair_luma [8][2];
  logic         pair_pending [8][2];
  logic [79:0]  quad_chroma [4][4];
  logic         quad_pending [4][4];
  logic [159:0] write_pair_luma [2];
  logic         write_pair_pending [2];
  logic [79:0]  write_quad_chroma [4];
  logic         write_quad_pending [4];
  logic [159:0] write_block_luma;
  logic [159:0] write_block_luma_picked;
  logic         write_block_pending;
  logic [23:0]  line_edge_record [4][4];
  logic [23:0]  line_edge_left [4][4];

  for (genvar w = 0; w < 8; w++) begin : g_pair
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign pair_luma[w][h] = prev_luma_right[2*w+h];
      assign pair_pending[w][h] = luma_pending_right[2*w+h];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_quad
    for (genvar i = 0; i < 4; i++) begin : g_block
      assign quad_chroma[k][i] = prev_chroma_right[4*k+i];
      assign quad_pending[k][i] = chroma_pending_right[4*k+i];
      assign line_edge_record[i][k] = prev_record_right[4*k+i];
      assign line_edge_left[i][k] = prev_record[4*k+i];
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_write_row
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign write_pair_luma[h][40*r +: 40] = pair_luma[write_luma_index[r][3:1]][h][40*r +: 40];
    end
    assign write_block_luma_picked[40*r +: 40] = write_pair_luma[write_luma_index[r][0]][40*r +: 40];
  end

  for (genvar h = 0; h < 2; h++) begin : g_write_pending
    assign write_pair_pending[h] = pair_pending[write_luma_index[2][3:1]][h];
  end

  for (genvar i = 0; i < 4; i++) begin : g_write_quad
    assign write_quad_chroma[i] = quad_chroma[write_quad_index[i]][i];
    assign write_quad_pending[i] = quad_pending[write_quad_index[i]][i];
  end

  assign write_block_pending = write_pair_pending[write_luma_index[2][0]];
  assign write_block_luma = settled_luma(write_block_luma_picked, write_block_pending, row_horizontal_prev_luma);

  // Take the write-back block under the registered pending flags
  logic [159:0] bank_block_luma;
  logic [79:0]  bank_block_chroma;

  assign bank_block_luma = settled_luma(write_block_luma_picked, write_luma_pending, row_horizontal_prev_luma);
  assign bank_block_chroma = settled_chroma(write_quad_chroma[write_chroma_index], write_chroma_pending,
                                            row_horizontal_prev_chroma);

  always_comb begin
    row_write_luma = {settled_luma(write_pair_luma[1], write_pair_pending[1], row_horizontal_prev_luma),
                      write_block_luma};
    for (int i = 0; i < 4; i++) begin
      row_write_chroma_word[80*i +: 80] = settled_chroma(write_quad_chroma[i], write_quad_pending[i],
                                                         row_horizontal_prev_chroma);
    end
    for (int i = 0; i < 4; i++) begin
      row_write_edge[16*i +: 16] = line_record_resolved(line_edge_record[i][line_word[2:1]],
                                                        line_edge_left[i][line_word[2:1]],
                                                        (line_word[2:1] == 2'd0) && (i == 0));
    end
    if (row_state == ROW_TAIL_WRITE) begin
      row_write_luma = {prev_luma[0], chain_luma[0]};
      row_write_chroma_word = {prev_chroma[0], cur_chroma[2], cur_chroma[1], cur_chroma[0]};
      row_write_edge = {line_record(prev_record[0]), line_record(cur_record[2]), line_record(cur_record[1]),
                        line_record(cur_record[0])};
    end else if (write_step == 4'd0) begin
      row_write_luma = {prev_luma[16], right_luma};
      for (int q = 0; q < 4; q++) begin
        if (q == int'(prev_block_row[1:0])) begin
          row_write_chroma_word[80*q +: 80] = prev_chroma[16];
          row_write_edge[16*q +: 16] = right_line_record;
        end else if (q < 3) begin
          row_write_chroma_word[80*q +: 80] = right_chroma[q];
          row_write_edge[16*q +: 16] = right_record[q];
        end
      end
    end else if (write_step == 4'd1) begin
      row_write_luma = prev_block_row[0] ? {row_left_luma, margin_luma_word[159:0]}
                     : {margin_luma_word[319:160], row_left_luma};
      row_write_chroma_word = margin_chroma_word;
      row_write_edge = margin_edge_word;
      for (int q = 0; q < 4; q++) begin
        if (q == int'(prev_block_row[1:0])) begin
          row_write_chroma_word[80*q +: 80] = row_left_chroma;
          row_write_edge[16*q +: 16] = line_record(prev_record[0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    row_write_luma_q <= row_write_luma;
    row_write_chroma_q <= row_write_chroma_word;
    row_write_edge_q <= row_write_edge;
  end

  // Write the working buffer and the corner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
      corner_write <= 1'b0;
    end else begin
      bank_write <= row_bank_write;
      corner_write <= write_issue && (write_step == 4'd1) && row_top;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_bank <= rows_bank;
    bank_write_address <= {prev_block_row, 4'(row_write_pick - 5'd1)};
    bank_write_data <= {16'd0, bank_block_chroma, bank_block_luma};
  end

  // Take the corner from the margin word of the top margin
  // The corner is written in the cycle after the pass issues the top margin's margin word, whose upper luma
  // block and last chroma block hold column -1.
  assign corner_write_luma = row_write_luma_q[319:160];
  assign corner_write_chroma = row_write_chroma_q[319:240];

  // Follow the row counters to their next values
  always_comb begin
    cur_valid_new = cur_valid;
    prev_valid_new = prev_valid;
    row_number_new = row_number;
    loaded_next = loaded;
    if (!rst_n) begin
      cur_valid_new = 1'b0;
      prev_valid_new = 1'b0;
      row_number_new = '0;
    end else if ((row_state == ROW_IDLE) && (row_start || row_ahead_start)) begin
      cur_valid_new = 1'b1;
      prev_valid_new = 1'b0;
      row_number_new = rows_first_row ? 5'd1 : 5'd0;
      loaded_next = '0;
    end else if (row_state == ROW_STREAM) begin
      if (luma_arrival) begin
        loaded_next = loaded + 5'd1;
      end
      if (row_stream_done) begin
        prev_valid_new = cur_valid;
        row_number_new = row_number + 5'd1;
        loaded_next = '0;
        if (cur_valid && (row_number == row_final)) begin
          cur_valid_new = 1'b0;
          loaded_next = 5'd17;
        end
      end
    end
  end

  assign vertical_present[0] = 1'b0;
  assign vertical_chroma_present[0] = 1'b0;

  for (genvar b = 1; b < 17; b++) begin : g_vertical_present
    logic present_new;

    assign present_new = cur_valid_new && column_present_new[b-1] && column_present_new[b];

    always_ff @(posedge clk) begin
      vertical_present[b] <= present_new;
      vertical_chroma_present[b] <= present_new && (row_number_new != 5'd0);
    end
  end

  for (genvar b = 0; b < 17; b++) begin : g_horizontal_present
    always_ff @(posedge clk) begin
      horizontal_present[b] <= prev_valid_new && cur_valid_new && column_present_new[b]
                               && ((b != 16) || rows_last_col);
      loaded_above[b] <= (loaded_next > 5'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_state <= ROW_IDLE;
      row_number <= '0;
      step <= '0;
      cur_valid <= 1'b0;
      prev_valid <= 1'b0;
    end else begin
      case (row_state)
        ROW_IDLE: begin
          if (row_start || row_ahead_start) begin
            row_state <= ROW_STREAM;
            row_number <= rows_first_row ? 5'd1 : 5'd0;
            step <= '0;
            loaded <= '0;
            cur_valid <= 1'b1;
            prev_valid <= 1'b0;
          end
        end
        ROW_STREAM: begin
          if (stream_read) begin
            step <= step + 5'd1;
          end
          if (load_q2 && return_valid) begin
            loaded <= loaded + 5'd1;
          end
          if (row_stream_done) begin
            step <= '0;
            loaded <= '0;
            prev_valid <= cur_valid;
            row_number <= row_number + 5'd1;
            if (!cur_valid) begin
              row_state <= (!rows_first_col && !rows_last_row) ? ROW_TAIL_READ : ROW_FINISH;
            end else if (row_number == row_final) begin
              // Write the last row back with nothing loaded
              cur_valid <= 1'b0;
              step <= 5'd17;
              loaded <= 5'd17;
            end
          end
        end
        ROW_TAIL_READ: begin
          if (step < 5'd3) begin
            if (row_go) begin
              step <= step + 5'd1;
            end
          end else if (load_idle) begin
            row_state <= ROW_TAIL_WRITE;
          end
        end
        ROW_TAIL_WRITE: begin
          if (row_go) begin
            row_state <= ROW_FINISH;
          end
        end
        ROW_FINISH: begin
          row_state <= ROW_IDLE;
        end
        default: begin
          row_state <= ROW_IDLE;
        end
      endcase
    end
  end

  assign rows_active = (row_state != ROW_IDLE);

  // Count written rows
  always_ff @(posedge clk) begin
    if (!rst_n || !rows_active) begin
      rows_written <= '0;
    end else if ((row_state == ROW_STREAM) && row_stream_done && prev_valid && !row_top) begin
      rows_written <= 5'(prev_block_row) + 5'd1;
    end
  end

  // Update the row registers
  clock_gate u_gate_rows (
    .clk         (clk),
    .enable      ((row_state != ROW_IDLE) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // Shift the luma chain as blocks arrive
  // Results land only in the first six positions, so the rest of the chain moves on arrivals alone.
  logic chain_clk;

  clock_gate u_gate_chain (
    .clk         (clk),
    .enable      (block_arrival || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  logic [159:0] chain_front [6];
  logic [159:0] chain_back [11];

  always_ff @(posedge row_clk) begin
    if (block_arrival) begin
      chain_front[0] <= return_luma;
      for (int p = 1; p < 6; p++) begin
        chain_front[p] <= chain_merged[p-1];
      end
    end else begin
      for (int p = 0; p < 6; p++) begin
        chain_front[p] <= chain_merged[p];
      end
    end
  end

  always_ff @(posedge chain_clk) begin
    for (int p = 0; p < 11; p++) begin
      chain_back[p] <= chain_merged[p+5];
    end
  end

  for (genvar p = 0; p < 17; p++) begin : g_chain
    if (p < 6) begin : g_front
      assign chain_luma[p] = chain_front[p];
    end else begin : g_back
      assign chain_luma[p] = chain_back[p-6];
    end
  end

  // Update each column of the row registers
  // A vertical and a horizontal result never change the same samples in one cycle, because a horizontal
  // segment starts only after both vertical segments of its block have left the filters. No horizontal result
  // is in the result stage when the row moves up, but the last vertical one can be.
  assign row_move = (row_state == ROW_STREAM) && row_stream_done;

  // Give each column its own copy of the move enable
  // Synthesis would merge these equal registers into one that drives every register of the previous row.
  logic row_move_column [17];

  for (genvar b = 0; b < 17; b++) begin : g_move_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_move_column[b] <= 1'b0;
      end else begin
        row_move_column[b] <= row_stream_done_new;
      end
    end
  end

  for (genvar b = 0; b < 17; b++) begin : g_row_column
    logic load_here;
    logic load_right;
    logic base_here;
    logic vertical_left_here;
    logic vertical_right_here;
    logic luma_horizontal_here;
    logic chroma_horizontal_here;

    assign load_here = block_arrival && (load_q2_column == 5'(b));
    assign load_right = block_arrival && (load_q2_column == 5'(b + 1));
    assign base_here = load_q3 && (load_q3_column == 5'(b));
    assign vertical_left_here = row_vertical_result_valid && row_vertical_result_chroma_on
                                && (row_vertical_result_column == 5'(b + 1));
    assign vertical_right_here = row_vertical_result_valid && row_vertical_result_chroma_on
                                 && (row_vertical_result_column == 5'(b));
    assign luma_horizontal_here = luma_horizontal_result_valid && (luma_horizontal_result_column == 5'(b));
    assign chroma_horizontal_here = row_horizontal_result_valid && row_horizontal_result_chroma_on
                                    && (row_horizontal_result_column == 5'(b));

    // Take the returned block
    always_ff @(posedge row_clk) begin
      if (load_here) begin
        cur_record[b] <= return_record;
        cur_luma_edge[b] <= arrival_edge && return_record[EDGE_LEFT];
        cur_chroma_edge[b] <= arrival_edge && return_record[CHROMA_LEFT];
        cur_strength[b] <= arrival_row;
      end
      if (load_right) begin
        cur_first[b] <= arrival_first;
      end
      if (base_here) begin
        cur_cb_base[b] <= load_cb_base;
        cur_cr_base[b] <= load_cr_base;
      end
    end

    // Load and filter the current row's chroma
    always_ff @(posedge row_clk) begin
      if (load_here) begin
        cur_chroma[b] <= return_chroma;
      end
      for (int l = 0; l < 4; l++) begin
        if (vertical_left_here) begin
          cur_chroma[b][40*(l/2) + 10*(2*(l%2)+1) +: 10] <= row_vertical_chroma_result[l][19:10];
        end
        if (vertical_right_here) begin
          cur_chroma[b][40*(l/2) + 10*(2*(l%2)) +: 10] <= row_vertical_chroma_result[l][29:20];
        end
        if (chroma_horizontal_here) begin
          cur_chroma[b][40*(l/2) + 10*(l%2) +: 10] <= row_horizontal_chroma_result[l][29:20];
        end
      end
    end

    // Filter the previous row and move the current row up
    always_ff @(posedge row_clk) begin
      for (int l = 0; l < 4; l++) begin
        if (luma_horizontal_here) begin
          prev_luma[b][10*(8+l) +: 10] <= row_horizontal_luma_result[l][9:0];
          prev_luma[b][10*(12+l) +: 10] <= row_horizontal_luma_result[l][19:10];
        end
        if (chroma_horizontal_here) begin
          prev_chroma[b][40*(l/2) + 10*(2+l%2) +: 10] <= row_horizontal_chroma_result[l][19:10];
        end
      end
      if (row_move_column[b]) begin
        prev_luma[b] <= chain_merged[16 - b];
        prev_chroma[b] <= cur_chroma[b];
        prev_record[b] <= cur_record[b];
        for (int l = 0; l < 4; l++) begin
          if (vertical_left_here) begin
            prev_chroma[b][40*(l/2) + 10*(2*(l%2)+1) +: 10] <= row_vertical_chroma_result[l][19:10];
          end
          if (vertical_right_here) begin
            prev_chroma[b][40*(l/2) + 10*(2*(l%2)) +: 10] <= row_vertical_chroma_result[l][29:20];
          end
        end
      end
    end
  end

  always_ff @(posedge row_clk) begin
    // Take returned blocks
    if (luma_arrival) begin
      arrival_record_p <= return_record;
      arrival_index_p <= return_index;
      arrival_key_p <= arrival_key;
    end

    // Read each margin word once
    // A luma word is read in its odd block row and a chroma word in its block row 4k + 1, which is where the
    // margin write of its first block row happens. The rows below a margin block do not change before their
    // own margin writes, so the copy read then still holds them.
    if (luma_arrival && (load_q2_column == 5'd0)) begin
      if (block_row[0]) begin
        margin_luma_word <= return_luma_word;
      end
      if (block_row[1:0] == 2'd1) begin
        margin_chroma_word <= return_chroma_word;
        margin_edge_word <= return_edge_word;
      end
    end

    // Keep final margin blocks in the copy
    // The copy takes the block in the cycle after its margin write, from the row registers, which hold any
    // result that was still in the result stage at the write.
    if (margin_copy) begin
      if (!prev_block_row[0]) begin
        margin_luma_word[159:0] <= prev_luma[0];
      end
      for (int q = 0; q < 4; q++) begin
        if (q == int'(prev_block_row[1:0])) begin
          margin_chroma_word[80*q +: 80] <= prev_chroma[0];
          margin_edge_word[16*q +: 16] <= line_record(prev_record[0]);
        end
      end
    end

    // Hold the right-column blocks of a word
    if ((row_state == ROW_STREAM) && (write_step == 4'd0) && prev_valid && !row_top && !rows_last_col) begin
      if (!prev_block_row[0]) begin
        right_luma <= prev_luma[16];
      end
      if (prev_block_row[1:0] != 2'd3) begin
        right_chroma[prev_block_row[1:0]] <= prev_chroma[16];
        right_record[prev_block_row[1:0]] <= right_line_record;
      end
    end
  end

endmodule
