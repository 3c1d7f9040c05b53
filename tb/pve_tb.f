rtl/lane/crc32c_unshift.v
rtl/lane/crc32c_update.v
rtl/lane/lane_align.v
rtl/lane/lane_cmd.v
rtl/lane/lane_ctl.v
rtl/lane/lane_dcrc.v
rtl/lane/lane_dly.v
rtl/lane/lane_fifo.v
rtl/lane/lane_hcrc.v
rtl/lane/lane_hdr.v
rtl/lane/lane_outq.v
rtl/lane/lane_qbuf.v
rtl/lane/lane_qctx.v
rtl/lane/lane_rx.v
rtl/lane/lane_tx.v
rtl/lane/pve_lane.v
rtl/lib/cell_clock_gate.v
rtl/lib/cell_reset_sync.v
rtl/lib/cell_sync.v
rtl/lib/sram_128x64.v
rtl/lib/sram_2048x39.v
rtl/lib/sram_64x256.v
rtl/models/fakeram7_128x64.v
rtl/models/fakeram7_2048x39.v
rtl/models/fakeram7_64x256.v
rtl/top/pve_top.v
rtl/top/top_ahb.v
rtl/top/top_bank.v
rtl/top/top_bridge.v
rtl/top/top_cctx.v
rtl/top/top_chain.v
rtl/top/top_cmdin.v
rtl/top/top_evq.v
rtl/top/top_round_robin.v
rtl/top/top_rst.v
rtl/top/top_skid.v
rtl/top/top_xbar.v
tb/cells/ICGx1_ASAP7_75t_R.v
model/pve_ref_pkg.sv
tb/pve_tb.sv
tb/pve_direct_check.sv
tb/pve_lane_checks.sv
