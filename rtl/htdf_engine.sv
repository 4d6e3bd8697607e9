// HTDF engine

module htdf_engine #(
  parameter int LANES = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         unit_start,
  input  logic         htdf_enable,
  input  logic         first_row,
  input  logic         right_kept,
  input  logic         top_ring_valid,
  input  logic [659:0] top_ring,
  input  logic         block_written,
  input  logic [63:0]  block_record,
  input  logic         block_last,
  output logic         wide_req,
  output logic         wide_we,
  output logic [7:0]   wide_addr,
  output logic [255:0] wide_wdata,
  input  logic         wide_gnt,
  input  logic         wide_rvalid,
  input  logic [255:0] wide_rdata,
  output logic         narrow_req,
  output logic [7:0]   narrow_addr,
  input  logic         narrow_gnt,
  input  logic         narrow_rvalid,
  input  logic [63:0]  narrow_rdata,
  output logic         column_req,
  output logic         column_we,
  output logic [7:0]   column_addr,
  output logic [39:0]  column_wdata,
  input  logic         column_gnt,
  input  logic [39:0]  column_rdata,
  output logic         queue_ready,
  output logic         unit_done
);

  // Slots of a block with the most windows
  localparam int SLOTS = (25 + LANES - 1) / LANES;

  // Accepted lane counts
  // A block's last slot reads the sums that the block before wrote, so every block needs two slots.
  if (LANES < 6 || LANES > 12) begin : g_lanes_check
    $fatal(1, "htdf_engine: LANES must be 6 to 12");
  end
  localparam int QUEUE_BITS = 4;
  localparam int QUEUE_DEPTH = 1 << QUEUE_BITS;
  // Blocks between load and output
  // The patch holds one, and each block takes two or more slots, so at most two more are in the lanes.
  localparam int BLOCK_DEPTH = 3;

  localparam int AV_LE = 0;
  localparam int AV_RI = 1;
  localparam int AV_UP = 2;
  localparam int AV_UP_LE = 3;
  localparam int AV_UP_RI = 4;
  localparam int AV_LO_LE = 5;
  localparam int AV_LO_RI = 6;

  // Each block issues the windows whose top left sample lies in it, plus the
  // row above and the column on the left in the CU's top block row and left
  // block column, so that every window of a CU is issued once. A block's kind
  // has bit 0 set in the top block row and bit 1 in the left block column.
  // The sixteen inner windows go first, by columns, and the column on the
  // left last, so that a CU waits least for the side column of the CU
  // before it on either side.
  // The inner columns go in the order 0, 2, 1, 3. Two windows that cover one sample from diagonal corners then
  // seldom share a slot, so most samples add two terms a slot and not four.
  function automatic int window_index(input int kind, input int row, input int col);
    logic top;
    logic left;
    top = (kind % 2) == 1;
    left = kind >= 2;
    if (row >= 0 && col >= 0) begin
      return 4 * (2 * (col % 2) + col / 2) + row;
    end
    if (row == -1 && col >= 0) begin
      return top ? 16 + col : -1;
    end
    if (row == -1) begin
      return (top && left) ? 20 : -1;
    end
    return left ? (top ? 21 : 16) + row : -1;
  endfunction

  function automatic int window_count(input int kind);
    return 16 + ((kind % 2) == 1 ? 4 : 0) + (kind >= 2 ? 4 : 0) + (kind == 3 ? 1 : 0);
  endfunction

  function automatic int slot_count(input int kind);
    return (window_count(kind) + LANES - 1) / LANES;
  endfunction

  // Round and clip an accumulated sample
  function automatic logic [9:0] clip(input logic [13:0] total);
    if (total[13]) begin
      return 10'd0;
    end
    return total[12] ? 10'd1023 : total[11:2];
  endfunction

  // Three-to-two compressor, carry in the upper half
  function automatic logic [27:0] carry_save(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [13:0] sum;
    logic [13:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Whether two windows can be issued in the same slot of some block kind
  function automatic logic windows_meet(input int row_a, input int col_a, input int row_b, input int col_b);
    logic meet;
    int   index_a;
    int   index_b;
    meet = 1'b0;
    for (int kind = 0; kind < 4; kind++) begin
      index_a = window_index(kind, row_a, col_a);
      index_b = window_index(kind, row_b, col_b);
      if (index_a >= 0 && index_b >= 0 && index_a / LANES == index_b / LANES) begin
        meet = 1'b1;
      end
    end
    return meet;
  endfunction

  // Whether window (row, col) is issued by any block kind
  function automatic logic window_used(input int row, input int col);
    logic used;
    used = 1'b0;
    for (int kind = 0; kind < 4; kind++) begin
      if (row <= 3 && col <= 3 && window_index(kind, row, col) >= 0) begin
        used = 1'b1;
      end
    end
    return used;
  endfunction

  // Term of target (i, k) that takes window (i - q / 2, k - q % 2)
  // Windows that never share a slot share a term, so each term adds at most one window output a slot. Returns -1
  // for a window that no block issues.
  function automatic int term_of(input int i, input int k, input int q);
    int term [4];
    int count;
    int found;
    count = 0;
    for (int w = 0; w <= q; w++) begin
      term[w] = -1;
      if (window_used(i - w / 2, k - w % 2)) begin
        found = -1;
        for (int t = 0; t < count; t++) begin
          logic free;
          free = 1'b1;
          for (int v = 0; v < w; v++) begin
            if (term[v] == t && windows_meet(i - w / 2, k - w % 2, i - v / 2, k - v % 2)) begin
              free = 1'b0;
            end
          end
          if (free && found < 0) begin
            found = t;
          end
        end
        if (found < 0) begin
          found = count;
          count = count + 1;
        end
        term[w] = found;
      end
    end
    return term[q];
  endfunction

  function automatic int term_count(input int i, input int k);
    int count;
    count = 0;
    for (int q = 0; q < 4; q++) begin
      if (term_of(i, k, q) + 1 > count) begin
        count = term_of(i, k, q) + 1;
      end
    end
    return count;
  endfunction

  // Add up to seven operands in carry-save rows and one adder
  function automatic logic [13:0] add_operands(input logic [13:0] operand [7], input int count);
    logic [13:0] row [7];
    logic [27:0] pair;
    int          left;
    for (int n = 0; n < 7; n++) begin
      row[n] = operand[n];
    end
    left = count;
    for (int step = 0; step < 5; step++) begin
      if (left > 2) begin
        pair = carry_save(row[left - 3], row[left - 2], row[left - 1]);
        row[left - 3] = pair[13:0];
        row[left - 2] = pair[27:14];
        left = left - 1;
      end
    end
    return (left > 1) ? row[0] + row[1] : row[0];
  endfunction

  // Patch position of sample (row, col), row and col in -1..4
  function automatic int position(input int row, input int col);
    return (row + 1) * 6 + col + 1;
  endfunction

  function automatic logic [35:0] slot_mask(input int kind, input int slot);
    logic [35:0] mask;
    int          index;
    mask = '0;
    for (int row = -1; row <= 3; row++) begin
      for (int col = -1; col <= 3; col++) begin
        index = window_index(kind, row, col);
        if (index >= 0 && index / LANES == slot) begin
          mask[position(row, col)] = 1'b1;
          mask[position(row, col + 1)] = 1'b1;
          mask[position(row + 1, col)] = 1'b1;
          mask[position(row + 1, col + 1)] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  // Blocks between load and output, with their CU geometry
  logic [3:0]  flight_bx [BLOCK_DEPTH];
  logic [3:0]  flight_by [BLOCK_DEPTH];
  logic [79:0] flight_chroma [BLOCK_DEPTH];
  logic [7:0]  flight_index [BLOCK_DEPTH];
  logic [2:0]  flight_count;
  logic        flight_valid [BLOCK_DEPTH];
  logic [1:0]  flight_head;
  logic [1:0]  flight_tail;
  logic [1:0]  flight_after_head;
  logic [3:0]  flight_y0 [BLOCK_DEPTH];
  logic [3:0]  flight_width_end [BLOCK_DEPTH];
  logic [1:0]  flight_cu [BLOCK_DEPTH];
  logic        flight_top [BLOCK_DEPTH];
  logic        flight_left [BLOCK_DEPTH];
  logic        flight_right [BLOCK_DEPTH];
  logic        flight_bottom [BLOCK_DEPTH];
  logic        flight_left_avail [BLOCK_DEPTH];
  logic        flight_right_avail [BLOCK_DEPTH];
  logic [1:0]  patch_cu;
  logic        prior_in_flight;
  logic        cu_first_load;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'(BLOCK_DEPTH - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // Select one of sixteen by a tree of two-way selects
  function automatic logic [9:0] pick(input logic [9:0] entry [16], input logic [3:0] index);
    logic [9:0] level1 [8];
    logic [9:0] level2 [4];
    logic [9:0] level3 [2];
    for (int k = 0; k < 8; k++) begin
      level1[k] = index[0] ? entry[2 * k + 1] : entry[2 * k];
    end
    for (int k = 0; k < 4; k++) begin
      level2[k] = index[1] ? level1[2 * k + 1] : level1[2 * k];
    end
    for (int k = 0; k < 2; k++) begin
      level3[k] = index[2] ? level2[2 * k + 1] : level2[2 * k];
    end
    return index[3] ? level3[1] : level3[0];
  endfunction

  // Signals shared across sections
  logic         gather_advance;
  logic         wide_sequence_step;
  logic         narrow_sequence_step;
  logic         fallback_taken;
  logic         fallback_data;
  logic         column_write_taken;
  logic         accumulate_final;
  logic         accumulate_last;

  // Last block read by a fallback, kept because the block row below often needs it too
  logic [3:0]   fallback_bx;
  logic [3:0]   fallback_by;
  logic         fallback_held;
  logic [159:0] fallback_luma;

  //--------------------------------------------------------------------------
  // Clock gates
  //--------------------------------------------------------------------------

  logic lane_enable;
  logic lane_clk;
  logic store_enable;
  logic store_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  //--------------------------------------------------------------------------
  // Unit state and block arrival
  //--------------------------------------------------------------------------

  logic       enable_q;
  logic       ring_loaded;
  logic       last_seen;
  logic [8:0] written_count;
  logic       unit_busy;

  logic [5:0] record_slice_qp;
  logic [1:0] record_mode;
  logic       record_cbf;
  logic [2:0] record_width_log;
  logic [2:0] record_height_log;
  logic [3:0] record_cu_x;
  logic [3:0] record_cu_y;
  logic [3:0] record_blk_x;
  logic [3:0] record_blk_y;
  logic [6:0] record_avail;

  assign record_slice_qp = block_record[11:6];
  assign record_mode = block_record[13:12];
  assign record_cbf = block_record[14];
  assign record_width_log = block_record[18:16];
  assign record_height_log = block_record[21:19];
  assign record_cu_x = block_record[25:22];
  assign record_cu_y = block_record[29:26];
  assign record_blk_x = block_record[33:30];
  assign record_blk_y = block_record[37:34];
  assign record_avail = block_record[51:45];

  // Select the CU by the standard rule, indexed by slice QP
  logic       record_intra;
  logic       record_selected;
  logic [6:0] record_qp;
  logic [2:0] record_table;
  logic [6:0] table_step;

  assign record_intra = record_mode == 2'd1;

  always_comb begin
    logic [2:0] short_log;
    logic [2:0] long_log;
    logic       skip;

    short_log = (record_width_log < record_height_log) ? record_width_log : record_height_log;
    long_log = (record_width_log < record_height_log) ? record_height_log : record_width_log;
    skip = record_slice_qp <= 6'd17;
    if ({1'b0, record_width_log} + {1'b0, record_height_log} < 4'd2) begin
      skip = 1'b1;
    end
    if (long_log >= 3'd5) begin
      skip = 1'b1;
    end
    if (!record_intra && short_log >= 3'd3) begin
      skip = 1'b1;
    end
    record_qp = {1'b0, record_slice_qp};
    if (record_intra && record_width_log == record_height_log && short_log >= 3'd3) begin
      record_qp = record_qp - 7'd8;
    end
    record_selected = enable_q && record_mode != 2'd2 && (record_intra || record_cbf) && !skip;
    table_step = (record_qp + 7'd4 < 7'd20) ? 7'd0 : ((record_qp + 7'd4 - 7'd20) >> 3);
    record_table = (table_step > 7'd4) ? 3'd4 : table_step[2:0];
  end

  logic first_block;
  logic cu_push;

  assign first_block = record_blk_x == record_cu_x && record_blk_y == record_cu_y;
  assign cu_push = block_written && enable_q && first_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      ring_loaded <= 1'b0;
      last_seen <= 1'b0;
      written_count <= '0;
      unit_busy <= 1'b0;
    end else if (unit_start) begin
      enable_q <= htdf_enable;
      ring_loaded <= 1'b0;
      last_seen <= 1'b0;
      written_count <= '0;
      unit_busy <= 1'b1;
    end else begin
      if (top_ring_valid) begin
        ring_loaded <= 1'b1;
      end
      if (block_written) begin
        written_count <= written_count + 9'd1;
        if (block_last) begin
          last_seen <= 1'b1;
        end
      end
      if (unit_done) begin
        unit_busy <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // CU queue
  //--------------------------------------------------------------------------

  logic [3:0] queue_x [QUEUE_DEPTH];
  logic [3:0] queue_y [QUEUE_DEPTH];
  logic [2:0] queue_width_log [QUEUE_DEPTH];
  logic [2:0] queue_height_log [QUEUE_DEPTH];
  logic       queue_selected [QUEUE_DEPTH];
  logic [2:0] queue_table [QUEUE_DEPTH];
  logic [6:0] queue_avail [QUEUE_DEPTH];

  logic [QUEUE_BITS:0] queue_tail;

  always_ff @(posedge clk) begin
    if (!rst_n || unit_start) begin
      queue_tail <= '0;
    end else if (cu_push) begin
      queue_tail <= queue_tail + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cu_push) begin
      queue_x[queue_tail[QUEUE_BITS-1:0]] <= record_cu_x;
      queue_y[queue_tail[QUEUE_BITS-1:0]] <= record_cu_y;
      queue_width_log[queue_tail[QUEUE_BITS-1:0]] <= record_width_log;
      queue_height_log[queue_tail[QUEUE_BITS-1:0]] <= record_height_log;
      queue_selected[queue_tail[QUEUE_BITS-1:0]] <= record_selected;
      queue_table[queue_tail[QUEUE_BITS-1:0]] <= record_table;
      queue_avail[queue_tail[QUEUE_BITS-1:0]] <= record_avail;
    end
  end

  //--------------------------------------------------------------------------
  // Wide read sequence (own blocks, in processing order)
  //--------------------------------------------------------------------------

  logic [QUEUE_BITS:0] wide_cu;
  logic [3:0] wide_b;
  logic [3:0] wide_j;
  logic       wide_sequence_valid;
  logic       wide_sequence_needed;
  logic       wide_sequence_written;
  logic [3:0] wide_width_end;
  logic [3:0] wide_height_end;
  logic       wide_sequence_last;
  logic [8:0] wide_index;
  logic [7:0] wide_sequence_addr;

  // Hold the CU of this sequence in registers, fetched from the queue ahead
  logic                  wide_valid;
  logic [3:0]            wide_x0;
  logic [3:0]            wide_y0;
  logic                  wide_selected;
  logic                  wide_leave;
  logic [QUEUE_BITS:0]   wide_next_cu;
  logic [QUEUE_BITS-1:0] wide_fetch;
  logic                  wide_fetch_valid;

  assign wide_next_cu = wide_cu + 1'b1;
  assign wide_leave = wide_sequence_step && wide_sequence_last;

  always_comb begin
    if (wide_valid) begin
      wide_fetch = wide_next_cu[QUEUE_BITS-1:0];
      wide_fetch_valid = wide_next_cu != queue_tail;
    end else begin
      wide_fetch = wide_cu[QUEUE_BITS-1:0];
      wide_fetch_valid = wide_cu != queue_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || unit_start) begin
      wide_valid <= 1'b0;
    end else if (!wide_valid || wide_leave) begin
      wide_valid <= wide_fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!wide_valid || wide_leave) begin
      wide_width_end <= 4'((5'd1 << queue_width_log[wide_fetch]) - 5'd1);
      wide_height_end <= 4'((5'd1 << queue_height_log[wide_fetch]) - 5'd1);
      wide_x0 <= queue_x[wide_fetch];
      wide_y0 <= queue_y[wide_fetch];
      wide_selected <= queue_selected[wide_fetch];
    end
  end

  assign wide_sequence_valid = ring_loaded && wide_valid;
  assign wide_sequence_needed = wide_selected || wide_b == 4'd0 || wide_j == 4'd0
                           || wide_b == wide_height_end || wide_j == wide_width_end;
  assign wide_sequence_written = wide_index < written_count;
  assign wide_sequence_last = wide_b == wide_height_end && wide_j == wide_width_end;
  assign wide_sequence_addr = {wide_y0 + wide_b, wide_x0 + wide_j};

  //--------------------------------------------------------------------------
  // Narrow read sequence (top row of the block below, selected CUs only)
  //--------------------------------------------------------------------------

  logic [QUEUE_BITS:0] narrow_cu;
  logic [3:0] narrow_b;
  logic [3:0] narrow_j;
  logic       narrow_sequence_valid;
  logic       narrow_sequence_needed;
  logic       narrow_sequence_written;
  logic [3:0] narrow_width_end;
  logic [3:0] narrow_height_end;
  logic [8:0] narrow_index;
  logic [8:0] narrow_sequence_index;
  logic [7:0] narrow_sequence_addr;

  // Hold the CU of this sequence in registers, fetched from the queue ahead
  logic                  narrow_valid;
  logic [3:0]            narrow_x0;
  logic [3:0]            narrow_y0;
  logic                  narrow_selected;
  logic                  narrow_leave;
  logic [QUEUE_BITS:0]   narrow_next_cu;
  logic [QUEUE_BITS-1:0] narrow_fetch;
  logic                  narrow_fetch_valid;

  assign narrow_next_cu = narrow_cu + 1'b1;
  assign narrow_leave = narrow_sequence_step && (!narrow_selected || (narrow_b == narrow_height_end && narrow_j == narrow_width_end));

  always_comb begin
    if (narrow_valid) begin
      narrow_fetch = narrow_next_cu[QUEUE_BITS-1:0];
      narrow_fetch_valid = narrow_next_cu != queue_tail;
    end else begin
      narrow_fetch = narrow_cu[QUEUE_BITS-1:0];
      narrow_fetch_valid = narrow_cu != queue_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || unit_start) begin
      narrow_valid <= 1'b0;
    end else if (!narrow_valid || narrow_leave) begin
      narrow_valid <= narrow_fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!narrow_valid || narrow_leave) begin
      narrow_width_end <= 4'((5'd1 << queue_width_log[narrow_fetch]) - 5'd1);
      narrow_height_end <= 4'((5'd1 << queue_height_log[narrow_fetch]) - 5'd1);
      narrow_x0 <= queue_x[narrow_fetch];
      narrow_y0 <= queue_y[narrow_fetch];
      narrow_selected <= queue_selected[narrow_fetch];
    end
  end

  assign narrow_sequence_valid = ring_loaded && narrow_valid;
  assign narrow_sequence_needed = narrow_selected && narrow_b != narrow_height_end;
  assign narrow_sequence_index = narrow_index + 9'(narrow_width_end) + 9'd1;
  assign narrow_sequence_written = narrow_sequence_index < written_count;
  assign narrow_sequence_addr = {narrow_y0 + narrow_b + 4'd1, narrow_x0 + narrow_j};

  //--------------------------------------------------------------------------
  // Read data buffers
  //--------------------------------------------------------------------------

  logic [247:0] wide_fifo [3];
  logic [1:0]   wide_count;
  logic [247:0] wide_first;
  logic [247:0] wide_second;
  logic [1:0]   wide_inflight;
  logic [39:0]  narrow_fifo [3];
  logic [1:0]   narrow_count;
  logic [39:0]  narrow_first;
  logic [39:0]  narrow_second;
  logic [1:0]   narrow_inflight;

  logic         read_pipe_valid [2];
  logic         read_pipe_fallback [2];
  logic         narrow_pipe_valid [2];

  logic         wide_pop;
  logic         narrow_pop;

  // Ring stores
  //--------------------------------------------------------------------------

  // Row 63 of the unit above, columns -1 to 64 at index column + 1
  logic [9:0] top_row [66];

  // Bottom row of the latest CU in each column
  logic [9:0] bottom_row [64];

  // Column 63 of the unit to the left, four block rows of it at a time
  // The full column of each unit goes to spare words of the luma line buffer as its blocks are written, and the
  // next unit reads back the block rows it is about to need, into the entry of the row's two low bits.
  logic [39:0] left_value [4];
  logic [3:0]  left_row [4];
  logic        left_valid [4];

  // A right and a left column per block row: the right column of a CU whose
  // right neighbour is not yet decoded, and the left column of a CU whose
  // left neighbour is not yet decoded. Each tag gives the block column, with
  // its top bit set once written.
  logic [9:0] right_column_value [64];
  logic [4:0] right_column_tag [16];
  logic [9:0] left_column_value [64];
  logic [4:0] left_column_tag [16];

  // A spare column per block row for the second open column of one side.
  // Its tag also gives the side, set for a left column. A column is open
  // until the block that it faces leaves the engine.
  logic [9:0] spare_column_value [64];
  logic [5:0] spare_column_tag [16];
  logic       right_column_open [16];
  logic       left_column_open [16];
  logic       spare_column_open [16];

  // Sample above the top right corner of the latest CU whose top is block
  // row k, kept at entry k before its bottom row covers it, with the block
  // column after the CU
  logic [9:0]   corner_value [16];
  logic [3:0]   corner_column [16];
  logic         corner_valid [16];

  // The same above the top left corner, with the CU's first block column
  logic [9:0]   start_corner_value [16];
  logic [3:0]   start_corner_column [16];
  logic         start_corner_valid [16];

  //--------------------------------------------------------------------------
  // Gather of the next block
  //--------------------------------------------------------------------------

  logic [QUEUE_BITS:0] gather_cu;
  logic [3:0] gather_b;
  logic [3:0] gather_j;
  logic [3:0] gather_width_end;
  logic [3:0] gather_height_end;
  logic [3:0] gather_x0;
  logic [3:0] gather_y0;
  logic       gather_selected;
  logic [6:0] gather_avail;
  logic       gather_valid;
  logic       gather_needed;
  logic       gather_last;

  // The CU at the gather position is held in registers, so that the queue
  // read is not in the loop that advances the gather position
  logic [QUEUE_BITS:0]   gather_next_cu;
  logic [QUEUE_BITS-1:0] gather_fetch;
  logic                  gather_fetch_valid;
  logic [2:0]            gather_table;

  assign gather_next_cu = gather_cu + 1'b1;

  always_comb begin
    if (gather_valid) begin
      gather_fetch = gather_next_cu[QUEUE_BITS-1:0];
      gather_fetch_valid = gather_next_cu != queue_tail;
    end else begin
      gather_fetch = gather_cu[QUEUE_BITS-1:0];
      gather_fetch_valid = gather_cu != queue_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || unit_start) begin
      gather_valid <= 1'b0;
    end else if (!gather_valid || (gather_advance && gather_last)) begin
      gather_valid <= gather_fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!gather_valid || (gather_advance && gather_last)) begin
      gather_width_end <= 4'((5'd1 << queue_width_log[gather_fetch]) - 5'd1);
      gather_height_end <= 4'((5'd1 << queue_height_log[gather_fetch]) - 5'd1);
      gather_x0 <= queue_x[gather_fetch];
      gather_y0 <= queue_y[gather_fetch];
      gather_selected <= queue_selected[gather_fetch];
      gather_avail <= queue_avail[gather_fetch];
      gather_table <= queue_table[gather_fetch];
    end
  end
  assign gather_needed = gather_selected || gather_b == 4'd0 || gather_j == 4'd0
                         || gather_b == gather_height_end || gather_j == gather_width_end;
  assign gather_last = gather_b == gather_height_end && gather_j == gather_width_end;

  // Patch of 6 x 6 samples around the block being issued
  logic [9:0]  patch [36];
  logic [35:0] patch_valid;
  logic [35:0] out_match;
  logic [35:0] out_take;
  logic [35:0] fallback_take;
  logic [9:0]  patch_now [36];
  logic [35:0] patch_ring;
  logic        patch_full;
  logic [2:0]  slot;
  logic [SLOTS-1:0] slot_select;
  logic [1:0]  patch_kind;
  logic [3:0]  kind_select;
  logic [2:0]  slot_final;
  logic [3:0]  patch_b;
  logic [3:0]  patch_j;
  logic [3:0]  patch_bx;
  logic [3:0]  patch_by;
  logic [2:0]  patch_table;
  logic [5:0]  patch_x;
  logic [5:0]  patch_y;

  assign patch_x = {patch_bx, 2'b00};
  assign patch_y = {patch_by, 2'b00};

  // Output stage
  logic         out_new;
  logic [159:0] out_luma;
  logic [79:0]  out_chroma;
  logic [7:0]   out_index;
  logic [3:0]   out_bx;
  logic [3:0]   out_by;
  logic         out_last_row;
  logic         out_first_col;
  logic         out_last_col;
  logic [3:0]   out_y0;
  logic         out_pass;
  logic         out_left_avail;
  logic         out_right_avail;
  logic         out_held;
  logic         out_column;

  // CU being issued
  logic [3:0]  ring_x0;
  logic [3:0]  ring_y0;
  logic [3:0]  ring_width_end;
  logic [6:0]  ring_avail;

  logic        issue;
  logic        hold;
  logic        out_write;
  logic        issue_last;
  logic        load_selected;
  logic        load_pass;
  logic        load_ready;
  logic        path_clear;

  // Own block, right block and the narrow rows below, as samples
  logic [9:0] own [4][4];
  logic [9:0] right_block [4][4];
  logic [9:0] below [4];
  logic [9:0] below_right [4];

  for (genvar r = 0; r < 4; r++) begin : g_sources
    for (genvar c = 0; c < 4; c++) begin : g_col
      assign own[r][c] = wide_first[10 * (4 * r + c) +: 10];
      assign right_block[r][c] = wide_second[10 * (4 * r + c) +: 10];
    end
    assign below[r] = narrow_first[10 * r +: 10];
    assign below_right[r] = narrow_second[10 * r +: 10];
  end

  logic       gather_top;
  logic       gather_bottom;
  logic       gather_left;
  logic       gather_right;

  assign gather_top = gather_b == 4'd0;
  assign gather_bottom = gather_b == gather_height_end;
  assign gather_left = gather_j == 4'd0;
  assign gather_right = gather_j == gather_width_end;

  // Build the patch of the next block. Ring samples are marked here and
  // filled from the ring stores once the block is loaded. The row above and
  // the column on the left are read only in the CU's top block row and left
  // block column.
  logic [9:0]  next_patch [36];
  logic [35:0] next_ring;

  always_comb begin
    for (int p = 0; p < 36; p++) begin
      next_patch[p] = '0;
    end
    next_ring = '0;

    // Own samples
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        next_patch[position(r, c)] = own[r][c];
      end
    end

    // Row below
    for (int c = 0; c < 4; c++) begin
      next_patch[position(4, c)] = gather_bottom ? own[3][c] : below[c];
    end

    // Right column
    for (int r = 0; r < 4; r++) begin
      if (!gather_right) begin
        next_patch[position(r, 4)] = right_block[r][0];
      end else if (gather_avail[AV_RI]) begin
        next_ring[position(r, 4)] = 1'b1;
      end else begin
        next_patch[position(r, 4)] = own[r][3];
      end
    end

    // Lower right corner
    if (!gather_right) begin
      next_patch[position(4, 4)] = gather_bottom ? right_block[3][0] : below_right[0];
    end else if (gather_bottom ? gather_avail[AV_LO_RI] : gather_avail[AV_RI]) begin
      next_ring[position(4, 4)] = 1'b1;
    end else begin
      next_patch[position(4, 4)] = gather_bottom ? own[3][3] : below[3];
    end

    // Row above and upper right corner
    if (gather_top) begin
      for (int c = 0; c < 4; c++) begin
        if (gather_avail[AV_UP]) begin
          next_ring[position(-1, c)] = 1'b1;
        end else begin
          next_patch[position(-1, c)] = own[0][c];
        end
      end
      if (gather_right ? gather_avail[AV_UP_RI] : gather_avail[AV_UP]) begin
        next_ring[position(-1, 4)] = 1'b1;
      end else begin
        next_patch[position(-1, 4)] = gather_right ? own[0][3] : right_block[0][0];
      end
    end

    // Left column and the corners on the left
    if (gather_left) begin
      for (int r = 0; r < 4; r++) begin
        if (gather_avail[AV_LE]) begin
          next_ring[position(r, -1)] = 1'b1;
        end else begin
          next_patch[position(r, -1)] = own[r][0];
        end
      end
      if (gather_bottom ? gather_avail[AV_LO_LE] : gather_avail[AV_LE]) begin
        next_ring[position(4, -1)] = 1'b1;
      end else begin
        next_patch[position(4, -1)] = gather_bottom ? own[3][0] : below[0];
      end
      if (gather_top) begin
        if (gather_avail[AV_UP_LE]) begin
          next_ring[position(-1, -1)] = 1'b1;
        end else begin
          next_patch[position(-1, -1)] = own[0][0];
        end
      end
    end
  end

  // Blocks around the patch block, above or left (0), level (1), below or right (2)
  logic [3:0] near_by [3];
  logic [3:0] near_bx [3];
  logic       near_inside [3][3];
  logic       near_flight [3][3];
  logic       near_out [3][3];
  logic       near_out_q [3][3];
  logic       near_fallback [3][3];
  logic       near_fallback_q [3][3];
  logic       near_blocked [3][3];

  assign near_by[0] = patch_by - 4'd1;
  assign near_by[1] = patch_by;
  assign near_by[2] = patch_by + 4'd1;
  assign near_bx[0] = patch_bx - 4'd1;
  assign near_bx[1] = patch_bx;
  assign near_bx[2] = patch_bx + 4'd1;

  // Compare the neighbour blocks with the blocks between load and bank write
  always_comb begin
    for (int dr = 0; dr < 3; dr++) begin
      for (int dc = 0; dc < 3; dc++) begin
        near_inside[dr][dc] = !((dr == 0 && patch_by == 4'd0) || (dr == 2 && patch_by == 4'd15)
                                || (dc == 0 && patch_bx == 4'd0) || (dc == 2 && patch_bx == 4'd15));
        near_flight[dr][dc] = 1'b0;
        for (int k = 0; k < BLOCK_DEPTH; k++) begin
          if (flight_valid[k] && flight_by[k] == near_by[dr] && flight_bx[k] == near_bx[dc]) begin
            near_flight[dr][dc] = near_inside[dr][dc];
          end
        end
        near_out[dr][dc] = near_out_q[dr][dc];
        near_fallback[dr][dc] = near_fallback_q[dr][dc];
        near_blocked[dr][dc] = !near_inside[dr][dc] || near_flight[dr][dc] || (near_out[dr][dc] && out_write);
      end
    end
  end

  // Read the ring stores at the patch position: columns 4X - 1 to 4X + 4 of
  // the row above, rows 4Y - 1 to 4Y + 4 of the side columns
  // A CU at the unit's top reads the top row, any other CU the bottom row. The choice is made for the whole row
  // before the six reads, so that the two rows share them.
  logic [9:0] above_row [66];
  logic [9:0] above_window [6];
  logic [9:0] left_window [6];
  logic [9:0] right_column_window [6];
  logic [9:0] left_column_window [6];
  logic [9:0] spare_column_window [6];
  logic [5:0] spare_tag_window [3];
  logic [4:0] right_tag_window [3];
  logic [4:0] left_tag_window [3];

  always_comb begin
    for (int c = 0; c < 66; c++) begin
      if (ring_y0 == 4'd0) begin
        above_row[c] = top_row[c];
      end else if (c >= 1 && c <= 64) begin
        above_row[c] = bottom_row[c - 1];
      end else begin
        above_row[c] = '0;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      logic [9:0] above_column [16];
      logic [9:0] right_column [16];
      logic [9:0] left_column [16];
      logic [9:0] spare_column [16];
      for (int k = 0; k < 16; k++) begin
        above_column[k] = above_row[4 * k + c];
        right_column[k] = (4 * k + c - 1 >= 0 && 4 * k + c - 1 < 64) ? right_column_value[4 * k + c - 1] : '0;
        left_column[k] = (4 * k + c - 1 >= 0 && 4 * k + c - 1 < 64) ? left_column_value[4 * k + c - 1] : '0;
        spare_column[k] = (4 * k + c - 1 >= 0 && 4 * k + c - 1 < 64) ? spare_column_value[4 * k + c - 1] : '0;
      end
      above_window[c] = pick(above_column, patch_bx);
      right_column_window[c] = pick(right_column, patch_by);
      left_column_window[c] = pick(left_column, patch_by);
      spare_column_window[c] = pick(spare_column, patch_by);
    end
    for (int h = 0; h < 3; h++) begin
      logic [9:0] right_tag_row [16];
      logic [9:0] left_tag_row [16];
      logic [9:0] spare_tag_row [16];
      for (int k = 0; k < 16; k++) begin
        right_tag_row[k] = (k + h - 1 >= 0 && k + h - 1 < 16) ? {5'd0, right_column_tag[k + h - 1]} : '0;
        left_tag_row[k] = (k + h - 1 >= 0 && k + h - 1 < 16) ? {5'd0, left_column_tag[k + h - 1]} : '0;
        spare_tag_row[k] = (k + h - 1 >= 0 && k + h - 1 < 16) ? {4'd0, spare_column_tag[k + h - 1]} : '0;
      end
      right_tag_window[h] = 5'(pick(right_tag_row, patch_by));
      left_tag_window[h] = 5'(pick(left_tag_row, patch_by));
      spare_tag_window[h] = 6'(pick(spare_tag_row, patch_by));
    end
  end

  // Left unit's rows 4Y - 1 to 4Y + 4, from the entries of block rows Y - 1, Y and Y + 1
  logic [3:0] left_above;
  logic [3:0] left_below;
  logic       left_hit_above;
  logic       left_hit_own;
  logic       left_hit_below;

  assign left_above = patch_by - 4'd1;
  assign left_below = patch_by + 4'd1;
  assign left_hit_above = left_valid[left_above[1:0]] && left_row[left_above[1:0]] == left_above;
  assign left_hit_own = left_valid[patch_by[1:0]] && left_row[patch_by[1:0]] == patch_by;
  assign left_hit_below = left_valid[left_below[1:0]] && left_row[left_below[1:0]] == left_below;

  always_comb begin
    left_window[0] = left_value[left_above[1:0]][30 +: 10];
    for (int r = 0; r < 4; r++) begin
      left_window[r + 1] = left_value[patch_by[1:0]][10 * r +: 10];
    end
    left_window[5] = left_value[left_below[1:0]][0 +: 10];
  end

  // Tags that the left and right ring columns need
  logic [4:0] ring_right;
  logic [4:0] left_tag;
  logic [4:0] right_tag;
  logic       corner_hit;
  logic       start_corner_hit;

  assign left_tag = {1'b1, ring_x0 - 4'd1};
  assign ring_right = {1'b0, ring_x0} + {1'b0, ring_width_end} + 5'd1;
  assign right_tag = {1'b1, ring_right[3:0]};

  // Corner entries of the patch's top block row
  logic [9:0] corner_sample;
  logic [9:0] corner_key;
  logic [9:0] start_corner_sample;
  logic [9:0] start_corner_key;

  always_comb begin
    logic [9:0] corner_keys [16];
    logic [9:0] start_corner_keys [16];
    for (int k = 0; k < 16; k++) begin
      corner_keys[k] = {5'd0, corner_valid[k], corner_column[k]};
      start_corner_keys[k] = {5'd0, start_corner_valid[k], start_corner_column[k]};
    end
    corner_sample = pick(corner_value, ring_y0);
    corner_key = pick(corner_keys, ring_y0);
    start_corner_sample = pick(start_corner_value, ring_y0);
    start_corner_key = pick(start_corner_keys, ring_y0);
  end

  assign corner_hit = corner_key[4:0] == {1'b1, ring_x0};
  assign start_corner_hit = !ring_right[4] && start_corner_key[4:0] == {1'b1, ring_right[3:0]};

  // Side ring columns from the column of their side or the spare column
  // Rows 4Y - 1 to 4Y + 4 lie in block rows Y - 1, Y and Y + 1.
  logic [9:0] left_ring [6];
  logic [9:0] right_ring [6];
  logic       left_ring_hit [3];
  logic       right_ring_hit [3];

  always_comb begin
    logic right_match [3];
    logic left_match [3];
    for (int h = 0; h < 3; h++) begin
      right_match[h] = right_tag_window[h] == left_tag;
      left_match[h] = left_tag_window[h] == right_tag;
      left_ring_hit[h] = right_match[h] || spare_tag_window[h] == {left_tag[4], 1'b0, left_tag[3:0]};
      right_ring_hit[h] = left_match[h] || spare_tag_window[h] == {right_tag[4], 1'b1, right_tag[3:0]};
    end
    for (int i = 0; i < 6; i++) begin
      left_ring[i] = right_match[(i + 3) / 4] ? right_column_window[i] : spare_column_window[i];
      right_ring[i] = left_match[(i + 3) / 4] ? left_column_window[i] : spare_column_window[i];
    end
  end

  // Candidate of each ring position from the stores, and whether it is final
  logic [9:0]  store_sample [36];
  logic [35:0] store_hit;

  always_comb begin
    for (int p = 0; p < 36; p++) begin
      store_sample[p] = '0;
      store_hit[p] = 1'b0;
    end

    // Row above: the top ring of the unit, the bottom store, or the saved corners
    for (int c = -1; c <= 4; c++) begin
      if (ring_y0 == 4'd0) begin
        store_sample[position(-1, c)] = above_window[c + 1];
        store_hit[position(-1, c)] = 1'b1;
      end else if ((c == -1 && patch_j == 4'd0) || (c == 4 && patch_j == ring_width_end)) begin
        // Corner outside the CU columns
        if (c == -1 && ring_x0 == 4'd0) begin
          store_sample[position(-1, c)] = left_window[0];
          store_hit[position(-1, c)] = left_hit_above;
        end else if (c == -1 ? !ring_avail[AV_LE] : !ring_avail[AV_RI]) begin
          // The side is not decoded, so the sample is the lowest one of its column
          store_sample[position(-1, c)] = above_window[c + 1];
          store_hit[position(-1, c)] = 1'b1;
        end else if (c == -1 && corner_hit) begin
          store_sample[position(-1, c)] = corner_sample;
          store_hit[position(-1, c)] = 1'b1;
        end else if (c == 4 && start_corner_hit) begin
          store_sample[position(-1, c)] = start_corner_sample;
          store_hit[position(-1, c)] = 1'b1;
        end else begin
          store_sample[position(-1, c)] = (c == -1) ? left_ring[0] : right_ring[0];
          store_hit[position(-1, c)] = (c == -1) ? left_ring_hit[0] : right_ring_hit[0];
        end
      end else begin
        store_sample[position(-1, c)] = above_window[c + 1];
        store_hit[position(-1, c)] = 1'b1;
      end
    end

    // Side columns, rows 0 to 4 of the patch
    for (int r = 0; r <= 4; r++) begin
      if (ring_x0 == 4'd0) begin
        store_sample[position(r, -1)] = left_window[r + 1];
        store_hit[position(r, -1)] = (r < 4) ? left_hit_own : left_hit_below;
      end else begin
        store_sample[position(r, -1)] = left_ring[r + 1];
        store_hit[position(r, -1)] = left_ring_hit[r / 4 + 1];
      end
      store_sample[position(r, 4)] = right_ring[r + 1];
      store_hit[position(r, 4)] = right_ring_hit[r / 4 + 1];
    end
  end

  // Take a ring sample from the output register or a fallback read when
  // either holds its block, else from the stores once its block is written
  // The patch refresh and the lanes take the sample of either register through one select.
  logic [9:0]  ring_sample [36];
  logic [35:0] ring_sample_valid;
  logic [9:0]  held_sample [36];
  logic [35:0] held_hit;

  always_comb begin
    for (int p = 0; p < 36; p++) begin
      int dr;
      int dc;
      int index;
      dr = ((p / 6) + 3) / 4;
      dc = ((p % 6) + 3) / 4;
      index = 4 * (((p / 6) + 3) % 4) + (((p % 6) + 3) % 4);
      held_sample[p] = near_out[dr][dc] ? out_luma[10 * index +: 10] : fallback_luma[10 * index +: 10];
      held_hit[p] = near_out[dr][dc] || near_fallback[dr][dc];
      if (held_hit[p]) begin
        ring_sample[p] = held_sample[p];
        ring_sample_valid[p] = 1'b1;
      end else begin
        ring_sample[p] = store_sample[p];
        ring_sample_valid[p] = store_hit[p] && !near_flight[dr][dc];
      end
    end
  end

  // Slot readiness
  logic [35:0] slot_need;

  always_comb begin
    slot_need = '0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (kind_select[kind] && slot_select[s]) begin
          slot_need = slot_need | slot_mask(kind, s);
        end
      end
    end
  end

  // Last slot of the patch block
  always_comb begin
    slot_final = '0;
    for (int kind = 0; kind < 4; kind++) begin
      if (kind_select[kind]) begin
        slot_final = 3'(slot_count(kind) - 1);
      end
    end
  end

  // Take ring samples still in the output register or the fallback register
  // A slot issues in the cycle its last ring samples sit in either register, and the lanes read them from there.
  // The output-register compare is registered; the fallback compare uses registers only.
  always_comb begin
    for (int p = 0; p < 36; p++) begin
      out_match[p] = near_out_q[((p / 6) + 3) / 4][((p % 6) + 3) / 4];
      out_take[p] = patch_ring[p] && !patch_valid[p] && out_match[p];
      fallback_take[p] = patch_ring[p] && !patch_valid[p] && !out_match[p] && held_hit[p];
      patch_now[p] = (out_take[p] || fallback_take[p]) ? held_sample[p] : patch[p];
    end
  end

  assign issue = patch_full && (((patch_valid | out_take | fallback_take) & slot_need) == slot_need) && !hold;
  assign issue_last = issue && slot == slot_final;

  // Data needed to load the next block
  logic wide_enough;
  logic narrow_enough;

  assign wide_enough = (gather_right || !gather_selected) ? wide_count != 2'd0 : wide_count >= 2'd2;
  assign narrow_enough = gather_bottom ? 1'b1 : (gather_right ? narrow_count != 2'd0 : narrow_count >= 2'd2);

  assign load_ready = gather_valid && ring_loaded && gather_needed && wide_enough
                      && (!gather_selected || narrow_enough);
  assign load_selected = load_ready && gather_selected && (!patch_full || issue_last);
  assign load_pass = load_ready && !gather_selected && path_clear;

  // Skip blocks of pass-through CUs that do not touch the CU border
  logic gather_skip;

  assign gather_skip = gather_valid && ring_loaded && !gather_needed;
  assign gather_advance = load_selected || load_pass || gather_skip;

  assign wide_pop = load_selected || load_pass;
  assign narrow_pop = load_selected && !gather_bottom;

  //--------------------------------------------------------------------------
  // Lane inputs and lanes
  //--------------------------------------------------------------------------

  logic [39:0] lane_window [LANES];
  logic [47:0] lane_out [LANES];
  logic [2:0]  lane_table;

  assign lane_table = patch_table;

  // Select each lane's window by AND-OR over one-hot copies of the slot and
  // the block kind. The inner windows take the same lane in every kind.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      int index;
      lane_window[l] = '0;
      for (int kind = 0; kind < 4; kind++) begin
        for (int row = -1; row <= 3; row++) begin
          for (int col = -1; col <= 3; col++) begin
            index = window_index(kind, row, col);
            if (index >= 0 && index % LANES == l && (index >= 16 || kind == 0)) begin
              lane_window[l] = lane_window[l]
                             | {40{slot_select[index / LANES] && (index < 16 || kind_select[kind])}}
                             & {patch_now[position(row + 1, col + 1)], patch_now[position(row + 1, col)],
                                patch_now[position(row, col + 1)], patch_now[position(row, col)]};
            end
          end
        end
      end
    end

    htdf_lane u_lane (
      .clk          (lane_clk),
      .window       (lane_window[l]),
      .table_index  (lane_table),
      .contribution (lane_out[l])
    );
  end

  // Slot and block kind along the lane pipeline
  logic             stage_valid [4];
  logic [2:0]       stage_slot [2];
  logic [1:0]       stage_kind [2];
  logic [24:0]      final_window [2];
  logic             final_first;
  logic             final_last;
  logic             final_left;
  logic             sum_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        stage_valid[k] <= 1'b0;
      end
      stage_slot[0] <= '0;
      stage_slot[1] <= '0;
      stage_kind[0] <= '0;
      stage_kind[1] <= '0;
      final_first <= 1'b0;
      final_last <= 1'b0;
      final_left <= 1'b0;
      sum_last <= 1'b0;
    end else if (!hold) begin
      stage_valid[0] <= issue;
      stage_slot[0] <= slot;
      stage_kind[0] <= patch_kind;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
      stage_slot[1] <= stage_slot[0];
      stage_kind[1] <= stage_kind[0];

      // Decode which windows the lanes hold one stage early for the sums.
      // A window on the left takes another lane in the corner block.
      for (int row = -1; row <= 3; row++) begin
        for (int col = -1; col <= 3; col++) begin
          final_window[0][5 * (row + 1) + col + 1] <= 1'b0;
          final_window[1][5 * (row + 1) + col + 1] <= 1'b0;
          for (int kind = 0; kind < 4; kind++) begin
            if (window_index(kind, row, col) >= 0 && stage_kind[1] == 2'(kind)
                && stage_slot[1] == 3'(window_index(kind, row, col) / LANES)) begin
              final_window[kind == 3 && col == -1 && row >= 0][5 * (row + 1) + col + 1] <= 1'b1;
            end
          end
        end
      end
      final_first <= stage_slot[1] == 3'd0;
      final_left <= stage_kind[1][1];
      final_last <= 1'b0;
      for (int kind = 0; kind < 4; kind++) begin
        if (stage_kind[1] == 2'(kind) && stage_slot[1] == 3'(slot_count(kind) - 1)) begin
          final_last <= 1'b1;
        end
      end
      sum_last <= final_last;
    end
  end

  assign lane_enable = (issue || stage_valid[0] || stage_valid[1] || stage_valid[2] || stage_valid[3]) && !hold;

  //--------------------------------------------------------------------------
  // Slot sums and accumulation
  //--------------------------------------------------------------------------

  // Targets (i, k) with i and k in 0..4, at index 5i + k: the block's own
  // samples, and the row and column after it, which carry partial sums to
  // the block below and the block on the right
  logic [13:0] accumulator [25];
  logic [13:0] accumulated [25];
  logic [9:0]  filtered [16];

  // Partial sums carried into the block being accumulated
  logic [12:0] carry_chain [16][4];
  logic [12:0] vertical_carry [4];
  logic [12:0] horizontal_carry [5];
  logic        head_top;
  logic        head_left;
  logic [13:0] carry_left;

  assign flight_after_head = next_entry(flight_head);
  assign head_top = flight_top[flight_head];
  assign head_left = flight_left[flight_head];

  // The block above left its partial sums as many blocks ago as the CU is wide
  // A selected CU is 1, 2, 4, 8 or 16 blocks wide, so only chain entries 0, 1, 3, 7 and 15 are ever read. The
  // head block's entry is kept one-hot in a register, loaded with the entry that becomes the head at each edge.
  logic [4:0] head_chain;
  logic [3:0] next_head_width_end;
  logic       head_chain_load;

  function automatic logic [4:0] chain_select(input logic [3:0] width_end);
    return {width_end[3], width_end[2] & ~width_end[3], width_end[1] & ~width_end[2],
            width_end[0] & ~width_end[1], ~width_end[0]};
  endfunction

  always_comb begin
    head_chain_load = 1'b1;
    if (accumulate_last && load_selected && flight_tail == flight_after_head) begin
      next_head_width_end = gather_width_end;
    end else if (accumulate_last) begin
      next_head_width_end = flight_width_end[flight_after_head];
    end else if (load_selected && flight_count == 3'd0) begin
      next_head_width_end = gather_width_end;
    end else begin
      next_head_width_end = gather_width_end;
      head_chain_load = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_chain <= 5'b00001;
    end else if (head_chain_load) begin
      head_chain <= chain_select(next_head_width_end);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (head_chain[4]) begin
        vertical_carry[k] = carry_chain[15][k];
      end else if (head_chain[3]) begin
        vertical_carry[k] = carry_chain[7][k];
      end else if (head_chain[2]) begin
        vertical_carry[k] = carry_chain[3][k];
      end else if (head_chain[1]) begin
        vertical_carry[k] = carry_chain[1][k];
      end else begin
        vertical_carry[k] = carry_chain[0][k];
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_acc_row
    for (genvar k = 0; k < 5; k++) begin : g_acc_col
      localparam int TERMS = term_count(i, k);
      localparam int TERM0 = term_of(i, k, 0);
      localparam int TERM1 = term_of(i, k, 1);
      localparam int TERM2 = term_of(i, k, 2);
      localparam int TERM3 = term_of(i, k, 3);
      localparam int OWN = i < 4 && k < 4;
      localparam int ABOVE = OWN && i == 0;
      localparam int LEFT = (OWN && k == 0) || (i == 4 && k == 0);

      logic [13:0] part [4];
      logic [13:0] term [4];
      logic [13:0] base;
      logic [13:0] from_above;
      logic [13:0] from_left;
      logic [13:0] operand [7];

      // Contribution q of window (i - q / 2, k - q % 2), in whichever slot and lane its kind issues it
      for (genvar q = 0; q < 4; q++) begin : g_part
        localparam int ROW = i - q / 2;
        localparam int COL = k - q % 2;
        localparam int BIT = 5 * (ROW + 1) + COL + 1;

        if (ROW <= 3 && COL <= 3 && COL >= 0 && ROW >= 0) begin : g_inner
          assign part[q] = {14{final_window[0][BIT]}} & 14'($signed(lane_out[window_index(0, ROW, COL) % LANES][12 * q +: 12]));
        end else if (ROW == -1 && COL >= 0 && COL <= 3) begin : g_above
          assign part[q] = {14{final_window[0][BIT]}} & 14'($signed(lane_out[window_index(1, ROW, COL) % LANES][12 * q +: 12]));
        end else if (ROW == -1 && COL == -1) begin : g_corner
          assign part[q] = {14{final_window[0][BIT]}} & 14'($signed(lane_out[window_index(3, ROW, COL) % LANES][12 * q +: 12]));
        end else if (COL == -1 && ROW <= 3) begin : g_left
          assign part[q] = {14{final_window[0][BIT]}} & 14'($signed(lane_out[window_index(2, ROW, COL) % LANES][12 * q +: 12]))
                         | {14{final_window[1][BIT]}} & 14'($signed(lane_out[window_index(3, ROW, COL) % LANES][12 * q +: 12]));
        end else begin : g_none
          assign part[q] = '0;
        end
      end

      // Merge the contributions that never arrive in the same slot
      for (genvar t = 0; t < 4; t++) begin : g_term
        assign term[t] = (TERM0 == t ? part[0] : '0) | (TERM1 == t ? part[1] : '0)
                       | (TERM2 == t ? part[2] : '0) | (TERM3 == t ? part[3] : '0);
      end

      // Add the slot to the accumulator. An own sample takes the rounding
      // offset of 2 in place of its old value at a first slot, and the
      // partial sums from the block above and the block on the left with
      // the last slot. A block takes at least two slots, so the block before
      // has then left the lanes and its partial sums are in their registers.
      // A partial sum of the row below takes the corner sum of the block on
      // the left with the first slot.
      if (OWN) begin : g_own
        assign base = final_first ? 14'd2 : accumulator[5 * i + k];
        assign filtered[4 * i + k] = clip(accumulator[5 * i + k]);
      end else begin : g_edge
        assign base = final_first ? '0 : accumulator[5 * i + k];
      end

      if (ABOVE) begin : g_above_sum
        assign from_above = (final_last && !head_top) ? 14'($signed(vertical_carry[k])) : '0;
      end else begin : g_no_above_sum
        assign from_above = '0;
      end

      if (OWN && LEFT) begin : g_left_sum
        assign from_left = (final_last && !head_left) ? 14'($signed(horizontal_carry[i])) : '0;
      end else if (LEFT) begin : g_corner_sum
        assign from_left = (final_first && !final_left) ? carry_left : '0;
      end else begin : g_no_left_sum
        assign from_left = '0;
      end

      always_comb begin
        for (int n = 0; n < 7; n++) begin
          operand[n] = '0;
        end
        operand[0] = base;
        for (int t = 0; t < TERMS; t++) begin
          operand[1 + t] = term[t];
        end
        if (ABOVE) begin
          operand[1 + TERMS] = from_above;
        end
        if (LEFT) begin
          operand[1 + TERMS + ABOVE] = from_left;
        end
      end

      assign accumulated[5 * i + k] = add_operands(operand, 1 + TERMS + ABOVE + LEFT);
    end
  end

  // Freeze the lanes while the output still waits for its write, so that the
  // next block does not overwrite it
  assign accumulate_final = stage_valid[3] && sum_last;
  assign hold = accumulate_final && (out_write || out_column);
  assign accumulate_last = accumulate_final && !hold;

  // The block on the left may finish in the cycle that the next block's first
  // slot adds its partial sums, and then its corner sum is still in the
  // accumulator
  assign carry_left = accumulate_last ? accumulator[24] : 14'($signed(horizontal_carry[4]));

  // Accumulate each slot as it leaves the lanes
  // The output register takes an own sample from the accumulator one cycle later, while the next block's first
  // slot may already be added. The lane clock runs during reset.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 25; t++) begin
        accumulator[t] <= '0;
      end
    end else if (stage_valid[2] && !hold) begin
      for (int t = 0; t < 25; t++) begin
        accumulator[t] <= accumulated[t];
      end
    end
  end

  // Pass the column after the block to the block on the right, and shift the
  // row below the block into the chain that the block below reads
  always_ff @(posedge lane_clk) begin
    if (accumulate_last) begin
      for (int i = 0; i < 5; i++) begin
        horizontal_carry[i] <= accumulator[5 * i + 4][12:0];
      end
      for (int k = 0; k < 4; k++) begin
        carry_chain[0][k] <= accumulator[20 + k][12:0];
      end
      for (int m = 1; m < 16; m++) begin
        carry_chain[m] <= carry_chain[m - 1];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Blocks in flight between load and output
  //--------------------------------------------------------------------------




  logic wide_write_taken;

  assign path_clear = !patch_full && !stage_valid[0] && !stage_valid[1] && !stage_valid[2] && !stage_valid[3]
                      && flight_count == 3'd0 && !out_write && !out_column;

  always_ff @(posedge clk) begin
    if (load_selected) begin
      flight_bx[flight_tail] <= gather_x0 + gather_j;
      flight_by[flight_tail] <= gather_y0 + gather_b;
      flight_chroma[flight_tail] <= wide_first[239:160];
      flight_index[flight_tail] <= wide_first[247:240];
      flight_y0[flight_tail] <= gather_y0;
      flight_width_end[flight_tail] <= gather_width_end;
      flight_cu[flight_tail] <= patch_cu + 2'(cu_first_load);
      flight_top[flight_tail] <= gather_top;
      flight_left[flight_tail] <= gather_left;
      flight_right[flight_tail] <= gather_right;
      flight_bottom[flight_tail] <= gather_bottom;
      flight_left_avail[flight_tail] <= gather_avail[AV_LE];
      flight_right_avail[flight_tail] <= gather_avail[AV_RI];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_count <= '0;
      flight_head <= '0;
      flight_tail <= '0;
      for (int k = 0; k < BLOCK_DEPTH; k++) begin
        flight_valid[k] <= 1'b0;
      end
      out_new <= 1'b0;
      out_write <= 1'b0;
      out_column <= 1'b0;
      out_held <= 1'b0;
    end else begin
      out_new <= accumulate_last || load_pass;
      if (unit_start) begin
        out_held <= 1'b0;
      end else if (accumulate_last || load_pass) begin
        out_held <= 1'b1;
      end
      if (load_selected) begin
        flight_tail <= next_entry(flight_tail);
      end
      if (accumulate_last) begin
        flight_head <= flight_after_head;
      end
      for (int k = 0; k < BLOCK_DEPTH; k++) begin
        if (load_selected && flight_tail == 2'(k)) begin
          flight_valid[k] <= 1'b1;
        end else if (accumulate_last && flight_head == 2'(k)) begin
          flight_valid[k] <= 1'b0;
        end
      end
      flight_count <= flight_count + 3'(load_selected) - 3'(accumulate_last);
      if (accumulate_last) begin
        out_write <= 1'b1;
      end else if (wide_write_taken) begin
        out_write <= 1'b0;
      end

      // Send column 63 of a block in block column 15 to the line buffer for the next unit
      if (accumulate_last) begin
        out_column <= flight_bx[flight_head] == 4'd15;
      end else if (load_pass) begin
        out_column <= gather_x0 + gather_j == 4'd15;
      end else if (column_write_taken) begin
        out_column <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_last) begin
      for (int k = 0; k < 16; k++) begin
        out_luma[10 * k +: 10] <= filtered[k];
      end
      out_chroma <= flight_chroma[flight_head];
      out_index <= flight_index[flight_head];
      out_bx <= flight_bx[flight_head];
      out_by <= flight_by[flight_head];
      out_last_row <= flight_bottom[flight_head];
      out_first_col <= flight_left[flight_head];
      out_last_col <= flight_right[flight_head];
      out_y0 <= flight_y0[flight_head];
      out_pass <= 1'b0;
      out_left_avail <= flight_left_avail[flight_head];
      out_right_avail <= flight_right_avail[flight_head];
    end else if (load_pass) begin
      out_luma <= wide_first[159:0];
      out_chroma <= wide_first[239:160];
      out_index <= wide_first[247:240];
      out_bx <= gather_x0 + gather_j;
      out_by <= gather_y0 + gather_b;
      out_last_row <= gather_bottom;
      out_first_col <= gather_left;
      out_last_col <= gather_right;
      out_y0 <= gather_y0;
      out_pass <= 1'b1;
      out_left_avail <= gather_avail[AV_LE];
      out_right_avail <= gather_avail[AV_RI];
    end
  end

  // Register which neighbour block of the patch sits in the output register
  // The compare takes the values that the patch and output registers load at this edge, so that the registered
  // result always matches the registers themselves.
  logic [3:0] next_patch_bx;
  logic [3:0] next_patch_by;
  logic [3:0] next_out_bx;
  logic [3:0] next_out_by;
  logic       next_out_held;

  always_comb begin
    next_patch_bx = load_selected ? gather_x0 + gather_j : patch_bx;
    next_patch_by = load_selected ? gather_y0 + gather_b : patch_by;
    next_out_bx = out_bx;
    next_out_by = out_by;
    if (accumulate_last) begin
      next_out_bx = flight_bx[flight_head];
      next_out_by = flight_by[flight_head];
    end else if (load_pass) begin
      next_out_bx = gather_x0 + gather_j;
      next_out_by = gather_y0 + gather_b;
    end
    next_out_held = !unit_start && (out_held || accumulate_last || load_pass);
  end

  always_ff @(posedge clk) begin
    for (int dr = 0; dr < 3; dr++) begin
      for (int dc = 0; dc < 3; dc++) begin
        logic [4:0] row_block;
        logic [4:0] col_block;
        row_block = 5'(next_patch_by) + 5'(dr) - 5'd1;
        col_block = 5'(next_patch_bx) + 5'(dc) - 5'd1;
        if (!rst_n) begin
          near_out_q[dr][dc] <= 1'b0;
        end else begin
          near_out_q[dr][dc] <= next_out_held && !row_block[4] && !col_block[4]
                                && row_block[3:0] == next_out_by && col_block[3:0] == next_out_bx;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Patch register and gather position
  //--------------------------------------------------------------------------

  logic [35:0] refresh;

  always_comb begin
    for (int p = 0; p < 36; p++) begin
      refresh[p] = patch_ring[p] && !patch_valid[p] && ring_sample_valid[p];
    end
  end


  assign cu_first_load = load_selected && gather_b == 4'd0 && gather_j == 4'd0;

  always_ff @(posedge clk) begin
    if (load_selected) begin
      for (int p = 0; p < 36; p++) begin
        patch[p] <= next_patch[p];
      end
      patch_b <= gather_b;
      patch_j <= gather_j;
      patch_bx <= gather_x0 + gather_j;
      patch_by <= gather_y0 + gather_b;
      patch_table <= gather_table;
      patch_kind <= {gather_left, gather_top};
      for (int kind = 0; kind < 4; kind++) begin
        kind_select[kind] <= {gather_left, gather_top} == 2'(kind);
      end
    end else begin
      for (int p = 0; p < 36; p++) begin
        if (refresh[p]) begin
          patch[p] <= ring_sample[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_full <= 1'b0;
      patch_valid <= '0;
      patch_ring <= '0;
      slot <= '0;
      slot_select <= SLOTS'(1);
    end else begin
      if (load_selected) begin
        patch_full <= 1'b1;
        patch_valid <= ~next_ring;
        patch_ring <= next_ring;
        slot <= '0;
        slot_select <= SLOTS'(1);
      end else begin
        patch_valid <= patch_valid | refresh;
        if (issue_last) begin
          patch_full <= 1'b0;
          slot <= '0;
          slot_select <= SLOTS'(1);
        end else if (issue) begin
          slot <= slot + 3'd1;
          slot_select <= slot_select << 1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_cu <= '0;
      gather_b <= '0;
      gather_j <= '0;
    end else if (unit_start) begin
      gather_cu <= '0;
      gather_b <= '0;
      gather_j <= '0;
    end else if (gather_advance) begin
      if (gather_last) begin
        gather_cu <= gather_cu + 1'b1;
        gather_b <= '0;
        gather_j <= '0;
      end else if (gather_right) begin
        gather_b <= gather_b + 4'd1;
        gather_j <= '0;
      end else begin
        gather_j <= gather_j + 4'd1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // CU being issued
  //--------------------------------------------------------------------------



  // Fallback read of a neighbour block whose border sample no register holds
  logic       fallback_pending;
  logic       fallback_request;
  logic [7:0] fallback_addr;

  // Pick the first ring sample still missing
  logic       missing;
  logic       missing_blocked;
  logic [5:0] missing_position;
  logic [6:0] missing_row;
  logic [6:0] missing_col;
  logic [5:0] fallback_position;
  logic       fallback_cancel;

  always_comb begin
    missing = 1'b0;
    missing_blocked = 1'b0;
    missing_position = '0;
    missing_row = '0;
    missing_col = '0;
    for (int p = 35; p >= 0; p--) begin
      if (patch_ring[p] && !patch_valid[p] && !refresh[p]) begin
        missing = 1'b1;
        missing_blocked = near_blocked[(p / 6 + 3) / 4][(p % 6 + 3) / 4];
        missing_position = 6'(p);
        missing_row = 7'(patch_y) + 7'(p / 6) - 7'd1;
        missing_col = 7'(patch_x) + 7'(p % 6) - 7'd1;
      end
    end
  end

  // Drop a request whose sample has arrived meanwhile from the stores
  assign fallback_cancel = patch_valid[fallback_position];

  // Register the request, which keeps the search for a missing sample out of
  // the port arbitration path. Nothing is requested while the stores are
  // being written.
  always_ff @(posedge clk) begin
    if (!rst_n || unit_start) begin
      fallback_request <= 1'b0;
    end else if (!fallback_request) begin
      fallback_request <= patch_full && missing && !missing_blocked && !out_new && !fallback_pending
                          && !prior_in_flight;
    end else if (fallback_taken || fallback_cancel) begin
      fallback_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!fallback_request) begin
      fallback_addr <= {missing_row[5:2], missing_col[5:2]};
      fallback_position <= missing_position;
    end
  end

  assign fallback_data = wide_rvalid && read_pipe_fallback[1];

  // Count CUs modulo 4, enough to tell the blocks in flight apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_cu <= '0;
    end else if (cu_first_load) begin
      patch_cu <= patch_cu + 2'd1;
    end
  end

  // A store miss may still be filled by a block of an earlier CU in flight
  always_comb begin
    prior_in_flight = 1'b0;
    for (int k = 0; k < BLOCK_DEPTH; k++) begin
      if (flight_valid[k] && flight_cu[k] != patch_cu) begin
        prior_in_flight = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cu_first_load) begin
      ring_x0 <= gather_x0;
      ring_y0 <= gather_y0;
      ring_width_end <= gather_width_end;
      ring_avail <= gather_avail;
    end
  end

  //--------------------------------------------------------------------------
  // Ring store update from the output stage
  //--------------------------------------------------------------------------

  // A block of the top row saves its corners as its last slot issues
  logic corner_save;

  assign corner_save = issue_last && patch_b == 4'd0 && (patch_j == 4'd0 || patch_j == ring_width_end);
  assign store_enable = out_new || unit_start || top_ring_valid || corner_save;

  // Samples of the bottom store that the last block row of a CU covers at its outer columns
  logic [9:0] corner_old;
  logic [9:0] start_corner_old;

  always_comb begin
    logic [9:0] right_columns [16];
    logic [9:0] left_columns [16];
    for (int k = 0; k < 16; k++) begin
      right_columns[k] = bottom_row[4 * k + 3];
      left_columns[k] = bottom_row[4 * k];
    end
    corner_old = pick(right_columns, out_bx);
    start_corner_old = pick(left_columns, out_bx);
  end

  // Corner writes, from a filtered CU's top blocks or from a CU passed through
  // The top right block of a CU may read the start corner that the CU before left in this block row, so the
  // sample above the first column of a CU wider than one block is kept until that block saves its corners.
  logic [9:0] start_corner_kept;
  logic       corner_write;
  logic       start_corner_write;
  logic [3:0] corner_entry;
  logic [9:0] corner_data;
  logic [3:0] corner_data_column;
  logic [9:0] start_corner_data;
  logic [3:0] start_corner_data_column;

  always_comb begin
    if (corner_save) begin
      corner_write = patch_j == ring_width_end && !ring_right[4];
      start_corner_write = patch_j == ring_width_end && ring_x0 != 4'd0;
      corner_entry = ring_y0;
      corner_data = patch_now[position(-1, 3)];
      corner_data_column = ring_right[3:0];
      start_corner_data = (patch_j == 4'd0) ? patch_now[position(-1, 0)] : start_corner_kept;
      start_corner_data_column = ring_x0;
    end else begin
      corner_write = out_new && out_pass && out_last_row && out_last_col && out_bx != 4'd15;
      start_corner_write = out_new && out_pass && out_last_row && out_first_col && out_bx != 4'd0;
      corner_entry = out_y0;
      corner_data = corner_old;
      corner_data_column = out_bx + 4'd1;
      start_corner_data = start_corner_old;
      start_corner_data_column = out_bx;
    end
  end

  always_ff @(posedge store_clk) begin
    if (corner_save && patch_j == 4'd0) begin
      start_corner_kept <= patch_now[position(-1, 0)];
    end
  end

  // Columns that a CU decoded later will read
  // The right blocks of a CU read the left column of its right neighbour, so the left column of a block that
  // is not the last of its row is held until the row's last block leaves.
  logic        right_column_write;
  logic        left_column_hold;
  logic        left_column_held;
  logic [39:0] left_column_kept;
  logic [3:0]  left_column_kept_bx;
  logic        left_column_write;
  logic [39:0] left_column_data;
  logic [3:0]  left_column_bx;

  assign right_column_write = out_new && out_last_col && !out_right_avail && out_bx != 4'd15;
  assign left_column_hold = out_new && out_first_col && !out_last_col && !out_left_avail && out_bx != 4'd0;
  assign left_column_write = out_new && out_last_col
                             && (left_column_held || (out_first_col && !out_left_avail && out_bx != 4'd0));

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      left_column_data[10 * r +: 10] = left_column_held ? left_column_kept[10 * r +: 10] : out_luma[10 * 4 * r +: 10];
    end
    left_column_bx = left_column_held ? left_column_kept_bx : out_bx;
  end

  always_ff @(posedge store_clk) begin
    if (!rst_n || unit_start) begin
      left_column_held <= 1'b0;
    end else if (left_column_hold) begin
      left_column_held <= 1'b1;
    end else if (out_new && out_last_col) begin
      left_column_held <= 1'b0;
    end
  end

  // Choose the entry of each column write in the output block's row
  // A column goes to its side's entry unless that entry holds another column that is still open. Split-unit
  // order leaves at most three columns open in a block row, two of one side and one of the other, so the spare
  // entry holds the second open column of one side.
  logic [5:0] row_right;
  logic [5:0] row_left;
  logic [6:0] row_spare;
  logic       right_to_spare;
  logic       left_to_spare;
  logic       right_closed;
  logic       left_closed;
  logic       spare_closed;
  logic [39:0] spare_data;
  logic [5:0]  spare_write_tag;

  always_comb begin
    logic [9:0] right_rows [16];
    logic [9:0] left_rows [16];
    logic [9:0] spare_rows [16];
    for (int k = 0; k < 16; k++) begin
      right_rows[k] = {4'd0, right_column_open[k], right_column_tag[k]};
      left_rows[k] = {4'd0, left_column_open[k], left_column_tag[k]};
      spare_rows[k] = {3'd0, spare_column_open[k], spare_column_tag[k]};
    end
    row_right = 6'(pick(right_rows, out_by));
    row_left = 6'(pick(left_rows, out_by));
    row_spare = 7'(pick(spare_rows, out_by));
  end

  // Each column is written once in a unit, so no write finds its own tag
  assign right_to_spare = row_right[4] && row_right[5] && !(row_spare[5] && row_spare[6]);
  assign left_to_spare = row_left[4] && row_left[5] && !(row_spare[5] && row_spare[6])
                         && !(right_column_write && right_to_spare);

  // Close the columns that face the output block
  assign right_closed = out_new && row_right[4] && {1'b0, row_right[3:0]} + 5'd1 == {1'b0, out_bx};
  assign left_closed = out_new && row_left[4] && {1'b0, row_left[3:0]} == {1'b0, out_bx} + 5'd1;
  assign spare_closed = out_new && row_spare[5]
                        && (row_spare[4] ? {1'b0, row_spare[3:0]} == {1'b0, out_bx} + 5'd1
                                         : {1'b0, row_spare[3:0]} + 5'd1 == {1'b0, out_bx});

  always_comb begin
    if (right_column_write && right_to_spare) begin
      for (int r = 0; r < 4; r++) begin
        spare_data[10 * r +: 10] = out_luma[10 * (4 * r + 3) +: 10];
      end
      spare_write_tag = {2'b10, out_bx};
    end else begin
      spare_data = left_column_data;
      spare_write_tag = {2'b11, left_column_bx};
    end
  end

  always_ff @(posedge store_clk) begin
    if (left_column_hold) begin
      for (int r = 0; r < 4; r++) begin
        left_column_kept[10 * r +: 10] <= out_luma[10 * 4 * r +: 10];
      end
      left_column_kept_bx <= out_bx;
    end
  end

  always_ff @(posedge store_clk) begin
    if (unit_start) begin
      for (int k = 0; k < 16; k++) begin
        right_column_tag[k] <= '0;
        left_column_tag[k] <= '0;
        spare_column_tag[k] <= '0;
        right_column_open[k] <= 1'b0;
        left_column_open[k] <= 1'b0;
        spare_column_open[k] <= 1'b0;
        corner_valid[k] <= 1'b0;
        start_corner_valid[k] <= 1'b0;
      end
    end else if (top_ring_valid) begin
      for (int c = 0; c < 65; c++) begin
        top_row[c] <= first_row ? '0 : top_ring[10 * c +: 10];
      end

      // Take column 64 from the bottom row store when the previous unit was the unit above on the right
      // Its phase B may not yet have written that line-buffer word. The store still holds that unit's row 63,
      // because this unit writes nothing before its ring is loaded.
      if (first_row) begin
        top_row[65] <= '0;
      end else if (right_kept) begin
        top_row[65] <= bottom_row[0];
      end else begin
        top_row[65] <= top_ring[650 +: 10];
      end
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (corner_write && corner_entry == 4'(k)) begin
          corner_value[k] <= corner_data;
          corner_column[k] <= corner_data_column;
          corner_valid[k] <= 1'b1;
        end
        if (start_corner_write && corner_entry == 4'(k)) begin
          start_corner_value[k] <= start_corner_data;
          start_corner_column[k] <= start_corner_data_column;
          start_corner_valid[k] <= 1'b1;
        end
        if (out_new && out_last_row && out_bx == 4'(k)) begin
          for (int c = 0; c < 4; c++) begin
            bottom_row[4 * k + c] <= out_luma[10 * (12 + c) +: 10];
          end
        end
        if (out_by == 4'(k)) begin
          if (right_column_write && !right_to_spare) begin
            for (int r = 0; r < 4; r++) begin
              right_column_value[4 * k + r] <= out_luma[10 * (4 * r + 3) +: 10];
            end
            right_column_tag[k] <= {1'b1, out_bx};
            right_column_open[k] <= 1'b1;
          end else if (right_closed) begin
            right_column_open[k] <= 1'b0;
          end
          if (left_column_write && !left_to_spare) begin
            for (int r = 0; r < 4; r++) begin
              left_column_value[4 * k + r] <= left_column_data[10 * r +: 10];
            end
            left_column_tag[k] <= {1'b1, left_column_bx};
            left_column_open[k] <= 1'b1;
          end else if (left_closed) begin
            left_column_open[k] <= 1'b0;
          end
          if ((right_column_write && right_to_spare) || (left_column_write && left_to_spare)) begin
            for (int r = 0; r < 4; r++) begin
              spare_column_value[4 * k + r] <= spare_data[10 * r +: 10];
            end
            spare_column_tag[k] <= spare_write_tag;
            spare_column_open[k] <= 1'b1;
          end else if (spare_closed) begin
            spare_column_open[k] <= 1'b0;
          end
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Column 63 in the line buffer
  //--------------------------------------------------------------------------

  // Words 192 + 16s + row of luma pair 3 hold column 63 of block row `row`, set s by unit parity. A unit
  // writes its own set and reads the set of the unit before, which finished its writes before this unit started.
  localparam logic [2:0] COLUMN_BASE = 3'b110;

  logic       column_set;
  logic       column_read_taken;
  logic       column_return;
  logic [3:0] column_return_row;
  logic       fetch_request;
  logic [4:0] fetch_row;
  logic [3:0] left_low;
  logic       fetch_wanted;

  assign column_req = out_column || fetch_request;
  assign column_we = out_column;
  assign column_addr = out_column ? {COLUMN_BASE, column_set, out_by} : {COLUMN_BASE, ~column_set, fetch_row[3:0]};
  for (genvar r = 0; r < 4; r++) begin : g_column_data
    assign column_wdata[10 * r +: 10] = out_luma[10 * (4 * r + 3) +: 10];
  end
  assign column_write_taken = out_column && column_gnt;
  assign column_read_taken = !out_column && fetch_request && column_gnt;

  // Keep the lowest block row that a block of column 0 can still need
  // Blocks of column 0 are visited from top to bottom, because decoding goes down every column.
  always_ff @(posedge clk) begin
    if (!rst_n || unit_start) begin
      left_low <= '0;
    end else if (patch_full && patch_bx == 4'd0 && patch_by != 4'd0) begin
      left_low <= patch_by - 4'd1;
    end
  end

  // Fetch the rows from the lowest needed one to three below it
  assign fetch_wanted = enable_q && !fetch_row[4] && fetch_row[3:0] >= left_low
                        && fetch_row < {1'b0, left_low} + 5'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_set <= 1'b0;
      fetch_request <= 1'b0;
      fetch_row <= '0;
      column_return <= 1'b0;
    end else begin
      column_return <= column_read_taken && !unit_start;
      if (unit_start) begin
        column_set <= ~column_set;
        fetch_request <= 1'b0;
        fetch_row <= '0;
      end else if (column_read_taken) begin
        fetch_request <= 1'b0;
        fetch_row <= fetch_row + 5'd1;
      end else if (!fetch_request && !fetch_row[4] && fetch_row[3:0] < left_low) begin
        fetch_row <= {1'b0, left_low};
      end else if (!fetch_request) begin
        fetch_request <= fetch_wanted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_read_taken) begin
      column_return_row <= fetch_row[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || unit_start) begin
      for (int k = 0; k < 4; k++) begin
        left_valid[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (column_read_taken && fetch_row[1:0] == 2'(k)) begin
          left_valid[k] <= 1'b0;
        end else if (column_return && column_return_row[1:0] == 2'(k)) begin
          left_valid[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (column_read_taken && fetch_row[1:0] == 2'(k)) begin
        left_row[k] <= fetch_row[3:0];
      end
      if (column_return && column_return_row[1:0] == 2'(k)) begin
        left_value[k] <= column_rdata;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Port requests and read data
  //--------------------------------------------------------------------------

  logic wide_read_sequence;
  logic wide_read_fallback;
  logic wide_sequence_space;

  assign wide_sequence_space = 3'(wide_count) + 3'(wide_inflight) < 3'd3;
  assign wide_read_sequence = wide_sequence_valid && wide_sequence_needed && wide_sequence_written && wide_sequence_space;
  assign wide_read_fallback = fallback_request && !fallback_cancel;

  always_comb begin
    wide_req = 1'b0;
    wide_we = 1'b0;
    wide_addr = wide_sequence_addr;
    wide_wdata = {8'd0, out_index, out_chroma, out_luma};
    if (out_write) begin
      wide_req = 1'b1;
      wide_we = 1'b1;
      wide_addr = {out_by, out_bx};
    end else if (wide_read_fallback) begin
      wide_req = 1'b1;
      wide_addr = fallback_addr;
    end else if (wide_read_sequence) begin
      wide_req = 1'b1;
    end
  end

  assign wide_write_taken = out_write && wide_gnt;
  assign wide_sequence_step = wide_sequence_valid
                              && (!wide_sequence_needed
                                  || (wide_read_sequence && wide_gnt && !out_write && !wide_read_fallback));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_cu <= '0;
      wide_b <= '0;
      wide_j <= '0;
      wide_index <= '0;
    end else if (unit_start) begin
      wide_cu <= '0;
      wide_b <= '0;
      wide_j <= '0;
      wide_index <= '0;
    end else if (wide_sequence_step) begin
      wide_index <= wide_index + 9'd1;
      if (wide_sequence_last) begin
        wide_cu <= wide_cu + 1'b1;
        wide_b <= '0;
        wide_j <= '0;
      end else if (wide_j == wide_width_end) begin
        wide_b <= wide_b + 4'd1;
        wide_j <= '0;
      end else begin
        wide_j <= wide_j + 4'd1;
      end
    end
  end

  logic narrow_sequence_space;

  assign narrow_sequence_space = 3'(narrow_count) + 3'(narrow_inflight) < 3'd3;
  assign narrow_req = narrow_sequence_valid && narrow_sequence_needed && narrow_sequence_written && narrow_sequence_space;
  assign narrow_addr = narrow_sequence_addr;
  assign narrow_sequence_step = narrow_sequence_valid && (!narrow_sequence_needed || (narrow_req && narrow_gnt));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      narrow_cu <= '0;
      narrow_b <= '0;
      narrow_j <= '0;
      narrow_index <= '0;
    end else if (unit_start) begin
      narrow_cu <= '0;
      narrow_b <= '0;
      narrow_j <= '0;
      narrow_index <= '0;
    end else if (narrow_sequence_step) begin
      // A CU without filtering is passed in one step
      if (!narrow_selected) begin
        narrow_index <= narrow_index + 9'(({5'd0, narrow_width_end} + 9'd1) * ({5'd0, narrow_height_end} + 9'd1));
      end else begin
        narrow_index <= narrow_index + 9'd1;
      end
      if (!narrow_selected || (narrow_b == narrow_height_end && narrow_j == narrow_width_end)) begin
        narrow_cu <= narrow_cu + 1'b1;
        narrow_b <= '0;
        narrow_j <= '0;
      end else if (narrow_j == narrow_width_end) begin
        narrow_b <= narrow_b + 4'd1;
        narrow_j <= '0;
      end else begin
        narrow_j <= narrow_j + 4'd1;
      end
    end
  end

  // Track reads in flight so that returning data is steered
  logic wide_read_taken;

  assign wide_read_taken = wide_req && wide_gnt && !wide_we;
  assign fallback_taken = wide_read_taken && wide_read_fallback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_valid[0] <= 1'b0;
      read_pipe_valid[1] <= 1'b0;
      read_pipe_fallback[0] <= 1'b0;
      read_pipe_fallback[1] <= 1'b0;
      narrow_pipe_valid[0] <= 1'b0;
      narrow_pipe_valid[1] <= 1'b0;
      fallback_pending <= 1'b0;
    end else begin
      read_pipe_valid[0] <= wide_read_taken;
      read_pipe_fallback[0] <= fallback_taken;
      read_pipe_valid[1] <= read_pipe_valid[0];
      read_pipe_fallback[1] <= read_pipe_fallback[0];
      narrow_pipe_valid[0] <= narrow_req && narrow_gnt;
      narrow_pipe_valid[1] <= narrow_pipe_valid[0];
      if (fallback_taken) begin
        fallback_pending <= 1'b1;
      end else if (fallback_data) begin
        fallback_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fallback_taken) begin
      fallback_bx <= fallback_addr[3:0];
      fallback_by <= fallback_addr[7:4];
    end
    if (fallback_data) begin
      fallback_luma <= wide_rdata[159:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || unit_start || fallback_taken) begin
      fallback_held <= 1'b0;
    end else if (fallback_data) begin
      fallback_held <= 1'b1;
    end
  end

  // Register which neighbour block of the patch sits in the fallback register
  // The compare takes the values that the patch and fallback registers hold after this edge, so that the issue
  // and load enables start from flops. A taken fallback read clears the held flag, so the old block address
  // is the one compared.
  logic next_fallback_held;

  assign next_fallback_held = rst_n && !unit_start && !fallback_taken && (fallback_held || fallback_data);

  always_ff @(posedge clk) begin
    for (int dr = 0; dr < 3; dr++) begin
      for (int dc = 0; dc < 3; dc++) begin
        logic [4:0] row_block;
        logic [4:0] col_block;
        row_block = 5'(next_patch_by) + 5'(dr) - 5'd1;
        col_block = 5'(next_patch_bx) + 5'(dc) - 5'd1;
        near_fallback_q[dr][dc] <= next_fallback_held && !row_block[4] && !col_block[4]
                                   && row_block[3:0] == fallback_by && col_block[3:0] == fallback_bx;
      end
    end
  end

  assign wide_inflight = 2'(read_pipe_valid[0] && !read_pipe_fallback[0])
                         + 2'(read_pipe_valid[1] && !read_pipe_fallback[1]);
  assign narrow_inflight = 2'(narrow_pipe_valid[0]) + 2'(narrow_pipe_valid[1]);

  logic wide_push;
  logic narrow_push;

  assign wide_push = wide_rvalid && !read_pipe_fallback[1];
  assign narrow_push = narrow_rvalid;

  always_ff @(posedge clk) begin
    if (!rst_n || unit_start) begin
      wide_count <= '0;
      narrow_count <= '0;
    end else begin
      wide_count <= wide_count + 2'(wide_push) - 2'(wide_pop);
      narrow_count <= narrow_count + 2'(narrow_push) - 2'(narrow_pop);
    end
  end

  // Shift the buffers down as their oldest entry is taken
  // The oldest entry stays in entry 0, so the patch reads its blocks without a select, and returning read data
  // goes into the first entry that is free after the shift.
  logic [1:0] wide_free;
  logic [1:0] narrow_free;

  assign wide_free = wide_count - 2'(wide_pop);
  assign narrow_free = narrow_count - 2'(narrow_pop);

  assign wide_first = wide_fifo[0];
  assign wide_second = wide_fifo[1];
  assign narrow_first = narrow_fifo[0];
  assign narrow_second = narrow_fifo[1];

  always_ff @(posedge clk) begin
    if (wide_push && wide_free == 2'd0) begin
      wide_fifo[0] <= wide_rdata[247:0];
    end else if (wide_pop) begin
      wide_fifo[0] <= wide_fifo[1];
    end
    if (wide_push && wide_free == 2'd1) begin
      wide_fifo[1] <= wide_rdata[247:0];
    end else if (wide_pop) begin
      wide_fifo[1] <= wide_fifo[2];
    end
    if (wide_push && wide_free == 2'd2) begin
      wide_fifo[2] <= wide_rdata[247:0];
    end
  end

  always_ff @(posedge clk) begin
    if (narrow_push && narrow_free == 2'd0) begin
      narrow_fifo[0] <= narrow_rdata[39:0];
    end else if (narrow_pop) begin
      narrow_fifo[0] <= narrow_fifo[1];
    end
    if (narrow_push && narrow_free == 2'd1) begin
      narrow_fifo[1] <= narrow_rdata[39:0];
    end else if (narrow_pop) begin
      narrow_fifo[1] <= narrow_fifo[2];
    end
    if (narrow_push && narrow_free == 2'd2) begin
      narrow_fifo[2] <= narrow_rdata[39:0];
    end
  end

  //--------------------------------------------------------------------------
  // Unit completion
  //--------------------------------------------------------------------------

  logic done_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || unit_start) begin
      done_sent <= 1'b0;
    end else if (unit_done) begin
      done_sent <= 1'b1;
    end
  end

  assign unit_done = unit_busy && !done_sent && !unit_start && last_seen && !block_written
                     && (!enable_q || (gather_cu == queue_tail && path_clear && !out_new));

  // Hold the fill while the queue is nearly full
  // The margin of four entries covers the CUs whose records the fill has already taken.
  logic [QUEUE_BITS:0] queue_used;

  assign queue_used = queue_tail - gather_cu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_ready <= 1'b0;
    end else begin
      queue_ready <= queue_used < (QUEUE_BITS+1)'(QUEUE_DEPTH - 4);
    end
  end

endmodule
