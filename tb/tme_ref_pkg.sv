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

  typedef struct {
    longint      number;
    int          slot;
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

  // A slot of -1 marks a receive that the slot numbering rule cannot place,
  // so its slot is not compared.
  typedef struct {
    logic [15:0] msg;
    bit          match;
    logic [31:0] handle;
    int          slot;
    int          aliases;
  } result_t;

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

  class tme_ref_model;

    // ------------------------------------------------------------ state
    receive_t     ring[$];
    longint       posts_total;
    bit           enable;
    bit           key_refused;
    logic [31:0]  src_key[8];
    logic [31:0]  tag_key[8];
    logic [15:0]  ctx_key[8];

    // Set to let a post take any free slot instead of only the tail of
    // the ring. Slots stop being predictable once the tail wraps onto a
    // live receive, and are then not compared.
    bit           any_free_slot;

    // ------------------------------------------------------------ counters
    logic [31:0]  header_count;
    logic [31:0]  post_count;
    logic [31:0]  match_count;
    logic [31:0]  no_match_count;
    logic [31:0]  reissue_count;

    function new();
      any_free_slot = 1'b0;
      reset();
    endfunction

    // ------------------------------------------------------------ reset
    function void reset();
      ring.delete();
      posts_total = 0;
      enable      = 1'b1;
      key_refused = 1'b0;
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
    function longint head_number();
      if (ring.size() == 0)
        return posts_total;
      return ring[0].number;
    endfunction

    function longint occupancy();
      return posts_total - head_number();
    endfunction

    function int live();
      return ring.size();
    endfunction

    function bit full();
      if (any_free_slot)
        return ring.size() >= CAPACITY;
      return occupancy() >= longint'(CAPACITY);
    endfunction

    function bit empty();
      return ring.size() == 0;
    endfunction

    function bit slot_taken(int slot);
      foreach (ring[i])
        if (ring[i].slot == slot)
          return 1'b1;
      return 1'b0;
    endfunction

    // One of the oldest live receives, for traffic that should match.
    function receive_t pick(tme_random random, int window);
      int limit;
      limit = (ring.size() < window) ? ring.size() : window;
      return ring[random.below(limit)];
    endfunction

    // ------------------------------------------------------------ post
    function receive_t post(logic [POST_W-1:0] data);
      receive_t entry;
      entry.number     = posts_total;
      entry.slot       = int'(posts_total % longint'(CAPACITY));
      entry.ctx        = data[POST_CTX_LSB +: 16];
      entry.src        = data[POST_SRC_LSB +: 32];
      entry.tag        = data[POST_TAG_LSB +: 32];
      entry.handle     = data[POST_HANDLE_LSB +: 32];
      entry.any_src    = data[POST_ANY_SRC];
      entry.any_tag    = data[POST_ANY_TAG];
      entry.ctx_bucket = ctx_hash(entry.ctx);
      entry.src_bucket = src_hash(entry.src);
      entry.tag_bucket = tag_hash(entry.tag);
      if (any_free_slot && slot_taken(entry.slot))
        entry.slot = -1;
      ring.push_back(entry);
      posts_total = posts_total + 1;
      post_count  = post_count + 1;
      return entry;
    endfunction

    // ------------------------------------------------------------ header
    // Every older receive whose buckets all hit but whose keys differ costs
    // one reissue, whether or not a true match follows it.
    function result_t header(logic [HDR_W-1:0] data);
      result_t     result;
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

      result.msg     = data[HDR_MSG_LSB +: 16];
      result.match   = 1'b0;
      result.handle  = '0;
      result.slot    = 0;
      result.aliases = 0;
      winner         = -1;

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
        result.match  = 1'b1;
        result.handle = ring[winner].handle;
        result.slot   = ring[winner].slot;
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
    function logic [RESULT_W-1:0] result_word(result_t result);
      logic [RESULT_W-1:0] word;
      word = '0;
      word[RES_MSG_LSB +: 16] = result.msg;
      if (result.match) begin
        word[RES_HANDLE_LSB +: 32]       = result.handle;
        word[RES_SLOT_LSB +: RES_SLOT_W] = (result.slot < 0) ? '0 : RES_SLOT_W'(result.slot);
        word[RES_STATUS_LSB +: 3]        = STATUS_MATCH;
      end else begin
        word[RES_STATUS_LSB +: 3]        = STATUS_NO_MATCH;
      end
      word[RES_REISSUE_LSB +: 4] = (result.aliases > 15) ? 4'd15 : 4'(result.aliases);
      return word;
    endfunction

    // Bits that a result must show: all of them, except the slot where the
    // model cannot place the receive.
    function logic [RESULT_W-1:0] result_mask(result_t result);
      logic [RESULT_W-1:0] mask;
      mask = '1;
      if (result.match && result.slot < 0)
        mask[RES_SLOT_LSB +: RES_SLOT_W] = '0;
      return mask;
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
        REG_OCCUPANCY:  return 32'(occupancy());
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
