r48-band-split: where the workload's band work goes at P = 8
=============================================================

The locked bench bounds the workload's band work by 208 to 288 cycles, the rule ``4 ceil(512/P)`` to 80 more at
its default width of 10, and the compact derivative's band takes 296 cycles at ``P = 8`` (``r45-compact-trial``,
``r47-signoff``). This run splits those cycles into their steps, to show how much of them a design change could
take away. ``make band-trace`` on commit 80fc8aa built the bench in Verilator as ``make compact-cases`` does, with
a trace bound into the top (``tests/band_trace.sv``), played ``workload`` at 8.417 ns at ``P = 8`` and at
``P = 10``, and split the polled frame's band with ``scripts/band_split.py``. The split stops with an error on a
log without captures, and the target shows that once.

Split
-----

Core cycles, from the edge that accepts the last pixel of band 5 in the workload's last frame, which accepts no
marking:

==================================================================== ======= ========
step                                                                 P = 8   P = 10
==================================================================== ======= ========
last pixel to the band's completion (write pipeline)                 3       3
completion to the first beat (the correlator's start and fill)       16      16
first beat to the last beat of the four markings (lane work)         255     207
last beat to the record capture (peak select and capture)            7       7
capture to the status toggle                                         1       1
toggle to the APB domain's update of ``LAST`` (synchronizer)         5       6
update to the first read of ``LAST`` that shows it (poll phase)      7       7
last pixel to that read                                              294     247
the bench's ``band_cycles``                                          296     248
==================================================================== ======= ========

The lane work is ``4 ceil(512/P)`` beats on consecutive cycles, 256 at ``P = 8`` and 208 at ``P = 10``, which is
also the bench's floor; the table counts it from the first beat to the last. The other 41 cycles at ``P = 8`` do
not depend on ``P``: 32 cycles of the design (write pipeline, start and fill, capture, toggle and synchronizer),
the phase of the bench's poll, which reads ``LAST`` about every 9.5 core cycles and so adds 0 to 9, and the
bench's own 2 cycles to see the read.

What would pass
---------------

The bench's 288 cycles leave the design 24 of those 32 cycles at this run's poll phase of 7, and 22 at any
phase, so a passing design needs 8 to 10 cycles fewer. The only steps that could lose them are the write
pipeline, the correlator's start and fill, peak select and capture, and the status crossing, all in the RTL of
release 2.0. The compact derivative keeps that RTL, and the four 2.0 products share it at ``P = 10``, whose base
meets 148.5 MHz with +0.034 ns (``r47-signoff``). The width is the other lever: ``P = 10`` passes with 248, but
the derivative takes ``P = 8`` for its area (Bleak-RMT specification, section Compact derivative).

Neither is taken. The band-work item of ``rmt-compact`` stays in ``signoff/pending`` with its figure, with the
checks that need the workload run to pass (coverage, mutants, the workload's gate-level runs, power, drop and
the power goal).
