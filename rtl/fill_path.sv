// Working-buffer fill

module fill_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Input links, {last, data}
  input  logic         info_valid,
  output logic         info_ready,
  input  logic [64:0]  info_data,
  input  logic         sample_valid,
  output logic         sample_ready,
  input  logic [80:0]  sample_data,

  // Unit control
  input  logic         record_open,
  input  logic         beat_open,
  input  logic         record_final,
  input  logic         queue_ready,
  output logic         record_take,
  output logic         record_last,
  output logic         beat_take,
  output logic         beat_last,

  // Block write
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [255:0] write_wide,
  output logic [63:0]  write_narrow,

  // Block announcement, one cycle after its write
  output logic         block_written,
  output logic [63:0]  block_record,
  output logic         block_last
);

  logic [63:0] record_q;
  logic        record_valid;
  logic        record_final_q;
  logic [79:0] beat0_q;
  logic [79:0] beat1_q;
  logic [1:0]  beat_index;
  logic        block_complete;
  logic [23:0] compact;
  logic        beat0_clk;
  logic        beat1_clk;
  logic        record_clk;
  logic [7:0]  cu_index;
  logic [7:0]  cu_count;
  logic        cu_first;

  // Pair one record with three beats
  assign sample_ready = beat_open && ((beat_index != 2'd2) || record_valid);
  assign beat_take = sample_valid && sample_ready;
  assign beat_last = sample_data[80];
  assign block_complete = beat_take && (beat_index == 2'd2);

  assign info_ready = record_open && queue_ready && (!record_valid || block_complete);
  assign record_take = info_valid && info_ready;
  assign record_last = info_data[64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      record_valid <= 1'b0;
      record_final_q <= 1'b0;
    end else begin
      if (beat_take) begin
        beat_index <= (beat_index == 2'd2) ? 2'd0 : beat_index + 2'd1;
      end
      if (record_take) begin
        record_valid <= 1'b1;
        record_final_q <= record_final;
      end else if (block_complete) begin
        record_valid <= 1'b0;
      end
    end
  end

  // Hold the first two beats and the record
  clock_gate u_gate_beat0 (
    .clk         (clk),
    .enable      ((beat_take && (beat_index == 2'd0)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat0_clk)
  );

  clock_gate u_gate_beat1 (
    .clk         (clk),
    .enable      ((beat_take && (beat_index == 2'd1)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat1_clk)
  );

  clock_gate u_gate_record (
    .clk         (clk),
    .enable      (record_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_q <= sample_data[79:0];
  end

  always_ff @(posedge beat1_clk) begin
    beat1_q <= sample_data[79:0];
  end

  always_ff @(posedge record_clk) begin
    record_q <= info_data[63:0];
  end

  // Number the CUs
  // A CU starts at the block at its own position, and the count restarts after the unit's last record. The
  // number goes into the spare bits of the wide word for the non-ADDB edge order.
  assign cu_first = (info_data[33:30] == info_data[25:22]) && (info_data[37:34] == info_data[29:26]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_count <= '0;
      cu_index <= '0;
    end else if (record_take) begin
      if (cu_first) begin
        cu_index <= cu_count;
      end
      if (record_final) begin
        cu_count <= '0;
      end else if (cu_first) begin
        cu_count <= cu_count + 8'd1;
      end
    end
  end

  // Pack the compact record
  assign compact[1:0] = record_q[13:12];
  assign compact[2] = record_q[14];
  assign compact[3] = record_q[15];
  assign compact[9:4] = record_q[5:0];
  assign compact[15:10] = record_q[44:39];
  assign compact[16] = (record_q[33:30] == record_q[25:22]);
  assign compact[17] = (record_q[37:34] == record_q[29:26]);
  assign compact[18] = record_q[52];
  assign compact[19] = record_q[53];
  assign compact[23:20] = '0;

  // Write both words of the block with its last beat
  assign write_valid = block_complete;
  assign write_address = {record_q[37:34], record_q[33:30]};
  assign write_wide = {8'd0, cu_index, sample_data[79:0], beat1_q, beat0_q};
  assign write_narrow = {compact, beat0_q[39:0]};

  // Announce the block once it is in the bank
  // The announcement trails the write by a cycle so that a read of the new block is never refused by that write.
  logic announce_clk;

  clock_gate u_gate_announce (
    .clk         (clk),
    .enable      (block_complete || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (announce_clk)
  );

  always_ff @(posedge announce_clk) begin
    block_record <= record_q;
    block_last <= record_final_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_written <= 1'b0;
    end else begin
      block_written <= block_complete;
    end
  end

endmodule
