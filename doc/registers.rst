Registers and host port
=======================

The radio's control processor reaches the extractor through a quad-SPI slave
that is sampled in bus_clk (61.44 MHz). Each transaction carries one register
access. The registers live in bus_clk, except the counters, which are kept in
core_clk and read as snapshots under a request and acknowledge handshake. Every
access is answered with a status byte, and an access that cannot complete is
answered with an error status and the fixed value 0xDEADDEAD, so the bus never
waits on a domain that is in reset or has no clock.

Quad-SPI protocol
-----------------

The port uses SPI mode 0 with all four data lines in every phase. SCK idles
low, the host changes ``qspi_io`` after a falling edge, and both sides sample
on the rising edge. Values go most significant nibble first, with ``io[3]`` as
the most significant bit of a nibble. Cycles are counted from the first rising
edge after ``qspi_cs_n`` falls.

==========  ===========  ===========  ==============================
Cycles      Read         Write        Driven by
==========  ===========  ===========  ==============================
0 to 1      0x0B         0x02         host (command)
2 to 5      address      address      host (byte address 15:0)
6 to 9      dummy        data 31:16   none for a read, host for a write
10 to 11    status byte  data 15:8    slave for a read, host for a write
12 to 13    data 31:24   data 7:0     slave for a read, host for a write
14 to 17    data 23:8    dummy        slave for a read, none for a write
18 to 19    data 7:0     status byte  slave
==========  ===========  ===========  ==============================

Both transactions take 20 cycles. The slave drives ``qspi_io`` from the
falling edge before its first nibble to the falling edge after its last one,
and the host must release the lines by the falling edge of cycle 5 (read) or
13 (write). A read is issued on the rising edge of cycle 5, and a write is
performed on the rising edge of cycle 13. Any other command makes the slave
ignore the transaction and leave the lines undriven. ``qspi_cs_n`` must stay
high for at least 100 ns between transactions. A transaction counts only if
the slave saw ``qspi_cs_n`` high before it, so a transaction that is running
when the bus reset ends is ignored.

The status byte is 0xA0 plus the code below. The fixed upper nibble lets the
host tell a driven status from floating lines.

====  ============  ===========================================================
Code  Name          Meaning
====  ============  ===========================================================
0     OK            access done
1     DOMAIN        the core domain is in reset or the PLL is unlocked
2     TIMEOUT       the counter snapshot did not arrive within 24 bus_clk cycles
3     ADDRESS       no register at this address
4     READ_ONLY     write to a read-only register, ignored
====  ============  ===========================================================

Every read with a nonzero code returns 0xDEADDEAD. A write with a nonzero code
changes nothing.

SCK limit
---------

Every pin passes a two-flop synchronizer in bus_clk, with period T = 16.28 ns.
An SCK edge is detected when the second stage differs from a third register,
and the data nibble is taken from the same stage as SCK. The nibble is thus
the one present at the pins when the first stage caught SCK high, which is
within T of the rising edge. The host holds its data until the next falling
edge, so each SCK level must last longer than T plus the skew between SCK and
the data lines.

The output path sets the limit. After an SCK falling edge the first stage
samples it within T, the second stage follows T later, and the detected edge
loads the output register one more T later. The slave's nibble is therefore
valid at most 3T plus the output delay after the falling edge, and it must
reach the host before the next rising edge.

=======================================  ===========  ========
Term                                     Value        Source
=======================================  ===========  ========
synchronizer and output register, 3T     48.8 ns      design
output register to pad, LVCMOS33         7 ns         assumed
board trace                              1 ns         assumed
host setup time                          5 ns         assumed
required SCK low time                    61.8 ns
SCK low time at 4T                       65.1 ns
=======================================  ===========  ========

SCK high and low times must each be at least 4T (65.1 ns), so the highest SCK
rate is bus_clk / 8 = 7.68 MHz at 50% duty cycle. The first rising edge must
also come at least 4T after ``qspi_cs_n`` falls, because an edge that the
synchronizer sees before the fall of ``qspi_cs_n`` is lost. The slave changes
its output at least 2T after a falling edge, well after the host's hold time.

