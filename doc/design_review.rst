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

Speed grade (release 2.0)
-------------------------

The speed grade's plan, section Speed grade of the specification with the sections that it changes and the
speed grade's locked limits, was reviewed in the same way by a reader who had only the statement of work and
the plan. We recomputed its budgets from the kit's Liberty models of the standard cells and of
RM_IHPSG13_1P_512x32_c2_bm_bist at the slow, typical and fast corners, from Bleak-RMT layout and from the
figures of run ``r40-speed-trial``. Each finding below was worked through the plan, and the runs in the last
column must contain its case.

============ ========= ================================================= ============================================ ==============================================
finding      severity  failing case                                      fix                                          covered by
============ ========= ================================================= ============================================ ==============================================
T1           serious   Registered match. The ECO's stage missed by 1.375 The offset and the compares get a stage      trial run of the ECO script on the speed
                       ns in ``r40-speed-trial``, close to its +0.267 ns each, so no multicycle path is needed.       grade's base (stage slack without repair,
                       at 8.417 ns (``r38-signoff``) less the 1.683 ns   ``pix_ingest`` gives its position row (T4).  cells added under 200); sign-off of
                       of period (-1.416 ns). Registering each band's    ``lb_ctrl`` registers it as the capture row, ``rmt-eco``; every bench run at 6.734 ns,
                       match takes out of that stage only the word       compares that register with the shadows into since every frame has a start
                       strobe's term and that of ``band_done``, one gate the registered match, and the write enable   of frame and ``pix_tlast`` beats that end a
                       of about 0.28 ns at the slow corner               is the match and the word strobe. The ECO's  word
                       (``sg13g2_and2_1`` into 23 fF). The offset's      subtraction goes in front of the capture
                       wire, the adder and the twelve compares stay      row, with one more register for a moved row
                       together between the row register and the match   outside 0 to 4,095. The row changes at edge
                       register, and no constraint times that path over  ``A + 1``, and its first word's match loads
                       the three cycles that the plan invokes. Unless    at ``A + 4`` at the soonest, so both fit
                       the wire that now runs on to the write enables
                       proves to be most of the miss, which no figure of
                       the plan shows, the stage still misses by about
                       1.1 ns and its repair again needs more than the
                       200 cells of the change order
T2           serious   Spare reach. The rule of Bleak-RMT layout,        The base keeps a setup margin of 0.8 ns on   trial run of the metal revision on the speed
                       section Spare cells, gives a spare a third of the the endpoints that the metal change reaches  grade's base; sign-off of ``rmt-metal``
                       worst setup slack. At the trial's +0.153 ns that  through ``accept`` (queue count and entries,
                       is 0.051 ns, a reach of 34 um at 1.5 ps/um,       ``pk_ready``, ``res_accept``), repaired to
                       against 215 um on the 5 x 5 grid (0.32 ns) and    in the place and route stages. That covers
                       275 to 283 um measured for NAND2 and NOR2. A grid an inverter, a NOR2 and the grid's detour of
                       with a reach of 34 um needs about 1,000 modules   0.32 ns. Bleak-RMT layout, section Spare
                       and 340,000 um2, and the whole headroom under the cells, states the reach at the speed grade
                       goals (2,948 cells and 44,422 um2 over the trial) as 220 um on paths that keep that margin,
                       buys about 130 more modules, a reach near 86 um   and the metal revision's repair step keeps
                       (0.13 ns). The metal revision meets the gap on    220 um
                       ``u_peak.accept``. ``pk_ready`` read +1.34 ns at
                       8.417 ns (``r32-signoff``), which is -0.34 ns for
                       the same logic at 6.734 ns, so the speed grade's
                       base meets there only by repair and keeps no
                       stated margin. The change then puts one or two
                       unit-drive spares in series with ``accept`` (the
                       spare kinds hold no AND), and a ``sg13g2_nor2_1``
                       alone rises in 0.64 ns into 65 fF at the slow
                       corner
