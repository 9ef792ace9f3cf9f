// verilator lint_off UNUSEDPARAM
// verilator lint_off PROCASSINIT
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  // samples on both edges, q0 is the oldest bit of the word
  reg [3:0] history = 4'd0;
  reg [3:0] word = 4'd0;
  reg       align_seen = 1'b0;
  reg       slip = 1'b0;

  initial {Q3, Q2, Q1, Q0} = 4'd0;

  always @(ECLK) history <= {history[2:0], D};

  // sclk is still low on the edge where it rises, which closes a word, and the
  // word moves to the outputs half a sclk cycle later
  always @(posedge ECLK or posedge RST)
    if (RST) begin
      word <= 4'd0;
      align_seen <= 1'b0;
      slip <= 1'b0;
      {Q3, Q2, Q1, Q0} <= 4'd0;
    end else begin
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen) slip <= ~slip;
      if (!SCLK) word <= slip ? history : {history[2:0], D};
      else {Q3, Q2, Q1, Q0} <= {word[0], word[1], word[2], word[3]};
    end

endmodule
