// ============================================================================
// tme_top_result_queue.sv
// Result station, east result queue and credit return
// ============================================================================

module tme_top_result_queue
  import tme_pkg::*;
(
  input  logic                clk_match,
  input  logic                rst_match_n,
  input  logic                test_enable,

  // result from the entry
  input  logic                result_valid,
  input  logic [RESULT_W-1:0] result_data,
  output logic                result_credit,

  // east pins
  output logic                res_valid,
  input  logic                res_ready,
  output logic [RESULT_W-1:0] res_data
);

  // The output register is one of the RESULT_CREDITS places.
  localparam int BUFFER_DEPTH = RESULT_CREDITS - 1;
  localparam int POINTER_W    = $clog2(BUFFER_DEPTH);
  localparam int COUNT_W      = $clog2(BUFFER_DEPTH + 1);

  // ---------------------------------------------------------------- station
  logic                station_valid;
  logic [RESULT_W-1:0] station_data;

  always_ff @(posedge clk_match) begin
    if (!rst_match_n) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= result_valid;
    end
  end

  always_ff @(posedge clk_match) begin
    station_data <= result_data;
  end

  // ---------------------------------------------------------------- control
  logic                 leave;
  logic                 head_free;
  logic                 buffer_empty;
  logic                 take_buffer;
  logic                 take_station;
  logic                 buffer_push;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;

  assign leave        = res_valid && res_ready;
  assign head_free    = !res_valid || leave;
  assign buffer_empty = count == '0;
  assign take_buffer  = head_free && !buffer_empty;
  assign take_station = head_free && buffer_empty && station_valid;
  assign buffer_push  = station_valid && !take_station;

  always_ff @(posedge clk_match) begin
    if (!rst_match_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (buffer_push) begin
        write_pointer <= (write_pointer == POINTER_W'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take_buffer) begin
        read_pointer <= (read_pointer == POINTER_W'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(buffer_push) - COUNT_W'(take_buffer);
    end
  end

  // ---------------------------------------------------------------- buffer
  // Every station result is written at the write pointer, also when it goes
  // straight to the output register, so the gate enables come from flops
  // only and not from res_ready.
  logic [RESULT_W-1:0] buffer_data [BUFFER_DEPTH];

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : gen_buffer
    logic                write_enable;
    logic                gated_clk;
    logic [RESULT_W-1:0] entry_data;

    assign write_enable = station_valid && write_pointer == POINTER_W'(i);

    tme_clock_gate u_clock_gate (
      .clk         (clk_match),
      .enable      (write_enable || !rst_match_n),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_data <= station_data;
    end

    assign buffer_data[i] = entry_data;
  end

  // ---------------------------------------------------------------- output register
  always_ff @(posedge clk_match) begin
    if (!rst_match_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else if (head_free) begin
      res_valid <= take_buffer || take_station;
      if (take_buffer) begin
        res_data <= buffer_data[read_pointer];
      end else if (take_station) begin
        res_data <= station_data;
      end
    end
  end

  // ---------------------------------------------------------------- credit return
  logic credit_stage;

  always_ff @(posedge clk_match) begin
    if (!rst_match_n) begin
      credit_stage  <= 1'b0;
      result_credit <= 1'b0;
    end else begin
      credit_stage  <= leave;
      result_credit <= credit_stage;
    end
  end

endmodule
