Bleak-RMT interface
===================

This is what the tracker shows at its ports and registers. The algorithms and the schedule behind it are in
the Bleak-RMT specification.

Ports
-----

=================== ===== ====== ========== =====================================================
port                dir   width  edge       meaning
=================== ===== ====== ========== =====================================================
``clk``             in    1      west       core clock, 148.5 MHz (``core_clk``)
``rst_n``           in    1      west       core reset, active low, asserted asynchronously
``pix_tdata``       in    8      west       luma
``pix_tvalid``      in    1      west       AXI4-Stream valid
``pix_tuser``       in    1      west       start of frame, with pixel 0 of row 0
``pix_tlast``       in    1      west       end of row, with its last pixel
``pix_tready``      out   1      west       high whenever the core domain is out of reset
``rec_tdata``       out   64     east       record beat
``rec_tvalid``      out   1      east       AXI4-Stream valid
``rec_tlast``       out   1      east       with beat 7
``rec_tready``      in    1      east       AXI4-Stream ready
``pclk``            in    1      north      APB clock, 50 MHz (``apb_clk``), asynchronous to ``clk``
``presetn``         in    1      north      APB reset, active low, asserted asynchronously
``apb_psel``        in    1      north      APB4
``apb_penable``     in    1      north      APB4
``apb_pwrite``      in    1      north      APB4
``apb_paddr``       in    16     north      byte address; bits 1:0 are ignored
``apb_pwdata``      in    32     north      APB4
``apb_pstrb``       in    4      north      byte strobes
``apb_prdata``      out   32     north      APB4, registered, valid while ``apb_pready`` is high
``apb_pready``      out   1      north      APB4
``apb_pslverr``     out   1      north      APB4, valid while ``apb_pready`` is high
``scan_en``         in    1      south      scan shift enable; test enable of every clock gate
``test_mode``       in    1      south      bypasses the reset synchronizers and disables the SRAMs
``scan_in``         in    8      south      chain inputs (unused in the RTL)
``scan_out``        out   8      south      chain outputs (low in the RTL)
=================== ===== ====== ========== =====================================================

Pixel stream
------------

Every beat is accepted while the core domain is out of reset, so the stream is never stalled. The frame layout
and the fault rules are in the specification, section Ingest.

Record stream
-------------

Each tracked frame sends one record of eight beats, ``rec_tlast`` on beat 7. The first beat is valid exactly
640 core cycles after the bottom band's last pixel is accepted. Signed fields are two's complement and 24-bit
state values are sign-extended to 32 bits.

===== ========== =============================================================================
beat  bits       field
===== ========== =============================================================================
0     63:48      ``16'h524D``
0     47:32      frame number (start-of-frame count since core reset, wrapping)
0     31:21      zero
0     20:16      accepted markings in the frame (0 to 24)
0     15:8       records dropped since the last record sent (saturates at 255)
0     7:0        flags, below
1     63:32      ``y0``
1     31:0       ``psi``
2     63:32      ``c0``
2     31:0       ``c1``
3     63:32      covariance ``P00``
3     31:0       covariance ``P11``
4     63:32      covariance ``P22``
4     31:0       covariance ``P33``
5     63:48      zero
5     47:24      marking had a valid position, bit ``4b + k``
5     23:0       marking accepted, bit ``4b + k``
6     16k+15:16k band 5, marking ``k``: measured column ``z`` (signed), zero without a valid position
7     16k+15:16k band 5, marking ``k``: best score ``S(p*)`` (signed), ``16'h8000`` without a valid position
===== ========== =============================================================================

Flags:

==== ================== =================================================================
bit  name               set when
==== ================== =================================================================
0    ``short_frame``    the frame ended before band 5 completed
1    ``overrun``        the work had not finished when the record was captured or dropped at the
                        timer's end
2    ``no_update``      the configuration transfer at this frame's start carried no update
3    ``sof_in_line``    a start of frame arrived inside a row since the last record was captured
                        or dropped
4    ``line_length``    a row had the wrong length since the last record was captured or dropped
5    ``read_collision`` a correlator read met a capture write since the last record was captured
                        or dropped
6    ``restart``        tracking (re)started at this frame: state and covariance were initialised
7    zero
==== ================== =================================================================

