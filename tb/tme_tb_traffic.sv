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

  typedef struct {
    logic [RESULT_W-1:0] word;
    logic [RESULT_W-1:0] mask;
    longint              accepted;
    longint              shown;
    int                  aliases;
  } expected_t;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_HELD} ready_mode_t;

  // ==========================================================================
  // State
  // ==========================================================================

  tme_ref_model        model;
  tme_random           random;
  longint              seed;
  expected_t           expected[$];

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
  int                  max_latency;
  longint              last_header_cycle = -1;
  longint              last_post_cycle   = -1;
  int                  latency_log[$];
  int                  alias_log[$];

  // acceptance cycles of directed sequences
  bit                  log_accepts       = 1'b0;
  longint              post_accept_log[$];
  longint              header_accept_log[$];

  function automatic void clear_statistics();
    first_accept     = -1;
    last_accept      = -1;
    accepted         = 0;
    headers_accepted = 0;
    posts_accepted   = 0;
    posts_wildcard   = 0;
    results_taken    = 0;
    reissues_seen    = 0;
    max_latency      = 0;
    latency_log.delete();
    alias_log.delete();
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
    armed          = 1'b1;
    scramble       = 1'b0;
    last_res_valid = 1'b0;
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

  function automatic void accept_post();
    receive_t entry;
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
    result         = model.header(hdr_data);
    entry.word     = model.result_word(result);
    entry.mask     = model.result_mask(result);
    entry.accepted = cycle;
    entry.shown    = -1;
    entry.aliases  = result.aliases;
    expected.push_back(entry);
    headers_accepted++;
    last_header_cycle = cycle;
    hdr_taken         = 1'b1;
    if (log_accepts)
      header_accept_log.push_back(cycle);
    count_accept();
  endfunction

  function automatic void show_result(bit taken);
    expected_t entry;
    int        latency;
    if (expected.size() == 0) begin
      tme_tb.fail($sformatf("result with no header outstanding: %s", result_text(res_data_seen)));
      return;
    end
    if (expected[0].shown < 0)
      expected[0].shown = cycle;
    if (!taken)
      return;

    entry = expected.pop_front();
    if (((res_data_seen ^ entry.word) & entry.mask) != '0)
      tme_tb.fail($sformatf("result %0d: expected %s, seen %s", results_taken,
                            result_text(entry.word), result_text(res_data_seen)));
    latency = int'(entry.shown - entry.accepted);
    latency_log.push_back(latency);
    alias_log.push_back(entry.aliases);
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
