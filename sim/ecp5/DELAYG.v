// verilator lint_off STMTDLY
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  output reg Z
);

  // the preset modes match the edge clock insertion delay, which the clock models do not have
  localparam real TAP = 25.0;
  localparam real DELAY = DEL_MODE == "USER_DEFINED" ? DEL_VALUE * TAP : 0.0;

  initial Z = 1'b0;

  always @(A) Z <= #(DELAY) A;

endmodule
