// ============================================================================
// tme_slice_prefix.sv
// Parallel prefix of saturated set-bit counts
// ============================================================================

module tme_slice_prefix #(
  parameter int COUNT = 16
) (
  input  logic [COUNT-1:0] one,
  input  logic [COUNT-1:0] two,
  output logic [COUNT-1:0] before_one,
  output logic [COUNT-1:0] before_two,
  output logic             total_one,
  output logic             total_two
);

  localparam int LEVELS = $clog2(COUNT);
  localparam int SIZE   = 1 << LEVELS;

  // Each leaf holds a count saturated at two, coded as (at least one, at
  // least two). Sklansky tree so that the depth is log2 of the leaf count.
  logic [SIZE-1:0] padded_one;
  logic [SIZE-1:0] padded_two;

  assign padded_one = SIZE'(one);
  assign padded_two = SIZE'(two);

  for (genvar d = 0; d < LEVELS; d++) begin : g_level
    logic [SIZE-1:0] in_one;
    logic [SIZE-1:0] in_two;
    logic [SIZE-1:0] out_one;
    logic [SIZE-1:0] out_two;

    if (d == 0) begin : g_first
      assign in_one = padded_one;
      assign in_two = padded_two;
    end else begin : g_next
      assign in_one = g_level[d-1].out_one;
      assign in_two = g_level[d-1].out_two;
    end

    for (genvar i = 0; i < SIZE; i++) begin : g_node
      if (((i >> d) & 1) == 1) begin : g_merge
        localparam int LOWER = ((i >> d) << d) - 1;
        assign out_one[i] = in_one[i] | in_one[LOWER];
        assign out_two[i] = in_two[i] | in_two[LOWER] | (in_one[i] & in_one[LOWER]);
      end else begin : g_pass
        assign out_one[i] = in_one[i];
        assign out_two[i] = in_two[i];
      end
    end
  end

  logic [SIZE-1:0] upto_one;
  logic [SIZE-1:0] upto_two;

  if (LEVELS == 0) begin : g_single
    assign upto_one = padded_one;
    assign upto_two = padded_two;
  end else begin : g_tree
    assign upto_one = g_level[LEVELS-1].out_one;
    assign upto_two = g_level[LEVELS-1].out_two;
  end

  // ---------------------------------------------------------------- outputs
  if (COUNT == 1) begin : g_one_leaf
    assign before_one = 1'b0;
    assign before_two = 1'b0;
  end else begin : g_leaves
    assign before_one = {upto_one[COUNT-2:0], 1'b0};
    assign before_two = {upto_two[COUNT-2:0], 1'b0};
  end

  assign total_one = upto_one[COUNT-1];
  assign total_two = upto_two[COUNT-1];

endmodule
