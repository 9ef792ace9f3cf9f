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

Each link stays in one bank so that its lanes share one edge clock. Only the P
side of an LVDS pair appears in the RTL. The N side is placed by nextpnr-ecp5
from ``IO_TYPE=LVDS``. Ingress inputs are terminated on chip with 100 ohm.
Egress outputs use the true LVDS drivers, which exist only on the A/B pairs of
the left and right banks.

=============  =====  ====  ====  ====  ========  ==========  =======================
Port           Dir    Bank  P     N     Pair      Standard    Site function
=============  =====  ====  ====  ====  ========  ==========  =======================
rx_clk_p       in     6     H3    J3    PL47A/B   LVDS        PCLKT6_1, edge clock
rx_lane_p[0]   in     6     K2    J1    PL50A/B   LVDS
rx_lane_p[1]   in     6     K3    L3    PL50C/D   LVDS
rx_lane_p[2]   in     6     L2    M1    PL53A/B   LVDS
rx_lane_p[3]   in     6     N1    N2    PL56A/B   LVDS
tx_clk_p       out    3     L25   M26   PR53A/B   LVDS
tx_lane_p[0]   out    3     H24   J24   PR47A/B   LVDS
tx_lane_p[1]   out    3     K25   J26   PR50A/B   LVDS
tx_lane_p[2]   out    3     N26   N25   PR56A/B   LVDS
tx_lane_p[3]   out    3     P23   P22   PR71A/B   LVDS
ref_clk        in     1     D13         PT71A     LVCMOS33    PCLKT1_0
qspi_sck       in     1     A14         PT78A     LVCMOS33
qspi_cs_n      in     1     A15         PT78B     LVCMOS33    pull-up
qspi_io[0]     inout  1     B16         PT83A     LVCMOS33    8 mA, fast slew
qspi_io[1]     inout  1     C16         PT83B     LVCMOS33    8 mA, fast slew
qspi_io[2]     inout  1     A16         PT85A     LVCMOS33    8 mA, fast slew
qspi_io[3]     inout  1     A17         PT85B     LVCMOS33    8 mA, fast slew
rst_n          in     1     B17         PT96A     LVCMOS33    pull-up
irq_n          out    1     C17         PT96B     LVCMOS33    4 mA
=============  =====  ====  ====  ====  ========  ==========  =======================

Banks 3 and 6 run at 2.5 V and bank 1 at 3.3 V. Bank 0 carries no signal.
``syn/adp.lpf`` records the bank voltages with ``BANK`` lines for the board.
nextpnr-ecp5 ignores those lines and derives each bank's VCCIO from its output
standards, so two outputs of different voltages in one bank fail the build. It
does not check that an LVDS output sits on an A/B pair, so the pin table above
is the reference for that rule.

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
sheet value or a board measurement.

=============================================  ==============  ==================
Ingress item                                   Each side       Basis
=============================================  ==============  ==================
half bit time                                  1.017 ns
sender clock to data skew at its pins          -0.200 ns       assumed
board mismatch between clock and lanes         -0.050 ns       assumed, 7 mm
DELAYG compensation residual                   -0.150 ns       assumed
clock to data jitter, half of peak to peak     -0.050 ns       assumed
IDDRX2F setup or hold                          -0.200 ns       assumed
margin                                         0.367 ns
=============================================  ==============  ==================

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

Clocks
------

======================  ============  ==============================  ========================
Clock                   Frequency     Source                          Network
======================  ============  ==============================  ========================
ref_clk                 30.72 MHz     pin D13                         primary
tx_eclk                 245.76 MHz    EHXPLLL CLKOP, ECLKSYNCB        bank 3 edge clock 0
core_clk                122.88 MHz    CLKDIVF 2.0 of tx_eclk          primary
engine_clk              92.16 MHz     EHXPLLL CLKOS                   primary
bus_clk                 61.44 MHz     EHXPLLL CLKOS2                  primary
rx_eclk                 245.76 MHz    rx_clk_p pin, ECLKSYNCB         bank 6 edge clock 0
rx_clk                  122.88 MHz    CLKDIVF 2.0 of rx_eclk          primary
======================  ============  ==============================  ========================

The PLL runs its VCO at 737.28 MHz with ``CLKI_DIV`` 1, ``CLKFB_DIV`` 8 and
the feedback taken from CLKOP (``FEEDBK_PATH`` CLKOP). The output dividers are
3, 8 and 12. The phase detector runs at 30.72 MHz. nextpnr-ecp5 places the PLL
at the upper right site, promotes tx_eclk and rx_eclk to edge clock 0 of banks
3 and 6 on dedicated routing, and derives every constraint above from the
30.72 MHz and 245.76 MHz constraints on the two clock pins.

core_clk is the divided transmit edge clock, so the egress gearing receives
its own clocks and no crossing sits between the core and the transmitter.
All other clocks are treated as asynchronous to each other.

After the PLL locks, a short sequence in ref_clk starts the transmit gearing.
The divider stays in reset until eight ref_clk cycles after the lock is seen,
and the edge clock is stopped from cycle 4 to cycle 11, so the divider leaves
reset in the middle of the stop. Every gearing cell of bank 3 then starts its
word on the same edge clock edge. The core domain leaves reset 16 ref_clk
cycles (0.52 us) after the lock is seen. The ingress gearing goes through the
same steps in core_clk each time the ingress reset ends.

