r17-power-groups: power of the base revision by group
======================================================

This record splits the base revision's power into registers behind a clock gate and ungated, the clock tree by
level, logic, buffers, tie cells and SRAMs, at the busiest window and over the whole workload. The "before"
figures are those of the release 1.0 layout (``r12-signoff``, routed DEF ``e841eb09``), which the build at
``7917741`` reproduces unchanged. They come from sign-off's power tables of two partial runs on that layout, on
the typical corner:

::

    signoff run signoff/rmt.toml --only power,ir --out /var/cache/rmt-build/power/so-busy -j 2
    signoff run signoff/rmt.toml --only power,ir -D window=run --out /var/cache/rmt-build/power/so-run -j 2
    make power-groups BUILD=/var/cache/rmt-build/power LAYOUT_DIR=/var/cache/rmt-build/main/layout \
      POWER_BUSY_DIR=/var/cache/rmt-build/power/so-busy POWER_RUN_DIR=/var/cache/rmt-build/power/so-run

    figures: power_mw=24.29      (busy, 809,349 to 836,284 ns)
    figures: power_mw=18.517     (whole run, 2,672 to 1,362,474 ns)

``make power-groups`` runs ``scripts/power_groups.py`` on the routed netlist and the ``power/instances.tsv`` of
the base's sign-off and of its whole-run partial run. A register counts as behind a gate when its clock pin's
net leads back through clock buffers to an ``sg13g2_slgcp_1``. A clock buffer's level is its count of buffer
stages from the clock port, with gates not counted. Inverters outside the clock tree count as logic, and
buffers and delay cells are those outside it. The script stops with an error on a line it cannot read, on a
netlist instance missing from a power table or the reverse, and on a register or gate that no clock port
reaches. It was seen to fail on a table with a cut line, on a table with an instance that the netlist lacks,
on a netlist with a register clocked from a data net and on one with an ``assign``.

================================== ======= ========== ========== ========= =========
group (before)                     cells   busy mW    run mW     busy uW   run uW
                                                                 per cell  per cell
================================== ======= ========== ========== ========= =========
registers ungated, core clock      2,087   10.42      10.12      4.99      4.85
registers behind a gate, core      5,161   3.92       0.79       0.76      0.15
registers ungated, APB clock       91      0.20       0.19       2.16      2.10
registers behind a gate, APB       543     0.00       0.00       0.00      0.00
clock buffers, core, ungated       424     5.48       5.48       12.9      12.9
clock buffers, core, behind gates  936     0.85       0.16       0.90      0.17
clock gates, core                  124     0.23       0.22       1.87      1.80
clock buffers and gates, APB       176     0.22       0.22       1.25      1.25
logic                              24,081  1.69       0.57       0.07      0.02
buffers and delay cells            4,019   0.58       0.22       0.15      0.06
tie cells                          6,620   0.00       0.00       0.00      0.00
SRAMs                              12      0.69       0.54       57.8      44.7
total                              44,274  24.29      18.52
================================== ======= ========== ========== ========= =========

The total counts every instance of the netlist, so it holds 12 more than sign-off's 44,262 placed cells
(the SRAMs). Fill cells take no power and are left out. The core clock's tree by level, from the report:

::

    group                                                 cells     busy mW  uW/cell      run mW  uW/cell
    clock buffers, core clock, level 1, ungated               1       0.026    26.25       0.026    26.25
    clock buffers, core clock, level 2, ungated               1       0.025    25.10       0.025    25.10
    clock buffers, core clock, level 3, ungated               1       0.047    47.28       0.047    47.28
    clock buffers, core clock, level 4, ungated               4       0.167    41.74       0.167    41.74
    clock buffers, core clock, level 5, ungated               8       0.256    32.00       0.256    32.00
    clock buffers, core clock, level 6, ungated              22       0.381    17.32       0.381    17.32
    clock buffers, core clock, level 7, ungated              25       0.366    14.63       0.366    14.63
    clock buffers, core clock, level 8, ungated              15       0.416    27.71       0.416    27.71
    clock buffers, core clock, level 9, ungated              52       0.816    15.70       0.816    15.70
    clock buffers, core clock, level 10, ungated            271       2.754    10.16       2.754    10.16
    clock buffers, core clock, level 11, ungated             24       0.224     9.35       0.224     9.35
    clock buffers, core clock, level 6, behind a gate         3       0.006     2.12       0.001     0.40
    clock buffers, core clock, level 7, behind a gate        23       0.050     2.17       0.010     0.41
    clock buffers, core clock, level 8, behind a gate       153       0.158     1.04       0.030     0.20
    clock buffers, core clock, level 9, behind a gate       685       0.610     0.89       0.116     0.17
    clock buffers, core clock, level 10, behind a gate       64       0.018     0.28       0.003     0.05
    clock buffers, core clock, level 11, behind a gate        8       0.005     0.58       0.001     0.09
    clock gates, core clock                                 124       0.232     1.87       0.223     1.80

    clock gating, core clock (clk): 5161 of 7248 registers behind 124 gates (71.2%)
    clock gating, APB clock (pclk): 543 of 634 registers behind 27 gates (85.6%)

The free-running part of the core clock costs most of the power. Its 2,087 ungated registers and the 424
buffers above the gates take 15.9 mW of the busy window's 24.3 mW and 15.6 mW of the whole run's 18.5 mW. The
clock toggles the same in every window, so this part hardly changes with the workload. Of the registers'
10.4 mW, 10.2 mW is internal power, and the buffers' 5.5 mW is half internal power and half switching of the
clock nets. A register behind a gate takes
0.76 uW in the busy window and 0.15 uW over the whole run, against 4.99 and 4.85 uW for an ungated one. The
buffers behind the gates fall from 0.85 to 0.16 mW in the same way, while those above them do not. A whole-run
power of 15.0 mW therefore needs most of the ungated core registers behind gates.

Ungated registers by top-level instance, from the same report:

============= ========= ========== ========== ========= ========== ==========
block         ungated   busy mW    run mW     gated     busy mW    run mW
============= ========= ========== ========== ========= ========== ==========
``u_peak``    655       3.15       3.14       0         0          0
``u_kf``      559       2.69       2.68       1,560     0.50       0.11
``u_lb``      344       1.85       1.72       384       0.11       0.02
``u_apb``     191       0.71       0.67       1,074     0.00       0.00
``u_rec``     163       0.84       0.77       396       0.00       0.00
``u_corr``    144       0.75       0.70       2,290     3.31       0.65
``u_ingest``  118       0.62       0.62       0         0          0
reset syncs   4         0.01       0.01       0         0          0
============= ========= ========== ========== ========= ========== ==========

``u_apb`` holds registers of both clocks, since its clock-crossing part runs on the core clock. Not judged
here: glitch power, which sign-off's activity leaves out, and which of the ungated registers take an enable
through a feedback multiplexer, which the script does not look for. The APB clock's gated registers and the
buffers behind its gates show almost no power, so these gates stay closed nearly all of the workload.
