// Reset synchroniser: asserts with the raw reset, releases two edges later
module cell_reset_sync (
    input  wire clk,
    input  wire raw_reset_n,
    output wire reset_n
);

    reg stage1;
    reg stage2;

    // the only asynchronous clear in the design
    always @(posedge clk or negedge raw_reset_n) begin
        if (!raw_reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign reset_n = stage2;

endmodule
