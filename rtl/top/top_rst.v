// Reset synchronisers of both clocks, and the registered copies of the core
// reset for the lanes and the units of the top. Each reset asserts at once
// and is released two edges of its own clock after the raw release; the
// core copies follow one edge later.
module top_rst (
    input  wire       core_clk,
    input  wire       core_rst_n,
    input  wire       fab_clk,
    input  wire       fab_rst_n,

    output reg  [3:0] lane_reset_n,
    output reg        xbar_reset_n,
    output reg        cctx_reset_n,
    output reg        chain_reset_n,
    output reg        misc_reset_n,
    output wire       fab_reset_n
);

    wire core_reset_n;

    cell_reset_sync u_core_sync (
        .clk         (core_clk),
        .raw_reset_n (core_rst_n),
        .reset_n     (core_reset_n)
    );

    cell_reset_sync u_fab_sync (
        .clk         (fab_clk),
        .raw_reset_n (fab_rst_n),
        .reset_n     (fab_reset_n)
    );

    // distribution registers, one per lane and per unit
    always @(posedge core_clk) begin
        lane_reset_n <= {4{core_reset_n}};
        xbar_reset_n <= core_reset_n;
        cctx_reset_n <= core_reset_n;
        chain_reset_n <= core_reset_n;
        misc_reset_n <= core_reset_n;
    end

endmodule
