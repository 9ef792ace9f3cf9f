# Full place and route run 10: shell in locked regions, both images meet the release rule

Commit cc055a9, both 48-bin images, seeds 1 to 4 side by side, static placer,
router1, `make pnr`. The changes since run 9 are the ingress close in the link
receiver, the stop_shift handshake, and the floorplan of `doc/floorplan.rst`:
the shell in three rectangles that are the same in both images and hold no
other cell, and the 64 transform multipliers held to multiplier rows 10 and 34.
Every seed was routed to the end, each followed by the routed hold check and
the crossing check.

| Image, seed | core_clk | engine_clk | rx_clk | bus_clk | worst fabric hold | routing time |
|---|---|---|---|---|---|---|
| 32-element, 1 | 143.04 | 119.46 | 168.35 | 182.02 | 0.317 | 2,204 s |
| 32-element, 2 | 107.56 FAIL | 144.32 | 176.58 | 188.79 | 0.317 | 374 s |
| 32-element, 3 | 145.45 | 146.48 | 172.15 | 183.86 | 0.317 | 1,444 s |
| 32-element, 4 | 126.63 | 121.64 | 165.89 | 171.76 | 0.359 | 316 s |
| 64-element, 1 | 124.70 | 143.10 | 179.95 | 171.26 | 0.317 | 388 s |
| 64-element, 2 | 148.08 | 130.12 | 176.80 | 177.78 | 0.317 | 459 s |
| 64-element, 3 | 117.61 FAIL | 131.68 | 176.43 | 182.28 | 0.317 | 366 s |
| 64-element, 4 | 138.70 | 122.74 | 174.76 | 194.44 | 0.263 | 504 s |

Targets in MHz as nextpnr derives them: core_clk 122.94, engine_clk 92.17,
rx_clk 122.94, bus_clk 61.44. Hold is met on every clock of every seed, with
0.150 ns at the gearing cells (divided clock after edge clock) on all of them.
In each image the committed seed 1 and two others meet every clock and hold:

```
release rule, img32: seeds meeting every clock and hold: 1, 3, 4; committed seed 1: met
release rule, img64: seeds meeting every clock and hold: 1, 2, 4; committed seed 1: met
shell netlists: the same in img32, img64 (77e77fe2e5d63056)
```

The routing time fell from 1,479 to 6,105 s in run 9 to 316 to 2,204 s. The
two long runs (32-element seeds 1 and 3) spent most of it clearing the last
few hundred overused wires.

| Resource, seed 1 | 32-element | 64-element |
|---|---|---|
| TRELLIS_COMB | 27,738 of 83,640 | 28,550 of 83,640 |
| TRELLIS_FF | 25,139 | 25,801 |
| DP16KD | 74 of 208 | 122 of 208 |
| MULT18X18D | 115 of 156 | 115 of 156 |

## First attempt

The first `make pnr` at 5cd959b, with the ingress rectangle of the floorplan's first form, failed on
all eight seeds in the static placer after about ten minutes:

