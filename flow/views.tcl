# Abstract and slow-corner timing model of a hardened level, for the level above.
# Taken from the placed database until the routed one exists, so they are estimates.
source flow/load.tcl
file mkdir $results/views
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
write_timing_model -library_name ${level}_slow $results/views/${level}_slow.lib
