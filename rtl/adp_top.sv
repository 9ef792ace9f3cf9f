module adp_top #(
  parameter int NH = 8,
  parameter int BINS = 48
) (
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

  localparam int GRID_WIDTH = 2 + 11 + 4 + 144 + 4 + 5;
  localparam int LIST_WIDTH = 2 + 64;

  logic tx_eclk, core_clk, engine_clk, bus_clk, pll_lock;
  // core_rst is also sampled as data by the status synchronizers of the bus
  // verilator lint_off SYNCASYNCNET
  logic board_core_rst, core_rst, engine_rst, bus_rst, rx_reset_request;
  // verilator lint_on SYNCASYNCNET
  logic rx_soft_reset, core_soft_reset, engine_soft_reset;

  // clocks and resets
  adp_clocks clocks (
    .ref_clk, .rst_n,
    .rx_soft_reset, .core_soft_reset, .engine_soft_reset,
    .tx_eclk, .core_clk, .engine_clk, .bus_clk, .pll_lock,
    .board_core_rst, .core_rst, .engine_rst, .bus_rst, .rx_reset_request
  );

  // ingress link
  logic        rx_valid;
  logic [2:0]  rx_kind;
  logic [63:0] rx_data;
  logic        rx_alive, rx_aligned, rx_in_reset;
  logic        rx_realign, rx_realign_merged;
  logic [3:0]  rx_realign_lanes;
  logic [1:0]  rx_realign_rule;
  logic        rx_spread_rejected;
  logic [15:0] rx_lane_offsets;

  adp_link_rx link_rx (
    .rx_clk_p, .rx_lane_p,
    .core_clk, .board_core_rst, .core_rst, .rx_reset_request,
    .rx_valid, .rx_kind, .rx_data,
    .rx_alive, .rx_aligned, .rx_in_reset,
    .rx_realign, .rx_realign_merged, .rx_realign_lanes, .rx_realign_rule, .rx_spread_rejected,
    .rx_lane_offsets
  );

  // link health
  logic         link_clear;
  logic [255:0] link_health;

  adp_link_health link_health_unit (
    .core_clk, .board_core_rst, .link_clear,
    .rx_valid, .rx_kind, .rx_data, .rx_aligned,
    .rx_realign, .rx_realign_merged, .rx_realign_lanes, .rx_realign_rule, .rx_spread_rejected,
    .rx_lane_offsets, .health(link_health)
  );

  // report order and report buffer
  logic        rep_valid, rep_ready, rep_buffer;
  logic [3:0]  rep_slot;
  logic        rb_read, rb_buffer, rb_release, rb_release_buffer;
  logic [10:0] rb_addr;
  logic [63:0] rb_data;
  logic        grid_started;
  logic [3:0]  grid_started_slot;
  logic        engine_flush;
  logic        pl_valid, pl_ready, pl_first, pl_last;
  logic [63:0] pl_data;
  logic        job_valid, job_ready, job_last;
  logic [63:0] job_data;
  logic        frame_sent;
  logic [31:0] frames, results_normal, header_errors, crc_errors, truncated, size_errors;
  logic [31:0] refused, lost, junk_runs, early_starts, merged, results_sent;
  logic [15:0] next_sequence;

  adp_order #(.NH(NH), .BINS(BINS)) order (
    .clk(core_clk), .rst(core_rst), .board_rst(board_core_rst),
    .rx_valid, .rx_kind, .rx_data,
    .rep_valid, .rep_ready, .rep_buffer, .rep_slot,
    .rb_read, .rb_buffer, .rb_addr, .rb_data, .rb_release, .rb_release_buffer,
    .grid_started, .grid_started_slot,
    .engine_flush,
    .pl_valid, .pl_ready, .pl_first, .pl_last, .pl_data,
    .job_valid, .job_ready, .job_last, .job_data,
    .result_sent(frame_sent),
    .frames, .results_normal, .header_errors, .crc_errors, .truncated, .size_errors,
    .refused, .lost, .junk_runs, .early_starts, .merged, .next_sequence
  );

  // transforms
  logic         g_valid, g_ready, g_first, g_last;
  logic [10:0]  g_addr;
  logic [3:0]   g_col, g_slot;
  logic [143:0] g_data;
  logic [4:0]   g_exponent;
  logic [1:0]   transform_busy;

  adp_transforms #(.NH(NH), .BINS(BINS)) transforms (
    .clk(core_clk), .rst(core_rst),
    .rep_valid, .rep_ready, .rep_buffer, .rep_slot,
    .rb_read, .rb_buffer, .rb_addr, .rb_data, .rb_release, .rb_release_buffer,
    .g_valid, .g_ready, .g_first, .g_last, .g_addr, .g_col, .g_data, .g_slot, .g_exponent,
    .abort(engine_flush), .busy(transform_busy),
    .grid_started, .grid_started_slot
  );

  // grid crossing
  logic                  eg_valid, eg_ready;
  logic [GRID_WIDTH-1:0] eg_word;
  logic                  grid_wr_flushing, grid_rd_flushing;

  adp_afifo #(.WIDTH(GRID_WIDTH), .DEPTH_LOG2(4)) grid_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst),
    .wr_valid(g_valid), .wr_ready(g_ready),
    .wr_data({g_first, g_last, g_addr, g_col, g_data, g_slot, g_exponent}),
    .rd_clk(engine_clk), .rd_rst(engine_rst),
    .rd_valid(eg_valid), .rd_ready(eg_ready), .rd_data(eg_word),
    .wr_flushing(grid_wr_flushing), .rd_flushing(grid_rd_flushing)
  );

  // engine domain
  logic        el_valid, el_ready, el_first, el_last;
  logic [63:0] el_data;
  logic        list_wr_flushing, list_rd_flushing;
  logic [5:0]  stop_shift, stop_shift_engine;
  logic [2:0]  engine_busy;
  logic [3:0]  grid_busy;
  logic [31:0] last_report_cycles;
  logic        last_report_done;

  adp_sync_value #(.WIDTH(6), .RESET_VALUE(6'd16)) stop_shift_sync (
    .src_clk(bus_clk), .src_rst(bus_rst), .d(stop_shift),
    .dst_clk(engine_clk), .dst_rst(engine_rst), .q(stop_shift_engine)
  );

  adp_engine_domain #(.NH(NH), .BINS(BINS)) engines (
    .clk(engine_clk), .rst(engine_rst),
    .drop(grid_rd_flushing | list_wr_flushing),
    .stop_shift(stop_shift_engine),
    .g_valid(eg_valid), .g_ready(eg_ready),
    .g_first(eg_word[GRID_WIDTH-1]), .g_last(eg_word[GRID_WIDTH-2]),
    .g_addr(eg_word[GRID_WIDTH-3 -: 11]), .g_col(eg_word[GRID_WIDTH-14 -: 4]),
    .g_data(eg_word[GRID_WIDTH-18 -: 144]), .g_slot(eg_word[8:5]), .g_exponent(eg_word[4:0]),
    .pl_valid(el_valid), .pl_ready(el_ready), .pl_first(el_first), .pl_last(el_last),
    .pl_data(el_data),
    .engine_busy, .grid_busy, .last_report_cycles, .last_report_done
  );

  // pair-list crossing
  adp_afifo #(.WIDTH(LIST_WIDTH), .DEPTH_LOG2(4)) list_fifo (
    .wr_clk(engine_clk), .wr_rst(engine_rst),
    .wr_valid(el_valid), .wr_ready(el_ready), .wr_data({el_first, el_last, el_data}),
    .rd_clk(core_clk), .rd_rst(core_rst),
    .rd_valid(pl_valid), .rd_ready(pl_ready), .rd_data({pl_first, pl_last, pl_data}),
    .wr_flushing(list_wr_flushing), .rd_flushing(list_rd_flushing)
  );

  assign engine_flush = grid_wr_flushing | list_rd_flushing;

  // results
  logic        tx_valid, tx_ready;
  logic [1:0]  tx_kind;
  logic [63:0] tx_data;

  // registered job handshake between the order unit and the result assembler
  logic        result_job_valid, result_job_ready, result_job_last;
  logic [63:0] result_job_data;

  adp_skid #(.WIDTH(65)) job_stage (
    .clk(core_clk), .rst(core_rst),
    .in_valid(job_valid), .in_ready(job_ready), .in_data({job_last, job_data}),
    .out_valid(result_job_valid), .out_ready(result_job_ready),
    .out_data({result_job_last, result_job_data})
  );

  adp_result #(.NH(NH), .BINS(BINS)) result (
    .clk(core_clk), .rst(core_rst),
    .job_valid(result_job_valid), .job_ready(result_job_ready), .job_last(result_job_last),
    .job_data(result_job_data),
    .tx_valid, .tx_ready, .tx_kind, .tx_data
  );

  // registered result handshake between the result buffer and the transmitter
  logic        link_tx_valid, link_tx_ready;
  logic [1:0]  link_tx_kind;
  logic [63:0] link_tx_data;

  adp_skid #(.WIDTH(66)) tx_stage (
    .clk(core_clk), .rst(core_rst),
    .in_valid(tx_valid), .in_ready(tx_ready), .in_data({tx_kind, tx_data}),
    .out_valid(link_tx_valid), .out_ready(link_tx_ready), .out_data({link_tx_kind, link_tx_data})
  );

  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) results_sent <= '0;
    else if (frame_sent) results_sent <= results_sent + 1'b1;

  // egress link
  adp_link_tx link_tx (
    .tx_eclk, .core_clk, .core_rst,
    .tx_valid(link_tx_valid), .tx_ready(link_tx_ready), .tx_kind(link_tx_kind), .tx_data(link_tx_data),
    .frame_sent,
    .tx_clk_p, .tx_lane_p
  );

  // host port and registers
  logic [3:0] qspi_io_out;
  logic       qspi_io_oe;

  // the image reaches the shell as constant ports, so the shell's own logic is the same in every image
  adp_bus bus (
    .bus_clk, .bus_rst,
    .qspi_sck, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out, .qspi_io_oe,
    .irq_n,
    .rx_soft_reset, .core_soft_reset, .engine_soft_reset, .stop_shift, .link_clear,
    .core_in_reset(core_rst), .engine_in_reset(engine_rst),
    .rx_in_reset, .rx_alive, .rx_aligned, .pll_lock,
    .image_nh(8'(NH)), .image_bins(8'(BINS)),
    .core_clk, .core_rst, .board_core_rst,
    .core_counters({link_health, results_sent, merged, early_starts, junk_runs, lost, refused,
                    size_errors, truncated, crc_errors, header_errors, results_normal, frames})
  );

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bz;

  // observed in simulation only
  logic unused;
  assign unused = &{1'b0, next_sequence, transform_busy, engine_busy, grid_busy,
                    last_report_cycles, last_report_done};

endmodule
