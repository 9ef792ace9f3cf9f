// verilator lint_off UNUSEDPARAM
// verilator lint_off PROCASSINIT
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  reg divided = 1'b0;
  reg align_seen = 1'b0;

  initial
    if (DIV != "2.0") begin
      $display("CLKDIVF: only DIV 2.0 is modelled");
      $finish;
    end

  // a rising alignwd holds the divided clock for one extra input cycle
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      divided <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (!(ALIGNWD && !align_seen)) divided <= ~divided;
    end

  assign CDIVX = divided;

endmodule