If ``rec_tready`` holds a record back until the next record is due, the new record is dropped and counted.
Starts of frame are served in order, each with a transfer of its own. A frame that the next start of frame ends
before its own transfer is made is dropped and counted while the last record's timer runs, and otherwise sent
flagged ``short_frame``. A start of frame that finds three earlier ones still waiting for their transfers gives
up the oldest, which is counted as dropped.
In a core reset ``rec_tvalid`` is low and the record in flight is lost.

Registers
---------

All registers are 32 bits wide, at byte addresses; an access to any other address completes with
``apb_pslverr`` high, reads return zero and writes change nothing. Register accesses take one wait state,
so ``apb_pready`` rises in the second cycle of the access phase. Byte strobes apply to writes. Numeric fields
are in the formats of the specification, section Filter arithmetic.

======= ============== ===== ==============================================================
address name           type  fields
======= ============== ===== ==============================================================
0x000   ``ID``         RO    ``32'h524D_5401``
0x004   ``CTRL``       RW    0: ``enable``; 1: ``update`` (write 1 to request, reads 1 while pending)
0x008   ``STATUS``     W1C   sticky: 0 overrun, 1 short frame, 2 sof in line, 3 line length,
                             4 record dropped, 5 read collision. Bit 4 is set by each capture
                             or drop after which the dropped count (beat 0 bits 15:8) is not
                             zero, so a capture after a drop sets it again until a record is
                             launched.
0x00C   ``LAST``       RO    15:0 last record's frame number, 23:16 records dropped, 28:24 accepted
0x010   ``IMG_SIZE``   RW    11:0 active width W, 27:16 active height H
0x014   ``BAND_ROW0``  RW    11:0 ``R_0``; ``BAND_ROW1`` to ``BAND_ROW5`` at 0x018 to 0x028
0x030   ``CAM_FOCAL``  RW    23:0
0x034   ``CAM_U0``     RW    23:0
0x038   ``CAM_V0``     RW    23:0
0x03C   ``CAM_HEIGHT`` RW    23:0
0x040   ``LANE_WIDTH`` RW    23:0
0x044   ``FRAME_DT``   RW    23:0
0x048   ``SPEED``      RW    23:0
0x04C   ``YAW_RATE``   RW    23:0
0x050   ``Q_Y0``       RW    23:0; ``Q_PSI``, ``Q_C0``, ``Q_C1`` at 0x054 to 0x05C
0x060   ``MEAS_R``     RW    23:0
0x064   ``P0_Y0``      RW    23:0; ``P0_PSI``, ``P0_C0``, ``P0_C1`` at 0x068 to 0x070
0x074   ``SCORE_MIN``  RW    12:0, signed
0x078   ``MARGIN_MIN`` RW    12:0
0x080   ``DBG_ADDR``   RW    8:0 word, 19:16 macro (0 to 11)
0x084   ``DBG_DATA``   RO    the addressed SRAM word; the read waits for the core
======= ============== ===== ==============================================================

The configuration registers are ``CTRL`` (bit 0), ``IMG_SIZE``, ``BAND_ROW0`` to ``MARGIN_MIN``. Every one resets to zero.

* Writes to ``ID``, ``LAST`` and ``DBG_DATA`` complete without error and change nothing.
* A ``DBG_DATA`` read with a macro number of 12 to 15 ends with ``apb_pslverr`` and reaches no SRAM.
* ``STATUS`` and ``LAST`` clear on a core reset. An event that arrives in the cycle of a ``STATUS`` clear is kept.
* A ``CTRL`` write with ``apb_pstrb[0]`` low changes nothing in ``CTRL`` but still cancels a pending update.

Configuration update
--------------------

Software writes the configuration registers and then writes ``CTRL`` with ``update`` set. At each start of
frame the core requests a transfer, and every request is answered with the update bit as sampled once on
its arrival. With the bit set, the APB side holds its configuration registers, the core loads all its shadows
from them, and the bit clears. A write to a configuration register that meets a transfer waits
(``apb_pready`` low) until the transfer ends. Any write to a configuration register other than a ``CTRL``
write with ``update`` set clears a pending update, so only a complete set that was followed by an update
request is ever transferred.

