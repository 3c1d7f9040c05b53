# Fill, the final database and netlist, parasitics for each corner
source flow/load.tcl
source flow/checks.tcl
source flow/finish_steps.tcl
unset_case_analysis [get_ports scan_en]

fill_rows
name_port_nets

write_stage 11_finish

extract_corners 11_finish

set stage finish
source flow/report_timing.tcl
puts "router violations after fill: [router_violations $results/reports/finish_check.rpt]"
