// Lane unit checkers, bound by module name into every lane

// Each checker judges a unit at its own ports and, for the memories, at the
// macro pins. Design registers start random, so nothing is judged before the
// unit's reset has acted. Every failure is an $error that names its rule.
package pve_lane_check_pkg;
  int failures = 0;
  bit reported = 1'b0;
endpackage

// FIFO contents and flags against a model of pushes and pops
module lane_fifo_check #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input wire             clk,
  input wire             rst_n,
  input wire             push,
  input wire [WIDTH-1:0] push_data,
  input wire             pop,
  input wire [WIDTH-1:0] head,
  input wire             empty,
  input wire             full
);

  logic [WIDTH-1:0] entries [DEPTH];
  int  read_at;
  int  write_at;
  int  count;
  bit  reset_seen = 1'b0;

  function automatic void fail(string rule, string message);
    pve_lane_check_pkg::failures++;
    $error("lane check %s in %m at %0.3f ns: %s", rule, $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = reset_seen || rst_n === 1'b0;
      read_at  = 0;
      write_at = 0;
      count    = 0;
    end else if (reset_seen && (push || pop)) begin
      // Judged only in cycles with a push or a pop, which keeps the bench
      // fast. A stray write into a waiting entry shows when that entry leaves.
      if (empty !== (count == 0) || full !== (count == DEPTH)) begin
        fail("fifo_flags", $sformatf("empty %b full %b with %0d entries", empty, full, count));
      end
      if (pop) begin
        if (count == 0) begin
          fail("fifo_underflow", "pop while empty");
        end else begin
          if (head !== entries[read_at]) begin
            fail("fifo_order", $sformatf("head %h, oldest entry %h", head, entries[read_at]));
          end
          read_at = read_at == DEPTH - 1 ? 0 : read_at + 1;
          count--;
        end
      end
      if (push) begin
        if (count == DEPTH) begin
          fail("fifo_overflow", "push while full");
        end
        entries[write_at] = push_data;
        write_at = write_at == DEPTH - 1 ? 0 : write_at + 1;
        count++;
      end
    end
  end

endmodule

// Output queue of a request port: entries leave in order, and the register
// is loaded whenever it is free, an entry waits and hold is low
module lane_outq_check #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input wire             clk,
  input wire             rst_n,
  input wire             push,
  input wire [WIDTH-1:0] push_data,
  input wire             full,
  input wire             out_valid,
  input wire [WIDTH-1:0] out_data,
  input wire             out_ready,
  input wire             hold,
  input wire [WIDTH-1:0] next_data
);

  logic [WIDTH-1:0] waiting [DEPTH + 1];
  logic [WIDTH-1:0] loaded;
  logic [WIDTH-1:0] last_out;
  int  count;
  bit  load;
  bit  last_valid;
  bit  last_ready;
  bit  last_hold;
  bit  reset_seen = 1'b0;

  function automatic void fail(string rule, string message);
    pve_lane_check_pkg::failures++;
    $error("lane check %s in %m at %0.3f ns: %s", rule, $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = reset_seen || rst_n === 1'b0;
      count      = 0;
      last_hold  = 1'b0;
      load       = 1'b0;
      last_valid = 1'b0;
      last_ready = 1'b0;
    end else if (reset_seen) begin
      // the register as the last edge left it
      if (load) begin
        if (out_valid !== 1'b1) begin
          fail("outq_load", "register free and an entry waiting, but nothing loaded");
        end else if (out_data !== loaded) begin
          fail("outq_order", $sformatf("register holds %h, expected %h", out_data, loaded));
        end
      end else if (last_valid && !last_ready) begin
        if (out_valid !== 1'b1 || out_data !== last_out) begin
          fail("outq_order", "register changed while its entry waited for ready");
        end
      end else if (out_valid !== 1'b0) begin
        fail("outq_load", last_hold ? "register loaded while hold was high" : "register valid with nothing loaded");
      end

      if (full !== (count == DEPTH)) begin
        fail("outq_flags", $sformatf("full %b with %0d entries waiting", full, count));
      end

      // this cycle's push and load
      if (push) begin
        if (count == DEPTH + 1) begin
          fail("outq_overflow", "push with the queue full");
        end else begin
          waiting[count] = push_data;
          count++;
        end
      end
      if (count != 0 && next_data !== waiting[0]) begin
        fail("outq_order", $sformatf("next_data %h, oldest entry %h", next_data, waiting[0]));
      end
      load = (!out_valid || out_ready) && !hold && count != 0;
      if (load) begin
        loaded = waiting[0];
        for (int i = 1; i < count; i++) begin
          waiting[i - 1] = waiting[i];
        end
        count--;
      end
      if (count > DEPTH) begin
        fail("outq_overflow", "push beyond the queue's depth");
      end
      last_valid = out_valid;
      last_ready = out_ready;
      last_hold  = hold;
      last_out   = out_data;
    end
  end

endmodule

// Input buffer, issue credits and the beat register
module lane_rx_check #(
  parameter int DLY_DEPTH   = 16,
  parameter int PDU_MAX     = 9,
  parameter int VERDICT_MAX = 8
) (
  input wire         clk,
  input wire         rst_n,
  input wire         enable,
  input wire         rx_valid,
  input wire         rx_ready,
  input wire [127:0] rx_data,
  input wire         rx_last,
  input wire [8:0]   rx_qid,
  input wire         beat_exit,
  input wire         pdu_exit,
  input wire         verdict_take,
  input wire         issue_first,
  input wire [8:0]   issue_qid,
  input wire         beat_valid,
  input wire [127:0] beat_data,
  input wire         beat_last,
  input wire         beat_first,
  input wire [8:0]   beat_qid
);

  logic [137:0] accepted [4];
  logic [138:0] last_beat;
  logic [8:0]   first_qid;
  int  count;
  int  beats;
  int  pdus;
  int  verdicts;
  bit  first_issued;
  bit  expect_first;
  bit  last_enable;
  bit  reset_seen = 1'b0;

  function automatic void fail(string rule, string message);
    pve_lane_check_pkg::failures++;
    $error("lane check %s in %m at %0.3f ns: %s", rule, $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen   = reset_seen || rst_n === 1'b0;
      count        = 0;
      beats        = 0;
      pdus         = 0;
      verdicts     = 0;
      first_issued = 1'b0;
      expect_first = 1'b1;
      last_enable  = 1'b0;
    end else if (reset_seen) begin
      if (rx_ready && !last_enable) begin
        fail("rx_ready", "rx_ready high while the contexts are not ready");
      end

      // beat register: the next accepted beat, loaded only at an issue
      if (first_issued !== (beat_valid && beat_first)) begin
        fail("rx_beat", $sformatf("issue_first %b before a beat with valid %b first %b", first_issued, beat_valid, beat_first));
      end else if (first_issued && beat_qid !== first_qid) begin
        fail("rx_beat", $sformatf("issue_qid %h, beat qid %h", first_qid, beat_qid));
      end
      if (beat_valid) begin
        if (count == 0) begin
          fail("rx_beat", "beat issued that was never accepted");
        end else begin
          if ({beat_qid, beat_last, beat_data} !== accepted[0] || beat_first !== expect_first) begin
            fail("rx_beat", $sformatf("beat %h first %b, accepted %h first %b",
                                      {beat_qid, beat_last, beat_data}, beat_first, accepted[0], expect_first));
          end
          for (int i = 1; i < count; i++) begin
            accepted[i - 1] = accepted[i];
          end
          count--;
        end
        expect_first = beat_last;
      end else if ({beat_first, beat_qid, beat_last, beat_data} !== last_beat) begin
        fail("rx_hold", "beat register loaded without an issue");
      end

      // credits, counted from the beat register
      beats    += int'(beat_valid) - int'(beat_exit);
      pdus     += int'(beat_valid && beat_first) - int'(pdu_exit);
      verdicts += int'(beat_valid && beat_first) - int'(verdict_take);
      if (beats < 0 || beats > DLY_DEPTH || pdus < 0 || pdus > PDU_MAX || verdicts < 0 || verdicts > VERDICT_MAX) begin
        fail("rx_credits", $sformatf("%0d beats, %0d PDUs, %0d verdicts in flight", beats, pdus, verdicts));
      end

      if (rx_valid && rx_ready) begin
        // two entries in the buffer and one on its way to the beat register
        if (count == 3) begin
          fail("rx_buffer", "beat accepted with the input buffer full");
        end else begin
          accepted[count] = {rx_qid, rx_last, rx_data};
          count++;
        end
      end
      first_issued = issue_first;
      first_qid    = issue_qid;
      last_enable  = enable;
    end
    last_beat = {beat_first, beat_qid, beat_last, beat_data};
  end

  // The four-state simulator goes on after an $error and the bench then ends
  // with BENCH PASS, so the failures are summed up after it.
  final begin
    if (pve_lane_check_pkg::failures != 0 && !pve_lane_check_pkg::reported) begin
      pve_lane_check_pkg::reported = 1'b1;
      $display("BENCH FAIL %0d lane check failures", pve_lane_check_pkg::failures);
    end
  end

endmodule

// Header capture, lookup push and header record
module lane_hdr_check (
  input wire         clk,
  input wire         rst_n,
  input wire         beat_valid,
  input wire [127:0] beat_data,
  input wire         beat_first,
  input wire [8:0]   beat_qid,
  input wire [127:0] header0,
  input wire [95:0]  header1,
  input wire         lookup_push,
  input wire [8:0]   lookup_qid,
  input wire         record_push,
  input wire [102:0] record
);

  logic [127:0] first_data;
  logic [95:0]  second_data;
  logic [127:0] last_header0;
  logic [95:0]  last_header1;
  logic [98:0]  last_fields;
  logic [8:0]   pdu_qid;
  bit  first_taken;
  bit  second_taken;
  bit  after_first;
  bit  push1;
  bit  push2;
  bit  reset_seen = 1'b0;

  function automatic void fail(string rule, string message);
    pve_lane_check_pkg::failures++;
    $error("lane check %s in %m at %0.3f ns: %s", rule, $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen   = reset_seen || rst_n === 1'b0;
      first_taken  = 1'b0;
      second_taken = 1'b0;
      after_first  = 1'b0;
      push1        = 1'b0;
      push2        = 1'b0;
    end else if (reset_seen) begin
      // capture registers load at the first and second beats only
      if (first_taken ? header0 !== first_data : header0 !== last_header0) begin
        fail("hdr_capture", first_taken ? "header0 missed the first beat" : "header0 loaded without a first beat");
      end
      if (second_taken ? header1 !== second_data : header1 !== last_header1) begin
        fail("hdr_capture", second_taken ? "header1 missed the second beat" : "header1 loaded without a second beat");
      end

      // one lookup push a PDU, at its second beat, with the PDU's queue
      if (lookup_push !== (beat_valid && !beat_first && after_first)) begin
        fail("hdr_lookup", $sformatf("lookup_push %b at beat valid %b first %b", lookup_push, beat_valid, beat_first));
      end else if (lookup_push && lookup_qid !== pdu_qid) begin
        fail("hdr_lookup", $sformatf("lookup qid %h, PDU qid %h", lookup_qid, pdu_qid));
      end

      // The checks run once a PDU, two cycles after its lookup push, and the
      // record's fields hold until the next PDU's checks. The code is left out
      // because it takes the header digest result as it comes.
      if (record_push !== push2) begin
        fail("hdr_record", $sformatf("record_push %b two cycles after lookup_push %b", record_push, push2));
      end else if (!record_push && record[102:4] !== last_fields) begin
        fail("hdr_record", "record fields changed between PDUs");
      end

      first_taken  = beat_valid && beat_first;
      second_taken = beat_valid && !beat_first && after_first;
      first_data   = beat_data;
      second_data  = beat_data[95:0];
      if (beat_valid) begin
        after_first = beat_first;
      end
      if (beat_valid && beat_first) begin
        pdu_qid = beat_qid;
      end
      push2 = push1;
      push1 = lookup_push;
    end
    last_header0 = header0;
    last_header1 = header1;
    last_fields  = record[102:4];
  end

endmodule

// Queue context table at the four macros' pins
module lane_qctx_check (
  input wire        clk,
  input wire        rst_n,
  input wire        ready,
  input wire        issue_first,
  input wire [8:0]  issue_qid,
  input wire [9:0]  pdu_word,
  input wire        quarantine_valid,
  input wire [8:0]  quarantine_qid,
  input wire        quarantine_done,
  input wire        firmware_valid,
  input wire        firmware_write,
  input wire [8:0]  firmware_queue,
  input wire        firmware_half,
  input wire [31:0] firmware_wdata,
  input wire        firmware_accept,
  input wire        firmware_done,
  input wire [31:0] firmware_rdata,
  input wire [3:0]  sram_ce,
  input wire [3:0]  sram_we,
  input wire [27:0] sram_addr,
  input wire [255:0] sram_wdata
);

  typedef enum {NONE, QUARANTINE, FIRMWARE_READ, FIRMWARE_WRITE} operation_kind;

  logic [63:0] words [512];
  bit          known [512];
  operation_kind operation;
  logic [8:0]  operation_queue;
  bit          operation_half;
  logic [31:0] operation_wdata;
  logic [63:0] operation_word;
  int          operation_reads;
  int          operation_writes;
  bit          operation_ending;
  logic [8:0]  quarantine_held;
  bit          quarantine_was;
  bit          last_ready;
  bit          last_issue;
  logic [8:0]  last_issue_qid;
  bit          pdu_pending [3];
  logic [9:0]  pdu_expected [3];
  bit          pdu_known [3];
  bit          reset_seen = 1'b0;

  function automatic void fail(string rule, string message);
    pve_lane_check_pkg::failures++;
    $error("lane check %s in %m at %0.3f ns: %s", rule, $realtime, message);
  endfunction

  function automatic void end_operation();
    if (operation_reads != 1) begin
      fail("qctx_engine", $sformatf("operation %s on queue %h made %0d reads", operation.name(), operation_queue, operation_reads));
    end
    if (operation_writes != int'(operation != FIRMWARE_READ)) begin
      fail("qctx_engine", $sformatf("operation %s on queue %h made %0d writes", operation.name(), operation_queue, operation_writes));
    end
    operation        = NONE;
    operation_ending = 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen       = reset_seen || rst_n === 1'b0;
      operation        = NONE;
      operation_ending = 1'b0;
      quarantine_was   = 1'b0;
      last_ready       = 1'b0;
      last_issue       = 1'b0;
      for (int i = 0; i < 3; i++) begin
        pdu_pending[i] = 1'b0;
      end
    end else if (reset_seen) begin
      // PDU read data, two cycles after the access
      if (pdu_pending[2] && pdu_known[2] && pdu_word !== pdu_expected[2]) begin
        fail("qctx_pdu_read", $sformatf("PDU word %h, the table holds %h", pdu_word, pdu_expected[2]));
      end
      pdu_pending[2] = pdu_pending[1];
      pdu_expected[2] = pdu_expected[1];
      pdu_known[2] = pdu_known[1];
      pdu_pending[1] = 1'b0;

      // every access at the macros, issued in the cycle before
      for (int bank = 0; bank < 4; bank++) begin
        logic [6:0] address;
        logic [8:0] queue;
        bit         pdu_read;

        address  = sram_addr[7*bank +: 7];
        queue    = {address, 2'(bank)};
        pdu_read = last_ready && last_issue && last_issue_qid[1:0] == 2'(bank);

        if (pdu_read) begin
          if (sram_ce[bank] !== 1'b1 || sram_we[bank] !== 1'b0 || address !== last_issue_qid[8:2]) begin
            fail("qctx_pdu_read", $sformatf("bank %0d: ce %b we %b address %h for the PDU read of queue %h",
                                            bank, sram_ce[bank], sram_we[bank], address, last_issue_qid));
          end
          pdu_pending[1]  = 1'b1;
          pdu_expected[1] = words[last_issue_qid][9:0];
          pdu_known[1]    = known[last_issue_qid];
        end else if (sram_ce[bank] === 1'b1) begin
          if (!last_ready) begin
            if (sram_we[bank] !== 1'b1 || sram_wdata[64*bank +: 64] !== 64'd0) begin
              fail("qctx_clear", $sformatf("bank %0d: access other than a zero write while clearing", bank));
            end
            words[queue] = 64'd0;
            known[queue] = 1'b1;
          end else if (operation == NONE || operation_queue !== queue) begin
            fail("qctx_engine", $sformatf("bank %0d: %s of queue %h with no request for it",
                                          bank, sram_we[bank] ? "write" : "read", queue));
          end else if (sram_we[bank] === 1'b0) begin
            if (operation_reads != 0) begin
              fail("qctx_engine", $sformatf("bank %0d: second read of queue %h for one request", bank, queue));
            end
            operation_reads++;
            operation_word = words[queue];
          end else begin
            logic [63:0] expected;

            expected = operation == QUARANTINE ? operation_word | 64'd2 :
                       operation_half          ? {operation_wdata, operation_word[31:0]} :
                                                 {operation_word[63:32], operation_wdata};
            if (operation == FIRMWARE_READ || operation_reads != 1 || operation_writes != 0) begin
              fail("qctx_engine", $sformatf("bank %0d: write of queue %h not asked for by a %s", bank, queue, operation.name()));
            end else if (known[queue] && sram_wdata[64*bank +: 64] !== expected) begin
              fail("qctx_data", $sformatf("bank %0d: queue %h written %h, expected %h", bank, queue, sram_wdata[64*bank +: 64], expected));
            end
            operation_writes++;
            words[queue] = sram_wdata[64*bank +: 64];
          end
        end else if (sram_ce[bank] !== 1'b0) begin
          fail("qctx_engine", $sformatf("bank %0d: ce is %b", bank, sram_ce[bank]));
        end
      end

      // operations end and start
      if (operation_ending) begin
        end_operation();
      end
      if (firmware_done) begin
        if (operation != FIRMWARE_READ && operation != FIRMWARE_WRITE) begin
          fail("qctx_engine", "firmware_done with no firmware access open");
        end else begin
          if (operation == FIRMWARE_READ && known[operation_queue]
              && firmware_rdata !== (operation_half ? operation_word[63:32] : operation_word[31:0])) begin
            fail("qctx_data", $sformatf("firmware read of queue %h gave %h", operation_queue, firmware_rdata));
          end
          end_operation();
        end
      end
      if (quarantine_done) begin
        if (operation != QUARANTINE) begin
          fail("qctx_engine", "quarantine_done with no quarantine mark open");
        end else begin
          operation_ending = 1'b1;
        end
      end

      // a mark is held with its queue until its write is issued
      if (quarantine_was && (!quarantine_valid || quarantine_qid !== quarantine_held)) begin
        fail("qctx_mark", $sformatf("mark of queue %h withdrawn before its write", quarantine_held));
      end
      quarantine_was  = quarantine_valid && !quarantine_done;
      quarantine_held = quarantine_qid;

      if (firmware_accept) begin
        if (operation != NONE && !operation_ending) begin
          fail("qctx_engine", "firmware access taken while the engine is busy");
        end
        if (!firmware_valid || quarantine_valid || !ready) begin
          fail("qctx_engine", "firmware access taken ahead of a mark or without a request");
        end
        if (operation_ending) begin
          end_operation();
        end
        operation        = firmware_write ? FIRMWARE_WRITE : FIRMWARE_READ;
        operation_queue  = firmware_queue;
        operation_half   = firmware_half;
        operation_wdata  = firmware_wdata;
        operation_reads  = 0;
        operation_writes = 0;
      end else if (quarantine_valid && ready && operation == NONE && !quarantine_done) begin
        operation        = QUARANTINE;
        operation_queue  = quarantine_qid;
        operation_reads  = 0;
        operation_writes = 0;
      end

      last_ready     = ready;
      last_issue     = issue_first;
      last_issue_qid = issue_qid;
    end
  end

endmodule

// Quarantine buffer at the macro's pins: a write for every kept header, a
// read for every firmware read, nothing else
module lane_qbuf_check (
  input wire         clk,
  input wire         rst_n,
  input wire         beat_take,
  input wire [127:0] beat_data,
  input wire         beat_first,
  input wire         beat_last,
  input wire [8:0]   beat_qid,
  input wire [20:0]  beat_verdict,
  input wire         pop,
  input wire         read_valid,
  input wire [5:0]   read_entry,
  input wire [2:0]   read_word,
  input wire         read_accept,
  input wire         read_done,
  input wire [31:0]  read_data,
  input wire [5:0]   head,
  input wire [6:0]   used,
  input wire         dropped,
  input wire         sram_ce,
  input wire         sram_we,
  input wire [5:0]   sram_addr,
  input wire [255:0] sram_wdata
);

  logic [255:0] entries [64];
  bit           known [64];
  logic [127:0] header0;
  logic [95:0]  header1;
  logic [255:0] write_data;
  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic [2:0]   read_index;
  logic [31:0]  read_expected [3];
  bit           read_known [3];
  bit           read_pending [3];
  int           model_used;
  logic [5:0]   model_head;
  bit           after_first;
  bit           write_issued;
  bit           read_issued;
  bit           reset_seen = 1'b0;

  function automatic void fail(string rule, string message);
    pve_lane_check_pkg::failures++;
    $error("lane check %s in %m at %0.3f ns: %s", rule, $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen   = reset_seen || rst_n === 1'b0;
      model_used   = 0;
      model_head   = 6'd0;
      after_first  = 1'b0;
      write_issued = 1'b0;
      read_issued  = 1'b0;
      for (int i = 0; i < 3; i++) begin
        read_pending[i] = 1'b0;
      end
    end else if (reset_seen) begin
      bit          store;
      bit          pop_taken;
      bit          write;
      int          after_pop;
      logic [127:0] next_header0;
      logic [95:0]  next_header1;

      // firmware read answer, three cycles after the accept
      if (read_done !== read_pending[2]) begin
        fail("qbuf_read", $sformatf("read_done %b three cycles after read_accept %b", read_done, read_pending[2]));
      end else if (read_done && read_known[2] && read_data !== read_expected[2]) begin
        fail("qbuf_read", $sformatf("read data %h, entry holds %h", read_data, read_expected[2]));
      end
      for (int i = 2; i > 1; i--) begin
        read_pending[i]  = read_pending[i - 1];
        read_expected[i] = read_expected[i - 1];
        read_known[i]    = read_known[i - 1];
      end
      read_pending[1] = 1'b0;

      // the access at the macro, issued in the cycle before
      if (write_issued) begin
        if (sram_ce !== 1'b1 || sram_we !== 1'b1 || sram_addr !== write_address) begin
          fail("qbuf_sram", $sformatf("ce %b we %b address %h for the header write at %h", sram_ce, sram_we, sram_addr, write_address));
        end else if (sram_wdata !== write_data) begin
          fail("qbuf_sram", $sformatf("header written %h, expected %h", sram_wdata, write_data));
        end
        entries[write_address] = write_data;
        known[write_address]   = 1'b1;
      end else if (read_issued) begin
        if (sram_ce !== 1'b1 || sram_we !== 1'b0 || sram_addr !== read_address) begin
          fail("qbuf_sram", $sformatf("ce %b we %b address %h for the firmware read of %h", sram_ce, sram_we, sram_addr, read_address));
        end
        read_pending[1]  = 1'b1;
        read_expected[1] = entries[read_address][32*read_index +: 32];
        read_known[1]    = known[read_address];
      end else if (sram_ce !== 1'b0) begin
        fail("qbuf_sram", $sformatf("ce %b we %b with no header and no read", sram_ce, sram_we));
      end

      // ring state
      if (used !== 7'(model_used) || head !== model_head) begin
        fail("qbuf_count", $sformatf("used %0d head %0d, expected %0d and %0d", used, head, model_used, model_head));
      end
      store     = beat_take && beat_last && beat_verdict[3:0] != 4'd0;
      pop_taken = pop && model_used != 0;
      after_pop = model_used - int'(pop_taken);
      write     = store && after_pop != 64;
      if (dropped !== (store && after_pop == 64)) begin
        fail("qbuf_count", $sformatf("dropped %b with %0d entries in use", dropped, after_pop));
      end
      if (read_accept !== (read_valid && !write)) begin
        fail("qbuf_read", $sformatf("read_accept %b with read_valid %b and a header write %b", read_accept, read_valid, write));
      end

      // the header of the PDU now leaving
      next_header0 = header0;
      next_header1 = header1;
      if (beat_take && beat_first) begin
        next_header0 = beat_data;
      end
      if (beat_take && !beat_first && after_first) begin
        next_header1 = beat_data[95:0];
      end
      if (beat_take) begin
        after_first = beat_first;
      end
      header0 = next_header0;
      header1 = next_header1;

      write_issued  = write;
      write_address = 6'(model_head + 6'(model_used));
      write_data    = {beat_verdict[20:5], 2'b00, beat_qid, beat_verdict[4], beat_verdict[3:0], next_header1, next_header0};
      read_issued   = read_accept;
      read_address  = read_entry;
      read_index    = read_word;
      model_head    = model_head + 6'(pop_taken);
      model_used    = after_pop + int'(write);
    end
  end

endmodule

// Delay line: beats leave in the order they were written, and the output
// register changes only when a beat moves into it
module lane_dly_check #(
  parameter int DEPTH = 16
) (
  input wire         clk,
  input wire         rst_n,
  input wire         beat_valid,
  input wire [127:0] beat_data,
  input wire         beat_first,
  input wire         beat_last,
  input wire         beat_exit,
  input wire         out_valid,
  input wire         out_ready,
  input wire [127:0] out_data,
  input wire         out_first,
  input wire         out_last
);

  logic [129:0] entries [DEPTH];
  logic [129:0] moved;
  logic [129:0] last_out;
  int  read_at;
  int  write_at;
  int  count;
  bit  move;
  bit  last_valid;
  bit  last_ready;
  bit  reset_seen = 1'b0;

  function automatic void fail(string rule, string message);
    pve_lane_check_pkg::failures++;
    $error("lane check %s in %m at %0.3f ns: %s", rule, $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = reset_seen || rst_n === 1'b0;
      read_at    = 0;
      write_at   = 0;
      count      = 0;
      move       = 1'b0;
      last_valid = 1'b0;
      last_ready = 1'b0;
    end else if (reset_seen) begin
      if (move) begin
        if (out_valid !== 1'b1 || {out_last, out_first, out_data} !== moved) begin
          fail("dly_order", $sformatf("output %h valid %b, the line's oldest beat %h", {out_last, out_first, out_data}, out_valid, moved));
        end
      end else if (last_valid && !last_ready) begin
        if (out_valid !== 1'b1 || {out_last, out_first, out_data} !== last_out) begin
          fail("dly_hold", "output register changed while its beat waited for ready");
        end
      end else if (out_valid !== 1'b0) begin
        fail("dly_hold", "output valid with no beat moved");
      end

      move = beat_exit;
      if (beat_exit) begin
        if (count == 0) begin
          fail("dly_order", "beat left an empty line");
        end else begin
          moved   = entries[read_at];
          read_at = (read_at + 1) % DEPTH;
          count--;
        end
      end
      if (beat_valid) begin
        if (count == DEPTH) begin
          fail("dly_order", "beat written into a full line");
        end else begin
          entries[write_at] = {beat_last, beat_first, beat_data};
          write_at = (write_at + 1) % DEPTH;
          count++;
        end
      end
      last_valid = out_valid;
      last_ready = out_ready;
      last_out   = {out_last, out_first, out_data};
    end
  end

endmodule

// Request ports of the lane: payload held until taken, and no commit loaded
// into its register together with a lookup to the same bank
module lane_cmd_check (
  input wire        clk,
  input wire        rst_n,
  input wire        lk_valid,
  input wire        lk_ready,
  input wire [10:0] lk_slot,
  input wire        cm_valid,
  input wire        cm_ready,
  input wire [108:0] cm_payload,
  input wire [10:0] cm_slot,
  input wire        sw_valid,
  input wire        sw_ready,
  input wire [8:0]  sw_qid,
  input wire        ev_valid,
  input wire        ev_ready,
  input wire [36:0] ev_payload
);

  logic [10:0]  last_lk_slot;
  logic [108:0] last_cm_payload;
  logic [8:0]   last_sw_qid;
  logic [36:0]  last_ev_payload;
  bit  lk_waited;
  bit  cm_waited;
  bit  sw_waited;
  bit  ev_waited;
  bit  lk_free;
  bit  cm_free;
  bit  reset_seen = 1'b0;

  function automatic void fail(string rule, string message);
    pve_lane_check_pkg::failures++;
    $error("lane check %s in %m at %0.3f ns: %s", rule, $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = reset_seen || rst_n === 1'b0;
      lk_waited  = 1'b0;
      cm_waited  = 1'b0;
      sw_waited  = 1'b0;
      ev_waited  = 1'b0;
      lk_free    = 1'b1;
      cm_free    = 1'b1;
    end else if (reset_seen) begin
      if (lk_waited && (!lk_valid || lk_slot !== last_lk_slot)) begin
        fail("port_hold", "lookup request changed before it was taken");
      end
      if (cm_waited && (!cm_valid || cm_payload !== last_cm_payload)) begin
        fail("port_hold", "commit changed before it was taken");
      end
      if (sw_waited && (!sw_valid || sw_qid !== last_sw_qid)) begin
        fail("port_hold", "sweep request changed before it was taken");
      end
      if (ev_waited && (!ev_valid || ev_payload !== last_ev_payload)) begin
        fail("port_hold", "event changed before it was taken");
      end

      // A commit waits a cycle when our own lookup to its bank is loaded, so
      // that it never takes the bank just ahead of that lookup.
      if (lk_free && lk_valid && cm_free && cm_valid && lk_slot[3:0] == cm_slot[3:0]) begin
        fail("cmd_bank", $sformatf("commit to slot %h loaded with the lookup of slot %h", cm_slot, lk_slot));
      end

      lk_waited = lk_valid && !lk_ready;
      cm_waited = cm_valid && !cm_ready;
      sw_waited = sw_valid && !sw_ready;
      ev_waited = ev_valid && !ev_ready;
      lk_free   = !lk_valid || lk_ready;
      cm_free   = !cm_valid || cm_ready;
    end
    last_lk_slot    = lk_slot;
    last_cm_payload = cm_payload;
    last_sw_qid     = sw_qid;
    last_ev_payload = ev_payload;
  end

endmodule

// binds
bind lane_fifo lane_fifo_check #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .push      (push),
  .push_data (push_data),
  .pop       (pop),
  .head      (head),
  .empty     (empty),
  .full      (full)
);

bind lane_outq lane_outq_check #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_outq_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .push      (push),
  .push_data (push_data),
  .full      (full),
  .out_valid (out_valid),
  .out_data  (out_data),
  .out_ready (out_ready),
  .hold      (hold),
  .next_data (next_data)
);

bind lane_rx lane_rx_check #(.DLY_DEPTH(DLY_DEPTH), .PDU_MAX(PDU_MAX), .VERDICT_MAX(VERDICT_MAX)) u_rx_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .enable       (enable),
  .rx_valid     (rx_valid),
  .rx_ready     (rx_ready),
  .rx_data      (rx_data),
  .rx_last      (rx_last),
  .rx_qid       (rx_qid),
  .beat_exit    (beat_exit),
  .pdu_exit     (pdu_exit),
  .verdict_take (verdict_take),
  .issue_first  (issue_first),
  .issue_qid    (issue_qid),
  .beat_valid   (beat_valid),
  .beat_data    (beat_data),
  .beat_last    (beat_last),
  .beat_first   (beat_first),
  .beat_qid     (beat_qid)
);

bind lane_hdr lane_hdr_check u_hdr_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .beat_valid  (beat_valid),
  .beat_data   (beat_data),
  .beat_first  (beat_first),
  .beat_qid    (beat_qid),
  .header0     (header0),
  .header1     (header1),
  .lookup_push (lookup_push),
  .lookup_qid  (lookup_qid),
  .record_push (record_push),
  .record      (record)
);

bind lane_qctx lane_qctx_check u_qctx_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .ready            (ready),
  .issue_first      (issue_first),
  .issue_qid        (issue_qid),
  .pdu_word         (pdu_word),
  .quarantine_valid (quarantine_valid),
  .quarantine_qid   (quarantine_qid),
  .quarantine_done  (quarantine_done),
  .firmware_valid   (firmware_valid),
  .firmware_write   (firmware_write),
  .firmware_queue   (firmware_queue),
  .firmware_half    (firmware_half),
  .firmware_wdata   (firmware_wdata),
  .firmware_accept  (firmware_accept),
  .firmware_done    (firmware_done),
  .firmware_rdata   (firmware_rdata),
  .sram_ce          ({gen_bank[3].u_sram.u_macro.ce_in, gen_bank[2].u_sram.u_macro.ce_in,
                      gen_bank[1].u_sram.u_macro.ce_in, gen_bank[0].u_sram.u_macro.ce_in}),
  .sram_we          ({gen_bank[3].u_sram.u_macro.we_in, gen_bank[2].u_sram.u_macro.we_in,
                      gen_bank[1].u_sram.u_macro.we_in, gen_bank[0].u_sram.u_macro.we_in}),
  .sram_addr        ({gen_bank[3].u_sram.u_macro.addr_in, gen_bank[2].u_sram.u_macro.addr_in,
                      gen_bank[1].u_sram.u_macro.addr_in, gen_bank[0].u_sram.u_macro.addr_in}),
  .sram_wdata       ({gen_bank[3].u_sram.u_macro.wd_in, gen_bank[2].u_sram.u_macro.wd_in,
                      gen_bank[1].u_sram.u_macro.wd_in, gen_bank[0].u_sram.u_macro.wd_in})
);

bind lane_qbuf lane_qbuf_check u_qbuf_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .beat_take    (beat_take),
  .beat_data    (beat_data),
  .beat_first   (beat_first),
  .beat_last    (beat_last),
  .beat_qid     (beat_qid),
  .beat_verdict (beat_verdict),
  .pop          (pop),
  .read_valid   (read_valid),
  .read_entry   (read_entry),
  .read_word    (read_word),
  .read_accept  (read_accept),
  .read_done    (read_done),
  .read_data    (read_data),
  .head         (head),
  .used         (used),
  .dropped      (dropped),
  .sram_ce      (u_sram.u_macro.ce_in),
  .sram_we      (u_sram.u_macro.we_in),
  .sram_addr    (u_sram.u_macro.addr_in),
  .sram_wdata   (u_sram.u_macro.wd_in)
);

bind lane_dly lane_dly_check #(.DEPTH(DEPTH)) u_dly_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .beat_valid (beat_valid),
  .beat_data  (beat_data),
  .beat_first (beat_first),
  .beat_last  (beat_last),
  .beat_exit  (beat_exit),
  .out_valid  (out_valid),
  .out_ready  (out_ready),
  .out_data   (out_data),
  .out_first  (out_first),
  .out_last   (out_last)
);

bind lane_cmd lane_cmd_check u_cmd_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .lk_valid   (lk_valid),
  .lk_ready   (lk_ready),
  .lk_slot    (lk_slot),
  .cm_valid   (cm_valid),
  .cm_ready   (cm_ready),
  .cm_payload ({cm_count, cm_direct, cm_links, cm_offset, cm_state, cm_op, cm_slot, cm_cid_hi, cm_qid, cm_length}),
  .cm_slot    (cm_slot),
  .sw_valid   (sw_valid),
  .sw_ready   (sw_ready),
  .sw_qid     (sw_qid),
  .ev_valid   (ev_valid),
  .ev_ready   (ev_ready),
  .ev_payload ({ev_code, ev_qid, ev_cid, ev_detail})
);
