Clock and reset plan
====================

A 30.72 MHz radio reference feeds one PLL, which makes the transmit edge
clock, the engine clock and the register bus clock. The core clock is the
transmit edge clock divided by two, so the egress gearing receives its own
clocks and no crossing sits between the core and the transmitter. The ingress
side runs on the sender's forwarded clock through an edge clock and a divider
of its own. No PLL sits in that path, because a PLL's lock time is far beyond
the relock limit.

Clocks
------

=============  ==========  =================================  ==================  ==========================================
Clock          Frequency   Source                             Network             Logic
=============  ==========  =================================  ==================  ==========================================
ref_clk        30.72 MHz   pin D13                            primary             PLL reference, transmit gearing start
tx_eclk        245.76 MHz  EHXPLLL CLKOP through ECLKSYNCB    bank 3 edge clock   egress gearing edge clock
core_clk       122.88 MHz  CLKDIVF 2.0 of tx_eclk             primary             transforms, order, results, egress link
engine_clk     92.16 MHz   EHXPLLL CLKOS                      primary             grid pool, engines
bus_clk        61.44 MHz   EHXPLLL CLKOS2                     primary             register bus, host port
rx_eclk        245.76 MHz  pin H3 through ECLKSYNCB           bank 6 edge clock   ingress gearing edge clock
rx_clk         122.88 MHz  CLKDIVF 2.0 of rx_eclk             primary             ingress gearing, alignment, framing
=============  ==========  =================================  ==================  ==========================================

rx_eclk and rx_clk run at the sender's frequency, which drifts against ours.
core_clk also runs the ingress reset sequence, the clock watch and the
counters, and rx_clk writes the elastic FIFO. nextpnr-ecp5 places the PLL at
its upper right site (``EHXPLL_UR``), promotes tx_eclk and rx_eclk to edge
clock 0 of banks 3 and 6, and puts the five other clocks on primary clock
networks through DCCA buffers, as the pack log of either image shows. It
derives every clock constraint from the ``FREQUENCY`` constraints of
``ref_clk`` and ``rx_clk_p``.

core_clk and tx_eclk form one domain, and every gearing cell checks its
divided clock against its edge clock (interface document, section Routed
figures). The same holds for rx_clk and rx_eclk. All other clocks are
asynchronous to each other. engine_clk and bus_clk come from one VCO at a
ratio of 3 to 2, but nextpnr-ecp5 does not time paths between PLL outputs, so
every path between them passes a synchronizer of the crossing table
(interface document, section Clock crossings).

PLL settings
------------

============  =====  ==================================
Parameter     Value  Result
============  =====  ==================================
CLKI_DIV      1      phase detector at 30.72 MHz
CLKFB_DIV     8      \-
FEEDBK_PATH   CLKOP  VCO at 737.28 MHz
CLKOP_DIV     3      tx_eclk
CLKOS_DIV     8      engine_clk
CLKOS2_DIV    12     bus_clk
============  =====  ==================================

The feedback is taken from CLKOP, so the loop holds CLKOP at ``CLKFB_DIV``
times the phase detector frequency. The VCO then runs at 30.72 MHz /
``CLKI_DIV`` x ``CLKFB_DIV`` x ``CLKOP_DIV``, and each output at the VCO
frequency divided by its own divider. The phase detector, the VCO and every
output lie inside the limits that ecppll of Project Trellis applies: 3.125 to
400 MHz for the phase detector, 400 to 800 MHz for the VCO and 10 to 400 MHz
for an output. Each output has ``CPHASE`` 1 and ``FPHASE`` 0. Their relative
phase is not used, because no path between PLL outputs is timed. The loop
filter attributes (``ICP_CURRENT``, ``LPF_RESISTOR``, ``MFG_ENABLE_FILTEROPAMP``
and ``MFG_GMCREF_SEL``) are those that ecppll writes, and the
``FREQUENCY_PIN`` attributes repeat the frequencies above for the tools.

Transmit gearing start
----------------------

After the PLL locks, a short sequence in ref_clk starts the transmit gearing.
The lock passes a two-flop synchronizer into ref_clk, and the cycles below
count from the first ref_clk edge at which it is seen.

================  =============================================================
ref_clk cycles    Action
================  =============================================================
0 to 7            CLKDIVF held in reset
4 to 11           tx_eclk stopped at its ECLKSYNCB
16                transmit gearing started, core domain reset released two
                  core_clk edges later
================  =============================================================

