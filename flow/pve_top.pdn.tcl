# Top grid: rails and M5/M6 straps for the top column's cells, M7 straps over
# everything, down to the lanes' M6 supply pins, and an M8/M9 mesh above,
# whose M9 straps are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default via arrays above M6 break the spacing rules of the kit's deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M4 supply bars under the M5 straps
define_pdn_grid -name top_srams -voltage_domains CORE -macro -cells $macros
add_pdn_connect -grid top_srams -layers {M4 M5}

# lanes: their M6 supply pins under the M7 straps
define_pdn_grid -name top_lanes -voltage_domains CORE -macro -cells $hard_blocks
add_pdn_stripe -grid top_lanes -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_connect -grid top_lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top_lanes -layers {M7 M8}
