# Clock-stop sweep on the 11-bit rule, and every top-level scenario

Bench commit 16f2cfe on RTL unchanged since 609f0c3, both 48-bin images.
`tb/run.sh top clock_stop_sweep NH 48` for the sweep, then one call per image
with the 25 scenarios of `TOP_SHORT`, `TOP_LONG`, `full_load` and
`full_load_mixed`, `TB_JOBS=2` and `TB_PLUSARGS=+reports=100`, and
`tb/run.sh top stop_shift_crossing NH 48`.

## Cause and fix

The sweep stops the sender's clock for 8 us after each of 96 bits, from the
first bit of the last idle word ahead of a frame to the last bit of the frame's
fifth word. Its old checks took a cut sync word to give no result and a header
that had left the sender whole to give its tag. Interface, section Ingress
close, gives a sync word after idle words a sequence number once its first 11
bits have left the sender, never when none has, and either outcome between.
It gives a header its tag once 11 bit times have followed its last bit, and
either outcome from that bit on. In the run with the new checks the design gave
a status 3 result at 5, 6 and 8 or more bits of the sync word, and the tag from
6 bit times after the header (from 7 in the run with the old checks). The old
checks therefore failed at sync words cut after 5 to 15 bits, where the rule
allows both outcomes or, from 11 bits, requires the result, and at headers that
had left whole less than 11 bit times before the stop. Each unexpected result
also moved the precoder's matching by one frame, so the later reports were
compared with the wrong expectations.

The scenario now takes each stop's outcome from the number of bits that left
the sender.

| Stop after | Result | Tag valid |
|---|---|---|
| a bit of the idle word | none, the frame goes whole after the restart | |
| 1 to 10 bits of the sync word | status 3 or none | forbidden |
| 11 bits of the sync word to bit 15 of the header | status 3 required | forbidden |
| 0 to 10 bit times after the header | status 3 required | either, with the right tag |
| 11 or more bit times after the header | status 3 required | required |

Every stopped frame is optional in the precoder, so a result or its absence
keeps the later matching in step, and the scenario then checks each stop
against the table. The sequence numbers are counted on from each result seen.

## Results

| Run | 32-element | 64-element |
|---|---|---|
| old checks | FAIL, 2,522 passed, 137 failed | FAIL, 2,839 passed, 136 failed |
| new checks | PASS, 8,401 passed | PASS, 9,937 passed |
| new checks, RTL copy with the cut sync word dropped (`load_cut_sync` tied low in the close's framer) | FAIL, 2,896 passed, 150 failed | FAIL, 3,213 passed, 149 failed |
| new checks with a tag required from the header's last bit (bench copy) | FAIL, 8,395 passed, 6 failed | not run |

Outcomes with the new checks, the same in both images:

    tb: clock stop sweep outcome no result at 5 of 96 bits
    tb: clock stop sweep outcome status 0 tag valid 1 at 16 of 96 bits
    tb: clock stop sweep outcome status 3 tag valid 0 at 32 of 96 bits
    tb: clock stop sweep outcome status 3 tag valid 1 at 43 of 96 bits
    tb: 0 of 70 frames that needed a result got none, 0 untagged where the tag was needed
    tb: 5 results where either outcome is allowed

With the cut sync word dropped, the close turns it into a junk run (status 7
at 14 stops), and the first error in the 32-element image is

    ERROR 2101196004 after the stop at word 0 bit 4, single tag 5a19: result tag 0000 sequence 20 status 7 tag valid 0 count 1, expected status 0 (allowed 00000001) tag 5a19 tag valid 1

The 64-element image fails first at the same stop. A forbidden result still
moves the later matching, so the errors after the first one name the wrong
frames, and the scenario's summary line then counts no missing result. The
bench copy fails at the six stops from bit 15 of the header to bit 4 of the
next word, where the design gives status 3 without a tag.

## Every top-level scenario

Every scenario passed in both images, with no failed check. Each image's 25
scenarios took 117 s and 221 s of wall time, two at a time, and
`stop_shift_crossing` 320 s and 347 s.

| Scenario | 32-element checks | 64-element checks |
|---|---|---|
| `smoke` | 1,189 | 1,461 |
| `early_stop` | 1,321 | 1,625 |
| `crc_error` | 1,209 | 1,481 |
| `header_error` | 2,272 | 2,800 |
| `clock_stop` | 2,192 | 2,704 |
| `reset_rx` | 2,194 | 2,713 |
| `reset_core` | 183 | 199 |
| `reset_engine` | 167 | 183 |
| `burst` | 3,295 | 4,079 |
| `register_access` | 1,121 | 1,377 |
| `flood_long` | 1,188 | 1,460 |
| `pacing` | 9,253 | 11,493 |
| `drift_plus` | 12,210 | 15,170 |
| `drift_minus` | 12,210 | 15,170 |
| `drift_zero` | 12,210 | 15,170 |
| `flood` | 1,190 | 1,462 |
| `table_reuse` | 1,194 | 1,466 |
| `stop_shift` | 1,340 | 1,644 |
| `reset_rx_sweep` | 858 | 1,234 |
| `reset_core_sweep` | 851 | 1,227 |
| `overload` | 14,799 | 18,399 |
| `clock_stop_sweep` | 8,401 | 9,937 |
| `reset_core_flush_sweep` | 19,057 | 23,499 |
| `full_load`, 100 reports | 104,880 | 130,480 |
| `full_load_mixed`, 100 frames | 51,250 | 63,650 |
| `stop_shift_crossing` | 25,384 | 29,780 |

`full_load` gave a worst latency of 304.1 us (32-element) and the longest
engine run 16,757 cycles against 16,848. `stop_shift_crossing` passed with
seed 1 of the synchronizer model, every report giving 13 or 16 pairs
(32-element) or 15 (64-element).

## Not run

The 52-bin images, other synchronizer seeds, `make rates` at 1,000 reports
and coverage were not run. The simulation models hold 4 to 7 bits at a clock
stop, so the sweep sees no outcome near the edges of the rule's margins.
