# Top grid: rails and M5/M6 straps for the top column's cells, M7 straps down
# to the lanes' M6 supply pins, and an M8/M9 mesh above, whose M9 straps are
# the block's supply pins and take the chip's bumps.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]

# strap sizes and the pitch of each net's straps
set m7_width 0.544
set m7_spacing 0.192
set column_m7_pitch 10.8
set lane_m7_pitch 5.4
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 5.4

# The drop analysis of the top draws each lane pin's current at the middle of
# the pin, so a pair of lane straps is centred on the lanes' middle, which all
# four share. The M9 straps are the block's supply pins and stay where release
# 1.2 put them, a pair centred on that release's lanes' middle, so that the
# chip's bumps do not move with the lanes' width.
set m9_middle 89.964
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
        set lane_box [$inst getBBox]
        break
    }
}
set lane_width [expr {[$lane_box getDX] / double($dbu)}]
set lane_m7_offset [expr {fmod($lane_width / 2 - ($m7_width + $m7_spacing) / 2, $lane_m7_pitch)}]
set m9_offset [expr {fmod($m9_middle - $core_x0 - ($mesh_width + $mesh_spacing) / 2, $mesh_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $column_m7_pitch -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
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

# Lanes: M7 straps over their M6 supply pins at half the column's pitch. A
# quarter of the column's pitch, tried as well, took a quarter of M7's routing
# resources, and that route missed setup at the dma outputs.
define_pdn_grid -name top_lanes -voltage_domains CORE -macro -cells $hard_blocks
add_pdn_stripe -grid top_lanes -layer M7 -width $m7_width -spacing $m7_spacing -pitch $lane_m7_pitch -offset $lane_m7_offset
add_pdn_connect -grid top_lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top_lanes -layers {M7 M8}
