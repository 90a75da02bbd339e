diff --git a/rtl/tnr_apb_regs.sv b/rtl/tnr_apb_regs.sv
index 41ef614..df605ed 100644
--- a/rtl/tnr_apb_regs.sv
+++ b/rtl/tnr_apb_regs.sv
@@ -161,14 +161,15 @@ module tnr_apb_regs (
 
   // Access phase registers
   // The response is registered in the setup cycle, so the access cycle has no wait state.
-  // A transfer that starts during the reset staging waits in its access phase instead.
+  // A transfer that starts during the reset staging waits in its access phase until the
+  // shadow bank is cleared. The acknowledge of a withdrawn commit is low again by then.
   logic        respond;
   logic        access_ready;
   logic        access_error;
   logic        access_write;
   logic [31:0] read_data;
 
-  assign respond = apb_sel & ~(apb_enable & access_ready) & ~preset & ~preset_delayed;
+  assign respond = apb_sel & ~(apb_enable & access_ready) & ~preset & ~preset_delayed & ~shadow_reset;
 
   always_ff @(posedge pclk) begin
     access_ready <= respond;
diff --git a/rtl/tnr_blend.sv b/rtl/tnr_blend.sv
index cfff0dc..593523c 100644
--- a/rtl/tnr_blend.sv
+++ b/rtl/tnr_blend.sv
@@ -63,7 +63,7 @@ module tnr_blend (
     end
 
     // The rounded result always lies between the filtered and the history
-    // pixel for a weight of 0 to 64, so it needs no clamp and 12 bits suffice.
+    // pixel for a weight of 0 to 63, so it needs no clamp and 12 bits suffice.
     always_ff @(posedge clk_step) begin
         fused <= stage_filtered[1] + weighted[12:1] + 12'(weighted[0]);
     end
diff --git a/rtl/tnr_pipeline.sv b/rtl/tnr_pipeline.sv
index 3cc792b..931c6d6 100644
--- a/rtl/tnr_pipeline.sv
+++ b/rtl/tnr_pipeline.sv
@@ -232,7 +232,7 @@ module tnr_pipeline #(
 
     tnr_requantise #(
         .WIDTH(25),
-        .LIMIT(64),
+        .LIMIT(63),
         .RESULT_WIDTH(7)
     ) u_weight_requantise (
         .value(blend_difference),
