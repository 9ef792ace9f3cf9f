# Static placer stall on the 52-bin 32-element image

The first `make pnr BINS=52` placed and routed seeds 1 and 3 of the 32-element
image and met every clock. Seed 4 placed, and its router still had about 250
overused wires after 45 minutes. Seed 2 stayed in the static placer's strict
legalisation for over 60 minutes and never finished. The 48-bin images had
placed on all four seeds in a few minutes. The netlists were synthesized from
the sources of commit 16c0524 (the input hash of `syn/synth.sh` matches), and
nextpnr-ecp5 is version 0.11.1.

## Cause

Seed 2 is deterministic. A rerun of `syn/pnr.sh` on a copy of the netlist
reached the same log line (line 2886) after about three minutes, sat there
until `PNR_TIME_LIMIT` stopped it at 1,800 s, and wrote no placement:

```
Info: Strict legalising 229 cells...
Info: HPWL after legalise: 320083.468750 (delta: 143915.890625)
...
Info: Strict legalising 31955 cells...
pnr: build/img32-52 seed 2 stopped after 1800 s
```

nextpnr reports nothing from inside this loop, so the stalled process was read
instead. A copy of the pre-place script wrote the address of every cell after
applying the floorplan, and a second run of seed 2 with it stalled at the same
line. Three samples of the placer's stack, taken with gdb, held the cell
pointers of one LUT RAM block of the order unit's sequence queue:

```
3 order.queue.entries.0.77$DPRAM_COMB0 TRELLIS_COMB order
2 order.queue.entries.0.77$RAMW_SLICE TRELLIS_RAMW order
```

The bel and strength fields of all 53,881 cells, read from the process memory
two minutes apart, were the same in both reads. All 11,655 LUT and register
pairs, all 7,728 carry cells and 388 of the 445 LUT RAM blocks were placed as
clusters (strength STRONG), and no single cell was placed yet. Nine blocks of
the order unit and 48 of the core were still unplaced. Of the 792 tiles in the
order region:

| Tiles of the order region at the stall | Count |
|---|---|
| holding a LUT RAM block (91 of the order unit, 33 of the core) | 124 |
| lower three slices used by clusters of the order unit | 396 |
| lower three slices used by clusters of core logic | 267 |
| used by clusters of both | 5 |
| free for a LUT RAM block | 0 |

The static placer (`common/place/placer_static.cc`, `legalise_placement_strict`)
places the largest clusters first and binds a cluster with STRENGTH_STRONG. A
cluster may rip up only single cells of strength WEAK, never a cell of another
cluster. The search for one cell grows its radius to the whole device and
repeats without an exit until the cell is placed, and the limit on attempts
(`Unable to find legal placement`) is checked only between cells. An ECP5 LUT
RAM block needs the lower three slices of one tile (four LUTs of mode DPRAM in
slices A and B, the write port and two blocked LUTs in slice C), and its
region held no tile whose slices A to C were free of other clusters. The block
could therefore never be placed, and the placer searched forever.

The placer has no exit for a cluster without a legal site, but the missing site
comes from our constraints. The core region covers the order rectangle, so core
logic that passes through may be placed there, and in seed 2 its clusters and
the order unit's own clusters took every tile before the last nine order blocks
came up. Seeds 1 and 3 of the same netlist passed with 42 and 31 core
LUT RAM blocks inside the rectangle, so the stall depends on the order in
which the clusters reach the tiles, not on a count.

The 48-bin netlist puts the same load on the order region, and the stall is
not caused by the wider SRS bandwidth:

| Order region, pre-place | 48 bins | 52 bins |
|---|---|---|
| LUT RAM blocks | 100 | 100 |
| TRELLIS_COMB | 3,004 | 3,018 |
| of them carry | 820 | 840 |
| TRELLIS_FF | 2,138 | 2,139 |
| register control sets | 11 | 11 |
| core LUT RAM blocks anywhere | 345 | 345 |

