// ============================================================================
// tme_top_pass_station.sv
// One pipeline station of the receive data bus
// ============================================================================

module tme_top_pass_station
  import tme_pkg::*;
(
  input  logic             clk_pass,
  input  logic             rst_pass_n,
  input  logic [RXD_W-1:0] data_in,
  output logic [RXD_W-1:0] data_out
);

  always_ff @(posedge clk_pass) begin
    if (!rst_pass_n) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
