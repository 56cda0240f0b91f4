Bleak-RMT layout
================

Floorplan
---------

The block is a 2:1 rectangle with its long side east-west. The twelve line-buffer SRAMs form a bank at the
west end, and the logic fills the east part in the order of the data flow: ingest and line-buffer control at
the west mouths of the pin channels, correlator and peak select just east of the bank, the filter east of them,
the record output by the east edge and the APB registers under the north edge. The flow scripts are in
``flow/``, one per stage, and their settings in ``flow/settings.tcl``.

Macro bank
~~~~~~~~~~

Each RM_IHPSG13_1P_512x32_c2_bm_bist is 416.64 x 191.34 um, with all signal pins on its bottom edge on Metal2
and its supplies on Metal4. The two macros of a band face each other across a horizontal pin channel: macro
``2b`` (row ``R_b``) sits above the channel in R0, macro ``2b + 1`` below it in MX, so both pin edges face the
channel. Three bands share a channel:

============ ======================= ==================
channel      bands (west to east)    place
============ ======================= ==================
0            0, 1, 2                 north pair row
1            3, 4, 5                 south pair row
============ ======================= ==================

The macros are found by master and by their instance name (``u_lb.g_macro[m]``), so the script follows the
netlist and never a list of coordinates. Only R0 and MX are used.

Halos are 40 um on the pin edge and 10 um on the other three edges. The pin halo leaves the router room to
fan about 190 pins a macro out of a 416-um edge onto Metal3 before the first cell. Two side halos give the
20-um gaps between columns and between the pair rows, which carry Metal2 and Metal4 north-south routes but no
cells. All halos and gaps are hard placement blockages.

The bank is flush with the west, north and south edges of the core, so its height is the core height and its
width is

``3 x 416.64 + 2 x 20 = 1,289.92 um``

Four macro heights and the gap between the pair rows take 785.36 um of the core height, and the two channels
share the rest. The bank keeps out the same area whatever the channels get, because the spare height only
widens the channel interiors, which are placeable:

``K = (1,289.92 + 10) x (4 x 191.34 + 20 + 4 x 40) = 1,299.92 x 945.36 = 1,228,892 um2``

Channels
~~~~~~~~

Each channel interior (between the two pin halos) carries a partial blockage at 45% density during global
placement, so that only the cells that belong there are placed in it: the write-address and write-data
registers, the tie cells of the macros' test pins and the read capture flops. The legalizer treats every
blockage as hard, so the partial blockages are removed before detailed placement.

Read data leaves a macro 6.4 to 6.7 ns after its clock at the slow corner, so every register whose D pin is
driven by an ``A_DOUT`` pin is placed before global placement in the first two rows outside that macro's pin
halo, in the order of the pins. Two rows are needed because 32 scan flops (16.8 um each) are wider than the
macro. The flop's centre then lies 43 to 54 um from its pin (47 um on average), about the 50 um that the
read path was budgeted with. The macros' tied test pins share tie cells that stand in front of their own
pins (see Tie cells).

Each channel's merge register (64 flops) is placed before global placement at the channel's east mouth, in
eight rows centred on the channel and in bit order, and held there through global placement. Left to the
placer, the merge registers of both channels spread along the channel interiors, and channel 0's read data
then reached the read-data select in channel 1 through the gaps between the macro columns.

Outline
~~~~~~~

Utilization is standard-cell area over the placeable area, which is the core less the union of the macros
grown by their halos. The cell area is that of the synthesized netlist with every register counted at the
area of its scan twin, before repair and the clock tree. At 52% the placeable area must be ``A / 0.52``.

The die is ``2H x H`` and the core is inset by 20.16 um in x (42 sites) and 22.68 um in y (6 rows). Both
margins are whole multiples of the track pitches (0.48 um in x, 0.42 um in y), so tracks laid from the die
corner fall on the cell pins. The die height then solves

``(2H - 40.32) x (H - 45.36) = A / 0.52 + K``

and is rounded to whole rows. The floorplan stage does this from the netlist, and writes the result to
``reports/floorplan.rpt``. A channel must stay at 100 um or more, which holds for any core taller than
985.36 um, so for a cell area above about 0.40 mm2. The outline is fixed at RTL freeze by setting
``die_frozen`` in the settings.

The layout run on the full RTL at ``P = 10`` (31,915 cells, 7,882 registers) gave:

============================== ============================================
quantity                       value
============================== ============================================
cell area, scan flops counted  730,060 um2
placeable area needed          1,403,962 um2
die                            2,358.72 x 1,179.36 um
core                           2,318.40 x 1,134.00 um
channel height                 174.32 um (94.32 um between the pin halos)
utilization as defined         52.14 %
============================== ============================================

Pins
~~~~

Each port is placed on the edge that faces its neighbour, on Metal3 on the west and east edges and on Metal2
on the north and south edges, 4 um apart at the least.

====== ========================================================== ====================================
edge   ports                                                      place
====== ========================================================== ====================================
west   ``pix_*``                                                  beside channel 0
west   ``clk``, ``rst_n``                                         beside channel 1
east   ``rec_*``                                                  middle half of the edge
north  ``pclk``, ``presetn``, ``apb_*``                           over the filter, east of the bank
south  ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``    east of the bank
====== ========================================================== ====================================

Power grid
~~~~~~~~~~

The grid has three levels:

- Metal1 rails (0.44 um) along the rows.
- TopMetal1 straps, 2.8 um wide, running the full core height, VDD and VSS alternating every 37.8 um (75.6 um
  for each net). They are the block's supply pins. The chip's TopMetal2 straps, 150 um apart, cross every one
  of them, so each strap is fed at seven or eight points. Vias join them to the rails.
- Metal5 straps across each macro, 3 um wide, 40 um apart for each net, with the first VDD strap 10 um from
  the macro's lower edge. VDD then crosses the VDD! pins beside the pin edge in either orientation and
  VDDARRAY! elsewhere, and VSS crosses VSS!. Vias join them to the macros' Metal4 pins and to TopMetal1.

TopMetal2 is left to the chip. The stage writes the strap positions to ``reports/grid.rpt``, from which the
IR check can take its feed points. IHP's cells need no well taps, so the flow places none.

Scan
~~~~

Every register is swapped for its scan twin after the floorplan (for example ``sg13g2_sdfrbpq_1`` for
``sg13g2_dfrbpq_1``), with ``SCE`` on ``scan_en``. After the first global placement the registers are
stitched by location into eight chains. A register's clock domain is found by tracing its clock pin back
through buffers and clock gates to ``clk`` or ``pclk``. The core registers are cut into seven slices of equal
count from west to east, and each slice becomes a chain that runs north through its west half and back south
through its east half, so both ends lie near the south edge. The APB registers form chain 7. A synchronizer's
first stage never ends a chain: it is moved one place up. The chain table is written to
``reports/scan_chains.rpt``.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each reset is released through its own ``rst_sync``, whose test bypass multiplexer drives every reset pin of
its domain. Of the 7,882 registers, 2,506 take the core reset (``rst_n``) and 87 the APB reset
(``presetn``). The four synchronizer stages take their port directly, and the other 5,285 registers have no
reset, so their pins are tied high. A synchronizer's output drives only its multiplexer and the scan input
of the next register in its chain, and the multiplexer drives only the root of its tree.

Left to the global placer and repair, the core reset became 542 buffers, mostly ``sg13g2_buf_1``, with reset
pins from 2 to 34 buffers below the multiplexer. Its longest branch reached the filter's multiplier 5.4 ns
after the multiplexer at the slow corner. The placement stage now replaces these buffers with a planned tree
before repair (``flow/reset_tree.tcl``):

- Every reset pin is traced back through buffers to its driver. A driver that is neither a tie cell nor a
  port and drives more than eight registers is a synchronizer's multiplexer, and the buffers below it are
  removed.
- The reset pins are split by location into groups of at most seven. A group is cut across the longer side
  of its box at the median, or at the share of groups on each side when their count is odd, until every
  group fits. A leaf buffer is placed at the centroid of each group.
- The leaf buffers are split the same way into groups of at most eight, the kit's fanout limit, and so on
  up to a single buffer at the centre of all the reset pins.
- A root beside the multiplexer drives a trunk to that buffer, with a repeater every 500 um at most. The
  trunk runs along the root's row first and then turns, so the core trunk stays in pin channel 1 instead of
  crossing the macros.
- Each buffer is the smallest of ``sg13g2_buf_1`` to ``sg13g2_buf_16`` whose drive resistance at the slow
  corner times its net's estimated capacitance is at most 0.2 ns. On extracted wires the worst slew on a
  tree net is then 0.19 ns at the slow corner, under a third of the slew limit there (0.595 ns).
- The tree's cells and nets are marked dont-touch, so the repairs of the placement, clock tree and route
  stages leave them as they are.

Leaves take seven pins rather than eight, so every leaf keeps a place for a register that an ECO adds. The
levels follow from the counts: ``ceil(n / 7)`` leaves for ``n`` reset pins, then ``ceil(k / 8)`` buffers for
the ``k`` buffers below, until one is left. The stage writes the tree to ``reports/reset_tree.rpt``. In run
``r13-reset-tree`` the trees were:

================ ====================================== ======================================
level            core reset, 2,506 pins                 APB reset, 87 pins
================ ====================================== ======================================
leaves           358, 7 pins each, 78 um across         13, 6 or 7 pins, 89 um across
next             45, fanout 7 or 8, 264 um across       2, fanout 6 or 7, 288 um across
next             6, fanout 7 or 8, 843 um across        none
centre           1, fanout 6, 1,431 um across           1, fanout 2
trunk            root and 4 repeaters, about 2.1 mm     root and 1 repeater, about 510 um
depth            9 buffers                              5 buffers
cells            345 buf_2, 57 buf_4, 9 buf_8,          15 buf_2, 2 buf_4, 1 buf_1
                 4 buf_16
================ ====================================== ======================================

The spans are the mean half-perimeters of each level's nets. Where registers are sparse, at the channel
mouths and in the channels, a leaf can take registers from both channels: six of the 358 core leaves span
more than 300 um, the widest 1.0 mm.

Every reset pin of a tree now sits at the same depth, and on extracted wires the core reset reaches its
pins 2.12 to 2.27 ns after the multiplexer at the slow corner. Its recovery slack there rose from +1.77 to
+4.93 ns and its removal slack at the fast corner from +0.35 to +0.96 ns. The 433 tree buffers
(4,523 um2) replaced 564 placer and repair buffers (4,863 um2). Run ``r13-reset-tree`` gives the rest.

An ECO register with a reset must join the leaf of its tree nearest to it that has fewer than eight pins,
so that it keeps the tree's depth and no leaf is split. The netlist update refuses to change a dont-touch
net, so the ECO stage must lift the mark from the tree's nets (``*_tree_*_net``) while it runs, and set it
again once the new registers sit on their leaves.

Tie cells
~~~~~~~~~

The block has 6,620 tied inputs. The reset pins of the 5,285 registers without a reset and three register
data pins are tied high. Every macro has 111 tied pins: the write mask (``A_BM``) and ``A_DLY`` high, and 78
BIST inputs low. Release 1.0 gave each of them a tie cell of its own. The layout now shares them:

- A tie cell drives at most eight pins, the kit's fanout limit.
- Every pin lies within 100 um of the centre of its tie cell, counted as the distance in x plus that in y.
- A tie net stays in one region: the pins of one macro, the cells of one pin channel, or the logic east of
  the bank. No tie net runs along a channel or from one macro to the next.

Global placement still sees a tie cell for every pin, because a shared tie net would pull eight registers
together. Once the cells have their places, ``flow/tie_cells.tcl`` groups the pins of each region and
polarity, and each group keeps one of its cells:

- The pins are cut into two parts across the longer side of their box, the first part holding whole groups
  of eight, until every group holds eight pins or fewer and fits within the reach.
- A cell for logic pins goes to the centre of its group's box in the axes x + y and x - y, which is the
  point whose farthest pin is nearest. A macro's cell stands in the first row outside the pin halo, in
  front of the middle of its group, so it sits in that macro's pin channel.
- A cell that global placement left on a hard blockage (a halo or a gap) is moved by up to 250 um in
  legalization. Its tied pins keep their own tie cell, which is put on the same spot so that both move
  together.
- Repair gives every pin of a net into a block its own tie cell again, so the macros' tie nets are marked
  dont-touch.

Groups are formed within 90 um, which leaves 10 um for legalization. In run ``r14-tie-cells`` the
farthest tied pin after legalization was 92.4 um from its cell, a macro's mask pin.

The reach follows from the macros. The mask pins are one a bit, 11.24 um apart, so eight of them span 78.7
um. Their cell must stand outside the 40-um pin halo, and its centre is then 41.9 um from the pin edge, so
the farthest of the eight is 39.4 + 41.9 = 81.3 um away. With the 10 um for legalization this gives about
90 um, which we round up to 100 um. Two limits bound it from above:

- Capacitance. The tie outputs have no limit of their own in Liberty, so the default of 0.3 pF holds. Eight
  pins take at most 39 fF (``RESET_B`` is 4.8 fF, the macro pins 2.6 to 3.9 fF). Eight wires of 100 um, one
  to each pin, with a router detour of 25%, make 1,000 um, which at 0.173 fF/um (the platform's signal wire
  estimate) and the slow corner's factor of 1.12 is 194 fF. The net then has 233 fF, and the limit would
  allow about 135 um. The longest routed tie net of ``r14-tie-cells`` was 266 um, with eight pins.
- Region. A macro's tie cells stand 132 um from the pins of the macro that faces it across the 174-um
  channel, beyond the reach. The nearest tied pins of two macros in one row are only 28 um apart across the
  column gap, which is why the regions are kept by macro.

A shared tie net into a macro runs up to about 80 um through the pin halo beside the macro's address and
data wires. No check covers crosstalk onto it.

=============================== =================== ===================
tie cells (routed)              release 1.0         shared
=============================== =================== ===================
tie-high, registers             5,288               671
tie-high, macro pins            396                 60
tie-low, macro pins             936                 120
all, with area                  6,620 (48,045 um2)  851 (6,176 um2)
=============================== =================== ===================

The counts are those of run ``r14-tie-cells``. The scan outputs are tied in the RTL as well; their tie cells
drive ports and are left as they are until the chains are stitched.

Placement buffers
~~~~~~~~~~~~~~~~~

In release 1.0 the timing-driven global placer put buffers into the netlist on its trial repairs and kept
them, 5,101 in all, and the place stage's design-rule repair added 522 more. By the nets that they drive:

=========================== ===== ======= ============ ============
nets driven                 nets  loads   release 1.0  this flow
=========================== ===== ======= ============ ============
scan enable                 1     8,033   1,395        1,351
resets                      2     2,593   564          519
SRAM inputs                 158   735     573          433
logic, over 32 loads        89    6,046   1,099        919
logic, 9 to 32 loads        520   8,673   1,467        1,119
logic, 8 loads or fewer     468   2,401   504          396
ports                       2     19      21           0
all                                       5,623        4,737
=========================== ===== ======= ============ ============

The nets and loads are those of release 1.0, and both columns count the buffers of its netlist after the
place stage, before the reset trees. The kit's fanout limit of 8 sets most of these buffers, and the
rest serve slew on long wires, above all the write data and addresses that leave the logic for the bank.
None of them lay on the worst register-to-register paths, which run through the filter's multiplier with
one buffer or none. Only the core reset's recovery path went through 33 of them (see Reset distribution).

So the flow no longer keeps the placer's buffers. Global placement stays timing-driven, but synthesis's
buffers are removed before it and the placer keeps none of its own trial buffers. The place stage then
buffers the placed netlist:

- Design rules are repaired as before, the scan enable's tree included. That tree is left to this repair, about
  1,356 buffers up to 14 deep in release 1.2, and its switching is timed in the capture mode.
- Every SRAM input whose estimated slew is above 0.36 ns, 60% of the SRAM's limit of 0.595 ns, gets a
  ``sg13g2_buf_2`` in front of its pin, just outside the pin halo. Repair leaves some address pins at the end
  of 400-um wires from single gates. Without these buffers one address pin reached 0.600 ns at sign-off.
  In run ``r15-placement-buffers`` the rule took 25 address pins.
- Cells are sized for a setup margin of 0.3 ns. Sizing alone is used, because setup buffering on the
  stitched netlist puts inverter pairs on scan paths, which the ECO's scan netlist cannot follow.

Run ``r15-placement-buffers`` gives the figures. The placement stage ends with 4,737 buffers in place of
5,623, and the worst setup slack after the clock tree rose from +0.74 to +1.00 ns.

Spare cells
~~~~~~~~~~~

The base carries spare cells so that a late fix can be made in metal and vias alone. They stand in 25 modules
on a regular grid over the logic area, and a stage of their own (``flow/spares.tcl``) places them after scan
stitching and before placement's legalization and repair.

Reach. A change made on spares puts a spare gate into a path, with a new wire from the logic to the spare and
one back, each driven by a spare of unit drive. At the slow corner a ``sg13g2_nand2_1`` or ``sg13g2_inv_1``
drives about 4.3 kOhm (its delay table at 0.097 ns input slew), and a signal wire has 0.173 fF/um, so each
micrometre between the logic and its module costs the path about 1.5 ps over both legs. We give that detour a
third of the core clock's worst setup slack at sign-off in release 1.1 (+0.971 ns, ``r31-signoff``), 0.33 ns,
which allows 220 um measured along the routing directions.

At 6.734 ns the same rule gives a third of the trial's +0.153 ns, 0.05 ns or 34 um, which no grid of modules
can serve: it would take about 1,000 modules and 340,000 um2 (design review, finding T2). The speed grade keeps
the grid, the pitch and the module of release 1.2 and the reach of 220 um, because the base's own slack is not
what a change spends. The band mask's paths start and end at registers with their own slack, and the repair
step buffers a unit-drive spare's long wire with a spare ``sg13g2_buf_8``, so the revision met +0.219 ns on the
speed grade's base (``r41-speed-base``) and +0.030 ns in release 2.0 (``r43-signoff``). A change on a path with
less than about 0.33 ns of slack needs those buffers, and they run out first (15 of 25 taken in
``r41-speed-base``, 21 of 25 in ``r43-signoff``, eight of them as clock buffers of the mask's registers). The pin channels still get no spares, because modules at
their mouths made global routing overflow (``r35-spares``), so a change to a channel register takes its
spares up to 1,580 um away.

Grid. The logic area is found by query: from the east edge of the bank's keep-out (x = 1,320.4 um) to the
core's east edge, over the core's full height, 1,018 x 1,134 um. The stage takes the fewest modules whose grid
puts every point of that area within the reach of a module's centre, which is 5 x 5 at a pitch of 204 x 227 um
(215 um at worst). Modules stay out of the bank, the channels, the halos and the gaps. A module whose grid
point lies within 150 um east of a channel mouth moves north or south out of the mouth's span widened by 75 um,
because the channels' read data and merge registers leave the bank there and global routing overflowed with
modules in the mouths (``r35-spares``).

Contents. A module holds what a change of two registers and their next-state logic needs, in the proportions
that the base's own logic uses:

======================= ===== ==========================================================================
kind                    count reason
======================= ===== ==========================================================================
``sg13g2_sdfrbpq_1``    2     the base's scan flop with reset (7,882 registers)
``sg13g2_slgcp_1``      1     a clock gate with test enable, for a new register group
``sg13g2_a21oi_1``      2     AND-OR-INVERT is the base's most used logic (7,280 AOI and AO cells)
``sg13g2_nand2_1``      2     3,556 NAND cells in the base
``sg13g2_nor2_1``       2     2,691 NOR cells
``sg13g2_inv_1``        2     2,501 inverters
``sg13g2_o21ai_1``      2     1,937 OR-AND-INVERT cells
``sg13g2_xnor2_1``      1     1,625 XOR and XNOR cells, for compares and counters
``sg13g2_mux2_1``       1     a select that would cost three other gates
``sg13g2_buf_8``        1     a strong buffer for timing repair of the change
======================= ===== ==========================================================================

Each module's 41 inputs are tied to its own six ``sg13g2_tielo`` cells, eight pins a cell as the base's tie rule
allows, and the outputs are left open. The 25 modules hold 400 spare cells and 150 tie cells, 1.1% and 1.5% of
the 36,490 standard cells with the tie cells counted, and 8,346 um2. The count is bounded by the area as well
as by the reach, because release 1.1's goal of 790,000 um2 left 9,850 um2 above the base's 780,150 um2.

Spare registers take no clock leaf and no scan chain in the base. Their clock, data, scan and reset pins sit
on the module's tie-low net, so they cost no clock power and leave the tree as it was built, and a change
chooses their clock domain and clock gate when it is known. A change then joins each register to a leaf with
room, a reset leaf and a scan-enable leaf with room, and a place in a chain of its own clock, and reroutes those
nets.

Every spare and tie cell is marked do-not-touch and fixed once legalized, so placement's repair, the clock tree,
routing's repair and the ECO stage keep them. The partial blockages of the pin channels are removed before the
stage's legalization, as the place stage does; left in, they pushed the channels' cells out to the mouths.

The distance from every register to the nearest spare of each kind (``make spare-report``, ``r35-spares``):

======================= ============= ============= =============== ===============
kind                    logic, worst  logic, 95%    channels, worst channels, 95%
======================= ============= ============= =============== ===============
scan flop               247 um        183 um        1,543 um        1,448 um
clock gate              265 um        189 um        1,564 um        1,471 um
NAND2, NOR2             275, 283 um   190, 192 um   1,571, 1,580 um 1,476, 1,487 um
buffer                  272 um        190 um        1,572 um        1,473 um
======================= ============= ============= =============== ===============

The worst distances in the logic area exceed the 220 um of the grid because registers sit at the core's edges
and modules are spread over three rows. The 702 registers in the pin channels (capture and read registers of
the line buffers) are far from any module, because the channels hold no spares. A change there would need a
long wire and a spare buffer.

Routing
~~~~~~~

Signals route on Metal2 to Metal5. Metal1 carries the rails and pin access. Only Metal5 crosses the macros.
Global routing reduces the capacity of Metal2 by 65%, Metal3 by 50% and Metal4 and Metal5 by 15%, which keeps
Metal2 clear for pin access.

Stages
~~~~~~

Each stage is one script, run by the router, and leaves a checkpoint (``.odb`` and ``.def``) in
``build/layout/``. ``make place`` runs them all.

============== ========================== ================================================================
checkpoint     script                     work
============== ========================== ================================================================
1_floorplan    ``flow/floorplan.tcl``     outline, rows and tracks, macro bank, keep-outs, pins, scan flops
2_pdn          ``flow/pdn.tcl``           power grid
3_global_place ``flow/global_place.tcl``  capture flops, timing-driven global placement, shared tie cells
4_scan_stitch  ``flow/scan_stitch.tcl``   chains
5_place        ``flow/place.tcl``         reset trees, legalization, design-rule repair, SRAM input buffers,
                                          setup sizing, timing, utilization, congestion
============== ========================== ================================================================

A stage stops on a constraint that names an object the netlist lacks, on an endpoint that any mode leaves
untimed, on a macro that leaves the core, overlaps another or lies off the manufacturing grid, and on a
supply pin without a net.

Checks
~~~~~~

``make floorplan-check`` runs ``scripts/check_floorplan.py`` on the floorplan and placed DEF files and the
settings. It fails on utilization more than one point from 52%, a macro outside the bank or in another
orientation, a cell inside a halo, a port on the wrong edge, signal routing above Metal5, anything but eight
complete chains, a register without its scan twin, a chain that holds registers of two clocks or ends on a
synchronizer's first stage, and core chains more than 10% apart in length.

Clock tree and routing
----------------------

Three more stages take the placed design to a routed and filled layout, and a KLayout script streams it
to GDS. Each stage stops on a fault rather than hand a bad database to the next.

============== ========================== ================================================================
checkpoint     script                     work
============== ========================== ================================================================
6_1_cts        ``flow/cts.tcl``           clock trees, ECO leaves, macro clock branch, hold repair
6_2_route      ``flow/route.tcl``         global route, repair, antennas, detailed route, repair on
                                          extracted wires
6_final        ``flow/finish.tcl``        fill, checks, final database, DEF and netlist, timing
6_final.gds    ``scripts/merge_gds.py``   DEF with the kit's cell and SRAM layouts
============== ========================== ================================================================

``make cts``, ``make route``, ``make finish`` and ``make gds`` run them, with the same content stamps as
the placement stages. ``make gds`` also draws ``reports/final.png``.

Clock trees
~~~~~~~~~~~

Both clocks get a buffer tree whose leaves drive eight sinks at most, which is the kit's fanout limit.
The skew bound of 0.3 ns includes the builder's reserve for routing. A trial tree without the bound spent
skew on the data paths and gave the core clock a skew of 0.57 ns.

The macros' clock pins are taken off the clock net before the tree is built, because the builder would
otherwise balance them with the registers. Once the tree stands they are hung on a branch of their own:

- a buffer between the two macros of each band, driving their two pins,
- a buffer in the middle of each channel, driving its three bands,
- a root buffer on a net of the core tree.

The root's net and cell are chosen by measurement. The three tree nets whose arrival best fits a lead of
1.0 ns are each tried with a root of ``sg13g2_buf_8`` down to ``sg13g2_buf_1``, placed at the net's
driver, and the pair that puts the macros nearest 1.0 ns ahead of the register mean at the slow corner is
kept. The weaker root cells give steps finer than a tree level. At 6.734 ns the SRAM read needs about 0.75 ns
of lead (specification, section Speed grade), and release 1.2's lead of 0.5 ns left 384 read endpoints
failing by up to 0.177 ns after the tree (``r40-speed-trial``). With 1.0 ns the search took the net of the
tree's first buffer, beside the clock port, with a ``sg13g2_buf_8`` root, and measured 1.003 ns at the slow
corner and 0.445 ns at the fast one. The lead is taken from the SRAM inputs, so ``make macro-timing`` reports
the read and the inputs at both corners on a sign-off run's extraction.

After the tree the constraints are read again, so that the port budgets count from the mean arrival.
Setup is repaired only where it fails, because the repair otherwise rebuilds met logic for area, which the
ECO and the equivalence proof would then have to follow. Hold is repaired in every mode at both corners to
a margin of 0.05 ns. The SRAM data and address inputs, whose hold times reach 1.4 ns at the slow corner,
get 0.1 ns, because the flow's stages add a hold uncertainty of 0.1 ns (0.05 ns above the constraints) at the
macros' clock pins. A single margin of 0.1 ns for every endpoint put 551 of 915 hold cells on scan paths,
which need none of it; with the split margin the layout has 141 (run ``r09-cell-growth``).

In capture both clocks are pulsed together, and the paths between them are timed for hold there. The APB
tree has 634 sinks and about half the core tree's depth, so after the macro branch the stage puts
``sg13g2_buf_2`` buffers ahead of the APB tree's root, one at a time while each brings the APB registers' mean
arrival closer to the core registers' mean at the slow corner. Without them the crossings failed hold by up
to 0.582 ns before repair, and the repair added 1,061 cells. The base takes 10 buffers and the compact
derivative 12 (run ``r50-capture-hold``). The APB port budgets count from the APB registers' mean arrival, so
they do not change.

ECO leaves
~~~~~~~~~~

The functional ECO adds six registers on the rows shadow gate (``u_apb.u_cdc.u_cg_rows``) and six on an
APB configuration gate, and a new clock buffer would break the frozen tree. We use the image size gate
(``u_apb.u_cg_img_size``) for the APB side. For each of the two gates the stage finds the logic that
the gate's registers drive and takes the leaf whose sinks lie nearest it. If that leaf has more than two
sinks, all but the two nearest move to a twin of the leaf buffer on the same parent net, so both keep the
depth and nearly the load of the leaf they came from. ``reports/cts_eco_leaves.rpt`` and
``reports/final_eco_leaves.rpt`` list every leaf of both gates with its sinks, and the stage fails if no
leaf of a gate has room for six more.

Routing
~~~~~~~

Signals and clocks route on Metal2 to Metal5. The route stage uses its own capacity adjustments:

======== ========= =======
layer    placement routing
======== ========= =======
Metal2   0.65      0.3
Metal3   0.5       0.4
Metal4   0.15      0.05
Metal5   0.15      0.1
======== ========= =======

Only Metal2 and Metal4 run north-south through the 20-um gaps between the macro columns. The write bus, the
debug address and the decoded macro controls are shared by the two channels and must cross there. Read
data no longer does, since the merge registers sit at the channel mouths (see Channels). In the first
layouts the placer left channel 0's merge register in the channel interiors and its read data crossed the
gaps to the select logic in channel 1, and global routing needed the stock Metal2 adjustment of 0.2 to end
without overflow (runs ``r05-route`` and ``r07-signoff``). With the merge registers at the mouths the nets
through the two column gaps fell from 79 and 78 to 67 and 53, and the busiest gap gcell from 103% and
107% of its tracks to 89% and 85% (run ``r08-congestion``). Metal2 now keeps 70% of its tracks for global
routing. With placement's adjustments the route stage still ended with two or three gcell edges over
capacity, in the gap between the second and third columns or in the filter's register bank, so routing
keeps its own set.

The stage proceeds as follows:

- Global routing must end with no gcell edge over its adjusted capacity, or the stage stops.
- Hold is padded to the margin on the global routes, and setup repaired if it fails, in an incremental
  session. Detailed routing starts only if the worst setup slack is -0.05 ns or better.
- Antenna faults found on the global routes get diodes (``sg13g2_antennanp``, 10% below the ratio
  limits). The detailed router bridges the rest.
- The detailed route runs on 8 threads with a limit of 40 minutes. A route that still has violations
  then has not converged, and the stage stops.
- Timing is repaired once more on extracted wires, setup and the slew and capacitance limits on the slow
  corner's rules and then hold on the fast corner's (see Extraction and margins). Before this step was
  added, the global routes' estimate read the worst hold slack 0.17 ns better than extraction did (0.176
  against 0.005 ns at the slow corner).
- The router's checker, the antenna check and the wiring check must each find nothing.

Finish and GDS
~~~~~~~~~~~~~~

The rows are filled with ``sg13g2_fill_*`` cells only, because the decap cells break the Metal1 spacing
rule M1.b of the kit's deck. The stage checks placement, supplies, endpoints, routing and antennas again,
and writes ``6_final.odb``, ``6_final.def`` and ``6_final.v`` (without fill cells) before any extraction,
which would drop the router's patches. Timing is then reported on each corner's own extraction.

``scripts/merge_gds.py`` reads the DEF with the technology, cell and SRAM LEF files and the platform's
layer map. It then replaces every LEF abstract with the kit's layout of that cell, stops if a placed cell
has none, and writes only the design's own tree. The map puts each port on its metal's drawing and pin
purposes with a label, so no pins need copying. The final DEF and GDS are ``build/layout/6_final.def`` and
``build/layout/6_final.gds`` (``FINAL_DEF`` and ``FINAL_GDS``).

Extraction and margins
~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the routed layout once and times each corner on a scaled copy of that extraction:

- the kit's OpenRCX rules (``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, the same file as the
  platform's ``rcx_patterns.rules``), which hold one model,
- the technology LEF's cut resistances (20 ohm for Via1 to Via4, 4 ohm for TopVia1, 2.2 ohm for TopVia2),
  where the stages' estimates use the platform's lower values,
- capacitance times 1.12 at the slow corner (maximum RC), 1.0 at the typical corner and 0.88 at the fast
  corner (minimum RC), with resistance unchanged and couplings counted as ground.

Every stage on routed wires (route, finish, the ECO and its repair) takes the same rules, cut resistances and
factors (``rc_rules`` and ``corner_cap_scale`` in ``flow/settings.tcl``). It extracts each corner with a copy of
the rules whose capacitance columns carry that corner's factor, times the corner's scenes on that
extraction, and reads the constraints again, so that the port references count from the clock arrival on
extracted wires. Each corner's hand-off SPEF is that corner's own extraction. The router's repair extracts
for itself with one rules file for every scene, so it repairs setup and the limits on the slow corner's rules
and then hold on the fast corner's.

``make rc-correlation`` compares each revision's final stage with a sign-off run of the same layout, on the
100 worst setup endpoints at the slow corner and the 100 worst hold endpoints at the fast corner. The
difference is the stage's slack less sign-off's, in ns (run ``r33-rc-correlation``):

========== ===== ========== ================ ========== ================ ================
revision   check before     before           after      after            after
                 mean       most optimistic  mean       most optimistic  most pessimistic
========== ===== ========== ================ ========== ================ ================
base       setup +0.051     +0.205           -0.054     +0.002           -0.109
base       hold  +0.019     +0.034           +0.001     +0.003           -0.001
ECO        setup +0.090     +0.245           -0.072     +0.002           -0.145
ECO        hold  +0.019     +0.034           +0.001     +0.003           -0.001
========== ===== ========== ================ ========== ================ ================

Hold now agrees within 3 ps. Setup reads 0.05 to 0.07 ns below sign-off on average, because the router's
extractor gives a net about 3.6% more capacitance than sign-off's (the median over 25,285 nets, while
resistance agrees within 0.5%). We leave that pessimism in place rather than fit a factor to one layout.

The margins that the stages repair to on extracted wires follow from the most optimistic difference:

- ``eco_setup_margin`` is 0.05 ns. The stage read at most 2 ps more setup slack than sign-off on the 200
  compared setup endpoints, and the rest of the margin covers endpoints outside the compared sets and the
  repair's own cells. On nominal capacitance the stage read up to 0.27 ns more than sign-off on the ECO's
  worst path, and the margin was 0.5 ns.
- ``hold_margin`` stays 0.05 ns. On extracted wires it needs to cover 3 ps. The same margin serves the hold
  repair after the tree and on the global routes, whose estimates read hold up to 0.17 ns better than
  extraction, so it is not lowered.

Results
~~~~~~~

Figures of the ``make gds`` run of run ``r05-route`` (commit ``4950397``), from the stage reports. Slack is in
ns, the worst over all endpoints of the scene. Placement and the tree use estimated wires, the route the
router's extraction.

============ =========== =========== ========== ========== =========== ===========
stage        setup func  setup shift hold func  hold func  hold shift  hold shift
             slow        slow        slow       fast       slow        fast
============ =========== =========== ========== ========== =========== ===========
5_place      0.956       22.68       -0.409     -0.174     0.286       0.084
6_1_cts      0.771       22.01       0.140      0.100      0.311       0.100
6_2_route    0.901       22.55       0.294      0.138      0.410       0.138
============ =========== =========== ========== ========== =========== ===========

After the peak-select register change and the Metal2 derate of 0.2 (commit ``df7d055``) the routed figures were
1.117 ns setup at the slow corner and 0.139 ns hold at the fast corner, with no overflow and no router or
antenna violation.

A partial sign-off run on this layout (slack, clocks, electrical, routing, antenna, placement, grid and
macros) passed every item. It read a setup slack of 0.876 ns and a hold slack of 0.112 ns. A second
partial run, of drc and lvs on the GDS, passed both, with the SRAM as a black box and density unchecked.
The kit's deck with its extra rules took 32 minutes and LVS 8.

=================================== ======================= =======================
clock figure (routed, ns)           slow corner             fast corner
=================================== ======================= =======================
core registers, mean insertion      1.826                   0.791
core registers, spread              0.171                   0.061
macro clock pins, arrival           1.361 to 1.371          0.543 to 0.563
macros ahead of the register mean   0.459                   0.237
APB registers, mean insertion       0.908                   0.395
APB registers, spread               0.046                   0.023
=================================== ======================= =======================

=================================== ===============================================
quantity                            value
=================================== ===============================================
cells after the tree and repair     44,013 (835,049 um2, 59.6% of the placeable area)
cells after routing                 44,522 (839,046 um2, 59.9%), 63,084 fill cells
global route overflow               0 gcell edges
router violations                   0
antenna violations                  0 (1 diode, 94 bridges)
rows shadow leaf kept for the ECO   2 sinks, room for 6
image size leaf kept for the ECO    2 sinks, room for 6
run time                            tree 38 s, route 23 s, finish 10 s, GDS 7 s
=================================== ===============================================

The hold repair on extracted wires added 452 buffers to keep the 0.1-ns margin.

Release 1.1 (run ``r20-signoff``, commit ``e789d97``, and byte for byte again in ``r23-signoff`` at ``52a5aa4``),
with the clock-gated RTL, shared tie cells, reset trees
and the placement stage that keeps none of the placer's buffers, gave these figures on the same stages:

============ =========== =========== ========== ========== =========== ===========
stage        setup func  setup shift hold func  hold func  hold shift  hold shift
             slow        slow        slow       fast       slow        fast
============ =========== =========== ========== ========== =========== ===========
5_place      1.093       25.39       -0.488     -0.236     0.290       0.089
6_1_cts      0.574       24.72       0.055      0.051      0.237       0.051
6_2_route    1.145       25.13       0.212      0.101      0.304       0.088
============ =========== =========== ========== ========== =========== ===========

The stages from floorplan to GDS took 63 s on 4 threads, the route 11 s of it.

With the capture mode read by every stage (run ``r27-capture-mode``, and the same layout in ``r28-signoff``),
the placer took a slightly different course and the hold repair covers the scan enable's switching too. The base
then has 35,917 placed cells and 780,150 um2 of cell area, and the stages gave:

============ =========== =========== ========== ========== =========== =============
stage        setup func  setup shift hold func  hold func  hold shift  hold capture
             slow        slow        slow       fast       fast        fast
============ =========== =========== ========== ========== =========== =============
5_place      1.093       25.11       -0.488     -0.236     0.089       0.089
6_1_cts      1.005       24.73       0.072      0.052      0.052       0.052
6_2_route    1.027       24.97       0.265      0.104      0.090       0.090
============ =========== =========== ========== ========== =========== =============

The capture mode's setup at the slow corner was 22.89 ns after routing. The stages from floorplan to GDS took
105 s on 4 threads.

With each corner timed on its own rules (run ``r33-rc-correlation``), the route stage's repair on the slow
corner's rules found 12 pins at or over their slew or capacitance limits and added 10 buffers. The routed base
then reads +0.869 ns of setup at the slow corner and +0.059 ns of hold at the fast corner, where sign-off reads
+0.971 and +0.060 ns, with 35,894 placed cells and 780,012 um2 of cell area.

ECO revision
------------

The ECO revision (row offset) is built by a script on the base revision's routed and filled database,
``6_final.odb``; the base revision's RTL, scripts and database stay as they are. ``make eco`` runs these steps,
each content-stamped like the base stages:

============================ ============================================ ===========================================
step                         script                                       work
============================ ============================================ ===========================================
``build/eco/src``            ``eco/apply.mk``                             copy of the sources with ``eco/*.patch``
``build/eco/synth``          the base's synthesis script                  synthesis of the changed RTL
``eco_composed.v``           ``scripts/eco_compose_netlist.py``           the netlist that the layout takes
``eco_scan.v``               ``scripts/eco_scan_netlist.py``              scan flops and the base's chain order
``7_eco``                    ``flow/eco.tcl``                             the change in the routed database
``8_eco_repair``             ``flow/eco_repair.tcl``                      timing repair, where setup or hold is short
``8_eco_repair.gds``         ``scripts/merge_gds.py``                     GDS
============================ ============================================ ===========================================

The changed RTL loads the capture row with the row less the offset and adds one register, ``capture_off``, for a
moved row outside 0 to 4,095, which takes the word strobe and the row's last-word flag away. Their logic did not
change, so the patch keeps the two gated signals as nets of their own (``capture_valid`` and ``capture_last``,
``keep``), and the composed netlist takes the gates behind the row match, the write enables and ``band_done``
from the base netlist, fed from those nets. On the speed grade's base, taking those gates from the new synthesis
instead added 201 cells, one over the change order's limit. The units that the change does not touch
(``u_kf``, ``u_corr``, ``u_peak``, ``u_ingest`` and ``u_rec``) take their gates from the base netlist too, for
every register and every clock gate's enable, with the base's own tie cells for their constants. On the
clock-gated base of release 1.1, synthesis of the changed RTL built some 300 gates of the filter's multiplier
afresh, and the ECO then added 476 cells. A gate of a replaced cone that also feeds logic outside it stays in the
netlist. The rest is the new synthesis, the subtraction in front of the capture row among it. The layout then
changes in this order:

- The routed database takes on the composed netlist in which the gates still read the bus's strobe and flag.
  The netlist update keeps every cell that still serves and removes the rest; the new cells get a place near
  their pins. The reset trees' dont-touch mark is lifted for the update and put back afterwards.
- The two gates behind the kept nets (from the same netlist) are built beside the write-enable gates and take
  over every load of the bus's strobe and flag, scan inputs excepted.
- The composed netlist with the capture nets is taken in whole, which must change nothing; the stage reports
  the count.
- The new registers move onto the leaves of their kept clock gates (``u_apb.u_cg_img_size``,
  ``u_apb.u_cdc.u_cg_rows`` and, for ``capture_off``, the capture stages' ``u_lb.u_row_gate``), each to the leaf
  nearest to it that has room under the fanout limit, so no clock
  buffer is added and no leaf wire grows long. Until ``r27-capture-mode`` the choice was the leaf with the most
  room; on the base with the capture mode that was a leaf 350 um away, whose five registers then had 185 ps of
  clock slew at the typical corner, over the limit of 150 ps.
- New registers with a reset move to the nearest leaf of their reset tree that has room under the fanout
  limit, so every reset pin keeps the tree's depth.
- An input port whose buffer the update dropped, because all of the buffer's loads changed, gets the base's
  buffer back in its place, and the new loads move behind it.
- The update gives every new tied pin a tie cell of its own. The base's tie nets beside the new registers
  already drive eight pins each, so the new pins share new tie cells under the base's rules (eight pins at most,
  each within 90 um of its cell's centre), and the spare cells are removed.
- The constraints are read again, because their exceptions name cells by pattern and must include the new
  rows shadow bits.
- Every base cell is locked while the new cells are legalized, so only new cells are placed. A base cell that
  the update gave another master is legalized with them, and counts as moved.
- Fill is removed before and placed again after. Nets whose pins changed lose their wires, and the incremental
  global and detailed routes route them again.

The new registers join the chains after the base register with the longest common name, so the APB offset
follows ``reg_width`` on chain 7 and the six shadow bits follow ``rows_shadow[9]`` and ``rows_shadow[10]``, both
on chain 2 in the layout of ``r28-signoff`` (chain 2 then 1,042 long, chain 7 640). ``make equiv-eco`` proves the routed ECO netlist equal to the changed RTL, ``make
equiv-eco-repair`` the repair stage's netlist equal to the ECO stage's, and ``make eco-floorplan-check`` holds
each chain to its base length plus the registers that the ECO put on it and every leaf of the two gates to eight
sinks.

The first ECO on the base layout of ``763956a`` added 168 cells (12 registers, the subtractor of 43 gates and
the APB changes), removed 29, moved none and rerouted 338 nets. Setup was +0.854 ns and hold +0.099 ns on
extracted wires, so the repair stage changed nothing. Before the compare was kept, the same ECO added 299 cells
and missed setup by 1.45 ns on the subtractor and compare; the repair stage would have added 347 more.

On the base of release 1.1 (``r20-signoff``) the ECO added 161 cells, removed 28, moved none and rerouted 316
nets. Sign-off read +0.379 ns of setup on the new offset into the write enables and +0.078 ns of hold, so the
repair stage again changed nothing (``r19-eco-rebase``). With the new tied pins on one shared cell, the ECO adds 156 cells and reroutes 311
nets, at +0.383 ns of setup and +0.077 ns of hold (``r21-eco-ties``).

On the base with the capture mode (``r27-capture-mode``) the same ECO adds 156 cells, removes 28, moves none and
reroutes 311 nets. At nominal capacitance the stage's own extraction read +0.355 ns of setup where sign-off read
+0.084 ns, on the path from the new row shadow through the offset adder to ``u_lb.write_en[0]``. The repair
stage therefore runs whenever the stage's setup is under ``eco_setup_margin`` as well as on any hold miss. It
marks every cell of the base do-not-touch, so that it only sizes the ECO's own cells and adds buffers, and
routes what it touched. In ``r28-signoff``, with a margin of 0.5 ns, it added 16 cells (4 load buffers, 7
rebuffering cells and 5 hold buffers), moved and resized no base cell, and sign-off read +0.332 ns of setup and
+0.089 ns of hold, with 172 cells added in all against the limit of 200.

With each corner timed on its own rules and a margin of 0.05 ns (``r33-rc-correlation``), the ECO stage reads
-0.039 ns on that path. The repair adds 10 cells (6 load buffers and 4 rebuffering inverters) and the stage then
reads +0.178 ns, where sign-off reads +0.294 ns of setup and +0.060 ns of hold, with 166 cells added in all.

At 6.734 ns on release 1.2's base the stage missed by 1.375 ns on the subtraction and compares, and the repair
needed 134 cells on top of the stage's 154 (``r40-speed-trial``). On the speed grade's base, with the capture
row in a stage of its own, the ECO adds 173 cells (13 registers), removes 29, moves none, and its stage reads
+0.223 ns of setup and +0.094 ns of hold, so the repair step changes nothing (``r41-speed-base``).

Frozen base
~~~~~~~~~~~

The change order freezes the macros, pins, power grid and clock tree, and the ECO also leaves every cell of
the base that it keeps in its place. Sign-off's frozen check compares the ECO revision's DEF with the base's
``6_final.def`` for the outline, the pins, the clock tree, the place of every base cell (macros included) and
TopMetal1 with its vias, which carry only the grid. Two kinds of change are listed as exceptions:

- the new registers, which are new sinks on leaves of the two kept gates,
- the base gates that the netlist update removes because the changed netlist no longer needs them.

The removed gates carry the base synthesis' numbered names, so ``make eco-frozen-except`` writes both lists into
``signoff/rmt_eco_frozen.toml`` from the ECO stage's reports before each sign-off of the ECO revision. It stops
if the stage removed a register, a macro, a clock gate or one of the layout's buffers, delay cells, ties or
diodes, and sign-off fails an exception that matches no change.

The Metal1 rails and the Metal5 stripes share their layers with signal wires. Sign-off's frozen layers name a
change by its net, and an exception for the rerouted nets would also free the cells whose names it matches,
because nets and cells are numbered alike. A trial with Metal1 and Metal5 as frozen layers reported 340 nets
with new shapes on Metal1 (their Via1 cuts) and 69 on Metal5, none of them a supply net. ``make
eco-grid-check`` therefore compares the special wiring of the supply nets in both DEFs, every wire and via on
every layer, and fails on any shape that is gone or new and on a grid without Metal1 or Metal5 shapes.

Both checks were run on the ECO of the release 1.0 base (commit ``db96217``), rebuilt with commit ``61f0673``:

================================= =========================================================
check                             result
================================= =========================================================
frozen, placement                 0 changes, 29 removed gates excepted, 0 cells moved
frozen, clock tree                0 changes, 12 new registers excepted
frozen, outline, pins, TopMetal1  0 changes
grid, VDD and VSS                 38,451 supply shapes kept, none gone or new
================================= =========================================================

Each check was seen to fail on a copy of the ECO revision's DEF: with one unchanged gate moved by one site or
one macro moved by one row, the frozen check reported the cell under placement, and with one Metal5 stripe
moved by 1 um or one Metal1 rail shortened by one site, the grid check reported the shape as gone and new.

Metal revision
--------------

The metal revision (band mask) is built on the base revision's routed and filled database of the same commit,
in metal and vias alone. No cell is added, removed, moved, resized or swapped. The change is joined to spare
cells and the nets whose pins change are routed again, with every other wire held.

Cut nets and hooks. The change is written once more at the base netlist's nets (``eco/metal/patch.sv``): the new
value of each net or pin that it drives, in terms of base nets, registers and ports. ``eco/metal/points.tsv``
binds each port of this patch to a base object. The two decisions that the change alters, ``config_hit`` and
``accept``, leave the base's metal hooks (``u_apb.u_config_hook`` and ``u_peak.u_accept_hook``, an OR and an AND
cell that the RTL instantiates with the second input tied), and the patch drives those second inputs. The read
response is bound at its registers' D pins. A synthesized netlist names few of the RTL's other nets, so the stage
finds the two that the patch only reads, ``clear_step`` and ``reg_write``, by function. The base RTL is synthesized again with those nets kept by name, and
``scripts/net_signatures.py`` simulates both netlists over 16,384 random patterns, from the registers' outputs
and the ports, with the APB address mostly inside the register map and most accesses live. A net of the routed
netlist that equals a kept net on every pattern is taken, the root of its buffered copies where there are
several. The equivalence proof against the changed RTL then shows that the right nets were cut.

Map. The patch is synthesized onto the spare kinds alone (``tools/synth_patch.tcl``). ``scripts/metal_map.py``
gives each new register the spare flop nearest to its anchor (the rows shadow registers the kept leaf of
``u_cg_rows``, the APB registers the read response they feed), each clock gate the nearest spare clock gate, and
each patch gate the free spare of its kind nearest to its pins and to the gates of its cluster already placed.
A register without a reset holds its reset pin high through a spare inverter of its own module, on that
module's tie-low net. The new registers join a leaf with room, a reset leaf and a scan-enable leaf with room
and a chain of their own clock after the nearest register, and the spare clock gate takes its clock one level
above the leaves, so that its registers' clock arrives with the others'. A base net that the patch reads past
the fanout limit gives the patch's loads a spare buffer.

Route. ``flow/metal_route.tcl`` routes the changed nets alone. Routed on the database, the router bridged or
moved 31 held nets to make way for 174 changed ones, so a scratch session on the edit's DEF makes every other net
special, with its shapes as special wires, routes the listed nets and writes their paths back into the
database. A spare output that held wires cover has no access point. The router names it, and the map leaves
that spare out and runs again (six spares in the release run).

Repair. A weak spare whose farthest load lies beyond the spare reach hands its loads to a free spare buffer
within half the reach, and the nets that this changes are routed alone again. The step adds and moves nothing,
and its netlist is proved against the change's.
Before this step the stage read +0.104 ns of setup on the long wires of unit-drive spares, where a partial
sign-off read -0.018 ns (``r36-metal-revision``).

Checks. Beside sign-off's frozen check (base layers, placement, pins, outline, clock tree and TopMetal1, with
the spare registers and clock gate that join clock leaves excepted), ``make metal-held-check`` shows every other
net's wiring and every cell unchanged in the DEF, ``make metal-layer-check`` compares the two GDS files layer by
layer and shows every layer below Metal1, Cont included, unchanged, and ``make metal-grid-check`` compares the
supply shapes. Each was seen to fail on a bad copy (a held wire moved by a track, a cell moved by a site). The
figures are in run ``r36-metal-revision``.

The metal revision's port skew is 0.284 ns, against 0.105 ns in the base (``r38-signoff``), because
``BAND_MASK``'s registers take ``apb_pwdata`` directly and their clock passes a spare clock gate and a spare
buffer. Sign-off's clocks check passes it. Its hold slack at the fast corner, +0.033 ns, is the thinnest of the
three revisions.

Only the patch written at the cut nets is synthesized onto the spare kinds. Whole cones of the changed RTL were
not synthesized onto the spares, so their cost is not measured.

At 6.734 ns the metal revision needed three changes, found on the trial base and on the speed grade's base
(``r41-speed-base``):

- Synthesis of the speed grade kept some cut nets only as their complement (``u_apb.mapped``,
  ``u_apb.config_hit`` and ``u_peak.accept`` on the trial base, ``config_hit`` on the speed grade's). Bound
  through a spare inverter each way, the APB read path through the change crossed six modules and missed by
  1.616 ns at the APB clock. ``scripts/metal_patch_wrapper.py`` now inverts those ports of the patch before its
  synthesis, which folds the inversions into the patch's gates, and the same path met with +0.135 ns.
- A net that the patch only reads may come from either copy of a gate that synthesis duplicated, while a net
  that it replaces must still be unique. Trees of inverter pairs, which repair builds for the scan enable, are
  followed to their root and leaves.
- New registers whose scan input lies next to their chain neighbour missed hold by up to 0.017 ns at the fast
  corner. The repair step reads the change's own timing, now written before it, and puts a free spare buffer in
  front of each scan input under the hold margin of 0.05 ns (six on the speed grade's base).

On the base of ``r41-speed-base`` the change took 92 spares and met +0.219 ns of setup and +0.058 ns of hold
after the repair, but it was wrong in function: synthesis at 6.734 ns folded ``u_peak.accept`` into 14 of its 18
loads, the change replaced the net at the 4 loads that remained, and the routed revision failed the band-mask
runs at gate level and sign-off's equivalence (``r42-signoff``). Three more changes followed (``r43-signoff``):

- The base keeps a metal hook on each net whose value the change alters (``u_apb.u_config_hook``, an OR with its
  second input tied low, and ``u_peak.u_accept_hook``, an AND with it tied high; specification, section Changed
  nets). Synthesis keeps the kit cell whole, so every reader takes the net from its output, and the patch drives
  the second input (``replaces_pin``). The AND already stands in the base's timing, so the score compare gains
  no gate in the metal revision. A base synthesized with the cut nets kept by name instead gave ``accept`` four
  equal and three complemented copies, and the change then missed setup by 1.070 ns (``r42-signoff``).
- Spare registers beyond the clock reach of their source take one spare buffer per cluster of 200 um. One
  buffer in the middle of the six core copies, up to 780 um apart, gave 205 ps of clock slew at the typical
  corner against 150, and two registers left on the spare clock gate beside three buffers saw 460 ps, so once a
  group needs a buffer every register of it is clustered.
- A leaf's room counts every load, the next level's buffers too. Counting only the scan-enable pins, the map had
  put spare scan enables on two leaves that already drove eight loads (fanout 10 and 9 in the capture mode).

With these the change takes 93 spares (12 flops, 1 clock gate, 59 gates, 8 buffers of the map and 13 of the
repair step) and signs off at +0.030 ns of setup and +0.061 ns of hold, with every check of the metal revision
passing (``r43-signoff``). Its port skew is 0.473 ns, from the mask registers' spare clock buffers.

Once the crossings are timed for hold in the test modes, and the APB tree is delayed at its root, the spare
clocking needed three more changes on the release 2.2 base (``r51-signoff``, section Metal revision):

- The mask registers' spare gate, tapped one level above the APB leaves, put them 0.92 ns after the APB
  registers' mean, past sign-off's port skew limit of 0.6 ns, and ``scan_en`` reached one of their scan enables
  0.355 ns too early in capture. The gate, its long wires and its spare buffers add about a nanosecond at the
  slow corner, so the gate now takes its clock at the top of the APB tree, from the first buffer of drive 8 or
  more after the port, past the root's delay buffers. The port skew is then 0.16 ns.
- The six copies in ``rows_shadow`` lie 323 to 553 um from the ECO leaf, in five clusters, and the leaf's
  ``sg13g2_buf_4`` drove the five cluster buffers' wires itself, which gave its own two registers 299 ps of
  clock slew at the typical corner against 150 and made their crossing inputs miss hold. A leaf group that needs
  cluster buffers now gets a spare root buffer beside the leaf's buffer, fed from the level above where that
  net has room and from the leaf otherwise, and the root drives the clusters.
- The repair step puts a spare delay in front of every register input below zero hold, of each new register's
  scan inputs under the margin, and of every input under the margin of a base register whose clock net the
  change loads. After the 25 spare buffers, two free spare inverters of one module stand in for one.

A first trial instead moved each spare gate and clock buffer to the tree net that put its registers' mean
arrival nearest their clock's mean, judged on placement parasitics. It took the APB root's ``sg13g2_buf_2``
delay nets and the rows shadow gate's own output, loaded them with long wires, and left the whole rows shadow
subtree 1.3 ns late, so it was dropped.

Compact derivative
------------------

The compact derivative (specification, section Compact derivative) uses the same scripts as the 2.0
products. Its own values stand in ``flow/compact.tcl``, which the stages read after ``flow/settings.tcl`` when
make is called with ``PRODUCT=compact``, and it builds in ``build/compact``.

Slot
~~~~

The slot is 2,268.00 x 1,134.00 um. The core keeps the margins of 20.16 um (42 sites) and 22.68 um (6 rows), so
it is 2,227.68 x 1,088.64 um, 288 rows of 3.78 um. The bank stays 1,289.92 um wide and flush with the core's
west, north and south edges, and keeps out the same area as before, because the lost height comes out of the
channels:

============================== ========================= =========================
quantity                       2.0 products              compact derivative
============================== ========================= =========================
die                            2,358.72 x 1,179.36 um    2,268.00 x 1,134.00 um
core                           2,318.40 x 1,134.00 um    2,227.68 x 1,088.64 um
bank keep-out ``K``            1,228,892 um2             1,228,892 um2
channel height                 174.32 um                 151.64 um
between the pin halos          94.32 um                  71.64 um
placeable area                 1,400,173 um2             1,196,249 um2
logic area east of the bank    1,018.2 x 1,134.0 um      927.4 x 1,088.6 um
channel interiors, both        245,278 um2               186,298 um2
cell area, scan flops counted  719,551 um2 (P = 10)      688,875 um2 (P = 8)
starting utilization           51.39%                    57.59%
============================== ========================= =========================

The channel is ``(1,088.64 - 4 x 191.34 - 20) / 2 = 151.64`` um, above the 100 um that the floorplan stage
requires. The placeable area is the core's 2,425,142 um2 less ``K``. The starting utilization is the
derivative's own figure, because the slot is the chip's. The settings give 57.8%, and the floorplan check
fails a netlist above it or more than one point below it.

Channels
~~~~~~~~

The interiors keep their partial blockage of 45% during global placement, so together they admit about
83,800 um2 of cells, against 54,800 um2 that global placement put there in the trial and 74,600 um2 after the
clock tree, spares counted (run ``r45-compact-trial``). The capture flops stay in the two rows outside each pin halo, and the
merge registers at the mouths. Each mouth carries the same read data and merge outputs as in the 2.0 outline
through 151.64 um of height instead of 174.32 um, about 15% more a gcell.

Placement density
~~~~~~~~~~~~~~~~~

The placer's target stays 0.62. East of the bank it is reached at global placement (0.620), and repair and the
tree raise it to 0.658 and 0.689, against 0.567, 0.626 in the 2.0 base at 6.734 ns. The mouths, which hold the
merge registers, read 0.68 to 0.77 (run ``r45-compact-trial``).

Pins
~~~~

The pin regions follow the bank and the core by query, as in the 2.0 products. The north edge holds the 91 APB
pins (``pclk``, ``presetn`` and 89 ``apb_`` bits) between 100 um east of the logic area's west edge and 50 um
short of the core's east edge, 777.7 um, or 194 places at the 4-um pitch. The east edge's 67 record pins lie in
its middle half (567 um), the west edge's 14 pins beside the channels and the 18 scan pins on the south edge
east of the bank. The floorplan check holds every port to its edge and to the pitch.

Power grid
~~~~~~~~~~

The grid script is unchanged. The TopMetal1 straps keep their 75.6-um pitch from the same offset, so the slot
has 30 VDD and 29 VSS straps (31 of each in the 2.0 outline), and the macro grid's Metal5 stripes keep their pitch
and offset over each macro. The feed points are written again from the derivative's own grid report
(``signoff/feed_points_compact.toml``).

Macro clock
~~~~~~~~~~~

The 1.0-ns lead of the macros' branch serves the SRAM read at 6.734 ns (section Clock trees). At 8.417 ns the
trial routed the derivative with leads of 1.0, 0.5 and 0.0 ns, each timed on the route stage's own extraction
(run ``r45-compact-trial``, second round, with the channel spares of this section):

=============================== =========== =========== ===========
macro lead wanted               1.0 ns      0.5 ns      0.0 ns
=============================== =========== =========== ===========
lead measured, slow corner      1.014 ns    0.468 ns    0.114 ns
SRAM read setup, slow           +1.981 ns   +1.433 ns   +1.105 ns
SRAM input setup, slow          +1.870 ns   +2.145 ns   +1.719 ns
SRAM input hold, slow           +0.498 ns   +0.176 ns   +0.615 ns
SRAM input hold, fast           +0.258 ns   +0.174 ns   +0.198 ns
SRAM read hold, fast            +1.625 ns   +1.780 ns   +2.083 ns
worst setup, slow               +1.038 ns   +0.945 ns   +0.913 ns
worst hold, fast                +0.072 ns   +0.103 ns   +0.070 ns
hold cells, on SRAM inputs      142, 1      330, 16     326, 34
cells after routing             34,875      35,066      35,027
=============================== =========== =========== ===========

Without a lead the read keeps more than 1 ns, and the block's worst path lies elsewhere, so the read does not
call for a lead, and the derivative sets it to 0. The lead's cost is 33 hold cells on the SRAM inputs, where the
macros' clock then comes 0.9 ns later against their hold times of 0.82 to 1.38 ns at the slow corner. The other
differences between the columns, about 0.1 ns of setup and 180 hold cells, follow the tree's new tap and change
from one round to the next (the first round gave 512 hold cells at a lead of 0 and 624 at 0.5). The branch itself
stays, because it is how the flow clocks the macros at all: the tree builder is given only the registers, and
the branch lands the macros on the registers' mean.

Spare cells
~~~~~~~~~~~

The grid over the logic area east of the bank follows the area by query. In the slot it is 4 x 6 modules at a
pitch of 231.9 x 181.4 um, with a worst reach of 206.7 um on the unmoved grid. Two modules whose grid points
fall within 150 um east of a mouth move to the nearer side of the mouth's span, so the merge registers at the
mouths would lie up to 231.5 um from a module. The line buffers' logic in the channels would lie up to about
1,575 um from the grid. Each channel interior therefore gets a row of modules of its own on its centre line
(``channel_spares``). The row starts with the fewest modules that keep the interior within the 220-um reach
(four) and grows until the mouth east of the bank, over the channel's full height and the 150 um of clearance,
is within the reach as well, measured on a 5-um raster to the modules where they finally sit. That takes five
a channel, at a pitch of 258.0 um:

================================== =============
area                               worst reach
================================== =============
logic area east of the bank        215.2 um
channel interiors                  174.6 um
channel 0 mouth                    213.2 um
channel 1 mouth                    214.8 um
================================== =============

The easternmost module of each row stands half a pitch, 129 um, west of the bank's east edge, clear of the
mouth. The ten channel modules take 3,340 um2 of the channels' 83,800 um2. In all the derivative has 34
modules, 544 spares and 204 tie cells (11,351 um2). The same measure gives 271.0 um over the 2.0 base's logic
area, whose modules also move out of the mouths and whose channels have none.
