// ============================================================================
// tme_tb_compaction_tests.sv
// Slot compaction cases and fill orders
// ============================================================================

module tme_tb_compaction_tests;

  import tme_pkg::*;
  import tme_ref_pkg::*;

  // Keys of K and of its hash aliases C. XOR with a pair of equal bytes
  // leaves every bucket of the default keys unchanged.
  localparam logic [15:0] K_CTX = 16'h00A0;
  localparam logic [31:0] K_SRC = 32'h0000_0031;
  localparam logic [31:0] K_TAG = 32'h0000_0041;

  localparam int          PAIRS = 500;

  tme_random   random;
  longint      seed;
  logic [31:0] next_handle;
  logic [15:0] next_msg;
  string       label;
  int          longest_wait;
  int          longest_fill_wait;
  int          longest_latency;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random            = new(64'(seed) ^ 64'h434F_4D50_0000_0000);
    next_handle       = 32'hC000_0000;
    next_msg          = 16'h8000;
    longest_wait      = 0;
    longest_fill_wait = 0;
    longest_latency   = 0;
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // Every post of this run has its own handle, so a result names its
  // receive whatever slot it holds.
  function automatic logic [31:0] post(logic [15:0] ctx, logic [31:0] src, logic [31:0] tag,
                                       int delay = 0, bit any_src = 1'b0, bit any_tag = 1'b0);
    next_handle++;
    tme_tb.u_stimulus.push_post(post_word(ctx, src, tag, next_handle, any_src, any_tag), delay);
    return next_handle;
  endfunction

  function automatic logic [15:0] header(logic [15:0] ctx, logic [31:0] src, logic [31:0] tag,
                                         int delay = 0);
    next_msg++;
    tme_tb.u_stimulus.push_header(header_word(ctx, src, tag, next_msg), delay);
    return next_msg;
  endfunction

  function automatic void step(string name);
    label                       = name;
    tme_tb.u_traffic.step_label = {name, ": "};
    tme_tb.note(name);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      tme_tb.fail({label, ": ", text});
  endfunction

  // Keys of fill position n: distinct buckets for n below 2,048
  function automatic void fill_keys(int n, output logic [15:0] ctx, output logic [31:0] src,
                                    output logic [31:0] tag);
    ctx = 16'h0080 + 16'((n >> 8) & 7);
    src = 32'(n & 255);
    tag = 32'h0000_0014;
  endfunction

  function automatic logic [31:0] fill_post(int n, int delay = 0);
    logic [15:0] ctx;
    logic [31:0] src;
    logic [31:0] tag;
    fill_keys(n, ctx, src, tag);
    return post(ctx, src, tag, delay);
  endfunction

  function automatic logic [15:0] fill_header(int n, int delay = 0);
    logic [15:0] ctx;
    logic [31:0] src;
    logic [31:0] tag;
    fill_keys(n, ctx, src, tag);
    return header(ctx, src, tag, delay);
  endfunction

  // Header with the keys of the live receive in slot, which the model must
  // know.
  function automatic logic [15:0] match_slot(int slot, int delay = 0);
    int       index;
    receive_t entry;
    index = tme_tb.u_traffic.model.receive_at(slot);
    if (index < 0) begin
      tme_tb.fail($sformatf("%s: no known receive in slot %0d", label, slot));
      return header(16'hFFFF, 32'hFFFF, 32'hFFFF, delay);
    end
    entry = tme_tb.u_traffic.model.ring[index];
    return header(entry.ctx, entry.any_src ? 32'h7777 : entry.src,
                  entry.any_tag ? 32'h7777 : entry.tag, delay);
  endfunction

  function automatic logic [15:0] match_handle(logic [31:0] handle, int delay = 0);
    foreach (tme_tb.u_traffic.model.ring[i])
      if (tme_tb.u_traffic.model.ring[i].handle == handle)
        return header(tme_tb.u_traffic.model.ring[i].ctx, tme_tb.u_traffic.model.ring[i].src,
                      tme_tb.u_traffic.model.ring[i].tag, delay);
    tme_tb.fail($sformatf("%s: no live receive with handle %08h", label, handle));
    return header(16'hFFFF, 32'hFFFF, 32'hFFFF, delay);
  endfunction

  task automatic wait_posts(int limit);
    int waited;
    waited = 0;
    while (!tme_tb.u_traffic.posts_idle() && waited < limit) begin
      tme_tb.u_traffic.wait_cycles(1);
      waited++;
    end
    check(tme_tb.u_traffic.posts_idle(), $sformatf("posts not accepted after %0d cycles", limit));
  endtask

  task automatic drain(int limit = 40000);
    tme_tb.u_stimulus.drain(label, limit);
  endtask

  // A match reset, so that the next post takes slot 0
  task automatic fresh();
    tme_tb.u_traffic.ready_high();
    tme_tb.u_stimulus.drain(label);
    tme_tb.pulse_match_reset();
    tme_tb.u_stimulus.wait_ready(label);
  endtask

  // Posts fill positions first to last, then the ring is full.
  task automatic fill(int first = 0, int last = CAPACITY - 1);
    logic [31:0] ignored;
    for (int n = first; n <= last; n++)
      ignored = fill_post(n);
    wait_posts(8 * (last - first + 1) + 100);
    drain();
  endtask

  // The result of message msg, as taken at the pins
  function automatic logic [RESULT_W-1:0] result_of(logic [15:0] msg);
    for (int i = tme_tb.u_traffic.result_log.size() - 1; i >= 0; i--)
      if (tme_tb.u_traffic.result_log[i][RES_MSG_LSB +: 16] == msg)
        return tme_tb.u_traffic.result_log[i];
    tme_tb.fail($sformatf("%s: no result for message %04h", label, msg));
    return '0;
  endfunction

  function automatic longint result_cycle_of(logic [15:0] msg);
    for (int i = tme_tb.u_traffic.result_log.size() - 1; i >= 0; i--)
      if (tme_tb.u_traffic.result_log[i][RES_MSG_LSB +: 16] == msg)
        return tme_tb.u_traffic.result_cycle_log[i];
    return -1;
  endfunction

  function automatic int latency_of(logic [15:0] msg);
    for (int i = tme_tb.u_traffic.result_log.size() - 1; i >= 0; i--)
      if (tme_tb.u_traffic.result_log[i][RES_MSG_LSB +: 16] == msg)
        return tme_tb.u_traffic.latency_log[i];
    return -1;
  endfunction

  function automatic void expect_result(logic [15:0] msg, bit match, logic [31:0] handle,
                                        int slot, int reissues, string what);
    logic [RESULT_W-1:0] word;
    word = result_of(msg);
    if (word[RES_STATUS_LSB +: 3] != (match ? STATUS_MATCH : STATUS_NO_MATCH)
        || (match && word[RES_HANDLE_LSB +: 32] != handle)
        || (match && slot >= 0 && int'(word[RES_SLOT_LSB +: RES_SLOT_W]) != slot)
        || (reissues >= 0 && int'(word[RES_REISSUE_LSB +: 4]) != reissues))
      tme_tb.fail($sformatf("%s: %s: %s, expected %s handle %08h slot %0d reissues %0d", label,
                            what, result_text(word), match ? "match" : "no match", handle, slot,
                            reissues));
  endfunction

  // Last post wait, which the traffic agent has held to W
  function automatic post_wait_t last_wait();
    post_wait_t empty_wait;
    if (tme_tb.u_traffic.post_wait_log.size() == 0) begin
      tme_tb.fail($sformatf("%s: no post waited for a slot", label));
      empty_wait.cycles = 0;
      return empty_wait;
    end
    return tme_tb.u_traffic.post_wait_log[$];
  endfunction

  function automatic void note_wait(string what);
    post_wait_t  wait_record;
    compaction_t outcome;
    wait_record = last_wait();
    outcome     = tme_tb.u_traffic.compaction_log[$];
    if (wait_record.cycles > longest_wait)
      longest_wait = wait_record.cycles;
    tme_tb.note($sformatf("%s: %s waited %0d cycles (W %0d), %s", label, what, wait_record.cycles,
                          wait_record.bound,
                          outcome.valid ? $sformatf("model followed %0d tail steps and %0d moves",
                                                    outcome.tail_steps, outcome.moves)
                                        : {"model lost the slots: ", outcome.reason}));
  endfunction

  // The model must have followed the last window exactly as planned.
  function automatic void expect_followed(int tail_steps, int moves);
    compaction_t outcome;
    outcome = tme_tb.u_traffic.compaction_log[$];
    check(outcome.valid && outcome.tail_steps == tail_steps && outcome.moves == moves,
          $sformatf("compaction expected as %0d tail steps and %0d moves, model %s", tail_steps,
                    moves, outcome.valid ? $sformatf("%0d and %0d", outcome.tail_steps,
                                                     outcome.moves)
                                         : {"lost: ", outcome.reason}));
  endfunction

  // Headers accepted while a post waited give their result within 25 cycles,
  // 14 more for each header ahead and 10 more for each reissue ahead or of
  // their own.
  function automatic void check_latencies(int first);
    int latency;
    int bound;
    for (int i = first; i < tme_tb.u_traffic.latency_log.size(); i++) begin
      if (!tme_tb.u_traffic.header_waiting_log[i])
        continue;
      latency = tme_tb.u_traffic.latency_log[i];
      bound   = 25 + 14 * tme_tb.u_traffic.header_ahead_log[i]
              + 10 * (tme_tb.u_traffic.header_ahead_alias_log[i] + tme_tb.u_traffic.alias_log[i]);
      if (latency > longest_latency)
        longest_latency = latency;
      if (latency > bound)
        tme_tb.fail($sformatf("%s: header %0d took %0d cycles while a post waited, over %0d (q %0d)",
                              label, i, latency, bound, tme_tb.u_traffic.header_ahead_log[i]));
    end
  endfunction

  // ==========================================================================
  // Case 14: tail step
  // ==========================================================================

  task automatic tail_step(output logic [31:0] taken);
    longint freed_at;
    int     posts_before;

    step("compaction, tail step");
    fresh();
    fill_with_aliases();
    check(tme_tb.u_traffic.model.full(), "ring not full after 1,024 posts");

    posts_before = tme_tb.u_traffic.posts_accepted;
    taken = post(16'h00B1, 32'h14, 32'h14);
    tme_tb.u_traffic.wait_cycles(60);
    check(tme_tb.u_traffic.posts_accepted == posts_before, "post taken on a full ring");

    void'(match_slot(CAPACITY - 1));
    tme_tb.u_stimulus.drain_headers(label);
    freed_at = tme_tb.u_traffic.last_header_cycle;
    wait_posts(400);
    check(tme_tb.u_traffic.last_post_cycle - freed_at <= 172,
          $sformatf("post taken %0d cycles after the header, over 172",
                    tme_tb.u_traffic.last_post_cycle - freed_at));
    drain();
    note_wait("post");
    expect_followed(1, 0);
  endtask

  // ==========================================================================
  // Cases 15 and 16: headers held during a move, move after headers in
  // flight
  // ==========================================================================

  // Fill with three posts C of K at positions 5, 9 and 13.
  task automatic fill_with_aliases();
    logic [31:0] ignored;
    for (int n = 0; n < CAPACITY; n++)
      if (n == 5 || n == 9 || n == 13)
        ignored = post(K_CTX, K_SRC ^ {8'(n), 8'(n), 16'h0}, K_TAG);
      else
        ignored = fill_post(n);
    wait_posts(8 * CAPACITY + 100);
    drain();
  endtask

  // Header acceptances in the cycles before the post was taken. While the
  // move is in flight, only the header let through after its issue frees a
  // header place, so at most one more header can be accepted then.
  function automatic int accepted_before(longint taken_at, int span);
    int count;
    count = 0;
    foreach (tme_tb.u_traffic.header_accept_log[i])
      if (tme_tb.u_traffic.header_accept_log[i] < taken_at
          && tme_tb.u_traffic.header_accept_log[i] >= taken_at - span)
        count++;
    return count;
  endfunction

  task automatic held_during_move(logic [31:0] oldest_taken);
    logic [31:0] moved;
    logic [31:0] taken;
    logic [15:0] msg;
    logic [15:0] k_msgs[$];
    longint      freed_at;
    int          during;

    // the ring of case 14, full, with its head at slot 0
    step("compaction, headers held during a move");
    moved = tme_tb.u_traffic.model.ring[0].handle;
    void'(match_slot(1));
    tme_tb.u_stimulus.drain_headers(label);
    freed_at = tme_tb.u_traffic.last_header_cycle;

    tme_tb.u_traffic.header_accept_log.delete();
    tme_tb.u_traffic.log_accepts = 1'b1;
    taken = post(16'h00B2, 32'h15, 32'h15);
    for (int i = 0; i < 6; i++)
      k_msgs.push_back(header(K_CTX, K_SRC, K_TAG));
    wait_posts(400 + 60 * 6);
    drain();
    tme_tb.u_traffic.log_accepts = 1'b0;
    note_wait("post");
    expect_followed(0, 1);
    during = accepted_before(tme_tb.u_traffic.last_post_cycle, 9);
    check(during <= 1, $sformatf("%0d headers accepted in the 9 cycles before the post", during));
    foreach (k_msgs[i])
      expect_result(k_msgs[i], 1'b0, '0, -1, 3, "header K");

    // moved receive in slot 1, the post in slot 0, the post of case 14 in
    // slot 1,023
    msg = match_handle(moved);
    drain();
    expect_result(msg, 1'b1, moved, 1, -1, "moved receive");
    msg = match_handle(taken);
    drain();
    expect_result(msg, 1'b1, taken, 0, -1, "post taken after the move");
    step("compaction, tail step");
    msg = match_handle(oldest_taken);
    drain();
    expect_result(msg, 1'b1, oldest_taken, CAPACITY - 1, -1, "post taken by the tail step");
  endtask

  // The case above with the head in the middle of the ring, at slot 765. The
  // match of slot 766 is the last release before the move, so the move's
  // allocation of its target meets that release's slot. The receive must stay
  // posted in slot 766 once the head has passed its old slot.
  task automatic move_into_released_slot();
    logic [31:0] moved;
    logic [31:0] taken;
    logic [15:0] msg;

    step("compaction, move into the slot of the last release");
    fresh();
    tme_tb.u_scan.tail_to(765);
    fill();
    moved = tme_tb.u_traffic.model.ring[0].handle;
    void'(match_slot(766));
    tme_tb.u_stimulus.drain_headers(label);

    taken = post(16'h00B2, 32'h17, 32'h15);
    wait_posts(400);
    drain();
    note_wait("post");
    expect_followed(0, 1);

    msg = match_handle(moved);
    drain();
    expect_result(msg, 1'b1, moved, 766, -1, "moved receive");
    msg = match_handle(taken);
    drain();
    expect_result(msg, 1'b1, taken, 765, -1, "post taken after the move");
  endtask

  task automatic move_after_headers();
    logic [31:0] moved;
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] k_msgs[2];

    step("compaction, move after headers in flight");
    fresh();
    fill_with_aliases();
    moved = tme_tb.u_traffic.model.ring[0].handle;
    void'(match_slot(1));
    tme_tb.u_stimulus.drain_headers(label);

    // two headers K alias the three posts C while the post is offered
    k_msgs[0] = header(K_CTX, K_SRC, K_TAG);
    k_msgs[1] = header(K_CTX, K_SRC, K_TAG);
    void'(post(16'h00B3, 32'h16, 32'h16, 6));
    wait_posts(600);
    drain();
    note_wait("post");
    expect_followed(0, 1);
    foreach (k_msgs[i])
      expect_result(k_msgs[i], 1'b0, '0, -1, 3, "header K in flight");

    first  = match_handle(moved);
    drain();
    second = header(16'h0080, 32'h0, 32'h14);
    drain();
    expect_result(first, 1'b1, moved, 1, 0, "moved receive");
    expect_result(second, 1'b0, '0, -1, 0, "moved receive matched again");
    held_headers();
  endtask

  // Headers of other buckets, each resolved in one pass, are offered back to
  // back while a move makes room for a post, so that their results come
  // every two cycles but for the issue slots that the move takes and holds.
  // From the move's issue to its release only the header in the slot right
  // after the issue may go, so the results must show a gap of at least eight
  // cycles (three empty issue slots after the one let through) before the
  // post is taken. A second header let through would close it to six.
  task automatic held_headers();
    logic [15:0] first_msg;
    logic [15:0] msg;
    longint      taken_at;
    longint      offset;
    longint      last;
    longint      widest;
    string       nearby;

    step("compaction, headers held during a move");
    void'(fill_post(1140));
    wait_posts(400);
    drain();
    void'(match_handle(tme_tb.u_traffic.model.ring[1].handle));
    tme_tb.u_stimulus.drain_headers(label);
    void'(fill_post(1141));
    first_msg = next_msg + 1;
    for (int i = 0; i < 24; i++)
      void'(header(16'h00B4, 32'h60 + 32'(i), 32'h61));
    wait_posts(400);
    taken_at = tme_tb.u_traffic.last_post_cycle;
    drain();
    note_wait("post with headers of other buckets");
    expect_followed(0, 1);
    widest = 0;
    last   = -1000;
    nearby = "";
    foreach (tme_tb.u_traffic.result_cycle_log[i]) begin
      offset = tme_tb.u_traffic.result_cycle_log[i] - taken_at;
      msg    = tme_tb.u_traffic.result_log[i][RES_MSG_LSB +: 16];
      if (offset < -40 || offset > 2 || msg - first_msg >= 16'd24)
        continue;
      if (last > -1000 && offset - last > widest)
        widest = offset - last;
      last   = offset;
      nearby = {nearby, $sformatf(" %0d", offset)};
    end
    tme_tb.note($sformatf("%s: results at%s cycles from the post", label, nearby));
    check(widest >= 8, $sformatf("headers issued while the move was in flight: widest gap %0d cycles",
                                 widest));
  endtask

  // ==========================================================================
  // Cases 18 and 17: source valid bit cleared, source row cleared
  // ==========================================================================

  // The receive M at the head moves into the slot just freed after it, and
  // two headers with M's keys are offered while the move is held, so that the
  // first is let through right after the move's issue and reads the source's
  // rows before its write. Post N has M's tag and context buckets but not
  // its source bucket, and it takes the slot that M left once the tail wraps.
  task automatic source_cleared();
    logic [31:0] moved;
    logic [31:0] newer;
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] msg;
    int          head;
    int          delays[8] = '{2, 4, 6, 8, 10, 12, 14, 16};

    step("compaction, source valid bit cleared");
    fresh();
    void'(post(16'h00A4, 32'h55, 32'h66));
    fill(1);
    moved = tme_tb.u_traffic.model.ring[0].handle;
    void'(match_slot(1));
    tme_tb.u_stimulus.drain_headers(label);

    newer  = post(16'h00A4, 32'h56, 32'h66);
    first  = header(16'h00A4, 32'h55, 32'h66, 6);
    second = header(16'h00A4, 32'h55, 32'h66);
    wait_posts(400);
    drain();
    note_wait("post N");
    expect_result(first, 1'b1, moved, 1, 0, "first header on the moved receive");
    expect_result(second, 1'b0, '0, -1, 0, "second header on the moved receive");

    // the same hazard with the headers offered later, each time on a new
    // move from the head into the slot freed after it, which the freeing
    // header's result gives. A post first fills the ring again, since the
    // head has passed the slot of the last receive matched.
    foreach (delays[d]) begin
      void'(fill_post(1110 + d));
      wait_posts(400);
      drain();
      moved = tme_tb.u_traffic.model.ring[0].handle;
      msg   = match_handle(tme_tb.u_traffic.model.ring[1].handle);
      tme_tb.u_stimulus.drain_headers(label);
      head  = int'(result_of(msg)[RES_SLOT_LSB +: RES_SLOT_W]);
      void'(fill_post(1100 + d));
      first  = match_handle(moved, delays[d]);
      second = match_handle(moved);
      wait_posts(400);
      drain();
      note_wait($sformatf("post with headers %0d cycles behind", delays[d]));
      expect_result(first, 1'b1, moved, head, 0, "first header");
      expect_result(second, 1'b0, '0, -1, 0, "second header");
    end

    // N still in slot 0, where M's rows must have been cleared
    step("compaction, source row cleared");
    msg = match_handle(newer);
    drain();
    expect_result(msg, 1'b1, newer, 0, 0, "header on the new receive in slot 0");
    msg = header(16'h00A4, 32'h55, 32'h66);
    drain();
    expect_result(msg, 1'b0, '0, -1, 0, "header on the moved receive's keys");
  endtask

  // ==========================================================================
  // Case 19: held move after a tail burst
  // ==========================================================================

  // X, a post C of K, sits in slot 1,019 with the free run 1,020 to 1,021
  // after it, so the scan, which reaches the last group of sixteen slots
  // about 64 cycles after the post begins to wait, holds the move of X into
  // slot 1,021. Header Y has K's buckets and matches nothing, so it stays in
  // flight through a reissue on each of the nine posts C and keeps the move
  // waiting. Slots 1,022 and 1,023 are then freed, and the tail steps back
  // over the move's target while headers K wait and posts queue behind them.
  // A move of X from that scan would place it behind the younger post C with
  // X's keys. Y is offered at several points of the scan, since the bench
  // cannot see when the move is held. A variant in which the move issues
  // first starts a chain of 1,020 moves, and it is cut short by a match reset.
  task automatic tail_burst();
    logic [31:0] older;
    logic [31:0] younger;
    logic [31:0] others[$];
    logic [31:0] ignored;
    logic [15:0] msg;
    int          offsets[4] = '{48, 56, 64, 72};
    int          waited;

    foreach (offsets[v]) begin
      step("compaction, held move after a tail burst");
      fresh();
      others.delete();
      for (int n = 0; n < CAPACITY; n++) begin
        if (n < 8)
          ignored = post(K_CTX, K_SRC, K_TAG);
        else if (n < 16)
          ignored = post(K_CTX, K_SRC ^ {8'(n), 8'(n), 16'h0}, K_TAG);
        else if (n == 1019)
          older = post(K_CTX, K_SRC ^ 32'h0101, K_TAG);
        else
          ignored = fill_post(n);
      end
      wait_posts(8 * CAPACITY + 100);
      drain();
      void'(match_slot(1020));
      void'(match_slot(1021));
      tme_tb.u_stimulus.drain_headers(label);

      void'(post(16'h00B5, 32'h19, 32'h19));
      void'(header(K_CTX, K_SRC ^ 32'h0202, K_TAG, offsets[v]));
      void'(match_slot(1022, 8));
      void'(match_slot(1023));
      for (int i = 0; i < 4; i++)
        void'(header(K_CTX, K_SRC, K_TAG));
      younger = post(K_CTX, K_SRC ^ 32'h0101, K_TAG, offsets[v] + 12);
      for (int i = 0; i < 3; i++)
        others.push_back(post(16'h00B5, 32'h20 + 32'(i), 32'h19));

      waited = 0;
      while (!tme_tb.u_traffic.posts_idle() && waited < 1000) begin
        tme_tb.u_traffic.wait_cycles(1);
        waited++;
      end
      if (!tme_tb.u_traffic.posts_idle()) begin
        tme_tb.note($sformatf("%s: Y %0d cycles behind the post, the move issued first and a chain began",
                              label, offsets[v]));
        tme_tb.pulse_match_reset();
        tme_tb.u_stimulus.wait_ready(label);
        continue;
      end
      tme_tb.u_stimulus.drain_headers(label);
      note_wait($sformatf("last post of the burst, Y %0d cycles behind the post", offsets[v]));

      // X is older than the post C with its keys
      msg = header(K_CTX, K_SRC ^ 32'h0101, K_TAG);
      drain();
      expect_result(msg, 1'b1, older, -1, -1, "header with X's keys");
      msg = header(K_CTX, K_SRC ^ 32'h0101, K_TAG);
      drain();
      expect_result(msg, 1'b1, younger, -1, -1, "second header with X's keys");
    end
  endtask

  // The scan holds the move of X from slot 1,021 into 1,022, and header Y
  // of K's buckets, which matches nothing, keeps it waiting through twelve
  // reissues. The header on slot 1,023, of other buckets, is let through
  // meanwhile, and Y's aliases replay it into the slot right after Y's last
  // pass, so that it frees slot 1,023 between the move's checks and its
  // issue. The tail then steps back twice, over the move's target, while
  // three headers K hold the posts behind them, and the post with X's keys
  // takes slot 1,022. A held move kept through the steps would be issued
  // over it.
  task automatic checked_move_burst();
    logic [31:0] older;
    logic [31:0] younger;
    logic [31:0] ignored;
    logic [15:0] long_msg;
    logic [15:0] freeing;
    logic [15:0] msg;
    longint      spacing;

    step("compaction, held move after a tail burst");
    fresh();
    for (int n = 0; n < CAPACITY; n++) begin
      if (n >= 1 && n <= 3)
        ignored = post(K_CTX, K_SRC, K_TAG);
      else if (n >= 500 && n < 508)
        ignored = post(K_CTX, K_SRC ^ {8'(n), 8'(n), 16'h0}, K_TAG);
      else if (n == 1021)
        older = post(K_CTX, K_SRC ^ 32'h0101, K_TAG);
      else
        ignored = fill_post(n);
    end
    wait_posts(8 * CAPACITY + 100);
    drain();
    void'(fill_header(1022));
    tme_tb.u_stimulus.drain_headers(label);

    younger  = post(K_CTX, K_SRC ^ 32'h0101, K_TAG);
    ignored  = post(16'h00B5, 32'h30, 32'h19);
    ignored  = post(16'h00B5, 32'h31, 32'h19);
    long_msg = header(K_CTX, K_SRC ^ 32'h0202, K_TAG, 4);
    freeing  = fill_header(CAPACITY - 1, 78);
    for (int i = 0; i < 3; i++)
      void'(header(K_CTX, K_SRC, K_TAG));
    wait_posts(1000);
    drain();
    note_wait("last post of the burst after the move's checks");
    spacing = result_cycle_of(freeing) - result_cycle_of(long_msg);
    check(spacing == 2, $sformatf("header on slot 1,023 answered %0d cycles after Y, not in the next issue slot",
                                  spacing));

    msg = header(K_CTX, K_SRC ^ 32'h0101, K_TAG);
    drain();
    expect_result(msg, 1'b1, older, 1021, -1, "header with X's keys");
    msg = header(K_CTX, K_SRC ^ 32'h0101, K_TAG);
    drain();
    expect_result(msg, 1'b1, younger, 1022, -1, "second header with X's keys");
  endtask

  // ==========================================================================
  // Commit in the move's cycle 5
  // ==========================================================================

  // Receive X moves from the head slot 3v into slot 3v + 1, and a younger
  // receive with X's keys waits in slot 3v + 2. Header Z aliases the posts C
  // in slots 900 and 901, so the held move waits for its two reissues, and
  // header E of other buckets, let through meanwhile, matches slot 3v + 512
  // in X's slice. Its delay steps E's issue from ten to four cycles ahead of
  // the move. Six cycles ahead, E's commit and the source's clear fall in
  // the move's cycles 5 and 6, where a clear in cycle 5 would need the valid
  // bitmap's one clear port twice.
  task automatic commit_meets_clear();
    logic [31:0] moved[4];
    logic [31:0] younger[4];
    logic [31:0] other[4];
    logic [31:0] ignored;
    logic [15:0] passed;
    logic [15:0] first;
    logic [15:0] second;
    longint      ahead;
    longint      behind;
    int          head;
    int          delays[4] = '{17, 19, 21, 23};
    bit          met;

    step("compaction, commit in the move's cycle 5");
    fresh();
    for (int n = 0; n < CAPACITY; n++) begin
      if (n < 12 && n % 3 == 0)
        moved[n / 3] = post(16'h00A4, 32'h55 + 32'(n), 32'h66);
      else if (n < 12 && n % 3 == 2)
        younger[n / 3] = post(16'h00A4, 32'h55 + 32'(n - 2), 32'h66);
      else if (n >= 512 && n < 524 && (n - 512) % 3 == 0)
        other[(n - 512) / 3] = fill_post(n);
      else if (n == 900 || n == 901)
        ignored = post(K_CTX, K_SRC ^ {8'(n), 8'(n), 16'h0}, K_TAG);
      else
        ignored = fill_post(n);
    end
    wait_posts(8 * CAPACITY + 100);
    drain();

    met = 1'b0;
    foreach (delays[v]) begin
      head = 3 * v;
      void'(fill_header(head + 1));
      tme_tb.u_stimulus.drain_headers(label);

      void'(header(K_CTX, K_SRC, K_TAG));
      void'(post(16'h00BC, 32'h26 + 32'(v), 32'h26, 2));
      passed = fill_header(head + 512, delays[v]);
      first  = header(16'h00A4, 32'h55 + 32'(head), 32'h66);
      second = header(16'h00A4, 32'h55 + 32'(head), 32'h66);
      wait_posts(400);
      drain();
      note_wait($sformatf("post with E delayed %0d cycles", delays[v]));

      // The first header on X goes in the issue slot right after the move
      // and the second after the release, eight cycles later, so E's result
      // eight cycles before the first means that E was issued six cycles
      // ahead of the move.
      ahead  = result_cycle_of(first) - result_cycle_of(passed);
      behind = result_cycle_of(second) - result_cycle_of(first);
      tme_tb.note($sformatf("%s: results of E and of the second header on X %0d and %0d cycles from the first",
                            label, -ahead, behind));
      if (ahead == 8 && behind == 8)
        met = 1'b1;
      expect_result(passed, 1'b1, other[v], head + 512, 0, "header E");
      expect_result(first, 1'b1, moved[v], head + 1, 0, "first header on X");
      expect_result(second, 1'b1, younger[v], head + 2, 0, "second header on X");

      // refill the slots that the two headers on X freed
      void'(fill_post(1200 + 2 * v));
      void'(fill_post(1201 + 2 * v));
      wait_posts(100);
      drain();
    end
    check(met, "no header E was issued six cycles ahead of its move");
  endtask

  // ==========================================================================
  // Cases 20, 22 and 23: header during a scan, match in a chain, longest
  // chain
  // ==========================================================================

  task automatic during_scan();
    logic [15:0] msg;
    logic [31:0] handle;
    int          first;
    post_wait_t  wait_record;

    step("compaction, header during a scan");
    fresh();
    fill();
    void'(post(16'h00B6, 32'h20, 32'h20));
    tme_tb.u_traffic.wait_cycles(20);
    first  = tme_tb.u_traffic.latency_log.size();
    handle = tme_tb.u_traffic.model.ring[500].handle;
    msg    = match_slot(500);
    tme_tb.u_stimulus.drain_headers(label);
    expect_result(msg, 1'b1, handle, 500, 0, "header during the scan");
    check(tme_tb.u_traffic.latency_log[first] <= 25,
          $sformatf("header answered after %0d cycles", tme_tb.u_traffic.latency_log[first]));
    wait_posts(172 + 14 * 500 + 200);
    drain();
    note_wait("post");
    expect_followed(0, 500);
    wait_record = last_wait();
    check(wait_record.cycles <= tme_tb.u_traffic.wait_bound(500),
          $sformatf("post waited %0d cycles, over %0d", wait_record.cycles,
                    tme_tb.u_traffic.wait_bound(500)));
  endtask

  // Receives 0 to 599 lie ahead of the free slot 600. While the post waits,
  // every other receive below 600 is matched, youngest first, by headers that
  // are let through one after each move, so the chain passes over them; a
  // header of other buckets follows each one.
  task automatic match_in_chain();
    post_wait_t wait_record;
    int         bound;

    step("compaction, match in a chain");
    fresh();
    fill();
    void'(match_slot(600));
    tme_tb.u_stimulus.drain_headers(label);
    void'(post(16'h00B7, 32'h22, 32'h22));
    tme_tb.u_traffic.wait_cycles(4);
    for (int slot = 598; slot >= 0; slot -= 2) begin
      void'(match_slot(slot));
      void'(header(16'h00B7, 32'h23, 32'h23));
    end
    wait_posts(172 + 14 * 600 + 400);
    drain();
    note_wait("post");
    wait_record = last_wait();
    bound       = tme_tb.u_traffic.wait_bound(600) + 10 * wait_record.reissues;
    check(wait_record.cycles <= bound,
          $sformatf("post waited %0d cycles, over %0d, so a scan ran inside the chain",
                    wait_record.cycles, bound));
  endtask

  task automatic longest_chain();
    post_wait_t  wait_record;
    logic [31:0] taken;
    logic [31:0] first;
    logic [31:0] last;
    logic [15:0] msg;

    step("compaction, longest chain");
    fresh();
    fill();
    first = tme_tb.u_traffic.model.ring[0].handle;
    last  = tme_tb.u_traffic.model.ring[1021].handle;
    void'(match_slot(1022));
    drain();
    taken = post(16'h00B8, 32'h23, 32'h23);
    wait_posts(14_480 + 200);
    drain();
    note_wait("post");
    expect_followed(0, 1022);
    wait_record = last_wait();
    check(wait_record.cycles <= tme_tb.u_traffic.wait_bound(1022),
          $sformatf("post waited %0d cycles, over %0d", wait_record.cycles,
                    tme_tb.u_traffic.wait_bound(1022)));
    tme_tb.figure("post_wait_cycles_longest_chain", $sformatf("%0d", wait_record.cycles));

    // every receive ahead moved up by one, and the post took slot 0
    msg = match_handle(first);
    drain();
    expect_result(msg, 1'b1, first, 1, -1, "receive posted into slot 0");
    msg = match_handle(last);
    drain();
    expect_result(msg, 1'b1, last, 1022, -1, "receive posted into slot 1,021");
    msg = match_handle(taken);
    drain();
    expect_result(msg, 1'b1, taken, 0, -1, "post after the chain");
  endtask

  // ==========================================================================
  // Case 21: latency while a post waits
  // ==========================================================================

  // The first receives of the ring are aliases of K in contexts 0xC0 to
  // 0xCB. The one in context 0xC0 stays at the head and moves up by one slot
  // each time the receive after it is matched, so a header K of context
  // 0xC0 can hit the source of every move and reissues once on it. Headers
  // of context 0xB9 have other buckets.
  task automatic latency_while_waiting();
    logic [31:0] ignored;
    logic [15:0] other;
    int          first;
    int          head;
    int          q;
    int          offset;
    longint      taken_at;

    step("compaction, latency while a post waits");
    fresh();
    for (int n = 0; n < CAPACITY; n++)
      if (n < 12)
        ignored = post(16'h00C0 + 16'(n), K_SRC ^ 32'h0101, K_TAG);
      else
        ignored = fill_post(n);
    wait_posts(8 * CAPACITY + 100);
    drain();
    first = tme_tb.u_traffic.latency_log.size();

    // held move: q headers ahead, offered at several points of the wait
    for (int i = 0; i < 10; i++) begin
      q      = i % 5;
      offset = (3 * i) % 14;
      head   = tme_tb.u_traffic.model.receive_slot(0);
      void'(match_slot((head + 1) % CAPACITY));
      tme_tb.u_stimulus.drain_headers(label);
      void'(fill_post(1100 + i));
      for (int k = 0; k <= q; k++)
        void'(header(16'h00C0, K_SRC, K_TAG, (k == 0) ? offset : 0));
      wait_posts(600);
      drain();
      note_wait($sformatf("post with %0d headers K offered %0d cycles after it", q + 1, offset));
    end

    // a header of other buckets while a move waits for a header K in flight
    head = tme_tb.u_traffic.model.receive_slot(0);
    void'(match_slot((head + 1) % CAPACITY));
    tme_tb.u_stimulus.drain_headers(label);
    void'(header(16'h00C0, K_SRC, K_TAG));
    void'(fill_post(1120, 2));
    other = header(16'h00B9, 32'h24, 32'h24, 6);
    wait_posts(600);
    taken_at = tme_tb.u_traffic.last_post_cycle;
    drain();
    note_wait("post with a header Z");
    check(latency_of(other) <= 25 && result_cycle_of(other) < taken_at,
          $sformatf("header of other buckets answered after %0d cycles, %0d cycles after the post was taken",
                    latency_of(other), result_cycle_of(other) - taken_at));

    // chain of eight moves with a header every seven cycles
    head = tme_tb.u_traffic.model.receive_slot(0);
    void'(match_slot((head + 8) % CAPACITY));
    tme_tb.u_stimulus.drain_headers(label);
    void'(fill_post(1121));
    for (int k = 0; k < 16; k++)
      void'(header(16'h00B9, 32'h25 + 32'(k), 32'h24, (k == 0) ? 2 : 6));
    wait_posts(900);
    drain();
    note_wait("post after a chain of eight moves");

    // tail steps with q headers offered behind each
    for (int i = 0; i < 5; i++) begin
      void'(match_slot((tme_tb.u_traffic.model.tail_slot() + CAPACITY - 1) % CAPACITY));
      tme_tb.u_stimulus.drain_headers(label);
      void'(fill_post(1130 + i));
      for (int k = 0; k <= i; k++)
        void'(header(16'h00B9, 32'h40 + 32'(k), 32'h24, (k == 0) ? i : 0));
      wait_posts(400);
      drain();
      note_wait($sformatf("post taken by a tail step, %0d headers behind", i + 1));
    end

    check_latencies(first);
    tme_tb.figure("compaction_latency_cycles", $sformatf("%0d", longest_latency));
  endtask

  // ==========================================================================
  // Case 24: long-lived receive
  // ==========================================================================

  // Receive R stays in slot 0. The others are matched oldest first, each
  // header followed by a post, so that every post needs the move of R.
  task automatic long_lived_receive();
    int     headers_sent;
    int     posts_sent;
    int     posts_base;
    real    rate;

    step("compaction, long-lived receive");
    fresh();
    void'(post(16'h00BA, 32'h55, 32'h55));
    fill(1, CAPACITY - 1);

    // header n matches the receive of fill position n, which stream post
    // n - 1,024 brings in once n is past the first fill. Each header waits
    // for the post of the pair before it.
    tme_tb.u_traffic.clear_statistics();
    posts_base   = tme_tb.u_traffic.posts_accepted;
    headers_sent = 0;
    posts_sent   = 0;
    while (headers_sent < PAIRS || posts_sent < PAIRS || !tme_tb.u_traffic.idle()) begin
      if (headers_sent < PAIRS && tme_tb.u_stimulus.header_queue.size() == 0
          && !tme_tb.u_traffic.hdr_valid
          && headers_sent <= tme_tb.u_traffic.posts_accepted - posts_base) begin
        void'(fill_header(1 + headers_sent));
        headers_sent++;
      end
      if (posts_sent < headers_sent && tme_tb.u_stimulus.post_queue.size() == 0
          && !tme_tb.u_traffic.post_valid) begin
        void'(fill_post(CAPACITY + posts_sent));
        posts_sent++;
      end
      tme_tb.u_traffic.wait_cycles(1);
    end
    drain();
    rate = real'(tme_tb.u_traffic.last_accept - tme_tb.u_traffic.first_accept)
         / real'(tme_tb.u_traffic.accepted - 1);
    tme_tb.figure("cycles_per_request_compaction", $sformatf("%0.3f", rate));
    tme_tb.note($sformatf("%s: %0d headers and %0d posts, %0.3f cycles per request", label,
                          headers_sent, posts_sent, rate));
    check(tme_tb.u_traffic.model.live() == CAPACITY, "ring not full after the pairs");
    check(tme_tb.u_traffic.model.ring[0].src == 32'h55, "receive R is not the oldest");
  endtask

  // ==========================================================================
  // Case 25: slot field after compaction
  // ==========================================================================

  // Random posts and matches on a ring that is never short of slots, then a
  // tail step and a move, then the same traffic with posts and headers
  // together. Slots must equal the reference until the first compaction,
  // and handles throughout.
  task automatic random_pairs(int count, int window, int match_percent);
    receive_t entry;
    for (int i = 0; i < count; i++) begin
      if (tme_tb.u_traffic.model.live() > 0 && random.chance(match_percent)) begin
        entry = tme_tb.u_traffic.model.pick(random, window);
        void'(header(entry.ctx, entry.any_src ? 32'h9999 : entry.src,
                     entry.any_tag ? 32'h9999 : entry.tag));
      end
      void'(post(16'h00D0 + 16'(random.below(4)), 32'(random.below(64)), 32'(random.below(128)),
                 0, random.chance(10), random.chance(10)));
      tme_tb.u_traffic.wait_cycles(2);
      tme_tb.u_stimulus.drain_headers(label);
    end
    drain();
  endtask

  task automatic slot_field();
    int position;
    int known;

    step("compaction, slot field after compaction");
    fresh();
    tme_tb.u_traffic.clear_statistics();
    random_pairs(200, 8, 90);
    known = tme_tb.u_traffic.results_taken - tme_tb.u_traffic.slots_unknown;
    check(tme_tb.u_traffic.post_wait_log.size() == 0 && tme_tb.u_traffic.slots_unknown == 0,
          $sformatf("%0d of %0d results not held to a slot before any compaction",
                    tme_tb.u_traffic.slots_unknown, tme_tb.u_traffic.results_taken));

    // empty, filled, then a tail step and a move, both followed
    tme_tb.u_checks.clear_ring(label);
    position = 0;
    while (tme_tb.u_traffic.model.live() + tme_tb.u_stimulus.post_queue.size() < CAPACITY) begin
      void'(fill_post(position));
      position++;
    end
    wait_posts(8 * CAPACITY + 100);
    drain();
    void'(match_slot((tme_tb.u_traffic.model.tail_slot() + CAPACITY - 1) % CAPACITY));
    drain();
    void'(fill_post(1500));
    wait_posts(400);
    drain();
    note_wait("post taken by a tail step");
    expect_followed(1, 0);
    void'(match_slot((tme_tb.u_traffic.model.receive_slot(0) + 1) % CAPACITY));
    drain();
    void'(fill_post(1501));
    wait_posts(400);
    drain();
    note_wait("post taken after a move");
    expect_followed(0, 1);

    // each header ahead of its post on the full ring, so that matches meet
    // the compaction
    random_pairs(24, 8, 100);
    tme_tb.u_checks.clear_ring(label);
    tme_tb.note($sformatf("%s: %0d results, %0d held to a slot before any compaction, %0d held to a slot in all, %0d with their slot unknown",
                          label, tme_tb.u_traffic.results_taken, known,
                          tme_tb.u_traffic.results_taken - tme_tb.u_traffic.slots_unknown,
                          tme_tb.u_traffic.slots_unknown));
  endtask

  // ==========================================================================
  // Fill orders
  // ==========================================================================

  // 1,024 receives, then pairs of a header and a post, the header matching
  // a receive chosen by the order. The next pair waits until the post is
  // taken and the ring is quiet, so the model can follow each compaction.
  // The rest of the ring is then matched in the same order.
  typedef enum int {ORDER_RANDOM, ORDER_REVERSE, ORDER_INTERLEAVED} order_t;

  function automatic int chosen(order_t order, int live, int turn);
    case (order)
      ORDER_RANDOM:  return random.below(live < 32 ? live : 32);
      ORDER_REVERSE: return live - 1;
      default:       return (turn % 2 == 0) ? live - 1 : (live > 1 ? 1 : 0);
    endcase
  endfunction

  task automatic fill_order(order_t order, int pairs, string name);
    receive_t entry;
    receive_t remaining[$];
    int       index;
    int       waits;
    int       longest;
    int       lost;

    step({"compaction, fill in ", name, " order"});
    fresh();
    fill();
    waits = tme_tb.u_traffic.post_wait_log.size();
    for (int turn = 0; turn < pairs; turn++) begin
      index = chosen(order, tme_tb.u_traffic.model.live(), turn);
      entry = tme_tb.u_traffic.model.ring[index];
      void'(header(entry.ctx, entry.src, entry.tag));
      void'(fill_post(CAPACITY + turn));
      wait_posts(172 + 14 * CAPACITY);
      tme_tb.u_stimulus.drain_headers(label);
      tme_tb.u_traffic.wait_cycles(36);
    end
    longest = 0;
    lost    = 0;
    for (int i = waits; i < tme_tb.u_traffic.post_wait_log.size(); i++) begin
      if (tme_tb.u_traffic.post_wait_log[i].cycles > longest)
        longest = tme_tb.u_traffic.post_wait_log[i].cycles;
      if (!tme_tb.u_traffic.post_wait_log[i].followed)
        lost++;
    end
    if (longest > longest_wait)
      longest_wait = longest;
    if (longest > longest_fill_wait)
      longest_fill_wait = longest;
    tme_tb.note($sformatf("%s: %0d posts waited, longest %0d cycles, %0d windows not followed",
                          label, tme_tb.u_traffic.post_wait_log.size() - waits, longest, lost));

    remaining = tme_tb.u_traffic.model.ring;
    for (int turn = 0; remaining.size() > 0; turn++) begin
      index = chosen(order, remaining.size(), turn);
      entry = remaining[index];
      void'(header(entry.ctx, entry.src, entry.tag));
      remaining.delete(index);
    end
    drain();
    check(tme_tb.u_traffic.model.live() == 0,
          $sformatf("%0d receives left", tme_tb.u_traffic.model.live()));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic compaction();
    logic [31:0] tail_step_post;

    tme_tb.u_traffic.ready_high();
    tail_step(tail_step_post);
    held_during_move(tail_step_post);
    move_into_released_slot();
    move_after_headers();
    source_cleared();
    commit_meets_clear();
    tail_burst();
    checked_move_burst();
    during_scan();
    match_in_chain();
    longest_chain();
    latency_while_waiting();
    long_lived_receive();
    slot_field();

    fill_order(ORDER_REVERSE, 96, "reverse");
    fill_order(ORDER_INTERLEAVED, 96, "interleaved");
    fill_order(ORDER_RANDOM, 24, "random");

    step("compaction, long_lived");
    fresh();
    tme_tb.u_ring.long_lived();

    tme_tb.figure("post_wait_cycles_fill", $sformatf("%0d", longest_fill_wait));
    tme_tb.figure("post_wait_cycles", $sformatf("%0d", longest_wait));
    tme_tb.u_checks.clear_ring("compaction");
    tme_tb.u_checks.compare_registers("compaction");
  endtask

endmodule

// ============================================================================
// Commits that meet a scan
// ============================================================================

module tme_tb_scan_tests;

  import tme_pkg::*;
  import tme_ref_pkg::*;

  // 64 groups of sixteen allocation bits and two cycles for the find
  localparam int SCAN_CYCLES  = 66;

  // A header offered this long after the post is released well behind the
  // scan's first group.
  localparam int BEHIND_DELAY = 24;

  // Spread of the waits over a scan period
  localparam int SPREAD       = 1;

  // A header offered this long after the post frees a slot of group 20
  // after the scan has read it.
  localparam int SOURCE_DELAY = 30;

  int longest_first_move = 0;

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // Posts and matches of distinct keys until the tail reaches slot, from an
  // empty ring whose tail is at slot 0
  task automatic tail_to(int slot);
    for (int i = 0; i < slot; i++) begin
      void'(tme_tb.u_compaction.post(16'h00F0, 32'(i & 255), 32'(i >> 8)));
      void'(tme_tb.u_compaction.header(16'h00F0, 32'(i & 255), 32'(i >> 8)));
    end
    tme_tb.u_compaction.drain();
  endtask

  // A full ring whose head is at slot
  task automatic full_ring_at(int slot);
    tme_tb.u_compaction.fresh();
    tail_to(slot);
    tme_tb.u_compaction.fill();
  endtask

  function automatic int head_slot();
    return tme_tb.u_traffic.model.receive_slot(0);
  endfunction

  function automatic int slot_after(int slot, int distance);
    return (slot + distance) % CAPACITY;
  endfunction

  function automatic logic [31:0] handle_at(int slot);
    return tme_tb.u_traffic.model.ring[tme_tb.u_traffic.model.receive_at(slot)].handle;
  endfunction

  task automatic even_cycle();
    do
      @(negedge tme_tb.clk_match);
    while (tme_tb.u_traffic.cycle % 2 != 0);
  endtask

  // The receive posted into slot must still be there.
  task automatic expect_kept(logic [31:0] handle, int slot, string what);
    logic [15:0] msg;
    msg = tme_tb.u_compaction.match_handle(handle);
    tme_tb.u_compaction.drain();
    tme_tb.u_compaction.expect_result(msg, 1'b1, handle, slot, -1, what);
  endtask

  task automatic take_post(int position, int limit, string what);
    void'(tme_tb.u_compaction.fill_post(position));
    tme_tb.u_compaction.wait_posts(limit);
    tme_tb.u_compaction.drain();
    tme_tb.u_compaction.note_wait(what);
  endtask

  // A post is offered on a ring of 1,024 receives, and the receive after the
  // head is matched by a header offered delay cycles behind it. The wait is
  // the one that the traffic agent holds to W, from the header's acceptance.
  // The post is offered in an even cycle of the bench, so that every call
  // sees the same issue phase. With a negative delay the slot is freed
  // before the post is offered, so that the scan alone must find it. A post
  // still waiting well past W is dropped by a match reset, and the wait is
  // then -1.
  task automatic free_after_head(int position, int delay, output int waited);
    post_wait_t wait_record;
    int         head;

    head = head_slot();
    if (delay < 0) begin
      void'(tme_tb.u_compaction.match_slot(slot_after(head, 1)));
      tme_tb.u_stimulus.drain_headers(tme_tb.u_compaction.label);
    end
    even_cycle();
    void'(tme_tb.u_compaction.fill_post(position));
    if (delay >= 0)
      void'(tme_tb.u_compaction.match_slot(slot_after(head, 1), delay));

    tme_tb.u_compaction.wait_posts(delay + tme_tb.u_traffic.wait_bound(1) + 100);
    if (tme_tb.u_traffic.posts_idle()) begin
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.note_wait($sformatf("post, header %0d cycles behind, head at slot %0d",
                                              delay, head));
      tme_tb.u_compaction.expect_followed(0, 1);
      wait_record = tme_tb.u_compaction.last_wait();
      waited      = wait_record.cycles;
    end else begin
      waited = -1;
      tme_tb.note($sformatf("%s: post still waiting with slot %0d freed after the head at slot %0d",
                            tme_tb.u_compaction.label, slot_after(head, 1), head));
      tme_tb.pulse_match_reset();
      tme_tb.u_stimulus.wait_ready("compaction, post dropped");
    end
  endtask

  function automatic void first_move(int waited);
    tme_tb.u_compaction.check(waited >= 0 && waited <= tme_tb.u_traffic.wait_bound(1),
                              $sformatf("post waited %0d cycles with one receive ahead, over %0d",
                                        waited, tme_tb.u_traffic.wait_bound(1)));
    if (waited > longest_first_move)
      longest_first_move = waited;
  endfunction

  // ==========================================================================
  // Commit in each cycle of a scan, and at the ring's wrap
  // ==========================================================================

  // With no slot free the unit scans again right after each scan, every 66
  // cycles. The header's delay steps its release through every cycle of a
  // scan period, so that the freed slot is met ahead of the scan, in the
  // group being read, in the group being searched and behind both. The head
  // starts at slot 1,021, so the first delays free slots 1,022, 1,023 and 0
  // across the wrap from group 63 to group 0.
  task automatic commit_each_cycle();
    int waited;
    int shortest;
    int longest;

    tme_tb.u_compaction.step("compaction, commit in each cycle of a scan");
    full_ring_at(CAPACITY - 3);
    shortest = -1;
    longest  = 0;
    for (int delay = 0; delay <= SCAN_CYCLES + 2; delay++) begin
      free_after_head(1200 + delay, delay, waited);
      first_move(waited);
      if (waited < 0)
        return;
      if (shortest < 0 || waited < shortest)
        shortest = waited;
      if (waited > longest)
        longest = waited;
    end

    // A release is met within a cycle wherever the scan stands, so only the
    // issue phase spreads the waits.
    tme_tb.u_compaction.check(longest - shortest <= SPREAD,
                              $sformatf("waits from %0d to %0d cycles over one scan period",
                                        shortest, longest));
  endtask

  // With the head at slot 1,022 the freed slot 1,023 is followed by slot 0,
  // and with the head at 1,023 the freed slot is slot 0 itself, which a scan
  // reaches only after its read of group 63. Each release falls behind the
  // scan or in its first groups.
  task automatic commit_at_wrap();
    int waited;
    int delays[3] = '{2, 8, BEHIND_DELAY};

    tme_tb.u_compaction.step("compaction, commit at the ring's wrap");
    foreach (delays[d]) begin
      full_ring_at(CAPACITY - 2);
      for (int k = 0; k < 2; k++) begin
        free_after_head(1300 + 2 * d + k, delays[d], waited);
        first_move(waited);
        if (waited < 0)
          return;
      end
    end
  endtask

  // ==========================================================================
  // Free slot ahead of the scan at the ring's wrap
  // ==========================================================================

  // Each slot is freed before the post is offered, so the scan alone must
  // find it. With the head at slot 1,022 the free slot 1,008 lies in the
  // head's own group before the head, and only the scan's 65th read reaches
  // it. The chain leaves the head at slot 1,023. Slots 1,010 and 0 are then
  // freed: the first read, of group 63, must not take slot 1,010, which lies
  // before the head, and slot 0 is reached only through the wrap from group
  // 63 to group 0, so the receive in slot 1,023 moves into slot 0 and the one
  // in slot 1,009 stays.
  task automatic free_before_wrap();
    logic [31:0] moved;
    logic [31:0] kept;
    int          waited;

    tme_tb.u_compaction.step("compaction, free slot ahead of the scan at the ring's wrap");
    full_ring_at(CAPACITY - 2);
    moved = handle_at(1007);
    kept  = handle_at(1009);
    void'(tme_tb.u_compaction.match_slot(1008));
    tme_tb.u_stimulus.drain_headers(tme_tb.u_compaction.label);
    take_post(1320, tme_tb.u_traffic.wait_bound(1010) + 200,
              "post, slot 1,008 free behind the head at slot 1,022");
    tme_tb.u_compaction.expect_followed(0, 1010);

    void'(tme_tb.u_compaction.match_slot(1010));
    tme_tb.u_stimulus.drain_headers(tme_tb.u_compaction.label);
    free_after_head(1321, -1, waited);
    first_move(waited);
    if (waited < 0)
      return;
    expect_kept(moved, 1008, "receive moved from slot 1,007");
    expect_kept(kept, 1009, "receive in slot 1,009");
  endtask

  // ==========================================================================
  // Commit in the group being read
  // ==========================================================================

  // A header frees a slot, and the post's offer steps that release through
  // the cycles in which the scan reads and searches the slot's group. With
  // slot 33 free before the post and slot 45 freed in the same group, the
  // scan must still close the run that starts at slot 33 with 33 moves, so
  // the receives in slots 34 to 44 stay where they are. With slot 61 of
  // group 3 freed alone, a release in the cycle of the group's read must be
  // seen by that group's find, or the post waits for the next scan.
  task automatic read_group_pass(bit early, int offer);
    logic [31:0] kept;
    string       what;
    int          freed;

    freed = early ? 45 : 61;
    what  = early ? ", slot 33 free" : "";
    tme_tb.u_compaction.fresh();
    tme_tb.u_compaction.fill();
    kept = handle_at(early ? 40 : freed + 1);
    if (early) begin
      void'(tme_tb.u_compaction.match_slot(33));
      tme_tb.u_stimulus.drain_headers(tme_tb.u_compaction.label);
    end
    even_cycle();
    void'(tme_tb.u_compaction.match_slot(freed));
    void'(tme_tb.u_compaction.fill_post(1340 + offer, offer));
    tme_tb.u_compaction.wait_posts(tme_tb.u_traffic.wait_bound(freed) + 100);
    tme_tb.u_compaction.drain();
    tme_tb.u_compaction.note_wait($sformatf("post offered %0d cycles after the header freeing slot %0d%s",
                                            offer, freed, what));
    tme_tb.u_compaction.expect_followed(0, early ? 33 : freed);
    expect_kept(kept, early ? 40 : freed + 1, "receive after the first free slot");
  endtask

  task automatic commit_in_read_group();
    tme_tb.u_compaction.step("compaction, commit in the group being read");
    for (int offer = 0; offer <= 12; offer++)
      read_group_pass(1'b1, offer);
    for (int offer = 4; offer <= 11; offer++)
      read_group_pass(1'b0, offer);
  endtask

  // ==========================================================================
  // Commit on a held source
  // ==========================================================================

  // The scan has passed slot 321 when a header frees it, so the release
  // holds the move of slot 320 into it. A second header, right behind the
  // first and issued before the hold, matches that source. The unit must go
  // on below it as in a chain, so the post is taken no later than with the
  // first header alone, which leaves one more move.
  task automatic commit_on_held_source();
    post_wait_t wait_record;
    int         waits[2];

    tme_tb.u_compaction.step("compaction, commit on a held source");
    for (int second = 0; second < 2; second++) begin
      tme_tb.u_compaction.fresh();
      tme_tb.u_compaction.fill();
      even_cycle();
      void'(tme_tb.u_compaction.fill_post(1360 + second));
      void'(tme_tb.u_compaction.match_slot(321, SOURCE_DELAY));
      if (second)
        void'(tme_tb.u_compaction.match_slot(320, 2));
      tme_tb.u_compaction.wait_posts(tme_tb.u_traffic.wait_bound(321) + 200);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.note_wait(second ? "post, held source matched" : "post");
      if (!second)
        tme_tb.u_compaction.expect_followed(0, 321);
      wait_record   = tme_tb.u_compaction.last_wait();
      waits[second] = wait_record.cycles;
    end
    tme_tb.u_compaction.check(waits[1] <= waits[0],
                              $sformatf("post waited %0d cycles with the held source matched, %0d without",
                                        waits[1], waits[0]));
  endtask

  // ==========================================================================
  // Head steps during a scan
  // ==========================================================================

  // Headers match the receives in slots 0 and 1 while the scan runs, so the
  // head steps twice, and a third header frees slot 321 near the scan's
  // reach. Two headers that match nothing keep the free count's base at
  // slot 0 a few cycles longer, so the post still waits when that release
  // is compared with a reach counted from the old head. A move held then
  // waits for those headers, and the wait ends when they leave, so no
  // receive may move.
  task automatic head_steps_in_scan();
    logic [31:0] below;
    logic [31:0] above;

    tme_tb.u_compaction.step("compaction, head steps during a scan");
    for (int offer = 3; offer <= 11; offer++) begin
      tme_tb.u_compaction.fresh();
      tme_tb.u_compaction.fill();
      below = handle_at(320);
      above = handle_at(322);
      even_cycle();
      void'(tme_tb.u_compaction.fill_post(1380 + offer));
      void'(tme_tb.u_compaction.match_slot(0, offer));
      void'(tme_tb.u_compaction.match_slot(1));
      void'(tme_tb.u_compaction.match_slot(321));
      void'(tme_tb.u_compaction.fill_header(1600));
      void'(tme_tb.u_compaction.fill_header(1601));
      tme_tb.u_compaction.wait_posts(400);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.note_wait($sformatf("post, first head step %0d cycles behind it", offer));
      expect_kept(below, 320, "receive before the freed slot");
      expect_kept(above, 322, "receive after the freed slot");
    end
  endtask

  // ==========================================================================
  // Wait that ends during a move's flight
  // ==========================================================================

  // Slot 1 is free, so the scan holds the move of X from slot 0 into it,
  // and header K, issued before the hold, keeps the move waiting through
  // two reissues on its aliases in slots 900 and 901. Header E, whose
  // buckets cannot hit X, is let through meanwhile and matches the receive
  // in the slot before the tail. Its delay steps its release through the
  // move's flight, so that the tail steps back while the move is in flight,
  // the first post takes that slot and the second post, offered right
  // behind it, begins to wait before the move's release.
  task automatic wait_ends_in_flight();
    logic [31:0] moved;
    logic [31:0] before_tail;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] ignored;
    logic [15:0] freeing;
    logic [15:0] msg;

    tme_tb.u_compaction.step("compaction, wait that ends during a move's flight");
    for (int delay = 15; delay <= 25; delay += 2) begin
      tme_tb.u_compaction.fresh();
      for (int n = 0; n < CAPACITY; n++)
        if (n == 0)
          moved = tme_tb.u_compaction.post(16'h00A4, 32'h55, 32'h66);
        else if (n == 900 || n == 901)
          ignored = tme_tb.u_compaction.post(16'h00A0, 32'h31 ^ {8'(n), 8'(n), 16'h0}, 32'h41);
        else
          ignored = tme_tb.u_compaction.fill_post(n);
      tme_tb.u_compaction.wait_posts(8 * CAPACITY + 100);
      tme_tb.u_compaction.drain();
      before_tail = handle_at(CAPACITY - 1);
      void'(tme_tb.u_compaction.fill_header(1));
      tme_tb.u_stimulus.drain_headers(tme_tb.u_compaction.label);

      even_cycle();
      void'(tme_tb.u_compaction.header(16'h00A0, 32'h31, 32'h41));
      first   = tme_tb.u_compaction.post(16'h00BD, 32'h27 + 32'(delay), 32'h27, 2);
      second  = tme_tb.u_compaction.post(16'h00BE, 32'h27 + 32'(delay), 32'h27);
      freeing = tme_tb.u_compaction.fill_header(CAPACITY - 1, delay);
      tme_tb.u_compaction.wait_posts(600);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.note_wait($sformatf("second post, E delayed %0d cycles", delay));

      tme_tb.u_compaction.expect_result(freeing, 1'b1, before_tail, CAPACITY - 1, -1,
                                        "header E on the slot before the tail");
      expect_kept(moved, 1, "moved receive");
      msg = tme_tb.u_compaction.match_handle(first);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.expect_result(msg, 1'b1, first, -1, -1, "first post");
      msg = tme_tb.u_compaction.match_handle(second);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.expect_result(msg, 1'b1, second, -1, -1, "second post");
    end
  endtask

  // ==========================================================================
  // Commit behind a tail step
  // ==========================================================================

  // Two headers free the slot after the head, behind the scan, and the slot
  // before the tail, their releases from six cycles apart in one order to
  // six in the other. The tail step must win: it drops a move held from the
  // release, and the post takes the slot before the tail. A second post
  // then needs the move into the slot after the head.
  task automatic commit_behind_tail_step();
    logic [31:0] head_receive;
    logic [31:0] taken;
    logic [15:0] msg;
    int          head;
    int          last;

    tme_tb.u_compaction.step("compaction, commit behind a tail step");
    for (int spacing = -6; spacing <= 6; spacing += 2) begin
      full_ring_at(0);
      head         = head_slot();
      last         = slot_after(head, CAPACITY - 1);
      head_receive = tme_tb.u_traffic.model.ring[0].handle;
      taken        = tme_tb.u_compaction.fill_post(1400 + spacing);
      if (spacing >= 0) begin
        void'(tme_tb.u_compaction.match_slot(slot_after(head, 1), BEHIND_DELAY));
        void'(tme_tb.u_compaction.match_slot(last, spacing));
      end else begin
        void'(tme_tb.u_compaction.match_slot(last, BEHIND_DELAY));
        void'(tme_tb.u_compaction.match_slot(slot_after(head, 1), -spacing));
      end
      tme_tb.u_compaction.wait_posts(400);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.note_wait($sformatf("post, releases %0d cycles apart", spacing));

      void'(tme_tb.u_compaction.fill_post(1420 + spacing));
      tme_tb.u_compaction.wait_posts(400);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.note_wait("second post");

      msg = tme_tb.u_compaction.match_handle(taken);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.expect_result(msg, 1'b1, taken, last, -1, "post taken by the tail step");
      msg = tme_tb.u_compaction.match_handle(head_receive);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.expect_result(msg, 1'b1, head_receive, -1, -1, "receive that was at the head");
    end
  endtask

  // ==========================================================================
  // Commit during a chain
  // ==========================================================================

  // A chain of eight moves runs while a header frees a slot twenty ahead of
  // the head, its release falling in a different cycle of the chain each
  // time. A chain runs no scan, so the freed slot is left to the next post,
  // whose scan finds it.
  task automatic commit_during_chain();
    int head;

    tme_tb.u_compaction.step("compaction, commit during a chain");
    full_ring_at(0);
    for (int offset = 0; offset <= 60; offset += 12) begin
      head = head_slot();
      if (head < 0) begin
        full_ring_at(0);
        head = head_slot();
      end
      void'(tme_tb.u_compaction.match_slot(slot_after(head, 8)));
      tme_tb.u_stimulus.drain_headers(tme_tb.u_compaction.label);
      void'(tme_tb.u_compaction.fill_post(1440 + 2 * offset / 12));
      void'(tme_tb.u_compaction.match_slot(slot_after(head, 20), BEHIND_DELAY + offset));
      tme_tb.u_compaction.wait_posts(800);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.note_wait($sformatf("post with a release %0d cycles into the wait",
                                              BEHIND_DELAY + offset));
      void'(tme_tb.u_compaction.fill_post(1441 + 2 * offset / 12));
      tme_tb.u_compaction.wait_posts(800);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.note_wait("post on the slot freed during the chain");
    end
  endtask

  // ==========================================================================
  // Commit with a reissue in flight
  // ==========================================================================

  // The receive at the head is a hash alias C of header K, which matches
  // nothing and reissues once on it. K is offered around the header that
  // frees the slot after the head behind the scan, so that the move held on
  // that release waits for K, whose buckets hit the source, to leave the
  // pipeline, or holds K until it has issued.
  task automatic commit_with_reissue();
    logic [31:0] ignored;
    logic [15:0] msg;
    int          head;
    int          offsets[7] = '{-8, -4, -2, 0, 2, 4, 8};

    tme_tb.u_compaction.step("compaction, commit with a reissue in flight");
    tme_tb.u_compaction.fresh();
    ignored = tme_tb.u_compaction.post(16'h00A0, 32'h0000_0031 ^ 32'h0505_0000, 32'h0000_0041);
    tme_tb.u_compaction.fill(1, CAPACITY - 1);
    foreach (offsets[i]) begin
      head = head_slot();
      if (head < 0)
        break;
      void'(tme_tb.u_compaction.fill_post(1460 + i));
      if (offsets[i] < 0) begin
        msg = tme_tb.u_compaction.header(16'h00A0, 32'h0000_0031, 32'h0000_0041,
                                         BEHIND_DELAY + offsets[i]);
        void'(tme_tb.u_compaction.match_slot(slot_after(head, 1), -offsets[i]));
      end else begin
        void'(tme_tb.u_compaction.match_slot(slot_after(head, 1), BEHIND_DELAY));
        msg = tme_tb.u_compaction.header(16'h00A0, 32'h0000_0031, 32'h0000_0041, offsets[i]);
      end
      tme_tb.u_compaction.wait_posts(400);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.note_wait($sformatf("post with K %0d cycles from the freeing header",
                                              offsets[i]));
      tme_tb.u_compaction.expect_result(msg, 1'b0, '0, -1, 1, "header K");
    end
  endtask

  // ==========================================================================
  // Releases either side of the scan
  // ==========================================================================

  // The wait is held to W with the j that the case sets up. The traffic agent
  // cannot follow a window in which a second match or a post was in flight,
  // so it takes j as every receive then posted.
  function automatic void expect_wait(int receives_ahead, string what);
    post_wait_t wait_record;
    int         bound;

    wait_record = tme_tb.u_compaction.last_wait();
    bound       = tme_tb.u_traffic.wait_bound(receives_ahead) + 10 * wait_record.reissues;
    tme_tb.note($sformatf("%s: %s waited %0d cycles (W %0d, j %0d)", tme_tb.u_compaction.label,
                          what, wait_record.cycles, bound, receives_ahead));
    tme_tb.u_compaction.check(wait_record.cycles <= bound,
                              $sformatf("%s waited %0d cycles, over W = %0d at j %0d", what,
                                        wait_record.cycles, bound, receives_ahead));
  endfunction

  // The window must open at the acceptance of the header that frees the
  // first slot, so that the wait is counted as W counts it.
  function automatic void expect_start(longint freed_at, string what);
    post_wait_t wait_record;

    wait_record = tme_tb.u_compaction.last_wait();
    tme_tb.u_compaction.check(wait_record.start == freed_at,
                              $sformatf("%s began to wait in cycle %0d, not at the freeing header's %0d",
                                        what, wait_record.start, freed_at));
  endfunction

  // On a full ring with the head at slot 0, H1 frees the slot first places
  // from the head once the scan has read that slot's group, and H2, accepted
  // one to eight cycles later, frees the slot second places from the head,
  // ahead of the scan. The release behind the scan must give the move, so
  // the post waits for a chain of first moves and not for one of second
  // moves.
  task automatic releases_either_side(int first, int second, int delay, int spacing);
    logic [15:0] ignored;
    longint      accepts[$];
    longint      apart;
    string       what;

    tme_tb.u_compaction.fresh();
    tme_tb.u_compaction.fill();
    tme_tb.u_traffic.header_accept_log.delete();
    tme_tb.u_traffic.log_accepts = 1'b1;
    even_cycle();
    void'(tme_tb.u_compaction.fill_post(1500));
    ignored = tme_tb.u_compaction.match_slot(first, delay);
    ignored = tme_tb.u_compaction.match_slot(second, spacing);
    tme_tb.u_compaction.wait_posts(delay + tme_tb.u_traffic.wait_bound(second) + 200);
    tme_tb.u_compaction.drain();
    tme_tb.u_traffic.log_accepts = 1'b0;

    accepts = tme_tb.u_traffic.header_accept_log;
    apart   = (accepts.size() == 2) ? accepts[1] - accepts[0] : -1;
    what    = $sformatf("post, slots %0d and %0d freed %0d cycles apart, H1 offered %0d cycles after it",
                        first, second, apart, delay);
    tme_tb.u_compaction.check(apart >= 1 && apart <= 8,
                              $sformatf("H1 and H2 accepted %0d cycles apart", apart));
    if (accepts.size() > 0)
      expect_start(accepts[0], what);
    expect_wait(first, what);
  endtask

  task automatic commit_either_side();
    tme_tb.u_compaction.step("compaction, releases either side of the scan");
    releases_either_side(41, 864, 0, 2);
    releases_either_side(8, 700, 6, 0);
    releases_either_side(47, 947, 12, 6);
    releases_either_side(20, 640, 20, 4);
    releases_either_side(33, 900, 30, 1);
  endtask

  // ==========================================================================
  // Release beyond the scan's end
  // ==========================================================================

  // The posts into the last late slots of a full ring are accepted spacing
  // cycles apart from an even or odd cycle, and the post P is offered right
  // behind them, so that its scan starts before they have all issued and
  // takes an end short of the tail. Header H, offered delay cycles after the
  // posts, frees the first of them, so j is CAPACITY - late. The phase sets
  // whether that slot lies beyond the scan's end or was the slot before the
  // tail when the scan started. The scan finds neither, since it leaves the
  // slot before the tail to the tail step.
  task automatic release_beyond_end(int head, int late, int spacing, bit odd, int delay);
    logic [15:0] ignored;
    longint      headers[$];
    longint      posts[$];
    string       what;
    string       offsets;
    string       phase;

    tme_tb.u_compaction.fresh();
    tail_to(head);
    tme_tb.u_compaction.fill(0, CAPACITY - 1 - late);
    tme_tb.u_traffic.post_accept_log.delete();
    tme_tb.u_traffic.header_accept_log.delete();
    tme_tb.u_traffic.log_accepts = 1'b1;
    even_cycle();
    if (odd)
      @(negedge tme_tb.clk_match);
    void'(tme_tb.u_compaction.fill_post(CAPACITY - late));
    for (int n = CAPACITY - late + 1; n < CAPACITY; n++)
      void'(tme_tb.u_compaction.fill_post(n, spacing - 1));
    void'(tme_tb.u_compaction.fill_post(1500));
    ignored = tme_tb.u_compaction.fill_header(CAPACITY - late, delay);
    tme_tb.u_compaction.wait_posts(delay + tme_tb.u_traffic.wait_bound(CAPACITY - late) + 200);
    tme_tb.u_compaction.drain();
    tme_tb.u_traffic.log_accepts = 1'b0;

    headers = tme_tb.u_traffic.header_accept_log;
    posts   = tme_tb.u_traffic.post_accept_log;
    offsets = "";
    for (int i = 0; i < late && i < posts.size() && headers.size() > 0; i++)
      offsets = {offsets, $sformatf(" %0d", posts[i] - headers[0])};
    phase = "even";
    if (odd)
      phase = "odd";
    what = $sformatf("post, head at slot %0d, receive %0d places from it freed, %s posts accepted in cycles%s",
                     head, CAPACITY - late, phase, offsets);
    if (headers.size() > 0)
      expect_start(headers[0], what);
    expect_wait(CAPACITY - late, what);
  endtask

  task automatic release_beyond_scan_end();
    tme_tb.u_compaction.step("compaction, release beyond the scan's end");
    release_beyond_end(0, 2, 1, 1'b1, 14);
    release_beyond_end(0, 2, 2, 1'b0, 14);
    release_beyond_end(0, 2, 1, 1'b0, 6);
    release_beyond_end(8, 2, 1, 1'b0, 14);
    release_beyond_end(CAPACITY - 4, 2, 1, 1'b0, 22);
    release_beyond_end(0, 3, 1, 1'b0, 6);
  endtask

  // ==========================================================================
  // Tail step with the post queued behind a header
  // ==========================================================================

  // The slot before the tail is freed on a full ring, and the results of
  // eight headers are left at the port, so that a ninth has no result credit
  // and stays at the head of the header queue. The first post is taken by a
  // tail step and queues behind that header, and the second begins to wait
  // while the first is still queued. The flag of the slot before the tail
  // must be read again after the step, since slot 1,022 holds a receive, or
  // a second step gives that slot to the first post.
  task automatic step_behind_header();
    logic [31:0] kept;
    logic [31:0] head_receive;
    logic [31:0] first;

    tme_tb.u_compaction.step("compaction, tail step with the post queued behind a header");
    tme_tb.u_compaction.fresh();
    tme_tb.u_compaction.fill();
    kept         = handle_at(CAPACITY - 2);
    head_receive = handle_at(0);
    void'(tme_tb.u_compaction.match_slot(CAPACITY - 1));
    tme_tb.u_compaction.drain();

    tme_tb.u_traffic.ready_held(1'b0);
    for (int i = 0; i <= RESULT_CREDITS; i++)
      void'(tme_tb.u_compaction.fill_header(1700 + i));
    tme_tb.u_traffic.wait_cycles(40);
    first = tme_tb.u_compaction.fill_post(1720);
    void'(tme_tb.u_compaction.fill_post(1721));
    tme_tb.u_traffic.wait_cycles(80);

    tme_tb.u_traffic.ready_high();
    void'(tme_tb.u_compaction.match_handle(head_receive));
    tme_tb.u_compaction.wait_posts(400);
    tme_tb.u_compaction.drain();
    tme_tb.u_compaction.note_wait("second post");
    expect_kept(kept, CAPACITY - 2, "receive in slot 1,022");
    expect_kept(first, CAPACITY - 1, "first post");
  endtask

  // ==========================================================================
  // Head step just before a scan
  // ==========================================================================

  // The ring is full with the head at slot 15, the last of group 0. A stream
  // of headers matches the head receive, then the receive in slot 24, and
  // then nothing, so that the free count's base stays at slot 15 for a few
  // cycles after the head has stepped. The post's offer is stepped over
  // three cycles, so that whatever the issue phase, at one offer or more its
  // scan starts in the first cycle with the head at slot 16. The reach must
  // count from slot 16, the head at the scan's start, so that the release of
  // slot 24 after the first read holds the move of slot 23. At every offer a
  // move is held, and a header of the stream is then held until the source's
  // buckets are known.
  task automatic step_before_scan();
    logic [15:0] stream[$];
    longint      apart;
    int          widest;

    tme_tb.u_compaction.step("compaction, head step just before a scan");
    for (int offer = 11; offer <= 13; offer++) begin
      tme_tb.u_compaction.fresh();
      tail_to(15);
      tme_tb.u_compaction.fill();
      stream.delete();
      even_cycle();
      stream.push_back(tme_tb.u_compaction.match_slot(15));
      stream.push_back(tme_tb.u_compaction.fill_header(1620));
      stream.push_back(tme_tb.u_compaction.match_slot(24));
      for (int i = 0; i < 7; i++)
        stream.push_back(tme_tb.u_compaction.fill_header(1621 + i));
      void'(tme_tb.u_compaction.fill_post(1390, offer));
      tme_tb.u_compaction.wait_posts(400);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.note_wait($sformatf("post offered %0d cycles after the headers", offer));

      widest = 0;
      for (int i = 1; i < stream.size(); i++) begin
        apart = tme_tb.u_compaction.result_cycle_of(stream[i])
              - tme_tb.u_compaction.result_cycle_of(stream[i - 1]);
        if (int'(apart) > widest)
          widest = int'(apart);
      end
      tme_tb.u_compaction.check(widest >= 4,
                                $sformatf("post offered %0d cycles after the headers: no header held, results at most %0d cycles apart",
                                          offer, widest));
    end
  endtask

  task automatic redirect();
    commit_either_side();
    commit_each_cycle();
    commit_at_wrap();
    free_before_wrap();
    commit_in_read_group();
    commit_on_held_source();
    head_steps_in_scan();
    wait_ends_in_flight();
    commit_behind_tail_step();
    commit_during_chain();
    commit_with_reissue();
    release_beyond_scan_end();
    step_behind_header();
    step_before_scan();
    tme_tb.figure("post_wait_cycles_first_move", $sformatf("%0d", longest_first_move));
  endtask

endmodule
