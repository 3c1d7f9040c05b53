# Detailed route of the nets that the ECO changed; every other wire stays
source flow/load.tcl
source flow/eco.settings.tcl
set block [ord::get_db_block]

# signal nets with a driver and a load but no wire
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend nets $net }
    }
    return $nets
}

set unrouted [unrouted_nets]
puts "eco route: [llength $unrouted] nets to route"
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {[llength $unrouted]} {
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $results/reports/eco_route_drc.rpt -verbose 1
}

drt::check_drc -output_file $results/reports/eco_route_check.rpt
set violations [regexp -all -line {^violation type} [exec cat $results/reports/eco_route_check.rpt]]
puts "eco route: router violations $violations, nets still without a wire [llength [unrouted_nets]]"

write_db $results/14_route.odb
write_def $results/14_route.def
