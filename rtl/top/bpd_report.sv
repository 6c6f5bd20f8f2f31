// Report queue on clk_smp with the report port on clk_rpt.
module bpd_report (
  input               clk_smp,
  input               rst_smp_n,
  input               clk_rpt,
  input               rst_rpt_n,
  input               report_valid,
  input        [42:0] report_data,
  output logic [47:0] m_rpt_tdata,
  output logic        m_rpt_tvalid,
  output logic [15:0] dropped,
  output logic [3:0]  sent_part
);

  localparam int DEPTH = 32;

  // READ PHASE
  // The clk_rpt toggle, sampled on clk_smp, changes only at the clk_smp edge between two clk_rpt edges.
  logic rpt_toggle;
  logic phase_now;
  logic phase_last;
  logic read_edge;

  always_ff @(posedge clk_rpt or negedge rst_rpt_n) begin
    if (!rst_rpt_n) begin
      rpt_toggle <= 1'b0;
    end else begin
      rpt_toggle <= !rpt_toggle;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      phase_now <= 1'b0;
      phase_last <= 1'b0;
    end else begin
      phase_now <= rpt_toggle;
      phase_last <= phase_now;
    end
  end

  // Equal samples mean the last edge was aligned with clk_rpt, so the coming edge is the middle one.
  assign read_edge = (phase_now == phase_last);

  // QUEUE
  logic [DEPTH-1:0][42:0] entry;
  logic [4:0]             write_ptr;
  logic [4:0]             read_ptr;
  logic [5:0]             fill;
  logic                   pop;
  logic                   push;

  assign pop = read_edge && (fill != '0);
  assign push = report_valid && ((fill != 6'(DEPTH)) || pop);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      entry <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        entry[write_ptr] <= report_data;
        write_ptr <= write_ptr + 5'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 5'd1;
      end
      if (push && !pop) begin
        fill <= fill + 6'd1;
      end else if (pop && !push) begin
        fill <= fill - 6'd1;
      end
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      dropped <= '0;
    end else if (report_valid && !push && dropped != 16'hFFFF) begin
      dropped <= dropped + 16'd1;
    end
  end

  // HAND-OFF TO CLK_RPT
  logic [42:0] head;
  logic [42:0] out_data;
  logic        out_valid;

  assign head = entry[read_ptr];

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
      sent_part <= '0;
    end else begin
      if (read_edge) begin
        out_valid <= pop;
        if (pop) begin
          out_data <= head;
        end
      end
      sent_part <= '0;
      if (pop) begin
        sent_part[head[32:31]] <= 1'b1;
      end
    end
  end

  // The reserved bits of the report are tied low, not registered.
  logic [42:0] port_data;

  always_ff @(posedge clk_rpt or negedge rst_rpt_n) begin
    if (!rst_rpt_n) begin
      port_data <= '0;
      m_rpt_tvalid <= 1'b0;
    end else begin
      port_data <= out_data;
      m_rpt_tvalid <= out_valid;
    end
  end

  assign m_rpt_tdata = {5'd0, port_data};

endmodule
