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

  // Cycles per accepted request
  function automatic real request_rate();
    return real'(tme_tb.u_traffic.last_accept - tme_tb.u_traffic.first_accept)
         / real'(tme_tb.u_traffic.accepted - 1);
  endfunction

  // Job mix: source ranks of a job of 384 processes, tags 0 to 127 and four
  // communicators (contexts 1 to 4), each drawn uniformly. A receive is any_src
  // with 10% and any_tag with 10%, independently. 85% of headers take the keys
  // of one of the 16 oldest receives. Each rank from 256 up shares its bucket
  // with one rank below 256 under any keys, so aliases arise without being
  // placed.
  function automatic void job_pools();
    tme_tb.u_stimulus.default_pools();
    tme_tb.u_stimulus.src_pool.delete();
    for (int i = 0; i < 384; i++)
      tme_tb.u_stimulus.src_pool.push_back(32'(i));
    tme_tb.u_stimulus.gen_match_percent    = 85;
    tme_tb.u_stimulus.gen_wildcard_percent = 10;
    tme_tb.u_stimulus.gen_window           = 16;
  endfunction

  // The rate counts every cycle from the first accepted request to the last,
  // so issue slots taken by reissues and by replayed headers are included.
  task automatic job_mix(input string keys, output real cycles_per_request,
                         output int reissues);
    logic [31:0] reissues_before;
    logic [31:0] reissues_after;
    string       where;
    string       suffix;
    int          aliased;
    longint      extra_cycles;
    real         alias_percent;
    real         wildcard_percent;

    where  = {"workload, ", keys, " keys"};
    suffix = {"_", keys, "_keys"};
    job_pools();
    tme_tb.u_register.read(REG_REISSUES, reissues_before);
    tme_tb.u_traffic.ready_high();
    tme_tb.u_traffic.clear_statistics();
    tme_tb.u_stimulus.start_generator(1600, 1600);
    tme_tb.u_stimulus.drain(where, 40000);

    cycles_per_request = request_rate();
    extra_cycles       = tme_tb.u_traffic.last_accept - tme_tb.u_traffic.first_accept
                       - 2 * (tme_tb.u_traffic.accepted - 1);
    aliased = 0;
    foreach (tme_tb.u_traffic.alias_log[i])
      if (tme_tb.u_traffic.alias_log[i] > 0)
        aliased++;
    alias_percent    = 100.0 * real'(aliased) / real'(tme_tb.u_traffic.results_taken);
    wildcard_percent = 100.0 * real'(tme_tb.u_traffic.posts_wildcard)
                     / real'(tme_tb.u_traffic.posts_accepted);

    // REISSUES against the model and the results
    tme_tb.u_checks.compare_registers(where);
    tme_tb.u_register.read(REG_REISSUES, reissues_after);
    reissues = int'(reissues_after - reissues_before);
    if (reissues_after != tme_tb.u_traffic.model.reissue_count
        || reissues != tme_tb.u_traffic.reissues_seen)
      tme_tb.fail($sformatf("%s: REISSUES went from %0d to %0d, expected %0d with %0d in the results",
                            where, reissues_before, reissues_after,
                            tme_tb.u_traffic.model.reissue_count, tme_tb.u_traffic.reissues_seen));

    tme_tb.note($sformatf("%s: %0d headers, %0d posts, %0d results, %0d cycles over two per request",
                          where, tme_tb.u_traffic.headers_accepted,
                          tme_tb.u_traffic.posts_accepted, tme_tb.u_traffic.results_taken,
                          extra_cycles));
    tme_tb.figure({"cycles_per_request", suffix}, $sformatf("%0.3f", cycles_per_request));
    tme_tb.figure({"reissues", suffix}, $sformatf("%0d", reissues));
    tme_tb.figure({"aliased_headers", suffix}, $sformatf("%0d", aliased));
    tme_tb.figure({"alias_percent", suffix}, $sformatf("%0.2f", alias_percent));
    tme_tb.figure({"wildcard_percent", suffix}, $sformatf("%0.1f", wildcard_percent));

    // An alias costs at most four issue slots, so each reissue may add up to
    // 8 cycles and nothing else may add any.
    if (reissues == 0 && extra_cycles > 0)
      tme_tb.fail($sformatf("%s: %0.3f cycles per request without reissues", where,
                            cycles_per_request));
    else if (extra_cycles > 8 * reissues)
      tme_tb.fail($sformatf("%s: %0.3f cycles per request, %0d cycles over two per request for %0d reissues",
                            where, cycles_per_request, extra_cycles, reissues));
  endtask

  task automatic workload();
    real         one_pass_rate;
    real         reset_keys_rate;
    real         random_keys_rate;
    real         cycles_per_request;
    int          reset_keys_reissues;
    int          random_keys_reissues;
    int          reissues;
    logic [31:0] src_keys[8];
    logic [31:0] tag_keys[8];
    logic [31:0] ctx_keys[8];

    // One-pass mix. The default pools fall in distinct buckets, so every
    // header resolves in one pass. Power takes its activity up to the end of
    // this mix (one_pass_end_ns).
    tme_tb.u_stimulus.default_pools();
    tme_tb.u_stimulus.gen_match_percent    = 85;
    tme_tb.u_stimulus.gen_wildcard_percent = 10;
    tme_tb.u_stimulus.gen_window           = 16;
    tme_tb.u_traffic.ready_high();
    tme_tb.u_traffic.clear_statistics();
    tme_tb.u_stimulus.start_generator(2200, 2200);
    tme_tb.u_stimulus.drain("workload", 40000);

    one_pass_rate = request_rate();
    tme_tb.note($sformatf("workload: %0d headers, %0d posts, %0d results, cycles %0d to %0d",
                          tme_tb.u_traffic.headers_accepted, tme_tb.u_traffic.posts_accepted,
                          tme_tb.u_traffic.results_taken, tme_tb.u_traffic.first_accept,
                          tme_tb.u_traffic.last_accept));
    tme_tb.figure("cycles_per_request_one_pass", $sformatf("%0.3f", one_pass_rate));
    if (tme_tb.u_traffic.reissues_seen != 0)
      tme_tb.fail($sformatf("workload: %0d reissues in the one-pass mix",
                            tme_tb.u_traffic.reissues_seen));
    if (one_pass_rate > 2.0)
      tme_tb.fail($sformatf("workload: %0.3f cycles per request without reissues",
                            one_pass_rate));
    tme_tb.u_checks.compare_registers("workload");
    tme_tb.figure("one_pass_end_ns", $sformatf("%0.1f", $realtime));

    // job mix under the reset keys
    tme_tb.u_checks.clear_ring("workload, one pass");
    job_mix("reset", reset_keys_rate, reset_keys_reissues);

    // job mix under random keys
    for (int b = 0; b < 8; b++) begin
      src_keys[b] = random.word();
      tag_keys[b] = random.word();
      ctx_keys[b] = random.word();
    end
    tme_tb.u_checks.load_keys(src_keys, tag_keys, ctx_keys, "workload, key load");
    job_mix("random", random_keys_rate, random_keys_reissues);

    // slower key set, and reissues of both
    cycles_per_request = (reset_keys_rate > random_keys_rate) ? reset_keys_rate
                                                              : random_keys_rate;
    reissues = reset_keys_reissues + random_keys_reissues;
    tme_tb.figure("cycles_per_request", $sformatf("%0.3f", cycles_per_request));
    tme_tb.figure("reissues", $sformatf("%0d", reissues));
    if (cycles_per_request > 2.0)
      tme_tb.note($sformatf("workload: %0.3f cycles per request is over 2.0, with %0d and %0d reissues under the reset and random keys",
                            cycles_per_request, reset_keys_reissues, random_keys_reissues));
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
