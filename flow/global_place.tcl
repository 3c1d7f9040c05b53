# Gates that CI holds the flow to, timing-driven global placement and the spare cells
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]

gate_constraint_matches $::env(SDC)
gate_constrained_endpoints
gate_macros
gate_supplies

global_placement -timing_driven -density $place_density {*}$place_options

# spare cells, before any repair buffer takes their sites
source flow/spares.tcl

write_db $results/6_global_place.odb
write_def $results/6_global_place.def
write_verilog $results/6_global_place.v
