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
a C compiler, Python 3.11 with numpy and pytest, rumur for the ordering model
and SymbiYosys for the formal check.

`BINS` sets the width of every target: 52 bins (the 104-PRB images) unless
set, and `BINS=48` for the 96-PRB images.

The test command, which CI runs through `.ci/run`:

    make test

It tests both widths. At 52 and at 48 bins it lints the RTL of both images,
runs every unit bench, the short top-level runs and the four-state reset run
of both images in Icarus, and synthesizes both images and packs them with
`nextpnr-ecp5 --pack-only`. Once, it checks the pin plan and constraints,
runs the model tests and the floorplan script tests, places and routes a
small two-clock design and a shell-only design (the four shell units with the
pins of `adp_top`) to test the crossing check and the routed hold check on
them and on planted faults, runs the crossing check on the shell-only design
against the shell rows of `doc/crossings.csv`, runs the floorplan's checks on
the packed shell-only design, and checks that every planted fault in
`tests/mutation/table.csv` is caught.

The steps are grouped in three parts, which run side by side:

| Part | Steps, in order |
|---|---|
| `test-benches-52` | `lint`, `top-short`, `xcheck` and `unit` at 52 bins |
| `test-benches-48` | `lint`, `unit`, `xcheck` and `top-short` at 48 bins |
| `test-images-checks` | `synth` and `pack` at 52 bins, then at 48 bins, then `pins`, `model-test`, `syn-test`, `sta-test` and `mutation` |

A part stops at its first failed step, and a failed part fails `make test`.
Each part's log, with the time of every step, is printed whole when the part
ends and is kept in `build/logs/<part>.log`. Within a step the two
images run side by side. `.ci/run` sets `TB_JOBS=2`, so two top-level
scenarios of an image run at a time and CI stays under 15 cores. On a clean
clone of 6a0c31e CI took 13 min 41 s with other runs loading the machine
(`runs/ci-both-widths.md`).

Full-size runs, outside CI, are all made by `make -k -j8 full` (`-k` goes on
past a failed run and `-j8` runs the targets side by side), or one at a time.
The release run of `make -k -j8 full` took 29 minutes at 48 bins on 15 cores,
and place and route alone took 3,576 s at 52 bins in run 12.

| Command | Run |
|---|---|
| `make pnr` | place and route of both images on seeds 1 to 4 with the floorplan, each seed stopped after 4,500 s (`PNR_TIME_LIMIT`) and followed by its bitstream (ecppack), the routed hold check and the crossing check (`syn/check_crossings.py`), the link timing of every seed side by side (and of both widths once both have run, `links-widths.md`), and a summary with each seed's packing, placement and routing time that fails unless every seed routed within half the limit with a floorplan report without violations, the committed seed 1 and one other meet every clock and hold and have a bitstream in each image, and the shell netlists of both images are the same |
| `make shell-netlists` | synthesis of both images at both widths and a check that the four shell netlists are the same (also in `make test`) |
| `make accuracy` | 10,000 reports per image against the reference (`model/accuracy.py --record` writes the record) |
| `make model` | the ordering protocol model check |
| `make formal` | the SymbiYosys check of the asynchronous FIFO's paired flush, and its planted faults (`tests/formal/afifo/plant.sh`) |
| `make top-long` | the top-level pacing runs with the latency of every report |
| `make rates` | the full-load runs of both images side by side, 1,000 frames each of 16-pass reports at +100 ppm and of a mixed stream at -100 ppm, with the latency histogram, engine occupancy and run time |
| `make netlist-smoke` | the top-level smoke scenario on the synthesized netlist of both images |
| `make ooc` | out-of-context timing of the engine domain, the transform chain and the asynchronous FIFO in the shapes of the grid and elastic FIFOs |
| `make coverage` | line coverage of `rtl/` over every top-level scenario of both images at `BINS` (52 unless set), with a per-file table; fails on a failed run, a missing coverage file or a total below 90% |

`build/` holds every output. Stages are skipped when their inputs hash to the
last run's.

## Release 1.0

