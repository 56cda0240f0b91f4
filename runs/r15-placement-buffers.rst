r15-placement-buffers: the place stage buffers the placed netlist
=================================================================

Release 1.0 kept every buffer that the timing-driven global placer put in on its trial repairs, 5,101 of
them (35,900 um2), and the place stage's repair added 522. By the nets that they drive (layout notes,
"Placement buffers"), the scan enable took 1,395, the two resets 564, the SRAM inputs 573 and logic nets
the rest, most of them for the fanout limit of 8. The worst paths needed none of them. After the clock
tree the worst setup path ran through the filter's multiplier with one placement buffer (release 1.0
flow, ``7917741``):

::

    Startpoint: u_kf.u_mul.op_b[10]$_DFFE_PP0P_      Endpoint: u_kf.u_mul.pp_mid[31]$_DFFE_PP0P_
    39 cells, 1 placement buffer                     slack +0.741 ns

and only the core reset's recovery path went through 33 of them (slack +1.22 ns).

Trials
------

Each trial starts from the synthesized netlist of ``7917741`` and runs to the clock tree on 3 threads. The
first six have a tie cell for each pin, the last three the shared tie cells of ``r14-tie-cells``. Setup
is the worst slack of the flow's own timing at the slow corner, ideal clocks at placement.

====================================================== ======= ========== ======= ====== ==========
trial                                                  setup   area       setup   cells  area
                                                       placed  placed     tree    tree   tree
====================================================== ======= ========== ======= ====== ==========
release 1.0: the placer keeps its buffers              +0.891  803,959    +0.741  44,011 833,143
the placer keeps none                                  +0.152  805,922    +0.055  43,745 837,139
none kept, synthesis's buffers removed first           +0.292  800,355    +0.103  43,379 833,426
only the placer's second repair kept (0.2 overflow)    +0.583  804,871    +0.474  44,287 837,641
none kept, buffers removed, setup repair to 0.3 ns     +1.091  799,940    +1.024  43,366 829,028
the placer keeps its buffers, setup repair to 0.3 ns   +1.091  800,092    +1.046  43,659 830,914
shared ties, release 1.0 placement                     +0.887  762,044    +0.743  38,251 794,010
shared ties, none kept, setup repair with buffering    +1.092  757,957    +1.022  37,588 787,148
shared ties, none kept, setup sizing, SRAM buffers     +1.093  761,172    +1.004  37,537 789,534
====================================================== ======= ========== ======= ====== ==========

Without the placer's buffers the design-rule repair of the place stage buffers more (3,493 buffers against
522) but in better places, and the worst paths lose 0.6 ns, because the netlist that the placer timed is not
the one that it leaves. A setup repair after the design-rule repair wins it back and more: its first pass,
sizing alone, took the worst slack from +0.27 to +1.09 ns. The margin of the repair mattered little (0.3,
0.6 and 0.9 ns all gave +1.09 ns at placement). Keeping only the placer's second repair was worse on both
counts.

Fix (``f7504d0``): synthesis's buffers are removed before global placement, the placer keeps none of its own,
and the place stage repairs design rules, puts a buffer in front of every SRAM input above 0.36 ns of slew
and sizes cells for a setup margin of 0.3 ns. With these, the worst path after the clock tree is the
record output's ready input, whose select fans out to the output slice through five repair buffers:

::

    4.60    6.50 v input external delay
    0.01    6.52 v rec_tready (in)
    0.12    6.63 v input41440/X (sg13g2_buf_8)
    ...     (12 cells, 5 of them repair buffers)
    0.23    8.53 v _39230_/X (sg13g2_a21o_1)
            1.00   slack (MET)

Failures on the way
-------------------

- Setup repair with buffering put inverter pairs on nets that also feed scan inputs, which the place stage
  sees after stitching. The ECO's scan netlist script traces chains through buffers only and stopped with
  ``scan path through sg13g2_inv_1 rebuffer47570``. With setup buffering turned off, the repair's area pass
  still removed 1,242 buffers and put in 1,341, so the repair is now limited to sizing.
