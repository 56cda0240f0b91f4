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

* ``clk`` (118.8 MHz) and ``pclk`` (50 MHz) are asynchronous. In scan shift both run at 25 MHz.
* Port budgets count from the mean clock arrival at the block's port registers: 3.4 ns for the pixel stream,
  4.6 ns for the record stream and 9.0 ns for APB, in and out, with a drive-4 buffer and 10 fF assumed.
* Core clock insertion delay at the registers is about 1.83 ns at the slow corner and 0.79 ns at the fast
  corner (run ``r05-route``). The SRAM clock pins are clocked about 0.46 ns ahead of the registers.
* ``rst_n`` and ``presetn`` are asserted asynchronously and released through synchronizers inside the block.
  ``test_mode`` bypasses the synchronizers, so in test the tester drives the resets directly.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff``. It starts from the final
database and rebuilds earlier stages only when their inputs have changed.

================= ============================ ===========================================================
view              file                         how made
================= ============================ ===========================================================
layout            ``rmt_top.gds``              copy of the final GDS, with the kit's cell and SRAM layouts
abstract          ``rmt_top.lef``              the router's abstract of the final database, with pins,
                                               antenna data and obstructions on Metal1 to TopMetal1
netlist           ``rmt_top.v``                copy of the final netlist, without fill cells
timing            ``rmt_top_slow.lib``         timing model of the functional mode at each corner
                  ``rmt_top_typ.lib``          (1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C), one session
                  ``rmt_top_fast.lib``         a corner, timed on that corner's extracted wires
parasitics        ``rmt_top_slow.spef``        extraction of the final database with the platform's
                  ``rmt_top_typ.spef``         RC rules, one file a corner
                  ``rmt_top_fast.spef``
constraints       ``rmt_top_func.sdc``         the functional and shift constraints as the final stage
                  ``rmt_top_shift.sdc``        reads them, written out with the port references resolved
================= ============================ ===========================================================

* Each timing model is written in a session with one corner loaded, because with several corners loaded every
  model takes the slow corner's clock-to-output, which would hide hold misses at the chip. At the smallest
  load and slew, ``rec_tvalid`` then reads 2.30, 1.46 and 1.00 ns after ``clk`` at the three corners
  (final layout of revision 7e42318).
* The models are written from the functional constraints without the input driving cell, which would
  otherwise be counted into every arc from the clock port. The constraint files keep it, as the chip's
  assumption for the ports.
* The models leave out path exceptions with ``-to``. In our constraints these cover only the crossings
  between the two clocks inside the block. The APB inputs do reach some of their registers, but launched by
  ``pclk``, which those exceptions do not name, so no port arc changes.
* The platform's RC rules hold a single model, so the three SPEF files describe the same wires. They differ
  only by rounding in a few hundred coupling values.
* The fast model's header gives -55 C, the SRAM view's temperature, although the cells are characterized
  at -40 C.
