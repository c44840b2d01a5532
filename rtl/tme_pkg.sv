// ============================================================================
// tme_pkg.sv
// Sizes, field layouts and codes of the tag-matching engine
// ============================================================================

package tme_pkg;

  // ---------------------------------------------------------------- capacity
  localparam int SLOTS_PER_SLICE = 256;
  localparam int SLICES          = 4;
  localparam int CAPACITY        = SLICES * SLOTS_PER_SLICE;
  localparam int SLOT_W          = $clog2(CAPACITY);
  localparam int PTR_W           = SLOT_W + 1;
  localparam int LOCAL_W         = $clog2(SLOTS_PER_SLICE);
  localparam int ROW_BITS        = 128;
  localparam int HALVES          = SLOTS_PER_SLICE / ROW_BITS;

  // ---------------------------------------------------------------- hashing
  localparam int BUCKETS         = 256;
  localparam int BUCKET_W        = 8;
  localparam int FIELDS          = 3;
  localparam int FIELD_SRC       = 0;
  localparam int FIELD_TAG       = 1;
  localparam int FIELD_CTX       = 2;

  // ---------------------------------------------------------------- pipeline
  localparam int EPOCH_W         = 3;
  localparam int ID_W            = 2;
  localparam int REPLAY_DEPTH    = 4;
  localparam int REPLAY_COUNT_W  = $clog2(REPLAY_DEPTH + 1);
  localparam int RESULT_CREDITS  = 8;

  // ---------------------------------------------------------------- ports
  localparam int HDR_W           = 96;
  localparam int POST_W          = 128;
  localparam int RESULT_W        = 80;
  localparam int RXD_W           = 1088;
  localparam int CSR_ADDR_W      = 16;
  localparam int CSR_DATA_W      = 32;

  // ---------------------------------------------------------------- scan
  localparam int SLICE_CHAINS    = 8;
  localparam int ENTRY_CHAINS    = 8;
  localparam int TOP_MATCH_CHAINS = 3;
  localparam int TOP_PASS_CHAINS = 4;
  localparam int TOP_CSR_CHAINS  = 1;
  localparam int SCAN_CHAINS     = SLICES * SLICE_CHAINS + ENTRY_CHAINS
                                 + TOP_MATCH_CHAINS + TOP_PASS_CHAINS + TOP_CSR_CHAINS;

  // ---------------------------------------------------------------- header fields
  localparam int HDR_CTX_LSB     = 80;
  localparam int HDR_SRC_LSB     = 48;
  localparam int HDR_TAG_LSB     = 16;
  localparam int HDR_MSG_LSB     = 0;

  // ---------------------------------------------------------------- post fields
  localparam int POST_CTX_LSB    = 112;
  localparam int POST_SRC_LSB    = 80;
  localparam int POST_TAG_LSB    = 48;
  localparam int POST_HANDLE_LSB = 16;
  localparam int POST_ANY_SRC    = 15;
  localparam int POST_ANY_TAG    = 14;

  // ---------------------------------------------------------------- result fields
  localparam int RES_MSG_LSB     = 64;
  localparam int RES_HANDLE_LSB  = 32;
  localparam int RES_SLOT_LSB    = 21;
  localparam int RES_SLOT_W      = 11;
  localparam int RES_STATUS_LSB  = 18;
  localparam int RES_REISSUE_LSB = 14;

  // Result bits that are zero in every result: the reserved bits [13:0],
  // the two high status bits (only no match and match are produced) and the
  // slot's top bit (slots run to CAPACITY - 1 = 1023). The top takes them as
  // constants instead of from the entry's pins.
  localparam logic [79:0] RES_ZERO_BITS = 80'h0000_0000_8018_3FFF;

  localparam logic [2:0] STATUS_NO_MATCH = 3'd0;
  localparam logic [2:0] STATUS_MATCH    = 3'd1;

  // ---------------------------------------------------------------- entry store word
  localparam int ENT_CTX_LSB     = 112;
  localparam int ENT_SRC_LSB     = 80;
  localparam int ENT_TAG_LSB     = 48;
  localparam int ENT_HANDLE_LSB  = 16;
  localparam int ENT_ANY_SRC     = 15;
  localparam int ENT_ANY_TAG     = 14;

  // ---------------------------------------------------------------- registers
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0004;
  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_OCCUPANCY  = 16'h000C;
  localparam logic [15:0] REG_HEADERS    = 16'h0010;
  localparam logic [15:0] REG_POSTS      = 16'h0014;
  localparam logic [15:0] REG_MATCHES    = 16'h0018;
  localparam logic [15:0] REG_NO_MATCHES = 16'h001C;
  localparam logic [15:0] REG_REISSUES   = 16'h0020;
  localparam logic [15:0] REG_CAPACITY   = 16'h0024;
  localparam logic [15:0] REG_SRC_KEY    = 16'h0100;
  localparam logic [15:0] REG_TAG_KEY    = 16'h0120;
  localparam logic [15:0] REG_CTX_KEY    = 16'h0140;

  localparam logic [31:0] ENGINE_ID      = 32'h544D_0100;

endpackage
