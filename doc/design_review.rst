Design review
=============

Each row is a fault found by working a concrete case through the plan, with
the fix that the plan and the specification now carry and the test or run that
covers it. A row stays open until its covering test or run exists in the
repository. Rows R1 to R13 come from the review of the architecture, rows S1
to S3 from the review of the ordering protocol and the engine search, and row
S4 from the unit benches of the order unit and the transmitter.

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
     - tb/top pacing, with the latency of every report measured, and tb/top
       burst, with every refused report answered by its own error result in
       order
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
       error result with an invalid tag.
     - model/ordering (every configuration, and open_frame_in_receiver must
       fail), tb/top clock_stop with the stop inside the header, tb/top
       header_error. The header error is covered. A clock stop just after the
       sync word still leaves that word in the ingress gearing, so the frame
       gets no sequence number, and the bench accepts that outcome.
     - open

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
       The shell lies in the same locked regions in both images, but the
       placer places it inside them for each image, so its link timing is not
       yet compared between the routed images.
     - open

   * - R10
     - A shell strip along bank 6 or bank 3 that crosses multiplier row 58
       takes four of its 52 sites and leaves 48 for engines that need 51.
     - serious
     - Fixed region rectangles take no multiplier site, and the fifth egress
       pair moves to row 71.
     - make pnr, where syn/floorplan_check.py reports each region's use and
       the site of every engine multiplier in both images and fails when a
       shell region holds a multiplier site
     - open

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
