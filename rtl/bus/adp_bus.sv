module adp_bus (
  input  logic         bus_clk,
  input  logic         bus_rst,
  input  logic         qspi_sck,
  input  logic         qspi_cs_n,
  input  logic [3:0]   qspi_io_in,
  output logic [3:0]   qspi_io_out,
  output logic         qspi_io_oe,
  output logic         irq_n,
  output logic         rx_soft_reset,
  output logic         core_soft_reset,
  output logic         engine_soft_reset,
  output logic [5:0]   stop_shift,
  output logic         link_clear,
  input  logic         core_in_reset,
  input  logic         engine_in_reset,
  input  logic         rx_in_reset,
  input  logic         rx_alive,
  input  logic         rx_aligned,
  input  logic         pll_lock,
  input  logic [7:0]   image_nh,
  input  logic [7:0]   image_bins,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         board_core_rst,
  input  logic [639:0] core_counters
);
  localparam logic [31:0] IDENTIFICATION = 32'h4144_5058;
  localparam logic [7:0] VERSION = 8'd2;
  localparam logic [31:0] ERROR_VALUE = 32'hDEAD_DEAD;
  localparam int TIMEOUT = 24;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_DOMAIN = 4'd1;
  localparam logic [3:0] STATUS_TIMEOUT = 4'd2;
  localparam logic [3:0] STATUS_ADDRESS = 4'd3;
  localparam logic [3:0] STATUS_READ_ONLY = 4'd4;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS = 16'h000C;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0040;
  localparam logic [15:0] ADDRESS_LINK_CLEAR = 16'h0018;
  localparam int COUNTERS = 20;

  // domain state in bus_clk
  logic core_in_reset_bus;
  logic engine_in_reset_bus;
  logic rx_in_reset_bus;
  logic rx_alive_bus;
  logic rx_aligned_bus;
  logic pll_lock_bus;
  logic core_ready;

  adp_sync #(.WIDTH(6)) status_sync (
    .clk(bus_clk),
    .d({core_in_reset, engine_in_reset, rx_in_reset, rx_alive, rx_aligned, pll_lock}),
    .q({core_in_reset_bus, engine_in_reset_bus, rx_in_reset_bus, rx_alive_bus, rx_aligned_bus, pll_lock_bus})
  );

  assign core_ready = !core_in_reset_bus && pll_lock_bus;

  // host port
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  // reserved bits of a written word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        response;
  logic [3:0]  response_status;
  logic [31:0] response_data;

  adp_bus_qspi host (
    .clk(bus_clk),
    .rst(bus_rst),
    .qspi_sck,
    .qspi_cs_n,
    .qspi_io_in,
    .qspi_io_out,
    .qspi_io_oe,
    .request,
    .request_write,
    .request_address,
    .request_data,
    .response,
    .response_status,
    .response_data
  );

  // counter snapshots
  logic         snapshot_request;
  logic         snapshot_acknowledge;
  logic         acknowledge_bus;
  logic [639:0] snapshot;
  logic         errors_changed;
  logic         realign_changed;

  adp_bus_snapshot #(.COUNTERS(COUNTERS)) counters (
    .core_clk,
    .core_rst,
    .board_core_rst,
    .core_counters,
    .request(snapshot_request),
    .acknowledge(snapshot_acknowledge),
    .snapshot,
    .errors_changed,
    .realign_changed
  );

  adp_sync acknowledge_sync (.clk(bus_clk), .d(snapshot_acknowledge), .q(acknowledge_bus));

  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_WAIT,
    SNAP_RELEASE
  } snap_state_t;

  snap_state_t snap_state;
  logic        snap_done;
  logic        snap_fresh;
  logic        read_pending;
  logic [4:0]  read_index;
  logic [4:0]  read_timer;

  // snapshots run back to back so that new error counts raise the interrupt;
  // a host read takes the first snapshot requested after the read arrived
  always_ff @(posedge bus_clk or posedge bus_rst) begin
    if (bus_rst) begin
      snap_state <= SNAP_IDLE;
      snapshot_request <= 1'b0;
      snap_done <= 1'b0;
      snap_fresh <= 1'b0;
    end else begin
      snap_done <= 1'b0;
      if (request)
        snap_fresh <= 1'b0;
      case (snap_state)
        SNAP_IDLE:
          if (core_ready && !acknowledge_bus) begin
            snapshot_request <= 1'b1;
            snap_fresh <= read_pending;
            snap_state <= SNAP_WAIT;
          end
        SNAP_WAIT:
          if (!core_ready) begin
            snapshot_request <= 1'b0;
            snap_state <= SNAP_RELEASE;
          end else if (acknowledge_bus) begin
            snapshot_request <= 1'b0;
            snap_done <= 1'b1;
            snap_state <= SNAP_RELEASE;
          end
        default:
          if (!acknowledge_bus)
            snap_state <= SNAP_IDLE;
      endcase
    end
  end

  // registers
  logic [2:0]  soft_reset;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic        rx_alive_last;
  logic        rx_aligned_last;
  logic [31:0] register_value;
  logic        register_known;
  logic        register_writable;
  logic        counter_address;

  assign rx_soft_reset = soft_reset[0];
  assign core_soft_reset = soft_reset[1];
  assign engine_soft_reset = soft_reset[2];

  assign counter_address = request_address >= ADDRESS_COUNTERS
                           && request_address < ADDRESS_COUNTERS + 16'(4 * COUNTERS)
                           && request_address[1:0] == 2'd0;

  always_comb begin
    register_value = '0;
    register_known = 1'b1;
    register_writable = 1'b0;
    case (request_address)
      ADDRESS_ID: register_value = IDENTIFICATION;
      ADDRESS_CONFIG: register_value = {VERSION, 6'd0, image_bins == 8'd52, image_nh == 8'd8, image_bins, image_nh};
      ADDRESS_CONTROL: begin
        register_value = {18'd0, stop_shift, 5'd0, soft_reset};
        register_writable = 1'b1;
      end
      ADDRESS_STATUS:
        register_value = {26'd0, pll_lock_bus, rx_aligned_bus, rx_alive_bus, engine_in_reset_bus,
                          core_in_reset_bus, rx_in_reset_bus};
      ADDRESS_IRQ_STATUS: begin
        register_value = {27'd0, irq_status};
        register_writable = 1'b1;
      end
      ADDRESS_IRQ_ENABLE: begin
        register_value = {27'd0, irq_enable};
        register_writable = 1'b1;
      end
      ADDRESS_LINK_CLEAR: register_writable = 1'b1;
      default: register_known = 1'b0;
    endcase
  end

  // interrupt sources
  assign irq_set = {snap_done && realign_changed,
                    rx_aligned_last && !rx_aligned_bus,
                    !rx_aligned_last && rx_aligned_bus,
                    rx_alive_last && !rx_alive_bus,
                    snap_done && errors_changed};
  assign irq_clear = (request && request_write && request_address == ADDRESS_IRQ_STATUS)
                     ? request_data[4:0] : 5'd0;

  always_ff @(posedge bus_clk or posedge bus_rst) begin
    if (bus_rst) begin
      rx_alive_last <= 1'b0;
      rx_aligned_last <= 1'b0;
      irq_status <= '0;
      irq_n <= 1'b1;
    end else begin
      rx_alive_last <= rx_alive_bus;
      rx_aligned_last <= rx_aligned_bus;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_n <= !(|(irq_status & irq_enable));
    end
  end

  // access handling, a new request abandons any read still waiting
  always_ff @(posedge bus_clk or posedge bus_rst) begin
    if (bus_rst) begin
      soft_reset <= '0;
      stop_shift <= 6'd16;
      link_clear <= 1'b0;
      irq_enable <= '0;
      read_pending <= 1'b0;
      read_index <= '0;
      read_timer <= '0;
      response <= 1'b0;
      response_status <= STATUS_OK;
      response_data <= '0;
    end else begin
      response <= 1'b0;

      if (request) begin
        read_pending <= 1'b0;
        response <= 1'b1;
        response_status <= STATUS_OK;
        response_data <= register_value;
        if (counter_address) begin
          response_data <= ERROR_VALUE;
          if (request_write) begin
            response_status <= STATUS_READ_ONLY;
          end else if (!core_ready) begin
            response_status <= STATUS_DOMAIN;
          end else begin
            response <= 1'b0;
            read_pending <= 1'b1;
            read_index <= 5'((request_address - ADDRESS_COUNTERS) >> 2);
            read_timer <= '0;
          end
        end else if (!register_known) begin
          response_status <= STATUS_ADDRESS;
          response_data <= ERROR_VALUE;
        end else if (request_write) begin
          if (!register_writable) begin
            response_status <= STATUS_READ_ONLY;
          end else if (request_address == ADDRESS_CONTROL) begin
            soft_reset <= request_data[2:0];
            stop_shift <= request_data[13:8];
          end else if (request_address == ADDRESS_IRQ_ENABLE) begin
            irq_enable <= request_data[4:0];
          end else if (request_address == ADDRESS_LINK_CLEAR) begin
            if (request_data[0]) link_clear <= !link_clear;
          end
        end
      end else if (read_pending) begin
        read_timer <= read_timer + 1'b1;
        if (!core_ready) begin
          read_pending <= 1'b0;
          response <= 1'b1;
          response_status <= STATUS_DOMAIN;
          response_data <= ERROR_VALUE;
        end else if (snap_done && snap_fresh) begin
          read_pending <= 1'b0;
          response <= 1'b1;
          response_status <= STATUS_OK;
          response_data <= snapshot[32*read_index +: 32];
        end else if (read_timer == 5'(TIMEOUT - 1)) begin
          read_pending <= 1'b0;
          response <= 1'b1;
          response_status <= STATUS_TIMEOUT;
          response_data <= ERROR_VALUE;
        end
      end
    end
  end
endmodule
