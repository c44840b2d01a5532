// ============================================================================
// tme_tb_ring_tests.sv
// Alias, full ring, order and long-lived receive runs
// ============================================================================

module tme_tb_ring_tests;

  import tme_pkg::*;
  import tme_ref_pkg::*;

  tme_random random;
  longint    seed;
  int        single_reissue_latency;
  int        spacings_met;
  int        spacings_tried;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random                 = new(64'(seed) ^ 64'h5249_4E47_0000_0000);
    single_reissue_latency = 0;
    spacings_met           = 0;
    spacings_tried         = 0;
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  function automatic void post(logic [15:0] ctx, logic [31:0] src, logic [31:0] tag,
                               int delay = 0, bit any_src = 1'b0, bit any_tag = 1'b0);
    tme_tb.u_stimulus.push_post(post_word(ctx, src, tag, random.word(), any_src, any_tag), delay);
  endfunction

  function automatic void header(logic [15:0] ctx, logic [31:0] src, logic [31:0] tag,
                                 int delay = 0);
    tme_tb.u_stimulus.push_header(header_word(ctx, src, tag, 16'(random.word())), delay);
  endfunction

  task automatic wait_posts(string where, int limit);
    int waited;
    waited = 0;
    while (!tme_tb.u_traffic.posts_idle() && waited < limit) begin
      tme_tb.u_traffic.wait_cycles(1);
      waited++;
    end
    if (!tme_tb.u_traffic.posts_idle())
      tme_tb.fail($sformatf("%s: posts not accepted after %0d cycles", where, limit));
  endtask

  // Posts and then matches count receives, sixteen at a time, each group
  // on distinct buckets.
  task automatic turn_over(logic [15:0] ctx, int count, string where);
    for (int first = 0; first < count; first += 16) begin
      for (int i = first; i < first + 16 && i < count; i++)
        post(ctx, 32'(i & 255), 32'h12);
      wait_posts(where, 400);
      for (int i = first; i < first + 16 && i < count; i++)
        header(ctx, 32'(i & 255), 32'h12);
      tme_tb.u_stimulus.drain(where);
    end
  endtask

  // A lone header on an idle engine. Each reissue may add at most 10 cycles
  // to the 13 of a header resolved in one pass.
  task automatic lone_header(logic [15:0] ctx, logic [31:0] src, logic [31:0] tag, string what,
                             bit posts_first = 1'b1);
    int latency;
    int aliases;
    if (posts_first)
      tme_tb.u_stimulus.drain(what);
    else
      tme_tb.u_stimulus.drain_headers(what);
    tme_tb.u_traffic.wait_cycles(random.range(0, 3));
    header(ctx, src, tag);
    tme_tb.u_stimulus.drain_headers(what);
    latency = tme_tb.u_traffic.latency_log[$];
    aliases = tme_tb.u_traffic.alias_log[$];
    tme_tb.note($sformatf("%s: %0d reissues, %0d cycles", what, aliases, latency));
    if (latency > 13 + 10 * aliases)
      tme_tb.fail($sformatf("%s: %0d cycles for %0d reissues", what, latency, aliases));
    if (aliases == 1 && latency > single_reissue_latency)
      single_reissue_latency = latency;
  endtask

  // Post then header, offered spacing cycles apart on an idle engine.
  task automatic spaced_pair(logic [15:0] ctx, logic [31:0] src, logic [31:0] tag,
                             logic [31:0] header_src, int spacing, string what);
    longint achieved;
    post(ctx, src, tag);
    header(ctx, header_src, tag, spacing);
    tme_tb.u_stimulus.drain(what);
    achieved = tme_tb.u_traffic.last_header_cycle - tme_tb.u_traffic.last_post_cycle;
    spacings_tried++;
    if (achieved == longint'(spacing))
      spacings_met++;
    else
      tme_tb.note($sformatf("%s: spacing %0d offered, %0d accepted", what, spacing, achieved));
  endtask

  // An aliasing header with a younger header spacing cycles behind. With
  // same_keys the younger one wants the receive that the retry must take.
  task automatic squash_case(logic [15:0] ctx, int spacing, bit same_keys);
    post(ctx, 32'h0000_0163, 32'h0000_0070);
    post(ctx, 32'h0000_0062, 32'h0000_0070);
    post(ctx, 32'h0000_0062, 32'h0000_0070);
    post(ctx, 32'h0000_0033, 32'h0000_0071);
    post(ctx, 32'h0000_0033, 32'h0000_0071);
    tme_tb.u_stimulus.drain("squash, posts");
    header(ctx, 32'h0000_0062, 32'h0000_0070);
    if (same_keys)
      header(ctx, 32'h0000_0062, 32'h0000_0070, spacing - 1);
    else
      header(ctx, 32'h0000_0033, 32'h0000_0071, spacing - 1);
    tme_tb.u_stimulus.drain("squash, headers");
    tme_tb.u_checks.clear_ring("squash");
  endtask

  // Receives of a few keys in random order, then back-to-back headers in
  // runs of one key, so that each slice's first two candidates fall at
  // scattered places within its groups. Key 0 takes split percent of the
  // receives and the others share the rest.
  task automatic mixed_keys(int count, int keys, int split, string what);
    int remaining[4];
    int left;
    int key;
    int length;

    foreach (remaining[k])
      remaining[k] = 0;
    for (int i = 0; i < count; i++) begin
      key = random.chance(split) ? 0 : 1 + random.below(keys - 1);
      remaining[key]++;
      post(16'h3A, 32'h70 + 32'(key), 32'h5A);
    end
    wait_posts(what, 8 * count);

    left = count;
    while (left > 0) begin
      key    = random.below(keys);
      length = random.range(1, 6);
      for (int i = 0; i < length && remaining[key] > 0; i++) begin
        header(16'h3A, 32'h70 + 32'(key), 32'h5A);
        remaining[key]--;
        left--;
      end
    end
    tme_tb.u_stimulus.drain(what, 40000);
    if (tme_tb.u_traffic.model.live() != 0)
      tme_tb.fail($sformatf("%s: %0d receives left", what, tme_tb.u_traffic.model.live()));
  endtask

  // ==========================================================================
  // Directed sequences
  // ==========================================================================

  typedef struct {
    int          at;
    bit          is_post;
    logic [15:0] ctx;
    logic [31:0] src;
    logic [31:0] tag;
  } step_t;

  step_t script[$];

  function automatic void post_at(int at, logic [15:0] ctx, logic [31:0] src, logic [31:0] tag);
    step_t step;
    step.at      = at;
    step.is_post = 1'b1;
    step.ctx     = ctx;
    step.src     = src;
    step.tag     = tag;
    script.push_back(step);
  endfunction

  function automatic void header_at(int at, logic [15:0] ctx, logic [31:0] src,
                                    logic [31:0] tag);
    step_t step;
    step.at      = at;
    step.is_post = 1'b0;
    step.ctx     = ctx;
    step.src     = src;
    step.tag     = tag;
    script.push_back(step);
  endfunction

  // Each request of the script must be accepted exactly at its cycle,
  // counted from the first, on an idle engine. A request held back by a
  // low ready fails the case, since the hazard needs that spacing.
  task automatic play(string what);
    int     last_post;
    int     last_header;
    int     post_times[$];
    int     header_times[$];
    longint origin;
    longint seen;

    tme_tb.u_stimulus.drain(what);
    tme_tb.u_traffic.post_accept_log.delete();
    tme_tb.u_traffic.header_accept_log.delete();
    tme_tb.u_traffic.log_accepts = 1'b1;
    last_post   = -1;
    last_header = -1;
    foreach (script[i]) begin
      if (script[i].is_post) begin
        post(script[i].ctx, script[i].src, script[i].tag, script[i].at - last_post - 1);
        last_post = script[i].at;
        post_times.push_back(script[i].at);
      end else begin
        header(script[i].ctx, script[i].src, script[i].tag, script[i].at - last_header - 1);
        last_header = script[i].at;
        header_times.push_back(script[i].at);
      end
    end
    script.delete();
    tme_tb.u_stimulus.drain(what);
    tme_tb.u_traffic.log_accepts = 1'b0;

    if (tme_tb.u_traffic.post_accept_log.size() != post_times.size()
        || tme_tb.u_traffic.header_accept_log.size() != header_times.size()) begin
      tme_tb.fail($sformatf("%s: %0d posts and %0d headers accepted, %0d and %0d offered", what,
                            tme_tb.u_traffic.post_accept_log.size(),
                            tme_tb.u_traffic.header_accept_log.size(),
                            post_times.size(), header_times.size()));
      return;
    end
    if (post_times.size() > 0)
      origin = tme_tb.u_traffic.post_accept_log[0] - longint'(post_times[0]);
    else
      origin = tme_tb.u_traffic.header_accept_log[0] - longint'(header_times[0]);
    foreach (post_times[i]) begin
      seen = tme_tb.u_traffic.post_accept_log[i] - origin;
      if (seen != longint'(post_times[i]))
        tme_tb.fail($sformatf("%s: post %0d accepted at cycle %0d, planned %0d", what, i, seen,
                              post_times[i]));
    end
    foreach (header_times[i]) begin
      seen = tme_tb.u_traffic.header_accept_log[i] - origin;
      if (seen != longint'(header_times[i]))
        tme_tb.fail($sformatf("%s: header %0d accepted at cycle %0d, planned %0d", what, i, seen,
                              header_times[i]));
    end
  endtask

  // Reissue counts of the last results, oldest first. The reference already
  // gives them; this holds the reference to the case as written.
  function automatic void expect_reissues(string what, int counts[$]);
    int base;
    base = tme_tb.u_traffic.alias_log.size() - counts.size();
    if (base < 0) begin
      tme_tb.fail($sformatf("%s: %0d results, expected %0d", what,
                            tme_tb.u_traffic.alias_log.size(), counts.size()));
      return;
    end
    foreach (counts[i])
      if (tme_tb.u_traffic.alias_log[base + i] != counts[i])
        tme_tb.fail($sformatf("%s: header %0d reissued %0d times, expected %0d", what, i,
                              tme_tb.u_traffic.alias_log[base + i], counts[i]));
  endfunction

  // Slot that the next post takes. After compaction that the model could
  // not follow, one receive is posted and matched so that its result gives
  // the slot.
  task automatic tail_slot(string what, output int slot);
    slot = tme_tb.u_traffic.model.tail_slot();
    if (slot >= 0)
      return;
    tme_tb.u_checks.clear_ring(what);
    post(16'h4E, 32'hE1, 32'hE1);
    header(16'h4E, 32'hE1, 32'hE1);
    tme_tb.u_stimulus.drain(what);
    slot = tme_tb.u_traffic.model.tail_slot();
    if (slot < 0)
      tme_tb.fail($sformatf("%s: slot of the tail still unknown after a probe", what));
  endtask

  // Moves the tail off slots 504 to 511 of each 512, where slot s + 4 or
  // s + 8 of one slice would fall in the other half of its tables.
  task automatic align_tail(string what);
    int slot;
    tail_slot(what, slot);
    while ((slot >> 2) % 128 >= 126) begin
      post(16'h4F, 32'hE0, 32'hE0);
      tme_tb.u_stimulus.drain(what);
      tail_slot(what, slot);
    end
    tme_tb.u_checks.clear_ring(what);
  endtask

  // ==========================================================================
  // Alias
  // ==========================================================================

  // Protocol Models, section 8, case 6 (drop of reservations of another
  // epoch). Eight aliases in a row wrap the 3-bit epoch, and only the first
  // reserves in slice 0, so a stale reservation of slot 0 would be back in
  // force. The run must start from reset so that the posts take slots 0 to 9.
  task automatic epoch_wrap();
    string what;
    what = "alias, epoch wrap";
    if (tme_tb.u_traffic.model.posts_total != 0)
      tme_tb.fail($sformatf("%s: %0d posts before the case, slot 0 missed", what,
                            tme_tb.u_traffic.model.posts_total));
    for (int slot = 0; slot < 10; slot++) begin
      if (slot == 4 || slot == 8)
        post_at(2 * slot, 16'h51, 32'h90 + 32'(slot), 32'h90);
      else
        post_at(2 * slot, 16'h51, 32'h31 ^ {8'(slot + 1), 8'(slot + 1), 16'h0}, 32'h41);
    end
    header_at(20, 16'h51, 32'h31, 32'h41);
    header_at(22, 16'h51, 32'h31 ^ 32'h0101_0000, 32'h41);
    play(what);
    expect_reissues(what, '{8, 0});
    tme_tb.u_checks.clear_ring(what);
  endtask

  task automatic alias_model_cases();
    string what;

    // Protocol Models, section 8, case 5 (epoch check on a late reservation).
    // Each post C or K is accepted in the same cycle as its header.
    what = "alias, late reservation";
    post_at(0, 16'h52, 32'h31 ^ 32'h0101, 32'h41);
    header_at(0, 16'h52, 32'h31, 32'h41);
    post_at(2, 16'h52, 32'h77, 32'h78);
    post_at(4, 16'h52, 32'h31, 32'h41);
    header_at(4, 16'h52, 32'h31, 32'h41);
    play(what);
    expect_reissues(what, '{1, 1});
    tme_tb.u_checks.clear_ring(what);

    // Protocol Models, section 8, case 11 (new reservation before the
    // commit's drop). The first header commits slot s in the cycle in which
    // the second reserves slot s + 4 in the same slice, and the third must
    // still see s + 4 masked.
    what = "alias, commit and reservation in one slice";
    align_tail(what);
    for (int i = 0; i < 9; i++) begin
      if (i % 4 == 0)
        post(16'h53, 32'h31, 32'h41);
      else
        post(16'h53, 32'h80 + 32'(i), 32'h81);
    end
    tme_tb.u_stimulus.drain(what);
    header_at(0, 16'h53, 32'h31, 32'h41);
    header_at(2, 16'h53, 32'h31, 32'h41);
    header_at(6, 16'h53, 32'h31, 32'h41);
    play(what);
    expect_reissues(what, '{0, 0, 0});
    if (tme_tb.u_traffic.model.live() != 6)
      tme_tb.fail($sformatf("%s: %0d receives left, expected 6", what,
                            tme_tb.u_traffic.model.live()));
    tme_tb.u_checks.clear_ring(what);

    // Protocol Models, section 8, case 13 (skip of winners on their way)
    what = "alias, two headers on one alias";
    post_at(0, 16'h54, 32'h31 ^ 32'h0101, 32'h41);
    header_at(2, 16'h54, 32'h31, 32'h41);
    header_at(4, 16'h54, 32'h31, 32'h41);
    play(what);
    expect_reissues(what, '{1, 1});
    tme_tb.u_checks.clear_ring(what);
  endtask

  task automatic hash_alias();
    logic [31:0] src_keys[8];
    logic [31:0] tag_keys[8];
    logic [31:0] ctx_keys[8];
    logic [31:0] src_kernel;
    logic [31:0] tag_kernel;
    logic [15:0] ctx_kernel;

    tme_tb.u_traffic.ready_high();
    tme_tb.u_traffic.clear_statistics();

    // protocol model cases
    epoch_wrap();
    alias_model_cases();

    // colliding values under the default keys
    post(16'h21, 32'h31 ^ 32'h0101, 32'h41);
    post(16'h21, 32'h31, 32'h41);
    lone_header(16'h21, 32'h31, 32'h41, "alias, source");

    post(16'h22, 32'h31 ^ 32'h0101, 32'h41);
    post(16'h22, 32'h31 ^ 32'h0202, 32'h41);
    post(16'h22, 32'h31, 32'h41);
    lone_header(16'h22, 32'h31, 32'h41, "alias, two");

    post(16'h23, 32'h31, 32'h41 ^ 32'h0101);
    lone_header(16'h23, 32'h31, 32'h41, "alias, tag, no match");

    post(16'h24 ^ 16'h0101, 32'h31, 32'h41);
    post(16'h24, 32'h31, 32'h41);
    lone_header(16'h24, 32'h31, 32'h41, "alias, context");

    post(16'h25, 32'h31 ^ 32'h0101, 32'h0, 0, 1'b0, 1'b1);
    post(16'h25, 32'h31, 32'h41);
    lone_header(16'h25, 32'h31, 32'h41, "alias, any tag");

    for (int k = 1; k <= 17; k++)
      post(16'h26, 32'h31 ^ {8'(k), 8'(k), 16'h0}, 32'h41);
    post(16'h26, 32'h31, 32'h41);
    lone_header(16'h26, 32'h31, 32'h41, "alias, seventeen");

    // younger header squashed behind an alias
    for (int spacing = 1; spacing <= 3; spacing++) begin
      squash_case(16'h27, spacing, 1'b1);
      squash_case(16'h28, spacing, 1'b0);
    end
    tme_tb.u_checks.clear_ring("alias, default keys");
    tme_tb.u_checks.compare_registers("alias, default keys");

    // programmed keys
    for (int b = 0; b < 8; b++) begin
      src_keys[b] = random.word();
      tag_keys[b] = random.word();
      ctx_keys[b] = random.word();
    end
    tme_tb.u_checks.load_keys(src_keys, tag_keys, ctx_keys, "alias, key load");
    src_kernel = tme_tb.u_traffic.model.src_kernel(random);
    tag_kernel = tme_tb.u_traffic.model.tag_kernel(random);
    ctx_kernel = tme_tb.u_traffic.model.ctx_kernel(random);
    if (src_kernel == '0 || tag_kernel == '0 || ctx_kernel == '0)
      tme_tb.fail("alias: no colliding value found for the programmed keys");

    post(16'h31, 32'h1234_5678 ^ src_kernel, 32'h9ABC_DEF0);
    post(16'h31, 32'h1234_5678, 32'h9ABC_DEF0);
    lone_header(16'h31, 32'h1234_5678, 32'h9ABC_DEF0, "alias, programmed source");
    post(16'h32, 32'h1234_5678, 32'h9ABC_DEF0 ^ tag_kernel);
    post(16'h32 ^ ctx_kernel, 32'h1234_5678, 32'h9ABC_DEF0);
    post(16'h32, 32'h1234_5678, 32'h9ABC_DEF0);
    lone_header(16'h32, 32'h1234_5678, 32'h9ABC_DEF0, "alias, programmed tag and context");

    tme_tb.u_stimulus.ctx_pool = '{16'h41, 16'h41 ^ ctx_kernel, 16'h42};
    tme_tb.u_stimulus.src_pool = '{32'h11, 32'h11 ^ src_kernel, 32'h12, 32'h12 ^ src_kernel, 32'h13};
    tme_tb.u_stimulus.tag_pool = '{32'h21, 32'h21 ^ tag_kernel, 32'h22};
    tme_tb.u_stimulus.gen_match_percent    = 70;
    tme_tb.u_stimulus.gen_wildcard_percent = 20;
    tme_tb.u_traffic.ready_random(60);
    tme_tb.u_stimulus.start_generator(300, 300);
    tme_tb.u_stimulus.drain("alias, random", 40000);
    tme_tb.u_traffic.ready_high();
    tme_tb.u_checks.clear_ring("alias, programmed keys");
    tme_tb.u_checks.compare_registers("alias, programmed keys");

    tme_tb.note($sformatf("alias: %0d results, %0d reissues", tme_tb.u_traffic.results_taken,
                          tme_tb.u_traffic.reissues_seen));
    tme_tb.figure("reissue_latency_cycles", $sformatf("%0d", single_reissue_latency));
  endtask

  // ==========================================================================
  // Full ring
  // ==========================================================================

  // The fill starts at slot RING_BASE, so the ring wraps past slot 1,023 and
  // the receives in the low slots lie behind every header's start.
  localparam int RING_BASE      = 662;
  localparam int REUSE_BASES[2] = '{766, 952};

  // Fill positions 0 to 1022 hold distinct buckets. Position 1023 aliases a
  // header that has no true match, so its retry starts at the limit age of a
  // full ring.
  function automatic void full_keys(int index, output logic [15:0] ctx,
                                    output logic [31:0] src, output logic [31:0] tag);
    ctx = 16'(1 + (index >> 8));
    src = 32'(index & 8'hFF);
    tag = 32'h77;
    if (index == CAPACITY - 1)
      src = 32'h01FE;
  endfunction

  // Posts and matches of one key until the next post takes slot base, on an
  // empty ring.
  task automatic tail_to(int base, string what);
    int gap;
    int slot;
    tail_slot(what, slot);
    gap = (base - slot + CAPACITY) % CAPACITY;
    for (int i = 0; i < gap; i++)
      post(16'hB, 32'h1, 32'h1);
    wait_posts(what, 8 * CAPACITY);
    for (int i = 0; i < gap; i++)
      header(16'hB, 32'h1, 32'h1);
    tme_tb.u_stimulus.drain(what, 40000);
  endtask

  // The head passes released slots one per cycle, so 1,100 quiet cycles let it
  // sweep the whole ring before OCCUPANCY is compared.
  task automatic after_sweep(string what);
    tme_tb.u_traffic.wait_cycles(1100);
    tme_tb.u_register.expect_read(REG_OCCUPANCY,
                                  tme_tb.u_traffic.model.register_read(REG_OCCUPANCY), what,
                                  tme_tb.u_traffic.model.register_mask(REG_OCCUPANCY));
  endtask

  // The oldest receive of a full ring sits at slot base and is matched last
  // and alone, so the post waiting at the pins takes the slot just released
  // with no other commit in between. After the head has swept the freed
  // ring, it must stop at that post, which a header must still find.
  task automatic head_slot_reuse(int base);
    string what;

    what = $sformatf("full_ring, head slot %0d reused", base);
    tail_to(base, what);

    // fill with the oldest at base
    post(16'hC, 32'h2, 32'h2);
    for (int i = 1; i < CAPACITY; i++)
      post(16'hB, 32'h1, 32'h1);
    wait_posts(what, 8 * CAPACITY);

    // all but the oldest, then the oldest alone
    post(16'hC, 32'h3, 32'h3);
    for (int i = 1; i < CAPACITY; i++)
      header(16'hB, 32'h1, 32'h1);
    tme_tb.u_stimulus.drain_headers(what, 40000);
    lone_header(16'hD, 32'h5, 32'h5, {what, ", no match behind the oldest"}, 1'b0);
    lone_header(16'hC, 32'h2, 32'h2, what, 1'b0);
    wait_posts(what, 400);

    after_sweep(what);
    header(16'hC, 32'h3, 32'h3);
    tme_tb.u_stimulus.drain(what);
    if (tme_tb.u_traffic.model.live() != 0)
      tme_tb.fail($sformatf("%s: %0d receives left", what, tme_tb.u_traffic.model.live()));
  endtask

  // Every slot holds a receive of one key, and headers of that key follow
  // back to back, so each one must take the next oldest receive while the
  // winners of the headers ahead of it are still in flight. The burst starts
  // on a fixed cycle modulo 8 behind lead headers of another key, and a
  // second burst with one lead header more gives every winner an issue slot
  // of the other parity.
  task automatic one_key(int lead, string what);
    for (int i = 0; i < CAPACITY; i++)
      post(16'h7, 32'h5, 32'h5);
    wait_posts(what, 8 * CAPACITY);
    tme_tb.u_stimulus.drain(what);
    while (tme_tb.u_traffic.cycle % 8 != 0)
      tme_tb.u_traffic.wait_cycles(1);
    for (int i = 0; i < lead; i++)
      header(16'h7, 32'h6, 32'h5);
    for (int i = 0; i < CAPACITY; i++)
      header(16'h7, 32'h5, 32'h5);
    tme_tb.u_stimulus.drain(what, 40000);
    if (tme_tb.u_traffic.model.live() != 0)
      tme_tb.fail($sformatf("%s: %0d receives left", what, tme_tb.u_traffic.model.live()));
  endtask

  // Each run of four slots holds a key of its own, so every slice sees one
  // candidate of that key. Six headers per key follow back to back: each
  // must pass over the slot that the header ahead of it has just won, and
  // the last two find nothing.
  task automatic quad_keys(string what);
    for (int i = 0; i < CAPACITY; i++)
      post(16'h8, 32'(i >> 2), 32'h33);
    wait_posts(what, 8 * CAPACITY);
    for (int group = 0; group < CAPACITY / 4; group++)
      for (int i = 0; i < 6; i++)
        header(16'h8, 32'(group), 32'h33);
    tme_tb.u_stimulus.drain(what, 40000);
    if (tme_tb.u_traffic.model.live() != 0)
      tme_tb.fail($sformatf("%s: %0d receives left", what, tme_tb.u_traffic.model.live()));
  endtask

  // Every slot holds one of two keys of its slice, drawn with a density that
  // changes from one group of sixteen local slots to the next, so that the
  // groups hold single receives, pairs, runs and gaps. The headers of one
  // key follow back to back, so each one finds the winner of the header
  // ahead in first place and must take the slice's second candidate. With
  // the head at base, slots below it in each slice are searched after the
  // wrap. A header without a match on the full ring comes first.
  localparam int DENSITIES[5] = '{6, 25, 50, 75, 94};

  task automatic pattern_fill(int base, string what);
    int density[SLICES][SLOTS_PER_SLICE / 16];
    int count[SLICES][2];
    int slot;
    int local_slot;
    int key;

    tail_to(base, what);

    // fill
    foreach (density[k, g])
      density[k][g] = DENSITIES[random.below(5)];
    foreach (count[k, c])
      count[k][c] = 0;
    for (int i = 0; i < CAPACITY; i++) begin
      slot       = (base + i) % CAPACITY;
      local_slot = slot / SLICES;
      key        = random.chance(density[slot % SLICES][local_slot / 16]) ? 1 : 0;
      count[slot % SLICES][key]++;
      post(16'h64 + 16'(slot % SLICES), 32'(key), 32'h99);
    end
    wait_posts(what, 8 * CAPACITY);
    if (!tme_tb.u_traffic.model.full())
      tme_tb.fail($sformatf("%s: ring not full after the fill", what));
    lone_header(16'hE, 32'h5, 32'h5, {what, ", no match on a full ring"});

    // runs of one key, each closed by a header that finds nothing
    foreach (count[k, c])
      for (int i = 0; i <= count[k][c]; i++)
        header(16'h64 + 16'(k), 32'(c), 32'h99);
    tme_tb.u_stimulus.drain(what, 40000);
    if (tme_tb.u_traffic.model.live() != 0)
      tme_tb.fail($sformatf("%s: %0d receives left", what, tme_tb.u_traffic.model.live()));
  endtask

  // Round r of a round-robin schedule splits the sixteen positions of a
  // group into eight pairs, and rounds 0 to 14 together hold every pair once.
  localparam int GROUP_SLOTS = 16;

  function automatic int pair_index(int round, int position);
    int distance;
    if (position == GROUP_SLOTS - 1 || position == round)
      return 0;
    distance = (position - round + GROUP_SLOTS - 1) % (GROUP_SLOTS - 1);
    return distance <= GROUP_SLOTS / 2 - 1 ? distance : GROUP_SLOTS - 1 - distance;
  endfunction

  // Every receive of a full ring shares its key with exactly one other, in
  // the same group of sixteen local slots of the same slice. The two headers
  // of a key follow back to back, so the second one finds the first one's
  // winner in first place and must take a second candidate that is alone in
  // its group. Each slice plays another round in each of four fills, so every
  // group, above and below the local start, sees every pair of positions.
  task automatic group_pairs(int base, string what);
    string       step;
    int          slot;
    int          slice;
    int          local_slot;
    int          round;
    int          at;
    logic [15:0] ctx;
    logic [31:0] src;

    tail_to(base, what);
    for (int fill = 0; fill < 4; fill++) begin
      step = $sformatf("%s, fill %0d", what, fill);
      for (int i = 0; i < CAPACITY; i++) begin
        slot       = (base + i) % CAPACITY;
        slice      = slot % SLICES;
        local_slot = slot / SLICES;
        round      = (SLICES * fill + slice) % (GROUP_SLOTS - 1);
        src        = 32'((GROUP_SLOTS / 2) * (local_slot / GROUP_SLOTS)
                         + pair_index(round, local_slot % GROUP_SLOTS));
        post(16'h70 + 16'(slice), src, 32'h5C);
      end
      wait_posts(step, 8 * CAPACITY);

      at = 0;
      for (int k = 0; k < SLICES; k++) begin
        ctx = 16'h70 + 16'(k);
        for (int key = 0; key < SLOTS_PER_SLICE / 2; key++) begin
          header_at(at, ctx, 32'(key), 32'h5C);
          header_at(at + 2, ctx, 32'(key), 32'h5C);
          at += 4;
        end
      end
      play(step);
      if (tme_tb.u_traffic.model.live() != 0)
        tme_tb.fail($sformatf("%s: %0d receives left", step, tme_tb.u_traffic.model.live()));
    end
  endtask

  task automatic full_ring();
    logic [15:0] ctx;
    logic [31:0] src;
    logic [31:0] tag;
    int          order[$];
    int          posts_before;

    tme_tb.u_traffic.ready_high();

    // move the head to RING_BASE
    for (int i = 0; i < RING_BASE; i++)
      post(16'h9, 32'(i & 8'hFF), 32'(i >> 8));
    wait_posts("full_ring, head move", 8 * RING_BASE);
    for (int i = 0; i < RING_BASE; i++)
      order.push_back(i);
    order.shuffle();
    foreach (order[i])
      header(16'h9, 32'(order[i] & 8'hFF), 32'(order[i] >> 8));
    tme_tb.u_stimulus.drain("full_ring, head move", 40000);

    // fill
    for (int i = 0; i < CAPACITY; i++) begin
      full_keys(i, ctx, src, tag);
      post(ctx, src, tag);
    end
    wait_posts("full_ring, fill", 8 * CAPACITY);
    tme_tb.u_traffic.wait_cycles(40);
    if (!tme_tb.u_traffic.model.full())
      tme_tb.fail("full_ring: ring not full after the fill");
    tme_tb.u_checks.compare_registers("full_ring, full");

    // refused post while headers flow, then taken by a tail step once the
    // youngest receive is matched
    posts_before = tme_tb.u_traffic.posts_accepted;
    post(16'h5, 32'h1, 32'h1);
    for (int i = 0; i < 4; i++)
      header(16'h6, 32'(i), 32'h0);
    tme_tb.u_stimulus.drain_headers("full_ring, headers past a full ring");
    lone_header(16'h4, 32'hFF, 32'h77, "full_ring, alias on the youngest slot", 1'b0);
    if (tme_tb.u_traffic.posts_accepted != posts_before || tme_tb.u_traffic.post_ready_seen)
      tme_tb.fail("full_ring: post_ready high on a full ring");
    lone_header(16'h4, 32'h01FE, 32'h77, "full_ring, youngest slot", 1'b0);
    wait_posts("full_ring, post after the youngest slot was freed", 172);
    if (tme_tb.u_traffic.posts_accepted != posts_before + 1)
      tme_tb.fail("full_ring: post not taken into the freed youngest slot");

    // every other receive matched in random order behind the oldest, with
    // no post offered, so no slot is reserved
    order.delete();
    for (int i = 1; i < CAPACITY - 1; i++)
      order.push_back(i);
    order.shuffle();
    foreach (order[i]) begin
      full_keys(order[i], ctx, src, tag);
      header(ctx, src, tag);
    end
    tme_tb.u_stimulus.drain_headers("full_ring, match behind the oldest", 40000);
    if (tme_tb.u_traffic.posts_accepted != posts_before + 1 || tme_tb.u_traffic.post_ready_seen)
      tme_tb.fail("full_ring: post_ready high while the oldest receive holds the tail");

    // the head sweeps to the post once the oldest is matched
    lone_header(16'h1, 32'h0, 32'h77, "full_ring, oldest slot", 1'b0);
    after_sweep("full_ring, post in the freed youngest slot");
    header(16'h5, 32'h1, 32'h1);
    tme_tb.u_stimulus.drain("full_ring, match all");
    if (tme_tb.u_traffic.model.live() != 0)
      tme_tb.fail($sformatf("full_ring: %0d receives left", tme_tb.u_traffic.model.live()));
    tme_tb.u_checks.compare_registers("full_ring, empty");

    // back-to-back headers of one key
    one_key(0, "full_ring, one key");
    one_key(1, "full_ring, one key, burst moved");
    quad_keys("full_ring, one key per four slots");
    tme_tb.u_checks.compare_registers("full_ring, one key");

    // head slot reuse in two other groups of sixteen allocation bits
    foreach (REUSE_BASES[i])
      head_slot_reuse(REUSE_BASES[i]);
    tme_tb.u_checks.compare_registers("full_ring, head slot reuse");

    // scattered receives of two keys per slice, head high and then low
    pattern_fill(1020, "full_ring, two keys per slice, head at slot 1020");
    group_pairs(1020, "full_ring, pairs below the start");
    pattern_fill(4, "full_ring, two keys per slice, head at slot 4");
    group_pairs(4, "full_ring, pairs above the start");
    tme_tb.u_checks.compare_registers("full_ring, two keys per slice");
  endtask

  // ==========================================================================
  // Order
  // ==========================================================================

  task automatic order_model_cases();
    string what;

    // Protocol Models, section 8, case 1 (bypass of the post 6 cycles older)
    what = "order, three posts then a header";
    for (int i = 0; i < 3; i++)
      post_at(2 * i, 16'h41, 32'h45, 32'h46);
    header_at(6, 16'h41, 32'h45, 32'h46);
    play(what);
    tme_tb.u_checks.clear_ring(what);

    // Protocol Models, section 8, case 2 (snoop into the row hold). Q and
    // P share a slice and a row, and H loads that row in the cycle in which
    // P writes it.
    what = "order, row snoop";
    align_tail(what);
    post_at(0, 16'h42, 32'h45, 32'h46);
    for (int i = 1; i <= 3; i++)
      post_at(2 * i, 16'h42, 32'h90 + 32'(i), 32'h91);
    post_at(8, 16'h42, 32'h45, 32'h46);
    for (int i = 5; i <= 6; i++)
      post_at(2 * i, 16'h42, 32'h90 + 32'(i), 32'h91);
    header_at(14, 16'h42, 32'h45, 32'h46);
    header_at(16, 16'h42, 32'h45, 32'h46);
    play(what);
    tme_tb.u_checks.clear_ring(what);

    // Protocol Models, section 8, case 3 (previous winner at the merge)
    what = "order, one post and two headers";
    post_at(0, 16'h43, 32'h45, 32'h46);
    header_at(2, 16'h43, 32'h45, 32'h46);
    header_at(4, 16'h43, 32'h45, 32'h46);
    play(what);
    if (tme_tb.u_traffic.model.live() != 0)
      tme_tb.fail($sformatf("%s: %0d receives left", what, tme_tb.u_traffic.model.live()));

    // Protocol Models, section 8, case 4 (reservation in cycle 8)
    what = "order, post and header twice";
    post_at(0, 16'h44, 32'h45, 32'h46);
    header_at(2, 16'h44, 32'h45, 32'h46);
    post_at(4, 16'h44, 32'h45, 32'h46);
    header_at(6, 16'h44, 32'h45, 32'h46);
    play(what);
    if (tme_tb.u_traffic.model.live() != 0)
      tme_tb.fail($sformatf("%s: %0d receives left", what, tme_tb.u_traffic.model.live()));
  endtask

  // Protocol Models, section 8, case 10 (free count from the oldest
  // snapshot). Two headers stay in flight through eight aliases each while
  // the four oldest slots of a full ring are matched, and posts of their key
  // wait at the pins. A post let in before both resolve would land inside
  // their snapshot.
  task automatic held_in_flight();
    string what;
    what = "order, header held in flight";

    tme_tb.u_checks.clear_ring(what);
    for (int i = 0; i < CAPACITY; i++) begin
      if (i < 4)
        post(16'h4A, 32'h10 + 32'(i), 32'h20);
      else if (i < 12)
        post(16'h4A, 32'h99 ^ {8'(i), 8'(i), 16'h0}, 32'h21);
      else
        post(16'h4B + 16'(i >> 8), 32'(i & 8'hFF), 32'h22);
    end
    wait_posts(what, 8 * CAPACITY);
    tme_tb.u_stimulus.drain(what);
    if (!tme_tb.u_traffic.model.full())
      tme_tb.fail($sformatf("%s: ring not full after the fill", what));

    for (int i = 0; i < 4; i++)
      header(16'h4A, 32'h10 + 32'(i), 32'h20);
    header(16'h4A, 32'h99, 32'h21);
    header(16'h4A, 32'h99, 32'h21);
    for (int i = 0; i < 4; i++)
      post(16'h4A, 32'h99, 32'h21);
    tme_tb.u_stimulus.drain(what);
    expect_reissues(what, '{0, 0, 0, 0, 8, 8});
    tme_tb.u_checks.clear_ring(what);
  endtask

  // Every slot takes a post whose own header is issued two, four or six
  // cycles behind it. The header reads its rows before the post writes
  // them, so only the bypass term of that slot can find the post.
  task automatic bypass_sweep();
    string what;
    int    number;

    for (int depth = 1; depth <= 3; depth++) begin
      what   = $sformatf("order, bypass at every slot, %0d issues apart", 2 * depth);
      number = 0;
      for (int first = 0; first < CAPACITY; first += depth) begin
        for (int i = 0; i < depth; i++) begin
          post_at(4 * first + 2 * i, 16'h2A, 32'(number + i), 32'(depth));
          header_at(4 * first + 2 * depth + 2 * i, 16'h2A, 32'(number + i), 32'(depth));
        end
        number += depth;
      end
      play(what);
      if (tme_tb.u_traffic.model.live() != 0)
        tme_tb.fail($sformatf("%s: %0d receives left", what, tme_tb.u_traffic.model.live()));
    end
  endtask

  // Receive R and a younger post P of the same keys lie four slots apart in
  // one slice. Header H1 takes R while P writes their shared rows, so the
  // rows that H1 writes back must carry P's bit for header H2 to find P.
  // Successive cases move one slice on, and they step through the four row
  // hold entries and both spacings at which P's write lands in H1's hold.
  task automatic held_row_sweep(logic [15:0] ctx, string what);
    int spacing;
    int entry;

    for (int c = 0; c < 32; c++) begin
      spacing = 2 + 2 * ((c / 16) % 2);
      entry   = (c / 4) % 4;
      post(ctx, 32'h200 + 32'(c), 32'h5D);
      for (int i = 0; i < 3; i++)
        post(ctx, 32'h300 + 32'(4 * c + i), 32'h5E);
      tme_tb.u_stimulus.drain(what);

      // issue slot of H1 set by the cycle modulo 8
      while (tme_tb.u_traffic.cycle % 8 != longint'(2 * entry))
        tme_tb.u_traffic.wait_cycles(1);
      post(ctx, 32'h200 + 32'(c), 32'h5D);
      header(ctx, 32'h200 + 32'(c), 32'h5D, spacing);
      header(ctx, 32'h200 + 32'(c), 32'h5D, 20);
      tme_tb.u_stimulus.drain(what);
    end
    tme_tb.u_checks.clear_ring(what);
  endtask

  task automatic order();
    int slot;

    tme_tb.u_traffic.ready_high();

    // post then header on an empty ring, same cycle up to ten apart
    for (int spacing = 0; spacing <= 10; spacing++)
      spaced_pair(16'h30, 32'h40 + 32'(spacing), 32'h50, 32'h40 + 32'(spacing), spacing,
                  "order, post then header");

    // header then post: the younger post is not matched
    for (int spacing = 1; spacing <= 4; spacing++) begin
      header(16'h31, 32'(spacing), 32'h50);
      post(16'h31, 32'(spacing), 32'h50, spacing);
      tme_tb.u_stimulus.drain("order, header then post");
    end
    tme_tb.u_checks.clear_ring("order, header then post");

    // an older and a younger receive on one row
    for (int spacing = 2; spacing <= 10; spacing++) begin
      post(16'h32, 32'(spacing), 32'h51);
      tme_tb.u_stimulus.drain("order, older receive");
      post(16'h32, 32'(spacing), 32'h51);
      header(16'h32, 32'(spacing), 32'h51, spacing);
      header(16'h32, 32'(spacing), 32'h51, 20);
      tme_tb.u_stimulus.drain("order, younger receive");
    end
    held_row_sweep(16'h3C, "order, held rows in the lower half");

    // aliasing post on the header's row
    for (int spacing = 2; spacing <= 10; spacing++)
      spaced_pair(16'h33, 32'h0101 ^ (32'h60 + 32'(spacing)), 32'h52, 32'h60 + 32'(spacing), spacing,
                  "order, alias on one row");
    tme_tb.u_checks.clear_ring("order, alias on one row");

    // after a drain, and across the wrap of the slot numbers
    for (int i = 0; i < 37; i++)
      post(16'h34, 32'(i), 32'h53);
    tme_tb.u_checks.clear_ring("order, drain");
    for (int spacing = 0; spacing <= 2; spacing++)
      spaced_pair(16'h35, 32'(spacing), 32'h54, 32'(spacing), spacing, "order, after a drain");
    tail_slot("order, toward the upper half", slot);
    turn_over(16'h3D, 520 - slot, "order, toward the upper half");
    held_row_sweep(16'h3E, "order, held rows in the upper half");
    tail_slot("order, toward the wrap", slot);
    turn_over(16'h36, CAPACITY - 3 - slot, "order, toward the wrap");
    for (int spacing = 0; spacing <= 5; spacing++)
      spaced_pair(16'h37, 32'(spacing), 32'h56, 32'(spacing), spacing, "order, across the wrap");

    // alias with a younger header two cycles behind
    for (int spacing = 1; spacing <= 4; spacing++) begin
      squash_case(16'h38, spacing, 1'b1);
      squash_case(16'h39, spacing, 1'b0);
    end

    // protocol model cases
    tme_tb.u_checks.clear_ring("order, before the model cases");
    order_model_cases();
    held_in_flight();
    bypass_sweep();

    // scattered candidates of one key
    tme_tb.u_checks.clear_ring("order, before mixed keys");
    mixed_keys(1000, 3, 34, "order, three keys");
    mixed_keys(1000, 2, 30, "order, two keys");

    tme_tb.note($sformatf("order: %0d of %0d spacings accepted as offered", spacings_met,
                          spacings_tried));
    tme_tb.u_checks.clear_ring("order");
    tme_tb.u_checks.compare_registers("order");
  endtask

  // ==========================================================================
  // Long-lived receive
  // ==========================================================================

  // Receive R stays posted while 1,023 others come and go. Up to 1,024
  // receives may be outstanding, so one more post must then be accepted.
  task automatic long_lived();
    int posts_before;

    tme_tb.u_traffic.ready_high();
    post(16'h5A, 32'hAA, 32'hBB);
    tme_tb.u_stimulus.drain("long_lived, R");

    turn_over(16'h60, CAPACITY - 1, "long_lived, turn-over");
    if (tme_tb.u_traffic.model.live() != 1)
      tme_tb.fail($sformatf("long_lived: %0d receives live, expected only R",
                            tme_tb.u_traffic.model.live()));

    posts_before = tme_tb.u_traffic.posts_accepted;
    post(16'h5B, 32'hCC, 32'hDD);
    tme_tb.u_traffic.wait_cycles(2000);
    if (tme_tb.u_traffic.posts_accepted == posts_before)
      tme_tb.fail("long_lived: post refused with one receive outstanding, although 1,024 may be");

    header(16'h5A, 32'hAA, 32'hBB);
    tme_tb.u_stimulus.drain("long_lived, R matched");
    header(16'h5B, 32'hCC, 32'hDD);
    tme_tb.u_stimulus.drain("long_lived, last");
  endtask

endmodule
