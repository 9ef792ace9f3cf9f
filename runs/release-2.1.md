# Release 2.1

Release 2.1 is commit 78351e2. It adds the ingress link's own recovery of its
alignment, the link health words 12 to 19, LINK_CLEAR and the realignment
interrupt to release 2.0. A clean clone of 78351e2 with an empty build folder
ran `make -k -j8 full` at 52 bins and then, from a second clean clone,
`make -k -j8 full BINS=48`. The 48-bin run started six minutes before the 52-bin
run ended, while only the last top-level scenario of the 52-bin run was left.
A CI dry run ran beside the 48-bin run from 05:22, after its place and route
had ended.

| Run | Started | Wall time | Result |
|---|---|---|---|
| `make -k -j8 full` (52 bins) | 03:51 | 57 min 13 s | every target passed |
| `make -k -j8 full BINS=48` | 04:42 | 58 min 58 s | every target passed |

## Attempts before the release

Two earlier clean runs failed and were not released. Each failure was read and
fixed before the next run.

| Run | Failed | Cause | Fix |
|---|---|---|---|
| `make -k -j8 full`, fc1c70f, 52 bins | `make pnr`: the error count and realignment interrupt rows of the crossing table had no path in any seed (`FAIL, not in the netlist`) | the snapshot's event registers had been given an asynchronous board reset, and Yosys then drops their names, by which the crossing check finds a row's registers | 3f4c40f takes the board reset synchronously in those two registers; `make sta-test` fails the same way on the shell-only design of fc1c70f (`796 crossing paths in 33 of 35 table rows, 4 failures`), so CI would have caught it |
| the same | `realign_full_load` at NH 4: `lanes 1011 named, expected at least 1111` | the bench's line model has no lane spread, and lane 2, one bit behind the others after an earlier case, reached its fourth slipped idle word a word later | 789e1bf: of the lanes the model names, the bench requires only those with the least lag |
| `make -k -j8 full BINS=48`, 3f4c40f | `realign_slip` at NH 4: the frame of the slip after the CRC word ended with status 2 | lane 3 was one bit behind lane 0, so a slip at lane 0's first bit after the CRC word still took lane 3's last CRC bit | 78351e2 places that slip after the latest lane's CRC word |
| both runs | ingress region at 3,132 LUT4, 61% of its 29 columns | the per-lane watch windows grew the receiver past the 60% that the floorplan document sizes regions for | 78351e2 widens the region to columns 2 to 31 (59%) |

Both failed runs placed and routed every seed with every clock and hold met
(core_clk 126.76 to 143.64 MHz at 52 bins, 125.66 to 141.76 at 48).

## Place and route

Every seed of both images at both widths placed, routed, met every clock and
hold, passed the floorplan check and packed into a bitstream. The summary's
time rule (half of the 4,500 s limit) held, but with less room than in
release 2.0, because the realignment scenarios at -O0 and their coverage
builds now run beside place and route in `make -j8 full` (load average about
20 on 15 cores):

```
place-and-route time limit 4500 s (PNR_TIME_LIMIT), release bound 2250 s
| img32 | 1 | 14 | 774 | 1153 | 1942 | PASS |
| img32 | 2 | 14 | 652 | 1308 | 1974 | PASS |
| img32 | 3 | 26 | 758 | 751 | 1534 | PASS |
| img32 | 4 | 16 | 801 | 962 | 1778 | PASS |
| img64 | 1 | 22 | 815 | 1363 | 2200 | PASS |
| img64 | 2 | 18 | 847 | 834 | 1699 | PASS |
| img64 | 3 | 19 | 767 | 1328 | 2114 | PASS |
| img64 | 4 | 19 | 872 | 998 | 1889 | PASS |
time rule: every seed placed and routed within 2250 s
release rule, img32: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
release rule, img64: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
shell netlists: the same in img32, img64 (a25b07a52b019245)
```

The columns are packing, placement, routing with the outputs, and the whole
nextpnr run, in seconds (52 bins). At 48 bins the whole nextpnr runs took 1,526 to 1,767 s (32-element) and 1,560 to 2,096 s (64-element), with the same three lines at the end.

| Image, bins | core_clk MHz (seed 1) | engine_clk MHz | rx_clk MHz | bus_clk MHz | nextpnr s |
|---|---|---|---|---|---|
| 32-element, 52 | 131.23 to 145.79 (145.79) | 116.24 to 128.19 | 175.47 to 186.95 | 148.43 to 160.49 | 1,534 to 1,974 |
| 64-element, 52 | 131.79 to 141.60 (141.46) | 111.77 to 122.65 | 174.13 to 184.57 | 157.78 to 170.47 | 1,699 to 2,200 |
| 32-element, 48 | 139.16 to 146.09 (145.07) | 121.98 to 135.06 | 167.90 to 187.48 | 155.76 to 163.64 | 1,526 to 1,767 |
| 64-element, 48 | 134.10 to 141.80 (141.80) | 119.30 to 128.50 | 169.03 to 187.86 | 148.59 to 166.22 | 1,560 to 2,096 |

