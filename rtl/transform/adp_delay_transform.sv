// the lanes belong with their sequencer
/* verilator lint_off DECLFILENAME */
module adp_delay_lane (
  input  logic               clk,
  input  logic               load_write,
  input  logic [6:0]         load_address,
  input  logic [31:0]        load_sample,
  input  logic [6:0]         read_address,
  input  logic               first,
  input  logic signed [17:0] cos0,
  input  logic signed [17:0] sin0,
  input  logic signed [17:0] cos1,
  input  logic signed [17:0] sin1,
  output logic signed [23:0] y0_i,
  output logic signed [23:0] y0_q,
  output logic signed [23:0] y1_i,
  output logic signed [23:0] y1_q
);
  localparam logic signed [39:0] HALF = 40'sd1 <<< 14;

  // a read that meets a write is never used, so no collision logic is needed
  (* no_rw_check *)
  logic [31:0] buffer [128];
  logic [31:0] sample_raw, sample;
  logic signed [17:0] x_i, x_q;
  logic signed [35:0] ic0_raw, qs0_raw, is0_raw, qc0_raw, ic1_raw, qs1_raw, is1_raw, qc1_raw;
  logic signed [35:0] ic0, qs0, is0, qc0, ic1, qs1, is1, qc1;
  logic signed [35:0] re0, im0, re1, im1;
  logic signed [39:0] acc0_i, acc0_q, acc1_i, acc1_q;
  logic [6:1] first_pipe;

  // lane buffer
  always_ff @(posedge clk) begin
    if (load_write)
      buffer[load_address] <= load_sample;
    sample_raw <= buffer[read_address];
    sample <= sample_raw;
  end

  assign x_i = 18'(signed'(sample[31:16]));
  assign x_q = 18'(signed'(sample[15:0]));

  adp_mult18 multiply_ic0 (.clk, .a(x_i), .b(cos0), .p(ic0_raw));
  adp_mult18 multiply_qs0 (.clk, .a(x_q), .b(sin0), .p(qs0_raw));
  adp_mult18 multiply_is0 (.clk, .a(x_i), .b(sin0), .p(is0_raw));
  adp_mult18 multiply_qc0 (.clk, .a(x_q), .b(cos0), .p(qc0_raw));
  adp_mult18 multiply_ic1 (.clk, .a(x_i), .b(cos1), .p(ic1_raw));
  adp_mult18 multiply_qs1 (.clk, .a(x_q), .b(sin1), .p(qs1_raw));
  adp_mult18 multiply_is1 (.clk, .a(x_i), .b(sin1), .p(is1_raw));
  adp_mult18 multiply_qc1 (.clk, .a(x_q), .b(cos1), .p(qc1_raw));

  // products leave the multiplier rows in their own cycle
  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[5:1], first};

    {ic0, qs0, is0, qc0} <= {ic0_raw, qs0_raw, is0_raw, qc0_raw};
    {ic1, qs1, is1, qc1} <= {ic1_raw, qs1_raw, is1_raw, qc1_raw};

    re0 <= ic0 - qs0;
    im0 <= is0 + qc0;
    re1 <= ic1 - qs1;
    im1 <= is1 + qc1;

    // rounding half enters with the first bin
    acc0_i <= (first_pipe[6] ? HALF : acc0_i) + 40'(re0);
    acc0_q <= (first_pipe[6] ? HALF : acc0_q) + 40'(im0);
    acc1_i <= (first_pipe[6] ? HALF : acc1_i) + 40'(re1);
    acc1_q <= (first_pipe[6] ? HALF : acc1_q) + 40'(im1);
  end

  assign y0_i = acc0_i[38:15];
  assign y0_q = acc0_q[38:15];
  assign y1_i = acc1_i[38:15];
  assign y1_q = acc1_q[38:15];
endmodule
/* verilator lint_on DECLFILENAME */

