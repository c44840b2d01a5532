// ============================================================================
// cells.v
// Sequential cell models for scan shift simulation
// ============================================================================
// The kit's own models of these cells sample through the delayed nets of
// their timing checks and table primitives, which makes the simulation
// several times slower, and they give no delay from clock to output. In a
// zero-delay netlist a flop deep in the clock tree could then capture its
// neighbour's new value. These models give every storage output a delay of
// 50 ps, so that each clock edge in the tree comes before any data change.
// Netlist cells of every Vt flavour are renamed to the RVT names used here.

`timescale 1ns/10ps

`define CLOCK_TO_OUTPUT 0.05

// ============================================================================
// Scan flops, rising edge
// ============================================================================

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #`CLOCK_TO_OUTPUT ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #`CLOCK_TO_OUTPUT ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #`CLOCK_TO_OUTPUT ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #`CLOCK_TO_OUTPUT ~(SE ? SI : D);
endmodule

// ============================================================================
// Scan flops, falling edge
// ============================================================================

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= #`CLOCK_TO_OUTPUT ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= #`CLOCK_TO_OUTPUT ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= #`CLOCK_TO_OUTPUT ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= #`CLOCK_TO_OUTPUT ~(SE ? SI : D);
endmodule

// ============================================================================
// Plain flops
// ============================================================================
// None should survive scan insertion. They are modelled so that one left in
// a chain's path shows up as a chain fault and not as a failed compile.

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= #`CLOCK_TO_OUTPUT ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= #`CLOCK_TO_OUTPUT ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= #`CLOCK_TO_OUTPUT ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(posedge CLK) Q <= #`CLOCK_TO_OUTPUT D;
endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= #`CLOCK_TO_OUTPUT ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= #`CLOCK_TO_OUTPUT ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= #`CLOCK_TO_OUTPUT ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(negedge CLK) Q <= #`CLOCK_TO_OUTPUT D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      QN <= #`CLOCK_TO_OUTPUT 1'b1;
    else if (!SETN)
      QN <= #`CLOCK_TO_OUTPUT 1'b0;
    else
      QN <= #`CLOCK_TO_OUTPUT ~D;
  end
endmodule

// ============================================================================
// Latches
// ============================================================================

module DHLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (CLK) Q <= #`CLOCK_TO_OUTPUT D;
endmodule

module DHLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (CLK) Q <= #`CLOCK_TO_OUTPUT D;
endmodule

module DHLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (CLK) Q <= #`CLOCK_TO_OUTPUT D;
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (!CLK) Q <= #`CLOCK_TO_OUTPUT D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (!CLK) Q <= #`CLOCK_TO_OUTPUT D;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (!CLK) Q <= #`CLOCK_TO_OUTPUT D;
endmodule

// ============================================================================
// Clock gates
// ============================================================================
// The enable latch is open while the clock is low. The gated clock follows
// the clock with no delay, so that gated and ungated flops see one edge.

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enabled; \
  always @(ENA or SE or CLK) if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
