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

  // each half starts on a power of two, so no adder sits in front of the address pins
  localparam int HALF_BITS = $clog2(WORDS);
  localparam int DEPTH = 2 << HALF_BITS;

  // one block ram for each slice of the word, because the ram output takes 4.3 ns and leaves no
  // time for a multiplexer in front of read_word at 163 MHz
  localparam int SLICE = 16384 / DEPTH;

  logic [HALF_BITS:0] write_index, read_index;
  logic               write_pending;
  logic [63:0]        write_word, read_word;

  // the write lands a cycle late, long before the report is offered for reading
  always_ff @(posedge clk) begin
    write_pending <= write;
    write_index <= {write_buffer, write_address[HALF_BITS-1:0]};
    write_word <= write_data;
  end

  assign read_index = {read_buffer, read_address[HALF_BITS-1:0]};

  for (genvar i = 0; i < 64 / SLICE; i++) begin : gen_slice
    logic [SLICE-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (write_pending) memory[write_index] <= write_word[SLICE * i +: SLICE];
      if (read) read_word[SLICE * i +: SLICE] <= memory[read_index];
    end
  end

  always_ff @(posedge clk) read_data <= read_word;

  // the 32-element image leaves the top address bit unused
  logic unused;
  assign unused = &{1'b0, write_address, read_address};

endmodule
