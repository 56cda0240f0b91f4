r31-signoff: release 1.1 of both revisions, with runner_up's frames in one of the twelve runs
=============================================================================================

``make signoff`` ran on a fresh clone of commit ``def3dbe`` with its own build folder. It took 60 min 12 s and
ended with exit status 0. Against ``r29-signoff`` (``6bc29dc``) the commit changes the bench's run list and
nothing that reaches the layout: design.json of each revision plays the new case file ``debug_step_runner_up``
in place of ``debug_step``, the extra bench that played ``runner_up`` is gone from both sign-off configurations,
the ECO revision's bench patch carries the new case, and ``make cases-check`` joins ``make check``. The RTL, the
constraints and the layout scripts are unchanged.

::

    SIGNOFF PASS rmt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=13.774 ... setup_slack_ns=0.97123 hold_slack_ns=0.088689 ...   (base, busiest window)
    figures: ... power_mw=6.886 power_over_bound_mw=-8.114                                (base, -D window=run)
    figures: ... power_mw=13.779 ... setup_slack_ns=0.33195 hold_slack_ns=0.08867 ... eco_cells=172   (ECO)
    mutants: 86.667 % (at least 85), 26 of 30 caught; control 95 %, 19 of 20   (base)
    mutants: 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20       (ECO)
    note: chains [1035, 1035, 1036, 1035, 1036, 1035, 1036, 634], 7882 scan registers
    note: chains [1035, 1035, 1042, 1035, 1036, 1035, 1036, 640], 7894 scan registers
    floorplan check passed                          (both revisions)
    PASS: 6_final.v, 8 chains / PASS: 8_eco_repair.v, 8 chains
    Verdict: EQUIVALENT (exit 0)                    (base; ECO; ECO repair against ECO)
    ports compared 358, ... 0 faults                (hand-off models, three corners, both revisions)
    block pins joined to top ports: 190 of 190      (bare top, both revisions)
    12 new registers and 28 removed gates excepted
    PASS: 0 grid shapes differ

Every figure line, slack item, chain count and equivalence verdict equals that of ``r28-signoff`` and
``r29-signoff``, and ``--record`` wrote the same ``runs/signoff.csv``. The routed DEF files were not compared
byte for byte, since the builds of those runs no longer exist; the layout scripts and every input of the layout
are those of ``6bc29dc``.

Sign-off with ``--release`` then ran on each revision in the same build, both at once on seven threads each, with
``--out`` folders of their own:

::

    PASS  mutants      2 of 2 items passed, 668 s
            86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
    SIGNOFF PASS rmt-base: 30 passed; not applicable: frozen, rebuilt, levels, faults       (11 min 13 s)
    PASS  mutants      2 of 2 items passed, 726 s
            90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 2 set aside)
    SIGNOFF PASS rmt-eco: 31 passed; not applicable: rebuilt, levels, faults                (12 min 11 s)

Release 1.1 is released at commit ``def3dbe``. The base revision's mutant check, which failed the release of
``r20-signoff``, ``r23-signoff`` and ``r28-signoff`` with 25 of 30, passes by one mutant: mutant 9 (peak select's
compare of a block maximum with a leader, ``rtl/peak.sv`` line 280, stuck at 1) is caught by
``test=debug_step_runner_up`` in both revisions. The survivors are 7 (``proj.sv`` entry valid bit), 24
(``kf_seq.sv`` drained term), 30 (``peak.sv`` open-marking count; 31 in the ECO draw) and, in the base only, 32
(``kf_seq.sv`` hazard compare), with 96 (``corr.sv`` window valid flag) in control logic; the verification notes
argue each.

=================================== ============================ ============================
figure                              base                         ECO
=================================== ============================ ============================
setup slack, slow / fast corner     +0.971 / +2.657 ns           +0.332 / +2.657 ns
hold slack, slow / fast corner      +0.314 / +0.089 ns           +0.314 / +0.089 ns
core reset recovery, slow corner    +4.937 ns                    +4.878 ns
reset removal, fast corner          +0.610 ns (APB, functional)  +0.616 ns (APB, functional)
presetn removal, test modes, fast   +0.089 ns                    +0.124 ns
shift mode setup, slow corner       +24.48 ns                    +24.27 ns
capture mode setup / hold           +22.47 / +0.089 ns           +22.47 / +0.089 ns
power / drop, busiest 26.9 us       13.77 mW / 0.071%            13.78 mW / 0.071%
power, whole workload               6.89 mW                      6.89 mW
placed cells, cell area             35,917, 780,150 um2          36,061, 782,168 um2
wire length                         2.780 m                      2.807 m
coverage, lines / branches          98.76% / 97.59%              98.96% / 97.74%
mutants caught, all / control       86.7% / 95% (release too)    90.0% / 95% (release too)
ECO cells added / removed / moved   n/a                          172 (156 + 16 repair) / 28 / 0
DRC, LVS                            0, clean                     0, clean
=================================== ============================ ============================

Bench times
-----------

The bench check passed in every run. In the full run, on twelve threads beside the other checks, the base
revision's twelve runs took 30.3 s by the simulator's own wall times (``debug_step_runner_up`` 2.0 s), and the
ECO revision's 54 s (``eco_update`` 18.2 s, ``debug_step_runner_up`` 3.1 s); in the ``--release`` run the ECO
revision's took 42 s. Over 40 s sign-off notes that its gate-level and mutant checks run slowly; both passed.
After the release runs, partial runs of the lock, design, bench, coverage and mutant checks on four threads
each, both revisions at once, in the same build (``--out`` ``r31-fn`` and ``r31-fn-eco``), gave 19.3 s for the
base's twelve runs and 36.5 s for the ECO revision's, below 40 s, and the same mutant figures and survivors as
the full run (26 of 30 and 27 of 30, 19 of 20 in each). The message of commit ``def3dbe`` gives the ECO
revision's draw as 28 of 30; that is wrong, and every run of the commit gave 27 of 30 (90.0%).

Not run here: the stricter antenna deck and the capture-mode report of the scan enable, whose inputs did not
change since ``r28-signoff``; a chip-level read of the hand-off views.
