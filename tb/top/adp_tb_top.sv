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
  localparam logic [15:0] COUNTERS = 16'h0040;

  localparam int FRAMES = 0;
  localparam int RESULTS_NORMAL = 1;
  localparam int HEADER_ERRORS = 2;
  localparam int CRC_ERRORS = 3;
  localparam int TRUNCATED_COUNT = 4;
  localparam int REFUSED_COUNT = 6;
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

  adp_top #(.NH(NH), .BINS(BINS)) dut (
    .ref_clk, .rst_n, .irq_n, .rx_clk_p, .rx_lane_p, .tx_clk_p, .tx_lane_p, .qspi_sck, .qspi_cs_n, .qspi_io
  );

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

  // frames

  function automatic int send_report(string name, int gap = INTERVAL_WORDS);
    words_t frame;
    int id = next_id++;
    if (!have_case(name)) return -1;
    frame = retag_report(cases[name].report, next_tag);
    sender.queue_frame(frame, id, gap);
    void'(precoder.expect_normal($sformatf("%s tag %h", name, next_tag), id, next_tag, cases[name].result));
    next_tag++;
    return id;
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
      fail_check($sformatf("%s: %0d results missing after %0.0f us, next %s", what, precoder.expected.size(), limit_us,
                           precoder.expected[0].name));
      precoder.expected.delete();
    end else begin
      pass_check();
    end
  endtask

  realtime worst_latency = 0;

  function automatic void check_latency();
    foreach (precoder.result_time[id]) begin
      realtime latency;
      if (!sender.end_time.exists(id)) continue;
      latency = precoder.result_time[id] - sender.end_time[id];
      if (latency > worst_latency) worst_latency = latency;
      check(latency < LATENCY_LIMIT, $sformatf("frame %0d: result %0.1f us after its last input word", id,
                                               latency / 1.0e6));
    end
    precoder.result_time.delete();
  endfunction

  // start-up, the sender's clock comes up after the board reset

  task automatic start_up();
    load_cases();
    if (cases.num() == 0) fail_check("no cases loaded");
    wait_us(1.0);
    rst_n = 1;
    sender.phase_ps = real'($urandom_range(4000));
    wait_us(1.0);
    sender.enable = 1;
    identify();
  endtask

  // scenarios

  task automatic smoke();
    void'(send_report("multipath"));
    void'(send_report("single"));
    void'(send_report("zero"));
    wait_results(NH == 4 ? 800.0 : 1500.0, "smoke");
    counter_check(FRAMES, 3, "frames");
    counter_check(RESULTS_NORMAL, 3, "results_normal");
    counter_check(RESULTS_SENT, 3, "results_sent");
  endtask

  task automatic run();
    realtime wall;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "smoke";
    $display("tb: scenario %s NH=%0d BINS=%0d", scenario, NH, BINS);
    start_up();
    case (scenario)
      "smoke": smoke();
      default: fail_check($sformatf("unknown scenario %s", scenario));
    endcase
    check_latency();

    // nothing more may leave once every expected result is in
    wait_us(20.0);
    check(precoder.results > 0, "no result decoded");
    $display("tb: %0d results (%0d normal, %0d error, %0d cut), worst latency %0.1f us, %0.1f us simulated",
             precoder.results, precoder.normal_results, precoder.error_results, precoder.cuts, worst_latency / 1.0e6,
             $realtime / 1.0e6);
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
