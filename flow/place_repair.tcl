# Port buffers, electrical repair, legal placement and setup repair at the slow corner
source flow/load.tcl
source flow/checks.tcl
set_wire_rc -clock -layer M5

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage place_before_repair
source flow/report_timing.tcl

repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
gate_supplies 1

estimate_parasitics -placement
set stage place
source flow/report_timing.tcl

write_db $results/7_place_repair.odb
write_def $results/7_place_repair.def
write_verilog $results/7_place_repair.v
