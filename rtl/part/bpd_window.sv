// Correlation window in three 64x64 macros, aligned to the segment grid.
module bpd_window
  import bpd_pkg::*;
(
  input                       clk,
  input                       rst_n,
  input                       start,
  input        [5:0]          coarse_i,
  input        [5:0]          coarse_q,
  input        [2:0]          carrier,
  input        [7:0]          tag,
  output logic                load_next,
  output logic                window_valid,
  output logic [31:0][11:0]   window_x,
  output logic [LOG_BINS-1:0] block_shift,
  output logic [LOG_BINS-1:0] window_shift,
  output logic [2:0]          window_carrier,
  output logic [7:0]          window_tag
);

  // SCHEDULE
  // Edge 1 writes the new sample, edges 2 and 3 read the two rows of its
  // carrier phase, and the aligned window is registered at edge 5.
  logic [3:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:0], start};
    end
  end

  // MACRO CONTROL
  logic [4:0]   position;
  logic         read_access;
  logic         macro_enable;
  logic [5:0]   macro_address;
  logic [191:0] row_write;
  logic [191:0] row_mask;
  logic [191:0] row_read;

  assign position = tag[5:1];
  assign read_access = stage[0] || stage[1];
  assign macro_enable = start || read_access;
  assign macro_address = {1'b0, carrier, tag[0], start ? position[4] : stage[1]};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      row_write[12*lane +: 12] = {coarse_q, coarse_i};
      row_mask[12*lane +: 12] = {12{start && (position[3:0] == 4'(lane))}};
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_macro
    bpd_sram_64x64 u_sram (
      .clk  (clk),
      .men  (macro_enable),
      .wen  (start),
      .ren  (read_access),
      .addr (macro_address),
      .din  (row_write[64*m +: 64]),
      .bm   (row_mask[64*m +: 64]),
      .dout (row_read[64*m +: 64])
    );
  end

  // READ DATA
  // The macro output goes straight into a register because its access time
  // leaves no room for logic in the same cycle.
  logic [191:0] read_capture;
  logic [191:0] row_low;

  always_ff @(posedge clk) begin
    read_capture <= row_read;
  end

  always_ff @(posedge clk) begin
    row_low <= read_capture;
  end

  // OFFSET CONTEXT
  logic [2:0] held_carrier;
  logic [7:0] held_tag;
  logic [4:0] oldest;

  always_ff @(posedge clk) begin
    if (start) begin
      held_carrier <= carrier;
      held_tag <= tag;
      oldest <= tag[5:1] + 5'd1;
    end
  end

  // ALIGNMENT
  // The oldest sample sits at position p + 1. The window is turned left by
  // that amount modulo the segment length only, so that every segment lies
  // in one aligned block. The rest of the turn is a whole number of blocks,
  // which the UW rotation and the block order absorb later.
  localparam int FINE_BITS = 5 - LOG_BINS;

  logic [11:0] level [FINE_BITS + 1][32];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      level[0][n] = row_low[12*n +: 12];
      level[0][n + 16] = read_capture[12*n +: 12];
    end
    for (int step = 0; step < FINE_BITS; step++) begin
      for (int n = 0; n < 32; n++) begin
        level[step + 1][n] = oldest[step] ? level[step][(n + (1 << step)) % 32] : level[step][n];
      end
    end
  end

  assign block_shift = oldest[4:FINE_BITS];

  // The window register is loaded every cycle and is valid in the cycle
  // after the second row read only.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 32; n++) begin
      window_x[n] <= level[FINE_BITS][n];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      window_carrier <= held_carrier;
      window_tag <= held_tag;
      window_shift <= block_shift;
    end
  end

  assign load_next = stage[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= stage[3];
    end
  end

endmodule
