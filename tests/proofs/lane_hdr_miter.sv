// Sequential equivalence of lane_hdr and a mutated copy, from reset
module lane_hdr_miter (
    input wire         rst_n,
    input wire         test_mode,
    input wire         beat_valid,
    input wire [127:0] beat_data,
    input wire         beat_first,
    input wire [8:0]   beat_qid,
    input wire [9:0]   queue_word,
    input wire         digest_bad
);

    // clock
    // Without REGULAR_CLOCK the clock is left undriven, so the solver may
    // drive any waveform on it, the regular one included. The clock gates
    // run as the cell's model (a latch open while clk is low, ANDed with
    // clk), and every register behind one is clocked by the gated clock.
    wire clk;

`ifdef REGULAR_CLOCK
    proof_clock clock (
        .clk (clk)
    );
`endif

    // both copies on the same inputs
    wire [127:0] header0       [0:1];
    wire [95:0]  header1       [0:1];
    wire         lookup_push   [0:1];
    wire         lookup_needed [0:1];
    wire [10:0]  lookup_slot   [0:1];
    wire [4:0]   lookup_cid_hi [0:1];
    wire [8:0]   lookup_qid    [0:1];
    wire         record_push   [0:1];
    wire [102:0] record        [0:1];

    lane_hdr original (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_first    (beat_first),
        .beat_qid      (beat_qid),
        .queue_word    (queue_word),
        .digest_bad    (digest_bad),
        .header0       (header0[0]),
        .header1       (header1[0]),
        .lookup_push   (lookup_push[0]),
        .lookup_needed (lookup_needed[0]),
        .lookup_slot   (lookup_slot[0]),
        .lookup_cid_hi (lookup_cid_hi[0]),
        .lookup_qid    (lookup_qid[0]),
        .record_push   (record_push[0]),
        .record        (record[0])
    );

    lane_hdr_mutant mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_first    (beat_first),
        .beat_qid      (beat_qid),
        .queue_word    (queue_word),
        .digest_bad    (digest_bad),
        .header0       (header0[1]),
        .header1       (header1[1]),
        .lookup_push   (lookup_push[1]),
        .lookup_needed (lookup_needed[1]),
        .lookup_slot   (lookup_slot[1]),
        .lookup_cid_hi (lookup_cid_hi[1]),
        .lookup_qid    (lookup_qid[1]),
        .record_push   (record_push[1]),
        .record        (record[1])
    );

    // power-up and reset
    // Both copies power up in one free state, and rst_n is held low for the
    // first 16 rising edges of clk. The ICG latches need no tie, because no
    // register sees a clock edge before the first rising edge of clk, and
    // each latch follows its enable while clk is low.
    reg       started     = 1'b0;
    reg [4:0] reset_edges = 5'd0;

    always @(posedge clk) begin
        started <= 1'b1;
        if (reset_edges != 5'd16) begin
            reset_edges <= reset_edges + 5'd1;
        end
    end

    wire same_registers =
        (original.after_first     == mutant.after_first) &&
        (original.header_qid      == mutant.header_qid) &&
        (original.header0         == mutant.header0) &&
        (original.header1         == mutant.header1) &&
        (original.check_valid     == mutant.check_valid) &&
        (original.result_valid    == mutant.result_valid) &&
        (original.fail_disabled   == mutant.fail_disabled) &&
        (original.digest_enabled  == mutant.digest_enabled) &&
        (original.fail_termreq    == mutant.fail_termreq) &&
        (original.fail_type       == mutant.fail_type) &&
        (original.fail_hlen       == mutant.fail_hlen) &&
        (original.fail_flags      == mutant.fail_flags) &&
        (original.fail_pdo        == mutant.fail_pdo) &&
        (original.fail_plen       == mutant.fail_plen) &&
        (original.pdu_type        == mutant.pdu_type) &&
        (original.pdu_flags       == mutant.pdu_flags) &&
        (original.pdu_qid         == mutant.pdu_qid) &&
        (original.pdu_cid         == mutant.pdu_cid) &&
        (original.pdu_datao       == mutant.pdu_datao) &&
        (original.pdu_datao_high  == mutant.pdu_datao_high) &&
        (original.pdu_datal       == mutant.pdu_datal) &&
        (original.pdu_pdo         == mutant.pdu_pdo) &&
        (original.pdu_quarantined == mutant.pdu_quarantined);

    always_comb begin
        if (!started) begin
            assume (same_registers);
        end
        if (reset_edges != 5'd16) begin
            assume (!rst_n);
        end
    end

    // checks, once reset has ended
    // The capture registers take beats in reset too, so a difference that
    // shows only in reset would hide any later one. With RECORD_ON_PUSH the
    // record is compared only in the cycles of record_push, the only cycles
    // in which lane_cmd takes it.
`ifdef RECORD_ON_PUSH
    wire record_compared = record_push[0];
`else
    wire record_compared = 1'b1;
`endif

    always_comb begin
        if (reset_edges == 5'd16) begin
            assert (header0[0]       == header0[1]);
            assert (header1[0]       == header1[1]);
            assert (lookup_push[0]   == lookup_push[1]);
            assert (lookup_needed[0] == lookup_needed[1]);
            assert (lookup_slot[0]   == lookup_slot[1]);
            assert (lookup_cid_hi[0] == lookup_cid_hi[1]);
            assert (lookup_qid[0]    == lookup_qid[1]);
            assert (record_push[0]   == record_push[1]);
            if (record_compared) begin
                assert (record[0] == record[1]);
            end
        end
    end

endmodule
