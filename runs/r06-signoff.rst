r06-signoff: first full sign-off of the routed base revision
============================================================

``signoff run signoff/rmt.toml`` ran every check on the routed base revision of commit ``f4e191b`` (12 cores,
33 min 43 s, most of it the DRC deck's extra rules on one core). Verdict: SIGNOFF FAIL, with 28 checks passed,
two failed, and four not applicable (no rebuilt view, no frozen start, one level, no planted fault).

::

    PASS  slack        42 of 42 items passed, 150 s
    PASS  clocks, electrical, sdc, constrained, exceptions, corners, parasitics
    PASS  gatesim      24 of 24 items passed, 298 s
    PASS  power        4 of 4 items passed, 302 s
    PASS  ir           2 of 2 items passed, 503 s
    PASS  lvs          10 of 10 items passed, 618 s
    PASS  drc          3 of 3 items passed, 2016 s
    FAIL  rtl          5 of 6 items passed, 593 s
            fail registers: 50 of 7873 registers' next states differ from the RTL: u_peak.stage2_beat_best[0], ...
            note: 1 registers of the RTL have no partner: u_peak.stage1_slot[27]
            note: 1 registers of the final netlist have no partner: u_peak.stage1_slot[1][13]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rmt-base: run once with --record, and commit it

========================== =========================================
figure                     value
========================== =========================================
setup slack, slow          +0.876 ns
hold slack, fast / slow    +0.112 ns / +0.340 ns
clock latency, skew        1.948 ns, 0.148 ns (core, slow)
port skew                  0.079 ns
static IR drop             0.068% (0.81 mV), 18.5 mW at the workload
DRC, LVS                   0 violations, clean
coverage                   98.2% of lines, 97.0% of branches
mutants                    86.7% over all modules, 80% in control
synthesized cells          31,870
========================== =========================================

**rtl.** The RTL reader names the last word of peak select's unpacked ``stage1_slot`` array by a flat index,
synthesis by word and bit, so that register has no partner and the 50 registers it feeds could not be
proved. Listing it under ``[[retimed]]`` did not help: the random runs never move peak select's stage 2,
because random inputs never complete a band (``nothing behind [[retimed]] changed in the random cycles``). The
fix was in the RTL: the slot scores are now one flat vector, so both readers give the same names (commit
``066ad12``). The project's own equivalence run had proved the routed netlist equal to the RTL all along.

**record.** The figures had never been recorded. ``make signoff`` now runs with ``--record``, and the row is
committed from the next full run.

The drop is small because the workload's activity, on the short test raster, gives only 18.5 mW; the feed
points are the plan's, 248 on VDD and 217 on VSS.
