module adp_transforms #(
  parameter int NH = 8,
  parameter int BINS = 48
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         rep_valid,
  output logic         rep_ready,
  input  logic         rep_buffer,
  input  logic [3:0]   rep_slot,

  output logic         rb_read,
  output logic         rb_buffer,
  output logic [10:0]  rb_addr,
  input  logic [63:0]  rb_data,
  output logic         rb_release,
  output logic         rb_release_buffer,

  output logic         g_valid,
  input  logic         g_ready,
  output logic         g_first,
  output logic         g_last,
  output logic [10:0]  g_addr,
  output logic [3:0]   g_col,
  output logic [143:0] g_data,
  output logic [3:0]   g_slot,
  output logic [4:0]   g_exponent,

  // the port name is fixed by the interface
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic [1:0]   busy,
  output logic         grid_started,
  output logic [3:0]   grid_started_slot
);
  localparam int EW = $clog2(8 * NH);

  logic          ct_free, ct_write, ct_done;
  logic [EW-1:0] ct_write_element;
  logic [4:0]    ct_write_delay;
  logic [47:0]   ct_write_data;
  logic [3:0]    ct_done_slot;

  logic          ct_ready, ct_read, ct_read_valid, ct_release, ct_holding;
  logic [3:0]    ct_ready_slot;
  logic [4:0]    ct_ready_exponent;
  logic [EW-1:0] ct_read_element;
  logic [4:0]    ct_read_delay;
  logic [35:0]   ct_read_data;

  logic          delay_busy, dft_busy;

  assign busy = {dft_busy || ct_holding, delay_busy};

  adp_delay_transform #(.NH(NH), .BINS(BINS)) delay_transform (
    .clk,
    .rst,
    .rep_valid,
    .rep_ready,
    .rep_buffer,
    .rep_slot,
    .rb_read,
    .rb_buffer,
    .rb_addr,
    .rb_data,
    .rb_release,
    .rb_release_buffer,
    .ct_free,
    .ct_write,
    .ct_element (ct_write_element),
    .ct_delay   (ct_write_delay),
    .ct_data    (ct_write_data),
    .ct_done,
    .ct_slot    (ct_done_slot),
    .busy       (delay_busy)
  );

  adp_corner_turn #(.NH(NH)) corner_turn (
    .clk,
    .rst,
    .free           (ct_free),
    .write          (ct_write),
    .write_element  (ct_write_element),
    .write_delay    (ct_write_delay),
    .write_data     (ct_write_data),
    .done           (ct_done),
    .done_slot      (ct_done_slot),
    .ready          (ct_ready),
    .ready_slot     (ct_ready_slot),
    .ready_exponent (ct_ready_exponent),
    .read           (ct_read),
    .read_element   (ct_read_element),
    .read_delay     (ct_read_delay),
    .read_valid     (ct_read_valid),
    .read_data      (ct_read_data),
    .release_slot   (ct_release),
    .holding        (ct_holding)
  );

  adp_array_dft #(.NH(NH)) array_dft (
    .clk,
    .rst,
    .ct_ready,
    .ct_slot       (ct_ready_slot),
    .ct_exponent   (ct_ready_exponent),
    .ct_read,
    .ct_element    (ct_read_element),
    .ct_delay      (ct_read_delay),
    .ct_read_valid,
    .ct_read_data,
    .ct_release,
    .g_valid,
    .g_ready,
    .g_first,
    .g_last,
    .g_addr,
    .g_col,
    .g_data,
    .g_slot,
    .g_exponent,
    .abort,
    .grid_started,
    .grid_started_slot,
    .busy          (dft_busy)
  );
endmodule
