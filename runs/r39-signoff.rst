r39-signoff: release 1.2 in one clean run
=========================================

Release 1.2 had been signed off in one checkout across three commits (``r38-signoff``). This run repeats it
from a clean clone of commit 2d74654, which adds only the speed grade's locked limits file to release 1.2's
commit 1173e54 and changes nothing that a build reads. ``make signoff`` ran once, from 21:40 to 23:24 UTC,
with an empty build folder.

Results
-------

::

    SIGNOFF PASS rmt-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The project's own checks passed on each routed netlist in the same run: the floorplan and scan target check,
the scan shift simulation, the four-state reset check, the equivalence proofs (base, ECO and its repair, metal
and its repair), the hand-off model check and the bare-top read of each revision, the spare report, and on the
metal revision the held-wire check, the comparison of every layer below Metal1 and the grid check. Every bad
input of those checks failed as it must (22 of them).

=========================== ============ ============ ============
figure                      base         ECO          metal
=========================== ============ ============ ============
setup slack (slow)          +0.872 ns    +0.267 ns    +0.781 ns
hold slack (worst corner)   +0.050 ns    +0.049 ns    +0.033 ns
synthesized cells           30,044       30,173       30,109
cell area                   787,798 um2  789,616 um2  787,798 um2
power, busiest window       13.93 mW     13.93 mW     13.95 mW
power, whole workload       7.07 mW      7.08 mW      7.09 mW
=========================== ============ ============ ============

Every figure equals ``r38-signoff``'s, and the run's ``--record`` left ``runs/signoff.csv`` and
``signoff/feed_points.toml`` byte for byte as committed, so the three commits of ``r38-signoff`` and this
single run build the same three databases.

``--release`` then passed on each revision in the same clone (base from 23:27 to 23:40 UTC, ECO to 23:57, metal
to 00:18):

::

    SIGNOFF PASS rmt-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS rmt-metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check reads as not applicable in a clone outside the project's home, where the locked files are not
beside it. It passed in the project's own checkout on the same commit.
