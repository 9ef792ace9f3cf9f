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
  input  logic        retire
);

  localparam int DEPTH = 64;
  localparam logic [15:0] MAX_COUNT = 16'd2047;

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

  entry_t      entries [DEPTH];
  entry_t      newest;
  entry_t      incoming;
  entry_t      write_entry;
  entry_t      head_entry;
  logic [6:0]  head, tail, lost_until;
  logic        lost_pending;
  logic [15:0] emitted;
  logic [15:0] remaining;
  logic [5:0]  write_address;
  logic        full, pop;

  assign full = used == 7'(DEPTH);
  assign pop = retire && remaining <= MAX_COUNT;

  always_comb begin
    incoming = '{sequence_number: push_sequence, tag: push_tag, tag_valid: push_tag_valid,
                 status: push_status, count: 16'd1, user: push_user, size_code: push_size_code,
                 report: push_report, slot: push_slot};
  end

  // merge into the newest entry
  // a full queue that finds no run of tags merges all the same and drops the tag, which only a
  // sender that breaks the pacing rule can cause. the head entry is never merged into, because
  // the sequencer reads it a cycle late.
  logic open_newest, untagged_run, tagged_run;

  assign open_newest = used >= 7'd2;
  assign untagged_run = !newest.report && !newest.tag_valid && !push_report && !push_tag_valid;
  assign tagged_run = !newest.report && newest.tag_valid && !push_report && push_tag_valid &&
                      push_status == newest.status && push_tag == newest.tag + newest.count;
  assign merge = push && open_newest && (untagged_run || full);

  always_comb begin
    write_entry = incoming;
    write_address = tail[5:0];
    if (merge) begin
      write_entry = newest;
      write_address = tail[5:0] - 6'd1;
      if (newest.count != 16'hffff)
        write_entry.count = newest.count + 16'd1;
      if (!untagged_run && !tagged_run)
        write_entry.tag_valid = 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (push) entries[write_address] <= write_entry;

  // head, split into results of at most 2047 reports
  assign head_entry = entries[head[5:0]];
  assign remaining = head_entry.count - emitted;
  assign head_valid = used != 7'd0;
  assign head_sequence = head_entry.sequence_number + emitted;
  assign head_tag = head_entry.tag_valid ? head_entry.tag + emitted : head_entry.tag;
  assign head_tag_valid = head_entry.tag_valid;
  assign head_status = head_entry.status;
  assign head_count = remaining > MAX_COUNT ? MAX_COUNT[10:0] : remaining[10:0];
  assign head_user = head_entry.user;
  assign head_size_code = head_entry.size_code;
  assign head_report = head_entry.report;
  assign head_slot = head_entry.slot;
  assign head_lost = lost_pending && head != lost_until;

  always_ff @(posedge clk or posedge board_rst)
    if (board_rst) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      newest <= '0;
      emitted <= '0;
      lost_until <= '0;
      lost_pending <= 1'b0;
    end else begin
      if (push) begin
        newest <= write_entry;
        if (!merge) tail <= tail + 7'd1;
      end

      if (pop) begin
        emitted <= '0;
        head <= head + 7'd1;
      end else if (retire) begin
        emitted <= emitted + MAX_COUNT;
      end

      used <= used + 7'(push && !merge) - 7'(pop);

      // report entries queued before a core reset leave with status 6
      if (core_in_reset) begin
        lost_until <= push && !merge ? tail + 7'd1 : tail;
        lost_pending <= 1'b1;
      end else if (lost_pending && head == lost_until) begin
        lost_pending <= 1'b0;
      end
    end

endmodule
