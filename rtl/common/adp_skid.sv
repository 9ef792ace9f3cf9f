module adp_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // both ready and valid leave from registers, so no handshake path runs
  // through the stage from one unit into the other
  logic [WIDTH-1:0] spare;
  logic             spare_valid;
  logic             local_reset;

  adp_reset_copy reset_copy (.clk, .rst_in(rst), .rst(local_reset));

  assign in_ready = !spare_valid;

  always_ff @(posedge clk or posedge local_reset)
    if (local_reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_ready || !out_valid) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (out_ready || !out_valid) out_data <= spare_valid ? spare : in_data;
    if (!(out_ready || !out_valid) && in_valid && !spare_valid) spare <= in_data;
  end

endmodule
