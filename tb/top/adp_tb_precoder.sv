module adp_tb_precoder #(
  parameter int NH = 8,
  parameter int BINS = 48
) (
  input wire       tx_clk_p,
  input wire [3:0] tx_lane_p
);
  import adp_tb_case_pkg::*;
  import adp_tb_frames_pkg::*;

  localparam real BIT_TIME = 32552.0 / 16.0;
  localparam int SHOWN_WORDS = 4;

  class expect_t;
    string name;
    int id = -1;
    logic [15:0] tag;
    bit tag_valid = 1;
    logic [3:0] status = NORMAL;
    int count = 1;
    words_t frame;
    words_t other;
    logic [63:0] info = '0;
    bit [7:0] allowed;
    bit optional = 0;
    bit may_cut = 0;
    bit merge = 0;
    bit tag_unknown = 0;
    bit [16:0] span[$];
  endclass

  expect_t expected[$];
  logic [15:0] next_sequence = '0;
  int results = 0;
  int normal_results = 0;
  int error_results = 0;
  int cuts = 0;
  bit flip_expected = $test$plusargs("flip_expected");
  bit flip_error = $test$plusargs("flip_error");
  bit flipped = 0;

  // result end times by frame id, for the latency check
  realtime result_time[int];
  logic [3:0] result_status[int];
  logic [63:0] result_header[int];
  bit result_cut[int];

  // info is what an error result in its place may carry
  function automatic expect_t expect_normal(string name, int id, logic [15:0] tag, words_t frame, logic [63:0] info);
    expect_t e = new;
    e.name = name;
    e.id = id;
    e.tag = tag;
    e.frame = frame;
    e.info = info;
    e.allowed = 8'b1;
    expected.push_back(e);
    return e;
  endfunction

  function automatic expect_t expect_error(string name, int id, logic [15:0] tag, bit tag_valid, logic [3:0] status,
                                           logic [63:0] info = '0);
    expect_t e = new;
    e.name = name;
    e.id = id;
    e.tag = tag;
    e.tag_valid = tag_valid;
    e.status = status;
    e.info = info;
    e.allowed = 8'b1 << status;
    expected.push_back(e);
    return e;
  endfunction

  // widens the newest expectation: more statuses, no result at all, a cut and a resend, or either tag valid bit
  function automatic void relax_last(bit [7:0] also_allowed, bit optional = 0, bit may_cut = 0,
                                     bit tag_unknown = 0);
    expect_t e = expected[expected.size() - 1];
    e.allowed |= also_allowed;
    e.optional |= optional;
    e.may_cut |= may_cut;
    e.tag_unknown |= tag_unknown;
  endfunction

  // a second model frame that the newest normal result may equal instead
  function automatic void allow_frame(words_t frame);
    expected[expected.size() - 1].other = frame;
  endfunction

  // untagged errors of one status whose counts add up to count, in one or more results
  function automatic void expect_merged(string name, logic [3:0] status, int count);
    expect_t e = expect_error(name, -1, '0, 0, status);
    e.count = count;
    e.merge = 1;
  endfunction

  // errors of the allowed statuses for a run of frame starts, merged in any way that the queue allows. Each
  // start is its tag with bit 16 set, or 0 for a start without a tag, and a result with a valid tag must carry
  // the tag of its first start.
  function automatic void expect_span(string name, bit [16:0] starts[$], bit [7:0] allowed);
    expect_t e = expect_error(name, -1, '0, 0, JUNK);
    e.allowed = allowed;
    e.span = starts;
    e.count = starts.size();
  endfunction

  function automatic bit pending();
    return expected.size() > 0;
  endfunction

  // lane decoder, both clock edges, aligned on four idle lane words

  logic [15:0] lane_bits[4];
  int bit_count = 0;
  int phase = -1;
  int idle_run = 0;
  realtime last_data_change = 0, last_clock_edge = 0;
  words_t frame_words;
  bit in_frame = 0;
  bit skipping = 0;
  int frame_length = 0;

  always @(tx_lane_p) begin
    if (phase >= 0 && $realtime - last_clock_edge < BIT_TIME / 4.0)
      fail_check($sformatf("egress lane changed %0t ps after a clock edge", $realtime - last_clock_edge));
    last_data_change = $realtime;
  end

  always @(tx_clk_p) begin
    if (phase >= 0 && $realtime - last_data_change < BIT_TIME / 4.0)
      fail_check($sformatf("egress clock edge %0t ps after a lane change", $realtime - last_data_change));
    last_clock_edge = $realtime;
    for (int lane = 0; lane < 4; lane++) lane_bits[lane] = {lane_bits[lane][14:0], tx_lane_p[lane]};
    bit_count++;
    if (phase < 0) begin
      if (lane_bits[0] == IDLE[15:0] && lane_bits[1] == IDLE[15:0] && lane_bits[2] == IDLE[15:0]
          && lane_bits[3] == IDLE[15:0]) begin
        phase = bit_count % 16;
        idle_run = 1;
      end
    end else if (bit_count % 16 == phase) begin
      link_word({lane_bits[3], lane_bits[2], lane_bits[1], lane_bits[0]});
    end
  end

  function automatic void link_word(logic [63:0] word);
    if (!in_frame) begin
      if (word == IDLE) begin
        idle_run++;
        skipping = 0;
      end else if (word == SYNC) begin
        check(idle_run >= 2, $sformatf("only %0d idle words before a result frame", idle_run));
        in_frame = 1;
        skipping = 0;
        frame_words = '{word};
        frame_length = 0;
      end else if (!skipping) begin
        // a word out of place is reported once, then the decoder searches for idle words again
        fail_check($sformatf("egress word %h between result frames", word));
        skipping = 1;
        phase = -1;
      end
      return;
    end

    // idle inside a result frame means the frame was cut, no payload word can equal it
    if (word == IDLE) begin
      frame_cut();
      in_frame = 0;
      idle_run = 1;
      return;
    end
    frame_words.push_back(word);
    if (frame_words.size() == 2) begin
      if (crc16(word[63:16]) != word[15:0]) begin
        fail_check($sformatf("result header %h fails its check, expected check %h", word, crc16(word[63:16])));
        in_frame = 0;
        skipping = 1;
        idle_run = 0;
        return;
      end
      frame_length = result_length(word, NH, BINS);
    end
    if (frame_length > 0 && frame_words.size() == frame_length) begin
      frame_done(frame_words);
      in_frame = 0;
      idle_run = 0;
    end
  endfunction

  function automatic bit in_result(int words);
    return in_frame && frame_words.size() >= words;
  endfunction

  // scoreboard

  function automatic string describe(logic [63:0] header);
    return $sformatf("tag %h sequence %0d status %0d tag valid %0d count %0d", header[63:48], header[47:32],
                     header[31:28], header[27], header[26:16]);
  endfunction

  function automatic bit accepts(expect_t e, logic [63:0] header);
    if (!e.allowed[header[30:28]] || header[31]) return 0;
    if (e.tag_unknown && !header[27]) return 1;
    if (header[31:28] == NORMAL || e.tag_valid) return header[63:48] == e.tag;
    return 1;
  endfunction

  function automatic void frame_cut();
    cuts++;
    if (expected.size() == 0 || frame_words.size() < 2 && !expected[0].may_cut) begin
      fail_check($sformatf("result frame cut after %0d words with none expected", frame_words.size()));
      return;
    end

    // cut ahead of its header: the frame sent again whole is checked against the same expectation
    if (frame_words.size() < 2) begin
      $display("tb: %s cut after %0d words on the pins, ahead of its header", expected[0].name, frame_words.size());
      pass_check();
      return;
    end
    if (!expected[0].may_cut) begin
      fail_check($sformatf("%s: result frame cut after %0d words", expected[0].name, frame_words.size()));
      return;
    end

    // a cut result is sent again whole, a normal one as lost to the core reset and an error one with its status
    $display("tb: %s cut after %0d words on the pins, %s", expected[0].name, frame_words.size(),
             describe(frame_words[1]));
    if (frame_words[1][31:28] != NORMAL && !accepts(expected[0], frame_words[1])) begin
      fail_check($sformatf("%s: cut result %s not expected", expected[0].name, describe(frame_words[1])));
      return;
    end
    expected[0].allowed = frame_words[1][31:28] == NORMAL ? 8'b1 << LOST : 8'b1 << frame_words[1][30:28];
    expected[0].may_cut = 0;
    if (expected[0].id >= 0) result_cut[expected[0].id] = 1;
    pass_check();
  endfunction

  function automatic void frame_done(words_t words);
    logic [63:0] header = words[1];
    int last = words.size() - 1;
    expect_t e;

    results++;
    check(words[last] == {crc32(words, 1, last - 1), 32'h0},
          $sformatf("result %s: crc word %h, computed %h", describe(header), words[last], crc32(words, 1, last - 1)));
    check(header[47:32] == next_sequence,
          $sformatf("result %s: sequence %0d, expected %0d", describe(header), header[47:32], next_sequence));

    // optional frames that left no result are passed over
    while (expected.size() > 1 && expected[0].optional && !accepts(expected[0], header)) begin
      $display("tb: %s left no result", expected[0].name);
      void'(expected.pop_front());
    end
    if (expected.size() == 0) begin
      fail_check($sformatf("result %s with none expected", describe(header)));
      next_sequence = header[47:32] + 16'(header[31:28] == NORMAL ? 1 : int'(header[26:16]));
      return;
    end
    e = expected.pop_front();
    next_sequence = header[47:32] + 16'(header[31:28] == NORMAL ? 1 : int'(header[26:16]));
    if (e.id >= 0) begin
      result_time[e.id] = $realtime;
      result_status[e.id] = header[31:28];
      result_header[e.id] = header;
    end

    if (!accepts(e, header)) begin
      fail_check($sformatf("%s: result %s, expected status %0d (allowed %b) tag %h tag valid %0d", e.name,
                           describe(header), e.status, e.allowed, e.tag, e.tag_valid));
      return;
    end

    if (header[31:28] == NORMAL) begin
      words_t model = expected_result(e.frame, e.tag, header[47:32]);
      int wrong = 0;
      normal_results++;
      if (e.other.size() > 0) begin
        if (header[26:16] == e.other[1][26:16]) begin
          model = expected_result(e.other, e.tag, header[47:32]);
        end else if (header[26:16] != e.frame[1][26:16]) begin
          fail_check($sformatf("%s: result of %0d pairs, but the model results have %0d or %0d", e.name,
                               header[26:16], e.frame[1][26:16], e.other[1][26:16]));
          return;
        end
      end
      if (flip_expected && !flipped) begin
        flipped = 1;
        model[3][0] = ~model[3][0];
        $display("tb: bit 0 of word 3 of the expected %s flipped", e.name);
      end
      check(words.size() == model.size(), $sformatf("%s: %0d result words, expected %0d", e.name, words.size(),
                                                    model.size()));
      for (int i = 1; i < words.size() && i < model.size(); i++) begin
        if (words[i] == model[i]) begin
          pass_check();
        end else begin
          wrong++;
          if (wrong <= SHOWN_WORDS)
            fail_check($sformatf("%s sequence %0d: word %0d is %h, expected %h", e.name, header[47:32], i, words[i],
                                 model[i]));
          else failed++;
        end
      end
      if (wrong > 0) $display("tb: %s: %0d of %0d words differ", e.name, wrong, model.size());
    end else if (e.span.size() > 0) begin
      int count = int'(header[26:16]);
      error_results++;
      check(count >= 1 && count <= e.span.size(), $sformatf("%s: result %s, expected a count up to %0d", e.name,
                                                            describe(header), e.span.size()));
      check(!header[27] || e.span[0] == {1'b1, header[63:48]},
            $sformatf("%s: result %s, its first frame start has tag %h valid %0d", e.name, describe(header),
                      e.span[0][15:0], e.span[0][16]));
      check(words.size() == 4, $sformatf("%s: error result of %0d words", e.name, words.size()));
      for (int n = 0; n < count && e.span.size() > 0; n++) void'(e.span.pop_front());
      if (e.span.size() > 0) expected.push_front(e);
    end else if (e.merge) begin
      error_results++;
      check(int'(header[26:16]) >= 1 && int'(header[26:16]) <= e.count,
            $sformatf("%s: result %s, expected a count up to %0d", e.name, describe(header), e.count));
      check(words.size() == 4, $sformatf("%s: error result of %0d words", e.name, words.size()));
      e.count -= int'(header[26:16]);
      if (e.count > 0) expected.push_front(e);
    end else begin
      error_results++;
      if (flip_error && !flipped) begin
        flipped = 1;
        e.count++;
        $display("tb: expected count of %s raised to %0d", e.name, e.count);
      end
      check(int'(header[26:16]) == e.count, $sformatf("%s: result %s, expected count %0d", e.name, describe(header),
                                                     e.count));
      check(header[27] == e.tag_valid || e.tag_unknown, $sformatf("%s: result %s has the wrong tag valid bit", e.name, describe(header)));
      check(words.size() == 4, $sformatf("%s: error result of %0d words", e.name, words.size()));
      check(words[2] == '0 || words[2] == e.info,
            $sformatf("%s: error result info %h, expected 0 or %h", e.name, words[2], e.info));
    end
  endfunction

endmodule
