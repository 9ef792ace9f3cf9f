# Realignment scenarios on the loss-of-alignment RTL

The top-level realignment scenarios were run at 52 bins on the RTL with the
loss-of-alignment watch. The bench with every scenario had not finished
compiling at -O2 after an hour, and the realignment bench alone had not after
23 minutes at -O2 and 22 minutes at -O1, so those builds were stopped and the
realignment scenarios are now built on their own at -O0 (`tb/top/README.rst`,
Builds).

## Short scenarios and realign_slip, 6befc20

| Scenario | NH 4 | NH 8 | Wall time at NH 8 |
|---|---|---|---|
| realign_slip | 12,456 passed, 0 failed | 15,112 passed, 0 failed | 342 s |
| realign_flood | 2,820 passed, 0 failed | 3,348 passed, 0 failed | 72 s |
| realign_noise | 8,752 passed, 0 failed | 10,624 passed, 0 failed | 246 s |
| realign_at_stop | 17,597 passed, 0 failed | 21,453 passed, 0 failed | 205 s |

`realign_noise` and `realign_at_stop` ran on the bench and RTL of 4a13d43
(sources b386ac136dfa), before the two fixes below, which touch neither
scenario. Every slip of one lane or of every lane was aligned again 0.759 to
0.832 us after the reference at both sizes, against the 1.9 us of the
specification:

    tb: every lane one bit early in the gap: aligned 0.808 us after the reference
    tb: lane 2 one bit early in the gap: 1 results, 1 junk runs, declared 1 at word -1722 naming lanes 0100

## Faults found and fixed

| Run | Result | Cause | Fix |
|---|---|---|---|
| realign_slip at b386ac136dfa, both sizes | every case passed up to the slip that leaves lane 3 two bits before lane 0, then the bench timed out at 20 ms | the bench placed the slip back 40 words after the frame, a position that had passed during its register accesses, and a fault fires only at its exact position | c76936a places it 40 words after the bits already sent |
| realign_slip at c76936a, both sizes | 1 failure: `link_causes 10000004 after LINK_CLEAR, before 10000015` | the receiver held its rejected spread flag until the next ingress reset, and the health unit set the sticky bit again every cycle | 6befc20 holds the flag only until a search accepts the lanes |
| realign_flood at NH 4 and 48 bins in the CI dry run of 0ff37dc | the report after the flood ended with status 5 | the bench sent it without pacing, and a frame that starts early may be refused | c2a1f42 waits one report interval after the last flood frame |
| realign_reset_engine at 4a13d43, NH 8 | three reports ended with status 6 where normal results were expected, and lost read 10 against 7 | the bench expected only the case's own report in its engine, but the 64-element report sent after the previous case (up to 596 us of latency) was still there at the next engine reset | 7450f1c waits for the previous case's results before each case |
| realign_reset_core at 4a13d43, NH 8 | no error count event for core resets 0.05 us before a slip | the error compare was reset by the core reset, so a junk run counted just after it raised nothing, as the register document then allowed | 7450f1c compares the error counters across core resets, as they are cleared by the board reset only |
| realign_reset_core at 4a13d43, NH 8 | `result frame cut after 1 words with none expected` at 0.25 us after a slip | the junk run's error result was on the link at the core reset and was cut after its first word, which the precoder model could not place | 7450f1c lets the junk run's expectation be cut, and the model checks the frame sent again |
| realign_reset_core at 7450f1c, both sizes | no error count event at 0.10 us after a slip, and at NH 4 no realignment event at 0.25 us | the snapshot that held the change had its handshake cut by the core reset, which drops the acknowledge, and the next snapshot compared against it | 52a1be6 holds each event until its handshake ends, so it may be raised twice but is never lost |
| bus unit bench at 52a1be6 | the snapshot words were rewritten on 170 core_clk edges of core resets | the reset held the acknowledge low while the request stayed high, so a capture was taken on every edge while bus_clk could still copy a word | 3013cc2 takes no capture while the core domain is in reset |

## Reset meetings after the fixes

| Scenario | NH 4 | NH 8 | Commit, sources |
|---|---|---|---|
| realign_reset_engine | 4,134 passed, 0 failed | 4,950 passed, 0 failed | 7450f1c, 7bfe5b53575b |
| realign_reset_core | 24,561 passed, 0 failed | 29,937 passed, 0 failed | 3013cc2 |

The junk run of the core reset 0.25 us after the slip is now cut ahead of its
header and sent again whole:

    tb: junk run of the core reset 0.25 us from a slip cut after 1 words on the pins, ahead of its header

## Long scenarios, 4a13d43 (sources b386ac136dfa), NH 8

| Scenario | Checks | Wall time |
|---|---|---|
| realign_full_load | 30,382 passed, 0 failed | 285 s |
| realign_reset_rx | 29,895 passed, 0 failed | 243 s |
| realign_reset_core | 29,934 passed, 3 failed | 840 s |
| realign_reset_engine | 857 passed, 4 failed | 319 s |
| realign_pause_sweep | 100,368 passed, 0 failed | 1,271 s |

    ERROR 4158618936 core reset -0.05 us from a slip, interrupt events: read 0010 gave status a0 value 0000000c, expected a0 0000000d
    ERROR 5452131436 result frame cut after 1 words with none expected
    ERROR 574930380 multipath tag 5a00: result tag 5a00 sequence 0 status 6 tag valid 1 count 1, expected status 0 (allowed 00000001) tag 5a00 tag valid 1
    ERROR 5143898088 counter lost is 10, expected 7

Both failures are explained and fixed in the table above. The release runs
of 2.1 run every realignment scenario at both sizes and both widths.
