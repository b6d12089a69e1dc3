diff --git a/rtl/scmb.sv b/rtl/scmb.sv
index 4abb0b9..a8a708a 100644
--- a/rtl/scmb.sv
+++ b/rtl/scmb.sv
@@ -74,6 +74,7 @@ module scmb
   cfg_t        ring_cfg;
   cfg_t        cfg;
   logic        cfg_load;
+  logic        cfg_load_next;
   logic        commit_pending;
   logic        commit_req;
   logic        commit_ack_sync;
@@ -115,6 +116,7 @@ module scmb
     .cnt_truncated   (cnt_truncated),
     .cfg             (cfg),
     .cfg_load        (cfg_load),
+    .cfg_load_next   (cfg_load_next),
     .commit_pending  (commit_pending),
     .status_snapshot (status_snapshot),
     .ring_clk        (ring_clk),
@@ -168,6 +170,7 @@ module scmb
     .eq_data             (eq_data),
     .cfg                 (cfg),
     .cfg_load            (cfg_load),
+    .cfg_load_next       (cfg_load_next),
     .layout_busy         (layout_busy),
     .commit_pending      (commit_pending),
     .any_live            (any_live),
diff --git a/rtl/scmb_config_cdc.sv b/rtl/scmb_config_cdc.sv
index e08a982..f32e582 100644
--- a/rtl/scmb_config_cdc.sv
+++ b/rtl/scmb_config_cdc.sv
@@ -14,6 +14,7 @@ module scmb_config_cdc
   input  logic        cnt_truncated,
   output cfg_t        cfg,
   output logic        cfg_load,
+  output logic        cfg_load_next,
   output logic        commit_pending,
   output logic [63:0] status_snapshot,
 
@@ -84,6 +85,7 @@ module scmb_config_cdc
     end
   end
 
+  assign cfg_load_next  = load;
   assign commit_pending = commit_req_sync && !commit_ack && !ring_rst_sync;
 
   // STATUS COUNTERS
diff --git a/rtl/scmb_ingress.sv b/rtl/scmb_ingress.sv
index 3bf31c0..8138b38 100644
--- a/rtl/scmb_ingress.sv
+++ b/rtl/scmb_ingress.sv
@@ -13,6 +13,7 @@ module scmb_ingress
   // CONFIGURATION AND CONTROL
   input  cfg_t        cfg,
   input  logic        cfg_load,
+  input  logic        cfg_load_next,
   input  logic        layout_busy,
   input  logic        commit_pending,
   input  logic        any_live,
@@ -264,6 +265,9 @@ module scmb_ingress
   // Every beat waits while the shadow configuration loads and the layout is
   // rebuilt. A first beat also waits while its half still holds an occasion
   // and while a commit waits for the block to go idle.
+  // The register falls already on the load decision, because a beat taken in
+  // the next cycle would be kept under the new configuration while the load
+  // clears the beat count. Only a disabled block is ready then.
   logic first_next;
   logic half_next;
   logic hold_first;
@@ -278,7 +282,7 @@ module scmb_ingress
     if (rst) begin
       ready_q <= 1'b0;
     end else begin
-      ready_q <= room && !cfg_load && !layout_busy && !(first_next && hold_first);
+      ready_q <= room && !cfg_load_next && !cfg_load && !layout_busy && !(first_next && hold_first);
     end
   end
 