Release 1.0 is commit 16c0524, at 48 bins. Every full-size target ran once on
it from a clean checkout with an empty build folder (`make -k -j8 full`,
29 min), and every one passed (`runs/release-1.0.md`). At the release:

- All four seeds of both images met every clock and hold, with the shell in
  the same locked regions, and every seed packed into a bitstream.
- Every clock crossing was listed, synchronized, bounded in the routed delays
  and started from a register.
- Every result was bit-exact with the model, and the rate, latency and
  accuracy targets were met.
- Every report was answered across the clock-stop and reset sweeps.
- Line coverage and the netlist smoke run passed. The four-state run is part
  of `make test` and passed in the CI run at 4e1fb63, whose RTL is the same.
- The hand-off documents are `doc/pins.rst`, `doc/clocks.rst`,
  `doc/floorplan.rst`, `doc/interface.rst` and `doc/registers.rst`.

The same clone then ran the 104-PRB (52-bin) images. Everything passed there
except place and route of the 32-element image, where seed 2 stalled in the
placer and seed 4 in the router until the 4,500 s limit.

After the release, the floorplan gave the order unit's LUT RAM tiles of its
own (cbe6ea5), which ended the stall (`runs/pnr-12-52-bins-stall.md`). The RTL
and the fixed-point model of main are those of the release. The 52-bin images
have since gained every named case, and all four images the case `opposed`
(`tests/cases/README.rst`). Run 12 placed and routed both sizes from a clean
clone of 4e1fb63, and all four seeds of every image met every clock and hold
at 48 and at 52 bins. Its figures replace the release's in the place-and-route
rows below, so the 104-PRB images are closed as well.

Open: no target is missed. The known issues below are limits of the checks,
assumed figures and caveats of the runs.

## Targets

Figures name the run and commit that made them. `runs/` keeps each record.
The place-and-route rows come from run 12 at 4e1fb63, the floorplan of main,
and the rest from release 1.0 at 16c0524 unless a row names another run.

