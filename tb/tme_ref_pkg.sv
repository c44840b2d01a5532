// ============================================================================
// tme_ref_pkg.sv
// Reference model of matching, hashing and registers
// ============================================================================

package tme_ref_pkg;

  import tme_pkg::*;

  // Bits [7:0] of a key word read zero and ignore writes.
  localparam logic [31:0] KEY_MASK = 32'hFFFF_FF00;

  // ==========================================================================
  // Records
  // ==========================================================================

  // Positions count slots along the ring without wrapping, within a frame.
  // A frame starts at a match reset, with slot 0 at position 0, or when
  // compaction may have moved receives that the model cannot follow; the
  // slot of position 0 is then unknown until a result gives it.
  typedef struct {
    longint      number;
    longint      position;
    int          frame;
    logic [15:0] ctx;
    logic [31:0] src;
    logic [31:0] tag;
    logic [31:0] handle;
    bit          any_src;
    bit          any_tag;
    logic [7:0]  ctx_bucket;
    logic [7:0]  src_bucket;
    logic [7:0]  tag_bucket;
  } receive_t;

  // Slot of a matched receive, kept until the engine must have released it
  // and the head has swept past it.
  typedef struct {
    longint      number;
    longint      position;
    int          frame;
    longint      released;
  } freed_t;

  typedef struct {
    logic [15:0] msg;
    bit          match;
    logic [31:0] handle;
    longint      number;
    longint      position;
    int          frame;
    int          aliases;
  } result_t;

  // A post that waits for a slot while fewer than CAPACITY receives are
  // posted, and the bound W of its wait
  typedef struct {
    longint      start;
    int          cycles;
    int          bound;
    int          receives_ahead;
    int          reissues;
    bit          followed;
    bit          checked;
  } post_wait_t;

  // Outcome of the compaction that lets a waiting post in, as the model
  // predicts it for a quiet ring.
  typedef struct {
    bit          valid;
    int          tail_steps;
    int          moves;
    int          receives_ahead;
    string       reason;
  } compaction_t;

  // ==========================================================================
  // Field packing
  // ==========================================================================

  function automatic logic [HDR_W-1:0] header_word(logic [15:0] ctx, logic [31:0] src,
                                                   logic [31:0] tag, logic [15:0] msg);
    logic [HDR_W-1:0] word;
    word = '0;
    word[HDR_CTX_LSB +: 16] = ctx;
    word[HDR_SRC_LSB +: 32] = src;
    word[HDR_TAG_LSB +: 32] = tag;
    word[HDR_MSG_LSB +: 16] = msg;
    return word;
  endfunction

  function automatic logic [POST_W-1:0] post_word(logic [15:0] ctx, logic [31:0] src,
                                                  logic [31:0] tag, logic [31:0] handle,
                                                  bit any_src, bit any_tag);
    logic [POST_W-1:0] word;
    word = '0;
    word[POST_CTX_LSB +: 16]    = ctx;
    word[POST_SRC_LSB +: 32]    = src;
    word[POST_TAG_LSB +: 32]    = tag;
    word[POST_HANDLE_LSB +: 32] = handle;
    word[POST_ANY_SRC]          = any_src;
    word[POST_ANY_TAG]          = any_tag;
    return word;
  endfunction

  function automatic string result_text(logic [RESULT_W-1:0] word);
    return $sformatf("msg %04h handle %08h slot %0d status %0d reissues %0d low %04h",
                     word[RES_MSG_LSB +: 16], word[RES_HANDLE_LSB +: 32],
                     word[RES_SLOT_LSB +: RES_SLOT_W], word[RES_STATUS_LSB +: 3],
                     word[RES_REISSUE_LSB +: 4], word[13:0]);
  endfunction

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  // Own generator, so that a run repeats exactly whatever the simulator
  // does to $urandom.
  class tme_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next();
      return value[63:32];
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'((value >> 16) % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

  // ==========================================================================
  // Engine model
  // ==========================================================================

  // The head passes one freed slot per cycle; this covers the release, the
  // head's register and the free count behind it.
  localparam int SWEEP_MARGIN = 16;

  class tme_ref_model;

    // ------------------------------------------------------------ state
    receive_t     ring[$];
    freed_t       freed[$];
    longint       posts_total;
    bit           enable;
    bit           key_refused;
    logic [31:0]  src_key[8];
    logic [31:0]  tag_key[8];
    logic [15:0]  ctx_key[8];

    // ------------------------------------------------------------ slots
    longint       tail_position;
    int           frame;
    bit           base_known;
    int           base_slot;
    int           compactions;

    // ------------------------------------------------------------ tallies
    // Receives and freed slots of earlier frames, and freed slots not yet
    // released. Every change of ring, freed or frame must update them, since
    // the checks made every cycle read them in place of a scan.
    int           stale_receives;
    int           stale_freed;
    int           unreleased;

    // ------------------------------------------------------------ counters
    logic [31:0]  header_count;
    logic [31:0]  post_count;
    logic [31:0]  match_count;
    logic [31:0]  no_match_count;
    logic [31:0]  reissue_count;

    function new();
      reset();
    endfunction

    // ------------------------------------------------------------ reset
    function void reset();
      ring.delete();
      freed.delete();
      posts_total    = 0;
      tail_position  = 0;
      frame          = 0;
      base_known     = 1'b1;
      base_slot      = 0;
      compactions    = 0;
      stale_receives = 0;
      stale_freed    = 0;
      unreleased     = 0;
      enable         = 1'b1;
      key_refused    = 1'b0;
      header_count   = '0;
      post_count     = '0;
      match_count    = '0;
      no_match_count = '0;
      reissue_count  = '0;
      default_keys();
    endfunction

    function void default_keys();
      for (int b = 0; b < 8; b++) begin
        src_key[b] = 32'h0101_0100 << b;
        tag_key[b] = 32'h0101_0100 << b;
        ctx_key[b] = 16'h0100 << b;
      end
    endfunction

    // ------------------------------------------------------------ hash
    function logic [7:0] src_hash(logic [31:0] value);
      logic [7:0] bucket;
      for (int b = 0; b < 8; b++)
        bucket[b] = value[b] ^ (^(value[31:8] & src_key[b][31:8]));
      return bucket;
    endfunction

    function logic [7:0] tag_hash(logic [31:0] value);
      logic [7:0] bucket;
      for (int b = 0; b < 8; b++)
        bucket[b] = value[b] ^ (^(value[31:8] & tag_key[b][31:8]));
      return bucket;
    endfunction

    function logic [7:0] ctx_hash(logic [15:0] value);
      logic [7:0] bucket;
      for (int b = 0; b < 8; b++)
        bucket[b] = value[b] ^ (^(value[15:8] & ctx_key[b][15:8]));
      return bucket;
    endfunction

    // ------------------------------------------------------------ ring
    function int live();
      return ring.size();
    endfunction

    function bit empty();
      return ring.size() == 0;
    endfunction

    // Every live receive and every freed slot not yet swept lies in the
    // present frame, so positions can be compared.
    function bit placed();
      return stale_receives == 0 && stale_freed == 0;
    endfunction

    function bit occupancy_known();
      return stale_receives == 0;
    endfunction

    function longint head_position();
      if (ring.size() == 0)
        return tail_position;
      return ring[0].position;
    endfunction

    function longint occupancy();
      return tail_position - head_position();
    endfunction

    function bit full();
      if (occupancy_known())
        return occupancy() >= longint'(CAPACITY);
      return ring.size() >= CAPACITY;
    endfunction

    function int slot_of(longint position);
      return int'((longint'(base_slot) + position) % longint'(CAPACITY));
    endfunction

    // Slot that the next post takes, or -1 while the frame's base is unknown
    function int tail_slot();
      if (!base_known)
        return -1;
      return slot_of(tail_position);
    endfunction

    // Slot of a live receive, or -1
    function int receive_slot(int index);
      if (!base_known || ring[index].frame != frame)
        return -1;
      return slot_of(ring[index].position);
    endfunction

    // Index of the live receive in slot, or -1
    function int receive_at(int slot);
      foreach (ring[i])
        if (receive_slot(i) == slot)
          return i;
      return -1;
    endfunction

    // One of the oldest live receives, for traffic that should match.
    function receive_t pick(tme_random random, int window);
      int limit;
      limit = (ring.size() < window) ? ring.size() : window;
      return ring[random.below(limit)];
    endfunction

    // ------------------------------------------------------------ freed slots
    // The result of the header that matched number has been seen, so the
    // engine has released its slot.
    function void record_release(longint number, longint cycle);
      foreach (freed[i])
        if (freed[i].number == number && freed[i].released < 0) begin
          freed[i].released = cycle;
          unreleased--;
          return;
        end
    endfunction

    function bit release_pending();
      return unreleased > 0;
    endfunction

    function void forget_at(int index);
      if (freed[index].frame != frame)
        stale_freed--;
      if (freed[index].released < 0)
        unreleased--;
      freed.delete(index);
    endfunction

    // A freed slot before the oldest live receive is forgotten once the head
    // must have swept past it: every slot from it to the head released, one
    // cycle for each of those slots since the last of the releases, and no
    // header in flight that was accepted before the sweep ended, since it may
    // hold an older head snapshot (oldest_due is the acceptance cycle of the
    // oldest header without a result, or -1). A slot of an earlier frame may
    // lie anywhere in the ring, so it is given a whole lap.
    function void forget(longint cycle, longint oldest_due);
      longint head;
      longint latest;
      longint swept;
      bit     known;
      head  = head_position();
      known = occupancy_known();
      freed.rsort(entry) with (entry.position);
      latest = -1;
      for (int i = 0; i < freed.size(); i++) begin
        if (freed[i].frame != frame || !known) begin
          swept = freed[i].released + longint'(CAPACITY + SWEEP_MARGIN);
          if (freed[i].released >= 0 && cycle > swept && (oldest_due < 0 || oldest_due > swept)) begin
            forget_at(i);
            i--;
          end
          continue;
        end
        if (freed[i].position >= head)
          continue;
        if (freed[i].released < 0)
          latest = cycle;
        else if (freed[i].released > latest)
          latest = freed[i].released;
        swept = latest + head - freed[i].position + longint'(SWEEP_MARGIN);
        if (cycle > swept && (oldest_due < 0 || oldest_due > swept)) begin
          forget_at(i);
          i--;
        end
      end
    endfunction

    // The engine may lack a slot for a new post only when posts accepted
    // since the oldest slot it may still count reach the capacity.
    function bit shortage_possible();
      longint oldest;
      if (!placed())
        return 1'b1;
      oldest = head_position();
      foreach (freed[i])
        if (freed[i].position < oldest)
          oldest = freed[i].position;
      return tail_position - oldest >= longint'(CAPACITY);
    endfunction

    // ------------------------------------------------------------ compaction
    // No free slot lies between the oldest live receive and the tail, and no
    // matched slot awaits its release, so the engine has nothing to compact.
    function bit contiguous();
      if (!placed() || release_pending())
        return 1'b0;
      if (ring.size() == 0)
        return 1'b1;
      return ring[$].position == tail_position - 1
          && ring[$].position - ring[0].position + 1 == longint'(ring.size());
    endfunction

    // Compaction may have moved receives or stepped the tail at times that
    // the model cannot see. A new frame starts at the tail, and the slot of
    // its position 0 is learnt from the first result of one of its receives.
    function void lose_slots();
      frame          = frame + 1;
      base_known     = 1'b0;
      tail_position  = 0;
      stale_receives = ring.size();
      stale_freed    = freed.size();
    endfunction

    function longint step_target(longint target, longint source);
      if ((target - 1 - source) % longint'(SLICES) == 0)
        return target - 2;
      return target - 1;
    endfunction

    // Steps of the compaction unit on a quiet ring until a waiting post
    // can take a slot: a tail step over a free slot just before the tail, or
    // one chain of moves that closes the first free run after the head,
    // youngest first, each target in another slice than its source.
    function compaction_t compact(bit apply, bit headers_in_window);
      compaction_t result;
      receive_t    moved[$];
      longint      tail;
      longint      target;
      longint      oldest;
      int          gap;

      result.valid          = 1'b1;
      result.tail_steps     = 0;
      result.moves          = 0;
      result.receives_ahead = 0;
      result.reason         = "";
      if (!placed()) begin
        result.valid  = 1'b0;
        result.reason = "receives from an earlier frame are live";
        return result;
      end
      if (release_pending()) begin
        result.valid  = 1'b0;
        result.reason = "a matched slot is not yet released";
        return result;
      end

      moved = ring;
      tail  = tail_position;
      while (moved.size() > 0 && tail - moved[0].position >= longint'(CAPACITY)) begin
        if (tail - moved[0].position >= 2 && moved[$].position != tail - 1) begin
          tail = tail - 1;
          result.tail_steps++;
          continue;
        end
        gap = -1;
        for (int i = 0; i + 1 < moved.size(); i++)
          if (moved[i + 1].position != moved[i].position + 1) begin
            gap = i;
            break;
          end
        if (gap < 0) begin
          result.valid  = 1'b0;
          result.reason = "no free slot between the head and the tail";
          return result;
        end
        target = step_target(moved[gap + 1].position, moved[gap].position);
        moved[gap].position = target;
        for (int i = gap - 1; i >= 0; i--) begin
          target = step_target(target, moved[i].position);
          moved[i].position = target;
        end
        result.moves          += gap + 1;
        result.receives_ahead += gap + 1;
      end

      // A head that has not yet swept the freed slots before it keeps the
      // engine short of a slot, so a free slot just before the tail may
      // then take more tail steps.
      oldest = (moved.size() > 0) ? moved[0].position : tail;
      foreach (freed[i])
        if (freed[i].position < oldest)
          oldest = freed[i].position;
      if (tail - oldest >= longint'(CAPACITY)
          && (moved.size() == 0 || moved[$].position != tail - 1)) begin
        result.valid  = 1'b0;
        result.reason = "a free slot stays before the tail of an unswept ring";
        return result;
      end

      // Headers issued during the window hold older head snapshots, which
      // can keep the engine compacting while free slots remain.
      if (headers_in_window && moved.size() > 0
          && moved[$].position - moved[0].position + 1 != longint'(moved.size())) begin
        result.valid  = 1'b0;
        result.reason = "free slots remain while headers of the window are in flight";
        return result;
      end

      if (apply) begin
        ring          = moved;
        tail_position = tail;
        if (result.tail_steps > 0 || result.moves > 0)
          compactions++;
      end
      return result;
    endfunction

    // ------------------------------------------------------------ post
    function receive_t post(logic [POST_W-1:0] data);
      receive_t entry;
      entry.number     = posts_total;
      entry.position   = tail_position;
      entry.frame      = frame;
      entry.ctx        = data[POST_CTX_LSB +: 16];
      entry.src        = data[POST_SRC_LSB +: 32];
      entry.tag        = data[POST_TAG_LSB +: 32];
      entry.handle     = data[POST_HANDLE_LSB +: 32];
      entry.any_src    = data[POST_ANY_SRC];
      entry.any_tag    = data[POST_ANY_TAG];
      entry.ctx_bucket = ctx_hash(entry.ctx);
      entry.src_bucket = src_hash(entry.src);
      entry.tag_bucket = tag_hash(entry.tag);
      ring.push_back(entry);
      tail_position = tail_position + 1;
      posts_total   = posts_total + 1;
      post_count    = post_count + 1;
      return entry;
    endfunction

    // ------------------------------------------------------------ header
    // Every older receive whose buckets all hit but whose keys differ costs
    // one reissue, whether or not a true match follows it.
    function result_t header(logic [HDR_W-1:0] data);
      result_t     result;
      freed_t      slot;
      logic [15:0] ctx;
      logic [31:0] src;
      logic [31:0] tag;
      logic [7:0]  ctx_bucket;
      logic [7:0]  src_bucket;
      logic [7:0]  tag_bucket;
      int          winner;
      bit          bucket_hit;
      bit          key_hit;

      ctx        = data[HDR_CTX_LSB +: 16];
      src        = data[HDR_SRC_LSB +: 32];
      tag        = data[HDR_TAG_LSB +: 32];
      ctx_bucket = ctx_hash(ctx);
      src_bucket = src_hash(src);
      tag_bucket = tag_hash(tag);

      result.msg      = data[HDR_MSG_LSB +: 16];
      result.match    = 1'b0;
      result.handle   = '0;
      result.number   = -1;
      result.position = 0;
      result.frame    = -1;
      result.aliases  = 0;
      winner          = -1;

      foreach (ring[i]) begin
        key_hit    = (ring[i].ctx == ctx)
                   && (ring[i].any_src || ring[i].src == src)
                   && (ring[i].any_tag || ring[i].tag == tag);
        bucket_hit = (ring[i].ctx_bucket == ctx_bucket)
                   && (ring[i].any_src || ring[i].src_bucket == src_bucket)
                   && (ring[i].any_tag || ring[i].tag_bucket == tag_bucket);
        if (key_hit) begin
          winner = i;
          break;
        end
        if (bucket_hit)
          result.aliases++;
      end

      if (winner >= 0) begin
        result.match    = 1'b1;
        result.handle   = ring[winner].handle;
        result.number   = ring[winner].number;
        result.position = ring[winner].position;
        result.frame    = ring[winner].frame;
        slot.number     = ring[winner].number;
        slot.position   = ring[winner].position;
        slot.frame      = ring[winner].frame;
        slot.released   = -1;
        freed.push_back(slot);
        unreleased++;
        if (slot.frame != frame)
          stale_freed++;
        if (ring[winner].frame != frame)
          stale_receives--;
        ring.delete(winner);
        match_count = match_count + 1;
      end else begin
        no_match_count = no_match_count + 1;
      end

      header_count  = header_count + 1;
      reissue_count = reissue_count + result.aliases;
      return result;
    endfunction

    // ------------------------------------------------------------ result word
    // The slot is known when the receive lies in the present frame and that
    // frame's base is known. Otherwise only its top bit is checked, since a
    // slot is below the capacity.
    function bit slot_known(result_t result);
      return result.match && result.frame == frame && base_known;
    endfunction

    function logic [RESULT_W-1:0] result_word(result_t result);
      logic [RESULT_W-1:0] word;
      word = '0;
      word[RES_MSG_LSB +: 16] = result.msg;
      if (result.match) begin
        word[RES_HANDLE_LSB +: 32] = result.handle;
        if (slot_known(result))
          word[RES_SLOT_LSB +: RES_SLOT_W] = RES_SLOT_W'(slot_of(result.position));
        word[RES_STATUS_LSB +: 3] = STATUS_MATCH;
      end else begin
        word[RES_STATUS_LSB +: 3] = STATUS_NO_MATCH;
      end
      word[RES_REISSUE_LSB +: 4] = (result.aliases > 15) ? 4'd15 : 4'(result.aliases);
      return word;
    endfunction

    function logic [RESULT_W-1:0] result_mask(result_t result);
      logic [RESULT_W-1:0] mask;
      mask = '1;
      if (result.match && !slot_known(result))
        mask[RES_SLOT_LSB +: RES_SLOT_W - 1] = '0;
      return mask;
    endfunction

    // The first result of a receive in a frame whose base is unknown gives
    // that base.
    function void learn(result_t result, int slot);
      if (!result.match || result.frame != frame || base_known || slot >= CAPACITY)
        return;
      base_slot  = int'((longint'(slot) - result.position % longint'(CAPACITY)
                         + 2 * longint'(CAPACITY)) % longint'(CAPACITY));
      base_known = 1'b1;
    endfunction

    // ------------------------------------------------------------ registers
    // Writes are modelled for an engine with nothing in flight, which is
    // when STATUS.empty equals an empty ring.
    function void register_write(logic [CSR_ADDR_W-1:0] address, logic [31:0] data);
      logic [15:0] word_address;
      int          index;
      word_address = {address[15:2], 2'b00};
      index        = int'(word_address[4:2]);

      if (word_address == REG_CTRL) begin
        enable = data[0];
      end else if (word_address == REG_STATUS) begin
        if (data[2])
          key_refused = 1'b0;
      end else if (word_address >= REG_SRC_KEY && word_address < REG_CTX_KEY + 16'h20) begin
        if (enable || !empty()) begin
          key_refused = 1'b1;
        end else if (word_address < REG_TAG_KEY) begin
          src_key[index] = data & KEY_MASK;
        end else if (word_address < REG_CTX_KEY) begin
          tag_key[index] = data & KEY_MASK;
        end else begin
          ctx_key[index] = data[15:0] & KEY_MASK[15:0];
        end
      end
    endfunction

    // Bits of a register that the model can predict. After compaction that
    // it could not follow, the head and tail are known again only once every
    // receive of earlier frames is gone.
    function logic [31:0] register_mask(logic [CSR_ADDR_W-1:0] address);
      logic [15:0] word_address;
      word_address = {address[15:2], 2'b00};
      if (word_address == REG_OCCUPANCY && !occupancy_known())
        return 32'hFFFF_F800;
      if (word_address == REG_STATUS && !occupancy_known())
        return 32'hFFFF_FFF7;
      return '1;
    endfunction

    // Value read from a quiet engine whose table clear has ended.
    function logic [31:0] register_read(logic [CSR_ADDR_W-1:0] address);
      logic [15:0] word_address;
      int          index;
      word_address = {address[15:2], 2'b00};
      index        = int'(word_address[4:2]);

      case (word_address)
        REG_ID:         return ENGINE_ID;
        REG_CTRL:       return {31'd0, enable};
        REG_STATUS:     return {28'd0, full(), key_refused, 1'b0, empty()};
        REG_OCCUPANCY:  return occupancy_known() ? 32'(occupancy()) : 32'(live());
        REG_HEADERS:    return header_count;
        REG_POSTS:      return post_count;
        REG_MATCHES:    return match_count;
        REG_NO_MATCHES: return no_match_count;
        REG_REISSUES:   return reissue_count;
        REG_CAPACITY:   return 32'(CAPACITY);
        default: begin
          if (word_address >= REG_SRC_KEY && word_address < REG_TAG_KEY)
            return src_key[index];
          if (word_address >= REG_TAG_KEY && word_address < REG_CTX_KEY)
            return tag_key[index];
          if (word_address >= REG_CTX_KEY && word_address < REG_CTX_KEY + 16'h20)
            return {16'd0, ctx_key[index]};
          return '0;
        end
      endcase
    endfunction

    // ------------------------------------------------------------ aliasing
    // The hash is linear, so value ^ d collides with value for any nonzero
    // d that hashes to zero. Such a d always has a bit set from 8 up.
    function logic [31:0] src_kernel(tme_random random);
      logic [31:0] candidate;
      candidate = 32'h0000_0101;
      for (int attempt = 0; attempt < 100000; attempt++) begin
        if (candidate != 0 && src_hash(candidate) == 8'd0)
          return candidate;
        candidate = random.word();
      end
      return '0;
    endfunction

    function logic [31:0] tag_kernel(tme_random random);
      logic [31:0] candidate;
      candidate = 32'h0000_0101;
      for (int attempt = 0; attempt < 100000; attempt++) begin
        if (candidate != 0 && tag_hash(candidate) == 8'd0)
          return candidate;
        candidate = random.word();
      end
      return '0;
    endfunction

    function logic [15:0] ctx_kernel(tme_random random);
      logic [15:0] candidate;
      candidate = 16'h0101;
      for (int attempt = 0; attempt < 100000; attempt++) begin
        if (candidate != 0 && ctx_hash(candidate) == 8'd0)
          return candidate;
        candidate = 16'(random.word());
      end
      return '0;
    endfunction

  endclass

endpackage
