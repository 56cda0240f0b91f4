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
@@ -282,7 +284,9 @@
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
