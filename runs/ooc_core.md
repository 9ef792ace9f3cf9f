# Order unit out of context

The order unit (`adp_order` with its sequence queue and report buffer) must
reach 163 MHz alone, a third above core_clk, because the full device takes
that margin back. Every run below used the 64-element image at 48 bins and two
seeds side by side:

```
syn/ooc.sh OUT adp_order 163 SEED "NH=8 BINS=48" rtl/adp_tables_pkg.sv \
  rtl/core/adp_order.sv rtl/core/adp_sequence_queue.sv rtl/core/adp_report_buffer.sv
```

The static placer never converged on this unit. After 6,800 iterations in four
minutes its RAM overlap still stood at 28.6% (4 of 14 block RAMs), so both
baseline runs were stopped, and every run here used the heap placer with
otherwise the same options as `syn/ooc.sh`.

| Run | Change | Seed 1 MHz | Seed 2 MHz | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|
| base | commit 7c362ab | 124.21 | 132.98 | 1,570 | 1,672 | 14 |
| r1 | registered receive events, slot and buffer changes a cycle late, registered pair-list words | 139.88 | 135.89 | 1,589 | 1,904 | 14 |
| r2 | report buffer in one block RAM per slice of the word | 146.99 | 147.49 | 1,451 | 1,979 | 18 |
| r3 | reorder table output registered in the fabric | 156.35 | 148.77 | 1,477 | 2,044 | 18 |
| r4 | no read-write bypass on the reorder table, queue merge flags without carry chains | 167.79 | 172.95 | 1,439 | 1,944 | 18 |

## Causes and fixes

