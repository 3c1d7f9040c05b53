// Core half of the AHB bridge and the top registers. When the synchronised
// request is seen and the core side is ready, the held address and data are
// copied into our own registers and the access is carried out: top
// registers at once, a lane's registers through its management port, a
// command context through the crossbar and a chain word through the chain
// unit. The answer is held while acknowledge is high, which it stays until
// the request has fallen; busy covers the whole access, so the fabric side
// can tell an idle core side after a fabric reset.
module top_bridge #(
    parameter EVQ_DEPTH = 16
) (
    input  wire            clk,
    input  wire            rst_n,

    // status
    input  wire            cctx_clear_done,
    input  wire            chain_clear_done,
    input  wire [3:0]      lane_ready,
    input  wire            chain_busy,
    input  wire            sweeping,
    input  wire [7:0]      event_count,
    output reg             core_ready,

    // counted events
    input  wire            post_accepted,
    input  wire            post_refused,
    input  wire            abort_raised,
    input  wire            sweep_finished,

    // from the fabric side, request level and held access
    input  wire            request,
    input  wire [15:0]     held_address,
    input  wire            held_write,
    input  wire [31:0]     held_data,

    // to the fabric side
    output reg             busy,
    output reg             acknowledge,
    output reg  [31:0]     answer_data,
    output reg             answer_error,

    // lane management ports
    output reg  [3:0]      mg_valid,
    input  wire [3:0]      mg_ready,
    output wire            mg_write,
    output wire [13:0]     mg_addr,
    output wire [31:0]     mg_wdata,
    input  wire [3:0]      mg_rsp_valid,
    input  wire [4*32-1:0] mg_rsp_data,
    input  wire [3:0]      mg_rsp_error,

    // command contexts through the crossbar
    output wire            manage_load,
    output wire [3:0]      manage_op,
    output wire [10:0]     manage_slot,
    output wire [31:0]     manage_data,
    input  wire            manage_rsp_valid,
    input  wire [63:0]     manage_rsp_word,

    // chain words through the chain unit
    output wire            firmware_request,
    output wire            firmware_write,
    output wire            firmware_half,
    output wire [10:0]     firmware_queue,
    output wire [31:0]     firmware_data,
    input  wire            firmware_done,
    input  wire [31:0]     firmware_read
);

    localparam OP_READ       = 4'd0;
    localparam OP_WRITE_LOW  = 4'd5;
    localparam OP_WRITE_HIGH = 4'd6;

    localparam IDLE    = 3'd0;
    localparam DECODE  = 3'd1;
    localparam LANE    = 3'd2;
    localparam CONTEXT = 3'd3;
    localparam CHAIN   = 3'd4;
    localparam ANSWER  = 3'd5;

    wire request_seen;

    cell_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    reg [2:0]  state;
    reg [15:0] address;
    reg        write;
    reg [31:0] data;

    // decode, address = AHB address bits [17:2]
    wire [1:0] lane;
    wire       half;
    wire       in_top;
    wire       in_lane;
    wire       in_context;
    wire       in_chain;

    assign lane = address[13:12];
    assign half = address[0];
    assign in_top = (address[15:10] == 6'b000001);
    assign in_lane = (address[15:14] == 2'b01);
    assign in_context = (address[15:12] == 4'b1000);
    assign in_chain = (address[15:12] == 4'b1010);

    assign mg_write = write;
    assign mg_addr = {address[11:0], 2'b00};
    assign mg_wdata = data;

    assign manage_load = (state == DECODE) & in_context;
    assign manage_op = write ? (half ? OP_WRITE_HIGH : OP_WRITE_LOW) : OP_READ;
    assign manage_slot = address[11:1];
    assign manage_data = data;

    assign firmware_request = (state == DECODE) & in_chain;
    assign firmware_write = write;
    assign firmware_half = half;
    assign firmware_queue = address[11:1];
    assign firmware_data = data;

    // top registers
    reg [31:0] posts;
    reg [31:0] posts_refused;
    reg [31:0] aborts;
    reg [31:0] sweeps;
    reg [31:0] top_read;
    reg        top_error;
    reg [3:0]  top_clear;

    always @(*) begin
        top_read = 32'd0;
        top_error = 1'b0;
        top_clear = 4'd0;
        case (address[9:0])
            10'd0: begin
                top_read = {16'd0, event_count, 5'd0, sweeping, chain_busy, core_ready};
                top_error = write;
            end
            10'd1: begin
                top_read = EVQ_DEPTH;
                top_error = write;
            end
            10'd2: begin
                top_read = posts;
                top_clear[0] = write;
            end
            10'd3: begin
                top_read = posts_refused;
                top_clear[1] = write;
            end
            10'd4: begin
                top_read = aborts;
                top_clear[2] = write;
            end
            10'd5: begin
                top_read = sweeps;
                top_clear[3] = write;
            end
            default: top_error = 1'b1;
        endcase
    end

    wire [3:0] clear_counter;

    assign clear_counter = top_clear & {4{(state == DECODE) & in_top}};

    // a write that clears a counter and a count in the same cycle leave it at 1
    always @(posedge clk) begin
        if (!rst_n) begin
            posts <= 32'd0;
            posts_refused <= 32'd0;
            aborts <= 32'd0;
            sweeps <= 32'd0;
        end else begin
            posts <= clear_counter[0] ? {31'd0, post_accepted} : posts + {31'd0, post_accepted};
            posts_refused <= clear_counter[1] ? {31'd0, post_refused} : posts_refused + {31'd0, post_refused};
            aborts <= clear_counter[2] ? {31'd0, abort_raised} : aborts + {31'd0, abort_raised};
            sweeps <= clear_counter[3] ? {31'd0, sweep_finished} : sweeps + {31'd0, sweep_finished};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= cctx_clear_done & chain_clear_done & (&lane_ready);
        end
    end

    // access sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            busy <= 1'b0;
            acknowledge <= 1'b0;
            mg_valid <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_seen & core_ready) begin
                        busy <= 1'b1;
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (in_top) begin
                        state <= ANSWER;
                    end else if (in_lane) begin
                        mg_valid[lane] <= 1'b1;
                        state <= LANE;
                    end else if (in_context) begin
                        state <= CONTEXT;
                    end else if (in_chain) begin
                        state <= CHAIN;
                    end else begin
                        state <= ANSWER;
                    end
                end
                LANE: begin
                    if (mg_ready[lane] | mg_rsp_valid[lane]) begin
                        mg_valid[lane] <= 1'b0;
                    end
                    if (mg_rsp_valid[lane]) begin
                        state <= ANSWER;
                    end
                end
                CONTEXT: begin
                    if (manage_rsp_valid) begin
                        state <= ANSWER;
                    end
                end
                CHAIN: begin
                    if (firmware_done) begin
                        state <= ANSWER;
                    end
                end
                ANSWER: begin
                    acknowledge <= 1'b1;
                    if (acknowledge & ~request_seen) begin
                        acknowledge <= 1'b0;
                        busy <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // our copy of the access, and the answer
    always @(posedge clk) begin
        if ((state == IDLE) & request_seen & core_ready) begin
            address <= held_address;
            write <= held_write;
            data <= held_data;
        end

        if (state == DECODE) begin
            answer_data <= top_read;
            answer_error <= ~in_top | top_error;
        end
        if (state == LANE) begin
            answer_data <= mg_rsp_data[lane*32 +: 32];
            answer_error <= mg_rsp_error[lane];
        end
        if (state == CONTEXT) begin
            answer_data <= half ? manage_rsp_word[63:32] : manage_rsp_word[31:0];
            answer_error <= 1'b0;
        end
        if (state == CHAIN) begin
            answer_data <= firmware_read;
            answer_error <= 1'b0;
        end
    end

endmodule
