# Lane pins: receive stream on the west edge, all others on the east edge,
# each group in the order given and its buses in bit order, north to south.
source flow/pin_place.tcl

set west [expand_ports $west_pins]
set east [expand_ports $east_pins]
check_sides [concat $west $east]

set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]
place_span $west west $pin_layer $pin_track_step 0 $top
place_span $east east $pin_layer $pin_track_step 0 $top
