# Paired flush of the asynchronous FIFO under overlapping resets

A random bench of `adp_afifo` (`tb/run.sh unit afifo`, 300 trials of random
clocks, overlapping side resets and clock stops) replayed old words on the
committed FIFO. Two faults were behind it. A side reset set the request, and a
stale acknowledge of the previous flush cleared it at the next edge, so the
other side could miss the new flush and keep its pointers (review row R14). A
side reset also cleared its own Gray pointer on its first edge, and a reader
that saw the cleared pointer before the request read old words from the slots
behind its own pointer (row R15).

The fix gives each side a closed four-phase handshake with a busy level
(section Paired flush of the interface document). The request rises only once
the other side's acknowledge is seen low, busy crosses on its own so that the
other side flushes as soon as the reset is asserted, and a pointer is cleared
only while the other side is known to be flushing. A first form without the
busy level, in which the reset only cleared the request, stopped the ingress
sequence in FLUSH, because the read side never flushed while the ingress reset
was held:

```
ERROR 578524316 rx_in_reset low 64 core cycles after the reset request
ERROR 778157594 no relock within 100 us of the clock's return
```

## Bench

`tb/run.sh unit afifo 4 48` and `8 48`, and 3,000 trials with
`+seed=N +trials=3000` for seeds 11 to 13.

| RTL | 4 48 | 8 48 | Seeds 11 to 13 |
|---|---|---|---|
| b4238cc, before | 42 of 300 trials fail | 47 of 300 fail | not run |
| handshake without the pointer clear guard (copy) | 29 of 300 fail | not run | not run |
| 4b49229 | 0 of 300 | 0 of 300 | 0 of 3,000 each |

Of the first 40 of 77 failed checks before at 4 48, 34 were old words
replayed (`read 467 after 474, an old word replayed`), 4 words written before
a flush and 2 gaps with no flush between. After the fix every handshake phase is met by a reset in every
run, for example 337 resets at 4 48 that come while closing with the
acknowledge still seen high. The flush ends after at most 0.99 of the bound of
section Flush time.

Planted in copies of the FIFO, a write ready that ignores the flush fails
every trial, and four extra write clock cycles on the write side's flush fail
7 of 300 trials on the flush bound. One extra cycle passes, because no trial
reaches the bound exactly.

## Out of context

`adp_afifo` alone in the shapes of the grid FIFO (`WIDTH=170 DEPTH_LOG2=4`,
LUT RAM) and the elastic FIFO (`WIDTH=67 DEPTH_LOG2=9`, block RAM), both clocks
at 163 MHz, now in `make ooc`:

```
syn/ooc.sh build/ooc/grid_fifo adp_afifo 163 1 "WIDTH=170 DEPTH_LOG2=4" \
  rtl/shell/adp_afifo.sv rtl/shell/adp_sync.sv
```

Post-route MHz, wr_clk / rd_clk:

| Shape | Before, seed 1 | Seed 2 | Clear nested, seed 1 | After, seed 1 | Seed 2 |
|---|---|---|---|---|---|
| grid | 228.41 / 218.20 | 233.70 / 228.36 | 266.03 / 184.84 | 248.26 / 224.11 | 272.63 / 214.27 |
| elastic | 201.25 / 226.40 | 182.08 / 210.53 | 206.61 / 182.32 | 193.87 / 276.24 | 196.16 / 187.65 |

With the pointer clear nested under the flushing branch (285afb7), synthesis
merged the fetch decision into the read pointer flops' LSR:

```
Info:      logic  0.18  4.66 Source rd_gray_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:    routing  0.47  5.12 Net rd_gray_TRELLIS_FF_Q_LSR (66,50) -> (65,51)
Info:      setup  0.29  5.41 Source rd_gray_TRELLIS_FF_Q_3.LSR
```

4b49229 writes the clear as its own synchronous reset ahead of the increment.
LUT levels were counted on the synthesized netlists with a scratch script that
is not kept, a carry chain counting as one level:

| Shape | Netlist | wr_ready D | rd_valid D and CE | Flushing flags D | Deepest flop input |
|---|---|---|---|---|---|
| grid | before | 4 | 4 | 1 | 4 |
| grid | clear nested | | | | 6, read pointer LSR |
| grid | after | 4 | 4 | 1 | 4 |
| elastic | before | 5 | 6 | 1 | 6 |
| elastic | clear nested | | | | 7, read pointer LSR |
| elastic | after | 5 | 5 | 1 | 5 |

`wr_ready`, `rd_valid`, `wr_flushing` and `rd_flushing` are flip-flop outputs
in every netlist. The FIFO grew by 8 flip-flops (busy, closing and the third
synchronizer bit of each side) and 13 LUTs in both shapes.

## Other checks

`tb/run.sh unit link` and `tb/run.sh top "smoke reset_rx reset_core
reset_engine"` pass in both images at 48 bins, and so do `make lint`,
`make xcheck` and `tests/syn`. The crossing table lists the busy bits, and the
crossing check flags them as undeclared against the table before.

