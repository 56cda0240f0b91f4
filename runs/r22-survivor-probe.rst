r22-survivor-probe: the release 1.1 survivors at the ports
==========================================================

Release 1.1's ``--release`` run failed the base revision's mutant check at 25 of 30 (``r20-signoff``). Of
the six mutants that the design's twelve runs leave alive, ``runner_up`` catches survivor 9, and the
verification notes argue the other five without a proof. This run asks whether any rule that the
specification or the interface states can be seen to break at the ports of ``rmt_top`` under the locked
stimulus, so that a new check of the bench's outputs would catch a survivor.

Each survivor was made by hand in a copy of the RTL from sign-off's description of it in the draw, as one diff
in ``tests/mutants/``. Survivor 24 names bit 4 of ``tag_valid``, which is element [1] of ``logic tag_valid
[1:5]``, the stage 1 term ``!tag_valid[1]`` that its description quotes. Survivor 32 is the compare of
``addr_a`` with multiplier stage 4. Sanity mutant 13, which sign-off catches, holds the core reset for good.
Four extra readings were run as well: survivors 7 and 96 as registers that hold their value through the reset,
24 on the stage 4 term, and 32 on the other seven operand and stage pairs. The edits had been checked once
against sign-off's own mutated netlist in a copy that is not kept, and every port trace matched.

``make mutant-probe`` ran at commit ``d8dba19``, whose RTL is that of ``6b53981``. The simulator runs each copy
in four states from X, with the kit's SRAM models and the bench's clock gate model, in the twelve runs of
``design.json`` and ``runner_up``. A monitor bound to ``rmt_top`` samples each output group at the falling edge
of its clock and writes every change. Each trace is compared with the unchanged RTL's, line for line. A
second monitor bound to the bench's top counts ``pk_ready`` low cycles, the filter's program lengths, and
the cycles in which an end instruction waits. The unchanged RTL passed every run, with the workload's figures
equal to sign-off's (167,223 cycles, ``band_cycles`` 248). The 18 copies took 141 s on one job, since each run
of the simulator uses about three cores.

::

    mutant 9
      runner_up     fail  differs at clk edge 39748: rec_tdata 524d000200000000 -> 524d000200020000 (38 of 75 changes differ)
                          334661.8 ns: ERROR record 1 differs from the model
    mutant 30
      workload      pass  differs at pclk edge 23144: the change to apb_pready=1 apb_pslverr=0 apb_prdata=454d433d comes at edge 23145 (24 of 226 changes differ)
      debug         pass  differs at pclk edge 5805: the change to apb_pready=1 apb_pslverr=0 apb_prdata=4f3c4e3b comes at edge 5804 (206 of 510 changes differ)
    18 copies x 13 runs in 141 s
    sanity mutant 13 fails and differs in 13 of 13 runs

================= =============================== ===========================================================
mutant            bench                           ports against the unchanged RTL
================= =============================== ===========================================================
13 (sanity)       fails all 13 runs               differ in all 13 from core edge 1 (outputs unknown, APB
                                                  reads never complete)
7                 passes all 13                   identical in all 13
9                 passes the twelve, fails        identical in the twelve; ``runner_up`` record 1, beat 0
                  ``runner_up``                   (two accepted markings in place of none)
24                passes all 13                   identical in all 13
30                passes all 13                   APB wait states move in ``workload`` (24 of 226 changes, by
                                                  -1 to +2 ``pclk``) and ``debug`` (206 of 510, by -1 to +8;
                                                  longest debug wait 8 to 12); read data and every core output
                                                  identical; identical in the other 11 runs
32                passes all 13                   identical in all 13
96                passes all 13                   identical in all 13
extra readings    pass all 13                     identical in all 13
================= =============================== ===========================================================

The counters give what the ports hide. Programs count their cycles with the filter running, end cycle
included. The figures are of all 13 runs together, ``pk_ready`` of the workload alone:

=============================== ================ ==================================================
figure                          unchanged RTL    mutant
=============================== ================ ==================================================
``pk_ready`` low, workload      0 cycles         83,610 (30)
scalar update                   75 cycles        106 (32); 103 to 109 (the other seven pairs)
frame program                   311 to 316       469 to 513 (32), within the 600 allowed
end instruction waiting         5,671 cycles     the same in every copy but 9 and 13
with stage 1 busy               1,065 cycles     one in each scalar update, in every copy
with stage 1 alone busy         0                0 (24 has no cycle to act in)
with stage 4 alone busy         0                0; 1,065 where 32 acts on stage 1, which moves the stalls
=============================== ================ ==================================================

Survivor 30 breaks the specification's rule that ``pk_ready`` is high while the entries and held places of
the queue number fewer than four, and survivor 32 its bound of 96 cycles for a scalar update, but neither
shows at the ports beyond wait states that the interface leaves open within its 16 ``pclk`` cycles. On the
locked stimulus no check of a stated rule at the ports catches a survivor other than 9.

Not checked: the ECO revision's draw; starts other than four-state X (sign-off runs its mutants in two states
from random values; the copy that is not kept agreed from all ones and all zeros, and for 7 and 96 from two
random starts as well);
outputs between falling edges; the counters' conditions, which are our own and not proved to cover every way
a survivor could act. In four states the hold reading of 96 leaves ``pk_ready`` unknown until the first start
of frame (292 cycles in the workload), and mutant 13 fails by APB reads that never complete, where sign-off's
run of it fails on a record.