The four dummy cycles give the register bus time to answer a counter read.
The read is issued when the rising edge of cycle 5 is detected, and the status
byte is loaded when the falling edge before cycle 10 is detected. Both pass the
same synchronizer, so the gap is 4.5 SCK periods, 36 bus_clk cycles at the
highest rate. The timeout of 24 cycles plus one cycle for the answer fits in
that gap. If the host runs SCK faster than the limit and the answer is not
ready when the status byte starts, the slave sends TIMEOUT and 0xDEADDEAD.

Register map
------------

Registers are 32 bits wide at byte addresses that are multiples of 4. Bits not
listed read as 0 and are ignored on write.

=========  ==========  =====  ===================  ======  ==========  ======================================
Address    Register    Bits   Field                Access  Reset       Effect
=========  ==========  =====  ===================  ======  ==========  ======================================
0x0000     ID          31:0   identification       RO      0x41445058  "ADPX" in ASCII
0x0004     CONFIG      7:0    NH                   RO      4 or 8      image parameter
\          \           15:8   BINS                 RO      48 or 52    image parameter
\          \           17:16  size code            RO      0 to 3      ``{BINS == 52, NH == 8}``
\          \           31:24  version              RO      2
0x0008     CONTROL     0      rx_soft_reset        RW      0           holds the ingress domain in reset
\          \           1      core_soft_reset      RW      0           holds the core domain in reset
\          \           2      engine_soft_reset    RW      0           holds the engine domain in reset
\          \           13:8   stop_shift           RW      16          engine stop rule
0x000C     STATUS      0      rx_in_reset          RO      \-          ingress domain in reset
\          \           1      core_in_reset        RO      \-          core domain in reset
\          \           2      engine_in_reset      RO      \-          engine domain in reset
\          \           3      rx_alive             RO      \-          sender's clock running
\          \           4      rx_aligned           RO      \-          every ingress lane aligned
\          \           5      pll_lock             RO      \-          PLL locked
0x0010     IRQ_STATUS  0      error count          RW1C    0           an error counter changed
\          \           1      clock stop           RW1C    0           ``rx_alive`` fell
\          \           2      link aligned         RW1C    0           ``rx_aligned`` rose
\          \           3      alignment lost       RW1C    0           ``rx_aligned`` fell
\          \           4      realignment          RW1C    0           ``realignments`` changed
0x0014     IRQ_ENABLE  4:0    enable               RW      0           one bit per IRQ_STATUS bit
0x0018     LINK_CLEAR  0      clear                WO      0           writing 1 clears the link health
\          \           \      \                    \       \           words, reads as 0
0x0040     counters    31:0   see below            RO      \-          core domain, read as a snapshot
=========  ==========  =====  ===================  ======  ==========  ======================================

The soft reset bits are levels, so a domain stays in reset until the host
writes the bit back to 0. STATUS bits are synchronized into bus_clk and lag
the domains by two or three bus_clk cycles. ``irq_n`` is low while any bit is
set in both IRQ_STATUS and IRQ_ENABLE, one bus_clk cycle after the bit is set.
Every register is reset by the bus reset, which the board reset and the PLL
lock drive.

Counters
--------

The counters sit at 0x0040 plus four times their index, indices 0 to 11
below and the link health words 12 to 19 in section Link health. Addresses
0x0090 to 0x00FC and every other address outside the tables answer ADDRESS.
Every counter of the table below is 32 bits wide, wraps at 2**32 and is
cleared by the board reset only.

=====  =======  ==============  ===============  ===================================================
Index  Address  Counter         Raises           Counts
                                ``error count``
=====  =======  ==============  ===============  ===================================================
0      0x0040   frames          no               frame starts, one per sequence number given
1      0x0044   results_normal  no               normal results that left the link whole
2      0x0048   header_errors   yes              frames closed with status 1
3      0x004C   crc_errors      yes              frames closed with status 2
4      0x0050   truncated       yes              frames closed with status 3
5      0x0054   size_errors     yes              frames closed with status 4
6      0x0058   refused         yes              frames closed with status 5
7      0x005C   lost            yes              frames closed with status 6, and reports whose
                                                 result left the link whole with status 6
