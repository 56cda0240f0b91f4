r49-width-probe: which correlator widths the locked bench admits
=================================================================

The compact derivative fails the locked bench's band-work window at ``P = 8`` (``r47-signoff``), and
``r48-band-split`` found that a passing band needs 8 to 10 of the design's 32 width-independent cycles fewer, all
in the RTL of release 2.0. This run looks at the other lever, the width, with that RTL unchanged. ``make
width-probe`` on commit 9e31d71 built the bench in Verilator at each width the specification allows (Bleak-RMT
specification, section Sizing: 6, 8, 10 or 12), played every case file in ``tests/cases/`` at 8.417 ns with the
same judge as ``make compact-cases``, and tried a build at each odd width from 7 to 11.

Results
-------

======= ============================================ =================== ========================
``P``   case runs (19)                               workload band       locked window 208 to 288
======= ============================================ =================== ========================
6       17 pass, 2 listed misses (workload,          381 cycles          over by 93
        apb_settle: band-work bound alone)
8       17 pass, 2 listed misses (the same)          296 cycles          over by 8
10      19 pass                                      248 cycles          inside
12      19 pass                                      210 cycles          inside, 2 above the floor
7, 9,   build stopped by the top's width check       n/a                 n/a
11
======= ============================================ =================== ========================

Each listed miss has the band-work line as its one error, with its figure inside the bench's rule at its own
width (``4 ceil(512/P)`` to 80 more), as ``make compact-cases`` accepts at ``P = 8``.

A weakness found on the way
---------------------------

Before commit 9e31d71 the project's bench builds passed ``-Wno-fatal`` and so turned the top's width check
(``$error`` at elaboration) into a warning: a design file with ``RMT_P`` set to 7, 9 or 11 built a bench, and
every one of its 19 case runs then failed with "record N differs from the model". Nothing passed that should
not have, but the specification says the check stops any other width. The bench builds now make that error
fatal, and ``make compact-cases`` shows a build at ``P = 9`` stop on it. Synthesis already stopped: the
synthesis script (``tools/synth.tcl``) run by hand on the same commit with ``SYNTH_DEFINES=RMT_P=9`` ended with
the width check's message and no netlist.

What it means for the derivative
--------------------------------

With the RTL of release 2.0, only ``P = 10`` and ``P = 12`` pass the locked bench at 8.417 ns. Neither serves
the derivative: it takes ``P = 8`` for its area (Bleak-RMT specification, section Compact derivative), and the
base at ``P = 10`` already places 794,473 um2 of cells in ``r47-signoff``, above the derivative's goal of
790,000 um2, where the derivative at ``P = 8`` places 764,020 um2. No width in the specification's range lets
the derivative pass the locked bench with the RTL unchanged, so the band-work item of ``rmt-compact`` stays in
``signoff/pending``. It closes only with a bench or case whose window follows the built width, or with a
shorter completion path in the RTL shared by all five products, which would need each of them signed off again.
