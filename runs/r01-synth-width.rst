r01-synth-width: trial synthesis at each correlator width
=========================================================

The full RTL (commit ``3943601``) was synthesized at ``P`` = 8, 10 and 12 with the project's synthesis script,
every register kept, slow corner. The count decides ``P``: the plan asks for the even width nearest 32,000 cells.

===== ================ ============= ========== ===============
P     standard cells   less buffers  registers  cell area um2
===== ================ ============= ========== ===============
8     29,797           28,224        7,693      587,206
10    31,915           30,123        7,882      615,470
12    31,728           30,114        8,003      617,711
===== ================ ============= ========== ===============

``P = 10`` is 85 cells from the planned size and was set as the default (commit ``8060de7``). Cell counts do not
grow monotonically with ``P`` because synthesis shares more of the lanes' adders at 12, where a lane's template
and offset repeat every cycle.

Synthesis' own wire estimate showed -2.2 to -3.0 ns, led by the filter's write-back path from the
operation tags to the register file (30 logic levels, then a net of fanout 35 left unbuffered):

::

    Endpoint u_kf.u_regs.g_bank[4].word[3]$_DFF_PP0_/D, slack -2.1809
    Startpoint u_kf.tag[4][12]$_DFF_PP0_/CLK, rising edge of core_clk
        2.1455     9.0139 v     35     0.1898     2.5102  _28907_/C -> Y (sg13g2_nand3_1) _06962_

OpenSTA on the same netlist without wires found no setup miss; the first placement (``r03-place-p10``) met
setup with 0.87 ns to spare after repair, so the path was left in the RTL. It stays on the watch list: it has
about 6 ns of logic, more than the plan's 5.5 ns a stage.
