--- a/tb/plant_lane_faults.sh
+++ b/tb/plant_lane_faults.sh
@@ -167,3 +167,18 @@
 # a new quarantine mark's qid written over the mark waiting for its write
 plant lane_cmd cmd_mark_qid_overwritten \
     's/mark_qid\[mark_alloc\] <= b_qid;/mark_qid[planted_cmd_mark_qid_overwritten ? mark_land : mark_alloc] <= b_qid;/'
+
+# the event queue's head never waits for its PDU's header
+plant lane_cmd cmd_event_ignores_header \
+    's/\.hold      \(event_wait\)/.hold      (event_wait \&\& !planted_cmd_event_ignores_header)/'
+
+# a full buffer decides to drop a header before it takes the pop of the
+# same cycle
+plant lane_qbuf qbuf_full_before_pop \
+    's/(assign write          = store && \()used_after_pop( != 7'"'"'d64\);)/${1}(planted_qbuf_full_before_pop ? used : used_after_pop)${2}/' \
+    's/(assign dropped        = store && \()used_after_pop( == 7'"'"'d64\);)/${1}(planted_qbuf_full_before_pop ? used : used_after_pop)${2}/'
+
+# the count of kept headers whose events are still in the lane is cleared by
+# the first reset only, so it survives a core reset in mid-traffic
+plant lane_cmd cmd_kept_count_not_reset \
+    's/(\n    always \@\(posedge clk\) begin\n        if \(!rst_n\) begin\n            headers_kept <= )3'"'"'d0;/\n    reg [1:0] planted_count_resets;\n    initial planted_count_resets = 2'"'"'d0;\n    always \@(posedge clk) begin\n        if ((rst_n === 1'"'"'b0) \&\& (planted_count_resets == 2'"'"'d0)) begin\n            planted_count_resets <= 2'"'"'d1;\n        end else if ((rst_n === 1'"'"'b1) \&\& (planted_count_resets == 2'"'"'d1)) begin\n            planted_count_resets <= 2'"'"'d2;\n        end\n    end\n${1}(planted_cmd_kept_count_not_reset \&\& (planted_count_resets == 2'"'"'d2)) ? headers_ahead : 3'"'"'d0;/'
--- a/tb/pve_lane_checks.sv
+++ b/tb/pve_lane_checks.sv
@@ -6,21 +6,37 @@
 package pve_lane_check_pkg;
   int failures = 0;
   bit reported = 1'b0;
+
+  // Headers kept or counted as dropped, per lane, each with the time of its
+  // edge and the event fields it must match ({code, qid, cid, flags}), until
+  // its event leaves the lane
+  real         header_times [4][$];
+  logic [36:0] header_fields [4][$];
+
+  function automatic int lane_of(string path);
+    for (int i = 0; i + 7 <= path.len(); i++) begin
+      if (path.substr(i, i + 5) == "u_lane" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
+        return path[i + 6] - "0";
+      end
+    end
+    return -1;
+  endfunction
 endpackage
 
 // FIFO contents and flags against a model of pushes and pops
 module lane_fifo_check #(
-  parameter int WIDTH = 8,
-  parameter int DEPTH = 4
+  parameter int WIDTH       = 8,
+  parameter int DEPTH       = 4,
+  parameter int INDEX_WIDTH = 2
 ) (
-  input wire             clk,
-  input wire             rst_n,
-  input wire             push,
-  input wire [WIDTH-1:0] push_data,
-  input wire             pop,
-  input wire [WIDTH-1:0] head,
-  input wire             empty,
-  input wire             full
+  input wire                 clk,
+  input wire                 rst_n,
+  input wire                 push,
+  input wire [WIDTH-1:0]     push_data,
+  input wire                 pop,
+  input wire [WIDTH-1:0]     head,
+  input wire                 empty,
+  input wire                 full
 );
 
   logic [WIDTH-1:0] entries [DEPTH];
@@ -73,19 +89,20 @@
 // Output queue of a request port: entries leave in order, and the register
 // is loaded whenever it is free, an entry waits and hold is low
 module lane_outq_check #(
-  parameter int WIDTH = 8,
-  parameter int DEPTH = 4
+  parameter int WIDTH       = 8,
+  parameter int DEPTH       = 4,
+  parameter int INDEX_WIDTH = 2
 ) (
-  input wire             clk,
-  input wire             rst_n,
-  input wire             push,
-  input wire [WIDTH-1:0] push_data,
-  input wire             full,
-  input wire             out_valid,
-  input wire [WIDTH-1:0] out_data,
-  input wire             out_ready,
-  input wire             hold,
-  input wire [WIDTH-1:0] next_data
+  input wire                 clk,
+  input wire                 rst_n,
+  input wire                 push,
+  input wire [WIDTH-1:0]     push_data,
+  input wire                 full,
+  input wire                 out_valid,
+  input wire [WIDTH-1:0]     out_data,
+  input wire                 out_ready,
+  input wire                 hold,
+  input wire [WIDTH-1:0]     next_data
 );
 
   logic [WIDTH-1:0] waiting [DEPTH + 1];