T3           serious   Settling count. The plan gives no count, and      A count of 5, which keeps one ``pclk`` cycle bench ``update`` at 6.734 ns and in
                       section Resets still gives 8 ``pclk`` cycles, 180 on each bound at both core periods. Section  ``rmt-base118``; bench ``apb_reset``; unit
                       ns and 9 to 10 access cycles. Bench ``update``    Resets states it with both bounds and the    testbench of the APB block at both core
                       met 3 wait states at 6.734 ns where it expects 1, figures that follow: registers cleared at    periods, with a ``presetn`` pulse shorter than
                       so the settling must end at least two ``pclk``    least 120 ns after ``apb_live`` falls, the   one ``pclk`` period while ``stat_toggle`` is
                       cycles sooner, with a count of 6 or less. The     last core sample 27 or 34 ns after it, and   high
                       rule that the core stops sampling before the      an access in the first cycle after the reset
                       registers clear bounds the count only at 1. The   waiting 6 to 7 access cycles
                       last sample comes 4 core cycles after
                       ``apb_live`` falls (33.7 ns at 8.417 ns, 26.9 ns
                       at 6.734 ns), and a count of 1 clears 40 ns after
                       it. The lower bound comes from ``stat_toggle``,
                       which the core clears within the same 4 cycles
                       and which the APB side must follow through
                       ``u_sync_stat_toggle`` (up to 3 ``pclk`` edges)
                       and one more edge before ``apb_live`` rises,
                       ``(N + 2) x 20`` ns after ``presetn`` falls at
                       the earliest. With a count of 3 that is 100 ns,
                       against ``33.7 + 60 + 20 = 113.7`` ns at 8.417 ns
                       (106.9 ns at 6.734 ns). After a short APB reset
                       ``STATUS`` and ``LAST`` then take an event with
                       the last record's bits
T4           minor     Source of the match. A word's match must be       ``pix_ingest`` gets an output of its         ``make equiv-eco`` on the trial ECO; every
                       loaded by edge ``A + 1`` of its last pixel, the   position row, and the twelve match registers bench run at 6.734 ns; ECO bench
                       edge that sets ``wr_row``, so it cannot come from sit in ``lb_ctrl`` on the free-running       ``eco_update``
                       the write bus. It needs the ingest's position     clock, with no enable and so no gate. The
                       row, which sections Ingest (the write bus is the  Ingest table gives the match as set by
                       only path from the pixel port to the line         ``A + 1``, and the ECO patch keeps the
                       buffers), Line buffers and Unit contract do not   position row as its capture net
                       provide, and which the ECO's kept nets (the bus
                       row and its valid bit, Bleak-RMT layout, section
                       ECO revision) do not name. Loaded on
                       ``word_done`` behind ``u_ingest.u_bus_gate``,
                       where a 20% enable would put it, the match would
                       sit in ``u_ingest``, which the ECO's composed
                       netlist takes whole from the base
T5           minor     ``rec_tready``. The port's three failing          The change and section Output slice name     sign-off of ``rmt-base`` (budget of
                       endpoints in ``r40-speed-trial`` were             every register that ``rec_tready`` reaches,  ``rec_tready``); bench ``backpressure`` at
                       ``u_rec.beat``, the beat count (11 levels, -0.052 the beat count included, and each takes it   6.734 ns
                       ns), which the plan does not name among the       as its last select
                       registers of the output slice. Made the last
                       select in front of ``rec_tdata``, ``rec_tvalid``
                       and ``rec_tlast`` alone, ``rec_tready`` keeps its
                       depth into the count
T6           minor     Transfer bound. Section Configuration transfer    The bound reads 18 core cycles at 148.5 MHz  unit testbench of the APB block at 6.734 ns
                       bounds a transfer at 16 core cycles at the        and 16 at 118.8 MHz, and section When the    (transfer time)
                       nominal clocks. Counted along the handshake (the  offset takes effect puts the load up to
                       request register, three ``pclk`` edges through    about 122 cycles after ``A0``, still far
                       the request's synchronizer, one to raise          ahead of row 2 at 640
                       ``xfer_ack``, three core edges through its
                       synchronizer, the load and ``cfg_done``), a
                       transfer takes 6 core cycles and 80 ns. That is
                       15.5 cycles at 8.417 ns, but 17.9 at 6.734 ns
