module adp_link_health
  import adp_link_pkg::*;
(
  input  logic         core_clk,
  input  logic         board_core_rst,
  input  logic         link_clear,
  input  logic         rx_valid,
  input  logic [2:0]   rx_kind,
  // only the tag and the crc flag are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  rx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rx_aligned,
  input  logic         rx_realign,
  input  logic         rx_realign_merged,
  input  logic [3:0]   rx_realign_lanes,
  input  logic [1:0]   rx_realign_rule,
  input  logic         rx_spread_rejected,
  input  logic [15:0]  rx_lane_offsets,
  output logic [255:0] health
);

  // clear request
  logic clear_seen, clear_last, clear;

  adp_sync clear_sync (.clk(core_clk), .d(link_clear), .q(clear_seen));

  assign clear = clear_seen != clear_last;

  // stream events, registered because the receiver lies across the device
  logic        header_bad, crc_bad, junk, sync_word, header_good;
  logic [15:0] tag;

  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) begin
      sync_word <= 1'b0;
      header_good <= 1'b0;
      header_bad <= 1'b0;
      crc_bad <= 1'b0;
      junk <= 1'b0;
    end else begin
      sync_word <= rx_valid && rx_kind == KIND_SYNC;
      header_good <= rx_valid && rx_kind == KIND_HDR_OK;
      header_bad <= rx_valid && rx_kind == KIND_HDR_BAD;
      crc_bad <= rx_valid && rx_kind == KIND_EOF && !rx_data[0];
      junk <= rx_valid && rx_kind == KIND_JUNK;
    end

  always_ff @(posedge core_clk)
    tag <= rx_data[63:48];

  // lost reports from the tag gap
  // the sync word just ahead of a good header is that frame's own, so it is left out of the starts.
  // the gap and the starts are registered at the header and the lost count one cycle later, so that
  // no carry chain feeds another in one cycle
  logic [15:0] last_tag, missing, starts, others;
  logic        tag_known, gap_valid;
  logic [15:0] lost_now;

  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) begin
      gap_valid <= 1'b0;
      lost_now <= '0;
    end else begin
      gap_valid <= header_good && tag_known;
      // a gap of half the tag range or more is a resent tag or a restarted sender, not lost reports
      lost_now <= gap_valid && missing < 16'h7FFF && missing > others ? missing - others : '0;
    end

  always_ff @(posedge core_clk) begin
    missing <= tag - last_tag - 16'd1;
    others <= starts == '0 ? '0 : starts - 16'd1;
  end

  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) begin
      last_tag <= '0;
      tag_known <= 1'b0;
      starts <= '0;
    end else if (header_good) begin
      last_tag <= tag;
      tag_known <= 1'b1;
      starts <= '0;
    end else if (sync_word && starts != 16'hFFFF) begin
      starts <= starts + 1'b1;
    end

  // counts
  logic [31:0] realignments, lost_reports, header_errors, crc_errors, junk_runs;
  logic [7:0]  lane_realignments [4];
  logic [3:0]  lane_cause;
  logic [1:0]  rule_seen;
  logic        spread_seen;
  logic [7:0]  realign_total;
  logic [3:0]  last_lanes;
  logic [7:0]  merged;
  logic [3:0]  lane_offset [4];
  logic [1:0]  lane_spread [4];
  logic        aligned_held;

  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) begin
      clear_last <= 1'b0;
      realignments <= '0;
      lost_reports <= '0;
      header_errors <= '0;
      crc_errors <= '0;
      junk_runs <= '0;
      lane_cause <= '0;
      rule_seen <= '0;
      spread_seen <= 1'b0;
      realign_total <= '0;
      last_lanes <= '0;
      merged <= '0;
      for (int lane = 0; lane < 4; lane++) lane_realignments[lane] <= '0;
    end else begin
      realign_total <= realign_total + 8'(rx_realign);
      spread_seen <= (clear ? 1'b0 : spread_seen) | rx_spread_rejected;
      clear_last <= clear_seen;
      realignments <= (clear ? '0 : realignments) + 32'(rx_realign);
      lost_reports <= (clear ? '0 : lost_reports) + 32'(lost_now);
      header_errors <= (clear ? '0 : header_errors) + 32'(header_bad);
      crc_errors <= (clear ? '0 : crc_errors) + 32'(crc_bad);
      junk_runs <= (clear ? '0 : junk_runs) + 32'(junk);

      if (clear) begin
        lane_cause <= '0;
        rule_seen <= '0;
        last_lanes <= '0;
        merged <= '0;
        for (int lane = 0; lane < 4; lane++) lane_realignments[lane] <= '0;
      end

      if (rx_realign) begin
        lane_cause <= (clear ? '0 : lane_cause) | rx_realign_lanes;
        rule_seen <= (clear ? '0 : rule_seen) | rx_realign_rule;
        last_lanes <= rx_realign_lanes;
        for (int lane = 0; lane < 4; lane++)
          if (rx_realign_lanes[lane])
            lane_realignments[lane] <= clear ? 8'd1
                                       : lane_realignments[lane] + 8'(lane_realignments[lane] != 8'hFF);
      end

      if (rx_realign_merged) merged <= clear ? 8'd1 : merged + 8'(merged != 8'hFF);
    end

  // locked offsets, taken while the link is aligned
  always_ff @(posedge core_clk or posedge board_core_rst)
    if (board_core_rst) begin
      aligned_held <= 1'b0;
      for (int lane = 0; lane < 4; lane++) lane_offset[lane] <= '0;
    end else begin
      aligned_held <= rx_aligned;
      if (rx_aligned)
        for (int lane = 0; lane < 4; lane++) lane_offset[lane] <= rx_lane_offsets[4 * lane +: 4];
    end

  always_comb
    for (int lane = 0; lane < 4; lane++) lane_spread[lane] = 2'(offset_time(lane_offset[lane]) - offset_time(lane_offset[0]));

  // words 12 to 19
  always_ff @(posedge core_clk) begin
    health[31:0] <= realignments;
    health[63:32] <= lost_reports;
    health[95:64] <= header_errors;
    health[127:96] <= crc_errors;
    health[159:128] <= junk_runs;
    for (int lane = 0; lane < 4; lane++) begin
      health[160 + 8 * lane +: 8] <= lane_realignments[lane];
      health[192 + 8 * lane +: 8] <= {aligned_held, lane_cause[lane], lane_spread[lane], lane_offset[lane]};
    end
    health[255:224] <= {realign_total, 8'd0, merged, last_lanes, 1'b0, spread_seen, rule_seen};
  end

endmodule
