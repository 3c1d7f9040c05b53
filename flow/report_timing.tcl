# Timing report of a stage ($stage): setup and hold over the corners loaded,
# limits, area and cells
set reports $results/reports
file mkdir $reports

with_output_to_variable summary {
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    if {[llength $corners] > 1} {
        foreach corner $corners {
            puts "corner $corner"
            report_check_types -max_delay -min_delay -corner $corner -digits 1
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    with_output_to_variable skew { report_clock_skew -digits 1 }
    append summary $skew
}
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
append summary "standard cells $cells, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)\n"

set out [open $reports/${stage}_timing_summary.rpt w]
puts $out $summary
close $out
puts $summary

report_checks -path_delay max -group_path_count 40 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold_paths.rpt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $reports/${stage}_endpoints.rpt
