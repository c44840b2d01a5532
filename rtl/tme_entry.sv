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
  output logic                    cmd_move,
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

  localparam int REISSUE_W = RES_STATUS_LSB - RES_REISSUE_LSB;

  logic rst;
  logic test_enable;

  // The synchronized match reset is registered once at the entry's edge, so
  // that its fan-out has a whole cycle and the port sees a single flop. The
  // entry leaves and enters reset one cycle after the top's own match logic,
  // together with the slices.
  always_ff @(posedge clk_match)
    rst <= !rst_match_n;

  assign test_enable = scan_en || test_mode;

  // ---------------------------------------------------------------- scan
  // Chains are stitched in the layout. The low post bits and byte address
  // bits carry nothing.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_inputs = ^{scan_in, post_data[POST_ANY_TAG-1:0], reg_addr[1:0]};
  assign scan_out      = '0;

  // ---------------------------------------------------------------- registers
  logic [BUCKET_W-1:0][31:0] src_key;
  logic [BUCKET_W-1:0][31:0] tag_key;
  logic [BUCKET_W-1:0][15:0] ctx_key;
  logic                      enable;
  logic                      engine_empty;
  logic                      init_busy;
  logic                      hdr_accepted;
  logic                      post_accepted;
  logic                      match_event;
  logic                      no_match_event;
  logic                      alias_event;
  logic [PTR_W-1:0]          ring_head;
  logic [SLOT_W-1:0]         ring_tail;
  logic [PTR_W-1:0]          ring_used;
  logic [PTR_W-1:0]          free_slots;
  logic                      ring_empty;

  tme_entry_regs u_regs (
    .clk            (clk_match),
    .rst            (rst),
    .test_enable    (test_enable),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr[CSR_ADDR_W-1:2]),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .src_key        (src_key),
    .tag_key        (tag_key),
    .ctx_key        (ctx_key),
    .enable         (enable),
    .empty          (engine_empty),
    .init_busy      (init_busy),
    .ring_full      (free_slots == '0),
    .occupancy      (ring_used),
    .hdr_accepted   (hdr_accepted),
    .post_accepted  (post_accepted),
    .match_event    (match_event),
    .no_match_event (no_match_event),
    .alias_event    (alias_event)
  );

  // ---------------------------------------------------------------- ingress
  logic                          hdr_head_valid;
  logic [BUCKET_W-1:0]           hdr_head_bucket_src;
  logic [BUCKET_W-1:0]           hdr_head_bucket_tag;
  logic [BUCKET_W-1:0]           hdr_head_bucket_ctx;
  logic [HDR_W-1:0]              hdr_head_data;
  logic                          hdr_pop;
  logic                          post_head_first;
  logic [BUCKET_W-1:0]           post_head_bucket_src;
  logic [BUCKET_W-1:0]           post_head_bucket_tag;
  logic [BUCKET_W-1:0]           post_head_bucket_ctx;
  logic [POST_W-1:POST_ANY_TAG]  post_head_data;
  logic                          post_pop;
  logic                          ingress_idle;
  logic                          post_block;
  logic                          post_starved;
  logic                          source_hash;
  logic [ROW_BITS-1:ENT_ANY_TAG] source_word;
  logic [BUCKET_W-1:0]           hash_bucket_src;
  logic [BUCKET_W-1:0]           hash_bucket_tag;
  logic [BUCKET_W-1:0]           hash_bucket_ctx;

  tme_entry_ingress u_ingress (
    .clk                  (clk_match),
    .rst                  (rst),
    .test_enable          (test_enable),
    .hdr_valid            (hdr_valid),
    .hdr_ready            (hdr_ready),
    .hdr_data             (hdr_data),
    .post_valid           (post_valid),
    .post_ready           (post_ready),
    .post_data            (post_data[POST_W-1:POST_ANY_TAG]),
    .src_key              (src_key),
    .tag_key              (tag_key),
    .ctx_key              (ctx_key),
    .enable               (enable),
    .tables_ready         (tables_ready),
    .free_slots           (free_slots),
    .post_issued          (cmd_valid && cmd_post && !cmd_move),
    .post_block           (post_block),
    .post_starved         (post_starved),
    .source_hash          (source_hash),
    .source_keys          (source_word[ROW_BITS-1:ENT_TAG_LSB]),
    .hash_bucket_src      (hash_bucket_src),
    .hash_bucket_tag      (hash_bucket_tag),
    .hash_bucket_ctx      (hash_bucket_ctx),
    .hdr_head_valid       (hdr_head_valid),
    .hdr_head_bucket_src  (hdr_head_bucket_src),
    .hdr_head_bucket_tag  (hdr_head_bucket_tag),
    .hdr_head_bucket_ctx  (hdr_head_bucket_ctx),
    .hdr_head_data        (hdr_head_data),
    .hdr_pop              (hdr_pop),
    .post_head_first      (post_head_first),
    .post_head_bucket_src (post_head_bucket_src),
    .post_head_bucket_tag (post_head_bucket_tag),
    .post_head_bucket_ctx (post_head_bucket_ctx),
    .post_head_data       (post_head_data),
    .post_pop             (post_pop),
    .hdr_accepted         (hdr_accepted),
    .post_accepted        (post_accepted),
    .idle                 (ingress_idle),
    .init_busy            (init_busy)
  );

  // ---------------------------------------------------------------- replay buffer
  logic                      reissue_pending;
  logic [BUCKET_W-1:0]       reissue_bucket_src;
  logic [BUCKET_W-1:0]       reissue_bucket_tag;
  logic [BUCKET_W-1:0]       reissue_bucket_ctx;
  logic [SLOT_W-1:0]         reissue_head;
  logic [PTR_W-1:0]          reissue_start_age;
  logic [PTR_W-1:0]          reissue_limit_age;
  logic [SLOT_W-1:0]         reissue_start_slot;
  logic                      reissue_take;
  logic                      replay_empty;
  logic                      replay_full;
  logic [REPLAY_COUNT_W-1:0] replay_entries;
  logic [PTR_W-1:0]          oldest_head;
  logic [HDR_W-1:0]          oldest_header;
  logic [REISSUE_W-1:0]      oldest_reissues;
  logic                      resolve;
  logic                      alias_found;
  logic [PTR_W-1:0]          alias_start_age;
  logic [SLOT_W-1:0]         alias_start_slot;

  tme_entry_replay #(
    .REISSUE_W (REISSUE_W)
  ) u_replay (
    .clk                (clk_match),
    .rst                (rst),
    .test_enable        (test_enable),
    .append             (hdr_pop),
    .append_bucket_src  (hdr_head_bucket_src),
    .append_bucket_tag  (hdr_head_bucket_tag),
    .append_bucket_ctx  (hdr_head_bucket_ctx),
    .append_head        (ring_head),
    .append_limit_age   (ring_used),
    .append_header      (hdr_head_data),
    .resolve            (resolve),
    .alias_found        (alias_found),
    .alias_start_age    (alias_start_age),
    .alias_start_slot   (alias_start_slot),
    .empty              (replay_empty),
    .full               (replay_full),
    .entries            (replay_entries),
    .oldest_head        (oldest_head),
    .oldest_header      (oldest_header),
    .oldest_reissues    (oldest_reissues),
    .reissue_take       (reissue_take),
    .reissue_pending    (reissue_pending),
    .reissue_bucket_src (reissue_bucket_src),
    .reissue_bucket_tag (reissue_bucket_tag),
    .reissue_bucket_ctx (reissue_bucket_ctx),
    .reissue_head       (reissue_head),
    .reissue_start_age  (reissue_start_age),
    .reissue_limit_age  (reissue_limit_age),
    .reissue_start_slot (reissue_start_slot)
  );

  // ---------------------------------------------------------------- issue
  logic                          credits_full;
  logic                          issue_phase;
  logic                          move_ready;
  logic                          move_issue;
  logic                          hold_all;
  logic                          hold_hit;
  logic [SLOT_W-1:0]             move_source;
  logic [SLOT_W-1:0]             move_target;
  logic [ROW_BITS-1:ENT_ANY_TAG] move_word;
  logic [BUCKET_W-1:0]           move_bucket_src;
  logic [BUCKET_W-1:0]           move_bucket_tag;
  logic [BUCKET_W-1:0]           move_bucket_ctx;

  tme_entry_issue u_issue (
    .clk                  (clk_match),
    .rst                  (rst),
    .test_enable          (test_enable),
    .hdr_head_valid       (hdr_head_valid),
    .hdr_head_bucket_src  (hdr_head_bucket_src),
    .hdr_head_bucket_tag  (hdr_head_bucket_tag),
    .hdr_head_bucket_ctx  (hdr_head_bucket_ctx),
    .hdr_pop              (hdr_pop),
    .post_head_first      (post_head_first),
    .post_head_bucket_src (post_head_bucket_src),
    .post_head_bucket_tag (post_head_bucket_tag),
    .post_head_bucket_ctx (post_head_bucket_ctx),
    .post_head_any_src    (post_head_data[POST_ANY_SRC]),
    .post_head_any_tag    (post_head_data[POST_ANY_TAG]),
    .post_pop             (post_pop),
    .reissue_pending      (reissue_pending),
    .reissue_bucket_src   (reissue_bucket_src),
    .reissue_bucket_tag   (reissue_bucket_tag),
    .reissue_bucket_ctx   (reissue_bucket_ctx),
    .reissue_head         (reissue_head),
    .reissue_start_age    (reissue_start_age),
    .reissue_limit_age    (reissue_limit_age),
    .reissue_start_slot   (reissue_start_slot),
    .replay_full          (replay_full),
    .reissue_take         (reissue_take),
    .move_ready           (move_ready),
    .move_source          (move_source),
    .move_target          (move_target),
    .move_bucket_src      (move_bucket_src),
    .move_bucket_tag      (move_bucket_tag),
    .move_bucket_ctx      (move_bucket_ctx),
    .move_any_src         (move_word[ENT_ANY_SRC]),
    .move_any_tag         (move_word[ENT_ANY_TAG]),
    .hold_all             (hold_all),
    .hold_hit             (hold_hit),
    .move_issue           (move_issue),
    .issue_phase          (issue_phase),
    .ring_head            (ring_head[SLOT_W-1:0]),
    .ring_tail            (ring_tail),
    .ring_used            (ring_used),
    .epoch                (epoch),
    .result_credit        (result_credit),
    .credits_full         (credits_full),
    .cmd_valid            (cmd_valid),
    .cmd_post             (cmd_post),
    .cmd_move             (cmd_move),
    .cmd_id               (cmd_id),
    .cmd_bucket_src       (cmd_bucket_src),
    .cmd_bucket_tag       (cmd_bucket_tag),
    .cmd_bucket_ctx       (cmd_bucket_ctx),
    .cmd_slot             (cmd_slot),
    .cmd_any_src          (cmd_any_src),
    .cmd_any_tag          (cmd_any_tag),
    .cmd_head             (cmd_head),
    .cmd_start_age        (cmd_start_age),
    .cmd_limit_age        (cmd_limit_age),
    .cmd_epoch            (cmd_epoch)
  );

  // ---------------------------------------------------------------- ring
  logic                commit_release;
  logic [SLOT_W-1:0]   commit_release_slot;
  logic                source_read;
  logic                release_valid;
  logic [SLOT_W-1:0]   release_slot;
  logic                retreat;
  logic                head_free;
  logic [CAPACITY-1:0] allocated;

  tme_entry_ring u_ring (
    .clk           (clk_match),
    .rst           (rst),
    .test_enable   (test_enable),
    .allocate      (post_pop),
    .move_allocate (move_issue),
    .move_slot     (move_target),
    .retreat       (retreat),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .base_valid    (!replay_empty),
    .base_head     (oldest_head),
    .head          (ring_head),
    .tail_slot     (ring_tail),
    .used          (ring_used),
    .free_slots    (free_slots),
    .empty         (ring_empty),
    .head_free     (head_free),
    .allocated     (allocated)
  );

  // ---------------------------------------------------------------- slot compaction
  logic compact_busy;

  tme_entry_compact u_compact (
    .clk                 (clk_match),
    .rst                 (rst),
    .test_enable         (test_enable),
    .wanted              (post_starved),
    .head_slot           (ring_head[SLOT_W-1:0]),
    .tail_slot           (ring_tail),
    .used                (ring_used),
    .head_free           (head_free),
    .allocated           (allocated),
    .retreat             (retreat),
    .commit_release      (commit_release),
    .commit_release_slot (commit_release_slot),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .issue_phase         (issue_phase),
    .post_pop            (post_pop),
    .hdr_pop             (hdr_pop),
    .move_issue          (move_issue),
    .move_ready          (move_ready),
    .hold_all            (hold_all),
    .hold_hit            (hold_hit),
    .replay_count        (replay_entries),
    .resolve             (resolve),
    .post_block          (post_block),
    .source_read         (source_read),
    .source_hash         (source_hash),
    .source_word         (source_word),
    .hash_bucket_src     (hash_bucket_src),
    .hash_bucket_tag     (hash_bucket_tag),
    .hash_bucket_ctx     (hash_bucket_ctx),
    .move_source         (move_source),
    .move_target         (move_target),
    .move_word           (move_word),
    .move_bucket_src     (move_bucket_src),
    .move_bucket_tag     (move_bucket_tag),
    .move_bucket_ctx     (move_bucket_ctx),
    .busy                (compact_busy)
  );

  // ---------------------------------------------------------------- entry store
  logic [SLOT_W-1:0]   read_slot;
  logic [ROW_BITS-1:0] read_word;

  tme_entry_store u_store (
    .clk         (clk_match),
    .rst         (rst),
    .test_enable (test_enable),
    .write_load  (post_pop || move_issue),
    .write_slot  (move_issue ? move_target : ring_tail),
    .write_word  (move_issue ? move_word : post_head_data),
    .win_valid   (win_valid),
    .win_found   (win_found),
    .win_slot    (win_slot),
    .source_read (source_read),
    .source_slot (move_source),
    .read_slot   (read_slot),
    .read_word   (read_word)
  );

  assign source_word = read_word[ROW_BITS-1:ENT_ANY_TAG];

  // ---------------------------------------------------------------- verify
  logic verify_busy;

  tme_entry_verify #(
    .REISSUE_W (REISSUE_W)
  ) u_verify (
    .clk              (clk_match),
    .rst              (rst),
    .test_enable      (test_enable),
    .cmd_valid        (cmd_valid),
    .cmd_post         (cmd_post),
    .cmd_epoch        (cmd_epoch),
    .win_valid        (win_valid),
    .win_found        (win_found),
    .win_slot         (win_slot),
    .read_slot        (read_slot),
    .read_word        (read_word),
    .source_read      (source_read),
    .source_slot      (move_source),
    .oldest_header    (oldest_header),
    .oldest_head      (oldest_head[SLOT_W-1:0]),
    .oldest_reissues  (oldest_reissues),
    .resolve          (resolve),
    .alias_found      (alias_found),
    .alias_start_age  (alias_start_age),
    .alias_start_slot (alias_start_slot),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .epoch            (epoch),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .release_valid    (commit_release),
    .release_slot     (commit_release_slot),
    .match_event      (match_event),
    .no_match_event   (no_match_event),
    .alias_event      (alias_event),
    .busy             (verify_busy)
  );

  // ---------------------------------------------------------------- empty
  // Results still queued at the east edge count as in flight, and so does a
  // move that the compaction unit holds or has issued.
  assign engine_empty = ring_empty && ingress_idle && replay_empty && !verify_busy && credits_full
                     && !compact_busy;

endmodule
