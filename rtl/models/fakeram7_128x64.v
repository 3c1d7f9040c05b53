// Behavioural model of the fakeram7_128x64 macro: a write replaces the word,
// a read returns the word before the write, and the output is unknown after a
// cycle without access, as the kit's own models give it.
module fakeram7_128x64 (
    output reg  [63:0] rd_out,
    input  wire [6:0] addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:127];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
