# Clock tree, then setup and hold repair at the slow and fast corners
source flow/load.tcl
source flow/checks.tcl
set block [ord::get_db_block]

set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# The tree builder gives SRAM clock pins a tree of their own, clocked well
# before the registers that feed them. They wait off the tree, and each gets a
# leaf buffer of its own once it stands (below). Where a clock gate drives the
# SRAM, the gate's clock input waits instead, and the gate takes the place of
# that buffer.
proc sram_clock_gate {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} { return $inst }
    }
    return ""
}

set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set pin [$inst findITerm $sram_clock_pin]
    set gate [sram_clock_gate $pin]
    if {$gate ne ""} { set pin [$gate findITerm CLK] }
    dict set sram_clocks $inst [list [$pin getNet] $gate]
    $pin disconnect
}

set tree_options {}
if {[llength $clock_buffers]} {
    lappend tree_options -buf_list $clock_buffers -root_buf [lindex $clock_buffers end]
}
if {[info procs clock_tree_limits] ne ""} {
    lappend tree_options {*}[clock_tree_limits $clock_max_skew $clock_max_slew]
}
clock_tree_synthesis {*}$tree_options
report_cts -out_file $results/reports/cts.rpt

# leaf nets below a clock net that reach register clock pins uninverted,
# through the tree's buffers and inverters only, never through a clock gate
proc register_leaves {root} {
    set leaves {}
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[regexp {^(SDFH|DFF)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet] [expr {$inverted ^ [regexp {INV} $name]}]
                    }
                }
            }
        }
        if {$registers && !$inverted} { lappend leaves $net }
    }
    return $leaves
}

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM is clocked by a copy of the leaf buffer whose registers lie nearest
# to its clock pin, fed from the same net and placed beside the pin, so that it
# sees the registers' arrival without their leaf's load and wire.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $results/reports/sram_clocks.rpt w]
dict for {inst entry} $sram_clocks {
    lassign $entry root gate
    set pin [$inst findITerm $sram_clock_pin]
    lassign [centre [$pin getBBox]] pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [register_leaves $root] {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre [[$iterm getInst] getBBox]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "cts: no register leaf below [$root getName] for [$inst getName]" }

    set leaf_buffer ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    set feed ""
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
    }
    if {$gate ne ""} {
        # The wrapper's gate is the kit's smallest, too weak for the macro's
        # clock pin (386 ps of slew); it takes the size of a leaf buffer.
        $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
        # The macro wants 50 ps of hold at its inputs, which registers on the
        # same branch do not give, and its read has the cycle's longest path.
        # Its gate is fed one buffer further up the tree, so that it clocks
        # the macro that much ahead of the registers around it.
        set feed_driver [driver_of_net $feed]
        set source "beside [$leaf_buffer getName]"
        if {$sram_clock_ahead && $feed_driver ne "" && [string match BUF* [[$feed_driver getMaster] getName]]} {
            foreach iterm [$feed_driver getITerms] {
                if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
            }
            set source "beside [$feed_driver getName], one buffer above [$leaf_buffer getName]"
        }
        [$gate findITerm CLK] connect $feed
        $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        puts $report "[$inst getName]: clock gate [$gate getName] fed $source, whose nearest register is [format %.1f [expr {$best_distance / double($dbu)}]] um from the SRAM's clock pin"
        continue
    }
    set name "[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]clock"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $feed }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $pin connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts $report "[$inst getName]: [$buffer getName] ([[$leaf_buffer getMaster] getName]) beside the pin, a copy of [$leaf_buffer getName], whose nearest register is [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}
close $report
puts [exec cat $results/reports/sram_clocks.rpt]
detailed_placement

# clock arrival at a pin, midway between early and late, as sign-off counts it
proc clock_pin_arrival {name corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [sta::find_pin $name] }
    if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at $name"
    }
    expr {($early + $late) / 2}
}

# register clock pins below a net, through the tree's buffers
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins "[$inst getName]/CLK"
        } elseif {[string match BUF* $master]} {
            lappend pins {*}[registers_below [[$inst findITerm Y] getNet]]
        }
    }
    return $pins
}

# Branches of the tree. The tree builder balances a clock gate's branch
# against the rest of the tree coarsely: gates with a subtree of their own, or
# several on one leaf, clocked their registers up to 35 ps after the mean at
# SS, and a whole buffer further up the tree clocked them 20 ps before it.
# Some leaves strung below other leaves came out as late.
proc branch_deviation {pins mean} {
    set times [lmap pin $pins {expr {[clock_pin_arrival $pin slow] - $mean}}]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# worst clock slew at a net's loads and at the registers of the branch
proc branch_slew {net pins} {
    set slew 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    foreach pin $pins {
        set slew [expr {max($slew, [get_property [sta::find_pin $pin] slew_max])}]
    }
    return $slew
}

# nets of a clock's tree, from its port through buffers only
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

# a net that drives register clock pins alone
proc leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

proc branch_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

proc branch_output {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm GCLK] }
    return [$inst findITerm Y]
}

proc try_branch {inst net master pins mean} {
    set clock_pin [branch_input $inst]
    $clock_pin disconnect
    $clock_pin connect $net
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    lassign [branch_deviation $pins $mean] low high
    list [expr {max($high, -$low)}] [branch_slew $net $pins] $low $high
}

