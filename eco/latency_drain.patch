--- a/rtl/beamish_tph.v
+++ b/rtl/beamish_tph.v
@@ -91,6 +91,7 @@
 
     // Input buffer
     wire         entry_free;
+    wire         backlog;
     wire         table_request;
     wire         beat_valid;
     wire         beat_first;
@@ -122,6 +123,7 @@
         .tlp_hdr           (tlp_hdr),
         .tlp_data          (tlp_data),
         .entry_free        (entry_free),
+        .backlog           (backlog),
         .table_request     (table_request),
         .beat_valid        (beat_valid),
         .beat_first        (beat_first),
@@ -339,6 +341,7 @@
         .alloc_stash_en       (alloc_stash_en),
         .alloc_level          (alloc_level),
         .entry_free           (entry_free),
+        .backlog              (backlog),
         .link_up              (link_up),
         .event_stale          (event_stale),
         .event_hazard_hold    (event_hazard_hold),
--- a/rtl/tph_back_end.v
+++ b/rtl/tph_back_end.v
@@ -16,6 +16,7 @@
     input          alloc_stash_en,
     input  [1:0]   alloc_level,
     output         entry_free,
+    output reg     backlog,
     output         link_up,
     output [1:0]   event_stale,
     output         event_hazard_hold,
@@ -63,6 +64,8 @@
     wire                        check_valid;
     wire [6:0]                  check_txnid;
     wire                        check_pass;
+    wire                        check_lag;
+    wire                        head_waiting;
     wire                        issue_valid;
     wire [6:0]                  issue_txnid;
     wire [1:0]                  response_valid;
@@ -149,6 +152,7 @@
         .check_valid       (check_valid),
         .check_txnid       (check_txnid),
         .check_pass        (check_pass),
+        .check_lag         (check_lag),
         .pass_valid        (pass_valid),
         .pass_txnid        (pass_txnid),
         .pass_target       (pass_target),
@@ -199,6 +203,7 @@
         .request_read_data    (request_read_data),
         .issue_valid          (issue_valid),
         .issue_txnid          (issue_txnid),
+        .head_waiting         (head_waiting),
         .mesh_req_crd         (mesh_req_crd),
         .mesh_req_valid       (mesh_req_valid),
         .mesh_req_target      (mesh_req_target),
@@ -212,6 +217,17 @@
 
     assign link_up = mesh_link_up;
 
+    // Backlog between the tracker and the request pins: lines allocated
+    // behind the check pointer, or a queue head with a credit. The input
+    // buffer holds tlp_ready low while it stands.
+    always @(posedge clk) begin
+        if (reset) begin
+            backlog <= 1'b0;
+        end else begin
+            backlog <= check_lag | head_waiting;
+        end
+    end
+
     // Responses
     tph_rsp #(
         .TRACKER_DEPTH (TRACKER_DEPTH)
--- a/rtl/tph_hazard.v
+++ b/rtl/tph_hazard.v
@@ -21,6 +21,7 @@
     output reg                        check_valid,
     output reg [6:0]                  check_txnid,
     output                            check_pass,
+    output                            check_lag,
 
     output reg                        pass_valid,
     output reg [6:0]                  pass_txnid,
@@ -85,6 +86,9 @@
 
     // Key source
     wire backlog = check_next != alloc_pointer;
+
+    // Lines allocated behind the one checked and not yet taken into the key
+    assign check_lag = check_valid & backlog;
     wire take_stored = advance & backlog;
     wire take_alloc = alloc_valid & (check_valid ? (advance & ~backlog) : 1'b1);
 
--- a/rtl/tph_in_buffer.v
+++ b/rtl/tph_in_buffer.v
@@ -4,7 +4,9 @@
 // orphan beats, and releases a beat to decode only when the free-entry count
 // covers the lines that the beat produces. tlp_ready comes from a flop and
 // follows FIFO space, with single-cycle drops that make room for a
-// realigner's extra line and for a steering-table access from APB.
+// realigner's extra line and for a steering-table access from APB. It
+// stays low after a wait on entries, and while the back end reports a
+// backlog, until the FIFO has emptied.
 
 module tph_in_buffer #(
     parameter TRACKER_DEPTH = 120
@@ -23,6 +25,7 @@
 
     // Entry returns and table slots
     input  wire         entry_free,
+    input  wire         backlog,
     input  wire         table_request,
 
     // Released beat
@@ -333,17 +336,23 @@
     // arriving, clears it and costs no line.
     wire backlog_drop = ~storage_empty & input_valid & tlp_ready;
 
-    // After a wait on entries, ready stays low until the FIFO is empty, so
-    // that no standing backlog adds to the request latency
+    // After a wait on entries, or while the back end reports a backlog of
+    // lines behind the check pointer or in an issue queue, ready stays low,
+    // and then until the FIFO is empty, so that no standing backlog adds to
+    // the request latency. The back end's flop is across the die, so its
+    // signal is registered here before it reaches ready.
     reg drain;
+    reg backlog_seen;
 
     always @(posedge clk) begin
         if (reset) begin
             slot_made <= 1'b0;
             drain <= 1'b0;
+            backlog_seen <= 1'b0;
         end else begin
             slot_made <= table_request & (slot_made | slot_drop);
-            drain <= head_wait | (drain & ~storage_empty);
+            drain <= head_wait | backlog_seen | (drain & ~storage_empty);
+            backlog_seen <= backlog;
         end
     end
 
@@ -358,7 +367,7 @@
         if (reset_ports)
             ready <= 1'b0;
         else
-            ready <= space_free & ~extra_drop & ~slot_drop & ~backlog_drop & ~head_wait & ~drain;
+            ready <= space_free & ~extra_drop & ~slot_drop & ~backlog_drop & ~head_wait & ~backlog_seen & ~drain;
     end
 
     assign tlp_ready = ready;
--- a/rtl/tph_req_issue.v
+++ b/rtl/tph_req_issue.v
@@ -25,6 +25,7 @@
 
     output            issue_valid,
     output     [6:0]  issue_txnid,
+    output            head_waiting,
 
     input      [3:0]  mesh_req_crd,
     output reg        mesh_req_valid,
@@ -79,6 +80,9 @@
     wire [3:0] grant = candidates & (~candidates + 4'd1);
     wire       pick = |eligible;
 
+    // A queue head with a credit waits for a request slot
+    assign head_waiting = pick;
+
     always @(posedge clk) begin
         if (reset) begin
             priority_mask <= 4'b1111;