- The first candidate, on ``adc3e7d`` with its reset trees, failed sign-off's electrical check:
  ``u_lb.g_macro[3].u_sram.u_macro/A_ADDR[6] 0.6002 ns (at most 0.5952)``. The place stage's repair had left
  25 address pins at the end of long wires from single gates, with estimates up to 0.60 ns. A slew margin
  of 25% on the whole repair cost 87 cells and still left pins near the limit, and a longest wire of 300 um
  cost 1,828 cells. A buffer in front of each SRAM input above 0.36 ns cost 25 cells, and the electrical
  check then passed.

Results
-------

"Before" is ``r14-tie-cells`` (shared ties, release 1.0 placement), "after" adds ``f7504d0``, both on the
synthesized netlist of ``7917741``. The last rows are sign-off's partial run (placement, structure, equiv,
antenna, electrical, slack and routing), which passed on both.

================================== ======================== ========================
figure                             before                   after
================================== ======================== ========================
buffers kept from the placer       5,101                    0
buffers of the place stage         517                      4,737 (25 at the SRAMs)
all placement buffers, area        5,618, 40,423 um2        4,737, 37,773 um2
instances placed, cell area        36,711, 762,044 um2      35,991, 761,172 um2
cells after the clock tree         38,251, 794,010 um2      37,537, 789,534 um2
cells routed, cell area            38,319, 794,743 um2      37,600, 790,077 um2
hold buffers, routed               89                       97
worst setup, placed/tree/routed    +0.887 / +0.743 / +0.943 +1.093 / +1.004 / +1.030
worst hold, fast corner, routed    +0.098 ns                +0.108 ns
sign-off setup / hold              +0.902 / +0.094 ns       +0.997 / +0.100 ns
sign-off cell area, wire length    794,740 um2, 2.79 m      790,080 um2, 2.73 m
================================== ======================== ========================

On the routed "after" netlist the equivalence checker's run (``make equiv-final``) proved it equal to the
RTL, and the floorplan check, the scan shift of all eight chains and the four-state reset check passed.

The ECO stage on the "after" base added 193 cells, removed 37 and moved none (179, 29 and 0 on release
1.0, 186, 24 and 0 on "before"), with setup +0.920 ns after it. The netlist update brought 58 gates of the
new netlist where it brought 47 on release 1.0, and the stage split 10 nets at the fanout limit. It also
removed the input buffer of ``apb_pstrb[3]`` and hung a gate straight on the port, as on "before", and
sign-off's electrical check of the ECO revision failed with
``port_buffers: 1 ports meet logic with no buffer or pad between: apb_pstrb[3]``. The ECO stage must give
such a port a buffer again. The 200-cell budget then has 7 cells to spare, against 21 on release 1.0.

On the gated netlist of ``4a48e54`` with the reset trees, the same flow placed 35,773 cells after the clock
tree (779,802 um2) at +1.10 ns, but global routing ended one track over capacity on one gcell edge at the
channel 0 mouth, (1397, 778) to (1426, 806) um, and the route stage stopped. That gcell is the tightest of
global routing in every trial of the gated netlist, at 109 to 115% of what detailed routing can use. With a placement
density of 0.60 in place of 0.62 the layout routed (35,879 cells, 781,834 um2) and sign-off's partial run
passed with the placed-cell and area goals, at +1.109 ns setup and +0.089 ns hold; after a later change to
the tie script the same setting missed by one track again. These builds synthesized on 3 threads. With the
synthesis of ``ac3ce58`` (8 threads) the flow at 0.62 routed with the same gcell at 110%: 35,901 routed
cells and 783,781 um2, and sign-off's partial run passed with the placed-cell and area goals, at +1.098 ns
setup and +0.078 ns hold. The density stays at 0.62, and the congestion at the mouth stays open. The same setting on the release 1.0 netlist stopped the clock tree stage: the leaf that
the ECO keeps on ``u_apb.u_cdc.u_cg_rows`` was driven by an ``sg13g2_inv_4``, and the stage's twin of a
leaf buffer takes the pin ``X``.

Not run: the full sign-off, power and drop, DRC and LVS.
