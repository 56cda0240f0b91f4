diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2,6 +2,7 @@
 """Writes the testbench's case files in tests/cases/ from synthetic roads and the model."""
 
 import argparse
+import copy
 import os
 import random
 import sys
@@ -28,6 +29,15 @@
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
 
 MARK_RUN_FROM = 0
 MARK_BUSY_FROM = 1
@@ -38,6 +48,9 @@
 F_ONE_WAIT = 1 << 2
 F_DEBUG = 1 << 3
 F_ABORT_OK = 1 << 4
+F_PLANNED = 1 << 5
+F_STALLED = 1 << 6
+F_IN_RESET = 1 << 7
 
 MAGIC = 0x524D4342
 HEADER_WORDS = 16
@@ -76,6 +89,8 @@
         self.yaw_rate = 0.02
         self.dt = 1.0 / 60
         self.rows = [40, 43, 46, 49, 52, 55]
+        self.pitch = 0
+        self.last_blank = 0
         self.notes = []
 
     # APB
@@ -108,7 +123,7 @@
         self.commands += [OP_READ << 24 | flags << 16 | address, data & 0xFFFFFFFF, mask & 0xFFFFFFFF]
         self.apb_ns += 80 if address != top.DBG_DATA else 400
 
-    def configure(self, enable=1, update=True, **values):
+    def configure(self, enable=1, update=True, offset=None, **values):
         width = values.get('width', self.camera.width)
         height = values.get('height', self.camera.height)
         rows = values.get('rows', self.rows)
@@ -126,6 +141,8 @@
             self.write(address, fixed(name, values.get(name, numbers[name])))
         self.write(0x074, values.get('score_min', 150) & 0x1FFF)
         self.write(0x078, values.get('margin_min', 60))
+        if offset is not None:
+            self.write(top.ROW_OFFSET, offset & 0x3F)
         self.write(top.CTRL, enable | (2 if update else 0))
 
     def motion(self, speed=None, yaw_rate=None, update=True):
@@ -141,7 +158,12 @@
 
     # PIXEL STREAM
     def image(self):
-        rows = render(self.camera, self.road, self.rng.randrange(1 << 30))
+        """A frame of the road; a pitch moves the picture down by that many rows, as the row offset expects."""
+        camera = self.camera
+        if self.pitch:
+            camera = copy.copy(camera)
+            camera.v0 += self.pitch
+        rows = render(camera, self.road, self.rng.randrange(1 << 30))
         self.road.advance(self.speed, self.yaw_rate, self.dt)
         self.last_image = rows
         return rows
@@ -176,6 +198,7 @@
                 model.run_frame_rows(rows)
             self.cycles += beats + blank
         self.commands.append(('frame', plan, tags))
+        self.last_blank = plan[-1][5]
 
         # later writes must not meet this frame's configuration transfer
         if settle:
@@ -195,8 +218,28 @@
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
+    def frame_ahead(self, mark, plan, **values):
+        """Queues a frame at command index mark, ahead of commands that the models take before its start."""
+        first = self.frame(plan, settle=False, **values)
+        self.commands.insert(mark, self.commands.pop())
+        return first
+
+    def core_reset(self, delay, length, hold_apb=False):
+        """With hold_apb the APB accesses after this command wait until rst_n rises, and the first starts then."""
+        self.commands += [OP_CORE_RESET << 24 | (CORE_RESET_HOLD if hold_apb else 0) | length, delay]
 
     def apb_reset(self, delay, length):
         self.commands += [OP_APB_RESET << 24 | length, delay]
@@ -796,6 +839,14 @@
     for address in (0x02C, 0x07C, 0x088, 0x100, 0xFFC):
         case.read(address)
         case.write(address, 0xFFFFFFFF)
+
+    # 0x02C is ROW_OFFSET here: it took bits 5:0, ignores a write without byte 0, and returns to zero so that
+    # the rest of the run is the base revision's
+    case.read(top.ROW_OFFSET)
+    case.write(top.ROW_OFFSET, 0, strb=0xE)
+    case.read(top.ROW_OFFSET)
+    case.write(top.ROW_OFFSET, 0)
+    case.read(top.ROW_OFFSET)
     case.write(0x030, 0xFFFFFFFF, strb=0x5)
     case.read(0x030)
     case.write(0x074, 0x12345678, strb=0x3)
@@ -848,6 +899,506 @@
     return case
 
 
