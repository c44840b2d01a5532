// ============================================================================
// tme_top.sv
// Tag-matching engine top level
// ============================================================================

module tme_top
  import tme_pkg::*;
(
  input  logic                   clk_match,
  input  logic                   clk_pass,
  input  logic                   clk_csr,
  input  logic                   rst_match_n,
  input  logic                   rst_pass_n,
  input  logic                   rst_csr_n,

  // header, west
  input  logic                   hdr_valid,
  output logic                   hdr_ready,
  input  logic [HDR_W-1:0]       hdr_data,

  // post, west
  input  logic                   post_valid,
  output logic                   post_ready,
  input  logic [POST_W-1:0]      post_data,

  // result, east
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RESULT_W-1:0]    res_data,

  // register port, south
  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [CSR_ADDR_W-1:0]  csr_addr,
  input  logic [CSR_DATA_W-1:0]  csr_wdata,
  output logic                   csr_ack,
  output logic [CSR_DATA_W-1:0]  csr_rdata,

  // pass-through, north to south
  input  logic [RXD_W-1:0]       rxd_in,
  output logic [RXD_W-1:0]       rxd_out,

  // test, south
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------- resets
  logic match_reset_n;
  logic pass_reset_n;
  logic csr_reset_n;
  logic test_enable;

  tme_sync u_sync_rst_match (
    .clk      (clk_match),
    .async_in (rst_match_n),
    .sync_out (match_reset_n)
  );

  tme_sync u_sync_rst_pass (
    .clk      (clk_pass),
    .async_in (rst_pass_n),
    .sync_out (pass_reset_n)
  );

  tme_sync u_sync_rst_csr (
    .clk      (clk_csr),
    .async_in (rst_csr_n),
    .sync_out (csr_reset_n)
  );

  assign test_enable = scan_en | test_mode;

  // ---------------------------------------------------------------- scan
  localparam int ENTRY_SCAN_LSB = SLICES * SLICE_CHAINS;
  localparam int TOP_SCAN_LSB   = ENTRY_SCAN_LSB + ENTRY_CHAINS;
  localparam int TOP_CHAINS     = TOP_MATCH_CHAINS + TOP_PASS_CHAINS + TOP_CSR_CHAINS;

  // own chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in                          = scan_in[TOP_SCAN_LSB +: TOP_CHAINS];
  assign scan_out[TOP_SCAN_LSB +: TOP_CHAINS] = '0;

  // ---------------------------------------------------------------- entry
  logic                  entry_cmd_valid;
  logic                  entry_cmd_post;
  logic                  entry_cmd_move;
  logic [ID_W-1:0]       entry_cmd_id;
  logic [BUCKET_W-1:0]   entry_cmd_bucket_src;
  logic [BUCKET_W-1:0]   entry_cmd_bucket_tag;
  logic [BUCKET_W-1:0]   entry_cmd_bucket_ctx;
  logic [SLOT_W-1:0]     entry_cmd_slot;
  logic                  entry_cmd_any_src;
  logic                  entry_cmd_any_tag;
  logic [SLOT_W-1:0]     entry_cmd_head;
  logic [PTR_W-1:0]      entry_cmd_start_age;
  logic [PTR_W-1:0]      entry_cmd_limit_age;
  logic [EPOCH_W-1:0]    entry_cmd_epoch;
  logic                  win_valid;
  logic                  win_found;
  logic [SLOT_W-1:0]     win_slot;
  logic                  commit_valid;
  logic [SLOT_W-1:0]     commit_slot;
  logic [EPOCH_W-1:0]    epoch;
  logic                  result_valid;
  logic [RESULT_W-1:0]   result_data;
  logic                  result_credit;
  logic                  tables_ready;
  logic                  reg_req;
  logic                  reg_we;
  logic [CSR_ADDR_W-1:0] reg_addr;
  logic [CSR_DATA_W-1:0] reg_wdata;
  logic                  reg_ack;
  logic [CSR_DATA_W-1:0] reg_rdata;

  tme_entry u_entry (
    .clk_match      (clk_match),
    .rst_match_n    (match_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[ENTRY_SCAN_LSB +: ENTRY_CHAINS]),
    .scan_out       (scan_out[ENTRY_SCAN_LSB +: ENTRY_CHAINS]),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .post_valid     (post_valid),
    .post_ready     (post_ready),
    .post_data      (post_data),
    .cmd_valid      (entry_cmd_valid),
    .cmd_post       (entry_cmd_post),
    .cmd_move       (entry_cmd_move),
    .cmd_id         (entry_cmd_id),
    .cmd_bucket_src (entry_cmd_bucket_src),
    .cmd_bucket_tag (entry_cmd_bucket_tag),
    .cmd_bucket_ctx (entry_cmd_bucket_ctx),
    .cmd_slot       (entry_cmd_slot),
    .cmd_any_src    (entry_cmd_any_src),
    .cmd_any_tag    (entry_cmd_any_tag),
    .cmd_head       (entry_cmd_head),
    .cmd_start_age  (entry_cmd_start_age),
    .cmd_limit_age  (entry_cmd_limit_age),
    .cmd_epoch      (entry_cmd_epoch),
    .win_valid      (win_valid),
    .win_found      (win_found),
    .win_slot       (win_slot),
    .commit_valid   (commit_valid),
    .commit_slot    (commit_slot),
    .epoch          (epoch),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_credit  (result_credit),
    .tables_ready   (tables_ready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // ---------------------------------------------------------------- command station
  logic [SLICES-1:0]              slice_cmd_valid;
  logic [SLICES-1:0][LOCAL_W-1:0] slice_cmd_index;
  logic                           slice_cmd_post;
  logic [SLICES-1:0]              slice_cmd_clear;
  logic [ID_W-1:0]                slice_cmd_id;
  logic [BUCKET_W-1:0]            slice_cmd_bucket_src;
  logic [BUCKET_W-1:0]            slice_cmd_bucket_tag;
  logic [BUCKET_W-1:0]            slice_cmd_bucket_ctx;
  logic                           slice_cmd_any_src;
  logic                           slice_cmd_any_tag;
  logic                           merge_valid;
  logic [EPOCH_W-1:0]             merge_epoch;
  logic [SLOT_W-1:0]              merge_start;
  logic [PTR_W-1:0]               merge_span;

  tme_top_command_station u_command_station (
    .clk_match        (clk_match),
    .rst_match_n      (match_reset_n),
    .cmd_valid        (entry_cmd_valid),
    .cmd_post         (entry_cmd_post),
    .cmd_move         (entry_cmd_move),
    .cmd_id           (entry_cmd_id),
    .cmd_bucket_src   (entry_cmd_bucket_src),
    .cmd_bucket_tag   (entry_cmd_bucket_tag),
    .cmd_bucket_ctx   (entry_cmd_bucket_ctx),
    .cmd_slot         (entry_cmd_slot),
    .cmd_any_src      (entry_cmd_any_src),
    .cmd_any_tag      (entry_cmd_any_tag),
    .cmd_head         (entry_cmd_head),
    .cmd_start_age    (entry_cmd_start_age),
    .cmd_limit_age    (entry_cmd_limit_age),
    .cmd_epoch        (entry_cmd_epoch),
    .slice_valid      (slice_cmd_valid),
    .slice_index      (slice_cmd_index),
    .slice_post       (slice_cmd_post),
    .slice_clear      (slice_cmd_clear),
    .slice_id         (slice_cmd_id),
    .slice_bucket_src (slice_cmd_bucket_src),
    .slice_bucket_tag (slice_cmd_bucket_tag),
    .slice_bucket_ctx (slice_cmd_bucket_ctx),
    .slice_any_src    (slice_cmd_any_src),
    .slice_any_tag    (slice_cmd_any_tag),
    .merge_valid      (merge_valid),
    .merge_epoch      (merge_epoch),
    .merge_start      (merge_start),
    .merge_span       (merge_span)
  );

  // ---------------------------------------------------------------- merge
  logic [SLICES-1:0]              cand_first_valid;
  logic [SLICES-1:0][LOCAL_W-1:0] cand_first;
  logic [SLICES-1:0]              cand_second_valid;
  logic [SLICES-1:0][LOCAL_W-1:0] cand_second;
  logic [SLICES-1:0]              rsv_valid;
  logic [LOCAL_W-1:0]             rsv_index;
  logic [EPOCH_W-1:0]             rsv_epoch;

  tme_top_merge u_merge (
    .clk_match         (clk_match),
    .rst_match_n       (match_reset_n),
    .header_valid      (merge_valid),
    .header_epoch      (merge_epoch),
    .header_start      (merge_start),
    .header_span       (merge_span),
    .cand_first_valid  (cand_first_valid),
    .cand_first        (cand_first),
    .cand_second_valid (cand_second_valid),
    .cand_second       (cand_second),
    .win_valid         (win_valid),
    .win_found         (win_found),
    .win_slot          (win_slot),
    .rsv_valid         (rsv_valid),
    .rsv_index         (rsv_index),
    .rsv_epoch         (rsv_epoch)
  );

  // ---------------------------------------------------------------- commit decode
  logic [SLICES-1:0]  slice_commit_valid;
  logic [LOCAL_W-1:0] slice_commit_index;

  for (genvar k = 0; k < SLICES; k++) begin : gen_commit
    assign slice_commit_valid[k] = commit_valid && commit_slot[1:0] == 2'(k);
  end

  assign slice_commit_index = commit_slot[SLOT_W-1:2];

  // ---------------------------------------------------------------- slices
  logic [SLICES-1:0] init_done;

  tme_slice u_slice0 (
    .clk_match         (clk_match),
    .rst_match_n       (match_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid         (slice_cmd_valid[0]),
    .cmd_post          (slice_cmd_post),
    .cmd_clear         (slice_cmd_clear[0]),
    .cmd_id            (slice_cmd_id),
    .cmd_bucket_src    (slice_cmd_bucket_src),
    .cmd_bucket_tag    (slice_cmd_bucket_tag),
    .cmd_bucket_ctx    (slice_cmd_bucket_ctx),
    .cmd_index         (slice_cmd_index[0]),
    .cmd_any_src       (slice_cmd_any_src),
    .cmd_any_tag       (slice_cmd_any_tag),
    .cand_first_valid  (cand_first_valid[0]),
    .cand_first        (cand_first[0]),
    .cand_second_valid (cand_second_valid[0]),
    .cand_second       (cand_second[0]),
    .rsv_valid         (rsv_valid[0]),
    .rsv_index         (rsv_index),
    .rsv_epoch         (rsv_epoch),
    .commit_valid      (slice_commit_valid[0]),
    .commit_index      (slice_commit_index),
    .epoch             (epoch),
    .init_done         (init_done[0])
  );

  tme_slice u_slice1 (
    .clk_match         (clk_match),
    .rst_match_n       (match_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid         (slice_cmd_valid[1]),
    .cmd_post          (slice_cmd_post),
    .cmd_clear         (slice_cmd_clear[1]),
    .cmd_id            (slice_cmd_id),
    .cmd_bucket_src    (slice_cmd_bucket_src),
    .cmd_bucket_tag    (slice_cmd_bucket_tag),
    .cmd_bucket_ctx    (slice_cmd_bucket_ctx),
    .cmd_index         (slice_cmd_index[1]),
    .cmd_any_src       (slice_cmd_any_src),
    .cmd_any_tag       (slice_cmd_any_tag),
    .cand_first_valid  (cand_first_valid[1]),
    .cand_first        (cand_first[1]),
    .cand_second_valid (cand_second_valid[1]),
    .cand_second       (cand_second[1]),
    .rsv_valid         (rsv_valid[1]),
    .rsv_index         (rsv_index),
    .rsv_epoch         (rsv_epoch),
    .commit_valid      (slice_commit_valid[1]),
    .commit_index      (slice_commit_index),
    .epoch             (epoch),
    .init_done         (init_done[1])
  );

  tme_slice u_slice2 (
    .clk_match         (clk_match),
    .rst_match_n       (match_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid         (slice_cmd_valid[2]),
    .cmd_post          (slice_cmd_post),
    .cmd_clear         (slice_cmd_clear[2]),
    .cmd_id            (slice_cmd_id),
    .cmd_bucket_src    (slice_cmd_bucket_src),
    .cmd_bucket_tag    (slice_cmd_bucket_tag),
    .cmd_bucket_ctx    (slice_cmd_bucket_ctx),
    .cmd_index         (slice_cmd_index[2]),
    .cmd_any_src       (slice_cmd_any_src),
    .cmd_any_tag       (slice_cmd_any_tag),
    .cand_first_valid  (cand_first_valid[2]),
    .cand_first        (cand_first[2]),
    .cand_second_valid (cand_second_valid[2]),
    .cand_second       (cand_second[2]),
    .rsv_valid         (rsv_valid[2]),
    .rsv_index         (rsv_index),
    .rsv_epoch         (rsv_epoch),
    .commit_valid      (slice_commit_valid[2]),
    .commit_index      (slice_commit_index),
    .epoch             (epoch),
    .init_done         (init_done[2])
  );

  tme_slice u_slice3 (
    .clk_match         (clk_match),
    .rst_match_n       (match_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid         (slice_cmd_valid[3]),
    .cmd_post          (slice_cmd_post),
    .cmd_clear         (slice_cmd_clear[3]),
    .cmd_id            (slice_cmd_id),
    .cmd_bucket_src    (slice_cmd_bucket_src),
    .cmd_bucket_tag    (slice_cmd_bucket_tag),
    .cmd_bucket_ctx    (slice_cmd_bucket_ctx),
    .cmd_index         (slice_cmd_index[3]),
    .cmd_any_src       (slice_cmd_any_src),
    .cmd_any_tag       (slice_cmd_any_tag),
    .cand_first_valid  (cand_first_valid[3]),
    .cand_first        (cand_first[3]),
    .cand_second_valid (cand_second_valid[3]),
    .cand_second       (cand_second[3]),
    .rsv_valid         (rsv_valid[3]),
    .rsv_index         (rsv_index),
    .rsv_epoch         (rsv_epoch),
    .commit_valid      (slice_commit_valid[3]),
    .commit_index      (slice_commit_index),
    .epoch             (epoch),
    .init_done         (init_done[3])
  );

  always_ff @(posedge clk_match) begin
    if (!match_reset_n) begin
      tables_ready <= 1'b0;
    end else begin
      tables_ready <= &init_done;
    end
  end

  // ---------------------------------------------------------------- result queue
  tme_top_result_queue u_result_queue (
    .clk_match     (clk_match),
    .rst_match_n   (match_reset_n),
    .test_enable   (test_enable),
    .result_valid  (result_valid),
    .result_data   (result_data & ~RES_ZERO_BITS),
    .result_credit (result_credit),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

  // ---------------------------------------------------------------- register port
  logic                  request_flag;
  logic                  acknowledge_flag;
  logic                  hold_we;
  logic [CSR_ADDR_W-1:0] hold_addr;
  logic [CSR_DATA_W-1:0] hold_wdata;
  logic [CSR_DATA_W-1:0] hold_rdata;

  tme_top_csr_port u_csr_port (
    .clk_csr          (clk_csr),
    .rst_csr_n        (csr_reset_n),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .request_flag     (request_flag),
    .hold_we          (hold_we),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .acknowledge_flag (acknowledge_flag),
    .hold_rdata       (hold_rdata)
  );

  tme_top_csr_access u_csr_access (
    .clk_match        (clk_match),
    .rst_match_n      (match_reset_n),
    .request_flag     (request_flag),
    .hold_we          (hold_we),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .acknowledge_flag (acknowledge_flag),
    .hold_rdata       (hold_rdata),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // ---------------------------------------------------------------- pass-through
  logic [RXD_W-1:0] rxd_middle;

  tme_top_pass_station u_pass_north (
    .clk_pass   (clk_pass),
    .rst_pass_n (pass_reset_n),
    .data_in    (rxd_in),
    .data_out   (rxd_middle)
  );

  tme_top_pass_station u_pass_south (
    .clk_pass   (clk_pass),
    .rst_pass_n (pass_reset_n),
    .data_in    (rxd_middle),
    .data_out   (rxd_out)
  );

endmodule
