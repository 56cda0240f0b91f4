r35-spares: spare cells in the base
===================================

The base had no spare cells, so a late fix could not be made in metal alone. The stage ``4_spares``
(``flow/spares.tcl``) now places 25 modules of 16 spare cells and 6 tie cells each on a 5 x 5 grid over the
logic area, after scan stitching and before the place stage's legalization. The plan, its reach and its
contents are derived in the layout notes, section Spare cells.

First attempt
-------------

With the modules on the plain grid, the route stage stopped on global routing:

::

    [INFO GRT-9038] Overflow: 61 tracks on 55 gcell edges, 0 edges short of tracks.
    Error: route.tcl, 20 global route leaves 45 gcell edges over their adjusted capacity

The markers lay at (1,300 to 1,450, 350 to 400) and (1,300 to 1,450, 750 to 850) um, the east mouths of the
two pin channels. Two modules of the first column sat in the mouths. Moving them north or south out of the
channels' spans (and then out of the spans widened by 75 um) still left 43 and 39 edges over, at the same
places, so the modules' own cells were not the cause.

The stage legalized every cell once the spares were in, and at that point the channels' partial blockages,
which only steer global placement, were still in the database. The legalizer treats every blockage as hard, so
it pushed the channels' cells out to the mouths. The place stage removes those blockages before its own
legalization. The spare stage now removes them first, as the place stage does, and keeps the modules within
150 um east of a mouth out of the mouth's span widened by 75 um.

Result
------

The base then routed clean. A partial sign-off of this layout (every check but the release's, run
``base-probe``, ``-j 6``) passed every check but ``record``, whose figures changed with the new base, with
the routed stages timed on sign-off's RC rules of ``r33-rc-correlation``:

================================= ===================== ======================= ========================
figure                            1.1 (``r31-signoff``) RC rules alone (r33)    with spares
================================= ===================== ======================= ========================
placed standard cells             35,917                35,894                  36,490 (goal 37,500)
cell area                         780,150 um2           780,012 um2             787,798 um2 (goal 790,000)
setup, slow corner                +0.971 ns             +0.971 ns               +0.872 ns
hold, worst corner                +0.089 ns             +0.060 ns               +0.050 ns
power, busiest window             13.77 mW              n/a                     13.93 mW (goal 21.0)
static drop                       0.071%                n/a                     0.053%
================================= ===================== ======================= ========================

The spares hold 400 cells and 150 tie cells (1.1% and 1.5% of the standard cells) and 8,346 um2. Their power
is 0.1 uW over the busiest window, leakage alone, since nothing switches them (``make spare-report`` on the
partial run's power table). The distance from every register to the nearest spare of each kind is given in the
layout notes: 247 to 283 um at worst and 183 to 192 um at the 95th percentile in the logic area. The 702
registers of the pin channels lie up to 1,580 um from a module, because the channels hold no spares.

The spare registers sit off the chains with their scan enable on their module's tie net. The floorplan and scan
check counted them as scan registers on no chain and failed; it now counts idle spares apart (75 idle spare
registers and clock gates) and passes. The ECO's scan netlist now carries the base's spares, which the ECO stage
would otherwise have removed as cells that its netlist lacks.

Spare outputs are open, so the router treats the tracks over them as free, and the metal revision found six of
them shut in by the base's wires (``r36-metal-revision``). A trial that kept Metal2 and Metal3 free over every
spare output with obstructions during the detailed route (800 obstructions) left 1,446 router violations and 87
antenna faults, because the obstructions also closed the pins of the neighbouring spares, whose inputs are
routed to their tie cells. It was not kept; the metal stage leaves such spares out instead.

Unchecked here: the release's checks and the whole-run power, which the release run ``r38-signoff`` gives.