+# ROW OFFSET
+
+def filler_row(width):
+    return render(Camera(width=width, height=1, v0=-1000.0), Road(), 7)[0]
+
+
+def word_at(line, address):
+    return int.from_bytes(bytes(line[4 * address:4 * address + 4]), 'little')
+
+
+def frame_end(first, case):
+    return first + case.camera.height * case.camera.width
+
+
+def check_capture(case, rows, offset, macros=range(12), others=()):
+    """Reads one word of each macro through the debug window after the frame's captures.
+
+    The word is chosen so that it differs from the same word of the rows that the capture would have taken
+    one row higher or lower, under each (rows, offset) of others, and in the filler row that stands for a row
+    that nothing captures. Rows outside the image are left out of the comparison.
+    """
+    image = case.last_image
+    height = case.camera.height
+    words = case.camera.width // 4
+    model = case.models[0]
+    for macro in macros:
+        band, half = macro >> 1, macro & 1
+        wrong = {filler_row(case.camera.width)}
+        for other_rows, other_offset in [(rows, offset - 1), (rows, offset + 1)] + list(others):
+            row = other_rows[band] + other_offset + half
+            if 0 <= row < height:
+                wrong.add(image[row])
+        for step in range(words):
+            address = (7 * macro + 13 * step + 3) % words
+            expected = model.macros[macro][address]
+            if expected is not None and all(word_at(line, address) != expected for line in wrong):
+                break
+        else:
+            raise AssertionError('no word of macro %d tells the capture rows apart' % macro)
+        case.write(top.DBG_ADDR, macro << 16 | address)
+        case.read(top.DBG_DATA)
+
+
+def restart(case, **values):
+    """A two-row frame with tracking off, then tracking on again with the given configuration."""
+    case.configure(enable=0, offset=0)
+    case.pitch = 0
+    case.frame(case.stream(case.image())[:2], legal=False)
+    case.configure(**values)
+
+
+def case_eco_limits():
+    case = case_limits()
+    case.name = 'eco_limits'
+    height = case.camera.height
+
+    # both ends of the offset's range with a band on the edge of the legal rows: M_0 = 2 at -32, and
+    # M_5 + 1 = H - 1 at +31, the last active row, with the shortest blanking before the next frame
+    case.camera = Camera(width=256, height=64, focal=200.0, u0=128.0, v0=14.0)
+    rows = [34, 36, 38, 40, 42, 44]
+    case.configure(rows=rows, offset=-32)
+    case.pitch = -32
+    for _ in range(2):
+        first = case.frame(case.stream(case.image()))
+        case.wait_beat(band_end(first, case, 5, moved(rows, -32)) + 1)
+        check_capture(case, rows, -32, others=[(rows, 0)])
+    case.camera.v0 = 13.0
+    rows = [21, 23, 25, 27, 29, 31]
+    case.configure(rows=rows, offset=31)
+    case.pitch = 31
+    first = case.frame(case.stream(case.image(), vblank=699))
+    case.wait_beat(band_end(first, case, 5, moved(rows, 31)) + 1)
+    check_capture(case, rows, 31, others=[(rows, 0)])
+    assert moved(rows, 31)[5] + 1 == height - 1
+
+    # the design review's rows for band 1 below band 0, legal with -8: band 1 takes rows 2 and 3
+    case.camera.v0 = 2.0
+    rows = [40, 10, 42, 44, 46, 48]
+    case.configure(rows=rows, offset=-8)
+    case.pitch = -8
+    for _ in range(2):
+        first = case.frame(case.stream(case.image()))
+        case.wait_beat(band_end(first, case, 5, moved(rows, -8)) + 1)
+        check_capture(case, rows, -8, others=[(rows, 0)])
+    for model in case.models:
+        assert all(record.masks[1:] == [top.ALL] * 7 for record in model.records[-5:]), 'an offset frame left open'
+    case.notes.append('frames 7 to 11 move the bands with offsets -32, +31 and -8')
+
+    # moved rows just below the legal ones
+    count = len(case.models[0].records)
+    moved_rows_near_top(case)
+    case.notes.append('from frame %d band 0 moves to rows 1, 0 and -1 and band 5 to row -1, each loaded in one frame '
+                      'and kept in the next' % (count + 1))
+    return case
+
+
+def last_band_end(first, case, rows):
+    return max(band_end(first, case, band, rows) for band in range(6))
+
+
+def moved_rows_near_top(case):
+    """Band 0 moved to rows 1, 0 and -1 and band 5 to row -1.
+
+    Each set is loaded in one frame, whose captures of rows 0 and 1 are open, and kept in the next, whose captures
+    are exact and whose record is open only in the fields that the specification leaves open for such a frame. At
+    -1 the band's first macro keeps the row that an earlier frame wrote, so a frame with ordinary rows comes
+    before those sets.
+    """
+    case.camera.v0 = 2.0
+    plain = [40, 42, 44, 46, 48, 50]
+    restart(case, rows=plain)
+    case.frame(case.stream(case.image()))
+    sets = [([5, 42, 44, 46, 48, 50], -4), ([5, 42, 44, 46, 48, 50], -5), None,
+            ([5, 42, 44, 46, 48, 50], -6), ([40, 42, 44, 46, 48, 5], -6)]
+    before = (plain, 0)
+    for item in sets:
+        if item is None:
+            restart(case, rows=plain)
+            case.frame(case.stream(case.image()))
+            before = (plain, 0)
+            continue
+        rows, offset = item
+        case.configure(rows=rows, offset=offset)
+        case.pitch = offset
+        case.frame(case.stream(case.image()))
+        first = case.frame(case.stream(case.image()))
+        case.wait_beat(last_band_end(first, case, moved(rows, offset)) + 1)
+        changed = [macro for macro in range(12)
+                   if rows[macro >> 1] + offset != before[0][macro >> 1] + before[1]]
+        check_capture(case, rows, offset, macros=changed, others=[before])
+        check_capture(case, rows, offset, macros=[macro for macro in range(12) if macro not in changed])
+        for model in case.models:
+            record = model.records[-1]
+            assert record.check_latency and record.beats[0] & top.NO_UPDATE and record.masks[1] == 0
+        before = (rows, offset)
+    case.camera.v0 = 14.0
+    restart(case)
+    case.frame(case.stream(case.image()))
+
+
+def case_eco_edges():
+    case = case_short()
+    case.name = 'eco_edges'
+    height = case.camera.height
+
+    # after a legal frame, band 5 on the last row: macro 10 takes row H - 1, macro 11 keeps row 56 of that frame
+    rows = [30, 32, 34, 36, 38, 40]
+    case.configure(rows=rows, offset=23)
+    case.pitch = 23
+    previous = case.last_image
+    first = case.frame(case.stream(case.image(), vblank=900))
+    assert moved(rows, 23)[5] == height - 1
+    assert all(case.models[0].macros[11][word] == word_at(previous[56], word) for word in range(64))
+    case.wait_beat(frame_end(first, case))
+    check_capture(case, rows, 23)
+
+    # R_5 = 4,090 with +10 after a legal frame: row 4,100 matches no row, so macros 10 and 11 keep rows 55 and
+    # 56 where a 12-bit compare would take rows 4 and 5
+    restart(case)
+    case.frame(case.stream(case.image()))
+    previous = case.last_image
+    rows = [40, 43, 46, 49, 52, 4090]
+    case.configure(rows=rows, offset=10)
+    case.pitch = 10
+    first = case.frame(case.stream(case.image(), vblank=900))
+    case.wait_beat(frame_end(first, case))
+    check_capture(case, rows, 10, macros=range(10))
+    for macro, row in ((10, 55), (11, 56)):
+        address = 9 + macro
+        expected = word_at(previous[row], address)
+        assert case.models[0].macros[macro][address] == expected
+        assert expected not in (word_at(case.last_image[row - 51], address), word_at(filler_row(256), address))
+        case.write(top.DBG_ADDR, macro << 16 | address)
+        case.read(top.DBG_DATA)
+
+    # band 0 above the image at -32: no band is correlated, band 5 still starts the timer, and the record is
+    # captured as an overrun
+    case.camera.v0 = 10.0
+    restart(case)
+    case.frame(case.stream(case.image()))
+    rows = [20, 40, 42, 44, 46, 48]
+    case.configure(rows=rows, offset=-32)
+    case.pitch = -32
+    first = case.frame(case.stream(case.image()))
+    case.wait_beat(band_end(first, case, 5, moved(rows, -32)) + 1)
+    check_capture(case, rows, -32)
+    for model in case.models:
+        record = model.records[-1]
+        assert record.beats[0] & 0x3 == 0x2 and record.masks[0] & 0x2 and record.beats[5] == 0
+
+    # bands 4 and 5 below the image at +31 (M_4 = H): the frame ends short after bands 0 to 3
+    restart(case)
+    case.frame(case.stream(case.image()))
+    rows = [20, 22, 24, 26, 33, 40]
+    case.configure(rows=rows, offset=31)
+    case.pitch = 31
+    first = case.frame(case.stream(case.image()))
+    assert moved(rows, 31)[4] == height
+    case.wait_beat(frame_end(first, case))
+    check_capture(case, rows, 31)
+    for model in case.models:
+        record = model.records[-1]
+        assert record.beats[0] & 0x1 and record.beats[5] >> 24 & 0xFF0000 == 0
+
+    # the design review's case E1: band 1 at -1 with -11 loaded in the frame before. Macro 3 takes row 0 and
+    # macro 2 keeps the row of the last frame that wrote it; the record is sent at 640 and is open otherwise.
+    case.camera.v0 = 2.0
+    rows = [40, 10, 42, 44, 46, 48]
+    case.configure(rows=rows, offset=-11)
+    case.pitch = -11
+    case.frame(case.stream(case.image()))
+    first = case.frame(case.stream(case.image()))
+    case.wait_beat(band_end(first, case, 0, moved(rows, -11)) + 1)
+    check_capture(case, rows, -11, macros=(2, 3), others=[(rows, -8)])
+
+    # a clean restart
+    case.camera.v0 = 14.0
+    restart(case)
+    case.frame(case.stream(case.image()))
+    case.notes.append('from frame 8: band 5 on row H - 1, R_5 = 4,090 with +10, band 0 above and bands 4 and 5 '
+                      'below the image, band 1 at -1 (review case E1), each after a restart')
+
+    # APB resets in transfers that carry new rows and a new offset
+    count = len(case.models[0].records)
+    resets_in_transfer(case)
+    case.notes.append('from frame %d presetn falls 4 ns after the arrival edge of a transfer with new rows and offset, '
+                      'and one pclk cycle later; each of these frames has two outcomes' % (count + 1))
+    return case
+
+
+def resets_in_transfer(case):
+    """presetn asserted 4 ns after the pclk edge at which a transfer request with new rows and a new offset arrives,
+    and one pclk cycle later.
+
+    Either outcome is allowed: the core loads the new rows and offset together, or neither and flags no_update.
+    A load of cleared or partly cleared registers matches neither. The registers read zero after the settling, and
+    the set is written again and loaded in the next frame.
+    """
+    # every set keeps band 5 on rows 55 and 56, so that both outcomes start the timer on the same beat
+    for edge, rows, offset in ((ARRIVAL_EDGE, [38, 41, 44, 47, 50, 52], 3),
+                               (ARRIVAL_EDGE + 1, [44, 46, 48, 50, 52, 59], -4)):
+        for band in range(6):
+            case.write(0x014 + 4 * band, rows[band])
+        case.write(top.ROW_OFFSET, offset & 0x3F)
+        case.write(top.CTRL, 0x3)
+        case.fork()
+        half = len(case.models) // 2
+        case.pitch = offset
+        reference, cycles = case.sof_plan()
+        case.frame(case.stream(case.image()), transfer=['load'] * half + ['none'] * half, settle=False)
+        case.at(edge, cycles + REQUEST_CYCLES, reference=reference)
+        case.apb_reset(2, 6)
+        case.wait_pclk(4)
+        for model in case.models:
+            model.apb_reset()
+        case.read(0x000, one_wait=False)
+        case.read(top.ROW_OFFSET)
+        case.read(top.CTRL)
+        case.wait_reset()
+        start(case, rows=rows, offset=offset)
+        case.frame(case.stream(case.image()))
+    case.pitch = 0
+    start(case, offset=0)
+    case.frame(case.stream(case.image()))
+
+
+def case_eco_update():
+    case = case_update()
+    case.name = 'eco_update'
+    case.camera = Camera(width=256, height=64, focal=200.0, u0=128.0, v0=14.0)
+    rows = [40, 43, 46, 49, 52, 55]
+    case.configure(rows=rows)
+    case.frame(case.stream(case.image()))
+
+    # -11 and back in consecutive frames
+    case.write(top.ROW_OFFSET, -11 & 0x3F)
+    case.write(top.CTRL, 0x3)
+    case.pitch = -11
+    first = case.frame(case.stream(case.image()))
+    case.wait_beat(band_end(first, case, 5, moved(rows, -11)) + 1)
+    check_capture(case, rows, -11, others=[(rows, 0)])
+    case.write(top.ROW_OFFSET, 0)
+    case.write(top.CTRL, 0x3)
+    case.pitch = 0
+    first = case.frame(case.stream(case.image()))
+    case.wait_beat(band_end(first, case, 5) + 1)
+    check_capture(case, rows, 0, others=[(rows, -11)])
+
+    # a ROW_OFFSET write alone is not applied, and reads back while the old offset is in use
+    case.write(top.ROW_OFFSET, 5)
+    case.read(top.ROW_OFFSET)
+    case.read(top.CTRL)
+    for _ in range(2):
+        first = case.frame(case.stream(case.image()))
+        case.wait_beat(band_end(first, case, 5) + 1)
+        check_capture(case, rows, 0, others=[(rows, 5)])
+    case.write(top.CTRL, 0x3)
+    case.pitch = 5
+    first = case.frame(case.stream(case.image()))
+    case.wait_beat(band_end(first, case, 5, moved(rows, 5)) + 1)
+    check_capture(case, rows, 5, others=[(rows, 0)])
+
+    # new rows with an update, then a ROW_OFFSET write before the start of frame: rows and offset stay
+    new = [36, 39, 42, 45, 48, 51]
+    for band in range(6):
+        case.write(0x014 + 4 * band, new[band])
+    case.write(top.CTRL, 0x3)
+    case.read(top.CTRL)
+    case.write(top.ROW_OFFSET, -5 & 0x3F)
+    case.read(top.CTRL)
+    first = case.frame(case.stream(case.image()))
+    case.wait_beat(band_end(first, case, 5, moved(rows, 5)) + 1)
+    check_capture(case, rows, 5, others=[(new, -5), (new, 5), (rows, -5)])
+    case.write(top.CTRL, 0x3)
+    case.pitch = -5
+    rows = new
+
+    # an offset with its update written between bands 1 and 2 applies from the next frame on
+    first = case.frame(case.stream(case.image()))
+    case.wait_beat(row_start(first, case, moved(rows, -5)[1] + 2))
+    case.write(top.ROW_OFFSET, 6)
+    case.write(top.CTRL, 0x3)
+    case.wait_beat(band_end(first, case, 5, moved(rows, -5)) + 1)
+    check_capture(case, rows, -5, others=[(rows, 6)])
+    case.pitch = 6
+    first = case.frame(case.stream(case.image()))
+    case.wait_beat(band_end(first, case, 5, moved(rows, 6)) + 1)
+    check_capture(case, rows, 6, others=[(rows, -5)])
+
+    # rst_n alone in row 20 with -3 pending: ROW_OFFSET reads in the first APB cycle after, and the next start
+    # of frame, taken in the first cycle after, reloads rows and offset and restarts tracking
+    cut = row_start(case.beat(), case, 20)
+    case.frame(case.stream(case.image()), model_rows=20)
+    case.write(top.ROW_OFFSET, -3 & 0x3F)
+    case.write(top.CTRL, 0x3)
+    for model in case.models:
+        model.core_reset()
+    case.pitch = -3
+    after = case.frame(case.stream(case.image()), settle=False)
+    case.wait_beat(cut)
+    case.core_reset(4, 400, hold_apb=True)
+    case.read(top.ROW_OFFSET)
+    case.wait_reset()
+    case.wait_beat(band_end(after, case, 5, moved(rows, -3)) + 1)
+    check_capture(case, rows, -3, others=[(rows, 6)])
+
+    # presetn alone in row 30 with +4 pending: the first access waits for the settling and reads zero, and the
+    # next frame keeps -3 with no_update
+    first = case.frame(case.stream(case.image()))
+    case.write(top.ROW_OFFSET, 4)
+    case.write(top.CTRL, 0x3)
+    case.wait_beat(row_start(first, case, 30))
+    case.apb_reset(2, 12)
+    case.wait_pclk(4)
+    for model in case.models:
+        model.apb_reset()
+    case.read(top.ROW_OFFSET, one_wait=False)
+    case.read(top.CTRL)
+    case.wait_reset()
+    case.wait_beat(band_end(first, case, 5, moved(rows, -3)) + 1)
+    check_capture(case, rows, -3, others=[(rows, 4)])
+    first = case.frame(case.stream(case.image()))
+    case.wait_beat(band_end(first, case, 5, moved(rows, -3)) + 1)
+    check_capture(case, rows, -3, others=[(rows, 4), (rows, 0)])
+
+    # back to zero
+    case.pitch = 0
+    start(case, rows=rows, offset=0)
+    first = case.frame(case.stream(case.image()))
+    case.wait_beat(band_end(first, case, 5, rows) + 1)
+    check_capture(case, rows, 0, others=[(rows, -3)])
+    for model in case.models:
+        exact = model.records[-13:]
+        assert all(record.masks[1:] == [top.ALL] * 7 for record in exact), 'an offset frame left open'
+    case.notes.append('from frame 14 the offset goes to -11 and back, +5 without and with an update, is cancelled '
+                      'by a write, changes between bands, and meets a core reset and an APB reset')
+
+    # where ROW_OFFSET writes meet the transfer, the start of frame and a core reset
+    count = len(case.models[0].records)
+    writes_at_transfer(case, rows)
+    writes_at_start(case, rows)
+    writes_in_core_reset(case, rows)
+    for model in case.models:
+        exact = model.records[count:]
+        assert all(record.masks[1:] == [top.ALL] * 7 for record in exact), 'an offset frame left open'
+    case.notes.append('from frame %d ROW_OFFSET writes are taken on planned pclk edges around the transfer and the '
+                      'pix_tuser beat, and during two core resets' % (count + 1))
+    return case
+
+
+def capture_frame(case, rows, offset, others, plan=None, **values):
+    """A frame that captures under rows and offset, with its debug reads after band 5."""
+    first = case.frame(plan or case.stream(case.image()), **values)
+    case.wait_beat(band_end(first, case, 5, moved(rows, offset)) + 1)
+    check_capture(case, rows, offset, others=others)
+    return first
+
+
+def writes_at_transfer(case, rows):
+    """ROW_OFFSET writes on the pclk edges before, at and after the arrival of a transfer request.
+
+    Each frame follows the last one, so that its request rises a known time after the previous frame's last beat.
+    Before the arrival the write completes and cancels the pending update. From the arrival edge to the edge at
+    which the acknowledge falls, four pclk cycles later, it waits, and the frame loads the set as it stood.
+    """
+    # on the edge before the arrival: +3 is never loaded, and the frame keeps 0 with no_update
+    case.write(top.ROW_OFFSET, 3)
+    case.write(top.CTRL, 0x3)
+    reference, cycles = case.sof_plan()
+    mark = len(case.commands)
+    case.at(ARRIVAL_EDGE - 1, cycles + REQUEST_CYCLES, reference=reference)
+    case.write(top.ROW_OFFSET, -2 & 0x3F, flags=F_PLANNED | F_ONE_WAIT)
+    first = case.frame_ahead(mark, case.stream(case.image()))
+    case.wait_beat(band_end(first, case, 5, rows) + 1)
+    check_capture(case, rows, 0, others=[(rows, 3), (rows, -2)])
+
+    # on the arrival edge and on the last edge of the hold: the frame loads the pending offset, the write waits,
+    # and the next frame keeps the loaded offset with no_update until the update is requested again
+    for edge, pending, written in ((ARRIVAL_EDGE, -2, 4), (ARRIVAL_EDGE + 4, 4, -7)):
+        case.write(top.CTRL, 0x3)
+        case.pitch = pending
+        reference, cycles = case.sof_plan()
+        first = case.frame(case.stream(case.image()), settle=False)
+        case.at(edge, cycles + REQUEST_CYCLES, reference=reference)
+        case.write(top.ROW_OFFSET, written & 0x3F, flags=F_PLANNED | F_STALLED)
+        case.wait_beat(band_end(first, case, 5, moved(rows, pending)) + 1)
+        check_capture(case, rows, pending, others=[(rows, written)])
+        capture_frame(case, rows, pending, others=[(rows, written)])
+    case.write(top.CTRL, 0x3)
+    case.pitch = -7
+    capture_frame(case, rows, -7, others=[(rows, 4)])
+
+
+def writes_at_start(case, rows):
+    """ROW_OFFSET writes on the pclk edge nearest the acceptance of a pix_tuser beat."""
+    # +2 with its update pending, then +5 written with the beat: the update is cancelled, and the frame keeps -7
+    case.write(top.ROW_OFFSET, 2)
+    case.write(top.CTRL, 0x3)
+    reference, cycles = case.sof_plan()
+    mark = len(case.commands)
+    case.at(1, cycles, -10000, reference=reference, meet=reference + 1)
+    case.write(top.ROW_OFFSET, 5, flags=F_PLANNED | F_ONE_WAIT)
+    first = case.frame_ahead(mark, case.stream(case.image()))
+    case.wait_beat(band_end(first, case, 5, moved(rows, -7)) + 1)
+    check_capture(case, rows, -7, others=[(rows, 2), (rows, 5)])
+
+    # +6 written with the beat and the update requested by the next access, four pclk cycles later: that write
+    # meets the transfer on the arrival edge or the one after and waits, so the frame keeps -7 with no_update, and
+    # the next frame loads +6
+    reference, cycles = case.sof_plan()
+    mark = len(case.commands)
+    case.at(1, cycles, -10000, reference=reference, meet=reference + 1)
+    case.write(top.ROW_OFFSET, 6, flags=F_PLANNED | F_ONE_WAIT)
+    first = case.frame_ahead(mark, case.stream(case.image()))
+    case.write(top.CTRL, 0x3, flags=F_STALLED)
+    case.wait_beat(band_end(first, case, 5, moved(rows, -7)) + 1)
+    check_capture(case, rows, -7, others=[(rows, 5), (rows, 6)])
+    case.pitch = 6
+    capture_frame(case, rows, 6, others=[(rows, -7)])
+
+
+def writes_in_core_reset(case, rows):
+    """ROW_OFFSET writes while rst_n is low, in row 20's blanking.
+
+    The first write is taken on the second pclk edge after rst_n falls, before the APB side has seen the reset,
+    and the second 30 pclk cycles into it. Each cancels the reload that the reset would have set up, so the first
+    frame after the reset loads nothing and sends no record, and the offset applies with the next update.
+    """
+    in_use = 6
+    for early, written in ((True, -4), (False, 9)):
+        cut = row_start(case.beat(), case, 20)
+        case.frame(case.stream(case.image()), model_rows=20)
+        for model in case.models:
+            model.core_reset()
+        if early:
+            case.at(1, 10, reference=cut - 1)
+            case.core_reset(0, 400)
+            case.write(top.ROW_OFFSET, written & 0x3F, flags=F_PLANNED | F_IN_RESET | F_ONE_WAIT)
+        else:
+            case.wait_beat(cut)
+            case.core_reset(4, 400)
+            case.wait_pclk(30)
+            case.write(top.ROW_OFFSET, written & 0x3F, flags=F_IN_RESET | F_ONE_WAIT)
+        case.read(top.ROW_OFFSET)
+        case.read(top.CTRL)
+        after = case.frame(case.stream(case.image()), settle=False)
+        case.wait_reset()
+        case.wait_beat(after + 300)
+        records = len(case.models[0].records)
+        case.write(top.CTRL, 0x3)
+        case.pitch = written
+        capture_frame(case, rows, written, others=[(rows, in_use)])
+        assert len(case.models[0].records) == records + 1
+        in_use = written
+
+
+def moved(rows, offset):
+    return [row + offset for row in rows]
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases'))
@@ -870,15 +1421,15 @@
     'workload': case_workload,
     'core_reset': case_core_reset,
     'apb_reset': case_apb_reset,
-    'limits': case_limits,
+    'eco_limits': case_eco_limits,
     'outside': case_outside,
-    'short': case_short,
+    'eco_edges': case_eco_edges,
     'markings': case_markings,
     'debug': case_debug,
     'debug_step': case_debug_step,
     'faults': case_faults,
     'backpressure': case_backpressure,
-    'update': case_update,
+    'eco_update': case_eco_update,
 }
 
 if __name__ == '__main__':
diff --git a/model/rmt/top.py b/model/rmt/top.py
--- a/model/rmt/top.py
+++ b/model/rmt/top.py
@@ -13,6 +13,7 @@
 STATUS = 0x008
 LAST = 0x00C
 IMG_SIZE = 0x010
+ROW_OFFSET = 0x02C
 DBG_ADDR = 0x080
 DBG_DATA = 0x084
 
@@ -23,7 +24,7 @@
     (0x06C, 'p0_c0'), (0x070, 'p0_c1'),
 ]
 
-FIELD_MASK = {CTRL: 0x1, IMG_SIZE: 0x0FFF0FFF, 0x074: 0x1FFF, 0x078: 0x1FFF}
+FIELD_MASK = {CTRL: 0x1, IMG_SIZE: 0x0FFF0FFF, ROW_OFFSET: 0x3F, 0x074: 0x1FFF, 0x078: 0x1FFF}
 FIELD_MASK.update({0x014 + 4 * b: 0xFFF for b in range(6)})
 FIELD_MASK.update({address: 0xFFFFFF for address, _ in NUMERIC})
 CONFIG_ADDRESSES = sorted(FIELD_MASK)
