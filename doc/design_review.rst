Design review
=============

The plan was reviewed before design work by readers who had only the statement of work and the plan. Each
finding below came with a failing case worked through the plan. A second reading of the plan and requirements
added the cases S1 to S6. The table keeps the case, its severity, the fix that the specification now carries
and the test or run that covers it.

============ ========= ================================================= ============================================ ==============================================
finding      severity  failing case                                      fix                                          covered by
============ ========= ================================================= ============================================ ==============================================
R1           serious   a window fill on every marking made a band cost   the next marking's window is fetched in the  bench ``workload``, ``FIGURE band_cycles``
                       280 cycles at P = 8 against 256                   free read slots; one fill a band
R2           serious   odd P gave every lane four-way template and       P is 6, 8, 10 or 12, checked at elaboration  elaboration check in ``rmt_top``; first
                       offset selects                                                                                 synthesis at the chosen P
R3           serious   zeros beyond column 1,279 beside asphalt scored   a pair touching a pixel outside the active   bench ``markings``
                       as an edge and won the peak                       width is invalid; no valid pair, rejected
R4           serious   at P = 12 two measurements waited while an        four-entry measurement queue tagged with     bench ``markings``, which fills the queue
                       update ran, and one was lost                      band and marking; the correlator waits
                                                                         when it is full
R5           serious   a bottom band that never completes gave no        the timer also starts at the frame's end,    bench ``short``
                       record                                            flagged as a short frame
R6           serious   the ECO offset moved the capture but not band     band completion and the timer start come     ECO bench runs with both offset signs
                       completion or the timer start                     from the band's own last write enable        (ECO revision)
R7           serious   the ECO's new flops had no clock leaf with room   APB configuration registers gated; the two   clock-tree target report (first full pass)
                                                                         leaves keep six free sinks
R8           serious   half a configuration across a start of frame      update bit; the transfer takes registers     bench ``update``
                       loaded a torn set                                 only when it is set
R9           serious   ``set_max_delay -datapath_only`` stops OpenSTA    ``-ignore_clock_latency`` with               ``signoff run --early`` in CI
                                                                         ``set_false_path -hold``
R10          serious   52% over core less macros hid a 66% east          utilization over core less macros and halos  floorplan target check in CI; placement
                       region                                                                                         density map
R11          minor     a debug read met correlator data in a channel     the debug read waits for a cycle with no     bench ``debug``
                       register                                          correlator read on its channel
R12          minor     a debug read cannot finish in one wait state      PREADY low until the acknowledge, bound of   bench ``debug`` and ``debug_step`` measure
                                                                         16 pclk cycles; two free correlator cycles   the longest wait; ``debug_step`` waited 20
                                                                         after 14 reads, so a capture write cannot    cycles before the two free cycles, 13 after
                                                                         take every free cycle
R13          minor     chains of 500 and 770 flops were called equal     the specification states the real lengths    scan chain report of the placed design
R14          minor     a missing ``pix_tlast`` shifted the lower bands   every stream fault of the frame is flagged   bench ``faults``
                       with only a sticky bit to show it                 in its record
S1           serious   with the update bit clear the request stayed      every request is answered with the bit as    bench ``update``
                       pending, and a later update loaded mid-frame      sampled on arrival
S2           serious   ``R_5 + 1 = H - 1``: the row count reached H      the frame-end event passes the write-enable  bench ``limits``
                       before band 5's last write, a good frame was      pipeline; band completion wins a tie
                       called short
S3           serious   speed B was loaded with yaw rate A because the    any configuration write clears a pending     bench ``update``
                       old update bit was still set                      update
S4           serious   after a truncated frame, its record reported the  a start of frame discards correlation and    bench ``short``
                       next frame's prediction and leftover              the queue, lets a running update finish and
                       measurements reached the new state                captures the record before the time update
S5           serious   a core reset alone left the shadows at their      the APB side sets the update bit again on    bench ``core_reset``, with reads on every
                       reset values, so tracking never restarted         a core reset unless registers were written   ``pclk`` edge around the end of the reset
                                                                         since the last update request
S6           serious   an APB reset changed the registers while the      the core's load is blocked through the       bench ``apb_reset``; unit bench of the
                       core was loading them                             synchronized reset first; the registers      crossing
                                                                         clear only after the longest load delay
