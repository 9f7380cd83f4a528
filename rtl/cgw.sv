// ----------------------------------------------------------------------------
// cgw.sv : SEAFARER-CGW coherence gateway top level
// ----------------------------------------------------------------------------

module cgw #(
  parameter int TABLE_DEPTH = 24
) (
  // Clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        pclk,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        rst_apb_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // SRIO inbound
  input  logic        srio_rx_valid,
  output logic        srio_rx_ready,
  output logic        srio_rx_rsp_ready,
  input  logic        srio_rx_sop,
  input  logic        srio_rx_eop,
  input  logic [63:0] srio_rx_header,
  input  logic [63:0] srio_rx_data,

  // SRIO outbound
  output logic        srio_tx_valid,
  input  logic        srio_tx_ready,
  input  logic        srio_tx_rsp_ready,
  output logic        srio_tx_sop,
  output logic        srio_tx_eop,
  output logic [63:0] srio_tx_header,
  output logic [63:0] srio_tx_data,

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
  input  logic [1:0]  ace_bresp,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_sync_n;
  logic rst_link_sync_n;
  logic rst_apb_sync_n;
  logic rst_link_sampled_n;
  logic cross_core_rst_n;
  logic cross_link_rst_n;
  logic link_alive;
  logic core_alive;

  cgw_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  cgw_reset_sync u_link_reset (
    .clk        (clk_link),
    .rst_n      (rst_link_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_link_sync_n)
  );

  cgw_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (rst_apb_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_apb_sync_n)
  );

  // Each domain's view of the other being out of reset
  // The other domain's reset level is sampled as data, so the flag moves
  // only on its reader's clock edge, in both directions. The stages have no
  // reset, so the reader's own reset never lowers the flag, and the running
  // clocks settle them within the minimum reset length.
  cgw_sync u_link_alive_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_link_sync_n),
    .q     (link_alive)
  );

  cgw_sync u_core_alive_sync (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (rst_core_sync_n),
    .q     (core_alive)
  );

  // Link reset asserted on clock edges
  // The receive side's link session takes it two edges after the link reset
  // asserts. Its packet state and the inbound buffer's write side take only
  // the crossing reset, so a packet that a link reset cuts is completed by
  // the beats that the endpoint delivers after the release.
  cgw_reset_join u_link_sampled_reset (
    .clk        (clk_link),
    .rst_own_n  (rst_link_sync_n),
    .rst_peer_n (1'b0),
    .test_mode  (test_mode),
    .rst_sync_n (rst_link_sampled_n)
  );

  // Crossing pointers are reset only while both domains are in reset. The
  // core side decides, from its own reset and link_alive, and the link side
  // follows that decision while its own reset is asserted, so the link side
  // never resets its pointers alone. The core side's decision is held for
  // at least four core cycles, so clk_link cannot miss it. When the core
  // side resets its pointers alone, the flush that the core reset starts on
  // the link side takes them over.
  cgw_reset_join #(
    .HOLD (3)
  ) u_cross_core_reset (
    .clk        (clk_core),
    .rst_own_n  (rst_core_sync_n),
    .rst_peer_n (link_alive),
    .test_mode  (test_mode),
    .rst_sync_n (cross_core_rst_n)
  );

  cgw_reset_join u_cross_link_reset (
    .clk        (clk_link),
    .rst_own_n  (rst_link_sync_n),
    .rst_peer_n (cross_core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cross_link_rst_n)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  logic [3:0]  cfg_home_pe;
  logic [6:0]  cfg_window_base;
  logic [15:0] cfg_resp_timeout;
  logic        cfg_inject_parity;
  logic        ev_request;
  logic        ev_retry;
  logic        ev_stale;
  logic        ev_parity;
  logic        ev_protocol;
  logic [5:0]  occupancy;
  logic        link_up;

  logic        in_req_valid;
  logic        in_req_pop;
  logic        in_req_skip;
  logic        in_req_rewind;
  logic        in_req_released;
  logic        in_rsp_valid;
  logic        in_rsp_pop;
  logic [70:0] in_req_entry;
  logic [70:0] in_rsp_entry;
  logic        in_buf_read;
  logic [5:0]  in_buf_read_slot;
  logic [1:0]  in_buf_read_beat;
  logic [63:0] in_buf_read_data;
  logic        in_buf_release;
  logic [5:0]  in_buf_release_slot;

  logic        out_rsp_push;
  logic [63:0] out_rsp_header;
  logic        out_rsp_has_data;
  logic        out_rsp_ready;
  logic        out_int_push;
  logic [63:0] out_int_header;
  logic        out_int_ready;
  logic        out_buf_write;
  logic [1:0]  out_buf_write_beat;
  logic [63:0] out_buf_write_data;
  logic [6:0]  out_buf_free;

  cgw_core #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_core (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .cfg_home_pe         (cfg_home_pe),
    .cfg_window_base     (cfg_window_base),
    .cfg_resp_timeout    (cfg_resp_timeout),
    .cfg_inject_parity   (cfg_inject_parity),
    .ev_request          (ev_request),
    .ev_retry            (ev_retry),
    .ev_stale            (ev_stale),
    .ev_parity           (ev_parity),
    .ev_protocol         (ev_protocol),
    .occupancy           (occupancy),
    .in_req_valid        (in_req_valid),
    .in_req_header       (in_req_entry[63:0]),
    .in_req_has_data     (in_req_entry[70]),
    .in_req_slot         (in_req_entry[69:64]),
    .in_req_pop          (in_req_pop),
    .in_req_skip         (in_req_skip),
    .in_req_rewind       (in_req_rewind),
    .in_req_released     (in_req_released),
    .in_rsp_valid        (in_rsp_valid),
    .in_rsp_header       (in_rsp_entry[63:0]),
    .in_rsp_has_data     (in_rsp_entry[70]),
    .in_rsp_slot         (in_rsp_entry[69:64]),
    .in_rsp_pop          (in_rsp_pop),
    .in_buf_read         (in_buf_read),
    .in_buf_read_slot    (in_buf_read_slot),
    .in_buf_read_beat    (in_buf_read_beat),
    .in_buf_read_data    (in_buf_read_data),
    .in_buf_release      (in_buf_release),
    .in_buf_release_slot (in_buf_release_slot),
    .out_rsp_push        (out_rsp_push),
    .out_rsp_header      (out_rsp_header),
    .out_rsp_has_data    (out_rsp_has_data),
    .out_rsp_ready       (out_rsp_ready),
    .out_int_push        (out_int_push),
    .out_int_header      (out_int_header),
    .out_int_ready       (out_int_ready),
    .out_buf_write       (out_buf_write),
    .out_buf_write_beat  (out_buf_write_beat),
    .out_buf_write_data  (out_buf_write_data),
    .out_buf_free        (out_buf_free),
    .ace_arvalid         (ace_arvalid),
    .ace_arready         (ace_arready),
    .ace_araddr          (ace_araddr),
    .ace_arid            (ace_arid),
    .ace_arlen           (ace_arlen),
    .ace_arsnoop         (ace_arsnoop),
    .ace_rvalid          (ace_rvalid),
    .ace_rready          (ace_rready),
    .ace_rdata           (ace_rdata),
    .ace_rid             (ace_rid),
    .ace_rresp           (ace_rresp),
    .ace_rlast           (ace_rlast),
    .ace_awvalid         (ace_awvalid),
    .ace_awready         (ace_awready),
    .ace_awaddr          (ace_awaddr),
    .ace_awid            (ace_awid),
    .ace_wvalid          (ace_wvalid),
    .ace_wready          (ace_wready),
    .ace_wdata           (ace_wdata),
    .ace_wlast           (ace_wlast),
    .ace_bvalid          (ace_bvalid),
    .ace_bready          (ace_bready),
    .ace_bid             (ace_bid),
    .ace_bresp           (ace_bresp)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        regs_request;
  logic [1:0]  regs_request_op;
  logic [2:0]  regs_request_select;
  logic [27:0] regs_request_value;
  logic        regs_acknowledge;
  logic [31:0] regs_read_data;
  logic [3:0]  regs_status;
  logic        link_protocol_toggle;
  logic        link_open;
  logic        core_open;

  cgw_apb_regs u_apb_regs (
    .pclk           (pclk),
    .rst_n          (rst_apb_sync_n),
    .scan_en        (scan_en),
    .core_rst_n     (rst_core_sync_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata[15:0]),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .request        (regs_request),
    .request_op     (regs_request_op),
    .request_select (regs_request_select),
    .request_value  (regs_request_value),
    .acknowledge    (regs_acknowledge),
    .core_read_data (regs_read_data),
    .core_status    (regs_status)
  );

  cgw_core_regs u_core_regs (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .scan_en              (scan_en),
    .request              (regs_request),
    .request_op           (regs_request_op),
    .request_select       (regs_request_select),
    .request_value        (regs_request_value),
    .acknowledge          (regs_acknowledge),
    .read_data            (regs_read_data),
    .status               (regs_status),
    .cfg_home_pe          (cfg_home_pe),
    .cfg_window_base      (cfg_window_base),
    .cfg_resp_timeout     (cfg_resp_timeout),
    .cfg_inject_parity    (cfg_inject_parity),
    .ev_request           (ev_request),
    .ev_retry             (ev_retry),
    .ev_stale             (ev_stale),
    .ev_parity            (ev_parity),
    .ev_protocol          (ev_protocol),
    .link_protocol_toggle (link_protocol_toggle),
    .occupancy            (occupancy),
    .link_alive           (link_alive),
    .crossing_ready       (cross_core_rst_n),
    .link_open            (link_open),
    .core_open            (core_open),
    .link_up              (link_up)
  );

  // ==========================================================================
  // Inbound crossings
  // ==========================================================================

  logic        rx_req_push;
  logic [70:0] rx_req_entry;
  logic [3:0]  rx_req_free;
  logic        rx_rsp_push;
  logic [70:0] rx_rsp_entry;
  logic [3:0]  rx_rsp_free;
  logic        rx_buf_write;
  logic [1:0]  rx_buf_write_beat;
  logic [63:0] rx_buf_write_data;
  logic [5:0]  rx_buf_write_slot;
  logic [6:0]  rx_buf_write_free;
  logic        in_req_lane_valid;
  logic        in_rsp_lane_valid;
  logic        in_req_next;
  logic        in_req_take;
  logic        in_rsp_take;
  logic [6:0]  in_buf_written_ptr;
  logic [6:0]  in_buf_release_ptr;
  logic [6:0]  in_buf_filled;
  logic [5:0]  in_req_offset;
  logic        in_req_readable;
  logic        in_rsp_readable;
  logic [5:0]  in_rsp_offset;
  logic        tx_flushing;
  logic        unused_in_req_pending;
  logic        unused_in_req_issued;
  logic        unused_in_rsp_pending;
  logic        unused_in_rsp_issued;
  logic        unused_in_flush_done;

  cgw_link_rx u_link_rx (
    .clk               (clk_link),
    .rst_n             (rst_link_sampled_n),
    .port_rst_n        (rst_link_sync_n),
    .cross_rst_n       (cross_link_rst_n),
    .core_alive        (core_alive),
    .core_open         (core_open),
    .tx_flushing       (tx_flushing),
    .link_open         (link_open),
    .srio_rx_valid     (srio_rx_valid),
    .srio_rx_ready     (srio_rx_ready),
    .srio_rx_rsp_ready (srio_rx_rsp_ready),
    .srio_rx_sop       (srio_rx_sop),
    .srio_rx_eop       (srio_rx_eop),
    .srio_rx_header    (srio_rx_header),
    .srio_rx_data      (srio_rx_data),
    .req_push          (rx_req_push),
    .req_entry         (rx_req_entry),
    .req_free          (rx_req_free),
    .rsp_push          (rx_rsp_push),
    .rsp_entry         (rx_rsp_entry),
    .rsp_free          (rx_rsp_free),
    .buf_write         (rx_buf_write),
    .buf_write_beat    (rx_buf_write_beat),
    .buf_write_data    (rx_buf_write_data),
    .buf_write_slot    (rx_buf_write_slot),
    .buf_write_free    (rx_buf_write_free),
    .protocol_toggle   (link_protocol_toggle)
  );

  cgw_hdr_fifo #(
    .WIDTH (71),
    .DEPTH (8)
  ) u_in_req_lane (
    .write_clk         (clk_link),
    .write_cross_rst_n (cross_link_rst_n),
    .write_flush       (!core_alive),
    .write_push        (rx_req_push),
    .write_data        (rx_req_entry),
    .write_free        (rx_req_free),
    .read_clk          (clk_core),
    .scan_en           (scan_en),
    .read_cross_rst_n  (cross_core_rst_n),
    .read_flush        (1'b0),
    .read_next         (in_req_next),
    .read_commit       (in_req_take),
    .read_rewind       (in_req_rewind),
    .read_valid        (in_req_lane_valid),
    .read_data         (in_req_entry),
    .read_pending      (unused_in_req_pending),
    .read_issued       (unused_in_req_issued)
  );

  cgw_hdr_fifo #(
    .WIDTH (71),
    .DEPTH (8)
  ) u_in_rsp_lane (
    .write_clk         (clk_link),
    .write_cross_rst_n (cross_link_rst_n),
    .write_flush       (!core_alive),
    .write_push        (rx_rsp_push),
    .write_data        (rx_rsp_entry),
    .write_free        (rx_rsp_free),
    .read_clk          (clk_core),
    .scan_en           (scan_en),
    .read_cross_rst_n  (cross_core_rst_n),
    .read_flush        (1'b0),
    .read_next         (in_rsp_take),
    .read_commit       (in_rsp_take),
    .read_rewind       (1'b0),
    .read_valid        (in_rsp_lane_valid),
    .read_data         (in_rsp_entry),
    .read_pending      (unused_in_rsp_pending),
    .read_issued       (unused_in_rsp_issued)
  );

  cgw_data_buffer u_in_buf (
    .write_clk         (clk_link),
    .write_rst_n       (cross_link_rst_n),
    .write_cross_rst_n (cross_link_rst_n),
    .write_flush       (!core_alive),
    .write             (rx_buf_write),
    .write_beat        (rx_buf_write_beat),
    .write_data        (rx_buf_write_data),
    .write_slot        (rx_buf_write_slot),
    .write_free        (rx_buf_write_free),
    .read_clk          (clk_core),
    .read_rst_n        (rst_core_sync_n),
    .read_cross_rst_n  (cross_core_rst_n),
    .read_flush        (1'b0),
    .read              (in_buf_read),
    .read_slot         (in_buf_read_slot),
    .read_beat         (in_buf_read_beat),
    .read_data         (in_buf_read_data),
    .release_valid     (in_buf_release),
    .release_slot      (in_buf_release_slot),
    .read_flush_done   (unused_in_flush_done),
    .read_written_ptr  (in_buf_written_ptr),
    .read_release_ptr  (in_buf_release_ptr)
  );

  // A header with data is offered only once its granule is readable here
  assign in_buf_filled = in_buf_written_ptr - in_buf_release_ptr;
  assign in_req_offset = in_req_entry[69:64] - in_buf_release_ptr[5:0];
  assign in_rsp_offset = in_rsp_entry[69:64] - in_buf_release_ptr[5:0];

  // Granule readable, one cycle late
  // The flags are taken from the previous cycle to keep the pointer arithmetic
  // off the pops. A flag holds only for a head that has not changed since, and
  // it cannot turn false while that head waits, because the written pointer
  // only advances and the release pointer stops at the head's own slot.
  always_ff @(posedge clk_core or negedge cross_core_rst_n) begin
    if (!cross_core_rst_n) begin
      in_req_readable <= 1'b0;
      in_rsp_readable <= 1'b0;
    end else begin
      in_req_readable <= in_req_lane_valid && !in_req_next && ({1'b0, in_req_offset} < in_buf_filled);
      in_rsp_readable <= in_rsp_lane_valid && !in_rsp_take && ({1'b0, in_rsp_offset} < in_buf_filled);
    end
  end

  // A request lane head whose granule the core has released is offered
  // without it. The walk past waiting headers advances only the look pointer.
  // Nothing is taken from the lanes while the link side is in reset, so no
  // header is in use if a core reset then resets the crossing pointers. The
  // headers wait in their lanes and are used once link_alive rises.
  assign in_req_valid = in_req_lane_valid && link_alive && (!in_req_entry[70] || in_req_readable || in_req_released);
  assign in_rsp_valid = in_rsp_lane_valid && link_alive && (!in_rsp_entry[70] || in_rsp_readable);
  assign in_req_take  = in_req_pop && in_req_valid;
  assign in_req_next  = (in_req_pop || in_req_skip) && in_req_valid;
  assign in_rsp_take  = in_rsp_pop && in_rsp_valid;

  // ==========================================================================
  // Outbound crossings
  // ==========================================================================

  logic [3:0]  out_rsp_free;
  logic [4:0]  out_int_free;
  logic        tx_rsp_valid;
  logic [64:0] tx_rsp_entry;
  logic        tx_rsp_next;
  logic        tx_rsp_commit;
  logic        tx_rsp_rewind;
  logic        tx_rsp_flush;
  logic        tx_int_valid;
  logic [63:0] tx_int_entry;
  logic        tx_int_pending;
  logic        tx_int_issued;
  logic        tx_int_next;
  logic        tx_int_commit;
  logic        tx_int_rewind;
  logic        tx_int_flush;
  logic        tx_buf_read;
  logic [5:0]  tx_buf_read_slot;
  logic [1:0]  tx_buf_read_beat;
  logic [63:0] tx_buf_read_data;
  logic        tx_buf_release;
  logic [5:0]  tx_buf_release_slot;
  logic        tx_buf_flush;
  logic        tx_buf_flush_done;
  logic [6:0]  tx_buf_written_ptr;
  logic [6:0]  tx_buf_release_ptr;
  logic        unused_out_rsp_pending;
  logic        unused_out_rsp_issued;
  logic [5:0]  unused_out_write_slot;

  // Both classes wait while the link side is not open. Both lanes keep their
  // headers through a link reset, and the link side starts again from its
  // commit pointer, so a packet is sent again only if its eop never
  // transferred. The table does not send interventions again, because a
  // second copy could reach an owner that has since taken the line again.
  assign out_rsp_ready = link_up && (out_rsp_free != 4'd0);
  assign out_int_ready = link_up && (out_int_free != 5'd0);

  cgw_hdr_fifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) u_out_rsp_lane (
    .write_clk         (clk_core),
    .write_cross_rst_n (cross_core_rst_n),
    .write_flush       (1'b0),
    .write_push        (out_rsp_push && out_rsp_ready),
    .write_data        ({out_rsp_has_data, out_rsp_header}),
    .write_free        (out_rsp_free),
    .read_clk          (clk_link),
    .scan_en           (scan_en),
    .read_cross_rst_n  (cross_link_rst_n),
    .read_flush        (tx_rsp_flush),
    .read_next         (tx_rsp_next),
    .read_commit       (tx_rsp_commit),
    .read_rewind       (tx_rsp_rewind),
    .read_valid        (tx_rsp_valid),
    .read_data         (tx_rsp_entry),
    .read_pending      (unused_out_rsp_pending),
    .read_issued       (unused_out_rsp_issued)
  );

  cgw_hdr_fifo #(
    .WIDTH (64),
    .DEPTH (16)
  ) u_out_int_lane (
    .write_clk         (clk_core),
    .write_cross_rst_n (cross_core_rst_n),
    .write_flush       (1'b0),
    .write_push        (out_int_push && out_int_ready),
    .write_data        (out_int_header),
    .write_free        (out_int_free),
    .read_clk          (clk_link),
    .scan_en           (scan_en),
    .read_cross_rst_n  (cross_link_rst_n),
    .read_flush        (tx_int_flush),
    .read_next         (tx_int_next),
    .read_commit       (tx_int_commit),
    .read_rewind       (tx_int_rewind),
    .read_valid        (tx_int_valid),
    .read_data         (tx_int_entry),
    .read_pending      (tx_int_pending),
    .read_issued       (tx_int_issued)
  );

  // The read side keeps its release marks through a link reset, so a
  // granule whose packet ended just before the reset is still released.
  cgw_data_buffer u_out_buf (
    .write_clk         (clk_core),
    .write_rst_n       (rst_core_sync_n),
    .write_cross_rst_n (cross_core_rst_n),
    .write_flush       (1'b0),
    .write             (out_buf_write),
    .write_beat        (out_buf_write_beat),
    .write_data        (out_buf_write_data),
    .write_slot        (unused_out_write_slot),
    .write_free        (out_buf_free),
    .read_clk          (clk_link),
    .read_rst_n        (cross_link_rst_n),
    .read_cross_rst_n  (cross_link_rst_n),
    .read_flush        (tx_buf_flush),
    .read              (tx_buf_read),
    .read_slot         (tx_buf_read_slot),
    .read_beat         (tx_buf_read_beat),
    .read_data         (tx_buf_read_data),
    .release_valid     (tx_buf_release),
    .release_slot      (tx_buf_release_slot),
    .read_flush_done   (tx_buf_flush_done),
    .read_written_ptr  (tx_buf_written_ptr),
    .read_release_ptr  (tx_buf_release_ptr)
  );

  cgw_link_tx u_link_tx (
    .clk               (clk_link),
    .rst_n             (rst_link_sync_n),
    .cross_rst_n       (cross_link_rst_n),
    .core_alive        (core_alive),
    .link_open         (link_open),
    .tx_flushing       (tx_flushing),
    .srio_tx_valid     (srio_tx_valid),
    .srio_tx_ready     (srio_tx_ready),
    .srio_tx_rsp_ready (srio_tx_rsp_ready),
    .srio_tx_sop       (srio_tx_sop),
    .srio_tx_eop       (srio_tx_eop),
    .srio_tx_header    (srio_tx_header),
    .srio_tx_data      (srio_tx_data),
    .rsp_valid         (tx_rsp_valid),
    .rsp_entry         (tx_rsp_entry),
    .rsp_next          (tx_rsp_next),
    .rsp_commit        (tx_rsp_commit),
    .rsp_rewind        (tx_rsp_rewind),
    .rsp_flush         (tx_rsp_flush),
    .int_valid         (tx_int_valid),
    .int_entry         (tx_int_entry),
    .int_pending       (tx_int_pending),
    .int_issued        (tx_int_issued),
    .int_next          (tx_int_next),
    .int_commit        (tx_int_commit),
    .int_rewind        (tx_int_rewind),
    .int_flush         (tx_int_flush),
    .buf_read          (tx_buf_read),
    .buf_read_slot     (tx_buf_read_slot),
    .buf_read_beat     (tx_buf_read_beat),
    .buf_read_data     (tx_buf_read_data),
    .buf_release       (tx_buf_release),
    .buf_release_slot  (tx_buf_release_slot),
    .buf_flush         (tx_buf_flush),
    .buf_flush_done    (tx_buf_flush_done),
    .buf_written_ptr   (tx_buf_written_ptr),
    .buf_release_ptr   (tx_buf_release_ptr)
  );

endmodule