The targets are 122.94 MHz for core_clk and rx_clk, 92.17 for engine_clk and
61.44 for bus_clk. The worst fabric hold slack was 0.317 ns, and 0.150 ns from
divided to edge clock at every gearing cell. On six of the eight 52-bin seeds
the worst core_clk path runs from the counter snapshot through the compare of
the nine error counters into `errors_changed` (7 to 8 LUT levels across the
host region), which the sticky event of 52a1be6 lengthened. It is met on every
seed but is the reason for the lower core_clk figures against release 2.0
(134.57 to 152.32 MHz).

| Crossing figure, worst over four seeds of both images | 52 bins | 48 bins | Bound |
|---|---|---|---|
| Gray pointer bit | 2.14 ns | 1.66 ns | 8.14 ns |
| Gray pointer skew | 1.19 ns | 0.89 ns | 8.14 ns |
| counter snapshot | 5.52 ns | 5.73 ns | 16.30 ns |
| copy held at the ingress cut | 3.93 ns | 3.92 ns | 8.14 ns |

The check found 1,633 and 1,634 crossing paths in all 46 rows on every seed,
each within its bound. The shell netlist hashes to a25b07a52b019245 in both
images at both widths. The floorplan check reported the ingress region at
3,132 LUT4 and 1,481 registers of 5,280 (59%), the egress region at 657 of
1,160 and the host region at 1,165 LUT4 and 1,542 registers of 2,624, with no
cell of a core region outside it.

`release-2.1-img32-52-seed1.png` shows the placement of the committed seed of
the 52-bin 32-element image, with the shell regions and the order region
outlined.

## Other targets

| Target | 32-element, 52 | 64-element, 52 | 32-element, 48 | 64-element, 48 |
|---|---|---|---|---|
| Accuracy, strongest eight pairs in the reference's cells (97%) | 99.58% | 99.74% | 99.54% | 99.60% |
| Median beamformed power against the reference (0.3 dB) | +0.0000 dB | -0.0000 dB | +0.0000 dB | -0.0000 dB |
| Full load, 1,000 reports of 16 passes at +100 ppm | none refused, worst latency 311.0 us, engines busy 72.7% | none refused, worst latency 596.3 us, engines busy 71.8% | none refused, worst latency 304.1 us, engines busy 72.7% | none refused, worst latency 585.2 us, engines busy 71.8% |
| Mixed stream, 1,000 frames at -100 ppm | 780 normal and 220 error results in order, none refused | the same | 780 normal and 220 error results in order, none refused | the same |
| Netlist smoke run | 1,275 checks | 1,547 checks | 1,195 checks | 1,467 checks |

`make top-long` passed all 21 scenarios and `stop_shift_crossing` in both
images at both widths, eight of the nine realignment scenarios among them:

| Scenario | NH 4, 52 | NH 8, 52 | NH 4, 48 | NH 8, 48 |
|---|---|---|---|---|
| realign_slip | 12,456 passed | 15,112 passed | 11,780 passed | 14,436 passed |
| realign_noise | 8,752 passed | 10,624 passed | 8,272 passed | 10,144 passed |
| realign_at_stop | 17,597 passed | 21,453 passed | 16,621 passed | 20,477 passed |
| realign_pause_sweep | 82,096 passed | 100,368 passed | 77,516 passed | 95,788 passed |
| realign_full_load | 24,750 passed | 30,382 passed | 23,330 passed | 28,962 passed |
| realign_reset_rx | 24,519 passed | 29,895 passed | 23,163 passed | 28,539 passed |
| realign_reset_core | 24,561 passed | 29,937 passed | 23,205 passed | 28,579 passed |
| realign_reset_engine | 4,134 passed | 4,950 passed | 3,918 passed | 4,734 passed |
| realign_flood (in `make test` and the coverage runs) | 2,820 passed | 3,348 passed | 2,676 passed | 3,204 passed |

`make coverage` ran the 36 top-level scenarios of both images: 98.9%, 2,555
of 2,583 lines of `rtl/` at 52 bins, 98.9% (2,555 of 2,583) at 48. `make model` passed every
configuration of the ordering model, and `make formal` decided every task
(bmc 446 s at 52 bins, 479 s at 48) and caught both planted faults.

Resources at 52 bins, from the placer: TRELLIS_COMB 28,848 and 29,659 of
83,640, TRELLIS_FF 26,848 and 27,510, DP16KD 74 and 122 of 208, MULT18X18D 115
of 156 in both images.