============ ========= ================================================= ============================================ ==============================================

Row offset (ECO revision)
-------------------------

The row offset sections of the specification and the interface were reviewed in the same way, by a reader who
had only the statement of work and the specification. The findings E1 to E5 and the minor points M below were
fixed in those sections. The runs in the last column are planned runs of the ECO revision's bench, each with
the case that it must contain.

============ ========= ================================================= ============================================ ==============================================
finding      severity  failing case                                      fix                                          covered by
============ ========= ================================================= ============================================ ==============================================
E1           serious   ``R = (40, 10, 42, 44, 46, 48)``, ``v0 = 2``,     ``2 <= M_b`` and ``M_b + 1 <= H - 1`` for    ECO bench ``eco_limits``: ``M_0 = 2`` and
                       ``o = -11``: band 1 paired row 0 with a stale     every band, out-of-order rows included;      ``M_5 + 1 = H - 1`` exact and unflagged, the
                       row, was correlated and left no flag, under rules ``M_b`` of -1 to 1 gives a record that may   failing case's rows with ``o = -8`` exact;
                       that called the set legal                         be unflagged, with its state not specified   ``eco_edges``: the failing case with
                                                                                                                      ``o = -11`` already in use, record at 640 with
                                                                                                                      state, results and flags masked
E2           serious   the offset took effect at the load before         the compares use the previous rows and       ECO bench ``eco_update``: ``o`` from 0 to -11
                       ``cfg_done``, after the first words of row 0 were offset until the load; rows 0 and 1 of a     and back in consecutive frames, every
                       compared, so the stated row 0 outcomes were wrong frame that loads are not specified           ``M_b >= 2`` in both, each record exact
E3           serious   a ``ROW_OFFSET`` write without an update request  "latched at start of frame" stated as the    ECO bench ``eco_update``: a ``ROW_OFFSET``
                       never applied, one after a request cancelled a    load with update, with both cases; reason:   write alone keeps the old offset with
                       row change, and the reason given for loading only the copy is on the rows shadow gate and the  ``no_update`` until a ``CTRL`` update; a
                       with update was wrong                             clock tree is frozen                         ``CTRL`` update, then a ``ROW_OFFSET`` write
                                                                                                                      before the start of frame keeps old rows and
                                                                                                                      offset with ``no_update``
E4           minor     ``M_b = H - 1`` was said both to capture row      macro ``2b`` holds row ``H - 1`` and macro   ECO bench ``eco_edges``: ``M_5 = H - 1`` after
                       ``H - 1`` and to leave the macros as they were    ``2b + 1`` keeps its previous contents       a legal frame flags ``short_frame``; debug
                                                                                                                      reads give row ``H - 1`` in macro 10 and the
                                                                                                                      earlier row in macro 11
E5           minor     software was said to know the offset a frame      the applied offset is stated as not          ECO bench ``eco_update``: ``ROW_OFFSET`` reads
                       applied, which no port or record shows            observable: no room on the record buffer's   the written value while another offset is in
                                                                         gate leaves, clock tree frozen               use; beat 0 bits 31:21 zero in every record
M            minor     a 13-bit sum cannot reach 4,126; results after an 14-bit two's complement compare; results of  ECO bench ``eco_edges``: ``R_5 = 4,090``,
                       overrun were said to be clear; ``o = 0`` was said an overrun frame stay until ``res_clear``;   ``o = +10`` after a legal frame leaves macros
                       to match the base revision at 0x02C               0x02C excepted                               10 and 11 unchanged (no wrap to row 4) and
                                                                                                                      flags ``short_frame``; ``eco_update``: 0x02C
                                                                                                                      answers without error; the results left by an
                                                                                                                      overrun are not checked
============ ========= ================================================= ============================================ ==============================================

Band mask (metal revision)
--------------------------

