// Bin power, cell-average threshold per carrier, peak search and detection beats.
module bpd_cfar
  import bpd_pkg::*;
(
  input                                    clk,
  input                                    rst_n,
  input                                    bin_first,
  input        [LANES-1:0][13:0]           bin_real,
  input        [LANES-1:0][13:0]           bin_imag,
  input        [2:0]                       bin_carrier,
  input        [7:0]                       bin_tag,
  input        [7:0]                       cfg_scale,
  input        [7:0]                       cfg_carrier_en,
  output logic                             det_valid,
  output logic                             det_first,
  output logic [2:0]                       det_carrier,
  output logic [7:0]                       det_tag,
  output logic [LANES-1:0]                 det_hit,
  output logic [16*LANES-1:0]              det_power
);

  localparam int SUM_WIDTH = 16 + LOG_BINS;
  localparam int DELAY = 6;

  // SCHEDULE
  // Bit k is set k + 1 cycles after the first bins of an offset arrive. Sums
  // and peak take bits 1 to 4, the carrier state is read at 2 and written at
  // 5, the hit is decided at 6 and the beats leave at 7 to 10.
  logic [10:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[9:0], bin_first};
    end
  end

  // SQUARES
  // The square of y is formed from its one's complement magnitude v and sign
  // s as v^2 + s(2v + 1), with each cross product taken once. The partial
  // products are split in two halves that the power stage adds. The low half
  // also takes the square of the split row, so that the high half starts at
  // bit 10. Bits 1 and 0 of the low half are not kept, because y^2 is 0 or 1
  // modulo 4 and the two of them never carry into bit 2 of the sum.
  localparam int SPLIT_ROW = 4;

  logic [LANES-1:0][18:2]  square_real_low;
  logic [LANES-1:0][25:10] square_real_high;
  logic [LANES-1:0][18:2]  square_imag_low;
  logic [LANES-1:0][25:10] square_imag_high;

  function automatic logic [26:0] square_part(input logic [13:0] value, input logic upper);
    logic [12:0] magnitude;
    logic        negative;
    logic [26:0] result;
    negative = value[13];
    magnitude = value[12:0] ^ {13{negative}};
    result = (negative && !upper) ? {13'd0, magnitude, 1'b1} : 27'd0;
    for (int i = 0; i < 13; i++) begin
      if ((i > SPLIT_ROW) == upper) begin
        result = result + (27'(magnitude[i]) << (2 * i));
      end
      if ((i >= SPLIT_ROW) == upper) begin
        for (int k = i + 1; k < 13; k++) begin
          result = result + (27'(magnitude[i] && magnitude[k]) << (i + k + 1));
        end
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [26:0] real_low;
      logic [26:0] real_high;
      logic [26:0] imag_low;
      logic [26:0] imag_high;
      real_low = square_part(bin_real[j], 1'b0);
      real_high = square_part(bin_real[j], 1'b1);
      imag_low = square_part(bin_imag[j], 1'b0);
      imag_high = square_part(bin_imag[j], 1'b1);
      square_real_low[j] <= real_low[18:2];
      square_real_high[j] <= real_high[25:10];
      square_imag_low[j] <= imag_low[18:2];
      square_imag_high[j] <= imag_high[25:10];
    end
  end

  // POWER
  logic [LANES-1:0][15:0] power;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [27:0] energy;
      energy = (28'({square_real_low[j], 2'd0}) + 28'({square_real_high[j], 10'd0})
              + 28'({square_imag_low[j], 2'd0}) + 28'({square_imag_high[j], 10'd0})) >> 6;
      if (energy[27:16] != '0) begin
        power[j] <= 16'hffff;
      end else begin
        power[j] <= energy[15:0];
      end
    end
  end

  // BIN SUM AND PEAK
  // Bins arrive in increasing order, so a lane takes the peak only when it
  // beats the peak so far and every lower lane strictly and no higher lane
  // beats it. The lowest bin of the greatest power wins.
  logic [1:0]           accumulate_beat;
  logic                 accumulate_enable;
  logic [SUM_WIDTH-1:0] power_sum;
  logic [15:0]          peak_power;
  logic [LOG_BINS-1:0]  peak_bin;
  logic [LANES-1:0]     lane_wins;

  assign accumulate_beat = {stage[3] || stage[4], stage[2] || stage[4]};
  assign accumulate_enable = stage[1] || stage[2] || stage[3] || stage[4];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_wins[j] = stage[1] || (power[j] > peak_power);
      for (int k = 0; k < LANES; k++) begin
        if (k < j && power[k] >= power[j]) begin
          lane_wins[j] = 1'b0;
        end
        if (k > j && power[k] > power[j]) begin
          lane_wins[j] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_enable) begin
      logic [SUM_WIDTH-1:0] sum;
      sum = stage[1] ? '0 : power_sum;
      for (int j = 0; j < LANES; j++) begin
        sum = sum + SUM_WIDTH'(power[j]);
      end
      power_sum <= sum;
      for (int j = 0; j < LANES; j++) begin
        if (lane_wins[j]) begin
          peak_power <= power[j];
          peak_bin <= LOG_BINS'(accumulate_beat * LANES + j);
        end
      end
    end
  end

  // OFFSET CONTEXT
  logic [2:0] carrier_early;
  logic [7:0] tag_early;
  logic [2:0] carrier_middle;
  logic [7:0] tag_middle;
  logic [2:0] carrier_late;
  logic [7:0] tag_late;

  always_ff @(posedge clk) begin
    if (bin_first) begin
      carrier_early <= bin_carrier;
      tag_early <= bin_tag;
    end
    if (stage[2]) begin
      carrier_middle <= carrier_early;
      tag_middle <= tag_early;
    end
    if (stage[5]) begin
      carrier_late <= carrier_middle;
      tag_late <= tag_middle;
    end
  end

  // CARRIER STATE
  logic [6:0]  fill [8];
  logic [20:0] noise [8];

  // THRESHOLD
  // The previous offset of the same carrier has updated its noise sum by now,
  // so the product is formed over two cycles ahead of the decision. The mean
  // is bits 20 to 5 of the noise sum read for the state update.
  logic [6:0]  fill_read;
  logic [20:0] noise_read;
  logic [7:0]  scale;
  logic [15:0] product_low;        // already shifted right by 4
  logic [19:0] product_high;
  logic [19:0] threshold;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      scale <= cfg_scale;
    end
    if (stage[3]) begin
      product_low <= 16'((20'(noise_read[20:5]) * scale[3:0]) >> 4);
      product_high <= noise_read[20:5] * scale[7:4];
    end
    if (stage[4]) begin
      threshold <= 20'(product_low) + product_high;
    end
  end

  // STATE UPDATE
  // The carrier state is read with the threshold and the new values are
  // prepared while the last bins are still summed.
  logic [6:0]  fill_next;
  logic        offset_valid;
  logic        offset_first;
  logic [20:0] noise_decayed;
  logic [15:0] bin_mean;
  logic [20:0] noise_next;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      fill_read <= fill[carrier_early];
      noise_read <= noise[carrier_early];
    end
    if (stage[3]) begin
      fill_next <= (fill_read == 7'd127) ? 7'd127 : fill_read + 7'd1;
      offset_valid <= fill_read >= 7'd63;
      offset_first <= fill_read == 7'd63;
      noise_decayed <= noise_read - 21'(noise_read[20:5]);
    end
  end

  assign bin_mean = 16'(power_sum >> LOG_BINS);

  always_comb begin
    if (offset_first) begin
      noise_next = {bin_mean, 5'd0};
    end else if (offset_valid) begin
      noise_next = noise_decayed + 21'(bin_mean);
    end else begin
      noise_next = noise_read;
    end
  end

  // DECISION
  logic        decide_valid;
  logic        decide_first;
  logic [15:0] decide_power;
  logic [LOG_BINS-1:0] decide_bin;
  logic        hit;
  logic        beat_valid;
  logic [LOG_BINS-1:0] beat_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        fill[c] <= '0;
        noise[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (!cfg_carrier_en[c]) begin
          fill[c] <= '0;
          noise[c] <= '0;
        end else if (stage[5] && carrier_middle == 3'(c)) begin
          fill[c] <= fill_next;
          noise[c] <= noise_next;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      hit <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (stage[5]) begin
        decide_valid <= offset_valid && cfg_carrier_en[carrier_middle];
      end
      if (stage[6]) begin
        hit <= decide_valid && !decide_first && (20'(decide_power) > threshold);
        beat_valid <= decide_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      decide_first <= offset_first;
      decide_power <= peak_power;
      decide_bin <= peak_bin;
    end
    if (stage[6]) begin
      beat_bin <= decide_bin;
    end
  end

  // POWER DELAY
  logic [LANES-1:0][15:0] power_delay [DELAY];

  always_ff @(posedge clk) begin
    power_delay[0] <= power;
    for (int d = 1; d < DELAY; d++) begin
      power_delay[d] <= power_delay[d - 1];
    end
  end

  // BEATS
  logic       beat_enable;
  logic [1:0] beat_index;

  assign beat_enable = stage[7] || stage[8] || stage[9] || stage[10];
  assign beat_index = {stage[9] || stage[10], stage[8] || stage[10]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_first <= 1'b0;
      det_carrier <= '0;
      det_tag <= '0;
      det_hit <= '0;
      det_power <= '0;
    end else begin
      det_valid <= beat_enable && beat_valid;
      det_first <= stage[7] && beat_valid;
      if (stage[7]) begin
        det_carrier <= carrier_late;
        det_tag <= tag_late;
      end
      if (beat_enable) begin
        for (int j = 0; j < LANES; j++) begin
          det_hit[j] <= hit && (beat_bin == LOG_BINS'(beat_index * LANES + j));
          det_power[16*j +: 16] <= power_delay[DELAY - 1][j];
        end
      end
    end
  end

endmodule
