module adp_link_framer
  import adp_link_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        step,
  input  logic        load,
  input  framer_t     load_value,
  input  logic        word_valid,
  input  logic [63:0] link_word,
  input  logic        load_cut,
  input  logic        load_cut_sync,
  input  logic        load_cut_junk,
  input  logic        close_last,
  input  logic        stop_ready,
  output framer_t     registers
);

  frame_t      state;
  logic [63:0] word, chunks;
  logic [1:0]  slot;
  logic        word_pending, word_cut, cut_sync, cut_junk;
  logic [15:0] header_check;
  logic [31:0] crc;
  logic [10:0] remaining;
  logic        is_sync, is_idle;
  logic        last_loaded, stop_sent;
  logic        event_valid;
  logic [2:0]  event_kind;
  logic [63:0] event_data;
  logic        take, header_good;

  // in the order of framer_t
  assign registers = {state, word, slot, word_pending, word_cut, cut_sync, cut_junk, header_check, crc, remaining,
                      is_sync, is_idle, last_loaded, stop_sent, event_valid, event_kind, event_data};
  assign take = word_valid && !last_loaded;
  assign header_good = header_check == word[15:0] && word[31:26] == '0;

  // the word's kind is registered while its chunks are checked, and is only used in slot 3. a held
  // replay keeps it up to date, which gives the value it would take at its next step.
  // chunks is a copy of the word that shifts, so the checks take their chunk without a multiplexer.
  always_ff @(posedge clk)
    if (load) begin
      is_sync <= load_value.is_sync;
      is_idle <= load_value.is_idle;
    end else begin
      is_sync <= word == SYNC_WORD;
      is_idle <= word == IDLE_WORD;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= OUTSIDE;
      word <= '0;
      chunks <= '0;
      slot <= '0;
      word_pending <= 1'b0;
      word_cut <= 1'b0;
      cut_sync <= 1'b0;
      cut_junk <= 1'b0;
      header_check <= '0;
      crc <= '0;
      remaining <= '0;
      last_loaded <= 1'b0;
      stop_sent <= 1'b0;
      event_valid <= 1'b0;
      event_kind <= '0;
      event_data <= '0;
    end else if (load) begin
      {state, word, slot, word_pending, word_cut, cut_sync, cut_junk, header_check, crc,
       remaining, last_loaded, stop_sent, event_valid, event_kind, event_data} <=
        {load_value.state, load_value.word, load_value.slot, load_value.word_pending, load_value.word_cut,
         load_value.cut_sync, load_value.cut_junk, load_value.header_check, load_value.crc,
         load_value.remaining, load_value.last_loaded, load_value.stop_sent, load_value.event_valid,
         load_value.event_kind, load_value.event_data};
      chunks <= load_value.word << {load_value.slot, 4'd0};
    end else if (step) begin
      event_valid <= 1'b0;
      slot <= slot + 1'b1;
      chunks <= {chunks[47:0], 16'h0};

      if (word_pending && slot != 2'd3)
        header_check <= crc16_step(slot == 2'd0 ? 16'hFFFF : header_check, chunks[63:48]);

      // a sync word's chunks pass through the crc too, which its reset in slot 3 overrides
      if (word_pending && (state == HEADER || state == PAYLOAD))
        crc <= crc32_step(crc, chunks[63:48]);

      if (word_pending && slot == 2'd3) begin
        word_pending <= 1'b0;
        event_data <= word;

        // a cut word has only its first bits, so it can start a frame or a junk run and nothing else
        if (word_cut) begin
          if (cut_sync && (state == OUTSIDE || state == JUNK_RUN)) begin
            state <= HEADER;
            event_valid <= 1'b1;
            event_kind <= KIND_SYNC;
          end else if (cut_junk && state == OUTSIDE) begin
            state <= JUNK_RUN;
            event_valid <= 1'b1;
            event_kind <= KIND_JUNK;
          end
        end else if (is_sync) begin
          state <= HEADER;
          crc <= 32'hFFFF_FFFF;
          event_valid <= 1'b1;
          event_kind <= KIND_SYNC;
        end else begin
          case (state)
            OUTSIDE:
              if (!is_idle) begin
                state <= JUNK_RUN;
                event_valid <= 1'b1;
                event_kind <= KIND_JUNK;
              end
            JUNK_RUN, DISCARD:
              if (is_idle) state <= OUTSIDE;
            HEADER: begin
              event_valid <= 1'b1;
              if (header_good) begin
                state <= PAYLOAD;
                remaining <= payload_words(word[25:24]);
                event_kind <= KIND_HDR_OK;
              end else begin
                state <= DISCARD;
                event_kind <= KIND_HDR_BAD;
              end
            end
            PAYLOAD: begin
              event_valid <= 1'b1;
              event_kind <= KIND_DATA;
              remaining <= remaining - 1'b1;
              if (remaining == 11'd1) state <= CHECK;
            end
            default: begin
              state <= OUTSIDE;
              event_valid <= 1'b1;
              event_kind <= KIND_EOF;
              event_data <= {63'd0, word[63:32] == crc};
            end
          endcase
        end
      end

      // once closed, the last word's decision is followed by one STOP word
      if (last_loaded && !word_pending && !stop_sent && stop_ready) begin
        stop_sent <= 1'b1;
        event_valid <= 1'b1;
        event_kind <= KIND_STOP;
        event_data <= '0;
      end

      if (close_last) last_loaded <= 1'b1;

      if (take) begin
        word <= link_word;
        chunks <= link_word;
        slot <= '0;
        word_pending <= 1'b1;
        word_cut <= load_cut;
        cut_sync <= load_cut_sync;
        cut_junk <= load_cut_junk;
      end
    end

endmodule
