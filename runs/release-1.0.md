# Release 1.0: every full-size target from a clean checkout

Commit 16c0524, both images at 48 bins. The repository was cloned afresh, its
`build` linked to an empty folder, and every full-size target was run once
with the targets side by side:

    make -k -j8 full

The run took 29 min 11 s of wall time on 15 cores, and every target passed
(exit status 0). The place-and-route part took about 27 minutes, most of it
the router of 32-element seed 2 (1,038 s). The RTL is that of run 11
(b7b7576), and every timing, hold, crossing and resource figure below equals
run 11's (`runs/pnr-11-order-region.md`). Two earlier runs of the same command
had passed on fda5bec (26 min 47 s) and a460be8 (31 min 53 s), before the
bitstream step and the place-and-route time limit were added.

## Place and route

| Image, seed | core_clk | engine_clk | rx_clk | bus_clk | worst fabric hold | routing time |
|---|---|---|---|---|---|---|
| 32-element, 1 | 151.08 | 132.08 | 178.95 | 182.22 | 0.359 | 602 s |
| 32-element, 2 | 150.99 | 120.74 | 183.49 | 183.79 | 0.359 | 1,038 s |
| 32-element, 3 | 150.01 | 136.44 | 176.62 | 176.93 | 0.359 | 265 s |
| 32-element, 4 | 150.08 | 112.93 | 179.50 | 184.60 | 0.359 | 376 s |
| 64-element, 1 | 148.43 | 123.30 | 184.91 | 172.41 | 0.359 | 449 s |
| 64-element, 2 | 143.97 | 119.88 | 183.79 | 187.20 | 0.317 | 530 s |
| 64-element, 3 | 143.00 | 130.04 | 184.47 | 177.59 | 0.359 | 408 s |
| 64-element, 4 | 146.48 | 132.42 | 173.04 | 174.00 | 0.317 | 458 s |

Targets in MHz: core_clk 122.94, engine_clk 92.17, rx_clk 122.94, bus_clk
61.44. Hold at the gearing cells is 0.150 ns on every seed.

```
release rule, img32: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
release rule, img64: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
shell netlists: the same in img32, img64 (9d0829e63a0e3977)
1351 crossing paths in 42 of 42 table rows, 0 failures
1352 crossing paths in 42 of 42 table rows, 0 failures
```

Every seed packed into a compressed bitstream with ecppack (963,096 to
970,573 bytes in the 32-element image, 1,104,690 to 1,111,832 in the
64-element one). No bitstream has been loaded onto a board.

The crossing check passed on all eight seeds, with the register rule of the
interface document (section Crossing check) applied to the 29 synchronizer,
Gray pointer and clock control rows. The longest Gray pointer bit is 1.76 ns
and the largest pointer skew 1.01 ns (bound 8.14), the counter snapshot
5.31 ns (bound 16.3), the copy at the ingress cut 4.13 ns (bound 8.14), and the
longest path into a synchronizer 4.20 ns (the STATUS bits, bound 16.3). The
worst link paths of seed 1 differ between the images by at most 0.406 ns, and
over all eight seeds by up to 0.830 ns, with at least 2.098 ns of slack. The
floorplan check found no shell violation. Order unit registers outside their
region: 1 on 32-element seed 1 and 3 on 64-element seed 4, none elsewhere, as
in run 11.

| Resource, seed 1 | 32-element | 64-element |
|---|---|---|
| TRELLIS_COMB | 27,728 of 83,640 | 28,540 of 83,640 |
| TRELLIS_FF | 25,523 | 26,185 |
| DP16KD | 74 of 208 | 122 of 208 |
| MULT18X18D | 115 of 156 | 115 of 156 |

## Simulation, models and proofs

| Target | Result |
|---|---|
| `make accuracy` | set match 99.54% and 99.60% of 10,000 reports, median beamformed power +0.0000 and -0.0000 dB; `runs/accuracy.md` was generated again on this commit with the same figures |
| `make model` | five configurations pass (the longest, `core_reset`, 10,053,492 states in 180 s) and six earlier rules fail with their expected errors |
| `make formal` | all eight tasks pass, the last (`afifo_separate`) 22 min after its start; both planted faults fail bmc (steps 22 and 5) |
| `make top-long` | the 14 long scenarios, `stop_shift_crossing` among them, pass in both images, including `clock_stop_sweep` (8,401 and 9,937 checks) and `reset_core_flush_sweep` (19,057 and 23,499) |
| `make rates` | see below |
| `make netlist-smoke` | both netlists pass the smoke scenario, 1,189 and 1,461 checks, 447 s with the builds |
| `make coverage` | 2,386 of 2,414 lines of `rtl/`, 98.8%, over 27 scenarios of both images; the 28 lines not run are those listed in `runs/coverage.md`, and only `adp_bus_snapshot.sv` changed its count (21 lines, all run) |

The full-load runs give the figures of `runs/rates.md` again, with six more
checks a run from the bench's source check:

| Figure | 32-element, full_load | 32-element, mixed | 64-element, full_load | 64-element, mixed |
|---|---|---|---|---|
| frames, results | 1,000, 1,000 | 1,000, 1,000 | 1,000, 1,000 | 1,000, 1,000 |
| normal, error results | 1,000, 0 | 780, 220 | 1,000, 0 | 780, 220 |
| refused, early starts | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| latency mean, worst, us | 304.0, 304.1 | 243.5, 304.1 | 585.2, 585.2 | 464.8, 585.2 |
| engines busy, mean | 72.7% | 37.0% | 71.8% | 36.8% |
| checks passed, failed | 1,048,080, 0 | 511,807, 0 | 1,304,080, 0 | 635,807, 0 |

## 52 bins on the release commit

The same clone then ran the 104-PRB images:

    make -k -j8 pnr accuracy top-long rates netlist-smoke coverage BINS=52

Everything passed except `make pnr`. The 64-element image met every clock and
hold on all four seeds (core_clk 149.77 to 157.65 MHz). The 32-element image
met them on seeds 1 and 3 (core_clk 143.51 and 153.66 MHz), but seed 2 stayed
in the static placer's strict legalisation and seed 4 in the router until the
4,500 s limit stopped both:

```
release rule, img32: seeds meeting every clock and hold: 1, 3; committed seed 1: met
release rule, img64: seeds meeting every clock and hold: 1, 2, 3, 4; committed seed 1: met
pnr: build/syn/img32-52 seed 2 stopped after 4500 s
pnr: build/syn/img32-52 seed 4 stopped after 4500 s
```

Two seeds not reported break the release rule, so the 52-bin images were not
closed on this commit. The cause of the stall and its fix are in
`runs/pnr-12-52-bins-stall.md`.

| Target at 52 bins | Result |
|---|---|
| `make accuracy` | set match 99.58% and 99.74%, median +0.00003 and -0.00000 dB (`runs/accuracy-52.md`) |
| `make top-long` | every long scenario passes in both images, with the `wide` case in place of every named case |
| `make rates` | 1,000 frames each, none refused; worst latency 311.0 us (32-element) and 596.3 us (64-element) |
| `make netlist-smoke` | both netlists pass, 3,360 and 4,128 checks |
| `make coverage` | 98.5% (2,378 of 2,414 lines); the eight lines more than at 48 bins are the empty pair list in `adp_order.sv` and the sorted insert in `adp_engine.sv`, which the `wide` case alone does not reach |

## Not part of this run

`make ooc` is not in `make full`, so the out-of-context figures stay those of
their own records. The four-state run and the planted faults belong to
`make test`, which CI runs.
