// ============================================================================
// tme_top_local_start.sv
// First local slot of one slice at or after a start
// ============================================================================

module tme_top_local_start
  import tme_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic [SLOT_W-1:0] start_slot,
  output logic [LOCAL_W:0]  local_start
);

  logic [SLOT_W:0] rounded;

  // (start + 3 - k) div 4, equal to SLOTS_PER_SLICE when the slice has no slot
  // at or after the start before the ring wraps
  assign rounded     = {1'b0, start_slot} + (SLOT_W + 1)'(SLICES - 1 - SLICE);
  assign local_start = (LOCAL_W + 1)'(rounded >> 2);

endmodule
