module adp_engine_domain #(
  parameter int NH = 8,
  parameter int BINS = 48
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         drop,
  input  logic [5:0]   stop_shift,

  input  logic         g_valid,
  output logic         g_ready,
  input  logic         g_first,
  input  logic         g_last,
  input  logic [10:0]  g_addr,
  input  logic [3:0]   g_col,
  input  logic [143:0] g_data,
  input  logic [3:0]   g_slot,
  input  logic [4:0]   g_exponent,

  output logic         pl_valid,
  input  logic         pl_ready,
  output logic         pl_first,
  output logic         pl_last,
  output logic [63:0]  pl_data,

  output logic [2:0]   engine_busy,
  output logic [3:0]   grid_busy,
  output logic [31:0]  last_report_cycles,
  output logic         last_report_done
);

  localparam int ENGINES = 3;

  logic local_reset;

  adp_reset_copy reset_copy (.clk, .rst_in(rst), .rst(local_reset));

  logic         start [ENGINES];
  logic [3:0]   start_slot;
  logic [4:0]   start_exponent;
  logic         busy [ENGINES];
  logic         release_grid [ENGINES];
  logic [10:0]  rd_addr [ENGINES];
  logic [143:0] rd_data [ENGINES];
  logic         wr_valid [ENGINES];
  logic [10:0]  wr_addr [ENGINES];
  logic [143:0] wr_data [ENGINES];
  logic         list_valid [ENGINES];
  logic         list_ready [ENGINES];
  logic         list_first [ENGINES];
  logic         list_last [ENGINES];
  logic [63:0]  list_data [ENGINES];
  logic [31:0]  report_cycles [ENGINES];

  adp_grid_pool #(.NH(NH), .ENGINES(ENGINES)) pool (
    .clk, .rst, .drop,
    .g_valid, .g_ready, .g_first, .g_last, .g_addr, .g_col, .g_data, .g_slot, .g_exponent,
    .engine_start(start), .start_slot, .start_exponent,
    .engine_busy(busy), .engine_release(release_grid),
    .engine_rd_addr(rd_addr), .engine_rd_data(rd_data),
    .engine_wr_valid(wr_valid), .engine_wr_addr(wr_addr), .engine_wr_data(wr_data),
    .grid_busy
  );

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    adp_engine #(.NH(NH), .BINS(BINS)) core (
      .clk, .rst, .drop, .stop_shift,
      .start(start[e]), .start_slot, .start_exponent,
      .busy(busy[e]), .release_grid(release_grid[e]),
      .rd_addr(rd_addr[e]), .rd_data(rd_data[e]),
      .wr_valid(wr_valid[e]), .wr_addr(wr_addr[e]), .wr_data(wr_data[e]),
      .pl_valid(list_valid[e]), .pl_ready(list_ready[e]),
      .pl_first(list_first[e]), .pl_last(list_last[e]), .pl_data(list_data[e]),
      .report_cycles(report_cycles[e])
    );

    assign engine_busy[e] = busy[e];
  end

  // pair lists leave whole, in the order the engines finish
  logic                       locked;
  logic [$clog2(ENGINES)-1:0] grant;
  logic [$clog2(ENGINES)-1:0] chosen;
  logic                       chosen_valid;
  logic                       load;
  logic [31:0]                pending_cycles;

  always_comb begin
    chosen = grant;
    chosen_valid = locked && list_valid[grant];
    if (!locked) begin
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (list_valid[e]) begin
          chosen = 2'(e);
          chosen_valid = 1'b1;
        end
      end
    end
  end

  assign load = chosen_valid && (!pl_valid || pl_ready) && !drop;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      list_ready[e] = load && chosen == 2'(e);
  end

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      pl_valid <= 1'b0;
      locked <= 1'b0;
      grant <= '0;
      last_report_done <= 1'b0;
    end else begin
      last_report_done <= pl_valid && pl_ready && pl_last && !drop;
      if (pl_ready)
        pl_valid <= 1'b0;
      if (load) begin
        pl_valid <= 1'b1;
        locked <= !list_last[chosen];
        grant <= chosen;
      end
      if (drop) begin
        pl_valid <= 1'b0;
        locked <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pl_first <= list_first[chosen];
      pl_last <= list_last[chosen];
      pl_data <= list_data[chosen];
      pending_cycles <= report_cycles[chosen];
    end
    if (pl_valid && pl_ready && pl_last)
      last_report_cycles <= pending_cycles;
  end

endmodule
