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
| realign_noise | c6a17a10e706 | not finished | not run to the end |
| realign_at_stop, realign_flood | c6a17a10e706 | not started | not run |
| realign_pause_sweep, realign_full_load, realign_reset_rx, realign_reset_core, realign_reset_engine | | not started | not run |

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

The other eight scenarios rest on the same three facts (a realignment, the
health words and the interrupt), so they cannot pass on release 2.0 either,
but this was not seen: their runs did not complete in the time available and
are listed as not run.
