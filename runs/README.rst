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
one checkout across three commits as its record says.

``signoff.csv`` holds the figures of the three revisions as the sign-off command wrote them with ``--record`` in
``r38-signoff``. ``layout.png`` is the routed base revision of ``r38-signoff`` with the spare modules outlined,
drawn by the layout picture script at 480 pixels wide (``IMAGE_WIDTH=480``) and ``make spare-picture``'s outlines,
and ``r38-metal-spares.png`` the metal revision, the modules whose spares the change took in cyan.
``r08-congestion-before.png`` and ``r08-congestion-after.png`` are the congestion maps of ``r08-congestion``.
