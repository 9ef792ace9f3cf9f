Interface
=========

The extractor talks to the board through a fixed shell. The shell holds the
clocking and resets, the ingress and egress LVDS links with their X2 gearing,
the elastic and egress FIFOs and the paired-flush FIFO used at every clock
crossing. It does not depend on the image parameters, so its netlist and its
pins are the same in both images. This document gives what is seen at the pins
and at the shell's module ports.

Pins and banks
--------------

Every port's ball, bank and I/O settings, the supply of each bank and the
board notes are given in the Pin and bank plan.

Links
-----

Both links carry four lanes of 16-bit words at 491.52 Mb/s with a forwarded
245.76 MHz clock whose edges are centered in the bit times. The word formats
and frames are those of the specification (sections Links, Report frame and
Result frame).

Gearing
~~~~~~~

Every lane passes through an X2 gearing cell, which moves four bits a lane in
each core_clk or rx_clk cycle, so a 64-bit link word takes four cycles. The
edge clock of each link is driven through an ECLKSYNCB, and the divided clock
comes from a CLKDIVF set to 2.0 on that edge clock. The first bit of a lane
word is its bit 15.

On ingress the forwarded clock pin drives the bank 6 edge clock directly, with
no PLL in the path. Each lane passes a DELAYG of 11 taps, the value that
nextpnr-ecp5 gives the ``ECLK_CENTERED`` preset, which matches the data path to
the edge clock insertion delay. The tap count is set in ``USER_DEFINED`` mode,
because the synthesized cell carries a default ``DEL_VALUE`` of 0 that would
otherwise replace the preset.

On egress the forwarded clock is an ODDRX2F sending the pattern 1, 0, 1, 0,
followed by a DELAYG of 41 taps in ``USER_DEFINED`` mode. The delay shifts the
clock by a quarter of its period, so its edges fall in the middle of the bit
times.

Ingress alignment
~~~~~~~~~~~~~~~~~

Each lane looks for the idle lane word 0x3C5A at every bit offset. A lane is
aligned after eight consecutive idle words at the same offset. The link is
aligned when all four lanes are aligned and no lane is more than one bit away
from lane 0. A larger spread clears the four lane counts and the search starts
again. Alignment is kept until the next ingress reset.

Loss-of-alignment watch
~~~~~~~~~~~~~~~~~~~~~~~

The alignment search compares each lane's history with the idle lane word at
four bit offsets in every rx_clk cycle, so it sees all 16 offsets of a lane in
each word period. Once aligned, the same compares feed the watch. For each lane
and each word period it records whether the idle lane word stood at the
locked offset and whether it stood at any other offset. A word period with the
second and not the first adds one to the lane's count, and any other word
period clears it. A second count adds one for every link word that is neither
idle nor sync, and an idle or sync word clears it. Both counts run only while the framer's state is OUTSIDE,
JUNK_RUN or DISCARD, and clear in any other state. A lane count of 4 or a
junk count of 2,048 sets the declaration, which holds until the ingress
reset, together with the lanes whose count had reached 4 and which rule
fired. The declaration and these bits cross into core_clk through
``adp_sync``, and the ingress sequence takes the declaration in RUN. The
framer's state lags the link word by up to two word periods, which moves the
start of a count by up to two words and does not change a declaration.

The locked offsets of the four lanes cross into core_clk through ``adp_sync``
as well. They change only during the search, at least 32 rx_clk cycles before
the link is aligned, and the core side takes them only while ``rx_aligned`` is
high, so it never holds a mix of two searches.

Ingress framing
~~~~~~~~~~~~~~~

The framer turns link words into the receive stream of the specification
(section Receive stream). The rules below decide every case.

=============================  ========================================================
Link word                      Receive stream
=============================  ========================================================
sync word, anywhere            SYNC, and the next word is taken as a header
idle word outside a frame      nothing
other word outside a frame     JUNK with the word, once for a run that ends at the
                               next idle or sync word
header                         HDR_OK when the check matches and bits 31:26 are zero,
                               otherwise HDR_BAD
words after HDR_BAD            nothing, up to the next idle or sync word
payload                        DATA for each of 768, 1,536, 832 or 1,664 words after
                               HDR_OK, for size codes 0 to 3
word after the payload         EOF, with bit 0 set when bits 63:32 equal the CRC
=============================  ========================================================

An idle word inside a frame is frame content, because a payload word can hold
the idle pattern. Bits 23:16 of the header are not checked. The receive stream
leaves the shell from a register, so a word appears on ``rx_valid`` one
core_clk cycle after it leaves the elastic FIFO.

Ingress close
~~~~~~~~~~~~~

The ingress is closed when the sender's clock stops, on an ingress reset
request, on a core reset and on a loss-of-alignment declaration
(specification, section Loss of alignment), which closes it as a request
does. A close ends the receive stream at one rx_clk
edge, the cut, and every frame start before the cut reaches the sequence
block. The core_clk side raises ``closing`` at the start of every close, and
``closing`` is synchronized into rx_clk.

While rx_clk runs, the framer takes one more link word at the first word
boundary at which it sees the synchronized ``closing``, and that load is the
cut. The framer checks this last word as usual, then writes one STOP word into
the elastic FIFO and writes nothing more. The core_clk side passes on every
word from the elastic FIFO up to and including that STOP word, and then
resets the ingress, which flushes the FIFO. The cut falls within 10 rx_clk
cycles of the rise of ``core_rst`` or ``rx_reset_request``, and within 14
rx_clk cycles of the declaration, which crosses into core_clk first. When the link is
not aligned, the framer writes the STOP word at once.

When rx_clk has stopped, the cut is its last edge, and the words that the
framer had not finished at that edge are framed in core_clk. The core_clk side
waits until the watch count has not changed for 16 cycles, passes on the words
left in the elastic FIFO, and copies the held rx_clk registers into a second
instance of the framer. This instance finishes the word in check, takes the
next word if it is complete and then the cut word, and so produces the receive
words that the framer would have produced with its clock running. One STOP
word follows them, and only then is the ingress reset. A copy is used only if
the watch count stayed unchanged for six cycles after it, which shows that no
rx_clk edge disturbed it (section Clock crossings). Otherwise the copy is
discarded and the close waits again, either for the STOP word of a clock that
has returned or for the count to stand still once more.

