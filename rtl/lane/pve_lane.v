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
    input  wire [7:0]             lk_rsp_count,

    // command context commit
    output wire                   cm_valid,
    input  wire                   cm_ready,
    output wire [2:0]             cm_op,
    output wire [10:0]            cm_slot,
    output wire [4:0]             cm_cid_hi,
    output wire [8:0]             cm_qid,
    output wire [23:0]            cm_length,
    output wire                   cm_direct,
    output wire [7:0]             cm_count,
    output wire [21:0]            cm_links,
    output wire [23:0]            cm_offset,
    output wire [1:0]             cm_state,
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

    localparam DLY_DEPTH   = 28;
    localparam PDU_MAX     = 15;
    localparam VERDICT_MAX = 12;
    localparam LOOKUP_MAX  = 8;

    // beat register
    wire         beat_valid;
    wire [127:0] beat_data;
    wire         beat_last;
    wire         beat_first;
    wire [8:0]   beat_qid;
    wire         issue_first;
    wire [8:0]   issue_qid;

    // credits
    wire         beat_exit;
    wire         pdu_exit;
    wire         verdict_take;

    // queue contexts
    wire         contexts_ready;
    wire [9:0]   queue_word;
    wire         quarantine_valid;
    wire [8:0]   quarantine_qid;
    wire         quarantine_done;
    wire         context_valid;
    wire         context_write;
    wire [8:0]   context_queue;
    wire         context_half;
    wire [31:0]  context_wdata;
    wire         context_accept;
    wire         context_done;
    wire [31:0]  context_rdata;

    // header
    wire [127:0] header0;
    wire [95:0]  header1;
    wire         header_digest_bad;
    wire         lookup_push;
    wire         lookup_needed;
    wire [10:0]  lookup_slot;
    wire [4:0]   lookup_cid_hi;
    wire [8:0]   lookup_qid;
    wire         record_push;
    wire [102:0] record;

    // data digest and pad
    wire         pad_push;
    wire         pad_bad;
    wire         digest_push;
    wire         digest_bad;

    // tokens
    wire         release_empty;
    wire [90:0]  release_token;
    wire         final_empty;
    wire [22:0]  final_token;
    wire         applied_empty;
    wire         applied_value;
    wire         release_pop;
    wire         applied_pop;

    // delay line output
    wire         line_valid;
    wire         line_ready;
    wire [127:0] line_data;
    wire         line_first;
    wire         line_last;
    wire         line_poison;
    wire [90:0]  line_token;
    wire [22:0]  line_final;

    // aligned beats
    wire         aligned_valid;
    wire         aligned_ready;
    wire [127:0] aligned_data;
    wire         aligned_last;
    wire [4:0]   aligned_bytes;
    wire         aligned_poison;
    wire [10:0]  aligned_slot;
    wire [8:0]   aligned_qid;
    wire [23:0]  aligned_offset;
    wire [7:0]   aligned_type;
    wire [3:0]   aligned_flags;

    // quarantine buffer access
    wire         buffer_pop;
    wire         buffer_read;
    wire [5:0]   buffer_entry;
    wire [2:0]   buffer_word;
    wire         buffer_accept;
    wire         buffer_done;
    wire [31:0]  buffer_rdata;
    wire [5:0]   buffer_head;
    wire [6:0]   buffer_used;
    wire         buffer_dropped;

    // counters
    wire         count_pdu;
    wire         count_forwarded;
    wire         count_error;
    wire         count_dropped;
    wire         latency_valid;
    wire [7:0]   latency;

    // scan chains are stitched in the layout
    assign scan_out   = {SCAN_CHAINS{1'b0}};
    assign lane_ready = contexts_ready;

    lane_rx #(
        .DLY_DEPTH   (DLY_DEPTH),
        .PDU_MAX     (PDU_MAX),
        .VERDICT_MAX (VERDICT_MAX)
    ) u_rx (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .enable       (contexts_ready),
        .rx_valid     (rx_valid),
        .rx_ready     (rx_ready),
        .rx_data      (rx_data),
        .rx_last      (rx_last),
        .rx_qid       (rx_qid),
        .beat_exit    (beat_exit),
        .pdu_exit     (pdu_exit),
        .verdict_take (verdict_take),
        .issue_first  (issue_first),
        .issue_qid    (issue_qid),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_last    (beat_last),
        .beat_first   (beat_first),
        .beat_qid     (beat_qid)
    );

    lane_qctx u_qctx (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .ready            (contexts_ready),
        .issue_first      (issue_first),
        .issue_qid        (issue_qid),
        .pdu_word         (queue_word),
        .quarantine_valid (quarantine_valid),
        .quarantine_qid   (quarantine_qid),
        .quarantine_done  (quarantine_done),
        .firmware_valid   (context_valid),
        .firmware_write   (context_write),
        .firmware_queue   (context_queue),
        .firmware_half    (context_half),
        .firmware_wdata   (context_wdata),
        .firmware_accept  (context_accept),
        .firmware_done    (context_done),
        .firmware_rdata   (context_rdata)
    );

    lane_hdr u_hdr (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_first    (beat_first),
        .beat_qid      (beat_qid),
        .queue_word    (queue_word),
        .digest_bad    (header_digest_bad),
        .header0       (header0),
        .header1       (header1),
        .lookup_push   (lookup_push),
        .lookup_needed (lookup_needed),
        .lookup_slot   (lookup_slot),
        .lookup_cid_hi (lookup_cid_hi),
        .lookup_qid    (lookup_qid),
        .record_push   (record_push),
        .record        (record)
    );

    lane_hcrc u_hcrc (
        .clk        (core_clk),
        .header0    (header0),
        .header1    (header1),
        .digest_bad (header_digest_bad)
    );

    lane_dcrc u_dcrc (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_first  (beat_first),
        .beat_last   (beat_last),
        .pad_push    (pad_push),
        .pad_bad     (pad_bad),
        .digest_push (digest_push),
        .digest_bad  (digest_bad)
    );

    lane_cmd #(
        .PDU_MAX     (PDU_MAX),
        .LOOKUP_MAX  (LOOKUP_MAX),
        .VERDICT_MAX (VERDICT_MAX)
    ) u_cmd (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .lane_id          (lane_id),
        .lookup_push      (lookup_push),
        .lookup_needed    (lookup_needed),
        .lookup_slot      (lookup_slot),
        .lookup_cid_hi    (lookup_cid_hi),
        .lookup_qid       (lookup_qid),
        .record_push      (record_push),
        .record           (record),
        .pad_push         (pad_push),
        .pad_bad          (pad_bad),
        .digest_push      (digest_push),
        .digest_bad       (digest_bad),
        .issue_first      (issue_first),
        .issue_qid        (issue_qid),
        .pdu_exit         (pdu_exit),
        .verdict_take     (verdict_take),
        .lk_valid         (lk_valid),
        .lk_ready         (lk_ready),
        .lk_slot          (lk_slot),
        .lk_rsp_valid     (lk_rsp_valid),
        .lk_rsp_ctx       (lk_rsp_ctx),
        .lk_rsp_count     (lk_rsp_count),
        .cm_valid         (cm_valid),
        .cm_ready         (cm_ready),
        .cm_op            (cm_op),
        .cm_slot          (cm_slot),
        .cm_cid_hi        (cm_cid_hi),
        .cm_qid           (cm_qid),
        .cm_length        (cm_length),
        .cm_direct        (cm_direct),
        .cm_count         (cm_count),
        .cm_links         (cm_links),
        .cm_offset        (cm_offset),
        .cm_state         (cm_state),
        .cm_rsp_valid     (cm_rsp_valid),
        .cm_rsp_applied   (cm_rsp_applied),
        .sw_valid         (sw_valid),
        .sw_ready         (sw_ready),
        .sw_qid           (sw_qid),
        .ev_valid         (ev_valid),
        .ev_ready         (ev_ready),
        .ev_code          (ev_code),
        .ev_qid           (ev_qid),
        .ev_cid           (ev_cid),
        .ev_detail        (ev_detail),
        .quarantine_valid (quarantine_valid),
        .quarantine_qid   (quarantine_qid),
        .quarantine_done  (quarantine_done),
        .release_empty    (release_empty),
        .release_token    (release_token),
        .final_empty      (final_empty),
        .final_token      (final_token),
        .applied_empty    (applied_empty),
        .applied_value    (applied_value),
        .release_pop      (release_pop),
        .applied_pop      (applied_pop),
        .count_pdu        (count_pdu),
        .count_forwarded  (count_forwarded),
        .count_error      (count_error),
        .count_dropped    (count_dropped),
        .latency_valid    (latency_valid),
        .latency          (latency)
    );

    lane_dly #(
        .DEPTH       (DLY_DEPTH),
        .INDEX_WIDTH (5)
    ) u_dly (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .release_empty (release_empty),
        .release_token (release_token),
        .final_empty   (final_empty),
        .final_token   (final_token),
        .applied_empty (applied_empty),
        .applied_value (applied_value),
        .release_pop   (release_pop),
        .applied_pop   (applied_pop),
        .beat_exit     (beat_exit),
        .pdu_exit      (pdu_exit),
        .out_valid     (line_valid),
        .out_ready     (line_ready),
        .out_data      (line_data),
        .out_first     (line_first),
        .out_last      (line_last),
        .out_poison    (line_poison),
        .out_token     (line_token),
        .out_final     (line_final)
    );

    lane_align u_align (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .in_valid   (line_valid),
        .in_ready   (line_ready),
        .in_data    (line_data),
        .in_first   (line_first),
        .in_last    (line_last),
        .in_poison  (line_poison),
        .in_token   (line_token),
        .out_valid  (aligned_valid),
        .out_ready  (aligned_ready),
        .out_data   (aligned_data),
        .out_last   (aligned_last),
        .out_bytes  (aligned_bytes),
        .out_poison (aligned_poison),
        .out_slot   (aligned_slot),
        .out_qid    (aligned_qid),
        .out_offset (aligned_offset),
        .out_type   (aligned_type),
        .out_flags  (aligned_flags)
    );

    lane_tx u_tx (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .in_valid   (aligned_valid),
        .in_ready   (aligned_ready),
        .in_data    (aligned_data),
        .in_last    (aligned_last),
        .in_bytes   (aligned_bytes),
        .in_poison  (aligned_poison),
        .in_slot    (aligned_slot),
        .in_qid     (aligned_qid),
        .in_offset  (aligned_offset),
        .in_type    (aligned_type),
        .in_flags   (aligned_flags),
        .dma_valid  (dma_valid),
        .dma_ready  (dma_ready),
        .dma_data   (dma_data),
        .dma_last   (dma_last),
        .dma_bytes  (dma_bytes),
        .dma_poison (dma_poison),
        .dma_slot   (dma_slot),
        .dma_qid    (dma_qid),
        .dma_offset (dma_offset),
        .dma_type   (dma_type),
        .dma_flags  (dma_flags)
    );

    lane_qbuf u_qbuf (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .beat_take    (line_valid && line_ready),
        .beat_data    (line_data),
        .beat_first   (line_first),
        .beat_last    (line_last),
        .beat_qid     (line_token[22:14]),
        .beat_verdict (line_final[22:2]),
        .pop          (buffer_pop),
        .read_valid   (buffer_read),
        .read_entry   (buffer_entry),
        .read_word    (buffer_word),
        .read_accept  (buffer_accept),
        .read_done    (buffer_done),
        .read_data    (buffer_rdata),
        .head         (buffer_head),
        .used         (buffer_used),
        .dropped      (buffer_dropped)
    );

    lane_ctl u_ctl (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .lane_ready      (contexts_ready),
        .mg_valid        (mg_valid),
        .mg_ready        (mg_ready),
        .mg_write        (mg_write),
        .mg_addr         (mg_addr),
        .mg_wdata        (mg_wdata),
        .mg_rsp_valid    (mg_rsp_valid),
        .mg_rsp_data     (mg_rsp_data),
        .mg_rsp_error    (mg_rsp_error),
        .context_valid   (context_valid),
        .context_write   (context_write),
        .context_queue   (context_queue),
        .context_half    (context_half),
        .context_wdata   (context_wdata),
        .context_accept  (context_accept),
        .context_done    (context_done),
        .context_rdata   (context_rdata),
        .buffer_pop      (buffer_pop),
        .buffer_read     (buffer_read),
        .buffer_entry    (buffer_entry),
        .buffer_word     (buffer_word),
        .buffer_accept   (buffer_accept),
        .buffer_done     (buffer_done),
        .buffer_rdata    (buffer_rdata),
        .buffer_head     (buffer_head),
        .buffer_used     (buffer_used),
        .buffer_dropped  (buffer_dropped),
        .count_pdu       (count_pdu),
        .count_forwarded (count_forwarded),
        .count_error     (count_error),
        .count_dropped   (count_dropped),
        .latency_valid   (latency_valid),
        .latency         (latency)
    );

endmodule
