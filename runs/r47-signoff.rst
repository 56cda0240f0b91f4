r47-signoff: release 2.1, the 2.0 products and the compact derivative
=====================================================================

``make signoff`` ran once on a clean clone of commit a66488b, with an empty build folder, an empty ``HOME`` and
only ``PATH``, ``PDK_ROOT`` and ``TMPDIR`` in the environment, from 08:48 to 11:04 UTC, and exited 0. It built
the speed grade's base, signed it off at 6.734 ns (``rmt-base``) and at 8.417 ns (``rmt-base118``), built and
signed off the ECO and metal revisions, then built the compact derivative at ``P = 8`` in its slot
(``rmt-compact``), each followed by the project's own checks on its routed netlist, and the derivative's power
stand-in. ``--record`` wrote ``runs/signoff.csv``, which is committed from the clone. ``--release`` then ran on
each configuration in the same clone, two or three at a time on four threads each. A landing check (``.ci/run``
with an empty ``HOME``) on a clean clone of the same commit passed in 7 min 39 s beside the sign-off.

Results
-------

::

    SIGNOFF PASS rmt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-base118: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rmt-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN rmt-compact (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: frozen, rebuilt, levels, faults

    --release
    SIGNOFF PASS rmt-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-base118: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rmt-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL rmt-compact (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: frozen, rebuilt, levels, faults

``--release`` allows no open item, so the derivative's seven open checks fail there.

The lock check now passes on every configuration, where ``r43-signoff`` had none to judge, because the project
holds a copy of every locked file, the derivative's limits included.

Every figure of the four 2.0 configurations in ``runs/signoff.csv`` equals that of ``r43-signoff``: setup
+0.034 / +1.717 / +0.052 / +0.030 ns, hold +0.060 / +0.060 / +0.061 / +0.061 ns, 37,151 / 37,151 / 37,317 /
37,151 placed cells, 17.67 / 14.18 / 17.69 / 17.70 mW over the busiest window. The changes since 2.0 that reach
them (the define of ``P``, the product settings, the spare script's rows of sites, the floorplan check's own
settings) leave the netlists and layouts as they were. The ECO bench's shorter rasters (``r46-eco-bench``)
change only its cases: its twelve runs took 31.4 s of simulation (the sum of the runs' processor times in the
bench logs), against 41.7 s in ``r43-signoff`` and the bound of 40 s.

Compact derivative
------------------

=========================== =============================== ==============================
figure                      compact, 8.417 ns, P = 8        base at 8.417 ns (rmt-base118)
=========================== =============================== ==============================
die                         2,268.00 x 1,134.00 um          2,358.72 x 1,179.36 um
setup slack (slow)          +1.018 ns                       +1.717 ns
hold slack (fast / slow)    +0.082 / +0.275 ns              +0.060 / +0.245 ns
shift / capture setup       +24.54 / +22.73 ns              +25.47 / +23.70 ns
recovery / removal          +4.696 / +0.544 ns              +5.053 / +0.507 ns
port skew                   0.148 ns                        0.091 ns
synthesized cells           28,341                          30,618
placed cells, cell area     35,015, 764,020 um2             37,151, 794,473 um2
starting utilization        57.59%                          51.39%
power, busiest / whole      13.97 / 7.21 mW (stand-in)      14.18 / 7.24 mW
static IR drop              0.038% (stand-in)               0.072%
DRC, LVS                    0, clean                        0, clean
=========================== =============================== ==============================

The derivative's worst setup path is the filter multiplier's partial sum (``u_kf.u_mul.op_b[10]`` to
``pp_mid[31]``), and its worst hold the ``rec_tready`` input at the fast corner. Its placed cells and area meet
the goals of 37,500 and 790,000 um2. It is not signed off: the locked bench's band-work window, with ``P``
fixed at 10, fails the workload at ``P = 8`` (296 cycles against 208 to 288), so bench, coverage, mutants, the
workload's gate-level runs, power, drop and the power goal are open (``signoff/pending``). The other 22 checks
pass. ``make power-standin`` took sign-off's power and drop checks on ``workload_p8``, the workload's traffic
without the timed poll, and each run failed only on the pending rows of power and drop, which had nothing under
them then:

::

    stand-in busy window: power 13.97 mW, static drop 0.038%
    stand-in run window: power 7.21 mW, static drop 0.036%

Own checks of the derivative, each passing and each bad input failing as it must: the floorplan and scan check
(57.59% of 1,196,249 um2, the north edge's 91 ports at 4.32 um at closest; the derivative against the 2.0
settings fails), scan shift of the eight chains (7 x 1,010/1,011 and 634), the four-state reset check on the RTL
at ``P = 8`` and on the routed netlist, equivalence of the routed netlist with the RTL at ``P = 8``, the
hand-off models at three corners, the bare-top read (190 of 190 pins joined), the spare report (34 modules,
544 spares or 1.55% of the cells, every register within 218 um in the logic area and 187 um in the channels)
and its picture (``r47-compact-spares.png``).

Not run: the metal revision's and the ECO's own checks on the derivative, which has neither.
