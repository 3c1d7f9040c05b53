# Global route of the placed design, for its congestion only; nothing is saved
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -allow_congestion -congestion_report_file $results/reports/place_congestion.rpt -verbose
