// ============================================================================
// tme_entry_issue.sv
// Issue arbiter, result credits and command register
// ============================================================================

module tme_entry_issue
  import tme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // header queue head
  input  logic                  hdr_head_valid,
  input  logic [BUCKET_W-1:0]   hdr_head_bucket_src,
  input  logic [BUCKET_W-1:0]   hdr_head_bucket_tag,
  input  logic [BUCKET_W-1:0]   hdr_head_bucket_ctx,
  output logic                  hdr_pop,

  // post queue head
  input  logic                  post_head_first,
  input  logic [BUCKET_W-1:0]   post_head_bucket_src,
  input  logic [BUCKET_W-1:0]   post_head_bucket_tag,
  input  logic [BUCKET_W-1:0]   post_head_bucket_ctx,
  input  logic                  post_head_any_src,
  input  logic                  post_head_any_tag,
  output logic                  post_pop,

  // replay buffer
  input  logic                  reissue_pending,
  input  logic [BUCKET_W-1:0]   reissue_bucket_src,
  input  logic [BUCKET_W-1:0]   reissue_bucket_tag,
  input  logic [BUCKET_W-1:0]   reissue_bucket_ctx,
  input  logic [SLOT_W-1:0]     reissue_head,
  input  logic [PTR_W-1:0]      reissue_start_age,
  input  logic [PTR_W-1:0]      reissue_limit_age,
  input  logic [SLOT_W-1:0]     reissue_start_slot,
  input  logic                  replay_full,
  output logic                  reissue_take,

  // slot compaction
  input  logic                  move_ready,
  input  logic [SLOT_W-1:0]     move_source,
  input  logic [SLOT_W-1:0]     move_target,
  input  logic [BUCKET_W-1:0]   move_bucket_src,
  input  logic [BUCKET_W-1:0]   move_bucket_tag,
  input  logic [BUCKET_W-1:0]   move_bucket_ctx,
  input  logic                  move_any_src,
  input  logic                  move_any_tag,
  input  logic                  hold_all,
  input  logic                  hold_hit,
  output logic                  move_issue,
  output logic                  issue_phase,

  // ring
  input  logic [SLOT_W-1:0]     ring_head,
  input  logic [SLOT_W-1:0]     ring_tail,
  input  logic [PTR_W-1:0]      ring_used,
  input  logic [EPOCH_W-1:0]    epoch,

  // result credits
  input  logic                  result_credit,
  output logic                  credits_full,

  // command, cycle 3
  output logic                  cmd_valid,
  output logic                  cmd_post,
  output logic                  cmd_move,
  output logic [ID_W-1:0]       cmd_id,
  output logic [BUCKET_W-1:0]   cmd_bucket_src,
  output logic [BUCKET_W-1:0]   cmd_bucket_tag,
  output logic [BUCKET_W-1:0]   cmd_bucket_ctx,
  output logic [SLOT_W-1:0]     cmd_slot,
  output logic                  cmd_any_src,
  output logic                  cmd_any_tag,
  output logic [SLOT_W-1:0]     cmd_head,
  output logic [PTR_W-1:0]      cmd_start_age,
  output logic [PTR_W-1:0]      cmd_limit_age,
  output logic [EPOCH_W-1:0]    cmd_epoch
);

  localparam int CREDIT_W = $clog2(RESULT_CREDITS + 1);

  // ---------------------------------------------------------------- phase
  // Bit 0 selects the issue cycles, and the upper bits number the issue slot.
  logic [ID_W:0] phase_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_count <= '0;
    end else begin
      phase_count <= phase_count + (ID_W + 1)'(1);
    end
  end

  assign issue_phase = !phase_count[0];

  // ---------------------------------------------------------------- result credits
  logic                credit_return;
  logic [CREDIT_W-1:0] credits;
  logic                credit_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= result_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(RESULT_CREDITS);
    end else begin
      credits <= credits + CREDIT_W'(credit_return) - CREDIT_W'(hdr_pop);
    end
  end

  assign credit_available = credits != '0;
  assign credits_full     = credits == CREDIT_W'(RESULT_CREDITS);

  // ---------------------------------------------------------------- header hold
  // While a move waits for the headers before it, a header is held only when
  // each of its buckets equals the source's or the source wildcards the field.
  logic can_hit;
  logic hdr_held;

  assign can_hit  = (move_any_src || hdr_head_bucket_src == move_bucket_src)
                 && (move_any_tag || hdr_head_bucket_tag == move_bucket_tag)
                 && hdr_head_bucket_ctx == move_bucket_ctx;
  assign hdr_held = hold_all || (hold_hit && can_hit);

  // ---------------------------------------------------------------- arbiter
  // Reissues go first, then a move. Otherwise the older queue head goes, and
  // it waits when it cannot issue, so that acceptance order is kept.
  logic hdr_turn;
  logic queue_turn;
  logic issue;

  assign hdr_turn     = hdr_head_valid && !post_head_first;
  assign queue_turn   = issue_phase && !reissue_pending && !move_ready;
  assign reissue_take = issue_phase && reissue_pending;
  assign move_issue   = issue_phase && !reissue_pending && move_ready;
  assign post_pop     = queue_turn && post_head_first;
  assign hdr_pop      = queue_turn && hdr_turn && credit_available && !replay_full && !hdr_held;
  assign issue        = reissue_take || move_issue || post_pop || hdr_pop;

  // ---------------------------------------------------------------- command register
  logic cmd_clk;

  tme_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (issue || rst),
    .test_enable (test_enable),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_post  <= 1'b0;
      cmd_move  <= 1'b0;
    end else begin
      cmd_valid <= issue;
      cmd_post  <= post_pop || move_issue;
      cmd_move  <= move_issue;
    end
  end

  always_ff @(posedge cmd_clk) begin
    if (rst) begin
      cmd_id         <= '0;
      cmd_bucket_src <= '0;
      cmd_bucket_tag <= '0;
      cmd_bucket_ctx <= '0;
      cmd_slot       <= '0;
      cmd_any_src    <= 1'b0;
      cmd_any_tag    <= 1'b0;
      cmd_head       <= '0;
      cmd_start_age  <= '0;
      cmd_limit_age  <= '0;
      cmd_epoch      <= '0;
    end else if (reissue_pending) begin
      cmd_id         <= phase_count[ID_W:1];
      cmd_bucket_src <= reissue_bucket_src;
      cmd_bucket_tag <= reissue_bucket_tag;
      cmd_bucket_ctx <= reissue_bucket_ctx;
      cmd_slot       <= reissue_start_slot;
      cmd_any_src    <= 1'b0;
      cmd_any_tag    <= 1'b0;
      cmd_head       <= reissue_head;
      cmd_start_age  <= reissue_start_age;
      cmd_limit_age  <= reissue_limit_age;
      cmd_epoch      <= epoch;
    end else if (move_ready) begin
      cmd_id         <= phase_count[ID_W:1];
      cmd_bucket_src <= move_bucket_src;
      cmd_bucket_tag <= move_bucket_tag;
      cmd_bucket_ctx <= move_bucket_ctx;
      cmd_slot       <= move_target;
      cmd_any_src    <= move_any_src;
      cmd_any_tag    <= move_any_tag;
      cmd_head       <= move_source;
      cmd_start_age  <= '0;
      cmd_limit_age  <= '0;
      cmd_epoch      <= epoch;
    end else if (post_head_first) begin
      cmd_id         <= phase_count[ID_W:1];
      cmd_bucket_src <= post_head_bucket_src;
      cmd_bucket_tag <= post_head_bucket_tag;
      cmd_bucket_ctx <= post_head_bucket_ctx;
      cmd_slot       <= ring_tail;
      cmd_any_src    <= post_head_any_src;
      cmd_any_tag    <= post_head_any_tag;
      cmd_head       <= ring_head;
      cmd_start_age  <= '0;
      cmd_limit_age  <= '0;
      cmd_epoch      <= epoch;
    end else begin
      cmd_id         <= phase_count[ID_W:1];
      cmd_bucket_src <= hdr_head_bucket_src;
      cmd_bucket_tag <= hdr_head_bucket_tag;
      cmd_bucket_ctx <= hdr_head_bucket_ctx;
      cmd_slot       <= ring_head;
      cmd_any_src    <= 1'b0;
      cmd_any_tag    <= 1'b0;
      cmd_head       <= ring_head;
      cmd_start_age  <= '0;
      cmd_limit_age  <= ring_used;
      cmd_epoch      <= epoch;
    end
  end

`ifndef SYNTHESIS
  // Invariants hold only once a reset has acted, not from power-up state.
  // A reset counts once it has been seen at two edges in a row: at power-up
  // the random state of the reset synchronizer and of the reset register
  // can give a one-cycle pulse before the pin's reset arrives.
  logic reset_seen = 1'b0;
  logic reset_before = 1'b0;

  always @(posedge clk) begin
    reset_before <= rst;
    if (rst && reset_before)
      reset_seen <= 1'b1;
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (rst || !reset_seen) hdr_pop |-> credits != '0)
    else $error("header issued without a result credit");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) credits <= CREDIT_W'(RESULT_CREDITS))
    else $error("result credits above their reset value");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) issue |-> !cmd_valid)
    else $error("two issues in consecutive cycles");
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   $onehot0({reissue_take, move_issue, post_pop, hdr_pop}))
    else $error("more than one issue in a cycle");
`endif

endmodule
