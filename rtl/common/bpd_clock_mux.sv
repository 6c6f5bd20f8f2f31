// Clock root mux, scan_clk selected in scan mode.
module bpd_clock_mux (
  input  clk_func,
  input  clk_scan,
  input  scan_mode,
  output clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule
