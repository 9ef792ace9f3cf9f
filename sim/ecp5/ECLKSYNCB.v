// verilator lint_off PROCASSINIT
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // stop takes effect only while the clock is low, so no runt pulse leaves
  reg stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
