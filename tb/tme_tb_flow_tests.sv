// ============================================================================
// tme_tb_flow_tests.sv
// Workload, latency, wildcard and back-pressure runs
// ============================================================================

module tme_tb_flow_tests;

  import tme_pkg::*;
  import tme_ref_pkg::*;

  tme_random random;
  longint    seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed) ^ 64'h464C_4F57_0000_0000);
  end

  // ==========================================================================
  // Workload
  // ==========================================================================

  // The default pools fall in distinct buckets, so this mix resolves every
  // header in one pass and measures the rate without reissues.
  task automatic workload();
    real cycles_per_request;

    tme_tb.u_stimulus.default_pools();
    tme_tb.u_stimulus.gen_match_percent    = 85;
    tme_tb.u_stimulus.gen_wildcard_percent = 10;
    tme_tb.u_stimulus.gen_window           = 16;
    tme_tb.u_traffic.ready_high();
    tme_tb.u_traffic.clear_statistics();
    tme_tb.u_stimulus.start_generator(2200, 2200);
    tme_tb.u_stimulus.drain("workload", 40000);

    cycles_per_request = real'(tme_tb.u_traffic.last_accept - tme_tb.u_traffic.first_accept)
                       / real'(tme_tb.u_traffic.accepted - 1);
    tme_tb.note($sformatf("workload: %0d headers, %0d posts, %0d results, cycles %0d to %0d",
                          tme_tb.u_traffic.headers_accepted, tme_tb.u_traffic.posts_accepted,
                          tme_tb.u_traffic.results_taken, tme_tb.u_traffic.first_accept,
                          tme_tb.u_traffic.last_accept));
    tme_tb.figure("cycles_per_request", $sformatf("%0.3f", cycles_per_request));
    tme_tb.figure("reissues", $sformatf("%0d", tme_tb.u_traffic.reissues_seen));
    if (tme_tb.u_traffic.reissues_seen == 0 && cycles_per_request > 2.0)
      tme_tb.fail($sformatf("workload: %0.3f cycles per request without reissues",
                            cycles_per_request));

    tme_tb.u_checks.compare_registers("workload");
  endtask

  // ==========================================================================
  // Latency
  // ==========================================================================

  // Each header meets an idle engine. Kinds: exact match, wildcard match,
  // no match, and the older of two equal receives.
  task automatic latency();
    logic [15:0] ctx;
    logic [31:0] src;
    logic [31:0] tag;
    int          kind;

    tme_tb.u_traffic.ready_high();
    tme_tb.u_traffic.clear_statistics();
    for (int i = 0; i < 48; i++) begin
      kind = i % 4;
      ctx  = 16'h0010 + 16'(i % 3);
      src  = 32'(i);
      tag  = 32'h0000_0100 + 32'(i);
      if (kind != 2)
        tme_tb.u_stimulus.push_post(post_word(ctx, src, tag, 32'hA000_0000 + 32'(i),
                                             kind == 1, 1'b0));
      if (kind == 3)
        tme_tb.u_stimulus.push_post(post_word(ctx, src, tag, 32'hB000_0000 + 32'(i),
                                             1'b0, 1'b0));
      tme_tb.u_stimulus.drain("latency, posts");
      tme_tb.u_traffic.wait_cycles(random.range(0, 3));
      tme_tb.u_stimulus.push_header(header_word(ctx, src, tag, 16'(i)));
      tme_tb.u_stimulus.drain("latency, header");
    end

    foreach (tme_tb.u_traffic.latency_log[i]) begin
      if (tme_tb.u_traffic.alias_log[i] != 0)
        tme_tb.fail($sformatf("latency: header %0d was reissued", i));
      else if (tme_tb.u_traffic.latency_log[i] < 12 || tme_tb.u_traffic.latency_log[i] > 13)
        tme_tb.fail($sformatf("latency: header %0d took %0d cycles, expected 12 or 13",
                              i, tme_tb.u_traffic.latency_log[i]));
    end
    tme_tb.figure("latency_cycles", $sformatf("%0d", tme_tb.u_traffic.max_latency));
    if (tme_tb.u_traffic.max_latency > 17)
      tme_tb.fail($sformatf("latency: %0d cycles is over the bound of 17",
                            tme_tb.u_traffic.max_latency));

    tme_tb.u_checks.clear_ring("latency");
    tme_tb.u_checks.compare_registers("latency");
  endtask

  // ==========================================================================
  // Wildcards
  // ==========================================================================

  task automatic isolated(logic [HDR_W-1:0] header);
    tme_tb.u_stimulus.push_header(header);
    tme_tb.u_stimulus.drain("wildcard, directed");
  endtask

  task automatic wildcards();
    tme_tb.u_traffic.ready_high();

    // any source older than an exact receive
    tme_tb.u_stimulus.push_post(post_word(16'h7, 32'h0, 32'h55, 32'h1000_0001, 1'b1, 1'b0));
    tme_tb.u_stimulus.push_post(post_word(16'h7, 32'h9, 32'h55, 32'h1000_0002, 1'b0, 1'b0));
    tme_tb.u_stimulus.drain("wildcard, posts");
    isolated(header_word(16'h7, 32'h9, 32'h55, 16'h0001));
    isolated(header_word(16'h7, 32'h9, 32'h55, 16'h0002));

    // exact receive older than any source
    tme_tb.u_stimulus.push_post(post_word(16'h7, 32'h9, 32'h55, 32'h1000_0003, 1'b0, 1'b0));
    tme_tb.u_stimulus.push_post(post_word(16'h7, 32'h0, 32'h55, 32'h1000_0004, 1'b1, 1'b0));
    tme_tb.u_stimulus.drain("wildcard, posts");
    isolated(header_word(16'h7, 32'h9, 32'h55, 16'h0003));
    isolated(header_word(16'h7, 32'h2A, 32'h55, 16'h0004));

    // any tag, both wildcards, other context
    tme_tb.u_stimulus.push_post(post_word(16'h7, 32'h3, 32'h0, 32'h1000_0005, 1'b0, 1'b1));
    tme_tb.u_stimulus.push_post(post_word(16'h8, 32'h0, 32'h0, 32'h1000_0006, 1'b1, 1'b1));
    tme_tb.u_stimulus.drain("wildcard, posts");
    isolated(header_word(16'h9, 32'h3, 32'hFFFF_0000, 16'h0005));
    isolated(header_word(16'h7, 32'h3, 32'hFFFF_0000, 16'h0006));
    isolated(header_word(16'h8, 32'hDEAD_BEEF, 32'h1234_5678, 16'h0007));

    // wildcard receive whose tag bucket aliases
    tme_tb.u_stimulus.push_post(post_word(16'h7, 32'h0, 32'h0155, 32'h1000_0008, 1'b1, 1'b0));
    tme_tb.u_stimulus.push_post(post_word(16'h7, 32'h4, 32'h0054, 32'h1000_0009, 1'b0, 1'b0));
    tme_tb.u_stimulus.drain("wildcard, posts");
    isolated(header_word(16'h7, 32'h4, 32'h0054, 16'h0008));
    isolated(header_word(16'h7, 32'h4, 32'h0155, 16'h0009));

    // random mix with colliding values and junk in the reserved bits
    tme_tb.u_stimulus.ctx_pool = '{16'h0001, 16'h0002, 16'h0003, 16'h0102};
    tme_tb.u_stimulus.src_pool = '{32'h0, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7,
                                  32'h0101, 32'h0202, 32'h0100_0001};
    tme_tb.u_stimulus.tag_pool = '{32'h10, 32'h11, 32'h12, 32'h13, 32'h14, 32'h15, 32'h16,
                                  32'h17, 32'h0111, 32'h1100_0012};
    tme_tb.u_stimulus.gen_match_percent    = 70;
    tme_tb.u_stimulus.gen_wildcard_percent = 40;
    tme_tb.u_stimulus.gen_junk             = 1'b1;
    tme_tb.u_traffic.ready_random(70);
    tme_tb.u_stimulus.start_generator(700, 700);
    tme_tb.u_stimulus.drain("wildcard, random", 40000);
    tme_tb.u_traffic.ready_high();
    tme_tb.u_stimulus.gen_junk = 1'b0;
    tme_tb.note($sformatf("wildcard: %0d results, %0d reissues",
                          tme_tb.u_traffic.results_taken, tme_tb.u_traffic.reissues_seen));

    tme_tb.u_checks.clear_ring("wildcard");
    tme_tb.u_checks.compare_registers("wildcard");
  endtask

  // ==========================================================================
  // Back-pressure
  // ==========================================================================

  // res_ready toggles at random, then stays low for long stalls. A stall
  // must stop hdr_ready once the result places are spent.
  task automatic backpressure();
    int stall;
    int outstanding;

    tme_tb.u_stimulus.default_pools();
    tme_tb.u_stimulus.src_pool.push_back(32'h0101);
    tme_tb.u_stimulus.tag_pool.push_back(32'h0202);
    tme_tb.u_stimulus.gen_match_percent = 80;
    tme_tb.u_traffic.clear_statistics();
    tme_tb.u_stimulus.start_generator(1200, 1200);

    tme_tb.u_traffic.ready_random(50);
    tme_tb.u_traffic.wait_cycles(1500);
    tme_tb.u_traffic.ready_random(10);
    tme_tb.u_traffic.wait_cycles(800);

    for (int i = 0; i < 6; i++) begin
      stall = random.range(150, 300);
      tme_tb.u_traffic.ready_held(1'b0);
      tme_tb.u_traffic.wait_cycles(stall);
      outstanding = tme_tb.u_traffic.expected.size();
      if (tme_tb.u_traffic.hdr_valid && tme_tb.u_traffic.hdr_ready_seen)
        tme_tb.fail($sformatf("backpressure: hdr_ready high after %0d cycles of res_ready low (%0d results due)",
                              stall, outstanding));
      tme_tb.note($sformatf("backpressure: stall of %0d cycles, %0d results due", stall,
                            outstanding));
      tme_tb.u_traffic.ready_held(1'b1);
      tme_tb.u_traffic.wait_cycles(random.range(5, 40));
    end

    tme_tb.u_traffic.ready_random(30);
    tme_tb.u_traffic.wait_cycles(500);
    tme_tb.u_traffic.ready_high();
    tme_tb.u_stimulus.drain("backpressure", 40000);
    tme_tb.note($sformatf("backpressure: %0d headers, %0d results",
                          tme_tb.u_traffic.headers_accepted, tme_tb.u_traffic.results_taken));

    tme_tb.u_checks.clear_ring("backpressure");
    tme_tb.u_checks.compare_registers("backpressure");
  endtask

endmodule
