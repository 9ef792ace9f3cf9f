Floorplan
=========

The shell sits in three regions of the LFE5U-85F beside its pins, and the core
is placed around them. The rectangles are the same in both images, and no other
cell may be placed inside them, so no core logic competes with the shell for
its tiles. The floorplan is applied by ``syn/floorplan.py`` before placement and
checked by ``syn/floorplan_check.py`` after routing. ``syn/pnr.sh`` runs both
scripts for every image, and neither script reads the image parameters.

Device
------

Coordinates are nextpnr-ecp5 tile columns (x) and rows (y), with row 0 at the
top edge.

===================  ==============================================================
Resource             Sites
===================  ==============================================================
logic tiles          columns 2 to 124, rows 2 to 93 except the block rows below
one logic tile       four slices, eight LUT4 and eight registers
MULT18X18D           rows 10, 34 and 58, 52 sites each in columns 4 to 119
DP16KD               rows 22, 46, 70 and 82, 52 sites each in columns 4 to 120
EHXPLLL              (1, 4), (125, 4), (2, 94) and (124, 94)
edge clock dividers  (0, 46) for bank 6 and (126, 46) for bank 3
===================  ==============================================================

Every register of a logic tile must share one clock net and one set/reset net
in nextpnr-ecp5, and the registers of one slice share one clock enable. Regions
are therefore filled to about 60% of their LUTs, which leaves each control set
room for whole tiles.

Shell regions
-------------

===========  ================  ================  ======================================
Region       Columns           Rows              Contents
===========  ================  ================  ======================================
ingress      2 to 31           35 to 57          ``link_rx``, its elastic FIFO in row 46
egress       120 to 124        44 to 75          ``link_tx``, its FIFO at (120, 46) and
                                                 (120, 70)
host         64 to 104         2 to 9            ``bus`` and ``clocks``
===========  ================  ================  ======================================

The cells of each unit come from the packed netlist of either image, which are
the same because the shell modules synthesize identically (see Checks). The
use below is that of seed 1 of both 52-bin images of release 2.3 (commit
7448d9f), as the floorplan check reports it.

===========  ==========  =====  ========  ========  =====  ==============  =========
Region       Logic rows  Tiles  LUT4 use  capacity  fill   registers       DP16KD
===========  ==========  =====  ========  ========  =====  ==============  =========
ingress      22          660    3,131     5,280     59%    1,481 of 5,280  2 of 13
egress       29          145    657       1,160     57%    458 of 1,160    2 of 2
host         8           328    1,181     2,624     45%    1,557 of 2,624  none
===========  ==========  =====  ========  ========  =====  ==============  =========

The LUT4 counts include the carry cells that nextpnr adds at the ends of carry
chains and the tristate inverters of the host pins. Each region is derived in
the same way. Its rows follow the pins, and its width is the smallest that
holds the unit at no more than 60% fill of its LUTs and of its registers:

``columns = ceil(max(LUT4, registers) / (8 x logic rows x 0.6))``

The ingress pins (``rx_clk_p`` and the four lanes) use pairs in rows 47 to 56
of bank 6. The link receiver holds 3,131 LUT4 with the ingress close and the
loss-of-alignment watch, so the region takes all 22 logic rows between
multiplier rows 34 and 58 (rows 35 to 57, around block RAM row 46) and needs
30 columns. They start at column 2 beside the pins and include the 13 block
RAM sites of row 46 in that span. The receiver held 2,991 LUT4 in the first
version of the watch and 3,132 once each lane had a watch window of its own,
61% of the 29 columns then given, so the region grew by one column. A first
rectangle of rows 44 to 57 and columns 2 to 19 had been sized for the receiver
before the close (1,106 LUT4). It held 3,003 LUT4 on 1,872 sites, and the
static placer gave up legalising after about ten minutes.

