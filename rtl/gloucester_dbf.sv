// Gloucester-DBF top level

module gloucester_dbf #(
  parameter int HTDF_LANES = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        recon_sample_valid,
  output logic        recon_sample_ready,
  input  logic [79:0] recon_sample_data,
  input  logic        recon_sample_last,

  input  logic        recon_info_valid,
  output logic        recon_info_ready,
  input  logic [63:0] recon_info_data,
  input  logic        recon_info_last,

  output logic        alf_sample_valid,
  input  logic        alf_sample_ready,
  output logic [79:0] alf_sample_data,
  output logic        alf_sample_last,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Synchronize the resets
  logic core_rst_n;
  logic cfg_core_rst_n;

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_core_rst_n)
  );

  // Input links
  logic        info_valid;
  logic        info_ready;
  logic [64:0] info_data;
  logic        sample_valid;
  logic        sample_ready;
  logic [80:0] sample_data;

  info_link_in u_info_link (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (recon_info_valid),
    .in_ready  (recon_info_ready),
    .in_data   ({recon_info_last, recon_info_data}),
    .out_valid (info_valid),
    .out_ready (info_ready),
    .out_data  (info_data)
  );

  sample_link_in u_sample_link (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (recon_sample_valid),
    .in_ready  (recon_sample_ready),
    .in_data   ({recon_sample_last, recon_sample_data}),
    .out_valid (sample_valid),
    .out_ready (sample_ready),
    .out_data  (sample_data)
  );

  // Register port
  logic [12:0]       pic_width;
  logic [12:0]       pic_height;
  logic              mode_addb;
  logic              mode_htdf;
  logic              mode_deblock;
  logic signed [4:0] alpha_offset;
  logic signed [4:0] beta_offset;
  logic signed [4:0] cb_qp_offset;
  logic signed [4:0] cr_qp_offset;
  logic              commit_pending;
  logic              commit_write;
  logic              commit_take;
  logic [3:0]        status_set;
  logic              picture_active;
  logic [31:0]       unit_count;
  logic [31:0]       picture_count;
  logic              unit_sent;
  logic              picture_sent;

  register_port #(
    .HTDF_LANES (HTDF_LANES)
  ) u_register_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_core_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .pic_width      (pic_width),
    .pic_height     (pic_height),
    .mode_addb      (mode_addb),
    .mode_htdf      (mode_htdf),
    .mode_deblock   (mode_deblock),
    .alpha_offset   (alpha_offset),
    .beta_offset    (beta_offset),
    .cb_qp_offset   (cb_qp_offset),
    .cr_qp_offset   (cr_qp_offset),
    .commit_pending (commit_pending),
    .commit_write   (commit_write),
    .commit_take    (commit_take),
    .status_set     (status_set),
    .picture_active (picture_active),
    .unit_count     (unit_count),
    .picture_count  (picture_count)
  );

  // Unit control
  logic              record_open;
  logic              beat_open;
  logic              record_final;
  logic              record_take;
  logic              record_last;
  logic              beat_take;
  logic              beat_last;
  logic              fill_write;
  logic [7:0]        fill_address;
  logic [255:0]      fill_wide;
  logic [63:0]       fill_narrow;
  logic              block_written;
  logic [63:0]       block_record;
  logic              block_last;
  logic              fill_active;
  logic              fill_bank;
  logic              unit_start;
  logic              htdf_enable;
  logic [6:0]        fill_unit_x;
  logic              fill_first_col;
  logic              fill_first_row;
  logic              fill_last_col;
  logic              ring_ahead;
  logic              ring_ahead_last_col;
  logic              ring_right_kept;
  logic              htdf_done;
  logic              htdf_queue_ready;
  logic              drain_bank;
  logic              drain_start;
  logic [6:0]        drain_unit_x;
  logic [3:0]        drain_width8;
  logic [3:0]        drain_height8;
  logic              drain_first_col;
  logic              drain_first_row;
  logic              drain_last_col;
  logic              drain_last_row;
  logic              drain_deblock;
  logic              drain_addb;
  logic signed [4:0] drain_alpha_offset;
  logic signed [4:0] drain_beta_offset;
  logic signed [4:0] drain_cb_qp_offset;
  logic signed [4:0] drain_cr_qp_offset;
  logic              drain_done;
  logic              rows_ahead;
  logic              rows_ahead_next;
  logic              rows_ahead_ready;
  logic              rows_bank;
  logic [6:0]        rows_unit_x;
  logic [3:0]        rows_width8;
  logic [3:0]        rows_height8;
  logic              rows_first_col;
  logic              rows_first_row;
  logic              rows_last_col;
  logic              rows_last_row;
  logic signed [4:0] rows_cb_qp_offset;
  logic signed [4:0] rows_cr_qp_offset;

  unit_control u_unit_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pic_width          (pic_width),
    .pic_height         (pic_height),
    .mode_addb          (mode_addb),
    .mode_htdf          (mode_htdf),
    .mode_deblock       (mode_deblock),
    .alpha_offset       (alpha_offset),
    .beta_offset        (beta_offset),
    .cb_qp_offset       (cb_qp_offset),
    .cr_qp_offset       (cr_qp_offset),
    .commit_pending     (commit_pending),
    .commit_write       (commit_write),
    .commit_take        (commit_take),
    .status_set         (status_set),
    .picture_active     (picture_active),
    .unit_count         (unit_count),
    .picture_count      (picture_count),
    .unit_sent          (unit_sent),
    .picture_sent       (picture_sent),
    .info_present       (info_valid),
    .sample_present     (sample_valid),
    .record_take        (record_take),
    .record_last        (record_last),
    .beat_take          (beat_take),
    .beat_last          (beat_last),
    .block_written      (block_written),
    .record_open        (record_open),
    .beat_open          (beat_open),
    .record_final       (record_final),
    .fill_active        (fill_active),
    .fill_bank          (fill_bank),
    .unit_start         (unit_start),
    .htdf_enable        (htdf_enable),
    .fill_unit_x        (fill_unit_x),
    .fill_first_col     (fill_first_col),
    .fill_first_row     (fill_first_row),
    .fill_last_col      (fill_last_col),
    .ring_ahead         (ring_ahead),
    .ring_ahead_last_col (ring_ahead_last_col),
    .ring_right_kept    (ring_right_kept),
    .htdf_done          (htdf_done),
    .drain_bank         (drain_bank),
    .drain_start        (drain_start),
    .drain_unit_x       (drain_unit_x),
    .drain_width8       (drain_width8),
    .drain_height8      (drain_height8),
    .drain_first_col    (drain_first_col),
    .drain_first_row    (drain_first_row),
    .drain_last_col     (drain_last_col),
    .drain_last_row     (drain_last_row),
    .drain_deblock      (drain_deblock),
    .drain_addb         (drain_addb),
    .drain_alpha_offset (drain_alpha_offset),
    .drain_beta_offset  (drain_beta_offset),
    .drain_cb_qp_offset (drain_cb_qp_offset),
    .drain_cr_qp_offset (drain_cr_qp_offset),
    .drain_done         (drain_done),
    .rows_ahead         (rows_ahead),
    .rows_ahead_next    (rows_ahead_next),
    .rows_ahead_ready   (rows_ahead_ready),
    .rows_bank          (rows_bank),
    .rows_unit_x        (rows_unit_x),
    .rows_width8        (rows_width8),
    .rows_height8       (rows_height8),
    .rows_first_col     (rows_first_col),
    .rows_first_row     (rows_first_row),
    .rows_last_col      (rows_last_col),
    .rows_last_row      (rows_last_row),
    .rows_cb_qp_offset  (rows_cb_qp_offset),
    .rows_cr_qp_offset  (rows_cr_qp_offset)
  );

  // Fill path
  fill_path u_fill_path (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .info_valid    (info_valid),
    .info_ready    (info_ready),
    .info_data     (info_data),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .record_open   (record_open),
    .beat_open     (beat_open),
    .record_final  (record_final),
    .queue_ready   (htdf_queue_ready),
    .record_take   (record_take),
    .record_last   (record_last),
    .beat_take     (beat_take),
    .beat_last     (beat_last),
    .write_valid   (fill_write),
    .write_address (fill_address),
    .write_wide    (fill_wide),
    .write_narrow  (fill_narrow),
    .block_written (block_written),
    .block_record  (block_record),
    .block_last    (block_last)
  );

  // HTDF engine
  logic         htdf_wide_req;
  logic         htdf_wide_we;
  logic [7:0]   htdf_wide_addr;
  logic [255:0] htdf_wide_wdata;
  logic         htdf_wide_gnt;
  logic         htdf_wide_rvalid;
  logic [255:0] htdf_wide_rdata;
  logic         htdf_narrow_req;
  logic [7:0]   htdf_narrow_addr;
  logic         htdf_narrow_gnt;
  logic         htdf_narrow_rvalid;
  logic [63:0]  htdf_narrow_rdata;
  logic         htdf_column_req;
  logic         htdf_column_we;
  logic [7:0]   htdf_column_addr;
  logic [39:0]  htdf_column_wdata;
  logic         htdf_column_gnt;
  logic [39:0]  htdf_column_rdata;
  logic         top_ring_valid;
  logic [659:0] top_ring;

  htdf_engine #(
    .LANES (HTDF_LANES)
  ) u_htdf_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .unit_start     (unit_start),
    .htdf_enable    (htdf_enable),
    .first_row      (fill_first_row),
    .right_kept     (ring_right_kept),
    .top_ring_valid (top_ring_valid),
    .top_ring       (top_ring),
    .block_written  (block_written),
    .block_record   (block_record),
    .block_last     (block_last),
    .wide_req       (htdf_wide_req),
    .wide_we        (htdf_wide_we),
    .wide_addr      (htdf_wide_addr),
    .wide_wdata     (htdf_wide_wdata),
    .wide_gnt       (htdf_wide_gnt),
    .wide_rvalid    (htdf_wide_rvalid),
    .wide_rdata     (htdf_wide_rdata),
    .narrow_req     (htdf_narrow_req),
    .narrow_addr    (htdf_narrow_addr),
    .narrow_gnt     (htdf_narrow_gnt),
    .narrow_rvalid  (htdf_narrow_rvalid),
    .narrow_rdata   (htdf_narrow_rdata),
    .column_req     (htdf_column_req),
    .column_we      (htdf_column_we),
    .column_addr    (htdf_column_addr),
    .column_wdata   (htdf_column_wdata),
    .column_gnt     (htdf_column_gnt),
    .column_rdata   (htdf_column_rdata),
    .queue_ready    (htdf_queue_ready),
    .unit_done      (htdf_done)
  );

  // Buffer access
  logic         read_valid;
  logic [2:0]   read_source;
  logic [7:0]   read_address;
  logic         read_bank;
  logic [10:0]  read_column;
  logic [3:0]   read_row;
  logic         read_set;
  logic [1:0]   read_slot;
  logic         read_keep_corner;
  logic         return_valid;
  logic [1:0]   return_slot;
  logic [159:0] return_luma;
  logic [79:0]  return_chroma;
  logic [23:0]  return_record;
  logic [7:0]   return_index;
  logic [319:0] return_luma_word;
  logic [319:0] return_chroma_word;
  logic [63:0]  return_edge_word;
  logic         bank_write;
  logic         bank_write_bank;
  logic [7:0]   bank_write_address;
  logic [255:0] bank_write_data;
  logic         corner_write;
  logic [159:0] corner_write_luma;
  logic [79:0]  corner_write_chroma;
  logic         line_write;
  logic         line_write_chroma;
  logic         line_write_margin;
  logic [10:0]  line_write_column;
  logic [3:0]   line_write_row;
  logic         line_write_set;
  logic [319:0] line_write_luma_data;
  logic [319:0] line_write_chroma_data;
  logic [63:0]  line_write_edge_data;

  buffer_access u_buffer_access (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .fill_active        (fill_active),
    .fill_bank          (fill_bank),
    .fill_write         (fill_write),
    .fill_address       (fill_address),
    .fill_wide          (fill_wide),
    .fill_narrow        (fill_narrow),
    .htdf_wide_req      (htdf_wide_req),
    .htdf_wide_we       (htdf_wide_we),
    .htdf_wide_addr     (htdf_wide_addr),
    .htdf_wide_wdata    (htdf_wide_wdata),
    .htdf_wide_gnt      (htdf_wide_gnt),
    .htdf_wide_rvalid   (htdf_wide_rvalid),
    .htdf_wide_rdata    (htdf_wide_rdata),
    .htdf_narrow_req    (htdf_narrow_req),
    .htdf_narrow_addr   (htdf_narrow_addr),
    .htdf_narrow_gnt    (htdf_narrow_gnt),
    .htdf_narrow_rvalid (htdf_narrow_rvalid),
    .htdf_narrow_rdata  (htdf_narrow_rdata),
    .htdf_column_req    (htdf_column_req),
    .htdf_column_we     (htdf_column_we),
    .htdf_column_addr   (htdf_column_addr),
    .htdf_column_wdata  (htdf_column_wdata),
    .htdf_column_gnt    (htdf_column_gnt),
    .htdf_column_rdata  (htdf_column_rdata),
    .ring_start         (unit_start),
    .ring_unit_x        (fill_unit_x),
    .ring_first_col     (fill_first_col),
    .ring_first_row     (fill_first_row),
    .ring_last_col      (fill_last_col),
    .ring_ahead         (ring_ahead),
    .ring_ahead_last_col (ring_ahead_last_col),
    .top_ring_valid     (top_ring_valid),
    .top_ring           (top_ring),
    .read_valid         (read_valid),
    .read_source        (read_source),
    .read_address       (read_address),
    .read_bank          (read_bank),
    .read_column        (read_column),
    .read_row           (read_row),
    .read_set           (read_set),
    .read_slot          (read_slot),
    .read_keep_corner   (read_keep_corner),
    .return_valid       (return_valid),
    .return_slot        (return_slot),
    .return_luma        (return_luma),
    .return_chroma      (return_chroma),
    .return_record      (return_record),
    .return_index       (return_index),
    .return_luma_word   (return_luma_word),
    .return_chroma_word (return_chroma_word),
    .return_edge_word   (return_edge_word),
    .bank_write         (bank_write),
    .bank_write_bank    (bank_write_bank),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .corner_write       (corner_write),
    .corner_write_luma  (corner_write_luma),
    .corner_write_chroma (corner_write_chroma),
    .write_valid        (line_write),
    .write_chroma       (line_write_chroma),
    .write_margin       (line_write_margin),
    .write_column       (line_write_column),
    .write_row          (line_write_row),
    .write_set          (line_write_set),
    .write_luma_data    (line_write_luma_data),
    .write_chroma_data  (line_write_chroma_data),
    .write_edge_data    (line_write_edge_data)
  );

  // Deblocking and drain
  logic        out_valid;
  logic        out_ready;
  logic [80:0] out_data;

  transpose_stage u_transpose_stage (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .drain_start       (drain_start),
    .drain_bank        (drain_bank),
    .unit_x            (drain_unit_x),
    .width8            (drain_width8),
    .height8           (drain_height8),
    .first_col         (drain_first_col),
    .first_row         (drain_first_row),
    .last_col          (drain_last_col),
    .last_row          (drain_last_row),
    .deblock           (drain_deblock),
    .addb              (drain_addb),
    .alpha_offset      (drain_alpha_offset),
    .beta_offset       (drain_beta_offset),
    .cb_qp_offset      (drain_cb_qp_offset),
    .cr_qp_offset      (drain_cr_qp_offset),
    .drain_done        (drain_done),
    .rows_ahead_ready  (rows_ahead_ready),
    .rows_ahead        (rows_ahead),
    .rows_ahead_next   (rows_ahead_next),
    .rows_bank         (rows_bank),
    .rows_unit_x       (rows_unit_x),
    .rows_width8       (rows_width8),
    .rows_height8      (rows_height8),
    .rows_first_col    (rows_first_col),
    .rows_first_row    (rows_first_row),
    .rows_last_col     (rows_last_col),
    .rows_last_row     (rows_last_row),
    .rows_cb_qp_offset (rows_cb_qp_offset),
    .rows_cr_qp_offset (rows_cr_qp_offset),
    .read_valid        (read_valid),
    .read_source       (read_source),
    .read_address      (read_address),
    .read_bank         (read_bank),
    .read_column       (read_column),
    .read_row          (read_row),
    .read_set          (read_set),
    .read_slot         (read_slot),
    .read_keep_corner  (read_keep_corner),
    .return_valid      (return_valid),
    .return_slot       (return_slot),
    .return_luma       (return_luma),
    .return_chroma     (return_chroma),
    .return_record     (return_record),
    .return_index      (return_index),
    .return_luma_word  (return_luma_word),
    .return_chroma_word (return_chroma_word),
    .return_edge_word  (return_edge_word),
    .bank_write        (bank_write),
    .bank_write_bank   (bank_write_bank),
    .bank_write_address (bank_write_address),
    .bank_write_data   (bank_write_data),
    .corner_write      (corner_write),
    .corner_write_luma (corner_write_luma),
    .corner_write_chroma (corner_write_chroma),
    .write_valid       (line_write),
    .write_chroma      (line_write_chroma),
    .write_margin      (line_write_margin),
    .write_column      (line_write_column),
    .write_row         (line_write_row),
    .write_set         (line_write_set),
    .write_luma_data   (line_write_luma_data),
    .write_chroma_data (line_write_chroma_data),
    .write_edge_data   (line_write_edge_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data)
  );

  // Output link
  // Each beat carries a picture-end flag beside the last flag of its unit, so that the counts follow the
  // transfers at the port. The draining unit's record changes only at the end of its drain, after its last beat.
  logic [81:0] link_data;
  logic        picture_end;

  assign link_data = {out_data[80] && drain_last_col && drain_last_row, out_data};

  sample_link_out u_alf_link (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   (link_data),
    .out_valid (alf_sample_valid),
    .out_ready (alf_sample_ready),
    .out_data  ({picture_end, alf_sample_last, alf_sample_data})
  );

  // Mark the transfers of each unit's and picture's last beat
  assign unit_sent = alf_sample_valid && alf_sample_ready && alf_sample_last;
  assign picture_sent = unit_sent && picture_end;

endmodule
