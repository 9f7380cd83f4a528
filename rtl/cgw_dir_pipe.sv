// ----------------------------------------------------------------------------
// cgw_dir_pipe.sv : directory read-modify-write pipeline
// ----------------------------------------------------------------------------

module cgw_dir_pipe #(
  parameter int TABLE_DEPTH = 32,
  parameter int INDEX_WIDTH = $clog2(TABLE_DEPTH)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            inject_parity,
  input  logic                            slot_read,
  input  logic                            core_ready,
  output logic                            walk_done,

  // stage M
  input  logic                            request_valid,
  input  logic [3:0]                      request_op,
  input  logic [3:0]                      request_pe,
  input  logic [7:0]                      request_tid,
  input  logic [28:0]                     request_line,
  input  logic                            request_has_data,
  input  logic [5:0]                      request_slot,
  input  logic                            m_home,
  input  logic                            m_join,
  input  logic [INDEX_WIDTH-1:0]          m_entry,
  input  logic [INDEX_WIDTH-1:0]          m_spare,
  input  logic                            m_spare_valid,

  // way locks held by open entries
  output logic [8:0]                      lock_set,
  input  logic [3:0]                      locked_way,

  // stage C outcome
  output logic                            c_valid,
  output logic                            c_retry,
  output logic [INDEX_WIDTH-1:0]          c_entry,
  output logic                            c_spare_valid,
  output logic [INDEX_WIDTH-1:0]          c_spare,
  output logic [15:0]                     c_pending,
  output logic [1:0]                      c_int_type,
  output logic                            c_recall,
  output logic [3:0]                      c_owner,
  output logic                            c_need_read,
  output logic [1:0]                      c_response,
  output logic                            c_write,
  output logic                            c_lock,
  output logic [1:0]                      c_lock_way,
  output logic                            c_fill,
  output logic [28:0]                     c_victim_line,
  output logic [15:0]                     c_victim_pending,
  output logic [1:0]                      c_victim_int_type,
  output logic                            c_victim_recall,
  output logic [3:0]                      c_victim_owner,
  output logic [3:0]                      c_request_pe,
  output logic [7:0]                      c_request_tid,
  output logic [28:0]                     c_request_line,
  output logic                            c_release,
  output logic [5:0]                      c_release_slot,
  output logic                            c_parity_error,
  output logic                            c_protocol_error
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_READ_HOME        = 4'd0;
  localparam logic [3:0] OP_READ_TO_OWN_HOME = 4'd1;
  localparam logic [3:0] OP_IO_READ_HOME     = 4'd2;
  localparam logic [3:0] OP_DKILL_HOME       = 4'd3;
  localparam logic [3:0] OP_FLUSH            = 4'd4;
  localparam logic [3:0] OP_CASTOUT          = 4'd5;
  localparam logic [3:0] OP_FLUSH_DATA       = 4'd6;

  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_M = 2'd2;

  localparam logic [1:0] INT_READ_OWNER        = 2'd0;
  localparam logic [1:0] INT_READ_TO_OWN_OWNER = 2'd1;
  localparam logic [1:0] INT_IO_READ_OWNER     = 2'd2;
  localparam logic [1:0] INT_DKILL_SHARER      = 2'd3;

  localparam logic [1:0] ANSWER_DONE = 2'd1;
  localparam logic [1:0] ANSWER_DATA = 2'd2;

  // --------------------------------------------------------------------------
  // Initialization walk
  // --------------------------------------------------------------------------
  logic [8:0] walk_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_set  <= '0;
      walk_done <= 1'b0;
    end else if (!walk_done) begin
      walk_set  <= walk_set + 9'd1;
      walk_done <= walk_set == 9'd511;
    end
  end

  // --------------------------------------------------------------------------
  // Write register and bypass source
  // --------------------------------------------------------------------------
  logic        write_valid;
  logic [1:0]  write_way;
  logic [8:0]  write_set;
  logic [31:0] write_word;
  logic        displaced_valid;
  logic [28:0] displaced_line;

  // --------------------------------------------------------------------------
  // Directory port 0
  // --------------------------------------------------------------------------
  // Read slots end on the edges where slot_read is high, write slots on the
  // others, so stage W always lands three edges after stage R.
  logic [3:0]  sram_csb;
  logic        sram_web;
  logic [8:0]  sram_addr;
  logic [31:0] sram_din;
  logic [3:0][31:0] sram_dout;

  always_comb begin
    if (!walk_done) begin
      sram_csb  = 4'b0000;
      sram_web  = 1'b0;
      sram_addr = walk_set;
      sram_din  = 32'd0;
    end else if (slot_read) begin
      sram_csb  = {4{~(request_valid & core_ready)}};
      sram_web  = 1'b1;
      sram_addr = request_line[8:0];
      sram_din  = write_word;
    end else begin
      for (int w = 0; w < 4; w++) begin
        sram_csb[w] = ~(write_valid & (write_way == 2'(w)));
      end
      sram_web  = 1'b0;
      sram_addr = write_set;
      sram_din  = write_word;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    cgw_sram_512x32 u_sram (
      .clk   (clk),
      .csb   (sram_csb[w]),
      .web   (sram_web),
      .wmask (4'hF),
      .addr  (sram_addr),
      .din   (sram_din),
      .dout  (sram_dout[w])
    );
  end

  // --------------------------------------------------------------------------
  // Stage R to C1
  // --------------------------------------------------------------------------
  // A castout that joins a recall takes no entry but still passes down the
  // pipeline, because an IO_READ_HOME recall leaves its owner recorded and
  // only the castout's own row clears it. The table ignores it at stage C.
  logic                   stage1_valid;
  logic                   stage1_join;
  logic [INDEX_WIDTH-1:0] stage1_entry;
  logic [INDEX_WIDTH-1:0] stage1_spare;
  logic                   stage1_spare_valid;
  logic [3:0]             stage1_op;
  logic [3:0]             stage1_pe;
  logic [7:0]             stage1_tid;
  logic [28:0]            stage1_line;
  logic                   stage1_has_data;
  logic [5:0]             stage1_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_join  <= 1'b0;
    end else begin
      stage1_valid <= m_home;
      stage1_join  <= m_join;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid & slot_read) begin
      stage1_entry       <= m_entry;
      stage1_spare       <= m_spare;
      stage1_spare_valid <= m_spare_valid;
      stage1_op          <= request_op;
      stage1_pe          <= request_pe;
      stage1_tid         <= request_tid;
      stage1_line        <= request_line;
      stage1_has_data    <= request_has_data;
      stage1_slot        <= request_slot;
    end
  end

  // Locked ways and bypass compares, one cycle ahead of stage C
  logic       bypass_match;
  logic       displaced_match;

  assign lock_set        = stage1_line[8:0];
  assign bypass_match    = write_valid & (write_set == stage1_line[8:0]);
  assign displaced_match = displaced_valid & (displaced_line == stage1_line);

  // --------------------------------------------------------------------------
  // Stage C1: ways, parity and tags
  // --------------------------------------------------------------------------
  // The bypass merge, parity check and tag compare sit between the SRAM
  // outputs and the edge-2 register, which the late read data still meets,
  // so that stage C starts from registered hit and valid bits.
  // Each way's checks are made on the SRAM word and on the bypassed word
  // side by side, and the bypass selects the results, which keeps the merge
  // mux out of the parity tree.
  logic [3:0][31:0] merged_word;
  logic [3:0]       merged_parity_bad;
  logic [3:0]       merged_valid;
  logic [3:0]       merged_hit;
  logic [3:0]       bypass_way;
  logic [3:0]       sram_parity_bad;
  logic [3:0]       sram_valid;
  logic [3:0]       sram_hit;
  logic             bypass_parity_bad;
  logic             bypass_valid;
  logic             bypass_hit;

  assign bypass_parity_bad = ^write_word;
  assign bypass_valid      = ~bypass_parity_bad & ((write_word[30:29] == STATE_S) | (write_word[30:29] == STATE_M));
  assign bypass_hit        = bypass_valid & (write_word[28:16] == stage1_line[21:9]);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      bypass_way[w]        = bypass_match & (write_way == 2'(w));
      sram_parity_bad[w]   = ^sram_dout[w];
      sram_valid[w]        = ~sram_parity_bad[w] & ((sram_dout[w][30:29] == STATE_S) | (sram_dout[w][30:29] == STATE_M));
      sram_hit[w]          = sram_valid[w] & (sram_dout[w][28:16] == stage1_line[21:9]);
      merged_word[w]       = bypass_way[w] ? write_word : sram_dout[w];
      merged_parity_bad[w] = bypass_way[w] ? bypass_parity_bad : sram_parity_bad[w];
      merged_valid[w]      = bypass_way[w] ? bypass_valid : sram_valid[w];
      merged_hit[w]        = bypass_way[w] ? bypass_hit : sram_hit[w];
    end
  end

  // --------------------------------------------------------------------------
  // Stage C1 to C2
  // --------------------------------------------------------------------------
  logic                   stage2_valid;
  logic                   stage2_join;
  logic [INDEX_WIDTH-1:0] stage2_entry;
  logic [INDEX_WIDTH-1:0] stage2_spare;
  logic                   stage2_spare_valid;
  logic [3:0]             stage2_op;
  logic [3:0]             stage2_pe;
  logic [7:0]             stage2_tid;
  logic [28:0]            stage2_line;
  logic                   stage2_has_data;
  logic [5:0]             stage2_slot;
  logic [3:0][31:0]       way_word;
  logic [3:0]             parity_bad;
  logic [3:0]             way_valid;
  logic [3:0]             way_hit;
  logic [3:0]             locked_way_q;
  logic                   displaced_match_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_join  <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_join  <= stage1_join;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid | stage1_join) begin
      stage2_entry       <= stage1_entry;
      stage2_spare       <= stage1_spare;
      stage2_spare_valid <= stage1_spare_valid;
      stage2_op          <= stage1_op;
      stage2_pe          <= stage1_pe;
      stage2_tid         <= stage1_tid;
      stage2_line        <= stage1_line;
      stage2_has_data    <= stage1_has_data;
      stage2_slot        <= stage1_slot;
      way_word           <= merged_word;
      parity_bad         <= merged_parity_bad;
      way_valid          <= merged_valid;
      way_hit            <= merged_hit;
      locked_way_q       <= locked_way;
      displaced_match_q  <= displaced_match;
    end
  end

  logic [3:0][1:0] way_state;
  logic [12:0]     request_tag;

  assign request_tag = stage2_line[21:9];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_state[w] = way_word[w][30:29];
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: current line state
  // --------------------------------------------------------------------------
  logic        hit;
  logic [1:0]  hit_way;
  logic [1:0]  current_state;
  logic [15:0] current_mask;
  logic [3:0]  current_owner;

  always_comb begin
    hit_way       = 2'd0;
    current_state = STATE_I;
    current_mask  = 16'd0;
    for (int w = 0; w < 4; w++) begin
      if (way_hit[w]) begin
        hit_way       = 2'(w);
        current_state = way_state[w];
        current_mask  = way_word[w][15:0];
      end
    end
  end

  assign hit = |way_hit;

  always_comb begin
    current_owner = 4'd0;
    for (int p = 0; p < 16; p++) begin
      if (current_mask[p]) begin
        current_owner = 4'(p);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: free way and victim
  // --------------------------------------------------------------------------
  // An invalid or parity-failed way is taken first. Otherwise the victim is
  // the rotating preferred way if no open entry holds it, else the lowest
  // way that no open entry holds.
  logic [1:0] preferred_way;
  logic       free_found;
  logic [1:0] free_way;
  logic [3:0] victim_candidate;
  logic       victim_found;
  logic [1:0] victim_way;

  always_comb begin
    free_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (!way_valid[w]) begin
        free_way = 2'(w);
      end
    end
  end

  assign free_found       = ~(&way_valid);
  assign victim_candidate = way_valid & ~locked_way_q;
  assign victim_found     = |victim_candidate;

  always_comb begin
    victim_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (victim_candidate[w]) begin
        victim_way = 2'(w);
      end
    end
    if (victim_candidate[preferred_way]) begin
      victim_way = preferred_way;
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: next state
  // --------------------------------------------------------------------------
  logic [15:0] requester_bit;
  logic        state_shared;
  logic        owner_is_requester;
  logic        owner_other;
  logic        op_install;
  logic        op_castout;
  logic        install;
  logic        evict;
  logic        retry;
  logic [1:0]  next_state;
  logic [15:0] next_mask;
  logic        directory_write;
  logic        castout_accept;
  logic        protocol_error;
  logic [15:0] intervention_mask;
  logic [1:0]  intervention_type;
  logic        need_read;
  logic [1:0]  response;
  logic [1:0]  final_state;
  logic [1:0]  target_way;

  assign requester_bit      = 16'd1 << stage2_pe;
  assign state_shared       = hit & (current_state == STATE_S);
  assign owner_is_requester = hit & (current_state == STATE_M) & current_mask[stage2_pe];
  assign owner_other        = hit & (current_state == STATE_M) & ~current_mask[stage2_pe];
  assign op_install         = (stage2_op == OP_READ_HOME) | (stage2_op == OP_READ_TO_OWN_HOME) | (stage2_op == OP_DKILL_HOME);
  assign op_castout         = (stage2_op == OP_CASTOUT) | (stage2_op == OP_FLUSH_DATA);

  always_comb begin
    next_state        = current_state;
    next_mask         = current_mask;
    directory_write   = hit;
    castout_accept    = 1'b0;
    protocol_error    = owner_is_requester;
    intervention_mask = 16'd0;
    intervention_type = INT_DKILL_SHARER;
    need_read         = 1'b0;
    response          = ANSWER_DONE;
    case (stage2_op)
      OP_READ_HOME: begin
        need_read       = 1'b1;
        response        = ANSWER_DATA;
        directory_write = 1'b1;
        next_state      = STATE_S;
        if (owner_other) begin
          intervention_mask = current_mask;
          intervention_type = INT_READ_OWNER;
          next_mask         = current_mask | requester_bit;
        end else if (state_shared) begin
          next_mask = current_mask | requester_bit;
        end else begin
          next_mask = requester_bit;
        end
      end
      OP_READ_TO_OWN_HOME, OP_DKILL_HOME: begin
        need_read       = stage2_op == OP_READ_TO_OWN_HOME;
        response        = (stage2_op == OP_READ_TO_OWN_HOME) ? ANSWER_DATA : ANSWER_DONE;
        directory_write = 1'b1;
        next_state      = STATE_M;
        next_mask       = requester_bit;
        if (owner_other) begin
          intervention_mask = current_mask;
          intervention_type = INT_READ_TO_OWN_OWNER;
        end else if (state_shared) begin
          intervention_mask = current_mask & ~requester_bit;
        end
      end
      OP_IO_READ_HOME: begin
        need_read       = 1'b1;
        response        = ANSWER_DATA;
        directory_write = 1'b0;
        if (owner_other) begin
          intervention_mask = current_mask;
          intervention_type = INT_IO_READ_OWNER;
        end
      end
      OP_FLUSH: begin
        next_state = STATE_I;
        next_mask  = 16'd0;
        if (owner_other) begin
          intervention_mask = current_mask;
          intervention_type = INT_READ_TO_OWN_OWNER;
        end else if (state_shared) begin
          intervention_mask = current_mask & ~requester_bit;
        end
      end
      OP_CASTOUT, OP_FLUSH_DATA: begin
        protocol_error  = ~owner_is_requester;
        castout_accept  = owner_is_requester;
        directory_write = owner_is_requester;
        next_state      = STATE_I;
        next_mask       = 16'd0;
      end
      default: begin
        directory_write = 1'b0;
      end
    endcase
  end

  assign install     = op_install & ~hit;
  assign evict       = install & ~free_found;
  assign retry       = displaced_match_q | (evict & ~victim_found);
  assign target_way  = hit ? hit_way : (free_found ? free_way : victim_way);
  assign final_state = directory_write ? next_state : current_state;

  // --------------------------------------------------------------------------
  // Stage C: outcome to the table
  // --------------------------------------------------------------------------
  logic [1:0]  victim_state;
  logic [15:0] victim_mask;
  logic [12:0] victim_tag;
  logic [3:0]  victim_owner;

  assign victim_state = way_state[victim_way];
  assign victim_mask  = way_word[victim_way][15:0];
  assign victim_tag   = way_word[victim_way][28:16];

  always_comb begin
    victim_owner = 4'd0;
    for (int p = 0; p < 16; p++) begin
      if (victim_mask[p]) begin
        victim_owner = 4'(p);
      end
    end
  end

  assign c_valid           = stage2_valid;
  assign c_retry           = retry;
  assign c_entry           = stage2_entry;
  assign c_spare_valid     = stage2_spare_valid;
  assign c_spare           = stage2_spare;
  assign c_pending         = intervention_mask;
  assign c_int_type        = intervention_type;
  assign c_recall          = owner_other & (intervention_mask != 16'd0) & ~op_castout;
  assign c_owner           = current_owner;
  assign c_need_read       = need_read;
  assign c_response        = response;
  assign c_write           = castout_accept;
  assign c_lock            = (hit | install) & (final_state != STATE_I);
  assign c_lock_way        = target_way;
  assign c_fill            = evict & victim_found & ~retry;
  assign c_victim_line     = {stage2_line[28:22], victim_tag, stage2_line[8:0]};
  assign c_victim_pending  = victim_mask;
  assign c_victim_int_type = (victim_state == STATE_M) ? INT_READ_TO_OWN_OWNER : INT_DKILL_SHARER;
  assign c_victim_recall   = victim_state == STATE_M;
  assign c_victim_owner    = victim_owner;
  assign c_request_pe      = stage2_pe;
  assign c_request_tid     = stage2_tid;
  assign c_request_line    = stage2_line;
  assign c_release         = stage2_valid & stage2_has_data & (retry | ~castout_accept);
  assign c_release_slot    = stage2_slot;
  assign c_parity_error    = (stage2_valid | stage2_join) & (|parity_bad);
  assign c_protocol_error  = stage2_valid & ~retry & protocol_error;

  // --------------------------------------------------------------------------
  // Stage W register
  // --------------------------------------------------------------------------
  // A requested parity inversion stays armed until the next directory write,
  // which stores it, so the following read of that entry reports the error.
  logic        inject_armed;
  logic        write_load;
  logic [12:0] write_tag;
  logic        write_parity;

  assign write_load   = ((stage2_valid & ~retry) | stage2_join) & directory_write & (hit | install);
  assign write_tag    = request_tag;
  assign write_parity = (^{next_state, write_tag, next_mask}) ^ inject_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid     <= 1'b0;
      displaced_valid <= 1'b0;
      inject_armed    <= 1'b0;
      preferred_way   <= 2'd0;
    end else begin
      if (slot_read) begin
        write_valid     <= write_load;
        displaced_valid <= stage2_valid & c_fill;
      end
      if (inject_parity) begin
        inject_armed <= 1'b1;
      end else if (slot_read & write_load) begin
        inject_armed <= 1'b0;
      end
      if (stage2_valid & c_fill) begin
        preferred_way <= preferred_way + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_read & write_load) begin
      write_way  <= target_way;
      write_set  <= stage2_line[8:0];
      write_word <= {write_parity, next_state, write_tag, next_mask};
    end
    if (slot_read & stage2_valid & c_fill) begin
      displaced_line <= c_victim_line;
    end
  end

endmodule
