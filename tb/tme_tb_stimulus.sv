// ============================================================================
// tme_tb_stimulus.sv
// Request queues, random generator and drain waits
// ============================================================================

module tme_tb_stimulus;

  import tme_pkg::*;
  import tme_ref_pkg::*;

  typedef struct {
    logic [POST_W-1:0] data;
    int                delay;
  } request_t;

  tme_random    random;
  longint       seed;
  request_t     header_queue[$];
  request_t     post_queue[$];

  // generator
  int           gen_headers;
  int           gen_posts;
  int           gen_match_percent;
  int           gen_wildcard_percent;
  int           gen_window;
  bit           gen_junk;
  logic [15:0]  ctx_pool[$];
  logic [31:0]  src_pool[$];
  logic [31:0]  tag_pool[$];
  logic [15:0]  next_msg;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random               = new(64'(seed) ^ 64'h5354_494D_0000_0000);
    gen_headers          = 0;
    gen_posts            = 0;
    gen_match_percent    = 80;
    gen_wildcard_percent = 10;
    gen_window           = 16;
    gen_junk             = 1'b0;
    next_msg             = '0;
    default_pools();
  end

  // ==========================================================================
  // Set-up
  // ==========================================================================

  // Ranks, tags and contexts below 256 fall in distinct buckets under any
  // keys.
  function automatic void default_pools();
    ctx_pool.delete();
    src_pool.delete();
    tag_pool.delete();
    for (int i = 1; i <= 4; i++)
      ctx_pool.push_back(16'(i));
    for (int i = 0; i < 64; i++)
      src_pool.push_back(32'(i));
    for (int i = 0; i < 128; i++)
      tag_pool.push_back(32'(i));
    gen_match_percent    = 80;
    gen_wildcard_percent = 10;
    gen_junk             = 1'b0;
  endfunction

  function automatic void push_header(logic [HDR_W-1:0] data, int delay = 0);
    request_t request;
    request.data  = POST_W'(data);
    request.delay = delay;
    header_queue.push_back(request);
  endfunction

  function automatic void push_post(logic [POST_W-1:0] data, int delay = 0);
    request_t request;
    request.data  = data;
    request.delay = delay;
    post_queue.push_back(request);
  endfunction

  function automatic void start_generator(int headers, int posts);
    gen_headers = headers;
    gen_posts   = posts;
  endfunction

  function automatic void stop_generator();
    gen_headers = 0;
    gen_posts   = 0;
  endfunction

  function automatic bit headers_empty();
    return header_queue.size() == 0 && gen_headers == 0;
  endfunction

  function automatic bit posts_empty();
    return post_queue.size() == 0 && gen_posts == 0;
  endfunction

  // ==========================================================================
  // Generated requests
  // ==========================================================================

  function automatic logic [15:0] any_ctx();
    return ctx_pool[random.below(ctx_pool.size())];
  endfunction

  function automatic logic [31:0] any_src();
    return src_pool[random.below(src_pool.size())];
  endfunction

  function automatic logic [31:0] any_tag();
    return tag_pool[random.below(tag_pool.size())];
  endfunction

  // Most headers take the keys of one of the oldest live receives.
  function automatic logic [HDR_W-1:0] generated_header(tme_ref_model model);
    receive_t    entry;
    logic [15:0] ctx;
    logic [31:0] src;
    logic [31:0] tag;
    if (model.live() > 0 && random.chance(gen_match_percent)) begin
      entry = model.pick(random, gen_window);
      ctx   = entry.ctx;
      src   = entry.any_src ? any_src() : entry.src;
      tag   = entry.any_tag ? any_tag() : entry.tag;
    end else begin
      ctx   = any_ctx();
      src   = any_src();
      tag   = any_tag();
    end
    next_msg++;
    return header_word(ctx, src, tag, next_msg);
  endfunction

  function automatic logic [POST_W-1:0] generated_post();
    logic [POST_W-1:0] word;
    logic [31:0]       junk;
    word = post_word(any_ctx(), any_src(), any_tag(), random.word(),
                     random.chance(gen_wildcard_percent), random.chance(gen_wildcard_percent));
    junk = random.word();
    if (gen_junk)
      word[13:0] = junk[13:0];
    return word;
  endfunction

  // ==========================================================================
  // Next request for the drivers
  // ==========================================================================

  // A queued request waits its delay in cycles once it reaches the head of
  // its queue, so a post and a header queued together are offered that many
  // cycles apart.
  function automatic bit next_header(tme_ref_model model, output logic [HDR_W-1:0] data);
    request_t request;
    data = '0;
    if (header_queue.size() > 0) begin
      request = header_queue.pop_front();
      if (request.delay > 0) begin
        request.delay--;
        header_queue.push_front(request);
        return 1'b0;
      end
      data = request.data[HDR_W-1:0];
      return 1'b1;
    end
    if (gen_headers > 0) begin
      data = generated_header(model);
      gen_headers--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit next_post(output logic [POST_W-1:0] data);
    request_t request;
    data = '0;
    if (post_queue.size() > 0) begin
      request = post_queue.pop_front();
      if (request.delay > 0) begin
        request.delay--;
        post_queue.push_front(request);
        return 1'b0;
      end
      data = request.data;
      return 1'b1;
    end
    if (gen_posts > 0) begin
      data = generated_post();
      gen_posts--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Waits served by one process
  // ==========================================================================

  // The simulator copies a task into every caller, so waits are queued for
  // one server process and their code is built once.
  typedef enum int {WAIT_DRAIN, WAIT_HEADERS, WAIT_READY} wait_kind_t;

  typedef struct {
    wait_kind_t kind;
    string      where;
    int         limit;
  } wait_job_t;

  wait_job_t jobs[$];
  int        jobs_issued = 0;
  int        jobs_completed = 0;

  function automatic bit wait_met(wait_kind_t kind);
    case (kind)
      WAIT_DRAIN:   return tme_tb.u_traffic.idle();
      WAIT_HEADERS: return tme_tb.u_traffic.headers_idle();
      default:      return tme_tb.u_traffic.hdr_ready_seen && tme_tb.u_traffic.armed
                           && tme_tb.u_traffic.reset_low == 0;
    endcase
  endfunction

  task automatic serve(wait_job_t job);
    int waited;
    waited = 0;
    while (!wait_met(job.kind) && waited < job.limit) begin
      @(posedge tme_tb.clk_match);
      waited++;
    end
    if (!wait_met(job.kind))
      tme_tb.fail($sformatf("%s: %s after %0d cycles (%s)", job.where,
                            job.kind == WAIT_READY ? "hdr_ready still low" : "not drained",
                            job.limit, tme_tb.u_traffic.status()));
    if (job.kind == WAIT_DRAIN)
      tme_tb.u_traffic.wait_cycles(32);
  endtask

  initial begin
    forever begin
      wait (jobs_issued > jobs_completed);
      serve(jobs[0]);
      void'(jobs.pop_front());
      jobs_completed++;
    end
  end

  task automatic run_job(wait_kind_t kind, string where, int limit);
    wait_job_t job;
    int        ticket;
    job.kind  = kind;
    job.where = where;
    job.limit = limit;
    ticket    = jobs_issued;
    jobs.push_back(job);
    jobs_issued++;

    // Waiting on the counter alone lets every inlined copy share one
    // trigger. A wait on an expression with the ticket would give each copy
    // a trigger of its own, evaluated at every step.
    while (jobs_completed <= ticket)
      @(jobs_completed);
  endtask

  // Waits for every queued request to be accepted and every result to be
  // taken, then lets the last posts reach their tables.
  task automatic drain(string where, int limit = 20000);
    run_job(WAIT_DRAIN, where, limit);
  endtask

  task automatic drain_headers(string where, int limit = 20000);
    run_job(WAIT_HEADERS, where, limit);
  endtask

  task automatic wait_ready(string where, int limit = 2000);
    run_job(WAIT_READY, where, limit);
  endtask

endmodule