```
Info: Strict legalising 31672 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The ingress rectangle (rows 44 to 57, columns 2 to 19) had been sized for the
link receiver before the ingress close, 1,106 LUT4. With the close the receiver
holds 3,003 LUT4, 160% of the rectangle's 1,872 sites. The rectangle now spans
rows 35 to 57 and columns 2 to 30 (59% fill), and `syn/floorplan.py` stops a
run whose shell region holds more than 75% of its LUT or register sites, which
the old rectangle fails at once (`ingress TRELLIS_COMB 3003 of 1872`).

## Regions

The floorplan report of every seed has no violation. Seed 1:

```
img32 seed 1 ingress [2, 35, 30, 57]: TRELLIS_COMB 3003+0 of 5104, TRELLIS_FF 1360+0 of 5104, DP16KD 2+0 of 12
img32 seed 1 egress [120, 44, 124, 75]: TRELLIS_COMB 650+0 of 1160, TRELLIS_FF 458+0 of 1160, DP16KD 2+0 of 2
img32 seed 1 host [74, 2, 98, 9]: TRELLIS_COMB 953+0 of 1600, TRELLIS_FF 639+0 of 1600
img32 seed 1 transform_multipliers [2, 10, 124, 34]: MULT18X18D 64+24 of 104
img32 seed 1 engine multipliers: row 10: 7, row 34: 17, row 58: 27
img64 seed 1 engine multipliers: row 34: 1, row 58: 50
```

The placement pictures of this run were replaced by those of run 11
(`pnr-11-img32-seed1.png`, `pnr-11-img64-seed1.png`), which add the order
unit's region.

## Remaining paths

The worst core_clk path of every seed is the order unit's frame close: from
the frame state and header decode registers through the close decode to the
slot release (`release_frame`) and the registers that take the released slot.

```
Info:   clk-to-q  0.40  0.40 Source order.header_size_known...Q
Info:    routing  1.73  6.39 Net order.close (59,29) -> (75,41)
Info:    routing  2.43  9.00 Net order.release_frame (75,41) -> (104,57)
Info: 1.48 ns logic, 7.82 ns routing
```

That is 32-element seed 2 (107.56 MHz). Five LUTs take 1.48 ns and the routing
7.8 ns, because the order unit's 2,846 LUTs spread over 50 columns between the
ingress region, the report buffer and the result unit. On the passing seeds the
same path is the worst at 7.0 to 8.0 ns.

## Link timing in both images

`syn/sta/links.py` on the hold check folders of seed 1 (the table in section
Routed figures of the interface document):

| Worst setup path | 32-element delay, slack | 64-element delay, slack | Difference |
|---|---|---|---|
| ingress gearing | 1.793, 6.345 | 1.846, 6.292 | 0.053 |
| elastic FIFO, within rx_clk or core_clk | 5.826, 2.312 | 5.872, 2.266 | 0.046 |
| elastic FIFO, rx_clk to core_clk and back | 2.326, 5.812 | 2.193, 5.945 | 0.133 |
| egress gearing | 1.838, 6.200 | 1.947, 6.091 | 0.109 |

Run 8, without regions, differed by up to 0.473 ns. Over all eight seeds of
run 10 the same paths spread by up to 0.640 ns with at least 2.266 ns of slack,
and every pin figure is the same on every seed, so the shell's cells are not
fixed from one image's placement.

## Crossings

The crossing check passed on every seed, with every crossing of the netlist in
a row of the table:

| Image, seed | Paths | Longest Gray bit | Pointer skew | Counter snapshot | Copy at the cut |
|---|---|---|---|---|---|
| 32-element, 1 | 1,351 | 1.54 | 0.61 | 4.63 | 3.99 |
| 32-element, 2 | 1,351 | 1.54 | 0.78 | 4.71 | 3.45 |
| 32-element, 3 | 1,351 | 1.72 | 0.82 | 4.90 | 3.61 |
| 32-element, 4 | 1,351 | 1.60 | 0.84 | 5.31 | 3.59 |
| 64-element, 1 | 1,352 | 1.57 | 0.80 | 4.70 | 3.46 |
| 64-element, 2 | 1,352 | 1.61 | 0.70 | 4.73 | 3.91 |
| 64-element, 3 | 1,352 | 1.70 | 0.93 | 4.83 | 3.57 |
| 64-element, 4 | 1,352 | 1.62 | 0.79 | 5.03 | 3.87 |

Delays in ns against bounds of 8.14 ns (Gray bits, skew, copy) and 16.3 ns
(snapshot).

## Flow changes after the run

- nextpnr-ecp5 writes the routed netlist and SDF before it stops on a missed
  clock, so `syn/pnr.sh` now runs the hold check on such a seed too. The two
  failing seeds were checked by hand the same way and meet hold.
- `syn/pnr_summary.py` judges each image by the release rule and fails unless
  the committed seed and one other meet every clock and hold. Listing seed 2
  first on the run 10 folders makes it fail (`committed seed 2: FAIL` for the
  32-element image).
- `syn/pnr_all.sh` writes the link timing of every seed side by side in
  `build/syn/links.md`.
- The capacity check above was added while this run was placing. It changes
  no constraint, so the run stands for cc055a9.
