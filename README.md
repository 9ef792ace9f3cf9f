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
| `sim/ecp5/` | the project's own simulation models of the ECP5 primitives it instantiates, and of the block RAM for netlist runs. Their delays are in picoseconds, so they are compiled with a 1 ps time unit. |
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
scenarios of an image run at a time and CI stays under 15 cores. The short
list runs in two builds of the top-level bench side by side, the realignment
scenario `realign_flood` in a build of its own at -O0 (`tb/top/README.rst`,
Builds). A dry run of fc66971 (the sources of release 2.3) on a clean clone
with an empty HOME passed in 709 s (11 min 49 s) on an otherwise idle
machine, and its three parts took 632, 620 and 706 s. The same steps took
1,092 s in a dry run of 0a314f0 on the machine that this one replaced.

Full-size runs, outside CI, are all made by `make -k -j8 full` (`-k` goes on
past a failed run and `-j8` runs the targets side by side), or one at a time.
In release 2.3 (7448d9f), `make -k -j8 full` took 43 min 41 s at 52 bins and
57 min 51 s at 48 bins on 15 cores, from a clean clone and an empty build
folder, with the two runs overlapping for 28 minutes (56 min 6 s and 80 min 6 s
with 40 minutes of overlap in release 2.2, 18 min 56 s and 18 min 9 s in
release 2.0, before the realignment scenarios, which run at -O0). The simulations, the
accuracy run and the proofs run at nice 10 (`SIM_NICE`), so that place and
route keeps its cores.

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

## Release 2.3

Release 2.3 is commit 7448d9f. It keeps the function of release 2.2 and
synchronizes the core and engine soft resets into their own clocks before
they assert the domain reset, because the ingress sequence reads core_rst as
data and a reset that rose between two core_clk edges could leave it closed
for good (design review row X3, `runs/soft-reset-crossing.md`). The crossing
check now follows a reset asserted from another clock through the flops that
carry it. A clean clone of 7448d9f with an empty build folder ran
`make -k -j8 full BINS=48` (57 min 51 s) and, from a second clean clone
started 30 minutes later, `make -k -j8 full` at 52 bins (43 min 41 s)
(`runs/release-2.3.md`). Every target passed in both runs except `make model`,
which stopped at once because rumur was not installed on this machine. After
`apt-get install rumur` it passed in both clones. At the release, at both
widths:

- All four seeds of both images placed and routed within 1,299 s, under half
  the 4,500 s limit, and met every clock and hold with at least 14.0% of
  margin on core_clk, with the shell in the same locked regions and the same
  shell netlist in all four builds. Every seed packed into a bitstream.
- Every clock crossing was listed, synchronized, bounded in the routed delays
  and started from a register, and no reset asserted from another clock was
  read as data outside its rows.
- Every result was bit-exact with the model, and the rate, latency and
  accuracy targets were met.
- Every report was answered across the clock-stop, reset and realignment
  sweeps, and the link was aligned again within the specification's 1.9 us
  after every slip, pause and noise burst.
- Line coverage was 99.0% over the 36 top-level scenarios, and the netlist
  smoke run passed.
- Every formal task decided and both planted faults were caught.

Release 2.2 (868d82f) is kept in `runs/release-2.2.md`, release 2.1 (78351e2)
in `runs/release-2.1.md`, release 2.0 (ba46bee) in `runs/release-2.0.md` and
release 1.0 (16c0524, 48 bins) in `runs/release-1.0.md`. One clean run before
release 2.2 failed, on the ordering model's time limit at a lower priority
(`runs/release-2.2.md`, Attempt before the release).

The known issues below are limits of the checks, assumed figures and caveats
of the runs.

## Targets

Figures name the run and commit that made them. `runs/` keeps each record.
Every row comes from release 2.3 at 7448d9f, at 52 bins with the 48-bin figure
after it, unless a row names another run.

