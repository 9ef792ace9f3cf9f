module adp_afifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             wr_flushing,
  output logic             rd_flushing
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // flush handshakes, one per side
  // busy is set by the side reset and crosses on its own, so the other side flushes at once even
  // while this side's clock is stopped. a request is raised only once the acknowledge of the last
  // handshake has dropped, because a stale acknowledge would otherwise end it before the other
  // side saw it.
  logic wr_busy, wr_request, wr_closing;
  logic rd_busy, rd_request, rd_closing;
  logic wr_acknowledge, rd_acknowledge;
  logic wr_busy_at_rd, wr_request_at_rd, wr_acknowledge_at_rd;
  logic rd_busy_at_wr, rd_request_at_wr, rd_acknowledge_at_wr;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_busy <= 1'b1;
      wr_request <= 1'b0;
      wr_closing <= 1'b0;
    end else if (wr_busy) begin
      if (!wr_request && !wr_closing && !rd_acknowledge_at_wr) wr_request <= 1'b1;
      if (wr_request && rd_acknowledge_at_wr) begin
        wr_request <= 1'b0;
        wr_closing <= 1'b1;
      end
      if (wr_closing && !rd_acknowledge_at_wr) begin
        wr_closing <= 1'b0;
        wr_busy <= 1'b0;
      end
    end

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_busy <= 1'b1;
      rd_request <= 1'b0;
      rd_closing <= 1'b0;
    end else if (rd_busy) begin
      if (!rd_request && !rd_closing && !wr_acknowledge_at_rd) rd_request <= 1'b1;
      if (rd_request && wr_acknowledge_at_rd) begin
        rd_request <= 1'b0;
        rd_closing <= 1'b1;
      end
      if (rd_closing && !wr_acknowledge_at_rd) begin
        rd_closing <= 1'b0;
        rd_busy <= 1'b0;
      end
    end

  // acknowledges only follow the request, so a reset never cuts a handshake short
  always_ff @(posedge rd_clk) rd_acknowledge <= wr_request_at_rd;
  always_ff @(posedge wr_clk) wr_acknowledge <= rd_request_at_wr;

  adp_sync #(.WIDTH(3)) to_rd (
    .clk(rd_clk), .d({wr_busy, wr_request, wr_acknowledge}),
    .q({wr_busy_at_rd, wr_request_at_rd, wr_acknowledge_at_rd})
  );

  adp_sync #(.WIDTH(3)) to_wr (
    .clk(wr_clk), .d({rd_busy, rd_request, rd_acknowledge}),
    .q({rd_busy_at_wr, rd_request_at_wr, rd_acknowledge_at_wr})
  );

  // flush state, registered
  logic wr_flush_next, rd_flush_next;

  assign wr_flush_next = wr_busy | rd_busy_at_wr | wr_acknowledge;
  assign rd_flush_next = rd_busy | wr_busy_at_rd | rd_acknowledge;

  // a clear changes several gray bits at once, so a pointer is cleared only while the other side
  // is known to be flushing and holds its synchronizer at zero: after this side's own request was
  // acknowledged, or while the other side is seen busy
  logic wr_clear, rd_clear;

  assign wr_clear = wr_flushing && (wr_closing || rd_busy_at_wr);
  assign rd_clear = rd_flushing && (rd_closing || wr_busy_at_rd);

  // storage
  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  // full is formed for the next cycle from the write pointer after this write and the
  // synchronized read pointer of this cycle, so it clears one cycle later than a full flag
  // formed from the pointers of its own cycle would, and never lets a write overrun a word.
  // both outcomes are compared ahead of the write, so wr_valid meets only the final select.
  pointer_t wr_binary, wr_gray, wr_gray_after, rd_binary, rd_gray;
  (* async_reg = "true" *) pointer_t rd_gray_meta, rd_gray_at_wr;
  pointer_t full_gray;
  logic write, full_after_write, full_after_hold, full_next;

  assign write = wr_valid && wr_ready;
  assign wr_gray_after = to_gray(wr_binary + 1'b1);
  assign full_gray = {~rd_gray_at_wr[DEPTH_LOG2 -: 2], rd_gray_at_wr[DEPTH_LOG2-2:0]};
  assign full_after_write = wr_gray_after == full_gray;
  assign full_after_hold = wr_gray == full_gray;
  assign full_next = !wr_flushing && (write ? full_after_write : full_after_hold);

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_flushing <= 1'b1;
      wr_ready <= 1'b0;
    end else begin
      wr_flushing <= wr_flush_next;
      wr_ready <= !wr_flush_next && !full_next;
    end

  // pointers clear only on a clock edge, so a stopped clock cannot move a pointer under the other side
  always_ff @(posedge wr_clk)
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray <= wr_gray_after;
    end

  always_ff @(posedge wr_clk)
    if (wr_flushing) begin
      rd_gray_meta <= '0;
      rd_gray_at_wr <= '0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_at_wr <= rd_gray_meta;
    end

  always_ff @(posedge wr_clk)
    if (write) memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;

  // read side
  (* async_reg = "true" *) pointer_t wr_gray_meta, wr_gray_at_rd;
  logic empty, fetch;

  assign empty = rd_gray == wr_gray_at_rd;
  assign fetch = !rd_flushing && !empty && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk)
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (fetch) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray <= to_gray(rd_binary + 1'b1);
    end

  always_ff @(posedge rd_clk)
    if (rd_flushing) begin
      wr_gray_meta <= '0;
      wr_gray_at_rd <= '0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_at_rd <= wr_gray_meta;
    end

  always_ff @(posedge rd_clk)
    if (fetch) rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];

  // the read register empties as the flush starts, so rd_valid is low while flushing
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_flushing <= 1'b1;
      rd_valid <= 1'b0;
    end else begin
      rd_flushing <= rd_flush_next;
      if (rd_flush_next) rd_valid <= 1'b0;
      else if (fetch) rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end

endmodule
