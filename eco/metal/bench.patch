diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -29,6 +29,37 @@
 OP_WAIT_RESET = 0x0D
 OP_LIVE_SWEEP = 0x0E
 OP_MARK = 0x0F
+OP_AT = 0x10
+
+CORE_RESET_HOLD = 1 << 23
+
+# With the filter idle, xfer_req rises at edge A0 + 3, where A0 accepts the pix_tuser beat (sof_evt by A0, cfg_req
+# by A0 + 2). The APB side takes the request on the third pclk edge after that, two for its synchronizer and one
+# to register the arrival.
+REQUEST_CYCLES = 3
+ARRIVAL_EDGE = 3
+
+# After a core reset the waiting pix_tuser beat is accepted at A0, the fourth core edge after rst_n rises:
+# rst_sync releases the core at the second and pix_tready rises at the third. core_live rises at A0 + 6, and
+# xfer_req at the edge after it.
+RESET_REQUEST_CYCLES = 7
+
+# A core reset that the sequencer starts once a frame's last beat is in begins one edge after that beat's
+# acceptance. rst_n falls d edges later and rises after the L-th edge that follows, so the next frame's waiting
+# pix_tuser beat is accepted d + L + 5 cycles after the last beat.
+RESET_START_CYCLES = 5
+RESET_DELAY = 20
+RESET_LENGTH = 200
+RESET_BLANK = 1000
+
+# A frame whose band 5 ends on the last active row and accepts markings 1 and 2 (BUSY_ACCEPT) starts their
+# scalar updates 127 and 203 cycles after band 5's last pixel, and the second ends at 279. After BUSY_BLANK cycles
+# of blanking the next start of frame comes 29 cycles before that end. The record is captured at the edge after
+# it and xfer_req rises two edges later, at A0 + 32. These counts come from one trace of the RTL, and the plans
+# on the edge before the arrival and on the arrival edge check them.
+BUSY_BLANK = 249
+BUSY_ACCEPT = 0x6
+BUSY_REQUEST_CYCLES = 32
 
 MARK_RUN_FROM = 0
 MARK_BUSY_FROM = 1
@@ -39,6 +70,9 @@
 F_ONE_WAIT = 1 << 2
 F_DEBUG = 1 << 3
 F_ABORT_OK = 1 << 4
+F_PLANNED = 1 << 5
+F_STALLED = 1 << 6
+F_IN_RESET = 1 << 7
 
 MAGIC = 0x524D4342
 HEADER_WORDS = 16
@@ -77,6 +111,7 @@
         self.yaw_rate = 0.02
         self.dt = 1.0 / 60
         self.rows = [40, 43, 46, 49, 52, 55]
+        self.last_blank = 0
         self.notes = []
         self.filler_width = None    # the row that stands for rows no model writes; else the last camera's width
 
@@ -110,7 +145,7 @@
         self.commands += [OP_READ << 24 | flags << 16 | address, data & 0xFFFFFFFF, mask & 0xFFFFFFFF]
         self.apb_ns += 80 if address != top.DBG_DATA else 400
 
-    def configure(self, enable=1, update=True, **values):
+    def configure(self, enable=1, update=True, mask=None, **values):
         width = values.get('width', self.camera.width)
         height = values.get('height', self.camera.height)
         rows = values.get('rows', self.rows)
@@ -128,6 +163,8 @@
             self.write(address, fixed(name, values.get(name, numbers[name])))
         self.write(0x074, values.get('score_min', 150) & 0x1FFF)
         self.write(0x078, values.get('margin_min', 60))
+        if mask is not None:
+            self.write(top.BAND_MASK, mask)
         self.write(top.CTRL, enable | (2 if update else 0))
 
     def motion(self, speed=None, yaw_rate=None, update=True):
@@ -157,10 +194,11 @@
         plan[-1][5] = vblank
         return plan
 
-    def frame(self, plan, transfer=None, legal=True, model_rows=None, settle=True):
+    def frame(self, plan, transfer=None, legal=True, model_rows=None, settle=True, busy=False):
         """Queues a frame; returns the global index of its first beat.
 
-        model_rows cuts the frame short for the model where a core reset ends it in the bench.
+        model_rows cuts the frame short for the model where a core reset ends it in the bench. busy tells the
+        models that the last frame's filter work still runs at this frame's start.
         """
         first = self.models[0].beat
         self.frames += 1
@@ -174,10 +212,11 @@
             for number, model in enumerate(self.models):
                 force = transfer[number] if isinstance(transfer, (list, tuple)) else transfer
                 if user and not model.pending_sof:
-                    model.pending_sof = {'transfer': force, 'legal': legal}
+                    model.pending_sof = {'transfer': force, 'legal': legal, 'busy': busy}
                 model.run_frame_rows(rows)
             self.cycles += beats + blank
         self.commands.append(('frame', plan, tags))
+        self.last_blank = plan[-1][5]
 
         # later writes must not meet this frame's configuration transfer
         if settle:
