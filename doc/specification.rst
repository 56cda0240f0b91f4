Bleak-RMT specification
=======================

Bleak-RMT is the road-model tracker of the lane-keeping camera ASIC. It takes 8-bit luma from the image
signal processor at one pixel per clock, keeps two adjacent rows for each of six programmed bands in twelve
512x32 single-port SRAMs, correlates edge templates around the predicted lane markings, and refines a
clothoid road model with a Kalman filter. Each frame ends in a record of eight 64-bit beats to the steering
controller, sent exactly 640 core cycles after the last pixel of the bottom band.

The block is flat, in IHP SG13G2, with the top module ``rmt_top``. The core clock is the pixel clock,
118.8 MHz (8.417 ns). What is seen at the ports and registers is given in the interface specification
(``doc/interface.rst``); this document gives the plan, the algorithms, the schedule and the unit contract.

Sizing
------

The correlator width ``P`` is a parameter of ``rmt_top`` and must be 6, 8, 10 or 12. An elaboration check
stops any other value, because an odd width needs four-way template and offset selects in every lane.
``P`` is 8 until the first synthesis sets it.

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
   the update bit as sampled once on arrival. With the bit set the core loads its shadows, otherwise it keeps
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
least the minimum given in Filter arithmetic. Outside these limits the block still behaves in a defined way: the
record is flagged and sent, nothing hangs, and the next frame starts clean. Its state fields are then not specified.

Ingest
------

A beat is accepted when ``pix_tvalid`` and ``pix_tready`` are high. ``pix_tready`` is high whenever the core
domain is out of reset. A beat with ``pix_tuser`` starts a frame: it is pixel 0 of row 0. Every accepted beat
advances the column; a beat with ``pix_tlast`` ends the row. Column ``c`` of a row is packed into word ``c >> 2``
at byte ``c & 3`` (pixel ``4w`` in bits 7:0). A word is written when its fourth pixel arrives. Rows at or beyond
the active height are not written.

Stream faults set sticky bits and flag the frame's record:

* a start of frame inside a row (column not 0): ``sof_in_line``;
* a ``pix_tlast`` on a column other than ``W - 1``, or column ``W - 1`` without ``pix_tlast``: ``line_length``.
  The row ends at ``pix_tlast`` alone; the counters resynchronise at the next ``pix_tlast`` or ``pix_tuser``.

The frame ends when the row counter reaches the active height.

Line buffers
------------

Each ``lb_sram`` wraps one RM_IHPSG13_1P_512x32_c2_bm_bist. BIST inputs are tied low, ``A_BIST_EN`` low,
``A_BM`` all ones and ``A_DLY`` high. In ``test_mode`` every macro is disabled (``A_MEN`` low).

Each macro does one access a cycle. Capture writes always win. Correlator reads take the other cycles; a read
that meets a capture write on its macro returns zero and sets the frame's ``read_collision`` flag (this happens
only outside the legal configuration). A debug read waits for a cycle in which its macro is not written and
its channel is not read by the correlator.

The macros stand in two pin channels. Channel 0 holds bands 0, 1 and 2, channel 1 bands 3, 4 and 5. Each
channel's read data is merged and registered at the channel's east mouth.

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

Peak select
-----------

* ``S(p)`` is the largest valid score at position ``p``; a position with no valid template has no score.
* The best position ``p*`` has the largest ``S``, the lowest ``p`` on a tie.
* The positions form 16 blocks of eight. The runner-up is the largest ``S`` in the blocks ``i`` with
  ``|i - (p* >> 3)| >= 2``. It may not exist.
* The marking is accepted when it has a valid position, ``S(p*) >= SCORE_MIN`` and, where a runner-up exists,
  ``S(p*) - runner_up >= MARGIN_MIN``.
* The measured column is ``z = col - 64 + p*``, the column of tap 4.

An accepted marking enters the measurement queue with its band, marking and ``z``.

Filter arithmetic
-----------------

(The filter section gives the fixed-point formats, the programs and the exact rounding. It is written with
the filter's reference model.)

Clocks, resets and crossings
----------------------------

There are two asynchronous domains: ``core_clk`` on ``clk`` and ``apb_clk`` on ``pclk``. Each has an
``rst_sync`` (asynchronous assertion, synchronous release, bypassed in ``test_mode``). A reset of either
domain also clears both ends of every handshake, through a synchronized copy of the other domain's reset.

Clock gates are instantiated ``cg_icg`` cells (sg13g2_slgcp_1) with ``scan_en`` as test enable, on the
correlator, the filter registers, the projection table, the record buffer, the capture flops of each band,
the configuration shadows and the APB configuration registers.

Unit contract
-------------

All unit signals are in the core domain unless named otherwise. A pulse is high for exactly one cycle.
Widths follow the tables; rows and columns are 12-bit, signed columns 13-bit.

``pix_ingest``

================== ===== ======================================================================
signal             dir   meaning
================== ===== ======================================================================
``cfg_width``      in    active width W (12 bits), ``cfg_height`` active height H
``wr_valid``       out   write-bus beat: ``wr_row``, ``wr_addr[8:0]``, ``wr_data[31:0]``, ``wr_last``
``wr_last``        out   the beat carries word ``W/4 - 1`` of its row
``wr_fend``        out   frame end; high with the beat that carries the last word of row ``H - 1``, or
                         alone (``wr_valid`` low) when the row count reaches H without such a word
``sof_evt``        out   pulse, the cycle after a ``pix_tuser`` beat is accepted
``flt_sof_in_line`` out  pulse per fault; ``flt_line_len`` likewise
================== ===== ======================================================================

``lb_ctrl``

================== ===== ======================================================================
``cfg_band_rows``  in    72 bits, ``R_b`` at ``[12b+11:12b]``; ``cfg_width``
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
``corr_idle``      in    with ``mq_valid`` low and ``kf_idle``: the work is done
``rec_capture``    out   pulse: the record buffer takes state, results and flags; ``res_clear`` follows
``snap_pending``   out   level: a frame is open or ended and its record is not yet captured
``status_*``       out   snapshot for the APB side, loaded at each capture
================== ===== ======================================================================

The port lists of ``rmt_top`` bind every unit: a unit's ports have the names and widths of the wires it is
connected to there.
