// ----------------------------------------------------------------------------
// cgw_ace_master.sv : ACE-Lite channels and granule movement
// ----------------------------------------------------------------------------

module cgw_ace_master #(
  parameter int TABLE_DEPTH = 32,
  parameter int INDEX_WIDTH = $clog2(TABLE_DEPTH)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // table work and completions
  input  logic [TABLE_DEPTH-1:0]          read_request,
  input  logic [TABLE_DEPTH-1:0]          inval_request,
  input  logic [TABLE_DEPTH-1:0]          write_request,
  output logic                            read_done_valid,
  output logic [INDEX_WIDTH-1:0]          read_done_entry,
  output logic                            inval_done_valid,
  output logic [INDEX_WIDTH-1:0]          inval_done_entry,
  output logic                            write_done_valid,
  output logic [5:0]                      write_done_id,

  // table read ports
  output logic [TABLE_DEPTH-1:0]          ar_pick,
  output logic                            ar_push,
  output logic [TABLE_DEPTH-1:0]          write_pick,
  output logic                            write_start,
  input  logic [5:0]                      write_pick_slot,
  output logic [TABLE_DEPTH-1:0]          master_line_pick,
  input  logic [26:0]                     master_line,

  // granule order for DATA_ONLY responses
  output logic                            data_head_valid,
  output logic [INDEX_WIDTH-1:0]          data_head_entry,
  input  logic                            data_head_pop,

  // granule slot releases
  input  logic                            release_request_valid,
  input  logic [5:0]                      release_request_slot,
  input  logic                            release_stage_c_valid,
  input  logic [5:0]                      release_stage_c_slot,
  input  logic                            release_response_valid,
  input  logic [5:0]                      release_response_slot,
  output logic                            protocol_error,

  // inbound data buffer
  output logic                            in_buf_read,
  output logic [5:0]                      in_buf_read_slot,
  output logic [1:0]                      in_buf_read_beat,
  input  logic [63:0]                     in_buf_read_data,
  output logic                            in_buf_release,
  output logic [5:0]                      in_buf_release_slot,

  // outbound data buffer
  output logic                            out_buf_write,
  output logic [1:0]                      out_buf_write_beat,
  output logic [63:0]                     out_buf_write_data,
  input  logic [6:0]                      out_buf_free,

  // ACE-Lite
  output logic                            ace_arvalid,
  input  logic                            ace_arready,
  output logic [31:0]                     ace_araddr,
  output logic [5:0]                      ace_arid,
  output logic [7:0]                      ace_arlen,
  output logic [3:0]                      ace_arsnoop,
  input  logic                            ace_rvalid,
  output logic                            ace_rready,
  input  logic [63:0]                     ace_rdata,
  input  logic [5:0]                      ace_rid,
  input  logic [1:0]                      ace_rresp,
  input  logic                            ace_rlast,
  output logic                            ace_awvalid,
  input  logic                            ace_awready,
  output logic [31:0]                     ace_awaddr,
  output logic [5:0]                      ace_awid,
  output logic                            ace_wvalid,
  input  logic                            ace_wready,
  output logic [63:0]                     ace_wdata,
  output logic                            ace_wlast,
  input  logic                            ace_bvalid,
  output logic                            ace_bready,
  input  logic [5:0]                      ace_bid,
  input  logic [1:0]                      ace_bresp
);

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------
  localparam logic [5:0] READ_ONCE_ID      = 6'd32;
  localparam int         READ_QUEUE_DEPTH  = 8;
  localparam int         W_CREDITS         = 6;

  // A granule is counted neither as uncommitted nor in out_buf_free for a few
  // cycles around its commit, so four slots are kept in hand.
  localparam logic [6:0] OUT_SLOT_MARGIN   = 7'd4;

  // --------------------------------------------------------------------------
  // Registered status inputs
  // --------------------------------------------------------------------------
  logic [6:0] out_buf_free_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_buf_free_q <= '0;
      ace_rready     <= 1'b0;
      ace_bready     <= 1'b0;
    end else begin
      out_buf_free_q <= out_buf_free;
      ace_rready     <= 1'b1;
      ace_bready     <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read order queue
  // --------------------------------------------------------------------------
  // ReadOnce data returns in issue order on one ID. The queue keeps the entry
  // of each read from issue, past its data, to its DATA_ONLY header.
  logic [INDEX_WIDTH-1:0] read_queue [READ_QUEUE_DEPTH];
  logic [3:0]             issue_pointer;
  logic [3:0]             data_pointer;
  logic [3:0]             response_pointer;
  logic [3:0]             reads_uncommitted;
  logic [3:0]             reads_held;
  logic                   read_space;
  logic                   read_issue;
  logic                   granule_end;

  assign reads_uncommitted = issue_pointer - data_pointer;
  assign reads_held        = issue_pointer - response_pointer;

  // Space is judged a cycle ahead, as if a ReadOnce issued in the current
  // cycle, to keep the pointer arithmetic out of the AR arbitration path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_space <= 1'b0;
    end else begin
      read_space <= (reads_held < 4'(READ_QUEUE_DEPTH - 1)) & ((7'(reads_uncommitted) + OUT_SLOT_MARGIN + 7'd1) <= out_buf_free_q);
    end
  end

  assign data_head_valid = response_pointer != data_pointer;
  assign data_head_entry = read_queue[response_pointer[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pointer    <= '0;
      data_pointer     <= '0;
      response_pointer <= '0;
    end else begin
      if (read_issue) begin
        issue_pointer <= issue_pointer + 4'd1;
      end
      if (granule_end) begin
        data_pointer <= data_pointer + 4'd1;
      end
      if (data_head_pop) begin
        response_pointer <= response_pointer + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // AR arbitration
  // --------------------------------------------------------------------------
  logic [TABLE_DEPTH-1:0] ar_candidate;
  logic [INDEX_WIDTH-1:0] ar_pick_index;
  logic                   ar_pick_valid;
  logic                   ar_pick_inval;
  logic                   ar_in_ready;

  assign ar_candidate = (read_space ? read_request : '0) | inval_request;

  always_comb begin
    ar_pick       = '0;
    ar_pick_index = '0;
    for (int e = TABLE_DEPTH - 1; e >= 0; e--) begin
      if (ar_candidate[e]) begin
        ar_pick       = '0;
        ar_pick[e]    = 1'b1;
        ar_pick_index = INDEX_WIDTH'(e);
      end
    end
  end

  assign ar_pick_valid = |ar_candidate;
  assign ar_pick_inval = |(ar_pick & inval_request);
  // AR and AW share the table's line port. A write start takes it, since a
  // write starts at most once per four-beat burst, and the AR push waits
  // that one cycle.
  assign ar_push       = ar_pick_valid & ar_in_ready & ~write_start;
  assign read_issue    = ar_push & ~ar_pick_inval;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_queue[issue_pointer[2:0]] <= ar_pick_index;
    end
  end

  // --------------------------------------------------------------------------
  // AR output stage
  // --------------------------------------------------------------------------
  // ace_arready only enables loads here; every AR output is a register.
  logic        ar_head_valid;
  logic        ar_tail_valid;
  logic [26:0] ar_tail_line;
  logic [5:0]  ar_tail_id;
  logic        ar_tail_inval;
  logic        ar_head_inval;
  logic [26:0] ar_head_line;
  logic [5:0]  ar_new_id;
  logic        ar_pop;
  logic        ar_head_load;

  assign ar_in_ready  = ~ar_tail_valid;
  assign ar_pop       = ar_head_valid & ace_arready;
  assign ar_head_load = ar_pop | ~ar_head_valid;
  assign ar_new_id    = ar_pick_inval ? 6'(ar_pick_index) : READ_ONCE_ID;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_head_valid <= 1'b0;
      ar_tail_valid <= 1'b0;
      ar_head_line  <= '0;
      ar_head_inval <= 1'b0;
      ace_arid      <= '0;
    end else begin
      if (ar_head_load) begin
        ar_head_valid <= ar_tail_valid | ar_push;
        ar_head_line  <= ar_tail_valid ? ar_tail_line : master_line;
        ar_head_inval <= ar_tail_valid ? ar_tail_inval : ar_pick_inval;
        ace_arid      <= ar_tail_valid ? ar_tail_id : ar_new_id;
      end
      if (ar_pop) begin
        ar_tail_valid <= 1'b0;
      end else if (ar_head_valid & ar_push) begin
        ar_tail_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_head_valid & ar_push) begin
      ar_tail_line  <= master_line;
      ar_tail_inval <= ar_pick_inval;
      ar_tail_id    <= ar_new_id;
    end
  end

  assign ace_arvalid = ar_head_valid;
  assign ace_araddr  = {ar_head_line, 5'b00000};
  assign ace_arlen   = {6'b000000, ~ar_head_inval, ~ar_head_inval};
  assign ace_arsnoop = {ar_head_inval, ar_head_inval, 1'b0, ar_head_inval};

  // --------------------------------------------------------------------------
  // R channel
  // --------------------------------------------------------------------------
  logic        r_valid_q;
  logic [63:0] r_data_q;
  logic [5:0]  r_id_q;
  logic [1:0]  r_resp_q;
  logic        r_last_q;
  logic        r_last_wrong;
  logic [1:0]  read_beat;
  logic        r_read_once;
  logic        r_make_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= ace_rvalid & ace_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (ace_rvalid) begin
      r_data_q <= ace_rdata;
      r_id_q   <= ace_rid;
      r_resp_q <= ace_rresp;
      r_last_q <= ace_rlast;
    end
  end

  assign r_read_once    = r_valid_q & (r_id_q == READ_ONCE_ID);
  assign r_make_invalid = r_valid_q & (r_id_q < 6'(TABLE_DEPTH));
  assign granule_end    = r_read_once & (read_beat == 2'd3);
  assign r_last_wrong   = (r_read_once & (r_last_q != (read_beat == 2'd3))) | (r_make_invalid & ~r_last_q);

  // Beats are counted, since every ReadOnce has four and every MakeInvalid
  // one; an ace_rlast that disagrees is reported as a protocol error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_beat          <= '0;
      out_buf_write      <= 1'b0;
      out_buf_write_beat <= '0;
      out_buf_write_data <= '0;
    end else begin
      out_buf_write <= r_read_once;
      if (r_read_once) begin
        read_beat          <= read_beat + 2'd1;
        out_buf_write_beat <= read_beat;
        out_buf_write_data <= r_data_q;
      end
    end
  end

  assign read_done_valid  = granule_end;
  assign read_done_entry  = read_queue[data_pointer[2:0]];
  assign inval_done_valid = r_make_invalid;
  assign inval_done_entry = r_id_q[INDEX_WIDTH-1:0];

  // --------------------------------------------------------------------------
  // B channel
  // --------------------------------------------------------------------------
  logic       b_valid_q;
  logic [5:0] b_id_q;
  logic [1:0] b_resp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= ace_bvalid & ace_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (ace_bvalid) begin
      b_id_q   <= ace_bid;
      b_resp_q <= ace_bresp;
    end
  end

  assign write_done_valid = b_valid_q;
  assign write_done_id    = b_id_q;

  assign protocol_error = (r_valid_q & (r_resp_q != 2'b00)) | r_last_wrong | (b_valid_q & (b_resp_q != 2'b00));

  // --------------------------------------------------------------------------
  // Write arbitration
  // --------------------------------------------------------------------------
  logic                   write_busy;
  logic [1:0]             write_beat;
  logic [5:0]             write_slot;
  logic [INDEX_WIDTH-1:0] write_pick_index;
  logic                   aw_in_ready;

  always_comb begin
    write_pick       = '0;
    write_pick_index = '0;
    for (int e = TABLE_DEPTH - 1; e >= 0; e--) begin
      if (write_request[e]) begin
        write_pick       = '0;
        write_pick[e]    = 1'b1;
        write_pick_index = INDEX_WIDTH'(e);
      end
    end
  end

  assign write_start = ~write_busy & (|write_request) & aw_in_ready;

  // The table's line port reads the write's entry in a start cycle and the
  // AR pick's entry otherwise.
  assign master_line_pick = write_start ? write_pick : ar_pick;

  // --------------------------------------------------------------------------
  // AW output stage
  // --------------------------------------------------------------------------
  logic        aw_head_valid;
  logic        aw_tail_valid;
  logic [26:0] aw_head_line;
  logic [26:0] aw_tail_line;
  logic [5:0]  aw_tail_id;
  logic        aw_pop;
  logic        aw_head_load;

  assign aw_in_ready  = ~aw_tail_valid;
  assign aw_pop       = aw_head_valid & ace_awready;
  assign aw_head_load = aw_pop | ~aw_head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_head_valid <= 1'b0;
      aw_tail_valid <= 1'b0;
      aw_head_line  <= '0;
      ace_awid      <= '0;
    end else begin
      if (aw_head_load) begin
        aw_head_valid <= aw_tail_valid | write_start;
        aw_head_line  <= aw_tail_valid ? aw_tail_line : master_line;
        ace_awid      <= aw_tail_valid ? aw_tail_id : 6'(write_pick_index);
      end
      if (aw_pop) begin
        aw_tail_valid <= 1'b0;
      end else if (aw_head_valid & write_start) begin
        aw_tail_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_head_valid & write_start) begin
      aw_tail_line <= master_line;
      aw_tail_id   <= 6'(write_pick_index);
    end
  end

  assign ace_awvalid = aw_head_valid;
  assign ace_awaddr  = {aw_head_line, 5'b00000};

  // --------------------------------------------------------------------------
  // Granule reads from the inbound buffer
  // --------------------------------------------------------------------------
  // Beats are read only against W credits, which count every beat between
  // its buffer read and its W transfer, so the landing queue never overflows.
  logic [2:0] w_credits_used;
  logic       beat_issue;
  logic       w_transfer;
  logic       read_pipe_1;
  logic       read_pipe_2;
  logic       read_pipe_last_0;
  logic       read_pipe_last_1;
  logic       read_pipe_last_2;
  logic [5:0] read_pipe_slot_0;
  logic [5:0] read_pipe_slot_1;
  logic [5:0] read_pipe_slot_2;
  logic       granule_release;

  assign beat_issue = write_busy & (w_credits_used < 3'(W_CREDITS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy       <= 1'b0;
      write_beat       <= '0;
      write_slot       <= '0;
      in_buf_read      <= 1'b0;
      in_buf_read_slot <= '0;
      in_buf_read_beat <= '0;
      read_pipe_last_0 <= 1'b0;
      w_credits_used   <= '0;
    end else begin
      if (write_start) begin
        write_busy <= 1'b1;
        write_beat <= 2'd0;
        write_slot <= write_pick_slot;
      end else if (beat_issue) begin
        write_beat <= write_beat + 2'd1;
        if (write_beat == 2'd3) begin
          write_busy <= 1'b0;
        end
      end
      in_buf_read <= beat_issue;
      if (beat_issue) begin
        in_buf_read_slot <= write_slot;
        in_buf_read_beat <= write_beat;
        read_pipe_last_0 <= write_beat == 2'd3;
      end
      if (beat_issue & ~w_transfer) begin
        w_credits_used <= w_credits_used + 3'd1;
      end else if (w_transfer & ~beat_issue) begin
        w_credits_used <= w_credits_used - 3'd1;
      end
    end
  end

  assign read_pipe_slot_0 = in_buf_read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_1      <= 1'b0;
      read_pipe_2      <= 1'b0;
      read_pipe_last_1 <= 1'b0;
      read_pipe_last_2 <= 1'b0;
      read_pipe_slot_1 <= '0;
      read_pipe_slot_2 <= '0;
    end else begin
      read_pipe_1      <= in_buf_read;
      read_pipe_2      <= read_pipe_1;
      read_pipe_last_1 <= in_buf_read & read_pipe_last_0;
      read_pipe_last_2 <= read_pipe_last_1;
      read_pipe_slot_1 <= read_pipe_slot_0;
      read_pipe_slot_2 <= read_pipe_slot_1;
    end
  end

  assign granule_release = read_pipe_2 & read_pipe_last_2;

  // --------------------------------------------------------------------------
  // Landing queue
  // --------------------------------------------------------------------------
  logic [64:0] landing [4];
  logic [1:0]  landing_write_pointer;
  logic [1:0]  landing_read_pointer;
  logic [2:0]  landing_count;
  logic        landing_pop;
  logic        w_in_ready;

  assign landing_pop = (landing_count != 3'd0) & w_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing_write_pointer <= '0;
      landing_read_pointer  <= '0;
      landing_count         <= '0;
    end else begin
      if (read_pipe_2) begin
        landing_write_pointer <= landing_write_pointer + 2'd1;
      end
      if (landing_pop) begin
        landing_read_pointer <= landing_read_pointer + 2'd1;
      end
      if (read_pipe_2 & ~landing_pop) begin
        landing_count <= landing_count + 3'd1;
      end else if (landing_pop & ~read_pipe_2) begin
        landing_count <= landing_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe_2) begin
      landing[landing_write_pointer] <= {read_pipe_last_2, in_buf_read_data};
    end
  end

  // --------------------------------------------------------------------------
  // W output stage
  // --------------------------------------------------------------------------
  logic        w_head_valid;
  logic        w_tail_valid;
  logic [64:0] w_head;
  logic [64:0] w_tail;
  logic        w_head_load;

  assign w_in_ready  = ~w_tail_valid;
  assign w_transfer  = w_head_valid & ace_wready;
  assign w_head_load = w_transfer | ~w_head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_head_valid <= 1'b0;
      w_tail_valid <= 1'b0;
      w_head       <= '0;
    end else begin
      if (w_head_load) begin
        w_head_valid <= w_tail_valid | landing_pop;
      end
      // An empty landing queue holds no known beat, and ace_wlast must stay known.
      if (w_head_load & (w_tail_valid | landing_pop)) begin
        w_head <= w_tail_valid ? w_tail : landing[landing_read_pointer];
      end
      if (w_transfer) begin
        w_tail_valid <= 1'b0;
      end else if (w_head_valid & landing_pop) begin
        w_tail_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_head_valid & landing_pop) begin
      w_tail <= landing[landing_read_pointer];
    end
  end

  assign ace_wvalid = w_head_valid;
  assign ace_wdata  = w_head[63:0];
  assign ace_wlast  = w_head[64];

  // --------------------------------------------------------------------------
  // Granule slot release
  // --------------------------------------------------------------------------
  // Up to four sources may free a slot in one cycle and the buffer takes one
  // release per cycle, so each slot to free is marked and sent in turn.
  logic [63:0] release_mark;
  logic [63:0] release_set;
  logic [63:0] release_pick;
  logic [5:0]  release_pick_slot;
  logic        release_request_valid_q;
  logic [5:0]  release_request_slot_q;
  logic        release_stage_c_valid_q;
  logic [5:0]  release_stage_c_slot_q;
  logic        release_response_valid_q;
  logic [5:0]  release_response_slot_q;

  // The releases from stage M, stage C and the response match are registered
  // before the slot decode to keep their logic off the marks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_request_valid_q  <= 1'b0;
      release_stage_c_valid_q  <= 1'b0;
      release_response_valid_q <= 1'b0;
    end else begin
      release_request_valid_q  <= release_request_valid;
      release_stage_c_valid_q  <= release_stage_c_valid;
      release_response_valid_q <= release_response_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_request_slot_q  <= release_request_slot;
    release_stage_c_slot_q  <= release_stage_c_slot;
    release_response_slot_q <= release_response_slot;
  end

  always_comb begin
    release_set = '0;
    if (release_request_valid_q) begin
      release_set[release_request_slot_q] = 1'b1;
    end
    if (release_stage_c_valid_q) begin
      release_set[release_stage_c_slot_q] = 1'b1;
    end
    if (release_response_valid_q) begin
      release_set[release_response_slot_q] = 1'b1;
    end
    if (granule_release) begin
      release_set[read_pipe_slot_2] = 1'b1;
    end
  end

  always_comb begin
    release_pick      = '0;
    release_pick_slot = '0;
    for (int s = 63; s >= 0; s--) begin
      if (release_mark[s]) begin
        release_pick      = '0;
        release_pick[s]   = 1'b1;
        release_pick_slot = 6'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_mark        <= '0;
      in_buf_release      <= 1'b0;
      in_buf_release_slot <= '0;
    end else begin
      release_mark        <= (release_mark & ~release_pick) | release_set;
      in_buf_release      <= |release_mark;
      in_buf_release_slot <= release_pick_slot;
    end
  end

endmodule
