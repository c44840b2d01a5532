// ============================================================================
// tme_top.sv
// Tag-matching engine top level
// ============================================================================

module tme_top
  import tme_pkg::*;
(
  input  logic                   clk_match,
  input  logic                   clk_pass,
  input  logic                   clk_csr,
  input  logic                   rst_match_n,
  input  logic                   rst_pass_n,
  input  logic                   rst_csr_n,

  // header, west
  input  logic                   hdr_valid,
  output logic                   hdr_ready,
  input  logic [HDR_W-1:0]       hdr_data,

  // post, west
  input  logic                   post_valid,
  output logic                   post_ready,
  input  logic [POST_W-1:0]      post_data,

  // result, east
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RESULT_W-1:0]    res_data,

  // register port, south
  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [CSR_ADDR_W-1:0]  csr_addr,
  input  logic [CSR_DATA_W-1:0]  csr_wdata,
  output logic                   csr_ack,
  output logic [CSR_DATA_W-1:0]  csr_rdata,

  // pass-through, north to south
  input  logic [RXD_W-1:0]       rxd_in,
  output logic [RXD_W-1:0]       rxd_out,

  // test, south
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
