// Mothwort-EQ top level

module mothwort_eq
  import eq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [767:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_start,

  output logic [511:0] soft_data,
  output logic         soft_valid,
  output logic         soft_start,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                   core_rst_n;
  logic                   port_rst_n_core;
  logic                   port_rst_n;
  logic                   core_rst_n_port;
  logic                   c_rst_n;
  logic                   r_rst_n;

  logic [15:0][WIN_W-1:0] win_data;
  logic                   win_valid;
  logic                   win_start;
  logic [3:0]             position;
  logic [767:0]           beat_b;
  logic                   pre_b;
  logic                   first_b;
  logic                   last_b;
  logic                   tag_b;

  logic [COEF_W-1:0]      coef_data;
  logic                   coef_load;
  logic [15:0][3:0]       err_sign;
  logic [15:0]            tile_soft_valid;
  logic [15:0]            tile_soft_start;
  logic [15:0]            tile_scan_out;
  logic [8:0]             chain_end;

  logic                   acc_en;
  logic                   acc_write;
  logic [7:0]             acc_addr;
  logic [31:0]            acc_wdata;
  logic [31:0]            acc_rdata;
  logic                   lms_en;
  logic [3:0]             mu;
  logic [127:0]           stage_x;
  logic [127:0]           stage_y;
  logic                   take;

  logic                   j_valid;
  logic [31:0]            j_a;
  logic [31:0]            j_b;
  logic [31:0]            j_c;
  logic [31:0]            j_d;
  logic                   j_tag;

  logic                   w_valid;
  logic [31:0]            w11;
  logic [31:0]            w12;
  logic [31:0]            w21;
  logic [31:0]            w22;
  logic                   w_singular;
  logic                   w_tag;

  // scan chain ends
  // Chain k runs through u_tile_2k and then u_tile_2k+1, and chain 8 holds
  // only the reg_clk flops. The top's own flops are spliced in after the tiles
  // once they are placed, so chain 8 is a plain wire until then.
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    assign chain_end[chain] = tile_scan_out[2*chain + 1];
  end
  assign chain_end[8] = scan_in[8];

  // Hold every chain output low outside test mode
  assign scan_out = chain_end & {9{scan_mode}};

  // outputs of the tile at position 0
  assign soft_valid = tile_soft_valid[0];
  assign soft_start = tile_soft_start[0];

  // core reset in both domains
  eq_reset_sync u_core_reset (
    .clk      (clk),
    .arst_n   (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  eq_reset_sync u_core_reset_port (
    .clk      (reg_clk),
    .arst_n   (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n_port)
  );

  // port reset in both domains
  eq_reset_sync u_port_reset (
    .clk      (reg_clk),
    .arst_n   (reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(port_rst_n)
  );

  eq_reset_sync u_port_reset_core (
    .clk      (clk),
    .arst_n   (reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(port_rst_n_core)
  );

  // handshake resets of each side
  assign c_rst_n = core_rst_n && port_rst_n_core;
  assign r_rst_n = port_rst_n && core_rst_n_port;

  // distributor
  eq_distributor u_distributor (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .rx_start (rx_start),
    .win_data (win_data),
    .win_valid(win_valid),
    .win_start(win_start),
    .position (position),
    .beat_b   (beat_b),
    .pre_b    (pre_b),
    .first_b  (first_b),
    .last_b   (last_b),
    .tag_b    (tag_b)
  );

  // tiles
  eq_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[0]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[0 +: 32]),
    .soft_valid(tile_soft_valid[0]),
    .soft_start(tile_soft_start[0]),
    .err_sign  (err_sign[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0]),
    .scan_out  (tile_scan_out[0])
  );

  eq_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[1]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[32 +: 32]),
    .soft_valid(tile_soft_valid[1]),
    .soft_start(tile_soft_start[1]),
    .err_sign  (err_sign[1]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_out[0]),
    .scan_out  (tile_scan_out[1])
  );

  eq_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[2]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[64 +: 32]),
    .soft_valid(tile_soft_valid[2]),
    .soft_start(tile_soft_start[2]),
    .err_sign  (err_sign[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1]),
    .scan_out  (tile_scan_out[2])
  );

  eq_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[3]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[96 +: 32]),
    .soft_valid(tile_soft_valid[3]),
    .soft_start(tile_soft_start[3]),
    .err_sign  (err_sign[3]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_out[2]),
    .scan_out  (tile_scan_out[3])
  );

  eq_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[4]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[128 +: 32]),
    .soft_valid(tile_soft_valid[4]),
    .soft_start(tile_soft_start[4]),
    .err_sign  (err_sign[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2]),
    .scan_out  (tile_scan_out[4])
  );

  eq_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[5]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[160 +: 32]),
    .soft_valid(tile_soft_valid[5]),
    .soft_start(tile_soft_start[5]),
    .err_sign  (err_sign[5]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_out[4]),
    .scan_out  (tile_scan_out[5])
  );

  eq_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[6]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[192 +: 32]),
    .soft_valid(tile_soft_valid[6]),
    .soft_start(tile_soft_start[6]),
    .err_sign  (err_sign[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3]),
    .scan_out  (tile_scan_out[6])
  );

  eq_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[7]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[224 +: 32]),
    .soft_valid(tile_soft_valid[7]),
    .soft_start(tile_soft_start[7]),
    .err_sign  (err_sign[7]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_out[6]),
    .scan_out  (tile_scan_out[7])
  );

  eq_tile u_tile_8 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[8]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[256 +: 32]),
    .soft_valid(tile_soft_valid[8]),
    .soft_start(tile_soft_start[8]),
    .err_sign  (err_sign[8]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[4]),
    .scan_out  (tile_scan_out[8])
  );

  eq_tile u_tile_9 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[9]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[288 +: 32]),
    .soft_valid(tile_soft_valid[9]),
    .soft_start(tile_soft_start[9]),
    .err_sign  (err_sign[9]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_out[8]),
    .scan_out  (tile_scan_out[9])
  );

  eq_tile u_tile_10 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[10]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[320 +: 32]),
    .soft_valid(tile_soft_valid[10]),
    .soft_start(tile_soft_start[10]),
    .err_sign  (err_sign[10]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5]),
    .scan_out  (tile_scan_out[10])
  );

  eq_tile u_tile_11 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[11]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[352 +: 32]),
    .soft_valid(tile_soft_valid[11]),
    .soft_start(tile_soft_start[11]),
    .err_sign  (err_sign[11]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_out[10]),
    .scan_out  (tile_scan_out[11])
  );

  eq_tile u_tile_12 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[12]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[384 +: 32]),
    .soft_valid(tile_soft_valid[12]),
    .soft_start(tile_soft_start[12]),
    .err_sign  (err_sign[12]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[6]),
    .scan_out  (tile_scan_out[12])
  );

  eq_tile u_tile_13 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[13]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[416 +: 32]),
    .soft_valid(tile_soft_valid[13]),
    .soft_start(tile_soft_start[13]),
    .err_sign  (err_sign[13]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_out[12]),
    .scan_out  (tile_scan_out[13])
  );

  eq_tile u_tile_14 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[14]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[448 +: 32]),
    .soft_valid(tile_soft_valid[14]),
    .soft_start(tile_soft_start[14]),
    .err_sign  (err_sign[14]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7]),
    .scan_out  (tile_scan_out[14])
  );

  eq_tile u_tile_15 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_data  (win_data[15]),
    .win_valid (win_valid),
    .win_start (win_start),
    .coef_data (coef_data),
    .coef_load (coef_load),
    .soft_data (soft_data[480 +: 32]),
    .soft_valid(tile_soft_valid[15]),
    .soft_start(tile_soft_start[15]),
    .err_sign  (err_sign[15]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_out[14]),
    .scan_out  (tile_scan_out[15])
  );

  // training
  eq_correlator u_correlator (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .beat_b (beat_b),
    .pre_b  (pre_b),
    .first_b(first_b),
    .last_b (last_b),
    .tag_b  (tag_b),
    .stage_x(stage_x),
    .stage_y(stage_y),
    .take   (take),
    .j_valid(j_valid),
    .j_a    (j_a),
    .j_b    (j_b),
    .j_c    (j_c),
    .j_d    (j_d),
    .j_tag  (j_tag)
  );

  eq_inverter u_inverter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (j_valid),
    .j_a       (j_a),
    .j_b       (j_b),
    .j_c       (j_c),
    .j_d       (j_d),
    .start_tag (j_tag),
    .w_valid   (w_valid),
    .w11       (w11),
    .w12       (w12),
    .w21       (w21),
    .w22       (w22),
    .w_singular(w_singular),
    .w_tag     (w_tag)
  );

  // LMS engine and broadcast
  eq_lms u_lms (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .win_data (win_data),
    .win_valid(win_valid),
    .position (position),
    .tag_b    (tag_b),
    .first_b  (first_b),
    .err_sign (err_sign),
    .lms_en   (lms_en),
    .mu       (mu),
    .w_valid  (w_valid),
    .w11      (w11),
    .w12      (w12),
    .w21      (w21),
    .w22      (w22),
    .w_tag    (w_tag),
    .coef_data(coef_data),
    .coef_load(coef_load)
  );

  // register port and bank
  eq_regport u_regport (
    .reg_clk  (reg_clk),
    .r_rst_n  (r_rst_n),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .clk      (clk),
    .c_rst_n  (c_rst_n),
    .acc_en   (acc_en),
    .acc_write(acc_write),
    .acc_addr (acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  eq_regbank u_regbank (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .acc_en       (acc_en),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_rdata    (acc_rdata),
    .lms_en       (lms_en),
    .mu           (mu),
    .stage_x      (stage_x),
    .stage_y      (stage_y),
    .take         (take),
    .pkt_start    (first_b),
    .payload_beat (win_valid),
    .load_done    (w_valid),
    .load_singular(w_singular)
  );

endmodule
