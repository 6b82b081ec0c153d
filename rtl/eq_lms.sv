// LMS engine and coefficient broadcast

module eq_lms
  import eq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [15:0][WIN_W-1:0] win_data,
  input  logic                   win_valid,
  input  logic [3:0]             position,
  input  logic                   tag_b,
  input  logic                   first_b,

  input  logic [15:0][3:0]       err_sign,

  input  logic                   lms_en,
  input  logic [3:0]             mu,

  input  logic                   w_valid,
  input  logic [31:0]            w11,
  input  logic [31:0]            w12,
  input  logic [31:0]            w21,
  input  logic [31:0]            w22,
  input  logic                   w_tag,

  output logic [COEF_W-1:0]      coef_data,
  output logic                   coef_load
);

  localparam int TERMS = 4 * TAPS;
  localparam int SAMPLES = 2 * TAPS;

  logic                          clear;

  logic [WIN_W-1:0]              selected;
  logic [8:3]                    beat_valid;
  logic [WIN_W-1:0]              beat_window [3:7];
  logic [3:0]                    beat_position [3:7];
  logic                          beat_tag [3:8];
  logic [3:0]                    beat_error;
  logic [3:0]                    beat_sign;
  logic [SAMPLES-1:0][14:0]      sum_step;
  logic [SAMPLES-1:0][14:0]      difference_step;
  logic [SAMPLES-1:0]            sum_negative;
  logic [SAMPLES-1:0]            difference_negative;
  logic [3:0]                    step_size;
  logic [3:0]                    next_step_size;

  logic                          trained;
  logic                          trained_tag;
  logic                          update;
  logic                          accum_load;
  logic [TERMS-1:0][31:0]        accum;
  logic [TERMS-1:0][31:0]        updated;
  logic [TERMS-1:0][31:0]        trained_set;

  logic [5:0]                    count;
  logic                          broadcast;
  logic [TERMS-1:0][13:0]        coef_next;

  assign clear = !rst_n;

  // coefficient of an accumulator component
  function automatic logic [6:0] coefficient(input logic signed [15:0] value);
    logic signed [16:0] bias;
    logic signed [16:0] rounded;
    // Round half away from zero by adding 255 instead of 256 below zero.
    bias = value[15] ? 17'sd255 : 17'sd256;
    rounded = (17'(value) + bias) >>> 9;
    if (rounded > 17'sd63) begin
      return 7'sd63;
    end else if (rounded < -17'sd63) begin
      return -7'sd63;
    end
    return 7'(rounded);
  endfunction

  // magnitude of the step of one gradient component
  // The step is sgn(g) * ((|g| * 256) >> mu): the magnitude is shifted, which
  // rounds it toward zero, and the gradient's sign is put back, so that the
  // step of -g is the negated step of g. |g| is at most 64.
  function automatic logic [14:0] step_magnitude(input logic signed [7:0] gradient, input logic [3:0] shift);
    logic [7:0] magnitude;
    magnitude = gradient[7] ? 8'(-gradient) : 8'(gradient);
    return {magnitude[6:0], 8'd0} >> shift;
  endfunction

  // subtract a step of the given magnitude and sign, and clamp
  // A negative step is added, so both signs take one adder with a carry in.
  function automatic logic [15:0] descend(input logic signed [15:0] value, input logic [14:0] magnitude,
                                          input logic negative);
    logic signed [15:0] operand;
    logic signed [16:0] carry;
    logic signed [16:0] result;
    operand = negative ? {1'b0, magnitude} : ~{1'b0, magnitude};
    carry = {16'd0, !negative};
    result = 17'(value) + 17'(operand) + carry;
    if (result > 17'sd32767) begin
      return 16'sd32767;
    end else if (result < -17'sd32767) begin
      return -16'sd32767;
    end
    return 16'(result);
  endfunction

  // valid pipeline, cycles 3 to 8
  always_ff @(posedge clk) begin
    beat_valid <= clear ? '0 : {beat_valid[7:3], win_valid};
  end

  // Select the window by AND-OR on the decoded position, which maps to
  // fewer cells than a binary mux tree.
  always_comb begin
    selected = '0;
    for (int k = 0; k < 16; k++) begin
      selected |= win_data[k] & {WIN_W{position == 4'(k)}};
    end
  end

  // window of the rotating position
  always_ff @(posedge clk) begin
    if (win_valid) begin
      beat_window[3] <= selected;
      beat_position[3] <= position;
      beat_tag[3] <= tag_b;
    end
  end

  // delay the window to its error
  for (genvar n = 4; n <= 8; n++) begin : g_delay
    always_ff @(posedge clk) begin
      if (beat_valid[n-1]) begin
        beat_tag[n] <= beat_tag[n-1];
      end
    end

    if (n <= 7) begin : g_window
      always_ff @(posedge clk) begin
        if (beat_valid[n-1]) begin
          beat_window[n] <= beat_window[n-1];
          beat_position[n] <= beat_position[n-1];
        end
      end
    end
  end

  // error of the rotating position
  assign beat_error = err_sign[beat_position[7]];

  // Register the error, and the step magnitudes and signs of r + i and r - i
  // of every sample in cycle 7, so that the error from the tiles passes only
  // the position select before a register. Every gradient is one of these
  // two sums or its negation, which cycle 8 takes from the registered error:
  // the step of a negated sum has the same magnitude and the other sign.
  always_ff @(posedge clk) begin
    if (beat_valid[7]) begin
      beat_sign <= beat_error;
    end
  end

  for (genvar k = 0; k < SAMPLES; k++) begin : g_sample
    localparam int SAMPLE = (k / 2)*24 + (k % 2)*12;

    logic signed [7:0] real_part;
    logic signed [7:0] imag_part;
    logic signed [7:0] sum;
    logic signed [7:0] difference;

    assign real_part = 8'(signed'(beat_window[7][SAMPLE +: 6]));
    assign imag_part = 8'(signed'(beat_window[7][SAMPLE + 6 +: 6]));
    assign sum = real_part + imag_part;
    assign difference = real_part - imag_part;

    always_ff @(posedge clk) begin
      if (beat_valid[7]) begin
        sum_step[k] <= step_magnitude(sum, next_step_size);
        difference_step[k] <= step_magnitude(difference, next_step_size);
        sum_negative[k] <= sum[7];
        difference_negative[k] <= difference[7];
      end
    end
  end

  // step size of the packet
  always_ff @(posedge clk) begin
    if (first_b) begin
      step_size <= mu;
    end
  end

  // Steps are formed a cycle before they are applied, so they take the step
  // size that the update cycle will hold.
  assign next_step_size = first_b ? mu : step_size;

  // training state
  always_ff @(posedge clk) begin
    trained <= clear ? 1'b0 : trained || w_valid;
    trained_tag <= clear ? 1'b0 : (w_valid ? w_tag : trained_tag);
  end

  // sign-error update of every tap
  // With e = (1 - 2*error_i) + j(1 - 2*error_q), the gradient e * conj(x)
  // takes r + i or r - i, negated or not, in each component.
  for (genvar f = 0; f < 4; f++) begin : g_filter
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      localparam int N = f*TAPS + t;
      localparam int K = t*2 + f % 2;
      localparam int SIGN = (f / 2)*2;

      logic error_i;
      logic error_q;
      logic swap;

      assign error_i = beat_sign[SIGN];
      assign error_q = beat_sign[SIGN + 1];
      assign swap = error_i ^ error_q;

      assign updated[N][15:0] = descend(accum[N][15:0],
                                        swap ? difference_step[K] : sum_step[K],
                                        error_i ^ (swap ? difference_negative[K] : sum_negative[K]));
      assign updated[N][31:16] = descend(accum[N][31:16],
                                         swap ? sum_step[K] : difference_step[K],
                                         error_q ^ (swap ? sum_negative[K] : difference_negative[K]));
    end
  end

  // cursor taps from the inverter
  always_comb begin
    trained_set = '0;
    trained_set[0*TAPS + CURSOR] = w11;
    trained_set[1*TAPS + CURSOR] = w12;
    trained_set[2*TAPS + CURSOR] = w21;
    trained_set[3*TAPS + CURSOR] = w22;
  end

  // update conditions
  assign update = beat_valid[8] && lms_en && trained && beat_tag[8] == trained_tag;
  assign accum_load = update || w_valid || clear;

  // A training load in the same cycle wins over the update.
  always_ff @(posedge clk) begin
    if (accum_load) begin
      accum <= clear ? '0 : (w_valid ? trained_set : updated);
    end
  end

  // broadcast counter
  always_ff @(posedge clk) begin
    count <= clear ? 6'd0 : count + 6'd1;
  end

  assign broadcast = count == 6'd63 || w_valid;

  // coefficients of the trained set or the accumulators
  for (genvar n = 0; n < TERMS; n++) begin : g_coef
    if (n % TAPS == CURSOR) begin : g_cursor
      logic [31:0] source;

      assign source = w_valid ? trained_set[n] : accum[n];
      assign coef_next[n] = {coefficient(source[31:16]), coefficient(source[15:0])};
    end else begin : g_other
      assign coef_next[n] = w_valid ? 14'd0 : {coefficient(accum[n][31:16]), coefficient(accum[n][15:0])};
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (broadcast || clear) begin
      coef_data <= clear ? '0 : coef_next;
    end
  end

  always_ff @(posedge clk) begin
    coef_load <= clear ? 1'b0 : broadcast;
  end

endmodule
