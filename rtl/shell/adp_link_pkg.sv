package adp_link_pkg;

  localparam logic [15:0] IDLE_LANE = 16'h3C5A;
  localparam logic [15:0] SYNC_LANE = 16'h8000;
  localparam logic [63:0] IDLE_WORD = {4{IDLE_LANE}};
  localparam logic [63:0] SYNC_WORD = {4{SYNC_LANE}};

  // receive stream kinds
  localparam logic [2:0] KIND_SYNC = 3'd1;
  localparam logic [2:0] KIND_HDR_OK = 3'd2;
  localparam logic [2:0] KIND_HDR_BAD = 3'd3;
  localparam logic [2:0] KIND_DATA = 3'd4;
  localparam logic [2:0] KIND_EOF = 3'd5;
  localparam logic [2:0] KIND_JUNK = 3'd6;
  localparam logic [2:0] KIND_STOP = 3'd7;

  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [15:0] data);
    for (int i = 15; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [15:0] data);
    for (int i = 15; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[i]) ? 32'h04C1_1DB7 : 32'h0000_0000);
    return crc;
  endfunction

  // payload words for the four size codes
  function automatic logic [10:0] payload_words(logic [1:0] size_code);
    case (size_code)
      2'd0: return 11'd768;
      2'd1: return 11'd1536;
      2'd2: return 11'd832;
      default: return 11'd1664;
    endcase
  endfunction

  // a lane's bit time from its locked offset {cycle, position}, a later lane at a larger value
  function automatic logic [3:0] offset_time(logic [3:0] offset);
    return {offset[3:2], 2'b00} - {2'b00, offset[1:0]};
  endfunction

  typedef enum logic [2:0] {
    OUTSIDE, JUNK_RUN, HEADER, PAYLOAD, CHECK, DISCARD
  } frame_t;

  // every register of the framer, as the ingress close copies it
  typedef struct packed {
    frame_t      state;
    logic [63:0] word;
    logic [1:0]  slot;
    logic        word_pending;
    logic        word_cut;
    logic        cut_sync;
    logic        cut_junk;
    logic [15:0] header_check;
    logic [31:0] crc;
    logic [10:0] remaining;
    logic        is_sync;
    logic        is_idle;
    logic        last_loaded;
    logic        stop_sent;
    logic        event_valid;
    logic [2:0]  event_kind;
    logic [63:0] event_data;
  } framer_t;

endpackage
