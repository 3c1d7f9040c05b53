// Chain unit. It owns the per-queue command chains: head and tail of every
// global queue in the 2048 x 39 table, the links in the command contexts.
// Posts, sweep requests and firmware accesses to the table run one at a time
// in arrival order, each as a sequence of table accesses and crossbar
// requests; the sweep walks a quarantined queue's chain, aborting and freeing
// every slot. After reset the table is cleared, one word a cycle.
module top_chain (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,
    output wire             clear_done,
    output wire             busy,
    output wire             sweeping,
    output wire             quiet_next,

    // posts from the command port
    input  wire             post_valid,
    input  wire [10:0]      post_queue,
    input  wire [15:0]      post_cid,
    output reg              post_take,
    output reg              post_refused,

    // sweep requests, one waiting per lane
    input  wire [3:0]       sweep_valid,
    output reg  [3:0]       sweep_ready,
    input  wire [3:0]       lane_events_next,
    input  wire [4*9-1:0]   sweep_qid,
    output reg              sweep_finished,

    // firmware access to a chain word, held by the bridge until done
    input  wire             firmware_request,
    input  wire             firmware_write,
    input  wire             firmware_half,
    input  wire [10:0]      firmware_queue,
    input  wire [31:0]      firmware_data,
    output reg              firmware_done,
    output reg  [31:0]      firmware_read,

    // crossbar requester
    output reg              xbar_load,
    output reg  [3:0]       xbar_op,
    output reg  [10:0]      xbar_slot,
    output reg  [10:0]      xbar_queue,
    output reg  [4:0]       xbar_cid_hi,
    output reg  [10:0]      xbar_link,
    input  wire             xbar_rsp_valid,
    input  wire             xbar_rsp_applied,
    input  wire [39:0]      xbar_rsp_word,

    // events
    output reg              event_valid,
    input  wire             event_ready,
    output reg  [3:0]       event_code,
    output reg  [10:0]      event_queue,
    output reg  [15:0]      event_cid,
    output reg  [7:0]       event_detail,
    output reg              abort_raised
);

    localparam OP_CLAIM     = 4'd1;
    localparam OP_LINK_NEXT = 4'd2;
    localparam OP_LINK_PREV = 4'd3;
    localparam OP_ABORT     = 4'd4;

    localparam ACTIVE  = 2'd1;
    localparam FAILED  = 2'd2;
    localparam RETIRED = 2'd3;

    localparam EVENT_ABORT        = 4'd13;
    localparam EVENT_SWEEP_DONE   = 4'd14;
    localparam EVENT_POST_REFUSED = 4'd15;

    localparam IDLE            = 5'd0;
    localparam CLEAR           = 5'd1;
    localparam POST_READ       = 5'd2;
    localparam POST_TABLE      = 5'd3;
    localparam POST_CHECK      = 5'd4;
    localparam POST_CLAIM      = 5'd5;
    localparam POST_LINK       = 5'd6;
    localparam POST_WRITE      = 5'd7;
    localparam UNLINK_READ     = 5'd8;
    localparam UNLINK_TABLE    = 5'd9;
    localparam UNLINK_EDIT     = 5'd10;
    localparam UNLINK_NEXT     = 5'd11;
    localparam UNLINK_PREV     = 5'd12;
    localparam UNLINK_WRITE    = 5'd13;
    localparam UNLINK_FREE     = 5'd14;
    localparam UNLINK_FREED    = 5'd15;
    localparam REFUSE          = 5'd16;
    localparam SWEEP_READ      = 5'd17;
    localparam SWEEP_TABLE     = 5'd18;
    localparam SWEEP_MARK      = 5'd19;
    localparam SWEEP_ABORT     = 5'd20;
    localparam SWEEP_WAIT      = 5'd21;
    localparam SWEEP_END       = 5'd22;
    localparam FIRMWARE_READ   = 5'd23;
    localparam FIRMWARE_TABLE  = 5'd24;
    localparam FIRMWARE_ANSWER = 5'd25;

    integer source;
    integer other;

    reg [4:0]  state;
    reg [4:0]  state_next;
    reg [10:0] clear_count;

    // job registers
    reg [10:0] job_queue;
    reg [15:0] job_cid;
    reg [10:0] table_queue;
    reg [38:0] table_word;
    reg [1:0]  refuse_detail;
    reg [10:0] cursor;

    // context word returned by CLAIM
    reg [10:0] word_queue;
    reg [10:0] word_next;
    reg [10:0] word_prev;

    wire [10:0] slot;
    wire [10:0] table_head;
    wire [10:0] table_tail;
    wire        table_nonempty;
    wire        table_quarantined;

    assign slot = job_cid[10:0];
    assign table_head = table_word[10:0];
    assign table_tail = table_word[21:11];
    assign table_nonempty = table_word[22];
    assign table_quarantined = table_word[23];

    wire [10:0] response_queue;
    wire [4:0]  response_cid_hi;
    wire [1:0]  response_state;
    wire [10:0] response_next;
    wire [10:0] response_prev;
    wire        response_live;

    assign response_queue = xbar_rsp_word[10:0];
    assign response_cid_hi = xbar_rsp_word[15:11];
    assign response_state = xbar_rsp_word[17:16];
    assign response_next = xbar_rsp_word[28:18];
    assign response_prev = xbar_rsp_word[39:29];
    assign response_live = (response_state == ACTIVE) | (response_state == FAILED);

    // waiting jobs: sweeps of lanes 0 to 3 and the firmware access, oldest first
    reg  [4:0]   pending;
    reg  [5*5-1:0] older;
    reg  [4*9-1:0] sweep_held_qid;
    wire [4:0]   arrive;
    reg  [4:0]   oldest;
    reg  [4:0]   start;

    assign arrive = {firmware_request, sweep_valid & sweep_ready};

    always @(*) begin
        for (source = 0; source < 5; source = source + 1) begin
            oldest[source] = pending[source] & ~|(older[source*5 +: 5] & pending);
        end
    end

    // chain table
    reg         table_enable;
    reg         table_write;
    reg  [38:0] table_data;
    wire [38:0] table_read;
    wire [10:0] table_address;

    assign table_address = (state == CLEAR) ? clear_count : table_queue;

    // clocked only in cycles with an access, as the banks' macros are
    wire table_clk;

    cell_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (table_enable),
        .test_mode (test_mode),
        .gated_clk (table_clk)
    );

    sram_2048x39 u_table (
        .clk       (table_clk),
        .ce        (table_enable),
        .we        (table_write),
        .addr      (table_address),
        .wdata     (table_data),
        .rdata     (table_read)
    );

    // sequencer
    reg        load_event;
    reg [3:0]  new_event_code;
    reg [15:0] new_event_cid;
    reg [7:0]  new_event_detail;

    always @(*) begin
        state_next = state;
        start = 5'd0;
        post_take = 1'b0;
        table_enable = 1'b0;
        table_write = 1'b0;
        table_data = 39'd0;
        xbar_load = 1'b0;
        xbar_op = OP_ABORT;
        xbar_slot = slot;
        xbar_queue = job_queue;
        xbar_cid_hi = job_cid[15:11];
        xbar_link = table_tail;
        load_event = 1'b0;
        new_event_code = EVENT_POST_REFUSED;
        new_event_cid = job_cid;
        new_event_detail = {6'd0, refuse_detail};
        case (state)
            CLEAR: begin
                table_enable = 1'b1;
                table_write = 1'b1;
                if (clear_count == 11'd2047) begin
                    state_next = IDLE;
                end
            end
            IDLE: begin
                if (post_valid) begin
                    post_take = 1'b1;
                    state_next = POST_READ;
                end else if (oldest[4]) begin
                    start = 5'b10000;
                    state_next = FIRMWARE_READ;
                end else if (|oldest) begin
                    start = oldest;
                    state_next = SWEEP_READ;
                end
            end

            // post: claim the slot, then append it at the tail
            POST_READ: begin
                table_enable = 1'b1;
                state_next = POST_TABLE;
            end
            POST_TABLE: begin
                state_next = POST_CHECK;
            end
            POST_CHECK: begin
                if (table_quarantined) begin
                    state_next = REFUSE;
                end else begin
                    xbar_load = 1'b1;
                    xbar_op = OP_CLAIM;
                    state_next = POST_CLAIM;
                end
            end
            POST_CLAIM: begin
                if (xbar_rsp_valid) begin
                    if (xbar_rsp_applied) begin
                        if (table_nonempty) begin
                            xbar_load = 1'b1;
                            xbar_op = OP_LINK_NEXT;
                            xbar_slot = table_tail;
                            xbar_link = slot;
                            state_next = POST_LINK;
                        end else begin
                            state_next = POST_WRITE;
                        end
                    end else if (response_state == RETIRED) begin
                        state_next = UNLINK_READ;
                    end else begin
                        state_next = REFUSE;
                    end
                end
            end
            POST_LINK: begin
                if (xbar_rsp_valid) begin
                    state_next = POST_WRITE;
                end
            end
            POST_WRITE: begin
                table_enable = 1'b1;
                table_write = 1'b1;
                table_data = {15'd0, 1'b0, 1'b1, slot, table_nonempty ? table_head : slot};
                state_next = IDLE;
            end

            // a retired slot leaves its old chain, is freed, and the post starts again
            UNLINK_READ: begin
                table_enable = 1'b1;
                state_next = UNLINK_TABLE;
            end
            UNLINK_TABLE: begin
                state_next = UNLINK_EDIT;
            end
            UNLINK_EDIT: begin
                if (~table_nonempty) begin
                    state_next = UNLINK_FREE;
                end else if ((table_head == slot) | (table_tail == slot)) begin
                    state_next = UNLINK_WRITE;
                end else begin
                    xbar_load = 1'b1;
                    xbar_op = OP_LINK_NEXT;
                    xbar_slot = word_prev;
                    xbar_link = word_next;
                    state_next = UNLINK_NEXT;
                end
            end
            UNLINK_NEXT: begin
                if (xbar_rsp_valid) begin
                    xbar_load = 1'b1;
                    xbar_op = OP_LINK_PREV;
                    xbar_slot = word_next;
                    xbar_link = word_prev;
                    state_next = UNLINK_PREV;
                end
            end
            UNLINK_PREV: begin
                if (xbar_rsp_valid) begin
                    state_next = UNLINK_FREE;
                end
            end
            UNLINK_WRITE: begin
                table_enable = 1'b1;
                table_write = 1'b1;
                table_data = table_word;
                state_next = UNLINK_FREE;
            end
            UNLINK_FREE: begin
                xbar_load = 1'b1;
                xbar_op = OP_ABORT;
                xbar_queue = word_queue;
                state_next = UNLINK_FREED;
            end
            UNLINK_FREED: begin
                if (xbar_rsp_valid) begin
                    state_next = POST_READ;
                end
            end

            REFUSE: begin
                if (~event_valid) begin
                    load_event = 1'b1;
                    state_next = IDLE;
                end
            end

            // sweep: mark the queue, then abort the chain from head to tail
            SWEEP_READ: begin
                table_enable = 1'b1;
                state_next = SWEEP_TABLE;
            end
            SWEEP_TABLE: begin
                state_next = SWEEP_MARK;
            end
            SWEEP_MARK: begin
                table_enable = 1'b1;
                table_write = 1'b1;
                table_data = {table_word[38:24], 1'b1, table_word[22:0]};
                state_next = table_nonempty ? SWEEP_ABORT : SWEEP_END;
            end
            SWEEP_ABORT: begin
                if (~event_valid) begin
                    xbar_load = 1'b1;
                    xbar_op = OP_ABORT;
                    xbar_slot = cursor;
                    state_next = SWEEP_WAIT;
                end
            end
            SWEEP_WAIT: begin
                if (xbar_rsp_valid) begin
                    if (xbar_rsp_applied & response_live) begin
                        load_event = 1'b1;
                        new_event_code = EVENT_ABORT;
                        new_event_cid = {response_cid_hi, cursor};
                        new_event_detail = {6'd0, response_state};
                    end
                    state_next = (cursor == table_tail) ? SWEEP_END : SWEEP_ABORT;
                end
            end
            SWEEP_END: begin
                if (~event_valid) begin
                    table_enable = 1'b1;
                    table_write = 1'b1;
                    table_data = {table_word[38:23], 1'b0, table_word[21:0]};
                    load_event = 1'b1;
                    new_event_code = EVENT_SWEEP_DONE;
                    new_event_cid = 16'd0;
                    new_event_detail = 8'd0;
                    state_next = IDLE;
                end
            end

            // firmware: read the word, answer, write back the changed half
            FIRMWARE_READ: begin
                table_enable = 1'b1;
                state_next = FIRMWARE_TABLE;
            end
            FIRMWARE_TABLE: begin
                state_next = FIRMWARE_ANSWER;
            end
            FIRMWARE_ANSWER: begin
                table_enable = firmware_write;
                table_write = firmware_write;
                if (firmware_half) begin
                    table_data = {firmware_data[6:0], table_word[31:0]};
                end else begin
                    table_data = {table_word[38:32], firmware_data};
                end
                state_next = IDLE;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // sequencer registers
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= CLEAR;
            clear_count <= 11'd0;
        end else begin
            state <= state_next;
            if (state == CLEAR) begin
                clear_count <= clear_count + 11'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (state == IDLE) begin
            if (post_valid) begin
                job_queue <= post_queue;
                job_cid <= post_cid;
                table_queue <= post_queue;
            end else if (oldest[4]) begin
                table_queue <= firmware_queue;
            end else begin
                for (source = 0; source < 4; source = source + 1) begin
                    if (oldest[source]) begin
                        job_queue <= {source[1:0], sweep_held_qid[source*9 +: 9]};
                        table_queue <= {source[1:0], sweep_held_qid[source*9 +: 9]};
                    end
                end
            end
        end

        if ((state == POST_TABLE) | (state == UNLINK_TABLE) | (state == SWEEP_TABLE)
            | (state == FIRMWARE_TABLE)) begin
            table_word <= table_read;
        end
        if (state == SWEEP_MARK) begin
            table_word[23] <= 1'b1;
            cursor <= table_head;
        end
        if (state == UNLINK_EDIT) begin
            if ((table_head == slot) & (table_tail == slot)) begin
                table_word[22] <= 1'b0;
            end else if (table_head == slot) begin
                table_word[10:0] <= word_next;
            end else if (table_tail == slot) begin
                table_word[21:11] <= word_prev;
            end
        end
        if ((state == SWEEP_WAIT) & xbar_rsp_valid) begin
            cursor <= response_next;
        end

        if ((state == POST_CLAIM) & xbar_rsp_valid) begin
            word_queue <= response_queue;
            word_next <= response_next;
            word_prev <= response_prev;
            if (~xbar_rsp_applied) begin
                table_queue <= response_queue;
            end
        end
        if ((state == UNLINK_FREED) & xbar_rsp_valid) begin
            table_queue <= job_queue;
        end

        if (state == POST_CHECK) begin
            refuse_detail <= 2'd1;
        end else if (state == POST_CLAIM) begin
            refuse_detail <= 2'd2;
        end
    end

    // event register, drained by the event queue
    always @(posedge clk) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else if (load_event) begin
            event_valid <= 1'b1;
        end else if (event_ready) begin
            event_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load_event) begin
            event_code <= new_event_code;
            event_queue <= job_queue;
            event_cid <= new_event_cid;
            event_detail <= new_event_detail;
        end
    end

    // counts for the top registers, and the firmware answer
    always @(posedge clk) begin
        if (!rst_n) begin
            post_refused <= 1'b0;
            abort_raised <= 1'b0;
            sweep_finished <= 1'b0;
            firmware_done <= 1'b0;
        end else begin
            post_refused <= (state == REFUSE) & load_event;
            abort_raised <= (state == SWEEP_WAIT) & load_event;
            sweep_finished <= (state == SWEEP_END) & load_event;
            firmware_done <= (state == FIRMWARE_ANSWER);
        end
    end

    always @(posedge clk) begin
        if (state == FIRMWARE_ANSWER) begin
            firmware_read <= firmware_half ? {25'd0, table_word[38:32]} : table_word[31:0];
        end
    end

    // waiting jobs in arrival order; same-cycle arrivals go by lane, firmware last
    reg [4:0] pending_next;

    always @(*) begin
        pending_next = (pending & ~start) | arrive;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 5'd0;
            older <= 25'd0;
            sweep_ready <= 4'd0;
        end else begin
            pending <= pending_next;
            // A lane's sweep request is taken only while none of its events
            // waits in the event queue's input register. The fatal PDU's
            // event leaves the lane before the request, and the arbiter could
            // otherwise let the sweep's events into the queue ahead of it.
            sweep_ready <= ~pending_next[3:0] & ~lane_events_next;
            for (source = 0; source < 5; source = source + 1) begin
                for (other = 0; other < 5; other = other + 1) begin
                    if (other == source) begin
                        older[source*5+other] <= 1'b0;
                    end else if (arrive[source]) begin
                        older[source*5+other] <= (pending[other] & ~start[other])
                                                 | (arrive[other] & (other < source));
                    end else if (arrive[other]) begin
                        older[source*5+other] <= 1'b0;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        for (source = 0; source < 4; source = source + 1) begin
            if (arrive[source]) begin
                sweep_held_qid[source*9 +: 9] <= sweep_qid[source*9 +: 9];
            end
        end
    end

    assign clear_done = (state != CLEAR);
    assign busy = (state != IDLE);
    assign sweeping = (state == SWEEP_READ) | (state == SWEEP_TABLE) | (state == SWEEP_MARK)
                      | (state == SWEEP_ABORT) | (state == SWEEP_WAIT) | (state == SWEEP_END);
    assign quiet_next = (state_next == IDLE) & ~|pending_next;

endmodule
