// ============================================================================
// tme_entry_hash.sv
// Hash of the three key fields: an H3 hash whose low byte is the identity
// ============================================================================
// Bucket bit b is field bit b XOR the parity of the field's bits from 8 up
// ANDed with key word b. Values that differ only in their low byte never
// share a bucket, whatever the keys (Specification, section 2.4). Key bits
// [7:0] are not read.

module tme_entry_hash
  import tme_pkg::*;
#(
  parameter int SRC_W = 32,
  parameter int TAG_W = 32,
  parameter int CTX_W = 16
) (
  input  logic [SRC_W-1:0]                src,
  input  logic [TAG_W-1:0]                tag,
  input  logic [CTX_W-1:0]                ctx,
  input  logic [BUCKET_W-1:0][SRC_W-1:0]  src_key,
  input  logic [BUCKET_W-1:0][TAG_W-1:0]  tag_key,
  input  logic [BUCKET_W-1:0][CTX_W-1:0]  ctx_key,
  output logic [BUCKET_W-1:0]             bucket_src,
  output logic [BUCKET_W-1:0]             bucket_tag,
  output logic [BUCKET_W-1:0]             bucket_ctx
);

  // one parity per bucket bit, over the bits above the low byte
  always_comb begin
    for (int b = 0; b < BUCKET_W; b++) begin
      bucket_src[b] = src[b] ^ (^(src[SRC_W-1:BUCKET_W] & src_key[b][SRC_W-1:BUCKET_W]));
      bucket_tag[b] = tag[b] ^ (^(tag[TAG_W-1:BUCKET_W] & tag_key[b][TAG_W-1:BUCKET_W]));
      bucket_ctx[b] = ctx[b] ^ (^(ctx[CTX_W-1:BUCKET_W] & ctx_key[b][CTX_W-1:BUCKET_W]));
    end
  end

endmodule
