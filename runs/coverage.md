# Line coverage 1: 98.7% of the RTL's lines over the top-level scenarios

Commit 05fa9c2, both images at 48 bins, `make coverage`
(`tb/coverage.sh "<TOP_SHORT> <TOP_LONG>" 48`), Verilator 5.046. Every
scenario of the Makefile's two lists ran in both images, 21 scenarios and 42
runs, each built with `--coverage-line`. The coverage files were merged with
`verilator_coverage --write`, and `tb/coverage_report.py` counted the lines of
`rtl/` in the merged file.

```
tb: PASS top overload NH=8 BINS=48 (18393 passed, 0 failed)
coverage: 2219 of 2248 lines under rtl/ run, 98.7%, 29 not run
coverage: PASS
```

A line is counted when a line or branch point of Verilator names it, and it is
run when any such point was hit in any instance of either image. Declarations,
`end` and `else` lines carry no point and are not counted. A statement on the
same line as its condition counts only when the statement itself ran, which is
stricter than the lcov figure of `verilator_coverage --write-info` (2,131 of
2,274 against 2,106 on the first smoke run). Two files have no point at all.
`rtl/adp_tables_pkg.sv` holds only package functions, in which Verilator 5.046
places no coverage point, and `rtl/common/adp_mult18.sv` holds only an
instance. Branch points are reported for information and are not part of the
target.

The target took 5 min 8 s of wall time after a change to the bench, when both
coverage builds ran again side by side (about 3.5 min each), and 1 min 19 s
with the builds up to date. The target uses six jobs (`COVERAGE_JOBS`), three runs at a time
in each image.

## Before and after

Before is the RTL and bench of 1751893, measured with the scripts of da83444.

| File | Lines before | Run | Coverage | Lines after | Run | Coverage |
|---|---:|---:|---:|---:|---:|---:|
| `rtl/adp_top.sv` | 6 | 6 | 100.0% | 6 | 6 | 100.0% |
| `rtl/bus/adp_bus.sv` | 116 | 99 | 85.3% | 116 | 106 | 91.4% |
| `rtl/bus/adp_bus_qspi.sv` | 62 | 62 | 100.0% | 62 | 62 | 100.0% |
| `rtl/bus/adp_bus_snapshot.sv` | 19 | 19 | 100.0% | 19 | 19 | 100.0% |
| `rtl/common/adp_skid.sv` | 12 | 12 | 100.0% | 12 | 12 | 100.0% |
| `rtl/core/adp_order.sv` | 411 | 407 | 99.0% | 410 | 407 | 99.3% |
| `rtl/core/adp_ramp_gen.sv` | 45 | 45 | 100.0% | 45 | 45 | 100.0% |
| `rtl/core/adp_report_buffer.sv` | 8 | 8 | 100.0% | 8 | 8 | 100.0% |
| `rtl/core/adp_result.sv` | 42 | 40 | 95.2% | 40 | 40 | 100.0% |
| `rtl/core/adp_result_buffer.sv` | 52 | 52 | 100.0% | 52 | 52 | 100.0% |
| `rtl/core/adp_sequence_queue.sv` | 115 | 111 | 96.5% | 115 | 115 | 100.0% |
| `rtl/core/adp_weight_gen.sv` | 53 | 53 | 100.0% | 53 | 53 | 100.0% |
| `rtl/engine/adp_engine.sv` | 220 | 216 | 98.2% | 220 | 216 | 98.2% |
| `rtl/engine/adp_engine_domain.sv` | 36 | 36 | 100.0% | 36 | 36 | 100.0% |
| `rtl/engine/adp_grid_bank.sv` | 4 | 4 | 100.0% | 4 | 4 | 100.0% |
| `rtl/engine/adp_grid_pool.sv` | 111 | 111 | 100.0% | 111 | 111 | 100.0% |
| `rtl/shell/adp_afifo.sv` | 43 | 43 | 100.0% | 43 | 43 | 100.0% |
| `rtl/shell/adp_clocks.sv` | 11 | 11 | 100.0% | 11 | 11 | 100.0% |
| `rtl/shell/adp_link_rx.sv` | 193 | 185 | 95.9% | 193 | 185 | 95.9% |
| `rtl/shell/adp_link_tx.sv` | 97 | 93 | 95.9% | 97 | 93 | 95.9% |
| `rtl/shell/adp_reset_sync.sv` | 3 | 3 | 100.0% | 3 | 3 | 100.0% |
| `rtl/shell/adp_sync.sv` | 3 | 3 | 100.0% | 3 | 3 | 100.0% |
| `rtl/shell/adp_sync_value.sv` | 14 | 14 | 100.0% | 14 | 14 | 100.0% |
| `rtl/transform/adp_array_dft.sv` | 310 | 275 | 88.7% | 287 | 287 | 100.0% |
| `rtl/transform/adp_corner_turn.sv` | 63 | 63 | 100.0% | 63 | 63 | 100.0% |
| `rtl/transform/adp_delay_transform.sv` | 225 | 225 | 100.0% | 225 | 225 | 100.0% |
| total | 2274 | 2196 | 96.6% | 2248 | 2219 | 98.7% |

Three new scenarios ran 23 of the lines that had not run.

