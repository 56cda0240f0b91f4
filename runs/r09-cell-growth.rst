r09-cell-growth: where the cells after synthesis come from
==========================================================

Synthesis gives 31,870 cells at ``P = 10``; ``r07-signoff`` placed 44,538 (+40%). ``make cell-growth``
(``scripts/cell_growth.py``) compares the instances of each stage's DEF with the stage before, sorts the added
and removed cells by the name that the adding step gives them and by master, and follows every hold cell
forward to the pins that it delays.

====================== =========== ========== ========================================================
kind                   stage       cells      cause
====================== =========== ========== ========================================================
tie cells              global      +6,618     one per tied pin: ``RESET_B`` of every register without
                       placement              a reset (5,684 tie-high, since every scan flop of the kit
                                              has a reset pin) and the macros' test pins (944 tie-low)
placement rebuffering  global      +3,220     the timing-driven placer's repair keeps 5,070 buffers and
                       placement              drops 1,850 of synthesis
design repair          placement,  +474       fanout, slew and capacitance limits (``fanout``,
                       route                  ``load_slew``, ``max_cap``, ``wire``)
port buffers           placement   +181       a buffer at every port that switches
clock tree             tree        +1,502     both trees, the macro branch and the ECO leaf twins
hold padding           tree, route +141       see below
antenna diodes         route       0          no antenna faults on the global routes
====================== =========== ========== ========================================================

With the split hold margin of ``ce4400b`` the routed layout has 43,998 cells (+38%); fill cells are left out.

Hold padding
------------

In ``r07`` and up to ``ce4400b`` the flow padded hold to 0.1 ns at every endpoint, the margin that the SRAM
inputs need. The breakdown showed that setting at fault:

::

    hold padding by the pins it ends on        (single 0.1 ns margin)
        end                                 pins   cells
        register SCD                         535     551
        register D                           182     156
        logic sg13g2_inv                      30      42
        SRAM A_DIN                            17      30
        ...
    hold padding by the pins it ends on        (0.05 ns, and 0.1 ns at the SRAMs)
        register SCD                          30      35
        logic sg13g2_inv                      25      34
        SRAM A_DIN                            15      22
        register D                            11      12
        logic sg13g2_buf                      12      11

551 of 915 hold cells sat on scan paths, which are short flop-to-flop wires that meet hold without the
SRAMs' margin. The flow now adds a hold uncertainty of 0.1 ns (0.05 ns above the constraints) at the macros'
clock pins and pads every endpoint to 0.05 ns, so the SRAM inputs keep their 0.1 ns and the rest get 0.05 ns.
Hold cells fell from 915 to 141. The flow's hold at the fast corner went from +0.139 to +0.103 ns, and
sign-off read +0.101 ns (``r08-congestion``). The padding that is left ends at the SRAMs' data, write-enable
and address pins and at the inverters and buffers in front of them, and at a few scan and data pins.

Not changed: the tie cells, because the repair gives every tied pin its own cell and the kit has no scan flop
without a reset pin, and the placer's rebuffering, which was not tried without.
