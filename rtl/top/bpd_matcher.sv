// Slot matcher: per-carrier slot windows, strongest hit, slot close and page switch.
module bpd_matcher
  import bpd_pkg::*;
#(
  parameter int BEAT_WIDTH = 13 + 17 * LANES
) (
  input                              clk,
  input                              rst_n,
  input        [31:0]                carrier_en,

  input                              event_valid,
  input        [4:0]                 event_carrier,
  input        [16:0]                event_count,
  input                              event_restart,
  input                              event_marker,
  input        [31:0][7:0]           next_tag,
  input        [31:0][16:0]          next_count,

  input        [3:0][BEAT_WIDTH-1:0] beats,

  output logic                       plan_men,
  output logic                       plan_ren,
  output logic [8:0]                 plan_addr,
  input        [31:0]                plan_dout,
  input        [1:0][31:0][7:0]      plan_valid,     // valid bit of each entry, by page, carrier and slot

  input                              page_sw_valid,
  input                              page_sw_page,
  output logic                       page_sw_refused,
  output logic [3:0]                 page_state,

  output logic                       report_valid,
  output logic [42:0]                report_data,
  output logic [3:0]                 close_part
);

  localparam logic [1:0] SLOT_IDLE = 2'd0;   // waiting for a marker
  localparam logic [1:0] SLOT_READ = 2'd2;   // entry read in flight
  localparam logic [1:0] SLOT_OPEN = 2'd3;
  localparam int BIN_BITS = (LANES == 4) ? 2 : 1;

  // PER-CARRIER STATE
  logic [31:0][1:0]  slot_state;
  logic [31:0][2:0]  slot;
  logic [31:0]       slot_page;
  logic [31:0][16:0] window_low;
  logic [31:0][17:0] close_at;    // E + h + 4
  logic [31:0][4:0]  demod;
  logic [31:0]       best_found;
  logic [31:0][15:0] best_power;
  logic [31:0][7:0]  best_tag;
  logic [31:0][LOG_BINS-1:0] best_bin;
  logic [31:0]       was_disabled;

  // PAGE STATE
  logic active_valid;
  logic active_page;
  logic pending_valid;
  logic pending_page;

  assign page_state = {pending_page, pending_valid, active_page, active_valid};
  assign page_sw_refused = pending_valid || (active_valid && active_page == page_sw_page);

  // EVENT STAGE 1: close test and state select
  logic        ev_valid;
  logic [4:0]  ev_carrier;
  logic [31:0] ev_select;     // ev_carrier, one-hot
  logic        ev_restart;
  logic        ev_marker;
  logic        ev_was_open;
  logic [16:0] ev_count;
  logic [17:0] ev_close;      // close_at of ev_carrier as it stood in stage 1
  logic [1:0]  ev_state;      // slot state of ev_carrier in stage 2
  logic [2:0]  ev_slot;
  logic        ev_page;
  logic        ev_disabled;
  logic [1:0][7:0] ev_entries;   // valid bits of ev_carrier's entries, both pages

  // The carrier's state is selected a cycle early.
  // A write-back or entry load at the same edge is forwarded into it.
  logic       write_event;
  logic [1:0] dec_state;
  logic [2:0] dec_slot;
  logic       dec_page;
  logic       load_waiting;
  logic [4:0] load_carrier;
  logic [1:0] load_state;
  logic       forward_write;
  logic       forward_load;
  logic [1:0] select_state;
  logic [2:0] select_slot;
  logic       select_page;
  logic       select_disabled;

  assign forward_write = write_event && ev_carrier == event_carrier;
  assign forward_load = load_waiting && load_carrier == event_carrier;

  always_comb begin
    select_state = slot_state[event_carrier];
    select_slot = slot[event_carrier];
    select_page = slot_page[event_carrier];
    select_disabled = was_disabled[event_carrier] || !carrier_en[event_carrier];
    if (forward_write) begin
      select_state = dec_state;
      select_slot = dec_slot;
      select_page = dec_page;
      select_disabled = !carrier_en[event_carrier];
    end else if (forward_load) begin
      select_state = load_state;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_carrier <= '0;
      ev_select <= '0;
      ev_restart <= 1'b0;
      ev_marker <= 1'b0;
      ev_was_open <= 1'b0;
      ev_count <= '0;
      ev_close <= '0;
      ev_state <= SLOT_IDLE;
      ev_slot <= '0;
      ev_page <= 1'b0;
      ev_disabled <= 1'b0;
      ev_entries <= '0;
    end else begin
      ev_valid <= event_valid;
      ev_carrier <= event_carrier;
      ev_select <= 32'b1 << event_carrier;
      ev_restart <= event_restart;
      ev_marker <= event_marker;
      ev_was_open <= slot_state[event_carrier] == SLOT_OPEN;
      ev_count <= event_count;
      ev_close <= close_at[event_carrier];
      ev_state <= select_state;
      ev_slot <= select_slot;
      ev_page <= select_page;
      ev_disabled <= select_disabled;
      ev_entries <= {plan_valid[1][event_carrier], plan_valid[0][event_carrier]};
    end
  end

  // EVENT STAGE 2: decide
  logic ev_due;
  logic cur_open;
  logic cur_live;
  logic cur_allowed;
  logic cur_enabled;
  logic switch_now;
  logic use_valid;
  logic use_page;
  logic dec_write;
  logic dec_close;
  logic dec_read;

  assign ev_due = {1'b0, ev_count} >= ev_close;
  assign cur_open = ev_state == SLOT_OPEN;
  assign cur_live = ev_state == SLOT_OPEN || ev_state == SLOT_READ;
  assign cur_allowed = (carrier_en & ev_select) != '0;
  assign cur_enabled = cur_allowed && !ev_disabled;
  assign switch_now = ev_valid && ev_marker && pending_valid;
  assign use_valid = active_valid || switch_now;
  assign use_page = switch_now ? pending_page : active_page;

  // Next valid entry
  // A marker starts from slot 0 of the page in use, a close from the slot after the closed one. Invalid
  // entries are passed over in this one step, so the slot opens four cycles after the decision.
  logic [7:0] page_entries;
  logic [7:0] later_entries;
  logic       next_found;
  logic [2:0] next_slot;

  assign page_entries = ev_restart ? ev_entries[use_page] : ev_entries[ev_page];
  assign later_entries = ev_restart ? page_entries : page_entries & 8'(8'hFE << ev_slot);
  assign next_found = later_entries != '0;

  always_comb begin
    next_slot = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (later_entries[j]) begin
        next_slot = 3'(j);
      end
    end
  end

  always_comb begin
    dec_write = 1'b0;
    dec_close = 1'b0;
    dec_read = 1'b0;
    dec_state = ev_state;
    dec_slot = ev_slot;
    dec_page = ev_page;
    if (ev_restart) begin
      // First sample after a marker: the old slot closes, the first valid slot of the page in use loads.
      dec_write = 1'b1;
      dec_close = cur_live;
      dec_page = use_page;
      if (cur_allowed && use_valid && next_found) begin
        dec_read = 1'b1;
        dec_state = SLOT_READ;
        dec_slot = next_slot;
      end else begin
        dec_state = SLOT_IDLE;
        dec_slot = 3'd0;
      end
    end else if (!cur_enabled) begin
      dec_write = 1'b1;
      dec_close = cur_live;
      dec_state = SLOT_IDLE;
    end else if (cur_open && ev_was_open && ev_due) begin
      dec_write = 1'b1;
      dec_close = 1'b1;
      if (next_found) begin
        dec_read = 1'b1;
        dec_state = SLOT_READ;
        dec_slot = next_slot;
      end else begin
        dec_state = SLOT_IDLE;
      end
    end
  end

  logic close_event;

  assign write_event = ev_valid && dec_write;
  assign close_event = ev_valid && dec_close;

  // Page switch at the marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_page <= 1'b0;
      pending_valid <= 1'b0;
      pending_page <= 1'b0;
    end else begin
      if (switch_now) begin
        active_valid <= 1'b1;
        active_page <= pending_page;
        pending_valid <= 1'b0;
        pending_page <= 1'b0;
      end
      if (page_sw_valid && !page_sw_refused) begin
        pending_valid <= 1'b1;
        pending_page <= page_sw_page;
      end
    end
  end

  // Report of a closed slot
  // A marker or a disable can close a slot whose entry is still being read. Its report waits four cycles,
  // until the entry has written the demodulator, and every report waits as long to keep their order.
  localparam int REPORT_WAIT = 4;

  logic [REPORT_WAIT-1:0]                     close_valid;
  logic [REPORT_WAIT-1:0][4:0]                close_carrier;
  logic [REPORT_WAIT-1:0][4:0]                close_slot;   // found, page, slot
  logic [REPORT_WAIT-1:0][LOG_BINS-1:0]       close_bin;
  logic [REPORT_WAIT-1:0][23:0]               close_hit;
  logic [4:0]          report_slot;
  logic [4:0]          report_demod;
  logic [4:0]          report_carrier;
  logic [LOG_BINS-1:0] report_bin;
  logic [23:0]         report_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= '0;
      close_carrier <= '0;
      close_slot <= '0;
      close_bin <= '0;
      close_hit <= '0;
    end else begin
      close_valid <= {close_valid[REPORT_WAIT-2:0], close_event};
      close_carrier <= {close_carrier[REPORT_WAIT-2:0], ev_carrier};
      close_slot <= {close_slot[REPORT_WAIT-2:0], best_found[ev_carrier], ev_page, ev_slot};
      close_bin <= {close_bin[REPORT_WAIT-2:0], best_bin[ev_carrier]};
      close_hit <= {close_hit[REPORT_WAIT-2:0], best_tag[ev_carrier], best_power[ev_carrier]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_slot <= '0;
      report_demod <= '0;
      report_carrier <= '0;
      report_bin <= '0;
      report_hit <= '0;
      close_part <= '0;
    end else begin
      report_valid <= close_valid[REPORT_WAIT-1];
      report_slot <= close_slot[REPORT_WAIT-1];
      report_demod <= demod[close_carrier[REPORT_WAIT-1]];
      report_carrier <= close_carrier[REPORT_WAIT-1];
      report_bin <= close_bin[REPORT_WAIT-1];
      report_hit <= close_hit[REPORT_WAIT-1];
      close_part <= '0;
      if (close_valid[REPORT_WAIT-1]) begin
        close_part[close_carrier[REPORT_WAIT-1][4:3]] <= 1'b1;
      end
    end
  end

  assign report_data = {report_slot, report_demod, report_carrier, 4'(report_bin), report_hit};

  // PLAN READ
  logic       read_carrier_valid;
  logic [4:0] read_carrier;
  logic [2:0] read_slot;
  logic       read_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_carrier_valid <= 1'b0;
      read_carrier <= '0;
      read_slot <= '0;
      read_page <= 1'b0;
    end else begin
      read_carrier_valid <= ev_valid && dec_read;
      read_carrier <= ev_carrier;
      read_slot <= dec_slot;
      read_page <= dec_page;
    end
  end

  assign plan_men = read_carrier_valid;
  assign plan_ren = read_carrier_valid;
  assign plan_addr = {read_page, read_carrier, read_slot};

  // Read in the macro
  logic       issued_valid;
  logic [4:0] issued_carrier;
  logic [2:0] issued_slot;
  logic       issued_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_carrier <= '0;
      issued_slot <= '0;
      issued_page <= 1'b0;
    end else begin
      issued_valid <= read_carrier_valid;
      issued_carrier <= read_carrier;
      issued_slot <= read_slot;
      issued_page <= read_page;
    end
  end

  // Port B output goes straight into a register.
  logic        entry_valid;
  logic [4:0]  entry_carrier;
  logic [2:0]  entry_slot;
  logic        entry_page;
  logic [28:0] entry_word;
  logic        entry_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_carrier <= '0;
      entry_slot <= '0;
      entry_page <= 1'b0;
      entry_word <= '0;
      entry_used <= 1'b0;
    end else begin
      entry_valid <= issued_valid;
      entry_carrier <= issued_carrier;
      entry_slot <= issued_slot;
      entry_page <= issued_page;
      entry_word <= plan_dout[28:0];
      entry_used <= plan_dout[31];
    end
  end

  // Window bounds
  logic [16:0] entry_end;
  logic [6:0]  entry_half;

  assign entry_end = entry_word[16:0];
  assign entry_half = entry_word[23:17];

  // Reserved bits of the entry
  logic unused_entry;

  assign unused_entry = ^plan_dout[30:29];

  logic        load_valid;
  logic [2:0]  load_slot;
  logic        load_page;
  logic        load_used;
  logic [16:0] load_low;
  logic [17:0] load_close;
  logic [4:0]  load_demod;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_carrier <= '0;
      load_slot <= '0;
      load_page <= 1'b0;
      load_used <= 1'b0;
      load_low <= '0;
      load_close <= '0;
      load_demod <= '0;
    end else begin
      load_valid <= entry_valid;
      load_carrier <= entry_carrier;
      load_slot <= entry_slot;
      load_page <= entry_page;
      load_used <= entry_used;
      load_low <= (entry_end > 17'(entry_half)) ? entry_end - 17'(entry_half) : 17'd0;
      load_close <= {1'b0, entry_end} + 18'(entry_half) + 18'd4;
      load_demod <= entry_word[28:24];
    end
  end

  // Only entries whose valid bit is set are read. One that reads clear all the same leaves the carrier idle.
  assign load_state = load_used ? SLOT_OPEN : SLOT_IDLE;

  // The entry is taken only if its slot is still waiting for it and no sample event changes it now.
  // Each carrier compares its own state, which keeps a 32-way select off the load enables. The forward
  // into stage 1 leaves out the sample event, since a write-back forward of that carrier takes priority.
  logic [31:0] load_match;
  logic [31:0] load_take;

  for (genvar c = 0; c < 32; c++) begin : g_load
    assign load_match[c] = load_valid
                        && load_carrier == 5'(c)
                        && slot_state[c] == SLOT_READ
                        && slot[c] == load_slot
                        && slot_page[c] == load_page;
    assign load_take[c] = load_match[c] && !(write_event && ev_select[c]);
  end

  assign load_waiting = load_match != '0;

  // HIT LANES
  logic [3:0]       hit_write;
  logic [3:0][4:0]  hit_carrier;
  logic [3:0][15:0] hit_power;
  logic [3:0][7:0]  hit_tag;
  logic [3:0][LOG_BINS-1:0] hit_bin;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic                  beat_valid;
    logic                  beat_first;
    logic [2:0]            beat_carrier;
    logic [7:0]            beat_tag;
    logic [LANES-1:0]      beat_hit;
    logic [16*LANES-1:0]   beat_power;
    logic [1:0]            beat_index;
    logic [1:0]            beat_count;
    logic [BIN_BITS-1:0]   hit_lane;
    logic [15:0]           lane_power;

    assign {beat_power, beat_hit, beat_tag, beat_carrier, beat_first, beat_valid} = beats[k];
    assign beat_index = beat_first ? 2'd0 : beat_count;

    always_comb begin
      hit_lane = '0;
      lane_power = beat_power[15:0];
      for (int j = 0; j < LANES; j++) begin
        if (beat_hit[j]) begin
          hit_lane = BIN_BITS'(j);
          lane_power = beat_power[16*j +: 16];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_count <= '0;
      end else if (beat_valid) begin
        beat_count <= beat_index + 2'd1;
      end
    end

    // Stage 1: hit of this beat
    logic        h1_valid;
    logic [2:0]  h1_carrier;
    logic [7:0]  h1_select;   // h1_carrier, one-hot
    logic [7:0]  h1_tag;
    logic [LOG_BINS-1:0] h1_bin;
    logic [15:0] h1_power;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        h1_valid <= 1'b0;
        h1_carrier <= '0;
        h1_select <= '0;
        h1_tag <= '0;
        h1_bin <= '0;
        h1_power <= '0;
      end else begin
        h1_valid <= beat_valid && (beat_hit != '0);
        h1_carrier <= beat_carrier;
        h1_select <= 8'b1 << beat_carrier;
        h1_tag <= beat_tag;
        h1_bin <= LOG_BINS'(beat_index * LANES) + LOG_BINS'(hit_lane);
        h1_power <= lane_power;
      end
    end

    // Stage 2: count of the hit from the carrier's current count and tag
    logic [4:0]  h1_global;
    logic [7:0]  age;
    logic [17:0] base_count;
    logic        h2_valid;
    logic [2:0]  h2_local;
    logic [4:0]  h2_carrier;
    logic [7:0]  h2_tag;
    logic [LOG_BINS-1:0] h2_bin;
    logic [15:0] h2_power;
    logic [17:0] h2_count;
    logic [17:2] h2_count_late;   // bits 1 and 0 equal those of h2_count

    assign h1_global = {2'(k), h1_carrier};
    assign age = next_tag[h1_global] - h1_tag;
    assign base_count = {1'b0, next_count[h1_global]};

    // Stage 2 also selects the carrier's window and best hit for stage 3.
    // Updates of that carrier at this edge are forwarded, including a hit of the beat ahead.
    logic        stored_found;
    logic [15:0] stored_power;
    logic [16:0] stored_low;
    logic [17:0] stored_close;
    logic        stored_take;
    logic        h1_clear;
    logic        h1_loaded;
    logic        h1_follows;
    logic        h2_found;
    logic [15:0] h2_best;
    logic [16:0] h2_low;
    logic [17:0] h2_close;

    always_comb begin
      stored_found = 1'b0;
      stored_power = '0;
      stored_low = '0;
      stored_close = '0;
      stored_take = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (h1_select[j]) begin
          stored_found = stored_found | best_found[8*k + j];
          stored_power = stored_power | best_power[8*k + j];
          stored_low = stored_low | window_low[8*k + j];
          stored_close = stored_close | close_at[8*k + j];
          stored_take = stored_take | load_take[8*k + j];
        end
      end
    end

    assign h1_clear = write_event && (ev_select[8*k +: 8] & h1_select) != '0;
    assign h1_loaded = load_used && (load_match[8*k +: 8] & h1_select) != '0;
    assign h1_follows = hit_write[k] && h2_carrier == h1_global && !stored_take;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        h2_valid <= 1'b0;
        h2_local <= '0;
        h2_tag <= '0;
        h2_bin <= '0;
        h2_power <= '0;
        h2_count <= '0;
        h2_count_late <= '0;
        h2_found <= 1'b0;
        h2_best <= '0;
        h2_low <= '0;
        h2_close <= '0;
      end else begin
        h2_valid <= h1_valid;
        h2_local <= h1_carrier;
        h2_tag <= h1_tag;
        h2_bin <= h1_bin;
        h2_power <= h1_power;
        h2_count <= base_count - 18'(age);
        h2_count_late <= 16'((base_count + 18'd4 - 18'(age)) >> 2);
        h2_low <= h1_loaded ? load_low : stored_low;
        h2_close <= h1_loaded ? load_close : stored_close;
        if (h1_clear) begin
          h2_found <= 1'b0;
          h2_best <= '0;
        end else if (h1_follows) begin
          h2_found <= 1'b1;
          h2_best <= h2_power;
        end else begin
          h2_found <= stored_found;
          h2_best <= stored_power;
        end
      end
    end

    // Stage 3: window test and strongest hit
    logic in_window;
    logic stronger;

    // A negative count belongs to the previous superframe and never matches.
    assign in_window = !h2_count[17]
                    && h2_count[16:0] >= h2_low
                    && {h2_count_late, h2_count[1:0]} <= h2_close;
    assign stronger = !h2_found || h2_power > h2_best;
    assign hit_write[k] = h2_valid
                       && slot_state[h2_carrier] == SLOT_OPEN
                       && carrier_en[h2_carrier]
                       && !was_disabled[h2_carrier]
                       && in_window
                       && stronger
                       && !(write_event && ev_carrier == h2_carrier);
    assign h2_carrier = {2'(k), h2_local};
    assign hit_carrier[k] = h2_carrier;
    assign hit_power[k] = h2_power;
    assign hit_tag[k] = h2_tag;
    assign hit_bin[k] = h2_bin;
  end

  // STATE UPDATE
  logic [31:0] hit_here;

  for (genvar c = 0; c < 32; c++) begin : g_hit_here
    assign hit_here[c] = hit_write[c / 8] && (hit_carrier[c / 8][2:0] == 3'(c % 8));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= '0;
      slot <= '0;
      slot_page <= '0;
      best_found <= '0;
      best_power <= '0;
      best_tag <= '0;
      best_bin <= '0;
      was_disabled <= '0;
    end else begin
      was_disabled <= was_disabled | ~carrier_en;
      for (int c = 0; c < 32; c++) begin
        if (write_event && ev_select[c]) begin
          slot_state[c] <= dec_state;
          slot[c] <= dec_slot;
          slot_page[c] <= dec_page;
          best_found[c] <= 1'b0;
          best_power[c] <= '0;
          best_tag[c] <= '0;
          best_bin[c] <= '0;
          was_disabled[c] <= !carrier_en[c];
        end else if (load_take[c]) begin
          slot_state[c] <= load_state;
        end else if (hit_here[c]) begin
          best_found[c] <= 1'b1;
          best_power[c] <= hit_power[c / 8];
          best_tag[c] <= hit_tag[c / 8];
          best_bin[c] <= hit_bin[c / 8];
        end
      end
    end
  end

  // Window bounds and demodulator are read only while the slot is open or by its report, and only a load
  // opens it. Every entry read for a carrier therefore writes them, also after a marker or a disable took
  // its slot, which keeps the event decision off their enables and gives that slot's report its demodulator.
  // A later read of the carrier can't load before this one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low <= '0;
      close_at <= '0;
      demod <= '0;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (load_valid && load_used && load_carrier == 5'(c)) begin
          window_low[c] <= load_low;
          close_at[c] <= load_close;
          demod[c] <= load_demod;
        end
      end
    end
  end

endmodule
