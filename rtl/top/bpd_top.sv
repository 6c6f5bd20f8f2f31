// Burst preamble detector block: four partitions with the sample distribution, time plan and reports around them.
module bpd_top
  import bpd_pkg::*;
(
  input         clk_smp,
  input         clk_rpt,
  input  [31:0] s_smp_tdata,
  input         s_smp_tvalid,

  input         rd0_req,
  input  [8:0]  rd0_addr,
  output [63:0] rd0_data,
  output        rd0_valid,
  input         rd1_req,
  input  [8:0]  rd1_addr,
  output [63:0] rd1_data,
  output        rd1_valid,
  input         rd2_req,
  input  [8:0]  rd2_addr,
  output [63:0] rd2_data,
  output        rd2_valid,
  input         rd3_req,
  input  [8:0]  rd3_addr,
  output [63:0] rd3_data,
  output        rd3_valid,

  output [47:0] m_rpt_tdata,
  output        m_rpt_tvalid,

  input         pclk,
  input         presetn,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,

  input         clk_ncr,
  input         rst_ncr_n,
  input         rst_n,

  input         scan_clk,
  input         scan_mode,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

  localparam int BEAT_WIDTH = 13 + 17 * LANES;

  // CLOCK ROOTS
  logic smp_root;
  logic rpt_root;
  logic apb_root;
  logic ncr_root;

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

  bpd_clock_mux u_apb_mux (
    .clk_func  (pclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_root)
  );

  bpd_clock_mux u_ncr_mux (
    .clk_func  (clk_ncr),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ncr_root)
  );

  // RESETS
  logic rst_smp_n;
  logic rst_rpt_n;
  logic rst_apb_n;
  logic rst_ncr_sync_n;
  logic smp_alive;

  bpd_reset_sync u_smp_reset (
    .clk        (smp_root),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_smp_n)
  );

  bpd_reset_sync u_rpt_reset (
    .clk        (rpt_root),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_rpt_n)
  );

  bpd_reset_sync u_apb_reset (
    .clk        (apb_root),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_apb_n)
  );

  bpd_reset_sync u_ncr_reset (
    .clk        (ncr_root),
    .rst_n      (rst_ncr_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_ncr_sync_n)
  );

  // rst_n seen on pclk, asserted at once and released two pclk edges after rst_n
  bpd_reset_sync u_smp_alive (
    .clk        (apb_root),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (smp_alive)
  );

  // INGEST
  logic                 bus_valid;
  logic [1:0]           bus_part;
  logic [26:0]          bus_data;
  logic                 event_valid;
  logic [4:0]           event_carrier;
  logic [16:0]          event_count;
  logic                 event_restart;
  logic                 event_marker;
  logic [31:0][7:0]     next_tag;
  logic [31:0][16:0]    next_count;
  logic [15:0]          malformed;
  logic [31:0]          carrier_en;

  bpd_ingest u_ingest (
    .clk           (smp_root),
    .rst_n         (rst_smp_n),
    .s_smp_tdata   (s_smp_tdata),
    .s_smp_tvalid  (s_smp_tvalid),
    .carrier_en    (carrier_en),
    .bus_valid     (bus_valid),
    .bus_part      (bus_part),
    .bus_data      (bus_data),
    .event_valid   (event_valid),
    .event_carrier (event_carrier),
    .event_count   (event_count),
    .event_restart (event_restart),
    .event_marker  (event_marker),
    .next_tag      (next_tag),
    .next_count    (next_count),
    .malformed     (malformed)
  );

  // NCR TIME
  logic [31:0] ncr_time;
  logic [31:0] ncr_mark;

  bpd_ncr u_ncr (
    .clk_ncr   (ncr_root),
    .rst_ncr_n (rst_ncr_sync_n),
    .clk_smp   (smp_root),
    .rst_smp_n (rst_smp_n),
    .marker    (event_marker),
    .ncr_time  (ncr_time),
    .ncr_mark  (ncr_mark)
  );

  // APB AND TIME PLAN
  logic        plan_a_men;
  logic        plan_a_wen;
  logic        plan_a_ren;
  logic [8:0]  plan_a_addr;
  logic [31:0] plan_a_din;
  logic [31:0] plan_a_dout;
  logic        plan_b_men;
  logic        plan_b_ren;
  logic [8:0]  plan_b_addr;
  logic [31:0] plan_b_dout;
  logic [1:0][31:0][7:0] plan_valid;
  logic        set_valid;
  logic [3:0]  set_field;
  logic [1:0]  set_part;
  logic [7:0]  set_data;
  logic [3:0]  keep_alive;
  logic        page_sw_valid;
  logic        page_sw_page;
  logic        page_sw_refused;
  logic [3:0]  page_state;
  logic [15:0] dropped;
  logic [3:0]  clock_en;
  logic [3:0]  close_part;
  logic [3:0]  sent_part;

  assign keep_alive = close_part | sent_part;

  bpd_apb u_apb (
    .pclk            (apb_root),
    .rst_apb_n       (rst_apb_n),
    .smp_alive       (smp_alive),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .plan_men        (plan_a_men),
    .plan_wen        (plan_a_wen),
    .plan_ren        (plan_a_ren),
    .plan_addr       (plan_a_addr),
    .plan_din        (plan_a_din),
    .plan_dout       (plan_a_dout),
    .clk_smp         (smp_root),
    .rst_smp_n       (rst_smp_n),
    .carrier_en      (carrier_en),
    .set_valid       (set_valid),
    .set_field       (set_field),
    .set_part        (set_part),
    .set_data        (set_data),
    .keep_alive      (keep_alive),
    .page_sw_valid   (page_sw_valid),
    .page_sw_page    (page_sw_page),
    .page_sw_refused (page_sw_refused),
    .page_state      (page_state),
    .malformed       (malformed),
    .dropped         (dropped),
    .ncr_time        (ncr_time),
    .ncr_mark        (ncr_mark),
    .clock_en        (clock_en)
  );

  bpd_timeplan u_timeplan (
    .pclk       (apb_root),
    .a_men      (plan_a_men),
    .a_wen      (plan_a_wen),
    .a_ren      (plan_a_ren),
    .a_addr     (plan_a_addr),
    .a_din      (plan_a_din),
    .a_dout     (plan_a_dout),
    .clk_smp    (smp_root),
    .b_men      (plan_b_men),
    .b_ren      (plan_b_ren),
    .b_addr     (plan_b_addr),
    .b_dout     (plan_b_dout),
    .valid_bits (plan_valid)
  );

  // RELAY STATIONS AND PARTITIONS
  // Index k is the west side of station k, index 4 the east end of the strip.
  logic [4:0]                       chain_smp_valid;
  logic [4:0][1:0]                  chain_smp_part;
  logic [4:0][26:0]                 chain_smp_data;
  logic [4:0]                       chain_set_valid;
  logic [4:0][3:0]                  chain_set_field;
  logic [4:0][1:0]                  chain_set_part;
  logic [4:0][7:0]                  chain_set_data;
  logic [4:0][3:0][BEAT_WIDTH-1:0]  chain_beat;

  logic [3:0]                       part_smp_valid;
  logic [3:0][26:0]                 part_smp_data;
  logic [3:0][63:0]                 part_uw;
  logic [3:0][7:0]                  part_scale;
  logic [3:0][7:0]                  part_carrier_en;
  logic [3:0]                       part_det_valid;
  logic [3:0]                       part_det_first;
  logic [3:0][2:0]                  part_det_carrier;
  logic [3:0][7:0]                  part_det_tag;
  logic [3:0][LANES-1:0]            part_det_hit;
  logic [3:0][16*LANES-1:0]         part_det_power;
  logic [3:0]                       part_rd_req;
  logic [3:0][8:0]                  part_rd_addr;
  logic [3:0][63:0]                 part_rd_data;
  logic [3:0]                       part_rd_valid;
  logic [4:0][3:0]                  chain_scan;

  assign chain_smp_valid[0] = bus_valid;
  assign chain_smp_part[0] = bus_part;
  assign chain_smp_data[0] = bus_data;
  assign chain_set_valid[0] = set_valid;
  assign chain_set_field[0] = set_field;
  assign chain_set_part[0] = set_part;
  assign chain_set_data[0] = set_data;
  assign chain_beat[4] = '0;

  // The east end of the sample and settings chains has no load.
  logic unused_east;

  assign unused_east = ^{chain_smp_valid[4], chain_smp_part[4], chain_smp_data[4],
                         chain_set_valid[4], chain_set_field[4], chain_set_part[4], chain_set_data[4]};

  assign part_rd_req = {rd3_req, rd2_req, rd1_req, rd0_req};
  assign part_rd_addr = {rd3_addr, rd2_addr, rd1_addr, rd0_addr};
  assign {rd3_data, rd2_data, rd1_data, rd0_data} = part_rd_data;
  assign {rd3_valid, rd2_valid, rd1_valid, rd0_valid} = part_rd_valid;

  // Scan chains run through the partitions in order; the top's own flops join them at stitching.
  assign chain_scan[0] = scan_in;
  assign scan_out = chain_scan[4];

  for (genvar k = 0; k < 4; k++) begin : g_part
    bpd_relay #(
      .INDEX      (k),
      .BEAT_WIDTH (BEAT_WIDTH)
    ) u_relay (
      .clk            (smp_root),
      .rst_n          (rst_smp_n),
      .smp_in_valid   (chain_smp_valid[k]),
      .smp_in_part    (chain_smp_part[k]),
      .smp_in_data    (chain_smp_data[k]),
      .smp_out_valid  (chain_smp_valid[k + 1]),
      .smp_out_part   (chain_smp_part[k + 1]),
      .smp_out_data   (chain_smp_data[k + 1]),
      .set_in_valid   (chain_set_valid[k]),
      .set_in_field   (chain_set_field[k]),
      .set_in_part    (chain_set_part[k]),
      .set_in_data    (chain_set_data[k]),
      .set_out_valid  (chain_set_valid[k + 1]),
      .set_out_field  (chain_set_field[k + 1]),
      .set_out_part   (chain_set_part[k + 1]),
      .set_out_data   (chain_set_data[k + 1]),
      .beat_in        (chain_beat[k + 1]),
      .beat_out       (chain_beat[k]),
      .part_smp_valid (part_smp_valid[k]),
      .part_smp_data  (part_smp_data[k]),
      .cfg_uw         (part_uw[k]),
      .cfg_scale      (part_scale[k]),
      .cfg_carrier_en (part_carrier_en[k]),
      .cfg_clock_en   (clock_en[k]),
      .det_valid      (part_det_valid[k]),
      .det_first      (part_det_first[k]),
      .det_carrier    (part_det_carrier[k]),
      .det_tag        (part_det_tag[k]),
      .det_hit        (part_det_hit[k]),
      .det_power      (part_det_power[k])
    );
  end

  // Instances named one by one, as the floorplan and the constraints find them by name
  bpd_part u_part0 (
    .clk_smp        (clk_smp),
    .clk_rpt        (clk_rpt),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .smp_valid      (part_smp_valid[0]),
    .smp_data       (part_smp_data[0]),
    .cfg_uw         (part_uw[0]),
    .cfg_scale      (part_scale[0]),
    .cfg_carrier_en (part_carrier_en[0]),
    .cfg_clock_en   (clock_en[0]),
    .det_valid      (part_det_valid[0]),
    .det_first      (part_det_first[0]),
    .det_carrier    (part_det_carrier[0]),
    .det_tag        (part_det_tag[0]),
    .det_hit        (part_det_hit[0]),
    .det_power      (part_det_power[0]),
    .rd_req         (part_rd_req[0]),
    .rd_addr        (part_rd_addr[0]),
    .rd_data        (part_rd_data[0]),
    .rd_valid       (part_rd_valid[0]),
    .scan_in        (chain_scan[0]),
    .scan_out       (chain_scan[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  bpd_part u_part1 (
    .clk_smp        (clk_smp),
    .clk_rpt        (clk_rpt),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .smp_valid      (part_smp_valid[1]),
    .smp_data       (part_smp_data[1]),
    .cfg_uw         (part_uw[1]),
    .cfg_scale      (part_scale[1]),
    .cfg_carrier_en (part_carrier_en[1]),
    .cfg_clock_en   (clock_en[1]),
    .det_valid      (part_det_valid[1]),
    .det_first      (part_det_first[1]),
    .det_carrier    (part_det_carrier[1]),
    .det_tag        (part_det_tag[1]),
    .det_hit        (part_det_hit[1]),
    .det_power      (part_det_power[1]),
    .rd_req         (part_rd_req[1]),
    .rd_addr        (part_rd_addr[1]),
    .rd_data        (part_rd_data[1]),
    .rd_valid       (part_rd_valid[1]),
    .scan_in        (chain_scan[1]),
    .scan_out       (chain_scan[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  bpd_part u_part2 (
    .clk_smp        (clk_smp),
    .clk_rpt        (clk_rpt),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .smp_valid      (part_smp_valid[2]),
    .smp_data       (part_smp_data[2]),
    .cfg_uw         (part_uw[2]),
    .cfg_scale      (part_scale[2]),
    .cfg_carrier_en (part_carrier_en[2]),
    .cfg_clock_en   (clock_en[2]),
    .det_valid      (part_det_valid[2]),
    .det_first      (part_det_first[2]),
    .det_carrier    (part_det_carrier[2]),
    .det_tag        (part_det_tag[2]),
    .det_hit        (part_det_hit[2]),
    .det_power      (part_det_power[2]),
    .rd_req         (part_rd_req[2]),
    .rd_addr        (part_rd_addr[2]),
    .rd_data        (part_rd_data[2]),
    .rd_valid       (part_rd_valid[2]),
    .scan_in        (chain_scan[2]),
    .scan_out       (chain_scan[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  bpd_part u_part3 (
    .clk_smp        (clk_smp),
    .clk_rpt        (clk_rpt),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .smp_valid      (part_smp_valid[3]),
    .smp_data       (part_smp_data[3]),
    .cfg_uw         (part_uw[3]),
    .cfg_scale      (part_scale[3]),
    .cfg_carrier_en (part_carrier_en[3]),
    .cfg_clock_en   (clock_en[3]),
    .det_valid      (part_det_valid[3]),
    .det_first      (part_det_first[3]),
    .det_carrier    (part_det_carrier[3]),
    .det_tag        (part_det_tag[3]),
    .det_hit        (part_det_hit[3]),
    .det_power      (part_det_power[3]),
    .rd_req         (part_rd_req[3]),
    .rd_addr        (part_rd_addr[3]),
    .rd_data        (part_rd_data[3]),
    .rd_valid       (part_rd_valid[3]),
    .scan_in        (chain_scan[3]),
    .scan_out       (chain_scan[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  // MATCHER AND REPORTS
  logic        report_valid;
  logic [42:0] report_data;

  bpd_matcher #(
    .BEAT_WIDTH (BEAT_WIDTH)
  ) u_matcher (
    .clk             (smp_root),
    .rst_n           (rst_smp_n),
    .carrier_en      (carrier_en),
    .event_valid     (event_valid),
    .event_carrier   (event_carrier),
    .event_count     (event_count),
    .event_restart   (event_restart),
    .event_marker    (event_marker),
    .next_tag        (next_tag),
    .next_count      (next_count),
    .beats           (chain_beat[0]),
    .plan_men        (plan_b_men),
    .plan_ren        (plan_b_ren),
    .plan_addr       (plan_b_addr),
    .plan_dout       (plan_b_dout),
    .plan_valid      (plan_valid),
    .page_sw_valid   (page_sw_valid),
    .page_sw_page    (page_sw_page),
    .page_sw_refused (page_sw_refused),
    .page_state      (page_state),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .close_part      (close_part)
  );

  bpd_report u_report (
    .clk_smp      (smp_root),
    .rst_smp_n    (rst_smp_n),
    .clk_rpt      (rpt_root),
    .rst_rpt_n    (rst_rpt_n),
    .report_valid (report_valid),
    .report_data  (report_data),
    .m_rpt_tdata  (m_rpt_tdata),
    .m_rpt_tvalid (m_rpt_tvalid),
    .dropped      (dropped),
    .sent_part    (sent_part)
  );

endmodule
