// ============================================================================
// tme_top_command_station.sv
// Command station with per-slice decode
// ============================================================================

module tme_top_command_station
  import tme_pkg::*;
(
  input  logic                           clk_match,
  input  logic                           rst_match_n,

  // command from the entry
  input  logic                           cmd_valid,
  input  logic                           cmd_post,
  input  logic                           cmd_move,
  input  logic [ID_W-1:0]                cmd_id,
  input  logic [BUCKET_W-1:0]            cmd_bucket_src,
  input  logic [BUCKET_W-1:0]            cmd_bucket_tag,
  input  logic [BUCKET_W-1:0]            cmd_bucket_ctx,
  input  logic [SLOT_W-1:0]              cmd_slot,
  input  logic                           cmd_any_src,
  input  logic                           cmd_any_tag,
  input  logic [SLOT_W-1:0]              cmd_head,
  input  logic [PTR_W-1:0]               cmd_start_age,
  input  logic [PTR_W-1:0]               cmd_limit_age,
  input  logic [EPOCH_W-1:0]             cmd_epoch,

  // command to the slices
  output logic [SLICES-1:0]              slice_valid,
  output logic [SLICES-1:0][LOCAL_W-1:0] slice_index,
  output logic                           slice_post,
  output logic [SLICES-1:0]              slice_clear,
  output logic [ID_W-1:0]                slice_id,
  output logic [BUCKET_W-1:0]            slice_bucket_src,
  output logic [BUCKET_W-1:0]            slice_bucket_tag,
  output logic [BUCKET_W-1:0]            slice_bucket_ctx,
  output logic                           slice_any_src,
  output logic                           slice_any_tag,

  // header to the merge pipeline
  output logic                           merge_valid,
  output logic [EPOCH_W-1:0]             merge_epoch,
  output logic [SLOT_W-1:0]              merge_start,
  output logic [PTR_W-1:0]               merge_span
);

  // ---------------------------------------------------------------- decode
  function automatic logic [LOCAL_W-1:0] wrap_index(input logic [LOCAL_W:0] index);
    return (index == (LOCAL_W + 1)'(SLOTS_PER_SLICE)) ? '0 : index[LOCAL_W-1:0];
  endfunction

  logic [SLICES-1:0]              next_valid;
  logic [SLICES-1:0]              next_clear;
  logic [SLICES-1:0][LOCAL_W-1:0] next_index;
  logic [SLICES-1:0][LOCAL_W:0]   local_start;
  logic [1:0]                     owner;
  logic [LOCAL_W-1:0]             post_index;
  logic [1:0]                     source_owner;
  logic [LOCAL_W-1:0]             source_index;
  logic [PTR_W-1:0]               next_span;

  // A move is a post to the target's slice and a clear to the source's.
  assign owner        = cmd_slot[1:0];
  assign post_index   = cmd_slot[SLOT_W-1:2];
  assign source_owner = cmd_head[1:0];
  assign source_index = cmd_head[SLOT_W-1:2];

  for (genvar k = 0; k < SLICES; k++) begin : gen_decode
    tme_top_local_start #(
      .SLICE (k)
    ) u_local_start (
      .start_slot  (cmd_slot),
      .local_start (local_start[k])
    );

    assign next_clear[k] = cmd_move && source_owner == 2'(k);
    assign next_valid[k] = cmd_valid && (!cmd_post || owner == 2'(k) || next_clear[k]);
    assign next_index[k] = !cmd_post     ? wrap_index(local_start[k])
                         : next_clear[k] ? source_index
                         :                 post_index;
  end

  // ages left to search
  assign next_span = (cmd_limit_age > cmd_start_age) ? cmd_limit_age - cmd_start_age : '0;

  // ---------------------------------------------------------------- station
  always_ff @(posedge clk_match) begin
    if (!rst_match_n) begin
      slice_valid <= '0;
      merge_valid <= 1'b0;
    end else begin
      slice_valid <= next_valid;
      merge_valid <= cmd_valid && !cmd_post;
    end
  end

  always_ff @(posedge clk_match) begin
    slice_index      <= next_index;
    slice_post       <= cmd_post;
    slice_clear      <= next_clear;
    slice_id         <= cmd_id;
    slice_bucket_src <= cmd_bucket_src;
    slice_bucket_tag <= cmd_bucket_tag;
    slice_bucket_ctx <= cmd_bucket_ctx;
    slice_any_src    <= cmd_any_src;
    slice_any_tag    <= cmd_any_tag;
    merge_epoch      <= cmd_epoch;
    merge_start      <= cmd_slot;
    merge_span       <= next_span;
  end

endmodule
