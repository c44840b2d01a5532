// ============================================================================
// tme_slice_group.sv
// First two set bits of one bit group
// ============================================================================

module tme_slice_group #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     any,
  output logic                     multi,
  output logic [$clog2(WIDTH)-1:0] first,
  output logic [$clog2(WIDTH)-1:0] second
);

  localparam int POSITION_W = $clog2(WIDTH);

  logic [WIDTH-1:0] before_one;
  logic [WIDTH-1:0] before_two;

  tme_slice_prefix #(
    .COUNT (WIDTH)
  ) u_prefix (
    .one        (bits),
    .two        ('0),
    .before_one (before_one),
    .before_two (before_two),
    .total_one  (any),
    .total_two  (multi)
  );

  // ---------------------------------------------------------------- one-hot positions
  logic [WIDTH-1:0] first_hot;
  logic [WIDTH-1:0] second_hot;

  assign first_hot  = bits & ~before_one;
  assign second_hot = bits & before_one & ~before_two;

  // ---------------------------------------------------------------- encode
  always_comb begin
    first  = '0;
    second = '0;
    for (int i = 0; i < WIDTH; i++) begin
      first  |= {POSITION_W{first_hot[i]}} & POSITION_W'(i);
      second |= {POSITION_W{second_hot[i]}} & POSITION_W'(i);
    end
  end

endmodule
