# Router congestion at the multiplier control pins

A clean `make -k -j8 full` of 9e0d05d on 15 cores stopped 32-element seeds 3
and 4 at the 4,500 s limit of `syn/pnr.sh`, still routing. In run 12 the same
seeds had needed 1,634 and 2,248 s at 48 bins, and seed 4 2,876 s at 52 bins,
against 265 and 376 s at release 1.0. The 64-element seeds routed in 363 to
1,053 s.

## Where the router spent its time

nextpnr's Router1 logs one line per 1,000 arcs. On 52-bin seed 4 of run 12
the first 181,000 arcs took 255 s, and the last 8,400 took 2,620 s, with 89 to
361 arcs left over at each step. Router2 on the same placement
(`--router2-heatmap`) converged in 38 iterations and 114 s, but met core_clk
at only 110.5 MHz (121.8 MHz with `--tmg-ripup`), so Router1 stays. Its
congestion in the early iterations lay over the grid pool and the engines
(columns 35 to 80, rows 62 to 76), with the pool's grid select, write enable
and address registers as the most congested nets. Floorplans aimed at that
area did not remove the slow tail:

| Trial, 52-bin 32-element netlist of run 12 | Seeds | Router1 |
|---|---|---|
| order LUT RAM band at the top or left edge of the order region | 3, 4 | all four still rerouting after 700 s |
| pool block RAM grouped by bit slice into four column ranges | 1 to 4 | 325 and 337 s on seeds 2 and 3, seeds 1 and 4 still rerouting |
| pool block RAM on every other site | 1 to 4 | 295 s on seed 4, the static placer's refinement stopped making progress on seeds 1 to 3 |
| pool block RAM on fixed sites | 1 to 4, and 3, 4 at 48 bins | 517 to 901 s on four runs, seeds 1 and 4 still rerouting after 1,000 s |
| heap placer, density 0.7 or 0.8 | 3, 4 | the legaliser gave up on an order register |

Router1 with `--debug-router` then logged every arc on seed 4. In the slow
tail, 765 arcs each visited more than 20,000 wires, and all but a handful
belonged to one net, `$PACKER_GND_NET`:

```
79369493 765 $PACKER_GND_NET
95213 3 $PACKER_VCC_NET
34825 1 transforms.array_dft.out_cells[14]
```

Their sinks were the multiplier control pins `JRST0_MULT18`, `JCLK1_MULT18`
and `JCE1_MULT18` (925, 459 and 456 arcs routed over the whole run). `adp_mult18` tied the unused
clock, enable and reset pins of each of the 115 multipliers to constants.
nextpnr-ecp5 routes every constant 0 from one device-wide net, and these pins
are reached only through the few control wires of the block, so the router
kept ripping up one huge net around the multiplier rows.

## Fix

`adp_mult18` leaves open the pins that no register of the block selects
(`CLK1` to `CLK3`, `CE1` to `CE3`, `RST1` to `RST3`). The reset pin `RST0`,
which the registers select, is driven by a register of each instance that
powers up low and never rises. The multiplier then computes exactly as
before. With the pins open, 52-bin 32-element seeds 1 to 4 routed in 223 to
265 s, but 64-element seed 1 still spent over 1,000 s on 205 arcs of the
constant net into `JRST0_MULT18`, which the register of each instance then
removed.

The registers of one multiplier block share four reset lines, and nextpnr
assigns each instance's reset net to one of them and connects every line in
use to every multiplier of the block. The crossing check took these lines as
paths from an engine multiplier's register (engine_clk) into a transform
multiplier (core_clk), 3 to 24 on every seed. None of them is selected by a
register of the receiving multiplier, so the check now captures only the
lines that its `REG_*` parameters name, and a test shows the difference.

The same change gives the core's 345 LUT RAM blocks a lattice of tiles of
their own (every other tile of every fourth row, 1,178 tiles), so that
no region of the core can run out of LUT RAM tiles and stall the static
placer as the order region did in run 12 (`doc/floorplan.rst`, The core's LUT
RAM).

## Run 13

`make pnr BINS=52` and `make pnr BINS=48` side by side on the branch at
47f591e (the RTL and floorplan of ba46bee), 16 seeds on 15 cores with a load
average of 16 to 20. Every seed placed, routed, met every clock and hold and
packed into a bitstream. The crossing check, rerun on the routed results with
the fix, found 1,351 and 1,352 paths with no failure on every seed, as in run
12. The shell netlists of all four builds hash to 9d0829e63a0e3977.

| Image, bins | core_clk MHz | engine_clk MHz | Router1 s | nextpnr s |
|---|---|---|---|---|
| 32-element, 48 | 145.07 to 157.53 | 118.19 to 129.28 | 279 to 437 | 738 to 906 |
| 64-element, 48 | 143.39 to 147.73 | 104.20 to 127.81 | 339 to 539 | 806 to 1,072 |
| 32-element, 52 | 139.04 to 150.74 | 123.98 to 130.87 | 256 to 347 | 720 to 826 |
| 64-element, 52 | 134.57 to 152.32 | 117.18 to 132.29 | 363 to 412 | 840 to 928 |

```
place-and-route time limit 4500 s (PNR_TIME_LIMIT), release bound 2250 s
time rule: every seed placed and routed within 2250 s
release rule, img32: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
release rule, img64: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
```

The slowest seed took 1,072 s, under half the limit, against 4,500 s and more
before. The 52-bin `make pnr` of run 13 failed on its link table, which it
wrote while the 48-bin run was still writing its hold results; `syn/pnr_all.sh`
now waits until every hold result of both widths is present.

## Not done

The trial runs used copies of `syn/floorplan.py` and ran beside other jobs, so
their router times are comparable only roughly. The multiplier's enable and
its sign and source selects are still tied to constants (115 and 460 pins).
Run 13 did not show them as a cause, but its logs were not read arc by arc. The LUT RAM lattice
was tried on six seeds before run 13 with a fault in the script that also let
LUT RAM onto other tiles; run 13 is its first run as committed.
