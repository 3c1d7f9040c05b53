# Rows cut round the macros, endcaps and well taps
source flow/load.tcl
set block [ord::get_db_block]

tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance $tap_distance -halo_width_x $tap_halo -halo_width_y $tap_halo

# Where the rows run on under a macro's halo, their taps and endcaps go: the halo
# is a hard placement blockage, and its rows take no other cell either.
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "tapcell: $removed taps and endcaps under macro halos removed"

write_db $results/3_tapcell.odb
write_def $results/3_tapcell.def
