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
| `doc/pins.rst` | pin and bank plan: balls, banks, I/O settings, bank supplies, board notes |
| `doc/clocks.rst` | clock and reset plan: clocks, PLL settings, transmit gearing start, resets and their release order |
| `doc/interface.rst` | links, timing budget, resets, crossings, relock, shell ports, link events that meet |
| `doc/registers.rst` | quad-SPI protocol, SCK limit, register map, requests that meet |
| `doc/floorplan.rst` | shell regions and their derivation, core placement constraints, floorplan checks |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | design: `adp_top.sv`, `shell/` (clocks, resets, links, FIFOs), `core/` (order, result), `transform/`, `engine/`, `bus/`, `common/` |
| `sim/ecp5/` | the project's own simulation models of the ECP5 primitives it instantiates, and of the block RAM for netlist runs |
| `model/` | bit-exact model, double-precision reference, channel generator, link codecs, case generator, accuracy run, ordering model (Murphi) |
| `tb/` | unit benches (`tb/unit/<unit>`) and the top-level bench (`tb/top`), run by `tb/run.sh`, the four-state reset run (`tb/xcheck`), and the case package and quad-SPI host model that they share (`tb/common`) |
| `tests/` | model tests, generated cases (`tests/cases`), planted-fault check (`tests/mutation`) |
| `syn/` | synthesis, place and route, constraint and pin checks, `adp.lpf`, routed hold and link timing check (`syn/sta`) |

## Build and test

The tools are Yosys with read_slang, nextpnr-ecp5, ecppack with its Trellis
database, OpenSTA (`sta`), Verilator 5, Icarus Verilog 13 with iverilog-vpi and
a C compiler, Python 3.11 with numpy
and pytest, and rumur for the ordering model.

The test command, which CI runs through `.ci/run`:

    make test

It lints the RTL of both images, checks the pin plan and constraints, runs the
model tests and the floorplan script tests, every unit bench and the short top-level runs of both images,
runs the four-state reset run of both images in Icarus, synthesizes both
images, packs them with `nextpnr-ecp5 --pack-only`, places and routes a small
two-clock design and a shell-only design to test the crossing check and the
routed hold check on them and on planted faults, runs the crossing check on the
shell-only design against the shell rows of `doc/crossings.csv`, and checks
that every planted fault in `tests/mutation/table.csv` is caught.

Full-size runs, outside CI:

| Command | Run |
|---|---|
| `make pnr` | place and route of both images on seeds 1 to 4 with the floorplan, each followed by the routed hold check and the crossing check (`syn/check_crossings.py`), and a summary that fails unless every clock meets its target and hold, every run has a floorplan report without violations and the shell netlists of both images are the same |
| `make accuracy` | 10,000 reports per image against the reference |
| `make model` | the ordering protocol model check |
| `make formal` | the SymbiYosys check of the asynchronous FIFO's paired flush |
| `make top-long` | the top-level pacing runs with the latency of every report |
| `make rates` | the full-load runs of both images side by side, 1,000 frames each of 16-pass reports at +100 ppm and of a mixed stream at -100 ppm, with the latency histogram, engine occupancy and run time |
| `make netlist-smoke` | the top-level smoke scenario on the synthesized netlist of both images |
| `make ooc` | out-of-context timing of the engine domain, the transform chain and the asynchronous FIFO in the shapes of the grid and elastic FIFOs |
| `make coverage` | line coverage of `rtl/` over every top-level scenario of both images at 48 bins, with a per-file table; fails on a failed run, a missing coverage file or a total below 90% |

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
| Hold on every clock | met on seed 1 of both images, worst 0.317 ns (core_clk); divided clock 0.150 ns after the edge clock at every gearing cell; other seeds not checked | `runs/hold-01-run8-seed1.md`, 0281916 checked at bf3594a |
| 12,000 and 6,000 reports a second | 1,000 reports of 16 passes at the pacing limit and +100 ppm in each image, every result exact, none refused, no early start, engines busy 72.7% and 71.8%; 1,000 frames with early stops, CRC errors and clock stops at -100 ppm, every result in order with its tag | `runs/rates.md`, d86f67c |
| Latency within 1 ms of the last word | worst 304.1 us (32-element) and 585.2 us (64-element) over 1,000 reports at the pacing limit | `runs/rates.md`, d86f67c |
| Relock within 100 us | 0.44 to 0.51 us after the clock returns | `tb/unit/link`, `tb/top` clock_stop |
| Strongest eight pairs in the reference's cells, 97% | 99.54% and 99.60% of 10,000 reports | `runs/accuracy.md`, c4e8c02 |
| Median beamformed power within 0.3 dB | +0.00003 dB and -0.00000 dB | `runs/accuracy.md`, c4e8c02 |
| Units out of context a third above their clock | engine domain 147.9 MHz at 123; transforms 182.8, order 182.9 and result 174.3 at 163 | `runs/ooc_*.md` |
| Smoke test passes on the synthesized netlist | both images, every result word equal, 1,183 and 1,455 checks; 336 s for both with synthesis, 266 and 290 s without | `make netlist-smoke`, `runs/netlist-smoke.md`, 7d5fb33 |
| No unknown control output after reset (four-state run) | no X or Z on the control outputs or on 322 control signals in each of ten snapshots around the board reset and each domain reset, both images, 103 s | `make xcheck`, `runs/xcheck-01.md`, 79b01e5 |
| Testbench covers 90% of the RTL's lines | 98.7% (2,219 of 2,248 lines of `rtl/`) over the 21 top-level scenarios of both images at 48 bins; the table package is not measured | `make coverage`, `runs/coverage.md`, 05fa9c2 |
| Ordering protocol model-checked | five configurations pass, five earlier rules fail as they must | `make model`, `doc/ordering.rst` |
| Every clock crossing listed, synchronized and bounded in the routed delays | seed 1 of both images: 741 and 742 crossing paths, each in a row of the crossing table and within its bound; longest Gray pointer bit 1.43 ns against 8.14, counter snapshot 5.61 ns against 16.3; seeds 2 to 4 not checked | `runs/crossings-08.md`, bcfeb0b |
| Resources, about 47,000 LUTs (estimate) | TRELLIS_COMB 26,060 and 26,749 of 83,640; DP16KD 74 and 122 of 208; MULT18X18D 115 of 156 in both | `runs/pnr-08-committed-seed.md`, 0281916 |
| 104 PRBs (52 bins) | unit benches, the top-level smoke and the full-load runs (`runs/rates.md`) pass at 52 bins, and both images synthesize with the same block RAM and multiplier counts; not placed and routed | `tb/unit/*`, `tb/top` smoke |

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
2. The shell is not placed in locked regions, and no floorplan constrains the
   engines to the multiplier row at tile row 58 (review rows R9 placement part
   and R10). Link timing is therefore not characterized once for both images,
   and the worst routed link paths differ by up to 0.473 ns between them
   (egress gearing, run 8, seed 1).
