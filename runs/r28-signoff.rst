r28-signoff: release 1.1 of both revisions, with the capture mode
=================================================================

``make signoff`` ran on a fresh clone of commit ``8fa45e6`` with its own build folder, as in ``r23-signoff``. It
took 45 min 35 s and ended with exit status 0. Against ``r26-signoff`` the commit adds the capture mode to the
constraints, to every layout stage and to both sign-off configurations, and changes the ECO's choice of clock
leaf and its repair step (``r27-capture-mode``). The RTL, the bench and the ECO patch are unchanged. The routed
DEF files of both revisions are byte for byte those of the partial runs of ``r27-capture-mode``.

::

    SIGNOFF PASS rmt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=13.774 ... setup_slack_ns=0.97123 hold_slack_ns=0.088689 ...   (base, busiest window)
    figures: ... power_mw=6.886 power_over_bound_mw=-8.114                                (base, -D window=run)
    figures: ... power_mw=13.779 ... setup_slack_ns=0.33195 hold_slack_ns=0.08867 ... eco_cells=172   (ECO)
    note: chains [1035, 1035, 1036, 1035, 1036, 1035, 1036, 634], 7882 scan registers
    note: chains [1035, 1035, 1042, 1035, 1036, 1035, 1036, 640], 7894 scan registers
    floorplan check passed                          (both revisions)
    PASS: 6_final.v, 8 chains / PASS: 8_eco_repair.v, 8 chains
    Verdict: EQUIVALENT (exit 0)                    (base; ECO; ECO repair against ECO)
    ports compared 358, ... 0 faults                (hand-off models, three corners, both revisions)
    block pins joined to top ports: 190 of 190      (bare top, both revisions; the bad copy failed)
    12 new registers and 28 removed gates excepted
    PASS: 0 grid shapes differ

Sign-off with ``--release`` then ran on each revision in the same build, both at once on seven threads each, with
``--out`` folders of their own:

::

    FAIL  mutants  1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
    SIGNOFF FAIL rmt-base (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-eco: 31 passed; not applicable: rebuilt, levels, faults

The base revision fails the release on the mutant check alone, with the same draw and survivors as
``r20-signoff`` and ``r23-signoff``, since the RTL and the bench did not change. The miss stays in
``signoff/pending``.

=================================== ============================ ============================
figure                              base                         ECO
=================================== ============================ ============================
setup slack, slow / fast corner     +0.971 / +2.657 ns           +0.332 / +2.657 ns
hold slack, slow / fast corner      +0.314 / +0.089 ns           +0.314 / +0.089 ns
core reset recovery, slow corner    +4.937 ns                    +4.878 ns
reset removal, fast corner          +0.610 ns (APB)              +0.616 ns (APB)
shift mode setup, slow corner       +24.48 ns                    +24.27 ns
capture mode setup / hold           +22.47 / +0.089 ns           +22.47 / +0.089 ns
clock skew, port skew               0.144, 0.078 ns              0.144, 0.078 ns
power / drop, busiest 26.9 us       13.77 mW / 0.071%            13.78 mW / 0.071%
power / drop, whole workload        6.89 mW / 0.067%             6.89 mW / 0.067%
synthesized cells, registers        30,044, 7,882                30,173, 7,894
placed cells, cell area             35,917, 780,150 um2          36,061, 782,168 um2
wire length                         2.780 m                      2.807 m
mutants caught, all / control       86.7% / 95% (83.3% release)  90.0% / 95%
ECO cells added / removed / moved   n/a                          172 (156 + 16 repair) / 28 / 0
DRC, LVS                            0, clean                     0, clean
=================================== ============================ ============================

Against ``r23-signoff`` the base has 16 more placed cells and 3,631 um2 less cell area, 0.127 ns less setup
slack on a different path (the correlator's slot end bound, ``u_corr.table_band[1]`` to
``u_corr.g_slot[0].end1_q[3]``) and 0.011 ns more hold slack. The ECO revision has 0.051 ns less setup slack
than in ``r23-signoff``, with its repair step's 16 cells.

Scan enable in the capture mode
-------------------------------

Sign-off's capture-mode figures cover every path of that mode; the worst hold there is a scan path of peak
select. To see the scan enable's own paths, ``report_checks -from [get_ports scan_en]`` ran in OpenSTA on
sign-off's final database and parasitics with ``constraints/capture.sdc`` (read by hand, not a check):

=============== ======================================== ========================================
corner          worst hold                               worst setup
=============== ======================================== ========================================
fast            +0.273 ns, correlator lane 2 (core)      +27.49 ns
slow            +1.025 ns, correlator lane 2 (core)      +23.65 ns
=============== ======================================== ========================================

On the layout of ``r26-signoff``, before the layout stages saw the mode, the same hold was +0.010 ns.

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck of ``r24-antenna``, written afresh from the kit's deck with the same
three substitutions, ran on both GDS files of this run: the base in 408 s and the ECO revision in 392 s, with
0 items in each.

Not run here: a chip-level read of the hand-off views.
