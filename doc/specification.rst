Bleak-RMT specification
=======================

Bleak-RMT is the road-model tracker of the lane-keeping camera ASIC. It takes 8-bit luma from the image
signal processor at one pixel per clock, keeps two adjacent rows for each of six programmed bands in twelve
512x32 single-port SRAMs, correlates edge templates around the predicted lane markings, and refines a
clothoid road model with a Kalman filter. Each frame ends in a record of eight 64-bit beats to the steering
controller, sent exactly 640 core cycles after the last pixel of the bottom band.

The block is flat, in IHP SG13G2, with the top module ``rmt_top``. The core clock is the pixel clock,
148.5 MHz (6.734 ns) in the speed grade of release 2.0 and 118.8 MHz (8.417 ns) in the grade of release 1.2.
One netlist serves both grades (section Speed grade). What is seen at the ports and registers is given in
the Bleak-RMT interface, and this document gives the plan, the algorithms, the schedule and the unit contract.

Sizing
------

The correlator width ``P`` is a parameter of ``rmt_top`` and must be 6, 8, 10 or 12. An elaboration check
stops any other value, because an odd width needs four-way template and offset selects in every lane.

The first synthesis of the full RTL counted the cells at each width (slow corner, every register kept,
before scan, repair and the clock tree):

===== ================ ============= ========== ===============
P     standard cells   less buffers  registers  cell area um2
===== ================ ============= ========== ===============
8     29,797           28,224        7,693      587,206
10    31,915           30,123        7,882      615,470
12    31,728           30,114        8,003      617,711
===== ================ ============= ========== ===============

``P = 10`` comes nearest the planned 32,000 cells, so it is the default. A band then costs
``4 ceil(512/10) = 208`` cycles of lane work plus the fill of 13. The plan's first estimate of about
27,000 cells at ``P = 8`` is corrected to the count above. The filter and projection took about 10,900 cells
against 8,000 planned, the correlator and peak select about 9,300 at ``P = 8`` against 12,400.

The compact derivative of release 2.1 builds the same RTL at ``P = 8``, where a band costs 256 cycles of lane
work and 269 in all (section Score stream).

Width at the ports
~~~~~~~~~~~~~~~~~~

In the legal configuration the records do not depend on ``P``. Two timings that can be seen at the ports do,
and each stays inside a bound that holds at every width:

* When a frame's work ends. A band costs ``4 ceil(512/P) + 13`` cycles, so a frame's record is captured later
  at a smaller width, and ``LAST`` and ``STATUS`` show it later (section Capture). The record still leaves
  exactly 640 cycles after the bottom band's last pixel, and the work ends well before that at every width
  (section Schedule).
* How long a ``DBG_DATA`` read waits. The read is issued in a cycle that the correlator leaves free, and those
  cycles follow the width. The read waits at most 15 core cycles for its issue at every width, so the
  interface's bound of 16 ``pclk`` cycles holds (section Status and debug window).

An overrun record holds only the results that had arrived at its capture. Where band rows closer than two rows
apart make a frame overrun, what its record holds therefore depends on ``P`` too.

The bench measured both timings in the workload at 8.417 ns (``make compact-cases`` on commit ``b1eae8b``). In
its last frame, which accepts no marking, ``LAST`` showed the record 248 cycles after band 5's last pixel at
``P = 10`` and 296 at ``P = 8``. The 48 cycles between them are the 12 beats that each of the band's four
markings gains. The longest debug read waited 13 ``pclk`` cycles at ``P = 10`` and 12 at ``P = 8``, and 11 at
``P = 10`` at 6.734 ns. Every case gave the same records at both widths in every bit that it compares
(Bleak-RMT verification, section Compact derivative bench).

Outline
-------

The outline was frozen with the RTL. At 52% utilization over the core less the macros and their halos, the
synthesized netlist at ``P = 10`` gives a die of 2,358.72 x 1,179.36 um (2,781,780 um2) and a core of
2,318.40 x 1,134.00 um (2,629,066 um2). The derivation is in the layout notes.

Speed grade
-----------

The speed grade runs the core at 148.5 MHz (6.734 ns), the pixel clock of the image signal processor's faster
grade, which sends the same 1,650 x 1,200 raster at 75 frames/s. Everything else stays as in release 1.2: the
function at every port, the latency of exactly 640 core cycles, the APB clock at 50 MHz, scan shift at 25 MHz,
the uncertainties and derates, the port budgets in nanoseconds, the outline, the starting utilization, the
bank, the pins, the grid, the spare modules and the three revisions. Hold does not depend on the period and
the port budgets are absolute, so a netlist that signs off at 6.734 ns also serves the 118.8 MHz grade. The
base is signed off at both periods.

Budgets
~~~~~~~

At 6.734 ns a stage has about 5.2 ns for logic and wire at the slow corner, after 0.25 ns of uncertainty,
about 0.32 ns of scan-flop setup, 0.17 ns of register clock spread, 0.45 ns of clock-to-output and the 5%
derate. Stages above about 4.3 ns of logic before layout are candidates for a new register, and the placed
paths of the trial decide.

The SRAM read is the longest path. Read data leaves a macro 6.38 to 6.69 ns after its clock at the slow corner,
so with the derate, the capture flop's setup and the uncertainty the macros' clock must arrive about 0.75 ns
ahead of the registers. We keep the single-cycle read and give the macros' clock branch a lead of 1.0 ns
(section Clock trees of the layout notes). The lead is taken from the macros' inputs, whose worst path is the
read address through the per-macro address select across the bank, and the capture flops keep their hold,
because the macros' clock-to-output at the fast corner exceeds the lead.

The east record output has ``6.734 - 4.6 - 0.25 = 1.88`` ns from the clock edge to the pin, so the output slice
stays registered beside the ``rec_`` pins with nothing after it. After the capture flop's setup of about 0.41 ns,
``rec_tready`` keeps about 1.47 ns and the west pixel input about 2.67 ns (3.16 and 4.36 ns at 8.417 ns).

Trial
~~~~~

Release 1.2's RTL was taken at 6.734 ns through synthesis, placement and the clock tree (run
``r40-speed-trial``). Synthesis counted 30,249 cells (28,993 less buffers and ties), 7,882 registers and
601,480 um2. After the tree and repair, with release 1.2's macro lead of 0.5 ns (0.568 ns measured), 387 slow-corner endpoints
missed setup by up to 0.177 ns:

=========================================== ========= ======= ========================================
path                                        endpoints worst   logic
=========================================== ========= ======= ========================================
macro ``A_DOUT`` to ``u_lb.g_band[].word``  384       -0.177  none, the macro's own clock-to-output
``rec_tready`` to ``u_rec.beat``            3         -0.052  11 levels, 1.28 ns
=========================================== ========= ======= ========================================

The nearest stages that met were the multiplier's partial sums (+0.358 ns, 27 levels, 5.19 ns of logic), the
filter's register-file read into the divider and the multiplier (+0.375 ns, 4.89 ns), the correlator's table
to its slot ends (+0.416 ns, 5.07 ns) and peak select's first stage (+0.436 ns, 5.03 ns). None is above the
stage budget, so no filter or correlator stage is split. With the macro lead at 1.0 ns (1.003 ns measured),
the same netlist met setup after the tree (+0.123 ns) and after routing, where sign-off's timing read
+0.153 ns of setup and +0.067 ns of hold. There the SRAM read kept +0.357 ns and the SRAM inputs +0.358 ns
at the slow corner, and the read's hold kept +1.685 ns at the fast corner.

The row-offset ECO was run by its script on that routed trial base. Its stage missed by 1.375 ns on the twelve
write enables and six ``band_done``, through the offset adder and the row compares, and the repair step needed
134 cells on top of the stage's 154, against the change order's 200.

Changes
~~~~~~~

The speed grade changes the RTL in four places and the layout in one:

* The macros' clock branch gets a lead of 1.0 ns, for the SRAM read.
* The capture compare takes two stages. ``pix_ingest`` gives its position row ``line_row``, which changes at
  edge ``A + 1`` of a ``pix_tlast`` or ``pix_tuser`` beat. ``lb_ctrl`` loads it every cycle into
  ``capture_row``, compares that register with the shadows into ``row_match``, one bit a macro, and the write
  enable is that match and ``wr_valid``. For a word whose last pixel is accepted at edge ``A``,
  ``capture_row`` holds the word's row from edge ``A`` and ``row_match`` its compare from ``A + 1``, so the
  write enables still reach the macros at ``A + 3`` and ``band_done`` is still set by ``A + 2``. Section Line
  buffers works the row cases through. The ECO's subtraction of the offset goes in front of ``capture_row``
  and its compares stay behind it, each in a stage of its own. In the trial the subtraction took 3.8 ns and
  the compares 2.7 ns in one stage (run ``r40-speed-trial``).
* ``rec_tready`` is the last select in front of every register that it reaches: the output slice
  (``rec_tdata``, ``rec_tvalid``, ``rec_tlast``) and the beat count ``beat``. The port's budget then holds the
  select alone.
* The APB side's settling count after an APB reset falls from 8 to 5 ``pclk`` cycles (section Resets). At
  6.734 ns the first access after power-up comes 20 core cycles (135 ns) after ``presetn`` rises in the
  project's testbench, before the settling of release 1.2 had ended. We take 5, which keeps about 86 ns over
  the core's last sample of APB data at either period (section Resets).
* ``P`` stays 10, and the filter keeps its stage counts.

A configuration transfer takes 6 core cycles and 80 ns along its handshake, which bounds it at 18 core cycles
at 148.5 MHz and 16 at 118.8 MHz. Figures in nanoseconds elsewhere in this document are given for both grades
or in cycles.

Schedule
~~~~~~~~

No unit gains a cycle of latency, so the worst-case schedule of release 1.2 stands in core cycles: setup
programs within 600 cycles of ``cfg_done``, a scalar update within 96 cycles (76 measured), and the bottom band's
correlation and four updates ending 445 to 500 cycles after its last pixel, which leaves at least 140 cycles
before the record at cycle 640. A frame of the speed grade lasts 1,980,000 core cycles, as in release 1.2.

Area and power
~~~~~~~~~~~~~~

The outline is fixed, so the starting utilization caps the synthesized netlist. With every register at its
scan flop's area it must stay at or below 52% of the placeable area of 1,400,173 um2, about 728,000 um2. The
speed grade's synthesis therefore stays lean and timing is repaired in placement, where the placed cells may
reach 840,000 um2 (release 1.0 routed clean at 839,046 um2 in this outline) and 40,000 cells with the spares.
Switching rises with the clock by about 25%, to about 17.4 mW over the busiest window and 8.8 mW over the whole
workload, against bounds of 21.0 and 15.0 mW.

Compact derivative
------------------

The compact derivative serves the product line's cost-down camera, which sends the 1,280 x 960 sensor at
60 frames/s on the same 1,650 x 1,200 raster, so the core clock is 118.8 MHz (8.417 ns). Its chip gives the
tracker a 2:1 slot of 2,268.00 x 1,134.00 um (2,571,912 um2), 7.5% less than the 2.0 products' outline.
Everything else stays as in release 2.0: the RTL, the function at every port, the twelve macros, the pin edges,
the APB clock at 50 MHz, scan shift at 25 MHz, the uncertainties and derates, the port budgets, the latency of
exactly 640 core cycles, the layers, the drop limit, full scan and clock gating. It is one revision, the base,
with spare cells.

Correlator width
~~~~~~~~~~~~~~~~

The derivative takes ``P = 8``, inside the range of 6 to 12, because the cost-down part needs area more than
a cell count near 32,000. ``rmt_top`` takes its default ``P`` from the define ``RMT_P``, which only the
derivative's design file sets, so the 2.0 products keep ``P = 10`` from the same checkout. Synthesis at 8.417 ns
gives (slow corner, every register kept, before scan, repair and the clock tree):

================== ============ ============ ============
figure             P = 10       P = 8        change
================== ============ ============ ============
standard cells     30,380       28,341       -2,039
less buffers, ties 28,951       26,841       -2,110
registers          7,894        7,705        -189
cell area um2      603,397      576,892      -26,505
with scan flops    718,138      688,875      -29,263
================== ============ ============ ============

Both columns are synthesized at 8.417 ns. The derivative stays about 3,700 cells below the planned 32,000,
which its purpose allows.

Timing that follows P
~~~~~~~~~~~~~~~~~~~~~

A band costs ``4 ceil(512/8) + 13 = 269`` cycles in the correlator, 48 more than at ``P = 10`` (section Score
stream). After the bottom band's last pixel the four scalar updates set the pace, not the band: the first
result of band 5 reaches the filter about 88 cycles after that pixel at ``P = 8``, and the last of four updates
ends about 475 cycles after it with updates of 96 cycles (about 395 with the 76 measured). That lies inside the
445 to 500 cycles of section Schedule, which hold at every legal width, and leaves about 165 cycles before the
record at cycle 640. The 48 cycles show in full only in a frame that accepts no marking, and about 12 cycles
in a frame with four updates. The records do not depend on ``P``, and the two timings at the ports that do are
given in section Width at the ports.

The locked testbench checks the workload's band work against ``4 ceil(512/P) to 4 ceil(512/P) + 80`` cycles with
``P`` fixed at 10, which is 208 to 288 cycles. At ``P = 8`` the same band takes 296 cycles in the workload,
inside the 256 to 336 that the same rule gives at ``P = 8``, so that run fails at ``P = 8`` and is a listed miss
(Bleak-RMT verification, section Compact derivative bench).

Budgets and area
~~~~~~~~~~~~~~~~

The clock and the port budgets are those of the 118.8 MHz grade, which the 2.0 base meets with 1.7 ns to spare
(run ``r43-signoff``). The slot is the chip's, so the starting utilization is the derivative's own figure: the
netlist's 688,875 um2 over the slot's placeable area of 1,196,249 um2 is 57.6%, against 52% in the 2.0
outline. At ``P = 10`` the netlist would start at 60.0%. The placed cells may reach 37,500 with the spares
and 790,000 um2, and power is bounded by 21.0 mW over the busiest window and 15.0 mW over the whole workload.
The layout notes derive the floorplan (section Compact derivative).

Road model and camera
---------------------

