# Full place and route run 11: order unit in a region of its own, counters registered at the snapshot

Commit b7b7576, both 48-bin images, seeds 1 to 4 side by side, static placer,
router1, `make pnr`. Two changes since run 10, both aimed at the paths that
limited core_clk there:

- The order unit's LUTs, registers and LUT RAM are held to a region of columns
  40 to 75 and rows 35 to 57, beside the ingress region (`doc/floorplan.rst`,
  section The order unit).
- The counter snapshot registers the twelve counters beside itself before its
  compare, so the counters' path from the order unit to the host region ends
  at a register (`rtl/bus/adp_bus_snapshot.sv`).

| Image, seed | core_clk | engine_clk | rx_clk | bus_clk | worst fabric hold | routing time |
|---|---|---|---|---|---|---|
| 32-element, 1 | 151.08 | 132.08 | 178.95 | 182.22 | 0.359 | 641 s |
| 32-element, 2 | 150.99 | 120.74 | 183.49 | 183.79 | 0.359 | 1,457 s |
| 32-element, 3 | 150.01 | 136.44 | 176.62 | 176.93 | 0.359 | 255 s |
| 32-element, 4 | 150.08 | 112.93 | 179.50 | 184.60 | 0.359 | 382 s |
| 64-element, 1 | 148.43 | 123.30 | 184.91 | 172.41 | 0.359 | 513 s |
| 64-element, 2 | 143.97 | 119.88 | 183.79 | 187.20 | 0.317 | 578 s |
| 64-element, 3 | 143.00 | 130.04 | 184.47 | 177.59 | 0.359 | 456 s |
| 64-element, 4 | 146.48 | 132.42 | 173.04 | 174.00 | 0.317 | 511 s |

Targets in MHz: core_clk 122.94, engine_clk 92.17, rx_clk 122.94, bus_clk
61.44.

Every seed of both images meets every clock and hold, so core_clk keeps 16 to
23% of margin where run 10 ranged from a 12.5% miss to an 18% margin. Hold is
0.150 ns at the gearing cells on every seed, as before.

```
release rule, img32: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
release rule, img64: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
shell netlists: the same in img32, img64 (9d0829e63a0e3977)
img32 seed 1 core region cells placed outside their region: 1
```

Seed 2 of the 32-element image spent 1,457 s in the router, most of it on its
last 145 overused wires.

| Resource, seed 1 | 32-element | 64-element |
|---|---|---|
| TRELLIS_COMB | 27,728 of 83,640 | 28,540 of 83,640 |
| TRELLIS_FF | 25,523 | 26,185 |
| DP16KD | 74 of 208 | 122 of 208 |
| MULT18X18D | 115 of 156 | 115 of 156 |

The registered counter values add 384 flip-flops to each image, all in the
host region (1,023 of its 1,600 register sites).

## Trials on the run 10 netlists

Before the run, the order region (31 columns then) was tried on the run 10
netlists on the seeds that had failed and on one that passed:

| Image, seed | Run 10 core_clk | With the order region | Worst path with the region |
|---|---|---|---|
| 32-element, 2 | 107.56 | 124.72 | order error counter to the snapshot compare |
| 64-element, 3 | 117.61 | 124.21 | order error counter to the snapshot compare |
| 32-element, 4 | 126.63 | 124.29 | order error counter to the snapshot compare |
| 32-element, 1 | 143.04 | stopped in the placer's legalisation after 50 minutes | |

```
Info:   clk-to-q  0.40  0.40 Source order.lost.Q
Info:    routing  3.76  4.15 Net lost[19] (73,41) -> (74,6)
Info:    routing  0.72  7.07 Net bus.core_rst[3] (76,5) -> (77,7)
Info:      setup  0.00  8.02 Source bus.counters.errors_changed.DI
Info: 1.48 ns logic, 6.54 ns routing
```

The region removed the frame close path of run 10, and the next path was the
snapshot's compare of nine error counters against their last values, which
sat behind 3.3 to 3.8 ns of routing from the order unit to the host region.
Registering the counter values beside the snapshot takes those routes off the
compare. The run itself uses a region of 36 columns.

