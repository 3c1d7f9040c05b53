# Cell targets of release 1.3 that sign-off does not judge, read from a level's
# cell class report (flow/cell_classes.tcl): placed standard cells with the spare
# cells apart, and the buffers that hold and setup repair added.
#   tclsh scripts/check_release_targets.tcl LEVEL CELL_CLASS_REPORT REPORT
# Power, clock skew and the slack margins of the release are bounds in each
# level's sign-off configuration ([[goal]]), which sign-off judges.
lassign $argv level classes report_file
if {$level eq "" || $report_file eq ""} {
    puts "check_release_targets: usage: LEVEL CELL_CLASS_REPORT REPORT"
    exit 1
}

# the class line of the report and its most for each level
set targets {
    pve_lane {{of them spares apart} 42000 {hold buffers} 1500}
    pve_top  {{of them spares apart} 44500 {setup and slew repair buffers} 10000}
}
if {![dict exists $targets $level]} {
    puts "check_release_targets: no targets for $level"
    exit 1
}
if {![file exists $classes]} {
    puts "check_release_targets: no cell class report $classes"
    exit 1
}

# every line of the report is a class and its count, or one of the known
# trailing notes; anything else stops the check
set counts {}
set in [open $classes]
set header [gets $in]
if {![regexp {^class\s+cells$} $header]} {
    puts "check_release_targets: $classes does not start with the class header"
    exit 1
}
while {[gets $in line] >= 0} {
    if {[regexp {^(.*\S)\s+([0-9]+)$} $line -> class count]} {
        if {[dict exists $counts $class]} {
            puts "check_release_targets: $class twice in $classes"
            exit 1
        }
        dict set counts $class $count
    } elseif {[regexp {^(hold buffer chains |other added cells, first names: )} $line]} {
        continue
    } else {
        puts "check_release_targets: unread line in $classes: $line"
        exit 1
    }
}
close $in

set lines [list "release targets of $level, read from $classes"]
set misses 0
foreach {class most} [dict get $targets $level] {
    if {![dict exists $counts $class]} {
        puts "check_release_targets: no line '$class' in $classes"
        exit 1
    }
    set count [dict get $counts $class]
    if {$count > $most} {
        lappend lines "MISS: $class $count, at most $most"
        incr misses
    } else {
        lappend lines "$class $count, at most $most: met"
    }
}
lappend lines [expr {$misses ? "check_release_targets: FAIL, $misses targets missed" : "check_release_targets: PASS"}]
puts [join $lines \n]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
exit [expr {$misses ? 1 : 0}]
