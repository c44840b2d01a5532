// ============================================================================
// tme_slice_bitmap.sv
// Valid and wildcard bitmaps of the local slots
// ============================================================================

module tme_slice_bitmap
  import tme_pkg::*;
#(
  parameter int GROUP_BITS = 16
) (
  input  logic                       clk_match,
  input  logic                       rst_match_n,
  input  logic                       test_enable,

  // post, cycle 5
  input  logic                       set_valid,
  input  logic [LOCAL_W-1:0]         set_index,
  input  logic                       set_any_src,
  input  logic                       set_any_tag,

  // commit, cycle 11
  input  logic                       clear_valid,
  input  logic [LOCAL_W-1:0]         clear_index,

  output logic [SLOTS_PER_SLICE-1:0] valid,
  output logic [SLOTS_PER_SLICE-1:0] any_src,
  output logic [SLOTS_PER_SLICE-1:0] any_tag
);

  localparam int GROUPS     = SLOTS_PER_SLICE / GROUP_BITS;
  localparam int POSITION_W = $clog2(GROUP_BITS);
  localparam int GROUP_W    = LOCAL_W - POSITION_W;

  // ---------------------------------------------------------------- decode
  logic [GROUP_W-1:0]    set_group;
  logic [POSITION_W-1:0] set_position;
  logic [GROUP_W-1:0]    clear_group;
  logic [POSITION_W-1:0] clear_position;

  assign set_group      = set_index[LOCAL_W-1:POSITION_W];
  assign set_position   = set_index[POSITION_W-1:0];
  assign clear_group    = clear_index[LOCAL_W-1:POSITION_W];
  assign clear_position = clear_index[POSITION_W-1:0];

  // ---------------------------------------------------------------- groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                  set_hit;
    logic                  clear_hit;
    logic                  group_clock;
    logic [GROUP_BITS-1:0] group_valid;
    logic [GROUP_BITS-1:0] group_any_src;
    logic [GROUP_BITS-1:0] group_any_tag;

    assign set_hit   = set_valid & (set_group == GROUP_W'(g));
    assign clear_hit = clear_valid & (clear_group == GROUP_W'(g));

    tme_clock_gate u_gate (
      .clk         (clk_match),
      .enable      (set_hit | clear_hit | ~rst_match_n),
      .test_enable (test_enable),
      .gated_clk   (group_clock)
    );

    for (genvar b = 0; b < GROUP_BITS; b++) begin : g_bit
      logic set_bit;
      logic clear_bit;

      assign set_bit   = set_hit & (set_position == POSITION_W'(b));
      assign clear_bit = clear_hit & (clear_position == POSITION_W'(b));

      always_ff @(posedge group_clock) begin
        if (!rst_match_n) begin
          group_valid[b]   <= 1'b0;
          group_any_src[b] <= 1'b0;
          group_any_tag[b] <= 1'b0;
        end else if (set_bit) begin
          group_valid[b]   <= 1'b1;
          group_any_src[b] <= set_any_src;
          group_any_tag[b] <= set_any_tag;
        end else if (clear_bit) begin
          group_valid[b]   <= 1'b0;
        end
      end
    end

    assign valid[g*GROUP_BITS +: GROUP_BITS]   = group_valid;
    assign any_src[g*GROUP_BITS +: GROUP_BITS] = group_any_src;
    assign any_tag[g*GROUP_BITS +: GROUP_BITS] = group_any_tag;
  end

endmodule
