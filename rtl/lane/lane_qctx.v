// Queue context table: 512 words of 64 bits in four banks, bank = qid[1:0].
// A PDU reads its word in the cycle after its first beat is issued; that read
// always has its bank. Quarantine marks and firmware accesses go through one
// read-modify-write engine that takes a bank only in a cycle the PDU read
// leaves free. After reset every word is written with zero, 128 cycles.
module lane_qctx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    output reg         ready,

    // PDU read
    input  wire        issue_first,
    input  wire [8:0]  issue_qid,
    output reg  [9:0]  pdu_word,

    // quarantine mark; done in the cycle the write is issued
    input  wire        quarantine_valid,
    input  wire [8:0]  quarantine_qid,
    output wire        quarantine_done,

    // firmware access to one half of a word
    input  wire        firmware_valid,
    input  wire        firmware_write,
    input  wire [8:0]  firmware_queue,
    input  wire        firmware_half,
    input  wire [31:0] firmware_wdata,
    output wire        firmware_accept,
    output reg         firmware_done,
    output reg  [31:0] firmware_rdata
);

    localparam IDLE   = 3'd0;
    localparam READ   = 3'd1;
    localparam WAIT   = 3'd2;
    localparam DATA   = 3'd3;
    localparam MODIFY = 3'd4;

    reg [3:0]  bank_ce;
    reg [3:0]  bank_we;
    reg [6:0]  bank_addr [0:3];
    reg [63:0] bank_wdata;
    reg [6:0]  clear_index;
    reg        clearing;

    reg [2:0]  state;
    reg        op_quarantine;
    reg        op_write;
    reg [8:0]  op_queue;
    reg        op_half;
    reg [31:0] op_wdata;
    reg [63:0] op_word;

    reg        pdu_read1;
    reg [1:0]  pdu_bank1;
    reg        pdu_read2;
    reg [1:0]  pdu_bank2;

    wire [63:0] bank_rdata [0:3];
    wire [1:0]  op_bank;
    wire        op_bank_free;
    wire        read_issue;
    wire        write_issue;
    wire [63:0] modified_word;

    // Each bank is clocked only in cycles with an access, because the macro's
    // view charges a whole access to every clock edge, ce_in low or high. Its
    // read data then holds until the next access.
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
            wire sram_clk;

            cell_clock_gate u_sram_gate (
                .clk       (clk),
                .enable    (bank_ce[bank]),
                .test_mode (test_mode),
                .gated_clk (sram_clk)
            );

            sram_128x64 u_sram (
                .clk   (sram_clk),
                .ce    (bank_ce[bank]),
                .we    (bank_we[bank]),
                .addr  (bank_addr[bank]),
                .wdata (bank_wdata),
                .rdata (bank_rdata[bank])
            );
        end
    endgenerate

    // engine bank arbitration: the PDU read wins
    assign op_bank      = op_queue[1:0];
    assign op_bank_free = !(issue_first && (issue_qid[1:0] == op_bank));
    assign read_issue   = (state == READ) && op_bank_free;
    assign write_issue  = (state == MODIFY) && (op_quarantine || op_write) && op_bank_free;

    assign quarantine_done = write_issue && op_quarantine;
    assign firmware_accept = (state == IDLE) && !clearing && !quarantine_valid && firmware_valid;

    assign modified_word = op_quarantine ? (op_word | 64'd2) :
                           op_half       ? {op_wdata, op_word[31:0]} :
                                           {op_word[63:32], op_wdata};

    // bank input registers
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : gen_input
            wire pdu_read;
            wire engine_access;

            assign pdu_read      = issue_first && (issue_qid[1:0] == bank);
            assign engine_access = (read_issue || write_issue) && (op_bank == bank);

            always @(posedge clk) begin
                if (!rst_n) begin
                    bank_ce[bank] <= 1'b0;
                    bank_we[bank] <= 1'b0;
                end else begin
                    bank_ce[bank] <= clearing || pdu_read || engine_access;
                    bank_we[bank] <= clearing || (!pdu_read && engine_access && write_issue);
                end
            end

            always @(posedge clk) begin
                if (clearing) begin
                    bank_addr[bank] <= clear_index;
                end else if (pdu_read) begin
                    bank_addr[bank] <= issue_qid[8:2];
                end else if (engine_access) begin
                    bank_addr[bank] <= op_queue[8:2];
                end
            end
        end
    endgenerate

    wire wdata_clock;

    cell_clock_gate u_wdata_gate (
        .clk       (clk),
        .enable    (clearing || write_issue),
        .test_mode (test_mode),
        .gated_clk (wdata_clock)
    );

    always @(posedge wdata_clock) begin
        bank_wdata <= clearing ? 64'd0 : modified_word;
    end

    // clearing after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            clearing    <= 1'b1;
            clear_index <= 7'd0;
            ready       <= 1'b0;
        end else if (clearing) begin
            clear_index <= clear_index + 1'b1;
            if (clear_index == 7'd127) begin
                clearing <= 1'b0;
                ready    <= 1'b1;
            end
        end
    end

    // PDU read data, registered at the macro outputs
    always @(posedge clk) begin
        if (!rst_n) begin
            pdu_read1 <= 1'b0;
            pdu_read2 <= 1'b0;
        end else begin
            pdu_read1 <= issue_first && !clearing;
            pdu_read2 <= pdu_read1;
        end
    end

    always @(posedge clk) begin
        pdu_bank1 <= issue_qid[1:0];
        pdu_bank2 <= pdu_bank1;
        if (pdu_read2) begin
            pdu_word <= bank_rdata[pdu_bank2][9:0];
        end
    end

    // read-modify-write engine
    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            firmware_done <= 1'b0;
        end else begin
            firmware_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (!clearing && (quarantine_valid || firmware_valid)) begin
                        state <= READ;
                    end
                end
                READ: begin
                    if (op_bank_free) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    state <= DATA;
                end
                DATA: begin
                    state <= MODIFY;
                end
                MODIFY: begin
                    if (!(op_quarantine || op_write)) begin
                        state         <= IDLE;
                        firmware_done <= 1'b1;
                    end else if (op_bank_free) begin
                        state         <= IDLE;
                        firmware_done <= !op_quarantine;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == IDLE) begin
            op_quarantine <= quarantine_valid;
            op_write      <= firmware_write;
            op_queue      <= quarantine_valid ? quarantine_qid : firmware_queue;
            op_half       <= firmware_half;
            op_wdata      <= firmware_wdata;
        end
    end

    // read word and firmware answer
    wire word_clock;
    wire answer_clock;

    cell_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (state == DATA),
        .test_mode (test_mode),
        .gated_clk (word_clock)
    );

    cell_clock_gate u_answer_gate (
        .clk       (clk),
        .enable    ((state == MODIFY) && !(op_quarantine || op_write)),
        .test_mode (test_mode),
        .gated_clk (answer_clock)
    );

    always @(posedge word_clock) begin
        op_word <= bank_rdata[op_bank];
    end

    always @(posedge answer_clock) begin
        firmware_rdata <= op_half ? op_word[63:32] : op_word[31:0];
    end

endmodule
