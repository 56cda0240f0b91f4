r16-drop: why the whole-run drop rose from r07 to r12
=====================================================

The whole-workload drop of the base revision was 0.065% (0.78 mV) in ``r07-signoff`` and 0.117% (1.40 mV) in
``r12-signoff``, both at 18.5 mW. We checked the four settings that could have changed between the two runs,
then took the layout out of the question by running each window on each layout with ``--only power,ir``.

Nothing in the drop's settings changed. ``signoff/feed_points.toml`` is the same file since ``f4e191b``, and the
ir scripts of both runs carry the same 248 VDD and 217 VSS source boxes, layer resistances and supply, and
differ only in the instance powers and the paths. The supply shapes of the two routed DEFs are identical, so
the grid did not change either. ``r07`` (``df7d055``) had no ``[power]`` window and counted the whole
workload run from 0 to 1,407,873 ns in its full sign-off, while ``r12`` ran a partial run with
``-D window=run`` (2,672 to 1,362,474 ns). Each layout gives the same drop under either setting:

::

    r12 layout, r07's window:   figures: power_mw=18.455   ir_drop_pct 0.1167   Worstcase IR drop: 1.40e-03 V
    r12 layout, -D window=run:  figures: power_mw=18.517   ir_drop_pct 0.1167   Worstcase IR drop: 1.40e-03 V
    r07 layout, -D window=run:  figures: power_mw=18.625   ir_drop_pct 0.0639   Worstcase IR drop: 7.67e-04 V

The cause is where the r12 layout puts the clock tree's top buffers. The average VDD drop is the same in both
layouts (94 and 95 uV), and only the worst point moved, from the south-east corner (2,335, 87 um) to the core
clock's tree at (1,326, 510 um). The rows beside the macros start at x = 1,320.48 um, east of the macros'
10 um halo. The VDD strap at x = 1,317.36 um lies in that halo, so it has via stacks down to Metal1 only in
the channel rows (y = 230.6 to 374.2 um and 805.1 to 948.8 um). Between them, each VDD rail is first fed at
x = 1,392.96 um, through one via stack, and its west 72 um is a stub fed from one end. The first VSS strap of
these rows is at x = 1,355.16 um, 35 um from their west end, which is why VSS stays lower (0.88 mV). In ``r12`` the tree builder put
the level-3 buffer ``clkbuf_2_0_0_clk`` (buf_16) and the SRAM clock root ``macro_clock_root`` (buf_8) on the
same row (y = 510.30 um, x = 1,320 to 1,345 um), at the far end of one such stub, and the level-4 buffer
``clkbuf_3_1__f_clk`` (buf_16) at the end of another (y = 381.78 um). In ``r07`` the same two cells sat on two
different rails. The "moment" below adds each cell's power times its distance from the feeding via stack at
x = 1,392.96 um, over the cells of one VDD rail in the stub; it tracks the rail's end drop.

=============================================== ============================ ============================
figure                                          ``r07`` layout               ``r12`` layout
=============================================== ============================ ============================
power, whole run (r07's window / window=run)    18.52 / 18.63 mW             18.46 / 18.52 mW
drop, ir_drop_pct (either window)               0.064 to 0.065%              0.117%
worst VDD drop, place                           0.78 mV, (2,335, 87 um)      1.40 mV, (1,326, 510 um)
worst VDD drop in the stubs                     0.60 mV, (1,322, 737 um)     1.40 mV, (1,343, 510 um)
worst VSS drop                                  0.70 mV                      0.88 mV
average VDD drop                                94 uV                        95 uV
worst stub rail, power west of x = 1,392.96     67 uW (y = 532.98)           118 uW (y = 510.30)
worst stub rail, moment                         4.1 uW.mm                    7.4 uW.mm
busiest window, worst VDD drop (``r12``)        n/a                          1.58 mV, (1,326, 382 um)
=============================================== ============================ ============================

The drop is far inside its limit of 3%, so nothing has to change for release 1.1. Three measures would bring
it back, and none of them has been tried: keep the clock tree's high-drive buffers out of the first 72 um of
the rows beside the macros, narrow the east halo so that these rows reach under the strap at x = 1,317.36 um,
or move the strap offset so that a VDD strap falls inside the rows at the mouth. Since the drop follows the
tree builder's placement of a few cells, any new layout can move it again; the run record of each layout
should quote the place of the worst drop as well as its size.

The ``r07`` layout was run from the sign-off export of that run with the bench at this commit, because the
window figures came later (``f84d2c3``); its power is 0.1 mW higher than in ``r07-signoff``, which counted from
0 ns. The partial runs took 5 to 6 min each with ``-j 2``. The layout-to-layout comparison uses the ir
folders' ``VDD.voltage.csv`` and the DEF placements, and the moment is our own estimate, not sign-off's.
