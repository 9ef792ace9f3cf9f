Pin and bank plan
=================

Both images use one pinout on the LFE5U-85F in the CABGA554 package. The
ingress link enters bank 6 on the left side and the egress link leaves bank 3
on the right side, both at 2.5 V. Each link stays in its bank so that its lanes
share the bank's edge clock. The reference clock, the quad-SPI host port and
the board signals sit in bank 1 on the top side at 3.3 V. The constraints are
in ``syn/adp.lpf``.

Pin assignment
--------------

Only the P side of an LVDS pair appears in the RTL and in the constraints.
nextpnr-ecp5 takes the N side from ``IO_TYPE=LVDS``, so the N ball below is
the other member of the PIO pair in the Trellis database. The ball functions
are the database's dual functions of the P and N balls.

=============  =====  ====  ====  ====  ========  ========================
Port           Dir    Bank  P     N     PIO       Ball functions
=============  =====  ====  ====  ====  ========  ========================
rx_clk_p       in     6     H3    J3    PL47A/B   PCLKT6_1 / PCLKC6_1
rx_lane_p[0]   in     6     K2    J1    PL50A/B   GR_PCLK6_0 / none
rx_lane_p[1]   in     6     K3    L3    PL50C/D   GR_PCLK6_1 / none
rx_lane_p[2]   in     6     L2    M1    PL53A/B   none / none
rx_lane_p[3]   in     6     N1    N2    PL56A/B   none / VREF1_6
tx_clk_p       out    3     L25   M26   PR53A/B   none / none
tx_lane_p[0]   out    3     H24   J24   PR47A/B   PCLKT3_1 / PCLKC3_1
tx_lane_p[1]   out    3     K25   J26   PR50A/B   GR_PCLK3_0 / none
tx_lane_p[2]   out    3     N26   N25   PR56A/B   none / VREF1_3
tx_lane_p[3]   out    3     P23   P22   PR71A/B   none / none
ref_clk        in     1     D13   \-    PT71A     PCLKT1_0
qspi_sck       in     1     A14   \-    PT78A     none
qspi_cs_n      in     1     A15   \-    PT78B     none
qspi_io[0]     inout  1     B16   \-    PT83A     none
qspi_io[1]     inout  1     C16   \-    PT83B     none
qspi_io[2]     inout  1     A16   \-    PT85A     none
qspi_io[3]     inout  1     A17   \-    PT85B     none
rst_n          in     1     B17   \-    PT96A     none
irq_n          out    1     C17   \-    PT96B     none
=============  =====  ====  ====  ====  ========  ========================

The egress outputs sit on A/B pairs of a right-side bank, because only those
pairs have the true LVDS driver. The ingress inputs may use C/D pairs as well,
and lane 1 does. ``rx_clk_p`` is on the PCLKT6_1 clock input, which drives the
bank 6 edge clock with no PLL in the path, and ``ref_clk`` is on the primary
clock input PCLKT1_0.

I/O settings
------------

Every setting below is named in the constraints, so none of them rests on a
tool or device default. The LVDS pairs are the exception, because
nextpnr-ecp5 turns off the pull of both balls of a pair that the constraints
give none. It also turns on the input hysteresis of every single-ended input.

