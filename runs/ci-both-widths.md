# CI at both widths

`make test` used to run every step at 48 bins, one after another, and CI took
15 to 17 minutes. The 104-PRB images are now the default build, so the test
runs at 52 and at 48 bins. Run one after another, its steps take about
27 minutes, so they are grouped in three parts that run side by side. The
layout is that of commit 6a0c31e, and the CI run below was made on a clean
clone of it with an empty HOME.

## Engine bench at 52 bins

The first 52-bin run of the unit benches failed in the engine bench of both
images:

```
ERROR 2242483425 wide_shift6 slot 3 first word 0000000000000903, expected 00000000000008d3
ERROR 2242754675 wide_shift6 list ended after 17 words, expected 14
296 passed, 5 failed
```

The reset trials set `stop_shift` to 16 for both of their reports and expect
the pair list of each case's own `stop_shift`. At 52 bins the second case is
`wide_shift6` (`wide_shift7` in the 64-element image), which then gives 16
pairs against its 13. At 48 bins the three cases that the trials take all have
`stop_shift` 16, so the fault never showed. The same cases had passed the
timed runs at the start of the bench. The trials now set `stop_shift` from
each case (5f1b0a1), and all seven unit benches pass at 52 bins in both
images. The 48-bin engine bench gives the same 740 and 744 checks as before
the change.

## Step times

The first two columns were measured one step at a time with `TB_JOBS=4`, with
a load average of 5 to 17 from other runs on the machine. The last two come
from the CI run, where the three parts ran side by side with `TB_JOBS=2` and a
load average of 20 to 25, about 15 of it from place-and-route and formal runs
outside CI. Times are in seconds.

| Step | 48 bins alone | 52 bins alone | 48 bins in CI | 52 bins in CI |
|---|---|---|---|---|
| lint | 4 | 4 | 5 | 5 |
| unit | 143 | 130 | 260 | 195 |
| top-short | 325 | 356 | 430 | 528 |
| xcheck | 68 | 64 | 91 | 92 |
| synth | 82 | 85 | 119 | 194 |
| pack | 15 | 12 | 18 | 22 |

| Step, once | Alone | In CI |
|---|---|---|
| pins | 1 | 1 |
| model-test | 2 | 2 |
| syn-test | 6 | 7 |
| sta-test | 117 | 161 |
| mutation | 216 | 230 |

The top-level build takes about 5.5 minutes of the top-short step. Most of it
is one C++ file on one core, so an image's build uses about 1.3 cores. The
scenarios then take under a minute.

## Result

| Figure | Before, 48 bins only | After, both widths |
|---|---|---|
| `.ci/run` wall time | 15 min 22 s at 4e1fb63 | 13 min 41 s (821 s) |
| Parts | one | `test-benches-52` 820 s, `test-benches-48` 786 s, `test-images-checks` 754 s |
| CPU of the CI processes | not measured | 4,421 s, 5.4 cores on average |
| Highest 10 s average of CI cores | not measured | 13.8 |

Every step passed, and the planted-fault check caught 15 faults with row 3
listed as equivalent. The four-state rows (9 and 10) now run at 52 bins and
were caught there.

The CI figures were read from `/proc` every 10 s for the processes of the CI
session, so a process that ended between two readings counts in the later one.
The wall time on an idle machine was not measured. The steps of each part,
timed alone, add up to 9 to 10 minutes. A part that fails was seen to fail
`make test`, with a missing step in a part made for the purpose.
