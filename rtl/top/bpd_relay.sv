// Pipeline station above one partition, holding that partition's settings.
module bpd_relay
  import bpd_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int BEAT_WIDTH = 13 + 17 * LANES
) (
  input                               clk,
  input                               rst_n,

  input                               smp_in_valid,
  input        [1:0]                  smp_in_part,
  input        [26:0]                 smp_in_data,
  output logic                        smp_out_valid,
  output logic [1:0]                  smp_out_part,
  output logic [26:0]                 smp_out_data,

  input                               set_in_valid,
  input        [3:0]                  set_in_field,
  input        [1:0]                  set_in_part,
  input        [7:0]                  set_in_data,
  output logic                        set_out_valid,
  output logic [3:0]                  set_out_field,
  output logic [1:0]                  set_out_part,
  output logic [7:0]                  set_out_data,

  input        [3:0][BEAT_WIDTH-1:0]  beat_in,
  output logic [3:0][BEAT_WIDTH-1:0]  beat_out,

  output logic                        part_smp_valid,
  output logic [26:0]                 part_smp_data,
  output logic [63:0]                 cfg_uw,
  output logic [7:0]                  cfg_scale,
  output logic [7:0]                  cfg_carrier_en,
  output logic                        cfg_clock_en,
  input                               det_valid,
  input                               det_first,
  input        [2:0]                  det_carrier,
  input        [7:0]                  det_tag,
  input        [LANES-1:0]            det_hit,
  input        [16*LANES-1:0]         det_power
);

  localparam logic [3:0] FIELD_SCALE = 4'd8;
  localparam logic [3:0] FIELD_CARRIER_EN = 4'd9;
  localparam logic [3:0] FIELD_KEEP = 4'd10;
  localparam logic [12:0] DRAIN_CYCLES = 13'd8191;
  localparam logic [1:0] PART = 2'(INDEX);

  // SAMPLES EAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_out_valid <= 1'b0;
      smp_out_part <= '0;
      smp_out_data <= '0;
      part_smp_valid <= 1'b0;
    end else begin
      smp_out_valid <= smp_in_valid;
      smp_out_part <= smp_in_part;
      smp_out_data <= smp_in_data;
      part_smp_valid <= smp_in_valid && (smp_in_part == PART);
    end
  end

  assign part_smp_data = smp_out_data;

  // SETTINGS BUS EAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_out_valid <= 1'b0;
      set_out_field <= '0;
      set_out_part <= '0;
      set_out_data <= '0;
    end else begin
      set_out_valid <= set_in_valid;
      set_out_field <= set_in_field;
      set_out_part <= set_in_part;
      set_out_data <= set_in_data;
    end
  end

  // DETECTION BEATS WEST
  // Slot INDEX of the incoming streams is always empty, because no station east of this one fills it.
  logic unused_beat_in;

  assign unused_beat_in = ^beat_in[INDEX];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_out <= '0;
    end else begin
      beat_out <= beat_in;
      beat_out[INDEX] <= {det_power, det_hit, det_tag, det_carrier, det_first, det_valid};
    end
  end

  // SETTINGS DECODE
  // Decoded from this station's bus register rather than the incoming bus, which has crossed a strip section.
  logic set_carrier_en;
  logic keep_alive;

  assign set_carrier_en = set_out_valid && (set_out_field == FIELD_CARRIER_EN) && (set_out_part == PART);
  assign keep_alive = set_out_valid && (set_out_field == FIELD_KEEP) && set_out_data[INDEX];

  // UW AND SCALE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_uw <= '0;
      cfg_scale <= '0;
    end else if (set_out_valid) begin
      for (int b = 0; b < 8; b++) begin
        if (set_out_field == 4'(b)) begin
          cfg_uw[8*b +: 8] <= set_out_data;
        end
      end
      if (set_out_field == FIELD_SCALE) begin
        cfg_scale <= set_out_data;
      end
    end
  end

  // CARRIER ENABLES
  // A new enable byte is passed on 4 cycles after the clock enable has risen.
  logic [7:0] carrier_en;
  logic [7:0] carrier_en_next;
  logic [2:0] en_delay;

  assign carrier_en_next = set_carrier_en ? set_out_data : carrier_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_en <= '0;
      en_delay <= '0;
      cfg_carrier_en <= '0;
    end else begin
      carrier_en <= carrier_en_next;
      if (set_carrier_en) begin
        en_delay <= 3'd4;
      end else if (en_delay != 3'd0) begin
        en_delay <= en_delay - 3'd1;
      end
      if (en_delay == 3'd1 && !set_carrier_en) begin
        cfg_carrier_en <= carrier_en;
      end
    end
  end

  // GATING TIMER
  logic [12:0] drain;
  logic [12:0] drain_next;

  always_comb begin
    if (carrier_en_next != '0 || keep_alive) begin
      drain_next = DRAIN_CYCLES;
    end else if (drain != '0) begin
      drain_next = drain - 13'd1;
    end else begin
      drain_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
      cfg_clock_en <= 1'b0;
    end else begin
      drain <= drain_next;
      cfg_clock_en <= (drain_next != '0);
    end
  end

endmodule
