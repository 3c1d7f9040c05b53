// CRC32C register update over BYTES data bytes, as one XOR matrix
module crc32c_update #(
    parameter BYTES = 16
) (
    input  wire [31:0]        state,
    input  wire [8*BYTES-1:0] data,
    output wire [31:0]        next
);

    localparam DATA_BITS = 8 * BYTES;
    localparam INPUTS    = 32 + DATA_BITS;
    localparam [31:0] POLYNOMIAL = 32'h82F63B78;

    // Effect of one input bit on the register after all data bits: bits
    // 0 to 31 are the register, then the data from byte 0, least significant
    // bit first. The matrix is evaluated at elaboration, so only the XOR
    // trees of the constant ones remain.
    function [31:0] column;
        input [8:0] index;
        integer step;
        reg [31:0] register;
        reg feedback;
        begin
            register = (index < 9'd32) ? (32'd1 << index[4:0]) : 32'd0;
            for (step = 0; step < DATA_BITS; step = step + 1) begin
                feedback = register[0] ^ ({23'd0, index} == 32 + step);
                register = register >> 1;
                if (feedback) begin
                    register = register ^ POLYNOMIAL;
                end
            end
            column = register;
        end
    endfunction

    wire [INPUTS-1:0]    inputs;
    wire [32*INPUTS-1:0] terms;

    assign inputs = {data, state};

    genvar input_bit;
    genvar output_bit;
    generate
        for (input_bit = 0; input_bit < INPUTS; input_bit = input_bit + 1) begin : gen_column
            localparam [31:0] COLUMN = column(input_bit);
            for (output_bit = 0; output_bit < 32; output_bit = output_bit + 1) begin : gen_term
                assign terms[output_bit*INPUTS+input_bit] = COLUMN[output_bit] & inputs[input_bit];
            end
        end
        for (output_bit = 0; output_bit < 32; output_bit = output_bit + 1) begin : gen_row
            assign next[output_bit] = ^terms[output_bit*INPUTS +: INPUTS];
        end
    endgenerate

endmodule
