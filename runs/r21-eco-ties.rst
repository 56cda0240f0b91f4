r21-eco-ties: the ECO's new tied pins on one shared tie cell
==========================================================

The ECO of ``r19-eco-rebase`` added six tie-high cells, one for the reset pin of each new APB offset
register (``u_apb.reg_row_offset[5:0]``), which has no reset. The base shares its tie cells (``r14-tie-cells``),
so the ECO broke the base's own rule, and ``r19-eco-rebase`` suggested joining the pins to nearby shared tie
nets. A query of the routed ECO database showed that this cannot be done: every base tie-high net within 90 um of
the six pins already drives eight pins, the kit's fanout limit.

Fix (``flow/eco.tcl``, section "Tied pins of new cells"): after the netlist update, the new tied pins of each
polarity are grouped under the base's rules, eight pins at most and each within 90 um of the group's centre, and
each group keeps one of its cells at that centre. The six pins form one group. The stage's report:

::

    sg13g2_tiehi   eco44046      6 pins   44.3 um

The reach is the planned one. Legalization of the new registers moved them afterwards, and on the routed
database the farthest of the six pins lies 62.4 um from the cell, inside the block's reach of 100 um. The
``r19-eco-rebase`` record and the README's open items claimed shared nets with room nearby; that was not checked
at the time and was wrong.

Run: ``make eco`` and the ECO's own checks (``eco-gds``, ``eco-frozen-except``, ``eco-grid-check``,
``eco-floorplan-check``, ``equiv-eco``, ``equiv-eco-repair``) on the routed base of ``6b53981`` with ``9a68cfe``, then
``signoff run signoff/rmt_eco.toml -j 6`` (19 min 23 s). Every check passed but ``record``, which compares with
the figures recorded by ``r20-signoff`` and failed on ``eco_cells`` (156 against 161), as it must; the next full
sign-off records the new figures.

=============================== ========================== ==========================
figure (ECO revision)           ``r20-signoff``            this run
=============================== ========================== ==========================
cells added / removed / moved   161 / 28 / 0               156 / 28 / 0
ECO tie cells                   6 (1 pin each)             1 (6 pins)
nets rerouted                   316                        311
placed cells                    36,034                     36,029
cell area                       785,635 um2                785,599 um2
setup, slow corner              +0.379 ns                  +0.383 ns
hold, fast corner               +0.078 ns                  +0.077 ns
frozen check                    pass (28 removed, 12 new)  pass (28 removed, 12 new)
grid check                      0 shapes differ            0 shapes differ
equivalence, ECO and repair     EQUIVALENT                 EQUIVALENT
=============================== ========================== ==========================

The frozen exceptions are unchanged, because the five tie cells that went were new cells. The worst hold path is
the same scan path of the filter at the fast corner, 0.4 ps lower after the reroute of its neighbours.
