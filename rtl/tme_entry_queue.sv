// ============================================================================
// tme_entry_queue.sv
// Four-entry request queue with gated entries
// ============================================================================

module tme_entry_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       count
);

  localparam int DEPTH = 4;

  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [WIDTH-1:0] entry [DEPTH];

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_index == 2'(k)) || rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[k] = value;
  end

  assign head_valid = count != 3'd0;
  assign head_data  = entry[read_index];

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
  assert property (@(posedge clk) disable iff (rst || !reset_seen) push |-> count < 3'(DEPTH))
    else $error("queue overflow");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) pop |-> head_valid)
    else $error("queue underflow");
`endif

endmodule
