// ----------------------------------------------------------------------------
// cgw_reset_join.sv : reset held while two synchronized resets are
// ----------------------------------------------------------------------------

module cgw_reset_join #(
  parameter int HOLD = 0
) (
  input  logic clk,
  input  logic rst_own_n,
  input  logic rst_peer_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic joined_n;

  // Both inputs are resets already synchronized to this clock, and either
  // can assert at any time, so their OR is sampled through two stages of its
  // own. The output then moves only on clock edges, and the release of one
  // reset as the other asserts cannot make a pulse shorter than a cycle.
  always_ff @(posedge clk) begin
    stage1 <= rst_own_n | rst_peer_n;
    stage2 <= stage1;
  end

  if (HOLD == 0) begin : g_direct
    assign joined_n = stage2;
  end else begin : g_hold
    // Output held low for HOLD more cycles, so that a slower clock that
    // follows it samples it on at least two edges
    logic [$clog2(HOLD + 1)-1:0] hold_count;
    logic                        held_n;

    always_ff @(posedge clk) begin
      if (!stage2) begin
        hold_count <= HOLD[$clog2(HOLD + 1)-1:0];
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end
      held_n <= stage2 && (hold_count == '0);
    end

    assign joined_n = held_n;
  end

  // Scan test drives it from the domain's own reset port
  assign rst_sync_n = test_mode ? rst_own_n : joined_n;

endmodule
