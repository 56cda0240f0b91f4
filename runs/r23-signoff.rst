r23-signoff: release 1.1 of both revisions, with the ECO's shared tie cell and the new ECO bench cases
=====================================================================================================

``make signoff`` ran on a fresh clone of commit ``52a5aa4`` with its own build folder, as in ``r20-signoff``. It
took 46 min 5 s and ended with exit status 0. Against ``r20-signoff`` the commit changes the ECO stage (the
new tied pins share one tie cell, ``r21-eco-ties``), the ECO revision's bench (``ROW_OFFSET`` writes against
requests that a scalar update or the end of a core reset delays, interface section Row offset) and adds the
mutant probe of ``r22-survivor-probe``, which neither run of sign-off uses. The base revision's routed DEF is
byte for byte that of ``r20-signoff``, and the ECO revision's that of ``r21-eco-ties``.

::

    SIGNOFF PASS rmt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=13.864 ... power_over_bound_mw=-7.1362                 (base, busiest window)
    figures: ... power_mw=6.9147 power_over_bound_mw=-8.0853                     (base, -D window=run)
    note: chains [1035, 1035, 1036, 1035, 1036, 1035, 1036, 634], 7882 scan registers
    note: chains [1035, 1035, 1042, 1035, 1036, 1035, 1036, 640], 7894 scan registers
    floorplan check passed                          (both revisions)
    PASS: 6_final.v, 8 chains / PASS: 8_eco_repair.v, 8 chains
    Verdict: EQUIVALENT (exit 0)                    (base; ECO; ECO repair against ECO)
    ports compared 358, ... 0 faults                (hand-off models, three corners, both revisions)
    12 new registers and 28 removed gates excepted
    PASS: 0 grid shapes differ

Sign-off with ``--release`` then ran on each revision in the same build, both at once on seven threads each:

::

    FAIL  mutants  1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
    SIGNOFF FAIL rmt-base (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-eco: 31 passed; not applicable: rebuilt, levels, faults

The base revision fails the release on the mutant check alone, as in ``r20-signoff``, with the same draw and the
same survivors. ``r22-survivor-probe`` found no check at the ports of a stated rule that catches a survivor other
than 9 on the locked stimulus, and survivor 9 needs the case ``runner_up``, for which the locked bench has no run.
The miss stays in ``signoff/pending``.

=================================== ============================ ============================
figure                              base                         ECO
=================================== ============================ ============================
setup slack, slow / fast corner     +1.098 / +2.625 ns           +0.383 / +2.625 ns
hold slack, slow / fast corner      +0.306 / +0.078 ns           +0.308 / +0.077 ns
core reset recovery, slow corner    +4.894 ns                    +3.701 ns
reset removal, fast corner          +0.616 ns (APB)              +0.624 ns (APB)
shift mode setup, slow corner       +24.89 ns                    +24.65 ns
clock skew, port skew               0.177, 0.098 ns              0.177, 0.097 ns
power / drop, busiest 26.9 us       13.86 mW / 0.101%            13.87 mW / 0.101%
power / drop, whole workload        6.91 mW / 0.101%             6.92 mW / 0.101%
synthesized cells, registers        30,044, 7,882                30,173, 7,894
placed cells, cell area             35,901, 783,781 um2          36,029, 785,599 um2
wire length                         2.761 m                      2.788 m
mutants caught, all / control       86.7% / 95% (83.3% release)  90.0% / 95%
ECO cells added / removed / moved   n/a                          156 / 28 / 0
DRC, LVS                            0, clean                     0, clean
=================================== ============================ ============================

The ECO revision's draw now also catches the filter's hazard compare (27 of 30), through the new writes against
a request that a scalar update delays, and its twelve runs pass the gate-level check on the synthesized and
routed netlists with those cases (``gatesim``, 24 of 24).

Not run here: a chip-level read of the hand-off views.
