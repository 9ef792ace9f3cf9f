module adp_sync_value #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] d,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] q
);

  // the source offers its value again after every acknowledge, so either side
  // can be reset alone and the destination catches up within one round trip
  logic             request, acknowledge, request_at_dst, acknowledge_at_src;
  logic [WIDTH-1:0] held;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      request <= 1'b0;
      held <= RESET_VALUE;
    end else if (acknowledge_at_src == request) begin
      request <= !request;
      held <= d;
    end

  adp_sync to_dst (.clk(dst_clk), .d(request), .q(request_at_dst));

  // held has been stable since request changed, two or more dst_clk edges ago
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      acknowledge <= 1'b0;
      q <= RESET_VALUE;
    end else if (request_at_dst != acknowledge) begin
      acknowledge <= request_at_dst;
      q <= held;
    end

  adp_sync to_src (.clk(src_clk), .d(acknowledge), .q(acknowledge_at_src));

endmodule
