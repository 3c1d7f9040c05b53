// Sequential equivalence of lane_qctx and a mutated copy, from reset
module lane_qctx_miter (
    input wire        rst_n,
    input wire        test_mode,
    input wire        issue_first,
    input wire [8:0]  issue_qid,
    input wire        quarantine_valid,
    input wire [8:0]  quarantine_qid,
    input wire        firmware_valid,
    input wire        firmware_write,
    input wire [8:0]  firmware_queue,
    input wire        firmware_half,
    input wire [31:0] firmware_wdata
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
    wire        ready           [0:1];
    wire [9:0]  pdu_word        [0:1];
    wire        quarantine_done [0:1];
    wire        firmware_accept [0:1];
    wire        firmware_done   [0:1];
    wire [31:0] firmware_rdata  [0:1];

    lane_qctx original (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .ready            (ready[0]),
        .issue_first      (issue_first),
        .issue_qid        (issue_qid),
        .pdu_word         (pdu_word[0]),
        .quarantine_valid (quarantine_valid),
        .quarantine_qid   (quarantine_qid),
        .quarantine_done  (quarantine_done[0]),
        .firmware_valid   (firmware_valid),
        .firmware_write   (firmware_write),
        .firmware_queue   (firmware_queue),
        .firmware_half    (firmware_half),
        .firmware_wdata   (firmware_wdata),
        .firmware_accept  (firmware_accept[0]),
        .firmware_done    (firmware_done[0]),
        .firmware_rdata   (firmware_rdata[0])
    );

    lane_qctx_mutant mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .ready            (ready[1]),
        .issue_first      (issue_first),
        .issue_qid        (issue_qid),
        .pdu_word         (pdu_word[1]),
        .quarantine_valid (quarantine_valid),
        .quarantine_qid   (quarantine_qid),
        .quarantine_done  (quarantine_done[1]),
        .firmware_valid   (firmware_valid),
        .firmware_write   (firmware_write),
        .firmware_queue   (firmware_queue),
        .firmware_half    (firmware_half),
        .firmware_wdata   (firmware_wdata),
        .firmware_accept  (firmware_accept[1]),
        .firmware_done    (firmware_done[1]),
        .firmware_rdata   (firmware_rdata[1])
    );

    // power-up and reset
    // Both copies power up in one free state, and rst_n is held low for the
    // first 16 rising edges of clk. The ICG latches need no tie, because no
    // register sees a clock edge before the first rising edge of clk, and
    // each latch follows its enable while clk is low.
    reg       started     = 1'b0;
    reg [4:0] reset_edges = 5'd0;

    // a free constant for STATIC_TEST_MODE
    reg       test_mode_held;

    always @(posedge clk) begin
        test_mode_held <= test_mode_held;
    end

    always @(posedge clk) begin
        started <= 1'b1;
        if (reset_edges != 5'd16) begin
            reset_edges <= reset_edges + 5'd1;
        end
    end

    wire same_registers =
        (original.ready          == mutant.ready) &&
        (original.pdu_word       == mutant.pdu_word) &&
        (original.firmware_done  == mutant.firmware_done) &&
        (original.firmware_rdata == mutant.firmware_rdata) &&
        (original.bank_ce        == mutant.bank_ce) &&
        (original.bank_we        == mutant.bank_we) &&
        (original.bank_addr[0]   == mutant.bank_addr[0]) &&
        (original.bank_addr[1]   == mutant.bank_addr[1]) &&
        (original.bank_addr[2]   == mutant.bank_addr[2]) &&
        (original.bank_addr[3]   == mutant.bank_addr[3]) &&
        (original.bank_wdata     == mutant.bank_wdata) &&
        (original.clear_index    == mutant.clear_index) &&
        (original.clearing       == mutant.clearing) &&
        (original.state          == mutant.state) &&
        (original.op_quarantine  == mutant.op_quarantine) &&
        (original.op_write       == mutant.op_write) &&
        (original.op_queue       == mutant.op_queue) &&
        (original.op_half        == mutant.op_half) &&
        (original.op_wdata       == mutant.op_wdata) &&
        (original.op_word        == mutant.op_word) &&
        (original.pdu_read1      == mutant.pdu_read1) &&
        (original.pdu_bank1      == mutant.pdu_bank1) &&
        (original.pdu_read2      == mutant.pdu_read2) &&
        (original.pdu_bank2      == mutant.pdu_bank2) &&
        (original.gen_bank[0].u_sram.u_macro.rd_out == mutant.gen_bank[0].u_sram.u_macro.rd_out) &&
        (original.gen_bank[1].u_sram.u_macro.rd_out == mutant.gen_bank[1].u_sram.u_macro.rd_out) &&
        (original.gen_bank[2].u_sram.u_macro.rd_out == mutant.gen_bank[2].u_sram.u_macro.rd_out) &&
        (original.gen_bank[3].u_sram.u_macro.rd_out == mutant.gen_bank[3].u_sram.u_macro.rd_out);

    always_comb begin
        if (!started) begin
            assume (same_registers);
        end
        if (reset_edges != 5'd16) begin
            assume (!rst_n);
        end
`ifdef FUNCTIONAL_MODE
        assume (!test_mode);
`endif
`ifdef STATIC_TEST_MODE
        assume (test_mode == test_mode_held);
`endif
    end

    // macro ports
    // Both copies read one memory, so an access of the same address in the
    // same cycle returns the same word. The contents stay the same in both
    // only while the writes are the same, which is checked below. Note that
    // two reads of one address in different cycles return free words, so a
    // register that samples a macro output outside the cycle after its own
    // read (in a cycle with test_mode high) can differ here where the memory
    // would give the same word twice.
    //
    // A clock edge without an access happens in test mode only, and the
    // macro model gives x. By default both copies get the same unknown word
    // when neither accesses the bank, and words free of each other when one
    // copy reads and the other does not. With ORIGINAL_X_DONT_CARE the x of
    // the original takes the value of the mutant's word in that cycle, as an
    // equivalence check treats x in its reference, so the proof then shows
    // that the mutant differs from the original at most where the original
    // is unknown.
`ifdef ORIGINAL_X_DONT_CARE
    `define UNKNOWN_WORD(bank) \
            if (!original.gen_bank[bank].u_sram.u_macro.ce_in) begin \
                assume (original.gen_bank[bank].u_sram.u_macro.unknown_word == \
                        (mutant.gen_bank[bank].u_sram.u_macro.ce_in ? mutant.gen_bank[bank].u_sram.u_macro.read_word : \
                                                                      mutant.gen_bank[bank].u_sram.u_macro.unknown_word)); \
            end
`else
    `define UNKNOWN_WORD(bank) \
            if (!original.gen_bank[bank].u_sram.u_macro.ce_in && !mutant.gen_bank[bank].u_sram.u_macro.ce_in) begin \
                assume (original.gen_bank[bank].u_sram.u_macro.unknown_word == mutant.gen_bank[bank].u_sram.u_macro.unknown_word); \
            end
`endif

    `define MACRO_PORTS(bank) \
        always_comb begin \
            if (original.gen_bank[bank].u_sram.u_macro.ce_in && mutant.gen_bank[bank].u_sram.u_macro.ce_in && \
                (original.gen_bank[bank].u_sram.u_macro.addr_in == mutant.gen_bank[bank].u_sram.u_macro.addr_in)) begin \
                assume (original.gen_bank[bank].u_sram.u_macro.read_word == mutant.gen_bank[bank].u_sram.u_macro.read_word); \
            end \
            `UNKNOWN_WORD(bank) \
            write_same[bank] = \
                ((original.gen_bank[bank].u_sram.u_macro.ce_in && original.gen_bank[bank].u_sram.u_macro.we_in) == \
                 (mutant.gen_bank[bank].u_sram.u_macro.ce_in && mutant.gen_bank[bank].u_sram.u_macro.we_in)) && \
                (!(original.gen_bank[bank].u_sram.u_macro.ce_in && original.gen_bank[bank].u_sram.u_macro.we_in) || \
                 ((original.gen_bank[bank].u_sram.u_macro.addr_in == mutant.gen_bank[bank].u_sram.u_macro.addr_in) && \
                  (original.gen_bank[bank].u_sram.u_macro.wd_in == mutant.gen_bank[bank].u_sram.u_macro.wd_in))); \
        end

    reg [3:0] write_same;

    `MACRO_PORTS(0)
    `MACRO_PORTS(1)
    `MACRO_PORTS(2)
    `MACRO_PORTS(3)

    // checks, from power-up
    // The write ports must agree from power-up, because the tie of the read
    // words rests on them.
    always_comb begin
        assert (write_same[0]);
        assert (write_same[1]);
        assert (write_same[2]);
        assert (write_same[3]);
        assert (ready[0]           == ready[1]);
        assert (pdu_word[0]        == pdu_word[1]);
        assert (quarantine_done[0] == quarantine_done[1]);
        assert (firmware_accept[0] == firmware_accept[1]);
        assert (firmware_done[0]   == firmware_done[1]);
        assert (firmware_rdata[0]  == firmware_rdata[1]);
    end

endmodule
