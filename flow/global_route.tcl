# Global route, repair on the routes' parasitics, antenna check
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]

set_wire_rc -clock -layer $clock_wire_layer
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -congestion_report_file $results/reports/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
set stage global_route_before_repair
source flow/report_timing.tcl

# Repair moves cells and adds buffers, and their nets are routed again at the end.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Setup repair takes SLVT first, also where a larger or better placed LVT cell
# would do. Where a level's settings ask for it, SLVT cells with slack to spare
# go back to LVT, and setup is repaired again without SLVT.
if {[info exists slvt_recovery_slack]} {
    set recovered 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_SL$} $master -> stem]} continue
        set slack 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin_slack [get_property [sta::find_pin [$iterm getName]] slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
        }
        if {$slack > $slvt_recovery_slack && [[ord::get_db] findMaster ${stem}_L] ne "NULL"} {
            replace_cell [$inst getName] ${stem}_L
            incr recovered
        }
    }
    puts "SLVT cells back to LVT: $recovered"
    set_dont_use *_ASAP7_75t_SL
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/global_route_congestion.rpt

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
gate_supplies 1

# The kit has no antenna rules, so this finds nothing on ASAP7; it stays for any
# rule that a technology LEF brings.
set antennas [check_antennas -report_file $results/reports/global_route_antennas.rpt]
puts "antenna violations after global route: $antennas"
if {$antennas > 0} {
    repair_antennas
    check_antennas -report_file $results/reports/global_route_antennas.rpt
}

estimate_parasitics -global_routing
set stage global_route
source flow/report_timing.tcl

write_db $results/9_global_route.odb
write_def $results/9_global_route.def