The egress pairs lie in rows 47 to 71 of bank 3. Columns 120 to 124 are the
logic columns to the right of the last multiplier column, so a strip there
takes no multiplier site in row 58 whatever its height. 650 LUT4 need 28 logic
rows in five columns. Rows 44 to 75 cover every egress pin and give 29 logic
rows, and they hold the block RAM sites at the right end of rows 46 and 70.

The host region lies above multiplier row 10, which leaves eight logic rows.
Its registers set its width. The counter snapshot holds 20 words twice in
core_clk, once as they arrive from the order and link health units across the
device and once as the snapshot itself, so 1,557 registers need 41 columns,
placed over the host pins in columns 71 to 96 of bank 1. Its reset
synchronizers drive core_rst and engine_rst across the device. The region had
25 columns (74 to 98) while the snapshot held 12 words and the unit 1,023
registers.

The PLL, the clock dividers and the I/O cells of the shell have one site each
or are placed by the pins, so they are in no region. nextpnr-ecp5 puts them at
the same sites in both images: the PLL at EHXPLL_UR (125, 4), the ingress edge
clock synchronizer and divider at (0, 47) and (0, 46), and those of the egress
link and core_clk at (126, 47) and (126, 46).

Multiplier sites
----------------

No shell rectangle holds a MULT18X18D site. The 51 engine multipliers therefore
keep 52 sites in row 58, and the 64 transform multipliers keep the 104 sites of
rows 10 and 34.

Core constraints
----------------

The core is placed freely outside the shell regions, except that the 64
multipliers of the delay transform and the array DFT are held to multiplier
rows 10 and 34, the order unit's logic to a region of its own, the order
unit's LUT RAM to a block of tiles inside that region, and the rest of the
core's LUT RAM to a lattice of tiles of its own. The other
placements of the architecture were tried one at a time, each against the same
netlists and seeds, and none is kept. The table
gives core_clk and engine_clk after routing in MHz and the router's time, for
seed 1 and, where a second figure is given, seed 2. The targets are 122.94 and
92.17 MHz.

===========================================  =====  ====================  ====================  ===========
Constraint beside the shell regions          Image  core_clk              engine_clk            routing, s
===========================================  =====  ====================  ====================  ===========
none                                         32     136.50, 136.00        136.28, 139.28        700, 590
none                                         64     146.76, 121.71        123.12, 145.03        2,267, 339
transform multipliers (rows 10, 34)          32     120.60, 141.54        119.01, 118.23        126, 169
transform multipliers (rows 10, 34)          64     155.91, 136.20        130.38, 114.48        212, 195
engine multipliers (row 58)                  64     130.63                129.77                907
grid pool (rows 70, 82)                      64     130.24                132.73                257
report buffer and corner turn (rows 22, 46)  64     125.42                138.20                508
transform and engine multipliers             64     139.51                129.20                297
transform multipliers, grid pool             64     113.06                128.19                129
transform and engine multipliers, grid pool  64     133.71                126.89                198
all four                                     32     120.83                126.87                181
all four                                     64     120.71                126.04                343
===========================================  =====  ====================  ====================  ===========

One seed moves core_clk by up to 25 MHz, so a constraint is kept only for a
gain seen in every run. Holding the transform multipliers cut the routing time
by a factor of 1.7 to 11 in all four runs and left core_clk within the spread
of the seeds. It lowered engine_clk in three of the four runs, by up to 31 MHz,
and engine_clk still keeps a margin of 24%. It is kept for the routing time.

The other three were tried on the 64-element image and seed 1 only. Each
lowered core_clk against the same run without it: the engine multipliers by 16
MHz beside the shell alone and beside the transform multipliers, the grid pool
by 17 and 43 MHz, and the report buffer and corner turn by 21 MHz. None showed a
gain in core_clk, so none is kept. Left free, the engine multipliers fill most
of row 58 and take the rest from the sites of rows 34 and 10 that the
transforms leave. On the eight 52-bin seeds of release 2.0 (ba46bee), 31 to 39
of them lie in row 58, 11 to 20 in row 34 and up to two in row 10.

The order unit
~~~~~~~~~~~~~~

