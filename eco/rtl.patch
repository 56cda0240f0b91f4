diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -21,6 +21,7 @@ module apb_regs (
   output logic [11:0] cfg_width,
   output logic [11:0] cfg_height,
   output logic [71:0] cfg_band_rows,
+  output logic [5:0]  cfg_row_offset,
   output logic [23:0] cfg_focal,
   output logic [23:0] cfg_u0,
   output logic [23:0] cfg_v0,
@@ -62,6 +63,7 @@ module apb_regs (
   localparam int W_LAST       = 3;
   localparam int W_IMG_SIZE   = 4;
   localparam int W_BAND_ROW0  = 5;
+  localparam int W_ROW_OFFSET = 11;
   localparam int W_PARAM0     = 12;
   localparam int W_SCORE_MIN  = 29;
   localparam int W_MARGIN_MIN = 30;
@@ -145,7 +147,7 @@ module apb_regs (
   end
 
   assign param_hit  = |hit[W_PARAM0 + PARAMS - 1:W_PARAM0];
-  assign config_hit = hit[W_CTRL] || |hit[W_BAND_ROW0 + 5:W_IMG_SIZE] || param_hit
+  assign config_hit = hit[W_CTRL] || |hit[W_BAND_ROW0 + 5:W_IMG_SIZE] || hit[W_ROW_OFFSET] || param_hit
                       || hit[W_SCORE_MIN] || hit[W_MARGIN_MIN];
   assign mapped     = config_hit || hit[W_ID] || hit[W_STATUS] || hit[W_LAST] || hit[W_DBG_ADDR]
                       || hit[W_DBG_DATA];
@@ -198,6 +200,7 @@ module apb_regs (
   logic [23:0] reg_param [PARAMS];
   logic [12:0] reg_score_min;
   logic [12:0] reg_margin_min;
+  logic [5:0]  reg_row_offset;
 
   always_ff @(posedge pclk) begin
     if (clear_step) begin
@@ -207,25 +210,33 @@ module apb_regs (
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
 
@@ -465,6 +476,9 @@ module apb_regs (
         read_word = {20'd0, reg_band_row[b]};
       end
     end
+    if (hit[W_ROW_OFFSET]) begin
+      read_word = {26'd0, reg_row_offset};
+    end
     for (int i = 0; i < PARAMS; i++) begin
       if (hit[W_PARAM0 + i]) begin
         read_word = {8'd0, reg_param[i]};
@@ -521,15 +535,15 @@ module apb_regs (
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
@@ -581,6 +595,7 @@ module apb_regs (
   assign cfg_width      = rows_shadow[11:0];
   assign cfg_height     = rows_shadow[23:12];
   assign cfg_band_rows  = rows_shadow[95:24];
+  assign cfg_row_offset = rows_shadow[101:96];
   assign cfg_enable     = filter_shadow[0];
   assign cfg_focal      = filter_shadow[1 +: 24];
   assign cfg_u0         = filter_shadow[25 +: 24];
diff --git a/rtl/cfg_cdc.sv b/rtl/cfg_cdc.sv
--- a/rtl/cfg_cdc.sv
+++ b/rtl/cfg_cdc.sv
@@ -8,10 +8,10 @@ module cfg_cdc (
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
diff --git a/rtl/lb_ctrl.sv b/rtl/lb_ctrl.sv
--- a/rtl/lb_ctrl.sv
+++ b/rtl/lb_ctrl.sv
@@ -6,6 +6,7 @@ module lb_ctrl (
   input  logic        test_mode,
   input  logic [71:0] cfg_band_rows,
   input  logic [11:0] cfg_width,
+  input  logic [5:0]  cfg_row_offset,
   input  logic [11:0] line_row,
   input  logic        wr_valid,
   input  logic [8:0]  wr_addr,
@@ -29,20 +30,24 @@ module lb_ctrl (
 );
 
   // CAPTURE COMPARE
-  // The row-offset change adds its offset to capture_row alone, so every compare
-  // takes the row from this net and the row side carries no arithmetic. The second
-  // row's increment stays on the static shadow side, off the row path.
-  logic [11:0] capture_row;
+  // The offset is subtracted once from the line row, so every compare takes the row
+  // from capture_row and the shadow side carries no arithmetic. The second row's
+  // increment stays on the static shadow side, off the row path. Bit 12 of
+  // capture_row marks a moved row outside 0 to 4,095, which must match no band.
+  // Both nets are kept, so that the routed base's compare gates can take them.
+  (* keep *) logic [12:0] capture_row;
+  (* keep *) logic        capture_valid;
   logic [11:0] second_row [6];
   logic [11:0] row_hit;
 
-  assign capture_row = line_row;
+  assign capture_row   = {1'b0, line_row} - {{7{cfg_row_offset[5]}}, cfg_row_offset};
+  assign capture_valid = ~capture_row[12];
 
   always_comb begin
     for (int b = 0; b < 6; b++) begin
       second_row[b]  = cfg_band_rows[12*b +: 12] + 12'd1;
-      row_hit[2*b]   = capture_row == cfg_band_rows[12*b +: 12];
-      row_hit[2*b+1] = capture_row == second_row[b];
+      row_hit[2*b]   = capture_valid & (capture_row[11:0] == cfg_band_rows[12*b +: 12]);
+      row_hit[2*b+1] = capture_valid & (capture_row[11:0] == second_row[b]);
     end
   end
 
diff --git a/rtl/rmt_top.sv b/rtl/rmt_top.sv
--- a/rtl/rmt_top.sv
+++ b/rtl/rmt_top.sv
@@ -62,6 +62,7 @@ module rmt_top #(
   logic [11:0] cfg_width;
   logic [11:0] cfg_height;
   logic [71:0] cfg_band_rows;
+  logic [5:0]  cfg_row_offset;
   logic [23:0] cfg_focal;
   logic [23:0] cfg_u0;
   logic [23:0] cfg_v0;
@@ -200,6 +201,7 @@ module rmt_top #(
     .test_mode     (test_mode),
     .cfg_band_rows (cfg_band_rows),
     .cfg_width     (cfg_width),
+    .cfg_row_offset (cfg_row_offset),
     .line_row      (line_row),
     .wr_valid      (wr_valid),
     .wr_addr       (wr_addr),
@@ -409,6 +411,7 @@ module rmt_top #(
     .cfg_width      (cfg_width),
     .cfg_height     (cfg_height),
     .cfg_band_rows  (cfg_band_rows),
+    .cfg_row_offset (cfg_row_offset),
     .cfg_focal      (cfg_focal),
     .cfg_u0         (cfg_u0),
     .cfg_v0         (cfg_v0),
