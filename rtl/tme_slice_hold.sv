// ============================================================================
// tme_slice_hold.sv
// Row hold of the requests in flight, with write snoop
// ============================================================================

module tme_slice_hold
  import tme_pkg::*;
(
  input  logic                                         clk_match,
  input  logic                                         rst_match_n,
  input  logic                                         test_enable,

  // load, cycle 5
  input  logic                                         load_valid,
  input  logic [ID_W-1:0]                              load_id,
  input  logic [FIELDS-1:0][BUCKET_W-1:0]              load_bucket,
  input  logic [FIELDS-1:0][HALVES-1:0]                load_rows,
  input  logic [FIELDS-1:0][HALVES-1:0][ROW_BITS-1:0]  read_data,

  // table write, cycle 11 of the writer
  input  logic [FIELDS-1:0][HALVES-1:0]                write_request,
  input  logic [FIELDS-1:0][BUCKET_W-1:0]              write_address,
  input  logic [FIELDS-1:0][HALVES-1:0][ROW_BITS-1:0]  write_data,
  input  logic [ID_W-1:0]                              write_id,
  output logic [FIELDS-1:0][HALVES-1:0][ROW_BITS-1:0]  write_row
);

  localparam int ENTRIES = 1 << ID_W;

  // ---------------------------------------------------------------- entry tags
  logic [ENTRIES-1:0]                           load_entry;
  logic [ENTRIES-1:0][FIELDS-1:0][BUCKET_W-1:0] entry_bucket;
  logic [ENTRIES-1:0][FIELDS-1:0][HALVES-1:0]   entry_live;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_tag
    assign load_entry[e] = load_valid & (load_id == ID_W'(e));

    always_ff @(posedge clk_match) begin
      if (!rst_match_n) begin
        entry_live[e] <= '0;
      end else if (load_entry[e]) begin
        entry_live[e] <= load_rows;
      end
    end

    always_ff @(posedge clk_match) begin
      if (load_entry[e]) begin
        entry_bucket[e] <= load_bucket;
      end
    end
  end

  // ---------------------------------------------------------------- snoop at load
  // A write presented in the load cycle is not yet in the SRAM data, so the
  // loading row takes the write data instead.
  logic [FIELDS-1:0][HALVES-1:0] load_snoop;

  for (genvar f = 0; f < FIELDS; f++) begin : g_load_field
    for (genvar h = 0; h < HALVES; h++) begin : g_load_half
      assign load_snoop[f][h] = write_request[f][h] & (write_address[f] == load_bucket[f]);
    end
  end

  // ---------------------------------------------------------------- rows
  logic [FIELDS-1:0][HALVES-1:0][ROW_BITS-1:0] row [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      for (genvar h = 0; h < HALVES; h++) begin : g_half
        logic                load_row;
        logic                snoop_hit;
        logic                take_read;
        logic                take_write;
        logic                row_clock;
        logic [ROW_BITS-1:0] held;

        assign load_row   = load_entry[e] & load_rows[f][h];
        assign snoop_hit  = write_request[f][h] & entry_live[e][f][h] & (entry_bucket[e][f] == write_address[f]);
        assign take_read  = load_row & ~load_snoop[f][h];
        assign take_write = load_row ? load_snoop[f][h] : snoop_hit;

        tme_clock_gate u_gate (
          .clk         (clk_match),
          .enable      (load_row | snoop_hit | ~rst_match_n),
          .test_enable (test_enable),
          .gated_clk   (row_clock)
        );

        // The two selects are never both high, so each bit is one AND-OR
        // gate. A row clocked by reset alone loads zero.
        always_ff @(posedge row_clock) begin
          held <= ({ROW_BITS{take_read}} & read_data[f][h]) | ({ROW_BITS{take_write}} & write_data[f][h]);
        end

        assign row[e][f][h] = held;
      end
    end
  end

  // ---------------------------------------------------------------- writer rows
  logic [ENTRIES-1:0] write_select;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_select
    assign write_select[e] = write_id == ID_W'(e);
  end

  always_comb begin
    write_row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      write_row |= {(FIELDS*HALVES*ROW_BITS){write_select[e]}} & row[e];
    end
  end

endmodule
