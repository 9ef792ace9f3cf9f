module adp_result #(
  parameter int NH = 8,
  parameter int BINS = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_last,
  input  logic [63:0] job_data,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [1:0]  tx_kind,
  output logic [63:0] tx_data
);
  localparam int NE = 8 * NH;
  localparam int RESULT_WORDS = 2 + 16 * (1 + NE / 2 + BINS);
  localparam int DEPTH = (2 * RESULT_WORDS + 511) / 512 * 512;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_LAST = 2'd2;

  typedef enum logic [2:0] {
    HEADER,
    INFO,
    DESCRIPTOR,
    WEIGHTS,
    RAMP
  } state_t;

  state_t state;
  logic   last_pair;
  logic   from_job;
  logic   start;
  logic   running;

  logic        weight_valid;
  logic        weight_ready;
  logic        weight_last;
  logic [63:0] weight_data;
  logic        ramp_valid;
  logic        ramp_ready;
  logic        ramp_last;
  logic [63:0] ramp_data;

  logic        write_valid;
  logic        write_ready;
  logic [1:0]  write_kind;
  logic [63:0] write_data;

  logic local_reset;

  adp_reset_copy reset_copy (.clk, .rst_in(rst), .rst(local_reset));

  // ready follows a register, so no reset net feeds logic
  always_ff @(posedge clk or posedge local_reset)
    if (local_reset) running <= 1'b0;
    else running <= 1'b1;

  // word source for the buffer
  assign from_job = (state == HEADER) || (state == INFO) || (state == DESCRIPTOR);
  assign job_ready = from_job && write_ready && running;
  assign weight_ready = (state == WEIGHTS) && write_ready;
  assign ramp_ready = (state == RAMP) && write_ready;
  assign start = (state == DESCRIPTOR) && job_valid && job_ready;

  always_comb begin
    write_valid = job_valid && running;
    write_data = job_data;
    write_kind = KIND_DATA;
    case (state)
      HEADER: write_kind = KIND_HEADER;
      INFO: write_kind = job_last ? KIND_LAST : KIND_DATA;
      WEIGHTS: begin
        write_valid = weight_valid;
        write_data = weight_data;
      end
      RAMP: begin
        write_valid = ramp_valid;
        write_data = ramp_data;
        write_kind = (ramp_last && last_pair) ? KIND_LAST : KIND_DATA;
      end
      default: ;
    endcase
  end

  // result sequence
  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      state <= HEADER;
      last_pair <= 1'b0;
    end else begin
      case (state)
        HEADER:
          if (job_valid && job_ready)
            state <= INFO;
        INFO:
          if (job_valid && job_ready)
            state <= state_t'(job_last ? HEADER : DESCRIPTOR);
        DESCRIPTOR:
          if (start) begin
            last_pair <= job_last;
            state <= WEIGHTS;
          end
        WEIGHTS:
          if (weight_valid && weight_ready && weight_last)
            state <= RAMP;
        RAMP:
          if (ramp_valid && ramp_ready && ramp_last)
            state <= state_t'(last_pair ? HEADER : DESCRIPTOR);
        // the register is only ever loaded with the five states above, so this arm is reached by no input
        // verilator coverage_off
        default:
          state <= HEADER;
        // verilator coverage_on
      endcase
    end
  end

  adp_weight_gen #(.NH(NH)) weight_gen (
    .clk,
    .rst,
    .start,
    .beam_h(job_data[63:60]),
    .beam_v(job_data[59:57]),
    .weight_valid,
    .weight_ready,
    .weight_last,
    .weight_data
  );

  adp_ramp_gen #(.BINS(BINS)) ramp_gen (
    .clk,
    .rst,
    .start,
    .delay(job_data[56:52]),
    .ramp_valid,
    .ramp_ready,
    .ramp_last,
    .ramp_data
  );

  adp_result_buffer #(.DEPTH(DEPTH)) buffer (
    .clk,
    .rst,
    .write_valid,
    .write_ready,
    .write_kind,
    .write_data,
    .tx_valid,
    .tx_ready,
    .tx_kind,
    .tx_data
  );
endmodule
