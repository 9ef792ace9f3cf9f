module adp_tb_engine #(
  parameter int NH = 8,
  parameter int BINS = 48
);
  import adp_tb_case_pkg::*;

  localparam int ND = 32;
  localparam int BEAMS = 2 * NH * 8;
  localparam int WORDS = BEAMS * ND / 2;
  localparam int CYCLE_BOUND = 16 * (WORDS + 24) + 80;
  localparam int HALF_PERIOD = 5425;

  typedef struct {
    string name;
    logic [143:0] grid[$];
    int exponent;
    int stop_shift;
    logic [63:0] pairs[$];
  } engine_case_t;

  typedef struct {
    logic [10:0] addr;
    logic [3:0] col;
    logic [143:0] data;
  } beat_t;

  logic clk = 0;
  logic rst = 1;
  logic drop = 0;
  logic [5:0] stop_shift = 6'd16;
  logic g_valid = 0, g_first = 0, g_last = 0;
  logic [10:0] g_addr = '0;
  logic [3:0] g_col = '0, g_slot = '0;
  logic [143:0] g_data = '0;
  logic [4:0] g_exponent = '0;
  logic g_ready;
  logic pl_valid, pl_first, pl_last;
  logic pl_ready = 0;
  logic [63:0] pl_data;
  logic [2:0] engine_busy;
  logic [3:0] grid_busy;
  logic [31:0] last_report_cycles;
  logic last_report_done;

  adp_engine_domain #(.NH(NH), .BINS(BINS)) dut (
    .clk, .rst, .drop, .stop_shift,
    .g_valid, .g_ready, .g_first, .g_last, .g_addr, .g_col, .g_data, .g_slot, .g_exponent,
    .pl_valid, .pl_ready, .pl_first, .pl_last, .pl_data,
    .engine_busy, .grid_busy, .last_report_cycles, .last_report_done
  );

  always #(HALF_PERIOD) clk = ~clk;

  engine_case_t cases[string];
  string names[$];
  bit flip_expected = $test$plusargs("flip_expected");

  // expected pair lists by slot
  logic [63:0] expected[16][$];
  bit expected_open[16];
  string expected_name[16];
  int lists_received = 0;

  // ready stalls, in percent
  int pl_stall = 0;

  // case loading

  function automatic void load_case(string name);
    engine_case_t c;
    logic [143:0] words[$];
    longint meta[string];
    string folder = case_path(name);
    c.name = name;
    if (read_hex({folder, "/grid.hex"}, c.grid) != WORDS) begin
      fail_check($sformatf("%s: grid.hex does not hold %0d words", name, WORDS));
      return;
    end
    if (read_hex({folder, "/pairlist.hex"}, words) < 1) begin
      fail_check($sformatf("%s: pairlist.hex is empty", name));
      return;
    end
    foreach (words[i]) c.pairs.push_back(words[i][63:0]);
    if (read_meta({folder, "/meta.txt"}, meta) < 0) return;
    c.exponent = int'(meta_value(meta, "shift", name));
    c.stop_shift = int'(meta_value(meta, "stop_shift", name));
    check(meta_value(meta, "pairs", name) == longint'(c.pairs.size()) - 1,
          $sformatf("%s: meta.txt and pairlist.hex disagree on the pair count", name));
    if (flip_expected && cases.num() == 0) begin
      int last = c.pairs.size() - 1;
      c.pairs[last][0] = ~c.pairs[last][0];
      $display("tb: bit 0 of the last expected word of %s flipped", name);
    end
    cases[name] = c;
    names.push_back(name);
  endfunction

  // stimulus tasks

  // tasks move just after an edge and learn of a transfer from g_taken,
  // because a task woken by the edge may already see the registers' new values
  task automatic next_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_cycles(int n);
    repeat (n) next_edge();
  endtask

  function automatic void shuffle_beats(ref beat_t beats[$]);
    for (int i = beats.size() - 1; i > 0; i--) begin
      int j = $urandom_range(i);
      beat_t t = beats[i];
      beats[i] = beats[j];
      beats[j] = t;
    end
  endfunction

  // order 0 ascending words, 1 shuffled words, 2 one column a beat by delay
  // bin and polarization as the array DFT produces them
  // bit c of g_col writes bits 36c + 35 .. 36c, and unwritten columns carry junk
  function automatic void make_beats(engine_case_t c, int order, ref beat_t beats[$]);
    beats.delete();
    if (order < 2) begin
      for (int w = 0; w < WORDS; w++) beats.push_back('{addr: 11'(w), col: 4'hf, data: c.grid[w]});
      if (order == 1) shuffle_beats(beats);
    end else begin
      // one flat loop, because nested constant loops this short are unrolled
      for (int i = 0; i < 4 * WORDS; i++) begin
        int b = i % BEAMS;
        int p = (i / BEAMS) % 2;
        int d = i / (2 * BEAMS);
        int w = b * ND / 2 + d / 2;
        int column = 3 - (2 * (d % 2) + p);
        logic [143:0] mask = {108'b0, {36{1'b1}}} << (36 * column);
        logic [143:0] junk = 144'({$urandom, $urandom, $urandom, $urandom, $urandom});
        beats.push_back('{addr: 11'(w), col: 4'(1 << column), data: (c.grid[w] & mask) | (junk & ~mask)});
      end
    end
  endfunction

  bit abandon = 0;
  bit drop_done = 0;
  longint cycle = 0;

  logic g_taken = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    g_taken <= g_valid && g_ready;
  end

  // complete stays 0 when a drop or reset cuts the report short
  task automatic send_report(engine_case_t c, int slot, int order, int gap, output bit complete);
    beat_t beats[$];
    make_beats(c, order, beats);
    complete = 0;
    abandon = 0;
    foreach (beats[i]) begin
      if (gap > 0 && $urandom_range(99) < gap) idle_cycles($urandom_range(1, 6));
      if (abandon) break;
      g_valid <= 1;
      g_first <= (i == 0);
      g_last <= (i == beats.size() - 1);
      g_addr <= beats[i].addr;
      g_col <= beats[i].col;
      g_data <= beats[i].data;
      g_slot <= i == 0 ? 4'(slot) : 4'($urandom);
      g_exponent <= i == 0 ? 5'(c.exponent) : 5'($urandom);
      next_edge();
      while (!g_taken && !abandon) next_edge();
      if (abandon) break;
      if (i == beats.size() - 1) complete = 1;
      g_valid <= 0;
    end
    g_valid <= 0;
    g_first <= 0;
    g_last <= 0;
  endtask

  function automatic void expect_list(engine_case_t c, int slot);
    logic [63:0] first;
    if (expected_open[slot]) fail_check($sformatf("bench reused slot %0d while it was open", slot));
    expected[slot].delete();
    first = c.pairs[0];
    first[3:0] = 4'(slot);
    expected[slot].push_back(first);
    for (int i = 1; i < c.pairs.size(); i++) expected[slot].push_back(c.pairs[i]);
    expected_open[slot] = 1;
    expected_name[slot] = c.name;
  endfunction

  function automatic int open_lists();
    int n = 0;
    foreach (expected_open[i]) n += expected_open[i];
    return n;
  endfunction

  // pair-list monitor

  int receiving = -1;
  int received_words = 0;
  logic [63:0] pl_word;

  always @(posedge clk) begin
    pl_ready <= $urandom_range(99) >= pl_stall;
    if (drop || rst) begin
      receiving <= -1;
    end else if (pl_valid && pl_ready) begin
      pl_word = pl_data;
      if (pl_first) begin
        automatic int slot = int'(pl_word[3:0]);
        if (receiving >= 0) fail_check($sformatf("pl_first inside the list of slot %0d", receiving));
        if (!expected_open[slot]) begin
          fail_check($sformatf("pair list for slot %0d, which has no report open (stale or extra)", slot));
          receiving <= -1;
        end else begin
          check(pl_word == expected[slot][0],
                $sformatf("%s slot %0d first word %h, expected %h", expected_name[slot], slot,
                          pl_word, expected[slot][0]));
          if (pl_last) begin
            check(expected[slot].size() == 1,
                  $sformatf("%s list ended after 1 word, expected %0d", expected_name[slot],
                            expected[slot].size()));
            expected_open[slot] = 0;
            lists_received++;
            receiving <= -1;
          end else begin
            receiving <= slot;
            received_words <= 1;
          end
        end
      end else if (receiving < 0) begin
        fail_check($sformatf("pair-list word %h outside a list", pl_word));
      end else begin
        automatic int slot = receiving;
        if (received_words >= expected[slot].size()) begin
          fail_check($sformatf("%s list longer than %0d words", expected_name[slot],
                               expected[slot].size()));
        end else begin
          check(pl_word == expected[slot][received_words],
                $sformatf("%s slot %0d word %0d is %h, expected %h", expected_name[slot], slot,
                          received_words, pl_word, expected[slot][received_words]));
        end
        received_words <= received_words + 1;
        if (pl_last) begin
          check(received_words + 1 == expected[slot].size(),
                $sformatf("%s list ended after %0d words, expected %0d", expected_name[slot],
                          received_words + 1, expected[slot].size()));
          expected_open[slot] = 0;
          lists_received++;
          receiving <= -1;
        end
      end
    end
  end

  // unit activity and the per-report cycle figure

  logic [2:0] engines_seen = '0;
  logic [3:0] grids_seen = '0;
  int reports_timed = 0;
  int worst_reported = 0;
  logic [31:0] cycles_before = '0;

  always @(posedge clk) begin
    cycles_before <= last_report_cycles;
    if (!rst) begin
      engines_seen <= engines_seen | engine_busy;
      grids_seen <= grids_seen | grid_busy;
      if (last_report_cycles != cycles_before)
        check(last_report_done, "last_report_cycles changed without last_report_done");
      if (last_report_done) begin
        reports_timed <= reports_timed + 1;
        if (int'(last_report_cycles) > worst_reported) worst_reported <= int'(last_report_cycles);
        check(last_report_cycles > 0 && last_report_cycles <= CYCLE_BOUND,
              $sformatf("last_report_cycles %0d outside 1 .. %0d", last_report_cycles, CYCLE_BOUND));
      end
    end
  end

  task automatic wait_lists_done(int limit, string what);
    int n = 0;
    while (open_lists() > 0 && n < limit) begin
      next_edge();
      n++;
    end
    if (open_lists() > 0) begin
      fail_check($sformatf("%s: %0d pair lists missing after %0d cycles", what, open_lists(), limit));
      foreach (expected_open[i]) expected_open[i] = 0;
    end else pass_check();
  endtask

  task automatic wait_idle(int limit, string what);
    int n = 0;
    while ((engine_busy != 0 || grid_busy != 0) && n < limit) begin
      next_edge();
      n++;
    end
    check(engine_busy == 0 && grid_busy == 0,
          $sformatf("%s: engine_busy %b grid_busy %b after %0d cycles", what, engine_busy, grid_busy, limit));
  endtask

  // one report alone with the list taken at once, timed from g_last to pl_last
  task automatic timed_report(string name, int slot);
    engine_case_t c = cases[name];
    bit complete;
    longint start, stop;
    int limit = 4 * CYCLE_BOUND;
    pl_stall = 0;
    stop_shift <= 6'(c.stop_shift);
    idle_cycles(4);
    expect_list(c, slot);
    send_report(c, slot, 0, 0, complete);
    start = cycle;
    while (expected_open[slot] && cycle - start < longint'(limit)) next_edge();
    stop = cycle;
    check(!expected_open[slot], $sformatf("%s: no pair list within %0d cycles", name, limit));
    expected_open[slot] = 0;
    $display("tb: %s took %0d cycles from g_last to pl_last, bound %0d", name, stop - start, CYCLE_BOUND);
    check(stop - start <= longint'(CYCLE_BOUND),
          $sformatf("%s: %0d cycles from g_last to pl_last, bound %0d", name, stop - start, CYCLE_BOUND));
    wait_idle(1000, name);
  endtask

  // abandons the stream after a delay and asserts drop, or rst when reset is
  // set, for length cycles
  task automatic cut_after(int cycles, int length, bit reset);
    idle_cycles(cycles);
    abandon = 1;
    if (reset) rst <= 1;
    else drop <= 1;
    repeat (length) begin
      next_edge();
      if (reset) check(!g_ready && !pl_valid, $sformatf("g_ready %b pl_valid %b in reset", g_ready, pl_valid));
    end
    foreach (expected_open[i]) expected_open[i] = 0;
    drop <= 0;
    rst <= 0;
    drop_done = 1;
  endtask

  task automatic run_plan();
    string listed[$];
    bit complete;
    int slot = 0;

    // cases
    case_names(listed);
    foreach (listed[i]) load_case(listed[i]);
    if (names.size() == 0) fail_check("no cases given");
    if (names.size() == 0 || failed > 0) finish_bench();
    $display("tb: %0d engine cases, bound %0d cycles a report", names.size(), CYCLE_BOUND);

    // reset
    rst = 1;
    idle_cycles(8);
    rst <= 0;
    idle_cycles(8);

    // every case alone and timed
    foreach (names[i]) begin
      timed_report(names[i], slot);
      slot = (slot + 1) % 16;
    end

    // back to back with gaps and stalls, all engines and grids busy
    pl_stall = 30;
    stop_shift <= 6'd16;
    engines_seen = '0;
    grids_seen = '0;
    for (int n = 0; n < 3 * names.size() || n < 8; n++) begin
      engine_case_t c = cases[names[n % names.size()]];
      if (c.stop_shift != 16) continue;
      while (expected_open[slot]) next_edge();
      expect_list(c, slot);
      send_report(c, slot, n % 3, n < names.size() ? 0 : 20, complete);
      slot = (slot + 1) % 16;
    end
    wait_lists_done(40 * CYCLE_BOUND, "back to back");
    check(engines_seen == 3'b111, $sformatf("engines used %b, expected all three", engines_seen));
    check(grids_seen == 4'b1111, $sformatf("grids used %b, expected all four", grids_seen));
    wait_idle(1000, "back to back");

    // drop in mid-stream and in mid-search, then exact reports
    for (int trial = 0; trial < 4; trial++) begin
      engine_case_t c = cases[names[trial % names.size()]];
      engine_case_t next = cases[names[(trial + 1) % names.size()]];
      int delay = trial < 2 ? $urandom_range(20, WORDS / 2) : $urandom_range(WORDS + 100, 3 * WORDS);
      stop_shift <= 6'(c.stop_shift);
      pl_stall = 30;
      expect_list(c, slot);
      drop_done = 0;
      fork
        cut_after(delay, 1 + trial * 3, 0);
      join_none
      send_report(c, slot, trial % 3, 10, complete);
      wait (drop_done);
      slot = (slot + 1) % 16;
      wait_idle(2000, $sformatf("drop %0d", trial));
      idle_cycles($urandom_range(1, 3));

      // the report after a drop must come out exact
      stop_shift <= 6'(next.stop_shift);
      expect_list(next, slot);
      send_report(next, slot, (trial + 1) % 3, 10, complete);
      slot = (slot + 1) % 16;
      wait_lists_done(4 * CYCLE_BOUND, $sformatf("after drop %0d", trial));
    end

    // drop with several reports in flight
    stop_shift <= 6'd16;
    pl_stall = 50;
    foreach (names[i]) begin
      engine_case_t c = cases[names[i]];
      if (c.stop_shift != 16) continue;
      expect_list(c, slot);
      send_report(c, slot, 1, 0, complete);
      slot = (slot + 1) % 16;
      if (i == 2) break;
    end
    begin
      engine_case_t c = cases[names[0]];
      expect_list(c, slot);
      drop_done = 0;
      fork
        cut_after(WORDS / 3, 2, 0);
      join_none
      send_report(c, slot, 0, 0, complete);
      wait (drop_done);
      slot = (slot + 1) % 16;
    end
    wait_idle(2000, "drop in flight");
    foreach (names[i]) begin
      engine_case_t c = cases[names[i]];
      stop_shift <= 6'(c.stop_shift);
      expect_list(c, slot);
      send_report(c, slot, 2, 10, complete);
      slot = (slot + 1) % 16;
      wait_lists_done(4 * CYCLE_BOUND, "after drop in flight");
    end

    // reset in mid-stream and in mid-search, with the next report offered in
    // the first cycle after the reset ends
    for (int trial = 0; trial < 2; trial++) begin
      engine_case_t c = cases[names[trial % names.size()]];
      engine_case_t next = cases[names[(trial + 1) % names.size()]];
      stop_shift <= 6'(c.stop_shift);
      expect_list(c, slot);
      drop_done = 0;
      fork
        cut_after(trial == 0 ? WORDS / 2 : 2 * WORDS, 4, 1);
      join_none
      send_report(c, slot, 1, 0, complete);
      wait (drop_done);
      slot = (slot + 1) % 16;
      stop_shift <= 6'(next.stop_shift);
      expect_list(next, slot);
      send_report(next, slot, 0, 0, complete);
      slot = (slot + 1) % 16;
      wait_lists_done(4 * CYCLE_BOUND, $sformatf("after reset %0d", trial));
    end

    idle_cycles(100);
    check(lists_received > 0, "no pair list received");
    $display("tb: %0d pair lists, %0d reports timed by the engine, worst %0d cycles", lists_received,
             reports_timed, worst_reported);
    finish_bench();
  endtask

  initial run_plan();

  initial begin
    #(64'd200_000_000_000);
    fail_check("bench timed out");
    finish_bench();
  end

endmodule
