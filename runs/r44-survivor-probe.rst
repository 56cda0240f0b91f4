r44-survivor-probe: the speed grade's survivors at the ports
============================================================

Release 2.0's mutant draw leaves four faults alive on the base (``r43-signoff``: 27 of 30, control 19 of 20),
the same four as in release 1.2 under new numbers (verification notes, section Speed grade draw). The issue
asked for them to be tried again on the new draw. This run plays each of them through the bench on the speed
grade's RTL, compares every output with the unchanged RTL at the ports, and counts the breaks of the
specification's internal rules.

``make mutant-probe MUTANT_JOBS=8 MUTANTS=7,24,30,96,13`` ran at commit a1f51f0, whose RTL is that of the
release commit 00f8b87, in the project's simulator in four states from X, with the kit's SRAM models and the
bench's cell models, over the twelve runs of ``design.json`` and ``runner_up``. The diffs in ``tests/mutants/``
keep the numbers of the draw that first showed each fault: ``7.diff`` is survivor 7 (the projection table's
entry valid bit never reset), ``24.diff`` survivor 26 (the filter's ``drained`` term), ``30.diff`` survivor 32
(``u_peak.open_markings[2]`` inverted) and ``96.diff`` control survivor 97 (``u_corr.window_valid`` never
reset). Sanity mutant 13, which sign-off catches, holds the core reset for good. All four diffs applied to the
speed grade's RTL unchanged. The unchanged RTL passed every run. The six copies took 21 s on eight jobs.

::

    mutant 30
      workload  pass  differs at pclk edge 18548: the change to apb_pready=1 apb_pslverr=0 apb_prdata=454d433d comes at edge 18549 (44 of 216 changes differ)
      debug     pass  differs at pclk edge 4649: the change to apb_pready=1 apb_pslverr=0 apb_prdata=444a5253 comes at edge 4648 (338 of 510 changes differ)
    6 copies x 13 runs in 21 s
    sanity mutant 13 fails and differs in 13 of 13 runs

============= ================================================ ============ ============ ===============
copy          ports against the unchanged RTL                  pk_ready     update over  valid in reset
                                                               wrong        96 cycles
============= ================================================ ============ ============ ===============
RTL           (reference)                                      0            0            0
7             identical in all 13 runs                         0            0            882
24 (26)       identical in all 13 runs                         0            0            0
30 (32)       debug wait states only, in workload and debug    1,128,128    0            0
96 (97)       identical in all 13 runs                         0            0            13
13 (sanity)   fails and differs in all 13 runs                 2,267,647    0            0
============= ================================================ ============ ============ ===============

Each copy ends no program with an operation in flight (``end not drained`` 0 for all). The figures equal those
of the release 1.2 RTL in ``r34-survivors``, apart from survivor 32's count of cycles, 1,127,460 there.

Outcome
-------

No port check of a stated rule catches any of the four. Survivors 7, 26 and 97 leave every output identical in
value and cycle in every run. Survivor 32 moves an APB read's completion by one edge of ``pclk`` in two runs,
and the wait states stay inside the interface's bound. A check of exact wait states would test a timing that
the interface leaves open, so the bench gets none. The breaks that the internal monitor counts are the same as
in release 1.2. Sign-off does not count such a check: the verification notes, section Internal rules, give the
reasons. The four stay listed and argued, not proved, and nothing in the design or the draw was changed.
