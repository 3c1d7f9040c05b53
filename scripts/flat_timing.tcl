# Flat timing of pve_top with the lanes' own netlist and parasitics, one mode and corner a session
set top pve_top
set block pve_lane
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
set report $out_dir/${mode}_$corner.txt
file mkdir $out_dir
file delete -force $report
set lines {}

# Every failure ends the session with a FAIL line in the part report, so that the
# make target never reads an empty or half-written part as a pass.
proc finish {verdict {reason ""}} {
    global report lines mode corner
    if {$reason ne ""} { lappend lines "flat_timing $mode $corner: $reason" }
    lappend lines "flat_timing $mode $corner: $verdict"
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} { finish FAIL "missing or empty: $path" }
    lappend ::lines "read $path"
    return $path
}

# The last number of a report line, or a failure when the line has none.
proc figure {text pattern} {
    foreach line [split $text \n] {
        if {[regexp $pattern $line] && [regexp {(-?[0-9]+(?:\.[0-9]+)?)\s*$} $line -> value]} { return $value }
    }
    finish FAIL "no figure for '$pattern' in: [string trim $text]"
}

if {$corner ni {slow fast}} { finish FAIL "corner $corner: setup is judged at slow and hold at fast" }
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set tag [dict get {slow SS fast FF} $corner]

