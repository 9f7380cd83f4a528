// ----------------------------------------------------------------------------
// cgw_alive_tb.sv : alive flags against their readers' clocks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cgw_alive_tb;

  localparam real CORE_PERIOD = 12.0;
  localparam real LINK_PERIOD = 16.0;
  localparam real APB_PERIOD  = 40.0;

  // No rising edges of two clocks ever meet at these phases
  localparam real CORE_PHASE = 0.7;
  localparam real LINK_PHASE = 3.1;
  localparam real APB_PHASE  = 9.3;

  localparam real RESET_NS       = 320.0;
  localparam real EDGE_CLEAR_NS  = 1.0;
  localparam int  ACCESS_CYCLES  = 32;
  localparam int  SPLIT_ATTEMPTS = 4;
  localparam int  PRINT_LIMIT    = 20;

  localparam logic [11:0] ADDR_WINDOW         = 12'h008;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;
  localparam logic [11:0] ADDR_COUNT_REQUESTS = 12'h018;

  localparam logic [1:0] ST_IDLE  = 2'd0;
  localparam logic [1:0] ST_ISSUE = 2'd1;

  localparam int CORE = 0;
  localparam int LINK = 1;
  localparam int APB  = 2;

  logic clk_core   = 1'b0;
  logic clk_link   = 1'b0;
  logic pclk       = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_apb_n  = 1'b0;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = 12'd0;
  logic [31:0] apb_pwdata  = 32'd0;

  logic        srio_rx_ready;
  logic        srio_rx_rsp_ready;
  logic        srio_tx_valid;
  logic        srio_tx_sop;
  logic        srio_tx_eop;
  logic [63:0] srio_tx_header;
  logic [63:0] srio_tx_data;
  logic        ace_arvalid;
  logic [31:0] ace_araddr;
  logic [5:0]  ace_arid;
  logic [7:0]  ace_arlen;
  logic [3:0]  ace_arsnoop;
  logic        ace_rready;
  logic        ace_awvalid;
  logic [31:0] ace_awaddr;
  logic [5:0]  ace_awid;
  logic        ace_wvalid;
  logic [63:0] ace_wdata;
  logic        ace_wlast;
  logic        ace_bready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [7:0]  scan_out;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(LINK_PHASE);
    forever begin
      clk_link = 1'b1;
      #(LINK_PERIOD / 2.0);
      clk_link = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  initial begin
    #(APB_PHASE);
    forever begin
      pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      pclk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Block, idle except for APB
  // ==========================================================================

  cgw dut (
    .clk_core          (clk_core),
    .clk_link          (clk_link),
    .pclk              (pclk),
    .rst_core_n        (rst_core_n),
    .rst_link_n        (rst_link_n),
    .rst_apb_n         (rst_apb_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .srio_rx_valid     (1'b0),
    .srio_rx_ready     (srio_rx_ready),
    .srio_rx_rsp_ready (srio_rx_rsp_ready),
    .srio_rx_sop       (1'b0),
    .srio_rx_eop       (1'b0),
    .srio_rx_header    (64'd0),
    .srio_rx_data      (64'd0),
    .srio_tx_valid     (srio_tx_valid),
    .srio_tx_ready     (1'b1),
    .srio_tx_rsp_ready (1'b1),
    .srio_tx_sop       (srio_tx_sop),
    .srio_tx_eop       (srio_tx_eop),
    .srio_tx_header    (srio_tx_header),
    .srio_tx_data      (srio_tx_data),
    .ace_arvalid       (ace_arvalid),
    .ace_arready       (1'b1),
    .ace_araddr        (ace_araddr),
    .ace_arid          (ace_arid),
    .ace_arlen         (ace_arlen),
    .ace_arsnoop       (ace_arsnoop),
    .ace_rvalid        (1'b0),
    .ace_rready        (ace_rready),
    .ace_rdata         (64'd0),
    .ace_rid           (6'd0),
    .ace_rresp         (2'd0),
    .ace_rlast         (1'b0),
    .ace_awvalid       (ace_awvalid),
    .ace_awready       (1'b1),
    .ace_awaddr        (ace_awaddr),
    .ace_awid          (ace_awid),
    .ace_wvalid        (ace_wvalid),
    .ace_wready        (1'b1),
    .ace_wdata         (ace_wdata),
    .ace_wlast         (ace_wlast),
    .ace_bvalid        (1'b0),
    .ace_bready        (ace_bready),
    .ace_bid           (6'd0),
    .ace_bresp         (2'd0),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq)
  );

  // Icarus cannot read the RTL itself, so the block arrives flattened by
  // Yosys and its nets are named by their escaped hierarchical paths.
  wire       link_alive_flag  = dut.\u_link_alive_sync.q ;
  wire       core_alive_flag  = dut.\u_core_alive_sync.q ;
  wire       apb_alive_flag   = dut.\u_apb_regs.u_core_alive_sync.q ;
  wire [1:0] apb_state        = dut.\u_apb_regs.state ;
  wire       apb_request      = dut.\u_apb_regs.request ;
  wire       apb_acknowledged = dut.\u_apb_regs.u_acknowledge_sync.q ;

  // ==========================================================================
  // Results by rule
  // ==========================================================================

  localparam int RULES = 5;

  string rule_names [RULES] = '{"reset_stimulus", "unknown_outputs", "alive_edges", "link_reset_status",
                                "split_access"};
  int    rule_checked [RULES];
  int    rule_failed  [RULES];

  localparam int R_STIMULUS = 0;
  localparam int R_UNKNOWN  = 1;
  localparam int R_EDGES    = 2;
  localparam int R_STATUS   = 3;
  localparam int R_SPLIT    = 4;

  initial begin
    for (int i = 0; i < RULES; i++) begin
      rule_checked[i] = 0;
      rule_failed[i]  = 0;
    end
  end

  function automatic void checked(int rule);
    rule_checked[rule]++;
  endfunction

  function automatic void fail(int rule, string message);
    rule_failed[rule]++;
    if (rule_failed[rule] <= PRINT_LIMIT) begin
      $display("ALIVE_SIM FAIL %s %s", rule_names[rule], message);
    end
  endfunction

  // ==========================================================================
  // Clock edges
  // ==========================================================================

  real     periods [3] = '{CORE_PERIOD, LINK_PERIOD, APB_PERIOD};
  real     phases  [3] = '{CORE_PHASE, LINK_PHASE, APB_PHASE};
  string   clock_names [3] = '{"clk_core", "clk_link", "pclk"};
  realtime last_edge  [3] = '{-1.0, -1.0, -1.0};
  int      edge_count [3] = '{0, 0, 0};

  always @(posedge clk_core) begin
    last_edge[CORE] = $realtime;
    edge_count[CORE]++;
  end

  always @(posedge clk_link) begin
    last_edge[LINK] = $realtime;
    edge_count[LINK]++;
  end

  always @(posedge pclk) begin
    last_edge[APB] = $realtime;
    edge_count[APB]++;
  end

  // Distance from t to the nearest rising edge of one clock
  function automatic real edge_distance(real t, int clock);
    real offset;
    offset = t - phases[clock] - periods[clock] * $floor((t - phases[clock]) / periods[clock]);
    return (offset < periods[clock] - offset) ? offset : periods[clock] - offset;
  endfunction

  // First time from t that lies clear of every rising edge, so that a reset
  // never shares a time step with a clock edge
  function automatic real clear_time(real t);
    real moved;
    bit  near;
    moved = t;
    do begin
      near = 0;
      for (int c = 0; c < 3; c++) begin
        if (edge_distance(moved, c) < EDGE_CLEAR_NS) begin
          near = 1;
        end
      end
      if (near) begin
        moved = moved + 0.25;
      end
    end while (near);
    return moved;
  endfunction

  // ==========================================================================
  // Reset length, running clocks and assertion time
  // ==========================================================================

  string   reset_names [3] = '{"rst_core_n", "rst_link_n", "rst_apb_n"};
  realtime reset_fall  [3] = '{0.0, 0.0, 0.0};
  int      fall_edges  [3][3];

  initial begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        fall_edges[r][c] = 0;
      end
    end
  end

  function automatic void reset_fell(int reset);
    reset_fall[reset] = $realtime;
    for (int c = 0; c < 3; c++) begin
      fall_edges[reset][c] = edge_count[c];
      if (edge_distance($realtime, c) < EDGE_CLEAR_NS) begin
        fail(R_STIMULUS, $sformatf("%s fell at %0.3f ns, within %0.1f ns of a %s edge", reset_names[reset],
                                   $realtime, EDGE_CLEAR_NS, clock_names[c]));
      end
    end
  endfunction

  function automatic void reset_rose(int reset);
    real held;
    int  edges;
    checked(R_STIMULUS);
    held = $realtime - reset_fall[reset];
    if (held < RESET_NS - 0.001) begin
      fail(R_STIMULUS, $sformatf("%s held %0.3f ns from %0.3f ns", reset_names[reset], held, reset_fall[reset]));
    end
    for (int c = 0; c < 3; c++) begin
      edges = edge_count[c] - fall_edges[reset][c];
      if (edges < $rtoi(RESET_NS / periods[c])) begin
        fail(R_STIMULUS, $sformatf("%s held from %0.3f ns with %0d %s edges", reset_names[reset],
                                   reset_fall[reset], edges, clock_names[c]));
      end
    end
  endfunction

  always @(negedge rst_core_n) reset_fell(CORE);
  always @(negedge rst_link_n) reset_fell(LINK);
  always @(negedge rst_apb_n)  reset_fell(APB);
  always @(posedge rst_core_n) reset_rose(CORE);
  always @(posedge rst_link_n) reset_rose(LINK);
  always @(posedge rst_apb_n)  reset_rose(APB);

  // ==========================================================================
  // Control outputs known after the first reset
  // ==========================================================================

  bit armed = 0;

  wire [21:0] control = {
    srio_rx_ready, srio_rx_rsp_ready, srio_tx_valid, srio_tx_sop, srio_tx_eop,
    ace_arvalid, ace_awvalid, ace_wvalid, ace_rready, ace_bready, ace_wlast,
    apb_pready, apb_pslverr, apb_irq, scan_out
  };

  string control_names [22] = '{
    "srio_rx_ready", "srio_rx_rsp_ready", "srio_tx_valid", "srio_tx_sop", "srio_tx_eop",
    "ace_arvalid", "ace_awvalid", "ace_wvalid", "ace_rready", "ace_bready", "ace_wlast",
    "apb_pready", "apb_pslverr", "apb_irq",
    "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
    "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"
  };
  int      unknown_samples [22];
  realtime unknown_first   [22];

  initial begin
    for (int i = 0; i < 22; i++) begin
      unknown_samples[i] = 0;
    end
  end

  always #0.5 begin
    if (armed) begin
      for (int i = 0; i < 22; i++) begin
        if (control[21-i] !== 1'b0 && control[21-i] !== 1'b1) begin
          if (unknown_samples[i] == 0) begin
            unknown_first[i] = $realtime;
          end
          unknown_samples[i]++;
        end
      end
    end
  end

  function automatic void report_unknown();
    for (int i = 0; i < 22; i++) begin
      checked(R_UNKNOWN);
      if (unknown_samples[i] != 0) begin
        fail(R_UNKNOWN, $sformatf("%s unknown from %0.3f ns, %0d samples", control_names[i], unknown_first[i],
                                  unknown_samples[i]));
      end
    end
  endfunction

  // ==========================================================================
  // Alive flags change only with a rising edge of their reader's clock
  // ==========================================================================

  int flag_falls [3] = '{0, 0, 0};
  int flag_rises [3] = '{0, 0, 0};
  string flag_names [3] = '{"u_link_alive_sync.q", "u_core_alive_sync.q", "u_apb_regs.u_core_alive_sync.q"};
  int    flag_clock [3] = '{CORE, LINK, APB};

  // A flag may fall with its reader's own reset, which clears the reader's
  // logic in the same way.
  function automatic bit own_reset_low(int clock);
    case (clock)
      CORE:    return rst_core_n === 1'b0;
      LINK:    return rst_link_n === 1'b0;
      default: return rst_apb_n === 1'b0;
    endcase
  endfunction

  function automatic void flag_moved(int flag, logic value);
    int clock;
    clock = flag_clock[flag];
    if (!armed || (value === 1'b0 && own_reset_low(clock))) begin
      return;
    end
    checked(R_EDGES);
    if (value === 1'b0) begin
      flag_falls[flag]++;
    end else if (value === 1'b1) begin
      flag_rises[flag]++;
    end
    if (value !== 1'b0 && value !== 1'b1) begin
      fail(R_EDGES, $sformatf("%s went to %b at %0.3f ns", flag_names[flag], value, $realtime));
    end else if ($realtime != last_edge[clock]) begin
      fail(R_EDGES, $sformatf("%s %s at %0.3f ns, %0.3f ns after a %s edge", flag_names[flag],
                              value ? "rose" : "fell", $realtime, $realtime - last_edge[clock],
                              clock_names[clock]));
    end
  endfunction

  always @(link_alive_flag) flag_moved(0, link_alive_flag);
  always @(core_alive_flag) flag_moved(1, core_alive_flag);
  always @(apb_alive_flag)  flag_moved(2, apb_alive_flag);

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output bit done, output logic [31:0] read_data);
    int waited;
    done      = 0;
    read_data = '0;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = value;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    while (!done && waited < ACCESS_CYCLES) begin
      @(posedge pclk);
      waited++;
      if (apb_pready === 1'b1) begin
        done      = 1;
        read_data = apb_prdata;
      end
    end

    // An access that hangs is withdrawn so that the sequence can go on
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic status_access(input int rule, input bit write, input logic [31:0] value,
                               output logic [31:0] read_data);
    bit done;
    apb_access(write, ADDR_STATUS, value, done, read_data);
    if (!done) begin
      fail(rule, $sformatf("%s of STATUS at %0.3f ns not completed in %0d pclk cycles",
                           write ? "write" : "read", $realtime, ACCESS_CYCLES));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_until(real t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  task automatic wait_link_ready(input string what);
    int cycles;
    cycles = 0;
    while (!(srio_rx_ready === 1'b1 && srio_rx_rsp_ready === 1'b1) && cycles < 2000) begin
      @(posedge clk_link);
      cycles++;
    end
    if (cycles == 2000) begin
      fail(R_STATUS, $sformatf("srio_rx readies low 2000 link cycles after %s", what));
    end
  endtask

  task automatic core_reset_at(real t);
    wait_until(clear_time(t));
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
  endtask

  // ==========================================================================
  // STATUS.link_reset after link resets between clk_core edges
  // ==========================================================================

  task automatic link_reset_status();
    real         offsets [6] = '{1.0, 2.8, 4.6, 6.4, 8.2, 10.0};
    logic [31:0] value;
    foreach (offsets[i]) begin
      status_access(R_STATUS, 1, 32'hF, value);
      status_access(R_STATUS, 0, 0, value);
      checked(R_STATUS);
      if (value[0] !== 1'b0) begin
        fail(R_STATUS, $sformatf("STATUS reads %h after its clear at %0.3f ns", value, $realtime));
      end

      @(posedge clk_core);
      wait_until(clear_time($realtime + offsets[i]));
      rst_link_n = 1'b0;
      #(RESET_NS);
      rst_link_n = 1'b1;
      wait_link_ready("a link reset");
      repeat (20) @(posedge clk_core);

      status_access(R_STATUS, 0, 0, value);
      checked(R_STATUS);
      if (value[0] !== 1'b1) begin
        fail(R_STATUS, $sformatf("STATUS reads %h after the link reset from %0.3f ns", value, reset_fall[LINK]));
      end
    end
  endtask

  // ==========================================================================
  // Core resets between clk_link and pclk edges
  // ==========================================================================

  task automatic core_resets();
    real offsets [4] = '{2.0, 6.0, 10.0, 14.0};
    foreach (offsets[i]) begin
      @(posedge clk_link);
      core_reset_at($realtime + offsets[i]);
      #1500;
    end
  endtask

  // ==========================================================================
  // ST_ISSUE left with request set
  // ==========================================================================

  // A zero-delay simulation moves state and request on one value of the
  // core-alive flag, but in silicon the two flip-flops can take opposite
  // sides of its fall. At the edge that leaves ST_ISSUE with the flag low,
  // request is therefore deposited at the 1 that it takes before the fall.
  bit      split_armed = 0;
  bit      split_seen  = 0;
  realtime split_time;

  always @(posedge pclk) begin
    if (split_armed && !split_seen && apb_state == ST_ISSUE && apb_alive_flag === 1'b0 &&
        apb_acknowledged === 1'b0) begin
      split_seen = 1;
      split_time = $realtime;
      #0.1;
      if (apb_state != ST_IDLE || apb_request !== 1'b0) begin
        $display("ALIVE_SIM NOTE state %0d request %b after the edge at %0.3f ns", apb_state, apb_request,
                 split_time);
      end
      force dut.\u_apb_regs.request  = 1'b1;
      release dut.\u_apb_regs.request ;
    end
  end

  // A read started after a pclk edge enters ST_ISSUE at the fourth edge
  // after it. The first attempt asserts the core reset halfway through
  // ST_ISSUE and each later one a pclk cycle earlier, so that a flag that
  // falls up to three edges after its reset still falls as ST_ISSUE begins.
  task automatic split_access();
    realtime     start;
    bit          done;
    logic [31:0] value;
    int          attempt;
    for (attempt = 0; attempt < SPLIT_ATTEMPTS && !split_seen; attempt++) begin
      @(posedge pclk);
      start = $realtime;
      split_armed = 1;
      fork
        apb_access(0, ADDR_COUNT_REQUESTS, 0, done, value);
        core_reset_at(start + 4.5 * APB_PERIOD - attempt * APB_PERIOD);
      join
      split_armed = 0;
      #2000;
    end

    checked(R_SPLIT);
    if (!split_seen) begin
      fail(R_SPLIT, $sformatf("ST_ISSUE with the core-alive flag low not reached in %0d attempts", SPLIT_ATTEMPTS));
      return;
    end
    $display("ALIVE_SIM NOTE request deposited at the pclk edge at %0.3f ns, core reset %0d of the search",
             split_time, attempt);

    apb_access(0, ADDR_COUNT_REQUESTS, 0, done, value);
    checked(R_SPLIT);
    if (!done) begin
      fail(R_SPLIT, $sformatf("read of COUNT_REQUESTS after the split at %0.3f ns not completed in %0d pclk cycles",
                              split_time, ACCESS_CYCLES));
    end
    apb_access(1, ADDR_WINDOW, 32'h1b, done, value);
    checked(R_SPLIT);
    if (!done) begin
      fail(R_SPLIT, $sformatf("write of WINDOW after the split at %0.3f ns not completed in %0d pclk cycles",
                              split_time, ACCESS_CYCLES));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit failed;

    // Power-up, all three resets together
    #(RESET_NS);
    armed = 1;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_apb_n  = 1'b1;
    wait_link_ready("power-up");
    repeat (20) @(posedge clk_core);

    link_reset_status();
    core_resets();
    split_access();

    report_unknown();

    // Every flag must have fallen and risen at least once
    for (int f = 0; f < 3; f++) begin
      checked(R_EDGES);
      if (flag_falls[f] == 0 || flag_rises[f] == 0) begin
        fail(R_EDGES, $sformatf("%s fell %0d and rose %0d times", flag_names[f], flag_falls[f], flag_rises[f]));
      end
    end

    failed = 0;
    for (int i = 0; i < RULES; i++) begin
      $display("ALIVE_SIM RULE %s checked %0d failed %0d", rule_names[i], rule_checked[i], rule_failed[i]);
      if (rule_failed[i] != 0 || rule_checked[i] == 0) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("ALIVE_SIM FAIL");
    end else begin
      $display("ALIVE_SIM PASS");
    end
    $finish;
  end

endmodule
