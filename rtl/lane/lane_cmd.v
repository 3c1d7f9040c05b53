// Command-context client and verdict pipeline. Lookups leave as soon as a
// PDU's header is in and only read; a PDU that names the same command as the
// PDU before it, while that PDU is still in the lane, makes none and takes the
// context as that PDU leaves it. Verdicts are taken one PDU at a time in PDU
// order: the match stage merges the looked-up word with our commits still in
// flight, the decision stage finishes the checks and releases the PDU's beats,
// and the final verdict sends the commit, the event and, for a fatal PDU, the
// quarantine mark and the sweep request. Every view of a context carries the
// change count of the bank read it rests on and the age of that read, and a
// commit asks for the direct path while its view is young.
module lane_cmd #(
    parameter PDU_MAX     = 9,
    parameter LOOKUP_MAX  = 4,
    parameter VERDICT_MAX = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [1:0]   lane_id,

    // from the header unit
    input  wire         lookup_push,
    input  wire         lookup_needed,
    input  wire [10:0]  lookup_slot,
    input  wire [4:0]   lookup_cid_hi,
    input  wire [8:0]   lookup_qid,
    input  wire         record_push,
    input  wire [102:0] record,

    // from the data digest unit
    input  wire         pad_push,
    input  wire         pad_bad,
    input  wire         digest_push,
    input  wire         digest_bad,

    // first beats entering the pipeline, last beats leaving the delay line
    input  wire         issue_first,
    input  wire [8:0]   issue_qid,
    input  wire         pdu_exit,
    output wire         verdict_take,

    // lookup port
    output reg          lk_valid,
    input  wire         lk_ready,
    output reg  [10:0]  lk_slot,
    input  wire         lk_rsp_valid,
    input  wire [63:0]  lk_rsp_ctx,
    input  wire [7:0]   lk_rsp_count,

    // commit port
    output wire         cm_valid,
    input  wire         cm_ready,
    output wire [2:0]   cm_op,
    output wire [10:0]  cm_slot,
    output wire [4:0]   cm_cid_hi,
    output wire [8:0]   cm_qid,
    output wire [23:0]  cm_length,
    output wire         cm_direct,
    output wire [7:0]   cm_count,
    output wire [21:0]  cm_links,
    output wire [23:0]  cm_offset,
    output wire [1:0]   cm_state,
    input  wire         cm_rsp_valid,
    input  wire         cm_rsp_applied,

    // sweep requests
    output reg          sw_valid,
    input  wire         sw_ready,
    output reg  [8:0]   sw_qid,

    // events
    output wire         ev_valid,
    input  wire         ev_ready,
    output wire [3:0]   ev_code,
    output wire [8:0]   ev_qid,
    output wire [15:0]  ev_cid,
    output wire [7:0]   ev_detail,

    // quarantine mark in the queue context table
    output wire         quarantine_valid,
    output wire [8:0]   quarantine_qid,
    input  wire         quarantine_done,

    // release of the delay line
    output wire         release_empty,
    output wire [90:0]  release_token,
    output wire         final_empty,
    output wire [22:0]  final_token,
    output wire         applied_empty,
    output wire         applied_value,
    input  wire         release_pop,
    input  wire         applied_pop,

    // counters
    output wire         count_pdu,
    output wire         count_forwarded,
    output wire         count_error,
    output wire         count_dropped,
    output reg          latency_valid,
    output reg  [7:0]   latency
);

    // Commits in flight, with their lookups still to be matched; one fewer
    // than the PDUs in flight is enough, so the table never holds up a verdict
    // for good.
    localparam integer ENTRIES   = PDU_MAX - 1;
    localparam integer ENTRY_LAST = ENTRIES - 1;
    localparam [3:0]   ENTRY_END  = ENTRY_LAST[3:0];
    localparam OP_ADVANCE        = 3'd0;
    localparam OP_FAIL           = 3'd1;
    localparam OP_RETIRE         = 3'd2;
    localparam OP_ADVANCE_RETIRE = 3'd3;
    localparam OP_FAIL_RETIRE    = 3'd4;

    // lane number, a static input, registered to keep it off the verdict paths
    reg [1:0] lane;

    always @(posedge clk) begin
        lane <= lane_id;
    end

    // View ages count ticks of 32 cycles from the arrival of the lookup
    // response that a view rests on, up to 2. A view is young, and its
    // commit asks for the direct path, below age 2, so for at most 63 cycles.
    wire age_tick;

    function [1:0] older;
        input [1:0] age;
        input       tick;
        begin
            older = (tick && !age[1]) ? age + 2'd1 : age;
        end
    endfunction

    localparam integer WORD_LAST = LOOKUP_MAX - 1;
    localparam [2:0]   WORD_END  = WORD_LAST[2:0];

    reg [1:0] word_age [0:LOOKUP_MAX-1];
    reg [2:0] word_write;
    reg [2:0] word_read;

    // ------------------------------------------------------------------
    // lookups taken from the PDU before

    // The last header that named a command, and whether its PDU is still in
    // the lane. Headers and exits come in PDU order, so a 4-bit count of each
    // identifies the PDU (at most 11 are in flight).
    reg         named_live;
    reg  [10:0] named_slot;
    reg  [8:0]  named_qid;
    reg  [4:0]  named_cid_hi;
    reg  [3:0]  named_sequence;
    reg  [3:0]  header_count;
    reg  [3:0]  exit_count;

    wire        lookup_skip;
    wire        lookup_wanted;
    wire        named_push;

    assign named_push    = lookup_push && lookup_needed;
    assign lookup_skip   = named_push && named_live
                           && (named_slot == lookup_slot)
                           && (named_qid == lookup_qid)
                           && (named_cid_hi == lookup_cid_hi);
    assign lookup_wanted = lookup_needed && !lookup_skip;

    always @(posedge clk) begin
        if (!rst_n) begin
            named_live   <= 1'b0;
            header_count <= 4'd0;
            exit_count   <= 4'd0;
        end else begin
            header_count <= header_count + {3'd0, lookup_push};
            exit_count   <= exit_count + {3'd0, pdu_exit};
            if (named_push) begin
                named_live <= 1'b1;
            end else if (pdu_exit && (exit_count == named_sequence)) begin
                named_live <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (named_push) begin
            named_slot     <= lookup_slot;
            named_qid      <= lookup_qid;
            named_cid_hi   <= lookup_cid_hi;
            named_sequence <= header_count;
        end
    end

    // ------------------------------------------------------------------
    // lookup requests

    reg  [3:0]  lookups_held;
    reg  [7:0]  cycle;
    reg         response_valid;
    reg  [63:0] response_word;
    reg  [7:0]  response_change_count;

    wire        request_empty;
    wire [11:0] request_head;
    wire        source_valid;
    wire        source_needed;
    wire [10:0] source_slot;
    wire        request_pass;
    wire        request_load;
    wire        lookup_fire;
    wire        lookup_room;
    wire        lookup_consume;
    wire [3:0]  lookups_next;
    wire        stamp_empty;
    wire [7:0]  stamp_head;
    wire        word_empty;
    wire [71:0] word_head;
    wire        word_available;
    wire [63:0] word_source;
    wire [7:0]  word_source_change_count;
    wire [1:0]  word_source_age;
    wire        word_direct;

    assign source_valid  = !request_empty || lookup_push;
    assign source_needed = request_empty ? lookup_wanted : request_head[11];
    assign source_slot   = request_empty ? lookup_slot : request_head[10:0];
    assign lookup_fire   = lk_valid && lk_ready;
    assign lookup_room   = (lookups_held < LOOKUP_MAX);
    assign request_load  = source_valid && source_needed && (!lk_valid || lk_ready) && lookup_room;
    assign request_pass  = (source_valid && !source_needed) || request_load;

    lane_fifo #(
        .WIDTH       (12),
        .DEPTH       (12),
        .INDEX_WIDTH (4)
    ) u_requests (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (lookup_push && !(request_empty && request_pass)),
        .write     (lookup_push),
        .push_data ({lookup_wanted, lookup_slot}),
        .pop       (request_pass && !request_empty),
        .head      (request_head),
        .empty     (request_empty),
        .full      ()
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            lk_valid <= 1'b0;
        end else if (!lk_valid || lk_ready) begin
            lk_valid <= request_load;
        end
    end

    always @(posedge clk) begin
        if (request_load) begin
            lk_slot <= source_slot;
        end
    end

    // lookups loaded and not yet used by a verdict; bounds the responses held
    assign lookups_next = lookups_held + {3'd0, request_load} - {3'd0, lookup_consume};

    always @(posedge clk) begin
        if (!rst_n) begin
            lookups_held <= 4'd0;
        end else begin
            lookups_held <= lookups_next;
        end
    end

    // response register, straight from the port
    always @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= lk_rsp_valid;
        end
    end

    always @(posedge clk) begin
        response_word         <= lk_rsp_ctx;
        response_change_count <= lk_rsp_count;
    end

    assign word_available           = response_valid || !word_empty;
    assign word_source              = word_empty ? response_word : word_head[63:0];
    assign word_source_change_count = word_empty ? response_change_count : word_head[71:64];
    assign word_source_age          = word_empty ? 2'd0 : word_age[word_read];
    assign word_direct              = response_valid && word_empty && lookup_consume;

    lane_fifo #(
        .WIDTH       (72),
        .DEPTH       (LOOKUP_MAX),
        .INDEX_WIDTH (3)
    ) u_words (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (response_valid && !word_direct),
        .write     (response_valid),
        .push_data ({response_change_count, response_word}),
        .pop       (lookup_consume && !word_empty),
        .head      (word_head),
        .empty     (word_empty),
        .full      ()
    );

    // ages of the waiting words, beside the FIFO and with its pointers
    integer waiting;
    always @(posedge clk) begin
        if (!rst_n) begin
            word_write <= 3'd0;
            word_read  <= 3'd0;
        end else begin
            if (response_valid && !word_direct) begin
                word_write <= (word_write == WORD_END) ? 3'd0 : word_write + 3'd1;
            end
            if (lookup_consume && !word_empty) begin
                word_read <= (word_read == WORD_END) ? 3'd0 : word_read + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        for (waiting = 0; waiting < LOOKUP_MAX; waiting = waiting + 1) begin
            if (response_valid && !word_direct && (word_write == waiting[2:0])) begin
                word_age[waiting] <= older(2'd0, age_tick);
            end else begin
                word_age[waiting] <= older(word_age[waiting], age_tick);
            end
        end
    end

    // round trip, from the cycle the request is taken to the response register
    always @(posedge clk) begin
        if (!rst_n) begin
            cycle <= 8'd0;
        end else begin
            cycle <= cycle + 1'b1;
        end
    end

    assign age_tick = (cycle[4:0] == 5'd31);

    // A stamp is written in every cycle in which a request waits in the port
    // register, and the last write is the one at the crossbar's take, which
    // keeps lk_ready off the gate enables. The entry at the write index is
    // free then, because the waiting request and every stamp in the FIFO are
    // lookups loaded and not yet used, of which there are at most LOOKUP_MAX.
    lane_fifo #(
        .WIDTH       (8),
        .DEPTH       (LOOKUP_MAX),
        .INDEX_WIDTH (3)
    ) u_stamps (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (lookup_fire),
        .write     (lk_valid),
        .push_data (cycle),
        .pop       (response_valid && !stamp_empty),
        .head      (stamp_head),
        .empty     (stamp_empty),
        .full      ()
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            latency_valid <= 1'b0;
        end else begin
            latency_valid <= response_valid;
        end
    end

    always @(posedge clk) begin
        latency <= cycle - stamp_head;
    end

    // ------------------------------------------------------------------
    // per-PDU results waiting for the verdict

    wire         record_empty;
    wire [102:0] record_head;
    wire         pad_empty;
    wire         pad_head;
    wire         digest_empty;
    wire         digest_head;
    wire         skip_head;

    lane_fifo #(
        .WIDTH       (103),
        .DEPTH       (12),
        .INDEX_WIDTH (4)
    ) u_records (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (record_push),
        .write     (record_push),
        .push_data (record),
        .pop       (verdict_take),
        .head      (record_head),
        .empty     (record_empty),
        .full      ()
    );

    lane_fifo #(
        .WIDTH       (1),
        .DEPTH       (16),
        .INDEX_WIDTH (4)
    ) u_pads (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (pad_push),
        .write     (pad_push),
        .push_data (pad_bad),
        .pop       (verdict_take),
        .head      (pad_head),
        .empty     (pad_empty),
        .full      ()
    );

    // skip marks, from the header to the match stage
    lane_fifo #(
        .WIDTH       (1),
        .DEPTH       (12),
        .INDEX_WIDTH (4)
    ) u_skips (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (lookup_push),
        .write     (lookup_push),
        .push_data (lookup_skip),
        .pop       (verdict_take),
        .head      (skip_head),
        .empty     (),
        .full      ()
    );

    wire final_now;

    lane_fifo #(
        .WIDTH       (1),
        .DEPTH       (16),
        .INDEX_WIDTH (4)
    ) u_digests (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (digest_push),
        .write     (digest_push),
        .push_data (digest_bad),
        .pop       (final_now),
        .head      (digest_head),
        .empty     (digest_empty),
        .full      ()
    );

    // ------------------------------------------------------------------
    // commits in flight, newest first per slot

    reg  [ENTRIES-1:0] entry_valid;
    reg  [ENTRIES-1:0] entry_latest;
    reg  [ENTRIES-1:0] entry_acked;
    wire [10:0]        entry_slot   [0:ENTRIES-1];
    wire [23:0]        entry_offset [0:ENTRIES-1];
    wire [1:0]         entry_state  [0:ENTRIES-1];
    reg  [3:0]         entry_count  [0:ENTRIES-1];
    wire [7:0]         entry_change_count [0:ENTRIES-1];
    reg  [1:0]         entry_age    [0:ENTRIES-1];
    reg  [3:0]         entry_alloc;
    reg  [3:0]         entry_ack;
    reg  [3:0]         entry_free;

    // quarantine marks whose write is not yet issued
    reg  [1:0]         mark_valid;
    reg  [8:0]         mark_qid   [0:1];
    reg                mark_alloc;
    reg                mark_land;

    // PDUs issued and not yet matched, in issue order, with the queue and
    // whether a quarantine mark covers them
    wire [8:0]               issued_qid     [0:VERDICT_MAX-1];
    reg  [VERDICT_MAX-1:0]   issued_covered;
    reg  [VERDICT_MAX-1:0]   issued_valid;
    reg  [3:0]               issued_write;
    reg  [3:0]               issued_read;

    // commit responses
    reg                commit_response;
    reg                commit_applied;

    // ------------------------------------------------------------------
    // match stage

    wire [8:0]  a_qid;
    wire [10:0] a_slot;
    wire [7:0]  a_type;
    wire        a_needed;
    wire        a_lookup;
    wire        a_key_ok;
    wire        a_ready;
    wire        b_free;
    wire [ENTRIES-1:0] a_match;
    wire        a_found;
    reg  [23:0] a_offset;
    reg  [1:0]  a_state;
    reg  [7:0]  a_change_count;
    reg  [1:0]  a_age;
    wire        a_mark_hit;

    assign a_type   = record_head[11:4];
    assign a_qid    = record_head[28:20];
    assign a_slot   = record_head[39:29];
    assign a_needed = (a_type == 8'h05) || (a_type == 8'h07) || (a_type == 8'h09);

    assign a_lookup       = a_needed && !skip_head;
    assign a_ready        = !record_empty && !pad_empty && (!a_lookup || word_available) && b_free;
    assign verdict_take   = a_ready;
    assign lookup_consume = a_ready && a_lookup;

    // queue and CID[15:11] of the looked-up word
    assign a_key_ok = (word_source[10:0] == {lane, a_qid}) && (word_source[15:11] == record_head[44:40]);

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : gen_match
            assign a_match[entry] = entry_valid[entry] && entry_latest[entry]
                                    && (entry_slot[entry] == a_slot)
                                    && (!entry_acked[entry] || (entry_count[entry] != 4'd0));
        end
    endgenerate

    assign a_found = |a_match;

    integer select;
    always @(*) begin
        a_offset       = 24'd0;
        a_state        = 2'd0;
        a_change_count = 8'd0;
        a_age          = 2'd0;
        for (select = 0; select < ENTRIES; select = select + 1) begin
            a_offset       = a_offset | (entry_offset[select] & {24{a_match[select]}});
            a_state        = a_state | (entry_state[select] & {2{a_match[select]}});
            a_change_count = a_change_count | (entry_change_count[select] & {8{a_match[select]}});
            a_age          = a_age | (entry_age[select] & {2{a_match[select]}});
        end
    end

    assign a_mark_hit = issued_covered[issued_read];

    // ------------------------------------------------------------------
    // decision stage

    reg          b_valid;
    reg          b_released;
    reg  [102:0] b_record;
    reg          b_pad_bad;
    reg  [41:16] b_word;
    reg          b_found;
    reg  [23:0]  b_entry_offset;
    reg  [1:0]   b_entry_state;
    reg          b_mark_hit;
    reg          b_late;
    reg          b_skip;
    reg          b_word_key_ok;
    reg  [21:0]  b_links;
    reg  [7:0]   b_change_count;
    reg  [1:0]   b_age;

    // context as the last PDU that named a command left it
    reg  [23:0]  view_offset;
    reg  [1:0]   view_state;
    reg          view_key_ok;
    reg  [21:0]  view_links;
    reg  [7:0]   view_change_count;
    reg  [1:0]   view_age;

    // the verdict just before, for a match stage that ran beside it
    reg          last_commit;
    reg  [10:0]  last_slot;
    reg  [23:0]  last_offset;
    reg  [1:0]   last_state;
    reg          last_fatal;
    reg  [8:0]   last_qid;
    reg  [7:0]   last_change_count;
    reg  [1:0]   last_age;

    wire [3:0]   b_code_header;
    wire [7:0]   b_type;
    wire [7:0]   b_flags;
    wire [8:0]   b_qid;
    wire [15:0]  b_cid;
    wire [23:0]  b_datao;
    wire         b_datao_high;
    wire [23:0]  b_datal;
    wire [7:0]   b_pdo;
    wire         b_quarantined;
    wire         b_is_response;
    wire         b_is_data;
    wire         b_is_r2t;
    wire         b_needed;
    wire         b_use_last;
    wire [23:0]  b_offset;
    wire [1:0]   b_state;
    wire [21:0]  b_view_links;
    wire [7:0]   b_view_change_count;
    wire [1:0]   b_view_age;
    wire         b_direct;
    wire         b_key_ok;
    wire         b_command_bad;
    wire         b_offset_bad;
    wire         b_dropped;
    wire [3:0]   b_code;
    wire         b_forward;
    wire         b_fatal;
    wire [23:0]  b_new_offset;
    wire         b_digest_bad;
    wire [3:0]   b_final_code;
    wire         b_commit;
    wire [2:0]   b_op;
    wire [1:0]   b_new_state;
    wire         b_event;
    wire [90:0]  b_release;
    wire [22:0]  b_final;

    assign b_code_header = b_record[3:0];
    assign b_type        = b_record[11:4];
    assign b_flags       = b_record[19:12];
    assign b_qid         = b_record[28:20];
    assign b_cid         = b_record[44:29];
    assign b_datao       = b_record[68:45];
    assign b_datao_high  = b_record[69];
    assign b_datal       = b_record[93:70];
    assign b_pdo         = b_record[101:94];
    assign b_quarantined = b_record[102];
    assign b_is_response = (b_type == 8'h05);
    assign b_is_data     = (b_type == 8'h07);
    assign b_is_r2t      = (b_type == 8'h09);
    assign b_needed      = b_is_response || b_is_data || b_is_r2t;

    // context as the lane sees it: the word merged with its own commits
    assign b_use_last = b_late && last_commit && (last_slot == b_cid[10:0]);
    assign b_offset   = b_skip ? view_offset :
                        b_use_last ? last_offset : b_found ? b_entry_offset : b_word[41:18];
    assign b_state    = b_skip ? view_state :
                        b_use_last ? last_state : b_found ? b_entry_state : b_word[17:16];
    assign b_key_ok   = b_skip ? view_key_ok : b_word_key_ok;

    // The links come from our own lookup, or from the PDU before for a PDU
    // that made none; the change count and age come with offset and state.
    assign b_view_links        = b_skip ? view_links : b_links;
    assign b_view_change_count = b_skip ? view_change_count : b_use_last ? last_change_count : b_change_count;
    assign b_view_age          = b_skip ? view_age : b_use_last ? last_age : b_age;
    assign b_direct            = !b_view_age[1];

    assign b_command_bad = b_needed && (!b_key_ok || !((b_state == 2'd1) || (b_state == 2'd2)));
    assign b_offset_bad  = b_is_data && (b_datao_high || (b_datao != b_offset));
    assign b_dropped     = b_quarantined || b_mark_hit || (b_late && last_fatal && (last_qid == b_qid));

    assign b_code = (b_code_header != 4'd0) ? b_code_header :
                    b_pad_bad               ? 4'd9 :
                    b_command_bad           ? 4'd10 :
                    b_offset_bad            ? 4'd11 :
                                              4'd0;

    assign b_forward    = !b_dropped && (b_code == 4'd0);
    assign b_fatal      = !b_dropped && (b_code != 4'd0);
    assign b_new_offset = b_offset + b_datal;

    // final verdict, once the data digest is known
    assign b_digest_bad = b_forward && b_is_data && b_flags[1] && digest_head;
    assign b_final_code = b_fatal ? b_code : b_digest_bad ? 4'd2 : 4'd0;
    assign b_commit     = b_forward && (b_is_data || b_is_response);
    assign b_op         = b_is_response ? OP_RETIRE :
                          b_flags[3]    ? (b_digest_bad ? OP_FAIL_RETIRE : OP_ADVANCE_RETIRE) :
                                          (b_digest_bad ? OP_FAIL : OP_ADVANCE);
    assign b_new_state  = (b_is_response || b_flags[3]) ? 2'd3 : b_digest_bad ? 2'd2 : b_state;
    assign b_event      = (b_final_code != 4'd0);

    assign b_release = {b_datal, b_pdo,
                        1'b0, (b_state == 2'd2), b_flags[3], b_flags[2],
                        b_type, (b_is_data ? b_datao : 24'd0), b_qid, b_cid[10:0],
                        (b_is_response || b_is_r2t), b_is_data, b_forward};
    assign b_final   = {b_cid, b_fatal, b_final_code, b_digest_bad, b_commit};

    // resources for the final verdict
    wire release_full;
    wire final_full;
    wire commit_full;
    wire event_full;
    wire sweep_full;
    wire entries_full;
    wire marks_full;
    wire release_now;
    wire final_ready;
    reg  [1:0] sweep_count;

    assign entries_full = entry_valid[entry_alloc];
    assign marks_full   = mark_valid[mark_alloc];
    assign sweep_full   = (sweep_count == 2'd2);

    assign release_now = b_valid && !b_released && !release_full;
    assign final_ready = !digest_empty && !final_full
                         && !(b_commit && (commit_full || entries_full))
                         && !(b_event && event_full)
                         && !(b_fatal && (sweep_full || marks_full));
    assign final_now   = b_valid && (b_released || release_now) && final_ready;
    assign b_free      = !b_valid || final_now;

    always @(posedge clk) begin
        if (!rst_n) begin
            b_valid    <= 1'b0;
            b_released <= 1'b0;
        end else if (a_ready) begin
            b_valid    <= 1'b1;
            b_released <= 1'b0;
        end else if (final_now) begin
            b_valid    <= 1'b0;
            b_released <= 1'b0;
        end else if (release_now) begin
            b_released <= 1'b1;
        end
    end

    // decision stage registers, loaded once a PDU
    wire decision_clock;

    cell_clock_gate u_decision_gate (
        .clk       (clk),
        .enable    (a_ready),
        .test_mode (test_mode),
        .gated_clk (decision_clock)
    );

    always @(posedge decision_clock) begin
        b_record       <= record_head;
        b_pad_bad      <= pad_head;
        b_word         <= word_source[41:16];
        b_found        <= a_found;
        b_entry_offset <= a_offset;
        b_entry_state  <= a_state;
        b_mark_hit     <= a_mark_hit;
        b_late         <= final_now;
        b_skip         <= a_needed && skip_head;
        b_word_key_ok  <= a_key_ok;
        b_links        <= word_source[63:42];
        b_change_count <= a_found ? a_change_count : word_source_change_count;
    end

    always @(posedge clk) begin
        if (a_ready) begin
            b_age <= older(a_found ? a_age : word_source_age, age_tick);
        end else begin
            b_age <= older(b_age, age_tick);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_commit <= 1'b0;
            last_fatal  <= 1'b0;
        end else if (final_now) begin
            last_commit <= b_commit;
            last_fatal  <= b_fatal;
        end
    end

    // a PDU without a commit leaves the context as it found it
    wire view_clock;

    cell_clock_gate u_view_gate (
        .clk       (clk),
        .enable    (final_now && b_needed),
        .test_mode (test_mode),
        .gated_clk (view_clock)
    );

    always @(posedge view_clock) begin
        view_offset       <= b_commit ? b_new_offset : b_offset;
        view_state        <= b_commit ? b_new_state : b_state;
        view_key_ok       <= b_key_ok;
        view_links        <= b_view_links;
        view_change_count <= b_view_change_count;
    end

    always @(posedge clk) begin
        if (final_now && b_needed) begin
            view_age <= older(b_view_age, age_tick);
        end else begin
            view_age <= older(view_age, age_tick);
        end
    end

    wire last_clock;

    cell_clock_gate u_last_gate (
        .clk       (clk),
        .enable    (final_now),
        .test_mode (test_mode),
        .gated_clk (last_clock)
    );

    always @(posedge last_clock) begin
        last_slot         <= b_cid[10:0];
        last_offset       <= b_new_offset;
        last_state        <= b_new_state;
        last_qid          <= b_qid;
        last_change_count <= b_view_change_count;
    end

    always @(posedge clk) begin
        if (final_now) begin
            last_age <= older(b_view_age, age_tick);
        end else begin
            last_age <= older(last_age, age_tick);
        end
    end

    // ------------------------------------------------------------------
    // tokens for the delay line

    lane_fifo #(
        .WIDTH       (91),
        .DEPTH       (PDU_MAX),
        .INDEX_WIDTH (4)
    ) u_release (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (release_now),
        .write     (release_now),
        .push_data (b_release),
        .pop       (release_pop),
        .head      (release_token),
        .empty     (release_empty),
        .full      (release_full)
    );

    lane_fifo #(
        .WIDTH       (23),
        .DEPTH       (PDU_MAX),
        .INDEX_WIDTH (4)
    ) u_final (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (final_now),
        .write     (final_now),
        .push_data (b_final),
        .pop       (release_pop),
        .head      (final_token),
        .empty     (final_empty),
        .full      (final_full)
    );

    // A commit answer goes straight to the delay line when none is waiting,
    // which takes a cycle off every PDU that commits.
    wire applied_fifo_empty;
    wire applied_fifo_head;

    lane_fifo #(
        .WIDTH       (1),
        .DEPTH       (16),
        .INDEX_WIDTH (4)
    ) u_applied (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (commit_response && !(applied_fifo_empty && applied_pop)),
        .write     (commit_response && !(applied_fifo_empty && applied_pop)),
        .push_data (commit_applied),
        .pop       (applied_pop && !applied_fifo_empty),
        .head      (applied_fifo_head),
        .empty     (applied_fifo_empty),
        .full      ()
    );

    assign applied_empty = applied_fifo_empty && !commit_response;
    assign applied_value = applied_fifo_empty ? commit_applied : applied_fifo_head;

    // ------------------------------------------------------------------
    // commits

    wire [108:0] commit_data;
    wire [108:0] commit_next;
    wire        commit_hold;
    reg  [4:0]  commits_made;

    // A commit does not enter the crossbar in the cycle in which a lookup of
    // ours to the same bank does. Otherwise the commit can take the bank for
    // its two cycles just ahead of the lookup, and with slots that repeat
    // their banks every few PDUs that happens to every lookup.
    assign commit_hold = request_load && (source_slot[3:0] == commit_next[41:38]);
    reg  [4:0]  commits_acked;

    // The commit carries the word it assumes: links, offset and state of the
    // view, with the queue and CID[15:11] that it names.
    lane_outq #(
        .WIDTH       (109),
        .DEPTH       (4),
        .INDEX_WIDTH (2)
    ) u_commits (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (final_now && b_commit),
        .push_data ({b_direct, b_view_change_count, b_view_links, b_offset, b_state,
                     b_op, b_cid[10:0], b_cid[15:11], b_qid, (b_is_data ? b_datal : 24'd0)}),
        .full      (commit_full),
        .out_valid (cm_valid),
        .out_data  (commit_data),
        .out_ready (cm_ready),
        .hold      (commit_hold),
        .next_data (commit_next)
    );

    assign cm_op     = commit_data[51:49];
    assign cm_slot   = commit_data[48:38];
    assign cm_cid_hi = commit_data[37:33];
    assign cm_qid    = commit_data[32:24];
    assign cm_length = commit_data[23:0];
    assign cm_state  = commit_data[53:52];
    assign cm_offset = commit_data[77:54];
    assign cm_links  = commit_data[99:78];
    assign cm_count  = commit_data[107:100];
    assign cm_direct = commit_data[108];

    always @(posedge clk) begin
        if (!rst_n) begin
            commit_response <= 1'b0;
        end else begin
            commit_response <= cm_rsp_valid;
        end
    end

    always @(posedge clk) begin
        commit_applied <= cm_rsp_applied;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            commits_made  <= 5'd0;
            commits_acked <= 5'd0;
        end else begin
            commits_made  <= commits_made + {4'd0, final_now && b_commit};
            commits_acked <= commits_acked + {4'd0, commit_response};
        end
    end

    // entry table
    integer index;
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= {ENTRIES{1'b0}};
            entry_alloc <= 4'd0;
            entry_ack   <= 4'd0;
            entry_free  <= 4'd0;
        end else begin
            for (index = 0; index < ENTRIES; index = index + 1) begin
                if (final_now && b_commit && entry_valid[index] && (entry_slot[index] == b_cid[10:0])) begin
                    entry_latest[index] <= 1'b0;
                end
                if (lookup_consume && entry_acked[index] && (entry_count[index] != 4'd0)) begin
                    entry_count[index] <= entry_count[index] - 1'b1;
                end
            end
            if (commit_response) begin
                entry_acked[entry_ack] <= 1'b1;
                entry_count[entry_ack] <= lookups_next;
                entry_ack              <= (entry_ack == ENTRY_END) ? 4'd0 : entry_ack + 1'b1;
            end
            if (entry_valid[entry_free] && entry_acked[entry_free] && (entry_count[entry_free] == 4'd0)) begin
                entry_valid[entry_free] <= 1'b0;
                entry_free              <= (entry_free == ENTRY_END) ? 4'd0 : entry_free + 1'b1;
            end
            if (final_now && b_commit) begin
                entry_valid[entry_alloc]  <= 1'b1;
                entry_latest[entry_alloc] <= 1'b1;
                entry_acked[entry_alloc]  <= 1'b0;
                entry_alloc               <= (entry_alloc == ENTRY_END) ? 4'd0 : entry_alloc + 1'b1;
            end
        end
    end

    // entry contents, one clock gate an entry
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : gen_entry
            wire        entry_clock;
            reg  [10:0] slot;
            reg  [23:0] offset;
            reg  [1:0]  state;
            reg  [7:0]  change_count;

            cell_clock_gate u_gate (
                .clk       (clk),
                .enable    (final_now && b_commit && (entry_alloc == entry)),
                .test_mode (test_mode),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock) begin
                slot         <= b_cid[10:0];
                offset       <= b_new_offset;
                state        <= b_new_state;
                change_count <= b_view_change_count;
            end

            assign entry_slot[entry]         = slot;
            assign entry_offset[entry]       = offset;
            assign entry_state[entry]        = state;
            assign entry_change_count[entry] = change_count;
        end
    endgenerate

    integer aging;
    always @(posedge clk) begin
        for (aging = 0; aging < ENTRIES; aging = aging + 1) begin
            if (final_now && b_commit && (entry_alloc == aging[3:0])) begin
                entry_age[aging] <= older(b_view_age, age_tick);
            end else begin
                entry_age[aging] <= older(entry_age[aging], age_tick);
            end
        end
    end

    // ------------------------------------------------------------------
    // quarantine marks

    // A PDU is covered by a mark when it was issued before the mark's write
    // and is matched after the mark's final verdict. It learns this when it
    // is issued, from the marks still waiting for their write, or when a mark
    // is taken, from the PDUs still waiting for their match. A mark is freed
    // as its write is issued and never waits for the match stage, which
    // would otherwise deadlock behind a third fatal PDU.
    localparam integer ISSUED_LAST = VERDICT_MAX - 1;
    localparam [3:0]   ISSUED_END  = ISSUED_LAST[3:0];

    wire mark_take;
    wire issue_covered;

    assign quarantine_valid = mark_valid[mark_land];
    assign quarantine_qid   = mark_qid[mark_land];

    assign mark_take     = final_now && b_fatal;
    assign issue_covered = (mark_valid[0] && (mark_qid[0] == issue_qid))
                           || (mark_valid[1] && (mark_qid[1] == issue_qid))
                           || (mark_take && (b_qid == issue_qid));

    always @(posedge clk) begin
        if (!rst_n) begin
            mark_valid <= 2'd0;
            mark_alloc <= 1'b0;
            mark_land  <= 1'b0;
        end else begin
            if (quarantine_done) begin
                mark_valid[mark_land] <= 1'b0;
                mark_land             <= !mark_land;
            end
            if (mark_take) begin
                mark_valid[mark_alloc] <= 1'b1;
                mark_alloc             <= !mark_alloc;
            end
        end
    end

    always @(posedge clk) begin
        if (mark_take) begin
            mark_qid[mark_alloc] <= b_qid;
        end
    end

    // issue-order queue of PDUs not yet matched
    always @(posedge clk) begin
        if (!rst_n) begin
            issued_valid <= {VERDICT_MAX{1'b0}};
            issued_write <= 4'd0;
            issued_read  <= 4'd0;
        end else begin
            if (issue_first) begin
                issued_valid[issued_write] <= 1'b1;
                issued_write               <= (issued_write == ISSUED_END) ? 4'd0 : issued_write + 1'b1;
            end
            if (verdict_take) begin
                issued_valid[issued_read] <= 1'b0;
                issued_read               <= (issued_read == ISSUED_END) ? 4'd0 : issued_read + 1'b1;
            end
        end
    end

    // queue numbers, one clock gate an entry
    generate
        for (entry = 0; entry < VERDICT_MAX; entry = entry + 1) begin : gen_issued
            wire      issued_clock;
            reg [8:0] qid;

            cell_clock_gate u_gate (
                .clk       (clk),
                .enable    (issue_first && (issued_write == entry)),
                .test_mode (test_mode),
                .gated_clk (issued_clock)
            );

            always @(posedge issued_clock) begin
                qid <= issue_qid;
            end

            assign issued_qid[entry] = qid;
        end
    endgenerate

    always @(posedge clk) begin
        for (index = 0; index < VERDICT_MAX; index = index + 1) begin
            if (issue_first && (issued_write == index[3:0])) begin
                issued_covered[index] <= issue_covered;
            end else if (mark_take && issued_valid[index] && (issued_qid[index] == b_qid)) begin
                issued_covered[index] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // events, in PDU order

    reg [4:0] events_made;
    reg [4:0] events_sent;

    wire [36:0] event_data;

    lane_outq #(
        .WIDTH       (37),
        .DEPTH       (4),
        .INDEX_WIDTH (2)
    ) u_events (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (final_now && b_event),
        .push_data ({b_flags, b_cid, b_qid, b_final_code}),
        .full      (event_full),
        .out_valid (ev_valid),
        .out_data  (event_data),
        .out_ready (ev_ready),
        .hold      (1'b0),
        .next_data ()
    );

    assign ev_code   = event_data[3:0];
    assign ev_qid    = event_data[12:4];
    assign ev_cid    = event_data[28:13];
    assign ev_detail = event_data[36:29];

    always @(posedge clk) begin
        if (!rst_n) begin
            events_made <= 5'd0;
            events_sent <= 5'd0;
        end else begin
            events_made <= events_made + {4'd0, final_now && b_event};
            events_sent <= events_sent + {4'd0, ev_valid && ev_ready};
        end
    end

    // ------------------------------------------------------------------
    // sweep requests, after the PDU's event and every earlier commit

    reg [8:0] sweep_qid     [0:1];
    reg [4:0] sweep_commits [0:1];
    reg [4:0] sweep_events  [0:1];
    reg       sweep_read;
    reg       sweep_write;

    wire       sweep_start;
    wire       event_sent;
    wire [4:0] commits_open;
    wire [4:0] events_open;

    // Each request counts down the commits still unacknowledged and the
    // events still unsent ahead of it, its own event included. A difference
    // of free-running counts would wrap once 16 later commits pass it while
    // its event is held, and the request would never leave.
    assign event_sent   = ev_valid && ev_ready;
    assign commits_open = commits_made - commits_acked - {4'd0, commit_response};
    assign events_open  = events_made + 5'd1 - events_sent - {4'd0, event_sent};
    assign sweep_start  = (sweep_count != 2'd0) && (sweep_commits[sweep_read] == 5'd0)
                          && (sweep_events[sweep_read] == 5'd0) && (!sw_valid || sw_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_count <= 2'd0;
            sweep_read  <= 1'b0;
            sweep_write <= 1'b0;
            sw_valid    <= 1'b0;
        end else begin
            sweep_count <= sweep_count + {1'b0, final_now && b_fatal} - {1'b0, sweep_start};
            if (final_now && b_fatal) begin
                sweep_write <= !sweep_write;
            end
            if (sweep_start) begin
                sweep_read <= !sweep_read;
            end
            if (!sw_valid || sw_ready) begin
                sw_valid <= sweep_start;
            end
        end
    end

    integer request;
    always @(posedge clk) begin
        for (request = 0; request < 2; request = request + 1) begin
            if (final_now && b_fatal && (sweep_write == request[0])) begin
                sweep_qid[request]     <= b_qid;
                sweep_commits[request] <= commits_open;
                sweep_events[request]  <= events_open;
            end else begin
                if (commit_response && (sweep_commits[request] != 5'd0)) begin
                    sweep_commits[request] <= sweep_commits[request] - 1'b1;
                end
                if (event_sent && (sweep_events[request] != 5'd0)) begin
                    sweep_events[request] <= sweep_events[request] - 1'b1;
                end
            end
        end
        if (sweep_start) begin
            sw_qid <= sweep_qid[sweep_read];
        end
    end

    // ------------------------------------------------------------------
    // counters

    assign count_pdu       = final_now;
    assign count_forwarded = final_now && b_forward;
    assign count_error     = final_now && b_event;
    assign count_dropped   = final_now && b_dropped;

endmodule