The divider leaves reset in the middle of the stop, so every gearing cell of
bank 3 starts its word on the same edge clock edge. The core domain thus
leaves reset about 0.52 us after the lock is seen. A loss of lock clears the
sequence, which runs again after the next lock. The ingress gearing goes
through the same steps in core_clk before each release of the ingress reset
(interface document, section Resets).

Resets
------

The board reset, the PLL lock and the transmit gearing start assert the domain
resets asynchronously. Every domain reset is released through the two flops of
an ``adp_reset_sync`` on the second edge of its own clock after its last source
is gone. Every unit of the core and engine domains registers its domain reset
once more and leaves reset one edge later (interface document, section
Resets).

==============  ===========  ==========================================================  =======================
Reset           Clock        Sources                                                     Synchronizer
==============  ===========  ==========================================================  =======================
bus_rst         bus_clk      ``rst_n`` low, PLL unlocked                                 bus_reset_sync
engine_rst      engine_clk   ``rst_n`` low, PLL unlocked, ``engine_soft_reset``          engine_reset_sync
board_core_rst  core_clk     ``rst_n`` low, PLL unlocked, transmit gearing not started   board_core_reset_sync
core_rst        core_clk     the sources of board_core_rst, ``core_soft_reset``          core_reset_sync
ingress reset   rx_clk       the ingress reset sequence in core_clk                      ingress_reset_sync
==============  ===========  ==========================================================  =======================

The soft resets are the bits of the CONTROL register in bus_clk. Each passes a
two-flop ``adp_sync`` into its domain's clock first. The core and engine bits
(``core_request_sync``, ``engine_request_sync``) then enter the flops of their
reset synchronizer as a level of that clock, so core_rst and engine_rst rise
and fall on an edge of their own clock, the fourth after the write, or the
fifth when the first synchronizer flop resolves late. The ingress sequence and
the order unit read core_rst as data, and an assertion between two edges could
leave their registers in different states. ``rx_soft_reset`` reaches the
ingress reset sequence as ``rx_reset_request``. That sequence also holds the
ingress reset while core_rst is asserted and while the sender's clock is
stopped, and it releases the reset only once that clock runs (interface
document, section Resets). ref_clk has no reset. The transmit gearing start
depends only on the PLL lock.

Some registers have no reset at all: the flops of every ``adp_sync``, the
free-running Gray count in rx_clk that the clock watch samples, and the counter
snapshot registers. The counters and the sequence queue are cleared by
board_core_rst only, so a core soft reset leaves them running.

Release order
~~~~~~~~~~~~~

After power-up or a board reset the domains leave reset in the order below.
Steps 3 and 4 take place only after the PLL has locked again. When ``rst_n``
alone was low and the PLL stayed locked, the transmit gearing is still running
and the core domain leaves reset two core_clk edges after ``rst_n`` rises.

====  ===================================================  =======================================
Step  Event                                                Time after the previous step
====  ===================================================  =======================================
1     ``rst_n`` high and PLL locked                        \-
2     bus_rst and engine_rst released                      two edges of bus_clk or engine_clk
3     lock seen in ref_clk                                 two ref_clk edges, from step 1
4     transmit gearing started                             16 ref_clk cycles
5     board_core_rst and core_rst released                 two core_clk edges
6     ingress reset released                               the sender's clock seen and the
                                                           ingress reset sequence run
====  ===================================================  =======================================

The host can therefore reach the registers while the core domain is still in
reset, and counter reads answer DOMAIN until STATUS shows the core out of reset
(Registers and host port, section Counter snapshots). The bus reset clears
CONTROL, so no soft reset is held after a board reset. A board reset or a loss
of lock asserts every domain reset at once, the bus reset among them.

What a reset of each domain does to the reports in flight and to a host access
is given in the specification (section Domain resets).

Checks
------

``syn/check_constraints.py``, run by ``make pins``, reads the two tables of
sections Clocks and PLL settings. It follows the ``FREQUENCY`` constraints of
``syn/adp.lpf`` through every EHXPLLL, ECLKSYNCB and CLKDIVF instance of the
RTL and fails when a clock of the table gets another frequency or none, when a
setting of the table differs from the EHXPLLL parameter, when the phase
detector or VCO figure of the table differs from what the settings give, when
the PLL feedback is not wired to the output that ``FEEDBK_PATH`` names, when a
``FREQUENCY_PIN`` attribute differs from its clock, when a frequency lies
outside the limits above, and when a table row does not fit its columns.
