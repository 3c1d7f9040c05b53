// Self-checking testbench of pve_top against the reference model
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */

// counts of the direct-write checkers, one per bank controller
package pve_direct_pkg;
  int     checkers = 0;
  int     mismatches = 0;
  longint direct_commits = 0;
  longint lane_commits = 0;
endpackage

module pve_tb;
  import pve_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // run settings
  // ------------------------------------------------------------------

  string  test_name = "workload";
  int     seed = 1;
  real    core_period_ns = 0.909;
  real    fab_period_ns = 2.0;
  real    fab_phase_ns = 0.0;
  int     verbose = 0;

  pve_rng   rng;
  pve_model model;

  // ------------------------------------------------------------------
  // clocks and resets
  // ------------------------------------------------------------------

  bit   core_clk = 1'b0;
  bit   fab_clk = 1'b0;
  // Both resets start high and fall once the clocks run, so that an
  // asynchronous assertion sees an edge, as it would on the chip.
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  bit   clocks_on = 1'b0;
  real  core_high_ns = 0.455;
  real  core_low_ns = 0.454;

  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin : fab_clock
    wait (clocks_on);
    #(fab_phase_ns);
    forever begin
      #(fab_period_ns / 2.0) fab_clk = 1'b1;
      #(fab_period_ns / 2.0) fab_clk = 1'b0;
    end
  end

  longint cycle = 0;
  longint fab_cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
  end

  // ------------------------------------------------------------------
  // design under test
  // ------------------------------------------------------------------

  logic         rx_valid [4];
  logic         rx_ready [4];
  logic [127:0] rx_data [4];
  logic         rx_last [4];
  logic [4:0]   rx_bytes [4];
  logic [8:0]   rx_qid [4];

  logic         dma_valid [4];
  logic         dma_ready [4];
  logic [127:0] dma_data [4];
  logic         dma_last [4];
  logic [4:0]   dma_bytes [4];
  logic         dma_poison [4];
  logic [10:0]  dma_slot [4];
  logic [8:0]   dma_qid [4];
  logic [23:0]  dma_offset [4];
  logic [7:0]   dma_type [4];
  logic [3:0]   dma_flags [4];

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [10:0]  cmd_queue = '0;
  logic [15:0]  cmd_cid = '0;

  logic         evt_valid;
  logic         evt_ready = 1'b1;
  logic [3:0]   evt_code;
  logic [10:0]  evt_queue;
  logic [15:0]  evt_cid;
  logic [7:0]   evt_detail;

  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      rx_valid[lane] = 1'b0;
      rx_data[lane] = '0;
      rx_last[lane] = 1'b0;
      rx_bytes[lane] = 5'd16;
      rx_qid[lane] = '0;
      dma_ready[lane] = 1'b1;
    end
  end

  // single slave: the bus's HREADY is the slave's own
  assign ahb_hready = ahb_hreadyout;

  pve_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx0_valid     (rx_valid[0]),
    .rx0_ready     (rx_ready[0]),
    .rx0_data      (rx_data[0]),
    .rx0_last      (rx_last[0]),
    .rx0_bytes     (rx_bytes[0]),
    .rx0_qid       (rx_qid[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_ready     (rx_ready[1]),
    .rx1_data      (rx_data[1]),
    .rx1_last      (rx_last[1]),
    .rx1_bytes     (rx_bytes[1]),
    .rx1_qid       (rx_qid[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_ready     (rx_ready[2]),
    .rx2_data      (rx_data[2]),
    .rx2_last      (rx_last[2]),
    .rx2_bytes     (rx_bytes[2]),
    .rx2_qid       (rx_qid[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_ready     (rx_ready[3]),
    .rx3_data      (rx_data[3]),
    .rx3_last      (rx_last[3]),
    .rx3_bytes     (rx_bytes[3]),
    .rx3_qid       (rx_qid[3]),
    .dma0_valid    (dma_valid[0]),
    .dma0_ready    (dma_ready[0]),
    .dma0_data     (dma_data[0]),
    .dma0_last     (dma_last[0]),
    .dma0_bytes    (dma_bytes[0]),
    .dma0_poison   (dma_poison[0]),
    .dma0_slot     (dma_slot[0]),
    .dma0_qid      (dma_qid[0]),
    .dma0_offset   (dma_offset[0]),
    .dma0_type     (dma_type[0]),
    .dma0_flags    (dma_flags[0]),
    .dma1_valid    (dma_valid[1]),
    .dma1_ready    (dma_ready[1]),
    .dma1_data     (dma_data[1]),
    .dma1_last     (dma_last[1]),
    .dma1_bytes    (dma_bytes[1]),
    .dma1_poison   (dma_poison[1]),
    .dma1_slot     (dma_slot[1]),
    .dma1_qid      (dma_qid[1]),
    .dma1_offset   (dma_offset[1]),
    .dma1_type     (dma_type[1]),
    .dma1_flags    (dma_flags[1]),
    .dma2_valid    (dma_valid[2]),
    .dma2_ready    (dma_ready[2]),
    .dma2_data     (dma_data[2]),
    .dma2_last     (dma_last[2]),
    .dma2_bytes    (dma_bytes[2]),
    .dma2_poison   (dma_poison[2]),
    .dma2_slot     (dma_slot[2]),
    .dma2_qid      (dma_qid[2]),
    .dma2_offset   (dma_offset[2]),
    .dma2_type     (dma_type[2]),
    .dma2_flags    (dma_flags[2]),
    .dma3_valid    (dma_valid[3]),
    .dma3_ready    (dma_ready[3]),
    .dma3_data     (dma_data[3]),
    .dma3_last     (dma_last[3]),
    .dma3_bytes    (dma_bytes[3]),
    .dma3_poison   (dma_poison[3]),
    .dma3_slot     (dma_slot[3]),
    .dma3_qid      (dma_qid[3]),
    .dma3_offset   (dma_offset[3]),
    .dma3_type     (dma_type[3]),
    .dma3_flags    (dma_flags[3]),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_queue     (cmd_queue),
    .cmd_cid       (cmd_cid),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_code      (evt_code),
    .evt_queue     (evt_queue),
    .evt_cid       (evt_cid),
    .evt_detail    (evt_detail),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // ------------------------------------------------------------------
  // outputs sampled half a cycle before each rising edge
  // ------------------------------------------------------------------

  // Outputs are read at the falling edge and acted on at the next rising
  // edge, so a zero-delay netlist cannot race the bench at the clock edge.
  logic         s_rx_ready [4];
  logic         s_dma_valid [4];
  logic [127:0] s_dma_data [4];
  logic         s_dma_last [4];
  logic [4:0]   s_dma_bytes [4];
  logic         s_dma_poison [4];
  logic [10:0]  s_dma_slot [4];
  logic [8:0]   s_dma_qid [4];
  logic [23:0]  s_dma_offset [4];
  logic [7:0]   s_dma_type [4];
  logic [3:0]   s_dma_flags [4];
  logic         s_cmd_ready = 1'b0;
  logic         s_evt_valid = 1'b0;
  logic [3:0]   s_evt_code;
  logic [10:0]  s_evt_queue;
  logic [15:0]  s_evt_cid;
  logic [7:0]   s_evt_detail;
  logic         s_hreadyout = 1'b1;
  logic         s_hresp = 1'b0;
  logic [31:0]  s_hrdata;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      s_rx_ready[lane] = 1'b0;
      s_dma_valid[lane] = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      s_rx_ready[lane] = rx_ready[lane];
      s_dma_valid[lane] = dma_valid[lane];
      s_dma_data[lane] = dma_data[lane];
      s_dma_last[lane] = dma_last[lane];
      s_dma_bytes[lane] = dma_bytes[lane];
      s_dma_poison[lane] = dma_poison[lane];
      s_dma_slot[lane] = dma_slot[lane];
      s_dma_qid[lane] = dma_qid[lane];
      s_dma_offset[lane] = dma_offset[lane];
      s_dma_type[lane] = dma_type[lane];
      s_dma_flags[lane] = dma_flags[lane];
    end
    s_cmd_ready = cmd_ready;
    s_evt_valid = evt_valid;
    s_evt_code = evt_code;
    s_evt_queue = evt_queue;
    s_evt_cid = evt_cid;
    s_evt_detail = evt_detail;
  end

  always @(negedge fab_clk) begin
    s_hreadyout = ahb_hreadyout;
    s_hresp = ahb_hresp;
    s_hrdata = ahb_hrdata;
    if (verbose > 2) begin
      $display("AHB %0t rst %b sel %b trans %b size %0d addr %05x write %b wdata %08x | readyout %b resp %b rdata %08x",
               $realtime, fab_rst_n, ahb_hsel, ahb_htrans, ahb_hsize, ahb_haddr, ahb_hwrite, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
  end

  // ------------------------------------------------------------------
  // failures and checks
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // resets and the port rule while in reset or clearing
  // ------------------------------------------------------------------

  // A registered synchronous reset needs an edge to act, and the lanes get
  // theirs one register later, so transfers at the first two rising edges
  // after core_rst_n falls are taken as made before the reset.
  localparam int RESET_GRACE_EDGES = 2;
  localparam int CLEAR_MIN_CYCLES = 2048;
  localparam int CLEAR_MAX_CYCLES = 2300;

  // bank of the direct-commit stimulus
  localparam int DIRECT_BANK = 9;

  int     fab_reset_edges = 0;
  bit     fab_in_reset = 1'b0;

  // ------------------------------------------------------------------
  // PDU sources
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // command records and the traffic generator
  // ------------------------------------------------------------------

  class cmd_rec;
    int        slot;
    bit [15:0] cid;
    bit [10:0] global_queue;
    int        lane;
    bit [8:0]  qid;
    int        kind;        // 0 read, 1 write, 2 response only, 3 R2Ts that never end
    int        data_left [$];
    bit        success_end;
    int        r2t_left;
    bit [31:0] offset;
    int        phase;       // 0 posting, 1 active, 2 final PDU sent, 3 ended, 4 refused
    int        ends;
    bit        managed;     // the traffic generator picks its PDUs
    bit        recycle;     // its slot returns to the free list when it ends
    int        ambiguous_index;
    bit        unchecked;
    bit        ambiguous;
    longint    accept_cycle;
    longint    effect_cycle;
  endclass

  // ------------------------------------------------------------------
  // command post port
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // dma sinks and their scoreboards
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // event sink and scoreboard
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // the per-cycle bench process
  // ------------------------------------------------------------------

  longint idle_since = 0;

  // ------------------------------------------------------------------
  // throughput windows
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_TIMEOUT = 3;

  int     ahb_wait_limit = 20000;
  longint ahb_accesses = 0;
  int     ahb_last_waits = 0;
  longint ahb_max_waits = 0;
  longint ahb_address_cycle = 0;

  // Every access goes through one server process, so the transfer code is
  // built once however many places ask for an access.
  class ahb_request;
    bit        write;
    bit [31:0] address;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        select;
    bit        now;          // address phase at the very next edge
    bit [31:0] burst [$];    // a burst of single words when not empty
    bit [31:0] rdata;
    int        resp;
  endclass

  int ahb_completed = 0;

  // ------------------------------------------------------------------
  // directed commands and PDUs
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // error classes: quarantine, event, header, sweep, drops and release
  // ------------------------------------------------------------------

  int last_variant = 32;
  int race_first = -6;
  int race_last = 40;

  // ------------------------------------------------------------------
  // pad checks and fatal bursts
  // ------------------------------------------------------------------

  // 112 PDUs with every seventh a pad error put one at each entry of a
  // per-PDU FIFO of up to 16 entries, wherever the lane's FIFOs stand
  localparam int PAD_PDUS = 112;
  localparam int PAD_FIRST_QUEUE = 100;
  localparam int PAD_GOOD_QUEUE = 420;
  localparam int BURST_PDUS = 48;
  localparam int BURST_FIRST_QUEUE = 210;
  localparam int BURST_GOOD_QUEUE = 270;
  localparam int FOUR_LANE_FIRST_QUEUE = 220;
  localparam int FOUR_LANE_QUEUES = 12;
  localparam int FOUR_LANE_GOOD_QUEUE = 240;

  // A lane that holds a beat off this long with the event port open has
  // stopped. Each test prints the longest such wait that it saw.
  localparam int LANE_STOP_CYCLES = 2000;

  // fatal classes that need no special queue context
  int fatal_variants [$] = '{2, 3, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18, 22, 23, 24, 26, 27, 28, 30};

  // a queue that takes a fatal PDU in a burst, with the commands on its chain
  class burst_queue;
    int        lane;
    bit [8:0]  qid;
    cmd_rec    active;
    cmd_rec    retired;
    pve_pdu    pdus [$];
    bit        released;
  endclass

  // ------------------------------------------------------------------
  // bench procedures
  // ------------------------------------------------------------------

  // The procedures live in a class so that the simulator builds each once
  // instead of copying it into every place that calls it.

  int   core_reset_applied = 0;
  int   fab_reset_applied = 0;

  class pve_bench;

    // bench state
    int     core_reset_edges = 0;
    longint core_release_cycle = -1;
    bit     core_ready_seen = 1'b0;
    longint core_ready_cycle = -1;
    longint limit_cycles = 200000;
    int failures = 0;
    int checks_passed = 0;
    int printed_failures = 0;
    int     core_resets_done = 0;
    bit     bench_live = 1'b0;       // outputs are judged once the first reset has acted
    int     fab_resets_done = 0;
    pve_pdu directed [4][$];
    pve_pdu current [4];
    int     beat_index [4];
    int     pause_left [4];
    bit     traffic_on [4];
    int     gap_percent [4];
    longint rx_beats [4];
    longint rx_pdus [4];
    longint rx_starved [4];
    longint rx_last_cycle [4];
    longint rx_first_cycle [4];
    bit     rx_drop [4];
    int     aim_failures = 0;
    pve_rng noise = null;
    cmd_rec slot_owner [2048];
    cmd_rec pool [4][$];
    int     free_slots [$];
    int     lane_queues [4][$];
    int     target_outstanding [4];
    int     posting [4];
    bit     posting_on = 1'b0;
    bit     drain_only = 1'b0;
    int     mix_read = 70;
    int     mix_write = 25;
    int     max_read_bytes = 4096;
    int     min_read_bytes = 1;
    int     commands_started = 0;
    int     commands_ended = 0;
    int     slots_reused = 0;
    bit     slot_used [2048];
    int     ddgst_error_percent = 0;
    cmd_rec post_queue [$];
    cmd_rec post_offered = null;
    cmd_rec post_waiting = null;
    longint post_accept_cycle = 0;
    int     post_gap = 0;
    longint posts_accepted = 0;
    longint post_effect_cycles = 0;
    longint post_effect_max = 0;
    longint post_effect_min = 1 << 30;
    longint post_ready_checks = 0;
    cmd_rec background_posts [$];
    int     dma_stall_percent [4];
    int     dma_stall_left [4];
    longint dma_beats [4];
    longint dma_pdus [4];
    bit     dma_hold [4];
    logic [127:0] held_data [4];
    logic [31:0]  held_fields [4];
    logic [47:0]  held_descriptor [4];
    bit     dma_forced_low [4];
    int       evt_stall_percent = 0;
    bit       evt_forced_low = 1'b0;
    bit       evt_hold = 1'b0;
    logic [38:0] evt_held;
    longint   events_seen = 0;
    longint   events_by_code [16];
    pve_sweep current_job = null;
    pve_event refusals_seen [$];
    longint   sweep_events_seen = 0;
    longint   last_event_cycle = 0;
    bit     window_on = 1'b0;
    longint window_cycles = 0;
    longint window_beats [4];
    longint window_pdus [4];
    longint window_valid_low [4];
    ahb_request ahb_queue [$];
    int ahb_issued = 0;
    int reserved_first = 1536;
    int reserved_next = 1536;
    cmd_rec foreign_cmd = null;
    int   core_reset_issued = 0;
    logic core_reset_values [$];
    int   fab_reset_issued = 0;
    logic fab_reset_values [$];
    bit     direct_reserved [2048];
    int     direct_next_word = 0;
    int     scribble_slots [$];
    longint direct_mark = 0;
    longint commit_mark = 0;
    bit     stall_watch = 1'b0;
    bit     lane_stopped = 1'b0;
    int     stall_cycles [4];
    longint stall_base_pdus [4];
    int     stall_longest = 0;
    bit     burst_running = 1'b0;
    int     headers_read = 0;

    // Inputs of the design are driven only by module-level processes. The
    // steps set these members and return them, and the per-cycle process
    // assigns the returned values. Verilator orders a process's statements by
    // the data it can see, and does not see what a method changes, so an input
    // written inside a method or copied from a member could be driven from the
    // previous cycle's value.
    logic         rx_valid_next [4];
    logic [127:0] rx_data_next [4];
    logic         rx_last_next [4];
    logic [4:0]   rx_bytes_next [4];
    logic [8:0]   rx_qid_next [4];
    logic         dma_ready_next [4];
    logic         cmd_valid_next;
    logic [10:0]  cmd_queue_next;
    logic [15:0]  cmd_cid_next;
    logic         evt_ready_next;

    function new();
      for (int lane = 0; lane < 4; lane++) begin
        rx_valid_next[lane] = 1'b0;
        rx_data_next[lane] = '0;
        rx_last_next[lane] = 1'b0;
        rx_bytes_next[lane] = 5'd16;
        rx_qid_next[lane] = '0;
        dma_ready_next[lane] = 1'b1;
      end
      cmd_valid_next = 1'b0;
      cmd_queue_next = '0;
      cmd_cid_next = '0;
      evt_ready_next = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        current[lane] = null;
        beat_index[lane] = 0;
        pause_left[lane] = 0;
        traffic_on[lane] = 1'b0;
        gap_percent[lane] = 0;
        rx_beats[lane] = 0;
        rx_pdus[lane] = 0;
        rx_starved[lane] = 0;
        rx_last_cycle[lane] = 0;
        rx_first_cycle[lane] = 0;
        rx_drop[lane] = 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        target_outstanding[lane] = 0;
        posting[lane] = 0;
      end
      for (int slot = 0; slot < 2048; slot++) begin
        slot_owner[slot] = null;
        slot_used[slot] = 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        dma_stall_percent[lane] = 0;
        dma_stall_left[lane] = 0;
        dma_beats[lane] = 0;
        dma_pdus[lane] = 0;
        dma_hold[lane] = 1'b0;
        dma_forced_low[lane] = 1'b0;
      end
      for (int code = 0; code < 16; code++) begin
        events_by_code[code] = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        stall_cycles[lane] = 0;
      end
    endfunction

    // Each step hands back what it drives, so that the calling process sees
    // the dependency and assigns the inputs after the step has run.
    function bit [143:0] source_step(int lane);
      source_update(lane);
      return {rx_valid_next[lane], rx_last_next[lane], rx_bytes_next[lane], rx_qid_next[lane], rx_data_next[lane]};
    endfunction

    function bit sink_step(int lane);
      sink_update(lane);
      return dma_ready_next[lane];
    endfunction

    function bit event_step();
      event_update();
      return evt_ready_next;
    endfunction

    function bit [27:0] post_step();
      post_update();
      return {cmd_valid_next, cmd_queue_next, cmd_cid_next};
    endfunction

    // ----------------------------------------------------------------
    // failures and checks
    // ----------------------------------------------------------------

    function void fail(string message);
      failures++;
      if (printed_failures < 40) begin
        $display("MISMATCH t=%0t cycle=%0d %s", $realtime, cycle, message);
        printed_failures++;
      end
    endfunction

    function void check(string name, bit condition, string detail = "");
      if (condition) begin
        checks_passed++;
        $display("CHECK %s PASS %s", name, detail);
      end else begin
        failures++;
        $display("CHECK %s FAIL %s", name, detail);
      end
    endfunction

    // ----------------------------------------------------------------
    // resets
    // ----------------------------------------------------------------

    function bit core_window();
      if (core_rst_n !== 1'b1) begin
        return core_reset_edges > RESET_GRACE_EDGES;
      end
      return core_release_cycle >= 0 && (cycle - core_release_cycle) < CLEAR_MIN_CYCLES;
    endfunction

    // reset pins, through their module-level drivers
    task set_core_reset(logic value);
      int ticket = core_reset_issued;
      core_reset_values.push_back(value);
      core_reset_issued++;
      wait (core_reset_applied > ticket);
    endtask

    task set_fab_reset(logic value);
      int ticket = fab_reset_issued;
      fab_reset_values.push_back(value);
      fab_reset_issued++;
      wait (fab_reset_applied > ticket);
    endtask

    // Press core_rst_n for exactly cycles periods, from a random point in a cycle.
    task core_reset(int cycles);
      real offset = (rng.next() % 1000) * core_period_ns / 1000.0;
      #(offset);
      set_core_reset(1'b0);
      #(cycles * core_period_ns);
      set_core_reset(1'b1);
    endtask

    // The fabric reset ends at the second rising edge of fab_clk after the
    // pin rises; the bench's next access is driven from that edge on.
    task wait_fab_reset_end();
      repeat (2) @(posedge fab_clk);
      #(DRIVE_DELAY);
    endtask

    task fab_reset(int cycles);
      real offset = (rng.next() % 1000) * fab_period_ns / 1000.0;
      #(offset);
      set_fab_reset(1'b0);
      #(cycles * fab_period_ns);
      set_fab_reset(1'b1);
    endtask

    // ----------------------------------------------------------------
    // PDU sources
    // ----------------------------------------------------------------

    function bit lane_idle(int lane);
      // a null test inside && is evaluated wrongly by Verilator 5.046, so it stands alone
      if (current[lane] != null) begin
        return 1'b0;
      end
      return directed[lane].size() == 0;
    endfunction

    function void present(int lane, pve_pdu pdu);
      pve_verdict verdict;
      pdu.lane = lane;
      verdict = model.process_pdu(pdu);
      pdu.presented = 1'b1;
      pdu.code = verdict.code;
      pdu.dropped = verdict.dropped;
      if (pdu.aim >= 0) begin
        int got = verdict.dropped ? 100 : verdict.code;
        if (got != pdu.aim) begin
          aim_failures++;
          fail($sformatf("bench: generator aimed at %0d, model gives %0d: %s", pdu.aim, got, pdu.show()));
        end
      end
      if (verbose > 1) begin
        $display("PDU %s -> code %0d dropped %0d", pdu.show(), verdict.code, verdict.dropped);
      end
    endfunction

    function void drive_beat(int lane);
      pve_pdu pdu = current[lane];
      int index = beat_index[lane];
      bit last = (index == pdu.beats() - 1);
      bit [127:0] data = pdu.beat(index);
      if (last && pdu.junk_tail) begin
        for (int i = pdu.last_bytes(); i < 16; i++) begin
          data[8 * i +: 8] = pdu.bus_get(16 * index + i);
        end
      end
      rx_valid_next[lane] = 1'b1;
      rx_data_next[lane] = data;
      rx_last_next[lane] = last;
      // bytes and qid are read only where they count, so they carry noise elsewhere
      rx_bytes_next[lane] = last ? pdu.last_bytes() : (rng.next() & 5'h1F);
      rx_qid_next[lane] = (index == 0) ? pdu.qid : (rng.next() & 9'h1FF);
    endfunction

    // with valid low every other input of the stream carries noise
    // (from a generator of its own, so that the stimulus stays as it was)
    function void idle_inputs(int lane);
      if (noise == null) begin
        noise = new(seed + 64'h4E4F);
      end
      rx_valid_next[lane] = 1'b0;
      rx_data_next[lane] = {noise.next(), noise.next(), noise.next(), noise.next()};
      rx_last_next[lane] = noise.next() & 1;
      rx_bytes_next[lane] = noise.next() & 5'h1F;
      rx_qid_next[lane] = noise.next() & 9'h1FF;
    endfunction

    function void source_update(int lane);
      bit moved = rx_valid[lane] === 1'b1 && s_rx_ready[lane] === 1'b1;
      if (moved && current[lane] != null) begin
        if (beat_index[lane] == 0) begin
          rx_first_cycle[lane] = cycle;
        end
        rx_beats[lane]++;
        beat_index[lane]++;
        if (beat_index[lane] == current[lane].beats()) begin
          current[lane].delivered = 1'b1;
          current[lane].delivered_cycle = cycle;
          rx_pdus[lane]++;
          rx_last_cycle[lane] = cycle;
          current[lane] = null;
        end
      end
      if (rx_drop[lane]) begin
        current[lane] = null;
        rx_drop[lane] = 1'b0;
        idle_inputs(lane);
        return;
      end
      if (current[lane] == null) begin
        pve_pdu next_pdu = null;
        if (directed[lane].size() > 0) begin
          if (directed[lane][0].gap_before > 0) begin
            directed[lane][0].gap_before--;
          end else begin
            next_pdu = directed[lane].pop_front();
          end
        end else if (traffic_on[lane]) begin
          next_pdu = generate_pdu(lane);
        end
        if (next_pdu == null) begin
          if (traffic_on[lane]) begin
            rx_starved[lane]++;
          end
          idle_inputs(lane);
          return;
        end
        current[lane] = next_pdu;
        beat_index[lane] = 0;
        pause_left[lane] = 0;
        present(lane, next_pdu);
        drive_beat(lane);
        return;
      end
      if (moved) begin
        // a gap may follow any accepted beat
        if (beat_index[lane] == current[lane].beats() - 1 && current[lane].pause_before_last > 0) begin
          pause_left[lane] = current[lane].pause_before_last;
          current[lane].pause_before_last = 0;
        end else if (gap_percent[lane] > 0 && rng.chance(gap_percent[lane])) begin
          pause_left[lane] = rng.range(1, 3);
        end
      end
      if (rx_valid[lane] === 1'b1 && !moved) begin
        return;
      end
      if (pause_left[lane] > 0) begin
        pause_left[lane]--;
        idle_inputs(lane);
        return;
      end
      drive_beat(lane);
    endfunction

    // ----------------------------------------------------------------
    // traffic generator
    // ----------------------------------------------------------------

    function int choose_pdo(int lane, int qid, bit hd);
      bit [63:0] qc = model.qctx[lane][qid];
      int header_end = 24 + (hd ? 4 : 0);
      int align;
      int pdo;
      case (qc[9:8])
        2'd0: align = 1;
        2'd1: align = 4;
        2'd2: align = 8;
        default: align = 16;
      endcase
      pdo = ((header_end + align - 1) / align) * align;
      if (rng.chance(40)) begin
        pdo += align * rng.range(1, (align == 1) ? 24 : 3);
      end
      return pdo;
    endfunction

    function cmd_rec new_command(int lane, int qid, int slot, int kind);
      cmd_rec rec = new();
      rec.slot = slot;
      rec.cid = {rng.next() & 5'h1F, slot[10:0]};
      rec.lane = lane;
      rec.qid = qid;
      rec.global_queue = {lane[1:0], qid[8:0]};
      rec.kind = kind;
      rec.offset = 0;
      rec.phase = 0;
      if (kind == 0) begin
        int total = rng.range(min_read_bytes, max_read_bytes);
        int pieces = rng.range(1, 4);
        int left = total;
        for (int i = 0; i < pieces && left > 0; i++) begin
          int piece = (i == pieces - 1) ? left : rng.range(1, left);
          rec.data_left.push_back(piece);
          left -= piece;
        end
        rec.success_end = rng.chance(50);
      end else if (kind == 1) begin
        rec.r2t_left = rng.range(1, 2);
      end
      return rec;
    endfunction

    // next PDU of one of the lane's active commands
    function pve_pdu next_of(cmd_rec rec);
      pve_pdu pdu;
      bit [63:0] qc = model.qctx[rec.lane][rec.qid];
      bit hd = qc[QC_HDGST];
      bit dd = qc[QC_DDGST];
      if (rec.kind == 0 && rec.data_left.size() > 0) begin
        int length = rec.data_left.pop_front();
        bit last = rec.data_left.size() == 0;
        bit success = last && rec.success_end;
        pdu = build_c2hdata(rng, rec.cid, rec.offset, length, choose_pdo(rec.lane, rec.qid, hd), hd, dd, last, success);
        rec.offset += length;
        if (dd && ddgst_error_percent > 0 && rng.chance(ddgst_error_percent)) begin
          corrupt_ddgst(pdu);
        end else begin
          pdu.aim = CODE_PASS;
        end
        if (success) begin
          rec.phase = 2;
        end
      end else if (rec.kind == 3 || (rec.kind == 1 && rec.r2t_left > 0)) begin
        pdu = build_r2t(rng, rec.cid, hd);
        rec.r2t_left--;
        pdu.aim = CODE_PASS;
      end else begin
        pdu = build_capsule(rng, rec.cid, hd);
        rec.phase = 2;
        pdu.aim = CODE_PASS;
      end
      pdu.qid = rec.qid;
      pdu.tag = rec.slot;
      if (rng.chance(50)) begin
        pdu.fill_tail(rng);
      end
      return pdu;
    endfunction

    function pve_pdu generate_pdu(int lane);
      cmd_rec rec;
      int index;
      pve_pdu pdu;
      if (pool[lane].size() == 0) begin
        return null;
      end
      index = rng.range(0, pool[lane].size() - 1);
      rec = pool[lane][index];
      pdu = next_of(rec);
      if (rec.phase == 2) begin
        pool[lane].delete(index);
      end
      return pdu;
    endfunction

    // ----------------------------------------------------------------
    // command post port
    // ----------------------------------------------------------------

    function void post_effect(cmd_rec rec);
      int result;
      pve_sweep job = model.find_open_job(rec.global_queue);
      longint latency = cycle - rec.accept_cycle;
      rec.effect_cycle = cycle;
      post_effect_cycles += latency;
      if (latency > post_effect_max) begin
        post_effect_max = latency;
      end
      if (latency < post_effect_min) begin
        post_effect_min = latency;
      end
      if (job != null && (job.first_event_cycle < 0 || rec.accept_cycle < job.first_event_cycle)) begin
        // the sweep request and this post race to the chain unit
        rec.ambiguous_index = model.post_ambiguous(rec.global_queue, rec.cid, job);
        rec.ambiguous = 1'b1;
        rec.phase = 1;
        slot_owner[rec.slot] = rec;
        return;
      end
      result = model.post(rec.global_queue, rec.cid);
      if (result != 0) begin
        rec.phase = 4;
        if (rec.managed) begin
          posting[rec.lane]--;
        end
        return;
      end
      if (slot_used[rec.slot]) begin
        slots_reused++;
      end
      slot_used[rec.slot] = 1'b1;
      slot_owner[rec.slot] = rec;
      rec.phase = 1;
      commands_started++;
      if (rec.managed) begin
        posting[rec.lane]--;
        pool[rec.lane].push_back(rec);
      end
    endfunction

    function void plan_posts();
      int best = -1;
      int best_count = 1 << 30;
      if (!posting_on || post_queue.size() > 0) begin
        return;
      end
      if (drain_only || free_slots.size() == 0) begin
        best_count = -1;
      end

      // a lane short of commands comes first, then the background list
      for (int lane = 0; lane < 4; lane++) begin
        int count = pool[lane].size() + posting[lane];
        if (lane_queues[lane].size() > 0 && count < target_outstanding[lane] / 2 && count < best_count) begin
          best = lane;
          best_count = count;
        end
      end
      if (best < 0 && background_posts.size() > 0) begin
        post_queue.push_back(background_posts.pop_front());
        return;
      end
      for (int lane = 0; lane < 4; lane++) begin
        int count = pool[lane].size() + posting[lane];
        if (lane_queues[lane].size() > 0 && count < target_outstanding[lane] && count < best_count) begin
          best = lane;
          best_count = count;
        end
      end
      if (best >= 0) begin
        int slot = free_slots.pop_back();
        int qid = lane_queues[best][rng.range(0, lane_queues[best].size() - 1)];
        int pick = rng.range(0, 99);
        int kind = (pick < mix_read) ? 0 : (pick < mix_read + mix_write) ? 1 : 2;
        cmd_rec rec = new_command(best, qid, slot, kind);
        rec.managed = 1'b1;
        rec.recycle = 1'b1;
        posting[best]++;
        post_queue.push_back(rec);
      end else if (background_posts.size() > 0) begin
        post_queue.push_back(background_posts.pop_front());
      end
    endfunction

    function void post_update();
      bit moved = bench_live && cmd_valid === 1'b1 && s_cmd_ready === 1'b1;

      // post took effect once cmd_ready is back
      if (post_waiting != null && s_cmd_ready === 1'b1 && cycle > post_accept_cycle + 1) begin
        post_effect(post_waiting);
        post_waiting = null;
      end
      if (post_waiting != null && cycle == post_accept_cycle + 1) begin
        post_ready_checks++;
        if (s_cmd_ready !== 1'b0) begin
          fail("cmd_ready high in the cycle after a post was accepted");
        end
      end
      if (moved && post_offered != null) begin
        posts_accepted++;
        post_waiting = post_offered;
        post_waiting.accept_cycle = cycle;
        post_accept_cycle = cycle;
        post_offered = null;
      end
      plan_posts();
      if (post_offered == null) begin
        if (post_queue.size() > 0 && post_gap == 0) begin
          post_offered = post_queue.pop_front();
          cmd_valid_next = 1'b1;
          cmd_queue_next = post_offered.global_queue;
          cmd_cid_next = post_offered.cid;
        end else begin
          if (post_gap > 0) begin
            post_gap--;
          end
          cmd_valid_next = 1'b0;
          cmd_queue_next = rng.next() & 11'h7FF;
          cmd_cid_next = rng.next() & 16'hFFFF;
        end
      end
    endfunction

    function bit posts_idle();
      if (post_offered != null) begin
        return 1'b0;
      end
      if (post_waiting != null) begin
        return 1'b0;
      end
      return post_queue.size() == 0;
    endfunction

    // ----------------------------------------------------------------
    // dma sinks and their scoreboards
    // ----------------------------------------------------------------

    function void command_end(int slot, string how);
      cmd_rec rec = slot_owner[slot];
      if (rec == null) begin
        fail($sformatf("command in slot %03x ended (%s) with no post on record", slot, how));
        return;
      end
      rec.ends++;
      commands_ended++;
      if (rec.ends > 1) begin
        fail($sformatf("command %04x ended twice (%s)", rec.cid, how));
      end
      rec.phase = 3;
      if (rec.recycle) begin
        free_slots.push_back(slot);
      end
    endfunction

    function void sink_update(int lane);
      bit moved = bench_live && s_dma_valid[lane] === 1'b1 && dma_ready[lane] === 1'b1;
      logic [47:0] descriptor = {s_dma_slot[lane], s_dma_qid[lane], s_dma_offset[lane], s_dma_type[lane], s_dma_flags[lane]};

      // payload held while not taken
      if (dma_hold[lane] && s_dma_valid[lane] !== 1'b1) begin
        fail($sformatf("dma%0d valid dropped before the beat was taken", lane));
      end else if (dma_hold[lane] && (s_dma_data[lane] !== held_data[lane] || descriptor !== held_descriptor[lane] ||
                                       {s_dma_last[lane], s_dma_bytes[lane], s_dma_poison[lane]} !== held_fields[lane][6:0])) begin
        fail($sformatf("dma%0d payload changed while valid and not ready", lane));
      end
      dma_hold[lane] = bench_live && s_dma_valid[lane] === 1'b1 && dma_ready[lane] !== 1'b1;
      held_data[lane] = s_dma_data[lane];
      held_descriptor[lane] = descriptor;
      held_fields[lane] = {25'd0, s_dma_last[lane], s_dma_bytes[lane], s_dma_poison[lane]};

      if (moved) begin
        pve_beat expected;
        dma_beats[lane]++;
        if (model.dma_expect[lane].items.size() == 0) begin
          fail($sformatf("dma%0d unexpected beat: last %0d bytes %0d slot %03x type %02x data %032x",
                         lane, s_dma_last[lane], s_dma_bytes[lane], s_dma_slot[lane], s_dma_type[lane], s_dma_data[lane]));
        end else begin
          expected = model.dma_expect[lane].items.pop_front();
          if (s_dma_data[lane] !== expected.data || s_dma_bytes[lane] !== expected.bytes ||
              s_dma_last[lane] !== expected.last || s_dma_poison[lane] !== expected.poison ||
              s_dma_slot[lane] !== expected.slot || s_dma_qid[lane] !== expected.qid ||
              s_dma_offset[lane] !== expected.offset || s_dma_type[lane] !== expected.ptype ||
              s_dma_flags[lane] !== expected.flags) begin
            fail($sformatf("dma%0d beat of pdu %0d\n    expected %s\n    got      last %0d bytes %0d poison %0d slot %03x qid %0d offset %06x type %02x flags %x data %032x",
                           lane, expected.pdu_id, expected.show(), s_dma_last[lane], s_dma_bytes[lane],
                           s_dma_poison[lane], s_dma_slot[lane], s_dma_qid[lane], s_dma_offset[lane],
                           s_dma_type[lane], s_dma_flags[lane], s_dma_data[lane]));
          end
          if (expected.last) begin
            dma_pdus[lane]++;
            if (expected.ends_command) begin
              command_end(expected.command_slot, "retire on the dma stream");
            end
          end
        end
      end

      // next cycle's ready
      if (dma_forced_low[lane]) begin
        dma_ready_next[lane] = 1'b0;
      end else if (dma_stall_left[lane] > 0) begin
        dma_stall_left[lane]--;
        dma_ready_next[lane] = 1'b0;
      end else if (dma_stall_percent[lane] > 0 && rng.chance(dma_stall_percent[lane])) begin
        dma_stall_left[lane] = rng.range(0, 6);
        dma_ready_next[lane] = 1'b0;
      end else begin
        dma_ready_next[lane] = 1'b1;
      end
    endfunction

    // ----------------------------------------------------------------
    // event scoreboard
    // ----------------------------------------------------------------

    function void match_refusals();
      while (model.post_expect.items.size() > 0) begin
        pve_event expected = model.post_expect.items[0];
        if (expected.ambiguous >= 0) begin
          pve_ambiguous_post item = model.ambiguous[expected.ambiguous];
          if (item.outcome == 1) begin
            void'(model.post_expect.items.pop_front());
            continue;
          end
          if (refusals_seen.size() == 0) begin
            return;
          end
          if (refusals_seen[0].same(expected)) begin
            if (item.must_sweep) begin
              fail($sformatf("post %04x refused after a later post was refused first", item.cid));
            end
            model.resolve_refused(expected.ambiguous);
            void'(model.post_expect.items.pop_front());
            void'(refusals_seen.pop_front());
            continue;
          end
          // a later post was refused first, so this one was taken before the sweep
          item.must_sweep = 1'b1;
          if (item.job.done) begin
            fail($sformatf("post %04x to queue %03x was neither swept nor refused", item.cid, item.global_queue));
          end
          void'(model.post_expect.items.pop_front());
          continue;
        end
        if (refusals_seen.size() == 0) begin
          return;
        end
        if (!refusals_seen[0].same(expected)) begin
          fail($sformatf("event POST_REFUSED: expected %s got %s", expected.show(), refusals_seen[0].show()));
        end
        void'(model.post_expect.items.pop_front());
        void'(refusals_seen.pop_front());
      end
    endfunction

    function void sweep_event(pve_event seen);
      pve_sweep job = current_job;
      if (job == null) begin
        job = model.find_open_job(seen.global_queue);
        if (job == null) begin
          fail($sformatf("sweep event with no sweep expected: %s", seen.show()));
          return;
        end
        current_job = job;
        job.started = 1'b1;
        job.first_event_cycle = cycle;
        if (!job.fatal_seen) begin
          fail($sformatf("sweep of queue %03x raised an event before the lane's fatal event", job.global_queue));
        end
      end
      if (seen.global_queue != job.global_queue) begin
        fail($sformatf("sweep events of queues %03x and %03x interleave: %s", job.global_queue, seen.global_queue, seen.show()));
        return;
      end
      if (job.next_index < job.fixed_events.size()) begin
        int index = job.next_index;
        if (seen.code != EVT_ABORT || seen.cid != job.fixed_cids[index] || seen.detail != job.fixed_states[index]) begin
          fail($sformatf("sweep of queue %03x: expected ABORT cid %04x detail %0d, got %s",
                         job.global_queue, job.fixed_cids[index], job.fixed_states[index], seen.show()));
        end else begin
          command_end(job.fixed_events[index], "ABORT");
        end
        job.next_index++;
        return;
      end
      if (seen.code == EVT_ABORT) begin
        bit matched = 1'b0;

        // cmd_ready stays low through a sweep that follows a post, so the
        // post's ABORT can come before the bench has seen the post take effect
        if (post_waiting != null && post_waiting.global_queue == seen.global_queue && post_waiting.cid == seen.cid) begin
          post_effect(post_waiting);
          post_waiting = null;
        end
        foreach (job.optional_posts[i]) begin
          pve_ambiguous_post item = model.ambiguous[job.optional_posts[i]];
          if (item.outcome == 1) begin
            continue;
          end
          if (item.outcome == 0 && item.cid == seen.cid && seen.detail == 8'd1 && !item.must_refuse) begin
            model.resolve_swept(job.optional_posts[i]);
            command_end(item.cid[10:0], "ABORT of a racing post");
            matched = 1'b1;
          end
          break;
        end
        if (!matched) begin
          fail($sformatf("sweep of queue %03x: unexpected %s", job.global_queue, seen.show()));
        end
        match_refusals();
        return;
      end
      if (seen.code != EVT_SWEEP_DONE || seen.cid != 0 || seen.detail != 0) begin
        fail($sformatf("sweep of queue %03x: expected SWEEP_DONE, got %s", job.global_queue, seen.show()));
      end
      foreach (job.optional_posts[i]) begin
        pve_ambiguous_post item = model.ambiguous[job.optional_posts[i]];
        if (item.outcome == 0) begin
          if (item.must_sweep) begin
            fail($sformatf("post %04x was taken before the sweep but not aborted", item.cid));
          end
          item.must_refuse = 1'b1;
        end
      end
      job.done = 1'b1;
      current_job = null;
      match_refusals();
    endfunction

    function void on_event(pve_event seen);
      events_seen++;
      events_by_code[seen.code]++;
      last_event_cycle = cycle;
      if (verbose > 0) begin
        $display("EVENT cycle %0d %s", cycle, seen.show());
      end
      if (seen.code >= 1 && seen.code <= 12) begin
        int lane = seen.global_queue[10:9];
        if (model.lane_expect[lane].items.size() == 0) begin
          fail($sformatf("unexpected lane event %s", seen.show()));
        end else begin
          pve_event expected = model.lane_expect[lane].items.pop_front();
          if (!expected.same(seen)) begin
            fail($sformatf("lane %0d event of pdu %0d: expected %s got %s", lane, expected.pdu_id, expected.show(), seen.show()));
          end
          if (expected.job != null) begin
            expected.job.fatal_seen = 1'b1;
          end
        end
      end else if (seen.code == EVT_ABORT || seen.code == EVT_SWEEP_DONE) begin
        sweep_events_seen++;
        sweep_event(seen);
      end else if (seen.code == EVT_POST_REFUSED) begin
        refusals_seen.push_back(seen);
        match_refusals();
      end else begin
        fail($sformatf("event with an unknown code: %s", seen.show()));
      end
    endfunction

    function void event_update();
      bit moved = bench_live && s_evt_valid === 1'b1 && evt_ready === 1'b1;
      logic [38:0] payload = {s_evt_code, s_evt_queue, s_evt_cid, s_evt_detail};
      if (evt_hold && s_evt_valid !== 1'b1) begin
        fail("evt_valid dropped before the event was taken");
      end else if (evt_hold && payload !== evt_held) begin
        fail("event payload changed while valid and not ready");
      end
      evt_hold = bench_live && s_evt_valid === 1'b1 && evt_ready !== 1'b1;
      evt_held = payload;
      if (moved) begin
        pve_event seen = new();
        seen.code = s_evt_code;
        seen.global_queue = s_evt_queue;
        seen.cid = s_evt_cid;
        seen.detail = s_evt_detail;
        if ($isunknown(payload)) begin
          fail($sformatf("event with unknown bits: %b", payload));
        end
        on_event(seen);
      end
      if (evt_forced_low) begin
        evt_ready_next = 1'b0;
      end else if (evt_stall_percent > 0) begin
        evt_ready_next = !rng.chance(evt_stall_percent);
      end else begin
        evt_ready_next = 1'b1;
      end
    endfunction

    // ----------------------------------------------------------------
    // bench state after a core reset
    // ----------------------------------------------------------------

    function void reset_bench_state();
      bench_live = 1'b1;
      model.reset_core();
      current_job = null;
      refusals_seen.delete();
      for (int lane = 0; lane < 4; lane++) begin
        if (current[lane] != null) begin
          rx_drop[lane] = 1'b1;
        end
        pool[lane].delete();
        posting[lane] = 0;
        dma_hold[lane] = 1'b0;
      end
      evt_hold = 1'b0;
      post_queue.delete();
      background_posts.delete();
      if (post_waiting != null) begin
        post_waiting.phase = 4;
        post_waiting = null;
      end
      for (int slot = 0; slot < 2048; slot++) begin
        slot_owner[slot] = null;
      end
    endfunction

    // ----------------------------------------------------------------
    // throughput windows
    // ----------------------------------------------------------------

    function void window_step();
      if (!window_on) begin
        return;
      end
      window_cycles++;
      for (int lane = 0; lane < 4; lane++) begin
        if (rx_valid[lane] === 1'b1 && s_rx_ready[lane] === 1'b1) begin
          window_beats[lane]++;
          if (rx_last[lane] === 1'b1) begin
            window_pdus[lane]++;
          end
        end
        if (rx_valid[lane] !== 1'b1) begin
          window_valid_low[lane]++;
        end
      end
    endfunction

    // A beat held off with the event port open counts towards a stop, and
    // the count pauses while the port is held low, which may stop a lane.
    function void stall_step();
      if (!stall_watch || lane_stopped) begin
        return;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (rx_valid[lane] !== 1'b1 || s_rx_ready[lane] === 1'b1) begin
          stall_cycles[lane] = 0;
        end else if (!evt_forced_low) begin
          stall_cycles[lane]++;
          if (stall_cycles[lane] > stall_longest) begin
            stall_longest = stall_cycles[lane];
          end
          if (stall_cycles[lane] >= LANE_STOP_CYCLES) begin
            lane_stopped = 1'b1;
            fail($sformatf("lane %0d stopped taking beats: a beat offered for %0d cycles with the event port open, %0d PDUs of the test taken, the last at cycle %0d",
                           lane, LANE_STOP_CYCLES, rx_pdus[lane] - stall_base_pdus[lane], rx_last_cycle[lane]));
          end
        end
      end
    endfunction

    function void watch_lanes(bit on);
      if (stall_watch && !on) begin
        $display("INFO longest beat held off with the event port open: %0d cycles", stall_longest);
      end
      if (on && !stall_watch) begin
        stall_longest = 0;
      end
      stall_watch = on;
      for (int lane = 0; lane < 4; lane++) begin
        stall_cycles[lane] = 0;
        stall_base_pdus[lane] = rx_pdus[lane];
      end
    endfunction

    task window_start();
      @(posedge core_clk);
      window_cycles = 0;
      for (int lane = 0; lane < 4; lane++) begin
        window_beats[lane] = 0;
        window_pdus[lane] = 0;
        window_valid_low[lane] = 0;
      end
      window_on = 1'b1;
    endtask

    task window_stop();
      @(posedge core_clk);
      window_on = 1'b0;
    endtask

    // ----------------------------------------------------------------
    // AHB-Lite master
    // ----------------------------------------------------------------

    task ahb_call(ahb_request request);
      int ticket = ahb_issued;
      ahb_issued++;
      ahb_queue.push_back(request);
      wait (ahb_completed > ticket);
    endtask

    task ahb_transfer(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                                input bit [2:0] size, input bit [1:0] trans, input bit select,
                                output bit [31:0] rdata, output int resp);
      ahb_request request = new();
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      request.size = size;
      request.trans = trans;
      request.select = select;
      ahb_call(request);
      rdata = request.rdata;
      resp = request.resp;
    endtask

    task ahb_raw_read(input bit [31:0] address, output bit [31:0] data, output int resp);
      ahb_transfer(1'b0, address, 32'h0, 3'd2, 2'b10, 1'b1, data, resp);
    endtask

    task ahb_raw_write(input bit [31:0] address, input bit [31:0] data, output int resp);
      bit [31:0] unused;
      ahb_transfer(1'b1, address, data, 3'd2, 2'b10, 1'b1, unused, resp);
    endtask

    // read compared with the model
    task reg_read(input bit [31:0] address, output bit [31:0] data, input string name = "");
      int resp;
      bit [31:0] expected;
      bit [31:0] mask;
      ahb_raw_read(address, data, resp);
      if (resp != AHB_OKAY) begin
        fail($sformatf("read of %05x %s ended with response %0d", address, name, resp));
        return;
      end
      model.read_expect(address, expected, mask);
      if (((data ^ expected) & mask) != 0) begin
        fail($sformatf("read of %05x %s: expected %08x (mask %08x), got %08x", address, name, expected, mask, data));
      end
    endtask

    task reg_check(input bit [31:0] address, input string name = "");
      bit [31:0] data;
      reg_read(address, data, name);
    endtask

    task reg_write(input bit [31:0] address, input bit [31:0] data);
      int resp;
      ahb_raw_write(address, data, resp);
      if (resp != AHB_OKAY) begin
        fail($sformatf("write of %05x ended with response %0d", address, resp));
        return;
      end
      model.write_effect(address, data);
    endtask

    task reg_expect_error(input bit write, input bit [31:0] address, input bit [2:0] size, input string what);
      int resp;
      bit [31:0] data;
      ahb_transfer(write, address, 32'hA5A5_5A5A, size, 2'b10, 1'b1, data, resp);
      if (resp != AHB_ERROR) begin
        fail($sformatf("%s at %05x: expected ERROR, got response %0d", what, address, resp));
      end
    endtask

    task wait_core_ready();
      bit [31:0] status;
      int resp;
      int tries = 0;
      do begin
        ahb_raw_read(REG_STATUS, status, resp);
        tries++;
      end while ((resp != AHB_OKAY || status[0] !== 1'b1) && tries < 5000);
      if (tries >= 5000) begin
        fail("STATUS[0] never rose");
      end
    endtask

    // ----------------------------------------------------------------
    // helpers for tests
    // ----------------------------------------------------------------

    task wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task send(int lane, int qid, pve_pdu pdu);
      pdu.qid = qid;
      pdu.lane = lane;
      directed[lane].push_back(pdu);
    endtask

    task wait_delivered(pve_pdu pdu);
      int guard = 0;
      while (!pdu.delivered && guard < 200000) begin
        @(posedge core_clk);
        guard++;
      end
      if (!pdu.delivered) begin
        fail($sformatf("PDU never accepted: %s", pdu.show()));
      end
    endtask

    function bit outputs_pending();
      for (int lane = 0; lane < 4; lane++) begin
        if (model.dma_expect[lane].items.size() > 0 || model.lane_expect[lane].items.size() > 0) begin
          return 1'b1;
        end
      end
      foreach (model.sweep_jobs[i]) begin
        if (!model.sweep_jobs[i].done) begin
          return 1'b1;
        end
      end
      return model.post_expect.items.size() > 0;
    endfunction

    // wait until every source is idle and every expected output has been seen
    task wait_quiet(int limit = 100000, string where = "");
      int guard = 0;
      while (guard < limit) begin
        bit busy = !posts_idle();
        for (int lane = 0; lane < 4; lane++) begin
          if (!traffic_on[lane] && (!lane_idle(lane) || model.dma_expect[lane].items.size() > 0 ||
                                    model.lane_expect[lane].items.size() > 0)) begin
            busy = 1'b1;
          end
        end
        foreach (model.sweep_jobs[i]) begin
          if (!model.sweep_jobs[i].done) begin
            busy = 1'b1;
          end
        end
        if (model.post_expect.items.size() > 0) begin
          busy = 1'b1;
        end
        if (!busy) begin
          break;
        end
        @(posedge core_clk);
        guard++;
      end
      if (guard >= limit) begin
        report_pending($sformatf("did not settle %s", where));
      end
      wait_cycles(8);
    endtask

    function void report_pending(string message);
      fail(message);
      for (int lane = 0; lane < 4; lane++) begin
        $display("  lane %0d: source %s, %0d directed, %0d dma beats and %0d events expected, rx_ready %b dma_valid %b dma_ready %b, last rx beat at cycle %0d",
                 lane, (current[lane] == null) ? "idle" : "busy", directed[lane].size(),
                 model.dma_expect[lane].items.size(), model.lane_expect[lane].items.size(),
                 s_rx_ready[lane], s_dma_valid[lane], dma_ready[lane], rx_last_cycle[lane]);
        if (model.dma_expect[lane].items.size() > 0) begin
          $display("    next beat: pdu %0d %s", model.dma_expect[lane].items[0].pdu_id, model.dma_expect[lane].items[0].show());
        end
        if (model.lane_expect[lane].items.size() > 0) begin
          $display("    next event: %s", model.lane_expect[lane].items[0].show());
        end
      end
      foreach (model.sweep_jobs[i]) begin
        if (!model.sweep_jobs[i].done) begin
          $display("  sweep of queue %03x open: %0d of %0d ABORTs seen", model.sweep_jobs[i].global_queue,
                   model.sweep_jobs[i].next_index, model.sweep_jobs[i].fixed_events.size());
        end
      end
      $display("  %0d refusals expected, posts %s: %0d queued, %0d in the background, offered %0d, waiting %0d, cmd_ready %b, pools %0d %0d %0d %0d",
               model.post_expect.items.size(), posts_idle() ? "idle" : "busy", post_queue.size(), background_posts.size(),
               post_offered != null, post_waiting != null, s_cmd_ready, pool[0].size(), pool[1].size(), pool[2].size(), pool[3].size());
      $display("  posting %0d %0d %0d %0d, traffic %b%b%b%b, drain %b", posting[0], posting[1], posting[2], posting[3],
               traffic_on[0], traffic_on[1], traffic_on[2], traffic_on[3], drain_only);
    endfunction

    // post one command and wait for it to take effect
    task post(cmd_rec rec);
      int guard = 0;
      post_queue.push_back(rec);
      while (rec.phase == 0 && guard < 100000) begin
        @(posedge core_clk);
        guard++;
      end
      if (rec.phase == 0) begin
        fail($sformatf("post of %04x never took effect", rec.cid));
      end
    endtask

    function cmd_rec make_command(int lane, int qid, int slot, int kind = 2);
      cmd_rec rec = new_command(lane, qid, slot, kind);
      return rec;
    endfunction

    task post_new(output cmd_rec rec, input int lane, input int qid, input int slot, input int kind = 2);
      rec = make_command(lane, qid, slot, kind);
      post(rec);
    endtask

    // queue context word: enable, digests, allowed types and alignment
    function bit [63:0] queue_word(bit hd, bit dd, bit [1:0] align, bit [2:0] allowed = 3'b111, bit enable = 1'b1);
      bit [63:0] word = '0;
      word[QC_ENABLE] = enable;
      word[QC_HDGST] = hd;
      word[QC_DDGST] = dd;
      word[6:4] = allowed;
      word[9:8] = align;
      word[63:10] = {rng.next(), rng.next()};
      return word;
    endfunction

    task set_queue(int lane, int qid, bit [63:0] word);
      reg_write(addr_qctx(lane, qid, 0), word[31:0]);
      reg_write(addr_qctx(lane, qid, 1), word[63:32]);
    endtask

    // eight queues per lane with every digest and alignment setting
    task setup_traffic_queues(int per_lane = 8);
      for (int lane = 0; lane < 4; lane++) begin
        lane_queues[lane].delete();
        for (int k = 0; k < per_lane; k++) begin
          int qid = 16 + 61 * k + 3 * lane;
          set_queue(lane, qid, queue_word(k[0], k[1], k[3:2] ^ lane[1:0]));
          lane_queues[lane].push_back(qid);
        end
      end
    endtask

    task fill_free_slots(int first, int last);
      free_slots.delete();
      for (int slot = last; slot >= first; slot--) begin
        if (slot_reusable(slot)) begin
          free_slots.push_back(slot);
        end
      end
    endtask

    // firmware release of a quarantined queue after its SWEEP_DONE
    task release_queue(bit [10:0] global_queue);
      bit [31:0] data;
      int lane = global_queue[10:9];
      int qid = global_queue[8:0];
      if (model.find_open_job(global_queue) != null) begin
        fail($sformatf("bench: queue %03x released before its SWEEP_DONE", global_queue));
      end
      reg_read(addr_qctx(lane, qid, 0), data, "QCTX before release");
      if (!data[QC_QUARANTINE]) begin
        fail($sformatf("queue %03x not quarantined in its queue context", global_queue));
      end
      reg_write(addr_qctx(lane, qid, 0), data & ~32'h2);
      reg_read(addr_chain(global_queue, 0), data, "CHAIN before release");
      if (!data[23]) begin
        fail($sformatf("queue %03x not quarantined in the chain table", global_queue));
      end
      reg_write(addr_chain(global_queue, 0), data & ~32'h0080_0000);
    endtask

    task check_counters(string where);
      int start_failures = failures;
      for (int lane = 0; lane < 4; lane++) begin
        reg_check(addr_lane(lane, LANE_STATUS), "LANE_STATUS");
        reg_check(addr_lane(lane, QBUF_HEAD), "QBUF_HEAD");
        reg_check(addr_lane(lane, QBUF_DROPPED), "QBUF_DROPPED");
        reg_check(addr_lane(lane, PDU_COUNT), "PDU_COUNT");
        reg_check(addr_lane(lane, PDU_FORWARDED), "PDU_FORWARDED");
        reg_check(addr_lane(lane, PDU_ERRORS), "PDU_ERRORS");
        reg_check(addr_lane(lane, PDU_DROPPED), "PDU_DROPPED");
      end
      reg_check(REG_POSTS, "POSTS");
      reg_check(REG_POSTS_REFUSED, "POSTS_REFUSED");
      reg_check(REG_ABORTS, "ABORTS");
      reg_check(REG_SWEEPS, "SWEEPS");
      begin
        bit [31:0] status;
        reg_read(REG_TOP_STATUS, status, "TOP_STATUS");
        if (status[2:1] != 2'b00 || status[15:8] != 8'd0) begin
          fail($sformatf("TOP_STATUS %08x when idle", status));
        end
      end
      check($sformatf("counters_%s", where), failures == start_failures);
    endtask

    // the oldest kept header of a lane against the model, then freed
    task check_and_pop_header(int lane, string what);
      int entry = model.qbuf_head[lane];
      int start_failures = failures;
      if (model.qbuf_count[lane] == 0) begin
        fail($sformatf("bench: no header kept in lane %0d for %s", lane, what));
        return;
      end
      reg_check(addr_lane(lane, QBUF_HEAD), "QBUF_HEAD");
      for (int word = 0; word < 8; word++) begin
        reg_check(addr_qbuf(lane, entry, word), $sformatf("QBUF entry %0d word %0d", entry, word));
      end
      reg_write(addr_lane(lane, QBUF_POP), 32'h0);
      check($sformatf("header_kept_%s", what), failures == start_failures);
    endtask

    // every command on record ended as many times as its context says
    task check_command_ends(string where);
      int start_failures = failures;
      for (int slot = 0; slot < 2048; slot++) begin
        cmd_rec rec = slot_owner[slot];
        bit [1:0] state;
        if (rec == null) begin
          continue;
        end
        if (rec.unchecked || rec.phase == 4) begin
          continue;
        end
        if (rec.ambiguous && model.ambiguous.size() > 0) begin
          continue;
        end
        state = model.slot_state(slot);
        if ((state == ST_ACTIVE || state == ST_FAILED) && rec.ends != 0) begin
          fail($sformatf("command %04x still active but ended %0d times", rec.cid, rec.ends));
        end
        if ((state == ST_RETIRED || state == ST_FREE) && rec.ends != 1) begin
          fail($sformatf("command %04x in state %0d ended %0d times", rec.cid, state, rec.ends));
        end
      end
      check($sformatf("command_ends_%s", where), failures == start_failures);
    endtask

    // ----------------------------------------------------------------
    // directed commands and PDUs
    // ----------------------------------------------------------------

    function bit slot_reusable(int slot);
      cmd_rec rec = slot_owner[slot];
      bit [1:0] state = model.slot_state(slot);
      if (state == ST_ACTIVE || state == ST_FAILED) begin
        return 1'b0;
      end
      if (rec != null && rec.phase != 3 && rec.phase != 4) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function int take_slot();
      for (int tries = 0; tries < 2048; tries++) begin
        int slot = reserved_next;
        reserved_next = (reserved_next >= 2047) ? reserved_first : reserved_next + 1;
        if (slot_reusable(slot)) begin
          return slot;
        end
      end
      fail("bench: no directed slot left");
      return reserved_first;
    endfunction

    function pve_pdu data_for(cmd_rec rec, int length, bit last = 1'b0, bit success = 1'b0);
      bit [63:0] qc = model.qctx[rec.lane][rec.qid];
      pve_pdu pdu = build_c2hdata(rng, rec.cid, rec.offset, length, choose_pdo(rec.lane, rec.qid, qc[QC_HDGST]),
                                  qc[QC_HDGST], qc[QC_DDGST], last, success);
      pdu.aim = CODE_PASS;
      pdu.qid = rec.qid;
      pdu.tag = rec.slot;
      return pdu;
    endfunction

    function pve_pdu capsule_for(cmd_rec rec);
      bit [63:0] qc = model.qctx[rec.lane][rec.qid];
      pve_pdu pdu = build_capsule(rng, rec.cid, qc[QC_HDGST]);
      pdu.aim = CODE_PASS;
      pdu.qid = rec.qid;
      pdu.tag = rec.slot;
      return pdu;
    endfunction

    function pve_pdu r2t_for(cmd_rec rec);
      bit [63:0] qc = model.qctx[rec.lane][rec.qid];
      pve_pdu pdu = build_r2t(rng, rec.cid, qc[QC_HDGST]);
      pdu.aim = CODE_PASS;
      pdu.qid = rec.qid;
      pdu.tag = rec.slot;
      return pdu;
    endfunction

    // one bit flipped anywhere in the data or the digest, so that every beat
    // of the PDU and every bit of a beat can carry the error
    function void corrupt_ddgst(pve_pdu pdu);
      int first = pdu.get(3);
      int position = first + rng.range(0, pdu.le32(16) + 3);
      pdu.put(position, pdu.get(position) ^ (8'h01 << (rng.next() % 8)));
      pdu.aim = CODE_DDGST;
    endfunction

    function void reseal(pve_pdu pdu);
      if (pdu.get(1) & FLAG_HDGSTF) begin
        pdu.seal_hdgst();
      end
    endfunction

    // a data PDU that is expected to pass, with the command's offset moved on
    task send_data(cmd_rec rec, int length, bit last = 1'b0, bit success = 1'b0, bit bad_digest = 1'b0);
      pve_pdu pdu = data_for(rec, length, last, success);
      if (bad_digest) begin
        corrupt_ddgst(pdu);
      end
      rec.offset += length;
      if (success) begin
        rec.phase = 2;
      end
      send(rec.lane, rec.qid, pdu);
    endtask

    task send_capsule(cmd_rec rec);
      rec.phase = 2;
      send(rec.lane, rec.qid, capsule_for(rec));
    endtask

    task wait_sweep_done(bit [10:0] global_queue, int limit = 400000);
      int guard = 0;
      while (model.find_open_job(global_queue) != null && guard < limit) begin
        @(posedge core_clk);
        guard++;
      end
      if (guard >= limit) begin
        report_pending($sformatf("sweep of queue %03x never finished", global_queue));
      end
    endtask

    task wait_lane_drained(int lane, int limit = 200000);
      int guard = 0;
      while ((!lane_idle(lane) || model.dma_expect[lane].items.size() > 0 ||
              model.lane_expect[lane].items.size() > 0) && guard < limit) begin
        @(posedge core_clk);
        guard++;
      end
      if (guard >= limit) begin
        report_pending($sformatf("lane %0d never drained", lane));
      end
    endtask

    task wait_ended(cmd_rec rec, int limit = 200000);
      int guard = 0;
      while (rec.phase != 3 && guard < limit) begin
        @(posedge core_clk);
        guard++;
      end
      if (rec.phase != 3) begin
        fail($sformatf("command %04x never ended", rec.cid));
      end
    endtask

    task pop_headers_unread(int lane);
      while (model.qbuf_count[lane] > 0) begin
        reg_write(addr_lane(lane, QBUF_POP), 32'h0);
      end
    endtask

    task pop_all_headers(int lane, string what);
      while (model.qbuf_count[lane] > 0) begin
        check_and_pop_header(lane, what);
      end
    endtask

    // background lookups on the lanes that a test leaves alone: R2Ts that never end
    task start_lookers(int lane_mask, int qid = 500);
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_mask[lane]) begin
          cmd_rec rec;
          set_queue(lane, qid, queue_word(lane[0], 1'b0, 2'd0));
          for (int k = 0; k < 4; k++) begin
            post_new(rec, lane, qid, take_slot(), 3);
            pool[lane].push_back(rec);
          end
          traffic_on[lane] = 1'b1;
        end
      end
    endtask

    task stop_lookers(int lane_mask);
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_mask[lane]) begin
          traffic_on[lane] = 1'b0;
          wait_lane_drained(lane);
        end
      end
    endtask

    // end every command that the traffic generator still holds
    task drain_traffic(int limit = 400000);
      int guard = 0;
      bit busy = 1'b1;
      drain_only = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_queues[lane].size() > 0) begin
          traffic_on[lane] = 1'b1;
        end
      end
      while (busy && guard < limit) begin
        busy = !posts_idle();
        for (int lane = 0; lane < 4; lane++) begin
          if (pool[lane].size() > 0 || posting[lane] > 0) begin
            busy = 1'b1;
          end
        end
        @(posedge core_clk);
        guard++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        traffic_on[lane] = 1'b0;
      end
      drain_only = 1'b0;
      wait_quiet(200000, "after draining traffic");
    endtask

    task start_traffic(int per_lane_target, bit with_posting = 1'b1);
      for (int lane = 0; lane < 4; lane++) begin
        target_outstanding[lane] = per_lane_target;
        traffic_on[lane] = lane_queues[lane].size() > 0;
      end
      posting_on = with_posting;
    endtask

    // measured intake of one lane from the delivery cycles of a run of PDUs
    function real cycles_per_pdu(pve_pdu pdus [$], int first, int last);
      if (last <= first || pdus[last].delivered_cycle <= pdus[first].delivered_cycle) begin
        return 1.0e9;
      end
      return real'(pdus[last].delivered_cycle - pdus[first].delivered_cycle) / real'(last - first);
    endfunction

    // ----------------------------------------------------------------
    // workload: sustained traffic on all lanes and the three figures
    // ----------------------------------------------------------------

    task test_workload();
      int data_cycles = 64000;
      int warmup = 4000;
      real lane_gbps [4];
      real slowest_gbps = 1.0e9;
      real header_cycles [4];
      real slowest_header = 0.0;
      int lookup_max [4];
      int slowest_lookup = 0;
      cmd_rec header_cmds [4][$];
      cmd_rec lookup_cmds [4][$];
      pve_pdu header_pdus [4][$];
      int header_count = 64;
      int refused_before;

      if ($value$plusargs("data_cycles=%d", data_cycles)) begin
      end
      setup_traffic_queues(8);
      fill_free_slots(0, 1599);
      refused_before = model.posts_refused;

      // lookup-phase commands: 16 per lane, one per bank
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 16; bank++) begin
          cmd_rec rec = make_command(lane, lane_queues[lane][bank % 8], 1984 + 16 * lane + bank, 1);
          rec.r2t_left = 1000;
          background_posts.push_back(rec);
          lookup_cmds[lane].push_back(rec);
        end
      end

      // headers-only commands, posted behind the data traffic
      for (int i = 0; i < header_count; i++) begin
        for (int lane = 0; lane < 4; lane++) begin
          cmd_rec rec = make_command(lane, lane_queues[lane][i % 8], 1600 + 4 * i + lane, 2);
          header_cmds[lane].push_back(rec);
          background_posts.push_back(rec);
        end
      end

      // The chain unit takes a post about every 31 cycles, which is close to
      // what the four lanes consume, so the later phases' commands are posted
      // first and the data phase has the chain unit to itself.
      posting_on = 1'b1;
      while (background_posts.size() > 0 || !posts_idle()) begin
        @(posedge core_clk);
      end

      // sustained mix, DMA always ready, source always valid
      mix_read = 85;
      mix_write = 12;
      min_read_bytes = 640;
      max_read_bytes = 4608;
      start_traffic(32);
      wait_cycles(warmup);
      window_start();
      wait_cycles(data_cycles - warmup);
      window_stop();
      $display("INFO %0d posts taken, %0.1f cycles from acceptance to effect on average, %0d at most",
               posts_accepted, real'(post_effect_cycles) / real'(posts_accepted), post_effect_max);
      for (int lane = 0; lane < 4; lane++) begin
        lane_gbps[lane] = real'(window_beats[lane]) * 128.0 / (real'(window_cycles) * core_period_ns);
        if (lane_gbps[lane] < slowest_gbps) begin
          slowest_gbps = lane_gbps[lane];
        end
        $display("INFO lane %0d: %0d beats in %0d cycles, %0.2f Gb/s, source idle %0d cycles",
                 lane, window_beats[lane], window_cycles, lane_gbps[lane], window_valid_low[lane]);
        check($sformatf("workload_source_always_valid_lane%0d", lane), window_valid_low[lane] == 0,
              $sformatf("%0d idle cycles", window_valid_low[lane]));
      end

      // every headers-only command must be in place before the burst
      drain_only = 1'b1;
      while (background_posts.size() > 0 || !posts_idle()) begin
        @(posedge core_clk);
      end
      drain_only = 1'b0;
      $display("INFO cycle %0d: headers-only commands posted", cycle);
      foreach (header_cmds[lane, i]) begin
        if (header_cmds[lane][i].phase != 1) begin
          fail($sformatf("headers-only command %04x not posted", header_cmds[lane][i].cid));
        end
      end

      // back-to-back CapsuleResps on all four lanes, straight after the data
      for (int lane = 0; lane < 4; lane++) begin
        foreach (header_cmds[lane][i]) begin
          pve_pdu pdu = capsule_for(header_cmds[lane][i]);
          header_cmds[lane][i].phase = 2;
          header_pdus[lane].push_back(pdu);
          send(lane, pdu.qid, pdu);
        end
        traffic_on[lane] = 1'b0;
      end
      posting_on = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        wait_delivered(header_pdus[lane][header_count - 1]);
      end
      for (int lane = 0; lane < 4; lane++) begin
        header_cycles[lane] = cycles_per_pdu(header_pdus[lane], 16, header_count - 16);
        if (header_cycles[lane] > slowest_header) begin
          slowest_header = header_cycles[lane];
        end
        $display("INFO lane %0d: %0.3f cycles per headers-only PDU", lane, header_cycles[lane]);
      end
      wait_quiet(100000, "after the headers-only burst");
      $display("INFO cycle %0d: headers-only burst done", cycle);

      // uncontended lookups: one lane at a time, spaced, one per bank
      for (int lane = 0; lane < 4; lane++) begin
        reg_write(addr_lane(lane, LOOKUP_MAX), 32'h0);
      end
      for (int lane = 0; lane < 4; lane++) begin
        bit [31:0] value;
        foreach (lookup_cmds[lane][bank]) begin
          pve_pdu pdu = r2t_for(lookup_cmds[lane][bank]);
          pdu.gap_before = 24;
          send(lane, pdu.qid, pdu);
        end
        wait_lane_drained(lane);
        wait_cycles(16);
        reg_read(addr_lane(lane, LOOKUP_MAX), value, "LOOKUP_MAX");
        lookup_max[lane] = value;
        if (value > slowest_lookup) begin
          slowest_lookup = value;
        end
        $display("INFO lane %0d: LOOKUP_MAX %0d after 16 spaced lookups", lane, value);
        check($sformatf("lookup_max_lane%0d_is_5", lane), value == 5, $sformatf("read %0d", value));
      end
      foreach (lookup_cmds[lane, bank]) begin
        send_capsule(lookup_cmds[lane][bank]);
      end

      // the rest of the traffic ends, then the counters
      $display("INFO cycle %0d: lookups done", cycle);
      drain_traffic();
      $display("INFO cycle %0d: traffic drained", cycle);
      wait_quiet(100000, "at the end of the workload");

      $display("FIGURE lane_gbps %0.2f", slowest_gbps);
      $display("FIGURE header_pdu_cycles %0.3f", slowest_header);
      $display("FIGURE lookup_cycles %0d", slowest_lookup);
      check("lane_gbps_target", slowest_gbps >= 140.8, $sformatf("%0.2f Gb/s, target 140.8", slowest_gbps));
      check("header_pdu_cycles_target", slowest_header <= 2.0, $sformatf("%0.3f cycles, target 2.0", slowest_header));
      check("lookup_cycles_target", slowest_lookup <= 5 && slowest_lookup > 0, $sformatf("%0d cycles, target 5", slowest_lookup));
      check("dr9_over_2048_commands", commands_started > 2048, $sformatf("%0d commands, %0d slots reused", commands_started, slots_reused));
      check("dr9_every_post_taken", model.posts_refused == refused_before, $sformatf("%0d refused", model.posts_refused - refused_before));
      $display("INFO posts took effect after %0.1f cycles on average, %0d at least, %0d at most",
               real'(post_effect_cycles) / real'(posts_accepted), post_effect_min, post_effect_max);
      check("post_rate", posts_accepted > 0 && real'(post_effect_cycles) <= 32.0 * real'(posts_accepted) && post_effect_min >= 9,
            $sformatf("%0.1f cycles per post on average, %0d at least, target 9 to 32",
                      real'(post_effect_cycles) / real'(posts_accepted), post_effect_min));
      check_command_ends("workload");
      check_counters("workload");
    endtask

    // ----------------------------------------------------------------
    // headers: headers-only rate, same-bank CapsuleResps and four lanes
    // ----------------------------------------------------------------

    task test_headers();
      cmd_rec cmds [$];
      pve_pdu pdus [$];
      pve_pdu lane_pdus [4][$];
      int count = 48;
      int random_count = 96;
      real measured;
      real slowest = 0.0;

      for (int lane = 0; lane < 4; lane++) begin
        set_queue(lane, 60, queue_word(1'b0, 1'b0, 2'd0));
        set_queue(lane, 61, queue_word(1'b1, 1'b1, 2'd1));
      end

      // review example: slots 0x010, 0x020 and 0x030 of bank 0, back to back
      for (int i = 1; i <= 3; i++) begin
        cmd_rec rec;
        post_new(rec, 0, 60, 16 * i);
        cmds.push_back(rec);
      end
      foreach (cmds[i]) begin
        pve_pdu pdu = capsule_for(cmds[i]);
        cmds[i].phase = 2;
        pdus.push_back(pdu);
        send(0, 60, pdu);
      end
      wait_delivered(pdus[2]);
      wait_quiet(20000, "after three same-bank CapsuleResps");
      check("dr2_three_same_bank_back_to_back", pdus[2].delivered_cycle - pdus[0].delivered_cycle <= 4,
            $sformatf("%0d cycles for the last two", pdus[2].delivered_cycle - pdus[0].delivered_cycle));

      // one lane alone, consecutive slots over every bank
      cmds.delete();
      pdus.delete();
      for (int i = 0; i < count; i++) begin
        cmd_rec rec = make_command(0, (i % 2) ? 61 : 60, 900 + i, 2);
        post_queue.push_back(rec);
        cmds.push_back(rec);
      end
      while (!posts_idle()) begin
        @(posedge core_clk);
      end
      foreach (cmds[i]) begin
        pve_pdu pdu = capsule_for(cmds[i]);
        cmds[i].phase = 2;
        pdus.push_back(pdu);
        send(0, pdu.qid, pdu);
      end
      wait_delivered(pdus[count - 1]);
      measured = cycles_per_pdu(pdus, 8, count - 8);
      $display("INFO CapsuleResps on one lane over all banks: %0.3f cycles per PDU", measured);
      wait_quiet(20000, "after CapsuleResps over all banks");
      check("capsules_one_lane_all_banks", measured <= 2.0, $sformatf("%0.3f cycles per PDU, target 2.0", measured));

      // sustained same-bank CapsuleResps on one lane
      cmds.delete();
      pdus.delete();
      for (int i = 0; i < count; i++) begin
        cmd_rec rec = make_command(0, (i % 2) ? 61 : 60, 16 * (i + 4), 2);
        post_queue.push_back(rec);
        cmds.push_back(rec);
      end
      while (!posts_idle()) begin
        @(posedge core_clk);
      end
      foreach (cmds[i]) begin
        pve_pdu pdu = capsule_for(cmds[i]);
        cmds[i].phase = 2;
        pdus.push_back(pdu);
        send(0, pdu.qid, pdu);
      end
      wait_delivered(pdus[count - 1]);
      measured = cycles_per_pdu(pdus, 8, count - 8);
      $display("INFO same-bank CapsuleResps on one lane: %0.3f cycles per PDU", measured);
      wait_quiet(20000, "after same-bank CapsuleResps");
      check("dr2_same_bank_capsules_full_rate", measured <= 2.0, $sformatf("%0.3f cycles per PDU, target 2.0", measured));

      // four lanes of CapsuleResps at the headers-only rate, each lane on its own banks
      cmds.delete();
      for (int i = 0; i < 128; i++) begin
        for (int lane = 0; lane < 4; lane++) begin
          cmd_rec rec = make_command(lane, (i % 3 == 0) ? 61 : 60, 1024 + 4 * i + lane, 2);
          post_queue.push_back(rec);
          cmds.push_back(rec);
        end
      end
      while (!posts_idle()) begin
        @(posedge core_clk);
      end
      foreach (cmds[i]) begin
        pve_pdu pdu = capsule_for(cmds[i]);
        cmds[i].phase = 2;
        lane_pdus[cmds[i].lane].push_back(pdu);
        send(cmds[i].lane, pdu.qid, pdu);
      end
      for (int lane = 0; lane < 4; lane++) begin
        wait_delivered(lane_pdus[lane][127]);
      end
      for (int lane = 0; lane < 4; lane++) begin
        measured = cycles_per_pdu(lane_pdus[lane], 16, 112);
        $display("INFO lane %0d: %0.3f cycles per CapsuleResp with four lanes busy", lane, measured);
        if (measured > slowest) begin
          slowest = measured;
        end
      end
      wait_quiet(50000, "after four lanes of CapsuleResps");
      check("r2_6_four_lanes_capsules_no_stall", slowest <= 2.0, $sformatf("slowest lane %0.3f cycles per PDU", slowest));

      // four lanes of CapsuleResps to distinct random slots over all banks,
      // so that lanes meet on banks and a lane meets its own last bank
      cmds.delete();
      slowest = 0.0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_pdus[lane].delete();
      end
      begin
        bit drawn [2048];
        for (int i = 0; i < 2048; i++) begin
          drawn[i] = 1'b0;
        end
        for (int i = 0; i < random_count; i++) begin
          for (int lane = 0; lane < 4; lane++) begin
            int slot;
            cmd_rec rec;
            do begin
              slot = rng.range(0, 2047);
            end while (drawn[slot] || !slot_reusable(slot));
            drawn[slot] = 1'b1;
            rec = make_command(lane, rng.chance(50) ? 61 : 60, slot, 2);
            post_queue.push_back(rec);
            cmds.push_back(rec);
          end
        end
      end
      while (!posts_idle()) begin
        @(posedge core_clk);
      end
      foreach (cmds[i]) begin
        pve_pdu pdu = capsule_for(cmds[i]);
        cmds[i].phase = 2;
        lane_pdus[cmds[i].lane].push_back(pdu);
        send(cmds[i].lane, pdu.qid, pdu);
      end
      for (int lane = 0; lane < 4; lane++) begin
        wait_delivered(lane_pdus[lane][random_count - 1]);
      end
      for (int lane = 0; lane < 4; lane++) begin
        measured = cycles_per_pdu(lane_pdus[lane], 16, random_count - 16);
        $display("INFO lane %0d: %0.3f cycles per CapsuleResp to random slots with four lanes busy", lane, measured);
        if (measured > slowest) begin
          slowest = measured;
        end
      end
      wait_quiet(50000, "after four lanes of CapsuleResps to random slots");
      check("headers_four_lanes_random_slots", slowest <= 2.0,
            $sformatf("slowest lane %0.3f cycles per PDU, target 2.0", slowest));

      // four lanes at once, all on bank 5
      cmds.delete();
      for (int lane = 0; lane < 4; lane++) begin
        lane_pdus[lane].delete();
      end
      for (int i = 0; i < 16; i++) begin
        for (int lane = 0; lane < 4; lane++) begin
          cmd_rec rec = make_command(lane, 60, 5 + 16 * (64 + 16 * lane + i), 2);
          post_queue.push_back(rec);
          cmds.push_back(rec);
        end
      end
      while (!posts_idle()) begin
        @(posedge core_clk);
      end
      foreach (cmds[i]) begin
        pve_pdu pdu = capsule_for(cmds[i]);
        cmds[i].phase = 2;
        lane_pdus[cmds[i].lane].push_back(pdu);
        send(cmds[i].lane, pdu.qid, pdu);
      end
      wait_quiet(50000, "after four lanes on one bank");
      check_command_ends("headers");
      check_counters("headers");
    endtask

    // ----------------------------------------------------------------
    // lookup: uncontended lookups and two-beat C2HData of one command
    // ----------------------------------------------------------------

    task test_lookup();
      cmd_rec cmds [4];
      pve_pdu pdus [4][$];
      int count = 64;
      real gbps;
      real slowest;

      for (int lane = 0; lane < 4; lane++) begin
        set_queue(lane, 70, queue_word(1'b0, 1'b0, 2'd0));
        set_queue(lane, 71, queue_word(1'b1, 1'b1, 2'd2));
      end

      // uncontended: one lane at a time, one lookup per bank, spaced
      for (int lane = 0; lane < 4; lane++) begin
        cmd_rec lookups [$];
        bit [31:0] value;
        reg_write(addr_lane(lane, LOOKUP_MAX), 32'h0);
        for (int bank = 0; bank < 16; bank++) begin
          cmd_rec rec;
          post_new(rec, lane, 70 + (bank % 2), 256 * (lane + 1) + 17 * bank % 16 + 16 * bank, 1);
          lookups.push_back(rec);
        end
        reg_check(addr_lane(lane, LOOKUP_MAX), "LOOKUP_MAX after clear");
        foreach (lookups[i]) begin
          pve_pdu pdu = r2t_for(lookups[i]);
          pdu.gap_before = 20 + (rng.next() % 8);
          send(lane, pdu.qid, pdu);
        end
        wait_lane_drained(lane);
        wait_cycles(16);
        reg_read(addr_lane(lane, LOOKUP_MAX), value, "LOOKUP_MAX");
        $display("INFO lane %0d: LOOKUP_MAX %0d", lane, value);
        check($sformatf("uncontended_lookup_lane%0d", lane), value == 5, $sformatf("read %0d, specified 5", value));
        foreach (lookups[i]) begin
          send_capsule(lookups[i]);
        end
        wait_lane_drained(lane);
      end

      // Round robin at each bank. One lane looks up alone, then the other
      // three lanes' lookups reach the bank in the same cycle. The lane served
      // first (LOOKUP_MAX 5) follows the lane that went alone, so it must be
      // another lane for each of the four.
      for (int bank = 0; bank < 16; bank++) begin
        cmd_rec turn [4];
        int served_first [4];
        bit distinct = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          post_new(turn[lane], lane, 70, 1664 + 16 * lane + bank, 1);
        end
        for (int alone = 0; alone < 4; alone++) begin
          int fastest = 0;
          served_first[alone] = -1;
          for (int lane = 0; lane < 4; lane++) begin
            if (lane != alone) begin
              reg_write(addr_lane(lane, LOOKUP_MAX), 32'h0);
            end
          end
          send(alone, 70, r2t_for(turn[alone]));
          wait_lane_drained(alone);
          wait_cycles(8);
          for (int lane = 0; lane < 4; lane++) begin
            if (lane != alone) begin
              send(lane, 70, r2t_for(turn[lane]));
            end
          end
          for (int lane = 0; lane < 4; lane++) begin
            wait_lane_drained(lane);
          end
          for (int lane = 0; lane < 4; lane++) begin
            bit [31:0] value;
            if (lane == alone) begin
              continue;
            end
            reg_read(addr_lane(lane, LOOKUP_MAX), value, "LOOKUP_MAX");
            if (value == 5) begin
              fastest++;
              served_first[alone] = lane;
            end
          end
          if (fastest != 1) begin
            fail($sformatf("bank %0d after lane %0d alone: %0d of three colliding lookups read LOOKUP_MAX 5", bank, alone, fastest));
          end
        end
        for (int alone = 0; alone < 4; alone++) begin
          for (int other = 0; other < alone; other++) begin
            if (served_first[alone] == served_first[other]) begin
              distinct = 1'b0;
            end
          end
        end
        check($sformatf("round_robin_bank%0d", bank), distinct,
              $sformatf("served first after lanes 0 to 3 alone: %0d %0d %0d %0d",
                        served_first[0], served_first[1], served_first[2], served_first[3]));
        for (int lane = 0; lane < 4; lane++) begin
          send_capsule(turn[lane]);
        end
        wait_quiet(20000, "after round robin");
      end

      // two-beat C2HData of one command, lane 0 alone, then all lanes
      for (int round = 0; round < 2; round++) begin
        slowest = 1.0e9;
        for (int lane = 0; lane < 4; lane++) begin
          pdus[lane].delete();
          if (round == 0 && lane != 0) begin
            continue;
          end
          post_new(cmds[lane], lane, 70, 1100 + 4 * lane + 16 * round, 0);
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (round == 0 && lane != 0) begin
            continue;
          end
          for (int i = 0; i < count; i++) begin
            int length = 1 + (rng.next() % 8);
            pve_pdu pdu = build_c2hdata(rng, cmds[lane].cid, cmds[lane].offset, length, 24, 1'b0, 1'b0, i == count - 1, 1'b0);
            pdu.aim = CODE_PASS;
            pdu.tag = cmds[lane].slot;
            cmds[lane].offset += length;
            pdus[lane].push_back(pdu);
          end
          foreach (pdus[lane][i]) begin
            send(lane, 70, pdus[lane][i]);
          end
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (pdus[lane].size() == 0) begin
            continue;
          end
          wait_delivered(pdus[lane][count - 1]);
          gbps = 2.0 * 128.0 / (cycles_per_pdu(pdus[lane], 8, count - 8) * core_period_ns);
          $display("INFO round %0d lane %0d: two-beat C2HData of one command at %0.2f Gb/s", round, lane, gbps);
          if (gbps < slowest) begin
            slowest = gbps;
          end
        end
        wait_quiet(20000, "after two-beat C2HData");
        check($sformatf("dr2_two_beat_c2hdata_%s", round ? string'("four_lanes") : string'("one_lane")), slowest >= 140.8,
              $sformatf("%0.2f Gb/s, target 140.8", slowest));
        for (int lane = 0; lane < 4; lane++) begin
          if (pdus[lane].size() > 0) begin
            send_capsule(cmds[lane]);
          end
        end
        wait_quiet(20000, "after closing the commands");
      end
      // One command's C2HData across 8 KiB, back to back, so that the offset
      // that a PDU with no lookup takes from the PDU before carries into bit 13
      begin
        cmd_rec across;
        int start_failures = failures;
        post_new(across, 1, 70, 1130, 0);
        send_data(across, 8190);
        for (int i = 0; i < 6; i++) begin
          send_data(across, 3 + i);
        end
        send_capsule(across);
        wait_ended(across, 100000);
        wait_lane_drained(1);
        check("one_command_run_across_8kib", failures == start_failures, $sformatf("offset %0d", across.offset));
      end

      // A lane returns to a slot while its own commit to that slot is still in
      // flight, with other PDUs between (no skipped lookup). The four lanes'
      // commands share banks so that lookups and commits meet at the banks.
      for (int round = 0; round < 2; round++) begin
        cmd_rec revisit [4][$];
        int start_failures = failures;
        for (int lane = 0; lane < 4; lane++) begin
          for (int k = 0; k < 3; k++) begin
            cmd_rec rec;
            int slot = 1400 + 16 * (4 * k + lane) + (round ? k : 7);
            post_new(rec, lane, 71, slot, 0);
            revisit[lane].push_back(rec);
          end
        end

        // offsets start just below 8 KiB, so that the merged offsets carry
        for (int lane = 0; lane < 4; lane++) begin
          foreach (revisit[lane][k]) begin
            send_data(revisit[lane][k], rng.range(8100, 8190));
          end
        end
        for (int i = 0; i < 40; i++) begin
          for (int lane = 0; lane < 4; lane++) begin
            cmd_rec rec = revisit[lane][(i % 2 == 0) ? 0 : ((i % 4 == 1) ? 1 : 2)];
            if (rng.chance(20)) begin
              send(lane, 71, r2t_for(rec));
            end else begin
              send_data(rec, rng.range(1, 24), 1'b0, 1'b0, rng.chance(15));
            end
          end
        end
        foreach (revisit[lane, k]) begin
          send_capsule(revisit[lane][k]);
        end

        // firmware reads of queue contexts in the bank that the PDUs read, and
        // LOOKUP_MAX cleared while lookups are in flight
        while (!lane_idle(0) || !lane_idle(1) || !lane_idle(2) || !lane_idle(3)) begin
          bit [31:0] value;
          int lane = rng.range(0, 3);
          reg_check(addr_qctx(lane, 71 + 4 * rng.range(0, 1), rng.range(0, 1)), "QCTX beside PDU reads");
          reg_write(addr_lane(lane, LOOKUP_MAX), 32'h0);
          reg_read(addr_lane(lane, LOOKUP_MAX), value, "LOOKUP_MAX");
          if (value > 255) begin
            fail($sformatf("LOOKUP_MAX of lane %0d beyond 8 bits: %0d", lane, value));
          end
        end
        wait_quiet(30000, "after revisited slots");
        for (int lane = 0; lane < 4; lane++) begin
          pop_all_headers(lane, "revisit");
        end
        check($sformatf("revisit_slot_with_commit_in_flight_%s", round ? string'("banks_apart") : string'("one_bank")),
              failures == start_failures);
      end

      // A lane returns to a slot with its commit in flight, in a C2HData whose
      // PDO lies far into the PDU, so that the match waits for the pad check
      // well after the commit has been answered
      begin
        int start_failures = failures;
        for (int lane = 0; lane < 4; lane++) begin
          cmd_rec near;
          cmd_rec between;
          post_new(near, lane, 70, 1600 + 2 * lane, 0);
          post_new(between, lane, 70, 1601 + 2 * lane, 0);
          for (int i = 0; i < 6; i++) begin
            pve_pdu pdu;
            send_data(near, rng.range(1, 8));
            send_data(between, rng.range(1, 8));
            pdu = build_c2hdata(rng, near.cid, near.offset, rng.range(1, 16), rng.range(160, 255),
                                1'b0, 1'b0, 1'b0, 1'b0);
            pdu.aim = CODE_PASS;
            pdu.tag = near.slot;
            near.offset += pdu.le32(16);
            send(lane, 70, pdu);
          end
          send_capsule(near);
          send_capsule(between);
        end
        wait_quiet(30000, "after far PDOs");
        check("revisit_slot_far_pdo", failures == start_failures);
      end

      // A C2HData of more than 2 MiB, so that the digest's beat count runs
      // past 2^17. Its digest is good, since a wrong beat count would turn a
      // good digest into a bad one but leave a bad one bad. A short PDU with a
      // bad digest then fails the command at the offset past 2 MiB.
      begin
        cmd_rec big_command;
        int start_failures = failures;
        post_new(big_command, 0, 71, 1399, 0);
        send_data(big_command, 32'h0020_0000 + rng.range(1, 4096));
        send_data(big_command, rng.range(1, 200), 1'b1, 1'b1, 1'b1);
        wait_ended(big_command, 300000);
        wait_lane_drained(0);
        pop_all_headers(0, "large_pdu");
        check("ddgst_past_2mib", failures == start_failures, $sformatf("offset %0d", big_command.offset));
      end

      // four lanes of two-beat C2HData of distinct commands, all in bank 3:
      // four times the commits that the bank can take, so the lanes must hold
      begin
        cmd_rec crowd [$];
        int start_failures = failures;
        for (int i = 0; i < 30; i++) begin
          for (int lane = 0; lane < 4; lane++) begin
            int slot = 3 + 16 * (30 * lane + i);
            if (slot_reusable(slot)) begin
              cmd_rec rec = make_command(lane, 70, slot, 0);
              post_queue.push_back(rec);
              crowd.push_back(rec);
            end
          end
        end
        while (!posts_idle()) begin
          @(posedge core_clk);
        end
        foreach (crowd[i]) begin
          pve_pdu pdu = build_c2hdata(rng, crowd[i].cid, 0, rng.range(1, 8), 24, 1'b0, 1'b0, 1'b1, 1'b1);
          pdu.aim = CODE_PASS;
          pdu.tag = crowd[i].slot;
          crowd[i].phase = 2;
          send(crowd[i].lane, 70, pdu);
        end
        wait_quiet(30000, "after commits crowding one bank");
        foreach (crowd[i]) begin
          if (crowd[i].ends != 1) begin
            fail($sformatf("crowded command %04x ended %0d times", crowd[i].cid, crowd[i].ends));
          end
        end
        check("commits_crowding_one_bank", failures == start_failures, $sformatf("%0d commands", crowd.size()));
      end

      check_command_ends("lookup");
      check_counters("lookup");
    endtask

    // ----------------------------------------------------------------
    // error classes: quarantine, event, header, sweep, drops and release
    // ----------------------------------------------------------------

    function pve_pdu build_bad(int variant, cmd_rec a, cmd_rec c, int lane, int qid, output string name);
      bit [63:0] qc = model.qctx[lane][qid];
      bit hd = qc[QC_HDGST];
      bit dd = qc[QC_DDGST];
      int header_end = 24 + (hd ? 4 : 0);
      pve_pdu pdu;
      case (variant)
        0: begin
          name = "disabled";
          pdu = capsule_for(a);
          pdu.aim = CODE_DISABLED;
        end
        1: begin
          name = "hdgst";
          pdu = capsule_for(a);
          pdu.put(25, pdu.get(25) ^ 8'h10);
          pdu.aim = CODE_HDGST;
        end
        2: begin
          name = "termreq";
          pdu = build_termreq(rng, hd, 20);
          pdu.aim = CODE_TERMREQ;
        end
        3: begin
          name = "type_unknown";
          pdu = capsule_for(a);
          pdu.put(0, 8'h06);
          reseal(pdu);
          pdu.aim = CODE_TYPE;
        end
        4: begin
          name = "type_not_allowed";
          pdu = r2t_for(a);
          pdu.aim = CODE_TYPE;
        end
        5: begin
          name = "hlen";
          pdu = data_for(a, 32);
          pdu.put(2, 8'd32);
          reseal(pdu);
          pdu.aim = CODE_HLEN;
        end
        6: begin
          name = "flags_hdgstf";
          pdu = build_capsule(rng, a.cid, 1'b1);
          pdu.aim = CODE_FLAGS;
        end
        7: begin
          name = "flags_ddgstf";
          pdu = build_c2hdata(rng, a.cid, a.offset, 48, header_end, hd, 1'b0, 1'b0, 1'b0);
          pdu.aim = CODE_FLAGS;
        end
        8: begin
          name = "flags_capsule_last";
          pdu = capsule_for(a);
          pdu.put(1, pdu.get(1) | FLAG_LAST);
          reseal(pdu);
          pdu.aim = CODE_FLAGS;
        end
        9: begin
          name = "flags_success_alone";
          pdu = data_for(a, 20, 1'b0, 1'b1);
          pdu.aim = CODE_FLAGS;
        end
        10: begin
          name = "pdo_capsule";
          pdu = capsule_for(a);
          pdu.put(3, 8'd8);
          reseal(pdu);
          pdu.aim = CODE_PDO;
        end
        11: begin
          name = "pdo_below_header";
          pdu = build_c2hdata(rng, a.cid, a.offset, 40, header_end, hd, dd, 1'b0, 1'b0);
          pdu.put(3, header_end - 4);
          reseal(pdu);
          pdu.aim = CODE_PDO;
        end
        12: begin
          name = "pdo_alignment";
          pdu = build_c2hdata(rng, a.cid, a.offset, 40, header_end + 4, hd, dd, 1'b0, 1'b0);
          pdu.aim = CODE_PDO;
        end
        13: begin
          name = "plen_capsule";
          pdu = capsule_for(a);
          pdu.b = new[pdu.b.size() + 8](pdu.b);
          pdu.put32(4, pdu.b.size());
          reseal(pdu);
          pdu.aim = CODE_PLEN;
        end
        14: begin
          name = "plen_datal_zero";
          pdu = data_for(a, 8);
          pdu.put32(16, 0);
          reseal(pdu);
          pdu.aim = CODE_PLEN;
        end
        15: begin
          name = "plen_mismatch";
          pdu = data_for(a, 40);
          pdu.put32(16, 44);
          reseal(pdu);
          pdu.aim = CODE_PLEN;
        end
        16: begin
          name = "plen_datal_too_large";
          pdu = data_for(a, 40);
          pdu.put32(16, 32'h0100_0028);
          reseal(pdu);
          pdu.aim = CODE_PLEN;
        end
        17: begin
          name = "pad";
          pdu = build_c2hdata(rng, a.cid, a.offset, 40, header_end + 8, hd, dd, 1'b0, 1'b0);
          pdu.put(header_end + 5, 8'h11);
          reseal(pdu);
          pdu.aim = CODE_PAD;
        end
        18: begin
          name = "cmd_stale_cid";
          pdu = data_for(a, 16);
          pdu.put16(8, {a.cid[15:11] ^ 5'h09, a.cid[10:0]});
          reseal(pdu);
          pdu.aim = CODE_CMD;
        end
        19: begin
          name = "cmd_retired_slot";
          pdu = data_for(c, 16);
          pdu.aim = CODE_CMD;
        end
        20: begin
          cmd_rec ghost = make_command(lane, qid, take_slot(), 1);
          name = "cmd_free_slot";
          pdu = r2t_for(ghost);
          pdu.aim = CODE_CMD;
        end
        21: begin
          name = "cmd_other_queue";
          pdu = capsule_for(a);
          pdu.put16(20, foreign_cmd.cid);
          reseal(pdu);
          pdu.aim = CODE_CMD;
        end
        22: begin
          name = "offset";
          pdu = data_for(a, 16);
          pdu.put32(12, a.offset + 8);
          reseal(pdu);
          pdu.aim = CODE_OFFSET;
        end
        23: begin
          name = "order_hlen_before_pad_and_cmd";
          pdu = build_c2hdata(rng, {a.cid[15:11] ^ 5'h3, a.cid[10:0]}, a.offset, 40, header_end + 8, hd, dd, 1'b0, 1'b0);
          pdu.put(header_end + 2, 8'h7E);
          pdu.put(2, 8'd25);
          reseal(pdu);
          pdu.aim = CODE_HLEN;
        end
        24: begin
          name = "order_pdo_before_plen";
          pdu = capsule_for(a);
          pdu.b = new[pdu.b.size() + 4](pdu.b);
          pdu.put32(4, pdu.b.size());
          pdu.put(3, 8'd4);
          reseal(pdu);
          pdu.aim = CODE_PDO;
        end
        25: begin
          name = "order_hdgst_before_type";
          pdu = capsule_for(a);
          pdu.put(0, 8'h0B);
          pdu.aim = CODE_HDGST;
        end
        26: begin
          name = "order_termreq_before_hlen";
          pdu = build_termreq(rng, hd, 4);
          pdu.put(2, 8'd40);
          reseal(pdu);
          pdu.aim = CODE_TERMREQ;
        end
        27: begin
          name = "order_flags_before_plen";
          pdu = capsule_for(a);
          pdu.b = new[pdu.b.size() + 8](pdu.b);
          pdu.put32(4, pdu.b.size());
          pdu.put(1, pdu.get(1) | FLAG_SUCCESS | FLAG_LAST);
          reseal(pdu);
          pdu.aim = CODE_FLAGS;
        end
        28: begin
          name = "order_cmd_before_offset";
          pdu = data_for(a, 16);
          pdu.put16(8, {a.cid[15:11] ^ 5'h10, a.cid[10:0]});
          pdu.put32(12, a.offset + 64);
          reseal(pdu);
          pdu.aim = CODE_CMD;
        end
        30: begin
          name = "offset_datao_high_bits";
          pdu = data_for(a, 16);
          pdu.put32(12, a.offset + 32'h0100_0000);
          reseal(pdu);
          pdu.aim = CODE_OFFSET;
        end
        31: begin
          name = "hdgst_short_pdu";
          pdu = build_capsule(rng, a.cid, 1'b0);
          pdu.qid = a.qid;
          pdu.tag = a.slot;
          pdu.aim = CODE_HDGST;
        end
        32: begin
          name = "hdgst_c2hdata_command_id";
          pdu = data_for(a, 20);
          pdu.put(26, pdu.get(26) ^ 8'h01);
          pdu.aim = CODE_HDGST;
        end
        default: begin
          name = "capsule_twice";
          pdu = capsule_for(c);
          pdu.aim = CODE_CMD;
        end
      endcase
      pdu.qid = qid;
      pdu.fill_tail(rng);
      return pdu;
    endfunction

    task error_case(int variant, int lane, int qid, bit reuse = 1'b1);
      bit hd = 1'b0;
      bit dd = 1'b1;
      bit [1:0] align = 2'd0;
      bit [2:0] allowed = 3'b111;
      bit enable = 1'b1;
      bit [10:0] global_queue = {lane[1:0], qid[8:0]};
      cmd_rec a;
      cmd_rec b;
      cmd_rec c;
      cmd_rec refused;
      cmd_rec again;
      pve_pdu bad;
      pve_pdu after;
      string name;
      int start_failures = failures;
      longint other_beats [4];
      longint other_starved [4];
      longint other_rx [4];
      longint sweep_start;

      case (variant)
        0: enable = 1'b0;
        1, 25, 31, 32: hd = 1'b1;
        6: hd = 1'b0;
        4: allowed = 3'b101;
        12: align = 2'd3;
        13, 27: hd = rng.chance(50);
        default: hd = (variant % 3 == 0);
      endcase
      set_queue(lane, qid, queue_word(hd, dd, align, allowed, enable));

      // an active, a failed and a retired command on the queue's chain
      post_new(a, lane, qid, take_slot(), 0);
      post_new(b, lane, qid, take_slot(), 0);
      post_new(c, lane, qid, take_slot(), 2);
      if (enable) begin
        send_data(b, 40, 1'b0, 1'b0, 1'b1);
        send_capsule(c);
        send_data(a, 100);
      end

      bad = build_bad(variant, a, c, lane, qid, name);
      for (int other = 0; other < 4; other++) begin
        other_beats[other] = dma_beats[other];
        other_starved[other] = rx_starved[other];
        other_rx[other] = rx_beats[other];
      end
      sweep_start = cycle;
      send(lane, qid, bad);

      // later PDUs of the queue are dropped, the second with its PDO far into
      // the PDU, so that its verdict waits for the pad check until well after
      // the quarantine has landed
      after = capsule_for(a);
      after.aim = 100;
      send(lane, qid, after);
      after = build_c2hdata(rng, a.cid, a.offset, rng.range(1, 64), 16 * rng.range(12, 15), hd, dd, 1'b0, 1'b0);
      after.aim = 100;
      after.tag = a.slot;
      send(lane, qid, after);
      wait_delivered(after);
      if (bad.aim != CODE_DDGST) begin
        wait_sweep_done(global_queue);
      end
      wait_lane_drained(lane);
      for (int other = 0; other < 4; other++) begin
        if (other != lane && traffic_on[other]) begin
          if (2 * (rx_starved[other] - other_starved[other]) < cycle - sweep_start &&
              (dma_beats[other] == other_beats[other] || rx_beats[other] == other_rx[other])) begin
            fail($sformatf("lane %0d forwarded nothing while queue %03x was swept (%0d cycles, %0d starved, %0d beats taken)",
                           other, global_queue, cycle - sweep_start, rx_starved[other] - other_starved[other], rx_beats[other] - other_rx[other]));
          end
        end
      end
      pop_all_headers(lane, name);

      // quarantine seen by firmware, then the queue refuses posts until released
      reg_check(addr_qctx(lane, qid, 0), "QCTX after a fatal PDU");
      reg_check(addr_chain(global_queue, 0), "CHAIN after the sweep");
      reg_check(addr_cctx(a.slot, 0), "CCTX of an aborted command");
      reg_check(addr_cctx(b.slot, 0), "CCTX of an aborted failed command");
      refused = make_command(lane, qid, take_slot(), 2);
      post(refused);
      if (refused.phase != 4) begin
        fail($sformatf("post to quarantined queue %03x was taken", global_queue));
      end
      release_queue(global_queue);
      if (!enable) begin
        set_queue(lane, qid, queue_word(hd, dd, align, allowed, 1'b1));
      end

      // swept slots are posted again and used
      if (reuse) begin
        post_new(again, lane, qid, a.slot, 0);
        if (again.phase != 1) begin
          fail($sformatf("slot %03x could not be posted again after its sweep", a.slot));
        end
        send_data(again, 64, 1'b1);
        send_capsule(again);
        wait_ended(again);
      end
      check($sformatf("error_%s", name), failures == start_failures,
            $sformatf("code %0d, sweep and release in %0d cycles", bad.aim, cycle - sweep_start));
    endtask

    task test_errors();
      setup_traffic_queues(4);
      fill_free_slots(0, 1023);
      reserved_first = 1024;
      reserved_next = 1024;
      start_traffic(6);
      gap_percent[1] = 5;
      set_queue(3, 480, queue_word(1'b0, 1'b0, 2'd0));
      post_new(foreign_cmd, 3, 480, take_slot(), 2);
      for (int variant = 0; variant <= last_variant; variant++) begin
        error_case(variant, variant % 4, 300 + variant);
      end
      send_capsule(foreign_cmd);
      wait_ended(foreign_cmd);

      // firmware quarantine: PDUs dropped and counted, no event, no sweep
      begin
        cmd_rec rec;
        bit [31:0] word;
        int start_failures = failures;
        longint events_before = events_seen;
        set_queue(2, 340, queue_word(1'b0, 1'b1, 2'd0));
        post_new(rec, 2, 340, take_slot(), 0);
        reg_read(addr_qctx(2, 340, 0), word, "QCTX");
        reg_write(addr_qctx(2, 340, 0), word | 32'h2);
        for (int i = 0; i < 3; i++) begin
          pve_pdu pdu = capsule_for(rec);
          pdu.aim = 100;
          send(2, 340, pdu);
        end
        wait_lane_drained(2);
        reg_write(addr_qctx(2, 340, 0), word);
        send_data(rec, 33, 1'b1);
        send_capsule(rec);
        wait_ended(rec);
        if (model.find_open_job({2'd2, 9'd340}) != null) begin
          fail("a firmware quarantine started a sweep");
        end
        check("firmware_quarantine_drops", failures == start_failures);
      end

      drain_traffic();
      check_command_ends("errors");
      check_counters("errors");
    endtask

    // ----------------------------------------------------------------
    // cmdcheck: command IDs and the lookup check
    // ----------------------------------------------------------------

    task test_cmdcheck();
      cmd_rec x;
      cmd_rec y;
      cmd_rec z;
      cmd_rec c1;
      cmd_rec c2;
      cmd_rec dup;
      pve_pdu pdu;
      int start_failures;

      setup_traffic_queues(4);
      fill_free_slots(0, 1023);
      reserved_first = 1024;
      reserved_next = 1024;
      start_traffic(6);
      for (int lane = 0; lane < 4; lane++) begin
        set_queue(lane, 100, queue_word(lane[0], 1'b1, 2'd0));
        set_queue(lane, 101, queue_word(!lane[0], 1'b0, 2'd1));
      end

      // DR-3: DW0 of a CapsuleResp names another live command of the same queue
      start_failures = failures;
      for (int round = 0; round < 8; round++) begin
        int lane = round % 4;
        post_new(y, lane, 100, take_slot(), 2);
        post_new(z, lane, 100, take_slot(), 0);
        pdu = capsule_for(y);
        pdu.put16(8, z.cid);
        pdu.put16(10, 16'h0);
        reseal(pdu);
        y.phase = 2;
        send(lane, 100, pdu);
        send_data(z, 64, 1'b1, 1'b1);
        wait_ended(y);
        wait_ended(z);
      end
      check("dr3_capsule_id_from_cid_field", failures == start_failures);

      // DR-5: back-to-back CapsuleResps, the first naming another queue's command
      for (int round = 0; round < 2; round++) begin
        int lane = 1 + round;
        int other_lane = round ? lane : 3;
        int other_qid = round ? 101 : 100;
        bit [10:0] global_queue = {lane[1:0], 9'd100};
        start_failures = failures;
        post_new(x, other_lane, other_qid, take_slot(), 2);
        post_new(c1, lane, 100, take_slot(), 2);
        post_new(c2, lane, 100, take_slot(), 0);
        pdu = capsule_for(c1);
        pdu.put16(20, x.cid);
        reseal(pdu);
        pdu.aim = CODE_CMD;
        send(lane, 100, pdu);
        pdu = capsule_for(c1);
        pdu.aim = 100;
        send(lane, 100, pdu);
        pdu = data_for(c2, 32, 1'b1, 1'b1);
        pdu.aim = 100;
        send(lane, 100, pdu);
        wait_sweep_done(global_queue);
        wait_lane_drained(lane);
        send_capsule(x);
        wait_ended(x);
        wait_ended(c1);
        wait_ended(c2);
        pop_all_headers(lane, "dr5");
        release_queue(global_queue);
        check($sformatf("dr5_each_command_ends_once_%s", round ? string'("same_lane") : string'("other_lane")),
              failures == start_failures && x.ends == 1 && c1.ends == 1 && c2.ends == 1);
      end

      // R2-4: retired slot and stale CID[15:11] are CMD errors with nothing forwarded
      for (int round = 0; round < 4; round++) begin
        int lane = round;
        bit [10:0] global_queue = {lane[1:0], 9'd101};
        start_failures = failures;
        post_new(y, lane, 101, take_slot(), 0);
        post_new(z, lane, 101, take_slot(), 0);
        send_data(y, 48);
        send_capsule(y);
        wait_ended(y);
        if (round % 2 == 0) begin
          pdu = data_for(y, 48);
          pdu.aim = CODE_CMD;
        end else begin
          pdu = data_for(z, 48);
          pdu.put16(8, {z.cid[15:11] + 5'd1, z.cid[10:0]});
          reseal(pdu);
          pdu.aim = CODE_CMD;
        end
        send(lane, 101, pdu);
        wait_sweep_done(global_queue);
        wait_lane_drained(lane);
        pop_all_headers(lane, "r2_4");
        release_queue(global_queue);
        check($sformatf("r2_4_%s", (round % 2) ? string'("stale_cid_hi") : string'("retired_slot")), failures == start_failures);
      end

      // A PDU right behind one of the same command makes no lookup of its own
      // and must see that PDU's commit: a retire, an advanced offset. A
      // different CID[15:11] in the same slot is not the same command.
      for (int round = 0; round < 8; round++) begin
        int lane = (round + round / 4) % 4;
        int kind = round % 4;
        bit [10:0] global_queue = {lane[1:0], 9'd102};
        string name;
        start_failures = failures;
        set_queue(lane, 102, queue_word(round[2], 1'b1, 2'd0));
        post_new(y, lane, 102, take_slot(), (kind == 1) ? 2 : 0);
        case (kind)
          0: begin
            name = "after_success";
            send_data(y, 48, 1'b1, 1'b1);
            pdu = data_for(y, 16);
          end
          1: begin
            name = "after_capsule";
            send_capsule(y);
            pdu = r2t_for(y);
          end
          2: begin
            name = "offset_not_advanced";
            send_data(y, 40);
            pdu = data_for(y, 16);
            pdu.put32(12, y.offset - 40);
            reseal(pdu);
          end
          default: begin
            name = "other_cid_hi";
            send_data(y, 40);
            pdu = data_for(y, 16);
            pdu.put16(8, {y.cid[15:11] ^ 5'h04, y.cid[10:0]});
            reseal(pdu);
          end
        endcase
        pdu.aim = (kind == 2) ? CODE_OFFSET : CODE_CMD;
        send(lane, 102, pdu);
        wait_sweep_done(global_queue);
        wait_lane_drained(lane);
        wait_ended(y);
        pop_all_headers(lane, "same_command");
        release_queue(global_queue);
        check($sformatf("same_command_%s_lane%0d", name, lane), failures == start_failures && y.ends == 1);
      end

      // A PDU of another slot with the queue and CID[15:11] of the PDU right
      // before it names another command and must not take that PDU's view,
      // also when its source pauses after the first beat
      for (int round = 0; round < 8; round++) begin
        int lane = round % 4;
        bit retire_first = round[2];
        cmd_rec w;
        start_failures = failures;
        set_queue(lane, 103, queue_word(1'b0, 1'b1, 2'd0));
        y = make_command(lane, 103, take_slot(), 0);
        w = make_command(lane, 103, take_slot(), 0);
        w.cid[15:11] = y.cid[15:11];
        post(y);
        post(w);
        if (retire_first) begin
          send_capsule(y);
          pdu = r2t_for(w);
        end else begin
          send_data(y, rng.range(20, 60));
          pdu = build_c2hdata(rng, w.cid, w.offset, rng.range(1, 4), 24, 1'b0, 1'b1, 1'b0, 1'b0);
          pdu.aim = CODE_PASS;
          pdu.tag = w.slot;
          w.offset += pdu.le32(16);
        end
        pdu.pause_before_last = rng.range(1, 3);
        send(lane, 103, pdu);
        if (!retire_first) begin
          send_capsule(y);
        end
        send_capsule(w);
        wait_ended(y);
        wait_ended(w);
        wait_lane_drained(lane);
        check($sformatf("other_slot_same_key_%s_lane%0d", retire_first ? string'("after_capsule") : string'("after_data"), lane),
              failures == start_failures && y.ends == 1 && w.ends == 1);
      end

      // port rule: a CID whose slot is live is refused, and the live command goes on
      start_failures = failures;
      post_new(y, 0, 100, take_slot(), 0);
      dup = make_command(2, 100, y.slot, 2);
      post(dup);
      check("port_rule_active_slot_refused", dup.phase == 4);
      send_data(y, 40, 1'b0, 1'b0, 1'b1);
      wait_lane_drained(0);
      dup = make_command(0, 101, y.slot, 2);
      post(dup);
      check("port_rule_failed_slot_refused", dup.phase == 4);
      send_data(y, 40, 1'b1, 1'b1);
      wait_ended(y);
      dup = make_command(0, 101, y.slot, 2);
      post(dup);
      check("port_rule_retired_slot_taken", dup.phase == 1);
      send_capsule(dup);
      wait_ended(dup);
      check("port_rule", failures == start_failures);

      drain_traffic();
      check_command_ends("cmdcheck");
      check_counters("cmdcheck");
    endtask

    // ----------------------------------------------------------------
    // ddgst: data digest errors fail only their command
    // ----------------------------------------------------------------

    task test_ddgst();
      cmd_rec y;
      cmd_rec next;
      pve_pdu pdu;
      int start_failures;

      setup_traffic_queues(4);
      fill_free_slots(0, 1023);
      reserved_first = 1024;
      reserved_next = 1024;
      start_traffic(6);
      for (int lane = 0; lane < 4; lane++) begin
        set_queue(lane, 40, queue_word(1'b0, 1'b1, 2'd1));
        set_queue(lane, 41, queue_word(1'b1, 1'b1, 2'd2));
      end

      // DR-4: bad-DDGST C2HData at once followed by its CapsuleResp, the slot reposted at once
      for (int round = 0; round < 8; round++) begin
        int lane = round % 4;
        int stall = (round >= 4) ? 100 : 0;
        int qid = 40 + round % 2;
        start_failures = failures;
        post_new(y, lane, qid, take_slot(), 0);
        pdu = data_for(y, 16 * rng.range(1, 12) + rng.range(0, 15), 1'b1);
        corrupt_ddgst(pdu);
        y.offset += pdu.le32(16);
        send(lane, qid, pdu);
        send_capsule(y);
        if (stall > 0) begin
          while (!pdu.presented) begin
            @(posedge core_clk);
          end
          wait_cycles(2);
          dma_forced_low[lane] = 1'b1;
          wait_cycles(stall);
          dma_forced_low[lane] = 1'b0;
        end
        wait_ended(y);
        next = make_command(lane, qid, y.slot, 0);
        post(next);
        if (next.phase != 1) begin
          fail($sformatf("slot %03x refused straight after its CQE left", y.slot));
        end
        send_data(next, 80, 1'b1);
        send_capsule(next);
        wait_ended(next);
        pop_all_headers(lane, "dr4");
        check($sformatf("dr4_fail_then_retire_stall%0d_lane%0d", stall, lane), failures == start_failures);
      end

      // R2-1: a digest error in the first of two C2HData fails only the command
      start_failures = failures;
      for (int lane = 0; lane < 4; lane++) begin
        post_new(y, lane, 40, take_slot(), 0);
        send_data(y, 48, 1'b0, 1'b0, 1'b1);
        send_data(y, 80, 1'b1);
        send_capsule(y);
        wait_ended(y);
        pop_all_headers(lane, "r2_1");
      end
      check("r2_1_second_pdu_at_advanced_offset", failures == start_failures);

      // R2-3: SUCCESS retires, with and without a digest error
      start_failures = failures;
      for (int lane = 0; lane < 4; lane++) begin
        post_new(y, lane, 41, take_slot(), 0);
        send_data(y, 100, 1'b1, 1'b1);
        wait_ended(y);
        next = make_command(lane, 41, y.slot, 0);
        post(next);
        send_data(next, 60, 1'b0);
        send_data(next, 70, 1'b1, 1'b1, 1'b1);
        wait_ended(next);
        post_new(y, lane, 40, next.slot, 0);
        if (y.phase != 1) begin
          fail("slot not free after a FAIL_RETIRE");
        end
        send_data(y, 10, 1'b0, 1'b0, 1'b1);
        send_data(y, 20, 1'b1, 1'b1);
        wait_ended(y);
        pop_all_headers(lane, "r2_3");
      end
      check("r2_3_success_retires", failures == start_failures);

      drain_traffic();
      // poisoned and clean last beats through a stalled DMA on every lane, with
      // bursts of DDGST events meeting a stalled event port
      start_failures = failures;
      evt_forced_low = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        dma_stall_percent[lane] = 40;
      end
      for (int lane = 0; lane < 4; lane++) begin
        cmd_rec burst;
        post_new(burst, lane, 40, take_slot(), 0);
        for (int i = 0; i < 16; i++) begin
          send_data(burst, rng.range(1, 40), 1'b0, 1'b0, rng.chance(60));
        end
        send_capsule(burst);
      end
      wait_cycles(300);
      evt_forced_low = 1'b0;
      evt_stall_percent = 40;
      wait_quiet(40000, "after poisoned PDUs through stalls");
      for (int lane = 0; lane < 4; lane++) begin
        dma_stall_percent[lane] = 0;
        pop_all_headers(lane, "ddgst_burst");
      end
      evt_stall_percent = 0;
      check("ddgst_bursts_through_stalls", failures == start_failures);

      check_command_ends("ddgst");
      check_counters("ddgst");
    endtask

    // ----------------------------------------------------------------
    // sweep: freed slots posted again and posts racing a quarantine
    // ----------------------------------------------------------------

    task test_sweep();
      cmd_rec cmds [$];
      cmd_rec rec;
      bit [10:0] global_queue;
      int refused_at = 1000;
      int swept_after_refusal = 0;
      int start_failures;
      longint other_before [4];

      start_lookers(4'b1101);

      // R2-5: active, failed and retired commands swept; every slot posted again
      start_failures = failures;
      set_queue(1, 200, queue_word(1'b0, 1'b1, 2'd0));
      global_queue = {2'd1, 9'd200};
      for (int i = 0; i < 12; i++) begin
        post_new(rec, 1, 200, take_slot(), 0);
        cmds.push_back(rec);
      end
      for (int i = 0; i < 12; i += 3) begin
        send_data(cmds[i], 32, 1'b0, 1'b0, 1'b1);
        send_capsule(cmds[i + 1]);
      end
      for (int lane = 0; lane < 4; lane++) begin
        other_before[lane] = dma_beats[lane];
      end
      send(1, 200, build_termreq(rng, 1'b0, 8));
      wait_sweep_done(global_queue);
      wait_lane_drained(1);
      for (int lane = 0; lane < 4; lane += 1) begin
        if (lane != 1 && dma_beats[lane] == other_before[lane]) begin
          fail($sformatf("lane %0d did not look up while the sweep ran", lane));
        end
      end
      foreach (cmds[i]) begin
        reg_check(addr_cctx(cmds[i].slot, 0), "CCTX after the sweep");
      end
      reg_check(addr_chain(global_queue, 0), "CHAIN after the sweep");
      pop_all_headers(1, "r2_5");
      release_queue(global_queue);
      foreach (cmds[i]) begin
        cmd_rec again = make_command((i % 2) ? 1 : 2, (i % 2) ? 200 : 500, cmds[i].slot, 0);
        post(again);
        if (again.phase != 1) begin
          fail($sformatf("swept slot %03x refused", cmds[i].slot));
        end
        if (i % 2) begin
          send_data(again, 16, 1'b1);
          send_capsule(again);
        end else begin
          again.kind = 3;
          pool[2].push_back(again);
        end
      end
      wait_lane_drained(1);
      check("r2_5_swept_slots_posted_again", failures == start_failures);

      // DR-6: a post to the queue in each cycle around its quarantine
      start_failures = failures;
      for (int k = race_first; k <= race_last; k++) begin
        cmd_rec racer;
        pve_pdu fatal;
        cmds.delete();
        for (int i = 0; i < 2; i++) begin
          post_new(rec, 1, 200, take_slot(), 2);
          cmds.push_back(rec);
        end
        while (!posts_idle() || !lane_idle(1)) begin
          @(posedge core_clk);
        end
        racer = make_command(1, 200, take_slot(), 2);
        fatal = build_termreq(rng, 1'b0, 0);
        fatal.gap_before = 8;
        post_gap = 8 + k;
        post_queue.push_back(racer);
        send(1, 200, fatal);
        wait_sweep_done(global_queue);
        while (racer.phase == 0) begin
          @(posedge core_clk);
        end
        wait_quiet(20000, "after a racing post");
        wait_lane_drained(1);
        if (racer.ends == 1) begin
          if (refused_at < k) begin
            swept_after_refusal++;
          end
          if (verbose > 0) begin
            $display("INFO offset %0d: post swept", k);
          end
        end else begin
          if (k < refused_at) begin
            refused_at = k;
          end
          if (verbose > 0) begin
            $display("INFO offset %0d: post refused", k);
          end
        end
        pop_headers_unread(1);
        release_queue(global_queue);
      end
      $display("INFO racing posts: refused from offset %0d on", refused_at);
      check("dr6_posts_around_quarantine", failures == start_failures && swept_after_refusal == 0,
            $sformatf("first refused at offset %0d, %0d swept after a refusal", refused_at, swept_after_refusal));

      stop_lookers(4'b1101);
      wait_quiet(20000, "at the end of the sweep test");
      check_command_ends("sweep");
      check_counters("sweep");
    endtask

    // ----------------------------------------------------------------
    // chains: one head command never completes while 2,100 behind it do
    // ----------------------------------------------------------------

    task test_chains();
      cmd_rec head;
      cmd_rec batch [$];
      bit [10:0] global_queue = {2'd0, 9'd7};
      int refused_before;
      int start_failures = failures;
      int sizes [2];
      int reused = 0;
      int used [int];

      sizes[0] = 1000;
      sizes[1] = 1100;
      set_queue(0, 7, queue_word(1'b0, 1'b0, 2'd0));
      set_queue(0, 8, queue_word(1'b1, 1'b0, 2'd0));
      start_lookers(4'b1110);
      refused_before = model.posts_refused;
      post_new(head, 0, 7, 2047, 2);

      fill_free_slots(0, 2046);
      for (int round = 0; round < 2; round++) begin
        batch.delete();
        for (int i = 0; i < sizes[round]; i++) begin
          int slot = free_slots.pop_back();
          cmd_rec rec = make_command(0, 7 + (i % 7 == 0), slot, 2);
          if (used.exists(slot)) begin
            reused++;
          end
          used[slot] = 1;
          post_queue.push_back(rec);
          batch.push_back(rec);
        end
        while (!posts_idle()) begin
          @(posedge core_clk);
        end

        // completions in reverse order of posting
        for (int i = batch.size() - 1; i >= 0; i--) begin
          send_capsule(batch[i]);
        end
        wait_lane_drained(0);
        foreach (batch[i]) begin
          if (batch[i].phase != 3) begin
            fail($sformatf("command %04x did not complete", batch[i].cid));
          end
          free_slots.push_back(batch[i].slot);
        end
      end
      check("dr1_every_post_taken", model.posts_refused == refused_before,
            $sformatf("%0d refused", model.posts_refused - refused_before));
      check("dr1_slots_reused", reused >= 1000, $sformatf("%0d slots reused, %0d commands behind the head", reused, sizes[0] + sizes[1]));

      // the head is still active and still heads its chain
      reg_check(addr_cctx(2047, 0), "CCTX of the head command");
      reg_check(addr_cctx(2047, 1), "CCTX of the head command");
      reg_check(addr_chain(global_queue, 0), "CHAIN of the head's queue");
      reg_check(addr_chain(global_queue, 1), "CHAIN of the head's queue");

      // sweeping the queue aborts the head alone and frees every retired slot
      send(0, 7, build_termreq(rng, 1'b0, 0));
      wait_sweep_done(global_queue);
      wait_lane_drained(0);
      reg_check(addr_chain(global_queue, 0), "CHAIN after the sweep");
      pop_all_headers(0, "dr1");
      release_queue(global_queue);
      stop_lookers(4'b1110);
      wait_quiet(20000, "at the end of the chain test");
      check("dr1_head_never_completes", failures == start_failures && head.ends == 1);
      check_command_ends("chains");
      check_counters("chains");
    endtask

    // ----------------------------------------------------------------
    // queues: a full event queue during a long sweep, a full quarantine buffer
    // ----------------------------------------------------------------

    task test_queues();
      cmd_rec cmds [$];
      cmd_rec rec;
      bit [31:0] status;
      bit [10:0] global_queue = {2'd2, 9'd9};
      int depth;
      int resp;
      int start_failures = failures;
      longint beats_before [4];

      ahb_raw_read(REG_TOP_CONFIG, status, resp);
      depth = status[7:0];
      check("evq_depth_in_range", depth >= 8 && depth <= 32, $sformatf("EVQ_DEPTH %0d", depth));
      model.evq_depth = depth;

      // long sweep of 300 commands with the completion engine stalled
      set_queue(2, 9, queue_word(1'b0, 1'b1, 2'd0));
      fill_free_slots(0, 1499);
      for (int i = 0; i < 300; i++) begin
        rec = make_command(2, 9, free_slots.pop_back(), 0);
        post_queue.push_back(rec);
        cmds.push_back(rec);
      end
      while (!posts_idle()) begin
        @(posedge core_clk);
      end
      for (int i = 0; i < 300; i += 25) begin
        send_data(cmds[i], 20, 1'b0, 1'b0, 1'b1);
      end
      wait_lane_drained(2);
      start_lookers(4'b1011);
      evt_forced_low = 1'b1;
      send(2, 9, build_termreq(rng, 1'b0, 0));
      wait_cycles(3000);
      for (int lane = 0; lane < 4; lane++) begin
        beats_before[lane] = dma_beats[lane];
      end
      reg_read(REG_TOP_STATUS, status, "TOP_STATUS");
      check("evq_full_count", status[15:8] == depth, $sformatf("TOP_STATUS %08x, depth %0d", status, depth));
      check("evq_full_sweep_waits", status[2] == 1'b1, $sformatf("TOP_STATUS %08x", status));
      check("evq_full_cmd_ready_low", s_cmd_ready === 1'b0);
      wait_cycles(200);
      check("evq_full_other_lanes_move", dma_beats[0] > beats_before[0] && dma_beats[1] > beats_before[1] &&
            dma_beats[3] > beats_before[3]);
      evt_forced_low = 1'b0;
      evt_stall_percent = 60;
      wait_sweep_done(global_queue);
      evt_stall_percent = 0;
      wait_lane_drained(2);
      pop_all_headers(2, "evq");
      release_queue(global_queue);
      stop_lookers(4'b1011);
      wait_quiet(20000, "after the long sweep");
      check("evq_no_event_lost_or_duplicated", failures == start_failures,
            $sformatf("%0d ABORTs, %0d events in all", events_by_code[EVT_ABORT], events_seen));

      // full quarantine buffer: 64 kept, the rest counted
      start_failures = failures;
      set_queue(3, 12, queue_word(1'b1, 1'b1, 2'd0));
      post_new(rec, 3, 12, 1700, 0);
      for (int i = 0; i < 70; i++) begin
        send_data(rec, 17 + i, 1'b0, 1'b0, 1'b1);
      end
      wait_lane_drained(3);
      reg_check(addr_lane(3, LANE_STATUS), "LANE_STATUS full");
      reg_check(addr_lane(3, QBUF_DROPPED), "QBUF_DROPPED");
      reg_check(addr_lane(3, QBUF_HEAD), "QBUF_HEAD");
      check("qbuf_full_dropped", model.qbuf_dropped[3] == 6 && model.qbuf_count[3] == 64);
      for (int entry = 0; entry < 64; entry++) begin
        reg_check(addr_qbuf(3, entry, 0), "QBUF word 0");
        reg_check(addr_qbuf(3, entry, 7), "QBUF verdict");
        if (entry < 3 || entry > 61) begin
          for (int word = 1; word < 7; word++) begin
            reg_check(addr_qbuf(3, entry, word), "QBUF");
          end
        end
      end

      // pops, wrap-around and pops meeting new headers
      for (int i = 0; i < 10; i++) begin
        reg_write(addr_lane(3, QBUF_POP), 32'h0);
      end
      reg_check(addr_lane(3, LANE_STATUS), "LANE_STATUS after pops");
      reg_check(addr_lane(3, QBUF_HEAD), "QBUF_HEAD after pops");
      for (int i = 0; i < 5; i++) begin
        send_data(rec, 5 + i, 1'b0, 1'b0, 1'b1);
      end
      wait_lane_drained(3);
      for (int entry = 0; entry < 6; entry++) begin
        for (int word = 0; word < 8; word++) begin
          reg_check(addr_qbuf(3, entry, word), "QBUF after wrapping");
        end
      end
      reg_write(addr_lane(3, QBUF_DROPPED), 32'h1234);
      reg_check(addr_lane(3, QBUF_DROPPED), "QBUF_DROPPED cleared");
      for (int i = 0; i < 40; i++) begin
        reg_write(addr_lane(3, QBUF_POP), 32'h0);
      end
      fork
        begin
          for (int i = 0; i < 8; i++) begin
            send_data(rec, 9 + i, 1'b0, 1'b0, 1'b1);
          end
          wait_lane_drained(3);
        end
        begin
          for (int i = 0; i < 6; i++) begin
            reg_write(addr_lane(3, QBUF_POP), 32'h0);
          end
        end
      join
      reg_check(addr_lane(3, LANE_STATUS), "LANE_STATUS after pops and headers");
      while (model.qbuf_count[3] > 0) begin
        reg_write(addr_lane(3, QBUF_POP), 32'h0);
      end
      reg_write(addr_lane(3, QBUF_POP), 32'h0);
      reg_check(addr_lane(3, LANE_STATUS), "LANE_STATUS after a pop when empty");
      reg_check(addr_lane(3, QBUF_HEAD), "QBUF_HEAD after a pop when empty");
      send_data(rec, 1, 1'b1, 1'b1);
      wait_ended(rec);
      check("qbuf_full_and_pop", failures == start_failures);

      // sweeps of chains left empty: a queue never posted to, and one whose
      // only command was retired and posted again on another queue
      start_failures = failures;
      set_queue(0, 21, queue_word(1'b0, 1'b0, 2'd0));
      set_queue(0, 22, queue_word(1'b0, 1'b0, 2'd0));
      set_queue(0, 23, queue_word(1'b0, 1'b0, 2'd0));
      post_new(rec, 0, 22, 1701, 2);
      send_capsule(rec);
      wait_ended(rec);
      post_new(rec, 0, 23, 1701, 2);
      send(0, 21, build_termreq(rng, 1'b0, 0));
      send(0, 22, build_termreq(rng, 1'b0, 8));
      wait_sweep_done({2'd0, 9'd21});
      wait_sweep_done({2'd0, 9'd22});
      wait_lane_drained(0);
      pop_all_headers(0, "empty_chains");
      check("sweep_of_empty_chains", failures == start_failures);

      // with the event port held, further sweep requests wait in the lane and
      // refused posts wait in the chain unit
      start_failures = failures;
      begin
        cmd_rec failing;
        cmd_rec victims [$];
        set_queue(1, 30, queue_word(1'b0, 1'b1, 2'd0));
        post_new(failing, 1, 30, 1702, 0);
        for (int k = 0; k < 3; k++) begin
          set_queue(2, 31 + k, queue_word(1'b0, 1'b0, 2'd0));
          for (int i = 0; i < 4; i++) begin
            cmd_rec victim;
            post_new(victim, 2, 31 + k, 1710 + 4 * k + i, 2);
            victims.push_back(victim);
          end
        end
        evt_forced_low = 1'b1;
        for (int i = 0; i < 12; i++) begin
          send_data(failing, 8 + i, 1'b0, 1'b0, 1'b1);
        end
        for (int k = 0; k < 3; k++) begin
          send(2, 31 + k, build_termreq(rng, 1'b0, 0));
        end
        for (int i = 0; i < 3; i++) begin
          post_queue.push_back(make_command(0, 21, 1730 + i, 2));
        end
        wait_cycles(600);
        evt_forced_low = 1'b0;
        for (int k = 0; k < 3; k++) begin
          wait_sweep_done({2'd2, 9'(31 + k)});
        end
        wait_quiet(20000, "after held sweeps and refusals");
        send_data(failing, 4, 1'b1, 1'b1);
        wait_ended(failing);
        foreach (victims[i]) begin
          if (victims[i].ends != 1) begin
            fail($sformatf("swept command %04x ended %0d times", victims[i].cid, victims[i].ends));
          end
        end
        pop_all_headers(1, "held_events");
        pop_all_headers(2, "held_sweeps");
        pop_all_headers(0, "held_refusals");
        for (int k = 0; k < 3; k++) begin
          release_queue({2'd2, 9'(31 + k)});
        end
        release_queue({2'd0, 9'd21});
        release_queue({2'd0, 9'd22});
        send_capsule(rec);
        wait_ended(rec);
      end
      check("held_sweep_requests_and_refusals", failures == start_failures);
      check_command_ends("queues");
      check_counters("queues");
    endtask

    // ----------------------------------------------------------------
    // registers: every table and register over AHB
    // ----------------------------------------------------------------

    task test_registers();
      bit [31:0] data;
      bit [31:0] burst_data [$];
      int resp;
      int start_failures = failures;
      cmd_rec rec;
      pve_pdu pdu;

      // fabric-side registers
      reg_check(REG_ID, "ID");
      reg_check(REG_STATUS, "STATUS");
      for (int i = 0; i < 4; i++) begin
        reg_write(REG_SCRATCH, rng.next());
        reg_check(REG_SCRATCH, "SCRATCH");
      end
      reg_check(REG_TOP_STATUS, "TOP_STATUS");
      ahb_raw_read(REG_TOP_CONFIG, data, resp);
      model.evq_depth = data[7:0];
      check("evq_depth_in_range", data[7:0] >= 8 && data[7:0] <= 32, $sformatf("EVQ_DEPTH %0d", data[7:0]));
      reg_check(REG_TOP_CONFIG, "TOP_CONFIG");
      check("fabric_and_top_registers", failures == start_failures);

      // queue contexts: every lane, every bank, each half alone
      start_failures = failures;
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < 6; i++) begin
          int qid = (i == 5) ? 511 : (i * 97 + lane) % 512;
          bit [63:0] word = {rng.next(), rng.next()} & ~64'h82;
          reg_write(addr_qctx(lane, qid, 0), word[31:0]);
          reg_write(addr_qctx(lane, qid, 1), word[63:32]);
          reg_check(addr_qctx(lane, qid, 0), "QCTX");
          reg_check(addr_qctx(lane, qid, 1), "QCTX");
          reg_write(addr_qctx(lane, qid, 1), rng.next());
          reg_check(addr_qctx(lane, qid, 0), "QCTX low half kept");
          reg_check(addr_qctx(lane, qid, 1), "QCTX");
        end
      end
      check("qctx_read_write", failures == start_failures);

      // command contexts and chain words
      start_failures = failures;
      for (int i = 0; i < 16; i++) begin
        int slot = 1900 + 7 * i;
        bit [63:0] word = {rng.next(), rng.next()};
        word[17:16] = ST_FREE;
        reg_write(addr_cctx(slot, 0), word[31:0]);
        reg_write(addr_cctx(slot, 1), word[63:32]);
        reg_read(addr_cctx(slot, 0), data, "CCTX");
        if (data != word[31:0]) begin
          fail($sformatf("CCTX %0d low half %08x, written %08x", slot, data, word[31:0]));
        end
        reg_read(addr_cctx(slot, 1), data, "CCTX");
        if (data != word[63:32]) begin
          fail($sformatf("CCTX %0d high half %08x, written %08x", slot, data, word[63:32]));
        end
        reg_write(addr_cctx(slot, 0), 32'h0);
        reg_write(addr_cctx(slot, 1), 32'h0);
      end
      for (int i = 0; i < 8; i++) begin
        int global_queue = 1500 + 61 * i;
        bit [31:0] word = rng.next() & 32'h00BF_FFFF;
        reg_write(addr_chain(global_queue, 0), word);
        reg_read(addr_chain(global_queue, 0), data, "CHAIN");
        if (data[23:0] != word[23:0]) begin
          fail($sformatf("CHAIN %0d %08x, written %08x", global_queue, data, word));
        end
        reg_check(addr_chain(global_queue, 1), "CHAIN high half");
        reg_write(addr_chain(global_queue, 0), 32'h0);
      end
      check("cctx_and_chain_read_write", failures == start_failures);

      // error responses: sizes, alignment, addresses, read-only registers
      start_failures = failures;
      reg_write(REG_SCRATCH, 32'h1357_9BDF);
      set_queue(1, 77, queue_word(1'b0, 1'b0, 2'd0));
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          reg_expect_error(1'b1, REG_SCRATCH, size, "write of a bad size");
          reg_expect_error(1'b0, addr_qctx(1, 77, 0), size, "read of a bad size");
          reg_expect_error(1'b1, addr_qctx(1, 77, 0), size, "write of a bad size");
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        reg_expect_error(1'b1, REG_SCRATCH + offset, 3'd2, "unaligned write");
        reg_expect_error(1'b1, addr_qctx(1, 77, 0) + offset, 3'd2, "unaligned write");
        reg_expect_error(1'b0, REG_ID + offset, 3'd2, "unaligned read");
      end
      begin
        bit [31:0] holes [$] = '{32'h0000C, 32'h00FFC, 32'h01018, 32'h01FFC, 32'h0F000, 32'h11800, 32'h11FFC,
                                 32'h12024, 32'h13000, 32'h13FFC, 32'h1D800, 32'h1E024, 32'h24000,
                                 32'h27FFC, 32'h2C000, 32'h30000, 32'h10000000, 32'h80000000, 32'hFFFFFFFC};
        foreach (holes[i]) begin
          reg_expect_error(1'b0, holes[i], 3'd2, "read outside the map");
          reg_expect_error(1'b1, holes[i], 3'd2, "write outside the map");
        end
      end
      reg_expect_error(1'b1, REG_ID, 3'd2, "write of ID");
      reg_expect_error(1'b1, REG_STATUS, 3'd2, "write of STATUS");
      reg_expect_error(1'b1, REG_TOP_STATUS, 3'd2, "write of TOP_STATUS");
      reg_expect_error(1'b1, REG_TOP_CONFIG, 3'd2, "write of TOP_CONFIG");
      for (int lane = 0; lane < 4; lane++) begin
        reg_expect_error(1'b1, addr_qbuf(lane, lane * 9, lane), 3'd2, "write of QBUF");
        reg_expect_error(1'b1, addr_lane(lane, LANE_STATUS), 3'd2, "write of LANE_STATUS");
        reg_expect_error(1'b1, addr_lane(lane, QBUF_HEAD), 3'd2, "write of QBUF_HEAD");
      end
      reg_check(REG_SCRATCH, "SCRATCH after error responses");
      reg_check(addr_qctx(1, 77, 0), "QCTX after error responses");
      reg_check(REG_ID, "ID after error responses");
      check("error_responses", failures == start_failures);

      // unselected and idle transfers change nothing
      start_failures = failures;
      ahb_transfer(1'b1, REG_SCRATCH, 32'hDEAD_0001, 3'd2, 2'b10, 1'b0, data, resp);
      ahb_transfer(1'b1, REG_SCRATCH, 32'hDEAD_0002, 3'd2, 2'b00, 1'b1, data, resp);
      ahb_transfer(1'b1, addr_qctx(1, 77, 0), 32'hDEAD_0003, 3'd2, 2'b00, 1'b1, data, resp);
      reg_check(REG_SCRATCH, "SCRATCH after unselected writes");
      reg_check(addr_qctx(1, 77, 0), "QCTX after idle transfers");
      check("unselected_and_idle_transfers", failures == start_failures);

      // incrementing bursts taken as single accesses
      start_failures = failures;
      burst_data.delete();
      for (int i = 0; i < 4; i++) begin
        burst_data.push_back(rng.next() & ~32'h82);
      end
      ahb_burst(1'b1, addr_qctx(2, 100, 0), burst_data);
      for (int i = 0; i < 4; i++) begin
        model.write_effect(addr_qctx(2, 100, 0) + 4 * i, burst_data[i]);
      end
      burst_data.delete();
      for (int i = 0; i < 4; i++) begin
        burst_data.push_back(32'h0);
      end
      ahb_burst(1'b0, addr_qctx(2, 100, 0), burst_data);
      for (int i = 0; i < 4; i++) begin
        bit [31:0] expected;
        bit [31:0] mask;
        model.read_expect(addr_qctx(2, 100, 0) + 4 * i, expected, mask);
        if (((burst_data[i] ^ expected) & mask) != 0) begin
          fail($sformatf("burst read %0d: %08x, expected %08x", i, burst_data[i], expected));
        end
      end
      check("bursts", failures == start_failures);

      // quarantine buffer, counters and LOOKUP_MAX
      start_failures = failures;
      set_queue(0, 3, queue_word(1'b0, 1'b1, 2'd0));
      post_new(rec, 0, 3, 33, 0);
      send_data(rec, 50, 1'b0, 1'b0, 1'b1);
      send_data(rec, 50, 1'b1, 1'b1);
      wait_ended(rec);
      wait_quiet(10000, "after the register traffic");
      check_counters("before_clearing");
      for (int word = 0; word < 8; word++) begin
        reg_check(addr_qbuf(0, 0, word), "QBUF");
      end
      reg_read(addr_lane(0, LOOKUP_MAX), data, "LOOKUP_MAX");
      check("lookup_max_counts", data >= 5 && data < 64, $sformatf("LOOKUP_MAX %0d", data));
      for (int lane = 0; lane < 4; lane++) begin
        reg_write(addr_lane(lane, QBUF_DROPPED), 32'hFFFF_FFFF);
        reg_write(addr_lane(lane, PDU_COUNT), 32'h1);
        reg_write(addr_lane(lane, PDU_FORWARDED), 32'h0);
        reg_write(addr_lane(lane, PDU_ERRORS), 32'h5);
        reg_write(addr_lane(lane, PDU_DROPPED), 32'h0);
        reg_write(addr_lane(lane, LOOKUP_MAX), 32'h7);
        reg_read(addr_lane(lane, LOOKUP_MAX), data, "LOOKUP_MAX");
        if (data != 0) begin
          fail($sformatf("LOOKUP_MAX of lane %0d not cleared: %0d", lane, data));
        end
      end
      reg_write(REG_POSTS, 32'h0);
      reg_write(REG_POSTS_REFUSED, 32'h3);
      reg_write(REG_ABORTS, 32'h0);
      reg_write(REG_SWEEPS, 32'h0);
      pop_all_headers(0, "registers");
      check_counters("after_clearing");
      check("counters_clear_on_write", failures == start_failures);

      // command contexts and chain words of the same index are separate words
      start_failures = failures;
      for (int index = 1990; index < 1998; index++) begin
        bit [63:0] context_word = {rng.next(), rng.next()};
        bit [38:0] chain_word = {rng.next(), rng.next()};
        if (!slot_reusable(index) || model.chain[index][22] || model.chain[index][23] || model.chained[index]) begin
          continue;
        end
        chain_word[22] = 1'b1;
        chain_word[23] = 1'b0;
        chain_word[38:24] = '0;
        context_word[17:16] = ST_FREE;
        if (index % 2 == 0) begin
          reg_write(addr_chain(index, 0), chain_word[31:0]);
          reg_write(addr_chain(index, 1), {25'd0, chain_word[38:32]});
          reg_write(addr_cctx(index, 0), context_word[31:0]);
          reg_write(addr_cctx(index, 1), context_word[63:32]);
        end else begin
          reg_write(addr_cctx(index, 0), context_word[31:0]);
          reg_write(addr_cctx(index, 1), context_word[63:32]);
          reg_write(addr_chain(index, 0), chain_word[31:0]);
          reg_write(addr_chain(index, 1), {25'd0, chain_word[38:32]});
        end
        for (int half = 0; half < 2; half++) begin
          reg_check(addr_chain(index, half), "CHAIN beside a CCTX write");
          reg_check(addr_cctx(index, half), "CCTX beside a CHAIN write");
        end
        for (int half = 0; half < 2; half++) begin
          reg_write(addr_chain(index, half), 32'h0);
          reg_write(addr_cctx(index, half), 32'h0);
        end
      end
      check("cctx_and_chain_words_apart", failures == start_failures);

      // a firmware write between lookup and commit: the commit does not apply
      start_failures = failures;
      set_queue(1, 5, queue_word(1'b0, 1'b1, 2'd0));
      post_new(rec, 1, 5, 44, 0);
      pdu = data_for(rec, 80, 1'b1);
      pdu.commit_disturbed = 1'b1;
      pdu.pause_before_last = 300;
      send(1, 5, pdu);
      while (!pdu.presented) begin
        @(posedge core_clk);
      end
      wait_cycles(40);
      begin
        bit [63:0] word = model.cctx[44];
        word[17:16] = ST_FREE;
        reg_write(addr_cctx(44, 0), word[31:0]);
      end
      wait_delivered(pdu);
      wait_lane_drained(1);
      reg_check(addr_cctx(44, 0), "CCTX after a refused commit");
      rec.unchecked = 1'b1;
      check("commit_not_applied_poisons", failures == start_failures);

      check_counters("registers");
    endtask

    task ahb_burst(input bit write, input bit [31:0] base, ref bit [31:0] data [$]);
      ahb_request request = new();
      request.write = write;
      request.address = base;
      request.burst = data;
      ahb_call(request);
      data = request.burst;
    endtask

    // ----------------------------------------------------------------
    // resets: each alone in mid-traffic, both together, through a bridge access
    // ----------------------------------------------------------------

    task restart_after_core_reset();
      wait_core_ready();
      setup_traffic_queues(4);
      fill_free_slots(0, 1023);
      reserved_next = reserved_first;
    endtask

    task stop_for_reset();
      for (int lane = 0; lane < 4; lane++) begin
        traffic_on[lane] = 1'b0;
        directed[lane].delete();
      end
      posting_on = 1'b0;
    endtask

    task test_resets();
      bit [31:0] data;
      int resp;
      int start_failures;
      int access_cycles;
      longint start;

      reserved_first = 1024;
      reserved_next = 1024;
      setup_traffic_queues(4);
      fill_free_slots(0, 1023);
      start_traffic(8);
      dma_stall_percent[2] = 10;
      wait_cycles(1500);

      // core reset alone in mid-traffic, with beats and a post offered through it
      for (int round = 0; round < 2; round++) begin
        pve_pdu held;
        cmd_rec held_post;
        start_failures = failures;
        stop_for_reset();
        core_reset(16);
        core_resets_done++;
        held = build_capsule(rng, 16'h0123, 1'b0);
        held.aim = CODE_DISABLED;
        send(0, 5, held);
        held_post = make_command(1, 9, 77, 2);
        post_queue.push_back(held_post);

        // the first fabric cycle after the release: a core-side access ends with ERROR
        ahb_transfer_now(1'b1, addr_qctx(0, 5, 0), 32'h0000_0071, data, resp);
        if (resp != AHB_ERROR) begin
          fail($sformatf("write in the first cycle after the core reset: response %0d", resp));
        end
        reg_expect_error(1'b0, REG_TOP_STATUS, 3'd2, "read during the clear");
        ahb_raw_read(REG_STATUS, data, resp);
        if (resp != AHB_OKAY || data[0] !== 1'b0) begin
          fail($sformatf("STATUS during the clear: response %0d, %08x", resp, data));
        end
        wait_core_ready();
        wait_delivered(held);
        wait_sweep_done({2'd0, 9'd5});
        while (held_post.phase == 0) begin
          @(posedge core_clk);
        end
        check($sformatf("core_reset_alone_round%0d", round),
              failures == start_failures && core_ready_cycle - core_release_cycle >= CLEAR_MIN_CYCLES,
              $sformatf("ready %0d cycles after the release", core_ready_cycle - core_release_cycle));
        reg_check(addr_qctx(0, 5, 0), "QCTX after the reset");
        release_queue({2'd0, 9'd5});
        pop_all_headers(0, "after reset");
        setup_traffic_queues(4);
        fill_free_slots(0, 1023);
        set_queue(1, 9, queue_word(1'b0, 1'b0, 2'd0));
        send_capsule(held_post);
        wait_ended(held_post);
        start_traffic(8);
        wait_cycles(800 + rng.range(0, 400));
      end

      // writes during the core clear end with ERROR and change nothing
      start_failures = failures;
      stop_for_reset();
      core_reset(16);
      core_resets_done++;
      for (int i = 0; i < 6; i++) begin
        ahb_raw_write(addr_qctx(i % 4, 30 + i, 0), 32'hFFFF_FFF1, resp);
        if (resp != AHB_ERROR) begin
          fail($sformatf("write %0d during the clear ended with response %0d", i, resp));
        end
        ahb_raw_write(addr_cctx(100 + i, 0), 32'h0001_FFFF, resp);
        if (resp != AHB_ERROR) begin
          fail($sformatf("CCTX write %0d during the clear ended with response %0d", i, resp));
        end
      end
      restart_after_core_reset();
      for (int i = 0; i < 6; i++) begin
        reg_check(addr_qctx(i % 4, 30 + i, 0), "QCTX written during the clear");
        reg_check(addr_cctx(100 + i, 0), "CCTX written during the clear");
      end
      check("dr7_writes_during_core_clear", failures == start_failures);

      // fabric reset alone in mid-traffic
      start_traffic(8);
      wait_cycles(500);
      for (int round = 0; round < 2; round++) begin
        start_failures = failures;
        reg_write(REG_SCRATCH, 32'hCAFE_0000 + round);
        fork
          begin
            ahb_raw_read(addr_cctx(5, 0), data, resp);
          end
          begin
            wait_cycles(rng.range(2, 12));
            fab_reset(16);
          end
        join
        fab_resets_done++;
        model.reset_fab();
        reg_check(REG_SCRATCH, "SCRATCH cleared by the fabric reset");

        // an access in the first cycle after the release is taken
        fab_reset(16);
        fab_resets_done++;
        wait_fab_reset_end();
        ahb_transfer_now(1'b1, REG_SCRATCH, 32'h600D_0000 + round, data, resp);
        if (resp != AHB_OKAY) begin
          fail($sformatf("write in the first cycle after the fabric reset: response %0d", resp));
        end
        model.write_effect(REG_SCRATCH, 32'h600D_0000 + round);
        reg_check(REG_SCRATCH, "SCRATCH written in the first cycle after the fabric reset");
        reg_check(addr_qctx(0, lane_queues[0][0], 0), "QCTX after the fabric reset");
        check($sformatf("fab_reset_alone_round%0d", round), failures == start_failures);
      end

      // The fabric reset ends at the second rising edge after the pin rises,
      // so a write whose address phase starts at the first one is not taken.
      start_failures = failures;
      for (int round = 0; round < 4; round++) begin
        reg_write(REG_SCRATCH, 32'h5CA7_0000 + round);
        fab_reset(16);
        fab_resets_done++;
        model.reset_fab();
        @(posedge fab_clk);
        #(DRIVE_DELAY);
        ahb_transfer_now(1'b1, REG_SCRATCH, 32'hBAD0_0000 + round, data, resp);
        if (resp != AHB_OKAY) begin
          fail($sformatf("write at the first edge after the fabric reset: response %0d", resp));
        end
        reg_check(REG_SCRATCH, "SCRATCH after a write at the first edge after the fabric reset");
      end
      check("fab_reset_holds_to_the_second_edge", failures == start_failures);

      // DR-7: a fabric reset in each cycle of a held access, then a write straight after
      start = fab_cycle;
      ahb_raw_write(addr_qctx(1, 300, 0), 32'h0, resp);
      access_cycles = fab_cycle - start + 2;
      model.write_effect(addr_qctx(1, 300, 0), 32'h0);
      start_failures = failures;
      for (int k = 0; k <= access_cycles; k++) begin
        bit [31:0] old_value = model.qctx[1][300][31:0];
        bit [31:0] first = 32'h0100_0000 * k + 32'h0000_3A50;
        bit [31:0] second = 32'h0200_0000 * k + 32'h0000_5A30;
        bit is_read = k % 3 == 2;
        fork
          begin
            if (is_read) begin
              ahb_raw_read(addr_qctx(1, 300, 0), data, resp);
            end else begin
              ahb_raw_write(addr_qctx(1, 300, 0), first, resp);
            end
          end
          begin
            longint address_cycle = ahb_address_cycle;
            while (ahb_address_cycle == address_cycle) begin
              @(posedge fab_clk);
            end
            repeat (k) @(posedge fab_clk);
            #(0.05);
            set_fab_reset(1'b0);
            #(16 * fab_period_ns);
            set_fab_reset(1'b1);
          end
        join
        fab_resets_done++;
        model.reset_fab();
        wait_fab_reset_end();
        ahb_transfer_now(1'b1, addr_qctx(1, 301, 0), second, data, resp);
        if (resp != AHB_OKAY) begin
          fail($sformatf("write in the first cycle after the fabric reset (k=%0d): response %0d", k, resp));
        end
        model.write_effect(addr_qctx(1, 301, 0), second);
        ahb_raw_read(addr_qctx(1, 300, 0), data, resp);
        if (!is_read && data != old_value && data != first) begin
          fail($sformatf("k=%0d: interrupted write left %08x, neither %08x nor %08x", k, data, old_value, first));
        end
        if (is_read && data != old_value) begin
          fail($sformatf("k=%0d: interrupted read changed the word to %08x", k, data));
        end
        model.write_effect(addr_qctx(1, 300, 0), data);
        reg_check(addr_qctx(1, 301, 0), "write after the fabric reset");
      end
      check("dr7_fabric_reset_in_each_cycle_of_an_access", failures == start_failures,
            $sformatf("%0d positions", access_cycles + 1));

      // a core reset in each cycle of a bridge access
      stop_for_reset();
      wait_quiet(50000, "before the core reset loop");
      start = cycle;
      ahb_raw_write(addr_qctx(2, 400, 0), 32'h0, resp);
      access_cycles = cycle - start + 2;
      start_failures = failures;
      for (int k = 0; k <= access_cycles; k++) begin
        bit [31:0] value = 32'h0000_0F05 + 32'h0001_0000 * k;
        bit is_read = k % 4 == 3;
        realtime asserted_at;
        realtime completed_at;
        model.write_effect(addr_qctx(2, 400, 0), 32'h0);
        if (is_read) begin
          reg_write(addr_qctx(2, 400, 0), value);
        end
        fork
          begin
            if (is_read) begin
              ahb_raw_read(addr_qctx(2, 400, 0), data, resp);
            end else begin
              ahb_raw_write(addr_qctx(2, 400, 0), value, resp);
            end
            completed_at = $realtime;
          end
          begin
            longint address_cycle = ahb_address_cycle;
            while (ahb_address_cycle == address_cycle) begin
              @(posedge fab_clk);
            end
            repeat (k) @(posedge core_clk);
            #(0.05);
            asserted_at = $realtime;
            set_core_reset(1'b0);
            #(16 * core_period_ns);
            set_core_reset(1'b1);
          end
        join
        core_resets_done++;
        if (resp != AHB_OKAY) begin
          fail($sformatf("k=%0d: access through a core reset ended with response %0d", k, resp));
        end
        wait_core_ready();

        // Done before the reset, the access was cleared with the table; still open
        // well after it, it must be carried out after the clear.
        ahb_raw_read(addr_qctx(2, 400, 0), data, resp);
        if (is_read) begin
          if (completed_at > asserted_at + 4 * fab_period_ns && data != 0) begin
            fail($sformatf("k=%0d: word %08x after the clear", k, data));
          end
        end else if (completed_at < asserted_at) begin
          if (data != 0) begin
            fail($sformatf("k=%0d: write done before the reset survived the clear: %08x", k, data));
          end
        end else if (completed_at > asserted_at + 4 * fab_period_ns) begin
          if (data != value) begin
            fail($sformatf("k=%0d: write still open %0.1f ns after the reset reads %08x after the clear, written %08x",
                           k, completed_at - asserted_at, data, value));
          end
        end else if (data != 0 && data != value) begin
          fail($sformatf("k=%0d: write at the reset left %08x", k, data));
        end
        model.write_effect(addr_qctx(2, 400, 0), data);
      end
      check("core_reset_in_each_cycle_of_an_access", failures == start_failures, $sformatf("%0d positions", access_cycles + 1));

      // both resets together in mid-traffic
      restart_after_core_reset();
      start_traffic(8);
      wait_cycles(1000);
      start_failures = failures;
      stop_for_reset();
      fork
        core_reset(16);
        fab_reset(16);
      join
      core_resets_done++;
      fab_resets_done++;
      model.reset_fab();
      wait_fab_reset_end();
      ahb_transfer_now(1'b0, REG_SCRATCH, 32'h0, data, resp);
      if (resp != AHB_OKAY || data != 0) begin
        fail($sformatf("first access after both resets: response %0d, data %08x", resp, data));
      end
      restart_after_core_reset();
      start_traffic(8);
      wait_cycles(1500);
      check("both_resets_together", failures == start_failures);

      drain_traffic();
      check_command_ends("resets");
      check_counters("resets");
    endtask

    // a transfer whose address phase is sampled at the very next fabric edge
    task ahb_transfer_now(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                                    output bit [31:0] rdata, output int resp);
      ahb_request request = new();
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      request.size = 3'd2;
      request.trans = 2'b10;
      request.select = 1'b1;
      request.now = 1'b1;
      ahb_call(request);
      rdata = request.rdata;
      resp = request.resp;
    endtask

    // ----------------------------------------------------------------
    // random: everything at once
    // ----------------------------------------------------------------

    task test_random();
      int rounds = 12;
      if ($value$plusargs("rounds=%d", rounds)) begin
      end
      setup_traffic_queues(6);
      fill_free_slots(0, 1279);
      reserved_first = 1280;
      reserved_next = 1280;
      mix_read = 60;
      mix_write = 30;
      max_read_bytes = 1024;
      ddgst_error_percent = 4;
      for (int lane = 0; lane < 4; lane++) begin
        gap_percent[lane] = 8;
        dma_stall_percent[lane] = 8;
        set_queue(lane, 450, queue_word(lane[1], 1'b1, 2'(lane)));
      end
      evt_stall_percent = 25;
      start_traffic(10);
      for (int round = 0; round < rounds; round++) begin
        int lane = rng.range(0, 3);
        int variant = rng.range(1, 29);
        bit [10:0] global_queue = {lane[1:0], 9'd450};
        cmd_rec a;
        cmd_rec c;
        cmd_rec refused;
        pve_pdu bad;
        string name;
        wait_cycles(rng.range(200, 800));

        // a fatal PDU on the lane's spare queue, with commands on its chain
        post_new(a, lane, 450, take_slot(), 0);
        post_new(c, lane, 450, take_slot(), 2);
        send_data(a, rng.range(1, 200));
        send_capsule(c);
        if (rng.chance(50)) begin
          refused = make_command((lane + 1) % 4, lane_queues[(lane + 1) % 4][0], a.slot, 2);
          post(refused);
        end
        if (variant == 0 || variant == 1 || variant == 4 || variant == 12 || variant == 25 || variant == 21) begin
          variant = 2;
        end
        bad = build_bad(variant, a, c, lane, 450, name);
        bad.aim = -1;
        send(lane, 450, bad);
        wait_delivered(bad);
        if (model.qctx[lane][450][QC_QUARANTINE]) begin
          wait_sweep_done(global_queue);
          while (model.lane_expect[lane].items.size() > 0) begin
            @(posedge core_clk);
          end
          release_queue(global_queue);
        end
        if (rng.chance(30)) begin
          bit [31:0] data;
          int resp;
          ahb_raw_read(addr_lane(rng.range(0, 3), PDU_COUNT), data, resp);
        end
        while (model.qbuf_count[lane] > 40) begin
          reg_write(addr_lane(lane, QBUF_POP), 32'h0);
        end
      end
      drain_traffic();
      evt_stall_percent = 0;
      wait_quiet(50000, "at the end of the random run");
      check_command_ends("random");
      check_counters("random");
    endtask

    // ----------------------------------------------------------------
    // direct: one bank's streams while its words change under them
    // ----------------------------------------------------------------

    // next slot of the direct bank that a test may post to
    function int direct_slot();
      for (int tries = 0; tries < 128; tries++) begin
        int slot = DIRECT_BANK + 16 * direct_next_word;
        direct_next_word = (direct_next_word + 1) % 128;
        if (slot_reusable(slot) && !direct_reserved[slot]) begin
          return slot;
        end
      end
      fail("bench: no slot of the direct bank left");
      return DIRECT_BANK;
    endfunction

    function cmd_rec direct_command(int lane, int qid, int kind = 2);
      cmd_rec rec = make_command(lane, qid, direct_slot(), kind);
      rec.r2t_left = (kind == 1) ? 1 : 0;
      return rec;
    endfunction

    task post_all(cmd_rec cmds [$]);
      foreach (cmds[i]) begin
        post_queue.push_back(cmds[i]);
      end
      while (!posts_idle()) begin
        @(posedge core_clk);
      end
      foreach (cmds[i]) begin
        if (cmds[i].phase != 1) begin
          fail($sformatf("direct: post of %04x not taken", cmds[i].cid));
        end
      end
    endtask

    // CapsuleResps of the commands in order, each kind-1 command's behind its R2T
    task send_headers(int lane, cmd_rec cmds [$], ref pve_pdu pdus [$]);
      foreach (cmds[i]) begin
        pve_pdu pdu;
        if (cmds[i].kind == 1) begin
          pdu = r2t_for(cmds[i]);
          pdus.push_back(pdu);
          send(lane, cmds[i].qid, pdu);
        end
        pdu = capsule_for(cmds[i]);
        cmds[i].phase = 2;
        pdus.push_back(pdu);
        send(lane, cmds[i].qid, pdu);
      end
    endtask

    // a two-beat C2HData on a queue without digests
    function pve_pdu short_data(cmd_rec rec);
      int length = rng.range(1, 8);
      pve_pdu pdu = build_c2hdata(rng, rec.cid, rec.offset, length, 24, 1'b0, 1'b0, 1'b0, 1'b0);
      pdu.aim = CODE_PASS;
      pdu.qid = rec.qid;
      pdu.tag = rec.slot;
      rec.offset += length;
      return pdu;
    endfunction

    // a free word of the bank gets random contents, state free
    task scribble();
      int slot;
      int half = rng.range(0, 1);
      bit [31:0] value = rng.next();
      if (scribble_slots.size() == 0) begin
        fail("bench: no free word of the direct bank to write");
        wait_cycles(20);
        return;
      end
      slot = scribble_slots[rng.range(0, scribble_slots.size() - 1)];
      if (half == 0) begin
        value[17:16] = ST_FREE;
      end
      reg_write(addr_cctx(slot, half), value);
    endtask

    // new links in the high half of a command alone on its chain, where links
    // mean nothing, with the offset's top bits as they stand
    task relink(cmd_rec rec);
      bit [31:0] value = {22'(rng.next()), model.cctx[rec.slot][41:32]};
      if (model.chain[rec.global_queue][10:0] != rec.slot || model.chain[rec.global_queue][21:11] != rec.slot) begin
        fail($sformatf("bench: command %04x is not alone on its chain", rec.cid));
      end
      reg_write(addr_cctx(rec.slot, 1), value);
    endtask

    function void direct_phase(string name);
      longint direct = pve_direct_pkg::direct_commits - direct_mark;
      longint commits = pve_direct_pkg::lane_commits - commit_mark;
      if (pve_direct_pkg::checkers == 0) begin
        $display("INFO direct, %s: commit paths not counted, no direct-write checker bound", name);
        return;
      end
      $display("INFO direct, %s: %0d direct, %0d read-modify-write commits", name, direct, commits - direct);
      direct_mark = pve_direct_pkg::direct_commits;
      commit_mark = pve_direct_pkg::lane_commits;
    endfunction

    task test_direct();
      cmd_rec stream [$];
      cmd_rec extra [$];
      cmd_rec singles [$];
      cmd_rec held [$];
      pve_pdu pdus [$];
      pve_pdu last;
      int start_failures;
      int landed;
      longint direct_start = pve_direct_pkg::direct_commits;
      longint commits_start = pve_direct_pkg::lane_commits;

      set_queue(0, 90, queue_word(1'b0, 1'b0, 2'd0));
      set_queue(0, 91, queue_word(1'b1, 1'b1, 2'd1));
      for (int k = 0; k < 4; k++) begin
        set_queue(0, 92 + k, queue_word(1'b0, 1'b0, 2'd0));
      end
      set_queue(0, 96, queue_word(1'b0, 1'b1, 2'd0));
      set_queue(0, 98, queue_word(1'b1, 1'b0, 2'd0));
      set_queue(1, 99, queue_word(1'b0, 1'b1, 2'd0));
      set_queue(3, 98, queue_word(1'b0, 1'b0, 2'd0));
      for (int lane = 1; lane < 4; lane++) begin
        set_queue(lane, 90, queue_word(1'b0, 1'b0, 2'd0));
      end

      // free words of the bank that firmware writes and no post takes
      scribble_slots.delete();
      for (int word = 127; word >= 0 && scribble_slots.size() < 8; word--) begin
        int slot = DIRECT_BANK + 16 * word;
        if (model.slot_state(slot) == ST_FREE && !model.chained[slot] && slot_reusable(slot)) begin
          scribble_slots.push_back(slot);
          direct_reserved[slot] = 1'b1;
        end
      end
      direct_mark = pve_direct_pkg::direct_commits;
      commit_mark = pve_direct_pkg::lane_commits;

      // same-bank CapsuleResps on one lane while posts to the bank land,
      // half of them on the stream's own queue, whose tail is in the stream
      start_failures = failures;
      for (int i = 0; i < 64; i++) begin
        stream.push_back(direct_command(0, 90 + i % 2, (i % 4 == 3) ? 1 : 2));
      end
      post_all(stream);
      for (int i = 0; i < 8; i++) begin
        extra.push_back(direct_command((i % 2) ? 2 : 0, 90));
      end
      send_headers(0, stream, pdus);
      last = pdus[pdus.size() - 1];
      while (!pdus[4].presented) begin
        @(posedge core_clk);
      end
      foreach (extra[i]) begin
        post_queue.push_back(extra[i]);
      end
      wait_delivered(last);
      while (!posts_idle()) begin
        @(posedge core_clk);
      end
      landed = 0;
      foreach (extra[i]) begin
        if (extra[i].phase == 1 && extra[i].effect_cycle < last.delivered_cycle) begin
          landed++;
        end
      end
      wait_quiet(20000, "after same-bank CapsuleResps with posts");
      check("direct_posts_during_same_bank_stream", failures == start_failures && landed >= 2,
            $sformatf("%0d of %0d posts took effect during %0d PDUs", landed, extra.size(), pdus.size()));
      $display("INFO direct: same-bank headers-only PDUs beside posts at %0.3f cycles per PDU", cycles_per_pdu(pdus, 8, pdus.size() - 8));
      direct_phase("same-bank CapsuleResps with posts to the bank");
      foreach (extra[i]) begin
        send_capsule(extra[i]);
      end
      wait_quiet(20000, "after the posted commands");
      direct_phase("the posted commands retired");

      // the same while the sweep of another lane's queue aborts commands of the bank
      start_failures = failures;
      begin
        cmd_rec victims [$];
        pve_sweep job;
        longint first_abort = -1;
        for (int i = 0; i < 12; i++) begin
          victims.push_back(direct_command(1, 99, (i % 3 == 1) ? 2 : 0));
        end
        post_all(victims);
        for (int i = 0; i < 12; i += 3) begin
          send_data(victims[i], 32, 1'b0, 1'b0, 1'b1);
          send_capsule(victims[i + 1]);
        end
        wait_lane_drained(1);
        pop_all_headers(1, "direct_sweep_failed");
        stream.delete();
        pdus.delete();
        for (int i = 0; i < 48; i++) begin
          stream.push_back(direct_command(0, 90 + i % 2, (i % 3 == 2) ? 1 : 2));
        end
        post_all(stream);
        send_headers(0, stream, pdus);
        last = pdus[pdus.size() - 1];
        while (!pdus[6].presented) begin
          @(posedge core_clk);
        end
        send(1, 99, build_termreq(rng, 1'b0, 0));
        forever begin
          job = model.find_open_job({2'd1, 9'd99});
          if (job != null) begin
            break;
          end
          if (last.delivered) begin
            break;
          end
          @(posedge core_clk);
        end
        wait_delivered(last);
        wait_sweep_done({2'd1, 9'd99});
        wait_quiet(20000, "after the sweep beside a same-bank stream");
        if (job != null) begin
          first_abort = job.first_event_cycle;
        end
        check("direct_sweep_during_same_bank_stream",
              failures == start_failures && first_abort >= 0 && first_abort < last.delivered_cycle,
              $sformatf("first ABORT at cycle %0d, last stream PDU at %0d", first_abort, last.delivered_cycle));
        pop_all_headers(1, "direct_sweep");
        release_queue({2'd1, 9'd99});
      end
      $display("INFO direct: same-bank headers-only PDUs beside a sweep at %0.3f cycles per PDU", cycles_per_pdu(pdus, 8, pdus.size() - 8));
      direct_phase("same-bank CapsuleResps beside a sweep of the bank");

      // the same while firmware writes free words of the bank
      start_failures = failures;
      landed = 0;
      stream.delete();
      pdus.delete();
      for (int i = 0; i < 48; i++) begin
        stream.push_back(direct_command(0, 90 + i % 2, (i % 4 == 1) ? 1 : 2));
      end
      post_all(stream);
      send_headers(0, stream, pdus);
      last = pdus[pdus.size() - 1];
      while (!last.delivered) begin
        scribble();
        landed++;
      end
      wait_quiet(20000, "after firmware writes beside a same-bank stream");
      check("direct_firmware_during_same_bank_stream", failures == start_failures && landed >= 3,
            $sformatf("%0d writes during %0d PDUs", landed, pdus.size()));
      $display("INFO direct: same-bank headers-only PDUs beside firmware writes at %0.3f cycles per PDU", cycles_per_pdu(pdus, 8, pdus.size() - 8));
      direct_phase("same-bank CapsuleResps beside firmware writes");

      // A C2HData whose last beat waits while its word is changed between its
      // lookup and its commit: a post links a new tail behind it, firmware
      // gives it new links, or a post of a retired neighbour unlinks that
      // neighbour from it.
      start_failures = failures;
      begin
        int in_window [3];
        int pause [3] = '{32, 28, 44};
        cmd_rec tail;
        for (int k = 0; k < 4; k++) begin
          singles.push_back(direct_command(0, 92 + k, 0));
        end
        tail = direct_command(0, 96, 0);
        singles.push_back(tail);
        post_all(singles);
        void'(singles.pop_back());
        held.push_back(tail);
        for (int kind = 0; kind < 3; kind++) begin
          in_window[kind] = 0;
        end
        for (int round = 0; round < 18; round++) begin
          int kind = round % 3;
          cmd_rec target;
          cmd_rec posted = null;
          pve_pdu pdu;
          int length = rng.range(48, 80);
          longint done_cycle;
          longint start_cycle;
          if (kind == 0) begin
            target = tail;
            posted = direct_command(0, 96, 0);
          end else if (kind == 1) begin
            target = singles[(round / 3) % 4];
          end else begin
            cmd_rec trio [$];
            for (int i = 0; i < 3; i++) begin
              trio.push_back(direct_command(0, 98, (i == 1) ? 2 : 0));
            end
            post_all(trio);
            send_capsule(trio[1]);
            wait_ended(trio[1]);
            target = trio[0];
            held.push_back(trio[0]);
            held.push_back(trio[2]);
            posted = make_command(3, 98, trio[1].slot, 2);
          end
          pdu = data_for(target, length);
          pdu.pause_before_last = pause[kind];
          target.offset += length;
          send(0, target.qid, pdu);
          while (!pdu.presented) begin
            @(posedge core_clk);
          end
          start_cycle = cycle;
          if (posted != null) begin
            post(posted);
            done_cycle = posted.effect_cycle;
            if (kind == 0) begin
              tail = posted;
              held.push_back(posted);
            end else begin
              held.push_back(posted);
            end
          end else begin
            relink(target);
            done_cycle = cycle;
          end
          wait_delivered(pdu);
          wait_lane_drained(0);
          if (done_cycle < pdu.delivered_cycle) begin
            in_window[kind]++;
          end
          if (verbose > 0) begin
            $display("INFO direct: change of kind %0d done %0d cycles after the first beat, last beat at %0d",
                     kind, done_cycle - start_cycle, pdu.delivered_cycle - start_cycle);
          end
        end
        wait_quiet(20000, "after changes between lookup and commit");
        $display("INFO direct: changes between lookup and commit: %0d of 6 tail links, %0d of 6 firmware link writes, %0d of 6 unlinks",
                 in_window[0], in_window[1], in_window[2]);
        check("direct_changes_between_lookup_and_commit",
              failures == start_failures && in_window[0] >= 3 && in_window[1] >= 3 && in_window[2] >= 3,
              $sformatf("%0d, %0d and %0d of 6 landed before the last beat", in_window[0], in_window[1], in_window[2]));
      end
      direct_phase("words changed between lookup and commit");

      // same-bank headers-only PDUs, R2T and CapsuleResp pairs among them,
      // through a 150-cycle DMA stall with posts to the bank during it
      start_failures = failures;
      stream.delete();
      pdus.delete();
      extra.delete();
      for (int i = 0; i < 40; i++) begin
        stream.push_back(direct_command(0, 90 + i % 2, (i % 2) ? 1 : 2));
      end
      post_all(stream);
      for (int i = 0; i < 3; i++) begin
        extra.push_back(direct_command(2, 90));
      end
      send_headers(0, stream, pdus);
      last = pdus[pdus.size() - 1];
      while (!pdus[16].presented) begin
        @(posedge core_clk);
      end
      wait_cycles(2);
      dma_forced_low[0] = 1'b1;
      foreach (extra[i]) begin
        post_queue.push_back(extra[i]);
      end
      wait_cycles(150);
      dma_forced_low[0] = 1'b0;
      wait_delivered(last);
      wait_quiet(20000, "after a same-bank stream through a DMA stall");
      check("direct_same_bank_stream_through_dma_stall", failures == start_failures);
      direct_phase("same-bank headers-only PDUs through a 150-cycle DMA stall");
      foreach (extra[i]) begin
        send_capsule(extra[i]);
      end
      wait_quiet(20000, "after the posted commands");

      // two-beat C2HData of one command through a 150-cycle DMA stall
      start_failures = failures;
      pdus.delete();
      extra.delete();
      for (int i = 0; i < 2; i++) begin
        extra.push_back(direct_command(2, 90));
      end
      for (int i = 0; i < 24; i++) begin
        pdus.push_back(short_data(singles[0]));
        send(0, singles[0].qid, pdus[i]);
      end
      last = pdus[23];
      while (!pdus[12].presented) begin
        @(posedge core_clk);
      end
      wait_cycles(2);
      dma_forced_low[0] = 1'b1;
      foreach (extra[i]) begin
        post_queue.push_back(extra[i]);
      end
      wait_cycles(150);
      dma_forced_low[0] = 1'b0;
      wait_delivered(last);
      wait_quiet(20000, "after C2HData of one command through a DMA stall");
      check("direct_one_command_through_dma_stall", failures == start_failures);
      direct_phase("two-beat C2HData of one command through a 150-cycle DMA stall");
      foreach (extra[i]) begin
        send_capsule(extra[i]);
      end
      wait_quiet(20000, "after the posted commands");

      // A C2HData whose last beat is held while firmware gives its command new
      // links and then writes free words of the bank until the bank has
      // counted 256 changes, so that the count of the PDU's view reads the
      // same again and only the view's age keeps the commit off the direct path.
      start_failures = failures;
      begin
        cmd_rec target = singles[0];
        pve_pdu pdu = data_for(target, 64);
        longint held_from;
        pdu.pause_before_last = 1000000;
        target.offset += 64;
        send(0, target.qid, pdu);
        while (!pdu.presented || pause_left[0] == 0) begin
          @(posedge core_clk);
        end
        held_from = cycle;
        wait_cycles(16);
        relink(target);
        for (int i = 0; i < 255; i++) begin
          scribble();
        end
        pause_left[0] = 1;
        wait_delivered(pdu);
        $display("INFO direct: last beat held %0d cycles around 256 writes to the bank", pdu.delivered_cycle - held_from);
        wait_quiet(20000, "after a held C2HData");
        check("direct_count_wrap_in_an_old_view", failures == start_failures && pdu.delivered_cycle - held_from > 512,
              $sformatf("view held %0d cycles", pdu.delivered_cycle - held_from));
      end
      direct_phase("a view held past 256 bank changes");

      // two-beat C2HData of one command, lane 0 alone, first with the bank to
      // itself, then with posts and firmware writes to the bank, then four
      // lanes each on its own command of the bank
      start_failures = failures;
      begin
        cmd_rec lone;
        cmd_rec crowd [4];
        real gbps;
        pdus.delete();
        post_new(lone, 0, 90, direct_slot(), 0);
        for (int i = 0; i < 64; i++) begin
          pdus.push_back(short_data(lone));
          send(0, 90, pdus[i]);
        end
        wait_delivered(pdus[63]);
        gbps = 2.0 * 128.0 / (cycles_per_pdu(pdus, 8, 56) * core_period_ns);
        $display("INFO direct: two-beat C2HData of one command, the bank to itself, at %0.2f Gb/s", gbps);
        wait_quiet(20000, "after C2HData of one command");
        direct_phase("two-beat C2HData of one command, one lane, the bank to itself");
        send_capsule(lone);
        wait_quiet(20000, "after closing the command");

        pdus.delete();
        extra.delete();
        post_new(lone, 0, 90, direct_slot(), 0);
        for (int i = 0; i < 2; i++) begin
          extra.push_back(direct_command(2, 90));
        end
        for (int i = 0; i < 64; i++) begin
          pdus.push_back(short_data(lone));
          send(0, 90, pdus[i]);
        end
        last = pdus[63];
        while (!pdus[16].presented) begin
          @(posedge core_clk);
        end
        foreach (extra[i]) begin
          post_queue.push_back(extra[i]);
        end
        while (!last.delivered) begin
          scribble();
        end
        gbps = 2.0 * 128.0 / (cycles_per_pdu(pdus, 8, 56) * core_period_ns);
        $display("INFO direct: two-beat C2HData of one command beside posts and firmware writes at %0.2f Gb/s", gbps);
        wait_quiet(20000, "after C2HData of one command");
        direct_phase("two-beat C2HData of one command, one lane, beside posts and firmware writes");
        send_capsule(lone);
        foreach (extra[i]) begin
          send_capsule(extra[i]);
        end
        wait_quiet(20000, "after closing the commands");

        for (int lane = 0; lane < 4; lane++) begin
          post_new(crowd[lane], lane, 90, direct_slot(), 0);
        end
        for (int i = 0; i < 32; i++) begin
          for (int lane = 0; lane < 4; lane++) begin
            send(lane, 90, short_data(crowd[lane]));
          end
        end
        wait_quiet(20000, "after four lanes of C2HData on one bank");
        direct_phase("two-beat C2HData of one command per lane, four lanes on the bank");
        for (int lane = 0; lane < 4; lane++) begin
          send_capsule(crowd[lane]);
        end
        wait_quiet(20000, "after closing the commands");
        check("direct_c2hdata_of_one_command", failures == start_failures);
      end

      // Two commands alone on their chains take turns, so each lookup merges
      // the other PDU's commit in flight, while firmware rewrites their links.
      start_failures = failures;
      begin
        pdus.delete();
        for (int i = 0; i < 40; i++) begin
          pdus.push_back(short_data(singles[1 + i % 2]));
          send(0, singles[1 + i % 2].qid, pdus[i]);
        end
        last = pdus[39];
        landed = 0;
        while (!last.delivered) begin
          relink(singles[1 + landed % 2]);
          landed++;
        end
        wait_quiet(20000, "after alternating commands with firmware link writes");
        check("direct_alternating_commands_with_link_writes", failures == start_failures && landed >= 3,
              $sformatf("%0d link writes during %0d PDUs", landed, pdus.size()));
      end
      direct_phase("two commands taking turns beside firmware link writes");

      // every command of the test ends
      foreach (singles[i]) begin
        send_capsule(singles[i]);
      end
      foreach (held[i]) begin
        if (held[i].phase == 1) begin
          send_capsule(held[i]);
        end
      end
      wait_quiet(20000, "at the end of the direct test");
      foreach (scribble_slots[i]) begin
        direct_reserved[scribble_slots[i]] = 1'b0;
      end
      if (pve_direct_pkg::checkers > 0) begin
        longint direct = pve_direct_pkg::direct_commits - direct_start;
        longint commits = pve_direct_pkg::lane_commits - commits_start;
        check("direct_both_commit_paths", direct > 0 && commits - direct > 0,
              $sformatf("%0d direct, %0d read-modify-write commits in the direct test", direct, commits - direct));
      end
      check_command_ends("direct");
      check_counters("direct");
    endtask

    // ----------------------------------------------------------------
    // pad checks and fatal bursts: helpers
    // ----------------------------------------------------------------

    // Wait until the lanes of the mask have taken their directed PDUs and
    // given every expected event, and every sweep has ended. A lane with
    // traffic of its own keeps its beats in flight. A stopped lane or a
    // burst that does not settle ends the run here.
    task wait_burst_settled(bit [3:0] lane_mask, string where, int limit = 100000);
      int guard = 0;
      forever begin
        bit busy = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_mask[lane]) begin
            if (directed[lane].size() > 0 || model.lane_expect[lane].items.size() > 0) begin
              busy = 1'b1;
            end
            if (!traffic_on[lane] && (!lane_idle(lane) || model.dma_expect[lane].items.size() > 0)) begin
              busy = 1'b1;
            end
          end
        end
        foreach (model.sweep_jobs[i]) begin
          if (!model.sweep_jobs[i].done) begin
            busy = 1'b1;
          end
        end
        if (!busy) begin
          break;
        end
        if (lane_stopped || guard >= limit) begin
          report_pending(lane_stopped ? $sformatf("%s: a lane stopped taking beats", where)
                                      : $sformatf("%s: not settled after %0d cycles", where, limit));
          $display("CHECK %s FAIL", where);
          finish_run();
        end
        @(posedge core_clk);
        guard++;
      end
    endtask

    // the oldest kept header against the model, then freed; every fourth in full
    task read_and_pop_header(int lane);
      int entry = model.qbuf_head[lane];
      reg_check(addr_lane(lane, QBUF_HEAD), "QBUF_HEAD");
      for (int word = 0; word < 8; word++) begin
        if (headers_read % 4 == 0 || word == 0 || word == 2 || word == 7) begin
          reg_check(addr_qbuf(lane, entry, word), $sformatf("QBUF entry %0d word %0d", entry, word));
        end
      end
      reg_write(addr_lane(lane, QBUF_POP), 32'h0);
      headers_read++;
    endtask

    // Firmware reads and frees only the headers that LANE_STATUS counts, since
    // the model keeps a header as its PDU is offered and the lane writes it
    // as the PDU leaves the delay line.
    task read_headers_live(int lane);
      bit [31:0] status;
      int resp;
      int in_use;
      ahb_raw_read(addr_lane(lane, LANE_STATUS), status, resp);
      in_use = int'(status[7:1]);
      if (resp != AHB_OKAY || status[0] !== 1'b1 || in_use > model.qbuf_count[lane]) begin
        fail($sformatf("LANE_STATUS of lane %0d reads %08x (response %0d) with %0d headers expected so far",
                       lane, status, resp, model.qbuf_count[lane]));
        return;
      end
      for (int i = 0; i < in_use; i++) begin
        read_and_pop_header(lane);
      end
    endtask

    // every PDU of the queue offered and past its verdict, which the lane's
    // PDU_COUNT shows, and its sweep ended
    function bit burst_queue_done(burst_queue entry);
      foreach (entry.pdus[i]) begin
        if (!entry.pdus[i].presented) begin
          return 1'b0;
        end
      end
      return model.find_open_job({entry.lane[1:0], entry.qid}) == null;
    endfunction

    // Release after SWEEP_DONE, once PDU_COUNT has passed the queue's last
    // PDU, so that no PDU of the queue meets the QCTX write (their order is
    // free). A new command then takes a data PDU on the queue.
    task release_burst_queue(burst_queue entry);
      bit [31:0] count;
      bit [31:0] last_count = 0;
      int resp;
      int tries = 0;
      foreach (entry.pdus[i]) begin
        if (int'(entry.pdus[i].lane_count - last_count) > 0) begin
          last_count = entry.pdus[i].lane_count;
        end
      end
      do begin
        ahb_raw_read(addr_lane(entry.lane, PDU_COUNT), count, resp);
        tries++;
      end while (int'(count - last_count) < 0 && tries < 1000);
      if (int'(count - last_count) < 0 || int'(model.pdu_count[entry.lane] - count) < 0) begin
        fail($sformatf("lane %0d PDU_COUNT %0d, expected from %0d to %0d", entry.lane, count, last_count,
                       model.pdu_count[entry.lane]));
      end
      release_queue({entry.lane[1:0], entry.qid});
      entry.released = 1'b1;
      entry.pdus.delete();
      post_new(entry.active, entry.lane, entry.qid, take_slot(), 0);
      if (entry.active.phase != 1) begin
        fail($sformatf("post to released queue %03x refused", {entry.lane[1:0], entry.qid}));
      end
      send_data(entry.active, rng.range(1, 300));
    endtask

    // commands on a burst queue's chain: the active one, and at times a
    // failed one and a retired one
    task arm_burst_queue(burst_queue entry);
      cmd_rec failed;
      if (entry.active == null || entry.active.phase != 1) begin
        post_new(entry.active, entry.lane, entry.qid, take_slot(), 0);
      end
      entry.retired = null;
      entry.released = 1'b0;
      if (rng.chance(50)) begin
        post_new(failed, entry.lane, entry.qid, take_slot(), 0);
        send_data(failed, rng.range(1, 64), 1'b0, 1'b0, 1'b1);
      end
      if (rng.chance(50)) begin
        post_new(entry.retired, entry.lane, entry.qid, take_slot(), 2);
        send_capsule(entry.retired);
      end
    endtask

    // a good PDU between the fatal ones: from the lane's traffic, or from
    // one of the given commands, some with the data far into the PDU
    function pve_pdu burst_good_pdu(int lane, cmd_rec goods [$]);
      cmd_rec rec;
      pve_pdu pdu;
      int pick;
      if (pool[lane].size() > 0 && (goods.size() == 0 || rng.chance(50))) begin
        return generate_pdu(lane);
      end
      if (goods.size() == 0) begin
        return null;
      end
      pick = rng.range(0, 99);
      rec = goods[rng.range(0, goods.size() - 1)];
      if (pick < 20) begin
        pdu = r2t_for(rec);
      end else if (pick < 50) begin
        bit [63:0] qc = model.qctx[rec.lane][rec.qid];
        int length = rng.range(1, 48);
        pdu = build_c2hdata(rng, rec.cid, rec.offset, length, 16 * rng.range(10, 15) + rng.range(0, 15),
                            qc[QC_HDGST], qc[QC_DDGST], 1'b0, 1'b0);
        pdu.aim = CODE_PASS;
        pdu.qid = rec.qid;
        pdu.tag = rec.slot;
        rec.offset += length;
      end else begin
        int length = rng.range(1, 100);
        pdu = data_for(rec, length);
        rec.offset += length;
      end
      pdu.fill_tail(rng);
      return pdu;
    endfunction

    // a later PDU of a queue after its fatal PDU, which must be dropped
    function pve_pdu burst_follower(burst_queue entry);
      pve_pdu pdu;
      if (rng.chance(40)) begin
        pdu = capsule_for(entry.active);
      end else if (rng.chance(50)) begin
        bit [63:0] qc = model.qctx[entry.lane][entry.qid];
        pdu = build_c2hdata(rng, entry.active.cid, entry.active.offset, rng.range(1, 40),
                            16 * rng.range(10, 15), qc[QC_HDGST], qc[QC_DDGST], 1'b0, 1'b0);
        pdu.qid = entry.qid;
      end else begin
        pdu = data_for(entry.active, rng.range(1, 100));
      end
      pdu.aim = 100;
      pdu.fill_tail(rng);
      return pdu;
    endfunction

    // One fatal PDU per queue, zero to two PDUs apart, so that three or more
    // fatal PDUs often meet in the lane. Each is followed by one or two PDUs
    // of its queue, zero to three PDUs later, and good PDUs fill the gaps.
    task queue_mixed_burst(int lane, burst_queue entries [$], cmd_rec goods [$], bit concurrent_posts);
      burst_queue waiting [$];
      int due [$];
      int step = 0;
      foreach (entries[i]) begin
        burst_queue entry = entries[i];
        string name;
        int variant;
        pve_pdu bad;
        int count = rng.range(1, 2);
        do begin
          variant = fatal_variants[rng.range(0, fatal_variants.size() - 1)];
        end while (variant == 20 && concurrent_posts);
        if (entry.retired != null && rng.chance(25)) begin
          variant = rng.chance(50) ? 19 : 33;
        end
        bad = build_bad(variant, entry.active, entry.retired, lane, entry.qid, name);
        bad.note = name;
        entry.pdus.push_back(bad);
        send(lane, entry.qid, bad);
        step++;
        for (int k = 0; k < count; k++) begin
          waiting.push_back(entry);
          due.push_back(step + rng.range(0, 3));
        end
        for (int gap = rng.range(0, 2); gap > 0 || (i == entries.size() - 1 && waiting.size() > 0); gap--) begin
          int chosen = -1;
          foreach (due[k]) begin
            if (due[k] <= step || i == entries.size() - 1) begin
              chosen = k;
              break;
            end
          end
          if (chosen >= 0) begin
            pve_pdu later = burst_follower(waiting[chosen]);
            waiting[chosen].pdus.push_back(later);
            send(lane, waiting[chosen].qid, later);
            waiting.delete(chosen);
            due.delete(chosen);
          end else begin
            pve_pdu good = burst_good_pdu(lane, goods);
            if (good != null) begin
              send(lane, good.qid, good);
            end
          end
          step++;
        end
      end
    endtask

    // One fatal PDU at a time, each followed by a PDU of its queue after 0 to
    // 11 idle cycles, so that the later PDU's first cycle falls on every step
    // of the quarantine: before the fatal verdict, at it, between it and the
    // context write, and after the write.
    task queue_follower_distances(int lane, burst_queue entries [$]);
      foreach (entries[i]) begin
        bit [63:0] qc = model.qctx[lane][entries[i].qid];
        pve_pdu fatal = build_termreq(rng, qc[QC_HDGST], ((i / 12) % 2 == 0) ? 0 : 32);
        pve_pdu later;
        fatal.aim = CODE_TERMREQ;
        fatal.gap_before = 40;
        fatal.fill_tail(rng);
        later = burst_follower(entries[i]);
        later.gap_before = i % 12;
        entries[i].pdus.push_back(fatal);
        entries[i].pdus.push_back(later);
        send(lane, entries[i].qid, fatal);
        send(lane, entries[i].qid, later);
      end
    endtask

    // ----------------------------------------------------------------
    // pad: pad verdicts of back-to-back C2HData PDUs on lane 0
    // ----------------------------------------------------------------

    // Every seventh PDU has a nonzero pad byte and a queue of its own, and
    // the others are good data of one command: HLEN 24, PDO 32, DATAL 16,
    // three beats each.
    task test_pad();
      cmd_rec good;
      int fatal_count = 0;
      int start_failures = failures;
      longint start;

      pop_headers_unread(0);
      set_queue(0, PAD_GOOD_QUEUE, queue_word(1'b0, 1'b0, 2'd0, 3'b001));
      for (int k = 0; k < (PAD_PDUS + 3) / 7; k++) begin
        set_queue(0, PAD_FIRST_QUEUE + k, queue_word(1'b0, 1'b0, 2'd0, 3'b001));
      end
      post_new(good, 0, PAD_GOOD_QUEUE, take_slot(), 0);
      wait_lane_drained(0);

      for (int index = 0; index < PAD_PDUS; index++) begin
        pve_pdu pdu;
        if (index % 7 == 3) begin
          pdu = build_c2hdata(rng, 16'(rng.next()), 32'd0, 16, 32, 1'b0, 1'b0, 1'b0, 1'b0);
          pdu.put(24 + (index / 2) % 8, 8'h5A);
          pdu.aim = CODE_PAD;
          send(0, PAD_FIRST_QUEUE + fatal_count, pdu);
          fatal_count++;
        end else begin
          pdu = build_c2hdata(rng, good.cid, good.offset, 16, 32, 1'b0, 1'b0, 1'b0, 1'b0);
          pdu.aim = CODE_PASS;
          pdu.tag = good.slot;
          good.offset += 16;
          send(0, PAD_GOOD_QUEUE, pdu);
        end
      end
      start = cycle;
      watch_lanes(1'b1);
      wait_burst_settled(4'b0001, "pad_spaced", 20000);
      watch_lanes(1'b0);
      check("pad_spaced", failures == start_failures,
            $sformatf("%0d PDUs back to back, %0d with a pad error, settled in %0d cycles", PAD_PDUS, fatal_count, cycle - start));

      // headers, release, and the command ends
      start_failures = failures;
      headers_read = 0;
      while (model.qbuf_count[0] > 0) begin
        read_and_pop_header(0);
      end
      for (int k = 0; k < fatal_count; k++) begin
        release_queue({2'd0, 9'(PAD_FIRST_QUEUE + k)});
      end
      send_data(good, 16, 1'b1, 1'b1);
      wait_ended(good);
      check("pad_headers_and_release", failures == start_failures, $sformatf("%0d headers read", headers_read));
      wait_quiet(20000, "at the end of the pad test");
      check_command_ends("pad");
      check_counters("pad");
    endtask

    // ----------------------------------------------------------------
    // burst: fatal PDUs close together on lane 0
    // ----------------------------------------------------------------

    task test_burst();
      burst_queue entries [$];
      cmd_rec goods [$];
      int start_failures = failures;
      longint start;
      longint settled;

      for (int lane = 0; lane < 4; lane++) begin
        pool[lane].delete();
        pop_headers_unread(lane);
      end

      // 48 fatal PDUs back to back, each on its own queue: a pad error, or a
      // C2HData naming a free slot
      for (int k = 0; k < BURST_PDUS; k++) begin
        set_queue(0, BURST_FIRST_QUEUE + k, queue_word(1'b0, 1'b0, 2'd0, 3'b001));
      end
      for (int index = 0; index < BURST_PDUS; index++) begin
        pve_pdu pdu;
        if (index % 2 == 1) begin
          pdu = build_c2hdata(rng, 16'(rng.next()), 32'd0, 16, 32, 1'b0, 1'b0, 1'b0, 1'b0);
          pdu.put(24 + (index / 2) % 8, 8'h5A);
          pdu.aim = CODE_PAD;
        end else begin
          pdu = build_c2hdata(rng, {5'(rng.next()), 11'(take_slot())}, 32'd0, 16, 32, 1'b0, 1'b0, 1'b0, 1'b0);
          pdu.aim = CODE_CMD;
        end
        send(0, BURST_FIRST_QUEUE + index, pdu);
      end
      start = cycle;
      watch_lanes(1'b1);
      wait_burst_settled(4'b0001, "burst_fatal_pdus_each_on_its_own_queue", 20000);
      check("burst_fatal_pdus_each_on_its_own_queue", failures == start_failures,
            $sformatf("%0d fatal PDUs, their events and SWEEP_DONE in %0d cycles", BURST_PDUS, cycle - start));

      start_failures = failures;
      headers_read = 0;
      while (model.qbuf_count[0] > 0) begin
        read_and_pop_header(0);
      end
      for (int k = 0; k < BURST_PDUS; k++) begin
        release_queue({2'd0, 9'(BURST_FIRST_QUEUE + k)});
      end
      check("burst_headers_and_release", failures == start_failures && headers_read == BURST_PDUS,
            $sformatf("%0d headers read", headers_read));

      // fatal PDUs with later PDUs of their queues and good PDUs between
      // them, first at full rate, then through event and DMA stalls, then
      // one at a time with the later PDU at each distance
      set_queue(0, BURST_GOOD_QUEUE, queue_word(1'b1, 1'b1, 2'd0));
      for (int k = 0; k < 4; k++) begin
        cmd_rec rec;
        post_new(rec, 0, BURST_GOOD_QUEUE, take_slot(), 0);
        goods.push_back(rec);
      end
      for (int k = 0; k < 24; k++) begin
        burst_queue entry = new();
        entry.lane = 0;
        entry.qid = BURST_FIRST_QUEUE + k;
        set_queue(0, entry.qid, queue_word(rng.chance(50), 1'b1, 2'd0));
        entries.push_back(entry);
      end
      for (int round = 0; round < 3; round++) begin
        string name = (round == 0) ? "burst_mixed_full_rate" :
                      (round == 1) ? "burst_mixed_through_stalls" : "burst_follower_at_each_distance";
        start_failures = failures;
        foreach (entries[k]) begin
          arm_burst_queue(entries[k]);
        end
        wait_burst_settled(4'b0001, "burst_commands_armed", 20000);
        if (round == 1) begin
          evt_stall_percent = 40;
          dma_stall_percent[0] = 20;
        end
        if (round < 2) begin
          queue_mixed_burst(0, entries, goods, 1'b0);
        end else begin
          queue_follower_distances(0, entries);
        end
        start = cycle;
        wait_burst_settled(4'b0001, name, 40000);
        settled = cycle - start;
        evt_stall_percent = 0;
        dma_stall_percent[0] = 0;
        headers_read = 0;
        while (model.qbuf_count[0] > 0) begin
          read_and_pop_header(0);
        end
        foreach (entries[k]) begin
          release_burst_queue(entries[k]);
        end
        wait_burst_settled(4'b0001, "burst_queues_released", 20000);
        check(name, failures == start_failures,
              $sformatf("%0d fatal PDUs, settled in %0d cycles, %0d headers read", entries.size(), settled, headers_read));
      end
      watch_lanes(1'b0);

      // A fatal PDU's event waits in the lane, behind two DDGST events of the
      // lane and a full event queue, while twenty later commits of the lane
      // are answered. Traffic then stops and the port opens, and the sweep
      // request must still leave.
      start_failures = failures;
      begin
        cmd_rec filler;
        pve_pdu fatal;
        burst_queue entry = new();
        entry.lane = 0;
        entry.qid = BURST_FIRST_QUEUE + 24;
        set_queue(0, entry.qid, queue_word(1'b0, 1'b1, 2'd0));
        arm_burst_queue(entry);
        set_queue(1, BURST_GOOD_QUEUE, queue_word(1'b0, 1'b1, 2'd0));
        post_new(filler, 1, BURST_GOOD_QUEUE, take_slot(), 0);
        wait_burst_settled(4'b0011, "burst_held_event_armed", 20000);
        evt_forced_low = 1'b1;
        for (int k = 0; k < 12; k++) begin
          send_data(filler, rng.range(1, 32), 1'b0, 1'b0, 1'b1);
        end
        while (!lane_idle(1)) begin
          @(posedge core_clk);
        end
        wait_cycles(100);
        for (int k = 0; k < 2; k++) begin
          send_data(goods[k], rng.range(1, 32), 1'b0, 1'b0, 1'b1);
        end
        fatal = build_termreq(rng, 1'b0, 0);
        fatal.aim = CODE_TERMREQ;
        entry.pdus.push_back(fatal);
        send(0, entry.qid, fatal);
        for (int k = 0; k < 20; k++) begin
          send_data(goods[k % 4], rng.range(1, 32));
        end
        while (directed[0].size() > 0 || model.dma_expect[0].items.size() > 0) begin
          @(posedge core_clk);
        end
        wait_cycles(100);
        evt_forced_low = 1'b0;
        wait_burst_settled(4'b0011, "burst_sweep_behind_held_event", 20000);
        pop_all_headers(1, "held_event_filler");
        pop_all_headers(0, "held_event");
        release_burst_queue(entry);
        entries.push_back(entry);
        send_data(filler, 4, 1'b1, 1'b1);
        wait_ended(filler);
      end
      check("burst_sweep_behind_held_event", failures == start_failures);

      // The same fatal PDU behind two DDGST events of its lane, while the
      // other three lanes keep the event queue full and the port takes one
      // event in four cycles. The lane's events then enter the queue one
      // round-robin turn apart, and none of the sweep's events may pass the
      // fatal one.
      start_failures = failures;
      begin
        cmd_rec fillers [4];
        pve_pdu fatal;
        burst_queue entry = entries[entries.size() - 1];
        arm_burst_queue(entry);
        for (int lane = 1; lane < 4; lane++) begin
          set_queue(lane, BURST_GOOD_QUEUE, queue_word(1'b0, 1'b1, 2'd0));
          post_new(fillers[lane], lane, BURST_GOOD_QUEUE, take_slot(), 0);
        end
        wait_burst_settled(4'b1111, "burst_slow_event_port_armed", 20000);
        evt_forced_low = 1'b1;
        for (int lane = 1; lane < 4; lane++) begin
          for (int k = 0; k < 16; k++) begin
            send_data(fillers[lane], rng.range(1, 32), 1'b0, 1'b0, 1'b1);
          end
        end
        wait_cycles(200);
        for (int k = 0; k < 2; k++) begin
          send_data(goods[k], rng.range(1, 32), 1'b0, 1'b0, 1'b1);
        end
        fatal = build_termreq(rng, 1'b0, 0);
        fatal.aim = CODE_TERMREQ;
        entry.pdus.push_back(fatal);
        send(0, entry.qid, fatal);
        wait_delivered(fatal);
        wait_cycles(100);
        evt_stall_percent = 75;
        evt_forced_low = 1'b0;
        wait_burst_settled(4'b1111, "burst_sweep_behind_slow_event_port", 40000);
        evt_stall_percent = 0;
        for (int lane = 1; lane < 4; lane++) begin
          pop_all_headers(lane, "slow_event_port_filler");
          send_data(fillers[lane], 4, 1'b1, 1'b1);
          wait_ended(fillers[lane]);
        end
        pop_all_headers(0, "slow_event_port");
        release_burst_queue(entry);
      end
      check("burst_sweep_behind_slow_event_port", failures == start_failures);

      foreach (goods[k]) begin
        send_data(goods[k], 8, 1'b1, 1'b1);
        wait_ended(goods[k]);
      end
      foreach (entries[k]) begin
        send_capsule(entries[k].active);
        wait_ended(entries[k].active);
      end
      wait_quiet(20000, "at the end of the burst test");
      check_command_ends("burst");
      check_counters("burst");
    endtask

    // ----------------------------------------------------------------
    // burst_all_lanes: fatal bursts on every lane at once beside traffic
    // ----------------------------------------------------------------

    // Two rounds put twelve fatal PDUs on every lane at the same time, among
    // the lanes' good traffic, while the event port is held low in stretches.
    // A third spaces them out, each with a later PDU of its queue at a
    // growing distance. Firmware meanwhile reads and frees the headers, and
    // releases each queue after its SWEEP_DONE. Then each lane takes one
    // fatal PDU behind a full event queue, and at the end the lanes must run
    // at full rate.
    task test_burst_all_lanes();
      burst_queue entries [4][$];
      cmd_rec goods [4][$];
      longint forwarded [4];
      longint start;
      int start_failures;
      real slowest_gbps = 1.0e9;

      for (int lane = 0; lane < 4; lane++) begin
        pool[lane].delete();
        pop_headers_unread(lane);
      end
      headers_read = 0;
      setup_traffic_queues(4);
      fill_free_slots(0, 1023);
      mix_read = 70;
      mix_write = 20;
      min_read_bytes = 16;
      max_read_bytes = 1024;
      start_traffic(8);
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < FOUR_LANE_QUEUES; k++) begin
          burst_queue entry = new();
          entry.lane = lane;
          entry.qid = FOUR_LANE_FIRST_QUEUE + k;
          set_queue(lane, entry.qid, queue_word(rng.chance(50), 1'b1, 2'd0));
          entries[lane].push_back(entry);
        end
        set_queue(lane, FOUR_LANE_GOOD_QUEUE, queue_word(rng.chance(50), 1'b1, 2'd0));
        for (int k = 0; k < 2; k++) begin
          cmd_rec rec;
          post_new(rec, lane, FOUR_LANE_GOOD_QUEUE, take_slot(), 0);
          goods[lane].push_back(rec);
        end
      end

      for (int round = 0; round < 3; round++) begin
        string name = (round < 2) ? $sformatf("burst_all_lanes_mixed_round%0d", round) : "burst_all_lanes_follower_at_each_distance";
        start_failures = failures;
        foreach (entries[lane, k]) begin
          arm_burst_queue(entries[lane][k]);
        end
        wait_burst_settled(4'b1111, "burst_all_lanes_commands_armed", 40000);

        for (int lane = 0; lane < 4; lane++) begin
          forwarded[lane] = dma_pdus[lane];
          if (round < 2) begin
            queue_mixed_burst(lane, entries[lane], goods[lane], 1'b1);
          end else begin
            queue_follower_distances(lane, entries[lane]);
          end
        end
        start = cycle;
        watch_lanes(1'b1);
        burst_running = 1'b1;
        fork
          begin
            wait_burst_settled(4'b1111, name, 60000);
            burst_running = 1'b0;
          end
          begin
            while (burst_running && round < 2) begin
              evt_forced_low = 1'b1;
              wait_cycles(rng.range(100, 400));
              evt_forced_low = 1'b0;
              wait_cycles(rng.range(50, 250));
            end
          end
          begin
            bit left = 1'b1;
            while (left) begin
              left = 1'b0;
              for (int lane = 0; lane < 4; lane++) begin
                read_headers_live(lane);
                foreach (entries[lane][k]) begin
                  if (!entries[lane][k].released) begin
                    if (burst_queue_done(entries[lane][k])) begin
                      release_burst_queue(entries[lane][k]);
                    end else begin
                      left = 1'b1;
                    end
                  end
                end
              end
              wait_cycles(20);
            end
          end
        join
        wait_burst_settled(4'b1111, "burst_all_lanes_released", 40000);
        watch_lanes(1'b0);
        for (int lane = 0; lane < 4; lane++) begin
          $display("INFO %s: lane %0d forwarded %0d PDUs in %0d cycles", name, lane, dma_pdus[lane] - forwarded[lane], cycle - start);
        end
        check(name, failures == start_failures,
              $sformatf("%0d fatal PDUs on each lane, all released in %0d cycles, %0d headers read",
                        FOUR_LANE_QUEUES, cycle - start, headers_read));
      end

      // A fatal PDU's event and its sweep behind a full event queue: another
      // lane fills the queue with DDGST events, then the lane takes a fatal
      // PDU whose chain holds an active command, while traffic goes on. Once
      // the port opens, the lane's event must come before the sweep's ABORT.
      start_failures = failures;
      for (int lane = 0; lane < 4; lane++) begin
        int other = (lane + 1) % 4;
        burst_queue entry = entries[lane][0];
        pve_pdu fatal;
        pve_pdu last_filler;
        arm_burst_queue(entry);
        wait_burst_settled(4'b1111, "burst_all_lanes_held_event_armed", 40000);
        evt_forced_low = 1'b1;
        for (int k = 0; k < 12; k++) begin
          last_filler = data_for(goods[other][0], rng.range(1, 32));
          corrupt_ddgst(last_filler);
          goods[other][0].offset += last_filler.le32(16);
          send(other, last_filler.qid, last_filler);
        end
        wait_delivered(last_filler);
        wait_cycles(100);
        fatal = build_termreq(rng, model.qctx[lane][entry.qid][QC_HDGST], 0);
        fatal.aim = CODE_TERMREQ;
        entry.pdus.push_back(fatal);
        send(lane, entry.qid, fatal);
        wait_delivered(fatal);
        wait_cycles(200);
        evt_forced_low = 1'b0;
        wait_burst_settled(4'b1111, "burst_all_lanes_event_before_its_sweep", 40000);
        pop_all_headers(other, "held_event_filler");
        while (model.qbuf_count[lane] > 0) begin
          read_and_pop_header(lane);
        end
        release_burst_queue(entry);
      end
      check("burst_all_lanes_event_before_its_sweep", failures == start_failures);

      // the lanes at full rate on the workload's mix, the source never idle
      start_failures = failures;
      mix_read = 85;
      mix_write = 12;
      min_read_bytes = 640;
      max_read_bytes = 4608;
      target_outstanding = '{16, 16, 16, 16};
      for (int guard = 0; guard < 20000; guard++) begin
        if (pool[0].size() >= 12 && pool[1].size() >= 12 && pool[2].size() >= 12 && pool[3].size() >= 12) begin
          break;
        end
        @(posedge core_clk);
      end
      wait_cycles(1000);
      window_start();
      wait_cycles(3000);
      window_stop();
      for (int lane = 0; lane < 4; lane++) begin
        real gbps = real'(window_beats[lane]) * 128.0 / (real'(window_cycles) * core_period_ns);
        if (gbps < slowest_gbps) begin
          slowest_gbps = gbps;
        end
        $display("INFO lane %0d after the bursts: %0d beats in %0d cycles, %0.2f Gb/s, source idle %0d cycles",
                 lane, window_beats[lane], window_cycles, gbps, window_valid_low[lane]);
        if (window_valid_low[lane] != 0) begin
          fail($sformatf("bench: lane %0d source idle for %0d cycles of the rate window", lane, window_valid_low[lane]));
        end
      end
      check("burst_all_lanes_full_rate_after", failures == start_failures && slowest_gbps >= 140.8,
            $sformatf("%0.2f Gb/s on the slowest lane, target 140.8", slowest_gbps));

      drain_traffic();
      foreach (entries[lane, k]) begin
        send_capsule(entries[lane][k].active);
      end
      foreach (goods[lane, k]) begin
        send_data(goods[lane][k], 8, 1'b1, 1'b1);
      end
      wait_quiet(40000, "at the end of the burst_all_lanes test");
      check_command_ends("burst_all_lanes");
      check_counters("burst_all_lanes");
    endtask

    // ----------------------------------------------------------------
    // dispatch and end of run
    // ----------------------------------------------------------------

    function int test_limit(string name);
      case (name)
        "workload": return 150000;
        "headers": return 120000;
        "direct": return 80000;
        "lookup": return 300000;
        "errors": return 120000;
        "cmdcheck": return 40000;
        "ddgst": return 45000;
        "sweep": return 50000;
        "chains": return 140000;
        "queues": return 60000;
        "registers": return 40000;
        "resets": return 180000;
        "random": return 50000;
        "pad": return 30000;
        "burst": return 100000;
        "burst_all_lanes": return 180000;
        default: return 100000;
      endcase
    endfunction

    // A run may name several tests joined by '+', which run in that order
    // after one reset, so that a list of twelve runs can hold more tests.
    // Each test keeps its own watchdog limit, counted from its first cycle.
    task run_test();
      string names [$];
      int first = 0;
      bit fixed_limit = 1'b0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == "+") begin
          names.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
      limit_cycles = test_limit(names[0]);
      if ($value$plusargs("limit=%d", limit_cycles)) begin
        fixed_limit = 1'b1;
      end

      // before the core side is ready its addresses answer ERROR
      clocks_on = 1'b1;
      start_run_early_checks();
      foreach (names[i]) begin
        if (i > 0 && !fixed_limit) begin
          limit_cycles = cycle + test_limit(names[i]);
        end
        case (names[i])
          "workload": test_workload();
          "headers": begin
            test_headers();
            test_direct();
          end
          "direct": test_direct();
          "lookup": test_lookup();
          "errors": test_errors();
          "cmdcheck": test_cmdcheck();
          "ddgst": test_ddgst();
          "sweep": test_sweep();
          "chains": test_chains();
          "queues": test_queues();
          "registers": test_registers();
          "resets": test_resets();
          "random": test_random();
          "pad": test_pad();
          "burst": test_burst();
          "burst_all_lanes": test_burst_all_lanes();
          default: fail($sformatf("no test named %s", names[i]));
        endcase
      end
      wait_quiet(50000, "at the end of the run");
      if (outputs_pending()) begin
        report_pending("outputs still expected at the end");
      end
      foreach (model.ambiguous[i]) begin
        if (model.ambiguous[i].outcome == 0) begin
          fail($sformatf("post %04x neither swept nor refused", model.ambiguous[i].cid));
        end
      end
    endtask

    task start_run_early_checks();
      bit [31:0] data;
      int resp;
      #(0.1);
      set_core_reset(1'b0);
      set_fab_reset(1'b0);
      fork
        begin
          #(16 * core_period_ns + 0.1);
          set_core_reset(1'b1);
        end
        begin
          #(16 * fab_period_ns + fab_phase_ns + 0.1);
          set_fab_reset(1'b1);
        end
      join
      core_resets_done++;
      fab_resets_done++;

      // the first access after the fabric reset is taken normally
      wait_fab_reset_end();
      ahb_transfer_now(1'b0, REG_ID, 32'h0, data, resp);
      check("first_access_after_fabric_reset", resp == AHB_OKAY && data == ID_VALUE, $sformatf("ID %08x", data));
      ahb_raw_read(REG_STATUS, data, resp);
      check("status_not_ready_while_clearing", resp == AHB_OKAY && data[0] == 1'b0, $sformatf("STATUS %08x", data));
      ahb_raw_read(REG_TOP_STATUS, data, resp);
      check("core_side_read_before_ready_is_error", resp == AHB_ERROR);
      ahb_raw_write(addr_qctx(0, 1, 0), 32'h71, resp);
      check("core_side_write_before_ready_is_error", resp == AHB_ERROR);
      wait_core_ready();
      reg_check(addr_qctx(0, 1, 0), "QCTX written before ready");
      check("ready_after_clearing", core_ready_cycle - core_release_cycle >= CLEAR_MIN_CYCLES,
            $sformatf("%0d cycles after the release", core_ready_cycle - core_release_cycle));
    endtask

    // which commit path the run took, and every commit seen at a bank
    function void report_commit_paths();
`ifdef PVE_NO_DIRECT_CHECK
      check("direct_write_checker", 1'b0, "switched off by PVE_NO_DIRECT_CHECK");
`else
      longint direct = pve_direct_pkg::direct_commits;
      longint commits = pve_direct_pkg::lane_commits;
      if (pve_direct_pkg::checkers == 0) begin
        if ($test$plusargs("direct_checker")) begin
          fail("the direct-write checker is expected but bound to no bank controller");
        end
        $display("INFO direct-write checker not bound (not in this bench's file list, or no top_bank in the design), so direct writes are not checked in this run");
        $display("BENCH direct commits not counted, read-modify-write commits not counted");
        return;
      end
      if (pve_direct_pkg::checkers != 16) begin
        fail($sformatf("direct-write checker bound to %0d bank controllers, not 16", pve_direct_pkg::checkers));
      end
      if (pve_direct_pkg::mismatches > 0) begin
        failures += pve_direct_pkg::mismatches;
        $display("CHECK direct_writes_match FAIL %0d direct writes did not match the bank's word", pve_direct_pkg::mismatches);
      end
      if (core_resets_done == 1) begin
        check("commits_at_the_banks", commits == model.commits,
              $sformatf("%0d lane commits granted by the banks, %0d sent by the model's PDUs", commits, model.commits));
      end else begin
        $display("INFO commits at the banks not compared with the model: the run resets the core in mid-traffic");
      end
      $display("BENCH direct commits %0d, read-modify-write commits %0d", direct, commits - direct);
`endif
    endfunction

    task finish_run();
      if (aim_failures > 0) begin
        $display("CHECK generator_aims FAIL %0d PDUs", aim_failures);
      end
      report_commit_paths();
      $display("SUMMARY test=%s cycles=%0d checks_passed=%0d failures=%0d events=%0d posts=%0d",
               test_name, cycle, checks_passed, failures, events_seen, posts_accepted);
      $display("FIGURE cycles %0d", cycle);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // the per-cycle bench process, a coroutine so that it runs in the order written
    bit [143:0] source_drive [4];
    bit         dma_drive [4];
    bit         event_drive;
    bit [27:0]  post_drive;

    task run_cycles();
      forever begin
        @(posedge core_clk);
        cycle_step();
      end
    endtask

    function void cycle_step();
      // reset bookkeeping
      if (core_rst_n !== 1'b1) begin
        core_reset_edges++;
        core_release_cycle = -1;
        core_ready_seen = 1'b0;
      end else if (core_reset_edges > 0) begin
        core_reset_edges = 0;
        core_release_cycle = cycle;
      end

      // nothing moves while in reset or clearing
      if (core_window()) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (s_rx_ready[lane] !== 1'b0) begin
            fail($sformatf("rx%0d_ready is %b in reset or clearing", lane, s_rx_ready[lane]));
          end
          if (s_dma_valid[lane] !== 1'b0) begin
            fail($sformatf("dma%0d_valid is %b in reset or clearing", lane, s_dma_valid[lane]));
          end
        end
        if (s_cmd_ready !== 1'b0) begin
          fail($sformatf("cmd_ready is %b in reset or clearing", s_cmd_ready));
        end
        if (s_evt_valid !== 1'b0) begin
          fail($sformatf("evt_valid is %b in reset or clearing", s_evt_valid));
        end
      end else if (core_rst_n === 1'b1 && core_release_cycle >= 0 && !core_ready_seen) begin
        if (s_cmd_ready === 1'b1 || s_rx_ready[0] === 1'b1) begin
          core_ready_seen = 1'b1;
          core_ready_cycle = cycle;
        end else if (cycle - core_release_cycle > CLEAR_MAX_CYCLES) begin
          fail("ports not ready long after the core reset");
          core_ready_seen = 1'b1;
        end
      end

      // control outputs are never unknown once out of reset
      if (core_rst_n === 1'b1 && core_resets_done > 0 && core_release_cycle >= 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          if ($isunknown(s_rx_ready[lane]) || $isunknown(s_dma_valid[lane])) begin
            fail($sformatf("lane %0d handshake unknown after reset", lane));
          end
        end
        if ($isunknown(s_cmd_ready) || $isunknown(s_evt_valid)) begin
          fail("cmd_ready or evt_valid unknown after reset");
        end
      end

      if (verbose > 3 && (cmd_valid === 1'b1 || s_cmd_ready === 1'b0)) begin
        $display("CMD cycle %0d valid %b ready %b queue %03x cid %04x", cycle, cmd_valid, s_cmd_ready, cmd_queue, cmd_cid);
      end
      if (verbose > 3) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (rx_valid[lane] === 1'b1 || s_dma_valid[lane] === 1'b1) begin
            $display("LANE%0d cycle %0d rx valid %b ready %b last %b data %08x (pdu %0d beat %0d) | dma valid %b ready %b last %b type %02x slot %03x",
                     lane, cycle, rx_valid[lane], s_rx_ready[lane], rx_last[lane], rx_data[lane][31:0],
                     (current[lane] == null) ? -1 : current[lane].id, beat_index[lane], s_dma_valid[lane], dma_ready[lane],
                     s_dma_last[lane], s_dma_type[lane], s_dma_slot[lane]);
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        dma_drive[lane] = sink_step(lane);
      end
      event_drive = event_step();
      post_drive = post_step();
      for (int lane = 0; lane < 4; lane++) begin
        source_drive[lane] = source_step(lane);
      end
      window_step();
      stall_step();

      // what was in flight is lost once the reset has acted
      if (core_rst_n !== 1'b1 && core_reset_edges == RESET_GRACE_EDGES) begin
        reset_bench_state();
      end
    endfunction

  endclass

  pve_bench bench = new();


  // AHB transfers, run by the server process only

  localparam real DRIVE_DELAY = 0.01;

  task automatic ahb_idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // one transfer, with an idle cycle before it unless asked for at once
  task automatic ahb_execute(ahb_request request);
    int waits = 0;
    bit error_first = 1'b0;
    request.rdata = '0;
    if (!request.now) begin
      @(posedge fab_clk);
      if (fab_rst_n !== 1'b1) begin
        request.resp = AHB_ABORTED;
        return;
      end
      #(DRIVE_DELAY);
    end
    ahb_hsel = request.select;
    ahb_haddr = request.address;
    ahb_htrans = request.trans;
    ahb_hwrite = request.write;
    ahb_hsize = request.size;
    ahb_accesses++;

    // address phase
    do begin
      @(posedge fab_clk);
      if (fab_rst_n !== 1'b1) begin
        ahb_idle_bus();
        request.resp = AHB_ABORTED;
        return;
      end
      waits++;
    end while (s_hreadyout !== 1'b1 && waits < ahb_wait_limit);
    ahb_address_cycle = fab_cycle;
    #(DRIVE_DELAY);
    ahb_idle_bus();
    ahb_hwdata = request.write ? request.wdata : rng.next();

    // data phase
    waits = 0;
    forever begin
      @(posedge fab_clk);
      if (fab_rst_n !== 1'b1) begin
        request.resp = AHB_ABORTED;
        return;
      end
      if (s_hreadyout === 1'b1) begin
        break;
      end
      if (s_hresp === 1'b1) begin
        error_first = 1'b1;
      end
      waits++;
      if (waits > ahb_wait_limit) begin
        bench.fail($sformatf("AHB access to %05x never completed", request.address));
        request.resp = AHB_TIMEOUT;
        return;
      end
    end
    ahb_last_waits = waits;
    if (waits > ahb_max_waits) begin
      ahb_max_waits = waits;
    end
    if (s_hresp === 1'b1) begin
      if (!error_first) begin
        bench.fail($sformatf("AHB ERROR to %05x without the first ERROR cycle", request.address));
      end
      request.resp = AHB_ERROR;
    end else begin
      if (s_hresp !== 1'b0) begin
        bench.fail($sformatf("AHB HRESP unknown at %05x", request.address));
      end
      request.resp = AHB_OKAY;
      request.rdata = s_hrdata;
    end
  endtask

  // incrementing burst of word transfers, pipelined
  task automatic ahb_execute_burst(ahb_request request);
    int count = request.burst.size();
    request.resp = AHB_OKAY;
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_haddr = request.address;
    ahb_htrans = 2'b10;
    ahb_hwrite = request.write;
    ahb_hsize = 3'd2;
    do begin
      @(posedge fab_clk);
    end while (s_hreadyout !== 1'b1);
    for (int i = 0; i < count; i++) begin
      #(DRIVE_DELAY);
      ahb_hwdata = request.burst[i];
      if (i + 1 < count) begin
        ahb_haddr = request.address + 4 * (i + 1);
        ahb_htrans = 2'b11;
      end else begin
        ahb_idle_bus();
      end
      do begin
        @(posedge fab_clk);
      end while (s_hreadyout !== 1'b1);
      if (s_hresp !== 1'b0) begin
        bench.fail($sformatf("burst beat %0d at %05x ended with ERROR", i, request.address + 4 * i));
        request.resp = AHB_ERROR;
      end
      if (!request.write) begin
        request.burst[i] = s_hrdata;
      end
    end
  endtask

  initial begin : cycle_process
    bench.run_cycles();
  end

  // inputs change 10 ps after the edge, from what the bench process decided at
  // it, so that a register behind a clock gate cannot take the new value at
  // the edge in a zero-delay simulation
  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    for (int lane = 0; lane < 4; lane++) begin
      {rx_valid[lane], rx_last[lane], rx_bytes[lane], rx_qid[lane], rx_data[lane]} = bench.source_drive[lane];
      dma_ready[lane] = bench.dma_drive[lane];
    end
    {cmd_valid, cmd_queue, cmd_cid} = bench.post_drive;
    evt_ready = bench.event_drive;
  end

  initial begin : core_reset_driver
    forever begin
      wait (bench.core_reset_issued > core_reset_applied);
      core_rst_n = bench.core_reset_values.pop_front();
      core_reset_applied++;
    end
  end

  initial begin : fab_reset_driver
    forever begin
      wait (bench.fab_reset_issued > fab_reset_applied);
      fab_rst_n = bench.fab_reset_values.pop_front();
      fab_reset_applied++;
    end
  end

  initial begin : ahb_server
    forever begin
      ahb_request request;
      wait (bench.ahb_issued > ahb_completed);
      request = bench.ahb_queue.pop_front();
      if (request.burst.size() > 0) begin
        ahb_execute_burst(request);
      end else begin
        ahb_execute(request);
      end
      ahb_completed++;
    end
  end

  initial begin : main
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    if ($value$plusargs("verbose=%d", verbose)) begin
    end
    begin
      int high_ps;
      int period_ps;
      high_ps = $rtoi(core_period_ns * 500.0 + 0.5);
      period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
      core_high_ns = high_ps / 1000.0;
      core_low_ns = (period_ps - high_ps) / 1000.0;
    end
    rng = new(seed);
    fab_phase_ns = (rng.next() % 2000) / 1000.0;
    model = new();
    $display("RUN test=%s seed=%0d period_ns=%0.3f fab_phase_ns=%0.3f", test_name, seed, core_period_ns, fab_phase_ns);

    bench.check("crc32c_reference", crc32c_string("123456789") == 32'hE3069283,
          $sformatf("CRC32C(123456789) = %08x", crc32c_string("123456789")));

    bench.run_test();
    bench.finish_run();
  end

  initial begin : watchdog
    wait (clocks_on);
    while (cycle < bench.limit_cycles) begin
      @(posedge core_clk);
    end
    bench.report_pending($sformatf("watchdog: run %s still going after %0d cycles", test_name, bench.limit_cycles));
    bench.finish_run();
  end

endmodule