=============  ========  ===========  =====  =====  =====
Port           Standard  Termination  Drive  Slew   Pull
=============  ========  ===========  =====  =====  =====
rx_clk_p       LVDS      100 ohm      \-     \-     none
rx_lane_p[0]   LVDS      100 ohm      \-     \-     none
rx_lane_p[1]   LVDS      100 ohm      \-     \-     none
rx_lane_p[2]   LVDS      100 ohm      \-     \-     none
rx_lane_p[3]   LVDS      100 ohm      \-     \-     none
tx_clk_p       LVDS      \-           \-     \-     none
tx_lane_p[0]   LVDS      \-           \-     \-     none
tx_lane_p[1]   LVDS      \-           \-     \-     none
tx_lane_p[2]   LVDS      \-           \-     \-     none
tx_lane_p[3]   LVDS      \-           \-     \-     none
ref_clk        LVCMOS33  \-           \-     \-     none
qspi_sck       LVCMOS33  \-           \-     \-     down
qspi_cs_n      LVCMOS33  \-           \-     \-     up
qspi_io[0]     LVCMOS33  \-           8 mA   fast   up
qspi_io[1]     LVCMOS33  \-           8 mA   fast   up
qspi_io[2]     LVCMOS33  \-           8 mA   fast   up
qspi_io[3]     LVCMOS33  \-           8 mA   fast   up
rst_n          LVCMOS33  \-           \-     \-     up
irq_n          LVCMOS33  \-           4 mA   slow   none
=============  ========  ===========  =====  =====  =====

The ingress termination is the on-chip 100 ohm differential resistor
(``DIFFRESISTOR=100``). The pulls keep the host port idle while the host is not driving it: SCK low, as in
SPI mode 0, chip select high, and the data lines high, so that an undriven
line reads as 1 at the host, as the testbenches model it.

Banks
-----

=====  ======  =====  ==============================================
Bank   Side    VCCIO  Signals
=====  ======  =====  ==============================================
0      top     \-     none
1      top     3.3 V  ``ref_clk``, host port, ``rst_n``, ``irq_n``
2      right   \-     none
3      right   2.5 V  egress link
4      bottom  \-     none
6      left    2.5 V  ingress link
7      left    \-     none
8      bottom  \-     configuration only
=====  ======  =====  ==============================================

A bank without a VCCIO in the table carries no signal of the design, and its
supply is the board's choice. The ``BANK`` lines of ``syn/adp.lpf`` record the
three supplies. nextpnr-ecp5 ignores them and writes a bank's VCCIO into the
bitstream from the bank's outputs alone, so it sets 2.5 V for bank 3 and
3.3 V for bank 1, fails the build when two outputs of one bank need different
voltages, and writes no VCCIO for bank 6, which has only inputs. The 2.5 V of
bank 6 therefore comes from the board alone.

Board notes
-----------

* Every LVDS pair is routed as a 100 ohm differential pair. The ingress pairs
  need no resistor on the board, and the egress pairs need their 100 ohm
  termination at the precoder's receiver.
* The length difference between a link's clock pair and its lane pairs must
  stay within the board mismatch of the link timing budgets (interface
  document, section Timing budget).
* Balls N2 (VREF1_6) and N25 (VREF1_3) carry the N sides of ingress lane 3 and
  egress lane 2. Banks 3 and 6 use no referenced standard, so these balls are
  routed as pair members and never tied to a reference voltage.
* ``rst_n`` is active low, with an on-chip pull-up. Holding it low resets
  every domain, as does a PLL that loses lock.
* ``irq_n`` is a push-pull output, active low, so it cannot share a wire with
  other interrupt sources.

Checks
------

``syn/check_pins.py``, run by ``make pins``, reads the three tables above and
checks them against ``syn/adp.lpf``, the ports of ``adp_top`` and the Trellis
database of the LFE5U-85F. It fails on any of the following:

* a port missing from the top level, from either table or from the
  constraints, or a constraint for a name that is not a port
* a direction, ball, bank, N ball, PIO name or ball function that differs
  from the top level, the constraints or the database, or a ball used twice
* a standard, termination, drive, slew or pull that differs from the
  constraints, a single-ended port whose pull or whose output drive and slew
  are not named, and any constraint attribute that the plan does not list
* an LVDS port that is not on the true side of a left or right pair, an LVDS
  output that is not on an A/B pair, or a port with a frequency constraint
  that is not on a primary clock pin
* a bank without exactly one row, a bank whose standards need more than one
  VCCIO or another VCCIO than its row, or a ``BANK`` line that differs from
  the row
* a table row that does not fit its columns, a constraint or port declaration
  that it cannot parse, or a missing table
