// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam int IdleCycles = 300;
  localparam int TailCycles = 200;
  localparam int Outputs = 14;

  // Clocks and resets
  // Both resets are held for 20.2 ns, just over the minimum of two reg_clk
  // periods, and released 0.3 ns ahead of a clk edge. The pins start unknown.
  localparam realtime ResetRelease = 20.2;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic [767:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_start = 1'b0;
  logic [511:0] soft_data;
  logic         soft_valid;
  logic         soft_start;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  mothwort_eq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_start  (rx_start),
    .soft_data (soft_data),
    .soft_valid(soft_valid),
    .soft_start(soft_start),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #0.5 clk = !clk;

  initial begin
    #0.35;
    forever #5 reg_clk = !reg_clk;
  end

  // Count edges from the first edge after each reset release
  int  core_edge = 0;
  int  port_edge = 0;
  int  core_release_edge = -1;
  int  port_release_edge = -1;
  bit  released = 1'b0;

  always @(posedge clk) begin
    core_edge++;
    if (released && core_release_edge < 0) core_release_edge = core_edge;
  end

  always @(posedge reg_clk) begin
    port_edge++;
    if (released && port_release_edge < 0) port_release_edge = port_edge;
  end

  // Count payload beats at the output
  int payload_beats = 0;

  always @(posedge clk) begin
    if (soft_valid === 1'b1) payload_beats++;
  end

  // Output table
  string name [Outputs];
  bit    port_domain [Outputs];
  bit    control [Outputs];
  int    first_known [Outputs];
  int    unknown_after [Outputs];
  int    failures = 0;

  initial begin
    name[0] = "reg_ack";
    port_domain[0] = 1'b1;
    control[0] = 1'b1;
    name[1] = "soft_valid";
    control[1] = 1'b1;
    name[2] = "soft_start";
    control[2] = 1'b1;
    for (int chain = 0; chain < 9; chain++) begin
      name[3 + chain] = $sformatf("scan_out[%0d]", chain);
      port_domain[3 + chain] = chain == 8;
      control[3 + chain] = 1'b1;
    end
    name[12] = "soft_data";
    name[13] = "reg_rdata";
    port_domain[13] = 1'b1;
    for (int port = 0; port < Outputs; port++) begin
      first_known[port] = -1;
      unknown_after[port] = -1;
    end
  end

  // Shift the chain bit down rather than select it, because Icarus reports a
  // variable bit-select of a vector with any unknown bit as unknown.
  function automatic bit unknown(int port);
    logic [8:0] chain_bits;
    chain_bits = scan_out >> (port - 3);
    case (port)
      0: return $isunknown(reg_ack);
      1: return $isunknown(soft_valid);
      2: return $isunknown(soft_start);
      12: return $isunknown(soft_data);
      13: return $isunknown(reg_rdata);
      default: return $isunknown(chain_bits[0]);
    endcase
  endfunction

  // Name an edge by its distance from the release edge E
  function automatic string relative(int distance);
    if (distance < 0) return $sformatf("E-%0d", -distance);
    return $sformatf("E+%0d", distance);
  endfunction

  function automatic string clock_name(bit port_clock);
    if (port_clock) return "reg_clk";
    return "clk";
  endfunction

  function automatic string kind(bit is_control);
    if (is_control) return "control";
    return "data";
  endfunction

  // Data outputs are reported but not judged, because gate-level X
  // pessimism in the datapath can leave them unknown.
  function automatic string verdict(bit passed, bit judged);
    if (!judged) return passed ? "known" : "unknown, not judged";
    if (passed) return "PASS";
    return "FAIL";
  endfunction

  // Sample every output between clk edges
  // A port must be known from the second edge of its domain after the
  // release, the edge at which the first beat or request is taken.
  always @(negedge clk) begin
    for (int port = 0; port < Outputs; port++) begin
      int edge_count;
      int release_edge;
      edge_count = port_domain[port] ? port_edge : core_edge;
      release_edge = port_domain[port] ? port_release_edge : core_release_edge;
      if (unknown(port)) begin
        first_known[port] = -1;
        if (release_edge >= 0 && edge_count >= release_edge + 2 && unknown_after[port] < 0) begin
          unknown_after[port] = edge_count - release_edge;
          $display("%0.1f ns: %s unknown at %s edge %s", $realtime, name[port],
                   clock_name(port_domain[port]), relative(edge_count - release_edge));
        end
      end else if (first_known[port] < 0) begin
        first_known[port] = edge_count;
      end
    end
  end

  // Count the clk edges at which a chain output is not 0 outside test mode.
  // The output gate holds it low from power-up, reset or not.
  int scan_out_high = 0;

  always @(negedge clk) begin
    if (scan_mode === 1'b0 && scan_out !== '0) begin
      if (scan_out_high == 0) $display("%0.1f ns: scan_out is %b with scan_mode at 0", $realtime, scan_out);
      scan_out_high++;
    end
  end

  // Take a read on the register port
  task automatic read_register(logic [7:0] address);
    int wait_edges;
    @(posedge reg_clk);
    reg_addr <= address;
    reg_write <= 1'b0;
    reg_req <= 1'b1;
    wait_edges = 0;
    while (reg_ack !== 1'b1 && wait_edges < 20) begin
      @(posedge reg_clk);
      wait_edges++;
    end
    $display("%0.1f ns: read of 0x%02h gave reg_ack %b, reg_rdata 0x%08h after %0d edges", $realtime,
             address, reg_ack, reg_rdata, wait_edges);
    if (reg_ack !== 1'b1) begin
      $display("%0.1f ns: no acknowledge", $realtime);
      failures++;
    end
    reg_req <= 1'b0;
    wait_edges = 0;
    while (reg_ack !== 1'b0 && wait_edges < 20) begin
      @(posedge reg_clk);
      wait_edges++;
    end
  endtask

  // Send one beat on the sample input
  task automatic beat(bit valid, bit start);
    @(posedge clk);
    rx_valid <= valid;
    rx_start <= start;
    if (valid) begin
      for (int word = 0; word < 24; word++) rx_data[word*32 +: 32] <= $urandom;
    end
  endtask

  initial begin
    $display("Resets asserted from an unknown start, released at %0.1f ns", ResetRelease);
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(ResetRelease - 0.1);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;

    $display("Idle for %0d cycles", IdleCycles);
    repeat (IdleCycles) @(posedge clk);

    $display("Packet of 4 preamble beats, 40 idle beats and 8 payload beats");
    beat(1'b1, 1'b1);
    repeat (3) beat(1'b1, 1'b0);
    repeat (40) beat(1'b0, 1'b0);
    repeat (8) beat(1'b1, 1'b0);
    beat(1'b0, 1'b0);

    $display("Register reads of ID and STATUS");
    read_register(8'h00);
    read_register(8'h03);

    repeat (TailCycles) @(posedge clk);
    $display("%0d payload beats left on soft_data", payload_beats);

    // Report every output
    $display("%-16s %-8s %-8s %-24s %s", "Output", "Kind", "Clock", "First known edge", "Result");
    for (int port = 0; port < Outputs; port++) begin
      int release_edge;
      bit passed;
      string known;
      release_edge = port_domain[port] ? port_release_edge : core_release_edge;
      passed = unknown_after[port] < 0 && first_known[port] >= 0;
      if (first_known[port] < 0) known = "still unknown";
      else known = $sformatf("%0d (%s)", first_known[port], relative(first_known[port] - release_edge));
      $display("%-16s %-8s %-8s %-24s %s", name[port], kind(control[port]), clock_name(port_domain[port]),
               known, verdict(passed, control[port]));
      if (!passed && control[port]) failures++;
    end
    $display("Release edge E is clk edge %0d and reg_clk edge %0d; every control output must be known from E+2",
             core_release_edge, port_release_edge);
    $display("scan_out not 0 with scan_mode at 0 at %0d of %0d clk edges: %s", scan_out_high, core_edge,
             verdict(scan_out_high == 0, 1'b1));
    if (scan_out_high != 0) failures++;

    if (failures != 0) begin
      $display("Four-state FAIL, failed checks: %0d", failures);
      $fatal(1);
    end
    $display("Four-state PASS");
    $finish;
  end

endmodule
