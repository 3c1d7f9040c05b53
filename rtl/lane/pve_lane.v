// One lane of the PDU validation engine. PDUs enter on the rx stream, are
// checked against their queue's context and their command's context, and leave
// realigned to their data offset on the dma stream, poisoned on the last beat
// when their data digest fails or their commit does not apply.
module pve_lane #(
    parameter SCAN_CHAINS = 4
) (
    input  wire                   core_clk,
    input  wire                   core_rst_n,
    input  wire [1:0]             lane_id,
    output wire                   lane_ready,

    // test
    input  wire                   scan_en,
    input  wire                   test_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out,

    // receive stream from the TCP engine
    input  wire                   rx_valid,
    output wire                   rx_ready,
    input  wire [127:0]           rx_data,
    input  wire                   rx_last,
    input  wire [4:0]             rx_bytes,
    input  wire [8:0]             rx_qid,

    // validated stream to the placement DMA
    output wire                   dma_valid,
    input  wire                   dma_ready,
    output wire [127:0]           dma_data,
    output wire                   dma_last,
    output wire [4:0]             dma_bytes,
    output wire                   dma_poison,
    output wire [10:0]            dma_slot,
    output wire [8:0]             dma_qid,
    output wire [23:0]            dma_offset,
    output wire [7:0]             dma_type,
    output wire [3:0]             dma_flags,

    // command context lookup
    output wire                   lk_valid,
    input  wire                   lk_ready,
    output wire [10:0]            lk_slot,
    input  wire                   lk_rsp_valid,
    input  wire [63:0]            lk_rsp_ctx,

    // command context commit
    output wire                   cm_valid,
    input  wire                   cm_ready,
    output wire [2:0]             cm_op,
    output wire [10:0]            cm_slot,
    output wire [4:0]             cm_cid_hi,
    output wire [8:0]             cm_qid,
    output wire [23:0]            cm_length,
    input  wire                   cm_rsp_valid,
    input  wire                   cm_rsp_applied,

    // sweep request
    output wire                   sw_valid,
    input  wire                   sw_ready,
    output wire [8:0]             sw_qid,

    // events
    output wire                   ev_valid,
    input  wire                   ev_ready,
    output wire [3:0]             ev_code,
    output wire [8:0]             ev_qid,
    output wire [15:0]            ev_cid,
    output wire [7:0]             ev_detail,

    // management access from the bridge
    input  wire                   mg_valid,
    output wire                   mg_ready,
    input  wire                   mg_write,
    input  wire [13:0]            mg_addr,
    input  wire [31:0]            mg_wdata,
    output wire                   mg_rsp_valid,
    output wire [31:0]            mg_rsp_data,
    output wire                   mg_rsp_error
);

endmodule
