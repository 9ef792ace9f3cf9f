# Release 2.0

Release 2.0 is commit ba46bee. It makes the 104-PRB (52-bin) images the
product, with the 96-PRB (48-bin) images as a supported build. A clean clone
of ba46bee with an empty build folder ran `make -k -j8 full` at 52 bins and
then `make -k -j8 full BINS=48`, one after the other, on the 15-core machine
with nothing else running beside them. Both passed every target.

| Run | Started | Wall time | Result |
|---|---|---|---|
| `make -k -j8 full` (52 bins) | 07:25 | 18 min 56 s | every target passed |
| `make -k -j8 full BINS=48` | 07:59 | 18 min 9 s | every target passed |

Since release 1.0 the router's slow tail on the 32-element image was traced to
the constant-0 net into the multiplier control pins and removed
(`runs/pnr-13-router-congestion.md`), the core's LUT RAM got a lattice of tiles
of its own, the formal proofs were made inductive (`runs/afifo-proof-time.md`),
the 52-bin images got every named case (`runs/cases-52.md`), and `make test`
covers both widths (`runs/ci-both-widths.md`).

## Place and route

Every seed of both images at both widths placed, routed, met every clock and
hold, passed the floorplan check and packed into a bitstream. The summary's
time rule (half of the 4,500 s limit) held with room:

```
place-and-route time limit 4500 s (PNR_TIME_LIMIT), release bound 2250 s
| img32 | 1 | 8 | 485 | 275 | 768 | PASS |
| img32 | 2 | 12 | 509 | 230 | 751 | PASS |
| img32 | 3 | 7 | 467 | 210 | 685 | PASS |
| img32 | 4 | 10 | 482 | 218 | 711 | PASS |
| img64 | 1 | 12 | 447 | 348 | 807 | PASS |
| img64 | 2 | 11 | 521 | 346 | 877 | PASS |
| img64 | 3 | 10 | 457 | 357 | 824 | PASS |
| img64 | 4 | 8 | 470 | 304 | 783 | PASS |
time rule: every seed placed and routed within 2250 s
release rule, img32: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
release rule, img64: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
shell netlists: the same in img32, img64 (9d0829e63a0e3977)
```

The columns are packing, placement, routing with the outputs, and the whole
nextpnr run, in seconds (52 bins). At 48 bins the whole nextpnr runs took 626
to 766 s (32-element) and 690 to 844 s (64-element), with the same three lines
at the end.

| Image, bins | core_clk MHz (seed 1) | engine_clk MHz | rx_clk MHz | bus_clk MHz | nextpnr s |
|---|---|---|---|---|---|
| 32-element, 52 | 139.04 to 150.74 (147.93) | 123.98 to 130.87 | 171.73 to 186.88 | 166.28 to 178.51 | 685 to 768 |
| 64-element, 52 | 134.57 to 152.32 (134.57) | 117.18 to 132.29 | 174.37 to 178.00 | 166.47 to 192.27 | 783 to 877 |
| 32-element, 48 | 145.07 to 157.53 (148.61) | 118.19 to 129.28 | 174.19 to 185.12 | 170.13 to 183.18 | 626 to 766 |
| 64-element, 48 | 143.39 to 147.73 (147.73) | 104.20 to 127.81 | 176.87 to 186.46 | 172.83 to 189.07 | 690 to 844 |

The targets are 122.94 MHz for core_clk and rx_clk, 92.17 for engine_clk and
61.44 for bus_clk. The worst fabric hold slack was 0.317 ns, and 0.150 ns from
divided to edge clock at every gearing cell, at both widths. The crossing
check found 1,351 and 1,352 paths in all 42 rows on every seed of both widths,
each within its bound:

| Crossing figure, worst over four seeds of both images | 52 bins | 48 bins | Bound |
|---|---|---|---|
| Gray pointer bit | 1.81 ns | 2.11 ns | 8.14 ns |
| Gray pointer skew | 0.86 ns | 1.10 ns | 8.14 ns |
| counter snapshot | 5.33 ns | 5.13 ns | 16.30 ns |
| copy held at the ingress cut | 4.19 ns | 4.06 ns | 8.14 ns |

The shell netlists of all four builds hash to 9d0829e63a0e3977. The link
table of both widths (`links-widths.md`, written by the 48-bin run) puts the
largest difference of a worst shell link path over all 16 runs at 0.853 ns,
on the elastic FIFO's path from rx_clk to core_clk and back, with at least
1.927 ns of slack on every link path.

`release-2.0-img32-52-seed1.png` shows the placement of the committed seed of
the 52-bin 32-element image, with the shell regions and the order region
outlined.

## Other targets at 52 bins

| Target | 32-element | 64-element |
|---|---|---|
| Accuracy, strongest eight pairs in the reference's cells (97%) | 99.58% | 99.74% |
| Median beamformed power against the reference (0.3 dB) | +0.0000 dB | -0.0000 dB |
| Full load, 1,000 reports of 16 passes at +100 ppm | none refused, worst latency 311.0 us, engines busy 72.7% | none refused, worst latency 596.3 us, engines busy 71.8% |
| Mixed stream, 1,000 frames at -100 ppm | 780 normal and 220 error results in order, none refused, engines busy 37.0% | the same, engines busy 36.8% |
| Netlist smoke run | 1,275 checks | 1,547 checks |

`make top-long` passed all 14 scenarios in both images, and
`stop_shift_crossing` gave 12 of 24 reports at each pair count. `make
coverage` ran the 27 top-level scenarios of both images: 98.8%, 2,388 of
2,416 lines of `rtl/`, with the 28 lines not run listed in
`runs/coverage-52.md`. `make model` passed all five configurations of the
ordering model. `make formal` decided every task and caught both planted
faults:

```
bmc PASS 258 s, ports PASS 2 s, flush PASS 20 s, order PASS 4 s, unread PASS 3 s, occupancy PASS 4 s, separate PASS 20 s, cover PASS 29 s, cover_separate PASS 42 s
plant: 2 of 2 planted faults caught
```

Resources at 52 bins, from the placer: TRELLIS_COMB 27,846 and 28,682 of
83,640, TRELLIS_FF 25,638 and 26,300, DP16KD 74 and 122 of 208, MULT18X18D 115
of 156 in both images.

## Other targets at 48 bins

| Target | 32-element | 64-element |
|---|---|---|
| Accuracy | 99.54% | 99.60% |
| Median beamformed power | +0.0000 dB | -0.0000 dB |
| Full load | none refused, worst latency 304.1 us, engines busy 72.7% | none refused, worst latency 585.2 us, engines busy 71.8% |
| Mixed stream | 780 normal and 220 error results in order, none refused, engines busy 37.0% | the same, engines busy 36.8% |
| Netlist smoke run | 1,195 checks | 1,467 checks |

`make top-long` passed all 14 scenarios in both images, coverage was 98.8%
(2,388 of 2,416 lines), `make model` passed, and `make formal` decided every
task again (bmc 245 s, the longest proof 56 s) and caught both planted faults.
Resources at 48 bins: TRELLIS_COMB 27,834 and 28,653, TRELLIS_FF 25,638 and
26,300.

## Not run

`make ooc` is not part of the release run. No bitstream was loaded onto a
board. `make test`, which holds the four-state run at both widths, ran as the
CI dry run of bafae8f (same RTL and scripts as ba46bee) between the two
release runs and passed in 8 min 53 s. The coverage merge of the 48-bin run
replaced that of the 52-bin run in the build folder, so the per-file table of
52 bins is the one in `runs/coverage-52.md` from 0977b66, whose total the
release run repeats.
