module adp_array_dft #(
  parameter int NH = 8,
  localparam int EW = $clog2(8 * NH)
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          ct_ready,
  input  logic [3:0]    ct_slot,
  input  logic [4:0]    ct_exponent,
  output logic          ct_read,
  output logic [EW-1:0] ct_element,
  output logic [4:0]    ct_delay,
  input  logic          ct_read_valid,
  input  logic [35:0]   ct_read_data,
  output logic          ct_release,

  output logic          g_valid,
  input  logic          g_ready,
  output logic          g_first,
  output logic          g_last,
  output logic [10:0]   g_addr,
  output logic [3:0]    g_col,
  output logic [143:0]  g_data,
  output logic [3:0]    g_slot,
  output logic [4:0]    g_exponent,

  input  logic          abort,
  output logic          grid_started,
  output logic [3:0]    grid_started_slot,
  output logic          busy
);
  localparam int NE = 8 * NH;
  localparam int BH = 2 * NH;
  localparam int HB = $clog2(BH);
  localparam int NB = 8 * BH;
  localparam int BW = $clog2(NB);
  localparam int GROUPS = NH / 4;
  localparam int SHIFT_H = 16 + $clog2(NH);
  localparam int SHIFT_V = 18;

  if (NH != 4 && NH != 8) begin : check_columns
    $error("NH must be 4 or 8");
  end

  // phasor tables, conjugated in the multiply
  // these functions are evaluated only at elaboration for the table localparams, so simulation never runs them
  // verilator coverage_off
  function automatic logic [35:0] horizontal_phasor(int h, int beam);
    int m;
    m = ((2 * h - NH + 1) * (beam - NH)) % (4 * NH);
    if (m < 0)
      m += 4 * NH;
    return NH == 8 ? adp_tables_pkg::horizontal_phasor_8(5'(m))
                   : adp_tables_pkg::horizontal_phasor_4(5'(m % 16));
  endfunction

  function automatic logic [35:0] vertical_phasor(int v, int beam);
    int m;
    m = ((2 * v - 3) * (beam - 4)) % 16;
    if (m < 0)
      m += 16;
    return adp_tables_pkg::vertical_phasor(4'(m));
  endfunction

  // one table per lane as a vector, entry b in bits 36 b and up
  function automatic logic [36*BH-1:0] horizontal_rom(int lane, int group);
    logic [36*BH-1:0] rom;
    for (int beam = 0; beam < BH; beam++)
      rom[36 * beam +: 36] = group < GROUPS ? horizontal_phasor(4 * group + lane, beam) : '0;
    return rom;
  endfunction

  function automatic logic [36*8-1:0] vertical_rom(int lane);
    logic [36*8-1:0] rom;
    for (int beam = 0; beam < 8; beam++)
      rom[36 * beam +: 36] = vertical_phasor(lane, beam);
    return rom;
  endfunction
  // verilator coverage_on

  logic local_reset;

  adp_reset_copy reset_copy (.clk, .rst_in(rst), .rst(local_reset));

  logic alive, active, streaming, finish, finished, abort_drop, dropping, start, starting;
  logic out_valid;
  logic [3:0] slot_tag;
  logic [4:0] exponent;
  logic [2:0] in_flight;

  // reads of a dropped report may still be in the corner turn pipeline
  assign start = alive && !active && ct_ready && in_flight == 3'd0;
  assign busy = active;
  assign g_slot = slot_tag;
  assign g_exponent = exponent;
  assign g_col = 4'b1111;

  // the stream holds for the cycle in which a drop is taken, so that no word
  // can finish a report that is being dropped
  assign g_valid = out_valid && !dropping;
  assign grid_started = g_valid && g_ready && g_first;
  assign grid_started_slot = slot_tag;
  assign finish = g_valid && g_ready && g_last;

  // an abort in the cycle of the last word also drops, which only repeats the
  // clean-up that finish does, and keeps g_ready out of the drop decision
  assign abort_drop = abort && streaming;
  assign ct_release = finished || dropping;

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      alive <= 1'b0;
      in_flight <= '0;
      finished <= 1'b0;
      active <= 1'b0;
      streaming <= 1'b0;
      starting <= 1'b0;
      dropping <= 1'b0;
    end else begin
      alive <= 1'b1;
      in_flight <= in_flight + 3'(ct_read) - 3'(ct_read_valid);
      starting <= start;
      finished <= finish;
      dropping <= abort_drop;

      if (start) active <= 1'b1;
      else if (finished || dropping) active <= 1'b0;

      if (finish || abort_drop)
        streaming <= 1'b0;
      else if (grid_started)
        streaming <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (start) begin
      slot_tag <= ct_slot;
      exponent <= ct_exponent;
    end

  // sequencer state
  typedef enum logic [1:0] {SEQ_IDLE, SEQ_WAIT, SEQ_HORIZONTAL, SEQ_VERTICAL} sequence_state_t;

  typedef struct packed {
    logic          vertical;
    logic          first;
    logic          last;
    logic          mark;
    logic          half;
    logic          odd;
    logic [1:0]    row;
    logic [HB-1:0] beam_h;
    logic [2:0]    beam_v;
  } control_t;

  sequence_state_t state;
  logic [4:0]    delay;
  logic [HB-1:0] beam_h;
  logic [2:0]    beam_v;
  logic [1:0]    row;
  logic          column_group;
  logic          beam_h_end, beam_v_end, delay_end;
  logic          horizontal_end, vertical_end, horizontal_done, pair_ready;
  logic [1:0]    half_full;

  control_t       command;
  logic           command_valid, command_bank, command_column_group;
  control_t [9:1] control;
  logic     [9:1] control_valid;

  // loader, one delay bin of every element per bank
  logic [1:0] bank_used, bank_full;
  logic       load_run, load_first, load_element_end, load_report_end;
  logic [4:0] load_delay;
  logic [EW-1:0] load_element, return_element;
  logic       return_bank;

  assign ct_element = load_element;
  assign ct_delay = load_delay;

  assign horizontal_end = beam_h_end && row == 2'd3 && column_group == 1'(GROUPS - 1);
  assign vertical_end = beam_h_end && beam_v_end;
  assign horizontal_done = state == SEQ_HORIZONTAL && horizontal_end;
  assign pair_ready = bank_full[delay[0]] && (delay[0] || !half_full[delay[1]]);

  // ct_read is decided a cycle ahead from registered element flags, so the
  // corner turn read port and its counters see a register
  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      load_run <= 1'b0;
      load_first <= 1'b0;
      load_element_end <= 1'b0;
      load_report_end <= 1'b0;
      ct_read <= 1'b0;
      load_delay <= '0;
      load_element <= '0;
      return_element <= '0;
      return_bank <= 1'b0;
      bank_used <= '0;
      bank_full <= '0;
    end else if (starting || dropping) begin
      load_run <= starting;
      load_first <= 1'b1;
      load_element_end <= 1'b0;
      load_report_end <= 1'b0;
      ct_read <= 1'b0;
      load_delay <= '0;
      load_element <= '0;
      return_element <= '0;
      return_bank <= 1'b0;
      bank_used <= '0;
      bank_full <= '0;
    end else begin
      if (ct_read)
        ct_read <= !load_element_end || (!load_report_end && !bank_used[!load_delay[0]]);
      else
        ct_read <= load_run && (!load_first || !bank_used[load_delay[0]]);

      if (ct_read) begin
        load_element <= load_element + EW'(1);
        load_first <= load_element_end;
        load_element_end <= load_element == EW'(NE - 2);
        load_report_end <= load_element == EW'(NE - 2) && load_delay == 5'd31;
        if (load_first)
          bank_used[load_delay[0]] <= 1'b1;
        if (load_element_end)
          load_delay <= load_delay + 5'd1;
        if (load_report_end)
          load_run <= 1'b0;
      end

      if (ct_read_valid && active) begin
        return_element <= return_element + EW'(1);
        if (return_element == EW'(NE - 1)) begin
          bank_full[return_bank] <= 1'b1;
          return_bank <= !return_bank;
        end
      end

      if (horizontal_done) begin
        bank_used[delay[0]] <= 1'b0;
        bank_full[delay[0]] <= 1'b0;
      end
    end
  end

  // horizontal pass beam-major so that the vertical pass finds its first rows early
  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      state <= SEQ_IDLE;
      delay <= '0;
      beam_h <= '0;
      beam_v <= '0;
      beam_h_end <= 1'b0;
      beam_v_end <= 1'b0;
      delay_end <= 1'b0;
      row <= '0;
      column_group <= 1'b0;
      command_valid <= 1'b0;
    end else if (starting || dropping) begin
      state <= sequence_state_t'(starting ? SEQ_WAIT : SEQ_IDLE);
      delay <= '0;
      beam_h <= '0;
      beam_v <= '0;
      beam_h_end <= 1'b0;
      beam_v_end <= 1'b0;
      delay_end <= 1'b0;
      row <= '0;
      column_group <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      command_valid <= state == SEQ_HORIZONTAL || state == SEQ_VERTICAL;
      case (state)
        SEQ_WAIT:
          if (pair_ready)
            state <= SEQ_HORIZONTAL;

        SEQ_HORIZONTAL: begin
          if (column_group != 1'(GROUPS - 1)) begin
            column_group <= 1'b1;
          end else begin
            column_group <= 1'b0;
            row <= row + 2'd1;
            if (row == 2'd3) begin
              beam_h <= beam_h + HB'(1);
              beam_h_end <= beam_h == HB'(BH - 2);
              if (beam_h_end)
                state <= SEQ_VERTICAL;
            end
          end
        end

        SEQ_VERTICAL: begin
          beam_v <= beam_v + 3'd1;
          beam_v_end <= beam_v == 3'd6;
          if (beam_v_end) begin
            beam_h <= beam_h + HB'(1);
            beam_h_end <= beam_h == HB'(BH - 2);
            if (beam_h_end) begin
              delay <= delay + 5'd1;
              delay_end <= delay == 5'd30;
              state <= sequence_state_t'(delay_end ? SEQ_IDLE : SEQ_WAIT);
            end
          end
        end

        default: ;
      endcase
    end
  end

  // command fields follow the sequencer and are used only with their valid bit
  always_ff @(posedge clk)
    case (state)
      SEQ_HORIZONTAL: begin
        command.vertical <= 1'b0;
        command.first <= column_group == 1'b0;
        command.last <= column_group == 1'(GROUPS - 1);
        command.mark <= 1'b0;
        command.half <= delay[1];
        command.odd <= delay[0];
        command.row <= row;
        command.beam_h <= beam_h;
        command.beam_v <= beam_v;
        command_bank <= delay[0];
        command_column_group <= column_group;
      end

      SEQ_VERTICAL: begin
        command.vertical <= 1'b1;
        command.first <= 1'b1;
        command.last <= 1'b1;
        command.mark <= delay[0] && vertical_end;
        command.half <= delay[1];
        command.odd <= delay[0];
        command.row <= row;
        command.beam_h <= beam_h;
        command.beam_v <= beam_v;
      end

      default: ;
    endcase

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset)
      control_valid <= '0;
    else if (starting || dropping)
      control_valid <= '0;
    else
      control_valid <= {control_valid[8:1], command_valid};
  end

  always_ff @(posedge clk) begin
    control[1] <= command;
    for (int n = 2; n <= 9; n++)
      control[n] <= control[n-1];
  end

  // phasors, shared by both polarizations
  // each table is read from the sequencer counters into a register beside the
  // command and selected a cycle later, which keeps every stage to a few
  // inputs. the tables stay in logic, because a block ram would put its clock
  // to output delay in front of the long route to the multipliers.
  for (genvar i = 0; i < 4; i++) begin : lane
    (* rom_style = "logic" *)
    logic [35:0] horizontal_low_table [BH];
    (* rom_style = "logic" *)
    logic [35:0] horizontal_high_table [BH];
    (* rom_style = "logic" *)
    logic [35:0] vertical_table [8];
    logic [35:0] horizontal_low, horizontal_high, vertical;
    logic signed [17:0] c, s;

    localparam logic [36*BH-1:0] HORIZONTAL_LOW = horizontal_rom(i, 0);
    localparam logic [36*BH-1:0] HORIZONTAL_HIGH = horizontal_rom(i, 1);
    localparam logic [36*8-1:0] VERTICAL = vertical_rom(i);

    initial begin
      for (int beam = 0; beam < BH; beam++) begin
        horizontal_low_table[beam] = HORIZONTAL_LOW[36 * beam +: 36];
        horizontal_high_table[beam] = HORIZONTAL_HIGH[36 * beam +: 36];
      end
      for (int beam = 0; beam < 8; beam++)
        vertical_table[beam] = VERTICAL[36 * beam +: 36];
    end

    always_ff @(posedge clk) begin
      horizontal_low <= horizontal_low_table[beam_h];
      horizontal_high <= horizontal_high_table[beam_h];
      vertical <= vertical_table[beam_v];

      {c, s} <= command.vertical ? vertical : command_column_group ? horizontal_high : horizontal_low;
    end
  end

  // element placement in the row buffers
  logic [1:0] return_row, return_lane;
  logic       return_polarization, return_column_group;

  assign return_polarization = return_element[EW-1];
  assign return_row = return_element[EW-2 -: 2];
  assign return_lane = return_element[1:0];
  assign return_column_group = NH == 8 ? return_element[2] : 1'b0;

  logic t_write, out_write;

  assign t_write = control_valid[9] && control[9].last && !control[9].vertical;
  assign out_write = control_valid[9] && control[9].vertical;

  // eight complex multiply-accumulates a clock
  for (genvar p = 0; p < 2; p++) begin : polarization
    logic signed [37:0] re_low, re_high, im_low, im_high;
    logic signed [38:0] re_sum, im_sum;
    logic signed [39:0] acc_i, acc_q;
    logic signed [17:0] result_i, result_q;

    for (genvar i = 0; i < 4; i++) begin : mac
      logic [35:0] a_memory [16];
      logic [35:0] t_memory [16];
      logic signed [17:0] x_i, x_q;
      logic signed [35:0] ic_raw, qs_raw, qc_raw, is_raw;
      logic signed [35:0] ic, qs, qc, is;
      logic signed [36:0] re, im;

      always_ff @(posedge clk) begin
        if (ct_read_valid && active && return_polarization == 1'(p) && return_lane == 2'(i))
          a_memory[{return_bank, return_row, return_column_group}] <= ct_read_data;
        if (t_write && control[9].row == 2'(i))
          t_memory[4'(control[9].beam_h)] <= {result_i, result_q};
      end

      always_ff @(posedge clk)
        {x_i, x_q} <= command.vertical ? t_memory[4'(command.beam_h)]
                                       : a_memory[{command_bank, command.row, command_column_group}];

      adp_mult18 multiply_ic (.clk, .a(x_i), .b(lane[i].c), .p(ic_raw));
      adp_mult18 multiply_qs (.clk, .a(x_q), .b(lane[i].s), .p(qs_raw));
      adp_mult18 multiply_qc (.clk, .a(x_q), .b(lane[i].c), .p(qc_raw));
      adp_mult18 multiply_is (.clk, .a(x_i), .b(lane[i].s), .p(is_raw));

      // products leave the multiplier rows in their own cycle
      always_ff @(posedge clk) begin
        {ic, qs, qc, is} <= {ic_raw, qs_raw, qc_raw, is_raw};
        re <= 37'(ic) + 37'(qs);
        im <= 37'(qc) - 37'(is);
      end
    end

    always_ff @(posedge clk) begin
      re_low <= 38'(mac[0].re) + 38'(mac[1].re);
      re_high <= 38'(mac[2].re) + 38'(mac[3].re);
      im_low <= 38'(mac[0].im) + 38'(mac[1].im);
      im_high <= 38'(mac[2].im) + 38'(mac[3].im);

      re_sum <= 39'(re_low) + 39'(re_high);
      im_sum <= 39'(im_low) + 39'(im_high);

      acc_i <= (control[7].first ? round_half(control[7].vertical) : acc_i) + 40'(re_sum);
      acc_q <= (control[7].first ? round_half(control[7].vertical) : acc_q) + 40'(im_sum);

      result_i <= 18'(acc_i >>> (control[8].vertical ? SHIFT_V : SHIFT_H));
      result_q <= 18'(acc_q >>> (control[8].vertical ? SHIFT_V : SHIFT_H));
    end
  end

  function automatic logic signed [39:0] round_half(logic vertical);
    return vertical ? 40'sd1 <<< (SHIFT_V - 1) : 40'sd1 <<< (SHIFT_H - 1);
  endfunction

  // grid words of two delay bins, double buffered by delay bin pair
  // a read that meets a write is never used, so no collision logic is needed
  (* no_rw_check *)
  logic [71:0] even_memory [2 * NB];
  (* no_rw_check *)
  logic [71:0] odd_memory [2 * NB];
  logic [71:0] even_read, odd_read;
  logic [BW:0] out_address;
  logic [71:0] out_cells;

  logic          stream_run, stream_issue, stream_first, stream_beam_end, stream_pair_end;
  logic          stream_pair_done, stream_done_half;
  logic [3:0]    stream_pair;
  logic [BW-1:0] stream_beam;
  logic [2:1]    fetch_valid, fetch_first, fetch_last;
  logic [10:0]   fetch_address [1:2];
  logic [143:0]  fetch_data;
  logic          skid_valid, skid_first, skid_last;
  logic [10:0]   skid_address;
  logic [143:0]  skid_data;

  assign out_address = {control[9].half, control[9].beam_v, control[9].beam_h};
  assign out_cells = {polarization[0].result_i, polarization[0].result_q,
                      polarization[1].result_i, polarization[1].result_q};

  always_ff @(posedge clk) begin
    if (out_write && !control[9].odd)
      even_memory[out_address] <= out_cells;
    if (out_write && control[9].odd)
      odd_memory[out_address] <= out_cells;
    even_read <= even_memory[{stream_pair[0], stream_beam}];
    odd_read <= odd_memory[{stream_pair[0], stream_beam}];
  end

  // the output and skid registers take two words, in flight or held
  assign stream_issue = stream_run && half_full[stream_pair[0]]
                        && 3'(out_valid) + 3'(skid_valid) + 3'(fetch_valid[1]) + 3'(fetch_valid[2]) < 3'd2;

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      half_full <= '0;
      stream_run <= 1'b0;
      stream_pair <= '0;
      stream_beam <= '0;
      stream_first <= 1'b0;
      stream_beam_end <= 1'b0;
      stream_pair_end <= 1'b0;
      stream_pair_done <= 1'b0;
      stream_done_half <= 1'b0;
      fetch_valid <= '0;
    end else if (starting || dropping) begin
      half_full <= '0;
      stream_run <= starting;
      stream_pair <= '0;
      stream_beam <= '0;
      stream_first <= 1'b1;
      stream_beam_end <= 1'b0;
      stream_pair_end <= 1'b0;
      stream_pair_done <= 1'b0;
      fetch_valid <= '0;
    end else begin
      if (control_valid[9] && control[9].mark)
        half_full[control[9].half] <= 1'b1;

      // a half is freed a cycle after its last issue, when the stream
      // already looks at the other half
      stream_pair_done <= stream_issue && stream_beam_end;
      stream_done_half <= stream_pair[0];
      if (stream_pair_done)
        half_full[stream_done_half] <= 1'b0;

      fetch_valid <= {fetch_valid[1], stream_issue};
      if (stream_issue) begin
        stream_beam <= stream_beam + BW'(1);
        stream_first <= 1'b0;
        stream_beam_end <= stream_beam == BW'(NB - 2);
        if (stream_beam_end) begin
          stream_pair <= stream_pair + 4'd1;
          stream_pair_end <= stream_pair == 4'd14;
          if (stream_pair_end)
            stream_run <= 1'b0;
        end
      end
    end
  end

  // block ram output registered before the output multiplexer
  always_ff @(posedge clk) begin
    fetch_first <= {fetch_first[1], stream_first};
    fetch_last <= {fetch_last[1], stream_pair_end && stream_beam_end};
    fetch_address[1] <= 11'({stream_beam, stream_pair});
    fetch_address[2] <= fetch_address[1];
    fetch_data <= {even_read, odd_read};
  end

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (starting || dropping) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || g_ready) begin
      out_valid <= skid_valid || fetch_valid[2];
      skid_valid <= skid_valid && fetch_valid[2];
    end else if (fetch_valid[2]) begin
      skid_valid <= 1'b1;
    end
  end

  // word tags and data move regardless of a start or drop, because out_valid
  // hides them, which keeps the start and drop out of their enables
  always_ff @(posedge clk) begin
    if (!out_valid || g_ready) begin
      if (skid_valid) begin
        {g_first, g_last, g_addr, g_data} <= {skid_first, skid_last, skid_address, skid_data};
        {skid_first, skid_last, skid_address, skid_data} <=
          {fetch_first[2], fetch_last[2], fetch_address[2], fetch_data};
      end else begin
        {g_first, g_last, g_addr, g_data} <= {fetch_first[2], fetch_last[2], fetch_address[2], fetch_data};
      end
    end else if (fetch_valid[2]) begin
      {skid_first, skid_last, skid_address, skid_data} <=
        {fetch_first[2], fetch_last[2], fetch_address[2], fetch_data};
    end
  end
endmodule
