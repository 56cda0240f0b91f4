r40-speed-trial: release 1.2's RTL at 6.734 ns
==============================================

Release 1.2's RTL went through synthesis, placement and the clock tree with the core clock at 6.734 ns in
``func`` (commit dab0d1f), shift and capture unchanged, timed at the slow corner with OCV and uncertainty. The
failing endpoints are grouped by ``make failing-paths``, which reports one path an endpoint with its logic
depth, logic delay and wire delay.

Synthesis
---------

30,249 cells (28,993 less buffers and ties), 7,882 registers, 601,480 um2. Synthesis reads the macros with an
ideal clock, so its worst path is the SRAM read (-2.49 ns). Its own estimate of the layout put the miss at
0.02 ns. The floorplan check measured 51.14% of the placeable area with every register at its scan flop's
area, below the 52% cap.

Clock tree at release 1.2's macro lead
--------------------------------------

With the macro branch aimed at 0.5 ns ahead of the register mean, as in release 1.2, the tree measured 0.568 ns
at the slow corner and 0.325 ns at the fast one. After the tree's setup repair 387 endpoints still missed:

::

    start unit     end unit        ends   worst      tns depth  logic   wire
    u_lb.sram      u_lb.g_band      384  -0.177   -55.14     0   0.00   0.00
    port           u_rec              3  -0.052    -0.09    11   1.28   0.02

The first group is the SRAM read, whose delay is the macro's own clock-to-output (6.38 to 6.69 ns). The
second is ``rec_tready`` into ``u_rec.beat[]`` through 11 levels. Within 0.5 ns of failing were 98 more
endpoints, none above the stage budget of 5.2 ns of logic and wire:

::

    start stage                      end stage                          ends   worst depth  logic   wire
    rec_tready                       u_rec.rec_tdata[]                    64  -0.000     9   1.26   0.02
    rec_tready                       u_rec.rec_tlast                       1   0.240     9   1.02   0.02
    u_kf.u_mul.s1_shift[]            u_kf.u_mul.s2_sum[]                   1   0.358    27   5.19   0.01
    u_kf.ir[]                        u_kf.u_recip.value[]                  2   0.375    16   4.89   0.07
    u_kf.ir[]                        u_kf.u_mul.op_b[]                     2   0.406    16   4.89   0.07
    u_corr.table_band[]              u_corr.g_slot[].end1_q[]             12   0.416    26   5.07   0.09
    u_peak.stage1_slot[]             u_peak.stage2_beat_position[]         1   0.436    34   5.03   0.02

The filter's write-back, which the plan named as a candidate with about 6 ns of logic at 8.417 ns, came out of
synthesis and repair at 6.734 ns below the list above, so no filter stage is split. Global routing read
-0.227 ns, and the route stage stopped before detailed routing, as its floor of -0.05 ns requires.

Clock tree at a lead of 1.0 ns
------------------------------

The macro branch's wanted lead went to 1.0 ns (commit 322adb0), with the branch script unchanged. Its search
chose the net of the tree's first buffer with a ``sg13g2_buf_8`` root:

::

    register mean 2.203 ns, macro branch 0.895 ns from the bank's east edge
    tap clknet_0_clk at (65, 263), root sg13g2_buf_8: macros 1.008 ns ahead of the registers

================================= =================== ===================
figure                            lead 0.5 ns         lead 1.0 ns
================================= =================== ===================
macro lead, slow / fast           0.568 / 0.325 ns    1.003 / 0.445 ns
setup after the tree              -0.176 ns (387)     +0.123 ns
hold after the tree               +0.052 ns           +0.059 ns
global route setup                -0.227 ns           +0.156 ns
routed setup / hold (stage)       not routed          +0.139 / +0.066 ns
routed cells, area                not routed          37,052, 795,578 um2
DRC after routing                 not routed          0
================================= =================== ===================

Sign-off's timing checks on the routed trial (``--only parasitics,corners,slack,clocks,electrical``) passed:
setup +0.153 ns, hold +0.067 ns. The worst path is ``rec_tready`` into ``u_rec.rec_tdata[15]`` through ten
cells that repair inserted. ``make macro-timing`` on sign-off's extraction gave the macros' paths:

==================================== ============ ============
path                                 slow         fast
==================================== ============ ============
SRAM read, setup at the capture flop +0.357 ns    +4.294 ns
SRAM read, hold at the capture flop  +4.929 ns    +1.685 ns
SRAM inputs, setup                   +0.358 ns    +4.225 ns
SRAM inputs, hold                    +0.512 ns    +0.212 ns
==================================== ============ ============

The SRAM inputs kept only 0.36 ns, not the 4.5 ns that the plan expected. Their worst path is the read
address from ``u_lb.issue_band`` through the per-macro address select, where an ``sg13g2_a22oi_1`` and an
``sg13g2_o21ai_1`` each drive 0.05 to 0.12 pF across the bank with a slew of 1.2 ns. The lead takes 1.0 ns from
these paths, so they are watched at every layout of the speed grade.

Trial ECO
---------

The row-offset ECO ran by its script (``make eco``) on the routed trial base. The ECO scan netlist first stopped
on a scan path through an inverter pair that repair had placed (``scan path through sg13g2_inv_1``); the script
now passes an even number of inverters (commit 3943d42). The ECO stage then missed by 1.375 ns on 18 endpoints,
the twelve write enables and six ``band_done``, through the offset adder and the row compares:

::

    func_slow  max  setup  u_lb.write_en[1]$_DFF_PP0_/D     -1.375015
    func_slow  max  setup  u_lb.write_en[6]$_DFF_PP0_/D     -1.359761
    func_slow  max  setup  u_lb.write_en[10]$_DFF_PP0_/D    -1.183983
    func_slow  max  setup  u_lb.band_done[2]$_DFF_PP0_/D    -1.161602

The separate repair step brought it to +0.024 ns, but with 134 cells on top of the stage's 154, which is 288
against the change order's 200. The plan's registered row match, which gives the offset and compare a stage of
their own, is therefore needed.

Not run
-------

The trial ran no bench on its netlists and no full sign-off. The locked bench was run on the RTL at 6.734 ns:
eleven of its twelve runs passed, and ``test=update`` failed with ``access to 0x000 took 3 wait states,
expected 1``, because its first access comes 20 core cycles after ``presetn`` rises, before the APB side's
settling ends.
