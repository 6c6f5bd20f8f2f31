// Four-state run of bpd_top that reports every unknown control output after reset.
`timescale 1ns/1ps

module xprop_tb;

  localparam int PART_COUNT = 4;
  localparam int SAMPLES_PER_CARRIER = 130;
  localparam int READS_PER_PORT = 16;

  // DESIGN UNDER TEST
  logic clk_smp = 1'b0;
  logic clk_rpt = 1'b0;
  logic pclk = 1'b0;
  logic clk_ncr = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst_ncr_n = 1'b0;

  logic [31:0] s_smp_tdata = '0;
  logic s_smp_tvalid = 1'b0;
  logic [3:0] rd_req = '0;
  logic [8:0] rd_addr [PART_COUNT];
  wire [63:0] rd_data [PART_COUNT];
  wire [3:0] rd_valid;
  wire [47:0] m_rpt_tdata;
  wire m_rpt_tvalid;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  bpd_top dut (
    .clk_smp      (clk_smp),
    .clk_rpt      (clk_rpt),
    .s_smp_tdata  (s_smp_tdata),
    .s_smp_tvalid (s_smp_tvalid),
    .rd0_req      (rd_req[0]),
    .rd0_addr     (rd_addr[0]),
    .rd0_data     (rd_data[0]),
    .rd0_valid    (rd_valid[0]),
    .rd1_req      (rd_req[1]),
    .rd1_addr     (rd_addr[1]),
    .rd1_data     (rd_data[1]),
    .rd1_valid    (rd_valid[1]),
    .rd2_req      (rd_req[2]),
    .rd2_addr     (rd_addr[2]),
    .rd2_data     (rd_data[2]),
    .rd2_valid    (rd_valid[2]),
    .rd3_req      (rd_req[3]),
    .rd3_addr     (rd_addr[3]),
    .rd3_data     (rd_data[3]),
    .rd3_valid    (rd_valid[3]),
    .m_rpt_tdata  (m_rpt_tdata),
    .m_rpt_tvalid (m_rpt_tvalid),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk_ncr      (clk_ncr),
    .rst_ncr_n    (rst_ncr_n),
    .rst_n        (rst_n),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // WATCHED OUTPUTS
  // The control outputs of the block and of each partition. The chain outputs
  // are not among them: once the chains are stitched, scan_out shows in func
  // mode the last flop of each chain, which may be a data register without a
  // reset (a partition's chain 0 ends on u_transform/bin_real[13]), and the
  // scan shift check covers the chains.
  localparam int WATCHED = 7 + 4 * 3;

  wire [WATCHED-1:0] watched = {
    m_rpt_tvalid, rd_valid, apb_pready, apb_pslverr,
    dut.u_part0.det_valid, dut.u_part0.det_first, dut.u_part0.rd_valid,
    dut.u_part1.det_valid, dut.u_part1.det_first, dut.u_part1.rd_valid,
    dut.u_part2.det_valid, dut.u_part2.det_first, dut.u_part2.rd_valid,
    dut.u_part3.det_valid, dut.u_part3.det_first, dut.u_part3.rd_valid
  };

  string names [WATCHED];
  int name_index = WATCHED;

  task automatic add_name(input string name);
    name_index--;
    names[name_index] = name;
  endtask

  initial begin
    add_name("m_rpt_tvalid");
    for (int k = 3; k >= 0; k--) add_name($sformatf("rd%0d_valid", k));
    add_name("apb_pready");
    add_name("apb_pslverr");
    for (int p = 0; p < PART_COUNT; p++) begin
      add_name($sformatf("u_part%0d.det_valid", p));
      add_name($sformatf("u_part%0d.det_first", p));
      add_name($sformatf("u_part%0d.rd_valid", p));
    end
  end

  // CLOCKS
  always begin
    #4.34 clk_smp = 1'b1;
    clk_rpt = ~clk_rpt;
    #4.34 clk_smp = 1'b0;
  end

  initial begin
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    #5.7;
    forever #18.515 clk_ncr = ~clk_ncr;
  end

  always #20.0 scan_clk = ~scan_clk;

  // UNKNOWN CHECK
  // Sampled on both clk_smp edges and on pclk, which covers every output clock.
  bit checking = 1'b0;
  int unknown_count = 0;
  int rises [WATCHED];
  logic [WATCHED-1:0] previous = '0;

  task automatic sample_watched();
    if (!checking) return;
    for (int i = 0; i < WATCHED; i++) begin
      if ($isunknown(watched[i])) begin
        unknown_count++;
        if (unknown_count <= 20) $display("XPROP unknown %s at %0.2f ns", names[i], $realtime);
      end else if (watched[i] === 1'b1 && previous[i] === 1'b0) begin
        rises[i]++;
      end
    end
    previous = watched;
  endtask

  always @(negedge clk_smp) sample_watched();
  always @(posedge clk_smp) sample_watched();
  always @(negedge pclk) sample_watched();

  // APB
  int apb_hung = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    int waited;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    if (waited >= 40) apb_hung++;
    rdata = apb_prdata;
    err = apb_pslverr;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // SAMPLE STREAM
  // One enabled carrier per partition (0, 8, 16 and 24), sent back to back,
  // so every partition gets a sample every 4 cycles and fills its window fast.
  bit streaming = 1'b0;
  bit stream_done = 1'b0;
  int sent = 0;

  always @(posedge clk_smp) begin
    #1.0;
    if (streaming && sent < SAMPLES_PER_CARRIER * PART_COUNT) begin
      s_smp_tvalid = 1'b1;
      s_smp_tdata = '0;
      s_smp_tdata[15:0] = $urandom;
      s_smp_tdata[20:16] = 5'(8 * (sent % PART_COUNT));
      s_smp_tdata[21] = (sent == 0);
      sent++;
    end else begin
      s_smp_tvalid = 1'b0;
      s_smp_tdata = '0;
      if (streaming) stream_done = 1'b1;
    end
  end

  // READOUT
  bit reading = 1'b0;
  int reads_sent = 0;

  initial begin
    for (int k = 0; k < PART_COUNT; k++) rd_addr[k] = '0;
  end

  always @(posedge clk_rpt) begin
    #1.0;
    if (reading && reads_sent < 2 * READS_PER_PORT) begin
      for (int k = 0; k < PART_COUNT; k++) begin
        rd_req[k] = reads_sent[0];
        rd_addr[k] = 9'(reads_sent / 2);
      end
      reads_sent++;
    end else begin
      rd_req = '0;
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    logic err;
    int polls;
    int refused;

    for (int i = 0; i < WATCHED; i++) rises[i] = 0;

    // reset
    #300.0;
    checking = 1'b1;
    #200.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    rst_ncr_n = 1'b1;
    repeat (4) @(posedge pclk);

    // settings
    apb_access(1'b0, 12'h000, 32'd0, rdata, err);
    apb_access(1'b1, 12'h008, 32'h5a3c_96e1, rdata, err);
    apb_access(1'b1, 12'h00c, 32'h0f1e_2d3c, rdata, err);
    apb_access(1'b1, 12'h010, 32'h0000_0030, rdata, err);
    apb_access(1'b1, 12'h004, 32'h0101_0101, rdata, err);
    apb_access(1'b1, 12'h000, 32'd1, rdata, err);
    refused = err;

    // plan, page 0, four valid slots per enabled carrier
    polls = 0;
    do begin
      apb_access(1'b0, 12'h018, 32'd0, rdata, err);
      polls++;
    end while (rdata[4] !== 1'b1 && polls < 50);
    for (int p = 0; p < PART_COUNT; p++) begin
      for (int slot = 0; slot < 8; slot++) begin
        logic [31:0] entry;
        entry = '0;
        entry[16:0] = 17'(20 + 25 * slot);
        entry[23:17] = 7'd4;
        entry[28:24] = 5'(p);
        entry[31] = (slot < 4);
        apb_access(1'b1, {1'b1, 1'b0, 5'(8 * p), 3'(slot), 2'b00}, entry, rdata, err);
      end
    end
    apb_access(1'b1, 12'h014, 32'd0, rdata, err);

    // traffic
    streaming = 1'b1;
    repeat (200) @(posedge clk_smp);
    reading = 1'b1;
    wait (stream_done);
    repeat (300) @(posedge clk_smp);
    apb_access(1'b0, 12'h01c, 32'd0, rdata, err);
    apb_access(1'b0, 12'h02c, 32'd0, rdata, err);

    // summary
    for (int i = 0; i < WATCHED; i++) $display("XPROP rises %s %0d", names[i], rises[i]);
    $display("XPROP apb_hung %0d", apb_hung);
    $display("XPROP refused_write %0d", refused);
    $display("XPROP plan_polls %0d", polls);
    $display("XPROP unknown_total %0d", unknown_count);
    $display("XPROP done %0.2f ns", $realtime);
    $finish;
  end

  // WATCHDOG
  initial begin
    #100000.0;
    $display("XPROP watchdog %0.2f ns", $realtime);
    $finish;
  end

endmodule
