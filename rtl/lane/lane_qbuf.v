// Quarantine buffer: a ring of 64 entries of 32 bytes in one macro. The first
// two beats of every PDU are captured as they leave the delay line; when the
// PDU's last beat carries an error code, PDU bytes 0 to 27 and the verdict
// word are written at the ring's tail, or counted as dropped when it is full.
module lane_qbuf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // beats leaving the delay line
    input  wire         beat_take,
    input  wire [127:0] beat_data,
    input  wire         beat_first,
    input  wire         beat_last,
    input  wire [8:0]   beat_qid,
    input  wire [20:0]  beat_verdict,

    // firmware
    input  wire         pop,
    input  wire         read_valid,
    input  wire [5:0]   read_entry,
    input  wire [2:0]   read_word,
    output wire         read_accept,
    output reg          read_done,
    output reg  [31:0]  read_data,

    // status
    output reg  [5:0]   head,
    output reg  [6:0]   used,
    output wire         dropped
);

    reg [127:0] entry_header0;
    reg [95:0]  entry_header1;
    reg [31:0]  entry_verdict;
    reg         after_first;
    reg         sram_ce;
    reg         sram_we;
    reg [5:0]   sram_addr;
    reg         read_pending1;
    reg         read_pending2;
    reg [2:0]   word_pending1;
    reg [2:0]   word_pending2;

    wire         capture_clock0;
    wire         capture_clock1;
    wire         second;
    wire [3:0]   code;
    wire         store;
    wire         pop_taken;
    wire [6:0]   used_after_pop;
    wire         write;
    wire [255:0] sram_rdata;

    assign second = beat_take && !beat_first && after_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            after_first <= 1'b0;
        end else if (beat_take) begin
            after_first <= beat_first;
        end
    end

    // header capture
    cell_clock_gate u_gate0 (
        .clk       (clk),
        .enable    (beat_take && beat_first),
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
        entry_header0 <= beat_data;
    end

    always @(posedge capture_clock1) begin
        entry_header1 <= beat_data[95:0];
    end

    // verdict word: code, fatal, qid, command ID
    assign code  = beat_verdict[3:0];
    assign store = beat_take && beat_last && (code != 4'd0);

    wire verdict_clock;

    cell_clock_gate u_verdict_gate (
        .clk       (clk),
        .enable    (store),
        .test_mode (test_mode),
        .gated_clk (verdict_clock)
    );

    always @(posedge verdict_clock) begin
        entry_verdict <= {beat_verdict[20:5], 2'b00, beat_qid, beat_verdict[4], code};
    end

    // ring; a pop in the same cycle as a new header is taken first
    assign pop_taken      = pop && (used != 7'd0);
    assign used_after_pop = used - {6'd0, pop_taken};
    assign write          = store && (used_after_pop != 7'd64);
    assign dropped        = store && (used_after_pop == 7'd64);
    assign read_accept    = read_valid && !write;

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 6'd0;
            used <= 7'd0;
        end else begin
            head <= head + {5'd0, pop_taken};
            used <= used_after_pop + {6'd0, write};
        end
    end

    // macro
    always @(posedge clk) begin
        if (!rst_n) begin
            sram_ce <= 1'b0;
            sram_we <= 1'b0;
        end else begin
            sram_ce <= write || read_accept;
            sram_we <= write;
        end
    end

    always @(posedge clk) begin
        if (write) begin
            sram_addr <= head + used[5:0];
        end else if (read_accept) begin
            sram_addr <= read_entry;
        end
    end

    // macro clocked only in cycles with an access, as the context banks are
    wire sram_clk;

    cell_clock_gate u_sram_gate (
        .clk       (clk),
        .enable    (sram_ce),
        .test_mode (test_mode),
        .gated_clk (sram_clk)
    );

    sram_64x256 u_sram (
        .clk   (sram_clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata ({entry_verdict, entry_header1, entry_header0}),
        .rdata (sram_rdata)
    );

    // firmware read, one word of the entry
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending1 <= 1'b0;
            read_pending2 <= 1'b0;
            read_done     <= 1'b0;
        end else begin
            read_pending1 <= read_accept;
            read_pending2 <= read_pending1;
            read_done     <= read_pending2;
        end
    end

    always @(posedge clk) begin
        word_pending1 <= read_word;
        word_pending2 <= word_pending1;
    end

    wire read_clock;

    cell_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_pending2),
        .test_mode (test_mode),
        .gated_clk (read_clock)
    );

    always @(posedge read_clock) begin
        read_data <= sram_rdata[32*word_pending2 +: 32];
    end

endmodule
