module adp_link_rx (
  input  logic        rx_clk_p,
  input  logic [3:0]  rx_lane_p,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rx_reset_request,
  output logic        rx_valid,
  output logic [2:0]  rx_kind,
  output logic [63:0] rx_data,
  output logic        rx_alive,
  output logic        rx_aligned,
  output logic        rx_in_reset
);

  localparam logic [15:0] IDLE_LANE = 16'h3C5A;
  localparam logic [63:0] IDLE_WORD = 64'h3C5A_3C5A_3C5A_3C5A;
  localparam logic [63:0] SYNC_WORD = 64'h8000_8000_8000_8000;

  localparam logic [2:0] KIND_SYNC = 3'd1;
  localparam logic [2:0] KIND_HDR_OK = 3'd2;
  localparam logic [2:0] KIND_HDR_BAD = 3'd3;
  localparam logic [2:0] KIND_DATA = 3'd4;
  localparam logic [2:0] KIND_EOF = 3'd5;
  localparam logic [2:0] KIND_JUNK = 3'd6;
  localparam logic [2:0] KIND_STOP = 3'd7;

  localparam int ALIGN_WORDS = 8;
  localparam int QUIET_CYCLES = 64;
  localparam int FIFO_LOG2 = 9;

  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [15:0] data);
    for (int i = 15; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [15:0] data);
    for (int i = 15; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[i]) ? 32'h04C1_1DB7 : 32'h0000_0000);
    return crc;
  endfunction

  // payload words for the four size codes
  function automatic logic [10:0] payload_words(logic [1:0] size_code);
    case (size_code)
      2'd0: return 11'd768;
      2'd1: return 11'd1536;
      2'd2: return 11'd832;
      default: return 11'd1664;
    endcase
  endfunction

  // forwarded clock, edge clock and divided clock
  logic rx_eclk, rx_clk;
  logic eclk_stop, divider_reset;

  ECLKSYNCB rx_eclk_sync (
    .ECLKI(rx_clk_p),
    .STOP(eclk_stop),
    .ECLKO(rx_eclk)
  );

  CLKDIVF #(.DIV("2.0")) rx_divider (
    .CLKI(rx_eclk),
    .RST(divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX(rx_clk)
  );

  // gearing, q0 is the earliest bit
  logic [3:0] lane_delayed;
  logic [3:0] lane_bits [4];

  // the tap count of the ECLK_CENTERED preset is given directly, because the open flow
  // exports the default DEL_VALUE of 0 with the cell and that overrides the preset
  localparam int CENTERED_TAPS = 11;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CENTERED_TAPS)) lane_delay (
      .A(rx_lane_p[lane]),
      .Z(lane_delayed[lane])
    );

    IDDRX2F lane_gearing (
      .D(lane_delayed[lane]),
      .SCLK(rx_clk),
      .ECLK(rx_eclk),
      .RST(divider_reset),
      .ALIGNWD(1'b0),
      .Q3(lane_bits[lane][0]),
      .Q2(lane_bits[lane][1]),
      .Q1(lane_bits[lane][2]),
      .Q0(lane_bits[lane][3])
    );
  end

  // clock activity, bit 2 of a gray count with no reset at all so that it runs through the ingress reset
  /* verilator lint_off PROCASSINIT */
  logic [3:0] activity_count = '0;
  logic       activity = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) begin
    activity_count <= activity_count + 1'b1;
    activity <= activity_count[3] ^ activity_count[2];
  end

  // ingress reset
  // ingress_hold is also sampled in core_clk for the status output
  // verilator lint_off SYNCASYNCNET
  logic ingress_hold;
  // verilator lint_on SYNCASYNCNET
  logic rx_rst;

  adp_reset_sync ingress_reset_sync (.clk(rx_clk), .rst_in(ingress_hold), .rst(rx_rst));

  // bit and lane alignment
  logic [23:0] history [4];
  logic [1:0]  cycle;
  logic [3:0]  lane_match [4];
  logic [3:0]  lane_offset [4];
  logic [3:0]  lane_count [4];
  logic [3:0]  lane_done;
  logic [3:0]  lane_time [4];
  logic [3:0]  lane_skew [4];
  logic        skew_ok;
  logic        lanes_done, skew_good;
  logic [4:0]  extract_next [4];
  logic [1:0]  word_cycle_next;
  logic        aligned;
  logic [1:0]  word_cycle;
  logic [4:0]  extract [4];
  logic        word_valid;
  logic [63:0] link_word;

  always_ff @(posedge rx_clk)
    for (int lane = 0; lane < 4; lane++) history[lane] <= {history[lane][19:0], lane_bits[lane]};

  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 4; k++) lane_match[lane][k] = history[lane][k +: 16] == IDLE_LANE;
      lane_done[lane] = lane_count[lane] == 4'(ALIGN_WORDS);
      lane_time[lane] = {lane_offset[lane][3:2], 2'b00} - {2'b00, lane_offset[lane][1:0]};
    end

  // a lane may lag or lead lane 0 by one bit, any larger spread restarts the search
  always_comb begin
    skew_ok = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_skew[lane] = lane_time[lane] - lane_time[0];
      if (lane_skew[lane] != 4'd0 && lane_skew[lane] != 4'd1 && lane_skew[lane] != 4'd15) skew_ok = 1'b0;
    end
  end

  // the alignment decision is taken from registered copies, a cycle late. offsets no longer
  // change once a lane counts, and a decision repeated in that cycle changes nothing.
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      lanes_done <= 1'b0;
      skew_good <= 1'b0;
    end else begin
      lanes_done <= &lane_done;
      skew_good <= skew_ok;
    end

  always_ff @(posedge rx_clk) begin
    word_cycle_next <= lane_offset[0][3:2] + 1'b1;
    for (int lane = 0; lane < 4; lane++)
      extract_next[lane] <= 5'(4'({2'b00, lane_offset[0][1:0]} + 4'd4 - lane_skew[lane]));
  end

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      cycle <= '0;
      aligned <= 1'b0;
      word_cycle <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_offset[lane] <= '0;
        lane_count[lane] <= '0;
        extract[lane] <= '0;
      end
    end else begin
      cycle <= cycle + 1'b1;
      if (!aligned) begin
        if (lanes_done) begin
          if (skew_good) begin
            aligned <= 1'b1;
            word_cycle <= word_cycle_next;
            extract <= extract_next;
          end else begin
            for (int lane = 0; lane < 4; lane++) lane_count[lane] <= '0;
          end
        end else begin
          for (int lane = 0; lane < 4; lane++)
            if (lane_count[lane] == '0) begin
              for (int k = 3; k >= 0; k--)
                if (lane_match[lane][k]) begin
                  lane_offset[lane] <= {cycle, 2'(k)};
                  lane_count[lane] <= 4'd1;
                end
            end else if (!lane_done[lane] && cycle == lane_offset[lane][3:2]) begin
              if (lane_match[lane][lane_offset[lane][1:0]]) lane_count[lane] <= lane_count[lane] + 1'b1;
              else lane_count[lane] <= '0;
            end
        end
      end
    end

  always_comb begin
    word_valid = aligned && cycle == word_cycle;
    for (int lane = 0; lane < 4; lane++) link_word[16 * lane +: 16] = history[lane][extract[lane] +: 16];
  end

  // framing, each word is checked over the four cycles after it arrives
  typedef enum logic [2:0] {
    OUTSIDE, JUNK_RUN, HEADER, PAYLOAD, CHECK, DISCARD
  } frame_t;

  frame_t      state;
  logic [63:0] word;
  logic [1:0]  slot;
  logic        word_pending;
  logic [15:0] header_check;
  logic [31:0] crc;
  logic [10:0] remaining;
  logic [63:0] chunks;
  logic        is_sync, is_idle, header_good;
  logic        event_valid;
  logic [2:0]  event_kind;
  logic [63:0] event_data;

  assign header_good = header_check == word[15:0] && word[31:26] == '0;

  // the word's kind is registered while its chunks are checked, and is only used in slot 3.
  // chunks is a copy of the word that shifts, so the checks take their chunk without a multiplexer.
  always_ff @(posedge rx_clk) begin
    is_sync <= word == SYNC_WORD;
    is_idle <= word == IDLE_WORD;
  end

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      state <= OUTSIDE;
      word <= '0;
      chunks <= '0;
      slot <= '0;
      word_pending <= 1'b0;
      header_check <= '0;
      crc <= '0;
      remaining <= '0;
      event_valid <= 1'b0;
      event_kind <= '0;
      event_data <= '0;
    end else begin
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
        if (is_sync) begin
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

      if (word_valid) begin
        word <= link_word;
        chunks <= link_word;
        slot <= '0;
        word_pending <= 1'b1;
      end
    end

  // elastic fifo
  logic        fifo_valid, fifo_flushing;
  logic [66:0] fifo_data;

  /* verilator lint_off PINCONNECTEMPTY */
  adp_afifo #(.WIDTH(67), .DEPTH_LOG2(FIFO_LOG2)) elastic (
    .wr_clk(rx_clk),
    .wr_rst(rx_rst),
    .wr_valid(event_valid),
    .wr_ready(),
    .wr_data({event_kind, event_data}),
    .rd_clk(core_clk),
    .rd_rst(core_rst),
    .rd_valid(fifo_valid),
    .rd_ready(1'b1),
    .rd_data(fifo_data),
    .wr_flushing(),
    .rd_flushing(fifo_flushing)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // clock watch
  logic       activity_seen, activity_last;
  logic       activity_change;
  logic [6:0] quiet;
  logic       alive;

  adp_sync activity_sync (.clk(core_clk), .d(activity), .q(activity_seen));

  assign activity_change = activity_seen != activity_last;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      activity_last <= 1'b0;
      quiet <= 7'(QUIET_CYCLES);
    end else begin
      activity_last <= activity_seen;
      if (activity_change) quiet <= '0;
      else if (quiet != 7'(QUIET_CYCLES)) quiet <= quiet + 1'b1;
    end

  assign alive = quiet != 7'(QUIET_CYCLES);

  // ingress reset sequence
  typedef enum logic [2:0] {
    WAIT_CLOCK, RESYNC, WAIT_RUN, RUN, DRAIN, FLUSH
  } ingress_t;

  ingress_t   ingress;
  logic [3:0] step;
  logic       stop_word;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      ingress <= WAIT_CLOCK;
      ingress_hold <= 1'b1;
      eclk_stop <= 1'b0;
      divider_reset <= 1'b0;
      step <= '0;
      stop_word <= 1'b0;
    end else begin
      stop_word <= 1'b0;
      case (ingress)
        WAIT_CLOCK: begin
          step <= '0;
          if (activity_change && !rx_reset_request) ingress <= RESYNC;
        end
        RESYNC: begin
          step <= step + 1'b1;
          eclk_stop <= step < 4'd8;
          divider_reset <= step >= 4'd2 && step < 4'd6;
          if (step == 4'd10) ingress <= WAIT_RUN;
        end
        WAIT_RUN:
          if (activity_change) begin
            ingress <= RUN;
            ingress_hold <= 1'b0;
          end
        RUN: begin
          step <= '0;
          if (rx_reset_request) begin
            ingress <= FLUSH;
            ingress_hold <= 1'b1;
          end else if (!alive) begin
            ingress <= DRAIN;
          end
        end
        DRAIN: begin
          if (fifo_valid) step <= '0;
          else step <= step + 1'b1;
          if (rx_reset_request || step == 4'd4) begin
            ingress <= FLUSH;
            ingress_hold <= 1'b1;
          end
        end
        default:
          if (fifo_flushing) begin
            ingress <= WAIT_CLOCK;
            stop_word <= 1'b1;
          end
      endcase
    end

  // receive stream and status
  logic aligned_seen;

  adp_sync aligned_sync (.clk(core_clk), .d(aligned), .q(aligned_seen));

  // the fifo output comes straight from block ram, so it is registered once more
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) rx_valid <= 1'b0;
    else rx_valid <= fifo_valid || stop_word;

  always_ff @(posedge core_clk) begin
    rx_kind <= stop_word ? KIND_STOP : fifo_data[66:64];
    rx_data <= stop_word ? 64'd0 : fifo_data[63:0];
  end

  // the bus samples the status in bus_clk, so it must leave registers and not decode logic
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      rx_alive <= 1'b0;
      rx_aligned <= 1'b0;
      rx_in_reset <= 1'b1;
    end else begin
      rx_alive <= alive;
      rx_aligned <= aligned_seen && !ingress_hold;
      rx_in_reset <= ingress == WAIT_CLOCK || ingress == RESYNC || ingress == WAIT_RUN;
    end

endmodule
