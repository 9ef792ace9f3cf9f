# stop_shift crossing: the scenario fails on the old crossing and passes on the handshake

Commit 4962cad, both 48-bin images, `tb/run.sh top stop_shift_crossing NH 48`.
The register `stop_shift` lives in bus_clk and reaches the engines through
`adp_sync #(.WIDTH(6))` in `adp_top`, six bits synchronized one by one. The
engine forms `P1 >> stop_shift` in every cycle and uses it at each pass
decision. When the bits of a write land in different engine_clk cycles, a
decision can use a value that is neither the old nor the new one, and the
report then ends with a pair count that no `stop_shift` value gives.
`doc/registers.rst` allows only the old or the new value.

A plain simulation cannot show this, because every bit of a two-flop
synchronizer moves in the same cycle. With `ADP_SYNC_JITTER`, each changing
bit takes its new value a cycle late in half of the cases (`+sync_jitter=50`).
The scenario sends the `saturated` report 24 times, one at a time, and toggles
`stop_shift` between 16 (16 pairs) and 7 (13 pairs in the 32-element image, 15
in the 64-element one) with one write aimed at each pass decision from pass 3
up to the last pass that both values take. The write times are swept in
quarter engine_clk cycles from 9 cycles before to 3 after the decision. Since
both values take every pick up to that pass, a clean write gives 16 or the
lower count, and any other count fails.

## Results

| Image | Model | Seed | Reports with a count of neither value | Checks failed | Simulation | Wall time with build |
|---|---|---|---|---|---|---|
| 32-element | on | 1 | 6 of 24 (5, 6, 7, 7, 8, 11 pairs) | 6 | 7,093 us in 22 s | 3 min 34 s |
| 64-element | on | 1 | 7 of 24 (2, 4, 8, 8, 8, 9, 11 pairs) | 7 | 14,128 us in 46 s | 3 min 33 s |
| 32-element | on | 2 to 5 | 6 to 10 of 24 | 6 to 10 | 22 s each | |
| 64-element | on | 2 to 5 | 5 to 9 of 24 | 5 to 9 | 45 to 54 s each | |
| 32-element | off | | 0 of 24 (12 gave 13 pairs, 12 gave 16) | 1 | 7,579 us | 3 min 23 s |
| 64-element | off | | 0 of 24 (12 gave 15 pairs, 12 gave 16) | 1 | 15,255 us | 4 min 3 s |

With the model off (`TB_DEFINES=`), the one failed check is the scenario's own
refusal to pass without the model. Every result then equals one of the two
model results, so the misses with the model on come from the mixed values. A
run with `+flip_expected`, the model off and 12 reports also failed on the
flipped word 3, so the check against two model results still compares every
word. The writes reached engine_clk in every cycle from 8 before to 2 after a
decision, 14 to 33 times each. The build takes about 3 min 20 s of the wall
time.

From the 32-element run, seed 1:

```
tb: saturated with stop_shift 16 gives 16 pairs, saturated_shift7 with 7 gives 13, writes at passes 3 to 13
tb: crossing report 3 pass 7: stop_shift 16 reached engine_clk -3 cycles from the decision, 1 for one cycle
ERROR 1085410844 saturated crossing report 3 tag 5a03: result of 6 pairs, but the model results have 16 or 13
ERROR 2890484348 saturated crossing report 9 tag 5a09: result of 11 pairs, but the model results have 16 or 13
17467 passed, 6 failed
```

The value 1 was in engine_clk for one cycle, three cycles before the decision
of pass 7, and `P7 < P1 >> 1` stopped the report there with six pairs. In
both seed 1 runs, every miss follows a mixed value that arrived three cycles
before a decision.

## A second way to break the rule

The engine also compares every pass with the `stop_shift` of that moment, so
a clean write during a report can stop it at a pass that neither value gives.
This was run once with the model off and with the writes extended to every
pass up to 16, in a local change to the bench that was not committed. Of 12
reports of the 32-element image, two gave 14 pairs and four gave 15, against
13 or 16 from the model. The committed scenario writes only up to the last
pass that both values take, so it does not exercise this and cannot catch
it.

## Not run

The 52-bin images were not run (their cases `wide_shift6` and `wide_shift7`
exist). The scenario is not in a make target.

## After the fix

Two changes followed. `stop_shift` now crosses as one word under a request and
acknowledge handshake (`adp_sync_value`), and each engine takes the value once
when it starts a report. The scenario's writes were extended to every pass
decision up to the last pass of the report (16), so that it also exercises
the second fault.

| Tree | Image | Reports with a count of neither value | Checks failed |
|---|---|---|---|
| 73bedda, handshake and start-of-report value | 32-element | 0 of 24 (12 gave 13, 12 gave 16) | 0 |
| 73bedda with the engine comparing against the live value (copy, not committed) | 32-element | 12 of 24 (5 gave 14, 7 gave 15) | 12 |

Both runs used the synchronizer model at 50%, seed 1. The second row shows
that the extended scenario catches a report that changes its value between
passes. The 64-element image was not run on the fix in this record.

