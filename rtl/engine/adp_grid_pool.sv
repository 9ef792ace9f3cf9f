module adp_grid_pool #(
  parameter int NH = 8,
  parameter int ENGINES = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         drop,

  input  logic         g_valid,
  output logic         g_ready,
  input  logic         g_first,
  input  logic         g_last,
  // verilator lint_off UNUSEDSIGNAL
  // the top address bit is always zero in the 32-element image
  input  logic [10:0]  g_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]   g_col,
  input  logic [143:0] g_data,
  input  logic [3:0]   g_slot,
  input  logic [4:0]   g_exponent,

  output logic         engine_start [ENGINES],
  output logic [3:0]   start_slot,
  output logic [4:0]   start_exponent,
  input  logic         engine_busy [ENGINES],
  input  logic         engine_release [ENGINES],
  input  logic [10:0]  engine_rd_addr [ENGINES],
  output logic [143:0] engine_rd_data [ENGINES],
  input  logic         engine_wr_valid [ENGINES],
  input  logic [10:0]  engine_wr_addr [ENGINES],
  input  logic [143:0] engine_wr_data [ENGINES],

  output logic [3:0]   grid_busy
);

  localparam int GRIDS = 4;
  localparam int WORDS = 256 * NH;
  localparam int WB = $clog2(WORDS);
  localparam int EB = $clog2(ENGINES);

  typedef enum logic [1:0] {FREE, FILL, FULL, OWNED} grid_state_t;

  logic local_reset;

  adp_reset_copy reset_copy (.clk, .rst_in(rst), .rst(local_reset));

  grid_state_t grid_state [GRIDS];
  logic [EB-1:0] grid_owner [GRIDS];
  logic [3:0]  grid_slot [GRIDS];
  logic [4:0]  grid_exponent [GRIDS];
  logic [1:0]  engine_grid [ENGINES];

  // lowest free grid and lowest idle engine
  logic          free_found;
  logic [1:0]    free_grid;
  logic          idle_found;
  logic [EB-1:0] idle_engine;

  always_comb begin
    free_found = 1'b0;
    free_grid = '0;
    for (int g = GRIDS - 1; g >= 0; g--) begin
      if (grid_state[g] == FREE) begin
        free_found = 1'b1;
        free_grid = 2'(g);
      end
    end
    idle_found = 1'b0;
    idle_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (!engine_busy[e] && !engine_start[e]) begin
        idle_found = 1'b1;
        idle_engine = EB'(e);
      end
    end
  end

  // fill and hand-over
  logic       fill_active;
  logic       fill_started;
  logic [1:0] fill_grid;
  logic [1:0] queue [GRIDS];
  logic [2:0] queue_count;
  logic       accept;
  logic       push;
  logic       pop;

  assign g_ready = fill_active && !drop;
  assign accept = g_valid && g_ready;
  assign push = accept && g_last;
  assign pop = queue_count != 3'd0 && idle_found && !drop;

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      fill_active <= 1'b0;
      fill_started <= 1'b0;
      queue_count <= '0;
      for (int g = 0; g < GRIDS; g++)
        grid_state[g] <= FREE;
      for (int e = 0; e < ENGINES; e++)
        engine_start[e] <= 1'b0;
    end else begin
      if (accept)
        fill_started <= !g_last;

      for (int e = 0; e < ENGINES; e++) begin
        engine_start[e] <= pop && idle_engine == EB'(e);
        if (engine_release[e])
          grid_state[engine_grid[e]] <= FREE;
      end

      if (!fill_active && free_found) begin
        fill_active <= 1'b1;
        grid_state[free_grid] <= FILL;
      end
      if (push) begin
        fill_active <= 1'b0;
        grid_state[fill_grid] <= FULL;
      end
      if (pop)
        grid_state[queue[0]] <= OWNED;
      queue_count <= queue_count + 3'(push) - 3'(pop);

      if (drop) begin
        fill_active <= 1'b0;
        fill_started <= 1'b0;
        queue_count <= '0;
        for (int g = 0; g < GRIDS; g++)
          grid_state[g] <= FREE;
        for (int e = 0; e < ENGINES; e++)
          engine_start[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fill_active)
      fill_grid <= free_grid;
    if (accept && g_first) begin
      grid_slot[fill_grid] <= g_slot;
      grid_exponent[fill_grid] <= g_exponent;
    end

    if (pop) begin
      for (int g = 0; g < GRIDS - 1; g++)
        queue[g] <= queue[g+1];
      grid_owner[queue[0]] <= idle_engine;
      engine_grid[idle_engine] <= queue[0];
      start_slot <= grid_slot[queue[0]];
      start_exponent <= grid_exponent[queue[0]];
    end
    if (push)
      queue[queue_count[1:0] - 2'(pop)] <= fill_grid;
  end

  // fill write register
  logic [3:0]    fill_enable [GRIDS];
  logic [WB-1:0] fill_addr;
  logic [143:0]  fill_data;

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      for (int g = 0; g < GRIDS; g++)
        fill_enable[g] <= '0;
    end else begin
      for (int g = 0; g < GRIDS; g++)
        fill_enable[g] <= accept && fill_grid == 2'(g) ? g_col : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    fill_addr <= g_addr[WB-1:0];
    fill_data <= g_data;
  end

  // crossbar selects, one-hot and registered, follow the grid state a cycle late
  logic [ENGINES-1:0] grid_select [GRIDS];
  logic [GRIDS-1:0]   engine_select [ENGINES];

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      for (int g = 0; g < GRIDS; g++)
        grid_select[g] <= '0;
      for (int e = 0; e < ENGINES; e++)
        engine_select[e] <= '0;
    end else begin
      for (int g = 0; g < GRIDS; g++)
        for (int e = 0; e < ENGINES; e++)
          grid_select[g][e] <= grid_state[g] == OWNED && grid_owner[g] == EB'(e);
      for (int e = 0; e < ENGINES; e++)
        for (int g = 0; g < GRIDS; g++)
          engine_select[e][g] <= engine_grid[e] == 2'(g);
    end
  end

  // crossbar, registered on the grid side
  logic [3:0]    bank_wr_enable [GRIDS];
  logic [WB-1:0] bank_wr_addr [GRIDS];
  logic [143:0]  bank_wr_data [GRIDS];
  logic [WB-1:0] bank_rd_addr [GRIDS];
  logic [143:0]  bank_rd_raw [GRIDS];
  logic [143:0]  bank_rd_data [GRIDS];

  for (genvar g = 0; g < GRIDS; g++) begin : grid
    logic          engine_write;
    logic [WB-1:0] engine_wr_word;
    logic [143:0]  engine_wr_word_data;
    logic [WB-1:0] engine_rd_word;

    assign grid_busy[g] = grid_state[g] == FULL || grid_state[g] == OWNED
                          || (grid_state[g] == FILL && (fill_started || fill_enable[g] != 4'd0));

    always_comb begin
      engine_write = 1'b0;
      engine_wr_word = '0;
      engine_wr_word_data = '0;
      engine_rd_word = '0;
      for (int e = 0; e < ENGINES; e++) begin
        engine_write |= grid_select[g][e] && engine_wr_valid[e];
        engine_wr_word |= {WB{grid_select[g][e]}} & engine_wr_addr[e][WB-1:0];
        engine_wr_word_data |= {144{grid_select[g][e]}} & engine_wr_data[e];
        engine_rd_word |= {WB{grid_select[g][e]}} & engine_rd_addr[e][WB-1:0];
      end
    end

    always_ff @(posedge clk or posedge local_reset) begin
      if (local_reset)
        bank_wr_enable[g] <= '0;
      else if (drop)
        bank_wr_enable[g] <= '0;
      else
        bank_wr_enable[g] <= fill_enable[g] | {4{engine_write}};
    end

    always_ff @(posedge clk) begin
      bank_wr_addr[g] <= |grid_select[g] ? engine_wr_word : fill_addr;
      bank_wr_data[g] <= |grid_select[g] ? engine_wr_word_data : fill_data;
      bank_rd_addr[g] <= engine_rd_word;
      bank_rd_data[g] <= bank_rd_raw[g];
    end

    adp_grid_bank #(.WORDS(WORDS)) bank (
      .clk,
      .wr_enable(bank_wr_enable[g]),
      .wr_addr(bank_wr_addr[g]),
      .wr_data(bank_wr_data[g]),
      .rd_addr(bank_rd_addr[g]),
      .rd_data(bank_rd_raw[g])
    );
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_rd_data[e] = '0;
      for (int g = 0; g < GRIDS; g++)
        engine_rd_data[e] |= {144{engine_select[e][g]}} & bank_rd_data[g];
    end
  end

endmodule
