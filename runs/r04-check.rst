r04-check: the landing check on a fresh clone
=============================================

``bash .ci/run`` ran on a fresh clone of commit ``faa5a08`` with an empty ``HOME`` and a plain ``build/`` folder.
It passed in 4 min 27 s.

::

    PASS  bench        16 of 16 items passed, 15 s
    PASS  mutants      2 of 2 items passed, 163 s
    figures: bench_record_latency=640 bench_pixel_stalls=0 bench_band_cycles=247 bench_debug_wait_max=14
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    PASS  exceptions   3 of 3 items passed, 52 s
    PASS  constrained  19 of 19 items passed, 52 s
    PASS  sdc          21 of 21 items passed, 52 s
    note: chains [1035, 1035, 1036, 1035, 1036, 1035, 1036, 634], 7882 scan registers
    floorplan check passed

Synthesis gave 31,870 cells (30,220 without buffers and ties, 7,882 registers, 614,750 um2). Placement gave a
utilization of 52.09% as defined, 57.37% after repair, setup +0.971 ns at the slow corner with TNS 0, hold
-0.409 ns before the tree, and 7 gcell edges over capacity on Metal2 in the global-route estimate. The scan shift
simulation passed on all eight chains and the four-state run found no unknown control output.

Mutants caught: 26 of 30 over all modules and at least 70% in control logic. The first run, before the bench
listed all twelve runs and before the shared-row cases, caught 22 and then 25 of 30.