We track four state elements: the lateral offset ``y0`` of the lane centre from the camera (m, positive to
the right), the heading ``psi`` of the lane relative to the camera axis (rad), the curvature ``c0`` (1/m)
and the curvature rate ``c1`` (1/m2). At a distance ``Z`` ahead a marking ``k`` lies at the lateral position

``X_k(Z) = d_k + y0 + psi Z + c0 Z^2/2 + c1 Z^3/6``

with ``d_k`` equal to -1.5, -0.5, +0.5 and +1.5 lane widths for markings 0 to 3 (left adjacent, left ego,
right ego, right adjacent). The camera is a pinhole at height ``h`` over a flat road, looking along the road
with its horizon at row ``v0``, principal column ``u0`` and focal length ``f`` in pixels. Image row ``v``
sees the road at ``Z = f h / r`` with ``r = v - v0``, and the marking's column there is

``u_k = u0 + (r/h) d_k + H_b x``  with  ``H_b = [ r/h, f, f Z/2, f Z^2/6 ]``

so the measurement is linear in the state. The column slope of the marking, in columns per image row, is

``s_k = (d_k + y0)/h - (f Z/2 c0 + 2 f Z^2/6 c1) / r``.

The fixed-point formats of every quantity, and the exact order of operations, are given in the section
Filter arithmetic.

Frame schedule
--------------

Bands are programmed top to bottom. Band ``b`` captures rows ``R_b`` and ``R_b + 1`` into macros ``2b`` and
``2b + 1``. Band 5 is the bottom band.

1. A start of frame (a ``pix_tuser`` beat) aborts any correlation of the last frame and empties the
   measurement queue. A running scalar update finishes. If the last frame's record has not been captured,
   it is captured now, flagged as a short frame.
2. The core then requests the configuration transfer from the APB domain. Every request is answered, with
   the update bit as sampled once on arrival. A start of frame that comes before the last one's transfer
   waits for a transfer of its own, and starts are served in order. With the bit set the core loads its shadows, otherwise it keeps
   them and the record says so.
3. If tracking is enabled, the filter runs the time update, the band geometry and the projection of the 24
   markings, and marks the projection table ready. This takes 600 cycles or fewer.
4. Each band is correlated once its band is complete (the write enable of the last word of macro ``2b + 1``)
   and the table is ready, bands strictly in order 0 to 5. A band costs ``4 ceil(512/P)`` cycles plus one
   pipeline fill.
5. Peak select turns each marking's scores into an accepted measurement or a rejection. Accepted
   measurements enter a four-entry queue, tagged with band and marking, and the filter takes them in order,
   one scalar update of 96 cycles or fewer each. When the queue is full, the correlator waits.
6. The 640-cycle timer starts at the completion of band 5. When every band that completed in the frame has
   been correlated, the queue is empty and the filter is idle, the record is captured. The record leaves at
   the timer's end whether or not the work has finished; if it had not, the state is captured then and the
   record is flagged as an overrun.

The 640 cycles count from the clock edge at which the bottom band's last pixel is accepted to the first edge
at which ``rec_tvalid`` is high at the port. Band completion and the timer start are taken from the band's
own last write enable, never recomputed from the programmed rows. If the frame ends (the row count reaches
the active height, or a start of frame arrives) before band 5 completes, the timer starts at that event
and the record is flagged as a short frame. The frame-end event of the row count passes through the same
pipeline as the write enable, and where both arrive in one cycle the band completion wins, so a bottom band
on the last active rows is an ordinary frame.

Legal configuration
-------------------

On the rows actually captured: ``R_0 >= 2``, ``R_(b+1) >= R_b + 2``, ``R_5 + 1 < H`` (active height), at least 320
cycles from one line's first pixel to the next line's, at least 700 cycles from the bottom band's last pixel to the
next start of frame, the active width a multiple of 4 from 16 to 2,048, and every ``R_b`` below the horizon row by at
least the minimum given in Filter arithmetic. Outside these limits every tracked frame still sends its record
or counts it as dropped, and nothing hangs. No flag marks a configuration as illegal. Each flag is set only where its own rule applies, so a frame with band 0 on row 0 or 1, with bands
less than 8 rows below the horizon or with a width of 12 can send a record with no flag set. The state fields of
such records are not specified. The first frame back within the limits starts clean, except that the state, and
the results that depend on it, stay unspecified until tracking restarts.

Band rows closer than two rows apart, equal or out of order are the one exception. They only crowd the schedule:
every band is still captured, and correlated once complete, strictly in band order, and the correlator waits
while the measurement queue is full. The record is then exact unless it is flagged as an overrun or a short frame.

Ingest
------

A beat is accepted at a rising edge of ``clk`` at which ``pix_tvalid`` and ``pix_tready`` are high. We call that
edge the beat's acceptance edge ``A``. ``pix_tready`` is a register that rises one cycle after the core reset is
released, so the stream is never stalled while the core runs. A beat with ``pix_tuser`` starts a frame: it is
pixel 0 of row 0. Every accepted beat advances the column, and a beat with ``pix_tlast`` ends the row. Column ``c``
of a row is packed into word ``c >> 2`` at byte ``c & 3`` (pixel ``4w`` in bits 7:0). A word is written when its
fourth pixel arrives, if it lies inside the active width (``c < W``) and its row is below the active height
``H``. The partial word at the end of a short row and every column at or beyond ``W`` are not written. Column
and row counters stop at 4,095.

Before the first start of frame after a core reset, beats are counted but nothing is written and no fault is
flagged. That start of frame is not checked for ``sof_in_line`` either, so a stream joined in mid-frame starts
clean.

The frame ends at the ``pix_tlast`` that ends row ``H - 1`` (``wr_fend``), whether or not that beat also writes
a word.

Stream faults are flagged with a pulse each and collected in the record (section Record output):

* ``sof_in_line``, a start of frame while the column is not 0;
* ``line_length``, a ``pix_tlast`` on a column other than ``W - 1``, or column ``W - 1`` without ``pix_tlast``.
  A row that runs long is flagged twice, at column ``W - 1`` and at its ``pix_tlast``.

The row ends at ``pix_tlast`` alone, and the counters resynchronise at the next ``pix_tlast`` or ``pix_tuser``.

Every event leaves the ingest at a fixed number of edges after ``A``. The write bus and the row counter
``line_row`` are the only paths from the pixel port to the line buffers.

======================================= ====================================
signal                                  register set by edge
======================================= ====================================
``sof_evt``                             ``A``
``wr_*``, ``flt_sof_in_line``,          ``A + 1``
``flt_line_len``
``line_row``, at a row change           ``A + 1``
``capture_row``                         ``A`` (line buffers)
``row_match``                           ``A + 1`` (line buffers)
``band_done``, ``frame_end``            ``A + 2`` (line buffers)
macro write                             ``A + 3`` (line buffers)
``rec_tvalid`` of the record            ``A + 639`` (record output)
======================================= ====================================

Line buffers
------------

Each ``lb_sram`` wraps one RM_IHPSG13_1P_512x32_c2_bm_bist. BIST inputs are tied low, ``A_BIST_EN`` low,
``A_BM`` all ones and ``A_DLY`` high. In ``test_mode`` every macro is disabled (``A_MEN`` low), so nothing is
written or read.

A word of row ``r`` is written into macro ``2b`` when ``r == R_b`` and into macro ``2b + 1`` when
``r == R_b + 1``, both compared in 12-bit arithmetic. The row passes two registers. ``capture_row`` loads
``line_row`` in every cycle, and the compares of ``capture_row`` with the shadows are registered in every
cycle into ``row_match``, one bit a macro. A macro's write enable is its ``row_match`` bit and ``wr_valid``,
registered again, so the row and the compares each have a cycle of their own and the enables reach the
macros at edge ``A + 3``:

======= ====================================================================
edge    register
======= ====================================================================
``A``   ``capture_row``, from ``line_row`` in the cycle before ``A``
``A+1`` ``row_match``, and the write bus (``wr_valid``, ``wr_last``)
``A+2`` write enables and ``band_done``
``A+3`` macro write
======= ====================================================================

This relies on ``line_row`` running ahead of the write bus. It changes only at edge ``E + 1`` of a beat
accepted at ``E`` with ``pix_tlast`` (to the next row) or ``pix_tuser`` (to row 0), and a word is complete
only with its fourth pixel. So ``line_row`` must hold the word's row in the cycle before ``A``, which holds
in every case:

* The first word after a start of frame. The ``pix_tuser`` beat at ``A0`` is pixel 0, so the word's last
  pixel comes at ``A >= A0 + 3``, and ``line_row`` holds row 0 from ``A0 + 1 <= A - 2``, one cycle to spare.
* The first word after a line end. The ``pix_tlast`` beat comes at ``E <= A - 4``, and ``line_row`` holds the
  new row from ``E + 1 <= A - 3``.
* The last word of a row. Its last pixel is the ``pix_tlast`` beat at ``A``, so ``line_row`` changes at
  ``A + 1`` and still holds the old row before ``A``.
* A missing ``pix_tlast``. The row does not change, and the words beyond ``W`` are not written.
* An extra ``pix_tlast`` inside a word. The column restarts at 0, the partial word is never complete, and the
  next word is a first word after a line end. A ``pix_tlast`` on the fourth pixel of a word is the last word
  of a row.
* A start of frame in the middle of a row. The ``pix_tuser`` beat is pixel 0 of row 0 whatever the column,
  so it is the first case. A word completed by the beat just before it changes its row no sooner than
  ``A + 2``.

In none of these cases does ``line_row`` change at the edge ``A`` itself, because the beat before a word's last
pixel is a pixel of the same word and carries neither ``pix_tlast`` nor ``pix_tuser``. ``line_row`` therefore
holds the word's row in both cycles around ``A``. ``capture_row`` and ``row_match`` have no clock gate, because a
new row or a new set of shadows must reach them before the next word whatever the beats in between.

``band_done[b]`` is set by edge ``A + 2`` for the beat that writes word ``W/4 - 1`` into macro ``2b + 1``, in
the same cycle as that write enable and from the same ``row_match`` bit. ``frame_end`` follows ``wr_fend``
through the same register, so the two are high in the same cycle when the bottom band ends on row ``H - 1``.

Each macro does one access a cycle. Capture writes always win, correlator reads take the other cycles, and a
debug read takes a cycle that neither uses. A correlator read passes five registers:

======= ================================================================
edge    register
======= ================================================================
``T``   request (``rd_req``, ``rd_band``, ``rd_addr0``, ``rd_addr1``)
``T+1`` issue, one set per channel, next to the macros
``T+2`` macro read (``rd_addr0`` in macro ``2b``, ``rd_addr1`` in macro ``2b + 1``)
``T+3`` capture flops at the macro pins, fed straight from ``A_DOUT``
``T+4`` channel merge register, giving ``rd_valid``, ``rd_data`` and ``rd_collide``
======= ================================================================

So ``rd_valid`` is high exactly five cycles after ``rd_req``, for every request. ``rd_data`` holds the row 1
word in bits 63:32 and the row 0 word in bits 31:0, and is zero whenever ``rd_valid`` is low. A read of band 6
or 7 returns zero. A read whose macro cycle meets a capture write on either macro of its band returns zero in
all 64 bits with ``rd_collide`` high, and the frame's record flags ``read_collision`` (this happens only outside
the legal configuration). The capture flops of each band are clock-gated and load only in the cycle after
their band was read.

The macros stand in two pin channels. Channel 0 holds bands 0, 1 and 2, channel 1 bands 3, 4 and 5. Each
channel's read data is merged and registered at the channel's east mouth, and ``rd_data`` selects the channel
of the correlator's read.

A ``dbg_req`` pulse takes ``dbg_macro`` and ``dbg_addr`` into the line buffers. The read is issued in the
first cycle in which that macro is not written and its channel has no correlator read at the issue register,
so it never meets correlator data in the merge register. Four cycles after the issue, ``dbg_rdata`` is loaded
from the merge register and ``dbg_ack`` pulses. ``dbg_rdata`` holds until the next acknowledge. A macro number
of 12 to 15 is acknowledged with zero data at once. A capture write takes one cycle in four of its macro,
and the correlator leaves two consecutive cycles free after every 14 reads of a channel (section Window
fetch), so the debug read waits at most 15 cycles before it is issued.

Correlator
----------

For band ``b`` and marking ``k`` the projection table gives the predicted column ``col`` (integer, rounded) and
the integer slope ``s0`` (rounded, limited to -6 to +6), and a valid bit. The marking has 128 positions ``p`` and
four templates ``t``. The template at position ``p`` has its first tap at column ``c_p = col - 68 + p`` and
eight taps ``j = 0..7`` with the ternary weights ``K = [-1, -1, 0, +1, +1, 0, -1, -1]``. Row 0 is ``R_b``; row 1
is ``R_b + 1`` shifted by ``delta_t = s0 - 1 + t``:

``score(p, t) = sum_j K_j ( pix0[c_p + j] + pix1[c_p + j + delta_t] )``

A score is a 13-bit signed value. The pair ``(p, t)`` is valid when every pixel it touches lies inside the
active width: ``c_p + min(0, delta_t) >= 0`` and ``c_p + 7 + max(0, delta_t) <= W - 1``. A marking whose table
entry is invalid has no valid pair.

The scores are evaluated in the order marking, position, template, ``P`` a cycle. Score ``n`` of a marking is
position ``n >> 2``, template ``n & 3``.

Band order
~~~~~~~~~~

The correlator latches every ``band_done`` pulse and correlates the bands strictly in the order 0 to 5. Band
``b`` starts once it has completed, band ``b - 1`` has started, and ``proj_ready`` is high. A band that completes
while an earlier one is still pending waits for it, and a second ``band_done`` for a band that has already
started is ignored. Within a band the markings run in the order 0 to 3. ``frame_abort`` forgets every band,
drops the markings in flight and the reads still returning, and returns to band 0.

Window fetch
~~~~~~~~~~~~

