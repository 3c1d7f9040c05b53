# Scan chains stitched again in the order of the built clock tree

# The shift paths are timed on the built tree, with scan enable freed.
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc inst_centre {inst} {
    centre [$inst getBBox]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Spare flops stay off the chains, their clock and scan pins held by a tie cell.
proc spare_flop {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {![string match spare_* [$inst getName]] || $net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

# clock arrival at a flop, midway between early and late at the fast corner
proc clock_arrival {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    with_output_to_variable text { report_arrival -scene fast -digits 2 $pin }
    if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan: no clock arrival at [$inst getName]/CLK"
    }
    expr {($early + $late) / 2}
}

# Shift paths between flops: how many have less hold slack than repair keeps,
# the worst slack, and the chains' wire from flop to flop.
proc shift_summary {} {
    global block hold_margin
    set short 0
    set worst ""
    set wire 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set driver [driver_of [[$inst findITerm SI] getNet]]
        if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SI"]
        set slack [get_property $pin slack_min]
        if {$slack < $hold_margin} { incr short }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        set wire [expr {$wire + [distance [inst_centre $inst] [inst_centre [$driver getInst]]]}]
    }
    list $short [format %.1f $worst] [format %.0f [expr {$wire / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
set before [shift_summary]

# Clock tree, from each chained clock's port. Two flops on one leaf buffer
# share all of their clock path but the last wire, so the common-path credit
# takes up their skew and the shift path between them needs no hold buffer.
# Between far branches it mostly does, so each branch is chained whole.
set children {}
set leaf_flops {}
proc walk_tree {net} {
    global children leaf_flops
    set flops {}
    set below {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend below [$output getNet] }
            }
        }
    }
    dict set leaf_flops $net $flops
    dict set children $net $below
    foreach child $below { walk_tree $child }
}

# every flop below a net, for the branches' centres
proc flops_below {net} {
    global children leaf_flops
    set flops [dict get $leaf_flops $net]
    foreach child [dict get $children $net] { lappend flops {*}[flops_below $child] }
    return $flops
}

proc mean_centre {flops} {
    set x 0.0
    set y 0.0
    foreach inst $flops {
        lassign [inst_centre $inst] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
    }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# One leaf's flops, nearest first from where the chain stands, then shortened
# by reversing stretches of the path (2-opt) with its first flop kept. Their
# order costs little hold, since they share the leaf buffer.
proc leaf_path {flops} {
    global here
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $flops]} {incr i} {
            set gap [distance $here [inst_centre [lindex $flops $i]]]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $i
                set best_distance $gap
            }
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $inst
        set here [inst_centre $inst]
    }

    set points [lmap inst $order {inst_centre $inst}]
    set last [expr {[llength $order] - 1}]
    set shorter 1
    while {$shorter} {
        set shorter 0
        for {set i 0} {$i < $last - 1} {incr i} {
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set a [lindex $points $i]
                set b [lindex $points [expr {$i + 1}]]
                set c [lindex $points $j]
                set old [distance $a $b]
                set new [distance $a $c]
                if {$j < $last} {
                    set d [lindex $points [expr {$j + 1}]]
                    set old [expr {$old + [distance $c $d]}]
                    set new [expr {$new + [distance $b $d]}]
                }
                if {$new < $old} {
                    set first [expr {$i + 1}]
                    set points [lreplace $points $first $j {*}[lreverse [lrange $points $first $j]]]
                    set order [lreplace $order $first $j {*}[lreverse [lrange $order $first $j]]]
                    set shorter 1
                }
            }
        }
    }
    set here [lindex $points end]
    return $order
}