| Target | Measured | Run |
|---|---|---|
| Two images from one source, at 52 and 48 bins | both synthesize, place and route with the shell in the same locked regions at both widths, and pass every bench | `make test`; release 2.3 |
| Release timing rule: every clock met on the committed seed and one of three others, all four routed and reported | met in both images at both widths: all four seeds of each image meet every clock and hold | `make pnr`, release 2.3 |
| Place and route within half the limit | every seed within 862 to 1,160 s at 52 bins and 706 to 1,299 s at 48 bins, against 2,250 s, with the release's simulations at nice 10 beside it (988 to 1,578 s in release 2.2) | `syn/pnr_summary.py` in `make pnr`, release 2.3 |
| core_clk 122.88 MHz | committed seed 1 at 52 bins: 144.72 MHz (32-element) and 144.59 MHz (64-element); over four seeds 144.72 to 150.35 and 140.11 to 146.18; at 48 bins 143.25 and 144.09 on seed 1, 140.98 to 144.18 and 142.43 to 152.58 over four seeds | release 2.3 |
| engine_clk 92.16 MHz | met on every seed: 120.66 to 132.26 MHz at 52 bins, 118.81 to 134.16 at 48 | release 2.3 |
| rx_clk 122.88 MHz, bus_clk 61.44 MHz | met on every seed: rx_clk 172.03 to 187.90 MHz and bus_clk 173.85 to 192.01 at 52 bins, rx_clk 159.57 to 183.25 and bus_clk 177.15 to 189.43 at 48 | release 2.3 |
| Hold on every clock | met on every clock of all 16 seeds; worst 0.317 ns in the fabric, 0.150 ns from divided to edge clock at every gearing cell | `syn/sta/hold.sh` in `make pnr`, release 2.3 |
| Every clock crossing listed, synchronized and bounded in the routed delays | all 16 seeds: 1,642 and 1,643 crossing paths, each in one of 48 table rows and within its bound, every path into a synchronizer, Gray pointer or clock control from one register through routing only, and every register that reads a reset asserted from another clock or a pin cleared by the same source or in a row of its own; worst Gray pointer bit 1.82 ns (1.76 ns at 48) and skew 1.02 ns (0.96 ns) against 8.14, counter snapshot 5.25 ns (5.01 ns) against 16.3, copy at the ingress cut 4.25 ns (4.25 ns) against 8.14, soft reset into its synchronizer 0.98 ns (1.23 ns) against 8.14 | `syn/check_crossings.py` in `make pnr`, release 2.3; `runs/crossings-register-rule.md`, `runs/soft-reset-crossing.md` |
| Shell in locked regions, the same in all four builds | three rectangles from `syn/floorplan.py`, no violation on any seed; shell netlists of both images at both widths hash to 817748f2f040eea3 | `doc/floorplan.rst`, `make shell-netlists` in `make test`, release 2.3 |
| Bitstream packs | every seed of both images at both widths packs with ecppack; none has been loaded onto a board | `make pnr`, release 2.3 |
| Results bit-exact with the model | every result word equal in the top-level runs of both images at both widths; unit benches equal word for word | `make test`; `make top-long` and `make rates`, release 2.3 |
| 12,000 and 6,000 reports a second | 1,000 reports of 16 passes at the pacing limit and +100 ppm in each image, every result exact, none refused, no early start, engines busy 72.7% and 71.8%; 1,000 frames with early stops, CRC errors and clock stops at -100 ppm, every result in order with its tag | `make rates`, release 2.3; `runs/rates.md` |
| Latency within 1 ms of the last word | worst 311.0 us (32-element) and 596.3 us (64-element) at 52 bins, 304.1 and 585.2 us at 48, over 1,000 reports at the pacing limit | `make rates`, release 2.3 |
| Every report yields a result, also across a clock stop | `clock_stop_sweep` passes at all 96 stop positions in both images under the ingress close rule; `reset_core_flush_sweep` passes in both, at both widths | `make top-long`, release 2.3; `runs/clock_stop_sweep.md` |
| Relock within 100 us | 0.44 to 0.51 us after the clock returns | `tb/unit/link`, `tb/top` clock_stop |
| Strongest eight pairs in the reference's cells, 97% | 99.58% and 99.74% of 10,000 reports at 52 bins, 99.54% and 99.60% at 48 | `make accuracy`, release 2.3; `runs/accuracy-52.md`, `runs/accuracy.md` |
| Median beamformed power within 0.3 dB | +0.0000 and -0.0000 dB in both images at both widths, as printed to four decimals | `make accuracy`, release 2.3 |
| Units out of context a third above their clock | engine domain 147.9 MHz at 123; transforms 182.8, order 182.9 and result 174.3 at 163; link receiver with the ingress close 167 to 174 MHz at 163 | `runs/ooc_*.md` (not part of the release run, and not rerun with the loss-of-alignment watch) |
| Smoke test passes on the synthesized netlist | both images, every result word equal, 1,275 and 1,547 checks at 52 bins, 1,195 and 1,467 at 48 | `make netlist-smoke`, release 2.3 |
| No unknown control output after reset (four-state run) | no X or Z on the control outputs or on the listed control signals in each of ten snapshots around the board reset and each domain reset, both images at both widths | `make xcheck` in `make test`; `runs/xcheck-01.md` |
| Testbench covers 90% of the RTL's lines | 99.0% (2,559 of 2,584 lines of `rtl/`) over the 36 top-level scenarios of both images at 52 bins, 99.0% (2,559 of 2,584) at 48; the table package is not measured | `make coverage`, release 2.3; `runs/coverage-52.md`, `runs/coverage.md` |
| Paired flush of the asynchronous FIFO formally checked | every task decides and passes (bmc to 40 steps in 992 s and 612 s at nice 10 beside place and route, the flush group by pdr, the port, order, unread, occupancy and separate proofs by induction, covers); bmc fails on the FIFO before the handshake fix and on a copy without the busy term | `make formal`, release 2.3; `runs/afifo-proof-time.md` |
| Ordering protocol model-checked | five configurations pass, six earlier rules fail as they must | `make model`, release 2.3 (run again in each clone once rumur was installed); `doc/ordering.rst` |
| Resources, about 47,000 LUTs (estimate) | at 52 bins TRELLIS_COMB 28,867 and 29,705 of 83,640, TRELLIS_FF 26,863 and 27,525; DP16KD 74 and 122 of 208; MULT18X18D 115 of 156 in both | release 2.3 |
| Ingress alignment recovered without the host (specification, Loss of alignment: within 1.9 us) | one-bit slips of one lane and of every lane, pauses at every bit position up to the stop declaration, noise bursts, faults at full load and faults meeting every reset: aligned again 0.317 to 0.843 us after the reference in each of the 74 timed faults at each width; every report's result as specified, and the frames after the junk run limit exactly as its table gives | the nine `realign_*` scenarios in both images at both widths, release 2.3 (`realign_flood` also in `make test`); `runs/realign-scenarios.md` |
| Each realignment scenario fails on release 2.0 | all nine fail on the RTL of release 2.0 at NH 4 | `runs/realign-scenarios-release-2.0.md` |
| Link health words, LINK_CLEAR and the realignment interrupt | every word 12 to 19, the clear, the lost-report count from the tag gap and IRQ_STATUS bit 4 as the register document gives them, and no error count or realignment event lost to a core reset | `tb/unit/health` and `tb/unit/bus` in `make test`, `realign_*` in release 2.3 |
| CI near twenty minutes | 11 min 49 s for a dry run of fc66971 on a clean clone with an empty HOME on an idle machine; 18 min 12 s for a dry run of 0a314f0 on the machine before it | `.ci/run` |

