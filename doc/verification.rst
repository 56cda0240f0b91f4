Bleak-RMT verification
======================

The top-level testbench ``rmt_tb`` (``tb/rmt_tb.sv``) drives ``rmt_top`` at its ports alone and compares every
record with the reference model, bit for bit. It was written from the interface and the specification, without
the RTL. Each run plays one case file from ``tests/cases/``, which the model writes. The bench holds no
knowledge of the road, the filter or the correlator, so a change of the model or of a case needs no change of
the bench.

Testbench
---------

The bench instantiates ``rmt_top`` as ``dut`` with its default parameters. ``clk`` runs at the period given by
``+period_ns`` (8.417 ns when absent) and ``pclk`` at 20 ns, with a phase offset so that the two never share
an edge. Sign-off passes 6.734 ns for the speed grade and 8.417 ns for ``rmt-base118``. Inputs are driven just
after clock edges and outputs are sampled on them.

=================== ================================================================================
part                what it does
=================== ================================================================================
command sequencer   reads the case file and runs its commands in order: APB accesses, frames, waits
                    on a pixel count or a number of cycles, resets, sink settings, a poll, a core
                    reset with reads timed around its end, and marks on pixel beats for figures
pixel source        AXI4-Stream master; streams queued frames back to back, row by row, with the
                    blanking that the case gives after each row; ``pix_tuser`` and ``pix_tlast`` come
                    from the case, so stream faults are ordinary rows
APB master          APB4 with byte strobes; checks ``apb_pslverr``, the read data under a mask, and
                    one wait state for register accesses; measures the wait of debug window reads
record sink         AXI4-Stream slave; always ready, randomly ready, or held for a set number of
                    cycles; checks ``rec_tlast`` and that a held beat does not change
record check        compares each record with the expected one under its mask, and times the first
                    ``rec_tvalid`` against the accepting edge of the beat that started the timer
reset drivers       assert ``rst_n`` or ``presetn`` in the middle of a clock cycle and release them on
                    an edge, together with the first access of the waiting master
watchdog            ends the run with ``BENCH FAIL`` after the time that the case allows
=================== ================================================================================

A reset of the core domain ends the frame in flight at the pixel source, and the next queued frame waits
with its first beat valid, so it is accepted in the first cycle in which ``pix_tready`` is high again. An APB
access that a reset cuts short is counted and not judged, and is allowed only where the case says so.

The end of a core reset as the APB side sees it follows from the specification's counts: ``rst_sync`` takes
two core edges, ``core_live`` eight more, and its ``sync_2ff`` two ``pclk`` edges. A register read of
``STATUS`` or ``LAST`` therefore ends with ``apb_pslverr`` when its first access-phase edge is at or before
the second ``pclk`` edge after the tenth core edge that follows the rise of ``rst_n``, and without it from the
third edge on. The sweep command asserts ``rst_n`` for 40 core cycles and reads ``STATUS`` back to back on
every fourth ``pclk`` edge around that boundary, eight reads in all, and judges each read by this rule. The
case picks which edge of four, so four sweeps read on every edge. The sweep starts the reset at a core edge
that places the last ``pclk`` edge before the boundary's core edge 4 to 12.4 ns ahead of it, so that no edge
is close enough to go either way.

A case may give more than one expected outcome where the specification allows two, for example an APB reset
that meets a configuration transfer. A record then passes if it matches any outcome that every earlier
record matched.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and prints its figures:

===================== ===========================================================================
figure                meaning
===================== ===========================================================================
``record_latency``    cycles from the edge that accepts the timer's pixel to the first edge with
                      ``rec_tvalid`` high; every record must give 640
``pixel_stalls``      cycles with ``pix_tvalid`` high and ``pix_tready`` low while the core domain is
                      out of reset; must be 0. The first 8 cycles after ``rst_n`` rises are not
                      counted, because ``pix_tready`` follows the reset synchronizer
``band_cycles``       cycles from the last pixel of band 5 to the first ``LAST`` read that shows the
                      frame's record, in a frame that accepts no marking (workload only)
``debug_wait_max``    longest debug window read, in ``pclk`` wait states; every read must wait 16
                      or fewer, and a longer one is reported with its wait
``run_from_ns``       time at which the first pixel of the workload is accepted, and ``run_to_ns``
                      the time at which the last record beat is accepted (workload only)
``busy_from_ns``      the busiest stretch of the workload, from the last pixel of band 0 to the
                      last pixel of band 5 in the fifth frame, with ``busy_to_ns`` (workload only)
``cycles``            core cycles from reset release to the end of the run
===================== ===========================================================================

The power check of sign-off takes its window from ``busy_from_ns`` and ``busy_to_ns``. In the workload the
bands are two rows apart, the closest legal spacing, so each band is correlated while the first row of the
next band is written and the filter takes the band's accepted markings. In the busy window of 3,200 cycles
(26.9 us) the correlator works for 1,145 cycles, capture rows are written for 2,560 cycles and the filter runs
for 912 cycles. All three overlap for 624 cycles, in five stretches of up to 156 cycles, one after each of
bands 0 to 4. The four debug reads that follow band 0 fall in the window as well. These counts were taken
once from the RTL's own signals in a probe that is not kept.

Band cycles cannot be seen at the ports directly. The record itself always leaves at 640, so the bench
measures when the record was captured instead. In the last workload frame ``SCORE_MIN`` rejects every
marking, so the capture follows the correlation of band 5 with no update after it. ``LAST`` changes at the
capture, and the bench reads it back to back. The figure is therefore an upper bound on the band's cost: it
includes the band completion pipeline, the read latency, peak select, the status crossing (two to three
``pclk`` cycles) and the poll interval (three ``pclk`` cycles). The bench requires it to lie between
``4 ceil(512/P)`` and 80 cycles more, with ``P`` at its default of 10.

Model
-----

``model/rmt/top.py`` is the model of the block at its ports. It takes APB writes and reads, resets and the
accepted pixel beats, and produces the records. It keeps the APB registers with the update bit rules, the
core's shadows, the frame number, the row and column counters with their fault rules, and the contents of the
twelve line buffers. Each band is correlated with ``model/rmt/corr.py`` as soon as it completes, and each
accepted marking is passed to ``model/rmt/filter.py`` at once, in band and marking order. The model has no
notion of cycles, so a case must leave the block time to finish each band's work before the next start of
frame, as the legal configuration does.

The model marks as open what the specification leaves open, and the bench ignores those bits:

* the ``overrun`` flag in every record;
* the state and covariance (beats 1 to 4) of a frame outside the legal configuration, and every result
  (beats 5 to 7 and the accepted count) of later frames until tracking restarts, because their projection
  depends on that state;
* results that depend on line buffer words never written since power-up.

A frame number is the count of starts of frame since the core reset, so the first frame is number 1.

Cases
-----

``model/gen_cases.py`` writes every case file. A road is a true clothoid state that moves with the speed and
yaw rate from frame to frame (``model/rmt/road.py``). Each frame is drawn by a flat-road pinhole camera over
textured asphalt with noise, and the markings are drawn 2 to 3.6 pixels wide, which the edge templates see.
The usual raster is 256 by 64 pixels with 64 cycles of horizontal blanking (320 cycles a line), the horizon
at row 14 and the bands between rows 40 and 56. A row that no band captures is replaced by one filler row in
the file, because its pixels never reach a result.

A case file is a list of 32-bit words for ``$readmemh``: a header, the commands, a table of pixel rows and the
expected records with their masks, the index of the beat that starts each record's timer, and one list of
records for each allowed outcome. The first line of every file names its generator. To regenerate all cases:

::

    python3 model/gen_cases.py

Runs
----

============== ================================================================================ ======
run            what it covers                                                                   review
============== ================================================================================ ======
workload       eight frames back to back with the bands two rows apart, per-frame speed and     R1
               yaw rate, random record backpressure, debug reads of both channels under load,
               ``LAST`` and ``STATUS``, band cycles in the last frame, the power window
core_reset     core reset in mid-frame during APB traffic; ``STATUS``, ``LAST`` and             S5
               ``DBG_DATA`` end with an error meanwhile and read zero after it; the next
               start of frame is taken in the first cycle after; the configuration reloads
               and tracking restarts; four more core resets in mid-frame, with ``STATUS``
               read on every ``pclk`` edge around the end of the reset as the APB side sees it
apb_reset      APB reset in mid-frame with an access cut short, an access in the first cycle    S6
               after it, the pending update lost; two more APB resets 4 and 5 ``pclk``
               cycles after a start of frame, as the transfer is answered, where both
               outcomes are allowed
limits         ``R_0 = 2`` at the horizon minimum, bands two rows apart, band 5 on the last     S2
               active rows with 700 cycles to the next frame (an ordinary frame at 640),
               320-cycle lines without blanking, widths 16 and 2,048, the right markings'
               windows at width 2,048 ending beyond its last column
outside        ``R_0 = 1``, bands one row apart, 316-cycle lines: records are sent at 640 with
               the state open; a frame with tracking off; a clean restart
short          a start of frame before band 4 completes; band 5 on the last row and the row     R5, S4
               after it; short frame flag and ``STATUS`` clear; played first in the run
               ``short_late_transfer``, which goes on with a start of frame inside the frame
               program and an update request written after that frame's transfer request
markings       four accepted markings in band 5 on a 320-pixel raster; bands 0 to 4 on one      R3, R4
               pair of rows, so that the queue fills and holds the correlator; outer
               markings predicted across both image edges with a score bar that a false edge
               passes; a restart in which the only marking in the image lies near the start
               of its window, in the first words that the frame fetches
debug          debug reads of the channel that the correlator is reading, after every band      R11
debug_step     debug reads of a macro whose row is written while the correlator fetches the     R12
               first words of the band before it on the same channel; played first in the
               run ``debug_step_runner_up``, which goes on with the frames of ``runner_up``
faults         an extra and a missing ``pix_tlast`` (rows counted one off), a start of frame    R14
               inside a row; flags, ``STATUS`` and its clear; played first in the run
               ``faults_early_start``, which goes on with the frames of ``early_start``
backpressure   a record held until the next is due: dropped, counted in the next record and in
               ``LAST`` and ``STATUS``; one record held while 256 more fall due on a 16 x 4
               raster, so that the count stops at 255
update         register map, strobes and errors; writes to read-only registers; a debug read    R8, S1,
               of macro 15; new values without the update bit; an update request withdrawn      S3
               by a later write and by a ``CTRL`` write without byte 0; tracking off still
               captures; with tracking off, 20 debug reads of each macro while its row is
               written; restart; half the band rows written across a start of frame, where
               the old set stays, checked in the line buffers through the debug window
runner_up      ``MARGIN_MIN`` set from each frame's own scores, one above the margin of a
               marking whose runner-up is the third or fourth largest block maximum
               (frames 2, 4 and 6, rejected) and equal to it (frames 3, 5 and 7, accepted);
               a smaller block maximum away from the best closes after the runner-up's block;
               played after ``debug_step`` in the run ``debug_step_runner_up`` (frames 6 to 11)
============== ================================================================================ ======

