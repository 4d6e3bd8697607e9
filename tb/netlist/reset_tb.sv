// Netlist reset testbench

`timescale 1ns / 1ps

module reset_tb;

  `include "control_outputs.svh"

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PIC_WIDTH = 12'h008;
  localparam logic [11:0] REG_MODE = 12'h010;
  localparam logic [11:0] REG_COMMIT = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4744_4246;
  localparam logic [31:0] RESET_WIDTH = 32'd7680;
  localparam logic [31:0] RESET_MODE = 32'h0000_0007;

  // Limits
  localparam int MAX_LINES = 1 << 16;
  localparam int MAX_REG_LINES = 256;
  localparam int ACCESS_LIMIT = 64;
  localparam int STALL_LIMIT = 20000;
  localparam int RELEASE_EDGES = 4;

  // Clocks and pins
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        recon_sample_valid;
  logic        recon_sample_ready;
  logic [79:0] recon_sample_data;
  logic        recon_sample_last;
  logic        recon_info_valid;
  logic        recon_info_ready;
  logic [63:0] recon_info_data;
  logic        recon_info_last;
  logic        alf_sample_valid;
  logic        alf_sample_ready = 1'b1;
  logic [79:0] alf_sample_data;
  logic        alf_sample_last;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  gloucester_dbf dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out),
    .recon_sample_valid (recon_sample_valid),
    .recon_sample_ready (recon_sample_ready),
    .recon_sample_data  (recon_sample_data),
    .recon_sample_last  (recon_sample_last),
    .recon_info_valid   (recon_info_valid),
    .recon_info_ready   (recon_info_ready),
    .recon_info_data    (recon_info_data),
    .recon_info_last    (recon_info_last),
    .alf_sample_valid   (alf_sample_valid),
    .alf_sample_ready   (alf_sample_ready),
    .alf_sample_data    (alf_sample_data),
    .alf_sample_last    (alf_sample_last),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata)
  );

  // Core clock, 1.0 GHz
  always #0.5 clk = ~clk;

  // Register-port clock, 125 MHz
  // The 0.37 ns offset keeps every cfg_clk edge away from the clk edges.
  initial begin
    #0.37;
    forever #4 cfg_clk = ~cfg_clk;
  end

  // Run settings
  string case_dir;
  int core_reset_cycles = 4;
  int port_reset_cycles = 4;
  int beats_before_reset = 200;
  longint max_cycles = 40000;
  longint cycle = 0;
  int errors = 0;

  task automatic error(input string message);
    $display("reset_tb: error at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Stop a run that hangs
  always @(posedge clk) begin
    cycle++;
    if (cycle % 5000 == 0) begin
      $display("reset_tb: cycle %0d", cycle);
    end
    if (cycle > max_cycles) begin
      $display("reset_tb: time-out at cycle %0d", cycle);
      $finish;
    end
  end

  // Case files
  logic [31:0] meta [0:5];
  logic [64:0] info_lines [0:MAX_LINES-1];
  logic [80:0] sample_lines [0:MAX_LINES-1];
  logic [51:0] reg_lines [0:MAX_REG_LINES-1];
  logic [80:0] expect_lines [0:MAX_LINES-1];
  int info_count;
  int sample_count;
  int expect_count;
  int reg_count;

  task automatic load_case();
    for (int i = 0; i < 6; i++) begin
      meta[i] = 'x;
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    if ((^meta[0]) === 1'bx || (^meta[4]) === 1'bx) begin
      $display("reset_tb: error: cannot read %s/meta.hex", case_dir);
      $finish;
    end
    if (meta[4] != 32'd1) begin
      $display("reset_tb: error: the case must hold exactly one picture");
      $finish;
    end
    info_count = int'(meta[0]);
    sample_count = int'(meta[1]);
    expect_count = int'(meta[2]);
    reg_count = int'(meta[3]);
    $readmemh({case_dir, "/info.hex"}, info_lines, 0, info_count - 1);
    $readmemh({case_dir, "/sample.hex"}, sample_lines, 0, sample_count - 1);
    $readmemh({case_dir, "/regs.hex"}, reg_lines, 0, reg_count - 1);
    $readmemh({case_dir, "/expect.hex"}, expect_lines, 0, expect_count - 1);
  endtask

  // Input streams
  // Each stream index moves on at the edge that transfers its line, and the
  // driven line follows the index straight away.
  logic stream_on = 1'b0;
  int info_index = 0;
  int sample_index = 0;
  int beats_out = 0;
  int unknown_beats = 0;
  int wrong_beats = 0;

  assign recon_info_valid = stream_on && (info_index < info_count);
  assign {recon_info_last, recon_info_data} = (info_index < info_count) ? info_lines[info_index] : '0;
  assign recon_sample_valid = stream_on && (sample_index < sample_count);
  assign {recon_sample_last, recon_sample_data} = (sample_index < sample_count) ? sample_lines[sample_index] : '0;

  always @(posedge clk) begin
    if (recon_info_valid && recon_info_ready) begin
      info_index <= info_index + 1;
    end
    if (recon_sample_valid && recon_sample_ready) begin
      sample_index <= sample_index + 1;
    end
    if (alf_sample_valid && alf_sample_ready) begin
      beats_out <= beats_out + 1;
      if ((^{alf_sample_last, alf_sample_data}) === 1'bx) begin
        unknown_beats <= unknown_beats + 1;
      end
      if ({alf_sample_last, alf_sample_data} !== expect_lines[beats_out]) begin
        if (wrong_beats < 3) begin
          $display("reset_tb: beat %0d is %h, expected %h", beats_out, {alf_sample_last, alf_sample_data},
                   expect_lines[beats_out]);
        end
        wrong_beats <= wrong_beats + 1;
      end
    end
  end

  task automatic restart_streams();
    @(negedge clk);
    info_index = 0;
    sample_index = 0;
    beats_out = 0;
    unknown_beats = 0;
    wrong_beats = 0;
    stream_on = 1'b1;
  endtask

  // Watch the control outputs
  // Once the power-up reset has taken effect, every clk cycle is checked, not only the report points.
  // Unknown bits are found with a reduction XOR, because $isunknown in Icarus 13 reported known netlist
  // outputs as unknown.
  bit monitor_on = 1'b0;
  int unknown_cycles = 0;

  always @(negedge clk) begin
    if (monitor_on && (^{`CONTROL_VALUES}) === 1'bx) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) begin
        $display("reset_tb: unknown control output at cycle %0d: %s", cycle,
                 $sformatf(`CONTROL_FORMAT, `CONTROL_VALUES));
      end
    end
  end

  task automatic report(input string reset_name, input string moment);
    $display("reset_tb: check %s %s %s", reset_name, moment, $sformatf(`CONTROL_FORMAT, `CONTROL_VALUES));
  endtask

  // Register accesses
  // Every access starts at a falling edge of cfg_clk and ends at one.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      error($sformatf("no acknowledge for address 0x%03h", address));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
  endtask

  task automatic check_read(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    $display("reset_tb: read %s 0x%08h, expected 0x%08h", name, value, expected);
    if (value !== expected) begin
      error($sformatf("%s reads 0x%08h", name, value));
    end
  endtask

  // Write the case's registers and take them at the picture start
  task automatic program_case();
    logic [31:0] unused;
    for (int i = 0; i < reg_count; i++) begin
      if (reg_lines[i][51:44] == 8'd0) begin
        access(1'b1, reg_lines[i][43:32], reg_lines[i][31:0], unused);
      end
    end
    access(1'b1, REG_COMMIT, 32'd1, unused);
    $display("reset_tb: registers written at cycle %0d", cycle);
  endtask

  function automatic logic [31:0] case_register(input logic [11:0] address, input logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    for (int i = 0; i < reg_count; i++) begin
      if (reg_lines[i][51:44] == 8'd0 && reg_lines[i][43:32] == address) begin
        value = reg_lines[i][31:0];
      end
    end
    return value;
  endfunction

  // Wait for the block's output
  task automatic wait_for_beats(input int target, input string label);
    int idle;
    int seen;
    idle = 0;
    seen = beats_out;
    while (beats_out < target && idle < STALL_LIMIT) begin
      @(negedge clk);
      if (beats_out != seen) begin
        idle = 0;
        seen = beats_out;
      end else begin
        idle++;
      end
    end
    if (beats_out < target) begin
      error($sformatf("%s: output stalled after %0d of %0d beats", label, beats_out, target));
    end
  endtask

  task automatic summarize(input string label);
    $display("reset_tb: %s delivered %0d of %0d beats at cycle %0d, %0d with unknown data, %0d differ from the case",
             label, beats_out, expect_count, cycle, unknown_beats, wrong_beats);
  endtask

  task automatic finish_pass(input string label);
    wait_for_beats(expect_count, label);
    summarize(label);
    stream_on = 1'b0;
  endtask

  // Run the resets
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("reset_tb: error: no +case= directory");
      $finish;
    end
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("port_reset_cycles=%d", port_reset_cycles));
    void'($value$plusargs("beats_before_reset=%d", beats_before_reset));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    load_case();
    $display("reset_tb: case %s, %0d records, %0d beats in, %0d beats out", case_dir, info_count, sample_count,
             expect_count);

    // Assert both resets at power-up
    $display("reset_tb: power-up reset, rst_n and cfg_rst_n low for %0d cfg_clk cycles", port_reset_cycles);
    repeat (port_reset_cycles) @(posedge cfg_clk);
    @(negedge cfg_clk);
    report("power_up", "asserted");
    monitor_on = 1'b1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("reset_tb: power-up reset released at cycle %0d", cycle);

    // Access the port in the first cycle after the release
    fork
      begin
        repeat (RELEASE_EDGES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        report("power_up", "released");
      end
      program_case();
    join
    check_read("ID", REG_ID, ID_VALUE);
    check_read("PIC_WIDTH", REG_PIC_WIDTH, case_register(REG_PIC_WIDTH, RESET_WIDTH));

    // Stream until the output is running
    $display("reset_tb: pass 1 streams the case until %0d beats are out", beats_before_reset);
    restart_streams();
    wait_for_beats(beats_before_reset, "pass 1");
    summarize("pass 1");

    // Reset the core alone in mid-traffic
    @(negedge clk);
    stream_on = 1'b0;
    rst_n = 1'b0;
    $display("reset_tb: core reset at cycle %0d, rst_n low for %0d clk cycles, %0d records and %0d beats taken",
             cycle, core_reset_cycles, info_index, sample_index);
    repeat (core_reset_cycles) @(posedge clk);
    @(negedge clk);
    report("core", "asserted");
    rst_n = 1'b1;
    fork
      begin
        repeat (RELEASE_EDGES) @(posedge clk);
        @(negedge clk);
        report("core", "released");
      end
      begin
        @(negedge cfg_clk);
        check_read("PIC_WIDTH", REG_PIC_WIDTH, RESET_WIDTH);
        check_read("MODE", REG_MODE, RESET_MODE);
      end
    join

    // Run a whole picture after the core reset
    @(negedge cfg_clk);
    program_case();
    $display("reset_tb: pass 2 streams the whole case");
    restart_streams();
    finish_pass("pass 2");

    // Reset the port alone in mid-traffic
    $display("reset_tb: pass 3 streams the whole case");
    restart_streams();
    wait_for_beats(beats_before_reset, "pass 3");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    $display("reset_tb: port reset at cycle %0d, cfg_rst_n low for %0d cfg_clk cycles", cycle, port_reset_cycles);
    repeat (port_reset_cycles) @(posedge cfg_clk);
    @(negedge cfg_clk);
    report("port", "asserted");
    cfg_rst_n = 1'b1;
    fork
      begin
        repeat (RELEASE_EDGES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        report("port", "released");
      end
      begin
        check_read("PIC_WIDTH", REG_PIC_WIDTH, case_register(REG_PIC_WIDTH, RESET_WIDTH));
        check_read("ID", REG_ID, ID_VALUE);
      end
    join
    finish_pass("pass 3");

    $display("reset_tb: done at cycle %0d, %0d errors, %0d cycles with an unknown control output", cycle, errors,
             unknown_cycles);
    $finish;
  end

endmodule
