r20-signoff: both revisions of release 1.1 signed off
=====================================================

``make signoff`` ran on a fresh clone of commit ``e789d97`` with an empty ``HOME``: synthesis and every layout
stage of the base revision to GDS, its full sign-off with ``--record``, the whole-workload partial run with its
power bound, and the project's own checks on its routed netlist; then the ECO revision from the base's routed
database to GDS, its frozen-exception list and grid check, its sign-off with ``--record``, the same partial run
and its own checks. It took 46 min 27 s and ended with exit status 0. The routed DEFs of both revisions are
byte for byte those of the working build that ``r18-integration`` and ``r19-eco-rebase`` judged.

::

    SIGNOFF PASS rmt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  goals  8 of 8 items passed          (base: placed cells, cell area, busy power bound)
    PASS  goals  (whole run, -D window=run -D power_bound_mw=15.0): power_mw=6.9147 power_over_bound_mw=-8.0853
    floorplan check passed                    (both revisions)
    PASS: 6_final.v, 8 chains / PASS: 8_eco_repair.v, 8 chains (scan shift)
    Verdict: EQUIVALENT (exit 0)              (base; ECO; ECO repair against ECO)
    ports compared 358, ... 0 faults          (hand-off models, three corners, both revisions)
    PASS: 0 grid shapes differ                (ECO grid check)

Sign-off with ``--release`` then ran on each revision in the same build:

::

    FAIL  mutants  1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
            note: survivor 9 (all): rtl/peak.sv:280: 'signed'(stage3_value) > signed'(leader_value[i])' stuck at 1
    SIGNOFF FAIL rmt-base (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-eco: 31 passed; not applicable: rebuilt, levels, faults

A release counts only the twelve runs of the design's bench. The bench and its cases are locked, the bench has
twelve runs at most, and all twelve hold locked cases, so the case ``runner_up`` that catches survivor 9 runs as
an extra bench, which counts in every run but a release. The clock gates changed the mutant draw of the base:
the leader compare of peak select was not drawn in release 1.0, and no locked case sets the margin bar close to
a real margin. The verification notes give each survivor with its test or argument.

=================================== ============================ ============================
figure                              base                         ECO
=================================== ============================ ============================
setup slack, slow / fast corner     +1.098 / +2.625 ns           +0.379 / +2.625 ns
hold slack, slow / fast corner      +0.306 / +0.078 ns           +0.307 / +0.078 ns
core reset recovery, slow corner    +4.894 ns                    +3.699 ns
reset removal, fast corner          +0.616 ns (APB)              +0.625 ns (APB)
shift mode setup, slow corner       +24.89 ns                    +24.65 ns
clock latency, skew, port skew      1.814, 0.177, 0.098 ns       1.816, 0.178, 0.098 ns
power / drop, busiest 26.9 us       13.86 mW / 0.101%            13.87 mW / 0.101%
power / drop, whole workload        6.91 mW / 0.101%             6.92 mW / 0.101%
clock tree power, busiest window    4.49 mW                      4.49 mW
synthesized cells, registers        30,044, 7,882                30,173, 7,894
placed cells, cell area             35,901, 783,781 um2          36,034, 785,635 um2
wire length                         2.761 m                      2.788 m
coverage, lines / branches          98.8% / 97.6%                98.8% / 97.6%
mutants caught, all / control       86.7% / 95% (83.3% release)  86.7% / 95%
ECO cells added / removed / moved   n/a                          161 / 28 / 0
scan chains                         7 x 1,035/1,036, 634         1,035 to 1,042, 640
DRC, LVS                            0, clean                     0, clean
=================================== ============================ ============================

The reset trees of the routed base: the core reset drives 2,509 pins through a trunk of 5 ``sg13g2_buf_4`` and
four levels of 1, 6, 45 and 359 buffers (depth 9), the APB reset 87 pins through a trunk of 2 and three levels
of 1, 2 and 13 (depth 5), 434 buffers in all. The worst setup path of the base is the filter's multiplier, and
of the ECO revision the new offset into the write enables (``r19-eco-rebase``). Sign-off's own RTL check proved
all but 92 of 25,581 compare points (89 of 25,617 for the ECO), correlator lane scores that it checked over
20,000 random cycles; the equivalence checker proved both routed netlists whole.

Not run here: a chip-level read of the hand-off views, and the kit's DRC extra rules at ``--release``, which
sign-off leaves out above 10,000 cells (the ``make signoff`` runs included them).
