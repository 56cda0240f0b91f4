r50-capture-hold: the crossings' hold in capture, and the APB tree's root delay
===============================================================================

Until commit e87c54a the crossing bounds and their hold exceptions stood in the constraints that every mode
reads, so in capture, where the tester pulses both clocks in phase at 40 ns, no hold check saw the paths
between the clocks. The exceptions now stand in the functional constraints alone. This run laid out the base
twice from commit e87c54a with ``make gds`` (synthesis to GDS, four threads): once as committed, and once with
``apb_delay_limit`` set to 0 in ``flow/settings.tcl``, so that the tree stage puts no buffer ahead of the APB
tree's root. ``make PRODUCT=compact gds-compact`` laid out the compact derivative as committed.

Before hold repair
------------------

The tree stage's table before its repair (``reports/cts_timing_before_repair.rpt``), hold in ns:

============= ===================== ===================
scene         without root delay    with root delay
============= ===================== ===================
func_slow     +0.050                +0.050
func_fast     -0.088                -0.088
shift_slow    -0.581 (TNS -244.4)   +0.050
shift_fast    -0.341 (TNS -159.7)   -0.088
capture_slow  -0.582 (TNS -244.5)   +0.050
capture_fast  -0.341 (TNS -159.9)   -0.088 (TNS -0.683)
============= ===================== ===================

Without the delay the APB registers' mean arrival was 0.961 ns at the slow corner against the core's 1.850 ns,
and 0.421 against 0.799 ns at the fast corner, so every path from an APB register into a core register failed
hold in the test modes. With the delay the test modes fail no more than ``func`` does, on the same endpoints.

Root delay
----------

============================== ======================= =======================
figure                         base                    compact derivative
============================== ======================= =======================
buffers ahead of the APB root  10 x ``sg13g2_buf_2``   12 x ``sg13g2_buf_2``
APB register mean, slow        0.953 to 1.918 ns       0.929 to 2.083 ns
core register mean, slow       1.888 ns                2.072 ns
APB register mean, routed      1.957 / 0.846 ns        2.100 / 0.918 ns
core register mean, routed     1.857 / 0.806 ns        2.072 / 0.968 ns
============================== ======================= =======================

Routed means are at the slow and the fast corner (``reports/final_clocks.rpt``).

After routing
-------------

============================================= ======================= =======================
base, routed (``reports/final_*``)            without root delay      with root delay
============================================= ======================= =======================
cells after the tree and repair               38,222 (812,744 um2)    37,161 (795,119 um2)
cells after routing                           38,669 (816,346 um2)    37,259 (795,957 um2)
setup, func_slow                              +0.218 ns               +0.267 ns
hold, worst scene                             +0.062 ns               +0.051 ns
capture hold, APB to core endpoints (2,192)   +0.092 ns fast          +0.094 ns fast
capture hold, core to APB endpoints (284)     +0.155 ns fast          +0.082 ns fast
============================================= ======================= =======================

The endpoint figures are the worst hold slack over the crossing endpoints that the functional constraints
name, taken from ``reports/final_endpoints.tsv`` in the capture scenes; they include each endpoint's scan input.
The repair meets hold either way, but without the delay it pads the crossings with 1,061 more cells and
17,625 um2 more area after the tree, 1,410 cells after routing. The delay costs 10 cells, keeps the APB port
budgets, which count from the APB registers' mean arrival, and leaves the base's setup where it was.

The compact derivative routed with +0.954 ns setup and +0.070 ns hold, 35,193 cells and 765,991 um2 after the
tree. These are the flow's figures on its own extraction; sign-off's are in the release run.