## Known issues

Each item stands until its reason is gone.

1. Each multiplier's reset pin is held low by a register of its own that
   powers up low and never rises, because a tied pin loads the device-wide
   constant net that stalled the router (`runs/pnr-13-router-congestion.md`).
   This rests on the registers' value after configuration, which no run on a
   board has shown. The enable and the sign and source selects of each
   multiplier are still tied to constants (575 pins). The core's LUT RAM
   lattice reserves 1,162 whole tiles for 345 blocks, about a tenth of the
   core's LUT and register sites.
2. The order unit's region is a timing aid, not a locked region, and the
   floorplan check reports order registers placed outside it without failing
   (`doc/floorplan.rst`). core_clk is met on every seed of release 2.3 with
   14.0 to 22.3% of margin at 52 bins and 14.7 to 24.1% at 48. The worst
   paths are spread over five places, of which the core reset into the link
   receiver's divider reset crosses the device and the others lie in the
   link health unit, the link receiver, the job stage and the result buffer
   (`runs/release-2.3.md`,
   `runs/pnr-11-order-region.md`). The order unit's LUT RAM block in
   the bottom four rows of its region leaves the registers and fourth slice of
   its 144 tiles unused.
3. The shell's cells are placed freely inside their regions, so its internal
   link paths differ slightly between images and seeds. In release 2.0 they
   differ over all 16 runs of both widths by up to 0.853 ns, with at least
   1.927 ns of slack, and in release 2.3 by up to 0.877 ns, with at least
   2.129 ns of slack. The two widths of release 2.3 ran in separate clones,
   so their table of both widths was written by `syn/sta/links.py --widths`
   over the two clones' folders (item 17). The pin figures are the same on
   every seed.
