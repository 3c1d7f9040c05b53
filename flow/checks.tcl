# Gates that stop the flow: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supplies

proc gate_fail {what} {
    puts "GATE FAILED: $what"
    exit 1
}

# the constraints file is read again here with every get_* that finds nothing counted
proc gate_constraint_matches {sdc} {
    set ::unmatched {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command ::gate_original_$command
        proc $command {args} [string map [list COMMAND $command] {
            set found [::gate_original_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::unmatched "COMMAND [lindex $args end]"
            }
            return $found
        }]
    }
    read_sdc $sdc
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command {}
        rename ::gate_original_$command $command
    }
    if {[llength $::unmatched]} {
        gate_fail "constraints that match nothing: [join [lsort -unique $::unmatched] {, }]"
    }
    puts "gate: every constraint of $sdc matches"
}

proc gate_constrained_endpoints {} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
    puts $report
    if {[regexp -nocase {unconstrained|unclocked|no clock|loop} $report]} {
        gate_fail "check_setup reports gaps in the constraints"
    }
    puts "gate: every endpoint is constrained"
}

proc gate_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            gate_fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            gate_fail "macro $name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            gate_fail "macro $name is off the manufacturing grid"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                gate_fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "gate: [expr {[llength $boxes] / 5}] macros fixed, inside the core, on grid and apart"
}

# Before legal placement only the grid's own shapes are judged (-floorplanning).
proc gate_supplies {{legal 0}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
                incr open
            }
        }
    }
    if {$open} { gate_fail "$open supply pins are not connected" }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            set options [expr {$legal ? {} : {-floorplanning}}]
            if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
                gate_fail "supply net [$net getName] is not one connected grid: $message"
            }
        }
    }
    puts "gate: every supply pin is on its net, and each supply net is one grid"
}
