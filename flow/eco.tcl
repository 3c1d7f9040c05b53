# ECO round on the finished database: fillers out, incremental global route
# around the edits, detailed route, fill again. The edits are the repairs that
# the extracted parasitics still ask for; only new and resized cells move.
source flow/load.tcl
source flow/checks.tcl
source flow/finish_steps.tcl
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
foreach corner $corners {
    read_spef -corner $corner $results/11_finish_$corner.spef
}
set stage eco_before
source flow/report_timing.tcl

remove_fillers
set masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
# Only the ends short of the release bars are mended, with a little over
# them for the difference between this timing and sign-off's, so that the
# round stays small.
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
set unchanged {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} { lappend unchanged $inst }
}
foreach inst $unchanged { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
global_route -end_incremental

detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $results/reports/eco_drc.rpt -verbose 1

fill_rows
name_port_nets

write_stage 12_eco

# The views, the hand-off and the flat timing read these.
extract_corners 12_eco
set stage eco
source flow/report_timing.tcl
