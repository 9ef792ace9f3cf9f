# Proof time of the asynchronous FIFO's formal check

In a clean full run on the loaded 15-core machine, the order task of
`make formal` ran into its timeout of 3,600 s without a result, although it
had passed in 1,340 s on d524eb2 (`runs/afifo-flush.md`) and neither the
harness nor the FIFO had changed since. An undecided proof fails the target.

## Cause

The order, unread and separate tasks gave abc pdr properties that are not
inductive. pdr has to learn by itself, clause by clause, which words the
memory holds behind each pointer in every phase of a flush, and how long that
takes depends on the counterexamples it meets first and on the share of a
processor that it gets. Run on main at the start of this work, with three
tasks at a time on the shared machine (load average 13 to 16), order took
963 s, unread 488 s and separate 494 s. With twelve busy processes beside the
same set of tasks, order took 1,928 s and unread 2,114 s from the start of
their engines, and the whole run 35 min. bmc to 40 steps took 482 s alone,
most of it in the last frames:

```
38 + : Var =   11418. Cla =    46223. Conf =1489421. Learn = 124803.    0 MB  39 MB   348.85 sec
39 + : Var =   11757. Cla =    47621. Conf =1858214. Learn = 142052.    0 MB  46 MB   482.09 sec
```

## Fix

The harness gets two groups of properties that supply what pdr had to find
(`tests/formal/afifo/README.rst`, section Invariants). The flush group, 18
properties on waiting sides, flags, pointer clears and the synchronized
pointer views, is proved by pdr without any assumption in a task of its own,
in 12 to 29 s in every run of this work. The invariants tie the scoreboard to
the memory words, the pointers and the read register. With the ports and flush
groups assumed, the order and unread groups and the invariants are inductive
at depth 1, and smtbmc with yices proves each in about a second:

```
summary: engine_0 (smtbmc yices) returned pass for basecase
summary: engine_0 (smtbmc yices) returned pass for induction
summary: successful proof by k-induction.
```

The separate task proves every property with the invariants in the same way,
assuming the flush group, which holds in every state of the unconstrained
model and so also under its constraint. The occupancy bound is part of the
flush group's pointer views, so its task is an induction as well. bmc keeps its
40 steps and uses CaDiCaL in abc (`bmc3 -c`), which halves its time. `make
formal` now ends with one line of the result and elapsed clock time of every
task:

```
formal tasks: bmc PASS 184 s, ports PASS 1 s, flush PASS 16 s, order PASS 3 s, unread PASS 2 s, occupancy PASS 1 s, separate PASS 17 s, cover PASS 10 s, cover_separate PASS 21 s
```

Tried and not kept: pdr on the order group with the ports, occupancy and unread
groups assumed was still undecided after 14 min (frame 18) and was stopped.
`scorr` removes only 5 of the 200 latches of the order model. For bmc, Glucose
(`bmc3 -g`) reached frame 37 after 252 s and smtbmc with yices step 29 after
143 s, both behind CaDiCaL.

As a check with a second engine, pdr was given the order group and an earlier
version of the invariants as assertions, with the flush group assumed, and
proved them in 113 s.

## Times

Seconds from the start of each task's engine to its result. Before is main at
9e0d05d, after is this branch. Alone means tasks in their own `sby` runs, at
most three at a time before and one at a time after, on the shared machine
(load average 11 to 20). Loaded means twelve `yes` processes beside them
(load average 16 to 33). The columns Before, loaded and `make formal` loaded
are runs of the whole set of tasks, three at a time, and the whole run before
does not include `plant.sh`.

| Task | Before, alone | Before, loaded | After, alone | After, alone and loaded | After, `make formal` loaded |
|---|---|---|---|---|---|
| bmc | 482 | 1,026 | 180 | 317 | 225 |
| ports | 0 | 2 | 0 | 0 | 1 |
| flush | | | 15 | 14 | 16 |
| order | 963 | 1,928 | 1 | 1 | 1 |
| unread | 488 | 2,114 | 1 | 1 | 1 |
| occupancy | 24 | 71 | 0 | 0 | 0 |
| separate | 494 | 854 | 1 | 1 | 1 |
| cover | 6 | 13 | 6 | 7 | 9 |
| cover_separate | 12 | 32 | 10 | 17 | 16 |
| whole run | | 35 min 18 s | | | 3 min 52 s |

The clock time that `sby` counts against the timeout starts with the run, so
with three jobs it includes the wait for a job. In the loaded run before,
separate reached 1,998 s and unread 2,118 s of it, more than half of the
timeout. After, the longest is bmc, between 180 s and 399 s in the nine runs
of this work with CaDiCaL. `make formal` took 3 min 10 s unloaded.

## Checks seen to fail

`plant.sh` still catches both planted faults with the CaDiCaL bmc, the copy of
b4238cc at step 22 as before, now on the read side's flag
(`rd_flag_cause`), and the copy without the busy term at step 5
(`rd_flag_held`). On the copy without the busy term, the flush task fails at
step 6 on `flush_group.rd_enters_flushing` and separate fails its induction.
The order task alone passes on that copy, because it assumes the flush and
ports groups, which do not hold for it. Only the whole set of tasks decides.
On the copy of b4238cc the flush group and the invariants do not elaborate,
since that FIFO lacks the registers that they read, so those tasks end in an
error.

With the order property shifted by one index, the order task fails its
induction. Each property of the flush group and each invariant was switched
off once in a copy of the harness, and each time at least one of the order,
unread and separate tasks failed. The cover tasks, run with the assumptions of
the induction tasks, reach every cover at the same step as without them (9,
25, 26, 33, 37 and 44, and 9, 52 and 53), so the assumptions do not cut off
those traces. With one task's status file removed and another's result set to
FAIL behind an `sby` stub that returns 0, the line of `make formal` names both
and the target fails.

## Not checked

The full release run that timed out was not repeated, and the twelve busy
processes stand in for its load. The flush group is proved by pdr alone, and
the order, unread, occupancy and separate proofs rest on it. The top-level
README still gives the old duration of `make formal` and the old assumption
of the unread task in its known issues.
