module adp_order #(
  parameter int NH = 8,
  parameter int BINS = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        board_rst,

  input  logic        rx_valid,
  input  logic [2:0]  rx_kind,
  input  logic [63:0] rx_data,

  output logic        rep_valid,
  input  logic        rep_ready,
  output logic        rep_buffer,
  output logic [3:0]  rep_slot,

  input  logic        rb_read,
  input  logic        rb_buffer,
  input  logic [10:0] rb_addr,
  output logic [63:0] rb_data,
  input  logic        rb_release,
  input  logic        rb_release_buffer,

  input  logic        grid_started,
  input  logic [3:0]  grid_started_slot,
  input  logic        engine_flush,

  input  logic        pl_valid,
  output logic        pl_ready,
  input  logic        pl_first,
  input  logic        pl_last,
  input  logic [63:0] pl_data,

  output logic        job_valid,
  input  logic        job_ready,
  output logic        job_last,
  output logic [63:0] job_data,
  input  logic        result_sent,

  output logic [31:0] frames,
  output logic [31:0] results_normal,
  output logic [31:0] header_errors,
  output logic [31:0] crc_errors,
  output logic [31:0] truncated,
  output logic [31:0] size_errors,
  output logic [31:0] refused,
  output logic [31:0] lost,
  output logic [31:0] junk_runs,
  output logic [31:0] early_starts,
  output logic [31:0] merged,
  output logic [15:0] next_sequence
);

  localparam int NE = 8 * NH;
  localparam int REPORT_WORDS = NE * BINS / 2;
  localparam logic [7:0] IMAGE_SIZE_CODE = {6'd0, BINS == 52, NH == 8};
  localparam int SLOTS = 16;

  // a frame is accepted only with four queue entries free, for a push still in flight, a close in
  // the same cycle, its own entry and one error behind it, so a full queue always ends in an error
  localparam int QUEUE_ROOM = 60;

  // one report interval at 122.88 MHz less 200 ppm
  localparam int REPORT_CYCLES = 2560 * NH;
  localparam int EARLY_LIMIT = REPORT_CYCLES - REPORT_CYCLES / 5000;

  localparam logic [2:0] KIND_SYNC = 3'd1;
  localparam logic [2:0] KIND_HDR_OK = 3'd2;
  localparam logic [2:0] KIND_HDR_BAD = 3'd3;
  localparam logic [2:0] KIND_DATA = 3'd4;
  localparam logic [2:0] KIND_EOF = 3'd5;
  localparam logic [2:0] KIND_JUNK = 3'd6;
  localparam logic [2:0] KIND_STOP = 3'd7;

  localparam logic [2:0] STATUS_NORMAL = 3'd0;
  localparam logic [2:0] STATUS_HEADER = 3'd1;
  localparam logic [2:0] STATUS_CRC = 3'd2;
  localparam logic [2:0] STATUS_TRUNCATED = 3'd3;
  localparam logic [2:0] STATUS_SIZE = 3'd4;
  localparam logic [2:0] STATUS_REFUSED = 3'd5;
  localparam logic [2:0] STATUS_LOST = 3'd6;
  localparam logic [2:0] STATUS_JUNK = 3'd7;

  typedef enum logic [1:0] {FRAME_IDLE, FRAME_HEADER, FRAME_PAYLOAD, FRAME_JUNK} frame_state_t;
  typedef enum logic [2:0] {SLOT_FREE, SLOT_FILLING, SLOT_WAITING, SLOT_LISTED, SLOT_LOST} slot_state_t;
  typedef enum logic [1:0] {JOB_HEADER, JOB_INFO, JOB_DESCRIPTORS, JOB_DONE} job_phase_t;

  job_phase_t job_phase;

  // local copies of the resets
  // the data path copy is held while the board reset is high. rst rises with every board reset,
  // so it alone sets the copy. it starts clear in simulation, as adp_reset_copy does.
  logic board_reset;
  logic datapath_reset;

  adp_reset_copy board_reset_copy (.clk, .rst_in(board_rst), .rst(board_reset));

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) datapath_reset <= 1'b1;
    else datapath_reset <= board_rst;

