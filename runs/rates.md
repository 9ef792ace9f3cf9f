# Full-load runs: both 48-bin images at the pacing limit

Commit d86f67c (bench and RTL unchanged up to this record), both 48-bin
images, Verilator 5.046, 1,000 frames per scenario and image, the four
simulations side by side:

    make rates

`full_load` sends the `multipath`, `weak` and `saturated` cases in turn, each
frame one report interval after the previous frame start in the sender's
clock, with the sender at +100 ppm. All three take every one of the 16 passes
at `stop_shift` 16, which `tests/model` checks by running the model on their
report frames, and the bench fails if a case in the list has fewer than 16
pairs. `full_load_mixed` sends the same rate at -100 ppm in a pattern of ten
frames: five reports that run 15 or 16 passes, two `single` reports that stop
after pass 2, a `zero` report that stops after pass 1, a payload bit error and
a CRC word error. In every hundred frames the sender's clock stops once in
mid-payload (50 us) and once inside the CRC word (30 us). Every normal result
was compared word for word with the model, and every result was checked for its
sequence number, status, tag and count in order.

## Results

| Figure | 32-element, full_load | 32-element, mixed | 64-element, full_load | 64-element, mixed |
|---|---|---|---|---|
| frames | 1,000 | 1,000 | 1,000 | 1,000 |
| normal results | 1,000 | 780 | 1,000 | 780 |
| error results, status 2 / 3 | 0 / 0 | 200 / 20 | 0 / 0 | 200 / 20 |
| refused, early starts, lost | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| latency mean, us | 304.0 | 243.5 | 585.2 | 464.8 |
| latency worst, us (limit 1,000) | 304.1 | 304.1 | 585.2 | 585.2 |
| engines busy, 0 / 1 / 2 | 72.8 / 72.6 / 72.6% | 63.5 / 42.6 / 4.8% | 72.0 / 71.8 / 71.8% | 63.1 / 42.4 / 4.8% |
| engines busy, mean | 72.7% | 37.0% | 71.8% | 36.8% |
| grids busy, 0 to 3 | 61.8% each | 47.8 / 32.5 / 29.0 / 24.5% | 63.6% each | 49.4 / 35.2 / 30.5 / 25.3% |
| longest engine run, cycles (bound) | 16,757 (16,848) | 16,757 (16,848) | 33,141 (33,232) | 33,141 (33,232) |
| checks passed, failed | 1,048,074, 0 | 511,801, 0 | 1,304,074, 0 | 635,801, 0 |
| simulated time | 83.6 ms | 84.4 ms | 167.2 ms | 168.0 ms |
| wall time of the simulation | 357 s | 347 s | 611 s | 626 s |

Occupancy is the fraction of engine_clk cycles with `engine_busy` or
`grid_busy` high, from the first engine start to the last engine finish. The
latency runs from the last bit of a report to the last bit of its result, and
only frames that were sent whole count, so the 20 clock-stopped frames of each
mixed run are left out.

Latency in 10 us bins:

| Bin, us | 32-element, full_load | 32-element, mixed | Bin, us | 64-element, full_load | 64-element, mixed |
|---|---|---|---|---|---|
| 100 to 110 | | 10 | 210 to 220 | | 10 |
| 130 to 140 | | 190 | 250 to 260 | | 190 |
| 220 to 230 | | 290 | 410 to 420 | | 190 |
| 280 to 290 | | 90 | 420 to 430 | | 100 |
| 300 to 310 | 1,000 | 400 | 550 to 560 | | 90 |
| | | | 580 to 590 | 1,000 | 400 |

```
tb: full_load latency of 1000 reports, mean 585.2 us, worst 585.2 us, limit 1000 us
tb: full_load occupancy window 15376247 engine_clk cycles, 166843.0 us
tb: full_load engines busy 71.8% on average
tb: full_load longest engine run 33141 cycles, bound 33232
tb: full_load 1000 frames, 1000 results (1000 normal, 0 error), 0 refused, 0 early starts
tb: sender clock set to 100.0 ppm, measured 100.0 ppm over 5136068 words
```

## Reading

At the pacing limit no report waits for an engine, so every full report has
the same latency, 304.0 us and 585.2 us. The specification's estimates are
about 300 us and 580 us. The engines are busy 72.7% and 71.8% of the time
against the specification's engine share of 73% and 72%, and one engine run is
91 cycles shorter than the specification's 16 x (grid words + 24) + 80. The
grid pool gives each report to the lowest free engine. Under full load the
three engines therefore take turns, while in the mixed stream, where early
stops and error frames leave gaps, engine 2 is used only when the other two are
busy.

In the mixed stream the latency bins follow the frame kinds. The top bin holds
the 16-pass reports, the bin below it the 15-pass `edges` report, the middle
bins the early stops, and the lowest bins the CRC error results, which wait in
sequence order behind the report ahead of them.

The complete `make rates` took 14 min 43 s, of which the 64-element build took
about 4 min. The simulations ran 290 to 310 us of simulated time per second.

## 52 bins

`make rates BINS=52` at the same commit passed in both images. The 52-bin
images have only the `wide` case, which takes all 16 passes and stands in for
every named case, so the mixed stream there holds CRC errors and clock stops
but no early stops.

| Figure | 32-element, full_load | 32-element, mixed | 64-element, full_load | 64-element, mixed |
|---|---|---|---|---|
| normal, error results | 1,000, 0 | 780, 220 | 1,000, 0 | 780, 220 |
| refused, early starts | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| latency mean, worst, us | 310.9, 311.0 | 292.8, 311.0 | 596.3, 596.3 | 560.3, 596.3 |
| engines busy, mean | 72.7% | 56.1% | 71.8% | 55.8% |
| longest engine run, cycles | 16,757 | 16,757 | 33,141 | 33,141 |
| wall time of the simulation | 354 s | 357 s | 613 s | 630 s |

The run took 14 min 46 s. The specification's estimate for the 64-element
image with 52 bins is 590 us.

## Checks seen to fail

Each check was run on a bad input in a copy of the bench at d86f67c with extra
plusargs, 12 frames in the 32-element image, and each run ended FAIL:

| Bad input | Failure |
|---|---|
| latency limit lowered to 250 us | `full_load: worst latency 304.0 us` |
| engine bound lowered to 16,700 cycles | `an engine ran 16757 cycles for one report, bound 16700` |
| `single` in the full-pass case list | `case single takes 1 picks, not 16` |
| frames half an interval apart | status 5 results, `2 frames refused`, `11 early starts` |
| `+flip_expected` | `word 3 is 5e10000068e2cf03, expected 5e10000068e2cf02` |
| two expected results swapped in the mixed stream | status and tag of sequence 3 and 4 |
| `+flip_error` in the mixed stream | `expected count 2` |

`TB_PLUSARGS=+flip_expected make rates REPORTS=12` failed both images and
exited with status 2. The model test was seen to fail with the 15-pass `edges`
case added to its list.

## Not checked

The runs do not look for the highest rate that the design sustains. The sender
never starts a frame early here, and the `burst` scenario alone covers frames
that break the pacing rule. Each scenario ran at one offset only, +100 ppm for
`full_load` and -100 ppm for the mixed stream. No domain reset happens during
these runs.
