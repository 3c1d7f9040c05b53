diff --git a/model/pve_ref_pkg.sv b/model/pve_ref_pkg.sv
index 085eabc..a6ae1be 100644
--- a/model/pve_ref_pkg.sv
+++ b/model/pve_ref_pkg.sv
@@ -195,6 +195,7 @@ package pve_ref_pkg;
     longint       delivered_cycle;
     int           code;
     bit           dropped;
+    bit [31:0]    lane_count;       // the lane's PDU_COUNT once this PDU has its verdict
 
     function new();
       aim = -1;
@@ -615,6 +616,7 @@ package pve_ref_pkg;
       verdict.command_id = command_id;
       verdict.op = OP_NONE;
       pdu_count[lane]++;
+      pdu.lane_count = pdu_count[lane];
 
       if (qc[QC_QUARANTINE]) begin
         verdict.dropped = 1;
diff --git a/tb/pve_tb.sv b/tb/pve_tb.sv
index 9841f21..60ced42 100644
--- a/tb/pve_tb.sv
+++ b/tb/pve_tb.sv
@@ -420,6 +420,39 @@ module pve_tb;
   int race_first = -6;
   int race_last = 40;
 
+  // ------------------------------------------------------------------
+  // pad checks and fatal bursts
+  // ------------------------------------------------------------------
+
+  // 112 PDUs with every seventh a pad error put one at each entry of a
+  // per-PDU FIFO of up to 16 entries, wherever the lane's FIFOs stand
+  localparam int PAD_PDUS = 112;
+  localparam int PAD_FIRST_QUEUE = 100;
+  localparam int PAD_GOOD_QUEUE = 420;
+  localparam int BURST_PDUS = 48;
+  localparam int BURST_FIRST_QUEUE = 210;
+  localparam int BURST_GOOD_QUEUE = 270;
+  localparam int FOUR_LANE_FIRST_QUEUE = 220;
+  localparam int FOUR_LANE_QUEUES = 12;
+  localparam int FOUR_LANE_GOOD_QUEUE = 240;
+
+  // A lane that holds a beat off this long with the event port open has
+  // stopped. Each test prints the longest such wait that it saw.
+  localparam int LANE_STOP_CYCLES = 2000;
+
+  // fatal classes that need no special queue context
+  int fatal_variants [$] = '{2, 3, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18, 22, 23, 24, 26, 27, 28, 30};
+
+  // a queue that takes a fatal PDU in a burst, with the commands on its chain
+  class burst_queue;
+    int        lane;
+    bit [8:0]  qid;
+    cmd_rec    active;
+    cmd_rec    retired;
+    pve_pdu    pdus [$];
+    bit        released;
+  endclass
+
   // ------------------------------------------------------------------
   // bench procedures
   // ------------------------------------------------------------------
@@ -524,6 +557,13 @@ module pve_tb;
     int     scribble_slots [$];
     longint direct_mark = 0;
     longint commit_mark = 0;
+    bit     stall_watch = 1'b0;
+    bit     lane_stopped = 1'b0;
+    int     stall_cycles [4];
+    longint stall_base_pdus [4];
+    int     stall_longest = 0;
+    bit     burst_running = 1'b0;
+    int     headers_read = 0;
 
     // Inputs of the design are driven only by module-level processes. The
     // steps set these members and return them, and the per-cycle process
@@ -587,6 +627,9 @@ module pve_tb;
       for (int code = 0; code < 16; code++) begin
         events_by_code[code] = 0;
       end
+      for (int lane = 0; lane < 4; lane++) begin
+        stall_cycles[lane] = 0;
+      end
     endfunction
 
     // Each step hands back what it drives, so that the calling process sees
@@ -1359,6 +1402,43 @@ module pve_tb;
       end
     endfunction
 
+    // A beat held off with the event port open counts towards a stop, and
+    // the count pauses while the port is held low, which may stop a lane.
+    function void stall_step();
+      if (!stall_watch || lane_stopped) begin
+        return;
+      end
+      for (int lane = 0; lane < 4; lane++) begin
+        if (rx_valid[lane] !== 1'b1 || s_rx_ready[lane] === 1'b1) begin
+          stall_cycles[lane] = 0;
+        end else if (!evt_forced_low) begin
+          stall_cycles[lane]++;
+          if (stall_cycles[lane] > stall_longest) begin
+            stall_longest = stall_cycles[lane];
+          end
+          if (stall_cycles[lane] >= LANE_STOP_CYCLES) begin
+            lane_stopped = 1'b1;
+            fail($sformatf("lane %0d stopped taking beats: a beat offered for %0d cycles with the event port open, %0d PDUs of the test taken, the last at cycle %0d",
+                           lane, LANE_STOP_CYCLES, rx_pdus[lane] - stall_base_pdus[lane], rx_last_cycle[lane]));
+          end
+        end
+      end
+    endfunction
+
+    function void watch_lanes(bit on);
+      if (stall_watch && !on) begin
+        $display("INFO longest beat held off with the event port open: %0d cycles", stall_longest);
+      end
+      if (on && !stall_watch) begin
+        stall_longest = 0;
+      end
+      stall_watch = on;
+      for (int lane = 0; lane < 4; lane++) begin
+        stall_cycles[lane] = 0;
+        stall_base_pdus[lane] = rx_pdus[lane];
+      end
+    endfunction
+
     task window_start();
       @(posedge core_clk);
       window_cycles = 0;
