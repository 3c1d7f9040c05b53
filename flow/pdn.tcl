# Power grid
source flow/load.tcl
source flow/checks.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level.pdn.tcl
pdngen

gate_supplies

write_db $results/4_pdn.odb
write_def $results/4_pdn.def