Without the update bit the core keeps its shadows, speed and yaw rate included, and the record flags
``no_update``. Tracking starts, with the state at zero and the covariance at ``P0``, in the first frame that
loads ``enable`` set after it was clear, or after a core reset. With ``enable`` clear, lines are still
captured (so the debug window works), and nothing is correlated, filtered or sent.

The shadows load some cycles after the ``pix_tuser`` beat, and until then capture and the ``line_length``
check use the previous set. In a frame that loads a new width, height or band rows, rows 0 and 1 may therefore be
captured and checked under either set.

Debug window
------------

A read of ``DBG_DATA`` fetches the word addressed by ``DBG_ADDR`` from its SRAM. ``apb_pready`` stays low
until the core has read the word, at most 16 ``pclk`` cycles while the core clock runs. The read waits for a
cycle in which the macro is not written and its channel is not read by the correlator.

Correlator width
----------------

The block is built with a correlator width ``P`` of 10 in release 2.0 and of 8 in the compact derivative
(Bleak-RMT specification, section Sizing). In the legal configuration the records do not depend on ``P``.
Two timings at the ports do, each inside a bound that holds at every width:

========================== ==================================================== ==========================
timing                     how it follows ``P``                                 bound at every width
========================== ==================================================== ==========================
``LAST`` and ``STATUS``    a band costs ``4 ceil(512/P) + 13`` core cycles, so  the record leaves exactly
show a frame's record      the record is captured later at a smaller width      640 cycles after the
                                                                                bottom band's last pixel
``DBG_DATA`` read wait     the read takes a cycle that the correlator leaves    16 ``pclk`` cycles
                           free, and those cycles follow the width
========================== ==================================================== ==========================

In the workload at 8.417 ns (``make compact-cases`` on commit ``b1eae8b``), ``LAST`` showed the last frame's
record 248 cycles after band 5's last pixel at ``P = 10`` and 296 at ``P = 8``, in a frame that accepts no
marking. The longest debug read waited 13 ``pclk`` cycles at ``P = 10`` and 12 at ``P = 8``, and 11 at
``P = 10`` at 6.734 ns. An overrun record holds only the results that had arrived at its capture, so in a frame
whose band rows lie closer than two rows apart, what an overrun record holds depends on ``P`` as well.

Resets
------

============================ =================================================================
event                        result
============================ =================================================================
``rst_n`` alone              pipeline, filter, queue and record cleared; ``pix_tready`` and
                             ``rec_tvalid`` low; shadows return to reset values (``enable`` clear);
                             ``DBG_DATA`` reads and reads of ``STATUS`` and ``LAST`` end with
                             ``apb_pslverr``. The APB side sets ``update`` again unless software has
                             written a configuration register since its last update request, so the
                             first start of frame after release reloads the last configuration and
                             tracking restarts there. The APB side treats the core as in reset until
                             about 10 core cycles and 3 ``pclk`` cycles after ``rst_n`` rises.
``presetn`` alone            registers return to zero, ``enable`` included; the core keeps the
                             configuration it last loaded until a transfer completes. The configuration
                             registers are cleared only after the core has been told to take no load, so
                             a transfer in flight never loads a mixture. ``apb_pready`` is low meanwhile.
                             The registers clear at the seventh ``pclk`` edge after ``presetn`` rises, and
                             an access whose first access-phase edge comes after it takes one wait state.
                             One whose first access-phase edge comes on or before it completes on the
                             ninth edge, as one on the eighth does, and a register read returns the
                             reset value.
============================ =================================================================

Where requests meet
-------------------

================================================ ===============================================
case                                             outcome
================================================ ===============================================
capture write and correlator read on one macro   the write wins; the read returns zero and flags
                                                 ``read_collision``
capture write or correlator read and debug read  the debug read waits for a free cycle
configuration write during a transfer            the write waits until the transfer ends
configuration write with ``update`` pending      the pending update is cleared
``update`` set while no transfer is due          it waits for the next start of frame
record due while the last is still held back     the new record is dropped and counted
start of frame before the last one's transfer    each gets a transfer, in order; the earlier
                                                 frame is dropped and counted, or sent flagged
                                                 ``short_frame``
