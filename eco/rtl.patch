--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -21,6 +21,7 @@
   output logic [11:0] cfg_width,
   output logic [11:0] cfg_height,
   output logic [71:0] cfg_band_rows,
+  output logic [5:0]  cfg_row_offset,
   output logic [23:0] cfg_focal,
   output logic [23:0] cfg_u0,
   output logic [23:0] cfg_v0,
@@ -62,6 +63,7 @@
   localparam int W_LAST       = 3;
   localparam int W_IMG_SIZE   = 4;
   localparam int W_BAND_ROW0  = 5;
+  localparam int W_ROW_OFFSET = 11;
   localparam int W_PARAM0     = 12;
   localparam int W_SCORE_MIN  = 29;
   localparam int W_MARGIN_MIN = 30;
@@ -147,7 +149,7 @@
   end
 
   assign param_hit  = |hit[W_PARAM0 + PARAMS - 1:W_PARAM0];
-  assign config_term = hit[W_CTRL] || |hit[W_BAND_ROW0 + 5:W_IMG_SIZE] || param_hit
+  assign config_term = hit[W_CTRL] || |hit[W_BAND_ROW0 + 5:W_IMG_SIZE] || hit[W_ROW_OFFSET] || param_hit
                        || hit[W_SCORE_MIN] || hit[W_MARGIN_MIN];
 
   // Every reader of the configuration decode, the map decode too, takes it from this hook, where the metal
@@ -209,6 +211,7 @@
   logic [23:0] reg_param [PARAMS];
   logic [12:0] reg_score_min;
   logic [12:0] reg_margin_min;
+  logic [5:0]  reg_row_offset;
 
   always_ff @(posedge pclk) begin
     if (clear_step) begin
@@ -218,25 +221,33 @@
     end
   end
 
+  // ROW_OFFSET shares the image size gate because the clock tree takes no new gate. Each of the two
+  // registers therefore takes the bus only when its own address is written.
   logic img_size_gclk;
   logic [31:0] img_size_word;
+  logic [31:0] img_size_mask;
 
   cg_icg u_cg_img_size (
     .clk     (pclk),
-    .en      (clear_step || (reg_write && hit[W_IMG_SIZE])),
+    .en      (clear_step || (reg_write && (hit[W_IMG_SIZE] || hit[W_ROW_OFFSET]))),
     .test_en (scan_en),
     .gclk    (img_size_gclk)
   );
 
   assign img_size_word = {4'd0, reg_height, 4'd0, reg_width};
+  assign img_size_mask = strobe_mask & {32{hit[W_IMG_SIZE]}};
 
   always_ff @(posedge img_size_gclk) begin
     if (clear_step) begin
-      reg_width  <= 12'd0;
-      reg_height <= 12'd0;
+      reg_width      <= 12'd0;
+      reg_height     <= 12'd0;
+      reg_row_offset <= 6'd0;
     end else begin
-      reg_width  <= 12'((img_size_word & ~strobe_mask) | (apb_pwdata & strobe_mask));
-      reg_height <= 12'(((img_size_word & ~strobe_mask) | (apb_pwdata & strobe_mask)) >> 16);
+      reg_width  <= 12'((img_size_word & ~img_size_mask) | (apb_pwdata & img_size_mask));
+      reg_height <= 12'(((img_size_word & ~img_size_mask) | (apb_pwdata & img_size_mask)) >> 16);
+      if (hit[W_ROW_OFFSET] && apb_pstrb[0]) begin
+        reg_row_offset <= apb_pwdata[5:0];
+      end
     end
   end
 
