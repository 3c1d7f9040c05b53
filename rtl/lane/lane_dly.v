// Delay line. Every issued beat is written here and waits until its PDU's
// decision is out; a PDU's last beat also waits for the final verdict and,
// when the PDU commits, for the commit's answer, which gives the poison.
// Entries are written through their own clock gates.
module lane_dly #(
    parameter DEPTH       = 16,
    parameter INDEX_WIDTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // beat register
    input  wire         beat_valid,
    input  wire [127:0] beat_data,
    input  wire         beat_first,
    input  wire         beat_last,

    // tokens from the verdict pipeline
    input  wire         release_empty,
    input  wire [90:0]  release_token,
    input  wire         final_empty,
    input  wire [22:0]  final_token,
    input  wire         applied_empty,
    input  wire         applied_value,
    output wire         release_pop,
    output wire         applied_pop,

    // credit returns
    output wire         beat_exit,
    output wire         pdu_exit,

    // output register
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [127:0] out_data,
    output reg          out_first,
    output reg          out_last,
    output reg          out_poison,
    output reg  [90:0]  out_token,
    output reg  [22:0]  out_final
);

    localparam integer LAST = DEPTH - 1;
    localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST[INDEX_WIDTH-1:0];

    reg [INDEX_WIDTH-1:0] write_index;
    reg [INDEX_WIDTH-1:0] read_index;
    reg [INDEX_WIDTH:0]   count;

    wire [DEPTH-1:0] entry_clock;
    wire [130*DEPTH-1:0] storage;
    wire [129:0]     head;
    wire             head_first;
    wire             head_last;
    wire             final_commit;
    wire             ready_to_leave;
    wire             move;

    // storage
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_entry
            cell_clock_gate u_gate (
                .clk       (clk),
                .enable    (beat_valid && (write_index == entry)),
                .test_mode (test_mode),
                .gated_clk (entry_clock[entry])
            );

            reg [129:0] value;

            always @(posedge entry_clock[entry]) begin
                value <= {beat_last, beat_first, beat_data};
            end

            assign storage[130*entry +: 130] = value;
        end
    endgenerate

    assign head       = storage[130*read_index +: 130];
    assign head_first = head[128];
    assign head_last  = head[129];

    // release
    assign final_commit   = final_token[0];
    assign ready_to_leave = !release_empty
                            && (!head_last || (!final_empty && (!final_commit || !applied_empty)));
    assign move           = (count != 0) && ready_to_leave && (!out_valid || out_ready);

    assign beat_exit   = move;
    assign pdu_exit    = move && head_last;
    assign release_pop = move && head_last;
    assign applied_pop = move && head_last && final_commit;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_index <= {INDEX_WIDTH{1'b0}};
            read_index  <= {INDEX_WIDTH{1'b0}};
            count       <= {(INDEX_WIDTH+1){1'b0}};
        end else begin
            if (beat_valid) begin
                write_index <= (write_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;
            end
            if (move) begin
                read_index <= (read_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;
            end
            count <= count + {{INDEX_WIDTH{1'b0}}, beat_valid} - {{INDEX_WIDTH{1'b0}}, move};
        end
    end

    // output register
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (!out_valid || out_ready) begin
            out_valid <= move;
        end
    end

    always @(posedge clk) begin
        if (move) begin
            out_data   <= head[127:0];
            out_first  <= head_first;
            out_last   <= head_last;
            out_poison <= head_last && (final_token[1] || (final_commit && !applied_value));
            out_token  <= release_token;
            out_final  <= final_token;
        end
    end

endmodule
