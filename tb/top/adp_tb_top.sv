module adp_tb_top #(
  parameter int NH = 8,
  parameter int BINS = 48
);
  import adp_tb_case_pkg::*;
  import adp_tb_frames_pkg::*;

  localparam int REF_HALF = 16_276;
  localparam int INTERVAL_WORDS = NH == 4 ? 2560 : 5120;
  localparam int FRAME_WORDS = NH * 8 * BINS / 2 + 3;
  localparam realtime LATENCY_LIMIT = 1.0e9;

  localparam logic [7:0] OK = 8'hA0;
  localparam logic [7:0] DOMAIN = 8'hA1;
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONFIG = 16'h0004;
  localparam logic [15:0] CONTROL = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] IRQ_STATUS = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] COUNTERS = 16'h0040;

  localparam int FRAMES = 0;
  localparam int RESULTS_NORMAL = 1;
  localparam int HEADER_ERRORS = 2;
  localparam int CRC_ERRORS = 3;
  localparam int TRUNCATED_COUNT = 4;
  localparam int REFUSED_COUNT = 6;
  localparam int JUNK_RUNS = 8;
  localparam int LOST_COUNT = 7;
  localparam int EARLY_STARTS = 9;
  localparam int RESULTS_SENT = 11;

  // board

  logic ref_clk = 0;
  logic rst_n = 0;
  wire irq_n;
  wire rx_clk_p;
  wire [3:0] rx_lane_p;
  wire tx_clk_p;
  wire [3:0] tx_lane_p;
  wire qspi_sck, qspi_cs_n;
  wire [3:0] qspi_io;

  always #(REF_HALF) ref_clk = ~ref_clk;

`ifdef NETLIST
  // a synthesized netlist has its image built in and no parameters
  adp_top dut (
    .ref_clk, .rst_n, .irq_n, .rx_clk_p, .rx_lane_p, .tx_clk_p, .tx_lane_p, .qspi_sck, .qspi_cs_n, .qspi_io
  );
`else
  adp_top #(.NH(NH), .BINS(BINS)) dut (
    .ref_clk, .rst_n, .irq_n, .rx_clk_p, .rx_lane_p, .tx_clk_p, .tx_lane_p, .qspi_sck, .qspi_cs_n, .qspi_io
  );
