module adp_sequence_queue (
  input  logic        clk,
  input  logic        board_rst,
  input  logic        core_in_reset,

  input  logic        push,
  input  logic [15:0] push_sequence,
  input  logic [15:0] push_tag,
  input  logic        push_tag_valid,
  input  logic [2:0]  push_status,
  input  logic [15:0] push_user,
  input  logic [7:0]  push_size_code,
  input  logic        push_report,
  input  logic [3:0]  push_slot,
  output logic        merge,
  output logic [6:0]  used,
  output logic        head_change,

  output logic        head_valid,
  output logic [15:0] head_sequence,
  output logic [15:0] head_tag,
  output logic        head_tag_valid,
  output logic [2:0]  head_status,
  output logic [10:0] head_count,
  output logic [15:0] head_user,
  output logic [7:0]  head_size_code,
  output logic        head_report,
  output logic [3:0]  head_slot,
  output logic        head_lost,
  input  logic        retire,
  input  logic        result_sent,
  output logic        sent_now
);

  localparam int DEPTH = 64;
  localparam logic [15:0] MAX_COUNT = 16'd2047;

  // results issued and not yet sent, one being assembled and two in the result buffer. the limit
  // also keeps a full queue from ending in an issued entry, which could take no merge.
  localparam int UNSENT_LIMIT = 3;

  typedef struct packed {
    logic [15:0] sequence_number;
    logic [15:0] tag;
    logic        tag_valid;
    logic [2:0]  status;
    logic [15:0] count;
    logic [15:0] user;
    logic [7:0]  size_code;
    logic        report;
    logic [3:0]  slot;
  } entry_t;

  (* ram_style = "distributed" *)
  entry_t      entries [DEPTH];
  entry_t      newest;
  entry_t      incoming;
  entry_t      write_entry;
  entry_t      head_read;
  logic        head_read_valid, head_read_lost, head_final;
  logic [6:0]  head, tail, sent, lost_until;
  logic [6:0]  pending;
  logic [5:0]  newest_address;
  logic [15:0] newest_end;
  logic        lost_pending;
  logic [15:0] emitted, sent_emitted;
  logic [15:0] remaining;
  logic [5:0]  write_address;
  logic [1:0]  unsent;
  logic        full, pop, sent_final, sent_pop;

  assign full = used[6];
  assign pop = retire && head_final;
  assign sent_now = result_sent && unsent != 2'd0 && !core_in_reset;
  assign sent_pop = sent_now && sent_final;

  // pushes are registered once, so used does not count the push in flight
  logic pushing;

  always_ff @(posedge clk or posedge board_rst)
    if (board_rst) begin
      pushing <= 1'b0;
      incoming <= '0;
    end else begin
      pushing <= push;
      incoming <= {push_sequence, push_tag, push_tag_valid, push_status, 16'd1, push_user,
                   push_size_code, push_report, push_slot};
    end

  // merge into the newest entry
  // a full queue that finds no run of tags merges all the same and drops the tag, which only a
  // sender that breaks the pacing rule can cause. only an entry behind the head is merged into,
  // because the sequencer reads the head late and an issued entry may have to be sent again.
  logic open_newest, untagged_run, tagged_run, grow;

  assign untagged_run = !newest.report && !newest.tag_valid && !incoming.report && !incoming.tag_valid;
  assign tagged_run = !newest.report && newest.tag_valid && !incoming.report && incoming.tag_valid &&
                      incoming.status == newest.status && incoming.tag == newest_end;
  assign merge = pushing && open_newest && (untagged_run || full);
  assign grow = pushing && !merge;
  assign head_change = retire || (pushing && pending == 7'd0) || core_in_reset;

  always_comb begin
    write_entry = incoming;
    write_address = tail[5:0];
    if (merge) begin
      write_entry = newest;
      write_address = newest_address;
      if (newest.count != 16'hffff)
        write_entry.count = newest.count + 16'd1;
      if (!untagged_run && !tagged_run)
        write_entry.tag_valid = 1'b0;
    end
  end

  // the ram write is registered once more, which the head view's wait covers
  // a second copy of the counts is read at the oldest unsent entry
  (* ram_style = "distributed" *)
  logic [15:0] counts [DEPTH];
  logic [15:0] sent_count;
  logic        storing;
  logic [5:0]  store_address;
  entry_t      store_entry;

  always_ff @(posedge clk or posedge board_rst)
    if (board_rst) storing <= 1'b0;
    else storing <= pushing;

  always_ff @(posedge clk) begin
    store_address <= write_address;
    store_entry <= write_entry;
  end

  always_ff @(posedge clk)
    if (storing) begin
      entries[store_address] <= store_entry;
      counts[store_address] <= store_entry.count;
    end

  always_ff @(posedge clk) sent_count <= counts[sent[5:0]];

  // head, split into results of at most 2047 reports
  // the read and the split are registered, so the head outputs trail the pointers by two cycles and
  // a push into an empty queue by three
  always_ff @(posedge clk) head_read <= entries[head[5:0]];

  assign remaining = head_read.count - emitted;

  always_ff @(posedge clk or posedge board_rst)
    if (board_rst) begin
      head_read_valid <= 1'b0;
      head_read_lost <= 1'b0;
      head_valid <= 1'b0;
      head_report <= 1'b0;
      head_slot <= '0;
      head_lost <= 1'b0;
      head_final <= 1'b0;
    end else begin
      head_read_valid <= pending != 7'd0 && unsent != 2'(UNSENT_LIMIT);
      head_read_lost <= lost_pending && head != lost_until;
      head_valid <= head_read_valid;
      head_final <= remaining <= MAX_COUNT;
      head_report <= head_read.report;
      head_slot <= head_read.slot;
      head_lost <= head_read_lost;
    end

  always_ff @(posedge clk) begin
    head_sequence <= head_read.sequence_number + emitted;
    head_tag <= head_read.tag_valid ? head_read.tag + emitted : head_read.tag;
    head_tag_valid <= head_read.tag_valid;
    head_status <= head_read.status;
    head_count <= remaining > MAX_COUNT ? MAX_COUNT[10:0] : remaining[10:0];
    head_user <= head_read.user;
    head_size_code <= head_read.size_code;
  end

  always_ff @(posedge clk or posedge board_rst)
    if (board_rst) begin
      head <= '0;
      tail <= '0;
      sent <= '0;
      used <= '0;
      pending <= '0;
      open_newest <= 1'b0;
      sent_emitted <= '0;
      sent_final <= 1'b0;
      unsent <= '0;
      newest <= '0;
      newest_address <= '0;
      newest_end <= '0;
      emitted <= '0;
      lost_until <= '0;
      lost_pending <= 1'b0;
    end else begin
      // newest_end is the tag that would extend the newest entry's run
      if (pushing) begin
        newest <= write_entry;
        newest_address <= write_address;
        if (grow) tail <= tail + 7'd1;
        if (grow) newest_end <= incoming.tag + 16'd1;
        else if (newest.count != 16'hffff) newest_end <= newest_end + 16'd1;
      end

      // a core reset drops every result not yet sent, so the head goes back to the oldest of them
      if (core_in_reset) begin
        emitted <= sent_emitted;
        head <= sent;
      end else if (pop) begin
        emitted <= '0;
        head <= head + 7'd1;
      end else if (retire) begin
        emitted <= emitted + MAX_COUNT;
      end

      // an entry leaves once its last result has been sent
      if (sent_pop) begin
        sent_emitted <= '0;
        sent <= sent + 7'd1;
      end else if (sent_now) begin
        sent_emitted <= sent_emitted + MAX_COUNT;
      end
      sent_final <= (sent_count - sent_emitted) <= MAX_COUNT;

      if (core_in_reset) unsent <= '0;
      else unsent <= unsent + 2'(retire) - 2'(sent_now);

      // the counts step by one, so the sums are formed ahead of the merge decision
      if (grow && !sent_pop) used <= used + 7'd1;
      else if (sent_pop && !grow) used <= used - 7'd1;

      if (core_in_reset) pending <= grow ? used + 7'd1 : used;
      else if (grow && !pop) pending <= pending + 7'd1;
      else if (pop && !grow) pending <= pending - 7'd1;

      // open_newest is pending >= 2
      if (core_in_reset) open_newest <= grow ? used >= 7'd1 : used >= 7'd2;
      else if (grow && !pop) open_newest <= pending >= 7'd1;
      else if (pop && !grow) open_newest <= pending >= 7'd3;
      else open_newest <= pending >= 7'd2;

      // report entries queued before a core reset leave with status 6
      if (core_in_reset) begin
        lost_until <= grow ? tail + 7'd1 : tail;
        lost_pending <= 1'b1;
      end else if (lost_pending && head == lost_until) begin
        lost_pending <= 1'b0;
      end
    end

endmodule
