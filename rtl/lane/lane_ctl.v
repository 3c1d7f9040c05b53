// Management port, counters and status. One access is taken at a time; it
// is decoded in the cycle after it is taken and answered with a one-cycle
// response, at once for registers and after the memory access for the
// queue contexts and the quarantine buffer.
module lane_ctl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        lane_ready,

    // management access
    input  wire        mg_valid,
    output reg         mg_ready,
    input  wire        mg_write,
    input  wire [13:0] mg_addr,
    input  wire [31:0] mg_wdata,
    output reg         mg_rsp_valid,
    output reg  [31:0] mg_rsp_data,
    output reg         mg_rsp_error,

    // queue contexts
    output wire        context_valid,
    output wire        context_write,
    output wire [8:0]  context_queue,
    output wire        context_half,
    output wire [31:0] context_wdata,
    input  wire        context_accept,
    input  wire        context_done,
    input  wire [31:0] context_rdata,

    // quarantine buffer
    output wire        buffer_pop,
    output wire        buffer_read,
    output wire [5:0]  buffer_entry,
    output wire [2:0]  buffer_word,
    input  wire        buffer_accept,
    input  wire        buffer_done,
    input  wire [31:0] buffer_rdata,
    input  wire [5:0]  buffer_head,
    input  wire [6:0]  buffer_used,
    input  wire        buffer_dropped,

    // counted events
    input  wire        count_pdu,
    input  wire        count_forwarded,
    input  wire        count_error,
    input  wire        count_dropped,
    input  wire        latency_valid,
    input  wire [7:0]  latency
);

    localparam IDLE    = 2'd0;
    localparam DECODE  = 2'd1;
    localparam REQUEST = 2'd2;
    localparam WAIT    = 2'd3;

    reg [1:0]  state;
    reg        request_write;
    reg [13:0] request_addr;
    reg [31:0] request_wdata;

    reg [31:0] qbuf_dropped;
    reg [31:0] pdu_count;
    reg [31:0] pdu_forwarded;
    reg [31:0] pdu_errors;
    reg [31:0] pdu_dropped;
    reg [7:0]  lookup_max;

    wire       to_context;
    wire       to_buffer;
    wire       to_register;
    wire       bad_address;
    wire [3:0] register_index;
    wire       register_known;
    wire       register_read_only;
    wire       register_write;
    reg [31:0] register_data;
    wire       clear_qbuf_dropped;
    wire       clear_pdu_count;
    wire       clear_pdu_forwarded;
    wire       clear_pdu_errors;
    wire       clear_pdu_dropped;
    wire       clear_lookup_max;

    // decode
    assign to_context         = (request_addr[13:12] == 2'd0);
    assign to_buffer          = (request_addr[13:11] == 3'b010);
    assign to_register        = (request_addr[13:12] == 2'd2) && (request_addr[11:6] == 6'd0);
    assign register_index     = request_addr[5:2];
    assign register_known     = (register_index <= 4'd8);
    assign register_read_only = (register_index <= 4'd1);
    assign bad_address        = (request_addr[1:0] != 2'd0)
                                || !(to_context || to_buffer || (to_register && register_known))
                                || (to_buffer && request_write)
                                || (to_register && request_write && register_read_only);
    assign register_write     = (state == DECODE) && !bad_address && to_register && request_write;

    always @(*) begin
        case (register_index)
            4'd0:    register_data = {24'd0, buffer_used, lane_ready};
            4'd1:    register_data = {26'd0, buffer_head};
            4'd3:    register_data = qbuf_dropped;
            4'd4:    register_data = pdu_count;
            4'd5:    register_data = pdu_forwarded;
            4'd6:    register_data = pdu_errors;
            4'd7:    register_data = pdu_dropped;
            4'd8:    register_data = {24'd0, lookup_max};
            default: register_data = 32'd0;
        endcase
    end

    // access sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state        <= IDLE;
            mg_ready     <= 1'b0;
            mg_rsp_valid <= 1'b0;
            mg_rsp_error <= 1'b0;
        end else begin
            mg_rsp_valid <= 1'b0;
            case (state)
                IDLE: begin
                    mg_ready <= lane_ready && !(mg_valid && mg_ready);
                    if (mg_valid && mg_ready) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (bad_address || to_register) begin
                        state        <= IDLE;
                        mg_ready     <= lane_ready;
                        mg_rsp_valid <= 1'b1;
                        mg_rsp_error <= bad_address;
                    end else begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if ((to_context && context_accept) || (to_buffer && buffer_accept)) begin
                        state <= WAIT;
                    end
                end
                default: begin
                    if (context_done || buffer_done) begin
                        state        <= IDLE;
                        mg_ready     <= lane_ready;
                        mg_rsp_valid <= 1'b1;
                        mg_rsp_error <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (mg_valid && mg_ready) begin
            request_write <= mg_write;
            request_addr  <= mg_addr;
            request_wdata <= mg_wdata;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            mg_rsp_data <= 32'd0;
        end else if ((state == DECODE) && to_register && !request_write) begin
            mg_rsp_data <= register_data;
        end else if ((state == DECODE) && bad_address) begin
            mg_rsp_data <= 32'd0;
        end else if ((state == WAIT) && context_done) begin
            mg_rsp_data <= request_write ? 32'd0 : context_rdata;
        end else if ((state == WAIT) && buffer_done) begin
            mg_rsp_data <= buffer_rdata;
        end else if ((state == DECODE) && to_register) begin
            mg_rsp_data <= 32'd0;
        end
    end

    assign context_valid = (state == REQUEST) && to_context;
    assign context_write = request_write;
    assign context_queue = request_addr[11:3];
    assign context_half  = request_addr[2];
    assign context_wdata = request_wdata;

    assign buffer_read  = (state == REQUEST) && to_buffer;
    assign buffer_entry = request_addr[10:5];
    assign buffer_word  = request_addr[4:2];
    assign buffer_pop   = register_write && (register_index == 4'd2);

    // counters; a write clears, and an event in the same cycle still counts
    assign clear_qbuf_dropped  = register_write && (register_index == 4'd3);
    assign clear_pdu_count     = register_write && (register_index == 4'd4);
    assign clear_pdu_forwarded = register_write && (register_index == 4'd5);
    assign clear_pdu_errors    = register_write && (register_index == 4'd6);
    assign clear_pdu_dropped   = register_write && (register_index == 4'd7);
    assign clear_lookup_max    = register_write && (register_index == 4'd8);

    always @(posedge clk) begin
        if (!rst_n) begin
            qbuf_dropped  <= 32'd0;
            pdu_count     <= 32'd0;
            pdu_forwarded <= 32'd0;
            pdu_errors    <= 32'd0;
            pdu_dropped   <= 32'd0;
            lookup_max    <= 8'd0;
        end else begin
            qbuf_dropped  <= (clear_qbuf_dropped ? 32'd0 : qbuf_dropped) + {31'd0, buffer_dropped};
            pdu_count     <= (clear_pdu_count ? 32'd0 : pdu_count) + {31'd0, count_pdu};
            pdu_forwarded <= (clear_pdu_forwarded ? 32'd0 : pdu_forwarded) + {31'd0, count_forwarded};
            pdu_errors    <= (clear_pdu_errors ? 32'd0 : pdu_errors) + {31'd0, count_error};
            pdu_dropped   <= (clear_pdu_dropped ? 32'd0 : pdu_dropped) + {31'd0, count_dropped};
            if (clear_lookup_max) begin
                lookup_max <= latency_valid ? latency : 8'd0;
            end else if (latency_valid && (latency > lookup_max)) begin
                lookup_max <= latency;
            end
        end
    end

endmodule
