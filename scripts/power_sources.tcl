# Feed points of the top's supply nets under the chip's bump array, as sign-off's [power] sources
source flow/load.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# bump array over the block: VDD and VSS alternate as a checkerboard
set bump_pitch 43.2
set pad_size 21.6
set feed_layer M9
set points_per_strap 5

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# The array is centred on the die, so that the outer pads keep equal margins,
# and only pads that lie wholly inside the die are counted.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set first_x [expr {[um [$die xMin]] + ($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {[um [$die yMin]] + ($die_height - ($rows - 1) * $bump_pitch) / 2}]

# straps of each net on the feed layer, as {x_min x_max y_min y_max} in um
set layer [[ord::get_db_tech] findLayer $feed_layer]
foreach name {VDD VSS} {
    set straps($name) {}
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "power sources: the database has no net $name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lappend straps($name) [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
        }
    }
    if {[llength $straps($name)] == 0} {
        error "power sources: $name has no straps on $feed_layer"
    }
    set pads($name) {}
    set points($name) {}
}

# The columns then move by less than half a strap pitch, so that each sits
# over the middle of a VDD and VSS pair of straps and every pad covers the
# same straps of its net.
set pair_middles {}
foreach strap $straps(VDD) {
    lassign $strap x_min x_max
    set vdd_x [expr {($x_min + $x_max) / 2}]
    set nearest ""
    foreach other $straps(VSS) {
        set vss_x [expr {([lindex $other 0] + [lindex $other 1]) / 2}]
        if {$nearest eq "" || abs($vss_x - $vdd_x) < abs($nearest - $vdd_x)} { set nearest $vss_x }
    }
    lappend pair_middles [expr {($vdd_x + $nearest) / 2}]
}
set shift ""
foreach middle $pair_middles {
    set offset [expr {$middle - $first_x}]
    if {$shift eq "" || abs($offset) < abs($shift)} { set shift $offset }
}
set first_x [expr {$first_x + $shift}]
if {$first_x - $pad_size / 2 < [um [$die xMin]] || $first_x + ($columns - 1) * $bump_pitch + $pad_size / 2 > [um [$die xMax]]} {
    error "power sources: the moved columns put pads past the die's edge"
}

# Each pad feeds the straps of its own net that lie wholly under it, at
# points spread along the strap within the pad.
set half [expr {$pad_size / 2}]
set step [expr {$pad_size / $points_per_strap}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        set landed 0
        foreach strap $straps($name) {
            lassign $strap x_min x_max y_min y_max
            if {$x_min < $x - $half || $x_max > $x + $half} continue
            if {$y_max < $y + $half || $y_min > $y - $half} continue
            set strap_x [expr {($x_min + $x_max) / 2}]
            for {set point 0} {$point < $points_per_strap} {incr point} {
                set point_y [expr {$y - $half + ($point + 0.5) * $step}]
                lappend points($name) [format {["%s", %.3f, %.3f]} $feed_layer $strap_x $point_y]
            }
            incr landed
        }
        if {$landed == 0} {
            error [format "power sources: the %s pad at (%.2f, %.2f) lands on no %s strap" $name $x $y $feed_layer]
        }
        lappend pads($name) [list $x $y $landed]
    }
}

set out [open $::env(OUT) w]
puts $out "# Written by scripts/power_sources.tcl from [file tail $::env(IN_DB)]: do not edit."
puts $out [format "# Die %.3f x %.3f um, bumps at %.1f um as a checkerboard of VDD and VSS, %.1f um pads," \
    $die_width $die_height $bump_pitch $pad_size]
puts $out [format "# columns moved by %.3f um onto the middle of a strap pair, %d points on each %s strap of the pad's net under the pad." \
    $shift $points_per_strap $feed_layer]
puts $out {[power]}
foreach name {VDD VSS} {
    set strap_counts {}
    foreach pad $pads($name) { lappend strap_counts [lindex $pad 2] }
    puts $out "# $name: [llength $pads($name)] pads, straps under each: [lsort -unique -integer $strap_counts]"
    puts $out "sources.$name = \["
    foreach point $points($name) {
        puts $out "    $point,"
    }
    puts $out "\]"
    puts "power sources: $name [llength $pads($name)] pads, [llength $points($name)] points"
}
close $out
