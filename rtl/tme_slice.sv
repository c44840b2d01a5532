// ============================================================================
// tme_slice.sv
// Match slice: bucket tables, bitmaps, row hold and find
// ============================================================================

module tme_slice
  import tme_pkg::*;
(
  input  logic                    clk_match,
  input  logic                    rst_match_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // command, cycle 4
  input  logic                    cmd_valid,
  input  logic                    cmd_post,
  input  logic [ID_W-1:0]         cmd_id,
  input  logic [BUCKET_W-1:0]     cmd_bucket_src,
  input  logic [BUCKET_W-1:0]     cmd_bucket_tag,
  input  logic [BUCKET_W-1:0]     cmd_bucket_ctx,
  input  logic [LOCAL_W-1:0]      cmd_index,
  input  logic                    cmd_any_src,
  input  logic                    cmd_any_tag,

  // candidates, registered at the end of cycle 6
  output logic                    cand_first_valid,
  output logic [LOCAL_W-1:0]      cand_first,
  output logic                    cand_second_valid,
  output logic [LOCAL_W-1:0]      cand_second,

  // reservation, cycle 8
  input  logic                    rsv_valid,
  input  logic [LOCAL_W-1:0]      rsv_index,
  input  logic [EPOCH_W-1:0]      rsv_epoch,

  // commit and epoch, cycle 10
  input  logic                    commit_valid,
  input  logic [LOCAL_W-1:0]      commit_index,
  input  logic [EPOCH_W-1:0]      epoch,

  // table clear after reset
  output logic                    init_done
);

endmodule
