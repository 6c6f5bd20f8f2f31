// Sample history in one 512x64 macro with the clk_rpt readout port.
module bpd_history (
  input               clk_smp,
  input               rst_smp_n,
  input               clk_rpt,
  input               rst_rpt_n,
  input               cfg_clock_en,
  input               start,
  input        [7:0]  sample_i,
  input        [7:0]  sample_q,
  input        [2:0]  carrier,
  input        [7:0]  tag,
  input               rd_req,
  input        [8:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic        rd_valid
);

  // READOUT PORT REGISTERS
  logic       request;
  logic [8:0] request_address;

  always_ff @(posedge clk_rpt or negedge rst_rpt_n) begin
    if (!rst_rpt_n) begin
      request <= 1'b0;
    end else begin
      request <= rd_req && cfg_clock_en;
    end
  end

  always_ff @(posedge clk_rpt) begin
    request_address <= rd_addr;
  end

  // READ PHASE
  // The clk_rpt toggle seen on two clk_smp edges tells which edge comes next.
  // Equal samples mean the next edge is the middle one, which is the read slot.
  logic rpt_toggle;
  logic toggle_seen;
  logic toggle_seen_last;
  logic read_slot_next;

  always_ff @(posedge clk_rpt or negedge rst_rpt_n) begin
    if (!rst_rpt_n) begin
      rpt_toggle <= 1'b0;
    end else begin
      rpt_toggle <= !rpt_toggle;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      toggle_seen <= 1'b0;
      toggle_seen_last <= 1'b0;
    end else begin
      toggle_seen <= rpt_toggle;
      toggle_seen_last <= toggle_seen;
    end
  end

  assign read_slot_next = toggle_seen == toggle_seen_last;

  // MACRO ACCESS
  // A write waits only for an edge without a read, which is at most one edge.
  logic         write_pending;
  logic         read_now;
  logic         write_now;
  logic [8:0]   macro_address;
  logic [63:0]  macro_write;
  logic [63:0]  macro_mask;
  logic [63:0]  macro_read;

  assign read_now = read_slot_next && request;
  assign write_now = (start || write_pending) && !read_now;
  assign macro_address = read_now ? request_address : {carrier, tag[7:2]};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      macro_write[16*lane +: 16] = {sample_q, sample_i};
      macro_mask[16*lane +: 16] = {16{tag[1:0] == 2'(lane)}};
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= (start || write_pending) && read_now;
    end
  end

  bpd_sram_512x64 u_sram (
    .clk  (clk_smp),
    .men  (read_now || write_now),
    .wen  (write_now),
    .ren  (read_now),
    .addr (macro_address),
    .din  (macro_write),
    .bm   (macro_mask),
    .dout (macro_read)
  );

  // RESPONSE
  // The word is caught on clk_smp straight from the macro and held over the
  // middle edge, because the macro output does not change until the next read.
  logic        read_done;
  logic        response_early;
  logic        response_ready;
  logic [63:0] read_capture;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      read_done <= 1'b0;
      response_early <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      read_done <= read_now;
      response_early <= read_done;
      response_ready <= response_early;
    end
  end

  always_ff @(posedge clk_smp) begin
    read_capture <= macro_read;
  end

  always_ff @(posedge clk_rpt or negedge rst_rpt_n) begin
    if (!rst_rpt_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= response_ready;
    end
  end

  always_ff @(posedge clk_rpt) begin
    rd_data <= read_capture;
  end

endmodule