@@ -145,6 +146,7 @@
         self.col = 0
         self.packing = [0, 0, 0, 0]
         self.open = None
+        self.early = None
         self.faults = 0
         self.dropped = 0
         self.state_known = True
@@ -163,13 +165,14 @@
             **{name: s[address] for address, name in NUMERIC},
             'score_min': s[0x074],
             'margin_min': s[0x078],
+            'row_offset': signed(s[ROW_OFFSET], 6),
         }
 
     def legal_config(self):
         c = self.config()
-        rows = c['band_rows']
-        if rows[0] < 2 or rows[5] + 1 >= c['height']:
-            return False
+        for first, _ in capture_rows(self.shadows):
+            if first < 2 or first + 1 >= c['height']:
+                return False
         return c['width'] % 4 == 0 and 16 <= c['width'] <= 2048
 
     def start_of_frame(self, transfer=None, legal=True):
@@ -182,10 +185,17 @@
 
         # configuration transfer, taken or refused as the case forces
         load = self.update_pending if transfer is None else transfer == 'load'
+        previous = self.shadows
         if load:
             self.shadows = dict(self.regs)
             self.update_pending = False
         cfg = self.config()
+
+        # The load comes some cycles after the start of frame, so rows 0 and 1 may still be compared under the
+        # previous rows and offset. Where the two sets differ there, those captures are left open. With the
+        # offset at zero before and after, the model stays the base revision's.
+        moved = signed(previous[ROW_OFFSET], 6) != 0 or cfg['row_offset'] != 0
+        self.early = previous if load and moved else None
         table = self.filter.start_frame(cfg, bool(load))
         self.row = 0
         self.col = 0