APB access while the core is in reset            registers answer; ``DBG_DATA``, ``STATUS`` and
                                                 ``LAST`` reads end with ``apb_pslverr``
transfer request while the APB side is in reset  answered as no update once the reset ends
================================================ ===============================================

Row offset (ECO revision)
-------------------------

The ECO revision adds one register, a signed row offset ``o`` that moves the capture of every band. Each band
captures rows ``R_b + o`` and ``R_b + o + 1`` instead of ``R_b`` and ``R_b + 1``, and the record leaves 640 core
cycles after the last pixel of row ``R_5 + o + 1`` is accepted. Everything else in this document stands for both
revisions. With ``o = 0`` the ECO revision behaves as the base revision, except at 0x02C. There an access
completes without error and a write cancels a pending update, where the base revision ends the access with
``apb_pslverr``. The exact capture rule, the legal rows and what a band moved off the image does are in the
specification, section Row offset (ECO revision).

======= ============== ===== ==============================================================
address name           type  fields
======= ============== ===== ==============================================================
0x02C   ``ROW_OFFSET`` RW    5:0 ``o``, two's complement, -32 to +31; bits 31:6 read zero
======= ============== ===== ==============================================================

A write takes bits 5:0 when ``apb_pstrb[0]`` is set and ignores the rest. A read returns the register, which is
the value last written and not necessarily the offset in use. ``ROW_OFFSET`` is a configuration register, so it
resets to zero and follows every rule of sections Registers and Configuration update. The access error at
0x02C in the base revision tells software which revision it has.

The offset rides the configuration transfer, so it is latched at a start of frame only when that frame's
transfer carries an update. A frame applies the value that ``ROW_OFFSET`` held when the frame's transfer request
arrived at the APB side with ``update`` set, and the core loads it in the same cycle as the band rows. Rows and
offset therefore change together, and only at a start of frame or a core reset.

* A ``ROW_OFFSET`` write that is not followed by a ``CTRL`` write with ``update`` set is not applied. Every frame
  keeps the offset it last loaded and flags ``no_update`` until software requests an update.
* A ``ROW_OFFSET`` write cancels a pending update, as any configuration write does (table below), so software
  writes the offset first and then requests the update, together with any change of the band rows.
* Rows 0 and 1 of a frame that loads a new offset may be captured under either offset, as for any new set
  (section Configuration update).

The request reaches the APB side a few ``pclk`` cycles after the ``pix_tuser`` beat. With the filter idle, the core
raises it at core edge ``A0 + 3``, where ``A0`` is the edge that accepts the beat, and the APB side takes it on the
third ``pclk`` edge after that, 65 to 85 ns after ``A0`` at the nominal clocks. A running scalar update (up to 96
core cycles) or a waiting status snapshot delays the request, and after a core reset it waits until the core is
live. After a core reset the ``pix_tuser`` beat that waits at the port is accepted at the fourth core edge after
``rst_n`` rises, and the core raises the request at ``A0 + 7``, one edge after it becomes live. However late the
request is raised, the APB side takes it on the third ``pclk`` edge after that. We call the ``pclk`` edge at which
the request is taken the arrival edge. At the nominal clocks the APB side holds the configuration registers on five
edges, the arrival edge and the four after it, and a configuration write taken on any of them is made on the
sixth edge and completes on the seventh.