Sign-off's bench takes twelve runs at most, and the twelve locked cases filled them. Until commit ``def3dbe``
``runner_up`` was played as an extra bench, which counts for coverage and mutants but not at a release. Since
then its frames follow ``debug_step``, the shortest case, in one run of the design's own twelve:
``debug_step_runner_up`` (a new case file) takes the place of ``debug_step`` in design.json. The generator
writes it from ``debug_step`` as it stands, then starts the camera, the road and the picture generator again
as in ``runner_up`` and writes ``runner_up``'s configuration and frames. The filter tracks on from
``debug_step``'s last frame with no restart; the bars are found from the model's own scores in this run, and
they and the chosen markings equal those of ``runner_up``. ``make cases-check`` (part of ``make check``)
proves that every committed case file is what the generator writes now, the locked ones included, and that
the joined run begins with ``debug_step`` exactly: its 100 commands in order, each frame with the same
pixels, and its 4 expected records as the first records; it does so for the ECO revision's cases too. Two bad
inputs fail it: a copy with one command of ``debug_step`` changed in the joined run, and the same copy
against the generator's files. ``debug_step.hex`` and ``runner_up.hex`` stay as they are, ``runner_up.hex``
for the mutant probe. The generator finds the markings of each frame on a copy of the model before it writes
``MARGIN_MIN``, and the bars and markings it chose are listed at the head of the case file. The test aims at
the four block leaders of peak select: a leader that is lost, or replaced by a later and smaller block
maximum, shrinks the runner-up and accepts a marking that must be rejected.

``faults_early_start`` takes the place of ``faults`` in the same way, so that sign-off's mutants and coverage see
the starts of frame that come before the last frame's ``frame_track`` (section Early start-of-frame cases). The
generator writes ``faults`` as it stands, then ``early_start``'s raster, configuration and frames, with the filter
restarting on the new set. ``make cases-check`` proves that the run begins with ``faults`` exactly (46 commands
and 6 records), then 199 commands and 49 records of its own. With it, sign-off catches mutant 2 of the draw
(``track_late`` held low), which the other eleven runs leave alive.

``short_late_transfer`` (a new case file) takes the place of ``short`` in the same way. The generator writes
``short`` as it stands and then seven frames of its own. The third of them has one row, and the next start of
frame follows its last pixel by 20 cycles, 276 cycles after its own start of frame, while its frame program still
runs. The core requests the next transfer only when that program ends. ``CTRL`` is written with the update bit 60
``pclk`` cycles after that start of frame, so the frame is expected to take no update and the frame after it to
load. In the RTL the program ran 317 cycles from ``cfg_done``, and the request arrived 26.5 ``pclk`` cycles after
the start of frame, 36 before the write completed. The plan therefore rests on that traced count, as the ECO
revision's plans against delayed requests do, and not on the specification's bound of 600 cycles. A frame with
tracking off and a restart end the run, so that its last record is exact again. ``make cases-check`` proves that
the run begins with ``short`` exactly (183 commands and 5 records). With the write planned 10 ``pclk`` cycles
after the start of frame instead, in a throwaway copy of the generator, the unchanged RTL failed with "record 8
differs from the model", because the frame then took the update.

Results
-------

All twelve runs pass on the RTL, in Verilator 5.046 (``--binary --timing``, the kit's SRAM model with
``FUNCTIONAL``) and in the project's simulator. ``debug_step`` first failed: with one free cycle after 15
correlator reads, each of its 12 debug reads waited 19 or 20 ``pclk`` cycles against the interface's 16,
because the free cycles fell on the same phase of the 4-cycle capture-write pattern every time. The correlator
now leaves two free cycles after 14 reads (``rtl/corr.sv``), of which a write takes one at most, and the run
passes with ``debug_wait_max`` 13. The table below was taken before that change, except for ``debug_step``.
Times are the wall time of each run after one build.

============== ======== ========= ========= ======= ============================================
run            result   Verilator simulator records figures
============== ======== ========= ========= ======= ============================================
workload       pass     1.8 s     0.5 s     8       ``record_latency`` 640, ``pixel_stalls`` 0,
                                                    ``band_cycles`` 248, ``debug_wait_max`` 14,
                                                    ``cycles`` 167,223, ``busy_from_ns``
                                                    809,349, ``busy_to_ns`` 836,284,
                                                    ``run_from_ns`` 2,672, ``run_to_ns`` about
                                                    1,362,500 (it moves with the sink's seed)
core_reset     pass     1.2 s     0.4 s     5       ``record_latency`` 640; four reset sweeps
apb_reset      pass     1.6 s     0.4 s     6       fourth frame refused, fifth taken; one
                                                    access cut by a reset
limits         pass     1.9 s     0.3 s     6       ``record_latency`` 640
outside        pass     1.5 s     0.4 s     7       ``record_latency`` 640
short          pass     1.0 s     0.3 s     5       ``record_latency`` 640
markings       pass     2.0 s     0.5 s     8       ``record_latency`` 640
debug          pass     1.1 s     0.2 s     3       108 debug reads, ``debug_wait_max`` 8
debug_step     pass     0.3 s     0.2 s     4       12 debug reads, ``debug_wait_max`` 13
                                                    (20 before the two free cycles)
faults         pass     1.3 s     0.3 s     6       ``record_latency`` 640
backpressure   pass     3.2 s     1.0 s     8       one record dropped and counted, then 256
                                                    dropped and 255 counted
update         pass     3.2 s     0.4 s     10      268 debug reads, ``debug_wait_max`` 8
============== ======== ========= ========= ======= ============================================

``runner_up`` passes on the clock-gated RTL with 8 records, each with a ``record_latency`` of 640, in 1.8 s
in Verilator and 0.6 s in the project's simulator. ``debug_step_runner_up`` passes with 12 records, 4 of
``debug_step`` and 8 of the ``runner_up`` frames. By the simulator's own wall times it took 2.0 s of the twelve
runs' 19.3 s in a partial sign-off run on four threads (beside the ECO revision's on four more), and 2.0 s of
30.3 s in ``r31-signoff``, where the bench ran on twelve threads beside the other checks.
``short_late_transfer`` passes with 11 records, 5 of ``short`` and 6 of its own frames, in 2.2 s of the twelve
runs' 22.4 s in a partial sign-off run on four threads, where ``short`` had taken 1.2 s of 20.6 s
(``r34-survivors``). It passes in the project's simulator in four states too.

The twelve runs take about 20 s of simulation together, against the 40 s allowed. With all twelve runs,
coverage gives 98.7% of the RTL's lines and 97.5% of its branches (``signoff run --only coverage,mutants`` on
commit ``763956a``). Before the correlator change, with ``debug_step`` taken out of the run list, the
gate-level check passed every run on the synthesized and the routed netlist, from three random starts and from
all ones; the longest, ``backpressure`` on the routed netlist, took 14.9 s.

Every check of the bench was seen to fail once. A wrapper around ``rmt_top``, used only for this and not kept,
broke one behaviour at the ports at a time, and one case file was given a wrong expected bit:

======================================= ============================================== ==========
change                                  message                                        run
======================================= ============================================== ==========
one expected record bit flipped         record 0 differs from the model                debug
one record bit flipped at the port      record 0 differs from the model                debug
record delayed by a cycle               first rec_tvalid 641 cycles after ...          debug
``rec_tlast`` on beat 3                 rec_tlast 1 on beat 3                          debug
held record beat changed                record beat changed while held back            backpressure
``pix_tready`` low for one cycle        pix_tready low for 1 cycles of valid pixels    debug
``pix_tready`` low for good             watchdog expired                               debug
``pix_tready`` high in a core reset     pix_tready or rec_tvalid high during a core    core_reset
                                        reset
``apb_pready`` high in an APB reset     apb_pready high during an APB reset            apb_reset
debug reads held 18 more cycles         a debug read waited 31 pclk cycles             debug
two more wait states                    took 3 wait states, expected 1                 update
error response dropped                  pslverr 0, expected 1                          update,
                                                                                       core_reset
read data bit flipped                   read of 0x030 gave ...                         update
``LAST`` shown 60 reads late            band work took 580 cycles, outside 256 to 336  workload
======================================= ============================================== ==========

The record count and an access cut by a reset that the case did not allow for were seen to fail while the
cases were being written.

The checks added with the reset sweeps, the figure marks and the bound on each debug read were seen to fail as
follows. The bad case files were written for this and not kept, and the mutants are sign-off's.

======================================= ============================================== ==============
change                                  message                                        run
======================================= ============================================== ==============
core-live count compared with 5         read of 0x008 taken 112.2 ns after rst_n       core_reset
(mutant)                                rose: pslverr 0, expected 1
sweep planned to start before its       sweep read taken at 5793.1 ns, planned for     bad case
reset                                   4613.1 ns
sweep reads expecting ``STATUS`` 1      sweep read of 0x008 gave 00000000, expected    bad case
                                        00000001
sweep reads of ``DBG_DATA``             sweep read of 0x084 took 7 wait states,        bad case
                                        expected 1
mark on a beat never sent               mark 1 names beat 1000000, but only 16384      bad case
                                        beats were accepted
debug read in step with the writes      debug read waited 19 pclk cycles, the bound    debug_step
(the RTL before the fix)                is 16
drop count not saturating (mutant)      record 6 differs from the model; read of       backpressure
                                        0x00c gave 00000108, expected 00ff0108
debug read in a write cycle (mutant)    read of 0x084 gave 494f5446, expected ...      update
prefetch count 1 after an abort         record 7 differs from the model (beat 7)       markings
(mutant)
======================================= ============================================== ==============

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and needs every run to
pass with no mutant on. For release 1.0, on commit ``763956a``, it caught 27 of 30 over all modules and 19 of
20 in control logic. Before the runs of that round it caught 26 of 30 and 16 of 20, and the new tests caught
four former survivors:

* ``cfg_cdc.sv``, the core-live count compared with 5, not 7: ``core_reset``, by its reset sweeps.
* ``rec_out.sv``, the drop counter's saturation (control): ``backpressure``, by 256 dropped records.
* ``lb_ctrl.sv``, the debug read's write-enable guard (control): ``update``, by debug reads while rows are
  written.
* ``corr.sv``, a constant in the abort branch of the prefetch count (control): ``markings``, by the restart
  whose only marking lies at the start of its window. The count started at one after every start of frame,
  so the first valid marking of a frame started a cycle early with a stale head word and one stale queue word.
  The earlier cases never saw it, because the first valid marking of each of their frames had no valid
  position in those words.

Release 1.1 draw
~~~~~~~~~~~~~~~~

The clock gates of release 1.1 changed the RTL of most modules, and with it the draw. With the twelve locked
cases alone the check caught 25 of 30 over all modules (83.3%, against the bar of 85%) and 19 of 20 in control
logic. The new survivor in peak select is caught by ``runner_up``, first as an extra bench and, since commit
``def3dbe``, in the design's own run ``debug_step_runner_up``:

=============================== ============ =============
mutants                         all modules  control logic
=============================== ============ =============
counted                         30           20
caught by the locked cases      25           19
caught with ``runner_up``       26           19
score with ``runner_up``        86.7%        95.0%
proved equivalent, redrawn      2            0
set aside by rule, redrawn      2            1
=============================== ============ =============