@@ -197,8 +236,22 @@
         self.commands.append(OP_WAIT_PCLK << 24 | cycles)
         self.apb_ns += 20 * cycles
 
-    def core_reset(self, delay, length):
-        self.commands += [OP_CORE_RESET << 24 | length, delay]
+    def at(self, edges, cycles=0, picoseconds=0, reference=None, meet=None):
+        """Plans the next access or APB reset at the edges'th pclk edge after a time: the acceptance of beat
+        reference (the last one queued by default) plus the given core cycles and picoseconds. With meet, the
+        access must also be taken within half a pclk period of that beat's acceptance."""
+        reference = self.beat() - 1 if reference is None else reference
+        self.commands += [OP_AT << 24 | edges << 16 | cycles, reference, picoseconds & 0xFFFFFFFF,
+                          0xFFFFFFFF if meet is None else meet]
+
+    def sof_plan(self):
+        """The last beat queued and the core cycles from its acceptance to that of the next frame's pix_tuser
+        beat, where that frame is queued before the last one ends."""
+        return self.beat() - 1, self.last_blank + 1
+
+    def core_reset(self, delay, length, hold_apb=False):
+        """With hold_apb the APB accesses after this command wait until rst_n rises, and the first starts then."""
+        self.commands += [OP_CORE_RESET << 24 | (CORE_RESET_HOLD if hold_apb else 0) | length, delay]
 
     def apb_reset(self, delay, length):
         self.commands += [OP_APB_RESET << 24 | length, delay]
@@ -892,6 +945,14 @@
     for address in (0x02C, 0x07C, 0x088, 0x100, 0xFFC):
         case.read(address)
         case.write(address, 0xFFFFFFFF)
+
+    # 0x07C is BAND_MASK here: it took bits 5:0, ignores a write without byte 0, and returns to zero so that
+    # the rest of the run is the base revision's
+    case.read(top.BAND_MASK)
+    case.write(top.BAND_MASK, 0, strb=0xE)
+    case.read(top.BAND_MASK)
+    case.write(top.BAND_MASK, 0)
+    case.read(top.BAND_MASK)
     case.write(0x030, 0xFFFFFFFF, strb=0x5)
     case.read(0x030)
     case.write(0x074, 0x12345678, strb=0x3)
@@ -944,6 +1005,476 @@
     return case
 
 
