// ----------------------------------------------------------------------------
// cgw_core.sv : core clock coherence engine
// ----------------------------------------------------------------------------

module cgw_core #(
  parameter int TABLE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration and events
  input  logic [3:0]  cfg_home_pe,
  input  logic [6:0]  cfg_window_base,
  input  logic [15:0] cfg_resp_timeout,
  input  logic        cfg_inject_parity,
  output logic        ev_request,
  output logic        ev_retry,
  output logic        ev_stale,
  output logic        ev_parity,
  output logic        ev_protocol,
  output logic [5:0]  occupancy,

  // inbound request lane
  input  logic        in_req_valid,
  input  logic [63:0] in_req_header,
  input  logic        in_req_has_data,
  input  logic [5:0]  in_req_slot,
  output logic        in_req_pop,
  output logic        in_req_skip,
  output logic        in_req_rewind,
  output logic        in_req_released,

  // inbound response lane
  input  logic        in_rsp_valid,
  input  logic [63:0] in_rsp_header,
  input  logic        in_rsp_has_data,
  input  logic [5:0]  in_rsp_slot,
  output logic        in_rsp_pop,

  // inbound data buffer
  output logic        in_buf_read,
  output logic [5:0]  in_buf_read_slot,
  output logic [1:0]  in_buf_read_beat,
  input  logic [63:0] in_buf_read_data,
  output logic        in_buf_release,
  output logic [5:0]  in_buf_release_slot,

  // outbound response lane
  output logic        out_rsp_push,
  output logic [63:0] out_rsp_header,
  output logic        out_rsp_has_data,
  input  logic        out_rsp_ready,

  // outbound intervention lane
  output logic        out_int_push,
  output logic [63:0] out_int_header,
  input  logic        out_int_ready,

  // outbound data buffer
  output logic        out_buf_write,
  output logic [1:0]  out_buf_write_beat,
  output logic [63:0] out_buf_write_data,
  input  logic [6:0]  out_buf_free,

  // ACE-Lite master
  output logic        ace_arvalid,
  input  logic        ace_arready,
  output logic [31:0] ace_araddr,
  output logic [5:0]  ace_arid,
  output logic [7:0]  ace_arlen,
  output logic [3:0]  ace_arsnoop,
  input  logic        ace_rvalid,
  output logic        ace_rready,
  input  logic [63:0] ace_rdata,
  input  logic [5:0]  ace_rid,
  input  logic [1:0]  ace_rresp,
  input  logic        ace_rlast,
  output logic        ace_awvalid,
  input  logic        ace_awready,
  output logic [31:0] ace_awaddr,
  output logic [5:0]  ace_awid,
  output logic        ace_wvalid,
  input  logic        ace_wready,
  output logic [63:0] ace_wdata,
  output logic        ace_wlast,
  input  logic        ace_bvalid,
  output logic        ace_bready,
  input  logic [5:0]  ace_bid,
  input  logic [1:0]  ace_bresp
);

  // Entry numbers stay five bits wide at every depth up to 32, because the
  // transaction ID and the ACE-Lite IDs carry them in fixed fields.
  localparam int INDEX_WIDTH = 5;
  localparam int GEN_WIDTH   = 3;
  localparam int RETRY_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Configuration copy
  // --------------------------------------------------------------------------
  logic [3:0]  home_pe;
  logic [6:0]  window_base;
  logic [15:0] resp_timeout;
  logic        inject_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      home_pe       <= '0;
      window_base   <= '0;
      resp_timeout  <= 16'h0400;
      inject_parity <= 1'b0;
    end else begin
      home_pe       <= cfg_home_pe;
      window_base   <= cfg_window_base;
      resp_timeout  <= cfg_resp_timeout;
      inject_parity <= cfg_inject_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Read and write slots, start-up hold
  // --------------------------------------------------------------------------
  // Requests wait for the directory walk and for RESP_TIMEOUT cycles after
  // reset, so every answer to an intervention sent before the reset has
  // arrived and been dropped as stale first.
  logic        running;
  logic        slot_read;
  logic        walk_done;
  logic [15:0] hold_count;
  logic        hold_over;
  logic        core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      slot_read  <= 1'b0;
      hold_count <= '0;
      hold_over  <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      running   <= 1'b1;
      slot_read <= ~slot_read;
      if (!hold_over) begin
        hold_count <= hold_count + 16'd1;
      end
      hold_over  <= hold_over | (hold_count >= resp_timeout);
      core_ready <= walk_done & hold_over;
    end
  end

  // --------------------------------------------------------------------------
  // Unit connections
  // --------------------------------------------------------------------------
  logic                    request_valid;
  logic [3:0]              request_op;
  logic                    request_error;
  logic [3:0]              request_pe;
  logic [7:0]              request_tid;
  logic [28:0]             request_line;
  logic                    request_has_data;
  logic [5:0]              request_slot;
  logic                    request_retry;
  logic                    request_retry_fire;
  logic                    granule_release;
  logic                    response_valid;
  logic [1:0]              response_type;
  logic [3:0]              response_pe;
  logic [7:0]              response_tid;
  logic                    response_has_data;
  logic [5:0]              response_slot;

  logic                    m_fire;
  logic                    m_error;
  logic                    m_retry;
  logic                    m_home;
  logic                    m_other;
  logic                    m_join;
  logic                    m_release;
  logic [INDEX_WIDTH-1:0]  m_entry;
  logic [INDEX_WIDTH-1:0]  m_spare;
  logic                    m_spare_valid;

  logic                    c_valid;
  logic                    c_retry;
  logic [INDEX_WIDTH-1:0]  c_entry;
  logic                    c_spare_valid;
  logic [INDEX_WIDTH-1:0]  c_spare;
  logic [15:0]             c_pending;
  logic [1:0]              c_int_type;
  logic                    c_recall;
  logic [3:0]              c_owner;
  logic                    c_need_read;
  logic [1:0]              c_response;
  logic                    c_write;
  logic                    c_lock;
  logic [1:0]              c_lock_way;
  logic                    c_fill;
  logic [28:0]             c_victim_line;
  logic [15:0]             c_victim_pending;
  logic [1:0]              c_victim_int_type;
  logic                    c_victim_recall;
  logic [3:0]              c_victim_owner;
  logic [3:0]              c_request_pe;
  logic [7:0]              c_request_tid;
  logic [28:0]             c_request_line;
  logic                    c_release;
  logic [5:0]              c_release_slot;
  logic                    c_parity_error;
  logic                    c_protocol_error;

  logic                    response_stale;
  logic                    response_protocol;
  logic                    response_release;
  logic                    ace_protocol_error;

  logic [TABLE_DEPTH-1:0]  read_request;
  logic [TABLE_DEPTH-1:0]  inval_request;
  logic [TABLE_DEPTH-1:0]  write_request;
  logic [TABLE_DEPTH-1:0]  done_ready;
  logic [TABLE_DEPTH-1:0]  data_ready;
  logic [TABLE_DEPTH-1:0]  join_ready;
  logic [TABLE_DEPTH-1:0]  int_request;
  logic                    read_done_valid;
  logic [INDEX_WIDTH-1:0]  read_done_entry;
  logic                    inval_done_valid;
  logic [INDEX_WIDTH-1:0]  inval_done_entry;
  logic                    write_done_valid;
  logic [5:0]              write_done_id;

  logic [8:0]              lock_set;
  logic [3:0]              locked_way;
  logic [5:0]              open_entries;
  logic [TABLE_DEPTH-1:0]  ar_pick;
  logic                    ar_push;
  logic [TABLE_DEPTH-1:0]  write_pick;
  logic                    write_start;
  logic [5:0]              write_pick_slot;
  logic [TABLE_DEPTH-1:0]  master_line_pick;
  logic [26:0]             master_line;
  logic [TABLE_DEPTH-1:0]  choice_entry;
  logic                    choice_join;
  logic                    rsp_push;
  logic [3:0]              choice_pe;
  logic [7:0]              choice_tid;
  logic [TABLE_DEPTH-1:0]  int_entry;
  logic                    int_push;
  logic [15:0]             int_sent_pe;
  logic [15:0]             int_mask;
  logic [1:0]              int_type;
  logic [3:0]              int_sec_pe;
  logic [GEN_WIDTH-1:0]    int_gen;
  logic [TABLE_DEPTH-1:0]  header_line_pick;
  logic [28:0]             header_line;

  logic                    data_head_valid;
  logic [INDEX_WIDTH-1:0]  data_head_entry;
  logic                    data_head_pop;
  logic [2:0]              retry_count;
  logic                    retry_sent;

  // --------------------------------------------------------------------------
  // Pop reservation
  // --------------------------------------------------------------------------
  // A header is popped only while the RETRY queue can hold an answer for it
  // and for every request still between decode and stage C. Pops happen in
  // write slots only, so stage M always follows the pop by one cycle and the
  // directory write lands on the fifth edge after the pop. Without that room
  // the decoder releases the granules of the requests with data waiting in
  // the lane instead, and answers them RETRY once they are popped.
  logic       home_stage1;
  logic       home_stage2;
  logic [2:0] retry_claims;
  logic       retry_room;

  // The room is judged on the claims of the cycle before the write slot to
  // keep the sum off the pop. No header is popped in that cycle, so each of
  // its claims either stays, moves into the RETRY queue or leaves, and the
  // claims in the write slot are never more.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      home_stage1 <= 1'b0;
      home_stage2 <= 1'b0;
      retry_room  <= 1'b0;
    end else begin
      home_stage1 <= m_home;
      home_stage2 <= home_stage1;
      retry_room  <= retry_claims < 3'(RETRY_DEPTH);
    end
  end

  assign retry_claims = retry_count + {2'b00, request_valid | request_retry} + {2'b00, home_stage1} + {2'b00, home_stage2};

  // --------------------------------------------------------------------------
  // Decoder
  // --------------------------------------------------------------------------
  cgw_decoder u_decoder (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_req_valid       (in_req_valid),
    .in_req_header      (in_req_header),
    .in_req_has_data    (in_req_has_data),
    .in_req_slot        (in_req_slot),
    .in_req_pop         (in_req_pop),
    .in_req_skip        (in_req_skip),
    .in_req_rewind      (in_req_rewind),
    .in_req_released    (in_req_released),
    .in_rsp_valid       (in_rsp_valid),
    .in_rsp_header      (in_rsp_header),
    .in_rsp_has_data    (in_rsp_has_data),
    .in_rsp_slot        (in_rsp_slot),
    .in_rsp_pop         (in_rsp_pop),
    .pop_slot           (core_ready & ~slot_read),
    .fire_slot          (core_ready & slot_read),
    .response_room      (retry_room),
    .request_take       (m_fire),
    .response_allow     (running),
    .granule_release    (granule_release),
    .request_valid      (request_valid),
    .request_retry      (request_retry),
    .request_retry_fire (request_retry_fire),
    .request_op         (request_op),
    .request_error      (request_error),
    .request_pe         (request_pe),
    .request_tid        (request_tid),
    .request_line       (request_line),
    .request_has_data   (request_has_data),
    .request_slot       (request_slot),
    .response_valid     (response_valid),
    .response_type      (response_type),
    .response_pe        (response_pe),
    .response_tid       (response_tid),
    .response_has_data  (response_has_data),
    .response_slot      (response_slot)
  );

  // --------------------------------------------------------------------------
  // Transaction table
  // --------------------------------------------------------------------------
  cgw_txn_table #(
    .TABLE_DEPTH (TABLE_DEPTH),
    .INDEX_WIDTH (INDEX_WIDTH),
    .GEN_WIDTH   (GEN_WIDTH)
  ) u_txn_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_home_pe        (home_pe),
    .cfg_window_base    (window_base),
    .core_ready         (core_ready),
    .slot_read          (slot_read),
    .request_valid      (request_valid),
    .request_op         (request_op),
    .request_error      (request_error),
    .request_pe         (request_pe),
    .request_tid        (request_tid),
    .request_line       (request_line),
    .request_has_data   (request_has_data),
    .request_slot       (request_slot),
    .m_fire             (m_fire),
    .m_error            (m_error),
    .m_retry            (m_retry),
    .m_home             (m_home),
    .m_other            (m_other),
    .m_join             (m_join),
    .m_release          (m_release),
    .m_entry            (m_entry),
    .m_spare            (m_spare),
    .m_spare_valid      (m_spare_valid),
    .c_valid            (c_valid),
    .c_retry            (c_retry),
    .c_entry            (c_entry),
    .c_spare_valid      (c_spare_valid),
    .c_spare            (c_spare),
    .c_pending          (c_pending),
    .c_int_type         (c_int_type),
    .c_recall           (c_recall),
    .c_owner            (c_owner),
    .c_need_read        (c_need_read),
    .c_response         (c_response),
    .c_write            (c_write),
    .c_lock             (c_lock),
    .c_lock_way         (c_lock_way),
    .c_fill             (c_fill),
    .c_victim_line      (c_victim_line),
    .c_victim_pending   (c_victim_pending),
    .c_victim_int_type  (c_victim_int_type),
    .c_victim_recall    (c_victim_recall),
    .c_victim_owner     (c_victim_owner),
    .response_valid     (response_valid),
    .response_type      (response_type),
    .response_pe        (response_pe),
    .response_tid       (response_tid),
    .response_has_data  (response_has_data),
    .response_slot      (response_slot),
    .response_stale     (response_stale),
    .response_protocol  (response_protocol),
    .response_release   (response_release),
    .read_request       (read_request),
    .inval_request      (inval_request),
    .write_request      (write_request),
    .done_ready         (done_ready),
    .data_ready         (data_ready),
    .join_ready         (join_ready),
    .int_request        (int_request),
    .read_done_valid    (read_done_valid),
    .read_done_entry    (read_done_entry),
    .inval_done_valid   (inval_done_valid),
    .inval_done_entry   (inval_done_entry),
    .write_done_valid   (write_done_valid),
    .write_done_id      (write_done_id),
    .lock_set           (lock_set),
    .locked_way         (locked_way),
    .open_entries       (open_entries),
    .ar_pick            (ar_pick),
    .ar_push            (ar_push),
    .write_pick         (write_pick),
    .write_start        (write_start),
    .write_pick_slot    (write_pick_slot),
    .master_line_pick   (master_line_pick),
    .master_line        (master_line),
    .choice_entry       (choice_entry),
    .choice_join        (choice_join),
    .rsp_push           (rsp_push),
    .choice_pe          (choice_pe),
    .choice_tid         (choice_tid),
    .int_entry          (int_entry),
    .int_push           (int_push),
    .int_sent_pe        (int_sent_pe),
    .int_mask           (int_mask),
    .int_type           (int_type),
    .int_sec_pe         (int_sec_pe),
    .int_gen            (int_gen),
    .header_line_pick   (header_line_pick),
    .header_line        (header_line)
  );

  // --------------------------------------------------------------------------
  // Directory pipeline
  // --------------------------------------------------------------------------
  cgw_dir_pipe #(
    .TABLE_DEPTH (TABLE_DEPTH),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_dir_pipe (
    .clk                (clk),
    .rst_n              (rst_n),
    .inject_parity      (inject_parity),
    .slot_read          (slot_read),
    .core_ready         (core_ready),
    .walk_done          (walk_done),
    .request_valid      (request_valid),
    .request_op         (request_op),
    .request_pe         (request_pe),
    .request_tid        (request_tid),
    .request_line       (request_line),
    .request_has_data   (request_has_data),
    .request_slot       (request_slot),
    .m_home             (m_home),
    .m_join             (m_join),
    .m_entry            (m_entry),
    .m_spare            (m_spare),
    .m_spare_valid      (m_spare_valid),
    .lock_set           (lock_set),
    .locked_way         (locked_way),
    .c_valid            (c_valid),
    .c_retry            (c_retry),
    .c_entry            (c_entry),
    .c_spare_valid      (c_spare_valid),
    .c_spare            (c_spare),
    .c_pending          (c_pending),
    .c_int_type         (c_int_type),
    .c_recall           (c_recall),
    .c_owner            (c_owner),
    .c_need_read        (c_need_read),
    .c_response         (c_response),
    .c_write            (c_write),
    .c_lock             (c_lock),
    .c_lock_way         (c_lock_way),
    .c_fill             (c_fill),
    .c_victim_line      (c_victim_line),
    .c_victim_pending   (c_victim_pending),
    .c_victim_int_type  (c_victim_int_type),
    .c_victim_recall    (c_victim_recall),
    .c_victim_owner     (c_victim_owner),
    .c_request_pe       (c_request_pe),
    .c_request_tid      (c_request_tid),
    .c_request_line     (c_request_line),
    .c_release          (c_release),
    .c_release_slot     (c_release_slot),
    .c_parity_error     (c_parity_error),
    .c_protocol_error   (c_protocol_error)
  );

  // --------------------------------------------------------------------------
  // ACE-Lite master
  // --------------------------------------------------------------------------
  cgw_ace_master #(
    .TABLE_DEPTH (TABLE_DEPTH),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_ace_master (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .read_request            (read_request),
    .inval_request           (inval_request),
    .write_request           (write_request),
    .read_done_valid         (read_done_valid),
    .read_done_entry         (read_done_entry),
    .inval_done_valid        (inval_done_valid),
    .inval_done_entry        (inval_done_entry),
    .write_done_valid        (write_done_valid),
    .write_done_id           (write_done_id),
    .ar_pick                 (ar_pick),
    .ar_push                 (ar_push),
    .write_pick              (write_pick),
    .write_start             (write_start),
    .write_pick_slot         (write_pick_slot),
    .master_line_pick        (master_line_pick),
    .master_line             (master_line),
    .data_head_valid         (data_head_valid),
    .data_head_entry         (data_head_entry),
    .data_head_pop           (data_head_pop),
    .release_request_valid   (m_release | granule_release),
    .release_request_slot    (slot_read ? request_slot : in_req_slot),
    .release_stage_c_valid   (c_release),
    .release_stage_c_slot    (c_release_slot),
    .release_response_valid  (response_release),
    .release_response_slot   (response_slot),
    .protocol_error          (ace_protocol_error),
    .in_buf_read             (in_buf_read),
    .in_buf_read_slot        (in_buf_read_slot),
    .in_buf_read_beat        (in_buf_read_beat),
    .in_buf_read_data        (in_buf_read_data),
    .in_buf_release          (in_buf_release),
    .in_buf_release_slot     (in_buf_release_slot),
    .out_buf_write           (out_buf_write),
    .out_buf_write_beat      (out_buf_write_beat),
    .out_buf_write_data      (out_buf_write_data),
    .out_buf_free            (out_buf_free),
    .ace_arvalid             (ace_arvalid),
    .ace_arready             (ace_arready),
    .ace_araddr              (ace_araddr),
    .ace_arid                (ace_arid),
    .ace_arlen               (ace_arlen),
    .ace_arsnoop             (ace_arsnoop),
    .ace_rvalid              (ace_rvalid),
    .ace_rready              (ace_rready),
    .ace_rdata               (ace_rdata),
    .ace_rid                 (ace_rid),
    .ace_rresp               (ace_rresp),
    .ace_rlast               (ace_rlast),
    .ace_awvalid             (ace_awvalid),
    .ace_awready             (ace_awready),
    .ace_awaddr              (ace_awaddr),
    .ace_awid                (ace_awid),
    .ace_wvalid              (ace_wvalid),
    .ace_wready              (ace_wready),
    .ace_wdata               (ace_wdata),
    .ace_wlast               (ace_wlast),
    .ace_bvalid              (ace_bvalid),
    .ace_bready              (ace_bready),
    .ace_bid                 (ace_bid),
    .ace_bresp               (ace_bresp)
  );

  // --------------------------------------------------------------------------
  // Response builder
  // --------------------------------------------------------------------------
  cgw_resp_builder #(
    .TABLE_DEPTH (TABLE_DEPTH),
    .INDEX_WIDTH (INDEX_WIDTH),
    .GEN_WIDTH   (GEN_WIDTH)
  ) u_resp_builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_home_pe      (home_pe),
    .retry_m_capture  (m_fire | request_retry_fire),
    .retry_m_valid    (m_retry | request_retry_fire),
    .retry_m_pe       (request_pe),
    .retry_m_tid      (request_tid),
    .retry_m_line     (request_line),
    .retry_c_capture  (c_valid),
    .retry_c_valid    (c_valid & c_retry),
    .retry_c_pe       (c_request_pe),
    .retry_c_tid      (c_request_tid),
    .retry_c_line     (c_request_line),
    .retry_count      (retry_count),
    .retry_sent       (retry_sent),
    .done_ready       (done_ready),
    .data_ready       (data_ready),
    .join_ready       (join_ready),
    .int_request      (int_request),
    .choice_entry     (choice_entry),
    .choice_join      (choice_join),
    .rsp_push         (rsp_push),
    .choice_pe        (choice_pe),
    .choice_tid       (choice_tid),
    .int_entry        (int_entry),
    .int_push         (int_push),
    .int_sent_pe      (int_sent_pe),
    .int_mask         (int_mask),
    .int_type         (int_type),
    .int_sec_pe       (int_sec_pe),
    .int_gen          (int_gen),
    .header_line_pick (header_line_pick),
    .header_line      (header_line),
    .data_head_valid  (data_head_valid),
    .data_head_entry  (data_head_entry),
    .data_head_pop    (data_head_pop),
    .out_rsp_push     (out_rsp_push),
    .out_rsp_header   (out_rsp_header),
    .out_rsp_has_data (out_rsp_has_data),
    .out_rsp_ready    (out_rsp_ready),
    .out_int_push     (out_int_push),
    .out_int_header   (out_int_header),
    .out_int_ready    (out_int_ready)
  );

  // --------------------------------------------------------------------------
  // Events and occupancy
  // --------------------------------------------------------------------------
  logic other_stage1;
  logic other_stage2;

  // An accepted request is counted when it can no longer be refused, which
  // for a home request is stage C; other requests are delayed to the same
  // cycle so that two never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_stage1 <= 1'b0;
      other_stage2 <= 1'b0;
      ev_request   <= 1'b0;
      ev_stale     <= 1'b0;
      ev_parity    <= 1'b0;
      ev_protocol  <= 1'b0;
      occupancy    <= '0;
    end else begin
      other_stage1 <= m_other;
      other_stage2 <= other_stage1;
      ev_request   <= other_stage2 | (c_valid & ~c_retry);
      ev_stale     <= response_stale;
      ev_parity    <= c_parity_error;
      ev_protocol  <= m_error | c_protocol_error | response_protocol | ace_protocol_error;
      occupancy    <= open_entries;
    end
  end

  assign ev_retry = retry_sent;

endmodule
