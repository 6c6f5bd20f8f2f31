// Partition testbench that replays the generated vectors and checks every output against them.
`timescale 1ns/1ps

module bpd_part_tb;
  import bpd_pkg::*;

  localparam int COMMAND_DEPTH = 8192;
  localparam int BEAT_DEPTH = 16384;
  localparam int BEAT_WIDTH = 32 + 16 * LANES;
  localparam int MAX_LATENCY = 48;
  localparam int FILL_VALID = 64;
  localparam int MAX_ERRORS = 20;
  localparam real SCAN_PERIOD_NS = 40.0;

  // STIMULUS OPCODES
  localparam logic [3:0] OP_SAMPLE = 4'd1;
  localparam logic [3:0] OP_CARRIER_EN = 4'd2;
  localparam logic [3:0] OP_READ = 4'd3;
  localparam logic [3:0] OP_RESET = 4'd4;
  localparam logic [3:0] OP_CLOCK_EN = 4'd5;
  localparam logic [3:0] OP_ZONE = 4'd6;
  localparam logic [3:0] OP_SEGMENT = 4'd7;
  localparam logic [3:0] OP_UW = 4'd8;
  localparam logic [3:0] OP_SCALE = 4'd9;
  localparam logic [3:0] OP_QUIET = 4'd10;
  localparam logic [3:0] OP_SCAN = 4'd11;
  localparam logic [3:0] OP_FUNC_CLOCKS = 4'd12;
  localparam logic [3:0] OP_END = 4'd15;

  // READ EXPECTATIONS AND LANE CHECKS
  localparam logic [1:0] IGNORED = 2'd0;
  localparam logic [1:0] ANSWERED = 2'd1;
  localparam logic [1:0] LANE_NEW = 2'd1;
  localparam logic [1:0] LANE_NEW_OR_OLD = 2'd2;
  localparam logic [1:0] LANE_TAKEN = 2'd3;

  // BEAT FILE ENTRIES
  localparam logic [3:0] BEAT = 4'd0;
  localparam logic [3:0] OPTIONAL_FROM = 4'd1;
  localparam logic [3:0] SEGMENT_END = 4'd2;

  // CLOCKS
  real  period_ns;
  logic clk_smp = 1'b0;
  logic clk_rpt = 1'b0;
  logic scan_clk = 1'b0;
  logic strobe = 1'b0;         // 1 ns after each clk_smp edge (scan_clk in capture), when every output has settled
  logic strobe_rpt = 1'b0;     // the same, after clk_rpt edges only
  logic functional_clocks = 1'b1;  // low holds clk_smp and clk_rpt

  // DUT PORTS
  logic                   rst_n = 1'b0;
  logic                   smp_valid = 1'b0;
  logic [26:0]            smp_data = '0;
  logic [63:0]            cfg_uw = '0;
  logic [7:0]             cfg_scale = '0;
  logic [7:0]             cfg_carrier_en = '0;
  logic                   cfg_clock_en = 1'b0;
  logic                   det_valid;
  logic                   det_first;
  logic [2:0]             det_carrier;
  logic [7:0]             det_tag;
  logic [LANES-1:0]       det_hit;
  logic [16*LANES-1:0]    det_power;
  logic                   rd_req = 1'b0;
  logic [8:0]             rd_addr = '0;
  logic [63:0]            rd_data;
  logic                   rd_valid;
  logic [3:0]             scan_in = 4'b0101;
  logic [3:0]             scan_out;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;

  bpd_part dut (
    .clk_smp        (clk_smp),
    .clk_rpt        (clk_rpt),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .cfg_uw         (cfg_uw),
    .cfg_scale      (cfg_scale),
    .cfg_carrier_en (cfg_carrier_en),
    .cfg_clock_en   (cfg_clock_en),
    .det_valid      (det_valid),
    .det_first      (det_first),
    .det_carrier    (det_carrier),
    .det_tag        (det_tag),
    .det_hit        (det_hit),
    .det_power      (det_power),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  // VECTORS
  logic [255:0]          commands [COMMAND_DEPTH];
  logic [BEAT_WIDTH-1:0] beats [BEAT_DEPTH];
  string                 test_name;
  int                    command_count;
  int                    end_edge;
  logic                  loaded = 1'b0;
  logic                  scan_run = 1'b0;     // scan_mode high throughout, edges counted on scan_clk

  // BENCH STATE
  int          edge_count = -1;
  int          errors = 0;
  int          command_pointer = 0;
  int          beat_pointer = 0;
  logic        beat_optional = 1'b0;
  logic        finished = 1'b0;
  logic        quiet = 1'b0;                // clocks stopped, no beat and no response may leave
  int          beats_checked = 0;
  int          reads_checked = 0;
  int          hits_seen = 0;
  int          optional_answered = 0;
  int          latency_seen = 0;
  logic [15:0] junk = 16'hACE1;

  int          sample_capture [8][256];
  int          sample_index [8][256];
  int          taken_count [8];

  // group in progress on det_*
  int          group_position = 0;
  logic [2:0]  group_carrier;
  logic [7:0]  group_tag;
  int          group_hits;
  logic        group_in_zone;

  // requests by capture edge, modulo 16 clk_rpt cycles
  logic        request_valid [16];
  logic [1:0]  request_expect [16];
  logic [8:0]  request_address [16];
  logic [7:0]  request_modes [16];
  logic [63:0] request_new [16];
  logic [63:0] request_old [16];
  logic        expect_answer = 1'b0;     // the request on rd_req must be answered
  logic        last_rd_valid = 1'b0;
  logic [63:0] last_rd_data = '0;

  // per lane, the new value already seen by an earlier read
  logic        lane_seen_new [2048];
  logic [15:0] lane_last_new [2048];

  // overflow zone
  logic        zone = 1'b0;
  int          zone_minimum;
  int          zone_maximum;
  int          zone_length;
  int          zone_pointer;
  int          zone_groups;
  logic [2:0]  zone_carrier [64];
  logic [7:0]  zone_tag [64];
  logic        zone_seen [8][256];

  task automatic fail(input string reason);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL edge %0d (%0t): %s", edge_count, $time, reason);
  endtask

  function automatic logic [3:0] command_op(input int index);
    return commands[index][23:20];
  endfunction

  function automatic int command_edge(input int index);
    return int'(commands[index][19:0]);
  endfunction

  // CLOCK GENERATION
  // Both clocks change in one assignment sequence, so their aligned edges fall in the same time step.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    forever begin
      #(period_ns / 2.0);
      if (functional_clocks) begin
        clk_smp = 1'b1;
        clk_rpt = ~clk_rpt;
      end
      #(period_ns / 2.0);
      clk_smp = 1'b0;
    end
  end

  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  // VECTOR LOAD
  initial begin
    string command_file;
    string beat_file;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    command_file = $sformatf("tests/cases/part/%s.commands.hex", test_name);
    beat_file = $sformatf("tests/cases/part/%s.b%0d.beats.hex", test_name, NUM_BINS);
    for (int i = 0; i < COMMAND_DEPTH; i++)
      commands[i] = '0;
    for (int i = 0; i < BEAT_DEPTH; i++)
      beats[i] = {{(BEAT_WIDTH-4){1'b0}}, SEGMENT_END};
    $readmemh(command_file, commands);
    $readmemh(beat_file, beats);
    command_count = 0;
    end_edge = -1;
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      if (end_edge < 0 && command_op(i) == OP_END) begin
        command_count = i + 1;
        end_edge = command_edge(i);
      end
    end

    // Scan mode is static, so it is set before the first clock edge.
    for (int i = 0; i < command_count; i++) begin
      if (command_op(i) == OP_SCAN)
        scan_run = commands[i][24];
    end
    scan_mode = scan_run;

    for (int c = 0; c < 8; c++) begin
      taken_count[c] = 0;
      for (int t = 0; t < 256; t++) begin
        sample_capture[c][t] = -1000;
        sample_index[c][t] = 0;
        zone_seen[c][t] = 1'b0;
      end
    end
    for (int i = 0; i < 16; i++)
      request_valid[i] = 1'b0;
    for (int i = 0; i < 2048; i++)
      lane_seen_new[i] = 1'b0;
    if (end_edge < 0) begin
      $display("BENCH FAIL no vectors for test %s at NUM_BINS %0d (%s)", test_name, NUM_BINS, command_file);
      $finish;
    end
    loaded = 1'b1;
    #0;
    $display("bench: test %s, NUM_BINS %0d, %0d commands to edge %0d, clk_smp %0.3f ns%s", test_name, NUM_BINS, command_count, end_edge,
             period_ns, scan_run ? ", scan_mode high, edges of scan_clk" : "");
  end

  // WATCHDOG
  initial begin
    #1;
    #((end_edge + 2000) * (scan_run ? SCAN_PERIOD_NS : period_ns));
    $display("BENCH FAIL watchdog at %0t, edge %0d", $time, edge_count);
    $finish;
  end

  // MAIN LOOP
  initial begin
    wait (loaded);
    forever begin
      if (scan_run)
        @(posedge scan_clk);
      else
        @(posedge clk_smp);
      edge_count++;
      #1;
      strobe = 1'b1;
      strobe_rpt = clk_rpt && !scan_run;
      check_outputs();
      #1;
      strobe = 1'b0;
      strobe_rpt = 1'b0;
      drive_inputs();
    end
  end

  // OUTPUT CHECKS
  task automatic check_outputs();
    logic aligned;
    aligned = (edge_count % 2) == 0;
    if (!scan_run && aligned !== clk_rpt)
      fail("clk_rpt is not high after an even clk_smp edge");

    if (edge_count >= 1 && $isunknown({det_valid, det_first, rd_valid, scan_out}))
      fail($sformatf("control output unknown: det_valid %b det_first %b rd_valid %b scan_out %b", det_valid, det_first, rd_valid, scan_out));
    if (det_valid === 1'b1 && $isunknown({det_first, det_carrier, det_tag, det_hit, det_power}))
      fail("det_* unknown with det_valid");

    if (quiet && (det_valid !== 1'b0 || rd_valid !== 1'b0))
      fail($sformatf("det_valid %b rd_valid %b while the clocks are stopped", det_valid, rd_valid));

    check_beat();

    // Readout is not checked in capture. Both roots then run on scan_clk, so the
    // history has no middle edge to read on.
    if (!scan_run) begin
      if (aligned)
        check_readout();
      else if (rd_valid !== last_rd_valid || (rd_valid && rd_data !== last_rd_data))
        fail("rd_valid or rd_data changed on a clk_smp edge between clk_rpt edges");
    end
    last_rd_valid = rd_valid;
    last_rd_data = rd_data;
  endtask

  task automatic check_beat();
    logic [BEAT_WIDTH-1:0] expected;
    if (det_valid !== 1'b1) begin
      if (group_position != 0)
        fail($sformatf("group of carrier %0d tag %0d broken after %0d beats", group_carrier, group_tag, group_position));
      group_position = 0;
      return;
    end

    // group structure
    if (group_position == 0) begin
      if (det_first !== 1'b1)
        fail("det_valid without det_first at the start of a group");
      group_carrier = det_carrier;
      group_tag = det_tag;
      group_hits = 0;
      group_in_zone = zone;
      if (!zone) begin
        if (sample_index[det_carrier][det_tag] < FILL_VALID)
          fail($sformatf("beats of carrier %0d tag %0d, only sample %0d since enable", det_carrier, det_tag, sample_index[det_carrier][det_tag]));
      end
    end
    else begin
      if (det_first !== 1'b0)
        fail($sformatf("det_first on beat %0d of a group", group_position));
      if (det_carrier !== group_carrier || det_tag !== group_tag)
        fail($sformatf("carrier or tag changed within a group: %0d/%0d after %0d/%0d", det_carrier, det_tag, group_carrier, group_tag));
    end
    group_hits += $countones(det_hit);
    if (group_hits > 1)
      fail($sformatf("more than one bin flagged for carrier %0d tag %0d", group_carrier, group_tag));
    if (det_hit != 0) begin
      hits_seen++;
      if (!group_in_zone && sample_index[group_carrier][group_tag] < FILL_VALID + 1)
        fail($sformatf("hit of carrier %0d on sample %0d since enable", group_carrier, sample_index[group_carrier][group_tag]));
    end
    if (group_position == 3 && !group_in_zone && edge_count - sample_capture[group_carrier][group_tag] > latency_seen)
      latency_seen = edge_count - sample_capture[group_carrier][group_tag];
    if (group_position == 3 && !group_in_zone && !scan_run && edge_count - sample_capture[group_carrier][group_tag] > MAX_LATENCY)
      fail($sformatf("last beat of carrier %0d tag %0d leaves %0d cycles after its sample", group_carrier, group_tag,
                     edge_count - sample_capture[group_carrier][group_tag]));

    // content
    if (group_in_zone) begin
      if (group_position == 0)
        zone_group();
    end
    else begin
      while (beats[beat_pointer][3:0] == OPTIONAL_FROM) begin
        beat_optional = 1'b1;
        beat_pointer++;
      end
      expected = beats[beat_pointer];
      if (expected[3:0] != BEAT) begin
        fail($sformatf("unexpected beat: first %b carrier %0d tag %0d hit %b power %h", det_first, det_carrier, det_tag, det_hit, det_power));
      end
      else begin
        if (det_first !== expected[4] || det_carrier !== expected[7:5] || det_tag !== expected[15:8]
            || det_hit !== expected[16 +: LANES] || det_power !== expected[32 +: 16*LANES])
          fail($sformatf("beat %0d: expected first %b carrier %0d tag %0d hit %b power %h, got %b %0d %0d %b %h",
                         beat_pointer, expected[4], expected[7:5], expected[15:8], expected[16 +: LANES], expected[32 +: 16*LANES],
                         det_first, det_carrier, det_tag, det_hit, det_power));
        beat_pointer++;
        beats_checked++;
      end
    end
    group_position = (group_position + 1) % 4;
  endtask

  task automatic zone_group();
    int found;
    found = -1;
    for (int i = zone_pointer; i < zone_length; i++) begin
      if (found < 0 && zone_carrier[i] == det_carrier && zone_tag[i] == det_tag)
        found = i;
    end
    if (found < 0) begin
      fail($sformatf("group of carrier %0d tag %0d is not a later sample of the overflow", det_carrier, det_tag));
    end
    else begin
      zone_pointer = found + 1;
      zone_seen[det_carrier][det_tag] = 1'b1;
      zone_groups++;
    end
  endtask

  task automatic check_readout();
    int          slot;
    logic [15:0] got;
    logic [15:0] lane_new;
    logic [15:0] lane_old;
    logic [1:0]  mode;
    int          lane_id;
    logic [7:0]  tag;
    logic [2:0]  carrier;
    slot = ((edge_count - 4) / 2) % 16;
    if (edge_count < 4 || !request_valid[slot]) begin
      if (rd_valid !== 1'b0)
        fail("rd_valid without a request 3 clk_rpt edges before");
      return;
    end
    request_valid[slot] = 1'b0;
    if (rd_valid !== 1'b1) begin
      if (request_expect[slot] == ANSWERED)
        fail($sformatf("no response to the request for word %h captured at edge %0d", request_address[slot], edge_count - 4));
      return;
    end
    if (request_expect[slot] == IGNORED) begin
      fail($sformatf("response to the request for word %h at edge %0d, which must be ignored", request_address[slot], edge_count - 4));
      return;
    end
    reads_checked++;
    if (request_expect[slot] != ANSWERED)
      optional_answered++;
    carrier = request_address[slot][8:6];
    for (int lane = 0; lane < 4; lane++) begin
      got = rd_data[16*lane +: 16];
      lane_new = request_new[slot][16*lane +: 16];
      lane_old = request_old[slot][16*lane +: 16];
      mode = request_modes[slot][2*lane +: 2];
      lane_id = 4 * int'(request_address[slot]) + lane;
      tag = {request_address[slot][5:0], lane[1:0]};
      case (mode)
        LANE_NEW: begin
          if (got !== lane_new)
            fail($sformatf("word %h lane %0d: expected %h, got %h", request_address[slot], lane, lane_new, got));
        end
        LANE_NEW_OR_OLD: begin
          if (got !== lane_new && got !== lane_old)
            fail($sformatf("word %h lane %0d: expected %h or the older %h, got %h", request_address[slot], lane, lane_new, lane_old, got));
          else if (lane_seen_new[lane_id] && lane_last_new[lane_id] == lane_new && got !== lane_new)
            fail($sformatf("word %h lane %0d: went back to %h after %h was read", request_address[slot], lane, got, lane_new));
          if (got === lane_new && lane_new != lane_old) begin
            lane_seen_new[lane_id] = 1'b1;
            lane_last_new[lane_id] = lane_new;
          end
        end
        LANE_TAKEN: begin
          if (zone_seen[carrier][tag] && got !== lane_new)
            fail($sformatf("word %h lane %0d: sample taken in the overflow (it has beats) but the history holds %h, not %h",
                           request_address[slot], lane, got, lane_new));
          if (!zone_seen[carrier][tag] && got !== lane_old)
            fail($sformatf("word %h lane %0d: sample dropped in the overflow (no beats) but the history holds %h, not %h",
                           request_address[slot], lane, got, lane_old));
        end
        default: ;
      endcase
    end
  endtask

  // INPUT DRIVE
  task automatic drive_inputs();
    logic aligned;
    aligned = (edge_count % 2) == 0;
    junk = {junk[14:0], junk[15] ^ junk[13] ^ junk[12] ^ junk[10]};
    smp_valid = 1'b0;
    smp_data = {junk[10:0], junk};
    if (aligned) begin
      rd_req = 1'b0;
      rd_addr = junk[8:0];
      expect_answer = 1'b0;
    end
    while (!finished && command_pointer < command_count && command_edge(command_pointer) == edge_count) begin
      execute(commands[command_pointer]);
      command_pointer++;
    end
    if (!finished && command_pointer < command_count && command_edge(command_pointer) < edge_count) begin
      fail($sformatf("command %0d for edge %0d out of order", command_pointer, command_edge(command_pointer)));
      command_pointer++;
    end
  endtask

  task automatic execute(input logic [255:0] command);
    logic [231:0] payload;
    logic [2:0]   carrier;
    logic [7:0]   tag;
    int           slot;
    payload = command[255:24];
    case (command[23:20])
      OP_SAMPLE: begin
        carrier = payload[18:16];
        tag = payload[26:19];
        smp_valid = 1'b1;
        smp_data = payload[26:0];
        if (zone) begin
          zone_carrier[zone_length] = carrier;
          zone_tag[zone_length] = tag;
          zone_length++;
        end
        else if (rst_n && cfg_carrier_en[carrier] && !payload[27]) begin    // bit 27: sent while the clocks are stopped
          taken_count[carrier]++;
          sample_index[carrier][tag] = taken_count[carrier];
          sample_capture[carrier][tag] = edge_count + 1;
        end
      end
      OP_CARRIER_EN: begin
        for (int c = 0; c < 8; c++) begin
          if (payload[c] != cfg_carrier_en[c])
            taken_count[c] = 0;
        end
        cfg_carrier_en = payload[7:0];
      end
      OP_READ: begin
        if (edge_count % 2 != 0)
          fail("request command on a clk_smp edge between clk_rpt edges");
        slot = ((edge_count + 2) / 2) % 16;
        rd_req = 1'b1;
        rd_addr = payload[8:0];
        expect_answer = payload[10:9] == ANSWERED;
        request_valid[slot] = 1'b1;
        request_address[slot] = payload[8:0];
        request_expect[slot] = payload[10:9];
        request_modes[slot] = payload[18:11];
        request_new[slot] = payload[82:19];
        request_old[slot] = payload[146:83];
      end
      OP_RESET: begin
        rst_n = payload[0];
        if (!payload[0]) begin
          for (int c = 0; c < 8; c++)
            taken_count[c] = 0;
          for (int i = 0; i < 16; i++)
            request_expect[i] = IGNORED;
          for (int i = 0; i < 2048; i++)
            lane_seen_new[i] = 1'b0;
          group_position = 0;
        end
      end
      OP_CLOCK_EN: cfg_clock_en = payload[0];
      OP_ZONE: begin
        if (payload[0]) begin
          zone = 1'b1;
          zone_minimum = int'(payload[8:1]);
          zone_maximum = int'(payload[16:9]);
          zone_length = 0;
          zone_pointer = 0;
          zone_groups = 0;
          for (int c = 0; c < 8; c++)
            for (int t = 0; t < 256; t++)
              zone_seen[c][t] = 1'b0;
        end
        else begin
          zone = 1'b0;
          $display("bench: %0d of %0d samples taken in the overflow", zone_groups, zone_length);
          if (zone_groups < zone_minimum || zone_groups > zone_maximum)
            fail($sformatf("%0d of %0d samples taken in the overflow, expected %0d to %0d", zone_groups, zone_length, zone_minimum, zone_maximum));
        end
      end
      OP_SEGMENT: close_segment();
      OP_UW: cfg_uw = payload[63:0];
      OP_SCALE: cfg_scale = payload[7:0];
      OP_QUIET: quiet = payload[0];
      OP_SCAN: begin
        if (edge_count != 0)
          fail("scan mode changed after the first edge");
      end
      OP_FUNC_CLOCKS: functional_clocks = payload[0];
      OP_END: begin
        close_segment();
        finish_run();
      end
      default: fail($sformatf("unknown command %h", command));
    endcase
  endtask

  task automatic close_segment();
    int missing;
    missing = 0;
    while (beats[beat_pointer][3:0] != SEGMENT_END && beat_pointer < BEAT_DEPTH - 1) begin
      if (beats[beat_pointer][3:0] == OPTIONAL_FROM)
        beat_optional = 1'b1;
      else if (!beat_optional)
        missing++;
      beat_pointer++;
    end
    if (missing > 0)
      fail($sformatf("%0d expected beats never came, next at entry %0d", missing, beat_pointer - missing));
    beat_pointer++;
    beat_optional = 1'b0;
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("bench: %0d beats and %0d readouts checked, %0d hit beats, %0d edges", beats_checked, reads_checked, hits_seen, edge_count);
    $display("bench: %0d requests answered where either outcome is allowed, last beats up to %0d cycles after their samples",
             optional_answered, latency_seen);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ASSERTIONS
  // Beats come in groups of four, det_first on the first only.
  property second_beat;
    @(posedge strobe) disable iff (!rst_n)
    $past(det_valid && det_first, 1) |-> det_valid && !det_first;
  endproperty
  assert property (second_beat) else fail("assertion: no second beat after det_first");

  property third_beat;
    @(posedge strobe) disable iff (!rst_n)
    $past(det_valid && det_first, 2) |-> det_valid && !det_first;
  endproperty
  assert property (third_beat) else fail("assertion: no third beat after det_first");

  property fourth_beat;
    @(posedge strobe) disable iff (!rst_n)
    $past(det_valid && det_first, 3) |-> det_valid && !det_first;
  endproperty
  assert property (fourth_beat) else fail("assertion: no fourth beat after det_first");

  property beat_follows_beat;
    @(posedge strobe) disable iff (!rst_n)
    det_valid && !det_first |-> $past(det_valid);
  endproperty
  assert property (beat_follows_beat) else fail("assertion: a group without its first beat");

  // A request captured at E1 is answered from E3, two strobes later on the clk_rpt grid.
  property answered_on_time;
    @(posedge strobe_rpt) disable iff (!rst_n)
    $past(rd_req && expect_answer, 2) |-> rd_valid;
  endproperty
  assert property (answered_on_time) else fail("assertion: rd_valid not exactly 3 clk_rpt edges after an accepted request");

  property no_answer_without_request;
    @(posedge strobe_rpt) disable iff (!rst_n)
    rd_valid |-> $past(rd_req, 2);
  endproperty
  assert property (no_answer_without_request) else fail("assertion: rd_valid without a request 3 clk_rpt edges before");

  property quiet_in_reset;
    @(posedge strobe)
    !rst_n |-> !det_valid && !rd_valid;
  endproperty
  assert property (quiet_in_reset) else fail("assertion: det_valid or rd_valid high in reset");

  // Errors past the limit end the run early.
  always @(posedge strobe) begin
    if (errors > 5 * MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  end

endmodule