# A net's own flops and each branch below it are visited whole, nearest
# centre first, so that the chain leaves a branch only once.
proc tree_path {net} {
    global children leaf_flops here
    set groups {}
    if {[llength [dict get $leaf_flops $net]]} {
        lappend groups [list leaf [mean_centre [dict get $leaf_flops $net]] {}]
    }
    foreach child [dict get $children $net] {
        set flops [flops_below $child]
        if {[llength $flops]} { lappend groups [list branch [mean_centre $flops] $child] }
    }
    set order {}
    while {[llength $groups]} {
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $groups]} {incr i} {
            set gap [distance $here [lindex $groups $i 1]]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $i
                set best_distance $gap
            }
        }
        lassign [lindex $groups $best] kind - child
        set groups [lreplace $groups $best $best]
        if {$kind eq "leaf"} {
            lappend order {*}[leaf_path [dict get $leaf_flops $net]]
        } else {
            lappend order {*}[tree_path $child]
        }
    }
    return $order
}

# Chain ends, found before any pin moves: the net that feeds the first scan
# input behind the scan_in port and its buffers, and the pin nearest the last
# flop on the way back from the scan_out port.
proc chain_start {index} {
    global block
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    error "scan: no scan input behind scan_in\[$index\]"
}

proc chain_end {index} {
    global block
    set sink [$block findBTerm "scan_out\[$index\]"]
    set net [$sink getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $sink }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
        # A buffer that also drives logic stays on the old flop's output, and
        # only the way on to the port moves. Moving the buffer took a bridge
        # register's feedback to another flop at the top.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} { return $sink }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    error "scan: no scan flop behind scan_out\[$index\]"
}

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc connect_sink {sink net} {
    $sink disconnect
    $sink connect $net
}

# Buffers that repair put on the old shift paths and that now drive nothing
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set driver [driver_of $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::removed_buffers
    if {$input ne "NULL"} { remove_unloaded $input }
}

# flops of each clock in tree order, cut into its chains
set on_chain {}
set plans {}
dict for {clock chains} $scan_chain_map {
    set root [[$block findBTerm $clock] getNet]
    walk_tree $root
    set here [centre [[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getBBox]]
    set flops [tree_path $root]
    foreach inst $flops {
        if {[dict exists $on_chain [$inst getName]]} { error "scan: [$inst getName] is reached from two clocks" }
        if {[regexp {\.stage1\M} [$inst getName]]} { error "scan: [$inst getName] is a synchroniser's first stage" }
        dict set on_chain [$inst getName] $clock
    }
    set count [llength $chains]
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
        set index [lindex $chains $k]
        set order [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        lappend plans [list $clock $index [chain_start $index] [chain_end $index] $order]
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]] && ![spare_flop $inst]} {
        error "scan: [$inst getName] is below no chained clock"
    }
}

# rewire
set old_nets {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [spare_flop $inst]} continue
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} { dict set old_nets [[$iterm getNet] getName] [$iterm getNet] }
    $iterm disconnect
}
foreach plan $plans {
    lassign $plan clock index previous sink order
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set old [$sink getNet]
    connect_sink $sink $previous
    if {$old ne "NULL"} { dict set old_nets [$old getName] $old }
}
set removed_buffers 0
dict for {name net} $old_nets {
    if {[$block findNet $name] ne "NULL"} { remove_unloaded $net }
}

# report
estimate_parasitics -placement
set after [shift_summary]
set report [open $results/reports/scan_chains.rpt w]
foreach plan $plans {
    lassign $plan clock index - - order
    set arrivals [lmap inst $order {clock_arrival $inst}]
    puts $report [format "chain %d clock %s flops %d first %s last %s arrival at FF %.1f to %.1f ps" \
        $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
foreach {label figures} [list "stitched by location" $before "stitched by the tree" $after] {
    lassign $figures short worst wire
    puts $report [format "%-21s shift paths under the %s ps hold margin %5d, worst hold slack %6s ps, chain wire %6s um" \
        $label $hold_margin $short $worst $wire]
}
puts $report "repair buffers taken off the old shift paths: $removed_buffers"
close $report
puts [exec cat $results/reports/scan_chains.rpt]
