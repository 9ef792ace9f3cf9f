module adp_link_tx
  import adp_link_pkg::*;
(
  input  logic        tx_eclk,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [1:0]  tx_kind,
  input  logic [63:0] tx_data,
  output logic        frame_sent,
  output logic        tx_clk_p,
  output logic [3:0]  tx_lane_p
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_LAST = 2'd2;
  localparam int FIFO_LOG2 = 9;
  localparam int START_WORDS = 64;

  // the forwarded clock pattern delay, a quarter of the 4.07 ns clock period at the assumed 25 ps a tap
  localparam int CLOCK_DELAY_TAPS = 41;

  // egress fifo, with its block ram output copied into a head register before any decision
  logic [65:0]        fifo_memory [1 << FIFO_LOG2];
  logic [FIFO_LOG2:0] write_address, read_address, fill;
  logic [FIFO_LOG2:0] frames_queued;
  logic               stage_valid, head_valid, pop, fetch, advance, push;
  logic [65:0]        stage;
  logic [1:0]         head_kind;
  logic [63:0]        head_data;

  // ready follows a local register of the reset, so the far core_rst net never feeds logic
  logic running;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) running <= 1'b0;
    else running <= 1'b1;

  assign tx_ready = running && fill != (FIFO_LOG2 + 1)'(1 << FIFO_LOG2);
  assign push = tx_valid && tx_ready;
  assign advance = stage_valid && (!head_valid || pop);
  assign fetch = write_address != read_address && (!stage_valid || advance);

  always_ff @(posedge core_clk)
    if (push) fifo_memory[write_address[FIFO_LOG2-1:0]] <= {tx_kind, tx_data};

  always_ff @(posedge core_clk)
    if (fetch) stage <= fifo_memory[read_address[FIFO_LOG2-1:0]];

  always_ff @(posedge core_clk)
    if (advance) {head_kind, head_data} <= stage;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      write_address <= '0;
      read_address <= '0;
      fill <= '0;
      frames_queued <= '0;
      stage_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) write_address <= write_address + 1'b1;
      if (fetch) read_address <= read_address + 1'b1;
      fill <= fill + (FIFO_LOG2 + 1)'(push) - (FIFO_LOG2 + 1)'(pop);
      frames_queued <= frames_queued + (FIFO_LOG2 + 1)'(push && tx_kind == KIND_LAST)
                                     - (FIFO_LOG2 + 1)'(pop && head_kind == KIND_LAST);
      if (fetch) stage_valid <= 1'b1;
      else if (advance) stage_valid <= 1'b0;
      if (advance) head_valid <= 1'b1;
      else if (pop) head_valid <= 1'b0;
    end

  // word slots of four core cycles
  typedef enum logic [2:0] {
    SEND_IDLE, SEND_SYNC, SEND_HEADER, SEND_DATA, SEND_CHECK
  } send_t;

  send_t       state, next_state;

  /* verilator lint_off PROCASSINIT */
  logic [1:0]  phase = '0;
  logic [63:0] word = IDLE_WORD;
  logic [63:0] chunks = IDLE_WORD;
  logic        crc_loaded = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic        boundary;
  logic [63:0] next_word;
  logic [1:0]  idle_words;
  logic        last_sent, next_last_sent;
  logic [15:0] check;
  logic [31:0] crc, crc_next;
  logic        start, start_ready;

  assign boundary = phase == 2'd3;
  assign crc_next = crc32_step(crc, chunks[63:48]);
  assign start = head_valid && head_kind == KIND_HEADER && start_ready;

  // the start condition is registered a cycle ahead of the boundary that uses it, which is exact
  // because nothing is popped except on a boundary
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) start_ready <= 1'b0;
    else start_ready <= frames_queued != '0 || (push && tx_kind == KIND_LAST) ||
                        fill >= (FIFO_LOG2 + 1)'(START_WORDS) ||
                        (push && fill == (FIFO_LOG2 + 1)'(START_WORDS - 1));

  // a stray data word outside a frame, or the rest of a frame cut short by underflow, is dropped
  always_comb begin
    next_state = state;
    next_word = IDLE_WORD;
    next_last_sent = last_sent;
    pop = 1'b0;
    case (state)
      SEND_IDLE: begin
        if (idle_words == 2'd2 && start) begin
          next_state = SEND_SYNC;
          next_word = SYNC_WORD;
        end else if (head_valid && head_kind != KIND_HEADER) begin
          pop = boundary;
        end
      end
      SEND_SYNC: begin
        next_state = SEND_HEADER;
        next_word = {head_data[63:16], check};
        next_last_sent = 1'b0;
        pop = boundary;
      end
      SEND_HEADER, SEND_DATA: begin
        if (last_sent) begin
          next_state = SEND_CHECK;
          next_word = {crc_next, 32'h0};
        end else if (head_valid && head_kind != KIND_HEADER) begin
          next_state = SEND_DATA;
          next_word = head_data;
          next_last_sent = head_kind == KIND_LAST;
          pop = boundary;
        end else begin
          next_state = SEND_IDLE;
        end
      end
      default: next_state = SEND_IDLE;
    endcase
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      state <= SEND_IDLE;
      idle_words <= '0;
      last_sent <= 1'b0;
      check <= '0;
      crc <= '0;
    end else begin
      if (state == SEND_SYNC && phase != 2'd3)
        check <= crc16_step(phase == 2'd0 ? 16'hFFFF : check, head_data[63 - 16 * phase -: 16]);

      if (state == SEND_HEADER || state == SEND_DATA) crc <= crc_next;
      else crc <= 32'hFFFF_FFFF;

      if (boundary) begin
        state <= next_state;
        last_sent <= next_last_sent;
        if (next_state != SEND_IDLE) idle_words <= '0;
        else if (idle_words != 2'd2) idle_words <= idle_words + 1'b1;
      end
    end

  // the word shifter has no reset, so the link carries idle words while the core is reset
  // chunks is a copy of the word that shifts, so the crc takes its chunk without a multiplexer
  always_ff @(posedge core_clk) begin
    phase <= phase + 1'b1;
    if (boundary) word <= next_word;
    chunks <= boundary ? next_word : {chunks[47:0], 16'h0};
  end

  // frame sent
  // the pulse comes as the crc word enters the shifter, which a core reset does not stop, so a frame
  // that leaves whole is always counted. it has no reset, so a reset asserted in its own cycle does
  // not clear it before the order unit samples it.
  always_ff @(posedge core_clk) crc_loaded <= boundary && next_state == SEND_CHECK;

  assign frame_sent = crc_loaded;

  // gearing, four bits a lane a core cycle with d0 sent first
  logic [3:0] nibble [4];

  always_ff @(posedge core_clk)
    for (int lane = 0; lane < 4; lane++)
      nibble[lane] <= word[16 * lane + 15 - 4 * phase -: 4];

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    ODDRX2F lane_gearing (
      .SCLK(core_clk),
      .ECLK(tx_eclk),
      .RST(1'b0),
      .D3(nibble[lane][0]),
      .D2(nibble[lane][1]),
      .D1(nibble[lane][2]),
      .D0(nibble[lane][3]),
      .Q(tx_lane_p[lane])
    );
  end

  // forwarded clock
  logic clock_pattern;

  ODDRX2F clock_gearing (
    .SCLK(core_clk),
    .ECLK(tx_eclk),
    .RST(1'b0),
    .D3(1'b0),
    .D2(1'b1),
    .D1(1'b0),
    .D0(1'b1),
    .Q(clock_pattern)
  );

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLOCK_DELAY_TAPS)) clock_delay (
    .A(clock_pattern),
    .Z(tx_clk_p)
  );

endmodule
