module adp_tb_host #(
  // in ps, 7.5 MHz is just under the port's limit of 7.68 MHz
  parameter int SCK_HALF = 66_667
) (
  output logic       qspi_sck,
  output logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io
);

  localparam int CS_HIGH = 120_000;

  logic       host_oe = 0;
  logic [3:0] host_io = '0;
  bit         busy = 0;
  int         cycle = -1;
  int         transfers = 0;

  assign qspi_io = host_oe ? host_io : 4'bz;

  // weak pull-ups show undriven lines as ones
  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);

  initial begin
    qspi_sck = 0;
    qspi_cs_n = 1;
  end

  // one process drives every transaction, so a call site holds only the request
  // and the bench does not inline the pin sequence at each of its many accesses
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [7:0]  response_status;
  logic [31:0] response_value;
  int          requested = 0;
  int          served = 0;

  // one 20-cycle transaction in mode 0, data changes after each falling edge
  initial forever begin
    logic [3:0] nibbles[20];
    logic [3:0] seen[20];
    logic [7:0] command;
    int host_cycles;

    wait (requested != served);
    command = request_write ? 8'h02 : 8'h0B;
    host_cycles = request_write ? 14 : 6;
    nibbles[0] = command[7:4];
    nibbles[1] = command[3:0];
    for (int i = 0; i < 4; i++) nibbles[2 + i] = request_address[15 - 4 * i -: 4];
    for (int i = 0; i < 8; i++) nibbles[6 + i] = request_write ? request_data[31 - 4 * i -: 4] : 4'h0;
    for (int i = 14; i < 20; i++) nibbles[i] = 4'h0;

    qspi_cs_n = 0;
    host_oe = 1;
    host_io = nibbles[0];
    #(SCK_HALF);
    for (int c = 0; c < 20; c++) begin
      cycle = c;
      qspi_sck = 1;
      seen[c] = qspi_io;
      #(SCK_HALF);
      qspi_sck = 0;
      if (c + 1 < host_cycles) host_io = nibbles[c + 1];
      else host_oe = 0;
      #(SCK_HALF);
    end
    qspi_cs_n = 1;
    cycle = -1;
    #(CS_HIGH);
    transfers++;

    if (request_write) begin
      response_status = {seen[18], seen[19]};
      response_value = '0;
    end else begin
      response_status = {seen[10], seen[11]};
      response_value = {seen[12], seen[13], seen[14], seen[15], seen[16], seen[17], seen[18], seen[19]};
    end
    served++;
  end

  task automatic transfer(bit write, logic [15:0] address, logic [31:0] data, output logic [7:0] status,
                          output logic [31:0] value);
    wait (!busy);
    busy = 1;
    request_write = write;
    request_address = address;
    request_data = data;
    requested++;
    wait (served == requested);
    status = response_status;
    value = response_value;
    busy = 0;
  endtask

  task automatic read(logic [15:0] address, output logic [7:0] status, output logic [31:0] value);
    transfer(0, address, '0, status, value);
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data, output logic [7:0] status);
    logic [31:0] unused;
    transfer(1, address, data, status, unused);
  endtask

endmodule
