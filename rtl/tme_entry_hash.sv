// ============================================================================
// tme_entry_hash.sv
// H3 hash of the three key fields
// ============================================================================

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

  // one parity per bucket bit
  always_comb begin
    for (int b = 0; b < BUCKET_W; b++) begin
      bucket_src[b] = ^(src & src_key[b]);
      bucket_tag[b] = ^(tag & tag_key[b]);
      bucket_ctx[b] = ^(ctx & ctx_key[b]);
    end
  end

endmodule
