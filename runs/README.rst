Runs
====

Each run that decided something has a record beside this table. Setup figures are the worst slack at the
slow corner (1.08 V, 125 C) in functional mode, hold the worst at either corner, with the constraints'
uncertainty and 5% derates. Before the clock tree, clocks are ideal and hold is not yet repaired. Overflow is
the count of global-route gcell edges over capacity. Area is the standard-cell area of the netlist at that
stage.

=========================== ========= =========== ========= ========= ================ ========== ======= ==========
run                         commit    stage       WNS (ns)  TNS (ns)  hold (ns)        overflow   DRC     area (um2)
=========================== ========= =========== ========= ========= ================ ========== ======= ==========
``r01-synth-width``         3943601   synthesis   n/a       n/a       n/a              n/a        n/a     615,470
``r03-place-p10``           0a442fd   placement   +0.871    0         -0.417 (ideal)   4          n/a     802,299
``r04-check``               faa5a08   placement   +0.971    0         -0.409 (ideal)   7          n/a     803,291
``r05-route``               4950397   routed      +0.901    0         +0.138           0          0       839,046
``r06-signoff``             f4e191b   sign-off    +0.876    0         +0.112           0          0       839,046
``r07-signoff``             df7d055   sign-off    +1.105    0         +0.121           0          0       839,485
``r08-congestion``          ce4400b   partial     +0.598    0         +0.101           0          0       n/a
``r09-cell-growth``         ce4400b   routed      +0.727    0         +0.103           0          0       n/a
``r10-debug-wait``          763956a   routed      +0.855    0         +0.098           0          0       n/a
``r11-eco``                 6f23873   sign-off    n/a       n/a       n/a              0          0       n/a
``r12-signoff``             db96217   sign-off    +0.802    0         +0.080           0          0       835,542
``r12-signoff`` ECO         db96217   sign-off    +0.740    0         +0.080           0          0       837,558
``r13-reset-tree``          aebeff7   partial     +0.910    0         +0.080           0          0       836,037
``r14-tie-cells``           4a48e54   partial     +0.902    0         +0.094           0          0       794,743
``r15-placement-buffers``   f7504d0   partial     +0.997    0         +0.100           0          0       790,077
``r16-drop``                67ecdad   partial     n/a       n/a       n/a              n/a        n/a     n/a
``r17-power-groups``        29f14c2   partial     n/a       n/a       n/a              n/a        n/a     n/a
``r18-integration``         96b2999   partial     +1.098    0         +0.078           0          0       783,781
``r19-eco-rebase``          4cbab25   partial     +0.379    0         +0.078           0          0       785,635
``r20-signoff``             e789d97   sign-off    +1.098    0         +0.078           0          0       783,781
``r20-signoff`` ECO         e789d97   sign-off    +0.379    0         +0.078           0          0       785,635
``r21-eco-ties``            9a68cfe   sign-off    +0.383    0         +0.077           0          0       785,599
``r22-survivor-probe``      d8dba19   probe       n/a       n/a       n/a              n/a        n/a     n/a
``r23-signoff``             52a5aa4   sign-off    +1.098    0         +0.078           0          0       783,781
``r23-signoff`` ECO         52a5aa4   sign-off    +0.383    0         +0.077           0          0       785,599
``r24-antenna``             52a5aa4   antenna     n/a       n/a       n/a              n/a        0       n/a
``r25-handoff-top``         c211e71   hand-off    n/a       n/a       n/a              n/a        0       n/a
``r26-signoff``             5998504   sign-off    +1.098    0         +0.078           0          0       783,781
``r26-signoff`` ECO         5998504   sign-off    +0.383    0         +0.077           0          0       785,599
``r27-capture-mode``        b71c090   partial     +0.971    0         +0.089           0          0       780,150
``r27-capture-mode`` ECO    8fa45e6   partial     +0.332    0         +0.089           0          0       n/a
``r28-signoff``             8fa45e6   sign-off    +0.971    0         +0.089           0          0       780,150
``r28-signoff`` ECO         8fa45e6   sign-off    +0.332    0         +0.089           0          0       782,168
``r29-signoff``             6bc29dc   sign-off    +0.971    0         +0.089           0          0       780,150
``r29-signoff`` ECO         6bc29dc   sign-off    +0.332    0         +0.089           0          0       782,168
``r30-patience``            f1f8b7c   mutants     n/a       n/a       n/a              n/a        n/a     n/a
``r31-signoff``             def3dbe   sign-off    +0.971    0         +0.089           0          0       780,150
``r31-signoff`` ECO         def3dbe   sign-off    +0.332    0         +0.089           0          0       782,168
``r32-signoff``             296f921   sign-off    +0.971    0         +0.089           0          0       780,150
``r32-signoff`` ECO         296f921   sign-off    +0.332    0         +0.089           0          0       782,168
``r33-rc-correlation``      8ea7a31   partial     +0.971    0         +0.060           0          0       780,012
``r33-rc-correlation`` ECO  8ea7a31   partial     +0.294    0         +0.060           0          0       n/a
``r34-survivors``           03248ac   release     +0.971    0         +0.089           0          0       780,150
``r34-survivors`` ECO       03248ac   release     +0.332    0         +0.089           0          0       782,168
``r35-spares``              4b0eb1a   partial     +0.872    0         +0.050           0          0       787,798
``r36-metal-revision``      db8f6c0   partial     +0.781    0         +0.033           0          0       787,798
``r37-eco-spared``          4b0eb1a   routed      +0.174    0         +0.051           0          0       n/a
``r38-signoff``             1173e54   sign-off    +0.872    0         +0.050           0          0       787,798
``r38-signoff`` ECO         1173e54   sign-off    +0.267    0         +0.049           0          0       789,616
``r38-signoff`` metal       1173e54   sign-off    +0.781    0         +0.033           0          0       787,798
``r39-signoff``             2d74654   sign-off    +0.872    0         +0.050           0          0       787,798
``r39-signoff`` ECO         2d74654   sign-off    +0.267    0         +0.049           0          0       789,616
``r39-signoff`` metal       2d74654   sign-off    +0.781    0         +0.033           0          0       787,798
``r40-speed-trial``         dab0d1f   clock tree  -0.176    -55.270   +0.052           n/a        n/a     793,657
``r40-speed-trial`` lead    322adb0   routed      +0.139    0         +0.066           0          0       795,578
``r40-speed-trial`` ECO     3943d42   ECO stage   -1.375    -16.121   +0.066           0          0       n/a
``r41-speed-base``          81c5952   routed      +0.224    0         +0.094           0          0       795,700
``r41-speed-base`` ECO      81c5952   ECO stage   +0.223    0         +0.094           0          0       n/a
``r41-speed-base`` metal    81c5952   routed      +0.219    0         +0.058           0          0       n/a
``r42-signoff``             759c37c   sign-off    +0.245    0         +0.096           0          0       795,700
``r42-signoff`` 118.8 MHz   759c37c   sign-off    +1.928    0         +0.096           0          0       795,700
``r42-signoff`` ECO         759c37c   sign-off    +0.244    0         +0.095           0          0       797,694
``r43-signoff``             00f8b87   sign-off    +0.034    0         +0.060           0          0       794,473
``r43-signoff`` 118.8 MHz   00f8b87   sign-off    +1.717    0         +0.060           0          0       794,473
``r43-signoff`` ECO         00f8b87   sign-off    +0.052    0         +0.061           0          0       796,678
``r43-signoff`` metal       00f8b87   sign-off    +0.030    0         +0.061           0          0       794,473
``r45-compact-trial``       889d7a4   clock tree  +0.687    0         +0.050           0          n/a     764,254
``r45-compact-trial`` route b67795e   routed      +0.918    0         +0.082           0          0       n/a
``r46-eco-bench``           ab6ab3f   bench       n/a       n/a       n/a              n/a        n/a     n/a
``r47-signoff``             a66488b   sign-off    +0.034    0         +0.060           0          0       794,473
``r47-signoff`` 118.8 MHz   a66488b   sign-off    +1.717    0         +0.060           0          0       794,473
``r47-signoff`` ECO         a66488b   sign-off    +0.052    0         +0.061           0          0       796,678
``r47-signoff`` metal       a66488b   sign-off    +0.030    0         +0.061           0          0       794,473
``r47-signoff`` compact     a66488b   sign-off    +1.018    0         +0.082           0          0       764,020
``r48-band-split``          80fc8aa   bench       n/a       n/a       n/a              n/a        n/a     n/a
``r49-width-probe``         9e31d71   bench       n/a       n/a       n/a              n/a        n/a     n/a
``r50-capture-hold``        e87c54a   routed      +0.267    0         +0.051           0          0       795,957
``r51-signoff``             8c88044   sign-off    +0.263    0         +0.052           0          0       795,957
``r51-signoff`` 118.8 MHz   8c88044   sign-off    +1.946    0         +0.052           0          0       795,957
``r51-signoff`` ECO         8c88044   sign-off    +0.269    0         +0.052           0          0       798,078
``r51-signoff`` metal       eee5335   sign-off    +0.266    0         +0.039           0          0       795,957
``r51-signoff`` compact     eee5335   sign-off    +1.001    0         +0.069           0          0       772,448
``r52-signoff``             9520f5b   sign-off    +0.263    0         +0.052           0          0       795,957
``r52-signoff`` 118.8 MHz   9520f5b   sign-off    +1.946    0         +0.052           0          0       795,957
``r52-signoff`` ECO         9520f5b   sign-off    +0.269    0         +0.052           0          0       798,078
``r52-signoff`` metal       9520f5b   sign-off    +0.266    0         +0.039           0          0       795,957
``r52-signoff`` compact     9520f5b   sign-off    +1.001    0         +0.069           0          0       772,448
=========================== ========= =========== ========= ========= ================ ========== ======= ==========

