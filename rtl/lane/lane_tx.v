// Output register and skid buffer toward the placement DMA
module lane_tx (
    input  wire         clk,
    input  wire         rst_n,

    // from the aligner
    input  wire         in_valid,
    output reg          in_ready,
    input  wire [127:0] in_data,
    input  wire         in_last,
    input  wire [4:0]   in_bytes,
    input  wire         in_poison,
    input  wire [10:0]  in_slot,
    input  wire [8:0]   in_qid,
    input  wire [23:0]  in_offset,
    input  wire [7:0]   in_type,
    input  wire [3:0]   in_flags,

    // stream to the DMA
    output reg          dma_valid,
    input  wire         dma_ready,
    output reg  [127:0] dma_data,
    output reg          dma_last,
    output reg  [4:0]   dma_bytes,
    output reg          dma_poison,
    output reg  [10:0]  dma_slot,
    output reg  [8:0]   dma_qid,
    output reg  [23:0]  dma_offset,
    output reg  [7:0]   dma_type,
    output reg  [3:0]   dma_flags
);

    reg         skid_valid;
    reg [127:0] skid_data;
    reg [62:0]  skid_side;

    wire        main_free;
    wire        in_fire;
    wire [62:0] in_side;

    assign main_free = !dma_valid || dma_ready;
    assign in_fire   = in_valid && in_ready;
    assign in_side   = {in_last, in_bytes, in_poison, in_slot, in_qid, in_offset, in_type, in_flags};

    always @(posedge clk) begin
        if (!rst_n) begin
            dma_valid  <= 1'b0;
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            if (main_free) begin
                dma_valid  <= skid_valid || in_fire;
                skid_valid <= 1'b0;
                in_ready   <= 1'b1;
            end else if (in_fire) begin
                skid_valid <= 1'b1;
                in_ready   <= 1'b0;
            end
        end
    end

    // sideband is reset so that no control output is unknown after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            {dma_last, dma_bytes, dma_poison, dma_slot, dma_qid, dma_offset, dma_type, dma_flags} <= 63'd0;
        end else if (main_free) begin
            if (skid_valid) begin
                {dma_last, dma_bytes, dma_poison, dma_slot, dma_qid, dma_offset, dma_type, dma_flags} <= skid_side;
            end else if (in_fire) begin
                {dma_last, dma_bytes, dma_poison, dma_slot, dma_qid, dma_offset, dma_type, dma_flags} <= in_side;
            end
        end
    end

    always @(posedge clk) begin
        if (main_free) begin
            if (skid_valid) begin
                dma_data <= skid_data;
            end else if (in_fire) begin
                dma_data <= in_data;
            end
        end
        if (!main_free && in_fire) begin
            skid_data <= in_data;
            skid_side <= in_side;
        end
    end

endmodule
