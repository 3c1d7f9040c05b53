# Inputs and job file of the ECO's netlist comparison: the frozen synthesized
# netlist against the new one, register by register
# usage: tclsh tools/eco_compare_job.tcl LEVEL OLD NEW WORK_DIR WALL_S THREADS LIBERTY..
package require json

lassign $argv level old new work wall threads
set libraries [lrange $argv 6 end]
set work [file normalize $work]
foreach path [list $old $new {*}$libraries] {
    if {![file exists $path]} { error "eco compare job: $path is missing" }
}

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_file {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# Synthesis names a register after its RTL name and the kind of flop that it
# was mapped from (u_cmd.mark_valid[0]$_SDFFE_PP0P_). The kind changes with the
# enable and reset logic around it, so registers are paired without it.
proc plain_names {text} {
    regsub -all -line {^(\s+\w+\s+\\\S+?)\$_[A-Z0-9_]+_(\s+\()$} $text {\1\2}
}

proc registers {text} {
    set found {}
    foreach {- master name} [regexp -all -inline -line {^\s+((?:DFF|SDF|DHL|DLL)\w+)\s+\\(\S+)\s+\($} $text] {
        dict set found $name $master
    }
    return $found
}

# every clock of the level, from its design description
set design [json::json2dict [read_file designs/$level.json]]
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]
if {![llength $clocks]} { error "eco compare job: designs/$level.json names no clock" }

set old_text [plain_names [read_file $old]]
set new_text [plain_names [read_file $new]]
set old_registers [registers $old_text]
set new_registers [registers $new_text]
if {![dict size $old_registers] || ![dict size $new_registers]} {
    error "eco compare job: no registers found in $old or $new"
}

set added {}
dict for {name master} $new_registers {
    if {![dict exists $old_registers $name]} { lappend added $name }
}
set removed {}
dict for {name master} $old_registers {
    if {![dict exists $new_registers $name]} { lappend removed $name }
}

# The checker pairs registers one to one. A register that only one netlist
# has gets a stand-in in the other, clocked and loaded with a constant, so
# that every point that reads it differs and it differs itself.
proc stand_ins {names masters clock} {
    set text "  wire eco_compare_low;\n  TIELOx1_ASAP7_75t_R eco_compare_tie (\n    .L(eco_compare_low)\n  );\n"
    foreach name $names {
        append text "  [dict get $masters $name] \\$name  (\n    .CLK($clock),\n    .D(eco_compare_low)\n  );\n"
    }
    return $text
}

set clock [lindex $clocks 0]
if {[llength $added]} {
    set old_text [regsub {\nendmodule\s*$} $old_text "\n[stand_ins $added $new_registers $clock]endmodule\n"]
}
if {[llength $removed]} {
    set new_text [regsub {\nendmodule\s*$} $new_text "\n[stand_ins $removed $old_registers $clock]endmodule\n"]
}

file mkdir $work/in
write_file $work/in/old.v $old_text
write_file $work/in/new.v $new_text
set lines {}
foreach name $added { lappend lines "added $name" }
foreach name $removed { lappend lines "removed $name" }
write_file $work/registers.txt "[join $lines \n]\n"

if {![regexp -line {^module (\w+)} $old_text -> top]} {
    error "eco compare job: no module in $old"
}

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set job [open $work/job.yaml w]
puts $job "input_paths: \['in/old.v', 'in/new.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "registers: paired"
puts $job "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
# one sweep that decides every compare point and names each one left
puts $job "search: points"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall"
close $job

puts "eco compare job: $top, [dict size $old_registers] registers before, [dict size $new_registers] after, [llength $added] added, [llength $removed] removed"
