// Direct-write checker of the command-context banks

// It keeps its own copy of one bank's 128 words from the SRAM port and, on
// every direct write, checks that the written word is what a read-modify-write
// of the copy's word would have written, and that the commit would have
// applied there.
module pve_direct_check (
  input logic        clk,
  input logic        rst_n,
  input logic        command_valid,
  input logic [3:0]  command_op,
  input logic        direct_write,
  input logic [3:0]  op,
  input logic [31:0] operand,
  input logic [10:0] queue,
  input logic [4:0]  cid_hi,
  input logic        sram_ce,
  input logic        sram_we,
  input logic [6:0]  sram_addr,
  input logic [63:0] sram_wdata
);

  logic [63:0] copy [128];
  bit          known [128];
  bit          reset_seen = 1'b0;
  bit          live;
  logic [63:0] expected;
  logic [1:0]  old_state;
  int          bank;
  string       path;

  function automatic int bank_of(string name);
    for (int i = 0; i + 7 <= name.len(); i++) begin
      if (name.substr(i, i + 6) == "g_bank[") begin
        return name.substr(i + 7, name.len() - 1).atoi();
      end
    end
    return -1;
  endfunction

  initial begin
    path = $sformatf("%m");
    bank = bank_of(path);
    for (int word = 0; word < 128; word++) begin
      known[word] = 1'b0;
    end
    pve_direct_pkg::checkers++;
  end

  function automatic void mismatch(string message);
    pve_direct_pkg::mismatches++;
    $error("direct write in bank %0d (%s) at %0.3f ns: %s", bank, path, $realtime, message);
  endfunction

  always @(posedge clk) begin
    // Registers start random, so nothing is judged before the bank's reset has acted.
    live = reset_seen && rst_n === 1'b1;
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end

    // the direct write against the copy as it stood before this edge
    if (live && direct_write !== 1'b0) begin
      if (direct_write !== 1'b1) begin
        mismatch($sformatf("direct_write is %b", direct_write));
      end else begin
        pve_direct_pkg::direct_commits++;
        if (sram_ce !== 1'b1 || sram_we !== 1'b1 || $isunknown(sram_addr)) begin
          mismatch($sformatf("no SRAM write with it (ce %b, we %b, address %b)", sram_ce, sram_we, sram_addr));
        end else if (!known[sram_addr]) begin
          mismatch($sformatf("word %0d (slot %03x) was never written since the start", sram_addr, {sram_addr, 4'(bank)}));
        end else begin
          // lane commit codes in the bank: 8 ADVANCE, 9 FAIL, 10 RETIRE,
          // 11 ADVANCE_RETIRE, 12 FAIL_RETIRE
          expected = copy[sram_addr];
          old_state = expected[17:16];
          if (expected[10:0] !== queue || expected[15:11] !== cid_hi || !(old_state == 2'd1 || old_state == 2'd2)) begin
            mismatch($sformatf("word %0d (slot %03x) holds %016x, on which op %0d for queue %03x, CID[15:11] %02x does not apply",
                               sram_addr, {sram_addr, 4'(bank)}, expected, op, queue, cid_hi));
          end else begin
            if (op != 4'd10) begin
              expected[41:18] = expected[41:18] + operand[23:0];
            end
            if (op == 4'd9) begin
              expected[17:16] = 2'd2;
            end else if (op != 4'd8) begin
              expected[17:16] = 2'd3;
            end
            if (sram_wdata !== expected) begin
              mismatch($sformatf("word %0d (slot %03x): wrote %016x, a read-modify-write of %016x gives %016x",
                                 sram_addr, {sram_addr, 4'(bank)}, sram_wdata, copy[sram_addr], expected));
            end
          end
        end
      end
    end

    // lane commits granted to the bank, direct or not
    if (live && command_valid === 1'b1 && command_op[3] === 1'b1) begin
      pve_direct_pkg::lane_commits++;
    end

    // the copy follows every write; an unknown enable or address may have hit any word
    if (sram_ce === 1'b1 && sram_we === 1'b1 && !$isunknown(sram_addr)) begin
      copy[sram_addr] = sram_wdata;
      known[sram_addr] = 1'b1;
`ifdef PVE_DIRECT_CHECK_CORRUPT
      // failing-input demonstration: the copy of slot 0x010 is wrong in one bit
      if (bank == 0 && sram_addr == 7'd1) begin
        copy[sram_addr][20] = ~sram_wdata[20];
      end
`endif
    end else if (sram_ce !== 1'b0 && sram_we !== 1'b0) begin
      for (int word = 0; word < 128; word++) begin
        known[word] = 1'b0;
      end
    end
  end

endmodule

// One checker in every bank controller. Only tb/pve_tb.f lists this file: the
// sign-off bench may look at the block's ports alone, so it runs without it.
`ifndef PVE_NO_DIRECT_CHECK
bind top_bank pve_direct_check u_direct_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .command_valid (command_valid),
  .command_op    (command_op),
  .direct_write  (direct_write),
  .op            (op),
  .operand       (operand),
  .queue         (queue),
  .cid_hi        (cid_hi),
  .sram_ce       (u_sram.ce),
  .sram_we       (u_sram.we),
  .sram_addr     (u_sram.addr),
  .sram_wdata    (u_sram.wdata)
);
`endif
