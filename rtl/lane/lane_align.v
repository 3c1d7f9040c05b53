// Data realignment. Output beat j of a C2HData holds PDU bytes PDO+16j to
// PDO+16j+15, so it is formed from two input beats: the one before, kept in
// the carry register, and the current one. The last output beat waits for
// the PDU's last input beat, which brings the poison; when the data ends in
// that beat, the last output is sent one cycle later from the carry alone,
// in the cycle that can only bring the next PDU's first beat. CapsuleResp
// and R2T leave as one beat, bytes 8 to 23, formed the same way.
module lane_align (
    input  wire         clk,
    input  wire         rst_n,

    // from the delay line
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [127:0] in_data,
    input  wire         in_first,
    input  wire         in_last,
    input  wire         in_poison,
    input  wire [90:0]  in_token,

    // to the output register
    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_last,
    output wire [4:0]   out_bytes,
    output wire         out_poison,
    output wire [10:0]  out_slot,
    output wire [8:0]   out_qid,
    output wire [23:0]  out_offset,
    output wire [7:0]   out_type,
    output wire [3:0]   out_flags
);

    // PDU parameters, taken with its first beat
    reg         forward;
    reg         is_data;
    reg         is_header;
    reg [3:0]   rotate;
    reg [3:0]   start_beat;
    reg [19:0]  last_output;
    reg [4:0]   last_bytes;
    reg [10:0]  slot;
    reg [8:0]   qid;
    reg [23:0]  offset;
    reg [7:0]   pdu_type;
    reg [3:0]   flags;

    reg [127:0] carry;
    reg [4:0]   index;
    reg [19:0]  outputs;
    reg         finished;
    reg         holding;
    reg         flushing;
    reg         flush_poison;
    reg         described;

    wire         take;
    wire [4:0]   current_index;
    wire         data_beat;
    wire         final_here;
    wire         emit_data;
    wire         emit_held;
    wire         emit_header;
    wire         hold;
    wire         flush_next;
    wire [3:0]   amount;
    wire [255:0] window;
    wire [127:0] rotated;
    wire [15:0]  keep_bytes;
    wire [127:0] keep_mask;
    wire [127:0] formed;
    wire         final_beat;
    wire [23:0]  datal_less;

    assign datal_less = in_token[90:67] - 1'b1;

    always @(posedge clk) begin
        if (take && in_first) begin
            forward     <= in_token[0];
            is_data     <= in_token[1];
            is_header   <= in_token[2];
            slot        <= in_token[13:3];
            qid         <= in_token[22:14];
            offset      <= in_token[46:23];
            pdu_type    <= in_token[54:47];
            flags       <= in_token[58:55];
            rotate      <= in_token[62:59];
            start_beat  <= in_token[66:63];
            last_output <= datal_less[23:4];
            last_bytes  <= {1'b0, datal_less[3:0]} + 5'd1;
        end
    end

    // a flush cycle takes only a first beat, which never gives an output
    assign in_ready = out_ready && (!flushing || in_first);
    assign take     = in_valid && in_ready;

    assign current_index = in_first ? 5'd0 : (index == 5'd31) ? 5'd31 : index + 1'b1;
    assign data_beat     = take && !in_first && forward && is_data;
    assign final_here    = (outputs == last_output);
    assign emit_data     = data_beat && !finished && (current_index > {1'b0, start_beat})
                           && (!final_here || in_last);
    assign hold          = data_beat && !finished && (current_index > {1'b0, start_beat})
                           && final_here && !in_last;
    assign emit_held     = data_beat && holding && in_last;
    assign emit_header   = take && !in_first && forward && is_header && in_last;
    assign flush_next    = data_beat && in_last && !finished && !(emit_data && final_here);

    // rotator and byte mask
    assign amount     = is_header ? 4'd8 : rotate;
    assign window     = {(flushing ? 128'd0 : in_data), carry};
    assign rotated    = window[8*amount +: 128];
    assign final_beat = flushing || ((emit_data || hold) && final_here);
    assign keep_bytes = final_beat ? ~(16'hFFFF << last_bytes) : 16'hFFFF;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : gen_keep
            assign keep_mask[8*byte_index +: 8] = {8{keep_bytes[byte_index]}};
        end
    endgenerate

    assign formed = rotated & keep_mask;

    // state
    always @(posedge clk) begin
        if (take) begin
            carry <= hold ? formed : in_data;
            index <= current_index;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            outputs      <= 20'd0;
            finished     <= 1'b0;
            holding      <= 1'b0;
            flushing     <= 1'b0;
            flush_poison <= 1'b0;
            described    <= 1'b0;
        end else begin
            if (take && in_first) begin
                outputs   <= 20'd0;
                finished  <= 1'b0;
                holding   <= 1'b0;
                described <= 1'b0;
            end else if (emit_data || hold) begin
                outputs  <= outputs + 1'b1;
                finished <= final_here;
                holding  <= hold;
            end
            if (out_valid && out_ready && !(take && in_first)) begin
                described <= 1'b1;
            end
            if (flushing && out_ready) begin
                flushing <= 1'b0;
            end else if (flush_next) begin
                flushing     <= 1'b1;
                flush_poison <= in_poison;
            end
        end
    end

    // output
    assign out_valid  = flushing || emit_data || emit_held || emit_header;
    assign out_data   = emit_held ? carry : formed;
    assign out_last   = flushing || emit_held || emit_header || (emit_data && final_here);
    assign out_bytes  = (flushing || emit_held || (emit_data && final_here)) ? last_bytes : 5'd16;
    assign out_poison = out_last && (flushing ? flush_poison : in_poison);
    assign out_slot   = described ? 11'd0 : slot;
    assign out_qid    = described ? 9'd0 : qid;
    assign out_offset = described ? 24'd0 : offset;
    assign out_type   = described ? 8'd0 : pdu_type;
    assign out_flags  = described ? 4'd0 : flags;

endmodule
