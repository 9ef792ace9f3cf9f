// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNDRIVEN
// verilator lint_off STMTDLY
// verilator lint_off REALCVT
// verilator lint_off WIDTHEXPAND
// verilator lint_off BLKSEQ
// verilator lint_off PROCASSINIT
// verilator lint_off SYNCASYNCNET
// verilator lint_off ZERODLY
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // the loop divides the vco by the divider of the output fed back
  localparam integer FEEDBACK_OUTPUT_DIV =
    FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV :
    FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
    FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;

  localparam integer LOCK_CYCLES = 16;

  real    last_edge = 0.0;
  real    ref_period = 0.0;
  real    vco_period = 0.0;
  real    start_time = 0.0;
  integer stable_cycles = 0;
  reg     running = 1'b0;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
  end

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  // reference period and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable_cycles = 0;
      running = 1'b0;
      LOCK = 1'b0;
    end else begin
      if (last_edge > 0.0) begin
        if (ref_period > 0.0 && ($realtime - last_edge) > 0.999 * ref_period &&
            ($realtime - last_edge) < 1.001 * ref_period) begin
          if (stable_cycles < LOCK_CYCLES) stable_cycles = stable_cycles + 1;
        end else begin
          stable_cycles = 0;
        end
        ref_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (!running && stable_cycles >= 2) begin
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_OUTPUT_DIV);
        start_time = $realtime;
        running = 1'b1;
      end
      if (stable_cycles >= LOCK_CYCLES) LOCK = 1'b1;
    end
  end

  // outputs are edge aligned to each other, static phase settings are not modelled
  task automatic run_output(input integer divider, input integer select);
    real    half;
    integer count;
    begin
      half = vco_period * divider / 2.0;
      count = 0;
      while (running) begin
        count = count + 1;
        #(start_time + count * half - $realtime);
        if (running) begin
          case (select)
            0: CLKOP = ~CLKOP;
            1: CLKOS = ~CLKOS;
            2: CLKOS2 = ~CLKOS2;
            default: CLKOS3 = ~CLKOS3;
          endcase
        end
      end
      case (select)
        0: CLKOP = 1'b0;
        1: CLKOS = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
    end
  endtask

  always @(posedge running) if (CLKOP_ENABLE == "ENABLED") run_output(CLKOP_DIV, 0);
  always @(posedge running) if (CLKOS_ENABLE == "ENABLED") run_output(CLKOS_DIV, 1);
  always @(posedge running) if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, 2);
  always @(posedge running) if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, 3);

endmodule
