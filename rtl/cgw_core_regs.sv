// ----------------------------------------------------------------------------
// cgw_core_regs.sv : core configuration copy, status and counters
// ----------------------------------------------------------------------------

module cgw_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Handshake from the APB registers
  input  logic        request,
  input  logic [1:0]  request_op,
  input  logic [2:0]  request_select,
  input  logic [27:0] request_value,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic [3:0]  status,

  // Configuration copy
  output logic [3:0]  cfg_home_pe,
  output logic [6:0]  cfg_window_base,
  output logic [15:0] cfg_resp_timeout,
  output logic        cfg_inject_parity,

  // Events
  input  logic        ev_request,
  input  logic        ev_retry,
  input  logic        ev_stale,
  input  logic        ev_parity,
  input  logic        ev_protocol,
  input  logic        link_protocol_toggle,
  input  logic [5:0]  occupancy,

  // Link session
  input  logic        link_alive,
  input  logic        crossing_ready,
  input  logic        link_open,
  output logic        core_open,
  output logic        link_up
);

  // ==========================================================================
  // Handshake operations and read selects
  // ==========================================================================

  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_CONFIG = 2'd1;
  localparam logic [1:0] OP_CLEAR  = 2'd2;

  localparam logic [2:0] SELECT_STATUS         = 3'd0;
  localparam logic [2:0] SELECT_COUNT_REQUESTS = 3'd1;
  localparam logic [2:0] SELECT_COUNT_RETRY    = 3'd2;
  localparam logic [2:0] SELECT_COUNT_STALE    = 3'd3;
  localparam logic [2:0] SELECT_COUNT_PARITY   = 3'd4;
  localparam logic [2:0] SELECT_OCCUPANCY      = 3'd5;

  // A configuration write names the fields it carries
  localparam int FIELD_HOME_PE      = 0;
  localparam int FIELD_WINDOW       = 1;
  localparam int FIELD_RESP_TIMEOUT = 2;

  // ==========================================================================
  // Four-phase handshake, core side
  // ==========================================================================

  logic request_seen;
  logic act;
  logic take_config;
  logic take_read;

  cgw_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The held request fields are stable from before the request rises
  assign act         = request_seen && !acknowledge;
  assign take_config = act && (request_op == OP_CONFIG);
  assign take_read   = act && (request_op == OP_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (act) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  logic config_clk;

  // The gate also opens during reset, so the reset values load on clock edges
  // too. In simulation a reset that is low from time zero has no falling edge.
  cgw_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (take_config || !rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  // A write changes only the fields it names, so a write that follows an APB
  // reset does not carry that side's reset values into the other fields.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_home_pe      <= 4'd0;
      cfg_window_base  <= 7'd0;
      cfg_resp_timeout <= 16'h0400;
    end else begin
      if (request_select[FIELD_HOME_PE]) begin
        cfg_home_pe <= request_value[3:0];
      end
      if (request_select[FIELD_WINDOW]) begin
        cfg_window_base <= request_value[10:4];
      end
      if (request_select[FIELD_RESP_TIMEOUT]) begin
        cfg_resp_timeout <= request_value[26:11];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_inject_parity <= 1'b0;
    end else begin
      cfg_inject_parity <= take_config && request_select[FIELD_HOME_PE] && request_value[27];
    end
  end

  // ==========================================================================
  // Event registers
  // ==========================================================================

  logic       request_event;
  logic       retry_event;
  logic       stale_event;
  logic       parity_event;
  logic       protocol_event;
  logic [5:0] occupancy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_event  <= 1'b0;
      retry_event    <= 1'b0;
      stale_event    <= 1'b0;
      parity_event   <= 1'b0;
      protocol_event <= 1'b0;
      occupancy_q    <= '0;
    end else begin
      request_event  <= ev_request;
      retry_event    <= ev_retry;
      stale_event    <= ev_stale;
      parity_event   <= ev_parity;
      protocol_event <= ev_protocol;
      occupancy_q    <= occupancy;
    end
  end

  // Link-side protocol errors arrive as a toggle, which only the crossing
  // pointer reset clears. Changes count once the crossing pointers have
  // been out of reset, and the core out of its own reset, for four cycles.
  // By then such a clear has passed the synchronizer and the synchronizer
  // has settled.
  logic       toggle_seen;
  logic       toggle_last;
  logic [3:0] toggle_armed;
  logic       link_protocol_event;

  cgw_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_protocol_toggle),
    .q     (toggle_seen)
  );

  assign link_protocol_event = (&toggle_armed) && (toggle_seen != toggle_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last  <= 1'b0;
      toggle_armed <= '0;
    end else begin
      toggle_last  <= toggle_seen;
      toggle_armed <= {toggle_armed[2:0], crossing_ready};
    end
  end

  // ==========================================================================
  // Link session
  // ==========================================================================

  logic link_open_seen;
  logic link_up_next;
  logic link_alive_q;

  cgw_sync u_link_open_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_open),
    .q     (link_open_seen)
  );

  assign link_up_next = core_open && link_open_seen && link_alive;

  // The core side opens only once its crossing pointers are out of reset.
  // The link side's follow the same decision and are released first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_open    <= 1'b0;
      link_up      <= 1'b0;
      link_alive_q <= 1'b0;
    end else begin
      core_open    <= link_alive && crossing_ready;
      link_up      <= link_up_next;
      link_alive_q <= link_alive;
    end
  end

  // ==========================================================================
  // Status, write one to clear
  // ==========================================================================

  logic [3:0] status_set;
  logic [3:0] status_clear;

  // Every fall of link_alive, whether or not the link was up
  assign status_set[0] = link_alive_q && !link_alive;
  assign status_set[1] = parity_event;
  assign status_set[2] = protocol_event || link_protocol_event;
  assign status_set[3] = stale_event;

  assign status_clear = (act && (request_op == OP_CLEAR)) ? request_value[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= status_set | (status & ~status_clear);
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] count_requests;
  logic [31:0] count_retry;
  logic [31:0] count_stale;
  logic [31:0] count_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_requests <= '0;
      count_retry    <= '0;
      count_stale    <= '0;
      count_parity   <= '0;
    end else begin
      count_requests <= count_requests + 32'(request_event);
      count_retry    <= count_retry + 32'(retry_event);
      count_stale    <= count_stale + 32'(stale_event);
      count_parity   <= count_parity + 32'(parity_event);
    end
  end

  // ==========================================================================
  // Read snapshot
  // ==========================================================================

  logic        read_clk;
  logic [31:0] read_value;

  always_comb begin
    case (request_select)
      SELECT_STATUS:         read_value = {28'd0, status};
      SELECT_COUNT_REQUESTS: read_value = count_requests;
      SELECT_COUNT_RETRY:    read_value = count_retry;
      SELECT_COUNT_STALE:    read_value = count_stale;
      SELECT_COUNT_PARITY:   read_value = count_parity;
      SELECT_OCCUPANCY:      read_value = {26'd0, occupancy_q};
      default:               read_value = 32'd0;
    endcase
  end

  cgw_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (take_read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // Held for the APB side, which samples it after the acknowledge crosses
  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
