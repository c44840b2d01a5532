// ============================================================================
// tme_entry_ring.sv
// Ring pointers and slot allocation bitmap
// ============================================================================

module tme_entry_ring
  import tme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // allocation at a post's issue (the tail) or a move's (its target)
  input  logic                  allocate,
  input  logic                  move_allocate,
  input  logic [SLOT_W-1:0]     move_slot,

  // tail step over the free slot before it
  input  logic                  retreat,

  // release in the commit's table write cycle
  input  logic                  release_valid,
  input  logic [SLOT_W-1:0]     release_slot,

  // head snapshot of the oldest header in flight
  input  logic                  base_valid,
  input  logic [PTR_W-1:0]      base_head,

  output logic [PTR_W-1:0]      head,
  output logic [SLOT_W-1:0]     tail_slot,
  output logic [PTR_W-1:0]      used,
  output logic [PTR_W-1:0]      free_slots,
  output logic                  empty,
  output logic                  head_free,
  output logic [CAPACITY-1:0]   allocated
);

  localparam int GROUP   = 16;
  localparam int GROUP_W = $clog2(GROUP);
  localparam int GROUPS  = CAPACITY / GROUP;

  // ---------------------------------------------------------------- pointer arithmetic
  function automatic logic [PTR_W-1:0] ring_next(input logic [PTR_W-1:0] pointer);
    logic [PTR_W-1:0] result;
    if (pointer[SLOT_W-1:0] == SLOT_W'(CAPACITY - 1)) begin
      result = {!pointer[SLOT_W], SLOT_W'(0)};
    end else begin
      result = pointer + PTR_W'(1);
    end
    return result;
  endfunction

  function automatic logic [PTR_W-1:0] ring_back(input logic [PTR_W-1:0] pointer);
    logic [PTR_W-1:0] result;
    if (pointer[SLOT_W-1:0] == '0) begin
      result = {!pointer[SLOT_W], SLOT_W'(CAPACITY - 1)};
    end else begin
      result = pointer - PTR_W'(1);
    end
    return result;
  endfunction

  function automatic logic [PTR_W-1:0] ring_distance(input logic [PTR_W-1:0] later,
                                                     input logic [PTR_W-1:0] earlier);
    logic [PTR_W-1:0] span;
    span = {1'b0, later[SLOT_W-1:0]} - {1'b0, earlier[SLOT_W-1:0]};
    if (later[SLOT_W] != earlier[SLOT_W]) begin
      span = span + PTR_W'(CAPACITY);
    end
    return span;
  endfunction

  // ---------------------------------------------------------------- allocation bitmap
  // A slot is marked in its post's issue cycle, on the same edge as the tail
  // moves, so that the head can never take a newly allocated slot for a
  // released one.
  logic [PTR_W-1:0]    tail;
  logic                set_valid;
  logic [SLOT_W-1:0]   set_slot;
  logic [CAPACITY-1:0] set_mask;
  logic [CAPACITY-1:0] clear_mask;

  assign set_valid = allocate || move_allocate;
  assign set_slot  = move_allocate ? move_slot : tail[SLOT_W-1:0];

  always_comb begin
    for (int s = 0; s < CAPACITY; s++) begin
      set_mask[s]   = set_valid && set_slot == SLOT_W'(s);
      clear_mask[s] = release_valid && release_slot == SLOT_W'(s);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_clk;
    logic             group_write;
    logic [GROUP-1:0] group_bits;

    assign group_write = (set_valid && set_slot[SLOT_W-1:GROUP_W] == (SLOT_W - GROUP_W)'(g))
                      || (release_valid && release_slot[SLOT_W-1:GROUP_W] == (SLOT_W - GROUP_W)'(g));

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write || rst),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        group_bits <= '0;
      end else begin
        group_bits <= (group_bits | set_mask[g*GROUP +: GROUP]) & ~clear_mask[g*GROUP +: GROUP];
      end
    end

    assign allocated[g*GROUP +: GROUP] = group_bits;
  end

  // ---------------------------------------------------------------- head and tail
  // The head steps over one released slot per cycle and stops at the tail.
  logic advance;

  assign empty     = head == tail;
  assign advance   = !empty && !allocated[head[SLOT_W-1:0]];
  assign head_free = advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (advance) begin
        head <= ring_next(head);
      end
      if (allocate) begin
        tail <= ring_next(tail);
      end else if (retreat) begin
        tail <= ring_back(tail);
      end
    end
  end

  assign used      = ring_distance(tail, head);
  assign tail_slot = tail[SLOT_W-1:0];

  // ---------------------------------------------------------------- free slots
  // Posts may not pass the head snapshot of the oldest header in flight, so the
  // free count is taken from that snapshot rather than from the head.
  logic [PTR_W-1:0] base;
  logic [PTR_W-1:0] base_used;

  assign base      = base_valid ? base_head : head;
  assign base_used = ring_distance(tail, base);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots <= PTR_W'(CAPACITY);
    end else begin
      free_slots <= PTR_W'(CAPACITY) - base_used;
    end
  end

`ifndef SYNTHESIS
  logic [SLOT_W-1:0] tail_last;

  assign tail_last = tail_slot == '0 ? SLOT_W'(CAPACITY - 1) : tail_slot - SLOT_W'(1);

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
  assert property (@(posedge clk) disable iff (rst || !reset_seen) used <= PTR_W'(CAPACITY))
    else $error("head passed the tail");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) base_used <= PTR_W'(CAPACITY))
    else $error("tail passed the oldest head snapshot");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) allocate |-> base_used < PTR_W'(CAPACITY))
    else $error("post issued without a free slot");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) set_valid |-> !allocated[set_slot])
    else $error("allocated slot still in use");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(allocate && (move_allocate || retreat)))
    else $error("post issue with a move or a tail step");
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   retreat |-> used >= PTR_W'(2) && !allocated[tail_last])
    else $error("tail step over an allocated slot or onto the head");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) release_valid |-> allocated[release_slot])
    else $error("released slot not allocated");
`endif

endmodule
