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
