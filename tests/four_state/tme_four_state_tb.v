// ============================================================================
// tme_four_state_tb.v
// Control outputs known after reset from unknown state
// ============================================================================

`timescale 1ns/1ps

module tme_four_state_tb;

  // ---------------------------------------------------------------- sizes
  localparam HDR_W       = 96;
  localparam POST_W      = 128;
  localparam RESULT_W    = 80;
  localparam CSR_ADDR_W  = 16;
  localparam CSR_DATA_W  = 32;
  localparam RXD_W       = 1088;
  localparam SCAN_CHAINS = 48;

  // ---------------------------------------------------------------- timing
  // Clock phases and minimum reset lengths, in ns
  localparam MATCH_HIGH      = 0.555;
  localparam MATCH_LOW       = 0.556;
  localparam PASS_HALF       = 0.500;
  localparam CSR_HALF        = 5.000;
  localparam MATCH_RESET_NS  = 40.0;
  localparam CSR_RESET_NS    = 40.0;
  localparam PASS_RESET_NS   = 4.0;

  // Edges counted from a reset pin's fall to the first cycle whose output
  // is defined
  localparam MATCH_ACTED     = 4;
  localparam CSR_ACTED       = 4;
  localparam PASS_ACTED      = 3;

  // The pins fall just after an edge of their own clock, the slowest phase
  // for the synchronizers.
  localparam PIN_SKEW        = 0.010;

  // ---------------------------------------------------------------- pins
  reg                    clk_match;
  reg                    clk_pass;
  reg                    clk_csr;
  reg                    rst_match_n;
  reg                    rst_pass_n;
  reg                    rst_csr_n;
  reg                    hdr_valid;
  wire                   hdr_ready;
  reg  [HDR_W-1:0]       hdr_data;
  reg                    post_valid;
  wire                   post_ready;
  reg  [POST_W-1:0]      post_data;
  wire                   res_valid;
  reg                    res_ready;
  wire [RESULT_W-1:0]    res_data;
  reg                    csr_req;
  reg                    csr_we;
  reg  [CSR_ADDR_W-1:0]  csr_addr;
  reg  [CSR_DATA_W-1:0]  csr_wdata;
  wire                   csr_ack;
  wire [CSR_DATA_W-1:0]  csr_rdata;
  reg  [RXD_W-1:0]       rxd_in;
  wire [RXD_W-1:0]       rxd_out;
  reg                    scan_en;
  reg                    test_mode;
  reg  [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------- inputs
  // Data and res_ready stay unknown for the whole run. Requests stay off,
  // and the test pins hold functional mode.
  initial begin
    hdr_valid  = 1'b0;
    post_valid = 1'b0;
    csr_req    = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    res_ready  = 1'bx;
    hdr_data   = {HDR_W{1'bx}};
    post_data  = {POST_W{1'bx}};
    csr_we     = 1'bx;
    csr_addr   = {CSR_ADDR_W{1'bx}};
    csr_wdata  = {CSR_DATA_W{1'bx}};
    rxd_in     = {RXD_W{1'bx}};
    scan_in    = {SCAN_CHAINS{1'bx}};
  end

  // ---------------------------------------------------------------- clocks
  initial begin
    clk_match = 1'b0;
    #0.200;
    forever begin
      clk_match = 1'b1;
      #MATCH_HIGH;
      clk_match = 1'b0;
      #MATCH_LOW;
    end
  end

  initial begin
    clk_pass = 1'b0;
    #0.100;
    forever begin
      clk_pass = 1'b1;
      #PASS_HALF;
      clk_pass = 1'b0;
      #PASS_HALF;
    end
  end

  initial begin
    clk_csr = 1'b0;
    #2.000;
    forever begin
      clk_csr = 1'b1;
      #CSR_HALF;
      clk_csr = 1'b0;
      #CSR_HALF;
    end
  end

  // ---------------------------------------------------------------- resets
  // Pins are unknown until asserted, a few edges after the clocks start, and
  // are held for exactly their minimum length.
  integer match_edges;
  integer pass_edges;
  integer csr_edges;
  integer match_rise_edge;
  integer pass_rise_edge;
  reg     match_fallen;
  reg     pass_fallen;
  reg     csr_fallen;
  reg     pass_risen;

  initial begin
    match_edges     = 0;
    pass_edges      = 0;
    csr_edges       = 0;
    match_rise_edge = -1;
    pass_rise_edge  = -1;
    match_fallen    = 1'b0;
    pass_fallen     = 1'b0;
    csr_fallen      = 1'b0;
    pass_risen      = 1'b0;
    rst_match_n     = 1'bx;
    rst_pass_n      = 1'bx;
    rst_csr_n       = 1'bx;
  end

  initial begin
    repeat (10) @(posedge clk_match);
    #PIN_SKEW;
    $display("outputs before reset      hdr_ready %b post_ready %b res_valid %b csr_ack %b",
             hdr_ready, post_ready, res_valid, csr_ack);
    rst_match_n  = 1'b0;
    match_fallen = 1'b1;
    #MATCH_RESET_NS;
    rst_match_n  = 1'b1;
    match_rise_edge = match_edges;
  end

  initial begin
    repeat (11) @(posedge clk_pass);
    #PIN_SKEW;
    rst_pass_n  = 1'b0;
    pass_fallen = 1'b1;
    #PASS_RESET_NS;
    rst_pass_n  = 1'b1;
    pass_risen  = 1'b1;
    pass_rise_edge = pass_edges;
  end

  initial begin
    @(posedge clk_csr);
    #PIN_SKEW;
    rst_csr_n  = 1'b0;
    csr_fallen = 1'b1;
    #CSR_RESET_NS;
    rst_csr_n  = 1'b1;
  end

  // Rising edges since each pin fell
  always @(posedge clk_match) if (match_fallen) match_edges = match_edges + 1;
  always @(posedge clk_pass)  if (pass_fallen)  pass_edges  = pass_edges + 1;
  always @(posedge clk_csr)   if (csr_fallen)   csr_edges   = csr_edges + 1;

  // ---------------------------------------------------------------- checks
  // Every output is sampled in the middle of a cycle of its own clock, and
  // the first unknown sample of each is printed.
  localparam OUTPUTS = 5;

  integer unknown_count [0:OUTPUTS-1];
  integer unknown_total;
  integer match_checked;
  integer csr_checked;
  integer pass_checked;
  integer ready_edge;
  integer index;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) unknown_count[index] = 0;
    unknown_total = 0;
    match_checked = 0;
    csr_checked   = 0;
    pass_checked  = 0;
    ready_edge    = -1;
  end

  task note_unknown;
    input integer   output_index;
    input string    name;
    input string    clock_name;
    input integer   edge_count;
    begin
      if (unknown_count[output_index] == 0) begin
        $display("FOUR-STATE X %0s first unknown in %0s cycle %0d after its reset pin fell, at %0.3f ns",
                 name, clock_name, edge_count, $realtime);
      end
      unknown_count[output_index] = unknown_count[output_index] + 1;
      unknown_total = unknown_total + 1;
    end
  endtask

  always @(negedge clk_match) begin
    if (match_fallen && match_edges >= MATCH_ACTED) begin
      match_checked = match_checked + 1;
      if (^hdr_ready === 1'bx)  note_unknown(0, "hdr_ready", "clk_match", match_edges);
      if (^post_ready === 1'bx) note_unknown(1, "post_ready", "clk_match", match_edges);
      if (^res_valid === 1'bx)  note_unknown(2, "res_valid", "clk_match", match_edges);
      if (ready_edge < 0 && match_rise_edge >= 0 && hdr_ready === 1'b1 && post_ready === 1'b1) begin
        ready_edge = match_edges;
      end
    end
  end

  always @(negedge clk_csr) begin
    if (csr_fallen && csr_edges >= CSR_ACTED) begin
      csr_checked = csr_checked + 1;
      if (^csr_ack === 1'bx) note_unknown(3, "csr_ack", "clk_csr", csr_edges);
    end
  end

  // rxd_out follows the unknown rxd_in again once the pass-through reset
  // ends, so it is judged only while the reset holds it at zero.
  always @(negedge clk_pass) begin
    if (pass_fallen && pass_edges >= PASS_ACTED && (!pass_risen || pass_edges <= pass_rise_edge + 1)) begin
      pass_checked = pass_checked + 1;
      if (^rxd_out === 1'bx) note_unknown(4, "rxd_out", "clk_pass", pass_edges);
    end
  end

  // ---------------------------------------------------------------- end of run
  integer cycles;
  integer failures;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 500;
    failures = 0;

    wait (match_rise_edge >= 0);
    repeat (cycles) @(posedge clk_match);
    @(negedge clk_match);

    $display("clk_match cycles checked  %0d", match_checked);
    $display("clk_csr cycles checked    %0d", csr_checked);
    $display("clk_pass cycles checked   %0d", pass_checked);
    if (ready_edge >= 0) begin
      $display("ready after table clear   clk_match cycle %0d after the pin rose", ready_edge - match_rise_edge);
    end

    if (unknown_total > 0) begin
      $display("FOUR-STATE FAIL unknown samples: hdr_ready %0d, post_ready %0d, res_valid %0d, csr_ack %0d, rxd_out %0d",
               unknown_count[0], unknown_count[1], unknown_count[2], unknown_count[3], unknown_count[4]);
      failures = failures + 1;
    end
    if (ready_edge < 0) begin
      $display("FOUR-STATE FAIL hdr_ready and post_ready never rose, so the table clear did not end");
      failures = failures + 1;
    end
    if (pass_checked == 0 || csr_checked == 0) begin
      $display("FOUR-STATE FAIL a reset window was never sampled");
      failures = failures + 1;
    end

    if (failures == 0) $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