=============  ================  ================  ==========================================
Region         Columns           Rows              Contents
=============  ================  ================  ==========================================
order          40 to 75          35 to 57          LUTs and registers of ``order``
order_lut_ram  40 to 75          54 to 57          LUT RAM of ``order``, whole tiles
=============  ================  ================  ==========================================

The order unit decides the close of every frame from registers of its own and
the ingress events, and releases the frame's slot and buffer half in the same
cycle. Left free, its 2,846 LUTs spread over about 50 columns between the
ingress region, the report buffer and the result unit, and this path was the
worst core_clk path of every seed of run 10, with 5.5 to 7.8 ns of routing
between five LUTs. It missed core_clk on one seed of each image (107.56 and
117.61 MHz).

The region takes the 22 logic rows between multiplier rows 34 and 58, beside
the ingress region, and 36 columns, so the unit fills it to 45% of its LUTs and
leaves room for the core logic that passes through. Its block RAMs (the
report buffer) stay free, because the 16 of the 64-element image do not fit in
the block RAM sites of row 46 inside it. A register of the order unit that is
packed with a LUT of another unit on DI, such as the pair-list FIFO's LUT RAM
output, follows that LUT's region. The pre-place script marks every fabric
cell with its region (attribute ``FLOORPLAN_REGION``) and the check after
routing reads the mark, because a placed register no longer shows which LUT it
was packed with. The placer can still put a few order cells just outside the
region although they carry its mark, so a core region's strays are reported
but do not fail the run. Only the shell regions are locked. In release
2.0 (ba46bee) two of the eight 52-bin seeds had strays, all of them LUTs: one
a column to the right of the region on 32-element seed 1, and on 64-element
seed 4 one there and one three rows above the region.

On the run 10 netlists the region lifted the two failing seeds to 124.72 and
124.21 MHz, and the worst path became the error counters' path from the order
unit to the counter snapshot in the host region (3.3 to 3.8 ns of routing, then
five LUTs of the compare). The counter values are therefore registered beside
the snapshot before the compare. One of four trial seeds (32-element seed 1)
did not leave the static placer's legalisation in 50 minutes with a region of
31 columns. Run 11 has the region of 36 columns and the registered counter
values, and all eight of its seeds meet core_clk at 143.00 to 151.08 MHz
(runs/pnr-11-order-region.md).

The order unit's LUT RAM (the sequence queue, 100 blocks of 16 x 4 bits in both
images) takes the bottom four logic rows of the order region, and no other cell
may use these tiles. The static placer puts a LUT RAM block only on a tile
whose lower three slices hold no cell of another cluster (a carry chain, a LUT
with the register it feeds, or another LUT RAM block). It places every cluster
before the single cells, never moves a placed cluster, and does not stop
searching while a cluster has no such tile. On the 52-bin 32-element image and
seed 2 the order unit's clusters and those of core logic passing through had
used all 792 tiles of the order region, with nine of its LUT RAM blocks still
unplaced, and the placer searched for over an hour (run record *Static placer
stall on the 52-bin 32-element image*). The block has room for one LUT RAM
block in each of its 144 tiles, and ``syn/floorplan.py`` stops a run that has
more blocks than that. The registers and the fourth slice of these tiles stay
unused.

The block lies along an edge of the region so that it does not split the order
logic. A block of columns 56 to 61 across all rows, where the placer had put
most of the blocks, left the free buffer logic on both sides of it. That path
then crossed the block twice and lowered core_clk by 16.7 and 17.6 MHz on the
two seeds that had run without it.

The core's LUT RAM
~~~~~~~~~~~~~~~~~~

