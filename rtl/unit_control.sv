// Unit and phase control

module unit_control (
  input  logic              clk,
  input  logic              rst_n,

  // Programmed register set
  input  logic [12:0]       pic_width,
  input  logic [12:0]       pic_height,
  input  logic              mode_addb,
  input  logic              mode_htdf,
  input  logic              mode_deblock,
  input  logic signed [4:0] alpha_offset,
  input  logic signed [4:0] beta_offset,
  input  logic signed [4:0] cb_qp_offset,
  input  logic signed [4:0] cr_qp_offset,
  input  logic              commit_pending,
  input  logic              commit_write,
  output logic              commit_take,
  output logic [3:0]        status_set,
  output logic              picture_active,
  output logic [31:0]       unit_count,
  output logic [31:0]       picture_count,
  input  logic              unit_sent,
  input  logic              picture_sent,

  // Fill path
  input  logic              info_present,
  input  logic              sample_present,
  input  logic              record_take,
  input  logic              record_last,
  input  logic              beat_take,
  input  logic              beat_last,
  input  logic              block_written,
  output logic              record_open,
  output logic              beat_open,
  output logic              record_final,

  // Phase A
  output logic              fill_active,
  output logic              fill_bank,
  output logic              unit_start,
  output logic              htdf_enable,
  output logic [6:0]        fill_unit_x,
  output logic              fill_first_col,
  output logic              fill_first_row,
  output logic              fill_last_col,
  output logic              ring_ahead,
  output logic              ring_ahead_last_col,
  output logic              ring_right_kept,
  input  logic              htdf_done,

  // Phase B
  output logic              drain_bank,
  output logic              drain_start,
  output logic [6:0]        drain_unit_x,
  output logic [3:0]        drain_width8,
  output logic [3:0]        drain_height8,
  output logic              drain_first_col,
  output logic              drain_first_row,
  output logic              drain_last_col,
  output logic              drain_last_row,
  output logic              drain_deblock,
  output logic              drain_addb,
  output logic signed [4:0] drain_alpha_offset,
  output logic signed [4:0] drain_beta_offset,
  output logic signed [4:0] drain_cb_qp_offset,
  output logic signed [4:0] drain_cr_qp_offset,
  input  logic              drain_done,

  // Unit of the non-ADDB row pass
  input  logic              rows_ahead,
  input  logic              rows_ahead_next,
  output logic              rows_ahead_ready,
  output logic              rows_bank,
  output logic [6:0]        rows_unit_x,
  output logic [3:0]        rows_width8,
  output logic [3:0]        rows_height8,
  output logic              rows_first_col,
  output logic              rows_first_row,
  output logic              rows_last_col,
  output logic              rows_last_row,
  output logic signed [4:0] rows_cb_qp_offset,
  output logic signed [4:0] rows_cr_qp_offset
);

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_FILL,
    BANK_READY,
    BANK_DRAIN
  } bank_state_t;

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_SETUP,
    FILL_SIZE,
    FILL_WAIT,
    FILL_RUN
  } fill_state_t;

  bank_state_t bank_state [2];
  fill_state_t fill_state;

  // Active register set
  logic [12:0]       active_width;
  logic [12:0]       active_height;
  logic              active_one_unit;
  logic              active_two_units;
  logic              active_addb;
  logic              active_htdf;
  logic              active_deblock;
  logic signed [4:0] active_alpha_offset;
  logic signed [4:0] active_beta_offset;
  logic signed [4:0] active_cb_qp_offset;
  logic signed [4:0] active_cr_qp_offset;

  // Fill position and geometry
  logic [6:0]  unit_x;
  logic [6:0]  unit_y;
  logic [3:0]  fill_width8;
  logic [3:0]  fill_height8;
  logic        fill_last_row;
  logic [8:0]  block_count;
  logic [8:0]  block_count_minus1;
  logic [9:0]  beat_count_total;
  logic [8:0]  record_count;
  logic [9:0]  beat_count;
  logic [8:0]  written_count;
  logic        htdf_done_seen;

  logic [6:0]  block_area;
  logic [12:0] width_left;
  logic [12:0] height_left;
  logic        width_last;
  logic        height_last;
  logic        fill_may_start;
  logic        fill_complete;
  logic        drain_running;

  // Per-bank unit record
  logic [6:0]        bank_unit_x [2];
  logic [3:0]        bank_width8 [2];
  logic [3:0]        bank_height8 [2];
  logic              bank_first_col [2];
  logic              bank_first_row [2];
  logic              bank_last_col [2];
  logic              bank_last_row [2];
  logic              bank_deblock [2];
  logic              bank_addb [2];
  logic signed [4:0] bank_alpha_offset [2];
  logic signed [4:0] bank_beta_offset [2];
  logic signed [4:0] bank_cb_qp_offset [2];
  logic signed [4:0] bank_cr_qp_offset [2];

  // Take the programmed set at a picture start
  // A picture starts when the idle fill holds its first record or beat and the bank of its first unit is free. The
  // fill sizes that unit from the taken set only after this edge, so a COMMIT made while the picture waits for a bank
  // still applies to it. A COMMIT executed at the start edge itself is taken too.
  logic picture_start;

  assign picture_start = (fill_state == FILL_IDLE) && (info_present || sample_present)
                       && (bank_state[fill_bank] == BANK_FREE);
  assign commit_take = picture_start && (commit_pending || commit_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_width <= 13'd7680;
      active_height <= 13'd4320;
      active_one_unit <= 1'b0;
      active_two_units <= 1'b0;
      active_addb <= 1'b1;
      active_htdf <= 1'b1;
      active_deblock <= 1'b1;
      active_alpha_offset <= '0;
      active_beta_offset <= '0;
      active_cb_qp_offset <= '0;
      active_cr_qp_offset <= '0;
    end else if (commit_take) begin
      active_width <= pic_width;
      active_height <= pic_height;
      active_one_unit <= (pic_width <= 13'd64);
      active_two_units <= (pic_width <= 13'd128);
      active_addb <= mode_addb;
      active_htdf <= mode_htdf;
      active_deblock <= mode_deblock;
      active_alpha_offset <= alpha_offset;
      active_beta_offset <= beta_offset;
      active_cb_qp_offset <= cb_qp_offset;
      active_cr_qp_offset <= cr_qp_offset;
    end
  end

  // Clip the unit at the right and bottom picture edges
  assign width_left = active_width - {unit_x, 6'd0};
  assign height_left = active_height - {unit_y, 6'd0};
  assign width_last = (width_left <= 13'd64);
  assign height_last = (height_left <= 13'd64);

  // Phase A may start on a free bank
  // In a picture one unit wide the top ring of this unit reads line-buffer words that the previous unit writes in
  // its own phase B, so such a unit waits for every earlier unit to drain.
  logic ring_waits;

  assign ring_waits = !fill_first_row && active_one_unit;
  assign fill_may_start = (bank_state[fill_bank] == BANK_FREE)
                        && (!ring_waits || ((bank_state[0] == BANK_FREE) && (bank_state[1] == BANK_FREE)));

  assign block_area = fill_width8 * fill_height8;

  assign fill_complete = (written_count == block_count) && htdf_done_seen;

  // Sequence phase A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      unit_x <= '0;
      unit_y <= '0;
      fill_bank <= 1'b0;
      fill_width8 <= 4'd8;
      fill_height8 <= 4'd8;
      fill_first_col <= 1'b1;
      fill_first_row <= 1'b1;
      fill_last_col <= 1'b0;
      fill_last_row <= 1'b0;
      block_count <= '0;
      block_count_minus1 <= '0;
      beat_count_total <= '0;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (picture_start) begin
            fill_state <= FILL_SETUP;
          end
        end
        FILL_SETUP: begin
          fill_width8 <= width_last ? width_left[6:3] : 4'd8;
          fill_height8 <= height_last ? height_left[6:3] : 4'd8;
          fill_first_col <= (unit_x == 7'd0);
          fill_first_row <= (unit_y == 7'd0);
          fill_last_col <= width_last;
          fill_last_row <= height_last;
          fill_state <= FILL_SIZE;
        end
        FILL_SIZE: begin
          block_count <= {block_area, 2'b00};
          block_count_minus1 <= {block_area, 2'b00} - 9'd1;
          fill_state <= FILL_WAIT;
        end
        FILL_WAIT: begin
          beat_count_total <= {1'b0, block_count} + {block_count, 1'b0};
          if (fill_may_start) begin
            fill_state <= FILL_RUN;
          end
        end
        FILL_RUN: begin
          // Return to idle only between pictures
          if (fill_complete) begin
            fill_state <= (fill_last_col && fill_last_row) ? FILL_IDLE : FILL_SETUP;
            fill_bank <= ~fill_bank;
            if (fill_last_col) begin
              unit_x <= '0;
              unit_y <= fill_last_row ? 7'd0 : unit_y + 7'd1;
            end else begin
              unit_x <= unit_x + 7'd1;
            end
          end
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  assign unit_start = (fill_state == FILL_WAIT) && fill_may_start;
  assign fill_active = (fill_state == FILL_RUN);
  assign fill_unit_x = unit_x;

  // Let the next unit's top ring be fetched during this fill
  // Only a unit in the same unit row qualifies, and only after a unit that is not first in its row: the unit
  // before this one then lies on the left in the same row, so its phase B writes no word of that ring.
  assign ring_ahead = fill_active && !fill_first_row && !fill_first_col && !fill_last_col;
  assign ring_ahead_last_col = (width_left <= 13'd128);

  // Take top-ring column 64 from the engine in the first column of a picture two units wide
  // The unit above on the right is then the previous unit, whose phase B may not yet have written that word.
  assign ring_right_kept = active_two_units && fill_first_col && !fill_last_col;

  // Pass the HTDF mode of the active set
  // The active set is taken only between units and is therefore already valid in the unit_start cycle.
  assign htdf_enable = active_htdf;

  // Keep the unit's record with its bank
  always_ff @(posedge clk) begin
    if (unit_start) begin
      bank_unit_x[fill_bank] <= unit_x;
      bank_width8[fill_bank] <= fill_width8;
      bank_height8[fill_bank] <= fill_height8;
      bank_first_col[fill_bank] <= fill_first_col;
      bank_first_row[fill_bank] <= fill_first_row;
      bank_last_col[fill_bank] <= fill_last_col;
      bank_last_row[fill_bank] <= fill_last_row;
      bank_deblock[fill_bank] <= active_deblock;
      bank_addb[fill_bank] <= active_addb;
      bank_alpha_offset[fill_bank] <= active_alpha_offset;
      bank_beta_offset[fill_bank] <= active_beta_offset;
      bank_cb_qp_offset[fill_bank] <= active_cb_qp_offset;
      bank_cr_qp_offset[fill_bank] <= active_cr_qp_offset;
    end
  end

  // Count records, beats and written blocks
  assign record_open = fill_active && (record_count != block_count);
  assign beat_open = fill_active && (beat_count != beat_count_total);
  assign record_final = (record_count == block_count_minus1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
      beat_count <= '0;
      written_count <= '0;
      htdf_done_seen <= 1'b0;
    end else if (unit_start) begin
      record_count <= '0;
      beat_count <= '0;
      written_count <= '0;
      htdf_done_seen <= 1'b0;
    end else begin
      if (record_take) begin
        record_count <= record_count + 9'd1;
      end
      if (beat_take) begin
        beat_count <= beat_count + 10'd1;
      end
      if (block_written) begin
        written_count <= written_count + 9'd1;
      end
      if (htdf_done && fill_active) begin
        htdf_done_seen <= 1'b1;
      end
    end
  end

  // Check the last flags against the counted size
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_set <= '0;
    end else begin
      status_set[0] <= beat_take && beat_last && (beat_count != beat_count_total - 10'd1);
      status_set[1] <= beat_take && !beat_last && (beat_count == beat_count_total - 10'd1);
      status_set[2] <= record_take && record_last && !record_final;
      status_set[3] <= record_take && !record_last && record_final;
    end
  end

  // Sequence phase B in unit order
  assign drain_start = !drain_running && (bank_state[drain_bank] == BANK_READY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_running <= 1'b0;
      drain_bank <= 1'b0;
    end else if (drain_start) begin
      drain_running <= 1'b1;
    end else if (drain_running && drain_done) begin
      drain_running <= 1'b0;
      drain_bank <= ~drain_bank;
    end
  end

  // Let the row pass run ahead into the next unit
  // Only a non-ADDB unit of the last unit column that is not also first in its row qualifies, once its bank
  // is ready.
  assign rows_ahead_ready = drain_running && (bank_state[~drain_bank] == BANK_READY) && bank_last_col[~drain_bank]
                          && !bank_first_col[~drain_bank] && bank_deblock[~drain_bank] && !bank_addb[~drain_bank];

  // Track the bank states
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_state[b] <= BANK_FREE;
      end else if (unit_start && (fill_bank == b)) begin
        bank_state[b] <= BANK_FILL;
      end else if (fill_active && fill_complete && (fill_bank == b)) begin
        bank_state[b] <= BANK_READY;
      end else if (drain_start && (drain_bank == b)) begin
        bank_state[b] <= BANK_DRAIN;
      end else if (drain_running && drain_done && (drain_bank == b)) begin
        bank_state[b] <= BANK_FREE;
      end
    end
  end

  // Present the draining unit
  // The record is registered from the bank that drain_bank selects after this edge, so a drain that starts in
  // the cycle after the step already sees its own unit. A bank's record is written at its unit start, and the
  // bank is ready to drain only after its fill, so the copy has settled by then.
  logic drain_bank_next;

  assign drain_bank_next = drain_bank ^ (drain_running && drain_done);

  always_ff @(posedge clk) begin
    drain_unit_x <= bank_unit_x[drain_bank_next];
    drain_width8 <= bank_width8[drain_bank_next];
    drain_height8 <= bank_height8[drain_bank_next];
    drain_first_col <= bank_first_col[drain_bank_next];
    drain_first_row <= bank_first_row[drain_bank_next];
    drain_last_col <= bank_last_col[drain_bank_next];
    drain_last_row <= bank_last_row[drain_bank_next];
    drain_deblock <= bank_deblock[drain_bank_next];
    drain_addb <= bank_addb[drain_bank_next];
  end

  // Present the unit of the row pass
  // The bank and its record are registered from the bank that drain_bank and rows_ahead select after this
  // edge, so rows_bank always equals drain_bank ^ rows_ahead. The row pass's wide load enables and selects
  // then start at these registers and not at the bank select. A pass reads its record only while its bank is
  // READY or DRAIN, and a record is written only into a FREE bank, so the copy has settled by then.
  logic rows_bank_next;

  assign rows_bank_next = drain_bank_next ^ rows_ahead_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_bank <= 1'b0;
    end else begin
      rows_bank <= rows_bank_next;
    end
  end

  always_ff @(posedge clk) begin
    rows_unit_x <= bank_unit_x[rows_bank_next];
    rows_width8 <= bank_width8[rows_bank_next];
    rows_height8 <= bank_height8[rows_bank_next];
    rows_first_col <= bank_first_col[rows_bank_next];
    rows_first_row <= bank_first_row[rows_bank_next];
    rows_last_col <= bank_last_col[rows_bank_next];
    rows_last_row <= bank_last_row[rows_bank_next];
    rows_cb_qp_offset <= bank_cb_qp_offset[rows_bank_next];
    rows_cr_qp_offset <= bank_cr_qp_offset[rows_bank_next];
  end

  // Register the draining unit's offsets
  // The edge decision adds them to the QP in its first stage, so they must not pass through the bank select.
  // drain_bank steps at the end of a drain, and the first window of the next drain reaches the edge decision
  // several cycles after its start, so the registered copy is always settled.
  always_ff @(posedge clk) begin
    drain_alpha_offset <= bank_alpha_offset[drain_bank];
    drain_beta_offset <= bank_beta_offset[drain_bank];
    drain_cb_qp_offset <= bank_cb_qp_offset[drain_bank];
    drain_cr_qp_offset <= bank_cr_qp_offset[drain_bank];
  end

  // Count units and pictures as their last beats are transferred at the output port
  // The transfer is registered first, which keeps alf_sample_ready's input delay out of the counters.
  logic [1:0] count_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_step <= '0;
    end else begin
      count_step <= {picture_sent, unit_sent};
    end
  end

  // Each count is kept as two 16-bit halves. The upper half steps on a flag that marks an all-ones lower half,
  // so that no carry runs through all 32 bits in one cycle.
  logic [31:0] count_value [2];

  for (genvar n = 0; n < 2; n++) begin : g_count
    logic [15:0] lower;
    logic [15:0] upper;
    logic        lower_full;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lower <= '0;
        upper <= '0;
        lower_full <= 1'b0;
      end else if (count_step[n]) begin
        lower <= lower + 16'd1;
        lower_full <= (lower == 16'hfffe);
        if (lower_full) begin
          upper <= upper + 16'd1;
        end
      end
    end

    assign count_value[n] = {upper, lower};
  end

  assign unit_count = count_value[0];
  assign picture_count = count_value[1];

  // Keep the pictures between their start and their last transferred beat
  // The bank of a picture's last unit may be free while its last beats still wait in the output link. At most
  // three pictures are in flight, one in each bank and one whose beats remain in the link.
  logic [1:0] pictures_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pictures_in_flight <= '0;
    end else if (picture_start && !count_step[1]) begin
      pictures_in_flight <= pictures_in_flight + 2'd1;
    end else if (count_step[1] && !picture_start) begin
      pictures_in_flight <= pictures_in_flight - 2'd1;
    end
  end

  assign picture_active = (pictures_in_flight != 2'd0);

endmodule
