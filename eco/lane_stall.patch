diff --git a/rtl/lane/lane_cmd.v b/rtl/lane/lane_cmd.v
index d164ae6..b061b50 100644
--- a/rtl/lane/lane_cmd.v
+++ b/rtl/lane/lane_cmd.v
@@ -10,7 +10,8 @@
 // commit asks for the direct path while its view is young.
 module lane_cmd #(
     parameter PDU_MAX     = 9,
-    parameter LOOKUP_MAX  = 4
+    parameter LOOKUP_MAX  = 4,
+    parameter VERDICT_MAX = 8
 ) (
     input  wire         clk,
     input  wire         rst_n,
@@ -33,6 +34,7 @@ module lane_cmd #(
 
     // first beats entering the pipeline, last beats leaving the delay line
     input  wire         issue_first,
+    input  wire [8:0]   issue_qid,
     input  wire         pdu_exit,
     output wire         verdict_take,
 
@@ -453,14 +455,19 @@ module lane_cmd #(
     reg  [3:0]         entry_ack;
     reg  [3:0]         entry_free;
 
-    // quarantine marks not yet seen by every later PDU
+    // quarantine marks whose write is not yet issued
     reg  [1:0]         mark_valid;
-    reg  [1:0]         mark_landed;
     reg  [8:0]         mark_qid   [0:1];
-    reg  [4:0]         mark_count [0:1];
     reg                mark_alloc;
     reg                mark_land;
-    reg  [4:0]         pdus_unchecked;
+
+    // PDUs issued and not yet matched, in issue order, with the queue and
+    // whether a quarantine mark covers them
+    reg  [8:0]               issued_qid     [0:VERDICT_MAX-1];
+    reg  [VERDICT_MAX-1:0]   issued_covered;
+    reg  [VERDICT_MAX-1:0]   issued_valid;
+    reg  [3:0]               issued_write;
+    reg  [3:0]               issued_read;
 
     // commit responses
     reg                commit_response;
@@ -523,8 +530,7 @@ module lane_cmd #(
         end
     end
 
-    assign a_mark_hit = (mark_valid[0] && (mark_qid[0] == a_qid) && (!mark_landed[0] || (mark_count[0] != 5'd0)))
-                        || (mark_valid[1] && (mark_qid[1] == a_qid) && (!mark_landed[1] || (mark_count[1] != 5'd0)));
+    assign a_mark_hit = issued_covered[issued_read];
 
     // ------------------------------------------------------------------
     // decision stage
@@ -954,49 +960,78 @@ module lane_cmd #(
     // ------------------------------------------------------------------
     // quarantine marks
 
-    assign quarantine_valid = mark_valid[mark_land] && !mark_landed[mark_land];
-    assign quarantine_qid   = mark_qid[mark_land];
+    // A PDU is covered by a mark when it was issued before the mark's write
+    // and is matched after the mark's final verdict. It learns this when it
+    // is issued, from the marks still waiting for their write, or when a mark
+    // is taken, from the PDUs still waiting for their match. A mark is freed
+    // as its write is issued and never waits for the match stage, which
+    // would otherwise deadlock behind a third fatal PDU.
+    localparam integer ISSUED_LAST = VERDICT_MAX - 1;
+    localparam [3:0]   ISSUED_END  = ISSUED_LAST[3:0];
 
-    wire [4:0] pdus_unchecked_next;
+    wire mark_take;
+    wire issue_covered;
+
+    assign quarantine_valid = mark_valid[mark_land];
+    assign quarantine_qid   = mark_qid[mark_land];
 
-    assign pdus_unchecked_next = pdus_unchecked + {4'd0, issue_first} - {4'd0, verdict_take};
+    assign mark_take     = final_now && b_fatal;
+    assign issue_covered = (mark_valid[0] && (mark_qid[0] == issue_qid))
+                           || (mark_valid[1] && (mark_qid[1] == issue_qid))
+                           || (mark_take && (b_qid == issue_qid));
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            pdus_unchecked <= 5'd0;
-            mark_valid     <= 2'd0;
-            mark_landed    <= 2'd0;
-            mark_alloc     <= 1'b0;
-            mark_land      <= 1'b0;
+            mark_valid <= 2'd0;
+            mark_alloc <= 1'b0;
+            mark_land  <= 1'b0;
         end else begin
-            pdus_unchecked <= pdus_unchecked_next;
-            for (index = 0; index < 2; index = index + 1) begin
-                if (verdict_take && mark_landed[index] && (mark_count[index] != 5'd0)) begin
-                    mark_count[index] <= mark_count[index] - 1'b1;
-                end
-                if (mark_valid[index] && mark_landed[index] && (mark_count[index] == 5'd0)) begin
-                    mark_valid[index] <= 1'b0;
-                end
-            end
             if (quarantine_done) begin
-                mark_landed[mark_land] <= 1'b1;
-                mark_count[mark_land]  <= pdus_unchecked_next;
-                mark_land              <= !mark_land;
+                mark_valid[mark_land] <= 1'b0;
+                mark_land             <= !mark_land;
             end
-            if (final_now && b_fatal) begin
-                mark_valid[mark_alloc]  <= 1'b1;
-                mark_landed[mark_alloc] <= 1'b0;
-                mark_alloc              <= !mark_alloc;
+            if (mark_take) begin
+                mark_valid[mark_alloc] <= 1'b1;
+                mark_alloc             <= !mark_alloc;
             end
         end
     end
 
     always @(posedge clk) begin
-        if (final_now && b_fatal) begin
+        if (mark_take) begin
             mark_qid[mark_alloc] <= b_qid;
         end
     end
 
+    // issue-order queue of PDUs not yet matched
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            issued_valid <= {VERDICT_MAX{1'b0}};
+            issued_write <= 4'd0;
+            issued_read  <= 4'd0;
+        end else begin
+            if (issue_first) begin
+                issued_valid[issued_write] <= 1'b1;
+                issued_write               <= (issued_write == ISSUED_END) ? 4'd0 : issued_write + 1'b1;
+            end
+            if (verdict_take) begin
+                issued_valid[issued_read] <= 1'b0;
+                issued_read               <= (issued_read == ISSUED_END) ? 4'd0 : issued_read + 1'b1;
+            end
+        end
+    end
+
+    always @(posedge clk) begin
+        for (index = 0; index < VERDICT_MAX; index = index + 1) begin
+            if (issue_first && (issued_write == index[3:0])) begin
+                issued_qid[index]     <= issue_qid;
+                issued_covered[index] <= issue_covered;
+            end else if (mark_take && issued_valid[index] && (issued_qid[index] == b_qid)) begin
+                issued_covered[index] <= 1'b1;
+            end
+        end
+    end
+
     // ------------------------------------------------------------------
     // events, in PDU order
 
@@ -1047,14 +1082,19 @@ module lane_cmd #(
     reg       sweep_write;
 
     wire       sweep_start;
-    wire [4:0] commits_behind;
-    wire [4:0] events_behind;
-
-    // counters run on past the marks, so the difference is taken as signed
-    assign commits_behind = commits_acked - sweep_commits[sweep_read];
-    assign events_behind  = events_sent - sweep_events[sweep_read];
-    assign sweep_start    = (sweep_count != 2'd0) && (commits_behind < 5'd16) && (events_behind < 5'd16)
-                            && (!sw_valid || sw_ready);
+    wire       event_sent;
+    wire [4:0] commits_open;
+    wire [4:0] events_open;
+
+    // Each request counts down the commits still unacknowledged and the
+    // events still unsent ahead of it, its own event included. A difference
+    // of free-running counts would wrap once 16 later commits pass it while
+    // its event is held, and the request would never leave.
+    assign event_sent   = ev_valid && ev_ready;
+    assign commits_open = commits_made - commits_acked - {4'd0, commit_response};
+    assign events_open  = events_made + 5'd1 - events_sent - {4'd0, event_sent};
+    assign sweep_start  = (sweep_count != 2'd0) && (sweep_commits[sweep_read] == 5'd0)
+                          && (sweep_events[sweep_read] == 5'd0) && (!sw_valid || sw_ready);
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -1076,11 +1116,21 @@ module lane_cmd #(
         end
     end
 
+    integer request;
     always @(posedge clk) begin
-        if (final_now && b_fatal) begin
-            sweep_qid[sweep_write]     <= b_qid;
-            sweep_commits[sweep_write] <= commits_made;
-            sweep_events[sweep_write]  <= events_made + 1'b1;
+        for (request = 0; request < 2; request = request + 1) begin
+            if (final_now && b_fatal && (sweep_write == request[0])) begin
+                sweep_qid[request]     <= b_qid;
+                sweep_commits[request] <= commits_open;
+                sweep_events[request]  <= events_open;
+            end else begin
+                if (commit_response && (sweep_commits[request] != 5'd0)) begin
+                    sweep_commits[request] <= sweep_commits[request] - 1'b1;
+                end
+                if (event_sent && (sweep_events[request] != 5'd0)) begin
+                    sweep_events[request] <= sweep_events[request] - 1'b1;
+                end
+            end
         end
         if (sweep_start) begin
             sw_qid <= sweep_qid[sweep_read];
diff --git a/rtl/lane/pve_lane.v b/rtl/lane/pve_lane.v
index 22ba8ad..35d7ae5 100644
--- a/rtl/lane/pve_lane.v
+++ b/rtl/lane/pve_lane.v
@@ -281,8 +281,9 @@ module pve_lane #(
     );
 
     lane_cmd #(
-        .PDU_MAX    (PDU_MAX),
-        .LOOKUP_MAX (LOOKUP_MAX)
+        .PDU_MAX     (PDU_MAX),
+        .LOOKUP_MAX  (LOOKUP_MAX),
+        .VERDICT_MAX (VERDICT_MAX)
     ) u_cmd (
         .clk              (core_clk),
         .rst_n            (core_rst_n),
@@ -299,6 +300,7 @@ module pve_lane #(
         .digest_push      (digest_push),
         .digest_bad       (digest_bad),
         .issue_first      (issue_first),
+        .issue_qid        (issue_qid),
         .pdu_exit         (pdu_exit),
         .verdict_take     (verdict_take),
         .lk_valid         (lk_valid),
