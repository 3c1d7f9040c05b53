// Command post port: one post is held for the chain unit, and cmd_ready stays
// low from the acceptance until the chain unit is quiet again
module top_cmdin (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_ready,
    input  wire        chain_quiet_next,

    input  wire        cmd_valid,
    output reg         cmd_ready,
    input  wire [10:0] cmd_queue,
    input  wire [15:0] cmd_cid,

    output reg         post_valid,
    output reg  [10:0] post_queue,
    output reg  [15:0] post_cid,
    input  wire        post_take,
    output reg         post_accepted
);

    wire take;
    wire post_next;

    assign take = cmd_valid & cmd_ready;
    assign post_next = take | (post_valid & ~post_take);

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_ready <= 1'b0;
            post_valid <= 1'b0;
            post_accepted <= 1'b0;
        end else begin
            cmd_ready <= core_ready & chain_quiet_next & ~post_next;
            post_valid <= post_next;
            post_accepted <= take;
        end
    end

    // the post registers follow the port while it is open, so the late
    // cmd_valid only reaches cmd_ready and post_valid
    always @(posedge clk) begin
        if (cmd_ready) begin
            post_queue <= cmd_queue;
            post_cid <= cmd_cid;
        end
    end

endmodule
