// Two-entry input register whose ready comes straight from a flip-flop
module top_skid #(
    parameter WIDTH = 11
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             out_pop
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire take;
    wire main_free;
    wire skid_next;

    assign take = in_valid & in_ready;
    assign main_free = ~out_valid | out_pop;
    assign skid_next = skid_valid ? ~main_free : (take & ~main_free);

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (main_free) begin
                out_valid <= skid_valid | take;
            end
            skid_valid <= skid_next;
            in_ready <= ~skid_next;
        end
    end

    // payload, no reset; the skid follows the input while it is empty, so
    // its enable does not wait for the grant
    always @(posedge clk) begin
        if (main_free) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
        if (in_ready) begin
            skid_data <= in_data;
        end
    end

endmodule
