// ============================================================================
// fakeram_256x128.v
// Four-state simulation model of the 256x128 SRAM
// ============================================================================

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] memory [0:255];
  reg         unknown;

  integer row;

  initial unknown = 1'bx;

  // ---------------------------------------------------------------- read
  // Read data is unknown after a cycle without an access, and after any
  // access whose enable or address is unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  // ---------------------------------------------------------------- write
  // A write that may or may not happen merges old and new data, so only the
  // bits on which they agree stay known. An unknown address spoils every row.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (row = 0; row < 256; row = row + 1) begin
          memory[row] <= unknown ? wd_in : memory[row];
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else begin
        memory[addr_in] <= unknown ? wd_in : memory[addr_in];
      end
    end
  end

endmodule
