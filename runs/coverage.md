# Line coverage 2: 98.8% of the RTL's lines, with the ingress close reached at the top level

Commit 2811209, both images at 48 bins, `COVERAGE_JOBS=2 TB_BUILD_JOBS=1 make coverage`
(`tb/coverage.sh "<TOP_SHORT> <TOP_LONG>" 48`), Verilator 5.046. The RTL is
that of 7f014fa, and the commit adds four top-level scenarios and the sender
model that they need. Every scenario of the Makefile's two lists ran in both
images, 27 scenarios and 54 runs, and every run passed. A line is counted
when a line or branch point of Verilator names it, and it is run when any such
point was hit in any instance of either image. Declarations, `end` and `else`
lines carry no point and are not counted, and a statement on the same line as
its condition counts only when the statement itself ran.

```
tb: PASS top clock_return NH=8 BINS=48 (1094 passed, 0 failed)
tb: PASS top reset_core_relock NH=8 BINS=48 (931 passed, 0 failed)
coverage: 2384 of 2412 lines under rtl/ run, 98.8%, 28 not run
coverage: PASS
```

The target took 20 min of wall time on a shared machine (load average 8 to
15), with both coverage builds made again, one build job each, and one run at
a time in each image. After this measurement `clock_return` moved from
`TOP_LONG` to `TOP_SHORT`, which leaves the set of scenarios that the target
runs unchanged.

| File | Lines | Covered | Line coverage | Branch points | Taken |
|---|---:|---:|---:|---:|---:|
| `rtl/adp_top.sv` | 4 | 4 | 100.0% | 4 | 4 |
| `rtl/bus/adp_bus.sv` | 116 | 106 | 91.4% | 24 | 23 |
| `rtl/bus/adp_bus_qspi.sv` | 62 | 62 | 100.0% | 24 | 23 |
| `rtl/bus/adp_bus_snapshot.sv` | 19 | 19 | 100.0% | 8 | 8 |
| `rtl/common/adp_reset_copy.sv` | 4 | 4 | 100.0% | 2 | 2 |
| `rtl/common/adp_skid.sv` | 12 | 12 | 100.0% | 8 | 8 |
| `rtl/core/adp_order.sv` | 418 | 415 | 99.3% | 156 | 152 |
| `rtl/core/adp_ramp_gen.sv` | 45 | 45 | 100.0% | 18 | 17 |
| `rtl/core/adp_report_buffer.sv` | 8 | 8 | 100.0% | 4 | 4 |
| `rtl/core/adp_result.sv` | 40 | 40 | 100.0% | 22 | 21 |
| `rtl/core/adp_result_buffer.sv` | 59 | 59 | 100.0% | 36 | 36 |
| `rtl/core/adp_sequence_queue.sv` | 109 | 109 | 100.0% | 44 | 42 |
| `rtl/core/adp_weight_gen.sv` | 53 | 53 | 100.0% | 20 | 18 |
| `rtl/engine/adp_engine.sv` | 222 | 218 | 98.2% | 92 | 89 |
| `rtl/engine/adp_engine_domain.sv` | 36 | 36 | 100.0% | 16 | 16 |
| `rtl/engine/adp_grid_bank.sv` | 4 | 4 | 100.0% | 2 | 2 |
| `rtl/engine/adp_grid_pool.sv` | 111 | 111 | 100.0% | 36 | 36 |
| `rtl/shell/adp_afifo.sv` | 78 | 78 | 100.0% | 34 | 34 |
| `rtl/shell/adp_clocks.sv` | 11 | 11 | 100.0% | 0 | 0 |
| `rtl/shell/adp_link_framer.sv` | 100 | 100 | 100.0% | 26 | 26 |
| `rtl/shell/adp_link_rx.sv` | 229 | 222 | 96.9% | 78 | 76 |
| `rtl/shell/adp_link_tx.sv` | 89 | 85 | 95.5% | 36 | 35 |
| `rtl/shell/adp_reset_sync.sv` | 3 | 3 | 100.0% | 2 | 2 |
| `rtl/shell/adp_sync.sv` | 3 | 3 | 100.0% | 0 | 0 |
| `rtl/shell/adp_sync_value.sv` | 14 | 14 | 100.0% | 4 | 4 |
| `rtl/transform/adp_array_dft.sv` | 271 | 271 | 100.0% | 74 | 74 |
| `rtl/transform/adp_corner_turn.sv` | 58 | 58 | 100.0% | 34 | 34 |
| `rtl/transform/adp_delay_transform.sv` | 234 | 234 | 100.0% | 60 | 59 |
| total | 2412 | 2384 | 98.8% | 864 | 845 |

