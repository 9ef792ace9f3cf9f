// bench model of adp_sync: a bit that changed since the last edge may resolve one edge late,
// as a metastable first flop can, so the output follows the input after two or three edges
module adp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta, stable, sampled;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] == sampled[i] || $urandom_range(1, 0) == 0) meta[i] <= d[i];
    sampled <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
