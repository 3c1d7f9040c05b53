# Abstract and timing view of a level at one corner from its global placement,
# with ideal clocks and estimated wires, so that the early check of the level
# above runs before this level is routed. A session holds one corner only.
source flow/load.tcl
file mkdir $results/placed_views
set corner [lindex $corners 0]

unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $results/placed_views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/placed_views/$level.lef
}