A word is complete at the cut when all its bits have passed the input gearing
on every lane. The first word that is not complete is the cut word, and it is
judged on those of its bits that have passed. A lane that holds none of its
bits matches any pattern, and a cut word with no bit on any lane is no word.

=================================================  ======================
Word at the cut                                    Receive stream
=================================================  ======================
complete                                           as in Ingress framing
cut word outside a frame or in a junk run, its     SYNC
bits equal to the start of the sync lane word on
every lane
cut word outside a frame, its bits differ from     JUNK
the start of the idle lane word on some lane
any other cut word                                 nothing
=================================================  ======================

Outside a frame and in a junk run have the meaning of the framing table, so a
cut word after a failed header is in neither. A JUNK word for a cut word
carries zero data. There the first bit of each lane
tells the sync word (1) from the idle word (0). Inside a frame and after a
failed header no part of a word can be told from payload, because the start of
the sync lane word is also the start of legal samples, so the cut word is
dropped.

At a clock stop the IDDRX2F of a lane holds up to 8 bits that the fabric has
not yet taken (assumed; the model in ``sim/ecp5`` holds 4 to 7). Alignment
accepts lanes that lead or lag lane 0 by one bit, so the earliest and the
latest lane can be two bit times apart. A word is then complete when at least
11 bit times of the sender's clock followed its last bit. A sync word that
follows an idle word, a CRC word or a junk word therefore takes a sequence
number when its first 11 bits left the sender before the clock stopped, and
never when none did. A sync word that follows a failed header or cuts into a
frame takes one when 11 bit times followed its last bit. A header is received
with its tag under the same 11-bit rule.

The STOP word ends the frame that is open at the cut with status 3, or with
status 6 when the frame met a core reset (specification, section Domain
resets). Its tag is valid when its header was complete at the cut.

A clock that returns while a close is still waiting for its copy, less than
1 us after it stopped, completes the cut word with bits of the restarted
sender. The cut word is then framed as a whole word, so it can add a junk run
of its own or end the open frame with a failed CRC instead of status 3. Each
frame start still takes exactly one sequence number.

Egress framing
~~~~~~~~~~~~~~

The egress FIFO holds 512 words. A frame starts when the word at the FIFO head
is a header, at least two idle words have been sent since the previous frame,
and the FIFO holds either a whole frame or at least 64 words. The shell then
sends the sync word, the header with its check in bits 15:0, the data words and
the CRC word, and idle words until the next frame.

The core must keep the FIFO from running empty inside a frame. If it does run
empty, or if a header arrives before the last word of the frame, the frame is
cut and idle words follow. Data words that reach the FIFO head outside a frame
are discarded. While core_rst is asserted the link carries idle words once the
word in progress has left, and ``tx_ready`` is low.

``frame_sent`` pulses for one cycle as the CRC word enters the output word
register, which a core reset does not stop, so a frame that leaves whole is
always reported once and a frame cut by the reset never is.

Timing budget
~~~~~~~~~~~~~

The bit time is 2.035 ns, so an ideally centered clock edge has 1.017 ns to the
data edge on either side. Figures marked assumed are not yet backed by a data
sheet value, a routed figure or a board measurement.

=============================================  ==========  ==========  ==================
Ingress item                                   Setup side  Hold side   Basis
=============================================  ==========  ==========  ==================
half bit time                                  1.017 ns    1.017 ns
sender clock to data skew at its pins          -0.200 ns   -0.200 ns   assumed
board mismatch between clock and lanes         -0.050 ns   -0.050 ns   assumed, 7 mm
DELAYG compensation residual                   -0.150 ns   -0.150 ns   assumed
clock to data jitter, half of peak to peak     -0.050 ns   -0.050 ns   assumed
IDDRX2F setup and hold at its DI pin           -0.284 ns   -0.098 ns   Trellis database
margin                                         0.283 ns    0.469 ns
=============================================  ==========  ==========  ==================

=============================================  ==============  ==================
Egress item                                    Each side       Basis
=============================================  ==============  ==================
half bit time                                  1.017 ns
clock delay error, 41 taps of 25 ps            -0.008 ns       tap size assumed
tap delay tolerance, 10% of 1.025 ns           -0.103 ns       assumed
ODDRX2F output skew within bank 3              -0.100 ns       assumed
board mismatch between clock and lanes         -0.050 ns       assumed, 7 mm
precoder receiver setup or hold                -0.300 ns       assumed
margin                                         0.456 ns
=============================================  ==============  ==================

Lane skew of up to one bit time is absorbed by the ingress alignment.

The IDDRX2F figures are those of the Trellis timing database for speed grade 8,
DI against ECLK. The sender's skew and jitter, the precoder's setup and hold,
the board mismatch and the DELAYG tap size and tolerance are assumed, and no
routed figure replaces them.

Routed figures
^^^^^^^^^^^^^^

The figures below are routed. They come from the routed timing check of the
52-bin images of release 2.0, built from commit ba46bee, on the committed seed
1, where both images meet every clock and hold. The check
takes every delay from nextpnr-ecp5's SDF and the gearing cells' own arcs from
the Trellis database. nextpnr gives the global and edge clock networks, the pad
buffers, ECLKSYNCB, CLKDIVF and the DELAYG taps no delay, so the clock figures
hold only nextpnr's fixed hops (250 ps from the clock pin to ECLKSYNCB, 100 ps
from ECLKSYNCB to the edge clock buffer, 150 ps from the PLL or CLKDIVF onward).

