// AHB-Lite slave on fab_clk with the fabric registers and the fabric half of
// the bridge. ID, STATUS and SCRATCH answer without wait states. A core-side
// access is held (address at the address phase, data at the first data
// cycle), and the request rises once the core side is seen idle; the answer
// is taken when the acknowledge is seen, and the request then falls. Any
// access that is not a word access inside the map ends with the two-cycle
// ERROR response, as do core-side accesses while the core side is not seen
// ready.
module top_ahb (
    input  wire        fab_clk,
    input  wire        fab_rst_n,
    input  wire        test_mode,

    input  wire        ahb_hsel,
    input  wire [31:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,

    // core side, levels and held answer
    input  wire        core_ready,
    input  wire        core_busy,
    input  wire        core_acknowledge,
    input  wire [31:0] answer_data,
    input  wire        answer_error,

    // bridge request and held access
    output reg         request,
    output reg  [15:0] held_address,
    output reg         held_write,
    output reg  [31:0] held_data
);

    localparam IDENTITY = 32'h50564531;

    localparam IDLE         = 3'd0;
    localparam ERROR        = 3'd1;
    localparam CORE_DATA    = 3'd2;
    localparam CORE_WAIT    = 3'd3;
    localparam CORE_REQUEST = 3'd4;

    wire ready_seen;
    wire busy_seen;
    wire acknowledge_seen;

    cell_sync u_ready_sync (
        .clk (fab_clk),
        .d   (core_ready),
        .q   (ready_seen)
    );

    cell_sync u_busy_sync (
        .clk (fab_clk),
        .d   (core_busy),
        .q   (busy_seen)
    );

    cell_sync u_acknowledge_sync (
        .clk (fab_clk),
        .d   (core_acknowledge),
        .q   (acknowledge_seen)
    );

    // address phase decode
    wire       address_phase;
    wire       word_access;
    wire       fabric_region;
    wire       core_region;
    wire [9:0] index;
    wire       fabric_error;
    wire       access_error;
    wire       scratch_write;
    wire       core_access;
    wire       core_idle;

    assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[31:18] == 14'd0);
    assign fabric_region = (ahb_haddr[17:12] == 6'd0);
    assign core_region = ~fabric_region & (ahb_haddr[17:16] != 2'b11);
    assign index = ahb_haddr[11:2];
    assign fabric_error = (index > 10'd2) | (ahb_hwrite & (index != 10'd2));
    assign access_error = ~word_access | (fabric_region & fabric_error) | (core_region & ~ready_seen)
                          | (~fabric_region & ~core_region);
    assign scratch_write = fabric_region & ahb_hwrite & ~access_error;
    assign core_access = core_region & ~access_error;
    assign core_idle = ~busy_seen & ~acknowledge_seen;

    reg [2:0]  state;
    reg        scratch_pending;
    reg [31:0] scratch;
    reg [31:0] fabric_read;

    // a read of SCRATCH right after its write takes the data being written
    always @(*) begin
        case (index[1:0])
            2'd0: fabric_read = IDENTITY;
            2'd1: fabric_read = {31'd0, ready_seen};
            default: fabric_read = scratch_pending ? ahb_hwdata : scratch;
        endcase
    end

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            request <= 1'b0;
            scratch_pending <= 1'b0;
        end else begin
            scratch_pending <= 1'b0;
            case (state)
                IDLE: begin
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp <= 1'b0;
                    if (address_phase) begin
                        if (access_error) begin
                            ahb_hreadyout <= 1'b0;
                            ahb_hresp <= 1'b1;
                            state <= ERROR;
                        end else if (core_access) begin
                            ahb_hreadyout <= 1'b0;
                            state <= CORE_DATA;
                        end else begin
                            scratch_pending <= scratch_write;
                        end
                    end
                end
                ERROR: begin
                    ahb_hreadyout <= 1'b1;
                    state <= IDLE;
                end
                CORE_DATA: begin
                    if (core_idle) begin
                        request <= 1'b1;
                        state <= CORE_REQUEST;
                    end else begin
                        state <= CORE_WAIT;
                    end
                end
                CORE_WAIT: begin
                    if (core_idle) begin
                        request <= 1'b1;
                        state <= CORE_REQUEST;
                    end
                end
                CORE_REQUEST: begin
                    if (acknowledge_seen) begin
                        request <= 1'b0;
                        if (answer_error) begin
                            ahb_hresp <= 1'b1;
                            state <= ERROR;
                        end else begin
                            ahb_hreadyout <= 1'b1;
                            state <= IDLE;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // read data, no reset
    always @(posedge fab_clk) begin
        if ((state == IDLE) & address_phase & fabric_region) begin
            ahb_hrdata <= fabric_read;
        end
        if ((state == CORE_REQUEST) & acknowledge_seen) begin
            ahb_hrdata <= answer_data;
        end
    end

    // register file and held access
    wire scratch_clk;
    wire data_clk;

    cell_clock_gate u_scratch_gate (
        .clk       (fab_clk),
        .enable    (scratch_pending | ~fab_rst_n),
        .test_mode (test_mode),
        .gated_clk (scratch_clk)
    );

    always @(posedge scratch_clk) begin
        if (!fab_rst_n) begin
            scratch <= 32'd0;
        end else begin
            scratch <= ahb_hwdata;
        end
    end

    // The held address keeps its value through a fabric reset. It is loaded
    // through an enable, not a clock gate: in a burst the master moves the
    // address at this same edge, and the cycle-based simulator evaluates a
    // gated clock after the testbench's updates of the edge.
    always @(posedge fab_clk) begin
        if (fab_rst_n & (state == IDLE) & address_phase & core_access) begin
            held_address <= ahb_haddr[17:2];
            held_write <= ahb_hwrite;
        end
    end

    cell_clock_gate u_data_gate (
        .clk       (fab_clk),
        .enable    (fab_rst_n & (state == CORE_DATA)),
        .test_mode (test_mode),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        held_data <= ahb_hwdata;
    end

endmodule
