module adp_engine #(
  parameter int NH = 8,
  parameter int BINS = 48
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         drop,
  input  logic [5:0]   stop_shift,

  input  logic         start,
  input  logic [3:0]   start_slot,
  input  logic [4:0]   start_exponent,
  output logic         busy,
  output logic         release_grid,

  output logic [10:0]  rd_addr,
  input  logic [143:0] rd_data,
  output logic         wr_valid,
  output logic [10:0]  wr_addr,
  output logic [143:0] wr_data,

  output logic         pl_valid,
  input  logic         pl_ready,
  output logic         pl_first,
  output logic         pl_last,
  output logic [63:0]  pl_data,
  output logic [31:0]  report_cycles
);
  localparam int NV = 4;
  localparam int BH = 2 * NH;
  localparam int BV = 2 * NV;
  localparam int NB = BH * BV;
  localparam int NW = NB * 16;
  localparam int WB = $clog2(NW);
  localparam int AB = WB + 1;
  localparam int BHB = $clog2(BH);
  localparam int KHB = $clog2(4 * NH - 1);
  localparam int STEP_BITS = WB + 2;
  localparam int PICKS = 16;
  localparam int POWER_BITS = 37;
  localparam int CELL_MAX = 131071;

  // reads go out this many steps after the beam factor launch of beam 0
  localparam int ISSUE_OFFSET = 8;

  // stage numbers, counted from the read address register
  localparam int CELL_STAGE = 7;
  localparam int POWER_STAGE = 11;
  localparam int CANDIDATE_STAGE = 12;

  typedef logic signed [17:0] value_t;
  typedef logic signed [35:0] product_t;
  typedef logic [POWER_BITS-1:0] power_t;

  // kernel tables
  function automatic value_t kernel_h(logic [KHB-1:0] m);
    return NH == 8 ? adp_tables_pkg::kernel_h_8(5'(m)) : adp_tables_pkg::kernel_h_4(5'(m));
  endfunction

  function automatic value_t kernel_d(logic [5:0] m);
    return BINS == 52 ? adp_tables_pkg::kernel_d_52(m) : adp_tables_pkg::kernel_d_48(m);
  endfunction

  // rnd(x, 16) for products whose rounded value fits 18 bits
  function automatic value_t round_16(input product_t x);
    return value_t'((x + 36'sd32768) >>> 16);
  endfunction

  function automatic value_t saturate(input logic signed [19:0] x);
    if (x > 20'sd131071)
      return value_t'(CELL_MAX);
    if (x < -20'sd131071)
      return value_t'(-CELL_MAX);
    return x[17:0];
  endfunction

  typedef enum logic [1:0] {IDLE, SWEEP, FINISH, EMIT} state_t;

  logic local_reset;

  adp_reset_copy reset_copy (.clk, .rst_in(rst), .rst(local_reset));

  state_t               state;
  logic [STEP_BITS-1:0] step;
  logic [4:0]           pass_number;
  logic                 cancel_enable;
  logic [4:0]           pick_count;
  logic [3:0]           slot;
  logic [4:0]           exponent;
  logic                 settled;
  logic                 decide;

  // best position of the pass and the current pick
  power_t        best_power;
  logic [AB-1:0] best_address;
  value_t        best_cell [4];
  logic [AB-1:0] pick_address;
  value_t        pick_cell [4];
  logic [BHB-1:0] pick_bh;
  logic [2:0]     pick_bv;
  logic [4:0]     pick_d;

  assign pick_bh = pick_address[BHB+4:5];
  assign pick_bv = pick_address[BHB+7:BHB+5];
  assign pick_d = pick_address[4:0];

  // beam factors
  logic           launch;
  logic [WB-5:0]  launch_beam;
  logic [BHB-1:0] launch_bh;
  logic [2:0]     launch_bv;
  logic [10:1]    phase;
  logic           factor_parity;
  value_t         kernel_h_value;
  value_t         kernel_v_value;
  product_t       factor_product;
  product_t       factor_product_late;
  value_t         factor_partial [3];
  value_t         factor_bank [2][4];

  // beam 0 of the next pass is launched in the decide cycle from the new pick itself,
  // which saves the cycle that the pick registers would take to load
  assign launch = decide || (state == SWEEP && step[3:0] == 4'd0 && (step >> 4) < STEP_BITS'(NB));
  assign launch_beam = decide ? '0 : step[WB-1:4];
  assign launch_bh = decide ? best_address[BHB+4:5] : pick_bh;
  assign launch_bv = decide ? best_address[BHB+7:BHB+5] : pick_bv;

  // one multiplier forms kb and then the four factors of the beam
  value_t kernel_b;
  value_t factor_a;
  value_t factor_b;

  always_comb begin
    factor_a = pick_cell[3];
    if (phase[1])
      factor_a = kernel_h_value;
    else if (phase[4])
      factor_a = pick_cell[0];
    else if (phase[5])
      factor_a = pick_cell[1];
    else if (phase[6])
      factor_a = pick_cell[2];
    factor_b = kernel_b;
    if (phase[1])
      factor_b = kernel_v_value;
    else if (phase[4])
      factor_b = round_16(factor_product_late);
  end

  adp_mult18 factor_multiplier (.clk, .a(factor_a), .b(factor_b), .p(factor_product));

  always_ff @(posedge clk) begin
    phase <= {phase[9:1], launch};
    if (launch) begin
      factor_parity <= launch_beam[0];
      kernel_h_value <= kernel_h(KHB'(launch_beam[BHB-1:0]) - KHB'(launch_bh) + KHB'(2 * NH - 1));
      kernel_v_value <= adp_tables_pkg::kernel_v(4'(launch_beam[BHB+2:BHB]) - 4'(launch_bv) + 4'd7);
    end
    if (phase[4])
      kernel_b <= round_16(factor_product_late);
    if (phase[7])
      factor_partial[0] <= round_16(factor_product_late);
    if (phase[8])
      factor_partial[1] <= round_16(factor_product_late);
    if (phase[9])
      factor_partial[2] <= round_16(factor_product_late);
    if (phase[10]) begin
      factor_bank[factor_parity][0] <= cancel_enable ? factor_partial[0] : '0;
      factor_bank[factor_parity][1] <= cancel_enable ? factor_partial[1] : '0;
      factor_bank[factor_parity][2] <= cancel_enable ? factor_partial[2] : '0;
      factor_bank[factor_parity][3] <= cancel_enable ? round_16(factor_product_late) : '0;
    end
    factor_product_late <= factor_product;
  end

  // read issue and stage bookkeeping
  logic          issue;
  logic [WB-1:0] issue_word;
  logic          stage_valid [CANDIDATE_STAGE+1];
  logic          stage_last [CANDIDATE_STAGE+1];
  logic [WB-1:0] stage_word [CANDIDATE_STAGE+1];
  logic          stage_exclude_even [CANDIDATE_STAGE+1];
  logic          stage_exclude_odd [CANDIDATE_STAGE+1];

  assign issue = state == SWEEP && step >= STEP_BITS'(ISSUE_OFFSET)
                 && step < STEP_BITS'(ISSUE_OFFSET + NW);
  assign issue_word = WB'(step - STEP_BITS'(ISSUE_OFFSET));

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      for (int k = 0; k <= CANDIDATE_STAGE; k++)
        stage_valid[k] <= 1'b0;
    end else begin
      stage_valid[0] <= issue && !drop;
      for (int k = 1; k <= CANDIDATE_STAGE; k++)
        stage_valid[k] <= stage_valid[k-1] && !drop;
    end
  end

  always_ff @(posedge clk) begin
    stage_word[0] <= issue_word;
    stage_last[0] <= issue_word == WB'(NW - 1);
    for (int k = 1; k <= CANDIDATE_STAGE; k++) begin
      stage_word[k] <= stage_word[k-1];
      stage_last[k] <= stage_last[k-1];
    end
    for (int k = 3; k <= CANDIDATE_STAGE; k++) begin
      stage_exclude_even[k] <= stage_exclude_even[k-1];
      stage_exclude_odd[k] <= stage_exclude_odd[k-1];
    end
  end

  assign rd_addr = 11'(stage_word[0]);

  // exclusion of positions already picked
  logic [AB-1:0]    picked_address [PICKS];
  logic [PICKS-2:0] word_match;
  logic [PICKS-2:0] match_parity;

  always_ff @(posedge clk) begin
    for (int i = 0; i < PICKS - 1; i++) begin
      word_match[i] <= 5'(i) < pick_count && picked_address[i][AB-1:1] == stage_word[0];
      match_parity[i] <= picked_address[i][0];
    end
    stage_exclude_even[2] <= |(word_match & ~match_parity);
    stage_exclude_odd[2] <= |(word_match & match_parity);
  end

  // delay kernel lookup and cancel products
  logic [5:0] kernel_index [2];
  value_t     kernel_lookup [2];
  value_t     factor_word [4];
  product_t   product [8];
  product_t   product_late [8];

  always_comb
    for (int j = 0; j < 4; j++)
      factor_word[j] = factor_bank[stage_word[2][4]][j];

  always_ff @(posedge clk) begin
    kernel_index[0] <= {stage_word[0][3:0], 1'b0} - 6'(pick_d) + 6'd31;
    kernel_index[1] <= {stage_word[0][3:0], 1'b1} - 6'(pick_d) + 6'd31;
    kernel_lookup[0] <= kernel_d(kernel_index[0]);
    kernel_lookup[1] <= kernel_d(kernel_index[1]);
    for (int k = 0; k < 8; k++)
      product_late[k] <= product[k];
  end

  for (genvar k = 0; k < 8; k++) begin : cancel
    adp_mult18 multiplier (
      .clk,
      .a(factor_word[2 * ((k / 2) % 2) + k % 2]),
      .b(kernel_lookup[k / 4]),
      .p(product[k])
    );
  end

  // cancel, saturate and write back
  value_t             residual [8];
  value_t             residual_late [8];
  logic signed [19:0] difference [8];
  value_t             updated [8];
  logic signed [20:0] difference_sum [8];

  always_comb begin
    for (int k = 0; k < 8; k++)
      difference_sum[k] = {{2{residual_late[k][17]}}, residual_late[k], 1'b1}
                          + {~product_late[k][35:16], ~product_late[k][15]};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      residual[k] <= rd_data[143 - 18 * k -: 18];
      residual_late[k] <= residual[k];
      difference[k] <= difference_sum[k][20:1];
      updated[k] <= saturate(difference[k]);
    end
  end

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset)
      wr_valid <= 1'b0;
    else
      wr_valid <= stage_valid[CELL_STAGE] && cancel_enable && !drop;
  end

  always_ff @(posedge clk) begin
    wr_addr <= 11'(stage_word[CELL_STAGE]);
    for (int k = 0; k < 8; k++)
      wr_data[143 - 18 * k -: 18] <= updated[k];
  end

  // position power
  logic [34:0] square_late [8];
  logic [35:0] cell_power [4];
  power_t      position_power [2];
  value_t      cell_delay [5][8];
  product_t    square_product [8];

  for (genvar k = 0; k < 8; k++) begin : power
    value_t saturated;

    assign saturated = saturate(difference[k]);

    adp_mult18 multiplier (.clk, .a(saturated), .b(saturated), .p(square_product[k]));
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      square_late[k] <= square_product[k][34:0];
    for (int c = 0; c < 4; c++)
      cell_power[c] <= 36'(square_late[2 * c]) + 36'(square_late[2 * c + 1]);
    position_power[0] <= stage_exclude_even[POWER_STAGE-1] ? '0
                         : POWER_BITS'(cell_power[0]) + POWER_BITS'(cell_power[1]);
    position_power[1] <= stage_exclude_odd[POWER_STAGE-1] ? '0
                         : POWER_BITS'(cell_power[2]) + POWER_BITS'(cell_power[3]);
    for (int k = 0; k < 8; k++) begin
      cell_delay[0][k] <= updated[k];
      for (int i = 1; i < 5; i++)
        cell_delay[i][k] <= cell_delay[i-1][k];
    end
  end

  // running maximum, ties to the lower address
  power_t                candidate_power;
  logic [AB-1:0]         candidate_address;
  logic [AB-1:0]         runner_address;
  value_t                runner_cell [4];
  logic                  runner_wins;
  logic                  odd_wins;
  logic                  candidate_wins;
  logic [POWER_BITS:0]   odd_margin;
  logic [POWER_BITS:0]   best_margin;

  // both compares are written as subtractions so that they map to carry chains
  assign odd_margin = {1'b0, position_power[0]} - {1'b0, position_power[1]};
  assign odd_wins = odd_margin[POWER_BITS];
  assign best_margin = {1'b0, best_power} - {1'b0, candidate_power};
  assign candidate_wins = stage_valid[CANDIDATE_STAGE] && best_margin[POWER_BITS];

  always_ff @(posedge clk) begin
    candidate_power <= odd_wins ? position_power[1] : position_power[0];
    candidate_address <= {stage_word[POWER_STAGE], odd_wins};
  end

  // only the power closes the loop, the address and cells follow a cycle later
  always_ff @(posedge clk) begin
    if (state == IDLE || decide)
      best_power <= '0;
    else if (candidate_wins)
      best_power <= candidate_power;
    runner_wins <= candidate_wins;
    runner_address <= candidate_address;
    for (int k = 0; k < 4; k++)
      runner_cell[k] <= candidate_address[0] ? cell_delay[4][k + 4] : cell_delay[4][k];
    if (runner_wins) begin
      best_address <= runner_address;
      for (int k = 0; k < 4; k++)
        best_cell[k] <= runner_cell[k];
    end
  end

  // stop rule
  power_t     first_power;
  power_t     threshold;
  logic       stop;
  logic [5:0] report_shift;

  // every pass of a report compares against the shift taken at its start
  always_ff @(posedge clk)
    if (state == IDLE && start) report_shift <= stop_shift;

  always_ff @(posedge clk) begin
    threshold <= first_power >> report_shift;
    stop <= best_power == '0 || (pass_number != 5'd1 && best_power < threshold);
  end

  // sorted pair list
  typedef struct packed {
    logic [3:0]            bh;
    logic [2:0]            bv;
    logic [4:0]            d;
    logic [3:0]            order;
    logic [POWER_BITS-1:0] power;
  } pair_t;

  pair_t      sorted [PICKS];
  pair_t      incoming;
  logic       inserting;
  logic       compare_phase;
  logic       move_up;
  logic [3:0] insert_index;
  pair_t      above;

  assign move_up = insert_index != 4'd0 && above.power < incoming.power;

  function automatic logic [63:0] descriptor(input pair_t pair);
    return {pair.bh, pair.bv, pair.d, pair.order, 11'd0, pair.power};
  endfunction

  // control
  logic [4:0] emit_index;
  logic       take;
  logic       finish;
  logic       begin_emit;
  logic       advance;

  assign take = state == SWEEP && decide && !stop;
  assign finish = state == SWEEP && decide && (stop || pass_number == 5'(PICKS));
  assign begin_emit = state == FINISH && !inserting;
  assign advance = state == EMIT && pl_ready && !pl_last;

  assign busy = state != IDLE;
  assign pl_valid = state == EMIT;

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      state <= IDLE;
      step <= '0;
      pass_number <= '0;
      cancel_enable <= 1'b0;
      pick_count <= '0;
      settled <= 1'b0;
      decide <= 1'b0;
      inserting <= 1'b0;
      compare_phase <= 1'b0;
      release_grid <= 1'b0;
      emit_index <= '0;
      pl_first <= 1'b0;
      pl_last <= 1'b0;
      report_cycles <= '0;
    end else begin
      settled <= stage_valid[CANDIDATE_STAGE] && stage_last[CANDIDATE_STAGE] && !drop;
      decide <= settled && !drop;
      release_grid <= finish && !drop;
      report_cycles <= report_cycles + 32'd1;
      step <= step + 1'b1;

      // insertion alternates a read of the entry above and a compare
      if (inserting)
        compare_phase <= !compare_phase;
      if (inserting && compare_phase && !move_up)
        inserting <= 1'b0;
      if (take) begin
        inserting <= 1'b1;
        compare_phase <= 1'b0;
        pick_count <= pick_count + 5'd1;
      end

      if (state == IDLE && start) begin
        state <= SWEEP;
        step <= '0;
        pass_number <= 5'd1;
        cancel_enable <= 1'b0;
        pick_count <= '0;
        report_cycles <= '0;
      end

      // the decide cycle counts as step 0 of the next pass
      if (decide && state == SWEEP && !finish) begin
        step <= STEP_BITS'(1);
        pass_number <= pass_number + 5'd1;
        cancel_enable <= 1'b1;
      end

      if (finish)
        state <= FINISH;
      if (begin_emit) begin
        state <= EMIT;
        emit_index <= '0;
        pl_first <= 1'b1;
        pl_last <= pick_count == 5'd0;
      end
      if (advance) begin
        emit_index <= emit_index + 5'd1;
        pl_first <= 1'b0;
        pl_last <= emit_index + 5'd1 == pick_count;
      end
      if (state == EMIT && pl_ready && pl_last)
        state <= IDLE;

      if (drop) begin
        state <= IDLE;
        inserting <= 1'b0;
      end
    end
  end

  // the pick registers load on every decision, a stop leaves them unused
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      slot <= start_slot;
      exponent <= start_exponent;
    end

    if (decide) begin
      pick_address <= best_address;
      for (int k = 0; k < 4; k++)
        pick_cell[k] <= best_cell[k];
      picked_address[pick_count[3:0]] <= best_address;
      if (pass_number == 5'd1)
        first_power <= best_power;
      incoming.bh <= 4'(best_address[BHB+4:5]);
      incoming.bv <= best_address[BHB+7:BHB+5];
      incoming.d <= best_address[4:0];
      incoming.order <= pick_count[3:0];
      incoming.power <= best_power;
      insert_index <= pick_count[3:0];
    end

    above <= sorted[insert_index - 4'd1];
    if (inserting && compare_phase) begin
      if (move_up) begin
        sorted[insert_index] <= above;
        insert_index <= insert_index - 4'd1;
      end else begin
        sorted[insert_index] <= incoming;
      end
    end

    if (begin_emit)
      pl_data <= {50'd0, exponent, pick_count, slot};
    if (advance)
      pl_data <= descriptor(sorted[emit_index[3:0]]);
  end

endmodule
