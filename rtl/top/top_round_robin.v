// Round-robin arbiter: the first request above the last grant wins
module top_round_robin #(
    parameter WIDTH = 10
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] request,
    output wire [WIDTH-1:0] grant
);

    reg  [WIDTH-1:0] above_last;
    wire [WIDTH-1:0] masked;
    wire [WIDTH-1:0] masked_first;
    wire [WIDTH-1:0] plain_first;

    assign masked = request & above_last;
    assign masked_first = masked & (~masked + 1'b1);
    assign plain_first = request & (~request + 1'b1);
    assign grant = (|masked) ? masked_first : plain_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            above_last <= {WIDTH{1'b1}};
        end else if (|request) begin
            above_last <= ~(grant | (grant - 1'b1));
        end
    end

endmodule
