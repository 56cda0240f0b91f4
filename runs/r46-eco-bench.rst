r46-eco-bench: the ECO revision's bench under 40 s
===================================================

In ``r43-signoff`` the twelve runs of the ECO revision took 41.7 s of simulation, over the 40 s that sign-off
allows for all runs together. We timed partial runs of the bench check (``make eco-src``, then ``signoff run
signoff/rmt_eco.toml --only lock,design,bench``) on commit 889d7a4 and read each run's cycles and wall time from
sign-off's bench logs. The machine is shared, and its load stayed between 7 and 18 throughout.

Where the time goes
-------------------

Every run simulates about 80,000 to 110,000 core cycles a second, so its time follows its cycle count.
``eco_update`` took a third of the total (1,148,253 cycles, 10.5 s of 35.1 s on four threads at a load of 8.6),
and the three ECO runs 2,024,833 of the 3,519,853 cycles. The bench is bound by the pixel stream. In a trace of
``eco_update`` the pixel source stood idle for 740 cycles in all, and its 58 frames are 946,176 beats and 243,303
cycles of blanking.

The bench patch's own work per cycle is not the cause. With the clock period taken once instead of at every
edge, ``debug`` ran 4,110,307,416 instructions under callgrind instead of 4,111,912,147 (0.04%), so the bench
patch stays as it is.

The ECO's own frames used the base runs' raster of 64 rows. A line of 256 pixels and 64 cycles of blanking is
already the legal minimum of 320 cycles, so only rows can go. The offsets of ``eco_update`` run from -11 to +11
and reach 37 rows, and the 27 rows above them were streamed in its 45 offset frames.

Fix
---

* ``eco_update`` (9a9951b): the offset frames run on 37 rows, with the horizon and the band rows 27 rows higher
  (``v0 = -13``, band rows 13 to 28 and later 9 to 24), so every band keeps its distance below the horizon. The
  mid-frame resets, in rows 20 and 30 before, fall in row 3, ahead of band 0 under every offset in use.
* ``eco_edges`` (a0e7ae3): the transfers cut by ``presetn`` run on the same raster, with band 5 on rows 28 and 29
  in both sets.
* ``eco_limits`` (ab6ab3f): the sets with band 0 near the top run on 28 rows, with bands 1 to 5 on rows 14 to 22
  instead of 42 to 50. Its first offset frames keep 64 rows, because they play -32 and +31.

Every run keeps its records, latency checks, debug reads and planned accesses (49, 49, 652 and 12 in
``eco_update``), and every record its flags. In ``eco_update`` and ``eco_edges`` each record accepts the same
markings in band 5 as before, and as many in all but two, which accept 17 instead of 16. The eight records of
the near-top sets in ``eco_limits`` accept other markings, because bands 1 to 5 now see the road farther away.
No check of those frames rests on which markings are accepted. The planned accesses rest on the request counts
(``A0 + 3``, ``A0 + 7`` after a core reset and the traced ``A0 + 32`` after a busy frame), and their checks pass
unchanged.

Results
-------

The times are from one pair of runs made at the same time, before and after, on two threads each, at a load of
about 14. The cycles are the bench's own count and do not depend on the load.

==================== ========= ========= ====== ======
run                  cycles    cycles    before after
                     before    after
==================== ========= ========= ====== ======
nine base runs       1,495,020 1,495,020 13.2 s 13.1 s
eco_limits           457,798   342,598   4.0 s  3.0 s
eco_edges            418,782   366,942   3.7 s  3.3 s
eco_update           1,148,253 769,054   9.9 s  6.8 s
all twelve           3,519,853 2,973,614 30.8 s 26.1 s
==================== ========= ========= ====== ======

Before the change the twelve runs took 35.1, 37.3 and 31.4 s on four threads at loads of 8.6, 12 and 16, and
30.8 and 32.1 s in two pairs. With the first two steps they took 29.7 and 28.4 s on four threads at loads of 12
and 16. With all three they took 26.1 and 26.9 s in the pairs, and 37.9 s in one run on four threads at a load
of 7 while a layout job and DRC runs shared the machine, so the load figure alone does not give the speed. The
cycles fall by 15.5%, which would put the 41.7 s of ``r43-signoff`` near 35 s. On ab6ab3f the same check took
26.0 s on four threads at a load of 9.

Checks
------

* ``make cases-check`` passes. The base cases regenerate byte for byte, and the first 10, 6 and 5 records of
  ``eco_update``, ``eco_limits`` and ``eco_edges`` still equal those of ``update``, ``limits`` and ``short``.
* ``signoff run signoff/rmt_eco.toml --only coverage,mutants -j 4`` passes before and after with the same
  figures: lines 98.97% (1,533 of 1,549), branches 97.77% (700 of 716), mutants 27 of 30 and 18 of 20 in control
  logic, every mutant with the same verdict and the same lines left uncovered.
* Three faults of the verification notes, each in a throwaway copy of the patched RTL, still fail on the new
  cases. The capture compare without the offset fails ``eco_limits`` (read of 0x084 gave 50434148, expected
  514a4154), ``eco_edges`` (record 5 differs from the model) and ``eco_update``. No hold in the arrival cycle
  fails ``eco_update`` alone (access to 0x02c took 1 wait states, expected more than 1), and configuration
  writes held in a core reset fail ``eco_update`` alone (access to 0x02c took 111 wait states, expected 1).
* The metal revision's sources are the base's with its own patches, so none of this reaches them. ``make
  metal-src`` gives the same sources and cases byte for byte. Its bench passes in 28.4 s at a load of 14, and
  ``signoff run signoff/rmt_metal.toml --only coverage,mutants -j 4`` passes with lines 98.97% (1,531 of 1,547),
  branches 97.77% (700 of 716) and mutants 27 of 30 and 18 of 20.

Not run: a full ``make signoff``, which runs the bench on twelve threads beside the other checks and gave the
41.7 s, the gate-level runs of the new cases, and the other faults of the verification notes, whose first
messages there are those of the earlier cases.
