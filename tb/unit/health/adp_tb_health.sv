module adp_tb_health #(
  parameter int NH = 8,
  parameter int BINS = 48
);
  import adp_tb_case_pkg::*;

  localparam int CORE_HALF = 4069;
  // a little slower than 61.44 MHz, so the clear meets every phase of core_clk
  localparam int BUS_HALF = 8200;

  localparam logic [2:0] KIND_SYNC = 3'd1;
  localparam logic [2:0] KIND_HDR_OK = 3'd2;
  localparam logic [2:0] KIND_HDR_BAD = 3'd3;
  localparam logic [2:0] KIND_DATA = 3'd4;
  localparam logic [2:0] KIND_EOF = 3'd5;
  localparam logic [2:0] KIND_JUNK = 3'd6;
  localparam logic [2:0] KIND_STOP = 3'd7;

  logic core_clk = 0, bus_clk = 0;
  logic board_core_rst = 0;
  logic link_clear = 0;
  logic rx_valid = 0;
  logic [2:0] rx_kind = '0;
  logic [63:0] rx_data = '0;
  logic rx_aligned = 0;
  logic rx_realign = 0, rx_realign_merged = 0, rx_spread_rejected = 0;
  logic [3:0] rx_realign_lanes = '0;
  logic [1:0] rx_realign_rule = '0;
  logic [15:0] rx_lane_offsets = '0;
  logic [255:0] health;

  adp_link_health dut (
    .core_clk, .board_core_rst, .link_clear, .rx_valid, .rx_kind, .rx_data, .rx_aligned, .rx_realign,
    .rx_realign_merged, .rx_realign_lanes, .rx_realign_rule, .rx_spread_rejected, .rx_lane_offsets, .health
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(BUS_HALF) bus_clk = ~bus_clk;

  function automatic logic [31:0] word(int index);
    return health[32 * (index - 12) +: 32];
  endfunction

  // expected state

  logic [31:0] realignments, lost_reports, header_errors, crc_errors, junk_runs;
  int lane_realignments[4];
  bit lane_named[4];
  bit by_slip, by_junk, spread_rejected;
  logic [3:0] last_lanes;
  bit last_lanes_known;
  int merged;
  logic [7:0] since_board_reset;
  logic [15:0] offsets;
  bit offsets_known;
  bit reference_valid, sync_open;
  logic [15:0] reference;
  int frames_without_header;

  function automatic void clear_counts();
    realignments = 0;
    lost_reports = 0;
    header_errors = 0;
    crc_errors = 0;
    junk_runs = 0;
    lane_realignments = '{0, 0, 0, 0};
    lane_named = '{0, 0, 0, 0};
    by_slip = 0;
    by_junk = 0;
    spread_rejected = 0;
    merged = 0;
  endfunction

  function automatic void board_reset_state();
    clear_counts();
    last_lanes = '0;
    last_lanes_known = 1;
    since_board_reset = 0;
    offsets_known = 0;
    reference_valid = 0;
    sync_open = 0;
    frames_without_header = 0;
  endfunction

  // a locked offset is {cycle, position}, and position 3 holds the earliest bit of a cycle
  function automatic logic [3:0] bit_time(logic [3:0] offset);
    return {offset[3:2], 2'b11} - {2'b00, offset[1:0]};
  endfunction

  function automatic void model_word(logic [2:0] kind, logic [63:0] data);
    if (sync_open && kind != KIND_HDR_OK) frames_without_header++;
    sync_open = kind == KIND_SYNC;
    case (kind)
      KIND_HDR_OK: begin
        automatic logic [15:0] difference = data[63:48] - reference;
        if (reference_valid && difference < 16'h8000) begin
          automatic int missing = int'(difference) - 1 - frames_without_header;
          if (missing > 0) lost_reports += 32'(missing);
        end
        reference = data[63:48];
        reference_valid = 1;
        frames_without_header = 0;
      end
      KIND_HDR_BAD: header_errors++;
      KIND_EOF: if (!data[0]) crc_errors++;
      KIND_JUNK: junk_runs++;
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] expected_word(int index, output logic [31:0] mask);
    logic [31:0] value = '0;
    mask = '1;
    case (index)
      12: value = realignments;
      13: value = lost_reports;
      14: value = header_errors;
      15: value = crc_errors;
      16: value = junk_runs;
      17: for (int lane = 0; lane < 4; lane++) value[8 * lane +: 8] = 8'(lane_realignments[lane]);
      18:
        for (int lane = 0; lane < 4; lane++) begin
          automatic logic [3:0] offset = offsets[4 * lane +: 4];
          value[8 * lane +: 8] = {rx_aligned, lane_named[lane], 2'(bit_time(offset) - bit_time(offsets[3:0])),
                                  offset};
          if (!offsets_known) mask[8 * lane +: 6] = '0;
        end
      19: begin
        value = {since_board_reset, 8'h0, 8'(merged), last_lanes, 1'b0, spread_rejected, by_junk, by_slip};
        if (!last_lanes_known) mask[7:4] = '0;
      end
      default: ;
    endcase
    return value;
  endfunction

  // every word against the expected state, a few cycles after the last input
  task automatic compare(string what);
    repeat (4) @(negedge core_clk);
    for (int index = 12; index < 20; index++) begin
      automatic logic [31:0] mask;
      automatic logic [31:0] expected = expected_word(index, mask);
      check((word(index) & mask) == (expected & mask),
            $sformatf("%s: word %0d is %h, expected %h mask %h", what, index, word(index), expected, mask));
    end
  endtask

  // inputs change on the falling edge, and every task starts and ends there

  task automatic stream(logic [2:0] kind, logic [63:0] data = '0);
    rx_valid = 1;
    rx_kind = kind;
    rx_data = data;
    model_word(kind, data);
    @(negedge core_clk);
    rx_valid = 0;
    rx_kind = '0;
    rx_data = '0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic logic [63:0] header(logic [15:0] tag);
    return {tag, 16'h5A5A, 8'd3, 24'h0};
  endfunction

  task automatic good_frame(logic [15:0] tag);
    stream(KIND_SYNC);
    stream(KIND_HDR_OK, header(tag));
    stream(KIND_DATA, 64'h0123_4567_89AB_CDEF);
    stream(KIND_EOF, 64'd1);
    idle(3);
  endtask

  task automatic bad_frame();
    stream(KIND_SYNC);
    stream(KIND_HDR_BAD, 64'hFFFF_0000_0000_1234);
    idle(3);
  endtask

  task automatic realign_pulse(logic [3:0] lanes, logic [1:0] rule);
    rx_realign = 1;
    rx_realign_lanes = lanes;
    rx_realign_rule = rule;
    realignments++;
    since_board_reset++;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        lane_named[lane] = 1;
        if (lane_realignments[lane] < 255) lane_realignments[lane]++;
      end
    if (rule[0]) by_slip = 1;
    if (rule[1]) by_junk = 1;
    last_lanes = lanes;
    last_lanes_known = 1;
    @(negedge core_clk);
    rx_realign = 0;
    rx_realign_lanes = '0;
    rx_realign_rule = '0;
  endtask

  task automatic merged_pulse(logic [3:0] lanes, logic [1:0] rule);
    rx_realign_merged = 1;
    rx_realign_lanes = lanes;
    rx_realign_rule = rule;
    if (merged < 255) merged++;
    @(negedge core_clk);
    rx_realign_merged = 0;
    rx_realign_lanes = '0;
    rx_realign_rule = '0;
  endtask

  task automatic align(bit aligned, logic [15:0] lane_offsets);
    rx_aligned = aligned;
    rx_lane_offsets = lane_offsets;
    if (aligned) begin
      offsets = lane_offsets;
      offsets_known = 1;
    end
    @(negedge core_clk);
  endtask

  task automatic board_reset();
    board_core_rst = 1;
    board_reset_state();
    idle(8);
    board_core_rst = 0;
    @(negedge core_clk);
  endtask

  // a toggle on a bus_clk edge, with every count but the realignments since the board reset cleared
  task automatic link_clear_toggle();
    @(posedge bus_clk);
    link_clear <= ~link_clear;
    clear_counts();
    last_lanes_known = 0;
    @(negedge core_clk);
  endtask

  // a header error in every cycle across the clear: the count restarts within 4 core_clk cycles of the
  // bus_clk edge, and the event of the clear cycle counts into the new period
  task automatic timed_clear(string what);
    logic [31:0] values[$];
    int drop = -1;
    bit running = 1;
    fork
      while (running) stream(KIND_HDR_BAD, 64'h1);
      begin
        idle(3 + $urandom_range(7));
        @(posedge bus_clk);
        link_clear <= ~link_clear;
        for (int k = 0; k < 10; k++) begin
          @(posedge core_clk);
          #1 values.push_back(word(14));
        end
        @(negedge core_clk);
        running = 0;
      end
    join
    idle(4);
    for (int k = 1; k < values.size() && drop < 0; k++) if (values[k] < values[k - 1]) drop = k;
    if (values[0] < 2) drop = 0;
    check(drop >= 0 && drop < 4, $sformatf("%s: header errors after the clear edge %p", what, values));
    if (drop >= 0) begin
      automatic bit counting = values[drop] == 1;
      for (int k = drop + 1; k < values.size(); k++) if (values[k] != values[k - 1] + 1) counting = 0;
      check(counting, $sformatf("%s: header errors after the clear edge %p, expected 1, 2, 3 from the clear", what,
                                values));
    end
    clear_counts();
    last_lanes_known = 0;
    header_errors = word(14);
  endtask

  // lost reports from the gap in the tags

  task automatic lost_steps();
    good_frame(16'd100);
    compare("first header after the board reset");
    good_frame(16'd101);
    compare("next tag");
    good_frame(16'd103);
    compare("tag 102 missing");
    bad_frame();
    good_frame(16'd105);
    compare("tag 104 missing behind a failed header");
    bad_frame();
    bad_frame();
    good_frame(16'd107);
    compare("one tag missing behind two failed headers");
    stream(KIND_JUNK, 64'h1111_2222_3333_4444);
    idle(2);
    good_frame(16'd110);
    compare("two tags missing behind a junk run");
    stream(KIND_SYNC);
    idle(2);
    good_frame(16'd112);
    compare("one tag missing behind a sync word without its header");
    stream(KIND_SYNC);
    stream(KIND_STOP);
    idle(2);
    good_frame(16'd114);
    compare("one tag missing behind a sync word cut by a stop");
    good_frame(16'd114);
    compare("tag sent again");
    good_frame(16'd113);
    compare("earlier tag");
    good_frame(16'd114);
    compare("after the earlier tag");

    // differences of 2**15 less one, 2**15 and 2**15 plus one, each judged from the count before it
    good_frame(16'(114 + 32767));
    compare("difference 32,767");
    lost_reports = word(13);
    good_frame(16'(114 + 32767 + 32768));
    compare("difference 32,768");
    lost_reports = word(13);
    good_frame(16'(114 + 32767 + 32768 + 32769));
    compare("difference 32,769");
    lost_reports = word(13);
    bad_frame();
    good_frame(16'(114 + 32767 + 32768 + 32769 + 40000));
    bad_frame();
    bad_frame();
    good_frame(16'(114 + 32767 + 32768 + 32769 + 40000 + 5));
    compare("failed headers ahead of a moved reference");

    // the 16-bit tag wraps
    good_frame(16'hFFFE);
    good_frame(16'h0001);
    compare("tags 0xFFFF and 0x0000 missing");

    // a header every cycle
    for (int i = 0; i < 20; i++) begin
      stream(KIND_SYNC);
      stream(KIND_HDR_OK, header(16'(3 + 2 * i)));
    end
    compare("back to back frames, one tag missing ahead of each");
    stream(KIND_EOF, 64'd0);
    stream(KIND_EOF, 64'd1);
    stream(KIND_EOF, 64'd0);
    stream(KIND_JUNK, 64'd0);
    stream(KIND_HDR_BAD, 64'd0);
    stream(KIND_DATA, 64'd0);
    compare("crc errors, junk run and header error back to back");
  endtask

  // realignments, lanes, rules and the merged count

  task automatic realign_steps();
    logic [3:0] lanes[6] = '{4'b0001, 4'b0100, 4'b1010, 4'b1111, 4'b0000, 4'b0010};
    logic [1:0] rules[6] = '{2'b01, 2'b01, 2'b01, 2'b01, 2'b10, 2'b01};

    // lanes and rules without a pulse count nothing
    rx_realign_lanes = 4'b1111;
    rx_realign_rule = 2'b11;
    idle(3);
    rx_realign_lanes = '0;
    rx_realign_rule = '0;
    compare("lanes and rule without a pulse");

    merged_pulse(4'b0110, 2'b01);
    merged_pulse(4'b0000, 2'b10);
    compare("merged declarations");
    foreach (lanes[i]) begin
      realign_pulse(lanes[i], rules[i]);
      idle(i);
      compare($sformatf("realignment naming lanes %b by rule %b", lanes[i], rules[i]));
    end
    merged_pulse(4'b1000, 2'b01);
    compare("merged declaration keeps the lanes of the last realignment");
    rx_spread_rejected = 1;
    spread_rejected = 1;
    @(negedge core_clk);
    rx_spread_rejected = 0;
    compare("spread rejected for one cycle");
    link_clear_toggle();
    compare("link clear");
    realign_pulse(4'b1000, 2'b11);
    compare("realignment by both rules");
    link_clear_toggle();
    compare("link clear after a realignment by both rules");

    // saturation at 255 and the count since the board reset wrapping at 256
    for (int i = 0; i < 300; i++) begin
      realign_pulse(4'b1001, 2'b01);
      merged_pulse(4'b0110, 2'b01);
    end
    compare("300 realignments and 300 merged declarations");
    realign_pulse(4'b0010, 2'b10);
    compare("realignment after saturation");
    link_clear_toggle();
    compare("link clear after saturation");
  endtask

  // locked offsets and lane spread

  task automatic offset_steps();
    // lane 1 one bit after lane 0, lane 3 one bit before, in either order within a cycle and across
    // cycles and the wrap of the history
    logic [15:0] settings[6] = '{16'h6666, 16'hC323, 16'hDC3C, 16'h7607, 16'h9FF8, 16'h7110};
    foreach (settings[i]) begin
      align(1, settings[i]);
      compare($sformatf("aligned with offsets %h", settings[i]));
    end
    align(0, 16'h2A5E);
    compare("offsets held while not aligned");
    align(0, 16'h7777);
    compare("offsets held while not aligned, changed again");
    link_clear_toggle();
    compare("offsets kept by a link clear");
    align(1, 16'h7777);
    compare("aligned again");
  endtask

  task automatic run_plan();
    #1 board_core_rst = 1;
    board_reset_state();
    repeat (8) @(negedge core_clk);
    board_core_rst = 0;
    @(negedge core_clk);
    compare("after the board reset");

    offset_steps();
    lost_steps();
    realign_steps();

    // the clear leaves the reference tag and the frames started since it
    bad_frame();
    good_frame(16'd500);
    compare("reference before the clear");
    bad_frame();
    link_clear_toggle();
    bad_frame();
    good_frame(16'd504);
    compare("tags 501 to 503 missing behind two failed headers across a clear");
    for (int i = 0; i < 8; i++) begin
      realign_pulse(4'(1 << (i % 4)), 2'b01);
      merged_pulse(4'b0001, 2'b01);
      bad_frame();
      stream(KIND_EOF, 64'd0);
      stream(KIND_JUNK, 64'd0);
      good_frame(16'(600 + 3 * i));
      rx_spread_rejected = 1;
      spread_rejected = 1;
      @(negedge core_clk);
      rx_spread_rejected = 0;
      timed_clear($sformatf("timed clear %0d", i));
      compare($sformatf("after timed clear %0d", i));
    end

    // the board reset clears everything, the reference tag included
    realign_pulse(4'b0100, 2'b01);
    good_frame(16'd700);
    board_reset();
    compare("board reset");
    good_frame(16'd900);
    compare("first header after the second board reset");

    // lost reports wrap at 2**32
    for (int i = 1; i <= 131_100; i++) begin
      stream(KIND_SYNC);
      stream(KIND_HDR_OK, header(16'(900 + 32767 * i)));
    end
    compare("131,100 gaps of 32,766 tags");

    finish_bench();
  endtask

  initial run_plan();

  initial begin
    #(64'd20_000_000_000);
    fail_check("bench timeout");
    finish_bench();
  end

endmodule
