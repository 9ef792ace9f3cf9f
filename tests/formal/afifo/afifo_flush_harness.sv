module afifo_flush_harness #(
  parameter int DEPTH_LOG2 = 2,
  parameter bit CHECK_PORTS = 1'b1,
  parameter bit CHECK_ORDER = 1'b1,
  parameter bit CHECK_UNREAD = 1'b1,
  parameter bit CHECK_OCCUPANCY = 1'b1,
  parameter bit SEPARATE_RESETS = 1'b0,
  parameter bit ASSUME_PORTS = 1'b0,
  parameter bit ASSUME_OCCUPANCY = 1'b0
) (
  input logic formal_clock,
  input logic wr_clk,
  input logic rd_clk,
  input logic wr_reset_request,
  input logic rd_reset_request,
  input logic wr_valid,
  input logic rd_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int EPOCH_BITS = 4;
  localparam int INDEX_BITS = 4;
  localparam int WIDTH = EPOCH_BITS + INDEX_BITS;
  localparam int COUNT_BITS = DEPTH_LOG2 + 2;
  localparam int COUNT_MAX = (1 << COUNT_BITS) - 1;

  typedef logic [EPOCH_BITS-1:0] epoch_t;
  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  // domain resets
  logic wr_rst, rd_rst;

  adp_reset_sync wr_reset_sync (.clk(wr_clk), .rst_in(wr_reset_request), .rst(wr_rst));
  adp_reset_sync rd_reset_sync (.clk(rd_clk), .rst_in(rd_reset_request), .rst(rd_rst));

  // design under test
  logic wr_ready, rd_valid, wr_flushing, rd_flushing;
  logic [WIDTH-1:0] wr_data, rd_data;

  adp_afifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .wr_clk, .wr_rst, .wr_valid, .wr_ready, .wr_data,
    .rd_clk, .rd_rst, .rd_valid, .rd_ready, .rd_data,
    .wr_flushing, .rd_flushing
  );

  // values of the step before
  // the script turns every flop on formal_clock into a flop of the solver's step.
  // a clock edge is a step with the clock high after low, and a transfer is judged
  // by the port values of the step before, as the design's flops take them.
  logic wr_clk_past = 1'b1, rd_clk_past = 1'b1;
  logic wr_rst_past = 1'b0, rd_rst_past = 1'b0;
  logic wr_flushing_past = 1'b0, rd_flushing_past = 1'b0;
  logic wr_valid_past = 1'b0, wr_ready_past = 1'b0;
  logic rd_valid_past = 1'b0, rd_ready_past = 1'b0;
  logic [WIDTH-1:0] wr_data_past = '0, rd_data_past = '0;

  always_ff @(posedge formal_clock) begin
    wr_clk_past <= wr_clk;
    rd_clk_past <= rd_clk;
    wr_rst_past <= wr_rst;
    rd_rst_past <= rd_rst;
    wr_flushing_past <= wr_flushing;
    rd_flushing_past <= rd_flushing;
    wr_valid_past <= wr_valid;
    wr_ready_past <= wr_ready;
    rd_valid_past <= rd_valid;
    rd_ready_past <= rd_ready;
    wr_data_past <= wr_data;
    rd_data_past <= rd_data;
  end

  logic write, read;

  assign write = wr_clk && !wr_clk_past && wr_valid_past && wr_ready_past;
  assign read = rd_clk && !rd_clk_past && rd_valid_past && rd_ready_past;

  // busy as each side sees it
  // the other side's busy as taken by each of a side's last three edges, newest in bit 0, and
  // the edges since the latest reset. the flag register holds what the oldest of the three
  // edges took, because the synchronizer has two flops and metastability is not modelled.
  logic wr_busy_past = 1'b0, rd_busy_past = 1'b0;
  logic [2:0] wr_busy_at_rd = '0, rd_busy_at_wr = '0;
  logic [1:0] wr_edges = '0, rd_edges = '0;
  logic [2:0] wr_busy_at_rd_now, rd_busy_at_wr_now;
  logic [1:0] wr_edges_now, rd_edges_now;
  logic wr_edge, rd_edge, reset_start;

  assign wr_edge = wr_clk && !wr_clk_past;
  assign rd_edge = rd_clk && !rd_clk_past;
  assign reset_start = (wr_rst && !wr_rst_past) || (rd_rst && !rd_rst_past);

  assign wr_busy_at_rd_now = rd_edge ? {wr_busy_at_rd[1:0], wr_busy_past} : wr_busy_at_rd;
  assign rd_busy_at_wr_now = wr_edge ? {rd_busy_at_wr[1:0], rd_busy_past} : rd_busy_at_wr;

  // an edge in the step of the reset takes the value from before it
  assign wr_edges_now = reset_start ? '0 : wr_edges + (wr_edge && wr_edges != 3);
  assign rd_edges_now = reset_start ? '0 : rd_edges + (rd_edge && rd_edges != 3);

  always_ff @(posedge formal_clock) begin
    wr_busy_past <= dut.wr_busy;
    rd_busy_past <= dut.rd_busy;
    wr_busy_at_rd <= wr_busy_at_rd_now;
    rd_busy_at_wr <= rd_busy_at_wr_now;
    wr_edges <= wr_edges_now;
    rd_edges <= rd_edges_now;
  end

  // scoreboard
  // every reset opens an epoch. the reset side enters it at once. the other side enters it
  // when it sees the busy that the reset set: when its flag register holds busy as taken by
  // an edge after the reset, or earlier if its last three edges took busy high, since busy
  // then reads high without a break across the reset. a word carries the writer's epoch and
  // its index in it. both wrap, so a word 16 resets or 16 writes old passes for a new one.
  epoch_t epoch = 1, wr_epoch = 1, rd_epoch = 1;
  index_t wr_index = '0, rd_index = '0;
  logic wr_pending = 1'b0, rd_pending = 1'b0;
  count_t wr_written = '0, unread = '0;

  logic wr_waiting, rd_waiting, wr_seen, rd_seen, wr_enters, rd_enters;
  logic write_to_reader;
  epoch_t epoch_now, wr_epoch_next;
  count_t wr_written_next;

  assign epoch_now = epoch + reset_start;

  assign wr_waiting = wr_pending || reset_start;
  assign rd_waiting = rd_pending || reset_start;
  assign wr_seen = wr_rst || wr_edges_now == 3;
  assign rd_seen = rd_rst || rd_edges_now == 3;
  assign wr_enters = wr_waiting && wr_seen;
  assign rd_enters = rd_waiting && rd_seen;

  assign wr_epoch_next = wr_enters ? epoch_now : wr_epoch;
  assign wr_written_next = wr_enters ? '0 : wr_written + (write && wr_written != COUNT_MAX);
  assign write_to_reader = write && wr_data_past[INDEX_BITS +: EPOCH_BITS] == rd_epoch;

  assign wr_data = {wr_epoch, wr_index};

  always_ff @(posedge formal_clock) begin
    epoch <= epoch_now;
    wr_pending <= wr_waiting && !wr_enters;
    rd_pending <= rd_waiting && !rd_enters;
    wr_epoch <= wr_epoch_next;
    wr_index <= wr_enters ? '0 : wr_index + write;
    wr_written <= wr_written_next;

    if (rd_enters) begin
      rd_epoch <= epoch_now;
      rd_index <= '0;
      unread <= wr_epoch_next == epoch_now ? wr_written_next : '0;
    end else begin
      rd_index <= rd_index + read;
      unread <= unread + (write_to_reader && unread != COUNT_MAX) - (read && unread != 0);
    end
  end

  // occupancy from the binary pointers
  logic [DEPTH_LOG2:0] occupancy;

  assign occupancy = dut.wr_binary - dut.rd_binary;

  // properties
  // a group can be assumed instead, by a task that relies on what another task proves
  `define FLUSH_PROPERTY(check, assumed, condition) \
    if (check) assert (condition); else if (assumed) assume (condition);

  always_comb begin
    if (wr_ready) `FLUSH_PROPERTY(CHECK_PORTS, ASSUME_PORTS, !wr_rst && !wr_flushing)
    if (rd_valid) `FLUSH_PROPERTY(CHECK_PORTS, ASSUME_PORTS, !rd_rst && !rd_flushing)

    // flushing during the own reset and while the other side's busy is seen
    if (wr_rst || rd_busy_at_wr_now[2]) `FLUSH_PROPERTY(CHECK_PORTS, ASSUME_PORTS, wr_flushing)
    if (rd_rst || wr_busy_at_rd_now[2]) `FLUSH_PROPERTY(CHECK_PORTS, ASSUME_PORTS, rd_flushing)

    // a flush starts only for a reset that the side has not yet flushed for
    if (wr_flushing && !wr_flushing_past) `FLUSH_PROPERTY(CHECK_PORTS, ASSUME_PORTS, wr_waiting)
    if (rd_flushing && !rd_flushing_past) `FLUSH_PROPERTY(CHECK_PORTS, ASSUME_PORTS, rd_waiting)

    // a side that has flushed for the latest reset transfers only once the other side has too,
    // or while the other side is still flushing
    if (write) `FLUSH_PROPERTY(CHECK_PORTS, ASSUME_PORTS, wr_pending || !rd_pending || rd_flushing)
    if (read) `FLUSH_PROPERTY(CHECK_PORTS, ASSUME_PORTS, rd_pending || !wr_pending || wr_flushing)

    if (read) `FLUSH_PROPERTY(CHECK_ORDER, 1'b0, rd_data_past == {rd_epoch, rd_index})
    if (read) `FLUSH_PROPERTY(CHECK_UNREAD, 1'b0, unread != 0)

    if (!wr_flushing && !rd_flushing) `FLUSH_PROPERTY(CHECK_OCCUPANCY, ASSUME_OCCUPANCY, occupancy <= DEPTH)
  end

  // a reset starts only while both sides are idle
  always_comb
    if (SEPARATE_RESETS && reset_start) assume (!wr_flushing_past && !rd_flushing_past);

  // reachability
  logic traffic_seen = 1'b0, wr_reset_seen = 1'b0, rd_reset_seen = 1'b0, overlap_seen = 1'b0;
  logic wr_late = 1'b0;
  logic [1:0] late_writes = '0;

  always_ff @(posedge formal_clock) begin
    if (read) traffic_seen <= 1'b1;
    if (traffic_seen && wr_rst && !wr_rst_past) wr_reset_seen <= 1'b1;
    if (traffic_seen && rd_rst && !rd_rst_past) rd_reset_seen <= 1'b1;
    if (reset_start && (wr_flushing_past || rd_flushing_past) && !wr_rst_past && !rd_rst_past)
      overlap_seen <= 1'b1;
    if (reset_start) wr_late <= wr_flushing && !wr_rst;
    late_writes <= reset_start ? '0 : late_writes + (write && wr_pending && wr_late && late_writes != 3);
  end

  // the second word after a flush that both sides have taken
  logic second_word;

  assign second_word = read && rd_index == 1 && !wr_pending && !rd_pending;

  always_comb begin
    cover (second_word && wr_reset_seen && !rd_reset_seen);
    cover (second_word && rd_reset_seen && !wr_reset_seen);
    if (!SEPARATE_RESETS) cover (second_word && overlap_seen);
    cover (!wr_flushing && !rd_flushing && occupancy == DEPTH);

    // two words written between the end of a flush and the flag of a reset that came late in it
    if (!SEPARATE_RESETS) cover (late_writes == 2);

    // a write after the own flush while the read side still waits for the busy
    if (!SEPARATE_RESETS) cover (write && !wr_pending && rd_pending && !rd_enters);
  end

endmodule