Resets
------

Every domain reset is asserted asynchronously and released after two edges of
its own clock. The soft reset inputs are register levels in bus_clk.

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
core_clk level.

==========  ===============  ===================================================================
State       Ingress reset    Leaves for
==========  ===============  ===================================================================
WAIT_CLOCK  asserted         RESYNC when the watch bit changes and no request is pending
RESYNC      asserted         WAIT_RUN after 11 cycles, with the edge clock stopped in cycles 1
                             to 8 and the divider and gearing reset in cycles 3 to 6
WAIT_RUN    asserted         RUN when the watch bit changes again
RUN         released         FLUSH on a request, DRAIN after 64 cycles without a change
DRAIN       released         FLUSH after 4 cycles with no word from the elastic FIFO
FLUSH       asserted         WAIT_CLOCK once the FIFO read side is flushing, sending one STOP
==========  ===============  ===================================================================

core_rst puts the sequence in WAIT_CLOCK without a STOP word. ``rx_in_reset``
is high in WAIT_CLOCK, RESYNC and WAIT_RUN, so no receive word other than the
STOP word appears while it is high. ``rx_alive`` is low from core_rst until the
watch bit first changes, and after 64 core_clk cycles without a change.
``rx_aligned`` is high while the link is aligned and the ingress reset is
released. The three status outputs leave registers one core_clk cycle after
the state they show, because the bus samples them in bus_clk and a decoded
state could be caught in a glitch.

The watch bit is bit 2 of a free-running Gray count in rx_clk, which has no
reset, so each of its levels lasts eight rx_clk cycles. A drain after a clock
stop delivers every word that crossed before the stop, so a frame that ended
just before the stop still gets its EOF.

Paired flush
~~~~~~~~~~~~

Every ``adp_afifo`` flushes both sides together. A reset on either side raises
a request that is synchronized into the other side, and each side clears its
pointers and its synchronizer chain on every clock edge while it is flushing.
The request stays up until the other side's acknowledge returns, and the
acknowledge stays up until the request has dropped, so both sides see the
whole handshake. Pointers are never cleared asynchronously. An asynchronous
clear would move the write pointer under a read side whose clock still runs
while the write clock is stopped.

``wr_flushing`` and ``rd_flushing`` are high from a reset on either side until
both handshakes are complete. While a side is flushing its port takes no
transfer, so ``wr_ready`` or ``rd_valid`` is low. Words in the FIFO when the
flush starts are lost. A flush takes about three cycles of each clock to reach
the other side and about ten cycles of the slower clock in all.

Clock crossings
---------------

=====================  ==============  ==============================  ==============================
From                   To              Signal                          Structure
=====================  ==============  ==============================  ==============================
rx_clk                 core_clk        receive events                  adp_afifo, 512 x 67
rx_clk                 core_clk        watch bit                       adp_sync
rx_clk                 core_clk        link aligned                    adp_sync
core_clk               rx_clk          ingress reset                   adp_reset_sync
core_clk               rx edge         edge clock stop, divider and    ECLKSYNCB STOP, CLKDIVF and
                                       gearing reset                   IDDRX2F RST, held 4 cycles
ref_clk                tx edge         edge clock stop, divider reset  ECLKSYNCB STOP, CLKDIVF RST
PLL lock               ref_clk         lock                            adp_sync
rst_n, lock, ref_clk   each domain     domain reset                    adp_reset_sync
bus_clk                core_clk        rx_soft_reset                   adp_sync
bus_clk                core_clk        core_soft_reset                 adp_reset_sync
bus_clk                engine_clk      engine_soft_reset               adp_reset_sync
either FIFO side       other side      flush request, acknowledge      adp_sync inside adp_afifo
either FIFO side       other side      Gray pointer                    two flops inside adp_afifo
=====================  ==============  ==============================  ==============================

A Gray pointer stays correct only while the routed delay from its source flop
to the first synchronizer flop is shorter than one period of the faster clock
(8.14 ns). In the shell's own placement the longest rx_clk to core_clk path is
0.97 ns, a Gray pointer bit of the elastic FIFO.

Relock time
-----------

Relock is the time from the return of the sender's clock to an aligned link.
The figures below are worst cases at 122.88 MHz, where one cycle is 8.14 ns.

=============================================================  ==========  =========
Step                                                           Cycles      Time
=============================================================  ==========  =========
watch bit changes                                              8 rx_clk    65 ns
synchronizer and change detection                              3 core_clk  24 ns
RESYNC                                                         11          90 ns
watch bit changes again, synchronized                          11          90 ns
ingress reset release in rx_clk                                2           16 ns
first idle match, up to one link word                          4           33 ns
seven more idle words                                          28          228 ns
link alignment and its synchronizer                            3           24 ns
total                                                                      570 ns
=============================================================  ==========  =========

The FIFO flush completes in about ten cycles while the lanes align. The sender
sends at least 10 us of idle words after its clock starts, so the link is
aligned long before the first frame, and the 100 us limit holds with a large
margin. A loopback simulation of the two links with the models in
``sim/ecp5`` and a 20 us clock stop measured 0.47 us from the clock's return to
``rx_aligned``.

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
core_rst            in     core_clk     resets the receive stream and the ingress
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

.. include:: registers.rst
