# A hand-off SDC read on its own in a fresh timing session, against the
# hand-off netlist and views of the same folder, at the slow corner
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set sdc $::env(CHECK_SDC)
source flow/$level.settings.tcl
set faults {}

# The file stands alone: nothing sourced, no procedure of ours, no path of
# this machine. The mode's own SDC, read to list its unconstrained endpoints,
# is exempt.
if {![info exists ::env(BASE_OUT)]} {
    set file [open $sdc]
    set text [read $file]
    close $file
    foreach {pattern what} {
        {(?n)^\s*source\s}                         "sources another file"
        {at_mean_arrival|mean_clock_arrival}       "calls a procedure that only our sessions define"
        {(?n)(^|[\s\{\"])/(opt|work|var|tmp|home|usr|root)/} "names a path of this machine"
        {(?n)^\s*(set|if|foreach|proc)\s}          "holds Tcl beyond SDC commands"
    } {
        if {[regexp $pattern $text]} {
            lappend faults "$sdc $what"
        }
    }
}

# libraries of the slow corner, the SRAMs and the hardened blocks' hand-off views
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] {
            read_liberty $path
        }
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $hard_blocks {
    read_liberty $views/../$block/${block}_slow.lib
}
read_verilog $views/$level.v
link_design $level
read_spef $views/${level}_slow.spef

# every message while the SDC is read is a fault
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
if {$failed} {
    lappend faults "read_sdc stopped: $result"
}
foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        lappend faults "read_sdc: $line"
    }
}

# Every finding of check_setup is a fault, but for endpoints that the mode's
# own SDC leaves unconstrained in this timer as well: it stops the clock at a
# clock gate whose test enable is held high, as in shift mode.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup [sta::redirect_string_end]
set base {}
if {[info exists ::env(BASE_LIST)]} {
    set file [open $::env(BASE_LIST)]
    foreach name [split [read $file] \n] {
        dict set base $name 1
    }
    close $file
}
# A spare flop's clock pin is held low by its cluster's tie cell, so it is
# unclocked on purpose; any other unclocked register pin is a fault.
proc held_by_tie {name} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    expr {$driver ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]}
}
set unconstrained {}
set tied {}
set heading ""
foreach line [split $setup \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning} $line]} {
        set heading $line
        if {![string match "*unconstrained endpoints*" $heading] && ![string match "*unclocked register*" $heading]} {
            lappend faults "check_setup: $line"
        }
        continue
    }
    set name [string trim $line]
    if {[string match "*unconstrained endpoints*" $heading]} {
        lappend unconstrained $name
        if {![dict exists $base $name]} {
            lappend faults "check_setup: unconstrained endpoint $name"
        }
    } elseif {[string match "*unclocked register*" $heading] && [held_by_tie $name]} {
        lappend tied $name
    } elseif {[string match "*unclocked register*" $heading]} {
        lappend faults "check_setup: unclocked register pin $name"
    } else {
        lappend faults "check_setup: $name"
    }
}
if {[info exists ::env(BASE_OUT)]} {
    if {$failed} {
        puts "check_sdc: $sdc could not be read: $result"
        exit 1
    }
    set file [open $::env(BASE_OUT) w]
    puts $file [join $unconstrained \n]
    close $file
    puts "check_sdc: $sdc leaves [llength $unconstrained] endpoints unconstrained, listed in $::env(BASE_OUT)"
    exit 0
}

puts "check_sdc: $sdc on $views/$level.v, [llength [get_cells *]] cells, [llength [all_clocks]] clocks, [llength [get_ports *]] ports"
puts [format "check_sdc: worst setup slack %.1f ps, worst hold slack %.1f ps at the slow corner" \
    [worst_slack -max] [worst_slack -min]]
puts "check_sdc: [llength $tied] register clock pins held by a tie cell (spare flops)"
puts "check_sdc: [llength $unconstrained] unconstrained endpoints, [expr {[llength $unconstrained] ? "each unconstrained under the mode's own SDC too" : "none"}]"
foreach fault [lrange $faults 0 29] {
    puts "FAULT $fault"
}
if {[llength $faults] > 30} {
    puts "FAULT ... and [expr {[llength $faults] - 30}] more"
}
puts "check_sdc: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
exit [expr {[llength $faults] > 0}]