These are the figures of ``signoff run signoff/rmt_fast.toml --only lock,design,bench,coverage,mutants -j 4`` on
commit ``3c84b8b``, which passed lock, design, bench, coverage and mutants. A release counts the design's
own runs alone, so with ``runner_up`` as an extra bench the check read 25 of 30 (83.3%) there and failed by
one mutant (``r20-signoff``, ``r23-signoff``, ``r28-signoff``). With ``runner_up`` in the run
``debug_step_runner_up`` the design's own runs catch 26 of 30 (86.7%) and 19 of 20 (95.0%), mutant 9 by that
run, and ``--release`` passes (``r31-signoff``). With ``short_late_transfer`` in place of ``short`` they
catch 27 of 30 (90.0%) and 19 of 20 (95.0%) on the same draw, survivor 32 by that run, and ``--release``
passes with these figures (``r34-survivors``).
Proved equivalent are the end bound's bit 4 in ``value < 0`` in ``corr.sv``, a survivor of release 1.0,
and ``captured`` inverted in ``rec_out.sv``. Set aside are a packing enable of ``pix_ingest.sv``, the
``core_live`` synchronizer's reset and a read enable of ``lb_ctrl.sv`` (control).

``runner_up`` catches ``peak.sv``, the compare of the inserted block maximum with leader 2 (the third largest)
stuck at 1. Leader 2 then takes every later block maximum below leader 1, and the runner-up it held is lost or
moved behind a smaller one. The runner-up therefore shrinks where it is the third or fourth block maximum and a
smaller block maximum away from the best closes after it. The twelve runs had such markings, but their
``MARGIN_MIN`` of 60 lay far below every margin of this kind (about 420 to 560 on the usual raster, where the
runner-up is asphalt), so no decision changed. In ``runner_up`` the mutant accepted two markings of frame 2
that the model rejects, and record 1 differed from the model.

Five survivors remained, and we hold that none of them changes a record within the legal configuration.
Each is argued below. The fourth, the hazard compare of ``kf_seq.sv``, is caught since by
``short_late_transfer``, outside the legal configuration. The other four stand without a proof:

* ``proj.sv``, the valid bit of table entry 3 not reset. The correlator reads the table only while
  ``proj_ready`` is high. A core reset clears ``proj_ready``, and it is set only after the band loop has
  written every entry of the frame, valid bits included.
* ``corr.sv``, the window valid flag not reset (control). The flag is loaded in every cycle from ``issue``,
  which is low while the core is in reset, so it is zero from the first clock edge of any core reset. The
  reset synchronizer holds the reset for at least two edges, and every reader of the flag is held in reset
  until then.
* ``peak.sv``, bit 2 of the open-marking count inverted. The count then reads four too high in every other
  cycle, which holds ``pk_ready`` low in those cycles, so a marking starts at most one cycle late. In an RTL
  copy of release 1.0 with this change band 5 took 224 cycles instead of 223 in every frame, and every record
  was the same. The count and ``pk_ready`` are unchanged by the clock gates. The count wraps to zero when a
  fourth marking opens in such a cycle, which lets one more marking start, but only invalid markings are
  ever open four at a time, and they never enter the queue. The full queue of ``markings`` does not change
  this. On the release 1.1 RTL (``r22-survivor-probe``) ``pk_ready`` was low in 83,610 cycles of the workload
  against none, so the mutant breaks the specification's rule that ``pk_ready`` is high while the entries and
  held places number fewer than four (section Peak select). At the ports it moved only the wait states of
  debug reads, in ``workload`` (24 of 226 changes of the APB outputs, by -1 to +2 ``pclk`` cycles) and
  ``debug`` (206 of 510, by -1 to +8, the longest wait from 8 to 12 cycles), with the same read data. Every
  wait stayed within the interface's bound of 16 ``pclk`` cycles (section Debug window), and the interface
  gives no exact count that a check could hold the reads to.
* ``kf_seq.sv``, the compare ``dest[i] == address`` stuck at 1 in the hazard check. The sequencer then waits
  on any operation in that multiplier stage. Results follow from the program lists alone, so only the time
  changes. In RTL copies of release 1.0 with the compare stuck for one stage and one operand, a scalar update
  took 104 to 110 cycles against 76 and the bound of 96, and the frame setup 433 to 515 cycles against 318
  and 600. At the ports this could show only as an overrun. The first update after band 5 starts about 78
  cycles after its last pixel and the capture deadline is 636 cycles, so five updates end in time at 96
  cycles each and at 110, and six may miss it at 96. No case inside the specification's budgets therefore
  tells the two apart. The filter's unit bench holds each update to 96 cycles, and fails on this change (see
  below). ``r22-survivor-probe`` made the draw's exact change on the release 1.1 RTL, the compare
  of ``addr_a`` with stage 4: every scalar update ran 106 cycles against 75 and the specification's 96
  (section Frame schedule), and the frame program 469 to 513 cycles against 311 to 316 and 600. No run
  overran, and no output moved in any run. The port does show the frame program's length when a start of
  frame meets it, because the next transfer request waits for the program's end. In
  ``short_late_transfer`` the mutant's program ran 514 cycles from ``cfg_done`` against 317, and the request
  arrived 83 ``pclk`` cycles later, 47 cycles after the planned ``CTRL`` write had completed. The frame took the
  update, and record 8 differed from the model. The frame is outside the legal configuration, since its
  start of frame follows the row before by 20 cycles.
* ``kf_seq.sv``, ``tag_valid[4]`` stuck at 0 in ``drained``, a survivor new with the clock gates, which split
  the stage valid bits from the gated tag words. The draw counts the bits of ``logic tag_valid [1:5]`` from
  the right, so its bit 4 is element [1], and the term it sticks is ``!tag_valid[1]``, as its description
  quotes. The mutant ends a program while an operation is in stage 1 of the multiplier. ``drained`` is read
  only while an end instruction waits, and nothing issues after the end instruction is fetched, so stage 1
  can be busy only in the first cycle of a wait, holding the operation issued just before. The mutant
  changes ``program_done`` only if stage 1 is then the only busy stage and the divider is idle, that is if
  the last operation issued right before the end instruction and five or more cycles after the one before it.
  Neither program ends that way. In the frame program the last operation (the slope of band 5, marking 3) is
  followed by three operations that the loop guard skips, one cycle each, and by the loop instruction, so
  stage 1 is empty whenever the end instruction waits. The scalar update ends with four state updates that
  read only the gains and the innovation, written ten or more instructions earlier, so they never wait and
  issue on consecutive cycles. The end instruction follows at once, and finds the last of them in stage 1
  and the other three in stages 2 to 4. Both orders are fixed by the program ROM: a core reset clears every
  stage, and every program runs to its end instruction. ``r22-survivor-probe`` counted, over the twelve runs
  and ``runner_up``, 5,671 cycles with an end instruction waiting in 1,411 programs. Stage 1 was busy in
  1,065 of them, one in each scalar update, and never alone. The stage 4 term, which these notes named
  before, was never the only busy stage either, and the port traces of both readings were identical to the
  unchanged RTL's in every run. Sign-off's proof found no difference within its bound and left the mutant
  undecided. A mutant-only run with ``patience = 4``, four times every time-out, on commit ``e789d97`` left
  it and the other four survivors undecided too, so the setting was not kept. With ``patience = 16`` on commit
  ``f1f8b7c`` (``r30-patience``) the whole check took 153 s and left the same five survivors, so their proofs end
  undecided before any time-out.

The five survivors were made by hand from the draw's descriptions, one diff each in ``tests/mutants/``, and
run through the twelve runs and ``runner_up`` with a monitor on the ports of ``rmt_top`` that writes every
change of its outputs (``make mutant-probe``, about three minutes, outside ``make check`` and
``make signoff``). Mutant 13, which sign-off catches, must fail there, and failed in every run. Survivors 7,
24, 32 and 96 left every output identical in value and cycle in all 13 runs, survivor 9 changed only
``runner_up``, and survivor 30 only the debug wait states above (``r22-survivor-probe``). On the locked
stimulus, therefore, no check at the ports of a stated rule catches any survivor but 9, and only with
``runner_up``. The release bar of 26 of 30 could therefore not be reached by the twelve locked cases at this
draw; it is reached since ``runner_up``'s frames are played in one of the twelve runs (``debug_step_runner_up``
above). New stimulus catches one more, survivor 32, by the timing of a transfer request that waits for a
frame program (``short_late_transfer``).

The unit benches see two of the survivors, because they check the internal rules that these break. With the
diff of ``tests/mutants/`` applied to a copy of the repository, ``tests/unit/filter/run.sh`` fails on survivor 32
(``kf_seq_tb``: 51 mismatches of "update in time", 107-cycle updates against the limit of 96), and
``WIDTHS=10 tests/unit/corr/run.sh`` fails on survivor 30 (each band took 222 cycles where the vectors expect
221). Survivors 7 and 24 pass the filter's unit benches, and 9 and 96 the correlator's, as the unchanged RTL
does. Sign-off counts only benches of the top, so these catches do not enter its figures.

Speed grade draw
~~~~~~~~~~~~~~~~

The speed grade's RTL changes ``apb_regs`` (the settling count), ``pix_ingest`` and ``lb_ctrl`` (the two capture
stages and their clock gate) and ``rec_out`` (the record slice). On commit 8701098 the draw catches 27 of 30
over all modules and 19 of 20 in control logic (``signoff run signoff/rmt_fast.toml --only
lock,design,bench,coverage,mutants -j 4``), with coverage passing. The survivors are those of release 1.2: 7
(the projection table's entry valid bit never reset), 24 (the filter's ``drained`` term), 30
(``u_peak.open_markings[2]`` inverted) and, in control logic, 97 (``u_corr.window_valid`` never reset), which was
96 in release 1.2's draw. None of the new code left a survivor. The twelve runs pass at 6.734 ns in
``rmt-base`` and at 8.417 ns in ``rmt-base118``, every record at 640 cycles, with band work of 250 and 248 cycles.

The metal hooks (``hook_or`` on ``config_hit`` in ``apb_regs``, ``hook_and`` on ``accept`` in ``peak``, see the
specification, section Changed nets) moved lines in both files and redrew the sample. On the RTL with the hooks
the draw catches 27 of 30 and 19 of 20 again (``signoff run signoff/rmt_fast.toml --only
lock,design,bench,mutants -j 6``), with the same four faults surviving under new numbers: 7 (entry valid bit),
26 (was 24, ``drained``), 32 (was 30, ``open_markings[2]``) and, in control logic, 97. The files in
``tests/mutants/`` keep the numbers of the draw that first showed each fault, so ``24.diff`` and ``30.diff`` are
survivors 26 and 32 of this draw, and ``32.diff`` is an older draw's filter survivor. No hook left a survivor.

The four were tried again on this draw (``r44-survivor-probe``): the mutant probe played each through the
bench's runs and ``runner_up`` on the speed grade's RTL. Survivors 7, 26 and 97 left every output identical in
every run, and survivor 32 moved only the completion of an APB read by one ``pclk`` edge in two runs, inside the
interface's bound on wait states. The internal rules they break are those of release 1.2 (section Internal
rules), so no new port check catches them, and they stay argued.

Internal rules
~~~~~~~~~~~~~~

Survivor 30 breaks the specification's rule on ``pk_ready`` (section Peak select), and survivors 7 and 96 leave
a valid bit set in a core reset. Assertions of these rules in a bench file bound into ``rmt_top`` would catch
them in every run that reaches the state, but sign-off does not count such a file. Its design check fails the
bench as soon as a file of it binds into the design ("1 places where the bench reaches inside the design",
for ``bind rmt_top`` with hierarchical names and for a bind into ``peak`` alike). Its mutant check builds the
bench against a flattened netlist of ``rmt_top`` that keeps no internal names, where the bound file does not
build ("Can't find definition of scope/variable: 'u_peak'"), and it reads the RTL without assertions, so
assertions in the RTL are dropped too. A rule inside the design can therefore enter sign-off's figures only
through the ports. We keep the unit benches as the checks of these rules, and the three survivors stay argued.