`ifndef SYNTHESIS
  initial datapath_reset = 1'b0;
`endif

  // core reset seen from the board domain
  // the board-domain bookkeeping acts on a registered copy of rst, and the receive stream is
  // registered once in the data path, so a word in the first cycle after the reset is kept
  logic core_in_reset;

  always_ff @(posedge clk or posedge board_reset)
    if (board_reset) core_in_reset <= 1'b1;
    else core_in_reset <= rst;

  // receive word, decoded as it is registered
  // the ingress close goes on through a core reset, so the decode is cleared by the board reset only
  logic        rx_sync, rx_header_ok, rx_header_bad, rx_payload, rx_end, rx_junk, rx_stop;
  logic [63:0] word_data;
  logic        header_size_known, header_size_match;
  logic [15:0] header_tag, header_user;
  logic [7:0]  header_size_code;

  always_ff @(posedge clk or posedge board_reset)
    if (board_reset) begin
      rx_sync <= 1'b0;
      rx_header_ok <= 1'b0;
      rx_header_bad <= 1'b0;
      rx_payload <= 1'b0;
      rx_end <= 1'b0;
      rx_junk <= 1'b0;
      rx_stop <= 1'b0;
    end else begin
      rx_sync <= rx_valid && rx_kind == KIND_SYNC;
      rx_header_ok <= rx_valid && rx_kind == KIND_HDR_OK;
      rx_header_bad <= rx_valid && rx_kind == KIND_HDR_BAD;
      rx_payload <= rx_valid && rx_kind == KIND_DATA;
      rx_end <= rx_valid && rx_kind == KIND_EOF;
      rx_junk <= rx_valid && rx_kind == KIND_JUNK;
      rx_stop <= rx_valid && rx_kind == KIND_STOP;
    end

  always_ff @(posedge clk) begin
    word_data <= rx_data;
    header_size_known <= rx_data[31:24] <= 8'd3;
    header_size_match <= rx_data[31:24] == IMAGE_SIZE_CODE;
  end

  assign header_tag = word_data[63:48];
  assign header_user = word_data[47:32];
  assign header_size_code = word_data[31:24];

  // open frame record, board domain
  frame_state_t frame_state;
  logic [15:0]  frame_sequence, frame_tag, frame_user;
  logic [7:0]   frame_size_code;
  logic         frame_owned, frame_buffer, frame_lost;
  logic [3:0]   frame_slot;
  logic [10:0]  frame_words;
  logic         frame_complete;

  // frame close
  logic        close, close_report, close_tag_valid, close_from_header;
  logic [2:0]  close_status;
  logic [15:0] close_tag, close_user;
  logic [7:0]  close_size_code;
  logic        frame_cut, lost_now;

  assign frame_cut = rx_sync || rx_junk || rx_stop;
  assign lost_now = frame_lost || core_in_reset;

  always_comb begin
    close = 1'b0;
    close_report = 1'b0;
    close_status = STATUS_TRUNCATED;
    close_tag_valid = 1'b0;
    close_from_header = 1'b0;

    case (frame_state)
      FRAME_JUNK: begin
        close = 1'b1;
        close_status = STATUS_JUNK;
      end

      // a frame that meets the core reset before its header waits for it, to keep a good header's tag
      FRAME_HEADER: begin
        if (frame_cut) begin
          close = 1'b1;
          close_status = lost_now ? STATUS_LOST : frame_owned ? STATUS_TRUNCATED : STATUS_REFUSED;
        end else if (rx_header_bad) begin
          close = 1'b1;
          close_status = lost_now ? STATUS_LOST : frame_owned ? STATUS_HEADER : STATUS_REFUSED;
        end else if (rx_header_ok) begin
          if (lost_now) begin
            close = 1'b1;
            close_status = STATUS_LOST;
            close_tag_valid = 1'b1;
            close_from_header = 1'b1;
          end else if (!frame_owned) begin
            close = 1'b1;
            close_status = STATUS_REFUSED;
            close_tag_valid = 1'b1;
            close_from_header = 1'b1;
          end else if (!header_size_known) begin
            close = 1'b1;
            close_status = STATUS_HEADER;
          end else if (!header_size_match) begin
            close = 1'b1;
            close_status = STATUS_SIZE;
            close_tag_valid = 1'b1;
            close_from_header = 1'b1;
          end
        end
      end

      FRAME_PAYLOAD: begin
        close_tag_valid = 1'b1;
        if (core_in_reset) begin
          close = 1'b1;
          close_status = STATUS_LOST;
        end else if (frame_cut) begin
          close = 1'b1;
        end else if (rx_end) begin
          close = 1'b1;
          if (!word_data[0]) begin
            close_status = STATUS_CRC;
          end else if (frame_complete) begin
            close_status = STATUS_NORMAL;
            close_report = 1'b1;
          end
        end
      end

      default: ;
    endcase
  end

  // a tag that was never read is sent as zero, together with the user and size code
  always_comb begin
    close_tag = close_from_header ? header_tag : frame_tag;
    close_user = close_from_header ? header_user : frame_user;
    close_size_code = close_from_header ? header_size_code : frame_size_code;
    if (!close_tag_valid) begin
      close_tag = '0;
      close_user = '0;
      close_size_code = '0;
    end
  end

  // buffer and slot allocation
  // slot and buffer changes are registered and land a cycle late, so the free view below adds
  // the changes in flight and finds the same slot and half as the state they lead to
  slot_state_t      slot_state [SLOTS];
  logic [SLOTS-1:0] slot_free, slot_allocated, slot_released, slot_retired;
  logic [SLOTS-1:0] free_now, lowest_free, frame_slot_onehot;
  logic [1:0]       buffer_busy, buffer_free;
  logic             release_pending, release_buffer;
  logic             slot_found;
  logic             free_buffer;
  logic [6:0]       queue_used;
  logic             accept, release_frame, report_done;

  function automatic logic [3:0] slot_number(logic [SLOTS-1:0] onehot);
    logic [3:0] number = '0;
    for (int s = 0; s < SLOTS; s++)
      if (onehot[s]) number = number | 4'(s);
    return number;
  endfunction

  assign free_now = (slot_free & ~slot_allocated) | slot_released | slot_retired;
  assign lowest_free = free_now & (~free_now + 16'd1);
  assign slot_found = |free_now;
  assign frame_slot = slot_number(frame_slot_onehot);

  for (genvar b = 0; b < 2; b++) begin : gen_buffer_free
    assign buffer_free[b] = !buffer_busy[b] || (release_pending && release_buffer == 1'(b));
  end

  assign free_buffer = !buffer_free[0];
  assign accept = rx_sync && !core_in_reset && slot_found && (|buffer_free) && queue_used <= 7'(QUEUE_ROOM);
  assign release_frame = close && !close_report && frame_owned;
  assign report_done = close && close_report;

  // frame record and sync spacing
  logic [14:0] since_sync;
  logic        sync_seen;

  always_ff @(posedge clk or posedge board_reset)
    if (board_reset) begin
      frame_state <= FRAME_IDLE;
      frame_sequence <= '0;
      frame_tag <= '0;
      frame_user <= '0;
      frame_size_code <= '0;
      frame_owned <= 1'b0;
      frame_lost <= 1'b0;
      frame_buffer <= 1'b0;
      frame_slot_onehot <= '0;
      frame_words <= '0;
      frame_complete <= 1'b0;
      next_sequence <= '0;
      since_sync <= '0;
      sync_seen <= 1'b0;
    end else begin
      if (close) frame_state <= FRAME_IDLE;

      // a frame open without its header gives up its buffer half and slot to the core reset
      if (core_in_reset) begin
        frame_owned <= 1'b0;
        frame_lost <= 1'b1;
      end

      // a good header that closes nothing, spelled out so it does not wait for close
      if (frame_state == FRAME_HEADER && rx_header_ok && !core_in_reset && frame_owned &&
          header_size_match) begin
        frame_state <= FRAME_PAYLOAD;
        frame_tag <= header_tag;
        frame_user <= header_user;
        frame_size_code <= header_size_code;
        frame_words <= '0;
        frame_complete <= 1'b0;
      end

      if (frame_state == FRAME_PAYLOAD && rx_payload && frame_words != '1) begin
        frame_words <= frame_words + 11'd1;
        frame_complete <= frame_words == 11'(REPORT_WORDS - 1);
      end

      if (rx_sync || rx_junk) begin
        if (rx_sync) frame_state <= FRAME_HEADER;
        else frame_state <= FRAME_JUNK;
        frame_sequence <= next_sequence;
        frame_owned <= accept;
        frame_lost <= core_in_reset;
        frame_buffer <= free_buffer;
        frame_slot_onehot <= lowest_free;
        next_sequence <= next_sequence + 16'd1;
      end

      if (rx_sync) since_sync <= 15'd1;
      else if (since_sync != '1) since_sync <= since_sync + 15'd1;
      if (rx_sync) sync_seen <= 1'b1;
    end

  // report buffer
  adp_report_buffer #(.WORDS(REPORT_WORDS)) report_buffer (
    .clk,
    .write(frame_state == FRAME_PAYLOAD && rx_payload && frame_words < 11'(REPORT_WORDS)),
    .write_buffer(frame_buffer),
    .write_address(frame_words),
    .write_data(word_data),
    .read(rb_read),
    .read_buffer(rb_buffer),
    .read_address(rb_addr),
    .read_data(rb_data)
  );

  // sequence queue
  logic        queue_merge, queue_head_change;
  logic        head_valid, head_tag_valid, head_report, head_lost;
  logic [15:0] head_sequence, head_tag, head_user;
  logic [2:0]  head_status;
  logic [10:0] head_count;
  logic [7:0]  head_size_code;
  logic [3:0]  head_slot;
  logic        retire, result_counted;

  adp_sequence_queue queue (
    .clk,
    .board_rst(board_reset),
    .core_in_reset,
    .push(close),
    .push_sequence(frame_sequence),
    .push_tag(close_tag),
    .push_tag_valid(close_tag_valid),
    .push_status(close_status),
    .push_user(close_user),
    .push_size_code(close_size_code),
    .push_report(close_report),
    .push_slot(frame_slot),
    .merge(queue_merge),
    .used(queue_used),
    .head_change(queue_head_change),
    .head_valid,
    .head_sequence,
    .head_tag,
    .head_tag_valid,
    .head_status,
    .head_count,
    .head_user,
    .head_size_code,
    .head_report,
    .head_slot,
    .head_lost,
    .retire,
    .result_sent,
    .sent_now(result_counted)
  );

  // report offers, at most one per buffer half
  logic       done_pending, done_buffer;
  logic [3:0] done_slot;
  logic [1:0] offer_count;
  logic [1:0] offer_buffer;
  logic [3:0] offer_slot [2];
  logic       offer_take, offer_index;

  assign rep_valid = offer_count != 2'd0;
  assign rep_buffer = offer_buffer[0];
  assign rep_slot = offer_slot[0];
  assign offer_take = rep_valid && rep_ready;
  assign offer_index = offer_count[0] && !offer_take;

  always_ff @(posedge clk or posedge datapath_reset)
    if (datapath_reset) begin
      done_pending <= 1'b0;
      offer_count <= '0;
    end else begin
      done_pending <= report_done;
      offer_count <= offer_count + {1'b0, done_pending} - {1'b0, offer_take};
    end

  always_ff @(posedge clk) begin
    done_buffer <= frame_buffer;
    done_slot <= frame_slot;
    if (offer_take) begin
      offer_buffer[0] <= offer_buffer[1];
      offer_slot[0] <= offer_slot[1];
    end
    if (done_pending) begin
      offer_buffer[offer_index] <= done_buffer;
      offer_slot[offer_index] <= done_slot;
    end
  end

  // pair lists, registered once as they arrive
  logic             pl_alive, pl_take;
  logic             list_valid, list_first, list_last;
  logic [63:0]      list_data;
  logic [SLOTS-1:0] list_target, slot_waiting;
  logic             list_active, list_store;
  logic [3:0]       list_slot;
  logic [4:0]       list_pairs, list_pairs_next;
  logic [4:0]       list_exponent;
  logic             list_write, list_finish;
  logic [3:0]       finish_slot;
  logic [4:0]       finish_pairs, finish_exponent;
  logic             first_store;

  assign pl_ready = pl_alive && !engine_flush;
  assign pl_take = pl_valid && pl_ready;

  always_ff @(posedge clk or posedge datapath_reset)
    if (datapath_reset) begin
      list_valid <= 1'b0;
      list_first <= 1'b0;
      list_last <= 1'b0;
    end else begin
      list_valid <= pl_take;
      list_first <= pl_first;
      list_last <= pl_last;
    end

  always_ff @(posedge clk) begin
    list_data <= pl_data;
    for (int s = 0; s < SLOTS; s++) list_target[s] <= pl_data[3:0] == 4'(s);
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot_waiting
    assign slot_waiting[s] = slot_state[s] == SLOT_WAITING;
  end

  assign first_store = |(slot_waiting & list_target);
  assign list_write = list_valid && !list_first && list_active && list_store && !list_pairs[4];
  assign list_pairs_next = list_pairs + {4'd0, list_write};

  // a list for a slot that is not waiting is drained and dropped
  always_comb begin
    list_finish = 1'b0;
    finish_slot = list_slot;
    finish_pairs = list_pairs_next;
    finish_exponent = list_exponent;
    if (list_valid && list_first && list_last) begin
      list_finish = first_store;
      finish_slot = list_data[3:0];
      finish_pairs = '0;
      finish_exponent = list_data[13:9];
    end else if (list_valid && !list_first && list_last && list_active) begin
      list_finish = list_store;
    end
  end

  always_ff @(posedge clk or posedge datapath_reset)
    if (datapath_reset) begin
      pl_alive <= 1'b0;
      list_active <= 1'b0;
      list_store <= 1'b0;
      list_slot <= '0;
      list_pairs <= '0;
      list_exponent <= '0;
    end else begin
      pl_alive <= 1'b1;
      if (engine_flush) begin
        list_active <= 1'b0;
      end else if (list_valid && list_first) begin
        list_active <= !list_last;
        list_store <= first_store;
        list_slot <= list_data[3:0];
        list_pairs <= '0;
        list_exponent <= list_data[13:9];
      end else if (list_valid && list_active) begin
        list_pairs <= list_pairs_next;
        if (list_last) list_active <= 1'b0;
      end
    end

  // result jobs
  logic        job_take, job_load;
  logic        job_normal, job_free, job_counts_lost;
  logic [1:0]  job_wait;
  logic [3:0]  job_slot;
  logic [4:0]  job_pairs, job_index, job_exponent;
  logic [63:0] reorder_read, reorder_word;
  (* no_rw_check *)
  logic [63:0] reorder [SLOTS * 16];

  logic        head_ready, head_normal, head_free, head_counts_lost;
  logic [2:0]  head_result_status;
  logic [10:0] head_result_count;
  logic [4:0]  slot_pairs [SLOTS];
  logic [4:0]  slot_exponent [SLOTS];

  // the table output is registered once in the fabric, because the block ram takes most of the
  // cycle to drive it
  always_ff @(posedge clk) begin
    if (list_write) reorder[{list_slot, list_pairs[3:0]}] <= list_data;
    reorder_read <= reorder[{job_slot, job_index[3:0]}];
    reorder_word <= reorder_read;
  end

  // slot of the head entry, registered once before the head decision
  slot_state_t head_slot_state;
  logic [4:0]  head_slot_pairs, head_slot_exponent;

  always_ff @(posedge clk) begin
    head_slot_state <= slot_state[head_slot];
    head_slot_pairs <= slot_pairs[head_slot];
    head_slot_exponent <= slot_exponent[head_slot];
  end

  // what the head entry yields
  // a queued report whose slot is neither listed nor lost was cut off by a core reset
  always_comb begin
    head_ready = 1'b0;
    head_normal = 1'b0;
    head_free = 1'b0;
    head_counts_lost = 1'b0;
    head_result_status = head_status;
    head_result_count = head_count;
    if (head_valid) begin
      if (!head_report) begin
        head_ready = 1'b1;
      end else if (!head_lost && head_slot_state == SLOT_LISTED) begin
        head_ready = 1'b1;
        head_normal = 1'b1;
        head_free = 1'b1;
        head_result_status = STATUS_NORMAL;
        head_result_count = {6'd0, head_slot_pairs};
      end else if (head_lost || head_slot_state != SLOT_WAITING) begin
        head_ready = 1'b1;
        head_free = !head_lost && head_slot_state == SLOT_LOST;
        head_counts_lost = 1'b1;
        head_result_status = STATUS_LOST;
        head_result_count = 11'd1;
      end
    end
  end

  // head view, registered for timing
  // the view trails the queue pointers by five cycles, so it is used only once five cycles have
  // passed since the head last changed. a slot that turns listed or lost is seen late, which only delays.
  logic [2:0]  view_age;
  logic        view_ready, view_normal, view_free, view_counts_lost;
  logic [63:0] view_header;
  logic [15:0] view_user;
  logic [7:0]  view_size_code;
  logic [3:0]  view_slot;
  logic [4:0]  view_pairs, view_exponent;

  assign job_take = job_valid && job_ready;
  assign job_load = !job_valid || job_ready;
  assign retire = job_take && job_last;

  always_ff @(posedge clk or posedge datapath_reset)
    if (datapath_reset) begin
      view_age <= 3'd5;
      view_ready <= 1'b0;
      view_normal <= 1'b0;
      view_free <= 1'b0;
      view_counts_lost <= 1'b0;
      view_pairs <= '0;
    end else begin
      if (queue_head_change) view_age <= 3'd5;
      else if (view_age != 3'd0) view_age <= view_age - 3'd1;
      view_ready <= head_ready;
      view_normal <= head_normal;
      view_free <= head_free;
      view_counts_lost <= head_counts_lost;
      view_pairs <= head_normal ? head_slot_pairs : 5'd0;
    end

  always_ff @(posedge clk) begin
    view_header <= {head_tag, head_sequence, 1'b0, head_result_status, head_tag_valid,
                    head_result_count, 16'd0};
    view_user <= head_user;
    view_size_code <= head_size_code;
    view_slot <= head_slot;
    view_exponent <= head_slot_exponent;
  end

  // word loads
  // the reorder table read takes two cycles, so a descriptor is loaded every third cycle
  logic load_header, load_info, load_descriptor;

  assign load_header = job_phase == JOB_HEADER && job_load && view_age == 3'd0 && view_ready;
  assign load_info = job_phase == JOB_INFO && job_load;
  assign load_descriptor = job_phase == JOB_DESCRIPTORS && job_load && job_wait == 2'd0;

  always_ff @(posedge clk or posedge datapath_reset)
    if (datapath_reset) begin
      job_phase <= JOB_HEADER;
      job_valid <= 1'b0;
      job_last <= 1'b0;
      job_normal <= 1'b0;
      job_free <= 1'b0;
      job_counts_lost <= 1'b0;
      job_wait <= '0;
      job_pairs <= '0;
      job_index <= '0;
    end else begin
      if (job_take) job_valid <= 1'b0;
      if (job_wait != 2'd0) job_wait <= job_wait - 2'd1;

      if (load_header) begin
        job_valid <= 1'b1;
        job_last <= 1'b0;
        job_normal <= view_normal;
        job_free <= view_free;
        job_counts_lost <= view_counts_lost;
        job_pairs <= view_pairs;
        job_index <= '0;
        job_phase <= JOB_INFO;
      end

      if (load_info) begin
        job_valid <= 1'b1;
        job_last <= job_pairs == 5'd0;
        job_wait <= 2'd1;
        if (job_pairs == 5'd0) job_phase <= JOB_DONE;
        else job_phase <= JOB_DESCRIPTORS;
      end

      if (load_descriptor) begin
        job_valid <= 1'b1;
        job_last <= job_index == job_pairs - 5'd1;
        job_index <= job_index + 5'd1;
        job_wait <= 2'd2;
        if (job_index == job_pairs - 5'd1) job_phase <= JOB_DONE;
      end

      if (job_phase == JOB_DONE && retire) job_phase <= JOB_HEADER;
    end

  always_ff @(posedge clk) begin
    if (load_header) begin
      job_data <= view_header;
      job_slot <= view_slot;
      job_exponent <= view_normal ? view_exponent : 5'd0;
    end
    if (load_info) job_data <= {view_user, {{3{job_exponent[4]}}, job_exponent}, view_size_code, 32'd0};
    if (load_descriptor) job_data <= reorder_word;
  end

  // slot bookkeeping, one cycle behind the events
  logic             listed_pending;
  logic [3:0]       listed_slot;
  logic [4:0]       listed_pairs, listed_exponent;
  logic [SLOTS-1:0] slot_done;
  logic             flush_pending, grid_pending;
  logic [3:0]       grid_pending_slot;
  logic [SLOTS-1:0] slot_grid_started;
  logic             retire_pending;
  logic [3:0]       retire_slot;

  // a retired slot is freed two cycles after the job's last word, which keeps
  // the job handshake out of the slot state logic
  always_ff @(posedge clk or posedge datapath_reset)
    if (datapath_reset) begin
      slot_allocated <= '0;
      retire_pending <= 1'b0;
      slot_released <= '0;
      slot_retired <= '0;
      slot_done <= '0;
      release_pending <= 1'b0;
      listed_pending <= 1'b0;
      flush_pending <= 1'b0;
      grid_pending <= 1'b0;
    end else begin
      slot_allocated <= accept ? lowest_free : '0;
      slot_released <= release_frame ? frame_slot_onehot : '0;
      slot_done <= report_done ? frame_slot_onehot : '0;
      retire_pending <= retire && job_free;
      for (int s = 0; s < SLOTS; s++) slot_retired[s] <= retire_pending && retire_slot == 4'(s);
      release_pending <= release_frame;
      listed_pending <= list_finish;
      flush_pending <= engine_flush;
      grid_pending <= grid_started;
    end

  // slot numbers and list values that travel with the pending flags above
  always_ff @(posedge clk) begin
    retire_slot <= job_slot;
    release_buffer <= frame_buffer;
    listed_slot <= finish_slot;
    listed_pairs <= finish_pairs;
    listed_exponent <= finish_exponent;
    grid_pending_slot <= grid_started_slot;
  end

  always_ff @(posedge clk or posedge datapath_reset)
    if (datapath_reset) begin
      buffer_busy <= '0;
      slot_grid_started <= '0;
      slot_free <= '1;
      for (int s = 0; s < SLOTS; s++) slot_state[s] <= SLOT_FREE;
    end else begin
      for (int b = 0; b < 2; b++)
        if (rb_release && rb_release_buffer == 1'(b)) buffer_busy[b] <= 1'b0;
        else if (accept && free_buffer == 1'(b)) buffer_busy[b] <= 1'b1;
        else if (release_pending && release_buffer == 1'(b)) buffer_busy[b] <= 1'b0;

      for (int s = 0; s < SLOTS; s++) begin
        if (slot_allocated[s]) begin
          slot_state[s] <= SLOT_FILLING;
          slot_free[s] <= 1'b0;
          slot_grid_started[s] <= 1'b0;
        end else begin
          if (grid_pending && grid_pending_slot == 4'(s)) slot_grid_started[s] <= 1'b1;

          if (slot_released[s]) begin
            slot_state[s] <= SLOT_FREE;
            slot_free[s] <= 1'b1;
          end else if (slot_done[s]) begin
            slot_state[s] <= SLOT_WAITING;
          end else if (listed_pending && listed_slot == 4'(s)) begin
            slot_state[s] <= SLOT_LISTED;
          end else if (slot_retired[s]) begin
            slot_state[s] <= SLOT_FREE;
            slot_free[s] <= 1'b1;
          end else if (flush_pending && slot_state[s] == SLOT_WAITING &&
                       (slot_grid_started[s] || (grid_pending && grid_pending_slot == 4'(s)))) begin
            slot_state[s] <= SLOT_LOST;
          end
        end
      end
    end

  // a slot's pair count and exponent load as it turns listed
  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      if (!slot_allocated[s] && !slot_released[s] && !slot_done[s] && listed_pending &&
          listed_slot == 4'(s)) begin
        slot_pairs[s] <= listed_pairs;
        slot_exponent[s] <= listed_exponent;
      end

  // kinds of the results issued and not yet sent, oldest first
  // a report is counted once its result has left the link, because until then a core reset can
  // still send it again as lost
  logic [1:0] unsent_kind [3];
  logic [1:0] unsent_count;

  always_ff @(posedge clk or posedge board_reset)
    if (board_reset) begin
      unsent_count <= '0;
      for (int i = 0; i < 3; i++) unsent_kind[i] <= '0;
    end else if (core_in_reset) begin
      unsent_count <= '0;
    end else begin
      if (result_counted) begin
        unsent_kind[0] <= unsent_kind[1];
        unsent_kind[1] <= unsent_kind[2];
      end
      if (retire) unsent_kind[unsent_count - 2'(result_counted)] <= {job_counts_lost, job_normal};
      unsent_count <= unsent_count + 2'(retire) - 2'(result_counted);
    end

  // statistics, two cycles behind the events
  // the close is registered next to its logic before it is decoded, because
  // the counters are placed far away beside the bus snapshot
  logic       close_seen;
  logic [2:0] close_seen_status;
  logic [7:0] closed_as;
  logic       counted_frame, counted_normal, counted_lost, counted_early, counted_merge;
  logic       counter_reset;

  // the counters take a board reset copy of their own, placed beside them
  adp_reset_copy counter_reset_copy (.clk, .rst_in(board_rst), .rst(counter_reset));

  always_ff @(posedge clk or posedge board_reset)
    if (board_reset) begin
      close_seen <= 1'b0;
      close_seen_status <= '0;
    end else begin
      close_seen <= close;
      close_seen_status <= close_status;
    end

  always_ff @(posedge clk or posedge counter_reset)
    if (counter_reset) begin
      closed_as <= '0;
      counted_frame <= 1'b0;
      counted_normal <= 1'b0;
      counted_lost <= 1'b0;
      counted_early <= 1'b0;
      counted_merge <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) closed_as[i] <= close_seen && close_seen_status == 3'(i);
      counted_frame <= rx_sync || rx_junk;
      counted_normal <= result_counted && unsent_kind[0][0];
      counted_lost <= result_counted && unsent_kind[0][1];
      counted_early <= rx_sync && sync_seen && since_sync < 15'(EARLY_LIMIT);
      counted_merge <= queue_merge;
    end

  always_ff @(posedge clk or posedge counter_reset)
    if (counter_reset) begin
      frames <= '0;
      results_normal <= '0;
      header_errors <= '0;
      crc_errors <= '0;
      truncated <= '0;
      size_errors <= '0;
      refused <= '0;
      lost <= '0;
      junk_runs <= '0;
      early_starts <= '0;
      merged <= '0;
    end else begin
      if (counted_frame) frames <= frames + 32'd1;
      if (counted_normal) results_normal <= results_normal + 32'd1;
      if (closed_as[STATUS_HEADER]) header_errors <= header_errors + 32'd1;
      if (closed_as[STATUS_CRC]) crc_errors <= crc_errors + 32'd1;
      if (closed_as[STATUS_TRUNCATED]) truncated <= truncated + 32'd1;
      if (closed_as[STATUS_SIZE]) size_errors <= size_errors + 32'd1;
      if (closed_as[STATUS_REFUSED]) refused <= refused + 32'd1;
      if (closed_as[STATUS_LOST] || counted_lost)
        lost <= lost + (closed_as[STATUS_LOST] && counted_lost ? 32'd2 : 32'd1);
      if (closed_as[STATUS_JUNK]) junk_runs <= junk_runs + 32'd1;
      if (counted_early) early_starts <= early_starts + 32'd1;
      if (counted_merge) merged <= merged + 32'd1;
    end

endmodule
