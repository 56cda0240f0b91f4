diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -21,6 +21,7 @@
   output logic [11:0] cfg_width,
   output logic [11:0] cfg_height,
   output logic [71:0] cfg_band_rows,
+  output logic [5:0]  cfg_band_mask,
   output logic [23:0] cfg_focal,
   output logic [23:0] cfg_u0,
   output logic [23:0] cfg_v0,
@@ -65,6 +66,7 @@
   localparam int W_PARAM0     = 12;
   localparam int W_SCORE_MIN  = 29;
   localparam int W_MARGIN_MIN = 30;
+  localparam int W_BAND_MASK  = 31;
   localparam int W_DBG_ADDR   = 32;
   localparam int W_DBG_DATA   = 33;
 
@@ -154,7 +156,7 @@
   // revision's new register enters.
   hook_or u_config_hook (
     .a (config_term),
-    .b (1'b0),
+    .b (hit[W_BAND_MASK]),
     .y (config_hit)
   );
 
@@ -209,6 +211,7 @@
   logic [23:0] reg_param [PARAMS];
   logic [12:0] reg_score_min;
   logic [12:0] reg_margin_min;
+  logic [5:0]  reg_band_mask;
 
   always_ff @(posedge pclk) begin
     if (clear_step) begin
@@ -317,6 +320,20 @@
     end
   end
 
+  // The mask gate opens only on a write with byte 0 strobed, so the register needs no hold term.
+  logic band_mask_gclk;
+
+  cg_icg u_cg_band_mask (
+    .clk     (pclk),
+    .en      (clear_step || (reg_write && hit[W_BAND_MASK] && apb_pstrb[0])),
+    .test_en (scan_en),
+    .gclk    (band_mask_gclk)
+  );
+
+  always_ff @(posedge band_mask_gclk) begin
+    reg_band_mask <= clear_step ? 6'd0 : apb_pwdata[5:0];
+  end
+
   // DEBUG ADDRESS
   // Sampled by the core like the configuration, so it is cleared by the settling step as well.
   logic dbg_addr_gclk;
@@ -487,6 +504,9 @@
     if (hit[W_MARGIN_MIN]) begin
       read_word = {19'd0, reg_margin_min};
     end
+    if (hit[W_BAND_MASK]) begin
+      read_word = {26'd0, reg_band_mask};
+    end
     if (hit[W_DBG_ADDR]) begin
       read_word = dbg_addr_word;
     end
@@ -532,15 +552,15 @@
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
+  assign rows_config = {reg_band_mask, reg_band_row[5], reg_band_row[4], reg_band_row[3], reg_band_row[2],
+                        reg_band_row[1], reg_band_row[0], reg_height, reg_width};
 
   always_comb begin
     filter_config[0] = reg_enable;
@@ -592,6 +612,7 @@
   assign cfg_width      = rows_shadow[11:0];
   assign cfg_height     = rows_shadow[23:12];
   assign cfg_band_rows  = rows_shadow[95:24];
+  assign cfg_band_mask  = rows_shadow[101:96];
   assign cfg_enable     = filter_shadow[0];
   assign cfg_focal      = filter_shadow[1 +: 24];
   assign cfg_u0         = filter_shadow[25 +: 24];
diff --git a/rtl/cfg_cdc.sv b/rtl/cfg_cdc.sv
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
diff --git a/rtl/peak.sv b/rtl/peak.sv
--- a/rtl/peak.sv
+++ b/rtl/peak.sv
@@ -8,6 +8,7 @@
   input  logic            frame_abort,
   input  logic [12:0]     cfg_score_min,
   input  logic [12:0]     cfg_margin_min,
+  input  logic [5:0]      cfg_band_mask,
   input  logic            sc_valid,
   input  logic            sc_first,
   input  logic            sc_last,
@@ -395,6 +396,7 @@
 
   // ACCEPTANCE
   logic [13:0] margin;
+  logic        masked;
   logic        accept_term;
   logic        accept;
   logic [4:0]  result_index;
@@ -404,10 +406,13 @@
                         && (!stage5_runner_up[13] || margin >= {1'b0, cfg_margin_min});
   assign result_index = {stage5_band, stage5_mark};
 
+  // Band indices 6 and 7 have no mask bit and are never masked.
+  assign masked       = stage5_band < 3'd6 && cfg_band_mask[stage5_band < 3'd6 ? stage5_band : 3'd0];
+
   // Every reader of the acceptance takes it from this hook, where the metal revision's band mask enters.
   hook_and u_accept_hook (
     .a (accept_term),
-    .b (1'b1),
+    .b (!masked),
     .y (accept)
   );
 
diff --git a/rtl/rmt_top.sv b/rtl/rmt_top.sv
--- a/rtl/rmt_top.sv
+++ b/rtl/rmt_top.sv
@@ -62,6 +62,7 @@
   logic [11:0] cfg_width;
   logic [11:0] cfg_height;
   logic [71:0] cfg_band_rows;
+  logic [5:0]  cfg_band_mask;
   logic [23:0] cfg_focal;
   logic [23:0] cfg_u0;
   logic [23:0] cfg_v0;
@@ -267,6 +268,7 @@
     .frame_abort      (sof_evt),
     .cfg_score_min    (cfg_score_min),
     .cfg_margin_min   (cfg_margin_min),
+    .cfg_band_mask    (cfg_band_mask),
     .sc_valid         (sc_valid),
     .sc_first         (sc_first),
     .sc_last          (sc_last),
@@ -412,6 +414,7 @@
     .cfg_width      (cfg_width),
     .cfg_height     (cfg_height),
     .cfg_band_rows  (cfg_band_rows),
+    .cfg_band_mask  (cfg_band_mask),
     .cfg_focal      (cfg_focal),
     .cfg_u0         (cfg_u0),
     .cfg_v0         (cfg_v0),
