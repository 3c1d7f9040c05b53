// Read port of the 128x64 macro for the mutant proofs. An access returns a
// free word (read_word), and a clock edge without an access a free unknown
// word, where the project's model gives x. The miter ties the words of the
// two copies and checks their writes, so the contents need no model here.
module fakeram7_128x64 (
    output reg  [63:0] rd_out,
    input  wire [6:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    wire [63:0] read_word;
    wire [63:0] unknown_word;

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= read_word;
        end else begin
            rd_out <= unknown_word;
        end
    end

endmodule
