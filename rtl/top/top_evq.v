// Event queue. Each lane's event port and the chain unit's event register
// feed a round-robin arbiter that writes at most one event a cycle. The
// queue holds EVQ_DEPTH events: the oldest in the output register that
// drives evt_*, the rest in clock-gated entries.
module top_evq #(
    parameter EVQ_DEPTH = 16
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            test_mode,

    // lane event ports, queue within the lane
    input  wire [3:0]      lane_valid,
    output reg  [3:0]      lane_ready,
    input  wire [4*4-1:0]  lane_code,
    input  wire [4*9-1:0]  lane_qid,
    input  wire [4*16-1:0] lane_cid,
    input  wire [4*8-1:0]  lane_detail,

    // chain unit and sweep, global queue
    input  wire            chain_valid,
    output wire            chain_ready,
    input  wire [3:0]      chain_code,
    input  wire [10:0]     chain_queue,
    input  wire [15:0]     chain_cid,
    input  wire [7:0]      chain_detail,

    // to the completion engine
    output reg             evt_valid,
    input  wire            evt_ready,
    output wire [3:0]      evt_code,
    output wire [10:0]     evt_queue,
    output wire [15:0]     evt_cid,
    output wire [7:0]      evt_detail,

    output wire [7:0]      count,

    // lanes with an event in their input register from the next cycle on
    output wire [3:0]      lane_held_next
);

    localparam ENTRIES = EVQ_DEPTH - 1;
    localparam POINTER_WIDTH = width_of(ENTRIES - 1);
    localparam COUNT_WIDTH = width_of(ENTRIES);
    localparam integer LAST_ENTRY = ENTRIES - 1;

    function integer width_of;
        input integer value;
        integer bits;
        begin
            bits = 1;
            while ((1 << bits) <= value) begin
                bits = bits + 1;
            end
            width_of = bits;
        end
    endfunction

    integer lane;
    integer entry;

    // lane input registers, one event each
    reg  [3:0]    lane_held;
    wire [4*39-1:0] lane_event;
    wire [4:0]    grant;
    wire [3:0]    lane_next;

    assign lane_next = (lane_held & ~grant[3:0]) | (lane_valid & lane_ready);
    assign lane_held_next = lane_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_held <= 4'd0;
            lane_ready <= 4'd0;
        end else begin
            lane_held <= lane_next;
            lane_ready <= ~lane_next;
        end
    end

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_lane
            localparam [1:0] NUMBER = port;

            wire       event_clk;
            reg [38:0] value;

            cell_clock_gate u_gate (
                .clk       (clk),
                .enable    (lane_valid[port] & lane_ready[port]),
                .test_mode (test_mode),
                .gated_clk (event_clk)
            );

            always @(posedge event_clk) begin
                value <= {lane_code[port*4 +: 4], NUMBER, lane_qid[port*9 +: 9],
                          lane_cid[port*16 +: 16], lane_detail[port*8 +: 8]};
            end

            assign lane_event[port*39 +: 39] = value;
        end
    endgenerate

    // one write a cycle, round robin
    reg [COUNT_WIDTH-1:0] stored;
    wire                  full;
    wire                  push;
    reg  [38:0]           push_event;

    assign full = (stored == ENTRIES[COUNT_WIDTH-1:0]);

    top_round_robin #(
        .WIDTH (5)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request ({chain_valid, lane_held} & {5{~full}}),
        .grant   (grant)
    );

    assign push = |grant;
    assign chain_ready = grant[4];

    always @(*) begin
        push_event = {39{grant[4]}} & {chain_code, chain_queue, chain_cid, chain_detail};
        for (lane = 0; lane < 4; lane = lane + 1) begin
            push_event = push_event | ({39{grant[lane]}} & lane_event[lane*39 +: 39]);
        end
    end

    // storage: the output register first, then the entries. evt_ready arrives
    // late, so it only reaches enables, never a data select.
    reg  [POINTER_WIDTH-1:0] write_pointer;
    reg  [POINTER_WIDTH-1:0] read_pointer;
    wire                     pop;
    wire                     head_open;
    wire                     push_to_head;
    wire                     push_to_entry;
    wire                     entry_to_head;

    assign pop = evt_valid & evt_ready;
    assign head_open = ~evt_valid | pop;
    assign entry_to_head = head_open & (stored != 0);
    assign push_to_head = push & head_open & (stored == 0);
    assign push_to_entry = push & ~push_to_head;

    always @(posedge clk) begin
        if (!rst_n) begin
            evt_valid <= 1'b0;
            stored <= {COUNT_WIDTH{1'b0}};
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer <= {POINTER_WIDTH{1'b0}};
        end else begin
            if (head_open) begin
                evt_valid <= (stored != 0) | push;
            end
            if (push_to_entry & ~entry_to_head) begin
                stored <= stored + 1'b1;
            end else if (entry_to_head & ~push_to_entry) begin
                stored <= stored - 1'b1;
            end
            if (push_to_entry) begin
                write_pointer <= (write_pointer == LAST_ENTRY[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
            end
            if (entry_to_head) begin
                read_pointer <= (read_pointer == LAST_ENTRY[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
            end
        end
    end

    wire [ENTRIES*39-1:0] entries;
    reg  [38:0]           oldest_entry;
    reg  [38:0]           head_event;

    genvar slot;
    generate
        for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : g_entry
            wire       entry_clk;
            reg [38:0] value;

            cell_clock_gate u_gate (
                .clk       (clk),
                .enable    (push_to_entry & (write_pointer == slot)),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= push_event;
            end

            assign entries[slot*39 +: 39] = value;
        end
    endgenerate

    always @(*) begin
        oldest_entry = 39'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (read_pointer == entry[POINTER_WIDTH-1:0]) begin
                oldest_entry = entries[entry*39 +: 39];
            end
        end
    end

    wire head_clk;

    cell_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (entry_to_head | push_to_head),
        .test_mode (test_mode),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk) begin
        head_event <= (stored != 0) ? oldest_entry : push_event;
    end

    assign evt_code = head_event[38:35];
    assign evt_queue = head_event[34:24];
    assign evt_cid = head_event[23:8];
    assign evt_detail = head_event[7:0];
    assign count = {{(8-COUNT_WIDTH){1'b0}}, stored} + {7'd0, evt_valid};

endmodule