The mutant probe counts the breaks of these rules instead, in the internal monitor that it binds to the bench
with ``--internal``: cycles in which ``pk_ready`` differs from the rule on the queue's entries and the places
that markings hold (counted by the monitor from the first beats and the results), scalar updates not idle
within 96 cycles of their ``mq_pop``, programs that end with an operation in the multiplier or the divider,
and clock edges with a valid bit of the projection table or the correlator set in a core reset. Over the
twelve runs and ``runner_up``, in the project's simulator in four states (``r34-survivors``):

========= ================ ================ ================= ================
copy      ``pk_ready``     update over 96   end not drained   valid in reset
========= ================ ================ ================= ================
RTL       0                0                0                 0
7         0                0                0                 882
24        0                0                0                 0
30        1,127,460        0                0                 0
32        0                1,169            0                 0
96        0                0                0                 13
========= ================ ================ ================= ================

Survivor 7 keeps an unknown valid bit through the first reset of every run (24 edges each) and a set one
through the core resets of ``core_reset`` (570 more). Survivor 96 counts only the first edge of every run, where
the flag is still unknown, because no run resets the core while a window is valid. Each count is a break of a
rule that sign-off cannot see, not a catch.

Survivor 24 breaks no stated rule in any state that the programs reach, and it is equivalent at every port for
the reason given above. The two programs are fixed in the ROM, and neither ends with an operation in stage 1
alone. Survivors 7 and 96 are equivalent at every port, because no reader sees the bit before it is written
again (7) or before the first clock edge in the reset clears it (96). The rst_sync holds the core reset for at
least two edges. Survivor 30 changes only when markings start, by one cycle at most, and the debug wait states
that follow stay inside the interface's bound. A port check of exact wait states is not possible, because the
interface gives only the bound.

Open items
----------

* The base revision's draw passes the release bar by two mutants: 27 of 30 (90.0%) against 26 (85%)
  (``r34-survivors``). The catches above the locked cases are those of ``runner_up``'s frames in
  ``debug_step_runner_up`` (9) and of the late transfer in ``short_late_transfer`` (32). The second rests on one
  count from a trace of the RTL, the frame program's 317 cycles, and a change of that timing by more than about 85
  cycles fails the run on the unchanged RTL and needs a new plan. Survivors 7, 24, 30 and 96 remain, argued and
  not proved (section Internal rules). ``debug_step`` is no longer played as a run of its own; the joined run
  plays it unchanged first, which ``make cases-check`` proves on the case files, and the bench's state when
  ``runner_up``'s frames begin is that left by ``debug_step``, not that of a power-up.
* The RTL of release 2.2 changed the draw. Its survivors are 7, 27 (the filter's ``drained`` term, 26 before),
  32 and control 97, with control 108 in the ECO and metal revisions, and sign-off catches 27 of 30
  (``r52-signoff``). Mutant 2, the late ``frame_track`` held low, survives the other eleven runs and
  is caught by ``faults_early_start``. Mutant 0 is proved equivalent on an idle machine and left undecided on a
  loaded one, which then reads 26 of 30.
* Gate-level runs of the bench are made by sign-off (``gatesim``) only.
* Collisions between correlator reads and capture writes are not modelled, because they happen only outside
  the legal configuration. No case produces one.

Speed grade cases
-----------------

Three cases aim at the hazards that the speed grade's plan and its review name. Sign-off's twelve runs are
taken, so ``make speed-cases`` plays them through the bench in Verilator, built as sign-off builds it, at
6.734 and 8.417 ns. The same make target then plays each case on a copy of the RTL with the one fault that it
aims at, where it must fail. The target takes about 55 s, most of it in four builds, and ``make check`` runs
it.

The review's T1 case of 320-cycle lines without blanking, bands two rows apart and ``R_0 = 2`` is already
played by ``debug_step_runner_up`` at 6.734 ns, through ``debug_step``'s frames. It checks the capture only
through the records and a few debug reads, so ``capture_rows`` reads the first and last word of every macro
after each frame, and adds a load of new band rows and the first frame after a cut one.

============== ================================================================================ ======
run            what it covers                                                                   review
============== ================================================================================ ======
capture_rows   a 320 x 15 raster without blanking, bands two rows apart, so the last word of    T1, T4
               each band's row is followed at once by the first word of the next band's row;
               ``R_0 = 2``, 640 cycles after the start of frame; a start of frame that loads
               ``R_0 = 3`` and one that loads ``R_0 = 2`` again, with 700 cycles after band 5;
               words 0 and 79 of all twelve macros read after every frame; a frame cut after
               row 2, so the ingest's row equals band 0's second row at the next start of
               frame, and macro 1 read after row 0 of that frame
apb_settle     APB resets with a ``presetn`` pulse of 6 ns, shorter than one ``pclk`` period,   T3
               while the core's ``stat_toggle`` is high: one as soon as ``LAST`` shows the
               record, one 60 ``pclk`` cycles later; each record carries ``line_length``;
               ``STATUS`` read in the first cycle after the reset, then ``LAST``, ``CTRL`` and
               a configuration register, all zero without error; the core keeps its shadows
transfer_hold  a ``BAND_ROW0`` write with an update pending, and a ``CTRL`` write with the      T6
               update bit, each taken on the request's arrival edge or the edge after it; the
               frame loads the set as it stood before the write, the band rows are checked
               through the debug window, and the ``CTRL`` write applies to the next frame
============== ================================================================================ ======

Results on commit ``e0846ba``'s RTL, one wall time for each run after one build:

============== ========== ========== ======= ============================================================
run            6.734 ns   8.417 ns   records figures
============== ========== ========== ======= ============================================================
capture_rows   pass 0.6 s pass 0.5 s 5       ``record_latency`` 640, ``debug_wait_max`` 7, 37,555 cycles
apb_settle     pass 1.6 s pass 1.8 s 5       ``record_latency`` 640, ``band_cycles`` 250 and 247
transfer_hold  pass 1.2 s pass 1.8 s 5       ``record_latency`` 640, ``debug_wait_max`` 7 and 8
============== ========== ========== ======= ============================================================

Each case failed on its bad input at both periods:

=============================================== =============== ============================================
fault                                           run             message
=============================================== =============== ============================================
capture row three edges behind ``line_row``     capture_rows    read of 0x084 gave 45523d55, expected
                                                                4d4b4a49 (macro 1 after row 0)
settling count of 1                             apb_settle      access to 0x008: pslverr 1, expected 0
configuration writes never wait for the hold    transfer_hold   read of 0x084 gave 46424451, expected
                                                                50414140 (macro 0 loaded from the write)
=============================================== =============== ============================================

The following copies were run once and are not part of the target:

* The capture row one register behind ``line_row``, the specification's two stages, passes ``capture_rows``
  at 6.734 ns, as it must. Two registers behind it also passes, because a row's first word leaves its
  match a spare cycle after a start of frame and two after a line end. Without the match register the run
  fails at the first frame's word reads.
* A settling count of 2 or 3 passes ``apb_settle``, and so does the core's clear of ``stat_toggle`` taken
  out. ``u_sync_stat_toggle`` and ``stat_seen`` are reset with the APB side and follow the toggle from the
  release of ``apb_rst_n`` on. Their first sample comes at least 40 ns after ``presetn`` falls, later than
  the core's clear at 34 ns, and they have settled before ``apb_live`` rises. The lower bound of T3 therefore does not arise in this design, and only a count of 1,
  which completes the first access while the APB side still sees the core as in reset, fails at the ports.

The bench can check a wait count only as exactly one, so the wait states of a held write (up to 7 access
cycles) and of the first access after an APB reset are not measured. ``transfer_hold`` shows that its writes
waited by the frame's load alone.

Early start-of-frame cases
--------------------------

Two cases play starts of frame that come before the last frame's ``frame_track``, where each start must still
get a transfer of its own and every tracked frame must end in a record or a drop count (specification, Record
output). Their frames are 320 x 15 rasters without blanking, with bands on rows 2 to 12, as in
``capture_rows``, and each one-beat frame is a single ``pix_tuser`` beat with ``pix_tlast``.

=========== ============================================================================================
run         what it covers
=========== ============================================================================================
early_start for every gap ``d`` of 3 to 26 cycles: a frame streamed up to band 4's rows and then 600
            idle cycles, a one-beat frame, and a full frame whose start comes ``d`` cycles after the
            one-beat frame's. The first frame's record carries a drop count of 1, ``STATUS`` reads
            0x1A and is cleared, and the full frame sends exactly one record, 640 cycles after its
            band 5, flagged ``no_update`` alone, with its own number, state and results
start_burst the same pairs for ``d`` of 3 to 26 with no timer running, where the one-beat frame's record
            is sent flagged ``short_frame`` and the full frame's follows; then eight starts of frame
            120 cycles apart while the sink holds the last record, each counted as dropped (a count
            of 8 in the next record), with ``STATUS`` checked after them
=========== ============================================================================================

The gap decides where the second start meets the first one's handshake. At 8.417 ns it comes before the last
record's capture for ``d`` of 3 to 8, during the one-beat frame's request for 9 to 19, in the cycle of its
``cfg_done`` for 20 and 21, at its ``frame_track`` for 22 and after it for 23 to 26; at 6.734 ns the bounds move by
about one cycle. The burst gives up the oldest waiting start three times. The model does not derive which
frames are dropped or sent late from cycles: the case marks them, as it does for held records. The one-beat
frame's record is not timed, since its end follows the transfer, and the state after the burst is masked.

``make early-cases`` plays both cases at both periods at ``P = 10`` and ``P = 8`` and in the ECO and metal
revisions, each with its own patched bench and case files, then each case on a copy of the RTL with one fault,
where it must fail at both periods:

=========================================================== ============ ==================================
fault                                                       run          message
=========================================================== ============ ==================================
a transfer clears every waiting start (``forget_waiting``)  early_start  record 1 differs (drop count 0)
a late ``frame_track`` ends nothing (``no_late_end``)       early_start  record 1 differs (drop count 0)
a start given up is not counted (``lost_uncounted``)        start_burst  record differs (count 5, not 8)
=========================================================== ============ ==================================

``make check`` runs the target. Both cases also fail on the RTL of release 2.1, whose kf_seq kept one pending
start of frame, at both periods: ``early_start`` and ``start_burst`` each end with "record 1 differs from the
model" (run ``r51-signoff``, section Early start cases). ``make compact-cases`` plays them too, as every case file.

Compact derivative bench
------------------------

The compact derivative builds the same RTL at ``P = 8`` and runs it at 8.417 ns. The bench instantiates
``rmt_top`` with its default parameters, so the width comes from the define ``RMT_P`` in the derivative's design
file, as in sign-off's build. ``make compact-cases`` builds the bench in Verilator as ``make speed-cases`` does,
with that define, and plays every case file in ``tests/cases/`` at 8.417 ns, one run each and four at a time. It
then builds the bench at the default width, plays every case file again, and plays the power case below at
6.734 ns at both widths. The target takes about 55 s, most of it in three builds, and ``make check`` runs it.

Results of ``make compact-cases`` on commit ``b1eae8b``, at 8.417 ns:

===================== ============ ====== ======= ====================================================
run                   P = 8        P = 10 records figures at P = 8, with P = 10 after the slash
===================== ============ ====== ======= ====================================================
workload              listed miss  pass   8       ``band_cycles`` 296 / 248, ``debug_wait_max`` 12 / 13
apb_settle            listed miss  pass   5       ``band_cycles`` 294 / 247
workload_p8           pass         pass   8       ``debug_wait_max`` 12 / 13
debug                 pass         pass   3       ``debug_wait_max`` 11 / 8
transfer_hold         pass         pass   5       ``debug_wait_max`` 10 / 8
debug_step            pass         pass   4       ``debug_wait_max`` 13 / 13
debug_step_runner_up  pass         pass   12      ``debug_wait_max`` 13 / 13
update                pass         pass   10      ``debug_wait_max`` 8 / 8
capture_rows          pass         pass   5       ``debug_wait_max`` 7 / 7
core_reset            pass         pass   5       ``debug_wait_max`` 1 / 1
apb_reset             pass         pass   6       outcome 1 of 4 matched at both widths
backpressure          pass         pass   8
faults                pass         pass   6
limits                pass         pass   6
markings              pass         pass   8
outside               pass         pass   7
runner_up             pass         pass   8
short                 pass         pass   5
short_late_transfer   pass         pass   11
===================== ============ ====== ======= ====================================================

Every run gave ``record_latency`` 640 and ``pixel_stalls`` 0 where it prints them. The bench compares each
record with the case file's expected record under the case's mask, and any difference fails the run with
"record N differs from the model". Every case passed at both widths, and the two listed misses printed no error
but the band-work line, so each of the 130 records gave the same bits at ``P = 8`` as at ``P = 10`` wherever
its case compares them. That is not shown for the bits that the cases leave open: the ``overrun`` flag of every
record, because the model has no cycles, and the state or results of 13 records in ``backpressure``,
``outside``, ``short`` and ``short_late_transfer``, which follow frames outside the legal configuration.

Band-work bound at P = 8
~~~~~~~~~~~~~~~~~~~~~~~~

The bench bounds the band cycles of the workload between ``4 ceil(512/P)`` and 80 cycles more with ``P`` as a
constant at the default of 10 (section Testbench), because it sees only the ports and cannot read the width.
At ``P = 8`` the workload's band took 296 cycles, and the run fails with its one error::

    1407872.6 ns: ERROR band work took 296 cycles, outside 208 to 288

The figure agrees with the specification. It is the 269 cycles of a band at ``P = 8`` (Bleak-RMT
specification, section Score stream) plus the same 27 cycles of completion pipeline, status crossing and poll
that it holds at ``P = 10`` (248 against 221), and it lies inside 256 to 336, the bench's rule at ``P = 8``. ``apb_settle`` times band work by the same poll and
fails the same bound with 294 cycles (247 at ``P = 10``). It is one of the speed grade's cases and not one of
sign-off's runs. The bench and its cases are locked, so both runs stay listed misses. ``make band-trace`` splits
the band into its steps (run ``r48-band-split``): 41 of the 296 cycles do not depend on ``P``, 32 of them in the
design, and a passing band needs 8 to 10 of those 32 fewer, all in the RTL of release 2.0. ``make compact-cases``
takes either run only when the band-work line is its one error, it ends in ``BENCH FAIL`` and its figure lies
inside 256 to 336, and prints it as a listed miss with the figure.

The width is no way round it with the RTL unchanged. ``make width-probe`` plays every case at each width the
specification allows (run ``r49-width-probe``): ``P = 6`` misses the same bound with 381 cycles, ``P = 10`` and
``P = 12`` pass with 248 and 210, and neither of those serves the derivative's area. A build at an odd width
stops on the top's width check; before commit ``9e31d71`` the bench builds turned that check into a warning,
and every case at ``P = 7``, 9 or 11 then failed on its records instead. ``make compact-cases`` now shows a
build at ``P = 9`` stop on the check.

This miss keeps sign-off of ``rmt-compact`` from passing in these checks:

* ``bench`` fails on ``run/test=workload`` alone, with 15 of its 16 items passed
  (``signoff run signoff/rmt_compact.toml --only bench`` on commit ``174e057``). With the workload failed,
  sign-off takes the ``bench_*`` figures from ``core_reset``, the first run that prints them, so
  ``bench_cycles`` reads 137,974 and ``bench_debug_wait_max`` 1.
* ``coverage`` stops with "run test=workload of rmt_tb does not pass" (``--only coverage``, same commit).
* ``mutants`` stops with "with no mutant on, run test=workload of rmt_tb does not pass".
* ``gatesim`` passes 22 of its 24 items: the workload fails on the synthesized and the routed netlist from every
  start on the same line, and the other eleven runs pass on both.
* ``power`` and ``ir`` stop with "the workload test=workload fails on the final netlist", and the power goal of
  ``goals`` then has no figure.

The last three are from the derivative's full sign-off in run ``r47-signoff``, where every other check of
``rmt-compact`` passed.

Power case
~~~~~~~~~~

``workload_p8`` stands in for the workload in a power figure of the derivative. The generator writes it by the
same function as ``workload``, with the last frame's poll replaced by a wait for the pixel after band 5's last,
a wait of 760 cycles and one read of ``LAST`` that expects the frame number 8. No band-work bound applies. The
commands, pixels, marks and expected records are otherwise those of the workload, which ``make cases-check``
proves. A copy with the busy window's first mark moved fails it. The traffic before the last frame's poll is
the same, so the busy window of the fifth frame holds the workload's own activity. The whole run differs by the
poll's back-to-back ``LAST`` reads, which it leaves out.

``make compact-cases`` requires the run to pass at both widths and both periods and to print the same window
figures as the locked workload at ``P = 10``:

================ ========== ==========
figure           6.734 ns   8.417 ns
================ ========== ==========
``run_from_ns``  2,589      2,672
``run_to_ns``    1,090,366  1,362,474
``busy_from_ns`` 647,969    809,349
``busy_to_ns``   669,518    836,284
``cycles``       167,290    167,223
================ ========== ==========

The derivative's sign-off configuration takes its power workload from the variable ``power_workload``, which
names the locked workload's run by default. Sign-off accepts a run of the bench or plusargs there, and
``workload_p8`` is not a run, so the stand-in is given as plusargs::

    signoff run signoff/rmt_compact.toml --only power,ir -D power_workload=+test=workload_p8

Bench-only runs with either value ended as the default does, on the workload's band-work line (commit
``174e057``), because the bench check plays the design's own runs. ``make power-standin``, which ``make
signoff-compact`` runs, takes sign-off's power and drop checks on the stand-in for both windows. Each of those
runs fails only on the pending rows of power and drop, which then have nothing under them, and the target stops
on any other failure (a copy of the report with one failed drop item is its bad input). The figures stand in
for the derivative's power and do not sign it off (run ``r47-signoff``).

