// ============================================================================
// tme_tb_checks.sv
// Register comparisons and ring clean-up shared by tests
// ============================================================================

module tme_tb_checks;

  import tme_pkg::*;
  import tme_ref_pkg::*;

  localparam logic [15:0] REGISTERS[10] = '{REG_ID, REG_CTRL, REG_STATUS, REG_OCCUPANCY,
                                          REG_HEADERS, REG_POSTS, REG_MATCHES,
                                          REG_NO_MATCHES, REG_REISSUES, REG_CAPACITY};

  // ==========================================================================
  // Quiet engine
  // ==========================================================================

  // The head passes freed slots one per cycle, so OCCUPANCY and STATUS can
  // lag a drain by up to CAPACITY cycles. Both are polled until they agree.
  task automatic settle(string where);
    logic [31:0] occupancy;
    logic [31:0] status;
    logic [31:0] expected_occupancy;
    logic [31:0] expected_status;
    logic [31:0] occupancy_mask;
    logic [31:0] status_mask;
    for (int attempt = 0; attempt < 40; attempt++) begin
      expected_occupancy = tme_tb.u_traffic.model.register_read(REG_OCCUPANCY);
      expected_status    = tme_tb.u_traffic.model.register_read(REG_STATUS);
      occupancy_mask     = tme_tb.u_traffic.model.register_mask(REG_OCCUPANCY);
      status_mask        = tme_tb.u_traffic.model.register_mask(REG_STATUS);
      tme_tb.u_register.read(REG_OCCUPANCY, occupancy);
      tme_tb.u_register.read(REG_STATUS, status);
      if (((occupancy ^ expected_occupancy) & occupancy_mask) == '0
          && ((status ^ expected_status) & status_mask) == '0)
        return;
    end
    tme_tb.fail($sformatf("%s: OCCUPANCY %0d STATUS %h, expected %0d and %h (masks %h and %h) after a drain",
                          where, occupancy, status, expected_occupancy, expected_status,
                          occupancy_mask, status_mask));
  endtask

  task automatic check_registers(string where);
    settle(where);
    foreach (REGISTERS[i])
      tme_tb.u_register.expect_read(REGISTERS[i],
                                    tme_tb.u_traffic.model.register_read(REGISTERS[i]), where,
                                    tme_tb.u_traffic.model.register_mask(REGISTERS[i]));
  endtask

  task automatic check_keys(string where);
    logic [15:0] address;
    for (int i = 0; i < 24; i++) begin
      address = REG_SRC_KEY + 16'(4 * i);
      tme_tb.u_register.expect_read(address, tme_tb.u_traffic.model.register_read(address),
                                    $sformatf("%s, key word %0d", where, i));
    end
  endtask

  // Register write mirrored in the model. Only for a quiet engine, since the
  // model judges a key write by its own ring.
  task automatic write_register(logic [15:0] address, logic [31:0] data);
    tme_tb.u_register.write(address, data);
    tme_tb.u_traffic.model.register_write(address, data);
  endtask

  // ==========================================================================
  // Ring clean-up
  // ==========================================================================

  // Sends one exact header for every live receive until the ring is empty.
  task automatic clean(string where);
    receive_t entry;
    tme_tb.u_stimulus.drain(where);
    for (int pass = 0; pass < 8 && tme_tb.u_traffic.model.live() > 0; pass++) begin
      for (int i = 0; i < tme_tb.u_traffic.model.live(); i++) begin
        entry = tme_tb.u_traffic.model.ring[i];
        tme_tb.u_stimulus.push_header(header_word(entry.ctx, entry.src, entry.tag, 16'hC1EA));
      end
      tme_tb.u_stimulus.drain(where);
    end
    if (tme_tb.u_traffic.model.live() > 0)
      tme_tb.fail($sformatf("%s: %0d receives left after clean-up", where,
                            tme_tb.u_traffic.model.live()));
  endtask

  // Waits for STATUS.empty, which a key write needs.
  task automatic empty(string where);
    logic [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      tme_tb.u_register.read(REG_STATUS, status);
      if (status[0])
        return;
    end
    tme_tb.fail($sformatf("%s: STATUS.empty still 0 with an empty ring", where));
  endtask

  // Writes all key words with the engine disabled and empty.
  task automatic load(string where);
    clean(where);
    write_register(REG_CTRL, 32'h0);
    empty(where);
    for (int b = 0; b < 8; b++) begin
      write_register(REG_SRC_KEY + 16'(4 * b), src_keys[b]);
      write_register(REG_TAG_KEY + 16'(4 * b), tag_keys[b]);
      write_register(REG_CTX_KEY + 16'(4 * b), ctx_keys[b]);
    end
    check_keys(where);
    write_register(REG_CTRL, 32'h1);
  endtask

  // ==========================================================================
  // Jobs served by one process
  // ==========================================================================

  // The simulator copies a task into every caller, so checks are queued for
  // one server process and their code is built once.
  typedef enum int {JOB_REGISTERS, JOB_KEYS, JOB_CLEAN, JOB_EMPTY, JOB_LOAD} job_kind_t;

  typedef struct {
    job_kind_t kind;
    string     where;
  } job_t;

  job_t        jobs[$];
  int          jobs_issued = 0;
  int          jobs_completed = 0;
  logic [31:0] src_keys[8];
  logic [31:0] tag_keys[8];
  logic [31:0] ctx_keys[8];

  initial begin
    forever begin
      wait (jobs_issued > jobs_completed);
      case (jobs[0].kind)
        JOB_REGISTERS: check_registers(jobs[0].where);
        JOB_KEYS:      check_keys(jobs[0].where);
        JOB_CLEAN:     clean(jobs[0].where);
        JOB_EMPTY:     empty(jobs[0].where);
        default:       load(jobs[0].where);
      endcase
      void'(jobs.pop_front());
      jobs_completed++;
    end
  end

  task automatic run_job(job_kind_t kind, string where);
    job_t job;
    int   ticket;
    job.kind  = kind;
    job.where = where;
    ticket    = jobs_issued;
    jobs.push_back(job);
    jobs_issued++;

    // Waiting on the counter alone lets every inlined copy share one
    // trigger. A wait on an expression with the ticket would give each copy
    // a trigger of its own, evaluated at every step.
    while (jobs_completed <= ticket)
      @(jobs_completed);
  endtask

  task automatic compare_registers(string where);
    run_job(JOB_REGISTERS, where);
  endtask

  task automatic compare_keys(string where);
    run_job(JOB_KEYS, where);
  endtask

  task automatic clear_ring(string where);
    run_job(JOB_CLEAN, where);
  endtask

  task automatic wait_empty(string where);
    run_job(JOB_EMPTY, where);
  endtask

  task automatic load_keys(logic [31:0] src[8], logic [31:0] tag[8], logic [31:0] ctx[8],
                           string where);
    src_keys = src;
    tag_keys = tag;
    ctx_keys = ctx;
    run_job(JOB_LOAD, where);
  endtask

endmodule
