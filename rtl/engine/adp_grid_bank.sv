module adp_grid_bank #(
  parameter int WORDS = 2048
) (
  input  logic                     clk,
  input  logic [3:0]               wr_enable,
  input  logic [$clog2(WORDS)-1:0] wr_addr,
  input  logic [143:0]             wr_data,
  input  logic [$clog2(WORDS)-1:0] rd_addr,
  output logic [143:0]             rd_data
);

  // one memory a column, so that a write can skip the other cells of the word
  // (wr_enable[c] covers wr_data[36c+35:36c])
  for (genvar c = 0; c < 4; c++) begin : column
    logic [35:0] memory [WORDS];

    always_ff @(posedge clk) begin
      if (wr_enable[c])
        memory[wr_addr] <= wr_data[36 * c +: 36];
      rd_data[36 * c +: 36] <= memory[rd_addr];
    end
  end

endmodule
