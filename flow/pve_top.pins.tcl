# Top pins: each lane's receive stream on the west edge and its validated stream
# on the east edge, level with the lane; command, event, AHB, clocks, resets and
# test on the north edge, east of the lanes.
source flow/pin_place.tcl

set placed {}
for {set lane 0} {$lane < 4} {incr lane} {
    set box [[$block findInst u_lane$lane] getBBox]
    set low [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    set west [expand_ports [lsearch -all -inline $west_pins rx$lane*]]
    set east [expand_ports [lsearch -all -inline $east_pins dma$lane*]]
    place_span $west west $pin_layer $pin_track_step $low $high
    place_span $east east $pin_layer $pin_track_step $low $high
    lappend placed {*}$west {*}$east
}

set north [expand_ports $north_pins]
set die [$block getDieArea]
place_span $north north $north_pin_layer $pin_track_step $north_pin_west [expr {[$die xMax] / double($dbu)}]
lappend placed {*}$north
check_sides $placed
