r11-eco: the row offset ECO on the routed base
==============================================

The ECO revision is one scripted stage on the base revision's routed database (``flow/eco.tcl``), with a repair
stage after it that changes nothing unless timing fails (``flow/eco_repair.tcl``). The layout notes, section
ECO revision, give the steps.

What failed on the way
----------------------

* **Whole cones from the new synthesis (first try).** Taking the changed RTL's netlist into the database as it
  was added 299 cells, 121 of them inverters, because the netlist update copies every gate whose inputs
  change, and the resynthesized compare behind the write enables differed from the base's in polarity and
  shape though its logic was the same. The subtractor and compare then missed setup by 1.45 ns
  (``u_ingest.wr_row[1]`` to ``u_lb.band_done[2]``, 20 cells of new minimum-size gates), and the repair stage
  added 347 more cells. Both figures break the budget of 200.
* **Kept compare, subtractor placed at the origin.** With the compare taken from the base netlist and the
  subtractor built beside it, the subtractor's gates that read no register had no place and were legalized at
  the die's corner: setup -32.6 ns. They now start at the centre of the loads that they take over.
* **Exceptions read before the new registers existed.** Setup then missed by 0.74 ns from
  ``u_apb.reg_row_offset[3]`` to ``u_apb.u_cdc.rows_shadow[99]``, a crossing timed as a synchronous path,
  because the constraints' patterns had been matched before the netlist update. The stage now reads the
  constraints again after it.
* **Design rules.** The first full sign-off of the ECO revision (clean checkout of ``6f23873``) failed
  electrical only:

  ::

      fail fanout/func/slow_1p08V_125C: 6 pins over; worst rebuffer7791/Y 14 (at most 8), eco13945/Y 13 (at most 8)
      fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_paddr[4], apb_paddr[5]

  The netlist update had hung the new address decode on the port nets ahead of their buffers and loads past the
  fanout limit. The stage now moves port-net loads behind the port buffer and splits nets over the limit with
  a buffer beside their far loads (``db96217``): 11 buffers.

Before and after
----------------

================================= ==================== =====================
figure                            base (``r12``)       ECO revision (``r12``)
================================= ==================== =====================
cells added / removed / moved     n/a                  179 / 29 / 0
cells resized                     n/a                  0
cells added + moved (goal 200)    n/a                  179
nets rerouted                     n/a                  436 (the stage's own count: 347)
registers                         7,882                7,894
synthesized cells                 31,897               32,024
setup slack, slow corner          +0.802 ns            +0.740 ns
power / drop, busiest stretch     24.29 mW / 0.132%    24.29 mW / 0.132%
power / drop, whole workload      18.52 mW / 0.117%    18.52 mW / 0.117%
setup slack, fast corner          +2.557 ns            +2.557 ns
hold slack, slow corner           +0.298 ns            +0.298 ns
hold slack, fast corner           +0.080 ns            +0.080 ns
chains                            7 x 1,035/1,036, 634 1,035, 1,039, 1,038, 1,035, 1,036, 1,035,
                                                       1,036 and 640
kept leaves, largest fanout       8 and 5              8 and 5
================================= ==================== =====================

Figures of both columns are sign-off's, from ``r12-signoff`` (``make signoff`` on a clean checkout of
``db96217``). The 179 cells are the 12 registers with 6 tie cells for the APB offset register's reset pins, the subtractor of
43 gates, the APB decode, strobe mask and read-back changes, and 11 fanout buffers. The 29 removed cells are
the base's gates of the APB logic that the new netlist no longer needs. The flow's own timing on extracted wires
after the ECO was +0.854 ns setup and +0.099 ns hold, so the repair stage passed the database on unchanged.
``make equiv-eco`` proves the routed ECO netlist equal to the changed RTL and ``make equiv-eco-repair`` the repair
stage's netlist equal to the ECO stage's; sign-off's equiv compares it with the resynthesized netlist.
