// Mothwort-EQ top testbench
`timescale 1ns / 1ps

module mothwort_eq_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_PACKETS = 8192;
  localparam int STIM_DIGITS = 193;
  localparam int EXPECT_DIGITS = 129;
  localparam int INFO_DIGITS = 16;
  localparam int SHOW_LIMIT = 8;
  localparam int DRAIN_LIMIT = 2000;
  localparam int PIPELINE_DEPTH = 6;

  // Register master limits in reg_clk edges. Edges in reset and the first three after it are not
  // counted, because the port takes no request before its third edge out of reset.
  localparam int ACK_RISE_LIMIT = 10;
  localparam int ACK_FALL_LIMIT = 4;

  // An idle port acknowledges 4 to 5 reg_clk cycles after the edge that samples reg_req, and lowers
  // reg_ack at the edge after its port register shows reg_req low.
  localparam int IDLE_ACK_MIN = 5;
  localparam int IDLE_ACK_MAX = 6;
  localparam int ACK_FALL_EDGES = 2;
  localparam int IDLE_EDGES = 4;

  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_READ = 8'h02;
  localparam logic [7:0] KIND_READ_EITHER = 8'h03;
  localparam logic [7:0] KIND_CORE_RESET = 8'h10;
  localparam logic [7:0] KIND_PORT_RESET = 8'h11;
  localparam logic [7:0] KIND_BOTH_RESET = 8'h12;
  localparam logic [7:0] KIND_SCAN = 8'h20;
  localparam logic [7:0] KIND_END = 8'hFF;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [767:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_start = 1'b0;
  logic [511:0] soft_data;
  logic soft_valid;
  logic soft_start;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  mothwort_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_start(rx_start),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_start(soft_start),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  string case_dir;
  real period_ns = 1.0;
  real reg_phase_ns = 0.35;
  int cycles = 0;
  logic [31:0] flags = '0;
  bit measure_training;
  bit measure_throughput;
  bit late_register_inputs;

  // case data
  logic [771:0] stim [MAX_CYCLES];
  logic [515:0] expected [MAX_CYCLES];
  logic [167:0] events [MAX_EVENTS];
  logic [63:0] info [1];
  int event_count = 0;

  // run progress
  int cycle_count = -1;
  realtime edge_time = 0;
  bit released = 1'b0;
  bit run_started = 1'b0;
  bit run_ended = 1'b0;
  bit master_done = 1'b0;
  bit resets_done = 1'b0;
  bit scans_done = 1'b0;

  // error counts
  int setup_errors = 0;
  int data_mismatches = 0;
  int valid_mismatches = 0;
  int start_mismatches = 0;
  int beat_errors = 0;
  int register_errors = 0;
  int figure_errors = 0;
  int shown_core = 0;
  int shown_register = 0;

  // packet tracker, from the pins
  bit core_reset_edge [MAX_CYCLES + 16];
  bit own_valid [MAX_CYCLES + 16];
  bit own_start [MAX_CYCLES + 16];
  bit own_unknown [MAX_CYCLES + 16];
  int own_packet [MAX_CYCLES + 16];
  int packet_at_first_line [MAX_CYCLES + 16];
  int packet_first_line [MAX_PACKETS];
  int packet_last_line [MAX_PACKETS];
  int packet_preamble_end [MAX_PACKETS];
  int packet_beats [MAX_PACKETS];
  bit packet_gap [MAX_PACKETS];
  bit packet_cut [MAX_PACKETS];
  int packet_count = 0;
  int current_packet = -1;
  int preamble_left = 0;
  bit in_packet = 1'b0;
  int payload_beats_sent = 0;
  int payload_beats_lost = 0;
  int soft_beats_seen = 0;
  int soft_beats_expected = 0;

  // output payload segments
  bit segment_open = 1'b0;
  int segment_first = 0;
  int segment_last = 0;
  int segment_beats = 0;
  longint best_symbols = -1;
  longint best_span = 1;
  int segments_measured = 0;

  // training latency
  int training_cycles = -1;
  bit training_tight = 1'b0;
  int training_previous_line = -1;

  // register master state
  bit access_busy = 1'b0;
  bit awaiting_ack = 1'b0;
  bit port_reset_cut = 1'b0;
  int edges_out_of_reset = 0;
  int reg_edge_count = 0;
  int last_access_end = -1000;
  bit reset_in_access = 1'b0;
  int accesses_done = 0;
  int reads_checked = 0;
  int accesses_cut = 0;
  int ack_latency_min = 1 << 30;
  int ack_latency_max = 0;

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    real clk_half;
    if ($value$plusargs("period_ns=%f", clk_half) == 0) clk_half = 1.0;
    clk_half = clk_half / 2.0;
    if ($value$plusargs("reg_phase_ns=%f", reg_phase_ns) == 0) reg_phase_ns = 0.35;
    #(clk_half + reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #5.0 reg_clk = 1'b0;
      #5.0;
    end
  end

  // error reports
  task automatic report_core(string message);
    if (shown_core < SHOW_LIMIT) $display("MISMATCH %s", message);
    if (shown_core == SHOW_LIMIT) $display("MISMATCH further core mismatches not shown");
    shown_core++;
  endtask

  task automatic report_register(string message);
    register_errors++;
    if (shown_register < SHOW_LIMIT) $display("ERROR register port: %s", message);
    if (shown_register == SHOW_LIMIT) $display("ERROR register port: further errors not shown");
    shown_register++;
  endtask

  task automatic report_setup(string message);
    setup_errors++;
    $display("ERROR %s", message);
  endtask

  // count lines and check their width
  function automatic int count_lines(string path, int digits, int other_digits);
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
      if (length != digits && length != other_digits) begin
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
    int previous_cycle = 0;

    path = {case_dir, "/info.hex"};
    lines = count_lines(path, INFO_DIGITS, INFO_DIGITS);
    if (lines < 1) begin
      report_setup($sformatf("cannot read %s", path));
      return;
    end
    $readmemh(path, info);
    cycles = int'(info[0][63:32]);
    flags = info[0][31:0];
    measure_training = flags[0];
    measure_throughput = flags[1];
    late_register_inputs = flags[2];
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      report_setup($sformatf("run length %0d is outside 1 to %0d", cycles, MAX_CYCLES));
      return;
    end

    path = {case_dir, "/stim.hex"};
    lines = count_lines(path, STIM_DIGITS, STIM_DIGITS);
    if (lines < cycles) begin
      report_setup($sformatf("%s has %0d lines for %0d cycles", path, lines, cycles));
      return;
    end
    $readmemh(path, stim, 0, cycles - 1);

    path = {case_dir, "/expect.hex"};
    lines = count_lines(path, EXPECT_DIGITS, EXPECT_DIGITS);
    if (lines < cycles) begin
      report_setup($sformatf("%s has %0d lines for %0d cycles", path, lines, cycles));
      return;
    end
    $readmemh(path, expected, 0, cycles - 1);

    // Records are {cycle, kind, addr, data, expect, alt}, 144 bits; a 42-digit line must be
    // zero in its top 24 bits.
    path = {case_dir, "/events.hex"};
    lines = count_lines(path, 36, 42);
    if (lines < 1 || lines > MAX_EVENTS) begin
      report_setup($sformatf("cannot read %s (%0d lines)", path, lines));
      return;
    end
    $readmemh(path, events, 0, lines - 1);
    event_count = -1;
    for (int index = 0; index < lines; index++) begin
      if (event_kind(index) == KIND_END) begin
        event_count = index;
        break;
      end
      if (events[index][167:144] != '0)
        report_setup($sformatf("event %0d has nonzero bits above the record", index));
      if (event_cycle(index) < previous_cycle)
        report_setup($sformatf("event %0d is out of time order", index));
      if (!(event_kind(index) inside {KIND_WRITE, KIND_READ, KIND_READ_EITHER, KIND_CORE_RESET, KIND_PORT_RESET,
                                      KIND_BOTH_RESET, KIND_SCAN}))
        report_setup($sformatf("event %0d has unknown kind 0x%02h", index, event_kind(index)));
      previous_cycle = event_cycle(index);
    end
    if (event_count < 0) report_setup($sformatf("%s has no end record", path));
  endtask

  // event record fields
  function automatic int event_cycle(int index);
    return int'(events[index][143:112]);
  endfunction

  function automatic logic [7:0] event_kind(int index);
    return events[index][111:104];
  endfunction

  function automatic logic [7:0] event_addr(int index);
    return events[index][103:96];
  endfunction

  function automatic logic [31:0] event_data(int index);
    return events[index][95:64];
  endfunction

  function automatic logic [31:0] event_expect(int index);
    return events[index][63:32];
  endfunction

  function automatic logic [31:0] event_alt(int index);
    return events[index][31:0];
  endfunction

  // Find the scan mode window around a reset. The pin then acts without its synchronizer, so a
  // reset must lie wholly inside or outside every window.
  function automatic bit reset_in_scan(int index);
    real reset_begin;
    real reset_end;
    real scan_begin;
    real scan_end;
    reset_begin = real'(event_cycle(index)) * period_ns + 0.25;
    reset_end = reset_begin + real'(event_data(index));
    for (int other = 0; other < event_count; other++) begin
      if (event_kind(other) != KIND_SCAN) continue;
      scan_begin = real'(event_cycle(other)) * period_ns + 0.15;
      scan_end = scan_begin + real'(event_data(other));
      if (reset_begin > scan_begin && reset_end < scan_end) return 1'b1;
      if (reset_end >= scan_begin && reset_begin <= scan_end) begin
        setup_errors++;
        $display("ERROR reset event %0d overlaps an edge of scan mode window %0d", index, other);
      end
    end
    return 1'b0;
  endfunction

  // mark core reset edges
  task automatic plan_resets();
    int first;
    int last;
    real release_ns;
    for (int index = 0; index < event_count; index++) begin
      if (event_kind(index) != KIND_CORE_RESET && event_kind(index) != KIND_BOTH_RESET) continue;
      release_ns = 0.25 + real'(event_data(index));
      first = event_cycle(index) + 1;
      last = event_cycle(index) + int'($ceil(release_ns / period_ns)) + (reset_in_scan(index) ? -1 : 1);
      for (int edge_index = first; edge_index <= last && edge_index < MAX_CYCLES + 16; edge_index++)
        core_reset_edge[edge_index] = 1'b1;
    end
  endtask

  // follow packets at the pins
  task automatic track_line(int line);
    logic beat_valid;
    logic beat_start;
    beat_valid = stim[line][768];
    beat_start = stim[line][769];

    if (core_reset_edge[line + 1]) begin
      // Beats in flight when the reset arrives are lost; the beat in the tile's soft register
      // at the first reset edge may still show for one cycle.
      if (!core_reset_edge[line]) begin
        if (line + 1 < MAX_CYCLES) own_unknown[line + 1] = 1'b1;
        for (int out_cycle = line + 2; out_cycle <= line + PIPELINE_DEPTH; out_cycle++) begin
          if (own_valid[out_cycle]) begin
            payload_beats_lost++;
            packet_cut[own_packet[out_cycle]] = 1'b1;
          end
          own_valid[out_cycle] = 1'b0;
          own_start[out_cycle] = 1'b0;
        end
        if (own_valid[line + 1]) packet_cut[own_packet[line + 1]] = 1'b1;
        if (in_packet) packet_cut[current_packet] = 1'b1;
      end
      in_packet = 1'b0;
      preamble_left = 0;
      return;
    end

    if (!beat_valid) return;

    if (beat_start) begin
      if (packet_count >= MAX_PACKETS) begin
        report_setup("too many packets for the tracker");
        return;
      end
      current_packet = packet_count;
      packet_count++;
      packet_first_line[current_packet] = -1;
      packet_last_line[current_packet] = -1;
      packet_preamble_end[current_packet] = -1;
      packet_beats[current_packet] = 0;
      packet_gap[current_packet] = 1'b0;
      packet_cut[current_packet] = 1'b0;
      in_packet = 1'b1;
      preamble_left = 3;
      return;
    end

    if (!in_packet) return;

    if (preamble_left > 0) begin
      preamble_left--;
      if (preamble_left == 0) packet_preamble_end[current_packet] = line;
      return;
    end

    // payload beat
    if (packet_beats[current_packet] == 0) begin
      packet_first_line[current_packet] = line;
      packet_at_first_line[line] = current_packet + 1;
    end else if (line != packet_last_line[current_packet] + 1) begin
      packet_gap[current_packet] = 1'b1;
    end
    own_valid[line + PIPELINE_DEPTH] = 1'b1;
    own_start[line + PIPELINE_DEPTH] = (packet_beats[current_packet] == 0);
    own_packet[line + PIPELINE_DEPTH] = current_packet;
    packet_last_line[current_packet] = line;
    packet_beats[current_packet]++;
    payload_beats_sent++;
  endtask

  // describe a soft_data difference
  function automatic string soft_difference(logic [511:0] want, logic [511:0] got);
    string text = "";
    string names [4] = '{"XI", "XQ", "YI", "YQ"};
    int shown = 0;
    int differing = 0;
    for (int position = 0; position < 16; position++) begin
      for (int component = 0; component < 4; component++) begin
        if (want[position * 32 + component * 8 +: 8] != got[position * 32 + component * 8 +: 8]) begin
          differing++;
          if (shown < 4) begin
            text = {text, $sformatf(" pos %0d %s expected %0d got %0d", position, names[component],
                    $signed(want[position * 32 + component * 8 +: 8]),
                    $signed(got[position * 32 + component * 8 +: 8]))};
            shown++;
          end
        end
      end
    end
    return $sformatf("%0d components differ:%s", differing, text);
  endfunction

  // close a payload seen at the outputs
  task automatic close_segment();
    int packet;
    longint symbols;
    longint span;
    if (!segment_open) return;
    segment_open = 1'b0;
    if (segment_first - PIPELINE_DEPTH < 0) return;
    packet = packet_at_first_line[segment_first - PIPELINE_DEPTH] - 1;
    if (packet < 0) return;
    if (packet_gap[packet] || packet_cut[packet]) return;
    if (packet_last_line[packet] + PIPELINE_DEPTH >= cycles) return;
    symbols = 16 * longint'(segment_beats);
    span = longint'(segment_last) - longint'(segment_first) + 1;
    segments_measured++;
    if (best_symbols < 0 || symbols * best_span < best_symbols * span) begin
      best_symbols = symbols;
      best_span = span;
    end
  endtask

  // check the outputs of one cycle
  task automatic check_outputs(int cycle);
    logic [515:0] want;
    want = expected[cycle];

    if (soft_valid !== want[512]) begin
      valid_mismatches++;
      report_core($sformatf("cycle %0d soft_valid expected %0b got %0b", cycle, want[512], soft_valid));
    end
    if (soft_start !== want[513]) begin
      start_mismatches++;
      report_core($sformatf("cycle %0d soft_start expected %0b got %0b", cycle, want[513], soft_start));
    end
    if (soft_data !== want[511:0]) begin
      data_mismatches++;
      report_core($sformatf("cycle %0d soft_data %s", cycle, soft_difference(want[511:0], soft_data)));
    end

    // beats against the bench's own packet tracker
    if (!own_unknown[cycle]) begin
      if (soft_valid !== own_valid[cycle]) begin
        beat_errors++;
        if (soft_valid === 1'b1)
          report_core($sformatf("cycle %0d soft_valid is 1 outside a payload beat of the stimulus", cycle));
        else
          report_core($sformatf("cycle %0d soft_valid is %0b but a payload beat is due (dropped or late)", cycle,
                      soft_valid));
      end
      if (soft_valid && soft_start !== own_start[cycle]) begin
        beat_errors++;
        report_core($sformatf("cycle %0d soft_start is %0b but the stimulus gives %0b", cycle, soft_start,
                    own_start[cycle]));
      end
      if (!soft_valid && soft_start) begin
        beat_errors++;
        report_core($sformatf("cycle %0d soft_start without soft_valid", cycle));
      end
      if (soft_valid === 1'b1) soft_beats_seen++;
      if (own_valid[cycle]) soft_beats_expected++;
    end

    // payload segments
    if (soft_valid === 1'b1 && soft_start === 1'b1) begin
      close_segment();
      segment_open = 1'b1;
      segment_first = cycle;
      segment_last = cycle;
      segment_beats = 1;
    end else if (soft_valid === 1'b1 && segment_open) begin
      segment_last = cycle;
      segment_beats++;
    end

    // training latency of the first packet
    if (measure_training && training_cycles < 0 && own_valid[cycle] && own_packet[cycle] == 0 && !own_unknown[cycle]) begin
      if (soft_data != '0) begin
        training_cycles = cycle - PIPELINE_DEPTH - packet_preamble_end[0] + 3;
        training_tight = (training_previous_line == cycle - PIPELINE_DEPTH - 1);
      end else begin
        training_previous_line = cycle - PIPELINE_DEPTH;
      end
    end
  endtask

  // main sequence
  initial begin
    // clear tracker arrays, which gate-level runs start from random values
    for (int index = 0; index < MAX_CYCLES + 16; index++) begin
      core_reset_edge[index] = 1'b0;
      own_valid[index] = 1'b0;
      own_start[index] = 1'b0;
      own_unknown[index] = 1'b0;
      own_packet[index] = 0;
      packet_at_first_line[index] = 0;
    end

    if ($value$plusargs("test=%s", test_name) == 0) test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns) == 0) period_ns = 1.0;
    void'($value$plusargs("cases=%s", case_root));
    case_dir = {case_root, "/", test_name};
    load_case();
    $display("mothwort_eq_tb: run %s, %0d cycles, flags 0x%0h, clk %0.3f ns, reg_clk phase %0.2f ns, %0d events",
             test_name, cycles, flags, period_ns, reg_phase_ns, event_count);
    if (setup_errors == 0) plan_resets();
    if (setup_errors != 0) begin
      $display("BENCH FAIL: the case folder %s cannot be used", case_dir);
      $finish;
    end

    // hold both resets for 20 ns, then release 0.25 ns after a clk edge
    #20.0;
    @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;
    repeat (3) @(posedge clk);

    // drive and check every cycle
    run_started = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      cycle_count = cycle;
      edge_time = $realtime;
      #0.1;
      {rx_start, rx_valid, rx_data} = stim[cycle][769:0];
      // Toggle the scan inputs, which no flop may take while scan_en is 0
      scan_in = 9'($urandom);
      track_line(cycle);
      #(period_ns / 2.0 - 0.1);
      check_outputs(cycle);
      if (cycle % 1000 == 999)
        $display("cycle %0d: %0d data, %0d valid, %0d start, %0d beat, %0d register errors",
                 cycle + 1, data_mismatches, valid_mismatches, start_mismatches, beat_errors, register_errors);
      @(posedge clk);
    end
    close_segment();

    // let register accesses and resets finish
    cycle_count = cycles;
    #0.1;
    {rx_start, rx_valid, rx_data} = '0;
    for (int drain = 0; drain < DRAIN_LIMIT && !(master_done && resets_done && scans_done); drain++) begin
      @(posedge clk);
      cycle_count = cycles + drain + 1;
    end
    run_ended = 1'b1;
    if (!master_done) report_register("the event list did not finish within the run");
    if (!resets_done) report_setup("reset events did not finish within the run");
    if (!scans_done) report_setup("scan mode windows did not finish within the run");

    // beat count
    if (soft_beats_seen != soft_beats_expected) begin
      beat_errors++;
      $display("ERROR %0d soft_valid beats against %0d payload beats sent", soft_beats_seen, soft_beats_expected);
    end
    $display("payload beats: %0d sent in accepted packets, %0d lost to resets, %0d seen at the outputs, %0d packets",
             payload_beats_sent, payload_beats_lost, soft_beats_seen, packet_count);
    $display("register port: %0d accesses, %0d reads checked, %0d cut by a port reset, ack after %0d to %0d reg_clk edges",
             accesses_done, reads_checked, accesses_cut,
             accesses_done > 0 ? ack_latency_min : 0, ack_latency_max);

    // figures
    if (measure_throughput) begin
      if (segments_measured == 0) begin
        figure_errors++;
        $display("ERROR no complete payload without gaps to measure symbols_per_cycle");
      end else if (best_symbols % best_span == 0) begin
        $display("symbols_per_cycle: lowest of %0d payloads that entered without gaps", segments_measured);
        $display("FIGURE symbols_per_cycle %0d", best_symbols / best_span);
      end else begin
        $display("symbols_per_cycle: lowest of %0d payloads that entered without gaps", segments_measured);
        $display("FIGURE symbols_per_cycle %0.4f", real'(best_symbols) / real'(best_span));
      end
    end
    if (measure_training) begin
      if (training_cycles < 0) begin
        figure_errors++;
        $display("ERROR the first packet shows no nonzero soft output, so training latency cannot be measured");
      end else begin
        if (!training_tight)
          $display("note: the payload beat before the first trained one was not at the pins, so the latency is an upper bound");
        $display("FIGURE training_cycles %0d", training_cycles);
      end
    end

    // verdict
    if (setup_errors + data_mismatches + valid_mismatches + start_mismatches + beat_errors + register_errors
        + figure_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d data, %0d valid, %0d start mismatches, %0d beat errors, %0d register errors, %0d setup errors, %0d figure errors",
               data_mismatches, valid_mismatches, start_mismatches, beat_errors, register_errors, setup_errors,
               figure_errors);
    end
    $finish;
  end

  // reset events
  initial begin
    int target;
    wait (run_started);
    for (int index = 0; index < event_count; index++) begin
      logic [7:0] kind;
      kind = event_kind(index);
      if (kind != KIND_CORE_RESET && kind != KIND_PORT_RESET && kind != KIND_BOTH_RESET) continue;
      target = event_cycle(index);
      if (cycle_count > target || (cycle_count == target && $realtime > edge_time))
        report_setup($sformatf("reset event %0d at cycle %0d starts late", index, target));
      wait (cycle_count >= target);
      #0.25;
      if (kind != KIND_PORT_RESET) rst_n = 1'b0;
      if (kind != KIND_CORE_RESET) reg_rst_n = 1'b0;
      if (kind == KIND_CORE_RESET) $display("cycle %0d: core reset for %0d ns", cycle_count, event_data(index));
      if (kind == KIND_PORT_RESET) $display("cycle %0d: port reset for %0d ns", cycle_count, event_data(index));
      if (kind == KIND_BOTH_RESET) $display("cycle %0d: both resets for %0d ns", cycle_count, event_data(index));
      #(real'(event_data(index)));
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end
    resets_done = 1'b1;
  end

  // scan mode windows, which start 0.15 ns after a clk edge
  initial begin
    wait (run_started);
    for (int index = 0; index < event_count; index++) begin
      if (event_kind(index) != KIND_SCAN) continue;
      if (cycle_count > event_cycle(index))
        report_setup($sformatf("scan mode window %0d at cycle %0d starts late", index, event_cycle(index)));
      wait (cycle_count >= event_cycle(index));
      #0.15;
      if (!rst_n || !reg_rst_n) report_setup($sformatf("scan mode window %0d starts in a reset", index));
      scan_mode = 1'b1;
      $display("cycle %0d: scan mode for %0d ns", cycle_count, event_data(index));
      #(real'(event_data(index)));
      if (!rst_n || !reg_rst_n) report_setup($sformatf("scan mode window %0d ends in a reset", index));
      scan_mode = 1'b0;
    end
    scans_done = 1'b1;
  end

  // count reg_clk edges out of reset
  always @(posedge reg_clk) begin
    reg_edge_count <= reg_edge_count + 1;
    if (!rst_n || !reg_rst_n) edges_out_of_reset <= 0;
    else edges_out_of_reset <= edges_out_of_reset + 1;
  end

  always @(negedge rst_n or negedge reg_rst_n) begin
    if (access_busy) reset_in_access = 1'b1;
  end

  // a port reset cuts the access in flight
  always @(negedge reg_rst_n) begin
    if (access_busy) port_reset_cut = 1'b1;
  end

  // settle inputs late
  always @(posedge reg_clk) begin
    if (late_register_inputs && run_started && !access_busy) begin
      #0.2;
      if (!access_busy) begin
        reg_write = 1'($urandom);
        reg_addr = 8'($urandom);
        reg_wdata = $urandom;
      end
    end
  end

  // one four-phase access
  task automatic run_access(int index);
    logic [7:0] kind;
    logic [31:0] captured;
    int edges;
    int latency;
    int start_cycle;
    int fall_edges;
    bit is_read;
    bit from_idle;
    kind = event_kind(index);
    is_read = (kind != KIND_WRITE);

    #0.3;
    start_cycle = cycle_count;
    from_idle = (reg_edge_count - last_access_end >= IDLE_EDGES) && (edges_out_of_reset >= IDLE_EDGES);
    access_busy = 1'b1;
    port_reset_cut = 1'b0;
    reset_in_access = 1'b0;
    reg_write = !is_read;
    reg_req = 1'b1;
    if (late_register_inputs) begin
      reg_addr = 8'($urandom);
      reg_wdata = $urandom;
      #3.6;
    end
    reg_addr = event_addr(index);
    reg_wdata = event_data(index);
    awaiting_ack = 1'b1;

    // wait for the acknowledge
    edges = 0;
    latency = 0;
    forever begin
      @(posedge reg_clk);
      #0.3;
      latency++;
      if (port_reset_cut) begin
        awaiting_ack = 1'b0;
        reg_req = 1'b0;
        accesses_cut++;
        $display("cycle %0d: access %0d to 0x%02h from cycle %0d cut by a register port reset", cycle_count, index,
                 event_addr(index), start_cycle);
        wait (reg_rst_n);
        access_busy = 1'b0;
        last_access_end = reg_edge_count;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (edges_out_of_reset > 3) edges++;
      if (edges > ACK_RISE_LIMIT) begin
        report_register($sformatf("access %0d to 0x%02h timed out at cycle %0d without reg_ack", index,
                        event_addr(index), cycle_count));
        awaiting_ack = 1'b0;
        reg_req = 1'b0;
        access_busy = 1'b0;
        last_access_end = reg_edge_count;
        return;
      end
    end
    awaiting_ack = 1'b0;
    if (latency < ack_latency_min) ack_latency_min = latency;
    if (latency > ack_latency_max) ack_latency_max = latency;
    if (from_idle && !reset_in_access && (latency < IDLE_ACK_MIN || latency > IDLE_ACK_MAX))
      report_register($sformatf("access %0d from an idle port acknowledged at reg_clk edge %0d after reg_req, expected %0d to %0d",
                      index, latency, IDLE_ACK_MIN, IDLE_ACK_MAX));

    // check read data
    captured = reg_rdata;
    if (kind == KIND_READ) begin
      reads_checked++;
      if (captured !== event_expect(index))
        report_register($sformatf("read %0d of 0x%02h at cycle %0d returned 0x%08h, expected 0x%08h", index,
                        event_addr(index), cycle_count, captured, event_expect(index)));
    end else if (kind == KIND_READ_EITHER) begin
      reads_checked++;
      if (captured !== event_expect(index) && captured !== event_alt(index))
        report_register($sformatf("read %0d of 0x%02h at cycle %0d returned 0x%08h, expected 0x%08h or 0x%08h",
                        index, event_addr(index), cycle_count, captured, event_expect(index), event_alt(index)));
    end

    // release the request and wait for the acknowledge to fall
    reg_req = 1'b0;
    edges = 0;
    forever begin
      @(posedge reg_clk);
      #0.3;
      if (reg_ack !== 1'b1) break;
      if (is_read && reg_rdata !== captured && rst_n && reg_rst_n)
        report_register($sformatf("reg_rdata changed while reg_ack was high after read %0d", index));
      edges++;
      if (edges > ACK_FALL_LIMIT) begin
        report_register($sformatf("reg_ack stayed high after reg_req fell, access %0d", index));
        break;
      end
    end
    fall_edges = edges + 1;
    if (!reset_in_access && fall_edges > ACK_FALL_EDGES)
      report_register($sformatf("access %0d: reg_ack fell at reg_clk edge %0d after reg_req, expected %0d", index,
                      fall_edges, ACK_FALL_EDGES));
    accesses_done++;
    access_busy = 1'b0;
    last_access_end = reg_edge_count;
    if (is_read)
      $display("cycle %0d: read 0x%02h from cycle %0d, reg_ack after %0d reg_clk edges, data 0x%08h, low after %0d",
               cycle_count, event_addr(index), start_cycle, latency, captured, fall_edges);
    else
      $display("cycle %0d: write 0x%02h from cycle %0d, reg_ack after %0d reg_clk edges, low after %0d",
               cycle_count, event_addr(index), start_cycle, latency, fall_edges);
  endtask

  // register master
  initial begin
    int target;
    wait (run_started);
    for (int index = 0; index < event_count; index++) begin
      logic [7:0] kind;
      kind = event_kind(index);
      if (kind != KIND_WRITE && kind != KIND_READ && kind != KIND_READ_EITHER) continue;
      target = event_cycle(index);
      wait (cycle_count >= target);
      @(posedge reg_clk);
      run_access(index);
    end
    master_done = 1'b1;
  end

  // four-phase order of reg_ack
  always @(posedge reg_ack) begin
    if (released && !run_ended) begin
      if (!rst_n || !reg_rst_n)
        report_register($sformatf("reg_ack rose during a reset at cycle %0d", cycle_count));
      else if (!reg_req || !awaiting_ack)
        report_register($sformatf("reg_ack rose without a request at cycle %0d", cycle_count));
    end
  end

  always @(negedge reg_ack) begin
    if (released && !run_ended && reg_req && awaiting_ack && rst_n && reg_rst_n)
      report_register($sformatf("reg_ack fell before reg_req at cycle %0d", cycle_count));
  end

  // port outputs stay zero in reset
  always @(posedge reg_clk) begin
    logic was_in_reset;
    was_in_reset = !rst_n || !reg_rst_n;
    #0.3;
    if (run_started && was_in_reset && (!rst_n || !reg_rst_n) && (reg_ack !== 1'b0 || reg_rdata !== '0))
      report_register($sformatf("reg_ack %0b, reg_rdata 0x%08h during a reset at cycle %0d", reg_ack, reg_rdata,
                      cycle_count));
  end

  // watchdog
  initial begin
    realtime limit;
    wait (run_started);
    limit = (real'(cycles) + real'(DRAIN_LIMIT) + 500.0) * period_ns;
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