==============================================================  ==============  ==============
Routed figure                                                   32-element      64-element
==============================================================  ==============  ==============
rx_clk_p pin to IDDRX2F ECLK and to CLKDIVF input               0.350 ns        0.350 ns
rx_clk_p pin to IDDRX2F CLK (divided clock)                     0.500 ns        0.500 ns
PLL CLKOP to ODDRX2F ECLK and to CLKDIVF input                  0.250 ns        0.250 ns
PLL CLKOP to ODDRX2F CLK (core_clk)                             0.400 ns        0.400 ns
divided clock after edge clock at every gearing cell            0.150 ns        0.150 ns
IDDRX2F clock to RXDATA                                         0.353-0.500 ns  0.353-0.500 ns
IDDRX2F RXDATA to its first register, routing                   0.478-1.290 ns  0.526-1.517 ns
last register clock to output                                   0.329-0.395 ns  0.329-0.395 ns
last register to ODDRX2F TXDATA, routing                        0.528-1.606 ns  0.745-1.301 ns
tx_eclk to the forwarded clock pin and to every lane pin        1.073-1.077 ns  1.073-1.077 ns
lane pin to IDDRX2F DI, outside the DELAYG                      0.150 ns        0.150 ns
==============================================================  ==============  ==============

The gearing cells check the divided clock against the edge clock with a setup
and hold of zero, so the 0.150 ns is their hold slack and CLKDIVF may take up
to 3.919 ns before the setup side fails. On ingress the clock reaches the
gearing 0.350 ns after the pin and the data 0.150 ns plus the 11 taps
(0.275 ns at the assumed 25 ps), which puts the DELAYG compensation residual at
0.075 ns against the assumed 0.150 ns. On egress the forwarded clock and the
lanes leave through identical cells with no routed skew between them, because
nextpnr's model has none in the edge clock network. The egress skew item
therefore stays assumed.

The shell lies in the same locked regions in both images (Floorplan), but the
placer places its cells freely inside them, so the worst routed setup paths of
the link units still differ a little. The delay runs from the launching clock
pin and holds the clock to output time.

===============================================  ===============  ===============  ==========
Worst path, delay and slack                      32-element       64-element       Difference
===============================================  ===============  ===============  ==========
ingress gearing, RXDATA to first register        1.790, 6.348 ns  2.017, 6.121 ns  0.227 ns
elastic FIFO, into or out of its cells           5.707, 2.431 ns  5.927, 2.211 ns  0.220 ns
elastic FIFO, rx_clk to core_clk or back         2.248, 5.890 ns  2.314, 5.824 ns  0.066 ns
egress gearing, last register to TXDATA          2.001, 6.037 ns  1.696, 6.342 ns  0.305 ns
===============================================  ===============  ===============  ==========

The largest difference is 0.305 ns, on the egress gearing, against 0.473 ns
in run 8 without regions, 0.133 ns in run 10 and 0.406 ns in run 11. Over the
eight seeds of release 2.0 the same paths spread by up to 0.853 ns, and the
smallest slack among them is 1.927 ns. Every figure at the pins (edge and
divided clocks, gearing cells, pads) is the same in both images and on every
seed, because those cells have one site each. The paths that differ are
internal paths of the link units with at least 1.9 ns of slack, so the shell's
cells are not fixed to one image's placement. A crossing of the
elastic FIFO is bounded by one core_clk period (8.138 ns), and its slack is
taken against that bound.

Clocks
------

The clocks, the PLL settings, the start of the transmit gearing and the
sources, synchronizers and release order of every reset are given in the
Clock and reset plan.

Resets
------

The board reset asserts every domain reset asynchronously. The soft reset
inputs are register levels in bus_clk, and each is synchronized into its
domain's clock before it asserts the domain reset, so core_rst and engine_rst
rise on the fourth or fifth edge of their own clock after the write. Every
domain reset is released after two edges of its own clock.

Every unit of the core and engine domains registers its domain reset once more
in its own ``adp_reset_copy`` and drives its reset pins from that flop, so all
of them leave reset together on the third edge and no reset net crosses the
device into logic. The order unit holds its data path copy while
board_core_rst is high. The shell's logic and the receive flags of the order
unit use the domain reset itself and leave reset one edge earlier. The receive
stream has no ready, so a word in the first cycle after core_rst ends is still
taken. Every other stream into a unit comes from a unit that leaves reset in
the same cycle, or is a handshake whose ready stays low until the unit's copy
is released.

==================  ===========  ============================================================
Reset               Clock        Asserted by
==================  ===========  ============================================================
board_core_rst      core_clk     rst_n low, PLL unlocked, transmit gearing not yet started
core_rst            core_clk     as board_core_rst, or core_soft_reset
engine_rst          engine_clk   rst_n low, PLL unlocked, or engine_soft_reset
bus_rst             bus_clk      rst_n low or PLL unlocked
ingress reset       rx_clk       the ingress sequence below
==================  ===========  ============================================================

The ingress reset is driven from core_clk, because rx_clk stops when the sender
reboots. ``rx_soft_reset`` reaches that sequence as ``rx_reset_request``, a
core_clk level. The sequence, the clock watch and the read side of the elastic
FIFO are reset by board_core_rst only, and ``core_rst`` is one more reason to
close the ingress and hold it in reset.

==========  =============  =========  ==========================================================
State       Ingress reset  closing    Leaves for
==========  =============  =========  ==========================================================
WAIT_CLOCK  asserted       low        RESYNC when the watch bit changes, with no request and the
                                      core out of reset
RESYNC      asserted       low        WAIT_RUN after 11 cycles, with the edge clock stopped in
                                      cycles 1 to 8 and the divider and gearing reset in cycles
                                      3 to 6
WAIT_RUN    asserted       low        RUN when the watch bit changes again
RUN         released       low        CLOSE on a request, on a core reset, on a loss-of-alignment
                                      declaration, or after 64 cycles without a change of the
                                      watch bit
CLOSE       released       high       FLUSH after the STOP word from the elastic FIFO, DRAIN
                                      once the watch count has not changed for 16 cycles
DRAIN       released       high       COPY after 4 cycles with no word from the elastic FIFO,
                                      CLOSE when the watch count changes
