// ============================================================================
// tme_entry_replay.sv
// Replay buffer of headers in flight
// ============================================================================

module tme_entry_replay
  import tme_pkg::*;
#(
  parameter int REISSUE_W = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,

  // first issue of a header
  input  logic                      append,
  input  logic [BUCKET_W-1:0]       append_bucket_src,
  input  logic [BUCKET_W-1:0]       append_bucket_tag,
  input  logic [BUCKET_W-1:0]       append_bucket_ctx,
  input  logic [PTR_W-1:0]          append_head,
  input  logic [PTR_W-1:0]          append_limit_age,
  input  logic [HDR_W-1:0]          append_header,

  // verify of the oldest header
  input  logic                      resolve,
  input  logic                      alias_found,
  input  logic [PTR_W-1:0]          alias_start_age,
  input  logic [SLOT_W-1:0]         alias_start_slot,

  // oldest header
  output logic                      empty,
  output logic                      full,
  output logic [REPLAY_COUNT_W-1:0] entries,
  output logic [PTR_W-1:0]          oldest_head,
  output logic [HDR_W-1:0]          oldest_header,
  output logic [REISSUE_W-1:0]      oldest_reissues,

  // reissue
  input  logic                      reissue_take,
  output logic                      reissue_pending,
  output logic [BUCKET_W-1:0]       reissue_bucket_src,
  output logic [BUCKET_W-1:0]       reissue_bucket_tag,
  output logic [BUCKET_W-1:0]       reissue_bucket_ctx,
  output logic [SLOT_W-1:0]         reissue_head,
  output logic [PTR_W-1:0]          reissue_start_age,
  output logic [PTR_W-1:0]          reissue_limit_age,
  output logic [SLOT_W-1:0]         reissue_start_slot
);

  localparam int INDEX_W = $clog2(REPLAY_DEPTH);
  localparam int COUNT_W = REPLAY_COUNT_W;

  function automatic logic [INDEX_W-1:0] index_next(input logic [INDEX_W-1:0] index);
    logic [INDEX_W-1:0] result;
    if (index == INDEX_W'(REPLAY_DEPTH - 1)) begin
      result = '0;
    end else begin
      result = index + INDEX_W'(1);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------- pointers
  logic [INDEX_W-1:0] oldest;
  logic [COUNT_W-1:0] count;
  logic [INDEX_W-1:0] reissue_index;
  logic [COUNT_W-1:0] reissue_left;
  logic [INDEX_W-1:0] append_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest       <= '0;
      append_index <= '0;
      count        <= '0;
    end else begin
      if (resolve) begin
        oldest <= index_next(oldest);
      end
      if (append) begin
        append_index <= index_next(append_index);
      end
      count <= count + COUNT_W'(append) - COUNT_W'(resolve);
    end
  end

  // An alias restarts the reissue of every header held, oldest first.
  always_ff @(posedge clk) begin
    if (rst) begin
      reissue_index <= '0;
      reissue_left  <= '0;
    end else if (alias_found) begin
      reissue_index <= oldest;
      reissue_left  <= count;
    end else if (reissue_take) begin
      reissue_index <= index_next(reissue_index);
      reissue_left  <= reissue_left - COUNT_W'(1);
    end
  end

  assign entries         = count;
  assign empty           = count == '0;
  assign full            = count == COUNT_W'(REPLAY_DEPTH);
  assign reissue_pending = reissue_left != '0;

  // ---------------------------------------------------------------- entries
  logic [BUCKET_W-1:0]  bucket_src  [REPLAY_DEPTH];
  logic [BUCKET_W-1:0]  bucket_tag  [REPLAY_DEPTH];
  logic [BUCKET_W-1:0]  bucket_ctx  [REPLAY_DEPTH];
  logic [PTR_W-1:0]     head        [REPLAY_DEPTH];
  logic [PTR_W-1:0]     limit_age   [REPLAY_DEPTH];
  logic [HDR_W-1:0]     header      [REPLAY_DEPTH];
  logic [PTR_W-1:0]     start_age   [REPLAY_DEPTH];
  logic [SLOT_W-1:0]    start_slot  [REPLAY_DEPTH];
  logic [REISSUE_W-1:0] reissues    [REPLAY_DEPTH];

  for (genvar k = 0; k < REPLAY_DEPTH; k++) begin : g_entry
    logic entry_append;
    logic entry_alias;
    logic entry_clk;
    logic start_clk;

    assign entry_append = append && append_index == INDEX_W'(k);
    assign entry_alias  = alias_found && oldest == INDEX_W'(k);

    tme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_append || rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    tme_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (entry_append || entry_alias || rst),
      .test_enable (test_enable),
      .gated_clk   (start_clk)
    );

    logic [BUCKET_W-1:0]  entry_bucket_src;
    logic [BUCKET_W-1:0]  entry_bucket_tag;
    logic [BUCKET_W-1:0]  entry_bucket_ctx;
    logic [PTR_W-1:0]     entry_head;
    logic [PTR_W-1:0]     entry_limit_age;
    logic [HDR_W-1:0]     entry_header;
    logic [PTR_W-1:0]     entry_start_age;
    logic [SLOT_W-1:0]    entry_start_slot;
    logic [REISSUE_W-1:0] entry_reissues;

    always_ff @(posedge entry_clk) begin
      entry_bucket_src <= append_bucket_src;
      entry_bucket_tag <= append_bucket_tag;
      entry_bucket_ctx <= append_bucket_ctx;
      entry_head       <= append_head;
      entry_limit_age  <= append_limit_age;
      entry_header     <= append_header;
    end

    // The reissue count saturates in the result field.
    always_ff @(posedge start_clk) begin
      if (rst) begin
        entry_start_age  <= '0;
        entry_start_slot <= '0;
        entry_reissues   <= '0;
      end else if (entry_alias) begin
        entry_start_age  <= alias_start_age;
        entry_start_slot <= alias_start_slot;
        if (entry_reissues != '1) begin
          entry_reissues <= entry_reissues + REISSUE_W'(1);
        end
      end else begin
        entry_start_age  <= '0;
        entry_start_slot <= append_head[SLOT_W-1:0];
        entry_reissues   <= '0;
      end
    end

    assign bucket_src[k] = entry_bucket_src;
    assign bucket_tag[k] = entry_bucket_tag;
    assign bucket_ctx[k] = entry_bucket_ctx;
    assign head[k]       = entry_head;
    assign limit_age[k]  = entry_limit_age;
    assign header[k]     = entry_header;
    assign start_age[k]  = entry_start_age;
    assign start_slot[k] = entry_start_slot;
    assign reissues[k]   = entry_reissues;
  end

  // ---------------------------------------------------------------- read ports
  assign oldest_head        = head[oldest];
  assign oldest_header      = header[oldest];
  assign oldest_reissues    = reissues[oldest];

  assign reissue_bucket_src = bucket_src[reissue_index];
  assign reissue_bucket_tag = bucket_tag[reissue_index];
  assign reissue_bucket_ctx = bucket_ctx[reissue_index];
  assign reissue_head       = head[reissue_index][SLOT_W-1:0];
  assign reissue_start_age  = start_age[reissue_index];
  assign reissue_limit_age  = limit_age[reissue_index];
  assign reissue_start_slot = start_slot[reissue_index];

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
  assert property (@(posedge clk) disable iff (rst || !reset_seen) append |-> !full)
    else $error("replay buffer overflow");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (resolve || alias_found) |-> !empty)
    else $error("verify without a header in the replay buffer");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(resolve && alias_found))
    else $error("resolve and alias together");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(append && (resolve || alias_found)))
    else $error("append in a verify cycle");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) append |-> !reissue_pending)
    else $error("new header ahead of a pending reissue");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) reissue_left <= count)
    else $error("more reissues pending than headers held");
`endif

endmodule