Bad inputs
~~~~~~~~~~

Each bad input is part of the target and must fail, and the target stops if one passes:

================================================== ========== ===================================================
bad input                                          runs       result
================================================== ========== ===================================================
RTL copy whose one-way window select, used at      workload,  ``FAIL workload``: 10 error lines, the first
``P = 8`` and not at ``P = 10``, drops row 1's     debug      "record 0 differs from the model"; ``FAIL debug``:
template shift                                                "record 0 differs from the model"
copy of the workload with beat 1 of its first      workload   ``FAIL workload``: 2 error lines, the first
expected record changed                                       "record 0 differs from the model"
================================================== ========== ===================================================

The same RTL copy built at ``P = 10`` passed ``workload``, ``debug`` and ``markings`` in a run outside the
target, so the first bad input also shows that the target builds at ``P = 8``.

Scan shift and four-state checks
--------------------------------

Two short simulations check what the functional bench cannot see: that every scan chain of the laid-out
netlist shifts, and that the RTL and each routed netlist leave no control output unknown after reset. Both
run in the simulator in four states, and each is run again on bad inputs that must make it fail. ``make
signoff`` runs them on the routed netlists of both revisions.

::

    make scan-shift                                   # placed netlist
    make scan-shift SCAN_NETLIST=build/layout/6_final.v
    make scan-shift SCAN_NETLIST=build/eco/layout/8_eco_repair.v SCAN_CHAINS=build/eco/layout/reports/scan_chains_check.rpt
    make xcheck                                       # RTL
    make xcheck-netlist XCHECK_NETLIST=build/layout/6_final.v
    make xcheck-netlist XCHECK_NETLIST=build/eco/layout/8_eco_repair.v

On a netlist the bad inputs are the two resets left at X, and ``scan_out`` is reported with the data outputs,
since there it carries the last register of its chain, which may hold data without a reset.

Output goes to ``build/checks/``, one folder for each run with its file list and log.

Scan shift
~~~~~~~~~~

The bench ``scan_shift_tb`` (``tests/scan/``) instantiates the netlist with the kit's cell and SRAM models,
without cell delays. It holds ``test_mode`` and ``scan_en`` at 1 and both resets high, and drives ``clk``
and ``pclk`` together at the shift period of 40 ns. The other inputs are held at 0. ``scan_in`` changes and
``scan_out`` is sampled half a period away from the rising edge.

No register is reset before the shift, so every chain starts at X, and the pattern must push the X out.
The run lasts the longest chain plus 256 cycles, with a random bit on each of the eight ``scan_in`` pins in
every cycle. For each chain the bench counts the cycles in which ``scan_out`` differs from the bit sent
``L`` cycles before, where ``L`` is the chain's length in the scan stitch's chain table
(``reports/scan_chains.rpt``). It also measures the length as the shortest delay at which every sample
matches. A chain passes when no sample differs and the measured length is ``L``. The harness
(``scripts/scan_shift_sim.py``) also counts the registers of the netlist, which must equal the sum of the
chain lengths, because a register outside every chain would not show in the shift. Any failure gives a
non-zero exit.

Cells run without delay, so a register behind a longer clock path could in principle see its neighbour's
new value and lose a bit. We tried a copy of the placed netlist with six buffers ahead of the clock pin of
half the ungated core registers, and a netlist written from the DEF of the first clock-tree stage run
(``6_1_cts``, 43,413 cells, with the tree and hold buffers). Every chain measured its full length in both,
in 1.6 s for the second.

On the placed netlist (``5_place.v``, 7,882 registers, 1,292 shift cycles, seed 1):

===== ===== ======== ========= ======== ======
chain clock reported measured  compared result
===== ===== ======== ========= ======== ======
0     clk   1,035    1,035     257      pass
1     clk   1,035    1,035     257      pass
2     clk   1,036    1,036     256      pass
3     clk   1,035    1,035     257      pass
4     clk   1,036    1,036     256      pass
5     clk   1,035    1,035     257      pass
6     clk   1,036    1,036     256      pass
7     pclk  634      634       658      pass
===== ===== ======== ========= ======== ======

A run takes about 1.2 s, build included.

Four-state reset
~~~~~~~~~~~~~~~~

