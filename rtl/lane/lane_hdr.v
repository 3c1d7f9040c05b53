// Header capture and checks. The first two beats of each PDU are captured,
// the command lookup request is formed as the second beat passes, and the
// checks against the queue context run in the next cycle. The first failing
// header check, in the order of the error codes, goes with the PDU's fields
// to the verdict pipeline one cycle later.
module lane_hdr (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // beat register
    input  wire         beat_valid,
    input  wire [127:0] beat_data,
    input  wire         beat_first,
    input  wire [8:0]   beat_qid,

    // queue context, one cycle after the second beat is captured
    input  wire [9:0]   queue_word,

    // header digest, with the record
    input  wire         digest_bad,
    output reg  [127:0] header0,
    output reg  [95:0]  header1,

    // lookup request
    output wire         lookup_push,
    output wire         lookup_needed,
    output wire [10:0]  lookup_slot,
    output wire [4:0]   lookup_cid_hi,
    output wire [8:0]   lookup_qid,

    // header record
    output wire         record_push,
    output wire [102:0] record
);

    reg        after_first;
    reg [8:0]  header_qid;
    reg        check_valid;
    reg        result_valid;

    // check results
    reg        fail_disabled;
    reg        digest_enabled;
    reg        fail_termreq;
    reg        fail_type;
    reg        fail_hlen;
    reg        fail_flags;
    reg        fail_pdo;
    reg        fail_plen;
    reg [7:0]  pdu_type;
    reg [7:0]  pdu_flags;
    reg [8:0]  pdu_qid;
    reg [15:0] pdu_cid;
    reg [23:0] pdu_datao;
    reg        pdu_datao_high;
    reg [23:0] pdu_datal;
    reg [7:0]  pdu_pdo;
    reg        pdu_quarantined;

    wire        second;
    wire        capture_clock0;
    wire        capture_clock1;
    wire [7:0]  type_byte;
    wire [7:0]  flags_byte;
    wire [7:0]  hlen;
    wire [7:0]  pdo;
    wire [31:0] plen;
    wire [15:0] cccid;
    wire [31:0] datao;
    wire [31:0] datal;
    wire [15:0] response_cid;
    wire        is_response;
    wire        is_data;
    wire        is_r2t;
    wire        is_termreq;
    wire        header_digest;
    wire        data_digest;
    wire        last_pdu;
    wire        success;
    wire [7:0]  header_length;
    wire        misaligned;
    wire [24:0] data_end;
    wire [3:0]  code;

    // capture
    assign second = beat_valid && !beat_first && after_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            after_first <= 1'b0;
        end else if (beat_valid) begin
            after_first <= beat_first;
        end
    end

    cell_clock_gate u_gate0 (
        .clk       (clk),
        .enable    (beat_valid && beat_first),
        .test_mode (test_mode),
        .gated_clk (capture_clock0)
    );

    cell_clock_gate u_gate1 (
        .clk       (clk),
        .enable    (second),
        .test_mode (test_mode),
        .gated_clk (capture_clock1)
    );

    always @(posedge capture_clock0) begin
        header0    <= beat_data;
        header_qid <= beat_qid;
    end

    always @(posedge capture_clock1) begin
        header1 <= beat_data[95:0];
    end

    // lookup request, from the first beat and the second beat in flight
    assign type_byte     = header0[7:0];
    assign lookup_push   = second;
    assign lookup_needed = (type_byte == 8'h05) || (type_byte == 8'h07) || (type_byte == 8'h09);
    assign lookup_slot   = (type_byte == 8'h05) ? beat_data[42:32] : header0[74:64];
    assign lookup_cid_hi = (type_byte == 8'h05) ? beat_data[47:43] : header0[79:75];
    assign lookup_qid    = header_qid;

    // fields
    assign flags_byte    = header0[15:8];
    assign hlen          = header0[23:16];
    assign pdo           = header0[31:24];
    assign plen          = header0[63:32];
    assign cccid         = header0[79:64];
    assign datao         = header0[127:96];
    assign datal         = header1[31:0];
    assign response_cid  = header1[47:32];
    assign is_response   = (type_byte == 8'h05);
    assign is_data       = (type_byte == 8'h07);
    assign is_r2t        = (type_byte == 8'h09);
    assign is_termreq    = (type_byte == 8'h03);
    assign header_digest = flags_byte[0];
    assign data_digest   = flags_byte[1];
    assign last_pdu      = flags_byte[2];
    assign success       = flags_byte[3];
    assign header_length = header_digest ? 8'd28 : 8'd24;

    assign misaligned = (queue_word[9:8] == 2'd1) ? (pdo[1:0] != 2'd0) :
                        (queue_word[9:8] == 2'd2) ? (pdo[2:0] != 3'd0) :
                        (queue_word[9:8] == 2'd3) ? (pdo[3:0] != 4'd0) :
                                                    1'b0;

    assign data_end = {17'd0, pdo} + {1'b0, datal[23:0]} + {22'd0, data_digest, 2'd0};

    // checks
    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid  <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            check_valid  <= second;
            result_valid <= check_valid;
        end
    end

    always @(posedge clk) begin
        if (check_valid) begin
            fail_disabled   <= !queue_word[0];
            digest_enabled  <= queue_word[2];
            fail_termreq    <= is_termreq;
            fail_type       <= !(is_response || is_data || is_r2t)
                               || (is_data && !queue_word[4])
                               || (is_r2t && !queue_word[5])
                               || (is_response && !queue_word[6]);
            fail_hlen       <= (hlen != 8'd24);
            fail_flags      <= (header_digest != queue_word[2])
                               || (is_data && (data_digest != queue_word[3]))
                               || ((is_response || is_r2t) && (data_digest || last_pdu || success))
                               || (success && !last_pdu);
            fail_pdo        <= ((is_response || is_r2t) && (pdo != 8'd0))
                               || (is_data && ((pdo < header_length) || misaligned));
            fail_plen       <= ((is_response || is_r2t) && (plen != {24'd0, header_length}))
                               || (is_data && ((datal == 32'd0) || (datal[31:24] != 8'd0)
                                               || (plen != {7'd0, data_end})));
            pdu_type        <= type_byte;
            pdu_flags       <= flags_byte;
            pdu_qid         <= header_qid;
            pdu_cid         <= is_response ? response_cid : (is_data || is_r2t) ? cccid : 16'd0;
            pdu_datao       <= datao[23:0];
            pdu_datao_high  <= (datao[31:24] != 8'd0);
            pdu_datal       <= datal[23:0];
            pdu_pdo         <= pdo;
            pdu_quarantined <= queue_word[1];
        end
    end

    // first failing check
    assign code = fail_disabled                   ? 4'd12 :
                  (digest_enabled && digest_bad)  ? 4'd1 :
                  fail_termreq                    ? 4'd3 :
                  fail_type                       ? 4'd4 :
                  fail_hlen                       ? 4'd5 :
                  fail_flags                      ? 4'd6 :
                  fail_pdo                        ? 4'd7 :
                  fail_plen                       ? 4'd8 :
                                                    4'd0;

    assign record_push = result_valid;
    assign record      = {pdu_quarantined, pdu_pdo, pdu_datal, pdu_datao_high, pdu_datao,
                          pdu_cid, pdu_qid, pdu_flags, pdu_type, code};

endmodule