@@ -98,12 +115,35 @@
   bit  last_hold;
   bit  reset_seen = 1'b0;
 
+  // the lane's event queue also gives each event's time from its final
+  // verdict, which pushes it, to the lane's event port
+  bit     events = 1'b0;
+  int     lane = -1;
+  longint edges = 0;
+  longint pushed_at [$];
+  bit     running = 1'b0;
+
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    for (int i = 0; i + 8 <= path.len(); i++) begin
+      if (path.substr(i, i + 7) == "u_events") begin
+        events = 1'b1;
+      end
+    end
+    lane = pve_lane_check_pkg::lane_of(path);
+    if (events && lane >= 0) begin
+      pve_event_pkg::queues++;
+    end
+  end
+
   function automatic void fail(string rule, string message);
     pve_lane_check_pkg::failures++;
     $error("lane check %s in %m at %0.3f ns: %s", rule, $realtime, message);
   endfunction
 
   always @(posedge clk) begin
+    edges++;
     if (rst_n !== 1'b1) begin
       reset_seen = reset_seen || rst_n === 1'b0;
       count      = 0;
@@ -111,7 +151,18 @@
       load       = 1'b0;
       last_valid = 1'b0;
       last_ready = 1'b0;
+      pushed_at.delete();
+      // events pushed whose header had not yet been kept or dropped when
+      // the reset came
+      if (events && lane >= 0) begin
+        if (running) begin
+          pve_event_pkg::due_at_reset[lane].push_back(pve_event_pkg::headers_due[lane]);
+        end
+        pve_event_pkg::headers_due[lane] = 0;
+      end
+      running = 1'b0;
     end else if (reset_seen) begin
+      running = 1'b1;
       // the register as the last edge left it
       if (load) begin
         if (out_valid !== 1'b1) begin
@@ -131,6 +182,17 @@
         fail("outq_flags", $sformatf("full %b with %0d entries waiting", full, count));
       end
 
+      // verdict-to-port time of each event
+      if (events && lane >= 0) begin
+        if (out_valid && out_ready && pushed_at.size() > 0) begin
+          pve_event_pkg::delays[lane].push_back(edges - pushed_at.pop_front());
+        end
+        if (push) begin
+          pushed_at.push_back(edges);
+          pve_event_pkg::headers_due[lane]++;
+        end
+      end
+
       // this cycle's push and load
       if (push) begin
         if (count == DEPTH + 1) begin
@@ -143,6 +205,8 @@
       if (count != 0 && next_data !== waiting[0]) begin
         fail("outq_order", $sformatf("next_data %h, oldest entry %h", next_data, waiting[0]));
       end
+      // A head that waits is not loaded. Its data may still reach the
+      // register, which nobody reads while the valid flag is low.
       load = (!out_valid || out_ready) && !hold && count != 0;
       if (load) begin
         loaded = waiting[0];
@@ -609,6 +673,14 @@
   bit           write_issued;
   bit           read_issued;
   bit           reset_seen = 1'b0;
+  int           lane = -1;
+
+  initial begin
+    lane = pve_lane_check_pkg::lane_of($sformatf("%m"));
+    if (lane >= 0) begin
+      pve_event_pkg::buffers++;
+    end
+  end
 
   function automatic void fail(string rule, string message);
     pve_lane_check_pkg::failures++;
@@ -626,6 +698,10 @@
       for (int i = 0; i < 3; i++) begin
         read_pending[i] = 1'b0;
       end
+      if (lane >= 0) begin
+        pve_lane_check_pkg::header_times[lane].delete();
+        pve_lane_check_pkg::header_fields[lane].delete();
+      end
     end else if (reset_seen) begin
       bit          store;
       bit          pop_taken;
@@ -697,6 +773,16 @@
       header0 = next_header0;
       header1 = next_header1;
 
+      // kept or counted as dropped at this edge, for the event_header rule
+      if (store && lane >= 0) begin
+        pve_lane_check_pkg::header_times[lane].push_back($realtime);
+        pve_lane_check_pkg::header_fields[lane].push_back({beat_verdict[3:0], beat_qid, beat_verdict[20:5], next_header0[15:8]});
+        pve_event_pkg::headers_due[lane]--;
+        if (model_used == 64 && pop_taken) begin
+          pve_event_pkg::full_buffer_pops[lane]++;
+        end
+      end
+
       write_issued  = write;
       write_address = 6'(model_head + 6'(model_used));
       write_data    = {beat_verdict[20:5], 2'b00, beat_qid, beat_verdict[4], beat_verdict[3:0], next_header1, next_header0};
@@ -794,8 +880,9 @@
 
 endmodule
 
-// Request ports of the lane: payload held until taken, and no commit loaded
-// into its register together with a lookup to the same bank
+// Request ports of the lane: payload held until taken, no commit loaded
+// into its register together with a lookup to the same bank, and no event
+// out before its PDU's header is kept or counted as dropped
 module lane_cmd_check (
   input wire        clk,
   input wire        rst_n,
@@ -825,12 +912,45 @@
   bit  lk_free;
   bit  cm_free;
   bit  reset_seen = 1'b0;
+  int  lane = -1;
+  bit  event_due;
+  real event_time;
+  logic [36:0] event_fields;
+
+  initial begin
+    lane = pve_lane_check_pkg::lane_of($sformatf("%m"));
+  end
 
   function automatic void fail(string rule, string message);
     pve_lane_check_pkg::failures++;
     $error("lane check %s in %m at %0.3f ns: %s", rule, $realtime, message);
   endfunction
 
+  // The event that left at the last edge against the oldest header recorded
+  // by the quarantine buffer's checker. It is judged an edge later, since
+  // both checkers run at the same edge in no fixed order.
+  function automatic void judge_event();
+    real         header_time;
+    logic [36:0] header;
+    if (lane < 0) begin
+      fail("event_header", "no lane number in the instance path");
+      return;
+    end
+    if (pve_lane_check_pkg::header_times[lane].size() == 0) begin
+      fail("event_header", $sformatf("event %h left at %0.3f ns with no header kept or counted as dropped",
+                                     event_fields, event_time));
+      return;
+    end
+    header_time = pve_lane_check_pkg::header_times[lane].pop_front();
+    header = pve_lane_check_pkg::header_fields[lane].pop_front();
+    if (header_time > event_time) begin
+      fail("event_header", $sformatf("event %h left at %0.3f ns, its header was kept at %0.3f ns",
+                                     event_fields, event_time, header_time));
+    end else if (header !== event_fields) begin
+      fail("event_header", $sformatf("event %h, the oldest header not yet matched is %h", event_fields, header));
+    end
+  endfunction
+
   always @(posedge clk) begin
     if (rst_n !== 1'b1) begin
       reset_seen = reset_seen || rst_n === 1'b0;
@@ -840,7 +960,15 @@
       ev_waited  = 1'b0;
       lk_free    = 1'b1;
       cm_free    = 1'b1;
+      event_due  = 1'b0;
     end else if (reset_seen) begin
+      if (event_due) begin
+        judge_event();
+      end
+      event_due = ev_valid && ev_ready;
+      event_time = $realtime;
+      event_fields = ev_payload;
+
       if (lk_waited && (!lk_valid || lk_slot !== last_lk_slot)) begin
         fail("port_hold", "lookup request changed before it was taken");
       end
@@ -876,7 +1004,7 @@
 endmodule
 
 // binds
-bind lane_fifo lane_fifo_check #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo_check (
+bind lane_fifo lane_fifo_check #(.WIDTH(WIDTH), .DEPTH(DEPTH), .INDEX_WIDTH(INDEX_WIDTH)) u_fifo_check (
   .clk       (clk),
   .rst_n     (rst_n),
   .push      (push),
@@ -887,7 +1015,7 @@
   .full      (full)
 );
 
-bind lane_outq lane_outq_check #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_outq_check (
+bind lane_outq lane_outq_check #(.WIDTH(WIDTH), .DEPTH(DEPTH), .INDEX_WIDTH(INDEX_WIDTH)) u_outq_check (
   .clk       (clk),
   .rst_n     (rst_n),
   .push      (push),
--- a/tb/pve_tb.sv
+++ b/tb/pve_tb.sv
@@ -11,6 +11,19 @@
   longint lane_commits = 0;
 endpackage
 
+// Filled by the lane checkers where they are bound: cycles from each lane
+// event's final verdict to the lane's event port, the events still waiting
+// for their header at each core reset of a lane, and the header writes into
+// a full quarantine buffer that met a pop in the same cycle.
+package pve_event_pkg;
+  int     queues = 0;
+  longint delays [4][$];
+  int     buffers = 0;
+  int     headers_due [4];
+  int     due_at_reset [4][$];
+  longint full_buffer_pops [4];
+endpackage
+
 module pve_tb;
   import pve_ref_pkg::*;
 
@@ -321,6 +334,14 @@
   // bank of the direct-commit stimulus
   localparam int DIRECT_BANK = 9;
 
+  // A pop of the full quarantine buffer is issued POP_FABRIC_CYCLES after a
+  // fabric edge, and the PDU whose header write it is to meet is sent
+  // POP_DELAY_FIRST to POP_DELAY_LAST core cycles after the same edge, one
+  // try each. On the RTL of release 1.4 the two meet at 38.
+  localparam int POP_FABRIC_CYCLES = 20;
+  localparam int POP_DELAY_FIRST = 36;
+  localparam int POP_DELAY_LAST = 40;
+
   int     fab_reset_edges = 0;
   bit     fab_in_reset = 1'b0;
 
@@ -564,6 +585,9 @@
     int     stall_longest = 0;
     bit     burst_running = 1'b0;
     int     headers_read = 0;
+    bit       header_watch [4];
+    pve_event watched [$];
+    longint   last_beat_cycle [int];
 
     // Inputs of the design are driven only by module-level processes. The
     // steps set these members and return them, and the per-cycle process
@@ -629,6 +653,7 @@
       end
       for (int lane = 0; lane < 4; lane++) begin
         stall_cycles[lane] = 0;
+        header_watch[lane] = 1'b0;
       end
     endfunction
 
@@ -1151,6 +1176,9 @@
           end
           if (expected.last) begin
             dma_pdus[lane]++;
+            if (header_watch[lane]) begin
+              last_beat_cycle[expected.pdu_id] = cycle;
+            end
             if (expected.ends_command) begin
               command_end(expected.command_slot, "retire on the dma stream");
             end
@@ -1309,6 +1337,15 @@
           if (expected.job != null) begin
             expected.job.fatal_seen = 1'b1;
           end
+          // A forwarded PDU's header is kept as its last beat leaves, so
+          // its event cannot come out before that beat.
+          if (header_watch[lane]) begin
+            if (expected.code == CODE_DDGST && !last_beat_cycle.exists(expected.pdu_id)) begin
+              fail($sformatf("lane %0d event of pdu %0d (%s) came out before the PDU's last dma beat",
+                             lane, expected.pdu_id, seen.show()));
+            end
+            watched.push_back(expected);
+          end
         end
       end else if (seen.code == EVT_ABORT || seen.code == EVT_SWEEP_DONE) begin
         sweep_events_seen++;
@@ -3241,6 +3278,308 @@
     // ddgst: data digest errors fail only their command
     // ----------------------------------------------------------------
 
+    // Firmware takes an event and reads LANE_STATUS at once: the event's
+    // header must be counted there (or in QBUF_DROPPED), and its entry must
+    // hold it (words 0, 2 and the verdict word, to keep the run short). No
+    // header is popped while a lane is watched, so the count read can only
+    // have grown since the event left.
+    task check_kept_header(int lane, pve_event item);
+      int header_words [3] = '{0, 2, 7};
+      bit [31:0] data;
+      int resp;
+      int start_failures = failures;
+      if (item.header_entry < 0) begin
+        ahb_raw_read(addr_lane(lane, QBUF_DROPPED), data, resp);
+        if (resp != AHB_OKAY || data < item.dropped_count) begin
+          fail($sformatf("lane %0d event of pdu %0d (%s) taken with QBUF_DROPPED at %0d (response %0d), %0d expected",
+                         lane, item.pdu_id, item.show(), data, resp, item.dropped_count));
+        end
+      end else begin
+        ahb_raw_read(addr_lane(lane, LANE_STATUS), data, resp);
+        if (resp != AHB_OKAY || longint'(data[7:1]) + model.qbuf_popped[lane] < item.header_rank) begin
+          fail($sformatf("lane %0d event of pdu %0d (%s) taken with %0d entries in LANE_STATUS (response %0d), %0d expected",
+                         lane, item.pdu_id, item.show(), data[7:1], resp, item.header_rank - model.qbuf_popped[lane]));
+        end
+        foreach (header_words[i]) begin
+          reg_check(addr_qbuf(lane, item.header_entry, header_words[i]),
+                    $sformatf("QBUF entry %0d word %0d of pdu %0d", item.header_entry, header_words[i], item.pdu_id));
+        end
+      end
+      if (verbose > 0) begin
+        $display("KEPT cycle %0d lane %0d pdu %0d entry %0d %s", cycle, lane, item.pdu_id, item.header_entry,
+                 (failures == start_failures) ? "counted" : "not counted");
+      end
+    endtask
+
+    // the watched events of one phase, each checked as it comes
+    task check_kept_headers(int lane, int count, string where, int limit = 4000);
+      int handled = 0;
+      int guard = 0;
+      while (handled < count && guard < limit) begin
+        if (watched.size() > 0) begin
+          check_kept_header(lane, watched.pop_front());
+          handled++;
+        end else begin
+          @(posedge core_clk);
+          guard++;
+        end
+      end
+      if (handled < count) begin
+        report_pending($sformatf("%s: %0d of %0d lane %0d events seen", where, handled, count, lane));
+      end
+    endtask
+
+    // verdict-to-event cycles of a lane's events from index first on, as the
+    // lane checkers measured them; the largest, or -1 where none were bound
+    function int event_delays(int lane, int first, string what);
+      int count = pve_event_pkg::delays[lane].size() - first;
+      longint low = 1 << 30;
+      longint high = 0;
+      longint sum = 0;
+      if (pve_event_pkg::queues == 0) begin
+        $display("INFO event delay %s not measured: no checker is bound to a lane's event queue in this bench", what);
+        return -1;
+      end
+      for (int i = first; i < pve_event_pkg::delays[lane].size(); i++) begin
+        longint delay = pve_event_pkg::delays[lane][i];
+        low = (delay < low) ? delay : low;
+        high = (delay > high) ? delay : high;
+        sum += delay;
+      end
+      if (count <= 0) begin
+        $display("INFO event delay %s: no event measured", what);
+        return -1;
+      end
+      $display("INFO event delay %s: %0d events of lane %0d left the lane %0d to %0d cycles after their final verdict (mean %0.1f)",
+               what, count, lane, low, high, real'(sum) / real'(count));
+      return int'(high);
+    endfunction
+
+    // Kept headers and their events on lane 0, with fatal and DDGST PDUs
+    // among good ones: first with the DMA ready, then with the buffer two
+    // entries short of full while dma0_ready is held low for a long stretch,
+    // so that two headers are kept and four counted as dropped.
+    task ddgst_kept_headers();
+      int lane = 0;
+      int stall = 300;
+      int first;
+      int delay;
+      cmd_rec y;
+      cmd_rec ghost;
+      pve_pdu head;
+      string name;
+      int start_failures = failures;
+
+      // the low halves hold every field that the lane reads
+      for (int qid = 42; qid < 47; qid++) begin
+        bit [63:0] word = queue_word(qid == 43, 1'b1, 2'd0);
+        reg_write(addr_qctx(lane, qid, 0), word[31:0]);
+      end
+      post_new(y, lane, 42, take_slot(), 0);
+      // never posted: its CID goes into PDUs that fail before the CMD check
+      ghost = make_command(lane, 43, take_slot(), 0);
+      last_beat_cycle.delete();
+      watched.delete();
+
+      // DMA ready
+      first = pve_event_pkg::delays[lane].size();
+      header_watch[lane] = 1'b1;
+      send_data(y, 40);
+      send_data(y, 24, 1'b0, 1'b0, 1'b1);
+      send(lane, 44, build_bad(17, ghost, ghost, lane, 44, name));
+      send(lane, 42, r2t_for(y));
+      send_data(y, 8, 1'b0, 1'b0, 1'b1);
+      send(lane, 43, build_bad(1, ghost, ghost, lane, 43, name));
+      send_data(y, 30, 1'b0, 1'b0, 1'b1);
+      send_data(y, 16);
+      check_kept_headers(lane, 5, "kept headers, DMA ready");
+      wait_lane_drained(lane);
+      header_watch[lane] = 1'b0;
+      delay = event_delays(lane, first, "with the DMA ready");
+      if (delay >= 0) begin
+        $display("FIGURE event_delay_cycles %0d", delay);
+      end
+      check("kept_header_before_event_dma_ready", failures == start_failures, "5 events, 3 DDGST and 2 fatal");
+
+      // the buffer filled to 62 entries
+      for (int i = model.qbuf_count[lane]; i < 62; i++) begin
+        send_data(y, rng.range(1, 4), 1'b0, 1'b0, 1'b1);
+      end
+      wait_lane_drained(lane);
+
+      // DMA held low behind a good PDU
+      start_failures = failures;
+      first = pve_event_pkg::delays[lane].size();
+      header_watch[lane] = 1'b1;
+      dma_forced_low[lane] = 1'b1;
+      head = data_for(y, 64);
+      y.offset += 64;
+      send(lane, 42, head);
+      send_data(y, 20, 1'b0, 1'b0, 1'b1);
+      send(lane, 45, build_bad(2, ghost, ghost, lane, 45, name));
+      send_data(y, 12, 1'b0, 1'b0, 1'b1);
+      send(lane, 46, build_bad(20, ghost, ghost, lane, 46, name));
+      send_data(y, 6, 1'b0, 1'b0, 1'b1);
+      send_data(y, 10, 1'b0, 1'b0, 1'b1);
+      send_data(y, 16);
+      fork
+        begin
+          while (!head.presented) begin
+            @(posedge core_clk);
+          end
+          wait_cycles(stall);
+          dma_forced_low[lane] = 1'b0;
+        end
+        check_kept_headers(lane, 6, "kept headers, DMA held low", stall + 4000);
+      join
+      wait_lane_drained(lane);
+      header_watch[lane] = 1'b0;
+      void'(event_delays(lane, first, $sformatf("with dma%0d_ready low for %0d cycles", lane, stall)));
+      check("kept_header_before_event_dma_stalled", failures == start_failures && model.qbuf_count[lane] == 64,
+            $sformatf("6 events, 4 DDGST and 2 fatal, %0d of them counted as dropped", model.qbuf_dropped[lane]));
+
+      // The four queues stay quarantined for the checks at the end of the
+      // run, and the buffer full for the next case.
+      send_capsule(y);
+      wait_ended(y);
+    endtask
+
+    // Firmware pops lane 0's full quarantine buffer around the cycle in
+    // which a DDGST PDU's header is written. The pop is taken first, so the
+    // header is kept in the oldest entry's place (interface specification,
+    // Where requests meet). A pop that lands after the write leaves the
+    // header counted as dropped, which is also allowed. The AHB cannot place
+    // a pop on one core cycle, so each try sends the PDU one core cycle later
+    // against the pop, and the lane checkers, where they are bound, count
+    // the tries in which the two met.
+    task pop_at_header_write();
+      int lane = 0;
+      int kept = 0;
+      int dropped = 0;
+      int met = 0;
+      bit measured = pve_event_pkg::buffers > 0;
+      cmd_rec z;
+      int start_failures = failures;
+
+      post_new(z, lane, 42, take_slot(), 0);
+      for (int delay = POP_DELAY_FIRST; delay <= POP_DELAY_LAST; delay++) begin
+        pve_pdu pdu;
+        pve_event item;
+        bit [31:0] count;
+        bit [31:0] status;
+        int resp;
+        int status_resp;
+        int old_head;
+        longint popped_before;
+        bit coincided;
+        int guard = 0;
+        realtime core_edge;
+        real phase;
+
+        // full again, with nothing else in the lane
+        for (int i = model.qbuf_count[lane]; i < 64; i++) begin
+          send_data(z, rng.range(1, 4), 1'b0, 1'b0, 1'b1);
+        end
+        wait_lane_drained(lane);
+
+        old_head = model.qbuf_head[lane];
+        popped_before = pve_event_pkg::full_buffer_pops[lane];
+        pdu = data_for(z, 16);
+        corrupt_ddgst(pdu);
+        z.offset += 16;
+        header_watch[lane] = 1'b1;
+
+        // Each try starts from a fabric edge at the same place in the core
+        // cycle, so that the pop reaches the lane at the same core edge
+        // after it and only the PDU moves.
+        @(posedge core_clk);
+        core_edge = $realtime;
+        do begin
+          @(posedge fab_clk);
+          phase = ($realtime - core_edge) / core_period_ns;
+          phase = phase - $floor(phase);
+        end while (phase < 0.4 || phase >= 0.6);
+        fork
+          begin
+            repeat (POP_FABRIC_CYCLES) @(posedge fab_clk);
+            ahb_raw_write(addr_lane(lane, QBUF_POP), 32'h0, resp);
+          end
+          begin
+            wait_cycles(delay);
+            send(lane, z.qid, pdu);
+          end
+        join
+        if (resp != AHB_OKAY) begin
+          fail($sformatf("QBUF_POP of lane %0d ended with response %0d", lane, resp));
+        end
+        while (watched.size() == 0 && guard < 2000) begin
+          @(posedge core_clk);
+          guard++;
+        end
+        if (watched.size() == 0) begin
+          report_pending($sformatf("full buffer pop, delay %0d: no event of pdu %0d", delay, pdu.id));
+          break;
+        end
+        item = watched.pop_front();
+        coincided = pve_event_pkg::full_buffer_pops[lane] != popped_before;
+        met += coincided;
+
+        // The model counts the header as dropped when the PDU is presented,
+        // before the pop, so a pop taken first is put in its place here.
+        ahb_raw_read(addr_lane(lane, QBUF_DROPPED), count, resp);
+        ahb_raw_read(addr_lane(lane, LANE_STATUS), status, status_resp);
+        if (resp != AHB_OKAY || status_resp != AHB_OKAY) begin
+          fail($sformatf("full buffer pop, delay %0d: QBUF_DROPPED and LANE_STATUS read with responses %0d and %0d",
+                         delay, resp, status_resp));
+        end else if (count == model.qbuf_dropped[lane] - 1 && status[7:1] == 7'd64) begin
+          model.qbuf_dropped[lane]--;
+          model.qbuf_pop(lane);
+          item.header_entry = model.keep_header(lane, pdu, {item.cid, 2'b00, item.global_queue[8:0], 1'b0, item.code});
+          item.header_rank = model.qbuf_kept[lane];
+          kept++;
+          if (item.header_entry != old_head) begin
+            fail($sformatf("full buffer pop, delay %0d: header of pdu %0d kept in entry %0d, the popped entry was %0d",
+                           delay, pdu.id, item.header_entry, old_head));
+          end
+        end else if (count == model.qbuf_dropped[lane] && status[7:1] == 7'd63) begin
+          model.qbuf_pop(lane);
+          dropped++;
+          if (coincided) begin
+            fail($sformatf("full buffer pop, delay %0d: pop and header write of pdu %0d in one cycle, but the header was counted as dropped",
+                           delay, pdu.id));
+          end
+        end else begin
+          fail($sformatf("full buffer pop, delay %0d: QBUF_DROPPED %0d and %0d entries, expected %0d and 64 (pop first) or %0d and 63 (pop after)",
+                         delay, count, status[7:1], model.qbuf_dropped[lane] - 1, model.qbuf_dropped[lane]));
+        end
+        if (verbose > 0) begin
+          $display("FULL POP cycle %0d delay %0d pdu %0d %s%s", cycle, delay, pdu.id,
+                   (model.qbuf_count[lane] == 64) ? "kept" : "dropped", coincided ? ", pop in the same cycle" : "");
+        end
+
+        // the event's header counted, the oldest entry freed and the rest kept
+        check_kept_header(lane, item);
+        reg_check(addr_lane(lane, QBUF_HEAD), "QBUF_HEAD after a pop of the full buffer");
+        reg_check(addr_qbuf(lane, model.qbuf_head[lane], 7), "oldest entry after a pop of the full buffer");
+        header_watch[lane] = 1'b0;
+      end
+
+      // The delays must take the pop from after the header write to before
+      // it, on every level.
+      if (measured) begin
+        $display("INFO full buffer pops: the pop met the header write in one core cycle in %0d of %0d tries (delays %0d to %0d), %0d headers kept and %0d counted as dropped",
+                 met, POP_DELAY_LAST - POP_DELAY_FIRST + 1, POP_DELAY_FIRST, POP_DELAY_LAST, kept, dropped);
+      end else begin
+        $display("INFO full buffer pops: no checker is bound to a lane's quarantine buffer in this bench, so a pop in the cycle of the header write was not measured (%0d headers kept and %0d counted as dropped)",
+                 kept, dropped);
+      end
+      check("qbuf_pop_with_header_write", failures == start_failures && kept > 0 && dropped > 0 && (met > 0 || !measured),
+            measured ? $sformatf("%0d kept, %0d dropped, %0d in one cycle", kept, dropped, met) :
+                       $sformatf("%0d kept, %0d dropped", kept, dropped));
+      send_capsule(z);
+      wait_ended(z);
+    endtask
+
     task test_ddgst();
       cmd_rec y;
       cmd_rec next;
@@ -3352,6 +3691,8 @@
       evt_stall_percent = 0;
       check("ddgst_bursts_through_stalls", failures == start_failures);
 
+      ddgst_kept_headers();
+      pop_at_header_write();
       check_command_ends("ddgst");
       check_counters("ddgst");
     endtask
@@ -4290,10 +4631,131 @@
       check("both_resets_together", failures == start_failures);
 
       drain_traffic();
+      reset_with_event_waiting();
       check_command_ends("resets");
       check_counters("resets");
     endtask
 
+    // A core reset while lane 0's event waits for its header. The DMA holds
+    // a DDGST PDU's last beat in the lane after its verdict, and evt_ready
+    // holds the event ahead of it in the lane's port register, with its
+    // header already counted, so the lane's count of such headers is not 0
+    // either. The reset clears every core register (interface
+    // specification, Resets), so no event of the PDUs before it may come
+    // out, the buffer reads empty with none dropped, and the next PDU with
+    // an error code waits for its header as in an idle lane.
+    task reset_with_event_waiting();
+      int lane = 0;
+      int stall = 100;
+      int resets_before = pve_event_pkg::due_at_reset[lane].size();
+      int due = -1;
+      int depth;
+      int resp;
+      int guard = 0;
+      longint events_before;
+      bit [31:0] data;
+      cmd_rec y;
+      pve_pdu head;
+      pve_pdu waiting;
+      int start_failures = failures;
+
+      ahb_raw_read(REG_TOP_CONFIG, data, resp);
+      depth = data[7:0];
+      if (resp != AHB_OKAY || depth < 8) begin
+        fail($sformatf("TOP_CONFIG read as %08x (response %0d) before the core reset case", data, resp));
+      end
+      set_queue(lane, 42, queue_word(1'b0, 1'b1, 2'd0));
+      post_new(y, lane, 42, take_slot(), 0);
+
+      // The buffer is filled, then EVQ_DEPTH + 2 headers are dropped with
+      // evt_ready low. The top's event queue and its lane register take
+      // EVQ_DEPTH + 1 of the events, and the last one waits in the lane.
+      for (int i = model.qbuf_count[lane]; i < 64; i++) begin
+        send_data(y, rng.range(1, 4), 1'b0, 1'b0, 1'b1);
+      end
+      wait_lane_drained(lane);
+      evt_forced_low = 1'b1;
+      for (int i = 0; i < depth + 2; i++) begin
+        send_data(y, rng.range(1, 4), 1'b0, 1'b0, 1'b1);
+      end
+      while ((!lane_idle(lane) || model.dma_expect[lane].items.size() > 0) && guard < 4000) begin
+        @(posedge core_clk);
+        guard++;
+      end
+      if (guard >= 4000) begin
+        report_pending($sformatf("lane %0d beats not out with evt_ready held low", lane));
+      end
+
+      // a DDGST PDU behind a good one, held by the DMA after its verdict
+      dma_forced_low[lane] = 1'b1;
+      head = data_for(y, 64);
+      y.offset += 64;
+      send(lane, 42, head);
+      waiting = data_for(y, 8);
+      corrupt_ddgst(waiting);
+      y.offset += 8;
+      send(lane, 42, waiting);
+      wait_delivered(waiting);
+      wait_cycles(40);
+      ahb_raw_read(addr_lane(lane, QBUF_DROPPED), data, resp);
+      if (resp != AHB_OKAY || data != model.qbuf_dropped[lane] - 1) begin
+        fail($sformatf("QBUF_DROPPED of lane %0d before the reset: %0d (response %0d), %0d expected with the last header still in the lane",
+                       lane, data, resp, model.qbuf_dropped[lane] - 1));
+      end
+
+      core_reset(16);
+      core_resets_done++;
+      events_before = events_seen;
+      evt_forced_low = 1'b0;
+      dma_forced_low[lane] = 1'b0;
+      if (pve_event_pkg::queues == 0) begin
+        $display("INFO events waiting for their header at the core reset not measured: no checker is bound to a lane's event queue in this bench");
+      end else if (pve_event_pkg::due_at_reset[lane].size() != resets_before + 1) begin
+        fail($sformatf("lane %0d event queue checker saw %0d core resets, 1 expected",
+                       lane, pve_event_pkg::due_at_reset[lane].size() - resets_before));
+      end else begin
+        due = pve_event_pkg::due_at_reset[lane][resets_before];
+        $display("INFO lane %0d had %0d events waiting for their header at the core reset", lane, due);
+      end
+      wait_core_ready();
+
+      // registers as the reset leaves them, and no event since
+      reg_check(addr_lane(lane, LANE_STATUS), "LANE_STATUS after the core reset");
+      reg_check(addr_lane(lane, QBUF_HEAD), "QBUF_HEAD after the core reset");
+      reg_check(addr_lane(lane, QBUF_DROPPED), "QBUF_DROPPED after the core reset");
+      if (events_seen != events_before) begin
+        fail($sformatf("%0d events came out after the core reset, none expected", events_seen - events_before));
+      end
+
+      // the next DDGST PDU, behind a good one with the DMA held
+      set_queue(lane, 42, queue_word(1'b0, 1'b1, 2'd0));
+      post_new(y, lane, 42, take_slot(), 0);
+      last_beat_cycle.delete();
+      watched.delete();
+      header_watch[lane] = 1'b1;
+      dma_forced_low[lane] = 1'b1;
+      head = data_for(y, 64);
+      y.offset += 64;
+      send(lane, 42, head);
+      send_data(y, 8, 1'b0, 1'b0, 1'b1);
+      fork
+        begin
+          while (!head.presented) begin
+            @(posedge core_clk);
+          end
+          wait_cycles(stall);
+          dma_forced_low[lane] = 1'b0;
+        end
+        check_kept_headers(lane, 1, "first DDGST PDU after the core reset", stall + 4000);
+      join
+      wait_lane_drained(lane);
+      header_watch[lane] = 1'b0;
+      send_capsule(y);
+      wait_ended(y);
+      check("core_reset_with_event_waiting_for_header", failures == start_failures && (due > 0 || pve_event_pkg::queues == 0),
+            (due < 0) ? "events waiting at the reset not measured" : $sformatf("%0d events waiting for their header at the reset", due));
+    endtask
+
     // a transfer whose address phase is sampled at the very next fabric edge
     task ahb_transfer_now(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                                     output bit [31:0] rdata, output int resp);
--- a/model/pve_ref_pkg.sv
+++ b/model/pve_ref_pkg.sv
@@ -453,10 +453,14 @@
     int        pdu_id;
     pve_sweep  job;       // the sweep that a fatal event precedes
     int        ambiguous; // index of an ambiguous post, -1 for none
+    int        header_entry;    // quarantine buffer entry of the PDU's header, -1 if dropped
+    longint    header_rank;     // headers kept by the lane up to this one
+    bit [31:0] dropped_count;   // QBUF_DROPPED with this header counted
 
     function new();
       ambiguous = -1;
       pdu_id = -1;
+      header_entry = -1;
     endfunction
 
     function string show();
@@ -504,6 +508,8 @@
     bit        qbuf_known [4][64];
     int        qbuf_head [4];
     int        qbuf_count [4];
+    longint    qbuf_kept [4];
+    longint    qbuf_popped [4];
 
     bit [31:0] pdu_count [4];
     bit [31:0] pdu_forwarded [4];
@@ -549,6 +555,8 @@
         end
         qbuf_head[lane] = 0;
         qbuf_count[lane] = 0;
+        qbuf_kept[lane] = 0;
+        qbuf_popped[lane] = 0;
         pdu_count[lane] = 0;
         pdu_forwarded[lane] = 0;
         pdu_errors[lane] = 0;
@@ -721,7 +729,9 @@
         event_item.detail = flags;
         event_item.pdu_id = pdu.id;
         verdict_word = {event_cid, 2'b00, qid, verdict.fatal, code[3:0]};
-        keep_header(lane, pdu, verdict_word);
+        event_item.header_entry = keep_header(lane, pdu, verdict_word);
+        event_item.header_rank = qbuf_kept[lane];
+        event_item.dropped_count = qbuf_dropped[lane];
         if (verdict.fatal) begin
           qctx[lane][qid][QC_QUARANTINE] = 1;
           verdict.job = sweep(global_queue);
@@ -802,11 +812,12 @@
       end
     endfunction
 
-    function void keep_header(int lane, pve_pdu pdu, bit [31:0] verdict_word);
+    // the entry that keeps the header, or -1 when it is counted as dropped
+    function int keep_header(int lane, pve_pdu pdu, bit [31:0] verdict_word);
       int entry;
       if (qbuf_count[lane] == 64) begin
         qbuf_dropped[lane]++;
-        return;
+        return -1;
       end
       entry = (qbuf_head[lane] + qbuf_count[lane]) % 64;
       for (int word = 0; word < 7; word++) begin
@@ -815,12 +826,15 @@
       qbuf_mem[lane][entry][7] = verdict_word;
       qbuf_known[lane][entry] = 1;
       qbuf_count[lane]++;
+      qbuf_kept[lane]++;
+      return entry;
     endfunction
 
     function void qbuf_pop(int lane);
       if (qbuf_count[lane] > 0) begin
         qbuf_head[lane] = (qbuf_head[lane] + 1) % 64;
         qbuf_count[lane]--;
+        qbuf_popped[lane]++;
       end
     endfunction
 
