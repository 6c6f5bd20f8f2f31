// Scan lock-up latch, transparent while clk is low.
module bpd_lockup_latch (
  input  clk,
  input  d,
  output q
);

  sg13g2_dllrq_1 u_latch (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