The bench ``xcheck_tb`` (``tests/xcheck/``) runs ``rmt_top`` from the RTL with the kit's models of the
clock gate and the SRAM, in place of the unit benches' own clock gate model, because the kit's carries X
through its latch. Every input has a known value from time zero and nothing inside is initialised. Both
resets are asserted 1 ns in, before the first clock edge, and held for 16 ``pclk`` cycles. ``rst_n`` is
then released on a ``clk`` edge and ``presetn`` on the next ``pclk`` edge, and the block idles for 400 core
cycles: no pixel is valid, ``rec_tready`` is high, there is no APB access, and ``test_mode`` and
``scan_en`` are low.

Each output is sampled on the falling edge of its own clock from the eighth ``pclk`` cycle of the reset to
the end. An X or Z on a control output (``pix_tready``, ``rec_tvalid``, ``rec_tlast``, ``apb_pready``,
``apb_pslverr``, ``scan_out``) fails the run. ``rec_tdata`` and ``apb_prdata`` are counted and reported.
No output was unknown in any sample:

=============== ======= ======= ======= ======
output          kind    samples unknown result
=============== ======= ======= ======= ======
``pix_tready``  control 421     0       pass
``rec_tvalid``  control 421     0       pass
``rec_tlast``   control 421     0       pass
``apb_pready``  control 177     0       pass
``apb_pslverr`` control 177     0       pass
``scan_out``    control 421     0       pass
``rec_tdata``   data    421     0       reported
``apb_prdata``  data    177     0       reported
=============== ======= ======= ======= ======

A run takes about 0.2 s. The RTL assertions stay on. A first version of the bench ran some clock edges
before asserting the resets, and the assertions in ``corr`` and ``peak`` then failed on the unknown start
state, so the resets are now asserted ahead of the first edge, as at power-up.

Bad inputs
~~~~~~~~~~

Each bad input is a listed run of its make target and must fail, and the target stops if one passes.

====================== ============================================================ ====================================
run                    bad input                                                    result
====================== ============================================================ ====================================
``cut_chain_3``        a netlist copy in which the last register of chain 3 takes   chain 3 measured no length, 141 of
                       its scan input from a constant                               257 bits differ
``short_chain_7``      chain 7 expected one register shorter (633)                  measured 634, 316 bits differ, and
                                                                                    7,882 registers against 7,881
``rst_n_unknown``      ``rst_n`` held at X for the whole run                        ``rec_tvalid`` and ``rec_tlast``
                                                                                    unknown in all 421 samples
``presetn_unknown``    ``presetn`` held at X for the whole run                      ``apb_pslverr`` unknown in all 177
                                                                                    samples
``rec_tvalid_unreset`` an RTL copy without the reset of ``rec_tvalid``              ``rec_tvalid`` unknown in 421 and
                                                                                    ``rec_tlast`` in 398 samples
====================== ============================================================ ====================================

With ``presetn`` unknown, ``apb_pready`` stayed known, because it is loaded in every cycle and an idle bus
loads 0 whatever the state. The lost APB reset still shows on ``apb_pslverr``.

Open items
~~~~~~~~~~

* The routed netlist has not been run, because the layout does not yet reach routing.
* Only shift is simulated. Capture through the functional logic is not checked here.
* The four-state run covers both resets together at power-up. A reset of one domain alone is left to the
  ``core_reset`` and ``apb_reset`` runs of the functional bench.

ECO revision bench
------------------

The ECO revision's bench is the base bench, model and case generator with one patch (``eco/bench.patch``), which
make applies to the copy of the sources in ``build/eco/src`` together with the RTL patch. The base revision's
files stay as they are. After the patches the copy's own generator writes its case files, in about 10 s:

::

    python3 build/eco/src/model/gen_cases.py --out build/eco/src/tests/cases

The patch changes four things:

* The model holds ``ROW_OFFSET`` at 0x02C as one more configuration register, loaded with the band rows on an
  update. A word of row ``r`` goes into macro ``2b`` when ``r = R_b + o`` and into macro ``2b + 1`` when
  ``r = S_b + o``, compared without wrapping, and band completion follows the moved second row. The legal rows
  are taken on the moved rows.
* The bench reads its cases from the copy. A core reset can hold the APB master, so that the next access starts
  at the first falling edge of ``pclk`` after ``rst_n`` rises.
* The bench takes one more command, which plans the next APB access or APB reset on a chosen ``pclk`` edge: the
  ``k``-th rising edge after a given beat's acceptance plus some core cycles and picoseconds. It works from the
  simulated time of the beat and the simulated clock period, because the simulator rounds the half period to
  4.209 ns. Three more access flags check that an access was taken on the planned edge (and, where a beat is
  named, within 10.5 ns of that beat's acceptance), that it waited more than one cycle, and that ``rst_n`` was
  low when it was taken. A plan that is already past when the command runs fails the run.
* Three runs carry the row offset cases. Sign-off allows twelve runs, so ``eco_limits``, ``eco_edges`` and
  ``eco_update`` take the places of ``limits``, ``short`` and ``update`` and play those cases first, unchanged
  but for the accesses to 0x02C.

Besides what the base model leaves open, the ECO model masks the following:

* in a frame that loads new rows or a new offset, the words of rows 0 and 1 that the previous and the new set
  capture differently. Where only one of the two sets completes a band there, the record's state, results,
  accepted count, ``short_frame``, ``overrun`` and ``read_collision`` are masked;
* the same fields in every record of a frame with a moved row ``M_b`` of -1, 0 or 1.

Where band 5 completes after an earlier band has missed its rows, the work is never done, so the model expects
``overrun`` there and the bench checks it. With the offset at zero before and after a load, the model is the
base revision's. The nine base case files that the ECO runs keep regenerate byte for byte, and the first 6, 5
and 10 records of ``eco_limits``, ``eco_edges`` and ``eco_update`` equal those of the base ``limits``,
``short`` and ``update``.

A case can also tell the model that a start of frame meets the last frame's filter work. The core then captures
that frame's record only when the running scalar update ends, and the model adds ``short_frame`` to it.

Frames with an offset are drawn with the horizon moved by the offset, as a pitched camera would see them, so
that the moved rows show the road that the projection expects at ``R_b`` and markings are accepted as in the
base runs. After each such frame the bench reads one word of every macro through the debug window. The
generator picks a word that differs in the rows one above and one below the expected row, in the rows of the
other offsets that the case uses and in the filler row, so that every read tells the captured row apart.

The bench's time follows the rows it streams, and a line already takes the legal minimum of 320 cycles, so the
ECO's frames are cut to the rows that their offsets reach. The offset frames of ``eco_update`` and the transfer
frames of ``eco_edges`` run on 37 rows, which offsets from -11 to +11 need. Their horizon and band rows lie 27
rows higher than in the base runs (``v0 = -13``, ``R_b`` from 13 to 28), so every band keeps its distance below
the horizon, and their mid-frame resets fall in row 3, before band 0 under every offset in use. The sets of
``eco_limits`` with band 0 near the top run on 28 rows, with bands 1 to 5 on rows 14 to 22. Its first offset
frames play -32 and +31 and keep 64 rows.

The writes against the transfer are planned from the interface's rule for the arrival edge: with the filter idle,
the request rises at core edge ``A0 + 3`` and arrives on the third ``pclk`` edge after it. Each such frame is
queued right behind the previous one, so ``A0`` follows from the previous frame's last beat and blanking. The plans
check each other. The write on the edge before the arrival must complete with one wait state and the one on the
arrival edge must wait, so a plan that is one edge off fails one of them. We traced the handshake once, with a
probe bound into a throwaway copy of the RTL. In every frame that found the filter idle and the core live, the
request rose 25.25 ns after ``A0``, the acknowledge rose on the planned arrival edge and fell four ``pclk`` edges
later, and the core loaded its shadows 27 to 33 ns after the arrival edge.

Two delayed requests are planned in the same way, each with a pair of writes on the edge before the arrival and
on the arrival edge:

* After a core reset the request rises at ``A0 + 7`` (interface, section Row offset). The reset falls in the
  blanking after a whole frame, whose record has left by then, so the bench counts the same beats as the model.
  For the write on the ``pix_tuser`` beat the plan starts from the frame's last beat instead, because the beat
  after the reset is taken too late to plan from. The sequencer starts the reset one edge after that beat,
  with a delay of 20 cycles and a length of 200, and the waiting beat is accepted 225 cycles after it.
* The interface bounds the delay that a scalar update adds but does not fix it. The frame before ends band 5
  on the last active row (offset +11) with 249 cycles of blanking, less than the legal 700, so that the next
  start of frame meets its last scalar update. Its state is left open, and its record is flagged
  ``short_frame``. In a trace of the RTL the two updates of band 5 (markings 1 and 2 accepted) started 127 and
  203 cycles after band 5's last pixel, and the request rose at ``A0 + 32``. The plans take that count, and the
  generator stops if band 5 of such a frame accepts other markings.

Runs
~~~~

============== ================================================================================ ========
run            row offset cases                                                                 review
============== ================================================================================ ========
workload to    the base runs ``workload``, ``core_reset``, ``apb_reset``, ``outside``,
backpressure   ``markings``, ``debug``, ``debug_step``, ``faults`` and ``backpressure`` with
               the base case files, offset 0 throughout
eco_limits     after ``limits``: ``o = -32`` with ``M_0 = 2`` (two frames), ``o = +31`` with    E1, S2,
               ``M_5 + 1 = H - 1`` and 700 cycles to the next frame, the review's rows (40,     R6
               10, 42, 44, 46, 48) with ``o = -8`` (two frames); every record exact and at
               640, with neither ``short_frame`` nor ``overrun``. Then, after a restart, band
               0 at rows 1, 0 and -1 (``R_0 = 5`` with -4, -5 and -6) and band 5 at -1
               (``R_5 = 5`` with -6), each set loaded in one frame and kept in the next, whose
               captures are read through the debug window and whose record is checked at 640
               with the fields that the interface leaves open masked
eco_edges      after ``short``, each after a legal frame: ``M_5 = H - 1`` (``o = +23``) with    E1, E4,
               debug reads of macros 10 and 11; ``R_5 = 4,090`` with ``o = +10``, macros 10     M
               and 11 unchanged; band 0 above the image at -32, flagged ``overrun`` with no
               result; bands 4 and 5 below it at +31 (``M_4 = H``), flagged ``short_frame``;
               the review's rows with -11 loaded a frame before, macro 3 holding row 0; a
               restart after each. Then ``presetn`` 4 ns after the arrival edge of a transfer
               that carries new rows and +3, and 24 ns after that of one with new rows and
               -4, each frame with both outcomes allowed and the set written again after it
eco_update     after ``update``, where 0x02C takes bits 5:0, keeps them on a write without      E2, E3,
               byte 0 and is set back to 0: 0, -11 and 0 in consecutive frames; +5 written      E5, M
               alone, read back and kept out for two frames with ``no_update``, then applied;
               new rows with an update cancelled by a ``ROW_OFFSET`` write; +6 and its update
               written between bands 1 and 2; ``rst_n`` alone with -3 pending, ``ROW_OFFSET``
               read in the first ``pclk`` cycle after; ``presetn`` alone with +4 pending, the
               first access reading 0 and the next frame keeping -3 with ``no_update``. Then
               ``ROW_OFFSET`` written on the ``pclk`` edge before the arrival edge, on the
               arrival edge and on the last edge of the hold; on the edge nearest a
               ``pix_tuser`` beat, alone and followed by a ``CTRL`` update; and while ``rst_n``
               is low, on the second ``pclk`` edge after it falls and 30 ``pclk`` cycles into
               the reset, each followed by a frame that loads nothing and a ``CTRL`` update.
               Then the same pair of edges against a request that waits for a scalar update (+5
               cancels a pending +8, then +5 waits while the frame loads +8) and against the
               first request after a core reset (-3 cancels the reload, then +4 waits while the
               frame reloads -3), and +6 and -2 written on the ``pix_tuser`` beat with a
               ``CTRL`` update that lands before such a delayed arrival, each loaded by that
               frame
