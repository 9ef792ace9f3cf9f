# hainan-csirs angle-delay pair extractor

An FPGA design that takes uplink SRS channel estimate reports from a four-lane
LVDS link, finds up to 16 angle-delay pairs per report by repeated pick and
cancel over an angle-delay grid, and sends each pair's beam weights and
per-PRB phase ramp to the CSI-RS precoder on a matching link. One
SystemVerilog source gives two images for the LFE5U-85F (speed grade 8,
CABGA554): a 32-element image at 12,000 reports a second and a 64-element image
at 6,000. Every result is bit-exact with the fixed-point model in `model/adp`.

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, fixed-point arithmetic, pick and cancel, sequence and error rules, resets, throughput, latency, ordering protocol (`doc/ordering.rst`) |
| `doc/interface.rst` | pins and banks, links, timing budget, clocks, resets, crossings |
| `doc/registers.rst` | quad-SPI protocol, SCK limit, register map |
| `doc/floorplan.rst` | shell regions and their derivation, core placement constraints, floorplan checks |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | design: `adp_top.sv`, `shell/` (clocks, resets, links, FIFOs), `core/` (order, result), `transform/`, `engine/`, `bus/`, `common/` |
| `sim/ecp5/` | the project's own simulation models of the ECP5 primitives it instantiates |
| `model/` | bit-exact model, double-precision reference, channel generator, link codecs, case generator, accuracy run, ordering model (Murphi) |
| `tb/` | unit benches (`tb/unit/<unit>`) and the top-level bench (`tb/top`), run by `tb/run.sh` |
| `tests/` | model tests, generated cases (`tests/cases`), planted-fault check (`tests/mutation`) |
| `syn/` | synthesis, place and route, constraint and pin checks, `adp.lpf` |

## Build and test

The tools are Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog, Python 3.11 with numpy and pytest, and rumur for the ordering
model.

The test command, which CI runs through `.ci/run`:

    make test

It lints the RTL of both images, checks the pin plan and constraints, runs the
model tests and the floorplan script tests, every unit bench and the short top-level runs of both images,
synthesizes both images, packs them with `nextpnr-ecp5 --pack-only`, and
checks that every planted fault in `tests/mutation/table.csv` is caught.

Full-size runs, outside CI:

| Command | Run |
|---|---|
| `make pnr` | place and route of both images on seeds 1 to 4 with the floorplan, and a summary that fails unless every clock meets its target, every run has a floorplan report without violations and the shell netlists of both images are the same |
| `make accuracy` | 10,000 reports per image against the reference |
| `make model` | the ordering protocol model check |
| `make top-long` | the top-level pacing runs with the latency of every report |
| `make ooc` | out-of-context timing of the engine domain and the transform chain |

`build/` holds every output. Stages are skipped when their inputs hash to the
last run's.

## Targets

Figures name the run and commit that made them. `runs/` keeps each record.

| Target | Measured | Run |
|---|---|---|
| Two images from one source, 48 bins | both synthesize, place and route and pass every bench | `make test`; `runs/pnr-08-committed-seed.md`, 0281916 |
| Results bit-exact with the model | every result word equal in the top-level runs of both images; unit benches equal word for word | `tb/top` smoke and error scenarios, `tb/unit/*` |
| core_clk 122.88 MHz | met in the 32-element image on the committed seed 1 (124.46 MHz), missed by a rounding digit on seed 4; not met in the 64-element image (117.58 MHz on seed 1) | `runs/pnr-08-committed-seed.md`, 0281916 |
| engine_clk 92.16 MHz | met in every routed seed since run 2: 120.21 and 135.63 MHz on seed 1 | `runs/pnr-08-committed-seed.md`, 0281916 |
| rx_clk 122.88 MHz, bus_clk 61.44 MHz | met in every routed seed: 175.75 / 162.79 and 178.22 / 162.79 MHz on seed 1 | `runs/pnr-08-committed-seed.md`, 0281916 |
| 12,000 and 6,000 reports a second | 12 reports at the pacing limit and 16 at +100, -100 and 0 ppm in each image, every result exact, none refused, no early start | `make top-long`, f07f99b |
| Latency within 1 ms of the last word | worst 304.0 us (32-element) and 585.2 us (64-element) at the pacing limit | `make top-long`, f07f99b |
| Relock within 100 us | 0.44 to 0.51 us after the clock returns | `tb/unit/link`, `tb/top` clock_stop |
| Strongest eight pairs in the reference's cells, 97% | 99.54% and 99.60% of 10,000 reports | `runs/accuracy.md`, c4e8c02 |
| Median beamformed power within 0.3 dB | +0.00003 dB and -0.00000 dB | `runs/accuracy.md`, c4e8c02 |
| Units out of context a third above their clock | engine domain 147.9 MHz at 123; transforms 182.8, order 182.9 and result 174.3 at 163 | `runs/ooc_*.md` |
| Ordering protocol model-checked | five configurations pass, five earlier rules fail as they must | `make model`, `doc/ordering.rst` |
| Resources, about 47,000 LUTs (estimate) | TRELLIS_COMB 26,060 and 26,749 of 83,640; DP16KD 74 and 122 of 208; MULT18X18D 115 of 156 in both | `runs/pnr-08-committed-seed.md`, 0281916 |
| 104 PRBs (52 bins) | unit benches and the top-level smoke pass at 52 bins, and both images synthesize with the same block RAM and multiplier counts; not placed and routed | `tb/unit/*`, `tb/top` smoke |

