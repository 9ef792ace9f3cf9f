# Realignment scenarios on the loss-of-alignment RTL

The top-level realignment scenarios were run on the RTL of 4a13d43 (the watch
with per-lane windows and the pipelined link health unit), with the bench
sources b386ac136dfa, at 52 bins and -O0. The bench with every scenario had
not finished compiling at -O2 after an hour, and the realignment bench alone
had not after 23 minutes at -O2 and 22 minutes at -O1, so those builds were
stopped and the realignment scenarios are now built on their own at -O0
(`tb/top/README.rst`, Builds).

| Scenario | NH 4 | NH 8 | Wall time at NH 8 |
|---|---|---|---|
| realign_flood | 2,820 passed, 0 failed | 3,348 passed, 0 failed | 72 s |
| realign_noise | 8,752 passed, 0 failed | 10,624 passed, 0 failed | 246 s |
| realign_at_stop | 17,597 passed, 0 failed | 21,453 passed, 0 failed | 205 s |
| realign_slip | 11,219 passed, 1 failed (bench time-out) | 13,619 passed, 1 failed (bench time-out) | 1,111 s |
| realign_pause_sweep, realign_full_load, realign_reset_rx, realign_reset_core, realign_reset_engine | not run | not run | |

At both sizes every case of `realign_slip` up to the slip of lane 0 that leaves
lane 3 two bits before it passed. After that slip the run printed nothing more
until the bench's limit of 20 ms of simulated time:

    tb: sender fault lane 0 one bit late, two bits of spread at 5128.970 us
    ERROR 20000000000 bench timeout after 20000 us

So the rejected spread (review row L1), the slip back and LINK_CLEAR at the
end of the scenario are unchecked, and whether the bench or the RTL waits is
not yet known. The cases before it were each aligned again 0.759 to 0.832 us
after the reference, against the 1.9 us of the specification:

    tb: every lane one bit early in the gap: aligned 0.808 us after the reference
    tb: lane 2 one bit early in the gap: 1 results, 1 junk runs, declared 1 at word -1722 naming lanes 0100
    tb: every lane one bit late in the crc word: aligned 0.822 us after the reference

An earlier version of the scenarios (7cb18dd to 100fc21), run at NH 4 on the
draft RTL of a05d656 with its shared watch window, failed on the lanes named
after a slip of every lane in the header (the design named all four, the bench
model two) and on a stop in the first shifted word that left no junk run. The
bench now accepts any set of lanes between its model's and the slipped ones,
and a stop in the first shifted word with or without a junk run, because the
specification gives neither (README, known issue 20).

Not run: the five long scenarios, either width at 48 bins, `make coverage`
with the new scenarios, and the netlist smoke run.
