// ============================================================================
// tme_slice_table.sv
// One bucket table SRAM with its address select
// ============================================================================

module tme_slice_table
  import tme_pkg::*;
(
  input  logic                clk_match,
  input  logic                read_request,
  input  logic                write_request,
  input  logic [BUCKET_W-1:0] read_address,
  input  logic [BUCKET_W-1:0] write_address,
  input  logic [ROW_BITS-1:0] write_data,
  output logic [ROW_BITS-1:0] read_data
);

  // The read address comes straight from the command inputs. Reads and
  // writes fall on cycles of opposite parity, so the write address only
  // takes the pins in a cycle that presents a write.
  logic [BUCKET_W-1:0] address;

  assign address = write_request ? write_address : read_address;

  tme_sram_256x128 u_sram (
    .clk        (clk_match),
    .enable     (read_request | write_request),
    .write      (write_request),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
