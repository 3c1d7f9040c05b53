# Detailed route, then timing on extracted parasitics at both corners
source flow/load.tcl
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $results/reports/detail_route_drc.rpt -verbose 1

drt::check_drc -output_file $results/reports/detail_route_check.rpt
set violations [regexp -all -line {^violation type} [exec cat $results/reports/detail_route_check.rpt]]
puts "router violations: $violations"

write_db $results/10_detail_route.odb
write_def $results/10_detail_route.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage detail_route
source flow/report_timing.tcl
