# Standard cells under each unit of a hierarchical gate netlist
lassign $argv netlist top

set keywords {input output inout wire reg assign supply0 supply1 tri parameter localparam}
set modules {}
set in [open $netlist]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> name]} {
        dict set modules $name {}
        continue
    }
    # an instance starts with its master and name on one line
    if {[regexp {^\s+\\?([A-Za-z_][^\s(]*)\s+(\\\S+|[^\s(]+)\s*\($} $line -> master instance]} {
        if {$master in $keywords} continue
        dict lappend modules $name $master [string trimleft $instance \\]
    }
}
close $in

if {![dict exists $modules $top]} {
    puts stderr "cell_counts: no module $top in $netlist"
    exit 1
}

# leaf cells and macros below a module
proc tally {module} {
    global modules memo
    if {[info exists memo($module)]} { return $memo($module) }
    set cells 0
    set macros 0
    foreach {master instance} [dict get $modules $module] {
        if {[dict exists $modules $master]} {
            lassign [tally $master] below_cells below_macros
            incr cells $below_cells
            incr macros $below_macros
        } elseif {[string match fakeram* $master] || [dict exists $::boxes $master]} {
            incr macros
        } else {
            incr cells
        }
    }
    set memo($module) [list $cells $macros]
    return $memo($module)
}
set boxes [dict create]
foreach box [lrange $argv 2 end] { dict set boxes $box 1 }

set own_cells 0
set rows {}
foreach {master instance} [dict get $modules $top] {
    if {[dict exists $modules $master]} {
        lassign [tally $master] cells macros
        lappend rows [list $instance $master $cells $macros]
    } elseif {![string match fakeram* $master]} {
        incr own_cells
    }
}
lassign [tally $top] total_cells total_macros

puts [format "%-28s %-28s %9s %7s" instance module cells macros]
foreach row [lsort -integer -decreasing -index 2 $rows] {
    puts [format "%-28s %-28s %9d %7d" {*}$row]
}
puts [format "%-28s %-28s %9d %7s" "(top level)" $top $own_cells ""]
puts [format "%-28s %-28s %9d %7d" total $top $total_cells $total_macros]
