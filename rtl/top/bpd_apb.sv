// APB slave with the settings and status registers, the plan port and the crossing to clk_smp.
module bpd_apb (
  input               pclk,
  input               rst_apb_n,
  input               smp_alive,        // rst_n released, synchronized into pclk

  input               apb_psel,
  input               apb_penable,
  input               apb_pwrite,
  input        [11:0] apb_paddr,
  input        [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        plan_men,
  output logic        plan_wen,
  output logic        plan_ren,
  output logic [8:0]  plan_addr,
  output logic [31:0] plan_din,
  input        [31:0] plan_dout,

  input               clk_smp,
  input               rst_smp_n,
  output logic [31:0] carrier_en,
  output logic        set_valid,
  output logic [3:0]  set_field,
  output logic [1:0]  set_part,
  output logic [7:0]  set_data,
  input        [3:0]  keep_alive,
  output logic        page_sw_valid,
  output logic        page_sw_page,
  input               page_sw_refused,
  input        [3:0]  page_state,
  input        [15:0] malformed,
  input        [15:0] dropped,
  input        [31:0] ncr_time,
  input        [31:0] ncr_mark,
  input        [3:0]  clock_en
);

  localparam logic [31:0] ID_VALUE = 32'h42504401;
  localparam logic [6:0]  MAX_HALF_WIDTH = 7'd80;

  localparam logic [3:0] REG_ID         = 4'd0;
  localparam logic [3:0] REG_CARRIER_EN = 4'd1;
  localparam logic [3:0] REG_UW_LO      = 4'd2;
  localparam logic [3:0] REG_UW_HI      = 4'd3;
  localparam logic [3:0] REG_SCALE      = 4'd4;
  localparam logic [3:0] REG_PAGE_SW    = 4'd5;
  localparam logic [3:0] REG_PAGE_STATE = 4'd6;
  localparam logic [3:0] REG_MALFORMED  = 4'd7;
  localparam logic [3:0] REG_DROPPED    = 4'd8;
  localparam logic [3:0] REG_NCR_TIME   = 4'd9;
  localparam logic [3:0] REG_NCR_MARK   = 4'd10;
  localparam logic [3:0] REG_CLOCK_EN   = 4'd11;

  localparam logic [3:0] FIELD_SCALE      = 4'd8;
  localparam logic [3:0] FIELD_CARRIER_EN = 4'd9;
  localparam logic [3:0] FIELD_KEEP       = 4'd10;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_LOCAL,   // pclk register or plan, answered in the next cycle
    ST_HOLD,    // waiting for the last acknowledge to fall
    ST_WAIT,    // request raised, waiting for the acknowledge
    ST_DONE
  } apb_state_t;

  // ============================== PCLK SIDE ==============================

  apb_state_t state;
  logic       alive;
  logic       settle;
  logic       ack_pclk;
  logic       copy_ack_pclk;
  logic       request;
  logic       copy_request;
  logic       held;           // sample-domain access under way since before any rst_n pulse

  // Handshake data, deliberately without reset so that presetn never changes what the sample side may be reading
  logic [3:0]  hs_index;
  logic        hs_write;
  logic [31:0] hs_wdata;

  // Answer from the sample side, stable while its acknowledge is high
  logic [31:0] smp_rdata;
  logic        smp_error;
  logic [3:0]  smp_page_state;

  // Page state copy
  logic copy_valid;
  logic copy_active_valid;
  logic copy_active_page;
  logic copy_pending_valid;
  logic copy_pending_page;
  logic switch_wait;
  logic switch_armed;

  // Reset release
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      alive <= 1'b0;
      settle <= '0;
    end else begin
      alive <= 1'b1;
      settle <= alive;
    end
  end

  // The acknowledge synchronizers hold their reset value for two cycles, so launches wait for them to settle.
  logic can_launch;

  assign can_launch = settle && !request && !ack_pclk;

  // Address decode
  logic       setup;
  logic [3:0] index;
  logic       is_plan;
  logic       is_listed;
  logic       is_local;
  logic       is_status;
  logic       plan_page;
  logic       plan_write_ok;

  // Byte lanes of the address are ignored, and the slave's own state tells the access phase apart.
  logic unused_inputs;

  assign unused_inputs = ^{apb_paddr[1:0], apb_penable};

  // A transfer is also taken when it is first seen in its access phase, which happens when it
  // starts while the slave is still leaving reset.
  assign setup = apb_psel && alive && (state == ST_IDLE);
  assign index = apb_paddr[5:2];
  assign is_plan = apb_paddr[11];
  assign is_listed = !apb_paddr[11] && (apb_paddr[10:6] == '0) && (index <= REG_CLOCK_EN);
  assign is_local = (index == REG_ID) || (index == REG_PAGE_STATE);
  assign is_status = (index >= REG_MALFORMED);
  assign plan_page = apb_paddr[10];

  assign plan_write_ok = copy_valid
                      && !switch_wait
                      && !(copy_active_valid && copy_active_page == plan_page)
                      && !(copy_pending_valid && copy_pending_page == plan_page)
                      && !(apb_pwdata[31] && apb_pwdata[23:17] > MAX_HALF_WIDTH);

  // Plan port A, clocked at the end of the setup cycle
  assign plan_men = setup && is_plan && (!apb_pwrite || plan_write_ok);
  assign plan_wen = apb_pwrite;
  assign plan_ren = !apb_pwrite;
  assign plan_addr = apb_paddr[10:2];
  assign plan_din = apb_pwdata;

  // Accesses answered on pclk
  logic        local_plan_read;
  logic        local_id;
  logic [4:0]  local_status;
  logic [31:0] local_data;
  logic        local_error;
  logic        needs_smp;

  assign needs_smp = is_listed && !is_local && smp_alive
                  && !(apb_pwrite && is_status)
                  && !(!apb_pwrite && index == REG_PAGE_SW);

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      local_plan_read <= 1'b0;
      local_id <= 1'b0;
      local_status <= '0;
      local_error <= 1'b0;
    end else if (setup) begin
      local_plan_read <= is_plan && !apb_pwrite;
      local_id <= 1'b0;
      local_status <= '0;
      local_error <= 1'b0;
      if (is_plan) begin
        local_error <= apb_pwrite && !plan_write_ok;
      end else if (!is_listed) begin
        local_error <= 1'b1;
      end else if (index == REG_ID) begin
        local_id <= 1'b1;
        local_error <= apb_pwrite;
      end else if (index == REG_PAGE_STATE) begin
        local_status <= {copy_valid, copy_pending_page, copy_pending_valid, copy_active_page, copy_active_valid};
        local_error <= apb_pwrite;
      end else begin
        // Sample-domain register not served by the handshake: in reset, read-only, or a read of PAGE_SW
        local_error <= !smp_alive || apb_pwrite;
      end
    end
  end

  // The ID is a constant, so only the fact that it was read is held.
  assign local_data = (local_id ? ID_VALUE : 32'd0) | {27'd0, local_status};

  // Transfer
  logic switch_done;

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      state <= ST_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      switch_done <= 1'b0;
    end else begin
      switch_done <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (setup) begin
            if (!is_plan && needs_smp && can_launch) begin
              state <= ST_WAIT;
            end else if (!is_plan && needs_smp) begin
              state <= ST_HOLD;
            end else begin
              state <= ST_LOCAL;
            end
          end
        end
        ST_LOCAL: begin
          apb_pready <= 1'b1;
          apb_pslverr <= local_error;
          apb_prdata <= local_plan_read ? plan_dout : local_data;
          state <= ST_DONE;
        end
        ST_HOLD: begin
          if (!smp_alive || !held) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= ST_DONE;
          end else if (can_launch) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          // A sample-domain reset drops the transfer in flight. A request found low was cleared by rst_n: in
          // capture smp_alive follows the raw pin and can be high again by this edge.
          if (!smp_alive || !request) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= ST_DONE;
          end else if (ack_pclk) begin
            apb_pready <= 1'b1;
            apb_pslverr <= smp_error;
            apb_prdata <= smp_rdata;
            switch_done <= hs_write && (hs_index == REG_PAGE_SW) && !smp_error;
            state <= ST_DONE;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Loaded only at a launch, while the request is low and its acknowledge has been seen low
  logic launch;

  assign launch = can_launch
               && (((state == ST_IDLE) && setup && !is_plan && needs_smp)
                || ((state == ST_HOLD) && smp_alive && held));

  // Requests
  // Both requests are also cleared the moment rst_n falls, through smp_alive. A request left high by a
  // short pulse would otherwise reach a sample domain that has already left reset, before any pclk edge
  // sees the reset.
  logic request_rst_n;

  assign request_rst_n = rst_apb_n && smp_alive;

  always_ff @(posedge pclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (state == ST_WAIT && ack_pclk) begin
      request <= 1'b0;
    end
  end

  // An access held for the last handshake to close is marked the same way, so that it ends with an error
  // after a pulse that smp_alive no longer shows at the next edge, as in capture.
  always_ff @(posedge pclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      held <= 1'b0;
    end else if (state == ST_IDLE && setup && !is_plan && needs_smp) begin
      held <= 1'b1;
    end else if (state == ST_DONE) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      copy_request <= 1'b0;
    end else if (copy_request && copy_ack_pclk) begin
      copy_request <= 1'b0;
    end else if (!copy_request && !copy_ack_pclk && settle) begin
      copy_request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      hs_index <= index;
      hs_write <= apb_pwrite;
      hs_wdata <= apb_pwdata;
    end
  end

  // Page state copy, refreshed continually
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      copy_valid <= 1'b0;
      copy_active_valid <= 1'b0;
      copy_active_page <= 1'b0;
      copy_pending_valid <= 1'b0;
      copy_pending_page <= 1'b0;
      switch_wait <= 1'b0;
      switch_armed <= 1'b0;
    end else if (!smp_alive) begin
      copy_valid <= 1'b0;
      copy_active_valid <= 1'b0;
      copy_active_page <= 1'b0;
      copy_pending_valid <= 1'b0;
      copy_pending_page <= 1'b0;
      switch_wait <= 1'b0;
      switch_armed <= 1'b0;
    end else begin
      if (copy_request && copy_ack_pclk) begin
        copy_valid <= 1'b1;
        {copy_pending_page, copy_pending_valid, copy_active_page, copy_active_valid} <= smp_page_state;
        if (switch_armed) begin
          switch_wait <= 1'b0;
          switch_armed <= 1'b0;
        end
      end else if (!copy_request && !copy_ack_pclk && settle) begin
        switch_armed <= switch_wait;
      end
      // A switch waits for a copy whose request was raised after the switch was acknowledged.
      if (switch_done) begin
        switch_wait <= 1'b1;
        switch_armed <= 1'b0;
      end
    end
  end

  // ============================ CLK_SMP SIDE =============================

  logic request_smp;
  logic copy_request_smp;
  logic ack_smp;
  logic copy_ack_smp;

  bpd_sync u_request_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (request),
    .q     (request_smp)
  );

  bpd_sync u_copy_request_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (copy_request),
    .q     (copy_request_smp)
  );

  bpd_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (ack_smp),
    .q     (ack_pclk)
  );

  bpd_sync u_copy_ack_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (copy_ack_smp),
    .q     (copy_ack_pclk)
  );

  logic action;

  assign action = request_smp && !ack_smp;
  assign page_sw_valid = action && hs_write && (hs_index == REG_PAGE_SW);
  assign page_sw_page = hs_wdata[0];

  // Settings and their readback copies
  logic [63:0] uw;
  logic [7:0]  scale;
  logic [12:0] dirty_new;

  always_comb begin
    dirty_new = '0;
    if (action && hs_write) begin
      case (hs_index)
        REG_CARRIER_EN: dirty_new[12:9] = '1;
        REG_UW_LO:      dirty_new[3:0] = '1;
        REG_UW_HI:      dirty_new[7:4] = '1;
        REG_SCALE:      dirty_new[8] = 1'b1;
        default:        dirty_new = '0;
      endcase
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      carrier_en <= '0;
      uw <= '0;
      scale <= '0;
    end else if (action && hs_write) begin
      case (hs_index)
        REG_CARRIER_EN: carrier_en <= hs_wdata;
        REG_UW_LO:      uw[31:0] <= hs_wdata;
        REG_UW_HI:      uw[63:32] <= hs_wdata;
        REG_SCALE:      scale <= hs_wdata[7:0];
        default:        ;
      endcase
    end
  end

  // Register read
  logic [31:0] read_value;

  always_comb begin
    case (hs_index)
      REG_CARRIER_EN: read_value = carrier_en;
      REG_UW_LO:      read_value = uw[31:0];
      REG_UW_HI:      read_value = uw[63:32];
      REG_SCALE:      read_value = {24'd0, scale};
      REG_MALFORMED:  read_value = {16'd0, malformed};
      REG_DROPPED:    read_value = {16'd0, dropped};
      REG_NCR_TIME:   read_value = ncr_time;
      REG_NCR_MARK:   read_value = ncr_mark;
      REG_CLOCK_EN:   read_value = {28'd0, clock_en};
      default:        read_value = '0;
    endcase
  end

  // Access handshake
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      ack_smp <= 1'b0;
      smp_rdata <= '0;
      smp_error <= 1'b0;
    end else if (action) begin
      ack_smp <= 1'b1;
      smp_rdata <= hs_write ? 32'd0 : read_value;
      smp_error <= page_sw_valid && page_sw_refused;
    end else if (!request_smp && ack_smp) begin
      ack_smp <= 1'b0;
    end
  end

  // Page state handshake
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      copy_ack_smp <= 1'b0;
      smp_page_state <= '0;
    end else if (copy_request_smp && !copy_ack_smp) begin
      copy_ack_smp <= 1'b1;
      smp_page_state <= page_state;
    end else if (!copy_request_smp && copy_ack_smp) begin
      copy_ack_smp <= 1'b0;
    end
  end

  // SETTINGS BUS
  // One byte a cycle to the relay stations; keep-alive marks go out when no setting is waiting.
  logic [12:0] dirty;
  logic [12:0] dirty_sent;
  logic [3:0]  keep_pending;
  logic [3:0]  item;

  always_comb begin
    item = '0;
    for (int i = 12; i >= 0; i--) begin
      if (dirty[i]) begin
        item = 4'(i);
      end
    end
  end

  always_comb begin
    dirty_sent = '0;
    dirty_sent[item] = dirty != '0;
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      dirty <= '0;
      keep_pending <= '0;
      set_valid <= 1'b0;
      set_field <= '0;
      set_part <= '0;
      set_data <= '0;
    end else begin
      dirty <= (dirty & ~dirty_sent) | dirty_new;
      keep_pending <= keep_pending | keep_alive;
      set_valid <= 1'b0;
      set_field <= '0;
      set_part <= '0;
      set_data <= '0;
      if (dirty != '0) begin
        set_valid <= 1'b1;
        if (item < 4'd8) begin
          set_field <= item;
          set_data <= uw[8*item[2:0] +: 8];
        end else if (item == 4'd8) begin
          set_field <= FIELD_SCALE;
          set_data <= scale;
        end else begin
          set_field <= FIELD_CARRIER_EN;
          set_part <= 2'(item - 4'd9);
          set_data <= carrier_en[8*(item - 4'd9) +: 8];
        end
      end else if (keep_pending != '0) begin
        set_valid <= 1'b1;
        set_field <= FIELD_KEEP;
        set_data <= {4'd0, keep_pending};
        keep_pending <= keep_alive;
      end
    end
  end

endmodule
