# Registers behind the block's own inputs, clocked ahead of the mean arrival
#
# The inputs' minimum delay is 0 from the registers' mean clock arrival, and
# the early reference and the late capture take the 5% OCV apart by about
# 25 ps at FF. A register that the tree clocks after the mean needs hold
# buffers in front of it, on the same path whose setup the input budget
# squeezes. Each leaf's port registers get a leaf buffer of their own, fed
# from the net above the old leaf and sized so that they arrive at least 5 ps
# before the mean at FF where a size reaches that, else as early as one leaf
# can. Hold repair pads the rest.
#
# Release 1.1 hung such registers on the net above their leaf instead. That
# clocked them a whole buffer early, about 30 ps at SS, and set the top's
# clock skew on its own (44.6 ps at release 1.2).
set ahead_of_mean 5
set late_corner fast
set skew_corner slow
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# mean arrival of each clock's registers at each corner, and each register's
proc register_arrivals {} {
    set arrivals {}
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} continue
        dict for {corner found} [::clock_arrival::sinks [get_name $clock]] {
            set pins {}
            dict for {pin latency} $found {
                if {[get_property [$pin instance] ref_name] in $::macros} continue
                dict set pins [string map {\\ {}} [get_full_name $pin]] $latency
            }
            dict set arrivals [get_name $clock] $corner $pins
        }
    }
    return $arrivals
}

proc clock_of_pin {arrivals corner name} {
    dict for {clock corners} $arrivals {
        if {[dict exists $corners $corner $name]} { return $clock }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain {name} {
    string map {\\ {}} $name
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

set arrivals [register_arrivals]
set means {}
dict for {clock by_corner} $arrivals {
    dict for {corner_name pins} $by_corner {
        dict set means $clock $corner_name [::clock_arrival::mean $pins]
    }
}

# Registers to clock earlier, grouped by their leaf buffer. Behind a clock
# gate the gate itself moves, once for all its registers, and never past
# another gate; its registers are the ones measured.
set report [open $results/reports/port_registers.rpt w]
set kept 0
set groups {}
set gates_seen {}
set inputs [get_ports -filter "direction == input" $early_port_registers]
foreach pin [get_fanout -from $inputs -endpoints_only] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [get_property $pin lib_pin_name] ne "D"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set measured [pin_name $clock_pin]
    set clock [clock_of_pin $arrivals $late_corner [plain $measured]]
    if {$clock eq ""} {
        incr kept
        continue
    }
    set late [expr {[dict get $arrivals $clock $late_corner [plain $measured]] - [dict get $means $clock $late_corner]}]
    if {$late <= -$ahead_of_mean} {
        incr kept
        continue
    }

    set moving $clock_pin
    set leaf [driver_inst [$clock_pin getNet]]
    if {$leaf ne "" && [string match ICG* [[$leaf getMaster] getName]]} {
        set gate_name [$leaf getName]
        if {[dict exists $gates_seen $gate_name]} {
            set key [dict get $gates_seen $gate_name]
            dict set groups $key measured [concat [dict get $groups $key measured] [list $measured]]
            continue
        }
        set moving [$leaf findITerm CLK]
        set leaf [driver_inst [$moving getNet]]
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        puts $report "[pin_name $moving]: [format %.1f $late] ps from the mean at $late_corner, kept behind [expr {$leaf eq "" ? "a port" : [$leaf getName]}]"
        incr kept
        continue
    }
    # A leaf of their own would load a net that clocks an SRAM's gate.
    if {[info exists sram_feeds] && [dict exists $sram_feeds [[input_net $leaf] getName]]} {
        puts $report "[pin_name $moving]: [format %.1f $late] ps from the mean at $late_corner, kept on [$leaf getName], whose feed clocks an SRAM"
        incr kept
        continue
    }
    set key [$leaf getName]
    if {[string match ICG* [[[$moving getInst] getMaster] getName]]} {
        dict set gates_seen [[$moving getInst] getName] $key
    }
    if {![dict exists $groups $key]} {
        dict set groups $key [dict create clock $clock moving {} measured {}]
    }
    dict set groups $key moving [lsort -unique [concat [dict get $groups $key moving] [list $moving]]]
    dict set groups $key measured [concat [dict get $groups $key measured] [list $measured]]
}

# Each group's own leaf buffer, fed from the net above the old leaf and placed
# beside it, so that the net above keeps its wires. Placed at the pins that it
# drives, one for a single register clocked that net's other registers 9 ps
# later. Sizes are tried from the weakest, which clocks the registers latest,
# until the group is early enough.
set moved 0
set early_leaves 0
dict for {leaf_name group} $groups {
    set clock [dict get $group clock]
    set leaf [$block findInst $leaf_name]
    set feed [input_net $leaf]
    set pins [dict get $group moving]
    set measured [lsort -unique [dict get $group measured]]
    set target [expr {[dict get $means $clock $late_corner] - $ahead_of_mean}]

    # The buffer and its net take different names, because a netlist cannot
    # hold a cell and a wire of one name.
    set name "[regsub -all {[^A-Za-z0-9]+} $leaf_name _]_early"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $early_leaf_buffers 0]] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }

    set chosen ""
    foreach master $early_leaf_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set latest [tcl::mathfunc::max {*}[lmap measured_pin $measured {clock_pin_arrival $measured_pin $late_corner}]]
        set slew 0
        foreach iterm $pins {
            set slew [expr {max($slew, [get_property [sta::find_pin [pin_name $iterm]] slew_max])}]
        }
        if {$slew > $clock_max_slew} continue
        set chosen $master
        if {$latest <= $target} break
    }
    if {$chosen eq ""} {
        error "port registers: no size of $name keeps the clock slew of its pins within $clock_max_slew ps"
    }
    $buffer swapMaster [[ord::get_db] findMaster $chosen]
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap measured_pin $measured {clock_pin_arrival $measured_pin $late_corner}]]
    set earliest [tcl::mathfunc::min {*}[lmap measured_pin $measured {clock_pin_arrival $measured_pin $skew_corner}]]
    puts $report [format "%s: %d clock pins on %s (%s) fed from %s, latest %.1f ps from the mean at %s, earliest %.1f ps from the mean at %s" \
        $leaf_name [llength $pins] $name $chosen [$feed getName] [expr {$latest - $target - $ahead_of_mean}] $late_corner \
        [expr {$earliest - [dict get $means $clock $skew_corner]}] $skew_corner]
    incr moved [llength $pins]
    incr early_leaves
}

# tree buffers left without loads go
dict for {leaf_name group} $groups {
    set leaf [$block findInst $leaf_name]
    if {$leaf eq "NULL"} continue
    set net [[$leaf findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
    }
}
estimate_parasitics -placement

# the registers' spread as sign-off counts it
set arrivals [register_arrivals]
foreach clock [dict keys $arrivals] {
    dict for {corner_name pins} [dict get $arrivals $clock] {
        set times [dict values $pins]
        puts $report [format "%s at %s: %d registers, mean %.1f ps, spread %.1f ps" $clock $corner_name [llength $times] \
            [::clock_arrival::mean $pins] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
}
puts $report "registers behind inputs $early_port_registers: $moved clock pins on $early_leaves leaves of their own, $kept kept"
close $report
puts [exec cat $results/reports/port_registers.rpt]
