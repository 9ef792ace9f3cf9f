# Reset copies, registered FIFO flags and data registers without reset

Full run 8 named two core_clk paths that no unit run had shown: the grid
FIFO's full compare through its write enable into the array DFT
(64-element image), and the core reset gated in the order unit and routed
across the device into reset pins (32-element image). The changes below
remove both and then the paths that the same structures left behind. Every
unit was placed and routed out of context with `syn/ooc.sh` in the 64-element
image at 48 bins, at 163 MHz for core_clk units and 123 MHz for the engine
domain. The order and result units also read `rtl/common/adp_reset_copy.sv`
now, for example:

```
syn/ooc.sh OUT adp_order 163 SEED "NH=8 BINS=48" rtl/adp_tables_pkg.sv \
  rtl/common/adp_reset_copy.sv rtl/core/adp_order.sv rtl/core/adp_sequence_queue.sv \
  rtl/core/adp_report_buffer.sv
```

## Changes

| Commit | Change |
|---|---|
| 8b88df3 | `adp_afifo`: wr_ready, rd_valid and both flushing flags are registers, and full is formed for the next cycle from the write pointer after the write and the synchronized read pointer |
| ed408bc | every core and engine unit drives its reset pins from its own `adp_reset_copy`, one flop from the domain reset, and the order unit's data path copy is held by the board reset |
| 26eec24 | word buffers, tags, phase accumulators, slot values and the array DFT command fields lose their reset |
| 94d8989 | the FIFO compares both outcomes of full ahead of the write, and the sequence queue's incoming and newest entries keep their reset |
| b849f20 | the delay transform's compute_go is a register formed from next-state values |
| c48793b | the order unit's statistics counters take a board reset copy of their own |

## Results

Post-route figures in MHz. Before is bcfeb0b, whose RTL is that of full run 8.

| Unit | Target | Before, seed 1 | Seed 2 | Seed 3 | After, seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| order (`adp_order`) | 163 | 176.55 | 173.10 | not run | 182.15 | 182.35 | not run |
| result (`adp_result`) | 163 | 174.34 | 170.56 | not run | 180.08 | 169.75 | not run |
| transform chain (`adp_transforms`) | 163 | 182.82 | 182.18 | 174.46 | 175.84 | 175.53 | 176.87 |
| engine domain (`adp_engine_domain`) | 123 | 147.89 | not run | not run | 141.34 | 127.84 | not run |

The order figures after are those of c48793b (94d8989 gave 186.92 and 184.57
MHz), the transform chain's those of b849f20, and the result and engine
figures those of 94d8989. Later commits do not touch these units. Seed 2 of
the engine domain before was not run again, because it had not finished
routing in 25 minutes in the engine domain's own record.

Counted by yosys before mapping at c48793b, flops with an asynchronous reset
fell from 1,418 to 980 in the order unit (352 of the rest are the board-domain
counters), from 553 to 210 in the transform chain and from 277 to 97 in the
result assembler. The engine domain has 334, its valid, state and counter bits
and the five reset copies, against 329 before.

## Paths found on the way

After 26eec24 the order unit missed on seed 1. The queue's newest entry, now
without reset, was merged into different enable logic, and its merge decision
reached a write entry enable through 5.1 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source queue.newest_TRELLIS_FF_Q_7.Q
Info:    routing  1.54  3.70 Net queue_merge (50,48) -> (66,40)
Info:      setup  0.00  6.25 Source queue.write_entry_..._TRELLIS_FF_Q.CE
ERROR: Max frequency for clock 'clk': 159.95 MHz (FAIL at 163.00 MHz)
```

Seed 2 of the same netlist reached 176.93 MHz. The incoming and newest entries
feed the merge decision and belong to the board domain, whose reset load the
change was not about, so 94d8989 gave them their reset back. Both seeds then
passed.

After 94d8989 the transform chain missed on seed 2. The mapper had built the
sweep counter enables as a chain through compute_go and the pair and bank
enables, four LUTs spread over 16 columns:

```
Info:   clk-to-q  0.40  0.40 Source delay_transform.compute_bank_TRELLIS_FF_Q.Q
Info:    routing  1.45  5.52 Net delay_transform.compute_pair_TRELLIS_FF_Q_CE[1] (77,55) -> (93,52)
Info:      setup  0.00  6.29 Source delay_transform.compute_group_TRELLIS_FF_Q_2.CE
ERROR: Max frequency for clock 'clk': 158.88 MHz (FAIL at 163.00 MHz)
```

Seeds 1 and 3 of that netlist gave 178.03 and 175.56 MHz. With compute_go
registered (b849f20) every counter enable is one LUT on registers. A
simulation-only comparison of the register with the old expression held in
every cycle of both transform benches (124,462 and 250,110 cycles with
compute_go high) and fired when the next bank flags were replaced by the
current ones. It is not kept in the sources.

## Worst paths after

The transform chain is limited by block RAM clock to output on every seed, as
before:

```
Info:   clk-to-q  4.26  4.26 Source corner_turn.memory.0.6.DOB0
Info:    routing  1.42  5.69 Net corner_turn.stored[24] (80,22) -> (80,39)
```

At 94d8989 the order unit was limited the same way, by the report buffer,
whose read enable leaves one LUT in front of its fabric register:

```
Info:   clk-to-q  4.26  4.26 Source report_buffer.gen_slice[7].memory.0.0.DOB1
Info:      logic  0.18  5.23 Source report_buffer.read_word_LUT4_Z_45.F
Info:      setup  0.00  5.35 Source report_buffer.read_data_TRELLIS_FF_Q_28.DI
```

At c48793b its worst paths run from the receive flags and the buffer-free
logic into the head view, 1.3 to 1.7 ns of logic and 3.8 to 4.2 ns of
routing.

The result unit's worst path on both seeds runs into the result buffer's
issue decision (1.9 ns of logic, 3.6 to 3.9 ns of routing), as on seed 2
before. The engine domain's seed 1 path is the one of its own record, from the
beam launch through the horizontal kernel ROM (5.31 ns of routing). Seed 2
runs through the pair-list arbitration into pending_cycles (6.35 ns of
routing).

## Logic depth in the full design

LUT levels between registers were counted on the netlists of `syn/synth.sh`
with a scratch script that is not kept, a carry chain counting as one level.

| Image | Netlist | Deepest core_clk path | Endpoints at 7 or more levels |
|---|---|---|---|
| 64-element | full run 8 | 9, grid FIFO write pointer into the array DFT | 239 |
| 64-element | b849f20 | 8, inside the transmitter and the counter snapshot | 57 |
| 32-element | full run 8 | 8, the same FIFO path and the counter snapshot | 53 |
| 32-element | b849f20 | 8, inside the transmitter and the counter snapshot | 58 |

The eight-level paths left are the transmitter's CRC and the snapshot's
compare of the error counters, which takes the order unit's counters as
inputs. Between other units the deepest path has six levels, from the job
stage into the result assembler's start. No domain reset reaches a LUT:
core_rst, engine_rst and board_core_rst drive only reset pins and the data
inputs of four flops (the bus status synchronizers, the order unit's
core_in_reset and its data path copy). Yosys counts 16,155 LUT4 and 25,011
flops in the 64-element image (16,335 and 24,988 in full run 8) and 15,486
and 24,351 in the 32-element image (15,772 and 24,443).

## Not checked

No full place and route was run, so the figures above are out of context
only. Only the 64-element image at 48 bins was placed and routed. Hold was
not examined. The logic depth of c48793b was not counted again, because it
only adds a reset copy.
