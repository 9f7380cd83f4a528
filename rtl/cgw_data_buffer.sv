// ----------------------------------------------------------------------------
// cgw_data_buffer.sv : dual-clock granule buffer of 64 slots
// ----------------------------------------------------------------------------

module cgw_data_buffer (
  // Write side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_cross_rst_n,
  input  logic        write_flush,
  input  logic        write,
  input  logic [1:0]  write_beat,
  input  logic [63:0] write_data,
  output logic [5:0]  write_slot,
  output logic [6:0]  write_free,

  // Read side
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_cross_rst_n,
  input  logic        read_flush,
  input  logic        read,
  input  logic [5:0]  read_slot,
  input  logic [1:0]  read_beat,
  output logic [63:0] read_data,
  input  logic        release_valid,
  input  logic [5:0]  release_slot,
  output logic        read_flush_done,
  output logic [6:0]  read_written_ptr,
  output logic [6:0]  read_release_ptr
);

  // ==========================================================================
  // Pointer coding
  // ==========================================================================

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    from_gray = value;
  endfunction

  // ==========================================================================
  // Write side: granule admission
  // ==========================================================================

  logic granule_keep;
  logic beat_keep;

  // A granule is kept only if no flush comes between beat 0 and beat 3
  assign beat_keep = (write_beat == 2'd0) ? !write_flush : (granule_keep && !write_flush);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      granule_keep <= 1'b0;
    end else if (write) begin
      granule_keep <= beat_keep;
    end else if (write_flush) begin
      granule_keep <= 1'b0;
    end
  end

  // ==========================================================================
  // Write side: SRAM stage and pointer
  // ==========================================================================

  logic        stage_write;
  logic [1:0]  stage_beat;
  logic [63:0] stage_data;
  logic        commit;
  logic [6:0]  write_ptr;
  logic [6:0]  write_ptr_next;
  logic [6:0]  write_gray;
  logic [6:0]  release_gray;
  logic [6:0]  release_gray_seen;
  logic [6:0]  release_ptr_seen;

  // Only a reset of both domains clears the stage. A last beat staged on
  // the edge before the writer's own reset asserts is still written and
  // committed, so a header pushed on that edge never lacks its granule.
  always_ff @(posedge write_clk or negedge write_cross_rst_n) begin
    if (!write_cross_rst_n) begin
      stage_write <= 1'b0;
      stage_beat  <= '0;
    end else begin
      stage_write <= write && beat_keep;
      stage_beat  <= write_beat;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write) begin
      stage_data <= write_data;
    end
  end

  cgw_sync #(.WIDTH(7)) u_release_sync (
    .clk   (write_clk),
    .rst_n (write_cross_rst_n),
    .d     (release_gray),
    .q     (release_gray_seen)
  );

  assign release_ptr_seen = from_gray(release_gray_seen);
  assign commit           = stage_write && (stage_beat == 2'd3) && !write_flush;
  assign write_slot       = write_ptr[5:0];
  assign write_free       = 7'd64 - (write_ptr - release_ptr_seen);

  // Commit on the edge that writes beat 3, so the slot is full before it is seen
  always_comb begin
    if (write_flush) begin
      write_ptr_next = release_ptr_seen;
    end else begin
      write_ptr_next = write_ptr + 7'(commit);
    end
  end

  always_ff @(posedge write_clk or negedge write_cross_rst_n) begin
    if (!write_cross_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else begin
      write_ptr  <= write_ptr_next;
      write_gray <= to_gray(write_ptr_next);
    end
  end

  // ==========================================================================
  // SRAM pair, low word and high word
  // ==========================================================================

  logic [31:0] dout_low;
  logic [31:0] dout_high;

  cgw_sram_256x32 u_sram_low (
    .clk0   (write_clk),
    .csb0   (!stage_write),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  ({write_ptr[5:0], stage_beat}),
    .din0   (stage_data[31:0]),
    .clk1   (read_clk),
    .csb1   (!read),
    .addr1  ({read_slot, read_beat}),
    .dout1  (dout_low)
  );

  cgw_sram_256x32 u_sram_high (
    .clk0   (write_clk),
    .csb0   (!stage_write),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  ({write_ptr[5:0], stage_beat}),
    .din0   (stage_data[63:32]),
    .clk1   (read_clk),
    .csb1   (!read),
    .addr1  ({read_slot, read_beat}),
    .dout1  (dout_high)
  );

  // ==========================================================================
  // Read side: data register
  // ==========================================================================

  logic read_capture;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_capture <= 1'b0;
    end else begin
      read_capture <= read;
    end
  end

  // Macro output is valid after the falling edge and unknown soon after the next rising edge
  always_ff @(posedge read_clk) begin
    if (read_capture) begin
      read_data <= {dout_high, dout_low};
    end
  end

  // ==========================================================================
  // Read side: release in any order, pointer in order
  // ==========================================================================

  logic [6:0]  write_gray_seen;
  logic [6:0]  written_ptr;
  logic [6:0]  release_ptr;
  logic [6:0]  release_ptr_next;
  logic [63:0] released;
  logic        advance;
  logic        copy;

  cgw_sync #(.WIDTH(7)) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_cross_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign written_ptr      = from_gray(write_gray_seen);
  assign advance          = released[release_ptr[5:0]] && (release_ptr != written_ptr);
  assign read_release_ptr = release_ptr;

  // Readers see the written pointer one cycle late, which keeps the Gray
  // decode off their pop paths
  always_ff @(posedge read_clk or negedge read_cross_rst_n) begin
    if (!read_cross_rst_n) begin
      read_written_ptr <= '0;
    end else begin
      read_written_ptr <= written_ptr;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      released <= '0;
    end else if (copy) begin
      released <= '0;
    end else begin
      for (int slot = 0; slot < 64; slot++) begin
        if (release_valid && (release_slot == 6'(slot))) begin
          released[slot] <= 1'b1;
        end else if (advance && (release_ptr[5:0] == 6'(slot))) begin
          released[slot] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    if (copy) begin
      release_ptr_next = written_ptr;
    end else begin
      release_ptr_next = release_ptr + 7'(advance);
    end
  end

  always_ff @(posedge read_clk or negedge read_cross_rst_n) begin
    if (!read_cross_rst_n) begin
      release_ptr  <= '0;
      release_gray <= '0;
    end else begin
      release_ptr  <= release_ptr_next;
      release_gray <= to_gray(release_ptr_next);
    end
  end

  // ==========================================================================
  // Read side: flush
  // ==========================================================================

  // The reader moves its pointer after four cycles of flush, so that the
  // last release has reached the pointer and the marks are clear.
  logic       flush_pending;
  logic       flushing;
  logic [2:0] quiet;

  assign flushing        = read_flush || flush_pending;
  assign copy            = flushing && (quiet == 3'd4);
  assign read_flush_done = !flushing;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      flush_pending <= 1'b0;
      quiet         <= '0;
    end else begin
      flush_pending <= read_flush || (flush_pending && !copy);
      if (!flushing) begin
        quiet <= '0;
      end else if (quiet != 3'd4) begin
        quiet <= quiet + 3'd1;
      end
    end
  end

endmodule