| Target | Measured | Run |
|---|---|---|
| Two images from one source, 48 bins | both synthesize, place and route with the shell in the same locked regions, and pass every bench | `make test`; run 12, 4e1fb63 |
| Release timing rule: every clock met on the committed seed and one of three others, all four routed and reported | met in both images: all four seeds of each image meet every clock and hold (as at release 1.0) | `make pnr`, run 12, 4e1fb63 |
| core_clk 122.88 MHz | committed seed 1: 147.84 MHz (32-element) and 142.55 MHz (64-element); over four seeds 138.54 to 151.91 and 139.72 to 147.97 (release 1.0: 150.01 to 151.08 and 143.00 to 148.43) | run 12, 4e1fb63 |
| engine_clk 92.16 MHz | met on every seed: 109.76 to 138.60 MHz | run 12, 4e1fb63 |
| rx_clk 122.88 MHz, bus_clk 61.44 MHz | met on every seed: rx_clk 159.85 to 188.89 MHz, bus_clk 170.94 to 185.08 MHz | run 12, 4e1fb63 |
| Hold on every clock | met on every clock of all eight seeds; worst 0.263 ns in the fabric, 0.150 ns from divided to edge clock at every gearing cell | `syn/sta/hold.sh` in `make pnr`, run 12, 4e1fb63 |
| Every clock crossing listed, synchronized and bounded in the routed delays | all eight seeds: 1,351 and 1,352 crossing paths, each in one of 42 table rows and within its bound, and every path into a synchronizer, Gray pointer or clock control from one register through routing only; longest Gray pointer bit 1.71 ns and largest skew 0.95 ns against 8.14, counter snapshot 5.30 ns against 16.3, copy at the ingress cut 4.06 ns against 8.14 | `syn/check_crossings.py` in `make pnr`, run 12, 4e1fb63; `runs/crossings-register-rule.md` |
| Shell in locked regions, the same in both images | three rectangles from `syn/floorplan.py`, no violation on any seed; shell netlists identical; worst link paths differ by at most 0.255 ns between the images on seed 1, with at least 2.144 ns of slack | `doc/floorplan.rst`, run 12, 4e1fb63 |
| Bitstream packs | every seed of both images packs with ecppack; none has been loaded onto a board | `make pnr`, release 1.0 and run 12 |
| Results bit-exact with the model | every result word equal in the top-level runs of both images; unit benches equal word for word | `make test`; `make top-long` and `make rates`, release 1.0, 16c0524 |
| 12,000 and 6,000 reports a second | 1,000 reports of 16 passes at the pacing limit and +100 ppm in each image, every result exact, none refused, no early start, engines busy 72.7% and 71.8%; 1,000 frames with early stops, CRC errors and clock stops at -100 ppm, every result in order with its tag | `make rates`, release 1.0, 16c0524; `runs/rates.md` |
| Latency within 1 ms of the last word | worst 304.1 us (32-element) and 585.2 us (64-element) over 1,000 reports at the pacing limit | `make rates`, release 1.0, 16c0524 |
| Every report yields a result, also across a clock stop | `clock_stop_sweep` passes at all 96 stop positions in both images under the ingress close rule; `reset_core_flush_sweep` passes in both | `make top-long`, release 1.0, 16c0524; `runs/clock_stop_sweep.md` |
| Relock within 100 us | 0.44 to 0.51 us after the clock returns | `tb/unit/link`, `tb/top` clock_stop |
| Strongest eight pairs in the reference's cells, 97% | 99.54% and 99.60% of 10,000 reports | `make accuracy`, release 1.0, 16c0524; `runs/accuracy.md` |
| Median beamformed power within 0.3 dB | +0.00003 dB and -0.00000 dB | `runs/accuracy.md`, 16c0524 |
| Units out of context a third above their clock | engine domain 147.9 MHz at 123; transforms 182.8, order 182.9 and result 174.3 at 163; link receiver with the ingress close 167 to 174 MHz at 163 | `runs/ooc_*.md` (not part of the release run) |
| Smoke test passes on the synthesized netlist | both images, every result word equal, 1,189 and 1,461 checks | `make netlist-smoke`, release 1.0, 16c0524 |
| No unknown control output after reset (four-state run) | no X or Z on the control outputs or on 322 control signals in each of ten snapshots around the board reset and each domain reset, both images | `make xcheck` in `make test`, 4e1fb63; `runs/xcheck-01.md` |
| Testbench covers 90% of the RTL's lines | 98.8% (2,386 of 2,414 lines of `rtl/`) over the 27 top-level scenarios of both images at 48 bins; the table package is not measured | `make coverage`, release 1.0, 16c0524; `runs/coverage.md` |
| Paired flush of the asynchronous FIFO formally checked | every task passes (bmc to 40 steps, the port, order, unread, occupancy and separate proofs, covers); bmc fails on the FIFO before the handshake fix and on a copy without the busy term | `make formal`, release 1.0, 16c0524; `runs/afifo-flush.md` |
| Ordering protocol model-checked | five configurations pass, six earlier rules fail as they must | `make model`, release 1.0, 16c0524; `doc/ordering.rst` |
| Resources, about 47,000 LUTs (estimate) | TRELLIS_COMB 27,728 and 28,540 of 83,640; TRELLIS_FF 25,523 and 26,185; DP16KD 74 and 122 of 208; MULT18X18D 115 of 156 in both | release 1.0 and run 12 |
| 104 PRBs (52 bins), closed again | all four seeds of both images meet every clock and hold, core_clk 143.00 to 149.19 MHz (32-element) and 145.88 to 154.44 MHz (64-element), engine_clk 112.15 to 146.39; 1,351 and 1,352 crossing paths within their bounds; bitstreams; accuracy 99.58% and 99.74% with medians within 0.00003 dB; top-level long runs, full-load runs (worst latency 311.0 and 596.3 us, none refused) and netlist smoke pass; coverage 98.8% with every named case (98.5% at the release with `wide` alone) | `make pnr BINS=52`, run 12, 4e1fb63; coverage, long, crossing and full-load runs with every named case at 0977b66 and 036e76d (`runs/coverage-52.md`, `runs/cases-52.md`); the other 52-bin targets on release 1.0, 16c0524 (`runs/release-1.0.md`, `runs/accuracy-52.md`) |
| CI near twenty minutes | 15 min 22 s for `.ci/run` on a clean clone with an empty HOME, every step passing (15 planted faults caught and row 3 shown equivalent), with three place-and-route runs on the machine beside it | `.ci/run` at 4e1fb63 |

