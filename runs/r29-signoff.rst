r29-signoff: make signoff on the landing commit of the capture mode
===================================================================

``make signoff`` ran on a fresh clone of commit ``6bc29dc`` with its own build folder. Against ``r28-signoff``
(``8fa45e6``) the commit changes the documents, the ECO revision's frozen exception reason and the comment line
that ``make eco-frozen-except`` writes into ``signoff/rmt_eco_frozen.toml``. It took 46 min 47 s and ended with
exit status 0.

::

    SIGNOFF PASS rmt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every verdict, figure line, chain count, equivalence verdict, model comparison, bare-top count and frozen and
grid result in the log equals that of ``r28-signoff``, and ``--record`` wrote the same ``runs/signoff.csv``. The
routed DEF files of both revisions are byte for byte those of ``r28-signoff``; the GDS files differ only in the
date fields of their library and cell headers (1,290 bytes of 49.6 MB in the base, same size). The
``--release`` runs were not repeated; those of ``r28-signoff`` stand for these layouts.

The corrected closing notes of sign-off 1.6d warn that a timing view written with several corners loaded takes
the slow corner's clock-to-output. The hand-off writes each corner's view in a session of its own (integration
notes), and the views of this run give ``rec_tvalid`` a clock-to-output of 2.567 ns at the slow corner, 1.645
ns at the typical and 1.124 ns at the fast corner, at the smallest load. ``make handoff-check`` also compares
each corner's model with the block timed at that corner alone. Given the slow block's port slacks against the
fast model of this run, ``scripts/compare_port_timing.py`` with the check's tolerances reported 345 faults of
358 ports and exit status 1, as a view with mixed corners would (the integration notes give 346 for an earlier
layout).
