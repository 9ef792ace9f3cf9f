module adp_reset_sync (
  input  logic clk,
  input  logic rst_in,
  input  logic request,
  output logic rst
);

  // rst_in asserts at once, request is a level of this clock and asserts on the second edge
  logic [1:0] stages;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stages <= 2'b11;
    else stages <= {stages[0], request};

  assign rst = stages[1];

endmodule