The other 345 LUT RAM blocks of the core (the engines' delay lines, the array
DFT's column and beam memories, the grid and pair-list FIFOs) are placed on a
lattice of tiles of their own, region ``core_lut_ram``. It takes every other
tile (even columns) of every fourth logic row (rows 5, 9 and so on up to 93)
outside the shell rectangles and the order rectangle, 1,162 tiles, and only
the blocks and the registers that their read outputs feed on DI may use them.
Every block therefore finds a free tile within a column and two rows of any
point of the core outside those rectangles, so no region of the core can run
out of LUT RAM tiles and stall the static placer as the order region did. Three
rows in four stay whole for carry chains, which run along a row.
``syn/floorplan.py`` stops a run that has more blocks than lattice tiles.

The lattice reserves 9,296 LUT and as many register sites, 11% of the device's
83,640. In release 2.1 (78351e2) the 345 blocks took 345 of the 1,162 tiles on
every 52-bin seed, with 2,070 LUT cells and 520 (32-element) or 521
(64-element) registers, while the whole design fills about a third of the
device (28,848 and 29,659 LUT4).

Multiplier control pins
~~~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 routes every pin tied to a constant from one device-wide net per
value. The clock, enable and reset pins of a MULT18X18D are reached only through
the few control wires of its tile, and ``adp_mult18`` tied ten of them to a
constant in each of the 115 multipliers. On the 32-element image the router
then spent most of its time ripping up and rerouting these arcs: on 52-bin seed
4 of run 12, 765 arcs of the constant-0 net each visited more than 20,000 wires
in the last 2,600 s of its 2,876 s. ``adp_mult18`` now leaves open the pins
that no register selects, and drives the reset pin from a register of its own
that powers up low and never rises. The constants left at the block are the
enable and the sign and source selects (run record *Router congestion at the multiplier
control pins*).

The regions lengthen two kinds of core_clk path. In four of the runs (the
shell alone on seed 1 in both images, and the engine or the report buffer
constraint) the worst path leaves the egress region on ``frame_sent``, a
register of ``link_tx`` at column 120, and crosses 3 to 4 ns of routing into
the order unit's queue logic. In the run without core constraints on the
64-element image and seed 2 it starts at the board core reset, which now comes
from the host region at the top of the device.

Placement of the shell
----------------------

The placer places the shell inside its regions together with the core, so the
shell's placement within the rectangles can differ between the images. Only
the rectangles, the fixed sites and the shell netlist are the same.

nextpnr-ecp5 packs a LUT and the register it alone drives into one slice, even
when they belong to different units. Such a pair cannot be placed when its two
units lie in different regions, and the placers do not report it as such. The
static placer then did not finish legalising in 15 minutes, and the heap
placer stopped on the LUT after 10,001 attempts. The three status outputs of ``link_rx`` into the
bus synchronizers were such LUTs. They now leave registers, which the clock
crossing needs as well, and ``syn/floorplan.py`` stops a run that has such a
pair.

Membership
----------

A cell belongs to the unit whose instance name begins its name
(``link_rx.``, ``link_tx.``, ``clocks.``, ``bus.``). The names hold only
because synthesis keeps the four shell units as separate modules
(``read_slang --keep-hierarchy`` and ``keep_hierarchy`` on the shell modules in
``syn/synth.sh``). In a flattened netlist a cell is named after one of the nets
it drives, so 88 cells of the order unit's sequence queue carried ``link_tx``
names and two shell registers had top-level names. Carry cells added by the
packer take the unit of their chain, and the tristate inverters of the host
pins go to the host region. A LUT RAM block is packed as a write port cell
(``TRELLIS_RAMW``) and six LUT cells in mode ``DPRAM`` or ``RAMW_BLOCK``, and
all seven go to one LUT RAM region, ``order_lut_ram`` for the order unit's
blocks and ``core_lut_ram`` for every other block. A register that a block
feeds on DI follows it there. The packer's constant drivers
(``$PACKER_GND`` and ``$PACKER_VCC``) belong to no unit and go to the core.
They feed many slices, so the pairing check passes a register that one of them
feeds on DI, as the packer does for one bit of ``link_rx.unseen_held`` in the
shell-only test design.

Checks
------

``syn/floorplan.py`` stops the run when a shell unit is not a separate module
of the netlist or has no region, when a pin of the design matches no pin
prefix of a region, when a region receives no cell, when a carry cell belongs
to no unit, when a LUT and the register it feeds on DI lie in different
regions, when a shell region holds more than 75% of its LUT or register
sites or more block RAMs or multipliers than sites, or when a LUT RAM region
receives more LUT RAM blocks than it has tiles. The rectangle of rows 44 to 57
fails the shell check (3,003 LUT4 on 1,872 sites) within the three minutes of
packing.

``syn/floorplan_check.py`` writes ``floorplan-SEED.json`` beside the routing
report and then fails the run on any violation.

==========================  ==========================================================
Report field                Content
==========================  ==========================================================
``regions``                 for each region its rectangle, and for each cell type the
                            cells of its own units, other cells and the sites it holds
``fixed_sites``             the site of every shell cell outside the fabric
``engine_multipliers``      the site of every MULT18X18D under ``engines.``
``engine_multiplier_rows``  the engine multipliers per row
``tiles``                   placed cells per tile and unit, for the placement picture
``core_strays``             every cell of a core region placed outside it
``violations``              every shell or constrained cell outside its region, every
                            other cell inside a shell region, every unplaced cell and
                            every multiplier site inside a shell region
==========================  ==========================================================

``make sta-test`` runs both scripts' checks that need no placement on the
device, without a full place and route. It packs the shell-only test design
(``tests/cases/sta``), which holds the four shell units and the pins of
``adp_top``, applies ``syn/floorplan.py`` with no core region
(``FLOORPLAN_CORE=none``, because the design has no core hard blocks) and
then checks the shell rectangles for multiplier sites as
``syn/floorplan_check.py`` does. It passes when every cell of each shell unit
is constrained to that unit's region and each shell region takes no other
cells than the tristate inverters of the host pins. These copies of the
scripts with one planted fault each must fail it:

=====================================  ===========================================
Planted fault                          Reported as
=====================================  ===========================================
host region extended to row 10         shell region host takes multiplier sites
``bus`` dropped from the host region   shell units without a region
``rst_n`` pin prefix dropped           pins without a shell region
no netlist                             nextpnr-ecp5 fails and writes no report
=====================================  ===========================================

The planted-fault table adds rows that drop a pin prefix or a unit. A
rectangle that is moved or resized without taking a multiplier site passes
these checks, and so does any fault of the checks after routing
(``syn/floorplan_check.py`` on placed cells), which run in ``make pnr`` only.
The netlist of the test design is kept in ``build/sta-cache`` under a hash of
its sources and tools, so each run of the checks costs one pack of a few seconds.

``syn/pnr_summary.py`` prints each region's use and the engine multiplier rows,
fails when a run has no floorplan report or a violation, and fails unless the
shell modules of the synthesized netlists are the same in all images.
``make shell-netlists`` synthesizes both images at 48 and at 52 bins and runs
``syn/check_shell_netlists.py`` on the four netlists, which fails unless every
shell module is the same in all of them and names the module that differs.

A seed must place and route within half of ``PNR_TIME_LIMIT`` (4,500 s unless
set), so that a placer or router near a stall is seen before the limit stops
it. ``syn/pnr.sh`` writes ``time-SEED.txt`` beside the log. It holds the
seconds from the start of nextpnr-ecp5 at which placement and routing began
(``place_start`` and ``route_start``, stamped by ``syn/pnr_stamp.py`` from the
pre-place and pre-route hooks), the wall time of the whole run (``wall``) and
its exit status (``status``, 124 when the limit stopped it). The summary
prints the packing, placement, routing and wall time of every seed with the
limit that it read, and fails a seed whose wall time exceeds half the limit or
whose record is missing or incomplete. The routing time includes the
post-route check and the writing of the outputs. The log is not used, because
the static placer reports no time of its own and ``SA placement time`` covers
only the refinement.
``syn/placement_png.py`` draws the report as a picture with one color per unit
and the regions outlined.