@@ -476,6 +487,9 @@
         read_word = {20'd0, reg_band_row[b]};
       end
     end
+    if (hit[W_ROW_OFFSET]) begin
+      read_word = {26'd0, reg_row_offset};
+    end
     for (int i = 0; i < PARAMS; i++) begin
       if (hit[W_PARAM0 + i]) begin
         read_word = {8'd0, reg_param[i]};
@@ -532,15 +546,15 @@
   end
 
   // CORE END OF THE CROSSINGS
-  logic [95:0]  rows_config;
+  logic [101:0] rows_config;
   logic [408:0] filter_config;
   logic [25:0]  peak_config;
-  logic [95:0]  rows_shadow;
+  logic [101:0] rows_shadow;
   logic [408:0] filter_shadow;
   logic [25:0]  peak_shadow;
 
-  assign rows_config = {reg_band_row[5], reg_band_row[4], reg_band_row[3], reg_band_row[2], reg_band_row[1],
-                        reg_band_row[0], reg_height, reg_width};
+  assign rows_config = {reg_row_offset, reg_band_row[5], reg_band_row[4], reg_band_row[3], reg_band_row[2],
+                        reg_band_row[1], reg_band_row[0], reg_height, reg_width};
 
   always_comb begin
     filter_config[0] = reg_enable;
@@ -592,6 +606,7 @@
   assign cfg_width      = rows_shadow[11:0];
   assign cfg_height     = rows_shadow[23:12];
   assign cfg_band_rows  = rows_shadow[95:24];
+  assign cfg_row_offset = rows_shadow[101:96];
   assign cfg_enable     = filter_shadow[0];
   assign cfg_focal      = filter_shadow[1 +: 24];
   assign cfg_u0         = filter_shadow[25 +: 24];
--- a/rtl/cfg_cdc.sv
+++ b/rtl/cfg_cdc.sv
@@ -8,10 +8,10 @@
   input  logic         xfer_update,     // pclk, held while xfer_ack is high
   input  logic         apb_live,        // pclk
   output logic         core_live,
-  input  logic [95:0]  rows_config,     // pclk, held during a transfer
+  input  logic [101:0] rows_config,     // pclk, held during a transfer
   input  logic [408:0] filter_config,   // pclk, held during a transfer
   input  logic [25:0]  peak_config,     // pclk, held during a transfer
-  output logic [95:0]  rows_shadow,
+  output logic [101:0] rows_shadow,
   output logic [408:0] filter_shadow,
   output logic [25:0]  peak_shadow,
   input  logic         cfg_req,
--- a/rtl/lb_ctrl.sv
+++ b/rtl/lb_ctrl.sv
@@ -6,6 +6,7 @@
   input  logic        test_mode,
   input  logic [71:0] cfg_band_rows,
   input  logic [11:0] cfg_width,
+  input  logic [5:0]  cfg_row_offset,
   input  logic [11:0] line_row,
   input  logic        line_step,
   input  logic        wr_valid,
@@ -31,10 +32,11 @@
 
   // CAPTURE ROW
   // line_row holds a word's row from the cycle before its last pixel is accepted, so the row is registered
-  // here and compared in the next stage, and the match still meets the word's wr_valid. The row-offset
-  // change moves capture_row alone and leaves the compares behind it as they are. Both stages load with
-  // every pixel of the ingest stage, which is enough because the row only changes with a pixel and every
-  // word's last pixel loads the match.
+  // here and compared in the next stage, and the match still meets the word's wr_valid. The offset is
+  // subtracted in 13 bits, so bit 12 is set for a moved row outside 0 to 4,095 on either side. Such a row
+  // writes nothing, because capture_off takes the word strobe and the row's last-word flag away, which leaves
+  // the compares and the write-enable gates as in the base. Both stages load with every pixel of the ingest
+  // stage, which is enough because the row only changes with a pixel and every word's last pixel loads them.
   logic row_clk;
 
   cg_icg u_row_gate (
@@ -44,10 +46,15 @@
     .gclk    (row_clk)
   );
 
+  logic [12:0] moved_row;
   logic [11:0] capture_row;
+  logic        capture_off;
+
+  assign moved_row = {1'b0, line_row} - {{7{cfg_row_offset[5]}}, cfg_row_offset};
 
   always_ff @(posedge row_clk) begin
-    capture_row <= line_row;
+    capture_row <= moved_row[11:0];
+    capture_off <= moved_row[12];
   end
 
   // CAPTURE COMPARE
@@ -70,6 +77,13 @@
     row_match <= row_hit;
   end
 
+  // The routed base's write enables, band events and write gate take these kept nets in place of the bus's.
+  (* keep *) logic capture_valid;
+  (* keep *) logic capture_last;
+
+  assign capture_valid = wr_valid & !capture_off;
+  assign capture_last  = wr_last & !capture_off;
+
   // WRITE ENABLES AND BAND EVENTS
   logic [11:0] write_en;
   logic [8:0]  write_addr;
@@ -82,10 +96,10 @@
       band_done <= 6'd0;
       frame_end <= 1'b0;
     end else begin
-      write_en  <= row_match & {12{wr_valid}};
+      write_en  <= row_match & {12{capture_valid}};
       frame_end <= wr_fend;
       for (int b = 0; b < 6; b++) begin
-        band_done[b] <= row_match[2*b+1] & wr_last;
+        band_done[b] <= row_match[2*b+1] & capture_last;
       end
     end
   end
@@ -95,7 +109,7 @@
 
   cg_icg u_write_gate (
     .clk     (clk),
-    .en      (wr_valid),
+    .en      (capture_valid),
     .test_en (scan_en),
     .gclk    (write_clk)
   );
--- a/rtl/rmt_top.sv
+++ b/rtl/rmt_top.sv
@@ -62,6 +62,7 @@
   logic [11:0] cfg_width;
   logic [11:0] cfg_height;
   logic [71:0] cfg_band_rows;
+  logic [5:0]  cfg_row_offset;
   logic [23:0] cfg_focal;
   logic [23:0] cfg_u0;
   logic [23:0] cfg_v0;
@@ -202,6 +203,7 @@
     .test_mode     (test_mode),
     .cfg_band_rows (cfg_band_rows),
     .cfg_width     (cfg_width),
+    .cfg_row_offset (cfg_row_offset),
     .line_row      (line_row),
     .line_step     (line_step),
     .wr_valid      (wr_valid),
@@ -412,6 +414,7 @@
     .cfg_width      (cfg_width),
     .cfg_height     (cfg_height),
     .cfg_band_rows  (cfg_band_rows),
+    .cfg_row_offset (cfg_row_offset),
     .cfg_focal      (cfg_focal),
     .cfg_u0         (cfg_u0),
     .cfg_v0         (cfg_v0),
