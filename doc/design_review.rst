Design review
=============

Each row is a fault found by working a concrete case through the plan, with
the fix that the plan and the specification now carry and the test or run that
covers it. A row stays open until its covering test or run exists in the
repository. Rows R1 to R13 come from the review of the architecture, rows R14
and R15 from a random simulation of the asynchronous FIFO with overlapping
resets, rows S1 to S3 from the review of the ordering protocol and the engine
search, row S4 from the unit benches of the order unit and the transmitter,
rows X1 to X3 from the listing of the clock crossings, rows I1 to I7 from
the review of the ingress close that answers row R4, and rows L1 to L14 from
the review of the specification of loss of alignment and realignment.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - State
   * - R1
     - In the 64-element image six frames sent back to back, one every 51 us,
       find both report buffer halves busy at the third and fifth frame. Twelve
       such frames within 2 ms leave the last result 1,338 us after its last
       word, beyond the 1 ms limit.
     - serious
     - The sender must start frames at least one report interval apart. The
       receiver counts frames that start early and refuses a frame that finds
       no free buffer half with an error result.
     - tb/top pacing and full_load, with the latency of every report
       measured, and tb/top burst, with every refused report answered by its
       own error result in order
     - covered

   * - R2
     - An ingress reset that clears only the write pointer of the elastic FIFO
       lets the core side read 724 stale words, open a phantom report with an
       old tag and feed stale grid words into the next report.
     - serious
     - Every asynchronous FIFO has a paired flush. A reset on either side
       clears both pointers and both synchronizer chains, and neither port
       accepts a transfer until both sides have acknowledged the flush.
     - model/ordering (ingress_reset, core_reset, engine_reset and
       mixed_resets must pass, framer_keeps_alignment and
       separate_engine_flushes must fail), tb/top reset_rx, reset_core and
       reset_engine
     - covered

   * - R3
     - The host reads an ingress register while rx_clk is stopped, or an engine
       register while the engine domain is held in reset. No acknowledge comes
       and the register bus blocks every later access.
     - serious
     - No host register lives in rx_clk. The reset and clock state of each
       domain reaches bus_clk, an access to a domain in reset or without a
       clock is answered at once with an error status, targets abort on reset
       and the bus master has a timeout.
     - tb/top clock_stop, reset_rx, reset_core and reset_engine, each with
       register reads during the event and in the first cycle after it ends
     - covered

   * - R4
     - The sender's clock stops 30 ns into a frame, or the header has a bit
       error. The header is never accepted, so the report gets no sequence
       number and no result.
     - serious
     - A sequence number is given at every frame start, a sync word or the
       first non-idle word outside a frame. A failed or cut header yields an
       error result with an invalid tag. A clock stop, an ingress reset and a
       core reset close the ingress at one cut. The framer finishes its last
       word and writes a STOP word while rx_clk runs, and after a stop the
       held rx_clk registers are copied and framed in core_clk, so a sync word
       still in the gearing history takes its number.
     - model/ordering (every configuration, and open_frame_in_receiver and
       flush_at_once must fail), tb/unit/link clock stop sweeps, tb/top
       clock_stop with the stop inside the header, tb/top header_error
     - covered

   * - R5
     - Under overload, refused reports 11 and 12 both wait when report 10
       leaves and are sent as one result with the tag of report 11, so the user
       of report 12 never learns of its failure.
     - serious
     - Every error result carries its own tag. Errors merge only when the
       queue would overflow, and the report tag is a frame counter, so a first
       tag and a count name every merged report.
     - model/ordering merge_as_written, tb/top burst and flood
     - covered

   * - R6
     - Report 0 needs all 16 picks while reports 1 to 3 stop after two passes.
       Their finished results fill a three-slot result store, and report 0
       then finds no slot and nothing can free one.
     - serious
     - Pair lists are reordered by sequence before the generators, which take
       them strictly in sequence order into a two-result queue. The reorder
       table has an entry for every report that can be in flight.
     - model/ordering nominal, tb/top early_stop with one full report
       followed by reports that stop early
     - covered

   * - R7
     - A toggle at 61.44 MHz sampled in core_clk, with 100 ppm between rx_clk
       and core_clk, is a coin toss for 60 to 120 cycles at every edge crossing
       about every 81 us, so running frames are flagged as cut by a clock stop.
     - serious
     - Bit 2 of a free-running Gray counter in rx_clk, outside the ingress
       reset, is synchronized into core_clk, and a stop is declared after 64
       core_clk cycles without a change.
     - tb/top drift_plus, drift_minus and drift_zero with no false stop,
       tb/top clock_stop with the stop seen within the specified bound
     - covered

   * - R8
     - The largest magnitude of a report is final only at its last payload
       word, 50.1 us after the frame starts, but the delay transform would
       need it for the first element.
     - serious
     - There is no receiver exponent. The delay transform keeps its growth,
       the corner turn stores 24-bit I and Q, and one shift is applied as data
       leaves the corner turn.
     - tests/model/test_fixed.py (weak, saturated and all-zero reports),
       accuracy run in runs/accuracy.md
     - covered
   * - R9
     - The report buffer (14 against 8 EBR), the result store and the frame
       length sat in the locked shell, so its netlist differed between images
       and again after the change to 104 PRBs.
     - serious
     - The shell holds only logic that is the same in every build, with fixed
       2-EBR FIFOs at the link edges and frame sizes as ports.
     - syn/check_shell.py in make test, which shows that no image parameter
       reaches a shell unit, and syn/pnr_summary.py in make pnr, which fails
       unless the shell modules of both synthesized netlists are the same.
       The shell lies in the same locked regions in both images, and make
       pnr writes the worst link paths of every routed seed side by side
       (syn/sta/links.py). In release 2.0 (ba46bee) they differ by at most
       0.305 ns between the 52-bin images on seed 1, with at least 2.2 ns of
       slack.
     - covered

   * - R10
     - A shell strip along bank 6 or bank 3 that crosses multiplier row 58
       takes four of its 52 sites and leaves 48 for engines that need 51.
     - serious
     - Fixed region rectangles take no multiplier site, and the fifth egress
       pair moves to row 71.
     - make pnr, where syn/floorplan_check.py reports each region's use and
       the site of every engine multiplier in both images and fails when a
       shell region holds a multiplier site, and make sta-test, which runs
       the same site check on the device with the packed shell-only design.
       Release 2.0 (ba46bee) has no violation on any seed and all 51 engine
       multipliers placed in both 52-bin images.
     - covered

   * - R11
     - Three 64-element results need 3,897 words, 16 EBR rather than 14, and
       the tile grid is 127 by 96 rather than 126 by 94.
     - minor
     - The resource table is corrected to 124 and 78 EBR with a two-result
       buffer.
     - synthesis utilization of both images against the resource table
       (make synth)
     - covered

   * - R12
     - Seventeen engine passes were counted where sixteen picks need sixteen.
     - minor
     - The engine figures use 16 passes, 360 us and 182 us, 72% and 73% of the
       interval.
     - tb/unit/engine, which bounds the cycles of every report
     - covered
   * - R13
     - The centered kernel of an even-length axis changes sign across the wrap,
       so a table indexed modulo the axis length cancels with the wrong sign
       near the edges of the beam axes.
     - minor
     - Kernel tables are indexed by the signed index difference.
     - tests/model/test_fixed.py (edge beams against the reference, modulo
       kernel differs only across the wrap), tb/unit/engine
     - covered
   * - R14
     - A side of an asynchronous FIFO is reset again while the acknowledge of
       its last flush is still seen high, for example a second core reset
       within a few cycles of the first one at the grid FIFO. The reset sets
       the request, the stale acknowledge clears it at the next edge, and the
       engine side never sees it. Only the core side clears its pointers, so
       the engine side reads old grid words as new ones. Together with the
       fault of row R15, the random bench of the FIFO failed 42 and 47 of 300
       trials on this design.
     - serious
     - Each side runs a closed four-phase handshake. A reset sets a busy
       level and clears the request, and the request rises only once the
       other side's acknowledge is seen low. The side flushes until the
       acknowledge has risen and fallen again. The other side flushes while it
       sees busy or its own acknowledge is high, so it also flushes while the
       reset is held or the reset side's clock is stopped.
     - tb/unit/afifo (resets in every handshake phase, both sides, clock
       stops). make formal (tests/formal/afifo): bmc to 40 steps, the proofs
       of ports, order, unread, occupancy and separate, and the covers pass,
       with overlapping resets on both sides and free clocks. bmc fails on
       the FIFO before this fix and on a copy without the busy term.
     - covered
   * - R15
     - A side reset cleared that side's Gray pointer on its first clock edge.
       With a write clock faster than the read clock, or a request that
       resolves one edge late in the read side's synchronizer, the reader saw
       the cleared pointer before the request and read old words from the
       slots behind its own pointer. With the handshake of row R14 alone, the
       random bench still failed 29 of 300 trials.
     - serious
     - A side clears its pointer only while the other side is known to be
       flushing, that is after its own request was acknowledged or while it
       sees the other side busy. The other side holds its pointer
       synchronizer at zero during that time and leaves its flush only after
       the reset side's busy has fallen.
     - tb/unit/afifo
     - covered
   * - S1
     - With the reorder table indexed by sequence number, an accepted report
       waits for its engine while error results take the next sequence
       numbers, and the next accepted report lands on the same table entry.
     - serious
     - The table is indexed by a pair-list slot that only accepted reports
       take and that is held until generation starts.
     - model/ordering table_by_sequence (must fail) and nominal (must pass)
     - covered
   * - S2
     - Two strong paths lie next to each other. After the second is picked and
       cancelled, the residual left at the first is the largest cell, so the
       engine picks the same position again and the result holds a duplicate
       pair.
     - serious
     - Positions already picked in the report are left out of the search and
       are still cancelled.
     - tests/model/test_fixed.py test_close_paths_no_duplicates, tb/unit/engine
     - covered
   * - S3
     - Junk runs between paced frames fill the sequence queue one entry each.
       The next frame fails its CRC, finds the queue full, and is merged into
       an untagged entry, so its tag is lost.
     - serious
     - Untagged errors merge into a newest untagged entry at once, tagged
       errors merge only into a full queue and only with a run of the same
       status, and the 64-entry queue is sized so that a paced sender never
       fills it.
     - model/ordering merge_as_written (must fail) and every other
       configuration (must pass), tb/top flood
     - covered

   * - S4
     - A core reset cleared results that had left the order unit but not the
       link, so their reports got no result at all.
     - serious
     - A sequence queue entry leaves only when the transmitter reports its
       result frame sent, and every unsent result is sent again after a core
       reset. The transmitter counts a frame as sent once its CRC word is
       committed to the pins.
     - tb/unit/order (core reset with three unsent results), tb/unit/link
       (core reset swept across the CRC word), tb/top reset_core
     - covered

   * - X1
     - The host writes ``stop_shift`` from 16 to 15 while reports are in the
       engines. Its six bits pass six separate two-flop synchronizers, so for
       one engine_clk cycle the engines can see any mix of 010000 and 001111,
       for example 31 or 0. A report whose first pick completes in that cycle
       stops on a threshold that the host never wrote, and its result differs
       from the model's.
     - minor
     - The value moves as one word under a request and acknowledge
       handshake (``adp_sync_value``). The source holds the word from the
       request until the acknowledge returns, so the destination captures a
       stable value, either the old or the new one. Each engine takes the
       value once at a report's start, so a write during a report cannot
       change its stop rule between passes.
     - tb/top stop_shift_crossing, with each synchronizer bit resolving a
       cycle late at random, sweeps the write across every pass decision of a
       report. It fails on the six separate synchronizers and on an engine
       that reads the live value, and passes in both images.
     - covered

   * - X2
     - A soft reset request reaches the ingress sequence in the core_clk cycle
       in which ``aligned_seen`` rises. ``rx_aligned``, the AND of
       ``aligned_seen`` and ``!ingress_hold``, is formed in a LUT ahead of the
       STATUS synchronizer and can pulse high for a fraction of a nanosecond.
       A bus_clk edge in that pulse sets link aligned and then alignment lost
       in IRQ_STATUS for a link that was never aligned. ``rx_in_reset`` (a
       decode of the three ingress state registers) and ``rx_alive`` (a
       compare of the quiet counter) reach the same synchronizer through LUTs.
     - minor
     - ``rx_in_reset``, ``rx_alive`` and ``rx_aligned`` leave core_clk
       registers in the link receiver, so that each synchronizer bit starts at
       a flip-flop and each decode stays in the ingress region with its
       register.
     - ``syn/check_crossings.py`` fails a synchronizer, Gray pointer or edge
       clock control row when a path into its first flop does not come from
       one fabric flip-flop through routing only, and names the cells on the
       path. ``make syn-test`` routes the crossing check case with
       ``marker_sync`` taking the AND of two a_clk registers, and planted-fault
       row 16 puts such an AND ahead of ``count_sync`` in the shell-only
       design. The check fails both on this rule alone. Both 52-bin images of
       release 2.0 (ba46bee) pass it on all four seeds. No test shows the
       pulse itself.
     - covered

   * - X3
     - The host writes ``core_soft_reset`` while reports flow. The bus_clk bit
       set the core reset synchronizer at once, so core_rst rose at a point
       of the core_clk cycle that only routing fixed, and the ingress
       sequence, which only board_core_rst clears, reads core_rst through
       several LUTs. An edge between two arrivals left ``ingress`` in CLOSE
       with ``closing`` low, which never ends while the sender runs, or left
       the edge clock stopped in WAIT_CLOCK. ``engine_soft_reset`` entered
       engine_clk the same way.
     - serious
     - Both soft reset bits pass an ``adp_sync`` into their domain's clock
       and enter the flops of the reset synchronizer as a level, so the
       domain reset rises on an edge of its own clock and every path from it
       is timed. The crossing check follows a reset that another clock
       asserts through the flops that carry it and fails every register that
       reads it and is not cleared by the same source.
     - ``make syn-test`` (test_reset_read_as_data_fails) and ``make
       sta-test`` (the shell-only design). With the crossing table of that
       commit, the check fails the routed 32-element image of commit bb8decc
       with 21 undeclared crossings, 12 of them from the two soft reset bits
       (run record *Soft resets read as data*). No test shows the split
       registers, because simulation has no delays.
     - covered

   * - I1
     - Lane 1 leads lane 0 by one bit and lane 2 lags it by one. The clock
       stops 20 bits into a frame, so the sync word is the first word not
       complete (incomplete on lane 2 only). Its lane 1 bits read from the
       newest 16 bits of the history are 0x0000, not 0x8000, and the frame
       start becomes a junk run. The same reading makes a junk run from an
       idle word cut 4 to 7 bits into a frame, 12 of 64 stop positions in
       that word phase.
     - serious
     - The cut word is read from its own first bit on each lane, U bits back
       from the newest when it is the word after the one in check, and U - 16
       bits back when it is the one after that.
     - tb/unit/link clock stop sweeps with lanes lagging by 1, 0, 2 and 1
       bits and every restart phase, which fail when the cut word is read
       from the newest bits
     - covered

   * - I2
     - The word register holds a SYNC when the stop is declared. The clock
       returns during the check after the copy, its first edge writes the SYNC
       into the elastic FIFO and clears the word register, and the word reaches
       the read side while the close checks the copy. Words read in that state
       were dropped, the copy is discarded for the motion, and the next copy
       has no SYNC, so the frame start gets no number.
     - serious
     - The receive stream takes FIFO words in CLOSE, DRAIN and COPY. They can
       arrive in COPY only when the copy is then discarded. Words are dropped
       only after a copy has been accepted.
     - tb/unit/link clock stop sweeps, with the clock returning at every
       core_clk cycle from 0 to 48 after the stop declaration and the sync
       word whole
     - covered

   * - I3
     - An idle word with bit errors is received as one junk word, and the sync
       word after it is cut by a clock stop 15 to 21 bit times into the frame.
       The cut word falls in a junk run and was dropped, so the frame gets no
       number although its sync word left the sender whole.
     - minor
     - The sync prefix rule also applies in a junk run. A junk word with a
       sync prefix then takes one status-3 number instead of none. After a
       failed header the cut word is still dropped, and the specification
       gives the 11-bit-time rule for that case.
     - tb/unit/link clock stop sweeps with a junk word ahead of the frame
     - covered

   * - I4
     - The copy check compared the watch count for four cycles. An rx_clk edge
       at the copy edge plus hold, with a Gray path just under one period,
       reaches the comparison only in the cycle in which the check decides,
       and the decision on the registered comparison misses it.
     - minor
     - The check decides on the live comparison and runs for six cycles after
       the copy. The bound on the watch count path includes clock to output,
       setup and hold, and it is a row of the crossing table.
     - crossing check on the routed images (row watch count), which passes on
       all four seeds of both 52-bin images in release 2.0 (ba46bee).
       The simulation assertion in adp_link_rx on every accepted copy fails
       when the check ignores the watch count.
     - covered

   * - I5
     - The core reset starts after the SYNC of a frame has reached the order
       unit while its header is still in the elastic FIFO. The frame was
       closed at once with status 6 and an invalid tag, and the header that
       the close delivers a few cycles later was ignored.
     - minor
     - A frame without its header stays open through a core reset, gives up
       its buffer half and slot, and closes with status 6 at its header, a cut
       or the STOP word, with the tag of a good header.
     - tb/unit/order scenario receive words in a core reset, which fails
       when the frame closes at the reset
     - covered

   * - I6
     - The core reset ends and the order unit still sees it for one more
       cycle. A SYNC in that cycle found acceptance blocked and its frame
       closed later with status 5, refused, which no rule of the
       specification gives.
     - minor
     - A frame opened while the order unit sees the core reset is marked lost
       and closes with status 6, whenever it closes.
     - tb/unit/order scenario receive words in a core reset, with a sync word
       in the reset's last cycle
     - covered

   * - I7
     - With lane skew as in I1, one bit of the sync word has passed on lane 1
       while the idle word before it lacks its last bit on lane 2. The idle
       word is the cut word and no number is given, against the statement that
       a sync word takes one once its first bit has passed the gearing.
     - minor
     - The specification states the rule per lane and gives the sender-side
       bound for the skew that alignment accepts, 11 bit times.
     - tb/unit/link clock stop sweeps with lane lag
     - covered

   * - L1
     - Lane 1 is locked one bit after lane 0 and lane 3 one bit before. Lane 0
       then slips one bit late. After the realignment lane 3 is two bits
       from lane 0, the search rejects the spread on every try, and the
       link never aligns again.
     - serious
     - The specification keeps the one-bit spread, because the cut rules of the
       ingress close rest on it, and states that such a slip cannot be
       aligned again. rx_aligned stays low and link_causes bit 2 flags
       the rejected spread. A search with a wider spread is not built.
     - tb/top realign_slip, passing at NH 4 and NH 8 (runs/realign-scenarios.md)
     - covered

   * - L2
     - Headers with tags 7 and 9 arrive and frame 8 is lost whole. Counting
       every SYNC word between the two headers, frame 9's own included,
       adds 0 lost reports. A resent tag gives 65,535.
     - serious
     - The count leaves out the sync word of the later header's own frame, and
       a difference of 2**15 or more adds nothing.
     - tb/unit/health (lost report steps, the boundary at 2**15)
     - covered

   * - L3
     - The recovery steps sum to 1.79 us against the stated 1.7 us, without the
       state lag of two words and the crossing of the declaration.
     - minor
     - The steps are listed in a table, 1.86 us in all, and the bounds are 1.9
       us, 85.2 us and 168.6 us.
     - tb/top realign_slip, 0.759 to 0.832 us at NH 4 and NH 8 (runs/realign-scenarios.md)
     - covered

   * - L4
     - An unshifted burst reaches the junk limit two words before a sync word,
       which is taken before the cut and has no row in the fault table.
     - minor
     - A row gives such a frame status 3, with its tag only when its header
       passed before the cut.
     - tb/top realign_noise, passing at NH 4 and NH 8 (runs/realign-scenarios.md)
     - covered

   * - L5
     - The watch description never clears the junk count outside a frame, so
       two bursts 100 idle words apart add up, and single bit errors on
       an idle link declare about every 12 days.
     - minor
     - An idle or sync word clears the junk count, in both documents.
     - tb/unit/link junk run checks
     - covered

   * - L6
     - A refused frame or one of the other image's size keeps status 5 or 4 at
       a fault, and a slip inside the CRC word's zero bits leaves the
       CRC matching, against the table's status 2.
     - minor
     - The table gives the results by outcome: the normal result when the CRC
       still matches, status 2 otherwise, and status 4 or 5 when decided
       at the header.
     - tb/top realign_slip, passing at NH 4 and NH 8 (runs/realign-scenarios.md)
     - covered

   * - L7
     - A burst that leaves half its words clean gives about 25 junk runs, and a
       burst of 6,000 words covers three frame starts, against at most
       two reports and one junk run per fault.
     - minor
     - The bound is stated for faults that shift the stream and for bursts
       shorter than one report interval.
     - tb/top realign_noise, passing at NH 4 and NH 8 (runs/realign-scenarios.md)
     - covered

   * - L8
     - A shift one to three words before a sync word hides the frame, whose
       payload has no idle word, so the link aligns about 56 us after
       the fault, against 1.7 us in the gap.
     - minor
     - The bound counts from the first idle word after the frame that the fault
       touched or hid.
     - tb/top realign_slip, passing at NH 4 and NH 8 (runs/realign-scenarios.md)
     - covered

   * - L9
     - The host clears the link health words and a realignment follows within
       one snapshot interval, so the realignment count shows 1 in both
       snapshots and no interrupt is raised.
     - minor
     - The interrupt compares a realignment count in link_causes bits 31:24
       that only the board reset clears, across core resets too.
     - tb/unit/bus (realignment interrupt checks)
     - covered

   * - L10
     - The snapshot crossing row counts 385 paths, the twelve-counter snapshot,
       and twenty words add about 240.
     - minor
     - The crossing table and the interface figures are to be updated from the
       first routed run with the link health words.
     - make pnr at d2f2f96: 640 snapshot paths, worst 5.46 ns against 16.3
       (runs/pnr-14-link-health.md)
     - covered

   * - L11
     - The false declaration figures mix a rate per frame with a rate per
       second, and the longest run outside a frame is 1,667 words, not
       1,666.
     - minor
     - The paragraph gives 1.3 x 10**-10 a frame and 1.5 x 10**-6 a second, and
       1,667 words.
     - none, a derivation
     - covered

   * - L12
     - A pause that leaves its bits in the gearing model shifts nothing, and a
       pause of 0.46 to 0.52 us can be declared a stop or not.
     - minor
     - The specification states that such a pause needs no realignment and
       gives the band, never a stop below 0.44 us and always from 0.54
       us.
     - tb/top realign_pause_sweep, passing at NH 8 (runs/realign-scenarios.md)
     - covered

   * - L13
     - A declaration and a stop cannot reach the ingress sequence in one cycle,
       and a declaration seen while another close runs was not assigned
       to any count.
     - minor
     - The specification says so, and such a declaration is counted nowhere.
     - tb/unit/link (reset request sweep across the declaration)
     - covered

   * - L14
     - A lane that slips after its own search has ended aligns at the old
       offset and is declared again, so one fault can count two
       realignments.
     - minor
     - The specification states the second declaration and its four idle words.
     - tb/top realign_pause_sweep, passing at NH 8 (runs/realign-scenarios.md)
     - covered
