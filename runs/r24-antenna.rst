r24-antenna: a stricter antenna deck on both routed GDS files
============================================================

Sign-off's antenna check and the router's both passed in ``r23-signoff``. The kit's own antenna deck gives a
gate credit for a diode anywhere on its net, also one that only a higher metal joins, so a gate can pass while its
lower metal is still unprotected at that stage of processing. We ran a copy of that deck in which a diode counts
for a layer's ratio only where it is joined to the gate at that layer, on the merged GDS of both revisions of
``r23-signoff`` (commit ``52a5aa4``). The copy lives only in the build folder; it was written from the kit's deck
at run time with three substitutions (the diode test of ``evaluate_nets``, the ratio expression, and the
script folder) and is not part of the repository.

::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=rmt_top -rd report=base.lyrdb

============================== ============ ==================
GDS                            run time     items reported
============================== ============ ==================
base, ``6_final.gds``          383 s        0
ECO, ``8_eco_repair.gds``      374 s        0
bad input                      a few s      6 (``Ant.b`` on Metal2 to TopMetal2)
============================== ============ ==================

The bad input is a GDS of one gate (0.13 x 1.0 um of GatPoly over Activ) whose poly reaches a 2-mm Metal2 wire
through a contact and a via, with no diode. The deck reported its Metal2 ratio and the cumulative ratios above, so
it does read our layer numbers. Both routed revisions gave no item under the stricter rule, so no gate of the
block, macro pins included, relies on a diode that only a higher metal joins.

Not checked: the deck's density rules, which are not part of it, and the block inside a chip, where the top's
nets would add to the ports' wires.
