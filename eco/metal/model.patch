diff --git a/model/rmt/top.py b/model/rmt/top.py
--- a/model/rmt/top.py
+++ b/model/rmt/top.py
@@ -13,6 +13,7 @@
 STATUS = 0x008
 LAST = 0x00C
 IMG_SIZE = 0x010
+BAND_MASK = 0x07C
 DBG_ADDR = 0x080
 DBG_DATA = 0x084
 
@@ -23,7 +24,7 @@
     (0x06C, 'p0_c0'), (0x070, 'p0_c1'),
 ]
 
-FIELD_MASK = {CTRL: 0x1, IMG_SIZE: 0x0FFF0FFF, 0x074: 0x1FFF, 0x078: 0x1FFF}
+FIELD_MASK = {CTRL: 0x1, IMG_SIZE: 0x0FFF0FFF, 0x074: 0x1FFF, 0x078: 0x1FFF, BAND_MASK: 0x3F}
 FIELD_MASK.update({0x014 + 4 * b: 0xFFF for b in range(6)})
 FIELD_MASK.update({address: 0xFFFFFF for address, _ in NUMERIC})
 CONFIG_ADDRESSES = sorted(FIELD_MASK)
@@ -163,6 +164,7 @@
             **{name: s[address] for address, name in NUMERIC},
             'score_min': s[0x074],
             'margin_min': s[0x078],
+            'band_mask': s[BAND_MASK],
         }
 
     def legal_config(self):
@@ -172,11 +174,16 @@
             return False
         return c['width'] % 4 == 0 and 16 <= c['width'] <= 2048
 
-    def start_of_frame(self, transfer=None, legal=True):
+    def start_of_frame(self, transfer=None, legal=True, busy=False):
+        """With busy, the last frame's work still runs at this start of frame, so the core captures its record
+        only now and flags it short_frame."""
         if self.col != 0:
             self.faults |= SOF_IN_LINE
         if self.open is not None and not self.open['captured']:
             self.capture(short=True)
+        elif busy and self.open is not None and self.records and self.records[-1].frame == self.open['sof']:
+            self.records[-1].beats[0] |= SHORT_FRAME
+            self.status |= SHORT_FRAME << 1
         self.sof_total += 1
         self.frame_number = (self.frame_number + 1) & 0xFFFF
 
@@ -282,7 +289,9 @@
             bit = 1 << (4 * band + mark)
             if result['valid']:
                 frame['valid'] |= bit
-            if result['accept']:
+
+            # a masked band keeps its positions and scores, but none of its markings is accepted
+            if result['accept'] and not cfg['band_mask'] >> band & 1:
                 frame['accept'] |= bit
                 self.filter.update(band, mark, result['z'])
             if band == 5 and result['valid']:
