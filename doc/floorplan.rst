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
read path was budgeted with. Each tied test pin gets a tie cell of its own beside it, so that no tie net runs
along the channel.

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
3_global_place ``flow/global_place.tcl``  tie cells, capture flops, timing-driven global placement
4_scan_stitch  ``flow/scan_stitch.tcl``   chains
5_place        ``flow/place.tcl``         legalization, design-rule repair, timing, utilization, congestion
============== ========================== ================================================================

A stage stops on a constraint that names an object the netlist lacks, on an endpoint that either mode leaves
untimed, on a macro that leaves the core, overlaps another or lies off the manufacturing grid, and on a
supply pin without a net.

Checks
~~~~~~

``make floorplan-check`` runs ``scripts/check_floorplan.py`` on the floorplan and placed DEF files and the
settings. It fails on utilization more than one point from 52%, a macro outside the bank or in another
orientation, a cell inside a halo, a port on the wrong edge, signal routing above Metal5, anything but eight
complete chains, a register without its scan twin, a chain that holds registers of two clocks or ends on a
synchronizer's first stage, and core chains more than 10% apart in length.