@@ -200,6 +210,8 @@
             'restart': False, 'valid': 0, 'accept': 0, 'bottom_z': [0] * 4,
             'bottom_score': [0x8000] * 4, 'captured': False, 'table_known': known,
             'data_known': True, 'legal': legal and self.legal_config(), 'cfg': cfg,
+            'open': moved and any(-1 <= first <= 1 for first, _ in capture_rows(self.shadows)),
+            'overrun': False,
         }
         self.open['restart'] = bool(self.filter.state()['restart'])
         if self.open['restart']:
@@ -216,17 +228,24 @@
         height = c[IMG_SIZE] >> 16 & 0xFFF
         self.packing[self.col & 3] = (value & 0xFF, tag)
         written = False
-        if (self.col & 3) == 3 and self.row < height:
+        hits = capture_macros(c, self.row, self.col)
+        open_hits = set()
+        if self.early is not None and self.row < 2:
+            open_hits = hits ^ capture_macros(self.early, self.row, self.col)
+        if hits or open_hits:
             word = sum(self.packing[i][0] << 8 * i for i in range(4))
-            for macro in range(12):
-                if self.row == (c[0x014 + 4 * (macro >> 1)] + (macro & 1)) & 0xFFF:
-                    self.macros[macro][(self.col >> 2) & 0x1FF] = word
-                    written = True
-                    for i in range(4):
-                        self.used.add(self.packing[i][1])
+            for macro in open_hits:
+                self.macros[macro][(self.col >> 2) & 0x1FF] = None
+            for macro in hits - open_hits:
+                self.macros[macro][(self.col >> 2) & 0x1FF] = word
+                for i in range(4):
+                    self.used.add(self.packing[i][1])
+            written = True
         if written and self.col == width - 1:
             for band in range(6):