+# BAND MASK
+
+def mask_frame(case, others, plan=None, ahead=None, **values):
+    """Queues a frame whose record tells the mask that it applies apart from each mask in others, and returns
+    its first beat.
+
+    The frame is played again on copies of the model that hold another mask both in the register and in the
+    core copy, and each must accept another set of markings. With ahead, the frame goes in at that command
+    index, ahead of commands that the models take before its start, and later commands do not wait for it.
+    """
+    plan = plan or case.stream(case.image())
+    model = case.models[0]
+    probes = []
+    for other in others:
+        probe = model.fork()
+        probe.regs[top.BAND_MASK] = other
+        probe.shadows[top.BAND_MASK] = other
+        probes.append(probe)
+
+    count = len(model.records)
+    if ahead is None:
+        first = case.frame(plan, **values)
+    else:
+        first = case.frame(plan, settle=False, **values)
+        case.commands.insert(ahead, case.commands.pop())
+    assert len(model.records) == count + 1, 'the frame sends no record'
+    record = model.records[-1]
+    assert record.masks[5] == top.ALL, 'the frame\'s results are left open'
+
+    cut = values.get('model_rows')
+    rows = [(line[offset:offset + beats], user, last, None)
+            for index, (line, offset, beats, user, last, _) in enumerate(plan) if cut is None or index < cut]
+    for other, probe in zip(others, probes):
+        probe.pending_sof = {'transfer': values.get('transfer'), 'legal': values.get('legal', True)}
+        probe.run_frame_rows(rows)
+        accepted = record.beats[5] & 0xFFFFFF
+        assert probe.records[-1].beats[5] & 0xFFFFFF != accepted, \
+            'frame %d accepts %06x under mask %02x too' % (case.frames, accepted, other)
+    return first
+
+
+def case_band_mask():
+    case = case_markings()
+    case.name = 'band_mask'
+
+    # after a restart, the raster of the first frames, where band 5 accepts all four markings
+    case.configure(enable=0)
+    case.frame(case.stream(case.image())[:2], legal=False)
+    case.camera = Camera(width=320, height=64, focal=200.0, u0=160.0, v0=14.0)
+    case.road = Road(y0=0.1, psi=0.0, c0=1e-4)
+    case.configure(rows=[37, 39, 41, 43, 45, 47], width=320)
+    case.frame(case.stream(case.image(), hblank=0, vblank=700))
+    for model in case.models:
+        assert model.records[-1].beats[5] >> 20 & 0xF == 0xF, 'band 5 does not accept four markings'
+    count = len(case.models[0].records)
+
+    # one band, band 5 and every band, each loaded with an update
+    for mask, others in ((0x04, [0]), (0x20, [0x04, 0]), (0x3F, [0x20])):
+        case.write(top.BAND_MASK, mask)
+        case.write(top.CTRL, 0x3)
+        mask_frame(case, others, case.stream(case.image(), hblank=0, vblank=700))
+    for model in case.models:
+        assert model.records[-2].beats[5] & 0xF00000 == 0 and model.records[-1].beats[0] >> 16 & 0x1F == 0
+
+    # a restart with every band masked, then the mask back at zero
+    case.configure(enable=0, width=320)
+    case.frame(case.stream(case.image())[:2], legal=False)
+    case.configure(width=320)
+    mask_frame(case, [0], case.stream(case.image(), hblank=0, vblank=700))
+    case.configure(width=320, mask=0)
+    mask_frame(case, [0x3F], case.stream(case.image(), hblank=0, vblank=700))
+    case.notes.append('from frame %d BAND_MASK masks band 2, band 5 and every band, then every band in a restart'
+                      % (count + 1))
+    return case
+
+
+def case_band_mask_update():
+    case = case_update()
+    case.name = 'band_mask_update'
+    case.camera = Camera(width=256, height=64, focal=200.0, u0=128.0, v0=14.0)
+    case.configure()
+    case.frame(case.stream(case.image()))
+    count = len(case.models[0].records)
+
+    # one band, two others and none in consecutive frames
+    in_use = 0
+    for mask in (0x04, 0x11, 0):
+        case.write(top.BAND_MASK, mask)
+        case.write(top.CTRL, 0x3)
+        mask_frame(case, [in_use])
+        in_use = mask
+
+    # a BAND_MASK write alone is not applied, and reads back while the old mask is in use
+    case.write(top.BAND_MASK, 0x08)
+    case.read(top.BAND_MASK)
+    case.read(top.CTRL)
+    for _ in range(2):
+        mask_frame(case, [0x08])
+    case.write(top.CTRL, 0x3)
+    mask_frame(case, [0])
+
+    # a BAND_MASK write with an update pending cancels it, also without byte 0, which keeps the register
+    case.write(top.CTRL, 0x3)
+    case.write(top.BAND_MASK, 0x02)
+    case.read(top.CTRL)
+    mask_frame(case, [0x02])
+    case.write(top.CTRL, 0x3)
+    case.write(top.BAND_MASK, 0x3F, strb=0xE)
+    case.read(top.BAND_MASK)
+    case.read(top.CTRL)
+    mask_frame(case, [0x02])
+    case.write(top.CTRL, 0x3)
+    mask_frame(case, [0x08])
+
+    # a mask and its update written between bands 1 and 2 apply from the next frame on
+    first = mask_frame(case, [0x21], settle=False)
+    case.wait_beat(row_start(first, case, case.rows[1] + 2))
+    case.write(top.BAND_MASK, 0x21)
+    case.write(top.CTRL, 0x3)
+    mask_frame(case, [0x02])
+    case.notes.append('from frame %d the mask changes by updates, is written without and with an update, and '
+                      'changes between bands' % (count + 1))
+
+    # where BAND_MASK writes meet the transfer and the start of frame
+    count = len(case.models[0].records)
+    in_use = mask_writes_at_transfer(case, 0x21)
+    mask_writes_at_start(case, in_use)
+    case.notes.append('from frame %d BAND_MASK writes are taken on planned pclk edges around the transfer and the '
+                      'pix_tuser beat' % (count + 1))
+
+    # where BAND_MASK writes meet a transfer that waits for a scalar update
+    count = len(case.models[0].records)
+    mask_writes_at_busy_transfer(case)
+    case.notes.append('from frame %d BAND_MASK writes are taken on planned pclk edges around a transfer that waits '
+                      'for a scalar update' % (count + 1))
+    return case
+
+
+def case_band_mask_reset():
+    case = case_core_reset()
+    case.name = 'band_mask_reset'
+    start(case, mask=0x21)
+    mask_frame(case, [0])
+    count = len(case.models[0].records)
+
+    # rst_n alone in row 20 with 0x30 pending: BAND_MASK reads in the first APB cycle after, and the next start
+    # of frame, taken in the first cycle after, reloads the set and restarts tracking
+    cut = row_start(case.beat(), case, 20)
+    case.frame(case.stream(case.image()), model_rows=20)
+    case.write(top.BAND_MASK, 0x30)
+    case.write(top.CTRL, 0x3)
+    for model in case.models:
+        model.core_reset()
+    after = mask_frame(case, [0, 0x21], settle=False)
+    case.wait_beat(cut)
+    case.core_reset(4, 400, hold_apb=True)
+    case.read(top.BAND_MASK)
+    case.wait_reset()
+    case.wait_beat(after + 300)
+
+    # presetn alone in row 30 with 0x0C pending: the first access waits for the settling and reads zero, and the
+    # next frame keeps 0x30 with no_update
+    first = mask_frame(case, [0x21])
+    case.write(top.BAND_MASK, 0x0C)
+    case.write(top.CTRL, 0x3)
+    case.wait_beat(row_start(first, case, 30))
+    case.apb_reset(2, 12)
+    case.wait_pclk(4)
+    for model in case.models:
+        model.apb_reset()
+    case.read(top.BAND_MASK, one_wait=False)
+    case.read(top.CTRL)
+    case.wait_reset()
+    mask_frame(case, [0x0C, 0])
+    start(case, mask=0x0C)
+    mask_frame(case, [0x30])
+    case.notes.append('from frame %d rst_n alone and presetn alone meet a pending mask' % (count + 1))
+
+    # BAND_MASK writes during two core resets and around the first transfer after one
+    count = len(case.models[0].records)
+    in_use = mask_writes_in_core_reset(case, 0x0C)
+    mask_writes_after_core_reset(case, in_use)
+    case.notes.append('from frame %d BAND_MASK writes are taken during two core resets and on planned pclk edges '
+                      'around the first transfer after a core reset' % (count + 1))
+
+    # presetn in transfers that carry new rows and a new mask
+    count = len(case.models[0].records)
+    masks_in_transfer(case)
+    case.notes.append('from frame %d presetn falls 4 ns after the arrival edge of a transfer with new rows and mask, '
+                      'and one pclk cycle later; each of these frames has two outcomes' % (count + 1))
+    return case
+
+
+def masks_in_transfer(case):
+    """presetn asserted 4 ns after the pclk edge at which a transfer request with new rows and a new mask arrives,
+    and one pclk cycle later.
+
+    Either outcome is allowed: the core loads the new rows and mask together, or neither and flags no_update.
+    A load of cleared or partly cleared registers matches neither. The registers read zero after the settling, and
+    the set is written again and loaded in the next frame.
+    """
+    # band 5 stays on rows 55 and 56, so that both outcomes start the timer on the same beat. The first access
+    # after the settling reads the ID the first time and writes BAND_MASK the second.
+    for edge, rows, mask, first_write in ((ARRIVAL_EDGE, [38, 41, 44, 47, 50, 55], 0x0C, False),
+                                          (ARRIVAL_EDGE + 1, [44, 46, 48, 50, 52, 55], 0x13, True)):
+        for band in range(6):
+            case.write(0x014 + 4 * band, rows[band])
+        case.write(top.BAND_MASK, mask)
+        case.write(top.CTRL, 0x3)
+        case.fork()
+        half = len(case.models) // 2
+        reference, cycles = case.sof_plan()
+        case.frame(case.stream(case.image()), transfer=['load'] * half + ['none'] * half, settle=False)
+        case.at(edge, cycles + REQUEST_CYCLES, reference=reference)
+        case.apb_reset(2, 6)
+        case.wait_pclk(4)
+        for model in case.models:
+            model.apb_reset()
+        if first_write:
+            case.write(top.BAND_MASK, 0x3F)
+        else:
+            case.read(0x000, one_wait=False)
+        case.read(top.BAND_MASK)
+        case.read(top.CTRL)
+        case.wait_reset()
+        start(case, rows=rows, mask=mask)
+        case.frame(case.stream(case.image()))
+    start(case, mask=0)
+    case.frame(case.stream(case.image()))
+
+
+def mask_writes_at_transfer(case, in_use):
+    """BAND_MASK writes on the pclk edges before, at and after the arrival of a transfer request.
+
+    Each frame follows the last one, so that its request rises a known time after the previous frame's last beat.
+    Before the arrival the write completes and cancels the pending update. From the arrival edge to the edge at
+    which the acknowledge falls, four pclk cycles later, it waits, and the frame takes the update bit as it stood
+    at the arrival: set, it loads the set as it stood before the write, and clear, it keeps its own.
+    """
+    # on the edge before the arrival: 0x09 is never loaded, and the frame keeps its mask with no_update
+    case.write(top.BAND_MASK, 0x09)
+    case.write(top.CTRL, 0x3)
+    reference, cycles = case.sof_plan()
+    mark = len(case.commands)
+    case.at(ARRIVAL_EDGE - 1, cycles + REQUEST_CYCLES, reference=reference)
+    case.write(top.BAND_MASK, 0x12, flags=F_PLANNED | F_ONE_WAIT)
+    first = mask_frame(case, [0x09, 0x12], ahead=mark)
+    case.wait_beat(first + 300)
+
+    # on the arrival edge with no update pending: the write waits, and the frame keeps its mask with no_update
+    reference, cycles = case.sof_plan()
+    first = mask_frame(case, [0x06], settle=False)
+    case.at(ARRIVAL_EDGE, cycles + REQUEST_CYCLES, reference=reference)
+    case.write(top.BAND_MASK, 0x06, flags=F_PLANNED | F_STALLED)
+    case.wait_beat(first + 300)
+
+    # on the arrival edge and on the last edge of the hold with the update pending: the frame loads the pending
+    # mask, the write waits, and the next frame keeps the loaded mask with no_update until the update is
+    # requested again
+    for edge, pending, written in ((ARRIVAL_EDGE, 0x06, 0x24), (ARRIVAL_EDGE + 4, 0x24, 0x0B)):
+        case.write(top.CTRL, 0x3)
+        reference, cycles = case.sof_plan()
+        first = mask_frame(case, [in_use, written], settle=False)
+        case.at(edge, cycles + REQUEST_CYCLES, reference=reference)
+        case.write(top.BAND_MASK, written, flags=F_PLANNED | F_STALLED)
+        case.wait_beat(first + 300)
+        mask_frame(case, [written])
+        in_use = pending
+    case.write(top.CTRL, 0x3)
+    mask_frame(case, [in_use])
+    return 0x0B
+
+
+def mask_writes_at_start(case, in_use):
+    """BAND_MASK writes on the pclk edge nearest the acceptance of a pix_tuser beat."""
+    # 0x06 with its update pending, then 0x18 written with the beat: the update is cancelled, and the frame keeps
+    # the mask in use
+    case.write(top.BAND_MASK, 0x06)
+    case.write(top.CTRL, 0x3)
+    reference, cycles = case.sof_plan()
+    mark = len(case.commands)
+    case.at(1, cycles, -10000, reference=reference, meet=reference + 1)
+    case.write(top.BAND_MASK, 0x18, flags=F_PLANNED | F_ONE_WAIT)
+    first = mask_frame(case, [0x06, 0x18], ahead=mark)
+    case.wait_beat(first + 300)
+
+    # 0x05 written with the beat and the update requested by the next access, four pclk cycles later: that write
+    # meets the transfer on the arrival edge or the one after and waits, so the frame keeps its mask with
+    # no_update, and the next frame loads 0x05
+    reference, cycles = case.sof_plan()
+    mark = len(case.commands)
+    case.at(1, cycles, -10000, reference=reference, meet=reference + 1)
+    case.write(top.BAND_MASK, 0x05, flags=F_PLANNED | F_ONE_WAIT)
+    first = mask_frame(case, [0x05], ahead=mark)
+    case.write(top.CTRL, 0x3, flags=F_STALLED)
+    case.wait_beat(first + 300)
+    mask_frame(case, [in_use])
+    return 0x05
+
+
+def mask_writes_in_core_reset(case, in_use):
+    """BAND_MASK writes while rst_n is low, in row 20's blanking.
+
+    The first write is taken on the second pclk edge after rst_n falls, before the APB side has seen the reset,
+    and the second 30 pclk cycles into it. Each cancels the reload that the reset would have set up, so the first
+    frame after the reset loads nothing and sends no record, and the mask applies with the next update.
+    """
+    for early, written in ((True, 0x28), (False, 0x03)):
+        cut = row_start(case.beat(), case, 20)
+        case.frame(case.stream(case.image()), model_rows=20)
+        for model in case.models:
+            model.core_reset()
+        if early:
+            case.at(1, 10, reference=cut - 1)
+            case.core_reset(0, 400)
+            case.write(top.BAND_MASK, written, flags=F_PLANNED | F_IN_RESET | F_ONE_WAIT)
+        else:
+            case.wait_beat(cut)
+            case.core_reset(4, 400)
+            case.wait_pclk(30)
+            case.write(top.BAND_MASK, written, flags=F_IN_RESET | F_ONE_WAIT)
+        case.read(top.BAND_MASK)
+        case.read(top.CTRL)
+        records = len(case.models[0].records)
+        after = case.frame(case.stream(case.image()), settle=False)
+        assert len(case.models[0].records) == records
+        case.wait_reset()
+        case.wait_beat(after + 300)
+        case.write(top.CTRL, 0x3)
+        mask_frame(case, [in_use])
+        in_use = written
+    return in_use
+
+
+def busy_frame(case):
+    """Queues a frame with BUSY_BLANK cycles of blanking after band 5, which lies on the last active row, so
+    that the next start of frame meets its last scalar update.
+
+    The frame is outside the legal configuration, which asks for 700 cycles from band 5 to the next start of
+    frame, so its state and the results of the frames after it are left open. Its record is captured when that
+    update ends and flagged short_frame.
+    """
+    first = case.frame(case.stream(case.image(), vblank=BUSY_BLANK), legal=False)
+    for model in case.models:
+        accepted = model.records[-1].beats[5] >> 20 & 0xF
+        assert accepted == BUSY_ACCEPT, 'band 5 accepts markings %x, not those of the traced updates' % accepted
+    return first
+
+
+def busy_next(case, ahead=None):
+    """Queues the frame after a busy one, at command index ahead if given, with the blanking of a legal frame,
+    and returns its first beat and its record."""
+    first = case.frame(case.stream(case.image(), vblank=900), settle=False, busy=True)
+    if ahead is not None:
+        case.commands.insert(ahead, case.commands.pop())
+    return first, case.models[0].records[-1]
+
+
+def mask_writes_at_busy_transfer(case):
+    """BAND_MASK writes against a transfer whose request waits for a scalar update.
+
+    The frame after each busy frame follows it at once, so that its request rises at A0 + 32 instead of A0 + 3.
+    The records of these frames leave the mask open, so only no_update shows whether a frame loaded its set.
+    """
+    # The horizon moves down with the bands, so that band 5's markings 0 and 3 stay inside the image and take
+    # their full time in the correlator, as in the traced frame.
+    rows = [47, 50, 53, 56, 59, 62]
+    assert rows[5] + 1 == case.camera.height - 1
+    case.camera.v0 = 25.0
+    case.configure(rows=rows)
+    case.frame(case.stream(case.image(), vblank=900))
+
+    # on the edge before the delayed arrival: 0x05 cancels the update of 0x08, and the frame keeps its set
+    busy_frame(case)
+    case.write(top.BAND_MASK, 0x08)
+    case.write(top.CTRL, 0x3)
+    reference, cycles = case.sof_plan()
+    mark = len(case.commands)
+    case.at(ARRIVAL_EDGE - 1, cycles + BUSY_REQUEST_CYCLES, reference=reference)
+    case.write(top.BAND_MASK, 0x05, flags=F_PLANNED | F_ONE_WAIT)
+    first, record = busy_next(case, ahead=mark)
+    case.wait_beat(first + 300)
+    assert record.beats[0] & top.NO_UPDATE
+
+    # on the delayed arrival edge: the write waits, the frame loads 0x05, and the next one keeps it
+    busy_frame(case)
+    case.write(top.CTRL, 0x3)
+    reference, cycles = case.sof_plan()
+    first, record = busy_next(case)
+    case.at(ARRIVAL_EDGE, cycles + BUSY_REQUEST_CYCLES, reference=reference)
+    case.write(top.BAND_MASK, 0x0A, flags=F_PLANNED | F_STALLED)
+    case.wait_beat(first + 300)
+    assert not record.beats[0] & top.NO_UPDATE
+    case.frame(case.stream(case.image(), vblank=900))
+
+    # 0x12 written on the edge nearest the pix_tuser beat and the update requested by the next access, both
+    # before the delayed arrival: the frame loads 0x12
+    busy_frame(case)
+    reference, cycles = case.sof_plan()
+    mark = len(case.commands)
+    case.at(1, cycles, -10000, reference=reference, meet=reference + 1)
+    case.write(top.BAND_MASK, 0x12, flags=F_PLANNED | F_ONE_WAIT)
+    case.write(top.CTRL, 0x3, flags=F_ONE_WAIT)
+    first, record = busy_next(case, ahead=mark)
+    case.wait_beat(first + 300)
+    assert not record.beats[0] & top.NO_UPDATE
+    for model in case.models:
+        assert model.shadows[top.BAND_MASK] == 0x12
+
+
+def reset_between_frames(case):
+    """Queues the next frame right behind the last one and starts a core reset in the blanking between them, so
+    that the next frame's pix_tuser beat waits for the reset to end. Returns the last beat before the reset."""
+    last = case.beat() - 1
+    case.wait_beat(last + 1)
+    for model in case.models:
+        model.core_reset()
+    case.core_reset(RESET_DELAY, RESET_LENGTH)
+    return last
+
+
+def mask_writes_after_core_reset(case, in_use):
+    """BAND_MASK writes against the first transfer after a core reset, whose request waits until the core is
+    live. The reset falls in the blanking after a whole frame, whose record has left by then.
+    """
+    # on the edge before the arrival: 0x14 cancels the reload, so the first frame loads nothing and sends no
+    # record, and 0x14 applies with the next update
+    case.frame(case.stream(case.image(), vblank=RESET_BLANK), settle=False)
+    reset_between_frames(case)
+    mark = len(case.commands)
+    after = case.beat()
+    case.at(ARRIVAL_EDGE - 1, RESET_REQUEST_CYCLES, reference=after)
+    case.write(top.BAND_MASK, 0x14, flags=F_PLANNED | F_ONE_WAIT)
+    records = len(case.models[0].records)
+    case.frame(case.stream(case.image()), settle=False)
+    case.commands.insert(mark, case.commands.pop())
+    assert len(case.models[0].records) == records
+    case.wait_reset()
+    case.write(top.CTRL, 0x3)
+    mask_frame(case, [in_use])
+
+    # on the arrival edge: the write waits, the first frame reloads 0x14 with the rows and restarts tracking, and
+    # the next frame keeps 0x14 with no_update
+    case.frame(case.stream(case.image(), vblank=RESET_BLANK), settle=False)
+    reset_between_frames(case)
+    after = case.beat()
+    first = mask_frame(case, [0x22], settle=False)
+    case.at(ARRIVAL_EDGE, RESET_REQUEST_CYCLES, reference=after)
+    case.write(top.BAND_MASK, 0x22, flags=F_PLANNED | F_STALLED)
+    case.wait_reset()
+    case.wait_beat(first + 300)
+    assert case.models[0].records[-1].beats[0] & top.RESTART
+    mask_frame(case, [0x22])
+
+    # 0x09 written on the edge nearest the pix_tuser beat and the update requested by the next access, both before
+    # the arrival: the first frame loads 0x09 with the rows
+    case.write(top.CTRL, 0x3)
+    case.frame(case.stream(case.image(), vblank=RESET_BLANK), settle=False)
+    last = reset_between_frames(case)
+    mark = len(case.commands)
+    after = case.beat()
+    case.at(1, RESET_DELAY + RESET_LENGTH + RESET_START_CYCLES, -10000, reference=last, meet=after)
+    case.write(top.BAND_MASK, 0x09, flags=F_PLANNED | F_ONE_WAIT)
+    case.write(top.CTRL, 0x3, flags=F_ONE_WAIT)
+    first = mask_frame(case, [0x22], ahead=mark)
+    case.wait_reset()
+    case.wait_beat(first + 300)
+    assert case.models[0].records[-1].beats[0] & top.RESTART
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases'))
@@ -970,17 +1501,17 @@
 
 CASES = {
     'workload': case_workload,
-    'core_reset': case_core_reset,
+    'band_mask_reset': case_band_mask_reset,
     'apb_reset': case_apb_reset,
     'limits': case_limits,
     'outside': case_outside,
     'short': case_short,
-    'markings': case_markings,
+    'band_mask': case_band_mask,
     'debug': case_debug,
     'debug_step': case_debug_step,
     'faults': case_faults,
     'backpressure': case_backpressure,
-    'update': case_update,
+    'band_mask_update': case_band_mask_update,
     'debug_step_runner_up': case_debug_step_runner_up,
 }
 
