// Network clock reference counter, carried into the sample domain in Gray code.
module bpd_ncr (
  input               clk_ncr,
  input               rst_ncr_n,
  input               clk_smp,
  input               rst_smp_n,
  input               marker,
  output logic [31:0] ncr_time,
  output logic [31:0] ncr_mark
);

  // COUNTER ON CLK_NCR
  // Gray bit 0 is always equal to count bit 1, so that flop is shared.
  logic [31:0] count;
  logic [31:1] gray_upper;
  logic [31:0] gray;

  always_ff @(posedge clk_ncr or negedge rst_ncr_n) begin
    if (!rst_ncr_n) begin
      count <= '0;
      gray_upper <= '0;
    end else begin
      count <= count + 32'd1;
      gray_upper <= count[31:1] ^ (count[31:1] >> 1);
    end
  end

  assign gray = {gray_upper, count[1]};

  // CROSSING AND DECODE
  logic [31:0] gray_smp;
  logic [31:0] binary;

  bpd_sync #(.WIDTH(32)) u_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (gray),
    .q     (gray_smp)
  );

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      binary[i] = ^(gray_smp >> i);
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      ncr_time <= '0;
      ncr_mark <= '0;
    end else begin
      ncr_time <= binary;
      if (marker) begin
        ncr_mark <= ncr_time;
      end
    end
  end

endmodule
