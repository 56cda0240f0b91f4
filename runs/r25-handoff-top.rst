r25-handoff-top: the hand-off abstract in a bare top
====================================================

The hand-off views had been checked for timing (the model check) but never read as a block by a router. A bare
top now takes the abstract ``rmt_top.lef`` into a die 100 um larger on every side, with one port on the die's
edge for each of the block's 190 signal pins, and routes them on Metal2 to Metal5 (``flow/handoff_top.tcl``,
``make handoff-top``). Every net must be routed and the router's checker must find nothing.

The first read took the abstract of ``r23-signoff`` (commit ``52a5aa4``), written by the router's default
method, which grows the block's shapes until they merge. All 190 pins were routed, and the checker reported one
fault:

::

    violation type: Metal Spacing
            srcs: net:rec_tvalid inst:u_block
            bbox = (2458.3400, 798.7800) - (2458.4600, 798.9800) on Layer Metal3

Cause. The abstract's Metal3 obstruction ``2339.335 421.58 2358.34 698.98`` includes the wire inside the block
that ends at the ``rec_tvalid`` pin (``2358 698.78 2358.72 698.98``). The obstruction names no net, so the top's
route, which turns upward just outside the pin, kept 0.19 um from it against the 0.21 um that Metal3 needs. A
chip router would report the same at any pin where it turns close to the edge.

Fix (``c211e71``). The abstract is written with every layer that the block uses blocked over the whole block,
the pins kept as pins, antenna data unchanged (75 pins with gate areas, as before). The chip then reaches each pin
from the block's edge, and can route over the block on TopMetal2 only, as the floorplan plans. The timing models,
SPEF, constraints, netlist and GDS of the hand-off are unchanged.

================================ ================== ================== ==================
abstract                         pins routed        checker faults     result
================================ ================== ================== ==================
merged shapes (``52a5aa4``)      190 of 190         1                  fails
every used layer blocked, base   190 of 190         0                  passes
every used layer blocked, ECO    190 of 190         0                  passes
``rec_tvalid`` moved into the    n/a                n/a                fails in global
block (bad input)                                                      routing, GRT-0116
================================ ================== ================== ==================

``make handoff-top handoff-top-eco`` ran at ``c211e71`` on the routed databases of ``r23-signoff``, whose layout
that commit does not change, in 8 s, and ``make handoff-check handoff-check-eco`` wrote the timing models again
in the same build and passed at all three corners of both revisions (358 ports each, 0 faults). ``make signoff``
now runs the bare top after the model checks.

Not checked: a chip floorplan with real neighbours, pads or a chip grid; the block's supply pins, which the
bare top leaves unconnected; chip-level DRC, LVS and flat timing.
