module sta_shell_top (
  input  wire       ref_clk,
  input  wire       rst_n,
  output wire       irq_n,
  input  wire       rx_clk_p,
  input  wire [3:0] rx_lane_p,
  output wire       tx_clk_p,
  output wire [3:0] tx_lane_p,
  input  wire       qspi_sck,
  input  wire       qspi_cs_n,
  inout  wire [3:0] qspi_io
);

  logic tx_eclk, core_clk, engine_clk, bus_clk, pll_lock;
  logic board_core_rst, core_rst, engine_rst, bus_rst, rx_reset_request;
  logic rx_soft_reset, core_soft_reset, engine_soft_reset;

  adp_clocks clocks (
    .ref_clk, .rst_n,
    .rx_soft_reset, .core_soft_reset, .engine_soft_reset,
    .tx_eclk, .core_clk, .engine_clk, .bus_clk, .pll_lock,
    .board_core_rst, .core_rst, .engine_rst, .bus_rst, .rx_reset_request
  );

  // receive stream looped back to the transmitter
  logic        rx_valid, rx_alive, rx_aligned, rx_in_reset;
  logic [2:0]  rx_kind;
  logic [63:0] rx_data;
  logic        tx_ready, frame_sent;
  logic        rx_realign, rx_realign_merged, rx_spread_rejected;
  logic [3:0]  rx_realign_lanes;
  logic [1:0]  rx_realign_rule;
  logic [15:0] rx_lane_offsets;

  adp_link_rx link_rx (
    .rx_clk_p, .rx_lane_p,
    .core_clk, .board_core_rst, .core_rst, .rx_reset_request,
    .rx_valid, .rx_kind, .rx_data,
    .rx_alive, .rx_aligned, .rx_in_reset,
    .rx_realign, .rx_realign_merged, .rx_realign_lanes, .rx_realign_rule, .rx_spread_rejected,
    .rx_lane_offsets
  );

  adp_link_tx link_tx (
    .tx_eclk, .core_clk, .core_rst,
    .tx_valid(rx_valid), .tx_ready, .tx_kind(rx_kind[1:0]), .tx_data(rx_data),
    .frame_sent,
    .tx_clk_p, .tx_lane_p
  );

  // register bus, with the sent frames in every counter and the link health outputs in the last
  logic [31:0] frames_sent, link_word;
  logic [3:0]  table_word;
  logic [3:0]  qspi_io_out;
  logic        qspi_io_oe;
  logic [5:0]  stop_shift;

  always_ff @(posedge core_clk)
    if (frame_sent) frames_sent <= frames_sent + 1'b1;

  always_ff @(posedge core_clk)
    link_word <= {rx_lane_offsets, 7'd0, rx_realign, rx_realign_merged, rx_spread_rejected, rx_realign_lanes,
                  rx_realign_rule};

  adp_bus bus (
    .bus_clk, .bus_rst,
    .qspi_sck, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out, .qspi_io_oe,
    .irq_n,
    .rx_soft_reset, .core_soft_reset, .engine_soft_reset, .stop_shift,
    .core_in_reset(core_rst), .engine_in_reset(engine_rst),
    .rx_in_reset, .rx_alive, .rx_aligned, .pll_lock,
    .image_nh(8'(table_word)), .image_bins(8'd48),
    .core_clk, .core_rst, .board_core_rst,
    .core_counters({link_word, {19{frames_sent}}})
  );

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bz;

  // engine and bus registers, with a lut ram in the bus domain
  logic       sent_at_engine, count_top_at_bus;
  logic [7:0] engine_count, bus_count;
  logic [3:0] table_memory [16];

  adp_sync sent_sync (.clk(engine_clk), .d(frame_sent), .q(sent_at_engine));
  adp_sync count_sync (.clk(bus_clk), .d(engine_count[7]), .q(count_top_at_bus));

  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) engine_count <= '0;
    else engine_count <= engine_count + 8'(sent_at_engine);

  always_ff @(posedge bus_clk or posedge bus_rst)
    if (bus_rst) bus_count <= '0;
    else bus_count <= bus_count + 8'(count_top_at_bus ^ qspi_sck ^ qspi_cs_n);

  always_ff @(posedge bus_clk) begin
    table_memory[bus_count[3:0]] <= bus_count[7:4];
    table_word <= table_memory[bus_count[7:4]];
  end

endmodule
