# Line coverage at 52 bins: 98.8%, with every named case in the 52-bin images

Commit 0977b66, both images at 52 bins, `COVERAGE_JOBS=2 TB_BUILD_JOBS=1
tb/coverage.sh "<TOP_SHORT> <TOP_LONG>" 52` (the command of `make coverage
BINS=52`), Verilator 5.046. The RTL is that of release 1.0. Every scenario of
the Makefile's two lists ran in both images, 27 scenarios and 54 runs, and
every run passed. The run took 11 min 45 s of wall time.

```
tb: PASS top pacing NH=8 BINS=52 (13346 passed, 0 failed)
tb: PASS top reset_core_relock NH=8 BINS=52 (953 passed, 0 failed)
coverage: 2386 of 2414 lines under rtl/ run, 98.8%, 28 not run
coverage: PASS
```

## Cause and fix

At release 1.0 the 52-bin images had only the `wide` case, and the top-level
bench sent it in place of every named case. No 52-bin scenario then sent a
report without pairs or a report whose later pick is stronger than an earlier
one, so the release run at 52 bins left eight lines more than the 48-bin run
(`runs/release-1.0.md`).

The case generator now writes every named case into the 52-bin images as
well, and the bench no longer stands `wide` in for a missing case. The
sorted insert was reached at 48 bins only because two random reports
(`saturated` in both images, `multipath` in the 64-element one) happen to
have a pick stronger than an earlier one. None of the 52-bin reports does,
`close` included, because its two paths are in phase. The new case `opposed`
puts the paths of `close` in antiphase, so the second pick is about 1.2 times
as strong as the first in every image, and it is now in every image.

| Run | Commit | Lines | Run | Coverage |
|---|---|---:|---:|---:|
| 52 bins, `wide` only | 16c0524 (release 1.0) | 2,414 | 2,378 | 98.5% |
| 52 bins, every named case and `opposed` | 0977b66 | 2,414 | 2,386 | 98.8% |
| 48 bins, for comparison | 16c0524 (release 1.0) | 2,414 | 2,386 | 98.8% |

The empty pair list (lines 484 to 488 and 660 of `adp_order.sv`) is run by
every scenario that sends `zero`. The sorted insert (lines 513 to 515 of
`adp_engine.sv`) is run in both images by the `opposed` reports of `pacing`
(once) and of `drift_plus`, `drift_minus` and `drift_zero` (twice each), and
by no other scenario.

## Per file

| File | Lines | Covered | Line coverage | Branch points | Taken |
|---|---:|---:|---:|---:|---:|
| `rtl/adp_top.sv` | 4 | 4 | 100.0% | 4 | 4 |
| `rtl/bus/adp_bus.sv` | 116 | 106 | 91.4% | 24 | 23 |
| `rtl/bus/adp_bus_qspi.sv` | 62 | 62 | 100.0% | 24 | 23 |
| `rtl/bus/adp_bus_snapshot.sv` | 21 | 21 | 100.0% | 8 | 8 |
| `rtl/common/adp_reset_copy.sv` | 4 | 4 | 100.0% | 2 | 2 |
| `rtl/common/adp_skid.sv` | 12 | 12 | 100.0% | 8 | 8 |
| `rtl/core/adp_order.sv` | 418 | 415 | 99.3% | 156 | 152 |
| `rtl/core/adp_ramp_gen.sv` | 45 | 45 | 100.0% | 18 | 17 |
| `rtl/core/adp_report_buffer.sv` | 8 | 8 | 100.0% | 4 | 4 |
| `rtl/core/adp_result.sv` | 40 | 40 | 100.0% | 22 | 21 |
| `rtl/core/adp_result_buffer.sv` | 59 | 59 | 100.0% | 36 | 36 |
| `rtl/core/adp_sequence_queue.sv` | 109 | 109 | 100.0% | 44 | 42 |
| `rtl/core/adp_weight_gen.sv` | 53 | 53 | 100.0% | 20 | 18 |
| `rtl/engine/adp_engine.sv` | 222 | 218 | 98.2% | 92 | 89 |
| `rtl/engine/adp_engine_domain.sv` | 36 | 36 | 100.0% | 16 | 16 |
| `rtl/engine/adp_grid_bank.sv` | 4 | 4 | 100.0% | 2 | 2 |
| `rtl/engine/adp_grid_pool.sv` | 111 | 111 | 100.0% | 36 | 36 |
| `rtl/shell/adp_afifo.sv` | 78 | 78 | 100.0% | 34 | 34 |
| `rtl/shell/adp_clocks.sv` | 11 | 11 | 100.0% | 0 | 0 |
| `rtl/shell/adp_link_framer.sv` | 100 | 100 | 100.0% | 26 | 26 |
| `rtl/shell/adp_link_rx.sv` | 229 | 222 | 96.9% | 78 | 76 |
| `rtl/shell/adp_link_tx.sv` | 89 | 85 | 95.5% | 36 | 35 |
| `rtl/shell/adp_reset_sync.sv` | 3 | 3 | 100.0% | 2 | 2 |
| `rtl/shell/adp_sync.sv` | 3 | 3 | 100.0% | 0 | 0 |
| `rtl/shell/adp_sync_value.sv` | 14 | 14 | 100.0% | 4 | 4 |
| `rtl/transform/adp_array_dft.sv` | 271 | 271 | 100.0% | 74 | 74 |
| `rtl/transform/adp_corner_turn.sv` | 58 | 58 | 100.0% | 34 | 34 |
| `rtl/transform/adp_delay_transform.sv` | 234 | 234 | 100.0% | 60 | 59 |
| total | 2414 | 2386 | 98.8% | 864 | 845 |

## Lines not run

The 28 lines not run are the same lines as at 48 bins, for the reasons that
`runs/coverage.md` gives: `adp_bus.sv` 273 to 277 and 283 to 287 (a waiting
counter read that meets a core reset, a PLL unlock or a stopped core clock),
`adp_order.sv` 205 to 207 (a size code that the framer never passes),
`adp_engine.sv` 70 to 73 (the saturation branches of `saturate`, which
Verilator does not count), `adp_link_rx.sv` 348, 350 to 352 and 365 to 367
(FIFO branches of the ingress close that cannot be reached) and
`adp_link_tx.sv` 119, 120, 138 and 139 (a stray word and an underflow that the
core may not make).

## Not checked

Toggle and expression coverage were not collected. `stop_shift_crossing`,
`full_load` and `full_load_mixed` are outside the coverage target, as at 48
bins, and ran without coverage. The saturation limits of `saturate` were not
looked for at 52 bins.
