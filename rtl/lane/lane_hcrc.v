// Header digest: CRC32C of PDU bytes 0 to 23 against bytes 24 to 27. The
// first beat is folded in the cycle after it is captured and the second
// beat's eight bytes one cycle later, so the result is ready with the
// header checks.
module lane_hcrc (
    input  wire         clk,
    input  wire [127:0] header0,
    input  wire [95:0]  header1,
    output reg          digest_bad
);

    reg  [31:0] first_state;
    wire [31:0] first_next;
    wire [31:0] final_state;

    crc32c_update #(
        .BYTES (16)
    ) u_first (
        .state (32'hFFFFFFFF),
        .data  (header0),
        .next  (first_next)
    );

    crc32c_update #(
        .BYTES (8)
    ) u_second (
        .state (first_state),
        .data  (header1[63:0]),
        .next  (final_state)
    );

    always @(posedge clk) begin
        first_state <= first_next;
        digest_bad  <= (~final_state != header1[95:64]);
    end

endmodule
