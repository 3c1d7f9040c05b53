# Last steps of a routed database, shared by the finish and the ECO stages

# fill every gap of every row, taps kept, and connect the supplies
proc fill_rows {} {
    global fill_cells
    filler_placement $fill_cells
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
    gate_supplies 1
}

# Port buffers leave the port's name on the net behind them. Each port's net
# takes the port's name, so that netlist, SPEF and SDC name the same nets.
proc name_port_nets {} {
    set block [ord::get_db_block]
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
}

# ASAP7 has one set of extraction rules, so every corner gets the same
# parasitics, written as STAGE_CORNER.spef and read for the loaded corners.
proc extract_corners {stage} {
    global platform results corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner {slow typical fast} {
        write_spef $results/${stage}_$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner $results/${stage}_$corner.spef
    }
}

# database, DEF and netlist of a stage
proc write_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
    write_verilog $results/$stage.v
}

# violations that the router's own check finds, written to a report
proc router_violations {report} {
    drt::check_drc -output_file $report
    regexp -all -line {^violation type} [exec cat $report]
}

# signal nets with pins to join and no wire
proc unrouted_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { incr count }
    }
    return $count
}