In the baseline the worst paths all ended in the slot bookkeeping. The close
of a frame, the accept of a sync word and the pair-list lookup each decided a
slot or buffer change in the same cycle as the registered receive word, ten
LUT levels with 6 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source core_in_reset_TRELLIS_FF_Q.Q
Info:    routing  1.25  5.30 Net close (35,11) -> (52,12)
Info:      setup  0.00  8.05 Source reorder.0.1_DOA7_..._TRELLIS_FF_Q_1.CE
Info: 1.84 ns logic, 6.22 ns routing
```

The receive kinds and the size-code compares are now decoded as the word is
registered. Slot and buffer changes are registered and applied one cycle later,
and the free-slot search looks at the registered state with the changes still
in flight applied, so it finds the same slot as before. Pair-list words are
registered once before the slot lookup, and the head's slot state one cycle
before the head decision.

With the logic shortened, the block RAM outputs came next. A DP16KD drives its
output 4.26 ns after the clock, which leaves no room for the depth multiplexer
of the report buffer:

```
Info:   clk-to-q  4.26  4.26 Source report_buffer.memory.0.7.DOB9
Info:      setup  0.00  7.15 Source report_buffer.read_data_TRELLIS_FF_Q_57.DI
Info: 4.80 ns logic, 2.35 ns routing
```

The report buffer is now one block RAM for each 4-bit slice (8-bit in the
32-element image), with the two halves on a power of two so that no adder sits
in front of the address pins. This costs 16 DP16KD instead of 12 in the
64-element image and 8 instead of 6 in the 32-element one. The reorder table
output is registered once in the fabric, and its descriptors are loaded every
third cycle, which the result assembler never notices because it spends more
than 60 cycles on each pair. Yosys had also placed a read-write bypass behind
the reorder table, which `no_rw_check` removes because a list is never read
while it is written.

After r4 the worst paths are a block RAM output routed straight to its
register and the queue's merge decision into the distributed RAM write enable:

```
Info:   clk-to-q  4.26  4.26 Source reorder.0.0.DOB6
Info:    routing  1.70  5.96 Net reorder_read[24] (49,22) -> (49,2)
Info:      setup  0.00  5.96 Source reorder_word_TRELLIS_FF_Q_10.M
```

```
Info:   clk-to-q  0.40  0.40 Source queue.merge_LUT4_Z_B_TRELLIS_FF_Q.Q
Info:      setup  0.27  5.78 Source queue.entries.0.58$DPRAM_COMB3.WRE
Info: 1.74 ns logic, 4.04 ns routing
```

The scratch order benches passed in all four sizes before and after each
change, and the unit order bench gave the same 966 passed and 3 failed checks
on the baseline and on r4 (the three failures are in its queue overflow
scenario).

## Sent results and the other sizes

Entries now leave the sequence queue when the transmitter reports their result
frame sent, which adds a second pointer, a copy of the entry counts and a
limit of three unsent results (r6). Run on seed 1 in the other sizes, r4 missed,
because the merge decision drove the distributed RAM write enable through
three more LUTs:

```
Info:   clk-to-q  0.40  0.40 Source queue.merge_..._TRELLIS_FF_Q.Q
Info:    routing  1.15  6.31 Net queue.entries.0.0_WRE[0] (48,4)
Info:      setup  0.27  6.57 Source queue.entries.0.2$DPRAM_COMB3.WRE
```

The queue RAM write is now registered once more, and the head view waits five
cycles instead of four after the head changes.

| Run | NH, BINS | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|
| r4 | 8, 52 | 158.33 | not run |
| r4 | 4, 48 | 152.16 | not run |
| r6 | 8, 48 | 178.03 | 172.77 |
| r6 | 8, 52 | 168.29 | not run |
| r6 | 4, 48 | 172.09 | not run |

r6 takes 1,530 LUT4, 2,081 FF, 100 distributed RAM cells and 18 DP16KD in the
64-element image at 48 bins.

## With the static placer

From r6 on, the static placer of `syn/ooc.sh` converged on the unit, so the
remaining runs used the script unchanged. It gave r6 160.62 and 162.13 MHz,
below the heap placer's figures. The worst paths ran from the merge decision
of the sequence queue through its count adders and its entry multiplexer, and
in the other sizes from the close decision into the payload counter enable and
into the next run tag.

| Run | Change | NH, BINS | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|---|
| r6 | as above | 8, 48 | 160.62 | 162.13 |
| r7 | pending >= 2 kept as a register | 8, 48 | 155.67 | 169.95 |
| r8 | queue counts step from sums formed ahead of the merge | 8, 48 | 176.71 | 174.92 |
| r8 | | 8, 52 | 152.35 | not run |
| r8 | | 4, 48 | 161.94 | not run |
| r9 | payload opened without the close decision, run tag added after the queue input register | 8, 48 | 182.92 | 184.06 |
| r9 | | 8, 52 | 180.73 | not run |
| r9 | | 4, 48 | 185.87 | not run |

The r8 paths in the other sizes:

```
Info:   clk-to-q  0.40  0.40 Source release_frame_LUT4_Z_B_TRELLIS_FF_Q.Q
Info:    routing  0.83  4.39 Net close (68,48)
Info:      setup  0.00  6.56 Source frame_words_TRELLIS_FF_Q_6.CE
```

```
Info:    routing  0.85  5.02 Net close_tag[0] (63,50)
Info:      setup  0.00  6.18 Source queue.push_tag_..._CCU2C_..._TRELLIS_FF_Q.DI
```

The queue invariants (pending equal to tail less head, used equal to tail less
sent, the merge flag equal to pending of two or more) were checked in every
cycle of the scratch order bench with r8 and r9 in a simulation-only copy of
the queue, and fired when the check was deliberately set wrong.

## Result assembler

`adp_result` ran with `syn/ooc.sh` itself, whose static placer converged on it.

| Run | Change | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|
| base | commit 38035e4 | 160.95 | 162.81 |
| r1 | ramp table output registered in the fabric | 179.86 | 174.76 |
| r2 | job_ready from a local register of the reset | 174.34 | 170.56 |

The baseline path ran from the ramp table's block RAM output through the result
buffer's input multiplexer:

```
Info:   clk-to-q  4.26  4.26 Source ramp_gen.ramp_data_DP16KD_DOB9_1.DOB3
Info:    routing  0.12  6.21 Net write_data[53] (53,47)
Info:      setup  0.00  6.21 Source buffer.stage_data_TRELLIS_FF_Q_53.DI
```

The ramp generator now reads its table one stage ahead of `ramp_data`, which
adds one cycle per pair to the result assembly and nothing to its output.
r2 followed the second full place and route of the 32-element image, whose
worst core_clk path started at the far core_rst register and entered the
order unit through `job_ready`, which used the reset as data.

## Link units

`adp_link_rx` and `adp_link_tx` cannot be placed out of context, because
nextpnr packs DELAYG, IDDRX2F and ODDRX2F only next to top-level pins:

```
ERROR: DELAYG 'clock_delay' must be connected directly to top level input or output
ERROR: Packing design failed.
```

Their fabric was therefore placed with stand-ins for the I/O cells, one
register stage for each gearing cell and wires for the delays and clock cells,
with the static placer and otherwise the options of `syn/ooc.sh`. This times
the fabric paths of both units, rx_clk at the same 163 MHz as core_clk, except
the few that end only at the clock cells, which the stand-ins leave unused. The
deepest logic was also counted on the netlists with the real cells as black
boxes: 7 LUT levels in both units before the changes, 6 in link_tx and 5 in
link_rx after them.

| Unit | Clock | Before, seed 1 MHz | After, seed 1 MHz | After, seed 2 MHz |
|---|---|---|---|---|
| link_tx | core_clk | 165.04 | 181.49 | 178.28 |
| link_rx | core_clk | 187.30 | 186.43 | 186.46 |
| link_rx | rx_clk | 161.19 | 204.83 | 190.33 |

In link_rx the alignment decision (all lanes counted, skew within one bit)
was taken from the lane counters through seven LUTs, and the frame CRC chose
its 16-bit chunk of the word with a multiplexer ahead of the CRC network. Both
now start from registers: the decision from copies taken a cycle earlier, and
the CRC from a copy of the word that shifts by one chunk a cycle. link_tx got
the same shifting copy for its CRC word, and its frame start condition is
registered a cycle before the word boundary that uses it. The before column of
the link units was run on seed 1 only.
