module adp_clocks (
  input  logic ref_clk,
  input  logic rst_n,
  input  logic rx_soft_reset,
  input  logic core_soft_reset,
  input  logic engine_soft_reset,
  output logic tx_eclk,
  output logic core_clk,
  output logic engine_clk,
  output logic bus_clk,
  output logic pll_lock,
  output logic board_core_rst,
  output logic core_rst,
  output logic engine_rst,
  output logic bus_rst,
  output logic rx_reset_request
);

  // pll, vco 737.28 MHz from 30.72 MHz with clkop in the loop
  logic pll_clkop;

  (* FREQUENCY_PIN_CLKI = "30.72" *)
  (* FREQUENCY_PIN_CLKOP = "245.76" *)
  (* FREQUENCY_PIN_CLKOS = "92.16" *)
  (* FREQUENCY_PIN_CLKOS2 = "61.44" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(8),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(3),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(8),
    .CLKOS_CPHASE(1),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(12),
    .CLKOS2_CPHASE(1),
    .CLKOS2_FPHASE(0)
  ) pll (
    .CLKI(ref_clk),
    .CLKFB(pll_clkop),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(pll_clkop),
    .CLKOS(engine_clk),
    .CLKOS2(bus_clk),
    .CLKOS3(),
    .LOCK(pll_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // transmit edge clock and its divided core clock
  logic eclk_stop, divider_reset;

  ECLKSYNCB tx_eclk_sync (
    .ECLKI(pll_clkop),
    .STOP(eclk_stop),
    .ECLKO(tx_eclk)
  );

  CLKDIVF #(.DIV("2.0")) core_divider (
    .CLKI(tx_eclk),
    .RST(divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX(core_clk)
  );

  // gearing start after lock
  // the divider is reset with the edge clock stopped, so every gearing cell of the bank
  // starts its word on the same edge clock edge
  logic       lock_at_ref;
  logic [3:0] start_count;
  logic       gearing_ready;

  adp_sync lock_sync (.clk(ref_clk), .d(pll_lock), .q(lock_at_ref));

  always_ff @(posedge ref_clk)
    if (!lock_at_ref) begin
      start_count <= '0;
      gearing_ready <= 1'b0;
    end else if (start_count != 4'd15) begin
      start_count <= start_count + 1'b1;
    end else begin
      gearing_ready <= 1'b1;
    end

  always_ff @(posedge ref_clk) begin
    eclk_stop <= lock_at_ref && start_count >= 4'd4 && start_count < 4'd12;
    divider_reset <= !lock_at_ref || start_count < 4'd8;
  end

  // domain resets
  logic board_reset, ready_reset;

  assign board_reset = !rst_n || !pll_lock;
  assign ready_reset = board_reset || !gearing_ready;

  adp_reset_sync board_core_reset_sync (.clk(core_clk), .rst_in(ready_reset), .request(1'b0), .rst(board_core_rst));
  adp_reset_sync bus_reset_sync (.clk(bus_clk), .rst_in(board_reset), .request(1'b0), .rst(bus_rst));

  // the soft resets enter their domain clocks through a synchronizer and assert on an edge, because the
  // ingress sequence and the order unit read core_rst as data, and a rise between two edges could split
  // the registers that read it
  logic core_reset_request, engine_reset_request;

  adp_sync core_request_sync (.clk(core_clk), .d(core_soft_reset), .q(core_reset_request));
  adp_sync engine_request_sync (.clk(engine_clk), .d(engine_soft_reset), .q(engine_reset_request));

  adp_reset_sync core_reset_sync (.clk(core_clk), .rst_in(ready_reset), .request(core_reset_request), .rst(core_rst));
  adp_reset_sync engine_reset_sync (
    .clk(engine_clk), .rst_in(board_reset), .request(engine_reset_request), .rst(engine_rst)
  );

  adp_sync rx_request_sync (.clk(core_clk), .d(rx_soft_reset), .q(rx_reset_request));

endmodule
