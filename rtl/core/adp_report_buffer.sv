module adp_report_buffer #(
  parameter int WORDS = 1536
) (
  input  logic        clk,

  input  logic        write,
  input  logic        write_buffer,
  input  logic [10:0] write_address,
  input  logic [63:0] write_data,

  input  logic        read,
  input  logic        read_buffer,
  input  logic [10:0] read_address,
  output logic [63:0] read_data
);

  // halves are packed back to back so that the depth is two reports and not two powers of two
  localparam int DEPTH = 2 * WORDS;
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [63:0]             memory [DEPTH];
  logic [63:0]             read_word;
  logic [ADDRESS_BITS-1:0] write_index, read_index;

  assign write_index = ADDRESS_BITS'({1'b0, write_address} + (write_buffer ? 12'(WORDS) : 12'd0));
  assign read_index = ADDRESS_BITS'({1'b0, read_address} + (read_buffer ? 12'(WORDS) : 12'd0));

  always_ff @(posedge clk) begin
    if (write) memory[write_index] <= write_data;
    if (read) read_word <= memory[read_index];
    read_data <= read_word;
  end

endmodule
