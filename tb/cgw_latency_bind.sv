// ----------------------------------------------------------------------------
// cgw_latency_bind.sv : fixed latencies, acceptance rate and lane reads
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ============================================================================
// Core: allocation seen by the next request, directory write latency, rate
// ============================================================================

module cgw_latency_check #(
  parameter int WRITE_EDGES = 6,
  parameter int SKIP_POPS   = 16
) (
  input logic        clk,
  input logic        rst_n,
  input logic        in_req_pop,
  input logic        request_valid,
  input logic [3:0]  request_op,
  input logic [28:0] request_line,
  input logic        m_fire,
  input logic        m_error,
  input logic        m_retry,
  input logic        m_home,
  input logic        m_other,
  input logic        m_join,
  input logic        c_valid,
  input logic        c_retry,
  input logic        walk_done,
  input logic [3:0]  dir_csb,
  input logic        dir_web,
  input logic [8:0]  dir_addr,
  input logic        rate_window
);

  localparam logic [3:0] OP_READ_HOME        = 4'd0;
  localparam logic [3:0] OP_READ_TO_OWN_HOME = 4'd1;
  localparam logic [3:0] OP_DKILL_HOME       = 4'd3;

  typedef struct {
    longint    pop_edge;
    bit [8:0]  set;
    bit        install;
  } home_t;

  longint    edge_count;
  longint    last_pop_edge;
  longint    last_fire_edge;
  bit        last_fire_allocated;
  bit [28:0] last_fire_line;
  home_t     between_m_and_c[$];
  home_t     awaiting_write[$];
  int        back_to_back_seen;
  int        writes_checked;
  longint    window_pops[$];
  bit        window_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_fire_edge      = -10;
      last_fire_allocated = 0;
      between_m_and_c.delete();
      awaiting_write.delete();
    end else begin
      edge_count++;
      if (in_req_pop) last_pop_edge = edge_count;

      // (a) The next request sees the previous one's allocation
      if (m_fire) begin
        if (!m_error && last_fire_allocated && last_fire_edge == edge_count - 2 && request_line == last_fire_line) begin
          back_to_back_seen++;
          if (!m_retry)
            $error("latency: request for %07h two cycles after its line was allocated was not answered RETRY", request_line);
        end
        last_fire_edge      = edge_count;
        last_fire_allocated = m_home || m_other;
        last_fire_line      = request_line;
      end

      // (b) An accepted home request's directory entry is written within six edges of its pop
      if (m_fire && m_home) begin
        home_t home;
        home.pop_edge = last_pop_edge;
        home.set      = request_line[8:0];
        home.install  = request_op == OP_READ_HOME || request_op == OP_READ_TO_OWN_HOME || request_op == OP_DKILL_HOME;
        between_m_and_c.push_back(home);
      end
      if (c_valid && between_m_and_c.size() > 0) begin
        home_t home;
        home = between_m_and_c.pop_front();
        if (!c_retry) awaiting_write.push_back(home);
      end

      // A joined castout passes the pipeline without c_valid and may clear
      // the owner that its recall left, so its set may be written once
      if (m_fire && m_join) begin
        home_t home;
        home.pop_edge = last_pop_edge;
        home.set      = request_line[8:0];
        home.install  = 1'b0;
        awaiting_write.push_back(home);
      end
      if (walk_done && !dir_web && dir_csb != 4'hF) begin
        int found;
        found = -1;
        foreach (awaiting_write[i]) begin
          if (found < 0 && awaiting_write[i].set == dir_addr) found = i;
        end
        if (found < 0) begin
          $error("latency: directory write to set %03h that no accepted home request of the last %0d edges asked for",
                 dir_addr, WRITE_EDGES);
        end else begin
          writes_checked++;
          awaiting_write.delete(found);
        end
      end
      for (int i = awaiting_write.size() - 1; i >= 0; i--) begin
        if (edge_count - awaiting_write[i].pop_edge + 1 >= WRITE_EDGES) begin
          if (awaiting_write[i].install)
            $error("latency: no directory write to set %03h within %0d core cycles of its pop",
                   awaiting_write[i].set, WRITE_EDGES);
          awaiting_write.delete(i);
        end
      end

      // Acceptance rate over a window that the testbench marks
      if (rate_window) begin
        window_seen = 1;
        if (in_req_pop) window_pops.push_back(edge_count);
      end else if (window_seen) begin
        window_seen = 0;
        if (window_pops.size() > SKIP_POPS + 1) begin
          $display("FIGURE core_cycles_per_request_at_acceptance %0.3f",
                   real'(window_pops[window_pops.size() - 1] - window_pops[SKIP_POPS]) /
                   real'(window_pops.size() - 1 - SKIP_POPS));
        end else begin
          $error("latency: %0d pops in the rate window", window_pops.size());
        end
        window_pops.delete();
      end
    end
  end

  final begin
    if (back_to_back_seen > 0 || writes_checked > 0)
      $display("note: latency checks saw %0d same-line requests two cycles apart and %0d directory writes",
               back_to_back_seen, writes_checked);
  end

endmodule

// ============================================================================
// Header lanes: the reader acts only on a valid head
// ============================================================================

module cgw_lane_check (
  input logic read_clk,
  input logic read_cross_rst_n,
  input logic read_flush,
  input logic read_next,
  input logic read_commit,
  input logic read_valid,
  input logic read_pending
);

  always @(posedge read_clk) begin
    if (read_cross_rst_n && !read_flush) begin
      if (read_next && !read_valid)
        $error("lane: %m advanced while its head was not valid");
      if (read_commit && !read_pending)
        $error("lane: %m committed with no entry issued");
    end
  end

endmodule

bind cgw_core cgw_latency_check u_latency_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .in_req_pop    (in_req_pop),
  .request_valid (request_valid),
  .request_op    (request_op),
  .request_line  (request_line),
  .m_fire        (m_fire),
  .m_error       (m_error),
  .m_retry       (m_retry),
  .m_home        (m_home),
  .m_other       (m_other),
  .m_join        (m_join),
  .c_valid       (c_valid),
  .c_retry       (c_retry),
  .walk_done     (walk_done),
  .dir_csb       (u_dir_pipe.sram_csb),
  .dir_web       (u_dir_pipe.sram_web),
  .dir_addr      (u_dir_pipe.sram_addr),
  .rate_window   (cgw_tb.rate_window)
);

bind cgw_hdr_fifo cgw_lane_check u_lane_check (
  .read_clk         (read_clk),
  .read_cross_rst_n (read_cross_rst_n),
  .read_flush       (read_flush),
  .read_next        (read_next),
  .read_commit      (read_commit),
  .read_valid       (read_valid),
  .read_pending     (read_pending)
);
