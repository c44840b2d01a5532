// ============================================================================
// tme_entry.sv
// Entry partition: ingress, hash, issue, ring, replay, verify
// ============================================================================

module tme_entry
  import tme_pkg::*;
(
  input  logic                    clk_match,
  input  logic                    rst_match_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [ENTRY_CHAINS-1:0] scan_in,
  output logic [ENTRY_CHAINS-1:0] scan_out,

  // header and post ingress, west pins
  input  logic                    hdr_valid,
  output logic                    hdr_ready,
  input  logic [HDR_W-1:0]        hdr_data,
  input  logic                    post_valid,
  output logic                    post_ready,
  input  logic [POST_W-1:0]       post_data,

  // command, registered at the end of cycle 2
  output logic                    cmd_valid,
  output logic                    cmd_post,
  output logic [ID_W-1:0]         cmd_id,
  output logic [BUCKET_W-1:0]     cmd_bucket_src,
  output logic [BUCKET_W-1:0]     cmd_bucket_tag,
  output logic [BUCKET_W-1:0]     cmd_bucket_ctx,
  output logic [SLOT_W-1:0]       cmd_slot,
  output logic                    cmd_any_src,
  output logic                    cmd_any_tag,
  output logic [SLOT_W-1:0]       cmd_head,
  output logic [PTR_W-1:0]        cmd_start_age,
  output logic [PTR_W-1:0]        cmd_limit_age,
  output logic [EPOCH_W-1:0]      cmd_epoch,

  // winner from the merge, registered at the end of cycle 7
  input  logic                    win_valid,
  input  logic                    win_found,
  input  logic [SLOT_W-1:0]       win_slot,

  // commit and epoch, registered at the end of cycle 9
  output logic                    commit_valid,
  output logic [SLOT_W-1:0]       commit_slot,
  output logic [EPOCH_W-1:0]      epoch,

  // result, registered at the end of cycle 9
  output logic                    result_valid,
  output logic [RESULT_W-1:0]     result_data,
  input  logic                    result_credit,

  // table clear done, all slices
  input  logic                    tables_ready,

  // register bus, clk_match side
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [CSR_ADDR_W-1:0]   reg_addr,
  input  logic [CSR_DATA_W-1:0]   reg_wdata,
  output logic                    reg_ack,
  output logic [CSR_DATA_W-1:0]   reg_rdata
);

endmodule
