module adp_link_rx
  import adp_link_pkg::*;
(
  input  logic        rx_clk_p,
  input  logic [3:0]  rx_lane_p,
  input  logic        core_clk,
  input  logic        board_core_rst,
  input  logic        core_rst,
  input  logic        rx_reset_request,
  output logic        rx_valid,
  output logic [2:0]  rx_kind,
  output logic [63:0] rx_data,
  output logic        rx_alive,
  output logic        rx_aligned,
  output logic        rx_in_reset,
  output logic        rx_realign,
  output logic        rx_realign_merged,
  output logic [3:0]  rx_realign_lanes,
  output logic [1:0]  rx_realign_rule,
  output logic        rx_spread_rejected,
  output logic [15:0] rx_lane_offsets
);

  localparam int ALIGN_WORDS = 8;
  localparam int QUIET_CYCLES = 64;
  localparam int STILL_CYCLES = 16;
  localparam int CHECK_CYCLES = 6;
  localparam int FIFO_LOG2 = 9;
  localparam int SLIP_WORDS = 4;
  localparam int JUNK_WORDS = 2048;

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

  // clock activity, a gray count with no reset at all so that it runs through the ingress reset
  /* verilator lint_off PROCASSINIT */
  logic [3:0] activity_count = '0;
  logic [3:0] activity_gray = '0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] activity_next;

  assign activity_next = activity_count + 1'b1;

  always_ff @(posedge rx_clk) begin
    activity_count <= activity_next;
    activity_gray <= activity_next ^ (activity_next >> 1);
  end

  // ingress reset, also sampled as data by the aligned status
  // verilator lint_off SYNCASYNCNET
  logic ingress_hold;
  // verilator lint_on SYNCASYNCNET
  logic rx_rst;

  adp_reset_sync ingress_reset_sync (.clk(rx_clk), .rst_in(ingress_hold), .request(1'b0), .rst(rx_rst));

  // bit and lane alignment
  logic [23:0] history [4];
  logic [1:0]  cycle;
  logic [3:0]  lane_match [4];
  logic [3:0]  lane_offset [4];
  logic [3:0]  lane_count [4];
  logic [3:0]  lane_done;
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
    end

  // a lane may lag or lead lane 0 by one bit, any larger spread restarts the search
  always_comb begin
    skew_ok = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_skew[lane] = offset_time(lane_offset[lane]) - offset_time(lane_offset[0]);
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
            for (int lane = 0; lane < 4; lane++) extract[lane] <= extract_next[lane];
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
  // the close reaches the framer as a level. the word loaded once it is seen is the last one, and
  // an unaligned link has none.
  logic    closing, close_seen, close_last;
  logic    fifo_wr_ready;
  framer_t framer_state;

  adp_sync close_sync (.clk(rx_clk), .d(closing), .q(close_seen));

  assign close_last = close_seen && (word_valid || !aligned);

  adp_link_framer framer (
    .clk(rx_clk),
    .rst(rx_rst),
    .step(1'b1),
    .load(1'b0),
    .load_value('0),
    .word_valid,
    .link_word,
    .load_cut(1'b0),
    .load_cut_sync(1'b0),
    .load_cut_junk(1'b0),
    .close_last,
    .stop_ready(fifo_wr_ready),
    .registers(framer_state)
  );

  // loss-of-alignment watch
  // the search compares reach every offset of a lane once in four cycles. a window of four cycles that
  // found the idle lane word at another offset and not at the locked one counts as a slipped word.
  // each lane's window holds its locked cycle third, so a word moved by a bit either way stays in the
  // window of its unmoved place and a slip taken back after four words still shows four.
  logic [3:0]  match_held [4];
  logic [1:0]  cycle_held;
  logic [3:0]  window_end;
  logic        outside;
  logic [3:0]  other_seen, locked_seen;
  logic [3:0]  slipped;
  logic [2:0]  slip_count [4];
  logic [2:0]  slip_next [4];
  logic [11:0] junk_count;
  logic        junk_word, word_decided;
  logic        declared;
  logic [3:0]  declared_lanes;
  logic [1:0]  declared_rule;
  logic        spread_rejected;

  always_ff @(posedge rx_clk) begin
    for (int lane = 0; lane < 4; lane++) match_held[lane] <= lane_match[lane];
    cycle_held <= cycle;
    for (int lane = 0; lane < 4; lane++) window_end[lane] <= cycle == 2'(lane_offset[lane][3:2] + 2'd2);
    outside <= framer_state.state == OUTSIDE || framer_state.state == JUNK_RUN || framer_state.state == DISCARD;
  end

  assign word_decided = framer_state.word_pending && framer_state.slot == 2'd3 && !framer_state.word_cut;
  assign junk_word = !framer_state.is_sync && !framer_state.is_idle;

  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      slipped[lane] = other_seen[lane] && !locked_seen[lane];
      slip_next[lane] = outside && slipped[lane] ? slip_count[lane] + 1'b1 : '0;
    end

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      other_seen <= '0;
      locked_seen <= '0;
      junk_count <= '0;
      declared <= 1'b0;
      declared_lanes <= '0;
      declared_rule <= '0;
      spread_rejected <= 1'b0;
      for (int lane = 0; lane < 4; lane++) slip_count[lane] <= '0;
    end else if (!aligned) begin
      // held from a rejected search until one is accepted
      if (lanes_done) spread_rejected <= !skew_good;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (window_end[lane]) begin
          other_seen[lane] <= 1'b0;
          locked_seen[lane] <= 1'b0;
          if (!declared) slip_count[lane] <= slip_next[lane];
        end
        for (int k = 0; k < 4; k++)
          if (match_held[lane][k]) begin
            if (cycle_held == lane_offset[lane][3:2] && 2'(k) == lane_offset[lane][1:0]) locked_seen[lane] <= 1'b1;
            else other_seen[lane] <= 1'b1;
          end
      end

      if (word_decided && !declared) junk_count <= outside && junk_word ? junk_count + 1'b1 : '0;

      if (!declared) begin
        for (int lane = 0; lane < 4; lane++)
          if (window_end[lane] && slip_next[lane] == 3'(SLIP_WORDS)) begin
            declared <= 1'b1;
            declared_lanes[lane] <= 1'b1;
            declared_rule[0] <= 1'b1;
          end
        if (junk_count == 12'(JUNK_WORDS)) begin
          declared <= 1'b1;
          declared_rule[1] <= 1'b1;
        end
      end
    end

  // elastic fifo, its read side cleared by the board reset only so that a close can run through a
  // core reset
  logic        fifo_valid, fifo_flushing;
  logic        fifo_seen, fifo_stop;
  logic [66:0] fifo_data;

  /* verilator lint_off PINCONNECTEMPTY */
  adp_afifo #(.WIDTH(67), .DEPTH_LOG2(FIFO_LOG2)) elastic (
    .wr_clk(rx_clk),
    .wr_rst(rx_rst),
    .wr_valid(framer_state.event_valid),
    .wr_ready(fifo_wr_ready),
    .wr_data({framer_state.event_kind, framer_state.event_data}),
    .rd_clk(core_clk),
    .rd_rst(board_core_rst),
    .rd_valid(fifo_valid),
    .rd_ready(1'b1),
    .rd_data(fifo_data),
    .wr_flushing(),
    .rd_flushing(fifo_flushing)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the fifo output comes straight from block ram, so the sequence decides on a registered copy
  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) begin
      fifo_seen <= 1'b0;
      fifo_stop <= 1'b0;
    end else begin
      fifo_seen <= fifo_valid;
      fifo_stop <= fifo_valid && fifo_data[66:64] == KIND_STOP;
    end

  // clock watch
  // bit 2 of the count decides a stop. any change of the count shows an edge, which the copy check needs.
  logic [3:0] gray_seen, gray_last;
  logic       activity_change, gray_change;
  logic [6:0] quiet;
  logic       alive;
  logic [4:0] still;

  adp_sync #(.WIDTH(4)) gray_sync (.clk(core_clk), .d(activity_gray), .q(gray_seen));

  assign activity_change = gray_seen[2] != gray_last[2];
  assign gray_change = gray_seen != gray_last;

  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) begin
      gray_last <= '0;
      quiet <= 7'(QUIET_CYCLES);
      still <= '0;
    end else begin
      gray_last <= gray_seen;
      if (activity_change) quiet <= '0;
      else if (quiet != 7'(QUIET_CYCLES)) quiet <= quiet + 1'b1;
      if (gray_change) still <= '0;
      else if (still != 5'(STILL_CYCLES)) still <= still + 1'b1;
    end

  assign alive = quiet != 7'(QUIET_CYCLES);

  // declaration and locked offsets in core_clk
  // the lanes and rule are set on the same rx_clk edge as the declaration and are taken one cycle after
  // it is seen, so every bit has settled
  logic       declared_seen;
  logic [3:0] declared_lanes_seen;
  logic [1:0] declared_rule_seen;
  logic       other_close;
  logic       realign_start, merged_start;

  adp_sync #(.WIDTH(8)) declared_sync (
    .clk(core_clk),
    .d({spread_rejected, declared, declared_lanes, declared_rule}),
    .q({rx_spread_rejected, declared_seen, declared_lanes_seen, declared_rule_seen})
  );

  adp_sync #(.WIDTH(16)) offset_sync (
    .clk(core_clk),
    .d({lane_offset[3], lane_offset[2], lane_offset[1], lane_offset[0]}),
    .q(rx_lane_offsets)
  );

  assign other_close = rx_reset_request || core_rst || !alive;

  // ingress sequence
  typedef enum logic [3:0] {
    WAIT_CLOCK, RESYNC, WAIT_RUN, RUN, CLOSE, DRAIN, COPY, REPLAY, FLUSH
  } ingress_t;

  ingress_t   ingress;
  logic [3:0] step;
  logic [3:0] reference;
  logic       motion, copy_now, copy_load;

  // only the receive word of the replay is read, the rest is its own state
  /* verilator lint_off UNUSEDSIGNAL */
  framer_t    replay_state;
  /* verilator lint_on UNUSEDSIGNAL */

  assign motion = gray_seen != reference;
  assign copy_now = ingress == DRAIN && !fifo_stop && !motion && !fifo_seen && step == 4'd3;

  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) begin
      ingress <= WAIT_CLOCK;
      ingress_hold <= 1'b1;
      closing <= 1'b0;
      eclk_stop <= 1'b0;
      divider_reset <= 1'b0;
      step <= '0;
      reference <= '0;
    end else begin
      case (ingress)
        WAIT_CLOCK: begin
          step <= '0;
          closing <= 1'b0;
          if (activity_change && !rx_reset_request && !core_rst) ingress <= RESYNC;
        end
        RESYNC: begin
          step <= step + 1'b1;
          eclk_stop <= step < 4'd8;
          divider_reset <= step >= 4'd2 && step < 4'd6;
          if (core_rst) begin
            ingress <= WAIT_CLOCK;
            eclk_stop <= 1'b0;
            divider_reset <= 1'b0;
          end else if (step == 4'd10) begin
            ingress <= WAIT_RUN;
          end
        end
        WAIT_RUN:
          if (core_rst) begin
            ingress <= WAIT_CLOCK;
          end else if (activity_change) begin
            ingress <= RUN;
            ingress_hold <= 1'b0;
          end
        RUN: begin
          step <= '0;
          if (other_close || declared_seen) begin
            ingress <= CLOSE;
            closing <= 1'b1;
          end
        end

        // a clock that runs ends the close with its own stop word, a stopped one by the copy
        CLOSE: begin
          step <= '0;
          reference <= gray_seen;
          if (fifo_stop) begin
            ingress <= FLUSH;
            ingress_hold <= 1'b1;
          end else if (still == 5'(STILL_CYCLES)) begin
            ingress <= DRAIN;
          end
        end
        DRAIN: begin
          if (fifo_seen) step <= '0;
          else step <= step + 1'b1;
          if (fifo_stop) begin
            ingress <= FLUSH;
            ingress_hold <= 1'b1;
          end else if (motion) begin
            ingress <= CLOSE;
          end else if (copy_now) begin
            ingress <= COPY;
            step <= '0;
          end
        end

        // the copy is taken at the end of the first cycle, the check decides on the live compare in its
        // last cycle, and fifo words still pass
        COPY: begin
          step <= step + 1'b1;
          if (fifo_stop) begin
            ingress <= FLUSH;
            ingress_hold <= 1'b1;
          end else if (motion) begin
            ingress <= CLOSE;
          end else if (step == 4'(CHECK_CYCLES)) begin
            ingress <= REPLAY;
            step <= '0;
          end
        end
        REPLAY: begin
          if (step != 4'd15) step <= step + 1'b1;
          if (replay_state.event_valid && replay_state.event_kind == KIND_STOP) begin
            ingress <= FLUSH;
            ingress_hold <= 1'b1;
          end
        end
        default:
          if (fifo_flushing) ingress <= WAIT_CLOCK;
      endcase
    end

  // copy of the held rx_clk registers, taken without a synchronizer
  // it is used only if the watch count stands still for the check that follows. the load is a register
  // of its own, because it fans out to every copy flop.
  logic [23:0] copy_history [4];
  logic [4:0]  copy_extract [4];
  logic [1:0]  copy_cycle, copy_word_cycle;
  logic        copy_aligned, copy_close;

  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) copy_load <= 1'b0;
    else copy_load <= copy_now;

  always_ff @(posedge core_clk)
    if (copy_load) begin
      for (int lane = 0; lane < 4; lane++) begin
        copy_history[lane] <= history[lane];
        copy_extract[lane] <= extract[lane];
      end
      copy_cycle <= cycle;
      copy_word_cycle <= word_cycle;
      copy_aligned <= aligned;
      copy_close <= close_seen;
    end

  // the next word and the cut word, from the copied history
  // a lane holds u bits after the word in check, so the next word starts u bits back from the newest
  // and the one after it u - 16 bits back. the copy holds still through the check, so the words are
  // formed in four register stages.
  logic [2:0]  edges_to_load;
  logic [1:0]  first_load;
  logic [5:0]  unseen [4];
  logic [5:0]  unseen_held [4];
  logic [4:0]  next_start [4];
  logic [5:0]  cut_start [4];
  logic [15:0] low_bits [4], cut_bits [4], cut_mask [4];
  logic [63:0] next_word;
  logic [3:0]  lane_complete, lane_has_bits, lane_sync, lane_idle;
  logic        next_complete, cut_exists, cut_sync, cut_junk;

  always_comb begin
    edges_to_load = {1'b0, copy_cycle - copy_word_cycle - 2'd1} + 3'd1;
    for (int lane = 0; lane < 4; lane++) begin
      unseen[lane] = 6'(copy_extract[lane]) + {1'b0, edges_to_load, 2'b00};
      lane_complete[lane] = unseen[lane] >= 6'd16;
      next_start[lane] = unseen_held[lane] >= 6'd16 ? 5'(unseen_held[lane] - 6'd16) : 5'd0;
    end
  end

  // a cut word of 16 bits or more on a lane is that lane's part of the next word
  always_ff @(posedge core_clk)
    if (ingress == COPY) begin
      first_load <= 2'(3'd4 - edges_to_load);
      next_complete <= &lane_complete;
      for (int lane = 0; lane < 4; lane++) begin
        unseen_held[lane] <= unseen[lane];
        cut_start[lane] <= &lane_complete ? unseen[lane] - 6'd16 : unseen[lane];
        next_word[16 * lane +: 16] <= copy_history[lane][next_start[lane] +: 16];
        low_bits[lane] <= copy_history[lane][15:0] << (6'd16 - cut_start[lane]);
        cut_bits[lane] <= cut_start[lane] >= 6'd16 ? next_word[16 * lane +: 16] : low_bits[lane];
        cut_mask[lane] <= ~(16'hFFFF >> cut_start[lane]);
        lane_has_bits[lane] <= cut_start[lane] != '0;
        lane_sync[lane] <= ((cut_bits[lane] ^ SYNC_LANE) & cut_mask[lane]) == '0;
        lane_idle[lane] <= ((cut_bits[lane] ^ IDLE_LANE) & cut_mask[lane]) == '0;
      end
      cut_exists <= |lane_has_bits;
      cut_sync <= |lane_has_bits && &lane_sync;
      cut_junk <= |lane_has_bits && !(&lane_idle);
    end

  // replay in core_clk, one step a cycle as if rx_clk ran on without new bits
  logic replay_valid, replay_cut, replay_last;

  always_comb begin
    replay_valid = 1'b0;
    replay_cut = 1'b0;
    replay_last = 1'b0;
    if (ingress == REPLAY) begin
      if (!copy_aligned) begin
        replay_last = step == 4'd0;
      end else if (step == {2'b00, first_load}) begin
        replay_valid = next_complete || cut_exists;
        replay_cut = !next_complete;
        replay_last = copy_close || !next_complete;
      end else if (step == {2'b01, first_load} && next_complete && !copy_close) begin
        replay_valid = cut_exists;
        replay_cut = 1'b1;
        replay_last = 1'b1;
      end
    end
  end

  adp_link_framer replay (
    .clk(core_clk),
    .rst(board_core_rst),
    .step(ingress == REPLAY),
    .load(copy_load),
    .load_value(framer_state),
    .word_valid(replay_valid),
    .link_word(replay_cut ? 64'd0 : next_word),
    .load_cut(replay_cut),
    .load_cut_sync(cut_sync),
    .load_cut_junk(cut_junk),
    .close_last(replay_last),
    .stop_ready(1'b1),
    .registers(replay_state)
  );

  // receive stream and status
  // fifo words pass until a copy is accepted. once it is, the replay stands for everything after it.
  logic aligned_seen, pass_fifo, pass_replay;

  adp_sync aligned_sync (.clk(core_clk), .d(aligned), .q(aligned_seen));

  assign pass_fifo = ingress == RUN || ingress == CLOSE || ingress == DRAIN || ingress == COPY;
  assign pass_replay = ingress == REPLAY && replay_state.event_valid;

  // the fifo output comes straight from block ram, so it is registered once more
  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) rx_valid <= 1'b0;
    else rx_valid <= (fifo_valid && pass_fifo) || pass_replay;

  always_ff @(posedge core_clk) begin
    rx_kind <= ingress == REPLAY ? replay_state.event_kind : fifo_data[66:64];
    rx_data <= ingress == REPLAY ? replay_state.event_data : fifo_data[63:0];
  end

  // the bus samples the status in bus_clk, so it leaves registers, and the floorplan
  // needs each decode and its register in the same region
  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) begin
      rx_alive <= 1'b0;
      rx_aligned <= 1'b0;
      rx_in_reset <= 1'b1;
    end else begin
      rx_alive <= alive;
      rx_aligned <= aligned_seen && !ingress_hold;
      rx_in_reset <= ingress == FLUSH || ingress == WAIT_CLOCK || ingress == RESYNC || ingress == WAIT_RUN;
    end

  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) begin
      realign_start <= 1'b0;
      merged_start <= 1'b0;
      rx_realign <= 1'b0;
      rx_realign_merged <= 1'b0;
      rx_realign_lanes <= '0;
      rx_realign_rule <= '0;
    end else begin
      realign_start <= ingress == RUN && declared_seen && !other_close;
      merged_start <= ingress == RUN && declared_seen && other_close;
      rx_realign <= realign_start;
      rx_realign_merged <= merged_start;
      if (realign_start || merged_start) begin
        rx_realign_lanes <= declared_lanes_seen;
        rx_realign_rule <= declared_rule_seen;
      end
    end

`ifndef SYNTHESIS
  /* verilator lint_off BLKSEQ */
  // an accepted copy must have been taken with no rx_clk edge within one core_clk period of it
  /* verilator lint_off PROCASSINIT */
  realtime last_rx_edge = 0;
  realtime copy_time = 0;
  bit      copy_open = 0;
  bit      copy_disturbed = 0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge rx_clk) begin
    last_rx_edge = $realtime;
    if (copy_open && $realtime - copy_time < 8.2ns) copy_disturbed = 1;
  end

  always @(posedge core_clk) begin
    if (copy_load) begin
      copy_time = $realtime;
      copy_open = 1;
      copy_disturbed = copy_time - last_rx_edge < 8.2ns;
    end else if (ingress != COPY) begin
      copy_open = 0;
    end
    if (ingress == COPY && !motion && !fifo_stop && step == 4'(CHECK_CYCLES) && copy_disturbed)
      $error("adp_link_rx: copy at %0t accepted with an rx_clk edge within 8.2 ns of it", copy_time);
  end
  /* verilator lint_on BLKSEQ */
`endif

endmodule
