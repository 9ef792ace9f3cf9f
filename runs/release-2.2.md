# Release 2.2

Release 2.2 is commit 868d82f. Its RTL differs from release 2.1 in the counter
snapshot only. The nine error word compares and the realignment compare are
registered on every core_clk edge, and the events and the acknowledge follow
one edge after the capture. In release 2.1 that compare, 7 to 8 LUT levels into
`errors_changed`, was the worst core_clk path on 13 of the 16 seeds. The
release also brings the specification's rules for the lanes that a
declaration names, the cut after a declaration and the merging of junk runs,
`realign_noise` and `realign_at_stop` checked exactly against the table of
frames after the junk run limit, the two top-level builds of a call side by
side, and the simulations of `make full` at nice 10.

A clean clone of 868d82f with an empty build folder ran
`make -k -j8 full BINS=48`, and a second clean clone ran `make -k -j8 full`
at 52 bins 40 minutes later. Every target passed in both runs. Each run
overlapped the other's simulations, so the wall times are longer than either
run alone.

| Run | Started | Wall time | Result |
|---|---|---|---|
| `make -k -j8 full BINS=48` | 07:23 | 80 min 6 s | every target passed |
| `make -k -j8 full` (52 bins) | 08:04 | 56 min 6 s | every target passed |

## Attempt before the release

| Run | Failed | Cause | Fix |
|---|---|---|---|
| `make -k -j8 full`, 18478a2, 52 bins | `make model`: `core_reset: timeout after 300 s` | at nice 10, beside eight nextpnr runs and the simulations (load average about 32 on 15 cores), the core reset configuration of the ordering model ran out of its 300 s limit; it took 217 s in release 2.1 and 121 s alone | 5e66bd0 runs the model at normal priority and gives each configuration 900 s; in the release runs it took 164 s at 48 bins |

Every other target of that run passed, and its place and route gave the same
figures as the release run, seed for seed, because the RTL is the same.

## Place and route

Every seed of both images at both widths placed, routed, met every clock and
hold, passed the floorplan check and packed into a bitstream. With the
simulations at nice 10, nextpnr took 988 to 1,578 s, against 1,526 to 2,200 s
in release 2.1 and the rule's 2,250 s.

```
place-and-route time limit 4500 s (PNR_TIME_LIMIT), release bound 2250 s
| img32 | 1 | 10 | 475 | 525 | 1010 | PASS |
| img32 | 2 | 10 | 469 | 510 | 988 | PASS |
| img32 | 3 | 10 | 460 | 591 | 1060 | PASS |
| img32 | 4 | 9 | 490 | 767 | 1267 | PASS |
| img64 | 1 | 12 | 493 | 922 | 1427 | PASS |
| img64 | 2 | 12 | 516 | 607 | 1135 | PASS |
| img64 | 3 | 10 | 494 | 491 | 994 | PASS |
| img64 | 4 | 9 | 506 | 844 | 1360 | PASS |
time rule: every seed placed and routed within 2250 s
release rule, img32: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
release rule, img64: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
shell netlists: the same in img32, img64 (96c3ad86487dda57)
```

The columns are packing, placement, routing with the outputs, and the whole
nextpnr run, in seconds (52 bins). At 48 bins the whole runs took 1,071 to
1,254 s (32-element) and 1,084 to 1,578 s (64-element).

| Image, bins | core_clk MHz (seed 1) | engine_clk MHz | rx_clk MHz | bus_clk MHz | nextpnr s |
|---|---|---|---|---|---|
| 32-element, 52 | 143.23 to 147.34 (145.50) | 123.12 to 125.22 | 168.18 to 188.47 | 176.90 to 188.86 | 988 to 1,267 |
| 64-element, 52 | 139.08 to 148.41 (139.08) | 120.28 to 133.96 | 170.56 to 184.95 | 180.90 to 189.39 | 994 to 1,427 |
| 32-element, 48 | 139.22 to 153.49 (149.41) | 113.57 to 138.93 | 166.11 to 189.39 | 175.10 to 188.82 | 1,071 to 1,254 |
| 64-element, 48 | 138.87 to 149.34 (139.66) | 116.58 to 131.03 | 173.16 to 179.69 | 176.37 to 189.14 | 1,084 to 1,578 |

Against release 2.1 the lowest core_clk rose from 131.23 to 139.08 MHz at 52
bins and from 134.10 to 138.87 at 48, so the smallest margin over 122.94 MHz
is now 13.0%. The snapshot compare is on no seed's worst path. Over the 16
seeds the worst core_clk path is the core reset into the link receiver's
divider reset on four, the order unit's free-buffer view and the link health
unit's clear into its counts on three each, the job stage's reset copy and
the link receiver's word-complete flag into the framer on two each, and the
result buffer's read select and the array DFT's abort on one each. The worst fabric hold slack was 0.317 ns, and
0.150 ns from divided to edge clock at every gearing cell, as before.

