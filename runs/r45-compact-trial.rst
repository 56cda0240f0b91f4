r45-compact-trial: the compact derivative in its slot
=====================================================

The release 2.0 RTL went through synthesis at ``P = 8`` and 8.417 ns, the floorplan in the 2,268.00 x 1,134.00 um
slot, placement, the clock tree and global routing with the 2.0 products' settings (placement density 0.62, the
same adjustments, the macro lead of 1.0 ns), commit 889d7a4 with ``make PRODUCT=compact``. Global routing had no
overflow and setup met after the tree, so the route was run to the end. Three macro leads were then compared on
routed databases, and the chosen lead of 0 was built to GDS at commit b67795e.

Synthesis and floorplan
-----------------------

28,341 cells (26,841 less buffers and ties), 7,705 registers, 576,892 um2, and 688,875 um2 with every register
at its scan flop's area. The placed netlist was proved equal to the RTL at ``P = 8`` (``make PRODUCT=compact
equiv-placed``). Synthesis estimated the 8.417-ns clock met with 0.05 ns to spare.

::

    die_um            2268.00 x 1134.00
    core_um           2227.68 x 1088.64
    channel_um        151.64
    placeable_um2     1196249
    utilization_pct   57.59

Placement density by region
---------------------------

Cell area over region area (``scripts/region_density.py`` on each stage's DEF). The interiors are the channels
between the pin halos; a mouth is the 150 um east of the bank across a channel's full height. The 2.0 base
column is the same flow at ``P = 10`` and 6.734 ns in the 2.0 outline, built on this checkout.

=================== ============ ============ ============ ======================
region              global place after repair after tree   2.0 base, after tree
=================== ============ ============ ============ ======================
east of the bank    0.620        0.658        0.686        0.626
channel 0 interior  0.301        0.370        0.424        0.302
channel 1 interior  0.287        0.353        0.377        0.274
channel 0 mouth     0.684        0.727        0.773        0.734
channel 1 mouth     0.658        0.696        0.712        0.682
=================== ============ ============ ============ ======================

The two interiors held 54,822 um2 at global placement and 74,619 um2 after the tree, spares counted, against the
83,800 um2 that their 45% blockage admits.

Global route
------------

The route stage's global route (adjustments Metal2 0.3, Metal3 0.4, Metal4 0.05, Metal5 0.1) ended with no
overflow on any layer:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          284560         68210           23.97%             0 /  0 /  0
    Metal3          298788         95049           31.81%             0 /  0 /  0
    Metal4          394796         94800           24.01%             0 /  0 /  0
    Metal5          672680        111312           16.55%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1699.2, 1036.8) (1728.0, 1065.6) um: 102% of what detailed routing can fill

The tightest area lies under the APB pins in the north-east, not at a mouth. In the 2.0 base built here it is a
column gap at the south pair's pin edge, (849.6, 388.8), at 105%. Release 1.x's channel 0 mouth read 109 to 115%
(``r15-placement-buffers``) before the merge registers and shared tie cells moved there. From the router's
guides, wires that run two gcells or more along their layer (one track a gcell):

=================== ============================ ============================
region              derivative, mean / peak      2.0 base, mean / peak
=================== ============================ ============================
east of the bank    38% / 109%                   36% / 98%
channel 0 mouth     53% / 88%                    44% / 78%
channel 1 mouth     43% / 76%                    41% / 84%
channel 0 interior  41% / 76%                    32% / 76%
channel 1 interior  42% / 78%                    31% / 72%
=================== ============================ ============================

Channel 0's mouth carries about 20% more a gcell on average, as the 15% less height predicts, and stays below
capacity. Its peak gcell in OpenROAD's own global route of the same database is one at 100% (1397, 878); the
other hot spots of that map lie east of the bank in the filter (``r45-compact-congestion.png``, red at 100%;
the macros read 100% because only Metal5 crosses them). The mouths were therefore not relieved further: the
review's estimate of 125 to 132% at the mouths came from release 1.x's figure, and the measured mouths route
with room.

Clock tree and routing
----------------------

After the tree, with the 2.0 lead, setup met by +0.687 ns at the slow corner and hold by +0.050 ns at the fast one.
The worst paths were ingest's ``in_user`` into the packing clock gates (+0.686 ns, 9 levels) and the correlator's
table into its slot ends (+0.985 ns, 30 levels). Detailed routing ended with no violation, no antenna fault and no
wiring fault, at +0.911 ns setup and +0.094 ns hold on the route stage's extraction.

Macro lead
----------

The read was far from binding, so the same database was routed with the macro branch aimed at 1.0, 0.5 and 0.0 ns
(``macro_clock_lead`` in a copy of ``flow/compact.tcl``), and the SRAM paths timed on each route stage's own
extraction (``scripts/macro_timing.tcl``):

=============================== =========== =========== ===========
macro lead wanted               1.0 ns      0.5 ns      0.0 ns
=============================== =========== =========== ===========
lead measured, slow corner      0.974 ns    0.550 ns    0.073 ns
SRAM read setup, slow           +1.979 ns   +1.576 ns   +1.038 ns
SRAM input setup, slow          +1.852 ns   +1.461 ns   +2.602 ns
SRAM input hold, fast           +0.206 ns   +0.166 ns   +0.145 ns
SRAM read hold, fast            +1.710 ns   +1.907 ns   +2.134 ns
worst setup, slow               +0.916 ns   +0.922 ns   +0.918 ns
worst hold, fast                +0.076 ns   +0.102 ns   +0.082 ns
cells after routing             35,031      35,282      35,168
=============================== =========== =========== ===========

The read keeps more than 1 ns without a lead, so the derivative sets it to 0 (commit b67795e). These three
databases had four spare modules in each channel.

After the review (Bleak-RMT design review, finding D3) each channel took five modules, and the three leads
were routed again on that database (second round):

=============================== =========== =========== ===========
macro lead wanted               1.0 ns      0.5 ns      0.0 ns
=============================== =========== =========== ===========
lead measured, slow corner      1.014 ns    0.468 ns    0.114 ns
SRAM read setup, slow           +1.981 ns   +1.433 ns   +1.105 ns
SRAM input setup, slow          +1.870 ns   +2.145 ns   +1.719 ns
SRAM input hold, slow           +0.498 ns   +0.176 ns   +0.615 ns
SRAM input hold, fast           +0.258 ns   +0.174 ns   +0.198 ns
worst setup, slow               +1.038 ns   +0.945 ns   +0.913 ns
worst hold, fast                +0.072 ns   +0.103 ns   +0.070 ns
hold cells, on SRAM inputs      142, 1      330, 16     326, 34
cells after routing             34,875      35,066      35,027
=============================== =========== =========== ===========

The hold cells changed from round to round by more than between leads (512 and 624 at leads of 0 and 0.5 in the
first round), except those on the SRAM inputs, which the lead alone sets. The derivative keeps the lead at 0.

Not run here: sign-off, DRC and LVS of the trial databases, and the hand-off views.