4. Hold and the link figures are taken in nextpnr-ecp5's delay model, which
   gives the clock networks, CLKDIVF, ECLKSYNCB, the pad buffers and the DELAYG
   taps no delay. The worst fabric hold slack (0.317 ns in release 2.3) is thus also the clock skew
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
   (`runs/crossings-register-rule.md`). The check follows a reset that
   another clock or a pin asserts only through flops that drive another
   asynchronous set or reset. nextpnr-ecp5 times a path into an asynchronous
   clear only up to the clear pin, so a path that leaves a register cleared by
   a domain reset and enters a register without one (for example `running`
   and `acknowledge` of the counter snapshot into `captured` and the snapshot
   enable) is not bounded after the clear by any run, and no simulation shows
   the split registers of design review row X3
   (`runs/soft-reset-crossing.md`).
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
   to 29 by 22 tiles for it, and to 30 by 22 with the loss-of-alignment
   watch. In `clock_return` all 126 fast returns ended as
   truncated (status 3), so the CRC error that the rule allows was not seen,
   and the precoder model's rule for a cut error result sent again was used
   only for a junk run cut ahead of its header in `realign_reset_core`. In
   release 2.0 a pause of the sender's clock inside a word, shorter
   than the stop declaration (about 0.5 us), that loses the rest of the word
   shifts the receiver's word boundary until the next ingress reset. The
   loss-of-alignment watch of release 2.1 recovers from it
   (`runs/realign-scenarios.md`).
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
13. The formal check of the asynchronous FIFO's paired flush (`make formal`,
    about 4 to 6 minutes) decides every task in release 2.0 and fails, as it
    must, on the FIFO before the handshake fix and on a copy without the busy
    term (`runs/afifo-proof-time.md`). It checks one FIFO size (depth 4)
    without metastability and proves safety only, so neither the end of every
    flush nor the flush-time bounds are proved. The order, unread, occupancy
    and separate proofs are inductive only with the flush group and, for order
    and unread, the ports group as assumptions, which their own tasks prove,
    so a task run alone is no check. The harness reads the FIFO's internal
    registers by name.
