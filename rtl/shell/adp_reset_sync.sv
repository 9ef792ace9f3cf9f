module adp_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  logic [1:0] stages;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stages <= 2'b11;
    else stages <= {stages[0], 1'b0};

  assign rst = stages[1];

endmodule
