module adp_tb_link #(
  parameter int NH = 8,
  parameter int BINS = 48
);
  import adp_tb_case_pkg::*;

  localparam logic [63:0] IDLE = 64'h3C5A_3C5A_3C5A_3C5A;
  localparam logic [63:0] SYNC = 64'h8000_8000_8000_8000;
  localparam real CORE_PERIOD = 8138.0;
  localparam real BIT_TIME = CORE_PERIOD / 4.0;

  localparam logic [2:0] KIND_SYNC = 3'd1;
  localparam logic [2:0] KIND_HDR_OK = 3'd2;
  localparam logic [2:0] KIND_HDR_BAD = 3'd3;
  localparam logic [2:0] KIND_DATA = 3'd4;
  localparam logic [2:0] KIND_EOF = 3'd5;
  localparam logic [2:0] KIND_JUNK = 3'd6;
  localparam logic [2:0] KIND_STOP = 3'd7;

  typedef struct {
    logic [2:0] kind;
    logic [63:0] data;
    logic [63:0] mask;
    bit cut;
    string what;
  } rx_expect_t;

  // clocks, tx_eclk 245.76 MHz with core_clk as its divided clock

  logic tx_eclk = 0;
  logic core_clk = 0;
  logic core_rst = 0;
  logic board_core_rst = 0;

  initial forever begin
    #2034 tx_eclk = 1;
    #2035 tx_eclk = 0;
  end

  always @(posedge tx_eclk) core_clk <= ~core_clk;

  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // design

  logic rx_clk_p = 0;
  logic [3:0] rx_lane_p = '0;
  logic rx_reset_request = 0;
  logic rx_valid;
  logic [2:0] rx_kind;
  logic [63:0] rx_data;
  logic rx_alive, rx_aligned, rx_in_reset;
  logic rx_realign, rx_realign_merged, rx_spread_rejected;
  logic [3:0] rx_realign_lanes;
  logic [1:0] rx_realign_rule;
  logic [15:0] rx_lane_offsets;

  logic tx_valid = 0;
  logic tx_ready;
  logic [1:0] tx_kind = '0;
  logic [63:0] tx_data = '0;
  logic frame_sent;
  logic tx_clk_p;
  logic [3:0] tx_lane_p;

  adp_link_rx receiver (
    .rx_clk_p, .rx_lane_p, .core_clk, .board_core_rst, .core_rst, .rx_reset_request,
    .rx_valid, .rx_kind, .rx_data, .rx_alive, .rx_aligned, .rx_in_reset, .rx_realign, .rx_realign_merged,
    .rx_realign_lanes, .rx_realign_rule, .rx_spread_rejected, .rx_lane_offsets
  );

  adp_link_tx transmitter (
    .tx_eclk, .core_clk, .core_rst, .tx_valid, .tx_ready, .tx_kind, .tx_data,
    .frame_sent, .tx_clk_p, .tx_lane_p
  );

  bit flip_expected = $test$plusargs("flip_expected");

  // checks

  function automatic logic [15:0] crc16(logic [47:0] data);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  function automatic logic [31:0] crc32(words_t words);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (words[n])
      for (int i = 63; i >= 0; i--)
        crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ words[n][i]) ? 32'h04C1_1DB7 : 32'h0);
    return crc;
  endfunction

  function automatic logic [63:0] with_check(logic [63:0] header);
    return {header[63:16], crc16(header[63:16])};
  endfunction

  // cases, the image's own and one report of every other size

  words_t reports[$];
  string report_names[$];
  words_t results[$];
  string result_names[$];

  function automatic string parent_folder(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == "/") return path.substr(0, i - 1);
    return ".";
  endfunction

  // the bench's own checks must agree with the model's frames
  function automatic void check_frame_checks(words_t frame, string what);
    words_t body;
    for (int i = 1; i < frame.size() - 1; i++) body.push_back(frame[i]);
    check(frame[0] == SYNC, $sformatf("%s does not start with a sync word", what));
    check(crc16(frame[1][63:16]) == frame[1][15:0],
          $sformatf("%s: bench header check %h, model %h", what, crc16(frame[1][63:16]), frame[1][15:0]));
    check({crc32(body), 32'h0} == frame[frame.size() - 1],
          $sformatf("%s: bench crc %h, model %h", what, crc32(body), frame[frame.size() - 1]));
  endfunction

  function automatic void load_cases();
    string listed[$];
    string folder;
    words_t words;
    string others[4] = '{"nh4_bins48/zero", "nh8_bins48/zero", "nh4_bins52/wide", "nh8_bins52/wide"};
    case_names(listed);
    foreach (listed[i]) begin
      if (!load_words({case_path(listed[i]), "/report.hex"}, words)) continue;
      check_frame_checks(words, {listed[i], " report"});
      reports.push_back(words);
      report_names.push_back(listed[i]);
      if (!load_words({case_path(listed[i]), "/result.hex"}, words)) continue;
      check_frame_checks(words, {listed[i], " result"});
      results.push_back(words);
      result_names.push_back(listed[i]);
    end
    folder = parent_folder(case_path("x"));
    folder = parent_folder(folder);
    foreach (others[i]) begin
      string path = {folder, "/", others[i], "/report.hex"};
      if (!load_words(path, words)) continue;
      check_frame_checks(words, {others[i], " report"});
      reports.push_back(words);
      report_names.push_back(others[i]);
    end
  endfunction

  // sender model, its own clock with an offset in ppm against core_clk

  real sender_ppm = 0.0;
  bit sender_stop = 0;
  bit sender_stopped = 0;
  realtime sender_restart = 0;
  logic [63:0] send_queue[$];
  longint words_sent = 0;

  // a stop at an exact bit, counted from the start of a marked word, and lanes that lag by whole bits
  longint bits_sent = 0;
  longint stop_mark_word = -1;
  longint stop_mark_offset = 0;
  longint stop_at_bit = -1;
  int lane_lag[4] = '{0, 0, 0, 0};

  // the first word after a restart is cut to its last bits, which moves the word and bit phase of the
  // next alignment
  int restart_bits = 16;
  bit restarted = 0;
  logic [1:0] lane_past[4] = '{2'b00, 2'b00, 2'b00, 2'b00};

  // lane lags that change at the start of a given word, two bits a lane
  typedef struct {
    longint word;
    logic [7:0] lags;
  } lag_change_t;

  lag_change_t lag_changes[$];
  realtime lag_times[$];
  longint lag_cycle = 0;

  task automatic sender_wait(inout real edge_time);
    edge_time += BIT_TIME / 2.0 / (1.0 + sender_ppm * 1.0e-6);
    /* verilator lint_off ZERODLY */
    #(longint'(edge_time) - longint'($time));
    /* verilator lint_on ZERODLY */
  endtask

  initial begin : sender
    automatic real edge_time = 0.0;
    automatic logic [63:0] word;
    forever begin
      word = send_queue.size() > 0 ? send_queue.pop_front() : IDLE;
      words_sent++;
      if (words_sent == stop_mark_word) stop_at_bit = bits_sent + stop_mark_offset;
      while (lag_changes.size() > 0 && lag_changes[0].word == words_sent) begin
        for (int lane = 0; lane < 4; lane++) lane_lag[lane] = int'(lag_changes[0].lags[2 * lane +: 2]);
        void'(lag_changes.pop_front());
        lag_times.push_back($realtime);
        lag_cycle = cycle;
      end
      for (int j = restarted ? 16 - restart_bits : 0; j < 16; j++) begin
        restarted = 0;
        for (int lane = 0; lane < 4; lane++) begin
          rx_lane_p[lane] = lane_lag[lane] == 0 ? word[16 * lane + 15 - j] : lane_past[lane][lane_lag[lane] - 1];
          lane_past[lane] = {lane_past[lane][0], word[16 * lane + 15 - j]};
        end
        sender_wait(edge_time);
        rx_clk_p = ~rx_clk_p;
        sender_wait(edge_time);
        bits_sent++;
        if (bits_sent == stop_at_bit) begin
          stop_at_bit = -1;
          sender_stop = 1;
        end

        // a reboot freezes clock and lanes and loses the frame in progress
        if (sender_stop) begin
          sender_stopped = 1;
          send_queue.delete();
          wait (!sender_stop);
          sender_stopped = 0;
          sender_restart = $realtime;
          edge_time = $realtime;
          restarted = 1;
          break;
        end
      end
    end
  end

  task automatic send_words(words_t words);
    foreach (words[i]) send_queue.push_back(words[i]);
  endtask

  task automatic wait_sent();
    longint start = cycle;
    longint limit = 5 * (longint'(send_queue.size()) + 100);
    while (send_queue.size() > 0 && cycle - start < limit) @(posedge core_clk);
    if (send_queue.size() > 0) fail_check("sender queue did not drain");
  endtask

  task automatic send_idle(int words);
    for (int i = 0; i < words; i++) send_queue.push_back(IDLE);
  endtask

  // receive stream scoreboard

  rx_expect_t rx_expected[$];
  int rx_words = 0;
  bit stop_seen = 0;
  bit rx_flipped = 0;
  bit stop_allowed = 0;

  function automatic void expect_rx(logic [2:0] kind, logic [63:0] data, logic [63:0] mask, bit cut,
                                    string what);
    rx_expect_t e = '{kind: kind, data: data, mask: mask, cut: cut, what: what};
    if (flip_expected && !rx_flipped && kind == KIND_HDR_OK) begin
      rx_flipped = 1;
      e.data[16] = ~e.data[16];
      $display("tb: bit 16 of the first expected header flipped");
    end
    rx_expected.push_back(e);
  endfunction

  function automatic void expect_frame(words_t frame, string what);
    int last = frame.size() - 1;
    expect_rx(KIND_SYNC, '0, '0, 0, what);
    expect_rx(KIND_HDR_OK, frame[1], '1, 0, what);
    for (int i = 2; i < last; i++) expect_rx(KIND_DATA, frame[i], '1, 0, $sformatf("%s word %0d", what, i));
    expect_rx(KIND_EOF, 64'd1, 64'd1, 0, what);
  endfunction

  // the stop sweeps collect the receive stream and judge it afterwards
  bit capture = 0;
  logic [66:0] captured[$];

  always @(posedge core_clk) begin
    if (!board_core_rst && rx_valid && capture) begin
      rx_words++;
      captured.push_back({rx_kind, rx_data});
    end else if (!board_core_rst && rx_valid) begin
      rx_words++;
      if (rx_kind == KIND_STOP) stop_seen <= 1;

      // words of a frame cut by a clock stop may be lost up to the stop word
      if (rx_kind == KIND_STOP)
        while (rx_expected.size() > 0 && rx_expected[0].cut) void'(rx_expected.pop_front());

      if (rx_expected.size() == 0 && rx_kind == KIND_STOP && stop_allowed) begin
        stop_allowed <= 0;
      end else if (rx_expected.size() == 0) begin
        fail_check($sformatf("unexpected receive word kind %0d data %h", rx_kind, rx_data));
      end else begin
        automatic rx_expect_t e = rx_expected.pop_front();
        check(rx_kind == e.kind && (rx_data & e.mask) == (e.data & e.mask),
              $sformatf("%s: received kind %0d data %h, expected kind %0d data %h mask %h", e.what,
                        rx_kind, rx_data, e.kind, e.data, e.mask));
      end
    end
  end

  task automatic wait_rx_done(int limit_us, string what);
    longint start = cycle;
    while (rx_expected.size() > 0 && cycle - start < longint'(limit_us) * 123) @(posedge core_clk);
    if (rx_expected.size() > 0) begin
      fail_check($sformatf("%s: %0d receive words missing, next %s kind %0d", what, rx_expected.size(),
                           rx_expected[0].what, rx_expected[0].kind));
      rx_expected.delete();
    end else pass_check();
  endtask

  // receive scenarios

  function automatic words_t corrupt(words_t frame, int index, int bit_index);
    words_t copy = frame;
    copy[index][bit_index] = ~copy[index][bit_index];
    return copy;
  endfunction

  task automatic good_frame(int n, string label);
    words_t frame = reports[n % reports.size()];
    expect_frame(frame, {label, " ", report_names[n % reports.size()]});
    send_words(frame);
    send_idle($urandom_range(2, 12));
  endtask

  task automatic rx_scenarios();
    words_t frame, junk;
    int cut;

    // every loaded size
    foreach (reports[i]) good_frame(i, "good");

    // crc error in the payload and in the crc word
    frame = corrupt(reports[0], 2 + $urandom_range(reports[0].size() - 4), $urandom_range(63));
    expect_frame(frame, "payload bit error");
    rx_expected[rx_expected.size() - 1].data = 64'd0;
    send_words(frame);
    send_idle(4);
    frame = corrupt(reports[0], reports[0].size() - 1, 40);
    expect_frame(frame, "crc word error");
    rx_expected[rx_expected.size() - 1].data = 64'd0;
    send_words(frame);
    send_idle(4);

    // header check error, then an unknown size code with a good check
    frame = corrupt(reports[0], 1, 50);
    expect_rx(KIND_SYNC, '0, '0, 0, "header error");
    expect_rx(KIND_HDR_BAD, frame[1], '1, 0, "header error");
    send_words(frame);
    send_idle(4);
    frame = reports[0];
    frame[1] = with_check({frame[1][63:32], 8'd7, frame[1][23:0]});
    expect_rx(KIND_SYNC, '0, '0, 0, "unknown size code");
    expect_rx(KIND_HDR_BAD, frame[1], '1, 0, "unknown size code");
    send_words(frame);
    send_idle(4);
    good_frame(1, "after header errors");

    // junk runs, one ended by idle and one by a sync word
    junk = '{64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210, 64'h3C5A_3C5A_3C5A_3C5B};
    expect_rx(KIND_JUNK, junk[0], '1, 0, "junk run ended by idle");
    send_words(junk);
    send_idle(3);
    junk = '{64'h5555_AAAA_5555_AAAA};
    expect_rx(KIND_JUNK, junk[0], '1, 0, "junk run ended by sync");
    send_words(junk);
    good_frame(2, "after junk");

    // sync inside the header and in mid-payload
    send_words('{SYNC});
    expect_rx(KIND_SYNC, '0, '0, 0, "sync in place of the header");
    good_frame(3, "after sync in the header");
    frame = reports[0];
    cut = $urandom_range(3, frame.size() - 3);
    expect_rx(KIND_SYNC, '0, '0, 0, "cut by sync");
    expect_rx(KIND_HDR_OK, frame[1], '1, 0, "cut by sync");
    for (int i = 2; i < cut; i++) expect_rx(KIND_DATA, frame[i], '1, 0, $sformatf("cut by sync word %0d", i));
    for (int i = 0; i < cut; i++) send_queue.push_back(frame[i]);
    good_frame(4, "after sync in the payload");
  endtask

  // ingress reset in mid-payload while the sender goes on, the rest of the frame must vanish
  task automatic ingress_reset();
    words_t frame = reports[0];
    int cut = $urandom_range(frame.size() / 4, frame.size() * 3 / 4);
    longint start;

    wait_sent();
    wait_rx_done(50, "before the ingress reset");
    expect_rx(KIND_SYNC, '0, '0, 1, "ingress reset");
    expect_rx(KIND_HDR_OK, frame[1], '1, 1, "ingress reset");
    for (int i = 2; i < frame.size(); i++)
      expect_rx(KIND_DATA, frame[i], '1, 1, $sformatf("ingress reset word %0d", i));
    expect_rx(KIND_STOP, '0, '0, 0, "ingress reset");
    send_words(frame);
    send_idle(40);
    while (send_queue.size() > frame.size() - cut + 40) @(posedge core_clk);
    @(negedge core_clk);
    stop_seen = 0;
    rx_reset_request = 1;
    start = cycle;
    while (!rx_in_reset && cycle - start < 64) @(posedge core_clk);
    check(rx_in_reset, "rx_in_reset low 64 core cycles after the reset request");
    @(posedge core_clk);
    check(stop_seen, "no stop word in the first cycle of rx_in_reset");
    $display("tb: ingress reset close ended %0d core cycles after the request", cycle - start);
    repeat (30) @(posedge core_clk);
    @(negedge core_clk);
    rx_reset_request = 0;
    good_frame(1, "after the ingress reset");
  endtask

  // clock stop in mid-payload, relock and a good frame

  realtime relock_time;

  task automatic clock_stop(int stop_us);
    words_t frame = reports[0];
    int cut = $urandom_range(frame.size() / 4, frame.size() * 3 / 4);
    longint start;
    bit alive_dropped = 0;

    wait_sent();
    wait_rx_done(50, "before the clock stop");
    check(rx_aligned && rx_alive, "link not aligned and alive before the clock stop");
    expect_rx(KIND_SYNC, '0, '0, 1, "clock stop");
    expect_rx(KIND_HDR_OK, frame[1], '1, 1, "clock stop");
    for (int i = 2; i < frame.size(); i++)
      expect_rx(KIND_DATA, frame[i], '1, 1, $sformatf("clock stop word %0d", i));
    expect_rx(KIND_STOP, '0, '0, 0, "clock stop");
    stop_seen = 0;
    send_words(frame);
    while (send_queue.size() > frame.size() - cut) @(posedge core_clk);
    sender_stop = 1;
    wait (sender_stopped);

    // stop word within the detection bound, link down while the clock is away
    start = cycle;
    while (!stop_seen && cycle - start < 128) @(posedge core_clk);
    check(stop_seen, "no stop word within 128 core cycles of the clock stop");
    $display("tb: stop word %0d core cycles after the clock stopped", cycle - start);
    while (cycle - start < longint'(stop_us) * 123) begin
      @(posedge core_clk);
      if (!rx_alive) alive_dropped = 1;
    end
    check(alive_dropped && !rx_alive, "rx_alive did not fall while the clock was stopped");
    check(!rx_aligned && rx_in_reset, "rx_aligned high or rx_in_reset low while the clock was stopped");

    // 10 us of idle words after the clock returns, then a frame
    sender_stop = 0;
    wait (!sender_stopped);
    send_idle(330);
    start = cycle;
    while (!rx_aligned && cycle - start < 100 * 123) @(posedge core_clk);
    relock_time = $realtime;
    check(rx_aligned && rx_alive, "no relock within 100 us of the clock's return");
    $display("tb: relock %0d ns after the clock returned", longint'((relock_time - sender_restart) / 1000.0));
    good_frame(5, "after the clock stop");
    good_frame(6, "second after the clock stop");
  endtask

  // transmit side, frames fed as the core sends them

  words_t tx_expected[$];
  bit tx_may_cut[$];
  string tx_names[$];
  int tx_frames = 0;
  int tx_cuts = 0;
  longint last_end = 0;

  function automatic words_t error_frame(logic [15:0] tag, logic [15:0] serial, logic [3:0] status,
                                         bit tag_valid, logic [10:0] count);
    words_t body;
    logic [63:0] header = {tag, serial, status, tag_valid, count, 16'h0};
    body = '{with_check(header), 64'h0};
    return '{SYNC, body[0], body[1], {crc32(body), 32'h0}};
  endfunction

  // inputs change on the falling edge, so the rising edge sees them settled
  bit tx_moved = 0;
  bit tx_now = 0;

  always @(posedge core_clk) tx_moved <= tx_valid && tx_ready;

  task automatic send_result(words_t frame, string what, int gap, bit may_cut = 0);
    int last = frame.size() - 2;
    tx_expected.push_back(frame);
    tx_may_cut.push_back(may_cut);
    tx_names.push_back(what);
    if (!tx_now) @(negedge core_clk);
    tx_now = 0;
    for (int i = 1; i <= last && !core_rst; i++) begin
      while (gap > 0 && $urandom_range(99) < gap) begin
        tx_valid = 0;
        @(negedge core_clk);
      end
      tx_valid = 1;
      tx_kind = i == 1 ? 2'd0 : i == last ? 2'd2 : 2'd1;
      tx_data = i == 1 ? {frame[1][63:16], 16'h0} : frame[i];
      do @(negedge core_clk); while (!tx_moved && !core_rst);
    end
    tx_valid = 0;
  endtask

  task automatic tx_scenarios();
    foreach (results[i]) send_result(results[i], result_names[i], i % 2 == 0 ? 0 : 30);
    for (int status = 1; status < 8; status++) begin
      bit tag_valid = !(status == 1 || status == 7);
      send_result(error_frame(16'(4096 + status), 16'(100 + status), 4'(status), tag_valid,
                              11'(status == 7 ? 3 : 1)), $sformatf("error status %0d", status), 20);
    end
    send_result(results[0], {result_names[0], " again"}, 50);
  endtask

  // frame_sent pulses paired in order with the frames decoded on the pins
  // the pulse marks the crc word entering the shifter, one word slot ahead of its last bit on the
  // pins, and the gearing moves the decoder a cycle or so, so the two are paired within one word
  // slot of that lead and a pulse left without a complete frame after that is an extra one
  localparam longint SENT_LEAD = 4;
  localparam longint SENT_WINDOW = 4;

  longint sent_pulses[$];
  longint frames_ended[$];
  string ended_names[$];
  int sent_count = 0;
  int sent_paired = 0;
  longint sent_lag_low = 0, sent_lag_high = 0;

  always @(posedge core_clk) begin
    if (frame_sent) begin
      sent_pulses.push_back(cycle);
      sent_count++;
    end

    while (sent_pulses.size() > 0 && frames_ended.size() > 0) begin
      automatic longint lag = frames_ended[0] - sent_pulses[0];
      check(lag >= SENT_LEAD - SENT_WINDOW && lag <= SENT_LEAD + SENT_WINDOW,
            $sformatf("%s: frame_sent %0d cycles from the end of the frame on the pins", ended_names[0], lag));
      if (sent_paired == 0 || lag < sent_lag_low) sent_lag_low = lag;
      if (sent_paired == 0 || lag > sent_lag_high) sent_lag_high = lag;
      sent_paired++;
      void'(sent_pulses.pop_front());
      void'(frames_ended.pop_front());
      void'(ended_names.pop_front());
    end

    if (sent_pulses.size() > 0 && cycle - sent_pulses[0] > SENT_LEAD + SENT_WINDOW) begin
      fail_check($sformatf("frame_sent at cycle %0d with no complete frame on the pins", sent_pulses[0]));
      void'(sent_pulses.pop_front());
    end
    if (frames_ended.size() > 0 && cycle - frames_ended[0] > SENT_WINDOW - SENT_LEAD) begin
      fail_check($sformatf("%s: no frame_sent for the complete frame", ended_names[0]));
      void'(frames_ended.pop_front());
      void'(ended_names.pop_front());
    end
  end

  // transmit pin decoder

  logic [15:0] lane_bits[4];
  int tx_bit = 0;
  int tx_phase = -1;
  int idle_run = 0;
  int frame_word = -1;
  realtime last_data_change = 0, last_clock_edge = 0;
  int tx_idle_words = 0;

  always @(tx_lane_p) begin
    if (tx_phase >= 0 && $realtime - last_clock_edge < BIT_TIME / 4.0)
      fail_check($sformatf("lane changed %0t after a clock edge", $realtime - last_clock_edge));
    last_data_change = $realtime;
  end

  always @(tx_clk_p) begin
    if (tx_phase >= 0 && $realtime - last_data_change < BIT_TIME / 4.0)
      fail_check($sformatf("clock edge %0t after a lane change", $realtime - last_data_change));
    last_clock_edge = $realtime;
    for (int lane = 0; lane < 4; lane++) lane_bits[lane] = {lane_bits[lane][14:0], tx_lane_p[lane]};
    tx_bit++;
    if (tx_phase < 0) begin
      if (lane_bits[0] == IDLE[15:0] && lane_bits[1] == IDLE[15:0] && lane_bits[2] == IDLE[15:0]
          && lane_bits[3] == IDLE[15:0]) begin
        tx_phase = tx_bit % 16;
        idle_run = 1;
      end
    end else if (tx_bit % 16 == tx_phase) begin
      tx_word({lane_bits[3], lane_bits[2], lane_bits[1], lane_bits[0]});
    end
  end

  function automatic void tx_word(logic [63:0] word);
    if (frame_word < 0) begin
      if (word == IDLE) begin
        idle_run++;
        tx_idle_words++;
      end else if (word == SYNC) begin
        check(idle_run >= 2, $sformatf("only %0d idle words before a result frame", idle_run));
        if (tx_expected.size() == 0) begin
          fail_check("result frame with none expected");
          frame_word = 1 << 20;
        end else frame_word = 1;
      end else begin
        fail_check($sformatf("word %h between result frames", word));
      end
    end else if (frame_word >= 1 << 20) begin
      if (word == IDLE) begin
        frame_word = -1;
        idle_run = 1;
      end
    end else if (word == IDLE && tx_may_cut[0]) begin
      $display("tb: %s cut after %0d words on the pins", tx_names[0], frame_word);
      tx_cuts++;
      void'(tx_expected.pop_front());
      void'(tx_may_cut.pop_front());
      void'(tx_names.pop_front());
      frame_word = -1;
      idle_run = 1;
    end else begin
      automatic logic [63:0] expected = tx_expected[0][frame_word];
      if (flip_expected && tx_frames == 0 && frame_word == 1) expected[0] = ~expected[0];
      check(word == expected, $sformatf("%s word %0d on the pins is %h, expected %h", tx_names[0],
                                        frame_word, word, expected));
      frame_word++;
      if (frame_word == tx_expected[0].size()) begin
        frames_ended.push_back(cycle);
        last_end = cycle;
        ended_names.push_back(tx_names[0]);
        void'(tx_expected.pop_front());
        void'(tx_may_cut.pop_front());
        void'(tx_names.pop_front());
        tx_frames++;
        frame_word = -1;
        idle_run = 0;
      end
    end
  endfunction

  task automatic wait_tx_done(int limit_us);
    longint start = cycle;
    while (tx_expected.size() > 0 && cycle - start < longint'(limit_us) * 123) @(posedge core_clk);
    if (tx_expected.size() > 0) begin
      fail_check($sformatf("%0d result frames missing on the pins, next %s at word %0d", tx_expected.size(),
                           tx_names[0], frame_word));
    end else pass_check();
  endtask

  // transmit frames run beside the receive scenarios
  bit tx_go = 0, tx_done = 0;

  initial begin
    wait (tx_go);
    tx_scenarios();
    tx_done = 1;
  end

  // core reset a set number of cycles after a given word of a result is decoded on the pins
  bit cut_request = 0;
  int cut_word = 20;
  int cut_delay = 0;
  longint cut_cycle = 0;

  initial forever begin
    wait (cut_request);
    while (frame_word < cut_word) @(posedge core_clk);
    repeat (cut_delay) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1;
    cut_cycle = cycle;
    stop_allowed = 1;
    cut_request = 0;
  end

  // core reset swept across the crc word of short error frames
  // a reset before the crc word enters the shifter cuts the frame with no pulse, a later one lets
  // it finish with its pulse, so the outcome may change only once along the sweep
  task automatic crc_reset_sweep();
    int whole_in_flight = 0;
    int cuts = 0;
    bit whole_seen = 0;

    for (int delay = 0; delay < 12; delay++) begin
      automatic int frames_before = tx_frames;
      automatic int cuts_before = tx_cuts;
      automatic string what = $sformatf("crc reset %0d cycles after the header", delay);
      cut_word = 2;
      cut_delay = delay;
      cut_request = 1;
      send_result(error_frame(16'(8192 + delay), 16'(200 + delay), 4'd2, 1, 11'd1), what, 0, 1);
      wait (!cut_request);
      repeat (10) @(negedge core_clk);
      core_rst = 0;
      wait_tx_done(20);
      repeat (int'(2 * SENT_WINDOW)) @(posedge core_clk);

      check(tx_frames + tx_cuts == frames_before + cuts_before + 1,
            $sformatf("%s: %0d complete and %0d cut frames decoded", what, tx_frames - frames_before,
                      tx_cuts - cuts_before));
      if (tx_cuts > cuts_before) begin
        cuts++;
        check(!whole_seen, $sformatf("%s: frame cut after an earlier reset let one finish", what));
      end else if (tx_frames > frames_before) begin
        whole_seen = 1;
        if (cut_cycle < last_end) whole_in_flight++;
      end
    end

    $display("tb: crc reset sweep, %0d frames cut and %0d finished after the reset", cuts, whole_in_flight);
    check(cuts > 0, "no reset of the crc sweep cut its frame");
    check(whole_in_flight > 0, "no frame of the crc sweep finished after its reset");
  endtask

  // clock stop sweeps
  // a frame word is received when its last bit was followed by 11 bit times on the earliest lane, and
  // cannot be when the latest lane has not sent it. a sync word counts from its first bit.

  localparam logic [63:0] JUNK_AHEAD = 64'h1111_2222_3333_4444;

  typedef struct {
    logic [2:0] kind;
    logic [63:0] data;
    logic [63:0] mask;
    int word;
  } stop_event_t;

  int max_lag = 0;
  int copy_phases[4] = '{0, 0, 0, 0};
  longint stop_word_latest = 0;

  int copy_offsets[4] = '{0, 0, 0, 0};

  always @(posedge core_clk)
    if (receiver.copy_now) begin
      copy_phases[receiver.cycle - receiver.word_cycle]++;
      copy_offsets[receiver.extract[0][1:0]]++;
    end

  task automatic realign(string what, input int lags[4]);
    longint start;
    wait_sent();
    captured.delete();
    capture = 1;
    lane_lag = lags;
    @(negedge core_clk);
    rx_reset_request = 1;
    repeat (64) @(posedge core_clk);
    @(negedge core_clk);
    rx_reset_request = 0;
    send_idle(40);
    start = cycle;
    while (!rx_aligned && cycle - start < 20 * 123) @(posedge core_clk);
    check(rx_aligned, $sformatf("%s: no alignment after the lane lags changed", what));
    wait_sent();
    capture = 0;
    captured.delete();
  endtask

  // a stop after bit b of the frame (negative in the word ahead of it). the clock returns after the stop
  // word, or a given number of core cycles after the stop is declared.
  task automatic stop_once(string what, words_t ahead, words_t frame, int b, int return_cycles);
    longint start;
    wait_sent();
    repeat (20) @(posedge core_clk);
    captured.delete();
    capture = 1;
    send_idle(4);
    foreach (ahead[i]) send_queue.push_back(ahead[i]);
    stop_mark_word = words_sent + longint'(send_queue.size());
    stop_mark_offset = 16 + longint'(b);
    send_words(frame);
    start = cycle;
    while (!sender_stopped && cycle - start < 5 * (longint'(frame.size()) + 40)) @(posedge core_clk);
    if (!sender_stopped) begin
      fail_check($sformatf("%s: the sender did not stop", what));
      stop_mark_word = -1;
      capture = 0;
      return;
    end
    start = cycle;
    if (return_cycles >= 0) begin
      while (rx_alive && cycle - start < 200) @(posedge core_clk);
      repeat (return_cycles) @(posedge core_clk);
    end else begin
      while (!(captured.size() > 0 && captured[$][66:64] == KIND_STOP) && cycle - start < 400) @(posedge core_clk);
      if (cycle - start > stop_word_latest) stop_word_latest = cycle - start;
      repeat (20) @(posedge core_clk);
    end
    sender_stop = 0;
    wait (!sender_stopped);
    send_idle(40);
    start = cycle;
    while (!rx_aligned && cycle - start < 20 * 123) @(posedge core_clk);
    check(rx_aligned, $sformatf("%s: no relock", what));
    repeat (20) @(posedge core_clk);
    capture = 0;
  endtask

  function automatic void judge_stop(string what, words_t ahead, words_t frame, int b);
    stop_event_t expected[$];
    int must = 0, allowed = 0, matched = 0;
    // a cut word that starts a junk run carries no data
    foreach (ahead[i]) expected.push_back('{kind: KIND_JUNK, data: ahead[i], mask: '0, word: -1});
    expected.push_back('{kind: KIND_SYNC, data: '0, mask: '0, word: 0});
    expected.push_back('{kind: KIND_HDR_OK, data: frame[1], mask: '1, word: 1});
    for (int i = 2; i < frame.size() - 1; i++)
      expected.push_back('{kind: KIND_DATA, data: frame[i], mask: '1, word: i});
    expected.push_back('{kind: KIND_EOF, data: 64'd1, mask: 64'd1, word: frame.size() - 1});
    foreach (expected[k]) begin
      automatic int i = expected[k].word;
      if (i <= 0 ? b >= 16 * i + 11 : b >= 16 * (i + 1) + 11) must = k + 1;
      if (i <= 0 ? b >= 16 * i + 1 : b - max_lag >= 16 * (i + 1)) allowed = k + 1;
    end

    if (captured.size() == 0 || captured[$][66:64] != KIND_STOP) begin
      fail_check($sformatf("%s: %0d receive words and no stop word last", what, captured.size()));
      return;
    end
    for (int k = 0; k < captured.size() - 1; k++) begin
      if (k >= expected.size() || captured[k][66:64] != expected[k].kind ||
          (captured[k][63:0] & expected[k].mask) != (expected[k].data & expected[k].mask)) begin
        fail_check($sformatf("%s: receive word %0d is kind %0d data %h, expected kind %0d", what, k,
                             captured[k][66:64], captured[k][63:0], k < expected.size() ? expected[k].kind : 0));
        return;
      end
      matched++;
    end
    check(matched >= must && matched <= allowed,
          $sformatf("%s: %0d words before the stop word, expected %0d to %0d", what, matched, must, allowed));
  endfunction

  function automatic void judge_return(string what);
    int syncs = 0, stops = 0;
    foreach (captured[k]) begin
      if (captured[k][66:64] == KIND_SYNC) syncs++;
      if (captured[k][66:64] == KIND_STOP) stops++;
    end
    check(syncs == 1 && stops == 1 && captured.size() > 0 && captured[$][66:64] == KIND_STOP,
          $sformatf("%s: %0d sync and %0d stop words in %0d receive words", what, syncs, stops, captured.size()));
  endfunction

  task automatic stop_sweeps();
    words_t frame = reports[0];
    words_t none = '{};
    int lags[2][4] = '{'{0, 0, 0, 0}, '{1, 0, 2, 1}};
    int last = frame.size() - 1;
    int stops = 0;

    for (int setting = 0; setting < 2; setting++) begin
      max_lag = setting == 0 ? 0 : 2;
      realign($sformatf("lags %p", lags[setting]), lags[setting]);
      for (int b = -15; b <= 56; b++)
        for (int phase = 0; phase < (setting == 0 ? 4 : 16); phase++) begin
          automatic string what = $sformatf("stop after bit %0d of the frame, lags %p, restart phase %0d", b,
                                            lane_lag, phase);
          restart_bits = 16 - phase;
          stop_once(what, none, frame, b, -1);
          judge_stop(what, none, frame, b);
          stops++;
        end
      restart_bits = 16;
      for (int b = 16 * last - 4; b <= 16 * last + 28; b++) begin
        automatic string what = $sformatf("stop after bit %0d of the crc word, lags %p", b - 16 * last, lane_lag);
        stop_once(what, none, frame, b, -1);
        judge_stop(what, none, frame, b);
        stops++;
      end
    end

    // a junk word ahead of the frame puts the cut sync word in a junk run
    for (int b = 0; b <= 40; b++) begin
      automatic string what = $sformatf("stop after bit %0d of the frame behind a junk word, lags %p", b, lane_lag);
      stop_once(what, '{JUNK_AHEAD}, frame, b, -1);
      judge_stop(what, '{JUNK_AHEAD}, frame, b);
      stops++;
    end

    // the clock returns at every core cycle of the close, with the sync word whole
    for (int b = 20; b <= 28; b += 4)
      for (int r = 0; r <= 48; r++) begin
        automatic string what = $sformatf("stop after bit %0d, return %0d cycles after the stop", b, r);
        stop_once(what, none, frame, b, r);
        judge_return(what);
        stops++;
      end

    max_lag = 0;
    realign("lags cleared", '{0, 0, 0, 0});
    $display("tb: %0d clock stops swept, copies taken with cycle - word_cycle %p and lane 0 offset %p", stops,
             copy_phases, copy_offsets);
    $display("tb: stop word at most %0d core cycles after the last rx_clk edge", stop_word_latest);
  endtask

  // loss-of-alignment watch

  localparam real REALIGN_LIMIT = 1_860_000.0;

  bit allow_realign = 0;
  bit allow_merged = 0;
  int realign_count = 0;
  int merged_count = 0;
  realtime realign_time = 0;
  longint realign_at = 0;
  logic [3:0] realign_lanes = '0;
  logic [1:0] realign_rule = '0;
  bit spread_seen = 0;

  always @(posedge core_clk)
    if (!board_core_rst) begin
      if (rx_realign) begin
        realign_count++;
        realign_time = $realtime;
        realign_at = cycle;
        realign_lanes = rx_realign_lanes;
        realign_rule = rx_realign_rule;
        if (!allow_realign)
          fail_check($sformatf("realignment declared, lanes %b rule %b", rx_realign_lanes, rx_realign_rule));
      end
      if (rx_realign_merged) begin
        merged_count++;
        if (!allow_merged)
          fail_check($sformatf("merged declaration, lanes %b rule %b", rx_realign_lanes, rx_realign_rule));
      end
      if (rx_realign && rx_realign_merged) fail_check("rx_realign and rx_realign_merged in one cycle");
      if (rx_spread_rejected) spread_seen = 1;
    end

  function automatic logic [7:0] pack_lags(int lags[4]);
    logic [7:0] packed_lags;
    for (int lane = 0; lane < 4; lane++) packed_lags[2 * lane +: 2] = 2'(lags[lane]);
    return packed_lags;
  endfunction

  // lags that change at the start of the word that many words after the queued ones
  function automatic void change_lags(int lags[4], int ahead);
    lag_changes.push_back('{word: words_sent + longint'(send_queue.size()) + longint'(ahead),
                            lags: pack_lags(lags)});
  endfunction

  task automatic wait_lag_change(string what);
    longint start = cycle;
    while (lag_changes.size() > 0 && cycle - start < 200 * 123) @(posedge core_clk);
    if (lag_changes.size() > 0) begin
      fail_check($sformatf("%s: lag change not reached", what));
      lag_changes.delete();
    end
  endtask

  task automatic wait_aligned(int limit_us);
    longint start = cycle;
    while (!rx_aligned && cycle - start < longint'(limit_us) * 123) @(posedge core_clk);
  endtask

  // rx_aligned low within 10 us, then high again within 20 us
  task automatic wait_realigned(output bit was_low, output realtime rose);
    longint start = cycle;
    was_low = 0;
    while (!was_low && cycle - start < 10 * 123) begin
      @(posedge core_clk);
      if (!rx_aligned) was_low = 1;
    end
    wait_aligned(20);
    rose = $realtime;
  endtask

  function automatic void judge_captured(string what, rx_expect_t expected[$]);
    if (captured.size() != expected.size()) begin
      fail_check($sformatf("%s: %0d receive words, expected %0d, first kind %0d", what, captured.size(),
                           expected.size(), captured.size() > 0 ? captured[0][66:64] : 0));
      return;
    end
    foreach (expected[k])
      if (captured[k][66:64] != expected[k].kind
          || (captured[k][63:0] & expected[k].mask) != (expected[k].data & expected[k].mask)) begin
        fail_check($sformatf("%s: receive word %0d is kind %0d data %h, expected kind %0d data %h", what, k,
                             captured[k][66:64], captured[k][63:0], expected[k].kind, expected[k].data));
        return;
      end
    pass_check();
  endfunction

  function automatic rx_expect_t expected_word(logic [2:0] kind, logic [63:0] data, logic [63:0] mask);
    return '{kind: kind, data: data, mask: mask, cut: 0, what: ""};
  endfunction

  // a locked offset is {cycle, position}, and position 3 holds the earliest bit of a cycle, so a lane one
  // bit later has a bit time one higher
  function automatic logic [3:0] bit_time(logic [3:0] offset);
    return {offset[3:2], 2'b11} - {2'b00, offset[1:0]};
  endfunction

  function automatic void check_offsets(string what, int lags[4]);
    for (int lane = 1; lane < 4; lane++)
      check(bit_time(rx_lane_offsets[4 * lane +: 4]) - bit_time(rx_lane_offsets[3:0]) == 4'(lags[lane] - lags[0]),
            $sformatf("%s: lane offsets %h for lane lags %p", what, rx_lane_offsets, lags));
  endfunction

  longint declare_cycles = 0;

  task automatic slip_once(string what, int lags[4], int undo_words = 0);
    int lags_before[4];
    logic [3:0] slipped = '0;
    int realigns, merges;
    bit was_low;
    realtime rose, slipped_at;
    longint slip_cycle;
    rx_expect_t stop_only[$];

    wait_sent();
    repeat (20) @(posedge core_clk);
    check(rx_aligned, $sformatf("%s: link not aligned before the slip", what));
    lags_before = lane_lag;
    check_offsets({what, ", before"}, lags_before);
    foreach (lags[lane]) if (lags[lane] != lags_before[lane]) slipped[lane] = 1;
    realigns = realign_count;
    merges = merged_count;
    captured.delete();
    capture = 1;
    allow_realign = 1;
    lag_times.delete();
    change_lags(lags, 4);
    if (undo_words > 0) change_lags(lags_before, 4 + undo_words);
    while (lag_times.size() == 0) @(posedge core_clk);
    slipped_at = lag_times[0];
    slip_cycle = lag_cycle;
    wait_realigned(was_low, rose);
    wait_lag_change(what);
    repeat (100) @(posedge core_clk);
    capture = 0;
    allow_realign = 0;

    check(realign_count == realigns + 1 && merged_count == merges,
          $sformatf("%s: %0d realignments and %0d merged declarations, expected one realignment", what,
                    realign_count - realigns, merged_count - merges));
    check(realign_lanes == slipped && realign_rule == 2'b01,
          $sformatf("%s: declaration named lanes %b by rule %b, expected lanes %b by rule 01", what, realign_lanes,
                    realign_rule, slipped));
    check(realign_time - slipped_at >= 63.0 * BIT_TIME,
          $sformatf("%s: declared %0.1f ns after the slip, before four slipped idle words", what,
                    (realign_time - slipped_at) / 1000.0));
    check(was_low && rx_aligned && rose - slipped_at <= REALIGN_LIMIT,
          $sformatf("%s: rx_aligned fell %0d, aligned again %0.0f ns after the slip, limit %0.0f ns", what,
                    was_low, (rose - slipped_at) / 1000.0, REALIGN_LIMIT / 1000.0));
    // the shifted idle words outside a frame are one junk run, cut by the realignment
    stop_only.push_back(expected_word(KIND_JUNK, '0, '0));
    stop_only.push_back(expected_word(KIND_STOP, '0, '0));
    judge_captured({what, ", receive stream"}, stop_only);
    check_offsets({what, ", after"}, lane_lag);
    if (realign_count > realigns) declare_cycles = realign_at - slip_cycle;
    $display("tb: %s declared %0.0f ns and aligned %0.0f ns after the slip", what,
             (realign_time - slipped_at) / 1000.0, (rose - slipped_at) / 1000.0);
  endtask

  // a slip undone after fewer than four idle words
  task automatic slip_brief(string what, int lags[4], int words);
    int lags_before[4] = lane_lag;
    int realigns = realign_count, merges = merged_count;
    bit dropped = 0;
    rx_expect_t junk_only[$];
    longint start;

    wait_sent();
    repeat (20) @(posedge core_clk);
    captured.delete();
    capture = 1;
    change_lags(lags, 4);
    change_lags(lags_before, 4 + words);
    start = cycle;
    while ((lag_changes.size() > 0 || cycle - start < 300) && cycle - start < 50 * 123) begin
      @(posedge core_clk);
      if (!rx_aligned) dropped = 1;
    end
    capture = 0;
    check(lag_changes.size() == 0 && realign_count == realigns && merged_count == merges && !dropped,
          $sformatf("%s: %0d realignments, %0d merged declarations, rx_aligned fell %0d", what,
                    realign_count - realigns, merged_count - merges, dropped));
    junk_only.push_back(expected_word(KIND_JUNK, '0, '0));
    judge_captured({what, ", receive stream"}, junk_only);
  endtask

  // junk words hold the idle lane word at no offset, alone or across the word before
  function automatic bit idle_inside(logic [63:0] previous, logic [63:0] word);
    for (int lane = 0; lane < 4; lane++) begin
      automatic logic [31:0] pair = {previous[16 * lane +: 16], word[16 * lane +: 16]};
      if (word[16 * lane +: 16] == SYNC[15:0]) return 1;
      for (int k = 1; k <= 16; k++) if (pair[31 - k -: 16] == IDLE[15:0]) return 1;
    end
    return 0;
  endfunction

  function automatic words_t junk_words(int count, logic [63:0] previous);
    words_t words;
    while (words.size() < count) begin
      automatic logic [63:0] word = {$urandom, $urandom};
      if (idle_inside(previous, word)) continue;
      words.push_back(word);
      previous = word;
    end
    return words;
  endfunction

  function automatic words_t build_frame(logic [15:0] tag, logic [7:0] size_code, words_t payload);
    words_t body = '{with_check({tag, 16'h0, size_code, 8'h0, 16'h0})};
    words_t frame = '{SYNC};
    foreach (payload[i]) body.push_back(payload[i]);
    foreach (body[i]) frame.push_back(body[i]);
    frame.push_back({crc32(body), 32'h0});
    return frame;
  endfunction

  // words sent outside the watch's reach or short of its limit, no declaration
  task automatic send_quiet(string what, words_t words, rx_expect_t expected[$]);
    int realigns = realign_count, merges = merged_count;
    bit dropped = 0;
    longint start;
    wait_sent();
    repeat (20) @(posedge core_clk);
    captured.delete();
    capture = 1;
    send_words(words);
    send_idle(40);
    start = cycle;
    while ((send_queue.size() > 0 || cycle - start < 300) && cycle - start < 400 * 123) begin
      @(posedge core_clk);
      if (!rx_aligned) dropped = 1;
    end
    capture = 0;
    check(realign_count == realigns && merged_count == merges && !dropped,
          $sformatf("%s: %0d realignments, %0d merged declarations, rx_aligned fell %0d", what,
                    realign_count - realigns, merged_count - merges, dropped));
    judge_captured({what, ", receive stream"}, expected);
  endtask

  // words that reach the junk limit, declared once the word at the limit has passed
  task automatic send_declared(string what, words_t words, int limit_word, rx_expect_t expected[$]);
    int realigns = realign_count, merges = merged_count;
    realtime rose;
    bit was_low;
    wait_sent();
    repeat (20) @(posedge core_clk);
    captured.delete();
    capture = 1;
    allow_realign = 1;
    lag_times.delete();
    change_lags(lane_lag, limit_word + 2);
    change_lags(lane_lag, words.size() + 1);
    send_words(words);
    send_idle(40);
    wait_lag_change(what);
    wait_realigned(was_low, rose);
    wait_sent();
    repeat (100) @(posedge core_clk);
    capture = 0;
    allow_realign = 0;
    if (lag_times.size() != 2) begin
      fail_check($sformatf("%s: %0d word marks passed, expected 2", what, lag_times.size()));
      return;
    end
    check(realign_count == realigns + 1 && merged_count == merges,
          $sformatf("%s: %0d realignments and %0d merged declarations, expected one realignment", what,
                    realign_count - realigns, merged_count - merges));
    check(realign_lanes == 4'b0000 && realign_rule == 2'b10,
          $sformatf("%s: declaration named lanes %b by rule %b, expected none by rule 10", what, realign_lanes,
                    realign_rule));
    check(realign_time > lag_times[0], $sformatf("%s: declared %0.1f ns before the word at the limit ended", what,
                                                 (lag_times[0] - realign_time) / 1000.0));
    check(was_low && rx_aligned && rose - lag_times[1] <= REALIGN_LIMIT,
          $sformatf("%s: rx_aligned fell %0d, aligned again %0.0f ns after the first idle word, limit %0.0f ns",
                    what, was_low, (rose - lag_times[1]) / 1000.0, REALIGN_LIMIT / 1000.0));
    expected.push_back(expected_word(KIND_STOP, '0, '0));
    judge_captured({what, ", receive stream"}, expected);
    $display("tb: %s declared %0.0f ns after the word at the limit, aligned %0.0f ns after the first idle word",
             what, (realign_time - lag_times[0]) / 1000.0, (rose - lag_times[1]) / 1000.0);
  endtask

  task automatic junk_scenarios();
    words_t words, more, payload, frame;
    rx_expect_t expected[$];
    logic [63:0] header;

    // one short of the limit, then an idle word between two runs short of it
    words = junk_words(2047, IDLE);
    expected = '{expected_word(KIND_JUNK, words[0], '1)};
    send_quiet("2,047 junk words", words, expected);
    more = junk_words(2047, IDLE);
    expected.push_back(expected_word(KIND_JUNK, more[0], '1));
    words.push_back(IDLE);
    foreach (more[i]) words.push_back(more[i]);
    send_quiet("2,047 junk words, an idle word and 2,047 more", words, expected);

    // a sync word and a failed header end the run, the discard after it stays short
    words = junk_words(2047, IDLE);
    header = ~with_check(64'h1234_5678_0000_0000);
    expected = '{expected_word(KIND_JUNK, words[0], '1), expected_word(KIND_SYNC, '0, '0),
                 expected_word(KIND_HDR_BAD, header, '1)};
    words.push_back(SYNC);
    words.push_back(header);
    more = junk_words(2045, header);
    foreach (more[i]) words.push_back(more[i]);
    send_quiet("2,047 junk words, sync word, failed header and 2,045 discarded words", words, expected);

    // the limit itself, in a junk run and in the discard after a failed header
    words = junk_words(2048, IDLE);
    expected = '{expected_word(KIND_JUNK, words[0], '1)};
    send_declared("2,048 junk words", words, 2047, expected);
    words = '{SYNC, header};
    more = junk_words(2052, header);
    foreach (more[i]) words.push_back(more[i]);
    expected = '{expected_word(KIND_SYNC, '0, '0), expected_word(KIND_HDR_BAD, header, '1)};
    send_declared("sync word, failed header and 2,052 discarded words", words, 2048, expected);

    // frame words never count: a junk payload with a junk run after its crc word, and a payload that
    // holds the idle word one bit late on lane 2 or on every lane
    payload = junk_words(1664, IDLE);
    frame = build_frame(16'h0A01, 8'd3, payload);
    more = junk_words(400, frame[frame.size() - 1]);
    expected.delete();
    expected.push_back(expected_word(KIND_SYNC, '0, '0));
    expected.push_back(expected_word(KIND_HDR_OK, frame[1], '1));
    foreach (payload[i]) expected.push_back(expected_word(KIND_DATA, payload[i], '1));
    expected.push_back(expected_word(KIND_EOF, 64'd1, 64'd1));
    expected.push_back(expected_word(KIND_JUNK, more[0], '1));
    foreach (more[i]) frame.push_back(more[i]);
    send_quiet("junk payload of 1,664 words and 400 junk words after the frame", frame, expected);
    for (int setting = 0; setting < 2; setting++) begin
      automatic logic [15:0] late = {IDLE[0], IDLE[15:1]};
      payload.delete();
      for (int i = 0; i < 768; i++)
        payload.push_back(setting == 0 ? {IDLE[63:48], late, IDLE[31:0]} : {late, late, late, late});
      frame = build_frame(16'(16'h0A02 + setting), 8'd0, payload);
      expected.delete();
      expected.push_back(expected_word(KIND_SYNC, '0, '0));
      expected.push_back(expected_word(KIND_HDR_OK, frame[1], '1));
      foreach (payload[i]) expected.push_back(expected_word(KIND_DATA, payload[i], '1));
      expected.push_back(expected_word(KIND_EOF, 64'd1, 64'd1));
      send_quiet(setting == 0 ? "payload with the idle word one bit late on lane 2"
                              : "payload with the idle word one bit late on every lane", frame, expected);
    end
  endtask

  // a slip that leaves lane 3 two bits before lane 0 cannot be aligned again
  task automatic spread_slip();
    int lags[4] = '{1, 2, 1, 0};
    int slipped[4] = '{2, 2, 1, 0};
    logic [15:0] offsets;
    int realigns, merges;
    bit rose = 0;
    longint start;
    rx_expect_t stop_only[$];

    realign("lane 1 one bit after lane 0 and lane 3 one bit before", lags);
    offsets = rx_lane_offsets;
    check_offsets("lane 1 one bit after lane 0 and lane 3 one bit before", lags);
    check(!rx_spread_rejected, "rx_spread_rejected high on an aligned link");
    wait_sent();
    repeat (20) @(posedge core_clk);
    realigns = realign_count;
    merges = merged_count;
    spread_seen = 0;
    captured.delete();
    capture = 1;
    allow_realign = 1;
    change_lags(slipped, 4);
    wait_lag_change("lane 0 one bit late");
    start = cycle;
    while (cycle - start < 20 * 123) begin
      @(posedge core_clk);
      if (rx_aligned && cycle - start > 2 * 123) rose = 1;
    end
    check(!rose && !rx_aligned, "lane 0 one bit late: the link aligned with lane 3 two bits before lane 0");
    check(spread_seen, "lane 0 one bit late: rx_spread_rejected never raised in 20 us");
    check(realign_count == realigns + 1 && merged_count == merges && realign_lanes == 4'b0001
          && realign_rule == 2'b01,
          $sformatf("lane 0 one bit late: %0d realignments, %0d merged, lanes %b rule %b", realign_count - realigns,
                    merged_count - merges, realign_lanes, realign_rule));

    // the sender takes the slip back, and the search finds the first alignment again
    change_lags(lags, 4);
    wait_lag_change("lane 0 back");
    wait_aligned(20);
    repeat (100) @(posedge core_clk);
    capture = 0;
    allow_realign = 0;
    check(rx_aligned && rx_lane_offsets == offsets,
          $sformatf("lane 0 back: aligned %0d, offsets %h, before the slip %h", rx_aligned, rx_lane_offsets, offsets));
    stop_only.push_back(expected_word(KIND_JUNK, '0, '0));
    stop_only.push_back(expected_word(KIND_STOP, '0, '0));
    judge_captured("lane 0 one bit late, receive stream", stop_only);
  endtask

  // an ingress reset request swept across the declaration: a request in its cycle or ahead of it takes the
  // close, later ones meet a realignment already running
  task automatic merge_sweep();
    int outcome[$];
    int first_realign = -1;
    int merges_total = 0;

    // the declaration time of the slip that the sweep repeats
    allow_merged = 1;
    realign("merge sweep start", '{0, 0, 0, 0});
    allow_merged = 0;
    slip_once("lane 0 one bit late ahead of the reset request sweep", '{1, 0, 0, 0});

    for (int d = int'(declare_cycles) - 8; d <= int'(declare_cycles) + 3; d++) begin
      automatic int realigns, merges;
      automatic string what = $sformatf("reset request %0d core cycles after the slip", d);
      automatic rx_expect_t stop_only[$];
      allow_merged = 1;
      realign("merge sweep start", '{0, 0, 0, 0});
      realigns = realign_count;
      merges = merged_count;
      wait_sent();
      repeat (20) @(posedge core_clk);
      captured.delete();
      capture = 1;
      allow_realign = 1;
      allow_merged = 1;
      change_lags('{1, 0, 0, 0}, 4);
      wait_lag_change(what);
      while (cycle < lag_cycle + longint'(d)) @(posedge core_clk);
      @(negedge core_clk);
      rx_reset_request = 1;
      repeat (40) @(posedge core_clk);
      @(negedge core_clk);
      rx_reset_request = 0;
      wait_aligned(20);
      repeat (100) @(posedge core_clk);
      capture = 0;
      allow_realign = 0;
      allow_merged = 0;

      realigns = realign_count - realigns;
      merges = merged_count - merges;
      check(realigns + merges <= 1 && rx_aligned,
            $sformatf("%s: %0d realignments, %0d merged declarations, aligned %0d", what, realigns, merges,
                      rx_aligned));
      // the junk run of the shifted idle words starts only when the request comes late enough
      if (captured.size() == 2) stop_only.push_back(expected_word(KIND_JUNK, '0, '0));
      stop_only.push_back(expected_word(KIND_STOP, '0, '0));
      judge_captured({what, ", receive stream"}, stop_only);
      outcome.push_back(realigns > 0 ? 2 : merges > 0 ? 1 : 0);
      merges_total += merges;
      if (realigns > 0 && first_realign < 0) first_realign = outcome.size() - 1;
      if (first_realign >= 0 && realigns == 0)
        fail_check($sformatf("%s: no realignment after an earlier request found one", what));
    end
    $display("tb: reset request sweep outcomes %p (0 reset, 1 merged, 2 realignment)", outcome);
    check(first_realign > 0 && outcome[first_realign - 1] == 1,
          "no merged declaration just ahead of the first realignment of the reset request sweep");
    check(merges_total > 0, "no merged declaration in the reset request sweep");
  endtask

  task automatic watch_scenarios();
    int lags[4];
    sender_ppm = 0.0;
    allow_merged = 1;
    realign("every lane one bit late", '{1, 1, 1, 1});
    allow_merged = 0;

    // one lane at a time late and back, early and back, then every lane
    for (int lane = 0; lane < 4; lane++)
      for (int step = 0; step < 4; step++) begin
        lags = '{1, 1, 1, 1};
        lags[lane] = step == 0 ? 2 : step == 2 ? 0 : 1;
        slip_once($sformatf("lane %0d %s", lane, step == 0 ? "one bit late" : step == 2 ? "one bit early" : "back"),
                  lags);
      end
    slip_once("every lane one bit late", '{2, 2, 2, 2});
    slip_once("every lane one bit early", '{1, 1, 1, 1});
    slip_once("every lane one bit early again", '{0, 0, 0, 0});

    // from lag 0 a slip starts on the receiver's word boundary, so three slipped idle words are no
    // declaration and four are
    slip_brief("lane 2 one bit late for three words", '{0, 0, 1, 0}, 3);
    slip_brief("every lane one bit late for three words", '{1, 1, 1, 1}, 3);
    slip_once("lane 2 one bit late for four words", '{0, 0, 1, 0}, 4);

    junk_scenarios();
    merge_sweep();
    allow_merged = 1;
    spread_slip();
    allow_merged = 0;
  endtask

  // plan

  task automatic run_plan();
    longint start;
    load_cases();
    if (reports.size() == 0 || results.size() == 0) fail_check("no cases given");
    if (failed > 0) finish_bench();
    $display("tb: %0d report frames, %0d result frames", reports.size(), results.size());

    #1 core_rst = 1;
    board_core_rst = 1;
    repeat (16) @(posedge core_clk);
    core_rst <= 0;
    board_core_rst <= 0;

    // sender idles at least 10 us after its clock starts
    start = cycle;
    while (!rx_aligned && cycle - start < 100 * 123) @(posedge core_clk);
    check(rx_aligned, "link not aligned 100 us after start");
    $display("tb: aligned after %0d core cycles", cycle - start);
    repeat (1300) @(posedge core_clk);

    tx_go = 1;
    for (int i = 0; i < 3; i++) begin
      automatic real ppm = i == 0 ? 0.0 : i == 1 ? 100.0 : -100.0;
      sender_ppm = ppm;
      $display("tb: sender clock at %0.0f ppm", ppm);
      if (i == 0) begin
        rx_scenarios();
        ingress_reset();
      end else begin
        good_frame(i, "paced");
        send_idle(2600);
        good_frame(i + 1, "paced");
        send_idle(2600);
      end
      clock_stop(i == 0 ? 5 : 20);
      wait_sent();
      wait_rx_done(100, $sformatf("at %0.0f ppm", ppm));
    end
    check(realign_count == 0 && merged_count == 0,
          $sformatf("%0d realignments and %0d merged declarations on a healthy link", realign_count, merged_count));
    watch_scenarios();
    sender_ppm = 37.0;
    allow_merged = 1;
    stop_sweeps();
    allow_merged = 0;
    wait (tx_done);
    wait_tx_done(200);

    // core reset with a result half on the pins, then a result in the first cycle after release
    cut_request = 1;
    send_result(results[0], {result_names[0], " cut by core reset"}, 0, 1);
    wait (!cut_request);
    stop_allowed = 0;
    expect_rx(KIND_STOP, '0, '0, 0, "core reset closes the ingress");
    repeat (10) @(negedge core_clk);
    check(!tx_ready, "tx_ready high in core reset");
    core_rst = 0;
    tx_now = 1;
    send_result(results[results.size() - 1], {result_names[results.size() - 1], " after core reset"}, 0);
    send_idle(40);
    good_frame(0, "after core reset");
    wait_sent();
    wait_rx_done(100, "after core reset");
    wait_tx_done(200);
    crc_reset_sweep();
    check(tx_idle_words > 0, "no idle words decoded on the transmit pins");
    repeat (int'(2 * SENT_WINDOW)) @(posedge core_clk);
    check(sent_count == tx_frames, $sformatf("%0d frame_sent pulses for %0d complete result frames", sent_count,
                                             tx_frames));
    $display("tb: frame_sent %0d to %0d cycles ahead of the decoded frame end", sent_lag_low, sent_lag_high);
    $display("tb: %0d receive words and %0d result frames checked", rx_words, tx_frames);
    finish_bench();
  endtask

  initial run_plan();

  initial begin
    #(64'd20_000_000_000);
    fail_check("bench timeout");
    finish_bench();
  end

endmodule