Area at placement includes the scan twins and the repair buffers, and after routing the clock tree and the
hold buffers (fill cells aside). ``r04-check`` is the landing check (``make check``) run on a fresh clone.
``r05-route``, ``r09-cell-growth`` and ``r10-debug-wait`` give the flow's own timing on extracted wires;
``r06-signoff``, ``r07-signoff`` and ``r12-signoff`` the sign-off command's, and ``r08-congestion`` (stage "partial")
a partial sign-off of slack, routing and electrical checks. ``r11-eco`` is the first sign-off of the ECO
revision, which failed electrical only; its record gives the ECO's before-and-after table.

``r13-reset-tree``, ``r14-tie-cells`` and ``r15-placement-buffers`` each changed one stage of the layout on the
release 1.0 RTL and were judged by partial sign-offs of slack, electrical and routing checks on the routed
layout. ``r16-drop`` and ``r17-power-groups`` are partial runs of power and drop on the release 1.0 layout.
``r18-integration`` and ``r19-eco-rebase`` are partial sign-offs of the clock-gated base and of the ECO revision
built on it. ``r20-signoff`` is the sign-off of release 1.1, whose ``--release`` runs are in its record.
``r21-eco-ties`` is a sign-off of the ECO revision alone, with the ECO's new tied pins on one shared cell.
``r22-survivor-probe`` runs the surviving mutants of release 1.1's draw through the bench and compares each with
the unchanged RTL at the ports.
``r23-signoff`` is the sign-off of release 1.1 with the ECO's shared tie cell and the ECO bench's new cases, and
its record holds the ``--release`` runs.
``r24-antenna`` runs a stricter copy of the kit's antenna deck on both GDS files of ``r23-signoff``.
``r25-handoff-top`` reads the hand-off abstract of both revisions into a bare top and routes every pin.
``r26-signoff`` repeats the full sign-off on the landing commit of release 1.1, with the same layouts as
``r23-signoff``.
``r27-capture-mode`` adds a capture mode that times the scan enable's switching, first on the layout of
``r26-signoff`` and then in every layout stage, and fixes the two faults of the ECO script that the new base
showed; its partial sign-offs judged each step. ``r28-signoff`` is the full sign-off of release 1.1 with the
capture mode, and its record holds the ``--release`` runs and the stricter antenna deck on both GDS files.
``r29-signoff`` repeats the full sign-off on the landing commit, with the same layouts as ``r28-signoff``.
``r30-patience`` runs the mutant check with sixteen times the proof time, which decides no survivor.
``r31-signoff`` is the full sign-off of release 1.1 with ``runner_up``'s frames in one of the bench's twelve runs,
and its record holds the ``--release`` runs, which pass on both revisions: release 1.1 is released at ``def3dbe``.
``r32-signoff`` repeats the full sign-off on main after release 1.1 from a clean checkout, with the same figures
and record, shows that each hand-off timing view carries its own corner's delays, and finds the drop peak of the
1.1 layout on a rail stub beside the bank fed from one end.
``r33-rc-correlation`` times every routed stage, repair and hand-off SPEF on sign-off's RC rules for each corner,
compares the stages' endpoint slacks with sign-off's on the 100 worst setup and hold endpoints of each revision,
and sets the ECO repair margin from the residual; partial sign-offs of the timing checks judged both rebuilt
revisions. ``r34-survivors`` catches the filter's hazard compare (survivor 32) at the ports with the new run
``short_late_transfer``, counts the internal rules that the other survivors break in the mutant probe, and
passes ``--release`` on both 1.1 revisions with base mutants 27 of 30. ``r35-spares`` adds the spare modules to
the base, whose first route overflowed at the channel mouths, and judges the spared base by a partial sign-off
of every check but the release's. ``r36-metal-revision`` builds the metal revision on those spares, from a first
route that missed hold and setup to a partial sign-off of clocks, slack and electrical that passes.
``r37-eco-spared`` reruns the ECO on the spared base; its figures are the stage's own, on each corner's
extraction. ``r38-signoff`` is the sign-off of release 1.2, three revisions and their ``--release`` runs, made in
one checkout across three commits as its record says. ``r39-signoff`` repeats release 1.2 in one clean run.
``r40-speed-trial`` and ``r41-speed-base`` are the 148.5 MHz trial and the speed grade's base in the project's
build, ``r42-signoff`` the first clean sign-off of the speed grade, whose metal revision failed in function, and
``r43-signoff`` the sign-off of release 2.0, the three revisions with the metal hooks and their ``--release``
runs. ``r44-survivor-probe`` plays the four survivors of release 2.0's draw through the bench on its RTL and
compares each with the unchanged RTL at the ports. ``r45-compact-trial`` takes the compact derivative through
synthesis at ``P = 8``, placement, the tree and routing in its slot, with the density by region, the mouths'
global routes against the 2.0 base, the congestion map (``r45-compact-congestion.png``) and three macro leads.
``r46-eco-bench`` finds where the ECO revision's bench spends its time and cuts its frames to the rows that their
offsets reach, judged by partial sign-offs of the bench, coverage and mutant checks. ``r47-signoff`` is the
sign-off of release 2.1, the four 2.0 configurations and the compact derivative with their ``--release`` runs, and
``r47-compact-spares.png`` the routed derivative with its spare modules outlined. ``r48-band-split`` splits the
workload's band work at ``P = 8`` and ``P = 10`` into its steps, to show how far the derivative's band lies from
the locked bench's window. ``r49-width-probe`` plays every case at each width the specification allows and finds
that only ``P = 10`` and ``P = 12`` pass the locked bench with the RTL of release 2.0. ``r50-capture-hold`` lays
out the base with the crossings timed for hold in capture, with and without the APB tree's root delay, and
``r51-signoff`` is the sign-off of releases 2.2 and 2.3, every product with its ``--release`` run, made in one
clone at two commits, and ``r52-signoff`` repeats it as one clean ``make signoff`` of commit 9520f5b, with the
same databases and the same timing, area and power figures.