The 48-bin images placed on all their eight seeds, so it is a matter of seed.
The stall of 32-element seed 1 with a 31-column order region in run 11 may
have been the same, but it was not checked.

## Fix

`syn/floorplan.py` gives the order unit's LUT RAM whole tiles of its own,
region `order_lut_ram` (columns 40 to 75, rows 54 to 57, the bottom four logic
rows of the order region). Every logic bel of these tiles belongs to that
region alone, so no other cell can take them, and each of the 144 tiles can
hold one of the 100 blocks. A LUT RAM block is recognized as a `TRELLIS_RAMW`
cell or a `TRELLIS_COMB` cell of mode `DPRAM` or `RAMW_BLOCK`. The script
stops a run whose LUT RAM region has more blocks than tiles.

The first version of the fix (c5e3020) put the block in columns 56 to 61 over
all 22 rows, where seed 1 of the 52-bin run had placed most of the blocks. It
removed the stall, but it split the order logic in two, and the order unit's
free buffer path crossed the block twice on every seed that was routed:

```
Info:    routing  1.22  4.36 Net order.free_buffer_LUT4_Z_B_LUT4_A_Z[3] (67,54) -> (53,48)
Info:    routing  1.54  6.73 Net order.free_buffer_LUT4_Z_B_LUT4_A_C_TRELLIS_FF_Q_CE_LUT4_Z_B[2] (53,48) -> (69,50)
Info: 1.48 ns logic, 5.55 ns routing
```

The band along the lower edge (d080f13) keeps the order logic in one piece.
The worst core_clk path of every seed routed with it is one of the paths of
run 11 outside the order unit, the ingress close inside the ingress region
(three seeds) or the core reset from the host region to the link receiver
(32-element 52-bin seed 2).

Two tests in `tests/syn/test_floorplan.py` were seen to fail on the script of
16c0524 (the block was assigned to `order`, and 37 blocks on 36 tiles passed)
and pass with the fix.

## Before and after

Same netlists and options, `syn/pnr.sh`. Clocks in MHz after routing, targets
core_clk 122.94, engine_clk 92.17, rx_clk 122.94, bus_clk 61.44. Hold is the
OpenSTA check of `syn/sta/hold.sh`.

| Image, bins, seed | Floorplan | Placement | core_clk | engine_clk | rx_clk | bus_clk | Hold | Router |
|---|---|---|---|---|---|---|---|---|
| 32-element, 52, 2 | 16c0524 | stopped after 1,800 s | | | | | | |
| 32-element, 52, 2 | c5e3020 | placed | 142.37 | 136.74 | 182.52 | 170.94 | met | 198 s |
| 32-element, 52, 2 | d080f13 | placed | 147.99 | 137.67 | 190.44 | 187.23 | met | 243 s |
| 32-element, 52, 3 | 16c0524 | placed | 153.66 | 120.58 | 172.53 | 169.09 | met | 347 s |
| 32-element, 52, 3 | c5e3020 | placed | 136.93 | 134.35 | 177.37 | 172.68 | met | 192 s |
| 32-element, 52, 3 | d080f13 | placed | 143.00 | 135.45 | 184.95 | 189.21 | met | 157 s |
| 32-element, 48, 1 | 16c0524 | placed | 151.08 | 132.08 | 178.95 | 182.22 | met | 559 s |
| 32-element, 48, 1 | c5e3020 | placed | | | | | | stopped by hand at 1,532 s, 256 arcs left |
| 32-element, 48, 1 | d080f13 | placed | 147.84 | 134.73 | 184.43 | 170.94 | met | 296 s |
| 64-element, 52, 1 | 16c0524 | placed | 149.77 | 134.34 | 175.13 | 175.75 | met | 307 s |
| 64-element, 52, 1 | c5e3020 | placed | 132.14 | 124.44 | 183.22 | 180.64 | met | 258 s |
| 64-element, 52, 1 | d080f13 | placed | 154.44 | 114.74 | 178.44 | 185.91 | not run | 257 s |