8      0x0060   junk_runs       yes              junk runs, all closed with status 7
9      0x0064   early_starts    yes              sync words that reached the sequence block less
                                                 than one report interval less 200 ppm, counted in
                                                 core_clk, after the previous one (fewer than
                                                 10,238 core_clk cycles in the 32-element image
                                                 and 20,476 in the 64-element image)
10     0x0068   merged          yes              errors merged into the newest queue entry
11     0x006C   results_sent    no               result frames that left the link whole
=====  =======  ==============  ===============  ===================================================

A result has left the link whole when the CRC word of its frame has been
committed to the egress pins, which ``frame_sent`` marks. An error is counted
when its frame is closed, and its status never changes afterwards. A report
whose CRC matched is counted when its result has left the link whole, as a
normal result or as lost, because a core reset or an engine reset can still
turn it into status 6 until then. A result that a core reset cuts on the link
is counted once, when it is sent again, and results_sent counts each frame
that leaves whole, the one sent again included. Once no sequence number waits
for its result, frames equals results_normal plus the seven counters from
header_errors to junk_runs.

Link health
-----------

The link health words describe the ingress link since the last clear. They are
read like the counters, from the same snapshots, and are kept in core_clk by
the link health unit, which watches the receive stream and the ingress. The
board reset and a write of 1 to bit 0 of LINK_CLEAR clear every count and
every sticky bit below, and the lanes of the last realignment in
``link_causes`` bits 7:4. The locked offsets are not cleared, because they
describe the current alignment.

=====  =======  ===================  =========================================================
Index  Address  Word                 Contents
=====  =======  ===================  =========================================================
12     0x0070   realignments         realignments, each a close that a loss-of-alignment
                                     declaration alone started (specification, section Loss
                                     of alignment), 32 bits, wraps
13     0x0074   lost_reports         reports missing from the tag sequence: at each header
                                     word that passes its check, the tags missing since the
                                     previous such header, less the frames that started
                                     between the two without a good header, when that is
                                     positive; 32 bits, wraps
14     0x0078   link_header_errors   HDR_BAD words of the receive stream, 32 bits, wraps
15     0x007C   link_crc_errors      EOF words with a failed CRC, 32 bits, wraps
16     0x0080   link_junk_runs       JUNK words, 32 bits, wraps
17     0x0084   lane_realignments    one byte per lane, lane L in bits 8L+7 to 8L: the
                                     realignments whose declaration named lane L, saturating
                                     at 255
18     0x0088   lane_status          one byte per lane, lane L in bits 8L+7 to 8L: 3:0 the
                                     locked bit offset, 5:4 the position in the lane spread
                                     (0 with lane 0, 1 one bit after lane 0, 3 one bit
                                     before), 6 sticky: a realignment named the lane, 7 the
                                     link was aligned at the snapshot
19     0x008C   link_causes          0 sticky: a realignment by the slipped idle rule, 1
                                     sticky: a realignment by the junk run rule, 2 sticky:
                                     the search rejected the lane spread, 7:4 the lanes
                                     named by the last realignment, 15:8 the declarations
                                     that a reset request or a core reset in the same cycle
                                     took over, saturating at 255, 31:24 realignments since
                                     the board reset, which LINK_CLEAR does not clear,
                                     wrapping at 256
=====  =======  ===================  =========================================================