## Known issues

Each item stands until its reason is gone.

1. At release 1.0 the 52-bin images had only the `wide` case, which stood in
   for every named case. They now have every named case, and line coverage at
   52 bins is 98.8%, as at 48 bins (`runs/coverage-52.md`). The netlist smoke
   run at 52 bins has not been repeated with them, and the long scenarios at
   52 bins ran with them only in the coverage build (`runs/cases-52.md`). The
   netlist runs beyond smoke are made at 48 bins only. The 52-bin images were
   placed and routed at 4e1fb63 (run 12), after release 1.0, while their other
   targets ran on the release commit, whose RTL is the same.
2. The order unit's region is a timing aid, not a locked region. The placer
   left one or two order registers a column outside it on five of the eight
   48-bin seeds of run 12, and the check reports such strays without failing
   (`doc/floorplan.rst`). core_clk is met on every seed of run 12 with 12.7 to
   25.6% of margin. The worst paths that remain cross the device (the core
   reset into the link receiver and `frame_sent` into the order unit) or lie
   in the ingress close, and are named in `runs/pnr-11-order-region.md`. The
   order unit's LUT RAM block in the bottom four rows of the region leaves the
   registers and fourth slice of its 144 tiles unused, and with it the router
   of 32-element seeds 3 and 4 took 1,634 and 2,248 s at 48 bins (265 and
   376 s at release 1.0) and seed 4 took 2,876 s at 52 bins, against the
   4,500 s limit of `syn/pnr.sh`. The core's own 345 LUT RAM blocks get no
   tiles of their own, so a region whose usable tiles are all taken by other
   clusters can still stall the static placer, which the limit then ends as a
   seed that is not reported (`runs/pnr-12-52-bins-stall.md`).
3. The shell's cells are placed freely inside their regions, so its internal
   link paths differ slightly between images and seeds. In run 12 they differ
   between the images on seed 1 by up to 0.255 ns at 48 bins and 0.404 ns at
   52 bins, and over each set of eight seeds by up to 0.766 ns, with at least
   2.063 ns of slack. The pin figures are the same on every seed.
4. Hold and the link figures are taken in nextpnr-ecp5's delay model, which
   gives the clock networks, CLKDIVF, ECLKSYNCB, the pad buffers and the DELAYG
   taps no delay. The worst fabric hold slack (0.263 ns in run 12) is thus also the clock skew
   that the design tolerates, no figure for the real skew is at hand, and the
   model shows no skew between the egress lanes. The link budgets use the
   routed figures where they exist; the sender's, the precoder's, the board's
   and the DELAYG tap figures stay assumed, marked as such in
   `doc/interface.rst`, and so do the quad-SPI figures in `doc/registers.rst`.
5. The crossing figures of the LUT RAM rows leave out the RAM's write time,
   which the SDF does not give. The crossing check's register rule follows the
   table's Structure column, so a row given a structure that allows logic
   ahead of its capture register is not checked for it. The reset requests
   into `adp_reset_sync` are taken to be ORs of requests, which is not
   checked, and no simulation shows the pulse of design review row X2
   (`runs/crossings-register-rule.md`).
6. Verilator places no coverage point in package functions, so the table
   package is outside the line coverage figure. Of the 28 lines not run at
   either bin count, the bus unit's waiting-read abort and timeout need a core
   clock that stops or a PLL that unlocks, which no clock model does, the
   egress framer's stray-word and underflow paths are forbidden to the core by
   the interface, and the link receiver's FIFO branches in the drain and copy
   states cannot be reached (`runs/coverage.md`, `runs/coverage-52.md`). The
   netlist smoke run simulates the synthesized netlist without delays and with
   the same primitive models as the RTL run, so it checks synthesis but
   neither timing nor those models, and on a netlist the scenarios that read
   engine signals (`stop_shift_crossing`, `full_load`, `full_load_mixed`) fail
   by design.