============== ================================================================================ ========

The review asks for the record of case E1 with its flags masked. The bench masks only the three flags above
and checks ``no_update`` and the others. Beat 0 bits 31:21 are compared in every record of every run.

The two ``presetn`` frames of ``eco_edges`` give four outcomes together, and the RTL matched one of them. At 4 ns
after the arrival edge the core loaded nothing, because it saw ``apb_live`` fall before it had taken the
acknowledge. At 24 ns it loaded the new rows and offset while ``presetn`` was low, from registers that still held
them. A load of cleared registers matches no outcome (table of faults below).

Results
~~~~~~~

All twelve runs pass on the patched RTL in Verilator, through sign-off's bench check from a copy of the
sources made by the apply step (``signoff run signoff/rmt_eco.toml --only lock,design,bench``, verdict SIGNOFF
PARTIAL with lock, design and bench passed). The figures below are of commit ``ab6ab3f`` (``r46-eco-bench``),
whose coverage and mutant checks passed too. The times are sign-off's, on two threads at a machine load of about
14. Every record whose latency the model fixes gave a ``record_latency`` of 640, timed from the last pixel of row
``M_5 + 1`` or from the frame's end. The one record left open is that of the frame that loads band 5 at -1, whose
row 0 may be captured under either set.

============== ====== ======= ========= ======= ============== =========== ============== ================
run            result time    cycles    records latency checks debug reads debug_wait_max planned accesses
============== ====== ======= ========= ======= ============== =========== ============== ================
eco_limits     pass   3.0 s   342,598   22      21             108         7              0
eco_edges      pass   3.3 s   366,942   20      20             50          7              0
eco_update     pass   6.8 s   769,054   49      49             652         7              12
============== ====== ======= ========= ======= ============== =========== ============== ================

The nine base runs took 13.1 s together, and the twelve runs 26.1 s against the 40 s allowed. Run at the same
time, the same check on commit ``889d7a4``, before the frames were cut, took 30.8 s, with ``eco_update`` at
1,148,253 cycles and 9.9 s. Those cases took 41.7 s in ``r43-signoff``, where the bench ran on twelve threads
beside the other checks. The twelve runs now take 15.5% fewer cycles. The two planned ``presetn`` assertions are
not counted as accesses.

The new checks were seen to fail on RTL copies with one fault each, and on one bad case file. None was kept.

========================================== ============================================== ===================
change                                     first message                                  runs that failed
========================================== ============================================== ===================
capture compare without the offset         read of 0x084 gave 50434148, expected          eco_limits,
                                           514a4154; also first rec_tvalid 10880 cycles   eco_edges,
                                           after its last pixel                           eco_update
moved rows compared in 12 bits, wrapping   record 7 differs from the model (macros 10     eco_edges
                                           and 11 took rows 4 and 5)
compare fed from ``ROW_OFFSET``, not from  record 5 differs from the model                eco_limits,
its shadow                                                                                eco_edges,
                                                                                          eco_update
``ROW_OFFSET`` write keeps a pending       read of 0x004 gave 00000003, expected 00000001 eco_update
update
write taken without ``apb_pstrb[0]``       read of 0x02c gave 00000000, expected 0000003f eco_update
not cleared by the settling step           read of 0x02c gave 00000004, expected 00000000 eco_update
bit 6 read as one                          read of 0x02c gave 00000040, expected 00000000 eco_update
read with an error while the core is not   access to 0x02c: pslverr 1, expected 0         eco_update
live
``overrun`` cleared in the expected        record 9 differs from the model                eco_edges
record
========================================== ============================================== ===================

The read after ``rst_n`` first passed the fault that answers it with an error, because the APB master started
the read before the reset was asserted. The core reset now holds the master from its command on. The
generator stops with "no word of macro 0 tells the capture rows apart" when the rows it must tell apart are the
expected ones.

The cases where requests meet on ``ROW_OFFSET`` were seen to fail in the same way, each on an RTL copy with one
fault, played in the runs named and not in all twelve. None was kept.

========================================== ============================================== ===================
change                                     first message                                  runs that failed
========================================== ============================================== ===================
no hold in the arrival cycle               access to 0x02c took 1 wait states, expected   eco_update
                                           more than 1 (arrival edge), then debug reads
                                           of the new offset loaded with the old rows
hold ends one edge early                   access to 0x02c took 1 wait states, expected   eco_update
                                           more than 1 (last edge of the hold)
update bit copied five cycles late         record 23 differs from the model (edge before  eco_update
                                           the arrival)
``CTRL`` writes not held by a transfer     access to 0x004 took 1 wait states, expected   eco_update
                                           more than 1 (after the ``pix_tuser`` write)
offset cleared as ``presetn`` falls        record 17 differs from the model (load during  eco_edges
                                           the reset, all four outcomes)
reload despite a configuration write       read of 0x004 gave 00000003, expected          eco_update
                                           00000001 (write before the APB side sees the
                                           reset)
configuration writes held in core reset    access to 0x02c took 146 wait states,          eco_update
                                           expected 1 (write 30 cycles into the reset)
image rows 0 and 1 never captured          read of 0x084 gave 3c3c4146, expected          eco_limits,
                                           433c4d56 (``M_0 = 1``); then ``M_0 = 0`` and   eco_edges
                                           -1, and first rec_tvalid 20800 cycles after
                                           its last pixel (``M_5 = -1``)
========================================== ============================================== ===================

In the third fault the arrival copies the update bit as it stood five ``pclk`` cycles earlier. It also breaks the
write on the ``pix_tuser`` beat, but the frame before it already fails. With the write on the edge before the
arrival replaced by a plain write of the same value in a throwaway copy of the case, the first failure was the
debug reads after the ``pix_tuser`` frame. With the fault that reloads despite a configuration write, the other
eleven runs pass, so no other case, the base runs included, checks that such a write stops the reload after a core
reset. A write that the APB side takes after it has seen the reset does not show the fault, because it cancels
the reload anyway.

The plans against delayed requests were seen to fail with each plan moved by one ``pclk`` edge, in throwaway
copies of the generator, played in ``eco_update`` alone. None was kept.

======================================== ======================================================================
plan moved by one edge                   first message
======================================== ======================================================================
scalar update, edge before the arrival,  access to 0x02c took 6 wait states, expected 1
one edge later
scalar update, arrival edge, one edge    access to 0x02c took 1 wait states, expected more than 1
earlier
scalar update, ``pix_tuser`` beat, one   access to 0x02c taken at 8085693.100 ns, not within 10.5 ns of beat
edge later                               764928
core reset, edge before the arrival,     access to 0x02c took 6 wait states, expected 1
one edge later
core reset, arrival edge, one edge       access to 0x02c took 1 wait states, expected more than 1
earlier
core reset, ``pix_tuser`` beat, one edge access to 0x02c taken at 9474673.100 ns, not within 10.5 ns of beat
later                                    896000
======================================== ======================================================================

Before the count of 5 cycles from the last beat to the waiting beat was taken from a trace, the plan of the
``pix_tuser`` write after a core reset used 4 and failed in the same way, 15 ns before the beat.

Mutants
~~~~~~~

Sign-off's mutant check on the patched RTL of release 1.1 passes with the bench above (commit ``6399b8f``,
``signoff run signoff/rmt_eco.toml --only lock,design,bench,coverage,mutants -j 4``, 416 s). The twelve runs catch
27 of 30 over all modules (90.0%, at least 85% required), with 2 others proved equivalent and 2 set aside, and 19
of 20 in control logic (95.0%, at least 70%), with 1 set aside. The same check at ``6b53981``, before the cases
against delayed requests, gave 26 of 30 (86.7%) and 19 of 20, as in ``r20-signoff``. The one mutant that those
cases add stuck ``dest[i] == address`` at 1 in the filter's hazard check (``kf_seq.sv``), a survivor of the base
revision argued in section Mutants above. It stalls every scalar update beyond the specification's 96 cycles, so
the request after a busy frame arrives later than the traced count and the write planned on its arrival edge
completes with one wait state. With the fault on each of the four stages in turn, in throwaway copies of the RTL
traced through ``eco_update``, an update took 111, 109, 108 and 107 cycles from ``mq_pop`` to ``kf_idle``, and the
run failed in the same way. The catch rests on that count and on a frame outside the legal configuration, so it
leaves the argument for the base revision as it is. The survivors are those of the base revision (``proj.sv`` entry
valid bit, ``kf_seq.sv`` drained condition, ``peak.sv`` open-marking count, and ``corr.sv`` window valid flag in
control logic), none in a changed file, and section Mutants above argues each of them. The draw reaches the
offset's logic and the transfer's hold so rarely that the faults above were put in by hand. Release 1.0's RTL gave
28 of 30 (93%) with the cases where requests meet. The ECO revision's design.json plays ``debug_step_runner_up`` in
place of ``debug_step`` too, from the case that the patched generator writes with the others (byte for byte the base
file); before commit ``def3dbe`` it played ``runner_up`` as an extra bench. With it the ECO revision's twelve runs
catch 27 of 30 (90.0%) and 19 of 20 (``r31-signoff``), with mutant 9, the leader compare of peak select, caught by
that run, and the same survivors 7, 24 and 31 (the open-marking count) and 96 in control logic. The check and
``--release`` gave the same figures in ``r34-survivors``.

The same run gave a line coverage of 98.96% (1,525 of 1,541) and a branch coverage of 97.74% (692 of 708), against
98.77% and 97.60% (1,522 and 691) at ``6b53981``. The busy frames reach the branch of the record output that takes
a start of frame while a record waits for its capture (``rec_out.sv``), which no other run reached.

Open items
~~~~~~~~~~

* Not played: writes against a transfer at clock ratios other than the nominal one, where the hold covers
  another number of edges. Sign-off appends the design's core period to every run after the run's own
  arguments, so no run can change it, and the bench fixes the ``pclk`` period.
* A ``CTRL`` update that lands before the arrival edge after a ``ROW_OFFSET`` write on the ``pix_tuser`` beat is
  played only against delayed requests. With the filter idle the bench's APB master, at four ``pclk`` cycles an
  access, cannot take it before the arrival edge.
* The bench accepts either outcome of ``presetn`` during a transfer, as the interface does, so a design that
  never loads in that case would pass. A load of cleared or partly cleared registers fails.
* ``eco_update`` streams 635,136 beats, after the shorter rasters of run ``r46-eco-bench`` as before them, more
  than the 524,288 entries of the bench's beat table (``beat_cycle``). Up to release 2.0, latencies and planned
  accesses timed from its later beats therefore rested on the simulator's handling of an index past the table's
  end. The ECO bench's patch now sizes its tables at 1,048,576 words (``MEM_WORDS``). The base revision's bench,
  which is locked, keeps 524,288, and no base run streams more than about 170,000 beats.
