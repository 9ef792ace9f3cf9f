module adp_tb_sender (
  output logic       rx_clk_p,
  output logic [3:0] rx_lane_p
);
  import adp_tb_case_pkg::*;
  import adp_tb_frames_pkg::*;
  import adp_tb_line_pkg::*;

  // 491.52 Mb/s from the 30.72 MHz reference period of 32,552 ps used by the bench
  localparam real BIT_TIME = 32552.0 / 16.0;
  localparam real PI = 3.14159265358979;

  class frame_t;
    words_t words;
    int id;
    int gap;
    int idle_before;
    bit hold = 0;
    int stop_word = -1;
    int stop_bit = 0;
    real stop_us = 0.0;
    bit stop_before = 0;
  endclass

  // clock offset, a slow sine drift around it, and the initial phase
  real ppm = 0.0;
  real drift_ppm = 2.0;
  real drift_period_us = 700.0;
  real phase_ps = 0.0;

  bit enable = 0;
  bit stopped = 0;
  bit go = 0;
  frame_t frames[$];

  // lane delays in bit times, a lane with a larger lag than lane 0 lags it
  int lane_lag[4] = '{0, 0, 0, 0};
  logic [31:0] lane_history[4] = '{32'h0, 32'h0, 32'h0, 32'h0};

  fault_t faults[$];
  longint first_bit[int];
  int noise_left = 0;
  logic [3:0] noise_lanes = 4'h0;
  logic [31:0] noise_state = 32'h1234_5679;
  bit paused = 0;
  fault_t noise_fault = null;

  // a stop in the next idle word, and a clock that then runs for a few bits and stops once more
  real idle_stop_us = 0.0;
  int idle_stop_bit = 0;
  int burst_bits = 0;
  real burst_stop_us = 0.0;
  int stops = 0;
  realtime restart_at = 0;

  // idle words owed after the clock starts, a little over 10 us
  int restart_idle = 330;

  realtime start_time[int];
  realtime end_time[int];
  longint words_sent = 0;
  int current_id = -1;
  int current_word = -1;
  realtime clock_start = 0;
  realtime stopped_time = 0;
  realtime last_bit = 0;
  longint bits_sent = 0;

  initial begin
    rx_clk_p = 0;
    rx_lane_p = '0;
  end

  // a held frame waits for go as well as for its gap
  function automatic void hold_last();
    frames[frames.size() - 1].hold = 1;
  endfunction

  // frame ids of queued frames are the caller's, -1 for junk runs
  function automatic void queue_frame(words_t words, int id, int gap, int idle_before = 2, int stop_word = -1,
                                      int stop_bit = 0, real stop_us = 0.0);
    frame_t f = new;
    f.words = words;
    f.id = id;
    f.gap = gap;
    f.idle_before = idle_before;
    f.stop_word = stop_word;
    f.stop_bit = stop_bit;
    f.stop_us = stop_us;
    frames.push_back(f);
  endfunction

  // the stop moves to the idle word just ahead of the newest frame, which then waits for the restart
  function automatic void stop_before_last(int stop_bit, real stop_us);
    frame_t f = frames[frames.size() - 1];
    f.stop_before = 1;
    f.stop_word = -1;
    f.stop_bit = stop_bit;
    f.stop_us = stop_us;
  endfunction

  function automatic fault_t add_fault(string name, int ref_id, longint position, real pause_us = 0.0,
                                      int shift = 0, logic [3:0] lanes = 4'hF, int noise_bits = 0);
    fault_t f = new;
    f.name = name;
    f.ref_id = ref_id;
    f.position = position;
    f.pause_us = pause_us;
    f.shift = shift;
    f.lanes = lanes;
    f.noise_bits = noise_bits;
    faults.push_back(f);
    return f;
  endfunction

  // a fault at the first bit that reaches the pins at or after a time
  function automatic fault_t add_timed_fault(string name, realtime at_time, real pause_us = 0.0, int shift = 0,
                                            logic [3:0] lanes = 4'hF, int noise_bits = 0);
    fault_t f = add_fault(name, -1, 0, pause_us, shift, lanes, noise_bits);
    f.at_time = at_time;
    return f;
  endfunction

  function automatic bit idle_now();
    return frames.size() == 0 && current_id == -1 && current_word < 0;
  endfunction

  real edge_time = 0.0;
  real half_bit = BIT_TIME / 2.0;

  // delays computed at run time, zero only where a wait ends on the spot
  /* verilator lint_off ZERODLY */
  task automatic half_wait();
    edge_time += half_bit;
    #(longint'(edge_time) - longint'($realtime));
  endtask

  task automatic wait_ps(real delay);
    #(delay);
  endtask
  /* verilator lint_on ZERODLY */

  // a fault is due when the bit at its position is pushed, a pause or slip only once that bit has passed the lag
  // of lane 0, so that it acts between two bits at the pins
  task automatic line_faults(int j);
    foreach (faults[i]) begin
      fault_t f = faults[i];
      if (f.done) continue;
      if (f.ref_id < 0) begin
        if ($realtime < f.at_time) continue;
      end else begin
        if (!first_bit.exists(f.ref_id)) continue;
        if (bits_sent != first_bit[f.ref_id] + f.position + (f.noise_bits > 0 ? 64'sd0 : longint'(lane_lag[0]))) continue;
      end
      f.done = 1;
      f.start_time = $realtime;
      if (f.pause_us > 0.0) begin
        paused = 1;
        wait_ps(f.pause_us * 1.0e6);
        stopped_time += f.pause_us * 1.0e6;
        edge_time = $realtime;
        paused = 0;
      end
      for (int lane = 0; lane < 4; lane++) if (f.lanes[lane]) lane_lag[lane] += f.shift;
      if (f.stop_us > 0.0) begin
        idle_stop_bit = j;
        idle_stop_us = f.stop_us;
      end
      f.end_time = $realtime;
      if (f.noise_bits > 0) begin
        noise_left = f.noise_bits;
        noise_lanes = f.lanes;
        noise_fault = f;
      end
      $display("tb: sender fault %s at %0.3f us", f.name, $realtime / 1.0e6);
    end
    while (faults.size() > 0 && faults[0].done) void'(faults.pop_front());
  endtask

  // bit j of a word on every lane, each lane delayed by its lag
  task automatic send_bit(logic [63:0] word, int j);
    logic [3:0] flip = '0;
    if (faults.size() > 0) line_faults(j);
    if (noise_left > 0) begin
      noise_state = {noise_state[30:0], noise_state[31] ^ noise_state[21] ^ noise_state[1] ^ noise_state[0]};
      flip = (j % 8 == 5 ? 4'hF : noise_state[3:0]) & noise_lanes;
      noise_left--;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_history[lane] = {lane_history[lane][30:0], word[16 * lane + 15 - j] ^ flip[lane]};
      rx_lane_p[lane] = lane_history[lane][lane_lag[lane]];
    end
    half_wait();
    rx_clk_p = ~rx_clk_p;
    half_wait();
    bits_sent++;
    last_bit = $realtime;
    if (noise_fault != null && noise_left == 0) begin
      noise_fault.end_time = $realtime;
      noise_fault = null;
    end
  endtask

  // clock and lanes freeze
  task automatic stop_clock(real stop_us);
    stops++;
    restart_at = $realtime + stop_us * 1.0e6;
    stopped = 1;
    wait_ps(stop_us * 1.0e6);
    stopped_time += stop_us * 1.0e6;
    stopped = 0;
    edge_time = $realtime;
  endtask

  // mean offset of the words sent so far against the nominal rate
  function automatic real measured_ppm();
    realtime running = last_bit - clock_start - stopped_time;
    if (bits_sent == 0 || running <= 0) return 0.0;
    return (real'(bits_sent) * BIT_TIME / running - 1.0) * 1.0e6;
  endfunction

  function automatic real offset_now();
    return ppm + drift_ppm * $sin(2.0 * PI * $realtime / (drift_period_us * 1.0e6));
  endfunction

  initial begin : sender
    automatic frame_t current = null;
    automatic int index = 0;
    automatic int since_start = 1 << 30;
    automatic int idle_run = 0;
    automatic int restart_owed;
    automatic logic [63:0] word;
    automatic bit cut;
    automatic bit stop_ahead;

    wait (enable);
    wait_ps(phase_ps);
    edge_time = $realtime;
    clock_start = $realtime;
    restart_owed = restart_idle;
    forever begin
      half_bit = BIT_TIME / 2.0 / (1.0 + offset_now() * 1.0e-6);

      // next word, a frame starts only after its gap and the idle words owed
      if (current == null && frames.size() > 0 && since_start >= frames[0].gap
          && idle_run >= frames[0].idle_before && idle_run >= restart_owed && (!frames[0].hold || go)
          && !frames[0].stop_before) begin
        current = frames.pop_front();
        if (current.hold) go = 0;
        if (current.id >= 0) start_time[current.id] = $realtime;
        if (current.id >= 0) first_bit[current.id] = bits_sent;
        index = 0;
        since_start = 0;
        restart_owed = 0;
      end
      word = current != null ? current.words[index] : IDLE;
      current_id = current != null ? current.id : -1;
      current_word = current != null ? index : -1;

      // an idle word is the last one ahead of a frame when the frame may start after it, and a frame
      // that carries a stop ahead of it waits for that stop
      stop_ahead = current == null && frames.size() > 0 && frames[0].stop_before && !frames[0].hold
                   && since_start + 1 >= frames[0].gap && idle_run + 1 >= frames[0].idle_before
                   && idle_run + 1 >= restart_owed;

      // bits most significant first, clock edge in the middle of each bit
      cut = 0;
      for (int j = 0; j < 16 && !cut; j++) begin
        automatic real stop_us = 0.0;
        send_bit(word, j);

        // a reboot freezes clock and lanes and loses the rest of the frame
        if (current != null && index == current.stop_word && j == current.stop_bit) begin
          stop_us = current.stop_us;
        end else if (current == null && idle_stop_us > 0.0 && j == idle_stop_bit) begin
          stop_us = idle_stop_us;
          idle_stop_us = 0.0;
        end else if (stop_ahead && j == frames[0].stop_bit) begin
          stop_us = frames[0].stop_us;
          frames[0].stop_before = 0;
        end
        if (stop_us > 0.0) begin
          stop_clock(stop_us);

          // the restarted clock runs for a few bits of idle word and stops again
          if (burst_bits > 0) begin
            for (int b = 0; b < burst_bits; b++) send_bit(IDLE, b % 16);
            burst_bits = 0;
            stop_clock(burst_stop_us);
          end
          current = null;
          idle_run = 0;
          restart_owed = restart_idle;
          cut = 1;
        end
      end
      if (cut) continue;

      words_sent++;
      since_start++;
      if (current != null) begin
        index++;
        if (index == current.words.size()) begin
          if (current.id >= 0) end_time[current.id] = $realtime;
          current = null;
          idle_run = 0;
        end
      end else begin
        idle_run++;
      end
    end
  end

endmodule
