# Release 2.3

Release 2.3 is commit 7448d9f. Its RTL differs from release 2.2 in the soft
resets only. `core_soft_reset` and `engine_soft_reset` pass an `adp_sync` into
core_clk and engine_clk and enter the flops of their reset synchronizer as a
level, so core_rst and engine_rst rise on an edge of their own clock (run
record *Soft resets read as data*). The crossing check now follows a reset
that another clock or a pin asserts through the flops that carry it, and the
table has two more rows for the board reset read in that way.

A clean clone of 7448d9f with an empty build folder ran
`make -k -j8 full BINS=48`, and a second clean clone ran `make -k -j8 full`
at 52 bins 30 minutes later. The two runs overlapped for 28 minutes.

| Run | Started | Wall time | Result |
|---|---|---|---|
| `make -k -j8 full BINS=48` | 21:17 | 57 min 51 s | every target passed except `make model` |
| `make -k -j8 full` (52 bins) | 21:47 | 43 min 41 s | every target passed except `make model` |
| `make model` in each clone, after `apt-get install rumur` | 22:26 and 22:33 | 426 s and 417 s | every configuration passed |

`make model` failed at once in both runs with `model: rumur not found`,
because this machine had been set up again without the Debian package. After
rumur 2025.02.02-1 was installed, `make model` ran in each clone, the first
beside the last simulations of the 52-bin run, and every configuration gave
its expected result (core_reset 137 s and 138 s).

## Place and route

Every seed of both images at both widths placed, routed, met every clock and
hold, passed the floorplan check and packed into a bitstream. nextpnr took 706
to 1,299 s against the rule's 2,250 s.

```
place-and-route time limit 4500 s (PNR_TIME_LIMIT), release bound 2250 s
| img32 | 1 | 9 | 463 | 442 | 915 | PASS |
| img32 | 2 | 10 | 491 | 490 | 992 | PASS |
| img32 | 3 | 8 | 421 | 433 | 862 | PASS |
| img32 | 4 | 9 | 436 | 420 | 865 | PASS |
| img64 | 1 | 9 | 421 | 730 | 1160 | PASS |
| img64 | 2 | 9 | 526 | 390 | 926 | PASS |
| img64 | 3 | 10 | 518 | 382 | 911 | PASS |
| img64 | 4 | 9 | 467 | 523 | 999 | PASS |
time rule: every seed placed and routed within 2250 s
release rule, img32: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
release rule, img64: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
shell netlists: the same in img32, img64 (817748f2f040eea3)
```

The columns are packing, placement, routing with the outputs, and the whole
nextpnr run, in seconds (52 bins). At 48 bins the whole runs took 706 to 946 s
(32-element) and 1,008 to 1,299 s (64-element).

| Image, bins | core_clk MHz (seed 1) | engine_clk MHz | rx_clk MHz | bus_clk MHz | nextpnr s |
|---|---|---|---|---|---|
| 32-element, 52 | 144.72 to 150.35 (144.72) | 122.76 to 132.26 | 172.03 to 187.90 | 173.85 to 192.01 | 862 to 992 |
| 64-element, 52 | 140.11 to 146.18 (144.59) | 120.66 to 123.89 | 173.91 to 182.92 | 176.99 to 183.69 | 911 to 1,160 |
| 32-element, 48 | 140.98 to 144.18 (143.25) | 123.75 to 134.16 | 159.57 to 183.25 | 177.15 to 189.43 | 706 to 946 |
| 64-element, 48 | 142.43 to 152.58 (144.09) | 118.81 to 131.25 | 161.60 to 182.32 | 181.95 to 187.79 | 1,008 to 1,299 |

The lowest core_clk is 140.11 MHz at 52 bins and 140.98 at 48 (139.08 and
138.87 in release 2.2), so the smallest margin over 122.94 MHz is 14.0%. Over
the 16 seeds the worst core_clk path is the core reset into the link
receiver's divider reset on four, the link health unit's clear into its counts
on four, the link receiver's word-complete flag into the framer or its replay
on four, the job stage's reset copy on three and the result buffer's read
select on one. The core reset leaves a register of the host region on its way
across the device, as in release 2.2. The worst fabric hold slack was 0.317 ns,
and 0.150 ns from divided to edge clock at every gearing cell, as before.

| Crossing figure, worst over four seeds of both images | 52 bins | 48 bins | Bound |
|---|---|---|---|
| Gray pointer bit | 1.82 ns | 1.76 ns | 8.14 ns |
| Gray pointer skew | 1.02 ns | 0.96 ns | 8.14 ns |
| counter snapshot | 5.25 ns | 5.01 ns | 16.30 ns |
| copy held at the ingress cut | 4.25 ns | 4.25 ns | 8.14 ns |
| `core_soft_reset` into `core_request_sync` | 0.98 ns | 1.23 ns | 8.14 ns |
| `engine_soft_reset` into `engine_request_sync` | 0.91 ns | 0.94 ns | 10.85 ns |

The check found 1,642 crossing paths in the 32-element image and 1,643 in the
64-element one, in all 48 rows on every seed, each within its bound, with no
undeclared crossing and no reset read as data outside its rows. The shell
netlist hashes to 817748f2f040eea3 in both images at both widths. The
floorplan check reported the host region at 1,181 LUT4 and 1,557 registers of
2,624 (59%), the ingress region at 3,131 LUT4 and 1,481 registers of 5,280 and
the egress region at 657 LUT4 and 458 registers of 1,160.

Both widths' link figures were put side by side by `syn/sta/links.py --widths`
over the hold folders of the two clones:

```
| elastic FIFO, within rx_clk or core_clk | 5.864 / 2.274 | 5.649 / 2.489 | 6.009 / 2.129 | 5.887 / 2.251 | 5.859 / 2.279 | 5.905 / 2.233 | 0.438 |
| elastic FIFO, rx_clk to core_clk and back | 2.287 / 5.851 | 1.681 / 6.457 | 2.550 / 5.588 | 1.842 / 6.296 | 1.861 / 6.277 | 2.200 / 5.938 | 0.877 |
largest difference over all 16 runs: 0.877 ns, elastic FIFO, rx_clk to core_clk and back
```

`release-2.3-img32-52-seed1.png` shows the placement of the committed seed of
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
images at both widths. The realignment scenarios gave the check counts of
release 2.2, except `realign_reset_core` at NH 8 and 48 bins with 28,581
instead of 28,579, because the core reset now rises on the fourth core_clk
edge after the write instead of at the write. The 74 `aligned ... after the reference` lines of each
width's top-long logs give 0.317 to 0.843 us, against the specification's
1.9 us.

`make coverage` ran the 36 top-level scenarios of both images: 99.0%, 2,559 of
2,584 lines of `rtl/`, at both widths (98.9%, 2,556, in release 2.2).
`make formal` decided every task and caught both planted faults, with bmc
taking 992 s at 52 bins and 612 s at 48 at nice 10.

Resources at 52 bins, from the placer: TRELLIS_COMB 28,867 and 29,705 of
83,640, TRELLIS_FF 26,863 and 27,525, DP16KD 74 and 122 of 208, MULT18X18D 115
of 156 in both images.

Not run for this release: `make ooc`, and any check on a board.
