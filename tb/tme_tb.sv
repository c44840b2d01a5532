// ============================================================================
// tme_tb.sv
// Top-level testbench of the tag-matching engine
// ============================================================================

module tme_tb;

  import tme_pkg::*;
  import tme_ref_pkg::*;

  // ==========================================================================
  // Clocks, resets and run settings
  // ==========================================================================

  localparam real MATCH_RESET_NS = 40.0;
  localparam real CSR_RESET_NS   = 40.0;
  localparam real PASS_RESET_NS  = 4.0;
  localparam int  ERROR_LIMIT    = 20;

  real     match_period;
  real     pass_period = 1.0;
  real     csr_period  = 10.0;
  real     watchdog_ns;
  string   test_name;
  longint  seed;
  int      errors;

  logic    clk_match   = 1'b0;
  logic    match_tick  = 1'b0;
  logic    clk_pass    = 1'b0;
  logic    clk_csr     = 1'b0;
  logic    rst_match_n = 1'b0;
  logic    rst_pass_n  = 1'b0;
  logic    rst_csr_n   = 1'b0;

  realtime match_fall;
  realtime match_rise;

  // ==========================================================================
  // Design and agents
  // ==========================================================================

  logic                   hdr_valid;
  logic                   hdr_ready;
  logic [HDR_W-1:0]       hdr_data;
  logic                   post_valid;
  logic                   post_ready;
  logic [POST_W-1:0]      post_data;
  logic                   res_valid;
  logic                   res_ready;
  logic [RESULT_W-1:0]    res_data;
  logic                   csr_req;
  logic                   csr_we;
  logic [CSR_ADDR_W-1:0]  csr_addr;
  logic [CSR_DATA_W-1:0]  csr_wdata;
  logic                   csr_ack;
  logic [CSR_DATA_W-1:0]  csr_rdata;
  logic [RXD_W-1:0]       rxd_in;
  logic [RXD_W-1:0]       rxd_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  tme_top dut (
    .clk_match   (clk_match),
    .clk_pass    (clk_pass),
    .clk_csr     (clk_csr),
    .rst_match_n (rst_match_n),
    .rst_pass_n  (rst_pass_n),
    .rst_csr_n   (rst_csr_n),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .post_valid  (post_valid),
    .post_ready  (post_ready),
    .post_data   (post_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .rxd_in      (rxd_in),
    .rxd_out     (rxd_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  tme_tb_traffic u_traffic (
    .clk_match   (clk_match),
    .rst_match_n (rst_match_n),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .post_valid  (post_valid),
    .post_ready  (post_ready),
    .post_data   (post_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data)
  );

  tme_tb_register u_register (
    .clk_csr     (clk_csr),
    .rst_csr_n   (rst_csr_n),
    .rst_match_n (rst_match_n),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata)
  );

  tme_tb_passthrough u_pass (
    .clk_pass    (clk_pass),
    .rst_pass_n  (rst_pass_n),
    .rxd_in      (rxd_in),
    .rxd_out     (rxd_out)
  );

  tme_tb_stimulus         u_stimulus ();
  tme_tb_checks           u_checks ();
  tme_tb_flow_tests       u_flow ();
  tme_tb_ring_tests       u_ring ();
  tme_tb_control_tests    u_control ();
  tme_tb_compaction_tests u_compaction ();
  tme_tb_scan_tests       u_scan ();

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void note(string text);
    $display("%10.3f ns  %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void figure(string name, string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  function automatic void finish_run();
    note(u_traffic.compaction_summary());
    if (errors == 0) begin
      note($sformatf("test %s done", test_name));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  task automatic pulse_match_reset(real length = MATCH_RESET_NS);
    rst_match_n = 1'b0;
    match_fall  = $realtime;
    #(length);
    rst_match_n = 1'b1;
    match_rise  = $realtime;
  endtask

  task automatic pulse_csr_reset(real length = CSR_RESET_NS);
    rst_csr_n = 1'b0;
    #(length);
    rst_csr_n = 1'b1;
  endtask

  task automatic pulse_pass_reset(real length = PASS_RESET_NS);
    rst_pass_n = 1'b0;
    #(length);
    rst_pass_n = 1'b1;
  endtask

  // All three fall together and each rises after its own minimum length.
  task automatic pulse_all_resets();
    fork
      pulse_match_reset();
      pulse_csr_reset();
      pulse_pass_reset();
    join
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each high phase is rounded to the time precision and the low phase
  // takes the rest, so the period stays exact.
  function automatic real high_phase(real period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    real period;
    period = 1.111;
    void'($value$plusargs("period_ns=%f", period));
    #0.25;
    forever begin
      match_tick = 1'b1;
      #(high_phase(period));
      match_tick = 1'b0;
      #(period - high_phase(period));
    end
  end

  // The match clock is copied from match_tick by a process of its own edge,
  // so that Verilator evaluates the clock-gate latches at its edges alone.
  // Written straight from the delay loop, it would make them sensitive to
  // every time step of every clock.
  always @(edge match_tick)
    clk_match = match_tick;

  initial begin
    #0.40;
    forever begin
      clk_pass = 1'b1;
      #(high_phase(pass_period));
      clk_pass = 1'b0;
      #(pass_period - high_phase(pass_period));
    end
  end

  initial begin
    #1.70;
    forever begin
      clk_csr = 1'b1;
      #(high_phase(csr_period));
      clk_csr = 1'b0;
      #(csr_period - high_phase(csr_period));
    end
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // One run may hold several tests, named in order and separated by commas.
  function automatic void split_tests(string list, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic real watchdog_of(string name);
    case (name)
      "registers", "reset_csr_cycles": return 80_000.0;
      "full_ring":                     return 120_000.0;
      "reset_together", "order":       return 60_000.0;
      "long_lived", "alias":           return 40_000.0;
      "workload":                      return 60_000.0;
      "reset_alone":                   return 240_000.0;
      "compaction":                    return 700_000.0;
      default:                         return 30_000.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":         u_flow.workload();
      "latency":          u_flow.latency();
      "wildcard":         u_flow.wildcards();
      "backpressure":     u_flow.backpressure();
      "alias":            u_ring.hash_alias();
      "full_ring":        u_ring.full_ring();
      "order":            u_ring.order();
      "long_lived":       u_ring.long_lived();
      "compaction": begin
        u_scan.redirect();
        u_compaction.compaction();
      end
      "registers":        u_control.registers();
      "passthrough":      u_control.passthrough();
      "reset_alone":      u_control.reset_alone();
      "reset_together":   u_control.reset_together();
      "reset_csr_cycles": u_control.reset_csr_cycles();
      default:            fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names[$];

    errors       = 0;
    match_fall   = 0.0;
    match_rise   = 0.0;
    match_period = 1.111;
    test_name    = "workload";
    seed         = 1;
    void'($value$plusargs("period_ns=%f", match_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    split_tests(test_name, names);

    // random start for the combined reset
    if (test_name == "reset_together") begin
      rst_match_n = 1'b1;
      rst_pass_n  = 1'b1;
      rst_csr_n   = 1'b1;
    end

    watchdog_ns = 0.0;
    foreach (names[i])
      watchdog_ns += watchdog_of(names[i]);
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns (%s)", test_name,
                       watchdog_ns, u_traffic.status()));
        finish_run();
      end
    join_none

    note($sformatf("test %s seed %0d clk_match %0.3f ns", test_name, seed, match_period));
    if (test_name != "reset_together") begin
      #(MATCH_RESET_NS + 10.0);
      rst_pass_n  = 1'b1;
      rst_csr_n   = 1'b1;
      rst_match_n = 1'b1;
      match_rise  = $realtime;
      u_stimulus.wait_ready("reset at start");
    end

    foreach (names[i])
      run_test(names[i]);
    finish_run();
  end

endmodule
