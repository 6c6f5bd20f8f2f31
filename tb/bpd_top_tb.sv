`timescale 1ns / 1ps

module bpd_top_tb;

  import bpd_pkg::*;

  // SIZES
  localparam int STREAM_MAX = 131072;
  localparam int CMD_MAX = 4096;
  localparam int REPORT_MAX = 65536;
  localparam int READ_MAX = 16384;
  localparam int TIMER_CYCLES = 8192;

  // COMMANDS
  localparam int OP_END = 0;
  localparam int OP_CONFIG = 1;
  localparam int OP_COUNTS = 2;
  localparam int OP_APB_WR = 3;
  localparam int OP_APB_RD = 4;
  localparam int OP_HOLD = 5;
  localparam int OP_RELEASE = 6;
  localparam int OP_WAIT_POS = 7;
  localparam int OP_BEFORE = 8;
  localparam int OP_WAIT_SMP = 9;
  localparam int OP_WAIT_PCLK = 10;
  localparam int OP_RESET = 11;
  localparam int OP_APB_WR_CUT = 12;
  localparam int OP_APB_RD_EITHER = 13;
  localparam int OP_APB_POLL = 14;
  localparam int OP_CLOCK_WATCH = 15;
  localparam int OP_PROBE = 16;
  localparam int OP_RD_NOW = 17;
  localparam int OP_CHECK_DROPPED = 18;
  localparam int OP_NCR_CHECK = 19;
  localparam int OP_WAIT_REPORTS = 20;
  localparam int OP_APB_RD_RANGE = 21;
  localparam int OP_START_CHECK = 22;
  localparam int OP_RST_PULSE = 23;
  localparam int OP_APB_WR_PULSE = 24;
  localparam int OP_APB_WR_PULSE_BEHIND = 25;

  localparam int RESP_OK = 0;
  localparam int RESP_ERR = 1;
  localparam int RESP_ANY = 2;

  localparam int RD_NONE = 0;
  localparam int RD_VALID = 1;
  localparam int RD_ANY = 2;
  localparam int RD_IDLE = 3;
  localparam int RD_MAYBE = 4;
  localparam int RD_START = 5;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CARRIER_EN = 12'h004;
  localparam logic [11:0] ADDR_UW_LO = 12'h008;
  localparam logic [11:0] ADDR_UW_HI = 12'h00C;
  localparam logic [11:0] ADDR_SCALE = 12'h010;
  localparam logic [11:0] ADDR_PAGE_STATE = 12'h018;
  localparam logic [11:0] ADDR_DROPPED = 12'h020;
  localparam logic [11:0] ADDR_NCR_TIME = 12'h024;
  localparam logic [11:0] ADDR_NCR_MARK = 12'h028;
  localparam logic [11:0] ADDR_CLOCK_EN = 12'h02C;

  // CLOCKS AND RESETS
  logic clk_smp = 1'b0;
  logic clk_rpt = 1'b0;
  logic pclk = 1'b0;
  logic clk_ncr = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic rst_ncr_n = 1'b1;
  real period_ns;
  real ncr_period_ns = 37.03;
  int ncr_slack = 8;                     // NCR counts that a sample-domain read may lag by
  bit capture = 1'b0;
  bit loaded = 1'b0;

  // In capture the functional clock pins are held low and every root runs on scan_clk.
  logic clk_smp_pin;
  logic clk_rpt_pin;
  logic pclk_pin;
  logic clk_ncr_pin;

  assign clk_smp_pin = capture ? 1'b0 : clk_smp;
  assign clk_rpt_pin = capture ? 1'b0 : clk_rpt;
  assign pclk_pin = capture ? 1'b0 : pclk;
  assign clk_ncr_pin = capture ? 1'b0 : clk_ncr;

  // DUT PORTS
  logic [31:0] s_smp_tdata = '0;
  logic s_smp_tvalid = 1'b0;
  logic [3:0] rd_req = '0;
  logic [8:0] rd_addr [4];
  logic [63:0] rd_data [4];
  logic [3:0] rd_valid;
  logic [47:0] m_rpt_tdata;
  logic m_rpt_tvalid;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  bpd_top dut (
    .clk_smp      (clk_smp_pin),
    .clk_rpt      (clk_rpt_pin),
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
    .pclk         (pclk_pin),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk_ncr      (clk_ncr_pin),
    .rst_ncr_n    (rst_ncr_n),
    .rst_n        (rst_n),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // VECTORS
  logic [32:0] stream [STREAM_MAX];      // valid, tdata
  logic [135:0] cmds [CMD_MAX];          // op, four arguments
  logic [51:0] reports [REPORT_MAX];     // planned burst flag, report word
  logic [119:0] reads [READ_MAX];        // position, port, address, mode, lane mask, data
  string test_name;
  int stream_len = 0;
  int report_count = 0;
  int read_count = 0;
  int report_mode = 0;

  // STATE
  int errors = 0;
  string first_error = "";
  longint smp_cycle = 0;
  int position = 0;
  int hold_at = 0;
  logic [31:0] probe_word;
  bit probe_pending = 1'b0;
  bit smp_reset = 1'b1;
  bit started = 1'b0;
  realtime last_marker_time = 0;
  realtime ncr_release_time = 0;
  bit ncr_reset_since_marker = 1'b1;
  int reports_seen = 0;
  int report_index = 0;
  int reports_skipped = 0;
  int planned_bursts = 0;
  int reported_bursts = 0;
  longint last_report_cycle [4];
  longint disable_start [4];
  longint disable_done [4];
  logic [31:0] carrier_en_written = '0;
  int reads_checked = 0;
  int reads_issued = 0;

  task automatic fail(input string reason);
    errors++;
    if (first_error == "") begin
      first_error = reason;
    end
    $display("%t ERROR %s", $realtime, reason);
  endtask

  // CLOCK GENERATION
  // In capture the bench's own clk_smp and pclk run on the scan_clk edges, so that its
  // stream and APB master follow the clock that the DUT runs on.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.68;
    end
    wait (loaded);
    if (capture) begin
      period_ns = 40.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk_smp = 1'b1;
      clk_rpt = ~clk_rpt;
      #(period_ns / 2.0);
      clk_smp = 1'b0;
    end
  end

  initial begin
    wait (loaded);
    if (capture) begin
      forever begin
        #20.0 pclk = ~pclk;
      end
    end
    #3.1;
    forever begin
      #10.0 pclk = ~pclk;
    end
  end

  initial begin
    #5.7;
    forever begin
      #18.515 clk_ncr = ~clk_ncr;
    end
  end

  initial begin
    forever begin
      #20.0 scan_clk = ~scan_clk;
    end
  end

  // CHANNELIZER STREAM
  always @(posedge clk_smp) begin
    smp_cycle <= smp_cycle + 1;
  end

  initial begin
    forever begin
      @(posedge clk_smp);
      #1.0;
      if (probe_pending) begin
        s_smp_tvalid = 1'b1;
        s_smp_tdata = probe_word;
        probe_pending = 1'b0;
      end else if (started && position < stream_len && position != hold_at) begin
        s_smp_tvalid = stream[position][32];
        s_smp_tdata = stream[position][31:0];
        if (stream[position][32] && stream[position][21] && stream[position][31:22] == 10'd0) begin
          last_marker_time = $realtime;
          ncr_reset_since_marker = 1'b0;
        end
        position++;
      end else begin
        s_smp_tvalid = 1'b0;
        s_smp_tdata = '0;
      end
    end
  end

  // READOUT PORTS
  int port_queue [4][$];
  int port_next [4];
  int now_mode [4];
  logic [8:0] now_addr [4];
  int launch_mode [4];
  logic [3:0] launch_mask [4];
  logic [63:0] launch_data [4];
  int launch_id [4];
  int pipe_mode [4][3];
  logic [3:0] pipe_mask [4][3];
  logic [63:0] pipe_data [4][3];
  int pipe_id [4][3];
  longint rpt_count = 0;
  longint first_taken [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      rd_addr[k] = '0;
      port_next[k] = 0;
      first_taken[k] = -1;
      now_mode[k] = RD_IDLE;
      launch_mode[k] = RD_IDLE;
      for (int s = 0; s < 3; s++) begin
        pipe_mode[k][s] = RD_ANY;
      end
    end
  end

  // Requests launch 1 ns after a clk_rpt edge, so the DUT takes them at the next edge.
  initial begin
    forever begin
      @(posedge clk_rpt);
      #1.0;
      for (int k = 0; k < 4; k++) begin
        launch_mode[k] = RD_IDLE;
        rd_req[k] = 1'b0;
        if (now_mode[k] != RD_IDLE) begin
          rd_req[k] = 1'b1;
          rd_addr[k] = now_addr[k];
          launch_mode[k] = now_mode[k];
          launch_mask[k] = '0;
          launch_id[k] = -1;
          now_mode[k] = RD_IDLE;
        end else if (started && port_next[k] < port_queue[k].size()) begin
          int index;
          int at;
          index = port_queue[k][port_next[k]];
          at = int'(reads[index][119:88]);
          if (at <= position) begin
            if (position > at + 64 && position != hold_at) begin
              fail($sformatf("read %0d on port %0d issued at position %0d, scheduled for %0d", index, k, position, at));
            end
            rd_req[k] = 1'b1;
            rd_addr[k] = reads[index][80:72];
            launch_mode[k] = int'(reads[index][71:68]);
            launch_mask[k] = reads[index][67:64];
            launch_data[k] = reads[index][63:0];
            launch_id[k] = index;
            port_next[k]++;
            reads_issued++;
          end
        end
      end
    end
  end

  // Outputs are sampled at the clk_smp falling edge before each clk_rpt rising edge, which is
  // the value that edge captures.
  always @(negedge clk_smp) begin
    if (!clk_rpt && !capture) begin
      rpt_count++;
      for (int k = 0; k < 4; k++) begin
        check_response(k);
        pipe_mode[k][2] = pipe_mode[k][1];
        pipe_mask[k][2] = pipe_mask[k][1];
        pipe_data[k][2] = pipe_data[k][1];
        pipe_id[k][2] = pipe_id[k][1];
        pipe_mode[k][1] = pipe_mode[k][0];
        pipe_mask[k][1] = pipe_mask[k][0];
        pipe_data[k][1] = pipe_data[k][0];
        pipe_id[k][1] = pipe_id[k][0];
        pipe_mode[k][0] = launch_mode[k];
        pipe_mask[k][0] = launch_mask[k];
        pipe_data[k][0] = launch_data[k];
        pipe_id[k][0] = launch_id[k];
        launch_mode[k] = RD_IDLE;
      end
      check_report();
    end
  end

  task automatic check_response(input int k);
    int mode;
    mode = pipe_mode[k][2];
    if (mode == RD_ANY || !started) begin
      return;
    end
    // After a clock start, requests are ignored up to the first one taken and taken from then on.
    if (mode == RD_START) begin
      if (rd_valid[k] === 1'b1 && first_taken[k] < 0) begin
        first_taken[k] = rpt_count;
      end else if (rd_valid[k] !== 1'b1 && first_taken[k] >= 0) begin
        fail($sformatf("rd%0d read %0d ignored after the first request taken since the clocks started", k, pipe_id[k][2]));
      end
    end
    if ((mode == RD_MAYBE || mode == RD_START) && rd_valid[k] !== 1'b1) begin
      return;
    end
    if (mode == RD_IDLE || mode == RD_NONE) begin
      if (rd_valid[k] !== 1'b0) begin
        fail($sformatf("rd%0d_valid is %b with no accepted request three edges before (mode %0d)", k, rd_valid[k], mode));
      end
      return;
    end
    if (rd_valid[k] !== 1'b1) begin
      fail($sformatf("rd%0d_valid low for read %0d, expected exactly three edges after the request", k, pipe_id[k][2]));
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (pipe_mask[k][2][lane] && rd_data[k][16*lane +: 16] !== pipe_data[k][2][16*lane +: 16]) begin
        fail($sformatf("rd%0d_data read %0d lane %0d: expected %h, got %h", k, pipe_id[k][2], lane,
                       pipe_data[k][2][16*lane +: 16], rd_data[k][16*lane +: 16]));
      end
    end
    reads_checked++;
  endtask

  // REPORT PORT
  // Which reports a full queue drops depends on its exact fill timing, which the interface leaves
  // open. In that mode reports must be an ordered subsequence of the expected ones, and the missing
  // ones are held against DROPPED at the end.
  task automatic check_report();
    logic [47:0] word;
    if (!started || m_rpt_tvalid !== 1'b1) begin
      return;
    end
    word = m_rpt_tdata;
    reports_seen++;
    last_report_cycle[word[32:30]] = smp_cycle;
    if (report_mode == 0) begin
      if (report_index >= report_count) begin
        fail($sformatf("unexpected report %h beyond the %0d expected", word, report_count));
        return;
      end
      if (word !== reports[report_index][47:0]) begin
        fail($sformatf("report %0d: expected %h, got %h", report_index, reports[report_index][47:0], word));
      end else if (reports[report_index][48] && word[42]) begin
        reported_bursts++;
      end
      report_index++;
    end else begin
      while (report_index < report_count && reports[report_index][47:0] !== word) begin
        report_index++;
        reports_skipped++;
      end
      if (report_index >= report_count) begin
        fail($sformatf("report %h is not among the expected ones in order", word));
        return;
      end
      if (reports[report_index][48] && word[42]) begin
        reported_bursts++;
      end
      report_index++;
    end
  endtask

  // APB MASTER
  int apb_cycles;
  longint apb_start_cycle;
  int presetn_high_cycles = 0;
  int rst_n_low_cycles = 0;
  bit apb_after_reset;
  bit apb_in_smp_reset;
  bit pulse_first = 1'b0;               // next access is set up in the first pclk cycle after an rst_n pulse
  realtime apb_answer_time = 0;          // pclk edge that registered the last apb_pready
  realtime pclk_rise_time = 0;
  realtime smp_rise_time = 0;

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
  end

  always @(posedge clk_smp) begin
    smp_rise_time = $realtime;
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      presetn_high_cycles <= 0;
    end else if (presetn_high_cycles < 1000) begin
      presetn_high_cycles <= presetn_high_cycles + 1;
    end
  end

  always @(posedge pclk) begin
    if (rst_n) begin
      rst_n_low_cycles <= 0;
    end else if (rst_n_low_cycles < 1000) begin
      rst_n_low_cycles <= rst_n_low_cycles + 1;
    end
  end

  // A transfer followed at once by another leaves psel high, so the next setup phase follows
  // the access phase with no idle cycle.
  bit apb_chain = 1'b0;
  bit apb_chained = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    int waited;
    if (!apb_chained || !presetn) begin
      @(posedge pclk);
      #1.0;
    end
    apb_chained = 1'b0;
    apb_start_cycle = smp_cycle;
    apb_after_reset = presetn_high_cycles < 3;
    apb_in_smp_reset = rst_n_low_cycles > 4 || pulse_first;
    pulse_first = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        apb_answer_time = pclk_rise_time;
        break;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("APB access to %h gets no pready", address));
        break;
      end
      @(posedge pclk);
      #1.0;
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    apb_cycles = waited + 1;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b0;
    if (apb_chain) begin
      apb_chained = 1'b1;
    end else begin
      apb_psel = 1'b0;
      apb_pwrite = 1'b0;
    end
    check_wait_states(address, err);
    if (write && !err && address == ADDR_CARRIER_EN) begin
      note_carrier_en(data);
    end
  endtask

  // Every access has a wait state. Accesses to pclk registers and the plan, and sample-domain
  // accesses well inside rst_n, end in the second access cycle, other sample-domain accesses within
  // 16 cycles. An access set up while the synchronized presetn may still be low is held only to the
  // 16 cycles, since the release edge is not part of the interface.
  task automatic check_wait_states(input logic [11:0] address, input logic err);
    bit pclk_side;
    pclk_side = address[11:2] == ADDR_ID[11:2] || address[11:2] == ADDR_PAGE_STATE[11:2] || address[11];
    if (apb_cycles < 2) begin
      fail($sformatf("APB access to %h ends with no wait state", address));
    end
    if ((pclk_side || apb_in_smp_reset) && apb_cycles != 2 && !apb_after_reset) begin
      fail($sformatf("APB access to %h ends in access cycle %0d, expected 2", address, apb_cycles));
    end
    if ((!pclk_side || apb_after_reset) && apb_cycles > 16) begin
      fail($sformatf("APB access to %h takes %0d access cycles", address, apb_cycles));
    end
  endtask

  task automatic note_carrier_en(input logic [31:0] value);
    for (int p = 0; p < 4; p++) begin
      if (carrier_en_written[8*p +: 8] != 8'd0 && value[8*p +: 8] == 8'd0) begin
        disable_done[p] = smp_cycle;
        disable_start[p] = apb_start_cycle;
      end
    end
    carrier_en_written = value;
  endtask

  task automatic check_response_code(input logic [11:0] address, input logic err, input int expect_code, input string what);
    if (expect_code == RESP_OK && err !== 1'b0) begin
      fail($sformatf("%s %h: unexpected pslverr", what, address));
    end
    if (expect_code == RESP_ERR && err !== 1'b1) begin
      fail($sformatf("%s %h: expected pslverr", what, address));
    end
  endtask

  // APB PROTOCOL
  assert property (@(negedge pclk) disable iff (!presetn) apb_pready |-> apb_psel && apb_penable)
    else fail("apb_pready outside an access phase");
  assert property (@(negedge pclk) disable iff (!presetn) apb_pslverr |-> apb_psel && apb_penable && apb_pready)
    else fail("apb_pslverr outside the last access cycle");

  // READOUT AND REPORT PROTOCOL
  for (genvar k = 0; k < 4; k++) begin : g_readout_assert
    assert property (@(negedge clk_smp) disable iff (!started || smp_reset || capture) (!clk_rpt && rd_valid[k]) |-> $past(rd_req[k], 6))
      else fail($sformatf("rd%0d_valid without a request three clk_rpt edges before", k));
  end
  assert property (@(negedge clk_smp) disable iff (!started || capture) !clk_rpt |-> m_rpt_tvalid == $past(m_rpt_tvalid))
    else fail("m_rpt_tvalid changes inside a clk_rpt cycle");
  assert property (@(negedge clk_smp) disable iff (!started || capture) (!clk_rpt && m_rpt_tvalid) |-> m_rpt_tdata == $past(m_rpt_tdata))
    else fail("m_rpt_tdata changes inside a clk_rpt cycle");

  // SCAN MODE OUTPUTS
  // With every root on scan_clk there is no 2:1 read phase, so no readout or report is served and
  // the data outputs hold.
  logic [63:0] rd_data_last [4];
  bit rd_data_seen = 1'b0;

  always @(negedge scan_clk) begin
    if (capture && started) begin
      if (rd_valid !== 4'd0) begin
        fail($sformatf("rd_valid is %b while scan_mode is high", rd_valid));
      end
      if (m_rpt_tvalid !== 1'b0 || m_rpt_tdata !== 48'd0) begin
        fail($sformatf("report output %b %h while scan_mode is high", m_rpt_tvalid, m_rpt_tdata));
      end
      for (int k = 0; k < 4; k++) begin
        if (rd_data_seen && rd_data[k] !== rd_data_last[k]) begin
          fail($sformatf("rd%0d_data changes while scan_mode is high", k));
        end
      end
      rd_data_seen = 1'b1;
    end
    rd_data_last = rd_data;
  end

  // NO UNKNOWN CONTROL OUTPUT
  assert property (@(negedge clk_smp) disable iff (!started || smp_reset) !$isunknown({m_rpt_tvalid, rd_valid}))
    else fail("unknown value on m_rpt_tvalid or rd_valid");
  assert property (@(negedge pclk) disable iff (!started || !presetn) !$isunknown({apb_pready, apb_pslverr}))
    else fail("unknown value on apb_pready or apb_pslverr");

  // RESETS
  task automatic assert_rst_n();
    rst_n = 1'b0;
    smp_reset = 1'b1;
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 3; s++) begin
        pipe_mode[k][s] = RD_ANY;
      end
      launch_mode[k] = RD_ANY;
    end
  endtask

  task automatic release_watch();
    fork
      begin
        repeat (6) @(posedge clk_rpt);
        smp_reset = 1'b0;
      end
    join_none
  endtask

  task automatic rst_n_pulse(input int offset_ps, input int width_ps);
    @(posedge pclk);
    #(real'(offset_ps) / 1000.0);
    assert_rst_n();
    #(real'(width_ps) / 1000.0);
    rst_n = 1'b1;
    release_watch();
  endtask

  // WRITE CUT BY AN RST_N PULSE
  // The pulse falls offset_ps after access edge edge_index of the write (0 is the edge that takes the
  // setup phase). That edge is picked so that the next clk_smp edge follows it phase_ps later, which
  // the two clocks reach on a 40 ps grid within 217 pclk cycles. In capture both run on the scan_clk
  // edges, so the phase is always 0. With behind set, the write follows another write of the inverted
  // data to the same register at once, so it first waits for the handshake ahead to close. The phase
  // then holds at the edge of the same number in the write ahead.
  realtime cut_fall_time = 0;
  bit cut_done = 1'b0;

  task automatic pulse_write(input logic [11:0] address, input logic [31:0] data, input int edge_index,
                             input int phase_ps, input int offset_ps, input int width_ps, input int normal,
                             input bit behind);
    longint period_ps;
    longint pclk_period_ps;
    longint edge_ps;
    longint phase;
    int waited;
    int expect_code;
    logic [31:0] rdata;
    logic err;
    string what;

    period_ps = longint'(period_ns * 1000.0);
    pclk_period_ps = capture ? 40000 : 20000;
    waited = 0;
    forever begin
      @(posedge pclk);
      edge_ps = longint'($realtime * 1000.0) + longint'(2 + edge_index) * pclk_period_ps;
      phase = (longint'(smp_rise_time * 1000.0) - edge_ps) % period_ps;
      phase = (phase + period_ps) % period_ps;
      if ((phase - longint'(phase_ps) + period_ps) % period_ps < 40) begin
        break;
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("no pclk edge with clk_smp %0d ps after it", phase_ps));
        return;
      end
    end

    apb_chain = 1'b0;
    if (behind) begin
      apb_chain = 1'b1;
      apb_access(1'b1, address, ~data, rdata, err);
      check_response_code(address, err, normal, "write ahead of the cut one");
      apb_chain = 1'b0;
    end
    cut_done = 1'b0;
    fork
      begin
        repeat ((behind ? 1 : 2) + edge_index) @(posedge pclk);
        #(real'(offset_ps) / 1000.0);
        cut_fall_time = $realtime;
        assert_rst_n();
        #(real'(width_ps) / 1000.0);
        rst_n = 1'b1;
        release_watch();
        cut_done = 1'b1;
      end
    join_none
    apb_access(1'b1, address, data, rdata, err);
    wait (cut_done);

    // An answer registered before the fall stands, any later one is an error.
    expect_code = apb_answer_time < cut_fall_time ? normal : RESP_ERR;
    what = behind ? "write behind another" : "write";
    check_response_code(address, err, expect_code,
                        $sformatf("%s cut by rst_n at access edge %0d + %0d ps, clk_smp %0d ps after the edge",
                                  what, edge_index, offset_ps, phase_ps));
  endtask

  task automatic drive_reset(input int which, input int level, input int phase);
    if (which == 0) begin
      if (level == 0) begin
        #1.0;
        assert_rst_n();
      end else begin
        // phase 0 releases after a clk_smp edge that is aligned with clk_rpt, phase 1 after a middle edge
        forever begin
          @(posedge clk_smp);
          #0.5;
          if (phase == 2 || clk_rpt == (phase == 0)) begin
            break;
          end
        end
        rst_n = 1'b1;
        release_watch();
      end
    end else if (which == 1) begin
      #1.0;
      presetn = level[0];
    end else begin
      #1.0;
      rst_ncr_n = level[0];
      ncr_reset_since_marker = 1'b1;
      ncr_release_time = $realtime;
      ncr_edges = 0;
    end
  endtask

  // CLOCK ENABLE TIMER
  // A disable is in force within 64 cycles of its pready and CLOCK_EN is sampled somewhere inside
  // the read, so a fall is accepted between the earliest and latest timer end those allow.
  task automatic clock_watch(input int cycles);
    longint finish_at;
    logic [31:0] rdata;
    logic err;
    bit seen_low [4];
    for (int p = 0; p < 4; p++) begin
      seen_low[p] = 1'b0;
    end
    finish_at = smp_cycle + cycles;
    while (smp_cycle < finish_at) begin
      longint started_at;
      started_at = smp_cycle;
      apb_access(1'b0, ADDR_CLOCK_EN, 32'd0, rdata, err);
      if (err !== 1'b0) begin
        fail("CLOCK_EN read refused");
      end
      for (int p = 0; p < 4; p++) begin
        longint lower;
        longint upper;
        if (carrier_en_written[8*p +: 8] != 8'd0) begin
          if (rdata[p] !== 1'b1) begin
            fail($sformatf("CLOCK_EN[%0d] low while carriers of partition %0d are enabled", p, p));
          end
          continue;
        end
        lower = (disable_start[p] > last_report_cycle[p] ? disable_start[p] : last_report_cycle[p]) + TIMER_CYCLES - 4;
        upper = (disable_done[p] + 64 > last_report_cycle[p] ? disable_done[p] + 64 : last_report_cycle[p]) + TIMER_CYCLES + 48;
        if (rdata[p] === 1'b0) begin
          seen_low[p] = 1'b1;
          if (smp_cycle < lower) begin
            fail($sformatf("CLOCK_EN[%0d] low at cycle %0d, before the timer ends at %0d", p, smp_cycle, lower));
          end
        end else if (started_at > upper) begin
          fail($sformatf("CLOCK_EN[%0d] still high at cycle %0d, timer ended by %0d", p, started_at, upper));
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (carrier_en_written[8*p +: 8] == 8'd0 && !seen_low[p]) begin
        fail($sformatf("CLOCK_EN[%0d] never fell", p));
      end
    end
  endtask

  // PRESETN AND RST_NCR_N PULSES
  // The resets run takes these steps in its long waits for a stream position, so that samples,
  // reports and readouts go on around every pulse. A step that cannot run in one wait (no free
  // plan page, no traffic, a marker near an rst_ncr_n pulse) is taken up in the next.
  localparam int CUT_NONE = 0;
  localparam int CUT_SMP_READ = 1;
  localparam int CUT_SMP_WRITE = 2;
  localparam int CUT_PLAN_WRITE = 3;
  localparam int CUT_NCR_READ = 4;

  localparam int FIRST_STATE = 0;
  localparam int FIRST_ID = 1;
  localparam int FIRST_SMP_READ = 2;
  localparam int FIRST_SMP_WRITE = 3;
  localparam int FIRST_PLAN_WRITE = 4;
  localparam int FIRST_PLAN_READ = 5;
  localparam int FIRST_NCR = 6;

  localparam int MEET_NONE = 0;
  localparam int MEET_TRAFFIC = 1;

  localparam int PULSE_COUNT = 14;
  localparam int PULSE_ROOM = 1200;      // stream positions left before a step starts

  typedef struct packed {
    bit ncr;                             // rst_ncr_n, else presetn
    int offset_ps;                       // after a rising edge of the pulsed domain's clock
    int width_ps;
    int cut;                             // access in progress when the pulse falls
    int cut_cycles;                      // pclk edges from its setup phase to the pulse
    int first;                           // access after the pulse
    int meet;                            // wait for a report or a readout request
  } pulse_t;

  // Widths from 0.5 ns to three cycles, between two edges, across a falling edge, across a rising
  // edge and just after one.
  localparam pulse_t PULSES [PULSE_COUNT] = '{
    '{1'b0, 2000, 500, CUT_NONE, 0, FIRST_STATE, MEET_NONE},
    '{1'b1, 3000, 500, CUT_NONE, 0, FIRST_NCR, MEET_NONE},
    '{1'b0, 7000, 9000, CUT_SMP_READ, 2, FIRST_SMP_READ, MEET_NONE},
    '{1'b1, 10000, 15000, CUT_NCR_READ, 1, FIRST_STATE, MEET_NONE},
    '{1'b0, 5000, 30000, CUT_NONE, 0, FIRST_SMP_WRITE, MEET_TRAFFIC},
    '{1'b1, 500, 4000, CUT_NONE, 0, FIRST_SMP_WRITE, MEET_TRAFFIC},
    '{1'b0, 15000, 8000, CUT_SMP_WRITE, 3, FIRST_PLAN_WRITE, MEET_TRAFFIC},
    '{1'b1, 30000, 12000, CUT_NONE, 0, FIRST_PLAN_WRITE, MEET_TRAFFIC},
    '{1'b0, 12000, 3000, CUT_PLAN_WRITE, 0, FIRST_PLAN_READ, MEET_TRAFFIC},
    '{1'b1, 36500, 1000, CUT_SMP_READ, 2, FIRST_SMP_READ, MEET_TRAFFIC},
    '{1'b0, 19500, 1000, CUT_PLAN_WRITE, 1, FIRST_ID, MEET_TRAFFIC},
    '{1'b1, 20000, 80000, CUT_NONE, 0, FIRST_NCR, MEET_TRAFFIC},
    '{1'b0, 11000, 62000, CUT_NCR_READ, 1, FIRST_NCR, MEET_TRAFFIC},
    '{1'b0, 300, 700, CUT_NONE, 0, FIRST_SMP_READ, MEET_TRAFFIC}
  };

  int pulse_next = 0;
  int ncr_edges = 0;                     // clk_ncr rising edges since rst_ncr_n rose
  bit ncr_pulse_done = 1'b0;
  realtime ncr_fall_time = 0;
  int traffic_beats = 0;                 // clk_rpt cycles with a report or a readout response

  always @(posedge clk_ncr) begin
    ncr_edges <= ncr_edges + 1;
  end

  always @(negedge clk_smp) begin
    if (!clk_rpt && started && (m_rpt_tvalid === 1'b1 || rd_valid != 4'd0)) begin
      traffic_beats <= traffic_beats + 1;
    end
  end

  task automatic read_ok(input logic [11:0] address, output logic [31:0] rdata);
    logic err;
    apb_access(1'b0, address, 32'd0, rdata, err);
    check_response_code(address, err, RESP_OK, "read");
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    apb_access(1'b1, address, data, rdata, err);
    check_response_code(address, err, RESP_OK, "write");
  endtask

  // Counting restarts at the third clk_ncr edge after the rise, and NCR_TIME lags the counter by
  // less than one clk_ncr cycle, so a read lies between the edge counts at its start and its end.
  task automatic ncr_read(input string what, output logic [31:0] rdata);
    int edges_before;
    edges_before = ncr_edges;
    read_ok(ADDR_NCR_TIME, rdata);
    if (int'(rdata) < edges_before - 4 || int'(rdata) > (ncr_edges > 3 ? ncr_edges - 3 : 0)) begin
      fail($sformatf("%s: NCR_TIME is %0d, %0d to %0d clk_ncr edges after rst_ncr_n rose", what, rdata,
                     edges_before, ncr_edges));
    end
  endtask

  function automatic bit marker_near(input int back, input int ahead);
    for (int n = position - back; n < position + ahead; n++) begin
      if (n >= 0 && n < stream_len && stream[n][32] && stream[n][21] && stream[n][31:22] == 10'd0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The master gives up any transfer when presetn falls, since the reset is the whole bus's.
  task automatic presetn_pulse(input int offset_ps, input int width_ps);
    #(real'(offset_ps) / 1000.0);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    #(real'(width_ps) / 1000.0);
    presetn = 1'b1;
  endtask

  task automatic ncr_pulse(input int offset_ps, input int width_ps);
    ncr_pulse_done = 1'b0;
    @(posedge clk_ncr);
    #(real'(offset_ps) / 1000.0);
    rst_ncr_n = 1'b0;
    ncr_fall_time = $realtime;
    #(real'(width_ps) / 1000.0);
    rst_ncr_n = 1'b1;
    ncr_edges = 0;
    ncr_release_time = $realtime;
    ncr_reset_since_marker = 1'b1;
    ncr_pulse_done = 1'b1;
  endtask

  task automatic presetn_cut(input pulse_t p, input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    for (int k = 0; k < p.cut_cycles; k++) begin
      @(posedge pclk);
      #1.0;
      apb_penable = 1'b1;
      if (apb_pready === 1'b1) begin
        fail($sformatf("access to %h ended before the presetn pulse meant to cut it", address));
      end
    end
    #(real'(p.offset_ps) / 1000.0 - 1.0);
    if (apb_pready === 1'b1) begin
      fail($sformatf("access to %h ended before the presetn pulse meant to cut it", address));
    end
    presetn_pulse(0, p.width_ps);
  endtask

  task automatic pulse_step(input pulse_t p, input int target, output bit ran);
    logic [31:0] state;
    logic [31:0] carrier_en;
    logic [31:0] uw_lo;
    logic [31:0] uw_hi;
    logic [31:0] scale;
    logic [31:0] mark;
    logic [31:0] entry;
    logic [31:0] changed;
    logic [31:0] rdata;
    logic [31:0] time_before;
    logic [11:0] entry_address;
    logic [11:0] cut_address;
    logic [1:0] busy;
    logic err;
    bit plan_used;
    realtime step_start;
    realtime access_start;
    int beats_at_pulse;
    string what;

    ran = 1'b0;
    what = $sformatf("%s pulse %0d (%0d ps at +%0d ps)", p.ncr ? "rst_ncr_n" : "presetn", pulse_next,
                     p.width_ps, p.offset_ps);
    plan_used = p.cut == CUT_PLAN_WRITE || p.first == FIRST_PLAN_WRITE || p.first == FIRST_PLAN_READ;

    // A marker near an rst_ncr_n pulse may record any NCR value, so such a step waits for a quiet stretch.
    if (p.ncr) begin
      while (marker_near(64, 512)) begin
        if (target - position < PULSE_ROOM) begin
          return;
        end
        @(posedge clk_smp);
      end
    end

    // STATE BEFORE THE PULSE
    step_start = $realtime;
    read_ok(ADDR_PAGE_STATE, state);
    if (state[4] !== 1'b1) begin
      fail($sformatf("%s: PAGE_STATE %h shows no valid copy before the pulse", what, state));
      return;
    end
    busy[0] = (state[0] && !state[1]) || (state[2] && !state[3]);
    busy[1] = (state[0] && state[1]) || (state[2] && state[3]);
    entry_address = {1'b1, !busy[1], 5'd30, 3'd7, 2'b00};
    if (plan_used) begin
      if (busy == 2'b11) begin
        return;
      end
      read_ok(entry_address, entry);
      // A page never written may hold a word that the plan refuses.
      if (entry[31] && entry[23:17] > 7'd80) begin
        return;
      end
    end
    changed = entry ^ 32'h0001_5A5A;
    read_ok(ADDR_CARRIER_EN, carrier_en);
    read_ok(ADDR_UW_LO, uw_lo);
    read_ok(ADDR_UW_HI, uw_hi);
    read_ok(ADDR_SCALE, scale);
    read_ok(ADDR_NCR_MARK, mark);
    ncr_read({what, ", before"}, time_before);

    // TRAFFIC
    if (p.meet == MEET_TRAFFIC) begin
      forever begin
        @(negedge clk_smp);
        if ((m_rpt_tvalid === 1'b1 || rd_req != 4'd0) && !(p.ncr && marker_near(64, 64))) begin
          break;
        end
        if (target - position < PULSE_ROOM / 2) begin
          return;
        end
      end
    end
    ran = 1'b1;
    beats_at_pulse = traffic_beats;

    // PULSE
    access_start = $realtime;
    if (!p.ncr) begin
      case (p.cut)
        CUT_SMP_READ: presetn_cut(p, 1'b0, ADDR_CARRIER_EN, 32'd0);
        CUT_SMP_WRITE: presetn_cut(p, 1'b1, ADDR_SCALE, scale);
        CUT_PLAN_WRITE: presetn_cut(p, 1'b1, entry_address, changed);
        CUT_NCR_READ: presetn_cut(p, 1'b0, ADDR_NCR_TIME, 32'd0);
        default: begin
          @(posedge pclk);
          presetn_pulse(p.offset_ps, p.width_ps);
        end
      endcase
    end else if (p.cut == CUT_NONE) begin
      ncr_pulse(p.offset_ps, p.width_ps);
    end else begin
      // A read of NCR_TIME in progress may return any value.
      fork
        begin
          repeat (p.cut_cycles) @(posedge pclk);
          ncr_pulse(p.offset_ps, p.width_ps);
        end
      join_none
      cut_address = p.cut == CUT_NCR_READ ? ADDR_NCR_TIME : ADDR_CARRIER_EN;
      apb_access(1'b0, cut_address, 32'd0, rdata, err);
      check_response_code(cut_address, err, RESP_OK, {what, ", read in progress"});
      if (ncr_fall_time < access_start || ncr_fall_time > $realtime) begin
        fail($sformatf("%s fell outside the read it was meant to meet", what));
      end
      if (p.cut == CUT_SMP_READ && rdata !== carrier_en) begin
        fail($sformatf("%s: CARRIER_EN read %h during the pulse, expected %h", what, rdata, carrier_en));
      end
      wait (ncr_pulse_done);
    end

    // FIRST ACCESS
    case (p.first)
      FIRST_STATE: begin
        read_ok(ADDR_PAGE_STATE, rdata);
        if (!p.ncr && rdata !== 32'd0) begin
          fail($sformatf("%s: first PAGE_STATE read %h, expected 0 until the copy is refreshed", what, rdata));
        end
        if (p.ncr && rdata !== state) begin
          fail($sformatf("%s: first PAGE_STATE read %h, expected %h", what, rdata, state));
        end
      end
      FIRST_ID: begin
        read_ok(ADDR_ID, rdata);
        if (rdata !== 32'h42504401) begin
          fail($sformatf("%s: first ID read %h", what, rdata));
        end
      end
      FIRST_SMP_READ: begin
        read_ok(ADDR_CARRIER_EN, rdata);
        if (rdata !== carrier_en) begin
          fail($sformatf("%s: first CARRIER_EN read %h, expected %h", what, rdata, carrier_en));
        end
      end
      FIRST_SMP_WRITE: begin
        write_ok(ADDR_SCALE, scale);
      end
      FIRST_PLAN_WRITE: begin
        apb_access(1'b1, entry_address, changed, rdata, err);
        check_response_code(entry_address, err, p.ncr ? RESP_OK : RESP_ERR, {what, ", first plan write"});
      end
      FIRST_PLAN_READ: begin
        read_ok(entry_address, rdata);
        if (rdata !== entry && !(p.cut == CUT_PLAN_WRITE && rdata === changed)) begin
          fail($sformatf("%s: first plan read %h, expected %h", what, rdata, entry));
        end
      end
      default: begin
        ncr_read({what, ", first access"}, rdata);
        if (p.ncr && rdata !== 32'd0) begin
          fail($sformatf("%s: first NCR_TIME read %0d, expected 0", what, rdata));
        end
      end
    endcase

    // The slave takes the transfer at the fourth pclk edge after presetn rises, so a pclk-side
    // answer comes in the fourth access cycle.
    if (!p.ncr && !(p.first inside {FIRST_SMP_READ, FIRST_SMP_WRITE, FIRST_NCR}) && apb_cycles != 4) begin
      fail($sformatf("%s: first access ends in access cycle %0d, expected 4", what, apb_cycles));
    end

    // STATE AFTER THE PULSE
    if (!p.ncr) begin
      int tries;
      tries = 0;
      forever begin
        read_ok(ADDR_PAGE_STATE, rdata);
        if (rdata[4] === 1'b1) begin
          break;
        end
        tries++;
        if (tries > 20) begin
          fail($sformatf("%s: PAGE_STATE copy not valid after %0d reads", what, tries));
          break;
        end
      end
    end else begin
      read_ok(ADDR_PAGE_STATE, rdata);
    end
    // a marker in between may have made the pending page active
    if (rdata !== state && !(state[2] && rdata === {27'd0, 2'b10, 1'b0, state[3], 1'b1})) begin
      fail($sformatf("%s: PAGE_STATE %h after the pulse, %h before", what, rdata, state));
    end
    read_ok(ADDR_CARRIER_EN, rdata);
    if (rdata !== carrier_en) begin
      fail($sformatf("%s: CARRIER_EN %h after the pulse, %h before", what, rdata, carrier_en));
    end
    read_ok(ADDR_UW_LO, rdata);
    if (rdata !== uw_lo) begin
      fail($sformatf("%s: UW_LO %h after the pulse, %h before", what, rdata, uw_lo));
    end
    read_ok(ADDR_UW_HI, rdata);
    if (rdata !== uw_hi) begin
      fail($sformatf("%s: UW_HI %h after the pulse, %h before", what, rdata, uw_hi));
    end
    read_ok(ADDR_SCALE, rdata);
    if (rdata !== scale) begin
      fail($sformatf("%s: SCALE %h after the pulse, %h before", what, rdata, scale));
    end
    read_ok(ADDR_NCR_MARK, rdata);
    if (rdata !== mark && last_marker_time < step_start - 64.0 * period_ns) begin
      fail($sformatf("%s: NCR_MARK %0d after the pulse, %0d before, with no marker", what, rdata, mark));
    end
    ncr_read({what, ", after"}, rdata);
    if (!p.ncr && rdata < time_before) begin
      fail($sformatf("%s: NCR_TIME went back from %0d to %0d", what, time_before, rdata));
    end

    // The plan entry holds the old or the new word, never a mix, and the page takes writes again.
    if (plan_used) begin
      read_ok(entry_address, rdata);
      if (rdata !== entry && rdata !== changed) begin
        fail($sformatf("%s: plan entry %h holds %h, expected %h or %h", what, entry_address, rdata, entry, changed));
      end
      write_ok(entry_address, entry);
      read_ok(entry_address, rdata);
      if (rdata !== entry) begin
        fail($sformatf("%s: plan entry %h holds %h after its rewrite, expected %h", what, entry_address, rdata, entry));
      end
    end

    if (p.meet == MEET_TRAFFIC && traffic_beats == beats_at_pulse) begin
      fail($sformatf("%s: no report or readout response after the pulse", what));
    end
  endtask

  task automatic side_pulses(input int target);
    bit ran;
    bit chain;
    chain = apb_chain;
    apb_chain = 1'b0;
    while (pulse_next < PULSE_COUNT && target - position > PULSE_ROOM) begin
      pulse_step(PULSES[pulse_next], target, ran);
      if (!ran) begin
        break;
      end
      pulse_next++;
      if (position >= target) begin
        fail($sformatf("pulse steps ran past stream position %0d", target));
      end
    end
    apb_chain = chain;
  endtask

  // COMMAND INTERPRETER
  task automatic run_commands();
    logic [31:0] rdata;
    logic err;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    int op;
    for (int n = 0; n < CMD_MAX; n++) begin
      op = int'(cmds[n][135:128]);
      a = cmds[n][127:96];
      b = cmds[n][95:64];
      c = cmds[n][63:32];
      d = cmds[n][31:0];
      apb_chain = cmds[n + 1][135:128] inside {8'(OP_APB_WR), 8'(OP_APB_RD), 8'(OP_APB_RD_RANGE), 8'(OP_APB_RD_EITHER)};
      case (op)
        OP_END: begin
          return;
        end
        OP_CONFIG: begin
          if (int'(a) != NUM_BINS) begin
            fail($sformatf("vectors are for %0d bins, the package has %0d: run model/gen_top_cases.py", a, NUM_BINS));
          end
          report_mode = int'(b);
          stream_len = int'(c);
        end
        OP_COUNTS: begin
          report_count = int'(a);
          read_count = int'(b);
        end
        OP_APB_WR: begin
          apb_access(1'b1, a[11:0], b, rdata, err);
          check_response_code(a[11:0], err, int'(c), "write");
        end
        OP_APB_RD: begin
          apb_access(1'b0, a[11:0], 32'd0, rdata, err);
          check_response_code(a[11:0], err, int'(d), "read");
          if (err === 1'b0 && ((rdata ^ b) & c) != 32'd0) begin
            fail($sformatf("read %h: expected %h under mask %h, got %h", a[11:0], b, c, rdata));
          end
        end
        OP_APB_RD_RANGE: begin
          apb_access(1'b0, a[11:0], 32'd0, rdata, err);
          check_response_code(a[11:0], err, int'(d), "read");
          if (rdata < b || rdata > c) begin
            fail($sformatf("read %h: expected %0d to %0d, got %0d", a[11:0], b, c, rdata));
          end
        end
        OP_APB_RD_EITHER: begin
          apb_access(1'b0, a[11:0], 32'd0, rdata, err);
          check_response_code(a[11:0], err, RESP_OK, "read");
          if (rdata !== b && rdata !== c) begin
            fail($sformatf("read %h: expected %h or %h, got %h", a[11:0], b, c, rdata));
          end
        end
        OP_APB_POLL: begin
          int tries;
          tries = 0;
          forever begin
            apb_access(1'b0, a[11:0], 32'd0, rdata, err);
            if (err === 1'b0 && ((rdata ^ b) & c) == 32'd0) begin
              break;
            end
            tries += apb_cycles + 2;
            if (tries > int'(d)) begin
              fail($sformatf("poll of %h: expected %h under mask %h, last %h", a[11:0], b, c, rdata));
              break;
            end
          end
        end
        OP_APB_WR_CUT: begin
          // The master gives up the transfer when presetn falls in its access phase.
          if (!apb_chained) begin
            @(posedge pclk);
            #1.0;
          end
          apb_chained = 1'b0;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = 1'b1;
          apb_paddr = a[11:0];
          apb_pwdata = b;
          @(posedge pclk);
          #1.0;
          apb_penable = 1'b1;
          repeat (int'(c)) @(posedge pclk);
          #1.0;
          presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          repeat (int'(d)) @(posedge pclk);
          #1.0;
          presetn = 1'b1;
        end
        OP_HOLD: begin
          if (position > int'(a)) begin
            fail($sformatf("stream at %0d already passed hold position %0d", position, a));
          end
          hold_at = int'(a);
          wait (position == hold_at);
        end
        OP_RELEASE: begin
          hold_at = -1;
        end
        OP_WAIT_POS: begin
          if (test_name == "resets") begin
            side_pulses(int'(a));
          end
          wait (position >= int'(a));
        end
        OP_BEFORE: begin
          if (position > int'(a)) begin
            fail($sformatf("commands late: stream at %0d, expected before %0d", position, a));
          end
        end
        OP_WAIT_SMP: begin
          repeat (int'(a)) @(posedge clk_smp);
        end
        OP_WAIT_PCLK: begin
          repeat (int'(a)) @(posedge pclk);
        end
        OP_RESET: begin
          if (d != 0) begin
            fork
              begin
                automatic int which = int'(a);
                automatic int level = int'(b);
                automatic int phase = int'(c);
                automatic int delay = int'(d);
                repeat (delay) @(posedge pclk);
                drive_reset(which, level, phase);
              end
            join_none
          end else begin
            drive_reset(int'(a), int'(b), int'(c));
          end
        end
        OP_PROBE: begin
          probe_word = a;
          probe_pending = 1'b1;
        end
        OP_RD_NOW: begin
          now_addr[a[1:0]] = b[8:0];
          now_mode[a[1:0]] = int'(c);
          wait (now_mode[a[1:0]] == RD_IDLE);
        end
        OP_CLOCK_WATCH: begin
          clock_watch(int'(a));
        end
        OP_RST_PULSE: begin
          // rst_n low for b ps, starting a ps after a pclk edge, or c pclk cycles on beside the next commands
          if (c != 0) begin
            fork
              begin
                automatic int offset_ps = int'(a);
                automatic int width_ps = int'(b);
                automatic int delay = int'(c);
                repeat (delay) @(posedge pclk);
                rst_n_pulse(offset_ps, width_ps);
              end
            join_none
          end else begin
            rst_n_pulse(int'(a), int'(b));
            pulse_first = 1'b1;
          end
        end
        OP_APB_WR_PULSE, OP_APB_WR_PULSE_BEHIND: begin
          pulse_write(a[11:0], b, int'(c[31:24]), int'(c[15:0]), int'(d[31:16]), int'(d[15:0]), int'(c[23:16]),
                      op == OP_APB_WR_PULSE_BEHIND);
        end
        OP_START_CHECK: begin
          if (first_taken[a] < 0 || first_taken[b] < 0) begin
            fail($sformatf("no request taken on rd%0d or rd%0d after the clocks started", a, b));
          end else if (first_taken[b] - first_taken[a] != longint'(c)) begin
            fail($sformatf("first request taken on rd%0d %0d clk_rpt cycles after the one on rd%0d, expected %0d",
                           b, first_taken[b] - first_taken[a], a, c));
          end
          first_taken[a] = -1;
          first_taken[b] = -1;
        end
        OP_WAIT_REPORTS: begin
          wait_reports();
        end
        OP_CHECK_DROPPED: begin
          apb_access(1'b0, ADDR_DROPPED, 32'd0, rdata, err);
          check_response_code(ADDR_DROPPED, err, RESP_OK, "read");
          if (rdata != 32'(report_count - reports_seen)) begin
            fail($sformatf("DROPPED reads %0d, %0d of %0d reports arrived", rdata, reports_seen, report_count));
          end
          if (rdata == 32'd0) begin
            fail("queue test dropped no report");
          end
        end
        OP_NCR_CHECK: begin
          logic [31:0] mark;
          realtime since;
          apb_access(1'b0, ADDR_NCR_MARK, 32'd0, mark, err);
          check_response_code(ADDR_NCR_MARK, err, RESP_OK, "read");
          since = $realtime - last_marker_time;
          apb_access(1'b0, ADDR_NCR_TIME, 32'd0, rdata, err);
          check_response_code(ADDR_NCR_TIME, err, RESP_OK, "read");
          begin
            int expected;
            expected = int'(($realtime - ncr_release_time) / ncr_period_ns);
            if (int'(rdata) < expected - ncr_slack || int'(rdata) > expected + 2) begin
              fail($sformatf("NCR_TIME is %0d, expected about %0d counts since rst_ncr_n", rdata, expected));
            end
          end
          if (!ncr_reset_since_marker) begin
            int expected;
            int got;
            expected = int'(since / ncr_period_ns);
            got = int'(rdata - mark);
            if (got < expected - 4 || got > expected + 6) begin
              fail($sformatf("NCR_TIME - NCR_MARK is %0d, expected about %0d", got, expected));
            end
          end
        end
        default: begin
          fail($sformatf("unknown command %0d at line %0d", op, n));
          return;
        end
      endcase
    end
  endtask

  task automatic wait_reports();
    longint quiet_since;
    int last_seen;
    last_seen = reports_seen;
    quiet_since = smp_cycle;
    forever begin
      @(posedge clk_smp);
      if (report_mode == 0 && report_index >= report_count) begin
        break;
      end
      if (reports_seen != last_seen) begin
        last_seen = reports_seen;
        quiet_since = smp_cycle;
      end
      if (position >= stream_len && smp_cycle - quiet_since > 4000) begin
        if (report_mode == 0) begin
          fail($sformatf("%0d of %0d reports arrived", report_index, report_count));
        end
        break;
      end
    end
  endtask

  // MAIN
  initial begin
    string prefix;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    prefix = {"tests/cases/top/", test_name};
    for (int n = 0; n < CMD_MAX; n++) begin
      cmds[n] = '0;
    end
    for (int n = 0; n < REPORT_MAX; n++) begin
      reports[n] = '0;
    end
    for (int n = 0; n < READ_MAX; n++) begin
      reads[n] = '0;
    end
    for (int p = 0; p < 4; p++) begin
      last_report_cycle[p] = 0;
      disable_start[p] = 0;
      disable_done[p] = 0;
    end
    $readmemh({prefix, "_cmd.hex"}, cmds);
    capture = cmds[0][31:0] == 32'd1;
    if (capture) begin
      scan_mode = 1'b1;
      ncr_period_ns = 40.0;
      ncr_slack = 17;
    end
    loaded = 1'b1;
    if (cmds[0][135:128] != 8'(OP_CONFIG)) begin
      $display("BENCH FAIL no vectors for test %s", test_name);
      $finish;
    end
    stream_len = int'(cmds[0][63:32]);
    report_count = int'(cmds[1][127:96]);
    read_count = int'(cmds[1][95:64]);
    $readmemh({prefix, "_smp.hex"}, stream, 0, stream_len - 1);
    if (report_count > 0) begin
      $readmemh({prefix, "_rpt.hex"}, reports, 0, report_count - 1);
    end
    if (read_count > 0) begin
      $readmemh({prefix, "_rd.hex"}, reads, 0, read_count - 1);
    end
    for (int n = 0; n < report_count; n++) begin
      if (reports[n][48]) begin
        planned_bursts++;
      end
    end
    for (int n = 0; n < read_count; n++) begin
      port_queue[reads[n][87:84]].push_back(n);
    end

    // all resets applied together at start, with a falling edge so that gated registers clear too
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    rst_ncr_n = 1'b0;
    repeat (8) @(posedge pclk);
    #1.0;
    rst_ncr_n = 1'b1;
    ncr_release_time = $realtime;
    ncr_edges = 0;
    presetn = 1'b1;
    drive_reset(0, 1, 2);
    repeat (8) @(posedge pclk);
    started = 1'b1;
    hold_at = 0;

    run_commands();

    $display("FIGURE planned_bursts %0d", planned_bursts);
    $display("FIGURE reported_bursts %0d", reported_bursts);
    $display("FIGURE cycles %0d", smp_cycle);
    $display("reports %0d of %0d expected, %0d skipped; reads %0d issued, %0d checked of %0d",
             reports_seen, report_count, reports_skipped, reads_issued, reads_checked, read_count);
    if (test_name == "resets") begin
      $display("presetn and rst_ncr_n pulses %0d of %0d", pulse_next, PULSE_COUNT);
      if (pulse_next != PULSE_COUNT) begin
        fail($sformatf("only %0d of %0d presetn and rst_ncr_n pulses ran", pulse_next, PULSE_COUNT));
      end
    end
    if (reads_issued != read_count) begin
      fail($sformatf("only %0d of %0d reads issued", reads_issued, read_count));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    realtime limit;
    #1000.0;
    limit = (real'(stream_len) * 3.0 + 400000.0) * period_ns;
    #(limit);
    $display("BENCH FAIL watchdog at %t, stream at %0d of %0d, command thread stuck", $realtime, position, stream_len);
    $finish;
  end

endmodule
