// Two-stage synchroniser into the clock of clk
module cell_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg stage1;
    reg stage2;

    // no reset: the source side holds its level for longer than two cycles
    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
