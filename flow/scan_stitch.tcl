# Scan chains stitched by location after a first global placement
# A chain takes a band of the core and runs west along its upper half and back
# east along its lower half, so that both its ends lie near the lane's scan pins.
source flow/load.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

global_placement -density $place_density -skip_io

# the clock port behind a flop, through clock gates and buffers
proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# columns of one half band, east to west or west to east, alternating up and down
proc column_order {flops westward} {
    global scan_column_width dbu
    set width [expr {round($scan_column_width * $dbu)}]
    set entries {}
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend entries [list [expr {$x / $width}] $y $inst]
    }
    set columns [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]]
    if {$westward} { set columns [lreverse $columns] }
    set order {}
    set upward 0
    foreach column $columns {
        set members [lsort -integer -index 1 [lsearch -all -inline -index 0 $entries $column]]
        if {!$upward} { set members [lreverse $members] }
        lappend order {*}[lmap entry $members {lindex $entry 2}]
        set upward [expr {!$upward}]
    }
    return $order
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

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# scan_out ports are tied low in the RTL; the tie goes and the port takes the last flop
proc drive_port {name net} {
    global block
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]]} return
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
}

# scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [flop_clock $inst]
    if {![dict exists $scan_chain_map $clock]} { error "scan: [$inst getName] is on clock '$clock', which has no chains" }
    dict lappend by_clock $clock $inst
}

set report [open $results/reports/scan_chains.rpt w]
dict for {clock chains} $scan_chain_map {
    if {![dict exists $by_clock $clock]} { error "scan: no scan flop on clock $clock" }
    set flops [lsort -integer -index 1 [lmap inst [dict get $by_clock $clock] {list $inst [lindex [centre $inst] 1]}]]
    set flops [lmap entry $flops {lindex $entry 0}]
    set count [llength $chains]
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set band [lrange $flops $first $last]
        set half [expr {[llength $band] / 2}]
        set order [concat [column_order [lrange $band $half end] 1] [column_order [lrange $band 0 [expr {$half - 1}]] 0]]

        set index [lindex $chains $k]
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }
        drive_port "scan_out\[$index\]" $previous
        puts $report "chain $index clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    }
}
close $report
puts [exec cat $results/reports/scan_chains.rpt]

write_db $results/5_scan_stitch.odb
write_def $results/5_scan_stitch.def