COPY        released       high       REPLAY when the watch count has not changed in the 6
                                      cycles after the copy, which is taken in the first cycle,
                                      otherwise CLOSE
REPLAY      released       high       FLUSH after the replayed words and one STOP word
FLUSH       asserted       high       WAIT_CLOCK once the FIFO read side is flushing
==========  =============  =========  ==========================================================

A core reset in RESYNC or WAIT_RUN returns the sequence to WAIT_CLOCK. The
receive stream carries words from the elastic FIFO in RUN, CLOSE, DRAIN and
COPY, and the replayed words and their STOP word in REPLAY. A STOP word from
the elastic FIFO in DRAIN or COPY ends the close as in CLOSE. Words that reach
the read side in REPLAY or FLUSH are dropped, because an edge after an accepted
copy belongs after the cut.

While rx_clk runs, a close ends within 40 core_clk cycles of its start. After
a stop declaration with the clock still stopped it ends within 48 cycles. The
copy path takes the drain, the copy cycle, 6 check cycles and up to 14 replay
cycles. The sequence decides on FIFO words one cycle after they leave the
block RAM. The link unit testbench measured 15 cycles from an ingress reset
request to ``rx_in_reset``, and at most 93 cycles from the last rx_clk edge to
the STOP word over 1,694 clock stops.

``rx_in_reset`` is high in FLUSH, WAIT_CLOCK, RESYNC and WAIT_RUN. The STOP
word of a close appears in the first cycle in which it is high, and no other
receive word appears while it is high. ``rx_alive`` is low from the board
reset until the watch bit first changes, and after 64 core_clk cycles without
a change. ``rx_aligned`` is high while the link is aligned and the ingress
reset is released.

The watch count is a free-running 4-bit Gray count in rx_clk that has no
reset. All four bits are synchronized into core_clk. Bit 2 is the watch bit,
and each of its levels lasts eight rx_clk cycles. Any change of the count
shows an rx_clk edge. The drain delivers every word that crossed before the
cut, so a frame that ended just before a stop still gets its EOF.

Paired flush
~~~~~~~~~~~~

Every ``adp_afifo`` flushes both sides together. Each side runs its own flush
handshake with three registers, ``busy``, ``request`` and ``closing``, and
answers the other side's request with an ``acknowledge`` register that copies
the synchronized request one edge later and has no reset. A side reset sets
busy and clears request and closing at once. Busy, request and acknowledge
reach the other side through one three-bit ``adp_sync`` in each direction.
Once the reset is released, the handshake steps on the side's own clock:

#. Request rises at the first edge at which the other side's acknowledge is
   seen low.
#. When the acknowledge is seen high, request falls and closing rises.
#. When the acknowledge is seen low again, closing and busy fall.

A side flushes while its own busy is set, while it sees the other side's busy
and while its own acknowledge is high. ``wr_flushing`` and ``rd_flushing`` are
registers of these terms, so a side's own reset raises its flag at once and
the other side's busy raises it one edge after the synchronizer output. While
a side is flushing its port takes no transfer (``wr_ready`` or ``rd_valid`` is
low), and it holds its synchronizer of the other side's pointer at zero.

A side clears its own pointer only on a clock edge while it is flushing and
the other side is known to be flushing too, that is while it is closing or
while it sees the other side's busy. The clear changes several Gray bits at
once, so it must happen while the other side's synchronizer is held at zero.
An asynchronous clear would also move the write pointer under a read side
whose clock still runs while the write clock is stopped. The side that was
reset leaves its flush one edge after its busy falls, and the other side
leaves when it sees that busy low. The other side therefore samples the
cleared pointer only after it has stopped changing. Words in the FIFO when the
reset is asserted are lost, apart from those that the other side reads before
its flag register takes the busy level. That is the third edge of its clock
after the assertion, or the fourth if the first synchronizer flop resolves
late. Words that the other side writes up to that edge are lost as well. This
holds even when the other side was still flushing for an earlier reset. Its
flag can then fall before the new busy arrives and rise again at that edge,
because a reset asserted in the last cycles of a flush cannot yet be seen
through the synchronizer. The flag is low for at most two cycles (three with a
late first flop), and the side can take a word at the end of each of them.

The request of a new handshake waits for the acknowledge of the previous one
to drop, so the other side always sees it rise. Busy is separate from the
request because the other side must flush as soon as a reset is asserted,
even while the reset is held or the reset side's clock is stopped. The ingress
reset sequence waits in FLUSH for ``rd_flushing`` of the elastic FIFO while
the ingress reset is held.

The cases below name A the side that is reset and B the other side. The FIFO
bench (``tb/unit/afifo``) counts the resets that meet each of these phases and
fails if one is never met.

==========================================  ====================================================
Event                                       Outcome
==========================================  ====================================================
reset while busy and before the request     no change, the request waits as before
reset while the request is high             the request drops and rises again once the
                                            acknowledge is seen low. B's acknowledge of the
                                            dropped request answers the new request if it is
                                            still on its way to A, or if it stays high because
                                            B never saw the short low. B's acknowledge of the
                                            new request can then answer the next handshake in
                                            the same way. A can leave its flush before B's flag
                                            has taken the new busy, but B is then still
                                            flushing, so no word crosses between the flushes.
reset while closing, with B's acknowledge   the new request waits until the stale acknowledge
still high                                  has dropped, so B sees a new rise (design review
                                            row R14)
reset on B during A's handshake             the handshakes are independent, each side
                                            acknowledges the other's request, and both flags
                                            stay high until both handshakes are complete
resets on both sides at once                as above
reset while A's clock is stopped            busy is set at once and B flushes within four of
                                            its cycles. B stays flushing until A's clock returns
                                            and A's handshake ends. A's pointer is cleared on
                                            A's edges while closing.
B's clock stops during A's handshake        A waits for the acknowledge and stays flushing
                                            until B's clock returns, unless an acknowledge
                                            already on its way answers the request as above
reset held                                  busy stays set, so B flushes for the whole reset,
                                            and the handshake starts at the release
