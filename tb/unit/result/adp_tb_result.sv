module adp_tb_result #(
  parameter int NH = 8,
  parameter int BINS = 48
);
  import adp_tb_case_pkg::*;

  localparam int NE = 4 * NH * 2;
  localparam int STRIDE = 1 + NE / 2 + BINS;
  localparam int HALF_PERIOD = 4069;

  typedef struct {
    string name;
    logic [63:0] job[$];
    logic [63:0] frame[$];
  } result_case_t;

  typedef struct {
    string name;
    logic [63:0] words[$];
  } expected_t;

  logic clk = 0;
  logic rst = 0;
  logic job_valid = 0, job_last = 0;
  logic [63:0] job_data = '0;
  logic job_ready;
  logic tx_valid;
  logic tx_ready = 0;
  logic [1:0] tx_kind;
  logic [63:0] tx_data;

  adp_result #(.NH(NH), .BINS(BINS)) dut (
    .clk, .rst, .job_valid, .job_ready, .job_last, .job_data,
    .tx_valid, .tx_ready, .tx_kind, .tx_data
  );

  always #(HALF_PERIOD) clk = ~clk;

  result_case_t cases[$];
  bit flip_expected = $test$plusargs("flip_expected");
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // case loading

  function automatic void load_case(string name);
    result_case_t c;
    logic [143:0] words[$];
    longint meta[string];
    int pairs;
    string folder = case_path(name);
    c.name = name;
    if (read_meta({folder, "/meta.txt"}, meta) < 0) return;
    pairs = int'(meta_value(meta, "pairs", name));
    if (read_hex({folder, "/result.hex"}, words) != 4 + pairs * STRIDE) begin
      fail_check($sformatf("%s: result.hex does not hold %0d words", name, 4 + pairs * STRIDE));
      return;
    end

    // shell adds sync, header check and crc
    for (int i = 1; i < words.size() - 1; i++) c.frame.push_back(words[i][63:0]);
    c.frame[0][15:0] = '0;
    c.job.push_back(c.frame[0]);
    c.job.push_back(c.frame[1]);
    for (int n = 0; n < pairs; n++) c.job.push_back(c.frame[2 + n * STRIDE]);

    if (flip_expected && cases.size() == 0) begin
      c.frame[c.frame.size() - 1][0] = ~c.frame[c.frame.size() - 1][0];
      $display("tb: bit 0 of the last expected word of %s flipped", name);
    end
    cases.push_back(c);
  endfunction

  // error result, header and info only
  function automatic result_case_t error_case(int serial);
    result_case_t c;
    logic [63:0] header, info;
    int status = $urandom_range(1, 7);
    bit tag_valid = !(status == 1 || status == 7);
    header = {16'($urandom), 16'(serial), 4'(status), tag_valid, 11'($urandom_range(1, 3)), 16'h0};
    info = {16'($urandom), 8'h0, 8'h0, 32'h0};
    c.name = $sformatf("error status %0d", status);
    c.job = '{header, info};
    c.frame = '{header, info};
    return c;
  endfunction

  // job source

  expected_t expected[$];
  int results_done = 0;
  int job_gap = 0;
  bit abandon = 0;

  // inputs change on the falling edge, so the rising edge sees them settled
  bit job_moved = 0;

  always @(posedge clk) job_moved <= job_valid && job_ready;

  task automatic send_job(result_case_t c, int serial);
    expected_t e;
    logic [63:0] job[$] = c.job;
    logic [63:0] frame[$] = c.frame;

    // a fresh serial number in every header, the check stays zero
    job[0][47:32] = 16'(serial);
    frame[0][47:32] = 16'(serial);
    e.name = $sformatf("%s (sequence %0d)", c.name, serial);
    e.words = frame;
    expected.push_back(e);

    @(negedge clk);
    foreach (job[i]) begin
      while (job_gap > 0 && $urandom_range(99) < job_gap && !abandon) begin
        job_valid = 0;
        @(negedge clk);
      end
      if (abandon) break;
      job_valid = 1;
      job_data = job[i];
      job_last = i == job.size() - 1;
      do @(negedge clk); while (!job_moved && !abandon);
      if (abandon) break;
    end
    job_valid = 0;
    job_last = 0;
  endtask

  // ready patterns: 0 always, 1 random, 2 one word in four, 3 random bursts
  int ready_mode = 0;
  int ready_phase = 0;
  int burst = 0;

  always @(posedge clk) begin
    ready_phase <= (ready_phase + 1) % 4;
    case (ready_mode)
      0: tx_ready <= 1;
      1: tx_ready <= $urandom_range(99) < 40;
      2: tx_ready <= ready_phase == 3;
      default: begin
        if (burst == 0) begin
          burst <= $urandom_range(1, 40);
          tx_ready <= !tx_ready;
        end else burst <= burst - 1;
      end
    endcase
  end

  // output monitor

  int word_index = 0;

  always @(posedge clk) begin
    if (rst) begin
      word_index <= 0;
    end else if (tx_valid && tx_ready) begin
      if (expected.size() == 0) begin
        fail_check($sformatf("unexpected word %h kind %0d", tx_data, tx_kind));
      end else begin
        automatic int n = expected[0].words.size();
        automatic logic [1:0] kind = word_index == 0 ? 2'd0 : word_index == n - 1 ? 2'd2 : 2'd1;
        check(tx_kind == kind && tx_data == expected[0].words[word_index],
              $sformatf("%s word %0d is %h kind %0d, expected %h kind %0d", expected[0].name,
                        word_index, tx_data, tx_kind, expected[0].words[word_index], kind));
        if (word_index == n - 1 || tx_kind == 2'd2) begin
          if (tx_kind == 2'd2 && word_index != n - 1)
            fail_check($sformatf("%s ended after %0d words, expected %0d", expected[0].name,
                                 word_index + 1, n));
          void'(expected.pop_front());
          results_done++;
          word_index <= 0;
        end else word_index <= word_index + 1;
      end
    end
  end

  // a job can never be accepted while the unit is in reset
  always @(posedge clk)
    if (rst && (job_ready || tx_valid))
      fail_check($sformatf("job_ready %b tx_valid %b in reset", job_ready, tx_valid));

  task automatic wait_drained(int limit, string what);
    int n = 0;
    while (expected.size() > 0 && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (expected.size() > 0) begin
      fail_check($sformatf("%s: %0d results missing after %0d cycles, next %s at word %0d", what,
                           expected.size(), limit, expected[0].name, word_index));
      expected.delete();
    end else pass_check();
  endtask

  task automatic run_mix(int count, int mode, int gap, ref int serial);
    string label = $sformatf("ready mode %0d, job gaps %0d%%", mode, gap);
    ready_mode = mode;
    job_gap = gap;
    for (int n = 0; n < count; n++) begin
      if ($urandom_range(99) < 30) send_job(error_case(serial), serial);
      else send_job(cases[$urandom_range(cases.size() - 1)], serial);
      serial++;
    end
    wait_drained(count * 8 * (4 + 16 * STRIDE) + 10000, label);
    $display("tb: %s done, %0d results so far", label, results_done);
  endtask

  task automatic run_plan();
    string listed[$];
    int serial = 0;
    int limit;

    case_names(listed);
    foreach (listed[i]) load_case(listed[i]);
    if (cases.size() == 0) fail_check("no cases given");
    if (cases.size() == 0 || failed > 0) finish_bench();
    $display("tb: %0d result cases, %0d words a pair", cases.size(), STRIDE);

    // a rising edge, so the asynchronous reset takes effect before the first clock
    #1 rst = 1;
    repeat (8) @(posedge clk);
    rst <= 0;
    repeat (4) @(posedge clk);

    // every case alone, ready always high
    ready_mode = 0;
    foreach (cases[i]) begin
      send_job(cases[i], serial++);
      wait_drained(8 * (4 + 16 * STRIDE) + 5000, cases[i].name);
    end

    // back to back under every ready pattern
    run_mix(2 * cases.size() + 4, 0, 0, serial);
    run_mix(2 * cases.size() + 4, 1, 20, serial);
    run_mix(2 * cases.size() + 4, 2, 0, serial);
    run_mix(2 * cases.size() + 4, 3, 10, serial);

    // reset with a result half sent, then a job in the first cycle after release
    ready_mode = 2;
    job_gap = 0;
    fork
      send_job(cases[0], serial++);
      begin
        automatic int n = 0;
        automatic int cut = $urandom_range(2, STRIDE);
        while (word_index < cut && n < 100000) begin
          @(posedge clk);
          n++;
        end
        @(negedge clk);
        abandon = 1;
        rst = 1;
      end
    join
    expected.delete();
    repeat (6) @(posedge clk);
    #1 rst = 0;
    abandon = 0;
    ready_mode = 3;
    send_job(cases[cases.size() > 1 ? 1 : 0], serial++);
    send_job(error_case(serial), serial);
    serial++;
    wait_drained(8 * (4 + 16 * STRIDE) + 5000, "after reset");

    limit = 20;
    repeat (limit) @(posedge clk);
    check(!tx_valid, "tx_valid high with no job left");
    $display("tb: %0d results compared", results_done);
    finish_bench();
  endtask

  initial run_plan();

  initial begin
    #(64'd20_000_000_000);
    fail_check("bench timeout");
    finish_bench();
  end

endmodule
