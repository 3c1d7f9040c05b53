# The registers that the ECO changes, from the comparison's report
# usage: tclsh tools/eco_compare_points.tcl WORK_DIR OUT
package require json

lassign $argv work out
set exit_code [string trim [exec cat $work/exit_code]]
set file [open $work/report.json]
set report [json::json2dict [read $file]]
close $file

# The job sweeps every compare point once and names each one that it can't
# prove equal: exit 0 with none left, exit 2 with the one reason points-left,
# whose objects are "differs POINT" or "open POINT". A point left open, a list
# shorter than its count, a detail that doesn't read as expected or any other
# end means that some change may be missing.
set verdict [dict get $report verdict]
set reasons [dict get $report reasons]
if {[dict get $report exit_code] != $exit_code} {
    error "eco compare: the checker exited $exit_code but its report gives [dict get $report exit_code]"
}
if {$exit_code == 0 && $verdict eq "EQUIVALENT" && ![llength $reasons]} {
    set comparison [dict get $report comparison]
    if {[dict get $comparison compare_points_compared] != [dict get $comparison compare_points_comparable]} {
        error "eco compare: [dict get $comparison compare_points_compared] of [dict get $comparison compare_points_comparable] points compared"
    }
    set left {}
} elseif {$exit_code == 2 && [llength $reasons] == 1 && [dict get [lindex $reasons 0] code] eq "points-left"} {
    set reason [lindex $reasons 0]
    set left [dict get $reason objects]
    set detail [dict get $reason detail]
    if {![regexp {^under the pairs that names give, (\d+) compare points seem to differ and (\d+) are not decided$} \
            $detail -> differing open]} {
        error "eco compare: the checker's account of the points left does not read as expected: '$detail'"
    }
    if {$open != 0 || $differing != [llength $left] || [dict get $reason objects_count] != [llength $left]} {
        error "eco compare: the list of differences is incomplete: $differing points differ and $open are not decided, [llength $left] of [dict get $reason objects_count] named"
    }
} else {
    error "eco compare: the checker ended with exit $exit_code ($verdict): [dict get $report why]"
}

# A register's next state is named REGISTER:data; an output port or an input
# pin of a macro or block is named as it stands. Registers are paired by
# name, so one name stands for both netlists.
set lines {}
set points {}
foreach object $left {
    if {![regexp {^differs (\S+)$} $object -> name] || [string match *:* [regsub {:data$} $name {}]]} {
        error "eco compare: a point left as '$object', which names no difference at a register, port or pin"
    }
    if {[regexp {^(.+):data$} $name -> register]} {
        lappend lines "changed $register"
    } else {
        lappend points "point $name"
    }
}

# Added and removed registers differ against their stand-ins; they are listed
# once, as such.
set file [open $work/registers.txt]
set kinds {}
foreach line [split [read $file] \n] {
    if {[regexp {^(added|removed) (\S+)$} $line -> kind register]} { dict set kinds $register $kind }
}
close $file
set result {}
foreach line $lines {
    set register [lindex $line 1]
    if {[dict exists $kinds $register]} continue
    lappend result $line
}
set common [llength $result]
lappend result {*}$points
dict for {register kind} $kinds {
    if {"changed $register" ni $lines} {
        error "eco compare: $kind register $register shows no difference against its stand-in"
    }
    lappend result "$kind $register"
}

set file [open $out w]
puts $file [join $result \n]
close $file
puts "eco compare: $common registers with a new next state, [llength [lsearch -all $result added*]] added, [llength [lsearch -all $result removed*]] removed, [llength $points] ports and pins with a new function"