==========================================  ====================================================

Flush time
~~~~~~~~~~

A change reaches a register behind an ``adp_sync`` within four cycles of the
destination clock: up to one to the first edge, one more if the first flop
resolves late, one through the second flop and one into the register. With
both clocks running, the latest times are counted from the assertion and the
release of the last reset of side A, in cycles of A's clock and of B's clock:

==============================  ==========================================================
Event                           Latest time
==============================  ==========================================================
B flushing                      4 B cycles after the assertion
A's request rises               1 A cycle after the release, or 4 B and 4 A cycles after
                                the assertion if that is later
A's busy falls                  8 A and 8 B cycles after the request rises
A's flush ends                  1 A cycle after A's busy falls
B's flush ends                  4 B cycles after A's busy falls
==============================  ==========================================================

Every domain reset of the design is held for longer than 4 B and 3 A cycles,
so the request rises at the first edge after the release. A then leaves its
flush within 10 A and 8 B cycles of the release, and B within 9 A and 12 B
cycles. When both sides were reset, each flag falls only after both
handshakes, at the later of the two bounds. A reset that meets an earlier
handshake adds at most the wait for the stale acknowledge to drop, which the
assertion term of the table already contains.

With rx_clk and core_clk at 8.14 ns and engine_clk at 10.85 ns, the bounds
after the release are:

========================  =============  ================  ================
FIFO                      Reset side     A's flush ends    B's flush ends
========================  =============  ================  ================
elastic                   either         146 ns            171 ns
grid and pair-list        core_clk       168 ns            203 ns
grid and pair-list        engine_clk     174 ns            195 ns
========================  =============  ================  ================

``wr_ready`` and ``rd_valid`` are registers as well. Full is formed for the
next cycle from the write pointer after the current write and the synchronized
read pointer of the current cycle, so it clears one write clock cycle after
the read pointer arrives. That is one cycle later than a compare in the same
cycle, and never early enough to overwrite an unread word.

Clock crossings
---------------

Every path that leaves a register of one clock and reaches a register of
another is listed below with its synchronizer and the bound on its routed
delay. The pins and the PLL lock appear as sources, because they have no clock
of their own. The table is kept in ``doc/crossings.csv``, which the crossing
check reads, so that it is the only list.

.. csv-table::
   :file: crossings.csv
   :header-rows: 1

Source and Destination name the registers of the routed netlist without their
bit index, and ``*`` matches any text. ``module:NAME`` stands for every
register written in module NAME. It is used where synthesis names a flip-flop
after a neighbouring net, as it names the last stage of the core reset
synchronizer ``bus.core_in_reset``.

Bounds
~~~~~~

A Gray pointer bit is bounded in delay and in skew by one period of the faster
of its two clocks, which is 8.14 ns for all three FIFOs. Successive pointer
values leave the source at least one source period apart, so with less skew
than that the first synchronizer flop never sees two bits in flight. The delay
bound keeps the pointer latency within the two or three destination cycles on
which the FIFO depths and the flush time rest.

A single bit into an ``adp_sync`` is bounded by one period of its destination
clock: 8.14 ns into core_clk and rx_clk, 10.85 ns into engine_clk and 16.3 ns
into bus_clk. The synchronizer then adds the two or three destination cycles
that the flush, relock and STATUS latencies assume. ``rx_in_reset``,
``rx_alive`` and ``rx_aligned`` are decoded from several core_clk registers,
so the link receiver registers each decode once more before the STATUS
synchronizer. Without that register a change of the decoded state could show
for one bus_clk cycle as a pulse (design review row X2).

The grid and pair-list FIFOs keep their words in LUT RAM. A word is written on
the same edge that advances the write pointer, and the read side cannot fetch
it before the pointer has passed both synchronizer flops. The read register
therefore takes the word at least two read clock periods after that edge, so
the bound is 21.7 ns for the grid FIFO (read in engine_clk) and 16.3 ns for
the pair-list FIFO (read in core_clk). The SDF written by nextpnr-ecp5 has no
arc from the write clock to the RAM output, so the figure starts at the RAM
output and leaves out the write time of the LUT RAM. The elastic FIFO keeps
its words in block RAM, where the crossing lies inside the block and has no
routed path.

The counter snapshot and the error count captured with it are held under the
handshake of section Counter snapshots, which bounds them by one bus_clk
period (16.3 ns).

The edge clock controls are levels held for several cycles. On ingress the
stop covers core_clk cycles 1 to 8 of RESYNC and the divider and gearing reset
covers cycles 3 to 6, so each reset edge lies two cycles inside the stop. With
every control path shorter than one core_clk period (8.14 ns), at least one
cycle, two edge clock periods, remains after any difference in routing. On
egress the stop covers ref_clk cycles 4 to 11 and the divider reset ends at
cycle 8, and the bound is one ref_clk period (32.55 ns).

The asynchronous sources and the reset assertion of the board reset, the PLL
lock and the transmit gearing start have no routed bound. Such an assertion is
followed through the register that carries the reset (next section), and every
register that reads the reset as data is either cleared by the same source or
has a row of its own. The soft resets cross as levels into ``adp_sync`` and
are bounded like any other level. The quad-SPI pins are covered by the SCK
limit and the ingress lanes by the ingress timing budget.

``stop_shift`` crosses as one word under a request and acknowledge handshake
(``adp_sync_value``, design review row X1). The source changes the held word
only when the acknowledge has returned, and the destination captures it two
engine_clk edges after the request toggles, so the held word's delay is
bounded by one engine_clk period.

Crossing check
~~~~~~~~~~~~~~

``syn/check_crossings.py`` reads the routed netlist (``nextpnr-ecp5 --write``)
and its SDF (``--sdf``). It finds every path that leaves a flip-flop, block RAM,
LUT RAM, multiplier or I/O register of one clock and reaches a register input
of another through combinational cells only, and every block RAM written in
one clock and read in another. Clocks are named after their routed nets,
traced back through the global and edge clock buffers, so
``$glbnet$link_rx.rx_clk`` is rx_clk. Each path must match one row by its
clocks and register names.