-                if self.row == (c[0x014 + 4 * band] + 1) & 0xFFF:
+                if 2 * band + 1 in open_hits:
+                    self.open_completion(band)
+                if 2 * band + 1 in hits:
                     self.band_complete(band)
 
         # counters and stream faults
@@ -253,9 +272,24 @@
             self.correlate(self.next_band)
             self.next_band += 1
         if band == 5:
+            # an earlier band whose second row has passed or lies below the image never completes, so the
+            # work is never done
+            height = self.shadows[IMG_SIZE] >> 16 & 0xFFF
+            for earlier, (_, second) in enumerate(capture_rows(self.shadows)[:5]):
+                if not self.band_done[earlier] and (second < self.row or second >= height):
+                    frame['overrun'] = True
             frame['start'] = self.beat
             self.capture(short=False)
 
+    def open_completion(self, band):
+        """A completion that only one of the previous and the new rows gives, in a frame that loads them."""
+        frame = self.open
+        if frame is None or frame['captured']:
+            return
+        frame['open'] = True
+        if band == 5:
+            frame['latency_open'] = True
+
     def frame_end(self):
         frame = self.open
         if frame is not None and not frame['captured'] and not self.band_done[5]:
@@ -298,6 +332,8 @@
         flags = self.faults
         if short:
             flags |= SHORT_FRAME
