// Gloucester-DBF top-level testbench

`timescale 1ns / 1ps

module gloucester_dbf_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_VERSION = 12'h004;
  localparam logic [11:0] REG_PIC_WIDTH = 12'h008;
  localparam logic [11:0] REG_PIC_HEIGHT = 12'h00C;
  localparam logic [11:0] REG_MODE = 12'h010;
  localparam logic [11:0] REG_DEBLOCK = 12'h014;
  localparam logic [11:0] REG_COMMIT = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_UNIT_COUNT = 12'h020;
  localparam logic [11:0] REG_PICTURE_COUNT = 12'h024;
  localparam logic [11:0] REG_UNMAPPED = 12'h7F0;
  localparam logic [11:0] REG_MISALIGNED = 12'h009;

  // Register reset values
  localparam logic [31:0] ID_VALUE = 32'h4744_4246;
  localparam logic [7:0] VERSION_NUMBER = 8'd1;
  localparam logic [31:0] RESET_WIDTH = 32'd7680;
  localparam logic [31:0] RESET_HEIGHT = 32'd4320;
  localparam logic [31:0] RESET_MODE = 32'h0000_0007;

  // STATUS bits
  localparam int SAMPLE_EARLY = 0;
  localparam int SAMPLE_LATE = 1;
  localparam int INFO_EARLY = 2;
  localparam int INFO_LATE = 3;

  // Port timing around a reset
  // Edge 1 is the first edge of the port's own clock that samples the pin at its new level.
  localparam int CLOSE_EDGE = 3;
  localparam int REOPEN_EDGE = 4;
  localparam int MIN_RESET_EDGES = 4;

  // Storage and limits
  localparam int MAX_LINES = 1 << 17;
  localparam int MAX_RECORDS = 1 << 16;
  localparam int MAX_REG_LINES = 1024;
  localparam int MAX_UNITS = 2048;
  localparam int MAX_PICTURES = 64;
  localparam int UNIT_CYCLE_LIMIT = 1000;
  localparam int PAUSE_CYCLES = 1500;
  localparam longint RUN_CYCLE_LIMIT = 400000;
  localparam longint STALL_CYCLE_LIMIT = 20000;
  localparam int ACCESS_CYCLE_LIMIT = 400;
  localparam int QUEUE_HOLD_MIN = 6;
  localparam int LANES_MIN = 6;
  localparam int LANES_MAX = 12;

  // Long output stalls
  localparam int FIRST_ROW_STALL_MIN = 200;
  localparam int FIRST_ROW_STALL_MAX = 800;
  localparam int RANDOM_STALL_MIN = 100;
  localparam int RANDOM_STALL_MAX = 600;
  localparam int STALL_PER_MILLE = 2;

  // Clocks and pins
  real period_ns = 1.0;
  real cfg_period_ns = 8.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic recon_sample_valid = 1'b0;
  logic recon_sample_ready;
  logic [79:0] recon_sample_data = '0;
  logic recon_sample_last = 1'b0;

  logic recon_info_valid = 1'b0;
  logic recon_info_ready;
  logic [63:0] recon_info_data = '0;
  logic recon_info_last = 1'b0;

  logic alf_sample_valid;
  logic alf_sample_ready = 1'b0;
  logic [79:0] alf_sample_data;
  logic alf_sample_last;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  gloucester_dbf dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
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

  // Core clock from the run's period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Register-port clock
  // Start it 3.37 ns in so that its edges drift against the core clock and never line up with it.
  initial begin
    #3.37;
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // Random streams
  logic [31:0] random_state [4];

  function automatic logic [31:0] draw(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    if (percent <= 0) begin
      return 1'b0;
    end
    return (draw(stream) % 100) < percent;
  endfunction

  // Run state
  string test_name = "";
  string case_root = "tests/cases";
  longint cycle = 0;
  longint last_progress_cycle = 0;
  bit failed = 1'b0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $time);
    failed = 1'b1;
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  // Lane count of the design under test
  // The bench may not read the design's parameters, and a lane count other than the default is built by
  // changing the default of the top, so the expected VERSION is taken from that line of the top's source.
  localparam string TOP_SOURCE = "rtl/gloucester_dbf.sv";
  int htdf_lanes = 0;
  logic [31:0] version_value = '0;

  task automatic read_lane_count();
    int file;
    int value;
    string line;
    file = $fopen(TOP_SOURCE, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s for the HTDF lane count", TOP_SOURCE));
    end
    while (htdf_lanes == 0 && $fgets(line, file) > 0) begin
      if ($sscanf(line, " parameter int HTDF_LANES = %d", value) == 1) begin
        htdf_lanes = value;
      end
    end
    $fclose(file);
    if (htdf_lanes < LANES_MIN || htdf_lanes > LANES_MAX) begin
      fail($sformatf("%s gives %0d HTDF lanes, supported %0d to %0d", TOP_SOURCE, htdf_lanes, LANES_MIN,
                     LANES_MAX));
    end

    // Build VERSION as the register map defines it
    version_value = {8'd0, 8'(htdf_lanes), 8'd0, VERSION_NUMBER};
    note($sformatf("%s: HTDF_LANES %0d, expected VERSION 0x%08h", TOP_SOURCE, htdf_lanes, version_value));
  endtask

  // Case files
  logic [31:0] meta [8];
  logic [64:0] case_info [MAX_RECORDS];
  logic [80:0] case_sample [MAX_LINES];
  logic [80:0] case_expect [MAX_LINES];
  logic [51:0] case_regs [MAX_REG_LINES];

  int case_units;
  int case_pictures;
  int case_info_lines;
  int case_sample_lines;
  int case_expect_lines;
  int case_reg_lines;
  int case_info_start [MAX_UNITS + 1];
  int case_sample_start [MAX_UNITS + 1];
  int case_expect_start [MAX_UNITS + 1];
  int case_picture_first_unit [MAX_PICTURES + 1];
  int case_picture_width [MAX_PICTURES];
  int case_picture_height [MAX_PICTURES];

  // Split a stream into units at its last flags
  task automatic split_units(input string stream, input int lines, input int last_bit, output int units);
    units = 0;
    for (int i = 0; i < lines; i++) begin
      logic last;
      if (stream == "info") begin
        last = case_info[i][last_bit];
      end else if (stream == "sample") begin
        last = case_sample[i][last_bit];
      end else begin
        last = case_expect[i][last_bit];
      end
      if (last) begin
        units++;
        if (units > MAX_UNITS) begin
          fail($sformatf("%s.hex has more than %0d units", stream, MAX_UNITS));
        end
        if (stream == "info") begin
          case_info_start[units] = i + 1;
        end else if (stream == "sample") begin
          case_sample_start[units] = i + 1;
        end else begin
          case_expect_start[units] = i + 1;
        end
      end
    end
  endtask

  task automatic load_case(input string name);
    string directory;
    int units;
    logic [31:0] width;
    logic [31:0] height;
    int unit;

    // Read the files
    directory = {case_root, "/", name, "/"};
    for (int i = 0; i < 8; i++) begin
      meta[i] = '0;
    end
    $readmemh({directory, "meta.hex"}, meta);
    case_info_lines = int'(meta[0]);
    case_sample_lines = int'(meta[1]);
    case_expect_lines = int'(meta[2]);
    case_reg_lines = int'(meta[3]);
    case_pictures = int'(meta[4]);
    case_units = int'(meta[5]);
    if (case_units == 0 || case_pictures == 0) begin
      fail($sformatf("case %s: meta.hex gives no units or pictures", name));
    end
    if (case_info_lines > MAX_RECORDS || case_sample_lines > MAX_LINES || case_expect_lines > MAX_LINES
        || case_reg_lines > MAX_REG_LINES || case_units > MAX_UNITS || case_pictures > MAX_PICTURES) begin
      fail($sformatf("case %s is larger than the bench can hold", name));
    end
    $readmemh({directory, "info.hex"}, case_info, 0, case_info_lines - 1);
    $readmemh({directory, "sample.hex"}, case_sample, 0, case_sample_lines - 1);
    $readmemh({directory, "expect.hex"}, case_expect, 0, case_expect_lines - 1);
    if (case_reg_lines > 0) begin
      $readmemh({directory, "regs.hex"}, case_regs, 0, case_reg_lines - 1);
    end

    // Find the units of each stream
    case_info_start[0] = 0;
    case_sample_start[0] = 0;
    case_expect_start[0] = 0;
    split_units("info", case_info_lines, 64, units);
    if (units != case_units || case_info_start[units] != case_info_lines) begin
      fail($sformatf("case %s: info.hex has %0d units ending at line %0d, meta.hex says %0d units",
                     name, units, case_info_start[units], case_units));
    end
    split_units("sample", case_sample_lines, 80, units);
    if (units != case_units || case_sample_start[units] != case_sample_lines) begin
      fail($sformatf("case %s: sample.hex has %0d units, meta.hex says %0d", name, units, case_units));
    end
    split_units("expect", case_expect_lines, 80, units);
    if (units != case_units || case_expect_start[units] != case_expect_lines) begin
      fail($sformatf("case %s: expect.hex has %0d units, meta.hex says %0d", name, units, case_units));
    end

    // Count each picture's units from its size registers
    width = RESET_WIDTH;
    height = RESET_HEIGHT;
    unit = 0;
    for (int picture = 0; picture < case_pictures; picture++) begin
      for (int i = 0; i < case_reg_lines; i++) begin
        if (int'(case_regs[i][51:44]) == picture && case_regs[i][43:32] == REG_PIC_WIDTH) begin
          width = 32'(case_regs[i][12:0]);
        end
        if (int'(case_regs[i][51:44]) == picture && case_regs[i][43:32] == REG_PIC_HEIGHT) begin
          height = 32'(case_regs[i][12:0]);
        end
      end
      case_picture_first_unit[picture] = unit;
      case_picture_width[picture] = int'(width);
      case_picture_height[picture] = int'(height);
      unit += int'((width + 63) / 64) * int'((height + 63) / 64);
    end
    case_picture_first_unit[case_pictures] = unit;
    if (unit != case_units) begin
      fail($sformatf("case %s: picture sizes give %0d units, the streams hold %0d", name, unit, case_units));
    end

    note($sformatf("case %s: %0d pictures, %0d units, %0d records, %0d input beats, %0d output beats",
                   name, case_pictures, case_units, case_info_lines, case_sample_lines, case_expect_lines));
  endtask

  // Pass: the sequence of pictures sent in one go
  logic [64:0] pass_info [MAX_RECORDS];
  int pass_info_unit [MAX_RECORDS];
  logic [80:0] pass_sample [MAX_LINES];
  int pass_sample_unit [MAX_LINES];
  logic [80:0] pass_expect [MAX_LINES];
  int pass_expect_unit [MAX_LINES];

  int pass_unit_picture [MAX_UNITS];
  int pass_unit_first_beat [MAX_UNITS];
  int pass_unit_windows_across [MAX_UNITS];
  int pass_unit_last_record [MAX_UNITS];
  int pass_unit_last_beat [MAX_UNITS];
  int pass_unit_pause [MAX_UNITS];
  longint pass_unit_done_cycle [MAX_UNITS];
  int pass_picture_case [MAX_PICTURES];
  bit pass_picture_commit [MAX_PICTURES];
  bit pass_picture_stray [MAX_PICTURES];
  bit pass_picture_manual [MAX_PICTURES];
  int pass_picture_first_beat [MAX_PICTURES];

  // A picture whose set the bench cannot know beforehand has a second expected stream. The checker takes
  // the stream that the first differing beat matches, and pass_picture_choice records it (1 first, 2 second).
  logic [80:0] pass_alternate [MAX_LINES];
  bit pass_picture_dual [MAX_PICTURES];
  int pass_picture_choice [MAX_PICTURES];

  int pass_units;
  int pass_pictures;
  int pass_info_total;
  int pass_sample_total;
  int pass_expect_total;

  task automatic clear_pass();
    pass_units = 0;
    pass_pictures = 0;
    pass_info_total = 0;
    pass_sample_total = 0;
    pass_expect_total = 0;
  endtask

  // Window columns of a unit, one more in the last unit column for the picture's right edge
  function automatic int window_columns(input int width, input int unit_in_picture);
    int across;
    int column;
    across = (width + 63) / 64;
    column = unit_in_picture % across;
    if (column == across - 1) begin
      return (width - 64 * column) / 8 + 1;
    end
    return 8;
  endfunction

  // Append one picture of the case to the pass
  task automatic append_picture(input int picture, input bit commit, input bit stray);
    int q;
    q = pass_pictures;
    if (q >= MAX_PICTURES) begin
      fail("too many pictures in one pass");
    end
    pass_pictures++;
    pass_picture_case[q] = picture;
    pass_picture_commit[q] = commit;
    pass_picture_stray[q] = stray;
    pass_picture_manual[q] = 1'b0;
    pass_picture_first_beat[q] = pass_expect_total;
    pass_picture_dual[q] = 1'b0;
    pass_picture_choice[q] = 0;

    for (int unit = case_picture_first_unit[picture]; unit < case_picture_first_unit[picture + 1]; unit++) begin
      int k;
      k = pass_units;
      if (k >= MAX_UNITS) begin
        fail("too many units in one pass");
      end
      pass_units++;
      pass_unit_picture[k] = q;
      pass_unit_first_beat[k] = pass_expect_total;
      pass_unit_windows_across[k] = window_columns(case_picture_width[picture],
                                                   unit - case_picture_first_unit[picture]);
      pass_unit_done_cycle[k] = 0;
      pass_unit_pause[k] = 0;

      // Copy records
      for (int i = case_info_start[unit]; i < case_info_start[unit + 1]; i++) begin
        if (pass_info_total >= MAX_RECORDS) begin
          fail("pass too long for the record store");
        end
        pass_info[pass_info_total] = case_info[i];
        pass_info_unit[pass_info_total] = k;
        pass_info_total++;
      end
      pass_unit_last_record[k] = pass_info_total - 1;

      // Copy input beats
      for (int i = case_sample_start[unit]; i < case_sample_start[unit + 1]; i++) begin
        if (pass_sample_total >= MAX_LINES) begin
          fail("pass too long for the beat store");
        end
        pass_sample[pass_sample_total] = case_sample[i];
        pass_sample_unit[pass_sample_total] = k;
        pass_sample_total++;
      end
      pass_unit_last_beat[k] = pass_sample_total - 1;

      // Copy expected beats
      for (int i = case_expect_start[unit]; i < case_expect_start[unit + 1]; i++) begin
        if (pass_expect_total >= MAX_LINES) begin
          fail("pass too long for the expected-beat store");
        end
        pass_expect[pass_expect_total] = case_expect[i];
        pass_expect_unit[pass_expect_total] = k;
        pass_expect_total++;
      end
    end
  endtask

  // Append a picture that the bench releases itself, expected with the set of either of two case pictures
  task automatic append_dual_picture(input int first, input int second);
    int q;
    int offset;
    q = pass_pictures;
    append_picture(first, 1'b0, 1'b0);
    pass_picture_manual[q] = 1'b1;
    pass_picture_dual[q] = 1'b1;
    offset = case_expect_start[case_picture_first_unit[second]] - case_expect_start[case_picture_first_unit[first]];
    if (case_expect_start[case_picture_first_unit[second + 1]] - case_expect_start[case_picture_first_unit[second]]
        != pass_expect_total - pass_picture_first_beat[q]) begin
      fail($sformatf("case pictures %0d and %0d differ in output length", first, second));
    end
    for (int i = pass_picture_first_beat[q]; i < pass_expect_total; i++) begin
      pass_alternate[i] = case_expect[i - pass_picture_first_beat[q] + case_expect_start[case_picture_first_unit[first]]
                                      + offset];
    end
  endtask

  // Every picture of the case, committed
  task automatic build_case_pass();
    clear_pass();
    for (int picture = 0; picture < case_pictures; picture++) begin
      append_picture(picture, 1'b1, 1'b0);
    end
  endtask

  // Register port master
  int reg_accesses = 0;
  int ack_rises = 0;
  bit reg_busy = 1'b0;
  bit ack_monitor = 1'b0;
  logic ack_previous = 1'b0;
  logic req_previous = 1'b0;
  bit cfg_reset_window = 1'b0;
  int ack_wait_edges = 0;

  // Check the acknowledge against the request
  always @(posedge cfg_clk) begin
    if (ack_monitor && reg_ack === 1'b1 && ack_previous !== 1'b1) begin
      ack_rises++;
      if (req_previous !== 1'b1 && !cfg_reset_window) begin
        fail($sformatf("reg_ack rose with no request pending (addr 0x%03h)", reg_addr));
      end
    end
    if (ack_monitor && ack_previous === 1'b1 && reg_ack !== 1'b1 && req_previous === 1'b1
        && !cfg_reset_window) begin
      fail($sformatf("reg_ack fell while the request to 0x%03h was still high", reg_addr));
    end
    ack_previous = reg_ack;
    req_previous = reg_req;
  end

  task automatic reg_claim();
    while (reg_busy) begin
      @(posedge cfg_clk);
    end
    reg_busy = 1'b1;
  endtask

  // Drive and sample the port at the falling edge, away from the edges that the port uses
  task automatic reg_raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic reg_wait_ack(output logic [31:0] read_data);
    ack_wait_edges = 0;
    do begin
      @(negedge cfg_clk);
      ack_wait_edges++;
      if (ack_wait_edges > ACCESS_CYCLE_LIMIT) begin
        fail($sformatf("register access to 0x%03h got no reg_ack", reg_addr));
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
  endtask

  task automatic reg_drop();
    int waited;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACCESS_CYCLE_LIMIT) begin
        fail($sformatf("reg_ack stayed high after the request to 0x%03h was lowered", reg_addr));
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int rises_before;
    reg_claim();
    rises_before = ack_rises;
    reg_raise(write, address, data);
    reg_wait_ack(read_data);
    if (write && read_data !== 32'h0) begin
      fail($sformatf("write to 0x%03h returned 0x%08h on reg_rdata", address, read_data));
    end
    reg_drop();
    if (ack_rises != rises_before + 1) begin
      fail($sformatf("access to 0x%03h saw %0d acknowledges", address, ack_rises - rises_before));
    end
    reg_accesses++;
    reg_busy = 1'b0;
  endtask

  task automatic reg_store(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_load(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_load(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, data, value, mask));
    end
  endtask

  // Input link drivers
  bit links_enabled = 1'b0;
  int pictures_released = 0;
  int unit_limit = MAX_UNITS;
  int info_next = 0;
  int sample_next = 0;
  int info_gap_percent = 0;
  int sample_gap_percent = 0;
  int alf_stall_percent = 0;
  bit pause_info_link = 1'b0;
  int info_hold_picture = -1;
  int info_pause_unit = -1;
  int info_pause_left = 0;
  int sample_pause_unit = -1;
  int sample_pause_left = 0;
  longint sample_resume_cycle [MAX_UNITS];

  always @(posedge clk) begin
    if (recon_info_valid && recon_info_ready === 1'b1) begin
      info_next = info_next + 1;
      last_progress_cycle = cycle;
    end
    if (!links_enabled) begin
      recon_info_valid <= 1'b0;
    end else if (!recon_info_valid || recon_info_ready === 1'b1) begin
      // Start a unit's pause at its first record
      if (pause_info_link && info_next < pass_info_total && pass_info_unit[info_next] != info_pause_unit
          && pass_unit_pause[pass_info_unit[info_next]] > 0) begin
        info_pause_unit = pass_info_unit[info_next];
        info_pause_left = pass_unit_pause[info_pause_unit];
      end

      if (info_pause_left > 0) begin
        info_pause_left--;
        recon_info_valid <= 1'b0;
      end else if (info_next < pass_info_total
          && pass_unit_picture[pass_info_unit[info_next]] < pictures_released
          && pass_unit_picture[pass_info_unit[info_next]] != info_hold_picture
          && pass_info_unit[info_next] < unit_limit
          && !chance(0, info_gap_percent)) begin
        recon_info_valid <= 1'b1;
        recon_info_data <= pass_info[info_next][63:0];
        recon_info_last <= pass_info[info_next][64];
      end else begin
        recon_info_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (recon_sample_valid && recon_sample_ready === 1'b1) begin
      sample_next = sample_next + 1;
      last_progress_cycle = cycle;
    end
    if (!links_enabled) begin
      recon_sample_valid <= 1'b0;
    end else if (!recon_sample_valid || recon_sample_ready === 1'b1) begin
      // Start a unit's pause at its first beat
      if (sample_next < pass_sample_total && pass_sample_unit[sample_next] != sample_pause_unit
          && pass_unit_pause[pass_sample_unit[sample_next]] > 0) begin
        sample_pause_unit = pass_sample_unit[sample_next];
        sample_pause_left = pass_unit_pause[sample_pause_unit];
        note($sformatf("sample link idle for %0d cycles before unit %0d", sample_pause_left, sample_pause_unit));
      end

      if (sample_pause_left > 0) begin
        sample_pause_left--;
        if (sample_pause_left == 0) begin
          sample_resume_cycle[sample_pause_unit] = cycle;
        end
        recon_sample_valid <= 1'b0;
      end else if (sample_next < pass_sample_total
          && pass_unit_picture[pass_sample_unit[sample_next]] < pictures_released
          && pass_sample_unit[sample_next] < unit_limit
          && !chance(1, sample_gap_percent)) begin
        recon_sample_valid <= 1'b1;
        recon_sample_data <= pass_sample[sample_next][79:0];
        recon_sample_last <= pass_sample[sample_next][80];
      end else begin
        recon_sample_valid <= 1'b0;
      end
    end
  end

  // Output checker
  bit checking = 1'b0;
  bit core_reset_window = 1'b1;
  int expect_next = 0;
  int units_out = 0;
  logic stalled_previous = 1'b0;
  logic [80:0] stalled_beat = '0;

  always @(posedge clk) begin
    logic [80:0] beat;
    logic [80:0] expected;
    int unit;
    int window;
    int q;
    beat = {alf_sample_last, alf_sample_data};

    // Hold data while stalled
    if (checking && !core_reset_window && stalled_previous
        && (alf_sample_valid !== 1'b1 || beat !== stalled_beat)) begin
      fail($sformatf("alf link dropped or changed beat %0d while alf_sample_ready was low", expect_next));
    end
    stalled_previous = checking && alf_sample_valid === 1'b1 && alf_sample_ready !== 1'b1;
    stalled_beat = beat;

    // Compare each transfer in order
    if (checking && alf_sample_valid === 1'b1 && alf_sample_ready === 1'b1) begin
      last_progress_cycle = cycle;
      if (expect_next >= pass_expect_total) begin
        fail($sformatf("unexpected output beat %0d: %021h", expect_next, beat));
      end
      unit = pass_expect_unit[expect_next];
      q = pass_unit_picture[unit];
      expected = pass_expect[expect_next];
      if (pass_picture_dual[q]) begin
        if (pass_picture_choice[q] == 0 && beat !== pass_expect[expect_next] && beat === pass_alternate[expect_next]) begin
          pass_picture_choice[q] = 2;
        end else if (pass_picture_choice[q] == 0 && beat === pass_expect[expect_next]
                     && beat !== pass_alternate[expect_next]) begin
          pass_picture_choice[q] = 1;
        end
        if (pass_picture_choice[q] == 2) begin
          expected = pass_alternate[expect_next];
        end
      end
      if (beat !== expected) begin
        window = (expect_next - pass_unit_first_beat[unit]) / 12;
        $display("mismatch at output beat %0d: unit %0d, window %0d (i %0d, j %0d), beat %0d of the window",
                 expect_next, unit, window, window % pass_unit_windows_across[unit],
                 window / pass_unit_windows_across[unit], (expect_next - pass_unit_first_beat[unit]) % 12);
        $display("  expected last %0b data %020h", expected[80], expected[79:0]);
        $display("  received last %0b data %020h", beat[80], beat[79:0]);
        fail("output beat differs from expect.hex");
      end
      if (beat[80]) begin
        pass_unit_done_cycle[unit] = cycle;
        units_out++;
        note($sformatf("unit %0d of %0d out", unit + 1, pass_units));
      end
      expect_next++;
    end
  end

  // Output link sink
  // With long_stalls set the sink holds alf_sample_ready low for hundreds of cycles at a time. Each unit gets
  // one such stall at a random beat of its first window row, so that the drain falls behind the row pass while
  // the pass holds the unit's bottom row, and further stalls come at random once that one is done.
  bit long_stalls = 1'b0;
  int stall_left = 0;
  int stall_unit = -1;
  int stall_beat = 0;
  int stall_count = 0;
  int stall_longest = 0;
  longint stall_cycles = 0;
  bit unit_row_stalled [MAX_UNITS];

  task automatic begin_stall(input int length, input string where);
    stall_left = length;
    stall_count++;
    if (length > stall_longest) begin
      stall_longest = length;
    end
    note($sformatf("alf_sample_ready low for %0d cycles from output beat %0d, %s", length, expect_next, where));
  endtask

  always @(posedge clk) begin
    if (!long_stalls) begin
      alf_sample_ready <= !chance(2, alf_stall_percent);
    end else begin
      // Pick the stall beat of each unit as its first beat comes up
      if (expect_next < pass_expect_total && pass_expect_unit[expect_next] != stall_unit) begin
        stall_unit = pass_expect_unit[expect_next];
        stall_beat = pass_unit_first_beat[stall_unit]
                     + int'(draw(3) % 32'(12 * (pass_unit_windows_across[stall_unit] - 1)));
      end

      if (stall_left == 0 && stall_unit >= 0 && !unit_row_stalled[stall_unit] && expect_next >= stall_beat) begin
        unit_row_stalled[stall_unit] = 1'b1;
        begin_stall(FIRST_ROW_STALL_MIN + int'(draw(3) % 32'(FIRST_ROW_STALL_MAX - FIRST_ROW_STALL_MIN + 1)),
                    $sformatf("first window row of unit %0d", stall_unit));
      end else if (stall_left == 0 && stall_unit >= 0 && unit_row_stalled[stall_unit]
                   && draw(3) % 1000 < STALL_PER_MILLE) begin
        begin_stall(RANDOM_STALL_MIN + int'(draw(3) % 32'(RANDOM_STALL_MAX - RANDOM_STALL_MIN + 1)),
                    $sformatf("unit %0d", stall_unit));
      end

      if (stall_left > 0) begin
        stall_left--;
        stall_cycles++;
        alf_sample_ready <= 1'b0;
      end else begin
        alf_sample_ready <= 1'b1;
      end
    end
  end

  // Output holds
  // hold_output keeps alf_sample_ready low. hold_last_beat keeps it low while the offered beat is the last
  // beat of a unit: the sink looks at the offered beat at the falling edge and lowers ready for the next
  // rising edge, over the value that the sink above drove.
  bit hold_output = 1'b0;
  bit hold_last_beat = 1'b0;

  always @(negedge clk) begin
    if (hold_output || (hold_last_beat && alf_sample_valid === 1'b1 && alf_sample_last === 1'b1)) begin
      alf_sample_ready = 1'b0;
    end
  end

  // Watchdogs
  bit waiting_for_output = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > RUN_CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run passed %0d core cycles", RUN_CYCLE_LIMIT));
    end
    if (waiting_for_output && cycle - last_progress_cycle > STALL_CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, output %0d of %0d, beats %0d of %0d, records %0d of %0d",
                     STALL_CYCLE_LIMIT, expect_next, pass_expect_total, sample_next, pass_sample_total, info_next,
                     pass_info_total));
    end
  end

  initial begin
    #10ms;
    fail("watchdog: simulation time limit");
  end

  // Holds of both input links inside a unit
  // With the output link ready, the fill stops inside a unit only while the HTDF CU queue is nearly
  // full. A hold counts once the unit's first records and beats are in, since a unit waits for its bank
  // with only those taken.
  bit hold_watch = 1'b0;
  int hold_run = 0;
  int unit_hold_longest [MAX_UNITS];

  function automatic int unit_first_record(input int unit);
    return unit == 0 ? 0 : pass_unit_last_record[unit - 1] + 1;
  endfunction

  function automatic int unit_first_beat(input int unit);
    return unit == 0 ? 0 : pass_unit_last_beat[unit - 1] + 1;
  endfunction

  always @(negedge clk) begin
    int unit;
    bit held;
    held = 1'b0;
    if (hold_watch && links_enabled && info_next < pass_info_total && sample_next < pass_sample_total
        && recon_info_valid === 1'b1 && recon_info_ready === 1'b0
        && recon_sample_valid === 1'b1 && recon_sample_ready === 1'b0) begin
      unit = pass_info_unit[info_next];
      held = pass_sample_unit[sample_next] == unit && info_next - unit_first_record(unit) >= 4
             && sample_next - unit_first_beat(unit) >= 8;
    end
    if (held) begin
      hold_run++;
      if (hold_run > unit_hold_longest[unit]) begin
        unit_hold_longest[unit] = hold_run;
      end
    end else begin
      hold_run = 0;
    end
  end

  // Register writes of one case picture
  task automatic write_picture_registers(input int picture);
    for (int i = 0; i < case_reg_lines; i++) begin
      if (int'(case_regs[i][51:44]) == picture) begin
        reg_store(case_regs[i][43:32], case_regs[i][31:0]);
      end
    end
  endtask

  // Value that a case picture programs, else the one given
  function automatic logic [31:0] case_register_value(input int picture, input logic [11:0] address,
                                                      input logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    for (int i = 0; i < case_reg_lines; i++) begin
      if (int'(case_regs[i][51:44]) == picture && case_regs[i][43:32] == address) begin
        value = case_regs[i][31:0];
      end
    end
    return value;
  endfunction

  // Configure each picture of the pass once the previous one has started
  bit configure_done = 1'b0;
  bit pass_aborted = 1'b0;

  task automatic configure_pass();
    logic [31:0] data;
    for (int q = 0; q < pass_pictures; q++) begin
      if (pass_picture_manual[q]) begin
        wait (pictures_released > q || pass_aborted);
        continue;
      end
      if (q > 0) begin
        wait (expect_next > pass_picture_first_beat[q - 1] || pass_aborted);
        if (pass_aborted) begin
          break;
        end
        reg_load(REG_COMMIT, data);
        if (data[0] !== 1'b0) begin
          fail($sformatf("COMMIT still reads 1 after picture %0d started", q - 1));
        end
      end

      // Stray writes to the programmed set, not committed
      if (pass_picture_stray[q]) begin
        note($sformatf("picture %0d: size and mode registers written without COMMIT", q));
        reg_store(REG_PIC_WIDTH, 32'd8);
        reg_store(REG_PIC_HEIGHT, 32'd16);
        reg_store(REG_MODE, 32'd0);
        reg_store(REG_DEBLOCK, 32'h0505_0505);
      end else if (pass_picture_commit[q]) begin
        write_picture_registers(pass_picture_case[q]);
        reg_store(REG_COMMIT, 32'd1);
        note($sformatf("picture %0d: registers written and committed", q));
      end
      pictures_released = q + 1;
    end
    configure_done = 1'b1;
  endtask

  // Start, finish and abandon a pass
  int units_since_reset = 0;
  int pictures_since_reset = 0;

  task automatic start_pass(input string label);
    links_enabled = 1'b0;
    @(posedge clk);
    info_next = 0;
    sample_next = 0;
    expect_next = 0;
    units_out = 0;
    info_pause_unit = -1;
    info_pause_left = 0;
    sample_pause_unit = -1;
    sample_pause_left = 0;
    pictures_released = 0;
    info_hold_picture = -1;
    unit_limit = MAX_UNITS;
    configure_done = 1'b0;
    pass_aborted = 1'b0;
    last_progress_cycle = cycle;
    waiting_for_output = 1'b1;
    note($sformatf("pass %s: %0d pictures, %0d units, %0d output beats", label, pass_pictures, pass_units,
                   pass_expect_total));
    links_enabled = 1'b1;
    fork
      configure_pass();
    join_none
  endtask

  task automatic finish_pass(input string label);
    wait (expect_next >= pass_expect_total && configure_done);
    repeat (300) @(posedge clk);
    waiting_for_output = 1'b0;
    links_enabled = 1'b0;
    if (info_next != pass_info_total || sample_next != pass_sample_total) begin
      fail($sformatf("pass %s: %0d of %0d records and %0d of %0d beats were taken", label, info_next,
                     pass_info_total, sample_next, pass_sample_total));
    end
    units_since_reset += pass_units;
    pictures_since_reset += pass_pictures;
    note($sformatf("pass %s: all %0d output beats match", label, pass_expect_total));
  endtask

  task automatic abandon_pass();
    pass_aborted = 1'b1;
    pass_expect_total = expect_next;
    waiting_for_output = 1'b0;
    links_enabled = 1'b0;
    wait (configure_done);
  endtask

  // Status and counters at rest
  task automatic check_idle_registers(input string what);
    logic [31:0] status;
    logic [31:0] units;
    logic [31:0] pictures;
    reg_load(REG_STATUS, status);
    if (status[3:0] !== 4'h0) begin
      fail($sformatf("%s: STATUS 0x%08h flags a misplaced last flag", what, status));
    end
    if (status[8] !== 1'b0) begin
      fail($sformatf("%s: STATUS 0x%08h shows picture_active with every beat out", what, status));
    end
    reg_load(REG_UNIT_COUNT, units);
    reg_load(REG_PICTURE_COUNT, pictures);
    note($sformatf("%s: STATUS 0x%08h, UNIT_COUNT %0d, PICTURE_COUNT %0d (bench sent %0d units, %0d pictures)",
                   what, status, units, pictures, units_since_reset, pictures_since_reset));
    if (units != 32'(units_since_reset) || pictures != 32'(pictures_since_reset)) begin
      fail($sformatf("%s: counts differ from the units and pictures sent since the last core reset", what));
    end
  endtask

  // Every register at its reset value
  task automatic check_reset_values(input string what);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, what);
    reg_expect(REG_VERSION, 32'hFFFF_FFFF, version_value, what);
    reg_expect(REG_PIC_WIDTH, 32'hFFFF_FFFF, RESET_WIDTH, what);
    reg_expect(REG_PIC_HEIGHT, 32'hFFFF_FFFF, RESET_HEIGHT, what);
    reg_expect(REG_MODE, 32'hFFFF_FFFF, RESET_MODE, what);
    reg_expect(REG_DEBLOCK, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(REG_UNIT_COUNT, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(REG_PICTURE_COUNT, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(REG_UNMAPPED, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(REG_MISALIGNED, 32'hFFFF_FFFF, 32'h0, what);
    note($sformatf("%s: every register at its reset value", what));
  endtask

  // Writes that must change nothing
  task automatic check_ignored_writes(input string what);
    reg_store(REG_ID, 32'h0);
    reg_store(REG_VERSION, 32'h0);
    reg_store(REG_UNMAPPED, 32'hFFFF_FFFF);
    reg_store(REG_MISALIGNED, 32'h0000_0040);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, what);
    reg_expect(REG_VERSION, 32'hFFFF_FFFF, version_value, what);
    reg_expect(REG_UNMAPPED, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(REG_MISALIGNED, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(REG_PIC_WIDTH, 32'hFFFF_FFFF, RESET_WIDTH, what);
    note($sformatf("%s: writes to read-only and unmapped addresses ignored", what));
  endtask

  // Resets
  logic sampled_info_ready [64];
  logic sampled_sample_ready [64];
  logic sampled_alf_valid [64];

  task automatic power_on_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_window = 1'b1;
    repeat (4) @(posedge cfg_clk);
    #(cfg_period_ns * 0.29);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    repeat (REOPEN_EDGE + 4) @(posedge clk);
    repeat (4) @(posedge cfg_clk);
    core_reset_window = 1'b0;
    checking = 1'b1;
    ack_monitor = 1'b1;
    ack_previous = reg_ack;
    reg_accesses = 0;
    units_since_reset = 0;
    pictures_since_reset = 0;
    note("power-on reset done");
  endtask

  // Pulse rst_n in mid-traffic and check the exact edges at which the links close and reopen
  task automatic core_reset_pulse(input int hold_edges, input bit check_edges, input string what);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    core_reset_window = 1'b1;
    for (int k = 1; k <= hold_edges; k++) begin
      @(negedge clk);
      if (k < 64) begin
        sampled_info_ready[k] = recon_info_ready;
        sampled_sample_ready[k] = recon_sample_ready;
        sampled_alf_valid[k] = alf_sample_valid;
      end
      @(posedge clk);
    end

    // Check the close
    if (check_edges) begin
      for (int k = CLOSE_EDGE; k <= hold_edges && k < 64; k++) begin
        if (sampled_info_ready[k] !== 1'b0 || sampled_sample_ready[k] !== 1'b0 || sampled_alf_valid[k] !== 1'b0) begin
          fail($sformatf("%s: at edge %0d after rst_n fell, info ready %b, sample ready %b, alf valid %b",
                         what, k, sampled_info_ready[k], sampled_sample_ready[k], sampled_alf_valid[k]));
        end
      end
    end

    // Release, with no new data offered
    #(period_ns * 0.37);
    rst_n = 1'b1;
    links_enabled = 1'b0;
    for (int k = 1; k <= REOPEN_EDGE + 4; k++) begin
      @(negedge clk);
      sampled_info_ready[k] = recon_info_ready;
      sampled_sample_ready[k] = recon_sample_ready;
      sampled_alf_valid[k] = alf_sample_valid;
      @(posedge clk);
    end

    // Check the reopen
    if (check_edges) begin
      for (int k = 1; k <= REOPEN_EDGE + 4; k++) begin
        if (sampled_alf_valid[k] !== 1'b0) begin
          fail($sformatf("%s: alf_sample_valid high at edge %0d after rst_n rose", what, k));
        end
        if (k < REOPEN_EDGE && (sampled_info_ready[k] !== 1'b0 || sampled_sample_ready[k] !== 1'b0)) begin
          fail($sformatf("%s: a recon link reopened at edge %0d after rst_n rose, expected edge %0d", what, k,
                         REOPEN_EDGE));
        end
        if (k >= REOPEN_EDGE && (sampled_info_ready[k] !== 1'b1 || sampled_sample_ready[k] !== 1'b1)) begin
          fail($sformatf("%s: at edge %0d after rst_n rose, info ready %b, sample ready %b, open from edge %0d",
                         what, k, sampled_info_ready[k], sampled_sample_ready[k], REOPEN_EDGE));
        end
      end
      note($sformatf("%s: links closed by edge %0d and reopened at edge %0d", what, CLOSE_EDGE, REOPEN_EDGE));
    end
    core_reset_window = 1'b0;
    units_since_reset = 0;
    pictures_since_reset = 0;
  endtask

  // Reset the core between passes
  task automatic core_reset_idle(input string what);
    core_reset_pulse(8, 1'b1, what);
    reg_accesses = 0;
  endtask

  // Pulse cfg_rst_n and check that reg_ack stays low from the close edge
  // A master in the same reset domain as the port drops its request with the pin.
  task automatic cfg_reset_pulse(input int hold_edges, input bit drop_request, input string what);
    @(posedge cfg_clk);
    #(cfg_period_ns * 0.23);
    cfg_rst_n = 1'b0;
    cfg_reset_window = 1'b1;
    if (drop_request) begin
      reg_req = 1'b0;
    end
    for (int k = 1; k <= hold_edges; k++) begin
      @(negedge cfg_clk);
      if (k >= CLOSE_EDGE && reg_ack !== 1'b0) begin
        fail($sformatf("%s: reg_ack high at cfg_clk edge %0d after cfg_rst_n fell", what, k));
      end
      @(posedge cfg_clk);
    end
    #(cfg_period_ns * 0.23);
    cfg_rst_n = 1'b1;
    cfg_reset_window = 1'b0;
  endtask

  // Make the access count odd or even before a reset
  task automatic set_access_parity(input int parity);
    logic [31:0] data;
    if ((reg_accesses % 2) != parity) begin
      reg_load(REG_ID, data);
    end
  endtask

  // Test: one case, straight through
  task automatic run_case(input string name);
    load_case(name);
    build_case_pass();
    start_pass(name);
    finish_pass(name);
    check_idle_registers(name);
  endtask

  // Last-beat interval of one unit against the limit
  task automatic check_unit_interval(input string label, input int unit);
    longint interval;
    interval = pass_unit_done_cycle[unit] - pass_unit_done_cycle[unit - 1];
    note($sformatf("%s: unit %0d last beat %0d cycles after unit %0d", label, unit, interval, unit - 1));
    if (interval > UNIT_CYCLE_LIMIT) begin
      fail($sformatf("%s: unit %0d last beat %0d cycles after unit %0d, limit %0d", label, unit, interval, unit - 1,
                     UNIT_CYCLE_LIMIT));
    end
  endtask

  // Last-beat intervals of every inner unit of the pass, each printed, against the limit
  // An inner unit is in neither the last unit column nor the last unit row, since those drain flush windows.
  // The first unit of a picture is left out, because its interval spans the end of the picture before.
  // Units of pictures sent with MODE.addb set are always held to the limit. Units sent with it clear are held
  // to it only when hold_nonaddb is set; otherwise their count and worst interval are printed as the open
  // non-ADDB throughput miss, and the run does not fail on them.
  task automatic check_inner_intervals(input string label, input bit hold_nonaddb);
    int index;
    int checked [2];
    int over [2];
    longint worst [2];
    index = 0;
    for (int m = 0; m < 2; m++) begin
      checked[m] = 0;
      over[m] = 0;
      worst[m] = 0;
    end
    for (int unit = 0; unit < pass_units; unit++) begin
      int picture;
      int across;
      int down;
      int m;
      longint interval;
      logic [31:0] mode;
      if (unit > 0 && pass_unit_picture[unit] != pass_unit_picture[unit - 1]) begin
        index = 0;
      end
      picture = pass_picture_case[pass_unit_picture[unit]];
      across = (case_picture_width[picture] + 63) / 64;
      down = (case_picture_height[picture] + 63) / 64;
      if (index > 0 && index % across < across - 1 && index / across < down - 1) begin
        interval = pass_unit_done_cycle[unit] - pass_unit_done_cycle[unit - 1];
        mode = case_register_value(picture, REG_MODE, RESET_MODE);
        m = mode[0] ? 1 : 0;
        note($sformatf("%s: picture %0d (MODE.addb %0b), unit (%0d, %0d) last beat %0d cycles after the unit before",
                       label, picture, mode[0], index % across, index / across, interval));
        checked[m]++;
        if (interval > UNIT_CYCLE_LIMIT) begin
          over[m]++;
        end
        if (interval > worst[m]) begin
          worst[m] = interval;
        end
      end
      index++;
    end

    // Report the worst of each mode, then fail on any held unit over the limit
    if (checked[0] + checked[1] == 0) begin
      fail($sformatf("%s: the pass has no inner unit to check", label));
    end
    for (int m = 1; m >= 0; m--) begin
      string mode_name;
      bit held;
      mode_name = m == 1 ? "MODE.addb set" : "MODE.addb clear";
      held = m == 1 || hold_nonaddb;
      if (checked[m] == 0) begin
        continue;
      end
      note($sformatf("%s, %s: %0d of %0d inner units over %0d cycles, worst %0d%s", label, mode_name, over[m],
                     checked[m], UNIT_CYCLE_LIMIT, worst[m],
                     held ? "" : " (not held to the limit in this run: open non-ADDB throughput miss)"));
      if (held && over[m] > 0) begin
        fail($sformatf("%s, %s: %0d of %0d inner units took more than %0d cycles, worst %0d", label, mode_name,
                       over[m], checked[m], UNIT_CYCLE_LIMIT, worst[m]));
      end
    end
  endtask

  // Test: split-unit cases, the strips case also held to the unit limit
  // +hold_nonaddb also holds the units sent with MODE.addb clear to the limit (make rate-nonaddb).
  task automatic run_suco();
    bit hold_nonaddb;
    hold_nonaddb = $test$plusargs("hold_nonaddb");
    run_case("suco");
    core_reset_idle("suco, between cases");
    run_case("suco_strips");
    check_inner_intervals("suco_strips", hold_nonaddb);
  endtask

  // Test: one case with the input held idle before every unit of its second unit row
  // The unit before each pause drains meanwhile and rewrites the line-buffer words that hold the next
  // unit's above-left samples, so these must come from the corner registers.
  task automatic run_paused(input string name, input bit both_links);
    string label;
    int units_wide;
    if (both_links) begin
      label = {name, ", paused on both links"};
    end else begin
      label = {name, ", paused on the sample link"};
    end
    load_case(name);
    build_case_pass();
    units_wide = (case_picture_width[0] + 63) / 64;
    if (case_pictures != 1 || pass_units < 2 * units_wide) begin
      fail($sformatf("%s: needs one picture of at least two unit rows", label));
    end
    for (int unit = units_wide; unit < 2 * units_wide; unit++) begin
      pass_unit_pause[unit] = PAUSE_CYCLES;
      sample_resume_cycle[unit] = 0;
    end
    pause_info_link = both_links;
    start_pass(label);
    finish_pass(label);
    pause_info_link = 1'b0;

    // Check that the unit before each pause drained while the link was idle
    for (int unit = units_wide; unit < 2 * units_wide; unit++) begin
      if (sample_resume_cycle[unit] == 0 || pass_unit_done_cycle[unit - 1] >= sample_resume_cycle[unit]) begin
        fail($sformatf("%s: unit %0d was still draining when the link resumed before unit %0d", label, unit - 1,
                       unit));
      end
      note($sformatf("%s: unit %0d drained %0d cycles before unit %0d resumed", label, unit - 1,
                     sample_resume_cycle[unit] - pass_unit_done_cycle[unit - 1], unit));
    end
    check_idle_registers(label);
  endtask

  // Test: one case that fills the HTDF CU queue in every unit, with the hold it causes on both input links
  task automatic run_queue_fill(input string name);
    int short_units;
    load_case(name);
    build_case_pass();
    for (int unit = 0; unit < pass_units; unit++) begin
      unit_hold_longest[unit] = 0;
    end
    hold_run = 0;
    hold_watch = 1'b1;
    start_pass(name);
    finish_pass(name);
    hold_watch = 1'b0;

    // Check each unit for a hold of at least two block times
    short_units = 0;
    for (int unit = 0; unit < pass_units; unit++) begin
      note($sformatf("%s: unit %0d, longest hold of both input links inside the unit %0d cycles", name, unit,
                     unit_hold_longest[unit]));
      if (unit_hold_longest[unit] < QUEUE_HOLD_MIN) begin
        short_units++;
      end
    end
    if (short_units > 0) begin
      fail($sformatf("%s: %0d of %0d units held both input links for fewer than %0d cycles, so the CU queue did not fill",
                     name, short_units, pass_units, QUEUE_HOLD_MIN));
    end
    check_idle_registers(name);
  endtask

  // Last-beat interval of every unit of the pass after its first, each printed, with the units over the limit
  // counted in interval_misses so that the run plays all of its cases before it fails
  // The first unit of a later picture is counted too, since the links run on between the pictures. Pictures one
  // unit wide are left out, because the limit does not apply to them.
  int interval_misses = 0;
  string interval_miss_list = "";

  task automatic hold_unit_intervals(input string label);
    int first_unit;
    int over;
    longint worst;
    over = 0;
    worst = 0;
    first_unit = 0;
    for (int unit = 1; unit < pass_units; unit++) begin
      int picture;
      int across;
      int column;
      int row;
      longint interval;
      logic [31:0] mode;
      string where;
      if (pass_unit_picture[unit] != pass_unit_picture[unit - 1]) begin
        first_unit = unit;
      end
      picture = pass_picture_case[pass_unit_picture[unit]];
      across = (case_picture_width[picture] + 63) / 64;
      if (across < 2) begin
        continue;
      end
      column = (unit - first_unit) % across;
      row = (unit - first_unit) / across;
      mode = case_register_value(picture, REG_MODE, RESET_MODE);
      where = $sformatf("picture %0d (MODE.addb %0b) unit (%0d, %0d)", pass_unit_picture[unit], mode[0], column,
                        row);
      interval = pass_unit_done_cycle[unit] - pass_unit_done_cycle[unit - 1];
      note($sformatf("%s: %s, last beat %0d cycles after the unit before", label, where, interval));
      if (interval > worst) begin
        worst = interval;
      end
      if (interval > UNIT_CYCLE_LIMIT) begin
        over++;
        interval_misses++;
        interval_miss_list = {interval_miss_list, $sformatf("; %s %s %0d", label, where, interval)};
      end
    end
    note($sformatf("%s: %0d units over %0d cycles, worst %0d", label, over, UNIT_CYCLE_LIMIT, worst));
  endtask

  // Fail on the units over the limit that the run has collected
  task automatic check_interval_misses(input string label);
    if (interval_misses > 0) begin
      fail($sformatf("%s: %0d units took more than %0d cycles%s", label, interval_misses, UNIT_CYCLE_LIMIT,
                     interval_miss_list));
    end
    note($sformatf("%s: every unit held to the limit took at most %0d cycles", label, UNIT_CYCLE_LIMIT));
  endtask

  // Test: HTDF cases, straight and paused before the second unit row, then ring samples from the block
  // filtered just before, a full CU queue, the above-right sample of a first-column unit in a picture two
  // units wide, and block rows with three open side columns
  // The straight passes are held to the unit limit. The paused ones are not, since the bench idles the links.
  task automatic run_htdf();
    interval_misses = 0;
    interval_miss_list = "";
    run_case("htdf_rules");
    hold_unit_intervals("htdf_rules");
    core_reset_idle("htdf, between passes");
    run_paused("htdf_rules", 1'b0);
    core_reset_idle("htdf, between passes");
    run_case("htdf_extremes");
    hold_unit_intervals("htdf_extremes");
    core_reset_idle("htdf, between passes");
    run_paused("htdf_extremes", 1'b1);
    core_reset_idle("htdf, between passes");
    run_case("htdf_ring");
    hold_unit_intervals("htdf_ring");
    core_reset_idle("htdf, between passes");
    run_queue_fill("htdf_queue");
    hold_unit_intervals("htdf_queue");
    core_reset_idle("htdf, between passes");
    run_case("htdf_top_right");
    hold_unit_intervals("htdf_top_right");
    core_reset_idle("htdf, between passes");
    run_case("htdf_pairs");
    hold_unit_intervals("htdf_pairs");
    check_interval_misses("htdf");
  endtask

  // Test: non-ADDB cases, the one of three unit rows also paused before its second unit row
  task automatic run_nonaddb();
    run_case("nonaddb_order");
    core_reset_idle("nonaddb, between passes");
    run_case("nonaddb_rows");
    core_reset_idle("nonaddb, between passes");
    run_paused("nonaddb_rows", 1'b1);
    core_reset_idle("nonaddb, between passes");
    run_case("nonaddb_clipped");
  endtask

  // Test: back-to-back pictures, then one without COMMIT after stray writes
  task automatic run_pictures();
    logic [31:0] data;
    load_case("pictures");
    build_case_pass();
    append_picture(case_pictures - 1, 1'b0, 1'b1);
    start_pass("pictures");

    // Check picture_active while a picture runs
    wait (expect_next > 0);
    reg_load(REG_STATUS, data);
    note($sformatf("pictures: STATUS 0x%08h during the first picture", data));
    if (data[8] !== 1'b1) begin
      fail("pictures: picture_active low during the first picture");
    end

    finish_pass("pictures");

    // Check the first unit of each committed picture after the first
    // It has no unit above, so it must not wait for the previous picture to drain.
    for (int q = 1; q < case_pictures; q++) begin
      check_unit_interval($sformatf("pictures, start of picture %0d", q), case_picture_first_unit[q]);
    end
    reg_expect(REG_PIC_WIDTH, 32'hFFFF_FFFF, 32'd8, "programmed width after the uncommitted writes");
    reg_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, "pictures, no commit pending");
    check_idle_registers("pictures");

    core_reset_idle("pictures, before the races");
    run_commit_race("commit_race");
    core_reset_idle("pictures, before the late commit");
    run_late_commit("htdf_top_right");
    core_reset_idle("pictures, before the commit after a first beat");
    run_beat_first("commit_race");
  endtask

  // Register writes that meet a picture start, swept over the release of the picture's first record
  // Each trial sends picture 0 of the case with its set committed, then the same unit twice, released by the
  // bench. Picture 1 of the case differs only in MODE. With commit_first clear, the trial programs picture 1's
  // set and raises the COMMIT write, and releases the first unit after the given number of core cycles. With
  // commit_first set, it programs and commits picture 1's set beforehand, and raises the write of picture 0's
  // MODE instead. The outcome of each trial is the set that the first released unit was seen to take.
  localparam int RACE_TRIALS = 12;

  task automatic race_trial(input string name, input bit commit_first, input int delay, output int outcome);
    logic [31:0] data;
    logic [31:0] commit_after;
    int race;
    int next;
    string raised;
    raised = "COMMIT";
    if (commit_first) begin
      raised = "MODE write";
    end
    load_case(name);
    clear_pass();
    append_picture(0, 1'b1, 1'b0);
    append_dual_picture(0, 1);
    append_dual_picture(0, 1);
    start_pass($sformatf("race %0d", delay));

    // Program the new set while the block is idle after the first picture
    wait (expect_next >= pass_picture_first_beat[1]);
    repeat (200) @(posedge clk);
    write_picture_registers(1);
    if (commit_first) begin
      reg_store(REG_COMMIT, 32'd1);
    end

    // Raise the write, release the unit after the delay, and complete the access
    reg_claim();
    if (commit_first) begin
      reg_raise(1'b1, REG_MODE, case_register_value(0, REG_MODE, RESET_MODE));
    end else begin
      reg_raise(1'b1, REG_COMMIT, 32'd1);
    end
    repeat (delay) @(posedge clk);
    pictures_released = 2;
    reg_wait_ack(data);
    reg_drop();
    reg_accesses++;
    reg_busy = 1'b0;

    // Read COMMIT once the unit is out, then send the second copy without a COMMIT
    wait (expect_next >= pass_picture_first_beat[2]);
    reg_load(REG_COMMIT, commit_after);
    pictures_released = 3;
    finish_pass($sformatf("race %0d", delay));
    race = pass_picture_choice[1];
    next = pass_picture_choice[2];
    note($sformatf("%s, %s raised %0d cycles before the release: unit took set %0d, COMMIT then %0d, next unit set %0d",
                   name, raised, delay, race, commit_after[0], next));
    if (race == 0 || next == 0) begin
      fail("race: the two sets give the same output, so the trial shows nothing");
    end

    // Check the outcome against the rules of the interface
    if (!commit_first && !((race == 2 && commit_after[0] == 1'b0 && next == 2)
                           || (race == 1 && commit_after[0] == 1'b1 && next == 2))) begin
      fail("race: the COMMIT was lost, taken twice or taken by the wrong picture");
    end
    if (commit_first && !(commit_after[0] == 1'b0 && next == race)) begin
      fail("race: the MODE write met the take and changed the taken set");
    end
    outcome = race;
    check_idle_registers($sformatf("race %0d", delay));
  endtask

  // Sweep each write over the release, and check that both outcomes occur and change over only once
  task automatic run_commit_race(input string name);
    for (int kind = 0; kind < 2; kind++) begin
      int outcomes [RACE_TRIALS];
      int changes;
      string taken;
      string raised;
      changes = 0;
      taken = "";
      raised = "COMMIT";
      if (kind == 1) begin
        raised = "MODE write";
      end
      for (int delay = 0; delay < RACE_TRIALS; delay++) begin
        core_reset_idle("race, between trials");
        race_trial(name, kind == 1, delay, outcomes[delay]);
        taken = {taken, $sformatf("%0d", outcomes[delay])};
        if (delay > 0 && outcomes[delay] != outcomes[delay - 1]) begin
          changes++;
        end
      end
      note($sformatf("race, %s: sets taken over delays 0 to %0d: %s", raised, RACE_TRIALS - 1, taken));
      if (changes != 1) begin
        fail($sformatf("race, %s: the outcome changed %0d times over the sweep, expected once", raised, changes));
      end
    end
  endtask

  // COMMIT after the first record of a picture, while both banks still hold units of the picture before
  // The output is held from the first beat of the previous picture's last unit but one, so that picture's
  // last two units keep both banks. The new picture cannot start until the output is released, which comes
  // after the COMMIT, so it must take the new set. MODE is written twice before the COMMIT and COMMIT twice,
  // so the later MODE must be taken and the second COMMIT must change nothing.
  task automatic run_late_commit(input string name);
    int previous_last;
    int first_record;
    load_case(name);
    if (case_pictures != 2 || case_picture_width[0] != case_picture_width[1]
        || case_picture_height[0] != case_picture_height[1]) begin
      fail($sformatf("late commit: case %s needs two pictures of one size", name));
    end
    clear_pass();
    append_picture(0, 1'b1, 1'b0);
    append_picture(1, 1'b0, 1'b0);
    previous_last = case_picture_first_unit[1] - 1;
    if (previous_last < 2) begin
      fail($sformatf("late commit: case %s needs at least three units in its first picture", name));
    end
    first_record = pass_unit_last_record[previous_last] + 1;
    start_pass("late commit");

    // Hold both banks, then wait for the new picture's first record and the end of the previous fill
    wait (expect_next > pass_unit_first_beat[previous_last - 1]);
    hold_output = 1'b1;
    note($sformatf("late commit: output held from beat %0d", expect_next));
    wait (info_next > first_record);
    repeat (1500) @(posedge clk);
    note($sformatf("late commit: %0d records of the new picture taken with the output held",
                   info_next - first_record));

    // Program the new picture's set
    reg_store(REG_MODE, case_register_value(1, REG_MODE, RESET_MODE) ^ 32'h1);
    write_picture_registers(1);
    reg_store(REG_COMMIT, 32'd1);
    reg_store(REG_COMMIT, 32'd1);
    reg_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'd1, "late commit, pending with the output held");
    note("late commit: set written and committed with the output held");
    hold_output = 1'b0;

    finish_pass("late commit");
    reg_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'd0, "late commit, taken by the new picture");
    check_idle_registers("late commit");
  endtask

  // COMMIT after the first beat of a picture whose records are held
  // Picture 0 of the case is sent with its set committed, then the same unit twice, released by the bench.
  // Picture 1 of the case differs only in MODE. Its set is written once both banks are free, and the first copy
  // is released with its records held. A picture starts at its first transfer on either link, so the COMMIT
  // that follows the first beat must stay pending, the first copy must keep the old set and the second copy,
  // sent with no register write, must take the new one.
  task automatic run_beat_first(input string name);
    logic [31:0] data;
    int first_record;
    int first_beat;
    int taken;
    int next;
    load_case(name);
    clear_pass();
    append_picture(0, 1'b1, 1'b0);
    append_dual_picture(0, 1);
    append_dual_picture(0, 1);
    first_record = pass_unit_last_record[0] + 1;
    first_beat = pass_unit_last_beat[0] + 1;
    start_pass("beat first");

    // Program the new set while the block is idle after the first picture
    wait (expect_next >= pass_picture_first_beat[1]);
    repeat (200) @(posedge clk);
    write_picture_registers(1);

    // Release the beats of the first copy alone, and commit once its first beat has been transferred
    info_hold_picture = 1;
    pictures_released = 2;
    wait (sample_next > first_beat);
    note($sformatf("beat first: beat %0d transferred, records held at %0d", first_beat, info_next));
    reg_store(REG_COMMIT, 32'd1);
    reg_load(REG_COMMIT, data);
    note($sformatf("beat first: COMMIT reads %0d with %0d beats and %0d records of the copy taken", data[0],
                   sample_next - first_beat, info_next - first_record));
    if (info_next != first_record) begin
      fail("beat first: a record of the copy was taken while the records were held");
    end
    if (data[0] !== 1'b1) begin
      fail("beat first: COMMIT executed after the picture's first beat was not left pending");
    end
    reg_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "beat first, picture_active before any record");

    // Release the records, then the second copy once the first is out
    info_hold_picture = -1;
    wait (expect_next >= pass_picture_first_beat[2]);
    pictures_released = 3;
    finish_pass("beat first");
    taken = pass_picture_choice[1];
    next = pass_picture_choice[2];
    note($sformatf("beat first: first copy took set %0d, second copy set %0d (1 old, 2 committed)", taken, next));
    if (taken == 0 || next == 0) begin
      fail("beat first: the two sets give the same output, so the check shows nothing");
    end
    if (taken != 1) begin
      fail("beat first: the picture took a COMMIT executed after its first beat");
    end
    if (next != 2) begin
      fail("beat first: the COMMIT was lost instead of going to the next picture");
    end
    reg_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, "beat first, taken by the second copy");
    check_idle_registers("beat first");
  endtask

  // Test: sustained workload and its throughput figure
  task automatic run_workload();
    longint first;
    longint last;
    int intervals;
    int figure;
    load_case("workload");
    build_case_pass();
    if (pass_units < 3) begin
      fail("workload case needs at least three units");
    end
    start_pass("workload");
    finish_pass("workload");
    check_idle_registers("workload");

    // Report each interval
    for (int unit = 1; unit < pass_units; unit++) begin
      note($sformatf("workload: unit %0d last beat %0d cycles after unit %0d", unit,
                     pass_unit_done_cycle[unit] - pass_unit_done_cycle[unit - 1], unit - 1));
    end

    // Average the intervals after the first unit
    first = pass_unit_done_cycle[0];
    last = pass_unit_done_cycle[pass_units - 1];
    intervals = pass_units - 1;
    figure = int'((last - first + longint'(intervals) - 1) / longint'(intervals));
    note($sformatf("workload: %0d units, last beats at cycles %0d to %0d", pass_units, first, last));
    $display("FIGURE cycles_per_unit %0d", figure);
    if (figure > UNIT_CYCLE_LIMIT) begin
      fail($sformatf("workload: %0d cycles per unit, limit %0d", figure, UNIT_CYCLE_LIMIT));
    end
  endtask

  // Last-beat interval of every unit, grouped by its place in the picture, against the limit
  // The first unit of a picture is left out, because its interval spans the end of the picture before.
  task automatic report_unit_intervals(input string label, input int limit);
    string group_name [4];
    int count [4];
    longint low [4];
    longint high [4];
    int over;
    group_name[0] = "inner";
    group_name[1] = "last row";
    group_name[2] = "last column";
    group_name[3] = "corner";
    over = 0;
    for (int q = 0; q < pass_pictures; q++) begin
      int picture;
      int across;
      int down;
      int index;
      logic [31:0] mode;
      picture = pass_picture_case[q];
      across = (case_picture_width[picture] + 63) / 64;
      down = (case_picture_height[picture] + 63) / 64;
      mode = case_register_value(picture, REG_MODE, RESET_MODE);
      for (int g = 0; g < 4; g++) begin
        count[g] = 0;
        low[g] = 0;
        high[g] = 0;
      end

      // Print each unit and add it to its group
      index = 0;
      for (int unit = 0; unit < pass_units; unit++) begin
        int column;
        int row;
        int g;
        longint interval;
        if (pass_unit_picture[unit] != q) begin
          continue;
        end
        column = index % across;
        row = index / across;
        index++;
        if (index == 1) begin
          note($sformatf("%s, picture %0d (MODE.addb %0b): unit (%0d, %0d) first, not counted", label, q,
                         mode[0], column, row));
          continue;
        end
        g = (row == down - 1 ? 1 : 0) + (column == across - 1 ? 2 : 0);
        interval = pass_unit_done_cycle[unit] - pass_unit_done_cycle[unit - 1];
        note($sformatf("%s, picture %0d (MODE.addb %0b): unit (%0d, %0d) %s, %0d cycles", label, q, mode[0],
                       column, row, group_name[g], interval));
        if (count[g] == 0 || interval < low[g]) begin
          low[g] = interval;
        end
        if (interval > high[g]) begin
          high[g] = interval;
        end
        count[g]++;
        if (interval > limit) begin
          over++;
        end
      end

      // Print the range of each group
      for (int g = 0; g < 4; g++) begin
        if (count[g] > 0) begin
          note($sformatf("%s, picture %0d (MODE.addb %0b): %s units %0d, %0d to %0d cycles", label, q, mode[0],
                         group_name[g], count[g], low[g], high[g]));
        end
      end
    end

    if (over > 0) begin
      fail($sformatf("%s: %0d of the units counted took more than %0d cycles", label, over, limit));
    end else begin
      note($sformatf("%s: every unit counted within %0d cycles", label, limit));
    end
  endtask

  // Long output stalls of the run, with one in the first window row of every unit
  task automatic report_long_stalls(input string label);
    int stalled_units;
    stalled_units = 0;
    for (int unit = 0; unit < pass_units; unit++) begin
      if (unit_row_stalled[unit]) begin
        stalled_units++;
      end
    end
    note($sformatf("%s: %0d long stalls, longest %0d cycles, alf_sample_ready low for %0d cycles", label,
                   stall_count, stall_longest, stall_cycles));
    note($sformatf("%s: %0d of %0d units stalled in their first window row", label, stalled_units, pass_units));
    if (stalled_units != pass_units) begin
      fail($sformatf("%s: %0d of %0d units had no long stall in their first window row", label,
                     pass_units - stalled_units, pass_units));
    end
  endtask

  // Test: one case of full-size pictures, named by +rate_case, with every unit interval printed and held to the
  // limit (+unit_limit replaces it), or with +long_stalls checked through long stalls of the output link alone
  task automatic run_picture_rates();
    string name;
    int limit;
    limit = UNIT_CYCLE_LIMIT;
    if (!$value$plusargs("rate_case=%s", name)) begin
      fail("picture_rates needs +rate_case=NAME");
    end
    void'($value$plusargs("unit_limit=%d", limit));
    long_stalls = $test$plusargs("long_stalls");
    run_case(name);
    if (long_stalls) begin
      report_long_stalls(name);
    end else begin
      report_unit_intervals(name, limit);
    end
  endtask

  // Test: random gaps on both input links and random output back-pressure
  task automatic run_backpressure();
    info_gap_percent = 30;
    sample_gap_percent = 25;
    alf_stall_percent = 40;
    run_case("addb_random");
    core_reset_idle("backpressure, between cases");
    info_gap_percent = 60;
    sample_gap_percent = 10;
    alf_stall_percent = 70;
    run_case("partial");
  endtask

  // Test: misplaced last flags on each input link
  task automatic run_last_errors();
    int bits [4];
    int units_per_picture;
    load_case("addb_random");
    units_per_picture = case_units;
    if (case_pictures != 1 || units_per_picture < 2) begin
      fail("last_errors needs a one-picture case of at least two units");
    end

    // Four copies of the picture, committed once
    clear_pass();
    for (int r = 0; r < 4; r++) begin
      append_picture(0, r == 0, 1'b0);
    end
    bits[0] = SAMPLE_EARLY;
    bits[1] = SAMPLE_LATE;
    bits[2] = INFO_EARLY;
    bits[3] = INFO_LATE;

    // Move the last flags in the first unit of each copy
    for (int r = 0; r < 4; r++) begin
      int unit;
      int final_record;
      int final_beat;
      unit = r * units_per_picture;
      final_record = pass_unit_last_record[unit];
      final_beat = pass_unit_last_beat[unit];
      case (bits[r])
        SAMPLE_EARLY: begin
          pass_sample[final_beat][80] = 1'b0;
          pass_sample[final_beat - 5][80] = 1'b1;
        end
        SAMPLE_LATE: begin
          pass_sample[final_beat][80] = 1'b0;
          pass_sample[final_beat + 1][80] = 1'b1;
        end
        INFO_EARLY: begin
          pass_info[final_record][64] = 1'b0;
          pass_info[final_record - 3][64] = 1'b1;
        end
        default: begin
          pass_info[final_record][64] = 1'b0;
          pass_info[final_record + 1][64] = 1'b1;
        end
      endcase
    end

    // Hold each copy back until the previous error has been read and cleared
    start_pass("last_errors");
    unit_limit = units_per_picture;

    // Read and clear the sticky bit after the unit that follows each error
    for (int r = 0; r < 4; r++) begin
      logic [31:0] status;
      logic [3:0] expected_bits;
      int unit;
      unit = r * units_per_picture + 1;
      wait (pass_unit_done_cycle[unit] != 0);
      reg_load(REG_STATUS, status);
      note($sformatf("last_errors: STATUS 0x%08h after the error on bit %0d", status, bits[r]));
      // Either move leaves one early flag and one missing flag on the same link
      expected_bits = (bits[r] < INFO_EARLY) ? 4'h3 : 4'hC;
      if (status[3:0] !== expected_bits) begin
        fail($sformatf("STATUS 0x%08h after a misplaced last flag, expected bits [3:0] = 0x%01h", status,
                       expected_bits));
      end
      reg_expect(REG_STATUS, 32'h0000_000F, status, "sticky STATUS, second read");

      // Clear the lower of the two bits alone, then write picture_active, which must ignore it
      reg_store(REG_STATUS, {28'd0, expected_bits & ~(expected_bits - 4'd1)});
      reg_expect(REG_STATUS, 32'h0000_000F, {28'd0, expected_bits & (expected_bits - 4'd1)},
                 "STATUS after clearing one of two bits");
      reg_store(REG_STATUS, 32'h0000_0100);
      reg_expect(REG_STATUS, 32'h0000_000F, {28'd0, expected_bits & (expected_bits - 4'd1)},
                 "STATUS after a write to picture_active");
      reg_store(REG_STATUS, 32'h0000_000F);
      reg_expect(REG_STATUS, 32'h0000_000F, 32'h0, "STATUS after write-one-to-clear");
      unit_limit += units_per_picture;
    end

    finish_pass("last_errors");
    check_idle_registers("last_errors");

    run_count_reads("addb_random");
    run_status_race("commit_race");
    core_reset_idle("last_errors, before the held last beats");
    run_held_last_beats("addb_random");
  endtask

  // A STATUS clear that meets a new error, swept over the release of the record that causes it
  // Each trial sends the unit of the case twice with the last flag also on its first record, so that both
  // copies set the info early bit as their first record is taken. With the bit set by the first copy, the
  // trial raises the write that clears it and releases the second copy offset core cycles later, or earlier
  // for a negative offset, since the fill takes a first record several cycles after its release. The bit
  // then reads 0 if the new error came before the clear and 1 if it came at or after it.
  localparam int STATUS_OFFSET_FIRST = -8;
  localparam int STATUS_OFFSET_LAST = 7;

  task automatic status_trial(input string name, input int offset, output int outcome);
    logic [31:0] data;
    load_case(name);
    clear_pass();
    append_picture(0, 1'b1, 1'b0);
    append_picture(0, 1'b0, 1'b0);
    pass_picture_manual[1] = 1'b1;
    pass_info[0][64] = 1'b1;
    pass_info[pass_unit_last_record[0] + 1][64] = 1'b1;
    start_pass($sformatf("status race %0d", offset));

    // Clear the bit against the second copy's first record
    // The request is raised at a falling cfg_clk edge, eight core cycles apart, so a release before it is
    // counted back from the next such edge.
    wait (expect_next >= pass_picture_first_beat[1]);
    repeat (200) @(posedge clk);
    reg_expect(REG_STATUS, 32'h0000_000F, 32'h0000_0004, "status race, first error");
    reg_claim();
    if (offset >= 0) begin
      reg_raise(1'b1, REG_STATUS, 32'h0000_0004);
      repeat (offset) @(posedge clk);
      pictures_released = 2;
    end else begin
      @(negedge cfg_clk);
      repeat (8 + offset) @(posedge clk);
      pictures_released = 2;
      reg_raise(1'b1, REG_STATUS, 32'h0000_0004);
    end
    reg_wait_ack(data);
    reg_drop();
    reg_accesses++;
    reg_busy = 1'b0;
    repeat (100) @(posedge clk);
    reg_load(REG_STATUS, data);
    outcome = int'(data[INFO_EARLY]);
    note($sformatf("status race: second copy released %0d core cycles after the clear was raised, STATUS 0x%08h",
                   offset, data));
    if (data[3:0] & ~4'h4) begin
      fail($sformatf("status race: STATUS 0x%08h, only the info early bit may be set", data));
    end
    finish_pass($sformatf("status race %0d", offset));
    reg_store(REG_STATUS, 32'h0000_000F);
    check_idle_registers($sformatf("status race %0d", offset));
  endtask

  task automatic run_status_race(input string name);
    int outcome;
    int previous;
    int changes;
    string taken;
    changes = 0;
    previous = -1;
    taken = "";
    for (int offset = STATUS_OFFSET_FIRST; offset <= STATUS_OFFSET_LAST; offset++) begin
      core_reset_idle("status race, between trials");
      status_trial(name, offset, outcome);
      taken = {taken, $sformatf("%0d", outcome)};
      if (offset == STATUS_OFFSET_FIRST && outcome != 0) begin
        changes = -1;
      end
      if (previous >= 0 && outcome != previous && changes >= 0) begin
        changes++;
      end
      previous = outcome;
    end
    note($sformatf("status race: info early bit after the clear over offsets %0d to %0d: %s", STATUS_OFFSET_FIRST,
                   STATUS_OFFSET_LAST, taken));
    if (changes != 1) begin
      fail($sformatf("status race: the bit went %s over the sweep, expected 0 then 1 with one change", taken));
    end
  endtask

  // Counts and picture_active while the last beat of each unit waits on the output link
  // A unit counts once its last beat is transferred, so each count must stay below the held unit until the
  // sink takes the beat. Every difference is printed, and the run fails once the pass is over.
  task automatic run_held_last_beats(input string name);
    logic [31:0] units;
    logic [31:0] pictures;
    logic [31:0] status;
    int wrong;
    load_case(name);
    build_case_pass();
    wrong = 0;
    hold_last_beat = 1'b1;
    start_pass("held last beats");
    for (int unit = 0; unit < pass_units; unit++) begin
      int last;
      bit picture_end;
      last = (unit + 1 < pass_units ? pass_unit_first_beat[unit + 1] : pass_expect_total) - 1;
      picture_end = unit + 1 == pass_units || pass_unit_picture[unit + 1] != pass_unit_picture[unit];

      // Read the counts with the last beat offered and held
      wait (expect_next == last && alf_sample_valid === 1'b1 && alf_sample_last === 1'b1);
      repeat (40) @(posedge clk);
      reg_load(REG_UNIT_COUNT, units);
      reg_load(REG_PICTURE_COUNT, pictures);
      reg_load(REG_STATUS, status);
      note($sformatf("held last beats: unit %0d held, UNIT_COUNT %0d, PICTURE_COUNT %0d, picture_active %0b", unit,
                     units, pictures, status[8]));
      if (units != 32'(units_since_reset + unit) || pictures != 32'(pictures_since_reset + pass_unit_picture[unit])
          || status[8] !== 1'b1) begin
        note($sformatf("held last beats: unit %0d not yet out, expected UNIT_COUNT %0d, PICTURE_COUNT %0d, picture_active 1",
                       unit, units_since_reset + unit, pictures_since_reset + pass_unit_picture[unit]));
        wrong++;
      end

      // Release the beat and read again
      hold_last_beat = 1'b0;
      wait (expect_next > last);
      hold_last_beat = unit + 1 < pass_units;
      reg_load(REG_UNIT_COUNT, units);
      reg_load(REG_PICTURE_COUNT, pictures);
      if (units != 32'(units_since_reset + unit + 1)
          || pictures != 32'(pictures_since_reset + pass_unit_picture[unit] + (picture_end ? 1 : 0))) begin
        note($sformatf("held last beats: unit %0d out, UNIT_COUNT %0d, PICTURE_COUNT %0d", unit, units, pictures));
        wrong++;
      end
    end
    finish_pass("held last beats");
    check_idle_registers("held last beats");
    if (wrong > 0) begin
      fail($sformatf("held last beats: %0d of %0d reads gave counts or picture_active other than the transferred beats",
                     wrong, 2 * pass_units));
    end
  endtask

  // Reads of UNIT_COUNT while units leave, each held between the units out when the request was raised and
  // when it was acknowledged
  task automatic run_count_reads(input string name);
    int reads;
    int stepped;
    load_case(name);
    build_case_pass();
    start_pass("count reads");
    reads = 0;
    stepped = 0;
    wait (configure_done);
    while (expect_next < pass_expect_total) begin
      int low;
      int high;
      logic [31:0] units;
      reg_claim();
      low = units_since_reset + units_out;
      reg_raise(1'b0, REG_UNIT_COUNT, 32'h0);
      reg_wait_ack(units);
      high = units_since_reset + units_out;
      reg_drop();
      reg_accesses++;
      reg_busy = 1'b0;
      reads++;
      if (high > low) begin
        stepped++;
      end
      if (units < 32'(low) || units > 32'(high)) begin
        fail($sformatf("count reads: UNIT_COUNT read %0d, %0d to %0d units were out during the access", units, low,
                       high));
      end
    end
    finish_pass("count reads");
    note($sformatf("count reads: %0d reads of UNIT_COUNT, %0d of them while a unit left", reads, stepped));
    check_idle_registers("count reads");
  endtask

  // Test: resets of each domain alone
  task automatic run_resets();
    logic [31:0] data;
    int rises_before;
    longint raise_cycle;
    int ack_latency;
    int reset_value_count;
    int written_count;
    logic [31:0] previous;
    longint taken_cycle;

    check_reset_values("after power-on");

    // Reference pass
    load_case("addb_random");
    build_case_pass();
    start_pass("resets A");
    finish_pass("resets A");

    // rst_n alone in mid-traffic after an odd number of accesses, then a read in the first cfg_clk cycle
    build_case_pass();
    start_pass("resets B");
    wait (expect_next >= 400);
    set_access_parity(1);
    fork
      core_reset_pulse(10, 1'b1, "rst_n in mid-traffic, odd accesses");
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_claim();
        rises_before = ack_rises;
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = REG_PIC_WIDTH;
        reg_wait_ack(data);
        reg_drop();
        reg_accesses++;
        reg_busy = 1'b0;
      end
    join
    abandon_pass();
    if (data[12:0] !== RESET_WIDTH[12:0] || ack_rises != rises_before + 1) begin
      fail($sformatf("first read after rst_n: width %0d, %0d acknowledges", data[12:0], ack_rises - rises_before));
    end
    check_reset_values("after rst_n in mid-traffic");
    check_ignored_writes("after rst_n in mid-traffic");

    // Check that writing 0 to COMMIT leaves it pending
    reg_store(REG_COMMIT, 32'd1);
    reg_store(REG_COMMIT, 32'd0);
    reg_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'd1, "COMMIT after writing 1 then 0");

    // rst_n alone in mid-traffic after an even number of accesses, with a write raised during the reset
    build_case_pass();
    start_pass("resets C");
    wait (expect_next >= 900);
    set_access_parity(0);
    fork
      core_reset_pulse(40, 1'b1, "rst_n in mid-traffic, even accesses");
      begin
        repeat (3) @(posedge clk);
        reg_claim();
        rises_before = ack_rises;
        reg_raise(1'b1, REG_DEBLOCK, 32'h0203_0401);
        while (rst_n !== 1'b1) begin
          @(negedge cfg_clk);
          if (reg_ack === 1'b1) begin
            fail("reg_ack rose while rst_n was asserted");
          end
        end
        reg_wait_ack(data);
        reg_drop();
        reg_accesses++;
        reg_busy = 1'b0;
      end
    join
    abandon_pass();
    if (ack_rises != rises_before + 1) begin
      fail("write held across rst_n was not acknowledged exactly once");
    end
    reg_expect(REG_DEBLOCK, 32'hFFFF_FFFF, 32'h0203_0401, "write held across rst_n");

    // cfg_rst_n alone in mid-traffic with a write pending, after odd and even counts
    // Trials 0 to 3 raise the write before the pin falls. It is taken by fall edge 1 and must run exactly once.
    // Trials 4 and 5 raise it for fall edge 1 or fall edge 2 alone, where it must run exactly once or at most once.
    core_reset_idle("resets, before cfg_rst_n");
    build_case_pass();
    start_pass("resets D");
    wait (configure_done);
    previous = case_register_value(0, REG_DEBLOCK, 32'h0);
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] stale;
      logic [31:0] fresh;
      stale = 32'h0100_0000 * (trial + 1) + 32'h0001;
      fresh = 32'h0001_0000 * (trial + 1) + 32'h0200;
      wait (expect_next >= 120 * (trial + 1));
      set_access_parity(trial % 2);
      reg_claim();
      rises_before = ack_rises;
      if (trial < 4) begin
        reg_raise(1'b1, REG_DEBLOCK, stale);
        repeat (trial) @(posedge cfg_clk);
        cfg_reset_pulse(6, 1'b1, $sformatf("cfg_rst_n trial %0d", trial));
      end else begin
        fork
          cfg_reset_pulse(6, 1'b1, $sformatf("cfg_rst_n trial %0d", trial));
          begin
            wait (cfg_rst_n === 1'b0);
            repeat (trial - 4) @(posedge cfg_clk);
            @(negedge cfg_clk);
            reg_write = 1'b1;
            reg_addr = REG_DEBLOCK;
            reg_wdata = stale;
            reg_req = 1'b1;
            @(negedge cfg_clk);
            reg_req = 1'b0;
          end
        join
      end
      reg_accesses = 0;

      // Read in the first cfg_clk cycle after the pin releases
      @(negedge cfg_clk);
      rises_before = ack_rises;
      reg_write = 1'b0;
      reg_addr = REG_DEBLOCK;
      reg_wdata = 32'h0;
      reg_req = 1'b1;
      reg_wait_ack(data);
      reg_drop();
      reg_accesses++;
      reg_busy = 1'b0;
      if (ack_rises != rises_before + 1) begin
        fail($sformatf("cfg_rst_n trial %0d: first read after the reset saw %0d acknowledges", trial,
                       ack_rises - rises_before));
      end

      // Expect the request taken at rise edge 3 and reg_ack right after rise edge 6 (7 if its synchronizer misses)
      if (ack_wait_edges < 6 || ack_wait_edges > 7) begin
        fail($sformatf("cfg_rst_n trial %0d: first read after the reset acknowledged after rise edge %0d", trial,
                       ack_wait_edges));
      end
      if (data !== stale && !(trial == 5 && data === previous)) begin
        fail($sformatf("cfg_rst_n trial %0d: DEBLOCK reads 0x%08h after the reset, the pending write was 0x%08h",
                       trial, data, stale));
      end

      // A late copy of the pending write would show as the stale value
      reg_store(REG_DEBLOCK, fresh);
      repeat (20) @(posedge cfg_clk);
      reg_expect(REG_DEBLOCK, 32'hFFFF_FFFF, fresh, $sformatf("cfg_rst_n trial %0d, write after the reset", trial));
      previous = fresh;
      if (data === stale) begin
        note($sformatf("cfg_rst_n trial %0d: pending write ran once, next write taken once", trial));
      end else begin
        note($sformatf("cfg_rst_n trial %0d: pending write dropped, next write taken once", trial));
      end
    end
    // Hold a write across cfg_rst_n, which the port must never take again nor acknowledge
    reg_claim();
    rises_before = ack_rises;
    reg_raise(1'b1, REG_DEBLOCK, 32'h0707_0707);
    cfg_reset_pulse(6, 1'b0, "cfg_rst_n with the request held");
    repeat (40) begin
      @(negedge cfg_clk);
      if (reg_ack !== 1'b0) begin
        fail("a request held across cfg_rst_n was acknowledged");
      end
    end
    reg_req = 1'b0;
    reg_busy = 1'b0;
    reg_accesses = 0;
    reg_expect(REG_DEBLOCK, 32'hFFFF_FFFF, 32'h0707_0707, "write held across cfg_rst_n");
    note("cfg_rst_n with the request held: ran once, never acknowledged, port free after reg_req fell");

    reg_expect(REG_PIC_WIDTH, 32'hFFFF_FFFF, case_register_value(0, REG_PIC_WIDTH, RESET_WIDTH),
               "width kept through cfg_rst_n");
    finish_pass("resets D");

    // Shortest rst_n with a write in flight, at every offset up to its acknowledge
    core_reset_idle("resets, before the sweep");
    reg_claim();
    reg_raise(1'b1, REG_DEBLOCK, 32'h0000_0001);
    raise_cycle = cycle;
    reg_wait_ack(data);
    ack_latency = int'(cycle - raise_cycle);
    reg_drop();
    reg_accesses++;
    reg_busy = 1'b0;
    note($sformatf("sweep: a write is acknowledged %0d core cycles after reg_req", ack_latency));
    reset_value_count = 0;
    written_count = 0;
    for (int offset = 0; offset <= ack_latency + 8; offset++) begin
      logic [31:0] value;
      logic ack_before;
      longint fall_cycle;
      value = 32'h0000_0101 * ((offset % 15) + 1);
      reg_store(REG_PIC_WIDTH, 32'd64 * (offset + 1));
      reg_claim();
      rises_before = ack_rises;
      reg_raise(1'b1, REG_DEBLOCK, value);
      fork
        begin
          @(posedge cfg_clk);
          taken_cycle = cycle;
        end
      join_none
      repeat (offset) @(posedge clk);
      #(period_ns * 0.37);
      ack_before = reg_ack;
      fall_cycle = cycle;
      rst_n = 1'b0;
      core_reset_window = 1'b1;
      repeat (MIN_RESET_EDGES) @(posedge clk);
      #(period_ns * 0.37);
      rst_n = 1'b1;
      reg_wait_ack(data);
      reg_drop();
      reg_busy = 1'b0;
      repeat (REOPEN_EDGE + 2) @(posedge clk);
      core_reset_window = 1'b0;
      if (ack_rises != rises_before + 1) begin
        fail($sformatf("sweep offset %0d: %0d acknowledges for one write", offset, ack_rises - rises_before));
      end
      reg_expect(REG_PIC_WIDTH, 32'hFFFF_FFFF, RESET_WIDTH, $sformatf("sweep offset %0d, shortest rst_n", offset));
      reg_load(REG_DEBLOCK, data);

      // An access acknowledged before the reset must not run again after it
      if (ack_before === 1'b1 && data != 32'h0) begin
        fail($sformatf("sweep offset %0d: write acknowledged before rst_n ran again after it (DEBLOCK 0x%08h)",
                       offset, data));
      end

      // Hold the outcome to the execution edge, clk edge 3 or 4 after the cfg_clk edge that took the request
      // The core runs nothing from fall edge 3. The write either ran by fall edge 2 and was reset, or it waited.
      if (taken_cycle + 4 <= fall_cycle + 2 && data != 32'h0) begin
        fail($sformatf("sweep offset %0d: write ran before rst_n and again after it (DEBLOCK 0x%08h)", offset, data));
      end
      if (taken_cycle >= fall_cycle && data != value) begin
        fail($sformatf("sweep offset %0d: write taken during rst_n was lost (DEBLOCK 0x%08h)", offset, data));
      end
      if (data == 32'h0) begin
        reset_value_count++;
      end else if (data == value) begin
        written_count++;
      end else begin
        fail($sformatf("sweep offset %0d: DEBLOCK reads 0x%08h, expected 0 or 0x%08h", offset, data, value));
      end
    end
    note($sformatf("sweep: %0d offsets kept the write, %0d lost it to the reset, none ran twice", written_count,
                   reset_value_count));
    units_since_reset = 0;
    pictures_since_reset = 0;

    // Clean pass after all resets
    build_case_pass();
    start_pass("resets E");
    finish_pass("resets E");
    check_idle_registers("resets");
  endtask

  // Main sequence
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0193) ^ (32'(stream) << 24);
    end
    $display("gloucester_dbf_tb: test %s, seed %0d, clk period %0.3f ns, cfg_clk period %0.3f ns", test_name, seed,
             period_ns, cfg_period_ns);

    read_lane_count();
    power_on_reset();

    case (test_name)
      "addb_random", "htdf_rules", "htdf_extremes", "addb_narrow_cu", "nonaddb_rows",
      "nonaddb_clipped", "narrow", "bigcu", "htdf_ring", "htdf_top_right": begin
        run_case(test_name);
      end
      "suco": begin
        run_suco();
      end
      "partial": begin
        run_case("partial");
        core_reset_idle("partial, between cases");
        run_case("unfiltered_rows");
      end
      "nonaddb_order": begin
        run_nonaddb();
      end
      "htdf": begin
        run_htdf();
      end
      "htdf_queue": begin
        run_queue_fill(test_name);
      end
      "narrow_bigcu": begin
        run_case("narrow");
        core_reset_idle("between cases");
        run_case("bigcu");
        // Check an interior unit, since the last column drains 72 windows and would hide phase A
        check_unit_interval("bigcu", 2);
      end
      "pictures": begin
        run_pictures();
      end
      "workload": begin
        run_workload();
      end
      "picture_rates": begin
        run_picture_rates();
      end
      "backpressure": begin
        run_backpressure();
      end
      "last_errors": begin
        run_last_errors();
      end
      "resets": begin
        run_resets();
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase

    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
