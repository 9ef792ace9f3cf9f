module adp_bus_snapshot #(
  parameter int COUNTERS = 12,
  parameter int FIRST_ERROR = 2,
  parameter int LAST_ERROR = 10,
  parameter int REALIGN_WORD = 19
) (
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     board_core_rst,
  input  logic [32*COUNTERS-1:0]   core_counters,
  input  logic                     request,
  output logic                     acknowledge,
  output logic [32*COUNTERS-1:0]   snapshot,
  output logic                     errors_changed,
  output logic                     realign_changed
);
  logic request_core;
  logic running;
  logic capture;
  logic captured;
  logic board_valid;
  logic [LAST_ERROR:FIRST_ERROR] error_changed;
  logic realign_word_changed;
  logic [32*COUNTERS-1:0] counter_values;

  // the counters come from across the device, so they are registered beside the snapshot
  // before the compare, and a snapshot holds the values of the edge before the capture
  always_ff @(posedge core_clk)
    counter_values <= core_counters;

  adp_sync request_sync (.clk(core_clk), .d(request), .q(request_core));

  // no capture in reset, because the reset drops the acknowledge while bus_clk may still be
  // copying a word under it
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) running <= 1'b0;
    else running <= 1'b1;

  assign capture = running && request_core && !acknowledge && !captured;

  // the compares are registered on every edge, so on the capture edge they take the counts that
  // the snapshot takes against the previous snapshot, and the events and the acknowledge follow
  // one edge later; captured has no reset, so a core reset between the two edges loses no event
  always_ff @(posedge core_clk)
    captured <= capture;

  // an error counter that returns to zero was reset, not incremented
  always_ff @(posedge core_clk) begin
    for (int i = FIRST_ERROR; i <= LAST_ERROR; i++)
      error_changed[i] <= counter_values[32*i +: 32] != snapshot[32*i +: 32] && counter_values[32*i +: 32] != '0;
    realign_word_changed <= counter_values[32*REALIGN_WORD+24 +: 8] != snapshot[32*REALIGN_WORD+24 +: 8];
  end

  // four-phase handshake
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
    end else begin
      if (captured) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // every counter is cleared by the board reset only, so the error counters and the realignment
  // count in bits 31:24 of its word are compared across core resets, and a change during a core
  // reset raises its event with the first snapshot after it
  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) board_valid <= 1'b0;
    else if (captured) board_valid <= 1'b1;

  // the snapshot has no reset, so a core reset cannot disturb a word that
  // bus_clk is copying; it is read only while acknowledge is high
  always_ff @(posedge core_clk)
    if (capture) snapshot <= counter_values;

  // an event stays set until its handshake ends, because a core reset that cuts the handshake
  // drops the acknowledge before bus_clk may have seen it; the next snapshot then raises it.
  // The board reset is taken synchronously here, because Yosys drops the names of these two
  // registers when they have an asynchronous reset, and the crossing table finds them by name.
  always_ff @(posedge core_clk)
    if (board_core_rst) begin
      errors_changed <= 1'b0;
      realign_changed <= 1'b0;
    end else if (captured) begin
      errors_changed <= errors_changed || board_valid && |error_changed;
      realign_changed <= realign_changed || board_valid && realign_word_changed;
    end else if (acknowledge && !request_core) begin
      errors_changed <= 1'b0;
      realign_changed <= 1'b0;
    end
endmodule
