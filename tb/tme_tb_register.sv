// ============================================================================
// tme_tb_register.sv
// Register port agent and handshake checker
// ============================================================================

module tme_tb_register
  import tme_pkg::*;
  import tme_ref_pkg::*;
(
  input  logic                  clk_csr,
  input  logic                  rst_csr_n,
  input  logic                  rst_match_n,
  output logic                  csr_req,
  output logic                  csr_we,
  output logic [CSR_ADDR_W-1:0] csr_addr,
  output logic [CSR_DATA_W-1:0] csr_wdata,
  input  logic                  csr_ack,
  input  logic [CSR_DATA_W-1:0] csr_rdata
);

  localparam real DRIVE_SKEW = 0.5;
  localparam int  RESET_ACTS = 4;
  localparam int  ACK_LIMIT  = 400;

  // ==========================================================================
  // State
  // ==========================================================================

  tme_random              random;
  longint                 seed;
  longint                 cycle;
  bit                     armed;
  bit                     scramble;
  int                     reset_low;
  bit                     ack_seen;
  logic [CSR_DATA_W-1:0]  rdata_seen;
  bit                     last_ack;
  logic [CSR_DATA_W-1:0]  last_rdata;

  // queued transfers
  typedef struct {
    bit                    write;
    logic [CSR_ADDR_W-1:0] address;
    logic [CSR_DATA_W-1:0] data;
  } command_t;

  command_t               commands[$];
  int                     issued;
  int                     completed;
  logic [CSR_DATA_W-1:0]  result_data[int];
  bit                     result_done[int];

  // last transfer
  longint                 request_cycle;
  int                     ack_cycles;
  int                     transfer_cycles;
  realtime                ack_time;
  int                     transfers;
  int                     aborted;

  initial begin
    csr_req    = 1'b0;
    csr_we     = 1'b0;
    csr_addr   = '0;
    csr_wdata  = '0;
    seed       = 1;
    void'($value$plusargs("seed=%d", seed));
    random     = new(64'(seed) ^ 64'h4353_5200_0000_0000);
    cycle      = 0;
    armed      = 1'b0;
    scramble   = 1'b0;
    reset_low  = 0;
    last_ack   = 1'b0;
    last_rdata = '0;
    ack_cycles      = 0;
    transfer_cycles = 0;
    ack_time        = 0.0;
    transfers       = 0;
    aborted         = 0;

    forever begin
      @(negedge clk_csr);
      ack_seen   = csr_ack;
      rdata_seen = csr_rdata;
      @(posedge clk_csr);
      cycle = cycle + 1;
      monitor();
      if (scramble) begin
        #(DRIVE_SKEW);
        csr_req   = random.chance(50);
        csr_we    = random.chance(50);
        csr_addr  = 16'(random.word());
        csr_wdata = random.word();
      end
    end
  end

  // ==========================================================================
  // Handshake rules
  // ==========================================================================

  function automatic void monitor();
    if (!rst_csr_n) begin
      if (scramble) begin
        scramble = 1'b0;
        csr_req  = 1'b0;
      end
      if (reset_low < 1_000_000)
        reset_low++;
      if (reset_low >= RESET_ACTS && armed && ack_seen)
        tme_tb.fail("csr_ack high during register reset");
      last_ack = 1'b0;
      return;
    end
    if (reset_low > 0)
      armed = 1'b1;
    reset_low = 0;
    if (!armed)
      return;

    if (ack_seen && !last_ack && !csr_req)
      tme_tb.fail("csr_ack rose without csr_req");
    if (!ack_seen && last_ack && csr_req)
      tme_tb.fail("csr_ack fell while csr_req was high");
    if (ack_seen && last_ack && !csr_we && rdata_seen != last_rdata)
      tme_tb.fail($sformatf("csr_rdata changed from %08h to %08h while csr_ack was high",
                            last_rdata, rdata_seen));
    last_ack   = ack_seen;
    last_rdata = rdata_seen;
  endfunction

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // One four-phase transfer. done is 0 when a register reset abandons it
  // before csr_ack is seen.
  task automatic perform(input bit write, input logic [CSR_ADDR_W-1:0] address,
                        input logic [CSR_DATA_W-1:0] data,
                        output logic [CSR_DATA_W-1:0] rdata, output bit done);
    int  waited;
    bit  match_held;

    done  = 1'b0;
    rdata = '0;

    // port idle and out of reset
    waited = 0;
    while ((!rst_csr_n || !armed || ack_seen) && waited < ACK_LIMIT) begin
      @(posedge clk_csr);
      waited++;
    end
    if (ack_seen || !armed) begin
      tme_tb.fail($sformatf("register port not idle before a transfer to %04h", address));
      return;
    end

    // request
    @(posedge clk_csr);
    #(DRIVE_SKEW);
    if (!rst_csr_n) begin
      aborted++;
      return;
    end
    csr_we        = write;
    csr_addr      = address;
    csr_wdata     = write ? data : '0;
    csr_req       = 1'b1;
    request_cycle = cycle;
    match_held    = !rst_match_n && ($realtime - tme_tb.match_fall) > 10.0;

    // acknowledge
    waited = 0;
    forever begin
      @(posedge clk_csr);
      waited++;
      if (!rst_csr_n) begin
        #(DRIVE_SKEW);
        csr_req = 1'b0;
        aborted++;
        return;
      end
      if (ack_seen)
        break;
      if (waited >= ACK_LIMIT) begin
        tme_tb.fail($sformatf("no csr_ack within %0d cycles for %s %04h",
                              ACK_LIMIT, write ? "write" : "read", address));
        #(DRIVE_SKEW);
        csr_req = 1'b0;
        return;
      end
    end
    rdata      = rdata_seen;
    ack_cycles = int'(cycle - request_cycle);
    ack_time   = $realtime;
    if (match_held && !rst_match_n)
      tme_tb.fail($sformatf("csr_ack for %04h while rst_match_n is asserted", address));

    // release, sometimes late, which csr_ack must wait for
    repeat (random.chance(30) ? random.range(1, 5) : 0)
      @(posedge clk_csr);
    #(DRIVE_SKEW);
    csr_req = 1'b0;
    done    = 1'b1;
    waited  = 0;
    while (ack_seen && rst_csr_n && waited < ACK_LIMIT) begin
      @(posedge clk_csr);
      waited++;
    end
    if (ack_seen && rst_csr_n)
      tme_tb.fail($sformatf("csr_ack still high %0d cycles after csr_req fell", ACK_LIMIT));
    transfer_cycles = int'(cycle - request_cycle);
    transfers++;
  endtask

  // The simulator copies a task into every caller, so transfers are queued
  // for one server process and their code is built once.
  initial begin
    logic [CSR_DATA_W-1:0] data;
    bit                    done;
    issued    = 0;
    completed = 0;
    forever begin
      wait (issued > completed);
      perform(commands[0].write, commands[0].address, commands[0].data, data, done);
      result_data[completed] = data;
      result_done[completed] = done;
      void'(commands.pop_front());
      completed++;
    end
  end

  task automatic access(input bit write, input logic [CSR_ADDR_W-1:0] address,
                        input logic [CSR_DATA_W-1:0] data,
                        output logic [CSR_DATA_W-1:0] rdata, output bit done);
    command_t command;
    int       ticket;
    command.write   = write;
    command.address = address;
    command.data    = data;
    ticket          = issued;
    commands.push_back(command);
    issued++;

    // Waiting on the counter alone lets every inlined copy share one
    // trigger. A wait on an expression with the ticket would give each copy
    // a trigger of its own, evaluated at every step.
    while (completed <= ticket)
      @(completed);

    rdata = result_data[ticket];
    done  = result_done[ticket];
    result_data.delete(ticket);
    result_done.delete(ticket);
  endtask

  task automatic read(input logic [CSR_ADDR_W-1:0] address, output logic [CSR_DATA_W-1:0] data);
    bit done;
    access(1'b0, address, '0, data, done);
    if (!done)
      tme_tb.fail($sformatf("read of %04h abandoned", address));
  endtask

  task automatic write(input logic [CSR_ADDR_W-1:0] address, input logic [CSR_DATA_W-1:0] data);
    logic [CSR_DATA_W-1:0] ignored;
    bit                    done;
    access(1'b1, address, data, ignored, done);
    if (!done)
      tme_tb.fail($sformatf("write of %04h abandoned", address));
  endtask

  task automatic expect_read(input logic [CSR_ADDR_W-1:0] address,
                             input logic [CSR_DATA_W-1:0] value, input string what,
                             input logic [CSR_DATA_W-1:0] mask = '1);
    logic [CSR_DATA_W-1:0] data;
    read(address, data);
    if (((data ^ value) & mask) != '0)
      tme_tb.fail($sformatf("%s: register %04h reads %08h, expected %08h (mask %08h)",
                            what, address, data, value, mask));
  endtask

endmodule
