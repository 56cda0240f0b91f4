r36-metal-revision: the band mask on the base's spare cells, in metal alone
===========================================================================

The metal revision maps the band mask onto the spare cells of the base of ``r35-spares`` and reroutes only the
changed nets, with every other wire held (layout notes, section Metal revision). This record follows the
stage from its first routed result to the one that sign-off passed. All runs are on the same base database.

The change
----------

The cut nets were found in the routed netlist by function, each the only equal net or the root of its buffered
copies (``u_apb.clear_step`` is ``_01618_``, the root of 29 of 30 equal nets; ``u_apb.config_hit``,
``u_apb.mapped``, ``u_apb.reg_write`` and ``u_peak.accept`` had one each). The patch synthesized onto the spare
kinds gave 58 gates in two clusters, 45 in the APB block around (1,615, 917) um and 13 beside peak select
around (1,735, 572) um. With the registers, the clock gate, the inverters that hold reset pins high and the
buffers, the change took 89 of the 400 spares:

======================= ====== ========== ==========================================================
kind                    taken  of         what for
======================= ====== ========== ==========================================================
``sg13g2_sdfrbpq_1``    12     50         ``BAND_MASK`` and its core copy
``sg13g2_slgcp_1``      1      25         ``BAND_MASK``'s clock gate
``sg13g2_nand2_1``      19     50         patch
``sg13g2_inv_1``        21     50         patch (17), reset pins held high (4)
``sg13g2_a21oi_1``      10     50         patch, mostly the read terms
``sg13g2_nor2_1``       9      50         patch
``sg13g2_o21ai_1``      3      50         patch
``sg13g2_buf_8``        14     25         2 clock groups, 2 base nets past the fanout limit, 10 by the repair step
``sg13g2_xnor2_1``,     0      25 each
``sg13g2_mux2_1``
======================= ====== ========== ==========================================================

Each gate lies from where its pins and its cluster would put it, which stands for where a placer would have put
a new cell: 189 um at the median, 421 um at the 90th percentile and 601 um at worst. The new registers lie 75
to 389 um from their anchors (the kept leaf of the rows shadow gate for the core copy, the read response for
``BAND_MASK``). The change rerouted 188 nets and the repair step 30 more. No held net changed its wiring, no
cell moved, and the router found no violation, antenna or wiring fault.

Attempts
--------

* First route: the spare clock gate took its clock from a leaf, so ``BAND_MASK``'s registers were clocked
  about 0.85 ns after the other APB registers, and the scan paths into them missed hold by up to 0.573 ns. The
  capture mode missed setup by 7.139 ns because the new constraints bounded the core copy by the functional
  core period in every mode. The gate now takes its clock one level above the leaves, and the constraints use
  each mode's own period.
* The route stopped with ``[ERROR DRT-0073] No access point for spare_1_4_inv_1_1/Y``: held wires over six spare
  outputs leave them no access point. The map leaves such spares out and runs again, twice here.
* A partial sign-off (``metal-probe``) then failed ``electrical`` (``u_peak.stage5_band[2]/Q`` fanout 10, at most
  8, from the patch's mask select) and ``slack`` (-0.018 ns on ``apb_paddr[4]`` to ``apb_prdata[4]``, whose
  decode hops through five modules). The patch's loads of such a base net now hang on a spare buffer, and the
  repair step buffers every weak spare whose farthest load lies beyond the spare reach.
* The next partial sign-off (``metal-probe2``) passed everything but ``clocks``: the core copy's registers on the
  kept leaf and ``BAND_MASK``'s on the spare gate reached 606.75 ps of clock slew at the typical corner, against
  150 ps. A group of new registers spread over several modules now takes a spare buffer at its middle.

Timing
------

================================= ============ ============ ============
figure                            base         change       repaired
================================= ============ ============ ============
setup, stage, slow corner         +0.795 ns    +0.199 ns    +0.690 ns
hold, stage, worst corner         +0.053 ns    +0.039 ns    +0.038 ns
setup, sign-off                   +0.872 ns    n/a          +0.781 ns
hold, sign-off                    +0.050 ns    n/a          +0.033 ns
clock slew, sign-off              n/a          n/a          122.7 ps (at most 150)
================================= ============ ============ ============

The sign-off figures are those of a partial run (``metal-clk``: clocks, slack and electrical); the release run
``r38-signoff`` gives the full sign-off. The repaired netlist is proved equal to the change's, and both to the
changed RTL (``make equiv-metal equiv-metal-repair``, EQUIVALENT).

Checks
------

* ``make metal-held-check``: 36,450 held nets with 679,564 paths, none changed; a copy with one held wire moved
  by a track fails.
* ``make metal-layer-check``: Activ, GatPoly, Cont, pSD, NWell and every other layer below Metal1 equal; Metal2 to
  Metal5 and Via1 to Via4 differ; a copy with one inverter moved by a site fails on Activ, GatPoly, Cont and pSD.
* ``make metal-grid-check`` passes, and ``make metal-floorplan-check`` gives chains grown by [0, 4, 2, 0, 0, 0, 0,
  6] and the two leaves that took registers within the fanout limit.
* Scan shift through all eight chains, the four-state reset check and the hand-off model check (358 ports, 0
  faults each corner) pass on the routed netlist.

What a larger change would run out of
-------------------------------------

Buffers first: 14 of 25 are taken, and the repair step found six more long nets with no free buffer within
110 um of their driver. Inverters and NAND2 come next, 21 and 19 of 50 taken and those of the modules nearest
the APB block all used, because the spare kinds hold no AND or OR gate and every sum of products costs
inversions. Six spares, of four kinds, are unusable while the base's wires cover their outputs, about one a
module in the area of the change.

Unchecked here: the release bars, which ``r38-signoff`` runs.
