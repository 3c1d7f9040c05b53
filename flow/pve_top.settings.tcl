# pve_top layout settings, by stage

# libraries
set macros {fakeram7_128x64 fakeram7_2048x39}
set hard_blocks {pve_lane}

# floorplan: lanes stacked north to south, the top column east of them
set utilisation 0.56
set aspect 1.6
set core_margin 1.08
# core outline fixed at RTL freeze (derived in the plan) and kept by every
# release since, width and height in um; the lanes and the column fit inside
set frozen_core {276.480 449.820}
set macro_halo 4.5
# lanes abut their strip and channels; their own core margin keeps cells off
set block_halos {pve_lane 0}
set west_strip 4.0
set lane_channel 8.0
set bank_spine 14.0
# least room (um) between the east stack's halo and the chain table's
set chain_room 8.0
set macro_orientations {R0 MY}

proc level_outline {} {
    global dbu west_strip lane_channel macro_halo bank_spine chain_room
    set lane [[ord::get_db] findMaster pve_lane]
    set bank [[ord::get_db] findMaster fakeram7_128x64]
    set strip [[ord::get_db] findMaster fakeram7_2048x39]
    set lane_width [expr {[$lane getWidth] / double($dbu)}]
    set lane_height [expr {[$lane getHeight] / double($dbu)}]
    set column [expr {4 * $macro_halo + 2 * [$bank getWidth] / double($dbu) + $bank_spine + $chain_room + [$strip getWidth] / double($dbu)}]
    # one um for snapping the macros to the site grid
    list [expr {$west_strip + $lane_width + $lane_channel + $column + 1.0}] [expr {4 * $lane_height + 3 * $lane_channel}]
}

# pins
set west_pins {rx0* rx1* rx2* rx3*}
set east_pins {dma0* dma1* dma2* dma3*}
set north_pins {
    core_clk core_rst_n fab_clk fab_rst_n test_mode scan_en scan_in* scan_out*
    cmd_* evt_* ahb_*
}
set pin_layer M4
set north_pin_layer M5
set pin_track_step 2
# The north pins keep their places of release 1.2, spread from the east edge
# of that release's lanes (um) to the die's east edge, however wide the lanes
# are now.
set north_pin_west 174.798

# layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# power grid
set supply_pin_layer M9
set rail_layers {M1 M2}
set strap_layers {M5 M6 M7 M8 M9}
set strap_pitch 5.4

# taps; rows stop just short of the lanes and SRAMs, whose halos are placement blockages
# Taps every 28 um in the checkerboard: the kit asks for one within 30 um of
# every cell along both its wells, and 2 um stay for row ends at halos.
set tap_distance 28
set tap_halo 0.54

# scan: the lanes' chains pass through the RTL; the top's own are 16 to 19
set scan_chain_map {core_clk {16 17 18} fab_clk {19}}
set scan_column_width 6.0

# placement
# test_mode reaches 98 clock gates' test enables; held at 0 by case analysis
# it kept its loads unbuffered and its slew reached 397 ps at SS (limit 320).
set buffered_case_ports {test_mode}
# Most of the top's nets run the column or cross it, and the router takes them
# to M4 and M5 and above; the platform's average wire is nearer M2 and M3.
set signal_wire_layers {M4 M5}
# Nets whose pins span more than this (um) after global placement are routed
# on these layers.
set long_net_length 60
set long_net_layers {M4 M7}
set place_density 0.5
# The crossbar at mid height packs its cells so that detailed routing left
# 2,300 violations there: the placer spreads cells where routes crowd.
set place_options {-routability_driven}
# spare cell clusters on a square grid of this pitch (um), about 1% of the cells
set spare_pitch 40.0

# clock tree
set clock_wire_layer M5
set sram_clock_pin clk
set sram_gate_cell ICGx4_ASAP7_75t_L
# SRAM gates fed one buffer up the tree, ahead of the registers around them
set sram_clock_ahead 1
set clock_max_skew 30
set clock_max_slew 60
# Strong buffers only: the trunk runs the column's 415 um, and weak ones on it
# made a top register tree of 650 ps, far behind the lanes' own registers.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Gates and leaves whose registers lie further than the window (ps at SS)
# from the mean, and SRAM gates that clock after it, are hung again on a tree
# net within reach (um) and sized again.
set clock_branch_window 12
set clock_branch_reach 40
set clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
# Registers behind these inputs, whose minimum delay the chip does not give,
# are clocked no later than the mean arrival that their budgets count from,
# from leaf buffers of their own (weakest first).
set early_port_registers {cmd_* evt_* ahb_*}
set early_leaf_buffers {
    BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

# repair, in ps: the SRAMs' 50 ps hold and the 10 ps uncertainty come from
# Liberty and the SDC, and the hold margin covers flat timing across the levels.
# The feedthroughs from block ports into the lanes close within a few ps, and
# sign-off read them 6 ps below the layout's own timing.
# Setup slack moved by up to 15 ps between global and detailed routing at
# the crossbar and the bank read paths, so repair keeps 20 ps in hand.
set setup_margin 20
set hold_margin 10
# The ECO round mends the ends under the release bars (10 ps setup, 4 ps
# hold), with 2 ps over the setup bar and 4 ps over the hold bar: sign-off
# read hold up to 4 ps below the layout's own timing at release 1.0.
set eco_setup_margin 12
set eco_hold_margin 8
# SLVT cells with more setup slack than this (ps) after repair at global route
# go back to LVT
set slvt_recovery_slack 30

# fill
# fillers of every Vt, so that each gap can take its neighbours' implant
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# M8 and M9 resistance per um, from the extraction rules
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
