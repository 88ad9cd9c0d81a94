--- a/rtl/tph_back_end.v
+++ b/rtl/tph_back_end.v
@@ -65,6 +65,8 @@ module tph_back_end #(
     wire [6:0]                  check_txnid;
     wire                        check_pass;
     wire                        check_lag;
+    wire                        check_fresh;
+    wire [1:0]                  check_target;
     wire                        head_waiting;
     wire                        issue_valid;
     wire [6:0]                  issue_txnid;
@@ -153,6 +155,8 @@ module tph_back_end #(
         .check_txnid       (check_txnid),
         .check_pass        (check_pass),
         .check_lag         (check_lag),
+        .check_fresh       (check_fresh),
+        .check_target      (check_target),
         .pass_valid        (pass_valid),
         .pass_txnid        (pass_txnid),
         .pass_target       (pass_target),
@@ -193,6 +197,8 @@ module tph_back_end #(
         .pass_txnid           (pass_txnid),
         .pass_target          (pass_target),
         .pass_fresh           (pass_fresh),
+        .check_fresh          (check_fresh),
+        .check_target         (check_target),
         .fresh_fields         (fresh_fields),
         .head_valid           (head_valid),
         .head_txnid           (head_txnid),
--- a/rtl/tph_hazard.v
+++ b/rtl/tph_hazard.v
@@ -22,6 +22,8 @@ module tph_hazard #(
     output reg [6:0]                  check_txnid,
     output                            check_pass,
     output                            check_lag,
+    output                            check_fresh,
+    output     [1:0]                  check_target,
 
     output reg                        pass_valid,
     output reg [6:0]                  pass_txnid,
@@ -125,6 +127,11 @@ module tph_hazard #(
         key_fresh <= take_alloc;
     end
 
+    // A fresh line at the check, from flops only: request issue keeps the
+    // next request slot free for it, since it may pass its empty queue
+    assign check_fresh = check_valid & key_fresh & ~held;
+    assign check_target = key_target;
+
     // Line to cycle 6
     always @(posedge clk) begin
         if (reset) begin
--- a/rtl/tph_req_issue.v
+++ b/rtl/tph_req_issue.v
@@ -1,7 +1,9 @@
 // Request issue keeps a credit count per target and the link-up timer. A fresh line goes
 // straight past an empty queue, and otherwise queue heads are picked round-robin. A pick
-// reads the request fields macro and loads the request register one cycle later, so a pick
-// in the cycle before takes the register from a bypass.
+// reads the request fields macro and loads the request register one cycle later. A fresh
+// line that can pass its empty queue goes first: while it sits at the hazard check with a
+// credit for its target, no queue head is picked, so the request register is free for it
+// in the next cycle.
 
 module tph_req_issue (
     input             clk,
@@ -13,6 +15,8 @@ module tph_req_issue (
     input      [1:0]  pass_target,
     input             pass_fresh,
     input      [51:0] fresh_fields,
+    input             check_fresh,
+    input      [1:0]  check_target,
 
     input      [3:0]  head_valid,
     input      [27:0] head_txnid,
@@ -77,17 +81,25 @@ module tph_req_issue (
     wire [3:0] eligible = head_valid & credit_available;
     wire [3:0] eligible_after_last = eligible & priority_mask;
     wire [3:0] candidates = (|eligible_after_last) ? eligible_after_last : eligible;
-    wire [3:0] grant = candidates & (~candidates + 4'd1);
-    wire       pick = |eligible;
+    wire [3:0] first = candidates & (~candidates + 4'd1);
 
     // A queue head with a credit waits for a request slot
-    assign head_waiting = pick;
+    assign head_waiting = |eligible;
+
+    // The slot after this cycle stays free for a fresh line at the check whose
+    // queue is empty and whose target has a credit. All of it comes from flops.
+    wire fresh_ahead = check_fresh
+                     & ~head_valid[check_target]
+                     & credit_available[check_target];
+
+    wire       pick = head_waiting & ~fresh_ahead;
+    wire [3:0] grant = first & {4{~fresh_ahead}};
 
     always @(posedge clk) begin
         if (reset) begin
             priority_mask <= 4'b1111;
         end else if (pick) begin
-            priority_mask <= ~(grant | (grant - 4'd1));
+            priority_mask <= ~(first | (first - 4'd1));
         end
     end
 
