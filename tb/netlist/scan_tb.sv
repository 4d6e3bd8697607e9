// Netlist scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 32;
  localparam int REPORTED_MISMATCHES = 3;

  // Clocks and pins
  // Both clocks carry the same shift clock, because a chain on cfg_clk shifts with the others.
  logic shift_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        recon_sample_ready;
  logic        recon_info_ready;
  logic        alf_sample_valid;
  logic [79:0] alf_sample_data;
  logic        alf_sample_last;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  gloucester_dbf dut (
    .clk                (shift_clk),
    .rst_n              (1'b1),
    .cfg_clk            (shift_clk),
    .cfg_rst_n          (1'b1),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .recon_sample_valid (1'b0),
    .recon_sample_ready (recon_sample_ready),
    .recon_sample_data  (80'd0),
    .recon_sample_last  (1'b0),
    .recon_info_valid   (1'b0),
    .recon_info_ready   (recon_info_ready),
    .recon_info_data    (64'd0),
    .recon_info_last    (1'b0),
    .alf_sample_valid   (alf_sample_valid),
    .alf_sample_ready   (1'b0),
    .alf_sample_data    (alf_sample_data),
    .alf_sample_last    (alf_sample_last),
    .reg_req            (1'b0),
    .reg_write          (1'b0),
    .reg_addr           (12'd0),
    .reg_wdata          (32'd0),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata)
  );

  // Shift clock, 100 MHz
  always #5 shift_clk = ~shift_clk;

  // Chain table from the chain report
  // Word c is {inverted, length} of chain c, and a length of 0 leaves the chain out.
  logic [31:0] chain_table [0:CHAINS-1];
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int cycles;

  // Pseudo-random patterns
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int seed = 1;

  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Compare results
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];

  initial begin
    string table_file;
    logic [31:0] state;
    int expected_bit;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_tb: error: no +chains= file");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++) begin
      chain_table[c] = 'x;
    end
    $readmemh(table_file, chain_table);

    // Read the chain table
    for (int c = 0; c < CHAINS; c++) begin
      if ((^chain_table[c]) === 1'bx) begin
        $display("scan_tb: error: no entry for chain %0d in %s", c, table_file);
        $finish;
      end
      length[c] = int'(chain_table[c][30:0]);
      inverted[c] = chain_table[c][31];
      if (length[c] > MAX_LENGTH) begin
        $display("scan_tb: error: chain %0d is longer than %0d", c, MAX_LENGTH);
        $finish;
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    cycles = longest + EXTRA_BITS;

    // Draw one pattern per chain
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ c;
      for (int t = 0; t < cycles; t++) begin
        state = next_state(state);
        pattern[c][t] = state[0];
      end
      compared[c] = 0;
      mismatches[c] = 0;
      unknowns[c] = 0;
      first_bad[c] = -1;
    end
    $display("scan_tb: shifting %0d cycles, longest chain %0d, seed %0d", cycles, longest, seed);

    // Shift and compare
    // Bit t enters at rising edge t and, after a chain of length L, shows on scan_out after rising edge t+L-1.
    for (int n = 0; n < cycles; n++) begin
      @(negedge shift_clk);
      if (n > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (length[c] > 0 && n - 1 >= length[c] - 1) begin
            expected_bit = pattern[c][n - length[c]] ^ inverted[c];
            compared[c]++;
            if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
              unknowns[c]++;
            end
            if (scan_out[c] !== 1'(expected_bit)) begin
              if (mismatches[c] < REPORTED_MISMATCHES) begin
                $display("scan_tb: chain %0d bit %0d is %b, expected %0d", c, n - length[c], scan_out[c],
                         expected_bit);
              end
              if (first_bad[c] < 0) begin
                first_bad[c] = n - length[c];
              end
              mismatches[c]++;
            end
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][n];
      end
      if (n % 256 == 0) begin
        $display("scan_tb: cycle %0d of %0d", n, cycles);
      end
    end

    // Compare the bits still in flight after the last edge
    @(negedge shift_clk);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > 0) begin
        expected_bit = pattern[c][cycles - length[c]] ^ inverted[c];
        compared[c]++;
        if (scan_out[c] !== 1'(expected_bit)) begin
          if (first_bad[c] < 0) begin
            first_bad[c] = cycles - length[c];
          end
          if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
            unknowns[c]++;
          end
          mismatches[c]++;
        end
      end
    end

    // Report every chain
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > 0) begin
        $display("scan_tb: result chain %0d length %0d inverted %0d compared %0d mismatches %0d unknown %0d first %0d",
                 c, length[c], inverted[c], compared[c], mismatches[c], unknowns[c], first_bad[c]);
      end
    end
    $display("scan_tb: done");
    $finish;
  end

endmodule
