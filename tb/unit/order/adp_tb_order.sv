module adp_tb_order #(
  parameter int NH = 8,
  parameter int BINS = 48
);
  import adp_tb_case_pkg::*;

  localparam int NE = 8 * NH;
  localparam int PAYLOAD = NE * BINS / 2;
  localparam logic [7:0] SIZE_CODE = {6'd0, BINS == 52, NH == 8};
  localparam logic [7:0] OTHER_CODE = SIZE_CODE ^ 8'd1;
  localparam int OTHER_PAYLOAD = (NH == 8 ? 32 : 64) * BINS / 2;
  localparam int INTERVAL = NH == 8 ? 20480 : 10240;
  localparam int SLOTS = 16;
  localparam int QUEUE = 64;
  localparam int HALF_PERIOD = 4069;

  localparam logic [2:0] KIND_SYNC = 3'd1;
  localparam logic [2:0] KIND_HDR_OK = 3'd2;
  localparam logic [2:0] KIND_HDR_BAD = 3'd3;
  localparam logic [2:0] KIND_DATA = 3'd4;
  localparam logic [2:0] KIND_EOF = 3'd5;
  localparam logic [2:0] KIND_JUNK = 3'd6;
  localparam logic [2:0] KIND_STOP = 3'd7;

  localparam int NORMAL = 0;
  localparam int HEADER_ERROR = 1;
  localparam int CRC_ERROR = 2;
  localparam int TRUNCATED = 3;
  localparam int SIZE_ERROR = 4;
  localparam int REFUSED = 5;
  localparam int LOST = 6;
  localparam int JUNK = 7;

  typedef struct {
    string name;
    logic [63:0] payload[$];
    logic [63:0] pairs[$];
    int shift;
    int passes;
  } order_case_t;

  // one expected job, several sequence numbers when merged
  typedef struct {
    int first;
    int count;
    int status;
    bit tag_valid;
    logic [15:0] tag;
    logic [15:0] user;
    logic [7:0] code;
    bit known;
    bit optional_join;
    bit report;
    int case_index;
    bit counted_at_send;
  } entry_t;

  // ports

  logic clk = 0;
  logic rst = 0, board_rst = 0;
  logic rx_valid = 0;
  logic [2:0] rx_kind = '0;
  logic [63:0] rx_data = '0;
  logic rep_valid;
  logic rep_ready = 0;
  logic rep_buffer;
  logic [3:0] rep_slot;
  logic rb_read = 0, rb_buffer = 0;
  logic [10:0] rb_addr = '0;
  logic [63:0] rb_data;
  logic rb_release = 0, rb_release_buffer = 0;
  logic grid_started = 0;
  logic [3:0] grid_started_slot = '0;
  logic engine_flush = 0;
  logic pl_valid = 0, pl_first = 0, pl_last = 0;
  logic [63:0] pl_data = '0;
  logic pl_ready;
  logic job_valid, job_last;
  logic job_ready = 0;
  logic [63:0] job_data;
  logic result_sent = 0;
  logic [31:0] frames, results_normal, header_errors, crc_errors, truncated, size_errors, refused, lost,
               junk_runs, early_starts, merged;
  logic [15:0] next_sequence;

  adp_order #(.NH(NH), .BINS(BINS)) dut (
    .clk, .rst, .board_rst,
    .rx_valid, .rx_kind, .rx_data,
    .rep_valid, .rep_ready, .rep_buffer, .rep_slot,
    .rb_read, .rb_buffer, .rb_addr, .rb_data, .rb_release, .rb_release_buffer,
    .grid_started, .grid_started_slot, .engine_flush,
    .pl_valid, .pl_ready, .pl_first, .pl_last, .pl_data,
    .job_valid, .job_ready, .job_last, .job_data, .result_sent,
    .frames, .results_normal, .header_errors, .crc_errors, .truncated, .size_errors, .refused, .lost,
    .junk_runs, .early_starts, .merged, .next_sequence
  );

  always #(HALF_PERIOD) clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  bit flip_expected = $test$plusargs("flip_expected");
  order_case_t cases[$];

  // case loading

  function automatic void load_case(string name);
    order_case_t c;
    logic [143:0] words[$];
    longint meta[string];
    string folder = case_path(name);
    c.name = name;
    if (read_hex({folder, "/report.hex"}, words) != PAYLOAD + 3) begin
      fail_check($sformatf("%s: report.hex does not hold %0d words", name, PAYLOAD + 3));
      return;
    end
    for (int i = 2; i < PAYLOAD + 2; i++) c.payload.push_back(words[i][63:0]);
    if (read_hex({folder, "/pairlist.hex"}, words) < 1) begin
      fail_check($sformatf("%s: pairlist.hex is empty", name));
      return;
    end
    foreach (words[i]) c.pairs.push_back(words[i][63:0]);
    if (read_meta({folder, "/meta.txt"}, meta) < 0) return;
    c.shift = int'(meta_value(meta, "shift", name));
    c.passes = int'(meta_value(meta, "passes", name));
    check(meta_value(meta, "pairs", name) == longint'(c.pairs.size()) - 1 && c.pairs[0][8:4] == 5'(c.pairs.size() - 1)
          && c.pairs[0][13:9] == 5'(c.shift), $sformatf("%s: meta.txt and pairlist.hex disagree", name));
    if (flip_expected && cases.size() == 0) $display("tb: bit 0 of the expected info word of %s flipped", name);
    cases.push_back(c);
  endfunction

  function automatic int find_case(string name);
    foreach (cases[i]) if (cases[i].name == name) return i;
    fail_check($sformatf("case %s missing", name));
    return 0;
  endfunction

  function automatic logic [15:0] crc16(logic [47:0] data);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  // expected job queue and counters, following the receive rules word by word

  entry_t entries[$];
  entry_t issued[$];
  int next_serial = 0;
  int totals[string];
  int report_case[int];
  bit report_lost[int];
  bit report_grid[int];
  bit report_listed[int];
  int waiting_offer[$];

  // what the unit holds, as far as the bench can tell
  int unit_halves = 0;
  int unit_slots = 0;
  longint resource_changed = 0;

  function automatic void count(string name, int n = 1);
    if (!totals.exists(name)) totals[name] = 0;
    totals[name] += n;
  endfunction

  function automatic void free_resources();
    unit_halves--;
    unit_slots--;
    resource_changed = cycle;
  endfunction

  function automatic string status_counter(int status);
    case (status)
      HEADER_ERROR: return "header_errors";
      CRC_ERROR: return "crc_errors";
      TRUNCATED: return "truncated";
      SIZE_ERROR: return "size_errors";
      REFUSED: return "refused";
      LOST: return "lost";
      JUNK: return "junk_runs";
      default: return "results_normal";
    endcase
  endfunction

  // the unit's queue also holds every result issued and not yet sent
  function automatic int queue_used();
    return entries.size() + issued.size();
  endfunction

  function automatic void push_error(int serial, int status, bit tag_valid, logic [15:0] tag,
                                     logic [15:0] user = 0, logic [7:0] code = 0);
    entry_t e = '{first: serial, count: 1, status: status, tag_valid: tag_valid, tag: tag, user: user,
                  code: code, known: tag_valid, optional_join: 0, report: 0, case_index: -1,
                  counted_at_send: 0};
    int newest = entries.size() - 1;
    count(status_counter(status));

    // untagged errors join an untagged newest entry that has not been issued, which is certain with two
    // entries or a report still without its list ahead, and in a full queue every error joins the newest
    if (newest >= 0 && !entries[newest].report) begin
      bit blocked = newest >= 2;
      for (int i = 0; i < newest; i++)
        if (entries[i].report && !report_listed[entries[i].first] && !report_lost[entries[i].first]) blocked = 1;
      if (!tag_valid && !entries[newest].tag_valid && !blocked && queue_used() < QUEUE) begin
        e.optional_join = 1;
      end else if ((!tag_valid && !entries[newest].tag_valid) || queue_used() >= QUEUE) begin
        bit like = !tag_valid && !entries[newest].tag_valid
                   || (tag_valid && entries[newest].tag_valid && entries[newest].status == status
                       && 16'(entries[newest].tag + entries[newest].count) == tag);
        entries[newest].count++;
        if (!like) entries[newest].tag_valid = 0;
        count("merged");
        return;
      end
    end
    if (queue_used() >= QUEUE) fail_check("bench: queue full behind a report");
    entries.push_back(e);
  endfunction

  // receive model
  typedef enum {R_IDLE, R_HEADER, R_PAYLOAD, R_SKIP} receive_t;
  receive_t receive = R_IDLE;
  int open_serial;
  bit open_accepted, open_tagged, open_size_wrong;

  // a frame that meets the core reset before its header ends with status 6 and the tag of a good header
  bit open_lost = 0;
  bit open_either;
  logic [15:0] open_tag, open_user;
  logic [7:0] open_code;
  int open_case;
  longint last_start = -1;

  // queue room at the sync word
  // the unit decides on a count that lags by up to two pushes, so with two or three entries free
  // either outcome is right and the model takes the one the unit shows once it has seen the word
  int room_plenty = 0, room_short = 0, either_accepted = 0, either_refused = 0;

  function automatic void accept_by_room(int free);
    bit resources = unit_halves < 2 && unit_slots < SLOTS;
    open_accepted = resources && free >= 2;
    open_either = resources && free >= 2 && free < 4;
    if (resources && free >= 4) room_plenty++;
    if (resources && free < 2) room_short++;
  endfunction

  function automatic void settle_accept(bit unit_accept);
    if (open_either) begin
      open_either = 0;
      if (unit_accept) begin
        either_accepted++;
      end else begin
        either_refused++;
        open_accepted = 0;
        unit_halves--;
        unit_slots--;
      end
    end else begin
      check(unit_accept == open_accepted, $sformatf("sequence %0d: frame accepted %b, expected %b", open_serial,
                                                    unit_accept, open_accepted));
    end
  endfunction

  function automatic void close_frame(int status);
    if (open_accepted) free_resources();
    push_error(open_serial, open_lost ? LOST : open_accepted ? status : REFUSED, open_tagged, open_tag, open_user,
               open_code);
    receive = R_IDLE;
  endfunction

  function automatic void model_word(logic [2:0] kind, logic [63:0] data, int case_index);
    case (kind)
      KIND_SYNC: begin
        if (receive != R_IDLE && receive != R_SKIP) close_frame(TRUNCATED);
        count("frames");
        if (last_start >= 0 && cycle - last_start < longint'(INTERVAL)) count("early_starts");
        last_start = cycle;
        open_serial = next_serial++;
        accept_by_room(QUEUE - queue_used());
        open_lost = rst;
        if (rst) begin
          open_accepted = 0;
          open_either = 0;
        end
        open_tagged = 0;
        open_case = case_index;
        if (open_accepted) begin
          unit_halves++;
          unit_slots++;
        end
        receive = R_HEADER;
      end
      KIND_HDR_OK: begin
        open_tagged = 1;
        open_tag = data[63:48];
        open_user = data[47:32];
        open_code = data[31:24];
        open_size_wrong = data[31:24] != SIZE_CODE;

        // a wrong size is decided at the header, whatever the crc
        if (open_lost) begin
          close_frame(LOST);
          receive = R_SKIP;
        end else if (open_accepted && !open_size_wrong) receive = R_PAYLOAD;
        else begin
          close_frame(open_accepted ? SIZE_ERROR : REFUSED);
          receive = R_SKIP;
        end
      end
      KIND_HDR_BAD: close_frame(HEADER_ERROR);
      KIND_EOF: begin
        if (receive == R_SKIP) receive = R_IDLE;
        else if (!data[0]) close_frame(CRC_ERROR);
        else begin
          entries.push_back('{first: open_serial, count: 1, status: NORMAL, tag_valid: 1, tag: open_tag,
                              user: open_user, code: open_code, known: 1, optional_join: 0, report: 1,
                              case_index: open_case, counted_at_send: 1});
          report_case[open_serial] = open_case;
          report_lost[open_serial] = 0;
          report_grid[open_serial] = 0;
          report_listed[open_serial] = 0;
          waiting_offer.push_back(open_serial);
          receive = R_IDLE;
        end
      end
      KIND_STOP: if (receive != R_IDLE && receive != R_SKIP) close_frame(TRUNCATED);
                 else receive = R_IDLE;
      KIND_JUNK: begin
        count("frames");
        push_error(next_serial++, JUNK, 0, 16'h0);
      end
      default: ;
    endcase
  endfunction

  // receive stream driver, inputs change on the falling edge

  int rx_gap = 0;
  bit rx_now = 0;
  logic [15:0] next_tag = 16'hFFC0;

  typedef struct {
    logic [2:0] kind;
    logic [63:0] data;
    int case_index;
  } rx_t;

  task automatic rx_words(rx_t words[$]);
    foreach (words[i]) begin
      if (!rx_now) @(negedge clk);
      rx_now = 0;
      rx_valid = 1;
      rx_kind = words[i].kind;
      rx_data = words[i].data;
      model_word(words[i].kind, words[i].data, words[i].case_index);
      @(posedge clk);
      #1 rx_valid = 0;
      if (words[i].kind == KIND_SYNC) settle_accept(dut.accept);
      if (rx_gap > 0 && $urandom_range(99) < rx_gap) repeat ($urandom_range(1, 4)) @(posedge clk);
    end
  endtask

  function automatic logic [63:0] header(logic [15:0] tag, logic [15:0] user, logic [7:0] code);
    logic [63:0] word = {tag, user, code, 8'h0, 16'h0};
    return {word[63:16], crc16(word[63:16])};
  endfunction

  // frames and the other steps of a scenario
  typedef enum {GOOD, CRC_BAD, SIZE_WRONG, SIZE_WRONG_CRC_BAD, HEADER_BAD, CUT_HEADER_SYNC, CUT_HEADER_STOP,
                CUT_PAYLOAD_SYNC, CUT_PAYLOAD_STOP, REFUSE, OPEN_TAGGED, OPEN_HALF, JUNK_RUN, STOP_WORD,
                SKIP_TAGS, TRANSFORMS, ENGINES, READY, RX_GAP, PL_GAP, LIST_DELAY, SENT_DELAY, DELAY, WAIT_OFFERS,
                WAIT_LISTED, WAIT_ENGINE, WAIT_JOB, WAIT_ISSUED, FLUSH, WAIT_FLUSH, CORE_RESET, REISSUED,
                RESET_WORDS, DRAIN} step_kind_t;

  typedef struct {
    step_kind_t kind;
    int case_index;
    int value;
    string name;
  } step_t;

  function automatic void frame_words(step_kind_t kind, int case_index, ref rx_t words[$]);
    logic [15:0] tag = next_tag++;
    logic [15:0] user = 16'($urandom);
    int length = kind == SIZE_WRONG || kind == SIZE_WRONG_CRC_BAD ? OTHER_PAYLOAD : PAYLOAD;
    int cut = $urandom_range(1, PAYLOAD - 1);
    logic [63:0] word = header(tag, user, length == PAYLOAD ? SIZE_CODE : OTHER_CODE);
    words.delete();
    words.push_back('{KIND_SYNC, '0, case_index});
    case (kind)
      CUT_HEADER_SYNC: return;
      CUT_HEADER_STOP: begin
        words.push_back('{KIND_STOP, '0, -1});
        return;
      end
      HEADER_BAD: begin
        word[40] = ~word[40];
        words.push_back('{KIND_HDR_BAD, word, -1});
        return;
      end
      OPEN_TAGGED: begin
        words.push_back('{KIND_HDR_OK, word, -1});
        return;
      end
      OPEN_HALF: cut = PAYLOAD / 2;
      default: ;
    endcase
    words.push_back('{KIND_HDR_OK, word, -1});
    for (int i = 0; i < length; i++) begin
      if ((kind == CUT_PAYLOAD_SYNC || kind == CUT_PAYLOAD_STOP || kind == OPEN_HALF) && i == cut) break;
      words.push_back('{KIND_DATA, length == PAYLOAD ? cases[case_index].payload[i] : {$urandom, $urandom}, -1});
    end
    if (kind == CUT_PAYLOAD_STOP) words.push_back('{KIND_STOP, '0, -1});
    else if (kind != CUT_PAYLOAD_SYNC && kind != OPEN_HALF)
      words.push_back('{KIND_EOF, {63'd0, kind == GOOD || kind == SIZE_WRONG || kind == REFUSE}, -1});
  endfunction

  // transforms: take a report, read it back, release the half, start its grid

  bit transforms_on = 1;
  bit hold_grid = 0;
  int drop_epoch = 0;
  int engine_epoch = 0;
  int reps_taken = 0;
  bit taken_buffer;
  logic [3:0] taken_slot;
  int held_slot[int];
  logic [63:0] read_back[int];
  bit read_pipe[2];
  logic [10:0] addr_pipe[2];

  always @(posedge clk) begin
    if (rep_valid && rep_ready && !rst) begin
      reps_taken <= reps_taken + 1;
      taken_buffer <= rep_buffer;
      taken_slot <= rep_slot;
    end
    if (read_pipe[1]) read_back[int'(addr_pipe[1])] = rb_data;
    read_pipe[1] <= read_pipe[0];
    addr_pipe[1] <= addr_pipe[0];
    read_pipe[0] <= rb_read && !rst;
    addr_pipe[0] <= rb_addr;
  end

  typedef struct {
    int serial;
    int slot;
    longint ready;
  } list_job_t;

  list_job_t lists[$];
  int list_delay = -1;

  // the earliest waiting report whose payload matches what was read
  function automatic int match_report();
    foreach (waiting_offer[n]) begin
      int serial = waiting_offer[n];
      bit same = read_back.num() == PAYLOAD;
      for (int i = 0; i < PAYLOAD && same; i++)
        same = read_back.exists(i) && read_back[i] === cases[report_case[serial]].payload[i];
      if (same) begin
        waiting_offer.delete(n);
        return serial;
      end
    end
    return -1;
  endfunction

  initial begin : transforms
    forever begin
      automatic int epoch;
      automatic int taken;
      automatic int serial;
      automatic bit buffer;
      automatic int slot;
      automatic int delay;

      @(negedge clk);
      rep_ready = transforms_on && !rst;
      if (!rep_ready) continue;
      taken = reps_taken;
      epoch = drop_epoch;
      do @(negedge clk); while (reps_taken == taken && transforms_on && !rst);
      rep_ready = 0;
      if (reps_taken == taken || drop_epoch != epoch) continue;
      buffer = taken_buffer;
      slot = int'(taken_slot);
      if (held_slot.exists(slot))
        fail_check($sformatf("slot %0d offered while sequence %0d holds it", slot, held_slot[slot]));

      // read every payload word with random gaps
      read_back.delete();
      for (int i = 0; i < PAYLOAD && drop_epoch == epoch; i++) begin
        while ($urandom_range(99) < 15) begin
          rb_read = 0;
          @(negedge clk);
        end
        rb_read = 1;
        rb_buffer = buffer;
        rb_addr = 11'(i);
        @(negedge clk);
      end
      rb_read = 0;
      repeat (3) @(negedge clk);
      if (drop_epoch != epoch) continue;
      serial = match_report();
      if (serial < 0) begin
        fail_check($sformatf("report read from half %0d slot %0d matches no waiting report", buffer, slot));
        continue;
      end
      held_slot[slot] = serial;
      rb_release = 1;
      rb_release_buffer = buffer;
      @(negedge clk);
      rb_release = 0;
      unit_halves--;
      resource_changed = cycle;

      // grid start, never in the cycles of an engine flush
      repeat ($urandom_range(0, 40)) @(negedge clk);
      while (hold_grid && drop_epoch == epoch) @(negedge clk);
      if (drop_epoch != epoch) continue;
      grid_started = 1;
      grid_started_slot = 4'(slot);
      report_grid[serial] = 1;
      @(negedge clk);
      grid_started = 0;
      delay = list_delay >= 0 ? list_delay : cases[report_case[serial]].passes * 60 + int'($urandom_range(0, 400));
      lists.push_back('{serial: serial, slot: slot, ready: cycle + longint'(delay)});
    end
  end

  // engines: pair lists in any order once ready, with gaps

  bit engines_on = 1;
  bit engine_busy = 0;
  bit pl_moved = 0;
  int pl_gap = 20;

  always @(posedge clk) pl_moved <= pl_valid && pl_ready && !rst;

  initial begin : engines
    forever begin
      automatic int ready[$];
      automatic list_job_t job;
      automatic logic [63:0] words[$];
      automatic int epoch;

      @(negedge clk);
      ready.delete();
      if (!engines_on || hold_grid || engine_flush || rst) continue;
      foreach (lists[i]) if (lists[i].ready <= cycle) ready.push_back(i);
      if (ready.size() == 0) continue;
      begin
        automatic int pick = ready[$urandom_range(ready.size() - 1)];
        job = lists[pick];
        lists.delete(pick);
      end
      words = cases[report_case[job.serial]].pairs;
      words[0][3:0] = 4'(job.slot);
      epoch = engine_epoch;
      engine_busy = 1;
      foreach (words[i]) begin
        while ($urandom_range(99) < pl_gap) begin
          pl_valid = 0;
          @(negedge clk);
        end
        if (hold_grid || engine_epoch != epoch) break;
        pl_valid = 1;
        pl_first = i == 0;
        pl_last = i == words.size() - 1;
        pl_data = words[i];
        do @(negedge clk); while (!pl_moved && !hold_grid && engine_epoch == epoch);
        if (!pl_moved) break;
        if (i == words.size() - 1) report_listed[job.serial] = 1;
      end
      pl_valid = 0;
      pl_first = 0;
      pl_last = 0;
      engine_busy = 0;
    end
  end

  // result jobs

  int ready_percent = 70;
  logic [63:0] job_words[$];
  int jobs_done = 0;
  int normal_done = 0;

  initial forever begin
    @(negedge clk);
    job_ready = $urandom_range(99) < ready_percent;
  end

  function automatic void retire(entry_t e);
    jobs_done++;
    if (e.report) begin
      report_case.delete(e.first);
      report_lost.delete(e.first);
      report_grid.delete(e.first);
      report_listed.delete(e.first);
      unit_slots--;
      resource_changed = cycle;
    end
  endfunction

  function automatic void check_job();
    entry_t e;
    logic [63:0] head = job_words[0];
    int serial = int'(head[47:32]);
    int pairs;
    string what;

    // a job that skips sequence numbers or repeats one is reported once and the bench realigns
    while (entries.size() > 0 && 16'(entries[0].first - serial) > 16'h8000) begin
      fail_check($sformatf("no job for sequence %0d (status %0d), next job is for sequence %0d", entries[0].first,
                           entries[0].status, serial));
      retire(entries.pop_front());
    end
    if (entries.size() == 0 || 16'(entries[0].first) != 16'(serial)) begin
      fail_check($sformatf("job %h for sequence %0d, which expects none now", head, serial));
      e.first = -1;
      issued.push_back(e);
      return;
    end

    e = entries.pop_front();
    what = $sformatf("job for sequence %0d", e.first);
    while (e.status != NORMAL && !e.report && !e.tag_valid && int'(head[26:16]) > e.count && entries.size() > 0
           && entries[0].optional_join) begin
      e.count += entries[0].count;
      count("merged");
      retire(entries.pop_front());
      jobs_done--;
    end
    if (e.report && report_lost[e.first]) e.status = LOST;
    pairs = e.status == NORMAL ? cases[e.case_index].pairs.size() - 1 : e.count;
    check(head[31:28] == 4'(e.status) && head[27] == e.tag_valid && head[26:16] == 11'(pairs)
          && (!e.tag_valid || head[63:48] == e.tag) && head[15:0] == 16'h0,
          $sformatf("%s: header %h is status %0d tag valid %0d tag %h count %0d, expected %0d %0d %h %0d", what,
                    head, head[31:28], head[27], head[63:48], head[26:16], e.status, e.tag_valid, e.tag, pairs));
    if (e.status == NORMAL) begin
      order_case_t c = cases[e.case_index];
      logic [63:0] info = {e.user, 8'(c.shift), e.code, 31'h0, flip_expected && e.case_index == 0};
      normal_done++;
      check(job_words.size() == c.pairs.size() + 1,
            $sformatf("%s (%s): %0d words, expected %0d", what, c.name, job_words.size(), c.pairs.size() + 1));
      if (job_words.size() > 1)
        check(job_words[1] == info, $sformatf("%s (%s): info %h, expected %h", what, c.name, job_words[1], info));
      for (int i = 2; i < job_words.size() && i <= c.pairs.size(); i++)
        check(job_words[i] == c.pairs[i - 1], $sformatf("%s (%s): descriptor %0d is %h, expected %h", what,
                                                         c.name, i - 2, job_words[i], c.pairs[i - 1]));
    end else begin
      logic [63:0] info = e.known ? {e.user, 8'h0, e.code, 32'h0} : 64'h0;
      check(job_words.size() == 2 && job_words[1] == info,
            $sformatf("%s: error job of %0d words with info %h, expected 2 words and info %h", what,
                      job_words.size(), job_words.size() > 1 ? job_words[1] : 64'h0, info));
    end
    retire(e);
    issued.push_back(e);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      job_words.delete();
    end else begin
      // the slot is free once the job of its report is on offer
      if (job_valid && job_words.size() == 0) begin
        automatic int offered[$];
        foreach (held_slot[s]) if (held_slot[s] == int'(job_data[47:32])) offered.push_back(s);
        foreach (offered[i]) held_slot.delete(offered[i]);
      end
      if (job_valid && job_ready) begin
        job_words.push_back(job_data);
        if (job_last) begin
          check_job();
          job_words.delete();
          schedule_sent();
        end
      end
    end
  end

  // result link, one result_sent pulse per issued job in order
  // the unit takes a pulse only when it was out of reset in the cycle before, and the issued list follows
  // that rule. pulses still waiting when rst rises are dropped.
  localparam longint SENT_SPACING = 8;
  localparam int UNSENT_LIMIT = 3;

  longint send_at[$];
  longint last_pulse = -SENT_SPACING;
  int sent_low = 8, sent_high = 400;
  int unsent_most = 0;
  int sent_pulses = 0;
  bit core_in_reset = 1;

  function automatic void schedule_sent();
    send_at.push_back(cycle + longint'($urandom_range(sent_low, sent_high)));
    if (issued.size() > unsent_most) unsent_most = issued.size();
    check(issued.size() <= UNSENT_LIMIT, $sformatf("%0d results issued and not sent", issued.size()));
  endfunction

  always @(posedge clk) begin
    if (result_sent && !core_in_reset) begin
      sent_pulses++;
      // a report is counted once its result has left the link
      if (issued.size() == 0) begin
        fail_check("bench: result_sent with no result issued");
      end else begin
        automatic entry_t e = issued.pop_front();
        if (e.counted_at_send) count(e.status == NORMAL ? "results_normal" : "lost");
      end
    end
    core_in_reset <= rst || board_rst;

    if (rst || board_rst) begin
      send_at.delete();
      result_sent <= 0;
    end else if (send_at.size() > 0 && send_at[0] <= cycle && cycle - last_pulse >= SENT_SPACING) begin
      void'(send_at.pop_front());
      last_pulse = cycle;
      result_sent <= 1;
    end else begin
      result_sent <= 0;
    end
  end

  // nothing may be offered or accepted while the unit is in reset
  always @(posedge clk)
    if (rst && (job_valid || rep_valid || pl_ready))
      fail_check($sformatf("in reset job_valid %b rep_valid %b pl_ready %b", job_valid, rep_valid, pl_ready));

  // resets and flushes

  int reissued = 0;

  // a report that comes back, issued or not, leaves with status 6 and its own tag
  function automatic entry_t lost_report(entry_t e);
    e.report = 0;
    e.status = LOST;
    e.count = 1;
    e.optional_join = 0;
    return e;
  endfunction

  task automatic core_reset(int length);
    @(negedge clk);
    rst = 1;
    drop_epoch++;
    engine_epoch++;
    lists.delete();
    held_slot.delete();
    waiting_offer.delete();
    rb_read = 0;
    rb_release = 0;
    grid_started = 0;

    // a result_sent pulse in the cycle rst rises still counts, so the queue is read a cycle later
    @(negedge clk);
    foreach (entries[i])
      if (entries[i].report) entries[i] = lost_report(entries[i]);
    reissued = 0;
    while (issued.size() > 0) begin
      entry_t e = issued.pop_back();
      if (e.first < 0) continue;
      e.optional_join = 0;
      entries.push_front(e.report ? lost_report(e) : e);
      reissued++;
    end
    if (receive == R_HEADER) begin
      open_lost = 1;
      open_accepted = 0;
    end else begin
      if (receive == R_PAYLOAD) push_error(open_serial, LOST, open_tagged, open_tag, open_user, open_code);
      receive = R_IDLE;
    end
    unit_halves = 0;
    unit_slots = 0;
    repeat (length - 1) @(negedge clk);
  endtask

  // the unit frees the slots of lost reports only as their jobs leave
  task automatic flush_engines(int length);
    hold_grid = 1;
    while (engine_busy) @(negedge clk);
    @(negedge clk);
    engine_flush = 1;
    engine_epoch++;
    foreach (report_grid[s]) if (report_grid[s] && !report_listed[s]) report_lost[s] = 1;
    lists.delete();
    repeat (length) @(negedge clk);
    engine_flush = 0;
    hold_grid = 0;
  endtask

  // flushes run beside the receive stream
  int flush_length = 0;

  initial forever begin
    @(negedge clk);
    if (flush_length > 0) begin
      flush_engines(flush_length);
      flush_length = 0;
    end
  end

  // scenario bookkeeping

  longint snapshot[string];

  function automatic longint counter(string name);
    case (name)
      "frames": return longint'(frames);
      "results_normal": return longint'(results_normal);
      "header_errors": return longint'(header_errors);
      "crc_errors": return longint'(crc_errors);
      "truncated": return longint'(truncated);
      "size_errors": return longint'(size_errors);
      "refused": return longint'(refused);
      "lost": return longint'(lost);
      "junk_runs": return longint'(junk_runs);
      "early_starts": return longint'(early_starts);
      "merged": return longint'(merged);
      default: return -1;
    endcase
  endfunction

  string counter_names[11] = '{"frames", "results_normal", "header_errors", "crc_errors", "truncated", "size_errors",
                               "refused", "lost", "junk_runs", "early_starts", "merged"};

  function automatic void take_snapshot();
    foreach (counter_names[i]) begin
      string name = counter_names[i];
      if (!totals.exists(name)) totals[name] = 0;
      snapshot[name] = counter(name) - longint'(totals[name]);
    end
  endfunction

  task automatic drain(string scenario, int limit, bit early = 1);
    int n = 0;
    while ((entries.size() > 0 || lists.size() > 0 || waiting_offer.size() > 0 || issued.size() > 0) && n < limit)
    begin
      @(posedge clk);
      n++;
    end
    if (entries.size() > 0) begin
      fail_check($sformatf("%s: %0d jobs missing after %0d cycles, next for sequence %0d", scenario,
                           entries.size(), limit, entries[0].first));
      entries.delete();
    end else pass_check();
    repeat (20) @(posedge clk);
    check(!job_valid, $sformatf("%s: job_valid high with no job left", scenario));

    // counters move with the results
    count("results_normal", 0);
    foreach (counter_names[i]) begin
      string name = counter_names[i];
      if (name == "early_starts" && !early) continue;
      check(counter(name) - snapshot[name] == longint'(totals[name]),
            $sformatf("%s: counter %s is %0d, expected %0d", scenario, name, counter(name) - snapshot[name],
                      totals[name]));
    end
    check(next_sequence == 16'(next_serial), $sformatf("%s: next_sequence %0d, expected %0d", scenario,
                                                       next_sequence, 16'(next_serial)));
    $display("tb: %s done, %0d jobs, %0d normal", scenario, jobs_done, normal_done);
    take_snapshot();
  endtask

  // scenario steps, played in order by one process

  step_t steps[$];

  function automatic void add(step_kind_t kind, int case_index = 0, int value = 0, string name = "");
    steps.push_back('{kind: kind, case_index: case_index, value: value, name: name});
  endfunction

  task automatic wait_until(ref bit condition, input string what);
    int n = 0;
    while (!condition && n < 400000) begin
      @(posedge clk);
      n++;
    end
    if (!condition) fail_check($sformatf("bench: %s never happened", what));
  endtask

  bit condition;

  always @(posedge clk) begin
    case (steps.size() > 0 ? steps[0].kind : DELAY)
      WAIT_OFFERS: condition <= waiting_offer.size() == 0;
      WAIT_LISTED: condition <= lists.size() > 0;
      WAIT_ENGINE: condition <= engine_busy;
      WAIT_JOB: condition <= job_words.size() > 0;
      WAIT_ISSUED: condition <= issued.size() >= steps[0].value;
      WAIT_FLUSH: condition <= flush_length == 0;
      default: condition <= (unit_halves < 2 && unit_slots < SLOTS && cycle - resource_changed >= 8)
                           || (steps.size() > 0 && steps[0].kind == REFUSE);
    endcase
  end

  initial begin : player
    rx_t words[$];
    forever begin
      wait (steps.size() > 0);
      case (steps[0].kind)
        TRANSFORMS: transforms_on = steps[0].value != 0;
        ENGINES: engines_on = steps[0].value != 0;
        READY: ready_percent = steps[0].value;
        RX_GAP: rx_gap = steps[0].value;
        PL_GAP: pl_gap = steps[0].value;
        LIST_DELAY: list_delay = steps[0].value;
        SENT_DELAY: begin
          sent_low = steps[0].case_index;
          sent_high = steps[0].value;
        end
        SKIP_TAGS: next_tag += 16'(steps[0].value);
        FLUSH: flush_length = steps[0].value;
        DELAY: repeat (steps[0].value) @(posedge clk);
        WAIT_OFFERS, WAIT_LISTED, WAIT_ENGINE, WAIT_ISSUED, WAIT_FLUSH: begin
          @(posedge clk);
          @(posedge clk);
          wait_until(condition, steps[0].kind.name());
        end
        WAIT_JOB: begin
          automatic int n = 0;
          while (job_words.size() == 0 && n < steps[0].value) begin
            @(posedge clk);
            n++;
          end
        end
        CORE_RESET: begin
          core_reset(steps[0].value);
          rst = 0;
          rx_now = 1;
          $display("tb: core reset issues %0d results again", reissued);
        end
        // a sync word ahead of the reset, its header in the reset, a frame and a junk run in it, and a
        // sync word in the reset's last cycle whose header follows the release
        RESET_WORDS: begin
          rx_words('{'{KIND_SYNC, '0, -1}});
          core_reset(4);
          rx_words('{'{KIND_HDR_OK, header(next_tag, 16'h0A0A, SIZE_CODE), -1},
                     '{KIND_SYNC, '0, -1},
                     '{KIND_HDR_BAD, header(next_tag + 16'd1, 16'h0A0B, SIZE_CODE) ^ 64'd1, -1},
                     '{KIND_JUNK, 64'h1111_2222_3333_4444, -1},
                     '{KIND_SYNC, '0, -1}});
          @(negedge clk);
          rst = 0;
          rx_now = 1;
          rx_words('{'{KIND_HDR_OK, header(next_tag + 16'd2, 16'h0A0C, SIZE_CODE), -1}});
          next_tag += 16'd3;
        end
        REISSUED: check(reissued == steps[0].value,
                        $sformatf("bench: %0d results issued again at the core reset, %0d planned", reissued,
                                  steps[0].value));
        DRAIN: drain(steps[0].name, steps[0].value, steps[0].case_index != 0);
        default: begin
          if (steps[0].kind == JUNK_RUN) begin
            words = '{'{KIND_JUNK, {$urandom, $urandom}, -1}};
          end else if (steps[0].kind == STOP_WORD) begin
            words = '{'{KIND_STOP, '0, -1}};
          end else begin
            frame_words(steps[0].kind, steps[0].case_index, words);
            if (steps[0].kind == REFUSE) begin
              if (unit_halves < 2 && unit_slots < SLOTS) fail_check("bench: refusal step found resources free");
            end else if (!rx_now) begin
              @(posedge clk);
              @(posedge clk);
              wait_until(condition, "a free half and slot");
            end
          end
          rx_words(words);
        end
      endcase
      void'(steps.pop_front());
    end
  end

  task automatic play();
    wait (steps.size() == 0);
  endtask

  task automatic run_plan();
    string listed[$];
    int multipath_case, single_case, zero_case, weak_case;

    case_names(listed);
    foreach (listed[i]) load_case(listed[i]);
    if (cases.size() == 0) fail_check("no cases given");
    if (cases.size() == 0 || failed > 0) finish_bench();
    multipath_case = find_case("multipath");
    single_case = find_case("single");
    zero_case = find_case("zero");
    weak_case = find_case("weak");
    $display("tb: %0d cases, %0d payload words a report", cases.size(), PAYLOAD);

    #1 rst = 1;
    board_rst = 1;
    repeat (8) @(posedge clk);
    #1 rst = 0;
    board_rst = 0;
    repeat (4) @(posedge clk);
    take_snapshot();

    // normal reports, the second one paced and every later one early
    add(GOOD, 0);
    add(DELAY, 0, INTERVAL + 100);
    foreach (cases[i]) add(GOOD, i);
    add(DRAIN, 1, 200000, "normal reports");

    // a full report then early-stopped ones, with the lists back out of order
    add(RX_GAP, 0, 10);
    add(GOOD, multipath_case);
    add(GOOD, single_case);
    add(GOOD, zero_case);
    add(GOOD, weak_case);
    add(GOOD, single_case);
    add(DRAIN, 1, 200000, "lists out of order");

    // every frame error between good reports
    add(HEADER_BAD, single_case);
    add(CRC_BAD, weak_case);
    add(SIZE_WRONG, zero_case);
    add(SIZE_WRONG_CRC_BAD, zero_case);
    add(GOOD, single_case);
    add(CUT_HEADER_SYNC, zero_case);
    add(CUT_PAYLOAD_SYNC, single_case);
    add(GOOD, weak_case);
    add(CUT_HEADER_STOP, zero_case);
    add(CUT_PAYLOAD_STOP, single_case);
    add(JUNK_RUN);
    add(JUNK_RUN);
    add(GOOD, multipath_case);
    add(JUNK_RUN);
    add(GOOD, zero_case);
    add(DRAIN, 1, 200000, "frame errors");

    // both halves busy while the transforms stall
    add(TRANSFORMS, 0, 0);
    add(GOOD, single_case);
    add(GOOD, zero_case);
    add(DELAY, 0, 20);
    add(REFUSE, weak_case);
    add(TRANSFORMS, 0, 1);
    add(GOOD, multipath_case);
    add(DRAIN, 1, 200000, "report buffer full");

    // every slot held while the engines stall
    add(ENGINES, 0, 0);
    for (int i = 0; i < SLOTS; i++) add(GOOD, i % cases.size());
    add(WAIT_OFFERS);
    add(DELAY, 0, 60);
    add(REFUSE, single_case);
    add(ENGINES, 0, 1);
    add(GOOD, zero_case);
    add(DRAIN, 1, 400000, "slots full");

    // error results use up sequence numbers while one report waits
    add(LIST_DELAY, 0, 15000);
    add(GOOD, multipath_case);
    add(WAIT_LISTED);
    add(LIST_DELAY, 0, -1);
    for (int i = 0; i < 5; i++) begin
      add(HEADER_BAD, zero_case);
      add(JUNK_RUN);
      add(CUT_HEADER_STOP, zero_case);
    end
    add(GOOD, single_case);
    add(GOOD, weak_case);
    add(CRC_BAD, zero_case);
    add(GOOD, single_case);
    add(DRAIN, 1, 400000, "errors behind a waiting report");

    // a junk flood while a report waits, then a tagged error
    add(LIST_DELAY, 0, 6000);
    add(GOOD, multipath_case);
    add(WAIT_LISTED);
    add(LIST_DELAY, 0, -1);
    for (int i = 0; i < 70; i++) add(JUNK_RUN);
    add(CRC_BAD, weak_case);
    add(GOOD, single_case);
    add(DRAIN, 1, 400000, "junk flood");

    // engine flush with grids started, a list half sent and reports still waiting
    add(PL_GAP, 0, 60);
    add(LIST_DELAY, 0, 3000);
    add(GOOD, multipath_case);
    add(GOOD, weak_case);
    add(LIST_DELAY, 0, 0);
    add(GOOD, single_case);
    add(WAIT_ENGINE);
    add(DELAY, 0, $urandom_range(1, 6));
    add(LIST_DELAY, 0, -1);
    add(FLUSH, 0, 8);
    add(GOOD, zero_case);
    add(WAIT_FLUSH);
    add(GOOD, single_case);
    add(GOOD, weak_case);
    add(PL_GAP, 0, 20);
    add(DRAIN, 1, 400000, "engine flush");

    // core reset with a job half taken and a frame half received, then a sync in the first cycle
    add(READY, 0, 30);
    add(GOOD, single_case);
    add(CRC_BAD, zero_case);
    add(GOOD, weak_case);
    add(OPEN_HALF, multipath_case);
    add(WAIT_JOB, 0, 20000);
    add(CORE_RESET, 0, 10);
    add(GOOD, single_case);
    add(READY, 0, 70);
    add(GOOD, weak_case);
    add(DRAIN, 0, 400000, "core reset");

    // core reset with three results issued and not sent, two errors held back by the limit and a report
    // waiting for its list
    add(SENT_DELAY, 10000, 14000);
    add(GOOD, single_case);
    add(CRC_BAD, zero_case);
    add(JUNK_RUN);
    add(WAIT_ISSUED, 0, 3);
    add(CRC_BAD, weak_case);
    add(HEADER_BAD, zero_case);
    add(LIST_DELAY, 0, 30000);
    add(GOOD, weak_case);
    add(WAIT_LISTED);
    add(LIST_DELAY, 0, -1);
    add(CORE_RESET, 0, 10);
    add(REISSUED, 0, 3);
    add(SENT_DELAY, 8, 400);
    add(GOOD, multipath_case);
    add(DRAIN, 0, 400000, "core reset with results unsent");

    // frame starts and headers that the ingress close delivers through a core reset
    add(GOOD, single_case);
    add(RESET_WORDS);
    add(GOOD, weak_case);
    add(DRAIN, 0, 400000, "receive words in a core reset");

    // queue overflow with the result side stalled
    add(READY, 0, 0);
    add(RX_GAP, 0, 0);
    add(DELAY, 0, 20);
    for (int i = 0; i < QUEUE + 2; i++) add(OPEN_TAGGED, zero_case);
    add(HEADER_BAD, zero_case);
    add(JUNK_RUN);
    add(SKIP_TAGS, 0, 3);
    add(OPEN_TAGGED, zero_case);
    add(STOP_WORD);
    add(DELAY, 0, 50);
    add(READY, 0, 70);
    add(DRAIN, 1, 400000, "queue overflow");
    add(GOOD, multipath_case);
    add(GOOD, single_case);
    add(DRAIN, 1, 200000, "after overflow");

    play();
    $display("tb: queue room at the sync word, %0d accepted with 4 or more free, %0d accepted and %0d refused with 2 or 3, %0d refused with fewer than 2",
             room_plenty, either_accepted, either_refused, room_short);
    check(either_accepted + either_refused > 0, "bench: no frame met a queue with 2 or 3 entries free");
    check(room_short > 0, "bench: no frame met a queue with fewer than 2 entries free");
    check(unsent_most == UNSENT_LIMIT, $sformatf("bench: at most %0d results were waiting to be sent", unsent_most));
    $display("tb: %0d jobs, %0d normal, %0d sequence numbers, %0d result_sent pulses", jobs_done, normal_done,
             next_serial, sent_pulses);
    finish_bench();
  endtask

  initial run_plan();

  initial begin
    #(64'd40_000_000_000);
    fail_check("bench timeout");
    finish_bench();
  end

endmodule
