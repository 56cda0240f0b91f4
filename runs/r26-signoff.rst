r26-signoff: the landing commit of release 1.1, signed off again
================================================================

``make signoff`` ran on a fresh clone of commit ``5998504`` with an empty ``HOME`` and its own build folder. The
commit differs from ``r23-signoff``'s in the hand-off abstract and the bare-top read (``r25-handoff-top``), in the
verification notes and in the run records. It took 45 min 35 s and ended with exit status 0.

::

    SIGNOFF PASS rmt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    ports compared 358, ... 0 faults                (hand-off models, three corners, both revisions)
    block pins joined to top ports: 190 of 190      (bare top, both revisions)
    router violations: 0
    FAIL as it must: rec_tvalid inside the block, [ERROR GRT-0116] ...

The routed DEFs of both revisions are byte for byte those of ``r23-signoff``, and ``--record`` wrote the same
figures into ``signoff.csv``, so the figures and ``--release`` results of ``r23-signoff`` stand for this commit;
``--release`` was not run again. The landing check (``.ci/run``) passed on a fresh clone of the same commit in
4 min 0 s.
