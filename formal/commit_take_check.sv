// COMMIT take check

module commit_take_check #(
  parameter bit FROM_RESET = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_rst_n,
  input logic        test_mode,
  input logic        reg_req,
  input logic        reg_write,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic [3:0]  status_set,
  input logic        picture_active,
  input logic [31:0] unit_count,
  input logic [31:0] picture_count,
  input logic        unit_sent,
  input logic        picture_sent,
  input logic        info_present,
  input logic        sample_present,
  input logic        record_take,
  input logic        record_last,
  input logic        beat_take,
  input logic        beat_last,
  input logic        block_written,
  input logic        htdf_done,
  input logic        drain_done,
  input logic        rows_ahead,
  input logic        rows_ahead_next
);

  logic              reg_ack;
  logic [31:0]       reg_rdata;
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
  logic [3:0]        control_status_set;
  logic              control_picture_active;
  logic [31:0]       control_unit_count;
  logic [31:0]       control_picture_count;

  // Register port and unit control on one clock
  // The property concerns the core edge at which the access executes, so cfg_clk is tied to clk. Every other
  // input, both resets included, is left free.
  register_port u_register_port (
    .cfg_clk        (clk),
    .cfg_rst_n      (cfg_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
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

  unit_control u_unit_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pic_width           (pic_width),
    .pic_height          (pic_height),
    .mode_addb           (mode_addb),
    .mode_htdf           (mode_htdf),
    .mode_deblock        (mode_deblock),
    .alpha_offset        (alpha_offset),
    .beta_offset         (beta_offset),
    .cb_qp_offset        (cb_qp_offset),
    .cr_qp_offset        (cr_qp_offset),
    .commit_pending      (commit_pending),
    .commit_write        (commit_write),
    .commit_take         (commit_take),
    .status_set          (control_status_set),
    .picture_active      (control_picture_active),
    .unit_count          (control_unit_count),
    .picture_count       (control_picture_count),
    .unit_sent           (unit_sent),
    .picture_sent        (picture_sent),
    .info_present        (info_present),
    .sample_present      (sample_present),
    .record_take         (record_take),
    .record_last         (record_last),
    .beat_take           (beat_take),
    .beat_last           (beat_last),
    .block_written       (block_written),
    .record_open         (),
    .beat_open           (),
    .record_final        (),
    .fill_active         (),
    .fill_bank           (),
    .unit_start          (),
    .htdf_enable         (),
    .fill_unit_x         (),
    .fill_first_col      (),
    .fill_first_row      (),
    .fill_last_col       (),
    .ring_ahead          (),
    .ring_ahead_last_col (),
    .ring_right_kept     (),
    .htdf_done           (htdf_done),
    .drain_bank          (),
    .drain_start         (),
    .drain_unit_x        (),
    .drain_width8        (),
    .drain_height8       (),
    .drain_first_col     (),
    .drain_first_row     (),
    .drain_last_col      (),
    .drain_last_row      (),
    .drain_deblock       (),
    .drain_addb          (),
    .drain_alpha_offset  (),
    .drain_beta_offset   (),
    .drain_cb_qp_offset  (),
    .drain_cr_qp_offset  (),
    .drain_done          (drain_done),
    .rows_ahead          (rows_ahead),
    .rows_ahead_next     (rows_ahead_next),
    .rows_ahead_ready    (),
    .rows_bank           (),
    .rows_unit_x         (),
    .rows_width8         (),
    .rows_height8        (),
    .rows_first_col      (),
    .rows_first_row      (),
    .rows_last_col       (),
    .rows_last_row       (),
    .rows_cb_qp_offset   (),
    .rows_cr_qp_offset   ()
  );

  // Name the events at this edge
  // The COMMIT is decoded here from the register port's own request, not from its commit_write output, so a
  // port that failed to flag the write would still be seen.
  logic        commit_executed;
  logic        picture_start;
  logic [48:0] programmed_set;
  logic [50:0] taken_set;

  assign commit_executed = u_register_port.execute && u_register_port.request_write_q
                         && (u_register_port.request_address_q == 12'h018) && u_register_port.request_wdata_q[0];
  assign picture_start = u_unit_control.picture_start;

  assign programmed_set = {pic_width, pic_height, mode_addb, mode_htdf, mode_deblock,
                           alpha_offset, beta_offset, cb_qp_offset, cr_qp_offset};
  assign taken_set = {u_unit_control.active_width, u_unit_control.active_height,
                      u_unit_control.active_addb, u_unit_control.active_htdf, u_unit_control.active_deblock,
                      u_unit_control.active_alpha_offset, u_unit_control.active_beta_offset,
                      u_unit_control.active_cb_qp_offset, u_unit_control.active_cr_qp_offset,
                      u_unit_control.active_one_unit, u_unit_control.active_two_units};

  // Keep what the edge saw
  logic        started = 1'b0;
  logic        meet_q;
  logic        take_pending_q;
  logic        commit_alone_q;
  logic        hold_q;
  logic [48:0] programmed_q;
  logic [50:0] expected_q;
  logic [50:0] taken_q;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    meet_q <= rst_n && picture_start && commit_executed;
    take_pending_q <= rst_n && picture_start && commit_pending;
    commit_alone_q <= rst_n && !picture_start && commit_executed;
    hold_q <= rst_n && !(picture_start && (commit_pending || commit_executed));
    programmed_q <= programmed_set;
    expected_q <= {programmed_set, (pic_width <= 13'd64), (pic_width <= 13'd128)};
    taken_q <= taken_set;
  end

  // Check the outcome after each edge
  always_ff @(posedge clk) begin
    if (started) begin
      // COMMIT met at the start
      if (meet_q) begin
        assert (taken_set == expected_q);
        assert (!commit_pending);
      end

      // COMMIT pending at a start
      if (take_pending_q) begin
        assert (taken_set == expected_q);
        assert (!commit_pending);
      end

      // COMMIT alone stays pending
      if (commit_alone_q) begin
        assert (commit_pending);
      end

      // No take, no change
      if (hold_q) begin
        assert (taken_set == taken_q);
      end
    end
  end

  // Reach the meeting from reset
  // The cover task starts with both resets held for four cycles, and the programmed set must differ from the
  // taken one, so the trace shows a write, a COMMIT and the take that picks both up.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_comb begin
    if (FROM_RESET) begin
      assume (test_mode == 1'b0);
      if (reset_cycles != 3'd4) begin
        assume (!rst_n && !cfg_rst_n);
      end else begin
        assume (rst_n && cfg_rst_n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      cover (meet_q && (taken_set != taken_q) && (programmed_q != taken_q[50:2]));
    end
  end

endmodule
