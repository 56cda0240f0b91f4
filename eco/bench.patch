diff --git a/model/gen_cases.py b/model/gen_cases.py
index f9299c8..f2652b0 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2,6 +2,7 @@
 """Writes the testbench's case files in tests/cases/ from synthetic roads and the model."""
 
 import argparse
+import copy
 import os
 import random
 import sys
@@ -29,6 +30,8 @@ OP_WAIT_RESET = 0x0D
 OP_LIVE_SWEEP = 0x0E
 OP_MARK = 0x0F
 
+CORE_RESET_HOLD = 1 << 23
+
 MARK_RUN_FROM = 0
 MARK_BUSY_FROM = 1
 MARK_BUSY_TO = 2
@@ -76,6 +79,7 @@ class Case:
         self.yaw_rate = 0.02
         self.dt = 1.0 / 60
         self.rows = [40, 43, 46, 49, 52, 55]
+        self.pitch = 0
         self.notes = []
 
     # APB
@@ -108,7 +112,7 @@ class Case:
         self.commands += [OP_READ << 24 | flags << 16 | address, data & 0xFFFFFFFF, mask & 0xFFFFFFFF]
         self.apb_ns += 80 if address != top.DBG_DATA else 400
 
-    def configure(self, enable=1, update=True, **values):
+    def configure(self, enable=1, update=True, offset=None, **values):
         width = values.get('width', self.camera.width)
         height = values.get('height', self.camera.height)
         rows = values.get('rows', self.rows)
@@ -126,6 +130,8 @@ class Case:
             self.write(address, fixed(name, values.get(name, numbers[name])))
         self.write(0x074, values.get('score_min', 150) & 0x1FFF)
         self.write(0x078, values.get('margin_min', 60))
+        if offset is not None:
+            self.write(top.ROW_OFFSET, offset & 0x3F)
         self.write(top.CTRL, enable | (2 if update else 0))
 
     def motion(self, speed=None, yaw_rate=None, update=True):
@@ -141,7 +147,12 @@ class Case:
 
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
@@ -195,8 +206,9 @@ class Case:
         self.commands.append(OP_WAIT_PCLK << 24 | cycles)
         self.apb_ns += 20 * cycles
 
-    def core_reset(self, delay, length):
-        self.commands += [OP_CORE_RESET << 24 | length, delay]
+    def core_reset(self, delay, length, hold_apb=False):
+        """With hold_apb the APB accesses after this command wait until rst_n rises, and the first starts then."""
+        self.commands += [OP_CORE_RESET << 24 | (CORE_RESET_HOLD if hold_apb else 0) | length, delay]
 
     def apb_reset(self, delay, length):
         self.commands += [OP_APB_RESET << 24 | length, delay]
@@ -796,6 +808,14 @@ def case_update():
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
@@ -848,6 +868,297 @@ def case_update():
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
+    return case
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
+    return case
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
+    return case
+
+
+def moved(rows, offset):
+    return [row + offset for row in rows]
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases'))
@@ -870,15 +1181,15 @@ CASES = {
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
index e27af3c..d2b77a9 100644
--- a/model/rmt/top.py
+++ b/model/rmt/top.py
@@ -13,6 +13,7 @@ CTRL = 0x004
 STATUS = 0x008
 LAST = 0x00C
 IMG_SIZE = 0x010
+ROW_OFFSET = 0x02C
 DBG_ADDR = 0x080
 DBG_DATA = 0x084
 
@@ -23,7 +24,7 @@ NUMERIC = [
     (0x06C, 'p0_c0'), (0x070, 'p0_c1'),
 ]
 
-FIELD_MASK = {CTRL: 0x1, IMG_SIZE: 0x0FFF0FFF, 0x074: 0x1FFF, 0x078: 0x1FFF}
+FIELD_MASK = {CTRL: 0x1, IMG_SIZE: 0x0FFF0FFF, ROW_OFFSET: 0x3F, 0x074: 0x1FFF, 0x078: 0x1FFF}
 FIELD_MASK.update({0x014 + 4 * b: 0xFFF for b in range(6)})
 FIELD_MASK.update({address: 0xFFFFFF for address, _ in NUMERIC})
 CONFIG_ADDRESSES = sorted(FIELD_MASK)
@@ -145,6 +146,7 @@ class Tracker:
         self.col = 0
         self.packing = [0, 0, 0, 0]
         self.open = None
+        self.early = None
         self.faults = 0
         self.dropped = 0
         self.state_known = True
@@ -163,13 +165,14 @@ class Tracker:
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
@@ -182,10 +185,17 @@ class Tracker:
 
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
@@ -200,6 +210,8 @@ class Tracker:
             'restart': False, 'valid': 0, 'accept': 0, 'bottom_z': [0] * 4,
             'bottom_score': [0x8000] * 4, 'captured': False, 'table_known': known,
             'data_known': True, 'legal': legal and self.legal_config(), 'cfg': cfg,
+            'open': moved and any(-1 <= first <= 1 for first, _ in capture_rows(self.shadows)),
+            'overrun': False,
         }
         self.open['restart'] = bool(self.filter.state()['restart'])
         if self.open['restart']:
@@ -216,17 +228,24 @@ class Tracker:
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
@@ -253,9 +272,24 @@ class Tracker:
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
@@ -298,6 +332,8 @@ class Tracker:
         flags = self.faults
         if short:
             flags |= SHORT_FRAME
+        if frame['overrun']:
+            flags |= OVERRUN
         if not frame['updated']:
             flags |= NO_UPDATE
         if frame['restart']:
@@ -318,6 +354,7 @@ class Tracker:
         record = Record()
         record.frame = frame['sof']
         record.start_beat = frame['start']
+        record.check_latency = not frame.get('latency_open', False)
         record.beats[0] = (MAGIC_BEAT << 48 | frame['number'] << 32 | accepted << 16
                            | self.dropped << 8 | flags)
         self.last = frame['number'] | self.dropped << 16 | accepted << 24
@@ -333,7 +370,11 @@ class Tracker:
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
@@ -357,3 +398,23 @@ class Tracker:
 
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
index e443345..7449568 100644
--- a/tb/rmt_tb.sv
+++ b/tb/rmt_tb.sv
@@ -34,6 +34,7 @@ module rmt_tb;
   localparam logic [7:0] OP_WAIT_RESET = 8'h0D;
   localparam logic [7:0] OP_LIVE_SWEEP = 8'h0E;
   localparam logic [7:0] OP_MARK       = 8'h0F;
+  localparam int CORE_RESET_HOLD       = 23;  // OP_CORE_RESET: later APB accesses start as rst_n rises
 
   // MARKS
   localparam int MARK_RUN_FROM  = 0;
@@ -496,8 +497,11 @@ module rmt_tb;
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
@@ -505,6 +509,9 @@ module rmt_tb;
     repeat (length) @(posedge clk);
     @(negedge clk);
     rst_n = 1'b1;
+    if (hold_apb) begin
+      apb_go = 1'b1;
+    end
     resets_running--;
   endtask
 
@@ -542,7 +549,7 @@ module rmt_tb;
     end while (live_ns - (edge_ns - PCLK_NS) < 4.0 || live_ns - (edge_ns - PCLK_NS) >= 4.0 + 2.0 * clk_half);
     fork
       automatic int hold = length;
-      core_reset(0, hold);
+      core_reset(0, hold, 1'b0);
     join_none
     boundary_ns = edge_ns + PCLK_NS * (LIVE_PCLK_EDGES - 1);
     sweeps++;
@@ -653,8 +660,9 @@ module rmt_tb;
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
@@ -741,7 +749,7 @@ module rmt_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    case_file = {"tests/cases/", test_name, ".hex"};
+    case_file = {"build/eco/src/tests/cases/", test_name, ".hex"};
     $readmemh(case_file, mem);
     if (mem[0] !== MAGIC) begin
       $display("ERROR %s is not a case file", case_file);
