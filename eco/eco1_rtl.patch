diff --git a/design.json b/design.json
index f99a779..6a0d251 100644
--- a/design.json
+++ b/design.json
@@ -18,6 +18,7 @@
     "rtl/sag_mesh_in.sv",
     "rtl/sag_alloc.sv",
     "rtl/sag_header_store.sv",
+    "rtl/sag_retry_escalation.sv",
     "rtl/sag_retry.sv",
     "rtl/sag_reissue.sv",
     "rtl/sag_cpl_merge.sv",
diff --git a/rtl/sag_retry.sv b/rtl/sag_retry.sv
index c379a7d..ee2eed8 100644
--- a/rtl/sag_retry.sv
+++ b/rtl/sag_retry.sv
@@ -53,6 +53,7 @@ module sag_retry
 
   logic [RETRY_ENTRIES-1:0][RETRY_ENTRIES-1:0] older;
   logic [RETRY_ENTRIES-1:0]                cancel_hit;
+  logic [RETRY_ENTRIES-1:0]                pick_ready;
   logic [RETRY_ENTRIES-1:0]                eligible;
   logic [RETRY_ENTRIES-1:0]                blocked;
   logic [RETRY_ENTRIES-1:0]                pick;
@@ -174,7 +175,16 @@ module sag_retry
     end
   end
 
-  assign eligible = entry_valid & entry_ready & ~entry_cancel & ~cancel_hit;
+  // escalated entries first
+  sag_retry_escalation u_escalation (
+    .entry_valid     (entry_valid),
+    .entry_ready     (entry_ready),
+    .entry_escalated (entry_escalated),
+    .entry_cancel    (entry_cancel),
+    .pick_ready      (pick_ready)
+  );
+
+  assign eligible = entry_valid & pick_ready & ~entry_cancel & ~cancel_hit;
   assign can_pick = reissue_idle && pick_valid == '0;
 
   always_comb begin
diff --git a/rtl/sag_retry_escalation.sv b/rtl/sag_retry_escalation.sv
new file mode 100644
index 0000000..fd894fd
--- /dev/null
+++ b/rtl/sag_retry_escalation.sv
@@ -0,0 +1,18 @@
+module sag_retry_escalation
+  import sag_pkg::*;
+(
+  input  logic [RETRY_ENTRIES-1:0] entry_valid,
+  input  logic [RETRY_ENTRIES-1:0] entry_ready,
+  input  logic [RETRY_ENTRIES-1:0] entry_escalated,
+  input  logic [RETRY_ENTRIES-1:0] entry_cancel,
+  output logic [RETRY_ENTRIES-1:0] pick_ready
+);
+
+  logic escalated_waiting;
+
+  // The wait is taken from registered bits only, to keep the cancel compare out of it. An escalated entry
+  // that a completion cancels in this cycle still holds back the normal entries, so that cycle picks nothing.
+  assign escalated_waiting = |(entry_valid & entry_ready & entry_escalated & ~entry_cancel);
+  assign pick_ready        = entry_ready & (entry_escalated | {RETRY_ENTRIES{!escalated_waiting}});
+
+endmodule
