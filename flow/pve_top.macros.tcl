# Top floorplan. The lanes stack north to south in lane order, in R0, behind a
# strip for the receive ports' buffers and with channels between them. East of
# them the top column holds the command context banks in two stacks of eight
# over the full height, the west stack in MY and the east stack in R0, so that
# all their pins face the spine of bank controllers between the stacks. The
# chain table stands at mid height on the column's east side, pins west,
# facing the chain unit.
set lanes {}
set banks {}
set chain_table ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "pve_lane" && [regexp {^u_lane(\d)$} $name -> lane]} {
        dict set lanes $lane $inst
    } elseif {$master eq "fakeram7_128x64" && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        dict set banks $bank $inst
    } elseif {$master eq "fakeram7_2048x39"} {
        set chain_table $inst
    }
}
if {[dict size $lanes] != 4 || [dict size $banks] != 16 || $chain_table eq ""} {
    error "top floorplan: found lanes [dict keys $lanes], [dict size $banks] banks, chain table '$chain_table'"
}

proc size_of {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# lanes
lassign [size_of [dict get $lanes 0]] lane_width lane_height
set x [snap_x [expr {$core_x0 + $west_strip}]]
for {set lane 0} {$lane < 4} {incr lane} {
    set y [snap_y [expr {$core_y1 - ($lane + 1) * $lane_height - $lane * $lane_channel}]]
    set y [track_y [[dict get $lanes $lane] getMaster] $y [expr {$lane == 3 ? "up" : "down"}]]
    place_macro -macro_name [[dict get $lanes $lane] getName] -location [list $x $y] -orientation R0 -exact
}
set column_x0 [expr {$x + $lane_width + $lane_channel}]

# The channels between lanes take no logic. Left open, the placer spread the
# crossbar up to 95 um west into the middle channel, and the first global-route
# pass overflowed where those wires met the lane pins at the channels' mouths.
# The blockages are soft, so that the rows keep their taps and repair may still
# buffer there.
for {set lane 0} {$lane < 3} {incr lane} {
    set north [[dict get $lanes $lane] getBBox]
    set south [[dict get $lanes [expr {$lane + 1}]] getBBox]
    set channel [odb::dbBlockage_create $block [$north xMin] [$south yMax] [$north xMax] [$north yMin]]
    $channel setSoft
}

# bank stacks, banks 0 to 7 west and 8 to 15 east, north to south
lassign [size_of [dict get $banks 0]] bank_width bank_height
set pitch [expr {($core_y1 - $core_y0) / 8.0}]
set west_x [snap_x [expr {$column_x0 + $macro_halo}]]
set east_x [snap_x [expr {$west_x + $bank_width + $bank_spine}]]
for {set row 0} {$row < 8} {incr row} {
    set y [snap_y [expr {$core_y1 - ($row + 0.5) * $pitch - $bank_height / 2}]]
    set y [track_y [[dict get $banks $row] getMaster] $y down]
    place_macro -macro_name [[dict get $banks $row] getName] -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name [[dict get $banks [expr {$row + 8}]] getName] -location [list $east_x $y] -orientation R0 -exact
}

# chain table at mid height, east side; the width that narrower lanes leave
# to the column stays east of it
lassign [size_of $chain_table] strip_width strip_height
set x [snap_x [expr {$east_x + $bank_width + 2 * $macro_halo + $chain_room}]]
set y [snap_y [expr {($core_y0 + $core_y1 - $strip_height) / 2}]]
set y [track_y [$chain_table getMaster] $y down]
place_macro -macro_name [$chain_table getName] -location [list $x $y] -orientation R0 -exact
set room [expr {$core_x1 - ($x + $strip_width + $macro_halo)}]
puts [format "top floorplan: lanes %.3f um wide, %.3f um between the chain table's halo and the core's east edge" $lane_width $room]
if {$room < -0.001} {
    error "top floorplan: the chain table ends past the core's east edge"
}
