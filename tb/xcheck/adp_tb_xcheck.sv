`timescale 1ps/1ps

module adp_tb_xcheck #(
  parameter int NH = 8,
  parameter int BINS = 48
);
  localparam int REF_HALF = 16_276;
  localparam real BIT_TIME = 32552.0 / 16.0;
  localparam int FRAME_WORDS = NH * 8 * BINS / 2 + 3;
  localparam logic [63:0] IDLE = 64'h3C5A_3C5A_3C5A_3C5A;

  localparam logic [15:0] CONTROL = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE = 16'h0014;
  localparam logic [31:0] STOP_SHIFT = 32'd16 << 8;
  localparam logic [7:0] OK = 8'hA0;

  // board
  logic ref_clk = 0;
  logic rst_n = 0;
  wire irq_n;
  logic rx_clk_p = 0;
  logic [3:0] rx_lane_p = '0;
  wire tx_clk_p;
  wire [3:0] tx_lane_p;
  wire qspi_sck, qspi_cs_n;
  wire [3:0] qspi_io;

  always #(REF_HALF) ref_clk = ~ref_clk;

  adp_top #(.NH(NH), .BINS(BINS)) dut (
    .ref_clk, .rst_n, .irq_n, .rx_clk_p, .rx_lane_p, .tx_clk_p, .tx_lane_p, .qspi_sck, .qspi_cs_n, .qspi_io
  );

  adp_tb_host host (.qspi_sck, .qspi_cs_n, .qspi_io);

  // sender, idle words with one report frame on request
  logic [63:0] report [FRAME_WORDS];
  bit send_report = 0;
  int failures = 0;

  initial begin : sender
    string path;
    real edge_time;
    logic [63:0] word;
    int index;

    if (!$value$plusargs("report=%s", path)) begin
      $display("ERROR no +report= file");
      $finish;
    end
    $readmemh(path, report);
    if ((^report[FRAME_WORDS - 1]) === 1'bx) begin
      $display("ERROR %s holds fewer than %0d words", path, FRAME_WORDS);
      $finish;
    end

    edge_time = 0.0;
    index = -1;
    forever begin
      if (index < 0 && send_report) begin
        send_report = 0;
        index = 0;
      end
      word = index >= 0 ? report[index] : IDLE;
      for (int j = 0; j < 16; j++) begin
        for (int lane = 0; lane < 4; lane++) rx_lane_p[lane] = word[16 * lane + 15 - j];
        edge_time += BIT_TIME / 2.0;
        #(longint'(edge_time) - $time);
        rx_clk_p = ~rx_clk_p;
        edge_time += BIT_TIME / 2.0;
        #(longint'(edge_time) - $time);
      end
      if (index >= 0) index = index == FRAME_WORDS - 1 ? -1 : index + 1;
    end
  end

  // host access
  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [7:0] status;
    host.write(address, data, status);
    if (status !== OK) begin
      $display("ERROR write %h: status %h", address, status);
      failures++;
    end
  endtask

  // polls STATUS until the masked bits read as wanted
  task automatic wait_status(logic [31:0] mask, logic [31:0] wanted, string what);
    logic [7:0] status;
    logic [31:0] value;
    realtime start = $realtime;
    do
      host.read(STATUS, status, value);
    while ((status !== OK || (value & mask) !== wanted) && $realtime - start < 200.0e6);
    if ((value & mask) !== wanted) begin
      $display("ERROR %s: STATUS %h after %0.1f us", what, value, ($realtime - start) / 1.0e6);
      failures++;
    end
  endtask

  task automatic settle_and_check(string label);
    #(2.0e6);
    $display("tb: snapshot %s at %0.2f us", label, $realtime / 1.0e6);
    $adp_snapshot(label, dut);
  endtask

  // a domain reset from the control register, checked while held and after release
  task automatic soft_reset(logic [31:0] bits, string name);
    write_register(CONTROL, STOP_SHIFT | bits);
    settle_and_check({name, "_held"});
    write_register(CONTROL, STOP_SHIFT);
  endtask

  // the control outputs stay known from the first check on
  // $isunknown of a concatenation is wrong in icarus 13, so the reduction is tested instead
  bit watching = 0;

  always @(irq_n, dut.qspi_io_oe, dut.qspi_io_out, tx_clk_p, tx_lane_p)
    if (watching && (^{irq_n, dut.qspi_io_oe, dut.qspi_io_out, tx_clk_p, tx_lane_p}) === 1'bx) begin
      $display("ERROR control output unknown at %0.3f us: irq_n %b qspi_io_oe %b qspi_io_out %b tx %b %b",
               $realtime / 1.0e6, irq_n, dut.qspi_io_oe, dut.qspi_io_out, tx_clk_p, tx_lane_p);
      failures++;
    end

  task automatic wait_engine(string what);
    realtime start = $realtime;
    while (dut.engine_busy == '0 && $realtime - start < 400.0e6)
      #(0.1e6);
    if (dut.engine_busy == '0) begin
      $display("ERROR %s: no engine started", what);
      failures++;
    end
  endtask

  initial begin : run
    // the reset synchronizers start in reset, as their preset does on the device. icarus
    // misses the edge of their reset input at time 0, and the first clock edge would
    // otherwise meet every domain reset at X.
    #1;
    force dut.clocks.board_core_reset_sync.stages = 2'b11;
    force dut.clocks.core_reset_sync.stages = 2'b11;
    force dut.clocks.engine_reset_sync.stages = 2'b11;
    force dut.clocks.bus_reset_sync.stages = 2'b11;
    #1;
    release dut.clocks.board_core_reset_sync.stages;
    release dut.clocks.core_reset_sync.stages;
    release dut.clocks.engine_reset_sync.stages;
    release dut.clocks.bus_reset_sync.stages;

    // a register left out of its reset branch is X while the reset is held, even where a
    // default branch would give it a value at the first clock after the release
    #(1.9e6);
    $display("tb: snapshot board_held at %0.2f us", $realtime / 1.0e6);
    $adp_snapshot("board_held", dut);
    #(0.1e6);
    rst_n = 1;

    // board reset
    wait_status(32'h3F, 32'h38, "start-up");
    write_register(IRQ_ENABLE, 32'hF);
    settle_and_check("board_reset");
    watching = 1;

    // engine, ingress and core resets, each with a report in flight
    send_report = 1;
    wait_engine("report before the engine reset");
    soft_reset(32'h4, "engine");
    wait_status(32'h1F, 32'h18, "engine reset release");
    settle_and_check("engine_reset");

    send_report = 1;
    #(10.0e6);
    soft_reset(32'h1, "ingress");
    wait_status(32'h1F, 32'h18, "ingress reset release");
    settle_and_check("ingress_reset");

    send_report = 1;
    #(30.0e6);
    soft_reset(32'h2, "core");
    wait_status(32'h1F, 32'h18, "core reset release");
    settle_and_check("core_reset");

    // the bus reset has no register, so its synchronizer is held in reset and let go.
    // its input is not forced, because icarus joins it with the board reset net
    force dut.clocks.bus_reset_sync.stages = 2'b11;
    settle_and_check("bus_held");
    release dut.clocks.bus_reset_sync.stages;
    wait_status(32'h1F, 32'h18, "bus reset release");
    settle_and_check("bus_reset");

    // one result for each of the three reports, which the bus reset leaves alone
    $display("tb: %0d results sent", dut.results_sent);
    if (dut.results_sent !== 32'd3) begin
      $display("ERROR %0d results sent, 3 expected", dut.results_sent);
      failures++;
    end
    $display("tb: %0d failures", failures);
    if (failures == 0)
      $display("tb: run complete");
    $finish;
  end

endmodule
