// ============================================================================
// tme_tb_traffic.sv
// Header, post and result agents with scoreboard
// ============================================================================

module tme_tb_traffic
  import tme_pkg::*;
  import tme_ref_pkg::*;
(
  input  logic                clk_match,
  input  logic                rst_match_n,
  output logic                hdr_valid,
  input  logic                hdr_ready,
  output logic [HDR_W-1:0]    hdr_data,
  output logic                post_valid,
  input  logic                post_ready,
  output logic [POST_W-1:0]   post_data,
  input  logic                res_valid,
  output logic                res_ready,
  input  logic [RESULT_W-1:0] res_data
);

  // Inputs change this long after the rising edge and outputs are sampled
  // on the falling edge, so that no sample races the design's own edge.
  localparam real DRIVE_SKEW  = 0.1;
  localparam int  RESET_ACTS  = 5;
  localparam int  READY_LIMIT = 300;

  // A post is taken within about twelve cycles when nothing ahead of it
  // waits, so one accepted this long before a window has issued.
  localparam int  QUIET_CYCLES = 32;

  typedef struct {
    result_t             result;
    longint              accepted;
    longint              shown;
    int                  aliases;
    bit                  post_waiting;
    int                  ahead;
    int                  ahead_aliases;
  } expected_t;


  typedef enum int {READY_HIGH, READY_RANDOM, READY_HELD} ready_mode_t;

  // ==========================================================================
  // State
  // ==========================================================================

  tme_ref_model        model;
  tme_random           random;
  longint              seed;
  expected_t           expected[$];
  int                  expected_aliases  = 0;

  // result ready
  ready_mode_t         ready_mode        = READY_HIGH;
  int                  ready_percent     = 100;
  bit                  ready_level       = 1'b1;

  // random drive before the first reset
  bit                  scramble          = 1'b0;

  // reset tracking
  longint              cycle             = 0;
  bit                  armed             = 1'b0;
  int                  reset_low         = 0;
  int                  since_release     = -1;
  bit                  ready_after_reset = 1'b0;

  // samples of the falling edge
  bit                  hdr_ready_seen    = 1'b0;
  bit                  post_ready_seen   = 1'b0;
  bit                  res_valid_seen    = 1'b0;
  logic [RESULT_W-1:0] res_data_seen     = '0;
  bit                  last_res_valid    = 1'b0;
  bit                  last_res_ready    = 1'b0;
  logic [RESULT_W-1:0] last_res_data     = '0;
  bit                  hdr_taken         = 1'b0;
  bit                  post_taken        = 1'b0;

  // statistics
  longint              first_accept;
  longint              last_accept;
  longint              accepted;
  int                  headers_accepted;
  int                  posts_accepted;
  int                  posts_wildcard;
  int                  results_taken;
  int                  reissues_seen;
  int                  slots_unknown;
  int                  max_latency;
  longint              last_header_cycle = -1;
  longint              last_post_cycle   = -1;
  int                  latency_log[$];
  int                  alias_log[$];

  // acceptance cycles of directed sequences
  bit                  log_accepts       = 1'b0;
  longint              post_accept_log[$];
  longint              header_accept_log[$];

  // results as seen, for checks of a directed case
  logic [RESULT_W-1:0] result_log[$];
  longint              result_cycle_log[$];
  bit                  header_waiting_log[$];
  int                  header_ahead_log[$];
  int                  header_ahead_alias_log[$];

  // compaction windows: a post waits while the engine may lack a slot
  bit                  window_active     = 1'b0;
  bit                  window_quiet      = 1'b0;
  bit                  window_clean      = 1'b0;
  longint              window_start      = -1;
  bit                  wait_ready_low    = 1'b0;
  bit                  wait_unbounded    = 1'b0;
  longint              aliases_accepted  = 0;
  longint              aliases_resolved  = 0;
  longint              window_aliases    = 0;
  int                  window_ahead      = 0;
  int                  window_headers    = 0;
  int                  frames_started    = 0;
  post_wait_t          post_wait_log[$];
  compaction_t         compaction_log[$];
  int                  max_post_wait     = 0;
  int                  wait_overruns     = 0;
  string               step_label        = "";

  function automatic void clear_statistics();
    first_accept     = -1;
    last_accept      = -1;
    accepted         = 0;
    headers_accepted = 0;
    posts_accepted   = 0;
    posts_wildcard   = 0;
    results_taken    = 0;
    reissues_seen    = 0;
    slots_unknown    = 0;
    frames_started   = 0;
    max_latency      = 0;
    max_post_wait    = 0;
    latency_log.delete();
    alias_log.delete();
    result_log.delete();
    result_cycle_log.delete();
    header_waiting_log.delete();
    header_ahead_log.delete();
    header_ahead_alias_log.delete();
    post_wait_log.delete();
    compaction_log.delete();
  endfunction

  initial begin
    hdr_valid  = 1'b0;
    hdr_data   = '0;
    post_valid = 1'b0;
    post_data  = '0;
    res_ready  = 1'b0;
    seed       = 1;
    void'($value$plusargs("seed=%d", seed));
    model      = new();
    random     = new(64'(seed) ^ 64'h5452_4146_4649_4300);
    clear_statistics();

    forever begin
      @(negedge clk_match);
      hdr_ready_seen  = hdr_ready;
      post_ready_seen = post_ready;
      res_valid_seen  = res_valid;
      res_data_seen   = res_data;
      @(posedge clk_match);
      cycle = cycle + 1;
      observe();
      #(DRIVE_SKEW);
      drive();
    end
  end

  // ==========================================================================
  // Observation at the rising edge
  // ==========================================================================

  function automatic void flush();
    model.reset();
    expected.delete();
    expected_aliases = 0;
    armed            = 1'b1;
    scramble         = 1'b0;
    last_res_valid   = 1'b0;
    window_active    = 1'b0;
  endfunction

  function automatic void track_reset();
    if (!rst_match_n) begin
      scramble = 1'b0;
      if (reset_low < 1_000_000)
        reset_low++;
      since_release = -1;
      if (reset_low == RESET_ACTS)
        flush();
    end else if (reset_low > 0) begin
      if (reset_low < RESET_ACTS)
        flush();
      reset_low         = 0;
      since_release     = 0;
      ready_after_reset = 1'b0;
    end
  endfunction

  function automatic void count_accept();
    if (first_accept < 0)
      first_accept = cycle;
    last_accept = cycle;
    accepted++;
  endfunction

  // ==========================================================================
  // Compaction windows
  // ==========================================================================

  function automatic longint oldest_due();
    if (expected.size() == 0)
      return -1;
    return expected[0].accepted;
  endfunction

  // A post waits and the engine may lack a slot for it, so compaction may
  // run. The wait is timed from here, and the window is quiet when no post
  // can still be waiting to issue and no header older than the last post is
  // in flight, so that the ring is as the model holds it.
  function automatic void open_window();
    if (window_active)
      return;
    model.forget(cycle, oldest_due());
    if (model.live() >= CAPACITY || !model.shortage_possible())
      return;
    window_active  = 1'b1;
    window_start   = cycle;
    window_quiet   = (last_post_cycle < cycle - QUIET_CYCLES)
                   && (expected.size() == 0 || expected[0].accepted > last_post_cycle);
    window_clean   = model.contiguous();
    wait_ready_low = 1'b0;
    window_aliases = aliases_resolved;
    window_headers = 0;
    window_ahead   = model.live() + model.unreleased;
  endfunction

  // W for j receives ahead of the free slot, with no reissue. A release that
  // the scan has passed holds the move at once, and otherwise the scan
  // reaches the freed slot's group within (j + 15) / 16 reads.
  function automatic int wait_bound(int receives_ahead);
    return 43 + 14 * receives_ahead + (receives_ahead + 15) / 16;
  endfunction

  // The waiting post is taken. The model follows the compaction that made
  // room when the window was quiet, and otherwise starts a new frame. A
  // window that opened and closed on a ring with no free slot inside and
  // saw no match had nothing to compact, whatever was in flight.
  function automatic void close_window();
    compaction_t outcome;
    post_wait_t  record;

    if (window_clean && model.contiguous()) begin
      outcome.valid          = 1'b1;
      outcome.tail_steps     = 0;
      outcome.moves          = 0;
      outcome.receives_ahead = 0;
      outcome.reason         = "";
    end else if (window_quiet) begin
      outcome = model.compact(1'b1, window_headers > 0);
    end else begin
      outcome.valid          = 1'b0;
      outcome.tail_steps     = 0;
      outcome.moves          = 0;
      outcome.receives_ahead = 0;
      outcome.reason         = "headers or posts in flight";
    end
    if (!outcome.valid) begin
      model.lose_slots();
      frames_started++;
    end
    compaction_log.push_back(outcome);

    record.start          = window_start;
    record.cycles         = int'(cycle - window_start);
    record.followed       = outcome.valid;
    record.receives_ahead = outcome.valid ? ((outcome.moves > 0) ? outcome.receives_ahead : 0)
                                          : window_ahead;
    record.reissues       = int'(aliases_accepted - window_aliases);
    record.bound          = wait_bound(record.receives_ahead) + 10 * record.reissues;
    record.checked        = !wait_ready_low;
    post_wait_log.push_back(record);
    if (record.cycles > max_post_wait)
      max_post_wait = record.cycles;
    if (record.checked && record.cycles > record.bound) begin
      wait_overruns++;
      tme_tb.fail($sformatf("%spost waited %0d cycles for a slot, over W = %0d (j %0d%s, %0d reissues)",
                            step_label, record.cycles, record.bound, record.receives_ahead,
                            outcome.valid ? "" : " at most", record.reissues));
    end
    window_active = 1'b0;
  endfunction

  function automatic void accept_post();
    receive_t entry;
    if (window_active)
      close_window();
    if (model.full())
      tme_tb.fail($sformatf("post accepted with no free slot (occupancy %0d, live %0d)",
                            model.occupancy(), model.live()));
    entry = model.post(post_data);
    posts_accepted++;
    if (entry.any_src || entry.any_tag)
      posts_wildcard++;
    last_post_cycle = cycle;
    post_taken      = 1'b1;
    if (log_accepts)
      post_accept_log.push_back(cycle);
    count_accept();
  endfunction

  function automatic void accept_header();
    result_t   result;
    expected_t entry;
    result               = model.header(hdr_data);
    entry.result         = result;
    entry.accepted       = cycle;
    entry.shown          = -1;
    entry.aliases        = result.aliases;
    entry.post_waiting   = window_active;
    entry.ahead          = expected.size();
    entry.ahead_aliases  = expected_aliases;
    expected.push_back(entry);
    expected_aliases += result.aliases;
    aliases_accepted += result.aliases;
    if (window_active)
      window_headers++;
    if (window_active && result.match) begin
      window_quiet = 1'b0;
      window_clean = 1'b0;
    end
    headers_accepted++;
    last_header_cycle = cycle;
    hdr_taken         = 1'b1;
    if (log_accepts)
      header_accept_log.push_back(cycle);
    count_accept();
  endfunction

  // The expected word is formed when the result is taken, since a result
  // of an earlier header may have given the slots of its frame. While a post
  // waits, a matched receive may have moved before its header issued, so
  // its slot is then only held below the capacity.
  function automatic void show_result(bit taken);
    expected_t           entry;
    logic [RESULT_W-1:0] word;
    logic [RESULT_W-1:0] mask;
    int                  latency;
    int                  slot;
    if (expected.size() == 0) begin
      tme_tb.fail($sformatf("result with no header outstanding: %s", result_text(res_data_seen)));
      return;
    end
    if (expected[0].shown < 0)
      expected[0].shown = cycle;
    if (!taken)
      return;

    entry = expected.pop_front();
    expected_aliases -= entry.aliases;
    word  = model.result_word(entry.result);
    mask  = model.result_mask(entry.result);
    if (window_active)
      mask[RES_SLOT_LSB +: RES_SLOT_W - 1] = '0;
    if (((res_data_seen ^ word) & mask) != '0)
      tme_tb.fail($sformatf("%sresult %0d: expected %s, seen %s%s", step_label, results_taken,
                            result_text(word), result_text(res_data_seen),
                            model.slot_known(entry.result) ? "" : " (slot only below the capacity)"));
    if (entry.result.match && (window_active || !model.slot_known(entry.result)))
      slots_unknown++;
    slot = int'(res_data_seen[RES_SLOT_LSB +: RES_SLOT_W]);
    if (!window_active)
      model.learn(entry.result, slot);
    if (entry.result.match)
      model.record_release(entry.result.number, cycle);
    aliases_resolved += entry.aliases;

    latency = int'(entry.shown - entry.accepted);
    latency_log.push_back(latency);
    alias_log.push_back(entry.aliases);
    result_log.push_back(res_data_seen);
    result_cycle_log.push_back(cycle);
    header_waiting_log.push_back(entry.post_waiting);
    header_ahead_log.push_back(entry.ahead);
    header_ahead_alias_log.push_back(entry.ahead_aliases);
    if (latency > max_latency)
      max_latency = latency;
    reissues_seen += entry.aliases;
    results_taken++;
  endfunction

  function automatic void observe();
    bit hdr_fire;
    bit post_fire;
    bit res_fire;

    track_reset();
    if (!armed)
      return;

    hdr_fire  = hdr_valid && hdr_ready_seen;
    post_fire = post_valid && post_ready_seen;
    res_fire  = res_valid_seen && res_ready;

    // outputs idle during match reset
    if (reset_low >= RESET_ACTS) begin
      if (hdr_ready_seen || post_ready_seen || res_valid_seen)
        tme_tb.fail($sformatf("hdr_ready %0d post_ready %0d res_valid %0d during match reset",
                              hdr_ready_seen, post_ready_seen, res_valid_seen));
      return;
    end

    // ready returns after reset
    if (since_release >= 0) begin
      if (hdr_ready_seen || post_ready_seen)
        ready_after_reset = 1'b1;
      since_release++;
      if (ready_after_reset) begin
        since_release = -1;
      end else if (since_release > READY_LIMIT) begin
        tme_tb.fail($sformatf("hdr_ready and post_ready still low %0d cycles after match reset",
                              READY_LIMIT));
        since_release = -1;
      end
    end

    // result held until taken
    if (last_res_valid && !last_res_ready && reset_low == 0) begin
      if (!res_valid_seen)
        tme_tb.fail("res_valid fell before res_ready");
      else if (res_data_seen != last_res_data)
        tme_tb.fail($sformatf("res_data changed before res_ready: %s, then %s",
                              result_text(last_res_data), result_text(res_data_seen)));
    end

    // post first when both are accepted together
    if (post_fire)
      accept_post();
    if (hdr_fire)
      accept_header();
    if (res_valid_seen)
      show_result(res_fire);

    // post waiting for a slot
    if (post_valid && !post_ready_seen && !post_fire)
      open_window();
    if (window_active && (!res_ready || wait_unbounded))
      wait_ready_low = 1'b1;

    last_res_valid = res_valid_seen;
    last_res_ready = res_ready;
    last_res_data  = res_data_seen;
  endfunction

  // ==========================================================================
  // Drive after the rising edge
  // ==========================================================================

  function automatic void drive_scramble();
    hdr_valid = random.chance(50);
    hdr_data  = {random.word(), random.word(), random.word()};
    post_valid = random.chance(50);
    post_data  = {random.word(), random.word(), random.word(), random.word()};
    res_ready  = random.chance(50);
  endfunction

  function automatic void drive();
    if (scramble) begin
      drive_scramble();
      return;
    end

    case (ready_mode)
      READY_HIGH:   res_ready = 1'b1;
      READY_RANDOM: res_ready = random.chance(ready_percent);
      default:      res_ready = ready_level;
    endcase

    if (hdr_taken || !armed)
      hdr_valid = 1'b0;
    if (post_taken || !armed)
      post_valid = 1'b0;
    hdr_taken  = 1'b0;
    post_taken = 1'b0;
    if (!armed)
      return;

    if (!hdr_valid)
      hdr_valid = tme_tb.u_stimulus.next_header(model, hdr_data);
    if (!post_valid)
      post_valid = tme_tb.u_stimulus.next_post(post_data);
  endfunction

  // ==========================================================================
  // Calls for the tests
  // ==========================================================================

  function automatic void ready_high();
    ready_mode = READY_HIGH;
  endfunction

  function automatic void ready_random(int percent);
    ready_mode    = READY_RANDOM;
    ready_percent = percent;
  endfunction

  function automatic void ready_held(bit level);
    ready_mode  = READY_HELD;
    ready_level = level;
  endfunction

  function automatic bit headers_idle();
    return tme_tb.u_stimulus.headers_empty() && !hdr_valid && expected.size() == 0;
  endfunction

  function automatic bit posts_idle();
    return tme_tb.u_stimulus.posts_empty() && !post_valid;
  endfunction

  function automatic bit idle();
    return headers_idle() && posts_idle();
  endfunction

  // Posts that waited for a slot, how many of those compactions the model
  // followed, and results whose slot it could not hold
  function automatic string compaction_summary();
    int followed;
    followed = 0;
    foreach (post_wait_log[i])
      if (post_wait_log[i].followed)
        followed++;
    return $sformatf("%0d posts waited for a slot, %0d compactions followed, %0d frames started, %0d results with the slot unknown, longest wait %0d cycles",
                     post_wait_log.size(), followed, frames_started, slots_unknown,
                     max_post_wait);
  endfunction

  function automatic string status();
    return $sformatf("results due %0d, hdr_valid %0d, hdr_ready %0d, post_valid %0d, post_ready %0d, live %0d",
                     expected.size(), hdr_valid, hdr_ready_seen, post_valid, post_ready_seen,
                     model.live());
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_match);
  endtask

endmodule
