// Reset synchronizer, asynchronous assertion and two-flop release.
module bpd_reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan mode hands the raw reset to the flops so that the tester controls it.
  assign rst_n_sync = scan_mode ? rst_n : stage2;

endmodule
