# Netlist smoke run 1: both synthesized images pass the smoke scenario

Commit 7d5fb33, both images at 48 bins, `make netlist-smoke`
(`tb/netlist/run.sh 48`), Yosys 0.69 and Verilator 5.046. The netlists are
`write_verilog -noattr` of the design after `synth_ecp5`, simulated with the
yosys ECP5 cell library and the models in `sim/ecp5`, as described in
`tb/top/README.rst`.

| Image | Checks | Results | Worst paced latency | Simulated | Build | Run |
|---|---|---|---|---|---|---|
| 32-element | 1,183 passed, 0 failed | 3 normal of 3 | 304.0 us | 373.3 us | 224 s | 28 s |
| 64-element | 1,455 passed, 0 failed | 3 normal of 3 | 585.2 us | 680.3 us | 190 s | 53 s |

The RTL run of the same scenario in the 32-element image
(`tb/run.sh top smoke 4 48`) gave the same 1,183 passed checks and 304.0 us.
The RTL run of the 64-element image was not repeated for this record.

```
tb: PASS netlist smoke NH=4 BINS=48 (1183 passed, 0 failed)
tb: PASS netlist smoke NH=8 BINS=48 (1455 passed, 0 failed)
netlist: 336 s
netlist: PASS both images
```

The whole target took 336 s of wall time with both images synthesized afresh
(82 and 84 s, side by side) and 266 and 290 s in two runs where synthesis was
skipped, as it is after `make synth`. The machine was shared, with a load
average of 8 to 18 on 15 cores. Verilator spends 125 to 145 s of each build in
its own single-threaded conversion, so the two images are built side by side
on one and two jobs.

## Compiler optimization

The first build compiled the generated C++ at -O2 like the RTL run and took
22 minutes for the 32-element image alone. At -O0 the compile is five times
shorter and the simulation about three times longer, which is the better
trade for one short scenario. Verilator's own -O0 was also tried and was
stopped after 30 minutes in the precompiled header.

| Image | Options | Build | Run |
|---|---|---|---|
| 32-element | `-O3 -CFLAGS -O2`, 2 jobs | 1,336 s | 12 s |
| 64-element | `-CFLAGS -O1`, 3 jobs | 470 s | 38 s |
| 32-element | `-CFLAGS -O0`, 3 jobs | 226 s | 44 s |
| 32-element | `-O3 -CFLAGS -O0`, 1 job (this record) | 224 s | 28 s |
| 32-element | `-O0 -CFLAGS -O0`, 3 jobs | stopped after 1,800 s | |

## Bad inputs

Three bad inputs were run, and each failed.

One LUT of the egress CRC in the 32-element netlist was changed from
`INIT 16'h9669` to `16'h9668` (`\link_tx.next_word_LUT4_Z_10_D_LUT4_Z`) and
run with `NETLIST=<copy> tb/run.sh netlist smoke 4 48`. Two of the three
results then carried a wrong CRC word.

```
ERROR 341923164 multipath tag 5a00 sequence 0: word 1043 is c452433f00000000, expected d2423b2d00000000
ERROR 344234356 single tag 5a01 sequence 1: word 68 is e875730600000000, expected 44f3f4e600000000
tb: FAIL netlist smoke: 1179 passed, 4 failed
```

The same netlist placed over `build/syn/img32-48/adp_top.v`, where synthesis
saw it as up to date, made `make netlist-smoke` fail on that image and pass
the other one, and exit with status 2. The good netlist was put back after the
run.

```
netlist: FAIL 1 of 2 images
make: *** [Makefile:79: netlist-smoke] Error 1
```

The 32-element netlist run in the 64-element bench
(`NETLIST=build/syn/img32-48/adp_top.v tb/run.sh netlist smoke 8 48`) failed
on the configuration register and answered every report with status 4.

```
ERROR 7706694 configuration: read 0004 gave status a0 value 01003004, expected a0 01013008
tb: FAIL netlist smoke: 64 passed, 5 failed
```

A netlist file that does not exist stops `tb/run.sh` before the build with
`tb: FAIL missing source`.

## Not checked

The run has no delays, and its I/O, clock, multiplier and block RAM models are
the project's own, so neither timing nor those models are checked here. The
block RAM model was exercised only in the modes that these netlists use (the
36-bit pseudo dual port, with and without INITVAL contents and with a
synchronous output reset, and true dual ports of 18, 9 and 4 bits in
READBEFOREWRITE mode). The other scenarios, the 52-bin images and a time-out
of the netlist run were not run. Synthesis skips an image on the hash of its
sources, so it does not notice a netlist that was changed after it was
written.

## Second run

After the ingress close and the clean-ups of the benches, `make netlist-smoke`
at 742864d failed to build the bench at first, because the bench read engine
signals by their RTL names, which the netlist does not keep. The bench now
leaves those probes out when it is built on a netlist (`NETLIST`), and the
smoke scenario passes on both netlists with every result word equal:

```
tb: PASS netlist smoke NH=4 BINS=48 (1189 passed, 0 failed)
tb: PASS netlist smoke NH=8 BINS=48 (1461 passed, 0 failed)
```

The scenarios that read engine signals (`stop_shift_crossing`, `full_load` and
`full_load_mixed`) fail through their own checks on a netlist.

At b77b08b, with the counter values registered at the snapshot and the host
model's single transaction process, `make netlist-smoke` passed again with the
same counts in 300 s, synthesis included.
