r37-eco-spared: the row offset ECO on the spared base
=====================================================

The ECO revision (row offset) reran on the base of ``r35-spares`` with the stages of
``r33-rc-correlation``, with every rule of release 1.1: the composed netlist, new registers on the kept
leaves, the reset trees and the existing chains, the separate repair step and the equivalence proofs.

It leaves the spares as they are. The ECO is a functional change with new cells, which the change order allows
(at most 200 added or moved), and its stage places new cells beside their pins. The spare cells are kept by
the ECO's scan netlist, which now carries the base's spares and their tie cells, because the stage's netlist
update would otherwise remove every cell that the new netlist lacks (550 cells).

============================== ============================ ===============================
figure                         release 1.1 (r31)            spared base
============================== ============================ ===============================
cells added by the ECO stage   156                          156
cells added by the repair      16                           0
cells removed                  28                           28
cells moved                    0                            0
nets rerouted                  311                          312
ECO stage setup, own timing    +0.355 ns (nominal RC, r27)  +0.174 ns (each corner's rules)
repair margin                  0.5 ns                       0.05 ns
============================== ============================ ===============================

The cost fell from 172 to 156 cells because the repair step no longer runs. Release 1.1 repaired to a margin of
0.5 ns, set from the 0.27 ns by which the stage's nominal extraction read more setup than sign-off. The stage
now times each corner with sign-off's rules, reads at most 3 ps more than sign-off on the worst endpoints
(``r33-rc-correlation``), and repairs to 0.05 ns. Its worst setup, +0.174 ns, lies above that:

::

    before: setup 0.174 ns, hold 0.051 ns
    no repair needed

Sign-off's figures of the ECO revision on this base are those of the release run ``r38-signoff``.