``signoff.csv`` holds the figures of the five configurations as the sign-off command wrote them with ``--record``
in ``r51-signoff`` and wrote them again, unchanged, in ``r52-signoff``. ``layout.png`` is the routed base
revision of ``r51-signoff`` and ``r52-signoff`` with the spare modules outlined, as ``make spare-picture`` draws it, ``r51-metal-spares.png`` the metal revision of the same run,
``r38-metal-spares.png`` and ``r43-metal-spares.png`` the metal revisions of releases 1.2 and 2.0, the modules
whose spares the change took in cyan, and ``r42-base-spares.png`` the base of ``r42-signoff``.
``r08-congestion-before.png`` and ``r08-congestion-after.png`` are the congestion maps of ``r08-congestion``.

Releases
--------

Each release below was signed off by its run and can be rebuilt from its commit. Release 1.2 was signed off in
one checkout across three commits, as the record of ``r38-signoff`` explains, and ``r39-signoff`` repeated it in
one clean run. Release 2.0, the 148.5 MHz speed grade, is signed off at commit 00f8b87 by ``r43-signoff``, and
release 2.1 at commit a66488b by ``r47-signoff``; their figures are in the table at the end of this section and
in those records. Releases 2.2 and 2.3 were signed off by ``r51-signoff`` in one clone at two commits, and by
``r52-signoff`` in one clean run of commit 9520f5b, the release commit of both; their figures are in the README.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 66

   * - release
     - commit
     - run
     - what it added
   * - 1.0
     - db96217
     - ``r12-signoff``
     - base and ECO revisions, signed off
   * - 1.1
     - def3dbe
     - ``r31-signoff``
     - clock gating, shared tie cells, reset trees, capture mode; area and power goals
   * - 1.2
     - 1173e54
     - ``r38-signoff``
     - spare cells, the metal revision, stages timed on sign-off's RC rules, survivor 32 caught
   * - 2.0
     - 00f8b87
     - ``r43-signoff``
     - the 148.5 MHz speed grade of the three revisions, the base also at 118.8 MHz, metal hooks
   * - 2.1
     - a66488b
     - ``r47-signoff``
     - the 2.0 products signed off again; the compact derivative at ``P = 8`` in its slot, not signed off (the
       locked bench's band-work window)
   * - 2.2
     - 9520f5b
     - ``r52-signoff``
     - every start of frame served in order, the status snapshot without reset, the crossings timed with their
       hold in capture and the APB tree delayed to the core's, coverage in the landing check, the metal map's
       spare clocking; every product signed off again, the compact derivative open as in 2.1
   * - 2.3
     - 9520f5b
     - ``r52-signoff``
     - the interface and the specification corrected; no product changed

The figures are sign-off's: release 1.0 at commit ``db96217`` (run ``r12-signoff``) and release 1.1 at commit
``def3dbe`` (run ``r31-signoff``), each from ``make signoff`` on a clean checkout, and release 1.2 at commit
``1173e54`` (run ``r38-signoff``). Every release ran the core clock at 118.8 MHz. Each cell gives the base
revision first, then the ECO revision and, in release 1.2, the metal revision, where they differ. Setup is at the
slow corner (1.08 V, 125 C), hold the worst of the slow and fast corners, with 250 ps setup and 50 ps hold
uncertainty and 5% derates. The rows marked 1.1 and 1.2 are goals added in that release.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 20 28

   * - target
     - required
     - release 1.0 (db96217)
     - release 1.1 (def3dbe)
     - release 1.2 (1173e54)
   * - core clock 118.8 MHz, setup
     - slack >= 0
     - +0.802 / +0.740 ns
     - +0.971 ns / +0.332 ns
     - +0.872 / +0.267 / +0.781 ns
   * - hold, slow and fast corners
     - slack >= 0
     - +0.298 slow, +0.080 fast (both)
     - +0.314 ns slow, +0.089 ns fast (both)
     - +0.242 ns slow, +0.050 / +0.049 / +0.033 ns fast
   * - reset recovery and removal
     - slack >= 0
     - recovery +1.655 ns slow; removal +0.329 ns fast
     - recovery +4.937 / +4.878 ns slow; removal +0.610 / +0.616 ns fast (functional mode), +0.089 / +0.124 ns
       from ``presetn`` in the test modes
     - recovery +4.999 / +3.876 / +4.956 ns slow; removal +0.616 / +0.621 / +0.595 ns fast (functional mode)
   * - APB clock 50 MHz, scan shift 25 MHz
     - met
     - met; +22.65 ns setup in shift
     - met; +24.483 ns / +24.268 ns setup in shift
     - met; +24.925 / +24.661 / +21.171 ns setup in shift
   * - modes
     - functional and scan shift
     - both timed at both corners
     - both timed at both corners, and a capture mode that times the scan enable's switching: +22.474 / +22.473
       ns setup, +0.089 ns hold
     - the three modes at both corners: capture +22.117 / +22.116 / +21.171 ns setup, hold as above
   * - full scan
     - 8 chains
     - 7 x 1,035/1,036 and 634 / 1,035 to 1,039 and 640; shift simulation passes
     - 7 x 1,035/1,036 and 634 / 1,035 to 1,042 and 640; shift simulation passes
     - base 7 x 1,035/1,036 and 634; ECO 1,042 and 640; metal 1,039, 1,038 and 640 in chains 1, 2 and 7; shift
       simulation passes on each
   * - clock gating
     - yes
     - 71.2% of core-clock registers behind 124 gates
     - 96.8% of core-clock registers behind 187 gates, 95.4% of APB-clock registers behind 29
     - as 1.1, and the metal revision's 6 APB registers behind a spare clock gate
   * - port budgets
     - pixel 3.4 ns, record 4.6 ns, APB 9.0 ns
     - met; port skew 0.083 / 0.084 ns
     - met; port skew 0.078 / 0.078 ns
     - met; port skew 0.105 / 0.106 / 0.284 ns
   * - record latency
     - exactly 640 cycles
     - 640 in every record of every run
     - 640 in every record of every run, moved bottom band included
     - 640 in every record of every run, masked bands included
   * - planned size
     - about 32,000 cells
     - 31,897 / 32,024 synthesized
     - 30,044 / 30,173 synthesized (the planned size stays)
     - 30,044 / 30,173 / 30,109 synthesized; the spares are placed cells, not synthesized
   * - placed standard cells (1.1)
     - at most 37,500
     - 44,262 / 44,412
     - 35,917 / 36,061
     - 36,490 / 36,618 / 36,490, of them 550 spare and spare tie cells
   * - cell area (1.1)
     - at most 790,000 um2
     - 835,542 / 837,558 um2
     - 780,150 / 782,168 um2
     - 787,798 / 789,616 / 787,798 um2, spares counted (8,346 um2)
   * - power, busiest 26.9 us (1.1)
     - at most 21.0 mW
     - 24.29 mW
     - 13.77 / 13.78 mW
     - 13.93 / 13.93 / 13.95 mW
   * - power, whole workload (1.1)
     - at most 15.0 mW
     - 18.52 mW
     - 6.89 / 6.89 mW
     - 7.07 / 7.08 / 7.09 mW
   * - outline
     - 2:1, long side east-west, fixed at freeze
     - 2,358.72 x 1,179.36 um (2,781,780 um2)
     - unchanged
     - unchanged
   * - starting utilization
     - 52%
     - 52.1% of core less macros and halos
     - unchanged (51.1% of the placeable area after synthesis of 1.1)
     - unchanged
   * - signal layers
     - Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 to the chip
     - met
     - met
     - met
   * - static IR drop
     - 3% per rail
     - 0.132% busiest, 0.117% whole workload
     - 0.071% / 0.071% busiest, 0.067% / 0.067% whole workload
     - 0.053% busiest, 0.051% whole workload (each revision within 0.001%)
   * - SRAM pin edges
     - zero DRC, no unconnected pin
     - 0 DRC, LVS clean, no open
     - 0 DRC, LVS clean, no open
     - 0 DRC, LVS clean, no open
   * - ECO: macros, pins, grid, clock tree frozen
     - unchanged
     - frozen check passes (outline, pins, clock tree, TopMetal1)
     - frozen check passes with placement added; grid check passes on every Metal1 and Metal5 supply shape
     - frozen check passes (outline, pins, clock tree, placement, TopMetal1); grid check passes
   * - ECO: cells added or moved
     - at most 200
     - 179 (179 added, 0 moved)
     - 172 (156 by the ECO stage and 16 by its repair step, 0 moved, 28 removed)
     - 156 (156 added by the ECO stage, no repair needed, 0 moved, 28 removed); no spare taken
   * - ECO: new flops on existing leaves and chains
     - yes
     - 12 flops, chains grown by 12
     - 12 flops on leaves of the two kept clock gates, each on the nearest leaf with room (the six with a reset
       also on reset-tree leaves), chains grown by 12
     - 12 flops on leaves of the two kept gates, chains 2 and 7 grown by 6 each
   * - ECO: equivalence
     - proved against the changed RTL; repair against the post-ECO netlist
     - both proved; no repair needed
     - both proved (``make equiv-eco equiv-eco-repair``); the repair step's 16 cells proved against the ECO
       stage's netlist
     - both proved (``make equiv-eco equiv-eco-repair``)
   * - equivalence, routed netlist to RTL
     - proved
     - proved by the equivalence checker (scan enable held at 0)
     - proved by the equivalence checker (``make equiv-final``, scan enable held at 0); sign-off's own RTL check
       proves all but 92 of 25,581 compare points (89 of 25,617 in the ECO revision) and runs those 20,000
       random cycles
     - proved by the equivalence checker for each revision; sign-off's RTL check proves all but 92, 92 and 93 of
       about 25,600 compare points and runs those 20,000 random cycles
   * - spare cells (1.2)
     - about 1.5 to 2.5% of the cells, every register within reach
     - n/a
     - n/a
     - 25 modules of 16 spares (400) and 150 tie cells, 1.1% and 1.5% of the cells; registers of the logic area
       within 247 to 283 um of each kind (95%: 183 to 192 um); 0.1 uW
   * - metal revision: cells added, removed, resized, moved
     - 0
     - n/a
     - n/a
     - 0, 0, 0, 0 (frozen check on base layers, placement, pins, outline, clock tree, TopMetal1)
   * - metal revision: layers changed
     - Metal1 to Metal5 and Via1 to Via4 only
     - n/a
     - n/a
     - Metal2 to Metal5 and Via1 to Via4; every layer below Metal1 equal in the GDS, every other net's wiring
       held
   * - metal revision: spares used
     - spare cells only
     - n/a
     - n/a
     - 89 of 400: 12 flops, 1 clock gate, 62 gates, 14 buffers (10 by the repair step)
   * - metal revision: equivalence
     - proved against the changed RTL; repair against the change
     - n/a
     - n/a
     - both proved (``make equiv-metal equiv-metal-repair``)
   * - sign-off
     - SIGNOFF PASS, both revisions
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS, three revisions
   * - release
     - --release passes on both
     - passes (30 / 31 checks)
     - passes (30 / 31 checks); mutants 86.7% / 90.0% against 85%
     - passes (30 / 31 / 31 checks); mutants 90.0% / 90.0% / 93.3%

In release 1.2 the design's own bench covers 98.8% of lines and 97.6% of branches in the base (99.0% and 97.7% in
the ECO revision, 99.0% and 97.7% in the metal revision). Sign-off catches 27 of 30 mutants over all modules and
19 of 20 in control logic in the base and the ECO revision, at sign-off and at the release, and 28 of 30 and 19
of 20 in the metal revision. The scan shift simulation, the four-state reset check on the RTL and on each routed
netlist, the floorplan and scan target check, the equivalence proofs, the hand-off model check (358 ports, 0
faults at each corner) and the bare-top read of the abstract (190 of 190 pins) passed on each revision in the
same run, and on the metal revision also the held-wire check, the comparison of every layer below Metal1 and the
grid check. The whole-workload power bound is a goal of the base's second, partial run (``-D window=run -D
power_bound_mw=15.0``).