@@ -1626,6 +1706,9 @@ module pve_tb;
       bit [31:0] data;
       int lane = global_queue[10:9];
       int qid = global_queue[8:0];
+      if (model.find_open_job(global_queue) != null) begin
+        fail($sformatf("bench: queue %03x released before its SWEEP_DONE", global_queue));
+      end
       reg_read(addr_qctx(lane, qid, 0), data, "QCTX before release");
       if (!data[QC_QUARANTINE]) begin
         fail($sformatf("queue %03x not quarantined in its queue context", global_queue));
@@ -4847,52 +4930,799 @@ module pve_tb;
       check_counters("direct");
     endtask
 
+    // ----------------------------------------------------------------
+    // pad checks and fatal bursts: helpers
+    // ----------------------------------------------------------------
+
+    // Wait until the lanes of the mask have taken their directed PDUs and
+    // given every expected event, and every sweep has ended. A lane with
+    // traffic of its own keeps its beats in flight. A stopped lane or a
+    // burst that does not settle ends the run here.
+    task wait_burst_settled(bit [3:0] lane_mask, string where, int limit = 100000);
+      int guard = 0;
+      forever begin
+        bit busy = 1'b0;
+        for (int lane = 0; lane < 4; lane++) begin
+          if (lane_mask[lane]) begin
+            if (directed[lane].size() > 0 || model.lane_expect[lane].items.size() > 0) begin
+              busy = 1'b1;
+            end
+            if (!traffic_on[lane] && (!lane_idle(lane) || model.dma_expect[lane].items.size() > 0)) begin
+              busy = 1'b1;
+            end
+          end
+        end
+        foreach (model.sweep_jobs[i]) begin
+          if (!model.sweep_jobs[i].done) begin
+            busy = 1'b1;
+          end
+        end
+        if (!busy) begin
+          break;
+        end
+        if (lane_stopped || guard >= limit) begin
+          report_pending(lane_stopped ? $sformatf("%s: a lane stopped taking beats", where)
+                                      : $sformatf("%s: not settled after %0d cycles", where, limit));
+          $display("CHECK %s FAIL", where);
+          finish_run();
+        end
+        @(posedge core_clk);
+        guard++;
+      end
+    endtask
+
+    // the oldest kept header against the model, then freed; every fourth in full
+    task read_and_pop_header(int lane);
+      int entry = model.qbuf_head[lane];
+      reg_check(addr_lane(lane, QBUF_HEAD), "QBUF_HEAD");
+      for (int word = 0; word < 8; word++) begin
+        if (headers_read % 4 == 0 || word == 0 || word == 2 || word == 7) begin
+          reg_check(addr_qbuf(lane, entry, word), $sformatf("QBUF entry %0d word %0d", entry, word));
+        end
+      end
+      reg_write(addr_lane(lane, QBUF_POP), 32'h0);
+      headers_read++;
+    endtask
+
+    // Firmware reads and frees only the headers that LANE_STATUS counts, since
+    // the model keeps a header as its PDU is offered and the lane writes it
+    // as the PDU leaves the delay line.
+    task read_headers_live(int lane);
+      bit [31:0] status;
+      int resp;
+      int in_use;
+      ahb_raw_read(addr_lane(lane, LANE_STATUS), status, resp);
+      in_use = int'(status[7:1]);
+      if (resp != AHB_OKAY || status[0] !== 1'b1 || in_use > model.qbuf_count[lane]) begin
+        fail($sformatf("LANE_STATUS of lane %0d reads %08x (response %0d) with %0d headers expected so far",
+                       lane, status, resp, model.qbuf_count[lane]));
+        return;
+      end
+      for (int i = 0; i < in_use; i++) begin
+        read_and_pop_header(lane);
+      end
+    endtask
+
+    // every PDU of the queue offered and past its verdict, which the lane's
+    // PDU_COUNT shows, and its sweep ended
+    function bit burst_queue_done(burst_queue entry);
+      foreach (entry.pdus[i]) begin
+        if (!entry.pdus[i].presented) begin
+          return 1'b0;
+        end
+      end
+      return model.find_open_job({entry.lane[1:0], entry.qid}) == null;
+    endfunction
+
+    // Release after SWEEP_DONE, once PDU_COUNT has passed the queue's last
+    // PDU, so that no PDU of the queue meets the QCTX write (their order is
+    // free). A new command then takes a data PDU on the queue.
+    task release_burst_queue(burst_queue entry);
+      bit [31:0] count;
+      bit [31:0] last_count = 0;
+      int resp;
+      int tries = 0;
+      foreach (entry.pdus[i]) begin
+        if (int'(entry.pdus[i].lane_count - last_count) > 0) begin
+          last_count = entry.pdus[i].lane_count;
+        end
+      end
+      do begin
+        ahb_raw_read(addr_lane(entry.lane, PDU_COUNT), count, resp);
+        tries++;
+      end while (int'(count - last_count) < 0 && tries < 1000);
+      if (int'(count - last_count) < 0 || int'(model.pdu_count[entry.lane] - count) < 0) begin
+        fail($sformatf("lane %0d PDU_COUNT %0d, expected from %0d to %0d", entry.lane, count, last_count,
+                       model.pdu_count[entry.lane]));
+      end
+      release_queue({entry.lane[1:0], entry.qid});
+      entry.released = 1'b1;
+      entry.pdus.delete();
+      post_new(entry.active, entry.lane, entry.qid, take_slot(), 0);
+      if (entry.active.phase != 1) begin
+        fail($sformatf("post to released queue %03x refused", {entry.lane[1:0], entry.qid}));
+      end
+      send_data(entry.active, rng.range(1, 300));
+    endtask
+
+    // commands on a burst queue's chain: the active one, and at times a
+    // failed one and a retired one
+    task arm_burst_queue(burst_queue entry);
+      cmd_rec failed;
+      if (entry.active == null || entry.active.phase != 1) begin
+        post_new(entry.active, entry.lane, entry.qid, take_slot(), 0);
+      end
+      entry.retired = null;
+      entry.released = 1'b0;
+      if (rng.chance(50)) begin
+        post_new(failed, entry.lane, entry.qid, take_slot(), 0);
+        send_data(failed, rng.range(1, 64), 1'b0, 1'b0, 1'b1);
+      end
+      if (rng.chance(50)) begin
+        post_new(entry.retired, entry.lane, entry.qid, take_slot(), 2);
+        send_capsule(entry.retired);
+      end
+    endtask
+
+    // a good PDU between the fatal ones: from the lane's traffic, or from
+    // one of the given commands, some with the data far into the PDU
+    function pve_pdu burst_good_pdu(int lane, cmd_rec goods [$]);
+      cmd_rec rec;
+      pve_pdu pdu;
+      int pick;
+      if (pool[lane].size() > 0 && (goods.size() == 0 || rng.chance(50))) begin
+        return generate_pdu(lane);
+      end
+      if (goods.size() == 0) begin
+        return null;
+      end
+      pick = rng.range(0, 99);
+      rec = goods[rng.range(0, goods.size() - 1)];
+      if (pick < 20) begin
+        pdu = r2t_for(rec);
+      end else if (pick < 50) begin
+        bit [63:0] qc = model.qctx[rec.lane][rec.qid];
+        int length = rng.range(1, 48);
+        pdu = build_c2hdata(rng, rec.cid, rec.offset, length, 16 * rng.range(10, 15) + rng.range(0, 15),
+                            qc[QC_HDGST], qc[QC_DDGST], 1'b0, 1'b0);
+        pdu.aim = CODE_PASS;
+        pdu.qid = rec.qid;
+        pdu.tag = rec.slot;
+        rec.offset += length;
+      end else begin
+        int length = rng.range(1, 100);
+        pdu = data_for(rec, length);
+        rec.offset += length;
+      end
+      pdu.fill_tail(rng);
+      return pdu;
+    endfunction
+
+    // a later PDU of a queue after its fatal PDU, which must be dropped
+    function pve_pdu burst_follower(burst_queue entry);
+      pve_pdu pdu;
+      if (rng.chance(40)) begin
+        pdu = capsule_for(entry.active);
+      end else if (rng.chance(50)) begin
+        bit [63:0] qc = model.qctx[entry.lane][entry.qid];
+        pdu = build_c2hdata(rng, entry.active.cid, entry.active.offset, rng.range(1, 40),
+                            16 * rng.range(10, 15), qc[QC_HDGST], qc[QC_DDGST], 1'b0, 1'b0);
+        pdu.qid = entry.qid;
+      end else begin
+        pdu = data_for(entry.active, rng.range(1, 100));
+      end
+      pdu.aim = 100;
+      pdu.fill_tail(rng);
+      return pdu;
+    endfunction
+
+    // One fatal PDU per queue, zero to two PDUs apart, so that three or more
+    // fatal PDUs often meet in the lane. Each is followed by one or two PDUs
+    // of its queue, zero to three PDUs later, and good PDUs fill the gaps.
+    task queue_mixed_burst(int lane, burst_queue entries [$], cmd_rec goods [$], bit concurrent_posts);
+      burst_queue waiting [$];
+      int due [$];
+      int step = 0;
+      foreach (entries[i]) begin
+        burst_queue entry = entries[i];
+        string name;
+        int variant;
+        pve_pdu bad;
+        int count = rng.range(1, 2);
+        do begin
+          variant = fatal_variants[rng.range(0, fatal_variants.size() - 1)];
+        end while (variant == 20 && concurrent_posts);
+        if (entry.retired != null && rng.chance(25)) begin
+          variant = rng.chance(50) ? 19 : 33;
+        end
+        bad = build_bad(variant, entry.active, entry.retired, lane, entry.qid, name);
+        bad.note = name;
+        entry.pdus.push_back(bad);
+        send(lane, entry.qid, bad);
+        step++;
+        for (int k = 0; k < count; k++) begin
+          waiting.push_back(entry);
+          due.push_back(step + rng.range(0, 3));
+        end
+        for (int gap = rng.range(0, 2); gap > 0 || (i == entries.size() - 1 && waiting.size() > 0); gap--) begin
+          int chosen = -1;
+          foreach (due[k]) begin
+            if (due[k] <= step || i == entries.size() - 1) begin
+              chosen = k;
+              break;
+            end
+          end
+          if (chosen >= 0) begin
+            pve_pdu later = burst_follower(waiting[chosen]);
+            waiting[chosen].pdus.push_back(later);
+            send(lane, waiting[chosen].qid, later);
+            waiting.delete(chosen);
+            due.delete(chosen);
+          end else begin
+            pve_pdu good = burst_good_pdu(lane, goods);
+            if (good != null) begin
+              send(lane, good.qid, good);
+            end
+          end
+          step++;
+        end
+      end
+    endtask
+
+    // One fatal PDU at a time, each followed by a PDU of its queue after 0 to
+    // 11 idle cycles, so that the later PDU's first cycle falls on every step
+    // of the quarantine: before the fatal verdict, at it, between it and the
+    // context write, and after the write.
+    task queue_follower_distances(int lane, burst_queue entries [$]);
+      foreach (entries[i]) begin
+        bit [63:0] qc = model.qctx[lane][entries[i].qid];
+        pve_pdu fatal = build_termreq(rng, qc[QC_HDGST], ((i / 12) % 2 == 0) ? 0 : 32);
+        pve_pdu later;
+        fatal.aim = CODE_TERMREQ;
+        fatal.gap_before = 40;
+        fatal.fill_tail(rng);
+        later = burst_follower(entries[i]);
+        later.gap_before = i % 12;
+        entries[i].pdus.push_back(fatal);
+        entries[i].pdus.push_back(later);
+        send(lane, entries[i].qid, fatal);
+        send(lane, entries[i].qid, later);
+      end
+    endtask
+
+    // ----------------------------------------------------------------
+    // pad: pad verdicts of back-to-back C2HData PDUs on lane 0
+    // ----------------------------------------------------------------
+
+    // Every seventh PDU has a nonzero pad byte and a queue of its own, and
+    // the others are good data of one command: HLEN 24, PDO 32, DATAL 16,
+    // three beats each.
+    task test_pad();
+      cmd_rec good;
+      int fatal_count = 0;
+      int start_failures = failures;
+      longint start;
+
+      pop_headers_unread(0);
+      set_queue(0, PAD_GOOD_QUEUE, queue_word(1'b0, 1'b0, 2'd0, 3'b001));
+      for (int k = 0; k < (PAD_PDUS + 3) / 7; k++) begin
+        set_queue(0, PAD_FIRST_QUEUE + k, queue_word(1'b0, 1'b0, 2'd0, 3'b001));
+      end
+      post_new(good, 0, PAD_GOOD_QUEUE, take_slot(), 0);
+      wait_lane_drained(0);
+
+      for (int index = 0; index < PAD_PDUS; index++) begin
+        pve_pdu pdu;
+        if (index % 7 == 3) begin
+          pdu = build_c2hdata(rng, 16'(rng.next()), 32'd0, 16, 32, 1'b0, 1'b0, 1'b0, 1'b0);
+          pdu.put(24 + (index / 2) % 8, 8'h5A);
+          pdu.aim = CODE_PAD;
+          send(0, PAD_FIRST_QUEUE + fatal_count, pdu);
+          fatal_count++;
+        end else begin
+          pdu = build_c2hdata(rng, good.cid, good.offset, 16, 32, 1'b0, 1'b0, 1'b0, 1'b0);
+          pdu.aim = CODE_PASS;
+          pdu.tag = good.slot;
+          good.offset += 16;
+          send(0, PAD_GOOD_QUEUE, pdu);
+        end
+      end
+      start = cycle;
+      watch_lanes(1'b1);
+      wait_burst_settled(4'b0001, "pad_spaced", 20000);
+      watch_lanes(1'b0);
+      check("pad_spaced", failures == start_failures,
+            $sformatf("%0d PDUs back to back, %0d with a pad error, settled in %0d cycles", PAD_PDUS, fatal_count, cycle - start));
+
+      // headers, release, and the command ends
+      start_failures = failures;
+      headers_read = 0;
+      while (model.qbuf_count[0] > 0) begin
+        read_and_pop_header(0);
+      end
+      for (int k = 0; k < fatal_count; k++) begin
+        release_queue({2'd0, 9'(PAD_FIRST_QUEUE + k)});
+      end
+      send_data(good, 16, 1'b1, 1'b1);
+      wait_ended(good);
+      check("pad_headers_and_release", failures == start_failures, $sformatf("%0d headers read", headers_read));
+      wait_quiet(20000, "at the end of the pad test");
+      check_command_ends("pad");
+      check_counters("pad");
+    endtask
+
+    // ----------------------------------------------------------------
+    // burst: fatal PDUs close together on lane 0
+    // ----------------------------------------------------------------
+
+    task test_burst();
+      burst_queue entries [$];
+      cmd_rec goods [$];
+      int start_failures = failures;
+      longint start;
+      longint settled;
+
+      for (int lane = 0; lane < 4; lane++) begin
+        pool[lane].delete();
+        pop_headers_unread(lane);
+      end
+
+      // 48 fatal PDUs back to back, each on its own queue: a pad error, or a
+      // C2HData naming a free slot
+      for (int k = 0; k < BURST_PDUS; k++) begin
+        set_queue(0, BURST_FIRST_QUEUE + k, queue_word(1'b0, 1'b0, 2'd0, 3'b001));
+      end
+      for (int index = 0; index < BURST_PDUS; index++) begin
+        pve_pdu pdu;
+        if (index % 2 == 1) begin
+          pdu = build_c2hdata(rng, 16'(rng.next()), 32'd0, 16, 32, 1'b0, 1'b0, 1'b0, 1'b0);
+          pdu.put(24 + (index / 2) % 8, 8'h5A);
+          pdu.aim = CODE_PAD;
+        end else begin
+          pdu = build_c2hdata(rng, {5'(rng.next()), 11'(take_slot())}, 32'd0, 16, 32, 1'b0, 1'b0, 1'b0, 1'b0);
+          pdu.aim = CODE_CMD;
+        end
+        send(0, BURST_FIRST_QUEUE + index, pdu);
+      end
+      start = cycle;
+      watch_lanes(1'b1);
+      wait_burst_settled(4'b0001, "burst_fatal_pdus_each_on_its_own_queue", 20000);
+      check("burst_fatal_pdus_each_on_its_own_queue", failures == start_failures,
+            $sformatf("%0d fatal PDUs, their events and SWEEP_DONE in %0d cycles", BURST_PDUS, cycle - start));
+
+      start_failures = failures;
+      headers_read = 0;
+      while (model.qbuf_count[0] > 0) begin
+        read_and_pop_header(0);
+      end
+      for (int k = 0; k < BURST_PDUS; k++) begin
+        release_queue({2'd0, 9'(BURST_FIRST_QUEUE + k)});
+      end
+      check("burst_headers_and_release", failures == start_failures && headers_read == BURST_PDUS,
+            $sformatf("%0d headers read", headers_read));
+
+      // fatal PDUs with later PDUs of their queues and good PDUs between
+      // them, first at full rate, then through event and DMA stalls, then
+      // one at a time with the later PDU at each distance
+      set_queue(0, BURST_GOOD_QUEUE, queue_word(1'b1, 1'b1, 2'd0));
+      for (int k = 0; k < 4; k++) begin
+        cmd_rec rec;
+        post_new(rec, 0, BURST_GOOD_QUEUE, take_slot(), 0);
+        goods.push_back(rec);
+      end
+      for (int k = 0; k < 24; k++) begin
+        burst_queue entry = new();
+        entry.lane = 0;
+        entry.qid = BURST_FIRST_QUEUE + k;
+        set_queue(0, entry.qid, queue_word(rng.chance(50), 1'b1, 2'd0));
+        entries.push_back(entry);
+      end
+      for (int round = 0; round < 3; round++) begin
+        string name = (round == 0) ? "burst_mixed_full_rate" :
+                      (round == 1) ? "burst_mixed_through_stalls" : "burst_follower_at_each_distance";
+        start_failures = failures;
+        foreach (entries[k]) begin
+          arm_burst_queue(entries[k]);
+        end
+        wait_burst_settled(4'b0001, "burst_commands_armed", 20000);
+        if (round == 1) begin
+          evt_stall_percent = 40;
+          dma_stall_percent[0] = 20;
+        end
+        if (round < 2) begin
+          queue_mixed_burst(0, entries, goods, 1'b0);
+        end else begin
+          queue_follower_distances(0, entries);
+        end
+        start = cycle;
+        wait_burst_settled(4'b0001, name, 40000);
+        settled = cycle - start;
+        evt_stall_percent = 0;
+        dma_stall_percent[0] = 0;
+        headers_read = 0;
+        while (model.qbuf_count[0] > 0) begin
+          read_and_pop_header(0);
+        end
+        foreach (entries[k]) begin
+          release_burst_queue(entries[k]);
+        end
+        wait_burst_settled(4'b0001, "burst_queues_released", 20000);
+        check(name, failures == start_failures,
+              $sformatf("%0d fatal PDUs, settled in %0d cycles, %0d headers read", entries.size(), settled, headers_read));
+      end
+      watch_lanes(1'b0);
+
+      // A fatal PDU's event waits in the lane, behind two DDGST events of the
+      // lane and a full event queue, while twenty later commits of the lane
+      // are answered. Traffic then stops and the port opens, and the sweep
+      // request must still leave.
+      start_failures = failures;
+      begin
+        cmd_rec filler;
+        pve_pdu fatal;
+        burst_queue entry = new();
+        entry.lane = 0;
+        entry.qid = BURST_FIRST_QUEUE + 24;
+        set_queue(0, entry.qid, queue_word(1'b0, 1'b1, 2'd0));
+        arm_burst_queue(entry);
+        set_queue(1, BURST_GOOD_QUEUE, queue_word(1'b0, 1'b1, 2'd0));
+        post_new(filler, 1, BURST_GOOD_QUEUE, take_slot(), 0);
+        wait_burst_settled(4'b0011, "burst_held_event_armed", 20000);
+        evt_forced_low = 1'b1;
+        for (int k = 0; k < 12; k++) begin
+          send_data(filler, rng.range(1, 32), 1'b0, 1'b0, 1'b1);
+        end
+        while (!lane_idle(1)) begin
+          @(posedge core_clk);
+        end
+        wait_cycles(100);
+        for (int k = 0; k < 2; k++) begin
+          send_data(goods[k], rng.range(1, 32), 1'b0, 1'b0, 1'b1);
+        end
+        fatal = build_termreq(rng, 1'b0, 0);
+        fatal.aim = CODE_TERMREQ;
+        entry.pdus.push_back(fatal);
+        send(0, entry.qid, fatal);
+        for (int k = 0; k < 20; k++) begin
+          send_data(goods[k % 4], rng.range(1, 32));
+        end
+        while (directed[0].size() > 0 || model.dma_expect[0].items.size() > 0) begin
+          @(posedge core_clk);
+        end
+        wait_cycles(100);
+        evt_forced_low = 1'b0;
+        wait_burst_settled(4'b0011, "burst_sweep_behind_held_event", 20000);
+        pop_all_headers(1, "held_event_filler");
+        pop_all_headers(0, "held_event");
+        release_burst_queue(entry);
+        entries.push_back(entry);
+        send_data(filler, 4, 1'b1, 1'b1);
+        wait_ended(filler);
+      end
+      check("burst_sweep_behind_held_event", failures == start_failures);
+
+      // The same fatal PDU behind two DDGST events of its lane, while the
+      // other three lanes keep the event queue full and the port takes one
+      // event in four cycles. The lane's events then enter the queue one
+      // round-robin turn apart, and none of the sweep's events may pass the
+      // fatal one.
+      start_failures = failures;
+      begin
+        cmd_rec fillers [4];
+        pve_pdu fatal;
+        burst_queue entry = entries[entries.size() - 1];
+        arm_burst_queue(entry);
+        for (int lane = 1; lane < 4; lane++) begin
+          set_queue(lane, BURST_GOOD_QUEUE, queue_word(1'b0, 1'b1, 2'd0));
+          post_new(fillers[lane], lane, BURST_GOOD_QUEUE, take_slot(), 0);
+        end
+        wait_burst_settled(4'b1111, "burst_slow_event_port_armed", 20000);
+        evt_forced_low = 1'b1;
+        for (int lane = 1; lane < 4; lane++) begin
+          for (int k = 0; k < 16; k++) begin
+            send_data(fillers[lane], rng.range(1, 32), 1'b0, 1'b0, 1'b1);
+          end
+        end
+        wait_cycles(200);
+        for (int k = 0; k < 2; k++) begin
+          send_data(goods[k], rng.range(1, 32), 1'b0, 1'b0, 1'b1);
+        end
+        fatal = build_termreq(rng, 1'b0, 0);
+        fatal.aim = CODE_TERMREQ;
+        entry.pdus.push_back(fatal);
+        send(0, entry.qid, fatal);
+        wait_delivered(fatal);
+        wait_cycles(100);
+        evt_stall_percent = 75;
+        evt_forced_low = 1'b0;
+        wait_burst_settled(4'b1111, "burst_sweep_behind_slow_event_port", 40000);
+        evt_stall_percent = 0;
+        for (int lane = 1; lane < 4; lane++) begin
+          pop_all_headers(lane, "slow_event_port_filler");
+          send_data(fillers[lane], 4, 1'b1, 1'b1);
+          wait_ended(fillers[lane]);
+        end
+        pop_all_headers(0, "slow_event_port");
+        release_burst_queue(entry);
+      end
+      check("burst_sweep_behind_slow_event_port", failures == start_failures);
+
+      foreach (goods[k]) begin
+        send_data(goods[k], 8, 1'b1, 1'b1);
+        wait_ended(goods[k]);
+      end
+      foreach (entries[k]) begin
+        send_capsule(entries[k].active);
+        wait_ended(entries[k].active);
+      end
+      wait_quiet(20000, "at the end of the burst test");
+      check_command_ends("burst");
+      check_counters("burst");
+    endtask
+
+    // ----------------------------------------------------------------
+    // burst_all_lanes: fatal bursts on every lane at once beside traffic
+    // ----------------------------------------------------------------
+
+    // Two rounds put twelve fatal PDUs on every lane at the same time, among
+    // the lanes' good traffic, while the event port is held low in stretches.
+    // A third spaces them out, each with a later PDU of its queue at a
+    // growing distance. Firmware meanwhile reads and frees the headers, and
+    // releases each queue after its SWEEP_DONE. Then each lane takes one
+    // fatal PDU behind a full event queue, and at the end the lanes must run
+    // at full rate.
+    task test_burst_all_lanes();
+      burst_queue entries [4][$];
+      cmd_rec goods [4][$];
+      longint forwarded [4];
+      longint start;
+      int start_failures;
+      real slowest_gbps = 1.0e9;
+
+      for (int lane = 0; lane < 4; lane++) begin
+        pool[lane].delete();
+        pop_headers_unread(lane);
+      end
+      headers_read = 0;
+      setup_traffic_queues(4);
+      fill_free_slots(0, 1023);
+      mix_read = 70;
+      mix_write = 20;
+      min_read_bytes = 16;
+      max_read_bytes = 1024;
+      start_traffic(8);
+      for (int lane = 0; lane < 4; lane++) begin
+        for (int k = 0; k < FOUR_LANE_QUEUES; k++) begin
+          burst_queue entry = new();
+          entry.lane = lane;
+          entry.qid = FOUR_LANE_FIRST_QUEUE + k;
+          set_queue(lane, entry.qid, queue_word(rng.chance(50), 1'b1, 2'd0));
+          entries[lane].push_back(entry);
+        end
+        set_queue(lane, FOUR_LANE_GOOD_QUEUE, queue_word(rng.chance(50), 1'b1, 2'd0));
+        for (int k = 0; k < 2; k++) begin
+          cmd_rec rec;
+          post_new(rec, lane, FOUR_LANE_GOOD_QUEUE, take_slot(), 0);
+          goods[lane].push_back(rec);
+        end
+      end
+
+      for (int round = 0; round < 3; round++) begin
+        string name = (round < 2) ? $sformatf("burst_all_lanes_mixed_round%0d", round) : "burst_all_lanes_follower_at_each_distance";
+        start_failures = failures;
+        foreach (entries[lane, k]) begin
+          arm_burst_queue(entries[lane][k]);
+        end
+        wait_burst_settled(4'b1111, "burst_all_lanes_commands_armed", 40000);
+
+        for (int lane = 0; lane < 4; lane++) begin
+          forwarded[lane] = dma_pdus[lane];
+          if (round < 2) begin
+            queue_mixed_burst(lane, entries[lane], goods[lane], 1'b1);
+          end else begin
+            queue_follower_distances(lane, entries[lane]);
+          end
+        end
+        start = cycle;
+        watch_lanes(1'b1);
+        burst_running = 1'b1;
+        fork
+          begin
+            wait_burst_settled(4'b1111, name, 60000);
+            burst_running = 1'b0;
+          end
+          begin
+            while (burst_running && round < 2) begin
+              evt_forced_low = 1'b1;
+              wait_cycles(rng.range(100, 400));
+              evt_forced_low = 1'b0;
+              wait_cycles(rng.range(50, 250));
+            end
+          end
+          begin
+            bit left = 1'b1;
+            while (left) begin
+              left = 1'b0;
+              for (int lane = 0; lane < 4; lane++) begin
+                read_headers_live(lane);
+                foreach (entries[lane][k]) begin
+                  if (!entries[lane][k].released) begin
+                    if (burst_queue_done(entries[lane][k])) begin
+                      release_burst_queue(entries[lane][k]);
+                    end else begin
+                      left = 1'b1;
+                    end
+                  end
+                end
+              end
+              wait_cycles(20);
+            end
+          end
+        join
+        wait_burst_settled(4'b1111, "burst_all_lanes_released", 40000);
+        watch_lanes(1'b0);
+        for (int lane = 0; lane < 4; lane++) begin
+          $display("INFO %s: lane %0d forwarded %0d PDUs in %0d cycles", name, lane, dma_pdus[lane] - forwarded[lane], cycle - start);
+        end
+        check(name, failures == start_failures,
+              $sformatf("%0d fatal PDUs on each lane, all released in %0d cycles, %0d headers read",
+                        FOUR_LANE_QUEUES, cycle - start, headers_read));
+      end
+
+      // A fatal PDU's event and its sweep behind a full event queue: another
+      // lane fills the queue with DDGST events, then the lane takes a fatal
+      // PDU whose chain holds an active command, while traffic goes on. Once
+      // the port opens, the lane's event must come before the sweep's ABORT.
+      start_failures = failures;
+      for (int lane = 0; lane < 4; lane++) begin
+        int other = (lane + 1) % 4;
+        burst_queue entry = entries[lane][0];
+        pve_pdu fatal;
+        pve_pdu last_filler;
+        arm_burst_queue(entry);
+        wait_burst_settled(4'b1111, "burst_all_lanes_held_event_armed", 40000);
+        evt_forced_low = 1'b1;
+        for (int k = 0; k < 12; k++) begin
+          last_filler = data_for(goods[other][0], rng.range(1, 32));
+          corrupt_ddgst(last_filler);
+          goods[other][0].offset += last_filler.le32(16);
+          send(other, last_filler.qid, last_filler);
+        end
+        wait_delivered(last_filler);
+        wait_cycles(100);
+        fatal = build_termreq(rng, model.qctx[lane][entry.qid][QC_HDGST], 0);
+        fatal.aim = CODE_TERMREQ;
+        entry.pdus.push_back(fatal);
+        send(lane, entry.qid, fatal);
+        wait_delivered(fatal);
+        wait_cycles(200);
+        evt_forced_low = 1'b0;
+        wait_burst_settled(4'b1111, "burst_all_lanes_event_before_its_sweep", 40000);
+        pop_all_headers(other, "held_event_filler");
+        while (model.qbuf_count[lane] > 0) begin
+          read_and_pop_header(lane);
+        end
+        release_burst_queue(entry);
+      end
+      check("burst_all_lanes_event_before_its_sweep", failures == start_failures);
+
+      // the lanes at full rate on the workload's mix, the source never idle
+      start_failures = failures;
+      mix_read = 85;
+      mix_write = 12;
+      min_read_bytes = 640;
+      max_read_bytes = 4608;
+      target_outstanding = '{16, 16, 16, 16};
+      for (int guard = 0; guard < 20000; guard++) begin
+        if (pool[0].size() >= 12 && pool[1].size() >= 12 && pool[2].size() >= 12 && pool[3].size() >= 12) begin
+          break;
+        end
+        @(posedge core_clk);
+      end
+      wait_cycles(1000);
+      window_start();
+      wait_cycles(3000);
+      window_stop();
+      for (int lane = 0; lane < 4; lane++) begin
+        real gbps = real'(window_beats[lane]) * 128.0 / (real'(window_cycles) * core_period_ns);
+        if (gbps < slowest_gbps) begin
+          slowest_gbps = gbps;
+        end
+        $display("INFO lane %0d after the bursts: %0d beats in %0d cycles, %0.2f Gb/s, source idle %0d cycles",
+                 lane, window_beats[lane], window_cycles, gbps, window_valid_low[lane]);
+        if (window_valid_low[lane] != 0) begin
+          fail($sformatf("bench: lane %0d source idle for %0d cycles of the rate window", lane, window_valid_low[lane]));
+        end
+      end
+      check("burst_all_lanes_full_rate_after", failures == start_failures && slowest_gbps >= 140.8,
+            $sformatf("%0.2f Gb/s on the slowest lane, target 140.8", slowest_gbps));
+
+      drain_traffic();
+      foreach (entries[lane, k]) begin
+        send_capsule(entries[lane][k].active);
+      end
+      foreach (goods[lane, k]) begin
+        send_data(goods[lane][k], 8, 1'b1, 1'b1);
+      end
+      wait_quiet(40000, "at the end of the burst_all_lanes test");
+      check_command_ends("burst_all_lanes");
+      check_counters("burst_all_lanes");
+    endtask
+
     // ----------------------------------------------------------------
     // dispatch and end of run
     // ----------------------------------------------------------------
 
-    task run_test();
-      case (test_name)
-        "workload": limit_cycles = 150000;
-        "headers": limit_cycles = 120000;
-        "direct": limit_cycles = 80000;
-        "lookup": limit_cycles = 300000;
-        "errors": limit_cycles = 120000;
-        "cmdcheck": limit_cycles = 40000;
-        "ddgst": limit_cycles = 45000;
-        "sweep": limit_cycles = 50000;
-        "chains": limit_cycles = 140000;
-        "queues": limit_cycles = 60000;
-        "registers": limit_cycles = 40000;
-        "resets": limit_cycles = 180000;
-        "random": limit_cycles = 50000;
-        default: limit_cycles = 100000;
+    function int test_limit(string name);
+      case (name)
+        "workload": return 150000;
+        "headers": return 120000;
+        "direct": return 80000;
+        "lookup": return 300000;
+        "errors": return 120000;
+        "cmdcheck": return 40000;
+        "ddgst": return 45000;
+        "sweep": return 50000;
+        "chains": return 140000;
+        "queues": return 60000;
+        "registers": return 40000;
+        "resets": return 180000;
+        "random": return 50000;
+        "pad": return 30000;
+        "burst": return 100000;
+        "burst_all_lanes": return 180000;
+        default: return 100000;
       endcase
+    endfunction
+
+    // A run may name several tests joined by '+', which run in that order
+    // after one reset, so that a list of twelve runs can hold more tests.
+    // Each test keeps its own watchdog limit, counted from its first cycle.
+    task run_test();
+      string names [$];
+      int first = 0;
+      bit fixed_limit = 1'b0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == "+") begin
+          names.push_back(test_name.substr(first, i - 1));
+          first = i + 1;
+        end
+      end
+      limit_cycles = test_limit(names[0]);
       if ($value$plusargs("limit=%d", limit_cycles)) begin
+        fixed_limit = 1'b1;
       end
 
       // before the core side is ready its addresses answer ERROR
       clocks_on = 1'b1;
       start_run_early_checks();
-      case (test_name)
-        "workload": test_workload();
-        "headers": begin
-          test_headers();
-          test_direct();
-        end
-        "direct": test_direct();
-        "lookup": test_lookup();
-        "errors": test_errors();
-        "cmdcheck": test_cmdcheck();
-        "ddgst": test_ddgst();
-        "sweep": test_sweep();
-        "chains": test_chains();
-        "queues": test_queues();
-        "registers": test_registers();
-        "resets": test_resets();
-        "random": test_random();
-        default: fail($sformatf("no test named %s", test_name));
-      endcase
+      foreach (names[i]) begin
+        if (i > 0 && !fixed_limit) begin
+          limit_cycles = cycle + test_limit(names[i]);
+        end
+        case (names[i])
+          "workload": test_workload();
+          "headers": begin
+            test_headers();
+            test_direct();
+          end
+          "direct": test_direct();
+          "lookup": test_lookup();
+          "errors": test_errors();
+          "cmdcheck": test_cmdcheck();
+          "ddgst": test_ddgst();
+          "sweep": test_sweep();
+          "chains": test_chains();
+          "queues": test_queues();
+          "registers": test_registers();
+          "resets": test_resets();
+          "random": test_random();
+          "pad": test_pad();
+          "burst": test_burst();
+          "burst_all_lanes": test_burst_all_lanes();
+          default: fail($sformatf("no test named %s", names[i]));
+        endcase
+      end
       wait_quiet(50000, "at the end of the run");
       if (outputs_pending()) begin
         report_pending("outputs still expected at the end");
@@ -5071,7 +5901,7 @@ module pve_tb;
         source_drive[lane] = source_step(lane);
       end
       window_step();
-
+      stall_step();
 
       // what was in flight is lost once the reset has acted
       if (core_rst_n !== 1'b1 && core_reset_edges == RESET_GRACE_EDGES) begin