3. Hold is checked in nextpnr-ecp5's delay model, which gives the clock
   networks, CLKDIVF, ECLKSYNCB, the pad buffers and the DELAYG taps no delay.
   The worst hold slack (0.317 ns) is thus also the clock skew that the design
   tolerates, and no figure for the real skew is at hand. Only seed 1 of run 8
   was checked. A run that misses a clock gets no SDF from nextpnr-ecp5, so
   `make pnr` reports its hold as missing.
4. The clock crossings are checked in the routed delays of seed 1 only. The
   figures of the LUT RAM rows leave out the RAM's write time, which the SDF
   does not give.
5. Line coverage was measured at 48 bins only, and Verilator places no
   coverage point in package functions, so the table package is outside the
   figure. Of the 29 lines not run, the bus unit's waiting-read abort and
   timeout need a core clock that stops or a PLL that unlocks, which no clock
   model does, and the link receiver's lane skew and drain paths are not yet
   tested (`runs/coverage.md`). The netlist smoke run simulates the
   synthesized netlist without delays and with the same primitive models as
   the RTL run, so it checks synthesis but neither timing nor those models.
6. The four-state run sees a missing reset as X only while the board reset is
   held, because a domain reset leaves such a register at its last value, and
   it checks only the signals under its name rule and list
   (`tb/xcheck/README.rst`). It runs at 48 bins only.
7. The 52-bin images are not placed and routed, and the accuracy run and the
   `make top-long` runs were made at 48 bins only. `make rates` passed at 52
   bins as well, but with the `wide` case alone its mixed stream has no early
   stops.
8. The ingress close gives every frame start before the cut its result, but
   the sender-side bound (11 bit times) rests on an assumed 8 bits held in
   the IDDRX2F at a clock stop, and the simulation models hold 4 to 7. A clock
   that returns within about 1 us of stopping can add one junk run or turn a
   truncation into a CRC error (`doc/interface.rst`, Ingress close). The two
   crossing rows of the close (watch count and the copy of the held registers)
   have been checked only on the receiver routed alone, not in a routed
   image (`runs/ooc_link_rx.md`). The close adds about 1,700 to 1,800 LUTs and
   730 flip-flops to each image.
   The top-level scenario `clock_stop_sweep` applies this rule at each of its
   96 stop positions and passes in both images. Because the models hold 4 to 7
   bits, the outcomes it sees lie inside the rule's margins (a cut sync word
   gave a result at 5, 6 and 8 to 10 of its bits and none at 1 to 4 or 7, and a
   header gave its tag from 6 bit times after its last bit), so the 8-bit case
   of the bound is not simulated.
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
15. nextpnr-ecp5 does not time the gearing cells on the edge clocks. The
    routed timing check takes their arcs from the Trellis database and checks
    the divided clock against the edge clock at each of them, but the pin
    budgets still rest on assumed figures (item 9), and the model shows no
    skew between the egress lanes because its edge clock network has no delay.
16. The specification does not say whether the buffer half of a frame cut by a
    sync word is free at that sync word. The design refuses the cutting frame
    when the other half is still busy.
17. The formal check of the asynchronous FIFO's paired flush (`make formal`)
    fails its bmc, ports and order tasks, while its separate and occupancy
    proofs and its covers pass (`runs/afifo-flush.md`). Each counterexample is
    a reset on one side in the last cycles of the other side's flush. That
    side's flag falls for one cycle and rises again once the new busy is seen,
    but the harness counts the side as already flushed for the reset. The
    random FIFO bench passes and design review row R14 stays open.
18. The planted-fault table has no row for the routed hold check, because no
    fault in the design is known to make it fail in nextpnr-ecp5's delay model
    (Routed timing check, section Tests). Rows of the crossing table outside
    the shell are checked by `make pnr` only, so none is drawn for CI.
