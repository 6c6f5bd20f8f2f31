// Shifts a random pattern through every scan chain and measures where it comes out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 20000;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  // DESIGN UNDER TEST
  // Functional clocks stay low and resets inactive, as the tester holds them while shifting.
`ifdef LEVEL_PART
  bpd_part dut (
    .clk_smp        (1'b0),
    .clk_rpt        (1'b0),
    .scan_clk       (scan_clk),
    .rst_n          (1'b1),
    .smp_valid      (1'b0),
    .smp_data       (27'd0),
    .cfg_uw         (64'd0),
    .cfg_scale      (8'd0),
    .cfg_carrier_en (8'd0),
    .cfg_clock_en   (1'b0),
    .det_valid      (),
    .det_first      (),
    .det_carrier    (),
    .det_tag        (),
    .det_hit        (),
    .det_power      (),
    .rd_req         (1'b0),
    .rd_addr        (9'd0),
    .rd_data        (),
    .rd_valid       (),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );
`else
  bpd_top dut (
    .clk_smp      (1'b0),
    .clk_rpt      (1'b0),
    .s_smp_tdata  (32'd0),
    .s_smp_tvalid (1'b0),
    .rd0_req      (1'b0),
    .rd0_addr     (9'd0),
    .rd0_data     (),
    .rd0_valid    (),
    .rd1_req      (1'b0),
    .rd1_addr     (9'd0),
    .rd1_data     (),
    .rd1_valid    (),
    .rd2_req      (1'b0),
    .rd2_addr     (9'd0),
    .rd2_data     (),
    .rd2_valid    (),
    .rd3_req      (1'b0),
    .rd3_addr     (9'd0),
    .rd3_data     (),
    .rd3_valid    (),
    .m_rpt_tdata  (),
    .m_rpt_tvalid (),
    .pclk         (1'b0),
    .presetn      (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .clk_ncr      (1'b0),
    .rst_ncr_n    (1'b1),
    .rst_n        (1'b1),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // SHIFT
  // scan_in changes after the falling edge and scan_out is sampled just
  // before the rising edge, so cycle n sees what entered at cycle n - length.
  int length [CHAINS];
  int cycles;
  bit pattern_in [CHAINS][MAX_CYCLES];
  logic pattern_out [CHAINS][MAX_CYCLES];

  initial begin
    int longest;
    int value;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("SCAN error no length for chain %0d", k);
        $finish;
      end
      length[k] = value;
      if (value > longest) longest = value;
    end
    cycles = longest + 128;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN error chains longer than %0d", MAX_CYCLES - 128);
      $finish;
    end

    for (int n = 0; n < cycles; n++) begin
      #10.0;
      for (int k = 0; k < CHAINS; k++) begin
        pattern_out[k][n] = scan_out[k];
        pattern_in[k][n] = $urandom;
      end
      #10.0 scan_clk = 1'b1;
      #20.0 scan_clk = 1'b0;
      #1.0;
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern_in[k][n];
      #9.0;
    end

    // RESULT
    // seen is the shortest delay at which the output repeats the input
    // without a miss over the last 128 cycles, or -1.
    for (int k = 0; k < CHAINS; k++) begin
      int misses;
      int unknown;
      int seen;
      misses = 0;
      unknown = 0;
      for (int n = length[k] + 1; n < cycles; n++) begin
        if (pattern_out[k][n] !== 1'b0 && pattern_out[k][n] !== 1'b1) unknown++;
        else if (pattern_out[k][n] !== pattern_in[k][n - length[k] - 1]) misses++;
      end
      seen = -1;
      for (int delay = 0; delay < cycles - 64 && seen < 0; delay++) begin
        bit same;
        same = 1'b1;
        for (int n = cycles - 64; n < cycles && same; n++) begin
          if (pattern_out[k][n] !== pattern_in[k][n - delay - 1]) same = 1'b0;
        end
        if (same) seen = delay;
      end
      $display("SCAN chain %0d length %0d misses %0d unknown %0d seen %0d", k, length[k], misses, unknown, seen);
    end
    $display("SCAN done %0d cycles", cycles);
    $finish;
  end

endmodule
