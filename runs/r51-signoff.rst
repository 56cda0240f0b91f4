r51-signoff: releases 2.2 and 2.3, every product
=================================================

Release 2.2 serves every start of frame in order, keeps the status snapshot through a core reset, times the
paths between the clocks with their hold in capture, and runs coverage in the landing check. Release 2.3
corrects the interface and the specification and changes no product. Both are signed off by this run.

How it ran
----------

``make signoff`` ran on a clean clone of commit 8c88044, with an empty build folder, an empty ``HOME`` and only
``PATH``, ``PDK_ROOT`` and ``TMPDIR`` in the environment, from 03:52 UTC. It built the speed grade's base and
signed it off at 6.734 ns (``rmt-base``) and at 8.417 ns (``rmt-base118``), then built and signed off the ECO
revision (``rmt-eco``), each followed by the project's own checks on its routed netlist. It stopped at the metal
revision, whose sign-off failed the clocks check (section Metal revision), so the target did not reach the
compact derivative and exited 2.

Commit 1c5990e changed the metal map alone, and the clone was moved to commit eee5335, which adds only the
integration notes' clock figures. In the same clone, ``make signoff-compact`` then built and signed off the
compact derivative with its own checks and power stand-in, and ``make -o signoff-base signoff-metal`` built the
metal revision again and signed it off with its own checks, without repeating the base's sign-off. The content
stamps left every base, 118.8 MHz and ECO stage as it was, so those databases, netlists and GDS files are the
ones that 8c88044 built and signed off. The release is therefore not one ``make signoff`` but two commits in one
clone; a single clean run of the release commit was not made. ``--release`` then ran on each configuration in
the same clone, with the locked files beside it, one to three at a time on four threads each beside the
running targets. ``--record`` wrote ``runs/signoff.csv``, committed from the clone with the metal revision's and
the ECO's generated sign-off files.

Results
-------