## Formal check

The first run of `make formal` (the harness of 4824a06, on c92ff44) failed
bmc, ports and order. Every counterexample was a reset on one side in the last
cycles of the other side's flush. In the bmc trace the read reset is asserted
at step 17, while the write side is closing its own handshake. The write
side's busy falls at 18 and its flag at 20, the edge at which `rd_busy_at_wr`
first shows the read side's busy, and the flag rises again at 22. The harness
counted the write side as flushed for the new reset from step 17, because its
flag was high then. In the order trace the write side takes a word in that
cycle, the second flush drops it, and the reader's next word has the index
after it.

The interface (section Paired flush) allows exactly this. The other side
reads old words and loses the words that it writes until its flag register
takes the new busy, also when it was still flushing for an earlier reset. The
failures were therefore in the harness, and the RTL is unchanged. The harness
now enters the side that was not reset into the reset's epoch at the third
edge of its own clock after the assertion, which is the edge at which its flag
register takes busy as the first edge sampled it. It also checks that a flag
is high after every edge whose second edge before sampled the other side's
busy high.

Two more counterexamples came up while the harness was corrected, both
outcomes that the interface did not yet state and now does:

- The flag can be low for two cycles, not one, when the reset misses the edge
  at which the other side's own busy falls. The new cover of two words
  written in such a gap is reached.
- An acknowledge can still be on its way when a new request rises, and it
  then answers that request. In one bmc trace the write side is reset at step
  19, its new request rises at 25 and meets the read side's acknowledge of the
  request of the previous handshake, its busy falls at 29, and it writes at
  33. The read side has had two edges since the reset, its clock has stopped
  and its flag is high. The transfer property of the ports group therefore
  accepts the other side still flushing, and a cover of such a write is
  reached.

With the order and unread properties in one pdr task, the task ran into its
timeout of 3,600 s with neither decided (TIMEOUT, rc=8), so 0cdad12 gives each
its own task. In `make formal` on 0cdad12 every task passed apart from unread,
which again ran into the timeout:

```
SBY 19:21:39 [build/formal/afifo_order] DONE (PASS, rc=0)
SBY 19:57:54 [build/formal/afifo_unread] DONE (TIMEOUT, rc=8)
```

In a scratch run that assumed the ports and occupancy groups, the unread
property was proved in 21 minutes, so d524eb2 runs the unread task that way.
Both groups are proved by their own tasks without any assumption.

`make formal` on d524eb2:

| Task | 4824a06 harness, c92ff44 | d524eb2 | Time |
|---|---|---|---|
| bmc (40 steps) | fail, step 22, a flag rises for no pending reset | pass | 848 s |
| ports (proof) | fail, step 31, same property | pass | 1 s |
| order (proof) | fail, step 51, a word read with the index after the expected one | pass | 1,340 s |
| unread (proof, ports and occupancy assumed) | in order | pass | 806 s |
| occupancy (proof) | pass | pass | 31 s |
| separate (proof) | pass | pass | 699 s |
| cover | pass | pass, last cover at step 37 | 8 s |
| cover_separate | pass | pass, last cover at step 53 | 14 s |

Each time runs from the start of the task's engine to its result. The tasks
ran three at a time on the shared machine, and `make formal` took 1,556 s in
all, the planted faults included. Every proof converged:

```
[build/formal/afifo_order] summary: engine_0 (abc pdr) returned PASS
[build/formal/afifo_unread] summary: engine_0 (abc pdr) returned PASS
[build/formal/afifo_separate] summary: engine_0 (abc pdr) returned PASS
plant: 2 of 2 planted faults caught
```

`plant.sh` runs bmc on two copies of the FIFO in the build folder:

| Copy | bmc | Time |
|---|---|---|
| FIFO of b4238cc, before the handshake fix | fail, step 22, the write side's flag rises again with no pending reset | 4 s |
| current FIFO without the other side's busy in the flag terms | fail, step 5, the flag is low although busy was seen | 1 s |

A scratch run of the order task on the b4238cc copy fails at step 44, where
the read side takes the word of epoch 4, index 0 after its flush for the
reset of epoch 5. The write side's flag fell at step 30 and never rose for
that reset, so the word that it wrote at its third edge after the reset was
kept. This is the missed flush of design review row R14.

## Not checked

The full design was not synthesized or placed and routed, so the crossing
check has not seen the busy bits in the routed images. The bench simulates
the Gray pointer synchronizers without late resolution.

The formal check covers one size (DEPTH_LOG2 2) and does not model
metastability, so the fourth-edge case of a late first flop is not checked.
It proves safety only. That every flush ends, and the bounds of section Flush
time, are not proved. The interface sentences on the two-cycle gap and on the
acknowledge on its way rest on the formal traces above and were not run in the
random bench.
