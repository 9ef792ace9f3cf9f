module adp_result_buffer #(
  parameter int DEPTH = 3072
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [1:0]  write_kind,
  input  logic [63:0] write_data,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [1:0]  tx_kind,
  output logic [63:0] tx_data
);
  localparam int BANK = 512;
  localparam int BANKS = DEPTH / BANK;
  localparam int AW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);
  localparam logic [1:0] KIND_LAST = 2'd2;

  logic [AW-1:0] write_address;
  logic [AW-1:0] read_address;
  logic [CW-1:0] used;
  logic [CW-1:0] open_words;
  logic [CW-1:0] committed;
  logic          write;
  logic          stage_valid;
  logic [1:0]    stage_kind;
  logic [63:0]   stage_data;
  logic          issue;
  logic          reading;
  logic          in_flight;
  logic [65:0]   read_word;
  logic          pop;
  logic [1:0]    held;
  logic [1:0]    head_kind, tail_kind;
  logic [63:0]   head_data, tail_data;
  logic          local_reset;

  adp_reset_copy reset_copy (.clk, .rst_in(rst), .rst(local_reset));

  assign write_ready = (used != CW'(DEPTH));
  assign write = write_valid && write_ready;
  assign pop = tx_valid && tx_ready;

  // accepted words are registered before the ram, because the ramp table
  // output has no register of its own; space is taken at acceptance
  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= write;
  end

  always_ff @(posedge clk) begin
    if (write) begin
      stage_kind <= write_kind;
      stage_data <= write_data;
    end
  end

  // keep at most two words held or in flight, so the ram needs no stall;
  // the bank registers are there for timing and lower the read rate to two
  // words in three cycles, still well above the link's one in four
  assign issue = (committed != '0)
                 && ({1'b0, held} + {2'b0, reading} + {2'b0, in_flight} - {2'b0, pop} < 3'd2);

  // ring storage in banks of 512 words; a bank that is not addressed
  // clears its output, so the read mux is a plain or after a register
  // placed beside each bank
  logic [65:0] merged [BANKS+1];

  assign merged[0] = '0;

  for (genvar b = 0; b < BANKS; b++) begin : banks
    // a committed word is never written in the cycle it is read, so yosys
    // may drop its read-during-write bypass
    (* no_rw_check *) logic [65:0] storage [BANK];
    logic [65:0] word;
    logic [65:0] word_held;

    always_ff @(posedge clk) begin
      if (stage_valid && write_address[AW-1:9] == (AW-9)'(b))
        storage[write_address[8:0]] <= {stage_kind, stage_data};
      if (read_address[AW-1:9] != (AW-9)'(b))
        word <= '0;
      else
        word <= storage[read_address[8:0]];
      word_held <= word;
    end

    assign merged[b+1] = merged[b] | word_held;
  end

  assign read_word = merged[BANKS];

  // ring pointers and word counts
  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      write_address <= '0;
      read_address <= '0;
      used <= '0;
      open_words <= '0;
      committed <= '0;
    end else begin
      if (stage_valid)
        write_address <= (write_address == AW'(DEPTH - 1)) ? '0 : write_address + 1'b1;
      if (issue)
        read_address <= (read_address == AW'(DEPTH - 1)) ? '0 : read_address + 1'b1;

      used <= used + CW'(write) - CW'(issue);

      // a result becomes readable only once its last word is stored
      if (stage_valid && stage_kind == KIND_LAST) begin
        open_words <= '0;
        committed <= committed + open_words + 1'b1 - CW'(issue);
      end else begin
        if (stage_valid)
          open_words <= open_words + 1'b1;
        committed <= committed - CW'(issue);
      end
    end
  end

  // output queue
  logic [1:0] remaining;

  assign remaining = held - 2'(pop);

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      reading <= 1'b0;
      in_flight <= 1'b0;
      held <= '0;
      head_kind <= '0;
      tail_kind <= '0;
    end else begin
      reading <= issue;
      in_flight <= reading;
      held <= remaining + 2'(in_flight);
      if (pop && held == 2'd2)
        head_kind <= tail_kind;
      if (in_flight) begin
        if (remaining == 2'd0)
          head_kind <= read_word[65:64];
        else
          tail_kind <= read_word[65:64];
      end
    end
  end

  // the word kinds keep their reset, the words follow them without one
  always_ff @(posedge clk) begin
    if (pop && held == 2'd2)
      head_data <= tail_data;
    if (in_flight) begin
      if (remaining == 2'd0)
        head_data <= read_word[63:0];
      else
        tail_data <= read_word[63:0];
    end
  end

  assign tx_valid = (held != '0);
  assign tx_kind = head_kind;
  assign tx_data = head_data;
endmodule
