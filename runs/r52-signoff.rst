r52-signoff: releases 2.2 and 2.3 in one clean run
==================================================

``r51-signoff`` signed the releases off in one clone at two commits, 8c88044 and eee5335. This run repeats the
whole sign-off as one ``make signoff`` on a clean clone of commit 9520f5b, which holds every change of both
releases and the record of ``r51-signoff``, and runs ``--release`` on each configuration.

How it ran
----------

``make signoff`` ran on a clean clone of commit 9520f5b with an empty build folder, an empty ``HOME`` and only
``PATH``, ``PDK_ROOT`` and ``TMPDIR`` in the environment, with the locked files beside the clone, from 12:47 to
15:12 UTC, and exited 0. It synthesized and laid out the speed grade's base and signed it off at 6.734 ns
(``rmt-base``) and at 8.417 ns (``rmt-base118``), then built and signed off the ECO revision (``rmt-eco``), the
metal revision (``rmt-metal``) and the compact derivative (``rmt-compact``), each followed by the project's own
checks on its routed netlist and, for the derivative, its power stand-in. ``--record`` rewrote
``runs/signoff.csv`` with the figures it already held, and the generated sign-off files (feed points, the ECO's
frozen exceptions, the metal revision's spare names) came out unchanged, so the clone's tree stayed clean.

``--release`` then ran on each configuration in the same clone: the base from 14:28 beside the target's ECO,
metal and derivative steps (six threads), the base at 118.8 MHz from 14:49 beside the derivative (six
threads), and the ECO, metal and derivative configurations side by side once the target had ended (six, six and
three threads).

The routed DEF files of all five products and their synthesized netlists are byte for byte those of
``r51-signoff``; the GDS files hold the same records and differ only in the time stamps of their library and
structure headers. The pictures that ``make spare-picture`` and ``make metal-picture`` drew again are byte for
byte ``runs/layout.png`` and ``runs/r51-metal-spares.png``.

Results
-------

::

    SIGNOFF PASS rmt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-base118: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rmt-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN rmt-compact (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
        not applicable: frozen, rebuilt, levels, faults, record

    --release
    SIGNOFF PASS rmt-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-base118: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rmt-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL rmt-compact (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals

The lock check passed in every run. ``--release`` allows no open item, so the derivative's seven open checks,
each with its row in ``signoff/pending``, fail there. The project's own checks passed on every product: the
floorplan and scan target check, the scan shift simulation, the four-state reset check on the RTL and on each
routed netlist, the equivalence proofs, the hand-off model check and the bare-top read, and on the metal
revision the held-wire check, the comparison of every layer below Metal1 and the grid check. The derivative's
power stand-in gave 14.13 mW and 0.044% in the busiest window and 7.26 mW and 0.043% over the whole workload,
and its deliberately failed drop item failed the stand-in as it must.

====================== ============ ============ ============ ============ ===========
figure                 rmt-base     rmt-base118  rmt-eco      rmt-metal    rmt-compact
====================== ============ ============ ============ ============ ===========
core period            6.734 ns     8.417 ns     6.734 ns     6.734 ns     8.417 ns
setup slack (slow)     +0.263 ns    +1.946 ns    +0.269 ns    +0.266 ns    +1.001 ns
hold slack (fast)      +0.052 ns    +0.052 ns    +0.052 ns    +0.039 ns    +0.069 ns
synthesized cells      30,616       30,616       30,701       30,572       28,480
cell area              795,957 um2  795,957 um2  798,078 um2  795,957 um2  772,448 um2
power, busiest window  17.86 mW     14.33 mW     17.88 mW     17.88 mW     14.13 mW *
power, whole workload  9.19 mW      7.40 mW      9.21 mW      9.21 mW      7.26 mW *
mutants, all / control 90.0 / 95.0% 90.0 / 95.0% 90.0 / 90.0% 90.0 / 90.0% open
  at ``--release``     90.0 / 95.0% 90.0 / 95.0% 90.0 / 90.0% 86.7 / 90.0% open
lines / branches       99.0 / 97.9% 99.0 / 97.9% 99.0 / 97.9% 99.0 / 97.9% open
bench simulation       21.7 s       22.9 s       34.4 s       31.0 s       25.8 s
  at ``--release``     25.8 s       32.1 s       32.7 s       34.7 s       n/a
====================== ============ ============ ============ ============ ===========

The figures marked * are the stand-in case's. Every figure that ``r51-signoff`` gives for these databases is
the same here; the rest of its tables (capture mode, crossings, recovery and removal, port skew, placed cells)
stand for this run too. The bench simulation is the simulator time of the twelve runs as sign-off reports it
(``rtl_simulation_s``); every run here stayed under the 40 s that sign-off asks for, where ``r51-signoff``'s
runs beside other sign-offs took up to 46.8 s. The derivative's bench time counts its failing workload run.

Mutants: the survivors are 7, 27, 32 and control 97, with control 108 in the ECO and metal revisions. Mutant 0
(a bit of ``u_corr``'s window-end compare) was proved equivalent in every run but the metal revision's
``--release``, which ran beside two other ``--release`` runs on all fifteen cores; there it was left undecided
and counted as a survivor, and the rate read 26 of 30 (86.7%) against the bar of 85%.

Open
----

* Mutant 0's proof still depends on the machine's load, as above.
* The derivative stays open on the locked bench's band-work window, as in releases 2.1 and 2.2.