The offset that a frame applied cannot be observed. The record does not carry it, and its unused bits (beat 0
bits 31:21, beat 5 bits 63:48 and flag bit 7) stay zero. ``ROW_OFFSET`` returns the register, and ``no_update``
shows only whether the frame loaded a set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset
     - result for the offset
   * - ``rst_n`` alone
     - The offset in use returns to 0 with the other shadows. ``ROW_OFFSET`` keeps its value, and the first
       start of frame after release reloads it with the band rows when the APB side has set ``update`` again.
   * - ``ROW_OFFSET`` write while ``rst_n`` is low
     - The write completes with one wait state and no error, also before the APB side has seen the reset, and
       reads back. It cancels the reload that the reset sets up, as any configuration write does, so the first
       start of frame after release loads nothing. That frame runs on the shadows' reset values: ``enable`` is
       clear, no row is captured, no record is sent, and every row is a line-length fault because the width
       is zero. The new offset applies with the band rows at the first frame after a ``CTRL`` write with
       ``update`` set. Tracking restarts there, and its record flags ``restart`` and ``line_length``.
   * - ``presetn`` alone
     - ``ROW_OFFSET`` reads 0 once the settling ends. The core keeps the offset it last loaded until a transfer
       with ``update`` completes.
   * - ``presetn`` during a transfer that carries a new offset
     - The core either loads rows and offset together, as they stood before the reset, or loads neither and
       the frame flags ``no_update``. Which one depends on whether the core takes the acknowledge before it
       sees the reset, which software cannot observe. The register clears only after the core has stopped
       sampling it, so a mixture of old and cleared bits is never loaded. The core keeps what it loaded until
       a new set is written and requested.
   * - access in the first cycle after a reset
     - After ``rst_n``, ``ROW_OFFSET`` is read and written as usual. After ``presetn``, the access waits for
       the settling and reads 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - ``ROW_OFFSET`` write taken before the arrival edge, for example on the ``pclk`` edge nearest the
       acceptance of a ``pix_tuser`` beat
     - The write completes with one wait state and cancels a pending update. The frame keeps its old rows and
       offset and flags ``no_update``, unless a ``CTRL`` write with ``update`` set is also taken before the
       arrival edge. The frame then loads the new offset with the rows.
   * - ``ROW_OFFSET`` write taken on the arrival edge or while the registers are held
     - The write waits and completes after the hold. The frame takes ``update`` as it stood at the arrival
       edge. With ``update`` set, the frame loads the set as it stood before the write. With ``update`` clear,
       it keeps its rows and offset and flags ``no_update``. Either way the write leaves ``update`` clear, so
       the next frame keeps the offset of this frame and flags ``no_update``, and the written value applies at
       the first later frame whose transfer carries an update.
   * - ``CTRL`` write with ``update`` set taken on the arrival edge or while the registers are held
     - The write waits, and the frame takes ``update`` as it stood at the arrival edge. The request applies
       to the next frame.
   * - ``ROW_OFFSET`` write on the ``pix_tuser`` beat, then ``CTRL`` with ``update`` from a master that takes
       four ``pclk`` cycles an access
     - The ``CTRL`` write is taken on the arrival edge or the one after and waits. The frame keeps its old rows
       and offset (``no_update``), and the next frame loads the new offset.
   * - ``CTRL`` update write, then ``ROW_OFFSET`` write
     - The update is cancelled, and the next frame keeps its old rows and offset (``no_update``).
   * - ``ROW_OFFSET`` write against a request that a scalar update delays
     - The cases above apply at the delayed arrival edge. Taken before it, the write completes and cancels a
       pending update, so the frame keeps its old rows and offset (``no_update``). Taken on it, the write waits,
       and with an update pending the frame loads the set as it stood before the write.
   * - ``ROW_OFFSET`` write against the first request after a core reset
     - Taken before the arrival edge, the write cancels the reload, so the frame loads nothing and runs on the
       shadows' reset values, as for a write while ``rst_n`` is low. Taken on the arrival edge, the write waits,
       and the frame reloads the last complete set, offset included, and restarts tracking.
   * - ``ROW_OFFSET`` write on the ``pix_tuser`` beat, then ``CTRL`` with ``update``, both taken before a
       delayed arrival edge
     - The frame loads the new offset with the rows. After a core reset, tracking restarts in that frame.
   * - ``ROW_OFFSET`` read while another offset is in use
     - It returns the register, not the offset in use.

Moved rows at the top of the image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A moved row ``M_b = R_b + o`` of 1, 0 or -1 lies outside the legal configuration (``M_b`` at least 2) but is
still captured. In a frame that loads nothing, band ``b`` does the following:

========== ================================================================ ===============================
``M_b``    capture                                                          band completes at the end of
========== ================================================================ ===============================
1          macros ``2b`` and ``2b + 1`` take rows 1 and 2                    row 2
0          macros ``2b`` and ``2b + 1`` take rows 0 and 1                    row 1
-1         macro ``2b + 1`` takes row 0, and macro ``2b`` keeps the row     row 0
           that an earlier frame wrote into it
