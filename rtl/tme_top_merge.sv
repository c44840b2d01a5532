// ============================================================================
// tme_top_merge.sv
// Merge of the slice candidates and winner register
// ============================================================================

module tme_top_merge
  import tme_pkg::*;
(
  input  logic                           clk_match,
  input  logic                           rst_match_n,

  // header from the command station
  input  logic                           header_valid,
  input  logic [EPOCH_W-1:0]             header_epoch,
  input  logic [SLOT_W-1:0]              header_start,
  input  logic [PTR_W-1:0]               header_span,

  // slice candidates
  input  logic [SLICES-1:0]              cand_first_valid,
  input  logic [SLICES-1:0][LOCAL_W-1:0] cand_first,
  input  logic [SLICES-1:0]              cand_second_valid,
  input  logic [SLICES-1:0][LOCAL_W-1:0] cand_second,

  // winner to the entry
  output logic                           win_valid,
  output logic                           win_found,
  output logic [SLOT_W-1:0]              win_slot,

  // reservation to the slices
  output logic [SLICES-1:0]              rsv_valid,
  output logic [LOCAL_W-1:0]             rsv_index,
  output logic [EPOCH_W-1:0]             rsv_epoch
);

  // Ring positions are counted from the start slot instead of the head
  // snapshot, which orders them by age. A candidate below the local start of
  // its slice lies past the end of the ring and counts CAPACITY more. Cycle 6
  // precomputes the local starts and the end of the range, so cycle 7 only
  // compares and has no adder.

  // ---------------------------------------------------------------- cycles 4 and 5
  logic               stage4_valid;
  logic [EPOCH_W-1:0] stage4_epoch;
  logic [SLOT_W-1:0]  stage4_start;
  logic [PTR_W-1:0]   stage4_span;
  logic               stage5_valid;
  logic [EPOCH_W-1:0] stage5_epoch;
  logic [SLOT_W-1:0]  stage5_start;
  logic [PTR_W-1:0]   stage5_span;

  always_ff @(posedge clk_match) begin
    if (!rst_match_n) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage4_valid <= header_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk_match) begin
    stage4_epoch <= header_epoch;
    stage4_start <= header_start;
    stage4_span  <= header_span;
    stage5_epoch <= stage4_epoch;
    stage5_start <= stage4_start;
    stage5_span  <= stage4_span;
  end

  // ---------------------------------------------------------------- cycle 6
  logic [SLICES-1:0][LOCAL_W:0] local_start;
  logic [PTR_W-1:0]             range_end;
  logic [SLOT_W-1:0]            wrapped_end;
  logic                         stage6_valid;
  logic [EPOCH_W-1:0]           stage6_epoch;
  logic [SLICES-1:0][LOCAL_W:0] stage6_local_start;
  logic [PTR_W-1:0]             stage6_range_end;
  logic [SLOT_W-1:0]            stage6_wrapped_end;

  for (genvar k = 0; k < SLICES; k++) begin : gen_start
    tme_top_local_start #(
      .SLICE (k)
    ) u_local_start (
      .start_slot  (stage5_start),
      .local_start (local_start[k])
    );
  end

  // range ends for unwrapped and wrapped candidates
  assign range_end   = PTR_W'(stage5_start) + stage5_span;
  assign wrapped_end = (range_end > PTR_W'(CAPACITY)) ? SLOT_W'(range_end - PTR_W'(CAPACITY)) : '0;

  always_ff @(posedge clk_match) begin
    if (!rst_match_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk_match) begin
    stage6_epoch       <= stage5_epoch;
    stage6_local_start <= local_start;
    stage6_range_end   <= range_end;
    stage6_wrapped_end <= wrapped_end;
  end

  // ---------------------------------------------------------------- previous winner
  logic [SLICES-1:0]  history_valid;
  logic [LOCAL_W-1:0] history_index;
  logic [EPOCH_W-1:0] history_epoch;
  logic               history_current;

  // The reservation register one cycle later holds the winner of the request
  // issued two cycles before the one in the merge.
  always_ff @(posedge clk_match) begin
    if (!rst_match_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= rsv_valid;
    end
  end

  always_ff @(posedge clk_match) begin
    history_index <= rsv_index;
    history_epoch <= rsv_epoch;
  end

  assign history_current = history_epoch == stage6_epoch;

  // ---------------------------------------------------------------- candidate per slice
  logic [SLICES-1:0]              previous_hit;
  logic [SLICES-1:0]              first_wrapped;
  logic [SLICES-1:0]              second_wrapped;
  logic [SLICES-1:0]              first_keep;
  logic [SLICES-1:0]              second_keep;
  logic [SLICES-1:0]              keep;
  logic [SLICES-1:0]              wrapped;
  logic [SLICES-1:0][LOCAL_W-1:0] pick_index;

  function automatic logic in_range(
    input logic [LOCAL_W-1:0] index,
    input logic [1:0]         lane,
    input logic               is_wrapped
  );
    if (is_wrapped) begin
      return {index, lane} < stage6_wrapped_end;
    end
    return {1'b0, index, lane} < stage6_range_end;
  endfunction

  for (genvar k = 0; k < SLICES; k++) begin : gen_candidate
    assign previous_hit[k]   = history_valid[k] && history_current && cand_first[k] == history_index;
    assign first_wrapped[k]  = {1'b0, cand_first[k]} < stage6_local_start[k];
    assign second_wrapped[k] = {1'b0, cand_second[k]} < stage6_local_start[k];
    assign first_keep[k]     = cand_first_valid[k] && in_range(cand_first[k], 2'(k), first_wrapped[k]);
    assign second_keep[k]    = cand_first_valid[k] && cand_second_valid[k] && in_range(cand_second[k], 2'(k), second_wrapped[k]);

    assign keep[k]       = stage6_valid && (previous_hit[k] ? second_keep[k] : first_keep[k]);
    assign wrapped[k]    = previous_hit[k] ? second_wrapped[k] : first_wrapped[k];
    assign pick_index[k] = previous_hit[k] ? cand_second[k] : cand_first[k];
  end

  // ---------------------------------------------------------------- least age
  logic [SLICES-1:0][SLICES-1:0] ahead;
  logic [SLICES-1:0]             winner;
  logic [LOCAL_W-1:0]            winner_index;
  logic [1:0]                    winner_lane;

  // Lanes differ, so two positions are never equal.
  always_comb begin
    for (int a = 0; a < SLICES; a++) begin
      for (int b = 0; b < SLICES; b++) begin
        if (wrapped[a] == wrapped[b]) begin
          ahead[a][b] = {pick_index[a], 2'(a)} < {pick_index[b], 2'(b)};
        end else begin
          ahead[a][b] = wrapped[b];
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < SLICES; a++) begin
      winner[a] = keep[a];
      for (int b = 0; b < SLICES; b++) begin
        if (b != a && keep[b] && !ahead[a][b]) begin
          winner[a] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner_index = '0;
    winner_lane  = '0;
    for (int a = 0; a < SLICES; a++) begin
      if (winner[a]) begin
        winner_index = winner_index | pick_index[a];
        winner_lane  = winner_lane | 2'(a);
      end
    end
  end

  // ---------------------------------------------------------------- winner register
  always_ff @(posedge clk_match) begin
    if (!rst_match_n) begin
      win_valid <= 1'b0;
      win_found <= 1'b0;
      rsv_valid <= '0;
    end else begin
      win_valid <= stage6_valid;
      win_found <= |keep;
      rsv_valid <= winner;
    end
  end

  always_ff @(posedge clk_match) begin
    win_slot  <= {winner_index, winner_lane};
    rsv_index <= winner_index;
    rsv_epoch <= stage6_epoch;
  end

endmodule
