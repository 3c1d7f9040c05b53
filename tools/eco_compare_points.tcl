# The registers that the ECO changes, from the comparison's report
# usage: tclsh tools/eco_compare_points.tcl WORK_DIR OUT
package require json

lassign $argv work out
set exit_code [string trim [exec cat $work/exit_code]]
set file [open $work/report.json]
set report [json::json2dict [read $file]]
close $file

# Exit 0 is no difference and exit 1 a list of them. Anything else, a list cut
# short or a point left undecided means that some change may be missing.
set comparison [dict get $report comparison]
set diagnosis [dict get $report diagnosis]
if {$exit_code ni {0 1} || [dict get $report exit_code] != $exit_code} {
    error "eco compare: the checker ended with exit $exit_code ([dict get $report verdict]): [dict get $report why]"
}
if {[dict get $comparison compare_points_compared] != [dict get $comparison compare_points_comparable]} {
    error "eco compare: [dict get $comparison compare_points_compared] of [dict get $comparison compare_points_comparable] points compared"
}
if {[dict get $comparison differences_truncated] || [dict get $diagnosis undecided] != 0} {
    error "eco compare: the list of differences is incomplete"
}

# A register's next state is named REGISTER:data; an output port or an input
# pin of a macro or block is named as it stands.
set lines {}
set points {}
foreach difference [dict get $comparison differences] {
    set golden [dict get $difference golden]
    if {[dict get $difference candidate] ne $golden || [string match *:* [regsub {:data$} $golden {}]]} {
        error "eco compare: a difference at '$golden' / '[dict get $difference candidate]', which names no register, port or pin"
    }
    if {[regexp {^(.+):data$} $golden -> register]} {
        lappend lines "changed $register"
    } else {
        lappend points "point $golden"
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