| Scenario | Lines |
|---|---|
| `register_access` | `adp_bus.sv` 248 to 249, 258 to 260 and 262 to 263, the READ_ONLY answer to a counter or read-only register write and the ADDRESS answer |
| `flood_long` | `adp_sequence_queue.sv` 215 to 216 and 223 to 224, an error entry of 2,100 junk runs sent as results of 2,047 and 53 |
| `overload` | `adp_array_dft.sv` 562 to 563, 578 to 580, 584 to 585, 591 to 593 and 597 to 598, the output skid register while the grid FIFO is full |

In `overload` no frame was refused in either image (14 of 14 exact), so the
report buffer and corner turn absorbed the backlog while the array DFT waited.

## Exclusions

Three places carry a `verilator coverage_off` pragma with its reason beside it,
26 lines of the first measurement.

| File | Lines | Reason |
|---|---|---|
| `adp_array_dft.sv` | the four phasor table functions | evaluated only at elaboration for the table localparams, so no simulation runs them |
| `adp_order.sv` | `default` arm of the job phase case | four phases in two bits |
| `adp_result.sv` | `default` arm of the result sequencer | the state register is only loaded with the five listed states |

## Lines not run

| File | Lines | Reason |
|---|---|---|
| `adp_bus.sv` | 273 to 277 | Not yet tested. A counter read that is waiting when the core domain enters reset or the PLL loses lock. The host issues one transaction at a time, so its own CONTROL write puts the core in reset before its next read is issued, and the PLL model does not lose lock after start-up. The bus unit bench has no such case either, as far as a search of it shows (its `pll_lock` is held at 1 and its core reset is asserted only between accesses). |
| `adp_bus.sv` | 283 to 287 | Not yet tested. A waiting counter read that gets no snapshot within 24 bus_clk cycles. A handshake takes about eight cycles, so this needs a core_clk that stops or slows while the core is out of reset, which no clock model of the bench does. |
| `adp_order.sv` | 185 to 187 | Unreachable at the top level. The link receiver passes a header only when bits 31:26 of its size word are zero, so the size code that reaches the order unit is at most 3 and always known. The order unit bench drives the unit directly and can reach it. |
| `adp_engine.sv` | 70 to 73 | Run, not counted. Verilator 5.046 never counts a branch whose body ends in `return` (seen on a six-line function outside the project). In the merged file `saturate` was entered 235,864,800 times and its two `else` arms 235,860,500 and 235,193,982 times, so the positive limit was taken 4,300 times and the negative one 666,518 times. |
| `adp_link_rx.sv` | 46 to 47 | Run, not counted, for the same reason. `payload_words` was called 376 times, with size codes 0 and 1 (each image's own and the other image's frame in `header_error`). |
| `adp_link_rx.sv` | 48 to 49 | Not yet tested. Size codes 2 and 3 belong to 52-bin frames, and no scenario sends one to a 48-bin image. |
| `adp_link_rx.sv` | 148, 187 to 188 | Not yet tested. A lane skew of more than one bit, which restarts the alignment search. The sender model drives its four lanes with no skew between them. |
| `adp_link_rx.sv` | 403 | Not yet tested. Words still leaving the elastic FIFO in the drain after a clock stop, which needs the sender's clock to return within the few cycles of the drain. |
| `adp_link_tx.sv` | 131 to 132, 150 to 151 | Not yet tested. A data word at the FIFO head outside a frame, and a FIFO that runs empty inside a frame. The egress framing rules of the interface document forbid the core both, so no top-level scenario can make them. The link unit bench was not checked for them. |

The bus, order, result, engine and transform units have no line left that a
top-level scenario can reach, except the two bus paths above, which need a
clock model that can stop core_clk or unlock the PLL.

## Checks seen to fail

| Input | Result |
|---|---|
| `tb/coverage_report.py` with `--minimum 97` on the first merged file | `coverage: FAIL line coverage 96.6% is below 97%`, status 1 |
| a merged file with a line cut short | `coverage: FAIL .../bad.dat:6: unparsed line`, status 1 |
| a merged file with every `rtl/` point removed | `coverage: FAIL no point under rtl/`, status 1 |
| `VERILATOR_FLAGS=--no-coverage-line tb/coverage.sh "smoke nosuch" 48` | both `nosuch` runs fail, all four coverage files are reported missing, `coverage: FAIL no coverage file written` |

Each new scenario was run in the 32-element image against a copy of the tree
with one planted fault that only it meets. All three failed:

| Fault | Scenario | Failure |
|---|---|---|
| the split of a merged entry steps by 2,046 | `flood_long` | `sequence 2047, expected 2048` and a count of 54 where at most 53 remained |
| a write to a counter answered OK | `register_access` | `write to the frames counter: ... gave status a0, expected a4` |
| the skid register's word skipped on its way out | `overload` | frame 7 wrong from word 588 on, 1,964 failed checks |

## Not checked

The 52-bin images were not measured. Toggle and expression coverage were not
collected. The scenarios being written for clock stops, core reset flushes and
`stop_shift` crossings, and the ingress close and `stop_shift` handshake in the
RTL, were not on this commit and are not in these figures. The table package is
not measured, and its entries are checked only through the results that use
them.
