// ----------------------------------------------------------------------------
// cgw_link_rx.sv : SRIO receive, class split and granule writes
// ----------------------------------------------------------------------------

module cgw_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        cross_rst_n,

  // Link session
  input  logic        core_alive,
  input  logic        core_open,
  input  logic        tx_flushing,
  output logic        link_open,

  // SRIO inbound
  input  logic        srio_rx_valid,
  output logic        srio_rx_ready,
  output logic        srio_rx_rsp_ready,
  input  logic        srio_rx_sop,
  input  logic        srio_rx_eop,
  input  logic [63:0] srio_rx_header,
  input  logic [63:0] srio_rx_data,

  // Inbound request and response lanes, entry {has_data, slot, header}
  output logic        req_push,
  output logic [70:0] req_entry,
  input  logic [3:0]  req_free,
  output logic        rsp_push,
  output logic [70:0] rsp_entry,
  input  logic [3:0]  rsp_free,

  // Inbound data buffer
  output logic        buf_write,
  output logic [1:0]  buf_write_beat,
  output logic [63:0] buf_write_data,
  input  logic [5:0]  buf_write_slot,
  input  logic [6:0]  buf_write_free,

  // Protocol error events toward clk_core
  output logic        protocol_toggle
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        rx_valid_q;
  logic        rx_sop_q;
  logic        rx_eop_q;
  logic [63:0] rx_header_q;
  logic [63:0] rx_data_q;
  logic        req_ready_at;
  logic        rsp_ready_at;

  // A link reset alone does not clear these: the readies are low through it,
  // so no beat is recorded as taken, and the first beat taken after the
  // release is seen at once.
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      rx_valid_q   <= 1'b0;
      rx_sop_q     <= 1'b0;
      rx_eop_q     <= 1'b0;
      req_ready_at <= 1'b0;
      rsp_ready_at <= 1'b0;
    end else begin
      rx_valid_q   <= srio_rx_valid;
      rx_sop_q     <= srio_rx_sop;
      rx_eop_q     <= srio_rx_eop;
      req_ready_at <= srio_rx_ready;
      rsp_ready_at <= srio_rx_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    rx_header_q <= srio_rx_header;
    rx_data_q   <= srio_rx_data;
  end

  // ==========================================================================
  // Link session
  // ==========================================================================

  logic core_open_seen;

  cgw_sync u_core_open_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_open),
    .q     (core_open_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_open <= 1'b0;
    end else begin
      link_open <= core_alive && core_open_seen && !tx_flushing;
    end
  end

  // ==========================================================================
  // Header decode
  // ==========================================================================

  logic [3:0] ftype;
  logic [3:0] ttype;
  logic       known;
  logic       with_data;
  logic       sop_rsp;

  assign ftype   = rx_header_q[63:60];
  assign ttype   = rx_header_q[59:56];
  assign sop_rsp = (ftype == 4'd13);

  always_comb begin
    known     = 1'b0;
    with_data = 1'b0;
    case (ftype)
      4'd1: begin
        known = (ttype <= 4'd2);
      end
      4'd2: begin
        known = (ttype <= 4'd3) || (ttype == 4'd9) || (ttype == 4'd11);
      end
      4'd5: begin
        known     = (ttype <= 4'd1);
        with_data = 1'b1;
      end
      4'd13: begin
        known     = (ttype == 4'd0) || (ttype == 4'd2) || (ttype == 4'd3);
        with_data = (ttype == 4'd2);
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  logic        pkt_active;
  logic        pkt_rsp;
  logic        pkt_data;
  logic        pkt_drop;
  logic        pkt_error;
  logic        pkt_long;
  logic [1:0]  pkt_beat;
  logic [63:0] pkt_header;

  logic        pkt_active_next;
  logic        pkt_rsp_next;
  logic        pkt_data_next;
  logic        pkt_drop_next;
  logic        pkt_error_next;
  logic        pkt_long_next;
  logic [1:0]  pkt_beat_next;

  logic        beat_rsp;
  logic        taken;
  logic        start;
  logic        follow;
  logic        push_now;
  logic        push_rsp;
  logic        push_data;
  logic [63:0] push_header;
  logic        write_now;
  logic [1:0]  write_beat;
  logic        event_now;

  assign beat_rsp = rx_sop_q ? sop_rsp : pkt_rsp;
  assign taken    = rx_valid_q && (beat_rsp ? rsp_ready_at : req_ready_at);
  assign start    = taken && rx_sop_q;
  assign follow   = taken && !rx_sop_q && pkt_active;

  always_comb begin
    pkt_active_next = pkt_active;
    pkt_rsp_next    = pkt_rsp;
    pkt_data_next   = pkt_data;
    pkt_drop_next   = pkt_drop;
    pkt_error_next  = pkt_error;
    pkt_long_next   = pkt_long;
    pkt_beat_next   = pkt_beat;
    push_now        = 1'b0;
    push_rsp        = pkt_rsp;
    push_data       = 1'b0;
    push_header     = pkt_header;
    write_now       = 1'b0;
    write_beat      = pkt_beat;
    event_now       = 1'b0;

    if (start) begin
      // A packet cut short by a new sop is lost
      event_now     = pkt_active;
      push_rsp      = sop_rsp;
      push_header   = rx_header_q;
      pkt_rsp_next  = sop_rsp;
      pkt_data_next = known && with_data;
      pkt_beat_next = 2'd1;
      if (rx_eop_q) begin
        pkt_active_next = 1'b0;
        push_now        = known && !with_data && link_open;
        event_now       = event_now || !known || with_data;
      end else begin
        pkt_active_next = 1'b1;
        pkt_drop_next   = !known || !with_data || !link_open;
        pkt_error_next  = !known || !with_data;
        pkt_long_next   = !known || !with_data;
        write_now       = known && with_data && link_open;
        write_beat      = 2'd0;
      end
    end else if (follow) begin
      if (pkt_data && !pkt_drop) begin
        if (pkt_beat != 2'd3) begin
          if (rx_eop_q) begin
            pkt_active_next = 1'b0;
            event_now       = 1'b1;
          end else begin
            write_now     = 1'b1;
            pkt_beat_next = pkt_beat + 2'd1;
          end
        end else if (rx_eop_q) begin
          pkt_active_next = 1'b0;
          write_now       = 1'b1;
          push_now        = 1'b1;
          push_data       = 1'b1;
        end else begin
          pkt_drop_next  = 1'b1;
          pkt_error_next = 1'b1;
          pkt_long_next  = 1'b1;
        end
      end else begin
        // Received and dropped through eop
        pkt_drop_next = 1'b1;
        if (rx_eop_q) begin
          pkt_active_next = 1'b0;
          event_now       = pkt_error || (pkt_data && (pkt_beat != 2'd3));
        end else if (pkt_beat == 2'd3) begin
          pkt_long_next  = 1'b1;
          pkt_error_next = pkt_error || pkt_data;
        end else begin
          pkt_beat_next = pkt_beat + 2'd1;
        end
      end
    end

    // A core reset flushes the inbound lanes and the granule being written,
    // so a packet under way then is received and dropped through eop
    if (!core_alive) begin
      pkt_drop_next = 1'b1;
    end
  end

  // The packet state takes only a reset of both domains. A packet that a
  // link reset cuts stays open, and the beats that the endpoint delivers
  // after the release complete it.
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      pkt_active <= 1'b0;
      pkt_rsp    <= 1'b0;
      pkt_data   <= 1'b0;
      pkt_drop   <= 1'b0;
      pkt_error  <= 1'b0;
      pkt_long   <= 1'b0;
      pkt_beat   <= '0;
    end else begin
      pkt_active <= pkt_active_next;
      pkt_rsp    <= pkt_rsp_next;
      pkt_data   <= pkt_data_next;
      pkt_drop   <= pkt_drop_next;
      pkt_error  <= pkt_error_next;
      pkt_long   <= pkt_long_next;
      pkt_beat   <= pkt_beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pkt_header <= rx_header_q;
    end
  end

  // ==========================================================================
  // Lane pushes and buffer writes
  // ==========================================================================

  assign req_push       = push_now && !push_rsp;
  assign rsp_push       = push_now && push_rsp;
  assign req_entry      = {push_data, buf_write_slot, push_header};
  assign rsp_entry      = {push_data, buf_write_slot, push_header};
  assign buf_write      = write_now;
  assign buf_write_beat = write_beat;
  assign buf_write_data = rx_data_q;

  // Only the crossing pointer reset clears the toggle, which the core side
  // also takes, so a reset of the link alone shows the core no change
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      protocol_toggle <= 1'b0;
    end else if (event_now) begin
      protocol_toggle <= !protocol_toggle;
    end
  end

  // ==========================================================================
  // Readiness
  // ==========================================================================

  // Ready set at this edge governs the beat after next, because the beat at
  // the next edge is not yet known. A new packet is offered only when two more
  // headers and a granule fit beyond what is in progress, and a packet in
  // progress is kept open exactly until its last beat can have transferred.
  logic [2:0] remaining;
  logic       ready_now;
  logic       follow_need;
  logic       room_req;
  logic       room_rsp;

  assign remaining   = 3'd4 - {1'b0, pkt_beat_next};
  assign ready_now   = pkt_rsp_next ? srio_rx_rsp_ready : srio_rx_ready;
  assign follow_need = pkt_active_next && (pkt_long_next || (remaining > {2'b00, ready_now}));

  // core_alive is also taken directly, one edge ahead of link_open, so that
  // the readies fall within four link cycles of a core reset
  assign room_req    = link_open && core_alive && (req_free >= 4'd3) && (buf_write_free >= 7'd4);
  assign room_rsp    = link_open && core_alive && (rsp_free >= 4'd3) && (buf_write_free >= 7'd4);

  // The readies take the link reset at once, and the link session two edges
  // later. After the release the ready of a packet in progress rises first,
  // because follow_need holds it, and new packets wait for link_open.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      srio_rx_ready     <= 1'b0;
      srio_rx_rsp_ready <= 1'b0;
    end else begin
      srio_rx_ready     <= (follow_need && !pkt_rsp_next) || room_req;
      srio_rx_rsp_ready <= (follow_need && pkt_rsp_next) || room_rsp;
    end
  end

endmodule
