diff -ru a/rtl/mcr.sv b/rtl/mcr.sv
--- a/rtl/mcr.sv
+++ b/rtl/mcr.sv
@@ -114,6 +114,7 @@
   logic                  cfg_enable;
   logic [2:0]            cfg_update_shift;
   logic                  cfg_resp_enable;
+  logic                  cfg_blank_untracked;
   logic [10:0]           cfg_width;
   logic [10:0]           cfg_height;
   logic [15:0]           cfg_resp_scale_x;
@@ -220,6 +221,7 @@
   // fit unit to warp engine
   logic                   ovl_hold;
   logic [3:0]             ovl_phase;
+  logic                   ovl_untracked;
   logic [3:0]             pt_index;
   logic [ENTRY_WIDTH-1:0] pt_entry;
 
@@ -391,6 +393,7 @@
     .fit_done_slot     (fit_done_slot),
     .ovl_hold          (ovl_hold),
     .ovl_phase         (ovl_phase),
+    .ovl_untracked     (ovl_untracked),
     .pt_index          (pt_index),
     .pt_entry          (pt_entry),
     .reg_phase_index   (reg_phase_index),
@@ -413,6 +416,8 @@
     .cfg_roadmap_row_stride   (cfg_roadmap_row_stride),
     .ovl_hold                 (ovl_hold),
     .ovl_phase                (ovl_phase),
+    .ovl_untracked            (ovl_untracked),
+    .cfg_blank_untracked      (cfg_blank_untracked),
     .pt_index                 (pt_index),
     .pt_entry                 (pt_entry),
     .m_axi_araddr             (m_axi_araddr),
@@ -490,6 +495,7 @@
     .cfg_enable               (cfg_enable),
     .cfg_update_shift         (cfg_update_shift),
     .cfg_resp_enable          (cfg_resp_enable),
+    .cfg_blank_untracked      (cfg_blank_untracked),
     .cfg_width                (cfg_width),
     .cfg_height               (cfg_height),
     .cfg_resp_scale_x         (cfg_resp_scale_x),
diff -ru a/rtl/mcr_fit.sv b/rtl/mcr_fit.sv
--- a/rtl/mcr_fit.sv
+++ b/rtl/mcr_fit.sv
@@ -39,6 +39,7 @@
   // phase table
   output logic                   ovl_hold,
   output logic [3:0]             ovl_phase,
+  output logic                   ovl_untracked,
   input  logic [3:0]             pt_index,
   output logic [ENTRY_WIDTH-1:0] pt_entry,
   input  logic [3:0]             reg_phase_index,
@@ -136,8 +137,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       ovl_phase <= '0;
+      ovl_untracked <= 1'b0;
     end else if (fe_valid && had_last) begin
       ovl_phase <= fe_phase;
+      ovl_untracked <= ~fe_tracked;
     end
   end
 
diff -ru a/rtl/mcr_regs.sv b/rtl/mcr_regs.sv
--- a/rtl/mcr_regs.sv
+++ b/rtl/mcr_regs.sv
@@ -31,6 +31,7 @@
   output logic                   cfg_enable,
   output logic [2:0]             cfg_update_shift,
   output logic                   cfg_resp_enable,
+  output logic                   cfg_blank_untracked,
   output logic [10:0]            cfg_width,
   output logic [10:0]            cfg_height,
   output logic [15:0]            cfg_resp_scale_x,
@@ -188,7 +189,7 @@
   logic [7:0][31:0] window_cfg_word;
   logic [7:0][31:0] template_pos_word;
 
-  assign ctrl_word        = {23'd0, cfg_resp_enable, 1'b0, cfg_update_shift, 3'd0, cfg_enable};
+  assign ctrl_word        = {19'd0, cfg_blank_untracked, 3'd0, cfg_resp_enable, 1'b0, cfg_update_shift, 3'd0, cfg_enable};
   assign frame_size_word  = {5'd0, cfg_height, 5'd0, cfg_width};
   assign resp_scale_word  = {cfg_resp_scale_y, cfg_resp_scale_x};
   assign roadmap_row_word = {16'd0, cfg_roadmap_row_stride};
@@ -237,6 +238,7 @@
       cfg_enable           <= 1'b0;
       cfg_update_shift     <= 3'd0;
       cfg_resp_enable      <= 1'b0;
+      cfg_blank_untracked  <= 1'b0;
       cfg_width            <= 11'd1024;
       cfg_height           <= 11'd1024;
       cfg_resp_scale_x     <= 16'd0;
@@ -250,6 +252,7 @@
         cfg_enable       <= ctrl_next[0];
         cfg_update_shift <= ctrl_next[6:4];
         cfg_resp_enable  <= ctrl_next[8];
+        cfg_blank_untracked <= ctrl_next[12];
       end
       if (write_frame_size) begin
         cfg_width  <= frame_size_next[10:0];
diff -ru a/rtl/mcr_warp.sv b/rtl/mcr_warp.sv
--- a/rtl/mcr_warp.sv
+++ b/rtl/mcr_warp.sv
@@ -11,6 +11,8 @@
   input  logic [15:0]            cfg_roadmap_row_stride,
   input  logic                   ovl_hold,
   input  logic [3:0]             ovl_phase,
+  input  logic                   ovl_untracked,
+  input  logic                   cfg_blank_untracked,
   output logic [3:0]             pt_index,
   input  logic [ENTRY_WIDTH-1:0] pt_entry,
   output logic [31:0]            m_axi_araddr,
@@ -102,6 +104,7 @@
   logic                latch_end;
   logic [3:0]          phase_q;
   logic                entry_valid;
+  logic                blank;
   logic signed [17:0]  coef_a;
   logic signed [17:0]  coef_b;
   logic signed [25:0]  coef_c;
@@ -152,7 +155,7 @@
       entry_valid <= 1'b0;
       range_bad   <= 1'b0;
     end else if (latch_start) begin
-      entry_valid <= pt_entry[ENTRY_WIDTH-1];
+      entry_valid <= pt_entry[ENTRY_WIDTH-1] & ~blank;
       range_bad   <= 1'b0;
     end else if (latch_step == 3'd1) begin
       range_bad   <= entry_valid & ((coef_a > 18'sd27306) | (coef_a < -18'sd27306) | (coef_d > 18'sd5461) | (coef_d < -18'sd5461));
@@ -183,6 +186,15 @@
     end
   end
 
+  // an untracked frame's overlay, blanked on request, reads as an empty entry
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      blank <= 1'b0;
+    end else if (ready_q & first_seen) begin
+      blank <= cfg_blank_untracked & ovl_untracked;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (ready_q & first_seen) begin
       width        <= cfg_width;