The locked offset is the lane's bit offset in the receiver's four-cycle lane
history, ``{cycle, position}``, as the alignment search found it. In that cycle
the idle lane word ended ``position`` bits before the newest bit of the
history, so a later lane has a lower position or a later cycle. The lane's bit
time is ``4 x cycle - position``, modulo 16, and its spread is its bit time
less that of lane 0, modulo 4. A lane one bit after lane 0 has a bit time one
higher, so its offset has lane 0's cycle and a position one lower, or the next
cycle and position 3 when lane 0 is at position 0, and its spread reads 1. A
lane one bit before lane 0 has lane 0's cycle and a position one higher, or the
previous cycle and position 0 when lane 0 is at position 3, and its spread
reads 3. With lane 0 at 0x8 (cycle 2, position 0), for example, a lane one bit
late reads 0xF (cycle 3, position 3) and a lane one bit early 0x9. Only the
differences between lanes carry meaning, because the cycle count restarts at
every ingress reset at no fixed point of the sender's words.

The offset and the spread are taken while ``rx_aligned`` is high and hold their
last values while it is low, so after a realignment they show the new alignment
once the link is aligned again. The lanes that a declaration names are given in
the specification, section Loss of alignment. The receiver reports a rejected
spread from the search that rejects it until a search accepts the lanes, so bit
2 of ``link_causes`` is set again at once by a clear while the link stays
unaligned for that reason.

The lost reports rest on the sender's tags, which count its frames. A frame
that started without a good header is a SYNC word of the receive stream that no
HDR_OK word follows, and it stands for one sent frame. A frame
whose sync word a fault damaged is therefore counted both as a junk run and as
a lost report. The tags are 16 bits, so a difference of 2**15 or more, as a
resent tag or a sender that restarts its count gives, adds nothing and only
moves the reference. Exactly, the difference is ``(tag - reference)`` modulo
2**16, the tags missing are one less, and they count only when the difference
is from 1 to 2**15 - 1, so a tag equal to the reference adds nothing. The first good header after the board reset sets the
reference and adds nothing.

A clear reaches core_clk through ``adp_sync`` and takes effect within 4
core_clk cycles of the bus_clk edge that performs the write, about 50 ns. The
unit counts a word of the receive stream one core_clk cycle after the word and
the lost reports of a header three cycles after it, and an event that reaches
the counts in the core_clk cycle of the clear counts into the new period. The next
transaction starts at least 100 ns later, and a counter read is answered from a
snapshot requested after it was issued, so every read after the write sees
the clear. All twenty words of a snapshot come from one core_clk edge, but two
reads take two snapshots, so the words of two reads can differ by the events
between them. The link health unit is reset by the board reset only, so a core
reset keeps its counts.

``realignment`` in IRQ_STATUS is set when a snapshot shows bits 31:24 of
``link_causes`` changed from the previous snapshot since the board reset. That
count is cleared by the board reset only, so neither a clear nor a core reset
can hide a realignment. The reference tag and the frames started since it,
which ``lost_reports`` uses, are not cleared either.

Counter snapshots
-----------------

The register bus requests snapshots back to back while the core domain is out
of reset and the PLL is locked. Each request is a four-phase handshake. The
core side registers all twenty words beside the snapshot on every core_clk
edge and captures those registers on one edge, so a snapshot holds the counts
of the edge before. On the same edge it registers the compares of the events
below, and one edge later it sets the events and raises its acknowledge.
bus_clk copies the word it needs in the cycle where the synchronized
acknowledge is first seen. A full handshake takes about eight
bus_clk cycles. A counter read is answered from the first snapshot requested
after the read was issued, so the value is never older than the read, and the
answer comes within about two handshakes.

On every capture the core side compares each error counter with its value in
the previous snapshot. A change to a nonzero value sets ``error count`` in
IRQ_STATUS when the snapshot arrives. A counter that returns to zero was reset
and raises nothing, and the first snapshot after a board reset raises nothing.
The counters are cleared by the board reset only, so the compare holds across
a core reset, and a change made while the core domain was in reset raises
``error count`` with the first snapshot after it. The core side holds each
event it found until the handshake of its snapshot ends, and a core reset
between the capture and the next edge does not stop the events from being
set on that edge. A core reset that cuts the handshake drops the
acknowledge, perhaps before bus_clk has seen it, so the event is raised again
with the next snapshot. Such an event is never
lost but can be raised twice. ``realignment`` is held in the same way.

