module adp_bus_qspi #(
  parameter int DUMMY = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response,
  input  logic [3:0]  response_status,
  input  logic [31:0] response_data
);
  localparam logic [7:0] COMMAND_READ = 8'h0B;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [3:0] STATUS_MARK = 4'hA;
  localparam logic [3:0] STATUS_TIMEOUT = 4'd2;
  localparam logic [31:0] ERROR_VALUE = 32'hDEAD_DEAD;
  localparam int READ_START = 6 + DUMMY;
  localparam int WRITE_START = 14 + DUMMY;

  // pin synchronizers
  logic       sck;
  logic       cs_n;
  logic [3:0] io;
  logic       sck_last;
  logic       rise;
  logic       fall;

  adp_sync #(.WIDTH(6)) pins (
    .clk,
    .d({qspi_sck, qspi_cs_n, qspi_io_in}),
    .q({sck, cs_n, io})
  );

  assign rise = !cs_n && sck && !sck_last;
  assign fall = !cs_n && !sck && sck_last;

  // transaction state
  logic        armed;
  logic [4:0]  count;
  logic [27:0] shift_in;
  logic [7:0]  command;
  logic        is_read;
  logic        is_write;
  logic        waiting;
  logic        answered;
  logic [3:0]  answer_status;
  logic [31:0] answer_data;
  logic [35:0] shift_out;
  logic [4:0]  first_nibble;
  logic [4:0]  end_nibble;
  logic [7:0]  status_byte;

  assign is_read = (command == COMMAND_READ);
  assign is_write = (command == COMMAND_WRITE);
  assign first_nibble = is_read ? 5'(READ_START) : 5'(WRITE_START);
  assign end_nibble = first_nibble + (is_read ? 5'd10 : 5'd2);
  assign status_byte = {STATUS_MARK, answered ? answer_status : STATUS_TIMEOUT};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sck_last <= 1'b0;
      armed <= 1'b0;
      count <= '0;
      shift_in <= '0;
      command <= '0;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      waiting <= 1'b0;
      answered <= 1'b0;
      answer_status <= '0;
      answer_data <= '0;
      shift_out <= '0;
      qspi_io_out <= '0;
      qspi_io_oe <= 1'b0;
    end else begin
      sck_last <= sck;
      request <= 1'b0;

      if (response && waiting) begin
        waiting <= 1'b0;
        answered <= 1'b1;
        answer_status <= response_status;
        answer_data <= response_data;
      end

      // a transaction counts only if chip select was seen high before it,
      // so one already running when the reset ends is ignored
      if (cs_n || !armed) begin
        armed <= cs_n;
        count <= '0;
        command <= '0;
        waiting <= 1'b0;
        answered <= 1'b0;
        qspi_io_oe <= 1'b0;
      end else begin
        // host nibbles on rising edges
        if (rise) begin
          shift_in <= {shift_in[23:0], io};
          if (count != '1)
            count <= count + 1'b1;
          if (count == 5'd1)
            command <= {shift_in[3:0], io};
          if (count == 5'd5) begin
            request_address <= {shift_in[11:0], io};
            if (is_read) begin
              request <= 1'b1;
              request_write <= 1'b0;
              waiting <= 1'b1;
            end
          end
          if (count == 5'd13 && is_write) begin
            request_data <= {shift_in[27:0], io};
            request <= 1'b1;
            request_write <= 1'b1;
            waiting <= 1'b1;
          end
        end

        // status and read data on falling edges
        if (fall && (is_read || is_write)) begin
          if (count == first_nibble) begin
            qspi_io_oe <= 1'b1;
            qspi_io_out <= status_byte[7:4];
            shift_out <= {status_byte[3:0], answered ? answer_data : ERROR_VALUE};
          end else if (count > first_nibble && count < end_nibble) begin
            qspi_io_out <= shift_out[35:32];
            shift_out <= {shift_out[31:0], 4'h0};
          end else if (count >= end_nibble) begin
            qspi_io_oe <= 1'b0;
          end
        end
      end
    end
  end
endmodule
