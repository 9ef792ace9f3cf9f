module adp_reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  // every unit registers its domain reset once and drives its own reset pins from this flop, so no
  // reset net crosses the device into logic and all units leave reset in the same cycle. keep stops
  // synthesis from merging the copies of all units back into one flop.
  (* keep *)
  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) rst <= 1'b1;
    else rst <= 1'b0;

  // the device powers up with the copy set, but a simulation starts it clear, so that the first
  // edge of rst_in also reaches the flops behind the copy at once
`ifndef SYNTHESIS
  initial rst = 1'b0;
`endif

endmodule
