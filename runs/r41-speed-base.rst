r41-speed-base: the speed grade's base, ECO and metal revisions
===============================================================

The speed grade's RTL (the two capture stages, the record slice, the settling count of 5) went through the whole
flow at 6.734 ns with the macro lead of 1.0 ns, then the row-offset ECO and the band mask on the routed base.
The runs were made in the project's own build on commits 8701098 to 81c5952, and each failure below was fixed
before the next run.

Base
----

=============================== =========================== ===========================
figure                          trial, release 1.2's RTL    speed grade's RTL
=============================== =========================== ===========================
synthesized cells, registers    30,249, 7,882               30,583, 7,894
utilization at the floorplan    51.14%                      51.37%
setup after the tree            +0.123 ns                   +0.204 ns
setup on global routes          +0.156 ns                   +0.192 ns
routed setup / hold (stage)     +0.139 / +0.066 ns          +0.224 / +0.094 ns
placed cells, cell area         37,052, 795,578 um2         37,500, 795,700 um2
DRC after routing               0                           0
=============================== =========================== ===========================

Sign-off's timing checks on the base of the first RTL change (one match stage, commit b0e74ec) passed with the
worst path no longer on ``rec_tready``. On the final base the project's own checks passed: the floorplan and scan
target check (with its new cap at 52%, seen to fail at 50%), the scan shift simulation, the four-state check on
the RTL and the routed netlist, the equivalence proof of the routed netlist, the hand-off model check and the
bare-top read. The mutant check drew 27 of 30 and 19 of 20 (survivors 7, 24, 30 and control 97, as in release
1.2 with 97 the renumbered 96).

ECO revision
------------

The first ECO on the two capture stages took the write-enable and band-event gates from the new synthesis:

::

    cells_added 201
    cells_removed 48
    cells_moved 0

That is one over the change order's 200. The change only takes the word strobe and the last-word flag away for
a moved row outside 0 to 4,095, so the patch now keeps those two signals as nets (``capture_valid`` and
``capture_last``) and the composed netlist keeps the base's gates behind them:

::

    cells_added 173
    cells_removed 29
    cells_moved 0
    before: setup 0.223 ns, hold 0.094 ns
    no repair needed

The range register ``capture_off`` joins the leaf of the capture stages' clock gate ``u_lb.u_row_gate``, on
which the clock tree keeps room. The frozen exceptions first stopped on three repair buffers that the netlist
update removed with the logic that they served (one ``rebuffer`` and two ``hold`` buffers on the bus strobe's
old loads). Such a buffer is now excepted, and a removed clock-tree buffer still stops the script, which the
make target shows with a bad summary. The ECO's equivalence proofs and its floorplan and scan check passed.

Metal revision
--------------

On the trial base the band mask first stopped in the map, on cut nets that synthesis had duplicated or kept
only as their complement, and on a scan-enable tree of inverter pairs. With spare inverters on the complemented
nets it routed, but the APB read path through six modules missed:

::

    func_slow  max  setup  u_apb.apb_prdata[4]$_DFF_PP0_/D   -1.616162

The patch's synthesis now folds those inversions (+0.135 ns). The remaining misses were hold at the new
registers' scan inputs, up to -0.017 ns at the fast corner, which the repair step now buffers with spares from
the change's own timing. On the speed grade's base:

=============================== ===================
figure                          metal revision
=============================== ===================
spares taken                    92 (15 buffers)
spares left out, shut in        6
change, setup / hold (fast)     +0.180 / -0.004 ns
after repair, setup / hold      +0.219 / +0.058 ns
=============================== ===================

Its floorplan and scan check, scan shift simulation and four-state check passed. Its equivalence proof was
still searching after 2,280 s and was stopped, and sign-off's gate-level runs then showed the routed netlist
wrong on the band-mask cases (``r42-signoff``).