A multiplier's clock, enable and reset pins are register inputs only where its
``REG_*`` parameters select them. The multipliers of one block share four
lines of each kind, and nextpnr-ecp5 connects every line in use to every
multiplier of the block. An engine multiplier placed in a transform row
therefore has its reset line wired to the transform multipliers of its block,
where no register uses it, and that line is not a crossing (run record *Router
congestion at the multiplier control pins*).

The figure of a path is its clock to output delay, the interconnect and cell
delays along it and the setup time of the capture pin, all at the slow corner.
The skew of a Gray pointer is the latest arrival of any of its bits at the slow
corner less the earliest at the fast corner. The check prints the worst path
of every row with its bound, the netlist folder and the commit, and fails on an
undeclared crossing, a row that the netlist does not contain, a bound that is
not met, a line of either file that it cannot parse, a cell type that it does
not model, a driven input that has no arc or check in the SDF, a structure
that it does not know, and a path that breaks the register rule below.
``syn/pnr_all.sh`` runs it on every routed seed.

A synchronizer must take its input from one register of the source clock
through routing only. A LUT ahead of the first flop can pulse for a fraction of
a nanosecond when two of its inputs change on one source edge, and a
destination edge inside the pulse captures a value that the source never held
(design review row X2). The check therefore fails a row whose structure takes
a register source when any path of the row starts at a cell other than a fabric
flip-flop, passes through any cell, enters the capture flip-flop at a pin other
than M or DI, or shares its capture flip-flop (or the capture pin of a clock or
I/O cell) with any other crossing path, declared or not. The
cells of a path are those whose SDF arcs the check follows back from the
capture pin, so every LUT4, CCU2C, LUT RAM read, multiplier or I/O cell on the
way is counted, and the failure names each one with its type. Routing has no
cells in the netlist of nextpnr-ecp5, and no other cell is exempt. Where the
source is a pin or the PLL lock output, the I/O cell or the PLL stands in for
the flip-flop.

A reset that a register of another clock or a pin asserts through the
asynchronous set or reset of a flip-flop changes that flop between two edges of
its own clock. The check follows such an assertion through every flop that
carries it, which is a flop whose output drives an asynchronous set or reset,
and takes every other pin that the reset reaches as a crossing from the
asserting register or pin. A register that the same source also sets or resets
asynchronously is left out, because it is held while the reset changes. Such a
crossing matches only a row of the structure ``domain reset into adp_sync``
or ``synchronous reset held for two edges``, which take no other crossing, so
it fails as undeclared unless such a row names it. ``make syn-test`` routes a copy
of the crossing check case with a b_clk reset that an a_clk register asserts
directly and another that it asserts through ``adp_sync``, each read by a
register without a reset, and the check must fail the first alone.

The rule follows the Structure column. Logic ahead of the capture register is
allowed only where the value is stable whenever it can be captured, or where a
pulse does no harm:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Structure
     - Logic ahead of the capture register
   * - ``adp_sync``, ``Gray code into two flops``, ``4-bit Gray count into
       adp_sync``
     - never, because the level or pointer bit can change at any source edge
       and the first flop samples it at any time
   * - ``ECLKSYNCB STOP``, ``CLKDIVF RST``, ``CLKDIVF and IDDRX2F RST``
     - never, because a pulse would drop edge clock cycles or restart the
       divider
   * - ``LUT RAM read behind the write pointer``
     - allowed, because the read side addresses a word only after the write
       pointer has passed its synchronizer
   * - ``block RAM read behind the write pointer``
     - no routed path, because the crossing lies inside the block
   * - ``held under the snapshot handshake``, ``held under the stop_shift
       handshake (adp_sync_value)``
     - allowed, because the source holds the word from the request until the
       acknowledge returns, so a multiplexer ahead of the capture register
       sees stable inputs
   * - ``copied under the watch count check``
     - allowed, because the copy is used only when no rx_clk edge came near it
   * - ``adp_reset_sync``
     - allowed, because the request is an OR of reset requests taken
       asynchronously. It can pulse only toward release while another request
       holds it, and a release passes both stages before the domain sees it.
   * - ``IDDRX2F (ingress timing budget)``
     - allowed, because the input delay lies on the path and the ingress
       timing budget covers it
   * - ``domain reset into adp_sync``
     - allowed, because the board reset reaches a STATUS synchronizer through
       the reset's own flop, which the synchronizer takes at any time
   * - ``synchronous reset held for two edges``
     - allowed, because the board reset holds board_core_rst for at least two
       core_clk edges after its source is gone, so the second edge clears a
       flop that the first left undecided
   * - ``adp_afifo side reset``, ``none``
     - allowed, in the test designs only

A structure that is not in this table fails the check.

``make sta-test`` also runs it on the shell-only test design of
``tests/cases/sta``. Its table holds the rows of ``doc/crossings.csv`` whose
every source and destination is an instance or port of that design or a
module of ``rtl/shell`` or ``rtl/bus``, followed by the rows of the test
design's own registers. A crossing of the shell that loses its row or changes
its clocks or registers therefore fails in CI without a full place and route.
The rows of the grid and pair-list FIFOs and ``stop_shift`` are checked by
``make pnr`` only. ``make syn-test`` also routes a copy of the crossing check
case in which ``marker_sync`` takes the AND of two a_clk registers, and the
check must fail it on the register rule and on nothing else. The planted-fault
table puts the same kind of AND ahead of ``count_sync`` in the shell-only
design (operator ``sync_logic``).

In both 52-bin images of release 2.3 (commit 7448d9f), on all four seeds,
every crossing of the netlist matches its row and every bounded row meets its
bound (1,642 paths in 48 rows in the 32-element image, 1,643 in the 64-element
one). The longest Gray pointer bit is 1.82 ns, the largest pointer skew
1.02 ns, the longest counter snapshot path 5.25 ns against 16.3 ns, and the
longest path into the copy of the registers held at the cut 4.25 ns against
8.14 ns. The register rule passes on every seed, and no reset asserted from
another clock or a pin reaches a register outside its rows. The check writes the
figures of each seed to ``crossings-SEED.md`` beside the routing report.