The band mask sections of the specification and the interface, the line in the integration notes and the
metal revision's model patch were reviewed in the same way, by a reader who had only the statement of work,
the change as requested, the plan and the base RTL. We worked every meeting of requests on 0x07C through
``apb_regs`` and ``cfg_cdc``, and masks with band 5 and with every band set through ``peak``, ``kf_seq`` and
``rec_out``. Much of the plan held. The load comes after ``frame_abort`` has emptied peak select and before
``proj_ready``, so no result is decided under two masks, and a masked marking is a rejected one at every
port. The timer does not read ``accept``, so the record still leaves at 640 cycles, and the base and ECO
``update`` runs still see ``apb_pslverr`` at 0x07C. On the database of run ``r32-signoff`` at the slow corner
the endpoints behind ``accept`` keep +1.34 ns (``pk_ready``), +1.55 ns (queue count) and +2.14 ns
(``res_accept``) of setup, the rows shadow leaf kept for the ECO lies about 0.5 mm from stage 5 of peak
select, and the write data and strobe nets that gain a load drive at most five. Each finding was
fixed in the plan before the RTL patch was written, and the runs in the last column are runs of the metal
revision's bench.

============ ========= ================================================= ============================================ ==============================================
finding      severity  failing case                                      fix                                          covered by
============ ========= ================================================= ============================================ ==============================================
B1           serious   sign-off's crossing check sorts every path        the spare cells keep their names, and the    metal revision sign-off: crossings with no
                       between the clocks by its source name             metal revision's constraints and sign-off    unlisted path, timing, and the frozen
                       (``u_apb.reg_width*`` and the like), and the SDC  configuration name them from a list that the comparison with the base
                       bounds the core copy by the name                  change writes. The held-data sources gain
                       ``rows_shadow*``. Spare flops that keep their     ``u_apb.reg_band_mask*`` and those spare
                       names match neither, so the path from the         flops, and section Crossing registers gains
                       register to the core copy is unlisted and not     the row
                       bounded as a crossing. Given the RTL names, they
                       fail the frozen comparison, which matches cells
                       by name, as 12 cells removed and 12 added
B2           minor     the patched model's ``update`` case writes all    a patch of the metal case generator does     metal bench ``band_mask_update``, whose first
                       ones to 0x07C in its address probe and never      what the ECO's does at 0x02C: after the      10 records equal those of the base ``update``
                       clears it. All 10 records then show no accepted   probe, a read of 0x07C (0x3F), a write of 0
                       marking (beat 5 bits 23:0 zero, where the base    with ``apb_pstrb`` 0xE, a read (0x3F), a
                       case has 0x666677 in the first) and other states, write of 0 and a read (0)
                       but the plan says they are the base case's
B3           minor     ``update`` clear and a ``BAND_MASK`` write taken  the frame takes ``update`` as sampled on the metal bench ``band_mask_update``: writes
                       on the arrival edge: the request is answered with arrival edge. Set, it loads the set as it    planned on the arrival edge with ``update``
                       no update, so the frame loads nothing and flags   stood before the write; clear, it keeps its  set and clear
                       ``no_update``. The interface says that the frame  set and flags ``no_update``. The ECO
                       loads the set as it stood before the write        revision's row has the same sentence
B4           minor     band 5 masked in a frame that overruns without    the masked-band table holds for frames       no bench case: the model gives no overrun
                       the mask. Unmasked, band 5's accepted markings    captured without ``overrun`` both ways. An   timing, and the rule follows from section
                       hold queue places, the correlator waits, and      overrun record holds the results that had    Capture
                       marking 3 ends after the capture: beat 5 bit 47   arrived at its capture, so the mask can add
                       clear, its beats 6 and 7 fields at 0 and 0x8000,  results and clear ``overrun``
                       ``overrun``. Masked, it ends in time, so fields
                       that the interface gives as without the mask
                       differ
B5           minor     the metal bench already plays the base's twelve   three runs take the mask cases after playing metal bench ``band_mask``,
                       runs, the most that sign-off allows, and none of  their base case unchanged, as the ECO's runs ``band_mask_update`` and ``band_mask_reset``,
                       the plan's cases (one band, band 5 and every band do: ``band_mask`` after ``markings``,        each with ``bench_record_latency`` at 640
                       masked, an update in mid-run, the meetings on     ``band_mask_update`` after ``update`` and
                       0x07C, the resets) has a run                      ``band_mask_reset`` after ``core_reset``
============ ========= ================================================= ============================================ ==============================================
