r34-survivors: a port test for the filter's hazard compare
==========================================================

The base revision passed the release's mutant bar by one mutant, 26 of 30 (``r31-signoff``), with survivors 7,
24, 30, 32 and 96 argued in the verification notes. We first tried to assert the specification's internal
rules that these break in a bench file bound into ``rmt_top``: ``pk_ready`` against the queue's entries and
held places, the 96-cycle bound of a scalar update, the end of a program with the multiplier drained, and the
valid bits of the projection table and the correlator in a core reset. The file passed all twelve runs on the
unchanged RTL in Verilator, but sign-off does not count it:

::

    signoff run signoff/rmt.toml --only lock,design,bench,mutants -j 4 --out build/signoff/exp1
    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/rmt_rules.sv:85 bind rmt_top
    ERROR mutants      0 of 1 items passed, 15 s
            error run: the bench does not build: %Error: tb/rmt_rules.sv:91:21: Can't find definition of
            scope/variable: 'u_peak'

A bind into ``peak`` with its own signals failed the design check in the same way. The mutant check builds the
bench against a flattened netlist of ``rmt_top`` with no internal names, and it reads the RTL without
assertions. The file was not kept.

Survivor 32 stalls the filter on false hazards, so its programs run longer. A start of frame that arrives during a
frame program makes the next transfer request wait for the program's end, and the update bit is sampled when that
request arrives, so the program's length reaches the ports there. The new case file ``short_late_transfer`` plays
``short`` unchanged and then a one-row frame whose next start of frame comes 276 cycles after its own, in its
frame program. ``CTRL`` is written with the update bit 60 ``pclk`` cycles after that start of frame. It takes the
place of ``short`` in design.json, as ``debug_step_runner_up`` took that of ``debug_step``. A trace of the
unchanged RTL and of the mutant's diff in ``tests/mutants/``, both in Verilator:

::

    unchanged RTL                              mutant 32
    1210908 ns  cfg_done (one-row frame)       1210908 ns  cfg_done
    1213122 ns  start of frame                 1213122 ns  start of frame
    1213577 ns  program_done (317 cycles)      1214373 ns  CTRL write completes
    1213653 ns  request arrives                1215235 ns  program_done (514 cycles)
    1214373 ns  CTRL write completes           1215313 ns  request arrives
    BENCH PASS                                 1371565.8 ns: ERROR record 8 differs from the model

With the write planned 10 ``pclk`` cycles after the start of frame, in a throwaway copy of the generator, the
unchanged RTL failed with "record 8 differs from the model" as well, so the case tells the two orders apart.
Survivors 7, 24, 30 and 96 pass it, as the unchanged RTL does. ``make mutant-probe`` (the project's simulator,
four states, 18 copies x 13 runs in 187 s) gave the same verdicts: the unchanged RTL passes all 13 runs,
mutant 32 and its seven other readings (``32-a1`` to ``32-b4``, with frame programs of 391 to 504 cycles) fail
``short_late_transfer`` alone, and sanity mutant 13 fails all 13.

::

    mutant 32
      short_late_transfer   fail  differs at clk edge 162925: rec_tdata 524d000b000e0004 -> 524d000b000e0000
                                  1371565.8 ns: ERROR record 8 differs from the model

The rules that the bound file was to assert are counted by the probe's internal monitor instead, for the
unchanged RTL and the five survivors, over the twelve runs and ``runner_up`` (7 copies in 90 s, one thread):

::

    copy        pk_ready wrong  update over 96  end not drained  valid in reset
    rtl                      0               0                0               0
    7                        0               0                0             882
    24                       0               0                0               0
    30               1,127,460               0                0               0
    32                       0           1,169                0               0
    96                       0               0                0              13

Survivor 7 counts 24 edges of the first reset in every run, where its bit is unknown, and 570 more in the core
resets of ``core_reset``, where it is set. Survivor 96 counts only the first edge of each run.

Sign-off's mutant check on the base revision, ``signoff run signoff/rmt.toml --only lock,design,bench,mutants
-j 4``, before (commit ``ee148d1``) and after (commit ``03248ac``):

