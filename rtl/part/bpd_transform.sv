// B-point DFT across the segment sums, L bins a cycle over four cycles.
module bpd_transform
  import bpd_pkg::*;
#(
  parameter int SUM_WIDTH = 13 - LOG_BINS,
  parameter int OUT_WIDTH = 14
) (
  input                                              clk,
  input                                              rst_n,
  input                                              segment_valid,
  input        [NUM_BINS-1:0][SUM_WIDTH-1:0]         block_real,
  input        [NUM_BINS-1:0][SUM_WIDTH-1:0]         block_imag,
  input        [LOG_BINS-1:0]                        segment_shift,
  input        [2:0]                                 segment_carrier,
  input        [7:0]                                 segment_tag,
  output logic                                       bin_first,
  output logic [LANES-1:0][OUT_WIDTH-1:0]            bin_real,
  output logic [LANES-1:0][OUT_WIDTH-1:0]            bin_imag,
  output logic [2:0]                                 bin_carrier,
  output logic [7:0]                                 bin_tag
);

  localparam int SCALED_WIDTH = SUM_WIDTH + 8;
  localparam int ACC_WIDTH = OUT_WIDTH + 7;
  localparam int TERMS = 2 * NUM_BINS;
  localparam int GROUPS = TERMS / 4;
  localparam real TWO_PI = 6.283185307179586;

  // TWIDDLES
  // Taylor series, because real system functions are kept out of the RTL.
  // The conversion to int rounds half away from zero.
  function automatic real series_cos(input real angle);
    real term;
    real sum;
    term = 1.0;
    sum = 1.0;
    for (int k = 1; k < 30; k++) begin
      term = -term * angle * angle / real'((2 * k - 1) * (2 * k));
      sum = sum + term;
    end
    return sum;
  endfunction

  function automatic real turn_angle(input int n);
    int reduced;
    reduced = n % NUM_BINS;
    if (2 * reduced > NUM_BINS) begin
      reduced = reduced - NUM_BINS;
    end
    return TWO_PI * real'(reduced) / real'(NUM_BINS);
  endfunction

  function automatic int twiddle_cos(input int n);
    return int'(128.0 * series_cos(turn_angle(n)));
  endfunction

  function automatic int twiddle_sin(input int n);
    return int'(128.0 * series_cos(turn_angle(n) - TWO_PI / 4.0));
  endfunction

  // Index into the table of scaled sums, whose factors are C_0 to C_(L-1).
  function automatic int factor_slot(input int coefficient);
    int magnitude;
    int slot;
    magnitude = (coefficient < 0) ? -coefficient : coefficient;
    slot = 0;
    for (int s = 0; s < LANES; s++) begin
      if (twiddle_cos(s) == magnitude) begin
        slot = s;
      end
    end
    return slot;
  endfunction

  function automatic int real_coefficient(input int beat, input int lane, input int segment, input int part);
    int n;
    n = (segment * (beat * LANES + lane)) % NUM_BINS;
    return (part == 0) ? twiddle_cos(n) : twiddle_sin(n);
  endfunction

  function automatic int imag_coefficient(input int beat, input int lane, input int segment, input int part);
    int n;
    n = (segment * (beat * LANES + lane)) % NUM_BINS;
    return (part == 0) ? twiddle_cos(n) : -twiddle_sin(n);
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int trailing_zeros(input int value);
    int count;
    count = 0;
    for (int k = 1; k < 8; k++) begin
      if (value % (1 << k) == 0) begin
        count = k;
      end
    end
    return count;
  endfunction

  // A lane's sums leave out the power of two that all its factors share,
  // because those low bits would be constant.
  function automatic int lane_zeros(input int lane);
    int zeros;
    int coefficient;
    zeros = 7;
    for (int i = 0; i < 4; i++) begin
      for (int m = 0; m < NUM_BINS; m++) begin
        for (int part = 0; part < 2; part++) begin
          coefficient = magnitude(real_coefficient(i, lane, m, part));
          if (coefficient != 0 && trailing_zeros(coefficient) < zeros) begin
            zeros = trailing_zeros(coefficient);
          end
        end
      end
    end
    return zeros;
  endfunction

  // Largest sum of factor magnitudes that one group adds in any beat, in
  // units of the lane's shared power of two.
  function automatic int group_weight(input int lane, input int group);
    int weight;
    int heaviest;
    heaviest = 0;
    for (int i = 0; i < 4; i++) begin
      weight = 0;
      for (int m = 2 * group; m < 2 * group + 2; m++) begin
        for (int part = 0; part < 2; part++) begin
          weight = weight + magnitude(real_coefficient(i, lane, m, part));
        end
      end
      if (weight > heaviest) begin
        heaviest = weight;
      end
    end
    return heaviest >> lane_zeros(lane);
  endfunction

  // Negative factors add the one's complement, and the missing ones are
  // added back once per bin.
  function automatic int negative_count(input int beat, input int lane, input int imaginary);
    int count;
    int coefficient;
    count = 0;
    for (int m = 0; m < NUM_BINS; m++) begin
      for (int part = 0; part < 2; part++) begin
        coefficient = (imaginary == 0) ? real_coefficient(beat, lane, m, part) : imag_coefficient(beat, lane, m, part);
        if (coefficient < 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // SCHEDULE
  logic [2:0] stage;
  logic [1:0] beat;

  // The beat number is registered because it selects every term.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      beat <= '0;
    end else begin
      stage <= {stage[1:0], segment_valid};
      beat <= {stage[1] || stage[2], stage[0] || stage[2]};
    end
  end

  assign bin_first = stage[2];

  // SEGMENT ORDER
  // The block sums are turned back into segment order before scaling.
  logic [SUM_WIDTH-1:0] order_real [LOG_BINS + 1][NUM_BINS];
  logic [SUM_WIDTH-1:0] order_imag [LOG_BINS + 1][NUM_BINS];

  always_comb begin
    for (int m = 0; m < NUM_BINS; m++) begin
      order_real[0][m] = block_real[m];
      order_imag[0][m] = block_imag[m];
    end
    for (int step = 0; step < LOG_BINS; step++) begin
      for (int m = 0; m < NUM_BINS; m++) begin
        order_real[step + 1][m] = segment_shift[step] ? order_real[step][(m + (1 << step)) % NUM_BINS]
                                                      : order_real[step][m];
        order_imag[step + 1][m] = segment_shift[step] ? order_imag[step][(m + (1 << step)) % NUM_BINS]
                                                      : order_imag[step][m];
      end
    end
  end

  // SCALED SUMS
  // Each register holds the sum times the odd part of its factor, and the
  // power of two is applied where the terms are chosen.
  logic [LANES-1:0][SCALED_WIDTH-1:0] scaled_real [NUM_BINS];
  logic [LANES-1:0][SCALED_WIDTH-1:0] scaled_imag [NUM_BINS];

  for (genvar m = 0; m < NUM_BINS; m++) begin : g_scale
    for (genvar s = 0; s < LANES; s++) begin : g_factor
      localparam int ODD_FACTOR = twiddle_cos(s) >> trailing_zeros(twiddle_cos(s));
      localparam int WIDTH = SUM_WIDTH + $clog2(ODD_FACTOR);

      logic [WIDTH-1:0] product_real;
      logic [WIDTH-1:0] product_imag;

      // The block sums are held for four cycles, so this register is
      // loaded every cycle.
      always_ff @(posedge clk) begin
        product_real <= WIDTH'(signed'(order_real[LOG_BINS][m])) * WIDTH'(ODD_FACTOR);
        product_imag <= WIDTH'(signed'(order_imag[LOG_BINS][m])) * WIDTH'(ODD_FACTOR);
      end

      assign scaled_real[m][s] = SCALED_WIDTH'(signed'(product_real));
      assign scaled_imag[m][s] = SCALED_WIDTH'(signed'(product_imag));
    end
  end

  // TERM SELECTION
  logic [TERMS-1:0][ACC_WIDTH-1:0] real_term [LANES];
  logic [TERMS-1:0][ACC_WIDTH-1:0] imag_term [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    for (genvar m = 0; m < NUM_BINS; m++) begin : g_segment
      for (genvar part = 0; part < 2; part++) begin : g_part
        logic [3:0][ACC_WIDTH-1:0] real_choice;
        logic [3:0][ACC_WIDTH-1:0] imag_choice;

        for (genvar i = 0; i < 4; i++) begin : g_beat
          localparam int REAL_FACTOR = real_coefficient(i, j, m, part);
          localparam int IMAG_FACTOR = imag_coefficient(i, j, m, part);
          localparam int REAL_SLOT = factor_slot(REAL_FACTOR);
          localparam int IMAG_SLOT = factor_slot(IMAG_FACTOR);
          localparam int REAL_SHIFT = trailing_zeros(twiddle_cos(REAL_SLOT)) - lane_zeros(j);
          localparam int IMAG_SHIFT = trailing_zeros(twiddle_cos(IMAG_SLOT)) - lane_zeros(j);

          // Sr C and Si D make the real sum, Si C and -Sr D the imaginary one.
          if (REAL_FACTOR == 0) begin : g_real_zero
            assign real_choice[i] = '0;
          end else begin : g_real_used
            logic [ACC_WIDTH-1:0] source;

            if (part == 0) begin : g_cos
              assign source = ACC_WIDTH'(signed'(scaled_real[m][REAL_SLOT])) << REAL_SHIFT;
            end else begin : g_sin
              assign source = ACC_WIDTH'(signed'(scaled_imag[m][REAL_SLOT])) << REAL_SHIFT;
            end

            assign real_choice[i] = (REAL_FACTOR > 0) ? source : ~source;
          end

          if (IMAG_FACTOR == 0) begin : g_imag_zero
            assign imag_choice[i] = '0;
          end else begin : g_imag_used
            logic [ACC_WIDTH-1:0] source;

            if (part == 0) begin : g_cos
              assign source = ACC_WIDTH'(signed'(scaled_imag[m][IMAG_SLOT])) << IMAG_SHIFT;
            end else begin : g_sin
              assign source = ACC_WIDTH'(signed'(scaled_real[m][IMAG_SLOT])) << IMAG_SHIFT;
            end

            assign imag_choice[i] = (IMAG_FACTOR > 0) ? source : ~source;
          end
        end

        assign real_term[j][2 * m + part] = real_choice[beat];
        assign imag_term[j][2 * m + part] = imag_choice[beat];
      end
    end
  end

  // PARTIAL SUMS
  // A group register is only as wide as its largest sum, so that no bit of
  // it repeats the sign.
  logic [GROUPS-1:0][ACC_WIDTH-1:0] real_group [LANES];
  logic [GROUPS-1:0][ACC_WIDTH-1:0] imag_group [LANES];
  logic [1:0]                       partial_beat;

  for (genvar j = 0; j < LANES; j++) begin : g_sum
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int WIDTH = SUM_WIDTH + $clog2(group_weight(j, g));

      logic [WIDTH-1:0] real_partial;
      logic [WIDTH-1:0] imag_partial;

      always_ff @(posedge clk) begin
        real_partial <= WIDTH'(real_term[j][4*g] + real_term[j][4*g+1] + real_term[j][4*g+2] + real_term[j][4*g+3]);
        imag_partial <= WIDTH'(imag_term[j][4*g] + imag_term[j][4*g+1] + imag_term[j][4*g+2] + imag_term[j][4*g+3]);
      end

      assign real_group[j][g] = ACC_WIDTH'(signed'(real_partial));
      assign imag_group[j][g] = ACC_WIDTH'(signed'(imag_partial));
    end
  end

  always_ff @(posedge clk) begin
    partial_beat <= beat;
  end

  // BIN SUMS
  logic [LANES-1:0][ACC_WIDTH-1:0] real_correction;
  logic [LANES-1:0][ACC_WIDTH-1:0] imag_correction;
  logic [LANES-1:0][ACC_WIDTH-1:0] real_total;
  logic [LANES-1:0][ACC_WIDTH-1:0] imag_total;
  logic [LANES-1:0][OUT_WIDTH-1:0] real_bin;
  logic [LANES-1:0][OUT_WIDTH-1:0] imag_bin;

  for (genvar j = 0; j < LANES; j++) begin : g_correction
    logic [3:0][ACC_WIDTH-1:0] real_count;
    logic [3:0][ACC_WIDTH-1:0] imag_count;

    for (genvar i = 0; i < 4; i++) begin : g_beat
      assign real_count[i] = ACC_WIDTH'(negative_count(i, j, 0));
      assign imag_count[i] = ACC_WIDTH'(negative_count(i, j, 1));
    end

    assign real_correction[j] = real_count[partial_beat];
    assign imag_correction[j] = imag_count[partial_beat];

    // The sums are in units of the lane's shared power of two.
    localparam int LOW_BIT = 7 - lane_zeros(j);

    assign real_bin[j] = real_total[j][LOW_BIT +: OUT_WIDTH];
    assign imag_bin[j] = imag_total[j][LOW_BIT +: OUT_WIDTH];
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      real_total[j] = real_correction[j];
      imag_total[j] = imag_correction[j];
      for (int g = 0; g < GROUPS; g++) begin
        real_total[j] = real_total[j] + real_group[j][g];
        imag_total[j] = imag_total[j] + imag_group[j][g];
      end
    end
  end

  always_ff @(posedge clk) begin
    bin_real <= real_bin;
    bin_imag <= imag_bin;
  end

  // CONTEXT
  always_ff @(posedge clk) begin
    if (segment_valid) begin
      bin_carrier <= segment_carrier;
      bin_tag <= segment_tag;
    end
  end

endmodule
