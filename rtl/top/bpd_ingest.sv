// Channelizer input: word checks, per-carrier tag and superframe count, sample routing.
module bpd_ingest (
  input                     clk,
  input                     rst_n,
  input        [31:0]       s_smp_tdata,
  input                     s_smp_tvalid,
  input        [31:0]       carrier_en,
  output logic              bus_valid,
  output logic [1:0]        bus_part,
  output logic [26:0]       bus_data,
  output logic              event_valid,
  output logic [4:0]        event_carrier,
  output logic [16:0]       event_count,
  output logic              event_restart,
  output logic              event_marker,
  output logic [31:0][7:0]  next_tag,
  output logic [31:0][16:0] next_count,
  output logic [15:0]       malformed
);

  localparam logic [16:0] COUNT_MAX = 17'h1FFFF;

  // INPUT REGISTER
  logic        in_valid;
  logic [31:0] in_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_word <= '0;
    end else begin
      in_valid <= s_smp_tvalid;
      in_word <= s_smp_tdata;
    end
  end

  // WORD CHECK
  logic       word_ok;
  logic       word_bad;
  logic [4:0] in_carrier;

  assign word_ok = in_valid && (in_word[31:22] == '0);
  assign word_bad = in_valid && (in_word[31:22] != '0);
  assign in_carrier = in_word[20:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed <= '0;
    end else if (word_bad && malformed != 16'hFFFF) begin
      malformed <= malformed + 16'd1;
    end
  end

  // PER-CARRIER STATE
  logic [31:0] restart_flag;

  // Read stage registers
  logic        rd_valid;
  logic [4:0]  rd_carrier;
  logic [15:0] rd_iq;
  logic        rd_marker;
  logic [7:0]  rd_tag;
  logic [16:0] rd_count;
  logic        rd_restart;

  // Update stage results
  logic        upd_restart;
  logic [16:0] upd_count;
  logic [16:0] upd_count_next;
  logic [7:0]  upd_tag_next;

  assign upd_restart = rd_restart || rd_marker;
  assign upd_count = upd_restart ? 17'd0 : rd_count;
  assign upd_count_next = upd_restart ? 17'd1 : (rd_count == COUNT_MAX) ? COUNT_MAX : rd_count + 17'd1;
  assign upd_tag_next = rd_tag + 8'd1;

  // Read with bypass of the update stage, so one carrier may come on consecutive words
  logic        same_carrier;
  logic [7:0]  read_tag;
  logic [16:0] read_count;
  logic        read_restart;

  assign same_carrier = rd_valid && (rd_carrier == in_carrier);

  always_comb begin
    read_tag = next_tag[in_carrier];
    read_count = next_count[in_carrier];
    read_restart = restart_flag[in_carrier];
    if (same_carrier) begin
      read_tag = upd_tag_next;
      read_count = upd_count_next;
      read_restart = 1'b0;
    end else if (rd_valid && rd_marker) begin
      read_restart = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_carrier <= '0;
      rd_iq <= '0;
      rd_marker <= 1'b0;
      rd_tag <= '0;
      rd_count <= '0;
      rd_restart <= 1'b0;
    end else begin
      rd_valid <= word_ok;
      rd_carrier <= in_carrier;
      rd_iq <= in_word[15:0];
      rd_marker <= word_ok && in_word[21];
      rd_tag <= read_tag;
      rd_count <= read_count;
      rd_restart <= read_restart;
    end
  end

  // Write back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tag <= '0;
      next_count <= '0;
      restart_flag <= '0;
    end else if (rd_valid) begin
      next_tag[rd_carrier] <= upd_tag_next;
      next_count[rd_carrier] <= upd_count_next;
      if (rd_marker) begin
        restart_flag <= '1;
      end
      restart_flag[rd_carrier] <= 1'b0;
    end
  end

  // OUTPUTS
  // The bus takes its carrier from the event register, which holds the same
  // value.
  logic [7:0]  bus_tag;
  logic [15:0] bus_iq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_tag <= '0;
      bus_iq <= '0;
      event_valid <= 1'b0;
      event_carrier <= '0;
      event_count <= '0;
      event_restart <= 1'b0;
      event_marker <= 1'b0;
    end else begin
      bus_valid <= rd_valid && carrier_en[rd_carrier];
      bus_tag <= rd_tag;
      bus_iq <= rd_iq;
      event_valid <= rd_valid;
      event_carrier <= rd_carrier;
      event_count <= upd_count;
      event_restart <= upd_restart;
      event_marker <= rd_marker;
    end
  end

  assign bus_part = event_carrier[4:3];
  assign bus_data = {bus_tag, event_carrier[2:0], bus_iq};

endmodule