Releases 2.0 and 2.1 were signed off by ``r43-signoff`` at commit 00f8b87 and ``r47-signoff`` at commit a66488b,
which gave the 2.0 products the same figures; the compact derivative was first built in release 2.1. Each cell
gives the base, ECO and metal revisions in that order where they differ, with setup at the slow corner and hold
the worst of the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 16 16 38 30

   * - target
     - required
     - 2.0 products at 148.5 MHz, releases 2.0 and 2.1
     - compact derivative at 118.8 MHz, release 2.1
   * - core clock, setup
     - slack >= 0 (148.5 MHz in 2.0, 118.8 MHz compact)
     - +0.034 / +0.052 / +0.030 ns; base at 118.8 MHz +1.717 ns
     - +1.018 ns
   * - hold
     - slack >= 0
     - +0.245 / +0.244 / +0.131 ns slow, +0.060 / +0.061 / +0.061 ns fast
     - +0.275 ns slow, +0.082 ns fast
   * - reset recovery and removal
     - slack >= 0
     - recovery +3.344 / +3.317 ns slow, removal +0.513 / +0.516 ns fast
     - +4.696 ns slow, +0.544 ns fast
   * - APB 50 MHz, scan shift 25 MHz
     - met
     - met, +25.473 / +24.610 / +20.456 ns setup in shift
     - met, +24.542 ns in shift
   * - modes
     - functional and scan shift
     - the three modes at both corners, capture setup +23.702 / +23.683 / +20.456 ns
     - the three modes, capture +22.728 ns
   * - full scan
     - 8 chains
     - base 7 x 1,037/1,038 and 634, grown by 13 (ECO) and 12 (metal), shift passing
     - 7 x 1,010/1,011 and 634, shift passing
   * - clock gating
     - yes
     - 96.8% of core registers, 95.4% of APB, metal's 6 on a spare gate
     - 96.7% core (6,841 of 7,071), 95.4% APB
   * - port budgets
     - pixel 3.4 ns, record 4.6 ns, APB 9.0 ns
     - met, port skew 0.091 / 0.087 / 0.473 ns
     - met, port skew 0.148 ns
   * - record latency
     - exactly 640 cycles
     - 640 in every record at both periods
     - 640 in every record at ``P = 8``
   * - planned size
     - about 32,000 cells
     - 30,618 / 30,591 / 30,560 synthesized
     - 28,341 synthesized (``P = 8``)
   * - placed standard cells
     - at most 40,000 (compact 37,500), spares counted
     - 37,151 / 37,317 / 37,151, of them 550 spare and tie cells
     - 35,015, of them 748 spare and tie cells
   * - placed cell area
     - at most 840,000 um2 (compact 790,000 um2)
     - 794,473 / 796,678 / 794,473 um2
     - 764,020 um2
   * - starting utilization
     - 52% (compact: its slot's own figure)
     - 51.39% of 1,400,173 um2
     - 57.59% of 1,196,249 um2
   * - power, busiest window
     - at most 21.0 mW
     - 17.67 / 17.69 / 17.70 mW; base 14.18 mW at 118.8 MHz
     - not signed off; 13.97 mW on the stand-in case
   * - power, whole workload
     - at most 15.0 mW
     - 8.99 / 9.00 / 9.00 mW; base 7.24 mW at 118.8 MHz
     - not signed off; 7.21 mW on the stand-in case
   * - outline
     - 2:1, long side east-west
     - 2,358.72 x 1,179.36 um
     - 2,268.00 x 1,134.00 um
   * - layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1
     - met
     - met
   * - static IR drop
     - 3% per rail
     - 0.090%
     - not signed off; 0.038% on the stand-in case
   * - SRAM pin edges
     - zero DRC, no unconnected pin
     - 0 DRC, LVS clean, no open
     - 0 DRC, LVS clean, no open
   * - ECO
     - at most 200 cells added or moved, frozen macros, pins, grid, tree
     - 192 added, 0 moved, 30 removed, frozen and grid checks pass, both proofs
     - none
   * - metal revision
     - spares only, no cell added, removed, resized or moved
     - 93 of 400 spares, Metal2 to Metal5 and Via1 to Via4 changed, both proofs
     - none
   * - spare cells
     - every register within reach
     - 25 modules, 400 spares, reach kept at 220 um
     - 34 modules (10 in the channels), 544 spares (1.55%), every register within 218 um
   * - equivalence, routed netlist to RTL
     - proved
     - proved for each revision
     - proved at ``P = 8``
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS for rmt-base, rmt-base118, rmt-eco, rmt-metal
     - SIGNOFF OPEN (the locked bench's band-work window)
   * - release
     - ``--release`` passes
     - passes on all four (2.0: 29 / 29 / 30 / 30 checks, 2.1: 30 / 30 / 31 / 31)
     - fails on the seven open checks
