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
  input  logic                    cmd_clear,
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

  localparam int ROW_W        = $clog2(ROW_BITS);
  localparam int GROUP_BITS   = 16;
  localparam int GROUPS       = SLOTS_PER_SLICE / GROUP_BITS;
  localparam int POSITION_W   = $clog2(GROUP_BITS);
  localparam int GROUP_W      = LOCAL_W - POSITION_W;
  localparam int BYPASSES     = 3;
  localparam int RESERVATIONS = 2;

  typedef struct packed {
    logic                            post;
    logic                            clear;
    logic [ID_W-1:0]                 id;
    logic [FIELDS-1:0][BUCKET_W-1:0] bucket;
    logic [LOCAL_W-1:0]              index;
    logic [FIELDS-1:0]               any;
  } request_t;

  // ---------------------------------------------------------------- reset
  // The synchronized match reset is registered once at the slice's edge, so
  // that its fan-out to every flop and clock gate of the slice has a whole
  // cycle and the port sees a single flop. The slice leaves and enters reset
  // one cycle after the top's own match logic.
  logic match_reset_n;

  always_ff @(posedge clk_match)
    match_reset_n <= rst_match_n;

  // ---------------------------------------------------------------- test
  logic test_enable;
  logic unused_scan_in;

  assign test_enable    = scan_en | test_mode;
  assign scan_out       = '0;
  assign unused_scan_in = ^scan_in;

  // ---------------------------------------------------------------- command, cycle 4
  request_t command;

  // Fields are packed with FIELD_SRC lowest.
  always_comb begin
    command.post   = cmd_post;
    command.clear  = cmd_clear;
    command.id     = cmd_id;
    command.bucket = {cmd_bucket_ctx, cmd_bucket_tag, cmd_bucket_src};
    command.index  = cmd_index;
    command.any    = {1'b0, cmd_any_tag, cmd_any_src};
  end

  // ---------------------------------------------------------------- stage pipeline
  logic [11:5] stage_valid;
  request_t    stage_5;
  request_t    stage_6;
  request_t    stage_7;
  request_t    stage_8;
  request_t    stage_9;
  request_t    stage_10;
  request_t    stage_11;
  logic [11:6] stage_clock;

  always_ff @(posedge clk_match) begin
    if (!match_reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[10:5], cmd_valid};
    end
  end

  always_ff @(posedge clk_match) begin
    stage_5 <= command;
  end

  for (genvar n = 6; n <= 11; n++) begin : g_stage_gate
    tme_clock_gate u_gate (
      .clk         (clk_match),
      .enable      (stage_valid[n-1] | ~match_reset_n),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[n])
    );
  end

  always_ff @(posedge stage_clock[6]) begin
    stage_6 <= stage_5;
  end

  always_ff @(posedge stage_clock[7]) begin
    stage_7 <= stage_6;
  end

  always_ff @(posedge stage_clock[8]) begin
    stage_8 <= stage_7;
  end

  always_ff @(posedge stage_clock[9]) begin
    stage_9 <= stage_8;
  end

  always_ff @(posedge stage_clock[10]) begin
    stage_10 <= stage_9;
  end

  always_ff @(posedge stage_clock[11]) begin
    stage_11 <= stage_10;
  end

  // ---------------------------------------------------------------- commit, cycle 10
  // The commit is registered before use, so the valid bit clears at the end
  // of cycle 11 with the reservation. The reservation covers the slot in
  // cycle 11, and the table write lands at the same edge.
  logic               commit_valid_q;
  logic [LOCAL_W-1:0] commit_index_q;

  always_ff @(posedge clk_match) begin
    if (!match_reset_n) begin
      commit_valid_q <= 1'b0;
    end else begin
      commit_valid_q <= commit_valid;
    end
  end

  always_ff @(posedge clk_match) begin
    commit_index_q <= commit_index;
  end

  // ---------------------------------------------------------------- table clear
  // Rows 0 to 255 of every table are written with zero, one row a cycle,
  // starting one cycle after reset ends.
  logic                clearing;
  logic [BUCKET_W-1:0] clear_row;

  always_ff @(posedge clk_match) begin
    if (!match_reset_n) begin
      clearing  <= 1'b0;
      clear_row <= '0;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        clearing  <= 1'b0;
        init_done <= 1'b1;
      end
    end else if (!init_done) begin
      clearing <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- bitmaps
  // A move's source is cleared in the move's cycle 6, an even cycle. Commits
  // take the clear port in odd cycles, and a header let through the bucket
  // filter may commit in this slice in the move's cycle 5. Lookups read the
  // bitmap in odd cycles, so the next one still finds the source cleared.
  logic                       source_clear;
  logic [SLOTS_PER_SLICE-1:0] valid;
  logic [SLOTS_PER_SLICE-1:0] any_src;
  logic [SLOTS_PER_SLICE-1:0] any_tag;

  tme_slice_bitmap #(
    .GROUP_BITS (GROUP_BITS)
  ) u_bitmap (
    .clk_match   (clk_match),
    .rst_match_n (match_reset_n),
    .test_enable (test_enable),
    .set_valid   (stage_valid[5] & stage_5.post & ~stage_5.clear),
    .set_index   (stage_5.index),
    .set_any_src (stage_5.any[FIELD_SRC]),
    .set_any_tag (stage_5.any[FIELD_TAG]),
    .clear_valid (commit_valid_q | source_clear),
    .clear_index (source_clear ? stage_6.index : commit_index_q),
    .valid       (valid),
    .any_src     (any_src),
    .any_tag     (any_tag)
  );

  assign source_clear = stage_valid[6] & stage_6.post & stage_6.clear;

  // ---------------------------------------------------------------- table write, cycle 11
  logic                post_write;
  logic                source_write;
  logic                slot_write;
  logic                commit_write;
  logic                commit_any_src;
  logic                commit_any_tag;
  logic [ROW_W-1:0]    write_position;
  logic [ROW_BITS-1:0] write_bit;
  logic [ROW_BITS-1:0] set_mask;
  logic [ROW_BITS-1:0] clear_mask;

  assign post_write     = stage_valid[11] & stage_11.post & ~stage_11.clear;
  assign source_write   = stage_valid[11] & stage_11.post & stage_11.clear;
  assign slot_write     = stage_valid[11] & stage_11.post;
  assign commit_write   = commit_valid_q & stage_valid[11] & ~stage_11.post;
  assign commit_any_src = any_src[commit_index_q];
  assign commit_any_tag = any_tag[commit_index_q];

  // The clear mask is all ones during the table clear, so the clear writes
  // zero whatever the row hold contains.
  assign write_position = slot_write ? stage_11.index[ROW_W-1:0] : commit_index_q[ROW_W-1:0];
  assign write_bit      = ROW_BITS'(1) << write_position;
  assign set_mask       = {ROW_BITS{post_write}} & write_bit;
  assign clear_mask     = {ROW_BITS{clearing}} | ({ROW_BITS{commit_write | source_write}} & write_bit);

  // ---------------------------------------------------------------- tables
  // A header reads its row in every table and half. A post reads, and later
  // writes, only the rows of its own half for its non-wildcard fields, and so
  // does the clear of a moved receive's source. A commit clears the bit in
  // the rows of the committed post's non-wildcard fields, which are the held
  // rows of the header at cycle 11.
  logic [FIELDS-1:0][HALVES-1:0]               read_request;
  logic [FIELDS-1:0][HALVES-1:0]               write_request;
  logic [FIELDS-1:0][BUCKET_W-1:0]             write_address;
  logic [FIELDS-1:0][HALVES-1:0][ROW_BITS-1:0] write_row;
  logic [FIELDS-1:0][HALVES-1:0][ROW_BITS-1:0] write_data;
  logic [FIELDS-1:0][HALVES-1:0][ROW_BITS-1:0] read_data;
  logic [FIELDS-1:0][HALVES-1:0]               load_rows;
  logic [FIELDS-1:0]                           commit_any;

  assign commit_any[FIELD_SRC] = commit_any_src;
  assign commit_any[FIELD_TAG] = commit_any_tag;
  assign commit_any[FIELD_CTX] = 1'b0;

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    assign write_address[f] = clearing ? clear_row : stage_11.bucket[f];

    for (genvar h = 0; h < HALVES; h++) begin : g_half
      logic command_half;
      logic load_half;
      logic post_half;
      logic commit_half;

      assign command_half = (cmd_index >> ROW_W) == LOCAL_W'(h);
      assign load_half    = (stage_5.index >> ROW_W) == LOCAL_W'(h);
      assign post_half    = (stage_11.index >> ROW_W) == LOCAL_W'(h);
      assign commit_half  = (commit_index_q >> ROW_W) == LOCAL_W'(h);

      assign read_request[f][h]  = cmd_valid & (~cmd_post | (command_half & ~command.any[f]));
      assign load_rows[f][h]     = ~stage_5.post | (load_half & ~stage_5.any[f]);
      assign write_request[f][h] = clearing
                                 | (slot_write & post_half & ~stage_11.any[f])
                                 | (commit_write & commit_half & ~commit_any[f]);
      assign write_data[f][h]    = (write_row[f][h] | set_mask) & ~clear_mask;

      tme_slice_table u_table (
        .clk_match     (clk_match),
        .read_request  (read_request[f][h]),
        .write_request (write_request[f][h]),
        .read_address  (command.bucket[f]),
        .write_address (write_address[f]),
        .write_data    (write_data[f][h]),
        .read_data     (read_data[f][h])
      );
    end
  end

  // ---------------------------------------------------------------- row hold
  tme_slice_hold u_hold (
    .clk_match     (clk_match),
    .rst_match_n   (match_reset_n),
    .test_enable   (test_enable),
    .load_valid    (stage_valid[5]),
    .load_id       (stage_5.id),
    .load_bucket   (stage_5.bucket),
    .load_rows     (load_rows),
    .read_data     (read_data),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_id      (stage_11.id),
    .write_row     (write_row)
  );

  // ---------------------------------------------------------------- reservation, cycle 8
  // The entry is picked by the low identifier bit of the header in cycle 8.
  // A reservation is released at the end of cycle 11 at the latest and
  // headers are two cycles apart, so the two entries never collide. An
  // epoch change drops every reservation of an older epoch, and a late one
  // of an older epoch is refused.
  logic                                   reserve_accept;
  logic [RESERVATIONS-1:0]                reserve_live;
  logic [RESERVATIONS-1:0][LOCAL_W-1:0]   reserve_index;
  logic [RESERVATIONS-1:0][EPOCH_W-1:0]   reserve_epoch;

  assign reserve_accept = rsv_valid & (rsv_epoch == epoch);

  for (genvar r = 0; r < RESERVATIONS; r++) begin : g_reserve
    logic load;
    logic drop;

    assign load = reserve_accept & (stage_8.id[0] == 1'(r));
    assign drop = (commit_valid_q & (commit_index_q == reserve_index[r])) | (reserve_epoch[r] != epoch);

    always_ff @(posedge clk_match) begin
      if (!match_reset_n) begin
        reserve_live[r] <= 1'b0;
      end else if (load) begin
        reserve_live[r] <= 1'b1;
      end else if (drop) begin
        reserve_live[r] <= 1'b0;
      end
    end

    always_ff @(posedge clk_match) begin
      if (load) begin
        reserve_index[r] <= rsv_index;
        reserve_epoch[r] <= rsv_epoch;
      end
    end
  end

  // ---------------------------------------------------------------- post bypass, cycle 5
  // Posts of this slice two, four and six cycles older than the header in
  // cycle 5 have not written their rows before its read. Their slot bit is
  // still zero in every row that the header read, so the post's own bucket
  // compare, with its wildcards, stands in for the three row bits.
  request_t [BYPASSES-1:0]             bypass_post;
  logic [BYPASSES-1:0]                 bypass_valid;
  logic [BYPASSES-1:0]                 bypass_hit;
  logic [BYPASSES-1:0][GROUPS-1:0]     bypass_group;
  logic [BYPASSES-1:0][GROUP_BITS-1:0] bypass_position;

  assign bypass_post[0]  = stage_7;
  assign bypass_post[1]  = stage_9;
  assign bypass_post[2]  = stage_11;
  assign bypass_valid[0] = stage_valid[7];
  assign bypass_valid[1] = stage_valid[9];
  assign bypass_valid[2] = stage_valid[11];

  for (genvar k = 0; k < BYPASSES; k++) begin : g_bypass
    logic                            is_post;
    logic [FIELDS-1:0][BUCKET_W-1:0] bucket;
    logic [LOCAL_W-1:0]              index;
    logic [FIELDS-1:0]               any;
    logic [FIELDS-1:0]               field_hit;

    assign is_post = bypass_post[k].post & ~bypass_post[k].clear;
    assign bucket  = bypass_post[k].bucket;
    assign index   = bypass_post[k].index;
    assign any     = bypass_post[k].any;

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      assign field_hit[f] = any[f] | (bucket[f] == stage_5.bucket[f]);
    end

    assign bypass_hit[k] = bypass_valid[k] & is_post & (&field_hit);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign bypass_group[k][g] = bypass_hit[k] & (index[LOCAL_W-1:POSITION_W] == GROUP_W'(g));
    end

    for (genvar b = 0; b < GROUP_BITS; b++) begin : g_position
      assign bypass_position[k][b] = index[POSITION_W-1:0] == POSITION_W'(b);
    end
  end

  // ---------------------------------------------------------------- reservation mask, cycle 5
  logic [RESERVATIONS-1:0][GROUPS-1:0]     reserve_group;
  logic [RESERVATIONS-1:0][GROUP_BITS-1:0] reserve_position;

  for (genvar r = 0; r < RESERVATIONS; r++) begin : g_reserve_decode
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign reserve_group[r][g] = reserve_live[r] & (reserve_index[r][LOCAL_W-1:POSITION_W] == GROUP_W'(g));
    end

    for (genvar b = 0; b < GROUP_BITS; b++) begin : g_position
      assign reserve_position[r][b] = reserve_index[r][POSITION_W-1:0] == POSITION_W'(b);
    end
  end

  // ---------------------------------------------------------------- start split, cycle 5
  logic [GROUP_W-1:0]    start_group;
  logic [POSITION_W-1:0] start_position;
  logic [GROUPS-1:0]     group_at;
  logic [GROUPS-1:0]     group_below;
  logic [GROUPS-1:0]     group_above;
  logic [GROUP_BITS-1:0] bit_from_start;

  assign start_group    = stage_5.index[LOCAL_W-1:POSITION_W];
  assign start_position = stage_5.index[POSITION_W-1:0];
  assign group_at       = GROUPS'(1) << start_group;
  assign group_below    = group_at - 1'b1;
  assign group_above    = ~(group_at | group_below);
  assign bit_from_start = {GROUP_BITS{1'b1}} << start_position;

  // ---------------------------------------------------------------- match vector, cycle 5
  // The vector is registered in two copies, split at the start, so that the
  // find sees ring order without a mask level of its own. The split rides on
  // the valid and reservation terms, off the path from the SRAM data.
  logic [SLOTS_PER_SLICE-1:0] from_start_next;
  logic [SLOTS_PER_SLICE-1:0] wrapped_next;

  for (genvar l = 0; l < SLOTS_PER_SLICE; l++) begin : g_slot
    localparam int G = l / GROUP_BITS;
    localparam int B = l % GROUP_BITS;
    localparam int H = l / ROW_BITS;
    localparam int J = l % ROW_BITS;

    logic [BYPASSES-1:0]     bypass_term;
    logic [RESERVATIONS-1:0] reserve_term;
    logic                    bypassed;
    logic                    reserved;
    logic                    at_or_after_start;
    logic                    table_hit;
    logic                    hit;

    for (genvar k = 0; k < BYPASSES; k++) begin : g_bypass
      assign bypass_term[k] = bypass_group[k][G] & bypass_position[k][B];
    end

    for (genvar r = 0; r < RESERVATIONS; r++) begin : g_reserve
      assign reserve_term[r] = reserve_group[r][G] & reserve_position[r][B];
    end

    assign bypassed          = |bypass_term;
    assign reserved          = |reserve_term;
    assign at_or_after_start = group_above[G] | (group_at[G] & bit_from_start[B]);
    assign table_hit         = (read_data[FIELD_SRC][H][J] | any_src[l])
                             & (read_data[FIELD_TAG][H][J] | any_tag[l])
                             & read_data[FIELD_CTX][H][J];
    assign hit               = table_hit | bypassed;

    assign from_start_next[l] = hit & valid[l] & ~reserved & at_or_after_start;
    assign wrapped_next[l]    = hit & valid[l] & ~reserved & ~at_or_after_start;
  end

  logic                       vector_clock;
  logic [SLOTS_PER_SLICE-1:0] match_from_start;
  logic [SLOTS_PER_SLICE-1:0] match_wrapped;

  tme_clock_gate u_vector_gate (
    .clk         (clk_match),
    .enable      ((stage_valid[5] & ~stage_5.post) | ~match_reset_n),
    .test_enable (test_enable),
    .gated_clk   (vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    match_from_start <= from_start_next;
    match_wrapped    <= wrapped_next;
  end

  // ---------------------------------------------------------------- find, cycle 6
  logic               find_first_valid;
  logic [LOCAL_W-1:0] find_first;
  logic               find_second_valid;
  logic [LOCAL_W-1:0] find_second;
  logic               candidate_load;

  tme_slice_find #(
    .GROUP_BITS (GROUP_BITS)
  ) u_find (
    .match_from_start (match_from_start),
    .match_wrapped    (match_wrapped),
    .first_valid      (find_first_valid),
    .first            (find_first),
    .second_valid     (find_second_valid),
    .second           (find_second)
  );

  assign candidate_load = stage_valid[6] & ~stage_6.post;

  always_ff @(posedge clk_match) begin
    if (!match_reset_n) begin
      cand_first_valid  <= 1'b0;
      cand_second_valid <= 1'b0;
      cand_first        <= '0;
      cand_second       <= '0;
    end else begin
      cand_first_valid  <= candidate_load & find_first_valid;
      cand_second_valid <= candidate_load & find_second_valid;
      if (candidate_load) begin
        cand_first  <= find_first;
        cand_second <= find_second;
      end
    end
  end

  // ---------------------------------------------------------------- checks
`ifndef SYNTHESIS
  // Invariants hold only once a reset has acted, not from power-up state.
  // A reset counts once it has been seen at two edges in a row: at power-up
  // the random state of the reset synchronizer and of the reset register
  // can give a one-cycle pulse before the pin's reset arrives.
  logic reset_seen = 1'b0;
  logic reset_before = 1'b0;

  always @(posedge clk_match) begin
    reset_before <= !match_reset_n;
    if (!match_reset_n && reset_before)
      reset_seen <= 1'b1;
  end

  read_write_apart : assert property (@(posedge clk_match) disable iff (!match_reset_n || !reset_seen)
    !((|read_request) && (|write_request)));

  commit_with_header : assert property (@(posedge clk_match) disable iff (!match_reset_n || !reset_seen)
    !commit_valid_q || (stage_valid[11] && !stage_11.post));
`endif

endmodule
