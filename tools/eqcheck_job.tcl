# Inputs and job file of one equivalence run: the RTL reference against the scan-stitched netlist
# usage: tclsh tools/eqcheck_job.tcl LEVEL NETLIST WORK_DIR WALL_S THREADS LIBERTY..
package require json

lassign $argv level netlist work wall threads
set libraries [lrange $argv 5 end]
set work [file normalize $work]
foreach path [list $netlist $work/in/ref.v $work/in/ref.v.boxes $work/in/ref.findings $work/in/stages {*}$libraries] {
    if {![file exists $path]} { error "eqcheck job: $path is missing" }
}

# every clock of the level, from its design description
set design_in [open designs/$level.json]
set design [json::json2dict [read $design_in]]
close $design_in
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]
if {![llength $clocks]} { error "eqcheck job: designs/$level.json names no clock" }

# netlist copy: scan_out leaves the port list and stays as a wire, pinless taps go
set source [open $netlist]
set text [read $source]
close $source
if {![regexp -indices "module $level \\((\[^;\]*)\\);" $text -> ports_range]} {
    error "eqcheck job: no header of module $level in $netlist"
}
lassign $ports_range first last
set ports [lmap port [split [string range $text $first $last] ,] {string trim $port}]
if {"scan_out" ni $ports} { error "eqcheck job: $netlist has no port scan_out" }
set ports [lsearch -all -inline -not -exact $ports scan_out]
set text [string replace $text $first $last "[join $ports ",\n    "]"]
set declarations [regsub -all -line {^ output (\[\d+:\d+\] )?scan_out;$} $text { wire \1scan_out;} text]
if {$declarations != 1} { error "eqcheck job: $declarations declarations of scan_out in $netlist" }
set taps [regsub -all -line {^ TAPCELL_\w+ \S+ \(\);\n} $text {} text]
if {[regexp -line {^ TAPCELL_\w+ .*$} $text line]} { error "eqcheck job: a tap cell with pins: $line" }
set copy [open $work/in/net.v w]
puts -nonewline $copy $text
close $copy

# x in the reference (reads past an array's end) may take any value
set findings_in [open $work/in/ref.findings]
set findings [read $findings_in]
close $findings_in
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case) } $findings]} {
    set golden_x dont_care
}

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# Several clocks leave crossings and clock pulses to the crossing checks of sign-off.
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job {hints: ['in/stages']}
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall"
close $job

puts "eqcheck job: $level, clocks $clocks, golden_x $golden_x, $taps taps dropped, scan_out off the netlist copy"
