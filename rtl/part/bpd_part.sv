// Detection partition for eight carriers, with its own clock roots and history.
module bpd_part
  import bpd_pkg::*;
(
  input                       clk_smp,
  input                       clk_rpt,
  input                       scan_clk,
  input                       rst_n,
  input                       smp_valid,
  input        [26:0]         smp_data,
  input        [63:0]         cfg_uw,
  input        [7:0]          cfg_scale,
  input        [7:0]          cfg_carrier_en,
  input                       cfg_clock_en,
  output logic                det_valid,
  output logic                det_first,
  output logic [2:0]          det_carrier,
  output logic [7:0]          det_tag,
  output logic [LANES-1:0]    det_hit,
  output logic [16*LANES-1:0] det_power,
  input                       rd_req,
  input        [8:0]          rd_addr,
  output logic [63:0]         rd_data,
  output logic                rd_valid,
  input        [3:0]          scan_in,
  output logic [3:0]          scan_out,
  input                       scan_en,
  input                       scan_mode
);

  localparam int SUM_WIDTH = 13 - LOG_BINS;
  localparam int BIN_WIDTH = 14;

  // CLOCK ROOTS
  logic smp_root;
  logic rpt_root;
  logic smp_clk;
  logic rpt_clk;

  bpd_clock_mux u_smp_mux (
    .clk_func  (clk_smp),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (smp_root)
  );

  bpd_clock_mux u_rpt_mux (
    .clk_func  (clk_rpt),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rpt_root)
  );

  // RESETS
  // The synchronizers sit on the ungated roots so that a reset is released
  // even while the partition clocks are stopped.
  logic smp_rst_n;
  logic rpt_rst_n;

  bpd_reset_sync u_smp_reset (
    .clk        (smp_root),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (smp_rst_n)
  );

  bpd_reset_sync u_rpt_reset (
    .clk        (rpt_root),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rpt_rst_n)
  );

  // ROOT GATING
  // The gates pass eight more clk_smp edges after cfg_clock_en falls, so a
  // readout already taken completes and rd_valid is low again before the
  // clocks stop. The clk_rpt gate takes its enable from the same clk_smp
  // register over a timed 2:1 path. The gates are open during reset, so that
  // every register behind them is also cleared by a clock edge where a
  // simulation from a random start sees no falling edge of its reset.
  logic [2:0] drain_count;
  logic       gate_enable;

  always_ff @(posedge smp_root or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      drain_count <= 3'd0;
      gate_enable <= 1'b1;
    end else begin
      if (cfg_clock_en) begin
        drain_count <= 3'd7;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
      gate_enable <= cfg_clock_en || (drain_count != 3'd0);
    end
  end

  bpd_clock_gate u_smp_gate (
    .clk         (smp_root),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (smp_clk)
  );

  bpd_clock_gate u_rpt_gate (
    .clk         (rpt_root),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (rpt_clk)
  );

  // INPUT BUFFER
  logic       start;
  logic [7:0] sample_i;
  logic [7:0] sample_q;
  logic [2:0] carrier;
  logic [7:0] tag;

  bpd_input u_input (
    .clk            (smp_clk),
    .rst_n          (smp_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .cfg_carrier_en (cfg_carrier_en),
    .start          (start),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .carrier        (carrier),
    .tag            (tag)
  );

  // HISTORY
  bpd_history u_history (
    .clk_smp      (smp_clk),
    .rst_smp_n    (smp_rst_n),
    .clk_rpt      (rpt_clk),
    .rst_rpt_n    (rpt_rst_n),
    .cfg_clock_en (cfg_clock_en),
    .start        (start),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .carrier      (carrier),
    .tag          (tag),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid)
  );

  // WINDOW
  logic              load_next;
  logic              window_valid;
  logic [31:0][11:0] window_x;
  logic [LOG_BINS-1:0] block_shift;
  logic [LOG_BINS-1:0] window_shift;
  logic [2:0]        window_carrier;
  logic [7:0]        window_tag;

  bpd_window u_window (
    .clk            (smp_clk),
    .rst_n          (smp_rst_n),
    .start          (start),
    .coarse_i       (sample_i[7:2]),
    .coarse_q       (sample_q[7:2]),
    .carrier        (carrier),
    .tag            (tag),
    .load_next      (load_next),
    .window_valid   (window_valid),
    .window_x       (window_x),
    .block_shift    (block_shift),
    .window_shift   (window_shift),
    .window_carrier (window_carrier),
    .window_tag     (window_tag)
  );

  // SEGMENT CORRELATION
  logic                               segment_valid;
  logic [NUM_BINS-1:0][SUM_WIDTH-1:0] block_real;
  logic [NUM_BINS-1:0][SUM_WIDTH-1:0] block_imag;
  logic [LOG_BINS-1:0]                segment_shift;
  logic [2:0]                         segment_carrier;
  logic [7:0]                         segment_tag;

  bpd_segcorr #(
    .SUM_WIDTH (SUM_WIDTH)
  ) u_segcorr (
    .clk             (smp_clk),
    .rst_n           (smp_rst_n),
    .load_next       (load_next),
    .window_valid    (window_valid),
    .window_x        (window_x),
    .block_shift     (block_shift),
    .window_shift    (window_shift),
    .window_carrier  (window_carrier),
    .window_tag      (window_tag),
    .cfg_uw          (cfg_uw),
    .segment_valid   (segment_valid),
    .block_real    (block_real),
    .block_imag    (block_imag),
    .segment_shift   (segment_shift),
    .segment_carrier (segment_carrier),
    .segment_tag     (segment_tag)
  );

  // TRANSFORM
  logic                            bin_first;
  logic [LANES-1:0][BIN_WIDTH-1:0] bin_real;
  logic [LANES-1:0][BIN_WIDTH-1:0] bin_imag;
  logic [2:0]                      bin_carrier;
  logic [7:0]                      bin_tag;

  bpd_transform #(
    .SUM_WIDTH (SUM_WIDTH),
    .OUT_WIDTH (BIN_WIDTH)
  ) u_transform (
    .clk             (smp_clk),
    .rst_n           (smp_rst_n),
    .segment_valid   (segment_valid),
    .block_real    (block_real),
    .block_imag    (block_imag),
    .segment_shift   (segment_shift),
    .segment_carrier (segment_carrier),
    .segment_tag     (segment_tag),
    .bin_first       (bin_first),
    .bin_real        (bin_real),
    .bin_imag        (bin_imag),
    .bin_carrier     (bin_carrier),
    .bin_tag         (bin_tag)
  );

  // CFAR AND BEATS
  bpd_cfar u_cfar (
    .clk            (smp_clk),
    .rst_n          (smp_rst_n),
    .bin_first      (bin_first),
    .bin_real       (bin_real),
    .bin_imag       (bin_imag),
    .bin_carrier    (bin_carrier),
    .bin_tag        (bin_tag),
    .cfg_scale      (cfg_scale),
    .cfg_carrier_en (cfg_carrier_en),
    .det_valid      (det_valid),
    .det_first      (det_first),
    .det_carrier    (det_carrier),
    .det_tag        (det_tag),
    .det_hit        (det_hit),
    .det_power      (det_power)
  );

  // SCAN
  // The chains are stitched after synthesis, so the outputs are held low here.
  logic unused_scan;

  assign unused_scan = ^{scan_in, scan_en};
  assign scan_out = '0;

endmodule
