# Transform chain out of context

The transform wrapper `adp_transforms` of the 64-element image at 48 bins was
placed and routed alone with `syn/ooc.sh` at 163 MHz, which leaves a margin over
core_clk for the routes that the full design adds. The last runs used the
committed sources and the shared multiplier wrapper:

```
syn/ooc.sh build/transforms/ooc_s1 adp_transforms 163 1 "NH=8 BINS=48" \
  rtl/adp_tables_pkg.sv rtl/transform/*.sv rtl/common/adp_mult18.sv \
  -v "$(yosys-config --datdir)/ecp5/cells_bb.v"
```

Runs 1 to 5 read `rtl/transform/*.sv` alone. Runs 2 to 5 took the multipliers
from a wrapper in the transform folder with the same MULT18X18D register
configuration as `adp_mult18`, which replaced it in run 6.

## Results

| Run | Change before the run | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz | Worst path |
|---|---|---|---|---|---|
| 1 | first version, inferred multipliers between fabric registers | 122.79 | 118.76 | | route to and from a multiplier |
| 2 | multiplier input and output registers inside MULT18X18D | 158.48 | 161.63 | | report start and abort into clears, block RAM into output mux |
| 3 | array DFT start and drop registered, block RAM output registered | 159.82 | 162.89 | | peak bit length, chained phase adders |
| 4 | bit length in two steps, next phases computed ahead | 172.44 | 157.31 | | multiplier output route into the complex adder |
| 5 | products registered in fabric after the multiplier | 149.23 | 170.04 | | delay transform handshake into clears |
| 6 | delay transform start registered, shared `adp_mult18` | 174.83 | 179.95 | 170.04 | block RAM clock to output |

All three seeds of run 6 pass at 163 MHz. Seed 3 was run for run 6 only.

## Causes and fixes

The inferred multipliers are combinational MULT18X18D cells. The placer put
their operand and product registers up to 63 columns away, so one cycle paid
two long routes around the 3.07 ns multiply. Enabling the block's own input and
output registers gave each route a whole cycle.

```
Info:      logic  3.07  6.06 Source array_dft.polarization[0].mac[1].x_q_MULT18X18D_A9_1.P13
Info:    routing  2.09  8.14 Net array_dft.polarization[0].mac[1].x_q_MULT18X18D_A9_1_P9[13] (88,58) -> (69,59)
Info: 3.46 ns logic, 4.68 ns routing
```

Several control decisions fanned out into synchronous clears across the unit.
The array DFT combined its start, the abort input and the grid ready into eight
levels, and the delay transform drove its clears from the report handshake
through a 3.2 ns route. Both now act on a registered pulse one cycle after the
decision. The grid stream holds its valid for the cycle in which a drop is
taken, so that no word can finish a report that is being dropped.

```
Info:    routing  3.22  5.05 Net rb_addr_TRELLIS_FF_Q_DI_LUT4_Z_2_C[1] (93,66) -> (66,31)
Info:                          Sink delay_transform.compute_bin_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_...
Info: 1.12 ns logic, 5.59 ns routing
```

The block RAM clock to output is 4.26 ns without the output register, so any
logic behind it misses. The output buffer of the array DFT is registered before
the output and skid multiplexer. The corner turn bit length was a 24-bit
priority encoder of nine levels and is now a registered nibble step and a
selection. The delay phase generator chained four modular adders when a delay
bin pair began. The next pair's start phases and steps are now computed during
the current pair, which lasts BINS cycles, and each step is one adder pair
and a select.

In run 4 the product of one multiplier travelled 4.36 ns to its adder in seed 2.
Products are registered in fabric before the complex adders, which costs one
cycle of latency in the lanes and in the array DFT.

The worst path of run 6 is a block RAM read through one level of the depth
multiplexer of the corner turn memory.

```
Info:   clk-to-q  4.26  4.26 Source corner_turn.memory.0.6.DOB1
Info:    routing  1.16  5.42 Net corner_turn.memory.0.6_DOB1[0] (62,70) -> (70,69)
Info: 4.44 ns logic, 1.28 ns routing
```

## Utilization

Run 6 placed 7,367 TRELLIS_COMB, 7,632 TRELLIS_FF, 144 TRELLIS_RAMW, 22 DP16KD
and 64 MULT18X18D. Each unit was also synthesized alone for the 64-element
image at 48 bins.

| Unit | LUT4 | CCU2C | FF | LUT RAM 16x4 | EBR | MULT18 |
|---|---|---|---|---|---|---|
| Delay transform with four lanes | 1,363 | 666 | 3,459 | 0 | 6 | 32 |
| Corner turn | 456 | 53 | 444 | 0 | 12 | 0 |
| Array DFT | 1,624 | 624 | 3,730 | 144 | 4 | 32 |

The other sizes were synthesized but not placed. The 32-element image takes 16
EBR, 2,911 LUT4 and 1,310 CCU2C at 48 bins, and 52 bins changes neither image
by more than ten LUT4.

## Control inside the full device

In the second full place and route of the 64-element image (seed 1) core_clk
reached 110.6 MHz. The worst path ran through the delay transform load
control, from `load_pair` through `load_report_end`, the read issue, `rb_read`
and the `rb_addr` enable to the `load_bank` enable, in six LUTs and 7.2 ns of
routing, because the report buffer block RAMs sit far from the lane buffers.

```
Info:      logic  0.18  4.78 Source transforms.delay_transform.load_issue_LUT4_Z.F
Info:    routing  1.14  5.92 Net rb_read (20,41) -> (22,56)
Info:    routing  1.67  7.77 Net transforms.delay_transform.rb_addr_TRELLIS_FF_Q_CE[1] (22,56) -> (22,24)
Info: 1.84 ns logic, 7.21 ns routing
```

