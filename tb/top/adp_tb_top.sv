module adp_tb_top #(
  parameter int NH = 8,
  parameter int BINS = 48
);
  import adp_tb_case_pkg::*;
  import adp_tb_frames_pkg::*;
  import adp_tb_line_pkg::*;

  localparam int REF_HALF = 16_276;
  localparam int INTERVAL_WORDS = NH == 4 ? 2560 : 5120;
  localparam int FRAME_WORDS = NH * 8 * BINS / 2 + 3;
  localparam realtime LATENCY_LIMIT = 1.0e9;

  localparam logic [7:0] OK = 8'hA0;
  localparam logic [7:0] DOMAIN = 8'hA1;
  localparam logic [7:0] NO_REGISTER = 8'hA3;
  localparam logic [7:0] READ_ONLY = 8'hA4;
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

  function automatic bit have_case(string name);
    if (cases.exists(name)) return 1;
    fail_check($sformatf("case %s missing", name));
    return 0;
  endfunction

  // frames, tags counted by the sender as a real one does

  bit paced[int];

  function automatic words_t case_frame(string name);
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

  function automatic int send_report(string name, int gap = INTERVAL_WORDS, bit is_paced = 1, string label = "");
    words_t frame = case_frame(name);
    logic [15:0] tag = next_tag;
    int id;
    if (frame.size() == 0) return -1;
    id = queue(frame, gap, is_paced);
    void'(precoder.expect_normal($sformatf("%s%s tag %h", label, name, tag), id, tag, cases[name].result,
                                 known_info(frame)));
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

  task automatic write_refused(logic [15:0] address, logic [31:0] data, logic [7:0] status, string what);
    logic [7:0] got_status;
    host.write(address, data, got_status);
    check(got_status == status, $sformatf("%s: write %h to %h gave status %h, expected %h", what, data, address,
                                          got_status, status));
  endtask

  task automatic counter_check(int index, logic [31:0] value, string name);
    logic [31:0] got;
    read_counter(index, got);
    check(got == value, $sformatf("counter %s is %0d, expected %0d", name, got, value));
  endtask

  task automatic identify();
    logic [7:0] code = size_code(NH, BINS);
    read_check(ID, OK, 32'h4144_5058, "identification");
    read_check(CONFIG, OK, {8'd2, 6'd0, code[1:0], 8'(BINS), 8'(NH)}, "configuration");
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

  // a write takes effect at the rising edge of SCK cycle 13, 27 half periods after cs_n falls
  localparam real WRITE_LEAD_US = 27 * 0.066667;
  realtime write_edge = 0;
  realtime reset_time = 0;

  always @(posedge qspi_sck) if (host.cycle == 13) write_edge = $realtime;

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
    reset_time = write_edge;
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

  // more junk runs behind a waiting report than one result can count, so the merged entry leaves in parts
  task automatic flood_long();
    int runs = 2100;
    void'(send_report("multipath"));
    send_junk(runs, 1, 1);
    precoder.expect_merged("long junk flood", JUNK, runs);
    void'(send_report("single"));
    wait_results(2 * interval_us + latency_us + 200.0, "flood_long");
    check(precoder.error_results >= 2, $sformatf("%0d junk runs answered by %0d results", runs,
                                                 precoder.error_results));
    counter_check(JUNK_RUNS, 32'(runs), "junk_runs");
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
                                 cases["single"].result, known_info(frame)));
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
                                     cases[i % 2 == 0 ? "multipath" : "weak"].result,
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

  // frames at the delay transform's own rate, faster than the engines, so the grids fill and the array DFT
  // waits on the grid FIFO
  task automatic overload(int reports);
    int refused_seen = 0;
    for (int i = 0; i < reports; i++) begin
      string name = i % 2 == 0 ? "multipath" : "weak";
      words_t frame = case_frame(name);
      logic [15:0] tag = next_tag;
      int id;
      if (frame.size() == 0) return;
      id = queue(frame, i == 0 ? INTERVAL_WORDS : 2 * FRAME_WORDS, 0);
      void'(precoder.expect_normal($sformatf("overload frame %0d tag %h", i, tag), id, tag, cases[name].result,
                                   known_info(frame)));
      precoder.relax_last(8'b1 << REFUSED);
    end
    wait_results(reports * 3 * interval_us + latency_us, "overload");
    foreach (precoder.result_status[id]) if (precoder.result_status[id] == REFUSED) refused_seen++;
    $display("tb: %0d of %0d overload frames refused", refused_seen, reports);
    check(precoder.normal_results >= reports / 2, $sformatf("only %0d of %0d overload frames answered normally",
                                                            precoder.normal_results, reports));
    counter_check(REFUSED_COUNT, 32'(refused_seen), "refused");
    counter_check(EARLY_STARTS, 32'(reports - 1), "early_starts");

    void'(send_report("single", 2 * INTERVAL_WORDS));
    void'(send_report("zero"));
    wait_results(2 * interval_us + latency_us, "after the overload");
  endtask

  // accesses that the register map refuses, each answered with its code and changing nothing
  task automatic register_access();
    read_check(16'h001C, NO_REGISTER, 32'hDEAD_DEAD, "read of an unused address");
    read_check(16'h0042, NO_REGISTER, 32'hDEAD_DEAD, "read of a counter address that is not a multiple of 4");
    read_check(COUNTERS + 16'd80, NO_REGISTER, 32'hDEAD_DEAD, "read past the last counter");
    write_refused(16'h001C, 32'hFFFF_FFFF, NO_REGISTER, "write to an unused address");
    write_refused(ID, 32'h0, READ_ONLY, "write to ID");
    write_refused(CONFIG, 32'h0, READ_ONLY, "write to CONFIG");
    write_refused(STATUS, 32'hFFFF_FFFF, READ_ONLY, "write to STATUS");
    write_refused(COUNTERS + 16'(4 * FRAMES), 32'h0, READ_ONLY, "write to the frames counter");
    identify();
    read_check(CONTROL, OK, control(0, 0, 0), "CONTROL after the refused writes");
    read_check(IRQ_ENABLE, OK, 32'h0, "IRQ_ENABLE after the refused writes");
    counter_check(FRAMES, 0, "frames after a refused write");

    // the writable registers read back what was written
    write_check(IRQ_ENABLE, 32'hFFFF_FFF5, "interrupt enables");
    read_check(IRQ_ENABLE, OK, 32'h15, "interrupt enables");
    write_check(IRQ_ENABLE, 32'h0, "interrupt enables cleared");
    void'(send_report("multipath"));
    wait_results(latency_us, "register_access");
    counter_check(FRAMES, 1, "frames");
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
      string name = names_with_pairs[i];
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

  // stop_shift writes swept across pass decisions

  // the engines' pass decisions and the value that reaches engine_clk are
  // watched only to place the writes and to log them, every check is on the pins
  typedef struct {
    int engine;
    int pass;
    realtime at;
  } decision_t;

  typedef struct {
    logic [5:0] value;
    realtime at;
  } shift_change_t;

  bit watching = 0;
  decision_t decisions[$];
  shift_change_t shift_changes[$];
  realtime engine_period = 0;
  realtime engine_edge = 0;

  // a netlist keeps none of these names, so the crossing and full-load scenarios fail on it
`ifndef NETLIST
  always @(posedge dut.engine_clk) begin
    if (engine_edge > 0) engine_period = $realtime - engine_edge;
    engine_edge = $realtime;
  end

  for (genvar e = 0; e < 3; e++) begin : decision_watch
    always @(posedge dut.engine_clk)
      if (watching && dut.engines.engine[e].core.decide)
        decisions.push_back('{e, int'(dut.engines.engine[e].core.pass_number), $realtime});
  end

  always @(dut.stop_shift_engine)
    if (watching) shift_changes.push_back('{dut.stop_shift_engine, $realtime});
`endif

  // the time of a pass decision, or 0 when none came within limit_us
  task automatic find_decision(inout int engine, input int pass, input real limit_us, output realtime at);
    realtime start = $realtime;
    at = 0;
    while (at == 0 && $realtime - start < limit_us * 1.0e6) begin
      foreach (decisions[i])
        if ((engine < 0 || decisions[i].engine == engine) && decisions[i].pass == pass && at == 0) begin
          engine = decisions[i].engine;
          at = decisions[i].at;
        end
      if (at == 0) wait_us(0.05);
    end
  endtask

  function automatic string strip_shift(string name);
    for (int i = name.len() - 6; i > 0; i--)
      if (name.substr(i, i + 5) == "_shift") return name.substr(0, i - 1);
    return "";
  endfunction

  // every write toggles stop_shift between the two values of one report's
  // cases, timed for the decision of pass 3 or of any later pass of the report,
  // so a report must use one value for all of its passes
  task automatic stop_shift_crossing();
    string variant = "";
    string base;
    int reports = 24;
    int window_first = -8, window_last = 2, steps = 4;
    int positions = (window_last - window_first + 2) * steps + 1;
    int low, high, last_pass, trial = 0;
    logic [5:0] start_value;
    int arrivals[int];
    int outcome[int];
    int ids[$];
    realtime latency, latency_sum = 0;
    int latency_count = 1;
    int jitter = 0, seed = 1;

`ifdef ADP_SYNC_JITTER
    void'($value$plusargs("sync_jitter=%d", jitter));
    void'($value$plusargs("sync_seed=%d", seed));
    $display("tb: synchronizer model takes %0d%% of bit changes a cycle late, seed %0d", jitter, seed);
    check(jitter > 0, "synchronizer model off (+sync_jitter=0), the crossing is not exercised");
`else
    fail_check("built without ADP_SYNC_JITTER, the crossing is not exercised");
`endif
    void'($value$plusargs("crossing_reports=%d", reports));

    // the saturated report and its two stop_shift values, in every image
    base = "saturated";
    foreach (cases[name]) if (cases[name].stop_shift != 16 && strip_shift(name) == base) variant = name;
    if (variant == "" || !cases.exists(base)) begin
      fail_check("no saturated case under a second stop_shift value");
      return;
    end
    check(same_words(cases[base].report, cases[variant].report),
          $sformatf("%s and %s carry different report frames", base, variant));
    low = cases[variant].stop_shift;
    high = cases[base].stop_shift;
    last_pass = cases[variant].pairs > cases[base].pairs ? cases[variant].pairs : cases[base].pairs;
    $display("tb: %s with stop_shift %0d gives %0d pairs, %s with %0d gives %0d, writes at passes 3 to %0d",
             base, high, cases[base].pairs, variant, low, cases[variant].pairs, last_pass);

    // first write, to learn how long a write takes to reach engine_clk
    watching = 1;
    stop_shift = 6'(low);
    begin
      realtime start = $realtime;
      write_check(CONTROL, control(0, 0, 0), "stop_shift write");
      check(shift_changes.size() > 0, "stop_shift never reached engine_clk");
      if (shift_changes.size() == 0) return;
      latency = shift_changes[0].at - start;
      latency_sum = latency;
      $display("tb: a write reaches engine_clk %0.1f ns after it starts", latency / 1.0e3);
    end

    for (int report = 0; report < reports; report++) begin
      words_t frame = case_frame(base);
      logic [15:0] tag = next_tag;
      int engine = -1;
      int id;
      realtime first, previous, pass_length;

      // A report that takes 16 passes gets an even number of writes, so every later report would start with the
      // same value. One more write between reports makes them start with the two values in turn.
      if (report > 0 && stop_shift == start_value) begin
        stop_shift = stop_shift == 6'(low) ? 6'(high) : 6'(low);
        write_check(CONTROL, control(0, 0, 0), "stop_shift write between reports");
      end
      start_value = stop_shift;

      decisions.delete();
      id = queue(frame, INTERVAL_WORDS, 1);
      ids.push_back(id);
      void'(precoder.expect_normal($sformatf("%s crossing report %0d tag %h", base, report, tag), id, tag,
                                   cases[base].result, known_info(frame)));
      precoder.allow_frame(cases[variant].result);

      find_decision(engine, 1, 2 * latency_us, first);
      find_decision(engine, 2, latency_us, previous);
      if (first == 0 || previous == 0) begin
        fail_check($sformatf("crossing report %0d: no pass 1 and 2 decisions seen", report));
        break;
      end
      pass_length = previous - first;

      for (int pass = 3; pass <= last_pass; pass++) begin
        // a stride through the sweep spreads every report over the whole window
        real offset = window_first - 1 + real'(trial * 11 % positions) / steps;
        realtime target = previous + pass_length;
        realtime start = target + offset * engine_period - latency;
        realtime decided, arrival = 0;
        string mixed = "";
        int cycles;

        if (start <= $realtime) begin
          fail_check($sformatf("crossing report %0d pass %0d: the write would start in the past", report, pass));
          break;
        end
        wait_us((start - $realtime) / 1.0e6);
        shift_changes.delete();
        stop_shift = stop_shift == 6'(low) ? 6'(high) : 6'(low);
        write_check(CONTROL, control(0, 0, 0), "stop_shift write");
        find_decision(engine, pass, 2 * pass_length / 1.0e6, decided);
        trial++;

        foreach (shift_changes[i]) begin
          if (arrival == 0) arrival = shift_changes[i].at;
          if (shift_changes[i].value != 6'(low) && shift_changes[i].value != 6'(high))
            mixed = $sformatf(", %0d for one cycle", shift_changes[i].value);
        end
        if (decided == 0) begin
          $display("tb: crossing report %0d: stop_shift %0d written, no decision of pass %0d%s", report, stop_shift,
                   pass, mixed);
          break;
        end
        if (arrival == 0) begin
          fail_check($sformatf("crossing report %0d pass %0d: the write never reached engine_clk", report, pass));
          break;
        end
        latency_sum += arrival - start;
        latency_count++;
        latency = latency_sum / latency_count;
        cycles = int'((arrival - decided) / engine_period);
        arrivals[cycles]++;
        $display("tb: crossing report %0d pass %0d: stop_shift %0d reached engine_clk %0d cycles from the decision%s",
                 report, pass, stop_shift, cycles, mixed);
        previous = decided;
      end
      wait_results(latency_us, $sformatf("crossing report %0d", report));
    end
    watching = 0;

    // outcomes, and the sweep must have reached every engine_clk cycle of its window
    foreach (ids[i])
      if (precoder.result_header.exists(ids[i])) outcome[int'(precoder.result_header[ids[i]][26:16])]++;
    foreach (outcome[pairs]) begin
      string note = pairs == cases[base].pairs || pairs == cases[variant].pairs ? "" : ", as neither value does";
      $display("tb: %0d of %0d crossing reports gave %0d pairs%s", outcome[pairs], ids.size(), pairs, note);
    end
    for (int c = window_first; c <= window_last; c++) begin
      $display("tb: %0d writes reached engine_clk %0d cycles from a decision", arrivals.exists(c) ? arrivals[c] : 0, c);
      check(arrivals.exists(c), $sformatf("no write reached engine_clk %0d cycles from a decision", c));
    end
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

  // clock stops at every bit from the last idle word ahead of a frame to the frame's fifth word

  localparam real SWEEP_STOP_US = 8.0;
  localparam int STOP_POSITIONS = 6 * 16;
  localparam int SYNC_FIRST_BIT = 16;
  localparam int HEADER_LAST_BIT = 3 * 16 - 1;

  // The first 11 bits of a sync word after idle words, or 11 bit times after the last bit of any other word,
  // are certain to pass the gearing before a stop. Fewer may or may not.
  localparam int CERTAIN_BITS = 11;

  typedef enum {FORBIDDEN, EITHER, REQUIRED} need_t;

  // a stop after the bit at position, counted from the first bit of the idle word ahead of the frame
  function automatic need_t result_need(int position);
    int sync_bits = position - SYNC_FIRST_BIT + 1;
    return sync_bits <= 0 ? FORBIDDEN : sync_bits < CERTAIN_BITS ? EITHER : REQUIRED;
  endfunction

  function automatic need_t tag_need(int position);
    int bits_after = position - HEADER_LAST_BIT;
    return bits_after < 0 ? FORBIDDEN : bits_after < CERTAIN_BITS ? EITHER : REQUIRED;
  endfunction

  function automatic string need_text(need_t need);
    return need == FORBIDDEN ? "forbidden" : need == EITHER ? "either" : "required";
  endfunction

  function automatic string outcome_text(int id);
    string text = "no result";
    if (precoder.result_header.exists(id))
      text = $sformatf("status %0d tag valid %0d", precoder.result_header[id][31:28],
                       precoder.result_header[id][27]);
    if (precoder.result_cut.exists(id)) text = {text, " after a cut"};
    return text;
  endfunction

  // a result must carry the next sequence number, and a frame without a result takes none
  function automatic void sequence_step(string what, int id, inout logic [15:0] number);
    logic [63:0] header;
    if (!precoder.result_header.exists(id)) return;
    header = precoder.result_header[id];
    check(header[47:32] == number, $sformatf("%s: sequence %0d, expected %0d", what, header[47:32], number));
    number = header[47:32] + 16'(header[31:28] == NORMAL ? 1 : int'(header[26:16]));
  endfunction

  task automatic clock_stop_sweep();
    int frame_id[STOP_POSITIONS];
    int after_id[STOP_POSITIONS];
    int outcome[string];
    int last_id, missing = 0, required = 0, optional_seen = 0, untagged = 0, truncated_seen = 0;
    logic [15:0] expected_sequence = '0;
    real taken;

    for (int position = 0; position < STOP_POSITIONS; position++) begin
      int stop_word = position / 16 - 1;
      int stop_bit = position % 16;
      need_t tag_rule = tag_need(position);
      string where = $sformatf("stop at word %0d bit %0d", stop_word, stop_bit);
      words_t frame = case_frame("single");
      logic [15:0] tag = next_tag;

      // a stop in the idle word leaves the frame unsent, so it goes whole after the restart
      after_id[position] = -1;
      if (stop_word < 0) begin
        frame_id[position] = queue(frame, INTERVAL_WORDS, 1);
        sender.stop_before_last(stop_bit, SWEEP_STOP_US);
        void'(precoder.expect_normal($sformatf("%s, single tag %h", where, tag), frame_id[position], tag,
                                     cases["single"].result, known_info(frame)));
      end else begin
        frame_id[position] = queue(frame, INTERVAL_WORDS, 0, 2, stop_word, stop_bit, SWEEP_STOP_US);

        // optional here and free in its tag valid bit unless that must be 0, so that a required result or tag
        // that is missing is reported below by its position
        void'(precoder.expect_error($sformatf("%s tag %h", where, tag), frame_id[position], tag,
                                    tag_rule != FORBIDDEN, TRUNCATED, known_info(frame)));
        precoder.relax_last(8'h0, 1, 0, tag_rule != FORBIDDEN);
      end

      while (!sender.stopped) wait_us(0.1);
      $display("tb: %s at %0.1f us", where, $realtime / 1.0e6);
      wait_status(32'h09, 32'h01, 5.0, {where, ", stop seen"}, taken);
      while (sender.stopped) wait_us(0.1);
      wait_status(32'h19, 32'h18, 100.0, {where, ", relock"}, taken);
      if (stop_word >= 0) after_id[position] = send_report("single", 0, 1, {"after the ", where, ", "});
    end
    last_id = send_report("zero");
    wait_results(2 * interval_us + latency_us, "clock_stop_sweep");

    foreach (frame_id[position]) begin
      int id = frame_id[position];
      need_t result_rule = result_need(position);
      need_t tag_rule = tag_need(position);
      string where = $sformatf("stop at word %0d bit %0d", position / 16 - 1, position % 16);
      string key = outcome_text(id);
      bit seen = precoder.result_header.exists(id);
      logic [63:0] header = seen ? precoder.result_header[id] : '0;
      $display("tb: %s: %s, result %s, tag %s", where, key, need_text(result_rule), need_text(tag_rule));
      outcome[key]++;

      if (position < SYNC_FIRST_BIT) begin
        check(seen && header[31:28] == NORMAL, {where, ": the frame sent after the restart ended with ", key});
      end else begin
        if (result_rule == REQUIRED) required++;
        if (!seen) begin
          if (result_rule == REQUIRED) missing++;
          check(result_rule != REQUIRED, {where, ": the first 11 bits of the sync word left the sender and the ",
                                          "frame got no result"});
        end else begin
          if (result_rule != REQUIRED) optional_seen++;
          if (header[31:28] == TRUNCATED) truncated_seen++;
          if (!header[27] && tag_rule == REQUIRED) untagged++;
          check(header[31:28] == TRUNCATED, {where, ": ", key, ", expected status 3"});
          check(header[27] || tag_rule != REQUIRED, {where, ": 11 bit times followed the header and the result ",
                                                    "has no tag"});
          check(!header[27] || tag_rule != FORBIDDEN, {where, ": the header had not left whole and the result ",
                                                      "has a tag"});
        end
      end
      sequence_step(where, id, expected_sequence);
      if (after_id[position] >= 0) sequence_step({"after the ", where}, after_id[position], expected_sequence);
    end
    sequence_step("last report", last_id, expected_sequence);

    foreach (outcome[key])
      $display("tb: clock stop sweep outcome %s at %0d of %0d bits", key, outcome[key], STOP_POSITIONS);
    $display("tb: %0d of %0d frames that needed a result got none, %0d untagged where the tag was needed", missing,
             required, untagged);
    $display("tb: %0d results where either outcome is allowed", optional_seen);
    counter_check(TRUNCATED_COUNT, 32'(truncated_seen), "truncated");
    counter_check(FRAMES, 32'(expected_sequence), "frames");
  endtask

  // once no sequence number waits for its result, every frame start is counted by the status of its result
  task automatic counter_balance(string what);
    logic [31:0] frames, value, closed = '0;
    read_counter(FRAMES, frames);
    for (int index = RESULTS_NORMAL; index <= JUNK_RUNS; index++) begin
      read_counter(index, value);
      closed += value;
    end
    check(frames == closed, $sformatf("%s: frames %0d, results_normal and the error counters add up to %0d", what,
                                      frames, closed));
  endtask

  // Clock stops of 0.5 to 1.0 us after the last bit of a word, from below the stop declaration to past the end
  // of the close. The restarted sender's first word is whole on the link whether or not the close has taken its
  // copy, so a frame cut in its payload ends with status 3 and its tag, and a frame cut ahead of its crc word
  // ends so or with a failed crc.
  localparam int RETURN_TRIALS = 126;
  localparam real RETURN_FIRST_US = 0.5;
  localparam real RETURN_STEP_US = 0.004;
  localparam int STUTTER_TRIALS = 20;

  task automatic clock_return();
    int ids[$];
    int gap = INTERVAL_WORDS;
    int truncated_seen = 0, crc_seen = 0, stops;
    real taken;

    for (int trial = 0; trial < RETURN_TRIALS; trial++) begin
      bit at_crc = trial % 4 == 3;
      real stop_us = RETURN_FIRST_US + trial * RETURN_STEP_US;
      int stop_word = at_crc ? FRAME_WORDS - 2 : 3 + trial % 3;
      words_t frame = case_frame("single");
      logic [15:0] tag = next_tag;
      int id = queue(frame, gap, 0, 2, stop_word, 15, stop_us);
      void'(precoder.expect_error($sformatf("stop of %0.3f us after word %0d tag %h", stop_us, stop_word, tag), id,
                                  tag, 1, TRUNCATED, known_info(frame)));
      if (at_crc) precoder.relax_last(8'b1 << CRC);
      ids.push_back(id);
      gap = at_crc ? FRAME_WORDS + 340 : 420;
    end
    wait_results(RETURN_TRIALS * 80.0 + latency_us, "clock_return");
    foreach (ids[i]) begin
      if (!precoder.result_header.exists(ids[i])) continue;
      if (precoder.result_header[ids[i]][31:28] == TRUNCATED) truncated_seen++;
      if (precoder.result_header[ids[i]][31:28] == CRC) crc_seen++;
    end
    $display("tb: %0d frames cut in the payload or ahead of the crc word, %0d ended with status 3 and %0d with status 2",
             RETURN_TRIALS, truncated_seen, crc_seen);

    // the restarted clock stops again after 24 to 480 bits, before or after the link has aligned
    for (int trial = 0; trial < STUTTER_TRIALS; trial++) begin
      stops = sender.stops;
      sender.burst_bits = 24 * (trial + 1);
      sender.burst_stop_us = 3.0;
      sender.idle_stop_bit = 7;
      sender.idle_stop_us = 3.0;
      while (sender.stops < stops + 2 || sender.stopped) wait_us(0.1);
      wait_status(32'h19, 32'h18, 100.0, $sformatf("relock after a return of %0d bits", 24 * (trial + 1)), taken);
    end

    void'(send_report("single"));
    void'(send_report("zero"));
    wait_results(2 * interval_us + latency_us, "after the returns");
    counter_check(TRUNCATED_COUNT, 32'(truncated_seen), "truncated");
    counter_check(CRC_ERRORS, 32'(crc_seen), "crc_errors");
    counter_check(FRAMES, 32'(RETURN_TRIALS + 2), "frames");
    counter_check(RESULTS_NORMAL, 2, "results_normal");
    counter_check(EARLY_STARTS, 32'(RETURN_TRIALS - 1), "early_starts");
    counter_balance("clock_return");
  endtask

  // core resets swept across the return of the sender's clock, so that one meets the ingress while it waits for
  // the clock, restarts the edge clock and divider, and waits to run. Each stop cuts a frame, which ends with
  // status 3 and its tag before the reset.
  localparam int RELOCK_TRIALS = 40;
  localparam real RELOCK_FIRST_US = -0.2;
  localparam real RELOCK_STEP_US = 0.015;
  localparam real RELOCK_STOP_US = 6.0;

  task automatic reset_core_relock();
    for (int trial = 0; trial < RELOCK_TRIALS; trial++) begin
      real offset_us = RELOCK_FIRST_US + trial * RELOCK_STEP_US;
      words_t frame = case_frame("single");
      logic [15:0] tag = next_tag;
      int id = queue(frame, trial == 0 ? INTERVAL_WORDS : 0, 0, 2, FRAME_WORDS / 8, 5, RELOCK_STOP_US);
      real reset_us;
      sender.hold_last();
      sender.go = 1;
      void'(precoder.expect_error($sformatf("relock trial %0d tag %h", trial, tag), id, tag, 1, TRUNCATED,
                                  known_info(frame)));
      precoder.relax_last(8'h0, 0, 1);

      while (!sender.stopped) wait_us(0.05);
      wait_until_us(sender.restart_at / 1.0e6 + offset_us - WRITE_LEAD_US);
      soft_reset(1, 2.0);
      reset_us = (reset_time - sender.restart_at) / 1.0e6;
      $display("tb: relock trial %0d, core reset %0.3f us after the clock returned (planned %0.3f)", trial, reset_us,
               offset_us);
      check(reset_us > offset_us - 0.05 && reset_us < offset_us + 0.05,
            $sformatf("relock trial %0d: reset %0.3f us after the return, planned %0.3f", trial, reset_us, offset_us));
    end

    void'(send_report("single"));
    void'(send_report("zero"));
    wait_results(2 * interval_us + latency_us, "reset_core_relock");
    counter_check(TRUNCATED_COUNT, 32'(RELOCK_TRIALS), "truncated");
    counter_check(LOST_COUNT, 0, "lost");
    counter_check(FRAMES, 32'(RELOCK_TRIALS + 2), "frames");
    counter_check(RESULTS_NORMAL, 2, "results_normal");
    counter_check(RESULTS_SENT, 32'(precoder.results), "results_sent");
    counter_balance("reset_core_relock");
  endtask

  // Clock stops in the first two words of junk runs, after 1 to 16 bits of the first word and a few bits of the
  // second. A cut junk word starts a run as a cut sync word starts a frame, from its first bit on and certainly
  // once its first 11 bits have left the sender, and the run gives one untagged result. A report follows every
  // restart, so that each junk result is matched to its own run.
  task automatic clock_stop_junk();
    int sent_bits[$];
    int ids[$];
    int report_ids[$];
    int junk_seen = 0;
    logic [15:0] expected_sequence = '0;
    real taken;

    for (int n = 1; n <= 16; n++) sent_bits.push_back(n);
    sent_bits.push_back(18);
    sent_bits.push_back(22);
    sent_bits.push_back(26);
    sent_bits.push_back(30);
    foreach (sent_bits[i]) begin
      // first bits 1, 1, 0, 0 on lanes 0 to 3, unlike the idle and sync lane words
      words_t junk = '{64'h0123_4567_89AB_CDEF ^ 64'(i), 64'hFEDC_BA98_7654_3210 ^ 64'(i)};
      int sent = sent_bits[i];
      string where = $sformatf("junk run cut after %0d bits", sent);
      int id = queue(junk, 0, 0, 2, (sent - 1) / 16, (sent - 1) % 16, SWEEP_STOP_US);
      ids.push_back(id);
      void'(precoder.expect_error(where, id, '0, 0, JUNK));
      if (sent < CERTAIN_BITS) precoder.relax_last(8'h0, 1);

      while (!sender.stopped) wait_us(0.1);
      wait_status(32'h09, 32'h01, 5.0, {where, ", stop seen"}, taken);
      while (sender.stopped) wait_us(0.1);
      wait_status(32'h19, 32'h18, 100.0, {where, ", relock"}, taken);
      report_ids.push_back(send_report("single", INTERVAL_WORDS, 1, {"after the ", where, ", "}));
    end
    wait_results(sent_bits.size() * 1.5 * interval_us + latency_us, "clock_stop_junk");

    foreach (ids[i]) begin
      $display("tb: junk run cut after %0d bits: %s", sent_bits[i], outcome_text(ids[i]));
      if (precoder.result_header.exists(ids[i])) junk_seen++;
      sequence_step($sformatf("junk run cut after %0d bits", sent_bits[i]), ids[i], expected_sequence);
      sequence_step($sformatf("report after the junk run cut after %0d bits", sent_bits[i]), report_ids[i],
                    expected_sequence);
    end
    counter_check(JUNK_RUNS, 32'(junk_seen), "junk_runs");
    counter_check(FRAMES, 32'(junk_seen + report_ids.size()), "frames");
    counter_check(RESULTS_NORMAL, 32'(report_ids.size()), "results_normal");
    counter_check(TRUNCATED_COUNT, 0, "truncated");
    counter_balance("clock_stop_junk");
  endtask

  // Lane 1 leads lane 0 by a bit and lane 2 lags it by one, which alignment accepts. Reports must be exact and
  // clock stops must end as without skew, judged two bit times past each 11-bit bound. The lanes then come back
  // from a stop with lane 1 two bits behind lane 0, so the link must stay unaligned until the next stop puts the
  // accepted skew back.
  localparam int LEGAL_LAG[4] = '{1, 0, 2, 1};

  task automatic lane_skew();
    words_t frame;
    int stops;
    real taken;
    logic [31:0] value;
    bit aligned_seen = 0;

    void'(send_report("multipath"));
    frame = case_frame("weak");
    void'(send_failing("skewed stop in the payload", frame, TRUNCATED, 1, INTERVAL_WORDS, FRAME_WORDS / 2, 7, 8.0));
    void'(send_report("single", 0));
    frame = case_frame("zero");
    void'(send_failing("skewed stop 13 bits into the sync word", frame, TRUNCATED, 0, INTERVAL_WORDS, 0, 12, 8.0));
    void'(send_report("single", 0));
    frame = case_frame("close");
    void'(send_failing("skewed stop 13 bit times after the header", frame, TRUNCATED, 1, INTERVAL_WORDS, 2, 12, 8.0));
    void'(send_report("single", 0));
    wait_results(6 * interval_us + latency_us, "lane_skew");

    // a spread of two bits
    stops = sender.stops;
    sender.idle_stop_bit = 3;
    sender.idle_stop_us = 5.0;
    while (!sender.stopped) wait_us(0.1);
    sender.lane_lag = '{0, 2, 0, 0};
    while (sender.stopped) wait_us(0.1);
    wait_status(32'h19, 32'h08, 20.0, "clock back with two bits of spread", taken);
    for (int poll = 0; poll < 10; poll++) begin
      read_status(value);
      if (value[4]) aligned_seen = 1;
    end
    check(!aligned_seen, "link aligned with lane 1 two bits behind lane 0");

    sender.idle_stop_bit = 9;
    sender.idle_stop_us = 5.0;
    while (!sender.stopped) wait_us(0.1);
    sender.lane_lag = LEGAL_LAG;
    while (sender.stopped) wait_us(0.1);
    wait_status(32'h19, 32'h18, 100.0, "relock with the accepted skew", taken);
    void'(send_report("multipath", 0));
    void'(send_report("zero"));
    wait_results(2 * interval_us + latency_us, "lane_skew after the spread");
    counter_check(TRUNCATED_COUNT, 3, "truncated");
    counter_balance("lane_skew");
  endtask

  // core resets from ahead of a frame's sync word to past its result, the report before it still in flight

  localparam real WORD_US = 0.032552;

  typedef struct {
    bit none;
    bit lost_untagged;
    bit lost_tagged;
    bit normal;
    bit may_cut;
    bit must_cut;
  } allowed_t;

  // the outcomes of the domain reset table for a reset written at time t. every boundary is taken at the pins,
  // and a reset from 0.1 us before it to 0.5 us after it may fall on either side, which covers the path from
  // the pins to the sequence block and from the register write to core_rst.
  function automatic allowed_t reset_outcome(real t, real sync_end, real header_end, real result_start,
                                             real result_end);
    allowed_t a;
    a.none = t < sync_end + 0.5;
    a.lost_untagged = t > sync_end - 0.1 && t < header_end + 0.5;
    a.lost_tagged = t > header_end - 0.1 && t < result_end + 0.3;
    a.normal = t > result_end - 0.3;
    a.may_cut = t > result_start - 0.3 && t < result_end + 0.3;
    a.must_cut = t > result_start + 0.3 && t < result_end - 0.3;
    return a;
  endfunction

  function automatic string allowed_text(allowed_t a);
    string text = "";
    if (a.none) text = {text, " none"};
    if (a.lost_untagged) text = {text, " untagged"};
    if (a.lost_tagged) text = {text, " tagged"};
    if (a.normal) text = {text, " normal"};
    if (a.must_cut) text = {text, " cut"};
    else if (a.may_cut) text = {text, " cut?"};
    return text;
  endfunction

  function automatic void expect_after_reset(string what, int id, logic [15:0] tag, words_t frame, allowed_t a);
    if (a.normal) begin
      void'(precoder.expect_normal(what, id, tag, cases["multipath"].result, known_info(frame)));
      precoder.relax_last(a.lost_tagged || a.lost_untagged ? 8'b1 << LOST : 8'h0, a.none, a.may_cut,
                          a.lost_untagged);
    end else if (a.lost_tagged || a.lost_untagged) begin
      void'(precoder.expect_error(what, id, tag, a.lost_tagged, LOST, known_info(frame)));
      precoder.relax_last(8'h0, a.none, a.may_cut, a.lost_tagged && a.lost_untagged);
    end
  endfunction

  task automatic wait_until_us(real time_us);
    if (time_us > $realtime / 1.0e6) wait_us(time_us - $realtime / 1.0e6);
  endtask

  // a frame that may leave no result is dropped once every other result is in
  task automatic wait_trial(real limit_us, string what);
    realtime start = $realtime;
    bit required = 1;
    while (required && $realtime - start < limit_us * 1.0e6) begin
      wait_us(1.0);
      required = 0;
      foreach (precoder.expected[i]) if (!precoder.expected[i].optional) required = 1;
    end
    wait_us(20.0);
    while (precoder.expected.size() > 0 && precoder.expected[0].optional) begin
      $display("tb: %s left no result", precoder.expected[0].name);
      void'(precoder.expected.pop_front());
    end
    wait_results(0.0, what);
  endtask

  // result windows of the previous report and of the frame, from the frame start, in us
  real previous_start = 0, previous_end = 0, frame_result_start = 0, frame_result_end = 0;

  task automatic flush_trial(int trial, real offset_us, bit with_reset);
    string result_name = "multipath";
    real result_us = cases.exists(result_name) ? cases[result_name].result.size() * WORD_US : 0.0;
    words_t previous_frame, frame;
    logic [15:0] previous_tag, tag;
    int previous_id, id;
    real go_us, start_us, reset_us;
    allowed_t previous_allowed, allowed;

    previous_frame = case_frame("multipath");
    previous_tag = next_tag;
    previous_id = queue(previous_frame, INTERVAL_WORDS, 1);
    frame = case_frame("multipath");
    tag = next_tag;
    id = queue(frame, INTERVAL_WORDS, 1);
    sender.hold_last();

    // the frame starts within a word of go, which comes after its gap and early enough for the write
    while (!sender.start_time.exists(previous_id)) wait_us(0.05);
    go_us = sender.start_time[previous_id] / 1.0e6 + INTERVAL_WORDS * WORD_US + 0.2;
    if (go_us < $realtime / 1.0e6 + WRITE_LEAD_US - offset_us + 0.1)
      go_us = $realtime / 1.0e6 + WRITE_LEAD_US - offset_us + 0.1;

    if (with_reset) begin
      previous_allowed = reset_outcome(offset_us, -1.0e6, -1.0e6, previous_start, previous_end);
      allowed = reset_outcome(offset_us, WORD_US, 2 * WORD_US, frame_result_start, frame_result_end);
    end else begin
      previous_allowed = '{normal: 1, default: 0};
      allowed = '{normal: 1, default: 0};
    end
    expect_after_reset($sformatf("trial %0d, previous report tag %h", trial, previous_tag), previous_id, previous_tag,
                       previous_frame, previous_allowed);
    expect_after_reset($sformatf("trial %0d, frame tag %h", trial, tag), id, tag, frame, allowed);

    if (with_reset) begin
      fork
        begin
          wait_until_us(go_us);
          sender.go = 1;
        end
        begin
          wait_until_us(go_us + offset_us - WRITE_LEAD_US);
          soft_reset(1, 2.0);
        end
      join
    end else begin
      wait_until_us(go_us);
      sender.go = 1;
    end
    wait_trial(2 * interval_us + latency_us + 100.0, $sformatf("trial %0d", trial));

    start_us = sender.start_time.exists(id) ? sender.start_time[id] / 1.0e6 : go_us;
    if (with_reset) begin
      reset_us = reset_time / 1.0e6 - start_us;
      $display("tb: flush trial %0d, reset %0.3f us after the frame start (planned %0.3f): %s", trial, reset_us,
               offset_us, $sformatf("previous report %s (%s), frame %s (%s)", outcome_text(previous_id),
                                    allowed_text(previous_allowed), outcome_text(id), allowed_text(allowed)));
      check(reset_us > offset_us - 0.05 && reset_us < offset_us + 0.05,
            $sformatf("trial %0d: reset %0.3f us after the frame start, planned %0.3f", trial, reset_us, offset_us));
      check(!previous_allowed.must_cut || precoder.result_cut.exists(previous_id),
            $sformatf("trial %0d: the previous report's result was on the link and not cut", trial));
      check(!allowed.must_cut || precoder.result_cut.exists(id),
            $sformatf("trial %0d: the frame's result was on the link and not cut", trial));
    end else if (precoder.result_time.exists(previous_id) && precoder.result_time.exists(id)) begin
      previous_end = precoder.result_time[previous_id] / 1.0e6 - start_us;
      previous_start = previous_end - result_us;
      frame_result_end = precoder.result_time[id] / 1.0e6 - start_us;
      frame_result_start = frame_result_end - result_us;
      $display("tb: flush calibration, results %0.2f to %0.2f us and %0.2f to %0.2f us after the frame start",
               previous_start, previous_end, frame_result_start, frame_result_end);
      pass_check();
    end else begin
      fail_check("flush calibration: a result is missing, the sweep has no result windows");
    end
  endtask

  task automatic reset_core_flush_sweep();
    real frame_us = FRAME_WORDS * WORD_US;
    real points[$];
    int lost_seen = 0;

    flush_trial(0, 0.0, 0);

    // input, processing up to the previous result, the previous result, processing, the frame's own result
    points = '{-60 * WORD_US, -6 * WORD_US, -WORD_US, 0.0, WORD_US, 2 * WORD_US, 5 * WORD_US, 20 * WORD_US,
               frame_us / 2, frame_us - 20 * WORD_US, frame_us - 2 * WORD_US, frame_us - WORD_US, frame_us,
               frame_us + WORD_US, frame_us + 2 * WORD_US, frame_us + 20 * WORD_US};
    for (int k = 1; k < 8; k++) points.push_back(frame_us + (previous_start - frame_us) * k / 8.0);
    points.push_back(previous_start - 0.5);
    points.push_back(previous_start + 0.5);
    points.push_back((previous_start + previous_end) / 2);
    points.push_back(previous_end - 0.5);
    points.push_back(previous_end + 0.5);
    for (int k = 1; k < 4; k++) points.push_back(previous_end + (frame_result_start - previous_end) * k / 4.0);
    points.push_back(frame_result_start - 0.5);
    points.push_back(frame_result_start + 0.5);
    points.push_back((frame_result_start + frame_result_end) / 2);
    points.push_back(frame_result_end - 0.5);
    points.push_back(frame_result_end - 0.1);
    points.push_back(frame_result_end + 0.1);
    points.push_back(frame_result_end + 0.5);
    points.push_back(frame_result_end + 5.0);
    foreach (points[i]) flush_trial(i + 1, points[i], 1);

    void'(send_report("single"));
    void'(send_report("zero"));
    wait_results(2 * interval_us + latency_us, "after the flush sweep");

    foreach (precoder.result_status[id]) if (precoder.result_status[id] == LOST) lost_seen++;
    $display("tb: %0d core resets, %0d results, %0d normal, %0d lost, %0d cut", points.size(), precoder.results,
             precoder.normal_results, lost_seen, precoder.cuts);
    counter_check(FRAMES, 32'(precoder.next_sequence), "frames");
    counter_check(LOST_COUNT, 32'(lost_seen), "lost");
    counter_check(RESULTS_NORMAL, 32'(precoder.normal_results), "results_normal");
    counter_check(RESULTS_SENT, 32'(precoder.results), "results_sent");
  endtask

  // reports at the pacing limit, every case of the image in turn
  task automatic pacing(int reports);
    string names[$];
    foreach (cases[name]) if (cases[name].stop_shift == 16) names.push_back(name);
    for (int i = 0; i < reports; i++) void'(send_report(names[i % names.size()]));
    wait_results(reports * interval_us + latency_us, "pacing");
    check(precoder.normal_results == reports, $sformatf("%0d normal results for %0d reports",
                                                        precoder.normal_results, reports));
    counter_check(EARLY_STARTS, 0, "early_starts of a paced sender");
  endtask

  // full-load streams

  int full_load_reports = 100;
  string full_pass_cases[3] = '{"multipath", "weak", "saturated"};
  localparam int ENGINE_BOUND = 16 * (NH * 256 + 24) + 80;
  localparam int HISTOGRAM_BIN_US = 10;

  // engine and grid occupancy from the first engine start to the last engine finish
  bit occupancy_on = 0;
  longint engine_clock_count = 0;
  longint window_first = -1, window_last = -1;
  longint engine_busy_cycles[3] = '{0, 0, 0};
  longint grid_busy_cycles[4] = '{0, 0, 0, 0};
  int engine_run[3] = '{0, 0, 0};
  int engine_runs[3] = '{0, 0, 0};
  int engine_run_longest = 0;

`ifndef NETLIST
  always @(posedge dut.engine_clk) if (occupancy_on) begin
    engine_clock_count++;
    if (dut.engine_busy != 3'b0) begin
      if (window_first < 0) window_first = engine_clock_count;
      window_last = engine_clock_count;
    end
    for (int e = 0; e < 3; e++) begin
      if (dut.engine_busy[e]) begin
        engine_busy_cycles[e]++;
        engine_run[e]++;
      end else if (engine_run[e] > 0) begin
        engine_runs[e]++;
        if (engine_run[e] > engine_run_longest) engine_run_longest = engine_run[e];
        engine_run[e] = 0;
      end
    end
    for (int g = 0; g < 4; g++) if (dut.grid_busy[g]) grid_busy_cycles[g]++;
  end
`endif

  function automatic void occupancy_report(string what);
    longint window = window_last - window_first + 1;
    string line = "";
    if (window_first < 0) begin
      fail_check($sformatf("%s: no engine was ever busy", what));
      return;
    end
    $display("tb: %s occupancy window %0d engine_clk cycles, %0.1f us", what, window, window * 1.0e3 / 92.16e3);
    for (int e = 0; e < 3; e++) begin
      check(engine_run[e] == 0, $sformatf("%s: engine %0d still busy at the end", what, e));
      $display("tb: %s engine %0d busy %0.1f%%, %0d reports", what, e,
               100.0 * engine_busy_cycles[e] / window, engine_runs[e]);
    end
    for (int g = 0; g < 4; g++) line = {line, $sformatf(" %0.1f%%", 100.0 * grid_busy_cycles[g] / window)};
    $display("tb: %s grids busy%s", what, line);
    $display("tb: %s engines busy %0.1f%% on average", what,
             100.0 * (engine_busy_cycles[0] + engine_busy_cycles[1] + engine_busy_cycles[2]) / (3 * window));
    $display("tb: %s longest engine run %0d cycles, bound %0d", what, engine_run_longest, ENGINE_BOUND);
    check(engine_run_longest <= ENGINE_BOUND, $sformatf("%s: an engine ran %0d cycles for one report, bound %0d",
                                                        what, engine_run_longest, ENGINE_BOUND));
  endfunction

  // latency from the last bit of a report to the last bit of its result, in 10 us bins
  function automatic void latency_report(string what, int first_id, int last_id);
    int histogram[int];
    realtime worst = 0, total = 0;
    int measured = 0;
    for (int id = first_id; id <= last_id; id++) begin
      realtime latency;
      if (!sender.end_time.exists(id) || !precoder.result_time.exists(id)) continue;
      latency = precoder.result_time[id] - sender.end_time[id];
      histogram[int'($floor(latency / 1.0e6 / HISTOGRAM_BIN_US))]++;
      if (latency > worst) worst = latency;
      total += latency;
      measured++;
    end
    check(measured > 0, $sformatf("%s: no latency measured", what));
    if (measured == 0) return;
    foreach (histogram[bin])
      $display("tb: %s latency %0d to %0d us: %0d", what, bin * HISTOGRAM_BIN_US, (bin + 1) * HISTOGRAM_BIN_US,
               histogram[bin]);
    $display("tb: %s latency of %0d reports, mean %0.1f us, worst %0.1f us, limit %0.0f us", what, measured,
             total / measured / 1.0e6, worst / 1.0e6, LATENCY_LIMIT / 1.0e6);
    check(worst < LATENCY_LIMIT, $sformatf("%s: worst latency %0.1f us", what, worst / 1.0e6));
  endfunction

  task automatic full_load_counters(string what, int frames, int normal, int crc_errors, int truncated);
    logic [31:0] refused, early_starts;
    counter_check(FRAMES, 32'(frames), {what, " frames"});
    counter_check(RESULTS_NORMAL, 32'(normal), {what, " results_normal"});
    counter_check(RESULTS_SENT, 32'(frames), {what, " results_sent"});
    counter_check(CRC_ERRORS, 32'(crc_errors), {what, " crc_errors"});
    counter_check(TRUNCATED_COUNT, 32'(truncated), {what, " truncated"});
    counter_check(LOST_COUNT, 0, {what, " lost"});
    read_counter(REFUSED_COUNT, refused);
    check(refused == 0, $sformatf("%s: %0d frames refused", what, refused));
    read_counter(EARLY_STARTS, early_starts);
    check(early_starts == 0, $sformatf("%s: %0d early starts", what, early_starts));
    $display("tb: %s %0d frames, %0d results (%0d normal, %0d error), %0d refused, %0d early starts", what, frames,
             precoder.results, precoder.normal_results, precoder.error_results, refused, early_starts);
  endtask

  // every report takes all 16 passes, so the engines carry the load that the rate is set by
  task automatic full_load_rate();
    int first_id = -1, id;
    foreach (full_pass_cases[i]) begin
      string name = full_pass_cases[i];
      if (have_case(name))
        check(cases[name].pairs == 16, $sformatf("case %s takes %0d picks, not 16", name, cases[name].pairs));
    end
    occupancy_on = 1;
    for (int i = 0; i < full_load_reports; i++) begin
      id = send_report(full_pass_cases[i % 3]);
      if (first_id < 0) first_id = id;
    end
    wait_results(full_load_reports * interval_us + latency_us, "full_load");
    occupancy_on = 0;
    check(precoder.normal_results == full_load_reports,
          $sformatf("%0d normal results for %0d reports", precoder.normal_results, full_load_reports));
    latency_report("full_load", first_id, id);
    occupancy_report("full_load");
    full_load_counters("full_load", full_load_reports, full_load_reports, 0, 0);
  endtask

  // early stops, crc errors and sender clock stops in one paced stream
  task automatic full_load_mixed();
    string pattern[10] = '{"multipath", "single", "weak", "crc payload", "zero", "edges", "close", "single",
                           "crc word", "saturated"};
    int first_id = -1, id;
    int normal = 0, crc_errors = 0, truncated = 0;
    occupancy_on = 1;
    for (int i = 0; i < full_load_reports; i++) begin
      string name = pattern[i % 10];
      words_t frame;
      if (i % 100 == 45 || i % 100 == 77) begin
        // a stop in mid-payload, and one inside the crc word, in every hundred frames
        bit in_payload = i % 100 == 45;
        frame = case_frame(i % 2 == 0 ? "multipath" : "weak");
        id = send_failing(in_payload ? "clock stop in the payload" : "clock stop in the crc word", frame, TRUNCATED,
                          1, INTERVAL_WORDS, in_payload ? FRAME_WORDS / 3 : FRAME_WORDS - 1, 5,
                          in_payload ? 50.0 : 30.0);
        truncated++;
      end else if (name == "crc payload") begin
        frame = case_frame("saturated");
        id = send_failing("payload bit error", flip_bit(frame, 2 + (i * 37) % (FRAME_WORDS - 3), i % 64), CRC, 1);
        crc_errors++;
      end else if (name == "crc word") begin
        frame = case_frame("multipath");
        id = send_failing("crc word error", flip_bit(frame, FRAME_WORDS - 1, 32 + i % 32), CRC, 1);
        crc_errors++;
      end else begin
        id = send_report(name);
        normal++;
      end
      if (first_id < 0) first_id = id;
    end
    wait_results(full_load_reports * (interval_us + 1.0) + latency_us + 200.0, "full_load_mixed");
    occupancy_on = 0;
    check(precoder.normal_results == normal && precoder.error_results == crc_errors + truncated,
          $sformatf("%0d normal and %0d error results, expected %0d and %0d", precoder.normal_results,
                    precoder.error_results, normal, crc_errors + truncated));
    latency_report("full_load_mixed", first_id, id);
    occupancy_report("full_load_mixed");
    full_load_counters("full_load_mixed", full_load_reports, normal, crc_errors, truncated);
  endtask

  // loss of alignment and realignment

  localparam int HEALTH_FIRST = 12;
  localparam logic [15:0] LINK_CLEAR = 16'h0018;
  localparam real REALIGN_BOUND_US = 1.9;
  localparam real IRQ_LAG_US = 4 * REF_HALF / 1.0e6;
  localparam int SETTLED_WORDS = 70;
  localparam int BASE_LAG = 8;

  typedef struct {
    int realignments;
    int lost_reports;
    int header_errors;
    int crc_errors;
    int junk_runs;
    int lane_realignments[4];
    logic [3:0] named;
    bit slipped_rule;
    bit junk_rule;
    bit spread_rejected;
    logic [3:0] last_lanes;
    int merged;
    int total;
  } health_t;

  health_t health;
  int junk_total = 0;
  int header_total = 0;
  realtime irq_fall = 0;
  int previous_id = -1;
  int previous_words = 0;
  int n_names_index = 0;
  string n_names[3] = '{"single", "zero", "multipath"};

  // fault cases, for the bound of two reports a fault
  int case_frames[$];
  int case_junk[$];
  int case_errors_expected = 0;

  always @(negedge irq_n) irq_fall = $realtime;

  function automatic void health_clear(bit all);
    health.realignments = 0;
    health.lost_reports = 0;
    health.header_errors = 0;
    health.crc_errors = 0;
    health.junk_runs = 0;
    health.lane_realignments = '{0, 0, 0, 0};
    health.named = '0;
    health.slipped_rule = 0;
    health.junk_rule = 0;
    health.spread_rejected = 0;
    health.last_lanes = '0;
    health.merged = 0;
    if (all) health.total = 0;
  endfunction

  // the spread position of a lane from the sender's lane delays: 0 with lane 0, 1 one bit after, 3 one before
  function automatic int spread_of(int lane);
    int d = sender.lane_lag[lane] - sender.lane_lag[0];
    return d == 0 ? 0 : d == 1 ? 1 : d == -1 ? 3 : 2;
  endfunction

  task automatic read_health(output logic [31:0] words[8]);
    for (int i = 0; i < 8; i++) read_counter(HEALTH_FIRST + i, words[i]);
  endtask

  function automatic void realigned_by(logic [3:0] lanes, bit junk_rule);
    health.realignments++;
    health.total++;
    health.last_lanes = lanes;
    health.named |= lanes;
    if (junk_rule) health.junk_rule = 1;
    else health.slipped_rule = 1;
    for (int lane = 0; lane < 4; lane++) if (lanes[lane] && health.lane_realignments[lane] < 255)
      health.lane_realignments[lane]++;
  endfunction

  // words 12 to 19 against the expected counts, with the lane spread taken from the sender's lane delays
  task automatic check_health(string what, bit aligned = 1);
    logic [31:0] w[8];
    logic [31:0] lanes_expected = '0, causes;
    read_health(w);
    check(w[0] == 32'(health.realignments), $sformatf("%s: realignments %0d, expected %0d", what, w[0],
                                                      health.realignments));
    check(w[1] == 32'(health.lost_reports), $sformatf("%s: lost_reports %0d, expected %0d", what, w[1],
                                                      health.lost_reports));
    check(w[2] == 32'(health.header_errors), $sformatf("%s: link_header_errors %0d, expected %0d", what, w[2],
                                                       health.header_errors));
    check(w[3] == 32'(health.crc_errors), $sformatf("%s: link_crc_errors %0d, expected %0d", what, w[3],
                                                    health.crc_errors));
    check(w[4] == 32'(health.junk_runs), $sformatf("%s: link_junk_runs %0d, expected %0d", what, w[4],
                                                   health.junk_runs));
    for (int lane = 0; lane < 4; lane++) lanes_expected[8 * lane +: 8] = 8'(health.lane_realignments[lane]);
    check(w[5] == lanes_expected, $sformatf("%s: lane_realignments %h, expected %h", what, w[5], lanes_expected));
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] status = w[6][8 * lane +: 8];
      logic [3:0] offset = status[3:0], offset0 = w[6][3:0];
      check(status[7] == aligned && status[6] == health.named[lane],
            $sformatf("%s: lane_status of lane %0d is %h, expected aligned %0d and named %0d", what, lane, status,
                      aligned, health.named[lane]));
      if (!aligned) continue;
      check(int'(status[5:4]) == spread_of(lane) && (status[5:4] != 2'd0 || offset == offset0),
            $sformatf("%s: lane_status of lane %0d is %h against lane 0 %h, expected spread position %0d", what,
                      lane, status, w[6][7:0], spread_of(lane)));
    end
    causes = {8'(health.total), 8'h0, 8'(health.merged), health.last_lanes, 1'b0, health.spread_rejected,
              health.junk_rule, health.slipped_rule};
    check(w[7] == causes, $sformatf("%s: link_causes %h, expected %h", what, w[7], causes));
    $display("tb: %s: link health %h %h %h %h %h %h %h %h", what, w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7]);
  endtask

  // IRQ_STATUS after a fault: errors, and the alignment events with the realignment bit, never a stop
  task automatic check_irq(string what, bit errors, bit realigned, bit stopped = 0);
    logic [31:0] expected = {27'h0, realigned, realigned, realigned, stopped, errors};
    read_check(IRQ_STATUS, OK, expected, {what, ", interrupt events"});
    write_check(IRQ_STATUS, 32'h1F, {what, ", interrupt clear"});
    irq_fall = 0;
  endtask

  // link aligned again within the bound of the reference time, seen at irq_n with only the link aligned event
  // enabled, less the lag of STATUS and irq_n
  function automatic void check_bound(string what, realtime fault_start, realtime reference);
    real taken = (irq_fall - reference) / 1.0e6 - IRQ_LAG_US;
    if (irq_fall <= fault_start) begin
      fail_check($sformatf("%s: the link was not aligned again after the fault", what));
      return;
    end
    $display("tb: %s: aligned %0.3f us after the reference", what, taken);
    check(taken <= REALIGN_BOUND_US, $sformatf("%s: aligned again %0.3f us after the first idle word, bound %0.1f us",
                                               what, taken, REALIGN_BOUND_US));
  endfunction

  // A lane whose count reaches 4 a word after the first one may be named as well, which the specification leaves
  // open, so the lanes named must lie within the lanes that slipped. The line view has no lane spread, so of the
  // view's lanes only those with the least lag must be named: a lane one bit later can reach 4 a word later.
  task automatic named_lanes_read(string what, logic [3:0] least, logic [3:0] most, output logic [3:0] named);
    logic [31:0] causes;
    int first_lag = 1 << 30;
    for (int lane = 0; lane < 4; lane++) if (least[lane] && sender.lane_lag[lane] < first_lag)
      first_lag = sender.lane_lag[lane];
    for (int lane = 0; lane < 4; lane++) if (sender.lane_lag[lane] != first_lag) least[lane] = 1'b0;
    read_counter(HEALTH_FIRST + 7, causes);
    named = causes[7:4];
    check((named & least) == least && (named & ~most) == 4'h0,
          $sformatf("%s: lanes %b named, expected at least %b and at most %b", what, named, least, most));
  endtask

  function automatic string next_name();
    string name = n_names[n_names_index % 3];
    n_names_index++;
    return name;
  endfunction

  // One fault around frame F, with the next frame N after it, both at the pacing limit. The view gives the results
  // of F and of the junk run in order, and the case is checked once N's header is in.
  task automatic fault_case(string what, words_t frame, words_t result, int id, fault_t f, line_view_t view,
                            string after = "");
    logic [15:0] tag = frame[1][63:48];
    int next;
    bit errors = 0, f_normal_after = 0;
    realtime reference;
    logic [3:0] named;

    foreach (view.results[i]) begin
      line_result_t r = view.results[i];
      if (r.status == JUNK && i > 0 && view.results[i - 1].status == JUNK) continue;
      if (r.status == NORMAL) begin
        check(r.tag == tag, $sformatf("%s: the line view took tag %h for %h", what, r.tag, tag));
        void'(precoder.expect_normal($sformatf("%s tag %h", what, tag), id, tag, result, known_info(frame)));
      end else if (r.status == JUNK) begin
        int runs = 1;
        while (i + runs < view.results.size() && view.results[i + runs].status == JUNK) runs++;

        // untagged errors not yet issued merge, so adjacent junk runs may leave as one result
        if (runs > 1) precoder.expect_merged($sformatf("junk runs of %s", what), JUNK, runs);
        else void'(precoder.expect_error($sformatf("junk run of %s", what), -1, '0, 0, JUNK));
        errors = 1;
      end else begin
        void'(precoder.expect_error($sformatf("%s tag %h", what, tag), id, r.tag, r.tag_valid, r.status,
                                    known_info(frame)));
        errors = 1;
      end
    end

    // declared ahead of F's sync word, F is received after the realignment when it comes late enough
    if (view.declared && view.declared_word < 0) begin
      f_normal_after = 1;
      void'(precoder.expect_normal($sformatf("%s tag %h", what, tag), id, tag, result, known_info(frame)));
      if (view.declared_word > -SETTLED_WORDS) precoder.relax_last(8'h0, 1);
    end
    if (after == "") after = next_name();
    next = send_report(after, INTERVAL_WORDS, 1, {"after ", what, ", "});
    case_frames.push_back(id);
    case_frames.push_back(next);
    case_junk.push_back(view.junk_runs);
    previous_id = next;
    previous_words = FRAME_WORDS;

    while (!f.done) wait_us(0.1);
    wait_word(next, 4);

    $display("tb: %s: %0d results, %0d junk runs, declared %0d at word %0d naming lanes %b", what,
             view.results.size(), view.junk_runs, view.declared, view.declared_word, view.lanes);
    if (view.declared) begin
      reference = view.declared_word < 0 ? f.end_time : sender.end_time[id];
      if (f.end_time > reference) reference = f.end_time;
      check_bound(what, f.start_time, reference);
      check((f_normal_after ? sender.start_time[id] : sender.start_time[next]) - f.end_time
            <= (interval_us + REALIGN_BOUND_US) * 1.0e6,
            $sformatf("%s: no frame accepted within one interval and %0.1f us of the fault", what,
                      REALIGN_BOUND_US));
      named_lanes_read(what, view.lanes, view.junk_rule ? 4'h0 : f.lanes, named);
      realigned_by(named, view.junk_rule);
    end else begin
      check(irq_fall == 0, $sformatf("%s: the link was aligned again after a fault that needs no realignment", what));
    end
    if (view.syncs == 0 && !f_normal_after) begin
      health.lost_reports++;
    end
    health.header_errors += view.header_errors;
    health.crc_errors += view.crc_errors;
    health.junk_runs += view.junk_runs;
    header_total += view.header_errors;
    junk_total += view.junk_runs;
    check_irq(what, errors, view.declared);
    check_health(what);
  endtask

  // a slip or pause at a position counted from the first bit of F, ahead of it when negative
  task automatic slip_case(string what, words_t frame, words_t result, longint position, int shift,
                           logic [3:0] lanes, real pause_us = 0.0, string after = "", int gap = INTERVAL_WORDS);
    line_view_t view;
    int id;
    fault_t f;
    if (frame.size() == 0) return;
    line_view(frame, size_code(NH, BINS), gap - previous_words, position, shift, lanes, view);
    id = queue(frame, gap, 1);
    if (position >= 0) f = sender.add_fault(what, id, position, pause_us, shift, lanes);
    else f = sender.add_fault(what, previous_id, position + longint'(gap) * 16, pause_us, shift, lanes);
    fault_case(what, frame, result, id, f, view, after);
  endtask

  // bits by which the latest lane trails lane 0, as a fault position counts lane 0's bits
  function automatic longint latest_lag();
    int latest = sender.lane_lag[0];
    for (int lane = 1; lane < 4; lane++) if (sender.lane_lag[lane] > latest) latest = sender.lane_lag[lane];
    return longint'(latest) - longint'(sender.lane_lag[0]);
  endfunction

  function automatic longint at(int word, int bit_index);
    return longint'(word) * 16 + longint'(bit_index);
  endfunction

  task automatic realign_start();
    health_clear(1);
  endtask

  // start-up events cleared and the link aligned event alone on irq_n
  task automatic realign_arm();
    write_check(IRQ_STATUS, 32'h1F, "start-up events clear");
    write_check(IRQ_ENABLE, 32'h4, "link aligned interrupt enable");
    irq_fall = 0;
    previous_id = send_report("multipath");
    previous_words = FRAME_WORDS;
    wait_word(previous_id, 4);
    check_irq("first report", 0, 0);
    check_health("first report");
  endtask

  // no frame was touched by more than one fault, at most two of a case's frames are touched, and at most one
  // junk run comes with a fault
  task automatic realign_finish(string what, real limit_us);
    int touched = 0;
    wait_results(limit_us, what);
    for (int c = 0; c < case_frames.size() / 2; c++) begin
      int affected = 0;
      for (int k = 0; k < 2; k++) begin
        int id = case_frames[2 * c + k];
        if (!precoder.result_header.exists(id) || precoder.result_header[id][31:28] != NORMAL) affected++;
      end
      check(affected <= 2 && case_junk[c] <= 1, $sformatf("%s: case %0d affected %0d reports and %0d junk runs",
                                                          what, c, affected, case_junk[c]));
      touched += affected;
    end
    $display("tb: %s: %0d fault cases, %0d reports touched", what, case_frames.size() / 2, touched);
    counter_check(JUNK_RUNS, 32'(junk_total), "junk_runs");
    counter_check(HEADER_ERRORS, 32'(header_total), "header_errors");
    counter_balance(what);
  endtask

  // LINK_CLEAR clears every count and sticky bit but the realignments since the board reset, raises no event,
  // and leaves the offsets, spread and aligned bits
  task automatic link_clear_check(string what);
    logic [31:0] earlier[8], cleared[8];
    logic [31:0] lanes_kept;
    read_health(earlier);
    write_check(LINK_CLEAR, 32'h1, {what, ", LINK_CLEAR"});
    read_check(LINK_CLEAR, OK, 32'h0, {what, ", LINK_CLEAR reads 0"});
    read_health(cleared);
    for (int i = 0; i < 6; i++)
      check(cleared[i] == 0, $sformatf("%s: word %0d is %h after LINK_CLEAR", what, HEALTH_FIRST + i, cleared[i]));
    lanes_kept = earlier[6] & 32'hBFBF_BFBF;
    check(cleared[6] == lanes_kept, $sformatf("%s: lane_status %h after LINK_CLEAR, before %h", what, cleared[6],
                                            earlier[6]));
    check(cleared[7] == {earlier[7][31:24], 24'h0}, $sformatf("%s: link_causes %h after LINK_CLEAR, before %h", what,
                                                           cleared[7], earlier[7]));
    read_check(IRQ_STATUS, OK, 32'h0, {what, ", no event from LINK_CLEAR"});
    health_clear(0);
  endtask

  // slips of one lane and of every lane, both ways, in the idle gap and in each word of a frame
  task automatic realign_slip();
    words_t frame;
    real taken;
    logic [31:0] value, causes;
    bit aligned_seen = 0;
    int id, hidden;
    fault_t f;
    int gap_word = -(INTERVAL_WORDS - FRAME_WORDS) / 2;
    int last = FRAME_WORDS - 1;

    realign_start();
    realign_arm();
    slip_case("every lane one bit early in the gap", case_frame("weak"), cases["weak"].result, at(gap_word, 7), -1,
              4'hF);
    slip_case("every lane one bit late in the gap", case_frame("single"), cases["single"].result, at(gap_word, 0),
              1, 4'hF);
    slip_case("lane 2 one bit early in the gap", case_frame("zero"), cases["zero"].result, at(gap_word, 12), -1,
              4'h4);
    slip_case("lane 2 one bit late in the gap", case_frame("close"), cases["close"].result, at(gap_word, 3), 1,
              4'h4);
    slip_case("lane 1 one bit late in the payload", case_frame("multipath"), cases["multipath"].result,
              at(FRAME_WORDS / 2, 5), 1, 4'h2);
    slip_case("every lane one bit early in the payload", case_frame("weak"), cases["weak"].result, at(3, 0), -1,
              4'hF);
    slip_case("every lane one bit late in the header", case_frame("single"), cases["single"].result, at(1, 9), 1,
              4'hF);
    slip_case("lane 3 one bit late in the sync word", case_frame("edges"), cases["edges"].result, at(0, 4), 1,
              4'h8);
    slip_case("lane 1 one bit early in the crc word", case_frame("multipath"), cases["multipath"].result,
              at(last, 6), -1, 4'h2);
    slip_case("every lane one bit late in the crc word", case_frame("close"), cases["close"].result, at(last, 2), 1,
              4'hF);
    slip_case("every lane one bit late after the crc word", case_frame("zero"), cases["zero"].result,
              at(last + 1, 0) + latest_lag(), 1, 4'hF);
    slip_case("every lane one bit early two words ahead of the sync word", case_frame("single"),
              cases["single"].result, at(-2, 11), -1, 4'hF);
    slip_case("lane 3 one bit early in the payload of a frame of the other size", other_size_frame(), '{},
              at(20, 14), -1, 4'h8);

    // lane 1 one bit after lane 0 and lane 3 one bit before it, accepted
    slip_case("lane 1 one bit late in the gap", case_frame("zero"), cases["zero"].result, at(gap_word, 1), 1, 4'h2);
    slip_case("lane 3 one bit early in the gap", case_frame("single"), cases["single"].result, at(gap_word, 2), -1,
              4'h8);

    // lane 0 one bit late leaves lane 3 two bits before it, so the search rejects the spread and the frame after
    // it is lost until lane 0 slips back
    frame = case_frame("weak");
    id = queue(frame, INTERVAL_WORDS, 1);
    f = sender.add_fault("lane 0 one bit late, two bits of spread", previous_id,
                         at(INTERVAL_WORDS + gap_word, 5), 0.0, 1, 4'h1);
    void'(precoder.expect_error("junk run of the slip to two bits of spread", -1, '0, 0, JUNK));
    while (!f.done) wait_us(0.1);
    wait_us(5.0);
    for (int poll = 0; poll < 6; poll++) begin
      read_status(value);
      if (value[4]) aligned_seen = 1;
    end
    check(!aligned_seen, "link aligned with lane 3 two bits before lane 0");
    wait_sent(id);
    realigned_by(4'h1, 0);
    health.spread_rejected = 1;
    health.junk_runs++;
    junk_total++;
    health.lost_reports++;
    read_check(IRQ_STATUS, OK, 32'h19, "two bits of spread, interrupt events");
    write_check(IRQ_STATUS, 32'h1F, "two bits of spread, interrupt clear");
    irq_fall = 0;
    read_counter(HEALTH_FIRST + 7, causes);
    check(causes[2], $sformatf("link_causes %h does not flag the rejected spread", causes));

    // the accesses since the frame ended take about 9 us, longer than 40 words, so the slip is placed 40 words
    // after the bits already sent
    f = sender.add_fault("lane 0 one bit early, spread accepted", id,
                         at(int'((sender.bits_sent - sender.first_bit[id]) / 16) + 40, 0), 0.0, -1, 4'h1);
    while (!f.done) wait_us(0.1);
    wait_status(32'h19, 32'h18, 10.0, "aligned once lane 0 slipped back", taken);
    check(irq_fall > f.start_time, "irq_n did not show the alignment after lane 0 slipped back");
    previous_id = send_report("multipath", INTERVAL_WORDS, 1, "after the spread, ");
    previous_words = FRAME_WORDS;
    wait_word(previous_id, 4);
    read_check(IRQ_STATUS, OK, 32'h4, "spread accepted again, interrupt events");
    write_check(IRQ_STATUS, 32'h1F, "spread accepted again, interrupt clear");
    check_health("after the rejected spread");

    link_clear_check("realign_slip");
    void'(send_report("zero"));
    realign_finish("realign_slip", 3 * interval_us + latency_us);
  endtask

  // a view with the given results of F, and a junk run ahead of or behind them
  function automatic void noise_view(output line_view_t view, input int junk_ahead, int junk_behind,
                                     logic [3:0] status, bit tag_valid);
    view_clear(view);
    for (int i = 0; i < junk_ahead; i++) view.results.push_back('{JUNK, 0, '0});
    if (status != 4'hF) view.results.push_back('{status, tag_valid, '0});
    for (int i = 0; i < junk_behind; i++) view.results.push_back('{JUNK, 0, '0});
    view.junk_runs = junk_ahead + junk_behind;
    view.syncs = status != 4'hF ? 1 : 0;
  endfunction

  // a noise burst of bits bits from position, counted from the first bit of F, ahead of it when negative
  task automatic noise_case(string what, string name, longint position, int bits, logic [3:0] lanes, line_view_t view,
                            int gap = INTERVAL_WORDS);
    words_t frame = case_frame(name);
    int id;
    fault_t f;
    if (frame.size() == 0) return;
    id = queue(frame, gap, 1);
    if (position >= 0) f = sender.add_fault(what, id, position, 0.0, 0, lanes, bits);
    else f = sender.add_fault(what, previous_id, position + longint'(gap) * 16, 0.0, 0, lanes, bits);
    foreach (view.results[i]) if (view.results[i].status != JUNK) view.results[i].tag = frame[1][63:48];
    fault_case(what, frame, cases[name].result, id, f, view);
  endtask

  // a burst of exactly the junk run limit from word start ahead of F's sync word, judged by the limit's table
  task automatic limit_case(string what, string name, int start, int gap);
    line_view_t view;
    junk_limit_view(start, JUNK_LIMIT, NORMAL, view);
    noise_case(what, name, at(start, 0), JUNK_LIMIT * 16, 4'hF, view, gap);
  endtask

  // bursts of inverted bits without a shift, in the gap, over a frame's words and past the junk run limit
  task automatic realign_noise();
    line_view_t view;
    int gap_word = -(INTERVAL_WORDS - FRAME_WORDS) / 2;
    int long_gap = INTERVAL_WORDS + 1000;
    int last = FRAME_WORDS - 1;
    fault_t first;

    realign_start();
    realign_arm();

    noise_view(view, 1, 0, NORMAL, 1);
    noise_case("one bit of lane 2 in the gap", "weak", at(gap_word, 5), 1, 4'h4, view);
    noise_case("one word in the gap", "single", at(gap_word, 0), 16, 4'hF, view);
    noise_case("37 words of lanes 0 and 1 in the gap", "zero", at(gap_word, 0), 37 * 16, 4'h3, view);
    noise_case("600 words in the gap", "close", at(-900, 0), 600 * 16, 4'hF, view);

    // two bursts of 1,100 words 100 idle words apart stay two junk runs, because the idle words clear the count
    noise_view(view, 2, 0, NORMAL, 1);
    first = sender.add_fault("first of two bursts", previous_id, at(long_gap - 2600, 0), 0.0, 0, 4'hF, 1100 * 16);
    noise_case("second of two bursts", "multipath", at(-1400, 0), 1100 * 16, 4'hF, view, long_gap);
    check(first.done, "the first of two bursts was not sent");

    // two faults, so the bound of one junk run a fault allows two
    case_junk[case_junk.size() - 1] = 1;

    // past the limit the junk run rule declares, and the frame after the burst is accepted
    noise_view(view, 1, 0, 4'hF, 1);
    view.declared = 1;
    view.declared_word = -300;
    view.junk_rule = 1;
    noise_case("2,100 words in the gap", "single", at(-2400, 0), 2100 * 16, 4'hF, view, long_gap);

    noise_view(view, 0, 0, CRC, 1);
    view.crc_errors = 1;
    noise_case("100 words of payload", "edges", at(50, 0), 100 * 16, 4'hF, view);
    noise_view(view, 0, 0, HEADER, 0);
    view.header_errors = 1;
    noise_case("the header word", "weak", at(1, 0), 16, 4'hF, view);
    noise_view(view, 1, 0, 4'hF, 0);
    noise_case("the sync word", "zero", at(0, 0), 16, 4'h1, view);
    noise_view(view, 0, 1, CRC, 1);
    view.crc_errors = 1;
    noise_case("20 words over the end of a frame", "single", at(last - 9, 0), 20 * 16, 4'hF, view);

    // the limit reached in the word ahead of a sync word and one to three words earlier, so that the sync word is
    // the first to the fourth word after the 2,048th
    limit_case("2,048 words ending at a sync word", "multipath", -2048, long_gap);
    limit_case("2,048 words ending a word ahead of a sync word", "weak", -2049, long_gap);

    // an untagged frame error joins the junk run ahead of it while an older report waits, so the earlier results
    // have left before this run starts
    while (!precoder.result_header.exists(previous_id)) wait_us(1.0);
    limit_case("2,048 words ending two words ahead of a sync word", "single", -2050,
               int'((sender.bits_sent - sender.first_bit[previous_id]) / 16) + 2100);
    limit_case("2,048 words ending three words ahead of a sync word", "zero", -2051, long_gap);

    void'(send_report("zero"));
    realign_finish("realign_noise", 3 * interval_us + latency_us);
  endtask

  // pauses from one bit time to just under the stop declaration after every bit of a word, in a frame and in the
  // gap, that keep the bits or lose or repeat up to three of them
  localparam int PAUSE_LENGTHS = 8;
  localparam real PAUSE_US[PAUSE_LENGTHS] = '{0.002035, 0.01, 0.05, 0.1, 0.2, 0.3, 0.4, 0.43};

  task automatic realign_pause_sweep();
    int shifts[6] = '{-1, 1, -2, 2, -3, 3};
    int gap_word = -(INTERVAL_WORDS - FRAME_WORDS) / 2;
    int trial = 0;
    realign_start();
    realign_arm();
    for (int p = 0; p < 16; p++) begin
      for (int place = 0; place < 2; place++) begin
        longint position = place == 0 ? at(4 + 37 * p, p) : at(gap_word, p);
        string where = place == 0 ? "in the payload" : "in the gap";
        for (int kind = 0; kind < 2; kind++) begin
          real pause_us = PAUSE_US[(trial + 3 * kind) % PAUSE_LENGTHS];
          int shift = kind == 0 ? 0 : shifts[trial % 6];
          string name = names_with_pairs[trial % 2];
          slip_case($sformatf("pause of %0.3f us before bit %0d %s, shift %0d", pause_us, p, where, shift),
                    case_frame(name), cases[name].result, position, shift, 4'hF, pause_us);
        end
        trial++;
      end
    end
    void'(send_report("zero"));
    realign_finish("realign_pause_sweep", 3 * interval_us + latency_us);
  endtask

  // faults in a stream of full-pass reports at the pacing limit with the sender at +100 ppm
  task automatic realign_full_load();
    int gap_word = -(INTERVAL_WORDS - FRAME_WORDS) / 2;
    realign_start();
    realign_arm();
    for (int i = 0; i < 24; i++) begin
      string name = full_pass_cases[i % 3];
      string after = full_pass_cases[(i + 1) % 3];
      case (i)
        4: slip_case("every lane one bit early in the payload at full load", case_frame(name), cases[name].result,
                     at(FRAME_WORDS / 3, 9), -1, 4'hF, 0.0, after);
        10: slip_case("lane 2 one bit late in the gap at full load", case_frame(name), cases[name].result,
                      at(gap_word, 4), 1, 4'h4, 0.0, after);
        16: slip_case("pause repeating two bits in the payload at full load", case_frame(name), cases[name].result,
                      at(FRAME_WORDS / 2, 13), 2, 4'hF, 0.3, after);
        20: slip_case("lane 2 one bit early two words ahead of the sync word at full load", case_frame(name),
                      cases[name].result, at(-2, 6), -1, 4'h4, 0.0, after);
        default: begin
          previous_id = send_report(name);
          previous_words = FRAME_WORDS;
        end
      endcase
      if (i == 4 || i == 10 || i == 16 || i == 20) i++;
    end
    realign_finish("realign_full_load", 3 * interval_us + latency_us);
    counter_check(REFUSED_COUNT, 0, "refused");
    counter_check(EARLY_STARTS, 0, "early_starts");
  endtask

  // link health deltas of a meeting, with the realignment allowed to be counted or not
  task automatic meeting_health(string what, int junk_allowed, int realign_allowed, bit may_merge,
                                logic [3:0] lanes, bit junk_rule, output int junk, output int realigned);
    logic [31:0] w[8];
    int merged;
    read_health(w);
    junk = int'(w[4] - 32'(health.junk_runs));
    realigned = int'(w[0] - 32'(health.realignments));
    merged = int'(w[7][15:8]) - health.merged;
    check(junk_allowed == 2 ? junk == 0 || junk == 1 : junk == junk_allowed,
          $sformatf("%s: %0d junk runs, expected %s", what, junk, junk_allowed == 2 ? "0 or 1" : $sformatf("%0d", junk_allowed)));
    check(realign_allowed == 2 ? realigned == 0 || realigned == 1 : realigned == realign_allowed,
          $sformatf("%s: %0d realignments, expected %s", what, realigned,
                    realign_allowed == 2 ? "0 or 1" : $sformatf("%0d", realign_allowed)));
    check(merged == 0 || may_merge && merged == 1 && realigned == 0,
          $sformatf("%s: %0d declarations merged with %0d realignments", what, merged, realigned));
    $display("tb: %s: %0d junk runs, %0d realignments, %0d merged", what, junk, realigned, merged);
    health.junk_runs += junk;
    junk_total += junk;
    health.merged += merged;
    if (realigned == 1) realigned_by(lanes, junk_rule);
    check_health(what);
  endtask

  // the clock stops 0 to 13 words after a slip in the gap, before, at and after the declaration and during the
  // close, and then in a frame taken after the junk run limit
  task automatic realign_at_stop();
    int gap_word = -(INTERVAL_WORDS - FRAME_WORDS) / 2;
    int gap = INTERVAL_WORDS + 400;
    int junk, realigned, id, last_id;
    real taken;
    fault_t slip, stop;
    words_t frame;
    logic [15:0] tag;
    line_view_t view;

    realign_start();
    realign_arm();
    for (int k = 0; k < 14; k++) begin
      string what = $sformatf("clock stop %0d words after a slip", k);
      string name = names_with_pairs[k % 2];
      id = queue(case_frame(name), gap, 1);
      void'(precoder.expect_error($sformatf("junk run of the %s", what), -1, '0, 0, JUNK));
      if (k == 0) precoder.relax_last(8'h0, 1);
      void'(precoder.expect_normal($sformatf("%s tag %h", name, next_tag - 16'd1), id, next_tag - 16'd1,
                                   cases[name].result, known_info(case_frame(name))));
      slip = sender.add_fault(what, previous_id, at(gap + gap_word, 0), 0.0, k % 2 == 0 ? -1 : 1, 4'hF);
      stop = sender.add_fault({what, ", stop"}, previous_id, at(gap + gap_word + k, 7));
      stop.stop_us = 8.0;
      previous_id = id;
      while (!stop.done) wait_us(0.1);
      wait_status(32'h09, 32'h01, 5.0, {what, ", stop seen"}, taken);
      while (sender.stopped) wait_us(0.1);
      wait_status(32'h19, 32'h18, 100.0, {what, ", relock"}, taken);
      wait_word(id, 4);
      meeting_health(what, k == 0 ? 2 : 1, k <= 2 ? 0 : k >= 8 ? 1 : 2, 0, 4'hF, 0, junk, realigned);
      read_check(IRQ_STATUS, OK, {27'h0, realigned == 1, 3'h7, junk == 1}, {what, ", interrupt events"});
      write_check(IRQ_STATUS, 32'h1F, {what, ", interrupt clear"});
    end

    // a frame whose sync word follows the junk run limit, and a stop in its third word during the close
    last_id = id;
    frame = case_frame("multipath");
    tag = next_tag;
    id = queue(frame, INTERVAL_WORDS + 2600, 1, 2, 3, 7, 8.0);
    slip = sender.add_fault("2,048 words ending at a sync word", previous_id,
                            at(INTERVAL_WORDS + 2600 - 2048, 0), 0.0, 0, 4'hF, 2048 * 16);
    junk_limit_view(-2048, 2048, NORMAL, view);
    void'(precoder.expect_error("junk run at the limit", -1, '0, 0, JUNK));
    void'(precoder.expect_error($sformatf("frame after the limit, stopped, tag %h", tag), id, tag,
                                view.results[1].tag_valid, view.results[1].status, known_info(frame)));
    while (!sender.stopped) wait_us(0.1);
    wait_status(32'h09, 32'h01, 5.0, "stop after the limit, stop seen", taken);
    while (sender.stopped) wait_us(0.1);
    wait_status(32'h19, 32'h18, 100.0, "stop after the limit, relock", taken);
    previous_id = send_report("single", INTERVAL_WORDS, 1, "after the stop at the limit, ");
    wait_word(previous_id, 4);

    // the error result of the stopped frame leaves only after the report ahead of it
    while (!precoder.result_header.exists(last_id)) wait_us(1.0);
    wait_us(5.0);
    meeting_health("stop after the limit", 1, 1, 0, 4'h0, 1, junk, realigned);
    read_check(IRQ_STATUS, OK, 32'h1F, "stop after the limit, interrupt events");
    write_check(IRQ_STATUS, 32'h1F, "stop after the limit, interrupt clear");
    void'(send_report("zero"));
    wait_results(3 * interval_us + latency_us, "realign_at_stop");
    counter_check(JUNK_RUNS, 32'(junk_total), "junk_runs");
    counter_balance("realign_at_stop");
  endtask

  // A soft reset of the ingress or core written from 0.8 us before to 2.05 us after a slip of every lane in the
  // gap. The reset may close the ingress before the slip, meet the declaration or come during or after the
  // close of the realignment. The core waits for each result first, so no report is in flight at its reset, but
  // the junk run's error result may be on the link and be cut, and is then sent again whole.
  localparam real MEETING_FIRST_US = -0.8;
  localparam real MEETING_STEP_US = 0.15;

  task automatic realign_reset_sweep(int domain, int trials);
    string name = domain == 0 ? "ingress" : "core";
    int junk, realigned, id;
    realign_start();
    realign_arm();
    for (int trial = 0; trial < trials; trial++) begin
      real offset_us = MEETING_FIRST_US + trial * MEETING_STEP_US;
      string what = $sformatf("%s reset %0.2f us from a slip", name, offset_us);
      realtime slip_at;
      real landed_us;
      fault_t slip;
      string case_name = names_with_pairs[trial % 2];

      wait_sent(previous_id);
      if (domain == 1) while (!precoder.result_header.exists(previous_id)) wait_us(1.0);
      slip_at = $realtime + 8.0e6;
      slip = sender.add_timed_fault(what, slip_at, 0.0, trial % 2 == 0 ? -1 : 1, 4'hF);
      void'(precoder.expect_error($sformatf("junk run of the %s", what), -1, '0, 0, JUNK));
      precoder.relax_last(8'h0, 1, domain == 1);
      wait_until_us(slip_at / 1.0e6 + offset_us - WRITE_LEAD_US);
      soft_reset(domain, 2.0);
      landed_us = (reset_time - slip.start_time) / 1.0e6;
      $display("tb: %s landed %0.3f us from the slip", what, landed_us);
      check(slip.done && landed_us > offset_us - 0.05 && landed_us < offset_us + 0.05,
            $sformatf("%s: reset %0.3f us from the slip, planned %0.3f", what, landed_us, offset_us));

      id = send_report(case_name, INTERVAL_WORDS, 1, {"after the ", what, ", "});
      previous_id = id;
      wait_word(id, 4);
      meeting_health(what, offset_us < -0.5 ? 0 : offset_us >= 0.2 ? 1 : 2,
                     offset_us < -0.5 ? 0 : offset_us >= 0.6 ? 1 : 2, offset_us >= -0.5 && offset_us < 0.6,
                     4'hF, 0, junk, realigned);
      read_check(IRQ_STATUS, OK, {27'h0, realigned == 1, 2'b11, 1'b0, junk == 1}, {what, ", interrupt events"});
      write_check(IRQ_STATUS, 32'h1F, {what, ", interrupt clear"});
    end
    void'(send_report("zero"));
    wait_results(3 * interval_us + latency_us, {"realign_reset_", name == "ingress" ? "rx" : "core"});
    counter_check(JUNK_RUNS, 32'(junk_total), "junk_runs");
    counter_check(LOST_COUNT, 0, "lost");
    counter_balance("realign_reset_sweep");
  endtask

  // an engine reset from 2 us before to 3 us after the end of a frame with a slip in its payload, while the
  // report before it is in its engine
  bit reset_done = 0;

  task automatic realign_reset_engine();
    real offsets[7] = '{-2.0, -0.5, 0.0, 0.3, 0.8, 1.5, 3.0};
    realign_start();
    realign_arm();
    foreach (offsets[trial]) begin
      string what = $sformatf("engine reset %0.1f us from the end of a slipped frame", offsets[trial]);
      int frame_id;
      int report;
      // the results of the previous case are back first, so the one report in its engine is this case's
      while (!precoder.result_header.exists(previous_id)) wait_us(1.0);
      report = queue(case_frame("multipath"), INTERVAL_WORDS, 1);
      void'(precoder.expect_error($sformatf("report in its engine at the %s tag %h", what, next_tag - 16'd1),
                                  report, next_tag - 16'd1, 1, LOST, known_info(case_frame("multipath"))));
      previous_id = report;
      previous_words = FRAME_WORDS;
      frame_id = next_id;
      reset_done = 0;
      fork
        begin
          real offset_us = offsets[trial];
          while (!sender.end_time.exists(frame_id)) wait_us(0.05);
          wait_until_us(sender.end_time[frame_id] / 1.0e6 + offset_us - WRITE_LEAD_US);
          soft_reset(2, 2.0);
          reset_done = 1;
        end
      join_none
      slip_case(what, case_frame("weak"), cases["weak"].result, at(FRAME_WORDS / 2, 11), trial % 2 == 0 ? -1 : 1,
                4'hF, 0.0, "", 2 * INTERVAL_WORDS);
      while (!reset_done) wait_us(0.1);
    end
    void'(send_report("zero"));
    realign_finish("realign_reset_engine", 3 * interval_us + latency_us);
    counter_check(LOST_COUNT, 32'd7, "lost");
  endtask

  // 66 frames cut by the next sync word behind a report in its engine fill the sequence queue, and a frame with
  // a slip in its payload follows them
  task automatic realign_flood();
    bit [16:0] starts[$];
    words_t frame;
    line_view_t view;
    int id, report;
    fault_t f;
    realign_start();
    realign_arm();
    report = send_report("multipath");
    for (int c = 0; c < 66; c++) begin
      frame = case_frame("single");
      starts.push_back({1'b1, next_tag});
      void'(queue(frame[0:2], 0, 0, 0));
    end
    frame = case_frame("weak");
    line_view(frame, size_code(NH, BINS), 0, at(FRAME_WORDS / 2, 3), -1, 4'hF, view);
    starts.push_back({1'b1, next_tag});
    for (int i = 0; i < view.junk_runs; i++) starts.push_back('0);
    id = queue(frame, 0, 0, 0);
    f = sender.add_fault("every lane one bit early behind the flood", id, at(FRAME_WORDS / 2, 3), 0.0, -1, 4'hF);
    precoder.expect_span("flood with a realignment", starts, 8'b1010_1100);
    while (!f.done) wait_us(0.1);
    wait_sent(id);
    wait_us(5.0);
    check(view.declared && view.junk_runs == 1 && view.crc_errors == 1, "the line view of the flood frame");
    check_bound("realignment behind the flood", f.start_time, sender.end_time[id]);
    realigned_by(view.lanes, 0);
    health.junk_runs += view.junk_runs;
    health.crc_errors += view.crc_errors;
    junk_total += view.junk_runs;
    check_irq("realignment behind the flood", 1, 1);
    check_health("realignment behind the flood");
    while (!precoder.result_header.exists(report)) wait_us(1.0);

    // a report interval after the last flood frame started, since an earlier frame may be refused
    wait_us(interval_us);
    void'(send_report("single", 0, 1, "after the flood, "));
    void'(send_report("zero"));
    wait_results(3 * interval_us + 2 * latency_us, "realign_flood");
    counter_check(JUNK_RUNS, 32'(junk_total), "junk_runs");
    counter_balance("realign_flood");
  endtask

  // tb/run.sh stamps each build with a hash of its sources
`ifndef TB_SOURCES
`define TB_SOURCES "unstamped"
`endif

  task automatic run();
    string sources;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "smoke";
    void'($value$plusargs("sweep_cycle=%d", sweep_cycle));
    void'($value$plusargs("sweep_step_ns=%d", sweep_step_ns));
    void'($value$plusargs("reports=%d", full_load_reports));
    $display("tb: scenario %s NH=%0d BINS=%0d, sources %s", scenario, NH, BINS, `TB_SOURCES);

    // a binary left from older sources lacks the newer scenarios, so it stops here instead
    if ($value$plusargs("sources=%s", sources) && sources != `TB_SOURCES) begin
      fail_check($sformatf("binary built from sources %s, the run expects %s", `TB_SOURCES, sources));
      finish_bench();
      return;
    end
    case (scenario)
      "drift_plus", "stop_shift_crossing": sender.ppm = 100.0;
      "drift_minus": sender.ppm = -100.0;
      "lane_skew": sender.lane_lag = LEGAL_LAG;
      "full_load": sender.ppm = 100.0;
      "full_load_mixed": sender.ppm = -100.0;
      "realign_full_load": sender.ppm = 100.0;
      default: sender.ppm = 0.0;
    endcase

    // the slips need room to move a lane either way, so every lane starts with the same delay
    if (scenario.len() > 8 && scenario.substr(0, 7) == "realign_") sender.lane_lag = '{BASE_LAG, BASE_LAG, BASE_LAG, BASE_LAG};
    start_up();
    case (scenario)
`ifndef ADP_TB_REALIGN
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
      "flood_long": flood_long();
      "overload": overload(14);
      "register_access": register_access();
      "table_reuse": table_reuse();
      "stop_shift": stop_shift_change();
      "stop_shift_crossing": stop_shift_crossing();
      "reset_rx_sweep": reset_sweep(0, 40);
      "reset_core_sweep": reset_sweep(1, 40);
      "clock_stop_sweep": clock_stop_sweep();
      "clock_return": clock_return();
      "reset_core_relock": reset_core_relock();
      "clock_stop_junk": clock_stop_junk();
      "lane_skew": lane_skew();
      "reset_core_flush_sweep": reset_core_flush_sweep();
      "pacing": pacing(12);
      "drift_plus", "drift_minus", "drift_zero": pacing(16);
      "full_load": full_load_rate();
      "full_load_mixed": full_load_mixed();
`else
      "realign_slip": realign_slip();
      "realign_noise": realign_noise();
      "realign_pause_sweep": realign_pause_sweep();
      "realign_full_load": realign_full_load();
      "realign_at_stop": realign_at_stop();
      "realign_reset_rx": realign_reset_sweep(0, 20);
      "realign_reset_core": realign_reset_sweep(1, 20);
      "realign_reset_engine": realign_reset_engine();
      "realign_flood": realign_flood();
`endif
      default: fail_check($sformatf("unknown scenario %s in the binary built from sources %s", scenario, `TB_SOURCES));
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
    automatic string name;
    if ($value$plusargs("scenario=%s", name) && (name == "clock_stop_sweep" || name == "reset_core_flush_sweep"
                                                 || name == "realign_pause_sweep" || name == "realign_reset_core"))
      limit_us = 60_000;
    void'($value$plusargs("limit_us=%d", limit_us));
    wait_us(real'(limit_us));
    fail_check($sformatf("bench timeout after %0d us", limit_us));
    finish_bench();
  end

endmodule
