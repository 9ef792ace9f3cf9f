module pair (
  input  logic a_clk,
  input  logic b_clk,
  input  logic a_rst,
  input  logic b_rst,
  output logic parity,
  output logic valid,
  output logic level
);

  logic [3:0] word, q;
  logic       marker, marker_b;

  always_ff @(posedge a_clk) begin
    word <= word + 1'b1;
    marker <= word[3];
  end

  adp_afifo #(.WIDTH(4), .DEPTH_LOG2(4)) fifo (
    .wr_clk(a_clk), .wr_rst(a_rst), .wr_valid(1'b1), .wr_ready(), .wr_data(word),
    .rd_clk(b_clk), .rd_rst(b_rst), .rd_valid(valid), .rd_ready(1'b1), .rd_data(q),
    .wr_flushing(), .rd_flushing()
  );

  adp_sync marker_sync (.clk(b_clk), .d(marker), .q(marker_b));

  always_ff @(posedge b_clk) begin
    level <= marker_b;
    parity <= ^q;
  end

endmodule