* The planned accesses rest on the request timing of an idle filter, on the reset counts of the specification
  and, for the request that waits for a scalar update, on one count taken from a trace of the RTL. A change of
  that timing fails the plans' own checks and needs new plans, but passes nothing unchecked.
* What the model masks is not checked, including the state, results and three flags of a frame with a moved row
  of -1 to 1.
* Coverage and the gate-level runs of the bench ran on the ECO revision with the cases against delayed
  requests in its full sign-off (``r23-signoff``), and passed.
* The cut frames of ``r46-eco-bench`` have passed the bench, coverage and mutant checks in partial runs only.
  No full sign-off, with its gate-level runs and the bench on twelve threads beside the other checks, has timed
  them yet.

Band mask (metal revision)
--------------------------

The metal revision's bench is the base bench, model and case generator with two patches, which make applies to
the copy of the sources in ``build/metal/src`` together with the RTL patch: ``eco/metal/bench.patch`` for the
bench and the generator, and ``eco/metal/model.patch`` for the model. The base revision's files stay as they
are. After the patches the copy's own generator writes the revision's case files, in about 7 s
(``make metal-src``).

The model holds ``BAND_MASK`` at 0x07C as one more configuration register, loaded with the band rows, and
accepts no marking of a masked band, so that marking sets no bit of beat 5 and gives the filter no update. The
bench takes over what the ECO revision's bench added (section ECO revision bench). It reads its cases from the
copy, a core reset can hold the APB master until ``rst_n`` rises, and an access or an APB reset can be planned
on a chosen ``pclk`` edge, with the three flags that check it. The metal revision keeps the base revision's
transfer, so the plans use the same counts, the one of a request that waits for a scalar update included. The
model patch also takes the ECO revision's hook for a start of frame that meets the last frame's filter work,
which those cases need.

Sign-off allows twelve runs, so ``band_mask``, ``band_mask_reset`` and ``band_mask_update`` take the places of
``markings``, ``core_reset`` and ``update`` and play those cases first. Their first 8, 5 and 10 expected records
are those of the base case files. ``update`` changes at 0x07C alone. Its probe of unmapped addresses reads 0x07C
and writes all ones there, which the metal revision answers without an error and takes as a mask of every band.
The case then reads 0x3F back, writes zero without byte 0 and reads 0x3F again, and writes zero, so the rest of
the run is the base case with the mask at zero. The nine other base case files regenerate byte for byte in the
copy.

A mask is seen only through the markings that it rejects. For every frame whose mask a case checks, the
generator plays the frame again on copies of the model that hold another mask, one for each mask that the RTL
could apply by mistake there (the mask before, a value written too late, zero after a reset). It stops unless
every copy accepts another set of markings, so beat 5 and the accepted count of each such record tell the
applied mask apart from the wrong ones, and the state of later frames follows. Given the mask in use as a wrong
one, it stops with "frame 2 accepts 666077 under mask 04 too".

Runs
~~~~

================ ============================================================================== ========
run              band mask cases                                                                review
================ ============================================================================== ========
workload to      the base runs ``workload``, ``apb_reset``, ``limits``, ``outside``, ``short``,
backpressure     ``debug``, ``debug_step_runner_up``, ``faults`` and ``backpressure`` with the
                 base case files, mask 0 throughout
band_mask        after ``markings`` and a restart on its first raster, where band 5 accepts all B5
                 four markings: band 2, band 5 and every band masked, each loaded by an update
                 in the next frame, the last with no accepted marking; a restart with every
                 band masked; the mask back at 0
band_mask_reset  after ``core_reset``: ``rst_n`` alone with 0x30 pending, ``BAND_MASK`` read in B5
                 the first ``pclk`` cycle after and the set reloaded by the first frame;
                 ``presetn`` alone with 0x0C pending, the first access reading 0 and the next
                 frame keeping 0x30 with ``no_update``. ``BAND_MASK`` written while ``rst_n``
                 is low, on the second ``pclk`` edge after it falls and 30 ``pclk`` cycles into
                 the reset, each followed by a frame that loads nothing and a ``CTRL`` update.
                 Against the first request after a core reset: 0x14 on the edge before the
                 arrival cancels the reload, 0x22 on the arrival edge waits while the frame
                 reloads 0x14, and 0x09 written on the ``pix_tuser`` beat with a ``CTRL``
                 update before the arrival is loaded by that frame. Last, ``presetn`` 4 ns
                 after the arrival edge of a transfer that carries new rows and 0x0C, and 24 ns
                 after that of one with new rows and 0x13, each frame with both outcomes
                 allowed; the first access after the settling reads the ID the first time and
                 writes ``BAND_MASK`` the second, and the set is written again
band_mask_update after ``update``, where 0x07C takes bits 5:0, keeps them on a write without    B2, B3,
                 byte 0 and is set back to 0: masks 0x04, 0x11 and 0 in consecutive frames;     B5
                 0x08 written alone, read back and kept out for two frames with ``no_update``,
                 then applied; an update cancelled by a ``BAND_MASK`` write, and by one without
                 byte 0 that keeps the register; 0x21 and its update written between bands 1
                 and 2, applied from the next frame. Then ``BAND_MASK`` written on the ``pclk``
                 edge before the arrival edge; on the arrival edge with no update pending,
                 where the frame keeps its set; on the arrival edge and on the last edge of the
                 hold with an update pending, where the frame loads the set as it stood; on the
                 edge nearest a ``pix_tuser`` beat, alone and followed by a ``CTRL`` update.
                 Last, against a request that waits for a scalar update (band 5 on the last
                 active row, 249 cycles of blanking): 0x05 on the edge before the delayed
                 arrival cancels a pending 0x08, 0x0A on the arrival edge waits while the frame
                 loads 0x05, and 0x12 written on the ``pix_tuser`` beat with a ``CTRL`` update
                 before the arrival is loaded by that frame. These frames leave the state and
                 the results open, so their records show only whether the frame loaded a set
================ ============================================================================== ========

The record of every frame whose mask is checked is exact and timed at 640 cycles, the frames with band 5 or
every band masked included. The frames with two outcomes are matched against either.

An access to 0x07C must end with ``apb_pslverr`` in the base and ECO revisions. The probe of ``update`` reads
and writes 0x07C with the error expected on both accesses, and ``eco_update`` plays that probe unchanged, so
``update`` covers the base revision and ``eco_update`` the ECO revision, and no run was added. Played on the
metal RTL, the base ``update`` fails with "access to 0x07c: pslverr 0, expected 1" on the read and on the write.

Results
~~~~~~~

All twelve runs pass on the metal RTL in the copy, through sign-off's bench check (``signoff run --only
design,bench,coverage,mutants -j 3`` on a configuration that names the metal revision's design.json and the
project's limits alone, which was not kept, verdict SIGNOFF PARTIAL with all four passed). The times are
Verilator's own wall times from that run, on three threads at a machine load of about 15.

================ ====== ======= ======= ============== =========== ============== ================
run              result time    records latency checks debug reads debug_wait_max planned accesses
================ ====== ======= ======= ============== =========== ============== ================
band_mask        pass   3.2 s   14      14             0                          0
band_mask_reset  pass   6.0 s   24      24             1           1              4
band_mask_update pass   8.2 s   40      40             268         8              9
================ ====== ======= ======= ============== =========== ============== ================

The nine base runs took 13.8 s in the same run, and the twelve 31.2 s against the 40 s allowed. With the metal
revision's own configuration, ``signoff run signoff/rmt_metal.toml --only lock,design,bench -j 3`` passed lock,
design and bench (SIGNOFF PARTIAL), and the twelve runs took 36.5 s at a load of about 9 (the three mask runs
4.1 s, 7.2 s and 8.7 s). Built with Verilator by hand and run three at a time, the twelve took between 37.7 s
and 45.7 s at a load of about 12, so the figure moves with the machine. The two ``presetn`` frames of
``band_mask_reset`` matched one of their four outcomes, as in the ECO revision: at 4 ns after the arrival edge
the core loaded nothing, and at 24 ns it loaded the new rows and mask.

Sign-off's mutant check on the metal RTL catches 27 of 30 over all modules (90.0%, at least 85%), with 2 others
proved equivalent and 1 set aside, and 19 of 20 in control logic (95.0%, at least 70%), in 508 s. Before the
cases against a request that waits for a scalar update, the same draw gave 25 of 30 (83.3%), below the bar.
Those cases catch mutant 32, ``dest[i] == address`` stuck at 1 in the filter's hazard check, as in the ECO
revision, and mutant 30, ``open_markings[2]`` of peak select inverted, a survivor of the base revision. The
survivors are 7 (``proj.sv`` entry valid bit never reset), 24 (``kf_seq.sv`` drained condition), 15
(``u_apb.u_sync_core_live.q`` never reset) and, in control logic, 96 (``corr.sv`` window valid flag never
reset). The draw is that of the base revision, where sign-off sets mutant 15 aside, but on the metal RTL it
stays a survivor. With its reset lost the synchronizer still follows ``core_live`` during an APB reset, and the
settling count holds every access for 6 ``pclk`` cycles after ``presetn`` rises, so we found no case at the
ports that tells it apart. Coverage is 98.96% of the lines (1,524 of 1,540)
and 97.74% of the branches (692 of 708).
In the release run ``r38-signoff`` the check caught 28 of 30 and 19 of 20 on the metal RTL. Mutant 15 was not
among the survivors there, which were 7, 24 and, in control logic, 96.

The mask runs were seen to fail on the base RTL, which answers 0x07C with an error and masks nothing, and the
planned writes with their plans moved by one ``pclk`` edge, in throwaway copies of the generator played in
``band_mask_update`` alone. None was kept.

================================== ============================================================== ================
bad input                          first messages                                                 run
================================== ============================================================== ================
base RTL                           access to 0x07c: pslverr 1, expected 0; record 9 differs from  band_mask
                                   the model (band 2 masked)
base RTL                           access to 0x07c: pslverr 1, expected 0; record 5 differs from  band_mask_reset
                                   the model (0x21 not applied); 27 records against 24
base RTL                           access to 0x07c: pslverr 1, expected 0 (the probe); read of    band_mask_update
                                   0x07c gave 00000000, expected 0000003f
write before the arrival, one edge access to 0x07c took 6 wait states, expected 1                 band_mask_update
later
write on the arrival edge with no  access to 0x07c took 1 wait states, expected more than 1       band_mask_update
update, one edge earlier
scalar update, write before the    access to 0x07c took 6 wait states, expected 1                 band_mask_update
arrival, one edge later
scalar update, write on the        access to 0x07c took 1 wait states, expected more than 1       band_mask_update
arrival edge, one edge earlier
================================== ============================================================== ================

Open items
~~~~~~~~~~

* Against a request that a scalar update delays, the mask that the frames apply is not seen. Such a request
  follows a frame outside the legal configuration, after which the model leaves the state and the results
  open until tracking restarts, so only ``no_update`` and the writes' wait states are checked there.
* The model has no cycles, so no case checks that results given after the next ``pix_tuser`` beat, or in the
  cycle of ``frame_abort``, are decided under the mask of their own frame, nor band 5 masked in a frame that
  overruns without the mask (design review, B4).
* Mask bits of bands that a frame does not correlate are not played.
* The bench accepts either outcome of ``presetn`` during a transfer, as the interface does. A load of cleared
  or partly cleared registers fails.
* The gate-level runs have not been run on the metal revision, which has no netlist yet.