The registers held at the cut are the gearing history, the alignment state,
every framer register (the receive word not yet written to the elastic FIFO
included) and the last stage of the ``closing`` synchronizer. The copy takes
them without a synchronizer, because it is used only when rx_clk has not
moved around it. The copy follows at least 20 core_clk cycles in which the
synchronized watch count did not change, and any later rx_clk edge changes one
bit of the count. The count would need 16 edges to come back to the same value
between two comparisons, so every such edge shows up as a change. An edge that
reaches the copy flops in setup or hold of the copy edge reaches the first
watch synchronizer flop one cycle later at most, and the change is compared in
the third cycle after the copy at the latest. The copy waits six cycles, which
leaves three cycles of margin. This holds while the routed delay from the
watch count to its first synchronizer flop, plus the clock to output, setup
and hold times, stays below one core_clk period, and while the held registers
reach their copy within one period. Both rows carry the bound 8.14 ns. The
argument assumes that every rx_clk edge is whole. A runt pulse that clocks
some copied flops but not the watch count is not covered.

An edge after the check changes nothing that is sent, because the receive
stream takes no FIFO word after the copy has been accepted and the ingress
reset follows the replay. In simulation an assertion in ``adp_link_rx`` checks
that the held registers and the watch count do not change from the copy to the
end of the replay whenever the copy is accepted.

Relock time
-----------

Relock is the time from the return of the sender's clock to an aligned link.
The figures below are worst cases at 122.88 MHz, where one cycle is 8.14 ns.

=============================================================  ==========  =========
Step                                                           Cycles      Time
=============================================================  ==========  =========
close still running when the clock returns                     48          391 ns
watch bit changes                                              8 rx_clk    65 ns
synchronizer and change detection                              3 core_clk  24 ns
RESYNC                                                         11          90 ns
watch bit changes again, synchronized                          11          90 ns
ingress reset release in rx_clk                                2           16 ns
first idle match, up to one link word                          4           33 ns
seven more idle words                                          28          228 ns
link alignment and its synchronizer                            3           24 ns
total                                                                      961 ns
=============================================================  ==========  =========

The elastic FIFO's flush ends within 21 cycles of the ingress reset release
(section Flush time), before the lanes can align and the first receive event
is written. The sender sends at least 10 us of idle words after its clock
starts, so the link is aligned long before the first frame, and the 100 us
limit holds with a large margin. The link unit testbench, with the models in
``sim/ecp5``, measured 448 to 513 ns from the clock's return to ``rx_aligned``
after clock stops of 5 us and 20 us.

Shell ports
-----------

adp_clocks
~~~~~~~~~~

==================  =====  ===========  ==================================================
Port                Dir    Clock        Meaning
==================  =====  ===========  ==================================================
ref_clk             in                  30.72 MHz reference
rst_n               in     async        board reset, active low
rx_soft_reset       in     bus_clk      ingress reset request
core_soft_reset     in     bus_clk      core domain reset
engine_soft_reset   in     bus_clk      engine domain reset
tx_eclk             out                 245.76 MHz transmit edge clock
core_clk            out                 122.88 MHz
engine_clk          out                 92.16 MHz
bus_clk             out                 61.44 MHz
pll_lock            out    async        PLL lock
board_core_rst      out    core_clk     board reset and lock only
core_rst            out    core_clk     also core_soft_reset
engine_rst          out    engine_clk
bus_rst             out    bus_clk
rx_reset_request    out    core_clk     rx_soft_reset, synchronized
==================  =====  ===========  ==================================================

adp_link_rx
~~~~~~~~~~~

==================  =====  ===========  ==================================================
Port                Dir    Clock        Meaning
==================  =====  ===========  ==================================================
rx_clk_p            in                  forwarded clock pin
rx_lane_p[3:0]      in                  lane pins
core_clk            in
board_core_rst      in     core_clk     resets the receive stream and the ingress sequence
core_rst            in     core_clk     closes the ingress and holds it in reset
rx_reset_request    in     core_clk     ingress reset, level
rx_valid            out    core_clk     receive stream word
rx_kind[2:0]        out    core_clk     receive stream kind
rx_data[63:0]       out    core_clk     receive stream data
rx_alive            out    core_clk     sender clock seen in the last 64 cycles
rx_aligned          out    core_clk     link aligned and ingress released
rx_in_reset         out    core_clk     ingress held in reset
==================  =====  ===========  ==================================================

adp_link_tx
~~~~~~~~~~~

==================  =====  ===========  ==================================================
Port                Dir    Clock        Meaning
==================  =====  ===========  ==================================================
tx_eclk             in                  transmit edge clock
core_clk            in                  tx_eclk divided by 2
core_rst            in     core_clk     clears the FIFO and the framer
tx_valid            in     core_clk     result stream word
tx_ready            out    core_clk     low in reset and with 512 words queued
tx_kind[1:0]        in     core_clk     0 header, 1 data, 2 last data word
tx_data[63:0]       in     core_clk     result stream data
frame_sent          out    core_clk     one cycle as a frame's CRC word is committed
tx_clk_p            out                 forwarded clock pin
tx_lane_p[3:0]      out                 lane pins
==================  =====  ===========  ==================================================

adp_afifo
~~~~~~~~~

``WIDTH`` sets the word width and ``DEPTH_LOG2`` the depth, which is
``2**DEPTH_LOG2`` words plus one word in the read register.