The correlator reads each table entry once, through ``pt_band`` and ``pt_mark``, which are answered in the same
cycle. A valid marking then fetches 36 consecutive words of each row: row 0 from word ``floor((col - 68)/4)``
on ``rd_addr0`` and row 1 from word ``floor((col - 69 + s0)/4)`` on ``rd_addr1``. A word outside 0 to
``W/4 - 1`` is taken as zero, and a request in which both words lie outside is not issued (``rd_req`` stays
low in its cycle). The data is taken from ``rd_data`` in the fifth cycle after the request, and ``rd_collide``
is not used by the correlator. An invalid marking reads nothing.

The marking in the lanes has first call on the read cycles, and the next marking's first words are fetched in
the cycles it leaves free, so consecutive markings follow each other without a gap. After 14 consecutive
cycles with ``rd_req`` high the correlator leaves two cycles free. A capture write can take only one of them,
so a debug read of a macro that is being captured still finds a cycle. With a single free cycle in 16 the
free cycles fell on the same phase of the 4-cycle write pattern every time, and a debug read waited up to 32
cycles (20 ``pclk``) while the correlator read back to back (bench run ``debug_step``). The correlator reads in up to 36 of the 43 cycles of a marking at ``P = 12``, so the
free cycles are fewer than one in four there.

Score stream
~~~~~~~~~~~~

Each beat carries ``P`` consecutive scores of one marking. A valid marking has ``ceil(512/P)`` beats on
consecutive cycles, beat ``i`` with ``sc_base = iP``. An invalid marking is sent as a single beat with
``sc_first`` and ``sc_last`` high and no ok bit. The correlator starts a marking only in a cycle in which
``pk_ready`` is high, and its first beat reaches peak select three cycles later.

===================== ============================================================================
signal                meaning
===================== ============================================================================
``sc_valid``          a beat
``sc_base[9:0]``      score index ``n`` of lane 0
``sc_score``          lane ``l`` in bits ``13l + 12 : 13l``: score ``sc_base + l``, 13-bit signed,
                      undefined where its ok bit is low
``sc_ok[P-1:0]``      the pair of lane ``l`` is valid; low for every index above 511
``sc_first``          first beat of the marking (``sc_base`` is 0)
``sc_last``           last beat of the marking
``sc_band``           band, with ``sc_mark`` the marking and ``sc_col`` its table column
===================== ============================================================================

A band of four valid markings that starts while the correlator is idle and ``pk_ready`` is high takes exactly
``4 ceil(512/P) + 13`` cycles, from its first ``rd_req`` to its last beat, both included. The 13 cycles are the
fill: the five reads of the first words, the read latency of the last of them, and the start, window and lane
stages. A band whose ``band_done`` has arrived by then follows the band before it without a gap.

=== ================= ==============
P   beats per marking band cycles
=== ================= ==============
6   86                357
8   64                269
10  52                221
12  43                185
=== ================= ==============

An invalid marking takes one beat, and the valid marking after it pays the fill again.

``corr_idle`` is low from the cycle of a ``band_done`` pulse for a band that has not started until the sixth
cycle after the last beat, which is the cycle in which peak select shows the result of the last marking. It
also stays low while a completed band waits for ``proj_ready`` or for an earlier band.

Peak select
-----------

* ``S(p)`` is the largest valid score at position ``p``; a position with no valid template has no score.
* The best position ``p*`` has the largest ``S``, the lowest ``p`` on a tie.
* The positions form 16 blocks of eight. The runner-up is the largest ``S`` in the blocks ``i`` with
  ``|i - (p* >> 3)| >= 2``. It may not exist.
* The marking is accepted when it has a valid position, ``S(p*) >= SCORE_MIN`` and, where a runner-up exists,
  ``S(p*) - runner_up >= MARGIN_MIN``. ``SCORE_MIN`` is signed and ``MARGIN_MIN`` unsigned, both 13 bits.
* The measured column is ``z = col - 64 + p*``, the column of tap 4, as 13-bit two's complement. For a valid
  position it lies between 4 and 2,044.

An accepted marking enters the measurement queue with its band, marking and ``z``. The result of a marking,
its queue entry and its result bits, is visible in the sixth cycle after its ``sc_last`` beat. Peak select
keeps only the largest ``S`` of each block and the four largest block maxima, which is exact because the
runner-up excludes at most three blocks.

The queue holds four entries in the order of the markings. ``mq_pop`` with the queue empty is ignored, and a
push and a pop in one cycle both take effect. A marking holds a place in the queue from its first beat until
its result, accepted or not, and ``pk_ready`` is high while the entries and the held places number fewer than
four. So a result always finds room, and the correlator waits instead.

===================== ============================================================================
result                meaning
===================== ============================================================================
``res_valid[4b+k]``   marking ``k`` of band ``b`` had a valid position
``res_accept[4b+k]``  marking ``k`` of band ``b`` was accepted
``res_bottom_col``    bits ``16k + 15 : 16k``: ``z`` of band 5, marking ``k``, sign-extended; zero
                      without a valid position
``res_bottom_score``  bits ``16k + 15 : 16k``: ``S(p*)`` of band 5, marking ``k``, sign-extended;
                      ``16'h8000`` without a valid position
``res_collide``       ``rd_collide`` was seen since the last ``res_clear``
===================== ============================================================================

A core reset and ``res_clear`` set every result to its value without a valid position and clear
``res_collide``. A result or an ``rd_collide`` in the cycle of ``res_clear`` is kept, so it belongs to the next
record. ``frame_abort`` empties the queue and drops the markings in progress, and the results already gathered
stay until ``res_clear``.

Record output
-------------

The record output opens a frame at ``frame_track`` and starts the 640-cycle timer at the frame's end. It
captures the record into a clock-gated buffer when the work of the frame is done, and sends it at the timer's
end through a registered output slice.

The frame number counts ``sof_evt`` since the core reset, this frame's included, so the first frame after a
reset is frame 1. It is taken at ``frame_track``. A ``frame_track`` that arrives while ``snap_pending`` is high
is ignored. ``snap_pending`` is high from ``frame_track`` until the record has been captured or dropped.

The filter counts the starts of frame that still wait for their transfer in ``sof_waiting`` (0 to 3). A
``frame_track`` while ``sof_waiting`` is not zero, or in the cycle of a ``sof_evt``, belongs to a frame that a
later start of frame has already ended. Its frame number is the count less ``sof_waiting``, and the frame
ends in the next cycle as at a ``sof_evt`` (preset 637, ``short_frame``), so it is dropped while the timer runs
for the previous record and captured otherwise. A start of frame that finds three waiting gives up the oldest
of them (``sof_lost``). That frame gets no transfer and counts as one dropped record at once, without a
``stat_valid`` of its own, so ``STATUS`` shows it at the next capture or drop.

Timer
~~~~~

The open frame ends at the first of these events. Events in one cycle are taken in the order of the table.

==================== ============= ========== ====================
event                sampled at    preset     ``short_frame``
==================== ============= ========== ====================
``band_done_last``   ``A + 3``     635        no
``frame_end``        ``A + 3``     635        yes
``sof_evt``          ``A + 1``     637        yes
==================== ============= ========== ====================

``A`` is the acceptance edge of the pixel that caused the event (section Ingest). The timer loads the preset
at the edge that samples the event and counts down by one each cycle. The record is launched at the edge at
which the timer reads zero, which sets ``rec_tvalid`` by edge ``A + 639``, so the controller first samples it
high at edge ``A + 640``. A start of frame that arrives after ``band_done_last`` while the record still waits
for its capture also sets ``short_frame``.

Capture
~~~~~~~

While the record waits, it is captured at the first edge at which ``rec_tvalid`` is low and one of these holds:

* the timer reads 630 or less and the work is done (``corr_idle`` high, ``mq_valid`` low, ``kf_idle`` high);
* the timer reads 630 or less, a start of frame has been seen since the end event, and ``kf_idle`` is high;
* the timer reads 2, whatever the work. The record then flags ``overrun`` unless one of the first two held.

The first five cycles after the end event are skipped so that ``corr_idle`` and ``kf_idle`` have seen the
band that ended the frame. The buffer takes state, results and flags at the capture edge. ``rec_capture`` is
high in the next cycle and ``res_clear`` in the cycle after.

A record is dropped, and never captured, in two cases. If the previous record is still in the output slice
(``rec_tvalid`` high) when the timer reads 2, the waiting record is dropped. If a new frame ends while the
timer still runs for the previous record, the new frame's record is dropped at that event. A drop pulses
``res_clear`` and ``stat_valid`` as a capture does, but not ``rec_capture``, and counts one more dropped
record (saturating at 255). The count is cleared when a record is launched, and beat 0 of that record carries
the count as it stood just before.

Flags
~~~~~

==== ================== ===============================================================
bit  flag               value at the capture or drop
==== ================== ===============================================================
0    ``short_frame``    the frame ended at ``frame_end`` or ``sof_evt``, or a start of
                        frame came before the capture
1    ``overrun``        the timer read 2 with the work not done, at a capture or a drop
2    ``no_update``      ``st_no_update``
3    ``sof_in_line``    a ``flt_sof_in_line`` pulse since the last capture or drop,
                        that cycle included
4    ``line_length``    a ``flt_line_len`` pulse since the last capture or drop,
                        that cycle included
5    ``read_collision`` ``res_collide``
6    ``restart``        ``st_restart``
==== ================== ===============================================================

Beat 0 carries the number of bits set in ``res_accept``. Beats 1 to 5 are built from ``st_*``, ``res_valid``
and ``res_accept``, and beats 6 and 7 are ``res_bottom_col`` and ``res_bottom_score`` as peak select gives them.

Output slice
~~~~~~~~~~~~

The slice holds one beat. ``rec_tready`` reaches the slice registers alone, and it is the last select in front
of each of them (``rec_tvalid``, ``rec_tlast``, ``rec_tdata`` and the beat count). The slice forms both next
states first, one for ``rec_tready`` low and one for high, and keeps them as nets, so that synthesis cannot fold
the input into the beat increment or the launch. The input arrives 4.6 ns after the clock, which leaves 1.88 ns
at 6.734 ns and 3.57 ns at 8.417 ns before uncertainty and setup, so only the input's fanout and that select
stand between the pin and the registers. Beat ``i + 1`` follows at the edge
that accepts beat ``i``, ``rec_tlast`` is high with beat 7, and ``rec_tdata`` keeps beat 7 after the record.
``rec_tready`` is never used to gate a clock.

Status
~~~~~~

``stat_valid`` pulses in the cycle after each capture or drop. With it, ``stat_flags`` holds the record's
flags, ``stat_frame`` its frame number, ``stat_accepted`` its accepted count and ``stat_dropped`` the dropped
count after that event. The values hold until the next pulse.

Filter arithmetic
-----------------

The filter works on 24-bit two's-complement numbers. Every quantity has its own binary point, given below as
the number of fractional bits ``F`` (the stored integer is the value times ``2^F``). The binary points were
chosen so that the production camera (1,280 x 960, ``f`` near 1,000 px, ``h`` near 1.2 m, speeds to 50 m/s,
yaw rates to 0.5 rad/s, 60 frames/s) and the short test raster (width 256, height near 64, horizon near
row 0, ``f`` near 200) both work without a change of format. The state vector is ``x = (y0, psi, c0, c1)``
and is stored as ``X0`` to ``X3``.

Number formats
~~~~~~~~~~~~~~

Configuration registers (the shadows as the core sees them, bits 23:0 of each register):

============== ========= ======= ==== ================================ ===========================
register       symbol    unit    F    legal range                      production example
============== ========= ======= ==== ================================ ===========================
``CAM_FOCAL``  ``f``     px      8    64 to 1,280, ``f h <= 1,536``    1,000 px = 256,000
``CAM_U0``     ``u0``    px      8    format                           640 px = 163,840
``CAM_V0``     ``v0``    row     8    format                           479.5 = 122,752
``CAM_HEIGHT`` ``h``     m       20   0.5 to 3.99                      1.2 m = 1,258,291
``LANE_WIDTH`` ``w``     m       16   2 to 6                           3.5 m = 229,376
``FRAME_DT``   ``dt``    s       23   0 to 0.25                        1/60 s = 139,810
``SPEED``      ``v``     m/s     16   ``abs(v dt) < 8 m``              30 m/s = 1,966,080
``YAW_RATE``   ``omega`` rad/s   20   ``abs(omega dt) < 2 rad``        0.1 rad/s = 104,858
``Q_Y0``       ``q0``    m2      24   0 to format, as ``P00``          (0.01 m)^2 = 1,678
``Q_PSI``      ``q1``    rad2    30   0 to format, as ``P11``          (0.001 rad)^2 = 1,074
``Q_C0``       ``q2``    1/m2    42   0 to format, as ``P22``          (1e-5 /m)^2 = 440
``Q_C1``       ``q3``    1/m4    56   0 to format, as ``P33``          (1e-7 /m2)^2 = 721
``MEAS_R``     ``R``     px2     6    1 to 1,024                       (1.5 px)^2 = 144
``P0_Y0``      ``p0_0``  m2      24   0 to format, as ``P00``          (0.3 m)^2 = 1,509,949
``P0_PSI``     ``p0_1``  rad2    30   0 to format, as ``P11``          (0.02 rad)^2 = 429,497
``P0_C0``      ``p0_2``  1/m2    42   0 to format, as ``P22``          (5e-4 /m)^2 = 1,099,512
``P0_C1``      ``p0_3``  1/m4    56   0 to format, as ``P33``          (5e-6 /m2)^2 = 1,801,440
============== ========= ======= ==== ================================ ===========================

``YAW_RATE`` is positive when the vehicle turns toward positive ``y0`` (to the right). ``Q_*`` are the
process noise added once per frame, not per second.

State and covariance:

======== ======================== ================ ======= ===============
name     quantity                 F                unit    range
======== ======================== ================ ======= ===============
``X0``   ``y0``                   16               m       +-128
``X1``   ``psi``                  22               rad     +-2
``X2``   ``c0``                   27               1/m     +-0.0625
``X3``   ``c1``                   32               1/m2    +-0.00195
``Pij``  covariance, ``i <= j``   24 + k_i + k_j           ``k = (0, 3, 9, 16)``
======== ======================== ================ ======= ===============

