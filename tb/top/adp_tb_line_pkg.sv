package adp_tb_line_pkg;
  import adp_tb_case_pkg::*;
  import adp_tb_frames_pkg::*;

  // Faults on the line. A fault acts at bit index position of the sender's stream, counted from the first bit
  // of frame ref_id, and each lane shows the change when that bit would reach its pin. A pause freezes clock
  // and lanes for pause_us, and shift moves the lanes of the mask by that many bits, later for a positive
  // shift (bits repeated) and earlier for a negative one (bits lost). Noise inverts bits of the mask's lanes
  // for noise_bits bits, chosen by a fixed sequence that corrupts every lane word it covers. A stop in an idle
  // word stops the clock after that bit as a reboot does.
  class fault_t;
    string name;
    int ref_id;
    longint position;
    real pause_us = 0.0;
    int shift = 0;
    logic [3:0] lanes = 4'hF;
    int noise_bits = 0;
    real stop_us = 0.0;
    realtime at_time = 0;
    bit done = 0;
    realtime start_time = 0;
    realtime end_time = 0;
  endclass

  // what the framer makes of a frame and the idle words around it when some lanes slip, taken at the word
  // boundary that the link was aligned on before the slip
  typedef struct {
    logic [3:0] status;
    bit tag_valid;
    logic [15:0] tag;
  } line_result_t;

  typedef struct {
    line_result_t results[$];
    int junk_runs;
    int header_errors;
    int crc_errors;
    int syncs;
    bit good_header;
    bit declared;
    int declared_word;
    logic [3:0] lanes;
    bit junk_rule;
  } line_view_t;

  typedef enum {OUTSIDE, JUNK_RUN, HEADER_WORD, PAYLOAD, CRC_WORD, DISCARD} framer_state_t;

  function automatic int payload_words(logic [7:0] code);
    case (code)
      8'd0: return 768;
      8'd1: return 1536;
      8'd2: return 832;
      8'd3: return 1664;
      default: return -1;
    endcase
  endfunction

  function automatic bit idle_rotation(logic [15:0] lane_word);
    logic [15:0] idle_lane = IDLE[15:0];
    for (int r = 1; r < 16; r++) if (lane_word == ((idle_lane << r) | (idle_lane >> (16 - r)))) return 1;
    return 0;
  endfunction

  // The stream holds idle_before idle words, the frame and eight idle words. From position on, counted in bits
  // from the frame's first bit, the lanes of the mask lose -shift bits or repeat the shift bits ahead of it.
  // The view stops at the declaration of the slipped idle rule, four words in a row with a rotated idle lane
  // word on one lane outside a frame.
  function automatic void view_clear(output line_view_t view);
    view.results.delete();
    view.junk_runs = 0;
    view.header_errors = 0;
    view.crc_errors = 0;
    view.syncs = 0;
    view.good_header = 0;
    view.declared = 0;
    view.declared_word = 0;
    view.lanes = '0;
    view.junk_rule = 0;
  endfunction

  // A run of non-idle words outside a frame, from word start for words words and counted from the sync word of the
  // next frame, is declared by the junk run rule at its 2,048th word whatever lies between the run and the sync
  // word. The framer takes the three words after that one, the third as the cut word. A sync word in the first two
  // keeps its header, one in the third is cut, and a later one is taken as one that comes before the link is
  // aligned again. header_status is what the frame's header decides (HEADER, SIZE, REFUSED or NORMAL).
  localparam int JUNK_LIMIT = 2048;

  function automatic void junk_limit_view(int start, int words, logic [3:0] header_status,
                                          output line_view_t view);
    int after = -(start + JUNK_LIMIT - 1);
    if (words < JUNK_LIMIT || start + words > 0)
      $fatal(1, "a run of %0d words from word %0d does not reach the junk run limit ahead of the sync word", words,
             start);

    view_clear(view);
    view.results.push_back('{JUNK, 0, '0});
    view.junk_runs = 1;
    view.declared = 1;
    view.junk_rule = 1;

    if (after <= 2) begin
      view.syncs = 1;
      if (header_status == HEADER) begin
        view.header_errors = 1;
        view.results.push_back('{HEADER, 0, '0});
      end else begin
        view.good_header = 1;
        view.results.push_back('{header_status == NORMAL ? TRUNCATED : header_status, 1, '0});
      end
    end else if (after == 3) begin
      view.syncs = 1;
      view.results.push_back('{header_status == REFUSED ? REFUSED : TRUNCATED, 0, '0});
    end
  endfunction

  function automatic void line_view(words_t frame, logic [7:0] image_code, int idle_before, longint position,
                                    int shift, logic [3:0] lanes, output line_view_t view);
    words_t stream;
    bit lane_bits[4][$];
    int first = idle_before * 16;
    int start;
    framer_state_t state = OUTSIDE;
    int left = 0;
    logic [31:0] crc = '0;
    logic [3:0] size_status = NORMAL;
    logic [15:0] tag = '0;
    int slipped[4] = '{0, 0, 0, 0};
    int words;

    view_clear(view);

    for (int i = 0; i < idle_before; i++) stream.push_back(IDLE);
    foreach (frame[i]) stream.push_back(frame[i]);
    for (int i = 0; i < 8; i++) stream.push_back(IDLE);

    // lane bit streams, then the slip
    start = first + int'(position);
    for (int lane = 0; lane < 4; lane++) begin
      foreach (stream[w]) for (int j = 0; j < 16; j++) lane_bits[lane].push_back(stream[w][16 * lane + 15 - j]);
      if (!lanes[lane]) continue;
      if (shift < 0) begin
        for (int n = 0; n < -shift; n++) lane_bits[lane].delete(start);
      end else begin
        for (int n = 0; n < shift; n++)
          lane_bits[lane].insert(start + n, lane_bits[lane][start - shift + n]);
      end
    end

    // framing on the old word boundary
    words = stream.size() - 1;
    for (int w = 0; w < words; w++) begin
      logic [63:0] word;
      bit outside;
      for (int lane = 0; lane < 4; lane++)
        for (int j = 0; j < 16; j++) word[16 * lane + 15 - j] = lane_bits[lane][16 * w + j];

      outside = state == OUTSIDE || state == JUNK_RUN || state == DISCARD;
      for (int lane = 0; lane < 4; lane++) begin
        if (outside && idle_rotation(word[16 * lane +: 16])) slipped[lane]++;
        else slipped[lane] = 0;
        if (slipped[lane] >= 4) view.lanes[lane] = 1;
      end
      if (view.lanes != '0) begin
        view.declared = 1;
        view.declared_word = w - idle_before;
        return;
      end

      if (word == SYNC) begin
        if (state == HEADER_WORD) view.results.push_back('{TRUNCATED, 0, '0});
        if (state == PAYLOAD || state == CRC_WORD) view.results.push_back('{TRUNCATED, 1, tag});
        view.syncs++;
        state = HEADER_WORD;
        continue;
      end
      case (state)
        OUTSIDE, JUNK_RUN, DISCARD: begin
          if (word == IDLE) begin
            state = OUTSIDE;
          end else if (state == OUTSIDE) begin
            view.junk_runs++;
            view.results.push_back('{JUNK, 0, '0});
            state = JUNK_RUN;
          end
        end
        HEADER_WORD: begin
          logic [7:0] code = word[31:24];
          if (crc16(word[63:16]) == word[15:0] && word[31:26] == '0 && payload_words(code) > 0) begin
            view.good_header = 1;
            tag = word[63:48];
            size_status = code == image_code ? NORMAL : SIZE;
            left = payload_words(code);
            crc = crc32_step(32'hFFFF_FFFF, word);
            state = PAYLOAD;
          end else begin
            view.header_errors++;
            view.results.push_back('{HEADER, 0, '0});
            state = DISCARD;
          end
        end
        PAYLOAD: begin
          crc = crc32_step(crc, word);
          left--;
          if (left == 0) state = CRC_WORD;
        end
        CRC_WORD: begin
          if (word[63:32] != crc) view.crc_errors++;
          if (size_status != NORMAL) view.results.push_back('{size_status, 1, tag});
          else if (word[63:32] != crc) view.results.push_back('{CRC, 1, tag});
          else view.results.push_back('{NORMAL, 1, tag});
          state = OUTSIDE;
        end
      endcase
    end
  endfunction

endpackage
