# Top-level bench at -O0: the unknown scenario came from an older binary

Commit 821431d, both images at 48 bins, Verilator 5.046 and g++ 12.4. The
bench built at -O0 had reported `unknown scenario clock_return` for a
scenario that passes at -O2. None of the -O0 builds from the sources that
were tried gives that message, and a binary built before `clock_return`
existed gives it exactly.

## Cause

The failure was looked for in builds from the sources first. The RTL bench
of fda5bec built at -O0 (`TB_OPTIMIZE=-O0 tb/run.sh top ... 4 48`) passed every
scenario of `TOP_SHORT` in the 32-element image. The bench of the parent of
00a7d12, whose run coroutine still held the host's pin sequence at every
access (17.6 MB of C++ in its file against 15.8 MB), passed `clock_return`,
`smoke` and `lane_skew` at -O0. The netlist bench of fda5bec, which is always
compiled at -O0, passed `clock_return` on the 32-element netlist with the
same 1,078 checks as the RTL run.

The generated C++ holds nothing that the compiler level could change. The
plusarg is read into a `std::string` by `VL_VALUEPLUSARGS_INN`, and the case
statement becomes string compares such as `"clock_return"s ==
adp_tb_top__DOT__scenario`, which Verilator groups eight names to an `if`. No
fixed-width vector, table or uninitialized value takes part.

A binary left from older sources gives the message. The netlist bench binary
that had been built at -O0 for the smoke run before `clock_return` was added
in 2811209 holds every scenario name of 742864d and not `clock_return`. Run
with `+scenario=clock_return`, it printed:

```
tb: scenario clock_return NH=4 BINS=48
ERROR 12760041 unknown scenario clock_return
ERROR 32760041 no result decoded
52 passed, 2 failed
FAIL
```

`tb/run.sh` builds before every run, and Verilator sees changed sources, so
such a binary is only reached by running it by hand or from a build folder of
older sources. The log of the first report was not kept, so which binary
gave it is not known. The old binary is the only way found to give it.

| Sources | Bench | Level | `clock_return` |
|---|---|---|---|
| fda5bec | RTL, 32-element | -O0 | pass, 1,078 checks |
| parent of 00a7d12 | RTL, 32-element | -O0 | pass, 1,078 checks |
| fda5bec | netlist, 32-element | -O0 | pass, 1,078 checks |
| before 2811209 | netlist, 32-element | -O0 | `unknown scenario clock_return`, 52 passed, 2 failed |

## Fix

`tb/run.sh` hashes the files of each build, the netlist included, and prints
the first 12 hex digits with the build. The build takes the hash as
`TB_SOURCES`, and every run passes the hash of the current files as
`+sources`. The bench prints its hash in its first line, stops before the
design starts when the two differ, and names its hash in an unknown-scenario
error. An unchanged build is still skipped (Verilator 0.014 s, and make has
nothing to do). `TB_OPTIMIZE` sets the C++ level of either bench, and a level
other than the usual one builds in its own folder.

Both checks fail on a bad input. The 32-element -O0 binary was run by hand
with another hash and with a scenario name that does not exist:

```
tb: scenario clock_return NH=4 BINS=48, sources 4c8862e7e2e4
ERROR 0 binary built from sources 4c8862e7e2e4, the run expects 000000000000
0 passed, 1 failed
FAIL
ERROR 12760041 unknown scenario clock_returns in the binary built from sources 4c8862e7e2e4
```

## Runs after the fix

| Bench | Level | Scenarios | Result | Build | Runs |
|---|---|---|---|---|---|
| RTL, 32-element | -O0 | all 14 of `TOP_SHORT` | all pass | 36 s, 3 jobs | 398 s in all, three at a time |
| RTL, 64-element | -O0 | `smoke`, `clock_return` | pass, 1,461 and 1,094 checks | 38 s, 2 jobs | 20 s, 120 s |
| RTL, 32-element | -O2 | `smoke`, `clock_return` | pass, 1,189 and 1,078 checks | 263 s, 2 jobs | 1.5 s, 9.5 s |
| netlist, 32-element | -O0 | `clock_return`, `smoke` | pass, 1,078 and 1,189 checks | 208 s, 1 job | 271 s, 34 s |
| netlist, 64-element | -O0 | `clock_return`, `smoke` | pass, 1,094 and 1,461 checks | 187 s, 2 jobs | 373 s, 63 s |

```
tb: building build/tb/top-4-48-O0 from sources 4c8862e7e2e4
tb: PASS top clock_return NH=4 BINS=48 (1078 passed, 0 failed)
tb: PASS top clock_return NH=8 BINS=48 (1094 passed, 0 failed)
tb: PASS netlist clock_return NH=4 BINS=48 (1078 passed, 0 failed)
tb: PASS netlist smoke NH=4 BINS=48 (1189 passed, 0 failed)
tb: PASS netlist clock_return NH=8 BINS=48 (1094 passed, 0 failed)
```

Every count, the 14 of `TOP_SHORT` included, equals that of the -O2 build
of the same image. `clock_return` therefore runs on both netlists beside
`smoke`, in about six minutes on the 64-element one.

The 14 scenarios took 3 min 27 s of wall time at -O0 with the build. The -O2
runs of the same scenarios at fda5bec took 44 s in all, against 398 s at -O0.
The slowest were `clock_return` (10.1 s and 99.5 s) and `clock_stop_junk`
(8.8 s and 76.8 s). The machine was shared, with a load average of 2 to 28 on
15 cores, so the times are rough.

## Not checked

`TOP_SHORT` at -O0 in the 64-element image beyond `smoke` and
`clock_return`, `TOP_LONG` at -O0, the 52-bin images, and netlist scenarios
other than `smoke` and `clock_return` were not run. The netlist smoke target
still runs `smoke` alone.