7. The four-state run sees a missing reset as X only while the board reset is
   held, because a domain reset leaves such a register at its last value, and
   it checks only the signals under its name rule and list
   (`tb/xcheck/README.rst`).
8. The ingress close gives every frame start before the cut its result, but
   the sender-side bound (11 bit times) rests on an assumed 8 bits held in
   the IDDRX2F at a clock stop, and the simulation models hold 4 to 7, so the
   8-bit case of the bound is not simulated. A clock that returns within about
   1 us of stopping can add one junk run or turn a truncation into a CRC error
   (`doc/interface.rst`, Ingress close). The close adds about 1,700 to 1,800
   LUTs and 730 flip-flops to each image, and the ingress region had to grow
   to 29 by 22 tiles for it. In `clock_return` all 126 fast returns ended as
   truncated (status 3), so the CRC error that the rule allows was not seen,
   and the precoder model's rule for a cut error result sent again was never
   used. A pause of the sender's clock inside a word, shorter than the stop
   declaration (about 0.5 us), that loses the rest of the word would shift
   the receiver's word boundary until the next ingress reset. The
   specification does not cover that case and no scenario makes it.
9. Only one seed was routed to the end for several out-of-context runs; seeds
   that did not converge within 25 minutes were stopped (`runs/ooc_engine.md`).
   The static placer stalled on block RAM overlap for some units out of
   context, which were then placed with the heap placer (`runs/ooc_core.md`).
   `make ooc` is not part of the release run.
10. The report buffer takes 16 EBR in the 64-element image and 8 in the
    32-element one, against 12 and 6 in the architecture's table, because a
    block RAM output leaves no time for a multiplexer at 163 MHz.
11. For a frame that meets a queue with two or three free entries, the order
    bench reads the unit's internal accept decision, since the specification
    allows either outcome there.
12. The engine's report takes 33,140 to 33,163 cycles against a bound of
    33,232, a margin of under 0.3%.
13. The specification does not say whether the buffer half of a frame cut by a
    sync word is free at that sync word. The design refuses the cutting frame
    when the other half is still busy.
14. The formal check of the asynchronous FIFO's paired flush (`make formal`,
    22 to 26 minutes) passes every task in release 1.0 and fails, as it must,
    on the FIFO before the handshake fix and on a copy without the busy term
    (`runs/afifo-flush.md`). It checks one FIFO size (depth 4) without
    metastability and proves safety only, so neither the end of every flush
    nor the flush-time bounds are proved. Its unread task assumes the ports and
    occupancy groups, which their own tasks prove, and it reads the FIFO's
    internal registers by name.
15. The planted-fault table has one row for the routed hold check (row 13, a
    bus_clk of the shell-only test design gated in a LUT), because a clock
    through the fabric is the only design fault known to make that check fail
    in nextpnr-ecp5's delay model (`syn/sta/README.rst`), and a gated clock
    with no short path from its ungated clock would pass it. In CI the
    floorplan's checks run only before placement, on the packed shell-only
    design, and their rows (14 and 15) drop pin prefixes. A rectangle that is
    moved or resized without taking a multiplier site, and any fault of the
    checks after routing, are caught by `make pnr` only. Rows of the crossing
    table outside the shell-only design (the grid and pair-list FIFOs and
    `stop_shift`) are checked by `make pnr` only, so none is drawn for CI.
    Row 16 (a LUT ahead of a synchronizer) relies on Yosys keeping the AND in
    a LUT rather than folding it into the register.
16. The top-level bench's scenario runner compiles into one C++ coroutine of
    about 15 MB, which g++ takes about five minutes to build at -O2 for each
    image and which sets most of the CI time. Built at -O0 (`TB_OPTIMIZE=-O0`)
    it compiles in about 36 s but runs the short scenarios about nine times
    slower, and CI keeps -O2. The `unknown scenario clock_return` once
    reported at -O0 came from a binary built before that scenario, not from
    the -O0 build, and every run now stops when its binary was built from
    other sources (`runs/top-bench-o0.md`). The netlist runs, built at -O0,
    run only the smoke scenario, although `clock_return` passes on both
    netlists as well.
