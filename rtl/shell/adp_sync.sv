module adp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // each bit is synchronized on its own, so a bus needs a code that changes one bit at a time
  (* async_reg = "true" *) logic [WIDTH-1:0] meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] stable;

`ifndef ADP_SYNC_JITTER
  always_ff @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end
`else
  // simulation only, a bit that changes at an edge takes its new value a cycle
  // late in +sync_jitter percent of cases, as a metastable first flop can. The
  // draws come from +sync_seed and the instance name, so a run repeats exactly.
  int unsigned late_percent = 0;
  logic [31:0] state;
  logic [WIDTH-1:0] late = '0;
  logic [WIDTH-1:0] hold;

  initial begin
    automatic string name = $sformatf("%m");
    automatic int unsigned seed = 1;
    void'($value$plusargs("sync_jitter=%d", late_percent));
    void'($value$plusargs("sync_seed=%d", seed));
    state = 32'h811C_9DC5 ^ seed;
    for (int i = 0; i < name.len(); i++) state = (state ^ 32'(name[i])) * 32'h0100_0193;
    if (state == 0) state = 1;
  end

  always @(posedge clk) begin
    for (int b = 0; b < WIDTH; b++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      hold[b] = d[b] != meta[b] && !late[b] && state % 100 < late_percent;
    end
    late <= hold;
    meta <= (d & ~hold) | (meta & hold);
    stable <= meta;
  end
`endif

  assign q = stable;

endmodule
