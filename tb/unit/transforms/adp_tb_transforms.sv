module adp_tb_transforms #(
  parameter int NH = 8,
  parameter int BINS = 48
);
  import adp_tb_case_pkg::*;

  localparam int NV = 4;
  localparam int ND = 32;
  localparam int NE = 2 * NH * NV;
  localparam int BEAMS = 2 * NH * 2 * NV;
  localparam int WORDS = BEAMS * ND / 2;
  localparam int CELLS = 4 * WORDS;
  localparam int PAYLOAD = NE * BINS / 2;
  localparam int HALF_PERIOD = 4069;
  localparam int INTERVAL = NH == 8 ? 20_480 : 10_240;
  localparam int REPORT_LIMIT = 100_000;
  localparam int ABORT_LENGTH = 12;
  localparam int RESET_LENGTH = 5;

  typedef struct {
    string name;
    logic [63:0] payload[$];
    logic [143:0] grid[$];
    int exponent;
  } report_case_t;

  typedef struct {
    int case_index;
    int half;
    int slot;
    bit accepted;
    bit started;
    bit begun;
    bit done;
    bit dropped;
    int releases;
    int cells;
    int beats;
    longint accept_cycle;
    longint done_cycle;
  } job_t;

  logic clk = 0;
  logic rst = 0;
  logic rep_valid = 0, rep_buffer = 0;
  logic [3:0] rep_slot = '0;
  logic rep_ready;
  logic rb_read, rb_buffer, rb_release, rb_release_buffer;
  logic [10:0] rb_addr;
  logic [63:0] rb_data = '0;
  logic g_valid, g_first, g_last;
  logic g_ready = 0;
  logic [10:0] g_addr;
  logic [3:0] g_col, g_slot;
  logic [143:0] g_data;
  logic [4:0] g_exponent;
  logic abort = 0;
  logic [1:0] busy;
  logic grid_started;
  logic [3:0] grid_started_slot;

  adp_transforms #(.NH(NH), .BINS(BINS)) dut (
    .clk, .rst,
    .rep_valid, .rep_ready, .rep_buffer, .rep_slot,
    .rb_read, .rb_buffer, .rb_addr, .rb_data, .rb_release, .rb_release_buffer,
    .g_valid, .g_ready, .g_first, .g_last, .g_addr, .g_col, .g_data, .g_slot, .g_exponent,
    .abort, .busy, .grid_started, .grid_started_slot
  );

  always #(HALF_PERIOD) clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  report_case_t cases[$];
  bit flip_expected = $test$plusargs("flip_expected");

  // case loading

  function automatic void load_case(string name);
    report_case_t c;
    logic [143:0] words[$];
    longint meta[string];
    string folder = case_path(name);
    c.name = name;
    if (read_meta({folder, "/meta.txt"}, meta) < 0) return;
    if (meta_value(meta, "nh", name) != longint'(NH) || meta_value(meta, "bins", name) != longint'(BINS)) begin
      fail_check($sformatf("%s: meta.txt is not for NH=%0d BINS=%0d", name, NH, BINS));
      return;
    end
    c.exponent = int'(meta_value(meta, "shift", name));
    if (read_hex({folder, "/report.hex"}, words) != PAYLOAD + 3) begin
      fail_check($sformatf("%s: report.hex does not hold %0d words", name, PAYLOAD + 3));
      return;
    end

    // sync and header words lead, the crc word trails
    for (int i = 0; i < PAYLOAD; i++) c.payload.push_back(words[i + 2][63:0]);
    if (read_hex({folder, "/grid.hex"}, c.grid) != WORDS) begin
      fail_check($sformatf("%s: grid.hex does not hold %0d words", name, WORDS));
      return;
    end
    if (flip_expected && cases.size() == 0) begin
      c.grid[WORDS - 1][0] = ~c.grid[WORDS - 1][0];
      $display("tb: bit 0 of the last expected grid word of %s flipped", name);
    end
    $display("tb: case %s, exponent %0d", name, c.exponent);
    cases.push_back(c);
  endfunction

  // bench state shared by the feeder, the monitor and the plan

  job_t jobs[$];
  int pending[$];
  int offering = -1;
  int slot_job[16];
  int half_job[2] = '{-1, -1};
  int next_half = 0;
  int stream_job = -1;
  bit cell_written[16][CELLS];
  bit word_read[2][2048];
  int words_read[2];
  logic [63:0] buffer_memory[2][2048];
  int stall_percent = 0;
  bit hold_ready = 0;
  bit hold_offers = 0;
  int both_halves_held = 0;

  initial foreach (slot_job[i]) slot_job[i] = -1;

  function automatic int new_job(int case_index);
    job_t j;
    int index = jobs.size();
    j.case_index = case_index;
    j.half = -1;
    j.slot = (3 + 5 * index) % 16;
    if (slot_job[j.slot] >= 0 && !jobs[slot_job[j.slot]].done && !jobs[slot_job[j.slot]].dropped)
      fail_check($sformatf("bench reused slot %0d while it was open", j.slot));
    slot_job[j.slot] = index;
    for (int c = 0; c < CELLS; c++) cell_written[j.slot][c] = 0;
    jobs.push_back(j);
    return index;
  endfunction

  function automatic string job_name(int j);
    return $sformatf("report %0d (%s, slot %0d)", j, cases[jobs[j].case_index].name, jobs[j].slot);
  endfunction

  // loads a free half and raises rep_valid, called on a falling edge
  function automatic void start_offer(int j, int half);
    report_case_t c = cases[jobs[j].case_index];
    for (int w = 0; w < PAYLOAD; w++) begin
      buffer_memory[half][w] = c.payload[w];
      word_read[half][w] = 0;
    end
    words_read[half] = 0;
    half_job[half] = j;
    jobs[j].half = half;
    next_half = 1 - half;
    offering = j;
    rep_valid = 1;
    rep_buffer = 1'(half);
    rep_slot = 4'(jobs[j].slot);
  endfunction

  function automatic int free_half();
    if (half_job[next_half] < 0) return next_half;
    if (half_job[1 - next_half] < 0) return 1 - next_half;
    return -1;
  endfunction

  // feeder, offers pending reports as soon as a half is free

  always @(negedge clk) begin
    if (offering >= 0 && jobs[offering].accepted) begin
      offering = -1;
      rep_valid = 0;
      rep_buffer = 1'($urandom);
      rep_slot = 4'($urandom);
    end
    if (offering < 0 && !hold_offers && !rst && pending.size() > 0) begin
      if (free_half() >= 0) start_offer(pending.pop_front(), free_half());
    end
  end

  // grid stream stalls

  always @(negedge clk) g_ready = !hold_ready && $urandom_range(99) >= stall_percent;

  // report buffer, read data two cycles after rb_read and junk otherwise

  logic [63:0] read_stage = '0;

  always @(posedge clk) begin
    read_stage <= rb_read ? buffer_memory[rb_buffer][rb_addr] : {$urandom, $urandom};
    rb_data <= read_stage;
  end

  // monitor

  function automatic void quiet_in_reset();
    if (rep_ready || g_valid || rb_read || rb_release || grid_started)
      fail_check($sformatf("rep_ready %b g_valid %b rb_read %b rb_release %b grid_started %b in reset",
                           rep_ready, g_valid, rb_read, rb_release, grid_started));
    else pass_check();
  endfunction

  function automatic void take_offer();
    int j = offering;
    if (j < 0 || jobs[j].accepted) begin
      fail_check("rep_ready taken without an offer");
      return;
    end
    jobs[j].accepted = 1;
    jobs[j].accept_cycle = cycle;
    if (half_job[1 - jobs[j].half] >= 0 && jobs[half_job[1 - jobs[j].half]].accepted) both_halves_held++;
  endfunction

  function automatic void take_read();
    int half = int'(rb_buffer);
    int address = int'(rb_addr);
    int j = half_job[half];
    if (j < 0 || !jobs[j].accepted) begin
      fail_check($sformatf("rb_read of half %0d, which holds no accepted report", half));
      return;
    end
    if (address >= PAYLOAD) begin
      fail_check($sformatf("%s: rb_addr %0d beyond the %0d payload words", job_name(j), address, PAYLOAD));
      return;
    end
    if (!word_read[half][address]) begin
      word_read[half][address] = 1;
      words_read[half]++;
    end
  endfunction

  function automatic void take_release();
    int half = int'(rb_release_buffer);
    int j = half_job[half];
    if (j < 0 || !jobs[j].accepted) begin
      fail_check($sformatf("rb_release of half %0d, which holds no accepted report", half));
      return;
    end
    check(words_read[half] == PAYLOAD,
          $sformatf("%s: half %0d released after %0d of %0d words were read", job_name(j), half,
                    words_read[half], PAYLOAD));
    jobs[j].releases++;
    half_job[half] = -1;
  endfunction

  function automatic void take_grid_started();
    int j = slot_job[grid_started_slot];
    if (j < 0 || !jobs[j].accepted || jobs[j].done || jobs[j].dropped || jobs[j].started) begin
      fail_check($sformatf("grid_started for slot %0d, which has no report waiting for its grid",
                           grid_started_slot));
      return;
    end
    jobs[j].started = 1;
  endfunction

  // drops every report whose grid has started and is not complete
  function automatic void take_abort();
    foreach (jobs[j])
      if (jobs[j].started && !jobs[j].done && !jobs[j].dropped) begin
        jobs[j].dropped = 1;
        $display("tb: %s aborted after %0d grid beats", job_name(j), jobs[j].beats);
      end
    if (stream_job >= 0 && jobs[stream_job].dropped) stream_job = -1;
  endfunction

  function automatic void take_first();
    int j = slot_job[g_slot];
    if (stream_job >= 0) begin
      fail_check($sformatf("%s: g_first before its g_last", job_name(stream_job)));
      stream_job = -1;
    end
    if (j < 0 || !jobs[j].accepted || jobs[j].done || jobs[j].dropped || jobs[j].begun) begin
      fail_check($sformatf("g_first with slot %0d, which has no report waiting for its grid", g_slot));
      return;
    end
    check(jobs[j].started, $sformatf("%s: first grid word without grid_started", job_name(j)));
    check(g_exponent == 5'(cases[jobs[j].case_index].exponent),
          $sformatf("%s: g_exponent %0d, expected %0d", job_name(j), $signed(g_exponent),
                    cases[jobs[j].case_index].exponent));
    jobs[j].begun = 1;
    stream_job = j;
  endfunction

  function automatic void take_word();
    int j = stream_job;
    int slot, address;
    logic [143:0] expected;
    bit exact = 1;
    if (j < 0) begin
      fail_check($sformatf("grid word at %0d outside a report", g_addr));
      return;
    end
    slot = jobs[j].slot;
    address = int'(g_addr);
    jobs[j].beats++;
    if (address >= WORDS) begin
      fail_check($sformatf("%s: g_addr %0d beyond the %0d grid words", job_name(j), address, WORDS));
      return;
    end
    expected = cases[jobs[j].case_index].grid[address];
    for (int c = 0; c < 4; c++)
      if (g_col[c]) begin
        if (cell_written[slot][4 * address + c])
          fail_check($sformatf("%s: word %0d column %0d written twice", job_name(j), address, c));
        cell_written[slot][4 * address + c] = 1;
        jobs[j].cells++;
        if (g_data[36 * c +: 36] != expected[36 * c +: 36]) exact = 0;
      end
    if (exact) pass_check();
    else fail_check($sformatf("%s: word %0d columns %b are %h, expected %h", job_name(j), address, g_col,
                              g_data, expected));

    if (g_last) begin
      check(jobs[j].cells == CELLS,
            $sformatf("%s: g_last after %0d of %0d cells", job_name(j), jobs[j].cells, CELLS));
      jobs[j].done = 1;
      jobs[j].done_cycle = cycle;
      stream_job = -1;
    end
  endfunction

  always @(posedge clk)
    if (rst) quiet_in_reset();
    else begin
      if (rep_valid && rep_ready) take_offer();
      if (rb_read) take_read();
      if (rb_release) take_release();
      if (grid_started) take_grid_started();
      if (abort) take_abort();
      if (g_valid && g_ready) begin
        if (g_first) take_first();
        take_word();
      end
    end

  // plan functions

  function automatic bit resolved();
    if (pending.size() > 0 || offering >= 0) return 0;
    foreach (jobs[j]) if (!jobs[j].done && !jobs[j].dropped) return 0;
    return 1;
  endfunction

  task automatic wait_resolved(int reports, string what);
    int limit = reports * REPORT_LIMIT;
    int n = 0;
    while (!resolved() && n < limit) begin
      @(negedge clk);
      n++;
    end
    if (!resolved()) begin
      fail_check($sformatf("%s: reports not finished after %0d cycles", what, limit));
      foreach (jobs[j]) if (!jobs[j].done && !jobs[j].dropped)
        $display("tb: %s accepted %b started %b begun %b cells %0d", job_name(j), jobs[j].accepted,
                 jobs[j].started, jobs[j].begun, jobs[j].cells);
      finish_bench();
    end
    repeat (20) @(negedge clk);
    check(busy == 2'b00, $sformatf("%s: busy %b when idle", what, busy));
  endtask

  task automatic wait_beats(int j, int beats, string what);
    int n = 0;
    while (jobs[j].beats < beats && !jobs[j].done && n < 2 * REPORT_LIMIT) begin
      @(negedge clk);
      n++;
    end
    if (jobs[j].beats < beats || jobs[j].done) begin
      fail_check($sformatf("%s: %s did not reach %0d grid beats", what, job_name(j), beats));
      finish_bench();
    end
  endtask

  task automatic wait_started(int j, string what);
    int n = 0;
    while (!jobs[j].started && n < 2 * REPORT_LIMIT) begin
      @(negedge clk);
      n++;
    end
    if (!jobs[j].started) begin
      fail_check($sformatf("%s: %s never started its grid", what, job_name(j)));
      finish_bench();
    end
  endtask

  task automatic wait_first_offered(string what);
    int n = 0;
    while (!g_valid && n < 2 * REPORT_LIMIT) begin
      @(negedge clk);
      n++;
    end
    if (!g_valid || !g_first) begin
      fail_check($sformatf("%s: no first grid word offered", what));
      finish_bench();
    end
  endtask

  // the grid fifo takes no word while its flush runs
  task automatic pulse_abort();
    hold_ready = 1;
    g_ready = 0;
    abort = 1;
    repeat (ABORT_LENGTH) @(negedge clk);
    abort = 0;
    hold_ready = 0;
  endtask

  function automatic int queue_report(int case_index);
    int j = new_job(case_index % cases.size());
    pending.push_back(j);
    return j;
  endfunction

  // a report that finished must have been released once and written whole
  function automatic void check_finished(int j, string what);
    check(jobs[j].done && !jobs[j].dropped,
          $sformatf("%s: %s did not finish (dropped %b)", what, job_name(j), jobs[j].dropped));
    check(jobs[j].releases == 1,
          $sformatf("%s: %s released %0d times", what, job_name(j), jobs[j].releases));
    if (jobs[j].done)
      $display("tb: %s, grid complete %0d cycles after acceptance", job_name(j),
               jobs[j].done_cycle - jobs[j].accept_cycle);
  endfunction

  // plan

  task automatic run_plan();
    string listed[$];
    int first, a, b, c;
    longint release_cycle;

    #1 rst = 1;
    case_names(listed);
    foreach (listed[i]) load_case(listed[i]);
    if (cases.size() == 0) fail_check("no cases given");
    if (cases.size() == 0 || failed > 0) finish_bench();

    repeat (8) @(negedge clk);
    rst = 0;
    repeat (4) @(negedge clk);

    // every case, back to back in both halves with stalls
    stall_percent = 30;
    first = jobs.size();
    foreach (cases[i]) void'(queue_report(i));
    wait_resolved(cases.size(), "cases");
    for (int j = first; j < jobs.size(); j++) check_finished(j, "cases");
    $display("tb: %0d reports accepted while the other half was still held", both_halves_held);

    // grid spacing within one report interval
    for (int j = first + 1; j < jobs.size(); j++) begin
      longint spacing = jobs[j].done_cycle - jobs[j - 1].done_cycle;
      $display("tb: %s, grid complete %0d cycles after the previous one", job_name(j), spacing);
      check(spacing <= longint'(INTERVAL),
            $sformatf("cases: %s came %0d cycles after the previous grid, more than the %0d cycle interval",
                      job_name(j), spacing, INTERVAL));
    end

    // abort inside a grid stream, with the next report in the delay transform
    stall_percent = 0;
    a = queue_report(0);
    b = queue_report(1);
    wait_beats(a, WORDS / 3, "abort");
    check(!jobs[b].started, $sformatf("abort: %s started its grid too early", job_name(b)));
    pulse_abort();
    c = queue_report(2);
    wait_resolved(3, "abort");
    check(jobs[a].dropped && !jobs[a].done, $sformatf("abort: %s was not dropped", job_name(a)));
    check(jobs[a].releases == 1, $sformatf("abort: %s released %0d times", job_name(a), jobs[a].releases));
    check_finished(b, "abort");
    check_finished(c, "abort");

    // abort while the first grid word waits for g_ready, which has not started the grid
    stall_percent = 20;
    a = queue_report(3);
    while (jobs[a].releases == 0) @(negedge clk);
    hold_ready = 1;
    g_ready = 0;
    wait_first_offered("abort at first word");
    check(!jobs[a].started, $sformatf("abort at first word: %s started its grid with no word taken",
                                      job_name(a)));
    pulse_abort();
    b = queue_report(4);
    wait_resolved(2, "abort at first word");
    check_finished(a, "abort at first word");
    check_finished(b, "abort at first word");

    // abort just after the first grid word
    a = queue_report(3);
    wait_started(a, "abort after first word");
    pulse_abort();
    b = queue_report(4);
    wait_resolved(2, "abort after first word");
    check(jobs[a].dropped && !jobs[a].done,
          $sformatf("abort after first word: %s was not dropped", job_name(a)));
    check_finished(b, "abort after first word");

    // abort while the only report is still in the delay transform
    a = queue_report(5);
    while (words_read[0] + words_read[1] < PAYLOAD / 2) @(negedge clk);
    check(!jobs[a].started, $sformatf("abort before grid: %s started its grid too early", job_name(a)));
    pulse_abort();
    wait_resolved(1, "abort before grid");
    check_finished(a, "abort before grid");

    // long stalls, so the grid stream holds back the chain
    stall_percent = 85;
    first = jobs.size();
    for (int i = 0; i < 3; i++) void'(queue_report(i + 1));
    wait_resolved(3, "long stalls");
    for (int j = first; j < jobs.size(); j++) check_finished(j, "long stalls");

    // core reset in mid-traffic, then a report offered in the first cycle after it
    stall_percent = 50;
    a = queue_report(1);
    b = queue_report(2);
    wait_beats(a, WORDS / 2, "reset");
    check(jobs[b].accepted && words_read[jobs[b].half] > 0,
          $sformatf("reset: %s is not being read", job_name(b)));
    @(posedge clk);
    #(HALF_PERIOD / 3);
    rst = 1;
    hold_offers = 1;
    foreach (jobs[j]) if (!jobs[j].done) jobs[j].dropped = 1;
    pending.delete();
    offering = -1;
    rep_valid = 0;
    half_job = '{-1, -1};
    stream_job = -1;
    repeat (RESET_LENGTH) @(negedge clk);
    c = new_job(0);
    rst = 0;
    release_cycle = cycle;
    start_offer(c, 0);
    hold_offers = 0;
    wait_resolved(1, "reset");
    check(jobs[c].accepted, "reset: report after the reset was not accepted");
    $display("tb: report offered in the first cycle after the reset, accepted at rising edge %0d",
             jobs[c].accept_cycle - release_cycle + 1);
    check_finished(c, "reset");

    $display("tb: %0d reports, %0d finished", jobs.size(), count_finished());
    finish_bench();
  endtask

  function automatic int count_finished();
    int n = 0;
    foreach (jobs[j]) n += int'(jobs[j].done);
    return n;
  endfunction

  initial run_plan();

  initial begin
    #(64'd50_000_000_000);
    fail_check("bench timed out");
    finish_bench();
  end

endmodule
