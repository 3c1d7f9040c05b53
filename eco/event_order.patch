diff --git a/rtl/top/pve_top.v b/rtl/top/pve_top.v
index 85ece5c..476167e 100644
--- a/rtl/top/pve_top.v
+++ b/rtl/top/pve_top.v
@@ -167,6 +167,8 @@ module pve_top #(
     wire [3:0]      sw_valid;
     wire [3:0]      sw_ready;
     wire [4*9-1:0]  sw_qid;
+    wire [3:0]      sweep_ready;
+    wire [3:0]      events_pending;
 
     wire [3:0]      ev_valid;
     wire [3:0]      ev_ready;
@@ -614,8 +616,8 @@ module pve_top #(
         .post_cid         (post_cid),
         .post_take        (post_take),
         .post_refused     (post_refused),
-        .sweep_valid      (sw_valid),
-        .sweep_ready      (sw_ready),
+        .sweep_valid      (sw_valid & ~events_pending),
+        .sweep_ready      (sweep_ready),
         .sweep_qid        (sw_qid),
         .sweep_finished   (sweep_finished),
         .firmware_request (firmware_request),
@@ -659,6 +661,12 @@ module pve_top #(
         .post_accepted    (post_accepted)
     );
 
+    // A lane's sweep request is taken only while none of its events waits in
+    // the event queue's input register. The fatal PDU's event leaves the lane
+    // before the request, and the arbiter could otherwise let the sweep's
+    // ABORT and SWEEP_DONE events into the queue ahead of it.
+    assign sw_ready = sweep_ready & ~events_pending;
+
     // event queue
     wire [7:0] event_count;
 
@@ -686,7 +694,8 @@ module pve_top #(
         .evt_queue    (evt_queue),
         .evt_cid      (evt_cid),
         .evt_detail   (evt_detail),
-        .count        (event_count)
+        .count        (event_count),
+        .lane_pending (events_pending)
     );
 
     // bridge between the clocks
diff --git a/rtl/top/top_evq.v b/rtl/top/top_evq.v
index d563046..0080704 100644
--- a/rtl/top/top_evq.v
+++ b/rtl/top/top_evq.v
@@ -33,7 +33,10 @@ module top_evq #(
     output wire [15:0]     evt_cid,
     output wire [7:0]      evt_detail,
 
-    output wire [7:0]      count
+    output wire [7:0]      count,
+
+    // lanes with an event still in their input register
+    output wire [3:0]      lane_pending
 );
 
     localparam ENTRIES = EVQ_DEPTH - 1;
@@ -63,6 +66,7 @@ module top_evq #(
     wire [3:0]    lane_next;
 
     assign lane_next = (lane_held & ~grant[3:0]) | (lane_valid & lane_ready);
+    assign lane_pending = lane_held;
 
     always @(posedge clk) begin
         if (!rst_n) begin
