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

# A row piece between two halos, such as the top's bank spine, then has no tap
# left. Each halo gets a tap on both sides in every row that it cuts.
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap getWidth]
set taps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { lappend taps [$inst getBBox] }
}
proc free_site {x0 y0 x1 y1} {
    global block taps
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {$x0 < [$area xMax] && $x1 > [$area xMin] && $y0 < [$area yMax] && $y1 > [$area yMin]} { return 0 }
    }
    foreach box $taps {
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return 0 }
    }
    return 1
}
set added 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site [$row getSpacing]
    set origin [$row_box xMin]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$area yMin] >= [$row_box yMax] || [$area yMax] <= [$row_box yMin]} continue
        set west [expr {$origin + (([$area xMin] - $tap_width - $origin) / $site) * $site}]
        set east [expr {$origin + (([$area xMax] - $origin + $site - 1) / $site) * $site}]
        foreach x [list $west $east] {
            if {$x < [$row_box xMin] || $x + $tap_width > [$row_box xMax]} continue
            if {![free_site $x [$row_box yMin] [expr {$x + $tap_width}] [$row_box yMax]]} continue
            set inst [odb::dbInst_create $block $tap "TAP_HALO_$added"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$row_box yMin]
            $inst setPlacementStatus LOCKED
            lappend taps [$inst getBBox]
            incr added
        }
    }
}
puts "tapcell: $added taps added beside macro halos"

write_db $results/3_tapcell.odb
write_def $results/3_tapcell.def