==================  ======  ===========  ==================================================
Port                Dir     Clock        Meaning
==================  ======  ===========  ==================================================
wr_clk, rd_clk      in                   write and read clocks
wr_rst, rd_rst      in      own clock    side resets, asynchronous assert
wr_valid            in      wr_clk       write handshake
wr_ready            out     wr_clk       write handshake
wr_data             in      wr_clk
rd_valid            out     rd_clk       read handshake, first word fall through
rd_ready            in      rd_clk       read handshake
rd_data             out     rd_clk       registered
wr_flushing         out     wr_clk       flush in progress, seen from the write side
rd_flushing         out     rd_clk       flush in progress, seen from the read side
==================  ======  ===========  ==================================================

A word written while the read side is idle reaches ``rd_valid`` after the two
synchronizer flops and the read register, three or four read clock cycles.
``adp_sync`` is a two-flop synchronizer of ``WIDTH`` bits with ports ``clk``,
``d`` and ``q``. Each bit is synchronized on its own, so a bus must be a
level that changes rarely or a Gray code. ``adp_reset_sync`` has ports
``clk``, ``rst_in`` and ``rst``.

Link events that meet
---------------------

The table gives the outcome wherever two events can meet at the links or at a
domain reset. The rules behind them are those of the specification (sections
Sequence and errors and Domain resets) and of sections Ingress framing, Egress
framing and Resets above. The test column names the test that shows the
outcome, and none means that no committed test does.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Events
     - Outcome
     - Test
   * - Sync word inside an open frame
     - An accepted frame ends with status 3, with its tag when its header was
       taken and with an invalid tag when it was not. A refused frame cut
       before its header ends with status 5 and an invalid tag. The sync
       word starts the next frame.
     - tb/top table_reuse (payload cut)
   * - Frame start with no free report buffer half, no free pair-list slot
       or no room in the sequence queue
     - The frame is refused with status 5 and its tag, or with an invalid tag
       when its header fails or is cut.
     - tb/top burst and overload
   * - Frame start less than one report interval after the previous one
     - The frame counts in ``early_starts`` and is accepted when a buffer
       half and a slot are free.
     - tb/top burst
   * - Error results while the sequence queue is full
     - They merge as the specification states, each result naming its first
       sequence number, first tag and count.
     - tb/top flood and flood_long
   * - Sender's clock stop inside a frame
     - The frame ends with status 3 and its tag. A stop inside the header
       gives status 3 with an invalid tag, or no result when the sync word
       is still in the ingress gearing.
     - tb/top clock_stop and full_load_mixed
   * - Sender's clock stop just after a frame's last word
     - The drain delivers every word that crossed before the stop, so the
       frame keeps its EOF and its result.
     - none
   * - Ingress soft reset and an open frame
     - The frame ends with status 3, with its tag once the header was taken
       and with an invalid tag before. A frame whose sync word is flushed gets
       no result. A reset with no frame on the link ends nothing.
     - tb/top reset_rx and reset_rx_sweep
   * - Ingress soft reset during the drain after a clock stop
     - The drain ends at once. A stop is declared only after 64 quiet
       core_clk cycles, by which time every word written before the stop has
       left the elastic FIFO, so the outcome is that of the clock stop alone,
       with one STOP word.
     - none
   * - Ingress soft reset while the sender's clock is stopped
     - The ingress stays in WAIT_CLOCK until the bit is cleared and the clock
       runs, and sends no second STOP word.
     - none
   * - Ingress soft reset in RESYNC or WAIT_RUN
     - The request is taken in the cycle after the sequence reaches RUN. The
       sequence sends one STOP word, which ends no frame because no word has
       left the elastic FIFO since the reset, and starts again from
       WAIT_CLOCK. ``rx_in_reset`` is low for those two core_clk cycles, and
       a STATUS read can see it.
     - none
   * - Loss-of-alignment declaration and a clock stop
     - When both reach RUN in one cycle, or the clock stops during the close
       of a realignment, the close goes on as at a clock stop, and the frame
       open at the cut ends with status 3. A declaration in the same cycle as
       the stop does not count as a realignment. The declaration is cleared by
       the ingress reset that ends the close, and the search starts once the
       clock runs again.
     - tb/top realign_at_stop
   * - Loss-of-alignment declaration and an ingress soft reset
     - Whichever reaches RUN first starts the one close, and a request in the
       same cycle makes it a reset, not a realignment. A request during the
       close of a realignment holds the ingress in WAIT_CLOCK until the bit is
       cleared, with one STOP word.
     - tb/top realign_reset_rx
   * - Loss-of-alignment declaration and a core reset
     - The close runs as for a core reset, and the reports in flight end as
       the specification's core reset table gives. A core reset during the
       close of a realignment ends the frames of the close with status 6 as
       for a frame open at the cut of a core reset, and the ingress waits in
       WAIT_CLOCK until the core reset ends.
     - tb/top realign_reset_core
   * - Loss-of-alignment declaration and an engine soft reset
     - Independent: the realignment touches only the ingress, and the engine
       reset ends with status 6 the reports that it drops, each in its
       sequence order.
     - tb/top realign_reset_engine
   * - Loss-of-alignment declaration with the sequence queue full
     - The status 2 or 1 result of the open frame and the status 7 junk run
       are errors like any other and merge as the specification states. The
       realignment adds no message of its own.
     - tb/top realign_flood
   * - Core reset and a result on the link
     - The result is cut and idle words follow. It is sent again whole with
       status 6 once the reset ends. ``frame_sent`` pulses only when the CRC
       word entered the output register before the reset.
     - tb/top reset_core and reset_core_sweep, tb/unit/link, tb/unit/order
   * - Core reset and the ingress
     - The ingress is closed as for an ingress reset, and the reports in
       flight end as the specification's core reset table gives. A core reset
       in RESYNC or WAIT_RUN returns the sequence to WAIT_CLOCK without a STOP
       word.
     - tb/top reset_core_sweep
   * - Engine reset and the grids and pair lists
     - As the specification states: every report whose first grid word has
       entered the grid FIFO and whose pair list has not come back ends with
       status 6.
     - tb/top reset_engine
   * - Core and engine resets together
     - Every sequence number still gets exactly one result, status 6 for
       each report that either reset lost.
     - model/ordering mixed_resets (protocol only)

.. include:: registers.rst
