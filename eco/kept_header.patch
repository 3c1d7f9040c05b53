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
@@ -241,7 +244,8 @@
         .pop       (request_pass && !request_empty),
         .head      (request_head),
         .empty     (request_empty),
-        .full      ()
+        .full      (),
+        .level     ()
     );
 
     always @(posedge clk) begin
@@ -303,7 +307,8 @@
         .pop       (lookup_consume && !word_empty),
         .head      (word_head),
         .empty     (word_empty),
-        .full      ()
+        .full      (),
+        .level     ()
     );
 
     // ages of the waiting words, beside the FIFO and with its pointers
@@ -362,7 +367,8 @@
         .pop       (response_valid && !stamp_empty),
         .head      (stamp_head),
         .empty     (stamp_empty),
-        .full      ()
+        .full      (),
+        .level     ()
     );
 
     always @(posedge clk) begin
@@ -402,7 +408,8 @@
         .pop       (verdict_take),
         .head      (record_head),
         .empty     (record_empty),
-        .full      ()
+        .full      (),
+        .level     ()
     );
 
     lane_fifo #(
@@ -419,7 +426,8 @@
         .pop       (verdict_take),
         .head      (pad_head),
         .empty     (pad_empty),
-        .full      ()
+        .full      (),
+        .level     ()
     );
 
     // skip marks, from the header to the match stage
@@ -437,7 +445,8 @@
         .pop       (verdict_take),
         .head      (skip_head),
         .empty     (),
-        .full      ()
+        .full      (),
+        .level     ()
     );
 
     wire final_now;
@@ -456,7 +465,8 @@
         .pop       (final_now),
         .head      (digest_head),
         .empty     (digest_empty),
-        .full      ()
+        .full      (),
+        .level     ()
     );
 
     // ------------------------------------------------------------------
@@ -837,7 +847,8 @@
         .pop       (release_pop),
         .head      (release_token),
         .empty     (release_empty),
-        .full      (release_full)
+        .full      (release_full),
+        .level     ()
     );
 
     lane_fifo #(
@@ -854,7 +865,8 @@
         .pop       (release_pop),
         .head      (final_token),
         .empty     (final_empty),
-        .full      (final_full)
+        .full      (final_full),
+        .level     ()
     );
 
     // A commit answer goes straight to the delay line when none is waiting,
@@ -876,7 +888,8 @@
         .pop       (applied_pop && !applied_fifo_empty),
         .head      (applied_fifo_head),
         .empty     (applied_fifo_empty),
-        .full      ()
+        .full      (),
+        .level     ()
     );
 
     assign applied_empty = applied_fifo_empty && !commit_response;
@@ -915,7 +928,9 @@
         .out_data  (commit_data),
         .out_ready (cm_ready),
         .hold      (commit_hold),
-        .next_data (commit_next)
+        .head_wait (1'b0),
+        .next_data (commit_next),
+        .queued    ()
     );
 
     assign cm_op     = commit_data[51:49];
@@ -1130,6 +1145,27 @@
 
     wire [36:0] event_data;
 
+    // An event leaves only once its PDU's header is kept in the quarantine
+    // buffer or counted as dropped there. The header is kept as the PDU's
+    // last beat leaves the delay line, after its verdict, so the queued
+    // events still waiting for theirs are always the newest ones, and the
+    // head waits while every queued event does.
+    reg  [2:0] events_unkept;
+    wire [2:0] events_queued;
+    wire       event_push;
+    wire       event_wait;
+
+    assign event_push = final_now && b_event;
+    assign event_wait = (events_unkept == events_queued);
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            events_unkept <= 3'd0;
+        end else begin
+            events_unkept <= events_unkept + {2'd0, event_push} - {2'd0, header_kept};
+        end
+    end
+
     lane_outq #(
         .WIDTH       (37),
         .DEPTH       (4),
@@ -1138,14 +1174,16 @@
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
         .hold      (1'b0),
-        .next_data ()
+        .head_wait (event_wait),
+        .next_data (),
+        .queued    (events_queued)
     );
 
     assign ev_code   = event_data[3:0];
@@ -1158,7 +1196,7 @@
             events_made <= 5'd0;
             events_sent <= 5'd0;
         end else begin
-            events_made <= events_made + {4'd0, final_now && b_event};
+            events_made <= events_made + {4'd0, event_push};
             events_sent <= events_sent + {4'd0, ev_valid && ev_ready};
         end
     end
--- a/rtl/lane/lane_fifo.v
+++ b/rtl/lane/lane_fifo.v
@@ -13,7 +13,8 @@
     input  wire             pop,
     output wire [WIDTH-1:0] head,
     output wire             empty,
-    output wire             full
+    output wire             full,
+    output wire [INDEX_WIDTH:0] level
 );
 
     localparam integer LAST = DEPTH - 1;
@@ -91,5 +92,6 @@
     assign head  = storage[WIDTH*read_index +: WIDTH];
     assign empty = (count == 0);
     assign full  = (count == DEPTH);
+    assign level = count;
 
 endmodule
--- a/rtl/lane/lane_outq.v
+++ b/rtl/lane/lane_outq.v
@@ -1,6 +1,9 @@
 // FIFO in front of an output register, for the lane's request ports. An entry
 // goes straight to the register when the FIFO is empty and the register is
 // free, unless hold keeps the next entry (next_data) back for a cycle.
+// head_wait keeps the next entry back too, but only from the valid flag and
+// the FIFO: the data register loads as it would without it, and nothing
+// reads it while the valid flag is low.
 module lane_outq #(
     parameter WIDTH       = 8,
     parameter DEPTH       = 4,
@@ -16,7 +19,9 @@
     output reg  [WIDTH-1:0] out_data,
     input  wire             out_ready,
     input  wire             hold,
-    output wire [WIDTH-1:0] next_data
+    input  wire             head_wait,
+    output wire [WIDTH-1:0] next_data,
+    output wire [INDEX_WIDTH:0] queued
 );
 
     wire             fifo_empty;
@@ -25,10 +30,14 @@
     wire             register_free;
     wire             direct;
     wire             refill;
+    wire             take_direct;
+    wire             take_refill;
 
     assign register_free = !out_valid || out_ready;
     assign direct        = push && fifo_empty && register_free && !hold;
     assign refill        = !fifo_empty && register_free && !hold;
+    assign take_direct   = direct && !head_wait;
+    assign take_refill   = refill && !head_wait;
     assign next_data     = fifo_empty ? push_data : fifo_head;
     assign full          = fifo_full;
 
@@ -42,20 +51,21 @@
         .clk       (clk),
         .rst_n     (rst_n),
         .test_mode (test_mode),
-        .push      (push && !direct),
+        .push      (push && !take_direct),
         .write     (push),
         .push_data (push_data),
-        .pop       (refill),
+        .pop       (take_refill),
         .head      (fifo_head),
         .empty     (fifo_empty),
-        .full      (fifo_full)
+        .full      (fifo_full),
+        .level     (queued)
     );
 
     always @(posedge clk) begin
         if (!rst_n) begin
             out_valid <= 1'b0;
         end else if (register_free) begin
-            out_valid <= direct || refill;
+            out_valid <= take_direct || take_refill;
         end
     end
 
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
--- a/rtl/lane/lane_rx.v
+++ b/rtl/lane/lane_rx.v
@@ -70,7 +70,8 @@
         .pop       (issue),
         .head      (buffer_head),
         .empty     (buffer_empty),
-        .full      ()
+        .full      (),
+        .level     ()
     );
 
     assign head_data = buffer_head[127:0];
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
