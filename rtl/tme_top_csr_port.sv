// ============================================================================
// tme_top_csr_port.sv
// Register port, clk_csr side of the handshake
// ============================================================================

module tme_top_csr_port
  import tme_pkg::*;
(
  input  logic                  clk_csr,
  input  logic                  rst_csr_n,

  // south pins
  input  logic                  csr_req,
  input  logic                  csr_we,
  input  logic [CSR_ADDR_W-1:0] csr_addr,
  input  logic [CSR_DATA_W-1:0] csr_wdata,
  output logic                  csr_ack,
  output logic [CSR_DATA_W-1:0] csr_rdata,

  // crossing to the clk_match side
  output logic                  request_flag,
  output logic                  hold_we,
  output logic [CSR_ADDR_W-1:0] hold_addr,
  output logic [CSR_DATA_W-1:0] hold_wdata,
  input  logic                  acknowledge_flag,
  input  logic [CSR_DATA_W-1:0] hold_rdata
);

  // ---------------------------------------------------------------- synchronizer
  logic acknowledge_seen;

  tme_sync u_sync_acknowledge (
    .clk      (clk_csr),
    .async_in (acknowledge_flag),
    .sync_out (acknowledge_seen)
  );

  // ---------------------------------------------------------------- settle after reset
  // A new transfer starts no earlier than two cycles after reset, so that a
  // clk_match side still acting on an abandoned request has copied the holding
  // registers and seen the request drop before they change.
  logic [1:0] settle;

  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // ---------------------------------------------------------------- handshake
  logic start;
  logic done;

  assign start = settle[1] && csr_req && !request_flag && !csr_ack && !acknowledge_seen;
  assign done  = request_flag && acknowledge_seen;

  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      request_flag <= 1'b0;
      csr_ack      <= 1'b0;
      csr_rdata    <= '0;
    end else begin
      if (start) begin
        request_flag <= 1'b1;
      end else if (done) begin
        request_flag <= 1'b0;
      end
      if (done) begin
        csr_ack   <= 1'b1;
        csr_rdata <= hold_rdata;
      end else if (!csr_req) begin
        csr_ack <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- holding registers
  // The holds have no reset and no clock gate, because either would let them
  // change while the clk_match side may still capture them.
  always_ff @(posedge clk_csr) begin
    if (start) begin
      hold_we    <= csr_we;
      hold_addr  <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

endmodule
