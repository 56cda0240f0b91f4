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

After: release 1.1
------------------

The same report on the release 1.1 base, from the power tables of ``r20-signoff`` (``make power-groups`` in the
build of that run, commit ``e789d97``):

::

    group                                                cells     busy mW  uW/cell      run mW  uW/cell
    registers ungated, core clock                          230       1.200     5.22       1.180     5.13
    registers behind a gate, core clock                   7018       5.621     0.80       1.393     0.20
    registers ungated, APB clock                            29       0.063     2.17       0.061     2.09
    registers behind a gate, APB clock                     605       0.003     0.00       0.001     0.00
    clock gates, core clock                                187       0.384     2.05       0.355     1.90
    clock tree                                            1895       4.489     2.37       3.353     1.77
    logic                                                20461       1.343     0.07       0.305     0.01
    buffers and delay cells                               4803       0.678     0.14       0.307     0.06
    SRAMs                                                   12       0.467    38.91       0.315    26.22
    total                                                95649      13.864                6.915
    clock gating, core clock (clk): 7018 of 7248 registers behind 187 gates (96.8%)
    clock gating, APB clock (pclk): 605 of 634 registers behind 29 gates (95.4%)

=================================== ================= ================= ================= =================
group                               busy, 1.0 (mW)    busy, 1.1 (mW)    run, 1.0 (mW)     run, 1.1 (mW)
=================================== ================= ================= ================= =================
core registers, ungated             10.42             1.20              10.12             1.18
core registers, behind a gate       3.92              5.62              0.79              1.39
APB registers                       0.20              0.07              0.19              0.06
clock tree, gates included          6.78              4.49              6.08              3.35
logic                               1.69              1.34              0.57              0.31
buffers and delay cells             0.58              0.68              0.22              0.31
SRAMs                               0.69              0.47              0.54              0.32
total                               24.29             13.86             18.52             6.91
=================================== ================= ================= ================= =================

Clock-gating coverage of the core clock rose from 71.2% (5,161 of 7,248 registers behind 124 gates) to 96.8%
(7,018 of 7,248 behind 187 gates), and of the APB clock from 85.6% to 95.4%. The 230 core registers left on the
free clock are valid bits, control registers, synchronizers and the pixel register, and take 1.2 mW in both
windows. The free-running part of the tree, ten levels of 152 buffers above the gates, still takes 2.4 mW in
every window, and the 1,373 buffers behind the gates 1.5 mW in the busy window and 0.4 mW over the whole run. A
gated register takes 0.80 uW in the busy window, more than the 0.76 uW of release 1.0, because the gates now
include pipeline stages that run in most cycles of the busy window (peak select's first three stages 32% and
the multiplier 17%, specification, "Clock gating"). The targets of 21.0 mW busy and 15.0 mW over the whole
workload are met with 7.1 and 8.1 mW to spare.
