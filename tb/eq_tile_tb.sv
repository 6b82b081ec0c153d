// Equalizer tile testbench
`timescale 1ns / 1ps

module eq_tile_tb;
  import eq_pkg::*;

  localparam int MAX_CYCLES = 65536;
  localparam int STIM_BITS = 4 + COEF_W + WIN_W;
  localparam int STIM_DIGITS = (STIM_BITS + 3) / 4;
  localparam int EXPECT_DIGITS = 10;
  localparam int INFO_DIGITS = 16;
  localparam int SHOW_LIMIT = 8;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [WIN_W-1:0] win_data = '0;
  logic win_valid = 1'b0;
  logic win_start = 1'b0;
  logic [COEF_W-1:0] coef_data = '0;
  logic coef_load = 1'b0;
  logic [31:0] soft_data;
  logic soft_valid;
  logic soft_start;
  logic [3:0] err_sign;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  eq_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .win_data(win_data),
    .win_valid(win_valid),
    .win_start(win_start),
    .coef_data(coef_data),
    .coef_load(coef_load),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_start(soft_start),
    .err_sign(err_sign),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "tile_workload";
  string case_root = "tests/cases";
  string case_dir;
  real period_ns = 1.0;
  int cycles = 0;
  logic [31:0] flags = '0;
  bit run_started = 1'b0;

  // case data
  logic [4*STIM_DIGITS-1:0] stim [MAX_CYCLES];
  logic [39:0] expected [MAX_CYCLES];
  logic [63:0] info [1];

  // error counts
  int setup_errors = 0;
  int data_mismatches = 0;
  int valid_mismatches = 0;
  int start_mismatches = 0;
  int sign_mismatches = 0;
  int shown = 0;
  int beats_seen = 0;

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  task automatic report_mismatch(string message);
    if (shown < SHOW_LIMIT) $display("MISMATCH %s", message);
    if (shown == SHOW_LIMIT) $display("MISMATCH further mismatches not shown");
    shown++;
  endtask

  // count lines and check their width
  function automatic int count_lines(string path, int digits);
    int fd;
    int lines = 0;
    int length;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    while ($fgets(line, fd) != 0) begin
      length = line.len();
      while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r" || line[length - 1] == " "))
        length--;
      if (length == 0) continue;
      if (length != digits) begin
        $fclose(fd);
        $display("ERROR %s line %0d has %0d hex digits, expected %0d", path, lines, length, digits);
        return -2;
      end
      lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  // read the case folder
  task automatic load_case();
    int lines;
    string path;

    path = {case_dir, "/tinfo.hex"};
    if (count_lines(path, INFO_DIGITS) < 1) begin
      setup_errors++;
      $display("ERROR cannot read %s", path);
      return;
    end
    $readmemh(path, info);
    cycles = int'(info[0][63:32]);
    flags = info[0][31:0];
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      setup_errors++;
      $display("ERROR run length %0d is outside 1 to %0d", cycles, MAX_CYCLES);
      return;
    end

    path = {case_dir, "/tstim.hex"};
    lines = count_lines(path, STIM_DIGITS);
    if (lines < cycles) begin
      setup_errors++;
      $display("ERROR %s has %0d lines of %0d digits for %0d cycles", path, lines, STIM_DIGITS, cycles);
      return;
    end
    $readmemh(path, stim, 0, cycles - 1);

    path = {case_dir, "/texpect.hex"};
    lines = count_lines(path, EXPECT_DIGITS);
    if (lines < cycles) begin
      setup_errors++;
      $display("ERROR %s has %0d lines for %0d cycles", path, lines, cycles);
      return;
    end
    $readmemh(path, expected, 0, cycles - 1);
  endtask

  // check the outputs of one cycle
  task automatic check_outputs(int cycle);
    logic [39:0] want;
    want = expected[cycle];
    if (soft_valid !== want[32]) begin
      valid_mismatches++;
      report_mismatch($sformatf("cycle %0d soft_valid expected %0b got %0b", cycle, want[32], soft_valid));
    end
    if (soft_start !== want[33]) begin
      start_mismatches++;
      report_mismatch($sformatf("cycle %0d soft_start expected %0b got %0b", cycle, want[33], soft_start));
    end
    if (soft_data !== want[31:0]) begin
      data_mismatches++;
      report_mismatch($sformatf("cycle %0d soft_data expected %0d %0d %0d %0d got %0d %0d %0d %0d (XI XQ YI YQ)",
                      cycle, $signed(want[7:0]), $signed(want[15:8]), $signed(want[23:16]), $signed(want[31:24]),
                      $signed(soft_data[7:0]), $signed(soft_data[15:8]), $signed(soft_data[23:16]),
                      $signed(soft_data[31:24])));
    end
    if (err_sign !== want[37:34]) begin
      sign_mismatches++;
      report_mismatch($sformatf("cycle %0d err_sign expected %04b got %04b", cycle, want[37:34], err_sign));
    end
    if (soft_valid === 1'b1) beats_seen++;
  endtask

  // main sequence
  initial begin
    if ($value$plusargs("test=%s", test_name) == 0) test_name = "tile_workload";
    void'($value$plusargs("cases=%s", case_root));
    case_dir = {case_root, "/", test_name};
    load_case();
    $display("eq_tile_tb: run %s, %0d cycles, TAPS %0d, clk %0.3f ns", test_name, cycles, TAPS, period_ns);
    if (setup_errors != 0) begin
      $display("BENCH FAIL: the case folder %s cannot be used", case_dir);
      $finish;
    end

    // Hold rst_n low until cycle -3 and high in cycles -2 and -1, so that cycle 0 starts with every
    // register reset and the tile's own reset register already released.
    repeat (6) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // drive and check every cycle
    run_started = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #0.1;
      {coef_load, win_start, win_valid, rst_n, coef_data, win_data} = stim[cycle][STIM_BITS-1:0];
      // Toggle the scan input, which no flop may take while scan_en is 0
      scan_in = 1'($urandom);
      #(period_ns / 2.0 - 0.1);
      check_outputs(cycle);
      if (cycle % 1000 == 999)
        $display("cycle %0d: %0d data, %0d valid, %0d start, %0d err_sign mismatches", cycle + 1, data_mismatches,
                 valid_mismatches, start_mismatches, sign_mismatches);
      @(posedge clk);
    end

    // verdict
    $display("tile outputs: %0d payload beats seen in %0d cycles", beats_seen, cycles);
    if (data_mismatches + valid_mismatches + start_mismatches + sign_mismatches == 0 && beats_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      if (beats_seen == 0) $display("ERROR the run shows no payload beat");
      $display("BENCH FAIL: %0d data, %0d valid, %0d start, %0d err_sign mismatches", data_mismatches,
               valid_mismatches, start_mismatches, sign_mismatches);
    end
    $finish;
  end

  // watchdog
  initial begin
    realtime limit;
    wait (run_started);
    limit = (real'(cycles) + 200.0) * period_ns;
    #(limit);
    $display("BENCH FAIL: watchdog expired at %0t", $realtime);
    $fatal(1, "watchdog");
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: global time limit");
    $fatal(1, "time limit");
  end

endmodule
