// Receive side: a two-beat input buffer behind a registered rx_ready, and
// the issue of beats into the lane pipeline. A beat is issued only while the
// delay line has room for it and, for a first beat, while the verdict
// pipeline can take one more PDU, so nothing after the issue ever stalls.
module lane_rx #(
    parameter DLY_DEPTH   = 16,
    parameter PDU_MAX     = 9,
    parameter VERDICT_MAX = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         enable,

    input  wire         rx_valid,
    output wire         rx_ready,
    input  wire [127:0] rx_data,
    input  wire         rx_last,
    input  wire [8:0]   rx_qid,

    // credit returns
    input  wire         beat_exit,
    input  wire         pdu_exit,
    input  wire         verdict_take,

    // issue, in the cycle before the beat register
    output wire         issue_first,
    output wire [8:0]   issue_qid,

    // beat register
    output reg          beat_valid,
    output reg  [127:0] beat_data,
    output reg          beat_last,
    output reg          beat_first,
    output reg  [8:0]   beat_qid
);

    reg       ready;
    reg [1:0] occupancy;
    reg       next_first;
    reg [5:0] beats_in_flight;
    reg [5:0] pdus_in_flight;
    reg [5:0] verdicts_pending;

    wire         accept;
    wire         issue;
    wire         buffer_empty;
    wire [137:0] buffer_head;
    wire [127:0] head_data;
    wire         head_last;
    wire [8:0]   head_qid;
    wire         beat_room;
    wire         pdu_room;
    wire [1:0]   occupancy_next;

    assign accept = rx_valid && ready;

    // input buffer
    lane_fifo #(
        .WIDTH       (138),
        .DEPTH       (2),
        .INDEX_WIDTH (1)
    ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (accept),
        .write     (accept),
        .push_data ({rx_qid, rx_last, rx_data}),
        .pop       (issue),
        .head      (buffer_head),
        .empty     (buffer_empty),
        .full      ()
    );

    assign head_data = buffer_head[127:0];
    assign head_last = buffer_head[128];
    assign head_qid  = buffer_head[137:129];

    assign occupancy_next = occupancy + {1'b0, accept} - {1'b0, issue};

    // ready only with a free entry for the beat that may come in its cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            ready     <= 1'b0;
            occupancy <= 2'd0;
        end else begin
            ready     <= enable && (occupancy_next != 2'd2);
            occupancy <= occupancy_next;
        end
    end

    assign rx_ready = ready;

    // issue credits
    assign beat_room = (beats_in_flight < DLY_DEPTH);
    assign pdu_room  = (pdus_in_flight < PDU_MAX) && (verdicts_pending < VERDICT_MAX);
    assign issue     = !buffer_empty && beat_room && (!next_first || pdu_room);

    assign issue_first = issue && next_first;
    assign issue_qid   = head_qid;

    always @(posedge clk) begin
        if (!rst_n) begin
            next_first       <= 1'b1;
            beats_in_flight  <= 6'd0;
            pdus_in_flight   <= 6'd0;
            verdicts_pending <= 6'd0;
        end else begin
            if (issue) begin
                next_first <= head_last;
            end
            beats_in_flight  <= beats_in_flight + {5'd0, issue} - {5'd0, beat_exit};
            pdus_in_flight   <= pdus_in_flight + {5'd0, issue_first} - {5'd0, pdu_exit};
            verdicts_pending <= verdicts_pending + {5'd0, issue_first} - {5'd0, verdict_take};
        end
    end

    // beat register
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            beat_data  <= head_data;
            beat_last  <= head_last;
            beat_first <= next_first;
            beat_qid   <= head_qid;
        end
    end

endmodule
