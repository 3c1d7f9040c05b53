--- a/rtl/lane/lane_cmd.v
+++ b/rtl/lane/lane_cmd.v
@@ -91,6 +91,9 @@
     input  wire         release_pop,
     input  wire         applied_pop,
 
+    // a header kept or dropped by the quarantine buffer
+    input  wire         header_kept,
+
     // counters
     output wire         count_pdu,
     output wire         count_forwarded,
@@ -550,7 +553,12 @@
         end
     end
 
-    assign a_mark_hit = issued_covered[issued_read];
+    // The read index never passes VERDICT_MAX - 1. Past it the value is
+    // written out as release 1.3 was built (the entries eight and four
+    // below, together), so that the metal-only change leaves this logic as
+    // it stands.
+    assign a_mark_hit = (issued_read < VERDICT_MAX) ? issued_covered[issued_read] :
+                        (issued_covered[issued_read - 4'd8] || issued_covered[issued_read - 4'd4]);
 
     // ------------------------------------------------------------------
     // decision stage
@@ -1130,6 +1138,41 @@
 
     wire [36:0] event_data;
 
+    // An event leaves only once its PDU's header is kept in the quarantine
+    // buffer or counted as dropped there. Headers are kept in PDU order and
+    // after their verdicts, so the kept headers of events not yet sent
+    // belong to the oldest events, and the head of the queue waits while the
+    // event in the port register, if any, holds the only one.
+    reg  [2:0] headers_kept;
+    reg        header_taken;
+    reg        event_gone;
+    wire [2:0] headers_ahead;
+    wire       event_push;
+
+    // kept as a net of its own, where the metal-only change reads it
+    (* keep *) wire event_wait;
+
+    assign event_push = final_now && b_event;
+
+    // A kept header and a sent event come late in the cycle, so the count
+    // takes both a cycle late and headers_ahead adds them back. The two
+    // flags need no reset: their sources are low all through a reset.
+    always @(posedge clk) begin
+        header_taken <= header_kept;
+        event_gone   <= ev_valid && ev_ready;
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            headers_kept <= 3'd0;
+        end else begin
+            headers_kept <= headers_ahead;
+        end
+    end
+
+    assign headers_ahead = headers_kept + {2'd0, header_taken} - {2'd0, event_gone};
+    assign event_wait    = (headers_ahead == {2'd0, ev_valid});
+
     lane_outq #(
         .WIDTH       (37),
         .DEPTH       (4),
@@ -1138,13 +1181,13 @@
         .clk       (clk),
         .rst_n     (rst_n),
         .test_mode (test_mode),
-        .push      (final_now && b_event),
+        .push      (event_push),
         .push_data ({b_flags, b_cid, b_qid, b_final_code}),
         .full      (event_full),
         .out_valid (ev_valid),
         .out_data  (event_data),
         .out_ready (ev_ready),
-        .hold      (1'b0),
+        .hold      (event_wait),
         .next_data ()
     );
 
@@ -1158,7 +1201,7 @@
             events_made <= 5'd0;
             events_sent <= 5'd0;
         end else begin
-            events_made <= events_made + {4'd0, final_now && b_event};
+            events_made <= events_made + {4'd0, event_push};
             events_sent <= events_sent + {4'd0, ev_valid && ev_ready};
         end
     end
--- a/rtl/lane/lane_outq.v
+++ b/rtl/lane/lane_outq.v
@@ -1,6 +1,6 @@
 // FIFO in front of an output register, for the lane's request ports. An entry
 // goes straight to the register when the FIFO is empty and the register is
-// free, unless hold keeps the next entry (next_data) back for a cycle.
+// free, unless hold keeps the next entry (next_data) back.
 module lane_outq #(
     parameter WIDTH       = 8,
     parameter DEPTH       = 4,
--- a/rtl/lane/lane_qbuf.v
+++ b/rtl/lane/lane_qbuf.v
@@ -27,7 +27,8 @@
     // status
     output reg  [5:0]   head,
     output reg  [6:0]   used,
-    output wire         dropped
+    output wire         dropped,
+    output wire         kept
 );
 
     reg [127:0] entry_header0;
@@ -107,6 +108,7 @@
     assign used_after_pop = used - {6'd0, pop_taken};
     assign write          = store && (used_after_pop != 7'd64);
     assign dropped        = store && (used_after_pop == 7'd64);
+    assign kept           = store;
     assign read_accept    = read_valid && !write;
 
     always @(posedge clk) begin
--- a/rtl/lane/pve_lane.v
+++ b/rtl/lane/pve_lane.v
@@ -181,6 +181,7 @@
     wire [5:0]   buffer_head;
     wire [6:0]   buffer_used;
     wire         buffer_dropped;
+    wire         header_kept;
 
     // counters
     wire         count_pdu;
@@ -346,6 +347,7 @@
         .applied_value    (applied_value),
         .release_pop      (release_pop),
         .applied_pop      (applied_pop),
+        .header_kept      (header_kept),
         .count_pdu        (count_pdu),
         .count_forwarded  (count_forwarded),
         .count_error      (count_error),
@@ -454,7 +456,8 @@
         .read_data    (buffer_rdata),
         .head         (buffer_head),
         .used         (buffer_used),
-        .dropped      (buffer_dropped)
+        .dropped      (buffer_dropped),
+        .kept         (header_kept)
     );
 
     lane_ctl u_ctl (