diff --git a/tb/rmt_tb.sv b/tb/rmt_tb.sv
--- a/tb/rmt_tb.sv
+++ b/tb/rmt_tb.sv
@@ -34,6 +34,8 @@
   localparam logic [7:0] OP_WAIT_RESET = 8'h0D;
   localparam logic [7:0] OP_LIVE_SWEEP = 8'h0E;
   localparam logic [7:0] OP_MARK       = 8'h0F;
+  localparam logic [7:0] OP_AT         = 8'h10;
+  localparam int CORE_RESET_HOLD       = 23;  // OP_CORE_RESET: later APB accesses start as rst_n rises
 
   // MARKS
   localparam int MARK_RUN_FROM  = 0;
@@ -47,6 +49,10 @@
   localparam int F_ONE_WAIT    = 2;          // exactly one wait state
   localparam int F_DEBUG       = 3;          // debug window read, wait measured
   localparam int F_ABORT_OK    = 4;          // an APB reset may cut the access
+  localparam int F_PLANNED     = 5;          // first access-phase edge at the pclk edge that OP_AT planned
+  localparam int F_STALLED     = 6;          // more than one wait state
+  localparam int F_IN_RESET    = 7;          // first access-phase edge while rst_n is low
+  localparam real MEET_NS      = 10.5;       // a planned edge meets a beat within half a pclk period
 
   // DUT PORTS
   logic        clk;
