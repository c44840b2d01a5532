// ============================================================================
// tme_entry_regs.sv
// Control, status, counter and hash key registers
// ============================================================================

module tme_entry_regs
  import tme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  // register bus
  input  logic                        reg_req,
  input  logic                        reg_we,
  input  logic [CSR_ADDR_W-1:2]       reg_addr,
  input  logic [CSR_DATA_W-1:0]       reg_wdata,
  output logic                        reg_ack,
  output logic [CSR_DATA_W-1:0]       reg_rdata,

  // hash keys and control
  output logic [BUCKET_W-1:0][31:0]   src_key,
  output logic [BUCKET_W-1:0][31:0]   tag_key,
  output logic [BUCKET_W-1:0][15:0]   ctx_key,
  output logic                        enable,

  // status
  input  logic                        empty,
  input  logic                        init_busy,
  input  logic                        ring_full,
  input  logic [PTR_W-1:0]            occupancy,

  // counted events
  input  logic                        hdr_accepted,
  input  logic                        post_accepted,
  input  logic                        match_event,
  input  logic                        no_match_event,
  input  logic                        alias_event
);

  localparam int WORD_W   = CSR_ADDR_W - 2;
  localparam int COUNTERS = 5;
  localparam int KEY_SRC  = 0;
  localparam int KEY_TAG  = 1;
  localparam int KEY_CTX  = 2;

  localparam logic [WORD_W-1:0] WORD_ID         = REG_ID[CSR_ADDR_W-1:2];
  localparam logic [WORD_W-1:0] WORD_CTRL       = REG_CTRL[CSR_ADDR_W-1:2];
  localparam logic [WORD_W-1:0] WORD_STATUS     = REG_STATUS[CSR_ADDR_W-1:2];
  localparam logic [WORD_W-1:0] WORD_OCCUPANCY  = REG_OCCUPANCY[CSR_ADDR_W-1:2];
  localparam logic [WORD_W-1:0] WORD_HEADERS    = REG_HEADERS[CSR_ADDR_W-1:2];
  localparam logic [WORD_W-1:0] WORD_POSTS      = REG_POSTS[CSR_ADDR_W-1:2];
  localparam logic [WORD_W-1:0] WORD_MATCHES    = REG_MATCHES[CSR_ADDR_W-1:2];
  localparam logic [WORD_W-1:0] WORD_NO_MATCHES = REG_NO_MATCHES[CSR_ADDR_W-1:2];
  localparam logic [WORD_W-1:0] WORD_REISSUES   = REG_REISSUES[CSR_ADDR_W-1:2];
  localparam logic [WORD_W-1:0] WORD_CAPACITY   = REG_CAPACITY[CSR_ADDR_W-1:2];

  // ---------------------------------------------------------------- bus capture
  logic                   request;
  logic                   write;
  logic [WORD_W-1:0]      word;
  logic [CSR_DATA_W-1:0]  write_data;
  logic                   empty_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      empty_q <= 1'b0;
    end else begin
      request <= reg_req;
      empty_q <= empty;
    end
  end

  always_ff @(posedge clk) begin
    write      <= reg_we;
    word       <= reg_addr;
    write_data <= reg_wdata;
  end

  // ---------------------------------------------------------------- decode
  logic       write_strobe;
  logic       key_word;
  logic [1:0] key_field;
  logic [2:0] key_bit;
  logic       key_allowed;
  logic       key_write;

  assign write_strobe = request && write;
  assign key_word     = word >= REG_SRC_KEY[CSR_ADDR_W-1:2] && word < REG_CTX_KEY[CSR_ADDR_W-1:2] + WORD_W'(BUCKET_W);
  assign key_field    = 2'((word - REG_SRC_KEY[CSR_ADDR_W-1:2]) >> 3);
  assign key_bit      = word[2:0];
  assign key_allowed  = !enable && empty_q;
  assign key_write    = write_strobe && key_word && key_allowed;

  // ---------------------------------------------------------------- control and status
  logic key_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable      <= 1'b1;
      key_refused <= 1'b0;
    end else begin
      if (write_strobe && word == WORD_CTRL) begin
        enable <= write_data[0];
      end
      if (write_strobe && key_word && !key_allowed) begin
        key_refused <= 1'b1;
      end else if (write_strobe && word == WORD_STATUS && write_data[2]) begin
        key_refused <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- hash keys
  for (genvar b = 0; b < BUCKET_W; b++) begin : g_key
    logic src_clk;
    logic tag_clk;
    logic ctx_clk;

    tme_clock_gate u_src_gate (
      .clk         (clk),
      .enable      ((key_write && key_field == 2'(KEY_SRC) && key_bit == 3'(b)) || rst),
      .test_enable (test_enable),
      .gated_clk   (src_clk)
    );

    tme_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      ((key_write && key_field == 2'(KEY_TAG) && key_bit == 3'(b)) || rst),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    tme_clock_gate u_ctx_gate (
      .clk         (clk),
      .enable      ((key_write && key_field == 2'(KEY_CTX) && key_bit == 3'(b)) || rst),
      .test_enable (test_enable),
      .gated_clk   (ctx_clk)
    );

    // Bits [7:0] of every key word read zero: the hash takes the field's
    // low byte unchanged (Specification, section 2.4).
    logic [31:BUCKET_W] src_word;
    logic [31:BUCKET_W] tag_word;
    logic [15:BUCKET_W] ctx_word;

    // Default keys make each bucket the XOR of the field's bytes.
    localparam logic [31:0] SRC_RESET = 32'h0101_0100 << b;
    localparam logic [31:0] TAG_RESET = 32'h0101_0100 << b;
    localparam logic [15:0] CTX_RESET = 16'h0100 << b;

    always_ff @(posedge src_clk) begin
      if (rst) begin
        src_word <= SRC_RESET[31:BUCKET_W];
      end else begin
        src_word <= write_data[31:BUCKET_W];
      end
    end

    always_ff @(posedge tag_clk) begin
      if (rst) begin
        tag_word <= TAG_RESET[31:BUCKET_W];
      end else begin
        tag_word <= write_data[31:BUCKET_W];
      end
    end

    always_ff @(posedge ctx_clk) begin
      if (rst) begin
        ctx_word <= CTX_RESET[15:BUCKET_W];
      end else begin
        ctx_word <= write_data[15:BUCKET_W];
      end
    end

    assign src_key[b] = {src_word, BUCKET_W'(0)};
    assign tag_key[b] = {tag_word, BUCKET_W'(0)};
    assign ctx_key[b] = {ctx_word, BUCKET_W'(0)};
  end

  // ---------------------------------------------------------------- counters
  logic [COUNTERS-1:0]         count_event;
  logic [CSR_DATA_W-1:0]       counter [COUNTERS];

  assign count_event = {alias_event, no_match_event, match_event, post_accepted, hdr_accepted};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic counter_clk;

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[c] || rst),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    logic [CSR_DATA_W-1:0] count;

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + CSR_DATA_W'(1);
      end
    end

    assign counter[c] = count;
  end

  // ---------------------------------------------------------------- read
  logic [CSR_DATA_W-1:0] read_data;

  always_comb begin
    read_data = '0;
    if (key_word) begin
      case (key_field)
        2'(KEY_SRC): read_data = src_key[key_bit];
        2'(KEY_TAG): read_data = tag_key[key_bit];
        default:     read_data = CSR_DATA_W'(ctx_key[key_bit]);
      endcase
    end else begin
      case (word)
        WORD_ID:         read_data = ENGINE_ID;
        WORD_CTRL:       read_data = CSR_DATA_W'(enable);
        WORD_STATUS:     read_data = CSR_DATA_W'({ring_full, key_refused, init_busy, empty_q});
        WORD_OCCUPANCY:  read_data = CSR_DATA_W'(occupancy);
        WORD_HEADERS:    read_data = counter[0];
        WORD_POSTS:      read_data = counter[1];
        WORD_MATCHES:    read_data = counter[2];
        WORD_NO_MATCHES: read_data = counter[3];
        WORD_REISSUES:   read_data = counter[4];
        WORD_CAPACITY:   read_data = CSR_DATA_W'(CAPACITY);
        default:         read_data = '0;
      endcase
    end
  end

  logic read_clk;

  tme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (request || rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request;
    end
  end

  always_ff @(posedge read_clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

endmodule
