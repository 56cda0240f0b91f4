Integration notes
=================

These notes are for the chip team that places Bleak-RMT. The block is flat, with the top module ``rmt_top``,
and its outline and pins are set by the floorplan stage (see the layout notes).

Outline and pins
----------------

* The die is 2,358.72 x 1,179.36 um, long side east-west. The outline is fixed at RTL freeze.
* Pins by edge: pixel stream, ``clk`` and ``rst_n`` on the west; the record stream on the east; ``pclk``,
  ``presetn`` and APB on the north; ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` on the south.
* Signals use Metal1 to Metal5 only. TopMetal2 is left to the chip.

Power
-----

The block's supply pins are its TopMetal1 straps, running north-south, VDD and VSS interleaved every 37.8 um
(each net every 75.6 um). The chip feeds them from TopMetal2 straps running east-west. We assume each of VDD and
VSS has a chip strap every 150 um, VDD at y = 90 um plus multiples of 150 um and VSS 75 um above each, measured
from the die's south edge, and a via stack wherever a chip strap crosses a block strap of its net. The static
drop of the block is judged with exactly those feed points, against the specification's 3% per rail. The chip's
own drop down to those points adds to the block's, so the chip's share of the budget is what the block leaves.

Clocks and ports
----------------

* ``clk`` (148.5 MHz in the speed grade, and the same netlist at 118.8 MHz) and ``pclk`` (50 MHz) are
  asynchronous. In scan shift both run at 25 MHz.
* Port budgets count from the mean clock arrival at the block's port registers: 3.4 ns for the pixel stream,
  4.6 ns for the record stream and 9.0 ns for APB, in and out, with a drive-4 buffer and 10 fF assumed.
* Core clock insertion delay at the registers is 1.78 to 1.94 ns (mean 1.86 ns) at the slow corner and 0.76
  to 0.85 ns at the fast corner. The SRAM clock pins are clocked about 1.0 ns ahead of the register mean at the
  slow corner (0.47 ns at the fast corner), so that the SRAM read fits 6.734 ns. The APB tree is delayed at its
  root to the core's insertion: 1.94 to 1.98 ns (mean 1.96 ns) at the slow corner and 0.85 ns at the fast
  corner. These are the flow's own figures for the speed grade's base (``reports/final_clocks.rpt``, run
  ``r51-signoff``); the ECO and metal revisions keep the tree unchanged.
* In test both clocks run in phase at 25 MHz, and the paths between them are timed with their hold in the
  capture mode. ``scan_en`` is timed in the capture mode against both clocks,
  with 10 ns from the clock edge, for its fall before a capture edge and its rise before the next shift edge;
  ``test_mode`` and the resets, as in shift, are static or have the same 10 ns.
* ``rst_n`` and ``presetn`` are asserted asynchronously and released through synchronizers inside the block.
  ``test_mode`` bypasses the synchronizers, so in test the tester drives the resets directly.

Revisions
---------

Three revisions are delivered, the base revision, the ECO revision and the metal revision. They have the
same outline, pins, supplies, feed points and clock trees, and the same views. The ECO revision differs only in the register
map and in the capture rows:

* ``ROW_OFFSET`` at 0x02C holds a signed 6-bit row offset (reset 0), loaded into the core with the band rows
  at a start of frame that carries an update. In the base revision the address answers with
  ``apb_pslverr``. The specification and the interface notes give the rules.
* The ECO adds 12 registers, 6 on leaves of the image size gate (APB clock, chain 7, now 640 long) and 6 on
  leaves of the rows shadow gate (core clock, chain 2, now 1,042 long), each on the nearest leaf with room. No clock
  buffer, port or supply changed.

The metal revision is the base revision with one more register, made by changing only the metal and vias of
the base's layout on its spare cells. Every cell, fill cell and layer below Metal1 is the base's, so its
masks below Metal1 are the base's:

* ``BAND_MASK`` at 0x07C holds one bit a band (reset 0), loaded into the core with the band rows at a start of
  frame that carries an update. No marking of a masked band is accepted. In the base and ECO revisions the
  address answers with ``apb_pslverr``, and the metal revision has no ``ROW_OFFSET``.
* The change takes 12 spare registers, 6 on the APB clock behind a spare clock gate (chain 7) and 6 on the
  kept leaf of the rows shadow gate (core clock), each group through a spare buffer, and about 60 spare gates
  and buffers. The clock trees' other cells are the base's.

The base carries 25 modules of spare cells in the logic area east of the bank (layout notes, section Spare
cells). Their outputs are open and their inputs tied low, so they draw leakage alone.

Chip software can tell the revisions apart by accesses to 0x02C and 0x07C. The base revision refuses both, the
ECO revision accepts 0x02C alone and the metal revision 0x07C alone.

Hand-off views
--------------

``make handoff`` writes the base revision's views into ``build/handoff``, ``make handoff-eco`` the ECO
revision's into ``build/handoff-eco`` and ``make handoff-metal`` the metal revision's into
``build/handoff-metal``. Each starts from its revision's final database.

================= ============================ ===========================================================
view              file                         how made
================= ============================ ===========================================================
layout            ``rmt_top.gds``              copy of the final GDS, with the kit's cell and SRAM layouts
abstract          ``rmt_top.lef``              the router's abstract of the final database, with pins,
                                               antenna data and each of Metal1 to TopMetal1 blocked whole
netlist           ``rmt_top.v``                copy of the final netlist, without fill cells
timing            ``rmt_top_slow.lib``         timing model of the functional mode at each corner
                  ``rmt_top_typ.lib``          (1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C), one session
                  ``rmt_top_fast.lib``         a corner, timed on that corner's SPEF
parasitics        ``rmt_top_slow.spef``        each corner's own extraction of the final database with
                  ``rmt_top_typ.spef``         the kit's RC rules and the technology LEF's cut
                  ``rmt_top_fast.spef``        resistances, capacitance 1.12 (slow, maximum RC), 1.0 and
                                               0.88 (fast, minimum RC), as sign-off times its corners
constraints       ``rmt_top_func.sdc``         the functional, shift and capture constraints as the final
                  ``rmt_top_shift.sdc``        stage reads them, written out with the port references
                  ``rmt_top_capture.sdc``      resolved
================= ============================ ===========================================================

* Each timing model is written in a session with one corner loaded, because with several corners loaded every
  model takes the slow corner's clock-to-output, which would hide hold misses at the chip.
* The models are written from the functional constraints without the input driving cell, which would
  otherwise be counted into every arc from the clock port. The constraint files keep it, as the chip's
  assumption for the ports.
* The models leave out path exceptions with ``-to``. In our constraints these cover only the crossings
  between the two clocks inside the block. The APB inputs do reach some of their registers, but launched by
  ``pclk``, which those exceptions do not name, so no port arc changes.
* The fast model's header gives -55 C, the SRAM view's temperature, although the cells are characterized
  at -40 C.

Model check
~~~~~~~~~~~

``make handoff-check`` (and ``make handoff-check-eco``) times each corner's model as the only instance of a
bare top and the routed block itself, with the same SPEF and the same functional constraints, the port
budgets put at the clock ports. ``scripts/port_timing.tcl`` gives the worst setup and hold slack at every port
of each, and ``scripts/compare_port_timing.py`` compares them. We hold the model to these tolerances:

* It may read at most 10 ps more slack than the block at any port. A model that is optimistic hides a miss
  at the chip. The largest seen was 1.2 ps.
* It may read at most 50 ps less slack than the block, one hold uncertainty. A pessimistic model only costs
  margin, and table interpolation in the model's slew and load axes gave up to 32 ps.
* The setup of ``rst_n`` and ``presetn`` is not compared. Inside the block each is bounded to one period by a
  maximum delay that ignores clock latency, which no model arc can carry, so the model reads their slack with
  the clock insertion added (0.8 and 1.7 ns more at the slow corner). The chip must hold the reset wiring to
  the block's own bound. Their hold is compared.

Both revisions pass at all three corners; the block at the slow corner against the fast model fails at 346
ports, which shows that the check can fail.

Bare top
~~~~~~~~

``make handoff-top`` (and ``make handoff-top-eco`` and ``make handoff-top-metal``) places the abstract in a die of its own, 100 um larger on
every side, puts one top port for each of its 190 signal pins on the die's edge (Metal2 and Metal3) and routes
them on Metal2 to Metal5. Every net must be routed and the router's checker must find nothing. A copy of the
abstract with ``rec_tvalid`` moved into the middle of the block must fail, and does, in global routing.

The router's default abstract grew the block's shapes until they merged, so each pin's own wire inside the block
became part of an anonymous obstruction beside the pin. In the bare top the route to ``rec_tvalid`` turned 0.19
um from that obstruction, under the 0.21-um spacing of Metal3, and the checker reported it although both shapes
are one net (``r25-handoff-top``). The abstract now blocks every layer that the block uses over its whole area,
with the pins left as pins, so a chip reaches each pin from the block's edge. With it every revision routes all
190 pins with no fault. Routes over the block are then possible on TopMetal2 only, which the floorplan keeps
for the chip.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The views were read only into the bare top above, not into a chip floorplan, and no chip-level DRC, LVS or
  flat timing was run.
* The LEF abstract was not compared with the GDS beyond what sign-off's routing and LVS checks of the block
  cover.
* The shift and capture constraints have no timing model; only the functional mode was modelled.

Compact derivative
------------------

The compact derivative of release 2.1 is the same RTL at ``P = 8`` (the define ``RMT_P`` in its design file)
for the cost-down camera, at 118.8 MHz, in the chip's slot. It is one revision, the base, with spare cells, and
its views are those of the 2.0 products, made by the same targets with ``PRODUCT=compact`` in
``build/compact``. What differs for the chip:

* The die is 2,268.00 x 1,134.00 um, long side east-west. The pins keep their edges and their place relative to
  the bank and the core, so they lie at other coordinates than in the 2.0 outline.
* The TopMetal1 straps keep their pitch and offset, 30 VDD and 29 VSS straps. The feed points assumed for the
  drop follow the same rule and stand in ``signoff/feed_points_compact.toml``.
* ``clk`` is 118.8 MHz. The core clock's insertion delay at the registers is 1.92 to 2.16 ns (mean 2.00 ns) at
  the slow corner and 0.83 to 0.96 ns at the fast corner, and the SRAM clock pins are clocked with the
  registers' mean (0.11 ns ahead at the slow corner), because the SRAM read meets 8.417 ns without a lead. The
  APB clock's insertion is 1.00 ns (slow) and 0.43 ns (fast). These are the flow's own figures
  (``reports/final_clocks.rpt`` in ``build/compact/layout``).
* The port budgets in nanoseconds are those of the 2.0 products.

Make targets
------------

The Makefile builds every revision from a clean checkout. Stages are redone when the content of their inputs
changes, and ``build/`` may be a link to a folder elsewhere. ``make check`` is the landing test that CI runs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - what it does
   * - ``make check``
     - the landing test: sign-off's lock, design, bench, coverage and mutant checks, the case files' check, the
       speed grade's, early start-of-frame and compact derivative's cases, the flow through placement,
       equivalence of the placed netlist, the early sign-off, the floorplan and scan target check, the scan shift
       simulation and the four-state reset check
   * - ``make synth``
     - synthesis into ``build/synth/``
   * - ``make place``, ``make cts``, ``make route``, ``make finish``, ``make gds``
     - the base revision's layout stages, each with a checkpoint in ``build/layout/``
   * - ``make eco``, ``make eco-gds``
     - the ECO revision from the base's routed database, in ``build/eco/``
   * - ``make metal-edit``, ``make metal-repair``, ``make metal-gds``
     - the metal revision on the base's spare cells: cut nets, map, edit and route with every other wire held,
       then the repair step on spare buffers, in ``build/metal/``
   * - ``make metal-timing``, ``make metal-held-check``, ``make metal-layer-check``, ``make metal-grid-check``,
       ``make metal-floorplan-check``
     - the metal revision's timing on each corner's extraction, its held wires, its layers below Metal1 against
       the base's GDS, its supply shapes and its chains and leaves, each check with a bad input that must fail
   * - ``make equiv-metal``, ``make equiv-metal-repair``
     - the metal revision's routed netlist against the changed RTL, and the repair step's against the change's
   * - ``make spare-report``, ``make spare-picture``, ``make metal-picture``
     - the spares by kind and module, the distance from every register to the nearest spare of each kind and
       their power; the routed pictures with the spare modules outlined
   * - ``make rc-correlation``
     - the final stage's endpoint slacks of the base and ECO revisions against a sign-off run's, on the 100
       worst setup and hold endpoints
   * - ``make signoff``
     - rebuilds the three revisions and the compact derivative to GDS, runs the full sign-off of each and the
       project's own checks on each routed netlist
   * - ``make handoff``, ``make handoff-eco``, ``make handoff-metal``, ``make handoff-compact``
     - the hand-off views of each revision and of the compact derivative: GDS, LEF, netlist, SDC by mode,
       Liberty and SPEF by corner
   * - ``make PRODUCT=compact TARGET``, ``make gds-compact``
     - any layout, check or hand-off target of the base revision for the compact derivative, in
       ``build/compact``
   * - ``make signoff-compact``, ``make check-compact``
     - the derivative's full sign-off with the project's own checks (part of ``make signoff``), and its flow
       through placement with equivalence, early sign-off and floorplan check (part of ``make check``)
   * - ``make compact-cases``
     - every case file through the bench at the derivative's ``P`` and period and at the default ``P``, with the
       band-work misses listed (part of ``make check``)
   * - ``make speed-cases``, ``make early-cases``
     - the speed grade's cases and the early start-of-frame cases through the bench at both core periods, each
       with the faults that must fail (part of ``make check``)
   * - ``make band-trace``
     - the workload's band work split into its steps at the derivative's ``P`` and at the default, from a
       trace bound into the top (a measurement, not part of ``make check``)
   * - ``make handoff-check``, ``make handoff-check-eco``, ``make handoff-check-metal``
     - each corner's timing model against the block
   * - ``make handoff-top``, ``make handoff-top-eco``, ``make handoff-top-metal``
     - the abstract of each revision in a bare top, every signal pin routed to a port, and a bad copy that must
       fail
   * - ``make congestion-map``, ``make gap-usage``, ``make cell-growth``
     - the route congestion map, the routes through the macro gaps, the cells added by stage
   * - ``make cases-check``
     - regenerates every case file from the model and compares it byte for byte, and proves that the joined run
       ``debug_step_runner_up`` begins with ``debug_step`` exactly (every revision's cases)
   * - ``make mutant-probe``
     - the surviving mutants of the base's draw, one diff each in ``tests/mutants/``, through the twelve runs
       and ``runner_up``, compared at the ports with the unchanged RTL, with the count of each internal rule
       that it breaks (outside ``make check`` and ``make signoff``)
   * - ``make power-groups``
     - power by group (registers gated and ungated, clock tree by level, logic, SRAMs) and clock-gating coverage
       from the base's sign-off power tables
   * - ``make drop-peak``
     - where the base's supply drop peaks, and the power and moment of each Metal1 rail stub fed from one end,
       from the sign-off's drop solution and routed DEF, busiest window and whole workload
   * - ``make eco-frozen-except``, ``make eco-grid-check``
     - the ECO revision's frozen exceptions, written from the ECO stage's reports, and the comparison of its
       supply shapes with the base's
