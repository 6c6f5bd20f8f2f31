// Burst time plan, two pages of 256 entries in one two-port macro, with the valid bits mirrored in flops.
module bpd_timeplan (
  input         pclk,
  input         a_men,
  input         a_wen,
  input         a_ren,
  input  [8:0]  a_addr,
  input  [31:0] a_din,
  output [31:0] a_dout,
  input         clk_smp,
  input         b_men,
  input         b_ren,
  input  [8:0]  b_addr,
  output [31:0] b_dout,
  output [1:0][31:0][7:0] valid_bits
);

  bpd_sram_tp512x32 u_plan (
    .a_clk  (pclk),
    .a_men  (a_men),
    .a_wen  (a_wen),
    .a_ren  (a_ren),
    .a_addr (a_addr),
    .a_din  (a_din),
    .a_dout (a_dout),
    .b_clk  (clk_smp),
    .b_men  (b_men),
    .b_ren  (b_ren),
    .b_addr (b_addr),
    .b_dout (b_dout)
  );

  // VALID BITS
  // Written with the macro on port A and, like the macro, cleared by no reset. The matcher reads them on
  // clk_smp only for the active or pending page, which port A can't write.
  logic [511:0] valid_flops;   // indexed like the macro, {page, carrier, slot}

  always_ff @(posedge pclk) begin
    if (a_men && a_wen) begin
      valid_flops[a_addr] <= a_din[31];
    end
  end

  assign valid_bits = valid_flops;

endmodule