========== ================================================================ ===============================

The band is correlated once the frame's projection is ready, and bands are still taken in order. If band 5 is
the band, the timer starts at its completion, so the record leaves 640 core cycles after the last pixel of
row ``M_5 + 1`` (row 0 at -1), possibly before the other bands are captured. In the record of such a frame the
frame number, the drop count and the flags ``no_update``, ``restart``, ``sof_in_line`` and ``line_length``
follow the usual rules. The state, the results, the accepted count and the flags ``short_frame``, ``overrun``
and ``read_collision`` are not specified, and the state stays unspecified until tracking restarts. In the frame
that loads such a set, rows 0 and 1 may still be captured under the previous set (section Configuration update).

Band mask (metal revision)
--------------------------

The metal revision adds one register, a mask with one bit a band. A band whose bit is set in the mask that its
frame loaded is captured and correlated as before, but every one of its markings is handled as rejected. The
metal revision is the base revision with this register. It does not have ``ROW_OFFSET``, and the ECO revision
does not have ``BAND_MASK``. Everything else in this document stands for all three revisions. With the mask at
zero the metal revision behaves as the base revision, except at 0x07C. There an access completes without error
and a write cancels a pending update, where the base and ECO revisions end the access with ``apb_pslverr``.
The detail is in the specification, section Band mask (metal revision).

======= ============== ===== ==============================================================
address name           type  fields
======= ============== ===== ==============================================================
0x07C   ``BAND_MASK``  RW    5:0, bit ``b`` masks band ``b``; bits 31:6 read zero
======= ============== ===== ==============================================================

A write takes bits 5:0 when ``apb_pstrb[0]`` is set and ignores the rest. A write with ``apb_pstrb[0]`` clear
changes nothing in the register but still cancels a pending update. A read returns the register, which is the
value last written and not necessarily the mask in use. ``BAND_MASK`` is a configuration register, so it resets
to zero and follows every rule of sections Registers and Configuration update.

Software can tell the three revisions apart by a read of the two addresses that only one revision maps:

========== =========================== =========================== ===========================
address    base revision               ECO revision                metal revision
========== =========================== =========================== ===========================
0x02C      ``apb_pslverr``             ``ROW_OFFSET``              ``apb_pslverr``
0x07C      ``apb_pslverr``             ``apb_pslverr``             ``BAND_MASK``
========== =========================== =========================== ===========================

A masked band
~~~~~~~~~~~~~

A marking of a masked band gives exactly what a rejected marking gives, and nothing at the ports tells the two
apart. A frame that applies a mask with bit ``b`` set gives this record, against the same frame with the same
prediction and no mask, where neither record is flagged ``overrun``:

================================= ============================================================================
record field                      band ``b``
================================= ============================================================================
beat 0 bits 20:16                 counts no marking of band ``b``; ``LAST`` bits 28:24 likewise
beat 5 bits ``4b + 3`` to ``4b``  clear
beat 5 bits ``4b + 27`` to        as without the mask: set for each marking with a valid position
``4b + 24``
beats 6 and 7                     for band 5, as without the mask: the measured column and best score of each
                                  marking with a valid position
beats 1 to 4                      the state and covariance after the frame's updates, none of them from band
                                  ``b``
flags                             none added
================================= ============================================================================

An overrun record holds only the results that had arrived at its capture. The mask only removes work, so a
frame that overruns without the mask may finish in time with it. The masked frame's record then lacks the
``overrun`` flag and carries results that arrived too late for the unmasked one, for example a valid position
of band 5 in beat 5 and its column and score in beats 6 and 7, where the unmasked record has 0 and
``16'h8000``.

The first beat is valid exactly 640 core cycles after the bottom band's last pixel is accepted, also with band 5
masked and with every band masked. With every band masked a tracked frame runs its time update alone, and its
record shows no accepted marking. The mask does not change the legal configuration, and bits of bands that the
frame does not correlate have no effect.

