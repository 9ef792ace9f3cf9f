module adp_tb_bus #(
  parameter int NH = 8,
  parameter int BINS = 48
);
  import adp_tb_case_pkg::*;

  localparam int BUS_HALF = 8138;
  localparam int CORE_HALF = 4069;
  // 7.58 MHz, nearer the port's limit than the top-level host
  localparam int SCK_HALF = 66000;
  localparam logic [31:0] ERROR_VALUE = 32'hDEAD_DEAD;

  localparam logic [7:0] OK = 8'hA0;
  localparam logic [7:0] DOMAIN = 8'hA1;
  localparam logic [7:0] ADDRESS = 8'hA3;
  localparam logic [7:0] READ_ONLY = 8'hA4;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONFIG = 16'h0004;
  localparam logic [15:0] CONTROL = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] IRQ_STATUS = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] LINK_CLEAR = 16'h0018;
  localparam logic [15:0] COUNTERS = 16'h0040;

  logic bus_clk = 0, core_clk = 0;
  logic bus_rst = 0, core_rst = 0, board_core_rst = 0;
  logic qspi_sck, qspi_cs_n;
  wire [3:0] qspi_io;
  logic [3:0] qspi_io_out;
  logic qspi_io_oe;
  logic irq_n;
  logic rx_soft_reset, core_soft_reset, engine_soft_reset;
  logic [5:0] stop_shift;
  logic link_clear;
  logic core_in_reset = 0, engine_in_reset = 0, rx_in_reset = 0;
  logic rx_alive = 1, rx_aligned = 1, pll_lock = 1;
  logic [31:0] counters[20];
  logic [639:0] core_counters;

  adp_bus dut (
    .bus_clk, .bus_rst, .qspi_sck, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out, .qspi_io_oe, .irq_n,
    .rx_soft_reset, .core_soft_reset, .engine_soft_reset, .stop_shift, .link_clear,
    .core_in_reset, .engine_in_reset, .rx_in_reset, .rx_alive, .rx_aligned, .pll_lock,
    .image_nh(8'(NH)), .image_bins(8'(BINS)),
    .core_clk, .core_rst, .board_core_rst, .core_counters
  );

  always #(BUS_HALF) bus_clk = ~bus_clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  for (genvar i = 0; i < 20; i++) begin : gen_counters
    assign core_counters[32 * i +: 32] = counters[i];
  end

  bit flip_expected = $test$plusargs("flip_expected");

  // host model on the pins, with its pull-ups

  adp_tb_host #(.SCK_HALF(SCK_HALF)) host (.qspi_sck, .qspi_cs_n, .qspi_io);

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bz;

  always @(posedge bus_clk)
    if (host.host_oe && qspi_io_oe) fail_check("host and slave drive qspi_io together");

  task automatic read_check(logic [15:0] address, logic [7:0] status, logic [31:0] value, string what);
    logic [7:0] got_status;
    logic [31:0] got;
    host.read(address, got_status, got);
    if (flip_expected && host.transfers == 1) value[0] = ~value[0];
    check(got_status == status && got == value, $sformatf("%s: read %h gave status %h value %h, expected %h %h",
                                                           what, address, got_status, got, status, value));
  endtask

  task automatic write_check(logic [15:0] address, logic [31:0] data, logic [7:0] status, string what);
    logic [7:0] got_status;
    host.write(address, data, got_status);
    check(got_status == status, $sformatf("%s: write %h to %h gave status %h, expected %h", what, data, address,
                                          got_status, status));
  endtask

  task automatic bus_cycles(int n);
    repeat (n) @(posedge bus_clk);
  endtask

  // counters move in core_clk

  bit counting = 0;

  always @(posedge core_clk) if (counting) counters[0] <= counters[0] + 1;

  task automatic core_reset_alone();
    logic [7:0] status;
    logic [31:0] value;

    // reads while the core domain is in reset answer at once
    @(posedge core_clk);
    core_rst <= 1;
    core_in_reset <= 1;
    bus_cycles(4);
    read_check(STATUS, OK, 32'h0000_003A, "status in core reset");
    for (int i = 0; i < 12; i += 5)
      read_check(COUNTERS + 16'(4 * i), DOMAIN, ERROR_VALUE, $sformatf("counter %0d in core reset", i));

    // the read is issued on the rising edge of cycle 5, timed to the cycle the reset ends
    fork
      host.read(COUNTERS + 16'd12, status, value);
      begin
        #(SCK_HALF + 5 * 2 * SCK_HALF);
        @(posedge bus_clk);
        core_rst <= 0;
        core_in_reset <= 0;
      end
    join
    check((status == DOMAIN && value == ERROR_VALUE) || (status == OK && value == counters[3]),
          $sformatf("read in the first cycle after core reset gave status %h value %h", status, value));
    read_check(COUNTERS + 16'd12, OK, counters[3], "counter 3 after core reset");
  endtask

  // toggles of link_clear, counted in bus_clk
  int clear_toggles = 0;
  logic link_clear_before = 0;

  always @(posedge bus_clk) begin
    if (!bus_rst && link_clear !== link_clear_before) clear_toggles++;
    link_clear_before <= link_clear;
  end

  task automatic clear_write(logic [31:0] data, int toggles, string what);
    int toggles_before = clear_toggles;
    write_check(LINK_CLEAR, data, OK, what);
    bus_cycles(4);
    check(clear_toggles == toggles_before + toggles,
          $sformatf("%s: link_clear toggled %0d times, expected %0d", what, clear_toggles - toggles_before, toggles));
  endtask

  task automatic irq_status_check(logic [31:0] value, string what);
    bus_cycles(40);
    read_check(IRQ_STATUS, OK, value, what);
  endtask

  task automatic link_health();
    logic [15:0] unmapped[6] = '{16'h0090, 16'h0094, 16'h00FC, 16'h003C, 16'h0100, 16'hFFFC};

    // words 12 to 19, and nothing above them
    for (int i = 12; i < 20; i++) counters[i] = 32'h1357_9BDF ^ 32'(i * 32'h0101_0101);
    for (int i = 12; i < 20; i++)
      read_check(COUNTERS + 16'(4 * i), OK, counters[i], $sformatf("link health word %0d", i));
    foreach (unmapped[i]) begin
      read_check(unmapped[i], ADDRESS, ERROR_VALUE, $sformatf("unmapped address %h", unmapped[i]));
      write_check(unmapped[i], 32'h1, ADDRESS, $sformatf("write to unmapped address %h", unmapped[i]));
    end
    write_check(COUNTERS + 16'd48, 32'h1, READ_ONLY, "write to realignments");

    // LINK_CLEAR toggles on a write of bit 0 and reads as 0
    clear_write(32'h1, 1, "link clear");
    clear_write(32'h0, 0, "link clear write of 0");
    clear_write(32'hFFFF_FFFE, 0, "link clear write without bit 0");
    clear_write(32'hFFFF_FFFF, 1, "link clear write of every bit");
    clear_write(32'h1, 1, "second link clear");
    read_check(LINK_CLEAR, OK, 32'h0, "link clear read");

    // IRQ_ENABLE has five bits
    write_check(IRQ_ENABLE, 32'hFFFF_FFFF, OK, "enable every interrupt");
    read_check(IRQ_ENABLE, OK, 32'h1F, "irq enable of every bit");
    write_check(IRQ_ENABLE, 32'h0, OK, "disable interrupts");
    write_check(IRQ_STATUS, 32'h1F, OK, "clear interrupts before the realignment interrupt");
    irq_status_check(32'h0, "irq status with steady link health words");

    // only a change of the realignments since the board reset in link_causes 31:24 raises bit 4, and
    // no link health word raises the error count
    for (int i = 12; i < 20; i++) counters[i] = counters[i] + 32'h0000_1111;
    irq_status_check(32'h0, "irq status after link health words other than link_causes 31:24 changed");
    counters[19][31:24] = counters[19][31:24] + 8'd1;
    irq_status_check(32'h10, "irq status after a realignment");
    check(irq_n, "irq_n low with the realignment interrupt disabled");
    write_check(IRQ_ENABLE, 32'h10, OK, "enable the realignment interrupt");
    bus_cycles(1);
    check(!irq_n, "irq_n high with the realignment interrupt set and enabled");
    write_check(IRQ_STATUS, 32'h0F, OK, "clear every other interrupt");
    read_check(IRQ_STATUS, OK, 32'h10, "realignment interrupt kept by a clear of the other bits");
    write_check(IRQ_STATUS, 32'h10, OK, "clear the realignment interrupt");
    bus_cycles(1);
    check(irq_n, "irq_n low after clearing the realignment interrupt");
    irq_status_check(32'h0, "realignment interrupt stays clear without a new realignment");

    // the count wraps at 256 and only its change counts, whatever LINK_CLEAR did to the other words
    counters[19][31:24] = 8'hFF;
    bus_cycles(40);
    write_check(IRQ_STATUS, 32'h10, OK, "clear the realignment interrupt before the wrap");
    counters[12] = 0;
    counters[19][23:0] = 0;
    counters[19][31:24] = 8'h00;
    irq_status_check(32'h10, "realignment count wrapping from 255 to 0");
    check(!irq_n, "irq_n high after the realignment count wrapped");
    write_check(IRQ_STATUS, 32'h10, OK, "clear the realignment interrupt after the wrap");

    // a core reset cannot hide a realignment
    @(posedge core_clk);
    core_rst <= 1;
    core_in_reset <= 1;
    bus_cycles(8);
    counters[19][31:24] = 8'h01;
    bus_cycles(8);
    @(posedge core_clk);
    core_rst <= 0;
    core_in_reset <= 0;
    irq_status_check(32'h10, "realignment during a core reset");
    write_check(IRQ_STATUS, 32'h10, OK, "clear the realignment interrupt after the core reset");

    // the board reset clears the count, and the first snapshot after it raises nothing
    @(posedge core_clk);
    core_rst <= 1;
    board_core_rst <= 1;
    core_in_reset <= 1;
    bus_cycles(8);
    counters[19][31:24] = 8'h00;
    bus_cycles(8);
    @(posedge core_clk);
    core_rst <= 0;
    board_core_rst <= 0;
    core_in_reset <= 0;
    irq_status_check(32'h0, "realignment count cleared by the board reset");
    counters[19][31:24] = 8'h01;
    irq_status_check(32'h10, "first realignment after the board reset");
    write_check(IRQ_STATUS, 32'h10, OK, "clear the realignment interrupt after the board reset");
    write_check(IRQ_ENABLE, 32'h0, OK, "disable interrupts after the link health checks");
  endtask

  task automatic core_reset_start(bit board);
    @(posedge core_clk);
    core_rst <= 1;
    board_core_rst <= board;
    core_in_reset <= 1;
    bus_cycles(8);
  endtask

  task automatic core_reset_end();
    bus_cycles(8);
    @(posedge core_clk);
    core_rst <= 0;
    board_core_rst <= 0;
    core_in_reset <= 0;
  endtask

  task automatic error_counts();
    write_check(IRQ_STATUS, 32'h1F, OK, "clear interrupts before the error count checks");
    irq_status_check(32'h0, "irq status with steady error counters");

    // a core reset cannot hide an error
    for (int i = 2; i <= 10; i++) begin
      core_reset_start(0);
      counters[i] = counters[i] + 1;
      core_reset_end();
      irq_status_check(32'h1, $sformatf("error counter %0d changed during a core reset", i));
      write_check(IRQ_STATUS, 32'h1, OK, $sformatf("clear the error count after counter %0d", i));
    end
    irq_status_check(32'h0, "error count stays clear without a new error");

    // board reset clears the counters
    core_reset_start(1);
    for (int i = 0; i < 12; i++) counters[i] = 0;
    core_reset_end();
    irq_status_check(32'h0, "error counters cleared by the board reset");

    // a counter cleared to zero raises nothing in any snapshot, so errors are also counted ahead of
    // the first snapshot after a second board reset, which must still raise nothing
    core_reset_start(1);
    core_reset_end();
    for (int i = 2; i <= 10; i++) counters[i] = 32'(i);
    irq_status_check(32'h0, "errors counted ahead of the first snapshot after a board reset");
    counters[7] = counters[7] + 1;
    irq_status_check(32'h1, "first error after the board reset");
    write_check(IRQ_STATUS, 32'h1, OK, "clear the error count after the board reset");
  endtask

  // handshakes on both sides, counted where their signals are steady
  int snapshots_done = 0, captures = 0;

  always @(negedge bus_clk) if (dut.snap_done) snapshots_done++;
  always @(negedge core_clk) if (dut.counters.capture) captures++;

  // snapshot held in core reset
  // edges in reset with the request high are counted, and among them those where a capture would
  // have moved the words, because only these can show a rewrite
  int reset_request_edges = 0, reset_visible_edges = 0;
  logic [639:0] snapshot_before;
  logic reset_before = 0;

  always @(posedge core_clk) begin
    if (reset_before && dut.snapshot !== snapshot_before)
      fail_check("snapshot words changed on a core_clk edge in core reset");
    reset_before = core_rst;
    snapshot_before = dut.snapshot;
    if (core_rst && dut.counters.request_core) begin
      reset_request_edges++;
      if (dut.counters.counter_values !== dut.snapshot) reset_visible_edges++;
    end
  end

  // one letter an offset: u cut before bus_clk saw the acknowledge, s cut after, w whole handshake
  string cut_kinds[2];
  int cuts_unseen = 0, cuts_seen = 0, whole = 0;

  // core_rst rises just after the core_clk edge that is offset cycles after the capture, so at
  // offset 0 the acknowledge has not risen yet, and the events of the capture are found on the
  // next edge in the reset; a handshake is cut while its capture has begun and it has not ended
  task automatic cut_snapshot(int word, logic [31:0] step, logic [4:0] mask, int offset, string what,
                              output byte kind);
    logic [7:0] status;
    logic [31:0] irq_in_reset, irq_after_reset, target;
    int done_at_capture, capture_number;
    bit seen, cut;

    @(negedge core_clk);
    counters[word] = counters[word] + step;
    target = counters[word];
    do @(negedge core_clk);
    while (!(dut.counters.capture && dut.counters.counter_values[32 * word +: 32] == target));
    @(posedge core_clk);
    capture_number = captures;
    done_at_capture = snapshots_done;
    repeat (offset) @(posedge core_clk);
    #1 cut = (dut.counters.captured || dut.counters.acknowledge) && captures == capture_number;
    core_rst = 1;
    core_in_reset = 1;
    // counter 0 raises no event, so it moves through the reset to make a capture in it visible
    counting = 1;
    bus_cycles(8);
    seen = snapshots_done != done_at_capture;
    kind = !cut ? "w" : seen ? "s" : "u";

    // the event raised by the cut snapshot is cleared while the core domain is in reset
    host.read(IRQ_STATUS, status, irq_in_reset);
    check(status == OK && irq_in_reset == (seen ? 32'(mask) : 32'h0),
          $sformatf("%s, reset %0d cycles after the capture (%s): irq status %h status %h in the reset",
                    what, offset, kind, irq_in_reset, status));
    write_check(IRQ_STATUS, 32'(mask), OK, $sformatf("%s: clear in the reset at offset %0d", what, offset));
    core_reset_end();
    counting = 0;

    // a cut handshake raises its event again with the first snapshot after the reset
    bus_cycles(40);
    host.read(IRQ_STATUS, status, irq_after_reset);
    check(status == OK && irq_after_reset == (cut ? 32'(mask) : 32'h0),
          $sformatf("%s, reset %0d cycles after the capture (%s): irq status %h status %h after the reset",
                    what, offset, kind, irq_after_reset, status));
    write_check(IRQ_STATUS, 32'(mask), OK, $sformatf("%s: clear after the reset at offset %0d", what, offset));

    if (!cut) whole++;
    else if (seen) cuts_seen++;
    else cuts_unseen++;
  endtask

  task automatic cut_handshakes();
    byte kind;

    write_check(IRQ_STATUS, 32'h1F, OK, "clear interrupts before the cut handshakes");
    irq_status_check(32'h0, "irq status before the cut handshakes");

    for (int i = 2; i <= 10; i++) begin
      cut_kinds[0] = "";
      for (int offset = 0; offset <= 12; offset++) begin
        cut_snapshot(i, 32'h1, 5'h01, offset, $sformatf("error counter %0d", i), kind);
        cut_kinds[0] = {cut_kinds[0], string'(kind)};
      end
    end
    for (int offset = 0; offset <= 12; offset++) begin
      cut_snapshot(19, 32'h0100_0000, 5'h10, offset, "realignment", kind);
      cut_kinds[1] = {cut_kinds[1], string'(kind)};
    end

    $display("tb: core resets at offsets 0 to 12: %s for error counter 10, %s for realignment", cut_kinds[0],
             cut_kinds[1]);
    $display("tb: %0d handshakes cut before bus_clk saw the acknowledge, %0d cut after it, %0d whole",
             cuts_unseen, cuts_seen, whole);
    check(cuts_unseen > 0, "no core reset cut a snapshot handshake before bus_clk saw the acknowledge");
    $display("tb: %0d core_clk edges in core reset with the snapshot request high, %0d with the counters ahead",
             reset_request_edges, reset_visible_edges);
    check(reset_visible_edges > 0, "no core reset held the snapshot request high while the counters moved");
  endtask

  task automatic run_plan();
    logic [7:0] status;
    logic [31:0] value;
    logic [31:0] low_value, high_value;
    logic [31:0] config_word = {8'd2, 6'd0, BINS == 52, NH == 8, 8'(BINS), 8'(NH)};

    foreach (counters[i]) counters[i] = 32'h1000_0000 * 32'(i % 16) + 32'(i * 1111);

    #1 bus_rst = 1;
    core_rst = 1;
    board_core_rst = 1;
    bus_cycles(8);
    bus_rst <= 0;
    core_rst <= 0;
    board_core_rst <= 0;
    bus_cycles(8);

    // identification, configuration and reset values
    read_check(ID, OK, 32'h4144_5058, "identification");
    read_check(CONFIG, OK, config_word, "configuration");
    read_check(CONTROL, OK, 32'h0000_1000, "control after reset");
    check(!rx_soft_reset && !core_soft_reset && !engine_soft_reset && stop_shift == 6'd16,
          "soft resets or stop_shift wrong after bus reset");
    read_check(STATUS, OK, 32'h0000_0038, "status");
    read_check(IRQ_ENABLE, OK, 32'h0, "irq enable after reset");
    read_check(16'h001C, ADDRESS, ERROR_VALUE, "unmapped address");
    write_check(ID, 32'h1234_5678, READ_ONLY, "write to identification");
    read_check(ID, OK, 32'h4144_5058, "identification after a refused write");

    // every counter once, then one that moves during the read
    for (int i = 0; i < 20; i++)
      read_check(COUNTERS + 16'(4 * i), OK, counters[i], $sformatf("counter %0d", i));
    counting = 1;
    low_value = counters[0];
    host.read(COUNTERS, status, value);
    high_value = counters[0];
    counting = 0;
    check(status == OK && value >= low_value && value <= high_value,
          $sformatf("moving counter read %h status %h, expected within %h .. %h", value, status, low_value,
                    high_value));

    // soft reset bits and stop_shift
    write_check(CONTROL, 32'h0000_1407, OK, "set every soft reset");
    bus_cycles(2);
    check(rx_soft_reset && core_soft_reset && engine_soft_reset && stop_shift == 6'd20,
          $sformatf("control outputs %b%b%b stop_shift %0d after setting", rx_soft_reset, core_soft_reset,
                    engine_soft_reset, stop_shift));
    read_check(CONTROL, OK, 32'h0000_1407, "control read back");
    for (int b = 0; b < 3; b++) begin
      write_check(CONTROL, 32'h0000_1000 | (32'h1 << b), OK, $sformatf("soft reset bit %0d alone", b));
      bus_cycles(2);
      check({engine_soft_reset, core_soft_reset, rx_soft_reset} == 3'(1 << b) && stop_shift == 6'd16,
            $sformatf("soft reset bit %0d alone gave %b%b%b", b, engine_soft_reset, core_soft_reset,
                      rx_soft_reset));
    end
    write_check(CONTROL, 32'h0000_1000, OK, "clear soft resets");
    bus_cycles(2);
    check(!rx_soft_reset && !core_soft_reset && !engine_soft_reset, "soft resets still set after clearing");

    // clock stop interrupt, raised and cleared
    write_check(IRQ_ENABLE, 32'h2, OK, "enable clock stop interrupt");
    write_check(IRQ_STATUS, 32'hF, OK, "clear interrupts");
    check(irq_n, "irq_n low with only a cleared interrupt enabled");
    rx_alive = 0;
    bus_cycles(6);
    check(!irq_n, "irq_n high after the sender's clock stopped");
    host.read(IRQ_STATUS, status, value);
    check(status == OK && value[1], $sformatf("irq status %h status %h, expected bit 1", value, status));
    rx_alive = 1;
    write_check(IRQ_STATUS, 32'h2, OK, "clear clock stop");
    bus_cycles(2);
    check(irq_n, "irq_n low after clearing the clock stop");
    write_check(IRQ_ENABLE, 32'h0, OK, "disable interrupts");

    // core reset alone
    core_reset_alone();

    link_health();
    error_counts();
    cut_handshakes();

    // bus reset in mid-transaction, then a transaction in the first cycle after the release
    write_check(CONTROL, 32'h0000_1002, OK, "core soft reset before bus reset");
    fork
      host.read(ID, status, value);
      begin
        #(SCK_HALF + 8 * 2 * SCK_HALF);
        @(posedge bus_clk);
        bus_rst <= 1;
      end
    join
    check(status == 8'hFF && value == 32'hFFFF_FFFF,
          $sformatf("transaction cut by bus reset was driven, status %h value %h", status, value));
    bus_cycles(2);
    check(!qspi_io_oe && !core_soft_reset, "slave drives or core soft reset held during bus reset");
    @(posedge bus_clk);
    bus_rst <= 0;
    @(posedge bus_clk);
    read_check(CONTROL, OK, 32'h0000_1000, "control in the first transaction after bus reset");
    read_check(ID, OK, 32'h4144_5058, "identification after bus reset");

    $display("tb: %0d transactions", host.transfers);
    finish_bench();
  endtask

  initial run_plan();

  initial begin
    #(64'd20_000_000_000);
    fail_check("bench timeout");
    finish_bench();
  end

endmodule
