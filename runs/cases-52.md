# Every named case at 52 bins: unit and top-level benches pass in both 52-bin images

Commits 901792e to 036e76d, Verilator 5.046, RTL of release 1.0. The 52-bin
images had only the `wide` case and its `_shift` variant, and the top-level
bench sent `wide` for every case that a scenario named. At 52 bins no
scenario therefore sent an empty pair list, an early stop other than the
`_shift` one, or a report that moves a pick up in the engine's sorted list.

## Cause and fix

`model/make_cases.py` now writes the seven named cases of the 48-bin images
into the 52-bin images too, with a `saturated_shift` case, and adds the case
`opposed` to all four images. The new entries come last in the generator's
list, so every older case kept its seed and tag, and `git diff` shows no
older case file changed. The bench's fallback to `wide` is gone, so a scenario
that names a missing case fails. Removing `single` from a copy of the 52-bin
cases made `smoke` fail with `case single missing` (1,189 passed, 4 failed).

Two cases did not do at 52 bins what the brief for them asked:

- `saturated` takes all 16 picks under `stop_shift` 7 in both 52-bin images,
  because its weakest pick is only 6.6 (32-element) and 4.1 (64-element)
  octaves below its first. Its `_shift` case at 52 bins uses 4.
- `close` never moves a pick up, at 48 bins either, because its two paths are
  in phase and each raises the other's cell. At 48 bins the move was made only
  by `saturated` and the 64-element `multipath`, by chance. `opposed` puts the
  paths of `close` in antiphase, and its second pick is 1.217 (32-element)
  and 1.210 (64-element) times as strong as its first.

`tests/model` checks in every image that `zero` has no pairs, `single` stops
after pass 2, `opposed` moves a pick up, `saturated` clips and `weak` stays
below 64 counts, and that every `_shift` case differs from its named case.
With the paths of `opposed` given in phase and the 52-bin `_shift` value set
to 7 in a copy of the generator, six of these tests failed.

## New cases

From `meta.txt`, at `stop_shift` 16 unless named.

| Case | 32-element, passes | pairs | 64-element, passes | pairs |
|---|---:|---:|---:|---:|
| `multipath` | 16 | 16 | 16 | 16 |
| `weak` | 16 | 16 | 16 | 16 |
| `saturated` | 16 | 16 | 16 | 16 |
| `saturated_shift4` (`stop_shift` 4) | 8 | 7 | 14 | 13 |
| `zero` | 1 | 0 | 1 | 0 |
| `edges` | 15 | 14 | 15 | 14 |
| `close` | 16 | 15 | 16 | 15 |
| `single` | 2 | 1 | 2 | 1 |
| `opposed` | 16 | 16 | 16 | 16 |

`opposed` also takes 16 passes and gives 16 pairs in both 48-bin images.

## stop_shift_crossing

`stop_shift_crossing` took the last `_shift` case in name order, which at 52
bins would have been `wide_shift6` or `wide_shift7`. It now takes the `_shift`
case of `saturated` in every image. Its runs showed that every report after
the first started with `stop_shift` 16, because a 16-pass report gets 14
writes. The scenario now writes once more between reports when needed.

| Image | Bins | Before, reports with the lower count | Checks | After | Checks |
|---|---:|---|---:|---|---:|
| 32-element | 48 | 1 of 24 (13 pairs) | 25,390 | 12 of 24 | 23,245 |
| 32-element | 52 | 1 of 24 (7 pairs) | 26,506 | 12 of 24 | 19,609 |
| 64-element | 48 | not run | | 12 of 24 (15 pairs) | 30,781 |
| 64-element | 52 | 1 of 24 (13 pairs) | 33,022 | 12 of 24 | 30,217 |

Every run passed, with writes reaching engine_clk in every cycle from 8
before to 2 after a decision.

## Runs

| Run | 32-element | 64-element |
|---|---|---|
| `tb/run.sh unit <unit> NH 52`, units engine, transforms, result, order, link, bus, afifo | all pass: 977, 22,530, 71,302, 1,454, 45,054, 53, 51,832 checks | all pass: 980, 44,887, 77,315, 1,475, 73,938, 53, 55,200 checks |
| `tb/run.sh unit <unit> NH 48`, the same units | all pass: 846, 20,468, 60,258, 1,427, 38,800, 53, 51,615 | all pass: 851, 40,777, 79,375, 1,433, 64,125, 53, 51,672 |
| `TB_JOBS=2 tb/run.sh top "<TOP_SHORT>" NH 52` | 14 of 14 pass | 14 of 14 pass |
| `TB_JOBS=2 tb/run.sh top "<TOP_SHORT> pacing" NH 48` | 15 of 15 pass | 15 of 15 pass |
| `tb/coverage.sh "<TOP_SHORT> <TOP_LONG>" 52` | 27 of 27 pass | 27 of 27 pass |
| `tb/run.sh top stop_shift_crossing NH 52` and `NH 48` | pass | pass |
| `full_load full_load_mixed` at 52 bins, 1,000 frames each | pass | pass |

The coverage record is `runs/coverage-52.md`. The full-load runs used the
settings of `tb/rates.sh` (`+reports=1000`, `TB_TIME_LIMIT=10800`), one image
at a time with two runs side by side instead of all four, to keep to three
jobs on a shared machine.

| Figure at 52 bins | 32-element, full_load | 32-element, mixed | 64-element, full_load | 64-element, mixed |
|---|---|---|---|---|
| normal, error results | 1,000, 0 | 780, 220 | 1,000, 0 | 780, 220 |
| refused, early starts | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| latency mean, worst, us | 310.9, 311.0 | 250.3, 311.0 | 596.3, 596.3 | 475.8, 596.3 |
| engines busy, mean | 72.7% | 37.0% | 71.8% | 36.8% |
| mixed, engines busy at release 1.0 with `wide` alone | | 56.1% | | 55.8% |
| longest engine run, cycles (bound) | 16,757 (16,848) | 16,757 (16,848) | 33,141 (33,232) | 33,141 (33,232) |
| checks passed | 1,112,098 | 542,825 | 1,368,098 | 666,825 |
| wall time of the simulation | 324 s | 331 s | 677 s | 649 s |

The mixed stream's engine occupancy fell from 56% to 37%, the figure of the
48-bin images, because its `single` and `zero` reports now stop early.

## Four-state run

The four-state run at 52 bins took `wide`, because the 52-bin images had no
`single`, and it now takes `single` at both widths. `BINS=52 tb/xcheck/run.sh
4 8` passed with 342 control signals and 0 unknown in every snapshot of both
images, and so did `BINS=48`. Planted rows 9 and 10 were still caught by
`tb/xcheck/run.sh 4`, run through `tests/mutation/run.py` on a table of those
two rows. The engine bench with the reset-trial `stop_shift` of 5f1b0a1
passed at 52 bins in both images (977 and 980 checks).

## Not run

`make netlist-smoke` was not repeated at 52 bins. At 48 bins only the short
list, `pacing` and `stop_shift_crossing` ran on the new cases, and the other
long scenarios and the full-load runs were not repeated. The long scenarios at
52 bins ran in the coverage build only, not in a build without coverage.
`stop_shift_crossing` ran with one synchronizer seed (1) in each image.
