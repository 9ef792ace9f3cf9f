module adp_weight_gen #(
  parameter int NH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [3:0]  beam_h,
  input  logic [2:0]  beam_v,
  output logic        weight_valid,
  input  logic        weight_ready,
  output logic        weight_last,
  output logic [63:0] weight_data
);
  localparam int NV = 4;
  localparam int PAIRS = NH / 2;
  localparam int JW = $clog2(PAIRS);
  localparam int UNIT = 8 / NH;

  // start phase and step of each beam index, modulo 32
  function automatic logic [4:0] beam_phase(int size, int scale, int first, int b);
    return 5'((first * (b - size) * scale) % 32 + 32);
  endfunction

  logic [4:0] start_h_table [16], step_h_table [16], start_v_table [16], step_v_table [16];

  initial
    for (int b = 0; b < 16; b++) begin
      start_h_table[b] = beam_phase(NH, UNIT, 1 - NH, b);
      step_h_table[b] = beam_phase(NH, UNIT, 2, b);
      start_v_table[b] = beam_phase(NV, 2, 1 - NV, b);
      step_v_table[b] = beam_phase(NV, 2, 2, b);
    end

  logic [4:0] start_phase;

  assign start_phase = start_h_table[beam_h] + start_v_table[{1'b0, beam_v}];

  // accumulators
  logic [4:0]    step_h;
  logic [4:0]    step_v;
  logic [4:0]    first_phase;
  logic [4:0]    row_phase;
  logic [4:0]    phase;
  logic [4:0]    phase_odd;
  logic [JW-1:0] column;
  logic [1:0]    row;
  logic          polarization;
  logic          busy;
  logic          advance;
  logic          row_end;
  logic          done;

  assign phase_odd = phase + step_h;
  assign row_end = (column == JW'(PAIRS - 1));
  assign done = row_end && (row == 2'(NV - 1)) && polarization;
  assign advance = !weight_valid || weight_ready;

  logic local_reset;

  adp_reset_copy reset_copy (.clk, .rst_in(rst), .rst(local_reset));

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      busy <= 1'b0;
      column <= '0;
      row <= '0;
      polarization <= 1'b0;
      weight_valid <= 1'b0;
      weight_last <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        column <= '0;
        row <= '0;
        polarization <= 1'b0;
      end else if (advance && busy) begin
        column <= column + 1'b1;
        if (row_end) begin
          column <= '0;
          row <= row + 1'b1;
          if (row == 2'(NV - 1))
            polarization <= 1'b1;
        end
        if (done)
          busy <= 1'b0;
      end

      if (advance) begin
        weight_valid <= busy;
        weight_last <= done;
      end
    end
  end

  // phase accumulators, loaded at the start
  always_ff @(posedge clk) begin
    if (start) begin
      step_h <= step_h_table[beam_h];
      step_v <= step_v_table[{1'b0, beam_v}];
      first_phase <= start_phase;
      row_phase <= start_phase;
      phase <= start_phase;
    end else if (advance && busy) begin
      phase <= phase_odd + step_h;
      if (row_end) begin
        row_phase <= row_phase + step_v;
        phase <= row_phase + step_v;
        if (row == 2'(NV - 1)) begin
          row_phase <= first_phase;
          phase <= first_phase;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      weight_data[63:32] <= adp_tables_pkg::weight_phasor(phase);
      weight_data[31:0] <= adp_tables_pkg::weight_phasor(phase_odd);
    end
  end
endmodule
