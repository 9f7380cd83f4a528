// ----------------------------------------------------------------------------
// cgw_link_tx.sv : SRIO transmit, lane arbitration and output stage
// ----------------------------------------------------------------------------

module cgw_link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_rst_n,

  // Link session
  input  logic        core_alive,
  input  logic        link_open,
  output logic        tx_flushing,

  // SRIO outbound
  output logic        srio_tx_valid,
  input  logic        srio_tx_ready,
  input  logic        srio_tx_rsp_ready,
  output logic        srio_tx_sop,
  output logic        srio_tx_eop,
  output logic [63:0] srio_tx_header,
  output logic [63:0] srio_tx_data,

  // Outbound response lane, entry {has_data, header}
  input  logic        rsp_valid,
  input  logic [64:0] rsp_entry,
  output logic        rsp_next,
  output logic        rsp_commit,
  output logic        rsp_rewind,
  output logic        rsp_flush,

  // Outbound intervention lane
  input  logic        int_valid,
  input  logic [63:0] int_entry,
  input  logic        int_pending,
  input  logic        int_issued,
  output logic        int_next,
  output logic        int_commit,
  output logic        int_rewind,
  output logic        int_flush,

  // Outbound data buffer, read side
  output logic        buf_read,
  output logic [5:0]  buf_read_slot,
  output logic [1:0]  buf_read_beat,
  input  logic [63:0] buf_read_data,
  output logic        buf_release,
  output logic [5:0]  buf_release_slot,
  output logic        buf_flush,
  input  logic        buf_flush_done,
  input  logic [6:0]  buf_written_ptr,
  input  logic [6:0]  buf_release_ptr
);

  // ==========================================================================
  // Withdraw and flush control states
  // ==========================================================================

  typedef enum logic [2:0] {
    S_IDLE,
    S_CUT,
    S_SETTLE,
    S_DRAIN,
    S_WAIT,
    S_FLUSH,
    S_FLUSH_END,
    S_REWIND
  } purge_state_t;

  purge_state_t state;

  // ==========================================================================
  // Registered ready copies for arbitration
  // ==========================================================================

  logic tx_ready_q;
  logic rsp_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_ready_q  <= 1'b0;
      rsp_ready_q <= 1'b0;
    end else begin
      tx_ready_q  <= srio_tx_ready;
      rsp_ready_q <= srio_tx_rsp_ready;
    end
  end

  // ==========================================================================
  // Output stage, two entries
  // ==========================================================================

  logic        out_valid;
  logic        out_sop;
  logic        out_eop;
  logic        out_rsp;
  logic        out_data_flag;
  logic [5:0]  out_slot;
  logic [63:0] out_header;
  logic [63:0] out_data;

  logic        skid_valid;
  logic        skid_sop;
  logic        skid_eop;
  logic        skid_rsp;
  logic        skid_data_flag;
  logic [5:0]  skid_slot;
  logic [63:0] skid_header;
  logic [63:0] skid_data;

  // Prefetch queue head
  logic        head_sop;
  logic        head_eop;
  logic        head_rsp;
  logic        head_data_flag;
  logic [5:0]  head_slot;
  logic [63:0] head_header;
  logic [63:0] head_data;

  logic        xfer;
  logic        pop;
  logic        head_discard;
  logic        load_head;
  logic        cut_out;
  logic        skid_drop;
  logic        out_load;
  logic        out_from_skid;
  logic        skid_load;
  logic        sticky;
  logic        purging;
  logic        cut_first;
  logic        xfer_first;
  logic [3:0]  queue_count;

  // The two ready inputs reach only the load enables below
  assign xfer = out_valid && (out_rsp ? srio_tx_rsp_ready : srio_tx_ready);

  // While withdrawing, first beats and everything behind a withdrawn first
  // beat leave the queue unsent. A beat popped on the edge that withdraws the
  // first beat in the output register belongs to that packet and is lost with it.
  assign purging      = (state == S_CUT) || (state == S_SETTLE) || (state == S_DRAIN);
  assign head_discard = purging && (sticky || head_sop || ((state == S_SETTLE) && cut_first && !xfer_first));
  assign pop          = (queue_count != 4'd0) && (head_discard || !skid_valid);
  assign load_head    = pop && !head_discard;

  // A first beat that has not transferred is withdrawn, with all behind it
  assign cut_out   = (state == S_CUT) && out_valid && out_sop && !xfer;
  assign skid_drop = (state == S_CUT) && skid_valid && (skid_sop || (out_valid && out_sop && !xfer));

  assign out_from_skid = skid_valid && !skid_drop;
  assign out_load      = !cut_out && (!out_valid || xfer) && (out_from_skid || load_head);
  assign skid_load     = !cut_out && out_valid && !xfer && load_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (cut_out) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || xfer) begin
      out_valid  <= out_from_skid || load_head;
      skid_valid <= 1'b0;
    end else if (skid_drop) begin
      skid_valid <= 1'b0;
    end else if (load_head) begin
      skid_valid <= 1'b1;
    end
  end

  // Framing bits are reset because srio_tx_sop and srio_tx_eop must be known
  // from the first cycle, even while srio_tx_valid is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sop <= 1'b0;
      out_eop <= 1'b0;
    end else if (out_load) begin
      out_sop <= out_from_skid ? skid_sop : head_sop;
      out_eop <= out_from_skid ? skid_eop : head_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (out_from_skid) begin
        out_rsp       <= skid_rsp;
        out_data_flag <= skid_data_flag;
        out_slot      <= skid_slot;
        out_header    <= skid_header;
        out_data      <= skid_data;
      end else begin
        out_rsp       <= head_rsp;
        out_data_flag <= head_data_flag;
        out_slot      <= head_slot;
        out_header    <= head_header;
        out_data      <= head_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_sop       <= head_sop;
      skid_eop       <= head_eop;
      skid_rsp       <= head_rsp;
      skid_data_flag <= head_data_flag;
      skid_slot      <= head_slot;
      skid_header    <= head_header;
      skid_data      <= head_data;
    end
  end

  assign srio_tx_valid  = out_valid;
  assign srio_tx_sop    = out_sop;
  assign srio_tx_eop    = out_eop;
  assign srio_tx_header = out_header;
  assign srio_tx_data   = out_data;

  // ==========================================================================
  // Transfer record
  // ==========================================================================

  logic       xfer_end;
  logic       xfer_rsp;
  logic       xfer_data_flag;
  logic [5:0] xfer_slot;
  logic       out_stalled;

  // The end of a packet is recorded on flops that a link reset alone does
  // not clear. A packet whose eop transferred on the edge before the reset
  // asserts still leaves its lane and releases its slot, and is not sent twice.
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      xfer_end       <= 1'b0;
      xfer_rsp       <= 1'b0;
      xfer_data_flag <= 1'b0;
      xfer_slot      <= '0;
    end else begin
      xfer_end       <= xfer && out_eop;
      xfer_rsp       <= out_rsp;
      xfer_data_flag <= out_data_flag;
      xfer_slot      <= out_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_first  <= 1'b0;
      out_stalled <= 1'b0;
    end else begin
      xfer_first  <= xfer && out_sop;
      out_stalled <= out_valid && !xfer && !cut_out;
    end
  end

  // A header leaves its lane only when the packet's last beat has transferred
  assign rsp_commit       = xfer_end && xfer_rsp;
  assign int_commit       = xfer_end && !xfer_rsp;
  assign buf_release      = xfer_end && xfer_rsp && xfer_data_flag;
  assign buf_release_slot = xfer_slot;

  // ==========================================================================
  // Prefetch queue, eight beats
  // ==========================================================================

  logic        p0_valid;
  logic        p0_sop;
  logic        p0_eop;
  logic        p0_rsp;
  logic        p0_data_flag;
  logic [5:0]  p0_slot;
  logic [1:0]  p0_beat;
  logic [63:0] p0_header;

  logic        p1_valid;
  logic        p1_sop;
  logic        p1_eop;
  logic        p1_rsp;
  logic        p1_data_flag;
  logic [5:0]  p1_slot;
  logic [63:0] p1_header;

  logic        p2_valid;
  logic        p2_sop;
  logic        p2_eop;
  logic        p2_rsp;
  logic        p2_data_flag;
  logic [5:0]  p2_slot;
  logic [63:0] p2_header;

  logic        queue_sop       [8];
  logic        queue_eop       [8];
  logic        queue_rsp       [8];
  logic        queue_data_flag [8];
  logic [5:0]  queue_slot      [8];
  logic [63:0] queue_header    [8];
  logic [63:0] queue_data      [8];
  logic [2:0]  queue_write_index;
  logic [2:0]  queue_read_index;
  logic        direct;
  logic        direct_rsp;
  logic [63:0] direct_header;
  logic        queue_write;

  assign queue_write = p2_valid || direct;

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      queue_sop[queue_write_index]       <= p2_sop;
      queue_eop[queue_write_index]       <= p2_eop;
      queue_rsp[queue_write_index]       <= p2_rsp;
      queue_data_flag[queue_write_index] <= p2_data_flag;
      queue_slot[queue_write_index]      <= p2_slot;
      queue_header[queue_write_index]    <= p2_header;
      queue_data[queue_write_index]      <= p2_data_flag ? buf_read_data : 64'd0;
    end else if (direct) begin
      queue_sop[queue_write_index]       <= 1'b1;
      queue_eop[queue_write_index]       <= 1'b1;
      queue_rsp[queue_write_index]       <= direct_rsp;
      queue_data_flag[queue_write_index] <= 1'b0;
      queue_slot[queue_write_index]      <= '0;
      queue_header[queue_write_index]    <= direct_header;
      queue_data[queue_write_index]      <= 64'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
    end else begin
      queue_write_index <= queue_write_index + 3'(queue_write);
      queue_read_index  <= queue_read_index + 3'(pop);
      queue_count       <= queue_count + 4'(queue_write) - 4'(pop);
    end
  end

  assign head_sop       = queue_sop[queue_read_index];
  assign head_eop       = queue_eop[queue_read_index];
  assign head_rsp       = queue_rsp[queue_read_index];
  assign head_data_flag = queue_data_flag[queue_read_index];
  assign head_slot      = queue_slot[queue_read_index];
  assign head_header    = queue_header[queue_read_index];
  assign head_data      = queue_data[queue_read_index];

  // Buffer read in the cycle of p0, data registered two edges later
  assign buf_read      = p0_valid && p0_data_flag;
  assign buf_read_slot = p0_slot;
  assign buf_read_beat = p0_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_sop       <= p0_sop;
    p1_eop       <= p0_eop;
    p1_rsp       <= p0_rsp;
    p1_data_flag <= p0_data_flag;
    p1_slot      <= p0_slot;
    p1_header    <= p0_header;
    p2_sop       <= p1_sop;
    p2_eop       <= p1_eop;
    p2_rsp       <= p1_rsp;
    p2_data_flag <= p1_data_flag;
    p2_slot      <= p1_slot;
    p2_header    <= p1_header;
  end

  // ==========================================================================
  // Sequencer and arbitration
  // ==========================================================================

  logic       seq_active;
  logic [1:0] seq_beat;
  logic [6:0] look_granule;
  logic [3:0] rsp_open;
  logic [3:0] rsp_open_next;
  logic [3:0] rsp_passed;
  logic       rsp_room;
  logic [3:0] in_flight;
  logic       idle_pop;
  logic       credit_single;
  logic       credit_granule;
  logic       granule_ready;
  logic       rsp_go;
  logic       choose_int;
  logic       trigger;
  logic       int_stall;
  logic       rsp_stall;
  logic       int_blocked;
  logic       can_start;
  logic       start_int;
  logic       start_rsp;
  logic       follow;

  // Beats that will occupy the queue if nothing more leaves it. A granule
  // packet starts only with room for all four beats, which then issue on
  // consecutive cycles, so srio_tx_valid never drops inside a packet.
  // The sum is formed from registers and compared before the late pop takes one off.
  assign in_flight      = queue_count + 4'(p0_valid) + 4'(p1_valid) + 4'(p2_valid);

  // The credits count only in S_IDLE, where nothing is withdrawn, so the
  // pop is taken without its discard term to keep the queue head mux off
  // the start path.
  assign idle_pop       = (queue_count != 4'd0) && !skid_valid;
  assign credit_single  = (in_flight < 4'd8) || (idle_pop && (in_flight == 4'd8));
  assign credit_granule = (in_flight <= 4'd4) || (idle_pop && (in_flight == 4'd5));

  assign granule_ready = (look_granule != buf_written_ptr);

  // No response goes behind an intervention that has not transferred, so a
  // stalled intervention can be withdrawn alone.
  assign rsp_go     = rsp_valid && (!rsp_entry[64] || granule_ready) && !int_issued;
  // After four responses a waiting intervention is queued next. If the
  // endpoint then refuses it, it is withdrawn and responses pass it until
  // srio_tx_ready returns.
  assign choose_int = int_valid && (!rsp_go || ((rsp_passed >= 4'd4) && !int_blocked) ||
                                    (!rsp_ready_q && tx_ready_q));
  // An intervention that arrives finds every queued response ahead of it, so
  // at most four responses may be on their way at any time. Responses that
  // pass a withdrawn intervention keep the same limit, because those still
  // queued when srio_tx_ready returns all leave before it.
  assign rsp_room   = (rsp_passed < 4'd4) || (int_blocked && int_valid && (rsp_open < 4'd4));

  assign int_stall = out_valid && out_sop && out_stalled && !out_rsp && !tx_ready_q &&
                     rsp_valid && (!rsp_entry[64] || granule_ready);
  assign rsp_stall = out_valid && out_sop && out_stalled && out_rsp && !rsp_ready_q && tx_ready_q &&
                     int_pending;
  assign trigger   = int_stall || rsp_stall;

  assign can_start = (state == S_IDLE) && link_open && core_alive && !tx_flushing && !trigger && !seq_active &&
                     credit_single;
  assign start_int = can_start && choose_int;
  assign start_rsp = can_start && rsp_go && !choose_int && rsp_room && (!rsp_entry[64] || credit_granule);
  assign follow    = seq_active;

  // A packet without data skips the buffer read stages when they are empty,
  // which keeps a run of DONE and RETRY at one beat per cycle within the
  // four-response limit.
  assign direct        = (start_int || (start_rsp && !rsp_entry[64])) && !p0_valid && !p1_valid && !p2_valid;
  assign direct_rsp    = start_rsp;
  assign direct_header = start_rsp ? rsp_entry[63:0] : int_entry;

  assign int_next = start_int;
  assign rsp_next = start_rsp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid     <= 1'b0;
      seq_active   <= 1'b0;
      seq_beat     <= '0;
      look_granule <= '0;
      rsp_open     <= '0;
      rsp_passed   <= '0;
      int_blocked  <= 1'b0;
    end else begin
      if (tx_ready_q) begin
        int_blocked <= 1'b0;
      end else if ((state == S_IDLE) && int_stall) begin
        int_blocked <= 1'b1;
      end

      p0_valid <= (start_int || start_rsp || follow) && !direct;

      if (start_rsp && rsp_entry[64]) begin
        seq_active <= 1'b1;
        seq_beat   <= 2'd1;
      end else if (follow) begin
        seq_active <= (seq_beat != 2'd3);
        seq_beat   <= seq_beat + 2'd1;
      end

      if (state == S_REWIND) begin
        look_granule <= buf_release_ptr;
      end else if (follow && (seq_beat == 2'd3)) begin
        look_granule <= look_granule + 7'd1;
      end

      // Responses queued and not yet sent
      if (state == S_REWIND) begin
        rsp_open <= '0;
      end else begin
        rsp_open <= rsp_open_next;
      end

      // Responses ahead of the oldest intervention not yet sent. The count
      // starts from the responses already queued when it arrives and is kept
      // through a withdrawal, so withdrawn responses that go again count twice.
      if (!int_pending || int_commit) begin
        rsp_passed <= (state == S_REWIND) ? 4'd0 : rsp_open_next;
      end else if (start_rsp && (rsp_passed != 4'd15)) begin
        rsp_passed <= rsp_passed + 4'd1;
      end
    end
  end

  assign rsp_open_next = rsp_open + 4'(start_rsp) - 4'(rsp_commit);

  always_ff @(posedge clk) begin
    if (start_int) begin
      p0_sop       <= 1'b1;
      p0_eop       <= 1'b1;
      p0_rsp       <= 1'b0;
      p0_data_flag <= 1'b0;
      p0_beat      <= 2'd0;
      p0_header    <= int_entry;
    end else if (start_rsp) begin
      p0_sop       <= 1'b1;
      p0_eop       <= !rsp_entry[64];
      p0_rsp       <= 1'b1;
      p0_data_flag <= rsp_entry[64];
      p0_beat      <= 2'd0;
      p0_header    <= rsp_entry[63:0];
    end else if (follow) begin
      p0_sop       <= 1'b0;
      p0_eop       <= (seq_beat == 2'd3);
      p0_rsp       <= 1'b1;
      p0_data_flag <= 1'b1;
      p0_beat      <= seq_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (start_rsp || follow) begin
      p0_slot <= look_granule[5:0];
    end
  end

  // ==========================================================================
  // Withdraw and flush sequence
  // ==========================================================================

  // A withdrawal lets the other class pass a stalled first beat. A core reset
  // uses the same path: the packet in progress is finished from the retained
  // buffer data, everything behind it is discarded, then the lanes and the
  // buffer take the core side's pointers.
  logic [1:0] wait_count;
  logic       drained;

  assign drained = (queue_count == 4'd0) && !p0_valid && !p1_valid && !p2_valid &&
                   !seq_active && !out_valid && !skid_valid;

  // A core reset owes a flush until one has ended. The request survives a
  // link reset, so a core reset that ends while the link is in reset still
  // discards what the core had queued.
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      tx_flushing <= 1'b0;
    end else if (!core_alive) begin
      tx_flushing <= 1'b1;
    end else if ((state == S_FLUSH_END) && buf_flush_done) begin
      tx_flushing <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_REWIND;
      sticky     <= 1'b0;
      cut_first  <= 1'b0;
      wait_count <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if ((!core_alive || tx_flushing) && drained) begin
            state <= S_FLUSH;
          end else if (!core_alive || tx_flushing || trigger) begin
            state <= S_CUT;
          end
        end
        S_CUT: begin
          cut_first <= out_valid && out_sop;
          if ((skid_valid && skid_sop) || (head_discard && pop)) begin
            sticky <= 1'b1;
          end
          state <= S_SETTLE;
        end
        S_SETTLE: begin
          if ((cut_first && !xfer_first) || (head_discard && pop)) begin
            sticky <= 1'b1;
          end
          state <= S_DRAIN;
        end
        S_DRAIN: begin
          if (head_discard && pop) begin
            sticky <= 1'b1;
          end
          if (drained && (tx_flushing || !core_alive)) begin
            state <= S_FLUSH;
          end else if (drained) begin
            wait_count <= '0;
            state      <= S_WAIT;
          end
        end
        S_WAIT: begin
          // The last release reaches the buffer's pointer two edges after it is recorded
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= S_REWIND;
          end
        end
        S_FLUSH: begin
          if (core_alive) begin
            state <= S_FLUSH_END;
          end
        end
        S_FLUSH_END: begin
          if (!core_alive) begin
            state <= S_FLUSH;
          end else if (buf_flush_done) begin
            state <= S_REWIND;
          end
        end
        default: begin
          sticky <= 1'b0;
          state  <= S_IDLE;
        end
      endcase
    end
  end

  assign rsp_flush  = (state == S_FLUSH);
  assign int_flush  = (state == S_FLUSH);
  assign buf_flush  = (state == S_FLUSH);
  assign rsp_rewind = (state == S_REWIND);
  assign int_rewind = (state == S_REWIND);

endmodule
