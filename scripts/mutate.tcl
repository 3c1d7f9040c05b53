# A copy of a netlist with one cell changed, as a bad input for a check
# usage: tclsh scripts/mutate.tcl gate|scan_enable NETLIST COPY
#        tclsh scripts/mutate.tcl reset RTL_FILE COPY REGISTER
# gate: the first AND2 becomes an OR2 of the same strength and Vt.
# scan_enable: the scan enable of the first scan flop is tied low.
# reset: the first constant assignment of REGISTER, its reset, is dropped.
# mutation.txt beside the copy names the change.
lassign $argv kind netlist copy register

set source [open $netlist]
set text [read $source]
close $source

switch $kind {
    gate {
        if {![regexp -indices -line {^ AND2x\d+_ASAP7_75t_(R|L|SL) (\S+) } $text match]} {
            error "mutate: no AND2 cell in $netlist"
        }
        lassign $match first last
        set line [string range $text $first $last]
        regexp {^ (AND2x\S+) (\S+) } $line -> master instance
        set text [string replace $text $first $last [string map {AND2x OR2x} $line]]
        set change "$instance changed from $master to [string map {AND2x OR2x} $master]"
    }
    scan_enable {
        if {![regexp -indices {\n (SDFH\S+) (\\\S+ |\S+) \([^;]*?(\.SE\([^()]*\))} $text match - - pin]} {
            error "mutate: no scan flop with an SE pin in $netlist"
        }
        regexp {\n (SDFH\S+) (\\\S+ |\S+) \(} [string range $text {*}$match] -> master instance
        set text [string replace $text {*}$pin ".SE(1'b0)"]
        set change "scan enable of [string trim $instance] ($master) tied low"
    }
    reset {
        if {![regexp -indices -line "^\\s*$register\\s*<=\\s*\\d+'(b|h|d)\\w+;\\s*\n" $text match]} {
            error "mutate: no constant assignment of $register in $netlist"
        }
        set text [string replace $text {*}$match ""]
        set change "reset of $register removed"
    }
    default {
        error "mutate: unknown kind $kind"
    }
}

set output [open $copy w]
puts -nonewline $output $text
close $output

set note [open [file join [file dirname $copy] mutation.txt] w]
puts $note "bad input: $change in a copy of $netlist"
close $note
puts "mutate: $change in $copy"