The mask rides the configuration transfer with the band rows, so a frame applies the value that ``BAND_MASK``
held when the frame's transfer request arrived at the APB side with ``update`` set. The request's timing and the
arrival edge are as section Row offset (ECO revision) gives them, because the metal revision keeps the base
revision's transfer. Every result of a frame is decided under the one mask that the frame applied. A frame whose
transfer carries no update keeps the mask that it had, and flags ``no_update``. The mask in use cannot be read.
The record does not carry it, and ``BAND_MASK`` returns the register.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset
     - result for the mask
   * - ``rst_n`` alone
     - The mask in use returns to 0 with the other shadows. ``BAND_MASK`` keeps its value, and the first start
       of frame after release reloads it with the band rows when the APB side has set ``update`` again.
   * - ``BAND_MASK`` write while ``rst_n`` is low
     - The write completes with one wait state and no error, also before the APB side has seen the reset, and
       reads back. It cancels the reload that the reset sets up, as any configuration write does, so the first
       start of frame after release loads nothing. That frame runs on the shadows' reset values: ``enable`` is
       clear, no row is captured, no record is sent, and every row is a line-length fault because the width is
       zero. The new mask applies with the rest of the set at the first frame after a ``CTRL`` write with
       ``update`` set. Tracking restarts there, and its record flags ``restart`` and ``line_length``.
   * - ``presetn`` alone
     - ``BAND_MASK`` reads 0 once the settling ends. The core keeps the mask it last loaded until a transfer
       with ``update`` completes. That transfer loads ``BAND_MASK`` as it then stands, zero unless software has
       written it since the reset.
   * - ``presetn`` during a transfer that carries a new mask
     - The core either loads the set as it stood before the reset, mask included, or loads nothing and the
       frame flags ``no_update``. Which one depends on whether the core takes the acknowledge before it sees the
       reset, which software cannot observe. The register clears only after the core has stopped sampling it,
       so a mixture of old and cleared bits is never loaded.
   * - access in the first cycle after ``rst_n`` rises
     - ``BAND_MASK`` is read and written as usual, with one wait state. A write there cancels the reload, as a
       write while ``rst_n`` is low does, unless a ``CTRL`` write with ``update`` set follows before the first
       arrival edge.
   * - access in the first cycle after ``presetn`` rises
     - The access waits for the settling. A read then returns 0, and a write takes effect as any configuration
       write.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - ``BAND_MASK`` write taken before the arrival edge, for example on the ``pclk`` edge nearest the
       acceptance of a ``pix_tuser`` beat
     - The write completes with one wait state and cancels a pending update. The frame keeps its old mask and
       set and flags ``no_update``, unless a ``CTRL`` write with ``update`` set is also taken before the arrival
       edge. The frame then loads the new mask with the rest of the set.
   * - ``BAND_MASK`` write taken on the arrival edge or while the registers are held
     - The write waits and completes after the hold. The frame takes ``update`` as it stood at the arrival
       edge. With ``update`` set, the frame loads the set as it stood before the write. With ``update`` clear,
       it keeps its mask and set and flags ``no_update``. Either way the write leaves ``update`` clear, so the
       next frame keeps the mask of this frame and flags ``no_update``, and the written value applies at the
       first later frame whose transfer carries an update.
   * - ``BAND_MASK`` write with ``update`` pending and no transfer due
     - The update is cancelled (``CTRL`` bit 1 reads 0), and the next frame keeps its old mask and set and flags
       ``no_update``. Software writes the mask first and then requests the update.
   * - ``BAND_MASK`` write with ``apb_pstrb[0]`` clear
     - The register keeps its value, and a pending update is cancelled.
   * - ``BAND_MASK`` write against the first request after a core reset
     - Taken before the arrival edge, the write cancels the reload, so the frame loads nothing and runs on the
       shadows' reset values, as for a write while ``rst_n`` is low. Taken on the arrival edge, the write waits,
       and the frame reloads the last complete set, mask included, and restarts tracking.
   * - ``BAND_MASK`` write against a request that a scalar update delays
     - The cases above apply at the delayed arrival edge.
   * - mask changed by an update in mid-run
     - The first frame whose transfer carries the update applies the new mask to every band, and each frame
       before it the old one. Results that the last frame still gives after the ``pix_tuser`` beat, and results
       of an overrun frame that appear in the next record, are decided under the mask of the frame that they
       belong to.
   * - ``BAND_MASK`` read while another mask is in use
     - It returns the register, not the mask in use.
