// ============================================================================
// tme_entry_store.sv
// Entry store of posted receives in four SRAM banks
// ============================================================================

module tme_entry_store
  import tme_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  // post write, loaded at issue and written in the next cycle
  input  logic                          write_load,
  input  logic [SLOT_W-1:0]             write_slot,
  input  logic [ROW_BITS-1:ENT_ANY_TAG] write_word,

  // header read, straight from the winner register at the top
  input  logic                          win_valid,
  input  logic                          win_found,
  input  logic [SLOT_W-1:0]             win_slot,

  // read of a move's source in an odd cycle
  input  logic                          source_read,
  input  logic [SLOT_W-1:0]             source_slot,

  // read data in the cycle after the read
  input  logic [SLOT_W-1:0]             read_slot,
  output logic [ROW_BITS-1:0]           read_word
);

  localparam int BANK_W   = $clog2(SLICES);
  localparam int RAM_ROWS = 256;
  localparam int ROW_W    = $clog2(RAM_ROWS);
  localparam int RAMS     = (SLOTS_PER_SLICE + RAM_ROWS - 1) / RAM_ROWS;
  localparam int RAM_W    = RAMS > 1 ? $clog2(RAMS) : 1;
  localparam int INDEX_W  = ROW_W + RAM_W;

  // ---------------------------------------------------------------- write register
  logic                          write_valid;
  logic [SLOT_W-1:0]             write_slot_q;
  logic [ROW_BITS-1:ENT_ANY_TAG] write_word_q;
  logic                          write_clk;

  tme_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load || rst),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
    end
  end

  always_ff @(posedge write_clk) begin
    write_slot_q <= write_slot;
    write_word_q <= write_word;
  end

  // ---------------------------------------------------------------- addressing
  // Posts write in odd cycles and headers read in even cycles, so the write
  // register selects the address and the winner needs no flop on its way in.
  // A move's source is read only in an odd cycle without a write.
  logic [INDEX_W-1:0] write_local;
  logic [INDEX_W-1:0] win_local;
  logic [INDEX_W-1:0] source_local;
  logic [ROW_W-1:0]   address;
  logic               win_read;

  assign write_local  = INDEX_W'(write_slot_q >> BANK_W);
  assign win_local    = INDEX_W'(win_slot >> BANK_W);
  assign source_local = INDEX_W'(source_slot >> BANK_W);
  assign win_read     = win_valid && win_found;

  always_comb begin
    if (write_valid) begin
      address = write_local[ROW_W-1:0];
    end else if (source_read) begin
      address = source_local[ROW_W-1:0];
    end else begin
      address = win_local[ROW_W-1:0];
    end
  end

  // ---------------------------------------------------------------- SRAMs
  logic [ROW_BITS-1:0] ram_data [SLICES][RAMS];

  for (genvar b = 0; b < SLICES; b++) begin : g_bank
    for (genvar r = 0; r < RAMS; r++) begin : g_ram
      logic write_hit;
      logic read_hit;
      logic source_hit;

      assign write_hit = write_valid
                      && write_slot_q[BANK_W-1:0] == BANK_W'(b)
                      && (RAMS == 1 || write_local[INDEX_W-1:ROW_W] == RAM_W'(r));
      assign read_hit  = win_read
                      && win_slot[BANK_W-1:0] == BANK_W'(b)
                      && (RAMS == 1 || win_local[INDEX_W-1:ROW_W] == RAM_W'(r));
      assign source_hit = source_read
                       && source_slot[BANK_W-1:0] == BANK_W'(b)
                       && (RAMS == 1 || source_local[INDEX_W-1:ROW_W] == RAM_W'(r));

      tme_sram_256x128 u_ram (
        .clk        (clk),
        .enable     (write_hit || read_hit || source_hit),
        .write      (write_valid),
        .address    (address),
        .write_data ({write_word_q, ENT_ANY_TAG'(0)}),
        .read_data  (ram_data[b][r])
      );
    end
  end

  // ---------------------------------------------------------------- read select
  logic [BANK_W-1:0] read_bank;
  logic [RAM_W-1:0]  read_ram;

  assign read_bank = read_slot[BANK_W-1:0];
  assign read_ram  = RAMS == 1 ? RAM_W'(0) : RAM_W'(read_slot >> (BANK_W + ROW_W));
  assign read_word = ram_data[read_bank][read_ram];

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
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(write_valid && win_read))
    else $error("entry store read and write in one cycle");
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   !(source_read && (write_valid || win_read)))
    else $error("source read with another store access");
`endif

endmodule
