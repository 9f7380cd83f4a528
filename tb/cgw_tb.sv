// ----------------------------------------------------------------------------
// cgw_tb.sv : self-checking top-level testbench of cgw
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cgw_tb;

  import cgw_bench_pkg::*;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic        clk_core;
  logic        clk_link;
  logic        pclk;
  logic        rst_core_n;
  logic        rst_link_n;
  logic        rst_apb_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  logic        srio_rx_valid;
  wire         srio_rx_ready;
  wire         srio_rx_rsp_ready;
  logic        srio_rx_sop;
  logic        srio_rx_eop;
  logic [63:0] srio_rx_header;
  logic [63:0] srio_rx_data;

  wire         srio_tx_valid;
  logic        srio_tx_ready;
  logic        srio_tx_rsp_ready;
  wire         srio_tx_sop;
  wire         srio_tx_eop;
  wire  [63:0] srio_tx_header;
  wire  [63:0] srio_tx_data;

  wire         ace_arvalid;
  logic        ace_arready;
  wire  [31:0] ace_araddr;
  wire  [5:0]  ace_arid;
  wire  [7:0]  ace_arlen;
  wire  [3:0]  ace_arsnoop;
  logic        ace_rvalid;
  wire         ace_rready;
  logic [63:0] ace_rdata;
  logic [5:0]  ace_rid;
  logic [1:0]  ace_rresp;
  logic        ace_rlast;
  wire         ace_awvalid;
  logic        ace_awready;
  wire  [31:0] ace_awaddr;
  wire  [5:0]  ace_awid;
  wire         ace_wvalid;
  logic        ace_wready;
  wire  [63:0] ace_wdata;
  wire         ace_wlast;
  logic        ace_bvalid;
  wire         ace_bready;
  logic [5:0]  ace_bid;
  logic [1:0]  ace_bresp;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  cgw dut (.*);

  // ===========================================================================
  // Run settings
  // ===========================================================================

  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_CTRL           = 12'h004;
  localparam bit [11:0] REG_WINDOW         = 12'h008;
  localparam bit [11:0] REG_RESP_TIMEOUT   = 12'h00C;
  localparam bit [11:0] REG_STATUS         = 12'h010;
  localparam bit [11:0] REG_IRQ_ENABLE     = 12'h014;
  localparam bit [11:0] REG_COUNT_REQUESTS = 12'h018;
  localparam bit [11:0] REG_COUNT_RETRY    = 12'h01C;
  localparam bit [11:0] REG_COUNT_STALE    = 12'h020;
  localparam bit [11:0] REG_COUNT_PARITY   = 12'h024;
  localparam bit [11:0] REG_OCCUPANCY      = 12'h028;

  localparam int        TABLE_ENTRIES      = 24;
  localparam int        TIMEOUT_CYCLES     = 600;
  localparam int        HOME_FIRST         = 6;
  localparam int        HOME_SECOND        = 11;
  localparam realtime   RESET_LENGTH_NS    = 320.0;

  string     test_name;
  int        seed;
  real       core_period_ns;
  real       link_period_ns;
  real       apb_period_ns;
  realtime   watchdog_ns;

  int        home_pe;
  bit [6:0]  window_base;
  bit [6:0]  outside_base;
  int        resp_timeout_cycles;

  // Requests popped while this is set give the acceptance rate (bind file)
  bit        rate_window;

  // traffic shaping, changed by each test
  int        ace_delay_max;
  int        tx_ready_percent;
  int        tx_rsp_ready_percent;
  int        pe_delay_max;
  int        pe_retry_percent;
  int        rx_withdraw_percent;
  int        ace_error_percent;

  // ===========================================================================
  // Failure accounting
  // ===========================================================================

  int failure_count;
  bit trace;

  function automatic void fail(string message);
    failure_count++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (failure_count >= 60) begin
      $display("BENCH FAIL too many failures, run stopped");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note %0.3f ns: %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Random helpers
  // ===========================================================================

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit [255:0] random_granule();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // Remote processing elements exclude both home numbers used by the runs
  function automatic int random_remote_pe();
    int pe;
    do pe = random_range(0, 15); while (pe == HOME_FIRST || pe == HOME_SECOND);
    return pe;
  endfunction

  function automatic int random_remote_pe_except(int excluded);
    int pe;
    do pe = random_remote_pe(); while (pe == excluded);
    return pe;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  task automatic run_clocks(real core_phase, real link_phase, real apb_phase);
    fork
      begin
        #(core_phase);
        forever begin
          clk_core = 1'b1;
          #(core_period_ns / 2.0);
          clk_core = 1'b0;
          #(core_period_ns / 2.0);
        end
      end
      begin
        #(link_phase);
        forever begin
          clk_link = 1'b1;
          #(link_period_ns / 2.0);
          clk_link = 1'b0;
          #(link_period_ns / 2.0);
        end
      end
      begin
        #(apb_phase);
        forever begin
          pclk = 1'b1;
          #(apb_period_ns / 2.0);
          pclk = 1'b0;
          #(apb_period_ns / 2.0);
        end
      end
    join_none
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic link_cycles(int count);
    repeat (count) @(posedge clk_link);
  endtask

  // ===========================================================================
  // Reference model: lines, sets, memory and remote caches
  // ===========================================================================

  class LineRecord;
    bit [28:0]  line;
    state_t     state;
    bit [15:0]  mask;
    bit [15:0]  maybe_mask;
    bit [63:0]  interventions[$];
    AceOp       ops[$];
    int         expected_writes;
    Txn         active;
    bit         uncertain;
  endclass

  class Eviction;
    int         cause_pe;
    bit [28:0]  cause_line;
    bit         found;
    bit [28:0]  victim;
    kind_t      kind;
    bit [15:0]  targets;
    bit [15:0]  seen;
    bit [15:0]  answered;
    bit [7:0]   tid;
    bit         complete;
    realtime    start_time;
  endclass

  class SetRecord;
    bit [28:0]  lines[$];
    Eviction    eviction;
    bit         busy;
  endclass

  LineRecord  line_table[bit [28:0]];
  LineRecord  granule_table[bit [26:0]];
  SetRecord   set_table[bit [8:0]];
  bit [255:0] expected_memory[bit [26:0]];
  bit [255:0] slave_memory[bit [26:0]];
  state_t     pe_state[bit [32:0]];
  bit [255:0] pe_data[bit [32:0]];

  // bench-side counts compared with the block's counters
  int         count_accepted;
  int         count_retry;
  int         count_duplicate_answers;
  int         count_stale_expected;
  int         protocol_events;
  int         lines_allocated;

  // Memory contents before any write: the address and beat in every word
  function automatic bit [255:0] initial_granule(bit [26:0] granule);
    bit [255:0] value;
    for (int beat = 0; beat < 4; beat++) value[beat*64 +: 64] = {8'hA5, 3'd0, granule, 16'h5A00, 6'd0, beat[1:0]};
    return value;
  endfunction

  function automatic bit [255:0] expected_granule(bit [28:0] line);
    bit [26:0] granule;
    granule = line[26:0];
    if (expected_memory.exists(granule)) return expected_memory[granule];
    return initial_granule(granule);
  endfunction

  function automatic bit [255:0] slave_granule(bit [26:0] granule);
    if (slave_memory.exists(granule)) return slave_memory[granule];
    return initial_granule(granule);
  endfunction

  function automatic SetRecord set_record(bit [8:0] set);
    if (!set_table.exists(set)) set_table[set] = new;
    return set_table[set];
  endfunction

  function automatic LineRecord line_record(bit [28:0] line);
    if (!line_table.exists(line)) begin
      LineRecord record;
      SetRecord  set_entry;
      record = new;
      record.line  = line;
      record.state = ST_I;
      record.mask  = 0;
      line_table[line] = record;
      granule_table[line[26:0]] = record;
      set_entry = set_record(set_of(line));
      set_entry.lines.push_back(line);
    end
    return line_table[line];
  endfunction

  function automatic bit [32:0] pe_key(int pe, bit [28:0] line);
    bit [3:0] pe_bits;
    pe_bits = pe[3:0];
    return {pe_bits, line};
  endfunction

  function automatic state_t cache_state(int pe, bit [28:0] line);
    bit [32:0] key;
    key = pe_key(pe, line);
    if (pe_state.exists(key)) return pe_state[key];
    return ST_I;
  endfunction

  function automatic void cache_set(int pe, bit [28:0] line, state_t state, bit [255:0] data);
    bit [32:0] key;
    key = pe_key(pe, line);
    pe_state[key] = state;
    pe_data[key]  = data;
  endfunction

  function automatic bit [255:0] cache_data(int pe, bit [28:0] line);
    bit [32:0] key;
    key = pe_key(pe, line);
    if (pe_data.exists(key)) return pe_data[key];
    return random_granule();
  endfunction

  function automatic int set_occupancy(bit [8:0] set);
    SetRecord set_entry;
    int       count;
    set_entry = set_record(set);
    count = 0;
    foreach (set_entry.lines[i]) begin
      if (line_table[set_entry.lines[i]].state != ST_I) count++;
    end
    return count;
  endfunction

  function automatic int owner_of(bit [15:0] mask);
    for (int pe = 0; pe < 16; pe++) if (mask[pe]) return pe;
    return -1;
  endfunction

  function automatic int bit_count(bit [15:0] mask);
    int count;
    count = 0;
    for (int pe = 0; pe < 16; pe++) if (mask[pe]) count++;
    return count;
  endfunction

  // Fresh line of the window in a given set; every call returns a new line
  function automatic bit [28:0] window_line(bit [8:0] set);
    bit [28:0] line;
    do begin
      line = {window_base, 13'($urandom), set};
    end while (line_table.exists(line));
    void'(line_record(line));
    lines_allocated++;
    return line;
  endfunction

  // Fresh line outside the window whose ACE-Lite address cannot alias a window line
  function automatic bit [28:0] outside_line();
    bit [28:0] line;
    do begin
      line = {outside_base, 22'($urandom)};
    end while (line_table.exists(line));
    void'(line_record(line));
    return line;
  endfunction

  function automatic bit [8:0] random_free_set();
    bit [8:0] set;
    do set = 9'($urandom); while (set_table.exists(set));
    void'(set_record(set));
    return set;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected outcome of a home request (interface section 4.2)
  // ---------------------------------------------------------------------------

  function automatic expect_t home_expectation(int requester, kind_t kind, bit [28:0] line);
    LineRecord record;
    expect_t   outcome;
    bit [15:0] requester_bit;
    bit [15:0] sharers;
    int        owner;
    bit        owner_is_requester;
    state_t    state;

    record        = line_record(line);
    state         = record.state;
    requester_bit = 16'(1) << requester;
    sharers       = record.mask & ~requester_bit;
    owner         = state == ST_M ? owner_of(record.mask) : -1;
    owner_is_requester = state == ST_M && owner == requester;

    outcome.response             = K_DONE;
    outcome.protocol             = 0;
    outcome.intervention         = K_UNKNOWN;
    outcome.intervention_targets = 0;
    outcome.memory_read          = 0;
    outcome.castout_write        = 0;
    outcome.final_state          = state;
    outcome.final_mask           = record.mask;

    // an owner asking for its own line is served as if the line were invalid
    if (owner_is_requester && kind != K_CASTOUT && kind != K_FLUSH_DATA) begin
      outcome.protocol = 1;
      state   = ST_I;
      sharers = 0;
    end

    case (kind)
      K_READ_HOME: begin
        outcome.response    = K_DATA_ONLY;
        outcome.memory_read = 1;
        outcome.final_state = ST_S;
        if (state == ST_M) begin
          outcome.intervention         = K_READ_OWNER;
          outcome.intervention_targets = record.mask;
          outcome.final_mask           = record.mask | requester_bit;
        end else begin
          outcome.final_mask = (state == ST_S ? record.mask : 16'd0) | requester_bit;
        end
      end
      K_READ_TO_OWN_HOME: begin
        outcome.response    = K_DATA_ONLY;
        outcome.memory_read = 1;
        outcome.final_state = ST_M;
        outcome.final_mask  = requester_bit;
        if (state == ST_M) begin
          outcome.intervention         = K_READ_TO_OWN_OWNER;
          outcome.intervention_targets = record.mask;
        end else if (state == ST_S && sharers != 0) begin
          outcome.intervention         = K_DKILL_SHARER;
          outcome.intervention_targets = sharers;
        end
      end
      K_IO_READ_HOME: begin
        outcome.response    = K_DATA_ONLY;
        outcome.memory_read = 1;
        if (state == ST_M) begin
          outcome.intervention         = K_IO_READ_OWNER;
          outcome.intervention_targets = record.mask;
        end
      end
      K_DKILL_HOME: begin
        outcome.final_state = ST_M;
        outcome.final_mask  = requester_bit;
        if (state == ST_M) begin
          outcome.intervention         = K_READ_TO_OWN_OWNER;
          outcome.intervention_targets = record.mask;
        end else if (state == ST_S && sharers != 0) begin
          outcome.intervention         = K_DKILL_SHARER;
          outcome.intervention_targets = sharers;
        end
      end
      K_FLUSH: begin
        outcome.final_state = ST_I;
        outcome.final_mask  = 0;
        if (state == ST_M) begin
          outcome.intervention         = K_READ_TO_OWN_OWNER;
          outcome.intervention_targets = record.mask;
        end else if (state == ST_S && sharers != 0) begin
          outcome.intervention         = K_DKILL_SHARER;
          outcome.intervention_targets = sharers;
        end
      end
      K_CASTOUT, K_FLUSH_DATA: begin
        if (owner_is_requester) begin
          outcome.castout_write = 1;
          outcome.final_state   = ST_I;
          outcome.final_mask    = 0;
        end else begin
          outcome.protocol = 1;
        end
      end
      default: ;
    endcase

    outcome.needs_entry = record.state == ST_I && outcome.final_state != ST_I;
    return outcome;
  endfunction

  // ===========================================================================
  // Reset idle checks (interface section 6.1) and scan outputs
  // ===========================================================================

  bit      power_up_done;
  realtime core_reset_fall_time;
  realtime link_reset_fall_time;
  realtime apb_reset_fall_time;
  realtime core_reset_rise_time;
  realtime link_reset_rise_time;
  int      core_reset_count;
  int      link_reset_count;

  always @(negedge rst_core_n) core_reset_fall_time = $realtime;
  always @(negedge rst_link_n) link_reset_fall_time = $realtime;
  always @(negedge rst_apb_n)  apb_reset_fall_time  = $realtime;
  always @(posedge rst_core_n) begin
    core_reset_rise_time = $realtime;
    core_reset_count++;
  end
  always @(posedge rst_link_n) begin
    link_reset_rise_time = $realtime;
    link_reset_count++;
  end

  always @(negedge clk_link) begin
    if (!rst_link_n && $realtime - link_reset_fall_time > link_period_ns) begin
      if (srio_tx_valid !== 1'b0) fail("srio_tx_valid not low during link reset");
    end
    if (!rst_link_n && $realtime - link_reset_fall_time > 4.0 * link_period_ns) begin
      if (srio_rx_ready !== 1'b0) fail("srio_rx_ready not low four link cycles into a link reset");
      if (srio_rx_rsp_ready !== 1'b0) fail("srio_rx_rsp_ready not low four link cycles into a link reset");
    end
    if (power_up_done && !rst_core_n && $realtime - core_reset_fall_time > 4.0 * link_period_ns) begin
      if (srio_rx_ready !== 1'b0) fail("srio_rx_ready not low four link cycles into a core reset");
      if (srio_rx_rsp_ready !== 1'b0) fail("srio_rx_rsp_ready not low four link cycles into a core reset");
    end
  end

  int core_edges_after_reset;

  always @(negedge clk_core) begin
    if (!rst_core_n && $realtime - core_reset_fall_time > core_period_ns) begin
      if (ace_arvalid !== 1'b0) fail("ace_arvalid not low during core reset");
      if (ace_awvalid !== 1'b0) fail("ace_awvalid not low during core reset");
      if (ace_wvalid !== 1'b0) fail("ace_wvalid not low during core reset");
    end
    if (power_up_done && rst_core_n && core_edges_after_reset >= 4) begin
      if (ace_rready !== 1'b1) fail($sformatf("ace_rready not high %0.1f ns after rst_core_n rose", $realtime - core_reset_rise_time));
      if (ace_bready !== 1'b1) fail("ace_bready not high outside core reset");
    end
  end

  // The ready check starts in the fourth core cycle after the reset ends,
  // counting the cycle that begins at the first rising edge as the first.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_edges_after_reset <= 0;
    else if (core_edges_after_reset < 8) core_edges_after_reset <= core_edges_after_reset + 1;
  end

  always @(negedge pclk) begin
    if (!rst_apb_n && $realtime - apb_reset_fall_time > apb_period_ns) begin
      if (apb_pready !== 1'b0) fail("apb_pready not low during APB reset");
    end
  end

  always @(negedge clk_core) begin
    if ($realtime > 2.0 && scan_out !== 8'd0) fail($sformatf("scan_out %02h with scan_en low", scan_out));
  end

  always @(posedge clk_core) scan_in <= 8'($urandom);

  // ===========================================================================
  // APB master
  // ===========================================================================

  bit apb_busy;

  // Returns aborted when rst_apb_n falls during the access
  task automatic apb_access_body(bit write, bit [11:0] address, bit [31:0] write_data, output bit [31:0] read_data,
                            output bit error, output bit aborted);
    int waited;
    wait (!apb_busy);
    apb_busy = 1;
    aborted = 0;
    error = 0;
    read_data = 0;
    @(posedge pclk);
    #1;
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (!rst_apb_n) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 40) begin
        fail($sformatf("APB access to %03h not completed within 32 pclk cycles", address));
        aborted = 1;
        break;
      end
    end
    @(posedge pclk);
    #1;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = 12'($urandom);
    apb_pwdata  = $urandom;
    apb_busy = 0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] ignored;
    bit        error;
    bit        aborted;
    apb_access(1, address, value, ignored, error, aborted);
    if (!aborted && error) fail($sformatf("APB write to %03h answered pslverr", address));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] value);
    bit error;
    bit aborted;
    apb_access(0, address, 0, value, error, aborted);
    if (!aborted && error) fail($sformatf("APB read of %03h answered pslverr", address));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  // ===========================================================================
  // SRIO inbound driver (endpoint to block)
  // ===========================================================================

  Packet   rx_request_queue[$];
  Packet   rx_response_queue[$];
  Packet   rx_current;
  int      rx_beat;
  bit      rx_hold_requests;
  realtime rx_first_beat_times[$];
  bit      rx_record_times;
  realtime rx_ready_rise_time;

  task automatic rx_drive_idle();
    srio_rx_valid  = 0;
    srio_rx_sop    = 1'($urandom);
    srio_rx_eop    = 1'($urandom);
    srio_rx_header = {$urandom, $urandom};
    srio_rx_data   = {$urandom, $urandom};
  endtask

  initial begin : srio_rx_driver
    bit fire;
    bit withdrawn;
    rx_current = null;
    rx_beat = 0;
    rx_drive_idle();
    forever begin
      // A link reset that falls before the edge clears the readies at once,
      // so the beat is judged 5 ps before the edge, as on srio_tx
      @(negedge clk_link);
      #(link_period_ns / 2.0 - 0.005);
      fire = 0;
      if (rx_current != null && srio_rx_valid === 1'b1)
        fire = rx_current.response_class ? srio_rx_rsp_ready === 1'b1 : srio_rx_ready === 1'b1;
      @(posedge clk_link);
      #0.5;
      if (fire) begin
        if (rx_beat == 0) begin
          if (trace) $display("trace %0.1f rx %h %s", $realtime, rx_current.header, header_text(rx_current.header));
          rx_current.first_beat_time = $realtime;
          taken_near_core_reset(rx_current);
          if (rx_record_times && !rx_current.response_class) rx_first_beat_times.push_back($realtime);
        end
        rx_beat++;
        if (rx_beat == rx_current.beats) begin
          rx_current.last_beat_time = $realtime;
          rx_current.sent = 1;
          rx_current = null;
          rx_beat = 0;
        end
      end

      // a packet that has not started may give way to a response
      if (rx_current != null) begin
        if (rx_beat == 0 && !rx_current.response_class && rx_response_queue.size() > 0) begin
          rx_request_queue.push_front(rx_current);
          rx_current = null;
        end
      end
      if (rx_current == null) begin
        if (rx_response_queue.size() > 0) rx_current = rx_response_queue.pop_front();
        else if (rx_request_queue.size() > 0 && !rx_hold_requests) rx_current = rx_request_queue.pop_front();
      end

      withdrawn = 0;
      if (rx_current != null) withdrawn = rx_beat == 0 && chance(rx_withdraw_percent);
      if (rx_current == null || withdrawn) begin
        rx_drive_idle();
      end else begin
        srio_rx_valid  = 1;
        srio_rx_sop    = rx_beat == 0;
        srio_rx_eop    = rx_beat == rx_current.beats - 1;
        srio_rx_header = rx_beat == 0 ? rx_current.header : {$urandom, $urandom};
        srio_rx_data   = rx_current.beat(rx_beat);
      end
    end
  end

  function automatic void send_packet(Packet packet);
    if (packet.response_class) rx_response_queue.push_back(packet);
    else rx_request_queue.push_back(packet);
  endfunction

  // ===========================================================================
  // SRIO outbound monitor (block to endpoint)
  // ===========================================================================

  bit        tx_in_packet;
  bit [63:0] tx_header;
  bit [255:0] tx_data;
  int        tx_beat;
  int        tx_beats;
  bit        tx_class_response;
  realtime   tx_start_time;
  realtime   tx_data_only_times[$];
  realtime   tx_done_times[$];
  bit        tx_record_times;
  bit        tx_force_ready;
  bit        turn_watch;
  bit        turn_intervention;
  int        turn_responses;
  int        turn_total;

  // beat sampled half a cycle before the edge that may take it
  bit        tx_sample_sop;
  bit        tx_sample_eop;
  bit [63:0] tx_sample_header;
  bit [63:0] tx_sample_data;
  realtime   tx_sample_time;

  // packets that a link reset cut on srio_tx, discarded by the endpoint
  bit [63:0] tx_cut_headers[$];

  initial begin : srio_tx_monitor
    bit       response_class;
    bit       ready;
    bit       fire;
    srio_tx_ready     = 0;
    srio_tx_rsp_ready = 0;
    tx_in_packet = 0;
    forever begin
      @(negedge clk_link);
      response_class = tx_in_packet ? tx_class_response : srio_tx_header[63:60] == 4'd13;
      ready = response_class ? srio_tx_rsp_ready : srio_tx_ready;
      fire  = srio_tx_valid === 1'b1 && ready;
      tx_sample_sop    = srio_tx_sop === 1'b1;
      tx_sample_eop    = srio_tx_eop === 1'b1;
      tx_sample_header = srio_tx_header;
      tx_sample_data   = srio_tx_data;
      tx_sample_time   = $realtime;
      if (power_up_done && rst_link_n && tx_in_packet && srio_tx_valid !== 1'b1) begin
        fail("srio_tx_valid fell before the last beat of a packet");
        tx_in_packet = 0;
      end

      // A link reset that falls before the edge takes no beat and cuts the
      // packet. The beat is judged 5 ps before the edge, so that processes
      // that wake on the edge still see a packet that it ends.
      #(link_period_ns / 2.0 - 0.005);
      if (!rst_link_n) begin
        if (tx_in_packet) begin
          tx_cut_headers.push_back(tx_header);
          if (trace) $display("trace %0.1f tx cut %s after %0d beats", $realtime, header_text(tx_header), tx_beat);
        end
        tx_in_packet = 0;
      end else if (power_up_done && fire) begin
        tx_accept_beat();
      end
      @(posedge clk_link);
      #0.5;
      srio_tx_ready     = tx_force_ready || chance(tx_ready_percent);
      srio_tx_rsp_ready = tx_force_ready || chance(tx_rsp_ready_percent);
    end
  end

  task automatic tx_accept_beat();
    if (!tx_in_packet) begin
      if (!tx_sample_sop) fail("srio_tx first beat without srio_tx_sop");
      tx_header         = tx_sample_header;
      tx_class_response = tx_sample_header[63:60] == 4'd13;
      tx_beats          = kind_has_data(header_kind(tx_sample_header)) ? 4 : 1;
      tx_beat           = 0;
      tx_start_time     = tx_sample_time;
      if (turn_watch && kind_is_response(header_kind(tx_sample_header))) begin
        turn_total++;
        if (!turn_intervention) turn_responses++;
      end
      if (turn_watch && kind_is_intervention(header_kind(tx_sample_header))) turn_intervention = 1;
      if (header_kind(tx_sample_header) == K_UNKNOWN)
        fail($sformatf("block sent an undefined packet type %02h", tx_sample_header[63:56]));
    end else if (tx_sample_sop) begin
      fail("srio_tx_sop high inside a packet");
    end
    tx_data[tx_beat*64 +: 64] = tx_sample_data;
    tx_beat++;
    if (tx_sample_eop != (tx_beat == tx_beats)) fail($sformatf("srio_tx_eop wrong on beat %0d of %s", tx_beat - 1, header_text(tx_header)));
    if (tx_beat == tx_beats) begin
      if (trace) $display("trace %0.1f tx %s", $realtime, header_text(tx_header));
      tx_in_packet = 0;
      tx_dispatch(tx_header, tx_data, tx_start_time);
    end else begin
      tx_in_packet = 1;
    end
  endtask

  // ===========================================================================
  // Remote processing elements: answers to the block's interventions
  // ===========================================================================

  class Answer;
    Packet   packet;
    realtime due;
    int      pe;
  endclass

  Answer     answer_queue[$];
  Answer     held_answers[$];
  bit [63:0] deferred_interventions[$];
  bit        hold_pe[16];
  bit [63:0] expected_resends[$];
  int        answers_sent;
  int        interventions_seen;

  function automatic void schedule_answer(int pe, kind_t kind, bit [63:0] header, bit [255:0] data);
    Answer answer;
    answer = new;
    answer.packet = make_packet(make_header(kind, pe, home_pe, 0, header_tid(header), header_address(header)),
                        data, kind_has_data(kind) ? 4 : 1);
    answer.pe  = pe;
    answer.due = $realtime + link_period_ns * random_range(1, pe_delay_max + 1);
    if (trace) $display("trace %0.1f answer %s held %0b", $realtime, header_text(answer.packet.header), hold_pe[pe]);
    if (hold_pe[pe]) held_answers.push_back(answer);
    else answer_queue.push_back(answer);
  endfunction

  initial begin : answer_sender
    forever begin
      @(posedge clk_link);
      for (int i = 0; i < answer_queue.size(); i++) begin
        if (answer_queue[i].due <= $realtime) begin
          send_packet(answer_queue[i].packet);
          answers_sent++;
          answer_queue.delete(i);
          break;
        end
      end
    end
  end

  task automatic release_pe(int pe);
    hold_pe[pe] = 0;
    for (int i = 0; i < held_answers.size(); i++) begin
      if (held_answers[i].pe == pe) begin
        held_answers[i].due = $realtime;
        answer_queue.push_back(held_answers[i]);
        held_answers.delete(i);
        i--;
      end
    end
  endtask

  // A PE answers an intervention that it held back once its own request for
  // the line has been answered, from the copy that it holds by then.
  initial begin : deferred_sender
    forever begin
      @(posedge clk_link);
      for (int i = 0; i < deferred_interventions.size(); i++) begin
        bit [63:0] header;
        header = deferred_interventions[i];
        if (!request_in_flight(header_destination(header), header_address(header))) begin
          deferred_interventions.delete(i);
          void'(pe_answer(header_destination(header), header));
          i--;
        end
      end
    end
  end

  // The PE answers from its own copy; returns 1 when it gave a final answer
  function automatic bit pe_answer(int pe, bit [63:0] header);
    kind_t      kind;
    bit [28:0]  line;
    state_t     state;
    bit [255:0] data;
    LineRecord  record;
    kind   = header_kind(header);
    line   = header_address(header);
    state  = cache_state(pe, line);
    data   = cache_data(pe, line);
    record = line_record(line);

    // held back while the PE's own request for the line is in flight; a
    // PE under hold_pe is answered by the test itself
    if (!hold_pe[pe] && request_in_flight(pe, line)) begin
      deferred_interventions.push_back(header);
      return 1;
    end
    if (intervention_deferred(pe, header)) return 0;

    if (chance(pe_retry_percent)) begin
      expected_resends.push_back(header);
      schedule_answer(pe, K_RETRY, header, 0);
      return 0;
    end

    case (kind)
      K_DKILL_SHARER: begin
        cache_set(pe, line, ST_I, 0);
        schedule_answer(pe, K_DONE, header, 0);
      end
      K_READ_OWNER, K_READ_TO_OWN_OWNER, K_IO_READ_OWNER: begin
        if (state == ST_M) begin
          expected_memory[line[26:0]] = data;
          record.expected_writes++;
          if (kind == K_READ_OWNER) cache_set(pe, line, ST_S, data);
          if (kind == K_READ_TO_OWN_OWNER) cache_set(pe, line, ST_I, 0);
          schedule_answer(pe, K_DATA_ONLY, header, data);
        end else begin
          if (kind == K_READ_TO_OWN_OWNER) cache_set(pe, line, ST_I, 0);
          schedule_answer(pe, K_DONE, header, 0);
        end
      end
      default: schedule_answer(pe, K_DONE, header, 0);
    endcase
    return 1;
  endfunction

  function automatic bit eviction_open(Eviction eviction);
    if (eviction == null) return 0;
    return !eviction.complete;
  endfunction

  function automatic bit [28:0] eviction_cause(Eviction eviction);
    if (eviction == null) return 0;
    return eviction.cause_line;
  endfunction

  function automatic void check_eviction_intervention(Eviction eviction, bit [63:0] header);
    int pe;
    pe = header_destination(header);
    if (header_kind(header) != eviction.kind)
      fail($sformatf("eviction of %07h sent %s, expected %s", eviction.victim, kind_name(header_kind(header)), kind_name(eviction.kind)));
    if (!eviction.targets[pe])
      fail($sformatf("eviction of %07h sent an intervention to PE %0d, which the directory does not record", eviction.victim, pe));
    if (eviction.seen[pe])
      fail($sformatf("eviction of %07h sent two interventions to PE %0d", eviction.victim, pe));
    if (header_tid(header) != eviction.tid)
      fail($sformatf("eviction of %07h used tid %02h and %02h", eviction.victim, eviction.tid, header_tid(header)));
    if (header_secondary(header) != home_pe)
      fail($sformatf("eviction intervention %s: sec_pe is not home_pe %0d", header_text(header), home_pe));
    eviction.seen[pe] = 1;
  endfunction

  function automatic void finish_eviction(Eviction eviction);
    LineRecord record;
    record = line_record(eviction.victim);
    record.state = ST_I;
    record.mask  = 0;
    eviction.complete = 1;
  endfunction

  // Intervention for a line of the window that some transaction or eviction owns
  function automatic void on_intervention(bit [63:0] header);
    kind_t     kind;
    int        pe;
    bit [28:0] line;
    LineRecord record;
    SetRecord  set_entry;
    Eviction   eviction;
    bit        resend;
    bit        to_eviction;
    bit        final_answer;

    interventions_seen++;
    kind      = header_kind(header);
    pe        = header_destination(header);
    line      = header_address(header);
    record    = line_record(line);
    set_entry = set_record(set_of(line));
    eviction  = set_entry.eviction;

    if (header_source(header) != home_pe) fail($sformatf("intervention %s: src_pe is not home_pe %0d", header_text(header), home_pe));
    if (header[35:29] != 0) fail($sformatf("intervention %s: reserved bits %02h", header_text(header), header[35:29]));
    if (line[28:22] != window_base) fail($sformatf("intervention %s outside the window", header_text(header)));
    if (pe == HOME_FIRST || pe == HOME_SECOND) fail($sformatf("intervention %s sent to a home number", header_text(header)));
    if (int'(header_tid(header) & 8'h1F) >= TABLE_ENTRIES) fail($sformatf("intervention %s: tid names no table entry", header_text(header)));

    resend = 0;
    foreach (expected_resends[i]) begin
      if (expected_resends[i] == header) begin
        expected_resends.delete(i);
        resend = 1;
        break;
      end
    end

    to_eviction = 0;
    if (eviction_open(eviction)) begin
      bit other_kind;
      other_kind = 1;
      if (record.active != null) other_kind = record.active.expected_valid && kind != record.active.expected.intervention;
      if (eviction.found) begin
        to_eviction = line == eviction.victim;
      end else if (line != eviction.cause_line && record.state != ST_I && other_kind) begin
        eviction.found   = 1;
        eviction.victim  = line;
        eviction.kind    = record.state == ST_M ? K_READ_TO_OWN_OWNER : K_DKILL_SHARER;
        eviction.targets = record.mask;
        eviction.tid     = header_tid(header);
        to_eviction = 1;
      end
    end

    if (!resend) begin
      if (to_eviction) check_eviction_intervention(eviction, header);
      else if (record.active != null || record.uncertain) record.interventions.push_back(header);
      else fail($sformatf("intervention %s for a line with no open request or eviction", header_text(header)));
    end

    if (trace) $display("trace %0.1f intervention to %0d resend %0b eviction %0b", $realtime, pe, resend, to_eviction);
    final_answer = pe_answer(pe, header);
    if (to_eviction && final_answer) begin
      eviction.answered[pe] = 1;
      if (eviction.answered == eviction.targets) finish_eviction(eviction);
    end
  endfunction

  // ===========================================================================
  // Outbound dispatch and response matching
  // ===========================================================================

  Txn      open_txns[bit [11:0]];
  bit [7:0] next_tid[16];
  int      alternate_home;
  int      observed_home;

  function automatic bit [11:0] txn_key(int pe, bit [7:0] tid);
    bit [3:0] pe_bits;
    pe_bits = pe[3:0];
    return {pe_bits, tid};
  endfunction

  function automatic void tx_dispatch(bit [63:0] header, bit [255:0] data, realtime start_time);
    kind_t     kind;
    bit [11:0] key;
    Txn        txn;
    kind = header_kind(header);
    if (tx_record_times && kind == K_DATA_ONLY) tx_data_only_times.push_back(start_time);
    if (tx_record_times && kind == K_DONE) tx_done_times.push_back(start_time);
    if (kind_is_intervention(kind)) begin
      on_intervention(header);
      return;
    end
    if (!kind_is_response(kind)) begin
      fail($sformatf("block sent a request %s", header_text(header)));
      return;
    end
    key = txn_key(header_destination(header), header_tid(header));
    if (!open_txns.exists(key)) begin
      fail($sformatf("response %s matches no open request", header_text(header)));
      return;
    end
    txn = open_txns[key];
    open_txns.delete(key);
    if (txn.abandoned && start_time > txn.late_limit) begin
      fail($sformatf("response %s to a request issued before a core reset", header_text(header)));
      return;
    end
    if (header_source(header) != home_pe && header_source(header) != alternate_home)
      fail($sformatf("response %s: src_pe is not home_pe %0d", header_text(header), home_pe));
    observed_home = header_source(header);
    if (header_secondary(header) != 0) fail($sformatf("response %s: sec_pe not 0", header_text(header)));
    if (header[35:29] != 0) fail($sformatf("response %s: reserved bits %02h", header_text(header), header[35:29]));
    if (header_address(header) != txn.line)
      fail($sformatf("response %s: address differs from the request's %07h", header_text(header), txn.line));
    txn.response_kind   = kind;
    txn.response_header = header;
    txn.response_data   = data;
    txn.response_time   = start_time;
    txn.responded       = 1;
    if (kind == K_RETRY) count_retry++;
  endfunction

  function automatic bit request_in_flight(int pe, bit [28:0] line);
    foreach (open_txns[key]) begin
      Txn txn;
      txn = open_txns[key];
      if (txn.requester == pe && txn.line == line && !txn.local_side && !txn.responded && !txn.abandoned) return 1;
    end
    return 0;
  endfunction

  // ===========================================================================
  // ACE-Lite slave: memory and local caches
  // ===========================================================================

  class ReadBurst;
    AceOp op;
    int   beat;
    int   beats;
    int   delay;
    bit   error;
  endclass

  class WriteBurst;
    AceOp op;
    int   beats;
    int   delay;
    bit   error;
  endclass

  ReadBurst  read_bursts[64][$];
  WriteBurst write_addresses[$];
  bit [63:0] write_beats[$];
  bit        write_lasts[$];
  WriteBurst write_responses[64][$];
  int        writes_pending[bit [26:0]];
  ReadBurst  r_current;
  WriteBurst b_current;
  int        ace_reads_issued;
  int        ace_writes_issued;
  int        ace_invalidates_issued;

  // AXI stability of the block's channels
  bit        ar_waiting;
  bit [49:0] ar_held;
  bit        aw_waiting;
  bit [37:0] aw_held;
  bit        w_waiting;
  bit [64:0] w_held;

  task automatic ace_drive_idle_r();
    ace_rvalid = 0;
    ace_rdata  = {$urandom, $urandom};
    ace_rid    = 6'($urandom);
    ace_rresp  = 2'($urandom);
    ace_rlast  = 1'($urandom);
  endtask

  task automatic ace_drive_idle_b();
    ace_bvalid = 0;
    ace_bid    = 6'($urandom);
    ace_bresp  = 2'($urandom);
  endtask

  function automatic void log_op(AceOp op);
    if (!granule_table.exists(op.granule)) begin
      fail($sformatf("%s to %08h, which no request or intervention uses", op_name(op.kind), {op.granule, 5'd0}));
      return;
    end
    granule_table[op.granule].ops.push_back(op);
  endfunction

  function automatic void ace_accept_read(bit [31:0] address, bit [5:0] id, bit [7:0] length, bit [3:0] snoop);
    ReadBurst burst;
    AceOp     op;
    op = new;
    op.granule    = address[31:5];
    op.id         = id;
    op.issue_time = $realtime;
    if (address[4:0] != 0) fail($sformatf("ace_araddr %08h not granule aligned", address));
    if (snoop == 4'b0000) begin
      op.kind = OP_READ_ONCE;
      if (length != 8'd3) fail($sformatf("ReadOnce to %08h with arlen %0d", address, length));
      if (id != 6'd32) fail($sformatf("ReadOnce to %08h with arid %0d, expected 32", address, id));
      if (writes_pending.exists(op.granule) && writes_pending[op.granule] > 0)
        fail($sformatf("ReadOnce to %08h issued before its write completed", address));
      op.data = slave_granule(op.granule);
      ace_reads_issued++;
    end else if (snoop == 4'b1101) begin
      op.kind = OP_MAKE_INVALID;
      if (length != 8'd0) fail($sformatf("MakeInvalid to %08h with arlen %0d", address, length));
      if (id >= 6'(TABLE_ENTRIES)) fail($sformatf("MakeInvalid to %08h with arid %0d, expected a table entry", address, id));
      op.data = 0;
      ace_invalidates_issued++;
    end else begin
      op.kind = OP_READ_ONCE;
      fail($sformatf("ace_arsnoop %b not ReadOnce or MakeInvalid", snoop));
    end
    log_op(op);
    burst = new;
    burst.op    = op;
    burst.beat  = 0;
    burst.beats = op.kind == OP_MAKE_INVALID ? 1 : 4;
    burst.delay = random_range(0, ace_delay_max);
    burst.error = chance(ace_error_percent);
    read_bursts[id].push_back(burst);
  endfunction

  function automatic void ace_join_write();
    WriteBurst burst;
    if (write_addresses.size() == 0 || write_beats.size() < 4) return;
    burst = write_addresses.pop_front();
    for (int beat = 0; beat < 4; beat++) begin
      burst.op.data[beat*64 +: 64] = write_beats.pop_front();
      if (write_lasts.pop_front() != (beat == 3)) fail($sformatf("ace_wlast wrong on beat %0d of the write to %08h", beat, {burst.op.granule, 5'd0}));
    end
    burst.delay = random_range(0, ace_delay_max);
    burst.error = chance(ace_error_percent);
    write_responses[burst.op.id].push_back(burst);
  endfunction

  // Abandon every open transaction; no R or B beat of it follows
  int ace_reset_epoch;

  // reads of these granules are held back until released
  bit ace_held[bit [26:0]];

  // AW and W held low while set
  bit ace_aw_stall;
  bit ace_w_stall;

  function automatic void ace_abandon_all();
    for (int id = 0; id < 64; id++) begin
      read_bursts[id].delete();
      write_responses[id].delete();
    end
    write_addresses.delete();
    write_beats.delete();
    write_lasts.delete();
    writes_pending.delete();
    r_current = null;
    b_current = null;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
  endfunction

  always @(negedge rst_core_n) begin
    ace_reset_epoch++;
    ace_abandon_all();
    ace_drive_idle_r();
    ace_drive_idle_b();
  end

  initial begin : ace_slave
    int        epoch;
    bit        ar_fire;
    bit        aw_fire;
    bit        w_fire;
    bit        r_fire;
    bit        b_fire;
    bit        present_r;
    bit [31:0] ar_address;
    bit [5:0]  ar_id;
    bit [7:0]  ar_length;
    bit [3:0]  ar_snoop;
    bit [31:0] aw_address;
    bit [5:0]  aw_id;
    bit [63:0] w_data;
    bit        w_last;
    ace_arready = 0;
    ace_awready = 0;
    ace_wready  = 0;
    ace_drive_idle_r();
    ace_drive_idle_b();
    r_current = null;
    b_current = null;
    forever begin
      @(negedge clk_core);
      epoch   = ace_reset_epoch;
      ar_fire = ace_arvalid === 1'b1 && ace_arready;
      aw_fire = ace_awvalid === 1'b1 && ace_awready;
      w_fire  = ace_wvalid === 1'b1 && ace_wready;
      r_fire  = ace_rvalid && ace_rready === 1'b1;
      b_fire  = ace_bvalid && ace_bready === 1'b1;
      ar_address = ace_araddr;
      ar_id      = ace_arid;
      ar_length  = ace_arlen;
      ar_snoop   = ace_arsnoop;
      aw_address = ace_awaddr;
      aw_id      = ace_awid;
      w_data     = ace_wdata;
      w_last     = ace_wlast;

      // stability while waiting for ready
      if (power_up_done && rst_core_n) begin
        if (ar_waiting && (ace_arvalid !== 1'b1 || {ar_address, ar_id, ar_length, ar_snoop} != ar_held))
          fail("AR channel changed while waiting for ace_arready");
        if (aw_waiting && (ace_awvalid !== 1'b1 || {aw_address, aw_id} != aw_held))
          fail("AW channel changed while waiting for ace_awready");
        if (w_waiting && (ace_wvalid !== 1'b1 || {w_data, w_last} != w_held))
          fail("W channel changed while waiting for ace_wready");
      end
      ar_waiting = rst_core_n && ace_arvalid === 1'b1 && !ace_arready;
      ar_held    = {ar_address, ar_id, ar_length, ar_snoop};
      aw_waiting = rst_core_n && ace_awvalid === 1'b1 && !ace_awready;
      aw_held    = {aw_address, aw_id};
      w_waiting  = rst_core_n && ace_wvalid === 1'b1 && !ace_wready;
      w_held     = {w_data, w_last};

      @(posedge clk_core);
      #0.3;

      // the interconnect is in reset with the core
      if (!rst_core_n || epoch != ace_reset_epoch) begin
        ace_abandon_all();
        ace_drive_idle_r();
        ace_drive_idle_b();
        ace_arready = 1'($urandom);
        ace_awready = 1'($urandom);
        ace_wready  = 1'($urandom);
        continue;
      end

      if (ar_fire && trace) $display("trace %0.1f ar %08h id %0d len %0d snoop %b", $realtime, ar_address, ar_id, ar_length, ar_snoop);
      if (aw_fire && trace) $display("trace %0.1f aw %08h id %0d", $realtime, aw_address, aw_id);
      if (ar_fire) ace_accept_read(ar_address, ar_id, ar_length, ar_snoop);
      if (aw_fire) begin
        WriteBurst burst;
        AceOp      op;
        op = new;
        op.kind       = OP_WRITE_UNIQUE;
        op.granule    = aw_address[31:5];
        op.id         = aw_id;
        op.issue_time = $realtime;
        if (aw_address[4:0] != 0) fail($sformatf("ace_awaddr %08h not granule aligned", aw_address));
        if (aw_id >= 6'(TABLE_ENTRIES)) fail($sformatf("write to %08h with awid %0d, expected a table entry", aw_address, aw_id));
        if (writes_pending.exists(op.granule)) writes_pending[op.granule]++;
        else writes_pending[op.granule] = 1;
        log_op(op);
        burst = new;
        burst.op = op;
        write_addresses.push_back(burst);
        ace_writes_issued++;
      end
      if (w_fire) begin
        write_beats.push_back(w_data);
        write_lasts.push_back(w_last);
      end
      ace_join_write();

      if (r_fire) begin
        r_current.beat++;
        if (r_current.beat == r_current.beats) begin
          r_current.op.done      = 1;
          r_current.op.done_time = $realtime;
          void'(read_bursts[r_current.op.id].pop_front());
          r_current = null;
        end
      end
      if (b_fire) begin
        slave_memory[b_current.op.granule] = b_current.op.data;
        writes_pending[b_current.op.granule]--;
        b_current.op.done      = 1;
        b_current.op.done_time = $realtime;
        void'(write_responses[b_current.op.id].pop_front());
        b_current = null;
      end

      // delays count down
      for (int id = 0; id < 64; id++) begin
        if (read_bursts[id].size() > 0 && read_bursts[id][0].delay > 0) read_bursts[id][0].delay--;
        if (write_responses[id].size() > 0 && write_responses[id][0].delay > 0) write_responses[id][0].delay--;
      end

      // next R beat: a burst runs to its end, IDs in any order
      if (r_current == null) begin
        int start;
        start = random_range(0, 63);
        for (int k = 0; k < 64; k++) begin
          int id;
          id = (start + k) % 64;
          if (read_bursts[id].size() > 0 && read_bursts[id][0].delay == 0 && !ace_held.exists(read_bursts[id][0].op.granule)) begin
            r_current = read_bursts[id][0];
            break;
          end
        end
      end
      present_r = 0;
      if (r_current != null) present_r = !(r_current.beat == 0 && chance(ace_delay_max > 0 ? 20 : 0));
      if (present_r) begin
        ace_rvalid = 1;
        ace_rid    = r_current.op.id;
        ace_rdata  = r_current.op.kind == OP_READ_ONCE ? r_current.op.data[r_current.beat*64 +: 64] : 64'd0;
        ace_rlast  = r_current.beat == r_current.beats - 1;
        ace_rresp  = r_current.error ? 2'b10 : 2'b00;
      end else begin
        ace_drive_idle_r();
      end

      if (b_current == null) begin
        int start;
        start = random_range(0, 63);
        for (int k = 0; k < 64; k++) begin
          int id;
          id = (start + k) % 64;
          if (write_responses[id].size() > 0 && write_responses[id][0].delay == 0) begin
            b_current = write_responses[id][0];
            break;
          end
        end
      end
      if (b_current != null) begin
        ace_bvalid = 1;
        ace_bid    = b_current.op.id;
        ace_bresp  = b_current.error ? 2'b10 : 2'b00;
      end else begin
        ace_drive_idle_b();
      end

      ace_arready = ace_delay_max == 0 || chance(60);
      ace_awready = !ace_aw_stall && (ace_delay_max == 0 || chance(60));
      ace_wready  = !ace_w_stall && (ace_delay_max == 0 || chance(70));
    end
  end

  // ===========================================================================
  // Home requests
  // ===========================================================================

  int open_requests;

  function automatic bit [7:0] allocate_tid(int pe);
    bit [7:0] tid;
    do begin
      tid = next_tid[pe];
      next_tid[pe] = next_tid[pe] + 8'd1;
    end while (open_txns.exists(txn_key(pe, tid)));
    return tid;
  endfunction

  function automatic Txn new_home(int requester, kind_t kind, bit [28:0] line, bit [255:0] data);
    Txn txn;
    txn = new;
    txn.kind      = kind;
    txn.requester = requester;
    txn.target    = home_pe;
    txn.secondary = 0;
    txn.line      = line;
    txn.data      = data;
    txn.local_side = 0;
    return txn;
  endfunction

  // Issues one attempt of a request
  function automatic void issue(Txn txn);
    bit [63:0] header;
    txn.tid = allocate_tid(txn.requester);
    txn.responded = 0;
    txn.abandoned = 0;
    header = make_header(txn.kind, txn.requester, txn.target, txn.secondary, txn.tid, txn.line);
    txn.packet = make_packet(header, txn.data, kind_has_data(txn.kind) ? 4 : 1);
    txn.send_time = $realtime;
    txn.late_limit = 1.0e12;
    open_txns[txn_key(txn.requester, txn.tid)] = txn;
    send_packet(txn.packet);
  endfunction

  // Waits for the response; returns 0 when none came in time
  task automatic wait_response(Txn txn, realtime limit_ns, output bit arrived);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!txn.responded && $realtime < deadline) @(posedge clk_link);
    arrived = txn.responded;
  endtask

  function automatic void check_ops(Txn txn, LineRecord record, int writes, bit read, bit invalidate_after_read);
    int index;
    int write_count;
    int read_count;
    int invalidate_count;
    bit [7:0] intervention_tid;
    write_count = 0;
    read_count = 0;
    invalidate_count = 0;
    intervention_tid = record.interventions.size() > 0 ? header_tid(record.interventions[0]) : 8'd0;
    foreach (record.ops[i]) begin
      AceOp op;
      op = record.ops[i];
      if (!op.done) fail($sformatf("%s %s %07h: %s not finished when the response left", kind_name(txn.kind), txn.local_side ? "intervention" : "request", txn.line, op_name(op.kind)));
      else if (op.done_time > txn.response_time) fail($sformatf("%s %07h: response sent before %s finished", kind_name(txn.kind), txn.line, op_name(op.kind)));
      case (op.kind)
        OP_WRITE_UNIQUE: begin
          write_count++;
          if (read_count > 0) fail($sformatf("%s %07h: WriteUnique after the ReadOnce", kind_name(txn.kind), txn.line));
        end
        OP_READ_ONCE: begin
          read_count++;
          foreach (record.ops[j]) begin
            if (record.ops[j].kind == OP_WRITE_UNIQUE && (!record.ops[j].done || record.ops[j].done_time > op.issue_time))
              fail($sformatf("%s %07h: ReadOnce issued before the write response", kind_name(txn.kind), txn.line));
          end
        end
        default: begin
          invalidate_count++;
          if (invalidate_after_read && (read_count == 0 || !record.ops[0].done || record.ops[0].done_time > op.issue_time))
            fail($sformatf("%s %07h: MakeInvalid issued before the ReadOnce data returned", kind_name(txn.kind), txn.line));
        end
      endcase
    end
    if (write_count != writes) fail($sformatf("%s %07h: %0d WriteUnique, expected %0d", kind_name(txn.kind), txn.line, write_count, writes));
    if (read_count != (read ? 1 : 0)) fail($sformatf("%s %07h: %0d ReadOnce, expected %0d", kind_name(txn.kind), txn.line, read_count, read ? 1 : 0));
    if (!txn.local_side && invalidate_count != 0) fail($sformatf("%s %07h: MakeInvalid from a home request", kind_name(txn.kind), txn.line));
    record.ops.delete();
  endfunction

  function automatic void check_interventions(Txn txn, LineRecord record);
    expect_t   outcome;
    bit [15:0] seen;
    bit [7:0]  tid;
    outcome = txn.expected;
    seen = 0;
    foreach (record.interventions[i]) begin
      bit [63:0] header;
      int        pe;
      header = record.interventions[i];
      pe = header_destination(header);
      if (i == 0) tid = header_tid(header);
      if (header_kind(header) != outcome.intervention || !outcome.intervention_targets[pe])
        fail($sformatf("%s from %0d to %07h (state %s mask %04h): unexpected %s", kind_name(txn.kind), txn.requester, txn.line,
                       state_name(record.state), record.mask, header_text(header)));
      if (seen[pe]) fail($sformatf("%s %07h: second intervention to PE %0d", kind_name(txn.kind), txn.line, pe));
      if (header_tid(header) != tid) fail($sformatf("%s %07h: interventions with tids %02h and %02h", kind_name(txn.kind), txn.line, tid, header_tid(header)));
      if (header_secondary(header) != txn.requester) fail($sformatf("%s: sec_pe is not the requester %0d", header_text(header), txn.requester));
      seen[pe] = 1;
    end
    if ((seen & outcome.intervention_targets) != outcome.intervention_targets)
      fail($sformatf("%s from %0d to %07h (state %s mask %04h): %s missing to PEs %04h", kind_name(txn.kind), txn.requester, txn.line,
                     state_name(record.state), record.mask, kind_name(outcome.intervention), outcome.intervention_targets & ~seen));
    foreach (record.ops[i]) begin
      if (record.ops[i].kind == OP_WRITE_UNIQUE && record.interventions.size() > 0 && record.ops[i].id != {1'b0, tid[4:0]} && i >= record.ops.size() - 1 - int'(outcome.memory_read))
        fail($sformatf("%s %07h: write awid %0d is not the entry %0d of the interventions", kind_name(txn.kind), txn.line, record.ops[i].id, tid[4:0]));
    end
  endfunction

  // Checks an answered home request against the model and updates the model
  function automatic void complete_home(Txn txn);
    LineRecord record;
    expect_t   outcome;
    int        requester;
    record    = line_record(txn.line);
    outcome   = txn.expected;
    requester = txn.requester;
    count_accepted++;
    if (outcome.protocol) protocol_events++;

    if (txn.response_kind != outcome.response)
      fail($sformatf("%s from %0d to %07h (state %s mask %04h): answered %s, expected %s", kind_name(txn.kind), requester, txn.line,
                     state_name(record.state), record.mask, kind_name(txn.response_kind), kind_name(outcome.response)));
    if (outcome.castout_write) begin
      expected_memory[txn.line[26:0]] = txn.data;
      record.expected_writes++;
    end
    if (txn.response_kind == K_DATA_ONLY && txn.response_data != expected_granule(txn.line))
      fail($sformatf("%s from %0d to %07h: DATA_ONLY carries %h, expected %h", kind_name(txn.kind), requester, txn.line,
                     txn.response_data[63:0], expected_granule(txn.line) >> 0));

    check_interventions(txn, record);
    check_ops(txn, record, record.expected_writes, outcome.memory_read, 0);
    record.expected_writes = 0;
    record.interventions.delete();

    record.state = outcome.final_state;
    record.mask  = outcome.final_mask;
    case (txn.kind)
      K_READ_HOME:        cache_set(requester, txn.line, ST_S, txn.response_data);
      K_READ_TO_OWN_HOME: cache_set(requester, txn.line, ST_M, random_granule());
      K_DKILL_HOME:       cache_set(requester, txn.line, ST_M, random_granule());
      default: ;
    endcase
  endfunction

  // Sends a home request until it is accepted, checking every answer
  task automatic home_body(int requester, kind_t kind, bit [28:0] line, output kind_t result);
    Txn        txn;
    LineRecord record;
    SetRecord  set_entry;
    bit        arrived;
    bit [255:0] data;
    int        attempts;
    record    = line_record(line);
    set_entry = set_record(set_of(line));
    data      = 0;
    if (kind == K_CASTOUT || kind == K_FLUSH_DATA) begin
      data = cache_state(requester, line) == ST_M ? cache_data(requester, line) : random_granule();
    end
    if (kind == K_CASTOUT || kind == K_FLUSH_DATA || kind == K_FLUSH) cache_set(requester, line, ST_I, 0);
    txn = new_home(requester, kind, line, data);
    attempts = 0;
    open_requests++;
    forever begin
      txn.expected       = home_expectation(requester, kind, line);
      txn.expected_valid = 1;
      txn.evicting       = txn.expected.needs_entry && set_occupancy(set_of(line)) >= 4;
      if (txn.evicting && !eviction_open(set_entry.eviction)) begin
        Eviction eviction;
        eviction = new;
        eviction.cause_pe   = requester;
        eviction.cause_line = line;
        eviction.start_time = $realtime;
        set_entry.eviction  = eviction;
      end
      record.active = txn;
      issue(txn);
      wait_response(txn, 200000.0, arrived);
      if (!arrived) begin
        fail($sformatf("no response to %s from %0d tid %02h for %07h (packet %s the port)", kind_name(kind), requester, txn.tid, line,
                       txn.packet.sent ? "taken at" : "never taken by"));
        open_txns.delete(txn_key(requester, txn.tid));
        record.active = null;
        result = K_UNKNOWN;
        open_requests--;
        return;
      end
      if (txn.response_kind != K_RETRY) break;
      if (record.interventions.size() != 0) begin
        fail($sformatf("%s from %0d to %07h answered RETRY after sending %s", kind_name(kind), requester, line, header_text(record.interventions[0])));
        record.interventions.delete();
      end
      if (txn.evicting && eviction_open(set_entry.eviction) && eviction_cause(set_entry.eviction) == line) begin
        if (set_entry.eviction.found) fail($sformatf("%s to %07h answered RETRY but opened the eviction of %07h", kind_name(kind), line, set_entry.eviction.victim));
        else set_entry.eviction = null;
      end
      attempts++;
      if (attempts > 400) begin
        fail($sformatf("%s from %0d to %07h retried 400 times", kind_name(kind), requester, line));
        record.active = null;
        result = K_RETRY;
        open_requests--;
        return;
      end
      link_cycles(random_range(2, 40));
    end
    complete_home(txn);
    record.active = null;
    result = txn.response_kind;
    if (txn.evicting) begin
      realtime deadline;
      deadline = $realtime + 100000.0;
      while (eviction_open(set_entry.eviction) && $realtime < deadline) @(posedge clk_link);
      if (eviction_open(set_entry.eviction)) begin
        fail($sformatf("%s to %07h in a full set: no eviction seen", kind_name(kind), line));
        set_entry.eviction = null;
      end
    end
    open_requests--;
  endtask

  task automatic home_quiet(int requester, kind_t kind, bit [28:0] line);
    kind_t result;
    home(requester, kind, line, result);
  endtask

  // One request at a time per set, so that evictions are attributed exactly
  task automatic home_in_set(int requester, kind_t kind, bit [28:0] line);
    SetRecord set_entry;
    set_entry = set_record(set_of(line));
    while (set_entry.busy) @(posedge clk_link);
    set_entry.busy = 1;
    // A PE that gave the line up to an eviction may still be its recorded
    // owner until the eviction's write completes, so its castout waits.
    if ((kind == K_CASTOUT || kind == K_FLUSH_DATA) && cache_state(requester, line) != ST_M) link_cycles(200);
    home_quiet(requester, kind, line);
    set_entry.busy = 0;
  endtask

  // ===========================================================================
  // Interventions to the local caches (interface section 4.3)
  // ===========================================================================

  task automatic local_body(int remote_home, kind_t kind, bit [28:0] line, bit allow_lost, output kind_t result);
    Txn        txn;
    LineRecord record;
    bit        arrived;
    int        attempts;
    record = line_record(line);
    txn = new;
    txn.kind       = kind;
    txn.requester  = remote_home;
    txn.target     = home_pe;
    txn.secondary  = random_remote_pe();
    txn.line       = line;
    txn.data       = 0;
    txn.local_side = 1;
    attempts = 0;
    open_requests++;
    forever begin
      record.active = txn;
      issue(txn);
      wait_response(txn, allow_lost ? 30000.0 : 200000.0, arrived);
      if (!arrived) begin
        txn.abandoned = 1;
        if (!allow_lost) begin
          fail($sformatf("no response to %s tid %02h for local line %07h", kind_name(kind), txn.tid, line));
          open_txns.delete(txn_key(remote_home, txn.tid));
          result = K_UNKNOWN;
          record.active = null;
          open_requests--;
          return;
        end
        record.ops.delete();
        continue;
      end
      if (txn.response_kind != K_RETRY) break;
      attempts++;
      if (attempts > 400) begin
        fail($sformatf("%s to local %07h retried 400 times", kind_name(kind), line));
        record.active = null;
        open_requests--;
        result = K_RETRY;
        return;
      end
      link_cycles(random_range(2, 40));
    end
    count_accepted++;
    result = txn.response_kind;
    case (kind)
      K_DKILL_SHARER: begin
        if (txn.response_kind != K_DONE) fail($sformatf("DKILL_SHARER to local %07h answered %s", line, kind_name(txn.response_kind)));
      end
      default: begin
        if (txn.response_kind != K_DATA_ONLY) fail($sformatf("%s to local %07h answered %s", kind_name(kind), line, kind_name(txn.response_kind)));
        else if (txn.response_data != slave_granule(line[26:0]))
          fail($sformatf("%s to local %07h: DATA_ONLY differs from the ReadOnce data", kind_name(kind), line));
      end
    endcase
    if (!allow_lost) begin
      int invalidates;
      invalidates = 0;
      foreach (record.ops[i]) if (record.ops[i].kind == OP_MAKE_INVALID) invalidates++;
      if (invalidates != ((kind == K_READ_TO_OWN_OWNER || kind == K_DKILL_SHARER) ? 1 : 0))
        fail($sformatf("%s to local %07h: %0d MakeInvalid", kind_name(kind), line, invalidates));
      check_ops(txn, record, 0, kind != K_DKILL_SHARER, kind == K_READ_TO_OWN_OWNER);
    end else begin
      record.ops.delete();
    end
    record.active = null;
    open_requests--;
  endtask

  // ===========================================================================
  // Waiting and final checks
  // ===========================================================================

  function automatic bit ace_idle();
    if (write_addresses.size() != 0 || write_beats.size() != 0 || r_current != null || b_current != null) return 0;
    for (int id = 0; id < 64; id++) if (read_bursts[id].size() != 0 || write_responses[id].size() != 0) return 0;
    return 1;
  endfunction

  task automatic wait_idle(realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while ($realtime < deadline &&
           (open_requests != 0 || answer_queue.size() != 0 || rx_request_queue.size() != 0 ||
            rx_response_queue.size() != 0 || rx_current != null || !ace_idle()))
      @(posedge clk_link);
    link_cycles(60);
    if (open_requests != 0 || answer_queue.size() != 0 || !ace_idle())
      fail($sformatf("traffic did not drain: %0d requests, %0d answers open", open_requests, answer_queue.size()));
  endtask

  // Every eviction write must be done and memory must match the model
  task automatic check_memory();
    foreach (line_table[line]) begin
      LineRecord record;
      record = line_table[line];
      if (record.expected_writes != 0) begin
        int writes;
        writes = 0;
        foreach (record.ops[i]) if (record.ops[i].kind == OP_WRITE_UNIQUE && record.ops[i].done) writes++;
        if (writes != record.expected_writes)
          fail($sformatf("line %07h: %0d eviction writes seen, expected %0d", line, writes, record.expected_writes));
        record.expected_writes = 0;
        record.ops.delete();
      end
      if (slave_granule(line[26:0]) != expected_granule(line))
        fail($sformatf("memory of line %07h holds %h, expected %h", line, slave_granule(line[26:0]) >> 192, expected_granule(line) >> 192));
    end
  endtask

  // Recalls every line of the window to memory and checks each result
  task automatic flush_all();
    foreach (set_table[set]) begin
      SetRecord set_entry;
      set_entry = set_table[set];
      foreach (set_entry.lines[i]) begin
        bit [28:0] line;
        line = set_entry.lines[i];
        if (line[28:22] == window_base && !line_table[line].uncertain && line_table[line].state != ST_I) begin
          home_in_set(random_remote_pe(), K_FLUSH, line);
        end
      end
    end
  endtask

  task automatic check_counters(string what);
    apb_expect(REG_COUNT_REQUESTS, 32'hFFFF_FFFF, count_accepted, {what, " COUNT_REQUESTS"});
    apb_expect(REG_COUNT_RETRY, 32'hFFFF_FFFF, count_retry, {what, " COUNT_RETRY"});
    apb_expect(REG_OCCUPANCY, 32'h3F, 0, {what, " OCCUPANCY"});
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================

  task automatic configure();
    apb_write(REG_CTRL, home_pe);
    apb_write(REG_WINDOW, window_base);
    apb_write(REG_RESP_TIMEOUT, resp_timeout_cycles);
    apb_expect(REG_CTRL, 32'h1FF, home_pe, "CTRL after configuration");
    apb_expect(REG_WINDOW, 32'h7F, window_base, "WINDOW after configuration");
    apb_expect(REG_RESP_TIMEOUT, 32'hFFFF, resp_timeout_cycles, "RESP_TIMEOUT after configuration");
  endtask

  // Time from the core reset's end until requests are served
  task automatic wait_ready_after_core_reset();
    core_cycles(512 + resp_timeout_cycles + 200);
  endtask

  // Model after a core reset: directory and remote caches forget everything
  task automatic forget_coherence();
    foreach (line_table[line]) begin
      line_table[line].state = ST_I;
      line_table[line].mask  = 0;
      line_table[line].interventions.delete();
      line_table[line].expected_writes = 0;
      line_table[line].ops.delete();
    end
    foreach (set_table[set]) set_table[set].eviction = null;
    pe_state.delete();
    pe_data.delete();
    foreach (slave_memory[granule]) expected_memory[granule] = slave_memory[granule];
    expected_resends.delete();
    answer_queue.delete();
    held_answers.delete();
    for (int pe = 0; pe < 16; pe++) hold_pe[pe] = 0;
  endtask

  task automatic assert_resets(bit core, bit link, bit apb, realtime length_ns);
    if (core) rst_core_n = 0;
    if (link) rst_link_n = 0;
    if (apb)  rst_apb_n  = 0;
    #(length_ns);
    if (core) rst_core_n = 1;
    if (link) rst_link_n = 1;
    if (apb)  rst_apb_n  = 1;
  endtask

  // ===========================================================================
  // Shared traffic
  // ===========================================================================

  int      in_flight;
  bit      safe_stop;
  bit      safe_pause;
  int      safe_in_flight;
  realtime last_reset_fall;
  bit      link_resets_only;

  function automatic kind_t random_home_kind();
    case (random_range(0, 9))
      0, 1:    return K_READ_HOME;
      2, 3:    return K_READ_TO_OWN_HOME;
      4:       return K_IO_READ_HOME;
      5:       return K_DKILL_HOME;
      6:       return K_FLUSH;
      7, 8:    return K_CASTOUT;
      default: return K_FLUSH_DATA;
    endcase
  endfunction

  function automatic kind_t random_local_kind();
    case (random_range(0, 3))
      0:       return K_READ_OWNER;
      1:       return K_READ_TO_OWN_OWNER;
      2:       return K_IO_READ_OWNER;
      default: return K_DKILL_SHARER;
    endcase
  endfunction

  task automatic local_in_set(int remote_home, kind_t kind, bit [28:0] line);
    SetRecord set_entry;
    kind_t    result;
    set_entry = set_record(set_of(line));
    while (set_entry.busy) @(posedge clk_link);
    set_entry.busy = 1;
    local_intervention(remote_home, kind, line, 0, result);
    set_entry.busy = 0;
  endtask

  // Random home requests and local interventions, one request at a time per set
  task automatic random_traffic_body(int count, int set_total, int lines_per_set, int parallel, int local_percent);
    bit [28:0] pool[$];
    bit [28:0] local_pool[$];
    for (int s = 0; s < set_total; s++) begin
      bit [8:0] set;
      set = random_free_set();
      for (int l = 0; l < lines_per_set; l++) pool.push_back(window_line(set));
    end
    for (int l = 0; l < 6; l++) local_pool.push_back(outside_line());
    for (int n = 0; n < count; n++) begin
      wait (in_flight < parallel);
      if (chance(local_percent)) begin
        automatic bit [28:0] line = local_pool[random_range(0, local_pool.size() - 1)];
        automatic kind_t     kind = random_local_kind();
        automatic int        remote = random_remote_pe();
        in_flight++;
        fork
          begin
            local_in_set(remote, kind, line);
            in_flight--;
          end
        join_none
      end else begin
        automatic bit [28:0] line = pool[random_range(0, pool.size() - 1)];
        automatic kind_t     kind = random_home_kind();
        automatic int        requester = random_remote_pe();
        if ((kind == K_CASTOUT || kind == K_FLUSH_DATA) && line_table[line].state == ST_M && chance(90))
          requester = owner_of(line_table[line].mask);
        in_flight++;
        fork
          begin
            home_in_set(requester, kind, line);
            in_flight--;
          end
        join_none
      end
      link_cycles(random_range(0, 3));
    end
    wait (in_flight == 0);
  endtask

  // Baseline of the block's counters, so that later checks compare differences
  bit [31:0] base_requests;
  bit [31:0] base_retry;
  int        base_accepted;
  int        base_retry_count;

  task automatic counter_baseline();
    apb_read(REG_COUNT_REQUESTS, base_requests);
    apb_read(REG_COUNT_RETRY, base_retry);
    base_accepted    = count_accepted;
    base_retry_count = count_retry;
  endtask

  task automatic check_counter_deltas(string what);
    bit [31:0] requests;
    bit [31:0] retries;
    apb_read(REG_COUNT_REQUESTS, requests);
    apb_read(REG_COUNT_RETRY, retries);
    if (requests - base_requests != 32'(count_accepted - base_accepted))
      fail($sformatf("%s: COUNT_REQUESTS rose by %0d, %0d requests were accepted", what, requests - base_requests, count_accepted - base_accepted));
    if (retries - base_retry != 32'(count_retry - base_retry_count))
      fail($sformatf("%s: COUNT_RETRY rose by %0d, %0d RETRY were received", what, retries - base_retry, count_retry - base_retry_count));
    apb_expect(REG_OCCUPANCY, 32'h3F, 0, {what, ": OCCUPANCY when idle"});
  endtask

  task automatic finish_checks_body(string what);
    wait_idle(400000.0);
    flush_all();
    wait_idle(400000.0);
    check_memory();
    if (expected_resends.size() != 0)
      fail($sformatf("%s: %0d interventions answered RETRY were never sent again", what, expected_resends.size()));
    check_counter_deltas(what);
  endtask

  task automatic check_reset_values(string what);
    bit [31:0] value;
    bit        error;
    bit        aborted;
    apb_expect(REG_ID,             32'hFFFF_FFFF, 32'h4347_5701, {what, " ID"});
    apb_expect(REG_CTRL,           32'h0000_01FF, 32'h0,         {what, " CTRL"});
    apb_expect(REG_WINDOW,         32'h0000_007F, 32'h0,         {what, " WINDOW"});
    apb_expect(REG_RESP_TIMEOUT,   32'h0000_FFFF, 32'h400,       {what, " RESP_TIMEOUT"});
    apb_expect(REG_STATUS,         32'h0000_000F, 32'h0,         {what, " STATUS"});
    apb_expect(REG_IRQ_ENABLE,     32'h0000_000F, 32'h0,         {what, " IRQ_ENABLE"});
    apb_expect(REG_COUNT_REQUESTS, 32'hFFFF_FFFF, 32'h0,         {what, " COUNT_REQUESTS"});
    apb_expect(REG_COUNT_RETRY,    32'hFFFF_FFFF, 32'h0,         {what, " COUNT_RETRY"});
    apb_expect(REG_COUNT_STALE,    32'hFFFF_FFFF, 32'h0,         {what, " COUNT_STALE"});
    apb_expect(REG_COUNT_PARITY,   32'hFFFF_FFFF, 32'h0,         {what, " COUNT_PARITY"});
    apb_expect(REG_OCCUPANCY,      32'h0000_003F, 32'h0,         {what, " OCCUPANCY"});
    apb_access(0, 12'h02C, 0, value, error, aborted);
    if (!error || value != 0) fail($sformatf("%s: read of unmapped 02C gave pslverr %0b data %08h", what, error, value));
    if (apb_irq !== 1'b0) fail($sformatf("%s: apb_irq not low", what));
  endtask

  task automatic expect_irq(bit level, string what);
    repeat (9) @(posedge pclk);
    if (apb_irq !== level) fail($sformatf("%s: apb_irq is %b, expected %b", what, apb_irq, level));
  endtask

  // Checks STATUS bits, clears them and checks that they cleared
  task automatic check_status(bit [3:0] expected, bit [3:0] care, string what);
    bit [31:0] value;
    apb_read(REG_STATUS, value);
    if ((value[3:0] & care) != (expected & care)) fail($sformatf("%s: STATUS %01h, expected %01h under %01h", what, value[3:0], expected, care));
    apb_write(REG_STATUS, {28'd0, care & value[3:0]});
    apb_read(REG_STATUS, value);
    if ((value[3:0] & care) != 0) fail($sformatf("%s: STATUS %01h after writing ones to clear", what, value[3:0]));
  endtask

  // Line of a fresh set in a given state; returns the holder
  task automatic prepare_line(bit [28:0] line, int state_code, int requester, int other);
    case (state_code)
      1: home_quiet(other, K_READ_HOME, line);
      2: begin
        home_quiet(other, K_READ_HOME, line);
        home_quiet(requester, K_READ_HOME, line);
      end
      3: home_quiet(requester, K_READ_HOME, line);
      4: home_quiet(other, K_READ_TO_OWN_HOME, line);
      5: home_quiet(requester, K_READ_TO_OWN_HOME, line);
      default: ;
    endcase
  endtask

  // A transaction held open by a sharer whose answers are held
  task automatic open_held_body(bit [28:0] line, int holder, int requester, kind_t kind, output Txn txn);
    LineRecord record;
    realtime   deadline;
    record = line_record(line);
    txn = new_home(requester, kind, line, 0);
    txn.expected       = home_expectation(requester, kind, line);
    txn.expected_valid = 1;
    record.active = txn;
    open_requests++;
    issue(txn);
    deadline = $realtime + 50000.0;
    while (record.interventions.size() == 0 && !txn.responded && $realtime < deadline) @(posedge clk_link);
    if (txn.responded) begin
      bit [31:0] occupancy;
      apb_read(REG_OCCUPANCY, occupancy);
      fail($sformatf("held %s to %07h answered %s before its sharer, OCCUPANCY %0d", kind_name(kind), line, kind_name(txn.response_kind), occupancy[5:0]));
    end
    else if (record.interventions.size() == 0) fail($sformatf("held %s to %07h sent no DKILL_SHARER to %0d", kind_name(kind), line, holder));
  endtask

  task automatic close_held_body(Txn txn);
    LineRecord record;
    bit        arrived;
    record = line_record(txn.line);
    wait_response(txn, 100000.0, arrived);
    if (!arrived) begin
      fail($sformatf("held %s to %07h never answered", kind_name(txn.kind), txn.line));
      open_requests--;
      return;
    end
    if (txn.response_kind == K_RETRY) fail($sformatf("held %s to %07h answered RETRY late", kind_name(txn.kind), txn.line));
    else complete_txn(txn);
    record.active = null;
    open_requests--;
  endtask

  // ===========================================================================
  // Run: workload (throughput figures and activity)
  // ===========================================================================

  // A rate may miss its limit by one link cycle over the span, because the
  // packets at its two ends are seen at link clock edges
  function automatic void rate_limit(string name, real figure, real limit, real tolerance);
    if (figure > limit + tolerance) fail($sformatf("workload: %s %0.3f above its limit %0.1f", name, figure, limit));
  endfunction

  task automatic test_workload();
    localparam int COUNT = 160;
    bit [28:0] lines[COUNT];
    int        owners[COUNT];
    Txn        txns[COUNT];
    realtime   span;
    real       figure;
    int        first;

    ace_delay_max = 0;
    pe_delay_max  = 2;
    tx_force_ready = 1;
    counter_baseline();

    // DKILL_HOME to lines in state I
    for (int i = 0; i < COUNT; i++) begin
      lines[i]  = window_line(random_free_set());
      owners[i] = random_remote_pe();
    end
    tx_done_times.delete();
    tx_record_times = 1;
    rate_window = 1;
    for (int i = 0; i < COUNT; i++) begin
      txns[i] = new_home(owners[i], K_DKILL_HOME, lines[i], 0);
      txns[i].expected = home_expectation(owners[i], K_DKILL_HOME, lines[i]);
      txns[i].expected_valid = 1;
      line_table[lines[i]].active = txns[i];
      issue(txns[i]);
    end
    workload_collect(txns, COUNT);
    rate_window = 0;
    tx_record_times = 0;
    first = 16;
    if (tx_done_times.size() >= COUNT) begin
      // 48 ns is four core and three link cycles, and two requests at the
      // stated rate. Over an even number of intervals the DONE at each end
      // leaves at the same phase of both clocks, so the link cycle that a
      // DONE waits for cancels out of the span.
      span = tx_done_times[COUNT - 2] - tx_done_times[first];
      figure = span / core_period_ns / real'(COUNT - 2 - first);
      $display("FIGURE core_cycles_per_request %0.3f", figure);
      rate_limit("core_cycles_per_request", figure, 2.0, link_period_ns / core_period_ns / real'(COUNT - 2 - first));
      span = tx_done_times[COUNT - 1] - tx_done_times[first];
      figure = span / core_period_ns / real'(COUNT - 1 - first);
      $display("FIGURE core_cycles_per_request_at_link_port %0.3f", figure);
    end else begin
      fail($sformatf("workload: %0d DONE responses of %0d", tx_done_times.size(), COUNT));
    end

    // CASTOUT of every owned line
    rx_first_beat_times.delete();
    rx_record_times = 1;
    for (int i = 0; i < COUNT; i++) begin
      bit [255:0] data;
      data = cache_data(owners[i], lines[i]);
      cache_set(owners[i], lines[i], ST_I, 0);
      txns[i] = new_home(owners[i], K_CASTOUT, lines[i], data);
      txns[i].expected = home_expectation(owners[i], K_CASTOUT, lines[i]);
      txns[i].expected_valid = 1;
      line_table[lines[i]].active = txns[i];
      issue(txns[i]);
    end
    workload_collect(txns, COUNT);
    rx_record_times = 0;
    if (rx_first_beat_times.size() >= COUNT) begin
      span = rx_first_beat_times[COUNT - 1] - rx_first_beat_times[0];
      figure = span / link_period_ns / real'(COUNT - 1);
      $display("FIGURE link_cycles_per_granule_in %0.3f", figure);
      rate_limit("link_cycles_per_granule_in", figure, 4.0, 1.0 / real'(COUNT - 1));
    end else begin
      fail($sformatf("workload: %0d CASTOUT packets accepted of %0d", rx_first_beat_times.size(), COUNT));
    end

    // READ_HOME to the same lines, now in state I
    tx_data_only_times.delete();
    tx_record_times = 1;
    // at most 24 open, so that the table never answers RETRY
    for (int i = 0; i < COUNT; i++) begin
      owners[i] = random_remote_pe();
      txns[i] = new_home(owners[i], K_READ_HOME, lines[i], 0);
      txns[i].expected = home_expectation(owners[i], K_READ_HOME, lines[i]);
      txns[i].expected_valid = 1;
      line_table[lines[i]].active = txns[i];
      if (i >= 24) while (!txns[i - 24].responded) @(posedge clk_link);
      issue(txns[i]);
    end
    workload_collect(txns, COUNT);
    tx_record_times = 0;
    first = 8;
    if (tx_data_only_times.size() >= COUNT) begin
      span = tx_data_only_times[COUNT - 1] - tx_data_only_times[first];
      figure = span / link_period_ns / real'(COUNT - 1 - first);
      $display("FIGURE link_cycles_per_granule_out %0.3f", figure);
      rate_limit("link_cycles_per_granule_out", figure, 4.0, 1.0 / real'(COUNT - 1 - first));
    end else begin
      fail($sformatf("workload: %0d DATA_ONLY responses of %0d", tx_data_only_times.size(), COUNT));
    end

    // mixed traffic for activity
    random_traffic(400, 32, 5, 20, 15);
    finish_checks("workload");
    tx_force_ready = 0;
  endtask

  // Waits for a batch issued at once; RETRY answers are sent again one by one
  task automatic workload_collect(Txn txns[], int count);
    bit arrived;
    for (int i = 0; i < count; i++) begin
      wait_response(txns[i], 200000.0, arrived);
      if (!arrived) begin
        fail($sformatf("workload: no response to %s for %07h", kind_name(txns[i].kind), txns[i].line));
        line_table[txns[i].line].active = null;
        continue;
      end
      if (txns[i].response_kind == K_RETRY) begin
        note($sformatf("workload: %s to %07h answered RETRY", kind_name(txns[i].kind), txns[i].line));
        line_table[txns[i].line].active = null;
        if (txns[i].kind == K_CASTOUT) cache_set(txns[i].requester, txns[i].line, ST_M, txns[i].data);
        home_quiet(txns[i].requester, txns[i].kind, txns[i].line);
        continue;
      end
      complete_txn(txns[i]);
      line_table[txns[i].line].active = null;
    end
  endtask

  // ===========================================================================
  // Run: home (every home request in every directory state)
  // ===========================================================================

  task automatic home_case(int state_code, kind_t kind);
    bit [28:0] line;
    int        requester;
    int        other;
    int        verifier;
    line      = window_line(random_free_set());
    requester = random_remote_pe();
    other     = random_remote_pe_except(requester);
    do verifier = random_remote_pe(); while (verifier == requester || verifier == other);
    prepare_line(line, state_code, requester, other);
    if (kind == K_CASTOUT || kind == K_FLUSH_DATA) begin
      if (state_code == 4 && chance(50)) begin
        requester = other;
      end
    end
    home_quiet(requester, kind, line);
    home_quiet(verifier, K_FLUSH, line);
    home_quiet(random_remote_pe(), K_READ_HOME, line);
  endtask

  task automatic test_home();
    kind_t kinds[7] = '{K_READ_HOME, K_READ_TO_OWN_HOME, K_IO_READ_HOME, K_DKILL_HOME, K_FLUSH, K_CASTOUT, K_FLUSH_DATA};
    Txn    outside;
    bit    arrived;
    bit [28:0] outside_window;
    counter_baseline();
    ace_delay_max = 4;
    pe_delay_max  = 20;

    for (int round = 0; round < 2; round++) begin
      for (int state_code = 0; state_code < 6; state_code++) begin
        for (int k = 0; k < 7; k++) begin
          automatic int    code = state_code;
          automatic kind_t kind = kinds[k];
          in_flight++;
          fork
            begin
              home_case(code, kind);
              in_flight--;
            end
          join_none
          wait (in_flight < 10);
        end
      end
      wait (in_flight == 0);
    end

    // outside the window: RETRY and nothing else
    outside_window = outside_line();
    outside = new_home(random_remote_pe(), K_READ_HOME, outside_window, 0);
    line_table[outside_window].active = outside;
    issue(outside);
    wait_response(outside, 50000.0, arrived);
    if (!arrived) fail("no response to READ_HOME outside the window");
    else if (outside.response_kind != K_RETRY) fail($sformatf("READ_HOME outside the window answered %s", kind_name(outside.response_kind)));
    core_cycles(100);
    if (line_table[outside_window].ops.size() != 0) fail("READ_HOME outside the window reached ACE-Lite");
    line_table[outside_window].active = null;

    // protocol errors seen in STATUS and on apb_irq
    apb_write(REG_IRQ_ENABLE, 32'h4);
    expect_irq(protocol_events > 0, "protocol error enabled");
    check_status(protocol_events > 0 ? 4'b0100 : 4'b0000, 4'b1111, "home requests");
    expect_irq(0, "protocol error cleared");
    apb_write(REG_IRQ_ENABLE, 32'h0);

    random_traffic(150, 6, 6, 8, 0);
    finish_checks("home");
  endtask

  // ===========================================================================
  // Run: interventions (local caches, inbound RETRY, stale responses)
  // ===========================================================================

  task automatic test_interventions();
    kind_t     kinds[4] = '{K_READ_OWNER, K_READ_TO_OWN_OWNER, K_IO_READ_OWNER, K_DKILL_SHARER};
    bit [28:0] line;
    Txn        first;
    Txn        second;
    Txn        held;
    bit        arrived;
    kind_t     result;
    bit [31:0] stale_base;
    bit [31:0] stale_now;
    bit [7:0]  tid;
    int        holder;
    int        intruder;
    Packet     stray;

    counter_baseline();
    ace_delay_max = 6;

    // every local intervention, alone and in sequence on one line
    for (int k = 0; k < 4; k++) begin
      line = outside_line();
      for (int n = 0; n < 3; n++) local_intervention(random_remote_pe(), kinds[(k + n) % 4], line, 0, result);
    end

    // a busy local line answers RETRY
    ace_delay_max = 60;
    line = outside_line();
    first  = new;
    second = new;
    first.kind = K_READ_OWNER;
    first.requester = random_remote_pe();
    first.target = home_pe;
    first.secondary = random_remote_pe();
    first.line = line;
    first.local_side = 1;
    second.kind = K_IO_READ_OWNER;
    second.requester = random_remote_pe_except(first.requester);
    second.target = home_pe;
    second.secondary = random_remote_pe();
    second.line = line;
    second.local_side = 1;
    line_table[line].active = first;
    issue(first);
    issue(second);
    wait_response(second, 50000.0, arrived);
    if (!arrived) fail("no response to the second intervention on a busy local line");
    else if (second.response_kind != K_RETRY) fail($sformatf("second intervention on a busy local line answered %s", kind_name(second.response_kind)));
    wait_response(first, 50000.0, arrived);
    if (!arrived) fail("no response to the first intervention on a local line");
    else if (first.response_kind != K_DATA_ONLY || first.response_data != slave_granule(line[26:0]))
      fail("first intervention on a busy local line answered wrongly");
    line_table[line].ops.delete();
    line_table[line].active = null;
    count_accepted++;
    ace_delay_max = 6;

    // a non-OKAY response sets STATUS.protocol and completes as OKAY
    check_status(4'b0000, 4'b0100, "before the ACE-Lite error");
    ace_error_percent = 100;
    local_intervention(random_remote_pe(), K_READ_OWNER, outside_line(), 0, result);
    ace_error_percent = 0;
    check_status(4'b0100, 4'b0100, "after a non-OKAY ACE-Lite response");

    // inbound RETRY makes the block send the intervention again
    pe_retry_percent = 35;
    for (int n = 0; n < 12; n++) begin
      automatic int code = 1 + n % 4;
      automatic kind_t kind = n % 3 == 0 ? K_READ_TO_OWN_HOME : (n % 3 == 1 ? K_READ_HOME : K_FLUSH);
      in_flight++;
      fork
        begin
          home_case(code, kind);
          in_flight--;
        end
      join_none
    end
    wait (in_flight == 0);
    pe_retry_percent = 0;
    wait_idle(100000.0);
    if (expected_resends.size() != 0) fail($sformatf("%0d interventions answered RETRY were not sent again", expected_resends.size()));

    // stale responses: wrong PE, then an entry already closed
    apb_read(REG_COUNT_STALE, stale_base);
    line = window_line(random_free_set());
    holder = random_remote_pe();
    intruder = random_remote_pe_except(holder);
    home_quiet(holder, K_READ_HOME, line);
    hold_pe[holder] = 1;
    open_held(line, holder, random_remote_pe_except(holder), held);
    tid = header_tid(line_table[line].interventions[0]);
    stray = make_packet(make_header(K_DONE, intruder, home_pe, 0, tid, line), 0, 1);
    send_packet(stray);
    count_stale_expected++;
    link_cycles(200);
    if (held.responded) fail("DONE from a PE that the entry does not wait for completed the transaction");
    release_pe(holder);
    close_held(held);
    stray = make_packet(make_header(K_DONE, holder, home_pe, 0, tid, line), 0, 1);
    send_packet(stray);
    count_stale_expected++;
    stray = make_packet(make_header(K_DATA_ONLY, holder, home_pe, 0, tid ^ 8'h1F, line), random_granule(), 4);
    send_packet(stray);
    count_stale_expected++;
    link_cycles(200);
    apb_read(REG_COUNT_STALE, stale_now);
    if (stale_now - stale_base != 32'(count_stale_expected))
      fail($sformatf("COUNT_STALE rose by %0d, %0d stale responses were sent", stale_now - stale_base, count_stale_expected));
    check_status(4'b1000, 4'b1000, "stale responses");

    random_traffic(200, 8, 5, 12, 40);
    recall_data_and_castout_on_entry(5);
    recall_data_and_castout_on_entry(11);
    finish_checks("interventions");
  endtask

  // Home 9, window 2A: as the conflicts run's case of recall data ahead of
  // a joined castout, but with castouts held behind AW and W in entries 0 to
  // held - 1, so that the request takes entry held. The table picks the
  // lowest free entry, and the entry's two writes are then both outstanding
  // at ACE-Lite.
  task automatic recall_data_and_castout_on_entry(int held);
    localparam int OWNER     = 7;
    localparam int REQUESTER = 2;
    string      what;
    int         run_home;
    bit [6:0]   run_window;
    bit [28:0]  line;
    bit [28:0]  others[$];
    int         other_owners[$];
    int         others_done;
    int         entries[$];
    Txn         request;
    Txn         castout;
    Answer      answer;
    bit [255:0] second_data;
    bit [255:0] memory;
    bit         finished;
    bit         clean;
    realtime    deadline;

    what = $sformatf("recall data and a joined CASTOUT on entry %0d", held);
    run_home   = home_pe;
    run_window = window_base;
    wait_idle(100000.0);
    use_home(9, 7'h2A);
    line = window_line(random_free_set());
    home_quiet(OWNER, K_READ_TO_OWN_HOME, line);
    for (int n = 0; n < held; n++) begin
      int owner;
      others.push_back(window_line(random_free_set()));
      do owner = random_remote_pe(); while (owner == OWNER || owner == REQUESTER);
      other_owners.push_back(owner);
      home_quiet(owner, K_READ_TO_OWN_HOME, others[n]);
    end
    wait_idle(100000.0);

    // held castouts take the entries below
    ace_aw_stall = 1;
    ace_w_stall  = 1;
    others_done  = 0;
    for (int n = 0; n < held; n++) begin
      fork
        automatic int k = n;
        begin
          home_quiet(other_owners[k], K_CASTOUT, others[k]);
          others_done++;
        end
      join_none
    end
    link_cycles(150);

    // recall answered with data, then the owner's castout joins
    hold_pe[OWNER] = 1;
    request = open_request(REQUESTER, K_IO_READ_HOME, line);
    wait_recall(line, what);
    answer = take_held_answer(OWNER, line);
    hold_pe[OWNER] = 0;
    if (answer != null) begin
      answer.due = $realtime;
      answer_queue.push_back(answer);
      while (!answer.packet.sent) @(posedge clk_link);
    end
    link_cycles(45);
    second_data = random_granule();
    cache_set(OWNER, line, ST_M, second_data);
    castout = castout_from(OWNER, line);
    while (!castout.packet.sent) @(posedge clk_link);
    link_cycles(40);
    ace_aw_stall = 0;
    ace_w_stall  = 0;

    // the ReadOnce for the requester must wait for both B responses
    finish_joined(request, castout, 30000.0, what, finished);
    if (finished) begin
      foreach (line_table[line].ops[i]) if (line_table[line].ops[i].kind == OP_WRITE_UNIQUE) entries.push_back(line_table[line].ops[i].id);
      if (entries.size() != 2 || entries[0] != held || entries[1] != held)
        fail($sformatf("%s: writes of %07h used AWIDs %p, expected two on entry %0d", what, line, entries, held));
      close_joined(request);
      memory = slave_granule(line[26:0]);
      if (memory != second_data)
        fail($sformatf("%s: memory of %07h holds %h, expected the castout's %h", what, line, memory[63:0], second_data[63:0]));
    end else begin
      line_table[line].uncertain = 1;
      line_table[line].active = null;
      open_requests--;
    end
    deadline = $realtime + 50000.0;
    while (others_done < held && $realtime < deadline) @(posedge clk_link);
    if (others_done < held) fail($sformatf("%s: the held castouts did not finish", what));
    if (finished) probe_line(REQUESTER, K_FLUSH, line, what, clean);
    use_home(run_home, run_window);
  endtask

  // ===========================================================================
  // Run: conflicts (busy lines, per-line order, castout joins, DR-1, DR-5)
  // ===========================================================================

  // Fills a fresh set with four lines owned by distinct PEs
  task automatic fill_set(bit [8:0] set, int avoid, output bit [28:0] ways[4], output int owners[4]);
    for (int w = 0; w < 4; w++) begin
      ways[w] = window_line(set);
      do owners[w] = random_remote_pe(); while (owners[w] == avoid);
      home_quiet(owners[w], w % 2 == 0 ? K_READ_TO_OWN_HOME : K_DKILL_HOME, ways[w]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Castouts joined to recalls
  // ---------------------------------------------------------------------------

  task automatic use_home(int pe, bit [6:0] base);
    home_pe     = pe;
    window_base = base;
    configure();
  endtask

  // A home request that the test completes itself
  function automatic Txn open_request(int requester, kind_t kind, bit [28:0] line);
    Txn        txn;
    LineRecord record;
    record = line_record(line);
    txn = new_home(requester, kind, line, 0);
    txn.expected       = home_expectation(requester, kind, line);
    txn.expected_valid = 1;
    record.active = txn;
    open_requests++;
    issue(txn);
    return txn;
  endfunction

  // The owner gives its copy up while a recall of the line is open
  function automatic Txn castout_from(int owner, bit [28:0] line);
    Txn         txn;
    LineRecord  record;
    bit [255:0] data;
    record = line_record(line);
    data = cache_data(owner, line);
    cache_set(owner, line, ST_I, 0);
    txn = new_home(owner, K_CASTOUT, line, data);
    expected_memory[line[26:0]] = data;
    record.expected_writes++;
    issue(txn);
    return txn;
  endfunction

  function automatic Answer take_held_answer(int pe, bit [28:0] line);
    Answer answer;
    foreach (held_answers[i]) begin
      if (held_answers[i].pe == pe && header_address(held_answers[i].packet.header) == line) begin
        answer = held_answers[i];
        held_answers.delete(i);
        return answer;
      end
    end
    return null;
  endfunction

  function automatic bit deferred_for(bit [28:0] line);
    foreach (deferred_interventions[i]) if (header_address(deferred_interventions[i]) == line) return 1;
    return 0;
  endfunction

  task automatic wait_recall(bit [28:0] line, string what);
    realtime deadline;
    deadline = $realtime + 20000.0;
    while (line_table[line].interventions.size() == 0 && $realtime < deadline) @(posedge clk_link);
    if (line_table[line].interventions.size() == 0) fail($sformatf("%s: no recall of %07h", what, line));
  endtask

  // Waits for the recall's response and the joined castout's DONE, which
  // must follow it. A castout answered RETRY before the recall's response is
  // sent again at once, as its PE would, so that it stays in flight.
  task automatic finish_joined(Txn request, Txn castout, realtime limit_ns, string what, output bit finished);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while ((!request.responded || !castout.responded) && $realtime < deadline) begin
      @(negedge clk_link);
      #1;
      if (castout.responded && castout.response_kind == K_RETRY && !request.responded) begin
        note($sformatf("%s: CASTOUT answered RETRY, sent again", what));
        issue(castout);
      end
    end
    finished = request.responded && castout.responded;
    if (!finished) begin
      fail($sformatf("%s: %s %s, its joined CASTOUT %s after %0.0f ns", what, kind_name(request.kind),
                     request.responded ? "answered" : "not answered", castout.responded ? "answered" : "not answered", limit_ns));
      return;
    end
    if (request.response_kind == K_RETRY) begin
      fail($sformatf("%s: %s to an idle line answered RETRY", what, kind_name(request.kind)));
      finished = 0;
    end else if (castout.response_kind != K_DONE) begin
      fail($sformatf("%s: joined CASTOUT answered %s", what, kind_name(castout.response_kind)));
    end else if (castout.response_time < request.response_time) begin
      fail($sformatf("%s: joined CASTOUT's DONE left before the recall's response", what));
    end
  endtask

  // The joined castout leaves an IO_READ_HOME line in I, since the read
  // itself changes nothing
  task automatic close_joined(Txn request);
    complete_txn(request);
    count_accepted++;
    if (request.kind == K_IO_READ_HOME) begin
      line_table[request.line].state = ST_I;
      line_table[request.line].mask  = 0;
    end
    line_table[request.line].active = null;
    open_requests--;
  endtask

  // A request from another PE shows the state that a join left. Should the
  // block recall a PE that gave the line up, that PE answers DONE and the
  // entry waits for a castout. The PE then casts the memory data out so that
  // the run can go on, and the line is left out of later checks.
  task automatic probe_line(int requester, kind_t kind, bit [28:0] line, string what, output bit clean);
    LineRecord record;
    Txn        probe;
    Txn        rescue;
    bit        arrived;
    record = line_record(line);
    probe  = open_request(requester, kind, line);
    wait_response(probe, 20000.0, arrived);
    clean = arrived && probe.response_kind != K_RETRY;
    if (clean) begin
      complete_txn(probe);
      record.active = null;
      open_requests--;
      return;
    end
    if (arrived) begin
      fail($sformatf("%s: %s from %0d to %07h answered RETRY", what, kind_name(kind), requester, line));
    end else begin
      fail($sformatf("%s: %s from %0d to %07h (model %s %04h) not answered in 20 us, interventions sent: %0d, first %s", what,
                     kind_name(kind), requester, line, state_name(record.state), record.mask, record.interventions.size(),
                     record.interventions.size() > 0 ? header_text(record.interventions[0]) : "none"));
      foreach (record.interventions[i]) begin
        if (header_kind(record.interventions[i]) != K_DKILL_SHARER) begin
          rescue = new_home(header_destination(record.interventions[i]), K_CASTOUT, line, expected_granule(line));
          issue(rescue);
          wait_response(rescue, 20000.0, arrived);
          if (arrived) count_accepted++;
        end
      end
      wait_response(probe, 20000.0, arrived);
      if (!arrived) open_txns.delete(txn_key(requester, probe.tid));
      if (record.interventions.size() > 0) count_accepted++;
    end
    record.uncertain = 1;
    record.interventions.delete();
    record.ops.delete();
    record.expected_writes = 0;
    record.active = null;
    open_requests--;
  endtask

  // Home 13, window 1B: PE 12's castout joins PE 3's IO_READ_OWNER recall,
  // and PE 12 answers the recall DONE at once. Nothing is left for PE 12 to
  // give, so PE 4's READ_HOME must be served from memory.
  task automatic io_read_joined_castout();
    string     what;
    bit [28:0] line;
    Txn        request;
    Txn        castout;
    bit        finished;
    bit        clean;
    what = "IO_READ_HOME joined by the owner's CASTOUT";
    line = 29'h6DFCB1A;
    use_home(13, 7'h1B);
    home_quiet(12, K_READ_TO_OWN_HOME, line);

    hold_pe[12] = 1;
    request = open_request(3, K_IO_READ_HOME, line);
    link_cycles(4);
    castout = castout_from(12, line);
    wait_recall(line, what);
    release_pe(12);
    finish_joined(request, castout, 20000.0, what, finished);
    if (!finished) begin
      line_table[line].uncertain = 1;
      line_table[line].active = null;
      open_requests--;
      return;
    end
    close_joined(request);

    probe_line(4, K_READ_HOME, line, "READ_HOME after a CASTOUT joined an IO_READ_OWNER recall", clean);
    if (clean) home_quiet(3, K_FLUSH, line);
  endtask

  // Home 11, window 44: the owner holds the recall back while its CASTOUT is
  // in flight. The castout joins and supplies the data, so both responses
  // leave without the owner's answer. The recall was sent, so the line stays
  // busy until that answer (DONE) arrives, and the answer is consumed, not
  // counted stale. The test holds the answer to see the line busy. A FLUSH
  // shows the final state.
  task automatic held_recall_joined_castout(kind_t kind, int delay, bit [28:0] line);
    localparam int OWNER     = 12;
    localparam int REQUESTER = 5;
    string     what;
    int        prober;
    Txn        request;
    Txn        castout;
    bit        finished;
    bit        clean;
    bit        held;
    bit [31:0] stale_base;
    bit [31:0] stale_now;
    realtime   deadline;

    what = $sformatf("%s to %07h with the owner's CASTOUT %0d link cycles behind", kind_name(kind), line, delay);
    home_quiet(OWNER, K_READ_TO_OWN_HOME, line);
    apb_read(REG_COUNT_STALE, stale_base);

    request = open_request(REQUESTER, kind, line);
    link_cycles(delay);
    castout = castout_from(OWNER, line);
    wait_recall(line, what);
    held = deferred_for(line);
    if (!held) note($sformatf("%s: the recall reached the owner before its CASTOUT was sent", what));
    if (held) hold_pe[OWNER] = 1;
    finish_joined(request, castout, 20000.0, what, finished);

    // the owner stops waiting so that the run can go on, and its answer then
    // completes the entry
    if (!finished) begin
      held = 0;
      hold_pe[OWNER] = 1;
      foreach (deferred_interventions[i]) begin
        if (header_address(deferred_interventions[i]) == line) begin
          void'(pe_answer(OWNER, deferred_interventions[i]));
          deferred_interventions.delete(i);
          break;
        end
      end
      release_pe(OWNER);
      finish_joined(request, castout, 20000.0, what, finished);
    end
    if (!finished) begin
      line_table[line].uncertain = 1;
      line_table[line].active = null;
      open_requests--;
      return;
    end
    close_joined(request);
    do prober = random_remote_pe(); while (prober == OWNER || prober == REQUESTER);

    // line busy until the owner's answer
    if (held) begin
      deadline = $realtime + 2000.0;
      while (deferred_for(line) && $realtime < deadline) @(posedge clk_link);
      link_cycles(20);
      expect_occupancy(1, {what, ", owner's answer held"});
      expect_retry(prober, K_READ_HOME, line, {what, ", READ_HOME before the owner's answer"});
    end
    release_pe(OWNER);

    deadline = $realtime + 10000.0;
    while ((deferred_for(line) || answer_queue.size() != 0 || rx_response_queue.size() != 0 || rx_current != null) && $realtime < deadline)
      @(posedge clk_link);
    link_cycles(30);
    apb_read(REG_COUNT_STALE, stale_now);
    if (stale_now != stale_base)
      fail($sformatf("%s: COUNT_STALE rose by %0d, expected 0 for the owner's answer after the join", what, stale_now - stale_base));

    probe_line(prober, K_FLUSH, line, what, clean);
  endtask

  // Home 6, window 01: PE 14 answers IO_READ_OWNER with its data (v1) and
  // keeps the line, then writes it (v2) and casts it out, while AW and W are
  // held behind two other castouts. Both of the entry's granules wait for
  // the write channels and must be written in the order they arrived.
  task automatic recall_data_before_castout();
    localparam int OWNER     = 14;
    localparam int REQUESTER = 4;
    string      what;
    bit [28:0]  line;
    bit [28:0]  others[2];
    int         other_owners[2];
    int         others_done;
    Txn         request;
    Txn         castout;
    Answer      answer;
    bit [255:0] first_data;
    bit [255:0] second_data;
    bit [255:0] memory;
    bit [255:0] written[$];
    bit         finished;
    bit         clean;
    realtime    deadline;

    what = "IO_READ_OWNER answered with data, then a joined CASTOUT, writes held";
    line = 29'h0739D39;
    use_home(6, 7'h01);
    home_quiet(OWNER, K_READ_TO_OWN_HOME, line);
    first_data = cache_data(OWNER, line);
    for (int n = 0; n < 2; n++) begin
      others[n] = window_line(random_free_set());
      do other_owners[n] = random_remote_pe(); while (other_owners[n] == OWNER || other_owners[n] == REQUESTER);
      home_quiet(other_owners[n], K_READ_TO_OWN_HOME, others[n]);
    end

    // two castouts of other lines take the write channels, held low
    ace_aw_stall = 1;
    ace_w_stall  = 1;
    others_done  = 0;
    for (int n = 0; n < 2; n++) begin
      fork
        automatic int k = n;
        begin
          home_quiet(other_owners[k], K_CASTOUT, others[k]);
          others_done++;
        end
      join_none
    end
    link_cycles(60);

    // the owner answers with v1 and keeps the line
    hold_pe[OWNER] = 1;
    request = open_request(REQUESTER, K_IO_READ_HOME, line);
    wait_recall(line, what);
    answer = take_held_answer(OWNER, line);
    hold_pe[OWNER] = 0;
    if (answer != null) begin
      answer.due = $realtime;
      answer_queue.push_back(answer);
      while (!answer.packet.sent) @(posedge clk_link);
    end

    // 720 ns later it writes v2 and casts it out
    link_cycles(45);
    second_data = random_granule();
    cache_set(OWNER, line, ST_M, second_data);
    castout = castout_from(OWNER, line);
    while (!castout.packet.sent) @(posedge clk_link);
    link_cycles(40);
    if (line_table[line].ops.size() != 0) note($sformatf("%s: a write of %07h was issued while AW was held", what, line));
    ace_aw_stall = 0;
    ace_w_stall  = 0;

    finish_joined(request, castout, 20000.0, what, finished);
    if (finished) begin
      foreach (line_table[line].ops[i]) if (line_table[line].ops[i].kind == OP_WRITE_UNIQUE) written.push_back(line_table[line].ops[i].data);
      if (written.size() == 2 && (written[0] != first_data || written[1] != second_data))
        fail($sformatf("%s: writes of %07h carry %h then %h, expected the recall data %h then the castout's %h", what, line,
                       written[0][63:0], written[1][63:0], first_data[63:0], second_data[63:0]));
      close_joined(request);
      memory = slave_granule(line[26:0]);
      if (memory != second_data)
        fail($sformatf("%s: memory of %07h holds %h, expected the castout's %h", what, line, memory[63:0], second_data[63:0]));
    end else begin
      line_table[line].uncertain = 1;
      line_table[line].active = null;
      open_requests--;
    end
    deadline = $realtime + 50000.0;
    while (others_done < 2 && $realtime < deadline) @(posedge clk_link);
    if (others_done < 2) fail($sformatf("%s: the two other castouts did not finish", what));
    if (finished) probe_line(REQUESTER, K_FLUSH, line, what, clean);
  endtask

  // Home 3, window 1F: PE 10's CASTOUT (v2) reaches the port five link
  // cycles before its DATA_ONLY (v1) to the recall, which the endpoint held
  // back. The castout joins and is written. The DATA_ONLY answers the recall
  // that was sent, so it is consumed without a write and is not stale.
  task automatic castout_before_recall_data();
    localparam int OWNER     = 10;
    localparam int REQUESTER = 4;
    string      what;
    bit [28:0]  line;
    Txn         request;
    Txn         castout;
    Answer      answer;
    bit [255:0] second_data;
    bit [255:0] memory;
    bit         finished;
    bit         clean;
    bit [31:0]  stale_base;
    bit [31:0]  stale_now;
    real        gap;

    what = "CASTOUT ahead of the owner's older DATA_ONLY";
    line = 29'h7C364D1;
    use_home(3, 7'h1F);
    home_quiet(OWNER, K_READ_TO_OWN_HOME, line);
    apb_read(REG_COUNT_STALE, stale_base);

    hold_pe[OWNER] = 1;
    request = open_request(REQUESTER, K_IO_READ_HOME, line);
    wait_recall(line, what);
    answer = take_held_answer(OWNER, line);
    hold_pe[OWNER] = 0;
    second_data = random_granule();
    cache_set(OWNER, line, ST_M, second_data);
    castout = castout_from(OWNER, line);
    line_table[line].expected_writes = 1;

    // the DATA_ONLY's first beat five link cycles after the castout's
    while (castout.packet.first_beat_time == 0.0) begin
      @(posedge clk_link);
      #1;
    end
    repeat (4) @(posedge clk_link);
    if (answer != null) send_packet(answer.packet);

    finish_joined(request, castout, 20000.0, what, finished);
    if (answer != null) begin
      while (!answer.packet.sent) @(posedge clk_link);
      gap = (answer.packet.first_beat_time - castout.packet.first_beat_time) / link_period_ns;
      if (gap < 4.5 || gap > 5.5) note($sformatf("%s: DATA_ONLY taken %0.1f link cycles after the CASTOUT", what, gap));
    end
    if (!finished) begin
      line_table[line].uncertain = 1;
      line_table[line].active = null;
      open_requests--;
      return;
    end
    close_joined(request);
    link_cycles(30);
    foreach (line_table[line].ops[i])
      if (line_table[line].ops[i].kind == OP_WRITE_UNIQUE) fail($sformatf("%s: the DATA_ONLY behind the join was written", what));
    memory = slave_granule(line[26:0]);
    if (memory != second_data)
      fail($sformatf("%s: memory of %07h holds %h, expected the castout's %h", what, line, memory[63:0], second_data[63:0]));
    apb_read(REG_COUNT_STALE, stale_now);
    if (stale_now != stale_base)
      fail($sformatf("%s: COUNT_STALE rose by %0d, expected 0 for the DATA_ONLY behind the join", what, stale_now - stale_base));
    probe_line(REQUESTER, K_FLUSH, line, what, clean);
  endtask

  // A FLUSH recalls the owner while srio_tx_ready is low, so the recall waits
  // in the block, and the owner's CASTOUT joins it. Both responses leave, but
  // the line stays busy until the owner has answered the recall. A second copy
  // served to the owner before that answer would be given up to the recall,
  // and its data lost. With held above 0, castouts held behind AW and W take
  // entries 0 to held - 1 first, so that the FLUSH takes entry held.
  task automatic queued_recall_joined_castout(int held);
    string      what;
    bit [28:0]  line;
    int         owner;
    int         requester;
    int         prober;
    int         retries;
    bit [28:0]  others[$];
    int         other_owners[$];
    int         others_done;
    int         entry;
    Txn         request;
    Txn         castout;
    Txn         again;
    bit         finished;
    bit         seen;
    bit         arrived;
    bit         served;
    bit         clean;
    bit [31:0]  stale_base;
    bit [31:0]  stale_now;
    bit [255:0] memory;
    bit [255:0] expected;
    realtime    deadline;

    what = "FLUSH recall queued behind srio_tx_ready, joined by the owner's CASTOUT";
    if (held > 0) what = $sformatf("%s, on entry %0d", what, held);
    line = window_line(random_free_set());
    owner = random_remote_pe();
    requester = random_remote_pe_except(owner);
    do prober = random_remote_pe(); while (prober == owner || prober == requester);
    home_quiet(owner, K_READ_TO_OWN_HOME, line);
    apb_read(REG_COUNT_STALE, stale_base);

    // held castouts take the entries below
    if (held > 0) begin
      for (int n = 0; n < held; n++) begin
        int other;
        others.push_back(window_line(random_free_set()));
        do other = random_remote_pe(); while (other == owner || other == requester || other == prober);
        other_owners.push_back(other);
        home_quiet(other, K_READ_TO_OWN_HOME, others[n]);
      end
      wait_idle(100000.0);
      ace_aw_stall = 1;
      ace_w_stall  = 1;
      others_done  = 0;
      for (int n = 0; n < held; n++) begin
        fork
          automatic int k = n;
          begin
            home_quiet(other_owners[k], K_CASTOUT, others[k]);
            others_done++;
          end
        join_none
      end
      link_cycles(150);
    end

    // the recall waits at the port
    tx_ready_percent = 0;
    request = open_request(requester, K_FLUSH, line);
    request.expected.intervention_targets = 0;
    seen = 0;
    deadline = $realtime + 20000.0;
    while (!seen && $realtime < deadline) begin
      @(negedge clk_link);
      seen = srio_tx_valid === 1'b1 && kind_is_intervention(header_kind(srio_tx_header)) &&
             header_destination(srio_tx_header) == owner && header_address(srio_tx_header) == line;
    end
    if (!seen) fail($sformatf("%s: no recall of %07h offered at srio_tx", what, line));
    entry = int'(header_tid(srio_tx_header) & 8'h1F);
    if (seen && held > 0 && entry != held)
      fail($sformatf("%s: recall of %07h sent from entry %0d", what, line, entry));

    castout = castout_from(owner, line);
    if (held > 0) begin
      while (!castout.packet.sent) @(posedge clk_link);
      link_cycles(40);
      ace_aw_stall = 0;
      ace_w_stall  = 0;
    end
    finish_joined(request, castout, 20000.0, what, finished);
    if (!finished) begin
      tx_ready_percent = 100;
      line_table[line].uncertain = 1;
      line_table[line].active = null;
      open_requests--;
      return;
    end
    if (line_table[line].interventions.size() != 0) fail($sformatf("%s: recall left srio_tx with srio_tx_ready low", what));
    close_joined(request);

    // the owner asks again before it has seen the recall
    served = 0;
    retries = 0;
    while (!served && retries < 3) begin
      again = open_request(owner, K_READ_TO_OWN_HOME, line);
      wait_response(again, 20000.0, arrived);
      if (!arrived) begin
        fail($sformatf("%s: the owner's READ_TO_OWN_HOME not answered", what));
        open_txns.delete(txn_key(owner, again.tid));
        line_table[line].active = null;
        open_requests--;
        break;
      end
      if (again.response_kind != K_RETRY) begin
        fail($sformatf("%s: the owner's READ_TO_OWN_HOME answered %s while the recall to it waited in the block", what, kind_name(again.response_kind)));
        complete_txn(again);
        served = 1;
      end
      line_table[line].active = null;
      open_requests--;
      if (retries == 0) expect_occupancy(served ? 0 : 1, {what, ", recall not answered"});
      retries++;
      link_cycles(20);
    end

    // the recall reaches the owner, which answers from what it holds
    line_table[line].active = request;
    tx_ready_percent = 100;
    deadline = $realtime + 20000.0;
    while (line_table[line].interventions.size() == 0 && $realtime < deadline) @(posedge clk_link);
    if (line_table[line].interventions.size() == 0) fail($sformatf("%s: the queued recall never left", what));
    else if (line_table[line].interventions.size() != 1 || header_kind(line_table[line].interventions[0]) != K_READ_TO_OWN_OWNER)
      fail($sformatf("%s: recall sent as %s", what, header_text(line_table[line].interventions[0])));
    line_table[line].active = null;
    deadline = $realtime + 10000.0;
    while ((deferred_for(line) || answer_queue.size() != 0 || rx_response_queue.size() != 0 || rx_current != null) && $realtime < deadline)
      @(posedge clk_link);
    link_cycles(30);
    line_table[line].interventions.delete();
    apb_read(REG_COUNT_STALE, stale_now);
    if (stale_now != stale_base)
      fail($sformatf("%s: COUNT_STALE rose by %0d, expected 0 for the owner's answer to the recall", what, stale_now - stale_base));
    memory   = slave_granule(line[26:0]);
    expected = expected_granule(line);
    if (memory != expected)
      fail($sformatf("%s: memory of %07h holds %h, the owner's data %h is lost", what, line, memory[63:0], expected[63:0]));

    // the owner's request is served once the recall is answered
    if (!served) home_quiet(owner, K_READ_TO_OWN_HOME, line);
    probe_line(prober, K_FLUSH, line, what, clean);
    memory   = slave_granule(line[26:0]);
    expected = expected_granule(line);
    if (clean && memory != expected)
      fail($sformatf("%s: memory of %07h holds %h after the FLUSH, expected %h", what, line, memory[63:0], expected[63:0]));

    deadline = $realtime + 50000.0;
    while (others_done < held && $realtime < deadline) @(posedge clk_link);
    if (others_done < held) fail($sformatf("%s: the held castouts did not finish", what));
  endtask

  // Each case runs under its own home number, window and line, and the run's
  // own are restored afterwards
  task automatic joined_castouts();
    kind_t     kinds[4];
    int        run_home;
    bit [6:0]  run_window;
    run_home   = home_pe;
    run_window = window_base;
    kinds      = '{K_READ_HOME, K_READ_TO_OWN_HOME, K_DKILL_HOME, K_FLUSH};

    // the sets of the fixed lines hold no other line
    void'(line_record(29'h6DFCB1A));
    void'(line_record(29'h112B9540));
    void'(line_record(29'h0739D39));
    void'(line_record(29'h7C364D1));

    queued_recall_joined_castout(0);
    queued_recall_joined_castout(10);
    io_read_joined_castout();

    use_home(11, 7'h44);
    apb_write(REG_STATUS, 32'h8);
    held_recall_joined_castout(K_READ_HOME, 4, 29'h112B9540);
    for (int delay = 0; delay < 12; delay++) begin
      for (int k = 0; k < 4; k++) begin
        if (delay == 4 && k == 0) continue;
        held_recall_joined_castout(kinds[k], delay, window_line(random_free_set()));
      end
    end
    check_status(4'b0000, 4'b1000, "owner's answers after joined castouts");

    recall_data_before_castout();
    castout_before_recall_data();
    use_home(run_home, run_window);
  endtask

  task automatic test_conflicts();
    bit [28:0] line;
    bit [28:0] ways[4];
    int        owners[4];
    int        owner;
    int        first_pe;
    int        second_pe;
    Txn        first;
    Txn        second;
    Txn        probes[4];
    Txn        castout;
    Txn        held[$];
    bit        arrived;
    bit [8:0]  set;
    SetRecord  set_entry;
    Eviction   eviction;
    int        victim_way;
    bit [255:0] data;
    bit        clean;
    realtime   deadline;

    counter_baseline();
    ace_delay_max = 3;
    pe_delay_max  = 6;

    // castouts joined to recalls, final states, stale owner answers, write order
    joined_castouts();

    // busy line: the second of two back-to-back requests is retried
    for (int n = 0; n < 4; n++) begin
      line = window_line(random_free_set());
      owner = random_remote_pe();
      home_quiet(owner, K_READ_TO_OWN_HOME, line);
      first_pe  = random_remote_pe_except(owner);
      do second_pe = random_remote_pe(); while (second_pe == owner || second_pe == first_pe);
      hold_pe[owner] = 1;
      first  = new_home(first_pe, n % 2 == 0 ? K_READ_HOME : K_READ_TO_OWN_HOME, line, 0);
      first.expected = home_expectation(first_pe, first.kind, line);
      first.expected_valid = 1;
      second = new_home(second_pe, K_IO_READ_HOME, line, 0);
      line_table[line].active = first;
      open_requests++;
      issue(first);
      issue(second);
      wait_response(second, 50000.0, arrived);
      if (!arrived) fail("no response to the second request on a busy line");
      else if (second.response_kind != K_RETRY) fail($sformatf("second request on a busy line answered %s", kind_name(second.response_kind)));
      link_cycles(100);
      if (first.responded) fail("request answered before its owner");
      release_pe(owner);
      close_held(first);
      home_quiet(second_pe, K_IO_READ_HOME, line);
    end

    // castout crossing a READ_TO_OWN_OWNER recall joins it
    for (int n = 0; n < 3; n++) begin
      line = window_line(random_free_set());
      owner = random_remote_pe();
      home_quiet(owner, K_READ_TO_OWN_HOME, line);
      first_pe = random_remote_pe_except(owner);
      hold_pe[owner] = 1;
      open_recall_with_castout(line, owner, first_pe, n == 1 ? K_READ_HOME : (n == 2 ? K_IO_READ_HOME : K_READ_TO_OWN_HOME));
      do second_pe = random_remote_pe(); while (second_pe == owner || second_pe == first_pe);

      // the recall was sent, so the line is busy until the owner's answer
      deadline = $realtime + 10000.0;
      while ((answer_queue.size() != 0 || rx_response_queue.size() != 0 || rx_current != null) && $realtime < deadline)
        @(posedge clk_link);
      link_cycles(20);
      probe_line(second_pe, K_FLUSH, line, "FLUSH after a CASTOUT joined a recall", clean);
    end

    // DR-1: requests to every way right behind the request that evicts one of them
    for (int n = 0; n < 3; n++) begin
      set = random_free_set();
      first_pe = random_remote_pe();
      fill_set(set, first_pe, ways, owners);
      set_entry = set_record(set);
      line = window_line(set);
      first = new_home(first_pe, K_READ_HOME, line, 0);
      first.expected = home_expectation(first_pe, K_READ_HOME, line);
      first.expected_valid = 1;
      eviction = new;
      eviction.cause_pe = first_pe;
      eviction.cause_line = line;
      set_entry.eviction = eviction;
      line_table[line].active = first;
      issue(first);
      for (int w = 0; w < 4; w++) begin
        probes[w] = new_home(first_pe, K_READ_HOME, ways[w], 0);
        probes[w].expected = home_expectation(first_pe, K_READ_HOME, ways[w]);
        probes[w].expected_valid = 1;
        line_table[ways[w]].active = probes[w];
        issue(probes[w]);
      end
      wait_response(first, 50000.0, arrived);
      if (!arrived || first.response_kind == K_RETRY) fail("DR-1: the evicting request was not served");
      else complete_txn(first);
      line_table[line].active = null;
      for (int w = 0; w < 4; w++) begin
        wait_response(probes[w], 50000.0, arrived);
        if (!arrived) begin
          fail("DR-1: no response to a request behind the evicting one");
          continue;
        end
        if (eviction.found ? ways[w] == eviction.victim : 1'b0) begin
          if (probes[w].response_kind != K_RETRY)
            fail($sformatf("DR-1: request to the victim %07h in the next slot answered %s, expected RETRY", ways[w], kind_name(probes[w].response_kind)));
          line_table[ways[w]].active = null;
        end else if (probes[w].response_kind == K_RETRY) begin
          line_table[ways[w]].active = null;
          while (!eviction.found) @(posedge clk_link);
          if (ways[w] != eviction.victim) home_quiet(first_pe, K_READ_HOME, ways[w]);
        end else begin
          complete_txn(probes[w]);
          line_table[ways[w]].active = null;
        end
      end
      while (!eviction.complete) @(posedge clk_link);
      home_quiet(first_pe, K_READ_HOME, eviction.victim);
      set_entry.eviction = null;
    end

    // DR-5: castout crossing an eviction recall at a full table
    dr5_castout_full_table();

    // recalls answered DONE before the owner's castout, on many entries
    crossing_batch(1, 20, 0);
    crossing_batch(0, 20, 0);
    crossing_batch(1, 19, 4);
    crossing_batch(0, 19, 4);

    join_behind_waiting_responses();

    random_traffic(250, 4, 7, 10, 10);
    finish_checks("conflicts");
  endtask

  // A recall joined by its owner's castout finishes while other DONE responses
  // wait for a full response lane. The castout's DONE must still follow the
  // recall's DATA_ONLY, however long it waits behind them.
  task automatic join_behind_waiting_responses();
    localparam int WAITING = 14;
    bit [28:0]  line;
    int         owner;
    int         requester;
    Txn         request;
    Txn         castout;
    Txn         others[$];
    bit [255:0] data;
    bit         arrived;
    realtime    deadline;

    line      = window_line(random_free_set());
    owner     = random_remote_pe();
    requester = random_remote_pe_except(owner);
    home_quiet(owner, K_READ_TO_OWN_HOME, line);
    hold_pe[owner] = 1;
    request = new_home(requester, K_READ_HOME, line, 0);
    request.expected = home_expectation(requester, K_READ_HOME, line);
    request.expected_valid = 1;
    line_table[line].active = request;
    open_requests++;
    issue(request);
    deadline = $realtime + 50000.0;
    while (line_table[line].interventions.size() == 0 && $realtime < deadline) @(posedge clk_link);
    if (line_table[line].interventions.size() == 0) begin
      fail($sformatf("join behind waiting responses: no recall of %07h seen", line));
      release_pe(owner);
      close_held(request);
      return;
    end
    data = cache_data(owner, line);
    cache_set(owner, line, ST_I, 0);
    castout = new_home(owner, K_CASTOUT, line, data);
    issue(castout);
    while (!castout.packet.sent) @(posedge clk_link);
    link_cycles(40);

    // DONE responses fill the response lane and wait in the table behind it
    tx_rsp_ready_percent = 0;
    for (int i = 0; i < WAITING; i++) begin
      Txn        other;
      bit [28:0] other_line;
      int        pe;
      other_line = window_line(random_free_set());
      pe = random_remote_pe();
      other = new_home(pe, K_DKILL_HOME, other_line, 0);
      other.expected = home_expectation(pe, K_DKILL_HOME, other_line);
      other.expected_valid = 1;
      line_table[other_line].active = other;
      issue(other);
      others.push_back(other);
    end
    link_cycles(300);

    // the owner, which gave the line up, answers DONE; the lane drains slowly
    held_answers.delete();
    hold_pe[owner] = 0;
    schedule_answer(owner, K_DONE, line_table[line].interventions[0], 0);
    expected_memory[line[26:0]] = data;
    line_table[line].expected_writes = 1;
    link_cycles(300);
    tx_rsp_ready_percent = 20;

    wait_response(request, 100000.0, arrived);
    wait_response(castout, 100000.0, arrived);
    if (!request.responded || !castout.responded) begin
      fail($sformatf("join behind waiting responses: recall of %07h %s, its joined CASTOUT %s", line,
                     request.responded ? "answered" : "never answered", castout.responded ? "answered" : "never answered"));
    end else begin
      if (castout.response_kind != K_DONE) fail($sformatf("CASTOUT joining a recall answered %s", kind_name(castout.response_kind)));
      if (castout.response_time < request.response_time) fail("CASTOUT's DONE left before the recall's response");
      request.expected.castout_write = 0;
      complete_txn(request);
      count_accepted++;
    end
    line_table[line].active = null;
    open_requests--;
    foreach (others[i]) begin
      wait_response(others[i], 100000.0, arrived);
      if (!arrived) fail($sformatf("DKILL_HOME to %07h behind a full response lane never answered", others[i].line));
      else if (others[i].response_kind == K_RETRY) fail($sformatf("DKILL_HOME to %07h behind a full response lane answered RETRY", others[i].line));
      else complete_txn(others[i]);
      line_table[others[i].line].active = null;
    end
    tx_rsp_ready_percent = 100;
  endtask

  // The owner casts out while a recall of its line is open
  task automatic open_recall_with_castout(bit [28:0] line, int owner, int requester, kind_t kind);
    Txn         request;
    Txn         castout;
    bit         arrived;
    bit [255:0] data;
    realtime    deadline;
    request = new_home(requester, kind, line, 0);
    request.expected = home_expectation(requester, kind, line);
    request.expected_valid = 1;
    line_table[line].active = request;
    open_requests++;
    issue(request);
    deadline = $realtime + 50000.0;
    while (line_table[line].interventions.size() == 0 && $realtime < deadline) @(posedge clk_link);
    if (line_table[line].interventions.size() == 0) begin
      fail($sformatf("%s to %07h in M: no recall seen", kind_name(kind), line));
      release_pe(owner);
      close_held(request);
      return;
    end
    data = cache_data(owner, line);
    cache_set(owner, line, ST_I, 0);
    castout = new_home(owner, K_CASTOUT, line, data);
    issue(castout);
    while (!castout.packet.sent) @(posedge clk_link);
    link_cycles(40);
    if (castout.responded && !request.responded) fail($sformatf("CASTOUT joining a recall of %07h answered %s before the recall's response", line, kind_name(castout.response_kind)));
    // the held answer was given while the owner still held the line; it now answers DONE
    held_answers.delete();
    hold_pe[owner] = 0;
    schedule_answer(owner, K_DONE, line_table[line].interventions[0], 0);
    expected_memory[line[26:0]] = data;
    line_table[line].expected_writes = 1;
    wait_response(request, 50000.0, arrived);
    wait_response(castout, 50000.0, arrived);
    if (!request.responded || !castout.responded) begin
      fail($sformatf("recall of %07h with a crossing CASTOUT did not complete", line));
    end else begin
      if (castout.response_kind != K_DONE) fail($sformatf("CASTOUT joining a recall answered %s", kind_name(castout.response_kind)));
      if (castout.response_time < request.response_time) fail("CASTOUT's DONE left before the recall's response");
      request.expected.castout_write = 0;
      complete_txn(request);
      count_accepted++;
      // the joined castout still leaves its owner's line invalid
      if (kind == K_IO_READ_HOME) begin
        line_table[line].state = ST_I;
        line_table[line].mask  = 0;
      end
    end
    line_table[line].active = null;
    open_requests--;
  endtask

  // One DKILL_SHARER to the local caches held open on its MakeInvalid
  int local_held_done;

  task automatic open_local_held(ref bit [28:0] local_lines[$]);
    bit [28:0] local_line;
    do local_line = outside_line(); while (!local_line[20]);
    local_lines.push_back(local_line);
    ace_held[local_line[26:0]] = 1;
    fork
      begin
        kind_t result;
        local_intervention(random_remote_pe(), K_DKILL_SHARER, local_line, 0, result);
        local_held_done++;
      end
    join_none
    wait_ace_op(local_line, "held DKILL_SHARER");
  endtask

  // Recalls open on many table entries at once. On alternate lines the owner
  // answers DONE and casts out afterwards (its castout joins and supplies the
  // data), or answers with the data. Each batch swaps the two roles.
  task automatic crossing_batch(bit castout_on_even, int count, int offset);
    bit [28:0]  lines[$];
    int         owners[$];
    Txn         requests[$];
    Txn         castouts[$];
    bit [255:0] data;
    bit         arrived;
    bit         crossing;
    bit [31:0]  entries_seen;
    realtime    deadline;
    bit [28:0]  local_lines[$];

    for (int n = 0; n < count; n++) begin
      lines.push_back(window_line(random_free_set()));
      owners.push_back(random_remote_pe());
      home_quiet(owners[n], K_READ_TO_OWN_HOME, lines[n]);
    end
    // entries closed during setup may stay out of use for RESP_TIMEOUT cycles
    core_cycles(TIMEOUT_CYCLES + 100);

    // interventions to the local caches below and above the recalls, line bit 20 set
    local_held_done = 0;
    for (int n = 0; n < offset; n++) open_local_held(local_lines);

    // recalls, all held open, FLUSH where only two entries are left
    entries_seen = 0;
    for (int n = 0; n < count; n++) begin
      Txn    request;
      kind_t kind;
      kind = offset + n >= TABLE_ENTRIES - 2 ? K_FLUSH : K_READ_TO_OWN_HOME;
      hold_pe[owners[n]] = 1;
      request = new_home(random_remote_pe_except(owners[n]), kind, lines[n], 0);
      request.expected = home_expectation(request.requester, kind, lines[n]);
      request.expected_valid = 1;
      line_table[lines[n]].active = request;
      open_requests++;
      issue(request);
      requests.push_back(request);
      deadline = $realtime + 50000.0;
      while (line_table[lines[n]].interventions.size() == 0 && !request.responded && $realtime < deadline) @(posedge clk_link);
      if (line_table[lines[n]].interventions.size() == 0) fail($sformatf("crossing batch: no recall for %07h", lines[n]));
      else entries_seen[header_tid(line_table[lines[n]].interventions[0]) & 8'h1F] = 1;
    end
    expect_occupancy(offset + count, "crossing batch, every recall open");
    note($sformatf("crossing batch: recalls on entries %08h", entries_seen));

    for (int n = offset + count; n < TABLE_ENTRIES; n++) open_local_held(local_lines);
    expect_occupancy(TABLE_ENTRIES, "crossing batch, table full");
    foreach (local_lines[n]) ace_held.delete(local_lines[n][26:0]);

    // answers: DONE ahead of the castout, or the data
    for (int n = 0; n < count; n++) hold_pe[owners[n]] = 0;
    for (int n = 0; n < count; n++) begin
      crossing = (n % 2 == 0) == castout_on_even;
      data = 0;
      for (int i = 0; i < held_answers.size(); i++) begin
        if (header_address(held_answers[i].packet.header) == lines[n]) begin
          data = held_answers[i].packet.data;
          if (crossing) begin
            held_answers[i].packet = make_packet(make_header(K_DONE, owners[n], home_pe, 0, header_tid(held_answers[i].packet.header), lines[n]), 0, 1);
            line_table[lines[n]].expected_writes = 1;
          end
          held_answers[i].due = $realtime;
          answer_queue.push_back(held_answers[i]);
          held_answers.delete(i);
          break;
        end
      end
      if (crossing) begin
        Txn castout;
        castout = new_home(owners[n], K_CASTOUT, lines[n], data);
        castouts.push_back(castout);
      end else begin
        castouts.push_back(null);
      end
    end
    link_cycles(60);
    foreach (requests[n]) begin
      if (castouts[n] != null && requests[n].responded)
        fail($sformatf("crossing batch: recall of %07h answered DONE was served before its castout", lines[n]));
    end
    // joined castouts queue their writes behind a stalled AW channel, and
    // their DONEs queue behind a slow response class
    ace_aw_stall = 1;
    tx_rsp_ready_percent = 0;
    foreach (castouts[n]) if (castouts[n] != null) issue(castouts[n]);
    foreach (castouts[n]) if (castouts[n] != null) while (!castouts[n].packet.sent) @(posedge clk_link);
    link_cycles(40);
    ace_aw_stall = 0;
    link_cycles(200);
    tx_rsp_ready_percent = 10;
    link_cycles(400);
    tx_rsp_ready_percent = 100;

    // every requester gets the castout's data, and each castout's DONE follows
    foreach (requests[n]) begin
      wait_response(requests[n], 100000.0, arrived);
      if (castouts[n] != null) wait_response(castouts[n], 100000.0, arrived);
      if (!requests[n].responded) begin
        fail($sformatf("crossing batch: request to %07h never answered", lines[n]));
      end else if (castouts[n] != null && !castouts[n].responded) begin
        fail($sformatf("crossing batch: CASTOUT of %07h never answered", lines[n]));
      end else begin
        if (castouts[n] != null) begin
          if (castouts[n].response_kind != K_DONE)
            fail($sformatf("crossing batch: CASTOUT joining the recall of %07h answered %s", lines[n], kind_name(castouts[n].response_kind)));
          else if (castouts[n].response_time < requests[n].response_time)
            fail($sformatf("crossing batch: CASTOUT's DONE for %07h left before the recall's response", lines[n]));
          count_accepted++;
        end
        complete_txn(requests[n]);
      end
      line_table[lines[n]].active = null;
      open_requests--;
    end
    deadline = $realtime + 50000.0;
    while (local_held_done < local_lines.size() && $realtime < deadline) @(posedge clk_link);
    if (local_held_done < local_lines.size()) fail("crossing batch: an intervention to the local caches never finished");
  endtask

  // Free entries needed by each request class
  localparam int ROOM_INTERVENTION = 1;
  localparam int ROOM_HOME         = 2;
  localparam int ROOM_INSTALL      = 3;

  task automatic expect_occupancy(int expected, string what);
    bit [31:0] occupancy;
    apb_read(REG_OCCUPANCY, occupancy);
    if (occupancy[5:0] != 6'(expected)) fail($sformatf("%s: OCCUPANCY %0d, expected %0d", what, occupancy[5:0], expected));
  endtask

  // Sends one request that the table must refuse for lack of room
  task automatic expect_retry(int requester, kind_t kind, bit [28:0] line, string what);
    Txn txn;
    bit arrived;
    txn = new_home(requester, kind, line, 0);
    if (kind_is_intervention(kind)) begin
      txn.secondary  = random_remote_pe();
      txn.local_side = 1;
    end else begin
      txn.expected       = home_expectation(requester, kind, line);
      txn.expected_valid = 1;
    end
    line_table[line].active = txn;
    issue(txn);
    wait_response(txn, 50000.0, arrived);
    if (!arrived) begin
      fail($sformatf("%s: no response", what));
    end else if (txn.response_kind != K_RETRY) begin
      fail($sformatf("%s: answered %s, expected RETRY", what, kind_name(txn.response_kind)));
      if (kind_is_intervention(kind)) begin
        count_accepted++;
        line_table[line].ops.delete();
      end else begin
        complete_txn(txn);
      end
    end
    line_table[line].active = null;
  endtask

  // Waits until an ACE-Lite transaction for the line has been issued
  task automatic wait_ace_op(bit [28:0] line, string what);
    realtime deadline;
    deadline = $realtime + 50000.0;
    while (line_table[line].ops.size() == 0 && $realtime < deadline) @(posedge clk_link);
    if (line_table[line].ops.size() == 0) fail($sformatf("%s: no ACE-Lite transaction for %07h", what, line));
  endtask

  // Fills the table by the room rule, one class at a time, around an open
  // eviction, then lets the victim's owner cast out across the recall.
  task automatic dr5_castout_full_table();
    bit [8:0]   set;
    bit [28:0]  ways[4];
    int         owners[4];
    int         holder;
    int         requester;
    bit [28:0]  held_lines[$];
    bit [28:0]  local_line;
    Txn         held[$];
    Txn         txn;
    Txn         castout;
    SetRecord   set_entry;
    Eviction    eviction;
    bit         arrived;
    bit         local_done;
    bit [255:0] data;
    int         victim_owner;
    realtime    deadline;

    holder = random_remote_pe();
    requester = random_remote_pe_except(holder);
    set = random_free_set();
    fill_set(set, holder, ways, owners);
    for (int w = 0; w < 4; w++) if (owners[w] == holder) fail("DR-5 setup picked the holder as an owner");

    for (int n = 0; n < TABLE_ENTRIES - ROOM_INSTALL + 1; n++) begin
      held_lines.push_back(window_line(random_free_set()));
      home_quiet(holder, K_READ_HOME, held_lines[n]);
    end
    // entries closed during setup may stay out of use for RESP_TIMEOUT cycles
    core_cycles(TIMEOUT_CYCLES + 100);
    hold_pe[holder] = 1;
    for (int n = 0; n < TABLE_ENTRIES - ROOM_INSTALL; n++) begin
      open_held(held_lines[n], holder, requester, txn);
      held.push_back(txn);
    end
    expect_occupancy(TABLE_ENTRIES - ROOM_INSTALL, "DR-5 three entries free");

    // three free: the evicting request is taken and leaves its eviction open
    set_entry = set_record(set);
    eviction = new;
    eviction.cause_pe = requester;
    eviction.cause_line = window_line(set);
    set_entry.eviction = eviction;
    for (int w = 0; w < 4; w++) hold_pe[owners[w]] = 1;
    home_quiet(requester, K_READ_HOME, eviction.cause_line);
    deadline = $realtime + 50000.0;
    while (!eviction.found && $realtime < deadline) @(posedge clk_link);
    if (!eviction.found) begin
      fail("DR-5: no eviction seen from the request to a full set");
      for (int w = 0; w < 4; w++) release_pe(owners[w]);
      release_pe(holder);
      foreach (held[i]) close_held(held[i]);
      set_entry.eviction = null;
      return;
    end
    victim_owner = owner_of(eviction.targets);
    expect_occupancy(TABLE_ENTRIES - ROOM_HOME, "DR-5 eviction open, two entries free");

    // two free: a request that may install is refused, a FLUSH is taken
    expect_retry(requester, K_READ_HOME, window_line(random_free_set()), "READ_HOME with two entries free");
    open_held_kind(held_lines[TABLE_ENTRIES - ROOM_INSTALL], holder, requester, K_FLUSH, txn);
    held.push_back(txn);
    expect_occupancy(TABLE_ENTRIES - ROOM_INTERVENTION, "DR-5 one entry free");

    // one free: home requests are refused, an intervention is taken
    expect_retry(requester, K_IO_READ_HOME, window_line(random_free_set()), "IO_READ_HOME with one entry free");
    expect_retry(requester, K_CASTOUT, window_line(random_free_set()), "CASTOUT with one entry free");
    local_line = outside_line();
    ace_held[local_line[26:0]] = 1;
    local_done = 0;
    fork
      begin
        kind_t result;
        local_intervention(random_remote_pe(), K_DKILL_SHARER, local_line, 0, result);
        local_done = 1;
      end
    join_none
    wait_ace_op(local_line, "DR-5 DKILL_SHARER with one entry free");
    expect_occupancy(TABLE_ENTRIES, "DR-5 table full");

    // full: every class is refused
    expect_retry(random_remote_pe(), K_READ_OWNER, outside_line(), "READ_OWNER to a full table");
    expect_retry(requester, K_READ_HOME, window_line(random_free_set()), "READ_HOME to a full table");

    // the victim's owner casts out across the eviction's recall
    if (eviction.kind == K_READ_TO_OWN_OWNER) begin
      data = cache_data(victim_owner, eviction.victim);
      cache_set(victim_owner, eviction.victim, ST_I, 0);
      castout = new_home(victim_owner, K_CASTOUT, eviction.victim, data);
      issue(castout);
      while (!castout.packet.sent) @(posedge clk_link);
      link_cycles(60);
      if (castout.responded && castout.response_kind == K_RETRY) fail("DR-5: CASTOUT crossing an eviction answered RETRY at a full table");
      // the recall was sent, so its DONE leaves without the owner's answer
      // while the eviction stays open for that answer
      wait_response(castout, 2000.0, arrived);
      if (!arrived) fail("DR-5: joined CASTOUT not answered while its owner held the recall");
      expect_occupancy(TABLE_ENTRIES, "DR-5 joined CASTOUT, owner's answer held");
      for (int i = 0; i < held_answers.size(); i++) begin
        if (held_answers[i].pe == victim_owner) begin
          held_answers.delete(i);
          break;
        end
      end
      expected_memory[eviction.victim[26:0]] = data;
      line_table[eviction.victim].expected_writes = 1;
      hold_pe[victim_owner] = 0;
      schedule_answer(victim_owner, K_DONE, make_header(K_READ_TO_OWN_OWNER, home_pe, victim_owner, home_pe, eviction.tid, eviction.victim), 0);
      wait_response(castout, 50000.0, arrived);
      if (!arrived) fail("DR-5: CASTOUT crossing an eviction never answered");
      else if (castout.response_kind != K_DONE) fail($sformatf("DR-5: CASTOUT crossing an eviction answered %s", kind_name(castout.response_kind)));
      else begin
        count_accepted++;
        while (answer_queue.size() != 0 || rx_response_queue.size() != 0 || rx_current != null) @(posedge clk_link);
        link_cycles(20);
        expect_occupancy(TABLE_ENTRIES - 1, "DR-5 eviction closed by its owner's answer");
      end
    end else begin
      note("DR-5: the victim was shared; the castout crossing was not exercised");
    end

    // release everything
    for (int w = 0; w < 4; w++) release_pe(owners[w]);
    while (!eviction.complete) @(posedge clk_link);
    ace_held.delete(local_line[26:0]);
    wait (local_done);
    release_pe(holder);
    foreach (held[i]) close_held(held[i]);
    set_entry.eviction = null;
  endtask

  // ===========================================================================
  // Run: evict (one-set stride, full table, DR-3)
  // ===========================================================================

  task automatic test_evict();
    bit [8:0]  set;
    bit [28:0] ways[4];
    int        owners[4];
    bit [28:0] lines[$];
    Txn        held[$];
    Txn        cause;
    Txn        next;
    bit        arrived;
    int        holder;
    int        requester;
    SetRecord  set_entry;
    Eviction   eviction;
    bit [8:0]  sets[2];

    counter_baseline();
    ace_delay_max = 2;
    pe_delay_max  = 8;

    // one-set stride: eight lines 16 KB apart compete for four ways
    random_traffic(300, 2, 8, 4, 0);
    wait_idle(100000.0);

    // DR-3 (b): every way of the set has an open transaction
    holder = random_remote_pe();
    requester = random_remote_pe_except(holder);
    set = random_free_set();
    for (int w = 0; w < 4; w++) begin
      ways[w] = window_line(set);
      home_quiet(holder, K_READ_HOME, ways[w]);
    end
    core_cycles(TIMEOUT_CYCLES + 100);
    hold_pe[holder] = 1;
    for (int w = 0; w < 4; w++) begin
      Txn txn;
      open_held(ways[w], holder, requester, txn);
      held.push_back(txn);
    end
    cause = new_home(requester, K_READ_HOME, window_line(set), 0);
    line_table[cause.line].active = cause;
    issue(cause);
    wait_response(cause, 50000.0, arrived);
    if (!arrived) fail("DR-3: no response with every way of the set open");
    else if (cause.response_kind != K_RETRY) fail($sformatf("DR-3: request to a set whose ways are all open answered %s", kind_name(cause.response_kind)));
    line_table[cause.line].active = null;
    release_pe(holder);
    foreach (held[i]) close_held(held[i]);
    held.delete();
    home_in_set(requester, K_READ_HOME, cause.line);

    // DR-3 (a): three entries free and two evicting requests back to back
    for (int s = 0; s < 2; s++) begin
      sets[s] = random_free_set();
      fill_set(sets[s], holder, ways, owners);
    end
    for (int n = 0; n < TABLE_ENTRIES - ROOM_INSTALL; n++) begin
      Txn txn;
      bit [28:0] line;
      line = window_line(random_free_set());
      home_quiet(holder, K_READ_HOME, line);
      lines.push_back(line);
    end
    core_cycles(TIMEOUT_CYCLES + 100);
    hold_pe[holder] = 1;
    foreach (lines[n]) begin
      Txn txn;
      open_held(lines[n], holder, requester, txn);
      held.push_back(txn);
    end
    expect_occupancy(TABLE_ENTRIES - ROOM_INSTALL, "DR-3 three entries free");
    set_entry = set_record(sets[0]);
    eviction = new;
    eviction.cause_pe = requester;
    eviction.cause_line = window_line(sets[0]);
    set_entry.eviction = eviction;
    cause = new_home(requester, K_READ_HOME, eviction.cause_line, 0);
    cause.expected = home_expectation(requester, K_READ_HOME, cause.line);
    cause.expected_valid = 1;
    next = new_home(requester, K_READ_HOME, window_line(sets[1]), 0);
    line_table[cause.line].active = cause;
    line_table[next.line].active = next;
    issue(cause);
    issue(next);
    wait_response(cause, 50000.0, arrived);
    if (!arrived || cause.response_kind == K_RETRY) fail("DR-3: evicting request with three entries free not served");
    else complete_txn(cause);
    line_table[cause.line].active = null;
    wait_response(next, 50000.0, arrived);
    if (!arrived) fail("DR-3: no response to the second evicting request");
    else if (next.response_kind != K_RETRY) fail($sformatf("DR-3: second evicting request with one entry free answered %s", kind_name(next.response_kind)));
    line_table[next.line].active = null;
    while (!eviction.complete) @(posedge clk_link);
    set_entry.eviction = null;
    release_pe(holder);
    foreach (held[i]) close_held(held[i]);
    held.delete();
    home_in_set(requester, K_READ_HOME, next.line);

    random_traffic(300, 3, 7, 6, 0);
    finish_checks("evict");
  endtask

  // ===========================================================================
  // Run: throttle (DR-6, outbound readies throttled, withdrawn packets)
  // ===========================================================================

  // Both outbound readies are held low until an intervention and a full
  // response lane wait, then raised together and kept high.
  task automatic check_intervention_turn();
    localparam int FILLERS = 20;
    bit [28:0] line;
    int        holder;
    int        requester;
    Txn        cause;
    Txn        fillers[];
    bit        arrived;
    realtime   deadline;
    int        waiting;

    line = window_line(random_free_set());
    holder = random_remote_pe();
    requester = random_remote_pe_except(holder);
    home_quiet(holder, K_READ_HOME, line);

    tx_force_ready       = 0;
    tx_ready_percent     = 0;
    tx_rsp_ready_percent = 0;
    link_cycles(4);

    // the cause, then requests whose DONE fills the response lane
    cause = new_home(requester, K_DKILL_HOME, line, 0);
    cause.expected = home_expectation(requester, K_DKILL_HOME, line);
    cause.expected_valid = 1;
    line_table[line].active = cause;
    open_requests++;
    issue(cause);
    deadline = $realtime + 20000.0;
    while (!cause.packet.sent && $realtime < deadline) @(posedge clk_link);
    if (!cause.packet.sent) fail("intervention turn: the causing DKILL_HOME was not taken");
    fillers = new[FILLERS];
    for (int i = 0; i < FILLERS; i++) begin
      bit [28:0] filler_line;
      filler_line = window_line(random_free_set());
      fillers[i] = new_home(random_remote_pe(), K_DKILL_HOME, filler_line, 0);
      fillers[i].expected = home_expectation(fillers[i].requester, K_DKILL_HOME, filler_line);
      fillers[i].expected_valid = 1;
      line_table[filler_line].active = fillers[i];
      issue(fillers[i]);
    end
    link_cycles(250);
    waiting = rx_request_queue.size() + (rx_current != null ? 1 : 0);

    // raise both readies and count responses ahead of the intervention
    turn_responses    = 0;
    turn_total        = 0;
    turn_intervention = 0;
    turn_watch        = 1;
    tx_force_ready    = 1;
    deadline = $realtime + 20000.0;
    while (!turn_intervention && $realtime < deadline) @(posedge clk_link);
    link_cycles(40);
    turn_watch = 0;
    // the bound is only exercised when more than four responses were ready
    if (turn_total < 5) fail($sformatf("intervention turn: only %0d responses followed the rise of the readies", turn_total));
    if (!turn_intervention) fail("intervention turn: the DKILL_SHARER was never sent");
    else if (turn_responses > 4) fail($sformatf("intervention turn: %0d responses sent ahead of a waiting intervention, at most 4 allowed", turn_responses));
    else note($sformatf("intervention turn: %0d of %0d responses ahead of the intervention, %0d requests left waiting", turn_responses, turn_total, waiting));

    wait_response(cause, 50000.0, arrived);
    if (!arrived || cause.response_kind != K_DONE) fail("intervention turn: the causing DKILL_HOME did not complete with DONE");
    else complete_txn(cause);
    line_table[line].active = null;
    open_requests--;
    workload_collect(fillers, FILLERS);
    tx_force_ready       = 0;
    tx_ready_percent     = 100;
    tx_rsp_ready_percent = 100;
  endtask

  // Castouts from their owners while AW is held low. The table fills, the
  // rest are retried and dropped, so granule slots are released far out of
  // order and the inbound buffer wraps while taken granules wait for memory.
  task automatic castout_flood(int count, int stall_cycles);
    bit [28:0] lines[$];
    int        owners[$];
    int        finished;
    realtime   deadline;
    for (int n = 0; n < count; n++) begin
      lines.push_back(window_line(random_free_set()));
      owners.push_back(random_remote_pe());
      home_quiet(owners[n], K_DKILL_HOME, lines[n]);
    end
    core_cycles(TIMEOUT_CYCLES + 100);
    ace_aw_stall = 1;
    finished = 0;
    for (int n = 0; n < count; n++) begin
      fork
        automatic int k = n;
        begin
          home_quiet(owners[k], K_CASTOUT, lines[k]);
          finished++;
        end
      join_none
    end
    link_cycles(stall_cycles);
    ace_aw_stall = 0;
    deadline = $realtime + 200000.0;
    while (finished < count && $realtime < deadline) @(posedge clk_link);
    if (finished < count) fail($sformatf("castout flood: %0d of %0d castouts finished", finished, count));
  endtask

  task automatic test_throttle();
    counter_baseline();
    check_intervention_turn();
    castout_flood(48, 1500);
    castout_flood(48, 1500);
    tx_ready_percent     = 30;
    tx_rsp_ready_percent = 45;
    rx_withdraw_percent  = 20;
    pe_retry_percent     = 8;
    ace_delay_max        = 8;
    pe_delay_max         = 4;
    random_traffic(500, 24, 5, 24, 20);
    pe_retry_percent = 0;
    tx_ready_percent     = 5;
    tx_rsp_ready_percent = 80;
    random_traffic(150, 12, 5, 24, 10);
    tx_ready_percent     = 100;
    tx_rsp_ready_percent = 100;
    rx_withdraw_percent  = 0;
    finish_checks("throttle");
  endtask

  // ===========================================================================
  // Run: registers (map, W1C, IRQ, parity, configuration, protocol errors)
  // ===========================================================================

  task automatic test_registers();
    bit [31:0] value;
    bit        error;
    bit        aborted;
    bit [28:0] line;
    bit [28:0] new_window_line;
    int        sharer;
    int        reader;
    Txn        txn;
    bit        arrived;
    bit [31:0] parity_count;
    bit [11:0] unmapped[4] = '{12'h02C, 12'h030, 12'h800, 12'hFFC};

    counter_baseline();

    // map and access rules
    apb_access(1, REG_ID, 32'h0, value, error, aborted);
    if (error) fail("write to ID answered pslverr");
    apb_expect(REG_ID, 32'hFFFF_FFFF, 32'h4347_5701, "ID after a write");
    apb_access(1, REG_OCCUPANCY, 32'h3F, value, error, aborted);
    if (error) fail("write to OCCUPANCY answered pslverr");
    apb_expect(REG_OCCUPANCY, 32'h3F, 0, "OCCUPANCY after a write");
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], 0, value, error, aborted);
      if (!error || value != 0) fail($sformatf("read of unmapped %03h: pslverr %0b data %08h", unmapped[i], error, value));
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, value, error, aborted);
      if (!error) fail($sformatf("write to unmapped %03h without pslverr", unmapped[i]));
    end
    apb_write(REG_IRQ_ENABLE, 32'h5);
    apb_expect(REG_IRQ_ENABLE, 32'hF, 32'h5, "IRQ_ENABLE");
    apb_write(REG_IRQ_ENABLE, 32'hA);
    apb_expect(REG_IRQ_ENABLE, 32'hF, 32'hA, "IRQ_ENABLE");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_RESP_TIMEOUT, 32'h0000_A5C3);
    apb_expect(REG_RESP_TIMEOUT, 32'hFFFF, 32'hA5C3, "RESP_TIMEOUT");
    apb_write(REG_RESP_TIMEOUT, TIMEOUT_CYCLES);
    apb_write(REG_STATUS, 32'hF);
    apb_expect(REG_STATUS, 32'hF, 0, "STATUS after writing ones");

    // protocol errors: undefined packets are dropped in full, data too
    begin
      bit [7:0] codes[6] = '{8'h24, 8'h70, 8'hD1, 8'hD5, 8'h52, 8'h1F};
      int       beats[6] = '{1, 4, 1, 4, 4, 1};
      for (int i = 0; i < 6; i++) begin
        Packet packet;
        packet = make_packet({codes[i], 4'(random_remote_pe()), 4'(home_pe), 4'd0, 8'(i), 7'd0, window_line(random_free_set())}, random_granule(), beats[i]);
        send_packet(packet);
      end
      for (int i = 0; i < 70; i++) begin
        Packet packet;
        packet = make_packet({8'h53, 4'(random_remote_pe()), 4'(home_pe), 4'd0, 8'(i), 7'd0, 29'($urandom)}, random_granule(), 4);
        send_packet(packet);
      end
      link_cycles(400);
      apb_write(REG_IRQ_ENABLE, 32'h4);
      expect_irq(1, "undefined packets with the protocol interrupt enabled");
      check_status(4'b0100, 4'b1111, "undefined packets");
      expect_irq(0, "protocol bit cleared");
      apb_write(REG_IRQ_ENABLE, 32'h0);
      // inbound buffer still works after 70 dropped granules
      random_traffic(60, 6, 3, 8, 0);
      wait_idle(100000.0);
    end

    // parity: the next directory write stores inverted parity
    line = window_line(random_free_set());
    sharer = random_remote_pe();
    reader = random_remote_pe_except(sharer);
    wait_idle(50000.0);
    apb_write(REG_CTRL, {23'd0, 1'b1, 4'd0, 4'(home_pe)});
    home_quiet(sharer, K_READ_HOME, line);
    apb_expect(REG_CTRL, 32'h1FF, home_pe, "CTRL after inject_parity cleared itself");
    line_table[line].state = ST_I;
    line_table[line].mask  = 0;
    cache_set(sharer, line, ST_I, 0);
    home_quiet(reader, K_READ_HOME, line);
    apb_read(REG_COUNT_PARITY, parity_count);
    if (parity_count != 1) fail($sformatf("COUNT_PARITY %0d after one injected error", parity_count));
    apb_write(REG_IRQ_ENABLE, 32'h2);
    expect_irq(1, "parity error with its interrupt enabled");
    check_status(4'b0010, 4'b0010, "parity error");
    expect_irq(0, "parity bit cleared");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    home_quiet(random_remote_pe_except(reader), K_READ_TO_OWN_HOME, line);

    // home_pe change is seen by the first request after the write completes
    home_pe = HOME_SECOND;
    apb_write(REG_CTRL, HOME_SECOND);
    line = window_line(random_free_set());
    home_quiet(random_remote_pe(), K_READ_HOME, line);
    home_quiet(random_remote_pe(), K_READ_TO_OWN_HOME, line);
    home_pe = HOME_FIRST;
    apb_write(REG_CTRL, HOME_FIRST);
    home_quiet(random_remote_pe(), K_READ_HOME, line);

    // window change: the old window is refused, the new one served
    apb_write(REG_WINDOW, outside_base);
    txn = new_home(random_remote_pe(), K_READ_HOME, line, 0);
    line_table[line].active = txn;
    issue(txn);
    wait_response(txn, 50000.0, arrived);
    if (!arrived || txn.response_kind != K_RETRY) fail("request to the old window not answered RETRY");
    line_table[line].active = null;
    begin
      bit [6:0] saved;
      saved = window_base;
      window_base = outside_base;
      new_window_line = window_line(random_free_set());
      home_quiet(random_remote_pe(), K_READ_HOME, new_window_line);
      home_quiet(random_remote_pe(), K_FLUSH, new_window_line);
      window_base = saved;
    end
    apb_write(REG_WINDOW, window_base);

    random_traffic(150, 8, 5, 10, 10);
    finish_checks("registers");
  endtask

  // ===========================================================================
  // Traffic that survives resets: reads only, so memory never changes
  // ===========================================================================

  // A packet taken before the readies fall, up to four link cycles into a
  // core reset, is discarded without an answer and is sent again. A link
  // reset alone loses no packet, not even one that it cuts, so the
  // link_reset run, which has no core reset, allows no loss.
  function automatic bit lost_allowed(Txn txn);
    realtime window;
    if (link_resets_only) return 0;
    window = 4.0 * link_period_ns + 1.0;
    if (!txn.packet.sent) return core_reset_fall_time > txn.send_time;
    return core_reset_fall_time + window > txn.packet.first_beat_time;
  endfunction

  task automatic safe_body(int requester, kind_t kind, bit [28:0] line);
    LineRecord record;
    Txn        txn;
    bit        arrived;
    int        attempts;
    record = line_record(line);
    record.uncertain = 1;
    attempts = 0;
    forever begin
      wait (!safe_pause);
      txn = new;
      txn.kind       = kind;
      txn.requester  = requester;
      txn.target     = home_pe;
      txn.secondary  = kind_is_intervention(kind) ? random_remote_pe() : 0;
      txn.line       = line;
      txn.local_side = kind_is_intervention(kind);
      record.active = txn;
      issue(txn);
      wait_response(txn, 40000.0, arrived);
      if (!arrived) begin
        if (lost_allowed(txn)) begin
          txn.abandoned = 1;
          continue;
        end
        fail($sformatf("no response to %s tid %02h for %07h, which no reset may drop", kind_name(kind), txn.tid, line));
        break;
      end
      if (txn.response_kind == K_RETRY) begin
        attempts++;
        if (attempts > 2000) begin
          fail($sformatf("%s to %07h retried 2000 times", kind_name(kind), line));
          break;
        end
        link_cycles(random_range(4, 40));
        continue;
      end
      if (kind == K_DKILL_SHARER) begin
        if (txn.response_kind != K_DONE) fail($sformatf("DKILL_SHARER to local %07h answered %s", line, kind_name(txn.response_kind)));
      end else if (txn.response_kind != K_DATA_ONLY) begin
        fail($sformatf("%s to %07h answered %s", kind_name(kind), line, kind_name(txn.response_kind)));
      end else if (txn.response_data != slave_granule(line[26:0])) begin
        fail($sformatf("%s to %07h: DATA_ONLY differs from memory", kind_name(kind), line));
      end
      break;
    end
    if (record.interventions.size() != 0) fail($sformatf("intervention %s for a line never owned", header_text(record.interventions[0])));
    record.interventions.delete();
    record.ops.delete();
    record.active = null;
  endtask

  task automatic safe_traffic(int parallel);
    bit [28:0] pool[$];
    bit        busy[$];
    for (int n = 0; n < 16; n++) pool.push_back(window_line(random_free_set()));
    for (int n = 0; n < 6; n++) pool.push_back(outside_line());
    foreach (pool[n]) begin
      busy.push_back(0);
      line_table[pool[n]].uncertain = 1;
    end
    while (!safe_stop) begin
      int index;
      wait (safe_in_flight < parallel || safe_stop);
      if (safe_stop) break;
      index = random_range(0, pool.size() - 1);
      if (busy[index]) begin
        link_cycles(1);
        continue;
      end
      begin
        automatic int        slot = index;
        automatic bit [28:0] line = pool[index];
        automatic kind_t     kind;
        if (line[28:22] == window_base) kind = chance(50) ? K_READ_HOME : K_IO_READ_HOME;
        else kind = random_local_kind();
        busy[slot] = 1;
        safe_in_flight++;
        fork
          begin
            safe_request(random_remote_pe(), kind, line);
            busy[slot] = 0;
            safe_in_flight--;
          end
        join_none
      end
      link_cycles(random_range(0, 6));
    end
    wait (safe_in_flight == 0);
  endtask

  // A core reset ends every transaction taken at the port; late answers must
  // have started before the flush. A request whose first beat has not
  // transferred yet is still owed an answer if the port takes it after the
  // reset, so it is judged when its first beat transfers.
  function automatic void abandon_txn(Txn txn, realtime reset_time);
    if (!txn.abandoned || txn.late_limit > reset_time) begin
      txn.abandoned  = 1;
      txn.late_limit = reset_time + 12.0 * link_period_ns;
    end
  endfunction

  function automatic void mark_core_reset();
    foreach (open_txns[key]) begin
      if (open_txns[key].packet == null || open_txns[key].packet.first_beat_time > 0.0)
        abandon_txn(open_txns[key], $realtime);
    end
  endfunction

  // The readies fall within four link cycles of a core reset, and a request
  // taken meanwhile is discarded without an answer
  function automatic void taken_near_core_reset(Packet packet);
    bit [11:0] key;
    if (packet.response_class || core_reset_fall_time == 0.0) return;
    if (packet.first_beat_time > core_reset_fall_time + 4.0 * link_period_ns + 1.0) return;
    key = txn_key(header_source(packet.header), header_tid(packet.header));
    if (open_txns.exists(key) && open_txns[key].packet == packet) abandon_txn(open_txns[key], core_reset_fall_time);
  endfunction

  task automatic wait_link_ready(string what);
    int cycles;
    cycles = 0;
    while (cycles < 40) begin
      @(negedge clk_link);
      if (srio_rx_ready === 1'b1 && srio_rx_rsp_ready === 1'b1) break;
      cycles++;
    end
    if (cycles > 16) fail($sformatf("%s: srio_rx readies rose %0d link cycles after the reset", what, cycles));
  endtask

  // ===========================================================================
  // Run: link_reset (DR-8, mid-traffic, access in the first cycle)
  // ===========================================================================

  // R2-4: the owner's answer to an eviction recall is held across a link
  // reset. The recall left whole, so it is not sent again, and the held
  // DATA_ONLY completes the eviction.
  task automatic eviction_across_link_reset();
    bit [8:0]  set;
    bit [28:0] ways[4];
    int        owners[4];
    int        requester;
    int        owner;
    bit [28:0] victim;
    SetRecord  set_entry;
    realtime   deadline;
    bit [31:0] stale_base;
    bit [31:0] stale_now;
    bit [31:0] occupancy;

    set = random_free_set();
    requester = random_remote_pe();
    fill_set(set, requester, ways, owners);
    wait_idle(100000.0);
    apb_read(REG_COUNT_STALE, stale_base);
    for (int w = 0; w < 4; w++) hold_pe[owners[w]] = 1;
    fork
      home_in_set(requester, K_READ_HOME, window_line(set));
    join_none
    set_entry = set_record(set);
    deadline = $realtime + 50000.0;
    while ((set_entry.eviction == null || !set_entry.eviction.found) && $realtime < deadline) @(posedge clk_link);
    if (set_entry.eviction == null || !set_entry.eviction.found) begin
      fail("R2-4: the request to a full set sent no eviction recall");
      for (int w = 0; w < 4; w++) release_pe(owners[w]);
      return;
    end
    victim = set_entry.eviction.victim;
    owner  = owner_of(set_entry.eviction.targets);
    if (set_entry.eviction.kind != K_READ_TO_OWN_OWNER)
      fail($sformatf("R2-4: eviction of %07h sent %s, expected a recall", victim, kind_name(set_entry.eviction.kind)));
    link_cycles(random_range(20, 60));

    #(real'($urandom % 1600) / 100.0);
    assert_resets(0, 1, 0, RESET_LENGTH_NS + real'($urandom % 20000) / 100.0);
    wait_link_ready("link reset with an eviction recall open");
    link_cycles(400);
    apb_read(REG_OCCUPANCY, occupancy);
    if (occupancy[5:0] == 0) fail("R2-4: the eviction entry closed before its owner answered");
    for (int w = 0; w < 4; w++) release_pe(owners[w]);
    wait_idle(100000.0);
    check_status(4'b0001, 4'b0001, "link reset with an eviction recall open");

    // the victim is in I with the owner's data in memory
    apb_read(REG_COUNT_STALE, stale_now);
    if (stale_now != stale_base)
      fail($sformatf("R2-4: COUNT_STALE rose by %0d, expected no stale answer", stale_now - stale_base));
    if (line_table[victim].state != ST_I) fail($sformatf("R2-4: model holds victim %07h in %s", victim, state_name(line_table[victim].state)));
    home_in_set(random_remote_pe_except(owner), K_READ_HOME, victim);
    home_in_set(owner, K_READ_TO_OWN_HOME, victim);
  endtask

  // Undefined {ftype, ttype} codes of both classes, with their beats
  bit [7:0] undefined_codes[6] = '{8'h24, 8'h70, 8'hD1, 8'hD5, 8'h52, 8'h1F};
  int       undefined_beats[6] = '{1, 4, 1, 4, 4, 1};
  bit       irq_quiet;

  // Only the protocol interrupt is enabled, so apb_irq must stay low from the
  // link reset until STATUS has been read after it
  always @(posedge pclk) begin
    if (irq_quiet && apb_irq === 1'b1) begin
      fail("apb_irq high across a link reset with only the protocol interrupt enabled");
      irq_quiet = 0;
    end
  end

  task automatic send_undefined(output Packet packet);
    int pick;
    pick = random_range(0, 5);
    packet = make_packet({undefined_codes[pick], 4'(random_remote_pe()), 4'(home_pe), 4'd0, 8'($urandom), 7'd0, 29'($urandom)},
                         random_granule(), undefined_beats[pick]);
    send_packet(packet);
  endtask

  // One undefined packet sets STATUS.protocol alone
  task automatic protocol_error(string what);
    Packet   packet;
    realtime deadline;
    send_undefined(packet);
    deadline = $realtime + 20000.0;
    while (!packet.sent && $realtime < deadline) @(posedge clk_link);
    if (!packet.sent) begin
      fail({what, ": undefined packet not taken"});
      return;
    end
    link_cycles(40);
    expect_irq(1, what);
    check_status(4'b0100, 4'b1111, what);
    expect_irq(0, {what, ", protocol bit cleared"});
  endtask

  // Errors, each seen and cleared, then a link reset that sets link_reset alone
  task automatic protocol_reset_round(int errors, realtime length_ns);
    string what;
    for (int n = 1; n <= errors; n++)
      protocol_error($sformatf("error %0d of %0d before a link reset of %0.1f ns", n, errors, length_ns));
    what = $sformatf("link reset of %0.1f ns after %0d protocol error(s)", length_ns, errors);
    #(real'($urandom % 1600) / 100.0);
    irq_quiet = 1;
    assert_resets(0, 1, 0, length_ns);
    wait_link_ready(what);
    link_cycles(40);
    check_status(4'b0001, 4'b1111, what);
    irq_quiet = 0;
  endtask

  // A link reset reports no protocol error of its own. The first error of
  // each round after the first follows a link reset and must still count.
  task automatic protocol_across_link_resets();
    realtime long_ns;
    Packet   packet;
    realtime released;
    realtime deadline;

    apb_write(REG_STATUS, 32'hF);
    apb_expect(REG_STATUS, 32'hF, 0, "STATUS cleared before the first undefined packet");
    apb_write(REG_IRQ_ENABLE, 32'h4);

    // 64 link cycles, then the shortest legal pulse
    long_ns = 64.0 * link_period_ns + real'($urandom % 1600) / 100.0;
    for (int errors = 1; errors <= 3; errors++) protocol_reset_round(errors, long_ns);
    for (int errors = 1; errors <= 3; errors++) protocol_reset_round(errors, RESET_LENGTH_NS);

    // an error offered during the reset is taken in the first ready cycle
    #(real'($urandom % 1600) / 100.0);
    rst_link_n = 0;
    #(8.0 * link_period_ns);
    send_undefined(packet);
    #(RESET_LENGTH_NS - 8.0 * link_period_ns);
    rst_link_n = 1;
    released = $realtime;
    wait_link_ready("link reset with an undefined packet waiting");
    link_cycles(1);
    #1;
    if (packet.first_beat_time <= released)
      fail("undefined packet waiting at a link reset not taken in the first ready cycle");
    deadline = $realtime + 20000.0;
    while (!packet.sent && $realtime < deadline) @(posedge clk_link);
    link_cycles(40);
    check_status(4'b0101, 4'b1111, "link reset with an undefined packet waiting");
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Packets owed or taken across a link reset
  // ---------------------------------------------------------------------------

  localparam realtime LINK_RESET_NS = 330.0;
  localparam realtime PE_TIMEOUT_NS = 12000.0;

  // A PE holds back an intervention for a line while its own request for that
  // line is open, and answers it from its copy once the response has arrived.
  bit        defer_pe[16];
  bit [63:0] held_interventions[$];

  function automatic bit intervention_deferred(int pe, bit [63:0] header);
    if (!defer_pe[pe]) return 0;
    held_interventions.push_back(header);
    if (trace) $display("trace %0.1f PE %0d holds back %s", $realtime, pe, header_text(header));
    return 1;
  endfunction

  function automatic void answer_deferred(int pe);
    bit [63:0] held[$];
    bit [63:0] others[$];
    defer_pe[pe] = 0;
    foreach (held_interventions[i]) begin
      if (header_destination(held_interventions[i]) == pe) held.push_back(held_interventions[i]);
      else others.push_back(held_interventions[i]);
    end
    held_interventions = others;
    foreach (held[i]) void'(pe_answer(pe, held[i]));
  endfunction

  // Sends a home request again after each RETRY; answered stays 0 when no
  // other answer came before the deadline
  task automatic request_by(Txn txn, realtime deadline, output bit answered);
    bit arrived;
    answered = 0;
    while ($realtime < deadline) begin
      line_table[txn.line].active = txn;
      issue(txn);
      wait_response(txn, deadline - $realtime, arrived);
      if (!arrived) begin
        txn.abandoned = 1;
        return;
      end
      if (txn.response_kind != K_RETRY) begin
        answered = 1;
        return;
      end
      link_cycles(random_range(2, 40));
    end
  endtask

  task automatic use_configuration(int home, bit [6:0] window);
    home_pe = home;
    window_base = window;
    apb_write(REG_CTRL, home_pe);
    apb_write(REG_WINDOW, window_base);
  endtask

  // The requester of a READ_TO_OWN_HOME must receive its DATA_ONLY whole, once,
  // although the response was still queued behind a low srio_tx_rsp_ready at
  // the link reset, or was cut by it on srio_tx. The directory already names
  // the requester as owner, so the reader's READ_HOME that follows recalls the
  // line from it. A lost DATA_ONLY leaves the owner answering DONE and the
  // reader waiting for a castout that never comes.
  task automatic owed_response_across_link_reset(bit cut);
    int        saved_home;
    bit [6:0]  saved_window;
    bit [28:0] line;
    int        requester;
    int        reader;
    int        cut_after;
    int        cuts_before;
    Txn        request;
    Txn        resend;
    Txn        read;
    LineRecord record;
    realtime   deadline;
    bit        arrived;
    bit        read_answered;
    bit        read_done;
    bit        under_way;
    string     what;

    saved_home   = home_pe;
    saved_window = window_base;
    if (cut) begin
      line      = 29'h17e92333;
      requester = 8;
      reader    = 3;
      use_configuration(7, line[28:22]);
      what = "DATA_ONLY cut on srio_tx by a link reset";
    end else begin
      line      = 29'h2dabcbf;
      requester = 12;
      reader    = 14;
      use_configuration(3, line[28:22]);
      what = "DATA_ONLY queued at a link reset";
    end
    record = line_record(line);
    tx_rsp_ready_percent = cut ? 20 : 0;

    request = new_home(requester, K_READ_TO_OWN_HOME, line, 0);
    request.expected       = home_expectation(requester, K_READ_TO_OWN_HOME, line);
    request.expected_valid = 1;
    record.active = request;
    defer_pe[requester] = 1;
    open_requests++;
    issue(request);

    // reset 2 ns after the edge that takes beat cut_after of the DATA_ONLY,
    // or 4 us after the request while the DATA_ONLY waits
    if (cut) begin
      cut_after   = random_range(1, 3);
      cuts_before = tx_cut_headers.size();
      deadline    = $realtime + 20000.0;
      under_way   = 0;
      while (!under_way && $realtime < deadline) begin
        @(posedge clk_link);
        #0.1;
        under_way = tx_in_packet && tx_beat == cut_after && header_kind(tx_header) == K_DATA_ONLY &&
                    header_destination(tx_header) == requester;
      end
      if (!under_way) fail($sformatf("%s: no DATA_ONLY to PE %0d under way", what, requester));
      #1.9;
    end else begin
      bit read_seen;
      #4000.0;
      read_seen = 0;
      foreach (record.ops[i]) if (record.ops[i].kind == OP_READ_ONCE && record.ops[i].done) read_seen = 1;
      if (!read_seen) fail($sformatf("%s: no ReadOnce of %07h before the reset, so no response was owed", what, line));
      #(real'($urandom % 1600) / 100.0);
    end
    assert_resets(0, 1, 0, LINK_RESET_NS);
    wait_link_ready(what);
    tx_rsp_ready_percent = cut ? 20 : 100;
    if (cut && (tx_cut_headers.size() == cuts_before || header_kind(tx_cut_headers[$]) != K_DATA_ONLY ||
                header_destination(tx_cut_headers[$]) != requester))
      fail($sformatf("%s: the reset did not cut the DATA_ONLY to PE %0d", what, requester));

    // the reader's READ_HOME follows soon after the link is up
    read = new_home(reader, K_READ_HOME, line, 0);
    read_done = 0;
    fork
      begin
        link_cycles(random_range(0, 100));
        open_requests++;
        request_by(read, $realtime + 3.0 * PE_TIMEOUT_NS, read_answered);
        read_done = 1;
      end
    join_none

    // the requester sends its request again after its own timeout
    wait_response(request, request.send_time + PE_TIMEOUT_NS - $realtime, arrived);
    if (arrived) begin
      // the reader's recall may already be held back by the requester
      bit [63:0] recalls[$];
      recalls = record.interventions.find(header) with (header_secondary(header) == reader);
      record.interventions = record.interventions.find(header) with (header_secondary(header) != reader);
      complete_home(request);
      record.interventions = recalls;
    end else begin
      fail($sformatf("%s: PE %0d got no DATA_ONLY for %07h within its timeout of %0.1f us", what, requester, line,
                     PE_TIMEOUT_NS / 1000.0));
      request.abandoned = 1;
      resend = new_home(requester, K_READ_TO_OWN_HOME, line, 0);
      issue(resend);
      wait_response(resend, 4000.0, arrived);
      if (arrived) note($sformatf("%s: PE %0d sent its request again and got %s", what, requester, kind_name(resend.response_kind)));
      else resend.abandoned = 1;
      record.uncertain = 1;
    end
    open_requests--;
    answer_deferred(requester);

    while (!read_done) @(posedge clk_link);
    if (!read_answered) begin
      fail($sformatf("%s: READ_HOME from PE %0d for %07h not answered within %0.1f us", what, reader, line,
                     3.0 * PE_TIMEOUT_NS / 1000.0));
      record.uncertain = 1;
    end else if (!record.uncertain) begin
      read.expected       = home_expectation(reader, K_READ_HOME, line);
      read.expected_valid = 1;
      complete_home(read);
    end
    record.active = null;
    open_requests--;

    // both copies go, and memory keeps the owner's data
    if (!record.uncertain) begin
      home_quiet(5, K_FLUSH, line);
      if (slave_granule(line[26:0]) != expected_granule(line))
        fail($sformatf("%s: memory of %07h does not hold PE %0d's data", what, line, requester));
    end
    tx_rsp_ready_percent = 100;
    link_cycles(100);
    check_status(4'b0001, 4'b0001, what);
    use_configuration(saved_home, saved_window);
  endtask

  // The owner's DATA_ONLY to a READ_TO_OWN_OWNER is taken whole before the
  // link reset falls, delay_cycles link cycles after its last beat. The block
  // must use it. Sent again, the recall would find the owner in I, which then
  // answers DONE and leaves the entry waiting for a castout.
  task automatic taken_answer_across_link_reset(bit [28:0] line, int delay_cycles);
    int        owner;
    int        requester;
    Txn        request;
    Answer     answer;
    LineRecord record;
    realtime   deadline;
    realtime   fall;
    bit        answered;
    bit        done;
    string     what;

    owner     = 13;
    requester = 9;
    what   = $sformatf("owner's DATA_ONLY taken %0d link cycles before a link reset", delay_cycles);
    record = line_record(line);
    home_quiet(owner, K_READ_TO_OWN_HOME, line);

    hold_pe[owner] = 1;
    request = new_home(requester, K_READ_TO_OWN_HOME, line, 0);
    request.expected       = home_expectation(requester, K_READ_TO_OWN_HOME, line);
    request.expected_valid = 1;
    done = 0;
    open_requests++;
    fork
      begin
        request_by(request, $realtime + 3.0 * PE_TIMEOUT_NS, answered);
        done = 1;
      end
    join_none

    // the owner's answer is held until the testbench has its packet
    answer   = null;
    deadline = $realtime + 20000.0;
    while (answer == null && $realtime < deadline) begin
      @(posedge clk_link);
      foreach (held_answers[i]) if (held_answers[i].pe == owner) answer = held_answers[i];
    end
    release_pe(owner);
    if (answer == null) begin
      fail($sformatf("%s: no READ_TO_OWN_OWNER to PE %0d", what, owner));
    end else begin
      while (!answer.packet.sent && $realtime < deadline) #1;
      if (!answer.packet.sent) fail($sformatf("%s: the answer was not taken", what));
      fall = answer.packet.last_beat_time - 0.5 + real'(delay_cycles) * link_period_ns + real'(random_range(200, 1400)) / 100.0;
      if (fall > $realtime) #(fall - $realtime);
      assert_resets(0, 1, 0, LINK_RESET_NS);
      wait_link_ready(what);
    end

    while (!done) @(posedge clk_link);
    if (record.interventions.size() > 1)
      fail($sformatf("%s: %s sent again after its answer was taken", what, header_text(record.interventions[1])));
    if (!answered) begin
      fail($sformatf("%s: READ_TO_OWN_HOME from PE %0d for %07h not answered within %0.1f us", what, requester, line,
                     3.0 * PE_TIMEOUT_NS / 1000.0));
      record.uncertain = 1;
      record.interventions.delete();
    end else begin
      complete_home(request);
      if (slave_granule(line[26:0]) != expected_granule(line))
        fail($sformatf("%s: memory of %07h does not hold PE %0d's data", what, line, owner));
    end
    record.active = null;
    open_requests--;
    if (!record.uncertain) home_quiet(5, K_FLUSH, line);
    check_status(4'b0001, 4'b0001, what);
  endtask

  task automatic taken_answers_across_link_reset();
    bit [6:0]  saved_window;
    bit [28:0] line;
    int        delays[3] = '{0, 3, 6};
    saved_window = window_base;
    line = 29'h14f30eb3;
    use_configuration(home_pe, line[28:22]);
    foreach (delays[i]) begin
      taken_answer_across_link_reset(line, delays[i]);
      line = window_line(random_free_set());
    end
    use_configuration(home_pe, saved_window);
  endtask

  // A request whose only beat was taken just before rst_link_n fell is served
  // without being sent again. A CASTOUT cut after one, two or three beats is
  // finished by the endpoint after the release and served once, with its
  // granule written to memory.
  task automatic requests_across_link_reset();
    int         delays[2] = '{0, 3};
    int         owner;
    bit [28:0]  line;
    bit [255:0] data;
    bit [31:0]  requests_base;
    bit [31:0]  requests_now;
    Txn         txn;
    Txn         cut;
    realtime    deadline;
    realtime    fall;
    bit         answered;
    bit         under_way;
    string      what;

    foreach (delays[i]) begin
      what = $sformatf("IO_READ_HOME taken %0d link cycles before a link reset", delays[i]);
      line = window_line(random_free_set());
      txn = new_home(random_remote_pe(), K_IO_READ_HOME, line, 0);
      txn.expected       = home_expectation(txn.requester, K_IO_READ_HOME, line);
      txn.expected_valid = 1;
      line_table[line].active = txn;
      issue(txn);
      deadline = $realtime + 20000.0;
      while (!txn.packet.sent && $realtime < deadline) #1;
      fall = txn.packet.last_beat_time - 0.5 + real'(delays[i]) * link_period_ns + real'(random_range(200, 1400)) / 100.0;
      if (fall > $realtime) #(fall - $realtime);
      assert_resets(0, 1, 0, LINK_RESET_NS);
      wait_link_ready(what);
      wait_response(txn, PE_TIMEOUT_NS, answered);
      if (!answered) begin
        fail($sformatf("%s: not answered within %0.1f us", what, PE_TIMEOUT_NS / 1000.0));
        txn.abandoned = 1;
      end else begin
        complete_home(txn);
      end
      line_table[line].active = null;
      check_status(4'b0001, 4'b0001, what);
    end

    for (int beats = 1; beats <= 3; beats++) begin
      what  = $sformatf("CASTOUT cut after %0d beat(s) by a link reset", beats);
      owner = random_remote_pe();
      line  = window_line(random_free_set());
      home_quiet(owner, K_READ_TO_OWN_HOME, line);
      data = cache_data(owner, line);
      cache_set(owner, line, ST_I, 0);
      apb_read(REG_COUNT_REQUESTS, requests_base);
      cut = new_home(owner, K_CASTOUT, line, data);
      cut.expected       = home_expectation(owner, K_CASTOUT, line);
      cut.expected_valid = 1;
      line_table[line].active = cut;
      issue(cut);
      deadline  = $realtime + 20000.0;
      under_way = 0;
      while (!under_way && $realtime < deadline) begin
        @(posedge clk_link);
        #1.0;
        under_way = rx_current == cut.packet && rx_beat == beats;
      end
      if (!under_way) fail({what, ": the CASTOUT was not under way"});
      #1.0;
      fall = $realtime;
      assert_resets(0, 1, 0, LINK_RESET_NS);
      wait_link_ready(what);
      wait_response(cut, PE_TIMEOUT_NS, answered);
      if (!answered) begin
        fail($sformatf("%s: not answered within %0.1f us after the endpoint finished it", what, PE_TIMEOUT_NS / 1000.0));
        cut.abandoned = 1;
        line_table[line].uncertain = 1;
      end else begin
        if (cut.packet.last_beat_time < fall) fail({what, ": the reset did not cut the CASTOUT"});
        complete_home(cut);

        // a second DONE would match no open request
        link_cycles(200);
        apb_read(REG_COUNT_REQUESTS, requests_now);
        if (requests_now - requests_base != 1)
          fail($sformatf("%s: COUNT_REQUESTS rose by %0d, expected 1", what, requests_now - requests_base));
        if (slave_granule(line[26:0]) != data) fail($sformatf("%s: memory of %07h does not hold the castout's granule", what, line));
      end
      line_table[line].active = null;
      check_status(4'b0001, 4'b0001, what);
    end
  endtask

  // RV-5: a recall leaves whole and its owner's DATA_ONLY is still in the
  // endpoint when rst_link_n falls. The request class is then held off while
  // the answer completes the entry and the line passes back to the owner by
  // CASTOUT and READ_TO_OWN_HOME. A second copy of the recall released after
  // that would take the owner's new copy, so none may be sent.
  task automatic answer_in_endpoint_across_link_reset();
    int        owner;
    int        requester;
    bit [28:0] line;
    Txn        request;
    LineRecord record;
    realtime   deadline;
    bit        answered;
    bit        done;
    bit        held;
    int        seen;
    string     what;

    what      = "RV-5: recall answer held in the endpoint across a link reset";
    owner     = random_remote_pe();
    requester = random_remote_pe_except(owner);
    line      = window_line(random_free_set());
    record    = line_record(line);
    home_quiet(owner, K_READ_TO_OWN_HOME, line);

    hold_pe[owner] = 1;
    request = new_home(requester, K_READ_TO_OWN_HOME, line, 0);
    request.expected       = home_expectation(requester, K_READ_TO_OWN_HOME, line);
    request.expected_valid = 1;
    done = 0;
    open_requests++;
    fork
      begin
        request_by(request, $realtime + PE_TIMEOUT_NS, answered);
        done = 1;
      end
    join_none

    held     = 0;
    deadline = $realtime + 20000.0;
    while (!held && $realtime < deadline) begin
      @(posedge clk_link);
      foreach (held_answers[i]) if (held_answers[i].pe == owner) held = 1;
    end
    if (!held) fail($sformatf("%s: no READ_TO_OWN_OWNER to PE %0d", what, owner));

    tx_ready_percent = 0;
    #(real'(random_range(0, 1600)) / 100.0);
    assert_resets(0, 1, 0, LINK_RESET_NS);
    wait_link_ready(what);
    release_pe(owner);
    while (!done) @(posedge clk_link);
    if (!answered) begin
      fail($sformatf("%s: READ_TO_OWN_HOME from PE %0d for %07h not answered", what, requester, line));
      tx_ready_percent = 100;
      record.uncertain = 1;
      record.active    = null;
      open_requests--;
      return;
    end
    complete_home(request);
    record.active = null;
    open_requests--;

    home_quiet(requester, K_CASTOUT, line);
    home_quiet(owner, K_READ_TO_OWN_HOME, line);
    seen = interventions_seen;
    tx_ready_percent = 100;
    link_cycles(400);
    if (interventions_seen != seen)
      fail($sformatf("%s: %0d intervention(s) sent after the answer was used", what, interventions_seen - seen));
    if (cache_state(owner, line) != ST_M) begin
      fail($sformatf("%s: PE %0d gave up its new copy of %07h", what, owner, line));
      record.uncertain = 1;
      return;
    end
    home_quiet(requester, K_READ_HOME, line);
    home_quiet(owner, K_FLUSH, line);
    if (slave_granule(line[26:0]) != expected_granule(line))
      fail($sformatf("%s: memory of %07h does not hold PE %0d's data", what, line, owner));
    check_status(4'b0001, 4'b0001, what);
  endtask

  // ---------------------------------------------------------------------------
  // RV-3: recall answers cut on srio_rx by a link reset
  // ---------------------------------------------------------------------------

  // Releases the owner's held answer to the recall of a line and asserts
  // rst_link_n 2 ns after the edge that takes its beat number beats. The
  // driver keeps the packet through the reset and ends it after the release.
  task automatic cut_held_answer(int owner, bit [28:0] line, int beats, string what);
    Answer   answer;
    realtime deadline;
    realtime fall;
    bit      under_way;

    answer   = null;
    deadline = $realtime + 20000.0;
    while (answer == null && $realtime < deadline) begin
      @(posedge clk_link);
      foreach (held_answers[i])
        if (held_answers[i].pe == owner && header_address(held_answers[i].packet.header) == line) answer = held_answers[i];
    end
    release_pe(owner);
    if (answer == null) begin
      fail($sformatf("%s: no recall of %07h reached PE %0d", what, line, owner));
      return;
    end
    if (header_kind(answer.packet.header) != K_DATA_ONLY) begin
      fail($sformatf("%s: PE %0d answered %s", what, owner, header_text(answer.packet.header)));
      return;
    end

    under_way = 0;
    while (!under_way && $realtime < deadline) begin
      @(posedge clk_link);
      #1.0;
      under_way = rx_current == answer.packet && rx_beat == beats;
    end
    if (!under_way) begin
      fail($sformatf("%s: the DATA_ONLY from PE %0d was not under way", what, owner));
      return;
    end
    #1.0;
    fall = $realtime;
    assert_resets(0, 1, 0, LINK_RESET_NS);
    wait_link_ready(what);

    deadline = $realtime + 2000.0;
    while (!answer.packet.sent && $realtime < deadline) @(posedge clk_link);
    if (!answer.packet.sent) fail($sformatf("%s: the rest of the DATA_ONLY was not taken after the release", what));
    else if (answer.packet.last_beat_time < fall + LINK_RESET_NS) fail($sformatf("%s: the reset did not cut the DATA_ONLY", what));
  endtask

  // After the cut answer has been used, the line must serve another PE's
  // request. A line left busy answers RETRY until the deadline.
  task automatic request_after_cut(int requester, kind_t kind, bit [28:0] line, string what);
    Txn        txn;
    LineRecord record;
    bit        answered;
    string     outcome;

    record = line_record(line);
    txn = new_home(requester, kind, line, 0);
    txn.expected       = home_expectation(requester, kind, line);
    txn.expected_valid = 1;
    open_requests++;
    request_by(txn, $realtime + 20000.0, answered);
    if (!answered) begin
      if (txn.responded) outcome = "still answered RETRY";
      else outcome = "not answered";
      fail($sformatf("%s: %s from PE %0d for %07h %s within 20 us", what, kind_name(kind), requester, line, outcome));
      record.uncertain = 1;
    end else if (!record.uncertain) begin
      complete_home(txn);
    end
    record.active = null;
    open_requests--;
  endtask

  // Exactly one intervention since the count was taken, the entry closed and
  // nothing reported but the link reset
  task automatic check_after_cut(int interventions_before, bit [31:0] stale_base, string what);
    bit [31:0] stale_now;
    link_cycles(200);
    if (interventions_seen - interventions_before != 1)
      fail($sformatf("%s: %0d interventions sent for one recall", what, interventions_seen - interventions_before));
    apb_read(REG_COUNT_STALE, stale_now);
    if (stale_now != stale_base) fail($sformatf("%s: COUNT_STALE rose by %0d", what, stale_now - stale_base));
    apb_expect(REG_OCCUPANCY, 32'h3F, 0, {what, ": OCCUPANCY"});
    check_status(4'b0001, 4'b1111, what);
  endtask

  // The owner's answer to the recall of a home request
  task automatic cut_recall_answer(kind_t kind, int beats);
    int        owner;
    int        requester;
    int        reader;
    bit [28:0] line;
    bit [31:0] stale_base;
    int        interventions_before;
    Txn        request;
    LineRecord record;
    bit        answered;
    bit        done;
    string     what;

    owner     = random_remote_pe();
    requester = random_remote_pe_except(owner);
    do reader = random_remote_pe(); while (reader == owner || reader == requester);
    line   = window_line(random_free_set());
    record = line_record(line);
    home_quiet(owner, K_READ_TO_OWN_HOME, line);
    what = $sformatf("RV-3: answer to the recall of %s %07h cut after %0d beat(s)", kind_name(kind), line, beats);

    apb_write(REG_STATUS, 32'hF);
    apb_read(REG_COUNT_STALE, stale_base);
    interventions_before = interventions_seen;
    hold_pe[owner] = 1;
    request = new_home(requester, kind, line, 0);
    request.expected       = home_expectation(requester, kind, line);
    request.expected_valid = 1;
    done = 0;
    open_requests++;
    fork
      begin
        request_by(request, $realtime + PE_TIMEOUT_NS, answered);
        done = 1;
      end
    join_none
    cut_held_answer(owner, line, beats, what);
    while (!done) @(posedge clk_link);

    if (!answered) begin
      fail($sformatf("%s: PE %0d not answered within %0.1f us", what, requester, PE_TIMEOUT_NS / 1000.0));
      record.uncertain = 1;
      record.interventions.delete();
    end else begin
      complete_home(request);
      if (slave_granule(line[26:0]) != expected_granule(line))
        fail($sformatf("%s: memory does not hold PE %0d's data", what, owner));
    end
    record.active = null;
    open_requests--;

    check_after_cut(interventions_before, stale_base, what);
    request_after_cut(reader, K_READ_HOME, line, what);
  endtask

  // The owner's answer to an eviction recall. The request to a full set is
  // for another line, so the victim's data is checked in memory and by an
  // IO_READ_HOME, which needs no directory entry.
  task automatic cut_eviction_answer(int beats);
    bit [8:0]  set;
    bit [28:0] ways[4];
    int        owners[4];
    int        requester;
    int        owner;
    bit [28:0] victim;
    bit [31:0] stale_base;
    int        interventions_before;
    SetRecord  set_entry;
    realtime   deadline;
    bit        done;
    string     what;

    set = random_free_set();
    requester = random_remote_pe();
    fill_set(set, requester, ways, owners);
    wait_idle(100000.0);
    apb_write(REG_STATUS, 32'hF);
    apb_read(REG_COUNT_STALE, stale_base);
    interventions_before = interventions_seen;
    for (int w = 0; w < 4; w++) hold_pe[owners[w]] = 1;
    done = 0;
    fork
      begin
        home_in_set(requester, K_READ_HOME, window_line(set));
        done = 1;
      end
    join_none

    set_entry = set_record(set);
    deadline = $realtime + 50000.0;
    while ((set_entry.eviction == null || !set_entry.eviction.found) && $realtime < deadline) @(posedge clk_link);
    if (set_entry.eviction == null || !set_entry.eviction.found) begin
      fail($sformatf("RV-3: the request to full set %03h sent no eviction recall", set));
      for (int w = 0; w < 4; w++) release_pe(owners[w]);
      while (!done) @(posedge clk_link);
      return;
    end
    victim = set_entry.eviction.victim;
    owner  = owner_of(set_entry.eviction.targets);
    what   = $sformatf("RV-3: answer to the eviction recall of %07h cut after %0d beat(s)", victim, beats);
    for (int w = 0; w < 4; w++) if (owners[w] != owner) release_pe(owners[w]);
    cut_held_answer(owner, victim, beats, what);
    while (!done) @(posedge clk_link);
    wait_idle(100000.0);

    if (slave_granule(victim[26:0]) != expected_granule(victim))
      fail($sformatf("%s: memory does not hold PE %0d's data", what, owner));
    check_after_cut(interventions_before, stale_base, what);
    request_after_cut(random_remote_pe_except(owner), K_IO_READ_HOME, victim, what);
  endtask

  // Every recall that the block sends, with the answer cut after each beat
  // that leaves part of it to follow the release
  task automatic cut_answers_across_link_reset();
    kind_t causes[5] = '{K_READ_HOME, K_READ_TO_OWN_HOME, K_IO_READ_HOME, K_DKILL_HOME, K_FLUSH};
    for (int beats = 1; beats <= 3; beats++) begin
      foreach (causes[i]) cut_recall_answer(causes[i], beats);
      cut_eviction_answer(beats);
    end
  endtask

  task automatic test_link_reset();
    bit [28:0] line;
    bit [28:0] second_line;
    int        holder;
    int        requester;
    Txn        held;
    Txn        second;
    Txn        probe;
    bit [63:0] old_intervention;
    bit [7:0]  old_tid;
    bit [31:0] stale_base;
    bit [31:0] stale_now;
    bit        arrived;
    int        stale_sent;

    ace_delay_max = 4;
    pe_delay_max  = 6;
    link_resets_only = 1;

    // responses owed and answers taken when the link reset falls
    owed_response_across_link_reset(0);
    owed_response_across_link_reset(1);
    taken_answers_across_link_reset();
    answer_in_endpoint_across_link_reset();
    requests_across_link_reset();

    apb_read(REG_COUNT_STALE, stale_base);
    stale_sent = 0;

    // DR-8: an intervention that left whole before a link reset is not sent again
    line = window_line(random_free_set());
    holder = random_remote_pe();
    requester = random_remote_pe_except(holder);
    home_quiet(holder, K_READ_HOME, line);
    hold_pe[holder] = 1;
    open_held(line, holder, requester, held);
    old_intervention = line_table[line].interventions[0];
    old_tid = header_tid(old_intervention);
    link_cycles(random_range(0, 20));
    #(real'($urandom % 1600) / 100.0);
    assert_resets(0, 1, 0, RESET_LENGTH_NS + real'($urandom % 20000) / 100.0);
    wait_link_ready("link reset with an open intervention");
    link_cycles(400);
    if (line_table[line].interventions.size() != 1)
      fail($sformatf("intervention %s sent %0d times across the link reset", header_text(old_intervention),
                     line_table[line].interventions.size()));
    release_pe(holder);
    close_held(held);
    check_status(4'b0001, 4'b0001, "link reset");

    // an intervention still queued for the port at a link reset goes out once
    for (int n = 0; n < 2; n++) begin
      bit [28:0] queued_line;
      Txn        queued;
      queued_line = window_line(random_free_set());
      home_quiet(holder, K_READ_HOME, queued_line);
      hold_pe[holder] = 1;
      tx_ready_percent = 0;
      queued = new_home(requester, K_DKILL_HOME, queued_line, 0);
      queued.expected = home_expectation(requester, K_DKILL_HOME, queued_line);
      queued.expected_valid = 1;
      line_table[queued_line].active = queued;
      open_requests++;
      issue(queued);
      link_cycles(random_range(100, 200));
      if (line_table[queued_line].interventions.size() != 0) fail("DKILL_SHARER sent while srio_tx_ready was low");
      #(real'($urandom % 1600) / 100.0);
      assert_resets(0, 1, 0, RESET_LENGTH_NS + real'($urandom % 20000) / 100.0);
      wait_link_ready("link reset with a queued intervention");
      tx_ready_percent = 100;
      link_cycles(400);
      if (line_table[queued_line].interventions.size() != 1)
        fail($sformatf("intervention queued at a link reset sent %0d times after it", line_table[queued_line].interventions.size()));
      release_pe(holder);
      close_held(queued);
    end

    // DR-8: the old answer must not complete a newer transaction
    second_line = window_line(random_free_set());
    home_quiet(holder, K_READ_HOME, second_line);
    hold_pe[holder] = 1;
    open_held(second_line, holder, requester, second);
    if (header_tid(line_table[second_line].interventions[0]) == old_tid) begin
      note("DR-8: the new transaction reused the old tid; replay skipped");
    end else begin
      Packet replay;
      replay = make_packet(make_header(K_DONE, holder, home_pe, 0, old_tid, line), 0, 1);
      send_packet(replay);
      stale_sent++;
      replay = make_packet(make_header(K_DONE, holder, home_pe, 0, old_tid, second_line), 0, 1);
      send_packet(replay);
      stale_sent++;
      link_cycles(300);
      if (second.responded) fail("DR-8: a stale DONE completed a newer transaction");
    end
    release_pe(holder);
    close_held(second);
    link_cycles(50);
    apb_read(REG_COUNT_STALE, stale_now);
    if (stale_now - stale_base != 32'(stale_sent))
      fail($sformatf("COUNT_STALE rose by %0d, %0d stale responses were sent", stale_now - stale_base, stale_sent));

    eviction_across_link_reset();

    // link reset in mid-traffic; a request queued during the reset is served
    fork
      safe_traffic(10);
    join_none
    for (int n = 0; n < 4; n++) begin
      link_cycles(random_range(50, 400));
      #(real'($urandom % 1600) / 100.0);
      rst_link_n = 0;
      probe = new_home(random_remote_pe(), K_IO_READ_HOME, window_line(random_free_set()), 0);
      probe.expected = home_expectation(probe.requester, K_IO_READ_HOME, probe.line);
      probe.expected_valid = 1;
      line_table[probe.line].active = probe;
      #(RESET_LENGTH_NS + real'($urandom % 30000) / 100.0);
      issue(probe);
      rst_link_n = 1;
      wait_link_ready("link reset in mid-traffic");
      wait_response(probe, 50000.0, arrived);
      while (arrived && probe.response_kind == K_RETRY) begin
        line_table[probe.line].active = probe;
        issue(probe);
        wait_response(probe, 50000.0, arrived);
      end
      if (!arrived) fail("request offered during a link reset was not served after it");
      else begin
        complete_txn(probe);
      end
      line_table[probe.line].active = null;
      check_status(4'b0001, 4'b0001, "link reset in mid-traffic");
    end
    safe_stop = 1;
    wait (safe_in_flight == 0);
    safe_stop = 0;
    wait_idle(200000.0);
    random_traffic(100, 6, 5, 8, 10);
    wait_idle(200000.0);

    protocol_across_link_resets();
    random_traffic(30, 4, 3, 4, 10);
    wait_idle(200000.0);

    // last, because an answer lost on a faulty block leaves its line busy
    cut_answers_across_link_reset();
  endtask

  // ===========================================================================
  // Run: core_reset (mid-traffic, walk, timeout, stale answers)
  // ===========================================================================

  // After a core reset the link port takes requests into the inbound request
  // lane while the walk and RESP_TIMEOUT keep the core from popping them. A
  // link reset in that time keeps every request whose last beat was taken, so
  // each must still be served exactly once after the timeout.
  task automatic lane_across_link_reset();
    Txn      waiting[4];
    realtime deadline;
    realtime earliest;
    bit      all_sent;
    bit      arrived;

    #(real'($urandom % 1200) / 100.0);
    rst_core_n = 0;
    mark_core_reset();
    #(RESET_LENGTH_NS + real'($urandom % 20000) / 100.0);
    rst_core_n = 1;
    earliest = $realtime + core_period_ns * 512.0;
    forget_coherence();
    core_cycles(40);

    foreach (waiting[i]) begin
      waiting[i] = new_home(random_remote_pe(), K_IO_READ_HOME, window_line(random_free_set()), 0);
      waiting[i].expected       = home_expectation(waiting[i].requester, K_IO_READ_HOME, waiting[i].line);
      waiting[i].expected_valid = 1;
      line_table[waiting[i].line].active = waiting[i];
      issue(waiting[i]);
    end
    deadline = $realtime + 2000.0;
    do begin
      @(posedge clk_link);
      all_sent = 1;
      foreach (waiting[i]) all_sent &= waiting[i].packet.sent;
    end while (!all_sent && $realtime < deadline);
    if (!all_sent) fail("lane at a link reset: the link port took no request during the walk after a core reset");
    link_cycles(20);
    if ($realtime > earliest) fail("lane at a link reset: the walk ended before the link reset");

    #(real'($urandom % 1600) / 100.0);
    assert_resets(0, 1, 0, RESET_LENGTH_NS + real'($urandom % 20000) / 100.0);
    wait_link_ready("link reset during the walk");
    wait_ready_after_core_reset();

    // one ReadOnce and one DATA_ONLY each
    foreach (waiting[i]) begin
      LineRecord record;
      record = line_table[waiting[i].line];
      wait_response(waiting[i], 20000.0, arrived);
      if (!arrived) begin
        fail($sformatf("lane at a link reset: IO_READ_HOME from %0d to %07h, taken before the reset, never answered (%0d ACE-Lite transactions)",
                       waiting[i].requester, waiting[i].line, record.ops.size()));
        open_txns.delete(txn_key(waiting[i].requester, waiting[i].tid));
        record.ops.delete();
      end else begin
        complete_txn(waiting[i]);
      end
      record.active = null;
    end

    // no second service
    link_cycles(300);
    foreach (waiting[i]) begin
      LineRecord record;
      record = line_table[waiting[i].line];
      if (record.ops.size() != 0)
        fail($sformatf("lane at a link reset: IO_READ_HOME to %07h reached ACE-Lite again after its answer (%s)",
                       waiting[i].line, op_name(record.ops[0].kind)));
      record.ops.delete();
    end
    apb_expect(REG_COUNT_REQUESTS, 32'hFFFF_FFFF, 4, "lane at a link reset: requests accepted after the core reset");
    apb_expect(REG_COUNT_RETRY, 32'hFFFF_FFFF, 0, "lane at a link reset: RETRY sent after the core reset");
    check_status(4'b0001, 4'b0001, "link reset during the walk");
    count_accepted = 0;
    count_retry = 0;
    counter_baseline();
  endtask

  task automatic test_core_reset();
    bit [28:0] lines[$];
    Txn        held[$];
    Txn        probe;
    int        holder;
    int        requester;
    bit [31:0] value;
    bit        arrived;
    int        held_answer_count;
    realtime   earliest;
    bit        error;
    bit        aborted;

    ace_delay_max = 10;
    pe_delay_max  = 6;
    holder = random_remote_pe();
    requester = random_remote_pe_except(holder);

    // shared lines across many sets, and transactions waiting on the holder
    for (int n = 0; n < 40; n++) begin
      lines.push_back(window_line(random_free_set()));
      home_quiet(holder, K_READ_HOME, lines[n]);
    end
    hold_pe[holder] = 1;
    for (int n = 0; n < 4; n++) begin
      Txn txn;
      open_held(lines[n], holder, requester, txn);
      held.push_back(txn);
    end
    held_answer_count = held_answers.size();

    fork
      safe_traffic(10);
    join_none
    link_cycles(random_range(100, 600));
    #(real'($urandom % 1200) / 100.0);

    // reset alone in mid-traffic, long enough to read the registers meanwhile
    rst_core_n = 0;
    mark_core_reset();
    safe_pause = 1;
    foreach (held[i]) held[i].abandoned = 1;
    open_requests -= held.size();
    #(RESET_LENGTH_NS);
    apb_expect(REG_COUNT_REQUESTS, 32'hFFFF_FFFF, 0, "COUNT_REQUESTS during core reset");
    apb_expect(REG_STATUS, 32'hF, 0, "STATUS during core reset");
    apb_expect(REG_OCCUPANCY, 32'h3F, 0, "OCCUPANCY during core reset");
    begin
      realtime start;
      start = $realtime;
      apb_write(REG_RESP_TIMEOUT, TIMEOUT_CYCLES);
      if ($realtime - start > 10.0 * apb_period_ns) fail("configuration write during core reset did not complete at once");
    end
    probe = new_home(requester, K_READ_HOME, window_line(random_free_set()), 0);
    line_table[probe.line].active = probe;
    issue(probe);
    #(real'($urandom % 2000) / 100.0);
    rst_core_n = 1;
    earliest = $realtime + core_period_ns * (TIMEOUT_CYCLES > 512 ? TIMEOUT_CYCLES : 512);

    // counters cleared; answers for the old entries are stale
    core_cycles(30);
    apb_expect(REG_COUNT_STALE, 32'hFFFF_FFFF, 0, "COUNT_STALE after core reset");
    held_answers.delete();
    hold_pe[holder] = 0;
    foreach (held[i]) begin
      foreach (line_table[held[i].line].interventions[j])
        schedule_answer(holder, K_DONE, line_table[held[i].line].interventions[j], 0);
    end
    link_cycles(100);
    apb_read(REG_COUNT_STALE, value);
    if ($realtime < earliest && value != 32'(held.size()))
      fail($sformatf("COUNT_STALE %0d after %0d answers during the response timeout", value, held.size()));

    // the probe waits out the walk and the timeout
    wait_response(probe, 100000.0, arrived);
    while (arrived && probe.response_kind == K_RETRY) begin
      line_table[probe.line].active = probe;
      issue(probe);
      wait_response(probe, 100000.0, arrived);
    end
    if (!arrived) fail("request offered during the core reset never served");
    else if (probe.response_time < earliest)
      fail($sformatf("request served %0.1f ns after the core reset, before RESP_TIMEOUT and the walk", probe.response_time - core_reset_rise_time));
    else if (probe.response_data != expected_granule(probe.line)) fail("request after the core reset got wrong data");
    line_table[probe.line].active = null;

    wait_ready_after_core_reset();
    safe_pause = 0;
    safe_stop = 1;
    wait (safe_in_flight == 0);
    safe_stop = 0;
    wait_idle(200000.0);
    forget_coherence();
    foreach (held[i]) line_table[held[i].line].active = null;
    count_accepted = 0;
    count_retry = 0;
    counter_baseline();

    // an intervention still queued for the port at a core reset is discarded
    begin
      bit [28:0] queued_line;
      Txn        queued;
      queued_line = window_line(random_free_set());
      home_quiet(holder, K_READ_HOME, queued_line);
      hold_pe[holder] = 1;
      tx_ready_percent = 0;
      queued = new_home(requester, K_DKILL_HOME, queued_line, 0);
      queued.expected = home_expectation(requester, K_DKILL_HOME, queued_line);
      queued.expected_valid = 1;
      line_table[queued_line].active = queued;
      issue(queued);
      link_cycles(random_range(100, 200));
      if (line_table[queued_line].interventions.size() != 0) fail("DKILL_SHARER sent while srio_tx_ready was low");
      #(real'($urandom % 1200) / 100.0);
      rst_core_n = 0;
      mark_core_reset();
      queued.abandoned = 1;
      #(RESET_LENGTH_NS + real'($urandom % 20000) / 100.0);
      rst_core_n = 1;
      wait_ready_after_core_reset();
      tx_ready_percent = 100;
      link_cycles(600);
      if (line_table[queued_line].interventions.size() != 0)
        fail($sformatf("intervention queued at a core reset sent after it: %s", header_text(line_table[queued_line].interventions[0])));
      wait_idle(200000.0);
      forget_coherence();
      line_table[queued_line].active = null;
      count_accepted = 0;
      count_retry = 0;
      counter_baseline();
    end

    lane_across_link_reset();

    // the directory is empty: no sharer is asked to invalidate
    foreach (lines[n]) begin
      automatic bit [28:0] line = lines[n];
      in_flight++;
      fork
        begin
          home_quiet(requester, K_READ_TO_OWN_HOME, line);
          in_flight--;
        end
      join_none
      wait (in_flight < 12);
    end
    wait (in_flight == 0);
    random_traffic(150, 8, 5, 10, 10);
    finish_checks("core reset");
  endtask

  // ===========================================================================
  // Run: apb_reset (DR-9)
  // ===========================================================================

  task automatic request_expecting_home(int expected_home, int other_home, string what);
    bit [28:0] line;
    line = window_line(random_free_set());
    alternate_home = other_home;
    observed_home = -1;
    home_pe = expected_home;
    home_quiet(random_remote_pe(), K_READ_HOME, line);
    if (observed_home != expected_home && other_home < 0)
      fail($sformatf("%s: block answers as PE %0d, expected %0d", what, observed_home, expected_home));
    if (observed_home >= 0) home_pe = observed_home;
    alternate_home = -1;
  endtask

  task automatic test_apb_reset();
    bit [31:0] value;
    bit        error;
    bit        aborted;
    int        target;
    int        previous;

    counter_baseline();
    previous = HOME_FIRST;
    for (int n = 0; n < 6; n++) begin
      target = previous == HOME_FIRST ? HOME_SECOND : HOME_FIRST;

      // reset during the write, at a chosen pclk cycle of the access
      fork
        begin
          apb_access(1, REG_CTRL, target, value, error, aborted);
        end
        begin
          repeat (1 + n % 4) @(posedge pclk);
          #(real'($urandom % 3900) / 100.0);
          rst_apb_n = 0;
        end
      join
      #(RESET_LENGTH_NS);
      @(posedge pclk);
      #(real'($urandom % 3900) / 100.0);
      rst_apb_n = 1;

      // an access in the first cycle after the reset
      apb_expect(REG_CTRL, 32'h1FF, 0, "CTRL after APB reset");
      apb_expect(REG_WINDOW, 32'h7F, 0, "WINDOW after APB reset");
      apb_expect(REG_COUNT_REQUESTS, 32'hFFFF_FFFF, count_accepted, "COUNT_REQUESTS kept over APB reset");
      request_expecting_home(previous, aborted ? target : -1, "APB reset during a CTRL write");
      previous = home_pe;

      // reset just after a completed write: the core holds the new value
      target = previous == HOME_FIRST ? HOME_SECOND : HOME_FIRST;
      apb_write(REG_CTRL, target);
      repeat (n % 3) @(posedge pclk);
      #(real'($urandom % 3900) / 100.0);
      assert_resets(0, 0, 1, RESET_LENGTH_NS + real'($urandom % 8000) / 100.0);
      request_expecting_home(target, -1, "APB reset after a CTRL write");
      previous = target;
      apb_expect(REG_WINDOW, 32'h7F, 0, "WINDOW after APB reset");
      apb_expect(REG_RESP_TIMEOUT, 32'hFFFF, 32'h400, "RESP_TIMEOUT after APB reset");
    end

    // configuration written again from reset values
    home_pe = previous;
    apb_write(REG_CTRL, HOME_FIRST);
    home_pe = HOME_FIRST;
    apb_write(REG_WINDOW, window_base);
    apb_write(REG_RESP_TIMEOUT, TIMEOUT_CYCLES);
    request_expecting_home(HOME_FIRST, -1, "after configuration");
    random_traffic(100, 6, 5, 8, 10);
    finish_checks("APB reset");
  endtask

  // ===========================================================================
  // Run: resets (minimum length, alone and together, at each phase)
  // ===========================================================================

  // Waits for the edge that takes the last beat of a response on srio_tx
  task automatic wait_response_eop();
    forever begin
      @(negedge clk_link);
      if (srio_tx_valid === 1'b1 && srio_tx_eop === 1'b1 && srio_tx_rsp_ready &&
          (tx_in_packet ? tx_class_response : srio_tx_header[63:60] == 4'd13))
        break;
    end
    @(posedge clk_link);
  endtask

  // RV-6: rst_link_n falls 0.5 to 32.5 ns after the eop of a response. Every
  // request was taken whole before the reset, so each must be answered
  // exactly once, and a second copy matches no open request.
  task automatic response_eop_across_link_reset();
    note("link resets stepped after response eops");
    for (int step = 0; step < 33; step++) begin
      realtime delay;
      delay = 0.5 + real'(step);

      for (int n = 0; n < 4; n++) begin
        automatic bit [28:0] line = window_line(random_free_set());
        automatic kind_t     kind = n % 2 == 0 ? K_READ_HOME : K_DKILL_HOME;
        automatic int        requester = random_remote_pe();
        in_flight++;
        fork
          begin
            home_quiet(requester, kind, line);
            in_flight--;
          end
        join_none
      end
      while (open_requests < 4 || rx_request_queue.size() != 0 || rx_current != null) @(posedge clk_link);

      wait_response_eop();
      #(delay);
      rst_link_n = 0;
      #(LINK_RESET_NS);
      rst_link_n = 1;
      if (trace) note($sformatf("link reset %0.1f ns after a response eop", delay));
      wait_link_ready($sformatf("link reset %0.1f ns after a response eop", delay));
      while (in_flight != 0) @(posedge clk_link);
    end
  endtask

  // RV-8: rst_core_n falls 6 ns before to 64 ns after the edge that takes
  // the eop of an owner's CASTOUT. The castout's first beat was taken before
  // the reset, so it is discarded: no write of its line and no DONE may
  // follow the reset. Its header must never be served without its granule.
  task automatic castout_eop_across_core_reset();
    note("core resets stepped around castout eops");
    for (int step = 0; step < 21; step++) begin
      realtime   offset;
      realtime   eop_edge;
      realtime   fall;
      bit [28:0] line;
      int        owner;
      int        writes;
      Txn        castout;
      string     what;

      offset = -6.0 + 3.5 * real'(step);
      owner  = random_remote_pe();
      line   = window_line(random_free_set());
      home_quiet(owner, K_READ_TO_OWN_HOME, line);

      castout = new_home(owner, K_CASTOUT, line, cache_data(owner, line));
      line_table[line].active = castout;
      issue(castout);
      while (castout.packet.first_beat_time == 0.0) @(posedge clk_link);
      eop_edge = castout.packet.first_beat_time - 0.5 + 3.0 * link_period_ns;
      #(eop_edge + offset - $realtime);
      rst_core_n = 0;
      mark_core_reset();
      fall = $realtime;
      #(RESET_LENGTH_NS);
      rst_core_n = 1;
      forget_coherence();
      what = $sformatf("core reset %0.1f ns from the castout eop (planned %0.1f)", fall - (castout.packet.last_beat_time - 0.5), offset);
      if (trace) note(what);

      // served after the walk and RESP_TIMEOUT, as a kept castout would be
      home_quiet(random_remote_pe(), K_READ_HOME, window_line(random_free_set()));
      link_cycles(100);
      writes = 0;
      foreach (line_table[line].ops[i]) if (line_table[line].ops[i].kind == OP_WRITE_UNIQUE) writes++;
      if (writes != 0) fail($sformatf("%s: %0d WriteUnique of the discarded castout's line after the reset", what, writes));
      if (castout.responded && castout.response_time > fall)
        note($sformatf("%s: castout answered %0.1f ns after the fall", what, castout.response_time - fall));
      line_table[line].ops.delete();
      line_table[line].active = null;
      open_txns.delete(txn_key(owner, castout.tid));
    end
  endtask

  task automatic test_resets();
    bit        core;
    bit        link;
    bit        apb;
    int        choice;
    realtime   offset;
    bit [28:0] line;

    ace_delay_max = 5;
    pe_delay_max  = 6;
    fork
      safe_traffic(8);
    join_none
    for (int n = 0; n < 10; n++) begin
      choice = (n + seed) % 5;
      core = choice == 0 || choice == 3 || choice == 4;
      link = choice == 1 || choice == 3 || choice == 4;
      apb  = choice == 2 || choice == 4;
      if (apb && core) safe_pause = 1;

      // align on a link edge, then step through the phases of a crossing
      link_cycles(random_range(20, 300));
      offset = real'(n) * 1.7 + real'($urandom % 100) / 100.0;
      #(offset);
      if (core) begin
        rst_core_n = 0;
        mark_core_reset();
      end
      if (link) rst_link_n = 0;
      if (apb) rst_apb_n = 0;
      #(RESET_LENGTH_NS);
      if (core) rst_core_n = 1;
      if (link) rst_link_n = 1;
      if (apb) rst_apb_n = 1;
      note($sformatf("minimum-length reset core %0b link %0b apb %0b at offset %0.2f ns", core, link, apb, offset));

      if (link) wait_link_ready("minimum-length reset");
      if (apb && core) begin
        core_cycles(8);
        check_reset_values("all resets");
        home_pe = HOME_FIRST;
        configure();
      end else if (apb) begin
        apb_expect(REG_CTRL, 32'h1FF, 0, "CTRL after APB reset");
        configure();
      end
      if (core) wait_ready_after_core_reset();
      safe_pause = 0;
    end
    safe_stop = 1;
    wait (safe_in_flight == 0);
    safe_stop = 0;
    wait_idle(200000.0);

    // request offered across a core reset, alone and with the link reset
    for (int with_link = 0; with_link < 2; with_link++) begin
      Txn      offered;
      bit      arrived;
      realtime earliest;

      offered = new_home(random_remote_pe(), K_READ_HOME, window_line(random_free_set()), 0);
      line_table[offered.line].active = offered;
      rx_hold_requests = 1;
      issue(offered);
      link_cycles(random_range(1, 4));
      #(real'($urandom % 1600) / 100.0);
      rst_core_n = 0;
      if (with_link) rst_link_n = 0;
      mark_core_reset();

      // valid stays high from the fifth link cycle of the reset on
      link_cycles(5);
      rx_hold_requests = 0;
      #(RESET_LENGTH_NS - 5.0 * link_period_ns);
      rst_core_n = 1;
      rst_link_n = 1;
      earliest = $realtime + core_period_ns * (resp_timeout_cycles > 512 ? resp_timeout_cycles : 512);
      if (with_link) wait_link_ready("request offered across a core and link reset");
      forget_coherence();
      line_table[offered.line].active = offered;

      wait_response(offered, 100000.0, arrived);
      while (arrived && offered.response_kind == K_RETRY) begin
        issue(offered);
        wait_response(offered, 100000.0, arrived);
      end
      if (!arrived) fail($sformatf("request offered across a core reset (link reset %0d) never answered", with_link));
      else if (offered.packet.first_beat_time < core_reset_rise_time)
        fail("request offered across a core reset taken before the release");
      else if (offered.response_time < earliest)
        fail("request offered across a core reset served before RESP_TIMEOUT and the walk");
      else if (offered.response_data != expected_granule(offered.line))
        fail("request offered across a core reset got wrong data");
      line_table[offered.line].active = null;
      wait_idle(100000.0);
    end

    // eops stepped against a link reset and a core reset
    resp_timeout_cycles = 40;
    configure();
    response_eop_across_link_reset();
    castout_eop_across_core_reset();
    resp_timeout_cycles = TIMEOUT_CYCLES;
    configure();

    // exact traffic from a clean directory
    rst_core_n = 0;
    mark_core_reset();
    #(RESET_LENGTH_NS);
    rst_core_n = 1;
    wait_ready_after_core_reset();
    wait_idle(100000.0);
    forget_coherence();
    foreach (line_table[l]) line_table[l].uncertain = 0;
    count_accepted = 0;
    count_retry = 0;
    counter_baseline();
    random_traffic(100, 6, 5, 8, 10);
    finish_checks("resets");
  endtask


  // ===========================================================================
  // Run: overlap (one reset released as another is asserted)
  // ===========================================================================

  localparam realtime OVERLAP_NS = 0.1;

  function automatic string reset_name(int which);
    case (which)
      0:       return "rst_core_n";
      1:       return "rst_link_n";
      default: return "rst_apb_n";
    endcase
  endfunction

  task automatic drive_reset(int which, logic level);
    case (which)
      0: rst_core_n = level;
      1: rst_link_n = level;
      default: rst_apb_n = level;
    endcase
  endtask

  task automatic align_to_clock(int which, int step);
    real period;
    case (which)
      0: begin
        @(posedge clk_core);
        period = core_period_ns;
      end
      1: begin
        @(posedge clk_link);
        period = link_period_ns;
      end
      default: begin
        @(posedge pclk);
        period = apb_period_ns;
      end
    endcase
    #(period * real'(step) / 8.0);
  endtask

  // Every output known, no port stuck, and a request served afterwards
  task automatic check_recovered(string what);
    bit [31:0] occupancy;
    if ($isunknown({srio_rx_ready, srio_rx_rsp_ready, srio_tx_valid, srio_tx_sop, srio_tx_eop, srio_tx_header, srio_tx_data,
                    ace_arvalid, ace_araddr, ace_arid, ace_arlen, ace_arsnoop, ace_rready, ace_awvalid, ace_awaddr, ace_awid,
                    ace_wvalid, ace_wdata, ace_wlast, ace_bready, apb_prdata, apb_pready, apb_pslverr, apb_irq, scan_out}))
      fail($sformatf("%s: an output is unknown", what));
    home_quiet(random_remote_pe(), K_READ_HOME, window_line(random_free_set()));
    local_in_set(HOME_SECOND, K_DKILL_SHARER, outside_line());
    apb_read(REG_OCCUPANCY, occupancy);
    if (occupancy[5:0] != 0) fail($sformatf("%s: OCCUPANCY %0d when idle", what, occupancy[5:0]));
  endtask

  // RV-1: rst_core_n asserted 0 to 98 ns after rst_link_n is released, and
  // the mirror order, while reads and interventions to the local caches are
  // in flight in both directions. No response may be replayed or answer a
  // request issued before the core reset, and an exact request and
  // intervention are served after each event.
  task automatic crossing_reset_sweep();
    bit [28:0] line;

    note("core and link resets in turn, in traffic");
    fork
      safe_traffic(6);
    join_none

    for (int order = 0; order < 2; order++) begin
      for (int step = 0; step < 15; step++) begin
        int      first;
        int      second;
        realtime offset;
        string   what;

        first  = order == 0 ? 1 : 0;
        second = order == 0 ? 0 : 1;
        offset = 7.0 * real'(step);
        what   = $sformatf("%s asserted %0.1f ns after %s released, in traffic", reset_name(second), offset, reset_name(first));

        link_cycles(random_range(10, 40));
        drive_reset(first, 0);
        if (first == 0) mark_core_reset();
        #(RESET_LENGTH_NS);
        drive_reset(first, 1);
        #(offset);
        drive_reset(second, 0);
        if (second == 0) mark_core_reset();
        #(RESET_LENGTH_NS);
        drive_reset(second, 1);
        if (trace) note(what);

        wait_link_ready(what);
        forget_coherence();
        home_quiet(random_remote_pe(), K_READ_HOME, window_line(random_free_set()));
        local_in_set(HOME_SECOND, K_DKILL_SHARER, outside_line());
      end
    end

    safe_stop = 1;
    wait (safe_in_flight == 0);
    safe_stop = 0;
    wait_idle(200000.0);
    counter_baseline();
    line = window_line(random_free_set());
    home_quiet(random_remote_pe(), K_READ_TO_OWN_HOME, line);
    home_quiet(random_remote_pe(), K_READ_HOME, line);
  endtask

  task automatic test_overlap();
    int      released;
    int      asserted;
    int      reference;
    bit      overlap;
    bit      core;
    bit      link;
    bit      apb;
    string   what;

    // A short RESP_TIMEOUT keeps each core reset's recovery short
    resp_timeout_cycles = 40;
    configure();
    ace_delay_max = 2;
    pe_delay_max  = 4;

    for (int pair = 0; pair < 6; pair++) begin
      released = pair / 2;
      asserted = (released + 1 + pair % 2) % 3;
      for (int side = 0; side < 2; side++) begin
        reference = side == 0 ? released : asserted;
        for (int step = 0; step < 8; step++) begin
          overlap = (step + side) % 2 == 0;
          what = $sformatf("%s released as %s asserted, %0d/8 of a %s cycle, %s %0.1f ns", reset_name(released),
                           reset_name(asserted), step, reset_name(reference), overlap ? "overlap" : "gap", OVERLAP_NS);
          core = released == 0 || asserted == 0;
          link = released == 1 || asserted == 1;
          apb  = released == 2 || asserted == 2;

          drive_reset(released, 0);
          if (released == 0) mark_core_reset();
          #(RESET_LENGTH_NS);
          align_to_clock(reference, step);
          if (overlap) begin
            drive_reset(asserted, 0);
            #(OVERLAP_NS);
            drive_reset(released, 1);
          end else begin
            drive_reset(released, 1);
            #(OVERLAP_NS);
            drive_reset(asserted, 0);
          end
          if (asserted == 0) mark_core_reset();
          #(RESET_LENGTH_NS);
          drive_reset(asserted, 1);
          if (trace) note(what);

          if (link) wait_link_ready(what);
          if (apb) configure();
          if (core) begin
            wait_ready_after_core_reset();
            forget_coherence();
            counter_baseline();
          end
          check_recovered(what);
        end
      end
    end
    crossing_reset_sweep();
    finish_checks("overlap");
  endtask

  // ===========================================================================
  // Job server: each request runs in its own process started here
  // ===========================================================================

  // The simulator copies a task's body into every caller, so the request tasks are
  // started from this one place and callers only wait for them.
  class Job;
    int        action;
    int        requester;
    kind_t     kind;
    bit [28:0] line;
    bit        allow_lost;
    bit        done;
    kind_t     result;
    int        arguments[5];
    Txn        txn;
    bit [31:0] data;
    bit        error;
    bit        aborted;
    string     text;
  endclass

  localparam int JOB_HOME  = 0;
  localparam int JOB_LOCAL = 1;
  localparam int JOB_SAFE  = 2;
  localparam int JOB_APB      = 3;
  localparam int JOB_RANDOM   = 4;
  localparam int JOB_FINISH   = 5;
  localparam int JOB_OPEN     = 6;
  localparam int JOB_CLOSE    = 7;
  localparam int JOB_COMPLETE = 8;

  Job job_queue[$];

  task automatic run_job(Job job);
    kind_t result;
    Txn    txn;
    case (job.action)
      JOB_HOME:     home_body(job.requester, job.kind, job.line, result);
      JOB_LOCAL:    local_body(job.requester, job.kind, job.line, job.allow_lost, result);
      JOB_SAFE:     safe_body(job.requester, job.kind, job.line);
      JOB_APB:      apb_access_body(job.arguments[0] != 0, 12'(job.arguments[1]), job.data, job.data, job.error, job.aborted);
      JOB_RANDOM:   random_traffic_body(job.arguments[0], job.arguments[1], job.arguments[2], job.arguments[3], job.arguments[4]);
      JOB_FINISH:   finish_checks_body(job.text);
      JOB_OPEN: begin
        open_held_body(job.line, job.arguments[0], job.arguments[1], job.kind, txn);
        job.txn = txn;
      end
      JOB_CLOSE:    close_held_body(job.txn);
      default:      complete_home(job.txn);
    endcase
    job.result = result;
    job.done   = 1;
  endtask

  initial begin : job_server
    forever begin
      @(posedge clk_link or posedge clk_core);
      while (job_queue.size() != 0) begin
        automatic Job job = job_queue.pop_front();
        fork
          run_job(job);
        join_none
      end
    end
  end

  task automatic start_job(int action, int requester, kind_t kind, bit [28:0] line, bit allow_lost, output kind_t result);
    Job job;
    job = new;
    job.action     = action;
    job.requester  = requester;
    job.kind       = kind;
    job.line       = line;
    job.allow_lost = allow_lost;
    job.done       = 0;
    job_queue.push_back(job);
    while (!job.done) @(posedge clk_link);
    result = job.result;
  endtask


  task automatic wait_job(Job job);
    job.done = 0;
    job_queue.push_back(job);
    while (!job.done) @(posedge clk_link);
  endtask

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] write_data, output bit [31:0] read_data,
                            output bit error, output bit aborted);
    Job job;
    job = new;
    job.action = JOB_APB;
    job.arguments[0] = write;
    job.arguments[1] = int'(address);
    job.data = write_data;
    wait_job(job);
    read_data = job.data;
    error = job.error;
    aborted = job.aborted;
  endtask

  task automatic random_traffic(int count, int set_total, int lines_per_set, int parallel, int local_percent);
    Job job;
    job = new;
    job.action = JOB_RANDOM;
    job.arguments = '{count, set_total, lines_per_set, parallel, local_percent};
    wait_job(job);
  endtask

  task automatic finish_checks(string what);
    Job job;
    job = new;
    job.action = JOB_FINISH;
    job.text = what;
    wait_job(job);
  endtask

  task automatic open_held(bit [28:0] line, int holder, int requester, output Txn txn);
    open_held_kind(line, holder, requester, K_DKILL_HOME, txn);
  endtask

  task automatic open_held_kind(bit [28:0] line, int holder, int requester, kind_t kind, output Txn txn);
    Job job;
    job = new;
    job.action = JOB_OPEN;
    job.kind = kind;
    job.line = line;
    job.arguments[0] = holder;
    job.arguments[1] = requester;
    wait_job(job);
    txn = job.txn;
  endtask

  task automatic close_held(Txn txn);
    Job job;
    job = new;
    job.action = JOB_CLOSE;
    job.txn = txn;
    wait_job(job);
  endtask

  task automatic complete_txn(Txn txn);
    Job job;
    job = new;
    job.action = JOB_COMPLETE;
    job.txn = txn;
    wait_job(job);
  endtask

  task automatic home(int requester, kind_t kind, bit [28:0] line, output kind_t result);
    start_job(JOB_HOME, requester, kind, line, 0, result);
  endtask

  task automatic local_intervention(int remote_home, kind_t kind, bit [28:0] line, bit allow_lost, output kind_t result);
    start_job(JOB_LOCAL, remote_home, kind, line, allow_lost, result);
  endtask

  task automatic safe_request(int requester, kind_t kind, bit [28:0] line);
    kind_t result;
    start_job(JOB_SAFE, requester, kind, line, 0, result);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $finish;
  end

  initial begin : main
    real core_phase;
    real link_phase;
    real apb_phase;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 12.0;
    void'($urandom(seed));
    link_period_ns = 16.0;
    apb_period_ns  = 40.0;
    watchdog_ns    = 1.5e6;

    home_pe      = HOME_FIRST;
    resp_timeout_cycles = TIMEOUT_CYCLES;
    window_base  = 7'(random_range(1, 126));
    outside_base = {window_base[6:5], ~window_base[4:0]};

    ace_delay_max        = 3;
    tx_ready_percent     = 100;
    tx_rsp_ready_percent = 100;
    pe_delay_max         = 12;
    pe_retry_percent     = 0;
    rx_withdraw_percent  = 0;
    ace_error_percent    = 0;

    clk_core    = 0;
    clk_link    = 0;
    pclk        = 0;
    rst_core_n  = 0;
    rst_link_n  = 0;
    rst_apb_n   = 0;
    test_mode   = 0;
    scan_en     = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = 0;
    apb_pwdata  = 0;
    core_reset_fall_time = 0;
    link_reset_fall_time = 0;
    apb_reset_fall_time  = 0;
    alternate_home       = -1;

    core_phase = 0.731 + real'($urandom % 9000) / 1000.0;
    link_phase = 1.913 + real'($urandom % 13000) / 1000.0;
    apb_phase  = 3.377 + real'($urandom % 35000) / 1000.0;
    $display("run %s seed %0d: clk_core %0.3f ns phase %0.3f, clk_link phase %0.3f, pclk phase %0.3f, home_pe %0d, window %02h",
             test_name, seed, core_period_ns, core_phase, link_phase, apb_phase, home_pe, window_base);
    run_clocks(core_phase, link_phase, apb_phase);

    // power-up: APB first, configuration written while the core is in reset
    #(RESET_LENGTH_NS + 80.0 + real'($urandom % 4000) / 100.0);
    rst_apb_n = 1;
    power_up_done = 1;
    if (seed % 2 == 1) begin
      check_reset_values("power-up");
      configure();
      #(real'($urandom % 2000) / 100.0);
      rst_link_n = 1;
      #(real'($urandom % 3000) / 100.0);
      rst_core_n = 1;
    end else begin
      #(real'($urandom % 3000) / 100.0);
      rst_core_n = 1;
      rst_link_n = 1;
      core_cycles(8);
      check_reset_values("power-up");
      configure();
    end
    wait_ready_after_core_reset();

    case (test_name)
      "workload":      test_workload();
      "home":          test_home();
      "interventions": test_interventions();
      "conflicts":     test_conflicts();
      "evict":         test_evict();
      "throttle":      test_throttle();
      "registers":     test_registers();
      "link_reset":    test_link_reset();
      "core_reset":    test_core_reset();
      "apb_reset":     test_apb_reset();
      "resets":        test_resets();
      "overlap":       test_overlap();
      default:         fail({"unknown test ", test_name});
    endcase

    link_cycles(20);
    $display("run %s: %0d requests accepted, %0d RETRY, %0d interventions answered, %0d ACE-Lite reads, %0d writes, %0d invalidations",
             test_name, count_accepted, count_retry, interventions_seen, ace_reads_issued, ace_writes_issued, ace_invalidates_issued);
    if (failure_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in run %s", failure_count, test_name);
    $finish;
  end

endmodule
