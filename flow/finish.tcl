# Fill, the final database and netlist, parasitics for each corner
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]

# every gap of every row, taps kept
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
gate_supplies 1

# Port buffers leave the port's name on the net behind them. Each port's net
# takes the port's name, so that netlist, SPEF and SDC name the same nets.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    set other [$block findNet $name]
    if {$other ne "NULL"} {
        $other rename "[regsub -all {[][]} $name _]inner"
    }
    $net rename $name
}

write_db $results/11_finish.odb
write_def $results/11_finish.def
write_verilog $results/11_finish.v

# ASAP7 has one set of extraction rules, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $results/11_finish_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $results/11_finish_$corner.spef
}

set stage finish
source flow/report_timing.tcl
drt::check_drc -output_file $results/reports/finish_check.rpt
set violations [regexp -all -line {^violation type} [exec cat $results/reports/finish_check.rpt]]
puts "router violations after fill: $violations"
