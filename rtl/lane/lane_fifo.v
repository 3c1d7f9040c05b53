// Small flip-flop FIFO; the head is read from the storage without a register
module lane_fifo #(
    parameter WIDTH       = 8,
    parameter DEPTH       = 4,
    parameter INDEX_WIDTH = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,
    input  wire             push,
    input  wire             write,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             full
);

    localparam integer LAST = DEPTH - 1;
    localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST[INDEX_WIDTH-1:0];

    reg [INDEX_WIDTH-1:0] read_index;
    reg [INDEX_WIDTH-1:0] write_index;
    reg [INDEX_WIDTH:0]   count;

    wire [INDEX_WIDTH-1:0] read_next;
    wire [INDEX_WIDTH-1:0] write_next;
    wire [WIDTH*DEPTH-1:0] storage;

    assign read_next  = (read_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;
    assign write_next = (write_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;

    // storage
    // write loads push_data at the write index and push moves the index on.
    // A caller may write the free entry there without a push, which keeps
    // late conditions off the enable. Entries of eight bits or more load
    // through a clock gate of their own.
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_entry
            if (WIDTH >= 8) begin : gen_gated
                wire            entry_clock;
                reg [WIDTH-1:0] value;

                cell_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (write && (write_index == entry)),
                    .test_mode (test_mode),
                    .gated_clk (entry_clock)
                );

                always @(posedge entry_clock) begin
                    value <= push_data;
                end

                assign storage[WIDTH*entry +: WIDTH] = value;
            end else begin : gen_plain
                reg [WIDTH-1:0] value;

                always @(posedge clk) begin
                    if (write && (write_index == entry)) begin
                        value <= push_data;
                    end
                end

                assign storage[WIDTH*entry +: WIDTH] = value;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            read_index  <= {INDEX_WIDTH{1'b0}};
            write_index <= {INDEX_WIDTH{1'b0}};
            count       <= {(INDEX_WIDTH+1){1'b0}};
        end else begin
            if (push) begin
                write_index <= write_next;
            end
            if (pop) begin
                read_index <= read_next;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    assign head  = storage[WIDTH*read_index +: WIDTH];
    assign empty = (count == 0);
    assign full  = (count == DEPTH);

endmodule
