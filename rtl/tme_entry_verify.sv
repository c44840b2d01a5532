// ============================================================================
// tme_entry_verify.sv
// Key verify, result, commit and epoch
// ============================================================================

module tme_entry_verify
  import tme_pkg::*;
#(
  parameter int REISSUE_W = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // command register, cycle 3
  input  logic                  cmd_valid,
  input  logic                  cmd_post,
  input  logic [EPOCH_W-1:0]    cmd_epoch,

  // winner, cycle 8
  input  logic                  win_valid,
  input  logic                  win_found,
  input  logic [SLOT_W-1:0]     win_slot,

  // entry store, cycle 9, or a move's source in the cycle after its read
  output logic [SLOT_W-1:0]     read_slot,
  input  logic [ROW_BITS-1:0]   read_word,
  input  logic                  source_read,
  input  logic [SLOT_W-1:0]     source_slot,

  // oldest header in the replay buffer
  input  logic [HDR_W-1:0]      oldest_header,
  input  logic [SLOT_W-1:0]     oldest_head,
  input  logic [REISSUE_W-1:0]  oldest_reissues,
  output logic                  resolve,
  output logic                  alias_found,
  output logic [PTR_W-1:0]      alias_start_age,
  output logic [SLOT_W-1:0]     alias_start_slot,

  // commit and epoch, cycle 10
  output logic                  commit_valid,
  output logic [SLOT_W-1:0]     commit_slot,
  output logic [EPOCH_W-1:0]    epoch,

  // result, cycle 10
  output logic                  result_valid,
  output logic [RESULT_W-1:0]   result_data,

  // slot release, cycle 11
  output logic                  release_valid,
  output logic [SLOT_W-1:0]     release_slot,

  // events and status
  output logic                  match_event,
  output logic                  no_match_event,
  output logic                  alias_event,
  output logic                  busy
);

  localparam int VERIFY_STAGE = 7;
  localparam int LAST_STAGE   = 9;
  localparam int CTX_W        = HDR_W - HDR_CTX_LSB;
  localparam int SRC_W        = HDR_CTX_LSB - HDR_SRC_LSB;
  localparam int TAG_W        = HDR_SRC_LSB - HDR_TAG_LSB;
  localparam int MSG_W        = HDR_TAG_LSB - HDR_MSG_LSB;
  localparam int HANDLE_W     = ENT_TAG_LSB - ENT_HANDLE_LSB;

  // ---------------------------------------------------------------- pipeline copy
  // Stage k holds the request issued k cycles earlier. Stage 1 is the command
  // register and stage 7 is cycle 9, where a header is verified.
  logic [LAST_STAGE:2]     stage_valid;
  logic [VERIFY_STAGE:2]   stage_header;
  logic [EPOCH_W-1:0]      stage_epoch [VERIFY_STAGE:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid  <= '0;
      stage_header <= '0;
    end else begin
      stage_valid  <= {stage_valid[LAST_STAGE-1:2], cmd_valid};
      stage_header <= {stage_header[VERIFY_STAGE-1:2], cmd_valid && !cmd_post};
    end
  end

  always_ff @(posedge clk) begin
    stage_epoch[2] <= cmd_epoch;
    for (int k = 3; k <= VERIFY_STAGE; k++) begin
      stage_epoch[k] <= stage_epoch[k-1];
    end
  end

  // ---------------------------------------------------------------- winner register
  // A move's source is read in an odd cycle, so its data takes the read
  // select in an even cycle, when no header is verified.
  logic win_valid_q;
  logic win_found_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid_q <= 1'b0;
      win_found_q <= 1'b0;
      read_slot   <= '0;
    end else begin
      win_valid_q <= win_valid;
      win_found_q <= win_found;
      read_slot   <= source_read ? source_slot : win_slot;
    end
  end

  // ---------------------------------------------------------------- oldest entry copy
  // The keys and head snapshot of the oldest replay entry are registered every
  // cycle, so that only the SRAM data is late at the compare. The copy is
  // never stale at a verify, because the oldest entry changes only in a verify
  // cycle or on an append to an empty buffer, and neither is within a cycle of
  // the next verify.
  logic [CTX_W-1:0]  oldest_ctx;
  logic [SRC_W-1:0]  oldest_src;
  logic [TAG_W-1:0]  oldest_tag;
  logic [SLOT_W-1:0] oldest_head_q;

  always_ff @(posedge clk) begin
    oldest_ctx    <= oldest_header[HDR_CTX_LSB +: CTX_W];
    oldest_src    <= oldest_header[HDR_SRC_LSB +: SRC_W];
    oldest_tag    <= oldest_header[HDR_TAG_LSB +: TAG_W];
    oldest_head_q <= oldest_head;
  end

  // ---------------------------------------------------------------- key compare
  // A header whose epoch is behind has been squashed and does nothing here.
  logic                live;
  logic [CTX_W-1:0]    entry_ctx;
  logic [SRC_W-1:0]    entry_src;
  logic [TAG_W-1:0]    entry_tag;
  logic [HANDLE_W-1:0] entry_handle;
  logic                entry_any_src;
  logic                entry_any_tag;
  logic                keys_equal;
  logic                match;
  logic                miss;

  assign entry_ctx     = read_word[ENT_CTX_LSB +: CTX_W];
  assign entry_src     = read_word[ENT_SRC_LSB +: SRC_W];
  assign entry_tag     = read_word[ENT_TAG_LSB +: TAG_W];
  assign entry_handle  = read_word[ENT_HANDLE_LSB +: HANDLE_W];
  assign entry_any_src = read_word[ENT_ANY_SRC];
  assign entry_any_tag = read_word[ENT_ANY_TAG];

  assign live        = stage_header[VERIFY_STAGE] && stage_epoch[VERIFY_STAGE] == epoch;
  assign keys_equal  = entry_ctx == oldest_ctx
                    && (entry_any_src || entry_src == oldest_src)
                    && (entry_any_tag || entry_tag == oldest_tag);
  assign match       = live && win_found_q && keys_equal;
  assign miss        = live && !win_found_q;
  assign alias_found = live && win_found_q && !keys_equal;
  assign resolve     = match || miss;

  // ---------------------------------------------------------------- retry point
  // The retry starts just after the aliased slot, in the age order of the
  // header's own head snapshot.
  logic [SLOT_W:0] alias_span;

  always_comb begin
    alias_span = {1'b0, read_slot} - {1'b0, oldest_head_q};
    if (read_slot < oldest_head_q) begin
      alias_span = alias_span + (SLOT_W + 1)'(CAPACITY);
    end
  end

  assign alias_start_age  = PTR_W'(alias_span) + PTR_W'(1);
  assign alias_start_slot = read_slot == SLOT_W'(CAPACITY - 1) ? '0 : read_slot + SLOT_W'(1);

  // ---------------------------------------------------------------- epoch, commit and release
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch         <= '0;
      commit_valid  <= 1'b0;
      commit_slot   <= '0;
      release_valid <= 1'b0;
      release_slot  <= '0;
      alias_event   <= 1'b0;
    end else begin
      if (alias_found) begin
        epoch <= epoch + EPOCH_W'(1);
      end
      commit_valid <= match;
      if (match) begin
        commit_slot <= read_slot;
      end
      release_valid <= commit_valid;
      release_slot  <= commit_slot;
      alias_event   <= alias_found;
    end
  end

  // ---------------------------------------------------------------- result
  logic result_clk;

  // The gate opens for every live header, aliases included, to keep the late
  // compare off the gate enable. Only result_valid marks a result.
  tme_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (live || rst),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= resolve;
    end
  end

  logic [RESULT_W-1:0] result_word;

  always_comb begin
    result_word                                      = '0;
    result_word[RES_MSG_LSB +: MSG_W]                = oldest_header[HDR_MSG_LSB +: MSG_W];
    result_word[RES_REISSUE_LSB +: REISSUE_W]        = oldest_reissues;
    result_word[RES_STATUS_LSB +: 3]                 = STATUS_NO_MATCH;
    if (match) begin
      result_word[RES_HANDLE_LSB +: HANDLE_W]        = entry_handle;
      result_word[RES_SLOT_LSB +: RES_SLOT_W]        = RES_SLOT_W'(read_slot);
      result_word[RES_STATUS_LSB +: 3]               = STATUS_MATCH;
    end
  end

  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_data <= '0;
    end else begin
      result_data <= result_word;
    end
  end

  assign match_event    = result_valid && commit_valid;
  assign no_match_event = result_valid && !commit_valid;
  assign busy           = |stage_valid || cmd_valid || result_valid || commit_valid || release_valid;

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
  assert property (@(posedge clk) disable iff (rst || !reset_seen) win_valid |-> stage_header[VERIFY_STAGE-1])
    else $error("winner without a header in cycle 8");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) live |-> win_valid_q)
    else $error("header in cycle 9 without a winner");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) live |-> oldest_head_q == oldest_head)
    else $error("stale head snapshot copy at verify");
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   live |-> {oldest_ctx, oldest_src, oldest_tag} == oldest_header[HDR_W-1:HDR_TAG_LSB])
    else $error("stale key copy at verify");
`endif

endmodule
