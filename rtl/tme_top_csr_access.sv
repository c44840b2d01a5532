// ============================================================================
// tme_top_csr_access.sv
// Register port, clk_match side driving the register bus
// ============================================================================

module tme_top_csr_access
  import tme_pkg::*;
(
  input  logic                  clk_match,
  input  logic                  rst_match_n,

  // crossing from the clk_csr side
  input  logic                  request_flag,
  input  logic                  hold_we,
  input  logic [CSR_ADDR_W-1:0] hold_addr,
  input  logic [CSR_DATA_W-1:0] hold_wdata,
  output logic                  acknowledge_flag,
  output logic [CSR_DATA_W-1:0] hold_rdata,

  // register bus to the entry
  output logic                  reg_req,
  output logic                  reg_we,
  output logic [CSR_ADDR_W-1:0] reg_addr,
  output logic [CSR_DATA_W-1:0] reg_wdata,
  input  logic                  reg_ack,
  input  logic [CSR_DATA_W-1:0] reg_rdata
);

  // ---------------------------------------------------------------- synchronizer
  logic request_seen;

  tme_sync u_sync_request (
    .clk      (clk_match),
    .async_in (request_flag),
    .sync_out (request_seen)
  );

  // ---------------------------------------------------------------- access sequence
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_READY,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic          abandoned;
  logic          start;
  logic          complete;

  assign start    = state == ACCESS_IDLE && request_seen;
  assign complete = state == ACCESS_WAIT && reg_ack;

  // A request that drops before the entry answers was abandoned by a clk_csr
  // reset. Its answer is dropped so that a later request never takes it.
  always_ff @(posedge clk_match) begin
    if (!rst_match_n) begin
      state            <= ACCESS_IDLE;
      abandoned        <= 1'b0;
      acknowledge_flag <= 1'b0;
      reg_req          <= 1'b0;
    end else begin
      reg_req <= start;
      case (state)
        ACCESS_IDLE: begin
          abandoned <= 1'b0;
          if (request_seen) begin
            state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (reg_ack) begin
            state <= (abandoned || !request_seen) ? ACCESS_IDLE : ACCESS_READY;
          end
        end
        ACCESS_READY: begin
          if (request_seen) begin
            acknowledge_flag <= 1'b1;
            state            <= ACCESS_DONE;
          end else begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge_flag <= 1'b0;
            state            <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- bus and read data
  // Read data is loaded a cycle before the acknowledge flag rises.
  always_ff @(posedge clk_match) begin
    if (start) begin
      reg_we    <= hold_we;
      reg_addr  <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_match) begin
    if (complete) begin
      hold_rdata <= reg_rdata;
    end
  end

endmodule
