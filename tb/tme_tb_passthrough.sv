// ============================================================================
// tme_tb_passthrough.sv
// Receive data driver and two-station delay checker
// ============================================================================

module tme_tb_passthrough
  import tme_pkg::*;
  import tme_ref_pkg::*;
(
  input  logic             clk_pass,
  input  logic             rst_pass_n,
  output logic [RXD_W-1:0] rxd_in,
  input  logic [RXD_W-1:0] rxd_out
);

  localparam real DRIVE_SKEW = 0.1;
  localparam int  ZERO_AFTER = 4;
  localparam int  ZERO_UNTIL = 2;
  localparam int  SETTLE     = 8;

  typedef enum int {PATTERN_RANDOM, PATTERN_WALK, PATTERN_ALTERNATE, PATTERN_HOLD} pattern_t;

  tme_random        random;
  longint           seed;
  pattern_t         pattern;
  longint           cycle;
  bit               armed;
  int               reset_low;
  int               since_rise;
  int               walk;
  logic [RXD_W-1:0] out_seen;
  logic [RXD_W-1:0] previous;
  logic [RXD_W-1:0] before_previous;
  longint           checked;
  int               mismatches;

  initial begin
    rxd_in          = '0;
    seed            = 1;
    void'($value$plusargs("seed=%d", seed));
    random          = new(64'(seed) ^ 64'h5058_4400_0000_0000);
    pattern         = PATTERN_RANDOM;
    cycle           = 0;
    armed           = 1'b0;
    reset_low       = 0;
    since_rise      = -1;
    walk            = 0;
    previous        = '0;
    before_previous = '0;
    checked         = 0;
    mismatches      = 0;

    forever begin
      @(negedge clk_pass);
      out_seen = rxd_out;
      @(posedge clk_pass);
      cycle = cycle + 1;
      check();
      before_previous = previous;
      previous        = rxd_in;
      #(DRIVE_SKEW);
      drive();
    end
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  function automatic void report(string text);
    mismatches++;
    if (mismatches <= 4)
      tme_tb.fail(text);
  endfunction

  // The value seen in this cycle was driven two cycles earlier. Near a
  // reset either that value or zero is allowed, and zero is required from
  // the fourth cycle of the reset to the cycle after its release.
  function automatic void check();
    bit delayed;
    bit zero;
    delayed = (out_seen == before_previous);
    zero    = (out_seen == '0);

    if (!rst_pass_n) begin
      if (reset_low < 1_000_000)
        reset_low++;
      if (reset_low >= ZERO_AFTER) begin
        armed      = 1'b1;
        since_rise = -1;
        if (!zero)
          report("rxd_out not zero during rst_pass_n");
      end else if (armed && !(delayed || zero)) begin
        report("rxd_out neither delayed input nor zero as rst_pass_n falls");
      end
      return;
    end

    if (reset_low > 0) begin
      since_rise = (reset_low >= ZERO_AFTER) ? 0 : ZERO_UNTIL;
      reset_low  = 0;
    end
    if (!armed)
      return;
    if (since_rise >= 0 && since_rise < SETTLE)
      since_rise++;

    checked++;
    if (since_rise >= 0 && since_rise <= ZERO_UNTIL) begin
      if (!zero)
        report("rxd_out not zero in the cycle after rst_pass_n rose");
    end else if (since_rise >= 0 && since_rise < SETTLE) begin
      if (!(delayed || zero))
        report("rxd_out neither delayed input nor zero after rst_pass_n rose");
    end else if (!delayed) begin
      report($sformatf("rxd_out differs from rxd_in two cycles earlier (first bit %0d)",
                       first_difference(out_seen, before_previous)));
    end
  endfunction

  function automatic int first_difference(logic [RXD_W-1:0] a, logic [RXD_W-1:0] b);
    for (int i = 0; i < RXD_W; i++)
      if (a[i] != b[i])
        return i;
    return -1;
  endfunction

  // ==========================================================================
  // Drive
  // ==========================================================================

  function automatic void select(string name);
    case (name)
      "walk":      pattern = PATTERN_WALK;
      "alternate": pattern = PATTERN_ALTERNATE;
      "hold":      pattern = PATTERN_HOLD;
      default:     pattern = PATTERN_RANDOM;
    endcase
  endfunction

  function automatic void drive();
    case (pattern)
      PATTERN_RANDOM: begin
        for (int w = 0; w < RXD_W / 32; w++)
          rxd_in[w * 32 +: 32] = random.word();
      end
      PATTERN_WALK: begin
        rxd_in       = '0;
        rxd_in[walk] = 1'b1;
        walk         = (walk + 1) % RXD_W;
      end
      PATTERN_ALTERNATE: begin
        rxd_in = (rxd_in == {(RXD_W / 2){2'b01}}) ? {(RXD_W / 2){2'b10}} : {(RXD_W / 2){2'b01}};
      end
      default: ;
    endcase
  endfunction

endmodule
