// Buffer access

module buffer_access (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bank phases
  input  logic         fill_active,
  input  logic         fill_bank,

  // Fill writes
  input  logic         fill_write,
  input  logic [7:0]   fill_address,
  input  logic [255:0] fill_wide,
  input  logic [63:0]  fill_narrow,

  // HTDF engine
  input  logic         htdf_wide_req,
  input  logic         htdf_wide_we,
  input  logic [7:0]   htdf_wide_addr,
  input  logic [255:0] htdf_wide_wdata,
  output logic         htdf_wide_gnt,
  output logic         htdf_wide_rvalid,
  output logic [255:0] htdf_wide_rdata,
  input  logic         htdf_narrow_req,
  input  logic [7:0]   htdf_narrow_addr,
  output logic         htdf_narrow_gnt,
  output logic         htdf_narrow_rvalid,
  output logic [63:0]  htdf_narrow_rdata,
  input  logic         htdf_column_req,
  input  logic         htdf_column_we,
  input  logic [7:0]   htdf_column_addr,
  input  logic [39:0]  htdf_column_wdata,
  output logic         htdf_column_gnt,
  output logic [39:0]  htdf_column_rdata,

  // Top ring for the HTDF
  input  logic         ring_start,
  input  logic [6:0]   ring_unit_x,
  input  logic         ring_first_col,
  input  logic         ring_first_row,
  input  logic         ring_last_col,
  input  logic         ring_ahead,
  input  logic         ring_ahead_last_col,
  output logic         top_ring_valid,
  output logic [659:0] top_ring,

  // Phase B block reads
  input  logic         read_valid,
  input  logic [2:0]   read_source,
  input  logic [7:0]   read_address,
  input  logic         read_bank,
  input  logic [10:0]  read_column,
  input  logic [3:0]   read_row,
  input  logic         read_set,
  input  logic [1:0]   read_slot,
  input  logic         read_keep_corner,
  output logic         return_valid,
  output logic [1:0]   return_slot,
  output logic [159:0] return_luma,
  output logic [79:0]  return_chroma,
  output logic [23:0]  return_record,
  output logic [7:0]   return_index,
  output logic [319:0] return_luma_word,
  output logic [319:0] return_chroma_word,
  output logic [63:0]  return_edge_word,

  // Phase B writes
  input  logic         bank_write,
  input  logic         bank_write_bank,
  input  logic [7:0]   bank_write_address,
  input  logic [255:0] bank_write_data,
  input  logic         corner_write,
  input  logic [159:0] corner_write_luma,
  input  logic [79:0]  corner_write_chroma,

  // Phase B line-buffer writes
  input  logic         write_valid,
  input  logic         write_chroma,
  input  logic         write_margin,
  input  logic [10:0]  write_column,
  input  logic [3:0]   write_row,
  input  logic         write_set,
  input  logic [319:0] write_luma_data,
  input  logic [319:0] write_chroma_data,
  input  logic [63:0]  write_edge_data
);

  localparam logic [2:0] SOURCE_BANK   = 3'd1;
  localparam logic [2:0] SOURCE_LINE   = 3'd2;
  localparam logic [2:0] SOURCE_MARGIN = 3'd3;
  localparam logic [2:0] SOURCE_CORNER = 3'd4;

  // Working-buffer pins
  logic         work_wide_ce [2];
  logic         work_wide_we [2];
  logic [7:0]   work_wide_addr [2];
  logic [255:0] work_wide_wdata [2];
  logic [255:0] work_wide_rdata [2];
  logic         work_narrow_ce [2];
  logic         work_narrow_we [2];
  logic [7:0]   work_narrow_addr [2];
  logic [63:0]  work_narrow_wdata;
  logic [63:0]  work_narrow_rdata [2];

  // Line-buffer pins
  logic         luma_ce [4];
  logic         luma_we;
  logic [7:0]   luma_addr;
  logic [255:0] luma_wide_rdata [4];
  logic [63:0]  luma_narrow_rdata [4];
  logic         chroma_ce [2];
  logic         chroma_we;
  logic [7:0]   chroma_addr;
  logic [255:0] chroma_wide_rdata [2];
  logic [63:0]  chroma_narrow_rdata [2];
  logic         edge_ce [2];
  logic         edge_we;
  logic [7:0]   edge_addr;
  logic [63:0]  edge_rdata [2];

  // Working-buffer banks
  sram_256x256 u_work_wide_0 (
    .clk   (clk),
    .ce    (work_wide_ce[0]),
    .we    (work_wide_we[0]),
    .addr  (work_wide_addr[0]),
    .wdata (work_wide_wdata[0]),
    .rdata (work_wide_rdata[0])
  );

  sram_256x256 u_work_wide_1 (
    .clk   (clk),
    .ce    (work_wide_ce[1]),
    .we    (work_wide_we[1]),
    .addr  (work_wide_addr[1]),
    .wdata (work_wide_wdata[1]),
    .rdata (work_wide_rdata[1])
  );

  sram_256x64 u_work_narrow_0 (
    .clk   (clk),
    .ce    (work_narrow_ce[0]),
    .we    (work_narrow_we[0]),
    .addr  (work_narrow_addr[0]),
    .wdata (work_narrow_wdata),
    .rdata (work_narrow_rdata[0])
  );

  sram_256x64 u_work_narrow_1 (
    .clk   (clk),
    .ce    (work_narrow_ce[1]),
    .we    (work_narrow_we[1]),
    .addr  (work_narrow_addr[1]),
    .wdata (work_narrow_wdata),
    .rdata (work_narrow_rdata[1])
  );

  // Luma line buffer
  sram_256x256 u_luma_line_wide_0 (
    .clk   (clk),
    .ce    (luma_ce[0]),
    .we    (luma_we),
    .addr  (luma_addr),
    .wdata (write_luma_data[255:0]),
    .rdata (luma_wide_rdata[0])
  );

  sram_256x256 u_luma_line_wide_1 (
    .clk   (clk),
    .ce    (luma_ce[1]),
    .we    (luma_we),
    .addr  (luma_addr),
    .wdata (write_luma_data[255:0]),
    .rdata (luma_wide_rdata[1])
  );

  sram_256x256 u_luma_line_wide_2 (
    .clk   (clk),
    .ce    (luma_ce[2]),
    .we    (luma_we),
    .addr  (luma_addr),
    .wdata (write_luma_data[255:0]),
    .rdata (luma_wide_rdata[2])
  );

  sram_256x256 u_luma_line_wide_3 (
    .clk   (clk),
    .ce    (luma_ce[3]),
    .we    (luma_we),
    .addr  (luma_addr),
    .wdata (write_luma_data[255:0]),
    .rdata (luma_wide_rdata[3])
  );

  sram_256x64 u_luma_line_narrow_0 (
    .clk   (clk),
    .ce    (luma_ce[0]),
    .we    (luma_we),
    .addr  (luma_addr),
    .wdata (write_luma_data[319:256]),
    .rdata (luma_narrow_rdata[0])
  );

  sram_256x64 u_luma_line_narrow_1 (
    .clk   (clk),
    .ce    (luma_ce[1]),
    .we    (luma_we),
    .addr  (luma_addr),
    .wdata (write_luma_data[319:256]),
    .rdata (luma_narrow_rdata[1])
  );

  sram_256x64 u_luma_line_narrow_2 (
    .clk   (clk),
    .ce    (luma_ce[2]),
    .we    (luma_we),
    .addr  (luma_addr),
    .wdata (write_luma_data[319:256]),
    .rdata (luma_narrow_rdata[2])
  );

  // Pins of luma pair 3's narrow macro, which also holds the HTDF's column-63 words
  logic        column_grant;
  logic [7:0]  luma_narrow_addr_3;
  logic [63:0] luma_narrow_wdata_3;

  sram_256x64 u_luma_line_narrow_3 (
    .clk   (clk),
    .ce    (luma_ce[3] || column_grant),
    .we    (luma_we || (column_grant && htdf_column_we)),
    .addr  (luma_narrow_addr_3),
    .wdata (luma_narrow_wdata_3),
    .rdata (luma_narrow_rdata[3])
  );

  // Chroma line buffer
  sram_256x256 u_chroma_line_wide_0 (
    .clk   (clk),
    .ce    (chroma_ce[0]),
    .we    (chroma_we),
    .addr  (chroma_addr),
    .wdata (write_chroma_data[255:0]),
    .rdata (chroma_wide_rdata[0])
  );

  sram_256x256 u_chroma_line_wide_1 (
    .clk   (clk),
    .ce    (chroma_ce[1]),
    .we    (chroma_we),
    .addr  (chroma_addr),
    .wdata (write_chroma_data[255:0]),
    .rdata (chroma_wide_rdata[1])
  );

  sram_256x64 u_chroma_line_narrow_0 (
    .clk   (clk),
    .ce    (chroma_ce[0]),
    .we    (chroma_we),
    .addr  (chroma_addr),
    .wdata (write_chroma_data[319:256]),
    .rdata (chroma_narrow_rdata[0])
  );

  sram_256x64 u_chroma_line_narrow_1 (
    .clk   (clk),
    .ce    (chroma_ce[1]),
    .we    (chroma_we),
    .addr  (chroma_addr),
    .wdata (write_chroma_data[319:256]),
    .rdata (chroma_narrow_rdata[1])
  );

  // Edge-record line buffer
  sram_256x64 u_edge_line_0 (
    .clk   (clk),
    .ce    (edge_ce[0]),
    .we    (edge_we),
    .addr  (edge_addr),
    .wdata (write_edge_data),
    .rdata (edge_rdata[0])
  );

  sram_256x64 u_edge_line_1 (
    .clk   (clk),
    .ce    (edge_ce[1]),
    .we    (edge_we),
    .addr  (edge_addr),
    .wdata (write_edge_data),
    .rdata (edge_rdata[1])
  );

  // Arbitrate the filling bank
  // Fill writes take the bank first. The HTDF engine sees its grant in the same cycle and retries otherwise.
  assign htdf_wide_gnt = htdf_wide_req && fill_active && !fill_write;
  assign htdf_narrow_gnt = htdf_narrow_req && fill_active && !fill_write;

  logic bank_read;
  logic fill_select [2];
  logic read_select [2];
  logic write_select [2];

  assign bank_read = read_valid && (read_source == SOURCE_BANK);
  assign work_narrow_wdata = fill_narrow;

  // Phase B writes only the wide macro, in cycles without a phase B read
  // A phase B access names its bank, because the row pass can run ahead into the next unit's bank while the
  // windows still read this unit's. Neither is ever the filling bank.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [7:0] drain_address;

    assign fill_select[b] = fill_active && (fill_bank == b);
    assign read_select[b] = bank_read && (read_bank == b);
    assign write_select[b] = bank_write && (bank_write_bank == b);
    assign drain_address = bank_write ? bank_write_address : read_address;

    assign work_wide_wdata[b] = !fill_select[b] ? bank_write_data : (fill_write ? fill_wide : htdf_wide_wdata);
    assign work_wide_ce[b] = fill_select[b] ? (fill_write || htdf_wide_gnt) : (read_select[b] || write_select[b]);
    assign work_wide_we[b] = fill_select[b] ? (fill_write || htdf_wide_we) : write_select[b];
    assign work_wide_addr[b] = !fill_select[b] ? drain_address : (fill_write ? fill_address : htdf_wide_addr);

    assign work_narrow_ce[b] = fill_select[b] ? (fill_write || htdf_narrow_gnt) : read_select[b];
    assign work_narrow_we[b] = fill_select[b] && fill_write;
    assign work_narrow_addr[b] = !fill_select[b] ? read_address : (fill_write ? fill_address : htdf_narrow_addr);
  end

  // Return HTDF reads two cycles after the grant
  logic wide_read_q;
  logic narrow_read_q;
  logic read_bank_q;
  logic htdf_read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_read_q <= 1'b0;
      narrow_read_q <= 1'b0;
      htdf_wide_rvalid <= 1'b0;
      htdf_narrow_rvalid <= 1'b0;
    end else begin
      wide_read_q <= htdf_wide_gnt && !htdf_wide_we;
      narrow_read_q <= htdf_narrow_gnt;
      htdf_wide_rvalid <= wide_read_q;
      htdf_narrow_rvalid <= narrow_read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= fill_bank;
  end

  clock_gate u_gate_htdf_read (
    .clk         (clk),
    .enable      (wide_read_q || narrow_read_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (htdf_read_clk)
  );

  always_ff @(posedge htdf_read_clk) begin
    if (wide_read_q) begin
      htdf_wide_rdata <= work_wide_rdata[read_bank_q];
    end
    if (narrow_read_q) begin
      htdf_narrow_rdata <= work_narrow_rdata[read_bank_q];
    end
  end

  // Request top-ring words
  logic        ring_request;
  logic [3:0]  ring_word;
  logic [3:0]  ring_word_final;
  logic [10:0] ring_base;
  logic [10:0] ring_column;
  logic        ring_grant;
  logic        ring_tag_valid;
  logic [3:0]  ring_tag_word;
  logic [1:0]  ring_tag_pair;
  logic        ring_tag_final;
  logic        line_read;
  logic        ring_fetch_start;
  logic        ring_ahead_start;
  logic        ring_ahead_taken;
  logic        ring_started;
  logic        ring_delivered;

  assign line_read = read_valid && ((read_source == SOURCE_LINE) || (read_source == SOURCE_MARGIN));
  assign ring_grant = ring_request && !line_read && !write_valid;
  assign ring_column = ring_base + {6'd0, ring_word, 1'b0};

  // Fetch the next unit's ring once this unit's ring is delivered
  // A ring fetched ahead is delivered only at its own unit's start, because the engine still uses the
  // previous ring until then.
  assign ring_fetch_start = ring_start && !ring_ahead_taken;
  assign ring_ahead_start = ring_ahead && ring_delivered && !ring_ahead_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_request <= 1'b0;
      ring_word <= '0;
      ring_word_final <= '0;
      ring_base <= '0;
    end else if (ring_fetch_start) begin
      ring_request <= !ring_first_row;
      ring_word <= '0;
      ring_word_final <= ring_last_col ? 4'd7 : 4'd8;
      ring_base <= {ring_unit_x, 4'd0};
    end else if (ring_ahead_start) begin
      ring_request <= 1'b1;
      ring_word <= '0;
      ring_word_final <= ring_ahead_last_col ? 4'd7 : 4'd8;
      ring_base <= {ring_unit_x + 7'd1, 4'd0};
    end else if (ring_grant) begin
      ring_word <= ring_word + 4'd1;
      if (ring_word == ring_word_final) begin
        ring_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ahead_taken <= 1'b0;
      ring_started <= 1'b0;
      ring_delivered <= 1'b0;
    end else begin
      if (ring_start) begin
        ring_ahead_taken <= 1'b0;
        ring_started <= 1'b1;
      end else if (ring_ahead_start) begin
        ring_ahead_taken <= 1'b1;
        ring_started <= 1'b0;
      end
      if (ring_start) begin
        ring_delivered <= 1'b0;
      end else if (top_ring_valid) begin
        ring_delivered <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_tag_valid <= 1'b0;
      top_ring_valid <= 1'b0;
    end else begin
      ring_tag_valid <= ring_grant;
      top_ring_valid <= (ring_start && (ring_first_row || (ring_ahead_taken && !ring_request)))
                     || (ring_tag_valid && ring_tag_final && ring_started);
    end
  end

  always_ff @(posedge clk) begin
    ring_tag_word <= ring_word;
    ring_tag_pair <= ring_column[10:9];
    ring_tag_final <= (ring_word == ring_word_final);
  end

  // Collect row 63 of the unit above
  // Column -1 is column 63 of the previous unit's ring, because that word has since been rewritten by the
  // previous unit's own phase B.
  logic         ring_clk;
  logic [319:0] ring_line_word;

  assign ring_line_word = {luma_narrow_rdata[ring_tag_pair], luma_wide_rdata[ring_tag_pair]};

  clock_gate u_gate_ring (
    .clk         (clk),
    .enable      (ring_fetch_start || ring_ahead_start || ring_tag_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_fetch_start) begin
      if (ring_first_row) begin
        top_ring <= '0;
      end else begin
        top_ring[9:0] <= ring_first_col ? 10'd0 : top_ring[649:640];
        top_ring[659:650] <= '0;
      end
    end else if (ring_ahead_start) begin
      top_ring[9:0] <= top_ring[649:640];
      top_ring[659:650] <= '0;
    end else if (ring_tag_valid) begin
      for (int q = 0; q < 8; q++) begin
        if (ring_tag_word == q) begin
          top_ring[10*(8*q+1) +: 80] <= {ring_line_word[319:280], ring_line_word[159:120]};
        end
      end
      if (ring_tag_word == 4'd8) begin
        top_ring[659:650] <= ring_line_word[129:120];
      end
    end
  end

  // Address the line buffers
  // Phase B reads and writes come first. The top ring waits for a free cycle.
  logic [1:0] read_luma_pair;
  logic [7:0] read_luma_addr;
  logic       read_chroma_pair;
  logic [7:0] read_chroma_addr;
  logic [1:0] write_luma_pair;
  logic [7:0] write_luma_addr;
  logic       write_chroma_pair;
  logic [7:0] write_chroma_addr;

  assign read_luma_pair = (read_source == SOURCE_MARGIN) ? 2'd3 : read_column[10:9];
  assign read_luma_addr = (read_source == SOURCE_MARGIN) ? {4'b1110, read_set, read_row[3:1]} : read_column[8:1];
  assign read_chroma_pair = (read_source == SOURCE_MARGIN) ? 1'b1 : read_column[10];
  assign read_chroma_addr = (read_source == SOURCE_MARGIN) ? {5'b11100, read_set, read_row[3:2]} : read_column[9:2];

  assign write_luma_pair = write_margin ? 2'd3 : write_column[10:9];
  assign write_luma_addr = write_margin ? {4'b1110, write_set, write_row[3:1]} : write_column[8:1];
  assign write_chroma_pair = write_margin ? 1'b1 : write_column[10];
  assign write_chroma_addr = write_margin ? {5'b11100, write_set, write_row[3:2]} : write_column[9:2];

  assign luma_we = write_valid;
  assign chroma_we = write_valid;
  assign edge_we = write_valid;

  assign luma_addr = write_valid ? write_luma_addr : (line_read ? read_luma_addr : ring_column[8:1]);

  // Give the HTDF's column-63 words luma pair 3's narrow macro in cycles with no line-buffer access
  // The grant waits for every line buffer to be idle, so that the selects below follow the priority of
  // luma_addr and a phase B access reaches these macro pins through no more logic than it does elsewhere.
  assign column_grant = htdf_column_req && !write_valid && !line_read && !ring_request;
  assign htdf_column_gnt = column_grant;
  assign htdf_column_rdata = luma_narrow_rdata[3][39:0];
  assign luma_narrow_addr_3 = write_valid ? write_luma_addr
                            : (line_read ? read_luma_addr : (ring_request ? ring_column[8:1] : htdf_column_addr));
  assign luma_narrow_wdata_3 = {write_luma_data[319:296], write_valid ? write_luma_data[295:256] : htdf_column_wdata};

  assign chroma_addr = write_valid ? write_chroma_addr : read_chroma_addr;
  assign edge_addr = chroma_addr;

  for (genvar k = 0; k < 4; k++) begin : g_luma_line
    assign luma_ce[k] = (write_valid && (write_luma_pair == k))
                      || (line_read && (read_luma_pair == k))
                      || (ring_grant && (ring_column[10:9] == k));
  end

  for (genvar k = 0; k < 2; k++) begin : g_chroma_line
    assign chroma_ce[k] = (write_valid && write_chroma && (write_chroma_pair == k))
                        || (line_read && (read_chroma_pair == k));
    assign edge_ce[k] = chroma_ce[k];
  end

  // Track phase B reads to their return cycle
  logic       tag_valid;
  logic [2:0] tag_source;
  logic [1:0] tag_slot;
  logic       tag_keep;
  logic       tag_bank;
  logic [1:0] tag_luma_pair;
  logic       tag_chroma_pair;
  logic       tag_half;
  logic [1:0] tag_quarter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_source <= read_source;
    tag_slot <= read_slot;
    tag_keep <= read_keep_corner;
    tag_bank <= read_bank;
    tag_luma_pair <= read_luma_pair;
    tag_chroma_pair <= read_chroma_pair;
    tag_half <= (read_source == SOURCE_MARGIN) ? read_row[0] : read_column[0];
    tag_quarter <= (read_source == SOURCE_MARGIN) ? read_row[1:0] : read_column[1:0];
  end

  // Select the block from its source
  // A line record holds each edge flag already qualified by its slice or tile flag. The flag is spread back
  // into both fields, because a block on a unit boundary is always on a CU boundary.
  logic [319:0] line_luma_word;
  logic [319:0] line_chroma_word;
  logic [63:0]  line_edge_word;
  logic [15:0]  line_record16;
  logic [159:0] selected_luma;
  logic [79:0]  selected_chroma;
  logic [23:0]  selected_record;
  logic [7:0]   selected_index;
  logic [159:0] corner_luma;
  logic [79:0]  corner_chroma;
  logic [23:0]  corner_record;

  assign line_luma_word = {luma_narrow_rdata[tag_luma_pair], luma_wide_rdata[tag_luma_pair]};
  assign line_chroma_word = {chroma_narrow_rdata[tag_chroma_pair], chroma_wide_rdata[tag_chroma_pair]};
  assign line_edge_word = edge_rdata[tag_chroma_pair];
  assign line_record16 = line_edge_word[16*tag_quarter +: 16];

  always_comb begin
    case (tag_source)
      SOURCE_BANK: begin
        selected_luma = work_wide_rdata[tag_bank][159:0];
        selected_chroma = work_wide_rdata[tag_bank][239:160];
        selected_record = work_narrow_rdata[tag_bank][63:40];
        selected_index = work_wide_rdata[tag_bank][247:240];
      end
      SOURCE_LINE, SOURCE_MARGIN: begin
        selected_luma = line_luma_word[160*tag_half +: 160];
        selected_chroma = line_chroma_word[80*tag_quarter +: 80];
        selected_record = {4'd0, line_record16[15:14], line_record16[12], line_record16[10], !line_record16[12],
                           !line_record16[10], 1'b0, line_record16[13], line_record16[11], 1'b1, line_record16[9:0]};
        selected_index = '0;
      end
      SOURCE_CORNER: begin
        selected_luma = corner_luma;
        selected_chroma = corner_chroma;
        selected_record = corner_record;
        selected_index = '0;
      end
      // Zero source, for blocks outside the picture
      default: begin
        selected_luma = '0;
        selected_chroma = '0;
        selected_record = '0;
        selected_index = '0;
      end
    endcase
  end

  assign return_valid = tag_valid && !tag_keep;
  assign return_slot = tag_slot;
  assign return_luma = selected_luma;
  assign return_chroma = selected_chroma;
  assign return_record = selected_record;
  assign return_index = selected_index;
  assign return_luma_word = line_luma_word;
  assign return_chroma_word = line_chroma_word;
  assign return_edge_word = line_edge_word;

  // Keep the corner block for the next unit
  logic corner_clk;

  clock_gate u_gate_corner (
    .clk         (clk),
    .enable      ((tag_valid && tag_keep) || corner_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  // Update the corner
  // The record is left as it was read, because filtering changes only samples.
  always_ff @(posedge corner_clk) begin
    if (corner_write) begin
      corner_luma <= corner_write_luma;
      corner_chroma <= corner_write_chroma;
    end else begin
      corner_luma <= selected_luma;
      corner_chroma <= selected_chroma;
      corner_record <= selected_record;
    end
  end

endmodule
