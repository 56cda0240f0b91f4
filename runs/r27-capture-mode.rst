r27-capture-mode: the scan enable's switching timed in a capture mode
=====================================================================

Both timing modes of the specification hold ``scan_en`` by case analysis, 0 in ``func`` and 1 in ``shift``, so
no run had timed the enable's switching between the last shift edge and the capture edge, or back. Its tree is
the one that repair builds (``r15-placement-buffers``: 1,379 ``sg13g2_buf_1`` for 8,098 pins, up to 22 deep),
and the README listed it as untimed.

Trial on the routed base of ``r26-signoff``
-------------------------------------------

A third mode, ``capture`` (``constraints/capture.sdc``), keeps the shift mode's clocks (both 40 ns, in phase),
derates, ``test_mode`` at 1, reset bypass and port budgets, and leaves ``scan_en`` free with 10 ns in from
each clock, as the specification gives the other test inputs. It went into both sign-off configurations with a
clock entry of its own (40 ns, 0.05 and 0.25 ns of uncertainty) and the test modes' port entries. ``signoff run
signoff/rmt.toml --only timing,crossings,corners,slack,clocks,electrical,sdc,constrained,exceptions -j 4`` on
the layout of ``r26-signoff`` (commit ``90e0f18`` with these files uncommitted) passed every item:

====================================== ============================================================
capture mode, ``r26-signoff`` layout   worst
====================================== ============================================================
setup, slow corner                     +22.230 ns, ``scan_en`` to ``u_lb.u_merge_gate`` (test enable)
hold, typical corner                   +0.150 ns, ``scan_en`` to ``u_corr.g_lane[0].u_lane.left1[3]``
hold, fast corner                      +0.010 ns, the same path
====================================== ============================================================

The fast-corner hold of +0.010 ns is a shallow branch of the tree: five ``sg13g2_buf_1`` from the port to
shift-enable pins in correlator lane 0, launched from the APB clock's register mean (0.41 ns) and captured at
core registers (0.85 ns). The layout had never repaired hold in this mode, so the margin was chance. With the
capture mode only in sign-off, the run's hold figure would fall from +0.078 to +0.010 ns.

Flow
----

The mode was therefore added to the layout stages as well (``flow/settings.tcl``, ``timing_modes``), so that
placement, the tree's hold repair and the repair on global routes see it at both corners with the same 0.05 ns
margin, and the hand-off writes ``rmt_top_capture.sdc``. The placer then took a slightly different course, and
the whole base layout changed (commit ``b71c090``). The flow's own tables, before (``r26-signoff``) and after:

============================== ===================== =====================
figure (flow, base revision)   ``r26-signoff``       ``b71c090``
============================== ===================== =====================
placed cells                   35,901                35,917
cell area                      783,781 um2           780,150 um2
setup, slow, after routing     +1.145 ns             +1.027 ns
hold, fast, after routing      +0.088 ns             +0.090 ns
capture hold, fast             not timed             +0.090 ns
============================== ===================== =====================

A partial sign-off of the new base (``--only timing,crossings``) passed with +0.971 ns of setup and +0.089 ns of
hold, the worst hold now a scan path of peak select in every mode; no ``scan_en`` path is among the 15 worst
capture-mode hold paths at the fast corner.

ECO on the new base
-------------------

The unchanged ECO script on the new base failed sign-off's ``clocks`` check (``--only timing,crossings,frozen``):

::

    fail slew/func/typ_1p20V_25C: 185.34 ps (at most 150), u_apb.reg_row_offset[5]$_DFFE_PP_/CLK; 5 of 7894 pins over

and read +0.025 ns of setup, from ``u_apb.u_cdc.rows_shadow[97]`` through the offset adder to
``u_lb.write_en[0]``, against +0.383 ns on the old base.

* Slew. The ECO put each new register on the leaf of its kept gate with the most room. On the new base the tree
  of the image size gate had a leaf with a single sink at (1489, 1074) um, while the registers sit at x = 1582 to
  1601 um, y = 722 to 892 um; five of the six went there, on a leaf wire of some 350 um. Clock tree synthesis keeps
  the ECO's room on the leaf nearest the logic, and the old base happened to have its most room there too. The ECO
  now takes the nearest leaf of the gate that has room (commit ``8fa45e6``); the register report gives each
  distance. Clock slew then passed (62 ps at worst, a base register).
* Setup. With the nearest leaves, sign-off read +0.084 ns on the same path. Its last ECO gate, an
  ``sg13g2_xnor2_1`` (``eco__27054_``), drives six compares over 82 fF with 1.08 ns of slew, and a base
  ``sg13g2_buf_1`` then drives 157 fF to the write enable. The ECO stage's own extraction read +0.355 ns, 0.27 ns
  more than sign-off, as it had on the old base (+0.644 against +0.383 ns), so its repair step, which ran only on
  a miss, did nothing. The repair step now runs below 0.5 ns of setup on the stage's extraction, with every base
  cell marked do-not-touch, so that it sizes and buffers only the ECO's own cells (hook ``repair_on_routes``,
  commit ``568576e``). It added 16 cells (4 load buffers, 7 rebuffering cells, 5 hold buffers), resized and moved
  no base cell, and sign-off read +0.332 ns of setup and +0.089 ns of hold, with the frozen check passing.

============================== ===================== ===================== =====================
figure (ECO revision)          old ECO, new base     nearest leaves        with the repair
============================== ===================== ===================== =====================
clock slew, typical            185 ps (fail)         62 ps                 62 ps
setup, slow corner             +0.025 ns             +0.084 ns             +0.332 ns
hold, fast corner              +0.088 ns             +0.088 ns             +0.089 ns
cells added (stage / repair)   156 / 0               156 / 0               156 / 16
============================== ===================== ===================== =====================

Gap between the ECO stage's timing and sign-off's
-------------------------------------------------

The ECO stage's database before repair (``7_eco.odb`` of ``8fa45e6``) was read again in the router and timed on
its own extraction in four ways, worst setup in the functional mode at the slow corner:

================================================================== ============
extraction                                                         setup
================================================================== ============
the stage's own (``-for_timing``, the database's cut resistances)  +0.355 ns
SPEF written and read back                                         +0.355 ns
the technology LEF's cut resistances                               +0.357 ns
the LEF's cut resistances, capacitance times 1.12                  -0.038 ns
sign-off, slow corner with maximum RC                              +0.084 ns
================================================================== ============

The cut resistances do not explain the gap. Scaling every capacitance of the SPEF by 1.12 overshoots sign-off
by 0.12 ns, so sign-off's maximum RC is not a plain scaling of the same extraction; it was not reproduced. The
path's weak drivers on long wires (an ``sg13g2_xnor2_1`` on 82 fF and an ``sg13g2_buf_1`` on 157 fF) make it
far more sensitive to wire capacitance than the base's worst path, where the stage and sign-off differ by
0.056 ns (+1.027 against +0.971 ns). The repair margin of 0.5 ns therefore rests on the measured gap of this path.

Runs: partial sign-offs with ``--out`` under the build folder, each about four minutes on 4 or 8 cores; the
flow from floorplan to the ECO's GDS took about three minutes. The full sign-off of these commits is
``r28-signoff``.