@@ -141,6 +147,14 @@
   int          mark_beat [MARKS];
   real         last_record_ns = 0.0;
 
+  // planned accesses: beat times as simulated, and the edge and beat of the last plan
+  real         beat_real [0:MEM_WORDS-1];
+  real         clk_last_ns = 0.0;
+  real         clk_period_ns = 0.0;
+  real         planned_ns = 0.0;
+  int          planned_meet = -1;
+  int          planned_accesses = 0;
+
   // reset and release handshakes between the reset drivers and the masters
   bit          apb_go = 1'b0;
   bit          pix_abort = 1'b0;
@@ -193,6 +207,12 @@
     cycle <= cycle + 1;
   end
 
+  // the simulator rounds the half period, so plans take the period as simulated
+  always @(posedge clk) begin
+    clk_period_ns = $realtime - clk_last_ns;
+    clk_last_ns = $realtime;
+  end
+
   // WATCHDOG
   initial begin
     wait (watchdog_us > 0);
@@ -219,6 +239,7 @@
     pix_taken = pix_tvalid && pix_tready;
     if (started && pix_tvalid && pix_tready) begin
       beat_cycle[beat_count] = cycle;
+      beat_real[beat_count] = $realtime;
       beat_count = beat_count + 1;
     end
     if (started && rst_n && since_release >= RESET_GRACE && pix_tvalid && !pix_tready) begin
