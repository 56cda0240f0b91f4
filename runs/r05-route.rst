r05-route: clock tree, routing and GDS of the base revision
===========================================================

The flow from the placed database through the clock tree, routing, fill and the GDS merge (commit
``4950397``) reached GDS in about 1 min 50 s on 8 threads.

Slack in ns, setup / hold, from the flow's own timing (the routed row on extracted wires):

========================== ================ =============== ================ ===============
stage                      func slow        func fast       shift slow       shift fast
========================== ================ =============== ================ ===============
placed                     0.956 / -0.409   2.481 / -0.174  22.68 / 0.286    26.75 / 0.084
after tree and repair      0.771 / 0.140    2.400 / 0.100   22.01 / 0.311    26.48 / 0.100
global route, hold repair  0.860 / 0.177    2.439 / 0.102   22.10 / 0.293    26.55 / 0.102
routed, extracted          0.901 / 0.294    2.461 / 0.138   22.55 / 0.410    26.76 / 0.138
========================== ================ =============== ================ ===============

::

    clock    scene       sinks     min    mean     max  spread  macro_lead
    core_clk func_slow    7248   1.741   1.826   1.912   0.171  0.459 (12 macros, 1.361 to 1.371)
    core_clk func_fast    7248   0.761   0.791   0.822   0.061  0.237 (12 macros, 0.543 to 0.563)
    apb_clk  func_slow     634   0.886   0.908   0.932   0.046  -
    router_violations 0
    antenna_violations 0
    wiring_faults 0

The worst functional setup path runs from ``rec_tready`` (4.6 ns budget) into the record's output slice with
0.90 ns to spare. Cells after routing: 44,522 (839,046 um2, 59.9% of the placeable area) plus 63,084 fill cells.
The R7 leaves keep room: ``u_apb.u_cdc.u_cg_rows`` has a leaf of 2 sinks 44 um from the capture compares, and
``u_apb.u_cg_img_size`` a leaf of 2 sinks, so each takes six more under the fanout limit of 8.

Decisions taken on the way, each from a failed trial:

* With placement's layer adjustments, global routing overflowed 10 gcell edges in the 20-um gaps between macro
  columns. The congestion map showed the cause: channel 0's read-data merge registers drive logic that was
  placed in channel 1's mouth. The route stage now derates Metal2 by 0.3, Metal3 by 0.4, Metal4 by 0.05 and
  Metal5 by 0.1, and routes with no overflow. A placement fix at the cause is still open.
* Slow-corner hold fell from 0.176 ns on global routes to 0.005 ns once extracted, so hold is repaired again on
  extracted wires (about 450 buffers) to keep the 0.1 ns margin at the SRAM inputs.
* Sign-off's electrical check failed on 92 ports that met logic without a buffer; ``buffer_ports`` now runs
  before the placement repair.