## Before and after

Before is the measurement at 7f014fa, made with the same scripts on the same
RTL, after the link receiver gained the ingress close.

| File | Lines | Run before | Coverage before | Run after | Coverage after |
|---|---:|---:|---:|---:|---:|
| `rtl/shell/adp_link_framer.sv` | 100 | 96 | 96.0% | 100 | 100.0% |
| `rtl/shell/adp_link_rx.sv` | 229 | 207 | 90.4% | 222 | 96.9% |
| every other file | 2,083 | 2,062 | | 2,062 | |
| total | 2,412 | 2,365 | 98.1% | 2,384 | 98.8% |

The new scenarios ran 19 of the 47 lines. Each was found in the coverage
file of its own run, and the hits were the same in both images, because the
ingress does not depend on the image.

| Scenario | Lines | Case |
|---|---|---|
| `clock_return` | `adp_link_rx.sv` 353 to 354 | the clock returns while the close waits for the copy (8 times) |
| `clock_return` | `adp_link_rx.sv` 368 to 369 | the clock returns during the copy check (13 times) |
| `clock_return`, `lane_skew` | `adp_link_rx.sv` 464 to 465 | the clock stops again before the link has aligned, so the copy holds no aligned word (15 and 3 times) |
| `clock_return` | `adp_link_rx.sv` 538 | an rx_clk edge within 8.2 ns after a copy (6 times) |
| `reset_core_relock` | `adp_link_rx.sv` 313 to 316 | a core reset while the edge clock and divider restart (7 of 40 trials) |
| `reset_core_relock` | `adp_link_rx.sv` 322 to 323 | a core reset while the ingress waits to run (4 of 40 trials) |
| `clock_stop_junk` | `adp_link_framer.sv` 99 to 102 | a cut junk word outside a frame (11 of 20 runs) |
| `lane_skew` | `adp_link_rx.sv` 163 to 164 | a lane two bits behind lane 0 restarts the alignment search |

Every frame of `clock_return` ended with status 3 and its tag in both images,
the 31 frames stopped ahead of their CRC word included, so the failed CRC that
Interface, section Ingress close, allows there was not seen. In
`clock_stop_junk` the design gave no result for the runs cut after 1 to 5 and
after 7 bits and one status 7 result for every other run, which the 11-bit rule
allows. Each run was followed by a report, so that an optional junk result
cannot be matched to a later run.

## Line 538

Line 538 is part of the simulation check of the copy, inside `ifndef
SYNTHESIS`, and it stays in the count without a pragma. It is the one line
that runs when an rx_clk edge falls within 8.2 ns after a copy is taken, the
disturbance that the close's copy check must reject, so its being run shows
that a scenario made that case. `clock_return` does in both images, and the
check reported no copy accepted with such an edge. An exclusion would hide whether the case was
made. The rest of the block is counted too and runs in every scenario with a
clock stop. The netlist has none of these lines, so the figure is for the RTL
as simulated.

## Lines not run

