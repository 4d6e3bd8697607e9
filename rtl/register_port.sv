// Register port

module register_port #(
  parameter int HTDF_LANES = 9
) (
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic [12:0]       pic_width,
  output logic [12:0]       pic_height,
  output logic              mode_addb,
  output logic              mode_htdf,
  output logic              mode_deblock,
  output logic signed [4:0] alpha_offset,
  output logic signed [4:0] beta_offset,
  output logic signed [4:0] cb_qp_offset,
  output logic signed [4:0] cr_qp_offset,
  output logic              commit_pending,
  output logic              commit_write,
  input  logic              commit_take,
  input  logic [3:0]        status_set,
  input  logic              picture_active,
  input  logic [31:0]       unit_count,
  input  logic [31:0]       picture_count
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_VERSION = 12'h004;
  localparam logic [11:0] ADDRESS_PIC_WIDTH = 12'h008;
  localparam logic [11:0] ADDRESS_PIC_HEIGHT = 12'h00C;
  localparam logic [11:0] ADDRESS_MODE = 12'h010;
  localparam logic [11:0] ADDRESS_DEBLOCK = 12'h014;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS = 12'h01C;
  localparam logic [11:0] ADDRESS_UNIT_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_PICTURE_COUNT = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h4744_4246;
  localparam logic [7:0] VERSION_NUMBER = 8'd1;

  // cfg_clk domain
  logic        core_reset_synced;
  logic        core_out_of_reset;
  logic        done_synced;
  logic        port_in_reset_q;
  logic        request_armed_q;
  logic        request_q;
  logic        request_write_q;
  logic [11:0] request_address_q;
  logic [31:0] request_wdata_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        request_accept;
  logic        response_arrive;

  // clk domain
  logic        port_reset_synced;
  logic        port_out_of_reset;
  logic        request_synced;
  logic        done_q;
  logic        execute;
  logic        write_execute;
  logic [31:0] read_value;
  logic [31:0] response_rdata_q;
  logic [3:0]  status_clear;
  logic [12:0] pic_width_q;
  logic [12:0] pic_height_q;
  logic [2:0]  mode_q;
  logic [4:0]  alpha_offset_q;
  logic [4:0]  beta_offset_q;
  logic [4:0]  cb_qp_offset_q;
  logic [4:0]  cr_qp_offset_q;
  logic        commit_pending_q;
  logic [3:0]  status_q;

  // Bring each reset into the other domain
  // These synchronizers have no reset of their own so that they always follow the other side.
  synchronizer u_core_reset_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_reset_synced)
  );

  synchronizer u_port_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (port_reset_synced)
  );

  assign core_out_of_reset = test_mode ? rst_n : core_reset_synced;
  assign port_out_of_reset = test_mode ? cfg_rst_n : port_reset_synced;

  // Synchronize the handshake levels
  synchronizer u_done_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (done_q),
    .q     (done_synced)
  );

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (port_out_of_reset),
    .d     (request_q),
    .q     (request_synced)
  );

  // Accept a new request
  // A request is taken only after reg_req has been seen low since the last one was taken, and since the port reset
  // began. A request held high across a reset is therefore never taken again. Waiting for done_synced to fall keeps
  // a new request from taking the previous acknowledge when clk runs at a lower frequency, as in test.
  assign request_accept = cfg_rst_n && reg_req && request_armed_q && !request_q && !reg_ack_q && !done_synced;
  assign response_arrive = request_q && done_synced && core_out_of_reset;

  always_ff @(posedge cfg_clk) begin
    port_in_reset_q <= !cfg_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n && !port_in_reset_q) begin
      request_armed_q <= !reg_req;
    end else if (request_accept) begin
      request_armed_q <= 1'b0;
    end else if (!reg_req) begin
      request_armed_q <= 1'b1;
    end
  end

  // Run the cfg side of the handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      if (request_accept) begin
        request_q <= 1'b1;
      end else if (response_arrive) begin
        request_q <= 1'b0;
      end
      if (response_arrive) begin
        reg_ack_q <= 1'b1;
      end else if (!reg_req) begin
        reg_ack_q <= 1'b0;
      end
    end
  end

  // Hold the request fields for the core
  always_ff @(posedge cfg_clk) begin
    if (request_accept) begin
      request_write_q <= reg_write;
      request_address_q <= reg_addr;
      request_wdata_q <= reg_wdata;
    end
  end

  // Capture the read data with the acknowledge
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_rdata_q <= '0;
    end else if (response_arrive) begin
      reg_rdata_q <= response_rdata_q;
    end
  end

  // Drive the port outputs
  // The synchronized reset gates the acknowledge so that it is low in the cycle before the reset reaches reg_ack_q.
  assign reg_ack = reg_ack_q && cfg_rst_n;
  assign reg_rdata = reg_rdata_q;

  // Execute each request once
  // done_q and the request synchronizer are reset by the port reset only, so an access executed just before a core
  // reset is remembered across it and never executed a second time.
  assign execute = request_synced && !done_q && rst_n && port_out_of_reset;
  assign write_execute = execute && request_write_q;

  always_ff @(posedge clk) begin
    if (!port_out_of_reset) begin
      done_q <= 1'b0;
    end else if (!request_synced) begin
      done_q <= 1'b0;
    end else if (execute) begin
      done_q <= 1'b1;
    end
  end

  // Select the read data
  always_comb begin
    case (request_address_q)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_VERSION: read_value = {8'd0, 8'(HTDF_LANES), 8'd0, VERSION_NUMBER};
      ADDRESS_PIC_WIDTH: read_value = {19'd0, pic_width_q};
      ADDRESS_PIC_HEIGHT: read_value = {19'd0, pic_height_q};
      ADDRESS_MODE: read_value = {29'd0, mode_q};
      ADDRESS_DEBLOCK: begin
        read_value = {3'd0, cr_qp_offset_q, 3'd0, cb_qp_offset_q, 3'd0, beta_offset_q, 3'd0, alpha_offset_q};
      end
      ADDRESS_COMMIT: read_value = {31'd0, commit_pending_q};
      ADDRESS_STATUS: read_value = {23'd0, picture_active, 4'd0, status_q};
      ADDRESS_UNIT_COUNT: read_value = unit_count;
      ADDRESS_PICTURE_COUNT: read_value = picture_count;
      default: read_value = '0;
    endcase
  end

  // Hold the response for the cfg side
  // A write returns zero.
  always_ff @(posedge clk) begin
    if (execute) begin
      response_rdata_q <= request_write_q ? 32'd0 : read_value;
    end
  end

  // Write the programmed set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pic_width_q <= 13'd7680;
      pic_height_q <= 13'd4320;
      mode_q <= 3'b111;
      alpha_offset_q <= 5'd0;
      beta_offset_q <= 5'd0;
      cb_qp_offset_q <= 5'd0;
      cr_qp_offset_q <= 5'd0;
    end else if (write_execute) begin
      if (request_address_q == ADDRESS_PIC_WIDTH) begin
        pic_width_q <= request_wdata_q[12:0];
      end
      if (request_address_q == ADDRESS_PIC_HEIGHT) begin
        pic_height_q <= request_wdata_q[12:0];
      end
      if (request_address_q == ADDRESS_MODE) begin
        mode_q <= request_wdata_q[2:0];
      end
      if (request_address_q == ADDRESS_DEBLOCK) begin
        alpha_offset_q <= request_wdata_q[4:0];
        beta_offset_q <= request_wdata_q[12:8];
        cb_qp_offset_q <= request_wdata_q[20:16];
        cr_qp_offset_q <= request_wdata_q[28:24];
      end
    end
  end

  // Track the commit
  // A COMMIT executed at a picture start is taken by that picture, so the take clears the flag. The take copies
  // the programmed set before the edge, which holds every earlier write.
  assign commit_write = write_execute && (request_address_q == ADDRESS_COMMIT) && request_wdata_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending_q <= 1'b0;
    end else if (commit_take) begin
      commit_pending_q <= 1'b0;
    end else if (commit_write) begin
      commit_pending_q <= 1'b1;
    end
  end

  // Collect the sticky status
  // A new error wins over a clear in the same cycle.
  assign status_clear = (write_execute && request_address_q == ADDRESS_STATUS) ? request_wdata_q[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= 4'd0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // Drive the programmed set
  assign pic_width = pic_width_q;
  assign pic_height = pic_height_q;
  assign mode_addb = mode_q[0];
  assign mode_htdf = mode_q[1];
  assign mode_deblock = mode_q[2];
  assign alpha_offset = alpha_offset_q;
  assign beta_offset = beta_offset_q;
  assign cb_qp_offset = cb_qp_offset_q;
  assign cr_qp_offset = cr_qp_offset_q;
  assign commit_pending = commit_pending_q;

endmodule
