diff -ruN a/rtl/tnr_apb_regs.sv b/rtl/tnr_apb_regs.sv
--- a/rtl/tnr_apb_regs.sv
+++ b/rtl/tnr_apb_regs.sv
@@ -18,7 +18,7 @@
   output logic         apb_slverr,
 
   input  logic         commit_ack,
-  input  logic [1:0]   status_bits,
+  input  logic [2:0]   status_bits,
   input  logic [7:0]   frame_count_gray,
   output logic         commit_request,
 
@@ -47,7 +47,7 @@
 
   // Crossings from the core
   logic       ack_synced;
-  logic [1:0] status_synced;
+  logic [2:0] status_synced;
   logic [7:0] frame_count_synced;
   logic [7:0] frame_count;
 
@@ -57,7 +57,7 @@
     .data_out (ack_synced)
   );
 
-  for (genvar index = 0; index < 2; index++) begin : status_bit
+  for (genvar index = 0; index < 3; index++) begin : status_bit
     tnr_sync u_status_sync (
       .clk      (pclk),
       .data_in  (status_bits[index]),
@@ -146,7 +146,7 @@
     if (hit_commit)
       read_value[0] = pending;
     if (hit_status)
-      read_value[1:0] = status_synced;
+      read_value[2:0] = status_synced;
     if (hit_frame_count)
       read_value[7:0] = frame_count;
     if (hit_w1)
diff -ruN a/rtl/tnr_ghost_state.sv b/rtl/tnr_ghost_state.sv
--- a/rtl/tnr_ghost_state.sv
+++ b/rtl/tnr_ghost_state.sv
@@ -16,6 +16,7 @@
     input  logic [11:0] fused_history,
     input  logic        quad_early,
     output logic [15:0] ghost_term,
+    output logic        saturated,
     output logic        busy
 );
 
@@ -95,6 +96,17 @@
         end
     end
 
+    // Flag an update clamped at the top, until reset
+    // The flag shares the integrator's gated clock, so it sees every update
+    // and nothing else. A sum of exactly 65535 or below 0 does not set it.
+    always_ff @(posedge clk_integrator) begin
+        if (reset) begin
+            saturated <= 1'b0;
+        end else if (~ghost_sum[17] & ghost_sum[16]) begin
+            saturated <= 1'b1;
+        end
+    end
+
     // Sample the ghost term of a quad, zero for the first four quads of a frame
     always_ff @(posedge clk_sample) begin
         if (quad_early) begin
diff -ruN a/rtl/tnr_pipeline.sv b/rtl/tnr_pipeline.sv
--- a/rtl/tnr_pipeline.sv
+++ b/rtl/tnr_pipeline.sv
@@ -28,7 +28,8 @@
     output logic         pixel_sof,
     output logic         pixel_last,
     output logic [11:0]  pixel_data,
-    output logic         pipeline_empty
+    output logic         pipeline_empty,
+    output logic         ghost_saturated
 );
 
     // Count stage positions in advance steps after the entry step. The ghost
@@ -317,6 +318,7 @@
         .fused_history(fused_history),
         .quad_early(quad_early_copy[SAMPLE_COPY]),
         .ghost_term(ghost_term),
+        .saturated(ghost_saturated),
         .busy(ghost_busy)
     );
 
diff -ruN a/rtl/tnr_top.sv b/rtl/tnr_top.sv
--- a/rtl/tnr_top.sv
+++ b/rtl/tnr_top.sv
@@ -96,6 +96,7 @@
   logic         commit_take;
   logic         vector_wait;
   logic         history_wait;
+  logic         ghost_saturated;
   logic [7:0]   frame_count_gray;
 
   tnr_apb_regs u_registers (
@@ -111,7 +112,7 @@
     .apb_ready           (apb_ready),
     .apb_slverr          (apb_slverr),
     .commit_ack          (commit_ack),
-    .status_bits         ({history_wait, vector_wait}),
+    .status_bits         ({ghost_saturated, history_wait, vector_wait}),
     .frame_count_gray    (frame_count_gray),
     .commit_request      (commit_request),
     .shadow_hist_enable  (shadow_hist_enable),
@@ -310,7 +311,8 @@
     .pixel_sof           (pixel_sof),
     .pixel_last          (pixel_last),
     .pixel_data          (pixel_data),
-    .pipeline_empty      (pipeline_empty)
+    .pipeline_empty      (pipeline_empty),
+    .ghost_saturated     (ghost_saturated)
   );
 
   // Output
