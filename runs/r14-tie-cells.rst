r14-tie-cells: tie cells shared by up to eight pins
===================================================

Release 1.0 gave every tied input a tie cell of its own, 6,620 cells and 48,045 um2, or 15% of the placed
cells. Of the 5,684 tie-high cells, 5,285 served the reset pins of registers without a reset, three the
data pins of constant registers and 396 the macros' mask and delay pins (``A_BM``, ``A_DLY``). The 936
tie-low cells served the macros' BIST inputs.

Fix (``4a48e54``, ``8f1d052``): the tie cells are shared once global placement has placed the pins, at
most eight pins a cell, each within 100 um of it and all in one region (one macro, one pin channel or the
logic east of the bank). The layout notes derive the reach under "Tie cells". The stage's report:

::

    cell           region                                       pins  cells  reach_um
    sg13g2_tiehi   channel_0                                     333     42      81.7
    sg13g2_tiehi   channel_1                                     302     38      78.2
    sg13g2_tiehi   logic                                        4646    584      77.6
    sg13g2_tiehi   u_lb.g_macro\[0\].u_sram.u_macro               33      5      84.9
    sg13g2_tielo   u_lb.g_macro\[0\].u_sram.u_macro               78     10      64.7
    ...
    shared tie cells: 844 in place of 6620

Seven more pins kept their own cell, because global placement had left their registers on a hard blockage.
The reach in the report is the planned one. After legalization the farthest pin was 92.4 um from its cell,
a mask pin of a macro, and the longest routed tie net 266 um. The figures below come from a query of the
routed database, which counts tie nets, their fanout and the distance from each pin to its cell.

Both builds start from the synthesized netlist of ``7917741`` and ran on 3 threads. "Before" is that commit's
flow, which gave exactly the cell count and area of ``r12-signoff``. "After" adds the tie script of
``4a48e54``. Timing is the flow's own, on the placement estimate and on the router's extraction.

================================== ======================== ========================
figure                             before                   after
================================== ======================== ========================
tie cells                          6,620 (48,045 um2)       851 (6,176 um2)
largest tie fanout                 1                        8
farthest tied pin from its cell    57.7 um                  92.4 um
instances placed, cell area        42,485, 803,959 um2      36,711, 762,044 um2
cells after the clock tree         44,011, 833,143 um2      38,251, 794,010 um2
cells routed, cell area            44,262, 835,542 um2      38,319, 794,743 um2
worst setup, placed / routed       +0.891 / +0.855 ns       +0.887 / +0.943 ns
worst hold, fast corner, routed    +0.098 ns                +0.098 ns
hold buffers, routed               274                      89
router, antenna, wiring faults     0, 0, 0                  0, 0, 0
================================== ======================== ========================

A partial sign-off of the routed "after" layout (placement, structure, equiv, electrical, slack, routing,
antenna) is given in ``r15-placement-buffers`` together with that run's. The fanout check holds every tie
net to eight pins.

The ECO stage ran on the "after" base: it added 186 cells, removed 24 and moved none (179, 29 and 0 on the
release 1.0 base), and its new registers and constants got tie cells of their own (six tie-high, two
tie-low). Two findings for the ECO stage:

- The macros' tie nets are dont-touch, and the netlist update refuses to change such a net. The ECO does not
  touch the macros' tied pins, so it did not matter here.
- On this base the netlist update removed the input buffer of ``apb_pstrb[3]`` and hung a NAND gate of the
  changed APB logic straight on the port, where the release 1.0 base kept the buffer. The ECO stage's port
  step finds no buffer to move the load behind, and sign-off's port buffer check fails on the ECO revision
  (seen in ``r15-placement-buffers``). The cause is the netlist update's choice, not the ties, and the ECO
  stage must give a port that lost its buffer a new one.

The check inside the tie script fails a group that breaks the fanout limit or the reach. It was seen to fail
with the reach set to 40 um: ``tie group of 1 pins in u_lb.g_macro\[0\].u_sram.u_macro reaches 45 um``.
Not checked: crosstalk onto the shared tie nets of the macros, for which sign-off has no check, and the
reach after legalization, which no stage checks and which was measured by the query above.
