module afifo_flush_harness #(
  parameter int DEPTH_LOG2 = 2,
  parameter bit CHECK_PORTS = 1'b1,
  parameter bit CHECK_ORDER = 1'b1,
  parameter bit CHECK_UNREAD = 1'b1,
  parameter bit CHECK_OCCUPANCY = 1'b1,
  parameter bit CHECK_FLUSH = 1'b0,
  parameter bit CHECK_INVARIANTS = 1'b0,
  parameter bit SEPARATE_RESETS = 1'b0,
  parameter bit ASSUME_PORTS = 1'b0,
  parameter bit ASSUME_FLUSH = 1'b0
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

  adp_reset_sync wr_reset_sync (.clk(wr_clk), .rst_in(wr_reset_request), .request(1'b0), .rst(wr_rst));
  adp_reset_sync rd_reset_sync (.clk(rd_clk), .rst_in(rd_reset_request), .request(1'b0), .rst(rd_rst));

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
  logic wr_pending_next, rd_pending_next;
  logic write_to_reader;
  epoch_t epoch_now, wr_epoch_next, rd_epoch_next;
  index_t wr_index_next, rd_index_next;
  count_t wr_written_next, unread_next;

  assign epoch_now = epoch + reset_start;

  assign wr_waiting = wr_pending || reset_start;
  assign rd_waiting = rd_pending || reset_start;
  assign wr_seen = wr_rst || wr_edges_now == 3;
  assign rd_seen = rd_rst || rd_edges_now == 3;
  assign wr_enters = wr_waiting && wr_seen;
  assign rd_enters = rd_waiting && rd_seen;
  assign wr_pending_next = wr_waiting && !wr_enters;
  assign rd_pending_next = rd_waiting && !rd_enters;

  assign wr_epoch_next = wr_enters ? epoch_now : wr_epoch;
  assign wr_index_next = wr_enters ? '0 : wr_index + write;
  assign wr_written_next = wr_enters ? '0 : wr_written + (write && wr_written != COUNT_MAX);
  assign write_to_reader = write && wr_data_past[INDEX_BITS +: EPOCH_BITS] == rd_epoch;

  assign rd_epoch_next = rd_enters ? epoch_now : rd_epoch;
  assign rd_index_next = rd_enters ? '0 : rd_index + read;
  assign unread_next = rd_enters ? (wr_epoch_next == epoch_now ? wr_written_next : '0)
                     : unread + (write_to_reader && unread != COUNT_MAX) - (read && unread != 0);

  assign wr_data = {wr_epoch, wr_index};

  always_ff @(posedge formal_clock) begin
    epoch <= epoch_now;
    wr_pending <= wr_pending_next;
    rd_pending <= rd_pending_next;
    wr_epoch <= wr_epoch_next;
    wr_index <= wr_index_next;
    wr_written <= wr_written_next;
    rd_epoch <= rd_epoch_next;
    rd_index <= rd_index_next;
    unread <= unread_next;
  end

  // occupancy from the binary pointers
  logic [DEPTH_LOG2:0] occupancy;

  assign occupancy = dut.wr_binary - dut.rd_binary;

  // properties
  // a group can be assumed instead, by a task that relies on what another task proves
  `define FLUSH_PROPERTY(label, check, assumed, condition) \
    if (check) label: assert (condition); else if (assumed) label``_assumed: assume (condition);

  always_comb begin
    if (wr_ready) `FLUSH_PROPERTY(wr_ready_idle, CHECK_PORTS, ASSUME_PORTS, !wr_rst && !wr_flushing)
    if (rd_valid) `FLUSH_PROPERTY(rd_valid_idle, CHECK_PORTS, ASSUME_PORTS, !rd_rst && !rd_flushing)

    // flushing during the own reset and while the other side's busy is seen
    if (wr_rst || rd_busy_at_wr_now[2])
      `FLUSH_PROPERTY(wr_flag_held, CHECK_PORTS, ASSUME_PORTS, wr_flushing)
    if (rd_rst || wr_busy_at_rd_now[2])
      `FLUSH_PROPERTY(rd_flag_held, CHECK_PORTS, ASSUME_PORTS, rd_flushing)

    // a flush starts only for a reset that the side has not yet flushed for
    if (wr_flushing && !wr_flushing_past)
      `FLUSH_PROPERTY(wr_flag_cause, CHECK_PORTS, ASSUME_PORTS, wr_waiting)
    if (rd_flushing && !rd_flushing_past)
      `FLUSH_PROPERTY(rd_flag_cause, CHECK_PORTS, ASSUME_PORTS, rd_waiting)

    // a side that has flushed for the latest reset transfers only once the other side has too,
    // or while the other side is still flushing
    if (write)
      `FLUSH_PROPERTY(write_after_flush, CHECK_PORTS, ASSUME_PORTS, wr_pending || !rd_pending || rd_flushing)
    if (read)
      `FLUSH_PROPERTY(read_after_flush, CHECK_PORTS, ASSUME_PORTS, rd_pending || !wr_pending || wr_flushing)

    if (read) `FLUSH_PROPERTY(order_next_word, CHECK_ORDER, 1'b0, rd_data_past == {rd_epoch, rd_index})
    if (read) `FLUSH_PROPERTY(unread_word, CHECK_UNREAD, 1'b0, unread != 0)

    if (!wr_flushing && !rd_flushing)
      `FLUSH_PROPERTY(occupancy_bound, CHECK_OCCUPANCY, 1'b0, occupancy <= DEPTH)
  end

  // the reader has flushed since the latest reset and not yet entered its epoch
  logic rd_stale = 1'b0;
  logic rd_stale_next;

  assign rd_stale_next = rd_pending_next && (rd_stale || rd_flushing);

  always_ff @(posedge formal_clock) rd_stale <= rd_stale_next;

  // flush group
  // facts about the flush that the induction tasks take as given. a task of their own proves them
  // with pdr, because they rest on how far each handshake can run between the other side's edges.
  // the blocks are elaborated only where used, since they read registers that older copies of the
  // fifo in plant.sh do not have.
  if (CHECK_FLUSH || ASSUME_FLUSH) begin : flush_group
    logic [DEPTH_LOG2:0] rd_visible, rd_coming, wr_freed, wr_freeing;

    function automatic logic [DEPTH_LOG2:0] from_gray(logic [DEPTH_LOG2:0] gray);
      for (int i = DEPTH_LOG2 - 1; i >= 0; i--) gray[i] = gray[i] ^ gray[i + 1];
      return gray;
    endfunction

    // words each side's synchronized pointers show behind the real ones
    assign rd_visible = from_gray(dut.wr_gray_at_rd) - dut.rd_binary;
    assign rd_coming = from_gray(dut.wr_gray_meta) - dut.rd_binary;
    assign wr_freed = dut.rd_binary - from_gray(dut.rd_gray_at_wr);
    assign wr_freeing = dut.rd_binary - from_gray(dut.rd_gray_meta);

    always_comb begin
      `FLUSH_PROPERTY(one_waits, CHECK_FLUSH, ASSUME_FLUSH, !(wr_pending_next && rd_pending_next))
      if (!wr_pending_next)
        `FLUSH_PROPERTY(wr_latest, CHECK_FLUSH, ASSUME_FLUSH, wr_epoch_next == epoch_now)
      if (!rd_pending_next)
        `FLUSH_PROPERTY(rd_latest, CHECK_FLUSH, ASSUME_FLUSH, rd_epoch_next == epoch_now)
      if (wr_enters) `FLUSH_PROPERTY(wr_enters_flushing, CHECK_FLUSH, ASSUME_FLUSH, wr_flushing)
      if (rd_enters) `FLUSH_PROPERTY(rd_enters_flushing, CHECK_FLUSH, ASSUME_FLUSH, rd_flushing)
      if (!wr_pending_next && !wr_flushing)
        `FLUSH_PROPERTY(wr_quiet, CHECK_FLUSH, ASSUME_FLUSH, !dut.wr_flush_next)
      if (!rd_pending_next && !rd_flushing)
        `FLUSH_PROPERTY(rd_quiet, CHECK_FLUSH, ASSUME_FLUSH, !dut.rd_flush_next)

      // pointers at the end of a flush
      if (wr_flushing && !dut.wr_flush_next)
        `FLUSH_PROPERTY(wr_cleared, CHECK_FLUSH, ASSUME_FLUSH, dut.wr_binary == 0)
      if (rd_flushing && !dut.rd_flush_next)
        `FLUSH_PROPERTY(rd_cleared, CHECK_FLUSH, ASSUME_FLUSH, dut.rd_binary == 0)
      if (rd_flushing && !dut.rd_flush_next && !rd_pending_next && (wr_flushing || wr_pending_next))
        `FLUSH_PROPERTY(wr_cleared_first, CHECK_FLUSH, ASSUME_FLUSH, dut.wr_binary == 0)
      if (rd_flushing && !wr_pending_next && wr_written_next != 0)
        `FLUSH_PROPERTY(rd_cleared_first, CHECK_FLUSH, ASSUME_FLUSH, dut.rd_binary == 0)
      if (dut.wr_clear)
        `FLUSH_PROPERTY(wr_clear_guard, CHECK_FLUSH, ASSUME_FLUSH,
                        rd_flushing || rd_stale_next || dut.wr_binary == 0)

      // pointer views
      if (!rd_flushing)
        `FLUSH_PROPERTY(rd_view, CHECK_FLUSH, ASSUME_FLUSH,
                        rd_visible <= rd_coming && rd_coming <= occupancy && occupancy <= DEPTH)
      if (!wr_flushing)
        `FLUSH_PROPERTY(wr_view, CHECK_FLUSH, ASSUME_FLUSH,
                        wr_freeing <= wr_freed && occupancy + wr_freed <= DEPTH)

      // transfers across an epoch change
      if (write && !rd_flushing)
        `FLUSH_PROPERTY(write_entered, CHECK_FLUSH, ASSUME_FLUSH, !wr_pending && !rd_pending)
      if (!rd_pending_next && wr_pending_next)
        `FLUSH_PROPERTY(wr_waits, CHECK_FLUSH, ASSUME_FLUSH,
                        rd_index_next == 0 && !rd_valid && (rd_flushing || occupancy == 0))
      if (rd_pending_next && !rd_flushing)
        `FLUSH_PROPERTY(rd_gap, CHECK_FLUSH, ASSUME_FLUSH, wr_written_next == 0)
      if (rd_stale_next && !rd_flushing)
        `FLUSH_PROPERTY(rd_blind, CHECK_FLUSH, ASSUME_FLUSH,
                        dut.wr_gray_at_rd == dut.rd_gray && !rd_valid)
    end
  end

  // invariants
  // with them the properties of every group are inductive. they compare the design after this
  // step with the scoreboard after it, so they read the scoreboard's next values.
  if (CHECK_INVARIANTS) begin : invariant
    always_comb begin
      seen_wr_busy: assert (wr_busy_at_rd_now[1:0] == {dut.wr_busy_at_rd, dut.to_rd.meta[2]});
      seen_rd_busy: assert (rd_busy_at_wr_now[1:0] == {dut.rd_busy_at_wr, dut.to_wr.meta[2]});
      written_count: assert (wr_written_next == COUNT_MAX || wr_written_next == wr_index_next);
      if (wr_flushing && !wr_pending_next) wr_fresh: assert (wr_written_next == 0 && wr_index_next == 0);
      if (rd_flushing && !rd_pending_next) rd_fresh: assert (rd_index_next == 0);
      if (!wr_flushing && !wr_pending_next)
        wr_pointer: assert (dut.wr_binary == wr_index_next[DEPTH_LOG2:0]);
      if (rd_valid) read_register: assert (rd_data == {rd_epoch_next, rd_index_next});

      // words between the two sides
      if ((!rd_flushing || wr_written_next != 0) && !rd_pending_next && !wr_pending_next)
        in_flight: assert (wr_index_next == index_t'(rd_index_next + rd_valid + occupancy)
                           && occupancy <= wr_written_next);
      if (rd_pending_next && wr_written_next != 0)
        in_flight_waiting: assert (wr_index_next == index_t'(occupancy) && occupancy <= wr_written_next);
      if (!rd_flushing && !rd_stale_next) unread_held: assert (unread_next >= rd_valid + occupancy);
      if (rd_flushing && !rd_pending_next && !wr_pending_next)
        unread_written: assert (unread_next >= wr_written_next);
    end

    // the last words written, and the words the reader takes next, are in the memory
    for (genvar back = 1; back <= DEPTH; back++) begin : written
      always_comb
        if (!wr_pending_next && wr_written_next >= back)
          word: assert (dut.memory[DEPTH_LOG2'(dut.wr_binary - back)]
                        == {wr_epoch_next, index_t'(wr_index_next - back)});
    end

    for (genvar ahead = 0; ahead < DEPTH; ahead++) begin : stored
      always_comb
        if (!rd_flushing && !rd_stale_next && ahead < occupancy)
          word: assert (dut.memory[DEPTH_LOG2'(dut.rd_binary + ahead)]
                        == {rd_epoch_next, index_t'(rd_index_next + rd_valid + ahead)});
    end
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