module adp_delay_transform #(
  parameter int NH = 8,
  parameter int BINS = 48,
  localparam int EW = $clog2(8 * NH)
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          rep_valid,
  output logic          rep_ready,
  input  logic          rep_buffer,
  input  logic [3:0]    rep_slot,

  output logic          rb_read,
  output logic          rb_buffer,
  output logic [10:0]   rb_addr,
  input  logic [63:0]   rb_data,
  output logic          rb_release,
  output logic          rb_release_buffer,

  input  logic          ct_free,
  output logic          ct_write,
  output logic [EW-1:0] ct_element,
  output logic [4:0]    ct_delay,
  output logic [47:0]   ct_data,
  output logic          ct_done,
  output logic [3:0]    ct_slot,

  output logic          busy
);
  localparam int NE = 8 * NH;
  localparam int GROUPS = NE / 4;
  localparam int GW = $clog2(GROUPS);
  localparam int WORDS = BINS / 2;
  localparam int PHASES = 4 * BINS;
  localparam logic [7:0] BIN_STEP = 8'(2 * BINS + 2);
  localparam logic signed [8:0] BIN_BACK = 9'(2 - 2 * BINS);
  localparam logic [15:0] PHASE_FIRST = {8'(3 * BINS + 1), 8'd0};
  localparam logic [15:0] STEP_FIRST = {8'd2, 8'd0};
  localparam logic [17:0] BACK_FIRST = {9'(2 - PHASES), -9'(PHASES)};

  if (BINS != 48 && BINS != 52) begin : check_bins
    $error("BINS must be 48 or 52");
  end

  function automatic logic [35:0] phasor(logic [7:0] m);
    return BINS == 52 ? adp_tables_pkg::delay_phasor_52(m) : adp_tables_pkg::delay_phasor_48(m);
  endfunction

  // a + b modulo the table, with back = b minus the table length
  function automatic logic [7:0] add_phase(logic [7:0] a, logic [7:0] b, logic signed [8:0] back);
    logic signed [9:0] wrapped;
    wrapped = 10'(signed'({1'b0, a})) + 10'(back);
    return wrapped < 0 ? a + b : wrapped[7:0];
  endfunction

  logic local_reset;

  adp_reset_copy reset_copy (.clk, .rst_in(rst), .rst(local_reset));

  logic active;
  logic [3:0] slot_tag;
  logic start, starting;

  // report handoff
  // rep_ready is registered and stays low for the cycle after every accepted
  // report, which keeps the receive core's offer logic off the corner turn
  assign start = rep_valid && rep_ready;
  assign busy = active;
  assign ct_slot = slot_tag;

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      rep_ready <= 1'b0;
      active <= 1'b0;
      starting <= 1'b0;
    end else begin
      rep_ready <= !active && !start && ct_free;
      starting <= start;
      if (start) active <= 1'b1;
      else if (ct_done) active <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (start) begin
      rb_buffer <= rep_buffer;
      slot_tag <= rep_slot;
    end

  // lane buffer banks
  logic [1:0] bank_used, bank_full;
  logic       load_run, load_bank;
  logic [1:0] load_lane;
  logic [4:0] load_pair;
  logic       load_first, load_group_end, load_report_end;

  logic       compute_run, compute_bank, compute_go, compute_bin_end, compute_group_end;
  logic       compute_pair_end, compute_report_end, compute_final;
  logic [GW-1:0] compute_group;
  logic [3:0] compute_pair;
  logic [5:0] compute_bin;
  logic [1:0][7:0] phase, phase_start, phase_step, next_start, next_step;
  logic [1:0][8:0] phase_back, next_back;

  typedef struct packed {
    logic [1:0] lane;
    logic [4:0] pair;
    logic       bank;
    logic       group_end;
    logic       report_end;
  } load_tag_t;

  load_tag_t  load_tag1, load_tag2, load_tag3, load_tag4;
  logic [4:1] load_valid;
  logic [63:0] load_data;

  // compute_go is a register formed from the next run flag, bank flags and bank, so that every
  // sweep counter enable is a single LUT on registers
  logic       compute_run_next, compute_bank_next;
  logic [1:0] bank_full_next;

  always_comb begin
    compute_run_next = starting || compute_run;
    bank_full_next = bank_full;
    if (load_valid[4] && load_tag4.group_end)
      bank_full_next[load_tag4.bank] = 1'b1;

    // compute releases a bank after its last read
    if (compute_go && compute_group_end) begin
      bank_full_next[compute_bank] = 1'b0;
      if (compute_report_end)
        compute_run_next = 1'b0;
    end

    compute_bank_next = compute_bank;
    if (starting)
      compute_bank_next = 1'b0;
    else if (compute_go && compute_bin_end && compute_pair_end)
      compute_bank_next = !compute_bank;
  end

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      bank_used <= '0;
      bank_full <= '0;
      load_run <= 1'b0;
      load_bank <= 1'b0;
      load_lane <= '0;
      load_pair <= '0;
      load_first <= 1'b0;
      load_group_end <= 1'b0;
      load_report_end <= 1'b0;
      rb_read <= 1'b0;
      rb_addr <= '0;
      load_valid <= '0;
      rb_release <= 1'b0;
      compute_run <= 1'b0;
      compute_bank <= 1'b0;
      compute_go <= 1'b0;
    end else begin
      rb_release <= 1'b0;
      compute_run <= compute_run_next;
      compute_bank <= compute_bank_next;
      bank_full <= bank_full_next;
      compute_go <= compute_run_next && bank_full_next[compute_bank_next];

      // loader
      // reads are decided a cycle ahead from registered word flags, because the
      // report buffer sits far from the lane buffers in the full device
      if (starting) begin
        load_run <= 1'b1;
        load_bank <= 1'b0;
        load_lane <= '0;
        load_pair <= '0;
        load_first <= 1'b1;
        load_group_end <= 1'b0;
        load_report_end <= 1'b0;
        rb_read <= 1'b0;
        rb_addr <= '0;
      end else begin
        rb_read <= load_run && !rb_read && !(load_first && bank_used[load_bank]);

        if (rb_read) begin
          rb_addr <= rb_addr + 11'd1;
          if (load_first)
            bank_used[load_bank] <= 1'b1;
          if (load_pair == 5'(WORDS - 1)) begin
            load_pair <= '0;
            load_lane <= load_lane + 2'd1;
          end else begin
            load_pair <= load_pair + 5'd1;
          end
          load_first <= load_group_end;
          load_group_end <= load_lane == 2'd3 && load_pair == 5'(WORDS - 2);
          load_report_end <= rb_addr == 11'(NE * WORDS - 2);
          if (load_group_end)
            load_bank <= !load_bank;
          if (load_report_end)
            load_run <= 1'b0;
        end
      end

      load_valid <= {load_valid[3:1], rb_read};

      if (load_valid[4] && load_tag4.report_end)
        rb_release <= 1'b1;

      if (compute_go && compute_group_end)
        bank_used[compute_bank] <= 1'b0;
    end
  end

  // word tags travel beside their valid bits
  always_ff @(posedge clk) begin
    load_tag1 <= '{load_lane, load_pair, load_bank, load_group_end, load_report_end};
    load_tag2 <= load_tag1;
    load_tag3 <= load_tag2;
    load_tag4 <= load_tag3;
    if (load_valid[4] && load_tag4.report_end)
      rb_release_buffer <= rb_buffer;
    if (load_valid[2])
      load_data <= rb_data;
  end

  // sweep counters, with the sweep ends kept as flags
  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      compute_group <= '0;
      compute_pair <= '0;
      compute_bin <= '0;
      compute_bin_end <= 1'b0;
      compute_pair_end <= 1'b0;
      compute_group_end <= 1'b0;
      compute_report_end <= 1'b0;
      compute_final <= 1'b0;
    end else if (starting) begin
      compute_group <= '0;
      compute_pair <= '0;
      compute_bin <= '0;
      compute_bin_end <= 1'b0;
      compute_pair_end <= 1'b0;
      compute_group_end <= 1'b0;
      compute_report_end <= 1'b0;
      compute_final <= 1'b0;
    end else if (compute_go) begin
      compute_bin_end <= !compute_bin_end && compute_bin == 6'(BINS - 2);
      compute_group_end <= !compute_bin_end && compute_bin == 6'(BINS - 2) && compute_pair_end;
      compute_final <= !compute_bin_end && compute_bin == 6'(BINS - 2) && compute_pair_end && compute_report_end;
      if (!compute_bin_end) begin
        compute_bin <= compute_bin + 6'd1;
      end else if (!compute_pair_end) begin
        compute_bin <= '0;
        compute_pair <= compute_pair + 4'd1;
        compute_pair_end <= compute_pair == 4'd14;
      end else begin
        compute_bin <= '0;
        compute_pair <= '0;
        compute_pair_end <= 1'b0;
        compute_group <= compute_group + GW'(1);
        compute_report_end <= compute_group == GW'(GROUPS - 2);
      end
    end
  end

  // phase indices of delay bins 2j and 2j+1
  always_ff @(posedge clk) begin
    if (starting) begin
      phase <= PHASE_FIRST;
      phase_start <= PHASE_FIRST;
      phase_step <= STEP_FIRST;
      phase_back <= BACK_FIRST;
    end else if (compute_go) begin
      if (!compute_bin_end) begin
        for (int n = 0; n < 2; n++)
          phase[n] <= add_phase(phase[n], phase_step[n], phase_back[n]);
      end else if (!compute_pair_end) begin
        phase <= next_start;
        phase_start <= next_start;
        phase_step <= next_step;
        phase_back <= next_back;
      end else begin
        phase <= PHASE_FIRST;
        phase_start <= PHASE_FIRST;
        phase_step <= STEP_FIRST;
        phase_back <= BACK_FIRST;
      end
    end
  end

  // the next pair's phases settle during the current pair, which lasts BINS cycles
  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      next_start[n] <= add_phase(phase_start[n], BIN_STEP, BIN_BACK);
      next_step[n] <= phase_step[n] + 8'd4;
      next_back[n] <= phase_back[n] + 9'sd4;
    end
  end

  // phasor table
  logic [35:0] phasor0_raw, phasor1_raw;
  logic signed [17:0] cos0, sin0, cos1, sin1;

  always_ff @(posedge clk) begin
    phasor0_raw <= phasor(phase[0]);
    phasor1_raw <= phasor(phase[1]);
    cos0 <= phasor0_raw[35:18];
    sin0 <= phasor0_raw[17:0];
    cos1 <= phasor1_raw[35:18];
    sin1 <= phasor1_raw[17:0];
  end

  // lanes
  logic        lane_write;
  logic [1:0]  lane_write_lane;
  logic [6:0]  lane_write_address;
  logic [31:0] lane_write_sample;
  logic signed [23:0] y0_i [4], y0_q [4], y1_i [4], y1_q [4];

  assign lane_write = load_valid[3] || load_valid[4];
  assign lane_write_lane = load_valid[3] ? load_tag3.lane : load_tag4.lane;
  assign lane_write_address = load_valid[3] ? {load_tag3.bank, load_tag3.pair, 1'b0}
                                            : {load_tag4.bank, load_tag4.pair, 1'b1};
  assign lane_write_sample = load_valid[3] ? load_data[63:32] : load_data[31:0];

  for (genvar l = 0; l < 4; l++) begin : lane
    adp_delay_lane delay_lane (
      .clk,
      .load_write   (lane_write && lane_write_lane == 2'(l)),
      .load_address (lane_write_address),
      .load_sample  (lane_write_sample),
      .read_address ({compute_bank, compute_bin}),
      .first        (compute_bin == 6'd0),
      .cos0,
      .sin0,
      .cos1,
      .sin1,
      .y0_i         (y0_i[l]),
      .y0_q         (y0_q[l]),
      .y1_i         (y1_i[l]),
      .y1_q         (y1_q[l])
    );
  end

  // sweep ends travel with the lane pipeline
  logic [7:1] sweep_end;
  logic [7:1] sweep_final;
  logic [GW-1:0] sweep_group [1:7];
  logic [3:0]    sweep_pair [1:7];

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      sweep_end <= '0;
      sweep_final <= '0;
    end else begin
      sweep_end <= {sweep_end[6:1], compute_go && compute_bin_end};
      sweep_final <= {sweep_final[6:1], compute_go && compute_final};
    end
  end

  always_ff @(posedge clk) begin
    sweep_group[1] <= compute_group;
    sweep_pair[1] <= compute_pair;
    for (int n = 2; n <= 7; n++) begin
      sweep_group[n] <= sweep_group[n-1];
      sweep_pair[n] <= sweep_pair[n-1];
    end
  end

  // corner turn writes, eight per sweep
  logic [47:0] result [8];
  logic [3:0]  result_count;
  logic [2:0]  result_index;
  logic        result_final;
  logic [GW-1:0] result_group;
  logic [3:0]  result_pair;

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      result_count <= '0;
      result_index <= '0;
      result_final <= 1'b0;
      ct_write <= 1'b0;
      ct_done <= 1'b0;
    end else begin
      ct_done <= ct_write && result_count == 4'd0 && result_final;
      ct_write <= 1'b0;
      if (sweep_end[7]) begin
        result_count <= 4'd8;
        result_index <= '0;
        result_final <= sweep_final[7];
      end else if (result_count != 4'd0) begin
        ct_write <= 1'b1;
        result_count <= result_count - 4'd1;
        result_index <= result_index + 3'd1;
      end else if (ct_done) begin
        result_final <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_end[7]) begin
      for (int l = 0; l < 4; l++) begin
        result[2*l] <= {y0_i[l], y0_q[l]};
        result[2*l+1] <= {y1_i[l], y1_q[l]};
      end
      result_group <= sweep_group[7];
      result_pair <= sweep_pair[7];
    end else if (result_count != 4'd0) begin
      for (int n = 0; n < 7; n++)
        result[n] <= result[n+1];
    end
    ct_element <= {result_group, result_index[2:1]};
    ct_delay <= {result_pair, result_index[0]};
    ct_data <= result[0];
  end
endmodule