| Crossing figure, worst over four seeds of both images | 52 bins | 48 bins | Bound |
|---|---|---|---|
| Gray pointer bit | 1.77 ns | 1.74 ns | 8.14 ns |
| Gray pointer skew | 0.85 ns | 0.81 ns | 8.14 ns |
| counter snapshot | 5.10 ns | 5.15 ns | 16.30 ns |
| copy held at the ingress cut | 3.88 ns | 4.03 ns | 8.14 ns |

The check found 1,633 and 1,634 crossing paths in all 46 rows on every seed,
each within its bound. The shell netlist grew with the registered compares
and hashes to 96c3ad86487dda57 in both images at both widths. The floorplan
check reported the host region at 1,183 LUT4 and 1,553 registers of 2,624
(59%), the ingress region at 3,132 LUT4 and 1,481 registers of 5,280 and the
egress region at 657 of 1,160, with no cell of a core region outside them.

Both widths' link figures were put side by side by `syn/sta/links.py --widths`
over the hold folders of the two clones (the run of a single build writes
this only when both widths share one build folder):

```
| elastic FIFO, within rx_clk or core_clk | 6.163 / 1.975 | 6.202 / 1.936 | 6.412 / 1.726 | 5.662 / 2.476 | 5.811 / 2.327 | 6.256 / 1.882 | 0.813 |
largest difference over all 16 runs: 0.813 ns, elastic FIFO, within rx_clk or core_clk
```

`release-2.2-img32-52-seed1.png` shows the placement of the committed seed of
the 52-bin 32-element image (`syn/placement_png.py`), with the shell regions
and the order region outlined.

## Other targets

| Target | 32-element, 52 | 64-element, 52 | 32-element, 48 | 64-element, 48 |
|---|---|---|---|---|
| Accuracy, strongest eight pairs in the reference's cells (97%) | 99.58% | 99.74% | 99.54% | 99.60% |
| Median beamformed power against the reference (0.3 dB) | +0.0000 dB | -0.0000 dB | +0.0000 dB | -0.0000 dB |
| Full load, 1,000 reports of 16 passes at +100 ppm | none refused, worst latency 311.0 us, engines busy 72.7% | none refused, worst latency 596.3 us, engines busy 71.8% | none refused, worst latency 304.1 us, engines busy 72.7% | none refused, worst latency 585.2 us, engines busy 71.8% |
| Mixed stream, 1,000 frames at -100 ppm | 780 normal and 220 error results in order, none refused | the same | the same | the same |
| Netlist smoke run | 1,275 checks | 1,547 checks | 1,195 checks | 1,467 checks |

`make top-long` passed all 21 scenarios and `stop_shift_crossing` in both
images at both widths. The realignment scenarios gave the same check counts
as in release 2.1 except `realign_noise`, which now places the sync word one
to four words after the junk run limit:

| Scenario | NH 4, 52 | NH 8, 52 | NH 4, 48 | NH 8, 48 |
|---|---|---|---|---|
| realign_slip | 12,456 passed | 15,112 passed | 11,780 passed | 14,436 passed |
| realign_noise | 10,079 passed | 12,223 passed | 9,531 passed | 11,675 passed |
| realign_at_stop | 17,597 passed | 21,453 passed | 16,621 passed | 20,477 passed |
| realign_pause_sweep | 82,096 passed | 100,368 passed | 77,516 passed | 95,788 passed |
| realign_full_load | 24,750 passed | 30,382 passed | 23,330 passed | 28,962 passed |
| realign_reset_rx | 24,519 passed | 29,895 passed | 23,163 passed | 28,539 passed |
| realign_reset_core | 24,561 passed | 29,937 passed | 23,205 passed | 28,579 passed |
| realign_reset_engine | 4,134 passed | 4,950 passed | 3,918 passed | 4,734 passed |
| realign_flood (in `make test` and the coverage runs) | 2,820 passed | 3,348 passed | 2,676 passed | 3,204 passed |

The 74 `aligned ... after the reference` lines of each width's top-long logs
give 0.317 to 0.843 us, against the specification's 1.9 us.

`make coverage` ran the 36 top-level scenarios of both images: 98.9%, 2,556 of
2,584 lines of `rtl/`, at both widths. `make model` passed every configuration
(core_reset 164 s at 48 bins). `make formal` decided every task and caught
both planted faults, with bmc taking 1,288 s at 52 bins and 1,440 s at 48 at
nice 10 (446 s and 479 s in release 2.1).

Resources at 52 bins, from the placer: TRELLIS_COMB 28,870 and 29,708 of
83,640, TRELLIS_FF 26,859 and 27,521, DP16KD 74 and 122 of 208, MULT18X18D 115
of 156 in both images.

Not run for this release: `make ooc`, and any check on a board.
