module adp_corner_turn #(
  parameter int NH = 8,
  localparam int EW = $clog2(8 * NH)
) (
  input  logic          clk,
  input  logic          rst,

  output logic          free,
  input  logic          write,
  input  logic [EW-1:0] write_element,
  input  logic [4:0]    write_delay,
  input  logic [47:0]   write_data,
  input  logic          done,
  input  logic [3:0]    done_slot,

  output logic          ready,
  output logic [3:0]    ready_slot,
  output logic [4:0]    ready_exponent,
  input  logic          read,
  input  logic [EW-1:0] read_element,
  input  logic [4:0]    read_delay,
  output logic          read_valid,
  output logic [35:0]   read_data,
  input  logic          release_slot,

  output logic          holding
);
  localparam int AW = 1 + EW + 5;

  logic [1:0] filled;
  logic       write_slot, read_slot;
  logic [3:0] slot_tag [2];
  logic [4:0] slot_bits [2];
  logic [23:0] peak;

  assign ready = filled[read_slot];
  assign ready_slot = slot_tag[read_slot];
  assign ready_exponent = slot_bits[read_slot] - 5'd16;
  assign holding = |filled;

  function automatic logic [23:0] magnitude(logic [23:0] value);
    return value[23] ? -value : value;
  endfunction

  // bit length of the peak in three steps, by nibble, by byte and then overall
  logic [2:0]  closing;
  logic [23:0] closing_peak;
  logic [3:0]  closing_tag;
  logic [5:0]  nibble_set;
  logic [1:0]  nibble_top [6];
  logic [2:1]  byte_set;
  logic [3:0]  byte_length [3];

  function automatic logic [1:0] top_bit(logic [3:1] upper);
    return upper[3] ? 2'd3 : upper[2] ? 2'd2 : upper[1] ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [4:0] bit_length(logic [2:1] set, logic [3:0] length0, logic [3:0] length1,
                                             logic [3:0] length2);
    return set[2] ? 5'd16 + 5'(length2) : set[1] ? 5'd8 + 5'(length1) : 5'(length0);
  endfunction

  assign free = !filled[write_slot] && closing == 3'b000;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 6; n++) begin
      nibble_set[n] <= |closing_peak[4*n +: 4];
      nibble_top[n] <= top_bit(closing_peak[4*n+1 +: 3]);
    end

    for (int k = 1; k < 3; k++)
      byte_set[k] <= nibble_set[2*k+1] || nibble_set[2*k];

    for (int k = 0; k < 3; k++)
      byte_length[k] <= nibble_set[2*k+1] ? 4'd5 + 4'(nibble_top[2*k+1])
                      : nibble_set[2*k] ? 4'd1 + 4'(nibble_top[2*k]) : 4'd0;
  end

  logic local_reset;

  adp_reset_copy reset_copy (.clk, .rst_in(rst), .rst(local_reset));

  // slot bookkeeping
  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      filled <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      peak <= '0;
      closing <= '0;
    end else begin
      closing <= {closing[1:0], done};

      // the peak keeps its reset, because it collects over a whole report and one cut short by
      // the reset would leave it set
      if (done) peak <= '0;
      else if (write) peak <= peak | magnitude(write_data[47:24]) | magnitude(write_data[23:0]);

      if (closing[2]) begin
        filled[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end

      if (release_slot) begin
        filled[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      closing_peak <= peak;
      closing_tag <= done_slot;
    end
    if (closing[2]) begin
      slot_tag[write_slot] <= closing_tag;
      slot_bits[write_slot] <= bit_length(byte_set, byte_length[0], byte_length[1], byte_length[2]);
    end
  end

  // two report slots of 24-bit I and Q
  // a read that meets a write is never used, so no collision logic is needed
  (* no_rw_check *)
  logic [47:0] memory [2 ** AW];
  logic [47:0] stored;

  always_ff @(posedge clk) begin
    if (write)
      memory[{write_slot, write_element, write_delay}] <= write_data;
    stored <= memory[{read_slot, read_element, read_delay}];
  end

  // block scaling on the way out
  logic [4:0] valid_pipe;
  logic [4:0] shift;
  logic [39:0] round_constant;
  logic signed [23:0] held_i, held_q;
  logic signed [39:0] rounded_i, rounded_q, coarse_i, coarse_q;

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[3:0], read};
  end

  assign read_valid = valid_pipe[4];

  always_ff @(posedge clk) begin
    shift <= slot_bits[read_slot];
    round_constant <= shift == 5'd0 ? 40'd0 : 40'd1 << (shift - 5'd1);

    held_i <= stored[47:24];
    held_q <= stored[23:0];

    rounded_i <= {held_i, 16'd0} + round_constant;
    rounded_q <= {held_q, 16'd0} + round_constant;

    coarse_i <= rounded_i >>> {shift[4:3], 3'd0};
    coarse_q <= rounded_q >>> {shift[4:3], 3'd0};

    read_data[35:18] <= 18'(coarse_i >>> shift[2:0]);
    read_data[17:0] <= 18'(coarse_q >>> shift[2:0]);
  end
endmodule
