// ASTRAGAL-PVE block: four lanes, the shared command contexts with their
// crossbar, the chain unit with the abort sweep, the event queue, the command
// post port and the AHB-Lite register file on the fabric clock.
module pve_top #(
    parameter EVQ_DEPTH   = 8,
    parameter SCAN_CHAINS = 20
) (
    input  wire                   core_clk,
    input  wire                   core_rst_n,
    input  wire                   fab_clk,
    input  wire                   fab_rst_n,

    // test
    input  wire                   scan_en,
    input  wire                   test_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out,

    // receive streams, lane 0 to 3
    input  wire                   rx0_valid,
    output wire                   rx0_ready,
    input  wire [127:0]           rx0_data,
    input  wire                   rx0_last,
    input  wire [4:0]             rx0_bytes,
    input  wire [8:0]             rx0_qid,
    input  wire                   rx1_valid,
    output wire                   rx1_ready,
    input  wire [127:0]           rx1_data,
    input  wire                   rx1_last,
    input  wire [4:0]             rx1_bytes,
    input  wire [8:0]             rx1_qid,
    input  wire                   rx2_valid,
    output wire                   rx2_ready,
    input  wire [127:0]           rx2_data,
    input  wire                   rx2_last,
    input  wire [4:0]             rx2_bytes,
    input  wire [8:0]             rx2_qid,
    input  wire                   rx3_valid,
    output wire                   rx3_ready,
    input  wire [127:0]           rx3_data,
    input  wire                   rx3_last,
    input  wire [4:0]             rx3_bytes,
    input  wire [8:0]             rx3_qid,

    // validated streams to the placement DMA, lane 0 to 3
    output wire                   dma0_valid,
    input  wire                   dma0_ready,
    output wire [127:0]           dma0_data,
    output wire                   dma0_last,
    output wire [4:0]             dma0_bytes,
    output wire                   dma0_poison,
    output wire [10:0]            dma0_slot,
    output wire [8:0]             dma0_qid,
    output wire [23:0]            dma0_offset,
    output wire [7:0]             dma0_type,
    output wire [3:0]             dma0_flags,
    output wire                   dma1_valid,
    input  wire                   dma1_ready,
    output wire [127:0]           dma1_data,
    output wire                   dma1_last,
    output wire [4:0]             dma1_bytes,
    output wire                   dma1_poison,
    output wire [10:0]            dma1_slot,
    output wire [8:0]             dma1_qid,
    output wire [23:0]            dma1_offset,
    output wire [7:0]             dma1_type,
    output wire [3:0]             dma1_flags,
    output wire                   dma2_valid,
    input  wire                   dma2_ready,
    output wire [127:0]           dma2_data,
    output wire                   dma2_last,
    output wire [4:0]             dma2_bytes,
    output wire                   dma2_poison,
    output wire [10:0]            dma2_slot,
    output wire [8:0]             dma2_qid,
    output wire [23:0]            dma2_offset,
    output wire [7:0]             dma2_type,
    output wire [3:0]             dma2_flags,
    output wire                   dma3_valid,
    input  wire                   dma3_ready,
    output wire [127:0]           dma3_data,
    output wire                   dma3_last,
    output wire [4:0]             dma3_bytes,
    output wire                   dma3_poison,
    output wire [10:0]            dma3_slot,
    output wire [8:0]             dma3_qid,
    output wire [23:0]            dma3_offset,
    output wire [7:0]             dma3_type,
    output wire [3:0]             dma3_flags,

    // command post from the transmit engine
    input  wire                   cmd_valid,
    output wire                   cmd_ready,
    input  wire [10:0]            cmd_queue,
    input  wire [15:0]            cmd_cid,

    // error and abort events to the completion engine
    output wire                   evt_valid,
    input  wire                   evt_ready,
    output wire [3:0]             evt_code,
    output wire [10:0]            evt_queue,
    output wire [15:0]            evt_cid,
    output wire [7:0]             evt_detail,

    // AHB-Lite slave on fab_clk
    input  wire                   ahb_hsel,
    input  wire [31:0]            ahb_haddr,
    input  wire [1:0]             ahb_htrans,
    input  wire                   ahb_hwrite,
    input  wire [2:0]             ahb_hsize,
    input  wire [31:0]            ahb_hwdata,
    input  wire                   ahb_hready,
    output wire [31:0]            ahb_hrdata,
    output wire                   ahb_hreadyout,
    output wire                   ahb_hresp
);


    // resets
    wire [3:0] lane_reset_n;
    wire       xbar_reset_n;
    wire       cctx_reset_n;
    wire       chain_reset_n;
    wire       misc_reset_n;
    wire       fab_reset_n;

    top_rst u_rst (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .fab_reset_n   (fab_reset_n),
        .lane_reset_n  (lane_reset_n),
        .xbar_reset_n  (xbar_reset_n),
        .cctx_reset_n  (cctx_reset_n),
        .chain_reset_n (chain_reset_n),
        .misc_reset_n  (misc_reset_n)
    );

    // lane ports, lane L in bits [L*W +: W]
    wire [3:0]      lane_ready;
    wire [3:0]      lane_rx_ready;
    wire            core_ready;

    wire [3:0]      lk_valid;
    wire [3:0]      lk_ready;
    wire [4*11-1:0] lk_slot;
    wire [3:0]      lk_rsp_valid;
    wire [4*64-1:0] lk_rsp_ctx;
    wire [4*8-1:0]  lk_rsp_count;

    wire [3:0]      cm_valid;
    wire [3:0]      cm_ready;
    wire [4*3-1:0]  cm_op;
    wire [4*11-1:0] cm_slot;
    wire [4*5-1:0]  cm_cid_hi;
    wire [4*9-1:0]  cm_qid;
    wire [4*24-1:0] cm_length;
    wire [3:0]      cm_direct;
    wire [4*8-1:0]  cm_count;
    wire [4*22-1:0] cm_links;
    wire [4*24-1:0] cm_offset;
    wire [4*2-1:0]  cm_state;
    wire [3:0]      cm_rsp_valid;
    wire [3:0]      cm_rsp_applied;

    wire [3:0]      sw_valid;
    wire [3:0]      sw_ready;
    wire [4*9-1:0]  sw_qid;
    wire [3:0]      lane_events_next;

    wire [3:0]      ev_valid;
    wire [3:0]      ev_ready;
    wire [4*4-1:0]  ev_code;
    wire [4*9-1:0]  ev_qid;
    wire [4*16-1:0] ev_cid;
    wire [4*8-1:0]  ev_detail;

    wire [3:0]      mg_valid;
    wire [3:0]      mg_ready;
    wire            mg_write;
    wire [13:0]     mg_addr;
    wire [31:0]     mg_wdata;
    wire [3:0]      mg_rsp_valid;
    wire [4*32-1:0] mg_rsp_data;
    wire [3:0]      mg_rsp_error;

    // receive streams stay closed until the core side is ready
    assign rx0_ready = lane_rx_ready[0] & core_ready;
    assign rx1_ready = lane_rx_ready[1] & core_ready;
    assign rx2_ready = lane_rx_ready[2] & core_ready;
    assign rx3_ready = lane_rx_ready[3] & core_ready;

    pve_lane u_lane0 (
        .core_clk       (core_clk),
        .core_rst_n     (lane_reset_n[0]),
        .lane_id        (2'd0),
        .lane_ready     (lane_ready[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .rx_valid       (rx0_valid & core_ready),
        .rx_ready       (lane_rx_ready[0]),
        .rx_data        (rx0_data),
        .rx_last        (rx0_last),
        .rx_bytes       (rx0_bytes),
        .rx_qid         (rx0_qid),
        .dma_valid      (dma0_valid),
        .dma_ready      (dma0_ready),
        .dma_data       (dma0_data),
        .dma_last       (dma0_last),
        .dma_bytes      (dma0_bytes),
        .dma_poison     (dma0_poison),
        .dma_slot       (dma0_slot),
        .dma_qid        (dma0_qid),
        .dma_offset     (dma0_offset),
        .dma_type       (dma0_type),
        .dma_flags      (dma0_flags),
        .lk_valid       (lk_valid[0]),
        .lk_ready       (lk_ready[0]),
        .lk_slot        (lk_slot[0 +: 11]),
        .lk_rsp_valid   (lk_rsp_valid[0]),
        .lk_rsp_ctx     (lk_rsp_ctx[0 +: 64]),
        .lk_rsp_count   (lk_rsp_count[0 +: 8]),
        .cm_valid       (cm_valid[0]),
        .cm_ready       (cm_ready[0]),
        .cm_op          (cm_op[0 +: 3]),
        .cm_slot        (cm_slot[0 +: 11]),
        .cm_cid_hi      (cm_cid_hi[0 +: 5]),
        .cm_qid         (cm_qid[0 +: 9]),
        .cm_length      (cm_length[0 +: 24]),
        .cm_direct      (cm_direct[0]),
        .cm_count       (cm_count[0 +: 8]),
        .cm_links       (cm_links[0 +: 22]),
        .cm_offset      (cm_offset[0 +: 24]),
        .cm_state       (cm_state[0 +: 2]),
        .cm_rsp_valid   (cm_rsp_valid[0]),
        .cm_rsp_applied (cm_rsp_applied[0]),
        .sw_valid       (sw_valid[0]),
        .sw_ready       (sw_ready[0]),
        .sw_qid         (sw_qid[0 +: 9]),
        .ev_valid       (ev_valid[0]),
        .ev_ready       (ev_ready[0]),
        .ev_code        (ev_code[0 +: 4]),
        .ev_qid         (ev_qid[0 +: 9]),
        .ev_cid         (ev_cid[0 +: 16]),
        .ev_detail      (ev_detail[0 +: 8]),
        .mg_valid       (mg_valid[0]),
        .mg_ready       (mg_ready[0]),
        .mg_write       (mg_write),
        .mg_addr        (mg_addr),
        .mg_wdata       (mg_wdata),
        .mg_rsp_valid   (mg_rsp_valid[0]),
        .mg_rsp_data    (mg_rsp_data[0 +: 32]),
        .mg_rsp_error   (mg_rsp_error[0])
    );

    pve_lane u_lane1 (
        .core_clk       (core_clk),
        .core_rst_n     (lane_reset_n[1]),
        .lane_id        (2'd1),
        .lane_ready     (lane_ready[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .rx_valid       (rx1_valid & core_ready),
        .rx_ready       (lane_rx_ready[1]),
        .rx_data        (rx1_data),
        .rx_last        (rx1_last),
        .rx_bytes       (rx1_bytes),
        .rx_qid         (rx1_qid),
        .dma_valid      (dma1_valid),
        .dma_ready      (dma1_ready),
        .dma_data       (dma1_data),
        .dma_last       (dma1_last),
        .dma_bytes      (dma1_bytes),
        .dma_poison     (dma1_poison),
        .dma_slot       (dma1_slot),
        .dma_qid        (dma1_qid),
        .dma_offset     (dma1_offset),
        .dma_type       (dma1_type),
        .dma_flags      (dma1_flags),
        .lk_valid       (lk_valid[1]),
        .lk_ready       (lk_ready[1]),
        .lk_slot        (lk_slot[11 +: 11]),
        .lk_rsp_valid   (lk_rsp_valid[1]),
        .lk_rsp_ctx     (lk_rsp_ctx[64 +: 64]),
        .lk_rsp_count   (lk_rsp_count[8 +: 8]),
        .cm_valid       (cm_valid[1]),
        .cm_ready       (cm_ready[1]),
        .cm_op          (cm_op[3 +: 3]),
        .cm_slot        (cm_slot[11 +: 11]),
        .cm_cid_hi      (cm_cid_hi[5 +: 5]),
        .cm_qid         (cm_qid[9 +: 9]),
        .cm_length      (cm_length[24 +: 24]),
        .cm_direct      (cm_direct[1]),
        .cm_count       (cm_count[8 +: 8]),
        .cm_links       (cm_links[22 +: 22]),
        .cm_offset      (cm_offset[24 +: 24]),
        .cm_state       (cm_state[2 +: 2]),
        .cm_rsp_valid   (cm_rsp_valid[1]),
        .cm_rsp_applied (cm_rsp_applied[1]),
        .sw_valid       (sw_valid[1]),
        .sw_ready       (sw_ready[1]),
        .sw_qid         (sw_qid[9 +: 9]),
        .ev_valid       (ev_valid[1]),
        .ev_ready       (ev_ready[1]),
        .ev_code        (ev_code[4 +: 4]),
        .ev_qid         (ev_qid[9 +: 9]),
        .ev_cid         (ev_cid[16 +: 16]),
        .ev_detail      (ev_detail[8 +: 8]),
        .mg_valid       (mg_valid[1]),
        .mg_ready       (mg_ready[1]),
        .mg_write       (mg_write),
        .mg_addr        (mg_addr),
        .mg_wdata       (mg_wdata),
        .mg_rsp_valid   (mg_rsp_valid[1]),
        .mg_rsp_data    (mg_rsp_data[32 +: 32]),
        .mg_rsp_error   (mg_rsp_error[1])
    );

    pve_lane u_lane2 (
        .core_clk       (core_clk),
        .core_rst_n     (lane_reset_n[2]),
        .lane_id        (2'd2),
        .lane_ready     (lane_ready[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .rx_valid       (rx2_valid & core_ready),
        .rx_ready       (lane_rx_ready[2]),
        .rx_data        (rx2_data),
        .rx_last        (rx2_last),
        .rx_bytes       (rx2_bytes),
        .rx_qid         (rx2_qid),
        .dma_valid      (dma2_valid),
        .dma_ready      (dma2_ready),
        .dma_data       (dma2_data),
        .dma_last       (dma2_last),
        .dma_bytes      (dma2_bytes),
        .dma_poison     (dma2_poison),
        .dma_slot       (dma2_slot),
        .dma_qid        (dma2_qid),
        .dma_offset     (dma2_offset),
        .dma_type       (dma2_type),
        .dma_flags      (dma2_flags),
        .lk_valid       (lk_valid[2]),
        .lk_ready       (lk_ready[2]),
        .lk_slot        (lk_slot[22 +: 11]),
        .lk_rsp_valid   (lk_rsp_valid[2]),
        .lk_rsp_ctx     (lk_rsp_ctx[128 +: 64]),
        .lk_rsp_count   (lk_rsp_count[16 +: 8]),
        .cm_valid       (cm_valid[2]),
        .cm_ready       (cm_ready[2]),
        .cm_op          (cm_op[6 +: 3]),
        .cm_slot        (cm_slot[22 +: 11]),
        .cm_cid_hi      (cm_cid_hi[10 +: 5]),
        .cm_qid         (cm_qid[18 +: 9]),
        .cm_length      (cm_length[48 +: 24]),
        .cm_direct      (cm_direct[2]),
        .cm_count       (cm_count[16 +: 8]),
        .cm_links       (cm_links[44 +: 22]),
        .cm_offset      (cm_offset[48 +: 24]),
        .cm_state       (cm_state[4 +: 2]),
        .cm_rsp_valid   (cm_rsp_valid[2]),
        .cm_rsp_applied (cm_rsp_applied[2]),
        .sw_valid       (sw_valid[2]),
        .sw_ready       (sw_ready[2]),
        .sw_qid         (sw_qid[18 +: 9]),
        .ev_valid       (ev_valid[2]),
        .ev_ready       (ev_ready[2]),
        .ev_code        (ev_code[8 +: 4]),
        .ev_qid         (ev_qid[18 +: 9]),
        .ev_cid         (ev_cid[32 +: 16]),
        .ev_detail      (ev_detail[16 +: 8]),
        .mg_valid       (mg_valid[2]),
        .mg_ready       (mg_ready[2]),
        .mg_write       (mg_write),
        .mg_addr        (mg_addr),
        .mg_wdata       (mg_wdata),
        .mg_rsp_valid   (mg_rsp_valid[2]),
        .mg_rsp_data    (mg_rsp_data[64 +: 32]),
        .mg_rsp_error   (mg_rsp_error[2])
    );

    pve_lane u_lane3 (
        .core_clk       (core_clk),
        .core_rst_n     (lane_reset_n[3]),
        .lane_id        (2'd3),
        .lane_ready     (lane_ready[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .rx_valid       (rx3_valid & core_ready),
        .rx_ready       (lane_rx_ready[3]),
        .rx_data        (rx3_data),
        .rx_last        (rx3_last),
        .rx_bytes       (rx3_bytes),
        .rx_qid         (rx3_qid),
        .dma_valid      (dma3_valid),
        .dma_ready      (dma3_ready),
        .dma_data       (dma3_data),
        .dma_last       (dma3_last),
        .dma_bytes      (dma3_bytes),
        .dma_poison     (dma3_poison),
        .dma_slot       (dma3_slot),
        .dma_qid        (dma3_qid),
        .dma_offset     (dma3_offset),
        .dma_type       (dma3_type),
        .dma_flags      (dma3_flags),
        .lk_valid       (lk_valid[3]),
        .lk_ready       (lk_ready[3]),
        .lk_slot        (lk_slot[33 +: 11]),
        .lk_rsp_valid   (lk_rsp_valid[3]),
        .lk_rsp_ctx     (lk_rsp_ctx[192 +: 64]),
        .lk_rsp_count   (lk_rsp_count[24 +: 8]),
        .cm_valid       (cm_valid[3]),
        .cm_ready       (cm_ready[3]),
        .cm_op          (cm_op[9 +: 3]),
        .cm_slot        (cm_slot[33 +: 11]),
        .cm_cid_hi      (cm_cid_hi[15 +: 5]),
        .cm_qid         (cm_qid[27 +: 9]),
        .cm_length      (cm_length[72 +: 24]),
        .cm_direct      (cm_direct[3]),
        .cm_count       (cm_count[24 +: 8]),
        .cm_links       (cm_links[66 +: 22]),
        .cm_offset      (cm_offset[72 +: 24]),
        .cm_state       (cm_state[6 +: 2]),
        .cm_rsp_valid   (cm_rsp_valid[3]),
        .cm_rsp_applied (cm_rsp_applied[3]),
        .sw_valid       (sw_valid[3]),
        .sw_ready       (sw_ready[3]),
        .sw_qid         (sw_qid[27 +: 9]),
        .ev_valid       (ev_valid[3]),
        .ev_ready       (ev_ready[3]),
        .ev_code        (ev_code[12 +: 4]),
        .ev_qid         (ev_qid[27 +: 9]),
        .ev_cid         (ev_cid[48 +: 16]),
        .ev_detail      (ev_detail[24 +: 8]),
        .mg_valid       (mg_valid[3]),
        .mg_ready       (mg_ready[3]),
        .mg_write       (mg_write),
        .mg_addr        (mg_addr),
        .mg_wdata       (mg_wdata),
        .mg_rsp_valid   (mg_rsp_valid[3]),
        .mg_rsp_data    (mg_rsp_data[96 +: 32]),
        .mg_rsp_error   (mg_rsp_error[3])
    );

    // top scan chains 16 to 19 are stitched in the layout
    assign scan_out[SCAN_CHAINS-1:16] = {(SCAN_CHAINS-16){1'b0}};

    // command-context crossbar and banks
    wire            chain_load;
    wire [3:0]      chain_op;
    wire [10:0]     chain_slot;
    wire [10:0]     chain_queue;
    wire [4:0]      chain_cid_hi;
    wire [10:0]     chain_link;
    wire            chain_rsp_valid;
    wire            chain_rsp_applied;
    wire [39:0]     chain_rsp_word;

    wire            manage_load;
    wire [3:0]      manage_op;
    wire [10:0]     manage_slot;
    wire [31:0]     manage_data;
    wire            manage_rsp_valid;
    wire [63:0]     manage_rsp_word;

    wire [15:0]      bank_valid;
    wire [16*4-1:0]  bank_op;
    wire [16*7-1:0]  bank_word;
    wire [16*11-1:0] bank_queue;
    wire [16*5-1:0]  bank_cid_hi;
    wire [16*32-1:0] bank_operand;
    wire [16*10-1:0] bank_requester;
    wire [15:0]      bank_free;
    wire [15:0]      bank_direct;
    wire [16*22-1:0] bank_links;
    wire [16*24-1:0] bank_direct_offset;
    wire [16*2-1:0]  bank_direct_state;
    wire [16*8-1:0]  bank_grant_count;
    wire [16*10-1:0] bank_response_requester;
    wire [16*64-1:0] bank_response_word;
    wire [16*8-1:0]  bank_response_count;
    wire [15:0]      bank_response_applied;
    wire             cctx_clear_done;

    top_xbar u_xbar (
        .clk                     (core_clk),
        .rst_n                   (xbar_reset_n),
        .test_mode               (test_mode),
        .lk_valid                (lk_valid),
        .lk_ready                (lk_ready),
        .lk_slot                 (lk_slot),
        .lk_rsp_valid            (lk_rsp_valid),
        .lk_rsp_ctx              (lk_rsp_ctx),
        .lk_rsp_count            (lk_rsp_count),
        .cm_valid                (cm_valid),
        .cm_ready                (cm_ready),
        .cm_op                   (cm_op),
        .cm_slot                 (cm_slot),
        .cm_cid_hi               (cm_cid_hi),
        .cm_qid                  (cm_qid),
        .cm_length               (cm_length),
        .cm_direct               (cm_direct),
        .cm_count                (cm_count),
        .cm_links                (cm_links),
        .cm_offset               (cm_offset),
        .cm_state                (cm_state),
        .cm_rsp_valid            (cm_rsp_valid),
        .cm_rsp_applied          (cm_rsp_applied),
        .chain_load              (chain_load),
        .chain_op                (chain_op),
        .chain_slot              (chain_slot),
        .chain_queue             (chain_queue),
        .chain_cid_hi            (chain_cid_hi),
        .chain_link              (chain_link),
        .chain_rsp_valid         (chain_rsp_valid),
        .chain_rsp_applied       (chain_rsp_applied),
        .chain_rsp_word          (chain_rsp_word),
        .manage_load             (manage_load),
        .manage_op               (manage_op),
        .manage_slot             (manage_slot),
        .manage_data             (manage_data),
        .manage_rsp_valid        (manage_rsp_valid),
        .manage_rsp_word         (manage_rsp_word),
        .bank_valid              (bank_valid),
        .bank_op                 (bank_op),
        .bank_word               (bank_word),
        .bank_queue              (bank_queue),
        .bank_cid_hi             (bank_cid_hi),
        .bank_operand            (bank_operand),
        .bank_requester          (bank_requester),
        .bank_free               (bank_free),
        .bank_direct             (bank_direct),
        .bank_links              (bank_links),
        .bank_direct_offset      (bank_direct_offset),
        .bank_direct_state       (bank_direct_state),
        .bank_grant_count        (bank_grant_count),
        .bank_response_requester (bank_response_requester),
        .bank_response_word      (bank_response_word),
        .bank_response_count     (bank_response_count),
        .bank_response_applied   (bank_response_applied)
    );

    top_cctx u_cctx (
        .clk                   (core_clk),
        .rst_n                 (cctx_reset_n),
        .test_mode             (test_mode),
        .clear_done            (cctx_clear_done),
        .command_valid         (bank_valid),
        .command_op            (bank_op),
        .command_word          (bank_word),
        .command_queue         (bank_queue),
        .command_cid_hi        (bank_cid_hi),
        .command_operand       (bank_operand),
        .command_requester     (bank_requester),
        .bank_free             (bank_free),
        .command_direct        (bank_direct),
        .command_links         (bank_links),
        .command_direct_offset (bank_direct_offset),
        .command_direct_state  (bank_direct_state),
        .grant_count           (bank_grant_count),
        .response_requester    (bank_response_requester),
        .response_word         (bank_response_word),
        .response_count        (bank_response_count),
        .response_applied      (bank_response_applied)
    );

    // chain unit with the sweep
    wire        chain_clear_done;
    wire        chain_busy;
    wire        sweeping;
    wire        chain_quiet_next;
    wire        post_valid;
    wire [10:0] post_queue;
    wire [15:0] post_cid;
    wire        post_take;
    wire        post_accepted;
    wire        post_refused;
    wire        sweep_finished;
    wire        abort_raised;

    wire        firmware_request;
    wire        firmware_write;
    wire        firmware_half;
    wire [10:0] firmware_queue;
    wire [31:0] firmware_data;
    wire        firmware_done;
    wire [31:0] firmware_read;

    wire        chain_event_valid;
    wire        chain_event_ready;
    wire [3:0]  chain_event_code;
    wire [10:0] chain_event_queue;
    wire [15:0] chain_event_cid;
    wire [7:0]  chain_event_detail;

    top_chain u_chain (
        .clk              (core_clk),
        .rst_n            (chain_reset_n),
        .test_mode        (test_mode),
        .clear_done       (chain_clear_done),
        .busy             (chain_busy),
        .sweeping         (sweeping),
        .quiet_next       (chain_quiet_next),
        .post_valid       (post_valid),
        .post_queue       (post_queue),
        .post_cid         (post_cid),
        .post_take        (post_take),
        .post_refused     (post_refused),
        .sweep_valid      (sw_valid),
        .sweep_ready      (sw_ready),
        .lane_events_next (lane_events_next),
        .sweep_qid        (sw_qid),
        .sweep_finished   (sweep_finished),
        .firmware_request (firmware_request),
        .firmware_write   (firmware_write),
        .firmware_half    (firmware_half),
        .firmware_queue   (firmware_queue),
        .firmware_data    (firmware_data),
        .firmware_done    (firmware_done),
        .firmware_read    (firmware_read),
        .xbar_load        (chain_load),
        .xbar_op          (chain_op),
        .xbar_slot        (chain_slot),
        .xbar_queue       (chain_queue),
        .xbar_cid_hi      (chain_cid_hi),
        .xbar_link        (chain_link),
        .xbar_rsp_valid   (chain_rsp_valid),
        .xbar_rsp_applied (chain_rsp_applied),
        .xbar_rsp_word    (chain_rsp_word),
        .event_valid      (chain_event_valid),
        .event_ready      (chain_event_ready),
        .event_code       (chain_event_code),
        .event_queue      (chain_event_queue),
        .event_cid        (chain_event_cid),
        .event_detail     (chain_event_detail),
        .abort_raised     (abort_raised)
    );

    top_cmdin u_cmdin (
        .clk              (core_clk),
        .rst_n            (misc_reset_n),
        .core_ready       (core_ready),
        .chain_quiet_next (chain_quiet_next),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_queue        (cmd_queue),
        .cmd_cid          (cmd_cid),
        .post_valid       (post_valid),
        .post_queue       (post_queue),
        .post_cid         (post_cid),
        .post_take        (post_take),
        .post_accepted    (post_accepted)
    );

    // event queue
    wire [7:0] event_count;

    top_evq #(
        .EVQ_DEPTH (EVQ_DEPTH)
    ) u_evq (
        .clk          (core_clk),
        .rst_n        (misc_reset_n),
        .test_mode    (test_mode),
        .lane_valid   (ev_valid),
        .lane_ready   (ev_ready),
        .lane_code    (ev_code),
        .lane_qid     (ev_qid),
        .lane_cid     (ev_cid),
        .lane_detail  (ev_detail),
        .chain_valid  (chain_event_valid),
        .chain_ready  (chain_event_ready),
        .chain_code   (chain_event_code),
        .chain_queue  (chain_event_queue),
        .chain_cid    (chain_event_cid),
        .chain_detail (chain_event_detail),
        .evt_valid    (evt_valid),
        .evt_ready    (evt_ready),
        .evt_code     (evt_code),
        .evt_queue    (evt_queue),
        .evt_cid      (evt_cid),
        .evt_detail   (evt_detail),
        .count        (event_count),
        .lane_held_next (lane_events_next)
    );

    // bridge between the clocks
    wire        bridge_request;
    wire [15:0] bridge_address;
    wire        bridge_write;
    wire [31:0] bridge_data;
    wire        bridge_busy;
    wire        bridge_acknowledge;
    wire [31:0] bridge_answer;
    wire        bridge_error;

    top_bridge #(
        .EVQ_DEPTH (EVQ_DEPTH)
    ) u_bridge (
        .clk              (core_clk),
        .rst_n            (misc_reset_n),
        .cctx_clear_done  (cctx_clear_done),
        .chain_clear_done (chain_clear_done),
        .lane_ready       (lane_ready),
        .chain_busy       (chain_busy),
        .sweeping         (sweeping),
        .event_count      (event_count),
        .core_ready       (core_ready),
        .post_accepted    (post_accepted),
        .post_refused     (post_refused),
        .abort_raised     (abort_raised),
        .sweep_finished   (sweep_finished),
        .request          (bridge_request),
        .held_address     (bridge_address),
        .held_write       (bridge_write),
        .held_data        (bridge_data),
        .busy             (bridge_busy),
        .acknowledge      (bridge_acknowledge),
        .answer_data      (bridge_answer),
        .answer_error     (bridge_error),
        .mg_valid         (mg_valid),
        .mg_ready         (mg_ready),
        .mg_write         (mg_write),
        .mg_addr          (mg_addr),
        .mg_wdata         (mg_wdata),
        .mg_rsp_valid     (mg_rsp_valid),
        .mg_rsp_data      (mg_rsp_data),
        .mg_rsp_error     (mg_rsp_error),
        .manage_load      (manage_load),
        .manage_op        (manage_op),
        .manage_slot      (manage_slot),
        .manage_data      (manage_data),
        .manage_rsp_valid (manage_rsp_valid),
        .manage_rsp_word  (manage_rsp_word),
        .firmware_request (firmware_request),
        .firmware_write   (firmware_write),
        .firmware_half    (firmware_half),
        .firmware_queue   (firmware_queue),
        .firmware_data    (firmware_data),
        .firmware_done    (firmware_done),
        .firmware_read    (firmware_read)
    );

    top_ahb u_ahb (
        .fab_clk          (fab_clk),
        .fab_rst_n        (fab_reset_n),
        .test_mode        (test_mode),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .core_ready       (core_ready),
        .core_busy        (bridge_busy),
        .core_acknowledge (bridge_acknowledge),
        .answer_data      (bridge_answer),
        .answer_error     (bridge_error),
        .request          (bridge_request),
        .held_address     (bridge_address),
        .held_write       (bridge_write),
        .held_data        (bridge_data)
    );

endmodule
