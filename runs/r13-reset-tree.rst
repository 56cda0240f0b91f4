r13-reset-tree: planned reset trees in place of the placer's buffers
====================================================================

The core reset's recovery into the filter's multiplier was the worst path of the asynchronous group at every
stage of release 1.0. The bypass multiplexer of ``u_core_rst`` drives 2,506 reset pins, and the timing-driven
global placer and the placement stage's repair had hung 542 buffers on it, 404 of them ``sg13g2_buf_1``. The
reset pins sat 2 to 34 buffers below the multiplexer, and the longest branch reached the multiplier 5.4 ns
after it at the slow corner. The APB reset (87 pins) had 22 buffers and depths of 3 to 8. Routed, ``7917741``:

::

    0.36    2.09 ^ u_core_rst.sync$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.21    2.30 ^ _28953_/X (sg13g2_mux2_2)
    0.12    2.42 ^ rebuffer11928/X (sg13g2_buf_8)
    ...     (33 more buffers, 0.10 to 0.42 ns each)
    0.42    7.68 ^ rebuffer11743/X (sg13g2_buf_1)
    0.00    7.69 ^ u_kf.u_mul.s2_sum[27]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)
            1.76   slack (MET)

Fix (``adc3e7d``, ``fdda740``): the placement stage takes those buffers out before legalization and builds a
tree for each reset by location, with leaves of seven pins, eight buffers a buffer above them and a repeated
trunk from the synchronizer to the centre of its pins, as the layout notes describe under "Reset
distribution". The tree is marked dont-touch, and the clock tree and route stages left every cell and net of
it as built. Routed:

::

    0.356   2.183 ^ u_core_rst.sync$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.195   2.378 ^ _28953_/X (sg13g2_mux2_2)
    0.199   2.577 ^ rst_n_tree_root/X (sg13g2_buf_4)
    ...     (4 trunk repeaters, 0.24 to 0.26 ns each)
    0.236   3.802 ^ rst_n_tree_1_1/X (sg13g2_buf_16)
    0.266   4.068 ^ rst_n_tree_2_5/X (sg13g2_buf_8)
    0.276   4.344 ^ rst_n_tree_3_32/X (sg13g2_buf_4)
    0.283   4.627 ^ rst_n_tree_4_251/X (sg13g2_buf_2)
    0.001   4.628 ^ u_peak.res_bottom_col[34]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)
            4.926   slack (MET)

Both builds start from the synthesized netlist of ``7917741``, and their first four stages are identical.
"Before" is that commit's flow, "after" adds the two commits and routed on 4 threads instead of 8. The slacks
below are the worst of ``report_checks -path_group asynchronous`` from each synchronizer, on the placement
estimate for the placed and clock tree stages and on the router's extraction for the routed one.

================================== ================== ================== ==================
check (ns), before / after         placed             clock tree         routed
================================== ================== ================== ==================
core recovery, slow corner         +1.384 / +4.124    +1.218 / +4.011    +1.765 / +4.926
core recovery, fast corner         +5.297 / +6.107    +5.190 / +6.034    +5.488 / +6.811
core removal, slow corner          +1.125 / +3.082    +1.051 / +2.968    +0.901 / +2.392
core removal, fast corner          +0.423 / +1.364    +0.424 / +1.325    +0.353 / +0.962
APB recovery, slow corner          +17.278 / +17.431  +17.205 / +17.386  +17.270 / +17.665
APB recovery, fast corner          +18.727 / +18.780  +18.719 / +18.756  +18.749 / +18.902
APB removal, slow corner           +1.159 / +1.809    +1.183 / +1.793    +1.139 / +1.621
APB removal, fast corner           +0.436 / +0.710    +0.444 / +0.704    +0.431 / +0.623
================================== ================== ================== ==================

Sign-off's slack check (``--only slack,electrical``) on each routed layout agrees. Its hold figure is the
shift-mode removal of ``u_apb_rst.meta`` from ``presetn``, which the trees do not touch.

============================================== ========================= =========================
figure                                         before                    after
============================================== ========================= =========================
recovery, slow / fast corner                   +1.655 / +5.525 ns        +4.757 / +6.765 ns
removal, slow / fast corner                    +0.871 / +0.329 ns (core) +1.667 / +0.596 ns (APB)
setup, slow corner                             +0.802 ns                 +0.910 ns
hold                                           +0.080 ns                 +0.080 ns
electrical (slew, capacitance, fanout)         not run                   pass
============================================== ========================= =========================

================================================== ========================= =========================
figure                                             before                    after
================================================== ========================= =========================
buffers on the core / APB reset                    542 / 22                  415 / 18
area of those buffers                              4,863 um2                 4,523 um2
buffers from multiplexer to pin, core / APB        2 to 34 / 3 to 8          9 / 5
multiplexer to pin, slow corner, core              0.38 to 5.43 ns           2.12 to 2.27 ns
multiplexer to pin, slow corner, APB               0.53 to 1.58 ns           1.15 to 1.30 ns
worst setup, slow corner, routed (flow)            +0.855 ns                 +0.931 ns
worst hold, fast corner, routed (flow)             +0.098 ns                 +0.110 ns
cells placed / after the clock tree / routed       42,473 / 44,011 / 44,262  42,340 / 43,905 / 44,099
cell area, routed                                  835,542 um2               836,037 um2
clock tree buffers, core / APB                     1,350 / 148               1,382 / 154
hold buffers                                       274                       204
================================================== ========================= =========================

The tree itself saves 131 cells and 340 um2. The rest of the change in cells and area comes from the clock
tree builder and hold repair, which differ by far more than that between builds whose placement hardly
differs. With four trial sizing bounds for the tree (0.15 to 0.30 ns), the core clock tree came out at
1,340 to 1,362 buffers three times and at 1,670 once, and the build of ``adc3e7d`` alone gave 1,676. The
builder aims its leaves at a sharper slew where it finds room in the rows, and only then builds about 260
more leaf buffers. With its slew aim fixed at 0.1 ns (a trial, not committed)
the before and after builds got 1,340 and 1,333 buffers. Hold repair varied from 111 to 274 buffers over the
same builds.

The ECO stage was tried on the after layout with a trial change of its own (not committed). The netlist
update puts the new registers' reset pins on nets of the tree, which it refuses to change while they are
marked dont-touch, so the trial lifts the mark from the tree's nets around the update, moves each new register with
a reset to the nearest leaf of its tree with fewer than eight pins, and marks the nets again. The six new
bits went to six leaves 29 to 82 um away and all 2,512 core reset pins stayed 9 buffers deep with at most
eight a leaf. The ECO added 177 cells, removed 29 and moved none, with setup +0.931 ns and hold +0.093 ns on
extracted wires, so its repair stage changed nothing.

On the after build the placed netlist is equivalent to the RTL (``make equiv-placed``), the four-state reset
check passes on the routed netlist and fails as it must with either reset held at X, the scan shift passes
on all eight chains, and the floorplan check passes. Not run: the full sign-off of either revision, the ECO
revision's sign-off and its own checks, and the hand-off model check.

Six of the 358 core leaves span more than 300 um, the widest 1.0 mm. They gather the few registers at the
channel mouths and in the channels, where a group of seven reaches across to the other channel.
