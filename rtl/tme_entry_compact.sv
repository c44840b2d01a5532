// ============================================================================
// tme_entry_compact.sv
// Slot compaction: tail step, scan, moves and chains
// ============================================================================

module tme_entry_compact
  import tme_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  // a post waits for a slot
  input  logic                          wanted,

  // ring and allocation bitmap
  input  logic [SLOT_W-1:0]             head_slot,
  input  logic [SLOT_W-1:0]             tail_slot,
  input  logic [PTR_W-1:0]              used,
  input  logic                          head_free,
  input  logic [CAPACITY-1:0]           allocated,
  output logic                          retreat,

  // releases in cycle 11, the commit's from verify and the move's own
  input  logic                          commit_release,
  input  logic [SLOT_W-1:0]             commit_release_slot,
  output logic                          release_valid,
  output logic [SLOT_W-1:0]             release_slot,

  // issue
  input  logic                          issue_phase,
  input  logic                          post_pop,
  input  logic                          hdr_pop,
  input  logic                          move_issue,
  output logic                          move_ready,
  output logic                          hold_all,
  output logic                          hold_hit,

  // replay buffer
  input  logic [REPLAY_COUNT_W-1:0]     replay_count,
  input  logic                          resolve,

  // source read, odd cycle, and its hash in the next cycle
  output logic                          post_block,
  output logic                          source_read,
  output logic                          source_hash,
  input  logic [ROW_BITS-1:ENT_ANY_TAG] source_word,
  input  logic [BUCKET_W-1:0]           hash_bucket_src,
  input  logic [BUCKET_W-1:0]           hash_bucket_tag,
  input  logic [BUCKET_W-1:0]           hash_bucket_ctx,

  // move register
  output logic [SLOT_W-1:0]             move_source,
  output logic [SLOT_W-1:0]             move_target,
  output logic [ROW_BITS-1:ENT_ANY_TAG] move_word,
  output logic [BUCKET_W-1:0]           move_bucket_src,
  output logic [BUCKET_W-1:0]           move_bucket_tag,
  output logic [BUCKET_W-1:0]           move_bucket_ctx,

  output logic                          busy
);

  localparam int GROUP      = 16;
  localparam int POSITION_W = $clog2(GROUP);
  localparam int GROUPS     = CAPACITY / GROUP;
  localparam int GROUP_W    = SLOT_W - POSITION_W;
  localparam int VISIT_W    = GROUP_W + 1;
  localparam int FLIGHT_W   = 4;
  localparam int COUNT_W    = REPLAY_COUNT_W;

  // Issue (cycle 2) to the table write and release (cycle 11)
  localparam logic [FLIGHT_W-1:0] FLIGHT_CYCLES = FLIGHT_W'(9);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] SCAN   = 3'd1;
  localparam logic [2:0] HELD   = 3'd2;
  localparam logic [2:0] FLIGHT = 3'd3;
  localparam logic [2:0] CHAIN  = 3'd4;

  // ---------------------------------------------------------------- slot arithmetic
  function automatic logic [SLOT_W-1:0] slot_back(input logic [SLOT_W-1:0] slot);
    return (slot == '0) ? SLOT_W'(CAPACITY - 1) : slot - SLOT_W'(1);
  endfunction

  function automatic logic [SLOT_W-1:0] slot_next(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(CAPACITY - 1)) ? '0 : slot + SLOT_W'(1);
  endfunction

  function automatic logic [SLOT_W-1:0] slot_back_two(input logic [SLOT_W-1:0] slot);
    return (slot < SLOT_W'(2)) ? slot + SLOT_W'(CAPACITY - 2) : slot - SLOT_W'(2);
  endfunction

  function automatic logic [SLOT_W-1:0] slot_age(input logic [SLOT_W-1:0] slot,
                                                 input logic [SLOT_W-1:0] base);
    logic [SLOT_W:0] span;
    span = {1'b0, slot} - {1'b0, base};
    if (slot < base) begin
      span = span + (SLOT_W + 1)'(CAPACITY);
    end
    return span[SLOT_W-1:0];
  endfunction

  // slot_age(first, base) < slot_age(second, base), without the subtraction
  function automatic logic ring_before(input logic [SLOT_W-1:0] first,
                                       input logic [SLOT_W-1:0] second,
                                       input logic [SLOT_W-1:0] base);
    return (base <= first && first < second) || (first < second && second < base)
        || (second < base && base <= first);
  endfunction

  function automatic logic [GROUP_W-1:0] group_back(input logic [GROUP_W-1:0] group);
    return (group == '0) ? GROUP_W'(GROUPS - 1) : group - GROUP_W'(1);
  endfunction

  function automatic logic [GROUP_W-1:0] group_next(input logic [GROUP_W-1:0] group);
    return (group == GROUP_W'(GROUPS - 1)) ? '0 : group + GROUP_W'(1);
  endfunction

  // The target is the last free slot before the anchor, or the one before
  // it where that slot lies in the source's slice.
  function automatic logic [SLOT_W-1:0] target_of(input logic [SLOT_W-1:0] anchor,
                                                  input logic [1:0]        source_slice);
    logic [SLOT_W-1:0] last;
    last = slot_back(anchor);
    return (last[1:0] == source_slice) ? slot_back_two(anchor) : last;
  endfunction

  function automatic logic [POSITION_W-1:0] lowest(input logic [GROUP-1:0] bits);
    logic [POSITION_W-1:0] position;
    position = '0;
    for (int b = GROUP - 1; b >= 0; b--) begin
      if (bits[b]) begin
        position = POSITION_W'(b);
      end
    end
    return position;
  endfunction

  function automatic logic [POSITION_W-1:0] highest(input logic [GROUP-1:0] bits);
    logic [POSITION_W-1:0] position;
    position = '0;
    for (int b = 0; b < GROUP; b++) begin
      if (bits[b]) begin
        position = POSITION_W'(b);
      end
    end
    return position;
  endfunction

  function automatic logic [GROUP-1:0] above(input logic [POSITION_W-1:0] position);
    return ({GROUP{1'b1}} << position) << 1;
  endfunction

  function automatic logic [GROUP-1:0] from(input logic [POSITION_W-1:0] position);
    return {GROUP{1'b1}} << position;
  endfunction

  function automatic logic [GROUP-1:0] up_to(input logic [POSITION_W-1:0] position);
    return {GROUP{1'b1}} >> (POSITION_W'(GROUP - 1) - position);
  endfunction

  // ---------------------------------------------------------------- state
  // The anchor is the allocated slot that ends the free run, or in a chain
  // the last move's target, and the target follows from it.
  logic [2:0]          state;
  logic                reload;
  logic                before_tail_free;
  logic                turn;
  logic [SLOT_W-1:0]   anchor;
  logic                keys_known;
  logic                read_next;
  logic                check_target;
  logic                checked;
  logic [COUNT_W-1:0]  older;
  logic [1:0]          recent;
  logic [FLIGHT_W-1:0] flight;

  logic [SLOT_W-1:0]   tail_last;
  logic                can_step;
  logic                drop;
  logic                drained;
  logic                move_release;
  logic                source_gone;

  assign tail_last   = slot_back(tail_slot);
  assign move_target = target_of(anchor, move_source[1:0]);
  assign can_step    = before_tail_free && used >= PTR_W'(2);
  assign retreat     = !issue_phase && wanted && replay_count == '0 && can_step;
  assign drop        = !wanted || retreat;
  assign drained     = older == '0 && recent == '0;
  assign busy        = state != IDLE;

  // ---------------------------------------------------------------- bitmap probe
  // One group of the allocation bitmap a cycle serves the scan, the chain
  // search, the checks of a held move and the flag reload after a tail step.
  // No two of them are active in one cycle.
  logic [GROUP_W-1:0] scan_group;
  logic [GROUP_W-1:0] chain_group;
  logic [SLOT_W-1:0]  probe_slot;
  logic [GROUP_W-1:0] probe_group;
  logic [GROUP-1:0]   probe_bits;
  logic               probe_bit;

  always_comb begin
    if (reload) begin
      probe_slot = tail_last;
    end else if (check_target) begin
      probe_slot = move_target;
    end else begin
      probe_slot = move_source;
    end
  end

  always_comb begin
    if (reload || state == HELD) begin
      probe_group = probe_slot[SLOT_W-1:POSITION_W];
    end else if (state == CHAIN) begin
      probe_group = chain_group;
    end else begin
      probe_group = scan_group;
    end
  end

  assign probe_bits = allocated[probe_group * GROUP +: GROUP];
  assign probe_bit  = probe_bits[probe_slot[POSITION_W-1:0]];

  // ---------------------------------------------------------------- scan
  // The first cycle reads a group and the second finds in it, so that a
  // group is read while the one before it is searched.
  logic                  scan_ready;
  logic                  scan_start;
  logic                  scan_restart;
  logic                  scan_reading;
  logic                  scan_first;
  logic [VISIT_W-1:0]    scan_left;
  logic [POSITION_W-1:0] scan_head_position;
  logic [POSITION_W-1:0] scan_end_position;
  logic                  scan_have_free;
  logic [SLOT_W-1:0]     scan_free;
  logic                  found_valid;
  logic [GROUP-1:0]      found_bits;
  logic [GROUP_W-1:0]    found_group;
  logic                  found_first;
  logic                  found_last;
  logic [VISIT_W+POSITION_W:0] scan_span;

  assign scan_ready = wanted && !can_step && !head_free && used >= PTR_W'(2) && !reload;
  assign scan_start = state == IDLE && scan_ready;
  assign scan_span  = (VISIT_W + POSITION_W + 1)'(used) - 1'b1
                    + (VISIT_W + POSITION_W + 1)'(head_slot[POSITION_W-1:0]);

  logic [GROUP-1:0]      window;
  logic [GROUP-1:0]      free_bits;
  logic [POSITION_W-1:0] free_position;
  logic [GROUP-1:0]      used_bits;
  logic                  have_free;
  logic                  scan_found;
  logic [SLOT_W-1:0]     free_slot;
  logic [SLOT_W-1:0]     used_slot;
  logic [SLOT_W-1:0]     scan_source;

  assign window        = (found_first ? above(scan_head_position) : {GROUP{1'b1}})
                       & (found_last ? up_to(scan_end_position) : {GROUP{1'b1}});
  assign free_bits     = ~found_bits & window;
  assign free_position = lowest(free_bits);
  assign used_bits     = found_bits & window & (scan_have_free ? {GROUP{1'b1}} : above(free_position));
  assign have_free     = scan_have_free || free_bits != '0;
  assign scan_found    = state == SCAN && found_valid && have_free && used_bits != '0;
  assign free_slot     = scan_have_free ? scan_free : SLOT_W'({found_group, free_position});
  assign used_slot     = SLOT_W'({found_group, lowest(used_bits)});
  assign scan_source   = slot_back(free_slot);

  // ---------------------------------------------------------------- redirect on a release
  // A commit can free a slot in a group that the scan has already searched,
  // and the scan would then pass it and run to its end. The release itself
  // gives the move instead: the receive just before the freed slot moves into
  // it. A release in the group being read is cleared in the sampled bits, so
  // that the find sees it in ring order with the other free slots of its
  // group.
  //
  // The scan's range is loaded from used when it starts, and posts accepted
  // before the wait can still issue after that and move the tail. A release
  // beyond the loaded range is never read, and one in its last slot has no
  // allocated slot after it in the range, so the scan finds neither and
  // both redirect.
  logic [SLOT_W:0]   scan_reach;
  logic [PTR_W-1:0]  scan_used;
  logic              release_past;
  logic [SLOT_W-1:0] release_age;
  logic              free_known;
  logic              release_read;
  logic              release_last;
  logic              redirect;
  logic [GROUP-1:0]  read_bits;

  assign release_age  = slot_age(commit_release_slot, head_slot);
  assign free_known   = scan_have_free || (found_valid && free_bits != '0);
  assign release_read = commit_release && scan_reading
                     && commit_release_slot[SLOT_W-1:POSITION_W] == scan_group;
  assign read_bits    = probe_bits & ~(GROUP'(release_read) << commit_release_slot[POSITION_W-1:0]);
  assign release_past = PTR_W'(release_age) + PTR_W'(1) >= scan_used;
  assign redirect     = state == SCAN && commit_release && scan_ready && release_age != '0
                     && !release_last
                     && ((SLOT_W + 1)'(release_age) < scan_reach || release_past)
                     && (!free_known || ring_before(commit_release_slot, free_slot, head_slot));

  // The reach counts the ages of the groups read before this cycle.
  always_ff @(posedge clk) begin
    if (scan_start || scan_restart) begin
      scan_reach <= '0;
      scan_used  <= used;
    end else if (state == SCAN && scan_reading) begin
      scan_reach <= scan_reach + (SLOT_W + 1)'(GROUP)
                  - (scan_first ? (SLOT_W + 1)'(scan_head_position) : '0);
    end
  end

  // A scan that found nothing starts again from the head in the next cycle.
  assign scan_restart  = state == SCAN && found_valid && found_last && !scan_found && scan_ready
                      && !redirect;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_reading   <= 1'b0;
      scan_have_free <= 1'b0;
      found_valid    <= 1'b0;
    end else if (scan_start || scan_restart) begin
      scan_reading   <= 1'b1;
      scan_have_free <= 1'b0;
      found_valid    <= 1'b0;
    end else if (state == SCAN) begin
      scan_reading <= scan_reading && scan_left != '0;
      found_valid  <= scan_reading;
      if (found_valid && free_bits != '0) begin
        scan_have_free <= 1'b1;
      end
    end else begin
      scan_reading <= 1'b0;
      found_valid  <= 1'b0;
    end
  end

  // Positions and groups are used only while the scan runs.
  always_ff @(posedge clk) begin
    if (scan_start || scan_restart) begin
      scan_first         <= 1'b1;
      scan_left          <= VISIT_W'(scan_span >> POSITION_W);
      scan_group         <= head_slot[SLOT_W-1:POSITION_W];
      scan_head_position <= head_slot[POSITION_W-1:0];
      scan_end_position  <= tail_last[POSITION_W-1:0];
    end else if (state == SCAN) begin
      scan_first <= 1'b0;
      scan_left  <= scan_left - VISIT_W'(scan_reading);
      if (scan_reading) begin
        scan_group <= group_next(scan_group);
      end
      found_bits  <= read_bits;
      found_group <= scan_group;
      found_first <= scan_first;
      found_last  <= scan_left == '0;
      if (found_valid && !scan_have_free) begin
        scan_free <= free_slot;
      end
    end
  end

  // ---------------------------------------------------------------- chain search
  // After a release, the nearest allocated slot below the source is found
  // one group a cycle, down to the head.
  logic                  chain_start;
  logic [SLOT_W-1:0]     source_below;
  logic [SLOT_W-1:0]     below_count;
  logic [VISIT_W+POSITION_W-1:0] below_span;
  logic                  chain_first;
  logic [VISIT_W-1:0]    chain_left;
  logic [POSITION_W-1:0] chain_low;
  logic [GROUP-1:0]      chain_bits;
  logic                  chain_found;
  logic [SLOT_W-1:0]     chain_source;

  assign source_below = slot_back(move_source);
  assign below_count  = slot_age(move_source, head_slot);
  assign below_span   = (VISIT_W + POSITION_W)'(below_count) - 1'b1
                      + (VISIT_W + POSITION_W)'(head_slot[POSITION_W-1:0]);
  assign chain_bits   = probe_bits
                      & (chain_first ? up_to(source_below[POSITION_W-1:0]) : {GROUP{1'b1}})
                      & (chain_left == '0 ? from(chain_low) : {GROUP{1'b1}});
  assign chain_found  = state == CHAIN && chain_bits != '0;
  assign chain_source = SLOT_W'({chain_group, highest(chain_bits)});

  always_ff @(posedge clk) begin
    if (chain_start) begin
      chain_first <= 1'b1;
      chain_left  <= VISIT_W'(below_span >> POSITION_W);
      chain_low   <= head_slot[POSITION_W-1:0];
      chain_group <= source_below[SLOT_W-1:POSITION_W];
    end else if (state == CHAIN) begin
      chain_first <= 1'b0;
      chain_left  <= chain_left - VISIT_W'(1);
      chain_group <= group_back(chain_group);
    end
  end

  // ---------------------------------------------------------------- checks of a held move
  // The source must still be allocated, and the target free and before the
  // tail. They are read once no header issued before the move was held is
  // left in the pipeline, so a match can no longer release the source.
  logic check_now;
  logic source_ok;
  logic target_ok;

  assign check_now = state == HELD && drained && !checked;
  assign source_ok = probe_bit;
  assign target_ok = !probe_bit && PTR_W'(slot_age(move_target, head_slot)) < used;

  // ---------------------------------------------------------------- headers in flight at the hold
  // While a move is held, the count follows the headers that were in the
  // replay buffer when it was taken, and the two flops cover the cycles 10
  // and 11 of the last of them.
  logic [COUNT_W-1:0] count_next;

  assign count_next = replay_count + COUNT_W'(hdr_pop) - COUNT_W'(resolve);

  always_ff @(posedge clk) begin
    if (rst) begin
      older  <= '0;
      recent <= '0;
    end else begin
      if (state != HELD) begin
        older <= count_next;
      end else if (resolve && older != '0) begin
        older <= older - COUNT_W'(1);
      end
      recent <= {recent[0], resolve && (state != HELD || older != '0)};
    end
  end

  // ---------------------------------------------------------------- source read
  // The read takes an odd cycle after an even one without a post issue, so
  // the store has no write, and post_ready is held low for it so that the
  // post hash is free in the next cycle. A chain search plans its read before
  // it has found the source.
  logic plan_read;

  assign plan_read   = issue_phase && wanted && !can_step && !post_pop
                    && (state == CHAIN || (state == HELD && !keys_known && !read_next && !source_hash));
  assign post_block  = plan_read;
  assign source_read = read_next && state == HELD;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_next   <= 1'b0;
      source_hash <= 1'b0;
    end else begin
      read_next   <= plan_read;
      source_hash <= source_read && !drop;
    end
  end

  // ---------------------------------------------------------------- move register
  logic word_clk;
  logic word_load;

  assign word_load = source_hash && state == HELD;

  // The word has no reset. It is used only once its load has set keys_known.
  tme_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load || rst),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    move_word       <= source_word;
    move_bucket_src <= hash_bucket_src;
    move_bucket_tag <= hash_bucket_tag;
    move_bucket_ctx <= hash_bucket_ctx;
  end

  // ---------------------------------------------------------------- issue and release
  assign move_ready    = state == HELD && keys_known && checked && wanted && !can_step;
  assign move_release  = state == FLIGHT && flight == FLIGHT_W'(1);
  assign release_valid = commit_release || move_release;
  assign release_slot  = move_release ? move_source : commit_release_slot;
  assign release_last  = release_slot == tail_last;

  // A match of a held move's source leaves the target free, so the search
  // for the next source starts below it, as after a move's release.
  assign source_gone   = state == HELD && commit_release && commit_release_slot == move_source;
  assign chain_start   = below_count != '0 && !drop
                      && ((move_release && wanted) || source_gone);

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      keys_known   <= 1'b0;
      check_target <= 1'b0;
      checked      <= 1'b0;
      flight       <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (scan_start) begin
            state <= SCAN;
          end
        end

        SCAN: begin
          if (drop) begin
            state <= IDLE;
          end else if (redirect) begin
            state        <= HELD;
            move_source  <= slot_back(commit_release_slot);
            anchor       <= slot_next(commit_release_slot);
            keys_known   <= 1'b0;
            check_target <= 1'b0;
            checked      <= 1'b0;
          end else if (scan_found) begin
            state        <= HELD;
            move_source  <= scan_source;
            anchor       <= used_slot;
            keys_known   <= 1'b0;
            check_target <= 1'b0;
            checked      <= 1'b0;
          end else if (found_valid && found_last && !scan_restart) begin
            state <= IDLE;
          end
        end

        HELD: begin
          if (drop) begin
            state <= IDLE;
          end else if (source_gone) begin
            state <= chain_start ? CHAIN : IDLE;
          end else if (check_now && !check_target) begin
            if (source_ok) begin
              check_target <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end else if (check_now) begin
            if (target_ok) begin
              checked <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end else if (move_issue) begin
            state  <= FLIGHT;
            flight <= FLIGHT_CYCLES;
          end
          if (word_load) begin
            keys_known <= 1'b1;
          end
        end

        FLIGHT: begin
          flight <= flight - FLIGHT_W'(1);
          if (move_release) begin
            state  <= chain_start ? CHAIN : IDLE;
            anchor <= move_target;
          end
        end

        CHAIN: begin
          if (drop) begin
            state <= IDLE;
          end else if (chain_found) begin
            state        <= HELD;
            move_source  <= chain_source;
            keys_known   <= 1'b0;
            check_target <= 1'b0;
            checked      <= 1'b0;
          end else if (chain_left == '0) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- slot before the tail
  // A post's issue takes it and a release of it frees it. After a tail step
  // the flag is read again from the bitmap in the next cycle, which is even,
  // so no release can meet the reload.
  always_ff @(posedge clk) begin
    if (rst) begin
      reload           <= 1'b0;
      before_tail_free <= 1'b1;
    end else begin
      reload <= retreat;
      if (reload) begin
        before_tail_free <= !post_pop && !probe_bit;
      end else if (post_pop) begin
        before_tail_free <= 1'b0;
      end else if (release_valid && release_last) begin
        before_tail_free <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- header hold
  // One header may go in the issue slot right after a move's issue or a tail
  // step.
  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end else if (move_issue || retreat) begin
      turn <= 1'b1;
    end else if (issue_phase) begin
      turn <= 1'b0;
    end
  end

  assign hold_all = wanted && !turn
                 && (can_step || state == FLIGHT || state == CHAIN || (state == HELD && !keys_known));
  assign hold_hit = wanted && !turn && state == HELD && keys_known;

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
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(commit_release && move_release))
    else $error("commit and move release in one cycle");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) move_issue |-> move_ready && issue_phase)
    else $error("move issued while not ready");
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   move_issue |-> allocated[move_source] && !allocated[move_target])
    else $error("move issued over an allocated target or a free source");
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   move_issue |-> move_source[1:0] != move_target[1:0] && move_target != tail_last)
    else $error("move target in the source's slice or before the tail");
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   move_issue |-> slot_age(move_source, head_slot) < slot_age(move_target, head_slot))
    else $error("move runs backwards");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) source_read |-> !issue_phase)
    else $error("source read in an even cycle");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) retreat |-> !allocated[tail_last])
    else $error("tail step over an allocated slot");
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   !reload |-> before_tail_free == !allocated[tail_last])
    else $error("flag of the slot before the tail is stale");
`endif

endmodule
