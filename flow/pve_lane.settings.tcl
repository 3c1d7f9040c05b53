# pve_lane layout settings, by stage

# libraries
set macros {fakeram7_128x64 fakeram7_64x256}
set hard_blocks {}

# floorplan
set utilisation 0.56
# height over width, so that four lanes and the top column make a 1.6 : 1 block
set aspect 0.62
set core_margin 1.08
set macro_halo 4.5
set block_halos {}
set west_logic 12.0
set macro_orientations {R0 MY}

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
set tap_distance 25
set tap_halo $macro_halo

# scan
# chains of each clock, by scan port index
set scan_chain_map {core_clk {0 1 2 3}}
set scan_column_width 6.0

# placement
set place_density 0.62
