--- a/rtl/top/pve_top.v
+++ b/rtl/top/pve_top.v
@@ -167,6 +167,7 @@
     wire [3:0]      sw_valid;
     wire [3:0]      sw_ready;
     wire [4*9-1:0]  sw_qid;
+    wire [3:0]      lane_events_next;
 
     wire [3:0]      ev_valid;
     wire [3:0]      ev_ready;
@@ -616,6 +617,7 @@
         .post_refused     (post_refused),
         .sweep_valid      (sw_valid),
         .sweep_ready      (sw_ready),
+        .lane_events_next (lane_events_next),
         .sweep_qid        (sw_qid),
         .sweep_finished   (sweep_finished),
         .firmware_request (firmware_request),
@@ -686,7 +688,8 @@
         .evt_queue    (evt_queue),
         .evt_cid      (evt_cid),
         .evt_detail   (evt_detail),
-        .count        (event_count)
+        .count        (event_count),
+        .lane_held_next (lane_events_next)
     );
 
     // bridge between the clocks
--- a/rtl/top/top_chain.v
+++ b/rtl/top/top_chain.v
@@ -23,6 +23,7 @@
     // sweep requests, one waiting per lane
     input  wire [3:0]       sweep_valid,
     output reg  [3:0]       sweep_ready,
+    input  wire [3:0]       lane_events_next,
     input  wire [4*9-1:0]   sweep_qid,
     output reg              sweep_finished,
 
@@ -534,7 +535,11 @@
             sweep_ready <= 4'd0;
         end else begin
             pending <= pending_next;
-            sweep_ready <= ~pending_next[3:0];
+            // A lane's sweep request is taken only while none of its events
+            // waits in the event queue's input register. The fatal PDU's
+            // event leaves the lane before the request, and the arbiter could
+            // otherwise let the sweep's events into the queue ahead of it.
+            sweep_ready <= ~pending_next[3:0] & ~lane_events_next;
             for (source = 0; source < 5; source = source + 1) begin
                 for (other = 0; other < 5; other = other + 1) begin
                     if (other == source) begin
--- a/rtl/top/top_evq.v
+++ b/rtl/top/top_evq.v
@@ -33,7 +33,10 @@
     output wire [15:0]     evt_cid,
     output wire [7:0]      evt_detail,
 
-    output wire [7:0]      count
+    output wire [7:0]      count,
+
+    // lanes with an event in their input register from the next cycle on
+    output wire [3:0]      lane_held_next
 );
 
     localparam ENTRIES = EVQ_DEPTH - 1;
@@ -63,6 +66,7 @@
     wire [3:0]    lane_next;
 
     assign lane_next = (lane_held & ~grant[3:0]) | (lane_valid & lane_ready);
+    assign lane_held_next = lane_next;
 
     always @(posedge clk) begin
         if (!rst_n) begin
