r03-place-p10: first placement of the full design
=================================================

The placement flow (commit ``0a442fd``) ran on the ``P = 10`` netlist: floorplan solved for 52%, macro bank,
pins, grid, scan swap, timing-driven global placement, scan stitching, repair and legalization.

========================== ============================
figure                     value
========================== ============================
die, core                  2,358.72 x 1,179.36 um, 2,318.40 x 1,134.00 um
utilization as defined     52.14% at the floorplan, 57.30% after repair
setup, slow, functional    +0.871 ns, TNS 0
hold (ideal clocks)        -0.417 ns slow, -0.177 ns fast
global-route estimate      4 gcell edges over capacity, 24% average use
scan chains                7 x 1,035/1,036 (core), 634 (APB)
run time                   29 s from floorplan to placement
========================== ============================

Three trials of the flow's settings came before this run, on scratch netlists:

* Global placement without timing drive gave -5.6 ns at the slow corner. Timing-driven placement works with
  the scan flops in place and is kept.
* Without a fixed place, placement pulled SRAM read-capture flops up to 1.3 mm east of their macros, so the
  6.4 to 6.7 ns read path had no margin. They are now placed before global placement in the two rows outside
  each macro's pin halo, 43 to 54 um from their pins.
* The channels' partial blockages, kept through legalization, pushed every channel cell out of the bank,
  because the legalizer treats every blockage as hard. They are removed before detailed placement.

All hold misses were SRAM data inputs (``u_lb.write_data`` to ``A_DIN``) with ideal clocks, left to the clock tree
stage.
