# Realignment scenarios on the release 2.0 RTL

The nine realignment scenarios of the top-level testbench were written from
the specification before any of them had run. To see them fail without the
loss-of-alignment change, the branch was copied with `rtl/` taken from
233852b, which holds the RTL of release 2.0, and built at NH 4 and 52 bins.
The bench reads only pins and registers, so it built unchanged. The build used
`TB_OPTIMIZE=-O0`, because the -O2 build of the enlarged bench did not finish
within the time of this run (see below).

| Scenario | Bench sources | Checks | Result |
|---|---|---|---|
| realign_slip | c6a17a10e706 (7cb18dd) | 1,315 passed, 366 failed | FAIL |
| realign_noise | e315686bbb9e (7450f1c) | 8,490 passed, 252 failed | FAIL |
| realign_at_stop | e315686bbb9e | 17,109 passed, 488 failed | FAIL |
| realign_flood | e315686bbb9e | 2,689 passed, 46 failed | FAIL |
| realign_pause_sweep | e315686bbb9e | 3,295 passed, 1,520 failed | FAIL |
| realign_full_load | e315686bbb9e | 5,701 passed, 116 failed | FAIL |
| realign_reset_rx | e315686bbb9e | 23,886 passed, 633 failed | FAIL |
| realign_reset_core | e315686bbb9e | 23,930 passed, 631 failed | FAIL |
| realign_reset_engine | e315686bbb9e | 1,222 passed, 46 failed | FAIL |

Release 2.0 fails `realign_slip` for the reasons the change addresses:

- CONFIG reads version 1 (`read 0004 gave status a0 value 01023404, expected
  a0 02023404`).
- Words 12 to 19 answer ADDRESS (`counter 12 read gave status a3`), so every
  link health check fails.
- After the first slip of every lane in the idle gap the link is never aligned
  again: `every lane one bit early in the gap: the link was not aligned again
  after the fault`, and IRQ_STATUS reads 0x01 instead of 0x1D (no alignment
  lost, no link aligned, no realignment event). Every later frame is taken at
  the shifted word boundary, so the precoder sees junk runs and failed headers
  in place of the exact results that the scenario expects.

The other eight scenarios were run later on the bench of 7450f1c with the
same `rtl/` from 233852b, at NH 4 and 52 bins, and every one failed. Each
fails first on the CONFIG version and the health words. `realign_flood`,
`realign_full_load` and `realign_reset_engine` also report that the link was
not aligned again after the fault:

    ERROR 607350205 engine reset -2.0 us from the end of a slipped frame: the link was not aligned again after the fault

The bench prints only its first failures, and in the other five those are
register checks. Of those five only the summary of `realign_pause_sweep` was
read for the lost alignment. It had 3 normal results among 98:

    tb: 98 results (3 normal, 8 error, 0 cut), worst paced latency 4566.3 us, 11431.0 us simulated