T7           minor     Figures of the 118.8 MHz grade. The unit          The unit testbench runs at both core         unit testbench of the APB block at 6.734 and
                       testbench of the APB block runs ``clk`` at 8.417  periods. Figures in ns are given for both    8.417 ns
                       ns alone, so no reset at a point of a transfer is grades or in cycles, and both port budgets
                       tested at the speed grade. Section Resets gives   on one basis
                       84 ns for 10 core cycles (67 ns at 6.734 ns),
                       section Status and debug window times a debug
                       read in 8.417-ns cycles, and section When the
                       offset takes effect compares word w of row 0 at
                       ``A0 + 4w + 5``, which the registered match moves
                       to ``A0 + 4w + 4``. The west input's 3.1 ns is
                       counted before the capture flop's setup and the
                       1.47 ns of ``rec_tready`` after it. On the same
                       basis the west input has
                       ``6.734 - 3.4 - 0.25 - 0.41 = 2.67`` ns
============ ========= ================================================= ============================================ ==============================================

Three findings were settled otherwise than first proposed. T1 was proposed as a multicycle path, and the table
gives the fix taken, two register stages, because a multicycle path would have needed an assertion that also
holds on the illegal configurations that the bench plays. T3's lower bound from ``stat_toggle`` does not arise in
the RTL, because the toggle's synchronizer and ``stat_seen`` are reset with the APB side. The case
``apb_settle`` passes with counts of 2 and 3. The count of 5 stands for its margin over the core's last sample.
T2's margin of 0.8 ns on the endpoints behind ``accept`` was not built, because the metal revision met timing on
the speed grade's base without it (+0.219 ns setup after its repair step, ``r41-speed-base``). The revision
failed in function instead, on the folded ``accept`` term (``r42-signoff``), until the base gave ``accept`` and
``config_hit`` metal hooks (``r43-signoff``). The reach stays at 220 um, and the layout notes, section Spare
cells, say what a change on a tighter path needs.

Checked and sound. The SRAM read needs a lead of about 0.75 ns, from the slow model's clock-to-output of 6.27
to 6.69 ns with the derate, the capture flop's setup and the uncertainty, so 1.0 ns leaves the +0.357 ns that
the trial measured. The macros' setup (``A_MEN`` and ``A_WEN`` at most 0.97 ns, ``A_ADDR`` negative) leaves the
inputs +0.358 ns after the lead, their hold of up to 1.38 ns at the slow corner gains the lead, and the read's
hold at the fast corner rests on 2.30 ns of clock-to-output against a lead of 0.445 ns. The east output has
1.88 ns for about 0.5 ns of clock-to-output beside the pins, and APB keeps 11 ns of its 20 ns. The crossings
count core cycles against a bound of one core period, so they scale with it. Status events 16 core cycles
apart (107.7 ns) still outlast the APB side's 80 ns, and 10 core cycles of ``core_live`` (67 ns) exceed two
``pclk`` periods. Recovery loses the 1.683 ns of period, to about +3.3 ns on the base and +2.2 ns on the ECO
revision from ``r38-signoff``, and removal does not change. With the multicycle path of T1 every row case of
the ingest holds: a ``pix_tlast`` beat that ends a word, a line with no blanking (4 cycles), a start of frame
in or after a line (3 cycles), a missing or extra ``pix_tlast``, a short line and the row count held at 4,095.
The offset loaded at a start of frame takes effect some 500 cycles before row 2. The schedule keeps its cycle
counts, with 445 to 500 cycles of work before the record at 640 and 1,980,000 cycles a frame. The trial's
51.14% plus twelve scan flops (762 um2, 0.05 point) stays under 52% of 1,400,173 um2 (728,090 um2), its
37,052 cells and 795,578 um2 lie under 40,000 and 840,000, and release 1.2's 13.93 and 7.07 mW times 1.25
give 17.4 and 8.8 mW against 21.0 and 15.0 mW, with a static drop near 0.07%. Twelve match registers that
load every cycle have no enable, so the gating rule of release 1.1 asks no gate for them. The metal
revision's crossing into the core copy, from spare flops 75 to 389 um from their anchors, takes well under
one core period.

