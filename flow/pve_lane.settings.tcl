# pve_lane layout settings, by stage

# libraries
set macros {fakeram7_128x64 fakeram7_64x256}
set hard_blocks {}

# floorplan
set utilisation 0.56
# The core keeps the height of release 1.2 (386 rows), so that each lane
# stays level with its receive pins on the block's west edge, and its width
# follows the netlist at the utilisation.
set core_height_kept 104.220
set core_margin 1.08
set macro_halo 4.5
set block_halos {}
set west_logic 12.0
set macro_orientations {R0 MY}
# Back-to-back banks stand apart, so that the M4 supply bars along one bank's
# edge keep their spacing to the other's obstruction.
set pair_gap 0.2

# pins: receive stream on the west edge in bit order, the rest on the east edge
set west_pins {rx_valid rx_ready rx_last rx_bytes* rx_qid* rx_data*}
set east_pins {
    lk_* cm_* sw_* ev_* mg_* lane_ready lane_id* core_rst_n core_clk
    scan_en test_mode scan_in* scan_out* dma_*
}
set pin_layer M4
set pin_track_step 3

# layers
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# power grid
set supply_pin_layer M6
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set strap_pitch 5.4

# taps
# Taps every 28 um in the checkerboard: the kit asks for one within 30 um of
# every cell along both its wells, and 2 um stay for row ends at halos.
set tap_distance 28
set tap_halo $macro_halo

# scan
# chains of each clock, by scan port index
set scan_chain_map {core_clk {0 1 2 3}}
set scan_column_width 6.0

# placement
set place_density 0.62
set place_options {}
# spare cell clusters on a square grid of this pitch (um), about 1% of the cells
set spare_pitch 21.0

# clock tree
set clock_wire_layer M5
set sram_clock_pin clk
set sram_gate_cell ICGx4_ASAP7_75t_L
# SRAM gates fed one buffer up the tree, ahead of the registers around them
set sram_clock_ahead 1
set clock_max_skew 30
set clock_max_slew 60
# buffers of the tree: the tool's choice
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# repair, in ps: the SRAMs' 50 ps hold and the 10 ps uncertainty come from
# Liberty and the SDC, and the margin covers flat timing across the levels
set setup_margin 0
set hold_margin 10
# The ECO round mends the ends under the release bars (10 ps setup, 4 ps
# hold), with 2 ps over the setup bar and 4 ps over the hold bar: sign-off
# read hold up to 4 ps below the layout's own timing at release 1.0.
set eco_setup_margin 12
set eco_hold_margin 8

# fill
# fillers of every Vt, so that each gap can take its neighbours' implant
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# layers above the lane's own, which get no resistance from the platform
set upper_layer_resistance {}