::

    PASS  mutants      2 of 2 items passed, 332 s
            note: survivor 7 (all): rtl/proj.sv:103: u_kf.u_proj.g_entry[3].entry_valid is never reset
            note: survivor 24 (all): rtl/kf_seq.sv:650: u_kf.tag_valid[4] stuck at 0 in '!tag_valid[1]', ...
            note: survivor 30 (all): rtl/peak.sv:442: u_peak.open_markings[2] inverted ...
            note: survivor 96 (control): rtl/corr.sv:638: u_corr.window_valid is never reset
    32,all,caught,test=short_late_transfer,"rtl/kf_seq.sv:636: 'dest[i] == address' stuck at 1, ..."

======== =============================================== =============== =========================================
mutant   change                                          before          after
======== =============================================== =============== =========================================
7        ``proj.sv`` entry 3 valid bit never reset       survived        survived, equivalent at the ports
24       ``kf_seq.sv`` ``!tag_valid[1]`` in ``drained``  survived        survived, equivalent at the ports
30       ``peak.sv`` ``open_markings[2]`` inverted       survived        survived, breaks the ``pk_ready`` rule
32       ``kf_seq.sv`` hazard compare stuck at 1         survived        caught by ``short_late_transfer``
96       ``corr.sv`` ``window_valid`` never reset        survived        survived, equivalent at the ports
all      30 drawn over all modules                       26 (86.7%)      27 (90.0%)
control  20 drawn in control logic                       19 (95.0%)      19 (95.0%)
======== =============================================== =============== =========================================

The draw is the same, with 2 proved equivalent and 2 set aside over all modules and 1 set aside in control logic.
The ECO revision's check (``signoff run signoff/rmt_eco.toml --only lock,design,bench,mutants -j 4`` after ``make
eco-src``, which still applies every patch) is unchanged at 27 of 30 (90.0%) and 19 of 20 (95.0%), with survivors
7, 24, 31 (the open-marking count) and 96. Its twelve runs passed, in 41 s of simulation while other simulations
ran beside it, and sign-off noted that over 40 s its gate-level and mutant checks run slowly. The twelve runs took
22.4 s of simulation against 20.6 s before (the sum of the runs' own times in the bench check),
``short_late_transfer`` 2.2 s where ``short`` took 1.2 s.

The layout was built again at commit ``03248ac`` (the RTL of ``ee148d1``) (``make synth gds eco-gds``, 3.5 minutes
on four cores), and ``signoff run signoff/rmt.toml --release -j 4`` passed in 20 minutes:

::

    PASS  bench        16 of 16 items passed, 660 s
    PASS  gatesim      24 of 24 items passed, 909 s
    PASS  mutants      2 of 2 items passed, 1202 s
    SIGNOFF PASS rmt-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release counts the design's own runs alone and gives the same 27 of 30 (90.0%) and 19 of 20 (95.0%). Coverage
is 98.76% of lines (1,517 of 1,536) and 97.59% of branches (687 of 704). Setup slack is +0.971 ns, hold +0.089 ns
and cell area 780,150 um2, as in ``r32-signoff``, and power 13.77 mW over the busiest window. Every run passed at
gate level on both netlists, ``short_late_transfer`` included.

``signoff run signoff/rmt_eco.toml --release -j 4`` on the same layouts passed as well (``SIGNOFF PASS rmt-eco:
31 passed``), with 27 of 30 (90.0%) and 19 of 20 (95.0%), coverage of 98.96% of lines and 97.74% of branches,
and its twelve runs in 33.5 s of simulation. The ECO revision's runs are unchanged, and its generator writes
``short_late_transfer`` with the others without playing it.

Not checked: the plan rests on one count from a trace of the RTL, the frame program's 317 cycles, and not on
the specification's 600. Survivors 7, 24, 30 and 96 remain argued, not proved. The unit benches hold the
``pk_ready`` rule against 30, but sign-off does not count them.