Review of the speed grade's targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets of the speed grade were recomputed by one reviewer before the job was set. Its five findings keep
the names S1 to S5 that the job gave them; they are not the plan review's S1 to S6 above. Each names the run
that covers it.

============ ========= ================================================= ============================================ ==============================================
finding      severity  failing case                                      fix                                          covered by
============ ========= ================================================= ============================================ ==============================================
S1           serious   the stage budget left out the scan flop's setup   budget of about 5.2 ns of logic and wire at  ``r40-speed-trial``: failing endpoints of the
                       and the register clock spread                     the slow corner; stages above about 4.3 ns   trial grouped by start and end unit and stage,
                                                                         of logic before layout are candidates, and   with logic depth, logic delay and wire delay
                                                                         the placed paths decide                      (``make failing-paths``)
S2           serious   the ECO's path (-1.42 ns) and the metal           each band's row match registered at the row  ``r40-speed-trial``, trial ECO (-1.375 ns
                       revision's (-0.90 ns) lay outside the budget      change, the trial ECO, the spare reach       before the RTL change); ``r43-signoff``:
                                                                         derived again (kept at 220 um)               ``rmt-eco`` +0.052 ns, ``rmt-metal`` +0.030 ns
S3           minor     the locked cell count is twice the statement's    kept as a ceiling at twice the estimate; the ``r43-signoff``: size check (30,618
                       estimate                                          utilization cap bounds the growth            synthesized cells) and utilization script; the
                                                                                                                      row ``limits-cells`` in ``signoff/pending``
S4           serious   synthesis could grow past the starting            the synthesized netlist, every register at   ``r43-signoff``: floorplan check, 51.39% of
                       utilization on the fixed outline                  its scan flop's area, is held to 52% of the  1,400,173 um2; a cap of 50% fails it as it
                                                                         placeable area by the floorplan check        must
S5           minor     a designed scan-enable tree gives back little     not redesigned for area; repair builds the   ``r43-signoff``: the capture mode's timing
                       area                                              tree                                         (setup +23.70 ns, hold +0.060 ns, fanout
                                                                                                                      within the limit)
============ ========= ================================================= ============================================ ==============================================

Compact derivative (release 2.1)
--------------------------------

The derivative's plan, section Compact derivative of the specification and of Bleak-RMT layout with the
sections they build on and the derivative's locked limits, was reviewed by a reader who had only the
statement of work, the derivative's targets and the plan, after the trial of run ``r45-compact-trial`` had
been written into it. The reader recomputed the slot, the pins, the port budgets, the read without a macro
lead, the spare grid and the schedule, and found these faults.

============ ========= ================================================= ============================================ ==============================================
finding      severity  failing case                                      fix                                          covered by
============ ========= ================================================= ============================================ ==============================================
D1           serious   The locked bench fixes ``P`` at 10 in its band-   none in the project: the bench, the RTL and  ``make compact-cases`` (the two runs fail on
                       work window (208 to 288 cycles). At ``P = 8``     ``P`` are fixed. The miss is listed with its the window alone, 296 and 294 cycles); the
                       the workload's band takes 296 cycles, so that run figure in ``signoff/pending``, the README    rows ``rmt-compact:*`` in ``signoff/pending``;
                       fails at every layout, and with it coverage,      says that the derivative is not signed off,  the stand-in power run on ``workload_p8``
                       mutants, the workload's gate-level runs, power    and a bench that takes ``P`` from the design
                       and drop                                          would accept 256 to 336
D2           minor     The schedule added the band's 48 cycles to the    restated: the four scalar updates set the    every bench run at ``P = 8`` (latency 640,
                       445 to 500 cycles of section Schedule, which      pace, the last ends about 475 cycles after   no overrun flagged), ``make compact-cases``
                       already hold at every width, and gave about 90    band 5's last pixel (395 with the measured
                       cycles of margin where about 165 remain           updates), and the 48 cycles show in full
                                                                         only in a frame that accepts no marking
