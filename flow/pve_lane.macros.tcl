# Lane macros along the north and south edges, pins facing the logic.
# Queue context banks sit in back-to-back pairs (R0 pins west, MY pins east), the
# first pair north and the second south and further east, so that no halo faces
# another across the lane; the quarantine buffer follows on the north edge.
set banks {}
set quarantine {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_128x64" && [regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend quarantine $inst
    }
}
if {[dict size $banks] != 4 || [llength $quarantine] != 1} {
    error "lane macros: found banks [dict keys $banks] and [llength $quarantine] quarantine buffer"
}

proc place_on_edge {inst x edge orientation} {
    global dbu core_y0 core_y1
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {$edge eq "north" ? [snap_y [expr {$core_y1 - $height}]] : $core_y0}]
    set y [track_y $master $y [expr {$edge eq "north" ? "down" : "up"}]]
    place_macro -macro_name [$inst getName] -location [list [snap_x $x] $y] -orientation $orientation -exact
    set box [$inst getBBox]
    return [expr {[$box xMax] / double($dbu)}]
}

# pair of queue context banks: R0 on the west, MY on the east
set x [expr {$core_x0 + $west_logic}]
set x [place_on_edge [dict get $banks 0] $x north R0]
set x [place_on_edge [dict get $banks 1] [expr {$x + $pair_gap}] north MY]

set x [expr {$x + 2 * $macro_halo}]
set x [place_on_edge [dict get $banks 2] $x south R0]
set x [place_on_edge [dict get $banks 3] [expr {$x + $pair_gap}] south MY]

set x [expr {$x + 2 * $macro_halo}]
set x [place_on_edge [lindex $quarantine 0] $x north R0]

if {$x + $macro_halo > $core_x1} {
    error "lane macros: the quarantine buffer ends at $x um, past the core's east edge at $core_x1 um"
}
