// ============================================================================
// tme_tb_control_tests.sv
// Register, pass-through and reset runs
// ============================================================================

module tme_tb_control_tests;

  import tme_pkg::*;
  import tme_ref_pkg::*;

  localparam logic [15:0] UNMAPPED[7] = '{16'h0028, 16'h0030, 16'h00FC, 16'h0160,
                                         16'h0180, 16'h1000, 16'hFFFC};
  localparam logic [15:0] READ_ONLY[8] = '{REG_ID, REG_OCCUPANCY, REG_HEADERS, REG_POSTS,
                                          REG_MATCHES, REG_NO_MATCHES, REG_REISSUES,
                                          REG_CAPACITY};

  tme_random random;
  longint    seed;
  bit        reads_stop;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random     = new(64'(seed) ^ 64'h4354_524C_0000_0000);
    reads_stop = 1'b0;
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  function automatic void pair(logic [15:0] ctx, logic [31:0] src, logic [31:0] tag);
    tme_tb.u_stimulus.push_post(post_word(ctx, src, tag, random.word(), 1'b0, 1'b0));
    tme_tb.u_stimulus.push_header(header_word(ctx, src, tag, 16'(random.word())), 2);
  endfunction

  function automatic void background_traffic();
    tme_tb.u_stimulus.default_pools();
    tme_tb.u_stimulus.src_pool.push_back(32'h0101);
    tme_tb.u_stimulus.gen_match_percent = 75;
    tme_tb.u_traffic.ready_random(80);
    tme_tb.u_stimulus.start_generator(1_000_000, 1_000_000);
  endfunction

  task automatic end_traffic(string where);
    tme_tb.u_stimulus.stop_generator();
    tme_tb.u_traffic.ready_high();
    tme_tb.u_stimulus.drain(where, 40000);
    tme_tb.u_checks.clear_ring(where);
    tme_tb.u_checks.compare_registers(where);
  endtask

  // Reads acknowledged within 200 ns of the end of a match reset are served
  // before the table clear of 256 cycles ends, so STATUS.init_busy is still
  // set and no header can have been counted yet.
  task automatic read_after_match_reset(string where);
    logic [31:0] data;
    tme_tb.u_register.read(REG_STATUS, data);
    if (tme_tb.u_register.ack_time - tme_tb.match_rise < 200.0 && !data[1])
      tme_tb.fail($sformatf("%s: STATUS reads %08h without init_busy right after match reset",
                            where, data));
    tme_tb.u_register.read(REG_HEADERS, data);
    if (tme_tb.u_register.ack_time - tme_tb.match_rise < 200.0 && data != 0)
      tme_tb.fail($sformatf("%s: HEADERS reads %0d right after match reset", where, data));
  endtask

  task automatic read_loop();
    logic [31:0] data;
    bit          done;
    while (!reads_stop) begin
      tme_tb.u_register.access(1'b0, REG_ID, '0, data, done);
      if (done && data != ENGINE_ID)
        tme_tb.fail($sformatf("ID reads %08h during traffic", data));
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic registers();
    logic [31:0] src_keys[8];
    logic [31:0] tag_keys[8];
    logic [31:0] ctx_keys[8];
    logic [31:0] written;
    logic [31:0] expected;
    logic [15:0] address;
    int          headers_before;
    int          posts_before;

    tme_tb.u_traffic.ready_high();

    // reset values and address decoding
    tme_tb.u_checks.compare_registers("registers, reset values");
    tme_tb.u_checks.compare_keys("registers, default keys");
    tme_tb.u_register.expect_read(REG_ID | 16'h3, ENGINE_ID, "registers, byte offset");
    tme_tb.u_register.expect_read(REG_CAPACITY | 16'h1, 32'(CAPACITY), "registers, byte offset");
    foreach (UNMAPPED[i]) begin
      tme_tb.u_register.write(UNMAPPED[i], 32'hFFFF_FFFF);
      tme_tb.u_register.expect_read(UNMAPPED[i], 32'h0, "registers, unmapped");
    end
    foreach (READ_ONLY[i])
      tme_tb.u_register.write(READ_ONLY[i], 32'h5A5A_A5A5);
    tme_tb.u_checks.compare_registers("registers, read-only writes");

    // counters
    for (int i = 0; i < 6; i++)
      pair(16'h11, 32'(i), 32'h21);
    tme_tb.u_stimulus.push_post(post_word(16'h11, 32'h0, 32'h22, 32'h1, 1'b1, 1'b0));
    tme_tb.u_stimulus.push_post(post_word(16'h11, 32'h0130, 32'h23, 32'h2, 1'b0, 1'b0));
    tme_tb.u_stimulus.push_post(post_word(16'h11, 32'h31, 32'h23, 32'h3, 1'b0, 1'b0));
    tme_tb.u_stimulus.drain("registers, posts");
    tme_tb.u_stimulus.push_header(header_word(16'h11, 32'h31, 32'h23, 16'h1));
    tme_tb.u_stimulus.push_header(header_word(16'h11, 32'h77, 32'h77, 16'h2));
    tme_tb.u_stimulus.push_header(header_word(16'h11, 32'h31, 32'h23, 16'h3));
    tme_tb.u_stimulus.drain("registers, headers");
    tme_tb.u_checks.compare_registers("registers, counters");

    // key write refused while enabled on an empty engine, then W1C
    tme_tb.u_checks.clear_ring("registers, counters");
    tme_tb.u_checks.wait_empty("registers, counters");
    tme_tb.u_checks.write_register(REG_SRC_KEY + 16'h8, 32'h1234_5678);
    tme_tb.u_checks.compare_registers("registers, refused while enabled");
    tme_tb.u_checks.compare_keys("registers, refused while enabled");
    tme_tb.u_checks.write_register(REG_STATUS, 32'h0);
    tme_tb.u_checks.compare_registers("registers, STATUS written with zero");
    tme_tb.u_checks.write_register(REG_STATUS, 32'h4);
    tme_tb.u_checks.compare_registers("registers, key_refused cleared");

    // disabled: no acceptance, key write refused while not empty
    tme_tb.u_checks.write_register(REG_CTRL, 32'h0);
    tme_tb.u_traffic.wait_cycles(8);
    headers_before = tme_tb.u_traffic.headers_accepted;
    posts_before   = tme_tb.u_traffic.posts_accepted;
    pair(16'h12, 32'h1, 32'h1);
    pair(16'h12, 32'h2, 32'h2);
    tme_tb.u_traffic.wait_cycles(200);
    if (tme_tb.u_traffic.headers_accepted != headers_before
        || tme_tb.u_traffic.posts_accepted != posts_before
        || tme_tb.u_traffic.hdr_ready_seen || tme_tb.u_traffic.post_ready_seen)
      tme_tb.fail("registers: request accepted with CTRL.enable at 0");
    tme_tb.u_stimulus.push_post(post_word(16'h12, 32'h3, 32'h3, 32'h3, 1'b0, 1'b0));
    tme_tb.u_traffic.wait_cycles(100);
    tme_tb.u_checks.write_register(REG_CTRL, 32'h1);
    tme_tb.u_stimulus.drain("registers, receive for the refused key write");
    tme_tb.u_checks.write_register(REG_CTRL, 32'h0);
    tme_tb.u_checks.write_register(REG_TAG_KEY + 16'h4, 32'h0BAD_F00D);
    tme_tb.u_checks.compare_keys("registers, refused while not empty");
    tme_tb.u_checks.write_register(REG_CTRL, 32'h1);
    tme_tb.u_stimulus.drain("registers, enabled again");
    tme_tb.u_checks.write_register(REG_STATUS, 32'h4);
    tme_tb.u_checks.compare_registers("registers, enabled again");

    // disabled in mid-traffic: requests in flight still finish
    tme_tb.u_stimulus.default_pools();
    tme_tb.u_stimulus.start_generator(100_000, 100_000);
    tme_tb.u_traffic.wait_cycles(300);
    tme_tb.u_register.write(REG_CTRL, 32'h0);
    tme_tb.u_traffic.wait_cycles(8);
    headers_before = tme_tb.u_traffic.headers_accepted;
    posts_before   = tme_tb.u_traffic.posts_accepted;
    tme_tb.u_traffic.wait_cycles(300);
    if (tme_tb.u_traffic.headers_accepted != headers_before
        || tme_tb.u_traffic.posts_accepted != posts_before)
      tme_tb.fail("registers: request accepted after CTRL.enable was cleared in mid-traffic");
    if (tme_tb.u_traffic.expected.size() != 0)
      tme_tb.fail($sformatf("registers: %0d results missing with CTRL.enable at 0",
                            tme_tb.u_traffic.expected.size()));
    tme_tb.u_stimulus.stop_generator();
    tme_tb.u_register.write(REG_CTRL, 32'h1);
    tme_tb.u_stimulus.drain("registers, disabled in mid-traffic");
    tme_tb.u_checks.clear_ring("registers, disabled in mid-traffic");
    tme_tb.u_checks.compare_registers("registers, disabled in mid-traffic");

    // keys accepted while disabled and empty
    for (int b = 0; b < 8; b++) begin
      src_keys[b] = (random.word() & 32'hFFFF_FF00) | 32'(random.range(1, 255));
      tag_keys[b] = (random.word() & 32'hFFFF_FF00) | 32'(random.range(1, 255));
      ctx_keys[b] = (random.word() & 32'hFFFF_FF00) | 32'(random.range(1, 255)) | 32'hFFFF_0000;
    end
    tme_tb.u_checks.load_keys(src_keys, tag_keys, ctx_keys, "registers, key load");
    tme_tb.u_checks.compare_registers("registers, keys loaded");

    // written low bytes read zero
    for (int i = 0; i < 24; i++) begin
      address = REG_SRC_KEY + 16'(4 * i);
      if (i < 8)
        written = src_keys[i];
      else if (i < 16)
        written = tag_keys[i - 8];
      else
        written = ctx_keys[i - 16];
      expected = written & ((i < 16) ? 32'hFFFF_FF00 : 32'h0000_FF00);
      if (tme_tb.u_traffic.model.register_read(address) != expected)
        tme_tb.fail($sformatf("registers: model holds %08h for key word %0d, written %08h",
                              tme_tb.u_traffic.model.register_read(address), i, written));
      tme_tb.u_register.expect_read(address, expected,
                                    $sformatf("registers, key word %0d written %08h", i, written));
    end

    for (int i = 0; i < 8; i++)
      pair(16'h13, random.word(), random.word());
    tme_tb.u_stimulus.drain("registers, programmed keys");
    tme_tb.u_checks.compare_registers("registers, programmed keys");

    key_write_during_compaction();

    // match reset restores every register
    tme_tb.u_checks.write_register(REG_CTRL, 32'h0);
    tme_tb.pulse_match_reset();
    read_after_match_reset("registers");
    tme_tb.u_stimulus.wait_ready("registers, after match reset");
    tme_tb.u_checks.compare_registers("registers, after match reset");
    tme_tb.u_checks.compare_keys("registers, after match reset");
  endtask

  // Protocol Models, section 8, case 27. Receives 0 to 299 move up one slot
  // each while a post waits, and two key writes with CTRL.enable at 0 fall
  // among the moves. The ring is never empty, so both are refused. The wait
  // is not held to W, since the engine takes no post while disabled.
  task automatic key_write_during_compaction();
    logic [31:0] status;

    tme_tb.u_compaction.step("registers, key write during compaction");
    tme_tb.u_compaction.fresh();
    tme_tb.u_compaction.fill();
    void'(tme_tb.u_compaction.match_slot(300));
    tme_tb.u_stimulus.drain_headers("registers, key write during compaction");
    void'(tme_tb.u_compaction.fill_post(1200));
    tme_tb.u_traffic.wait_cycles(200);
    tme_tb.u_traffic.wait_unbounded = 1'b1;
    tme_tb.u_checks.write_register(REG_CTRL, 32'h0);
    tme_tb.u_checks.write_register(REG_SRC_KEY + 16'h4, 32'h1357_9BDF);
    tme_tb.u_checks.write_register(REG_CTX_KEY + 16'h8, 32'h0000_2468);
    tme_tb.u_register.read(REG_STATUS, status);
    if (!status[2])
      tme_tb.fail($sformatf("registers, key write during compaction: STATUS reads %08h without key_refused",
                            status));
    tme_tb.u_checks.compare_keys("registers, key write during compaction");
    tme_tb.u_checks.write_register(REG_CTRL, 32'h1);
    tme_tb.u_compaction.wait_posts(172 + 14 * 300 + 400);
    tme_tb.u_compaction.drain();
    tme_tb.u_traffic.wait_unbounded = 1'b0;
    tme_tb.u_compaction.note_wait("post");
    tme_tb.u_compaction.expect_followed(0, 300);
    tme_tb.u_checks.write_register(REG_STATUS, 32'h4);
    tme_tb.u_checks.compare_registers("registers, key write during compaction");
    tme_tb.u_checks.compare_keys("registers, key write during compaction");
    tme_tb.u_traffic.step_label = "";
  endtask

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  task automatic passthrough();
    tme_tb.u_stimulus.default_pools();
    tme_tb.u_stimulus.start_generator(400, 400);
    tme_tb.u_traffic.ready_random(70);

    tme_tb.u_pass.select("random");
    #1000.0;
    tme_tb.u_pass.select("walk");
    #(1.0 * RXD_W + 10.0);
    tme_tb.u_pass.select("alternate");
    #200.0;
    tme_tb.u_pass.select("hold");
    #50.0;
    tme_tb.u_pass.select("random");
    #300.3;
    tme_tb.pulse_pass_reset();
    #500.0;
    tme_tb.pulse_pass_reset(20.0);
    #500.0;

    tme_tb.note($sformatf("passthrough: %0d cycles checked", tme_tb.u_pass.checked));
    if (tme_tb.u_pass.checked < 3000)
      tme_tb.fail("passthrough: too few cycles checked");
    end_traffic("passthrough");
  endtask

  // ==========================================================================
  // Resets alone
  // ==========================================================================

  task automatic reset_alone();
    background_traffic();

    for (int round = 0; round < 2; round++) begin
      // match domain, first register access right after
      tme_tb.u_traffic.wait_cycles(random.range(200, 500));
      #(random.below(1000) / 1000.0);
      tme_tb.pulse_match_reset();
      read_after_match_reset("reset_alone");
      tme_tb.u_stimulus.wait_ready("reset_alone, match");
      tme_tb.u_traffic.wait_cycles(300);

      // register domain during a transfer
      reads_stop = 1'b0;
      fork
        read_loop();
        begin
          #(random.range(30, 200) * 1.0 + 0.3);
          reads_stop = 1'b1;
          tme_tb.pulse_csr_reset();
          tme_tb.u_register.expect_read(REG_CAPACITY, 32'(CAPACITY), "reset_alone, csr");
        end
      join
      tme_tb.u_register.expect_read(REG_ID, ENGINE_ID, "reset_alone, csr");
      tme_tb.u_traffic.wait_cycles(300);

      // pass-through domain
      #(random.below(1000) / 1000.0);
      tme_tb.pulse_pass_reset();
      tme_tb.u_traffic.wait_cycles(300);
    end

    tme_tb.note($sformatf("reset_alone: %0d results since the last match reset",
                          tme_tb.u_traffic.results_taken));
    end_traffic("reset_alone");
    reset_during_compaction();
  endtask

  // ==========================================================================
  // Resets during compaction
  // ==========================================================================

  // Protocol Models, section 8, case 26. Slot 1 of a full ring is freed and a
  // post is offered on an even cycle, so the move of slot 0 into slot 1
  // follows at the same cycles each time. A first pass finds the cycle in
  // which the post is taken; the move issues about 13 cycles earlier and is
  // released 4 cycles earlier, and its source is read before the issue.
  // Each later pass asserts one reset in one of those cycles.
  localparam int MOVE_FIRST = 16;
  localparam int MOVE_LAST  = 4;
  localparam int STEP_FIRST = 6;
  localparam int STEP_LAST  = 2;

  // With the header on the slot after the head offered REDIRECT_DELAY cycles
  // after the post, its release falls behind the scan about twelve cycles
  // later and holds the move at once. The resets then step from just before
  // that release through the move to its release.
  localparam int REDIRECT_DELAY = 24;
  localparam int REDIRECT_FIRST = 9;

  // kind 0: match reset, 1: register reset, 2: pass-through reset. With
  // redirect the post is offered first and the header after it.
  task automatic compaction_pass(bit tail, int kind, int offset, output int taken,
                                 input bit redirect = 1'b0);
    longint origin;
    int     posts_before;
    int     head;
    logic [15:0] first;
    logic [15:0] second;

    head = tme_tb.u_traffic.model.receive_slot(0);
    if (!redirect) begin
      if (tail)
        void'(tme_tb.u_compaction.match_slot((tme_tb.u_traffic.model.tail_slot() + CAPACITY - 1)
                                             % CAPACITY));
      else
        void'(tme_tb.u_compaction.match_slot((head + 1) % CAPACITY));
      tme_tb.u_stimulus.drain_headers("reset_alone, reset during compaction");
    end
    while (tme_tb.u_traffic.cycle % 2 != 0)
      tme_tb.u_traffic.wait_cycles(1);
    origin       = tme_tb.u_traffic.cycle;
    posts_before = tme_tb.u_traffic.posts_accepted;
    void'(tme_tb.u_compaction.fill_post(1300 + offset));
    if (redirect)
      void'(tme_tb.u_compaction.match_slot((head + 1) % CAPACITY, REDIRECT_DELAY));
    if (offset >= 0) begin
      tme_tb.u_traffic.wait_cycles(offset);
      #(0.2);
      case (kind)
        0:       tme_tb.pulse_match_reset();
        1:       tme_tb.pulse_csr_reset();
        default: tme_tb.pulse_pass_reset();
      endcase
    end
    if (kind == 0 && offset >= 0) begin
      tme_tb.u_stimulus.wait_ready("reset_alone, reset during compaction");
      tme_tb.u_compaction.wait_posts(400);
      tme_tb.u_compaction.drain();

      // bitmaps clear: a receive of the old ring is not found, and the first
      // post after the reset, taken before it or offered anew, is in slot 0
      if (tme_tb.u_traffic.model.live() == 0) begin
        void'(tme_tb.u_compaction.fill_post(1400 + offset));
        tme_tb.u_compaction.wait_posts(400);
        tme_tb.u_compaction.drain();
      end
      first  = tme_tb.u_compaction.fill_header(1);
      second = tme_tb.u_compaction.match_handle(tme_tb.u_traffic.model.ring[0].handle);
      tme_tb.u_compaction.drain();
      tme_tb.u_compaction.expect_result(first, 1'b0, '0, -1, 0, "receive of the ring before the reset");
      tme_tb.u_compaction.expect_result(second, 1'b1, tme_tb.u_compaction.next_handle, 0, 0,
                                        "first post after the reset");
      taken = -1;
      return;
    end
    tme_tb.u_compaction.wait_posts(400);
    taken = int'(tme_tb.u_traffic.last_post_cycle - origin);
    tme_tb.u_compaction.drain();
    if (kind != 0)
      tme_tb.u_register.expect_read(REG_CAPACITY, 32'(CAPACITY), "reset_alone, register reset");
  endtask

  task automatic reset_during_compaction();
    int taken;
    int move_taken;
    int step_taken;
    int redirect_taken;

    tme_tb.u_compaction.step("reset_alone, reset during compaction");
    tme_tb.u_traffic.ready_high();

    // cycles of a move and of a tail step without a reset
    tme_tb.u_compaction.fresh();
    tme_tb.u_compaction.fill();
    compaction_pass(1'b0, 0, -1, move_taken);
    compaction_pass(1'b1, 0, -1, step_taken);
    compaction_pass(1'b0, 0, -1, redirect_taken, 1'b1);
    tme_tb.note($sformatf("reset_alone: post taken %0d cycles after it was offered for a move, %0d for a tail step, %0d for a move held on a release",
                          move_taken, step_taken, redirect_taken));

    // match reset in each cycle, a full ring each time
    for (int offset = move_taken - MOVE_FIRST; offset <= move_taken - MOVE_LAST; offset++) begin
      tme_tb.u_compaction.fresh();
      tme_tb.u_compaction.fill();
      compaction_pass(1'b0, 0, offset, taken);
    end
    for (int offset = step_taken - STEP_FIRST; offset <= step_taken - STEP_LAST; offset++) begin
      tme_tb.u_compaction.fresh();
      tme_tb.u_compaction.fill();
      compaction_pass(1'b1, 0, offset, taken);
    end
    for (int offset = REDIRECT_DELAY + REDIRECT_FIRST; offset <= redirect_taken - MOVE_LAST; offset++) begin
      tme_tb.u_compaction.fresh();
      tme_tb.u_compaction.fill();
      compaction_pass(1'b0, 0, offset, taken, 1'b1);
    end

    // the other two resets in the same cycles change nothing
    tme_tb.u_compaction.fresh();
    tme_tb.u_compaction.fill();
    for (int kind = 1; kind <= 2; kind++) begin
      for (int offset = move_taken - MOVE_FIRST; offset <= move_taken - MOVE_LAST; offset++)
        compaction_pass(1'b0, kind, offset, taken);
      for (int offset = step_taken - STEP_FIRST; offset <= step_taken - STEP_LAST; offset++)
        compaction_pass(1'b1, kind, offset, taken);
      for (int offset = REDIRECT_DELAY + REDIRECT_FIRST; offset <= redirect_taken - MOVE_LAST; offset++)
        compaction_pass(1'b0, kind, offset, taken, 1'b1);
    end
    tme_tb.u_checks.clear_ring("reset_alone, reset during compaction");
    tme_tb.u_checks.compare_registers("reset_alone, reset during compaction");
    tme_tb.u_traffic.step_label = "";
  endtask

  // ==========================================================================
  // Laps of a nearly full ring
  // ==========================================================================

  // Posts are offered back to back while headers follow whenever the ring
  // holds LAP_LIVE receives or more, so every slot is allocated and freed on
  // each lap. A post that waits longer than LAP_WAIT cycles means a freed
  // slot was never given back to the tail.
  localparam int LAP_LIVE  = CAPACITY - 16;
  localparam int LAP_WAIT  = 64;
  localparam int LAP_DEFER = 4;

  function automatic void lap_keys(int index, output logic [15:0] ctx, output logic [31:0] src);
    ctx = 16'(16'h60 + ((index >> 8) & 3));
    src = 32'(index & 255);
  endfunction

  // Headers take the receives in posting order, except that one in every
  // LAP_DEFER waits until the next LAP_DEFER - 1 are matched, which gives
  // the head time to reach its slot. A slot freed before its own match then
  // shows as a receive that the head has already passed. The deferred
  // residue moves on every lap, so four laps defer every slot once.
  function automatic bit deferred(int index);
    return (index % LAP_DEFER) == ((index / CAPACITY) % LAP_DEFER);
  endfunction

  task automatic laps(int count, string where);
    logic [15:0] ctx;
    logic [31:0] src;
    int          order[$];
    int          posted;
    int          accepted;
    int          waited;
    int          longest;

    for (int i = 0; i < count; i++) begin
      if (!deferred(i))
        order.push_back(i);
      if (i >= LAP_DEFER - 1 && deferred(i - LAP_DEFER + 1))
        order.push_back(i - LAP_DEFER + 1);
    end

    posted   = 0;
    accepted = tme_tb.u_traffic.posts_accepted;
    waited   = 0;
    longest  = 0;
    while (posted < count || !tme_tb.u_traffic.posts_idle()) begin
      if (posted < count && tme_tb.u_stimulus.post_queue.size() == 0) begin
        lap_keys(posted, ctx, src);
        tme_tb.u_stimulus.push_post(post_word(ctx, src, 32'h46, random.word(), 1'b0, 1'b0));
        posted++;
      end
      if (tme_tb.u_traffic.model.live() >= LAP_LIVE && !tme_tb.u_traffic.hdr_valid
          && tme_tb.u_stimulus.header_queue.size() == 0) begin
        lap_keys(order.pop_front(), ctx, src);
        tme_tb.u_stimulus.push_header(header_word(ctx, src, 32'h46, 16'(posted)));
      end

      // sampled after the traffic agent has acted on this edge
      tme_tb.u_traffic.wait_cycles(1);
      #(0.3);
      if (tme_tb.u_traffic.posts_accepted != accepted) begin
        accepted = tme_tb.u_traffic.posts_accepted;
        waited   = 0;
      end else if (tme_tb.u_traffic.post_valid) begin
        waited++;
        if (waited > longest)
          longest = waited;
        if (waited > LAP_WAIT) begin
          tme_tb.fail($sformatf("%s: post waiting %0d cycles after %0d posts, %0d receives live",
                                where, waited, posted, tme_tb.u_traffic.model.live()));
          break;
        end
      end
    end
    tme_tb.u_stimulus.drain_headers(where);
    tme_tb.note($sformatf("%s: %0d posts, longest wait %0d cycles", where, posted, longest));
  endtask

  // ==========================================================================
  // Resets together
  // ==========================================================================

  // The run starts with every reset high and random inputs, so that the
  // engine holds arbitrary state when the three resets fall together.
  task automatic reset_together();
    tme_tb.u_traffic.scramble  = 1'b1;
    tme_tb.u_register.scramble = 1'b1;
    #200.0;
    tme_tb.pulse_all_resets();
    read_after_match_reset("reset_together, from random state");
    tme_tb.u_stimulus.wait_ready("reset_together, from random state");
    tme_tb.u_checks.compare_registers("reset_together, reset values");
    tme_tb.u_checks.compare_keys("reset_together, reset values");

    // every slot allocated and freed once
    tme_tb.u_traffic.ready_high();
    for (int i = 0; i < CAPACITY + 76; i++)
      pair(16'(16'h20 + (i >> 8)), 32'(i & 255), 32'h44);
    tme_tb.u_stimulus.drain("reset_together, sweep", 40000);
    tme_tb.u_checks.clear_ring("reset_together, sweep");
    tme_tb.u_checks.compare_registers("reset_together, sweep");

    // four laps matched with the ring nearly full, reset while it stays so
    laps(5 * CAPACITY, "reset_together, laps");
    tme_tb.u_checks.compare_registers("reset_together, laps");

    // again in mid-traffic
    background_traffic();
    tme_tb.u_traffic.wait_cycles(400);
    tme_tb.pulse_all_resets();
    read_after_match_reset("reset_together, mid-traffic");
    tme_tb.u_stimulus.wait_ready("reset_together, mid-traffic");
    tme_tb.u_traffic.wait_cycles(400);
    end_traffic("reset_together");
  endtask

  // ==========================================================================
  // Resets in each cycle of a register transfer
  // ==========================================================================

  task automatic reset_csr_cycles();
    int          length;
    logic [31:0] data;
    bit          done;
    bit          write;
    logic [15:0] address;

    tme_tb.u_traffic.ready_high();
    tme_tb.u_register.expect_read(REG_ID, ENGINE_ID, "reset_csr_cycles, first read");
    length = tme_tb.u_register.transfer_cycles + 2;
    tme_tb.note($sformatf("reset_csr_cycles: transfer of %0d cycles, acknowledge after %0d",
                          tme_tb.u_register.transfer_cycles, tme_tb.u_register.ack_cycles));

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= length; offset++) begin
        write   = (offset % 2) == 1;
        address = write ? REG_SRC_KEY + 16'(4 * (offset % 8)) : REG_ID;

        // kind 0: register reset, 1: match reset, 2: both
        fork
          tme_tb.u_register.access(write, address, 32'hC0DE_0000 + 32'(offset), data, done);
          begin
            wait (tme_tb.csr_req);
            repeat (offset)
              @(posedge tme_tb.clk_csr);
            #3.0;
            case (kind)
              0:       tme_tb.pulse_csr_reset();
              1:       tme_tb.pulse_match_reset();
              default: fork
                         tme_tb.pulse_csr_reset();
                         tme_tb.pulse_match_reset();
                       join
            endcase
          end
        join

        if (kind == 1 && !done)
          tme_tb.fail($sformatf("reset_csr_cycles: transfer abandoned by a match reset at cycle %0d",
                                offset));
        if (done && !write && data != ENGINE_ID)
          tme_tb.fail($sformatf("reset_csr_cycles: ID reads %08h with a reset at cycle %0d",
                                data, offset));

        // later transfers
        if (kind != 0)
          tme_tb.u_stimulus.wait_ready("reset_csr_cycles, match");
        tme_tb.u_register.expect_read(REG_CAPACITY, 32'(CAPACITY), "reset_csr_cycles, later");
        tme_tb.u_register.expect_read(address, tme_tb.u_traffic.model.register_read(address),
                                      "reset_csr_cycles, key after a refused write");
        tme_tb.u_checks.write_register(REG_STATUS, 32'h4);
        tme_tb.u_register.expect_read(REG_STATUS, 32'h1, "reset_csr_cycles, STATUS", 32'hF);
        tme_tb.u_register.expect_read(REG_CTRL, 32'h1, "reset_csr_cycles, CTRL");
        pair(16'h50, 32'(offset), 32'(kind));
        tme_tb.u_stimulus.drain("reset_csr_cycles, traffic");
      end
    end
    tme_tb.u_checks.compare_registers("reset_csr_cycles");
  endtask

endmodule
