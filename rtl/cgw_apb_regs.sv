// ----------------------------------------------------------------------------
// cgw_apb_regs.sv : APB register slave and master configuration
// ----------------------------------------------------------------------------

module cgw_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [15:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // Handshake toward clk_core
  output logic        request,
  output logic [1:0]  request_op,
  output logic [2:0]  request_select,
  output logic [27:0] request_value,
  input  logic        acknowledge,
  input  logic [31:0] core_read_data,
  input  logic [3:0]  core_status
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_WINDOW         = 12'h008;
  localparam logic [11:0] ADDR_RESP_TIMEOUT   = 12'h00C;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h014;
  localparam logic [11:0] ADDR_COUNT_REQUESTS = 12'h018;
  localparam logic [11:0] ADDR_COUNT_RETRY    = 12'h01C;
  localparam logic [11:0] ADDR_COUNT_STALE    = 12'h020;
  localparam logic [11:0] ADDR_COUNT_PARITY   = 12'h024;
  localparam logic [11:0] ADDR_OCCUPANCY      = 12'h028;

  localparam logic [31:0] BLOCK_ID = 32'h4347_5701;

  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_CONFIG = 2'd1;
  localparam logic [1:0] OP_CLEAR  = 2'd2;

  // Configuration fields a write carries to the core
  localparam logic [2:0] FIELD_HOME_PE      = 3'b001;
  localparam logic [2:0] FIELD_WINDOW       = 3'b010;
  localparam logic [2:0] FIELD_RESP_TIMEOUT = 3'b100;
  localparam logic [2:0] FIELD_ALL          = 3'b111;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [15:0] pwdata_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q  <= 1'b0;
      paddr_q   <= '0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
      pwrite_q  <= apb_pwrite;
      paddr_q   <= apb_paddr;
    end
  end

  always_ff @(posedge pclk) begin
    pwdata_q <= apb_pwdata;
  end

  // ==========================================================================
  // Synchronizers from clk_core
  // ==========================================================================

  logic       core_alive;
  logic       acknowledge_seen;
  logic [3:0] status_seen;

  // The core's reset level is sampled as data, so core_alive moves only on
  // a pclk edge. The stages have no reset, so an APB reset leaves it alone.
  cgw_sync u_core_alive_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  cgw_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  cgw_sync #(.WIDTH(4)) u_status_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_status),
    .q     (status_seen)
  );

  // ==========================================================================
  // Access decode
  // ==========================================================================

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_ISSUE,
    ST_WAIT
  } access_state_t;

  access_state_t state;

  logic        served;
  logic        access;
  logic        is_remote_read;
  logic        is_config_write;
  logic        is_status_write;
  logic        mapped;
  logic [2:0]  core_select;
  logic [3:0]  home_pe;
  logic [6:0]  window_base;
  logic [15:0] resp_timeout;
  logic [3:0]  irq_enable;
  logic [31:0] local_value;

  // A new access is seen once; the registered inputs still show the old one
  // in the cycle after apb_pready.
  assign access = psel_q && penable_q && !served && (state == ST_IDLE);

  always_comb begin
    mapped         = 1'b1;
    core_select    = 3'd0;
    is_remote_read = 1'b0;
    local_value    = 32'd0;
    case (paddr_q)
      ADDR_ID:             local_value = BLOCK_ID;
      ADDR_IRQ_ENABLE:     local_value = {28'd0, irq_enable};
      ADDR_CTRL: begin
        core_select = FIELD_HOME_PE;
        local_value = {28'd0, home_pe};
      end
      ADDR_WINDOW: begin
        core_select = FIELD_WINDOW;
        local_value = {25'd0, window_base};
      end
      ADDR_RESP_TIMEOUT: begin
        core_select = FIELD_RESP_TIMEOUT;
        local_value = {16'd0, resp_timeout};
      end
      ADDR_STATUS: begin
        core_select    = 3'd0;
        is_remote_read = 1'b1;
      end
      ADDR_COUNT_REQUESTS: begin
        core_select    = 3'd1;
        is_remote_read = 1'b1;
      end
      ADDR_COUNT_RETRY: begin
        core_select    = 3'd2;
        is_remote_read = 1'b1;
      end
      ADDR_COUNT_STALE: begin
        core_select    = 3'd3;
        is_remote_read = 1'b1;
      end
      ADDR_COUNT_PARITY: begin
        core_select    = 3'd4;
        is_remote_read = 1'b1;
      end
      ADDR_OCCUPANCY: begin
        core_select    = 3'd5;
        is_remote_read = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign is_config_write = pwrite_q && ((paddr_q == ADDR_CTRL) || (paddr_q == ADDR_WINDOW) ||
                                        (paddr_q == ADDR_RESP_TIMEOUT));
  assign is_status_write = pwrite_q && (paddr_q == ADDR_STATUS);

  // ==========================================================================
  // Master configuration
  // ==========================================================================

  logic        register_write;
  logic        config_clk;
  logic [3:0]  home_pe_next;
  logic [6:0]  window_base_next;
  logic [15:0] resp_timeout_next;
  logic [27:0] config_next;

  assign register_write = access && pwrite_q && ((paddr_q == ADDR_IRQ_ENABLE) || is_config_write);

  assign home_pe_next      = (paddr_q == ADDR_CTRL) ? pwdata_q[3:0] : home_pe;
  assign window_base_next  = (paddr_q == ADDR_WINDOW) ? pwdata_q[6:0] : window_base;
  assign resp_timeout_next = (paddr_q == ADDR_RESP_TIMEOUT) ? pwdata_q[15:0] : resp_timeout;

  // inject_parity travels with this one write only
  assign config_next = {(paddr_q == ADDR_CTRL) && pwdata_q[8], resp_timeout_next,
                        window_base_next, home_pe_next};

  // The gate also opens during reset, so the reset values load on clock edges
  // too. In simulation a reset that is low from time zero has no falling edge.
  cgw_clock_gate u_config_gate (
    .clk     (pclk),
    .enable  (register_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      home_pe      <= 4'd0;
      window_base  <= 7'd0;
      resp_timeout <= 16'h0400;
      irq_enable   <= 4'd0;
    end else begin
      home_pe      <= home_pe_next;
      window_base  <= window_base_next;
      resp_timeout <= resp_timeout_next;
      if (paddr_q == ADDR_IRQ_ENABLE) begin
        irq_enable <= pwdata_q[3:0];
      end
    end
  end

  // ==========================================================================
  // Four-phase handshake, APB side
  // ==========================================================================

  // After a core reset the core holds reset values, so the whole master
  // configuration is sent again once the core is back.
  logic        dirty;
  logic        job_access;
  logic        load_access;
  logic        load_resend;
  logic        load_held;
  logic        respond_local;
  logic        respond_remote;
  logic        respond_abort;
  logic        held_clk;
  logic [1:0]  op_next;

  assign load_access   = access && core_alive && (is_config_write || is_status_write ||
                                                  (!pwrite_q && is_remote_read));
  assign load_resend   = (state == ST_IDLE) && !access && dirty && core_alive;
  assign load_held     = load_access || load_resend;
  assign respond_local = access && !load_access;
  assign op_next       = is_config_write ? OP_CONFIG : (is_status_write ? OP_CLEAR : OP_READ);

  assign respond_abort  = (state != ST_IDLE) && !core_alive && job_access;
  assign respond_remote = (state == ST_WAIT) && core_alive && acknowledge_seen && job_access;

  cgw_clock_gate u_held_gate (
    .clk     (pclk),
    .enable  (load_held),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // Held fields are not reset, so an APB reset cannot change a request in flight
  always_ff @(posedge held_clk) begin
    if (load_resend) begin
      request_op     <= OP_CONFIG;
      request_select <= FIELD_ALL;
      request_value  <= {1'b0, resp_timeout, window_base, home_pe};
    end else begin
      request_op     <= op_next;
      request_select <= core_select;
      request_value  <= is_status_write ? {24'd0, pwdata_q[3:0]} : config_next;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= ST_IDLE;
      request    <= 1'b0;
      job_access <= 1'b0;
      dirty      <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          // Cleared here too, because a request left high in idle would hold
          // the acknowledge high and stall every later access
          request <= 1'b0;
          if (load_held) begin
            job_access <= load_access;
            state      <= ST_ISSUE;
          end
        end
        ST_ISSUE: begin
          if (!core_alive) begin
            request <= 1'b0;
            state   <= ST_IDLE;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state   <= ST_WAIT;
          end
        end
        default: begin
          if (!core_alive || acknowledge_seen) begin
            request <= 1'b0;
            state   <= ST_IDLE;
          end
        end
      endcase

      if (!core_alive) begin
        dirty <= 1'b1;
      end else if ((state == ST_WAIT) && acknowledge_seen && (request_op == OP_CONFIG) &&
                   (request_select == FIELD_ALL)) begin
        dirty <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // APB response
  // ==========================================================================

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      served      <= 1'b0;
    end else begin
      apb_pready <= respond_local || respond_remote || respond_abort;

      if (respond_local) begin
        apb_pslverr <= !mapped;
        apb_prdata  <= pwrite_q ? 32'd0 : local_value;
      end else if (respond_remote) begin
        apb_pslverr <= 1'b0;
        apb_prdata  <= (request_op == OP_READ) ? core_read_data : 32'd0;
      end else if (respond_abort) begin
        apb_pslverr <= 1'b0;
        apb_prdata  <= 32'd0;
      end

      if (respond_local || respond_remote || respond_abort) begin
        served <= 1'b1;
      end else if (!(psel_q && penable_q)) begin
        served <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(status_seen & irq_enable);
    end
  end

endmodule
