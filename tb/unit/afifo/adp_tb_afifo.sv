module adp_tb_afifo #(
  parameter int NH = 8,
  parameter int BINS = 48
);
  import adp_tb_case_pkg::*;

  // every delay below is drawn at run time
  /* verilator lint_off ZERODLY */

  localparam int WIDTH = 32;
  localparam int DEPTH_LOG2 = 3;
  localparam time RELEASE_DELAY = 100;
  localparam time SLACK = 10;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst, rd_rst;
  logic wr_valid = 0, wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic rd_valid, rd_ready = 0;
  logic [WIDTH-1:0] rd_data;
  logic wr_flushing, rd_flushing;

  adp_afifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .wr_clk, .wr_rst, .wr_valid, .wr_ready, .wr_data,
    .rd_clk, .rd_rst, .rd_valid, .rd_ready, .rd_data,
    .wr_flushing, .rd_flushing
  );

  // random numbers, seeded by the image so that the two runs of make unit differ
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(NH) << 32) ^ longint'(BINS);

  function automatic time draw(time range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state % range;
  endfunction

  // clocks, each of which can be stopped
  time wr_half = 4069, rd_half = 5425;
  bit  wr_running = 1, rd_running = 1;
  time wr_started = 0, rd_started = 0;
  int  wr_stops = 0, rd_stops = 0;

  initial forever begin
    #(wr_half);
    if (wr_running) wr_clk = ~wr_clk;
  end

  initial forever begin
    #(rd_half);
    if (rd_running) rd_clk = ~rd_clk;
  end

  function automatic time period(bit side);
    return side ? 2 * rd_half : 2 * wr_half;
  endfunction

  // side resets, asserted at any time and released just after an edge of their own clock
  int  wr_holds = 0, rd_holds = 0;
  time wr_asserted = 0, wr_released = 0, rd_asserted = 0, rd_released = 0;
  int  resets = 0;

  assign wr_rst = wr_holds != 0;
  assign rd_rst = rd_holds != 0;

  // flush flags of both sides, and the times at which both were high
  bit  overlapping = 0;
  time overlap_start = 0, overlap_end = 0;
  time wr_flush_end = 0, rd_flush_end = 0;
  bit  rd_flushed = 0;

  always @(wr_flushing or rd_flushing) begin
    if (wr_flushing && rd_flushing && !overlapping) begin
      overlapping = 1;
      overlap_start = $time;
    end else if (!(wr_flushing && rd_flushing) && overlapping) begin
      overlapping = 0;
      overlap_end = $time;
    end
  end

  always @(negedge wr_flushing) wr_flush_end = $time;
  always @(negedge rd_flushing) rd_flush_end = $time;
  always @(posedge rd_flushing) rd_flushed = 1;

  // a reset on one side must find the other side flushing within four of its clock cycles
  int pairing_checks = 0, pairing_skipped = 0;

  task automatic check_pairing(bit side, time asserted);
    time limit = 4 * period(!side) + SLACK;
    int stops = side ? wr_stops : rd_stops;
    bit running = side ? wr_running : rd_running;
    #(limit);
    if (!running || (side ? !wr_running : !rd_running) || stops != (side ? wr_stops : rd_stops)) begin
      pairing_skipped++;
      return;
    end
    pairing_checks++;
    check(overlapping || overlap_end > asserted,
          $sformatf("%s reset at %0t: both sides not flushing together within %0t ps",
                    side ? "read" : "write", asserted, limit));
  endtask

  // handshake phase that each reset meets, read from the design
  typedef enum int {IDLE, WAITING, REQUESTING, CLOSING, STALE, HELD, STOPPED, OTHER_BUSY, PHASES} phase_t;
  int phase_count [PHASES];
  string phase_name [PHASES] = '{"idle", "waiting for the acknowledge to drop", "request high", "closing",
                                 "closing with the acknowledge still seen high", "again while held",
                                 "with its own clock stopped", "while the other side is busy"};

  task automatic count_phase(bit side);
    bit busy = side ? dut.rd_busy : dut.wr_busy;
    bit request = side ? dut.rd_request : dut.wr_request;
    bit closing = side ? dut.rd_closing : dut.wr_closing;
    bit acknowledge = side ? dut.wr_acknowledge_at_rd : dut.rd_acknowledge_at_wr;
    if (side ? rd_holds != 0 : wr_holds != 0) phase_count[HELD]++;
    else if (!busy) phase_count[IDLE]++;
    else if (closing && acknowledge) phase_count[STALE]++;
    else if (closing) phase_count[CLOSING]++;
    else if (request) phase_count[REQUESTING]++;
    else phase_count[WAITING]++;
    if (side ? !rd_running : !wr_running) phase_count[STOPPED]++;
    if (side ? dut.wr_busy : dut.rd_busy) phase_count[OTHER_BUSY]++;
  endtask

  task automatic hold_reset(bit side, int edges);
    resets++;
    count_phase(side);
    if (side == 0) begin
      if (wr_holds++ == 0) begin
        wr_asserted = $time;
        fork check_pairing(0, $time); join_none
      end
      repeat (edges) @(posedge wr_clk);
      #(RELEASE_DELAY);
      if (--wr_holds == 0) wr_released = $time;
    end else begin
      if (rd_holds++ == 0) begin
        rd_asserted = $time;
        fork check_pairing(1, $time); join_none
      end
      repeat (edges) @(posedge rd_clk);
      #(RELEASE_DELAY);
      if (--rd_holds == 0) rd_released = $time;
    end
  endtask

  task automatic stop_clock(bit side, time duration);
    if (side == 0) begin
      if (!wr_running) return;
      wr_running = 0;
      wr_stops++;
      #(duration);
      wr_running = 1;
      wr_started = $time;
    end else begin
      if (!rd_running) return;
      rd_running = 0;
      rd_stops++;
      #(duration);
      rd_running = 1;
      rd_started = $time;
    end
  endtask

  // writer, each word its own sequence number
  time write_time [$];
  bit  writing = 0;
  int unsigned write_percent = 100, read_percent = 100;

  always @(posedge wr_clk) begin
    // a reset asserted at the very edge races the bench, as it would race the flops
    if (wr_ready && (wr_rst || wr_flushing) && wr_asserted != $time)
      fail_check("write side ready while in reset or flushing");
    if (wr_valid && wr_ready) write_time.push_back($time);
    wr_valid <= writing && draw(100) < time'(write_percent);
    wr_data <= WIDTH'(write_time.size());
  end

  // reader
  bit  have_read = 0;
  int unsigned last_read = 0;
  int  reads = 0, gaps = 0;

  task automatic check_word(int unsigned word);
    reads++;
    if (word >= write_time.size())
      fail_check($sformatf("read %0d, which was never written", word));
    else if (have_read && word <= last_read)
      fail_check($sformatf("read %0d after %0d, an old word replayed", word, last_read));
    else if (overlap_end > write_time[word])
      fail_check($sformatf("read %0d, written at %0t before a flush that ended at %0t", word, write_time[word],
                           overlap_end));
    else if (have_read && word != last_read + 1 && !rd_flushed)
      fail_check($sformatf("read %0d after %0d with no flush between", word, last_read));
    else
      pass_check();
    if (have_read && word != last_read + 1) gaps++;
    have_read = 1;
    last_read = word;
    rd_flushed = 0;
  endtask

  always @(posedge rd_clk) begin
    if (rd_valid && (rd_rst || rd_flushing) && rd_asserted != $time)
      fail_check("read side valid while in reset or flushing");
    if (rd_valid && rd_ready) check_word(int'(rd_data));
    rd_ready <= draw(100) < time'(read_percent);
  end

  // flush time bound once the clocks run, from the last reset of each side
  int bound_checks = 0, bound_skipped = 0;
  real worst_use = 0.0;

  function automatic time handshake_end(bit side);
    time own = period(side), other = period(!side);
    time asserted = side ? rd_asserted : wr_asserted;
    time released = side ? rd_released : wr_released;
    time request = released + own > asserted + 4 * other + 4 * own ? released + own : asserted + 4 * other + 4 * own;
    return request + 8 * other + 8 * own;
  endfunction

  task automatic check_bound(time trial_start);
    time wr_end = 0, rd_end = 0, wr_limit, rd_limit, earliest;
    bit wr_counts = wr_asserted >= trial_start, rd_counts = rd_asserted >= trial_start;
    earliest = !rd_counts || (wr_counts && wr_asserted < rd_asserted) ? wr_asserted : rd_asserted;
    if ((!wr_counts && !rd_counts) || wr_started > earliest || rd_started > earliest) begin
      bound_skipped++;
      return;
    end
    if (wr_counts) wr_end = handshake_end(0);
    if (rd_counts) rd_end = handshake_end(1);
    wr_limit = wr_end + period(0) > rd_end + 4 * period(0) ? wr_end + period(0) : rd_end + 4 * period(0);
    rd_limit = rd_end + period(1) > wr_end + 4 * period(1) ? rd_end + period(1) : wr_end + 4 * period(1);
    bound_checks++;
    check(wr_flush_end <= wr_limit + SLACK, $sformatf("write side flushed until %0t, bound %0t", wr_flush_end, wr_limit));
    check(rd_flush_end <= rd_limit + SLACK, $sformatf("read side flushed until %0t, bound %0t", rd_flush_end, rd_limit));
    if (real'(wr_flush_end - earliest) / real'(wr_limit - earliest) > worst_use)
      worst_use = real'(wr_flush_end - earliest) / real'(wr_limit - earliest);
    if (real'(rd_flush_end - earliest) / real'(rd_limit - earliest) > worst_use)
      worst_use = real'(rd_flush_end - earliest) / real'(rd_limit - earliest);
  endtask

  task automatic wait_until(bit drained, time limit, string what);
    time deadline = $time + limit;
    while ($time < deadline) begin
      if (!drained && !wr_flushing && !rd_flushing && !wr_rst && !rd_rst) return;
      if (drained && have_read && last_read + 1 == write_time.size()) return;
      #1000;
    end
    fail_check($sformatf("%s not done within %0t ps", what, limit));
  endtask

  // one trial: random clocks and overlapping resets and clock stops, then a last reset, a flush that
  // must end within its bound and traffic that must arrive whole
  int stops = 0;

  task automatic trial(int index);
    time trial_start, slow, chaos_end;

    wr_half = 2500 + draw(7500);
    rd_half = draw(4) == 0 ? wr_half : 2500 + draw(7500);
    slow = period(0) > period(1) ? period(0) : period(1);
    write_percent = 20 + int'(draw(81));
    read_percent = 20 + int'(draw(81));

    // a new half period takes effect after the one under way
    repeat (2) @(posedge wr_clk);
    repeat (2) @(posedge rd_clk);
    writing = 1;
    trial_start = $time;

    chaos_end = $time + (100 + draw(300)) * slow;
    while ($time < chaos_end) begin
      time kind = draw(100);
      #(draw(40 * slow) + 1);
      if (kind < 30) begin
        fork hold_reset(0, 1 + int'(draw(8))); join_none
      end else if (kind < 60) begin
        fork hold_reset(1, 1 + int'(draw(8))); join_none
      end else if (kind < 80) begin
        time offset = draw(6 * slow);
        fork hold_reset(0, 1 + int'(draw(8))); join_none
        #(offset);
        fork hold_reset(1, 1 + int'(draw(8))); join_none
      end else if (kind < 90) begin
        stops++;
        fork stop_clock(0, time'(1 + draw(80)) * slow); join_none
        if (draw(2) == 0) begin
          #(draw(2 * slow));
          fork hold_reset(draw(2) == 1, 1 + int'(draw(4))); join_none
        end
      end else begin
        stops++;
        fork stop_clock(1, time'(1 + draw(80)) * slow); join_none
        if (draw(2) == 0) begin
          #(draw(2 * slow));
          fork hold_reset(draw(2) == 1, 1 + int'(draw(4))); join_none
        end
      end
    end

    // wait for the clocks and every reset
    while (!wr_running || !rd_running || wr_holds != 0 || rd_holds != 0) #1000;
    #(draw(60 * slow));

    case (draw(4))
      0: ;
      1: hold_reset(0, 1 + int'(draw(8)));
      2: hold_reset(1, 1 + int'(draw(8)));
      default: begin
        time offset = draw(8 * slow);
        fork hold_reset(0, 1 + int'(draw(8))); join_none
        #(offset);
        hold_reset(1, 1 + int'(draw(8)));
        while (wr_holds != 0) #1000;
      end
    endcase

    wait_until(0, 2000 * slow, $sformatf("trial %0d: flush", index));
    check_bound(trial_start);

    // traffic without resets must arrive whole and in order
    begin
      int target = write_time.size() + 20 + int'(draw(200));
      time deadline = $time + (time'(target) - time'(write_time.size()) + 100) * 100 * slow;
      while (write_time.size() < target && $time < deadline) @(posedge wr_clk);
      check(write_time.size() >= target, $sformatf("trial %0d: write side took %0d of %0d words", index,
                                                   write_time.size(), target));
      writing = 0;
    end
    wait_until(1, 2000 * slow, $sformatf("trial %0d: drain", index));
  endtask

  int trials = 300, failed_trials = 0;

  initial begin
    longint unsigned seed;
    void'($value$plusargs("trials=%d", trials));
    if ($value$plusargs("seed=%d", seed)) random_state ^= seed << 16;
    #1;
    fork hold_reset(0, 3); hold_reset(1, 3); join
    for (int i = 0; i < trials; i++) begin
      automatic int unsigned failed_before = failed;
      trial(i);
      if (failed != failed_before) failed_trials++;
    end
    $display("tb: %0d of %0d trials failed", failed_trials, trials);
    $display("tb: %0d trials, %0d resets, %0d clock stops, %0d words read, %0d gaps", trials, resets, stops, reads, gaps);
    $display("tb: pairing checked %0d times, skipped %0d; flush bound checked %0d times, skipped %0d, worst %0.2f of the bound",
             pairing_checks, pairing_skipped, bound_checks, bound_skipped, worst_use);
    check(pairing_checks > 0 && bound_checks > 0, "pairing or flush bound never checked");
    for (int i = 0; i < PHASES; i++) begin
      $display("tb: %0d resets %s", phase_count[i], phase_name[i]);
      check(phase_count[i] > 0, $sformatf("no reset %s", phase_name[i]));
    end
    finish_bench();
  end

  /* verilator lint_on ZERODLY */

endmodule