| File | Lines | Reason |
|---|---|---|
| `adp_bus.sv` | 273 to 277 | Not yet tested. A counter read that is waiting when the core domain enters reset or the PLL loses lock. The host model issues one transaction at a time, so its own CONTROL write puts the core in reset before its next read, and the PLL model does not lose lock after start-up. |
| `adp_bus.sv` | 283 to 287 | Not yet tested. A waiting counter read that gets no snapshot within 24 bus_clk cycles, which needs a core_clk that stops or slows while the core is out of reset. No clock model of the bench does this. |
| `adp_order.sv` | 205 to 207 | Unreachable at the top level. The framer passes a header as HDR_OK only when its bits 31:26 are zero, so the size code at the order unit is at most 3 and always known. The order unit bench drives the unit directly. |
| `adp_engine.sv` | 70 to 73 | Run, not counted. Verilator 5.046 places no point that counts a branch of `saturate` whose body is a `return`, and both `if` points read 0 while the function was entered 599,200,608 times. This build has no `else` point to count the limits from, so the evidence is that of the first coverage record (commit 05fa9c2), where the positive limit was taken 4,300 times and the negative one 666,518 times. |
| `adp_link_rx.sv` | 348, 350 to 352 | Unreachable. A word written into the elastic FIFO reaches `fifo_seen` four core_clk edges after the rx_clk edge that writes it (two pointer stages, the read register and `fifo_seen`), while the watch count changes at the same edge and reaches `gray_seen` after two. DRAIN starts only once the count has stood still for 16 cycles, so every word written before the last edge has passed in CLOSE, and a word written after a new edge arrives a cycle after that edge has sent DRAIN back to CLOSE. The synchronizer model of `ADP_SYNC_JITTER` delays a bit by at most one cycle, which still leaves the word a cycle behind. The lines stay as a guard. |
| `adp_link_rx.sv` | 365 to 367 | Unreachable for the same reason, because COPY is entered only from DRAIN. |
| `adp_link_tx.sv` | 119 to 120, 138 to 139 | Not yet tested. A data word at the FIFO head outside a frame, and a FIFO that runs empty inside a frame. Interface, section Egress framing, forbids the core both, so no top-level scenario can make them. The link unit bench was not checked for them. |

## Checks seen to fail

The four faults were planted together in one copy of the tree outside the
repository, each on a line or condition that only one new scenario meets: the
coverage files of the runs above show lines 315 and 369 of `adp_link_rx.sv`
and line 99 of `adp_link_framer.sv` run only by their own scenario, and no
other scenario delays a lane. The four scenarios were run on the copy in the
32-element image, and each failed.

| Fault | Scenario | First failure | Checks |
|---|---|---|---|
| `adp_link_rx.sv` 369, a copy disturbed by the clock goes to WAIT_CLOCK instead of CLOSE | `clock_return` | `clock_return: 117 results missing after 10480 us, next stop of 0.536 us after word 3 tag 5a09` | 172 passed, 6 failed |
| `adp_link_rx.sv` 315 removed, a core reset in RESYNC leaves the edge clock stopped | `reset_core_relock` | `core reset relock: STATUS 00000021 after 102.7 us` | 1,593 passed, 32 failed |
| `adp_link_framer.sv` 99, a cut junk word taken in JUNK_RUN instead of OUTSIDE | `clock_stop_junk` | `junk run cut after 11 bits: result tag 5a15 sequence 10 status 0 tag valid 1 count 1, expected status 7 (allowed 10000000) tag 0000 tag valid 0` | 947 passed, 16 failed |
| `adp_link_rx.sv` 124, a lane that leads lane 0 by one bit fails the skew check | `lane_skew` | `start-up alignment: STATUS 00000028 after 22.8 us` | 118 passed, 6 failed |

The same four scenarios passed on the unchanged tree in both images, together
with `smoke`, `clock_stop` and `clock_stop_sweep` (`tb/run.sh top
"clock_stop_junk lane_skew reset_core_relock clock_return smoke clock_stop
clock_stop_sweep" 4 48` and `8 48`).

| Scenario | 32-element checks | Wall time | 64-element checks | Wall time |
|---|---:|---:|---:|---:|
| `clock_stop_junk` | 1,744 | 17 s | 2,064 | 21 s |
| `lane_skew` | 2,426 | 7 s | 2,986 | 10 s |
| `clock_return` | 1,078 | 18 s | 1,094 | 16 s |
| `reset_core_relock` | 915 | 10 s | 931 | 8 s |

The three scenarios added to `TOP_SHORT` take 42 s and 47 s of wall time to
simulate in the two images.

## Not checked

The 52-bin images were not measured, and toggle and expression coverage were
not collected. The faults were run in the 32-element image only. Every short
stop of `clock_return` falls after the last bit of a word, because a stop
inside a word that is too short to be declared would leave the receiver's word
boundary moved, with nothing to align it before the next ingress reset. The
case of Interface, section Ingress close, in which a returning clock completes
a cut word with the restarted sender's bits, is therefore not made at the top
level, and neither outcome that it allows beyond status 3 (a junk run of its
own, a failed CRC) was seen. The precoder now expects a cut error result to be
sent again with its own status, but no result was cut in the new scenarios, so
that rule was not exercised.
