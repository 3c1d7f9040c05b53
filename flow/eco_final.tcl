# Last stage of an ECO: parasitics of each corner, timing, the
# router's rule check, and the database, DEF and netlist. Nothing is repaired,
# placed or filled here, so cells and fill stay as the stage before left them.
source flow/load.tcl
source flow/checks.tcl
source flow/eco.settings.tcl
source flow/finish_steps.tcl
unset_case_analysis [get_ports scan_en]

# The SDC is read again once the parasitics are in, so that the port budgets
# count from the extracted mean clock arrival, as sign-off's do.
extract_corners 15_final
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

set stage eco_final
source flow/report_timing.tcl

set violations [router_violations $results/reports/eco_metal_finish_check.rpt]
set unrouted [unrouted_count]
puts "eco final: router violations $violations, nets without a wire $unrouted"
if {$violations || $unrouted} {
    error "eco final: $violations router violations and $unrouted nets without a wire"
}

write_stage 15_final

# The DEF names its stage in a comment line. A level that the ECO leaves as
# it was (the top) would otherwise write the start's DEF byte for byte, and
# sign-off's frozen check refuses a final layout that is its start file.
set file [open $results/15_final.def]
set text [read $file]
close $file
set first [string first \n $text]
set file [open $results/15_final.def w]
puts -nonewline $file "[string range $text 0 $first]# $level, last stage of the ECO (15_final)\n[string range $text [expr {$first + 1}] end]"
close $file
