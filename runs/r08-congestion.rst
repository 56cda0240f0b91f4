r08-congestion: read data kept out of the column gaps
=====================================================

Global routing of the base revision passed only with the route stage's stock Metal2 adjustment of 0.2
(``r05-route``, ``r07-signoff``). The router's congestion markers at Metal2 0.65 and 0.3 named the same place
every time, the gap between the second and third macro columns at the pin edge of the south pair's upper row:

::

    violation type: Vertical congestion
        srcs: net:clknet_6_3_0_clk ... net:u_lb.merge\[0\]\[18\] net:u_lb.merge\[0\]\[19\] ...
        comment: capacity:17 usage:18 congestion:1
        bbox = (878.4000, 381.6000) - (885.6000, 388.8000) on Layer -

The merge registers are meant to sit at each channel's east mouth. In the placed database channel 0's merge
flops were at x = 611 to 667 um inside channel 0, channel 1's at x = 203 to 270 um inside channel 1, and the
read-data select gates and the debug result register inside channel 1. Channel 0's read data therefore ran
south through the column gaps.

Fix (``ce4400b``): the global placement stage puts each channel's 64 merge flops in eight rows at the
channel's east mouth, in bit order, and holds them there through global placement, as it already did with the
capture flops. The first try found the channel's rows from every instance named after a macro, tie cells too,
and put the block 87 um low, outside the channel; the macro query now also checks the master. Routability-driven
global placement was tried on top and left three gcell edges over capacity in the same gap, so it was dropped.
With placement's adjustments (0.65 on Metal2) the route stage still ended with two gcell edges over capacity in
the filter's register bank, and routing now keeps its own set with Metal2 at 0.3.

======================================== ===================== =====================
figure                                   before (``r07``)      after (``ce4400b``)
======================================== ===================== =====================
route stage's Metal2 adjustment          0.2                   0.3
global route overflow                    0                     0
nets through the column gaps             79 and 78             67 and 53
busiest column-gap gcell, of its tracks  103% and 107%         89% and 85%
nets through the row gap                 13                    11
setup slack, slow corner                 +1.105 ns             +0.598 ns
hold slack, slow / fast corner           +0.402 / +0.121 ns    +0.340 / +0.101 ns
setup slack, fast corner                 n/a                   +2.490 ns
wire length (sign-off)                   2.739 m               2.782 m
detailed route                           3 s                   4 s
======================================== ===================== =====================

The gap figures are from the router's guides of each run's global route (``make gap-usage``): the nets with a
wire that runs through a gap, and the most such wires in one gcell of the gap against its vertical tracks
after the adjustments. The "before" guides come from the same global route run on the ``r07`` database with
its adjustments. Slack and wire length after are from ``signoff run --only slack,routing,electrical`` on this
layout (3 min 33 s, all three passed); before, from ``r07-signoff``.

Setup fell by 0.5 ns. The worst path now is the core reset's recovery into the filter's multiplier
(``u_core_rst.sync`` to ``u_kf.u_mul.pp_mid[12]``), 7.1 ns of which is a chain of 40 repair buffers on the
reset net. It was not the worst path before, and nothing in this change touches it; it is left as it is
while it meets.

The congestion maps (``r08-congestion-before.png``, ``r08-congestion-after.png``, ``make congestion-map``) are
drawn from OpenROAD's own global route of the same databases with the route stage's adjustments. In both, one
gcell column of each column gap reads 90 to 97%, and that router does not show the change that the flow's
guides show. We take the flow's guides as the measure, since they are the routes that detailed routing
follows. Both maps show the load along the two channel interiors and a spot in the filter's register bank
east of the bank.
