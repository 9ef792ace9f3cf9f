module adp_ramp_gen #(
  parameter int BINS = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [4:0]  delay,
  output logic        ramp_valid,
  input  logic        ramp_ready,
  output logic        ramp_last,
  output logic [63:0] ramp_data
);
  localparam int PHASES = 8 * BINS;
  localparam int PW = $clog2(PHASES);
  localparam int WORDS = BINS;
  localparam int CW = $clog2(WORDS);

  function automatic logic [31:0] ramp(logic [PW-1:0] m);
    return BINS == 52 ? adp_tables_pkg::ramp_phasor_52(9'(m)) : adp_tables_pkg::ramp_phasor_48(9'(m));
  endfunction

  function automatic logic [PW-1:0] wrap_add(logic [PW-1:0] a, logic [PW-1:0] b);
    logic [PW:0] sum;
    logic [PW:0] wrapped;
    sum = {1'b0, a} + {1'b0, b};
    wrapped = sum - (PW+1)'(PHASES);
    return wrapped[PW] ? sum[PW-1:0] : wrapped[PW-1:0];
  endfunction

  // phase of prb f is (2f + 1) d + 2 BINS ((-d) mod 4), since the
  // -PRBS d term only depends on d mod 4; the start never needs a wrap
  logic [PW-1:0] step;
  logic [PW-1:0] double_step;
  logic [PW-1:0] phase;
  logic [PW-1:0] phase_odd;
  logic [PW-1:0] start_phase;
  logic [1:0]    quarter;
  logic [CW-1:0] count;
  logic          busy;
  logic          advance, fetch;
  logic          table_valid, table_last;
  logic [63:0]   table_word;

  assign quarter = 2'(-delay[1:0]);
  always_comb begin
    case (quarter)
      2'd0: start_phase = PW'(delay);
      2'd1: start_phase = PW'(delay) + PW'(2 * BINS);
      2'd2: start_phase = PW'(delay) + PW'(4 * BINS);
      default: start_phase = PW'(delay) + PW'(6 * BINS);
    endcase
  end
  assign phase_odd = wrap_add(phase, step);
  assign advance = !ramp_valid || ramp_ready;
  assign fetch = !table_valid || advance;

  logic local_reset;

  adp_reset_copy reset_copy (.clk, .rst_in(rst), .rst(local_reset));

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      busy <= 1'b0;
      count <= '0;
      table_valid <= 1'b0;
      table_last <= 1'b0;
      ramp_valid <= 1'b0;
      ramp_last <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (fetch && busy) begin
        busy <= (count != CW'(WORDS - 1));
        count <= count + 1'b1;
      end

      if (fetch) begin
        table_valid <= busy;
        table_last <= (count == CW'(WORDS - 1));
      end

      if (advance) begin
        ramp_valid <= table_valid;
        ramp_last <= table_last;
      end
    end
  end

  // phase accumulator, loaded at the start
  always_ff @(posedge clk)
    if (start) begin
      step <= PW'({delay, 1'b0});
      double_step <= PW'({delay, 2'b0});
      phase <= start_phase;
    end else if (fetch && busy) begin
      phase <= wrap_add(phase, double_step);
    end

  // the table sits in block ram, whose output comes too late in the cycle for the
  // result buffer's input multiplexer, so it is copied into ramp_data first
  always_ff @(posedge clk) begin
    if (fetch) table_word <= {ramp(phase), ramp(phase_odd)};
    if (advance) ramp_data <= table_word;
  end
endmodule