The 16c0524 figures are those of the first `make pnr BINS=52` and of the 48-bin
run on the same netlists (151.08 MHz, as in run 11). The d080f13 run of
64-element seed 1 used a copy of the script with the same content, so its
floorplan check measured the block against the old rectangle and its hold was
not run.

With the fix, seed 2 left strict legalisation at once (`HPWL after legalise:
324741.000000`), and the floorplan check found the block holding only its own
cells and no stray of a core region:

```
floorplan: order_lut_ram [40, 54, 75, 57]: TRELLIS_COMB 600+0/1152, TRELLIS_FF 0+0/1152, TRELLIS_RAMW 100+0/144
floorplan: 0 cells of core regions placed outside them
```

32-element 48-bin seed 1 still meets every clock and hold, with core_clk 3.2
MHz below its run without the block and the router done in about half the
time.

## Full run 12

After the merge, a clean clone of 4e1fb63 with an empty build folder ran
`make pnr` and `make pnr BINS=52` side by side, 16 seeds on 15 cores. Both
passed: every seed of every image met every clock and hold, packed into a
bitstream and passed the crossing check (1,351 and 1,352 paths, 0 failures),
with no floorplan violation and the same shell netlist in both images.

| Image, bins | core_clk | engine_clk | rx_clk | bus_clk | Worst fabric hold | Longest routing |
|---|---|---|---|---|---|---|
| 32-element, 48 | 138.54 to 151.91 (seed 1 147.84) | 120.83 to 134.73 | 159.85 to 188.89 | 170.94 to 182.48 | 0.317 | 2,248 s (seed 4) |
| 64-element, 48 | 139.72 to 147.97 (seed 1 142.55) | 109.76 to 138.60 | 171.76 to 186.12 | 175.69 to 185.08 | 0.263 | 493 s |
| 32-element, 52 | 143.00 to 149.19 (seed 1 147.47) | 133.05 to 137.67 | 179.15 to 190.44 | 181.06 to 189.47 | 0.317 | 2,876 s (seed 4) |
| 64-element, 52 | 145.88 to 154.44 (seed 1 154.44) | 112.15 to 146.39 | 163.27 to 182.55 | 165.29 to 185.91 | 0.317 | 363 s |

```
release rule, img32: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
release rule, img64: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
shell netlists: the same in img32, img64 (9d0829e63a0e3977)
```

The two lines are the same at 48 and at 52 bins. The 48-bin run took 2,941 s
and the 52-bin run 3,576 s of wall time. Against release 1.0 the 48-bin
core_clk range widened from 143.00 to 151.08 MHz to 138.54 to 151.91 MHz, and
the 32-element routers of seeds 3 and 4 took 1,634 and 2,248 s against 265 and
376 s. At 52 bins 32-element seed 4 still needed 2,876 s, the congestion that
the release run stopped at 4,500 s. The crossing figures stay well inside
their bounds (longest Gray pointer bit 1.81 ns, skew 1.04 ns, snapshot
5.30 ns, copy at the cut 4.06 ns), and the worst link paths of seed 1 differ
between the images by up to 0.255 ns at 48 bins and 0.404 ns at 52 bins, with
at least 2.063 ns of slack. One or two order registers strayed from their
region on five of the eight 48-bin seeds and on none at 52 bins.
`runs/pnr-12-img32-52-seed2.png` shows seed 2 of the 52-bin 32-element image,
the seed that had stalled, with the LUT RAM band along the lower edge of the
order region.

## Not done

The router congestion of 32-element seed 4 was not looked into; it routed at
both sizes in run 12, but in 2,248 and 2,876 s. The centre block's router
stall on 48-bin seed 1 was not investigated beyond stopping it. Single cells
can still be placed among the other clusters, because they rip up other
single cells, but a region whose tiles are all taken by clusters would hang
the placer again. The core's own 345 LUT RAM blocks get no tiles of their own
and rely on the size of the core region. The probe that read the stalled
process is not part of the repository.
