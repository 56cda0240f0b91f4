r18-integration: the clock-gated RTL with shared ties, reset trees and the new placement stage
==============================================================================================

The base revision was built from synthesis to GDS at ``96b2999``, the first commit that holds the clock-gated
RTL, the reset trees (``r13-reset-tree``), the shared tie cells (``r14-tie-cells``) and the placement stage
without the placer's kept buffers (``r15-placement-buffers``) together. A partial sign-off then ran on the routed
layout:

::

    signoff run signoff/rmt.toml --only bench,placement,slack,clocks,electrical,power,ir,goals --out build/signoff/int2 -j 8
    PASS  goals        8 of 8 items passed
    setup/func/slow_1p08V_125C     1.0983 ns, u_kf.u_mul.op_a[4]$_DFF_PP0_/Q to u_kf.u_mul.pp_mid[31]$_DFF_PP0_/D
    recovery/func/slow_1p08V_125C  4.8942 ns, u_core_rst.sync$_DFF_PN0_/Q to u_corr.run$_DFFE_PP0P_/RESET_B
    hold/func/fast_1p32V_m40C      0.078379 ns, u_kf.ir[9]$_DFF_PP0_/Q to u_kf.g_tag[1].word[1]$_DFF_PP0_/SCD

Synthesis gave 30,044 cells (31,897 before), because 1,146 hold multiplexers left with the new clock gates.
The layout stages took 67 s on 4 threads and the route 8.

================================== ======================= =======================
figure                             ``r12-signoff``         ``r18-integration``
================================== ======================= =======================
synthesized cells                  31,897                  30,044
clock gates                        151                     216
placed cells (sign-off)            44,262                  35,901
cell area (sign-off)               835,542 um2             783,781 um2
setup, slow corner                 +0.802 ns               +1.098 ns
core reset recovery, slow corner   +1.655 ns               +4.894 ns
hold, fast corner                  +0.080 ns               +0.078 ns
power, busiest 26.9 us             24.29 mW                13.86 mW
clock tree power, busiest window   6.78 mW                 4.49 mW
drop, busiest window               0.132%                  0.101%
clock skew, port skew              0.163, 0.083 ns         0.177, 0.098 ns
================================== ======================= =======================

The three goals of release 1.1 on the base hold here. The worst hold path is now a scan path inside the filter,
0.002 ns short of the release 1.0 figure, and the worst setup path is the filter's multiplier again, since the
reset no longer runs through a chain of buffers.

Two faults came up on the way. A first build with another commit's uncommitted placement settings overflowed
one gcell edge at the mouth of channel 0, (1,397, 778) to (1,426, 806) um, where global routing still reads
109% at the final settings. Nothing was changed for it; the area is the tightest one on the die and is watched
at each build. The synthesis script had briefly taken its thread count from ``THREADS``; the ECO's synthesis
then ran on another count and named its gates differently, so the count is fixed at 8 again (``f4be5c8``).

Not run here: DRC, LVS, equivalence, gate-level simulation and the crossing check, which the release run
``r20-signoff`` covers.
