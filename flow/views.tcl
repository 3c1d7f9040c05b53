# Abstract and timing view of a hardened level at one corner, from its final
# database, for the level above. A session holds one corner only, or every view
# would take the slow corner's clock to output.
source flow/load.tcl
file mkdir $results/views
set corner [lindex $corners 0]

# The SDC leaves the port drivers out, which the level above gives itself.
# Scan enable is left free, so that the view keeps the arcs of both modes.
unset_case_analysis [get_ports scan_en]
read_spef $results/11_finish_$corner.spef

write_timing_model -library_name ${level}_$corner $results/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}