# Each branch keeps the net, among those within reach, and then the size that
# bring its pins nearest the mean, without more clock slew than allowed. Nets
# that feed an SRAM's gate take no new load.
proc balance_branch {inst pins sizes mean nets slew_limit reach} {
    global sram_feeds
    set leaf_net [[branch_input $inst] getNet]
    set below [tree_nets [[branch_output $inst] getNet]]
    set original [[$inst getMaster] getName]
    lassign [centre [$inst getBBox]] x y
    lassign [branch_deviation $pins $mean] earliest latest
    set best [list [expr {max($latest, -$earliest)}] $leaf_net $original $earliest $latest]
    foreach entry $nets {
        lassign $entry net net_x net_y
        if {abs($net_x - $x) + abs($net_y - $y) > $reach || $net in $below} continue
        if {[dict exists $sram_feeds [$net getName]] && $net ne $leaf_net} continue
        lassign [try_branch $inst $net $original $pins $mean] deviation slew low high
        if {$slew <= $slew_limit && $deviation < [lindex $best 0]} {
            set best [list $deviation $net $original $low $high]
        }
    }
    set net [lindex $best 1]
    if {[dict exists $sram_feeds [$net getName]]} { set sizes [list $original] }
    foreach master $sizes {
        lassign [try_branch $inst $net $master $pins $mean] deviation slew low high
        if {$slew <= $slew_limit && $deviation < [lindex $best 0]} {
            set best [list $deviation $net $master $low $high]
        }
    }
    lassign $best deviation net master low high
    try_branch $inst $net $master $pins $mean
    format "%s (%d pins): %.1f to %.1f ps from the mean at SS as %s on %s, now %.1f to %.1f as %s on %s" \
        [$inst getName] [llength $pins] $earliest $latest $original [$leaf_net getName] $low $high $master [$net getName]
}

if {[info exists clock_branch_window]} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set report [open $results/reports/clock_branches.rpt w]
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} continue
        set found [dict get [::clock_arrival::sinks [get_name $clock]] slow]
        set times {}
        dict for {pin latency} $found {
            if {[get_property [$pin instance] ref_name] in $macros} continue
            lappend times $latency
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set nets {}
        foreach net [tree_nets [[$block findBTerm [get_name $clock]] getNet]] {
            set driver [driver_of_net $net]
            if {$driver ne ""} { lappend nets [list $net {*}[centre [$driver getBBox]]] }
        }

        # SRAM gates first, each that clocks its SRAM after the registers'
        # mean. Those fed from far up the tree clocked their SRAMs up to 36 ps
        # after it at SS, and each of their inputs then took hold buffers, on
        # the paths of the read-modify-write as well. A gate may try any net
        # nearer than its own feed, and keep the macro's clock slew that it has.
        set sram_feeds {}
        dict for {macro entry} $sram_clocks {
            lassign $entry root gate
            if {$gate eq ""} continue
            set pin "[$macro getName]/$sram_clock_pin"
            if {[get_name [lindex [get_property [sta::find_pin $pin] clocks] 0]] ne [get_name $clock]} continue
            lassign [branch_deviation [list $pin] $mean] earliest latest
            if {$latest <= 0} continue
            set slew [expr {max($clock_max_slew, [branch_slew [[$gate findITerm CLK] getNet] [list $pin]])}]
            lassign [centre [$gate getBBox]] x y
            lassign [centre [[driver_of_net [[$gate findITerm CLK] getNet]] getBBox]] feed_x feed_y
            set reach [expr {max($clock_branch_reach * $dbu, abs($feed_x - $x) + abs($feed_y - $y))}]
            puts $report [balance_branch $gate [list $pin] $clock_gate_sizes $mean $nets $slew $reach]
        }

        # Nets that feed an SRAM's gate or buffer take no new load, so that
        # the SRAM clocks stay where they are. An SRAM gate far from its feed
        # follows any change of that net's wires at global route: with the
        # gates around them moved, four SRAMs came 10 to 14 ps later there,
        # and their inputs took about 600 more hold buffers.
        dict for {macro entry} $sram_clocks {
            set driver [driver_of_net [[$macro findITerm $sram_clock_pin] getNet]]
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { dict set sram_feeds [[$iterm getNet] getName] 1 }
            }
        }

        # then the gates and leaves of the registers
        set branches {}
        foreach entry $nets {
            foreach iterm [[lindex $entry 0] getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set sizes $clock_gate_sizes
                } elseif {[string match BUF* $master]} {
                    set sizes $clock_buffers
                } else {
                    continue
                }
                set pins [registers_below [[branch_output $inst] getNet]]
                if {![llength $pins]} continue
                if {[string match BUF* $master] && ![leaf_net [[branch_output $inst] getNet]]} continue
                lassign [branch_deviation $pins $mean] earliest latest
                set worst [expr {max($latest, -$earliest)}]
                if {$worst > $clock_branch_window} {
                    lappend branches [list $worst $inst $pins $sizes]
                }
            }
        }
        foreach branch [lsort -real -decreasing -index 0 $branches] {
            lassign $branch worst inst pins sizes
            puts $report [balance_branch $inst $pins $sizes $mean $nets $clock_max_slew [expr {$clock_branch_reach * $dbu}]]
        }
    }

    # tree buffers left without loads go
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            puts $report "[$inst getName]: removed, no loads left"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    close $report
    puts [exec cat $results/reports/clock_branches.rpt]
}

source flow/scan_restitch.tcl
if {[info exists early_port_registers]} {
    source flow/port_registers.tcl
}

# New cells take their supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The SDC is read again with the tree built, so that port budgets count from
# the registers' mean arrival. Scan enable is freed in the layout, so that hold
# is repaired on the shift paths too; sign-off holds it per mode.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

set stage cts_before_repair
source flow/report_timing.tcl

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_design
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
gate_supplies 1

estimate_parasitics -placement
set stage cts
source flow/report_timing.tcl
report_clock_skew -digits 1 > $results/reports/cts_skew.rpt

write_db $results/8_cts.odb
write_def $results/8_cts.def