`endif

  adp_tb_sender sender (.rx_clk_p, .rx_lane_p);

  adp_tb_host host (.qspi_sck, .qspi_cs_n, .qspi_io);

  adp_tb_precoder #(.NH(NH), .BINS(BINS)) precoder (.tx_clk_p, .tx_lane_p);

  // cases of the image, by name

  case_t cases[string];
  string scenario;
  logic [15:0] next_tag = 16'h5A00;
  int next_id = 0;

  function automatic void load_cases();
    string names[$];
    case_t loaded;
    case_names(names);
    foreach (names[i])
      if (load_case(names[i], loaded)) cases[names[i]] = loaded;
  endfunction

  // the 52-bin images have one case, which stands in for every other
  function automatic string image_case(string name);
    if (BINS == 52 && !cases.exists(name) && cases.exists("wide")) return "wide";
    return name;
  endfunction

  function automatic bit have_case(string name);
    if (cases.exists(name)) return 1;
    fail_check($sformatf("case %s missing", name));
    return 0;
  endfunction

  // frames, tags counted by the sender as a real one does

  bit paced[int];

  function automatic words_t case_frame(string name);
    name = image_case(name);
    if (!have_case(name)) return '{};
    return retag_report(cases[name].report, next_tag);
  endfunction

  function automatic logic [63:0] known_info(words_t frame);
    return {frame[1][47:32], 8'h0, frame[1][31:24], 32'h0};
  endfunction

  function automatic int queue(words_t frame, int gap, bit is_paced, int idle_before = 2, int stop_word = -1,
                               int stop_bit = 0, real stop_us = 0.0);
    int id = next_id++;
    sender.queue_frame(frame, id, gap, idle_before, stop_word, stop_bit, stop_us);
    if (is_paced) paced[id] = 1;
    next_tag++;
    return id;
  endfunction

  function automatic int send_report(string name, int gap = INTERVAL_WORDS, bit is_paced = 1);
    words_t frame = case_frame(name);
    logic [15:0] tag = next_tag;
    int id;
    name = image_case(name);
    if (frame.size() == 0) return -1;
    id = queue(frame, gap, is_paced);
    void'(precoder.expect_normal($sformatf("%s tag %h", name, tag), id, tag, cases[name].result, known_info(frame)));
    return id;
  endfunction

  // a report frame that must end as an error result of the given status
  function automatic int send_failing(string what, words_t frame, logic [3:0] status, bit tag_valid,
                                      int gap = INTERVAL_WORDS, int stop_word = -1, int stop_bit = 0,
                                      real stop_us = 0.0);
    logic [15:0] tag = next_tag;
    int id = queue(frame, gap, 1, 2, stop_word, stop_bit, stop_us);
    void'(precoder.expect_error($sformatf("%s tag %h", what, tag), id, tag, tag_valid, status, known_info(frame)));
    return id;
  endfunction

  function automatic words_t flip_bit(words_t frame, int index, int bit_index);
    words_t copy = frame;
    copy[index][bit_index] = ~copy[index][bit_index];
    return copy;
  endfunction

  // a frame of the other image's size with zero samples and good checks
  function automatic words_t other_size_frame();
    words_t frame;
    int columns = NH == 4 ? 8 : 4;
    logic [7:0] code = size_code(columns, BINS);
    frame.push_back(SYNC);
    frame.push_back(with_check({next_tag, 16'h0777, code, 24'h0}));
    for (int i = 0; i < columns * 8 * BINS / 2; i++) frame.push_back(64'h0);
    frame.push_back({crc32(frame, 1, frame.size() - 1), 32'h0});
    return frame;
  endfunction

  function automatic void send_junk(int runs, int words, int idle_before = 2);
    for (int run = 0; run < runs; run++) begin
      words_t junk;
      for (int i = 0; i < words; i++) junk.push_back(64'h0123_4567_89AB_CDEF ^ 64'(run * 64'h1_0001_0001) ^ 64'(i));
      sender.queue_frame(junk, -1, 0, idle_before);
    end
  endfunction

  // host access

  task automatic read_check(logic [15:0] address, logic [7:0] status, logic [31:0] value, string what);
    logic [7:0] got_status;
    logic [31:0] got;
    host.read(address, got_status, got);
    check(got_status == status && got == value, $sformatf("%s: read %h gave status %h value %h, expected %h %h",
                                                           what, address, got_status, got, status, value));
  endtask

  task automatic write_check(logic [15:0] address, logic [31:0] data, string what);
    logic [7:0] got_status;
    host.write(address, data, got_status);
    check(got_status == OK, $sformatf("%s: write %h to %h gave status %h", what, data, address, got_status));
  endtask

  task automatic read_counter(int index, output logic [31:0] value);
    logic [7:0] status;
    host.read(COUNTERS + 16'(4 * index), status, value);
    check(status == OK, $sformatf("counter %0d read gave status %h", index, status));
  endtask

  task automatic counter_check(int index, logic [31:0] value, string name);
    logic [31:0] got;
    read_counter(index, got);
    check(got == value, $sformatf("counter %s is %0d, expected %0d", name, got, value));
  endtask

  task automatic identify();
    logic [7:0] code = size_code(NH, BINS);
    read_check(ID, OK, 32'h4144_5058, "identification");
    read_check(CONFIG, OK, {8'd1, 6'd0, code[1:0], 8'(BINS), 8'(NH)}, "configuration");
  endtask

  // waits

  // delays computed at run time are never zero here
  /* verilator lint_off ZERODLY */
  task automatic wait_us(real us);
    #(us * 1.0e6);
  endtask
  /* verilator lint_on ZERODLY */

  task automatic wait_results(real limit_us, string what);
    realtime start = $realtime;
    while ((precoder.pending() || !sender.idle_now()) && $realtime - start < limit_us * 1.0e6) wait_us(1.0);
    if (precoder.pending()) begin
      fail_check($sformatf("%s: %0d results missing after %0.0f us, next %s", what, precoder.expected.size(),
                           limit_us, precoder.expected[0].name));
      precoder.expected.delete();
    end else begin
      pass_check();
    end
  endtask

  task automatic wait_sent(int id);
    while (!sender.end_time.exists(id)) wait_us(0.1);
  endtask

  task automatic wait_word(int id, int word);
    while (!(sender.current_id == id && sender.current_word >= word) && !sender.end_time.exists(id)) wait_us(0.05);
    check(!sender.end_time.exists(id), $sformatf("frame %0d ended before its word %0d was seen", id, word));
  endtask

  realtime worst_latency = 0;

  function automatic void check_latency();
    foreach (precoder.result_time[id]) begin
      realtime latency;
      if (!sender.end_time.exists(id) || !paced.exists(id)) continue;
      latency = precoder.result_time[id] - sender.end_time[id];
      if (latency > worst_latency) worst_latency = latency;
      check(latency < LATENCY_LIMIT, $sformatf("frame %0d: result %0.1f us after its last input word", id,
                                               latency / 1.0e6));
    end
    precoder.result_time.delete();
  endfunction

  // registers

  task automatic read_status(output logic [31:0] value);
    logic [7:0] status;
    host.read(STATUS, status, value);
    check(status == OK, $sformatf("status read gave status %h", status));
  endtask

  // polls STATUS until the masked bits read as wanted, returns the time taken in us
  task automatic wait_status(logic [31:0] mask, logic [31:0] wanted, real limit_us, string what, output real taken);
    realtime start = $realtime;
    logic [31:0] value;
    do read_status(value);
    while ((value & mask) != wanted && $realtime - start < limit_us * 1.0e6);
    taken = ($realtime - start) / 1.0e6;
    check((value & mask) == wanted, $sformatf("%s: STATUS %h after %0.1f us", what, value, taken));
  endtask

  logic [5:0] stop_shift = 6'd16;

  function automatic logic [31:0] control(bit rx, bit core, bit engine);
    return {18'h0, stop_shift, 5'h0, engine, core, rx};
  endfunction

  // a soft reset held for hold_us, with accesses during it and in the first cycle after it
  task automatic soft_reset(int domain, real hold_us);
    logic [31:0] value;
    logic [7:0] status;
    real taken;
    string name = domain == 0 ? "rx" : domain == 1 ? "core" : "engine";
    logic [31:0] in_reset = 32'(1) << domain;

    write_check(CONTROL, control(domain == 0, domain == 1, domain == 2), {name, " soft reset"});
    $display("tb: %s soft reset at %0.1f us", name, $realtime / 1.0e6);
    wait_status(in_reset, in_reset, 10.0, {name, " in reset"}, taken);
    if (domain == 1) read_check(COUNTERS, DOMAIN, 32'hDEAD_DEAD, "counter read in core reset");
    wait_us(hold_us);
    write_check(CONTROL, control(0, 0, 0), {name, " soft reset release"});

    // first access after the release
    if (domain == 1) begin
      host.read(COUNTERS, status, value);
      check(status == OK || status == DOMAIN && value == 32'hDEAD_DEAD,
            $sformatf("first counter read after the core reset gave %h %h", status, value));
    end else begin
      host.read(STATUS, status, value);
      check(status == OK, $sformatf("first status read after the %s reset gave status %h", name, status));
    end
    $display("tb: first access after the %s reset answered %h with %h", name, status, value);
    wait_status(in_reset, 32'h0, 10.0, {name, " out of reset"}, taken);
    if (domain == 1) begin
      host.read(COUNTERS, status, value);
      check(status == OK, $sformatf("counter read after the core reset gave status %h", status));
    end
    if (domain != 2) wait_status(32'h18, 32'h18, 100.0, {name, " reset relock"}, taken);
  endtask

  // start-up, the sender's clock comes up after the board reset

  task automatic start_up();
    real taken;
    load_cases();
    if (cases.num() == 0) fail_check("no cases loaded");
    wait_us(1.0);
    rst_n = 1;
    sender.phase_ps = real'($urandom_range(4000));
    wait_us(1.0);
    sender.enable = 1;
    identify();
    wait_status(32'h18, 32'h18, 20.0, "start-up alignment", taken);
    while (sender.words_sent < longint'(sender.restart_idle)) wait_us(0.1);
  endtask

  // scenarios

  string names_with_pairs[2] = '{"multipath", "weak"};
  real latency_us = NH == 4 ? 400.0 : 700.0;
  real interval_us = NH == 4 ? 83.34 : 166.67;

  task automatic smoke();
    void'(send_report("multipath"));
    void'(send_report("single"));
    void'(send_report("zero"));
    wait_results(2 * interval_us + latency_us, "smoke");
    counter_check(FRAMES, 3, "frames");
    counter_check(RESULTS_NORMAL, 3, "results_normal");
    counter_check(RESULTS_SENT, 3, "results_sent");
  endtask

  task automatic early_stop();
    void'(send_report("multipath"));
    for (int i = 0; i < 3; i++) void'(send_report("single"));
    wait_results(3 * interval_us + latency_us, "early_stop");
  endtask

  task automatic crc_error();
    words_t frame;
    write_check(IRQ_STATUS, 32'hF, "start-up events clear");
    write_check(IRQ_ENABLE, 32'h1, "error interrupt enable");
    check(irq_n === 1'b1, "irq_n low before any error");
    void'(send_report("multipath"));
    frame = case_frame("weak");
    void'(send_failing("payload bit error", flip_bit(frame, 2 + frame.size() / 3, 17), CRC, 1));
    void'(send_report("single"));
    frame = case_frame("saturated");
    void'(send_failing("crc word error", flip_bit(frame, frame.size() - 1, 40), CRC, 1));
    void'(send_report("zero"));
    wait_results(4 * interval_us + latency_us, "crc_error");
    counter_check(CRC_ERRORS, 2, "crc_errors");

    // the error interrupt holds until it is written back
    check(irq_n === 1'b0, "irq_n high after crc errors");
    read_check(IRQ_STATUS, OK, 32'h1, "error interrupt");
    write_check(IRQ_STATUS, 32'h1, "error interrupt clear");
    read_check(IRQ_STATUS, OK, 32'h0, "error interrupt cleared");
    check(irq_n === 1'b1, "irq_n low after the interrupt was cleared");
  endtask

  task automatic header_error();
    words_t frame;
    void'(send_report("multipath"));
    void'(send_failing("header check error", flip_bit(case_frame("weak"), 1, 50), HEADER, 0));
    void'(send_report("single"));
    frame = case_frame("edges");
    frame[1] = with_check({frame[1][63:32], 8'h07, frame[1][23:0]});
    void'(send_failing("unknown size code", frame, HEADER, 0));
    void'(send_report("zero"));
    void'(send_failing("other image size", other_size_frame(), SIZE, 1));
    void'(send_report("close"));
    send_junk(1, 3);
    void'(precoder.expect_error("junk run", -1, '0, 0, JUNK));
    void'(send_report("single"));
    wait_results(8 * interval_us + latency_us, "header_error");
    counter_check(HEADER_ERRORS, 2, "header_errors");
  endtask

  task automatic clock_stop();
    real taken;
    int id;
    void'(send_report("multipath"));

    // stop inside the header, then in mid-payload
    for (int n = 0; n < 2; n++) begin
      words_t frame = case_frame(n == 0 ? "weak" : "saturated");
      int stop_word = n == 0 ? 1 : FRAME_WORDS / 2;
      id = send_failing(n == 0 ? "clock stop in the header" : "clock stop in the payload", frame, TRUNCATED, n == 1,
                        INTERVAL_WORDS, stop_word, 7, n == 0 ? 20.0 : 50.0);

      // a sync word still in the rx_clk gearing when the clock stops never reaches the core, so it takes no number
      if (n == 0) precoder.relax_last(8'h0, 1);
      while (!sender.stopped) wait_us(0.1);
      wait_status(32'h09, 32'h01, 5.0, "clock stop seen", taken);
      $display("tb: clock stop seen in STATUS %0.1f us after the stop", taken);
      while (sender.stopped) wait_us(0.1);
      wait_status(32'h19, 32'h18, 100.0, "relock", taken);
      $display("tb: relock seen in STATUS %0.1f us after the clock returned", taken);
      void'(send_report(n == 0 ? "single" : "zero"));
    end
    void'(send_report("close"));
    wait_results(3 * interval_us + latency_us + 100.0, "clock_stop");
    counter_check(TRUNCATED_COUNT, 32'(precoder.error_results), "truncated");
    read_check(IRQ_STATUS, OK, 32'hF, "error, clock stop, alignment and alignment lost events");
    check(irq_n === 1'b1, "irq_n low with every interrupt disabled");
  endtask

  // junk runs while a report waits for its engine merge, and the tagged error behind them keeps its tag
  task automatic flood();
    void'(send_report("multipath"));
    send_junk(70, 1, 1);
    precoder.expect_merged("junk flood", JUNK, 70);
    void'(send_failing("crc error behind the flood", flip_bit(case_frame("weak"), 5, 3), CRC, 1, 0));
    void'(send_report("single"));
    wait_results(2 * interval_us + latency_us, "flood");
    counter_check(JUNK_RUNS, 70, "junk_runs");
  endtask

  // 14 junk runs and a cut frame move the next report 16 sequence numbers on while the first is in its engine
  task automatic table_reuse();
    words_t frame;
    logic [15:0] tag;
    int id;
    id = send_report("multipath");
    wait_sent(id);
    wait_us(1.2 * interval_us);
    send_junk(14, 2, 1);
    precoder.expect_merged("junk runs", JUNK, 14);
    frame = case_frame("weak");
    frame = frame[0:FRAME_WORDS / 2];
    tag = next_tag;
    id = queue(frame, 0, 0);
    void'(precoder.expect_error($sformatf("frame cut by a sync word tag %h", tag), id, tag, 1, TRUNCATED,
                                known_info(frame)));
    frame = case_frame("single");
    tag = next_tag;
    id = queue(frame, 0, 0, 0);
    void'(precoder.expect_normal($sformatf("single after the cut tag %h", tag), id, tag,
                                 cases[image_case("single")].result, known_info(frame)));
    void'(send_report("zero"));
    wait_results(2 * interval_us + latency_us, "table_reuse");
  endtask

  task automatic reset_rx();
    int id;
    void'(send_report("multipath"));
    id = send_failing("ingress reset in the payload", case_frame("weak"), TRUNCATED, 1);
    wait_word(id, FRAME_WORDS / 4);
    soft_reset(0, 5.0);
    void'(send_report("single"));
    void'(send_report("zero"));
    wait_results(2 * interval_us + latency_us, "reset_rx");

    // a reset with no frame on the link ends nothing
    soft_reset(0, 2.0);
    void'(send_report("close"));
    wait_results(latency_us, "reset_rx while idle");
  endtask

  task automatic reset_core();
    int id;

    // a report in its engine
    id = send_failing("core reset in the engine", case_frame("multipath"), LOST, 1);
    wait_sent(id);
    wait_us(1.8 * interval_us);
    soft_reset(1, 5.0);
    wait_us(10.0);

    // a result on the pins and a report waiting for its pair list
    void'(send_report("multipath"));
    precoder.relax_last(8'h0, 0, 1);
    id = send_failing("core reset behind a cut result", case_frame("weak"), LOST, 1);
    while (!precoder.in_result(2)) wait_us(0.1);
    soft_reset(1, 5.0);
    wait_us(10.0);
    void'(send_report("single"));
    void'(send_report("zero"));
    wait_results(2 * interval_us + latency_us, "reset_core");
  endtask

  task automatic reset_engine();
    int id;
    int lost_seen = 0;
    id = send_failing("engine reset in the engine", case_frame("multipath"), LOST, 1);
    wait_sent(id);
    wait_us(1.8 * interval_us);
    soft_reset(2, 5.0);

    // the grid may or may not have started, both outcomes are allowed
    id = send_report("saturated");
    precoder.relax_last(8'b1 << LOST);
    wait_sent(id);
    wait_us(0.75 * interval_us);
    soft_reset(2, 2.0);
    void'(send_report("single"));
    void'(send_report("zero"));
    wait_results(2 * interval_us + latency_us, "reset_engine");
    foreach (precoder.result_status[i]) if (precoder.result_status[i] == LOST) lost_seen++;
    counter_check(LOST_COUNT, 32'(lost_seen), "lost");
  endtask

  task automatic burst();
    int refused_seen = 0;

    // five frames two idle words apart, the third finds both buffer halves taken
    for (int i = 0; i < 5; i++) begin
      words_t frame = case_frame(i % 2 == 0 ? "multipath" : "weak");
      logic [15:0] tag = next_tag;
      int id = queue(frame, i == 0 ? INTERVAL_WORDS : 0, 0);
      if (i == 2) begin
        void'(precoder.expect_error($sformatf("burst frame %0d tag %h", i, tag), id, tag, 1, REFUSED,
                                    known_info(frame)));
      end else begin
        void'(precoder.expect_normal($sformatf("burst frame %0d tag %h", i, tag), id, tag,
                                     cases[image_case(i % 2 == 0 ? "multipath" : "weak")].result,
                                     known_info(frame)));
        if (i > 2) precoder.relax_last(8'b1 << REFUSED);
      end
    end
    wait_results(3 * latency_us, "burst");
    foreach (precoder.result_status[id]) if (precoder.result_status[id] == REFUSED) refused_seen++;
    $display("tb: %0d of 5 burst frames refused", refused_seen);
    counter_check(REFUSED_COUNT, 32'(refused_seen), "refused");
    counter_check(EARLY_STARTS, 4, "early_starts");

    // paced again afterwards
    void'(send_report("single", 2 * INTERVAL_WORDS));
    void'(send_report("zero"));
    wait_results(2 * interval_us + latency_us, "after the burst");
  endtask

  // the model result cut down to its first pick, with the count made 1
  function automatic words_t first_pick_result(words_t full);
    int stride = 1 + NH * 4 + BINS;
    int pairs = int'(full[1][26:16]);
    words_t cut = '{full[0], {full[1][63:27], 11'd1, full[1][15:0]}, full[2]};
    logic [36:0] first_power = '0, second_power = '0;
    for (int n = 0; n < pairs; n++) begin
      logic [63:0] descriptor = full[3 + n * stride];
      if (descriptor[51:48] == 4'd1) second_power = descriptor[36:0];
      if (descriptor[51:48] != 4'd0) continue;
      first_power = descriptor[36:0];
      for (int i = 0; i < stride; i++) cut.push_back(full[3 + n * stride + i]);
    end
    check(cut.size() == 3 + stride && second_power < first_power,
          "case without a first pick stronger than its second, the stop rule cannot be predicted");
    cut.push_back(full[full.size() - 1]);
    return cut;
  endfunction

  // stop_shift 0 ends every report after its first pick, set and cleared under an engine reset
  task automatic stop_shift_change();
    stop_shift = 6'd0;
    soft_reset(2, 2.0);
    read_check(CONTROL, OK, control(0, 0, 0), "stop_shift 0");
    foreach (names_with_pairs[i]) begin
      string name = image_case(names_with_pairs[i]);
      words_t frame = case_frame(name);
      logic [15:0] tag = next_tag;
      int id;
      if (frame.size() == 0) continue;
      id = queue(frame, INTERVAL_WORDS, 1);
      void'(precoder.expect_normal($sformatf("%s first pick tag %h", name, tag), id, tag,
                                   first_pick_result(cases[name].result), known_info(frame)));
    end
    wait_results(interval_us + latency_us, "stop_shift 0");
    stop_shift = 6'd16;
    soft_reset(2, 2.0);
    read_check(CONTROL, OK, control(0, 0, 0), "stop_shift 16");
    void'(send_report("single"));
    void'(send_report("multipath"));
    wait_results(interval_us + latency_us, "stop_shift 16");
  endtask

  // frame starts swept across a soft reset write, about a word apart

  bit sweep_armed = 0;
  real sweep_offset_ps = 0.0;
  int sweep_cycle = 6;
  int sweep_step_ns = 35;

  initial forever begin
    wait (sweep_armed);
    while (!(host.cycle == sweep_cycle && host.qspi_sck)) wait_us(0.001);
    wait_us(sweep_offset_ps / 1.0e6);
    sender.go = 1;
    sweep_armed = 0;
  end

  task automatic reset_sweep(int domain, int trials);
    int outcome[string];
    int id;
    for (int n = 0; n < trials; n++) begin
      logic [15:0] tag = next_tag;
      id = queue(case_frame("single"), 0, 0);
      sender.hold_last();
      void'(precoder.expect_error($sformatf("sweep %0d tag %h", n, tag), id, tag, 1, domain == 0 ? TRUNCATED : LOST,
                                  known_info(case_frame("single"))));
      precoder.relax_last(8'h0, 1, 0, 1);
      sweep_offset_ps = 1000.0 * sweep_step_ns * n;
      sweep_armed = 1;
      soft_reset(domain, 2.0);
      wait_sent(id);
      wait_us(2.0);
    end
    void'(send_report("single", 0));
    void'(send_report("zero"));
    wait_results(interval_us + latency_us, "reset sweep");
    for (int i = id + 1 - trials; i <= id; i++) begin
      string key = "no result";
      if (precoder.result_header.exists(i))
        key = $sformatf("status %0d tag valid %0d", precoder.result_header[i][31:28], precoder.result_header[i][27]);
      $display("tb: sweep trial %0d, frame start %0d ns after the rising edge of cycle %0d: %s", i + trials - id - 1,
               sweep_step_ns * (i + trials - id - 1), sweep_cycle, key);
      outcome[key]++;
    end
    foreach (outcome[key]) $display("tb: sweep outcome %s in %0d of %0d trials", key, outcome[key], trials);
  endtask

  // reports at the pacing limit, every case of the image in turn
  task automatic pacing(int reports);
    string names[$];
    foreach (cases[name]) names.push_back(name);
    for (int i = 0; i < reports; i++) void'(send_report(names[i % names.size()]));
    wait_results(reports * interval_us + latency_us, "pacing");
    check(precoder.normal_results == reports, $sformatf("%0d normal results for %0d reports",
                                                        precoder.normal_results, reports));
    counter_check(EARLY_STARTS, 0, "early_starts of a paced sender");
  endtask

  task automatic run();
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "smoke";
    void'($value$plusargs("sweep_cycle=%d", sweep_cycle));
    void'($value$plusargs("sweep_step_ns=%d", sweep_step_ns));
    $display("tb: scenario %s NH=%0d BINS=%0d", scenario, NH, BINS);
    case (scenario)
      "drift_plus": sender.ppm = 100.0;
      "drift_minus": sender.ppm = -100.0;
      default: sender.ppm = 0.0;
    endcase
    start_up();
    case (scenario)
      "smoke": smoke();
      "early_stop": early_stop();
      "crc_error": crc_error();
      "header_error": header_error();
      "clock_stop": clock_stop();
      "reset_rx": reset_rx();
      "reset_core": reset_core();
      "reset_engine": reset_engine();
      "burst": burst();
      "flood": flood();
      "table_reuse": table_reuse();
      "stop_shift": stop_shift_change();
      "reset_rx_sweep": reset_sweep(0, 40);
      "reset_core_sweep": reset_sweep(1, 40);
      "pacing": pacing(12);
      "drift_plus", "drift_minus", "drift_zero": pacing(16);
      default: fail_check($sformatf("unknown scenario %s", scenario));
    endcase
    check_latency();

    // nothing more may leave once every expected result is in
    wait_us(20.0);
    check(precoder.results > 0, "no result decoded");
    $display("tb: %0d results (%0d normal, %0d error, %0d cut), worst paced latency %0.1f us, %0.1f us simulated",
             precoder.results, precoder.normal_results, precoder.error_results, precoder.cuts,
             worst_latency / 1.0e6, $realtime / 1.0e6);
    $display("tb: sender clock set to %0.1f ppm, measured %0.1f ppm over %0d words", sender.ppm,
             sender.measured_ppm(), sender.words_sent);
    finish_bench();
  endtask

  initial run();

  // watchdog in simulated time
  initial begin
    automatic longint limit_us = 20_000;
    void'($value$plusargs("limit_us=%d", limit_us));
    wait_us(real'(limit_us));
    fail_check($sformatf("bench timeout after %0d us", limit_us));
    finish_bench();
  end

endmodule