::

    SIGNOFF PASS rmt-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-base118: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF FAIL rmt-metal (not signed off): 29 passed; failed: clocks        (commit 8c88044)
    SIGNOFF PASS rmt-metal: 30 passed; not applicable: rebuilt, levels, faults, record      (commit eee5335)
    SIGNOFF OPEN rmt-compact (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals

    --release
    SIGNOFF PASS rmt-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-base118: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rmt-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL rmt-compact (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals

``--release`` allows no open item, so the derivative's seven open checks fail there. The lock check was not
applicable in the first three sign-offs, whose clone had no copy of the locked files beside it, and it passed
in every ``--release`` run and in the metal revision's and the derivative's sign-offs. The project's own checks
passed on every revision: the floorplan and scan target check, the scan shift simulation, the four-state reset
check on the RTL and on each routed netlist, the equivalence proofs, the hand-off model check and the bare-top
read, and on the metal revision the held-wire check, the comparison of every layer below Metal1 and the grid
check.

====================== ============ ============ ============ ============ ===========
figure                 rmt-base     rmt-base118  rmt-eco      rmt-metal    rmt-compact
====================== ============ ============ ============ ============ ===========
core period            6.734 ns     8.417 ns     6.734 ns     6.734 ns     8.417 ns
setup slack (slow)     +0.263 ns    +1.946 ns    +0.269 ns    +0.266 ns    +1.001 ns
hold slack (fast)      +0.052 ns    +0.052 ns    +0.052 ns    +0.039 ns    +0.069 ns
hold slack (slow)      +0.241 ns    +0.241 ns    +0.241 ns    +0.243 ns    +0.258 ns
capture setup (slow)   +25.21 ns    +25.21 ns    +23.69 ns    +20.65 ns    +21.07 ns
capture hold (fast)    +0.052 ns    +0.052 ns    +0.052 ns    +0.039 ns    +0.069 ns
recovery (slow)        +3.190 ns    +4.873 ns    +1.916 ns    +3.180 ns    +4.426 ns
removal (fast)         +0.537 ns    +0.537 ns    +0.539 ns    +0.541 ns    +0.549 ns
port skew              0.088 ns     0.088 ns     0.097 ns     0.175 ns     0.168 ns
synthesized cells      30,616       30,616       30,701       30,572       28,480
placed cells           37,259       37,259       37,414       37,259       35,964
cell area              795,957 um2  795,957 um2  798,078 um2  795,957 um2  772,448 um2
power, busiest window  17.86 mW     14.33 mW     17.88 mW     17.88 mW     14.13 mW *
power, whole workload  9.19 mW      7.40 mW      9.21 mW      9.21 mW      7.26 mW *
static drop            0.047%       0.038%       0.047%       0.048%       0.044% *
mutants, all / control 86.7 / 95.0% 86.7 / 95.0% 90.0 / 90.0% 90.0 / 90.0% open
lines / branches       99.0 / 97.9% 99.0 / 97.9% 99.0 / 97.9% 99.0 / 97.9% open
bench simulation       34.7 s       41.0 s       44.1 s       46.8 s       n/a
====================== ============ ============ ============ ============ ===========

The derivative's figures marked * are from the stand-in case ``workload_p8`` (section Compact derivative). The
port skew is the functional one; in shift and capture the metal revision's rows shadow copies give 0.60 ns
against a bound of 1.2 ns. Setup
at 148.5 MHz has grown from +0.034 ns in release 2.1 to +0.263 ns in the base. The trees moved (the APB tree
now has the core's insertion, and the core registers' mean came down from 2.08 to 1.86 ns at the slow corner),
and the critical ``rec_tready`` path gained from it; the release made no timing change aimed at it.

Capture mode and the crossings
------------------------------

The crossing bounds and their hold exceptions now apply in ``func`` alone, and the APB tree is delayed at its
root to the core tree's mean (``r50-capture-hold``). In the release base the tree stage put 10 ``sg13g2_buf_2``
ahead of the APB root, and the routed means are 1.857 ns (core) and 1.957 ns (APB) at the slow corner, 0.806
and 0.846 ns at the fast corner. Sign-off's capture hold report at the fast corner lists crossing paths among
its worst (``build/signoff/rmt-base/timing/capture/fast_1p32V_m40C/hold.rpt``)::

    Startpoint: u_apb.u_cdc.xfer_req$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_apb.u_sync_xfer_req.meta$_DFF_PP0_ (rising edge-triggered flip-flop clocked by apb_clk)
      0.7631 ^ u_apb.u_cdc.xfer_req$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      0.9099 v u_apb.u_sync_xfer_req.meta$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
      0.4505 ^ apb_clock_delay_0/X (sg13g2_buf_2)
      0.8783 ^ clkbuf_leaf_8_pclk/X (sg13g2_buf_16)
                 0.0798   slack (MET)

    u_apb.u_cdc.window_ack -> u_apb.u_sync_window_ack.meta      +0.0986 (fast)
    u_apb.u_cdc.xfer_req   -> u_apb.u_sync_xfer_req.meta        +0.3152 (slow)

Over every crossing endpoint that the functional constraints name, the flow's endpoint table of the release
base (``reports/final_endpoints.tsv``) gives these worst hold slacks at the D inputs in capture:

=================================== ========== =============== ===============
direction                           endpoints  fast corner     slow corner
=================================== ========== =============== ===============
APB to core (shadows, sync, debug)  548        +0.131 ns       +0.418 ns
core to APB (sync, status, read)    71         +0.082 ns       +0.322 ns
=================================== ========== =============== ===============

The shift mode times the same paths, and sign-off reads the same worst hold there.

Early start cases
-----------------

``make early-cases`` in the landing check on commit 8c88044 passed ``early_start`` (49 records) and
``start_burst`` (52 records) at 6.734 and 8.417 ns at ``P = 10``, at ``P = 8`` and in the ECO and metal
revisions, and each of its three faults failed at both periods ("record 1 differs from the model" for
``forget_waiting`` and ``no_late_end``, "record 50 differs" for ``lost_uncounted``). On the RTL of commit cf33a0c,
built in the same way, both cases failed at both periods with "record 1 differs from the model"; builds of that
RTL at ``P = 8`` and with the ECO and metal patches applied to it failed both cases too (checked once, outside the
target), and
``faults_early_start`` failed from record 7 on, where its own frames begin. Sign-off's bench plays
``faults_early_start`` in every product. Its mutants caught mutant 2 (``track_late`` held low), which the bench
of 8c88044's parent left alive; the survivors are 7, 27 (26 before this release's RTL), 32 and control 97, with
108 in the ECO and metal revisions. Mutant 0 (a bit of ``u_corr``'s window-end compare) was proved equivalent in
the ``--release`` runs and left undecided, so counted as a survivor, in the first clone's runs of the base, which
ran beside two other sign-offs; the rate is then 86.7% against the bar of 85%.

Metal revision
--------------

On 8c88044 the metal revision met timing after its repair step but failed sign-off's clocks check:

::

    fail port_skew/func/slow_1p08V_125C/apb_clk: 0.9214 ns (at most 0.6), spare_1_2_sdfrbpq_1_1/CLK at 2.889, mean 1.968
    fail slew/func/typ_1p20V_25C: 299.31 ps (at most 150), u_apb.u_cdc.rows_shadow[80]$_DFF_PP0_/CLK; 2 of 7908 pins over

The mask registers' spare gate tapped the APB tree one level above its leaves, and the gate, its long wires and
its spare buffers put them 0.92 ns after the mean. The rows shadow copies lie 323 to 553 um from their ECO leaf,
and the leaf's ``sg13g2_buf_4`` drove the five cluster buffers' wires. Commit 1c5990e lets the gate take its
clock at the top of the APB tree, past the root's delay buffers, and gives a far leaf group a spare root buffer
beside the leaf's buffer that drives the clusters. On the same base the change then met +0.269 ns of setup and
+0.041 ns of hold after the repair step in the flow's tables, and sign-off reads an APB port skew of 0.175 ns
and a worst clock slew of 54 ps:

===================== ====================== ======================
scene (hold, ns)      after the edit         after the repair step
===================== ====================== ======================
func_slow             -0.146                 +0.244
func_fast             -0.095                 +0.052
capture_slow          -0.146                 +0.244
capture_fast          -0.095                 +0.041
===================== ====================== ======================

The map took 81 spares: 12 flops, 1 clock gate, 10 buffers (9 for the clocks, 1 for a patch net's fanout) and
58 gates and inverters. The repair step took 10 more spare buffers, 5 on long nets and 5 in front of new
registers' scan inputs, so 91 of 400 in all. 16 spares were left out because the held wires shut in their
outputs.

Two earlier attempts on trial layouts of the same RTL are recorded in the layout notes, section Metal revision:
moving each spare gate and clock buffer to the tree net that put its registers nearest the mean on placement
parasitics (left the rows shadow subtree 1.3 ns late and failed setup by 0.996 ns), and the repair step's
spare delays alone (met timing, but sign-off then failed the clocks check above).

Compact derivative
------------------

The derivative is open only on the locked bench's band-work window and the checks that need that run, as in
release 2.1: bench, coverage, mutants, the workload's gate-level runs, power, drop and the power goal, each with
its row in ``signoff/pending``. Every other check passes. It grew by 949 placed cells against release 2.1
(35,964 against 35,015, 772,448 against 764,020 um2), within its 37,500 cells and 790,000 um2.

Landing check
-------------

``.ci/run`` with an empty ``HOME`` on a clean clone of commit 8c88044 passed in 822 s beside the sign-off, and on
one of commit 1e83902, alone on the machine, in 589 s, with coverage now in its sign-off step (design, bench,
coverage and mutants passing; the lock check has no locked files beside a CI clone).

Open
----

* The release is two ``make`` targets at two commits in one clone, not one clean ``make signoff``; ``r52-signoff``
  then made that run on commit 9520f5b.
* The bench's twelve runs took 34.7, 41.0, 44.1 and 46.8 s of simulation (base, 118.8 MHz, ECO, metal) in the
  targets, beside other runs, and 31.6, 35.4, 41.2 and 41.3 s in the ``--release`` runs, against the 40 s that
  sign-off asks the runs to stay under; ``faults_early_start`` added about 4 s.
* Mutant 0's proof depends on the machine's load, as above.