The covariance is symmetric and only its ten elements with ``i <= j`` are kept (``P00``, ``P01``, ``P02``,
``P03``, ``P11``, ``P12``, ``P13``, ``P22``, ``P23``, ``P33``). The offsets ``k`` act as a normalisation of the
state (1 m, 1/8 rad, 2^-9 /m and 2^-16 /m2 per unit), so every element has about the same relative precision.
The diagonal formats are 24, 30, 42 and 56 fractional bits, which allow standard deviations up to 0.70 m,
0.088 rad, 1.4e-3 /m and 1.1e-5 /m2.

Intermediates:

========== ==================================== ======== =======
name       meaning                              F        unit
========== ==================================== ======== =======
``D``      distance driven in a frame, ``v dt`` 20       m
``D2``     ``D^2/2``                            18       m2
``D3R``    ``D/3``                              20       m
``D3``     ``D^3/6``                            16       m3
``WDT``    heading change, ``omega dt``         22       rad
``FH``     ``f h``                              12       px m
``FH3``    ``f h / 3``                          12       px m
``F2H``    ``f^2 h / 2``                        3        px2 m
``INVH``   ``1/h``                              21       1/m
``DKk``    marking offset ``d_k``               16       m
``r_b``    ``R_b - v0``                         8        row
``H0_b``   ``r_b / h``                          11       px/m
``H2_b``   ``f Z_b / 2``                        4        px m
``Z3``     ``Z/3`` of the band being projected   16       m
``H3_b``   ``f Z_b^2 / 6``                      0        px m2
``INVR``   ``1/r`` of the band being projected  25       1/row
``BASE``   ``u0 + H_b x`` of the band           8        px
``CT``     ``f Z/2 c0 + 2 f Z^2/6 c1``          12       px
``SB``     ``y0/h - CT/r`` of the band          16       px/row
``U``      marking column ``u_k``               8        px
``SL``     marking slope ``s_k``                16       px/row
``ZM``     measured column ``z``                8        px
``E``      innovation ``z - u_k``               8        px
``PHi``    ``(P H')_i``                         17 + k_i
``S``      ``H P H' + R``                       6        px2
``KGi``    gain ``PH_i / S``                    22 + k_i
========== ==================================== ======== =======

Constants used as operands: ``ONE`` (1, F = 0), ``THREE`` (3, F = 0) and ``THIRD`` (5,592,405, F = 24).
A band row ``ROW_b`` enters as ``R_b`` with F = 8.

Operations
~~~~~~~~~~

The datapath has one operation, a rounded multiply with an optional accumulation. With operands ``a`` and
``b`` and the instruction's shift ``s`` (0 to 63):

1. ``p = a b``, exact (48 bits).
2. ``t = floor((p + 2^(s-1)) / 2^s)`` for ``s >= 1``, ``t = p`` for ``s = 0``. This is rounding to nearest
   with halves rounded up.
3. ``t`` is saturated to 24 bits (``-2^23`` to ``2^23 - 1``).
4. The destination ``d`` receives one of ``t`` (set), ``d + t`` (add), ``d - t`` (subtract) or ``-t``
   (negate), each saturated to 24 bits again.

The programs below write the operation as ``d = a x b >> s``, ``d += a x b >> s``, ``d -= a x b >> s`` and
``d = -(a x b >> s)``. The shift in every line follows from the formats, ``s = F_a + F_b - F_d``, plus one
where a line halves its product and minus one where it doubles it, so a line can be checked against the
tables. The reciprocal of a value with ``F_a`` fractional bits counts as having ``44 - F_a - n``. An add or subtract into a state or covariance register may follow any
operation. An add or subtract into any other destination only directly follows an operation with the same
destination, because the datapath takes the old value from its own output there.

The reciprocal unit computes, for a 24-bit operand ``a``,

* ``n = 23 - L`` with ``L`` the bit length of ``a`` (``2^(L-1) <= a < 2^L``), so ``0 <= n <= 22``, and
* ``RQ = floor(2^44 / (a 2^n))``, so ``2^21 < RQ <= 2^22``.

Then ``1/a = RQ 2^(n-44)`` to within one unit of ``RQ``. For ``a <= 0`` the result is ``RQ = 0`` and
``n = 0``. An operation marked ``s - n`` uses the exponent of the last reciprocal, and a negative ``s - n``
is taken as zero. A reciprocal is ready 25 cycles after it starts, and the programs keep other operations
running meanwhile.

Programs
~~~~~~~~

The sequencer runs fixed programs from a ROM. Operations issue in program order, one a cycle. A dependent
operation waits until the operation it depends on has written its result, so the results follow from the
lists alone and never from the timing. The filter's reference model (``model/rmt/filter.py``) runs the same
lists and is bit-exact to the RTL. Names follow the tables above. A suffix ``_b`` or ``_p`` selects a
band's register, ``DKk`` the marking's offset, and ``U_pk`` and ``SL_pk`` are the column and slope inputs of
table entry ``4p + k``.

**Frame setup.** This runs at every tracked frame.

::

    reciprocal of h
    FH    = f x h >> 16
    DK0   = -(w x THREE >> 1)
    DK1   = -(w x ONE >> 1)
    DK2   = w x ONE >> 1
    DK3   = w x THREE >> 1
    for b = 0 to 5:
        H0_b  = ROW_b x ONE >> 0
        H0_b -= v0 x ONE >> 0              (row check of band b)

``H0_b`` holds ``r_b`` until the band loop converts it. The row check sets band ``b`` usable when
``r_b >= 8`` rows (2,048 in its format).

**Time update.** This runs at every tracked frame except a restart. The state comes first, in an order
that reads every element before the element itself is changed:

::

    D     = v x dt >> 19
    WDT   = omega x dt >> 21
    D2    = D x D >> 23
    D3R   = D x THIRD >> 24
    X0   += D x X1 >> 26
    X1   -= WDT x ONE >> 0
    D3    = D2 x D3R >> 22
    X0   += D2 x X2 >> 29
    X1   += D x X2 >> 25
    X1   += D2 x X3 >> 28
    X2   += D x X3 >> 25
    X0   += D3 x X3 >> 32

The covariance becomes ``F P F' + Q`` with ``F`` the clothoid transition over ``D``. The rows are done first
(``T = F P``, written in place), then the columns (``T F'``), then the noise:

::

    P00 += D x P01 >> 23     P00 += D2 x P02 >> 27     P00 += D3 x P03 >> 32
    P01 += D x P11 >> 23     P01 += D2 x P12 >> 27     P01 += D3 x P13 >> 32
    P02 += D x P12 >> 23     P02 += D2 x P22 >> 27     P02 += D3 x P23 >> 32
    P03 += D x P13 >> 23     P03 += D2 x P23 >> 27     P03 += D3 x P33 >> 32
    P11 += D x P12 >> 26     P11 += D2 x P13 >> 31
    P12 += D x P22 >> 26     P12 += D2 x P23 >> 31
    P13 += D x P23 >> 26     P13 += D2 x P33 >> 31
    P22 += D x P23 >> 27
    P23 += D x P33 >> 27

    P00 += D x P01 >> 23     P00 += D2 x P02 >> 27     P00 += D3 x P03 >> 32
    P01 += D x P02 >> 26     P01 += D2 x P03 >> 31
    P02 += D x P03 >> 27
    P11 += D x P12 >> 26     P11 += D2 x P13 >> 31
    P12 += D x P13 >> 27
    P22 += D x P23 >> 27

    P00 += q0 x ONE >> 0
    P11 += q1 x ONE >> 0
    P22 += q2 x ONE >> 0
    P33 += q3 x ONE >> 0

The lines run left to right and then down.

**Band geometry and projection.** These run in one loop over ``b = 0`` to 6, so that the projection of
band ``p = b - 1`` runs while the reciprocal of band ``b`` is computed. Three constants come first. In the
loop, lines marked G run for ``b <= 5`` and lines marked P for ``b >= 1``.

::

    FH3   = FH x THIRD >> 24
    F2H   = f x FH >> 18
    INVH  = RQ x ONE >> 3 - n              (the reciprocal of h from the frame setup)

    G  reciprocal of H0_b                  (r_b)
    P  H0_p   = H0_p x INVH >> 18          (r/h)
    P  H3_p   = H2_p x Z3 >> 20            (f Z^2/6 from f Z/2 and Z/3)
    P  BASE   = u0 x ONE >> 0
    P  BASE  += f x X1 >> 22
    P  BASE  += H2_p x X2 >> 23
    P  BASE  += H0_p x X0 >> 19
    P  BASE  += H3_p x X3 >> 24
    P  CT     = H2_p x X2 >> 19
    P  CT    += H3_p x X3 >> 19
    P  U_p0   = BASE x ONE >> 0
    P  U_p0  += H0_p x DK0 >> 19
    P  U_p1   = BASE x ONE >> 0
    P  U_p1  += H0_p x DK1 >> 19
    P  SB     = X0 x INVH >> 21
    P  SB    -= CT x INVR >> 21
    P  U_p2   = BASE x ONE >> 0
    P  U_p2  += H0_p x DK2 >> 19
    P  U_p3   = BASE x ONE >> 0
    P  U_p3  += H0_p x DK3 >> 19
    P  SL_pk  = SB x ONE >> 0              (k = 0 to 3, each pair in turn)
    P  SL_pk += DKk x INVH >> 21
    G  INVR   = RQ x ONE >> 11 - n
    G  H2_b   = F2H x RQ >> 35 - n
    G  Z3     = FH3 x RQ >> 32 - n

**Scalar update.** This runs once for each measurement taken from the queue, with ``b`` and ``k`` its band and
marking. The measured column enters as ``ZM = 256 z``.

::

    PHi   = Pi0 x H0_b >> 18               (i = 0 to 3, with Pji = Pij)
    PHi  += Pi1 x f >> 18
    PHi  += Pi2 x H2_b >> 20
    PHi  += Pi3 x H3_b >> 23
    S     = R x ONE >> 0
    S    += H0_b x PH0 >> 22
    S    += f x PH1 >> 22
    S    += H2_b x PH2 >> 24
    S    += H3_b x PH3 >> 27
    reciprocal of S
    E     = ZM x ONE >> 0
    E    -= u0 x ONE >> 0
    E    -= H0_b x DKk >> 19
    E    -= H0_b x X0 >> 19
    E    -= f x X1 >> 22
    E    -= H2_b x X2 >> 23
    E    -= H3_b x X3 >> 24
    KGi   = PHi x RQ >> 33 - n             (i = 0 to 3)
    Pij  -= KGi x PHj >> 15                (i <= j, in the order P00, P01, P02, P03, P11, ..., P33)
    X0   += KG0 x E >> 14
    X1   += KG1 x E >> 11
    X2   += KG2 x E >> 12
    X3   += KG3 x E >> 14

Projection table
~~~~~~~~~~~~~~~~

Each entry takes its column from the last value written to ``U_pk`` and its slope from ``SL_pk``:

* ``col = floor((U + 128) / 256)``, the column rounded to nearest, stored saturated to 13-bit signed;
* ``s0 = floor((SL + 2^15) / 2^16)`` limited to -6 to +6;
* ``valid`` is set when band ``p`` passed its row check (``r_p >= 8`` rows below the horizon) and
  ``-64 <= col <= W + 63`` before saturation. A marking further out has no position that the correlator
  could score.

Tracking, restart and the measurement queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The filter tracks from the first frame whose transfer leaves ``enable`` set after a core reset or after a
  frame with ``enable`` clear. That frame restarts: the state is set to zero and the covariance to
  ``diag(P0_Y0, P0_PSI, P0_C0, P0_C1)``, the time update is skipped, and the record flags ``restart``.
* A frame whose transfer leaves ``enable`` clear stops tracking. The projection table is not marked ready
  and measurements taken from the queue are dropped.
* Measurements are taken strictly in queue order, one scalar update each. The state and covariance in the
  record are the values after the last update of the frame.

Legal ranges
~~~~~~~~~~~~

The configuration is legal when every register is inside the range of its table above, and when

* every band row lies at least 8 and less than 2,000 rows below the horizon (``8 <= R_b - v0 < 2,000``),
* ``H P0 H' + R`` stays below 2^17 px2 for every band (the format of ``S``), which holds for the production
  example with a large margin.

A band with ``R_b - v0 < 8`` is still handled: its entries are invalid and it gets no measurements.
Results outside the formats saturate, so an illegal configuration gives a defined but unspecified state.

Datapath and cycle counts
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer fetches one ROM word a cycle and issues it unless one of its operands is still in the
multiplier or it needs a reciprocal that is not ready. Operands come from a register file of 47 words (state,
covariance, 11 scratch words, the four marking offsets and three geometry words per band) through two read
ports, and from the configuration shadows and constants. Every word of the register file and every field of
the projection table has its own clock gate, opened by its write, so no flop needs a hold multiplexer. At a
restart the state and covariance are loaded at the clock edge that starts the programs.

The multiplier has three pipeline stages and a rounding stage. Its operands are read one cycle before it, so
a dependent operation can issue five cycles after the one it depends on. A program ends at its end instruction
once no operation is left in the multiplier or the divider. Frame setup, time update and the
band loop must finish within 600 cycles of ``cfg_done``, and a scalar update within 96 cycles of its
``mq_pop``. The filter's unit bench measured 318 cycles from ``cfg_done`` to ``proj_ready`` for a frame with
a time update, and 76 cycles from ``mq_pop`` to ``kf_idle`` for every scalar update.

Clocks, resets and crossings
----------------------------

There are two asynchronous domains: ``core_clk`` on ``clk`` and ``apb_clk`` on ``pclk``. Each has an
``rst_sync`` (asynchronous assertion, synchronous release, bypassed in ``test_mode``). A reset of either
domain also clears both ends of every handshake, through a synchronized copy of the other domain's reset.
A core reset clears the valid bits of the projection table and of the correlator's window, lane and score
stages as it is asserted, without a clock edge.

Clock gating
~~~~~~~~~~~~

Clock gates are instantiated ``cg_icg`` cells (sg13g2_slgcp_1) with ``scan_en`` as test enable, so every
gated register is clocked in scan shift. A register behind a gate has no hold multiplexer, and its
asynchronous reset acts whether the gate is open or not. The gate's latch must hold the enable from the
falling edge before the clock edge at the gate, and the gate sits above its registers in the tree. So every
enable is a short decode of registers. The APB gates also decode the APB inputs, which leave 11 ns of the
20 ns period. ``rec_tready`` reaches no gate.

Release 1.0 gated the correlator, the filter registers, the projection table, the record buffer, the
capture flops of each band, the configuration shadows and the APB configuration registers. Its sign-off
power (run ``r12-signoff``) was 24.29 mW in the busiest window. Of that, 6.4 mW was taken by the 1,358
registers that took an enable through a feedback multiplexer on the free-running clock, and 4.2 mW by the
820 ungated registers without an enable. Release 1.1 therefore changes the RTL after the freeze as follows:

* Every group of eight or more registers that shares an enable is put behind a gate on that enable.
* A pipeline stage of eight or more registers is gated by the valid bit that loads it, where that bit is low
  in most cycles of the workload (activity table below). A gated stage is read only while its valid bit is
  set, so every port sees the same values in every cycle as in release 1.0.

The new gates are listed below. Names are below the unit instance. Counts are registers of the synthesized
netlist at ``P = 10``.

========== =============================== ============================================= ====================================== =======
unit       gate                            enable                                        registers                              count
========== =============================== ============================================= ====================================== =======
u_ingest   ``u_position_gate``             ``in_valid``, or reset                        ``column``, ``row``                    24
u_ingest   ``g_pack[k].u_pack_gate``       ``in_valid``, column bits 1:0 equal to k      byte k of ``pack`` (k = 0 to 2)        8 each
u_ingest   ``u_bus_gate``                  ``word_done``                                 ``wr_addr``, ``wr_data``               41
u_lb       ``u_write_gate``                ``wr_valid``                                  ``write_addr``, ``write_data``         41
u_lb       ``u_request_gate``              ``rd_req``                                    ``req_band``, ``req_addr0/1``          21
u_lb       ``g_issue[c].u_issue_gate``     a request of a band of channel c              ``issue_addr0/1[c]``                   18 each
u_lb       ``u_dbg_gate``                  ``dbg_req``                                   ``dbg_word``, ``dbg_hot``              21
u_lb       ``u_merge_gate``                a read of either channel (``cap_chan``,       ``merge[0]``, ``merge[1]``             128
                                           ``cap_read``)
u_lb       ``u_result_gate``               ``merge_dbg``                                 ``dbg_rdata``                          32
u_corr     ``u_grant_gate``                ``grant``                                     ``rd_band``, ``rd_addr0/1``, tag 0     30
u_corr     ``g_tag[s].g_later.u_tag_gate`` ``tag_valid[s-1]``                            tag stage s (s = 1 to 5)               9 each
u_corr     ``u_base_gate``                 ``issue`` or ``frame_abort``                  ``base``                               9
u_peak     ``u_stage1_gate``               ``sc_valid``                                  stage 1, ``g_carry.carry``             85
u_peak     ``u_stage2_gate``               ``stage1_valid``                              stage 2                                75
u_peak     ``u_stage3_gate``               ``stage2_valid``                              stage 3, ``best``, ``open_block``      66
u_peak     ``u_position_gate``             ``stage2_valid`` and ``best_wins``            ``best_position``                      8
u_peak     ``g_leader[i].u_leader_gate``   ``stage3_valid``, ``stage3_insert``,          leader i, value and block              17 each
                                           ``above[i]``
u_peak     ``u_stage4_gate``               ``stage3_valid`` and ``stage3_last``          stage 4                                40
u_peak     ``u_stage5_gate``               ``stage4_done``                               stage 5                                46
u_peak     ``g_entry[e].u_entry_gate``     ``stage5_done``, queue tail at e              queue entry e                          18 each
u_peak     ``u_result_gate``               ``res_clear`` or ``stage5_done``              ``res_valid``, ``res_accept``          48
u_peak     ``g_bottom[k].u_bottom_gate``   ``res_clear``, a result of band 5, marking    marking k of ``res_bottom_col`` and    32 each
                                           k, or reset                                   ``res_bottom_score``
u_kf       ``u_cg_fetch``                  ``start_frame``, ``start_update``, ``jump``,  ``pc``, ``ir``                         51
                                           ``advance``, or reset
u_kf       ``u_cg_queue``                  ``start_update``                              ``queue_band/mark/col``                18
u_kf       ``g_tag[i].u_cg``               ``issue_mul`` (i = 1), ``tag_valid[i-1]``     tag i fields (i = 1 to 5)              13 each
u_kf       ``u_mul.u_cg_op``               ``in_valid``                                  ``op_a``, ``op_b``, ``op_shift/mode``  56
u_kf       ``u_mul.u_cg_s1``               ``op_valid``                                  ``pp_*``, ``s1_shift/mode``            104
u_kf       ``u_mul.u_cg_s2``               ``s1_valid``                                  ``s2_sum/zero/shift/mode``             58
u_kf       ``u_mul.u_cg_s3``               ``s2_valid``                                  ``s3_term``, ``s3_mode``               26
u_kf       ``u_mul.u_cg_result``           ``s3_valid``                                  ``last_result``                        24
u_kf       ``u_recip.u_cg_operand``        ``start`` in ``IDLE``                         ``value``                              24
u_kf       ``u_recip.u_cg_normalise``      state ``NORMALISE``                           ``divisor``, ``exponent``              28
u_kf       ``u_recip.u_cg_divide``         state ``NORMALISE`` or ``DIVIDE``             ``remainder``, ``quotient``, ``count`` 51
u_kf       ``u_recip.u_cg_result``         state ``DIVIDE`` with ``count`` 0             ``mantissa``                           24
u_rec      ``u_count_gate``                ``sof_evt``                                   ``frame_count``                        16
u_rec      ``u_number_gate``               ``track_go``                                  ``frame_number``                       16
u_rec      ``u_timer_gate``                ``timer_start`` or ``timing``                 ``timer``                              10
u_rec      ``u_dropped_gate``              ``launch`` or ``drop``                        ``dropped``                            8
u_rec      ``u_status_gate``               ``close``                                     ``stat_*``                             34
u_rec      ``u_slice_gate``                ``launch`` or ``rec_tvalid``                  ``rec_tdata``                          64
u_apb      ``u_cg_response`` (``pclk``)    ``complete``                                  ``apb_prdata``, ``apb_pslverr``        33
u_apb      ``u_cg_last`` (``pclk``)        ``core_live_sync`` low, or ``stat_event``     ``reg_last``                           29
u_apb      ``u_cdc.u_cg_held``             ``apb_live_sync`` and ``stat_valid``          ``stat_held``                          35
u_apb      ``u_cdc.u_cg_address``          ``window_start``                              ``dbg_macro``, ``dbg_addr``            13
u_apb      ``u_cdc.u_cg_data``             ``window_load``                               ``window_data``                        32
========== =============================== ============================================= ====================================== =======

These 65 gates take 1,907 registers. Most lose their hold multiplexer. 120 keep a select behind the gate:
``res_valid`` and ``res_accept`` (one bit written per result), ``rec_tdata`` (``rec_tready`` stays the last
select in front of the output slice) and ``dropped`` (it holds at 255). The gates of release 1.0 keep their
names and their registers, ``u_apb.u_cg_img_size`` and ``u_apb.u_cdc.u_cg_rows`` among them. Four cases
need a note:

* Three gates also open in reset: those of ``row`` (reset to 4,095), of ``res_bottom_score`` (reset to
  ``16'h8000`` a field) and of ``ir``. A simulation that starts with the reset low, as a two-state
  simulator does, sees no falling edge of the reset, and the reset value then reaches a gated register only
  through a clock edge. Registers that reset to zero need no such gate, because such a simulator starts
  them at zero.
* A queue entry of peak select is written with every result at the queue's tail, a rejected one too, so its
  gate needs no acceptance test. The place is free then, because a marking in flight keeps the queue below
  four entries, and a rejected result is not counted in. An assertion in ``peak`` checks that no result
  arrives at a full queue that does not pop.
* The merge registers of the line buffers load in every cycle after a read, also after a read that met a
  capture write, for which they load zero. They are read in no other cycle. Both channels share one gate,
  so that the registers keep the name by which the layout places them at the channel mouths.
* ``rec_tdata`` is a port register. Its gate opens at the launch and stays open while ``rec_tvalid`` is
  high, so the data follow ``rec_tready`` exactly as before.

The following registers stay on the free-running clock: the valid bits and the control registers, the
synchronizers and reset synchronizers, groups of fewer than eight registers, the pixel register
``in_data`` of the ingest and the capture row ``capture_row`` and row match ``row_match`` of the line
buffers (section Line buffers).

We measured how often each enable is high on the bench's workload run, by counting the core cycles in
which it was high, over the whole run (``run_from_ns`` to ``run_to_ns``, 161,539 cycles) and over the
busiest window (``busy_from_ns`` to ``busy_to_ns``, 3,200 cycles), the windows that the run prints for the
power figures. The enables of the pipeline stages are the valid bits of release 1.0, so these figures
decided which stages to gate:

======================================================= ============ ==============
enable (gates)                                          whole run    busiest window
======================================================= ============ ==============
``in_valid`` (ingest position; the pixel register)      79.6%        80.0%
``word_done`` (ingest packing and write bus)            19.9%        20.0%
``wr_valid`` (line-buffer write bus)                    19.9%        20.0%
``rd_req`` (line-buffer request); a read (merge)        3.1%         16.6%
``grant``, ``tag_valid`` (correlator tags)              4.3%         22.5%
a request of channel 0 or 1 (issue registers)           1.4 to 1.7%  6.2 to 10.4%
``sc_valid`` to ``stage2_valid`` (peak stages 1 to 3)   6.2%         32.5%
``stage4_done``, ``stage5_done`` (peak stages 4, 5)     0.12%        0.63%
``issue_mul`` to ``s3_valid`` (multiplier and tags)     4.0%         17.3%
``start_frame`` to ``advance`` (fetch)                  4.4%         18.0%
``NORMALISE`` or ``DIVIDE`` (reciprocal)                2.3%         9.0%
``timing`` (record timer)                               3.2%         0%
``rec_tvalid`` or the launch (output slice)             0.06%        0%
every other new gate                                    below 1%     below 5%
======================================================= ============ ==============

The pixel register ``in_data`` (8 registers) loads in 80% of the cycles, so it stays on the free-running
clock. Every stage that was gated has its valid bit low in at least two thirds of the cycles of the
busiest window.

The coverage of the gating is counted from the synthesized netlist by the synthesis script, which writes it
to ``count.txt`` (lines ``gated on clk`` and ``gated on pclk``):

============ ========================== ==========================
clock        release 1.0 (``db96217``)  release 1.1
============ ========================== ==========================
``core_clk`` 5,161 of 7,248 (71.2%)     7,018 of 7,248 (96.8%)
``apb_clk``  543 of 634 (85.6%)         605 of 634 (95.4%)
============ ========================== ==========================

The synthesized netlist shrinks from 31,897 to 30,044 standard cells (614,967 to 600,209 um2 of cell area).
It keeps its 7,882 registers, and its clock gates go from 151 to 216. ``P`` stays 10, and the planned size of about 32,000 cells stays.

Configuration transfer and crossings
------------------------------------

``apb_regs`` holds the APB4 slave and every register on ``pclk``. Its submodule ``cfg_cdc`` holds the core
end of each crossing on ``clk``: the configuration shadows, the status snapshot and the debug window
requester. Each module has one clock, and ``apb_regs`` has both only because it contains ``cfg_cdc``. Every
crossing is a four-phase handshake of two levels or a toggle, each level passes one ``sync_2ff``, and all
other crossing data is held stable while the far side samples it.

APB slave
~~~~~~~~~

An access is taken in its first access-phase cycle, and ``apb_pready`` is driven from a register, so it rises in the
second. ``apb_prdata`` and ``apb_pslverr`` are registers too. They load when an access completes and hold until the
next access completes, and an APB reset clears them. They are valid only while ``apb_pready`` is high. No path runs
from an APB input to an APB output within one cycle. A write changes the bytes whose strobe is set. The following
accesses wait with ``apb_pready`` low:

* a write to a configuration register while a transfer holds the registers (up to 7 access cycles in the
  unit testbench);
* a ``DBG_DATA`` read until the core has answered;
* every access during the settling period after an APB reset.

We took these decisions where the interface says nothing:

* Writes to ``ID``, ``LAST`` and ``DBG_DATA`` complete without error and change nothing.
* A ``DBG_DATA`` read with a macro number of 12 to 15 ends at once with ``apb_pslverr`` and reads zero. No request
  reaches the core.
* A write to ``STATUS`` clears the bits that are one in the write data under a set strobe. An event that arrives in
  the cycle of the clear is kept.
* ``STATUS`` and ``LAST`` clear while the core is in reset, because both belong to the core's frames.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The transfer is a four-phase handshake between ``xfer_req`` (core) and ``xfer_ack`` (APB):

1. ``cfg_cdc`` raises ``xfer_req`` when ``cfg_req`` is high, ``xfer_ack`` is seen low, and ``cfg_req`` has been
   low since the last ``cfg_done``. A ``cfg_req`` that stays high for a cycle after ``cfg_done`` therefore starts
   nothing.
2. On the APB side the request arrives when the synchronized ``xfer_req`` is high and ``xfer_ack`` is low. In
   that cycle the update bit is copied to ``xfer_update`` and cleared, and ``xfer_ack`` rises. From then until
   ``xfer_ack`` falls, configuration writes wait. The hold applies to every transfer, with or without an update.
3. When the core sees ``xfer_ack``, it takes ``xfer_update``, loads all shadows in one cycle if it is set, and
   pulses ``cfg_done`` with ``cfg_updated`` in the next cycle. The shadows hold the new values while
   ``cfg_done`` is high. ``xfer_req`` falls in the same cycle.
4. The APB side drops ``xfer_ack`` on the synchronized fall of ``xfer_req``, and the core waits for that fall
   before it raises the next request.

A transfer takes 6 core cycles and 80 ns along the handshake: the request register, three ``pclk`` edges
through the request's synchronizer and one to raise ``xfer_ack``, three core edges through its synchronizer,
the load and ``cfg_done``. From ``cfg_req`` to ``cfg_done`` that is at most 18 core cycles at 148.5 MHz and 16 at
118.8 MHz. The unit testbench measures 12 to 13 cycles at 6.734 ns and 11 to 12 at 8.417 ns. The update bit
follows these rules, in priority order:

.. list-table::
   :header-rows: 1

   * - event
     - update bit
   * - ``CTRL`` write with ``apb_pstrb[0]`` and data bit 1 set
     - set, and the written set is complete
   * - any other write to a configuration register
     - cleared, and the set is incomplete
   * - request arrives
     - copied to ``xfer_update``, then cleared
   * - the core leaves the live state, with the set complete
     - set again

A ``CTRL`` write with ``apb_pstrb[0]`` low is still a configuration write, so it cancels a pending update. The
shadows are split over three clock gates by destination: image size and band rows (``u_cg_rows``), enable and the
filter terms (``u_cg_filter``), and the two peak thresholds (``u_cg_peak``). All three open on the same load.

Status and debug window
~~~~~~~~~~~~~~~~~~~~~~~

Each ``stat_valid`` loads ``stat_held`` (35 bits: the six ``STATUS`` bits, then accepted, dropped and frame
number) and flips ``stat_toggle``. The APB side ORs the bits into ``STATUS`` and loads ``LAST`` on each change of
the synchronized toggle. The capture happens at most 4 ``pclk`` cycles after the toggle, so ``stat_valid``
pulses must come at least 16 core cycles apart. ``rec_out`` sends one per record. ``stat_held`` has no reset,
like ``window_data``, so that a core reset cannot change it while the APB side samples it. The toggle is
reset, and ``STATUS`` and ``LAST`` clear once ``core_live`` falls.

A ``DBG_DATA`` read raises ``window_req`` once the previous acknowledge has fallen. The core copies ``DBG_ADDR``
into ``dbg_macro`` and ``dbg_addr`` and pulses ``dbg_req`` in the same cycle. It stores ``dbg_rdata`` in
``window_data`` on ``dbg_ack`` and raises ``window_ack``. The APB side then registers ``window_data`` into
``apb_prdata``, completes the read, and drops ``window_req``. ``window_data`` has no reset, so that a core reset
cannot change it while the APB side samples it. A read completes in ``5 + D`` core cycles plus 5 ``pclk``
cycles, where D is the number of core cycles that ``lb_ctrl`` takes from ``dbg_req`` to ``dbg_ack``. The interface
bound of 16 ``pclk`` cycles therefore holds for D up to 20 at 118.8 MHz and up to 26 at 148.5 MHz. The unit
testbench answers in 1 to 12 cycles and measures at most 12 ``pclk`` cycles at 8.417 ns and 10 at 6.734 ns.

Resets
~~~~~~

Each side tells the other whether it is live through a register that falls with its own reset and rises
only after a settling count.

* ``core_live`` rises 8 core cycles after ``core_rst_n`` is released, so it is low for at least 10 core cycles
  (84 ns at 8.417 ns, 67 ns at 6.734 ns). This is more than two ``pclk`` periods, so the APB side sees even the
  shortest core reset.
* ``apb_live`` rises 5 ``pclk`` cycles after ``apb_rst_n`` is released, so it is low for at least 7 ``pclk``
  cycles after ``presetn`` falls.

While the core is not live as seen by the APB side, the APB side does the following:

* It drops ``xfer_ack``.
* It ends a ``DBG_DATA`` read in flight, and any new one, with ``apb_pslverr``, and ends ``STATUS`` and ``LAST``
  reads the same way.
* It clears ``STATUS`` and ``LAST``.
* When the core leaves the live state, the APB side sets the update bit again, unless software has written a
  configuration register since its last update request.

The first start of frame after the core reset therefore reloads the last complete set. The APB side counts the
core as in reset for about 10 core cycles and 3 ``pclk`` cycles after ``rst_n`` is released.

The configuration registers, ``DBG_ADDR`` and ``xfer_update`` have no reset. The last step of the settling count
clears them, because the core may still sample them after ``presetn`` falls. The core blocks its load once the
synchronized ``apb_live`` is low, and a transfer that it blocks counts as no update. The path from ``apb_live``
to its synchronizer is bounded at one core period, and the synchronizer's output falls by the third core edge
after that, so the core samples APB data for the last time at most 4 core cycles after ``apb_live`` falls.
``apb_rst_n`` is released at the second ``pclk`` edge after ``presetn`` rises, so the registers clear at least
6 ``pclk`` periods (120 ns) after ``apb_live`` falls.

The design review put a second lower bound on N from ``stat_toggle``, which the core clears within the same 4 core
cycles and which the APB side follows through ``u_sync_stat_toggle`` (up to 3 ``pclk`` edges). That bound does
not arise, because ``u_sync_stat_toggle`` and ``stat_seen`` are reset with the APB side, so they take their first
sample after the core's clear. The case ``apb_settle`` passes with counts of 2 and 3 and fails only with 1.
``apb_live`` rises ``(N + 2) x 20`` ns after ``presetn`` falls at the earliest, 140 ns with N = 5. From above, the
first access that the project's testbench makes after an APB reset, 20 core cycles after ``presetn`` rises,
must take one wait state. The settling ends at the seventh ``pclk`` edge after ``presetn`` rises, at most
140 ns after it, and that access's first access-phase edge comes at least one ``pclk`` period after its start:

============ ================ ============ ============== ============ ============== ============
core clock   last core sample registers    toggle settled ``apb_live`` first access   settling
             after the fall   cleared                     rises        phase edge     ends
============ ================ ============ ============== ============ ============== ============
8.417 ns     33.7 ns          120 ns       113.7 ns       140 ns       188.3 ns       140 ns
6.734 ns     26.9 ns          120 ns       106.9 ns       140 ns       154.7 ns       140 ns
============ ================ ============ ============== ============ ============== ============

The first four columns count from the fall of ``presetn``, with which ``apb_live`` falls, and the last two from
its rise. The margins are 86.3 and 93.1 ns on the clear, 26.3 and 33.1 ns on the
toggle, and 48.3 and 14.7 ns on the first access. A count of 4 leaves 6.3 ns on the toggle at 8.417 ns. The
Bleak-RMT interface states the end of the settling in section Resets.

A request that is pending during an APB reset stays raised, and it is answered with no update once
``apb_live`` rises. Status events that arrive while the APB side is not live are dropped, and the core clears
``stat_toggle`` meanwhile. The APB side follows the toggle without taking events until it is live. An access
that starts in the first cycle after an APB reset waits until the settling ends (6 to 7 access cycles in the
unit testbench at both core periods) and then reads the reset values.

Crossing registers
~~~~~~~~~~~~~~~~~~

Instance names are given below the top level (``u_apb``). Every synchronizer is a ``sync_2ff`` reset by its
destination domain's ``rst_sync`` output, and each one takes one source register directly.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - source register
     - into
     - purpose
   * - ``u_apb.u_sync_xfer_req``
     - ``u_apb.u_cdc.xfer_req``
     - ``pclk``
     - transfer request
   * - ``u_apb.u_sync_core_live``
     - ``u_apb.u_cdc.core_live``
     - ``pclk``
     - core reset, stretched
   * - ``u_apb.u_sync_stat_toggle``
     - ``u_apb.u_cdc.stat_toggle``
     - ``pclk``
     - status event
   * - ``u_apb.u_sync_window_ack``
     - ``u_apb.u_cdc.window_ack``
     - ``pclk``
     - debug word ready
   * - ``u_apb.u_cdc.u_sync_xfer_ack``
     - ``u_apb.xfer_ack``
     - ``clk``
     - transfer acknowledge
   * - ``u_apb.u_cdc.u_sync_apb_live``
     - ``u_apb.apb_live``
     - ``clk``
     - APB reset, stretched
   * - ``u_apb.u_cdc.u_sync_window_req``
     - ``u_apb.window_req``
     - ``clk``
     - debug read request

.. list-table::
   :header-rows: 1

   * - held data (source)
     - destination
     - qualified by
   * - ``u_apb.reg_enable``, ``u_apb.reg_width``, ``u_apb.reg_height``, ``u_apb.g_band*.row``,
       ``u_apb.g_param*.value``, ``u_apb.reg_score_min``, ``u_apb.reg_margin_min``
     - ``u_apb.u_cdc.rows_shadow``, ``u_apb.u_cdc.filter_shadow``, ``u_apb.u_cdc.peak_shadow``
     - clock gates ``u_apb.u_cdc.u_cg_rows``, ``u_cg_filter`` and ``u_cg_peak``, enabled from
       ``u_sync_xfer_ack``
   * - ``u_apb.reg_row_offset`` (ECO revision)
     - ``u_apb.u_cdc.rows_shadow``, bits 101:96
     - clock gate ``u_apb.u_cdc.u_cg_rows``, enabled from ``u_sync_xfer_ack``
   * - ``u_apb.reg_band_mask`` (metal revision, spare flops)
     - ``u_apb.u_cdc.rows_shadow``, bits 101:96 (spare flops)
     - clock gate ``u_apb.u_cdc.u_cg_rows``, enabled from ``u_sync_xfer_ack``
   * - ``u_apb.xfer_update``
     - ``u_apb.u_cdc.updated``
     - ``u_sync_xfer_ack``
   * - ``u_apb.reg_dbg_macro``, ``u_apb.reg_dbg_word``
     - ``u_apb.u_cdc.dbg_macro``, ``u_apb.u_cdc.dbg_addr``
     - clock gate ``u_apb.u_cdc.u_cg_address``, enabled from ``u_sync_window_req``
   * - ``u_apb.u_cdc.window_data``
     - ``u_apb.apb_prdata``
     - clock gate ``u_apb.u_cg_response``, enabled from ``u_sync_window_ack``
   * - ``u_apb.u_cdc.stat_held``
     - ``u_apb.reg_status``, ``u_apb.reg_last``
     - ``u_sync_stat_toggle``, for ``reg_last`` through clock gate ``u_apb.u_cg_last``

In the metal revision the 12 flops of ``reg_band_mask`` and of the mask bits of ``rows_shadow`` are spare flops
of the base layout. They keep the spare cells' instance names (``spare_*``), because the frozen comparison with
the base pairs cells by name and would count renamed flops as 12 cells removed and 12 added. The names in the
table are those of the RTL. The metal change writes a list of the 12 spare flops with the register bit that
each one holds, and the metal revision's constraints and sign-off configuration name the crossing's sources and
destinations from that list.

Every path between the domains starts at one of these sources and is bounded at one destination period in
``func``, as the section on clocks states, and is timed as an ordinary path in the test modes. The held sources do not change while they are sampled, for these reasons:

* The configuration registers and ``xfer_update`` change only outside a transfer, or at least 66 ns after the
  core stopped sampling them (section Resets).
* ``DBG_ADDR`` cannot be written while the read that uses it waits.
* ``window_data`` changes only on ``dbg_ack``, which needs a new request.
* ``stat_held`` changes only at ``stat_valid``, at least 16 core cycles apart, and has no reset, so a core
  reset leaves it as it is.

Unit testbench
~~~~~~~~~~~~~~

The unit testbench is ``tests/unit/apb``. It uses ``make run``, which builds the simulator model and runs nine
tests with three seeds each at both core periods. ``pclk`` is 20 ns, ``clk`` is 8.417 ns and then 6.734 ns, and
the phase between them is random. A
stand-in filter sequencer, line buffer and record output drive the core side. The tests are:

* register access, byte strobes and unmapped addresses;
* transfers with and without an update, a set that is half written across a start of frame, and a cancelled
  update;
* a configuration write started at 48 offsets across a transfer;
* a core reset and an APB reset at every point of a transfer, each followed by an access in the first cycle
  after the reset;
* debug reads, including reads cut by either reset;
* the mapping, stickiness, clearing and resets of ``STATUS`` and ``LAST``.

``make faults`` applies each fault in ``faults.txt`` to a copy of the RTL, or gives the stand-in a bad answer
time. Each fault must fail the check that it names, and the run lists every check of the testbench that no
fault made fail.

Test and scan
-------------

The block has full scan. Every flip-flop is swapped for its scan twin after the floorplan, and the chains are
stitched by placement after the first global placement. There are eight chains, so that no chain crosses a
clock:

========= ============= =============================================
chain     clock         length in the placed design
========= ============= =============================================
0 to 6    ``core_clk``  1,035 or 1,036 each, balanced
7         ``apb_clk``   634
========= ============= =============================================

No chain ends on a synchronizer's first stage. ``scan_en`` is the shift enable of every scan flop and the test
enable of every clock gate. ``test_mode`` bypasses both reset synchronizers, so the tester drives the resets
directly, and holds every SRAM disabled.

In ``shift`` both clocks run at 40 ns. Each scan port, and in that mode each reset, has a quarter of its
clock's period in and out: 10 ns of 40 ns. In ``func`` the scan ports carry no data and have a quarter of the
core period (1.68 ns at 6.734 ns, 2.1 ns at 8.417 ns), and ``scan_en`` and ``test_mode`` are held at 0. In ``shift`` the functional ports keep
their functional budgets.

Both modes hold ``scan_en`` constant, so neither times its switching. A third mode, ``capture``, is the
tester's stuck-at capture between shifts: both clocks at 40 ns in phase, ``test_mode`` held at 1 as in
``shift``, and ``scan_en`` free, with a quarter of the period (10 ns) in from each clock, so that its fall
before the capture edge and its rise before the next shift edge are timed at every scan flop and clock gate,
at both corners. Every functional path is timed at 40 ns in that mode, the paths between the two clocks
with their hold, and the ports keep the budgets of ``shift``. The crossing bounds and their hold exceptions
apply in ``func`` alone, where the clocks are asynchronous. So that those paths keep their hold without
padding, the APB tree is delayed at its root to the core tree's mean insertion (floorplan notes, Clock trees). The statement of work names the functional and shift modes; ``capture`` is the block's own
addition, and its constraints are handed off with the other two.

Unit contract
-------------

All unit signals are in the core domain unless named otherwise. A pulse is high for exactly one cycle.
Widths follow the tables; rows and columns are 12-bit, signed columns 13-bit.

``pix_ingest``

=================== ===== ======================================================================
signal              dir   meaning
=================== ===== ======================================================================
``cfg_width``       in    active width W (12 bits), ``cfg_height`` active height H
``line_row``        out   row of the beats being accepted, 4,095 before the first start of frame; changes
                          only at the edge after a ``pix_tlast`` or ``pix_tuser`` beat
``wr_valid``        out   write-bus beat: ``wr_addr[8:0]``, ``wr_data[31:0]``, ``wr_last``
``wr_last``         out   the beat carries word ``W/4 - 1`` of its row
``wr_fend``         out   frame end; high with the write-bus beat of the ``pix_tlast`` that ends row
                          ``H - 1``
``sof_evt``         out   pulse, the cycle after a ``pix_tuser`` beat is accepted
``flt_sof_in_line`` out   pulse per fault; ``flt_line_len`` likewise
=================== ===== ======================================================================

``lb_ctrl``

================== ===== ======================================================================
``cfg_band_rows``  in    72 bits, ``R_b`` at ``[12b+11:12b]``; ``cfg_width``
``line_row``       in    from ``pix_ingest``, compared one edge ahead of the word's ``wr_valid``
``band_done[5:0]`` out   pulse, the write of word ``W/4 - 1`` into macro ``2b + 1`` was issued
``frame_end``      out   pulse, ``wr_fend`` after the same pipeline as ``band_done``
``rd_req``         in    correlator read: ``rd_band[2:0]``, ``rd_addr0[8:0]`` (macro ``2b``),
                         ``rd_addr1[8:0]`` (macro ``2b + 1``)
``rd_valid``       out   exactly 5 cycles after ``rd_req``: ``rd_data[63:0]`` (row 1 word in 63:32,
                         row 0 word in 31:0), ``rd_collide``
``dbg_req``        in    pulse with ``dbg_macro[3:0]``, ``dbg_addr[8:0]`` held until ``dbg_ack``
``dbg_ack``        out   pulse; ``dbg_rdata[31:0]`` is held until the next ``dbg_req``
================== ===== ======================================================================

``corr`` and ``peak``

================== ===== ======================================================================
``frame_abort``    in    pulse (``sof_evt``): drop all band work and queued measurements
``band_done``      in    from ``lb_ctrl``; ``proj_ready`` from ``kf_seq`` (level, cleared at ``sof_evt``)
``pt_band``        out   projection table read: ``pt_band[2:0]``, ``pt_mark[1:0]``; returns in the same
                         cycle ``pt_col[12:0]``, ``pt_slope[3:0]``, ``pt_valid``
``cfg_score_min``  in    13-bit signed; ``cfg_margin_min`` 13-bit unsigned
``mq_valid``       out   queue head: ``mq_band[2:0]``, ``mq_mark[1:0]``, ``mq_col[12:0]``; ``mq_pop`` in
``corr_idle``      out   level: no band is being correlated, and no completed band waits
``res_*``          out   frame results for the record, cleared by ``res_clear``: ``res_valid[23:0]``,
                         ``res_accept[23:0]`` (bit ``4b + k``), ``res_bottom_col[63:0]`` and
                         ``res_bottom_score[63:0]`` (band 5, 16 bits per marking), ``res_collide``
================== ===== ======================================================================

``kf_seq`` (with ``kf_mul``, ``kf_recip``, ``kf_regs``, ``proj``)

================== ===== ======================================================================
``sof_evt``        in    start of frame
``snap_pending``   in    from ``rec_out``: the last frame's record still waits for capture
``sof_waiting``    out   starts of frame waiting for their transfer, 0 to 3
``sof_lost``       out   pulse: a start of frame found three waiting, and the oldest was given up
``cfg_req``        out   level, raised after ``sof_evt`` once the filter is idle and no snapshot waits
``cfg_done``       in    pulse from ``cfg_cdc``; ``cfg_updated`` valid with it
``cfg_*``          in    the numeric shadows and ``cfg_enable``
``frame_track``    out   pulse: this frame is tracked (enable was on after the transfer)
``proj_ready``     out   level, the table holds this frame's projection
``kf_idle``        out   level, no program runs and none is due
``st_*``           out   state for the record: ``st_x0..st_x3``, ``st_p00``, ``st_p11``, ``st_p22``, ``st_p33``, 24 bits each
================== ===== ======================================================================

``rec_out``

================== ===== ======================================================================
``frame_track``    in    opens a frame; ``band_done[5]``, ``frame_end``, ``sof_evt`` end it
``sof_waiting``    in    at ``frame_track``: later starts of frame already seen, which end the frame
``sof_lost``       in    counts one dropped record
``corr_idle``      in    with ``mq_valid`` low and ``kf_idle``: the work is done
``rec_capture``    out   pulse: the record buffer takes state, results and flags; ``res_clear`` follows
``snap_pending``   out   level: a frame is open or ended and its record is not yet captured
``stat_*``         out   snapshot for the APB side, loaded at each capture
================== ===== ======================================================================

The port lists of ``rmt_top`` bind every unit: a unit's ports have the names and widths of the wires it is
connected to there.

Row offset (ECO revision)
-------------------------

The ECO revision adds a signed 6-bit row offset ``o`` (register ``ROW_OFFSET``, described in the Bleak-RMT
interface, section Row offset (ECO revision)) to every band's capture row. Only the capture moves. The filter's
band geometry, the row check and the projection keep the programmed ``R_b``, so the offset shifts the image rows
under an unchanged road geometry, which is what a pitch correction needs. The rest of this document stands for
both revisions where this section does not replace it. With ``o = 0`` the ECO revision behaves as the base
revision, except that address 0x02C holds ``ROW_OFFSET``. An access to it completes without error and a write
to it cancels a pending update, where the base revision ends the access with ``apb_pslverr``.

Capture rows
~~~~~~~~~~~~

A word of row ``r`` is written into macro ``2b`` when ``r == R_b + o`` and into macro ``2b + 1`` when
``r == S_b + o``, where ``S_b = (R_b + 1) mod 4,096`` as in the base revision. ``R_b`` is 12-bit unsigned,
``o`` runs from -32 to +31 and ``r`` from 0 to 4,095, so the compare is exact in 14-bit two's complement. A
moved row outside 0 to 4,095 matches no row, and no band wraps to the other end of the image. ``S_b`` wraps
only for ``R_b = 4,095``, which no legal configuration uses. We subtract ``o`` once from ``line_row``
(``r - o == R_b``), which gives the same compare as adding it to each of the twelve shadow rows.

The two capture stages of section Line buffers take the change apart. The subtraction, in 13 bits
(``u_lb.moved_row``, kept), stands in front of ``capture_row``, which loads its low 12 bits. ``r - o`` runs
from -31 to 4,127, so bit 12 is set exactly for a moved row outside 0 to 4,095. One new register,
``capture_off``, loads that bit in every cycle with no clock gate. The compares and ``row_match`` are those of
the base. ``capture_off`` gates the write enables and ``band_done`` instead:

* ``write_en <= row_match & {12{wr_valid}} & {12{!capture_off}}``
* ``band_done[b] <= row_match[2b+1] & wr_last & !capture_off``

``capture_off`` loads one edge after ``capture_row``, at ``A + 1``, from ``line_row`` in the cycle after ``A``.
``row_match`` at ``A + 1`` comes from ``capture_row`` and so from ``line_row`` in the cycle before ``A``. No row
changes at edge ``A`` (section Line buffers), so both come from the word's own row, and the write enables
still reach the macros at edge ``A + 3`` and ``band_done`` is set by edge ``A + 2``. The one exception is a
word whose edge ``A`` is the load of the shadows. Its row is moved by the old offset, its range is checked
with the new one and it is compared with the new rows. That word lies in row 0 (section When the offset takes
effect), whose capture is not specified in a frame that loads.

We write ``M_b = R_b + o`` for band ``b``'s moved row. Band
completion is the write of word ``W/4 - 1`` of row ``M_b + 1`` into macro ``2b + 1``, and the timer of section
Record output starts from band 5's completion as before. The 640 cycles therefore count from the last pixel of row
``M_5 + 1``. A bottom band with ``M_5 + 1 = H - 1`` is an ordinary frame (design review, case S2).

When the offset takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compares read the band rows and the offset from the shadows, and both change only at the load, in the cycle
before ``cfg_done`` (section Configuration transfer). Until the load the compares use the previous frame's rows
and offset, and from the cycle in which ``cfg_done`` is high they use the new ones. The load waits for a running
scalar update to finish (96 cycles or fewer, section Frame schedule) and then for the transfer (18 core
cycles or fewer from ``cfg_req`` to ``cfg_done`` at 148.5 MHz, 16 at 118.8 MHz), so it comes up to about 122
cycles after the acceptance edge ``A0`` of the ``pix_tuser`` beat. Word ``w`` of row 0 is compared into
``row_match`` at edge ``A0 + 4w + 4``, so capture of rows 0 and 1 in a frame that loads new rows or a new
offset is not specified.
Row 2 starts at least 640 cycles after ``A0`` in a legal configuration and always sees the new values.

Legal configuration with the offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of section Legal configuration that name captured rows apply to the moved rows:

* ``2 <= M_b`` and ``M_b + 1 <= H - 1`` for every band ``b``, also where the band rows are closer than two
  apart, equal or out of order
* ``R_(b+1) >= R_b + 2`` outside that exception, unchanged because every band moves by the same ``o``
* at least 700 cycles from the last pixel of row ``M_5 + 1`` to the next start of frame

The horizon rule and the legal ranges of section Filter arithmetic stay on the programmed ``R_b``. Within
these rules every band is captured under the rows and offset that its frame loaded, and the record is exact
unless it is flagged as an overrun or a short frame.

Bands outside the legal rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A moved row outside these rules does not always give a flagged record (section Legal configuration). In a frame
that loads nothing, a band falls into one of these cases:

* ``M_b`` of -1, 0 or 1: the band captures row 0 or 1, or with ``M_b = -1`` pairs row 0 in macro
  ``2b + 1`` with an older row in macro ``2b``. It can complete and be correlated like any other band. The
  record may be unflagged, and its state and results are not specified.
* ``M_b <= -2`` or ``M_b >= H``: neither macro is written and the band does not complete.
* ``M_b = H - 1``: macro ``2b`` holds row ``H - 1``, macro ``2b + 1`` keeps its previous contents, and the
  band does not complete. The debug window reads those contents.

In a frame that loads new values, rows 0 and 1 may also be written under the previous ones. A band that does
not complete has no capture in the frame, even where macro ``2b`` took a row:

* The correlator never starts it. Bands are correlated strictly in order, so no later band of the frame is
  correlated either, and the next start of frame forgets them.
* The filter takes no measurement from it or from any later band, and these bands set no result bits. Their
  markings show no valid position in the record (``res_valid`` and ``res_accept`` clear, and for band 5
  beats 6 and 7 hold zero and ``16'h8000``), except where the previous frame was captured as an overrun.
  Results of that frame that arrived after its capture stay until the next ``res_clear`` and appear in this
  record.
* If band 5 does not complete, the timer starts at the frame's end and the record is flagged
  ``short_frame``.
* If band 5 completes while an earlier band does not, the timer starts at band 5's own completion. The work
  is then never done, and the record is captured when the timer reads 2 and flagged ``overrun``, unless a
  start of frame comes first and it is flagged ``short_frame`` (section Capture).

A band that does not complete therefore always leaves its record flagged ``short_frame`` or ``overrun``,
although no flag of its own is added. The state fields of such a record are not specified.

Transfer
~~~~~~~~

``ROW_OFFSET`` is one more configuration register, and its core copy is loaded by the same load as the band
rows. In this design "latched at start of frame" means that the transfer at the start of frame takes the
offset only when it carries an update, as for every other configuration register:

* A ``ROW_OFFSET`` write that is not followed by a ``CTRL`` write with ``update`` set is not applied. Every
  frame keeps the offset last loaded and flags ``no_update`` until software requests an update.
* A ``ROW_OFFSET`` write cancels a pending update, like any configuration write, and the next frame keeps its
  old rows and offset. Software must therefore write the offset before it requests the update, in the same
  set as any change of the band rows.

The register waits while a transfer holds the registers, and the settling step after an APB reset clears
it. The update-bit table of section Configuration transfer applies unchanged, so the design review's cases
S1, S3, S5 and S6 hold for the offset as they do for the rows.

The offset is loaded only with an update because its core copy sits on the rows shadow gate
(``u_apb.u_cdc.u_cg_rows``), whose enable is the load with update. A load at every transfer would need
another gated clock, and the clock tree is frozen.

=================================== ======== ============================= ============ ==========================
register                            clock    clock gate                    scan chain   reset
=================================== ======== ============================= ============ ==========================
``u_apb.reg_row_offset[5:0]``       ``pclk`` ``u_apb.u_cg_img_size``       7            none, cleared by the
                                                                                        settling step
``u_apb.u_cdc.rows_shadow``,        ``clk``  ``u_apb.u_cdc.u_cg_rows``     one of 0     ``rst_n``, to 0
six more bits                                                              to 6
=================================== ======== ============================= ============ ==========================

These are the two gates whose leaves keep room for six more sinks (Bleak-RMT layout, section ECO leaves).
The image size gate also opens on a ``ROW_OFFSET`` write, and ``IMG_SIZE`` keeps its value in that cycle. The
rows gate keeps its enable. Chain 7 grows to 640 flops and one core chain by six. The offset crosses under the
held-data rule of section Crossing registers, from ``u_apb.reg_row_offset`` into ``u_apb.u_cdc.rows_shadow``,
qualified by ``u_cg_rows``.

``lb_ctrl`` takes the core copy on one more input:

================== ===== ======================================================================
``cfg_row_offset`` in    6 bits, two's complement, ``o``
================== ===== ======================================================================

Record
~~~~~~

The record does not report the offset, and the offset that a frame applied is not observable in this
revision. ``ROW_OFFSET`` reads back the register and not the offset in use, and ``no_update`` shows only
whether the frame loaded a set. Whether an update requested near a start of frame is taken by that frame or
the next depends on when the transfer request arrives. A record field would fit in beat 0 (bits 31:21 are
spare), but it needs six more registers in the record buffer, and the leaves of its gate
(``u_rec.u_buffer_gate``) were not kept with room for them. A new leaf buffer would change the frozen clock
tree.

Band mask (metal revision)
--------------------------

The metal revision adds one configuration register, ``BAND_MASK`` (described in the Bleak-RMT interface, section
Band mask (metal revision)), with one bit a band. A band whose bit is set in the loaded configuration is still
captured, correlated and reported, but none of its markings is accepted. The metal revision is the base revision
with this register alone. It has no row offset, so 0x02C still ends with ``apb_pslverr`` there, and the ECO
revision stays the base revision with ``ROW_OFFSET`` and without the mask. The rest of this document stands for
the metal revision where this section does not replace it. With the mask at zero the metal revision behaves as
the base revision, except at 0x07C. There an access completes without error and a write cancels a pending
update, where the base and ECO revisions end the access with ``apb_pslverr``.

The revision is made on the base revision's routed and filled database by changing Metal1 to Metal5 and Via1 to
Via4 alone. Its logic is built from the spare cells of the base, and no cell is added, removed, moved, resized
or swapped. Near any spot there are at most a few dozen spare gates and about a dozen spare scan flops, and each
spare module has one spare clock gate with a test enable. So we keep the change to two registers of six bits,
one clock gate and about 30 gates, and we apply the mask at the single net where acceptance is decided.

Where the mask acts
~~~~~~~~~~~~~~~~~~~

Peak select decides a marking's acceptance on one net, ``accept`` of stage 5 (section Peak select). That net
drives both the push into the measurement queue and the marking's bit of ``res_accept``. The metal revision
replaces it by

``accept and not cfg_band_mask[stage5_band]``

where ``cfg_band_mask`` is the core copy of the register. The correlator correlates bands 0 to 5 only, so
``stage5_band`` never selects a bit that does not exist. The rest follows from that net without change:

* A masked marking does not enter the queue, so the filter takes no scalar update from it.
* Its bit of ``res_accept`` stays clear. Beat 5 bits 23:0 show it as not accepted, and the accepted count in
  beat 0, in ``LAST`` and in the status snapshot leaves it out.
* ``res_valid``, ``res_bottom_col`` and ``res_bottom_score`` do not read ``accept``. The record therefore
  reports the band's valid positions, and for band 5 the measured columns and best scores, as it does without
  the mask.
* The entry at the queue's tail is written with every result as before, but the count does not grow, as for a
  rejected marking. The marking gives up its place in the queue at its result.

A masked marking is thus a rejected marking at every port. No record, status bit or register tells the two
apart, and the mask adds no flag.

``peak`` takes the core copy on one more input:

================== ===== ======================================================================
``cfg_band_mask``  in    6 bits; with bit ``b`` set, no marking of band ``b`` is accepted
================== ===== ======================================================================

What stays unchanged
~~~~~~~~~~~~~~~~~~~~

The mask changes no capture, band completion, frame end or timer. Every band is captured and completes in the
same cycles as in the base revision, and the timer starts at band 5's own completion. The record's first beat is
valid exactly 640 core cycles after band 5's last pixel is accepted, also with band 5 masked and with every band
masked. The mask only removes work. The filter runs fewer scalar updates and the correlator waits less often
for room in the queue, so the record may be captured earlier, but it is still launched at the timer's end. A
frame that overruns without the mask may finish in time with it.

With every band masked a tracked frame still runs its time update. Its record carries the predicted state and
the covariance grown by ``Q``, with beat 5 bits 23:0 and the accepted count at zero. A frame that restarts with
every band masked reports the state at zero and the covariance at ``P0``. The bits of bands that a frame does not
capture or correlate change nothing, and the mask plays no part in the legal configuration.

Transfer
~~~~~~~~

``BAND_MASK`` is one more configuration register. Its core copy is six more bits of ``u_apb.u_cdc.rows_shadow``,
loaded by the same load as the band rows, so it changes only in the cycle before ``cfg_done`` of a transfer that
carries an update. A frame without an update keeps the mask that it had. The update-bit table of section
Configuration transfer applies unchanged, so the design review's cases S1, S3, S5 and S6 hold for the mask as
they do for the rows. The register waits while a transfer holds the registers, and the settling step after an
APB reset clears it.

The load comes only after the start of frame has emptied peak select. ``frame_abort`` clears every stage valid
of peak select and the queue, and no marking of the new frame reaches peak select before ``proj_ready``, which
follows ``cfg_done``. A result that peak select gives in the cycle of ``frame_abort`` belongs to the last frame
and is decided under the last frame's mask. Every result of a frame is therefore decided under the one mask
that the frame loaded or kept, and no band is seen under two masks. That holds as well for results of an
overrun frame that arrive after its capture and appear in the next record (section Capture).

The mask crosses under the held-data rule of section Crossing registers, from ``u_apb.reg_band_mask`` into the
new bits of ``u_apb.u_cdc.rows_shadow``, qualified by ``u_cg_rows``. It crosses with the rows and not with the
peak thresholds (``u_cg_peak``), although peak select reads it, because only the rows gate's leaves were kept
with room for six more sinks (Bleak-RMT layout, section ECO leaves). The ECO revision uses that room, and the
metal revision, which does not contain the ECO, uses it in the same way.

The record does not report the mask, and the mask that a frame applied cannot be read. ``BAND_MASK`` returns the
register, not the mask in use. A record field would need six more registers in the record buffer, whose gate
(``u_rec.u_buffer_gate``) has no leaf with room for them.

New registers
~~~~~~~~~~~~~

=================================== ======== ============================= ============ ==========================
register                            clock    clock gate                    scan chain   reset
=================================== ======== ============================= ============ ==========================
``u_apb.reg_band_mask[5:0]``        ``pclk`` ``u_apb.u_cg_band_mask``, a   7            none, cleared by the
                                             spare gate                                 settling step
``u_apb.u_cdc.rows_shadow``,        ``clk``  ``u_apb.u_cdc.u_cg_rows``     one of 0     ``rst_n``, to 0
six more bits                                                              to 6
=================================== ======== ============================= ============ ==========================

The register has a gate of its own, so that no existing register needs a new hold path and every existing gate
keeps its enable. ``u_cg_band_mask`` opens on the settling step (``clear_step``) and on a ``BAND_MASK`` write
with ``apb_pstrb[0]`` set. The register then takes ``apb_pwdata[5:0]``, or zero on the settling step. A write
with ``apb_pstrb[0]`` low leaves the gate shut, so the register needs no hold multiplexer either. The settling
step and a write never fall in one cycle, because every access waits during the settling. The rows gate keeps
its enable and takes the six core flops on a leaf with room.

All 12 flops and the gate are spare cells, which sets these conditions on the metal change:

* The APB flops have no reset. If the spare flops have a reset pin, it stays tied inactive and does not join the
  ``presetn`` tree, because the core may still sample the register after ``presetn`` falls (section Resets).
* The core flops need an asynchronous reset, so they are spare flops with a reset pin, joined to a leaf of the
  ``rst_n`` tree with room under the fanout limit.
* Each flop is on a chain of its own clock, the APB flops on chain 7 and the core flops on one of chains 0 to 6.
  A spare flop that the base stitched into a chain of the other clock is stitched again or not used, because no
  chain crosses a clock.
* The spare gate takes ``scan_en`` as its test enable, as every other gate does.
* The core flops must lie near the leaf of ``u_cg_rows`` that takes them. In the ECO revision a leaf 350 um
  from its new registers gave them 185 ps of clock slew at the typical corner, over the limit of 150 ps (run
  ``r27-capture-mode``).
* The constraints bound the core copy by its name (``u_apb.u_cdc.rows_shadow*``), and sign-off's crossing
  check sorts every path between the clocks by the name of its source. Under the names that the spare flops
  keep for the frozen comparison, neither finds them. The metal change therefore writes the list of section
  Crossing registers, and the metal revision's constraints and sign-off configuration take the names from it.
  The path from the register to the core copy is then bounded and checked as a crossing, and not timed as an
  ordinary path between the two clocks.

Changed nets
~~~~~~~~~~~~

The metal change cuts and drives again these nets of the base. Everything that they feed follows without
another change.

============ ==================== ================================== =========================================
unit         net                  base revision                      metal revision
============ ==================== ================================== =========================================
``u_apb``    ``config_hit``       ``CTRL``, ``IMG_SIZE``, the band   also 0x07C (``hit[31]``)
                                  rows, the numeric registers and
                                  the two peak thresholds
``u_apb``    ``mapped``           ``config_hit`` and the other       also 0x07C, through ``config_hit``
                                  registers
``u_apb``    ``read_word[5:0]``   the read terms of the mapped       also ``reg_band_mask`` when ``hit[31]``
                                  addresses
``u_peak``   ``accept``           score and margin test              also not the band's mask bit
============ ==================== ================================== =========================================

Through ``config_hit``, the ``BAND_MASK`` write waits during a transfer (``config_write`` and ``stalled``) and
clears a pending update and the reload after a core reset (``update`` and ``dirty``). Through ``mapped``, the
access completes without ``apb_pslverr`` (``reg_write`` and ``read_error``). Through ``accept``, the queue's
``push``, and with it the count, ``pk_ready`` and ``mq_valid``, and the result's ``res_accept`` bit follow the
mask.

Metal hooks. ``config_hit`` and ``accept`` each leave a kit cell that the base instantiates for the metal change
(``hook_or u_config_hook`` and ``hook_and u_accept_hook``, one cell each, kept whole by synthesis). The base
ties the hook's second input to the value that passes the first unchanged, 0 for the OR and 1 for the AND, and
every reader of the net, ``mapped`` and ``reg_write`` included, takes it from the hook's output. The metal
change drives the second input from spare cells instead: ``hit[31]`` into the OR, and not the band's mask bit
into the AND. The speed grade's synthesis folded ``accept`` into 14 of its 18 readers, so that a change at the
net reached only 4 of them (``r42-signoff``); a hook's output cannot be folded, because synthesis does not look
through a kept cell. ``read_word`` is cut at the read response's register inputs, and ``clear_step`` and
``reg_write`` are only read, so they are found by function, and the equivalence proof against the changed RTL
shows that the right nets were found.

The new nets are the decode ``hit[31]``, the gate's enable, the register's data and the six mask bits from the
core copy to peak select. The base has no decode of 0x07C, because nothing reads it, so ``hit[31]`` is built
from spare gates, on an existing decode of address bits 15:7 where the netlist has one. ``clear_step``,
``reg_write``, ``apb_pstrb[0]`` and ``apb_pwdata[5:0]`` each gain a load.

================================================ =======
logic                                            gates
================================================ =======
decode of 0x07C                                  3 to 5
``config_hit`` and ``mapped``                    1 to 2
gate enable                                      2
register data, zero on the settling step         6
read terms                                       6 to 12
mask select and ``accept``                       6 to 8
================================================ =======

That is 24 to 35 gates, 18 to 27 of them in the APB block and the rest beside peak select's stage 5. The
spare kinds hold no AND, OR or wider gate, and the netlist has no decode of bits 15:7 that the change can
take, so the mapped change took 58 gates, 45 in the APB block and 13 beside peak select (run
``r36-metal-revision``).

Timing
~~~~~~

No cycle is added, so no latency changes. The mask select reads only registers (``stage5_band`` and the core
copy) and works beside the score compare. Its AND is the base's hook, which the base's timing already includes,
so the score compare's path gains no gate; the mask select has the rest of the cycle before the hook's second
input, and ``accept`` reaches the queue count and ``pk_ready`` in the same cycle. The gate enable has the path of the band row gates' enables, from APB inputs that leave
11 ns of the 20 ns period, and the read term adds one gate before ``apb_prdata``. The mask bits are static
between loads, and their path from the core copy to ``accept`` is timed as an ordinary core path.

Cases
~~~~~

What software sees in each case is given in the Bleak-RMT interface, section Band mask (metal revision). In the
core they come about as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - behaviour
   * - one band ``b`` masked
     - Band ``b`` is captured and correlated. Its markings are rejected at ``accept``, so it sets no bit of
       beat 5 bits ``4b + 3`` to ``4b`` and gives the filter no measurement. The other bands are handled as
       without the mask, on the state that the frame predicted. Later frames predict from a state without band
       ``b``'s updates.
   * - band 5 masked
     - As for one band. Band 5 still completes and starts the timer, and beats 6 and 7 carry its columns and
       scores. The record leaves 640 cycles after band 5's last pixel.
   * - every band masked
     - No measurement enters the queue. The filter runs the time update alone, and the record leaves at 640
       cycles with no accepted marking.
   * - mask changed by an update in mid-run
     - The core copy changes at the load of the first frame whose transfer carries the update, and every
       result of that frame and of later frames is decided under the new mask. Results of the frames before,
       including one given in the cycle of ``frame_abort``, keep the old one.
   * - ``BAND_MASK`` write meeting a transfer
     - The write waits (``stalled``) from the arrival of the request until ``xfer_ack`` falls. The transfer
       carries ``update`` as it stood at the arrival, and with it set the core loads the register as it stood
       before the write. The write then clears ``update``, so the next frame loads nothing unless software
       requests an update again.
   * - ``BAND_MASK`` write with an update pending
     - The write clears ``update`` and sets ``dirty``, so the next transfer carries no update.
   * - ``presetn`` during a transfer
     - The core blocks its load once the synchronized ``apb_live`` falls, and the register clears only at the
       settling step, after the core has stopped sampling it. The core loads the whole set as before the reset,
       mask included, or nothing.
   * - ``BAND_MASK`` write during a core reset
     - The APB side takes the write as usual. It sets ``dirty``, so ``update`` is not set again when the APB
       side sees the core leave the live state, or is cleared if it was, and the first start of frame after
       the reset loads nothing.
   * - access in the first cycle after a reset
     - After ``rst_n`` the APB side is not in reset and the access is as any other. After ``presetn`` it
       waits until ``apb_live`` rises, at the edge at which the settling step clears the register.

Locked cases
~~~~~~~~~~~~

With the mask at zero the metal revision gives the base revision's records. The locked cases pass on it
unchanged except ``update``, whose probe of unmapped addresses reads 0x07C and writes all ones to it. The metal
revision answers both without ``apb_pslverr`` and then masks every band. Its bench plays ``update`` as the ECO
revision's bench plays it (Bleak-RMT verification, section ECO revision bench), unchanged but for the accesses
to 0x07C, and writes zero to ``BAND_MASK`` after the probe, so that the records are those of the base case.
