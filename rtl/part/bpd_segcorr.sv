// Block sums of the aligned window against the rotated unique word.
module bpd_segcorr
  import bpd_pkg::*;
#(
  parameter int SUM_WIDTH = 13 - LOG_BINS
) (
  input                                            clk,
  input                                            rst_n,
  input                                            load_next,
  input                                            window_valid,
  input        [31:0][11:0]                        window_x,
  input        [LOG_BINS-1:0]                      block_shift,
  input        [LOG_BINS-1:0]                      window_shift,
  input        [2:0]                               window_carrier,
  input        [7:0]                               window_tag,
  input        [63:0]                              cfg_uw,
  output logic                                     segment_valid,
  output logic [NUM_BINS-1:0][SUM_WIDTH-1:0]       block_real,
  output logic [NUM_BINS-1:0][SUM_WIDTH-1:0]       block_imag,
  output logic [LOG_BINS-1:0]                      segment_shift,
  output logic [2:0]                               segment_carrier,
  output logic [7:0]                               segment_tag
);

  // UW SETTING
  // The UW is turned left by the whole blocks of the window turn, two bits a
  // symbol, so that symbol k meets the sample x_k.
  logic [63:0] uw_level [LOG_BINS + 1];
  logic [63:0] unique_word;

  assign uw_level[0] = cfg_uw;

  for (genvar step = 0; step < LOG_BINS; step++) begin : g_uw_turn
    localparam int BITS = 2 * SEG_LEN * (1 << step);

    assign uw_level[step + 1] = block_shift[step] ? {uw_level[step][63-BITS:0], uw_level[step][63:64-BITS]}
                                                  : uw_level[step];
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      unique_word <= uw_level[LOG_BINS];
    end
  end

  // PRODUCTS
  // With u = a + jb and a, b = +-1, x conj(u) is (a xi + b xq) + j(a xq - b xi).
  // A negated component is added as its one's complement and the missing
  // ones go into the block sum as single bits. The sign bit of every term is
  // also inverted, which makes the term unsigned with an offset of 32 that
  // the sum takes back as one constant.
  logic [31:0][5:0] real_from_i;
  logic [31:0][5:0] real_from_q;
  logic [31:0][5:0] imag_from_q;
  logic [31:0][5:0] imag_from_i;
  logic [31:0]      negate_a;
  logic [31:0]      negate_b;

  for (genvar k = 0; k < 32; k++) begin : g_symbol
    assign negate_a[k] = unique_word[2*k];
    assign negate_b[k] = unique_word[2*k+1];
    assign real_from_i[k] = window_x[k][5:0] ^ {!negate_a[k], {5{negate_a[k]}}};
    assign real_from_q[k] = window_x[k][11:6] ^ {!negate_b[k], {5{negate_b[k]}}};
    assign imag_from_q[k] = window_x[k][11:6] ^ {!negate_a[k], {5{negate_a[k]}}};
    assign imag_from_i[k] = window_x[k][5:0] ^ {negate_b[k], {5{!negate_b[k]}}};
  end

  // BLOCK SUMS
  // Block j of the aligned window holds segment j - shift.
  always_ff @(posedge clk) begin
    if (window_valid) begin
      for (int m = 0; m < NUM_BINS; m++) begin
        logic [SUM_WIDTH-1:0] sum_real;
        logic [SUM_WIDTH-1:0] sum_imag;
        sum_real = SUM_WIDTH'(-64 * SEG_LEN);
        sum_imag = SUM_WIDTH'(-64 * SEG_LEN);
        for (int i = 0; i < SEG_LEN; i++) begin
          sum_real = sum_real + SUM_WIDTH'(real_from_i[m * SEG_LEN + i]) + SUM_WIDTH'(real_from_q[m * SEG_LEN + i])
                   + SUM_WIDTH'(negate_a[m * SEG_LEN + i]) + SUM_WIDTH'(negate_b[m * SEG_LEN + i]);
          sum_imag = sum_imag + SUM_WIDTH'(imag_from_q[m * SEG_LEN + i]) + SUM_WIDTH'(imag_from_i[m * SEG_LEN + i])
                   + SUM_WIDTH'(negate_a[m * SEG_LEN + i]) + SUM_WIDTH'(!negate_b[m * SEG_LEN + i]);
        end
        block_real[m] <= sum_real;
        block_imag[m] <= sum_imag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      segment_shift <= window_shift;
      segment_carrier <= window_carrier;
      segment_tag <= window_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= window_valid;
    end
  end

endmodule
