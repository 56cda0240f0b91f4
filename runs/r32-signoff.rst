r32-signoff: main repeated from a clean checkout, the hand-off views by corner, and the drop peak of 1.1
========================================================================================================

``make signoff`` ran on a fresh clone of commit ``296f921`` (main after release 1.1; its changes since
``def3dbe`` are run records and README text only) with its own, empty build folder. It took 51 min 4 s and
ended with exit status 0.

::

    SIGNOFF PASS rmt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=13.774 ... setup_slack_ns=0.97123 hold_slack_ns=0.088689 ...   (base, busiest window)
    figures: ... power_mw=6.886 power_over_bound_mw=-8.114                                (base, -D window=run)
    figures: ... power_mw=13.779 ... setup_slack_ns=0.33195 hold_slack_ns=0.08867 ... eco_cells=172   (ECO)
    86.667 % (at least 85), 26 of 30 caught; control 95 %, 19 of 20   (base)
    90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20       (ECO)
    floorplan check passed                          (both revisions)
    PASS: 6_final.v, 8 chains / PASS: 8_eco_repair.v, 8 chains
    Verdict: EQUIVALENT (exit 0)                    (base; ECO; ECO repair against ECO)
    ports compared 358, ... 0 faults                (hand-off models, three corners, both revisions)
    block pins joined to top ports: 190 of 190      (bare top, both revisions)
    12 new registers and 28 removed gates excepted
    PASS: 0 grid shapes differ

Every figure line, mutant figure, chain count and verdict equals that of ``r31-signoff``, and ``--record``
wrote the same ``runs/signoff.csv`` byte for byte. Each negative check failed as it must (cut and short scan
chain, reset inputs held at X, a reset line removed, ``rec_tvalid`` moved inside the block). ``--release`` was
not run again; it ran on ``def3dbe`` in ``r31-signoff``, whose inputs to the layout and the bench are these.
The routed files of this run, for comparison with later runs (SHA-256, first 16 digits):

::

    46812ff2214c428c  6_final.def          f422094f4cbe704d  8_eco_repair.def
    2b97977515eb7d3e  6_final.gds          7007114367cfae2c  8_eco_repair.gds

Bench times: the base revision's twelve runs took 20.7 s and the ECO revision's 36.3 s by the simulator's own
wall times, against 30.3 s and 54 s in ``r31-signoff``, with the same runs and cases; the difference is the
machine's load beside the other checks, and this run stays under the 40 s after which sign-off notes slow
gate-level and mutant checks.

Hand-off views, one corner a session
------------------------------------

The sign-off tool's notes on closing now warn that a timing view written in a session that holds several
corners takes the slow corner's clock-to-output in its fast view, which hides hold misses at the top. The flow
already writes each corner's view in a session of its own (``make handoff``: one session for the abstract and
the constraints, then one for each of slow, typ and fast), and each view is checked against the routed block at
its own corner. The views of this run show three different delays, as they must; the first row of
``rec_tvalid``'s rising clock-to-output table:

::

    rmt_top_slow.lib   2.567  2.661  3.344  3.867 ns
    rmt_top_typ.lib    1.645  1.706  2.144  2.480 ns
    rmt_top_fast.lib   1.124  1.165  1.445  1.659 ns

and the model check compared 358 port slacks at each corner with the block's own, largest difference 0.009 ns
in setup and 0.008 ns in hold, 0 faults, in both revisions. Nothing had to change.

Drop peak of the 1.1 layout
---------------------------

``make drop-peak`` (``scripts/drop_peak.py``, added after this run and run on its sign-off folders) cuts each
Metal1 follower rail at its Metal1-to-Metal2 vias, takes each end piece as a stub fed from one end, and adds the
power of the cells on each stub and their moment (power times distance from the feeding via), which tracks the
stub's end drop. It reads sign-off's drop solution, its instance powers and the routed DEF, and stops with an
error on a line of the voltage file that it cannot parse (seen with a truncated line). Base revision, busiest
window:

::

    net VDD: 150 rails, 2670 Metal1 vias, 300 stubs fed from one end, 0 rails without a via
    worst drop 0.853 mV at (1,336.80, 555.66) um, FILLER_140_2742
      on the stub of rail y = 555.66 um from x = 1,320.48 to its via at x = 1,392.96 um (72.5 um)
     rail y um   end x um   via x um  length um  power uW  moment uW.mm  worst drop mV  largest loads
        555.66    1320.48    1392.96       72.5      59.3          3.25          0.853  clkbuf_leaf_5_clk (sg13g2_buf_16, 39.9 uW), clkbuf_leaf_39_clk (sg13g2_buf_8, 15.6 uW)
        706.86    1320.48    1392.96       72.5      45.2          3.00          0.673  clkbuf_leaf_0_clk (sg13g2_buf_16, 45.1 uW)
        563.22    1320.48    1392.96       72.5      34.9          2.20          0.596  clkbuf_leaf_6_clk (sg13g2_buf_16, 31.2 uW)
        631.26    1320.48    1392.96       72.5      26.8          1.09          0.450  clkbuf_leaf_80_clk (sg13g2_buf_4, 9.1 uW)
    net VSS: 151 rails, 2828 Metal1 vias, 302 stubs fed from one end, 0 rails without a via
    worst drop 0.536 mV at (954.24, 325.08) um, FILLER_79_1945
      not on a stub

=================================== ============================ ============================
figure                              busiest window               whole workload
=================================== ============================ ============================
power (base / ECO)                  13.77 / 13.78 mW             6.89 / 6.89 mW
worst VDD drop, ir_drop_pct         0.853 mV, 0.071%             0.799 mV, 0.067%
place                               (1,337, 556) um, stub        same point
worst stub: power, moment           59.3 uW, 3.25 uW.mm          56.3 uW, 3.11 uW.mm
worst VSS drop                      0.536 mV at (954, 325) um    0.521 mV, same point
ECO revision, worst VDD drop        0.853 mV, same point         0.799 mV, same point
=================================== ============================ ============================

The cause is the one that ``r16-drop`` found on the release 1.0 layout, with other cells. The rows beside the
bank begin at x = 1,320.48 um, east of the macros' halo, and each VDD rail there is first fed at x = 1,392.96
um; its west 72.5 um is a stub fed from one end. The eight stubs with the largest moment are all such west
stubs, and the drop of each follows its moment in rank (0.853, 0.673, 0.596, 0.450 mV for 3.25, 3.00, 2.20 and
1.09 uW.mm). In 1.1 the loads are leaf buffers of the core clock, ``clkbuf_leaf_5_clk``, ``clkbuf_leaf_0_clk``
and ``clkbuf_leaf_6_clk`` (``sg13g2_buf_16``, 31 to 45 uW each), which the tree builder put beside the bank
where the correlator's and the line buffer's read-address registers sit; in 1.0 they were the tree's level-3
and level-4 buffers and the SRAM clock root. With the clock gating of 1.1 the stubs carry less power, and the
peak fell from 1.58 mV (busiest window, ``r12-signoff``) to 0.853 mV. The worst VSS drop lies off the stubs,
beside the level-1 core clock buffer ``clkbuf_1_0_0_clk``; the first VSS via of these rows is 34.7 um from their
west end, half the VDD stub.

The drop is 0.071% against the limit of 3%, so nothing was changed. The three measures of ``r16-drop`` still
stand untried (keep high-drive clock buffers out of the first 72 um of these rows, narrow the east halo so that
the rows reach under the VDD strap at x = 1,317.36 um, or shift the strap offset so that a VDD strap falls
inside the rows at the bank's mouth); any of them changes the grid or the placement, which the ECO revision
freezes.
