r12-signoff: both revisions signed off, release 1.0
===================================================

``make signoff`` ran on a fresh clone of commit ``db96217`` with an empty ``HOME``: synthesis and every layout
stage of the base revision to GDS, its full sign-off with ``--record``, its power and drop over the whole
workload, and the project's own checks on its routed netlist; then the ECO revision from the base's routed
database to GDS, its sign-off with ``--record``, the same partial run and its own checks. It took 89 min 50 s and ended with exit status 0.

::

    SIGNOFF PASS rmt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    floorplan check passed                                    (both revisions)
    PASS: 6_final.v, 8 chains / PASS: 8_eco_repair.v, 8 chains (scan shift)
    PASS: rmt_top (four-state reset check on the RTL and on both routed netlists)
    Verdict: EQUIVALENT (exit 0)                              (base; ECO; ECO repair against ECO)
    ports compared 358, ... 0 faults                          (hand-off models, three corners, both revisions)

``runs/signoff.csv`` holds both revisions' figures as this run recorded them. Sign-off with ``--release`` then
ran on each revision in the same build (base 23 min, ECO 12 min, run side by side):

::

    SIGNOFF PASS rmt-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-eco: 31 passed; not applicable: rebuilt, levels, faults

====================================== ====================== ======================
figure                                 base                   ECO
====================================== ====================== ======================
setup slack, slow / fast corner        +0.802 / +2.557 ns     +0.740 / +2.557 ns
hold slack, slow / fast corner         +0.298 / +0.080 ns     +0.298 / +0.080 ns
shift mode setup, slow corner          +22.65 ns              +22.65 ns
clock latency, skew, port skew         1.794, 0.163, 0.083 ns 1.795, 0.163, 0.084 ns
power / drop, busiest 26.9 us          24.29 mW / 0.132%      24.29 mW / 0.132%
power / drop, whole workload           18.52 mW / 0.117%      18.52 mW / 0.117%
synthesized cells, registers           31,897, 7,882          32,024, 7,894
placed cells, cell area                44,262, 835,542 um2    44,412, 837,558 um2
wire length                            2.813 m                2.834 m
coverage, lines / branches             98.7% / 97.5%          98.7% / 97.6%
mutants caught, all / control          90% / 95%              90% / 95%
ECO cells added / removed / moved      n/a                    179 / 29 / 0
DRC, LVS                               0, clean               0, clean
====================================== ====================== ======================

The power window runs from 809,349 to 836,284 ns of the workload run: band 0's last pixel to band 5's last
pixel of the fifth frame, in which the correlator, the capture writes and the filter overlap for 624 cycles.
The whole workload runs from 2,672 to 1,362,474 ns.

Against ``r07-signoff`` setup fell from +1.105 to +0.802 ns (the merge registers now sit at the channel mouths,
``r08-congestion``) and hold from +0.121 to +0.080 ns (the split hold margin, ``r09-cell-growth``). Not run here:
a chip-level read of the hand-off views.
