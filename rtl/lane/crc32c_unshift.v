// Undo BYTES zero bytes on a CRC32C register (multiply by x^(-8*BYTES) mod P)
module crc32c_unshift #(
    parameter BYTES = 1
) (
    input  wire [31:0] state,
    output wire [31:0] previous
);

    localparam [31:0] POLYNOMIAL = 32'h82F63B78;

    // One zero bit shifts the register right and adds the polynomial when
    // bit 0 was set; bit 31 of the result shows that bit, so each step can
    // be run backwards.
    function [31:0] column;
        input [4:0] index;
        integer step;
        reg [31:0] register;
        reg feedback;
        begin
            register = 32'd0;
            register[index] = 1'b1;
            for (step = 0; step < 8 * BYTES; step = step + 1) begin
                feedback = register[31];
                if (feedback) begin
                    register = register ^ POLYNOMIAL;
                end
                register = {register[30:0], feedback};
            end
            column = register;
        end
    endfunction

    wire [32*32-1:0] terms;

    genvar input_bit;
    genvar output_bit;
    generate
        for (input_bit = 0; input_bit < 32; input_bit = input_bit + 1) begin : gen_column
            localparam [31:0] COLUMN = column(input_bit);
            for (output_bit = 0; output_bit < 32; output_bit = output_bit + 1) begin : gen_term
                assign terms[output_bit*32+input_bit] = COLUMN[output_bit] & state[input_bit];
            end
        end
        for (output_bit = 0; output_bit < 32; output_bit = output_bit + 1) begin : gen_row
            assign previous[output_bit] = ^terms[output_bit*32 +: 32];
        end
    endgenerate

endmodule
