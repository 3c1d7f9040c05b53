// Data digest and pad check on the incoming beats. Bytes outside the data
// are zeroed and every beat is folded in one 128-bit step. The first data
// beat starts from a state that turns its leading zero bytes into the usual
// 0xFFFFFFFF, and the trailing zero bytes of the last one are taken out
// again after the step by multiplying with x^(-8k) in two stages. The pad
// check looks at the bytes between the header and PDO as they pass.
module lane_dcrc (
    input  wire         clk,
    input  wire         rst_n,

    // beat register
    input  wire         beat_valid,
    input  wire [127:0] beat_data,
    input  wire         beat_first,
    input  wire         beat_last,

    // one result of each kind per PDU, in PDU order
    output wire         pad_push,
    output wire         pad_bad,
    output wire         digest_push,
    output wire         digest_bad
);

    localparam [31:0] POLYNOMIAL = 32'h82F63B78;

    // Register value that becomes 0xFFFFFFFF after count zero bytes
    function [31:0] start_state;
        input [4:0] count;
        integer step;
        reg [31:0] register;
        reg feedback;
        begin
            register = 32'hFFFFFFFF;
            for (step = 0; step < 8 * count; step = step + 1) begin
                feedback = register[31];
                if (feedback) begin
                    register = register ^ POLYNOMIAL;
                end
                register = {register[30:0], feedback};
            end
            start_state = register;
        end
    endfunction

    // fields of the first beat
    reg        first_is_data;
    reg [7:0]  first_pdo;
    reg        first_header_digest;

    // geometry, valid from the second beat in the mask stage
    reg        geometry_is_data;
    reg [7:0]  geometry_pdo;
    reg [3:0]  geometry_pad_start;
    reg [20:0] geometry_last_beat;
    reg [3:0]  geometry_last_byte;

    // mask stage
    reg         mask_valid;
    reg [127:0] mask_data;
    reg         mask_first;
    reg         mask_last;
    reg [20:0]  mask_index;
    reg         pad_error;
    reg         pad_done;
    reg         after_last;
    reg [31:0]  received_digest;

    // step stage
    reg         step_valid;
    reg [127:0] step_data;
    reg         step_active;
    reg         step_start;
    reg [3:0]   step_lead;
    reg         step_last;
    reg [3:0]   step_trail;
    reg [31:0]  crc_state;

    // correction stages
    reg         fix_valid;
    reg [3:0]   fix_trail;
    reg         compare_valid;
    reg [31:0]  compare_state;
    reg [1:0]   compare_trail;
    reg [31:0]  compare_digest;

    wire [24:0]  data_last;
    wire         index_nonzero;
    wire         index_high;
    wire         after_start;
    wire         at_start;
    wire         before_start;
    wire         before_last;
    wire         at_last;
    wire         active;
    wire [15:0]  start_bytes;
    wire [15:0]  last_bytes;
    wire [15:0]  pad_start_bytes;
    wire [15:0]  data_mask;
    wire [15:0]  pad_mask;
    wire [127:0] masked;
    wire [127:0] pad_bytes;
    wire         pad_total;
    wire [511:0] start_table;
    wire [31:0]  step_in;
    wire [31:0]  step_next;
    wire [31:0]  shift1;
    wire [31:0]  shift2;
    wire [31:0]  fix1;
    wire [31:0]  fix2;
    wire [31:0]  shift4;
    wire [31:0]  shift8;
    wire [31:0]  fix4;
    wire [31:0]  fix8;

    // first beat fields
    always @(posedge clk) begin
        if (beat_valid && beat_first) begin
            first_is_data       <= (beat_data[7:0] == 8'h07);
            first_pdo           <= beat_data[31:24];
            first_header_digest <= beat_data[8];
        end
    end

    // geometry from the second beat, which carries DATAL in bytes 0 to 3
    assign data_last = {17'd0, first_pdo} + {1'b0, beat_data[23:0]} - 25'd1;

    always @(posedge clk) begin
        if (beat_valid && !beat_first && mask_first) begin
            geometry_is_data   <= first_is_data;
            geometry_pdo       <= first_pdo;
            geometry_pad_start <= first_header_digest ? 4'd12 : 4'd8;
            geometry_last_beat <= data_last[24:4];
            geometry_last_byte <= data_last[3:0];
        end
    end

    // mask stage register
    always @(posedge clk) begin
        if (!rst_n) begin
            mask_valid <= 1'b0;
        end else begin
            mask_valid <= beat_valid;
        end
    end

    always @(posedge clk) begin
        if (beat_valid) begin
            mask_data  <= beat_data;
            mask_first <= beat_first;
            mask_last  <= beat_last;
            mask_index <= beat_first ? 21'd0 : mask_index + 1'b1;
        end
    end

    // position of the beat against the data and the pad
    assign index_nonzero = (mask_index != 21'd0);
    assign index_high    = (mask_index[20:4] != 17'd0);
    assign after_start   = index_high || (mask_index[3:0] > geometry_pdo[7:4]);
    assign at_start      = !index_high && (mask_index[3:0] == geometry_pdo[7:4]);
    assign before_start  = !after_start && !at_start;
    assign before_last   = (mask_index < geometry_last_beat);
    assign at_last       = (mask_index == geometry_last_beat);
    assign active        = index_nonzero && geometry_is_data && (after_start || at_start)
                           && (before_last || at_last);

    assign start_bytes     = 16'hFFFF << geometry_pdo[3:0];
    assign last_bytes      = 16'hFFFF >> (~geometry_last_byte);
    assign pad_start_bytes = (mask_index == 21'd1) ? (16'hFFFF << geometry_pad_start) : 16'hFFFF;

    assign data_mask = {16{active}} & (at_start ? start_bytes : 16'hFFFF) & (at_last ? last_bytes : 16'hFFFF);
    assign pad_mask  = {16{index_nonzero && geometry_is_data}} & pad_start_bytes
                       & (before_start ? 16'hFFFF : at_start ? ~start_bytes : 16'h0000);

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : gen_byte
            assign masked[8*byte_index +: 8]    = mask_data[8*byte_index +: 8] & {8{data_mask[byte_index]}};
            assign pad_bytes[8*byte_index +: 8] = mask_data[8*byte_index +: 8] & {8{pad_mask[byte_index]}};
        end
    endgenerate

    // pad result once the beat holding PDO has passed, or at the last beat
    assign pad_total = pad_error || (pad_bytes != 128'd0);
    assign pad_push  = mask_valid && index_nonzero && !pad_done && (!before_start || mask_last);
    assign pad_bad   = pad_total;

    always @(posedge clk) begin
        if (!rst_n) begin
            pad_done <= 1'b0;
        end else if (mask_valid) begin
            pad_done <= index_nonzero && (pad_done || pad_push);
        end
    end

    always @(posedge clk) begin
        if (mask_valid) begin
            pad_error <= index_nonzero && pad_total;
        end
    end

    // received digest, the four bytes after the data, maybe over two beats
    always @(posedge clk) begin
        if (!rst_n) begin
            after_last <= 1'b0;
        end else if (mask_valid) begin
            after_last <= index_nonzero && at_last;
        end
    end

    genvar digest_byte;
    generate
        for (digest_byte = 0; digest_byte < 4; digest_byte = digest_byte + 1) begin : gen_digest
            wire [4:0] position;
            wire       take;

            assign position = {1'b0, geometry_last_byte} + 5'd1 + digest_byte;
            assign take     = mask_valid && index_nonzero
                              && ((at_last && !position[4]) || (after_last && position[4]));

            always @(posedge clk) begin
                if (take) begin
                    received_digest[8*digest_byte +: 8] <= mask_data[8*position[3:0] +: 8];
                end
            end
        end
    endgenerate

    // step stage register
    always @(posedge clk) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= mask_valid;
        end
    end

    always @(posedge clk) begin
        if (mask_valid) begin
            step_data   <= masked;
            step_active <= active;
            step_start  <= active && at_start;
            step_lead   <= geometry_pdo[3:0];
            step_last   <= mask_last;
            step_trail  <= ~geometry_last_byte;
        end
    end

    // 128-bit step
    genvar leading;
    generate
        for (leading = 0; leading < 16; leading = leading + 1) begin : gen_start
            localparam [31:0] START = start_state(leading);
            assign start_table[32*leading +: 32] = START;
        end
    endgenerate

    assign step_in = step_start ? start_table[32*step_lead +: 32] : crc_state;

    crc32c_update #(
        .BYTES (16)
    ) u_step (
        .state (step_in),
        .data  (step_data),
        .next  (step_next)
    );

    always @(posedge clk) begin
        if (step_valid && step_active) begin
            crc_state <= step_next;
        end
    end

    // trailing zero bytes out, one and two bytes
    always @(posedge clk) begin
        if (!rst_n) begin
            fix_valid <= 1'b0;
        end else begin
            fix_valid <= step_valid && step_last;
        end
    end

    always @(posedge clk) begin
        if (step_valid && step_last) begin
            fix_trail <= step_trail;
        end
    end

    crc32c_unshift #(
        .BYTES (1)
    ) u_shift1 (
        .state    (crc_state),
        .previous (shift1)
    );

    assign fix1 = fix_trail[0] ? shift1 : crc_state;

    crc32c_unshift #(
        .BYTES (2)
    ) u_shift2 (
        .state    (fix1),
        .previous (shift2)
    );

    assign fix2 = fix_trail[1] ? shift2 : fix1;

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= fix_valid;
        end
    end

    always @(posedge clk) begin
        if (fix_valid) begin
            compare_state  <= fix2;
            compare_trail  <= fix_trail[3:2];
            compare_digest <= received_digest;
        end
    end

    // four and eight bytes, then the comparison
    crc32c_unshift #(
        .BYTES (4)
    ) u_shift4 (
        .state    (compare_state),
        .previous (shift4)
    );

    assign fix4 = compare_trail[0] ? shift4 : compare_state;

    crc32c_unshift #(
        .BYTES (8)
    ) u_shift8 (
        .state    (fix4),
        .previous (shift8)
    );

    assign fix8 = compare_trail[1] ? shift8 : fix4;

    assign digest_push = compare_valid;
    assign digest_bad  = (~fix8 != compare_digest);

endmodule
