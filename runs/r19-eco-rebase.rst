r19-eco-rebase: the ECO script on the clock-gated base
======================================================

The ECO script ran unchanged on the routed base of ``r18-integration`` and stopped in its own placement check:

::

    [WARNING DPL-0006] Site aligned check failed (8).
     _32053_
     _31642_
    Error: eco.tcl, 348 DPL-0033

The netlist update had given eight base gates another master and a new place off the site grid, and the stage
had locked them with the rest of the base. Once they were legalized with the new cells, the ECO passed, but
it added 476 cells (29 removed, 8 moved), against 179 on release 1.0 and a limit of 200.

Cause. Synthesis of the changed RTL builds more than the change. Tracing each added cell forward to the
registers that it feeds put 6,250 of the 7,700 registers that they reach in the filter's multiplier (``u_kf.u_mul.pp_mid``,
``pp_high``), which the change does not touch: with the clock gates, synthesis of the changed RTL maps that
multiplier differently from the base's, and the netlist update took the difference in as new cells (132
inverters among them). Two smaller faults followed from the same update:

- A constant of a kept cone was fed from another register's output that happened to carry the new netlist's
  tie net name, and the base's tie cell was removed. The equivalence search on that netlist had not ended
  after several minutes and was stopped.
- The buffer of ``apb_pstrb[3]`` lost all its loads to new gates and was removed, leaving a gate on the port,
  which sign-off's port-buffer rule fails.

Fix (``b3aec38``, ``52214cc``). The composed netlist takes the gates of every unit that the change leaves alone
(``u_kf``, ``u_corr``, ``u_peak``, ``u_ingest``, ``u_rec``) from the base netlist, for each register and each
clock gate's enable, with the base's own tie cells. A new-netlist gate that also feeds logic outside a replaced
cone stays. The ECO stage puts a dropped port buffer back as the base had it, and new registers with a reset
join the nearest reset-tree leaf with room.

=============================== ================= ==================== ===================
figure                          release 1.0       new base, first run  new base, fixed
=============================== ================= ==================== ===================
cells added / removed / moved   179 / 29 / 0      476 / 29 / 8         161 / 28 / 0
nets rerouted                   338               952                  316
setup, flow's extraction        +0.854 ns         n/a                  +0.642 ns
repair stage                    nothing to do     n/a                  nothing to do
=============================== ================= ==================== ===================

``make equiv-eco equiv-eco-repair`` proved both netlists (exit 0). A partial sign-off of the ECO revision
(``--only bench,placement,structure,electrical,slack,frozen,goals,clocks``) passed, with ``eco_cells`` 161
and the frozen placement and clock tree unchanged but for 28 removed gates and 12 new sinks. Its worst setup
path is the new offset into the write enables, +0.379 ns at the slow corner, where the flow's own extraction
read +0.642 ns:

::

    setup/func/slow_1p08V_125C  0.37894 ns, u_apb.u_cdc.rows_shadow[96]$_DFF_PP0_/Q to u_lb.write_en[2]$_DFF_PP0_/D

On release 1.0 the worst path of the ECO revision was the reset recovery (+0.740 ns), which the reset trees
have removed from the top of the list. The six new APB offset registers have no reset and each got its own tie
cell from the netlist update; joining them to shared tie nets with room would save six cells and was not done.
Every base tie net near them proved to be full (``r21-eco-ties``), and they now share one new cell.