## Known issues

Each item stands until its reason is gone.

1. core_clk is not met in the 64-element image (117.58 MHz on seed 1), and in
   the 32-element image it is met on the committed seed 1 (124.46 MHz) but on
   no other routed seed yet (seed 4 falls short by a rounding digit), so the
   release rule of the committed seed and one other is met in neither image.
   Every unit meets 163 MHz out of context, but the full device spreads the
   control paths between units across it. Each of eight full runs cut the
   worst path (`runs/pnr-0*.md`). The next two, the grid FIFO's full test and
   the core reset into the order unit's registers, are named in
   `runs/pnr-08-committed-seed.md` and not yet fixed. Seeds 2 and 3 of the
   32-element image and 2 to 4 of the 64-element image of run 8 had not
   finished routing when the record was written.
2. The shell lies in the same three locked regions in both images
   (`doc/floorplan.rst`), but the placer places it inside them for each image
   and seed, so its placement and link timing are not characterized once for
   both images (review row R9).
3. nextpnr-ecp5 reports no hold analysis, so hold is unchecked.
4. The routed delays of the clock crossings are not bounded by a check. The
   counter snapshot into bus_clk needs less than 16.3 ns (`doc/registers.rst`).
5. Line coverage of the testbench is not measured (release target 90%), and the
   smoke test has not been run on the synthesized netlist.
6. No four-state Icarus run exists: Icarus 13 cannot read the unpacked array
   parameters of `rtl/adp_tables_pkg.sv`.
7. The 52-bin images are not placed and routed, and the accuracy run and the
   top-level runs were made at 48 bins only.
8. A clock stop inside a header can leave a frame with no result: its sync word
   is still in the ingress gearing when the clock stops and never reaches the
   sequence block, so the requirement that every report yields a result is not
   met in that case. A frame whose sync word is lost in the flush of a core
   reset is in the same position (`doc/ordering.rst`).
9. The timing budgets of both links and of the quad-SPI port rest on assumed
   figures, marked as such in `doc/interface.rst` and `doc/registers.rst`.
10. Only one seed was routed to the end for several out-of-context runs; seeds
    that did not converge within 25 minutes were stopped (`runs/ooc_engine.md`).
11. The static placer stalled on block RAM overlap for some units out of
    context, which were then placed with the heap placer (`runs/ooc_core.md`).
12. The report buffer takes 16 EBR in the 64-element image and 8 in the
    32-element one, against 12 and 6 in the architecture's table, because a
    block RAM output leaves no time for a multiplexer at 163 MHz.
13. For a frame that meets a queue with two or three free entries, the order
    bench reads the unit's internal accept decision, since the specification
    allows either outcome there.
14. The engine's report takes 33,140 to 33,163 cycles against a bound of
    33,232, a margin of under 0.3%.
15. nextpnr-ecp5 does not time the gearing cells on the edge clocks, so the
    link timing at the pins rests on the budgets alone.
16. The specification does not say whether the buffer half of a frame cut by a
    sync word is free at that sync word. The design refuses the cutting frame
    when the other half is still busy.