Out of context the same logic never exceeded four LUT levels. The full
design has paths of ten levels in other domains, and the area recovery of the
technology mapper lets any other cone grow toward that depth. Only a cone with
few inputs stays shallow, so the fix is to feed every control register from a
few registers.

The changes, all without a change of function at the ports of
`adp_transforms`, are these.

- `rb_read` and `ct_read` are registers decided a cycle ahead from registered
  first, last-word and last-report flags, so the report buffer and corner turn
  read ports, the address counters and their enables see a register. The
  first read of a report leaves one cycle later than before.
- `rep_ready` is a register that is low for the cycle after each accepted
  report.
- The array DFT registers `finish` before it releases the corner turn slot and
  clears `active`.
- The ends of a bin sweep, a pair, a group and a report in the delay
  transform, and the beam and delay ends of the array DFT sequencer, are kept as
  flags next to their counters.
- The array DFT phasor tables are read from the sequencer counters into three
  registers per lane beside the command and selected a cycle later. With one
  registered six-bit index the table was inferred as a block RAM (run 7), so
  the tables carry `rom_style = "logic"`.
- The corner turn bit length takes three register steps instead of two.
- The grid stream keeps its first, beam-end and pair-end flags and frees a
  half a cycle after its last issue. The word tags of the output and skid
  registers load on `!out_valid || g_ready` alone.
- The lane buffers, the corner turn memory and the grid word buffers carry
  `no_rw_check`. A read that meets a write in the same cycle is never used, and
  the bypass that the tool otherwise builds put a LUT between every block RAM
  output and its register.

| Run | Change before the run | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz | Worst path |
|---|---|---|---|---|---|
| 7 | read issues, `finish` and sweep ends registered, phasor index registered | 129.85 | 135.65 | | phasor table in a block RAM, 3.4 ns to the multiplier |
| 8 | phasor tables kept in logic, `rep_ready` registered | 176.77 | 172.12 | 165.48 | block RAM output through the collision LUT |
| 9 | two-stage phasor tables, bit length in three steps, stream flags | 172.27 | 171.56 | 174.83 | block RAM output through the collision LUT |
| 10 | no collision bypass on the block RAMs | 170.18 | 176.49 | 180.38 | block RAM output, 1.6 ns route |
| 11 | sequencer ends as flags, grid half freed a cycle late | 184.84 | 177.09 | 175.01 | block RAM output, 1.4 ns route |
| 12 | drop decision without the last-word handshake | 182.82 | 182.18 | 174.46 | block RAM output, 1.2 ns route |

Run 6 was repeated on the committed sources before run 7 and gave the same
174.83 and 179.95 MHz. The worst paths of runs 11 and 12 have no LUT at all.

```
Info:   clk-to-q  4.26  4.26 Source corner_turn.memory.0.0.DOB1
Info:    routing  1.38  5.65 Net corner_turn.stored[1] (78,22) -> (78,35)
Info: 4.26 ns logic, 1.38 ns routing
```

Logic depth was counted on the synthesized netlist as LUTs between registers,
with a carry chain as one level. Out of context it is four in every run. In the
full 64-element design synthesized with `syn/synth.sh`, the deepest path that
starts and ends in the chain fell from eight levels (the load control above)
to six after run 9 and to five after run 11, with the other units as
committed at that time. The remaining paths of five levels are local sequencer
and stream control, whose depth moves with the mapper from run to run.

Paths that enter through `g_ready` begin four levels deep in the write side of
the grid FIFO, where the full flag compares the write pointer with the
synchronized read pointer. Run 12 takes the handshake out of the drop
decision, so an abort in the cycle of the last word now drops as well, which
repeats the clean-up that the finished report does anyway. Out of context
`g_ready` still reaches the output and skid enables through two LUTs and the
`streaming` flag through three, so these paths can stack six or seven levels
in the full design. A registered `wr_ready` in the FIFO would remove the four
levels on its side. `grid_started` leaves the chain through one LUT and then
reaches seven levels in the order unit.

Run 12 placed 3,067 LUT4, 1,341 CCU2C and 7,530 FF (run 6 had 3,455, 1,343
and 7,632), with the same 22 DP16KD, 64 MULT18X18D and 144 LUT RAMs. The unit
bench passes in all four sizes on the sources of runs 9 to 12.

The worst path out of context is now the 4.26 ns clock to output of a block
RAM without its output register, which the synthesis tool does not use. A
block RAM whose register stage sits more than about 3.8 ns of routing from its
output would fail core_clk in the full device.

## Not checked

Hold time was not examined. No size other than the 64-element image at 48
bins was placed and routed out of context. Three full place and route runs of
the 64-element image with the restructured chain (seed 1 with the sources of
run 9, seeds 1 and 2 with those of run 11) were stopped from outside during
routing. A full place and route of the 64-element image at seed 4 with the
chain of run 12 reached 100.33 MHz for core_clk, with its worst path from the
link transmitter through the result buffer, outside the chain. That run
reports only the worst path of each clock, so whether every path of the chain
meets core_clk there was not examined.

```
ERROR: Max frequency for clock              '$glbnet$core_clk': 100.33 MHz (FAIL at 122.94 MHz)
Info:    routing  3.02  3.41 Net link_tx.advance_LUT4_Z_C_LUT4_D_C_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_C_LUT4_A_Z[0] (45,63) -> (113,69)
Info: 1.99 ns logic, 7.98 ns routing
```