D3           serious   The grid's modules move out of the mouths' span,  each channel row grows until the mouth east  ``make spare-report`` on ``rmt-compact``
                       so the merge registers at the mouths lay up to    of the bank is within the reach as well,
                       231.5 um from a module, against 220 um            measured on a 5-um raster with the modules
                                                                         where they sit: five a channel (pitch 258
                                                                         um), 213.2 and 214.8 um at the mouths and
                                                                         215.2 um over the logic area
D4           minor     The cell table compared ``P = 10`` at 6.734 ns    both columns synthesized at 8.417 ns         synthesis of both widths at 8.417 ns
                       with ``P = 8`` at 8.417 ns, and the gap to        (30,380 and 28,341 cells), about 3,700
                       32,000 counted cells without buffers              below the plan
D5           minor     A citation named a section of Bleak-RMT           the section is Compact derivative bench      none needed
                       verification that did not exist
D6           minor     The lead's table left out the SRAM inputs' hold   the table gives slow-corner input hold and   ``r45-compact-trial``, macro lead table
                       at the slow corner, where the removed lead costs  the hold cells of each lead
                       0.9 ns against hold times of 0.82 to 1.38 ns
D7           minor     The settings put the channel logic about 1,250    corrected to about 1,575 um after the moves  none needed
                       um from the grid; it is about 1,420 um from the
                       unmoved grid and 1,575 um after the moves
============ ========= ================================================= ============================================ ==============================================

The reader found sound the slot's geometry (288 rows, channels of 151.64 um with 71.64 um and 18 rows between the
pin halos, 1,196,249 um2 placeable, 57.59% at ``P = 8``), the pins (91 APB pins in 777 um, 67 record pins in
567 um), the port budgets at 8.417 ns, the read without a lead (about +0.9 to +1.1 ns by hand against +1.038 ns
routed), the fewest grid and channel modules before the mouths' moves, the channels' capacity, the cell count
against 37,500 and the grid's current.

Review of the derivative's targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's targets were recomputed by one reviewer before the job was set. Its findings keep the names C1
to C5 that the job gave them.

============ ========= ================================================= ============================================ ==============================================
finding      severity  failing case                                      fix                                          covered by
============ ========= ================================================= ============================================ ==============================================
C1           serious   the starting utilization was undefined against    the derivative's own figure, because the     utilization script of the floorplan stage
                       the 52% of the 2.0 products                       slot is the chip's: 57.59% at ``P = 8``,     (57.59%); ``make PRODUCT=compact
                                                                         set to 57.8% in the derivative's settings    floorplan-check``, which fails the derivative
                                                                                                                      against the 2.0 settings as it must
C2           serious   a placement density of 0.62 could not be set in   not borne out: at 0.62 global placement      ``r45-compact-trial``: density by region, the
                       the slot, and the mouths would stand at 125 to    reached 0.620 east of the bank (0.658 after  route stage's global route (no overflow,
                       132%                                              repair), and the mouths' guides peaked at    tightest area 102% under the APB pins), the
                                                                         88% and 76% with no overflow, so no relief   mouths' guides against the 2.0 base and the
                                                                         beyond the 2.0 layout was built              congestion map
C3           minor     the channels' capacity was quoted as their area   186,298 um2 of interior admits about 83,800  ``r45-compact-trial``: 54,822 um2 in the
                                                                         um2 under the 45% blockage                   interiors at global placement, 74,619 um2
                                                                                                                      after the tree
C4           serious   the channel logic lay up to about 1,250 um from   a row of modules in each channel interior,   ``make spare-report`` on ``rmt-compact``
                       the spare grid                                    clear of the mouth (D3)
C5           minor     the north edge has 91 APB pins, not 88            they fit at 4 um: 194 places in 777.7 um     pin-side and pitch check of ``make
                                                                                                                      PRODUCT=compact floorplan-check`` (91 ports,
                                                                                                                      closest 4.32 um)
============ ========= ================================================= ============================================ ==============================================