# libraries of this corner, the macros of both levels, no view of the lane
set all_macros {}
foreach level [list $block $top] {
    source flow/$level.settings.tcl
    lappend all_macros {*}$macros
}
set macros [lsort -unique $all_macros]
set lib_dir $platform/lib/NLDM
if {[catch {
    foreach vt {RVT LVT SLVT} {
        read_liberty [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
        foreach group {AO INVBUF OA SIMPLE} {
            # the platform copy links one FF library under two dates
            set found [lsort -unique [lmap path [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz] {
                expr {[file type $path] eq "link" ? [file join $lib_dir [file readlink $path]] : $path}
            }]]
            if {[llength $found] != 1} { finish FAIL "expected one $group $vt $tag library, found [llength $found]" }
            read_liberty [need_file [lindex $found 0]]
        }
    }
    foreach macro $macros {
        read_liberty [need_file $lib_dir/$macro.lib]
    }
} message]} { finish FAIL "library: $message" }

# netlists, linked flat; LEF gives the fill and tap cells, and no view of the lane is read
if {[catch {
    read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach macro $macros {
        read_lef [need_file $platform/lef/$macro.lef]
    }
    read_verilog [need_file $build/$block/$stage.v]
    read_verilog [need_file $build/$top/$stage.v]
    set linked [link_design -hier -no_black_boxes $top]
} message]} { finish FAIL "netlist: $message" }
if {!$linked} { finish FAIL "link_design left cells without a library" }
foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    # the hierarchical link gives each copy after the first a module of its own
    if {[llength $cell] != 1 || [get_property $cell ref_name] ni [list $block ${block}_$lane]} {
        finish FAIL "no $block instance $lane"
    }
    set leaves [llength [get_cells -quiet $lane/*]]
    if {$leaves == 0} { finish FAIL "$lane holds no cells" }
    lappend lines "$lane: $block with $leaves cells"
}

# parasitics, the lane's under each of its instances
if {[catch {
    read_spef [need_file $build/$top/${stage}_$corner.spef]
    set lane_spef [need_file $build/$block/${stage}_$corner.spef]
    foreach lane $lanes {
        read_spef -path $lane $lane_spef
    }
} message]} { finish FAIL "parasitics: $message" }

# constraints, with the period cut for the check's own test
set sdc constraints/$top.$mode.sdc
need_file $sdc
if {[info exists ::env(PERIOD_CUT)] && $::env(PERIOD_CUT) != 0} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp {set core_period ([0-9]+)} $text -> period]} { finish FAIL "no core_period in $sdc" }
    regsub {set core_period [0-9]+} $text "set core_period [expr {$period - $::env(PERIOD_CUT)}]" text
    set sdc $out_dir/$top.$mode.cut.sdc
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
    lappend lines "core_period cut from $period to [expr {$period - $::env(PERIOD_CUT)}] ps in $sdc"
}

# The lanes' clock entry is cut while the constraints choose the reference
# registers of the port budgets. Sign-off reads the lanes as blocks and counts
# the budgets from the mean arrival at the top's own registers only.
set lane_clock_cells {}
foreach lane $lanes {
    set entry [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $lane/core_clk]] {
        if {[get_property $pin is_hierarchical]} continue
        get_cells -of_objects $pin
    }]
    if {![llength $entry]} { finish FAIL "no clock entry cell in $lane" }
    lappend lane_clock_cells {*}$entry
}
set_disable_timing $lane_clock_cells
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } message]} { finish FAIL "constraints: $message" }

# reference registers, none of them in a lane
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers [all_registers -clock $clock -clock_pins]
    set in_lanes 0
    foreach pin $registers {
        if {[lindex [split [get_full_name $pin] /] 0] in $lanes} { incr in_lanes }
    }
    if {$in_lanes} { finish FAIL "$name still reaches $in_lanes lane registers with the lanes' clock cut" }
    set reference [dict get [concat {-reference_pin none} [at_mean_arrival $name]] -reference_pin]
    if {$reference ne "none"} { set reference [get_full_name $reference] }
    lappend lines [format "%s port budgets from the mean arrival %.1f ps at the top's registers (%d reached, none in the lanes), reference %s" \
        $name [mean_clock_arrival $name] [llength $registers] $reference]
}
unset_disable_timing $lane_clock_cells
set_propagated_clock [all_clocks]
# The top's SDC derates its own typical-only SRAMs; the lane's get the same 10% here.
foreach macro $macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# annotation: every driver with a load must have its parasitics in full
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    finish FAIL "annotation report not read: [string trim $annotation]"
}
# An output that drives nothing (an adder's unused carry) has no wire, so the
# router's SPEF holds no net for it. Such drivers are counted apart and pass.
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { finish FAIL "annotation report names no pin: $name" }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    if {$loads} { lappend loaded $name } else { incr unloaded }
}
if {$unloaded + [llength $loaded] != $unannotated + $partial} {
    finish FAIL "annotation report lists [expr {$unloaded + [llength $loaded]}] pins for $unannotated + $partial drivers"
}
lappend lines "unannotated drivers $unannotated, partially annotated $partial, of them with loads [llength $loaded], driving nothing $unloaded"
if {[llength $loaded]} {
    lappend lines {*}[lrange $loaded 0 40]
    finish FAIL "nets with loads and without full parasitics"
}

# Earliest arrival at each group of lane inputs against the lane's own mean
# register clock arrival, which the lane's minimum input delays are set from
# (the fast corner binds). Each input is read at the lane's port buffer, which
# stands at the pin.
set lane_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set lane [lindex [split [get_full_name $pin] /] 0]
    if {$lane ni $lanes} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $macros || [string match ICG* $master]} continue
    # spare flops, whose clock pins are tied low until an ECO uses them
    if {[string match */spare_* [get_full_name $cell]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        finish FAIL "no clock arrival at [get_full_name $pin]"
    }
    dict lappend lane_clock $lane [expr {($early + $late) / 2}]
}
set lane_mean {}
foreach lane $lanes {
    if {![dict exists $lane_clock $lane]} { finish FAIL "no clocked register in $lane" }
    set times [dict get $lane_clock $lane]
    dict set lane_mean $lane [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "lane clock %s: mean register arrival %.1f ps over %d registers" \
        $lane [dict get $lane_mean $lane] [llength $times]]
}

lappend lines [format "lane input %-12s %9s %12s  %s" group "inputs" "earliest-mean" "earliest pin"]
foreach group {rx_* dma_* lk_rsp* lk_ready cm_rsp* cm_ready sw_* ev_* mg_* core_rst_n lane_id* scan_in*} {
    set inputs 0
    set best ""
    foreach lane $lanes {
        foreach port [get_pins -quiet $lane/$group -filter "direction == input"] {
            incr inputs
            set inner [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $port]]]
            if {[llength $inner] != 1} { finish FAIL "no net behind [get_full_name $port]" }
            foreach load [get_pins -quiet -of_objects $inner -filter "direction == input"] {
                set arrival ""
                foreach edge {rise fall} {
                    set time [get_property $load arrival_min_$edge]
                    if {[string is double -strict $time] && $time < 1e6 && ($arrival eq "" || $time < $arrival)} {
                        set arrival $time
                    }
                }
                if {$arrival eq ""} continue
                set offset [expr {$arrival - [dict get $lane_mean $lane]}]
                if {$best eq "" || $offset < [lindex $best 0]} { set best [list $offset [get_full_name $load]] }
            }
        }
    }
    if {!$inputs} { finish FAIL "no lane input matches $group" }
    if {$best eq ""} {
        lappend lines [format "lane input %-12s %9d %12s  %s" $group $inputs none "no timed arrival (held constant or unclocked)"]
    } else {
        lappend lines [format "lane input %-12s %9d %12.1f  %s" $group $inputs {*}$best]
    }
}

# slack
with_output_to_variable text { report_wns -$side -digits 1 }
set wns [figure $text wns]
with_output_to_variable text { report_tns -$side -digits 1 }
set tns [figure $text tns]
with_output_to_variable text { report_worst_slack -$side -digits 1 }
set worst [figure $text {worst slack}]
lappend lines [format "%-6s %-5s %-6s WNS %8s ps  TNS %10s ps  worst slack %8s ps" $mode $corner $check $wns $tns $worst]

with_output_to_variable paths {
    report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format end -digits 1
}
set file [open $out_dir/${mode}_${corner}_paths.txt w]
puts $file $paths
close $file
lappend lines "worst paths in $out_dir/${mode}_${corner}_paths.txt"

finish [expr {$worst < 0 ? "FAIL" : "PASS"}] [expr {$worst < 0 ? "negative $check slack" : ""}]
