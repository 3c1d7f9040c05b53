// Reference model of the PDU verdicts, command contexts, chains and events
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
package pve_ref_pkg;

  // PDU types
  localparam bit [7:0] TYPE_TERMREQ = 8'h03;
  localparam bit [7:0] TYPE_CAPSULE = 8'h05;
  localparam bit [7:0] TYPE_C2HDATA = 8'h07;
  localparam bit [7:0] TYPE_R2T     = 8'h09;

  // header FLAGS bits
  localparam bit [7:0] FLAG_HDGSTF  = 8'h01;
  localparam bit [7:0] FLAG_DDGSTF  = 8'h02;
  localparam bit [7:0] FLAG_LAST    = 8'h04;
  localparam bit [7:0] FLAG_SUCCESS = 8'h08;

  // error and event codes
  localparam int CODE_PASS       = 0;
  localparam int CODE_HDGST      = 1;
  localparam int CODE_DDGST      = 2;
  localparam int CODE_TERMREQ    = 3;
  localparam int CODE_TYPE       = 4;
  localparam int CODE_HLEN       = 5;
  localparam int CODE_FLAGS      = 6;
  localparam int CODE_PDO        = 7;
  localparam int CODE_PLEN       = 8;
  localparam int CODE_PAD        = 9;
  localparam int CODE_CMD        = 10;
  localparam int CODE_OFFSET     = 11;
  localparam int CODE_DISABLED   = 12;
  localparam int EVT_ABORT       = 13;
  localparam int EVT_SWEEP_DONE  = 14;
  localparam int EVT_POST_REFUSED = 15;

  // command states
  localparam bit [1:0] ST_FREE    = 2'd0;
  localparam bit [1:0] ST_ACTIVE  = 2'd1;
  localparam bit [1:0] ST_FAILED  = 2'd2;
  localparam bit [1:0] ST_RETIRED = 2'd3;

  // commit operations
  localparam int OP_NONE           = -1;
  localparam int OP_ADVANCE        = 0;
  localparam int OP_FAIL           = 1;
  localparam int OP_RETIRE         = 2;
  localparam int OP_ADVANCE_RETIRE = 3;
  localparam int OP_FAIL_RETIRE    = 4;

  // queue context bits
  localparam int QC_ENABLE     = 0;
  localparam int QC_QUARANTINE = 1;
  localparam int QC_HDGST      = 2;
  localparam int QC_DDGST      = 3;
  localparam int QC_ALLOW_DATA = 4;
  localparam int QC_ALLOW_R2T  = 5;
  localparam int QC_ALLOW_RESP = 6;

  // bit 7 of a queue context is not named by the specification
  localparam bit [63:0] QCTX_COMPARE_MASK = ~64'h80;

  // register map
  localparam bit [31:0] REG_ID            = 32'h00000;
  localparam bit [31:0] REG_STATUS        = 32'h00004;
  localparam bit [31:0] REG_SCRATCH       = 32'h00008;
  localparam bit [31:0] REG_TOP_STATUS    = 32'h01000;
  localparam bit [31:0] REG_TOP_CONFIG    = 32'h01004;
  localparam bit [31:0] REG_POSTS         = 32'h01008;
  localparam bit [31:0] REG_POSTS_REFUSED = 32'h0100C;
  localparam bit [31:0] REG_ABORTS        = 32'h01010;
  localparam bit [31:0] REG_SWEEPS        = 32'h01014;
  localparam bit [31:0] ID_VALUE          = 32'h50564531;

  localparam bit [31:0] LANE_STATUS   = 32'h00;
  localparam bit [31:0] QBUF_HEAD     = 32'h04;
  localparam bit [31:0] QBUF_POP      = 32'h08;
  localparam bit [31:0] QBUF_DROPPED  = 32'h0C;
  localparam bit [31:0] PDU_COUNT     = 32'h10;
  localparam bit [31:0] PDU_FORWARDED = 32'h14;
  localparam bit [31:0] PDU_ERRORS    = 32'h18;
  localparam bit [31:0] PDU_DROPPED   = 32'h1C;
  localparam bit [31:0] LOOKUP_MAX    = 32'h20;

  function automatic bit [31:0] addr_qctx(int lane, int global_queue, int half);
    return 32'h10000 + 32'h4000 * lane + 8 * global_queue + 4 * half;
  endfunction

  function automatic bit [31:0] addr_qbuf(int lane, int entry, int word);
    return 32'h11000 + 32'h4000 * lane + 32 * entry + 4 * word;
  endfunction

  function automatic bit [31:0] addr_lane(int lane, bit [31:0] offset);
    return 32'h12000 + 32'h4000 * lane + offset;
  endfunction

  function automatic bit [31:0] addr_cctx(int slot, int half);
    return 32'h20000 + 8 * slot + 4 * half;
  endfunction

  function automatic bit [31:0] addr_chain(int global_queue, int half);
    return 32'h28000 + 8 * global_queue + 4 * half;
  endfunction

  // command context fields
  function automatic bit [10:0] cx_queue(bit [63:0] word);
    return word[10:0];
  endfunction

  function automatic bit [4:0] cx_hi(bit [63:0] word);
    return word[15:11];
  endfunction

  function automatic bit [1:0] cx_state(bit [63:0] word);
    return word[17:16];
  endfunction

  function automatic bit [23:0] cx_offset(bit [63:0] word);
    return word[41:18];
  endfunction

  function automatic bit [10:0] cx_next(bit [63:0] word);
    return word[52:42];
  endfunction

  function automatic bit [10:0] cx_prev(bit [63:0] word);
    return word[63:53];
  endfunction

  // CRC32C, reflected polynomial 0x82F63B78
  function automatic bit [31:0] crc32c_step(bit [31:0] crc, bit [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      if (crc[0]) begin
        crc = (crc >> 1) ^ 32'h82F63B78;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic bit [31:0] crc32c_string(string text);
    bit [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc32c_step(crc, text[i]);
    end
    return ~crc;
  endfunction

  // xorshift generator, so that runs repeat on every simulator
  class pve_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // one PDU as the TCP engine hands it over
  class pve_pdu;
    int           id;
    int           lane;
    bit [8:0]     qid;
    byte unsigned b[];
    int           aim;              // code the generator aimed at, -1 for none
    bit           commit_disturbed; // firmware changes the context between lookup and commit
    int           pause_before_last;
    bit           junk_tail;        // drive random bytes past the end on the bus
    byte unsigned tail[];           // those bytes, up to the end of the last beat
    string        note;
    int           tag;              // bench's own reference (command record)
    int           gap_before;       // idle cycles on the source before the first beat
    bit           presented;
    bit           delivered;
    longint       delivered_cycle;
    int           code;
    bit           dropped;
    bit [31:0]    lane_count;       // the lane's PDU_COUNT once this PDU has its verdict

    function new();
      aim = -1;
      tag = -1;
    endfunction

    function bit [7:0] get(int index);
      if (index >= 0 && index < b.size()) begin
        return b[index];
      end
      return 8'h00;
    endfunction

    function void put(int index, bit [7:0] value);
      if (index >= 0 && index < b.size()) begin
        b[index] = value;
      end
    endfunction

    // a byte as it stands on the bus, the last beat's bytes past PLEN included
    function bit [7:0] bus_get(int index);
      if (index >= b.size() && index - b.size() < tail.size()) begin
        return tail[index - b.size()];
      end
      return get(index);
    endfunction

    function bit [31:0] bus_le32(int index);
      return {bus_get(index + 3), bus_get(index + 2), bus_get(index + 1), bus_get(index)};
    endfunction

    function void fill_tail(pve_rng rng);
      junk_tail = 1'b1;
      tail = new[16 * beats() - b.size()];
      foreach (tail[i]) begin
        tail[i] = 8'(rng.next());
      end
    endfunction

    function bit [15:0] le16(int index);
      return {get(index + 1), get(index)};
    endfunction

    function bit [31:0] le32(int index);
      return {get(index + 3), get(index + 2), get(index + 1), get(index)};
    endfunction

    function void put16(int index, bit [15:0] value);
      put(index, value[7:0]);
      put(index + 1, value[15:8]);
    endfunction

    function void put32(int index, bit [31:0] value);
      for (int i = 0; i < 4; i++) begin
        put(index + i, value[8 * i +: 8]);
      end
    endfunction

    function bit [31:0] crc(int start, int length);
      bit [31:0] value = 32'hFFFFFFFF;
      for (int i = 0; i < length; i++) begin
        value = crc32c_step(value, get(start + i));
      end
      return ~value;
    endfunction

    function void seal_hdgst();
      if (b.size() >= 28) begin
        put32(24, crc(0, 24));
      end
    endfunction

    function int beats();
      return (b.size() + 15) / 16;
    endfunction

    function bit [127:0] beat(int index);
      bit [127:0] value = '0;
      for (int i = 0; i < 16; i++) begin
        value[8 * i +: 8] = get(16 * index + i);
      end
      return value;
    endfunction

    function int last_bytes();
      return b.size() - 16 * (beats() - 1);
    endfunction

    function bit [7:0] ptype();
      return get(0);
    endfunction

    function bit [7:0] flags();
      return get(1);
    endfunction

    function bit [15:0] command_id();
      case (get(0))
        TYPE_CAPSULE: return le16(20);
        TYPE_C2HDATA, TYPE_R2T: return le16(8);
        default: return 16'h0;
      endcase
    endfunction

    function string show();
      return $sformatf("pdu %0d lane %0d qid %0d type %02x flags %02x plen %0d cid %04x %s",
                       id, lane, qid, get(0), get(1), le32(4), command_id(), note);
    endfunction
  endclass

  // builders
  function automatic pve_pdu build_c2hdata(pve_rng rng, bit [15:0] cccid, bit [31:0] datao,
                                           int datal, int pdo, bit hdgst, bit ddgst,
                                           bit last_pdu, bit success);
    pve_pdu pdu = new();
    int total = pdo + datal + (ddgst ? 4 : 0);
    pdu.b = new[total];
    pdu.put(0, TYPE_C2HDATA);
    pdu.put(1, (hdgst ? FLAG_HDGSTF : 8'h0) | (ddgst ? FLAG_DDGSTF : 8'h0) |
               (last_pdu ? FLAG_LAST : 8'h0) | (success ? FLAG_SUCCESS : 8'h0));
    pdu.put(2, 8'd24);
    pdu.put(3, pdo[7:0]);
    pdu.put32(4, total);
    pdu.put16(8, cccid);
    pdu.put32(12, datao);
    pdu.put32(16, datal);
    for (int i = 0; i < datal; i++) begin
      pdu.put(pdo + i, 8'(rng.next()));
    end
    if (ddgst) begin
      pdu.put32(pdo + datal, pdu.crc(pdo, datal));
    end
    if (hdgst) begin
      pdu.seal_hdgst();
    end
    return pdu;
  endfunction

  function automatic pve_pdu build_capsule(pve_rng rng, bit [15:0] cid, bit hdgst);
    pve_pdu pdu = new();
    int total = 24 + (hdgst ? 4 : 0);
    bit [31:0] dw0;
    pdu.b = new[total];
    pdu.put(0, TYPE_CAPSULE);
    pdu.put(1, hdgst ? FLAG_HDGSTF : 8'h0);
    pdu.put(2, 8'd24);
    pdu.put(3, 8'd0);
    pdu.put32(4, total);

    // CQE: DW0 never equals the CID, so the command ID must come from bytes 20 and 21
    dw0 = rng.next();
    if (dw0[15:0] == cid) begin
      dw0[15:0] = ~cid;
    end
    pdu.put32(8, dw0);
    pdu.put32(12, rng.next());
    pdu.put16(16, 16'(rng.next()));
    pdu.put16(18, 16'(rng.next()));
    pdu.put16(20, cid);
    pdu.put16(22, 16'(rng.next()) & 16'hFFFE);
    if (hdgst) begin
      pdu.seal_hdgst();
    end
    return pdu;
  endfunction

  function automatic pve_pdu build_r2t(pve_rng rng, bit [15:0] cccid, bit hdgst);
    pve_pdu pdu = new();
    int total = 24 + (hdgst ? 4 : 0);
    pdu.b = new[total];
    pdu.put(0, TYPE_R2T);
    pdu.put(1, hdgst ? FLAG_HDGSTF : 8'h0);
    pdu.put(2, 8'd24);
    pdu.put(3, 8'd0);
    pdu.put32(4, total);
    pdu.put16(8, cccid);
    pdu.put16(10, 16'(rng.next()));
    pdu.put32(12, rng.next() & 32'h00FF_FFF0);
    pdu.put32(16, rng.range(1, 65536));
    if (hdgst) begin
      pdu.seal_hdgst();
    end
    return pdu;
  endfunction

  function automatic pve_pdu build_termreq(pve_rng rng, bit hdgst, int extra);
    pve_pdu pdu = new();
    int total = 24 + (hdgst ? 4 : 0) + extra;
    pdu.b = new[total];
    pdu.put(0, TYPE_TERMREQ);
    pdu.put(1, hdgst ? FLAG_HDGSTF : 8'h0);
    pdu.put(2, 8'd24);
    pdu.put(3, (extra > 0) ? 8'(24 + (hdgst ? 4 : 0)) : 8'd0);
    pdu.put32(4, total);
    pdu.put16(8, 16'h0002);
    pdu.put32(10, rng.next());
    for (int i = 24 + (hdgst ? 4 : 0); i < total; i++) begin
      pdu.put(i, 8'(rng.next()));
    end
    if (hdgst) begin
      pdu.seal_hdgst();
    end
    return pdu;
  endfunction

  // one beat on a dma stream
  class pve_beat;
    bit [127:0] data;
    bit [4:0]   bytes;
    bit         last;
    bit         poison;
    bit [10:0]  slot;
    bit [8:0]   qid;
    bit [23:0]  offset;
    bit [7:0]   ptype;
    bit [3:0]   flags;
    int         pdu_id;
    int         tag;
    bit         ends_command;
    bit [10:0]  command_slot;

    function string show();
      return $sformatf("last %0d bytes %0d poison %0d slot %03x qid %0d offset %06x type %02x flags %x data %032x",
                       last, bytes, poison, slot, qid, offset, ptype, flags, data);
    endfunction
  endclass

  class pve_beat_fifo;
    pve_beat items[$];
  endclass

  class pve_sweep;
    bit [10:0] global_queue;
    int        fixed_events[$];   // slots with an ABORT, in chain order
    bit [15:0] fixed_cids[$];
    bit [1:0]  fixed_states[$];
    int        next_index;
    bit        started;
    bit        done;
    bit        fatal_seen;
    longint    first_event_cycle;
    int        optional_posts[$]; // indices into the model's ambiguous posts

    function new();
      first_event_cycle = -1;
    endfunction
  endclass

  // one event on evt_
  class pve_event;
    bit [3:0]  code;
    bit [10:0] global_queue;
    bit [15:0] cid;
    bit [7:0]  detail;
    int        pdu_id;
    pve_sweep  job;       // the sweep that a fatal event precedes
    int        ambiguous; // index of an ambiguous post, -1 for none

    function new();
      ambiguous = -1;
      pdu_id = -1;
    endfunction

    function string show();
      return $sformatf("code %0d queue %03x cid %04x detail %02x", code, global_queue, cid, detail);
    endfunction

    function bit same(pve_event other);
      return code == other.code && global_queue == other.global_queue && cid == other.cid && detail == other.detail;
    endfunction
  endclass

  class pve_event_fifo;
    pve_event items[$];
  endclass

  // a post that met a quarantine in flight: swept or refused, as the chain unit's order decides
  class pve_ambiguous_post;
    bit [10:0] global_queue;
    bit [15:0] cid;
    int        outcome;   // 0 open, 1 swept, 2 refused
    bit        must_refuse;
    bit        must_sweep;
    pve_sweep  job;
  endclass

  class pve_verdict;
    int  code;
    bit  fatal;
    bit  dropped;
    bit  forwarded;
    int  op;
    bit  applied;
    bit  [15:0] command_id;
    bit  failed_before;
    pve_sweep job;
  endclass

  class pve_model;
    bit [63:0] qctx [4][512];
    bit [63:0] cctx [2048];
    bit [38:0] chain [2048];
    bit        chained [2048];

    bit [31:0] qbuf_mem [4][64][8];
    bit        qbuf_known [4][64];
    int        qbuf_head [4];
    int        qbuf_count [4];

    bit [31:0] pdu_count [4];
    bit [31:0] pdu_forwarded [4];
    bit [31:0] pdu_errors [4];
    bit [31:0] pdu_dropped [4];
    bit [31:0] qbuf_dropped [4];
    bit [31:0] posts;
    bit [31:0] posts_refused;
    bit [31:0] aborts;
    bit [31:0] sweeps;
    bit [31:0] scratch;
    int        evq_depth;
    longint    commits;

    pve_beat_fifo  dma_expect [4];
    pve_event_fifo lane_expect [4];
    pve_event_fifo post_expect;
    pve_sweep      sweep_jobs [$];
    pve_ambiguous_post ambiguous [$];
    int        next_pdu_id;

    function new();
      for (int lane = 0; lane < 4; lane++) begin
        dma_expect[lane] = new();
        lane_expect[lane] = new();
      end
      post_expect = new();
      evq_depth = 16;
      for (int lane = 0; lane < 4; lane++) begin
        for (int entry = 0; entry < 64; entry++) begin
          qbuf_known[lane][entry] = 0;
        end
      end
      reset_core();
      scratch = 0;
    endfunction

    // core reset: tables cleared, quarantine buffer contents kept
    function void reset_core();
      for (int lane = 0; lane < 4; lane++) begin
        for (int global_queue = 0; global_queue < 512; global_queue++) begin
          qctx[lane][global_queue] = 64'd0;
        end
        qbuf_head[lane] = 0;
        qbuf_count[lane] = 0;
        pdu_count[lane] = 0;
        pdu_forwarded[lane] = 0;
        pdu_errors[lane] = 0;
        pdu_dropped[lane] = 0;
        qbuf_dropped[lane] = 0;
        dma_expect[lane].items.delete();
        lane_expect[lane].items.delete();
      end
      for (int slot = 0; slot < 2048; slot++) begin
        cctx[slot] = 64'd0;
        chain[slot] = 39'd0;
        chained[slot] = 0;
      end
      posts = 0;
      posts_refused = 0;
      aborts = 0;
      sweeps = 0;
      commits = 0;
      post_expect.items.delete();
      sweep_jobs.delete();
      ambiguous.delete();
    endfunction

    function void reset_fab();
      scratch = 0;
    endfunction

    function bit [1:0] slot_state(int slot);
      return cx_state(cctx[slot]);
    endfunction

    function bit quarantined_chain(bit [10:0] global_queue);
      return chain[global_queue][23];
    endfunction

    // PDU verdict and its effects, in the lane's PDU order
    function pve_verdict process_pdu(pve_pdu pdu);
      pve_verdict verdict = new();
      int lane = pdu.lane;
      bit [8:0] qid = pdu.qid;
      bit [10:0] global_queue = {lane[1:0], qid};
      bit [63:0] qc = qctx[lane][qid];
      bit [7:0] ptype = pdu.get(0);
      bit [7:0] flags = pdu.get(1);
      bit [7:0] hlen = pdu.get(2);
      bit [7:0] pdo = pdu.get(3);
      bit [31:0] plen = pdu.le32(4);
      bit hd = flags[0];
      bit dd = flags[1];
      bit last_pdu = flags[2];
      bit success = flags[3];
      bit known = (ptype == TYPE_CAPSULE) || (ptype == TYPE_C2HDATA) || (ptype == TYPE_R2T);
      bit [15:0] command_id = pdu.command_id();
      bit [10:0] slot = command_id[10:0];
      bit [63:0] word = cctx[slot];
      bit [31:0] datao = pdu.le32(12);
      bit [31:0] datal = pdu.le32(16);
      int align;
      int code;
      bit pad_bad;
      longint expected_plen;

      pdu.id = next_pdu_id;
      next_pdu_id++;
      verdict.command_id = command_id;
      verdict.op = OP_NONE;
      pdu_count[lane]++;
      pdu.lane_count = pdu_count[lane];

      if (qc[QC_QUARANTINE]) begin
        verdict.dropped = 1;
        pdu_dropped[lane]++;
        return verdict;
      end

      case (qc[9:8])
        2'd0: align = 1;
        2'd1: align = 4;
        2'd2: align = 8;
        default: align = 16;
      endcase

      pad_bad = 0;
      if (ptype == TYPE_C2HDATA) begin
        for (int i = 24 + 4 * hd; i < pdo; i++) begin
          if (pdu.get(i) != 8'h00) begin
            pad_bad = 1;
          end
        end
      end
      expected_plen = longint'(pdo) + longint'(datal) + 4 * dd;

      // first failing check, in the specification's order
      code = CODE_PASS;
      if (!qc[QC_ENABLE]) begin
        code = CODE_DISABLED;
      end else if (qc[QC_HDGST] && pdu.bus_le32(24) != pdu.crc(0, 24)) begin
        code = CODE_HDGST;
      end else if (ptype == TYPE_TERMREQ) begin
        code = CODE_TERMREQ;
      end else if (!known ||
                   (ptype == TYPE_C2HDATA && !qc[QC_ALLOW_DATA]) ||
                   (ptype == TYPE_R2T && !qc[QC_ALLOW_R2T]) ||
                   (ptype == TYPE_CAPSULE && !qc[QC_ALLOW_RESP])) begin
        code = CODE_TYPE;
      end else if (hlen != 8'd24) begin
        code = CODE_HLEN;
      end else if (hd != qc[QC_HDGST] ||
                   (ptype == TYPE_C2HDATA && dd != qc[QC_DDGST]) ||
                   (ptype != TYPE_C2HDATA && (dd || last_pdu || success)) ||
                   (success && !last_pdu)) begin
        code = CODE_FLAGS;
      end else if ((ptype != TYPE_C2HDATA && pdo != 8'd0) ||
                   (ptype == TYPE_C2HDATA && (int'(pdo) < 24 + 4 * hd || (int'(pdo) % align) != 0))) begin
        code = CODE_PDO;
      end else if ((ptype != TYPE_C2HDATA && plen != 32'(24 + 4 * hd)) ||
                   (ptype == TYPE_C2HDATA && (datal == 0 || datal >= 32'h0100_0000 ||
                                              longint'(plen) != expected_plen))) begin
        code = CODE_PLEN;
      end else if (pad_bad) begin
        code = CODE_PAD;
      end else if (cx_queue(word) != global_queue || cx_hi(word) != command_id[15:11] ||
                   !(cx_state(word) == ST_ACTIVE || cx_state(word) == ST_FAILED)) begin
        code = CODE_CMD;
      end else if (ptype == TYPE_C2HDATA && datao != {8'd0, cx_offset(word)}) begin
        code = CODE_OFFSET;
      end else if (ptype == TYPE_C2HDATA && qc[QC_DDGST] &&
                   pdu.le32(int'(pdo) + int'(datal)) != pdu.crc(int'(pdo), int'(datal))) begin
        code = CODE_DDGST;
      end
      verdict.code = code;
      verdict.fatal = (code != CODE_PASS) && (code != CODE_DDGST);

      // forwarding and commit
      if (!verdict.fatal) begin
        bit [1:0] state = cx_state(word);
        bit poison;
        verdict.forwarded = 1;
        verdict.failed_before = (state == ST_FAILED);
        pdu_forwarded[lane]++;
        if (ptype == TYPE_C2HDATA) begin
          if (code == CODE_DDGST) begin
            verdict.op = success ? OP_FAIL_RETIRE : OP_FAIL;
          end else begin
            verdict.op = success ? OP_ADVANCE_RETIRE : OP_ADVANCE;
          end
        end else if (ptype == TYPE_CAPSULE) begin
          verdict.op = OP_RETIRE;
        end
        if (verdict.op != OP_NONE) begin
          commits++;
        end
        verdict.applied = (verdict.op != OP_NONE) && !pdu.commit_disturbed;
        if (verdict.applied) begin
          apply_commit(int'(slot), verdict.op, datal);
        end
        poison = (code == CODE_DDGST) || (verdict.op != OP_NONE && !verdict.applied);
        push_beats(pdu, verdict, poison);
      end

      // error code: event and kept header
      if (code != CODE_PASS) begin
        pve_event event_item = new();
        bit [15:0] event_cid = known ? command_id : 16'h0;
        bit [31:0] verdict_word;
        pdu_errors[lane]++;
        event_item.code = code[3:0];
        event_item.global_queue = global_queue;
        event_item.cid = event_cid;
        event_item.detail = flags;
        event_item.pdu_id = pdu.id;
        verdict_word = {event_cid, 2'b00, qid, verdict.fatal, code[3:0]};
        keep_header(lane, pdu, verdict_word);
        if (verdict.fatal) begin
          qctx[lane][qid][QC_QUARANTINE] = 1;
          verdict.job = sweep(global_queue);
          event_item.job = verdict.job;
        end
        lane_expect[lane].items.push_back(event_item);
      end
      return verdict;
    endfunction

    function void apply_commit(int slot, int op, bit [31:0] length);
      bit [63:0] word = cctx[slot];
      bit [23:0] offset = cx_offset(word);
      if (op == OP_ADVANCE || op == OP_FAIL || op == OP_ADVANCE_RETIRE || op == OP_FAIL_RETIRE) begin
        offset = offset + length[23:0];
      end
      word[41:18] = offset;
      case (op)
        OP_FAIL: word[17:16] = ST_FAILED;
        OP_RETIRE, OP_ADVANCE_RETIRE, OP_FAIL_RETIRE: word[17:16] = ST_RETIRED;
        default: ;
      endcase
      cctx[slot] = word;
    endfunction

    function void push_beats(pve_pdu pdu, pve_verdict verdict, bit poison);
      int lane = pdu.lane;
      bit [7:0] ptype = pdu.get(0);
      bit [7:0] flags = pdu.get(1);
      bit [3:0] descriptor_flags = {1'b0, verdict.failed_before, flags[3], flags[2]};
      bit ends = verdict.applied &&
                 (verdict.op == OP_RETIRE || verdict.op == OP_ADVANCE_RETIRE || verdict.op == OP_FAIL_RETIRE);
      if (ptype == TYPE_C2HDATA) begin
        int pdo = int'(pdu.get(3));
        int datal = pdu.le32(16);
        int count = (datal + 15) / 16;
        for (int index = 0; index < count; index++) begin
          pve_beat beat = new();
          int valid = (index == count - 1) ? datal - 16 * index : 16;
          beat.data = '0;
          for (int i = 0; i < valid; i++) begin
            beat.data[8 * i +: 8] = pdu.get(pdo + 16 * index + i);
          end
          beat.bytes = valid[4:0];
          beat.last = (index == count - 1);
          beat.poison = beat.last && poison;
          if (index == 0) begin
            beat.slot = verdict.command_id[10:0];
            beat.qid = pdu.qid;
            beat.offset = pdu.le32(12) & 32'h00FF_FFFF;
            beat.ptype = ptype;
            beat.flags = descriptor_flags;
          end
          beat.pdu_id = pdu.id;
          beat.tag = pdu.tag;
          beat.ends_command = beat.last && ends;
          beat.command_slot = verdict.command_id[10:0];
          dma_expect[lane].items.push_back(beat);
        end
      end else begin
        pve_beat beat = new();
        for (int i = 0; i < 16; i++) begin
          beat.data[8 * i +: 8] = pdu.get(8 + i);
        end
        beat.bytes = 5'd16;
        beat.last = 1;
        beat.poison = poison;
        beat.slot = verdict.command_id[10:0];
        beat.qid = pdu.qid;
        beat.offset = 24'd0;
        beat.ptype = ptype;
        beat.flags = descriptor_flags;
        beat.pdu_id = pdu.id;
        beat.tag = pdu.tag;
        beat.ends_command = ends;
        beat.command_slot = verdict.command_id[10:0];
        dma_expect[lane].items.push_back(beat);
      end
    endfunction

    function void keep_header(int lane, pve_pdu pdu, bit [31:0] verdict_word);
      int entry;
      if (qbuf_count[lane] == 64) begin
        qbuf_dropped[lane]++;
        return;
      end
      entry = (qbuf_head[lane] + qbuf_count[lane]) % 64;
      for (int word = 0; word < 7; word++) begin
        qbuf_mem[lane][entry][word] = pdu.bus_le32(4 * word);
      end
      qbuf_mem[lane][entry][7] = verdict_word;
      qbuf_known[lane][entry] = 1;
      qbuf_count[lane]++;
    endfunction

    function void qbuf_pop(int lane);
      if (qbuf_count[lane] > 0) begin
        qbuf_head[lane] = (qbuf_head[lane] + 1) % 64;
        qbuf_count[lane]--;
      end
    endfunction

    // the chain unit's sweep, as it will run once the request is taken
    function pve_sweep sweep(bit [10:0] global_queue);
      pve_sweep job = new();
      job.global_queue = global_queue;
      chain[global_queue][23] = 1;
      if (chain[global_queue][22]) begin
        int slot = int'(chain[global_queue][10:0]);
        for (int step = 0; step < 2048; step++) begin
          bit [63:0] word = cctx[slot];
          int next_slot = int'(cx_next(word));
          bit [1:0] state = cx_state(word);
          bit is_tail = (slot == int'(chain[global_queue][21:11]));
          if (cx_queue(word) == global_queue && (state == ST_ACTIVE || state == ST_FAILED)) begin
            job.fixed_events.push_back(slot);
            job.fixed_cids.push_back({cx_hi(word), slot[10:0]});
            job.fixed_states.push_back(state);
            aborts++;
            word[17:16] = ST_FREE;
          end else if (state == ST_RETIRED) begin
            word[17:16] = ST_FREE;
          end
          cctx[slot] = word;
          chained[slot] = 0;
          if (is_tail) begin
            break;
          end
          slot = next_slot;
        end
      end
      chain[global_queue][22] = 0;
      sweeps++;
      sweep_jobs.push_back(job);
      return job;
    endfunction

    function void unlink(int slot);
      bit [10:0] old_queue = cx_queue(cctx[slot]);
      int head = int'(chain[old_queue][10:0]);
      int tail = int'(chain[old_queue][21:11]);
      int prev_slot = int'(cx_prev(cctx[slot]));
      int next_slot = int'(cx_next(cctx[slot]));
      if (slot == head && slot == tail) begin
        chain[old_queue][22] = 0;
      end else if (slot == head) begin
        chain[old_queue][10:0] = next_slot[10:0];
      end else if (slot == tail) begin
        chain[old_queue][21:11] = prev_slot[10:0];
      end else begin
        cctx[prev_slot][52:42] = next_slot[10:0];
        cctx[next_slot][63:53] = prev_slot[10:0];
      end
      chained[slot] = 0;
    endfunction

    // a post once it has taken effect: 0 taken, else the POST_REFUSED detail
    function int post(bit [10:0] global_queue, bit [15:0] cid);
      int slot = int'(cid[10:0]);
      bit [1:0] state = cx_state(cctx[slot]);
      int tail;
      bit [63:0] word;
      posts++;
      if (chain[global_queue][23]) begin
        expect_refusal(global_queue, cid, 1);
        return 1;
      end
      if (state == ST_ACTIVE || state == ST_FAILED) begin
        expect_refusal(global_queue, cid, 2);
        return 2;
      end
      if (state == ST_RETIRED && chained[slot]) begin
        unlink(slot);
      end
      tail = int'(chain[global_queue][21:11]);
      word = cctx[slot];
      word[10:0] = global_queue;
      word[15:11] = cid[15:11];
      word[17:16] = ST_ACTIVE;
      word[41:18] = 24'd0;
      word[63:53] = tail[10:0];
      cctx[slot] = word;
      if (chain[global_queue][22]) begin
        cctx[tail][52:42] = slot[10:0];
      end else begin
        chain[global_queue][10:0] = slot[10:0];
      end
      chain[global_queue][21:11] = slot[10:0];
      chain[global_queue][22] = 1;
      chained[slot] = 1;
      return 0;
    endfunction

    function void expect_refusal(bit [10:0] global_queue, bit [15:0] cid, int detail);
      pve_event event_item = new();
      event_item.code = 4'(EVT_POST_REFUSED);
      event_item.global_queue = global_queue;
      event_item.cid = cid;
      event_item.detail = detail[7:0];
      posts_refused++;
      post_expect.items.push_back(event_item);
    endfunction

    // a post to a queue whose sweep may or may not have been taken before it
    function int post_ambiguous(bit [10:0] global_queue, bit [15:0] cid, pve_sweep job);
      pve_ambiguous_post item = new();
      pve_event event_item = new();
      int index = ambiguous.size();
      item.global_queue = global_queue;
      item.cid = cid;
      item.job = job;
      ambiguous.push_back(item);
      job.optional_posts.push_back(index);
      posts++;
      event_item.code = 4'(EVT_POST_REFUSED);
      event_item.global_queue = global_queue;
      event_item.cid = cid;
      event_item.detail = 8'd1;
      event_item.ambiguous = index;
      post_expect.items.push_back(event_item);
      return index;
    endfunction

    function void resolve_swept(int index);
      pve_ambiguous_post item = ambiguous[index];
      int slot = int'(item.cid[10:0]);
      bit [63:0] word = cctx[slot];
      item.outcome = 1;
      word[10:0] = item.global_queue;
      word[15:11] = item.cid[15:11];
      word[17:16] = ST_FREE;
      word[41:18] = 24'd0;
      cctx[slot] = word;
      aborts++;
    endfunction

    function void resolve_refused(int index);
      ambiguous[index].outcome = 2;
      posts_refused++;
    endfunction

    function pve_sweep find_open_job(bit [10:0] global_queue);
      foreach (sweep_jobs[i]) begin
        if (!sweep_jobs[i].done && sweep_jobs[i].global_queue == global_queue) begin
          return sweep_jobs[i];
        end
      end
      return null;
    endfunction

    // registers: decode, expected read value and compare mask, write effects
    function int decode(bit [31:0] address, output int lane, output int index, output int half);
      lane = 0;
      index = 0;
      half = int'(address[2]);
      if (address == REG_ID || address == REG_STATUS || address == REG_SCRATCH) begin
        return 1;
      end
      if (address >= REG_TOP_STATUS && address <= REG_SWEEPS) begin
        return 2;
      end
      if (address >= 32'h10000 && address < 32'h20000) begin
        bit [31:0] local_address = address - 32'h10000;
        lane = local_address / 32'h4000;
        local_address = local_address % 32'h4000;
        if (local_address < 32'h1000) begin
          index = local_address / 8;
          return 3;
        end
        if (local_address >= 32'h1000 && local_address < 32'h1800) begin
          index = (local_address - 32'h1000) / 32;
          half = ((local_address - 32'h1000) % 32) / 4;
          return 4;
        end
        if (local_address >= 32'h2000 && local_address <= 32'h2020) begin
          index = local_address - 32'h2000;
          return 5;
        end
        return 0;
      end
      if (address >= 32'h20000 && address < 32'h24000) begin
        index = (address - 32'h20000) / 8;
        return 6;
      end
      if (address >= 32'h28000 && address < 32'h2C000) begin
        index = (address - 32'h28000) / 8;
        return 7;
      end
      return 0;
    endfunction

    function bit writable(bit [31:0] address);
      int lane;
      int index;
      int half;
      int kind = decode(address, lane, index, half);
      case (kind)
        1: return address == REG_SCRATCH;
        2: return address >= REG_POSTS;
        3, 6, 7: return 1;
        5: return index != LANE_STATUS && index != QBUF_HEAD;
        default: return 0;
      endcase
    endfunction

    function bit core_side(bit [31:0] address);
      return address >= REG_TOP_STATUS;
    endfunction

    function bit [63:0] cctx_mask(int slot);
      bit [63:0] mask = '1;
      if (!chained[slot]) begin
        mask[63:42] = '0;
      end else begin
        bit [10:0] global_queue = cx_queue(cctx[slot]);
        if (slot == int'(chain[global_queue][10:0])) begin
          mask[63:53] = '0;
        end
        if (slot == int'(chain[global_queue][21:11])) begin
          mask[52:42] = '0;
        end
      end
      return mask;
    endfunction

    // expected value and mask of a read; known = 0 where the value is not modelled
    function void read_expect(bit [31:0] address, output bit [31:0] value, output bit [31:0] mask);
      int lane;
      int index;
      int half;
      int kind = decode(address, lane, index, half);
      value = 0;
      mask = 0;
      case (kind)
        1: begin
          if (address == REG_ID) begin
            value = ID_VALUE;
            mask = '1;
          end else if (address == REG_STATUS) begin
            value = 32'd1;
            mask = 32'd1;
          end else begin
            value = scratch;
            mask = '1;
          end
        end
        2: begin
          case (address)
            REG_TOP_STATUS: begin
              value = 32'd1;
              mask = 32'h0000_0001;
            end
            REG_TOP_CONFIG: begin
              value = evq_depth;
              mask = 32'hFF;
            end
            REG_POSTS: begin
              value = posts;
              mask = '1;
            end
            REG_POSTS_REFUSED: begin
              value = posts_refused;
              mask = '1;
            end
            REG_ABORTS: begin
              value = aborts;
              mask = '1;
            end
            default: begin
              value = sweeps;
              mask = '1;
            end
          endcase
        end
        3: begin
          bit [63:0] word = qctx[lane][index];
          bit [63:0] full_mask = QCTX_COMPARE_MASK;
          value = (half != 0) ? word[63:32] : word[31:0];
          mask = (half != 0) ? full_mask[63:32] : full_mask[31:0];
        end
        4: begin
          if (qbuf_known[lane][index]) begin
            value = qbuf_mem[lane][index][half];
            mask = '1;
          end
        end
        5: begin
          case (index)
            LANE_STATUS: begin
              value = {24'd0, qbuf_count[lane][6:0], 1'b1};
              mask = 32'hFF;
            end
            QBUF_HEAD: begin
              value = qbuf_head[lane];
              mask = 32'h3F;
            end
            QBUF_DROPPED: begin
              value = qbuf_dropped[lane];
              mask = '1;
            end
            PDU_COUNT: begin
              value = pdu_count[lane];
              mask = '1;
            end
            PDU_FORWARDED: begin
              value = pdu_forwarded[lane];
              mask = '1;
            end
            PDU_ERRORS: begin
              value = pdu_errors[lane];
              mask = '1;
            end
            PDU_DROPPED: begin
              value = pdu_dropped[lane];
              mask = '1;
            end
            default: begin
              value = 0;
              mask = 0;
            end
          endcase
        end
        6: begin
          bit [63:0] word = cctx[index];
          bit [63:0] word_mask = cctx_mask(index);
          value = (half != 0) ? word[63:32] : word[31:0];
          mask = (half != 0) ? word_mask[63:32] : word_mask[31:0];
        end
        7: begin
          bit [38:0] word = chain[index];
          if (half != 0) begin
            value = {25'd0, word[38:32]};
            mask = 32'h7F;
          end else begin
            value = word[31:0];
            mask = word[22] ? 32'hFFFF_FFFF : 32'hFFC0_0000;
          end
        end
        default: ;
      endcase
    endfunction

    function void write_effect(bit [31:0] address, bit [31:0] value);
      int lane;
      int index;
      int half;
      int kind = decode(address, lane, index, half);
      case (kind)
        1: scratch = value;
        2: begin
          case (address)
            REG_POSTS: posts = 0;
            REG_POSTS_REFUSED: posts_refused = 0;
            REG_ABORTS: aborts = 0;
            REG_SWEEPS: sweeps = 0;
            default: ;
          endcase
        end
        3: begin
          if (half != 0) begin
            qctx[lane][index][63:32] = value;
          end else begin
            qctx[lane][index][31:0] = value;
          end
        end
        5: begin
          case (index)
            QBUF_POP: qbuf_pop(lane);
            QBUF_DROPPED: qbuf_dropped[lane] = 0;
            PDU_COUNT: pdu_count[lane] = 0;
            PDU_FORWARDED: pdu_forwarded[lane] = 0;
            PDU_ERRORS: pdu_errors[lane] = 0;
            PDU_DROPPED: pdu_dropped[lane] = 0;
            default: ;
          endcase
        end
        6: begin
          if (half != 0) begin
            cctx[index][63:32] = value;
          end else begin
            cctx[index][31:0] = value;
          end
        end
        7: begin
          if (half != 0) begin
            chain[index][38:32] = value[6:0];
          end else begin
            chain[index][31:0] = value;
          end
        end
        default: ;
      endcase
    endfunction
  endclass

endpackage
