// ----------------------------------------------------------------------------
// cgw_txn_table.sv : transaction table, line match and allocation
// ----------------------------------------------------------------------------

module cgw_txn_table #(
  parameter int TABLE_DEPTH = 32,
  parameter int INDEX_WIDTH = $clog2(TABLE_DEPTH),
  parameter int GEN_WIDTH   = 8 - INDEX_WIDTH
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [3:0]                             cfg_home_pe,
  input  logic [6:0]                             cfg_window_base,
  input  logic                                   core_ready,
  input  logic                                   slot_read,

  // decode register
  input  logic                                   request_valid,
  input  logic [3:0]                             request_op,
  input  logic                                   request_error,
  input  logic [3:0]                             request_pe,
  input  logic [7:0]                             request_tid,
  input  logic [28:0]                            request_line,
  input  logic                                   request_has_data,
  input  logic [5:0]                             request_slot,

  // stage M outcome
  output logic                                   m_fire,
  output logic                                   m_error,
  output logic                                   m_retry,
  output logic                                   m_home,
  output logic                                   m_other,
  output logic                                   m_join,
  output logic                                   m_release,
  output logic [INDEX_WIDTH-1:0]                 m_entry,
  output logic [INDEX_WIDTH-1:0]                 m_spare,
  output logic                                   m_spare_valid,

  // stage C outcome
  input  logic                                   c_valid,
  input  logic                                   c_retry,
  input  logic [INDEX_WIDTH-1:0]                 c_entry,
  input  logic                                   c_spare_valid,
  input  logic [INDEX_WIDTH-1:0]                 c_spare,
  input  logic [15:0]                            c_pending,
  input  logic [1:0]                             c_int_type,
  input  logic                                   c_recall,
  input  logic [3:0]                             c_owner,
  input  logic                                   c_need_read,
  input  logic [1:0]                             c_response,
  input  logic                                   c_write,
  input  logic                                   c_lock,
  input  logic [1:0]                             c_lock_way,
  input  logic                                   c_fill,
  input  logic [28:0]                            c_victim_line,
  input  logic [15:0]                            c_victim_pending,
  input  logic [1:0]                             c_victim_int_type,
  input  logic                                   c_victim_recall,
  input  logic [3:0]                             c_victim_owner,

  // inbound responses
  input  logic                                   response_valid,
  input  logic [1:0]                             response_type,
  input  logic [3:0]                             response_pe,
  input  logic [7:0]                             response_tid,
  input  logic                                   response_has_data,
  input  logic [5:0]                             response_slot,
  output logic                                   response_stale,
  output logic                                   response_protocol,
  output logic                                   response_release,

  // work requests
  output logic [TABLE_DEPTH-1:0]                 read_request,
  output logic [TABLE_DEPTH-1:0]                 inval_request,
  output logic [TABLE_DEPTH-1:0]                 write_request,
  output logic [TABLE_DEPTH-1:0]                 done_ready,
  output logic [TABLE_DEPTH-1:0]                 data_ready,
  output logic [TABLE_DEPTH-1:0]                 join_ready,
  output logic [TABLE_DEPTH-1:0]                 int_request,

  // completions
  input  logic                                   read_done_valid,
  input  logic [INDEX_WIDTH-1:0]                 read_done_entry,
  input  logic                                   inval_done_valid,
  input  logic [INDEX_WIDTH-1:0]                 inval_done_entry,
  input  logic                                   write_done_valid,
  input  logic [5:0]                             write_done_id,

  // directory way locks
  input  logic [8:0]                             lock_set,
  output logic [3:0]                             locked_way,

  // occupancy
  output logic [5:0]                             open_entries,

  // AR read port
  input  logic [TABLE_DEPTH-1:0]                 ar_pick,
  input  logic                                   ar_push,

  // write read port
  input  logic [TABLE_DEPTH-1:0]                 write_pick,
  input  logic                                   write_start,
  output logic [5:0]                             write_pick_slot,

  // ACE-Lite master's line port, shared by AR and AW (one of the two per cycle)
  input  logic [TABLE_DEPTH-1:0]                 master_line_pick,
  output logic [26:0]                            master_line,

  // response read port
  input  logic [TABLE_DEPTH-1:0]                 choice_entry,
  input  logic                                   choice_join,
  input  logic                                   rsp_push,
  output logic [3:0]                             choice_pe,
  output logic [7:0]                             choice_tid,

  // intervention read port
  input  logic [TABLE_DEPTH-1:0]                 int_entry,
  input  logic                                   int_push,
  output logic [15:0]                            int_mask,
  output logic [1:0]                             int_type,
  output logic [3:0]                             int_sec_pe,
  output logic [GEN_WIDTH-1:0]                   int_gen,
  input  logic [15:0]                            int_sent_pe,

  // Response builder's line port, shared by the response and intervention
  // headers (one of the two per cycle)
  input  logic [TABLE_DEPTH-1:0]                 header_line_pick,
  output logic [28:0]                            header_line
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_READ_HOME         = 4'd0;
  localparam logic [3:0] OP_READ_TO_OWN_HOME  = 4'd1;
  localparam logic [3:0] OP_DKILL_HOME        = 4'd3;
  localparam logic [3:0] OP_CASTOUT           = 4'd5;
  localparam logic [3:0] OP_FLUSH_DATA        = 4'd6;
  localparam logic [3:0] OP_READ_TO_OWN_OWNER = 4'd9;
  localparam logic [3:0] OP_DKILL_SHARER      = 4'd11;

  localparam logic [1:0] RSP_DONE      = 2'd0;
  localparam logic [1:0] RSP_DATA_ONLY = 2'd1;
  localparam logic [1:0] RSP_RETRY     = 2'd2;
  localparam logic [1:0] RSP_ERROR     = 2'd3;

  localparam logic [1:0] ANSWER_NONE = 2'd0;
  localparam logic [1:0] ANSWER_DONE = 2'd1;
  localparam logic [1:0] ANSWER_DATA = 2'd2;

  localparam logic [1:0] INT_DKILL_SHARER = 2'd3;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  logic [TABLE_DEPTH-1:0]                entry_valid;
  logic [TABLE_DEPTH-1:0][28:0]          entry_line;
  logic [TABLE_DEPTH-1:0][GEN_WIDTH-1:0] entry_gen;
  logic [TABLE_DEPTH-1:0][3:0]           entry_pe;
  logic [TABLE_DEPTH-1:0][7:0]           entry_tid;
  logic [TABLE_DEPTH-1:0][1:0]           entry_int_type;
  logic [TABLE_DEPTH-1:0][15:0]          entry_to_send;
  logic [TABLE_DEPTH-1:0][3:0]           entry_join_pe;
  logic [TABLE_DEPTH-1:0][7:0]           entry_join_tid;
  logic [TABLE_DEPTH-1:0][5:0]           entry_data_slot;
  logic [TABLE_DEPTH-1:0][5:0]           entry_join_slot;
  logic [TABLE_DEPTH-1:0]                entry_lock;
  logic [TABLE_DEPTH-1:0][1:0]           entry_lock_way;
  logic [TABLE_DEPTH-1:0]                spare;
  logic [TABLE_DEPTH-1:0]                work;
  logic [TABLE_DEPTH-1:0][15:0]          pending;
  logic [TABLE_DEPTH-1:0]                recall;
  logic [TABLE_DEPTH-1:0][3:0]           recall_pe;
  logic [TABLE_DEPTH-1:0]                data_write;
  logic [TABLE_DEPTH-1:0]                owner_gave_up;
  logic [TABLE_DEPTH-1:0]                castout_wait;
  logic [TABLE_DEPTH-1:0]                joined;
  logic [TABLE_DEPTH-1:0]                join_write;
  logic [TABLE_DEPTH-1:0]                join_done;
  logic [TABLE_DEPTH-1:0]                recall_sent;
  logic [TABLE_DEPTH-1:0]                recall_in_flight;
  logic [TABLE_DEPTH-1:0][1:0]           writes_out;
  logic [TABLE_DEPTH-1:0]                need_read;
  logic [TABLE_DEPTH-1:0]                read_issued;
  logic [TABLE_DEPTH-1:0]                read_finished;
  logic [TABLE_DEPTH-1:0]                need_inval;
  logic [TABLE_DEPTH-1:0]                inval_issued;
  logic [TABLE_DEPTH-1:0]                inval_finished;
  logic [TABLE_DEPTH-1:0][1:0]           answer;
  logic [TABLE_DEPTH-1:0]                answer_sent;

  // Grants, sends and completions
  logic [TABLE_DEPTH-1:0]                read_grant;
  logic [TABLE_DEPTH-1:0]                inval_grant;
  logic [TABLE_DEPTH-1:0]                write_grant;
  logic [TABLE_DEPTH-1:0]                response_sent;
  logic [TABLE_DEPTH-1:0]                join_sent;
  logic [TABLE_DEPTH-1:0]                int_sent;
  logic [TABLE_DEPTH-1:0]                read_done;
  logic [TABLE_DEPTH-1:0]                inval_done;
  logic [TABLE_DEPTH-1:0]                write_done;

  // --------------------------------------------------------------------------
  // Free entry choice, one cycle ahead
  // --------------------------------------------------------------------------
  // The lowest and highest free indices are registered from the previous
  // cycle's valid vector. Stage M runs only in read slots, so the previous
  // allocation is already included, and an entry freed since is simply not
  // offered yet.
  logic [TABLE_DEPTH-1:0]  free_vector;
  logic [TABLE_DEPTH-1:0]  first_free_onehot;
  logic [TABLE_DEPTH-1:0]  last_free_onehot;
  logic [INDEX_WIDTH-1:0]  first_free_index;
  logic [INDEX_WIDTH-1:0]  last_free_index;
  logic [TABLE_DEPTH-1:0]  first_free_q;
  logic [TABLE_DEPTH-1:0]  last_free_q;
  logic [INDEX_WIDTH-1:0]  first_free_index_q;
  logic [INDEX_WIDTH-1:0]  last_free_index_q;
  logic                    free_one_q;
  logic                    free_two_q;
  logic                    free_three_q;

  assign free_vector = ~entry_valid;

  always_comb begin
    first_free_onehot = '0;
    first_free_index  = '0;
    for (int e = TABLE_DEPTH - 1; e >= 0; e--) begin
      if (free_vector[e]) begin
        first_free_onehot    = '0;
        first_free_onehot[e] = 1'b1;
        first_free_index     = INDEX_WIDTH'(e);
      end
    end
  end

  always_comb begin
    last_free_onehot = '0;
    last_free_index  = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      if (free_vector[e]) begin
        last_free_onehot    = '0;
        last_free_onehot[e] = 1'b1;
        last_free_index     = INDEX_WIDTH'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_free_q       <= '0;
      last_free_q        <= '0;
      first_free_index_q <= '0;
      last_free_index_q  <= '0;
      free_one_q         <= 1'b0;
      free_two_q         <= 1'b0;
      free_three_q       <= 1'b0;
    end else begin
      first_free_q       <= first_free_onehot;
      last_free_q        <= last_free_onehot;
      first_free_index_q <= first_free_index;
      last_free_index_q  <= last_free_index;
      free_one_q         <= |free_vector;
      free_two_q         <= (|free_vector) & (first_free_index != last_free_index);
      free_three_q       <= |(free_vector & ~first_free_onehot & ~last_free_onehot);
    end
  end

  // --------------------------------------------------------------------------
  // Stage M: line match and decision
  // --------------------------------------------------------------------------
  logic [TABLE_DEPTH-1:0] line_match;
  logic [TABLE_DEPTH-1:0] join_match;
  logic [TABLE_DEPTH-1:0] entry_free;
  logic [TABLE_DEPTH-1:0] entry_finished;
  logic                   line_busy;
  logic                   request_home;
  logic                   request_castout;
  logic                   request_evicting;
  logic                   request_in_window;
  logic                   m_room;
  logic                   m_accept;
  logic [TABLE_DEPTH-1:0] load_entry;
  logic [TABLE_DEPTH-1:0] load_spare;
  logic [TABLE_DEPTH-1:0] join_entry;

  always_comb begin
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      line_match[e] = entry_valid[e] & ~spare[e] & (entry_line[e] == request_line);
      join_match[e] = line_match[e] & recall[e] & ~joined[e] & ~entry_finished[e] & (recall_pe[e] == request_pe);
    end
  end

  assign line_busy         = |line_match;
  assign request_home      = ~request_op[3];
  assign request_castout   = (request_op == OP_CASTOUT) | (request_op == OP_FLUSH_DATA);
  assign request_evicting  = (request_op == OP_READ_HOME) | (request_op == OP_READ_TO_OWN_HOME) | (request_op == OP_DKILL_HOME);
  assign request_in_window = request_line[28:22] == cfg_window_base;

  assign m_fire   = request_valid & slot_read & core_ready;
  assign m_error  = m_fire & request_error;
  assign m_join   = m_fire & ~request_error & request_home & request_in_window & request_castout & (|join_match);
  // Home requests leave the last free entry to interventions, so two homes
  // whose tables fill with home requests still answer each other.
  always_comb begin
    if (!request_home) begin
      m_room = free_one_q;
    end else if (request_evicting) begin
      m_room = free_three_q;
    end else begin
      m_room = free_two_q;
    end
  end

  assign m_retry  = m_fire & ~request_error & ~m_join & ((request_home & ~request_in_window) | line_busy | ~m_room);
  assign m_accept = m_fire & ~request_error & ~m_join & ~m_retry;

  assign m_home        = m_accept & request_home;
  assign m_other       = (m_accept & ~request_home) | m_join;
  assign m_release     = (m_error | m_retry) & request_has_data;
  assign m_entry       = first_free_index_q;
  assign m_spare       = last_free_index_q;
  assign m_spare_valid = request_evicting;

  // The offered free entries are written at every M fire and become valid
  // only on acceptance. Their fields are unused while invalid, so the match
  // and decision drive just the valid bits and not every load enable.
  assign load_entry = m_fire ? first_free_q : '0;
  assign load_spare = (m_fire & request_evicting) ? (last_free_q & ~first_free_q) : '0;
  assign join_entry = m_join ? join_match : '0;

  // --------------------------------------------------------------------------
  // Stage C: entry and spare selects
  // --------------------------------------------------------------------------
  logic [TABLE_DEPTH-1:0] c_entry_select;
  logic [TABLE_DEPTH-1:0] c_spare_select;

  always_comb begin
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      c_entry_select[e] = c_valid & (c_entry == INDEX_WIDTH'(e));
      c_spare_select[e] = c_valid & c_spare_valid & (c_spare == INDEX_WIDTH'(e));
    end
  end

  // --------------------------------------------------------------------------
  // Inbound response match
  // --------------------------------------------------------------------------
  // The transaction ID names the entry directly; the generation and the
  // pending bit of the sender make a late answer to an earlier use of the
  // entry fall through as stale.
  logic [INDEX_WIDTH-1:0] response_index;
  logic [GEN_WIDTH-1:0]   response_gen;
  logic                   response_usable;
  logic [TABLE_DEPTH-1:0] response_hit;
  logic [TABLE_DEPTH-1:0] response_answer;
  logic [TABLE_DEPTH-1:0] response_resend;
  logic [TABLE_DEPTH-1:0] response_data_take;
  logic [15:0]            response_pe_onehot;
  logic                   response_data_refused;

  assign response_index     = response_tid[INDEX_WIDTH-1:0];
  assign response_gen       = response_tid[7:INDEX_WIDTH];
  assign response_usable    = response_valid & core_ready & (response_type != RSP_ERROR);
  assign response_pe_onehot = 16'd1 << response_pe;

  always_comb begin
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      response_hit[e]       = response_usable & (response_index == INDEX_WIDTH'(e)) & (response_gen == entry_gen[e]) & entry_valid[e] & pending[e][response_pe] & (~joined[e] | recall_in_flight[e]);
      response_answer[e]    = response_hit[e] & (response_type != RSP_RETRY);
      response_resend[e]    = response_hit[e] & (response_type == RSP_RETRY);
      response_data_take[e] = response_hit[e] & (response_type == RSP_DATA_ONLY) & (entry_int_type[e] != INT_DKILL_SHARER) & ~data_write[e] & ~joined[e];
    end
  end

  assign response_data_refused = (|(response_hit & ~joined)) & (response_type == RSP_DATA_ONLY) & ~(|response_data_take);
  assign response_stale        = response_valid & (response_type != RSP_ERROR) & ~(|response_hit);
  assign response_protocol     = (response_valid & (response_type == RSP_ERROR)) | response_data_refused;
  assign response_release      = response_valid & response_has_data & ~(|response_data_take);

  // --------------------------------------------------------------------------
  // Derived entry conditions
  // --------------------------------------------------------------------------
  logic [TABLE_DEPTH-1:0] answered;
  logic [TABLE_DEPTH-1:0] writes_clear;
  logic [TABLE_DEPTH-1:0] memory_ready;
  logic [TABLE_DEPTH-1:0] complete;
  logic [TABLE_DEPTH-1:0] answer_finished;

  // A recall waits on its owner alone, so a joined castout answers the whole
  // of pending and entry_to_send. Both are masked by joined instead of being
  // cleared, which keeps the join off their load enables. If the recall had
  // already been pushed, the entry still sends its response and the joined
  // DONE, but stays open until the owner answers that recall. Otherwise the
  // recall could reach the owner after the line had been granted to it again
  // in a new entry, and its answer would give the line up unrecorded.
  always_comb begin
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      answered[e]        = (pending[e] == 16'd0) | joined[e];
      writes_clear[e]    = ~data_write[e] & ~join_write[e] & (writes_out[e] == 2'd0);
      castout_wait[e]    = owner_gave_up[e] & ~joined[e];
      memory_ready[e]    = entry_valid[e] & ~spare[e] & work[e] & answered[e] & writes_clear[e] & ~castout_wait[e];
      complete[e]        = memory_ready[e] & (~need_read[e] | read_finished[e]) & (~need_inval[e] | inval_finished[e]);
      answer_finished[e] = answer_sent[e] | (answer[e] == ANSWER_NONE);
      entry_finished[e]  = complete[e] & answer_finished[e] & (~joined[e] | join_done[e]);
      entry_free[e]      = entry_finished[e] & ~recall_in_flight[e];

      read_request[e]  = memory_ready[e] & need_read[e] & ~read_issued[e];
      inval_request[e] = entry_valid[e] & work[e] & need_inval[e] & ~inval_issued[e] & (~need_read[e] | read_finished[e]);
      write_request[e] = data_write[e] | join_write[e];
      done_ready[e]    = complete[e] & (answer[e] == ANSWER_DONE) & ~answer_sent[e];
      data_ready[e]    = complete[e] & (answer[e] == ANSWER_DATA) & ~answer_sent[e];
      join_ready[e]    = complete[e] & answer_finished[e] & joined[e] & ~join_done[e];
      int_request[e]   = entry_valid[e] & (entry_to_send[e] != 16'd0) & (~joined[e] | recall_in_flight[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  // Each reader hands in its one-hot pick and gets back only the fields that
  // it uses. The pick qualified by the reader's push or start strobe also
  // serves as its grant. The entry lines, the widest field, leave the table
  // through two ports only: one for the ACE-Lite master and one for the
  // response builder, each shared by that reader's two header streams, since
  // one line port per stream made the table's read wiring the largest route
  // demand of the layout.

  // Directory way locks and occupancy
  always_comb begin
    locked_way   = 4'b0000;
    open_entries = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      if (entry_valid[e] & entry_lock[e] & (entry_line[e][8:0] == lock_set)) begin
        locked_way[entry_lock_way[e]] = 1'b1;
      end
      open_entries = open_entries + 6'(entry_valid[e]);
    end
  end

  // ACE-Lite master
  always_comb begin
    master_line     = '0;
    write_pick_slot = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      master_line     = master_line     | (master_line_pick[e] ? entry_line[e][26:0] : 27'd0);
      write_pick_slot = write_pick_slot | (write_pick[e] ? (data_write[e] ? entry_data_slot[e] : entry_join_slot[e]) : 6'd0);
    end
  end

  assign read_grant  = ar_push ? (ar_pick & ~inval_request) : '0;
  assign inval_grant = ar_push ? (ar_pick & inval_request) : '0;
  assign write_grant = write_start ? write_pick : '0;

  // Response builder
  always_comb begin
    choice_pe   = '0;
    choice_tid  = '0;
    header_line = '0;
    int_mask    = '0;
    int_type    = '0;
    int_sec_pe  = '0;
    int_gen     = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      choice_pe   = choice_pe   | (choice_entry[e] ? (choice_join ? entry_join_pe[e] : entry_pe[e]) : 4'd0);
      choice_tid  = choice_tid  | (choice_entry[e] ? (choice_join ? entry_join_tid[e] : entry_tid[e]) : 8'd0);
      header_line = header_line | (header_line_pick[e] ? entry_line[e] : 29'd0);
      int_mask    = int_mask    | ((int_entry[e] & (~joined[e] | recall_in_flight[e])) ? entry_to_send[e] : 16'd0);
      int_type    = int_type    | (int_entry[e] ? entry_int_type[e] : 2'd0);
      int_sec_pe  = int_sec_pe  | (int_entry[e] ? entry_pe[e] : 4'd0);
      int_gen     = int_gen     | (int_entry[e] ? entry_gen[e] : GEN_WIDTH'(0));
    end
  end

  // A RETRY choice holds no entry, so its push marks nothing sent.
  assign response_sent = (rsp_push & ~choice_join) ? choice_entry : '0;
  assign join_sent     = (rsp_push & choice_join) ? choice_entry : '0;
  assign int_sent      = int_push ? int_entry : '0;

  // Completions by entry number
  // Write IDs are compared on all six bits, so that an ID of 32 or more
  // never aliases an entry.
  always_comb begin
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      read_done[e]  = read_done_valid & (read_done_entry == INDEX_WIDTH'(e));
      inval_done[e] = inval_done_valid & (inval_done_entry == INDEX_WIDTH'(e));
      write_done[e] = write_done_valid & (write_done_id == 6'(e));
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic        request_intervention_read;
  logic        request_intervention_inval;
  logic [1:0]  request_answer;

  assign request_intervention_read  = ~request_home & (request_op != OP_DKILL_SHARER);
  assign request_intervention_inval = (request_op == OP_READ_TO_OWN_OWNER) | (request_op == OP_DKILL_SHARER);
  assign request_answer             = request_home ? ANSWER_NONE : ((request_op == OP_DKILL_SHARER) ? ANSWER_DONE : ANSWER_DATA);

  for (genvar e = 0; e < TABLE_DEPTH; e++) begin : g_entry

    // Payload, loaded only when the entry is taken
    logic                 payload_load;
    logic                 payload_clock;
    logic [28:0]          line_q;
    logic [3:0]           pe_q;
    logic [7:0]           tid_q;
    logic [GEN_WIDTH-1:0] gen_q;

    assign payload_load = load_entry[e] | load_spare[e] | (c_spare_select[e] & c_fill & ~c_retry);

    cgw_clock_gate u_payload_gate (
      .clk     (clk),
      .enable  (payload_load),
      .scan_en (scan_en),
      .gclk    (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      if (c_spare_select[e]) begin
        line_q <= c_victim_line;
        pe_q   <= cfg_home_pe;
      end else begin
        line_q <= request_line;
        pe_q   <= request_pe;
        tid_q  <= request_tid;
        gen_q  <= gen_q + GEN_WIDTH'(1);
      end
    end

    assign entry_line[e] = line_q;
    assign entry_pe[e]   = pe_q;
    assign entry_tid[e]  = tid_q;
    assign entry_gen[e]  = gen_q;

    // Life and progress flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[e]    <= 1'b0;
        spare[e]          <= 1'b0;
        work[e]           <= 1'b0;
        recall[e]         <= 1'b0;
        need_read[e]      <= 1'b0;
        read_issued[e]    <= 1'b0;
        read_finished[e]  <= 1'b0;
        need_inval[e]     <= 1'b0;
        inval_issued[e]   <= 1'b0;
        inval_finished[e] <= 1'b0;
        answer[e]         <= ANSWER_NONE;
        answer_sent[e]    <= 1'b0;
        entry_lock[e]     <= 1'b0;
      end else if (load_entry[e] | load_spare[e]) begin
        entry_valid[e]    <= m_accept;
        spare[e]          <= load_spare[e];
        work[e]           <= ~request_home & ~load_spare[e];
        recall[e]         <= 1'b0;
        need_read[e]      <= request_intervention_read & ~load_spare[e];
        read_issued[e]    <= 1'b0;
        read_finished[e]  <= 1'b0;
        need_inval[e]     <= request_intervention_inval & ~load_spare[e];
        inval_issued[e]   <= 1'b0;
        inval_finished[e] <= 1'b0;
        answer[e]         <= load_spare[e] ? ANSWER_NONE : request_answer;
        answer_sent[e]    <= 1'b0;
        entry_lock[e]     <= 1'b0;
      end else if (c_entry_select[e]) begin
        entry_valid[e]    <= ~c_retry;
        work[e]           <= 1'b1;
        recall[e]         <= c_recall;
        need_read[e]      <= c_need_read;
        answer[e]         <= c_response;
        entry_lock[e]     <= c_lock;
      end else if (c_spare_select[e]) begin
        entry_valid[e]    <= c_fill & ~c_retry;
        spare[e]          <= 1'b0;
        work[e]           <= 1'b1;
        recall[e]         <= c_victim_recall;
        answer[e]         <= ANSWER_NONE;
      end else begin
        if (entry_free[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (read_grant[e]) begin
          read_issued[e] <= 1'b1;
        end
        if (read_done[e]) begin
          read_finished[e] <= 1'b1;
        end
        if (inval_grant[e]) begin
          inval_issued[e] <= 1'b1;
        end
        if (inval_done[e]) begin
          inval_finished[e] <= 1'b1;
        end
        if (response_sent[e]) begin
          answer_sent[e] <= 1'b1;
        end
      end
    end

    // Fields written by stage C
    always_ff @(posedge clk) begin
      if (c_entry_select[e]) begin
        entry_int_type[e] <= c_int_type;
        recall_pe[e]      <= c_owner;
        entry_lock_way[e] <= c_lock_way;
      end else if (c_spare_select[e]) begin
        entry_int_type[e] <= c_victim_int_type;
        recall_pe[e]      <= c_victim_owner;
      end
    end

    // Interventions owed and to send
    logic [15:0] to_send_next;

    always_comb begin
      to_send_next = entry_to_send[e];
      if (int_sent[e]) begin
        to_send_next = to_send_next & ~int_sent_pe;
      end
      if (response_resend[e]) begin
        to_send_next = to_send_next | response_pe_onehot;
      end
      if (response_answer[e]) begin
        to_send_next = to_send_next & ~response_pe_onehot;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[e]       <= '0;
        entry_to_send[e] <= '0;
      end else if (load_entry[e] | load_spare[e]) begin
        pending[e]       <= '0;
        entry_to_send[e] <= '0;
      end else if (c_entry_select[e]) begin
        pending[e]       <= c_retry ? 16'd0 : c_pending;
        entry_to_send[e] <= c_retry ? 16'd0 : c_pending;
      end else if (c_spare_select[e]) begin
        pending[e]       <= c_fill ? c_victim_pending : 16'd0;
        entry_to_send[e] <= c_fill ? c_victim_pending : 16'd0;
      end else begin
        if (response_answer[e]) begin
          pending[e] <= pending[e] & ~response_pe_onehot;
        end
        entry_to_send[e] <= to_send_next;
      end
    end

    // Local memory writes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_write[e]       <= 1'b0;
        owner_gave_up[e]    <= 1'b0;
        joined[e]           <= 1'b0;
        join_write[e]       <= 1'b0;
        join_done[e]        <= 1'b0;
        recall_sent[e]      <= 1'b0;
        recall_in_flight[e] <= 1'b0;
        writes_out[e]       <= 2'd0;
      end else if (load_entry[e] | load_spare[e]) begin
        data_write[e]       <= 1'b0;
        owner_gave_up[e]    <= 1'b0;
        joined[e]           <= 1'b0;
        join_write[e]       <= 1'b0;
        join_done[e]        <= 1'b0;
        recall_sent[e]      <= 1'b0;
        recall_in_flight[e] <= 1'b0;
        writes_out[e]       <= 2'd0;
      end else begin
        // A recall answered DONE means the owner's castout is still on its
        // way in the request class. The entry then holds the line until that
        // castout joins and supplies the data.
        if (response_answer[e] & recall[e] & (response_type == RSP_DONE)) begin
          owner_gave_up[e] <= 1'b1;
        end
        // The owner's answer taken before a join holds older data than its
        // castout, so it is written first and memory ends with the castout.
        if (c_entry_select[e]) begin
          data_write[e] <= c_write & ~c_retry;
        end else if (response_data_take[e]) begin
          data_write[e] <= 1'b1;
        end else if (write_grant[e]) begin
          data_write[e] <= 1'b0;
        end
        if (join_entry[e]) begin
          joined[e]     <= 1'b1;
          join_write[e] <= 1'b1;
        end else if (write_grant[e] & ~data_write[e]) begin
          join_write[e] <= 1'b0;
        end
        if (join_sent[e]) begin
          join_done[e] <= 1'b1;
        end
        // Any push of the recall counts, including one in the join cycle.
        // The owner's answer is then taken without its data, which is older
        // than the castout's.
        if (int_sent[e]) begin
          recall_sent[e] <= 1'b1;
        end
        if (response_answer[e]) begin
          recall_in_flight[e] <= 1'b0;
        end else if (join_entry[e]) begin
          recall_in_flight[e] <= (|pending[e]) & (recall_sent[e] | int_sent[e]);
        end
        if (write_grant[e] & ~write_done[e]) begin
          writes_out[e] <= writes_out[e] + 2'd1;
        end else if (write_done[e] & ~write_grant[e]) begin
          writes_out[e] <= writes_out[e] - 2'd1;
        end
      end
    end

    // Granule slots and joined castout
    always_ff @(posedge clk) begin
      if (load_entry[e]) begin
        entry_data_slot[e] <= request_slot;
      end else if (response_data_take[e]) begin
        entry_data_slot[e] <= response_slot;
      end
      if (join_entry[e]) begin
        entry_join_pe[e]   <= request_pe;
        entry_join_tid[e]  <= request_tid;
        entry_join_slot[e] <= request_slot;
      end
    end

  end

endmodule