@@ -301,6 +322,7 @@
   real         access_edge_ns = 0.0;
   bit          access_seen = 1'b0;
   real         pclk_rise_ns = 0.0;
+  logic        access_rst_n = 1'b1;
 
   always @(posedge pclk) begin
     apb_taken = apb_psel && apb_penable && apb_pready;
@@ -311,6 +333,7 @@
       access_seen = 1'b0;
     end else if (apb_penable && !access_seen) begin
       access_edge_ns = $realtime;
+      access_rst_n = rst_n;
       access_seen = 1'b1;
     end
   end
@@ -371,6 +394,23 @@
       return;
     end
     judged = 1'b1;
+    if (flags[F_PLANNED]) begin
+      planned_accesses++;
+      if (access_edge_ns < planned_ns - 0.5 || access_edge_ns > planned_ns + 0.5) begin
+        fail($sformatf("access to 0x%03h taken at %0.3f ns, planned for %0.3f ns", addr, access_edge_ns, planned_ns));
+      end else if (planned_meet >= 0 && (planned_meet >= beat_count
+                                         || beat_real[planned_meet] < access_edge_ns - MEET_NS
+                                         || beat_real[planned_meet] > access_edge_ns + MEET_NS)) begin
+        fail($sformatf("access to 0x%03h taken at %0.3f ns, not within %0.1f ns of beat %0d", addr, access_edge_ns,
+                       MEET_NS, planned_meet));
+      end
+    end
+    if (flags[F_STALLED] && waits < 2) begin
+      fail($sformatf("access to 0x%03h took %0d wait states, expected more than 1", addr, waits));
+    end
+    if (flags[F_IN_RESET] && access_rst_n !== 1'b0) begin
+      fail($sformatf("access to 0x%03h taken while rst_n was high", addr));
+    end
     if (!flags[F_SLVERR_ANY] && slverr != flags[F_SLVERR]) begin
       fail($sformatf("access to 0x%03h: pslverr %0d, expected %0d", addr, slverr, flags[F_SLVERR]));
     end
@@ -496,8 +536,11 @@
   end
 
   // RESET DRIVERS
-  task automatic core_reset(input int delay, input int length);
+  task automatic core_reset(input int delay, input int length, input bit hold_apb);
     resets_running++;
+    if (hold_apb) begin
+      apb_go = 1'b0;
+    end
     repeat (delay) @(posedge clk);
     #(clk_half / 2.0);
     rst_n = 1'b0;
@@ -505,6 +548,9 @@
     repeat (length) @(posedge clk);
     @(negedge clk);
     rst_n = 1'b1;
+    if (hold_apb) begin
+      apb_go = 1'b1;
+    end
     resets_running--;
   endtask
 
@@ -542,7 +588,7 @@
     end while (live_ns - (edge_ns - PCLK_NS) < 4.0 || live_ns - (edge_ns - PCLK_NS) >= 4.0 + 2.0 * clk_half);
     fork
       automatic int hold = length;
-      core_reset(0, hold);
+      core_reset(0, hold, 1'b0);
     join_none
     boundary_ns = edge_ns + PCLK_NS * (LIVE_PCLK_EDGES - 1);
     sweeps++;
@@ -653,8 +699,9 @@
           // copies made at the fork, because the call's arguments are read when the process starts
           fork
             automatic int delay = mem[pc + 1];
-            automatic int length = word[23:0];
-            core_reset(delay, length);
+            automatic int length = word[CORE_RESET_HOLD-1:0];
+            automatic bit hold_apb = word[CORE_RESET_HOLD];
+            core_reset(delay, length, hold_apb);
           join_none
           pc += 2;
         end
@@ -708,6 +755,26 @@
           live_sweep(word[23:16], word[15:8], mem[pc + 1], mem[pc + 2][11:0], mem[pc + 3], mem[pc + 4]);
           pc += 5;
         end
+        OP_AT: begin
+          // Waits until 35 ns before the planned pclk edge: the edges'th rising edge after the reference beat's
+          // acceptance plus the given core cycles and picoseconds. An access that follows is taken at that edge,
+          // and an APB reset that follows with a delay of 2 is asserted 4 ns after it.
+          int reference;
+          real target;
+          reference = mem[pc + 1];
+          while (beat_count <= reference) begin
+            @(posedge clk);
+          end
+          target = beat_real[reference] + clk_period_ns * word[15:0] + $signed(mem[pc + 2]) / 1000.0;
+          planned_ns = pclk_rise_ns + PCLK_NS * ($floor((target - pclk_rise_ns) / PCLK_NS) + word[23:16]);
+          planned_meet = $signed(mem[pc + 3]);
+          if (planned_ns - 35.0 <= $realtime) begin
+            fail($sformatf("edge planned for %0.3f ns is already past", planned_ns));
+          end else begin
+            #(planned_ns - 35.0 - $realtime);
+          end
+          pc += 4;
+        end
         OP_MARK: begin
           mark_beat[word[7:0]] = mem[pc + 1];
           pc += 2;
@@ -741,7 +808,7 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    case_file = {"tests/cases/", test_name, ".hex"};
+    case_file = {"build/metal/src/tests/cases/", test_name, ".hex"};
     $readmemh(case_file, mem);
     if (mem[0] !== MAGIC) begin
       $display("ERROR %s is not a case file", case_file);
@@ -818,6 +885,9 @@
     $display("FIGURE cycles %0d", cycle - run_start);
     $display("records %0d, latency checks %0d, debug reads %0d, cut accesses %0d, reset sweeps %0d", records_in,
              latency_checked, debug_reads, aborted_accesses, sweeps);
+    if (planned_accesses != 0) begin
+      $display("planned accesses %0d", planned_accesses);
+    end
     if (chain_count > 1) begin
       for (int c = 0; c < chain_count; c++) begin
         $display("outcome %0d %s", c, chain_alive[c] ? "matched" : "not matched");