14. The planted-fault table has one row for the routed hold check (row 13, a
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
15. The top-level bench's scenario runner compiles into one C++ coroutine of
    about 15 MB, which g++ takes about five minutes to build at -O2 for each
    image and which sets most of the CI time. Built at -O0 (`TB_OPTIMIZE=-O0`)
    it compiles in about 36 s but runs the short scenarios about nine times
    slower, and CI keeps -O2. The `unknown scenario clock_return` once
    reported at -O0 came from a binary built before that scenario, not from
    the -O0 build, and every run now stops when its binary was built from
    other sources (`runs/top-bench-o0.md`). The netlist runs, built at -O0,
    run only the smoke scenario, although `clock_return` passes on both
    netlists as well.
16. The crossing check treats a multiplier's clock, enable or reset line as
    unused when no `REG_*` parameter of the cell names it, because nextpnr
    connects every line of a multiplier block to each multiplier in it. This
    relies on nextpnr writing the lines it assigns into those parameters,
    which the release runs show but which is not checked separately.
17. `syn/pnr_all.sh` writes the link table of both widths only when every
    hold result of both widths is present, so when both widths run side by
    side only the run that ends last writes it, and widths built in separate
    clones get it only from `syn/sta/links.py --widths` run by hand over
    folders that hold both.
18. By design the one-bit lane spread is kept, so a slip that moves one lane
    two bits from lane 0 cannot be aligned again until the lane slips back
    (review row L1), and a slip of one lane by a whole lane word is not seen.
    An error count or realignment event whose snapshot handshake a core reset
    cuts is raised again with the next snapshot, so it can be raised twice.
    The two event registers take the board reset synchronously, because
    Yosys drops the names of these registers when their reset is
    asynchronous and the crossing check finds them by name. `make sta-test`
    fails on the asynchronous version. The realignment scenarios are built at
    -O0, because the -O2 build of the realignment bench did not finish within
    23 minutes (`tb/top/README.rst`, Builds), so eight of the nine run only in
    `make top-long`.
19. The realignment checks have known weak points. The top-level bench writes
    the expected results of noise bursts by hand, models the line without the
    lane spread (so a declaration must name only the view's lanes of least
    lag, and the slip after the CRC word is placed after the latest lane's CRC
    word), decides whether a CRC still matches after a slip with its own line
    model only, accepts as named any set of lanes between the model's and the
    slipped ones, does not compare the locked offsets of lanes one bit apart,
    times the alignment on `irq_n` with an assumed lag of 4 bus_clk cycles,
    and judges the reset sweeps with windows of 0.5 us of its own. The
    sender's fault is placed at an exact bit position and waits for ever when
    that position has already passed, which ends only at the bench timeout.
    The health unit bench drives the rejected spread only as a pulse. No bench
    wraps the 32-bit link counts, and the link unit bench has no declaration
    that meets a core reset. The frames placed after the 2,048th word of a
    junk run all have good headers, so the status 1, 4 and 5 outcomes of the
    specification's table for them are not run. The specification names the
    lanes whose slipped idle count reaches four on the declaring edge, which
    the bench's rule of the lanes of least lag matches only when every lane
    sees the slip in the same word, and that rule was derived from the RTL
    and is not checked exactly.
20. In `make -k -j8 full` the realignment scenarios at -O0 and the
    coverage builds run beside place and route. At nice 10 they leave it its
    cores, and nextpnr took up to 1,299 s of the 2,250 s that the time rule
    allows in release 2.3 (2,200 s in release 2.1 at normal priority), but
    the formal bmc task then took 612 to 992 s instead of about 460 s. The ordering
    model keeps normal priority, because its configurations have a 900 s
    limit each.
    The bus unit bench runs one phase of core_clk against bus_clk, without
    drift or metastability, drives the board reset only together with the
    core reset, and moves only counter 0 while it checks that the snapshot
    is not rewritten during a core reset.
    CI took 11 min 49 s in the dry run of fc66971 and 18 min 12 s in that of
    0a314f0 on the machine before, with all three parts within two minutes
    of each other, so its time depends on the machine more than on the
    steps.
21. An untagged status-3 frame that merges into the junk run ahead of it,
    while an older report waits, leaves inside that run's status-7 result
    with a count of 2, so the precoder sees the run's status for that report.
    This is the merge rule that the ordering model checks (specification,
    Reports touched by a fault). A frame whose sync word comes four or more
    words after the junk run limit gets no result, and `lost_reports` counts
    it only at the next good header, and not at all when the tag gap reaches
    2**15. The interface document bounds the cut at 14 rx_clk cycles after a
    declaration and 10 after a reset request, looser than the 5 to 9 and at
    most 8 cycles derived in the specification.