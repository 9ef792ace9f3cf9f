package adp_tb_frames_pkg;
  import adp_tb_case_pkg::*;

  localparam logic [63:0] IDLE = 64'h3C5A_3C5A_3C5A_3C5A;
  localparam logic [63:0] SYNC = 64'h8000_8000_8000_8000;

  localparam logic [3:0] NORMAL = 4'd0;
  localparam logic [3:0] HEADER = 4'd1;
  localparam logic [3:0] CRC = 4'd2;
  localparam logic [3:0] TRUNCATED = 4'd3;
  localparam logic [3:0] SIZE = 4'd4;
  localparam logic [3:0] REFUSED = 4'd5;
  localparam logic [3:0] LOST = 4'd6;
  localparam logic [3:0] JUNK = 4'd7;

  // one model case of the image
  typedef struct {
    string name;
    words_t report;
    words_t result;
    int pairs;
    int stop_shift;
  } case_t;

  // checks

  function automatic logic [15:0] crc16(logic [47:0] data);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [63:0] word);
    for (int i = 63; i >= 0; i--) crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ word[i]) ? 32'h04C1_1DB7 : 32'h0);
    return crc;
  endfunction

  // over words first to last, both included
  function automatic logic [31:0] crc32(words_t words, int first, int last);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int n = first; n <= last; n++) crc = crc32_step(crc, words[n]);
    return crc;
  endfunction

  function automatic logic [63:0] with_check(logic [63:0] header);
    return {header[63:16], crc16(header[63:16])};
  endfunction

  // frame with a new header and both checks made again
  function automatic words_t reframe(words_t frame, logic [63:0] header);
    words_t copy = frame;
    int last = copy.size() - 1;
    copy[1] = with_check(header);
    copy[last] = {crc32(copy, 1, last - 1), 32'h0};
    return copy;
  endfunction

  function automatic words_t retag_report(words_t frame, logic [15:0] tag);
    return reframe(frame, {tag, frame[1][47:0]});
  endfunction

  function automatic words_t expected_result(words_t frame, logic [15:0] tag, logic [15:0] sequence_number);
    return reframe(frame, {tag, sequence_number, frame[1][31:0]});
  endfunction

  function automatic int result_length(logic [63:0] header, int columns, int bin_count);
    if (header[31:28] != NORMAL) return 4;
    return 4 + int'(header[26:16]) * (1 + columns * 4 + bin_count);
  endfunction

  function automatic logic [7:0] size_code(int columns, int bin_count);
    return {6'd0, bin_count == 52, columns == 8};
  endfunction

  function automatic bit same_words(words_t a, words_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // cases

  // the bench checks must agree with the model frames, or nothing else can be trusted
  function automatic void check_frame(words_t frame, string what);
    int last = frame.size() - 1;
    check(frame[0] == SYNC, $sformatf("%s does not start with a sync word", what));
    check(crc16(frame[1][63:16]) == frame[1][15:0],
          $sformatf("%s: bench header check %h, model %h", what, crc16(frame[1][63:16]), frame[1][15:0]));
    check({crc32(frame, 1, last - 1), 32'h0} == frame[last],
          $sformatf("%s: bench crc %h, model %h", what, crc32(frame, 1, last - 1), frame[last]));
  endfunction

  function automatic bit load_case(string name, output case_t loaded);
    longint meta[string];
    loaded.name = name;
    loaded.pairs = 0;
    if (!load_words({case_path(name), "/report.hex"}, loaded.report)) return 0;
    if (!load_words({case_path(name), "/result.hex"}, loaded.result)) return 0;
    if (read_meta({case_path(name), "/meta.txt"}, meta) < 0) return 0;
    check_frame(loaded.report, {name, " report"});
    check_frame(loaded.result, {name, " result"});
    loaded.pairs = int'(loaded.result[1][26:16]);
    loaded.stop_shift = int'(meta_value(meta, "stop_shift", name));
    return 1;
  endfunction

endpackage
