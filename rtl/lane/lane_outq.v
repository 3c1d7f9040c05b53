// FIFO in front of an output register, for the lane's request ports. An entry
// goes straight to the register when the FIFO is empty and the register is
// free, unless hold keeps the next entry (next_data) back for a cycle.
module lane_outq #(
    parameter WIDTH       = 8,
    parameter DEPTH       = 4,
    parameter INDEX_WIDTH = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire             full,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             out_ready,
    input  wire             hold,
    output wire [WIDTH-1:0] next_data
);

    wire             fifo_empty;
    wire             fifo_full;
    wire [WIDTH-1:0] fifo_head;
    wire             register_free;
    wire             direct;
    wire             refill;

    assign register_free = !out_valid || out_ready;
    assign direct        = push && fifo_empty && register_free && !hold;
    assign refill        = !fifo_empty && register_free && !hold;
    assign next_data     = fifo_empty ? push_data : fifo_head;
    assign full          = fifo_full;

    // An entry that goes straight to the register is also written into the
    // empty FIFO, so that the ready of the port stays off the write enable.
    lane_fifo #(
        .WIDTH       (WIDTH),
        .DEPTH       (DEPTH),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (push && !direct),
        .write     (push),
        .push_data (push_data),
        .pop       (refill),
        .head      (fifo_head),
        .empty     (fifo_empty),
        .full      (fifo_full)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (register_free) begin
            out_valid <= direct || refill;
        end
    end

    always @(posedge clk) begin
        if (refill) begin
            out_data <= fifo_head;
        end else if (direct) begin
            out_data <= push_data;
        end
    end

endmodule