An access to the counters is answered DOMAIN at once while STATUS shows the
core domain in reset or the PLL unlocked. A read that is waiting when either
happens ends with DOMAIN, and a read that gets no snapshot within 24 bus_clk
cycles ends with TIMEOUT. The core side drops its acknowledge on its reset.

The snapshot registers have no reset and change only on a capture, which
happens only while the request is high, the acknowledge is low, the previous
edge made no capture and the core domain is out of reset. A core reset drops the acknowledge at once, while
bus_clk may still see it high for two or three cycles, so no capture may
rewrite the words during the reset. bus_clk
reads them while the acknowledge is high, at least two bus_clk cycles after
the capture. The routed delay of these 640 paths from core_clk to bus_clk
must stay below one bus_clk period (16.3 ns).

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register,
one domain or the host port. The test column names the test that shows the
outcome, and none means that no committed test does.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Requests
     - Outcome
     - Test
   * - Write of 1 to an IRQ_STATUS bit and a new event of that bit in the
       same bus_clk cycle
     - The bit stays set, so no event is lost.
     - none
   * - A second event of an IRQ_STATUS bit that is already set
     - Nothing changes. A bit records that an event happened since it was
       last cleared, not how many.
     - tb/top clock_stop (two clock stops, one bit)
   * - IRQ_STATUS read and a new event in the same bus_clk cycle
     - The read returns the value from before the event, and the event shows
       in the next read.
     - none
   * - IRQ_STATUS read, an event, then a write of the value read
     - An event of a bit that was read as 0 stays set. An event of a bit that
       was read as 1 is cleared with it, so the host takes the present state
       from STATUS after clearing.
     - none
   * - IRQ_ENABLE write and a set IRQ_STATUS bit
     - ``irq_n`` goes low one bus_clk cycle after a write that enables a set
       bit, and high one cycle after a write that disables the last one.
     - none
   * - STATUS read and a change of domain state
     - A change within the synchronizer lag of the register map may or may
       not show, and the order is free. The bits pass separate
       synchronizers, so two bits that change within one bus_clk cycle of
       each other can read as any mix of old and new (for example
       ``core_in_reset`` set and ``rx_in_reset`` not yet set after a core
       reset).
     - none
   * - ``rx_alive`` or ``rx_aligned`` at a level for less than one bus_clk
       period
     - The pulse can be missed or seen. When it is seen, both of its
       interrupt bits are set (link aligned and alignment lost for
       ``rx_aligned``).
     - none
   * - Counter read and an increment of that counter
     - The value from just before or just after the increment, and the order
       is free. The 32 bits always come from one core_clk edge. Two reads of
       different counters come from different snapshots, so they are not
       taken at the same instant.
     - tb/unit/bus (counter moving during the read)
   * - Counter read and a core reset that STATUS does not show yet
     - The read completes with OK and a value from before the reset, or ends
       with DOMAIN, and the order is free. From the cycle in which STATUS
       shows the reset, section Counter snapshots applies.
     - tb/top reset_core and tb/unit/bus show DOMAIN during the reset; the
       race and the waiting read have none
   * - Error counter change and a core reset
     - A change between the last snapshot before the reset and the first one
       after it sets ``error count`` when that snapshot arrives, because the
       counters and the compare are cleared by the board reset only. A change
       whose snapshot handshake the reset cuts is raised with the first
       snapshot after the reset, so it may be raised twice.
     - tb/unit/bus, tb/top realign_reset_core
   * - New transaction while a counter read of the previous one waits
     - The waiting read is abandoned. Within the SCK limit this cannot
       happen, because a read is answered within 25 bus_clk cycles of its
       issue and the next read is issued at least 20 SCK periods (160 bus_clk
       cycles) later.
     - none
   * - Write to CONTROL
     - Every write sets all four fields, so a write that changes one of them
       must carry the current value of the others.
     - tb/unit/bus (each soft reset bit alone, ``stop_shift`` kept)
   * - Two or three soft reset bits in one write
     - All bits change on the same bus_clk edge. The ingress request reaches
       the ingress sequence two core_clk edges after the write, and core_rst
       rises two edges later, so a core reset in the same write finds the
       ingress already closing and holds it. The engine reset rises on the
       fourth or fifth engine_clk edge. When one write clears them, each domain
       leaves reset on its own clock and the order is free. The paired flushes hold the grid and pair-list FIFOs
       until both sides are out of reset, and every report still gets one
       result.
     - tb/unit/bus (outputs only); model/ordering mixed_resets (protocol
       only); no top-level test
   * - Soft reset and traffic of that domain
     - As the specification states for each domain (section Domain resets),
       and as the interface document states for the links (section Link
       events that meet).
     - tb/top reset_rx, reset_core, reset_engine, reset_rx_sweep and
       reset_core_sweep
   * - Soft reset and a host access in progress
     - The bus domain is not reset, so only a counter read can be affected
       (row above). The ingress and engine domains have no registers behind
       the bus, so only their STATUS bits and interrupts change.
     - tb/top reset_rx, reset_core and reset_engine (accesses during each
       reset)
   * - ``stop_shift`` write and the start of a report
     - The value reaches engine_clk as one word within about 12 engine_clk
       cycles of the write. Each engine takes it once, when it starts a
       report, so a report that starts in that time uses the old or the new
       value for all of its passes, and the order is free. No engine sees a
       mix of old and new bits.
     - tb/top stop_shift_crossing (writes swept across the pass decisions of
       running reports; the report start itself is not swept)
   * - ``stop_shift`` write and an engine reset
     - The engine side holds the reset value 16 while the engine domain is in
       reset and takes the written value within one handshake after the
       release, before any engine can start a report, because a report needs
       a complete grid. To switch at a defined report, the host writes
       ``stop_shift`` while ``engine_soft_reset`` is set.
     - tb/top stop_shift (written with the engine reset)
   * - ``qspi_cs_n`` rises inside a transaction
     - Before the rising edge of cycle 5 (read) or 13 (write) nothing is
       done. After it a write has been performed, or a read has been issued
       and its answer is dropped. A counter read that still waits is
       abandoned by the next transaction. The slave releases ``qspi_io``
       within three bus_clk cycles of the rise.
     - none
   * - First SCK rising edge within 4T of the fall of ``qspi_cs_n``, or
       ``qspi_cs_n`` high for less than its minimum
     - The edge or the high time can be missed. The transaction is then
       ignored and never driven.
     - none
   * - Bus reset inside a transaction
     - The transaction is ignored and never driven. The first transaction
       that starts with ``qspi_cs_n`` high after the release completes
       normally.
     - tb/unit/bus (reset in cycle 8 of a read)
   * - Bus reset and the interrupt sources
     - IRQ_STATUS is cleared, and both edge detectors restart from 0. If
       STATUS shows ``rx_aligned`` in the first bus_clk cycle after the
       reset, link aligned is set in that cycle.
     - none
   * - Loss of PLL lock and any access
     - The bus reset is asserted with every other domain reset, so a
       transaction in progress is lost. ``pll_lock`` therefore reads 1 in
       every access that completes.
     - none

An access in the first cycle after a reset ends behaves as follows.

==========  ===============================================================
Reset       First access after its release
==========  ===============================================================
core        Counter reads answer DOMAIN until ``core_in_reset`` has passed
            the synchronizer, two or three bus_clk cycles later. The next
            read waits for a snapshot and answers OK.
bus         A transaction that spans the release is ignored and never driven.
            The first transaction that starts with ``qspi_cs_n`` high after
            the release completes normally, with every register at its reset
            value.
ingress     STATUS shows the new state two or three bus_clk cycles after it
            changes. No access waits on the ingress domain.
engine      Same as ingress.
==========  ===============================================================

tb/unit/bus issues a counter read in the cycle in which the core reset ends and
a transaction in the first cycle after a bus reset. The top-level reset
scenarios make the first access after each soft reset release, a counter read
for the core and a STATUS read for the other domains.
