// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off PROCASSINIT
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output reg Q
);

  // d0 leaves first, on the edge clock rising edge where sclk rises
  reg [3:0] word = 4'd0;

  initial Q = 1'b0;

  always @(ECLK or posedge RST)
    if (RST) begin
      word <= 4'd0;
      Q <= 1'b0;
    end else if (ECLK) begin
      if (!SCLK) begin
        word <= {D3, D2, D1, D0};
        Q <= D0;
      end else begin
        Q <= word[2];
      end
    end else begin
      Q <= SCLK ? word[1] : word[3];
    end

endmodule