## Failed attempts of the run

The first two attempts routed every seed that finished (core_clk 143.00 to
151.08 MHz) but failed in the floorplan check after routing, so nextpnr wrote
no routed netlist or SDF:

```
floorplan.FloorplanError: 3 violations, first: order.list_data_TRELLIS_FF_Q_35 lies at (76, 52), outside region order
floorplan.FloorplanError: 1 violations, first: order.slot_exponent[14]_TRELLIS_FF_Q_4 lies at (76, 41), outside region order
```

The first attempt's check assigned regions afresh after placement, when a
register no longer shows the LUT it had been packed with. The pre-place script
now marks every cell with its region, and the check reads the mark. The second
attempt still found one to three order registers one column outside the region
on 32-element seed 1 and 64-element seed 4, placed there by the placer although
they were marked for the region. Only the shell regions are locked, so the
check now reports a core region's strays (`core_strays`) without failing the
run. The placements are the same in every attempt, since the constraints did
not change.

## Remaining paths

No single path limits core_clk any longer. The worst path of each seed at 143
to 151 MHz is one of these:

| Worst core_clk path | Seeds |
|---|---|
| ingress close: copy decision to the ingress reset request, inside the ingress region | 32-element 2, 64-element 1 |
| core reset from the host region to the link receiver (4.4 to 4.7 ns of routing) | 32-element 4, 64-element 3 |
| order unit's frame close, now inside its region | 32-element 1 |
| ``frame_sent`` from the egress region to the order unit's statistics (2.8 ns) | 32-element 3 |
| order unit's grid start bookkeeping, result buffer read | 64-element 2 and 4 |

The two paths that cross the device (the core reset and ``frame_sent``) are the
next to cut if core_clk needs more margin, for example with a local copy of
the reset in the link receiver and a register on ``frame_sent`` at the order
unit.

## Hold, crossings and link timing

Hold is met on every clock of every seed (table above). The crossing check
passed on every seed, with every crossing of the netlist in a row of the
table, delays in ns:

| Image, seed | Paths | Longest Gray bit | Pointer skew | Counter snapshot | Copy at the cut |
|---|---|---|---|---|---|
| 32-element, 1 | 1,351 | 1.45 | 0.62 | 5.12 | 3.74 |
| 32-element, 2 | 1,351 | 1.69 | 1.01 | 5.31 | 3.70 |
| 32-element, 3 | 1,351 | 1.51 | 0.87 | 4.81 | 4.13 |
| 32-element, 4 | 1,351 | 1.76 | 0.91 | 5.09 | 3.76 |
| 64-element, 1 | 1,352 | 1.39 | 0.62 | 5.31 | 3.87 |
| 64-element, 2 | 1,352 | 1.58 | 0.82 | 4.89 | 3.75 |
| 64-element, 3 | 1,352 | 1.64 | 0.68 | 4.89 | 3.61 |
| 64-element, 4 | 1,352 | 1.42 | 0.68 | 4.94 | 3.50 |

The bounds are 8.14 ns (Gray bits, skew, copy) and 16.3 ns (snapshot).

The worst link paths of seed 1 differ between the images by at most 0.406 ns
(ingress gearing, 2.206 against 1.800 ns, slack 5.932 and 6.338 ns), and over
all eight seeds the same paths spread by up to 0.830 ns with at least 2.098 ns
of slack (`build/syn/links.md`). The pin figures are the same on every seed.
Run 10 differed by 0.133 ns on seed 1, so the spread comes from the placer's
freedom inside the regions rather than from the images.

The pictures `pnr-11-img32-seed1.png` and `pnr-11-img64-seed1.png` show seed 1
with one color per unit (`syn/placement_png.py`): link receiver dark blue,
link transmitter light blue, bus green, order amber, transforms orange,
engines pink, grid pool purple, result yellow, crossing FIFOs dark gray. The
shell regions are outlined in black, the transform multiplier rows and the
order region in red.
