// ============================================================================
// tme_slice_find.sv
// First two match bits in ring order from the start
// ============================================================================

module tme_slice_find
  import tme_pkg::*;
#(
  parameter int GROUP_BITS = 16
) (
  input  logic [SLOTS_PER_SLICE-1:0] match_from_start,
  input  logic [SLOTS_PER_SLICE-1:0] match_wrapped,
  output logic                       first_valid,
  output logic [LOCAL_W-1:0]         first,
  output logic                       second_valid,
  output logic [LOCAL_W-1:0]         second
);

  localparam int GROUPS     = SLOTS_PER_SLICE / GROUP_BITS;
  localparam int LEAVES     = 2 * GROUPS;
  localparam int POSITION_W = $clog2(GROUP_BITS);
  localparam int GROUP_W    = LOCAL_W - POSITION_W;

  // ---------------------------------------------------------------- leaves
  // Leaves 0 to GROUPS-1 hold the slots at or after the start and leaves
  // GROUPS to LEAVES-1 those below it, so leaf order is ring order.
  logic [LEAVES-1:0][GROUP_BITS-1:0] leaf_bits;

  assign leaf_bits = {match_wrapped, match_from_start};

  // ---------------------------------------------------------------- per group
  logic [LEAVES-1:0]                 leaf_any;
  logic [LEAVES-1:0]                 leaf_multi;
  logic [LEAVES-1:0][POSITION_W-1:0] leaf_first;
  logic [LEAVES-1:0][POSITION_W-1:0] leaf_second;

  for (genvar q = 0; q < LEAVES; q++) begin : g_leaf
    tme_slice_group #(
      .WIDTH (GROUP_BITS)
    ) u_group (
      .bits   (leaf_bits[q]),
      .any    (leaf_any[q]),
      .multi  (leaf_multi[q]),
      .first  (leaf_first[q]),
      .second (leaf_second[q])
    );
  end

  // ---------------------------------------------------------------- across groups
  logic [LEAVES-1:0] before_one;
  logic [LEAVES-1:0] before_two;

  tme_slice_prefix #(
    .COUNT (LEAVES)
  ) u_prefix (
    .one        (leaf_any),
    .two        (leaf_multi),
    .before_one (before_one),
    .before_two (before_two),
    .total_one  (first_valid),
    .total_two  (second_valid)
  );

  // The second bit lies either in the first nonempty leaf, when that leaf
  // holds two, or in the next nonempty leaf.
  logic [LEAVES-1:0] first_leaf;
  logic [LEAVES-1:0] second_same_leaf;
  logic [LEAVES-1:0] second_next_leaf;

  assign first_leaf       = leaf_any & ~before_one;
  assign second_same_leaf = first_leaf & leaf_multi;
  assign second_next_leaf = leaf_any & before_one & ~before_two;

  // ---------------------------------------------------------------- encode
  logic [LOCAL_W-1:0] first_term  [LEAVES];
  logic [LOCAL_W-1:0] second_term [LEAVES];

  for (genvar q = 0; q < LEAVES; q++) begin : g_term
    localparam logic [GROUP_W-1:0] GROUP = GROUP_W'(q % GROUPS);

    assign first_term[q]  = {LOCAL_W{first_leaf[q]}} & {GROUP, leaf_first[q]};
    assign second_term[q] = ({LOCAL_W{second_same_leaf[q]}} & {GROUP, leaf_second[q]})
                          | ({LOCAL_W{second_next_leaf[q]}} & {GROUP, leaf_first[q]});
  end

  always_comb begin
    first  = '0;
    second = '0;
    for (int q = 0; q < LEAVES; q++) begin
      first  |= first_term[q];
      second |= second_term[q];
    end
  end

endmodule
