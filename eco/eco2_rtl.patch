diff --git a/design.json b/design.json
index 6a0d251..cf3ca5a 100644
--- a/design.json
+++ b/design.json
@@ -21,6 +21,7 @@
     "rtl/sag_retry_escalation.sv",
     "rtl/sag_retry.sv",
     "rtl/sag_reissue.sv",
+    "rtl/sag_cpl_reserve.sv",
     "rtl/sag_cpl_merge.sv",
     "rtl/sag_csr.sv",
     "rtl/sag_top.sv"
diff --git a/rtl/sag_cpl_merge.sv b/rtl/sag_cpl_merge.sv
index fda82c8..910c457 100644
--- a/rtl/sag_cpl_merge.sv
+++ b/rtl/sag_cpl_merge.sv
@@ -31,6 +31,7 @@ module sag_cpl_merge
 
   logic [CREDIT_CNT_W-1:0]  credits;
   logic                     credit_available;
+  logic [NUM_BANKS-1:0]     bank_offer;
   logic [NUM_BANKS-1:0]     allowed;
   logic [NUM_BANKS-1:0]     eligible;
   logic [NUM_BANKS-1:0]     priority_eligible;
@@ -62,12 +63,21 @@ module sag_cpl_merge
   logic                     merge_clk;
   logic                     output_clk;
 
+  // last credit kept for the priority class
+  sag_cpl_reserve u_reserve (
+    .credits       (credits),
+    .bank_valid    (bank_valid),
+    .bank_priority (bank_priority),
+    .bank_beat     (bank_beat),
+    .bank_offer    (bank_offer)
+  );
+
   // beat choice: credit check, then class, then round-robin
   // A bank taken from in the last cycle is skipped, because its display
   // still shows the acknowledged beat.
   assign credit_available  = credits != '0;
   assign allowed           = bank_beat | {NUM_BANKS{credit_available}};
-  assign eligible          = bank_valid & allowed & ~bank_ack;
+  assign eligible          = bank_offer & allowed & ~bank_ack;
   assign priority_eligible = eligible & bank_priority;
   assign candidates        = priority_eligible != '0 ? priority_eligible : eligible;
 
diff --git a/rtl/sag_cpl_reserve.sv b/rtl/sag_cpl_reserve.sv
new file mode 100644
index 0000000..890fdea
--- /dev/null
+++ b/rtl/sag_cpl_reserve.sv
@@ -0,0 +1,17 @@
+module sag_cpl_reserve
+  import sag_pkg::*;
+(
+  input  logic [CREDIT_CNT_W-1:0] credits,
+  input  logic [NUM_BANKS-1:0]    bank_valid,
+  input  logic [NUM_BANKS-1:0]    bank_priority,
+  input  logic [NUM_BANKS-1:0]    bank_beat,
+  output logic [NUM_BANKS-1:0]    bank_offer
+);
+
+  logic credit_spare;
+
+  // beat 1 needs no credit
+  assign credit_spare = credits >= CREDIT_CNT_W'(2);
+  assign bank_offer   = bank_valid & (bank_beat | bank_priority | {NUM_BANKS{credit_spare}});
+
+endmodule