+        if frame['overrun']:
+            flags |= OVERRUN
         if not frame['updated']:
             flags |= NO_UPDATE
         if frame['restart']:
@@ -318,6 +354,7 @@
         record = Record()
         record.frame = frame['sof']
         record.start_beat = frame['start']
+        record.check_latency = not frame.get('latency_open', False)
         record.beats[0] = (MAGIC_BEAT << 48 | frame['number'] << 32 | accepted << 16
                            | self.dropped << 8 | flags)
         self.last = frame['number'] | self.dropped << 16 | accepted << 24
@@ -333,7 +370,11 @@
         record.beats[7] = sum(frame['bottom_score'][k] << 16 * k for k in range(4))
 
         # masks where the specification leaves the outcome open
-        record.masks[0] &= ~(OVERRUN & 0xFF)
+        if not frame['overrun']:
+            record.masks[0] &= ~(OVERRUN & 0xFF)
+        if frame['open']:
+            record.masks[0] &= ~(SHORT_FRAME | OVERRUN | READ_COLLISION)
+            frame['data_known'] = False
         results_known = frame['table_known'] and frame['data_known']
         if not results_known:
             record.masks[0] &= ~(0x1F << 16)
@@ -357,3 +398,23 @@
 
     def fork(self):
         return copy.deepcopy(self)
+
+
+def capture_rows(shadows):
+    """The moved rows (M_b, S_b + o) of every band, exact: a row outside 0 to 4,095 matches no row."""
+    offset = signed(shadows[ROW_OFFSET], 6)
+    rows = [shadows[0x014 + 4 * band] for band in range(6)]
+    return [(row + offset, ((row + 1) & 0xFFF) + offset) for row in rows]
+
+
+def capture_macros(shadows, row, col):
+    """The macros that take a word at this beat, the fourth pixel of the word on a row inside the image."""
+    height = shadows[IMG_SIZE] >> 16 & 0xFFF
+    macros = set()
+    if (col & 3) != 3 or row >= height:
+        return macros
+    for band, pair in enumerate(capture_rows(shadows)):
+        for half in range(2):
+            if row == pair[half]:
+                macros.add(2 * band + half)
+    return macros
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
+    case_file = {"build/eco/src/tests/cases/", test_name, ".hex"};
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
