// ============================================================================
// tme_entry_ingress.sv
// Input registers, hashing, request queues and ready
// ============================================================================

module tme_entry_ingress
  import tme_pkg::*;
#(
  parameter int SEQ_W = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_enable,

  // west pins
  input  logic                            hdr_valid,
  output logic                            hdr_ready,
  input  logic [HDR_W-1:0]                hdr_data,
  input  logic                            post_valid,
  output logic                            post_ready,
  input  logic [POST_W-1:POST_ANY_TAG]    post_data,

  // hash keys and admission
  input  logic [BUCKET_W-1:0][31:0]       src_key,
  input  logic [BUCKET_W-1:0][31:0]       tag_key,
  input  logic [BUCKET_W-1:0][15:0]       ctx_key,
  input  logic                            enable,
  input  logic                            tables_ready,
  input  logic [PTR_W-1:0]                free_slots,
  input  logic                            post_issued,

  // slot compaction
  input  logic                            post_block,
  output logic                            post_starved,
  input  logic                            source_hash,
  input  logic [POST_W-1:POST_TAG_LSB]    source_keys,
  output logic [BUCKET_W-1:0]             hash_bucket_src,
  output logic [BUCKET_W-1:0]             hash_bucket_tag,
  output logic [BUCKET_W-1:0]             hash_bucket_ctx,

  // header queue head
  output logic                            hdr_head_valid,
  output logic [BUCKET_W-1:0]             hdr_head_bucket_src,
  output logic [BUCKET_W-1:0]             hdr_head_bucket_tag,
  output logic [BUCKET_W-1:0]             hdr_head_bucket_ctx,
  output logic [HDR_W-1:0]                hdr_head_data,
  input  logic                            hdr_pop,

  // post queue head
  output logic                            post_head_first,
  output logic [BUCKET_W-1:0]             post_head_bucket_src,
  output logic [BUCKET_W-1:0]             post_head_bucket_tag,
  output logic [BUCKET_W-1:0]             post_head_bucket_ctx,
  output logic [POST_W-1:POST_ANY_TAG]    post_head_data,
  input  logic                            post_pop,

  // status
  output logic                            hdr_accepted,
  output logic                            post_accepted,
  output logic                            idle,
  output logic                            init_busy
);

  localparam int HDR_ENTRY_W  = SEQ_W + 3 * BUCKET_W + HDR_W;
  localparam int KEEP_LSB     = POST_ANY_TAG;
  localparam int POST_KEEP_W  = POST_W - KEEP_LSB;
  localparam int POST_ENTRY_W = SEQ_W + 3 * BUCKET_W + POST_KEEP_W;
  localparam int CTX_W        = HDR_W - HDR_CTX_LSB;
  localparam int SRC_W        = HDR_CTX_LSB - HDR_SRC_LSB;
  localparam int TAG_W        = HDR_SRC_LSB - HDR_TAG_LSB;
  localparam int DEPTH        = 4;

  logic                    tables_ready_q;
  logic                    hdr_in_valid;
  logic [HDR_W-1:0]        hdr_in_data;
  logic                    post_in_valid;
  logic [POST_KEEP_W-1:0]  post_in_data;
  logic [SEQ_W-1:0]        sequence_count;
  logic                    hdr_in_clk;
  logic                    post_in_clk;

  // ---------------------------------------------------------------- input registers
  // The data registers load on every cycle with ready high, so that the pins
  // drive flops directly. Only the valid flop qualifies the capture.
  tme_clock_gate u_hdr_in_gate (
    .clk         (clk),
    .enable      (hdr_ready || rst),
    .test_enable (test_enable),
    .gated_clk   (hdr_in_clk)
  );

  tme_clock_gate u_post_in_gate (
    .clk         (clk),
    .enable      (post_ready || rst),
    .test_enable (test_enable),
    .gated_clk   (post_in_clk)
  );

  always_ff @(posedge hdr_in_clk) begin
    hdr_in_data <= hdr_data;
  end

  always_ff @(posedge post_in_clk) begin
    post_in_data <= post_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_in_valid   <= 1'b0;
      post_in_valid  <= 1'b0;
      tables_ready_q <= 1'b0;
    end else begin
      hdr_in_valid   <= hdr_valid && hdr_ready;
      post_in_valid  <= post_valid && post_ready;
      tables_ready_q <= tables_ready;
    end
  end

  assign hdr_accepted  = hdr_in_valid;
  assign post_accepted = post_in_valid;
  assign init_busy     = !tables_ready_q;

  // ---------------------------------------------------------------- acceptance order
  // Requests accepted in one cycle share a number, and the post goes first.
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_count <= '0;
    end else if (hdr_in_valid || post_in_valid) begin
      sequence_count <= sequence_count + SEQ_W'(1);
    end
  end

  // ---------------------------------------------------------------- hash
  // In the cycle after a move's source is read no post is registered, so the
  // post hash takes the source's entry instead.
  logic [POST_W-1:POST_TAG_LSB] post_keys;
  logic [BUCKET_W-1:0]          hdr_bucket_src;
  logic [BUCKET_W-1:0]          hdr_bucket_tag;
  logic [BUCKET_W-1:0]          hdr_bucket_ctx;
  logic [BUCKET_W-1:0]          post_bucket_src;
  logic [BUCKET_W-1:0]          post_bucket_tag;
  logic [BUCKET_W-1:0]          post_bucket_ctx;

  tme_entry_hash u_hdr_hash (
    .src        (hdr_in_data[HDR_SRC_LSB +: SRC_W]),
    .tag        (hdr_in_data[HDR_TAG_LSB +: TAG_W]),
    .ctx        (hdr_in_data[HDR_CTX_LSB +: CTX_W]),
    .src_key    (src_key),
    .tag_key    (tag_key),
    .ctx_key    (ctx_key),
    .bucket_src (hdr_bucket_src),
    .bucket_tag (hdr_bucket_tag),
    .bucket_ctx (hdr_bucket_ctx)
  );

  assign post_keys = source_hash ? source_keys : post_in_data[POST_KEEP_W-1:POST_TAG_LSB-KEEP_LSB];

  tme_entry_hash u_post_hash (
    .src        (post_keys[POST_SRC_LSB +: SRC_W]),
    .tag        (post_keys[POST_TAG_LSB +: TAG_W]),
    .ctx        (post_keys[POST_CTX_LSB +: CTX_W]),
    .src_key    (src_key),
    .tag_key    (tag_key),
    .ctx_key    (ctx_key),
    .bucket_src (post_bucket_src),
    .bucket_tag (post_bucket_tag),
    .bucket_ctx (post_bucket_ctx)
  );

  assign hash_bucket_src = post_bucket_src;
  assign hash_bucket_tag = post_bucket_tag;
  assign hash_bucket_ctx = post_bucket_ctx;

  // ---------------------------------------------------------------- queues
  logic [HDR_ENTRY_W-1:0]  hdr_head_entry;
  logic [POST_ENTRY_W-1:0] post_head_entry;
  logic [SEQ_W-1:0]        hdr_head_sequence;
  logic [SEQ_W-1:0]        post_head_sequence;
  logic                    post_head_valid;
  logic [2:0]              hdr_count;
  logic [2:0]              post_count;

  tme_entry_queue #(
    .WIDTH (HDR_ENTRY_W)
  ) u_hdr_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push        (hdr_in_valid),
    .push_data   ({sequence_count, hdr_bucket_ctx, hdr_bucket_tag, hdr_bucket_src, hdr_in_data}),
    .pop         (hdr_pop),
    .head_valid  (hdr_head_valid),
    .head_data   (hdr_head_entry),
    .count       (hdr_count)
  );

  tme_entry_queue #(
    .WIDTH (POST_ENTRY_W)
  ) u_post_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push        (post_in_valid),
    .push_data   ({sequence_count, post_bucket_ctx, post_bucket_tag, post_bucket_src, post_in_data}),
    .pop         (post_pop),
    .head_valid  (post_head_valid),
    .head_data   (post_head_entry),
    .count       (post_count)
  );

  assign {hdr_head_sequence, hdr_head_bucket_ctx, hdr_head_bucket_tag, hdr_head_bucket_src, hdr_head_data}
         = hdr_head_entry;
  assign {post_head_sequence, post_head_bucket_ctx, post_head_bucket_tag, post_head_bucket_src, post_head_data}
         = post_head_entry;

  // ---------------------------------------------------------------- order of the heads
  logic [SEQ_W-1:0] sequence_gap;

  assign sequence_gap    = hdr_head_sequence - post_head_sequence;
  assign post_head_first = post_head_valid && (!hdr_head_valid || !sequence_gap[SEQ_W-1]);

  // ---------------------------------------------------------------- ready
  // Room is judged without this cycle's pop, which keeps the arbiter off the
  // ready path and still allows one request every two cycles. A post also
  // needs a free slot beyond those claimed by the posts ahead of it. The free
  // count is a cycle old, so the post issued in that cycle is claimed as well.
  // The valid pins only select between the two prepared outcomes.
  logic [2:0] hdr_pending;
  logic [2:0] post_pending;
  logic [2:0] post_claimed;
  logic       hdr_room_idle;
  logic       hdr_room_taken;
  logic       post_room_idle;
  logic       post_room_taken;
  logic       hdr_ready_next;
  logic       post_ready_next;

  assign hdr_pending     = hdr_count + 3'(hdr_in_valid);
  assign post_pending    = post_count + 3'(post_in_valid);
  assign post_claimed    = post_pending + 3'(post_issued);
  assign hdr_room_idle   = hdr_pending < 3'(DEPTH);
  assign hdr_room_taken  = hdr_pending < 3'(DEPTH - 1);
  assign post_room_idle  = post_pending < 3'(DEPTH) && free_slots > PTR_W'(post_claimed);
  assign post_room_taken = post_pending < 3'(DEPTH - 1) && free_slots > PTR_W'(post_claimed) + PTR_W'(1);
  assign hdr_ready_next  = hdr_valid && hdr_ready ? hdr_room_taken : hdr_room_idle;
  assign post_ready_next = post_valid && post_ready ? post_room_taken : post_room_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_ready  <= 1'b0;
      post_ready <= 1'b0;
    end else begin
      hdr_ready  <= enable && tables_ready_q && hdr_ready_next;
      post_ready <= enable && tables_ready_q && post_ready_next && !post_block;
    end
  end

  // ---------------------------------------------------------------- post waiting for a slot
  // A refused post stays at the pins, so a refusal in the last cycle means
  // that a post is offered now. It waits for a slot while the free count, as
  // it stands in this cycle, covers no more than the posts already claimed.
  logic post_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      post_refused <= 1'b0;
    end else begin
      post_refused <= post_valid && !post_ready;
    end
  end

  assign post_starved = post_refused && !post_ready && enable && tables_ready_q
                     && free_slots <= PTR_W'(post_claimed);

  assign idle = !hdr_in_valid && !post_in_valid && hdr_count == 3'd0 && post_count == 3'd0;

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
  assert property (@(posedge clk) disable iff (rst || !reset_seen) hdr_count + 3'(hdr_in_valid) <= 3'(DEPTH))
    else $error("header queue over its reservation");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) post_count + 3'(post_in_valid) <= 3'(DEPTH))
    else $error("post queue over its reservation");
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   hdr_head_valid && post_head_valid
                   |-> (sequence_gap <= SEQ_W'(DEPTH + 1) || sequence_gap >= SEQ_W'(2 ** SEQ_W - DEPTH - 1)))
    else $error("acceptance order window exceeded");
`endif

endmodule
